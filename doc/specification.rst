Ometepe-RWV specification
=========================

Ometepe-RWV checks a 32-track tape write while it happens. On every
``clk_core`` cycle it stores the bit that the write formatter sends for each
track, and it predicts each track's 8-bit readback sample from the bits that
were written around it up to 4,000 bit times earlier. What the prediction
misses is the residual. Its energy over a segment of 1,024 bit times grades
the segment, and the cross-track part of the prediction shows how much of the
readback came from the neighbouring tracks. A segment over its threshold is
flagged for rewrite on the grading stream.

The block is built in two levels. ``rwv_top`` holds the history memory, the
correlator, the register ring node, the record merger and the clock gates.
``rwv_part`` holds the LMS channels of eight tracks and a log memory. It is
hardened once and placed four times. Partition p covers tracks 8p to 8p+7
and also receives the known bits of tracks 8p-1 and 8p+8.

Everything seen at the ports and registers, cycle by cycle, is specified in
the interface specification and is not repeated here.

.. list-table:: Names
   :header-rows: 1
   :widths: 30 70

   * - Kind
     - Names
   * - Levels
     - ``rwv_top``, ``rwv_part``
   * - Partition instances
     - ``u_part0`` to ``u_part3``, west to east
   * - Modes
     - ``func``, ``shift``
   * - Regional clock gates
     - G0 to G3 (one per partition), GH (history memory and correlator)
   * - Sizing parameter
     - ``IN_TAPS``, in-track taps per channel, a package constant with 5
       planned, 3 to 7 accepted after trial synthesis


Data flow and units
-------------------

.. list-table:: Units
   :header-rows: 1
   :widths: 16 8 12 64

   * - Unit
     - Level
     - Clock
     - Job
   * - ``rd_port``
     - top
     - ungated
     - Registers the 257 read channel inputs in a strip along the south
       edge, each sample under the partition that uses it. Counts the sample
       index and selects the searched track's sample for the correlator.
   * - ``wr_port``
     - top
     - ungated
     - Registers ``wr_bit``, ``wr_valid`` and ``wr_gate`` at the west edge.
       Counts the write bit index, keeps the queue of write ranges and
       drives the gate request.
   * - ``hist_bank`` (x8)
     - top
     - GH
     - One two-port 512x32 SRAM for four tracks. Packs each track's bits into
       32-bit words and writes them on port A. Reads words on port B and
       streams the aligned known bit of each track, with its qualifier.
       Holds the delays of its four tracks.
   * - ``corr``
     - top
     - GH
     - The shared correlator. Searches one track at a time for its delay and
       holds the acquired state of each track.
   * - ``gate_ctl``
     - top
     - ungated
     - The five regional clock gates and the idle tracking that closes them.
   * - ``ring_node``
     - top
     - ``clk_ring``, core side ungated
     - The block's node on the register ring, the ring-side registers and
       all crossings between ``clk_ring`` and ``clk_core``.
   * - ``reg_master``
     - top
     - ungated
     - Decodes core-side register reads and sends them to the partitions and
       the correlator.
   * - ``rec_merge``
     - top
     - ungated
     - Takes records from the four partitions in turn and drives the grading
       stream.
   * - ``lms_chan`` (x8)
     - part
     - its gate
     - Prediction, residual, sign-error LMS update and segment sums of one
       track. Decides the rewrite flag of its records.
   * - ``rec_log``
     - part
     - its gate
     - Collects the eight channels' records, writes them to the 256x64 log
       SRAM and sends them on to ``rec_merge``. Answers reads of
       coefficients and log entries.

SRAMs, clock gates and synchronizers stand behind wrappers
(``sram_2p512x32``, ``sram_1p256x64``, ``clk_gate``, ``sync_2ff``,
``rst_sync``). The history SRAM is RM_IHPSG13_2P_512x32_c2_bm_bist and the
log SRAM is RM_IHPSG13_1P_256x64_c2_bm_bist. Their BIST inputs are tied
inactive and their DLY inputs are tied to 1.

A sample travels north. ``rd_port`` captures it at the south edge, the
partition above registers it again, the channel predicts it, subtracts the
prediction and updates its coefficients, and the segment sums collect the
result. When a segment closes, its record goes to the partition's log and
from there to ``rec_merge`` and the grading stream.

A written bit travels from the west edge. ``wr_port`` captures it and gives
it the next write bit index, and the bank of its track packs it into a word.
Port B of the bank reads the word back when the read head is due to see the
bit, and the bank streams the bit down to the partition of its track through
the gap beside the bank column. The neighbour bits of tracks 8p-1 and 8p+8
come from the next column on each side. With each sample the top also sends
the partition whether each of its tracks is acquired and whether it is
unverified, and the flush that closes unverified segments.

Bit indices and delays
~~~~~~~~~~~~~~~~~~~~~~

Bit times are counted, not cycles. The write bit index advances with each
``wr_valid``, whether ``wr_gate`` is high or not, and the sample index
advances with each ``rd_valid``. Both run freely from reset in ungated
registers and do not restart at a write. A write that starts while the
previous one is still being verified therefore keeps all pairings right.

