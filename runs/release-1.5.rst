Release 1.5: top-55 to top-58, part-26 and part-27
==================================================

Release 1.5 mends two faults of the acquisition that release 1.4 left,
both with legal input and wrong data at the ports (design review, H1 and
H2). A write that starts while four ranges are held is merged into the
newest range over the gap before it, and the search took those unwritten
bits as written, so a run that read only gap bits tested its step and the
decision could take a noise peak. A delay that only the decision accepted,
with ``FLOOR`` or ``MARGIN`` lowered after the last scan, went to its bank
at the acquisition, and the bank's emptied buffer gave the first known bits
wrong. The partition did not change. This record gives the runs that
decided the top, in order, and how the release was built and checked.

The mends
---------

The delay load needed no run. The best delay of every tested search now
goes to the bank when the last scan ends, and the old delay is written back
when the decision does not acquire, so no delay reaches a bank as its track
turns acquired (specification, Correlator). The new case of ``test=acquire``
with ``FLOOR`` lowered fails on release 1.4's RTL, whose first record of the
acquired track carried 290,740 of residual energy against the model's
161,054.

The merged gap took three versions:

* The first, never committed, let the search take a merged range only from
  its last merge. A review with an index-level model showed two merges into
  one range under ordinary block writes (810 bit times with gaps of 170)
  making 2,130 bits unsearchable, and every search untested (design review,
  J1).
* The second kept up to two merged gaps apart for the search, with the newer
  one extended when both places are held (commits 53b38ab, 9300e53 and
  b3599d2). A second review found that two places join gaps whenever a write
  and its gap take less than about 820 bit times, which includes writes of
  800 with gaps under 20 that the integration notes count as ordinary, and a
  bench copy of that RTL left such a track unacquired for 600,000 edges
  (J4).
* The release keeps three places (commit 1fb8d31), which hold every gap of
  write periods of 690 bit times and more.

The top's utilization at the start
-----------------------------------

Each version added flops to a top that stood 680 um2 under the target of
52% at the start. Synthesis of each, with the sizing script's count after
the scan swap:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Registers
     - Cells
     - um2 after scan
     - At the start
   * - release 1.4
     - 7,004
     - 39,673
     - 762,110
     - 51.95%
   * - last merge only, as first written
     - 7,052
     - 40,755
     - not counted
     - over 52%
   * - the same, mask bounds clamped (top-55)
     - 6,988
     - 39,745
     - 761,932
     - 51.94%
   * - two places, enter delays of 12 bits
     - 6,988
     - 39,892
     - 762,917
     - 52.01%
   * - three places, longer search, best of four
     - 7,014
     - 39,792
     - 764,107
     - 52.09%
   * - three places, bank words and the correlator's index worked out (1fb8d31)
     - 6,881
     - 39,878
     - 756,652
     - 51.58%

The figure hangs on the synthesis draw by several hundred cells: the
two-place netlist gave 52.01% at the default search and 51.89% at synthesis's
longer search with the best of four draws, which top-56 used. With the
flops that the release takes out (the mask bounds clamped to a step's lags,
enter delays stopped at 4,095, the banks' words above and below worked out
in the slot cycle and M three edges back worked out from the write index),
the top fits at the default search, and the synthesis settings are release
1.4's.

Trial layouts
-------------

top-55 placed and routed the first rule with clamped mask bounds, at the
default search. Global routing left 27,710 tracks over the adjusted
capacity, and detailed routing closed with no violation after its passes
fell from 7,927 to 0. The clock ECO's first sweep (211, 47, 17, 10, 3, 1
and 0 clock changes) left the clock report failing, and its repair read
setup +0.050 ns and hold +0.101 ns on its own extraction. The run was
stopped in the second sweep, since the rule had been dropped.

top-56 placed and routed the two-place netlist at the longer search.
Utilization at the start was 51.56%. Global routing left 18,516 tracks over
the adjusted capacity, worst near (2333, 1109) um, the west end of column
2's middle channel, and detailed routing closed with no violation. The
clock ECO's first sweep took its nine rounds (194, 84, 171, 57, 24, 32, 6,
11 and 2 clock changes) and still left GH starting at 4.399 ns, 1 ps before
the window. After the repair a second sweep changed 10 cells and passed the
clock report, and the last repair read setup +0.038 ns and hold +0.116 ns
on its own extraction.

