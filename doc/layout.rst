Constraints, floorplan and scan
===============================

Both levels are synthesized ahead of the layout flow, and the flow takes
``rwv_part`` and then ``rwv_top`` through detailed placement. This note gives
the constraints by mode, the port budgets of the partition, the floorplan
figures and how they follow from the synthesized area, the scan chains and
the checks that hold the layout to them. ``make`` recomputes every figure, and
``build/floorplan.txt`` holds the latest outlines.

Constraints
-----------

Each level has one SDC for each mode, arranged by clock and then by
interface: ``constraints/rwv_top.func.sdc``, ``rwv_top.shift.sdc``,
``rwv_part.func.sdc`` and ``rwv_part.shift.sdc``. In ``func``, ``clk_core``
runs at 8.333 ns and ``clk_ring`` at 40 ns, and ``scan_mode`` and ``scan_en``
are held low. In ``shift`` both clocks run at 40 ns and both controls are
held high. Every file sets 5% derates early and late on cells and nets, a
setup uncertainty of 0.25 ns and a hold uncertainty of 0.05 ns, and counts
its port budgets from the mean clock arrival at the registers.

The crossings between ``clk_ring`` and ``clk_core`` are bounded to 8.0 ns
both ways with the clock latency ignored, and their hold checks are removed,
because every crossing passes ``sync_2ff`` or the handshake-held snapshot.
In ``func`` the reset ports get the same bound, since both resets assert
asynchronously and are released through ``rst_sync`` in their own domain. In
``shift`` ``scan_mode`` takes each reset around its synchronizer to every flop
of its domain, so the tester drives them like its other inputs: each is an
input on its own domain's shift clock with 2.0 ns of input delay, and
recovery and removal are timed at every flop. No other exception exists, so
the gate enables are timed against the propagated clock at each gate in both
modes.

The layout flow reads the ``func`` file and then frees ``scan_en``, so that
the shift paths from flop to flop get their hold repair
(``flow/scripts/scan_enable.tcl``). It leaves out the setup of the paths
that start at ``scan_en`` itself: both modes of sign-off hold ``scan_en``
constant, so neither times them, and timed at the functional clock they were
the worst paths of the placed top (-1.51 ns), on which the repairs strung
buffer chains. Their hold stays in. The ports of the top
follow the specification's limits. ``grade_ready`` arrives 4.6 ns after the
clock, and the scan ports get 2.0 ns each way.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

A partition port's budget is the time the top takes on the other side of the
pin: clock to output of the launching register (0.45 ns at the slow corner),
the wire to or from the partition at about 0.5 ns a millimetre with
repeaters, and 0.6 ns for the skew that the specification allows across the
``clk_core`` domain. The distances are the worst of the four copies on the
top floorplan below, which is ``u_part3`` for everything that comes from the
west end. The partition registers its inputs at once, so it needs little of
the rest, with one exception: the channels compute their energy limits from
the configuration in the same cycle, which needs 4.3 ns.

.. list-table:: Budgets of ``rwv_part``, counted from the mean clock arrival
   :header-rows: 1
   :widths: 30 28 14 14 14

   * - Ports
     - Other end and distance
     - Top's need
     - Budget
     - First placement
   * - ``smp_data``, ``smp_valid``, ``smp_pos`` (in)
     - ``rd_port`` strip below, 20 um
     - 1.1 ns
     - 1.5 ns
     - 0.74 ns
   * - ``kb_bit``, ``kb_qual``, ``kb_adv``, ``trk_acq``, ``trk_unver``, ``flush`` (in)
     - stream registers in the gaps of the own and the next column, 1.3 mm
     - 1.7 ns
     - 2.5 ns
     - 2.64 ns
   * - ``cfg_*`` (in)
     - ``ring_node`` shadow, north-west corner, 3.2 mm
     - 2.7 ns
     - 3.5 ns
     - 3.28 ns
   * - ``reg_req``, ``reg_addr``, ``rec_ready``, ``rst_n`` (in)
     - ``reg_master``, ``rec_merge`` and ``rst_sync`` at the west end, 3.2 mm
     - 2.7 ns and logic
     - 4.0 ns
     - 4.61 ns
   * - ``rec_data``, ``rec_valid``, ``reg_rdata``, ``reg_ack``, ``lost``, ``idle`` (out)
     - west end, 3.2 mm, and the merger's or master's input logic
     - 3.0 ns
     - 3.5 ns
     - met with 2.4 ns to spare
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - top scan ports and the ``scan_en`` tree
     - 
     - 3.5 ns
     - 

