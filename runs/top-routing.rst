Top: routing and sign-off of the routed top
===========================================

With the RTL's narrow delay bus, the top's global routing inside ``make
signoff`` (top-9) ended with 52 tracks over on 44 gcell edges, all with
free tracks beside them, and 3.1% of the die over what the detailed router
is reckoned to fill. The flow's global routing step took that as routable
and went on: the detailed router started from 7,651 violations and closed
them all in 10.7 minutes. Until then the top had stopped at global routing,
and no detailed route had been tried on it.

The first sign-off of the routed top (top-9) failed in ways of the layout's
own making:

::

   ERROR: Cannot add cell `\clock_free' because a signal with the same name was already created
   FAIL  antenna  4 nets break an antenna rule: net17703 on Metal4 at u_part3/trk_unver[2] (ratio 215.01, at most 200.00) ...
   FAIL  slack    setup/func/slow: -0.240 ns, u_corr.delay_track[4] to u_bank4.kb_bit[1]; hold/func/fast: -0.071 ns, 84 endpoints
   FAIL  electrical  slew 2 pins over, worst 2.832 ns (at most 2.507); capacitance 4 pins over, worst 348.5 fF (at most 300)
   ERROR drc, lvs    files.gds: there is no file .../6_final.gds

The ungated clock buffer and the net it drives had both been named
``clock_free``, which a netlist cannot hold, so every check that reads the
final netlist stopped (gate simulation, equivalence, RTL, structure,
crossings, power, drop). The net is now ``clock_ungated``. The GDS merge had
no layout for the partition, which the top's settings now name. The repairs
now keep 0.2 ns of hold and setup in hand.

The second sign-off (top-10) read the final netlist: equivalence, the RTL
comparison, structure, power, gate simulation, the drop and LVS passed. It
was stopped in DRC to leave time for the whole run. What still failed:

::

   FAIL  antenna      8 nets break an antenna rule: net13240 on Metal3 at u_part2/kb_bit[0] (ratio 383.95, at most 200.00) ...
   FAIL  crossings    217 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_rst_core_sync.release_second ...
   FAIL  electrical   slew 3 pins over; worst rebuffer9017/A 2.74 ns (at most 2.507)
   FAIL  slack        setup/func/slow: -0.873 ns, u_wr_port.valid_q to u_bank6.u_sram.u_macro/B_ADDR[5]; 4 of 15053 endpoints

An antenna repair with a margin of 15% after detailed routing had changed
nothing, since the router's check finds no violation at those pins: the
partition's abstract does not carry the gates behind them. The top now puts
an antenna diode beside every input pin of the partitions before global
routing, as the kit's notes advise. The crossings of ``ring_node`` are now
listed in the top's sign-off configuration with their schemes, and the
repairs keep 20% of the slew and load limits in hand. The setup miss runs
from the west-end port register of the write formatter to the SRAM address
of bank 6, 3.5 mm east, with no register between; it is the RTL's.

The third run (top-11) is the whole ``make signoff`` on these changes. The
top routed with no violation, and its sign-off passes all but two checks:

::

   PASS  crossings    8 of 8 items passed
   PASS  antenna      1 of 1 items passed
   FAIL  electrical   15 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 10 pins over; worst u_bank5.g_track[1].acquired_late$_DFF_PP0_/Q 347 fF (at most 300)
   PASS  drc          3 of 3 items passed, 2083 s
   PASS  lvs          11 of 11 items passed, 607 s
   PASS  levels       1 of 1 items passed
   OPEN  size         1 of 2 items passed
   SIGNOFF FAIL rwv_top (not signed off): 27 passed; failed: slack, electrical; open: size, record

``slack`` failed only on its pending row, which nothing fails under any
more: setup is met by 0.258 ns at the slow corner and hold by 0.104 ns at
the fast one.

.. list-table:: Slack of top-11 by mode and corner
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, slow
     - 0.258 ns
     - 0.455 ns
   * - func, typical
     - 1.945 ns
     - 0.224 ns
   * - func, fast
     - 2.498 ns
     - 0.104 ns
   * - shift, slow
     - 1.095 ns
     - 0.455 ns
   * - shift, fast
     - 5.264 ns
     - 0.104 ns

The project's own checks on top-11: flat timing across the hierarchy, the
TopMetal2 spacing, the IR split (0.022% in the partition, 0.054% at the top),
the four-state run and the scan shift through all 49 chains pass. The clock
report fails: routed and extracted, the trees are later and wider than the
estimates on which they were balanced.

.. list-table:: Clock report of top-11, func, slow corner (early min and late max, with the derates)
   :header-rows: 1

   * - Region
     - Sinks
     - Early
     - Late
   * - G0
     - 3,826
     - 4.698 ns
     - 5.266 ns
   * - G1
     - 3,826
     - 4.541 ns
     - 5.092 ns
   * - G2
     - 3,826
     - 4.610 ns
     - 5.169 ns
   * - G3
     - 3,826
     - 4.521 ns
     - 5.070 ns
   * - GH
     - 5,598
     - 4.691 ns
     - 5.540 ns
   * - ungated
     - 933
     - 4.763 ns
     - 5.743 ns
   * - clk_ring
     - 442
     - 4.518 ns
     - 5.058 ns

Every region's late delay passes 5.0 ns, and the clk_core skew is 1.052 ns
against 0.6 ns (0.131 ns on clk_ring, against 0.8). On the placement's
estimates the same trees lay between 4.630 and 4.757 ns nominal. The
partition's own tree, routed and measured alone, kept its mean latency
within 25 ps of its estimate, so the error lies in the top's long clock wires, 4 mm across the
die and routed around its congested channels without a rule of their own.
The gate enables meet setup by 2.2 ns and hold by 3.6 ns at the least, and
95.7% of the clk_core flops stand behind a gate.
