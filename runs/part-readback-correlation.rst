Read-back path: global-route estimate against extraction
========================================================

On part-19 sign-off found one setup miss, -0.049 ns from ``coef_sel[0]`` to
``u_log.reg_rdata[3]``, on a path that the flow had passed at global routing.
The partition's ECO stage repaired it in part-20. This record takes that path
apart net by net on part-19's routed layout, with the flow's global-route
estimates on one side and sign-off's extraction on the other, to find what
the flow would change to see such a path itself. The partition is frozen, so
nothing in the flow was changed.

The layout
----------

The routed partition before the ECO in the build folder
(``base/6_final.def``) is part-19's. It has the same checksum as the routed
DEF of the build in which part-19 and part-20 ran, its cell area of
484,750 um2 is part-19's sign-off figure, and extracted as sign-off does it
gives -0.050 ns on the same path, the figure of the ECO's first pass on
part-20. Part-20 and part-21 start from the same layout, since their routed
DEFs are the same byte for byte. Sign-off's own extraction of the final
partition gives exactly the same capacitance as our extraction of the base
layout on ``net3928`` and ``_1269_``, which the ECO did not route again.

``make correlation-part`` extracts the base layout with
``flow/scripts/extract.tcl``, finds the worst setup path to the endpoint on
that extraction in the slow corner, then times exactly the same pins on
``5_1_grt.odb`` with the flow's global-route estimates and reports both side
by side (``flow/scripts/path_correlation.tcl``). Both sides read their
parasitics from SPEF, and coupling counts as grounded capacitance, as it does
in sign-off's timing. From ``build/part/correlation/path.rpt``::

   figure           estimate extraction     change
   slack              0.6860    -0.0502    -0.7362
   arrival            8.4770     9.2501    +0.7731
   required           9.1629     9.1998    +0.0369
   launch             1.4481     1.4979    +0.0498

We could not reproduce the +0.90 ns that the record of part-19 gives for
global routing. On ``5_1_grt.odb`` the flow's estimate gives +0.686 ns, with
the flow's written constraints and with ``constraints/rwv_part.func.sdc``
alike, and with the platform's wire values alone +0.733 ns to the endpoint
(+0.854 ns on this path). The gap is therefore 0.74 ns: the data path's
stages add 0.72 ns and the launching clock 0.05 ns, and the capturing clock
gives 0.04 ns back.

Cause
-----

Most of the gap is the slow corner's capacitance. Sign-off's extraction
multiplies every capacitance by 1.12 in the slow corner and by 0.88 in the
fast one, while the estimate gives both corners the same values (its slow and
fast SPEF files are identical). The same extraction read at nominal
capacitance gives +0.454 ns, so the factor alone costs this path 0.50 ns. The
path is slow because its cells are weak: a ``buf_1`` (``rebuffer3928``) drives
0.15 pF over 0.9 mm, and the ``a221oi_1`` behind it sees a slew of 0.79 ns and
gives one of 1.10 ns. There delay grows with load and slew together, and these
two stages take 0.27 ns of the 0.72 ns.

The rest, 0.23 ns, is in the routed wires, but not in their length. The
detailed routes are at most 21% longer than the pins' bounding box, and every
global route on the path is longer than its detailed route (1.08 to 3.4
times the box). Per micron the extraction is heavier: on ``net3928``
0.147 fF/um at nominal against 0.126 fF/um in the estimate, and 31% of the
extracted capacitance is coupling to neighbours. The global route puts 410 of
972 um of that net on Metal5, the detailed route 294 of 899 um, with more on
Metal3. The extracted resistance from driver to load is 1.6 to 6.7 times the
estimate's, the most on short nets: sign-off takes the technology LEF's 20 ohm
per cut on Via1 to Via4, and the estimate the platform's 2 ohm.

The ECO resized five cells of the path (``coef_sel[0]`` to ``sdfrbpq_2``,
``rebuffer715`` and ``g_chan[4].u_chan._2586_`` to ``inv_4``, ``remap6050`` to
``nor2_2``, ``rebuffer1730`` to ``buf_2``) and left ``rebuffer3928`` and
``_2888_`` as they were. Sign-off gives the path +0.412 ns on the final
partition. The partition's worst setup slack after the ECO, +0.085 ns, is on
another path, from ``cfg_step_in[0]`` through the pin buffer ``input407`` and
a 1.24 mm ``inv_16`` net to ``g_chan[5].u_chan.coef[1][12]``. That path had
+0.094 ns on the extraction before the ECO and +0.445 ns on the estimate, so
the fall from +0.336 ns came with the buffered inputs of part-19 and not with
the read-back repair.

Net by net
----------

Slow corner, functional mode. Box is the half perimeter of the pins' bounding
box. C is the net's wire capacitance, with coupling, and R the resistance from
the driver to the path's load. A stage is the driver's cell delay and the wire
to the load.

