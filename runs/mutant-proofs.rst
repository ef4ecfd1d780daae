Partition: proofs on the three surviving mutants
================================================

The partition's mutant draw of release 1.0 leaves three mutants alive (the
README, Known weaknesses). Our reading of the RTL said that none of them can
be seen at the ports of ``rwv_top``. We have now proved that with
SymbiYosys, in five proofs. Each mutant gets a miter of ``rwv_part`` against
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
reads. We took this from the RTL of ``rwv_top`` and did not prove it.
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

What is not covered
-------------------

* The wiring of ``rwv_top`` between the partitions, ``gate_ctl`` and
  ``reg_master``, read from the RTL as above.
* The clock gate cell, taken to give the same gated clock for the same
  enable, clock and test enable.
* The contents of the two log memories at power-up, taken to be the same.
  A mutant is compared with the design it came from, from the same state.
* Scan shift. The partition's scan ports have no function in the RTL, and
  they are free inputs of the miters like the others.
