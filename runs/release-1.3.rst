Release 1.3: part-23 and top-41 to top-45
=========================================

Release 1.3 is commit 2f78eff. It mends the tested search and the
settling after an acquisition in the RTL, measures the insertion delay
window from the clock port, and builds the top anew from an RTL that holds
``REWRITE_COUNT``. This record gives the runs that decided it, in order,
and how the release's layouts and sign-off runs were made.

Runs
----

top-41 ran the top with the rewrite count folded into the RTL but without
the two mends (commit 2e9903f), beside the work on them, to see whether the
clock ECO can bring the regions into the window from the port. Its first
six rounds still measured from the edge, the rest from the port, since the
scripts changed while it ran. Global routing left 22,429 tracks over the
adjusted capacity, and detailed routing closed clean. The ECO ended after
10 rounds in two sweeps, and the clock report of its final layout, on an
extraction like sign-off's, had every region inside the window from the
port::

   clk_core port arrival late 0.039 ns, early 0.035 ns
   G0          3749     1     4.437     4.985     0.155   0.397
   GH          5598    16     4.404     4.993     0.276   0.316
   ungated      950     0     4.427     4.993     0.265   0.305
   clk_ring     442     0     4.455     4.955     0.087   0.419

top-42 is the release's RTL (commit 324eaea), with the partition of part-23.
Global routing left 29,829 tracks over the adjusted capacity (1.1's top:
14,630), most near (1973, 1397) um as before, and detailed routing closed
with no violation after two long passes. Its clock ECO did not bring the
history region (GH) into the window. After the eight rounds of the first
sweep::

   GH          5609    16     4.404     5.034     0.306   0.328
   fault: GH: late insertion delay 5.034 ns from the port at u_bank5.buffer[131]$_DFFE_PP0P_/CLK, over 5.0 ns
   ungated      953     0     4.416     5.005     0.320   0.274

Only 16 sinks of GH lay past 5.0 ns: the leaves ``clkbuf_leaf_450`` and
``clkbuf_leaf_452`` (flops of ``u_corr`` and ``u_bank5`` near (2730,
1120) um), which hang on a buffer at (2856, 1382) um. The rounds had put a
pad in front of each while they were early, made the pads
``sg13g2_buf_8``, which is not one of the pad kinds, and could then
neither take them out nor speed them up: every size that the dump timed
made them later, since their delay comes with the 250 um wire and its
0.29 ns slew. The second sweep diverged (the ungated region's late end
reached 5.139 ns in round 13) and the run was stopped.

top-43 ran the ECO again on top-42's routed base, with every pad of the
tree removable whatever its size (commit 97ea409). The rounds took the two
pads out and padded again, and ended with no change left to make::

   G0          3749     1     4.424     4.971     0.155   0.396
   G1          3749     1     4.405     4.950     0.155   0.395
   G2          3749     1     4.416     4.962     0.155   0.396
   G3          3749     1     4.431     4.979     0.155   0.397
   GH          5609    16     4.403     5.053     0.326   0.328
   ungated      953     0     4.428     4.994     0.297   0.274
   clk_ring     442     0     4.478     4.976     0.071   0.436

The same 16 sinks were then 5.087 to 5.098 ns late from the edge, and every
other sink of GH lay at 5.022 ns or earlier.

top-44 let a fine round move a late tree cell onto a nearer net of the same
clock and gate, with pads in front where that net is early (commit
f0e404f). The moves' estimate, the new net's mean arrival at its loads,
misjudged them: GH's late end went 5.005, 5.050, 5.021 and 5.033 ns over
rounds 5 to 8, a move put a branch 110 ps early in round 9 and started a
coarse round of 194 changes, and round 12 stopped on a pad that the moves
had left without a load::

   GH          5609    16     4.403     5.079     0.370   0.309
   clock_decide: tree cell clock_pad26037 drives no sink

The moves were taken out again (commit 2f9728c), and top-45, the release's
top, is top-43's ECO run again on the same base.

top-45 printed the same round lines as top-43 (112, 43, 19, 20, 67, 14, 14,
6 and 1 clock changes in the first sweep, 1 and 0 in the second), and its
round 10 clock report equals top-43's line for line. Its final layout::

   4062313be210d9fc01ecaa31f70c41ec12e93c293e871a029a63d78e83cfa97b  build/top/results/ihp-sg13g2/rwv_top/eco/6_final.def
   85937893b0864f1c8d4a47dddc976b3f2c189c55c21e9904886ebc21b2f85d76  build/top/results/ihp-sg13g2/rwv_top/eco/6_final.gds

and part-23's, release 1.1's byte for byte::

   ebcd27734596a42a7d7fc4ada8689fed528c769be54351fe9715f704629e4930  build/part/results/ihp-sg13g2/rwv_part/eco/6_final.def

Sign-off
--------

