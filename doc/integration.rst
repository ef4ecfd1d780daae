Ometepe-RWV integration notes
=============================

Ometepe-RWV is a hard block that verifies a 32-track tape write while it
happens. It takes one readback sample per track from the read channel and one
written bit per track from the write formatter in every ``clk_core`` cycle,
and it sends a grading record for every segment of 1,024 bit times on a
valid/ready stream, with a flag for segments that must be rewritten. Firmware
configures it and reads its logs over the register ring.

The ports and registers are specified in the interface specification, and
the design in the specification. These notes give what the chip and its
firmware must do around the block, and what the hand-off views hold.

This is release 1.5, commit 888a454. It keeps merged gaps out of the
acquisition's search and loads a searched track's delay into its bank at
the last scan (interface specification, Write ranges and Acquisition), and
builds the top anew from its RTL. The partition is release 1.1's, byte for
byte. Unless another run is named, the figures below that come from the
routed layouts are from the sign-off runs recorded in
``runs/release-1.5.rst`` (partition part-27, top top-58). The open items and
their current figures are listed in ``signoff/pending`` and in the table of
targets in ``README.rst``.


Ports
-----

The block's port budgets count from the mean clock arrival at its
registers, which lies inside the insertion delay window below. The chip
builds the clock trees of the read channel and the write formatter to the
same window, so these synchronous interfaces carry no skew budget. Every
input may change right at the clock edge (minimum delay 0 ns). The
constraints use a setup uncertainty of 250 ps and a hold uncertainty of
50 ps.

.. list-table:: Ports, edges and budgets (from the constraints of both modes)
   :header-rows: 1
   :widths: 30 10 12 48

   * - Ports
     - Edge
     - Clock
     - Budget
   * - ``rd_sample[255:0]``, ``rd_valid``
     - South
     - ``clk_core``
     - Arrive up to 4.2 ns after the clock.
   * - ``wr_bit[31:0]``, ``wr_valid``, ``wr_gate``
     - West
     - ``clk_core``
     - Arrive up to 3.3 ns after the clock.
   * - ``grade_data[63:0]``, ``grade_valid``
     - West
     - ``clk_core``
     - Required 3.7 ns before the next clock.
   * - ``grade_ready``
     - West
     - ``clk_core``
     - Arrives up to 4.6 ns after the clock.
   * - ``ring_in_data[15:0]``, ``ring_in_valid``, ``ring_in_first``
     - North
     - ``clk_ring``
     - Arrive up to 18 ns after the clock.
   * - ``ring_out_data[15:0]``, ``ring_out_valid``, ``ring_out_first``
     - North
     - ``clk_ring``
     - Required 18 ns before the next clock.
   * - ``scan_in[47:0]``, ``scan_out[47:0]``, ``scan_en``
     - North
     - ``clk_core``
     - 2.0 ns after the clock for inputs, 2.0 ns before the next clock for
       outputs.
   * - ``scan_in[48]``, ``scan_out[48]``
     - North
     - ``clk_ring``
     - As the other scan ports.
   * - ``scan_mode``
     - North
     - static
     - Held low in functional operation and high in scan shift.
   * - ``rst_core_n``, ``rst_ring_n``
     - North
     - see Resets
     - At most 8.0 ns from the port in the functional mode. In scan shift,
       2.0 ns after the own domain's clock.
   * - ``clk_core``, ``clk_ring``
     - North
     -
     - ``clk_core`` at the middle of the edge.

Signal pins lie on Metal2 to Metal5. On the layout of top-18 the outputs
``grade_data`` have slow edges, up to 2.0 ns at the slow corner with the
10 fF load of the constraints, since their drivers reach the pins over long
wires. The Liberty views carry those slews.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock
     - Functional
     - Scan shift
     - Source
   * - ``clk_core``
     - 120 MHz (8.333 ns)
     - 25 MHz
     - The chip's clock tree
   * - ``clk_ring``
     - 25 MHz
     - 25 MHz
     - The register ring, asynchronous to ``clk_core``

Both clocks run without a stop in the functional mode.

Inside the block, the insertion delay from each clock port to every flop and
SRAM clock pin must lie between 4.4 and 5.0 ns at the slow corner (1.08 V,
125 C) with 5% OCV, so the nominal insertion delay lies between 4.63 and
4.76 ns. It counts from the port: the constraints give each clock port a
driving cell (``sg13g2_buf_4``) for its input slew, and the project's clock
report takes that cell's delay (the port's own arrival, 0.041 to 0.045 ns
on ``clk_core``) off every sink. The trees of the read channel and the
write formatter must reach their launching flops within the same window.
The block keeps its own skew within 0.6 ns on ``clk_core`` and 0.8 ns on
``clk_ring``. The clock reports in the views give the latency and skew of
each regional clock. On the routed top of this release (top-58) every
region lies inside the window, the ungated region with 3 ps to spare at
the early end and GH with 6 ps at the late end (see Open items).