The last column is the latest arrival at the pins of any copy on the first
placement of the top, before any timing repair, with its RTL still in
progress. The stream and the west-end inputs still arrive late there, and
the top's timing repair has to bring them in.

Floorplan
---------

Utilization at the start is measured by ``flow/scripts/utilization.tcl`` on
the floorplan after the scan swap: the standard-cell area over the core less
the macros, the partitions and their halos. The sizing script,
``flow/scripts/size_floorplan.tcl``, takes the synthesized netlists, swaps
each flop for its scan twin (14.5 um\ :sup:`2` more) and counts one tie cell for
each tied pin, as the flow splits them. Until RTL freeze the sizing derived
the partition's height and the die from the synthesized areas. At RTL freeze
the outlines were fixed at what 54% and 52% gave on the synthesis of that
time, 988.80 x 967.68 um for the partition and 4,065.60 x 1,640.52 um for the
die, and they are now settings (``DIE_AREA`` and ``CORE_AREA`` in each level's
``config.mk``) that the specification's die-area goals hold. The sizing script
reports the utilization that each synthesis gives in them and fails when a
level goes over its target of 54% (partition) or 52% (top). The floorplan
check measures it again on the placed floorplan and fails over the target
or more than 1.5 points under it. The record merge that followed the design
review raised the partition's utilization at the start from 53.9% to 55.0%
in its fixed outline, which release 1.0 left as an open miss. Release 1.1
brought it to 53.35% (``runs/part-area.rst``): the partition is synthesized
with the longest search on cell sizes, and the channels share the registers
that each of them had kept a copy of.

.. list-table:: Figures from the estimates and from the first synthesis
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - From the estimates
     - First synthesis (``IN_TAPS`` = 3)
   * - Partition cells and flops
     - 18,000 and 3,200
     - 25,209 and 3,765
   * - Partition cell area after scan
     - 345,000 um\ :sup:`2`
     - 448,366 um\ :sup:`2`
   * - Partition outline
     - 857 x 887 um
     - 988.80 x 952.56 um
   * - Partition utilization at start
     - 54%
     - 53.7% measured
   * - Top cells and flops (own logic)
     - 11,000 and 4,000
     - 39,805 and 6,910 (RTL in progress)
   * - Top cell area after scan
     - 350,000 um\ :sup:`2`
     - 757,684 um\ :sup:`2`
   * - Die
     - 3,560 x 1,440 um
     - 4,065.60 x 1,625.40 um (2.50:1)
   * - Top utilization at start
     - 52%
     - 51.3% measured
   * - Horizontal channel
     - part of 113 um
     - 145.5 um
   * - Gap beside each bank column
     - 172 um
     - 293.3 um

The cell counts are synthesis's, without macros. The areas after scan add
the flow's split tie cells, which is why they count a few hundred cells more.

Partition. The cells need 448,366 / 0.54 = 830,300 um\ :sup:`2` of free core.
The log SRAM with the 5 um halo on its west edge takes 789.48 x 118.78 =
93,800 um\ :sup:`2`, because it sits in the north-east corner of the core and
its other edges have either the core boundary or the pins. That is
924,100 um\ :sup:`2` of core, 979.2 x 945.0 um, and with margins of 4.8 um
across and one row up and down the partition is 988.80 x 952.56 um.

Top. The top's cells need 757,684 / 0.52 = 1,457,100 um\ :sup:`2` of free core.
The partitions take 4 x 0.942 = 3.767 mm\ :sup:`2` and the eight banks with
their halos on three edges 8 x 695.49 x 224.77 = 1.251 mm\ :sup:`2`, so the core
has 6.48 mm\ :sup:`2`. Across, four partitions and three 30 um channels take
4,045.4 um, which leaves a core height of 1,602.7 um and a die of 4,065.60 x
1,625.40 um. Up the column, the ``rd_port`` strip takes 15.1 um, the
partitions 952.6 um, the two banks, their outer halos and the 40 um middle
channel 489.5 um, and the horizontal channel the remaining 145.5 um. The
channel carries every partition's records, register bus, lost and idle bits
and scan chains to the west end, about 380 wires at the west, which need
about 100 um on Metal3 and Metal5.

