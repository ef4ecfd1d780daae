Top: congestion at global routing
=================================

Runs top-1 to top-6, on the partition's views of part-5 and part-6. The top
stops at global routing in all of them, so no detailed route was run.

top-1, with the top's own clock trees, stopped at global routing with
60,293 tracks over the adjusted capacity, 10% of the die asking for more
than detailed routing can fill, up to 525% at (965, 950) um, and 16,179
gcell edges short of free tracks.

The worst place was in the 30 um channel between ``u_part0`` and
``u_part1``. The placer had filled the three channels between the partitions
with logic of the register bus and the gate control (``gate_close_index``,
``core_rdata``, ``answer_rdata``, the ungated clock tree), whose wires then
had to run up and down the channel. The floorplan now puts soft placement
blockages over those channels, which keep the placer's logic out and let the
repair buffers in. In top-2 the gcell edges short of free tracks fell from
16,179 to 343, and the upright layers stopped overflowing.

What is left is on the across layers (Metal3 64%, Metal5 67% used, against
40 to 52% on the upright ones), in the horizontal channel beside the bank
columns 0 to 2 and in the middle channels of the columns, where both SRAMs'
pins face each other. The nets named most in the congestion report are the
correlator's ``delay`` (16,056 mentions), the SRAMs' read data
(``u_bank*.u_sram.rd_data``, 7,247) and the correlator's ``sums`` (3,149). The
correlator exchanges 640 bits with the eight banks, which stand over 4 mm:
384 bits of delays out (48 to each bank) and 256 bits of read data in. That
is RTL, under change by its owners.

One floorplan change was tried on a copy, not committed: the partition
routed on Metal2 to Metal4 alone (its global route then had 558 tracks over,
all with free tracks), so that the top could use Metal5 over the partitions.
With Metal5 opened there, the top still had 5.2% of the die over what
detailed routing can fill, with the worst places in the middle channel of
column 0 (936, 1339) and beside column 2 (2362, 1152). It does not reach the
causes, so the partition keeps Metal5.

top-4 let global routing finish with its overflow, to see the timing after
the flow's repairs on global routes: the worst setup slack is -0.07 ns (TNS
-8.97 ns), on the release of the core reset synchronizer fanning out across
the die, and four nets miss their capacitance limit by up to 0.03 pF.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Die over 100%
     - Edges short
   * - top-1
     - own clock trees
     - 60,293
     - 10.2%
     - 16,179
   * - top-2
     - soft blockages in the partition channels
     - 41,945
     - 9.3%
     - 343
   * - top-3
     - partition views of part-6
     - 37,738
     - 8.6%
     - 281
   * - copy
     - Metal5 free over the partitions
     - 
     - 5.2%
     - 381

top-5 and top-6 follow two changes. The Metal5 straps over the history
banks, 2 um every 10 um as over the log SRAM, took 40% of the Metal5 tracks
there; at every 30 um they still cross the SRAMs' short supply pins twice.
The total overflow fell from 37,989 tracks (top-5) to 36,600 (top-6) and the
share of the die over what detailed routing can fill from 7.6% to 6.3%,
while the worst places moved into the middle channels of columns 1 to 3,
where the SRAMs' read data (``u_bank*.u_sram.rd_data``) and the packing
registers cross. A copy of top-5 with only the wider straps came out at
3.4%, so the figure moves by some points from one placement to the next.
The other change is in the clock balancing, which now legalizes each delay
cell before it measures it (top-6 has 261 of them).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Die over 100%
   * - top-5
     - tree with the nearest set of delay cells
     - 37,989
     - 7.6%
   * - top-6
     - Metal5 straps over the banks every 30 um
     - 36,600
     - 6.3%

At top-6 the worst setup slack after the repairs on global routes is
-0.20 ns (TNS -2.70 ns).

The clock trees at top-3, from the placement's estimates: ``clk_core``
sinks from 4.634 to 4.747 ns nominal, the partitions' clock pins counted
with their latest internal delay of 1.327 ns, and ``clk_ring`` from 4.650 to
4.669 ns.

At top-6 they are ``clk_core`` 4.583 to 4.719 ns and ``clk_ring`` 4.671 to
4.720 ns, after legalizing. The trees that the tree builder grows behind the
balanced branches keep up to 100 ps of skew in this placement (gate H's
tree 108 ps), and the smallest delay cell is 90 ps, so lags under that stay:
the earliest ``clk_core`` sinks lie 50 ps under the 4.63 ns that the window
allows.

After the RTL's narrow delay bus
--------------------------------

