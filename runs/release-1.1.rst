Release 1.1: part-21 and top-39
===============================

Release 1.1 is commit 65ca6c8. This record gives what was run on it, in
order, and what each step printed. All steps ran in a clean clone of that
commit, whose build folder was empty at the start, on 8 threads. The first
candidate, commit 6d2bd2a, is recorded at the end.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Command
     - Time
     - Result
   * - ``make signoff THREADS=8`` (runs part-21 and top-39)
     - 80 min
     - SIGNOFF PASS for ``rwv_part`` (30 checks) and ``rwv_top`` (32
       checks); every own check PASS but ``check-clock-margin``, listed in
       ``signoff/pending``, so make ended with a failure status;
       ``make check-views`` PASS; views built
   * - ``signoff run signoff/rwv_part.toml --release``
     - 6 min
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/rwv_top.toml --release``
     - 13 min
     - SIGNOFF PASS, 32 checks
   * - ``make check-floorplan``
     - 1 min
     - passed: utilization 53.35% partition, 51.16% top

Each release run was given its own ``--out`` folder, so that the reports of
``make signoff``'s sign-off runs, which the project's checks read, stayed in
place. The routed DEFs of part-21 and top-39 are byte for byte those of
part-20 and top-38, from which ``runs/signoff.csv`` was recorded, and both
levels' ``record`` checks pass.

Sign-off
--------

Last lines of the two release runs::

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

What the release runs noted and left out is as for the first candidate
below: the kit's extra DRC rules are not run at this size (``make
signoff``'s runs ran them and passed, partition in 573 s and top in
2,201 s), density is not checked, the
partition's draw leaves the same three mutants alive, and the top is timed
on the partition's views, while the project's flat timing of both levels
passes on the same layouts.

Own checks
----------

``make signoff`` ran the project's checks on part-21 and top-39::

   Clock report of the routed top: PASS (func and shift, slow and fast)
   region     sinks srams early min  late max      skew  credit
   G0          3749     1     4.446     4.995     0.155   0.395
   G1          3749     1     4.430     4.977     0.155   0.393
   G2          3749     1     4.443     4.992     0.155   0.394
   G3          3749     1     4.433     4.981     0.155   0.393
   GH          5598    16     4.408     4.995     0.281   0.306
   ungated      933     0     4.410     4.986     0.296   0.279
   clk_ring     442     0     4.421     4.928     0.097   0.410
   clk_core skew 0.447 ns, limit 0.6; clk_ring skew 0.097 ns, limit 0.8
   gated clk_core flops 20574 of 21507 (95.7%), limit 90%

   Regions inside 4.43 to 4.97 ns, from build/checks/clocks/func.slow.txt
   G0        early 4.446 ns,  +16 ps from 4.43; late 4.995 ns,  -25 ps from 4.97
   GH        early 4.408 ns,  -22 ps from 4.43; late 4.995 ns,  -25 ps from 4.97
   clk_ring  early 4.421 ns,   -9 ps from 4.43; late 4.928 ns,  +42 ps from 4.97
   FAIL

   Liberty views at the slow corner against their routed layouts, tolerance 30 ps
   rwv_part setup    177 ports, worst  +0.4 ps at cfg_thr_e[1] (view 2.786 ns, layout 2.785 ns)
   rwv_part latest    99 ports, worst  +2.1 ps at scan_out[7] (view 3.135 ns, layout 3.133 ns)
   rwv_top setup    359 ports, worst  -5.0 ps at scan_in[12] (view -2.194 ns, layout -2.189 ns)
   rwv_top hold     359 ports, worst  +5.6 ps at scan_in[13] (view 2.938 ns, layout 2.933 ns)
   rwv_top latest   132 ports, worst +11.7 ps at scan_out[8] (view 6.563 ns, layout 6.551 ns)
   PASS

The margin check lists nine faults: every region misses the 30 ps at one
end or both (it stays in ``signoff/pending``). Flat timing in both modes at
both corners, the four-state run from power-up, scan shift (8 of 8
partition chains, 49 of 49 top chains), TopMetal2 spacing and the IR split
(0.023% partition, 0.088% top, 0.110% together) passed.

Before and after
----------------

.. list-table:: Release 1.0, the first candidate of 1.1 and release 1.1, sign-off's figures
   :header-rows: 1

   * - Figure
     - 1.0 (part-13, top-30)
     - 6d2bd2a (part-18, top-34)
     - 1.1 (part-21, top-39)
   * - Partition utilization at start
     - 55.03%
     - 53.35%
     - 53.35%
   * - Partition synthesized cells, flops
     - 26,642, 3,825
     - 25,228, 3,748
     - 25,228, 3,748
   * - Partition cell area, routed
     - 498,044 um2
     - 486,092 um2
     - 484,790 um2
   * - Partition setup, hold
     - +0.486, +0.085 ns
     - +0.336, +0.077 ns
     - +0.085, +0.089 ns
   * - Partition power (workload)
     - 26.70 mW
     - 26.34 mW
     - 26.45 mW
   * - Top setup, hold
     - +0.070, +0.124 ns
     - +0.037, +0.069 ns
     - +0.058, +0.116 ns
   * - Top power (workload)
     - 160.83 mW
     - 158.99 mW
     - 158.63 mW
   * - Top cell area, routed
     - 883,980 um2
     - 875,243 um2
     - 885,630 um2
   * - Clock regions, earliest and latest sink
     - 4.408 to 4.995 ns
     - 4.404 to 4.992 ns
     - 4.408 to 4.995 ns
   * - Views against layouts, worst port
     - 27 ps
     - 58 ps (fails)
     - 11.7 ps
   * - Top global routing overflow
     - 18,791 tracks (2.2% of the die)
     - 27,717 tracks (3.2% of the die)
     - 14,630 tracks (1.4% of the die)
   * - IR drop, partition and top
     - 0.029%, 0.047%
     - 0.023%, 0.056%
     - 0.023%, 0.088%