Soft blockages keep the placer's logic out of the three 30 um channels
between the partitions and out of both ends of each bank column's middle
channel, the first 120 um at the west end and the last 60 um at the east
end, while repair buffers may still go there. Every wire of a middle
channel leaves it at one of its ends, and the placer had packed bank
registers into them, some from the next column. Without the blockages at
the ends, the netlist of release 1.4 put 231 cells into the west end of
column 2's channel, and detailed routing stalled there at 1,580 violations
(``runs/release-1.4.rst``).

The partition is wider than planned because the top is twice its estimate:
at 857 um the die would come out at about 2:1. The pins that face the top,
about 205 of them, sit two to a track on Metal2 and Metal4 in the strip of
the north edge west of the log SRAM. The 64 sample pins lie under their
channel slices on the south edge, with ``smp_valid`` and ``smp_pos`` between
slices 3 and 4.

Each channel is fenced into its slice together with the known-bit window
of its own track, and the windows of tracks 8p-1 and 8p+8 go with channels
0 and 7. A fence also shuts out every cell that is not a member, so the
fences stop below a band under the log SRAM and leave 4 um between slices.
The band, together with the strip beside the SRAM, takes the other cells at
the partition's own density (44 um of band for 35,900 um\ :sup:`2`), so that
the fences are no fuller than the rest. The first routing showed why: with
the band at half density the fences were 60% full, and the upper third of
the slices asked global routing for more than it had. Synthesis keeps
``lms_chan`` as a module so that every cell of a channel carries its name.

The fences only guide the placement. Once the partition is placed they are
lifted, because the clock tree, the timing repairs and the antenna diodes
must stand next to the cells they serve, and a fence would push them out
into the gaps (the first run that kept them stopped with 1,987 sites short
after repair on the global routes).

Signals route on Metal2 to Metal5 at both levels. Metal1 carries the rails
and the cells' pins.

Power grid
~~~~~~~~~~

The partition has Metal1 rails, TopMetal1 straps of 4 um at a pitch of
50.4 um that are also its supply pins, and Metal5 straps of 2 um every 10 um
across the log SRAM's Metal4 supply pins, joined to the TopMetal1 straps
above. The top has the same rails and TopMetal1 straps between the
partitions, TopMetal2 straps of 4 um every 40 um across the whole die that
are its supply pins and land on the partitions' TopMetal1 pins, and Metal5
straps of 2 um every 30 um over each bank. At every 10 um, as over the log
SRAM, those straps took 40% of the Metal5 tracks over the banks, which the
top's signals need: global routing had 7.6% of the die over what detailed
routing can fill, and 6.0 to 6.3% with the wider pitch. No TopMetal2 line is wider than 5 um, so the 5 um spacing
that the kit asks of wider lines never applies; the rule is still measured
on the routed layout.

Scan
----

After the floorplan every flip-flop is swapped for its scan twin, with
``scan_en`` on its enable. After the first global placement the chains are
stitched by location: each clock's flops are cut into vertical stripes of
equal count, and each chain runs down the west half of its stripe and back up
the east half, so that both ends lie near the scan ports. A chain never ends
on a synchronizer's first stage, which is a flop whose data comes from another
clock or a reset synchronizer's first flop. The flow's repair then gives
``scan_en`` a buffer tree within the library's fanout of 8.

.. list-table:: Chains
   :header-rows: 1
   :widths: 30 20 25 25

   * - Level
     - Ports
     - Flops
     - Longest chain
   * - ``rwv_part``
     - 0 to 7
     - 3,765 on ``clk_core``
     - 471
   * - ``rwv_top``
     - 32 to 47
     - 6,468 on ``clk_core``
     - 405
   * - ``rwv_top``
     - 48
     - 442 on ``clk_ring``
     - 442

