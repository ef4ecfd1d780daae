Release 1.0: part-13 and top-30
===============================

Release 1.0 is commit 9ca7dd6. This record gives what was run on it, in
order, and what each step printed. All steps ran in a clean clone of that
commit, whose build folder was empty at the start, on 8 threads.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Command
     - Time
     - Result
   * - ``make signoff THREADS=8`` (runs part-13 and top-30)
     - 67 min
     - exit status 0: SIGNOFF PASS for ``rwv_part`` (30 checks) and
       ``rwv_top`` (32 checks), every own check PASS, views built and
       checked
   * - ``signoff run signoff/rwv_part.toml --release``
     - 5 min
     - SIGNOFF PASS, 30 checks
   * - ``signoff run signoff/rwv_top.toml --release``
     - 12 min
     - SIGNOFF PASS, 32 checks
   * - ``make bench-four-state bench-four-state-case``
     - 30 s
     - 12 of 12 bench runs pass in four states; the case fails as it must
   * - ``make check-floorplan``
     - 1 min
     - passed: utilization 55.03% partition, 51.18% top

Each release run was given its own ``--out`` folder, so that the reports of
``make signoff``'s sign-off runs, which the project's checks read, stayed in
place.

Sign-off
--------

Last lines of the two release runs::

   figures: bench_samples_per_cycle=32 bench_cycles=36711 synth_cells=26642 die_area_um2=9.5684e+05
     core_area_um2=9.4015e+05 cell_area_um2=4.9804e+05 wire_length_um=1.5232e+06 power_mw=26.704
     period_ns=8.333 setup_slack_ns=0.48633 hold_slack_ns=0.084554
   SIGNOFF PASS rwv_part: 30 passed; not applicable: frozen, rebuilt, levels, faults

   figures: bench_samples_per_cycle=32 bench_cycles=36711 synth_cells=39245 die_area_um2=6.6697e+06
     core_area_um2=6.5449e+06 cell_area_um2=8.8398e+05 wire_length_um=5.2681e+06 power_mw=160.83
     period_ns=8.333 setup_slack_ns=0.06956 hold_slack_ns=0.12388
   SIGNOFF PASS rwv_top: 32 passed; not applicable: rebuilt, faults

What the release runs noted and left out:

* DRC: "the kit's extra rules were not run: this is a release of over 10,000
  cells", at both levels. ``make signoff``'s sign-off runs on the same
  layouts did run them, and passed (partition 513 s, top 1,987 s).
* DRC: "density was not checked", at both levels. The block has filler
  cells but no metal or active fill of its own; the chip's fill has to bring
  the block's area within the kit's density rules.
* DRC and LVS at the top read ``rwv_part`` and the history SRAMs as black
  boxes; the partition's own run passed its DRC and LVS, and the SRAMs are
  the kit's.
* Mutants: the partition's draw leaves three survivors (``rtl/rec_log.sv``
  lines 58 and 212, ``rtl/lms_chan.sv`` line 563), 28 of 30 and 19 of 20
  caught against bars of 26 and 14; the README gives our reading of each,
  which was not proved. The top's draw catches 30 of 30 and 20 of 20.
* Slack at the top is timed by the partition's Liberty views as given; the
  project's flat timing of both levels together passes on the same layouts.

Own checks
----------

``make signoff`` then ran the project's checks on part-13 and top-30, all
PASS: the clock report in both modes at the slow and fast corners (regions
4.408 to 4.995 ns, ``clk_core`` skew 0.436 ns, ``clk_ring`` 0.130 ns, 95.7%
of ``clk_core`` flops gated, 20 of 20 SRAM clock pins behind a gate), flat
timing, the four-state run from power-up, scan shift (49 of 49 top chains,
8 of 8 partition chains), TopMetal2 spacing, the IR split (0.029% and
0.047%) and the views' check (worst port ``scan_in[7]``, 27 ps against
30 ps).

Reproduction
------------

Between 79f0104 (part-12 and top-29) and 9ca7dd6 the RTL changed only in its
two assertions, which synthesis ignores. part-13 and top-30 repeated part-12
and top-29 exactly: both synthesized netlists and both routed DEFs are
byte-identical, the clock report is line for line the same, and the GDS
files differ only in their date records (BGNLIB and BGNSTR): 210 of the
partition's 3,863,591 records and 361 of the top's 12,402,404. Both levels' ``record`` checks, against ``runs/signoff.csv`` as
recorded from part-12 and top-29, pass.
