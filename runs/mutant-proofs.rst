Partition: proofs on the three surviving mutants
================================================

The partition's mutant draw of release 1.0 leaves three mutants alive (the
README, Known weaknesses). Our reading of the RTL said that none of them can
be seen at the ports of ``rwv_top``. We have now proved that with
SymbiYosys, in five proofs, and release 1.2 adds a query of the top's
netlists and three proofs on its patched RTL. Each mutant gets a miter of ``rwv_part`` against
a copy of it that carries the mutant, and where a mutant does change a port
of the partition, the unit of the top that reads that port gets a miter of
its own. ``make formal`` runs the five and ``make formal-case`` runs each of
them on a wrong variant, which must fail.

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 14 12

   * - Proof
     - Statement
     - Engine
     - Time
     - Result
   * - ``part_line58``
     - ``chan_made[7]`` stuck at 1 in the take's choice (``rec_log.sv`` line
       58). Every port of the partition agrees with the original in every
       cycle.
     - smtbmc z3, k-induction
     - 241 s
     - PASS
   * - ``part_line563``
     - ``rec_full`` stuck at 0 in the busy term of channel 5
       (``lms_chan.sv`` line 563 of release 1.0). Every port but ``idle``
       agrees. The two ``idle`` outputs differ only in single cycles, in
       which the mutant is idle and the original is not. Each such cycle
       follows a cycle without reset in which neither copy was idle, and
       the next cycle has neither copy idle unless a reset comes between.
     - smtbmc z3, k-induction
     - 262 s
     - PASS
   * - ``part_line212``
     - ``fetch_stage[2]`` stuck at 1 as the condition of the fetch branch,
       in the logic of ``reg_rdata`` only (``rec_log.sv`` line 212). Every
       port but ``reg_rdata`` agrees, and ``reg_rdata`` agrees in every cycle
       in which ``reg_ack`` is high.
     - smtbmc z3, k-induction
     - 256 s
     - PASS
   * - ``gate_ctl``
     - Fed idle inputs that differ as ``part_line563`` allows, in any of
       the four partitions, two copies of ``gate_ctl`` keep the same gate
       enable, ``gates_open`` and ``gate_close_index``. A partition that was
       not idle in a cycle without reset has the enable high in the next
       cycle.
     - abc pdr
     - 1 s
     - PASS
   * - ``reg_master``
     - Given partition read data that differ only in lanes whose
       acknowledge is low, two copies of ``reg_master`` keep every output
       the same.
     - abc pdr
     - 1 s
     - PASS

The figures are from ``make -j3 formal`` and ``make -j3 formal-case`` on the
working tree of 2026-12-26 (commit 6d2bd2a, whose RTL is that of 2546127,
with the flush stages, lookback and coefficient select kept once for all
channels). The same run with ``FORMAL_RTL`` set to a copy of release 1.0's
RTL (9ca7dd6), on which the sign-off command drew the mutants, gave PASS for
all five as well, in 199, 265, 242, 1 and 1 s.

How the partition miters are built
----------------------------------

The mutant copy is made at build time. The mutant's sed script in
``tests/cases`` changes the RTL file, and ``formal/mutant_names.sed`` renames
the copy's modules so that both copies elaborate together. The run stops if
a sed script changes nothing. Both copies get the same inputs, every one of
them free in every cycle, except that the reset is asserted in the first
cycle, as at power-up (the specification, Resets). After that the reset too
is free, so the proofs cover a reset of any length at any cycle.

The log SRAM is cut out. Both copies read one free 64-bit value as the
macro's output, and the miter asserts that both give the macro the same
enable, write and address in every cycle and the same write data whenever
they write. The kit's model of the macro reads only when enabled without
write, writes only when enabled with write, and ignores its data input
otherwise. Two real memories that start with the same contents would
therefore return the same data. Nothing of the channels' datapath is cut, so
the 24-bit energy sums are in the cone, and the proofs run on z3.

The induction needs to know that both copies are in the same state. The miter
asserts that every register of the partition agrees in both copies, except
those that the mutant changes, which get properties of their own. The list
is taken from the elaborated original partition at build time (484 of the
486 registers for ``part_line58``, 485 for the others), so it follows the
RTL. Being assertions, these are proved like the rest. With them,
k-induction of depth 1 closes.