The top has 6,910 flops against the 4,000 planned, so ten ``clk_core``
chains would have held 647 flops each. It has sixteen, which keep every
chain under the limit of 500 with room for about 1,500 more flops.

Clock trees
-----------

The trees come from the project's own scripts around the flow's tree step.
``flow/rwv_part/clock.tcl`` and ``flow/rwv_top/clock.tcl`` build the trunks
and branches by hand before it and name the nets that the trees grow from
(``CTS_ARGS``). ``clock_balance.tcl`` of each level follows the tree step,
and the timing repair after it reads the constraints again
(``flow/scripts/post_cts.tcl``), so that the port budgets count from the
mean arrival of the built tree.

The tree builder keeps skew low between registers that share a path, but the
specification's window holds every flop and SRAM clock pin to one insertion
delay: 4.63 to 4.76 ns nominal at the slow corner, from the clock port
through the hierarchy. The constraints give each clock port a driving cell
(``sg13g2_buf_4``) for its input slew, and every arrival from the clock edge
carries that cell's delay, about 22 ps at the slow corner. The clock report
and the clock ECO's dump therefore take the port's own arrival off each
sink's, early from early and late from late.
``flow/scripts/clock_balance.tcl`` therefore measures the latest sink under
every branch and puts delay cells in front of the branches that lag, as high
up the tree as the delay is shared, each cell measured once it is in. A
branch takes the set of delay cells whose delays add up nearest to its lag,
chosen again after each cell. The smallest cell is 90 ps, so lags under that
stay, and the trees below the balanced branches keep the skew that the tree
builder left them (37 to 108 ps). The tree's own cells are fixed while the
delay cells are legalized among them, and legalizing still makes some
branches up to 76 ps later, which the top's goal allows for. All
estimates of the layout steps use the extraction rules
(``flow/scripts/estimates.tcl``). With the platform's plain wire values the
partition's tree read 0.1 ns slower at its earliest flops than the extracted
layout, and a tree balanced on them came out 150 ps wide.

Partition. The clock pin sits at the north-west corner. A trunk of buffers
every 200 um takes the clock to the middle of the flops, and the tree
builder grows the tree from there by delay alone. Grown from the pin, the
same tree clocked the south 200 to 400 ps later than the north.

Top. ``clk_core`` runs from its port at the middle of the north edge down the
gap between bank columns 1 and 2 to the cluster of the five clock gates in
the horizontal channel, with a buffer every 200 um. G0 to G3 drive buffered
branches to the partitions' clock pins. GH drives the tree of the history
banks, their SRAMs and the correlator, and an ungated buffer beside the
cluster drives the tree of the port registers, the west-end units and the
core side of ``ring_node``. The trunk and the branches to the partitions
route on a non-default rule of twice the width and spacing, and the tree
builder gives its own rule to every level above the leaves; the tree nets
above the leaves route on Metal4 and Metal5. The balancing aims the latest
sink of every branch at 4.68 ns nominal, 4.914 ns read late with the 1.05
derate, and counts the partition's clock pins with the partition's latest
internal delay from its slow view. A sink that needs delay gets a clock
buffer in front of it first, so that no delay cell drives a clock pin. The delay that every sink shares lands in the
common trunk, and the rest in front of the branches that are shorter than
the partition branches. The four partition branches are then matched by the
sizes of their chain buffers, which move one partition each, so that the
latest flop of every partition comes to 4.72 ns and its earliest, 73 ps
before, stays inside the window. ``clk_ring`` gets its own tree at the north-west
corner, brought to the same goal by delay cells at its root.

.. list-table:: Insertion delay after the tree's step, slow corner, nominal, on the placement's estimates
   :header-rows: 1
   :widths: 40 30 30

   * - Tree
     - Earliest sink
     - Latest sink
   * - ``rwv_part`` alone (routed and extracted)
     - 1.254 ns
     - 1.327 ns
   * - ``rwv_top`` clk_core, own sinks and partition pins with their delay
     - 4.630 ns
     - 4.757 ns
   * - ``rwv_top`` clk_ring
     - 4.647 ns
     - 4.712 ns

