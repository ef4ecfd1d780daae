Release 1.3: part-23, part-24 and top-41 to top-47
==================================================

Release 1.3 is commit 3ad4f2d. It mends the tested search and the
settling after an acquisition in the RTL, measures the insertion delay
window from the clock port, and builds the top anew from an RTL that holds
``REWRITE_COUNT``. Its first candidate, commit 2f78eff (top-45), missed
exit criterion 1 in the history region and left one mutant of the top's
control draw alive. The release adds a rule to the clock ECO and a bench
check for that mutant, and was built and signed off by one ``make
signoff`` in a clean clone (part-24 and top-47). This record gives the
runs that decided it, in order, and how its layouts and sign-off runs were
made.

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

The moves were taken out again (commit 2f9728c), and top-45, the first
candidate's top, is top-43's ECO run again on the same base.

top-45 printed the same round lines as top-43 (112, 43, 19, 20, 67, 14, 14,
6 and 1 clock changes in the first sweep, 1 and 0 in the second), and its
round 10 clock report equals top-43's line for line. Its final layout::

   4062313be210d9fc01ecaa31f70c41ec12e93c293e871a029a63d78e83cfa97b  build/top/results/ihp-sg13g2/rwv_top/eco/6_final.def
   85937893b0864f1c8d4a47dddc976b3f2c189c55c21e9904886ebc21b2f85d76  build/top/results/ihp-sg13g2/rwv_top/eco/6_final.gds

and part-23's, release 1.1's byte for byte::

   ebcd27734596a42a7d7fc4ada8689fed528c769be54351fe9715f704629e4930  build/part/results/ihp-sg13g2/rwv_part/eco/6_final.def

top-46 looked for the cause of GH's 16 late sinks on top-45's final
database. Their leaves hang behind two ``sg13g2_buf_8`` pads,
``clock_pad25034`` and ``clock_pad25035`` near (2730, 1120) um, on the net
``clknet_7_69__f_clock_history``, whose driver stands at (2850, 1380) um.
Bank 5's SRAM lies between them (2346 to 3031 um across, 1145 to 1364 um
up), so the net's route runs east round the SRAM and back: 1,148 um of
wire for pins that span 160 by 280 um. At the far pads the edge arrives
136 ps after the near ones, with a slew of 0.30 ns. The decision step
foresaw the pads' removal at minus their own delay, 0.21 ns, which would
have put the branch under the window, so it made no change, and no size
that the dump timed helped. Two changes were tried by hand, each carried
out by the ECO round's own script (``flow/rwv_top/clock_apply.tcl``) and
measured by the project's clock report on a new extraction, without the
repair that follows the rounds:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Change on top-45's final database
     - GH from the port
     - Clock report
   * - none (top-45)
     - 4.406 to 5.053 ns
     - FAIL
   * - both pads taken out
     - 4.406 to 4.994 ns
     - PASS
   * - both pads taken out, the two leaves moved onto the tree net below
       bank 5 and its buffer made ``sg13g2_buf_8``
     - 4.354 to 4.994 ns
     - FAIL (early)

Taken out, the pads gained only 0.06 ns, since the leaf buffers then take
the wire's slow edge themselves, and every other region stayed as it was.
The fine rounds now take out the pad of a late branch for which no change
below was found, even where the estimate puts the branch early, since the
next round can pad an early branch again; a branch with a cell that the
round before changed waits a round (commit d2d9853). Replayed on top-45's
recorded rounds, the new decision step decides rounds 0 to 8 exactly as
before and adds the two removals to round 9.

top-47 and part-24 are ``make signoff`` at 3ad4f2d in a clean clone, the
release. The partition's routed DEF is part-23's and the top's routed base
is top-45's, byte for byte. The ECO's rounds printed top-45's lines up to
round 8 (112, 43, 19, 20, 67, 14, 14, 6 and 1 clock changes), then::

   after the repair of sweep 1: clock report FAIL
   round 9: 3 clock and 0 load changes; clock report FAIL
   round 10: 0 clock and 0 load changes; clock report PASS
   func clean
   shift clean

Round 9 made the swap that top-45 made and took out the two pads. The
final layout::

   993582601ce8b7d0a847d5ae28d1a385640572ef892ca2fadc1d83ec87788f64  build/top/results/ihp-sg13g2/rwv_top/eco/6_final.def
   5788a1ad71f8c3a8f3a63abde44c78ef5666fef9f6cdb18af851a3dfd5419427  build/top/results/ihp-sg13g2/rwv_top/eco/6_final.gds

