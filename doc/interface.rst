Ometepe-RWV interface
=====================

This document specifies everything that can be seen at the ports and
registers of ``rwv_top``. It is written to verify from: the reference
model in the testbench follows it cycle by cycle. The unit structure behind
it is in the specification (``doc/specification.rst``).

Conventions
-----------

Edges are rising edges of ``clk_core`` unless noted, numbered by the
testbench. An input is *captured at edge k* when its port register samples
it at edge k. "After edge k" means the register contents between edge k and
edge k+1. Samples and coefficients are two's complement. Track *t* runs from
0 to 31; partition *p* (``u_part0`` to ``u_part3``) holds tracks 8p to 8p+7,
and *i* = t - 8p is the channel inside it.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 
     - Main clock, 120 MHz (8.333 ns); 25 MHz in scan shift.
   * - ``clk_ring``
     - in
     - 
     - Register ring clock, 25 MHz, asynchronous to ``clk_core``.
   * - ``rst_core_n``
     - in
     - async
     - clk_core domain reset, active low. Asserted asynchronously,
       released through a synchronizer.
   * - ``rst_ring_n``
     - in
     - async
     - clk_ring domain reset, active low, likewise.
   * - ``rd_sample[255:0]``
     - in
     - clk_core
     - One 8-bit readback sample per track, track t in bits 8t+7 to 8t.
   * - ``rd_valid``
     - in
     - clk_core
     - All 32 samples are valid in this cycle.
   * - ``wr_bit[31:0]``
     - in
     - clk_core
     - One written bit per track, track t in bit t.
   * - ``wr_valid``
     - in
     - clk_core
     - A bit time of the formatter: the 32 bits are valid. Pulses with the
       tape's bit clock whether a write is on or not.
   * - ``wr_gate``
     - in
     - clk_core
     - Write gate. A bit captured with ``wr_valid`` and ``wr_gate`` both high
       is *written*.
   * - ``grade_data[63:0]``
     - out
     - clk_core
     - Grading record (see Records).
   * - ``grade_valid``
     - out
     - clk_core
     - A record is offered. Held with its data until accepted.
   * - ``grade_ready``
     - in
     - clk_core
     - The record is accepted in a cycle where ``grade_valid`` and
       ``grade_ready`` are both high. Arrives 4.6 ns after the clock, the
       same 3.7 ns budget that the receiver has for ``grade_data``.
   * - ``ring_in_data[15:0]``
     - in
     - clk_ring
     - Register ring input word.
   * - ``ring_in_valid``
     - in
     - clk_ring
     - The input word is valid.
   * - ``ring_in_first``
     - in
     - clk_ring
     - The input word is the first word of a frame.
   * - ``ring_out_data[15:0]``
     - out
     - clk_ring
     - Register ring output word.
   * - ``ring_out_valid``
     - out
     - clk_ring
     - The output word is valid.
   * - ``ring_out_first``
     - out
     - clk_ring
     - The output word is the first word of a frame.
   * - ``scan_mode``
     - in
     - static
     - Test mode. Held low in functional operation.
   * - ``scan_en``
     - in
     - clk_core
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in[48:0]``
     - in
     - see text
     - Scan chain inputs, shifting on ``clk_core`` except chain 48, which
       shifts on ``clk_ring``. Chains 0 to 31 are the partitions' (eight each,
       partition p on chains 8p to 8p+7), 32 to 47 the top's clk_core
       chains and 48 the clk_ring chain.
   * - ``scan_out[48:0]``
     - out
     - see text
     - Scan chain outputs, same numbering. Driven low in the RTL; the
       chains are stitched in the layout.

No port accepts a transfer while the logic behind it is in reset: samples,
written bits and ``grade_ready`` are ignored while ``rst_core_n`` is low or
its synchronizer has not released, ``grade_valid`` is low, and ring frames
are neither consumed nor forwarded while ``rst_ring_n`` is in effect.

Bit indices and offsets
-----------------------

Let v(e) be ``wr_valid`` at edge e and M(e) the number of edges up to and
including e at which ``wr_valid`` was captured high since the clk_core reset
was released. The bit captured at edge e with v(e) = 1 has the index
M(e) - 1, so indices start at 0 and never restart. Indices are kept modulo
65,536 and compared as differences, which is exact because every live index
is within 4,096 of the newest.