The release
-----------

The first ``make signoff`` ran in a clean clone of 9f53490 with an empty
build folder, from 22:13 to 23:37 on 8 threads (part-26 and top-57). The
partition signed off. The top passed 31 of its 32 checks and failed the
record, on its wire length alone::

   FAIL  record       16 of 17 items passed, 0 s
           fail wire_length_um: 5.0612e+06, recorded as 4.8898e+06 (within 9.78e+04)

The record was renewed from top-57, with
``--only bench,size,placement,routing,power,slack,constrained,exceptions,record --record``
(commit 888a454), and a second ``make signoff`` in a clean clone of 888a454 built
and checked the release again (part-27 and top-58), from 23:38 to 00:59 on 8
threads. Last lines of its two sign-off runs::

   PASS  mutants      2 of 2 items passed, 472 s
           note: survivor 1 (all): rtl/rec_log.sv:58: u_log.chan_made[7] stuck at 1 ...
           note: survivor 17 (all): rtl/lms_chan.sv:526: g_chan[5].u_chan.rec_full stuck at 0 ...
           note: survivor 92 (control): rtl/rec_log.sv:212: u_log.fetch_stage[2] stuck at 1 ...
   figures: bench_samples_per_cycle=32 bench_cycles=36826 synth_cells=25228 die_area_um2=9.5684e+05
     core_area_um2=9.4015e+05 cell_area_um2=4.8479e+05 wire_length_um=1.5736e+06 power_mw=26.387
     period_ns=8.333 setup_slack_ns=0.084742 hold_slack_ns=0.089426 timed_endpoints=22672
     exceptions=4 excepted_endpoints=0
   SIGNOFF PASS rwv_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 735 s
   PASS  drc          3 of 3 items passed, 1898 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_samples_per_cycle=32 bench_cycles=36826 synth_cells=39866 die_area_um2=6.6697e+06
     core_area_um2=6.5449e+06 cell_area_um2=8.9551e+05 wire_length_um=5.0612e+06 power_mw=160.21
     period_ns=8.333 setup_slack_ns=0.032102 hold_slack_ns=0.12103 timed_endpoints=42592
     exceptions=14 excepted_endpoints=864 max_delays_ns=8
   SIGNOFF PASS rwv_top: 32 passed; not applicable: rebuilt, faults

The partition's routed DEF is release 1.1's byte for byte, and its three
survivors are the three that ``make formal`` proves invisible at the ports
(``runs/mutant-proofs.rst``). The top's draw catches 30 of 30 and 20 of 20.
Its worst setup path runs from ``u_rst_core_sync.release_second`` to the
reset input of ``u_part3`` (+0.032 ns, slow corner), and its worst hold
slack is +0.121 ns at the fast corner. The top's report also gives 56,891
placed cells, IR drop 0.048% on VDD and 0.072% on VSS, clock slew 96 ps at
worst (typical corner), line and branch coverage 99.9% and 99.6% (not
covered: the default of the correlator's phase case and the saturation of
a merged gap's first delay), and the clock and load ECO against the routed
base: 915 cells added, 74 removed, 183 resized, 58 moved and 5,074 nets
rerouted. Global routing left 23,412 tracks over the adjusted capacity,
3.7% of the die above 100%, worst at 132% near (1973, 1354) um, and
detailed routing closed with no violation. The clock ECO passed the clock
report in its second sweep, after 15 rounds (202, 179, 48, 116, 39, 8, 5,
35 and 9 clock changes, the repair, then 20, 46, 17, 8, 2 and 0)::

   ebcd27734596a42a7d7fc4ada8689fed528c769be54351fe9715f704629e4930  build/part/results/ihp-sg13g2/rwv_part/eco/6_final.def
   c9fc431a1d3decc73f4c48e61209a75e8f133694f2b59016839725dc90bc6813  build/top/results/ihp-sg13g2/rwv_top/base/6_final.def
   18286ee97875730bfebe05348095bcee9f63d9ec37f477f36d34ff7153db8f77  build/top/results/ihp-sg13g2/rwv_top/eco/6_final.def
   7788f3b38bcaabcf134ad27ed249f6b424c1d8238dbf39ec0335ef1502f8db46  build/top/results/ihp-sg13g2/rwv_top/eco/6_final.gds

Both DEFs of the top are top-57's byte for byte, and the clock ECO took
the same rounds to the same figures. The own checks' reports below are
top-57's byte for byte as well.

Release runs, in the same clone after ``make signoff``::

   SIGNOFF PASS rwv_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
     (same figures, mutants 28 of 30 and 19 of 20 with the same survivors)

   PASS  drc          3 of 3 items passed, 606 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 712 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_samples_per_cycle=32 bench_cycles=36826 synth_cells=39866 die_area_um2=6.6697e+06
     core_area_um2=6.5449e+06 cell_area_um2=8.9551e+05 wire_length_um=5.0612e+06 power_mw=160.21
     period_ns=8.333 setup_slack_ns=0.032102 hold_slack_ns=0.12103 timed_endpoints=42592 ...
   SIGNOFF PASS rwv_top: 32 passed; not applicable: rebuilt, faults

The top's release run catches 30 of 30 and 20 of 20 mutants as well.

``make formal`` and ``make formal-case`` ran in the clone of 9f53490, on
the same RTL and the top's synthesized netlist of top-57 (top-58's is the
same): every proof passed
(part_line58 in 217 s, part_line563 in 238 s, part_line212 in 237 s, the
connectivity query in 12 s, the rest in at most 1 s) and every wrong variant
failed.

