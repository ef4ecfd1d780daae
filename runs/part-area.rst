Partition: cell area down to the 54% start
==========================================

Runs part-14 and part-15, on 8 cores. Release 1.0's partition started at
55.03% utilization in its fixed outline of 988.80 x 967.68 um against the
specification's 54%: 465,722 um2 of cells in the floorplan, after synthesis
and the scan swap, over 846,375 um2 of core less the log SRAM and its
halo. The floorplan check had let it pass with two points of margin. The
outline is fixed by the die area goal at RTL freeze, so the cells had to
come down to 457,042 um2 or less without losing any function.

Where the area was
------------------

``flow/scripts/area_classes.tcl`` splits the partition's cell area by class
and by unit, from the synthesized netlist (flops counted as their scan
twins) and from the routed DEF. On release 1.0 (part-13):

.. list-table:: Cell area of release 1.0's partition by class, um2
   :header-rows: 1

   * - Class
     - Synthesis and scan
     - Routed
   * - Functional flops (plain flop area)
     - 187,442 (40.1%)
     - 187,442
   * - Scan muxing (scan twin less plain flop)
     - 55,521 (11.9%)
     - 55,521
   * - Combinational logic from synthesis
     - 222,367 (47.6%)
     - 209,502 kept
   * - Buffers, inverters and sizing by repair
     -
     - 17,792
   * - Reset and scan enable trees
     -
     - 10,306
   * - Logic rebuilt by repair
     -
     - 3,540
   * - Hold buffers
     -
     - 3,030
   * - Clock tree
     -
     - 8,887
   * - Tie cells and antenna diodes
     - 2,148
     - 2,025
   * - All standard cells
     - 467,478
     - 498,044

The eight channels hold 90.4% of it (52,827 um2 each at synthesis), rec_log
6.4% and the known-bit windows 2.9%. A channel's 422 flops are 39% of its
area: the seven coefficients (98 flops with their update logic, 24% of the
channel), the pipeline stages (16%), the prediction's partial sums (15%),
the record (14%), the limit accumulators (11%) and the segment sums (11%).

Only synthesis and scan count at the start. Repair, hold buffers and the
clock tree come after placement, so they could not bring the start down,
and the 55.5k um2 of scan muxing is the kit's smallest scan flop with a
reset. Two causes were left. Synthesis had sized for its own estimate of
the layout, which met the clock with 0.12 ns to spare while the routed
partition had 0.49 ns. And each channel kept its own copy of registers that
all eight hold equal: three flush stages, the window lookback with its two
advance flags, and the four-bit coefficient select.

What changed
------------

* part-14: the partition synthesized with the longest search on cell sizes,
  RTL as in 1.0. Synthesis went from 26,643 to 25,397 cells and from
  409,706 to 400,971 um2 before scan. The start fell to 54.03%, still over.
  The area goal and another seed of the same search came within
  160 um2 of it and were not taken. The flow's final report put setup at
  +0.22 ns (1.0: +0.50).
* part-15: the shared registers moved out of the channels into the
  partition, each once, and fed to all eight (77 registers fewer, 4,900 um2
  with their scan muxing). The ports are unchanged cycle for cycle: ``make
  equivalence-part`` builds a miter of this RTL and release 1.0's with the
  log SRAM's pins as ports and proves it with ABC's ``dprove`` (latch
  correspondence, 2 s); ``make equivalence-part-case``, which skips one
  flush stage, is found not equivalent in frame 7. Both levels' benches,
  coverage and mutant draws passed on the RTL, with the same three partition
  survivors as 1.0.

The limit accumulators (48k um2 over the eight channels) were kept. A
multiply at the segment's close would be smaller but would grade a segment
differently when the threshold changes in its middle.

Before and after
----------------

.. list-table:: Partition, release 1.0 (part-13) against part-15
   :header-rows: 1

   * - Figure
     - part-13
     - part-15
   * - Synthesized cells (sign-off's count)
     - 26,642
     - 25,228
   * - Flops
     - 3,825
     - 3,748
   * - Cells after synthesis and scan, um2
     - 467,478
     - 452,980
   * - Utilization at start (check-floorplan)
     - 55.03%
     - 53.35%
   * - Routed cell area, um2
     - 498,044
     - 486,092
   * - Power at the workload's activity, sign-off
     - 26.704 mW
     - 26.339 mW
   * - Setup slack, sign-off, func, slow
     - +0.486 ns
     - +0.336 ns
   * - Hold slack, sign-off, fast
     - +0.085 ns
     - +0.077 ns

part-15's figures come from ``signoff run signoff/rwv_part.toml`` on its
layout (every check passed but ``record``, whose figures had moved, as
above). The routed partition by class:

::

   class                                             synthesis       %       layout       %
   functional flops (plain flop area)                 183666.3   40.55     183666.3   37.78
   scan muxing (scan twin less plain flop)             54403.0   12.01      54403.0   11.19
   combinational logic from synthesis, kept           212762.0   46.97     198930.8   40.92
   buffers and inverters added by repair                   0.0    0.00      16941.1    3.49
   logic rebuilt by repair                                 0.0    0.00       6847.5    1.41
   hold buffers                                            0.0    0.00       3182.5    0.65
   clock tree                                              0.0    0.00       8772.6    1.80
   standard cells                                     452979.5  100.00     486092.3  100.00

The same search on the top (run top-31) took only 0.1% off its cell area,
and its detailed routing then stayed between 700 and 1,500 violations for
22 minutes, where the default netlist routes clean in under 3. The run was
stopped and the top keeps the default search, with its netlist byte for
byte that of release 1.0.