The bench check that came with the release drives the centre coefficient
of track 8 (channel 0 of ``u_part1``) to both of its limits in
``test=edges``, beside track 1's. Track 8's coefficient starts from 0 there
and crosses 0 in both directions, which no run did before, so mutant 91
(the saturation's sign test inverted in that channel) now fails the run
with record and read-back errors of track 8 (commit 3ad4f2d).

Sign-off
--------

``make signoff`` at 3ad4f2d, in a clean clone with an empty build folder,
ran from 13:05 to 15:13 on 8 threads. Last lines of its two sign-off
runs::

   PASS  mutants      2 of 2 items passed, 675 s
           note: survivor 1 (all): rtl/rec_log.sv:58: u_log.chan_made[7] stuck at 1 ...
           note: survivor 17 (all): rtl/lms_chan.sv:526: g_chan[5].u_chan.rec_full stuck at 0 ...
           note: survivor 92 (control): rtl/rec_log.sv:212: u_log.fetch_stage[2] stuck at 1 ...
   figures: bench_samples_per_cycle=32 bench_cycles=37210 synth_cells=25228 die_area_um2=9.5684e+05
     core_area_um2=9.4015e+05 cell_area_um2=4.8479e+05 wire_length_um=1.5736e+06 power_mw=26.376
     period_ns=8.333 setup_slack_ns=0.084742 hold_slack_ns=0.089426 timed_endpoints=22672
     exceptions=4 excepted_endpoints=0
   SIGNOFF PASS rwv_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 866 s
   PASS  drc          3 of 3 items passed, 2157 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_samples_per_cycle=32 bench_cycles=37210 synth_cells=39558 die_area_um2=6.6697e+06
     core_area_um2=6.5449e+06 cell_area_um2=8.9042e+05 wire_length_um=5.2291e+06 power_mw=158.93
     period_ns=8.333 setup_slack_ns=0.060194 hold_slack_ns=0.10849 timed_endpoints=43234
     exceptions=14 excepted_endpoints=864 max_delays_ns=8
   SIGNOFF PASS rwv_top: 32 passed; not applicable: rebuilt, faults

The partition's three survivors are the three that ``make formal`` proves
invisible at the ports (``runs/mutant-proofs.rst``).
The top's draw catches 30 of 30 and 20 of 20: mutant 91 is caught by
``test=edges``. The record check compared the top's figures with
``runs/signoff.csv`` from top-45 and passed, so the file was not written
again. The top's report also gives 55,857 placed cells, IR drop 0.044%,
clock slew 84 ps at worst (typical corner), line and branch coverage 99.9%
and 99.6%, and the clock and load ECO against the routed base: 839 cells
added, 9 removed, 212 resized, 49 moved and 4,135 nets rerouted.

Release runs, in the same clone after ``make signoff``::

   SIGNOFF PASS rwv_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
     (same figures, mutants 28 of 30 and 19 of 20 with the same survivors)

   PASS  drc          3 of 3 items passed, 810 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 882 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_samples_per_cycle=32 bench_cycles=37210 synth_cells=39558 die_area_um2=6.6697e+06
     core_area_um2=6.5449e+06 cell_area_um2=8.9042e+05 wire_length_um=5.2291e+06 power_mw=158.93
     period_ns=8.333 setup_slack_ns=0.060194 hold_slack_ns=0.10849 timed_endpoints=43234 ...
   SIGNOFF PASS rwv_top: 32 passed; not applicable: rebuilt, faults

The top's release run catches 30 of 30 and 20 of 20 mutants as well.
``make formal`` and ``make formal-case`` ran in the same clone afterwards,
on the release's RTL and the top's synthesized netlist of top-47: every
proof passed (part_line58 in 236 s, part_line563 in 298 s, part_line212 in
257 s, the rest in at most 13 s) and every wrong variant failed.

First candidate
~~~~~~~~~~~~~~~

The first candidate's runs (part-23 and top-45) gave SIGNOFF PASS at both
levels, 30 and 31 checks with ``--record`` and 32 in the top's release run,
with setup +0.060 ns, hold +0.108 ns and 158.98 mW at the top. Its release
run left mutant 91 alive. Its layouts and runs were made step by step in
one checkout, partly at earlier commits with the same RTL, constraints and
flow, and the partition's runs and the top's run with ``--record`` used
the bench from before the workload run's gap for mutant 90. The control
draw's survivor 90 changes which track of bank 2 a delay write on the bus
blocks the next read for. The workload run has a gap of five cycles in
``rd_valid`` after track 8 is acquired, which moves track 9's delay write
there, and fails with the mutant on (``BENCH FAIL (37 errors)`` from
records of tracks 7 and 8).

Own checks
----------

``make signoff`` ran ``make -k checks``, ``make views`` and ``make
check-views`` on the release's layouts::

   Clock report of the routed top: PASS (func.slow, func.fast, shift.slow and shift.fast)
   clk_core port arrival late 0.045 ns, early 0.041 ns
   clk_ring port arrival late 0.092 ns, early 0.084 ns
   region     sinks srams early min  late max      skew  credit
   G0          3749     1     4.424     4.971     0.155   0.397
   G1          3749     1     4.405     4.950     0.155   0.395
   G2          3749     1     4.416     4.962     0.155   0.396
   G3          3749     1     4.431     4.979     0.155   0.397
   GH          5609    16     4.406     4.994     0.264   0.328
   ungated      953     0     4.428     4.994     0.297   0.274
   clk_ring     442     0     4.478     4.976     0.071   0.436
   clk_core skew 0.445 ns, limit 0.6; clk_ring skew 0.071 ns, limit 0.8
   gated clk_core flops 20585 of 21538 (95.6%), limit 90%
   gate enables: worst setup 1.457 ns (u_gate_part0, func, slow), worst hold 1.723 ns (fast, both modes);
     shift setup 33.124 ns

   Clock margin: FAIL, every region at one end or both (GH and ungated late 4.994 ns over 4.97)
   Flat timing across the hierarchy: PASS (func and shift, slow and fast)
   TopMetal2 spacing of wide lines: PASS
   IR split: rwv_part 0.023 %, rwv_top 0.044 %, sum 0.066 %: PASS
   Four-state run of the RTL from power-up: STATUS reads 0001, 95 records accepted, 12 ring words out: PASS
   Scan shift: 0 of 8 partition chains and 0 of 49 top chains failed: PASS

   Liberty views at the slow corner against their routed layouts, tolerance 30 ps
   rwv_part latest    99 ports, worst  +2.1 ps at scan_out[7] (view 3.135 ns, layout 3.133 ns)
   rwv_top latest   132 ports, worst +11.0 ps at scan_out[8] (view 6.617 ns, layout 6.606 ns)
   PASS

``make signoff`` exits with an error because the clock margin fails, as it
should while that check fails. ``make pictures`` then redrew the top's
pictures; the partition's came out byte for byte as before.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Release 1.2 (eco-11)
     - top-41 (no mends)
     - First candidate (top-45)
     - Release 1.3 (top-47)
   * - Top setup, hold (sign-off, both modes, all corners)
     - +0.013, +0.125 ns
     - not signed off (flow's repair: +0.025, +0.107 ns)
     - +0.060, +0.108 ns
     - +0.060, +0.108 ns
   * - Top power (workload)
     - 158.71 mW
     - 
     - 158.98 mW
     - 158.93 mW
   * - Top synthesized cells; placed cells; cell area
     - 39,356; 56,172; 890,310 um2
     - 39,368
     - 39,558; 55,859; 890,469 um2
     - 39,558; 55,857; 890,422 um2
   * - Top utilization at the start
     - 51.16%
     - 51.27%
     - 51.46%
     - 51.46%
   * - Global route overflow (tracks)
     - 14,630
     - 22,429
     - 29,829
     - 29,829
   * - Clock regions from the clock port (early to late)
     - not measured from the port; from the edge 4.406 to 4.993 ns
     - 4.404 to 4.993 ns, all inside
     - 4.405 to 5.053 ns, GH over 5.0 ns
     - 4.405 to 4.994 ns, all inside
   * - Top IR drop
     - 0.087%
     - 
     - 0.044%
     - 0.044%
   * - Top mutants (all, control)
     - 30 of 30, 20 of 20 (patched RTL)
     - 
     - 30 of 30, 19 of 20 in the release run (survivor 91)
     - 30 of 30, 20 of 20

What went unchecked
-------------------

* The 30 ps margin inside the window, in every region (``signoff/pending``).
  GH's and the ungated region's late ends lie 6 ps inside the window.
* The pad rule was seen to work on this one layout; top-46's trials and
  top-47 are all on top-45's base.
* Density, left to the chip's fill as before.
