Release 1.2: part-22, top-40 and eco-11
=======================================

Release 1.2 is commit 58b9f4a. This record gives what was run on it, in
order, and what each step printed. All steps ran in a clean clone of that
commit, whose build folder was empty at the start, on 8 threads, on
2026-12-26. ``make signoff`` rebuilt release 1.1 from the RTL (the
partition as part-22, the top as top-40), applied release 1.2's
functional ECO to top-40 (eco-11) and signed off all three configurations.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Command
     - Time
     - Result
   * - ``make signoff THREADS=8`` (runs part-22, top-40 and eco-11)
     - 168 min
     - SIGNOFF PASS for ``rwv_part`` (30 checks), ``rwv_top`` (32 checks)
       and ``rwv_top_eco`` (32 checks); every own check on the ECO'd top
       PASS but ``check-clock-margin``, listed in ``signoff/pending``, so
       make ended with a failure status; views built and ``make
       check-views`` PASS
   * - ``signoff run signoff/rwv_part.toml --release --out ...``
     - 9 min
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/rwv_top.toml --release --out ...``
     - 19 min
     - SIGNOFF PASS, 32 checks
   * - ``signoff run signoff/rwv_top_eco.toml --release --out ...``
     - 20 min
     - SIGNOFF PASS, 32 checks
   * - ``make check-floorplan``
     - 1 min
     - passed: utilization 53.35% partition, 51.16% top (1.1's floorplans,
       which the ECO keeps)

Each release run was given its own ``--out`` folder, so that the reports of
``make signoff``'s sign-off runs, which the project's checks read, stayed in
place. The ECO configuration's sign-off needs the patched copies of the
RTL and bench, which ``make signoff`` had left in ``build/eco/src``.

Where ``make signoff``'s 168 minutes went, from the times of the files it
wrote: the partition from synthesis to GDS 4, its sign-off 12, the top from
synthesis to GDS 13 and its clock and load ECO (11 rounds over two sweeps)
22, the top's sign-off 47, the functional ECO 12 with the synthesis of the
patched RTL (the stage itself reported 11), the ECO'd top's sign-off 50
(DRC 3,021 s), the project's own checks 6 and the views with their check 1.
The landing checks ran beside the partition's stages and ``make formal``
(in another checkout, 4 threads) beside the top's, so those took longer
than alone: top-39 of release 1.1 took 27 minutes from the top's
synthesized netlist to its final GDS, top-40 took 36.

The layouts
-----------

The routed DEFs of part-22 and top-40, each after its repair ECO stage, are
release 1.1's byte for byte (sha256)::

   ebcd27734596a42a7d7fc4ada8689fed528c769be54351fe9715f704629e4930  build/part/results/ihp-sg13g2/rwv_part/eco/6_final.def
   5bed43f2bae5146c7cb97f7c1c5ed7e9b7256a344d1be084ec6bb90747c162f6  build/top/results/ihp-sg13g2/rwv_top/eco/6_final.def

and the ECO'd top of eco-11::

   f96738ce5f75e3109d8e7040d27129149c07d8dec9503366f9873c96fe05bbe3  build/top/results/ihp-sg13g2/rwv_top/function/6_final.def
   cf8ff55db28ea496a6142d02b28e707a46d0db2bd52331e576232be209d945b1  build/top/results/ihp-sg13g2/rwv_top/function/6_final.gds