Routed and extracted as sign-off does it, the top's trees came out later and
wider than these estimates. The two large trees (history and ungated) spread
over the whole die and route through its crowded channels, so each region's
sinks now carry, in the balancing, the gap between the placement's estimates
and sign-off's extraction that the routed top showed (``::clock_gaps`` in
``flow/rwv_top/clock_balance.tcl``, settled over runs top-22 to top-24,
``runs/top-clock-build.rst``). Before that, the project's clock report read the late
insertion delay from 5.07 ns (G3) to 5.74 ns (ungated) at the slow corner,
and a clk_core skew of 1.05 ns (run top-11). Two causes were found. The
estimates follow the platform's extraction rules, while sign-off extracts
with the kit's own OpenRCX rules and, at the slow corner, with the wire
capacitance of the maximum RC corner, 12% over nominal; together these put
the top's long clock wires 0.3 to 0.5 ns later than any estimate of the
layout steps. And the routed wires of the top's trees cross the die through
its congested channels, with detours that no placement estimate sees. The
partition's tree, which is short, stayed within 25 ps of its estimate.

Clock and load ECO of the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's trees are therefore brought into the window on the routed
database, by a scripted stage after the flow's own routing (``make
route-top``; the rules are in the ``Makefile``). Each round:

1. extracts the layout as sign-off does (``flow/scripts/extract.tcl``:
   OpenRCX with the kit's rules, and the capacitance of each corner's RC);
2. times every load of every tree net on that extraction
   (``flow/rwv_top/clock_dump.tcl``), and runs the project's clock report on
   both levels flat, the partition's own netlist and extraction included;
3. chooses the changes (``flow/rwv_top/clock_decide.py``). While a sink lies
   more than 0.1 ns outside the window, delay cells come out of the late
   branches as high up the tree as all their sinks can spare it, and the early
   branches are padded again as high up as all their sinks need it. Closer in,
   each branch whose spread fits the window is moved as a whole by one change
   toward the middle of the window: a delay cell in or out, or a tree buffer
   or delay cell in another size or length. The dump times each of the latter
   before any is chosen: it puts every tree buffer and delay cell into each
   other size or length in turn and reads the arrival at its output on the
   same extraction, since a change of size keeps every wire. Estimated in
   their place, such changes went the wrong way where a larger buffer loaded
   a weak one, and the rounds flipped a branch back and forth. A branch that
   is too wide is left to its own loads. A late branch for which no change
   below it is found loses its pad even where the estimate puts it early,
   and the next round pads it again if it does come out early. At the far
   end of a long wire a pad's removal gains less than its own delay,
   because its load then takes the wire's slow edge (run top-46: 0.21 ns
   foreseen, 0.06 ns measured). The partitions' flops are placed
   where the flat report finds them;
4. in every round, after the clock changes, the drivers of signal nets over
   95% of the slew or load limit are made one size larger
   (``flow/rwv_top/electrical_decide.tcl``);
5. carries the changes out with every other cell locked, routes the touched
   nets again, checks the antennas and puts the fillers back
   (``flow/rwv_top/clock_apply.tcl``).

No round changes or takes out a cell that the round before changed or put
in, so a branch cannot flip between two states. A pad that the balancing or
a round put in stays removable whatever size a later round gives it. In front of a clock pin the
last cell is always a buffer, and no tree buffer behind more than two sinks
becomes a single-drive one, whose edge at the typical corner broke the
150 ps limit of the clock pins (run top-23). The rounds end when nothing is
left to change, or after 8. A repair of setup, hold, slew, capacitance and
fanout on a new extraction follows, with the trees left as they stand, in
the functional mode and then in scan shift (``flow/rwv_top/eco_repair.tcl``):
sizes, buffers and swaps of like pins only, so that the logic stays the
frozen netlist's. Its changed cells are legalized with every other cell
locked and their nets routed again. A pass repairs on estimates for the nets
it adds, so the repair runs again on the routed result until a pass finds
both modes clean, three passes at most: after the first, one path of top-27
came out 0.31 ns slower once routed (-0.238 ns), and the second closed it. The last database goes through the
flow's final report and GDS as the layout variant ``eco``, which sign-off
and the project's checks read. The
partition's views are written from the same extraction, so that the clock
delay inside the partition that the top balances against is the one the
flat report finds. The figures of the runs are in ``runs/top-clock-eco.rst``
(top-12 to top-18, the first form of the stage) and
``runs/top-clock-build.rst`` (top-19 on).