The RTL then cut the wires between the correlator and the eight banks from
about 704 to about 142 (a narrow delay bus and two read chains). The first
top on it, top-7 inside ``make signoff``, had 29,481 tracks over and 3.6%
of the die over what detailed routing can fill. The worst places were now
the middle channels of the columns, at 53 to 55% cell density, and the
horizontal channel beside columns 0 to 2. The nets named most there were the
SRAMs' read data, the banks' delays and ``grade_data``.

The west pins had been packed at 0.84 um around the middle of the column
stack, so all 100 of them came in at the level of the middle channel of
column 0. Spread over the height of the horizontal channel and the gap of
column 0, they gave top-8: 25,501 tracks over, 3.0% of the die. With the
overflow let stand, the repairs on global routes leave the worst setup slack
at -0.17 ns (TNS -10.38 ns).

Two more changes were tried and taken back:

.. list-table::
   :header-rows: 1

   * - Try
     - Overflow (tracks)
     - Die over 100%
     - Why it was taken back
   * - partition on Metal2 to Metal4, its abstract open on Metal5 but for its
       via pads and the straps over the log SRAM
     - 29,411
     - 3.3%
     - Metal5 over the partitions was 22% used and the overflow stayed where
       it was, above the partitions; the partition itself routed clean on
       three layers with 0.33 ns of slack
   * - partial blockage holding the middle channels to 35% of cells
     - 93,096
     - 14.8%
     - the registers at the SRAM pins moved out into the gaps and their wires
       grew; setup fell to -1.08 ns

The top stays at global routing. What is left is the SRAMs' read and write
data, about 160 wires for each column against about 130 tracks that the
40 um middle channel carries on Metal3 and Metal5, and the horizontal
channel, which carries the top's own logic, 37,000 cells where the plan has
11,000.

After RTL freeze
----------------

The top of run top-26 goes into detailed routing with 18,791 tracks over the
adjusted capacity and 2.2% of the die above what detailed routing can fill
(tightest 140% at (331, 1354) um, in the middle channel of column 0), and
detailed routing closes it with no violation. A trial branch looked for the
causes in the congestion report, gcell edge by gcell edge, with the route
guides cut at the ends of the channels and the nets traced back through
their buffers:

* Each middle channel held about 1,200 cells, of which about 580 belong
  there (about 520 ties, one for each tied SRAM pin, and the 62 read
  registers). The rest were repeaters, hold buffers and logic of other
  units. At the west end of column 0's channel, 157 of the 178 nets that
  crossed it had nothing to do with its SRAMs. The four channels carried
  about 7,000 tracks of the overflow.
* The placer put the read buffers of five banks into other columns' gaps
  (bank 0's at x of about 2,065 um, its SRAM at 308 to 994 um), so their read
  data crosses the channels. Read-data nets make 8.3% of the overflow and the
  banks' delay registers 14.9%.
* In the horizontal channel at the middle of the die (x 1,750 to 2,750 um)
  the placer gathers each track's range-boundary compare logic, every bank's
  delay registers and the write port's 104-bit delay bus, each bit of which
  goes to 32 places. That cluster takes about 36% of the wire there; the
  clock nets take 1.6%.
* The die is full: the cells reach about 850,000 um2 of about
  1,330,000 um2 free after the repairs, and every area cleared of logic
  pushed the overflow into the horizontal channel.

.. list-table:: Trials on a copy of the top (8 or 6 cores, not committed)
   :header-rows: 1

   * - Try
     - Overflow (tracks)
     - Die over 100%
     - Result
   * - read registers placed at their SRAM pins with their ties, the rest of
       each middle channel blocked until the resize step, and each bank's
       read buffer started west of its own column
     - 31,518
     - 4.3%
     - detailed routing clean, final report 0.34 ns; channel overflow down
       from about 7,000 to 4,400 but the total up
   * - a fence on each middle channel
     - 35,963
     - 
     - worse
   * - ties shared, up to 8 pins each
     - 10,000 to 13,000 more
     - 
     - worse; the repair splits them again unless they are kept
   * - read buffers held in place through the flow
     - 
     - 
     - routed clean, but reset recovery failed by -3.25 ns
   * - partial-density blockages in the channels
     - 73,000 to 79,000
     - 
     - worse
   * - channels between the partitions opened
     - 12,335 in the horizontal channel
     - 
     - those channels took 17,553 tracks of upright overflow
   * - the banks fenced into their columns
     - 62,000 to 83,000
     - 
     - worse

None reached a global route without overflow, so the top keeps the
placement of top-26, which detailed routing closes, and the overflow stays
open with its figure. Removing it needs the compare cluster at the middle of
the die changed in the RTL or in synthesis, or more area.
