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