Functional ECO of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 added ``REWRITE_COUNT`` to the frozen release 1.1 as a
functional ECO on 1.1's final routed top, the database after its clock and
load ECO (``make eco``, ``flow/eco/``). From release 1.3 on the register is
part of the RTL and the top is built from it, so make no longer includes
this stage. Its scripts, the patches in ``eco/`` and its sign-off
configuration (``signoff/rwv_top_eco.toml``) stay in the tree and run in a
checkout of commit 58b9f4a, where make applies the patches to copies in
``build/eco/src``. The stage never rebuilt the top:

1. The patched RTL is synthesized with the base's script and settings
   (``make eco-synth``).
2. ``flow/eco/function_patch.py`` takes from that netlist the fan-in cones
   of the new registers and of ``reg_master``'s read-data and response
   registers, down to registers, macro pins and ports. Register names
   match the database; gate and net names do not.
3. ``flow/eco/function_eco.tcl`` copies the cones into the database, moves
   the changed registers' data pins to them and removes the gates of the
   old cones that nothing else reads. A cone reads each start signal from
   the copy behind the start's own buffers that lies nearest to the changed
   registers, and a new cell that reads a start net takes the place of the
   removed cells that read it. The long read-data nets from the partitions
   then keep their loads and nearly their routes. Placed anew, they ran past
   the clock gates and made the partitions' branches up to 28 ps later by
   coupling.
4. The new flops are placed in a block beside ``u_rec_merge.grade_valid``
   and get leaf buffers of their own, at most 8 flops each, on a branch net
   of the ungated tree within 150 um whose arrival on the start's extraction
   matches the input of that flop's own leaf. They join the nearest top
   ``clk_core`` chain after its nearest flop, and the stage writes the new
   chain lengths for the scan check.
5. The new cells are placed with every start cell locked, the repair runs
   on placement estimates for the new nets, and the touched nets are routed
   again.
6. ``flow/eco/eco_stage.sh`` then repairs setup, hold and the limits on
   sign-off's extraction in both modes (``flow/eco/eco_repair.tcl``), with
   every start cell dont_touch and locked and clock nets left alone. Signal
   nets of the start may take buffers, since the new wires slow some start
   paths by their coupling. Where the clock report fails after that, the
   base's clock rounds run, and the repair after them.
7. The result goes through the flow's final report and GDS as the layout
   variant ``function``, which the ECO's sign-off configuration
   (``signoff/rwv_top_eco.toml``), the project's checks and the hand-off
   views read.

The frozen check of that configuration keeps the start's ports, pins,
outline, placement and clock tree. Its exceptions, written by
``flow/eco/frozen_exceptions.py`` from the stage's lists, are the removed
gates, the new leaf buffers and flops, and the tree cells that the clock
rounds changed. ``runs/eco-rewrite-count.rst`` holds the runs that shaped
the stage.

Routing and views
-----------------

Both levels route their signals on Metal2 to Metal5, with the global-route
adjustment of 0.3 that the tracks on the cells' grid allow. Antennas are
repaired after global routing and again after detailed routing. Fill cells
are the plain fill cells only, since the decap cells break the kit's rule
M1.b.

The top routes on the partition's views. Its global routing leaves about
1% of the die over what the detailed router is reckoned to fill, in the
middle channels of the bank columns and beside columns 0 to 2, and the
detailed router closes it with no violation left (release 1.4, top-53). Three things were added
once the first routed top had been through sign-off:

* An antenna diode beside every input pin of the partitions, before global
  routing (``flow/rwv_top/pre_global_route.tcl``). The abstract says nothing
  of the gates behind those pins, so the router's own check passed nets
  that sign-off found at antenna ratios of up to 384 against 200.
* Margins for the repairs: 0.2 ns of hold and setup, and 20% of the slew and
  load limits. Sign-off read the routed top's fast-corner hold up to 0.17 ns
  worse and its slews up to 9% over where the flow's last estimates met
  them.
