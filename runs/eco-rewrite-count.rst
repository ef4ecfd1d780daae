Release 1.2: the rewrite count as a functional ECO
==================================================

Release 1.2 adds ``REWRITE_COUNT`` at 0x010E (the specification, section
Release 1.2: rewrite count). Release 1.1 is frozen, so the change goes into
1.1's final routed top as a script stage (``make eco``,
``flow/eco/eco_stage.sh``), with the RTL and bench changes as patches in
``eco/``. These are the runs that shaped the stage, eco-1 to eco-10, all on
the layouts of part-20 and top-38, whose routed DEFs are release 1.1's byte
for byte. Sign-off's figures of the result are at the end.

The stage
---------

The patched RTL is synthesized with the base's script and settings (39,368
cells, 6,974 registers). ``function_patch.py`` takes from that netlist the
fan-in cones of the 17 new registers (``u_rec_merge.flagged_taken`` and
``flagged_total``) and of ``reg_master``'s 18 read-data and response
registers, down to registers, macro pins and ports: 236 cells. The cones
are copied into 1.1's final database, the changed registers' data pins move
to them, and the gates of the old cones that nothing else reads are
removed. The new flops get three leaf buffers of their own and join the
nearest top chain, and the new cells are placed with every start cell
locked. The repair then runs on placement estimates for the new nets and,
after routing, on sign-off's extraction in both modes, with every start
cell dont_touch and locked. Where the clock report fails after it, the
base's clock rounds run, then the repair once more.

What the runs found
-------------------

eco-1 ran the first patch, in which the count rose at the edge that
accepted a flagged record. ``grade_ready`` arrives 4.6 ns after the clock,
and synthesis fed it into the 16-bit increment as its carry, so the path
from the port crossed 15 gates; the repair stopped at -0.615 ns::

   grade_ready (in)            9.592
   eco_cell38606/Y (nand3_1)  10.026
   ...
   rewrite_count[14]/D        13.074   required 12.473   slack -0.601

The patch now registers the acceptance in one flop and adds it at the next
edge, and the count given out adds that flop back, so the read still sees
every record accepted up to the edge before its decode. The same run
showed that the layout tool's own extraction reads the top's gated trees
about 45 ps later than sign-off's OpenRCX, so the stage extracts with
OpenROAD, as the base's ECO does.

In eco-2 the new leaves hung on a branch 846 um from the flops, chosen by
arrival alone, and the new flops came 0.94 ns past the window. From eco-3
on the branch is chosen within 150 um of the flops, and the new flops are
placed in a block beside ``u_rec_merge.grade_valid``: placed at the mean of
their pins, they had followed the read data's long nets up to 1.3 mm away.

eco-3 routed the copied cones unbuffered (-23 ns), and the repair on the
routed layout set the far ends apart rather than mending them (-9.49 ns
after three passes). A repair on placement estimates now runs before the
first route.

In eco-4 the new wires slowed a start path by coupling, from +0.233 to
-0.221 ns (``u_wr_port.leave_delay[32]`` to ``u_bank0.kb_qual[3]``), and no
start net could be buffered. The repair on the routed layout may now buffer
start signal nets: a buffer is a new cell and moves no start cell. eco-5
let the repair on placement estimates do the same and added 1,008 cells,
so that repair keeps to the new and changed nets.

eco-6 met setup and hold, but G0 to G3 ended up to 3 ps past 5.0 ns. The
rerouted read-data nets of ``u_part2`` run past the clock gates, and the
gates' outputs took 2 to 3 fF more. The base's clock rounds then changed 4,
153 and 196 tree cells, because a buffer made larger right behind the
gate of G0 came out 110 ps slower, its rerouted output net twice as heavy
(27 to 53 fF, seen again in eco-7), and the run was stopped. From eco-7 on,
each start signal is read from the copy behind the start's own buffers that
lies nearest to the changed registers, and a new cell that reads a start net
takes the place of the removed cells that read it, so that the long nets
keep their loads and nearly their routes. The regions then ended at most
6 ps past the window, and the rounds brought them inside with four to six
resized tree cells.

eco-7's netlist could not be read by sign-off, since a leaf buffer and its
net had one name. In eco-8 sign-off's frozen check found two start cells
pushed one site aside by the repair's own legalizing, so the ECO's repairs
now lock every start cell before they begin. In eco-9 sign-off found 46
nets without parasitics, because the new flops' names left their brackets
unescaped where the database escapes them, and ``grade_ready`` meeting the
new logic with no buffer, because the port's antenna diode hid its port
buffer from the patch. Both were mended for eco-10.

eco-10 is the stage as it stands. After its first repair G0 to G3 ended
past 5.0 ns again by a few ps, and two clock rounds resized five tree cells
(``clock_part0_1``, ``clock_part1_1``, ``clock_part1_2``, ``clock_part2_1``
and ``clock_pad24860``). The stage took 8.4 minutes with the synthesis of
the patched RTL, against 27 minutes for 1.1's top from its synthesized
netlist to its final GDS in its release run (top-39).

.. list-table:: The ECO's runs
   :header-rows: 1
   :widths: 10 50 20 20

   * - Run
     - Change
     - Setup after repair
     - Clock report
   * - eco-1
     - first patch, count at the accepting edge
     - -0.615 ns
     - FAIL
   * - eco-2
     - registered acceptance, OpenRCX extraction
     - -0.18 ns
     - FAIL (new flops 5.944 ns)
   * - eco-3
     - new flops beside their unit, branch within 150 um
     - -9.49 ns
     - not reached
   * - eco-4
     - repair on placement estimates first
     - -0.221 ns (a start path)
     - not reached
   * - eco-5
     - start nets free in the first repair too
     - stopped
     - 
   * - eco-6
     - start nets free in the repair on the routed layout
     - +0.026 ns
     - FAIL, rounds stopped
   * - eco-7
     - nearest buffered copies, inherited places
     - +0.009 ns
     - PASS after 4 rounds
   * - eco-8
     - leaf nets renamed
     - +0.009 ns
     - PASS after 4 rounds
   * - eco-9
     - start cells locked in the repairs
     - +0.007 ns
     - PASS after 1 round
   * - eco-10
     - new flops named as the database names registers, port buffer kept
     - +0.013 ns
     - PASS after 2 rounds

