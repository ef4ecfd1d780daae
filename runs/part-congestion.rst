Partition: congestion at global routing
=======================================

Runs part-1 to part-3. The partition was placed with its eight channels
fenced into their slices, the clock tree built, and global routing tried
before any detailed route.

part-1 stopped at global routing with 20,063 tracks over the adjusted
capacity, 10,631 of them on Metal4, which was 86% used, and 14% of the die
asking for more than detailed routing can fill, up to 166% at (216, 850) um.

The overflow lay in the upper third of the slices (y from 500 to 800 um),
on the upright layers, and in the band under the log SRAM. The placer's own
log showed why: each channel's fence held its cells at 60%, while the band
and the strip beside the SRAM held the other cells at 25%, because the
floorplan sized the band for those cells at half density and left 8 um
gaps. The fences could not spread, so the upper slices, where the channels'
widest logic stands, had no room for their wires.

The floorplan now sizes the band, with the strip beside the SRAM, for the
other cells at the partition's own density (53.9%), and the gaps are 4 um.
part-2 came down to 1,244 tracks over, but then stopped in the flow's repair
on the global routes: detailed placement found 1,987 sites too few for the
cells that the fences allowed where the repair had put them.

The 1,577 buffers of that repair, like the clock cells and hold buffers
before them, belong to no fence and were pushed out of the slices into the
gaps. A hook that let new cells join the fence they stood in still left 885
sites short. The fences only serve the placement of the channels, so they
are now lifted once the partition is placed (``post_detail_place.tcl``),
after the floorplan check has read the placed DEF. part-3 then routed
globally with 67 tracks over, all of them with free tracks beside them, and
detailed routing finished with no violation in the next run.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow (tracks)
     - Die over 100%
     - Wire (global route)
   * - part-1
     - 20,063
     - 14.1%
     - 3,604 mm
   * - part-2
     - 1,244
     - 1.1%
     - 2,609 mm
   * - part-3
     - 67
     - 0.0%
     - 2,096 mm

Part of the drop in wire between part-1 and part-2 came from the RTL, which
moved in the same hour (each channel got its own copy of the advance count
that every channel had read from the band).