The engine line is ``smtbmc --unroll z3 -- --noincr``. With z3 in its
incremental mode, the induction step of ``part_line58`` had not finished
after 25 minutes. Solving each step afresh lets z3 substitute the equal
registers before it bit-blasts, and the step then takes about 4 minutes.
Log lines of ``part_line58``::

    engine_0.basecase: Status returned by engine for basecase: pass
    engine_0.induction: ##   0:03:52  Status: passed
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

``part_line563`` and ``part_line212`` end the same way, with the induction
step passing at 4:14 and 4:07.

The mutants and what each proof needs
-------------------------------------

``part_line58``. The take is the lowest channel that holds a record after the
edge. With ``chan_made[7]`` stuck at 1, the mutant takes channel 7 where the
original takes nothing, that is when no channel holds a record. Its own
properties say that ``chan_take`` agrees in channels 0 to 6 and differs in
channel 7 only while ``chan_full`` is 0, and that ``mem_wdata`` agrees
whenever ``mem_wr`` is high. A take of an empty channel changes nothing in
the channel, and the record that it selects goes into ``mem_wdata`` in a
cycle without a write, so the macro ignores it. Every port of the partition
agrees, so the top sees no difference.

``part_line563``. The miter adds three strengthening assertions: the log
takes the lowest full channel, both copies are not idle wherever the
channels' busy terms differ, and where the idle outputs differ the log holds
a record (``unsent`` is not 0). In the cycle in which channel 5's waiting
record is its only busy term, the log takes it, so ``unsent`` rises at the
next edge and both copies are busy again. The cycle before was busy in both,
since the record was made there or a lower channel was taken there.

``gate_ctl``. A partition runs on its gated clock, so its idle output can
hold for several ``clk_core`` cycles. The proof's second property closes that
gap. The partition's idle was 0 in the cycle before the one that differs, so
the enable is high in the differing cycle and the partition gets the next
edge. A differing idle therefore lasts exactly one ``clk_core`` cycle, and
``gate_ctl`` sees the pattern that ``part_line563`` proves. Gates close only
after two consecutive quiet edges, and the single quiet edge of the mutant
is followed by a busy one, so the mutant copy's ``quiet`` bit is set for one
cycle and cleared again while ``hold`` stays set. The gate cells get the same
enable, ``clk_core`` and ``scan_en``, so the gated clocks are the same.

``reg_master``. A partition answers with ``reg_rdata`` and ``reg_ack``
registered, so their values hold between its edges and the property of
``part_line212`` holds in every ``clk_core`` cycle. ``reg_master`` copies
the lane of the target partition into ``core_rdata`` only in the cycle in
which that partition's acknowledge is high.

In ``rwv_top``, a partition's ``idle`` goes only to ``gate_ctl`` and its
``reg_rdata`` only to its lane of ``part_rdata``, which only ``reg_master``
reads. A query of the top's synthesized netlist shows this (below).
Everything else in the top sees the same values from both, so by induction
over the cycles the top's ports agree.

Wrong variants
--------------