Every captured bit is kept in the history, whether ``wr_gate`` was high or
not, so a bit that is in range but was not written (the gap of a merged
range, see below) has the value that ``wr_bit`` carried when it was captured.

Each track t has a *delay* d(t), the number of bit times between the write
of a bit and its read. The sample of track t captured at edge k is paired
with the *centre bit*

    c(t, k) = M(k - 5) - d(t)

In steady state, with ``wr_valid`` high at every edge, this is the bit
captured d(t) + 4 edges before the sample. Because the delay counts write
bit times, a gap in ``rd_valid`` does not move the pairing: samples that
were not delivered are simply missing. The supported delays are 96 to 4,000.
The lower bound keeps every read of a history word at least two words behind
the word being written, and the upper bound keeps it inside the 4,096 bits
that each track keeps. The formatter must keep ``wr_valid`` running for at
least 4,096 bit times after a write ends, or the end of that write is never
read and the clock gates stay open until it is.

Write ranges
------------

The written bits are kept as a queue of at most four *write ranges*, each a
first and a last index. The queue is updated at edge e + 1 from the bit
captured at edge e:

* A written bit whose predecessor was not written opens a range at its
  index. If four ranges are held after edge e, no range is opened and the
  newest range is extended instead, even when the oldest retires at edge
  e + 1, so the bits between the two writes also count as written. They
  were not written, so the read head shows old data there and the segments
  are graded as bad, which is the safe outcome.
* A written bit extends the open range to its index.
* A range is *retired* at edge e + 1 when M(e) - last >= 4,097, so that no
  track can still read it, oldest first and one per edge.

A bit is *in range* when one of the held ranges covers it, the open range
included. The queue is *outstanding* when it holds at least one range or
``wr_gate`` was captured high at the last edge.

For the search, the queue also keeps up to four *merged gaps*, each a first
and a last index. When a write is merged at edge e + 1, its gap runs from
the newest range's last index plus 1 to the merging bit's index less 1. A
merged gap is *free* at edge e + 1 when M(e - 2) - last >= 4,093, since no
search reads that far back. The new gap takes the first free place, and when
no place is free, the newest gap is extended to the new gap's last index
instead, so the written bits between those two gaps count as gap too. The
queue starts with every place free. Grading takes the whole merged range,
its gaps included.

Acquisition
-----------

The correlator searches one enabled, unacquired track at a time. A search
starts at the first edge at which, as they stood after the edge before, no
search runs (``STATUS`` bit 2), no track settles (see Segments and
records), the queue is outstanding and an enabled track is unacquired. Tracks are taken in ascending order after the last one
searched, with wrap-around, and the first search after a reset takes the
lowest enabled track.

A search of track t covers the delays from ``WIN_LO`` to ``WIN_HI``, both
clamped to 96 to 4,000 (and ``WIN_HI`` raised to ``WIN_LO`` if below it).
It runs in steps of 32 delays: step s tests the delays D(s) + m, m = 0 to 31,
with D(s) = lo + 32 s, and the last step is the one that reaches hi; delays
above hi are not candidates. Let J be the *sample index*, the number of
samples captured (``rd_valid`` high) since the reset was released, so the
sample captured at edge k has index J. The search takes its samples in
*runs* of L = 128 x max(1, ``ACQ_LEN``): run n accumulates over the samples
with indices J(n) to J(n) + L - 1. J(0) is the first multiple of 128 that
is at least J(start) + 128, where J(start) is the index of the next sample
after the search starts. J(n+1) = J(n) + L + 128 after a run that tests its
step, and J(n) + L + 160 after a run that does not. Run 0 takes step 0.

A sample of a run, captured at edge k, *reads a merged gap* when, for one
of the step's delays d up to hi, the bit of index M(k - 5) - d lies in a
merged gap. It *misses* when it reads a merged gap or when, for one of the
step's delays d up to hi, the bit of index M(k - 5) - d is not in range. A
sample that does not miss is *clear*. The queue and its merged gaps are
taken as they stood after edge k - 1.

A sample that misses adds nothing to any sum. For each clear sample and
each delay d of the run's step, the sum S(d) gains x(t) times the bit value
of index M(k - 5) - d: +1 for a written 1, -1 for a written 0, and 0 for a
bit that is not in range (which a clear sample meets only above hi). x(t)
is the track's raw sample. The sums start from 0 with the first run of each
step and are kept over the step's runs, and only the step's first L clear
samples add to them. Later clear samples of the step add nothing.

