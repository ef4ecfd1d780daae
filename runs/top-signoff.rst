Top: sign-off runs without a routed layout
==========================================

``signoff run signoff/rwv_top.toml`` on 8 cores, with the top stopped at
global routing (top-5), so that every check which does not need the routed
layout is judged. It took about 5 minutes.

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed, 1 s
   FAIL  size         1 of 2 items passed, 6 s
           fail cells: 37190 cells (at most 33000), buffers and ties aside; 22000 planned
   PASS  bench        16 of 16 items passed, 22 s
   PASS  coverage     3 of 3 items passed, 25 s
   ERROR gatesim      12 of 13 items passed, 65 s
           error final/build: files.def: there is no file build/top/results/ihp-sg13g2/rwv_top/base/6_final.def
   PASS  mutants      2 of 2 items passed, 258 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_samples_per_cycle=32 bench_cycles=33394 synth_cells=39809
   SIGNOFF FAIL rwv_top (not signed off): 6 passed; failed: gatesim, size, equiv, rtl, structure,
   crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
   slack, clocks, electrical, sdc, constrained, exceptions, levels, record

Every failure but ``size`` reads the final layout, which does not exist. The
size is the RTL's: 37,190 cells against the locked ceiling of 33,000, with
6,910 flops where the plan has 4,000. The bench, its coverage and mutants
and the throughput goal of 32 samples a cycle pass.

The second run came inside ``make signoff``, on top-7, with the pending list
in place: the same six checks pass and every other one is on the list.

::

   SIGNOFF OPEN rwv_top (not signed off): 6 passed; open: gatesim, size, equiv, rtl, structure,
   crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics,
   slack, clocks, electrical, sdc, constrained, exceptions, levels, record

The project's own checks then ran: the four-state run from power-up, the
scan shift of the partition's chains and the TopMetal2 spacing of the
partition's GDS pass, and every check that reads the routed top fails for
want of it.

A last run on top-11, with ``--record`` and the pending list brought to the
routed top, wrote the top's figures to ``runs/signoff.csv``:

::

   PASS  drc          3 of 3 items passed, 2129 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN rwv_top (not signed off): 28 passed; open: size, electrical; not applicable: frozen, rebuilt, faults, record

top-18: after the clock ECO
---------------------------

``make signoff`` on commit cd22251 rebuilt both levels; the partition's
sign-off gave SIGNOFF PASS with its recorded figures. The top's sign-off was
run by hand with ``--record`` on the layout that ``make signoff`` had built
(``signoff run signoff/rwv_top.toml -j 8 --record``):

::

   OPEN  size         36538 cells (at most 33000), buffers and ties aside; 22000 planned
   OPEN  electrical   slew/func/slow: 7 pins over; worst _50420_/D 3.554 ns (at most 2.507)
                      capacitance/func/slow: 6 pins over; worst fanout14724/X 391.8 fF (at most 300)
   FAIL  slack        setup/func/slow: -0.21456 ns, u_wr_port.index_late[0] to u_bank0.kb_bit[0]; 3 of 15053 endpoints
                      recovery/shift/slow: -0.18625 ns, rst_ring_n to u_ring_node.reacq_pending[19]/RESET_B; 6 of 6340 endpoints
   FAIL  clocks       slew/func/typ: 157.02 ps (at most 150), u_bank5.u_sram.rd_data[31]/CLK; 22 of 6957 pins over
   PASS  frozen       3 of 3 items passed
   PASS  drc          3 of 3 items passed, 2451 s
   PASS  lvs          11 of 11 items passed, 805 s
   SIGNOFF FAIL rwv_top (not signed off): 27 passed; failed: slack, clocks; open: size, electrical

The project's checks on top-18: clock report FAIL (two sinks outside the
window, ``top-clock-eco.rst``), flat timing FAIL (the same two setup misses,
-0.213 and -0.187 ns), four-state, scan shift (49 of 49 top chains, 8 of 8
partition chains), TopMetal2 spacing and the IR split (0.020% + 0.069%) PASS.
The misses are listed in ``signoff/pending``.

top-27 and top-28: after the new clock build
--------------------------------------------

top-27 is the top of ``make signoff`` on commit 807567b (partition part-10,
SIGNOFF PASS with its recorded figures). Its sign-off failed setup, which the
ECO's repair had read +0.032 ns on estimates for its new nets:

::

   FAIL  slack   setup/func/slow_1p08V_125C: -0.23831 ns, u_ring_node.cfg_thr_e[5] to u_part3/cfg_thr_e[5]; 2 of 15053 endpoints miss

