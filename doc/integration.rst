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
firmware must do around the block.


Pins and sides
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Edge
     - Ports
   * - Read channel
     - South
     - ``rd_sample[255:0]``, ``rd_valid``
   * - Write formatter
     - West
     - ``wr_bit[31:0]``, ``wr_valid``, ``wr_gate``
   * - Grading stream
     - West
     - ``grade_data[63:0]``, ``grade_valid``, ``grade_ready``
   * - Register ring
     - North, west half
     - ``ring_in_*``, ``ring_out_*``
   * - Clocks, resets and test
     - North, ``clk_core`` at the middle
     - ``clk_core``, ``clk_ring``, ``rst_core_n``, ``rst_ring_n``,
       ``scan_mode``, ``scan_en``, ``scan_in[48:0]``, ``scan_out[48:0]``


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

Inside the block, the insertion delay from each clock port to every flop and
SRAM clock pin lies between 4.4 and 5.0 ns at the slow corner (1.08 V,
125 C) with 5% OCV. The chip builds the trees of the read channel and the
write formatter to the same window, so their synchronous interfaces carry no
skew budget. The block keeps its own skew within 0.6 ns on ``clk_core`` and
0.8 ns on ``clk_ring``. The clock reports handed over with the block give
the latency and skew of each regional clock.

Port timing counts from the mean clock arrival at the block's port
registers. Every input may change right at the clock edge (minimum delay 0).
The constraints use a setup uncertainty of 250 ps and a hold uncertainty of
50 ps.

.. list-table:: Port timing
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Timing
   * - ``rd_sample``, ``rd_valid``
     - ``clk_core``
     - Arrive up to 4.2 ns after the clock.
   * - ``wr_bit``, ``wr_valid``, ``wr_gate``
     - ``clk_core``
     - Arrive up to 3.3 ns after the clock.
   * - ``grade_data``, ``grade_valid``
     - ``clk_core``
     - Required 3.7 ns before the clock.
   * - ``ring_in_*``, ``ring_out_*``
     - ``clk_ring``
     - 18 ns input and output delay.


Resets
------

``rst_core_n`` and ``rst_ring_n`` are active low. They may be asserted at any
time, and the block releases each through its own synchronizer in its domain.
Each must be held low for at least 16 ``clk_ring`` cycles (640 ns), alone or
together, and both clocks must run while it is held. The interface
specification, section Resets, says what each does. For firmware this means:

* After a ``clk_core`` reset the configuration is kept and reaches the core
  again by itself, and every track is searched afresh. The logs keep their
  old entries, so until ``LOG_WPTR`` wraps only the entries below it are new.
* After a ``clk_ring`` reset the configuration returns to its reset values,
  in which every track is disabled. Firmware must write it again.

In ``scan_mode`` the reset ports reach the flops directly.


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
records in its log and makes one record every 128 samples, so
``grade_ready`` may stay low for up to 256 x 128 = 32,768 samples before
records are dropped. A dropped record is counted in ``LOG_DROP``.


Firmware
--------

Firmware keeps one request in flight on the ring. It waits for the response
of each request before it sends the next, because the block drops a request
that arrives while another is pending and sets ``RING_STATUS`` bit 0 (a write
of 1 clears it). Ring-side registers answer in the cycle after the last
request word. Core-side registers answer after the request has crossed to
``clk_core`` and back, and a read that meets a ``clk_core`` reset answers
SLVERR and may be repeated. The block is addressed by its hop count on the
ring.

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
   searched again when its turn comes.
5. Take the grading records from the stream and rewrite what they flag.
6. To read partition p's log, read ``LOG_WPTR`` and then the entries behind
   it, four words each. The track is 8p plus the channel in bits 61:59,
   because the log holds 0 in bits 63:62. ``LOG_DROP`` counts the records
   that were lost because the log was full.

To force a new search, write the track's bit in ``REACQ_LO`` or
``REACQ_HI``, which is allowed at any time. A ``LOSS_COUNT`` other than 0
does the same after that many consecutive segments over the residual
threshold. Every core-side read except ``STATUS`` and ``GATE_CLOSE`` opens
the block's clock gates while it runs.


Scan
----

The block has two modes, functional and scan shift, and the constraints
cover both. In scan shift both clocks run at 25 MHz, ``scan_mode`` is held
high and ``scan_en`` high while shifting. ``scan_en`` also opens every clock
gate of the block. Both are held low in functional operation.

There are 49 chains of at most 500 flops each. Chains 0 to 47 shift on
``clk_core`` and chain 48 on ``clk_ring``. The interface specification,
section Ports, gives their numbering.


Power
-----

The block's supply pins are on TopMetal2. Its grid uses TopMetal1 and
TopMetal2 at the top level, with Metal5 and TopMetal1 inside the partitions,
and its signals route on Metal1 to Metal5. It takes all metal layers of the
kit, and the chip routes no signal across it. The static IR drop limit of
3% per rail counts from the block's pins inward. Chip straps that run beside
the block's TopMetal2 lines must keep the kit's spacing for wide TopMetal2
lines (5 um where a line is wider than 5 um and they run side by side for
over 50 um).


Hand-off views
--------------

The Makefile builds these views from a clean checkout for the top and for
the partition.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Layout of ``rwv_part`` and of ``rwv_top`` with the partitions merged
   * - LEF
     - Abstract with outline, pins and obstructions
   * - Liberty
     - Timing views at the slow and fast corners
   * - Netlist
     - Routed Verilog netlist
   * - SPEF
     - Extracted parasitics at each corner
   * - SDC
     - Constraints for the functional and scan shift modes
   * - Clock reports
     - Latency and skew of each regional clock of the routed top