A run *tests* its step when the step's runs up to and including it have
taken at least L / 2 clear samples, so that every delay of a tested step
read a written bit in at least L / 2 samples. After a run that tests its
step, the sums are scanned (below) and the next run takes the next step. A
run that does not test its step is not scanned, and the next run takes the
same step again, up to four runs of one step. If the fourth run does not
test the step either, the search is *untested* and that run is its last.
Otherwise the search's last run is the run that tests the last step. A
search that is not untested is *tested*.

A run that reads ahead of the write for more than half its samples sums
nothing at most of its delays, so it is run again over the same delays
L + 160 samples later, when the write has moved on by as many bits, and a
step that the write has not reached after four runs leaves the search
untested. A gap between block writes makes a run miss only while it lies in
the bits that the run reads. With ``wr_valid`` high at every edge, a gap of
g bit times makes at most g + 31 samples miss, so with writes of 1,000 bit
times, gaps of 100 and ``ACQ_LEN`` 4 (L = 512) at most 131 of a run's 512
samples miss. A step whose run a gap left short of L / 2 clear samples is
taken again by a run that reads bits L + 160 further on, and that run's
clear samples add to those of the first. Gaps in ``wr_valid`` let more
samples read the same bits. A merged gap makes a run miss in the same way
as a gap between two ranges. Two merged gaps that were joined make the run
miss over the written bits between them as well.

The sums of a run that tests its step are scanned in ascending delay with
this rule, starting from B = 0, R = 0 and no best delay: a sum v at delay d
with v > B makes d the new best, and the old B moves to R if the old best
delay is more than 2 away from d (and if it is larger than R). Otherwise, if
d is more than 2 away from the best delay and v > R, R = v. The scan runs
over the tested run of every step of the search, so B and R are over the
whole window.

The decision falls on the sample with index J(dec) = J(last) + L + 128,
captured at edge k, where J(last) is the first index of the search's last
run. A tested search *acquires* the track with d(t) = best delay if B > 0,
B >= 16 x ``FLOOR`` and B - R >= 16 x ``MARGIN``. Otherwise the search is
repeated from J(dec) up to ``RETRY`` more times, after which the track's
fail bit is set and the next track is taken. A search that is not tested
does not acquire the track. It is repeated from J(dec) if a repeat is left
and the queue is outstanding as it stood after edge k + 1, and each repeat
counts against ``RETRY``, whatever ended the search before it. Otherwise the
track is left unacquired with its fail bit clear, and the next search takes
the next track. The last search of a turn therefore decides the fail bit,
and a track gives up the correlator after at most ``RETRY`` + 1 searches,
even while writes keep the queue outstanding. The new state is taken at edge
k + 2, so the window update of edge k + 5 is the first to see it (see
Known-bit windows). At that edge the search ends, or its repeat starts and
takes its first run at J(0) = J(dec) + 128, which need not be a multiple of
128 once a step has been run again. A search that starts is finished
even when the queue stops being outstanding.

A search and each repeat take ``WIN_LO``, ``WIN_HI`` and ``ACQ_LEN`` as they
stood after the edge before they start. The decision takes ``FLOOR`` and
``MARGIN`` as they stood after edge k, and ``RETRY`` as it stood after edge
k + 1. A search runs to its decision even when its track is disabled
meanwhile, and a failed one is repeated as for an enabled track, but the
track is acquired only if it is enabled after edge k + 1.

An acquired track stays acquired until one of these clears it: a write of
its bit in ``REACQ``; ``LOSS_COUNT`` consecutive acquired records of it over
the residual threshold (see Records); disabling it in ``TRACK_EN``; or a
clk_core reset. A cleared track is searched again when its turn comes. Its
fail bit is cleared when a search of it starts.

Known-bit windows
-----------------

Each track has a window of seven entries w[0] to w[6], each a bit value and
a qualifier. w[3] is the centre, w[0] the newest. The windows of tracks -1
and 32 hold zeros. At every edge E at which v(E - 4) = 1 each window shifts
(w[j] takes w[j-1]) and w[0] takes

* the value of bit i = M(E - 4) - d(t) + 3, and
* the qualifier q = acquired(t) and (i in range),