The ECO stage printed the same steps as in eco-10 (``runs/eco-rewrite-count.rst``)::

   function patch: 17 new registers, 18 changed, 236 cells in their cones; leaves: 68 macro, 17 new, 1 port, 87 register
   function ECO: 253 cells added, 18 registers take new data, 168 dead gates removed
   function ECO: 79 new cells take the places of removed ones
   function ECO: branch clknet_8_3_0_clock_ungated, 17 um from the new flops, 0.129 ns from the reference leaf's input arrival
   function ECO: leaf buffers eco_clock_leaf_0 eco_clock_leaf_1 eco_clock_leaf_2 on clknet_8_3_0_clock_ungated, as sg13g2_buf_2
   function ECO: new flops in chain 34 after u_rec_merge.grade_data\[11\]$_DFFE_PP0P_, now 425 flops
   function ECO: 55677 start cells dont_touch
   function ECO: on placement estimates, setup -0.295 ns, 320 cells added in all
   function ECO: 511 nets to route, 236 of them new in the cones
   sweep 1: clock report FAIL
   clock round 0: 4 changes; clock report FAIL
   clock round 1: 1 changes; clock report FAIL
   clock round 2: 0 changes; clock report PASS
   func before: setup 0.013 ns, hold 0.131 ns, 0 slew, 0 load and 0 fanout faults
   sweep 2: clock report PASS
   ECO stage: repair2.1_shift taken, 11 min

``python3 flow/eco/frozen_exceptions.py build/eco/layout`` on eco-11 printed
the list of exceptions that ``signoff/rwv_top_eco.toml`` holds, line for
line (199 lines).

Sign-off
--------

Last lines of ``make signoff``'s three sign-off runs::

   figures: bench_samples_per_cycle=32 bench_cycles=36711 synth_cells=25228 die_area_um2=9.5684e+05
     core_area_um2=9.4015e+05 cell_area_um2=4.8479e+05 wire_length_um=1.5736e+06 power_mw=26.447
     period_ns=8.333 setup_slack_ns=0.084742 hold_slack_ns=0.089426 timed_endpoints=22672
     exceptions=4 excepted_endpoints=0
   SIGNOFF PASS rwv_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

   figures: bench_samples_per_cycle=32 bench_cycles=36711 synth_cells=39245 die_area_um2=6.6697e+06
     core_area_um2=6.5449e+06 cell_area_um2=8.8563e+05 wire_length_um=5.0366e+06 power_mw=158.63
     period_ns=8.333 setup_slack_ns=0.058343 hold_slack_ns=0.11633 timed_endpoints=43048
     exceptions=14 excepted_endpoints=864 max_delays_ns=8
   SIGNOFF PASS rwv_top: 32 passed; not applicable: rebuilt, faults

   PASS  frozen       6 of 6 items passed, 425 s
           note: placement: frozen.except allows 168 changes
           note: clock_tree: frozen.except allows 25 changes
   PASS  drc          3 of 3 items passed, 3021 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_samples_per_cycle=32 bench_cycles=36812 synth_cells=39356 die_area_um2=6.6697e+06
     core_area_um2=6.5449e+06 cell_area_um2=8.9031e+05 wire_length_um=5.0582e+06 power_mw=158.71
     period_ns=8.333 setup_slack_ns=0.012651 hold_slack_ns=0.12514 timed_endpoints=43150
     exceptions=14 excepted_endpoints=864 max_delays_ns=8
   SIGNOFF PASS rwv_top_eco: 32 passed; not applicable: rebuilt, faults

The ECO'd top's report gives 503 cells added, 168 removed, 5 resized and
none moved, 1,521 nets rerouted, 56,172 placed cells, IR drop 0.087%,
line and branch coverage 99.9% and 99.6%, and mutants 30 of 30 and 20 of
20: eco-10's figures, against which ``runs/signoff.csv`` was recorded, and
its ``record`` check passes.

Last lines of the three release runs::

   figures: bench_samples_per_cycle=32 bench_cycles=36711 synth_cells=25228 die_area_um2=9.5684e+05
     core_area_um2=9.4015e+05 cell_area_um2=4.8479e+05 wire_length_um=1.5736e+06 power_mw=26.447
     period_ns=8.333 setup_slack_ns=0.084742 hold_slack_ns=0.089426 timed_endpoints=22672
     exceptions=4 excepted_endpoints=0
   SIGNOFF PASS rwv_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

   figures: bench_samples_per_cycle=32 bench_cycles=36711 synth_cells=39245 die_area_um2=6.6697e+06
     core_area_um2=6.5449e+06 cell_area_um2=8.8563e+05 wire_length_um=5.0366e+06 power_mw=158.63
     period_ns=8.333 setup_slack_ns=0.058343 hold_slack_ns=0.11633 timed_endpoints=43048
     exceptions=14 excepted_endpoints=864 max_delays_ns=8
   SIGNOFF PASS rwv_top: 32 passed; not applicable: rebuilt, faults

   figures: bench_samples_per_cycle=32 bench_cycles=36812 synth_cells=39356 die_area_um2=6.6697e+06
     core_area_um2=6.5449e+06 cell_area_um2=8.9031e+05 wire_length_um=5.0582e+06 power_mw=158.71
     period_ns=8.333 setup_slack_ns=0.012651 hold_slack_ns=0.12514 timed_endpoints=43150
     exceptions=14 excepted_endpoints=864 max_delays_ns=8
   SIGNOFF PASS rwv_top_eco: 32 passed; not applicable: rebuilt, faults