.. list-table:: Insertion delay from the clock port and skew of the routed
   top, flat through both levels, slow corner, 5% OCV (project's clock
   report, top-58)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Region
     - Earliest sink
     - Latest sink
     - Skew in the region
   * - G0 / G1 / G2 / G3 (partitions)
     - 4.417 / 4.432 / 4.416 / 4.412 ns
     - 4.964 / 4.980 / 4.962 / 4.957 ns
     - 0.155 ns
   * - GH (history banks and correlator)
     - 4.408 ns
     - 4.994 ns
     - 0.291 ns
   * - ungated
     - 4.403 ns
     - 4.990 ns
     - 0.303 ns
   * - ``clk_ring``
     - 4.423 ns
     - 4.981 ns
     - 0.146 ns

Across the whole ``clk_core`` domain the skew is 0.453 ns, with credit for
the trunk that every sink shares.

Every crossing between the two clocks passes a two-flop synchronizer or a
holding register under a synchronized handshake, so the clocks need no
phase relation.


Resets
------

``rst_core_n`` and ``rst_ring_n`` are active low. They may be asserted at any
time, and the block releases each through its own synchronizer in its domain.
Each must be held low for at least 16 ``clk_ring`` cycles (640 ns), alone or
together, and both clocks must run while it is held. That covers a crossing
and one handshake in both domains (specification, section Resets). No port
accepts a transfer while the logic behind it is in reset.

In the functional mode each reset port has only a bound of 8.0 ns to its
synchronizer and no hold check, since the release is synchronized.
In scan shift, ``scan_mode`` takes each reset around its synchronizer to
every flop of its domain. There the ports are constrained on their own
domain's shift clock (``rst_core_n`` on ``clk_core``, ``rst_ring_n`` on
``clk_ring``) with an input delay of 0 to 2.0 ns like the other scan inputs,
and recovery and removal are timed at every flop. The tester drives them
like scan inputs.

The interface specification, section Resets, says what each reset does. For
firmware this means:

* After a ``clk_core`` reset the configuration is kept and reaches the core
  again by itself, and every track is searched afresh. The logs keep their
  old entries and their pointers restart, so until ``LOG_WPTR`` wraps only
  the entries below it are new. A record on the grading stream is withdrawn,
  and a ring read that was waiting for the core answers SLVERR.
* After a ``clk_ring`` reset the configuration returns to its reset values,
  in which every track is disabled and loses its acquisition. Firmware must
  write it again.


Write formatter and read channel
--------------------------------

``wr_valid`` marks every bit time of the formatter, whether a write is on or
not, and a bit counts as written when ``wr_gate`` is high with it. The block
counts delays in these bit times. The formatter must keep ``wr_valid``
running for at least 4,096 bit times after the last written bit of a write.
Until then the end of the write is not read back, its last segments are not
graded, and the clock gates stay open.

Between the write of a bit and the sample that reads it back there must be
96 to 4,000 bit times on every track, which covers the write-to-verify
spacing and the head skew. ``rd_valid`` and ``wr_valid`` may start in either
order and may have gaps.

The block keeps each write apart until 4,096 bit times after its last bit,
and it keeps at most four. A fifth write that starts while four are kept is
joined to the newest one. The bits of the gap between them then count as
written. Their segments are graded against data that was not written there
and will normally be flagged for rewrite.


Grading stream
--------------

A record is offered with ``grade_valid`` and held until ``grade_ready``
accepts it. The stream carries one record every 32 samples on average and
short bursts at the end of a write. Each partition queues up to 256 unsent
records in its log, and a record that finds the log full is dropped and
counted in ``LOG_DROP``. ``grade_ready`` may therefore stay low, from an
empty log, until a partition has made 256 records. Inside one long write a
partition makes at most one record every 128 samples, which gives 32,768
samples. Each write end adds one record for each acquired track of the
partition, as does each clear of an acquired track for that track, and each
flush adds one for each track whose open segment holds unverified samples.
The bound is therefore 1,024 samples shorter for each write end with all
eight tracks acquired and 128 samples shorter for each flushed track. With
writes of 1,000 bit times, gaps of about 100 and every track acquired, it is
about 17,000 samples.

