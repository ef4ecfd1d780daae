Release 1.4: top-48 to top-54 and part-25
=========================================

Release 1.4 mends the acquisition under block writes. In release 1.3 a
search decided only when every sample of every step found each candidate
delay on a bit in range, and an untested search was repeated on the same
track without counting for as long as the queue was outstanding. With
writes of 1,000 bit times and gaps of 100, which the integration notes give
as an ordinary pattern, every search of a six-step window met a gap, and no
track was ever acquired. The release changes the rule in two steps (design
review, F1, G1 and G7): a run of a step tests it when at most half its
samples miss, a missed run is taken again over the same step up to four
runs, and an untested search counts against ``RETRY``. The top's netlist
changed with it, and the first new placement did not route, so the
floorplan gained soft blockages at the ends of the bank columns' middle
channels. This record gives the runs that decided it, in order, and how
the release's layouts and sign-off runs were made.

Runs
----

top-48 placed and routed the first rule, the half-step test with untested
searches counted (commit 46c5d4a), in release 1.3's floorplan. The netlist
grew by 100 cells. Global routing stopped with an error, although its
overflow was below release 1.3's::

   Total          1379000        719165           52.15%            12 / 12 / 22916
   [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 161% near (2361.6, 1396.8) um.
   [WARNING GRT-1285] 1041 nets must cross the edge of the area from (1332.0, 28.8) to (2008.8, 1144.8) um,
     but at these settings the router counts 842 tracks across it, so the route can't finish.

Let through with the congestion (a setting on the command line only),
detailed routing stopped after its fourth pass with 1,580 violations, most
of them at the west end of column 2's middle channel::

   104 at ( 2342.64 1382.37 ) - ( 2361.70 1401.44 ): more nets than tracks
   100 at ( 2438.51 1364.48 ) - ( 2457.80 1382.32 ): more nets than tracks
   Cells under those on the low layers: 42 sg13g2_sdfrbpq_1, 14 sg13g2_a22oi_1, ...

That end of the channel, from x = 2340 to 2470 um, held 231 cells, among
them 15 word registers of ``u_bank6``, whose SRAM stands in column 3, and
read-data registers of ``u_bank4``. On release 1.3's top the same place had
held 213 cells, among them 11 packing registers of ``u_bank3`` from column
1, and its worst place had been the east end of column 1's channel (150%).
The placer spreads a bank's registers widely: on top-48 bank 0 had 377 of
its 812 named cells outside its own column, and bank 5 407 of 811 (release
1.3: 272 and 130).

top-49 tried to keep each column's two banks in their column, with an
inclusive region from the top of the partition below to the core's top
edge. The placer stopped at once::

   [ERROR GPL-0301] Utilization 433.672 % exceeds 100% in region top-level.

It treats a region as exclusive, so the rest of the top's logic would have
needed regions of its own. Regions were dropped.

top-50 kept top-48's netlist and added soft blockages over both ends of
each middle channel, the first 120 um at the west end and the last 60 um
at the east end (commit bdaf35b). Every wire of a middle channel leaves it
at an end. Global routing left 21,290 tracks over the adjusted capacity,
the worst place at 136% near (2333, 1109) um and 2.4% of the die over 100%,
and detailed routing closed with no violation in 1 min 19 s (release 1.3:
28 min). The clock ECO passed the clock report after 11 rounds.

A review of the first rule then found patterns that it never acquires
(design review, G1), and the rule took runs. top-51 synthesized the first
version of it, which cleared a missed run's sums in the scan and gated the
scan's compare. Synthesis gave 40,578 cells, 900 more than the first rule,
and the floorplan's check stopped it::

   rwv_top: 52.4% in its fixed die, over 52%

Synthesized without the gate, the same RTL gave 39,608 cells. top-52 did
not scan a missed run and cleared its sums at once, 39,774 cells, and still
stood at 52.02%, 228 um2 over. The release's version (commit 4b186b1)
scans every run and clears a missed run's sums at once, so that its scan
takes nothing from them: 39,673 cells, 762,110 um2 after scan, 51.95% and
under the bound by about 680 um2.

top-53 placed and routed it with the blockages. Global routing left 12,562
tracks over the adjusted capacity, 1.0% of the die over 100%, worst 135%
near (1958, 1354) um, and detailed routing closed with no violation. The
clock ECO passed the clock report after five rounds (92, 61, 13, 9 and 5
clock changes) and its repair. A sign-off run of its checks that give the
recorded figures (bench, size, placement, routing, power, slack,
constrained, exceptions) passed, and ``runs/signoff.csv`` was recorded from
it, after a sign-off run of the partition had given the partitions' power.

.. list-table:: The top before and after
   :header-rows: 1

   * - Run
     - Global route overflow (tracks)
     - Die over 100%
     - Worst place
     - Detailed route
   * - top-47 (release 1.3)
     - 29,829
     - 3.9%
     - 150%, (1973, 1397) um
     - clean after two long passes
   * - top-48
     - 22,916
     - 2.8%
     - 161%, (2362, 1397) um
     - stalled, 1,580 violations
   * - top-50
     - 21,290
     - 2.4%
     - 136%, (2333, 1109) um
     - clean
   * - top-53
     - 12,562
     - 1.0%
     - 135%, (1958, 1354) um
     - clean

The release
-----------

Release 1.4 is commit 63773d5. ``make signoff`` ran in a clean clone of
it with an empty build folder, from 18:59 to 20:02 on 8 threads. Last
lines of its two sign-off runs::

   PASS  mutants      2 of 2 items passed, 480 s
           note: survivor 1 (all): rtl/rec_log.sv:58: u_log.chan_made[7] stuck at 1 ...
           note: survivor 17 (all): rtl/lms_chan.sv:526: g_chan[5].u_chan.rec_full stuck at 0 ...
           note: survivor 92 (control): rtl/rec_log.sv:212: u_log.fetch_stage[2] stuck at 1 ...
   figures: bench_samples_per_cycle=32 bench_cycles=36826 synth_cells=25228 die_area_um2=9.5684e+05
     core_area_um2=9.4015e+05 cell_area_um2=4.8479e+05 wire_length_um=1.5736e+06 power_mw=26.387
     period_ns=8.333 setup_slack_ns=0.084742 hold_slack_ns=0.089426 timed_endpoints=22672
     exceptions=4 excepted_endpoints=0
   SIGNOFF PASS rwv_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 756 s
   PASS  drc          3 of 3 items passed, 1902 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_samples_per_cycle=32 bench_cycles=36826 synth_cells=39661 die_area_um2=6.6697e+06
     core_area_um2=6.5449e+06 cell_area_um2=8.8193e+05 wire_length_um=4.8898e+06 power_mw=158.6
     period_ns=8.333 setup_slack_ns=0.042967 hold_slack_ns=0.084411 timed_endpoints=43330
     exceptions=14 excepted_endpoints=864 max_delays_ns=8
   SIGNOFF PASS rwv_top: 32 passed; not applicable: rebuilt, faults

The partition's routed DEF is release 1.1's byte for byte, and its three
survivors are the three that ``make formal`` proves invisible at the ports
(``runs/mutant-proofs.rst``). The top's synthesized netlist and placement
are top-53's byte for byte, and its clock ECO took the same five rounds to
the same figures. The top's draw catches 30 of 30 and 20 of 20, among them
mutant 90 of the control draw, which the new case of ``test=acquire``
catches. Its worst setup path runs from ``u_ring_node.cfg_thr_e[0]`` to
``u_part3/cfg_thr_e[0]`` (+0.043 ns, slow corner). The top's report also
gives 55,488 placed cells, IR drop 0.044% on VDD and 0.056% on VSS, clock
slew 57 ps at worst (typical corner), line and branch coverage 99.9% and
99.6%, and the clock and load ECO against the routed base: 852 cells
added, 1 removed, 116 resized, 13 moved and 2,777 nets rerouted::

   ebcd27734596a42a7d7fc4ada8689fed528c769be54351fe9715f704629e4930  build/part/results/ihp-sg13g2/rwv_part/eco/6_final.def
   67d7932872778b8b226c71100d5bad4d948119a50cac1e436c717ef3af505819  build/top/results/ihp-sg13g2/rwv_top/base/6_final.def
   e016e973bf90b11be73869f73bc6358023adb69b2168255dc700a51299b7f120  build/top/results/ihp-sg13g2/rwv_top/eco/6_final.def
   294d61130b8de19f9a49b5147dc13b0cc697686f3d4883a3e0dafb919ec41b48  build/top/results/ihp-sg13g2/rwv_top/eco/6_final.gds

Release runs, in the same clone after ``make signoff``::

   SIGNOFF PASS rwv_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
     (same figures, mutants 28 of 30 and 19 of 20 with the same survivors)

   PASS  drc          3 of 3 items passed, 668 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 729 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_samples_per_cycle=32 bench_cycles=36826 synth_cells=39661 die_area_um2=6.6697e+06
     core_area_um2=6.5449e+06 cell_area_um2=8.8193e+05 wire_length_um=4.8898e+06 power_mw=158.6
     period_ns=8.333 setup_slack_ns=0.042967 hold_slack_ns=0.084411 timed_endpoints=43330 ...
   SIGNOFF PASS rwv_top: 32 passed; not applicable: rebuilt, faults

The top's release run catches 30 of 30 and 20 of 20 mutants as well.
``make formal`` and ``make formal-case`` ran in the same clone afterwards,
on the release's RTL and the top's synthesized netlist of top-54: every
proof passed (part_line58 in 200 s, part_line563 in 232 s, part_line212 in
209 s, the connectivity query in 11 s, the rest in at most 1 s) and every
wrong variant failed.

Own checks
----------

``make signoff`` ran ``make -k checks``, ``make views`` and ``make
check-views`` on the release's layouts::

   Clock report of the routed top: PASS (func.slow, func.fast, shift.slow and shift.fast)
   clk_core port arrival late 0.043 ns, early 0.039 ns
   region     sinks srams early min  late max      skew  credit
   G0          3749     1     4.448     4.998     0.155   0.399
   G1          3749     1     4.423     4.969     0.155   0.396
   G2          3749     1     4.422     4.969     0.155   0.396
   G3          3749     1     4.434     4.982     0.155   0.397
   GH          5625    16     4.405     4.995     0.284   0.311
   ungated      953     0     4.411     4.972     0.248   0.317
   clk_ring     442     0     4.405     4.971     0.176   0.392
   clk_core skew 0.450 ns, limit 0.6; clk_ring skew 0.176 ns, limit 0.8
   gated clk_core flops 20601 of 21554 (95.6%), limit 90%
   gate enables: setup 2.275 ns (func, slow), hold 1.221 ns (fast), shift setup 33.942 ns

   Regions inside 4.43 to 4.97 ns: FAIL
   G0        early 4.448 ns,  +18 ps from 4.43; late 4.998 ns,  -28 ps from 4.97
   GH        early 4.405 ns,  -25 ps from 4.43; late 4.995 ns,  -25 ps from 4.97
   (every region misses at one end or both)

   Flat timing across the hierarchy: PASS (both modes, slow and fast)
   Four-state run from power-up: STATUS reads 0001, 95 records accepted, 12 ring words out: PASS
   Scan shift through every chain, partition and top: PASS
   TopMetal2 spacing of wide lines: PASS
   IR split: rwv_part 0.022 % (limit 2.0 %), rwv_top 0.056 % (limit 1.0 %), sum 0.079 % (limit 3.0 %): PASS
   Liberty views against their layouts, 30 ps: rwv_part within 2.1 ps, rwv_top within 10.5 ps
     (scan_out[16]): PASS

The clock margin of release 1.1 stays in ``signoff/pending``, and ``make
signoff`` exits with an error because of it. ``make check-floorplan`` gave
53.35% for the partition and 51.63% for the top at the start of placement.

What was not run
----------------

The late acquisition that a lowered ``FLOOR`` or ``MARGIN`` brings (README,
Known weaknesses) was seen only in a bench case outside the project's
bench, written while looking for the mutant, since it fails on the
release's RTL. The merged-gap case of the design review (G2) and the
regular pattern of G1 were worked through with the reviews' own models
outside the project. The bench runs G1's pattern and not G2's.