The release runs' figures are those of ``make signoff``'s runs on the same
layouts.

Own checks
----------

``make signoff`` ran the project's checks on the ECO'd top (eco-11) with
part-22 in it::

   Clock report of the routed top: PASS (func and shift, slow and fast)
   region     sinks srams early min  late max      skew  credit
   G0          3749     1     4.435     4.983     0.155   0.393
   G1          3749     1     4.412     4.958     0.155   0.391
   G2          3749     1     4.411     4.956     0.155   0.391
   G3          3749     1     4.430     4.977     0.155   0.393
   GH          5598    16     4.406     4.993     0.281   0.306
   ungated      950     0     4.409     4.986     0.298   0.279
   clk_ring     442     0     4.415     4.921     0.097   0.410
   clk_core skew 0.447 ns, limit 0.6; clk_ring skew 0.097 ns, limit 0.8
   gated clk_core flops 20574 of 21524 (95.6%), limit 90%
   gate enables: worst setup 1.130 ns (u_gate_part0, func, slow), worst hold 1.675 ns (u_gate_part2, fast, both modes)

   Regions inside 4.43 to 4.97 ns, from build/checks/clocks/func.slow.txt
   G0        early 4.435 ns,   +5 ps from 4.43; late 4.983 ns,  -13 ps from 4.97
   G1        early 4.412 ns,  -18 ps from 4.43; late 4.958 ns,  +12 ps from 4.97
   G2        early 4.411 ns,  -19 ps from 4.43; late 4.956 ns,  +14 ps from 4.97
   G3        early 4.430 ns,   +0 ps from 4.43; late 4.977 ns,   -7 ps from 4.97
   GH        early 4.406 ns,  -24 ps from 4.43; late 4.993 ns,  -23 ps from 4.97
   ungated   early 4.409 ns,  -21 ps from 4.43; late 4.986 ns,  -16 ps from 4.97
   clk_ring  early 4.415 ns,  -15 ps from 4.43; late 4.921 ns,  +49 ps from 4.97
   FAIL

   Flat timing across the hierarchy: PASS (func and shift, slow and fast)
   TopMetal2 spacing of wide lines: PASS (partition 0 shapes, top 82 shapes, 0 violations)
   IR split: rwv_part 0.023 %, rwv_top 0.087 %, sum 0.110 %: PASS
   Four-state run of the patched RTL from power-up: STATUS reads 0001, 95 records accepted, 12 ring words out: PASS
   Scan shift: 0 of 8 partition chains and 0 of 49 top chains failed: PASS

   Liberty views at the slow corner against their routed layouts, tolerance 30 ps
   rwv_part setup    177 ports, worst  +0.4 ps at cfg_thr_e[1] (view 2.786 ns, layout 2.785 ns)
   rwv_part hold     177 ports, worst  +0.1 ps at trk_acq[3] (view 0.680 ns, layout 0.680 ns)
   rwv_part latest    99 ports, worst  +2.1 ps at scan_out[7] (view 3.135 ns, layout 3.133 ns)
   rwv_part earliest  99 ports, worst  -1.8 ps at reg_rdata[10] (view 1.901 ns, layout 1.903 ns)
   rwv_top setup    359 ports, worst +11.0 ps at grade_ready (view -2.970 ns, layout -2.981 ns)
   rwv_top hold     359 ports, worst  +5.6 ps at scan_in[12] (view 3.104 ns, layout 3.099 ns)
   rwv_top latest   132 ports, worst +11.7 ps at scan_out[8] (view 6.544 ns, layout 6.532 ns)
   rwv_top earliest 132 ports, worst  +3.5 ps at scan_out[9] (view 5.738 ns, layout 5.735 ns)
   PASS