Near the end of a write a channel can close a second segment while its
previous record still waits for the log. The two are then sent as one merged
record, whose count (up to 1,052 samples) and sums cover both segments and
whose rewrite flag is set if either segment needed a rewrite (interface
specification, section Segments and records).


Firmware
--------

Firmware keeps one request in flight on the ring. It waits for the response
of each request before it sends the next, because the block drops a request
that arrives while another is pending and sets ``RING_STATUS`` bit 0 (a write
of 1 clears it). Ring-side registers answer in the cycle after the last
request word. Core-side registers answer after the request has crossed to
``clk_core`` and back, and a read that meets a ``clk_core`` reset answers
SLVERR and may be repeated. The block is addressed by its hop count on the
ring, and frames are three 16-bit words (interface specification, section
Register ring).

A session runs as follows.

1. After reset, read ``STATUS`` until bit 0 is set (the configuration has
   reached the core).
2. With no write outstanding (``STATUS`` bit 1 clear), write the
   configuration in any order: ``STEP``, ``THR_E``, ``THR_X``, ``WIN_LO`` and
   ``WIN_HI`` (the delays the heads can have), ``ACQ_LEN``, ``FLOOR``,
   ``MARGIN``, ``RETRY``, ``LOSS_COUNT`` and the track enables.
3. Write. The block acquires the delay of one enabled track at a time, and
   only while a write is outstanding. With the reset values a search takes
   about 79,000 samples (see the specification, section Correlator), so all
   32 tracks take about 2.5 million samples of writing. Until a track is
   acquired its records are flagged for rewrite.
4. Read ``ACQ_LO``, ``ACQ_HI``, ``FAIL_LO`` and ``FAIL_HI`` to follow the
   acquisition, and ``OFFSET`` for each track's delay. A failed track is
   searched again when its turn comes. With ``wr_valid`` high at every
   edge, a gap of g bit times makes at most g + 31 samples of a run miss,
   so gaps of up to 64 x max(1, ``ACQ_LEN``) - 31 bit times (225 with the
   reset values) between writes longer than a run never make a step run
   twice, as long as each write and the gap after it take at least 588 bit
   times together. With ``ACQ_LEN`` 5 or more every write longer than a
   run does. A step that meets a longer gap, or that runs ahead of the
   write, is run again 128 x max(1, ``ACQ_LEN``) + 160 samples later, up
   to three more times, and the clear samples of its runs add up. When its
   four runs together take fewer than half a run of clear samples, the
   search ends untested, and it is repeated while a repeat is left and a
   write is outstanding. A track whose searches all end untested ends each
   turn with neither its acquired nor its fail bit set and is searched
   again in its turn. A write that starts while four ranges are held is
   merged into the newest one, and the search keeps the gap before it
   apart in one of four places (interface specification, Write ranges).
   With write periods under 588 bit times a merge can find all four places
   held. The gap is then joined to the newest one, runs that read the
   written bits between them miss, and searches can end untested while such
   writes go on.
5. Take the grading records from the stream and rewrite what they flag.
6. To read partition p's log, read ``LOG_WPTR`` and then the entries behind
   it, four words each. The track is 8p plus the channel in bits 61:59,
   because the log holds 0 in bits 63:62. ``LOG_DROP`` counts the records
   that were lost because the log was full, and firmware reads it after each
   write to learn whether the stream or the log missed any.

To force a new search, write the track's bit in ``REACQ_LO`` or
``REACQ_HI``, which is allowed at any time. A ``LOSS_COUNT`` other than 0
does the same after that many consecutive segments over the residual
threshold. Every core-side read of a register except ``STATUS``,
``GATE_CLOSE`` and ``REWRITE_COUNT`` opens the block's clock gates while it
runs.

From release 1.2, ``REWRITE_COUNT`` counts the records accepted on the
grading stream with the rewrite bit, modulo 2^16, since the last
``rst_core_n``. A read does not clear it, so firmware takes the difference
of two reads modulo 2^16 and must read it at least once every 65,535
flagged records. A read that a ring reset cut short can be repeated with no
count lost.


Scan
----

The block has two modes, functional and scan shift, and the constraints
cover both. In scan shift both clocks run at 25 MHz, ``scan_mode`` is held
high and ``scan_en`` high while shifting. ``scan_en`` also opens every clock
gate of the block, and ``scan_mode`` takes the resets around their
synchronizers. Both are held low in functional operation.