Last lines of the sign-off runs::

   figures: bench_samples_per_cycle=32 bench_cycles=37219 synth_cells=25228 die_area_um2=9.5684e+05
     core_area_um2=9.4015e+05 cell_area_um2=4.8479e+05 wire_length_um=1.5736e+06 power_mw=26.382
     period_ns=8.333 setup_slack_ns=0.084742 hold_slack_ns=0.089426 timed_endpoints=22672
     exceptions=4 excepted_endpoints=0
   SIGNOFF PASS rwv_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 1109 s
           note: survivor 90 (control): rtl/hist_bank.sv:149: u_bank2.next_track[0] inverted as the condition of
           'track_hit[next_track]', in the logic of u_bank2.next_written (Yosys's $bmux, pin S, bit 0 of 2)
   PASS  drc          3 of 3 items passed, 3183 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_samples_per_cycle=32 bench_cycles=37219 synth_cells=39558 die_area_um2=6.6697e+06
     core_area_um2=6.5449e+06 cell_area_um2=8.9047e+05 wire_length_um=5.2292e+06 power_mw=158.98
     period_ns=8.333 setup_slack_ns=0.060213 hold_slack_ns=0.10849 timed_endpoints=43234
     exceptions=14 excepted_endpoints=864 max_delays_ns=8
   SIGNOFF PASS rwv_top: 31 passed; not applicable: rebuilt, faults, record

The partition's release run printed the same figures and SIGNOFF PASS with
30 checks. The top's release run, at 2f78eff::

   PASS  mutants      2 of 2 items passed, 1368 s
           note: survivor 91 (control): rtl/lms_chan.sv:274: 'value[COEF_W-1] == down' inverted, in the logic
           of u_part1.g_chan[0].u_chan.coef
   PASS  drc          3 of 3 items passed, 955 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_samples_per_cycle=32 bench_cycles=37210 synth_cells=39558 die_area_um2=6.6697e+06
     core_area_um2=6.5449e+06 cell_area_um2=8.9047e+05 wire_length_um=5.2292e+06 power_mw=158.98
     period_ns=8.333 setup_slack_ns=0.060213 hold_slack_ns=0.10849 timed_endpoints=43234 ...
   SIGNOFF PASS rwv_top: 32 passed; not applicable: rebuilt, faults

In the release run mutant 90 is caught, by the workload run's new gap, and
mutant 91 survives. No test for it was written before the release.

The top's run was made with ``--record``, and ``runs/signoff.csv`` holds its
figures. Its report also gives 55,859 placed cells, IR drop 0.044%, clock
slew 84 ps at worst (typical corner), line and branch coverage 99.9% and
99.6%, and the clock and load ECO against the routed base: 841 cells added,
9 removed, 212 resized, 49 moved and 4,128 nets rerouted.

The control draw's survivor 90 changes which track of bank 2 a delay write
on the bus blocks the next read for. No run put a delay write of bank 2 at
the slot that decides it. The workload run now has a gap of five cycles in
``rd_valid`` after track 8 is acquired, which moves track 9's delay write
there, and fails with the mutant on (commit 2f78eff, ``BENCH FAIL (37
errors)`` from records of tracks 7 and 8); every run passes without it.

Own checks
----------

``make -k checks`` on the same layouts::

   Clock report of the routed top: FAIL (func.slow; func.fast, shift.slow and shift.fast PASS)
   clk_core port arrival late 0.045 ns, early 0.041 ns
   clk_ring port arrival late 0.092 ns, early 0.084 ns
   region     sinks srams early min  late max      skew  credit
   G0          3749     1     4.424     4.971     0.155   0.397
   G1          3749     1     4.405     4.950     0.155   0.395
   G2          3749     1     4.416     4.962     0.155   0.396
   G3          3749     1     4.431     4.979     0.155   0.397
   GH          5609    16     4.406     5.053     0.323   0.328
   ungated      953     0     4.428     4.994     0.297   0.274
   clk_ring     442     0     4.478     4.976     0.071   0.436
   fault: GH: late insertion delay 5.053 ns from the port at u_bank5.buffer[131]$_DFFE_PP0P_/CLK, over 5.0 ns
   clk_core skew 0.504 ns, limit 0.6; clk_ring skew 0.071 ns, limit 0.8
   gated clk_core flops 20585 of 21538 (95.6%), limit 90%
   gate enables: worst setup 1.457 ns (u_gate_part0, func, slow), worst hold 1.723 ns (u_gate_part2, fast, both modes);
     shift setup 33.124 ns

   Clock margin: FAIL, every region at one end or both (clk_ring late 4.976 ns over 4.97)
   Flat timing across the hierarchy: PASS (func and shift, slow and fast)
   TopMetal2 spacing of wide lines: PASS
   IR split: rwv_part 0.022 %, rwv_top 0.044 %, sum 0.066 %: PASS
   Four-state run of the RTL from power-up: STATUS reads 0001, 95 records accepted, 12 ring words out: PASS
   Scan shift: 0 of 8 partition chains and 0 of 49 top chains failed: PASS

``make views`` and ``make check-views``::

   Liberty views at the slow corner against their routed layouts, tolerance 30 ps
   rwv_part setup    177 ports, worst  +0.4 ps at cfg_thr_e[1] (view 2.786 ns, layout 2.785 ns)
   rwv_part hold     177 ports, worst  +0.1 ps at trk_acq[3] (view 0.680 ns, layout 0.680 ns)
   rwv_part latest    99 ports, worst  +2.1 ps at scan_out[7] (view 3.135 ns, layout 3.133 ns)
   rwv_part earliest  99 ports, worst  -1.8 ps at reg_rdata[10] (view 1.901 ns, layout 1.903 ns)
   rwv_top setup    359 ports, worst  -3.9 ps at scan_in[11] (view -2.504 ns, layout -2.500 ns)
   rwv_top hold     359 ports, worst  +4.3 ps at scan_in[20] (view 3.246 ns, layout 3.242 ns)
   rwv_top latest   132 ports, worst +11.0 ps at scan_out[8] (view 6.617 ns, layout 6.606 ns)
   rwv_top earliest 132 ports, worst  -6.3 ps at grade_valid (view 6.074 ns, layout 6.080 ns)
   PASS

.. list-table:: Before and after
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2 (eco-11)
     - top-41 (no mends)
     - Release 1.3 (top-45)
   * - Top setup, hold (sign-off, both modes, all corners)
     - +0.013, +0.125 ns
     - not signed off (flow's repair: +0.025, +0.107 ns)
     - +0.060, +0.108 ns
   * - Top power (workload)
     - 158.71 mW
     - 
     - 158.98 mW
   * - Top synthesized cells; placed cells; cell area
     - 39,356; 56,172; 890,310 um2
     - 39,368
     - 39,558; 55,859; 890,469 um2
   * - Top utilization at the start
     - 51.16%
     - 51.27%
     - 51.46%
   * - Global route overflow (tracks)
     - 14,630
     - 22,429
     - 29,829
   * - Clock regions from the clock port (early to late)
     - not measured from the port; from the edge 4.406 to 4.993 ns
     - 4.404 to 4.993 ns, all inside
     - 4.405 to 5.053 ns, GH over 5.0 ns
   * - Top IR drop
     - 0.087%
     - 
     - 0.044%
   * - Top mutants (all, control)
     - 30 of 30, 20 of 20 (patched RTL)
     - 
     - 30 of 30, 19 of 20 (survivor 90 with ``--record``, survivor 91 in
       the release run)

How the release's layouts and sign-off runs were made
-----------------------------------------------------

The runs were made in one checkout, not by one ``make signoff`` in a clean
clone, because a clean ``make signoff`` (about 2.5 hours with this top's
slow ECO rounds) did not fit after the last change of the clock ECO.

* The partition (part-23) was built by ``make route-top`` in a clone of
  602f6e0, whose partition inputs (RTL, constraints, flow) are those of
  release 1.3; its routed DEF is release 1.1's byte for byte. The build
  folder was copied into the release's checkout with its file times, and
  make took it as current.
* The top's base (top-42) was built by ``make route-top`` at 324eaea, whose
  RTL, constraints and base flow are release 1.3's. The clock and load ECO
  of top-45 ran at 2f9728c, whose ECO scripts are release 1.3's, from that
  base (make reran only the ECO stage, after the ECO scripts' files had
  been given back their earlier times so that make would not rebuild the
  base, which does not read them).
* ``signoff run signoff/rwv_part.toml`` ran at e07078a and its release run
  at 2f9728c; ``signoff run signoff/rwv_top.toml --record`` ran at 2f9728c,
  and the top's release run at 2f78eff. Between these commits and 2f78eff
  only the bench (the workload run's gap for survivor 90), the four-state
  bench case in ``tools/`` and the clock ECO's scripts (before top-45's ECO
  ran) changed.
* ``make -k checks``, ``make views`` and ``make check-views`` ran on the
  same layouts at 2f78eff.

What went unchecked
-------------------

* Exit criterion 1: GH's late end is 53 ps past the window at 16 sinks
  (``signoff/pending``). The window was met on top-41, which is not the
  release's RTL.
* The 30 ps margin, in every region.
* The partition's sign-off and release runs, and the top's run with
  ``--record``, ran on the bench before the workload run's gap; only the
  top's release run ran on the release's bench.
* No clean ``make signoff`` of the release commit was run.
* ``make formal`` and ``make formal-case`` ran on the RTL of cde862d, the
  release's RTL (``runs/mutant-proofs.rst``).
* Mutant 91 of the top's control draw survives the release run; no test
  for it yet.
* Density, left to the chip's fill as before.