The path crosses the die behind ``load_slew24118`` (a single-drive buffer,
1.27 ns of slew) that the repair had put in. The run was stopped in its DRC.
A second repair pass on the routed result read the same -0.238 ns before it
and +0.070 ns after, once routed and extracted again, so the repair now runs
until a pass finds both modes clean.

top-28 is the top of ``make signoff`` on commit 6cf9527 (partition part-11,
SIGNOFF PASS again). The repair took three passes (the third found both
modes clean). Its sign-off, all in about 45 minutes:

::

   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  frozen       3 of 3 items passed
   PASS  lvs          11 of 11 items passed, 732 s
   PASS  drc          3 of 3 items passed, 2163 s
   PASS  mutants      2 of 2 items passed, 822 s
   FAIL  record       11 of 17 items passed
           fail setup_slack_ns: 0.06956, recorded as -0.21456 (within 0.167)
           (and cell area, wire length, power, exceptions, excepted endpoints)
   figures: setup_slack_ns=0.06956 hold_slack_ns=0.12388 power_mw=160.8 wire_length_um=5.2677e+06
   SIGNOFF FAIL rwv_top (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

The figures were then recorded from this layout with ``signoff run
signoff/rwv_top.toml --record --only bench,size,placement,slack,exceptions,
sdc,routing,power,parasitics,corners`` (commit b41d30c). The project's checks
on top-28: flat timing, four-state, scan shift (49 of 49 and 8 of 8 chains),
TopMetal2 spacing, the IR split (0.029% + 0.047%) and the views' check
(27 ps worst against 30) pass; the clock report fails on one ungated sink
2 ps late (5.002 ns), which the repair's routing moved from 4.989 ns.

The project's clock report on top-28, functional mode, slow corner, flat
through both levels (``build/checks/clocks/func.slow.txt``, excerpt; the
fast corner and scan shift pass):

::

   gate enable u_gate_ctl.u_gate_hist.u_cell/GATE       setup  3 paths  worst slack   2.359 ns
   gate enable u_gate_ctl.u_gate_part0.u_cell/GATE      setup  3 paths  worst slack   1.287 ns
   gate enable u_gate_ctl.u_gate_hist.u_cell/GATE       hold   3 paths  worst slack   3.871 ns
   region     sinks srams early min  late max      skew  credit
   G0          3826     1     4.452     4.980     0.132   0.396
   G1          3826     1     4.425     4.949     0.132   0.393
   G2          3826     1     4.438     4.964     0.132   0.394
   G3          3826     1     4.455     4.982     0.132   0.396
   GH          5598    16     4.411     4.995     0.267   0.316
   ungated      933     0     4.408     5.002     0.346   0.248
   fault: ungated: late insertion delay 5.002 ns at u_rd_port.smp_data[83]$_DFF_PP0_/CLK, over 5.0 ns
   clk_ring     442     0     4.409     4.949     0.130   0.410
   clk_core skew 0.443 ns ... limit 0.6
   clk_ring skew 0.130 ns ... limit 0.8
   gated clk_core flops 20882 of 21815 (95.7%), limit 90%
   memory clock pins behind a gate: 20 expected 20

top-29: SIGNOFF PASS
--------------------

top-29 is the top of ``make signoff`` on commit 79f0104, started from an
empty build folder, with the record of top-28 and the ECO's second sweep.
Its rounds and repair repeated top-28's; the clock report after the repair
then failed on the one ungated sink (5.002 ns), and the second sweep's three
rounds (1, 3 and 0 changes) brought it to 4.995 ns, after which the repair
found both modes clean. The partition (part-12) signed off as before.

::

   SIGNOFF PASS rwv_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: setup_slack_ns=0.06956 hold_slack_ns=0.12388 cell_area_um2=8.8398e+05 wire_length_um=5.2681e+06 power_mw=160.83
   SIGNOFF PASS rwv_top: 32 passed; not applicable: rebuilt, faults

   ungated      933     0     4.408     4.995     0.339   0.248
   clk_core skew 0.436 ns ... limit 0.6

The project's checks on the same layouts all pass: the clock report in both
modes at both corners, flat timing, four-state, scan shift, TopMetal2
spacing, the IR split and the views' check. ``make signoff`` ended with
exit status 0 after about 80 minutes on 8 cores.

top-30: SIGNOFF PASS, release 1.0
---------------------------------

top-30 is the top of ``make signoff`` on commit 9ca7dd6, release 1.0, in a
clean checkout with an empty build folder. Its ECO took the same two sweeps
and eight rounds as top-29, and its routed DEF is byte-identical to
top-29's. Sign-off and ``signoff run signoff/rwv_top.toml --release`` both
gave SIGNOFF PASS (32 checks), and ``make signoff`` ended with exit status 0
after 67 minutes on 8 threads. The record is ``release-1.0.rst``.