.. list-table:: Scan chains at the top ports (lengths from the placement of
   part-27 and top-58)
   :header-rows: 1
   :widths: 22 16 62

   * - Chains
     - Clock
     - Flops
   * - 0 to 31
     - ``clk_core``
     - The partitions' chains, partition p on chains 8p to 8p+7: 469 flops
       each, 465 on the last chain of each partition.
   * - 32 to 47
     - ``clk_core``
     - The top's: 403 flops each, 394 on chain 47.
   * - 48
     - ``clk_ring``
     - The ring side of the register ring node: 442 flops.

There are 49 chains, 48 on ``clk_core`` and one on ``clk_ring``, each of at
most 500 flops. The longest takes 469 shift cycles, 18.8 us at 25 MHz. The
project's scan shift simulation on the routed netlists of part-27 and
top-58 shifts through every chain.

Memories
--------

The block holds eight two-port history SRAMs (RM_IHPSG13_2P_512x32_c2_bm_bist)
at the top and one single-port log SRAM (RM_IHPSG13_1P_256x64_c2_bm_bist) in
each partition. Their test and delay pins are tied inside the wrappers, and
none reaches a port.

.. list-table:: SRAM pins tied off
   :header-rows: 1
   :widths: 30 30 40

   * - SRAM
     - Pins
     - Tied to
   * - History, ports A and B
     - ``*_BIST_CLK``, ``*_BIST_EN``, ``*_BIST_MEN``, ``*_BIST_WEN``,
       ``*_BIST_REN``, ``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``
     - 0 (BIST off)
   * - History, ports A and B
     - ``A_DLY``, ``B_DLY``
     - 1
   * - History, port A (write only)
     - ``A_REN``; ``A_DOUT`` open
     - 0
   * - History, port B (read only)
     - ``B_WEN``, ``B_DIN``, ``B_BM``
     - 0
   * - Log
     - ``A_BIST_CLK``, ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``,
       ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - 0 (BIST off)
   * - Log
     - ``A_DLY``
     - 1
   * - Log
     - ``A_BM`` (whole words only)
     - All ones

Since the BIST inputs are tied off, the chip cannot test the SRAMs through
their BIST ports. Scan reaches the registers at their pins.


Power
-----

The supply pins ``VDD`` and ``VSS`` are TopMetal2 straps 4 um wide that run
east to west across the whole die, one every 40 um for each net with ``VDD``
and ``VSS`` alternating 20 um apart. In the LEF view of top-18 they end
10 um inside the east and west edges, where the chip's TopMetal2 can join
them. Below them the top's grid uses Metal1 rails and TopMetal1 straps, with
Metal5 over the history SRAMs and TopMetal2 alone over the partitions, whose
own grid uses Metal5 and TopMetal1. Signals route on
Metal1 to Metal5. The block uses every metal layer of the kit over its whole
area, so the chip routes no signal across it. Chip straps beside the block's
TopMetal2 lines must keep the kit's spacing for wide TopMetal2 lines (5 um
where a line is wider than 5 um and they run side by side for over 50 um).

The static IR drop limit of 3% per rail counts from the block's TopMetal2
pins inward, and the specification shares it out as 2.0% inside the
partition and 1.0% at the top. The project's split of sign-off's drop reads
0.022% in the partition and 0.072% at the top (part-27 and top-58), 0.094%
in all, which leaves about 2.9% of the block's 3% unused. Any drop of the
chip's grid ahead of the block's pins comes on top of the block's share and
is the chip's own budget.


Hand-off views
--------------

``make views`` builds the views of both levels from their final layouts into
``build/views/rwv_part`` and ``build/views/rwv_top``. The top's final layout
is the one after its clock and load ECO. The partition's LEF, Liberty and
SPEF are the ones the top was built with.