where acquired(t) and d(t) are as they stood after edge E - 3 and the range
queue as it stood after edge E - 2. The known value of an entry is +1 for a qualified 1, -1 for a
qualified 0 and 0 otherwise. For the sample captured at edge k the channel
uses the windows as they stood after edge k - 1. A sample is *qualified*
when ``rd_valid`` is high and its centre entry w[3] is qualified.

Because qualifiers are taken when a bit enters, a window takes three
advances after an acquisition before its centre is qualified, and entries
that entered before a clear keep their qualifiers until they leave.

LMS channel
-----------

Channel t has ``IN_TAPS`` in-track coefficients a[0] to a[IN_TAPS-1] and
four cross-track coefficients b[0] to b[3]. Coefficients are 14-bit, in
units of 1/16 sample LSB, start at 0 after reset and saturate at -8,192 and
+8,191. With h = (IN_TAPS - 1) / 2, in-track tap j multiplies the known
value of the track's own window entry w[3 - h + j] (a[0] is the newest bit
of the span), and the cross-track taps multiply the entries w[3] and w[4]
of track t - 1 (b[0], b[1]) and of track t + 1 (b[2], b[3]).

For the sample captured at edge k, with the coefficients as they stood after
edge k - 1 and the windows as they stood after edge k - 1:

* P = sum of a[j] x K_j plus sum of b[m] x K_m, and P_x = the cross-track
  part alone, in 1/16 LSB.
* y = floor((P + 8) / 16) and y_x = floor((P_x + 8) / 16).
* The residual e = x - y, saturated to -127 to +127.
* s = sign(e), 0 for e = 0.

If the sample is qualified, every coefficient whose known value K is not 0
changes by s x K x 2^``STEP_IN`` (in-track) or s x K x 2^``STEP_X``
(cross-track), with saturation. The change is applied at edge k + 3, so the
coefficients after edge k + 3 include it. With ``rd_valid`` high every cycle
a prediction therefore uses coefficients three updates old, and after a gap
fresher ones. The loop from the sample port to updated coefficients is 3
cycles, inside the 6-cycle limit.

Segments and records
--------------------

Each track accumulates a segment of these sums over its qualified samples:
the count n, the residual energy E = sum of e^2, the cross-track energy
X = sum of sat63(y_x)^2 (y_x clamped to -63 to +63), and the excesses
E - ``THR_E`` x n and X - ``THR_X`` x n, in which the sample captured at
edge k counts ``THR_E`` and ``THR_X`` as they stood after edge k + 4. A
segment also remembers whether any of its samples was *unverified*:
captured with ``rd_valid`` high while the track was enabled, the queue was
outstanding, and the track was not acquired or was *settling*, all as they
stood after edge k - 1. A track settles from the edge A at which it is
acquired until four window updates have been made at edges from A + 3 on
(see Acquisition, which starts no search meanwhile). By then its centre
entry w[3] entered at an edge from A + 3 on, with the track acquired, so
every sample whose centre bit was written is qualified or unverified,
whatever the pattern of ``wr_valid``.

A segment *closes* at its close edge C, and holds the samples captured at
edges up to C after the previous close:

* Boundary: track 8p + i has the slot s = 4i + p, and its segments begin at
  the sample indices equal to 32 s modulo 1,024. C is the edge that captures
  the last sample before such an index. This gives each partition one
  boundary every 128 samples, and the four partitions take turns every 32.
* End of write: C is a window update edge at which the track's centre entry
  goes from qualified to not qualified.
* Flush: C is an edge at which a range is retired, for tracks whose open
  segment is unverified.

A closing segment makes a record if n > 0 or it is unverified. Nothing is
reset except the segment sums, so coefficients carry over.

.. list-table:: Grading record
   :header-rows: 1
   :widths: 16 14 70

   * - Bits
     - Field
     - Content
   * - 63:59
     - track
     - Track number t.
   * - 58
     - rewrite
     - The segment must be rewritten: unverified, or n > 0 and either excess
       above 0. A merged record carries the OR of its segments' bits, so its
       own sums need not show the excess.
   * - 57
     - acquired
     - The track was acquired as it stood after edge C - 1.
   * - 56
     - unverified
     - Some sample of the segment was unverified.
   * - 55:45
     - count
     - n, 0 to 1,024, and up to 1,024 + 4i in a merged record of channel i
       (see below).
   * - 44:22
     - energy
     - E, saturated at 2^23 - 1.
   * - 21:0
     - cross
     - X (at most 1,052 x 63^2 = 4,175,388, so never saturated).