Each track's delay counts write bit times against the write index, and the
sample index plays no part in the pairing. The read head sees a bit a fixed
length of tape after the write head wrote it, and that length is a number of
write bit times. The delay therefore depends on the head geometry alone. It
does not change when ``rd_valid`` starts later or earlier than ``wr_valid``,
or when the read channel drops samples. The limits of 96 to 4,000 apply to
the distance behind the write index, which is what the history memory needs
(see below). The exact pairing is in the interface specification, section
Bit indices and offsets.

``wr_port`` keeps the written bits as a queue of four write ranges. A range is
retired 4,096 bit times after its last bit, when no track can read it any
more. A fifth write inside that span extends the newest range, and the bits
between the two writes then count as written. The read head shows old data
there, those segments are graded as bad, and the gap is rewritten rather than
left unverified.

A known bit is qualified when its track is acquired and the bit lies in a
range. An unqualified bit enters the LMS as 0, and its coefficient is not
updated. A sample whose centre bit is unqualified takes no update and adds
nothing to the segment sums. A bit outside all ranges adds nothing to a
correlator sum. Bits that were not written, or are still unknown after
power-up, therefore reach no coefficient, sum or output.


History memory
--------------

Bank k holds tracks 4k to 4k+3. Each track owns 128 words of 32 bits, which
is the last 4,096 bits of the track. Each track has a packing register that
collects the bits captured with ``wr_valid`` while gate GH runs. The words of
the four tracks of a bank are staggered by 8 bit times (the word of the
bank's track j begins at indices equal to 8j modulo 32). At most one word of
a bank completes in a bit time, and port A writes each word once it
completes. It serves four writes in 32 bit times and has no two in one
cycle.

Because the indices run freely, the packing register keeps collecting after
``wr_gate`` falls, and the last word of a write completes as ``wr_valid``
goes on. Port A therefore always writes whole words, and no masked partial
write is needed. The last bits of a write reach the memory, and are read
back, only while ``wr_valid`` runs, and the integration notes require the
formatter to keep it running for 4,096 bit times after a write. Bits packed
while ``wr_gate`` is low are stored as well, but they lie in no range and are
not qualified.

Port B has a fixed slot for each of the bank's four tracks and one for the
correlator in each span of 32 bit times. A track consumes at most one word in
that span and holds the word in use and the next one, which makes one read
per span enough. The correlator reads at most one word of the searched track
per span, in its own slot. Port B therefore has at most one request at a
time.

The correlator stands in the middle of the die, half its width from the
outer banks, so it reaches them over narrow paths. Each bank keeps the
delays of its own four tracks. The correlator writes a delay over a bus of 20 wires that every
bank registers (write and read strobes, a load flag, the track and the
delay), and a bank applies a write one edge after it is on the bus. The
correlator's words come back on two read chains, one through banks 0 to 3
from the west and one through banks 7 to 4 from the east. Each bank ORs its
own answer into the chain and drives 0 otherwise, so 64 wires reach the
correlator instead of 256. The chains have no register, and a word reaches
the correlator two edges after its read, as the word reads need. A delay
that the correlator asks for (for ``OFFSET``, or the searched track's old
delay) is answered on the chain in a cycle without a word, from the delay
that the bank selects for its next track read.

The delay limits come from the two ports of one bank:

* Lower limit. The newest bit that a window takes is at least d - 4 bit
  times behind the newest captured bit, which is 92 at delay 96. That is more
  than two words. The word in use is then at least two words behind the word
  being packed, and the next word, read ahead, is at least one word behind
  it. Port A and port B do not meet on an address.
* Upper limit. At delay 4,000 the oldest bit still in use, the window's last
  entry, is a little over 4,000 bit times old. Port A only replaces bits that
  are 4,096 bit times old, and a word is read well before it is replaced.

The delay search window is clamped to this range on the ``clk_core`` side,
where it is used, and no register value can break it.

Each SRAM output is registered in a row of flops at the macro's pins, with
no logic in that cycle, and users take the word one cycle later. The reason
is the access time at the slow corner, about 6.5 ns for the two-port macro
and 5.2 ns for the single-port one, which would leave too little of the
8.333 ns period for any logic or wire behind it. The SRAM inputs need 0.8 to
0.9 ns of hold padding at the slow corner, which the area estimate must
carry.

The streaming logic of each track shifts out one known bit and its qualifier
per write bit time. The top registers the ten bits of each partition (its
eight tracks and the two neighbours) one edge before the partitions' windows
shift, as the interface specification describes in section Known-bit
windows. The neighbours of tracks 0 and 31 do not exist and enter as 0.
Their cross-track taps stay at 0 and add nothing.


LMS channel and pipeline
------------------------

Each channel predicts its sample as a signed sum of coefficients. The
``IN_TAPS`` in-track taps take the track's known bits around the centre,
and four cross-track taps take bits n and n-1 of each neighbour. A known bit
is +1, -1 or 0. The prediction needs no multiplier, and the update adds or
subtracts a power of two set over the ring (one step for in-track taps and
one for cross-track taps). The arithmetic, rounding and saturation are in
the interface specification, section LMS channel.

.. list-table:: Channel pipeline, sample captured at edge k
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Stage
   * - k (c0)
     - Sample captured in ``rd_port``, in the south strip of the top.
   * - k+1 (c1)
     - Sample registered at the partition input. Its prediction, computed
       over the two cycles after edge k-1 from the coefficients and windows
       as they stood then, is ready.
   * - k+2 (c2)
     - Residual and its sign registered.
   * - k+3 (c3)
     - Coefficients updated with that sign. The sample captured at k+4 is
       the first to use them.
   * - k+4 (c4)
     - Squares.
   * - k+5 (c5)
     - Segment sums and excesses, with ``THR_E`` and ``THR_X`` as they stood
       after edge k+4.

The LMS loop therefore closes three cycles after the port register, inside
the 6-cycle limit. The delay is fixed in cycles, not in samples. With
``rd_valid`` high in each cycle a prediction uses coefficients three updates
old, and after a gap it uses fresher ones. We do not stall to keep the age
constant, since that would break the 6-cycle limit. The reference model steps
once per clock with the ``rd_valid`` pattern instead.

.. list-table:: Ranges the channel registers must hold
   :header-rows: 1
   :widths: 36 40 24

   * - Quantity
     - Largest magnitude
     - Width
   * - Prediction, 1/16 LSB
     - 11 x 8,192 = 90,112 (``IN_TAPS`` = 7)
     - 18 bits signed
   * - Count n
     - 1,024, and 1,052 in a merged record
     - 11 bits
   * - Residual energy E
     - 1,024 x 127^2 = 16,516,096
     - 24 bits
   * - Cross-track energy X
     - 1,052 x 63^2 = 4,175,388 in a merged record
     - 22 bits
   * - Excess E - ``THR_E`` x n, and likewise for X
     - 1,024 x 65,535 = 67,107,840 below 0
     - 27 bits signed

The record carries E saturated to 23 bits and X as it is. Merged records
are explained in the section Segments, records and grading.


Correlator
----------

``corr`` searches one enabled, unacquired track at a time, and starts a
search only while a write range is outstanding. ``rd_port`` hands it the
searched track's raw sample, and port B of the track's bank, in the
correlator's slot, gives it the written bits. One step tests 32 consecutive
delays at once with 32 accumulators, each adding the sample with the sign of
its written bit. A sample that finds a bit in no range, or reads a merged
gap (interface specification, Write ranges), at one of the step's delays
adds to no accumulator. Between steps
the correlator scans the 32 sums into the best and runner-up and moves on by
32 delays. The scan rule, the decision with its floor and margin, the
retries and the fail bit are in the interface specification, section
Acquisition.

A step can run before the write has reached its delays, for example when a
search starts with the first bits of a write and the window lies above the
128 samples before the first step. Its sums then hold nothing, or only the
few bits that are in range, and the best of the other steps' noise would
win. A sample therefore adds to the sums only when it is clear, that is when
every delay of the step up to the window's top finds a bit in range and
outside every merged gap. The correlator counts a step's clear samples over
all its runs in an 11-bit count, cleared with the first sample of the step's
first run, and only the first L of them add, so the sums stay within L x 128.
The count's input is the OR over the 32 range masks that the accumulators
already use, with the lags above the window's top masked off, and the
merged-gap check below. A run that leaves the count under L / 2 is a missed
run. Its sums are kept for the next run of the same step, which starts
L + 160 samples after it, 32 later than a new step would. A step that
misses in four runs leaves the search untested and ends it at once, since it
can no longer acquire, and only a tested search decides. The run's verdict is
taken one edge after its last sample, when that sample's count has landed,
and the scan starts then.

The range masks come from the queue in ``wr_port``, which keeps each range
as the delays at which a track meets its first and last bit. A merge
extends the newest range over the gap before the merging write, which is
right for grading, since the old data there make the segment's residual
large and flag it for rewrite, but the search must not take those bits as
written. ``wr_port`` therefore keeps the gaps of merges apart, as a first
and a last delay each, in four places. A place is free once its last delay
reaches 4,095, beyond every lag, and with all four held the newest gap is
extended over the next one. The correlator compares each gap with the
step's candidate lags and counts a sample that reads one of them as
missing, two comparisons a gap instead of 32 lag masks. A merge needs four
ranges held, and a place frees about 4,096 bit times after its gap, so with
a write period (write and gap) of P bit times some 4,096 / P - 3 gaps are
held at once. Four places hold every gap of periods of 588 bit times and
more. That covers the ordinary writes of 800 to 1,200 bit times and, with
``ACQ_LEN`` 5 or more, every write longer than a run. With ``ACQ_LEN`` 4 or
less, writes longer than a run can have shorter periods, down to L + 2 bit
times. A merge can then come while all places hold gaps that a search still
reads, and the joined gap takes in the written bits between them, so runs
that read those bits miss. They never take an unwritten bit as written.

Each place costs 24 flops and two comparisons, and the top's utilization at
the start leaves room for four: the top synthesizes to 51.8% of its free
area with four places and to 52.1% with five, over the bound of 52%. To
make that room, enter delays stop at 4,095, which is beyond every delay and
lag, and leave delays at 8,191, which the retirement needs. The correlator
registers each range's two mask bounds clamped to the 32 lags of a step
(-1 to 31 and 0 to 32, six bits each) rather than as 14-bit differences,
and works out M three edges back from the write index and the last three
valid bits rather than keeping a delay line. Each bank works out the words
above and below its registered read word in the slot cycle.

A gap of g bit times between block writes costs a run up to g + 31 samples,
131 for writes of 1,000 bit times with gaps of 100, which a run of 512
samples (``ACQ_LEN`` 4) takes with room to spare. A merged gap costs a run
the same. With writes of 1,000 bit times and gaps of 100, every fourth or
fifth write is merged. A step misses in all four runs only when its runs
together take fewer than L / 2 clear samples, so at least one of them clears
fewer than L / 8. With ``wr_valid`` high and a periodic write, a run meets at
most (L + g + 30) / P + 1 gaps (rounded down before adding 1), so a step is
always tested when that count times g + 31 stays within 7L / 8. With
``ACQ_LEN`` 1 and a write period of 256 = L + 128, for example, gaps of up
to 81 bit times keep every step tested, although all four runs of a step
meet the pattern at nearly the same place. A step can miss in every run
only with gaps whose g + 31 samples, or those of several gaps in one run,
cover more than 7/8 of a run, and then only when L + 160 lies near a
multiple of the write period, so that the runs read the same part of the
pattern, or when gaps cover nearly every run wherever it lies. With writes
longer than a run that multiple can only be the period itself. Shorter
writes can meet it at a fraction: with ``ACQ_LEN`` 15, writes of 191 bit
times and gaps of 849 have a period of 2,080 / 2, and at some phases the
four runs of a step clear 956 samples together, under the 960 needed. The
ordinary writes with the reset values never come near that.

A search that meets no written bit therefore ends after four runs of its
first such step. The longest search tests every step only at its fourth
run, so it takes at most (steps) x (4L + 608) samples from its first run to
the decision, about 327,000 with the reset values.

An untested search acquires nothing and counts against ``RETRY`` like a
failed one. It is repeated while a repeat is left and the queue is
outstanding, and otherwise ends with the fail bit clear, so that block
writes that keep the queue outstanding never hold the correlator on one
track. The next search then takes the next enabled, unacquired track, and
the track that ended untested comes round again in its turn.

A sum takes at most L = 128 x 15 = 1,920 clear samples of magnitude 128
at most, over all the runs of its step. It stays within 245,760 and fits
19 bits signed.

With the reset values (window 96 to 4,000, ``ACQ_LEN`` 4) a search covers
3,905 delays in 123 steps of 512 samples, each followed by 128 samples. From
its first step to the decision it takes 123 x 640 = 78,720 samples, and the
first step begins 128 to 255 samples after the start. A search therefore takes
about 79,000 samples, or about 0.66 ms with a sample in each cycle, when
every step tests in its first run. Each further run of a step adds 672
samples. A failed search that is repeated takes as long again.

The best delay of a tested search goes to the track's bank as soon as the
last scan ends, whether or not it passes ``FLOOR`` and ``MARGIN``. On that
load the bank empties the track's two-word buffer and points the track's
qualifier at the range that the delay meets, and the buffer fills again
within two of the track's read slots and their landing, 66 edges. The
decision falls at least 95 edges after the last scan, so the buffer is full
when the track turns acquired, whichever ``FLOOR`` and ``MARGIN`` the
decision takes. A decision that does not acquire writes the track's old
delay back, and ``OFFSET`` shows the old delay until then. The track is not
acquired meanwhile, so none of its known bits is qualified from the delay on
trial.

A track keeps its acquisition until ``REACQ``, ``LOSS_COUNT`` consecutive
residual excesses, disabling or a ``clk_core`` reset clears it. The channel
counts the excesses and raises its ``lost`` bit for one cycle when the count
is reached, and the correlator clears the track at the next edge (edge C+8
of the record's close). A cleared track is searched again when its turn
comes. A gap in ``rd_valid`` does not disturb an acquired track, because its
delay counts write bit times.


Segments, records and grading
-----------------------------

A segment closes for one of three reasons, all defined in the interface
specification, section Segments and records:

* at its boundary, in normal operation,
* at the end of a write, when the track's centre bit stops being qualified,
  which records the last partial segment with its count,
* by a flush, when a write range is retired, for a track whose open segment
  holds an unverified sample.

The flush gives a write a defined end on a track that is not acquired, 4,096
bit times after the write's last bit, and its record is flagged for rewrite.

The boundaries are staggered. Channel i of partition p has slot 4i + p, and
its segments begin where the sample index equals 32 times the slot, modulo
1,024. The eight channels of a partition have slots p, p+4 and so on up to
p+28. The partition therefore produces one record in 128 samples, and the
four partitions take turns at intervals of 32 samples. ``rec_merge`` sees one
record every 32 samples in steady state.
Inside the partition this is simple, because the top drives each partition's
position as the sample index less 32p, modulo 1,024. Channel i then closes
where the position reaches 128i, and the four partitions run the same RTL.

The thresholds are per qualified sample. Each channel keeps the excesses
E - ``THR_E`` x n and X - ``THR_X`` x n incrementally, adding the sample's
square less the threshold for each qualified sample. A partial segment is
then graded on its own samples. For example, 100 samples with a residual of
60 give E = 360,000, which is over the limit of 40,000 for 100 samples at the
reset value of ``THR_E``, though it is under the 409,600 that a full segment
would allow. The channel sets the rewrite flag when the segment is
unverified or when either excess is above 0.

A segment remembers whether any of its samples was unverified (track
enabled and write outstanding, and the track not acquired or still settling
after its acquisition). That covers the
segment in which a track is acquired. Its samples before the acquisition
were not checked, and its record is flagged for rewrite even though it also
holds qualified samples. A window qualifies its centre only three advances
after the acquisition, and more edges later when ``wr_valid`` has gaps, so
the samples in between are unverified as well. A flush or another close in
that span then flags their own segment, and no sample whose centre bit was
written is left neither graded nor flagged. The correlator counts the
window updates after an acquisition on the ungated clock and starts no
search until the count ends, so one track settles at a time and it is the
correlator's track, which ``rd_port`` decodes. A count for each track would
cost at least four flops a track, 128 scan flops, which the top's
utilization at the start does not leave room for. The next search starts at
most four window updates later.

Records go from the channel to ``rec_log``, which writes them into the log
SRAM and sends them on from there in the order written. The log is the
partition's output queue as well as the firmware's history. A burst of eight
final records at the end of a write waits there. The single port serves a
record write first, then the read that sends a record on, then a register
read, which waits one cycle for each record write and send ahead of it, up
to 4 x 7 + 2 = 30 cycles behind a burst of records after a flush (see
below). In steady state a partition
needs one write and one read of the log in 128 cycles. ``rec_merge`` takes
records from the partitions in turn, at most one per cycle, into one output
register that drives the grading stream. It writes the partition number into
the top two bits of the track field, since the partition's RTL does not know
its place. The integration notes give the longest stall of ``grade_ready``
that the log covers.

The log takes one record per cycle, from the lowest channel that holds one.
When a flush closes the segments of all eight channels at one edge, the
record of channel 7 therefore waits seven cycles for its turn, and a channel
whose boundary falls in that time closes a second segment while its first
record still waits. A dropped record would leave the bits of its segment
neither graded nor flagged for rewrite, so the channel merges the new record
into the waiting one instead. The sums add up, the rewrite and unverified
flags are combined, and the record keeps its place. A second record register
in each channel would cost more than the merge.

The adders of the segment sums do the merge. At a close the sums restart
from the current sample, so at that edge their adders add the closing sums
to the waiting record, or to zero when no record waits, and the result goes
to the record register. The log chooses the channel it takes one cycle ahead
and registers that choice, so every operand and every select of these adders
comes from registers, and nothing is added to the LMS loop. Channel 0 is
always taken at the next edge and has no merge.

How long a record can wait limits how much a merge can add. While a record
of channel i waits, only records of the channels below it go first, those
made during the wait and those already waiting when it was made, so the span
below counts from the start of the lower channels' run of takes. In that
time, far less than the 96 bit times of the shortest delay, a segment closes
only at a boundary, at the end of a run of qualified centre entries, or by a
flush. A partition has one boundary in 128 samples. The ranges that retire
in such a span and the ranges whose ends the tracks read in it were all held
at its start, so there are at most four of them, and each gives a channel at
most one close. Each channel below i thus makes at most four records in that
time, and at most one more record comes from a boundary. A record of channel
i is then taken at most 4i + 2 edges after it was made, and the segments
merged into it close at most 4i + 1 edges after its first one. A count over
1,024 needs the channel's own boundary inside the merged record, and then no
lower channel reaches a boundary in that span, so n stays at or below
1,024 + 4i. In channel 7 this is 1,052 samples, and X stays at or below
1,052 x 63^2 = 4,175,388, under 2^22. A single flush makes channel 7 wait seven
cycles, and longer waits need several ranges to retire or end within a few
bit times.


Clocks and gating
-----------------

``clk_core`` enters at the middle of the north edge. A common trunk runs
down the gap between bank columns 1 and 2 to a cluster of the five clock
gates (``clk_gate`` on sg13g2_slgcp_1) and one ungated branch, placed in the
channel above the partitions at the middle of the die. G0 to G3 feed the
four partitions' clock pins over matched branches, and GH feeds the eight
history SRAMs, the banks and the correlator. The ungated branch feeds the
port registers, ``gate_ctl``, ``reg_master``, ``rec_merge`` and the core side
of ``ring_node``. Most of the insertion delay is built into the trunk ahead
of the gates. All sinks share it, and the gates stay close to their leaves in
delay.

.. list-table:: Insertion delay budget, slow corner
   :header-rows: 1
   :widths: 70 30

   * - Segment
     - Budget
   * - Clock port to the gate cluster (trunk and delay buffers)
     - 2.6 ns
   * - Gate to partition clock pin
     - 0.9 ns
   * - Inside the partition
     - 1.2 ns
   * - Total at each flop and SRAM clock pin
     - 4.7 ns nominal

The window of 4.4 to 5.0 ns must hold with 5% OCV. A late arrival, 1.05
times the nominal delay, must stay at or under 5.0 ns. The nominal delay is
then at most 5.0 / 1.05 = 4.76 ns. An early arrival, 0.95 times nominal, must
stay at or over 4.4 ns, which makes the nominal delay at least 4.4 / 0.95 =
4.63 ns. Each sink must therefore lie between 4.63 and 4.76 ns nominal, a
spread of 0.13 ns, and the budget's 4.7 ns sits in the middle. The four
partitions share one internal tree. The top balances its four branches to
the partitions' clock pins, and it builds the GH and ungated trees to the
partition's measured internal latency.

Skew is measured the same way, late against early, with credit only for the
trunk that all sinks share. Two sinks at the ends of the nominal spread
give 1.05 x 4.76 - 0.95 x 4.63 = 0.60 ns. The shared trunk of 2.6 ns carries
2.6 x (1.05 - 0.95) = 0.26 ns of that, which the credit removes. The skew is
then about 0.34 ns against the limit of 0.6 ns.

``wr_gate`` is registered in ``wr_port`` at the first edge after it rises.
That register is the gate request, and it reaches the gate enables in the
same cycle. The gated clocks pulse from the second edge on, and the banks
take the first written bit then. All five gates share one enable, the OR of
three registers: the gate request, the register read request from
``reg_master`` and a hold bit. The hold bit stays set while any of these is
true: a write range is outstanding, a search runs, a partition is not idle,
the merger holds a record, or a read is open. Once none has been true at two
consecutive edges the hold bit clears and the gates close. The gates
therefore close only after the range queue is empty and all records have
been accepted on the grading stream, at least 4,096 bit times after the last
written bit whatever the delays. A core-side register read waits until the
gates have been open at two edges before it uses them.

The enable timing is the reason the delay sits in the trunk. The enable
leaves a leaf flop at about 4.7 ns and must reach a gate whose next clock
arrives at 8.333 + 2.7 = 11.0 ns, which leaves about 6.3 ns. After the setup
uncertainty, OCV on the unshared clock paths, the flop's clock-to-output
delay and the gate's own setup, about 5 ns remain at the slow corner for the
OR and the wire to the cluster. The enable cannot change before the leaf's
clock, 2.0 ns after the gate's, which leaves over 1 ns for hold at both
corners. Had the gates sat at the root, the enable would lose most of the
4.7 ns instead.
In ``shift``, ``scan_en`` drives the gates' test enables, and the enables are
still timed against the propagated clock, with no exception.

``clk_ring`` clocks only the ring side of ``ring_node``, at the north-west
corner, and its tree is built to the same insertion delay window with a skew
of 0.8 ns or less. Each crossing uses ``sync_2ff``, bounded by one
``clk_core`` period (``set_max_delay`` 8.0 ns with the hold check removed).
Configuration crosses as a snapshot on a four-phase request and acknowledge
handshake. The ring side copies its registers, the pending ``REACQ`` bits and
any core read address into a holding register when it raises the request,
and the core side copies that into its shadow and acknowledges. The holding
register and the shadow have no reset, and only the request and acknowledge
flags do. A reset on either side therefore cannot tear a transfer. A
snapshot lands between two edges, and all units use the new values from the
next edge on.


Resets
------

Each domain has its own ``rst_sync`` (two flops, asserted asynchronously and
released on its clock). All ``clk_core`` flops, the partitions' included,
take the synchronized core reset on their asynchronous reset pins, and all
``clk_ring`` flops the synchronized ring reset. The holding register and the
shadow are the only flops without a reset. Each side passes its own
in-reset state to the other through ``sync_2ff``, and a side that waits for a
partner in reset returns to idle.

A ``clk_core`` reset alone clears the indices, the range queue, acquisition,
coefficients, segments, log pointers, the merger and the gate control, so the
gates close. The SRAMs keep their contents. No history bit is used before it
is written again, because a bit is used only inside a write range. The log
keeps its old entries, and the integration notes say which entries firmware
reads after a reset. The ring side sees the core in reset, drops any handshake
in progress and answers a waiting core read with SLVERR. After its release the
core side asks for a snapshot and treats every track as disabled until it
lands.

A ``clk_ring`` reset alone returns the ring-side registers to their reset
values, drops any frame and clears the ring-side flags. The core side sees
the ring in reset, leaves any handshake and keeps running on its shadow.
When the ring side leaves reset the core side asks for a snapshot, which
brings the reset values. All tracks are then disabled and lose their
acquisition until firmware writes the configuration again.

The minimum length of a reset must let the partner see it and let a
handshake in flight return to idle before the reset ends. A crossing takes
at most three cycles of the receiving clock (up to one to catch the change
and two synchronizer stages). The worst case is a ``clk_core`` reset seen by
the ``clk_ring`` side:

.. list-table:: Minimum reset length
   :header-rows: 1
   :widths: 64 36

   * - Step
     - Worst case
   * - Partner sees the in-reset state (3 ``clk_ring`` cycles)
     - 120 ns
   * - One four-phase handshake, two crossings each way
       (6 ``clk_ring`` and 6 ``clk_core`` cycles)
     - 290 ns
   * - Total
     - 410 ns

We round this up to 16 ``clk_ring`` cycles (640 ns) for each reset, alone
or together, which leaves about 230 ns of margin. Both clocks must run while
a reset is held. The bench applies each reset at this length, alone and
together, from a random state and in each cycle of a handshake.


Scan
----

Scan chains are cut by clock domain and hold at most 500 flops each. No chain
ends on a synchronizer's first stage. Each partition has eight chains, about
400 flops each, brought to the top ports. The top has sixteen ``clk_core``
chains of at most 408 flops, since its first placement held 6,468 flops
rather than the 4,000 planned, and one ``clk_ring`` chain of 442 flops for
the ring side of ``ring_node``. The numbering of the 49 chains is in the
interface specification, section Ports.

In ``shift`` both clocks run at 25 MHz. ``scan_en`` is the test enable of
all five clock gates, which lets the gated flops shift with the rest, and in
``scan_mode`` the reset synchronizers pass the reset ports straight through.
The RTL drives the scan outputs low, and the chains are stitched in the
layout.


Floorplan
---------

The outline is about 2.5:1 with the long side south. The four partitions sit
in a row along the south edge, above the ``rd_port`` strip. Each partition
takes its 64 sample bits straight from below, and no sample crosses a
channel. Above them runs a horizontal channel, and above that the eight
history SRAMs stand in four columns, one column above each partition with
that partition's tracks.

.. list-table:: Regions of the top
   :header-rows: 1
   :widths: 34 66

   * - Region
     - Contents
   * - South strip, full width
     - ``rd_port``'s port registers, each under its partition.
   * - Partition row
     - ``u_part0`` to ``u_part3``, west to east, with 30 um channels
       between them.
   * - Horizontal channel above the partitions
     - The clock gate cluster at the middle, clock branches, records, the
       register bus and the partitions' configuration.
   * - Bank column p, above partition p
     - Bank 2p in the upper row in R0 and bank 2p+1 in the lower row in MX,
       so the pins of both face a middle channel.
   * - Middle channel of a column, about 40 um
     - Only the registers at the SRAM pins and their hold padding.
   * - Gap of about 170 um beside each column
     - The packing and streaming logic. The known bits of the partition run
       straight down through it.
   * - West end
     - ``wr_port``, ``rec_merge``, ``gate_ctl``'s request logic and
       ``reg_master``, next to the formatter and grading pins.
   * - North-west corner
     - ``ring_node``.

.. list-table:: Pin sides of the top
   :header-rows: 1
   :widths: 40 60

   * - Ports
     - Edge
   * - Read channel
     - South, each sample above its partition
   * - Write formatter and grading stream
     - West
   * - Register ring
     - North, west half
   * - Clocks, resets and test
     - North, ``clk_core`` at the middle of the edge

Inside a partition the log SRAM lies along the north edge in R0, pins facing
the logic. The eight channels are vertical slices, each above its sample
pins on the south edge, where the samples enter with their valid and
position bits (75 pins). The other ports of the partition, about 200 pins
(known bits with their qualifiers, track state and flush, records, lost and
idle, configuration, register bus, clock, reset and scan), sit on Metal2 and
Metal4 in the strip left free beside the log SRAM at the north-west corner.

Utilization at start is the standard-cell area after synthesis and scan over
the core area less the macro and partition footprints with their halos. The
halos are 5 um on the SRAM edges without pins, and the pin edges face their
channels. The sizes below come from the estimates and are recomputed from
the first synthesis, which decides the partition's aspect and the die.

Partition. At 54%, the estimated 345,000 um2 of cells need 639,000 um2 of
free core. The log SRAM is 784.48 x 118.78 um, and with its halos it takes
about 98,000 um2. The core is then about 0.74 mm2 and the partition about
0.76 mm2 with its edge margin. We start from 857 x 887 um. The partition
cannot be narrower than the log SRAM with its halos (794 um), and the width
beyond that leaves the strip for the pins at the north-west corner.

Top. At 52%, the estimated 350,000 um2 of the top's cells need 673,000 um2
of free core. The four partitions take 3.04 mm2 and the eight history SRAMs
(685.49 x 219.77 um each) about 1.25 mm2 with their halos, which gives
4.96 mm2. The die of 3,560 x 1,440 um has 5.13 mm2, and the rest, about
0.16 mm2, is the channels between the partitions and the margin around the
core. The ratio is 2.47:1.

Across, the four partitions and three channels take 4 x 857 + 3 x 30 =
3,518 um, which leaves 21 um on each side of the die. Beside each bank
column, 857 - 685 = 172 um of the partition's width is left for the packing
and streaming logic. Up the column, the stack has 1,440 - 887 - 2 x 220 =
113 um left for the margins, the ``rd_port`` strip, the horizontal channel
and the middle channel. Those need about 102 um, which leaves about 11 um. The
check is tight, and it is repeated on the first synthesis and the first
placement.

Signals route on Metal1 to Metal5 at both levels.


Power grid
----------

The partition grid uses Metal1 rails, Metal5 and TopMetal1. Metal5 stripes
run over the log SRAM's Metal4 supply pins, and the partition's supply pins
are on TopMetal1. The top grid uses TopMetal1 and TopMetal2, with TopMetal2
alone over the partitions, where it joins their TopMetal1 pins, and Metal5
stripes over each history SRAM's Metal4 supply pins. TopMetal2 lines
wider than 5 um keep 5 um of spacing wherever they run side by side for over
50 um, in straps and rings too, and we measure that on the layout ourselves.

The static IR drop limit of 3% per rail is shared out, because the drops of
the two levels add. The partition is measured from its TopMetal1 pins to its
cells and gets 2.0%. The top is measured from the block's TopMetal2 pins to
the partitions' pins and its own cells and SRAMs, and gets 1.0%. The
partitions take the larger share because they hold 72,000 of the 83,000
cells and feed them down through Metal5 and TopMetal1, while the top carries
its share on the two thick top metals.


Sizes
-----

.. list-table:: Size estimates
   :header-rows: 1
   :widths: 12 18 14 12 14 30

   * - Level
     - Cells, first estimate
     - Cells, corrected plan
     - Flops
     - SRAMs
     - Synthesis
   * - ``rwv_part``
     - 18,000 (about 345,000 um2)
     - 18,000
     - about 3,200
     - 1 log SRAM
     - 25,228 cells, 3,748 flops, 452,980 um2 after scan (release 1.1;
       26,642 at release 1.0 with the record merge, 25,724 at RTL freeze)
   * - ``rwv_top``
     - 11,000 (about 350,000 um2)
     - about 37,000
     - about 4,000
     - 8 history SRAMs
     - 39,167 cells (2,649 of them buffers), 6,952 flops
   * - Whole block
     - 4 x 18,000 + 11,000 = 83,000
     - 4 x 18,000 + 37,000 = 109,000
     - about 17,000
     - 12
     - 140,079 cells, 21,944 flops

The locked cell figures of the sign-off limits are ceilings at twice the
plan, because synthesis settings alone move the count by half: 36,000 for
the partition and, since RTL freeze, 74,000 for the top. The first estimate
of the top, 11,000 cells, left out the history banks' word buffers and the
correlator's lag sums, so the top's plan was corrected to about 37,000 cells
at RTL freeze; nothing was cut or padded to meet either figure. The
utilization targets and the die area, fixed at RTL freeze, hold the
floorplan. Each synthesis reports its cell counts against the plan.

``IN_TAPS`` moves the size most. Each in-track tap adds a 14-bit coefficient,
its update and a term of the prediction sum to each of the 32 channels.
Throughput does not depend on it. The first synthesis of the partition, at
the slow corner and 8.333 ns, gave 28,056 cells and 4,013 flops with five
taps and 24,653 cells and 3,765 flops with three, so ``IN_TAPS`` is 3, the
accepted value nearest the estimate. Giving each channel its own copies of
the window advance count and the read select for timing brought the partition
to the 25,724 cells above.

Both levels stay well over their estimates, and we correct the planned size
to the synthesized figures rather than cut function. In the partition about
46% of the area is flops: each channel holds its coefficients, its
three-stage pipeline and its segment sums, and the ten known-bit windows sit
beside them. At the top the history banks keep 96 flops of word buffers and
packing for each track, each with a load enable, and the correlator's 32
lags each need a 19-bit sum and its adder. The partition's logic cells
(25,054 at RTL freeze) lie inside the sign-off ceiling of 1.5 times the locked 36,000. The
top's 36,516 logic cells (buffers and ties aside) lie inside the corrected
ceiling of 74,000.

At least 90% of the ``clk_core`` flops and every SRAM clock pin must stand
behind a regional gate. The partitions hold about 4 x 3,200 = 12,800 flops
and the banks and correlator another 3,000. About 15,800 of some 16,800 to
17,000 flops are then gated, 93 to 94%. The ungated flops, about 1,000, are the
port registers, ``gate_ctl``, ``reg_master``, ``rec_merge`` and the core side
of ``ring_node``, which must run while the gates are closed. They could grow
to about 1,700 before the share fell under 90%. The log SRAMs are behind
their partitions' gates and both clock pins of each history SRAM are behind
GH.

.. list-table:: Figures recomputed from the first synthesis
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - From the estimates
     - First synthesis
   * - Partition outline
     - 857 x 887 um
     - 988.80 x 967.68 um, 53.9% at the start
   * - Die
     - 3,560 x 1,440 um
     - 4,065.60 x 1,640.52 um (2.48:1), 51.8% at the start
   * - Column stack height left
     - 113 um
     - 145.5 um for the horizontal channel
   * - Gated flop share
     - 93 to 94%
     - 95.8% (flop counts of the synthesized netlists)


Rewrite count
-------------

Firmware needs the number of segments flagged for rewrite without draining
the grading stream. ``REWRITE_COUNT`` at 0x010E is a core-side status
register, whose behaviour at the ports is given in the interface
specification, section Registers. It came in release 1.2 as a functional ECO
on release 1.1's routed top, and from release 1.3 on it is part of the RTL.

The counter stands beside ``rec_merge``, on the ungated ``clk_core`` branch,
and is reset by ``rst_core_n`` through its synchronizer. ``grade_ready``
arrives 4.6 ns after the clock, too late for a 16-bit increment in the same
cycle, so one flop registers that the merger's output register held a record
with bit 58 set while ``grade_ready`` was high, and the 16-bit total adds it
at the next edge. The count given out is the total plus that registered
record, which is the number accepted up to the last edge. ``reg_master``
decodes 0x010E in the decode cycle, as it does STATUS and GATE_CLOSE, and
loads the count into its read-data register, so a read returns the count as
it stood after the previous edge and never opens the gates.

We chose a free-running count over a clear-on-read one. A ``rst_ring_n`` in
the middle of a core-side read drops the ring frame after the clk_core side
has answered. A count cleared by that read would lose every record counted
up to it, while a free-running count only needs the read repeated.

The register adds 17 ungated flops, which lower the gated share by less
than 0.1 of a point.
