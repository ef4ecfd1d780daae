Top: clock trees built toward sign-off's parasitics, and a short ECO
=====================================================================

Runs top-19 to top-28, on 8 cores (top-24 on 6), with the partition of the
record merge (part-9 to part-11, one layout). The clock trees of top-18 had been balanced on the
placement's estimates, which sign-off's extraction read 0.5 to 0.7 ns later,
and 24 ECO rounds with 4,256 delay cells then pulled them into the window.
The aim here was a tree whose own timing agrees with sign-off's, so that the
ECO stays a short last step.

Where the estimates went wrong
------------------------------

On top-18's routed tree, before its ECO, the history tree's latest sink read
4.838 ns nominal on the placement's estimates, 5.078 ns on the global routes'
and 5.288 ns on sign-off's extraction (the ungated tree 4.825, 4.843 and
5.009 ns). Net by net, the wire delay of the upper tree nets (driver pin to
load pin) came out 1.5 to 3 times the global routes' estimate, for example
0.243 against 0.151 ns on ``clknet_1_0_0_clock_history``. These are the long
nets of the two trees that spread over the die and route through its crowded
channels, with 20 ohm vias at every change of layer. The branches to the
partitions, short runs of large buffers, read within 0.1 ns.

What was tried
--------------

* top-19: the trunk and branches on a non-default rule at twice the width
  and spacing, the tree builder's rule on every level above the leaves, the
  upper tree nets held to Metal4 and Metal5, and the global router's
  adjustment on those layers lowered from 0.3 to 0.15. Global routing then
  read 7,655 tracks over instead of 17,674, but detailed routing ended with
  496 violations and the final report stopped on 299 shorts at the read data
  of ``u_bank5``. The adjustment went back to 0.3. The global router also
  dropped the wide rule from 141 nets in crowded places (GRT-0273).
* top-20 to top-22: the trees balanced to 0.35 ns under the aim after the
  tree step and brought up to it on the global routes' parasitics. The first
  two stopped on a delay cell that overlapped a branch buffer made larger
  after legalizing (DPL-0033). top-22 routed clean, but sign-off's
  extraction still read the history and ungated trees 0.34 and 0.40 ns later
  than the global routes had, and the late sinks of the history tree rose by
  0.28 ns when the new delay cells were legalized in the crowded middle
  channels. Its ECO stopped on a delay cell that had been put in front of an
  antenna diode; diodes are no sinks now.
* top-23: one balancing after the tree step, with each region's sinks
  carrying the gap that sign-off's extraction measured against the placement's
  estimates on top-22 (history 0.63 ns, ungated 0.79, clk_ring 0.10, the
  partitions -0.05 to 0.10). The gap itself moved with the tree: top-23's
  trees came out 0.41 ns (history) and 0.47 ns (ungated) early, the
  partitions 0.05 to 0.17 ns late.
* top-24: top-23's gaps. Most regions came within 0.04 to 0.10 ns, the
  ungated tree 0.15 ns late, but with both edges of the window reached in
  the same region the ECO padded hundreds of single sinks (734 changes in
  its fourth round), put a single-drive buffer in front of an SRAM clock pin
  that legalization took far from it (a 1.2 ns edge, 6.02 ns of insertion
  delay), and did not converge. It was stopped by hand.
* top-25 and top-26: top-24's gaps, with the trees aimed 0.15 ns under the
  ECO's aim, so that the ECO adds delay high up in each tree, and only
  four-drive buffers in front of sinks. In top-25 the ECO's what-if timing
  of a smaller branch buffer read only the cell's own output, and a branch
  buffer of ``u_part0`` made single-drive came out 0.19 ns later than timed;
  top-25 was stopped by hand. The what-if sizes are now read at the outputs
  of the cells that the changed cell drives. top-26, on the same tree,
  converged in five rounds.

Sign-off latency after the tree build
-------------------------------------

Latest sink of each region, late, slow corner, 5% OCV, as the project's
clock report reads the routed top before any ECO round (``r0.clocks.txt``),
against what the balancing aimed at (4.68 ns nominal is 4.914 ns late):

.. list-table::
   :header-rows: 1

   * - Region
     - top-18
     - top-22
     - top-23
   * - G0 / G1 / G2 / G3
     - 5.097 / 4.930 / 5.069 / 4.982
     - 5.066 / 4.991 / 4.995 / 4.887
     - 5.006 / 4.991 / 5.074 / 5.131
   * - GH
     - 5.550
     - 5.485
     - 4.537
   * - ungated
     - 5.257
     - 5.591
     - 4.456
   * - clk_ring
     - 5.038
     - 4.970
     - 5.088
   * - clk_core skew
     - 0.990
     - 1.066
     - 1.089

Up to top-23 the tree's own timing did not come within 30 ps of sign-off's
in any region that mattered: the gap of the two large trees depends on the
delay cells that the balancing puts into them and on where legalization
takes those cells. With the settled gaps (top-25 and top-26, the same
tree), the balancing's own figure and sign-off's latest sink, both nominal:

.. list-table:: Latest sink, balancing's estimate with its gap against sign-off's extraction, top-26
   :header-rows: 1

   * - Region
     - Balancing
     - Sign-off
     - Difference
   * - G0 / G1 / G2 / G3
     - 4.571 / 4.570 / 4.535 / 4.571
     - 4.582 / 4.548 / 4.481 / 4.501
     - +11 / -22 / -54 / -70 ps
   * - GH
     - 4.583
     - 4.568
     - -15 ps
   * - ungated
     - 4.592
     - 4.489
     - -103 ps
   * - clk_ring
     - 4.653
     - 4.627
     - -26 ps

Four regions are within 30 ps; G2, G3 and the ungated tree are not.

The ECO
-------

The ECO's rounds now keep delay cells off clock pins (in front of a sink the
last cell is a buffer), never change or take out a cell that the round
before changed or put in, and run the load step in every round. A repair of
setup, hold, slew, capacitance and fanout on a new extraction follows the
rounds, in the functional mode and then in scan shift, and its changed nets
are routed again.

On top-23 the rounds ended at the fifth with the clock report passing and
nothing left to change: 118 cells put in, 25 taken out and 74 changed over
five rounds (against 4,256, 111 and 145 in 24 rounds on top-18), and three
drivers made larger for their loads.

::

   round 0: 98 clock and 3 load changes; clock report FAIL
   round 1: 38 clock and 0 load changes; clock report FAIL
   round 2: 41 clock and 0 load changes; clock report FAIL
   round 3: 31 clock and 0 load changes; clock report FAIL
   round 4: 5 clock and 0 load changes; clock report FAIL
   round 5: 0 clock and 0 load changes; clock report PASS

   round 5, func, slow corner, flat through both levels
   region     sinks srams early min  late max      skew  credit
   G0          3826     1     4.445     4.972     0.132   0.395
   G1          3826     1     4.413     4.937     0.132   0.391
   G2          3826     1     4.451     4.979     0.132   0.395
   G3          3826     1     4.423     4.948     0.132   0.393
   GH          5598    16     4.404     4.997     0.263   0.330
   ungated      933     0     4.411     4.994     0.308   0.276
   clk_ring     442     0     4.440     4.986     0.142   0.403
   clk_core skew 0.437 ns ... limit 0.6

   final repair (eco_repair.tcl), on the extraction of round 5
   func before: setup -3.458 ns, hold 0.095 ns, 4 slew, 0 load and 0 fanout faults
   func after, on estimates for the new nets: setup 0.043 ns, hold 0.110 ns, 0 slew, 0 load and 0 fanout faults
   shift before: setup 5.752 ns, hold -0.216 ns, 0 slew, 0 load and 0 fanout faults
   shift after, on estimates for the new nets: setup 5.752 ns, hold 0.110 ns, 0 slew, 0 load and 0 fanout faults

The setup miss before the repair comes from the rounds moving the history
and ungated trees by up to 0.5 ns against each other; the scan-shift hold
miss is the removal of ``rst_ring_n`` at its own synchronizer, which only
scan shift times.

Sign-off on top-23 (``signoff run signoff/rwv_top.toml``, stopped by hand in
its DRC): slack, electrical, frozen, equivalence and the RTL comparison
passed; clocks failed on 14 register clock pins at up to 158.55 ps against
150 at the typical corner, behind leaf buffers that the ECO had made
single-drive (``clkbuf_leaf_484_clock_history``, seven sinks, 0.249 ns of
slew at the slow corner). The ECO now makes no tree buffer behind more than
two sinks a single-drive one. LVS stopped because that partition copy had
no sign-off run of its own.

top-26's ECO, from trees 0.1 to 0.2 ns early:

::

   round 0: 140 clock and 10 load changes; clock report FAIL
   round 1: 57 clock and 1 load changes; clock report FAIL
   round 2: 69 clock and 0 load changes; clock report FAIL
   round 3: 6 clock and 0 load changes; clock report FAIL
   round 4: 2 clock and 0 load changes; clock report FAIL
   round 5: 0 clock and 0 load changes; clock report PASS
   round 5: G0 4.971, G1 4.949, G2 4.964, G3 4.982, GH 4.995, ungated 4.989,
            clk_ring 4.949 ns late at most; clk_core skew 0.437 ns

   func before: setup -0.278 ns, hold 0.025 ns, 0 slew, 1 load and 0 fanout faults
   func after, on estimates for the new nets: setup 0.032 ns, hold 0.135 ns, 0 slew, 0 load and 0 fanout faults
   shift before: setup 5.719 ns, hold -0.209 ns, 0 slew, 1 load and 0 fanout faults
   shift after, on estimates for the new nets: setup 5.719 ns, hold 0.128 ns, 0 slew, 0 load and 0 fanout faults

top-27 and top-28 are the tops of ``make signoff`` on commits 807567b and
6cf9527. Both built the same trees and ECO rounds as top-26, round for round
(the flow repeats itself with the thread count pinned). They differ in the
repair after the rounds, which top-28 ran until both modes were clean
(``top-signoff.rst``). The routing of that repair moved one ungated sink from
4.989 to 5.002 ns, so the stage now reads the clock report again after the
repair and, where it fails, runs the rounds and the repair once more.