Every segment with n > 0 whose track was acquired after edge C - 1 changes
the track's consecutive-miss count, whether its record is merged or not. A
segment without a residual excess resets the count and one with an excess
raises it by one. The count stops at 15 and also runs while ``LOSS_COUNT``
is 0. An excess after which the count would be ``LOSS_COUNT`` or more, with
``LOSS_COUNT`` as it stood after edge C + 6 and not 0, resets the count
instead, and the track's acquired state is cleared at edge C + 8.
``REACQ`` and disabling leave the count unchanged.

Records are first written to the partition's log, then sent on from the log
to the grading stream in the order they were written. The record of a
segment that closes at edge C is made at edge C + 6 and waits in its
channel, which holds one record. At every edge the log takes the record of
the lowest channel that held one after the previous edge, so a record is
taken at the earliest at the edge after it was made. Records of one
partition are written in the order they are taken and leave in that order.
Records of different partitions leave in the order the merger takes them,
four partitions in turn, at most one record per cycle.

When a channel makes a record at an edge at which it still holds one that
the log does not take at that edge, the new record is merged into the
waiting one, which keeps its place in the log order. The count, energy and
cross fields of the merged record are the sums of the two records' fields,
with the energy saturated at 2^23 - 1 as before. Its rewrite and unverified
bits are the OR of the two records' bits, and its acquired bit is that of
the new record. The merged record is taken when the waiting record would
have been taken. A waiting record can take several merges. Channel 0 never
merges, because the log takes its record at the edge after it was made. A
merged record of channel i counts at most 1,024 + 4i samples (1,052 in
channel 7), so neither its count nor its cross energy overflows. The
specification derives this bound.

The log takes records in the same way while it holds 256 unsent records,
and a record taken then is dropped and counted in ``LOG_DROP``. Outside a
reset, no record is lost in any other way.

Clock gates
-----------

The five regional gates (G0 to G3 to the partitions, GH to the history
memory, banks and correlator) open together. The gate request is
``wr_gate`` as registered at the port, so the gated clocks pulse from the
second edge after ``wr_gate`` rises. They also open for every core-side
register read except STATUS, GATE_CLOSE and REWRITE_COUNT. A read that
answers DECERR does not open them. They stay open while any of these holds:
the queue is outstanding, a search is running, a partition holds a record
in its pipeline or log, or the merger holds a record. When none has held at
two consecutive edges the gates close. ``GATE_CLOSE`` holds the sample index J
(the count of samples captured) as it stood at the edge at which the gates
closed. Gating has no other visible effect.

Register ring
-------------

Frames are three 16-bit words, the first marked by ``ring_in_first``.
Words of a frame may be separated by cycles with ``ring_in_valid`` low.

.. list-table:: Frame words
   :header-rows: 1
   :widths: 10 20 70

   * - Word
     - Bits
     - Content
   * - 0
     - 15:12
     - Hop count. A request is for this node when it is 0.
   * - 0
     - 11:10
     - Kind: 0 read request, 1 write request, 2 response, 3 reserved.
   * - 0
     - 9:8
     - Response code (responses), 0 in requests.
   * - 0
     - 7:0
     - Tag, returned in the response.
   * - 1
     - 15:0
     - Register address.
   * - 2
     - 15:0
     - Write data in a write request, ignored in a read request. In a
       response that this node makes, the read data of an OKAY read and 0
       otherwise.

The node forwards every frame that is not a request for it, one clk_ring
cycle later, with the hop count of a request lowered by one and responses
unchanged. It consumes a request with hop count 0 and answers it with a
response frame (hop 0, kind 2, the same tag and address). Kind 3 frames are
dropped. A frame cut short by a new first word ends there. A request for
this node is then dropped, and of a forwarded frame the words already
forwarded stay sent. Firmware keeps one request in flight on the ring. A
frame is dropped as an overrun, and sets ``RING_STATUS`` bit 0, when its
first word arrives in the cycle before the first word of a response of this
node leaves, or together with that response's first or second word. A
request for this node that arrives while another is pending is dropped in
the same way.

The response codes are those of the AXI write and read responses (BRESP
and RRESP) in the AMBA AXI Protocol Specification, section "Read and write
response structure": OKAY (0) for a normal access, SLVERR (2) for a write to
a read-only register and for a read that the clk_core side could not answer
because it was or went into reset, and DECERR (3) for an address that holds
no register. EXOKAY (1) is never sent. A write that is not OKAY changes
nothing. Ring-side registers answer in the cycle after the last request
word. Core-side reads answer once the read has crossed both ways.