First candidate: part-18 and top-34
-----------------------------------

Commit 6d2bd2a was release 1.1's first candidate. This part gives what was
run on it, in order, and what each step printed. All steps ran in a clean clone of that
commit, whose build folder was empty at the start, on 8 threads.

Steps
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Command
     - Time
     - Result
   * - ``make signoff THREADS=8`` (runs part-18 and top-34)
     - 79 min
     - SIGNOFF PASS for ``rwv_part`` (30 checks) and ``rwv_top`` (32
       checks); every own check PASS but ``check-clock-margin`` and
       ``check-views``, both listed in ``signoff/pending``, so make ended
       with a failure status; views built
   * - ``signoff run signoff/rwv_part.toml --release``
     - 6 min
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/rwv_top.toml --release``
     - 14 min
     - SIGNOFF PASS, 32 checks
   * - ``make check-floorplan``
     - 1 min
     - passed: utilization 53.35% partition, 51.18% top
   * - ``make bench-four-state bench-four-state-case``
     - 30 s
     - 12 of 12 bench runs pass in four states; the case fails as it must

Each release run was given its own ``--out`` folder, so that the reports of
``make signoff``'s sign-off runs, which the project's checks read, stayed in
place. The routed DEFs of part-18 and top-34 are byte for byte those of
part-15 and top-33, from which ``runs/signoff.csv`` was recorded, and both
levels' ``record`` checks pass.

Sign-off
~~~~~~~~

Last lines of the two release runs::

   figures: bench_samples_per_cycle=32 bench_cycles=36711 synth_cells=25228 die_area_um2=9.5684e+05
     core_area_um2=9.4015e+05 cell_area_um2=4.8609e+05 wire_length_um=1.5655e+06 power_mw=26.339
     period_ns=8.333 setup_slack_ns=0.33583 hold_slack_ns=0.076731
   SIGNOFF PASS rwv_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

   figures: bench_samples_per_cycle=32 bench_cycles=36711 synth_cells=39245 die_area_um2=6.6697e+06
     core_area_um2=6.5449e+06 cell_area_um2=8.7524e+05 wire_length_um=5.4734e+06 power_mw=158.99
     period_ns=8.333 setup_slack_ns=0.037478 hold_slack_ns=0.069147
   SIGNOFF PASS rwv_top: 32 passed; not applicable: rebuilt, faults

What the release runs noted and left out:

* DRC: "the kit's extra rules were not run: this is a release of over 10,000
  cells", at both levels.
  ``make signoff``'s sign-off runs on the same layouts did run them, and
  passed (partition 531 s, top 2,212 s).
* DRC: "density was not checked", at both levels. The block has filler cells
  but no metal or active fill of its own; the chip's fill has to bring the
  block's area within the kit's density rules.
* Mutants: the partition's draw leaves the same three survivors as in 1.0
  (``rtl/rec_log.sv`` lines 58 and 212, ``rtl/lms_chan.sv`` line 526), 28 of
  30 and 19 of 20 caught against bars of 26 and 14. ``make formal`` proves
  that none of them shows at the ports (``runs/mutant-proofs.rst``). The
  top's draw catches 30 of 30 and 20 of 20.
* Slack at the top is timed by the partition's Liberty views as given; the
  project's flat timing of both levels together passes on the same layouts.

Own checks
~~~~~~~~~~

``make signoff`` ran the project's checks on part-18 and top-34:

::

   Clock report of the routed top: PASS (func and shift, slow and fast)
   region     sinks srams early min  late max      skew  credit
   G0          3749     1     4.418     4.955     0.146   0.390
   G1          3749     1     4.433     4.972     0.146   0.392
   G2          3749     1     4.424     4.961     0.146   0.391
   G3          3749     1     4.429     4.967     0.146   0.391
   GH          5598    16     4.404     4.992     0.307   0.281
   ungated      933     0     4.409     4.989     0.339   0.240
   clk_ring     442     0     4.418     4.973     0.185   0.370
   clk_core skew 0.458 ns, limit 0.6; clk_ring skew 0.185 ns, limit 0.8
   gated clk_core flops 20574 of 21507 (95.7%), limit 90%

   Regions inside 4.43 to 4.97 ns: FAIL, every region (GH early 4.404 ns, 26 ps short)

   Liberty views at the slow corner against their routed layouts, tolerance 30 ps
   rwv_part setup    177 ports, worst  +5.9 ps at cfg_step_x[1]
   rwv_top hold     359 ports, worst -57.7 ps at scan_in[22] (view 2.969 ns, layout 3.027 ns)
   FAIL

Flat timing in both modes at both corners, the four-state run from
power-up, scan shift (8 of 8 partition chains, 49 of 49 top chains),
TopMetal2 spacing and the IR split (0.023% partition, 0.056% top, 0.079%
together) passed.