=========================== ========= ====== ========= ========= ======== ======== ========= ========= ============ ============
Net                         Driver    Box um Global um Routed um C est pF C ext pF R est ohm R ext ohm Stage est ns Stage ext ns
=========================== ========= ====== ========= ========= ======== ======== ========= ========= ============ ============
``coef_sel[0]``             sdfrbpq_1 22     43        24        0.004    0.005    13        85        0.425        0.431
``net713``                  inv_4     696    785       706       0.095    0.130    342       572       0.226        0.272
``net715``                  inv_2     274    302       280       0.036    0.034    137       282       0.242        0.269
``net716``                  inv_2     38     72        38        0.006    0.008    28        96        0.120        0.128
``net6212``                 buf_2     259    302       271       0.040    0.050    95        239       0.252        0.277
``g_chan[4].u_chan._0102_`` inv_2     188    245       192       0.030    0.040    42        113       0.203        0.244
``g_chan[5].u_chan._0103_`` inv_2     48     94        58        0.010    0.013    20        92        0.133        0.150
``net3557``                 buf_2     90     137       96        0.015    0.024    57        240       0.205        0.234
``net3554``                 buf_2     276    324       291       0.039    0.046    27        138       0.258        0.285
``g_chan[6].u_chan._0241_`` nor2_1    19     29        21        0.003    0.003    17        86        0.224        0.240
``g_chan[6].u_chan._0346_`` nor3_1    135    151       137       0.019    0.024    9         41        0.237        0.264
``net4573``                 buf_1     148    194       153       0.026    0.036    74        258       0.320        0.372
``net1730``                 buf_1     101    166       111       0.017    0.017    64        285       0.331        0.351
``g_chan[6].u_chan._0281_`` a22oi_1   120    130       119       0.017    0.026    66        173       0.352        0.443
``_1267_``                  nand4_1   47     58        46        0.008    0.009    37        140       0.327        0.385
``net3928``                 buf_1     896    972       899       0.122    0.148    438       718       0.688        0.812
``_1269_``                  a221oi_1  222    259       221       0.042    0.049    120       298       1.040        1.186
``_1286_``                  nand4_1   156    223       163       0.037    0.032    98        233       1.035        1.008
``_1287_``                  mux2_1    4      14        3         0.001    0.001    10        42        0.410        0.401
Total                                                            0.566    0.696                          7.029        7.752
=========================== ========= ====== ========= ========= ======== ======== ========= ========= ============ ============

The report also lists each net's length by layer, and the slew at each load.

What would see it
-----------------

We tried the candidates by hand on the same two databases, in a scratch
folder outside the build, with the estimate and extraction otherwise as
above. The last column is the partition's worst setup slack on the same
parasitics.

.. list-table:: Slack of the read-back path on part-19's layout
   :header-rows: 1

   * - Parasitics
     - Path, ns
     - Partition, ns
   * - the flow's global-route estimate
     - +0.686
     - +0.433
   * - estimate, 20 ohm per cut on Via1 to Via4
     - +0.645
     - +0.409
   * - estimate, extraction rules with capacitance times 1.12
     - +0.203
     - -0.067
   * - estimate, both of the above
     - +0.163
     - -0.093
   * - estimate, the platform's layer values times 1.12 in the slow corner
       without the rules
     - +0.315
     - -0.976
   * - extraction at nominal capacitance
     - +0.454
     - +0.454
   * - extraction as sign-off (slow corner times 1.12)
     - -0.050
     - -0.050

For the next change of the partition we would change three things:

* Give the estimate the slow corner's factor of sign-off's extraction, 1.12
  on capacitance in the slow corner and 0.88 in the fast one, in the rules
  that the estimate follows (the tools' estimate settings). With it the
  partition's worst slack at global routing reads -0.067 ns against the
  extraction's -0.050 ns, so the repair at global routing sees the miss.
  Per-corner layer values given beside the rules changed nothing, and the
  platform's layer values scaled without the rules (``set_layer_rc -corner``)
  put the rest of the partition 0.9 ns off, so the layer RC settings alone
  are not the fix.
* Set the via resistance of the estimate to the technology LEF's 20 ohm
  (``set_layer_rc -via Via1`` to ``Via4`` with 0.020 in the platform's
  kilohm) after ``setRC.tcl``. It moves this path by 0.04 ns.
* Keep the ECO stage on sign-off's extraction after routing. About 0.2 ns of
  this path stays unseen even with both changes, from coupling and from the
  layers that detailed routing chose, and only the extraction sees that.

The layer adjustment of 0.3 and ``set_wire_rc`` are not involved. No routed
net on the path detours, and the estimate follows the extraction rules, not
the platform's ``set_wire_rc`` values (without the rules it reads +0.733 ns
to the endpoint).

Not checked
-----------

Only setup in the functional mode at the slow corner was compared, and only
on two paths, the read-back path and the input path above. Hold, the fast
corner and scan shift were not. The scaled rules were a scratch copy that both
corners read, so their effect on hold estimates at the fast corner is unknown,
and we did not find how the estimate takes a factor for one corner alone. The
rows of the second table were run by hand and are not made by the make
target. Coupling is counted as grounded on both sides, and crosstalk delay is
not looked at. The +0.90 ns of part-19's record was not reproduced. ``make
correlation-part`` depends on the base layout's GDS, so in a checkout whose
base is out of date it routes the partition again first. We ran it with
``make -o`` on that GDS, on 4 threads, in 16 s.