Own checks
----------

``make signoff`` ran ``make -k checks``, ``make views`` and ``make
check-views`` on the release's layouts::

   Clock report of the routed top: PASS (func.slow, func.fast, shift.slow and shift.fast)
   clk_core port arrival late 0.034 ns, early 0.031 ns
   region     sinks srams early min  late max      skew  credit
   G0          3749     1     4.417     4.964     0.155   0.395
   G1          3749     1     4.432     4.980     0.155   0.396
   G2          3749     1     4.416     4.962     0.155   0.395
   G3          3749     1     4.412     4.957     0.155   0.394
   GH          5432    16     4.408     4.994     0.291   0.298
   ungated     1023     0     4.403     4.990     0.303   0.287
   clk_ring     442     0     4.423     4.981     0.146   0.420
   clk_core skew 0.453 ns, limit 0.6; clk_ring skew 0.146 ns, limit 0.8
   gated clk_core flops 20408 of 21431 (95.2%), limit 90%
   gate enables: setup 1.307 ns (func, slow), hold 1.507 ns (fast), shift setup 32.974 ns

   Regions inside 4.43 to 4.97 ns: FAIL
   ungated   early 4.403 ns,  -27 ps from 4.43; late 4.990 ns,  -20 ps from 4.97
   GH        early 4.408 ns,  -22 ps from 4.43; late 4.994 ns,  -24 ps from 4.97
   (every region misses at one end or both)

   Flat timing across the hierarchy: PASS (both modes, slow and fast)
   Four-state run from power-up: STATUS reads 0001, 95 records accepted, 12 ring words out: PASS
   Scan shift through every chain, partition and top: PASS
   TopMetal2 spacing of wide lines: PASS
   IR split: rwv_part 0.022 % (limit 2.0 %), rwv_top 0.072 % (limit 1.0 %), sum 0.094 % (limit 3.0 %): PASS
   Liberty views against their layouts, 30 ps: rwv_part within 2.1 ps, rwv_top within 12.5 ps
     (scan_out[25]): PASS

The gate enables' worst setup slack fell from 2.275 ns to 1.307 ns, on
``u_gate_part0``, and stays well inside the period. The clock margin of
release 1.1 stays in ``signoff/pending``, and ``make signoff`` exits with
an error because of it. The floorplan check gave 53.35% for the partition
and 51.26% for the top at the start of placement.

What was not run
----------------

The models that showed J1 and J4 are index-level models of the search
kept outside the project, and the bench copy that left a track unacquired
under writes of 800 with gaps of 10 was a reviewer's. No bench run writes
periods under 690 bit times with merges, so the limit of three places is
seen in the models only. The difference between RTL and model with
``ACQ_LEN`` written during a search (design review, J5) was seen once in a
random bench copy and was not narrowed down.
