Runs
====

Every layout run that decided something, in order. Setup and hold are the
worst slacks of the flow's own report at the last stage reached, slow and
fast corners together (after the tree's repair for runs that stopped at
global routing), unless a sign-off figure is given (marked S). TNS is the
setup's. Overflow is the global router's count
of tracks over the adjusted capacity, with the share of the die that asks
for more than detailed routing can fill. Area is the design area with the
macros, and its utilization of the core. The records beside this file give
the failing paths or report lines, the diagnosis, the fix and the figures
before and after.

.. list-table::
   :header-rows: 1
   :widths: 14 22 9 9 9 18 7 12

   * - Run
     - Stage reached
     - Setup ns
     - TNS ns
     - Hold ns
     - Overflow
     - DRC
     - Area um2
   * - part-1
     - global route, stopped
     - 0.29
     - 0.00
     - 0.09
     - 20,063 (14.1%)
     - 
     - 634,051 (67%)
   * - part-2
     - global route, stopped in repair
     - 0.01
     - 0.00
     - 0.10
     - 1,244 (1.1%)
     - 
     - 593,184 (63%)
   * - part-3
     - global route
     - 0.55
     - 0.00
     - 0.10
     - 67 (0.0%)
     - 
     - 579,645 (62%)
   * - part-4
     - GDS
     - 0.52
     - 0.00
     - 0.10
     - 61 (0.0%)
     - 0
     - 579,737 (62%)
   * - part-5
     - GDS, sign-off
     - 0.21 S
     - 0.00
     - 0.076 S
     - 83 (0.0%)
     - 0
     - 584,731 (62%)
   * - part-6
     - GDS, sign-off
     - 0.23 S
     - 0.00
     - 0.083 S
     - 70 (0.0%)
     - 0
     - 580,728 (62%)
   * - top-1
     - global route, stopped
     - 0.01
     - 0.00
     - 0.10
     - 60,293 (10.2%)
     - 
     - 5,866,761 (90%)
   * - top-2
     - global route, stopped
     - 0.09
     - 0.00
     - 0.10
     - 41,945 (9.3%)
     - 
     - 5,863,083 (90%)
   * - top-3
     - global route, stopped
     - 0.03
     - 0.00
     - 0.10
     - 37,738 (8.6%)
     - 
     - 5,867,385 (90%)
   * - top-4
     - global route with overflow allowed, repaired
     - -0.07
     - -8.97
     - 0.10
     - 38,172 (8.7%)
     - 
     - 5,893,262 (90%)

   * - top-5
     - global route, stopped
     - 0.02
     - 0.00
     - 0.10
     - 37,989 (7.6%)
     - 
     - 5,863,327 (90%)
   * - top-6
     - global route with overflow allowed, repaired
     - -0.20
     - -2.70
     - 0.10
     - 36,600 (6.3%)
     - 
     - 5,890,123 (90%)

   * - part-7 (``make signoff``)
     - GDS, sign-off PASS
     - 0.21 S
     - 0.00
     - 0.077 S
     - 71 (0.0%)
     - 0
     - 582,444 (62%)
   * - top-7 (``make signoff``)
     - global route, stopped
     - 0.04
     - 0.00
     - 0.10
     - 29,481 (3.6%)
     - 
     - 5,854,075 (90%)

   * - top-8
     - global route with overflow allowed, repaired
     - -0.17
     - -10.38
     - 0.10
     - 25,501 (3.0%)
     - 
     - 5,879,333 (90%)

   * - top-9 (``make signoff``)
     - routed, no GDS, sign-off
     - -0.240 S
     - -1.11 S
     - -0.071 S
     - 25,666 (3.1%)
     - 0
     - 5,878,041 (90%)
   * - top-10
     - GDS, sign-off stopped in DRC
     - -0.873 S
     - -1.66 S
     - met S
     - 21,450 (2.3%)
     - 0
     - 5,908,010 (90%)
   * - top-11 (``make signoff``)
     - GDS, sign-off
     - 0.258 S
     - 0.00
     - 0.104 S
     - 23,381 (2.6%)
     - 0
     - 5,914,937 (90%)
   * - part-8
     - GDS, sign-off PASS
     - 0.574 S
     - 0.00
     - 0.080 S
     - 15 (0.0%)
     - 0
     - 581,869 (62%)
   * - top-12
     - GDS
     - 0.65
     - 0.00
     - 
     - 25,916
     - 0
     - 
   * - top-13
     - clock ECO on top-12, 9 rounds
     - 
     - 
     - 
     - 
     - 0
     - 
   * - top-14
     - clock ECO, GDS, sign-off of some checks
     - 0.213 S
     - 0.00
     - 0.108 S
     - 
     - 0
     - 
   * - top-15
     - clock ECO, 16 rounds, not converged
     - 
     - 
     - 
     - 
     - 0
     - 
   * - top-16
     - detailed route, 293 shorts
     - 
     - 
     - 
     - 26,852
     - 
     - 
   * - top-17
     - clock ECO, 16 rounds, 57 ps late
     - 
     - 
     - 
     - 
     - 0
     - 
   * - top-18 (``make signoff``, cd22251)
     - clock ECO, 24 rounds, GDS, sign-off
     - -0.215 S
     - -0.39 S
     - 0.067 S
     - 
     - 0
     - 904,284 cells
   * - part-9
     - record merge, GDS, sign-off (bench model not yet merged)
     - 0.486 S
     - 0.00
     - 0.085 S
     - 
     - 0
     - 591,224 (63%)
   * - top-19
     - wide clock rules, clock layers, Metal4-5 adjustment 0.15
     - 
     - 
     - 
     - 7,655 (2.4%)
     - 496
     - 
   * - top-20
     - balancing on global routes, fill stopped (DPL-0033)
     - 
     - 
     - 
     - 19,368 (2.4%)
     - 29
     - 
   * - top-21
     - as top-20, global route stopped (DPL-0033)
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-22
     - GDS of the base layout, ECO stopped on a diode
     - 
     - 
     - 
     - 19,368 (2.4%)
     - 0
     - 
   * - top-23
     - region gaps, ECO of 5 rounds, GDS, sign-off of most checks
     - 0.30
     - 0.00
     - 
     - 19,870 (2.4%)
     - 0
     - 
   * - top-24
     - top-23's gaps, ECO not converged, stopped
     - 
     - 
     - 
     - 
     - 0
     - 
   * - top-25
     - aimed 0.15 ns early, ECO stopped in round 3
     - 
     - 
     - 
     - 18,791 (2.2%)
     - 0
     - 
   * - top-26
     - as top-25 with the what-if read downstream, ECO of 5 rounds, GDS
     - 0.42
     - 0.00
     - 
     - 18,791 (2.2%)
     - 0
     - 5,916,476 (90%)
   * - part-10 (``make signoff``, 807567b)
     - GDS, sign-off PASS
     - 0.486 S
     - 0.00
     - 0.085 S
     - 
     - 0
     - 498,044 cells
   * - top-27 (``make signoff``, 807567b)
     - ECO of 5 rounds and one repair, GDS, sign-off stopped in DRC
     - -0.238 S
     - -0.39 S
     - 
     - 18,791 (2.2%)
     - 0
     - 
   * - part-11 (``make signoff``, 6cf9527)
     - GDS, sign-off PASS
     - 0.486 S
     - 0.00
     - 0.085 S
     - 
     - 0
     - 498,044 cells
   * - top-28 (``make signoff``, 6cf9527)
     - ECO of 5 rounds and three repair passes, GDS, sign-off (record only failed)
     - 0.070 S
     - 0.00
     - 0.124 S
     - 18,791 (2.2%)
     - 0
     - 883,936 cells
   * - part-12 (``make signoff``, 79f0104)
     - GDS, sign-off PASS
     - 0.486 S
     - 0.00
     - 0.085 S
     - 
     - 0
     - 498,044 cells
   * - top-29 (``make signoff``, 79f0104)
     - ECO of two sweeps (8 rounds), GDS, sign-off PASS, own checks PASS
     - 0.070 S
     - 0.00
     - 0.124 S
     - 18,791 (2.2%)
     - 0
     - 883,980 cells
   * - part-13 (``make signoff``, 9ca7dd6, release 1.0)
     - GDS, sign-off PASS, release run PASS
     - 0.486 S
     - 0.00
     - 0.085 S
     - 
     - 0
     - 498,044 cells
   * - top-30 (``make signoff``, 9ca7dd6, release 1.0)
     - ECO of two sweeps (8 rounds), GDS, sign-off PASS, own checks PASS,
       release run PASS
     - 0.070 S
     - 0.00
     - 0.124 S
     - 18,791 (2.2%)
     - 0
     - 883,980 cells
   * - part-14 (RTL of 1.0, longest search on cell sizes)
     - GDS
     - 0.22
     - 0.00
     - 
     - 
     - 
     - 584,119 (62%)
   * - part-15 (channels share the flush stages, lookback and select)
     - GDS, sign-off PASS, figures recorded
     - 0.336 S
     - 0.00
     - 0.077 S
     - 
     - 0
     - 486,092 cells
   * - part-16 (part-15 with a trim of leaf buffer sizes)
     - clock tree, not taken
     - 
     - 
     - 
     - 
     - 
     - 
   * - part-17 (part-15 with the tree builder's skew bound of 30 ps)
     - GDS, not taken
     - 0.36
     - 0.00
     - 
     - 
     - 
     - 
   * - top-31 (top at the longest search, views of part-15)
     - detailed route, stopped at about 900 violations
     - 
     - 
     - 
     - 16,693
     - 
     - 
   * - top-32 (views of part-15, ECO toward 4.43 to 4.97 ns)
     - ECO, stopped after 6 rounds
     - 
     - 
     - 
     - 27,717 (3.2%)
     - 0
     - 
   * - top-33 (views of part-15)
     - ECO of two sweeps (11 rounds), GDS, sign-off PASS, figures recorded,
       own checks PASS but the clock margin
     - 0.037 S
     - 0.00
     - 0.069 S
     - 27,717 (3.2%)
     - 0
     - 875,243 cells
   * - part-18 (``make signoff``, 6d2bd2a, release 1.1)
     - GDS, sign-off PASS, release run PASS
     - 0.336 S
     - 0.00
     - 0.077 S
     - 
     - 0
     - 486,092 cells
   * - top-34 (``make signoff``, 6d2bd2a, release 1.1)
     - ECO of two sweeps (11 rounds), GDS, sign-off PASS, own checks PASS
       but the clock margin and the top's view, release run PASS
     - 0.037 S
     - 0.00
     - 0.069 S
     - 27,717 (3.2%)
     - 0
     - 875,243 cells

   * - part-19 (inputs buffered at their pins)
     - GDS, sign-off FAIL (setup)
     - -0.049 S
     - -0.05
     - 0.072 S
     - 
     - 0
     - 484,750 cells
   * - part-20 (part-19 with the ECO on sign-off's extraction)
     - GDS, sign-off PASS, figures recorded
     - 0.085 S
     - 0.00
     - 0.089 S
     - 
     - 0
     - 484,790 cells
   * - top-35 (views of part-19, density 0.60)
     - detailed route, stopped at 8,383 violations
     - 
     - 
     - 
     - 18,310 (2%)
     - 
     - 
   * - top-36 (views of part-20, density 0.60)
     - detailed route, stopped at 10,769 violations
     - 
     - 
     - 
     - 20,676 (2%)
     - 
     - 
   * - top-37 (views of part-20, density 0.55, global routing with its
       stop lifted)
     - ECO of one sweep (9 rounds), GDS, not taken
     - 0.040
     - 0.00
     - 0.128
     - 18,093 (2.3%)
     - 0
     - 
   * - top-38 (views of part-20, density 0.55)
     - ECO of two sweeps (11 rounds), GDS, sign-off PASS, figures
       recorded, own checks PASS but the clock margin
     - 0.058 S
     - 0.00
     - 0.116 S
     - 14,630 (1.4%)
     - 0
     - 885,630 cells
   * - part-21 (``make signoff``, 65ca6c8, release 1.1)
     - GDS, sign-off PASS, release run PASS
     - 0.085 S
     - 0.00
     - 0.089 S
     - 
     - 0
     - 484,790 cells
   * - top-39 (``make signoff``, 65ca6c8, release 1.1)
     - ECO of two sweeps (11 rounds), GDS, sign-off PASS, own checks PASS
       but the clock margin, release run PASS
     - 0.058 S
     - 0.00
     - 0.116 S
     - 14,630 (1.4%)
     - 0
     - 885,630 cells

   * - eco-1 to eco-8 (functional ECO of release 1.2 on top-38)
     - ECO stage, setup closed from eco-6, clock report PASS from eco-7
     - 
     - 
     - 
     - 
     - 
     - 
   * - eco-9
     - ECO stage, GDS, sign-off FAIL on names and a port buffer
     - met S
     - 
     - met S
     - 
     - 
     - 
   * - eco-10
     - ECO stage, GDS, sign-off PASS with the bench's new power-up,
       own checks PASS but the clock margin
     - 0.013 S
     - 0.00
     - 0.125 S
     - 
     - 0
     - 890,310 cells
   * - part-22 (``make signoff``, 58b9f4a, release 1.2)
     - GDS, sign-off PASS, release run PASS; routed DEF release 1.1's
       byte for byte
     - 0.085 S
     - 0.00
     - 0.089 S
     - 
     - 0
     - 484,790 cells
   * - top-40 (``make signoff``, 58b9f4a, release 1.2)
     - ECO of two sweeps (11 rounds), GDS, sign-off PASS, release run
       PASS; routed DEF release 1.1's byte for byte
     - 0.058 S
     - 0.00
     - 0.116 S
     - 14,630 (1.4%)
     - 0
     - 885,630 cells
   * - eco-11 (``make signoff``, 58b9f4a, release 1.2)
     - ECO stage on top-40, GDS, sign-off PASS, own checks PASS but the
       clock margin, release run PASS
     - 0.013 S
     - 0.00
     - 0.125 S
     - 
     - 0
     - 890,310 cells
   * - top-41 (2e9903f, the rewrite count in the RTL, without the two
       mends)
     - ECO of two sweeps (10 rounds), GDS; clock report from the port
       PASS on its final layout; not signed off
     - 0.025
     - 0.00
     - 0.107
     - 22,429
     - 0
     - 
   * - part-23 (release 1.3's first candidate)
     - GDS, sign-off PASS, release run PASS; routed DEF release 1.1's
       byte for byte
     - 0.085 S
     - 0.00
     - 0.089 S
     - 
     - 0
     - 484,790 cells
   * - top-42 (324eaea, release 1.3's RTL)
     - routed clean; ECO stopped in its second sweep, GH to 5.034 ns from
       the port after the first
     - 
     - 
     - 
     - 29,829
     - 0
     - 
   * - top-43 (97ea409)
     - ECO on top-42's base with pads removable, two sweeps, GDS; GH to
       5.053 ns
     - 0.058
     - 0.00
     - 0.110
     - 
     - 
     - 
   * - top-44 (f0e404f)
     - ECO on top-42's base with moves of late branches, stopped at round
       12 on a pad without a load
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-45 (release 1.3's first candidate)
     - top-43's ECO again on the same base, GDS, sign-off PASS,
       release run PASS; clock report FAIL (GH), margin FAIL
     - 0.060 S
     - 0.00
     - 0.108 S
     - 29,829
     - 0
     - 890,469 cells
   * - top-46 (top-45's final database)
     - two clock changes by hand, each routed and timed by the clock
       report without repair: GH's two far pads out, PASS (GH to
       4.994 ns); the pads out and their leaves moved, FAIL (GH from
       4.354 ns)
     - 
     - 
     - 
     - 
     - 
     - 
   * - part-24 (``make signoff``, 3ad4f2d, release 1.3)
     - GDS, sign-off PASS, release run PASS; routed DEF part-23's byte
       for byte
     - 0.085 S
     - 0.00
     - 0.089 S
     - 
     - 0
     - 484,790 cells
   * - top-47 (``make signoff``, 3ad4f2d, release 1.3)
     - top-45's base byte for byte, ECO with the pad rule (11 rounds),
       GDS, sign-off PASS, release run PASS; clock report PASS, margin
       FAIL
     - 0.060 S
     - 0.00
     - 0.108 S
     - 29,829
     - 0
     - 890,422 cells
   * - top-48 (46c5d4a, half-step rule)
     - global route stopped on a cut under bank 3; with the congestion
       let through, detailed route stalled at the west end of column 2's
       middle channel
     - 
     - 
     - 
     - 22,916 (2.8%)
     - 1,580
     - 
   * - top-49 (top-48 with a region per bank column)
     - placement stopped (GPL-0301, the rest of the top had no room
       outside the regions)
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-50 (bdaf35b, soft blockages at the channel ends)
     - GDS, ECO 11 rounds, clock report PASS
     - 0.47
     - 0.00
     - 
     - 21,290 (2.4%)
     - 0
     - 
   * - top-51 (run rule, scan compare gated)
     - stopped at the floorplan check, 52.4% in the fixed die
     - 
     - 
     - 
     - 
     - 
     - 40,578 cells synthesized
   * - top-52 (run rule, missed run not scanned)
     - stopped at the floorplan check, 52.02%
     - 
     - 
     - 
     - 
     - 
     - 39,774 cells synthesized
   * - top-53 (4b186b1)
     - GDS, ECO 5 rounds, clock report PASS; sign-off of the recorded
       checks PASS, ``runs/signoff.csv`` recorded
     - 0.043 S
     - 0.00
     - 0.084 S
     - 12,562 (1.0%)
     - 0
     - 881,929 cells
   * - part-25 (``make signoff``, 63773d5, release 1.4)
     - GDS, sign-off PASS, release run PASS; routed DEF part-23's byte
       for byte
     - 0.085 S
     - 0.00
     - 0.089 S
     - 
     - 0
     - 484,790 cells
   * - top-54 (``make signoff``, 63773d5, release 1.4)
     - synthesis and placement top-53's byte for byte, the same ECO
       rounds (5) and sign-off figures, GDS, sign-off PASS, release run
       PASS; clock report PASS, margin FAIL
     - 0.043 S
     - 0.00
     - 0.084 S
     - 12,562 (1.0%)
     - 0
     - 881,929 cells
   * - top-55 (search from a range's last merge, not committed)
     - ECO, stopped in its second sweep
     - 0.050
     - 0.00
     - 0.101
     - 27,710
     - 0
     - 5,916,093 (90%)
   * - top-56 (b3599d2, two merged-gap places, longer synthesis search)
     - GDS, ECO 11 rounds in two sweeps, clock report PASS
     - 0.038
     - 0.00
     - 0.116
     - 18,516
     - 0
     - 5,917,726 (90%)
   * - part-26 (``make signoff``, 9f53490)
     - GDS, sign-off PASS; routed DEF part-25's byte for byte
     - 0.085 S
     - 0.00
     - 0.089 S
     - 
     - 0
     - 484,790 cells
   * - top-57 (``make signoff``, 9f53490, three merged-gap places)
     - GDS, ECO 15 rounds in two sweeps, clock report PASS; sign-off 31 of
       32, record FAIL on wire length, ``runs/signoff.csv`` renewed from it
     - 0.032 S
     - 0.00
     - 0.121 S
     - 23,412 (3.7%)
     - 0
     - 895,508 cells
   * - part-27 (``make signoff``, 888a454, release 1.5)
     - GDS, sign-off PASS, release run PASS; routed DEF part-25's byte for
       byte
     - 0.085 S
     - 0.00
     - 0.089 S
     - 
     - 0
     - 484,790 cells
   * - top-58 (``make signoff``, 888a454, release 1.5)
     - synthesis and both DEFs top-57's byte for byte, the same ECO rounds
       (15) and sign-off figures, GDS, sign-off PASS, release run PASS;
       clock report PASS, margin FAIL
     - 0.032 S
     - 0.00
     - 0.121 S
     - 23,412 (3.7%)
     - 0
     - 895,508 cells
For top-18, ``make signoff`` took about 80 minutes up to the top's sign-off:
the partition to GDS and its sign-off in about 17, the top to GDS in about 20
and its ECO of 24 rounds in about 42. The top's sign-off, run by hand with
``--record`` once the ECO was done, took 41 minutes (DRC 2451 s).

A whole ``make signoff`` with the top stopping at global routing took 16
minutes on 8 cores. With the top routed (top-11) it took 55 minutes: the
partition from synthesis to GDS in about 2, its sign-off in 11, the top to
GDS in 6 (detailed routing 4), the top's sign-off in 36, nearly all of it in
DRC, and the project's own checks in 2.

Records: ``part-congestion.rst`` (part-1 to part-3), ``part-clock.rst``
(part-4 to part-6, the clock tree and the views), ``part-signoff.rst`` (the
sign-off runs of part-5 and part-6), ``top-congestion.rst`` (top-1 to
top-8), ``top-routing.rst`` (top-9 to top-11), ``top-clock-eco.rst`` (part-8
and top-12 to top-17, the clock trees into the window), ``top-clock-build.rst``
(part-9 to part-12 and top-19 to top-29, the trees built toward sign-off's parasitics
and the short ECO), ``top-signoff.rst`` (the top's sign-off runs),
``release-1.0.rst`` (part-13 and top-30, ``make signoff`` and the release
runs on the release commit), ``part-area.rst`` (part-14 and part-15, the
partition's cell area down to the 54% start, and top-31),
``top-clock-margin.rst`` (top-32, part-16 and part-17, the attempts at
30 ps of margin inside the insertion-delay window), ``mutant-proofs.rst``
(the proofs on the partition's surviving mutants), ``release-1.1.rst``
(part-18 and top-34, ``make signoff`` and the release runs of release
1.1's first candidate), ``port-buffers.rst`` (part-19, part-20 and top-35
to top-38, the partition's inputs buffered at their pins for its views, the
partition's ECO and the top's placement density). ``release-1.1.rst`` also
holds part-21 and top-39, ``make signoff`` and the release runs of release
1.1. ``eco-rewrite-count.rst`` holds eco-1 to eco-10, the functional ECO
of release 1.2 on release 1.1's final routed top, and ``release-1.2.rst``
holds part-22, top-40 and eco-11, ``make signoff`` and the release runs of
release 1.2. ``release-1.3.rst`` holds top-41 to top-47, part-23 and part-24,
``make signoff`` and the release runs of release 1.3. ``release-1.4.rst`` holds top-48
to top-54 and part-25, ``make signoff`` and the release runs of release
1.4. ``release-1.5.rst`` holds top-55 to top-57 and part-26, ``make
signoff`` and the release runs of release 1.5. The partition's RTL moved between runs (a channel's own advance
count and coefficient select, and in part-15 the registers that the channels
now share), so cell counts differ by about 2 to 5%.