The clock report's table is from ``build/checks/clocks/func.slow.txt``,
and the gate enables' line sums up the four runs of that report. The
margin check lists nine faults,
every region missing the 30 ps at one end or both (G3 by 7 ps at its
late end); it stays in
``signoff/pending``, with its three attempts in
``runs/top-clock-margin.rst``.

Before and after
----------------

.. list-table:: Release 1.1 and release 1.2, sign-off's figures
   :header-rows: 1

   * - Figure
     - 1.1 (part-21, top-39)
     - 1.2 (part-22, top-40, eco-11)
   * - Partition setup, hold; power
     - +0.085, +0.089 ns; 26.45 mW
     - the same layout: +0.085, +0.089 ns; 26.45 mW
   * - Top synthesized cells, registers
     - 39,245, 6,957
     - 39,356, 6,974 (the patched RTL)
   * - Top placed cells, cell area
     - 55,833, 885,630 um2
     - 56,172, 890,310 um2
   * - Top setup, hold (both modes, all corners)
     - +0.058, +0.116 ns
     - +0.013, +0.125 ns
   * - Top power (workload)
     - 158.63 mW
     - 158.71 mW
   * - Clock regions, earliest and latest sink
     - 4.408 to 4.995 ns
     - 4.406 to 4.993 ns
   * - Gated share of clk_core flops
     - 20,574 of 21,507 (95.7%)
     - 20,574 of 21,524 (95.6%)
   * - Views against layouts, worst port
     - 11.7 ps
     - 11.7 ps
   * - IR drop, partition and top
     - 0.023%, 0.088%
     - 0.023%, 0.087%
   * - Bench cycles of the workload
     - 36,711
     - 36,812 (the patched bench)
   * - Line and branch coverage at the top
     - 99.9%, 99.3%
     - 99.9%, 99.6%

What went unchecked
-------------------

* DRC: "the kit's extra rules were not run: this is a release of over 10,000
  cells", in all three release runs. ``make signoff``'s sign-off runs on the
  same layouts did run them, and passed (partition 706 s, 1.1's top
  2,801 s, the ECO'd top 3,021 s).
* DRC: "density was not checked", in every run. The block has filler cells
  but no metal or active fill of its own; the chip's fill has to bring the
  block's area within the kit's density rules.
* Mutants: the partition's draw leaves the same three survivors as in 1.0
  and 1.1 (``rtl/rec_log.sv`` lines 58 and 212, ``rtl/lms_chan.sv`` line
  526), 28 of 30 and 19 of 20 caught against bars of 26 and 14. ``make
  formal`` proves that none of them shows at the ports, and on 58b9f4a
  every proof passed and every wrong variant failed
  (``runs/mutant-proofs.rst``). The ECO configuration's draw on the patched
  RTL catches 30 of 30 and 20 of 20.
* Slack at both tops is timed by the partition's Liberty views as given;
  the project's flat timing of both levels together passes on the ECO'd
  top.
* The new flops' clock slew is 126 ps at the typical corner
  (``u_rec_merge.flagged_total[6]``, sign-off's clocks check), under the
  limit of 150 ps; 1.1's worst clock pin is at 61 ps.
* The frozen check judges the ECO'd top against 1.1's final routed top
  (top-40 here) with the 168 placement and 25 clock-tree exceptions that
  the configuration lists.
* The pictures in ``doc/`` were drawn from eco-10. ``make pictures`` on
  eco-11, with a time limit of 15 minutes, drew five of the six again, byte
  for byte as committed; it was stopped in the step that draws the top's
  congestion, so that picture was not compared.