``make formal-case`` runs each proof on a wrong variant and passes only if
each ends FAIL. The partition cases run the miter in BMC, to depth 11, 6 and
4, and go on after the first failing assertion, so that the record shows
where the difference reaches the ports.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Proof
     - Variant
     - Counterexample
   * - ``part_line58``
     - ``chan_made[6]`` stuck at 1 in the take's choice
       (``rec_log.line58_channel6_mutant.sed``)
     - FAIL in 142 s. After the reset, two samples with several tracks
       unverified, and a flush. At step 7 channel 7 holds the only record
       and the variant takes the empty channel 6. At step 8 the log is
       written with channel 6's empty record register instead of channel 7's
       record (``trace2.vcd``), and at step 10 ``reg_rdata`` differs at the
       port. The take's own property fails first, at step 2.
   * - ``part_line563``
     - ``unverified_1`` stuck at 0 in the busy term of channel 5
       (``lms_chan.unverified_busy_mutant.sed``)
     - FAIL in 31 s. One unverified sample on channel 5 right after the
       reset. At step 3 the variant is idle after a cycle in which both
       copies were idle (``trace1.vcd``).
   * - ``part_line212``
     - ``fetch_stage[2]`` stuck at 1 in the whole fetch branch
       (``rec_log.fetch_condition_mutant.sed``)
     - FAIL in 21 s. With no register request at all, ``reg_ack`` rises at
       step 2.
   * - ``gate_ctl``
     - Gates that close after one quiet edge
       (``gate_ctl.one_quiet_edge.sed``)
     - FAIL in under 1 s. Partitions 2 and 3 busy for one cycle, then their
       mutant idle is 1 for one cycle while the merger is idle. The variant
       closes the mutant copy's gates at the next edge, and the enables
       differ at step 3.
   * - ``reg_master``
     - An answer that does not wait for the acknowledge
       (``reg_master.data_without_ack.sed``)
     - FAIL in 1 s. A read of a log entry of partition 0. With the gates
       open at two edges the request goes out, and the variant answers in
       the next cycle with the acknowledge low, so ``core_rdata`` differs at
       step 5.

On release 1.0's RTL the five variants failed as well, at the same first
steps. There the first case's run reached the log write at step 8 but not
the port within its depth.

We also checked the sed scripts once by hand against the sign-off command's
own mutant netlist of the release 1.0 draw, with the mutant selected (1, 18
and 92). A miter of each against our mutant copy of release 1.0, with the
log SRAM's pins cut out, was proved equivalent by ABC's ``dprove`` in about 2
s, and the same netlist against the unmutated RTL was found not equivalent.
That check uses the sign-off command's working files and is not part of
``make formal``.

The links in the top, and release 1.2
-------------------------------------

The proofs of ``gate_ctl`` and ``reg_master`` cover the top only if a
partition's ``idle`` reaches nothing but ``gate_ctl`` and its
``reg_rdata`` nothing but ``reg_master``. We first took that from the RTL
of ``rwv_top``. A query of the top's synthesized netlist now shows it.
yosys reads the kit's Liberty with the cells' functions, so that a flop or
latch is told from a gate, and the history SRAMs, the clock gate cells and
the partition stay black boxes. From each bit of each pin the query
follows the net through gates only, and every cell that reads the cone is
an end. Each of the 68 pin bits (``idle`` and 16 bits of ``reg_rdata`` of
four partitions) must end on at least one register, and only on
registers of its own unit, with no top port in the cone. A missing or
unconnected pin, a bit tied to a constant or shared with another bit, or
an end that is not a register fails it. Each ``idle`` reaches 18
registers of ``gate_ctl`` (``hold``, ``quiet`` and the 16 bits of
``gate_close_index``), and bit k of each ``reg_rdata`` reaches only
``core_rdata[k]`` of ``reg_master``. The query runs on release 1.1's
netlist (``connectivity``) and on that of release 1.2's patched RTL
(``connectivity_eco``). Run by hand on 1.1's final routed netlist of the
top (after its clock and load ECO, with scan and clock tree cells), it
gave PASS as well, in 28 s.

Release 1.2 changes ``reg_master``, so its proof runs again on the
patched RTL (``reg_master_eco``). The miter connects the inputs that both
copies share by name, and its ``rewrite_count`` input is unread on
release 1.1's ``reg_master``, so one miter serves both. The statement is
the same, and both copies read the same count. ``rewrite_count`` proves
the new counter in the patched ``rec_merge`` against the register's
definition. It starts from any state, with no reset forced, so a count of
0xFFFF is one edge away. That covers the wrap, which a bench run would
need 65,535 flagged records to reach.