Registers
---------

Configuration registers live on the clk_ring side, are reset by
``rst_ring_n`` and take effect in clk_core through a snapshot. Firmware
changes them only while no write is outstanding, except ``REACQ``.

.. list-table:: Configuration registers (read and write)
   :header-rows: 1
   :widths: 10 16 12 62

   * - Address
     - Name
     - Reset
     - Content
   * - 0x0000
     - TRACK_EN_LO
     - 0x0000
     - Track enables for tracks 15 to 0.
   * - 0x0001
     - TRACK_EN_HI
     - 0x0000
     - Track enables for tracks 31 to 16.
   * - 0x0002
     - STEP
     - 0x0054
     - Bits 2:0 ``STEP_IN``, bits 6:4 ``STEP_X``. Other bits read 0.
   * - 0x0003
     - THR_E
     - 0x0190
     - Residual energy limit per qualified sample, ``THR_E`` (LSB squared).
   * - 0x0004
     - THR_X
     - 0x0190
     - Cross-track energy limit per qualified sample, ``THR_X``.
   * - 0x0005
     - WIN_LO
     - 0x0060
     - Search window low delay (12 bits).
   * - 0x0006
     - WIN_HI
     - 0x0FA0
     - Search window high delay (12 bits).
   * - 0x0007
     - ACQ_LEN
     - 0x0004
     - Step length in units of 128 samples (4 bits).
   * - 0x0008
     - FLOOR
     - 0x0000
     - Correlation floor in units of 16.
   * - 0x0009
     - MARGIN
     - 0x0000
     - Margin of best over runner-up in units of 16.
   * - 0x000A
     - RETRY
     - 0x0003
     - Repeats of a failed or untested search (4 bits).
   * - 0x000B
     - LOSS_COUNT
     - 0x0000
     - Consecutive residual excesses that clear acquisition (4 bits), 0
       for never.

Unused bits of a field read 0 and ignore writes.

.. list-table:: Command and ring status registers
   :header-rows: 1
   :widths: 10 16 74

   * - Address
     - Name
     - Content
   * - 0x000C
     - REACQ_LO
     - Write 1 to a bit to clear the acquired state of that track (15 to 0).
       Reads 0. The bits travel with the next snapshot and act once.
   * - 0x000D
     - REACQ_HI
     - Likewise for tracks 31 to 16.
   * - 0x000E
     - RING_STATUS
     - Bit 0 sticky ring overrun; a write of 1 clears it.

A write to 0x0000 to 0x000D starts a snapshot: the clk_ring side copies all
configuration and pending ``REACQ`` bits into a holding register and raises
its request. The clk_core side copies the holding register into its shadow
and acknowledges. A snapshot also starts when the clk_core side asks for
one, which it does after its own reset and after it sees the clk_ring side
leave reset. Until its first snapshot has landed, the clk_core side treats
every track as disabled.

Core-side registers are read through the same handshake and are read only:
a write to them answers SLVERR.

.. list-table:: Status registers (read only)
   :header-rows: 1
   :widths: 16 16 68

   * - Address
     - Name
     - Content
   * - 0x0100
     - STATUS
     - Bit 0 first snapshot landed; bit 1 queue outstanding; bit 2 search
       running; bit 3 gates open before this access.
   * - 0x0101
     - ACQ_LO
     - Acquired state of tracks 15 to 0.
   * - 0x0102
     - ACQ_HI
     - Tracks 31 to 16.
   * - 0x0103
     - FAIL_LO
     - Fail bit of tracks 15 to 0.
   * - 0x0104
     - FAIL_HI
     - Tracks 31 to 16.
   * - 0x0105
     - GATE_CLOSE
     - Sample index (low 16 bits) at the last closing of the gates.
   * - 0x0106 + p
     - LOG_WPTR
     - Partition p's log write pointer (8 bits): the entry the next record
       takes.
   * - 0x010A + p
     - LOG_DROP
     - Partition p's records that found its log holding 256 unsent records
       and were dropped, saturating at 0xFFFF.
   * - 0x010E
     - REWRITE_COUNT
     - Records with the rewrite bit (bit 58) accepted on the grading stream
       since the last ``rst_core_n``, modulo 2^16 (from release 1.2).
   * - 0x0120 + t
     - OFFSET
     - d(t) of track t's last acquisition (12 bits), also while a search of
       it runs, and 0 while never acquired.
   * - 0x0200 + 0x100 p + 0x10 i + j
     - COEF
     - Coefficient of channel i of partition p, sign-extended to 16 bits:
       j = 0 to ``IN_TAPS`` - 1 for a[j], 8 to 11 for b[0] to b[3].
   * - 0x1000 + 0x400 p + 4 e + w
     - LOG
     - Word w (0 for bits 15:0 up to 3 for bits 63:48) of log entry e
       (0 to 255) of partition p. The log holds the record with bits 63:62
       at 0, since the partition does not know its own place: the track field
       there is the channel i.

