Partition: clock tree and timing views
======================================

Runs part-4 to part-6, and the experiments before them on the placed
partition.

The tree builder, run from the clock pin at the north-west corner with a
skew limit of 0.05 ns, reported its tree as within that limit, with sinks
from 677 to 1,022 ps, a skew of 345 ps.
It bounds skew only between registers that share a path. The sinks in the
south, 950 um from the pin, came 200 ps later than those in the north. The
partition's script (``flow/rwv_part/clock.tcl``) now runs a trunk of
buffers from the pin to the middle of the flops and grows the tree from
there by delay alone. Sixteen taps of an H-tree with a tree below each were
tried first: each tap's tree was balanced in itself (7 to 73 ps), but the
taps lay from 201 to 523 ps apart, since the builder does not balance trees
that it builds on separate nets.

The balancing by delay cells (``clock_balance.tcl``) then took a tree of
425 ps down to 116 ps on the placement's estimates. Sizing the leaf buffers
as well made it worse: each size moved the load on the net above it, and
the last sinks ended 60 ps past the goal, so it was dropped. The larger
error was in the estimates themselves. Routed and extracted, a tree
balanced on the platform's wire values read 1.30 to 1.60 ns (late against
early), against 1.40 to 1.62 ns estimated. With the extraction rules set for
the estimates (``estimates.tcl``), the tree builder alone gave 37 to 65 ps,
and the routed partition came out as below.

part-4 wrote its timing views with an extraction that never reached the
timer, so its model carried cell delays alone: 0.93 to 1.16 ns of
clock latency where the routed layout has 1.30 to 1.60. The views of part-5
and part-6 hand the extraction to the timer through a SPEF file.

.. list-table:: Clock of the partition, slow corner, routed and extracted
   :header-rows: 1

   * - Run
     - Earliest sink, early
     - Latest sink, late
     - Nominal spread
   * - part-4 (estimates without the rules)
     - 1.298 ns
     - 1.600 ns
     - 158 ps
   * - part-5
     - 1.166 ns
     - 1.344 ns
     - 53 ps
   * - part-6
     - 1.191 ns (log SRAM)
     - 1.393 ns
     - 73 ps

The slow view of part-6 gives a clock tree delay of 1.228 to 1.327 ns at
its sharpest input edge, which the top counts for the partition's flops.
The part-4 row was read with the driving cell of the constraints, the
others without it, as the views are written.