.. list-table:: Views of each level (``LEVEL`` is ``rwv_top`` or ``rwv_part``)
   :header-rows: 1
   :widths: 14 26 22 38

   * - View
     - Files
     - Corner
     - Use
   * - GDS
     - ``LEVEL.gds``
     -
     - Layout. The top's holds the partitions and SRAMs merged in.
   * - LEF
     - ``LEVEL.lef``
     -
     - Abstract with outline, pins and supply pins. Every layer the block
       uses is blocked over its whole area.
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C;
       SRAMs at -55 C)
     - Timing model in the functional mode, for the chip's timing: setup at
       the slow corner, hold at the fast one.
   * - Netlist
     - ``LEVEL.v``, ``LEVEL.pg.v``
     -
     - Routed netlist. ``LEVEL.v`` has no supply pins and leaves out fill
       and decoupling cells (for timing and simulation). ``LEVEL.pg.v``
       connects ``VDD`` and ``VSS`` and holds every cell (for LVS).
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - slow (wire capacitance +12%), typical, fast (-12%)
     - Parasitics for flat timing with ``LEVEL.v``. At the top, read the
       partition's SPEF under each of ``u_part0`` to ``u_part3``.
   * - SDC
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     -
     - The block's constraints in the functional and scan shift modes.
   * - Clock reports
     - ``rwv_top/clocks/{func,shift}.{slow,fast}.txt``
     - slow, fast
     - Insertion delay and skew of each regional clock through both levels,
       gated share and gate enable timing, from ``make check-clocks``.

Each Liberty view is written in a session of its own, with only that
corner's libraries loaded, from the functional constraints without their
``set_driving_cell`` lines, with propagated clocks and with the parasitics
that sign-off extracts. The top's view takes the partition's view of the same
corner and the history SRAM's Liberty. The arcs count from the block's clock
port, with the insertion delay inside. The setup and hold arcs hold the 5%
derates of the paths inside, and the clock-to-output delays are written
without them, so the chip derates those as it does any cell. Scan shift is
not in the views. Time it flat with the netlists and the SPEF.

The clock reports come from ``make check-clocks``, which reads both levels'
sign-off runs. ``make views`` copies them as they are and stops where one is
missing or older than the top's final layout.

``make check-views`` compares each level's slow view with its routed layout
at every port that has a port delay, and fails where they differ by more
than 30 ps. On the layouts of part-27 and top-58 the partition's view
agrees within 2.1 ps at every port, and the top's within 5.6 ps at every
input and 12.5 ps at every output (``scan_out[25]``). Every input of the partition
drives one buffer beside its pin, so that its pins carry at most 0.03 pF.
A Liberty view lumps a pin's capacitance at the pin, and when the
partition's inputs carried up to 0.22 pF of wire (release 1.1's first
candidate, top-34), the top's view read hold 58 ps short of its layout at
``scan_in[22]``. On part-13 and top-30 of release 1.0 the top's view agreed
within 27 ps, and on part-8 and top-18 it had been 45 ps early at
``grade_data[30]``.

The SDC files source the sign-off command's helper (``/opt/signoff/sdc.tcl``)
for ``at_mean_arrival``, which takes the register nearest the mean clock
arrival as the reference of every port delay. A tool without that file needs
the reference pin named in its place.


Known weaknesses
----------------

* The SRAMs have no test access from the chip (see Memories).
* The ``grade_data`` outputs have slow edges, up to 2.0 ns at the slow corner
  on top-18.
* The SDC files need the sign-off command's helper (see Hand-off views).
* The bench leaves three of the partition's mutants alive. ``make formal``
  proves that none of them shows at the block's ports (``README.rst``).


Open items
----------

Both levels sign off with the sign-off command (part-27 and top-58, with
their release runs, ``runs/release-1.5.rst``). One project check on the
top fails and is listed in ``signoff/pending``:

* No clock region keeps 30 ps from both ends of the window (``make
  check-clock-margin``). A change of the top's clock trees or of the
  partition's views can therefore move a region further out, and the top's
  clock ECO has to run again after any such change.

Also open, in the acquisition:

* The search keeps at most four merged gaps apart. Writes whose period (a
  write and its gap) is under 588 bit times can join gaps, and searches
  can then end untested while such writes go on (see Firmware). With
  ``ACQ_LEN`` 4 or less such writes can still be longer than a run.
* A random bench copy that wrote ``ACQ_LEN`` while a search ran saw the RTL
  and the reference model begin a search with runs of different lengths.
  It was not narrowed down to the RTL, the model or the specification.
  Firmware that writes ``ACQ_LEN`` only while no search runs (``STATUS``
  bit 2 clear) stays out of that case.

Also open, with no effect at the ports:

* Global routing of the top leaves 23,412 tracks over the adjusted
  capacity; detailed routing closes it with no violation.
* The clock trees' own timing agrees with sign-off's extraction within
  30 ps in only some regions; the ECO closes the rest.
* Density: sign-off's DRC notes at both levels that density was not
  checked. The block has filler cells but no metal or active fill of its
  own, so the chip's fill has to bring its area within the kit's density
  rules.
* The release runs leave out the kit's extra DRC rules at this size; the
  sign-off runs on the same layouts ran them and passed.
