Partition inputs buffered at their pins
=======================================

Runs part-19, part-20 and top-35 to top-38, on 8 cores. On release 1.1's
first layouts (part-18, top-34) ``make check-views`` failed: the top's slow
Liberty view asked for up to 58 ps less hold than its routed layout, at
``scan_in[22]``, ``[6]`` and ``[30]``, against the 30 ps that the check
allows.

Cause
-----

All three inputs reach scan input 6 of a partition through the top's
``buf_1`` and ``buf_2`` repeaters. Timed flat, the last repeater sees the
partition's wire as a distributed load behind its resistance. In the top's
view, which is written from the top's netlist with the partition's Liberty
view, the same wire is the pin's capacitance, lumped at the pin. The
partition's input pins carried up to 0.223 pF, since the flow's port
buffers had been placed at their loads, up to a millimetre from the pin, and
the scan inputs, stitched after port buffering, had no buffer at all.

::

   scan_in[22] hold, slow corner, input at the clock edge
                           rebuffer4191/X  arrival at the pin  hold time
   flat (layout)           0.580 ns        -                   3.027 ns
   top netlist + view      0.654 ns        1.123 ns            2.969 ns

The repeater's delay reads 74 ps longer against the lumped load, and the
hold time 58 ps shorter. Stronger repeaters do not cure it. With both
repeaters of that path changed to ``buf_4`` the two sides still differed by
54 ps, and with ``buf_8`` by 38 ps.

Fix
---

Every input of the partition but the clock now drives one buffer that stands
beside its pin (``flow/rwv_part/port_buffers.tcl``). Of 178 inputs with
loads, 168 buffers from port buffering were moved to their pins and 10 were
added, the eight scan inputs among them. Buffers that land in a channel's
fence join that channel's group. In the routed netlist of part-20 every
input with a load drives exactly one cell, a buffer everywhere but at
``cfg_step_x[2]``, whose buffer the repairs turned into an inverter. The largest input pin of the slow view fell
from 0.223 to 0.027 pF, and the mean of the stream inputs (``kb_bit``,
``trk_acq``) from 0.07 to 0.10 pF to about 0.005 pF.

On part-19, the first layout with the buffers, sign-off found one setup
miss: -0.049 ns from ``coef_sel[0]`` to ``u_log.reg_rdata[3]``, a register
read-back path across the partition. At global routing the flow had given
the same path +0.90 ns. The routed wires are heavier than the global-route
estimates on every net of it (0.151 against 0.127 pF behind
``rebuffer3928``, 0.052 against 0.041 pF behind ``_2888_``), and with the
slow corner's wire capacitance the ``a221oi_1`` in it takes 1.24 ns
instead of 1.01.

The routed partition therefore goes through an ECO stage
(``flow/rwv_part/eco_repair.tcl``, the top's final repair with the
partition's libraries): setup, hold and limits repaired on sign-off's
extraction in both modes, again until a pass finds both modes clean. On
part-20 the first pass took the functional mode from -0.050 to +0.094 ns
and the second found both modes clean. Sign-off then passed every check of
the partition but the record of release 1.1's figures, which was renewed.

The top
-------

On the new partition views the top's placement changed, and at the density
of 0.60 it packed the mouths of the bank columns' middle channels:

.. list-table::
   :header-rows: 1

   * - Run
     - Global routing
     - Detailed routing
   * - top-35 (views of part-19, 0.60)
     - stopped: 2,773 tracks over 115% of what detailed routing can fill,
       358 gcell edges with more wires than free tracks, up to 163%
     - with the stop lifted, 8,383 violations before iteration 12; stopped
   * - top-36 (views of part-20, 0.60)
     - stopped: 3,210 tracks over 115%, 379 such edges, up to 176% near
       (1339, 1339) um, the west mouth of column 1's middle channel
     - with the stop lifted, 10,769 violations before iteration 12; stopped
   * - top-37 (views of part-20, 0.55, stop lifted)
     - 18,093 tracks over, 97 such edges, up to 140%
     - clean; the ECO closed the clock report in one sweep; not taken,
       since its global routes came from a setting that is not committed
   * - top-38 (views of part-20, 0.55)
     - 14,630 tracks over, 1.4% of the die above 100%, 92 such edges, up
       to 138%
     - clean; the ECO closed the clock report in 11 rounds over two sweeps;
       sign-off PASS, figures recorded

Release 1.1's first top (top-34) had 27,717 tracks over and 3.2% of the die
above 100%. The hot spots of top-35 and top-36 are where the nets of the
packing logic enter the 40 um channels between a column's two banks, which
hold the SRAMs' pin registers. The lower density leaves more room there.

On top-37, ``make check-views`` passed: the partition's view within 2.1 ps
at every port, the top's within 5.5 ps at every input and 11.7 ps at every
output (``scan_out[25]``). On top-38 it passed with the same worst figures
(5.6 ps at ``scan_in[13]``, 11.7 ps at ``scan_out[8]``)::

   rwv_part setup    177 ports, worst  +0.4 ps at cfg_thr_e[1] (view 2.786 ns, layout 2.785 ns)
   rwv_part hold     177 ports, worst  +0.1 ps at trk_acq[3] (view 0.680 ns, layout 0.680 ns)
   rwv_top setup    359 ports, worst  -5.0 ps at scan_in[12] (view -2.194 ns, layout -2.189 ns)
   rwv_top hold     359 ports, worst  +5.6 ps at scan_in[13] (view 2.938 ns, layout 2.933 ns)
   rwv_top latest   132 ports, worst +11.7 ps at scan_out[8] (view 6.563 ns, layout 6.551 ns)
   PASS

The first sign-off run of top-38 failed LVS: the top's GDS had merged the
partition's GDS from before its ECO. The top now merges the repaired
partition, and the second run passed.

Before and after
----------------

.. list-table:: Sign-off's figures
   :header-rows: 1

   * - Figure
     - part-15 and top-33
     - part-20 and top-38
   * - Largest input pin of the partition's slow view
     - 0.223 pF
     - 0.027 pF
   * - Worst difference of view and layout, top
     - 58 ps (``scan_in[22]``)
     - 11.7 ps (``scan_out[8]``)
   * - Partition setup, hold
     - +0.336, +0.077 ns
     - +0.085, +0.089 ns
   * - Partition power, cell area
     - 26.34 mW, 486,092 um2
     - 26.45 mW, 484,790 um2
   * - Top setup, hold
     - +0.037, +0.069 ns
     - +0.058, +0.116 ns
   * - Top power, cell area
     - 158.99 mW, 875,243 um2
     - 158.63 mW, 885,630 um2
   * - Top global routing, tracks over
     - 27,717 (3.2%)
     - 14,630 (1.4%)
   * - Clock regions, earliest and latest sink
     - 4.404 to 4.992 ns
     - 4.408 to 4.995 ns

The partition's worst setup slack is now on the read-back path that the
ECO repaired, whose repair aims at 30 ps above zero. The clock margin of 30 ps inside the window is still
missed (``signoff/pending``).
