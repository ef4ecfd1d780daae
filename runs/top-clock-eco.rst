Top: clock trees into the window, by an ECO on the routed layout
===================================================================

Runs top-12 to top-18 and part-8, on 8 cores. The routed top of top-11 met
setup and hold at sign-off, but the project's clock report read its trees
0.3 to 0.75 ns later than the placement's estimates on which they had been
balanced: late insertion delay up to 5.74 ns against 5.0, and a clk_core
skew of 1.05 ns against 0.6.

Placed timing (top-12, part-8)
------------------------------

The placed top's worst paths ran from ``scan_en`` into the scan enables of the
sample strip (-1.51 ns at detailed placement, ideal clocks), behind a chain of
buffers that the repairs had strung on the net. Both sign-off modes hold
``scan_en`` constant, so the layout now leaves out the setup of paths that
start there and keeps their hold. Placed, the top then read +0.53 ns, and
top-12 routed with no violation left and +0.65 ns in the flow's final report.

The partition placed with the same change read -0.75 ns, on the release of its
reset: placement had strung 625 buffers on the reset net, 18 of them in series
to the far flops. With those buffers taken out after global placement, so that
the next repair buffers the net by fanout, it read -0.46 ns, now on the step
size inputs into the coefficients; with a setup repair after detailed
placement, +0.57 ns (``3_place_timing.rpt``). part-8 took that partition to
GDS and sign-off:

::

   SIGNOFF PASS rwv_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   setup_slack_ns 0.574 (slow), hold_slack_ns 0.080 (fast), wire_length_um 1.51092e+06

The figures were recorded with ``--record`` (commit cd22251).

Why the trees came out late
---------------------------

The clock trees of top-11 were timed three ways at the slow corner, at every
top-level sink (nominal, latest sink):

.. list-table::
   :header-rows: 1

   * - Timing of top-11's routed tree
     - GH
     - ungated
   * - placement estimate (the balancing's own)
     - 4.765 ns
     - 4.772 ns
   * - the layout tool's extraction, platform rules
     - 4.945 ns
     - 5.172 ns
   * - the layout tool's extraction, the kit's OpenRCX rules
     - 5.170 ns
     - 5.338 ns
   * - sign-off's own parasitics
     - 5.276 ns
     - 5.470 ns

The rest of the gap was in sign-off's parasitics files: the slow corner's
carries ``*C_UNIT 1.12 PF``, the fast one's 0.88, the wire capacitance of the
maximum and minimum RC corners. ``flow/scripts/extract.tcl`` now extracts as
sign-off does, with that capacitance for each corner, and the partition's
views are timed on it.

The ECO
-------

``make route-top`` runs the ECO of ``doc/layout.rst`` (section Clock and
load ECO of the routed top) after the flow's routing. Its trials:

* top-13, on top-12 with the first extraction (nominal capacitance) and the
  old views: after nine rounds every top-level sink was inside the window, but
  the flat clock report put the partitions' flops 70 to 80 ps later than the
  views' clock tree path (late 5.041 to 5.064 ns). The views are now timed on
  sign-off's extraction, which moved that path 45 ps later; the flat report
  also corrects each partition's flops in the ECO's own rounds.
* top-14, new views, nominal capacitance: the clock report
  passed from the ninth round on. ``signoff run signoff/rwv_top.toml --only
  slack,electrical,clocks,antenna,routing`` on it: slack, clocks, antenna and
  routing passed (setup 0.213 ns, hold 0.108 ns); electrical failed on two
  slews (2.63 ns against 2.507) and two loads (323.8 fF against 300), which the
  layout tool's extraction put 11% lower. That led to the slow corner's
  capacitance in the extraction, and to the step that makes drivers larger.
* top-15, slow-corner capacitance: sixteen rounds did not converge. Rounds
  that moved whole regions again whenever a sink lay 30 ps outside undid the
  work below; regions now move only for sinks over 0.1 ns outside. Continued
  by hand, the rounds passed at the 18th.
* top-16: the partition's reset and placement steps tried at the top as
  well. Its placed timing rose to +0.685 ns, but detailed routing ended with
  violations and the final report stopped on 293 shorts (RCX-0577). The top
  takes neither step.
* top-17: the rounds ended at the limit of 16, one branch 57 ps late: a leaf
  buffer made larger behind a weak delay buffer had come out 58 ps later, not
  40 ps earlier as estimated. The dump now times every size and length of
  every tree buffer and delay cell on the extraction before any is chosen
  (about 16,000 changes in 45 s). Continued by hand with that, the clock
  report passed at the 23rd round, and no net was over 95% of a limit.

top-18: the committed layout
----------------------------

top-18 is the top of ``make signoff`` on commit cd22251, which rebuilt both
levels from the RTL; the partition is part-8 again, with the same figures. Its
ECO ran the full 24 rounds: three coarse rounds, a fine one, four coarse ones
after a fine round had thrown one branch 0.35 ns out, and sixteen fine ones.
From round 16 on, two cells flipped between two sizes each round, and the
report alternated between the two states below. In all, the rounds inserted
4,256 delay cells, took out 111 and changed the size or length of 145 cells.

::

   round 24 (the final layout), func, slow corner, flat through both levels
   region     sinks srams early min  late max      skew  credit
   G0          3826     1     4.422     4.961     0.147   0.391
   G1          3826     1     4.435     4.975     0.147   0.393
   G2          3826     1     4.417     4.956     0.147   0.391
   G3          3826     1     4.426     4.965     0.147   0.392
   GH          5598    16     4.372     4.995     0.390   0.233
   fault: GH: early insertion delay 4.372 ns at u_bank6.word_down[3]$_DFF_PP0_/CLK, under 4.4 ns
   ungated      933     0     4.405     5.004     0.337   0.262
   fault: ungated: late insertion delay 5.004 ns at u_rec_merge.grade_data[33]$_DFFE_PP0P_/CLK, over 5.0 ns
   clk_ring     442     0     4.439     4.961     0.114   0.408
   clk_core skew 0.551 ns ... limit 0.6
   clk_ring skew 0.114 ns ... limit 0.8

   round 17 (the other state)
   fault: GH: late insertion delay 5.006 ns at u_bank6.word_up[5]$_DFF_PP0_/CLK, over 5.0 ns
   fault: ungated: early insertion delay 4.397 ns at u_rec_merge.grade_data[50]$_DFFE_PP0P_/CLK, under 4.4 ns

So the skew limits are met and every region but two sits in the window; a
branch of GH is 28 ps early and one sink of the ungated tree 4 ps late
(signoff/pending, check-clocks). The two flipping cells were each timed
alone; chosen in the same round, each undid the other's branch. Not done yet:
keeping a timed change from being reversed the round after, as estimated
ones are, or timing the chosen changes together before they are carried out.
The first round of fine changes also threw one branch 0.35 ns out. Its
cause was not found; one that has not been checked is that cells made larger
were moved by legalization, which the what-if timing in place does not see.

The sign-off of top-18 is in ``top-signoff.rst``.