.. list-table::
   :header-rows: 1
   :widths: 16 48 14 10 12

   * - Proof
     - Statement
     - Engine
     - Time
     - Result
   * - ``connectivity``
     - In release 1.1's synthesized top, each partition's ``idle`` reaches
       only registers of ``gate_ctl`` and each bit of its ``reg_rdata``
       only registers of ``reg_master``, through gates.
     - yosys query
     - 15 s
     - PASS
   * - ``connectivity_eco``
     - The same in the top synthesized from release 1.2's patched RTL.
     - yosys query
     - 15 s
     - PASS
   * - ``reg_master_eco``
     - The statement of ``reg_master`` on the patched ``reg_master``,
       with the count as one more shared input.
     - abc pdr
     - 2 s
     - PASS
   * - ``rewrite_count``
     - From any state, ``rst_core_n`` low gives a count of 0, and so does
       the edge after it. Otherwise the count goes up by one, modulo
       2^16, after each edge at which ``grade_valid``, ``grade_ready`` and
       ``grade_data`` bit 58 are high, and holds after every other edge.
       From 0xFFFF it goes to 0.
     - abc pdr
     - 1 s
     - PASS

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Proof
     - Variant
     - Counterexample
   * - ``connectivity``
     - A netlist copy in which ``u_part2``'s ``idle`` also drives the data
       input of ``u_rec_merge.turn[0]`` and bit 9 of ``u_part1``'s
       ``reg_rdata`` that of ``u_ring_node.cfg_thr_e[0]``
       (``rwv_top.partition_pins_elsewhere.py``)
     - FAIL in 14 s, with exactly these two pin bits named and the
       register that each reaches. The same copy of the ECO's netlist
       fails the same way (``connectivity_eco_case``).
   * - ``reg_master_eco``
     - An answer that does not wait for the acknowledge
       (``reg_master.data_without_ack.sed``, as for release 1.1)
     - FAIL in 2 s. ``core_rdata`` differs at step 5, as on release 1.1.
   * - ``rewrite_count``
     - A count that stops at 0xFFFF
       (``rec_merge.count_saturates.sed``)
     - FAIL in 1 s. The count is 0xFFFF and a flagged record is accepted
       at step 0, and at step 1 the count is still 0xFFFF.