Every other address answers DECERR. Reads of coefficients and log entries
open the gates and see the values at the time of the read.

``REWRITE_COUNT`` counts a record at each edge at which ``grade_valid`` and
``grade_ready`` are both high and ``grade_data`` bit 58 is 1. It runs freely
and wraps from 0xFFFF to 0. A read does not change it, so firmware takes
the difference of two reads modulo 2^16 and must read at least once every
65,535 flagged records. The count is not cleared by a read because a
``rst_ring_n`` in the middle of a core-side read drops the ring frame after
the clk_core side has answered, and the records counted up to then would be
lost. Like STATUS and GATE_CLOSE, ``REWRITE_COUNT`` is answered in the
decode cycle and never opens the gates, so STATUS bit 3 read right after it
is what it would have been without it. A write to it answers SLVERR. In
release 1.1 the address answered DECERR.

Requests that meet
------------------

* History memory, port A against port B of one bank: port A writes the word
  being packed and port B reads words at least two words behind it (delays
  of 96 and more), so they never meet on an address. A word is read in its
  track's fixed slot, one track per slot, and the correlator has its own
  slot, so port B never has two requests.
* Log memory, single port: a record write goes first, then a read that
  sends a record on, then a register read, which waits one cycle for each.
  A register read of the entry being written in that cycle returns the new
  record.
* Ring accesses against records: a COEF read returns the coefficient after
  the updates applied up to the read's cycle; order against a sample in
  flight is free. A LOG read of an entry that is being overwritten returns
  either the old or the new record; firmware reads behind ``LOG_WPTR``.
* ``REWRITE_COUNT`` read against a flagged record: the read returns the
  count as it stood after the edge before the decode edge. A record accepted
  at the decode edge itself is not in the answer and shows in the next read.
  A read while ``grade_ready`` is held low returns the count unchanged for
  as long as no record is accepted.
* Snapshots against traffic: a snapshot lands between two edges, and every
  unit uses the new values from the next edge on. The window clamp is
  applied on the clk_core side, so a torn value cannot be seen there.
* Clear against acquisition of one track: a clear (``REACQ``, loss or
  disabling) that acts at edge k + 2 of a decision that would acquire the
  track wins. The track stays unacquired, the search ends with its fail bit
  clear, and ``OFFSET`` keeps the old delay.
* A reset in each cycle of a handshake: the holding register and the shadow
  have no reset, only the request and acknowledge flags do, so a reset on
  either side never lands a partial snapshot. A side that waits for a partner
  in reset returns to idle, and a read that was waiting answers SLVERR.

Resets
------

Each reset is held for at least 16 ``clk_ring`` cycles (640 ns). That
covers the two synchronizer stages and one handshake on both sides.

* ``rst_core_n`` alone clears every clk_core register: indices, range queue,
  acquisition, coefficients, segments, logs, the merger and
  ``REWRITE_COUNT``. A record on the
  grading stream is withdrawn. The clk_ring configuration is kept and a new
  snapshot is taken. A ring read waiting for the clk_core side answers
  SLVERR. So can a core-side read whose last request word arrives up to the
  second ``clk_ring`` edge after ``rst_core_n`` rises, because the clk_ring
  side sees the release only after the second ``clk_ring`` edge that follows
  the third ``clk_core`` edge after the rise.
* ``rst_ring_n`` alone returns the configuration to its reset values and
  drops any frame in progress. The clk_core side keeps running on its
  shadow until the snapshot that follows the ring side's release brings the
  reset values. ``REWRITE_COUNT`` keeps counting, and a read whose answer
  the ring reset dropped can be repeated with no count lost.
* Both together: as after power-up.