Sign-off of the ECO'd top
-------------------------

``signoff run signoff/rwv_top_eco.toml -j 10 --record`` on eco-10, with the
bench patch's power-up (below), gave SIGNOFF PASS in 45
minutes (DRC 2,708 s). From its output::

   PASS  bench        16 of 16 items passed, 63 s
   PASS  equiv        6 of 6 items passed, 135 s
   PASS  electrical   19 of 19 items passed, 148 s
   PASS  slack        48 of 48 items passed, 151 s
   PASS  coverage     3 of 3 items passed, 258 s
   PASS  clocks       16 of 16 items passed, 303 s
   PASS  power        4 of 4 items passed, 349 s
   PASS  frozen       6 of 6 items passed, 357 s
   PASS  gatesim      24 of 24 items passed, 368 s
   PASS  ir           2 of 2 items passed, 525 s
   PASS  mutants      2 of 2 items passed, 744 s
   PASS  lvs          11 of 11 items passed, 802 s
   PASS  drc          3 of 3 items passed, 2708 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS rwv_top_eco: 31 passed; not applicable: rebuilt, faults, record

Setup is +0.013 ns and hold +0.125 ns in both modes at all corners, power
158.71 mW at the workload (1.1: 158.63 mW), and the drop 0.087% on VDD and
0.054% on VSS. The frozen check keeps the start's ports, pins, outline,
placement and clock tree with 168 and 25 listed exceptions, and its figures
lie inside the ECO's goals: 503 cells added (goal 510), 168 removed (230)
and 1,521 nets rerouted (2,000), with 5 tree cells resized and none moved.
The figures are recorded in ``runs/signoff.csv``.

The first sign-off run on eco-10 failed gate-level simulation from one of
its three random start states: every partition sent records from an
uncleared state right after reset. The partitions run there as RTL, whose
flops clear only on a falling edge of their reset, and the start had left
the core synchronizer's output low from time 0. The bench patch now gives
every reset a falling edge at power-up with ``scan_mode`` high
(``doc/design_review.rst``, Reset tests); the silicon clears on the level
and never had the fault.

What the ECO took
-----------------

.. list-table:: Start against the ECO'd top (eco-10; eco-11 of the release run gave the same figures)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (top-38)
     - Release 1.2 (eco-10)
   * - Cells added, removed, resized, moved
     - 
     - 503, 168, 5, 0
   * - Nets routed again
     - 
     - 1,521
   * - Placed cells, cell area
     - 55,833, 885,630 um2
     - 56,172, 890,310 um2
   * - Setup, hold (sign-off, both modes, all corners)
     - +0.058 ns, +0.116 ns
     - +0.013 ns, +0.125 ns
   * - Power at the workload
     - 158.63 mW
     - 158.71 mW
   * - Clock regions, early to late
     - 4.408 to 4.995 ns
     - 4.406 to 4.993 ns
   * - Gated share of clk_core flops
     - 20,574 of 21,507 (95.7%)
     - 20,574 of 21,524 (95.6%)
   * - Longest top scan chain
     - 408 flops
     - 425 flops (chain 34)
   * - Minutes of layout work
     - 27, synthesized netlist to final GDS (top-39)
     - 8.4, synthesis of the patch to final GDS (11 in eco-11)

What failed or went unchecked
-----------------------------

* The figures above come from the working build, whose routed DEFs of the
  partition and 1.1's top are release 1.1's byte for byte. ``make
  signoff`` from a clean checkout of 58b9f4a, release 1.2, gave the same
  figures in eco-11 (``runs/release-1.2.rst``), and the stage printed the
  same steps; eco-10's final DEF was not kept, so the two layouts were
  compared by their figures and the frozen exception list, not byte for
  byte.
* The clock margin of 30 ps inside the window stays missed on the ECO'd
  top, as on 1.1 (``make check-clock-margin``, listed in
  ``signoff/pending``).
* The plan kept every start cell of the tree. The clock rounds resized five
  of them, and the frozen check lists them.
* The plan had the repair size and buffer only new cells and nets. The
  repair on the routed layout may also buffer start signal nets (eco-4).
  No start cell is resized, moved or removed by it.
* The plan gave the new flops two leaf buffers. The registered acceptance
  makes 17 flops, so they have three, at most 8 flops each.
* The synthesis of the patched RTL depends on the paths of its sources: with
  every file taken from ``build/eco/src`` it gave 39,449 cells, and with the
  unchanged files from ``rtl/`` 39,368 (eco-10). ``make eco`` always uses
  the same paths, so it repeats.
* The three leaf buffers are ``sg13g2_buf_2``, and sign-off's clocks check
  reads the new flops' clock slew at 126 ps at the typical corner
  (``u_rec_merge.flagged_total[6]``), under the limit of 150 ps but twice
  the 61 ps of 1.1's worst clock pin. A larger leaf cell was not tried.
* The bench reaches counts up to 628, so bits 10 to 15 of the count are
  covered only by the proofs ``rewrite_count`` and ``reg_master_count``.
* The reasons given above for eco-1 to eco-8 were read in those runs' logs
  in the working build, which are not kept.