The figures are from ``make -j2 -k formal formal-case`` on the working
tree of 2026-12-26 (commit ff254f2 with the ECO's patch). The first five
proofs and cases gave the same results as above, in 278, 328, 336, 0 and
2 s and 198, 41, 29, 1 and 1 s.

``make synth-top eco-synth THREADS=4`` and then ``make -k formal
formal-case THREADS=4`` ran again on commit 58b9f4a, with an empty build
folder, as the last check before release 1.2. Every proof passed and every
case failed, as required::

    part_line58: PASS in 284 s (smtbmc --unroll z3 -- --noincr)
    part_line563: PASS in 332 s (smtbmc --unroll z3 -- --noincr)
    part_line212: PASS in 343 s (smtbmc --unroll z3 -- --noincr)
    gate_ctl: PASS in 1 s (abc pdr)
    reg_master: PASS in 1 s (abc pdr)
    connectivity: PASS in 15 s (query of build/top/synth.v, 68 pin bits reach only registers of their own unit)
    connectivity_eco: PASS in 15 s (query of build/eco/synth/synth.v, 68 pin bits reach only registers of their own unit)
    reg_master_eco: PASS in 1 s (abc pdr)
    rewrite_count: PASS in 1 s (abc pdr)
    reg_master_count: PASS in 1 s (abc pdr)
    part_line58_case: FAIL in 218 s (smtbmc --keep-going --unroll z3 -- --noincr)
    part_line563_case: FAIL in 51 s (smtbmc --keep-going --unroll z3 -- --noincr)
    part_line212_case: FAIL in 29 s (smtbmc --keep-going --unroll z3 -- --noincr)
    gate_ctl_case: FAIL in 1 s (abc pdr)
    reg_master_case: FAIL in 2 s (abc pdr)
    connectivity_case: FAIL in 16 s (query of build/top/synth.v, 2 findings over 68 pin bits)
    connectivity_eco_case: FAIL in 17 s (query of build/eco/synth/synth.v, 2 findings over 68 pin bits)
    reg_master_eco_case: FAIL in 1 s (abc pdr)
    rewrite_count_case: FAIL in 2 s (abc pdr)
    reg_master_count_case: FAIL in 1 s (abc pdr)

REWRITE_COUNT read path
-----------------------

The bench reaches counts of about 628, so bits 10 to 15 of a REWRITE_COUNT
answer are never seen at 1 in simulation. The proof ``reg_master_count``
covers them on the patched ``reg_master`` of release 1.2, from any state of
its registers and with every input free. It takes a decode of 0x010E to be
an edge at which ``rst_n`` is high, ``core_req`` is high, ``core_addr`` is
0x010E and no answer from a partition or the correlator completes (not
``waiting`` together with the acknowledge of the unit in ``target_corr``
and ``target_index``). After a read decode, the next cycle has ``core_ack``
high, ``core_resp`` OKAY and ``core_rdata`` equal to ``rewrite_count`` as
it stood in the decode cycle, on all 16 bits. After a write decode it has
``core_ack`` high, SLVERR and ``core_rdata`` 0. In both cases ``open_req``
keeps its value, so the decode never raises it. The proof ran on abc pdr
with z3 for the counterexample. Its wrong variant
(``reg_master.count_bit12_dropped.sed``) clears bit 12 of the answer, and
the run fails at step 1 after a read at step 0 with a count of 0x1000,
answered as 0. The result lines of ``make formal-run-reg_master_count
formal-run-reg_master_count_case`` were::

    reg_master_count: PASS in 1 s (abc pdr)
    reg_master_count_case: FAIL in 1 s (abc pdr)

The proof does not cover the counter itself, which ``rewrite_count``
proves, nor the wiring of the count from ``rec_merge`` to ``reg_master``
and of the answer through ``ring_node`` and across to clk_ring, nor the
netlist. It leaves out an edge at which a pending answer completes, because
that answer then wins. The ring node raises ``core_req`` only while no
access is outstanding, which we read in its RTL but did not prove. It also
leaves out a cycle after the decode in which ``rst_n`` is low, since the
reset clears the answer at once.

Release 1.3
-----------

With the rewrite count in the RTL, ``make formal`` reads ``rtl/`` and the
top's synthesized netlist for every proof, and the proofs and the query
that release 1.2 ran on the patched copies are the same runs as the
others. On the RTL of commit cde862d, whose RTL is that of release 1.3,
``make formal`` and then ``make formal-case`` printed::

    part_line58: PASS in 291 s (smtbmc --unroll z3 -- --noincr)
    part_line563: PASS in 317 s (smtbmc --unroll z3 -- --noincr)
    part_line212: PASS in 316 s (smtbmc --unroll z3 -- --noincr)
    gate_ctl: PASS in 1 s (abc pdr)
    reg_master: PASS in 1 s (abc pdr)
    connectivity: PASS in 15 s (query of build/top/synth.v, 68 pin bits reach only registers of their own unit)
    rewrite_count: PASS in 0 s (abc pdr)
    reg_master_count: PASS in 1 s (abc pdr)

    part_line58_case: FAIL in 192 s (smtbmc --keep-going --unroll z3 -- --noincr)
    part_line563_case: FAIL in 46 s (smtbmc --keep-going --unroll z3 -- --noincr)
    part_line212_case: FAIL in 28 s (smtbmc --keep-going --unroll z3 -- --noincr)
    gate_ctl_case: FAIL in 1 s (abc pdr)
    reg_master_case: FAIL in 1 s (abc pdr)
    connectivity_case: FAIL in 16 s (query of build/top/synth.v, 2 findings over 68 pin bits)
    rewrite_count_case: FAIL in 1 s (abc pdr)
    reg_master_count_case: FAIL in 1 s (abc pdr)

The same two targets, run again in the clean clone of the release commit
3ad4f2d after its ``make signoff``, gave the same verdicts
(``runs/release-1.3.rst``).

What is not covered
-------------------

* The query shows where the pins go, not what the logic does with them.
  It names a register's unit by the prefix of its instance name in the
  netlist (``u_gate_ctl.``, ``u_reg_master.``). A register that lost its
  prefix would fail the query, never pass it.
* ``rewrite_count`` covers ``rec_merge`` alone and ``reg_master_count``
  ``reg_master`` alone. That the counter's grading signals are the top's
  ports and that its count reaches ``reg_master`` rest on the RTL and the
  bench.
* The clock gate cell, taken to give the same gated clock for the same
  enable, clock and test enable.
* The contents of the two log memories at power-up, taken to be the same.
  A mutant is compared with the design it came from, from the same state.
* Scan shift. The partition's scan ports have no function in the RTL, and
  they are free inputs of the miters like the others.

Release 1.4
-----------

Release 1.4 changes only the correlator, so the proofs and the query run
as in release 1.3, on the new top's synthesized netlist. In a clean clone
of 63773d5, after its ``make signoff``, ``make formal`` and then ``make
formal-case`` printed::

    part_line58: PASS in 200 s (smtbmc --unroll z3 -- --noincr)
    part_line563: PASS in 232 s (smtbmc --unroll z3 -- --noincr)
    part_line212: PASS in 209 s (smtbmc --unroll z3 -- --noincr)
    gate_ctl: PASS in 0 s (abc pdr)
    reg_master: PASS in 1 s (abc pdr)
    connectivity: PASS in 11 s (query of build/top/synth.v, 68 pin bits reach only registers of their own unit)
    rewrite_count: PASS in 0 s (abc pdr)
    reg_master_count: PASS in 1 s (abc pdr)

    part_line58_case: FAIL in 123 s (smtbmc --keep-going --unroll z3 -- --noincr)
    part_line563_case: FAIL in 27 s (smtbmc --keep-going --unroll z3 -- --noincr)
    part_line212_case: FAIL in 17 s (smtbmc --keep-going --unroll z3 -- --noincr)
    gate_ctl_case: FAIL in 1 s (abc pdr)
    reg_master_case: FAIL in 1 s (abc pdr)
    connectivity_case: FAIL in 10 s (query of build/top/synth.v, 2 findings over 68 pin bits)
    rewrite_count_case: FAIL in 1 s (abc pdr)
    reg_master_count_case: FAIL in 1 s (abc pdr)

The top's draw on release 1.4 catches 30 of 30 and 20 of 20. Its control
draw had left mutant 90 alive on the RTL of commit 4b186b1 (``u_bank2``
checking the neighbour of the track whose delay is on the bus):
``test=workload``, which caught it in release 1.3, no longer does once the
acquisition follows the run rule. ``test=acquire`` now finds track 10
again 32 times beside its acquired neighbours, one edge later against the
read slots in each round, and fails with the mutant on (``BENCH FAIL (2
errors)``, records of track 11).


Release 1.5
-----------

Release 1.5 changes the correlator, the write port and the banks of the
top, so the proofs and the query run as before, on the new top's
synthesized netlist. In a clean clone of 9f53490, after its ``make
signoff``, ``make formal`` and then ``make formal-case`` printed::

    part_line58: PASS in 217 s (smtbmc --unroll z3 -- --noincr)
    part_line563: PASS in 238 s (smtbmc --unroll z3 -- --noincr)
    part_line212: PASS in 237 s (smtbmc --unroll z3 -- --noincr)
    gate_ctl: PASS in 0 s (abc pdr)
    reg_master: PASS in 1 s (abc pdr)
    connectivity: PASS in 12 s (query of build/top/synth.v, 68 pin bits reach only registers of their own unit)
    rewrite_count: PASS in 1 s (abc pdr)
    reg_master_count: PASS in 0 s (abc pdr)

    part_line58_case: FAIL in 137 s (smtbmc --keep-going --unroll z3 -- --noincr)
    part_line563_case: FAIL in 28 s (smtbmc --keep-going --unroll z3 -- --noincr)
    part_line212_case: FAIL in 18 s (smtbmc --keep-going --unroll z3 -- --noincr)
    gate_ctl_case: FAIL in 0 s (abc pdr)
    reg_master_case: FAIL in 1 s (abc pdr)
    connectivity_case: FAIL in 12 s (query of build/top/synth.v, 2 findings over 68 pin bits)
    rewrite_count_case: FAIL in 0 s (abc pdr)
    reg_master_count_case: FAIL in 1 s (abc pdr)

The top's synthesized netlist of 888a454 is that of 9f53490 byte for byte.
The partition keeps its three survivors, and the top's draw catches 30 of
30 and 20 of 20 in ``make signoff`` of 888a454.