* The clock crossings of ``ring_node`` listed for sign-off: the handshake
  flags through ``sync_2ff``, the in-reset states, the holding register and
  the read answer as data qualified by the synchronized handshake, and the
  two reset ports.

Every input of the partition but the clock drives one buffer that stands
beside its pin (``flow/rwv_part/port_buffers.tcl``, after the scan chains
are stitched). Left to the placer, the port buffers went to their loads and
left up to 0.22 pF of wire on a pin. A Liberty view can only lump that
capacitance at the pin, and behind the top's small repeaters the top's view
then read hold at ``scan_in[22]`` 58 ps short of its layout. With the
buffers at the pins, no input pin is over 0.03 pF.

The routed partition then goes through an ECO stage like the top's
(``flow/rwv_part/eco_repair.tcl``): setup, hold and the limits are repaired
on sign-off's extraction in both modes, and a layout that is clean already
passes through unchanged. The flow's global-route estimates read long nets
light: a register read-back path to ``u_log.reg_rdata`` had 0.90 ns of slack
at global routing and missed by 0.05 ns at sign-off.

The top is placed at a density of 0.55. At 0.60 the placer packed the
mouths of the bank columns' middle channels, and detailed routing stalled
near 10,000 violations (``runs/port-buffers.rst``).

The partition's views for the top are written from its routed layout, each
corner in a session of its own (``flow/scripts/abstract.tcl``), from the
committed constraints without their ``set_driving_cell`` lines, so that the
model counts no driver of the slow library into its arcs. Each view is timed
on the extraction that sign-off makes, with that corner's capacitance
(``flow/scripts/extract.tcl``); with the layout tool's own extraction the slow
view's clock delay inside the partition read 75 ps short of the flat clock
report. The model carries that delay, which the top's balancing reads from
the slow view.

``make signoff`` rebuilds both levels from a clean checkout to GDS, runs the
sign-off command on the partition and then on the top, and then the
project's own checks. What stays open is listed, with its figure, in the
sign-off configuration's pending list, and the runs are recorded in
``runs/``.

Checks
------

The layout flow stops when a constraint matches nothing, when an endpoint is
unconstrained, an output has no delay or a register no clock, when a macro is
unplaced, off the manufacturing grid, outside the core or on another one, and
when a supply pin is unconnected or a supply net is not one grid. The
floorplan check, ``make check-floorplan``, holds both placed levels and the
flow's settings to the utilization targets, the halos and keep-outs, the pin
edges and layers, the macro orientations, each channel in its slice, the
partition row and its 30 um channels, the scan chains traced from
``scan_in`` to ``scan_out`` and the routing layers. ``make ci`` runs both
levels with these checks, the partition's equivalence check and sign-off's
early runs in about four minutes on 8 threads. Since the top is placed on the
views of the routed partition, CI routes the partition as well.

Each check was seen to fail once. The inputs are in ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Bad input and what stopped
   * - Constraint that matches nothing
     - ``rwv_part.misspelt_port.sdc``: the floorplan stage stops at ``get_ports smp_dat[*]``
   * - Unconstrained endpoint
     - ``rwv_part.output_without_delay.sdc``: ``check_setup`` stops the floorplan stage at ``idle``
   * - Illegal macro
     - ``rwv_part.log_sram_off_grid.tcl``: the macro check stops on the log SRAM 3 nm off the grid
   * - Unconnected supply
     - ``rwv_part.array_supply_open.tcl``: the supply check stops on the log SRAM's ``VDDARRAY!``
   * - Floorplan check
     - ``rwv_part.routing_above_metal5.mk``: routing allowed up to TopMetal1; the first placements also failed on chains of 502 and 647 flops
   * - Floorplan check, scan tracing through inverters
     - ``rwv_part.scan_odd_inverter.tcl`` on the placed partition: "scan chain 3 passes an odd number of inverters after 0 flops". The tracing follows inverters since the placement's setup repair left scan inputs behind inverter pairs (CI stopped on chains that seemed to end after 136 flops)
   * - Equivalence check
     - one NAND2 of the placed netlist changed to a NOR2: not equivalent, with the cell named
   * - Sign-off early run
     - a setup uncertainty of 0.20 ns: the ``sdc`` check fails
