..
   ---------------------------------------------------------------------------
   integration.rst: notes for chip integration of the block
   ---------------------------------------------------------------------------

===============================
Gwalior-SCU integration notes
===============================

1. Block
========

The block is one instance of ``scu_top``, a 2:1 rectangle of
958.28 x 479.14 um. It holds eight copies of the hardened lane ``scu_lane``
(209.30 x 193.32 um) on either side of a 90 um spine, lanes 0 to 3 in the
north row as placed and lanes 4 to 7 in the south row mirrored about the x
axis, so that every lane's port edge faces the spine. The lanes stand at the
origins given in the table below.

========  =====================  ===========
Lane      Origin (um)            Orientation
========  =====================  ===========
u_lane0   44.928, 284.310        R0
u_lane1   264.384, 284.310       R0
u_lane2   483.840, 284.310       R0
u_lane3   703.296, 284.310       R0
u_lane4   44.928, 1.350          MX
u_lane5   264.384, 1.350         MX
u_lane6   483.840, 1.350         MX
u_lane7   703.296, 1.350         MX
========  =====================  ===========

Two revisions of the block are handed off. The base revision is the top
that ``make top`` builds, with the ingest pins on the west edge and the base
port budgets. The ECO revision is a scripted stage on the routed base
(specification, section 12). It moves the ingest pins to the south edge and
tightens the ingest and transcript budgets to their final values, with the
outline, the lanes, the clock tree and every other pin unchanged. Both
revisions give SIGNOFF PASS on layout L6 in the release runs of release 1.0
(commit 0feecc9), each held to the release bars, and the README gives the
status of each check.

The figures of these notes were read from the final layouts L6 of the base
revision (run record "Clock tree and hold repair (layout L6)") and of the ECO
revision on it (run record "ECO logic proved on layout L6"), unless a
section says otherwise.

2. Outline and pin edges
========================

Both revisions have the outline of section 1, with the core 1.296 um inside
the die on every side. The signal pins lie on the edges given in the table
below, with the spans that layout L6 gives them.

=====================================  =====  ===========  ===================  ======  =====================
Pins                                   Count  Edge, base   Edge, ECO            Layers  Span on L6 (um)
=====================================  =====  ===========  ===================  ======  =====================
``in_a_*``, ``in_b_*``, ``in_c_*``     201    west         south, west end      M4, M6  y 195.852 to 283.212
``core_clk``, ``core_rst_n``           2      west         west                 M6      y 253.328, 281.744
``tr_chal_*``                          126    east         east                 M4, M6  y 238.096 to 277.068
``tr_eval_*``                          251    east         east                 M4, M6  y 205.712 to 270.540
``ring_in_*``, ``ring_out_*``          98     north        north                M5, M7  x 27.152 to 34.448
``ring_clk``, ``ring_rst_n``           2      north        north                M7, M5  x 29.584, 32.172
``test_mode``, ``scan_en``             2      south        south                M5      x 32.172, 701.964
``scan_in``, ``scan_out``              304    south        south                M5, M7  x 40.812 to 938.508
=====================================  =====  ===========  ===================  ======  =====================

The east and west pins are on M4 and M6, which run horizontally, and the
north and south pins on M5 and M7. The ring pins stand above the west end
column, beside the register ring's port buffers, and the scan pins are
spread along the south edge. In the ECO revision the ingest pins stand on
the south edge below the west end column, alternating between M5 and M7 in
the order of the specification, section 12.1, from x = 2.316 um to
x = 27.900 um, west of ``test_mode``. The pin order of each
revision is given in sections 9 and 10, and the supply pins in section 5.

3. Timing at the boundary
=========================

Every port budget counts from the mean clock arrival at the port
registers (specification, section 11.1). The budgets of the functional mode
are given in the table below.

===============================  ===================================  =========  ============  ============
Interface                        Ports                                Clock      Base          ECO
===============================  ===================================  =========  ============  ============
Transcript, in and out           ``tr_chal_*``, ``tr_eval_*``         core_clk   550 ps        650 ps
Ingest data, last, valid, ready  ``in_*``                             core_clk   400 ps        500 ps
Register ring                    ``ring_in_*``, ``ring_out_*``        ring_clk   4 ns (40%)    4 ns (40%)
Scan                             ``scan_in``, ``scan_out``            both       400 ps        400 ps
===============================  ===================================  =========  ============  ============

Inputs are driven by a BUFx4_ASAP7_75t_R and outputs carry 4 fF in every
mode. The reset pins are asynchronous in the functional mode (section 4).
The shift and capture modes time the scan ports at 500 ps and the reset
pins as synchronous inputs at 500 ps, and both test modes keep the base
constraints in the ECO revision. On layout L6 the ECO revision meets its final
budgets at SS and FF by its own check and in flat timing (specification,
section 12.11).

The lane boundary lies inside the block. Every lane port is registered on
both sides, so no budget is shared across it and chip integration sees none
of it.

4. Clocks and resets
====================

The block has two clocks, listed below. Their insertion delays, from the
pin to the earliest and the latest register, are given corner by corner by
the clock-tree-path arcs of the Liberty views of section 7.

==========  ====================  =================  ==================  =====================
Clock       Pin                   Functional mode    Shift and capture   Units
==========  ====================  =================  ==================  =====================
core_clk    west, M6, y 253.328   1.0 GHz            10 ns               all but the ring
ring_clk    north, M7, x 29.584   100 MHz            10 ns               register ring
==========  ====================  =================  ==================  =====================

The clocks are asynchronous to each other, and the only crossings lie
inside the block, between the register ring and the core. core_clk is the
memory controller's DFI clock, so the ingest streams need no crossing.
Timing is closed at SS (0.63 V, 100 C) with 30 ps of setup and 8 ps of hold
uncertainty and 5% OCV, and checked at FF too.

Both reset pins are active low and may change at any time. Each drives a
two-flop synchronizer in its own domain, whose output holds every ready and
valid output of that domain at 0 while it is asserted. Each reset must be
held for the minimum length that the specification gives in section 7.3,
and the two may overlap in any way. In the test modes ``test_mode`` takes
both pins past their synchronizers. ``ring_out_valid`` therefore follows
``ring_rst_n`` and ``test_mode`` through gates alone, and the Liberty views
carry combinational arcs from both pins to it.

5. Supplies and straps
======================

The block has one supply, VDD with VSS, whose pins are the north-south M9
straps of the block's mesh, 1.6 um wide with one strap of each net every
10.8 um (section 9.5). M8 straps of the same width and pitch cross them,
and M7 straps of 0.576 um every 3.6 um take the mesh down to the lanes' M6
straps and to the spine's M5 and M6 straps. The chip's supply reaches the
block on the M9 straps, and no signal of the block uses M8 or M9.

The static drop limit of 3% of the supply per rail is shared out as 2.0% at
the top and 1.0% inside a lane. The drops that ``make check-targets`` read
on L6 from the levels' sign-off runs are given in the table below (lane run
4 and top run 10; the release runs of both levels read the same). Sign-off held every M9 strap at the supply along its
whole length, so the drop of the chip's own grid and bumps comes on top of
these figures.

=============  =======  =======  ======
Level          VDD      VSS      Limit
=============  =======  =======  ======
Lane           0.42%    0.45%    1.0%
Top            1.07%    1.04%    2.0%
Sum            1.48%    1.49%    3%
=============  =======  =======  ======

The drops rest on the block's power at the typical corner with the
workload's activity, 75.36 mW a lane and 611.63 mW for the block with its
lanes, in which every SRAM counts at 3 mW (section 8).

6. Scan ports
=============

The scan ports stand on the south edge and are listed below.

==============  ====  =====  ===============================================
Port            Dir   Width  Function
==============  ====  =====  ===============================================
``test_mode``   in    1      0 in the functional mode, 1 in shift and capture
``scan_en``     in    1      1 in shift, 0 in capture and functional mode
``scan_in``     in    152    chain inputs
``scan_out``    out   152    chain outputs
==============  ====  =====  ===============================================

Bit k of ``scan_in`` and ``scan_out`` is chain k, numbered as in the
specification, section 8 (16 chains for each lane, 23 core_clk chains of
the top and one ring_clk chain). The chain lengths on layout L6 are given
in the table below, as the scan shift simulation traced them.

===============  ==========  ====================
Chains           Clock       Flops a chain
===============  ==========  ====================
0 to 127         core_clk    697 or 698
128 to 150       core_clk    637 or 638
151              ring_clk    91
===============  ==========  ====================

The top's chains include the 216 spare flops that the ECO revision
reserves. The ECO adds no flop, so the lengths hold for both revisions. At the 10 ns shift clock a full load takes 6.98 us. The scan
flops have an inverting output only, so a chain may invert its data. The
scan shift simulation (``make scan-sim-top``) traces each chain's length
and polarity from the netlist and shifts through every chain. ``test_mode``
and ``scan_en`` change only between test phases and are constrained to
start at the clock edge in the test modes.

7. Hand-off views
=================

``make handoff`` builds the views of the lane and of each revision under
``build/handoff``, one folder each, and ``make pin-order`` writes the pin
order alone. ``make handoff-lane``, ``make handoff-top`` and
``make handoff-top-eco`` build one folder each. The views are built, not
kept in the repository. The files are listed in the table below.

==================  =====================  ==============================  ==================================
View                Lane (``scu_lane``)    Base (``scu_top``)              ECO (``scu_top_eco``)
==================  =====================  ==============================  ==================================
GDS                 ``scu_lane.gds``       ``scu_top.gds``, lanes merged   ``scu_top.gds``, lanes merged
LEF abstract        ``scu_lane.lef``       ``scu_top.lef``                 ``scu_top.lef``
Liberty             ``scu_lane_ss.lib``,   ``scu_top_ss.lib``,             as the base
                    ``_tt``, ``_ff``       ``_tt``, ``_ff``
Netlist             ``scu_lane.v``         ``scu_top.v``                   ``scu_top.v``
SPEF                ``scu_lane.spef``      ``scu_top.spef``                ``scu_top.spef``
Constraints                                ``scu_top.func.sdc``,           as the base, with the ECO's
                                           ``.shift.sdc``,                 functional constraints
                                           ``.capture.sdc``
Pin order                                  ``pin_order.rst``               ``pin_order.rst``
Checksums           ``files.sha256``       ``files.sha256``                ``files.sha256``
==================  =====================  ==============================  ==================================

The GDS, netlist and SPEF are copies of each level's final layout. The
lane's LEF and Liberty are the routed lane's views with which the top was
built and signed off.

The top's Liberty views are written from the routed database with its
extracted parasitics and built clock tree, one corner a session, because
with several corners loaded the fast view takes the slow clock-to-output.
They are written from the functional constraints without the port drivers,
which the timing model would otherwise fold into every arc, and with
``scan_en`` and ``test_mode`` left free, so that they keep the scan arcs.
The lanes are timed by the lane's view of the same corner.

The timing model cannot carry a path exception with a -to or -through
list. The bounds and cuts at the reset synchronizers and the multicycle
that gives ``scan_en`` and ``test_mode`` a whole test cycle are therefore
missing from the views, and their checks on the reset pins, ``scan_en`` and
``test_mode`` are tighter than the block's constraints. The setup check of
``scan_en`` against core_clk is about 3.05 ns at SS, because its tree
reaches every scan flop and clock gate of the block and its lanes, and only
the 10 ns test clocks allow it. In the functional mode both pins are held
by case analysis.

The LEF abstract blocks every layer that a level uses over its whole area,
M1 to M9 at the top, so that the chip reaches the block only at its pins,
as the top reaches each lane.

The platform's extraction rules hold one corner, so each level has one
SPEF, which serves SS, TT and FF alike.

Each constraint file is the mode's SDC as the timing tool holds it behind
the built tree. The object lists are written out, and every port budget
names the register whose clock arrival lies nearest the mean as its
reference pin, chosen over the slow and fast corners as in the flow's last
stage. The ECO revision's functional constraints are those of
``constraints/scu_top_eco.func.sdc``.

8. Figures on the SRAMs' typical-only model
===========================================

The SRAMs have a typical-only timing view, which every corner uses with
twice the cell derate, and their power is the 3 mW per macro at 1.0 GHz of
the sign-off limits. No port path of the lane passes through an SRAM, so
the port arcs of the Liberty views of both levels do not rest on that view.
The figures below do, and are estimates.

=======================================  ===============================  =====================================
Figure                                   Value                            Part that rests on the SRAM model
=======================================  ===============================  =====================================
Lane setup and hold slack, sign-off      setup +27.3 ps, hold +10.1 ps    SRAM read and write paths
Flat timing of the block                 setup +13.5 ps, hold +10.1 ps    SRAM paths inside the lanes
Lane power, typical corner               75.36 mW                         33 mW of the eleven SRAMs
Block power with its lanes               611.63 mW                        264 mW of the 88 SRAMs
Static drop                              section 5                        the SRAMs' share of the current
=======================================  ===============================  =====================================

9. Pin order, base revision
===========================

The tables of this section are generated by ``scripts/pin_order.py`` from
the base revision's final DEF, layout L6
(``build/flow/scu_top/final/scu_top.def``), as ``make pin-order`` writes
them to ``build/handoff/scu_top/pin_order.rst``. They are reproduced here
unchanged and are generated again whenever the layout changes. A position
is the centre of the pin's shape along its edge, measured from the die's
lower left corner.

.. Generated by scripts/pin_order.py from build/flow/scu_top/final/scu_top.def
   (sha256 71c85046e17390a4); regenerate rather than edit.

The signal pins of ``scu_top`` lie on the edges as listed below.

=====  ====  ======  ==========  =========
Edge   Pins  Layers  First (um)  Last (um)
=====  ====  ======  ==========  =========
north  100   M5, M7  27.152      34.448
east   377   M4, M6  205.712     277.068
south  306   M5, M7  32.172      938.508
west   203   M4, M6  195.852     283.212
=====  ====  ======  ==========  =========

9.1 North edge
--------------

The 100 pins of the north edge are listed west to east, with their position
in x.

=====  =====================  ===  =====  ======
Order  Pin                    Dir  Layer  x (um)
=====  =====================  ===  =====  ======
1      ``ring_out_data[39]``  out  M7     27.152
2      ``ring_out_data[38]``  out  M5     27.180
3      ``ring_out_data[36]``  out  M5     27.276
4      ``ring_out_data[47]``  out  M7     27.280
5      ``ring_out_data[37]``  out  M5     27.372
6      ``ring_in_data[39]``   in   M7     27.408
7      ``ring_out_data[35]``  out  M5     27.468
8      ``ring_out_data[34]``  out  M7     27.536
9      ``ring_in_data[38]``   in   M5     27.564
10     ``ring_in_data[36]``   in   M5     27.660
11     ``ring_in_data[37]``   in   M7     27.664
12     ``ring_in_data[35]``   in   M5     27.756
13     ``ring_in_data[34]``   in   M7     27.792
14     ``ring_out_data[33]``  out  M5     28.044
15     ``ring_in_valid``      in   M7     28.048
16     ``ring_in_data[42]``   in   M5     28.428
17     ``ring_in_data[33]``   in   M7     28.432
18     ``ring_in_data[45]``   in   M5     28.620
19     ``ring_in_data[46]``   in   M7     28.688
20     ``ring_out_data[42]``  out  M5     28.716
21     ``ring_in_data[44]``   in   M5     28.812
22     ``ring_in_data[47]``   in   M7     28.816
23     ``ring_out_data[10]``  out  M5     28.908
24     ``ring_in_data[40]``   in   M7     28.944
25     ``ring_out_data[15]``  out  M5     29.004
26     ``ring_out_data[13]``  out  M7     29.072
27     ``ring_out_data[40]``  out  M5     29.100
28     ``ring_out_data[12]``  out  M7     29.200
29     ``ring_out_data[44]``  out  M7     29.328
30     ``ring_out_data[46]``  out  M5     29.388
31     ``ring_out_data[45]``  out  M7     29.456
32     ``ring_out_data[11]``  out  M5     29.484
33     ``ring_in_data[41]``   in   M5     29.580
34     ``ring_clk``           in   M7     29.584
35     ``ring_out_data[41]``  out  M5     29.676
36     ``ring_in_data[43]``   in   M7     29.712
37     ``ring_in_data[10]``   in   M5     29.772
38     ``ring_in_data[11]``   in   M7     29.840
39     ``ring_out_valid``     out  M5     29.868
40     ``ring_out_data[43]``  out  M5     29.964
41     ``ring_in_data[15]``   in   M7     29.968
42     ``ring_in_data[13]``   in   M5     30.060
43     ``ring_in_data[12]``   in   M7     30.096
44     ``ring_in_data[32]``   in   M5     30.156
45     ``ring_in_data[9]``    in   M7     30.224
46     ``ring_in_data[0]``    in   M5     30.252
47     ``ring_out_data[32]``  out  M5     30.348
48     ``ring_in_data[3]``    in   M7     30.352
49     ``ring_out_data[0]``   out  M5     30.732
50     ``ring_in_data[4]``    in   M5     30.828
51     ``ring_in_data[14]``   in   M7     30.864
52     ``ring_in_data[8]``    in   M5     30.924
53     ``ring_in_data[1]``    in   M7     30.992
54     ``ring_in_data[2]``    in   M5     31.020
55     ``ring_out_data[9]``   out  M5     31.116
56     ``ring_in_data[5]``    in   M5     31.308
57     ``ring_in_data[7]``    in   M7     31.376
58     ``ring_in_data[6]``    in   M5     31.404
59     ``ring_out_data[3]``   out  M5     31.500
60     ``ring_out_data[5]``   out  M7     31.504
61     ``ring_in_data[16]``   in   M5     31.596
62     ``ring_in_data[17]``   in   M7     31.632
63     ``ring_out_data[6]``   out  M5     31.692
64     ``ring_in_data[18]``   in   M7     31.760
65     ``ring_out_data[16]``  out  M5     31.788
66     ``ring_out_data[17]``  out  M5     31.884
67     ``ring_out_data[7]``   out  M7     31.888
68     ``ring_out_data[4]``   out  M5     31.980
69     ``ring_in_data[19]``   in   M7     32.016
70     ``ring_out_data[18]``  out  M5     32.076
71     ``ring_out_data[8]``   out  M7     32.144
72     ``ring_rst_n``         in   M5     32.172
73     ``ring_out_data[14]``  out  M5     32.268
74     ``ring_out_data[19]``  out  M7     32.272
75     ``ring_out_data[1]``   out  M5     32.364
76     ``ring_in_data[20]``   in   M7     32.400
77     ``ring_out_data[2]``   out  M5     32.460
78     ``ring_out_data[20]``  out  M5     32.652
79     ``ring_in_data[31]``   in   M7     33.296
80     ``ring_in_data[21]``   in   M5     33.324
81     ``ring_in_data[29]``   in   M5     33.420
82     ``ring_out_data[21]``  out  M7     33.424
83     ``ring_in_data[24]``   in   M5     33.516
84     ``ring_in_data[25]``   in   M7     33.552
85     ``ring_in_data[27]``   in   M5     33.612
86     ``ring_in_data[28]``   in   M7     33.680
87     ``ring_in_data[30]``   in   M5     33.708
88     ``ring_in_data[23]``   in   M5     33.804
89     ``ring_in_data[26]``   in   M7     33.808
90     ``ring_in_data[22]``   in   M5     33.900
91     ``ring_out_data[24]``  out  M7     33.936
92     ``ring_out_data[27]``  out  M5     33.996
93     ``ring_out_data[23]``  out  M7     34.064
94     ``ring_out_data[25]``  out  M5     34.092
95     ``ring_out_data[26]``  out  M5     34.188
96     ``ring_out_data[22]``  out  M7     34.192
97     ``ring_out_data[29]``  out  M5     34.284
98     ``ring_out_data[28]``  out  M7     34.320
99     ``ring_out_data[30]``  out  M5     34.380
100    ``ring_out_data[31]``  out  M7     34.448
=====  =====================  ===  =====  ======

9.2 East edge
-------------

The 377 pins of the east edge are listed south to north, with their position
in y.

=====  ======================  ===  =====  =======
Order  Pin                     Dir  Layer  y (um)
=====  ======================  ===  =====  =======
1      ``tr_eval_tdata[89]``   out  M6     205.712
2      ``tr_eval_tdata[58]``   out  M4     205.740
3      ``tr_eval_tdata[59]``   out  M4     205.836
4      ``tr_eval_tdata[79]``   out  M6     205.840
5      ``tr_eval_tdata[90]``   out  M4     205.932
6      ``tr_eval_tdata[82]``   out  M6     205.968
7      ``tr_eval_tdata[73]``   out  M4     206.028
8      ``tr_eval_tdata[91]``   out  M6     206.096
9      ``tr_eval_tdata[84]``   out  M4     206.124
10     ``tr_eval_tdata[56]``   out  M4     206.220
11     ``tr_eval_tdata[92]``   out  M6     206.224
12     ``tr_eval_tdata[57]``   out  M4     206.316
13     ``tr_eval_tdata[54]``   out  M6     206.352
14     ``tr_eval_tdata[78]``   out  M4     206.412
15     ``tr_eval_tdata[86]``   out  M6     206.480
16     ``tr_eval_tdata[87]``   out  M6     206.608
17     ``tr_eval_tdata[83]``   out  M6     206.992
18     ``tr_eval_tdata[63]``   out  M4     208.044
19     ``tr_eval_tdata[187]``  out  M6     208.528
20     ``tr_eval_tdata[181]``  out  M4     208.716
21     ``tr_eval_tdata[206]``  out  M6     208.784
22     ``tr_eval_tdata[210]``  out  M4     208.812
23     ``tr_eval_tdata[214]``  out  M6     209.296
24     ``tr_eval_tdata[183]``  out  M6     209.424
25     ``tr_eval_tdata[178]``  out  M4     209.484
26     ``tr_eval_tdata[213]``  out  M4     209.580
27     ``tr_eval_tdata[211]``  out  M4     209.676
28     ``tr_eval_tdata[208]``  out  M4     209.772
29     ``tr_eval_tdata[202]``  out  M6     209.808
30     ``tr_eval_tdata[203]``  out  M4     209.868
31     ``tr_eval_tdata[216]``  out  M4     210.540
32     ``tr_eval_tdata[207]``  out  M4     210.924
33     ``tr_eval_tdata[182]``  out  M6     211.216
34     ``tr_eval_tdata[180]``  out  M4     211.596
35     ``tr_eval_tdata[197]``  out  M6     212.496
36     ``tr_eval_tdata[80]``   out  M6     212.624
37     ``tr_eval_tdata[215]``  out  M4     212.844
38     ``tr_eval_tdata[204]``  out  M4     213.228
39     ``tr_eval_tdata[188]``  out  M6     213.904
40     ``tr_eval_tdata[45]``   out  M6     214.288
41     ``tr_eval_tdata[76]``   out  M4     214.380
42     ``tr_eval_tdata[64]``   out  M6     214.544
43     ``tr_eval_tdata[169]``  out  M4     214.572
44     ``tr_eval_tdata[74]``   out  M6     215.184
45     ``tr_eval_tdata[198]``  out  M4     215.244
46     ``tr_eval_tdata[200]``  out  M6     215.696
47     ``tr_eval_tdata[88]``   out  M4     216.492
48     ``tr_eval_tdata[179]``  out  M6     217.104
49     ``tr_eval_tdata[209]``  out  M4     217.548
50     ``tr_eval_tdata[55]``   out  M4     217.932
51     ``tr_eval_tdata[85]``   out  M6     218.000
52     ``tr_eval_tdata[75]``   out  M4     219.180
53     ``tr_eval_tdata[199]``  out  M6     219.664
54     ``tr_eval_tdata[186]``  out  M4     220.140
55     ``tr_eval_tdata[201]``  out  M6     220.176
56     ``tr_eval_tdata[77]``   out  M4     220.428
57     ``tr_eval_tdata[62]``   out  M6     220.432
58     ``tr_eval_tdata[19]``   out  M4     220.620
59     ``tr_eval_tdata[60]``   out  M4     220.908
60     ``tr_eval_tdata[143]``  out  M4     221.484
61     ``tr_eval_tdata[184]``  out  M4     222.540
62     ``tr_eval_tdata[67]``   out  M6     222.864
63     ``tr_eval_tdata[195]``  out  M4     223.212
64     ``tr_eval_tdata[189]``  out  M6     223.376
65     ``tr_eval_tdata[185]``  out  M4     223.500
66     ``tr_eval_tdata[65]``   out  M6     223.504
67     ``tr_eval_tdata[61]``   out  M6     223.760
68     ``tr_eval_tdata[191]``  out  M6     224.016
69     ``tr_eval_tdata[71]``   out  M6     224.656
70     ``tr_eval_tdata[175]``  out  M4     225.516
71     ``tr_eval_tdata[196]``  out  M6     225.552
72     ``tr_eval_tdata[72]``   out  M4     225.900
73     ``tr_eval_tdata[51]``   out  M6     226.320
74     ``tr_eval_tdata[212]``  out  M6     226.704
75     ``tr_eval_tdata[147]``  out  M4     226.764
76     ``tr_eval_tdata[24]``   out  M6     226.832
77     ``tr_eval_tdata[148]``  out  M4     227.052
78     ``tr_eval_tdata[16]``   out  M6     227.984
79     ``tr_eval_tdata[205]``  out  M4     228.780
80     ``tr_eval_tdata[81]``   out  M4     228.972
81     ``tr_eval_tdata[23]``   out  M6     229.008
82     ``tr_eval_tdata[192]``  out  M4     229.068
83     ``tr_eval_tdata[140]``  out  M6     229.136
84     ``tr_eval_tdata[53]``   out  M4     229.356
85     ``tr_eval_tdata[177]``  out  M6     229.520
86     ``tr_eval_tdata[68]``   out  M6     229.648
87     ``tr_eval_tdata[144]``  out  M4     230.508
88     ``tr_eval_tdata[190]``  out  M4     231.468
89     ``tr_eval_tdata[66]``   out  M4     231.660
90     ``tr_eval_tdata[20]``   out  M6     231.696
91     ``tr_eval_tdata[70]``   out  M4     232.620
92     ``tr_eval_tdata[174]``  out  M4     232.908
93     ``tr_eval_tdata[50]``   out  M6     232.976
94     ``tr_eval_tdata[142]``  out  M4     233.196
95     ``tr_eval_tdata[17]``   out  M6     233.232
96     ``tr_eval_tdata[139]``  out  M4     233.292
97     ``tr_eval_tdata[194]``  out  M6     234.128
98     ``tr_eval_tdata[11]``   out  M6     234.512
99     ``tr_eval_tdata[193]``  out  M4     234.636
100    ``tr_eval_tdata[173]``  out  M4     234.828
101    ``tr_eval_tdata[113]``  out  M4     235.020
102    ``tr_eval_tdata[18]``   out  M6     235.024
103    ``tr_eval_tdata[237]``  out  M4     235.116
104    ``tr_eval_tdata[135]``  out  M6     235.280
105    ``tr_eval_tdata[69]``   out  M4     235.308
106    ``tr_eval_tdata[141]``  out  M6     235.408
107    ``tr_eval_tdata[15]``   out  M6     235.664
108    ``tr_eval_tdata[49]``   out  M6     236.048
109    ``tr_eval_tdata[145]``  out  M4     237.036
110    ``tr_eval_tdata[123]``  out  M4     237.228
111    ``tr_eval_tdata[167]``  out  M6     237.968
112    ``tr_eval_tdata[172]``  out  M4     238.092
113    ``tr_chal_tdata[84]``   in   M6     238.096
114    ``tr_eval_tdata[247]``  out  M4     238.188
115    ``tr_chal_tdata[87]``   in   M6     238.224
116    ``tr_chal_tdata[80]``   in   M4     238.284
117    ``tr_eval_tdata[48]``   out  M6     238.352
118    ``tr_chal_tdata[83]``   in   M4     238.380
119    ``tr_chal_tdata[79]``   in   M4     238.476
120    ``tr_chal_tdata[82]``   in   M6     238.480
121    ``tr_chal_tdata[86]``   in   M4     238.572
122    ``tr_chal_tdata[81]``   in   M6     238.608
123    ``tr_chal_tdata[88]``   in   M4     238.668
124    ``tr_chal_tdata[85]``   in   M6     238.736
125    ``tr_chal_tdata[89]``   in   M4     238.764
126    ``tr_chal_tdata[92]``   in   M6     238.864
127    ``tr_chal_tdata[90]``   in   M4     238.956
128    ``tr_eval_tdata[21]``   out  M6     239.120
129    ``tr_chal_tdata[78]``   in   M4     239.148
130    ``tr_eval_tdata[43]``   out  M4     239.244
131    ``tr_chal_tdata[66]``   in   M4     239.340
132    ``tr_chal_tdata[65]``   in   M6     239.376
133    ``tr_chal_tdata[63]``   in   M4     239.436
134    ``tr_chal_tdata[91]``   in   M6     239.504
135    ``tr_chal_tdata[67]``   in   M4     239.628
136    ``tr_chal_tdata[72]``   in   M4     239.724
137    ``tr_chal_tdata[64]``   in   M6     239.760
138    ``tr_chal_tdata[62]``   in   M4     239.820
139    ``tr_chal_tdata[69]``   in   M6     239.888
140    ``tr_chal_tdata[70]``   in   M4     240.012
141    ``tr_chal_tdata[75]``   in   M6     240.016
142    ``tr_chal_tdata[68]``   in   M4     240.108
143    ``tr_eval_tdata[108]``  out  M6     240.144
144    ``tr_chal_tdata[73]``   in   M4     240.204
145    ``tr_eval_tdata[232]``  out  M6     240.272
146    ``tr_chal_tdata[76]``   in   M4     240.300
147    ``tr_chal_tdata[71]``   in   M4     240.396
148    ``tr_chal_tdata[74]``   in   M6     240.400
149    ``tr_chal_tdata[77]``   in   M4     240.492
150    ``tr_eval_tdata[138]``  out  M4     241.356
151    ``tr_eval_tdata[171]``  out  M4     242.220
152    ``tr_eval_tdata[47]``   out  M4     242.700
153    ``tr_eval_tdata[14]``   out  M6     242.960
154    ``tr_eval_tdata[137]``  out  M4     242.988
155    ``tr_eval_tdata[149]``  out  M4     243.276
156    ``tr_eval_tdata[238]``  out  M4     243.852
157    ``tr_eval_tdata[114]``  out  M6     243.856
158    ``tr_eval_tdata[228]``  out  M6     244.112
159    ``tr_eval_tdata[25]``   out  M4     244.524
160    ``tr_eval_tdata[13]``   out  M4     245.196
161    ``tr_eval_tdata[134]``  out  M4     245.868
162    ``tr_eval_tdata[104]``  out  M6     246.032
163    ``tr_eval_tdata[160]``  out  M6     246.416
164    ``tr_eval_tdata[22]``   out  M4     246.636
165    ``tr_eval_tdata[146]``  out  M6     246.672
166    ``tr_eval_tdata[130]``  out  M4     246.732
167    ``tr_eval_tdata[163]``  out  M4     246.828
168    ``tr_eval_tdata[36]``   out  M4     246.924
169    ``tr_eval_tdata[109]``  out  M6     247.056
170    ``tr_eval_tdata[131]``  out  M6     247.184
171    ``tr_eval_tdata[233]``  out  M4     247.308
172    ``tr_eval_tdata[39]``   out  M4     247.884
173    ``tr_eval_tdata[132]``  out  M6     247.952
174    ``tr_eval_tdata[10]``   out  M4     248.364
175    ``tr_eval_tdata[7]``    out  M6     248.464
176    ``tr_eval_tdata[218]``  out  M4     248.844
177    ``tr_eval_tdata[6]``    out  M6     248.976
178    ``tr_eval_tdata[246]``  out  M4     249.132
179    ``tr_eval_tdata[243]``  out  M4     249.516
180    ``tr_eval_tdata[119]``  out  M6     249.616
181    ``tr_eval_tdata[225]``  out  M4     249.708
182    ``tr_eval_tdata[122]``  out  M6     249.744
183    ``tr_eval_tdata[8]``    out  M6     250.000
184    ``tr_eval_tdata[94]``   out  M6     250.128
185    ``tr_eval_tdata[162]``  out  M6     250.896
186    ``tr_eval_tdata[9]``    out  M4     251.244
187    ``tr_eval_tdata[229]``  out  M4     251.340
188    ``tr_eval_tdata[38]``   out  M6     251.408
189    ``tr_eval_tdata[242]``  out  M4     251.820
190    ``tr_eval_tdata[157]``  out  M4     252.012
191    ``tr_eval_tdata[118]``  out  M4     252.204
192    ``tr_eval_tdata[133]``  out  M6     252.432
193    ``tr_eval_tdata[105]``  out  M4     252.780
194    ``tr_eval_tdata[151]``  out  M4     252.972
195    ``tr_eval_tdata[217]``  out  M4     253.068
196    ``tr_chal_tdata[112]``  in   M4     253.260
197    ``tr_chal_tdata[116]``  in   M6     253.328
198    ``tr_chal_tdata[113]``  in   M4     253.356
199    ``tr_eval_tdata[93]``   out  M4     253.452
200    ``tr_eval_tdata[33]``   out  M6     253.456
201    ``tr_chal_tdata[115]``  in   M4     253.548
202    ``tr_chal_tdata[111]``  in   M6     253.584
203    ``tr_chal_tdata[110]``  in   M4     253.644
204    ``tr_chal_tdata[114]``  in   M6     253.712
205    ``tr_eval_tdata[150]``  out  M4     253.740
206    ``tr_chal_tdata[109]``  in   M4     253.836
207    ``tr_chal_tdata[117]``  in   M6     253.840
208    ``tr_chal_tdata[118]``  in   M6     253.968
209    ``tr_chal_tdata[122]``  in   M4     254.028
210    ``tr_eval_tdata[236]``  out  M6     254.096
211    ``tr_chal_tdata[123]``  in   M4     254.124
212    ``tr_chal_tdata[119]``  in   M4     254.220
213    ``tr_chal_tdata[121]``  in   M6     254.224
214    ``tr_chal_tdata[120]``  in   M4     254.316
215    ``tr_eval_tdata[112]``  out  M6     254.608
216    ``tr_eval_tdata[27]``   out  M6     254.736
217    ``tr_eval_tdata[164]``  out  M4     254.796
218    ``tr_chal_tdata[107]``  in   M6     254.864
219    ``tr_eval_tdata[26]``   out  M4     254.892
220    ``tr_chal_tdata[105]``  in   M4     254.988
221    ``tr_chal_tdata[106]``  in   M6     254.992
222    ``tr_chal_tdata[101]``  in   M4     255.084
223    ``tr_chal_tdata[108]``  in   M6     255.120
224    ``tr_eval_tdata[127]``  out  M4     255.180
225    ``tr_chal_tdata[103]``  in   M6     255.248
226    ``tr_chal_tdata[104]``  in   M6     255.376
227    ``tr_chal_tdata[102]``  in   M4     255.468
228    ``tr_eval_tdata[129]``  out  M4     255.564
229    ``tr_eval_tdata[5]``    out  M4     255.660
230    ``tr_eval_tdata[128]``  out  M4     255.756
231    ``tr_chal_tdata[99]``   in   M6     255.760
232    ``tr_chal_tdata[94]``   in   M4     255.852
233    ``tr_chal_tdata[93]``   in   M6     255.888
234    ``tr_chal_tdata[97]``   in   M4     255.948
235    ``tr_chal_tdata[95]``   in   M6     256.016
236    ``tr_chal_tdata[100]``  in   M4     256.044
237    ``tr_chal_tdata[96]``   in   M4     256.140
238    ``tr_chal_tdata[98]``   in   M6     256.144
239    ``tr_eval_tdata[40]``   out  M6     256.272
240    ``tr_eval_tdata[158]``  out  M4     256.332
241    ``tr_eval_tdata[101]``  out  M4     257.004
242    ``tr_eval_tdata[4]``    out  M6     257.040
243    ``tr_eval_tdata[235]``  out  M4     257.292
244    ``tr_eval_tdata[111]``  out  M4     257.580
245    ``tr_eval_tdata[3]``    out  M4     258.156
246    ``tr_eval_tdata[223]``  out  M4     258.444
247    ``tr_eval_tdata[34]``   out  M6     258.448
248    ``tr_eval_tdata[153]``  out  M4     258.540
249    ``tr_eval_tdata[29]``   out  M6     258.704
250    ``tr_eval_tdata[176]``  out  M4     259.116
251    ``tr_eval_tdata[239]``  out  M4     259.788
252    ``tr_eval_tdata[52]``   out  M6     259.984
253    ``tr_eval_tdata[99]``   out  M4     260.076
254    ``tr_eval_tdata[115]``  out  M6     260.240
255    ``tr_eval_tdata[126]``  out  M4     261.228
256    ``tr_eval_tdata[152]``  out  M4     261.996
257    ``tr_eval_tdata[28]``   out  M6     262.032
258    ``tr_eval_tdata[240]``  out  M6     262.416
259    ``tr_eval_tdata[161]``  out  M4     262.476
260    ``tr_eval_tdata[116]``  out  M4     262.860
261    ``tr_eval_tdata[2]``    out  M6     263.056
262    ``tr_eval_tlast``       out  M6     263.696
263    ``tr_eval_tdata[226]``  out  M4     263.820
264    ``tr_eval_tdata[37]``   out  M4     263.916
265    ``tr_eval_tready``      in   M6     264.080
266    ``tr_eval_tvalid``      out  M4     264.108
267    ``tr_chal_tvalid``      in   M4     264.684
268    ``tr_chal_tready``      out  M4     264.876
269    ``tr_eval_tdata[234]``  out  M4     265.452
270    ``tr_eval_tdata[231]``  out  M6     265.744
271    ``tr_eval_tdata[110]``  out  M4     265.932
272    ``tr_eval_tdata[166]``  out  M4     266.412
273    ``tr_eval_tdata[230]``  out  M4     266.604
274    ``tr_eval_tdata[220]``  out  M4     266.988
275    ``tr_eval_tdata[244]``  out  M4     267.372
276    ``tr_eval_tdata[102]``  out  M6     267.408
277    ``tr_eval_tdata[222]``  out  M4     267.468
278    ``tr_eval_tdata[168]``  out  M6     267.536
279    ``tr_eval_tdata[241]``  out  M4     267.564
280    ``tr_eval_tdata[165]``  out  M4     267.660
281    ``tr_eval_tdata[227]``  out  M6     267.664
282    ``tr_eval_tdata[245]``  out  M4     268.236
283    ``tr_eval_tdata[219]``  out  M4     268.332
284    ``tr_eval_tdata[125]``  out  M4     268.428
285    ``tr_eval_tdata[224]``  out  M6     268.432
286    ``tr_eval_tdata[124]``  out  M4     268.524
287    ``tr_eval_tdata[170]``  out  M4     268.620
288    ``tr_eval_tdata[156]``  out  M6     268.688
289    ``tr_eval_tdata[221]``  out  M4     268.716
290    ``tr_eval_tdata[154]``  out  M4     268.812
291    ``tr_eval_tdata[159]``  out  M6     268.816
292    ``tr_eval_tdata[136]``  out  M4     268.908
293    ``tr_eval_tdata[155]``  out  M6     268.944
294    ``tr_eval_tdata[117]``  out  M4     269.100
295    ``tr_eval_tdata[96]``   out  M4     269.292
296    ``tr_eval_tdata[106]``  out  M4     269.388
297    ``tr_eval_tdata[41]``   out  M6     269.456
298    ``tr_eval_tdata[30]``   out  M6     269.584
299    ``tr_eval_tdata[98]``   out  M4     269.676
300    ``tr_eval_tdata[32]``   out  M6     269.712
301    ``tr_eval_tdata[95]``   out  M4     269.772
302    ``tr_eval_tdata[107]``  out  M6     269.840
303    ``tr_eval_tdata[46]``   out  M4     269.868
304    ``tr_eval_tdata[31]``   out  M4     269.964
305    ``tr_eval_tdata[120]``  out  M6     269.968
306    ``tr_eval_tdata[103]``  out  M4     270.060
307    ``tr_eval_tdata[100]``  out  M6     270.096
308    ``tr_eval_tdata[121]``  out  M4     270.156
309    ``tr_eval_tdata[12]``   out  M6     270.224
310    ``tr_eval_tdata[35]``   out  M4     270.252
311    ``tr_eval_tdata[42]``   out  M4     270.348
312    ``tr_eval_tdata[44]``   out  M6     270.352
313    ``tr_eval_tdata[0]``    out  M4     270.444
314    ``tr_eval_tdata[97]``   out  M6     270.480
315    ``tr_eval_tdata[1]``    out  M4     270.540
316    ``tr_chal_tdata[55]``   in   M6     272.016
317    ``tr_chal_tdata[56]``   in   M4     272.076
318    ``tr_chal_tdata[58]``   in   M6     272.144
319    ``tr_chal_tdata[57]``   in   M4     272.172
320    ``tr_chal_tdata[34]``   in   M4     272.364
321    ``tr_chal_tdata[59]``   in   M6     272.400
322    ``tr_chal_tdata[35]``   in   M4     272.460
323    ``tr_chal_tdata[60]``   in   M6     272.528
324    ``tr_chal_tdata[61]``   in   M4     272.556
325    ``tr_chal_tdata[38]``   in   M4     272.652
326    ``tr_chal_tdata[31]``   in   M6     272.656
327    ``tr_chal_tdata[37]``   in   M4     272.748
328    ``tr_chal_tdata[33]``   in   M6     272.784
329    ``tr_chal_tdata[36]``   in   M4     272.844
330    ``tr_chal_tdata[32]``   in   M4     272.940
331    ``tr_chal_tdata[42]``   in   M6     273.040
332    ``tr_chal_tdata[39]``   in   M4     273.132
333    ``tr_chal_tdata[41]``   in   M6     273.168
334    ``tr_chal_tdata[40]``   in   M4     273.228
335    ``tr_chal_tdata[45]``   in   M4     273.324
336    ``tr_chal_tdata[43]``   in   M4     273.420
337    ``tr_chal_tdata[44]``   in   M6     273.424
338    ``tr_chal_tdata[46]``   in   M4     273.516
339    ``tr_chal_tdata[50]``   in   M6     273.552
340    ``tr_chal_tdata[49]``   in   M4     273.612
341    ``tr_chal_tdata[48]``   in   M4     273.708
342    ``tr_chal_tdata[47]``   in   M4     273.804
343    ``tr_chal_tdata[53]``   in   M4     273.900
344    ``tr_chal_tdata[54]``   in   M6     273.936
345    ``tr_chal_tdata[51]``   in   M4     273.996
346    ``tr_chal_tdata[52]``   in   M6     274.064
347    ``tr_chal_tdata[9]``    in   M4     275.148
348    ``tr_chal_tdata[10]``   in   M6     275.216
349    ``tr_chal_tdata[11]``   in   M4     275.244
350    ``tr_chal_tdata[1]``    in   M4     275.340
351    ``tr_chal_tdata[8]``    in   M6     275.344
352    ``tr_chal_tdata[6]``    in   M4     275.436
353    ``tr_chal_tdata[5]``    in   M6     275.472
354    ``tr_chal_tdata[7]``    in   M4     275.532
355    ``tr_chal_tdata[3]``    in   M6     275.600
356    ``tr_chal_tdata[13]``   in   M4     275.628
357    ``tr_chal_tdata[0]``    in   M4     275.724
358    ``tr_chal_tdata[12]``   in   M6     275.728
359    ``tr_chal_tdata[4]``    in   M4     275.820
360    ``tr_chal_tdata[14]``   in   M6     275.856
361    ``tr_chal_tdata[2]``    in   M4     275.916
362    ``tr_chal_tdata[15]``   in   M4     276.108
363    ``tr_chal_tdata[25]``   in   M4     276.204
364    ``tr_chal_tdata[20]``   in   M6     276.368
365    ``tr_chal_tdata[22]``   in   M4     276.396
366    ``tr_chal_tdata[19]``   in   M4     276.492
367    ``tr_chal_tdata[21]``   in   M6     276.496
368    ``tr_chal_tdata[30]``   in   M4     276.588
369    ``tr_chal_tdata[23]``   in   M6     276.624
370    ``tr_chal_tdata[16]``   in   M4     276.684
371    ``tr_chal_tdata[29]``   in   M6     276.752
372    ``tr_chal_tdata[18]``   in   M4     276.780
373    ``tr_chal_tdata[17]``   in   M4     276.876
374    ``tr_chal_tdata[28]``   in   M6     276.880
375    ``tr_chal_tdata[24]``   in   M4     276.972
376    ``tr_chal_tdata[27]``   in   M6     277.008
377    ``tr_chal_tdata[26]``   in   M4     277.068
=====  ======================  ===  =====  =======

9.3 South edge
--------------

The 306 pins of the south edge are listed west to east, with their position
in x.

=====  =================  ===  =====  =======
Order  Pin                Dir  Layer  x (um)
=====  =================  ===  =====  =======
1      ``test_mode``      in   M5     32.172
2      ``scan_in[128]``   in   M5     40.812
3      ``scan_out[128]``  out  M5     41.772
4      ``scan_in[64]``    in   M5     55.404
5      ``scan_in[0]``     in   M7     55.440
6      ``scan_in[74]``    in   M5     55.500
7      ``scan_in[10]``    in   M7     55.568
8      ``scan_in[75]``    in   M5     55.596
9      ``scan_in[11]``    in   M5     55.692
10     ``scan_in[76]``    in   M7     55.696
11     ``scan_in[12]``    in   M5     55.788
12     ``scan_in[77]``    in   M7     55.824
13     ``scan_in[13]``    in   M5     55.884
14     ``scan_in[78]``    in   M7     55.952
15     ``scan_in[14]``    in   M5     55.980
16     ``scan_in[15]``    in   M5     56.076
17     ``scan_in[79]``    in   M7     56.080
18     ``scan_in[1]``     in   M5     56.172
19     ``scan_in[65]``    in   M7     56.208
20     ``scan_in[2]``     in   M5     56.268
21     ``scan_in[66]``    in   M7     56.336
22     ``scan_in[3]``     in   M5     56.364
23     ``scan_in[67]``    in   M5     56.460
24     ``scan_in[4]``     in   M7     56.464
25     ``scan_in[68]``    in   M5     56.556
26     ``scan_in[5]``     in   M7     56.592
27     ``scan_in[69]``    in   M5     56.652
28     ``scan_in[129]``   in   M5     79.788
29     ``scan_out[129]``  out  M5     80.796
30     ``scan_in[130]``   in   M5     118.764
31     ``scan_out[130]``  out  M5     119.772
32     ``scan_out[65]``   out  M7     139.664
33     ``scan_out[1]``    out  M5     139.692
34     ``scan_out[6]``    out  M5     139.884
35     ``scan_out[70]``   out  M7     139.920
36     ``scan_out[71]``   out  M5     140.556
37     ``scan_out[7]``    out  M7     140.560
38     ``scan_out[9]``    out  M7     140.816
39     ``scan_out[73]``   out  M5     140.844
40     ``scan_out[78]``   out  M7     141.072
41     ``scan_out[14]``   out  M5     141.132
42     ``scan_out[67]``   out  M7     141.200
43     ``scan_out[3]``    out  M5     141.228
44     ``scan_out[2]``    out  M5     141.420
45     ``scan_out[66]``   out  M7     141.456
46     ``scan_out[69]``   out  M7     141.584
47     ``scan_out[5]``    out  M5     141.612
48     ``scan_out[68]``   out  M7     141.840
49     ``scan_out[4]``    out  M5     141.900
50     ``scan_out[74]``   out  M7     141.968
51     ``scan_out[10]``   out  M5     141.996
52     ``scan_out[75]``   out  M7     142.224
53     ``scan_out[11]``   out  M5     142.284
54     ``scan_out[79]``   out  M7     142.352
55     ``scan_out[15]``   out  M5     142.380
56     ``scan_out[13]``   out  M5     142.860
57     ``scan_out[77]``   out  M7     142.864
58     ``scan_out[76]``   out  M7     142.992
59     ``scan_out[12]``   out  M5     143.052
60     ``scan_out[0]``    out  M5     143.724
61     ``scan_out[64]``   out  M7     143.760
62     ``scan_out[72]``   out  M5     144.108
63     ``scan_out[8]``    out  M7     144.144
64     ``scan_in[131]``   in   M5     157.740
65     ``scan_out[131]``  out  M5     158.748
66     ``scan_in[132]``   in   M5     196.716
67     ``scan_out[132]``  out  M5     197.724
68     ``scan_in[6]``     in   M5     235.020
69     ``scan_in[70]``    in   M7     235.024
70     ``scan_in[71]``    in   M5     235.116
71     ``scan_in[7]``     in   M7     235.152
72     ``scan_in[72]``    in   M5     235.212
73     ``scan_in[8]``     in   M7     235.280
74     ``scan_in[73]``    in   M5     235.308
75     ``scan_in[9]``     in   M5     235.404
76     ``scan_in[133]``   in   M5     235.740
77     ``scan_out[133]``  out  M5     236.748
78     ``scan_in[80]``    in   M5     274.860
79     ``scan_in[16]``    in   M5     274.956
80     ``scan_in[90]``    in   M7     274.960
81     ``scan_in[26]``    in   M5     275.052
82     ``scan_in[91]``    in   M7     275.088
83     ``scan_in[27]``    in   M5     275.148
84     ``scan_in[92]``    in   M7     275.216
85     ``scan_in[28]``    in   M5     275.244
86     ``scan_in[29]``    in   M5     275.340
87     ``scan_in[93]``    in   M7     275.344
88     ``scan_in[30]``    in   M5     275.436
89     ``scan_in[94]``    in   M7     275.472
90     ``scan_in[31]``    in   M5     275.532
91     ``scan_in[95]``    in   M7     275.600
92     ``scan_in[17]``    in   M5     275.628
93     ``scan_in[81]``    in   M5     275.724
94     ``scan_in[18]``    in   M7     275.728
95     ``scan_in[82]``    in   M5     275.820
96     ``scan_in[19]``    in   M7     275.856
97     ``scan_in[83]``    in   M5     275.916
98     ``scan_in[20]``    in   M7     275.984
99     ``scan_in[84]``    in   M5     276.012
100    ``scan_in[21]``    in   M5     276.108
101    ``scan_in[85]``    in   M7     276.112
102    ``scan_in[134]``   in   M5     276.444
103    ``scan_out[134]``  out  M5     277.452
104    ``scan_in[135]``   in   M5     313.692
105    ``scan_out[135]``  out  M5     314.700
106    ``scan_in[136]``   in   M5     352.668
107    ``scan_out[136]``  out  M5     353.676
108    ``scan_out[17]``   out  M5     359.148
109    ``scan_out[81]``   out  M7     359.184
110    ``scan_out[86]``   out  M7     359.312
111    ``scan_out[22]``   out  M5     359.340
112    ``scan_out[87]``   out  M7     359.952
113    ``scan_out[23]``   out  M5     360.012
114    ``scan_out[25]``   out  M5     360.300
115    ``scan_out[89]``   out  M7     360.336
116    ``scan_out[30]``   out  M5     360.588
117    ``scan_out[94]``   out  M7     360.592
118    ``scan_out[19]``   out  M5     360.684
119    ``scan_out[83]``   out  M7     360.720
120    ``scan_out[82]``   out  M7     360.848
121    ``scan_out[18]``   out  M5     360.876
122    ``scan_out[21]``   out  M5     361.068
123    ``scan_out[85]``   out  M7     361.104
124    ``scan_out[20]``   out  M5     361.356
125    ``scan_out[84]``   out  M7     361.360
126    ``scan_out[26]``   out  M5     361.452
127    ``scan_out[90]``   out  M7     361.488
128    ``scan_out[27]``   out  M5     361.740
129    ``scan_out[91]``   out  M7     361.744
130    ``scan_out[31]``   out  M5     361.836
131    ``scan_out[95]``   out  M7     361.872
132    ``scan_out[93]``   out  M7     362.256
133    ``scan_out[29]``   out  M5     362.316
134    ``scan_out[28]``   out  M5     362.508
135    ``scan_out[92]``   out  M7     362.512
136    ``scan_out[80]``   out  M7     363.152
137    ``scan_out[16]``   out  M5     363.180
138    ``scan_out[88]``   out  M7     363.536
139    ``scan_out[24]``   out  M5     363.564
140    ``scan_in[137]``   in   M5     391.692
141    ``scan_out[137]``  out  M5     392.652
142    ``scan_in[138]``   in   M5     430.668
143    ``scan_out[138]``  out  M5     431.676
144    ``scan_in[86]``    in   M7     454.416
145    ``scan_in[22]``    in   M5     454.476
146    ``scan_in[87]``    in   M7     454.544
147    ``scan_in[23]``    in   M5     454.572
148    ``scan_in[24]``    in   M5     454.668
149    ``scan_in[88]``    in   M7     454.672
150    ``scan_in[25]``    in   M5     454.764
151    ``scan_in[89]``    in   M7     454.800
152    ``scan_in[139]``   in   M5     469.644
153    ``scan_out[139]``  out  M5     470.652
154    ``scan_in[96]``    in   M5     494.316
155    ``scan_in[32]``    in   M7     494.352
156    ``scan_in[42]``    in   M5     494.412
157    ``scan_in[106]``   in   M7     494.480
158    ``scan_in[43]``    in   M5     494.508
159    ``scan_in[107]``   in   M5     494.604
160    ``scan_in[44]``    in   M7     494.608
161    ``scan_in[108]``   in   M5     494.700
162    ``scan_in[45]``    in   M7     494.736
163    ``scan_in[109]``   in   M5     494.796
164    ``scan_in[46]``    in   M7     494.864
165    ``scan_in[110]``   in   M5     494.892
166    ``scan_in[111]``   in   M5     494.988
167    ``scan_in[47]``    in   M7     494.992
168    ``scan_in[33]``    in   M5     495.084
169    ``scan_in[97]``    in   M7     495.120
170    ``scan_in[34]``    in   M5     495.180
171    ``scan_in[98]``    in   M7     495.248
172    ``scan_in[35]``    in   M5     495.276
173    ``scan_in[99]``    in   M5     495.372
174    ``scan_in[100]``   in   M7     495.376
175    ``scan_in[36]``    in   M5     495.468
176    ``scan_in[101]``   in   M7     495.504
177    ``scan_in[37]``    in   M5     495.564
178    ``scan_in[140]``   in   M5     508.620
179    ``scan_out[140]``  out  M5     509.628
180    ``scan_in[141]``   in   M5     547.644
181    ``scan_out[141]``  out  M5     548.604
182    ``scan_out[97]``   out  M7     578.576
183    ``scan_out[33]``   out  M5     578.604
184    ``scan_out[102]``  out  M5     578.796
185    ``scan_out[38]``   out  M7     578.832
186    ``scan_out[103]``  out  M5     579.468
187    ``scan_out[39]``   out  M7     579.472
188    ``scan_out[41]``   out  M7     579.728
189    ``scan_out[105]``  out  M5     579.756
190    ``scan_out[46]``   out  M7     579.984
191    ``scan_out[110]``  out  M5     580.044
192    ``scan_out[99]``   out  M7     580.112
193    ``scan_out[35]``   out  M5     580.140
194    ``scan_out[34]``   out  M5     580.332
195    ``scan_out[98]``   out  M7     580.368
196    ``scan_out[37]``   out  M7     580.496
197    ``scan_out[101]``  out  M5     580.524
198    ``scan_out[36]``   out  M7     580.752
199    ``scan_out[100]``  out  M5     580.812
200    ``scan_out[42]``   out  M7     580.880
201    ``scan_out[106]``  out  M5     580.908
202    ``scan_out[43]``   out  M7     581.136
203    ``scan_out[107]``  out  M5     581.196
204    ``scan_out[47]``   out  M7     581.264
205    ``scan_out[111]``  out  M5     581.292
206    ``scan_out[109]``  out  M5     581.772
207    ``scan_out[45]``   out  M7     581.776
208    ``scan_out[44]``   out  M7     581.904
209    ``scan_out[108]``  out  M5     581.964
210    ``scan_out[32]``   out  M5     582.636
211    ``scan_out[96]``   out  M7     582.672
212    ``scan_out[104]``  out  M5     583.020
213    ``scan_out[40]``   out  M7     583.056
214    ``scan_in[142]``   in   M5     586.620
215    ``scan_out[142]``  out  M5     587.628
216    ``scan_in[143]``   in   M5     625.596
217    ``scan_out[143]``  out  M5     626.604
218    ``scan_in[144]``   in   M5     664.572
219    ``scan_out[144]``  out  M5     665.580
220    ``scan_in[102]``   in   M5     673.932
221    ``scan_in[38]``    in   M7     673.936
222    ``scan_in[103]``   in   M5     674.028
223    ``scan_in[39]``    in   M7     674.064
224    ``scan_in[104]``   in   M5     674.124
225    ``scan_in[40]``    in   M7     674.192
226    ``scan_in[105]``   in   M5     674.220
227    ``scan_in[41]``    in   M5     674.316
228    ``scan_en``        in   M5     701.964
229    ``scan_in[145]``   in   M5     703.548
230    ``scan_out[145]``  out  M5     704.556
231    ``scan_in[48]``    in   M5     713.772
232    ``scan_in[112]``   in   M5     713.868
233    ``scan_in[58]``    in   M7     713.872
234    ``scan_in[122]``   in   M5     713.964
235    ``scan_in[59]``    in   M7     714.000
236    ``scan_in[123]``   in   M5     714.060
237    ``scan_in[60]``    in   M7     714.128
238    ``scan_in[124]``   in   M5     714.156
239    ``scan_in[125]``   in   M5     714.252
240    ``scan_in[61]``    in   M7     714.256
241    ``scan_in[126]``   in   M5     714.348
242    ``scan_in[62]``    in   M7     714.384
243    ``scan_in[127]``   in   M5     714.444
244    ``scan_in[63]``    in   M7     714.512
245    ``scan_in[113]``   in   M5     714.540
246    ``scan_in[49]``    in   M5     714.636
247    ``scan_in[114]``   in   M7     714.640
248    ``scan_in[50]``    in   M5     714.732
249    ``scan_in[115]``   in   M7     714.768
250    ``scan_in[51]``    in   M5     714.828
251    ``scan_in[116]``   in   M7     714.896
252    ``scan_in[52]``    in   M5     714.924
253    ``scan_in[117]``   in   M5     715.020
254    ``scan_in[53]``    in   M7     715.024
255    ``scan_in[146]``   in   M5     742.572
256    ``scan_out[146]``  out  M5     743.580
257    ``scan_in[147]``   in   M5     781.548
258    ``scan_out[147]``  out  M5     782.556
259    ``scan_out[113]``  out  M5     798.060
260    ``scan_out[49]``   out  M7     798.096
261    ``scan_out[54]``   out  M7     798.224
262    ``scan_out[118]``  out  M5     798.252
263    ``scan_out[55]``   out  M7     798.864
264    ``scan_out[119]``  out  M5     798.924
265    ``scan_out[121]``  out  M5     799.212
266    ``scan_out[57]``   out  M7     799.248
267    ``scan_out[126]``  out  M5     799.500
268    ``scan_out[62]``   out  M7     799.504
269    ``scan_out[115]``  out  M5     799.596
270    ``scan_out[51]``   out  M7     799.632
271    ``scan_out[50]``   out  M7     799.760
272    ``scan_out[114]``  out  M5     799.788
273    ``scan_out[117]``  out  M5     799.980
274    ``scan_out[53]``   out  M7     800.016
275    ``scan_out[116]``  out  M5     800.268
276    ``scan_out[52]``   out  M7     800.272
277    ``scan_out[122]``  out  M5     800.364
278    ``scan_out[58]``   out  M7     800.400
279    ``scan_out[123]``  out  M5     800.652
280    ``scan_out[59]``   out  M7     800.656
281    ``scan_out[127]``  out  M5     800.748
282    ``scan_out[63]``   out  M7     800.784
283    ``scan_out[61]``   out  M7     801.168
284    ``scan_out[125]``  out  M5     801.228
285    ``scan_out[124]``  out  M5     801.420
286    ``scan_out[60]``   out  M7     801.424
287    ``scan_out[48]``   out  M7     802.064
288    ``scan_out[112]``  out  M5     802.092
289    ``scan_out[56]``   out  M7     802.448
290    ``scan_out[120]``  out  M5     802.476
291    ``scan_in[148]``   in   M5     820.524
292    ``scan_out[148]``  out  M5     821.532
293    ``scan_in[149]``   in   M5     859.500
294    ``scan_out[149]``  out  M5     860.508
295    ``scan_in[54]``    in   M7     893.328
296    ``scan_in[118]``   in   M5     893.388
297    ``scan_in[55]``    in   M7     893.456
298    ``scan_in[119]``   in   M5     893.484
299    ``scan_in[120]``   in   M5     893.580
300    ``scan_in[56]``    in   M7     893.584
301    ``scan_in[121]``   in   M5     893.676
302    ``scan_in[57]``    in   M7     893.712
303    ``scan_in[150]``   in   M5     898.524
304    ``scan_out[150]``  out  M5     899.484
305    ``scan_in[151]``   in   M5     937.500
306    ``scan_out[151]``  out  M5     938.508
=====  =================  ===  =====  =======

9.4 West edge
-------------

The 203 pins of the west edge are listed south to north, with their position
in y.

=====  ==================  ===  =====  =======
Order  Pin                 Dir  Layer  y (um)
=====  ==================  ===  =====  =======
1      ``in_c_tdata[59]``  in   M4     195.852
2      ``in_c_tdata[58]``  in   M6     195.856
3      ``in_c_tdata[57]``  in   M4     195.948
4      ``in_c_tdata[56]``  in   M6     195.984
5      ``in_c_tdata[55]``  in   M4     196.044
6      ``in_c_tdata[54]``  in   M6     196.112
7      ``in_c_tdata[53]``  in   M4     196.140
8      ``in_c_tdata[52]``  in   M4     196.236
9      ``in_c_tdata[51]``  in   M6     196.240
10     ``in_b_tdata[59]``  in   M4     196.332
11     ``in_b_tdata[58]``  in   M6     196.368
12     ``in_b_tdata[57]``  in   M4     196.428
13     ``in_b_tdata[56]``  in   M6     196.496
14     ``in_b_tdata[55]``  in   M4     196.524
15     ``in_b_tdata[54]``  in   M4     196.620
16     ``in_b_tdata[53]``  in   M6     196.624
17     ``in_b_tdata[52]``  in   M4     196.716
18     ``in_b_tdata[51]``  in   M6     196.752
19     ``in_a_tdata[59]``  in   M4     196.812
20     ``in_a_tdata[58]``  in   M6     196.880
21     ``in_a_tdata[57]``  in   M4     196.908
22     ``in_a_tdata[56]``  in   M4     197.004
23     ``in_a_tdata[55]``  in   M6     197.008
24     ``core_clk``        in   M6     253.328
25     ``in_c_tdata[31]``  in   M6     270.224
26     ``in_c_tdata[47]``  in   M4     270.252
27     ``in_c_tdata[48]``  in   M4     270.348
28     ``in_c_tdata[50]``  in   M6     270.352
29     ``in_c_tdata[49]``  in   M4     270.444
30     ``in_c_tdata[27]``  in   M6     270.480
31     ``in_c_tdata[23]``  in   M6     270.608
32     ``in_c_tdata[20]``  in   M4     270.636
33     ``in_c_tdata[25]``  in   M4     270.732
34     ``in_b_tdata[27]``  in   M6     270.736
35     ``in_c_tdata[28]``  in   M4     270.828
36     ``in_b_tdata[25]``  in   M6     270.864
37     ``in_c_tdata[21]``  in   M4     270.924
38     ``in_b_tdata[23]``  in   M6     270.992
39     ``in_b_tdata[50]``  in   M4     271.020
40     ``in_b_tdata[49]``  in   M4     271.116
41     ``in_b_tdata[48]``  in   M6     271.120
42     ``in_b_tdata[28]``  in   M4     271.212
43     ``in_b_tdata[31]``  in   M6     271.248
44     ``in_b_tdata[29]``  in   M4     271.308
45     ``in_c_tdata[26]``  in   M4     271.404
46     ``in_b_tdata[20]``  in   M6     271.760
47     ``in_c_tdata[30]``  in   M4     271.788
48     ``in_b_tdata[21]``  in   M4     271.884
49     ``in_c_tdata[22]``  in   M4     271.980
50     ``in_b_tdata[47]``  in   M6     272.016
51     ``in_b_tdata[30]``  in   M6     272.144
52     ``in_b_tdata[22]``  in   M4     272.172
53     ``in_b_tdata[26]``  in   M4     272.268
54     ``in_b_tdata[46]``  in   M4     272.556
55     ``in_c_tdata[29]``  in   M4     272.940
56     ``in_a_tdata[27]``  in   M4     273.036
57     ``in_b_tdata[34]``  in   M6     273.040
58     ``in_a_tdata[25]``  in   M4     273.132
59     ``in_a_tdata[23]``  in   M6     273.168
60     ``in_a_tdata[28]``  in   M4     273.228
61     ``in_a_tdata[47]``  in   M6     273.296
62     ``in_a_tdata[20]``  in   M4     273.324
63     ``in_a_tdata[31]``  in   M4     273.420
64     ``in_a_tdata[26]``  in   M6     273.424
65     ``in_a_tdata[50]``  in   M4     273.516
66     ``in_c_tdata[46]``  in   M6     273.552
67     ``in_a_tdata[21]``  in   M4     273.612
68     ``in_a_tdata[22]``  in   M6     273.680
69     ``in_a_tdata[48]``  in   M4     273.708
70     ``in_a_tdata[30]``  in   M6     273.808
71     ``in_a_tdata[49]``  in   M4     273.900
72     ``in_a_tdata[63]``  in   M6     274.192
73     ``in_a_tdata[29]``  in   M4     274.284
74     ``in_b_tdata[63]``  in   M6     274.320
75     ``in_b_tdata[62]``  in   M4     274.380
76     ``in_a_tdata[62]``  in   M6     274.448
77     ``in_a_tdata[45]``  in   M4     274.668
78     ``in_a_tdata[46]``  in   M6     274.704
79     ``in_b_tdata[35]``  in   M4     274.764
80     ``in_a_tdata[35]``  in   M6     274.832
81     ``in_c_tdata[35]``  in   M6     274.960
82     ``in_b_tdata[41]``  in   M6     275.088
83     ``in_b_tdata[24]``  in   M4     275.148
84     ``in_c_tdata[24]``  in   M6     275.216
85     ``in_b_tdata[45]``  in   M4     275.244
86     ``in_c_tdata[45]``  in   M6     275.472
87     ``in_c_tdata[34]``  in   M4     275.532
88     ``in_a_tdata[36]``  in   M4     275.820
89     ``in_b_tdata[36]``  in   M4     275.916
90     ``in_b_tdata[44]``  in   M6     275.984
91     ``in_a_tdata[34]``  in   M4     276.012
92     ``in_a_tdata[61]``  in   M4     276.108
93     ``in_b_tdata[61]``  in   M6     276.112
94     ``in_c_tdata[10]``  in   M4     276.300
95     ``in_b_tdata[60]``  in   M6     276.368
96     ``in_c_tdata[40]``  in   M4     276.492
97     ``in_c_tdata[36]``  in   M6     276.496
98     ``in_c_tdata[9]``   in   M6     276.624
99     ``in_c_tdata[44]``  in   M4     276.684
100    ``in_b_tdata[12]``  in   M6     276.752
101    ``in_b_tdata[39]``  in   M4     276.780
102    ``in_a_tdata[44]``  in   M4     276.876
103    ``in_a_tdata[18]``  in   M6     276.880
104    ``in_c_tdata[63]``  in   M4     276.972
105    ``in_a_tdata[41]``  in   M4     277.068
106    ``in_c_tdata[41]``  in   M6     277.136
107    ``in_c_tdata[62]``  in   M4     277.164
108    ``in_c_tdata[11]``  in   M4     277.260
109    ``in_b_tdata[40]``  in   M6     277.264
110    ``in_a_tdata[40]``  in   M4     277.356
111    ``in_c_tdata[17]``  in   M6     277.392
112    ``in_a_tdata[19]``  in   M4     277.452
113    ``in_c_tdata[12]``  in   M6     277.520
114    ``in_a_tdata[14]``  in   M6     277.648
115    ``in_a_tdata[39]``  in   M4     277.836
116    ``in_a_tdata[12]``  in   M4     277.932
117    ``in_c_tdata[19]``  in   M4     278.028
118    ``in_a_tdata[24]``  in   M6     278.032
119    ``in_b_tdata[19]``  in   M4     278.124
120    ``in_b_tdata[38]``  in   M6     278.160
121    ``in_c_tdata[39]``  in   M4     278.220
122    ``in_a_tdata[16]``  in   M4     278.316
123    ``in_b_tdata[37]``  in   M4     278.412
124    ``in_a_tdata[38]``  in   M4     278.604
125    ``in_c_tdata[15]``  in   M6     278.672
126    ``in_c_tdata[38]``  in   M4     278.700
127    ``in_c_tdata[14]``  in   M6     278.800
128    ``in_c_tdata[37]``  in   M6     278.928
129    ``in_c_tdata[43]``  in   M4     278.988
130    ``in_a_tdata[11]``  in   M6     279.056
131    ``in_c_tdata[42]``  in   M4     279.084
132    ``in_a_tdata[37]``  in   M4     279.180
133    ``in_a_tdata[17]``  in   M6     279.184
134    ``in_c_tdata[18]``  in   M4     279.276
135    ``in_c_tdata[16]``  in   M6     279.312
136    ``in_b_tdata[43]``  in   M4     279.372
137    ``in_a_tdata[43]``  in   M6     279.440
138    ``in_a_tdata[42]``  in   M4     279.468
139    ``in_b_tdata[10]``  in   M4     279.564
140    ``in_b_tdata[42]``  in   M6     279.568
141    ``in_a_tdata[7]``   in   M4     279.660
142    ``in_c_tdata[7]``   in   M6     279.696
143    ``in_a_tdata[15]``  in   M6     279.824
144    ``in_c_tdata[13]``  in   M6     279.952
145    ``in_a_tdata[0]``   in   M4     280.044
146    ``in_a_tdata[10]``  in   M6     280.080
147    ``in_c_tdata[8]``   in   M4     280.140
148    ``in_a_tdata[54]``  in   M6     280.208
149    ``in_a_tdata[53]``  in   M4     280.236
150    ``in_a_tdata[9]``   in   M4     280.332
151    ``in_a_tdata[52]``  in   M6     280.336
152    ``in_c_tdata[5]``   in   M4     280.428
153    ``in_a_tdata[51]``  in   M6     280.464
154    ``in_a_tdata[13]``  in   M4     280.524
155    ``in_c_tdata[33]``  in   M6     280.592
156    ``in_a_tdata[3]``   in   M4     280.620
157    ``in_c_tdata[6]``   in   M4     280.716
158    ``in_c_tdata[32]``  in   M6     280.720
159    ``in_b_tdata[13]``  in   M4     280.812
160    ``in_a_tdata[8]``   in   M6     280.848
161    ``in_b_tdata[11]``  in   M4     280.908
162    ``in_a_tdata[33]``  in   M6     280.976
163    ``in_a_tdata[32]``  in   M4     281.004
164    ``in_b_tdata[32]``  in   M4     281.100
165    ``in_b_tdata[3]``   in   M6     281.104
166    ``in_b_tdata[33]``  in   M4     281.196
167    ``in_b_tdata[5]``   in   M6     281.232
168    ``in_a_tdata[60]``  in   M4     281.292
169    ``in_b_tdata[7]``   in   M6     281.360
170    ``in_a_tdata[6]``   in   M4     281.388
171    ``in_c_tdata[60]``  in   M4     281.484
172    ``in_a_tdata[1]``   in   M6     281.488
173    ``in_c_tdata[4]``   in   M4     281.580
174    ``in_a_tdata[5]``   in   M6     281.616
175    ``in_a_tdata[4]``   in   M4     281.676
176    ``core_rst_n``      in   M6     281.744
177    ``in_b_tvalid``     in   M4     281.772
178    ``in_b_tready``     out  M4     281.868
179    ``in_b_tlast``      in   M6     281.872
180    ``in_b_tdata[9]``   in   M4     281.964
181    ``in_a_tdata[2]``   in   M6     282.000
182    ``in_b_tdata[4]``   in   M4     282.060
183    ``in_b_tdata[0]``   in   M6     282.128
184    ``in_b_tdata[18]``  in   M4     282.156
185    ``in_c_tdata[1]``   in   M4     282.252
186    ``in_c_tdata[2]``   in   M6     282.256
187    ``in_c_tdata[61]``  in   M4     282.348
188    ``in_c_tdata[0]``   in   M6     282.384
189    ``in_c_tdata[3]``   in   M4     282.444
190    ``in_a_tlast``      in   M6     282.512
191    ``in_b_tdata[14]``  in   M4     282.540
192    ``in_c_tvalid``     in   M4     282.636
193    ``in_b_tdata[2]``   in   M6     282.640
194    ``in_c_tlast``      in   M4     282.732
195    ``in_b_tdata[17]``  in   M6     282.768
196    ``in_b_tdata[8]``   in   M4     282.828
197    ``in_b_tdata[1]``   in   M6     282.896
198    ``in_c_tready``     out  M4     282.924
199    ``in_b_tdata[6]``   in   M4     283.020
200    ``in_b_tdata[16]``  in   M6     283.024
201    ``in_b_tdata[15]``  in   M4     283.116
202    ``in_a_tready``     out  M6     283.152
203    ``in_a_tvalid``     in   M4     283.212
=====  ==================  ===  =====  =======

9.5 Supply pins
---------------

The supply pins are straps across the die, given below by net and layer with
the positions of their first and last centres.

=======  ======  =====  ===========  ======  ==========  ==========  ==========  =========
Pin      Use     Layer  Straps run   Straps  Width (um)  Pitch (um)  First (um)  Last (um)
=======  ======  =====  ===========  ======  ==========  ==========  ==========  =========
``VDD``  power   M9     north-south  88      1.600       10.800      7.896       947.496
``VSS``  ground  M9     north-south  89      1.600       10.800      5.296       955.696
=======  ======  =====  ===========  ======  ==========  ==========  ==========  =========


10. Pin order, ECO revision
===========================

The ECO revision keeps every pin of the base revision in place except the
201 ingest pins. These move to the south edge below the west end column,
in the order and on the layers that the specification gives in section
12.1, so the west edge keeps only ``core_clk`` and ``core_rst_n`` and the
south edge's other pins follow east of the ingest pins.

The tables of this section are generated by ``scripts/pin_order.py`` from
the ECO revision's final DEF on layout L6
(``build/flow/scu_top_eco/final/scu_top.def``), as ``make pin-order`` writes
them to ``build/handoff/scu_top_eco/pin_order.rst``. They are reproduced
here unchanged, with positions measured as in section 9.

.. Generated by scripts/pin_order.py from build/flow/scu_top_eco/final/scu_top.def
   (sha256 9a1825c8c0227266); regenerate rather than edit.

The signal pins of ``scu_top`` lie on the edges as listed below.

=====  ====  ======  ==========  =========
Edge   Pins  Layers  First (um)  Last (um)
=====  ====  ======  ==========  =========
north  100   M5, M7  27.152      34.448
east   377   M4, M6  205.712     277.068
south  507   M5, M7  2.316       938.508
west   2     M6      253.328     281.744
=====  ====  ======  ==========  =========

10.1 North edge
---------------

The 100 pins of the north edge are listed west to east, with their position
in x.

=====  =====================  ===  =====  ======
Order  Pin                    Dir  Layer  x (um)
=====  =====================  ===  =====  ======
1      ``ring_out_data[39]``  out  M7     27.152
2      ``ring_out_data[38]``  out  M5     27.180
3      ``ring_out_data[36]``  out  M5     27.276
4      ``ring_out_data[47]``  out  M7     27.280
5      ``ring_out_data[37]``  out  M5     27.372
6      ``ring_in_data[39]``   in   M7     27.408
7      ``ring_out_data[35]``  out  M5     27.468
8      ``ring_out_data[34]``  out  M7     27.536
9      ``ring_in_data[38]``   in   M5     27.564
10     ``ring_in_data[36]``   in   M5     27.660
11     ``ring_in_data[37]``   in   M7     27.664
12     ``ring_in_data[35]``   in   M5     27.756
13     ``ring_in_data[34]``   in   M7     27.792
14     ``ring_out_data[33]``  out  M5     28.044
15     ``ring_in_valid``      in   M7     28.048
16     ``ring_in_data[42]``   in   M5     28.428
17     ``ring_in_data[33]``   in   M7     28.432
18     ``ring_in_data[45]``   in   M5     28.620
19     ``ring_in_data[46]``   in   M7     28.688
20     ``ring_out_data[42]``  out  M5     28.716
21     ``ring_in_data[44]``   in   M5     28.812
22     ``ring_in_data[47]``   in   M7     28.816
23     ``ring_out_data[10]``  out  M5     28.908
24     ``ring_in_data[40]``   in   M7     28.944
25     ``ring_out_data[15]``  out  M5     29.004
26     ``ring_out_data[13]``  out  M7     29.072
27     ``ring_out_data[40]``  out  M5     29.100
28     ``ring_out_data[12]``  out  M7     29.200
29     ``ring_out_data[44]``  out  M7     29.328
30     ``ring_out_data[46]``  out  M5     29.388
31     ``ring_out_data[45]``  out  M7     29.456
32     ``ring_out_data[11]``  out  M5     29.484
33     ``ring_in_data[41]``   in   M5     29.580
34     ``ring_clk``           in   M7     29.584
35     ``ring_out_data[41]``  out  M5     29.676
36     ``ring_in_data[43]``   in   M7     29.712
37     ``ring_in_data[10]``   in   M5     29.772
38     ``ring_in_data[11]``   in   M7     29.840
39     ``ring_out_valid``     out  M5     29.868
40     ``ring_out_data[43]``  out  M5     29.964
41     ``ring_in_data[15]``   in   M7     29.968
42     ``ring_in_data[13]``   in   M5     30.060
43     ``ring_in_data[12]``   in   M7     30.096
44     ``ring_in_data[32]``   in   M5     30.156
45     ``ring_in_data[9]``    in   M7     30.224
46     ``ring_in_data[0]``    in   M5     30.252
47     ``ring_out_data[32]``  out  M5     30.348
48     ``ring_in_data[3]``    in   M7     30.352
49     ``ring_out_data[0]``   out  M5     30.732
50     ``ring_in_data[4]``    in   M5     30.828
51     ``ring_in_data[14]``   in   M7     30.864
52     ``ring_in_data[8]``    in   M5     30.924
53     ``ring_in_data[1]``    in   M7     30.992
54     ``ring_in_data[2]``    in   M5     31.020
55     ``ring_out_data[9]``   out  M5     31.116
56     ``ring_in_data[5]``    in   M5     31.308
57     ``ring_in_data[7]``    in   M7     31.376
58     ``ring_in_data[6]``    in   M5     31.404
59     ``ring_out_data[3]``   out  M5     31.500
60     ``ring_out_data[5]``   out  M7     31.504
61     ``ring_in_data[16]``   in   M5     31.596
62     ``ring_in_data[17]``   in   M7     31.632
63     ``ring_out_data[6]``   out  M5     31.692
64     ``ring_in_data[18]``   in   M7     31.760
65     ``ring_out_data[16]``  out  M5     31.788
66     ``ring_out_data[17]``  out  M5     31.884
67     ``ring_out_data[7]``   out  M7     31.888
68     ``ring_out_data[4]``   out  M5     31.980
69     ``ring_in_data[19]``   in   M7     32.016
70     ``ring_out_data[18]``  out  M5     32.076
71     ``ring_out_data[8]``   out  M7     32.144
72     ``ring_rst_n``         in   M5     32.172
73     ``ring_out_data[14]``  out  M5     32.268
74     ``ring_out_data[19]``  out  M7     32.272
75     ``ring_out_data[1]``   out  M5     32.364
76     ``ring_in_data[20]``   in   M7     32.400
77     ``ring_out_data[2]``   out  M5     32.460
78     ``ring_out_data[20]``  out  M5     32.652
79     ``ring_in_data[31]``   in   M7     33.296
80     ``ring_in_data[21]``   in   M5     33.324
81     ``ring_in_data[29]``   in   M5     33.420
82     ``ring_out_data[21]``  out  M7     33.424
83     ``ring_in_data[24]``   in   M5     33.516
84     ``ring_in_data[25]``   in   M7     33.552
85     ``ring_in_data[27]``   in   M5     33.612
86     ``ring_in_data[28]``   in   M7     33.680
87     ``ring_in_data[30]``   in   M5     33.708
88     ``ring_in_data[23]``   in   M5     33.804
89     ``ring_in_data[26]``   in   M7     33.808
90     ``ring_in_data[22]``   in   M5     33.900
91     ``ring_out_data[24]``  out  M7     33.936
92     ``ring_out_data[27]``  out  M5     33.996
93     ``ring_out_data[23]``  out  M7     34.064
94     ``ring_out_data[25]``  out  M5     34.092
95     ``ring_out_data[26]``  out  M5     34.188
96     ``ring_out_data[22]``  out  M7     34.192
97     ``ring_out_data[29]``  out  M5     34.284
98     ``ring_out_data[28]``  out  M7     34.320
99     ``ring_out_data[30]``  out  M5     34.380
100    ``ring_out_data[31]``  out  M7     34.448
=====  =====================  ===  =====  ======

10.2 East edge
--------------

The 377 pins of the east edge are listed south to north, with their position
in y.

=====  ======================  ===  =====  =======
Order  Pin                     Dir  Layer  y (um)
=====  ======================  ===  =====  =======
1      ``tr_eval_tdata[89]``   out  M6     205.712
2      ``tr_eval_tdata[58]``   out  M4     205.740
3      ``tr_eval_tdata[59]``   out  M4     205.836
4      ``tr_eval_tdata[79]``   out  M6     205.840
5      ``tr_eval_tdata[90]``   out  M4     205.932
6      ``tr_eval_tdata[82]``   out  M6     205.968
7      ``tr_eval_tdata[73]``   out  M4     206.028
8      ``tr_eval_tdata[91]``   out  M6     206.096
9      ``tr_eval_tdata[84]``   out  M4     206.124
10     ``tr_eval_tdata[56]``   out  M4     206.220
11     ``tr_eval_tdata[92]``   out  M6     206.224
12     ``tr_eval_tdata[57]``   out  M4     206.316
13     ``tr_eval_tdata[54]``   out  M6     206.352
14     ``tr_eval_tdata[78]``   out  M4     206.412
15     ``tr_eval_tdata[86]``   out  M6     206.480
16     ``tr_eval_tdata[87]``   out  M6     206.608
17     ``tr_eval_tdata[83]``   out  M6     206.992
18     ``tr_eval_tdata[63]``   out  M4     208.044
19     ``tr_eval_tdata[187]``  out  M6     208.528
20     ``tr_eval_tdata[181]``  out  M4     208.716
21     ``tr_eval_tdata[206]``  out  M6     208.784
22     ``tr_eval_tdata[210]``  out  M4     208.812
23     ``tr_eval_tdata[214]``  out  M6     209.296
24     ``tr_eval_tdata[183]``  out  M6     209.424
25     ``tr_eval_tdata[178]``  out  M4     209.484
26     ``tr_eval_tdata[213]``  out  M4     209.580
27     ``tr_eval_tdata[211]``  out  M4     209.676
28     ``tr_eval_tdata[208]``  out  M4     209.772
29     ``tr_eval_tdata[202]``  out  M6     209.808
30     ``tr_eval_tdata[203]``  out  M4     209.868
31     ``tr_eval_tdata[216]``  out  M4     210.540
32     ``tr_eval_tdata[207]``  out  M4     210.924
33     ``tr_eval_tdata[182]``  out  M6     211.216
34     ``tr_eval_tdata[180]``  out  M4     211.596
35     ``tr_eval_tdata[197]``  out  M6     212.496
36     ``tr_eval_tdata[80]``   out  M6     212.624
37     ``tr_eval_tdata[215]``  out  M4     212.844
38     ``tr_eval_tdata[204]``  out  M4     213.228
39     ``tr_eval_tdata[188]``  out  M6     213.904
40     ``tr_eval_tdata[45]``   out  M6     214.288
41     ``tr_eval_tdata[76]``   out  M4     214.380
42     ``tr_eval_tdata[64]``   out  M6     214.544
43     ``tr_eval_tdata[169]``  out  M4     214.572
44     ``tr_eval_tdata[74]``   out  M6     215.184
45     ``tr_eval_tdata[198]``  out  M4     215.244
46     ``tr_eval_tdata[200]``  out  M6     215.696
47     ``tr_eval_tdata[88]``   out  M4     216.492
48     ``tr_eval_tdata[179]``  out  M6     217.104
49     ``tr_eval_tdata[209]``  out  M4     217.548
50     ``tr_eval_tdata[55]``   out  M4     217.932
51     ``tr_eval_tdata[85]``   out  M6     218.000
52     ``tr_eval_tdata[75]``   out  M4     219.180
53     ``tr_eval_tdata[199]``  out  M6     219.664
54     ``tr_eval_tdata[186]``  out  M4     220.140
55     ``tr_eval_tdata[201]``  out  M6     220.176
56     ``tr_eval_tdata[77]``   out  M4     220.428
57     ``tr_eval_tdata[62]``   out  M6     220.432
58     ``tr_eval_tdata[19]``   out  M4     220.620
59     ``tr_eval_tdata[60]``   out  M4     220.908
60     ``tr_eval_tdata[143]``  out  M4     221.484
61     ``tr_eval_tdata[184]``  out  M4     222.540
62     ``tr_eval_tdata[67]``   out  M6     222.864
63     ``tr_eval_tdata[195]``  out  M4     223.212
64     ``tr_eval_tdata[189]``  out  M6     223.376
65     ``tr_eval_tdata[185]``  out  M4     223.500
66     ``tr_eval_tdata[65]``   out  M6     223.504
67     ``tr_eval_tdata[61]``   out  M6     223.760
68     ``tr_eval_tdata[191]``  out  M6     224.016
69     ``tr_eval_tdata[71]``   out  M6     224.656
70     ``tr_eval_tdata[175]``  out  M4     225.516
71     ``tr_eval_tdata[196]``  out  M6     225.552
72     ``tr_eval_tdata[72]``   out  M4     225.900
73     ``tr_eval_tdata[51]``   out  M6     226.320
74     ``tr_eval_tdata[212]``  out  M6     226.704
75     ``tr_eval_tdata[147]``  out  M4     226.764
76     ``tr_eval_tdata[24]``   out  M6     226.832
77     ``tr_eval_tdata[148]``  out  M4     227.052
78     ``tr_eval_tdata[16]``   out  M6     227.984
79     ``tr_eval_tdata[205]``  out  M4     228.780
80     ``tr_eval_tdata[81]``   out  M4     228.972
81     ``tr_eval_tdata[23]``   out  M6     229.008
82     ``tr_eval_tdata[192]``  out  M4     229.068
83     ``tr_eval_tdata[140]``  out  M6     229.136
84     ``tr_eval_tdata[53]``   out  M4     229.356
85     ``tr_eval_tdata[177]``  out  M6     229.520
86     ``tr_eval_tdata[68]``   out  M6     229.648
87     ``tr_eval_tdata[144]``  out  M4     230.508
88     ``tr_eval_tdata[190]``  out  M4     231.468
89     ``tr_eval_tdata[66]``   out  M4     231.660
90     ``tr_eval_tdata[20]``   out  M6     231.696
91     ``tr_eval_tdata[70]``   out  M4     232.620
92     ``tr_eval_tdata[174]``  out  M4     232.908
93     ``tr_eval_tdata[50]``   out  M6     232.976
94     ``tr_eval_tdata[142]``  out  M4     233.196
95     ``tr_eval_tdata[17]``   out  M6     233.232
96     ``tr_eval_tdata[139]``  out  M4     233.292
97     ``tr_eval_tdata[194]``  out  M6     234.128
98     ``tr_eval_tdata[11]``   out  M6     234.512
99     ``tr_eval_tdata[193]``  out  M4     234.636
100    ``tr_eval_tdata[173]``  out  M4     234.828
101    ``tr_eval_tdata[113]``  out  M4     235.020
102    ``tr_eval_tdata[18]``   out  M6     235.024
103    ``tr_eval_tdata[237]``  out  M4     235.116
104    ``tr_eval_tdata[135]``  out  M6     235.280
105    ``tr_eval_tdata[69]``   out  M4     235.308
106    ``tr_eval_tdata[141]``  out  M6     235.408
107    ``tr_eval_tdata[15]``   out  M6     235.664
108    ``tr_eval_tdata[49]``   out  M6     236.048
109    ``tr_eval_tdata[145]``  out  M4     237.036
110    ``tr_eval_tdata[123]``  out  M4     237.228
111    ``tr_eval_tdata[167]``  out  M6     237.968
112    ``tr_eval_tdata[172]``  out  M4     238.092
113    ``tr_chal_tdata[84]``   in   M6     238.096
114    ``tr_eval_tdata[247]``  out  M4     238.188
115    ``tr_chal_tdata[87]``   in   M6     238.224
116    ``tr_chal_tdata[80]``   in   M4     238.284
117    ``tr_eval_tdata[48]``   out  M6     238.352
118    ``tr_chal_tdata[83]``   in   M4     238.380
119    ``tr_chal_tdata[79]``   in   M4     238.476
120    ``tr_chal_tdata[82]``   in   M6     238.480
121    ``tr_chal_tdata[86]``   in   M4     238.572
122    ``tr_chal_tdata[81]``   in   M6     238.608
123    ``tr_chal_tdata[88]``   in   M4     238.668
124    ``tr_chal_tdata[85]``   in   M6     238.736
125    ``tr_chal_tdata[89]``   in   M4     238.764
126    ``tr_chal_tdata[92]``   in   M6     238.864
127    ``tr_chal_tdata[90]``   in   M4     238.956
128    ``tr_eval_tdata[21]``   out  M6     239.120
129    ``tr_chal_tdata[78]``   in   M4     239.148
130    ``tr_eval_tdata[43]``   out  M4     239.244
131    ``tr_chal_tdata[66]``   in   M4     239.340
132    ``tr_chal_tdata[65]``   in   M6     239.376
133    ``tr_chal_tdata[63]``   in   M4     239.436
134    ``tr_chal_tdata[91]``   in   M6     239.504
135    ``tr_chal_tdata[67]``   in   M4     239.628
136    ``tr_chal_tdata[72]``   in   M4     239.724
137    ``tr_chal_tdata[64]``   in   M6     239.760
138    ``tr_chal_tdata[62]``   in   M4     239.820
139    ``tr_chal_tdata[69]``   in   M6     239.888
140    ``tr_chal_tdata[70]``   in   M4     240.012
141    ``tr_chal_tdata[75]``   in   M6     240.016
142    ``tr_chal_tdata[68]``   in   M4     240.108
143    ``tr_eval_tdata[108]``  out  M6     240.144
144    ``tr_chal_tdata[73]``   in   M4     240.204
145    ``tr_eval_tdata[232]``  out  M6     240.272
146    ``tr_chal_tdata[76]``   in   M4     240.300
147    ``tr_chal_tdata[71]``   in   M4     240.396
148    ``tr_chal_tdata[74]``   in   M6     240.400
149    ``tr_chal_tdata[77]``   in   M4     240.492
150    ``tr_eval_tdata[138]``  out  M4     241.356
151    ``tr_eval_tdata[171]``  out  M4     242.220
152    ``tr_eval_tdata[47]``   out  M4     242.700
153    ``tr_eval_tdata[14]``   out  M6     242.960
154    ``tr_eval_tdata[137]``  out  M4     242.988
155    ``tr_eval_tdata[149]``  out  M4     243.276
156    ``tr_eval_tdata[238]``  out  M4     243.852
157    ``tr_eval_tdata[114]``  out  M6     243.856
158    ``tr_eval_tdata[228]``  out  M6     244.112
159    ``tr_eval_tdata[25]``   out  M4     244.524
160    ``tr_eval_tdata[13]``   out  M4     245.196
161    ``tr_eval_tdata[134]``  out  M4     245.868
162    ``tr_eval_tdata[104]``  out  M6     246.032
163    ``tr_eval_tdata[160]``  out  M6     246.416
164    ``tr_eval_tdata[22]``   out  M4     246.636
165    ``tr_eval_tdata[146]``  out  M6     246.672
166    ``tr_eval_tdata[130]``  out  M4     246.732
167    ``tr_eval_tdata[163]``  out  M4     246.828
168    ``tr_eval_tdata[36]``   out  M4     246.924
169    ``tr_eval_tdata[109]``  out  M6     247.056
170    ``tr_eval_tdata[131]``  out  M6     247.184
171    ``tr_eval_tdata[233]``  out  M4     247.308
172    ``tr_eval_tdata[39]``   out  M4     247.884
173    ``tr_eval_tdata[132]``  out  M6     247.952
174    ``tr_eval_tdata[10]``   out  M4     248.364
175    ``tr_eval_tdata[7]``    out  M6     248.464
176    ``tr_eval_tdata[218]``  out  M4     248.844
177    ``tr_eval_tdata[6]``    out  M6     248.976
178    ``tr_eval_tdata[246]``  out  M4     249.132
179    ``tr_eval_tdata[243]``  out  M4     249.516
180    ``tr_eval_tdata[119]``  out  M6     249.616
181    ``tr_eval_tdata[225]``  out  M4     249.708
182    ``tr_eval_tdata[122]``  out  M6     249.744
183    ``tr_eval_tdata[8]``    out  M6     250.000
184    ``tr_eval_tdata[94]``   out  M6     250.128
185    ``tr_eval_tdata[162]``  out  M6     250.896
186    ``tr_eval_tdata[9]``    out  M4     251.244
187    ``tr_eval_tdata[229]``  out  M4     251.340
188    ``tr_eval_tdata[38]``   out  M6     251.408
189    ``tr_eval_tdata[242]``  out  M4     251.820
190    ``tr_eval_tdata[157]``  out  M4     252.012
191    ``tr_eval_tdata[118]``  out  M4     252.204
192    ``tr_eval_tdata[133]``  out  M6     252.432
193    ``tr_eval_tdata[105]``  out  M4     252.780
194    ``tr_eval_tdata[151]``  out  M4     252.972
195    ``tr_eval_tdata[217]``  out  M4     253.068
196    ``tr_chal_tdata[112]``  in   M4     253.260
197    ``tr_chal_tdata[116]``  in   M6     253.328
198    ``tr_chal_tdata[113]``  in   M4     253.356
199    ``tr_eval_tdata[93]``   out  M4     253.452
200    ``tr_eval_tdata[33]``   out  M6     253.456
201    ``tr_chal_tdata[115]``  in   M4     253.548
202    ``tr_chal_tdata[111]``  in   M6     253.584
203    ``tr_chal_tdata[110]``  in   M4     253.644
204    ``tr_chal_tdata[114]``  in   M6     253.712
205    ``tr_eval_tdata[150]``  out  M4     253.740
206    ``tr_chal_tdata[109]``  in   M4     253.836
207    ``tr_chal_tdata[117]``  in   M6     253.840
208    ``tr_chal_tdata[118]``  in   M6     253.968
209    ``tr_chal_tdata[122]``  in   M4     254.028
210    ``tr_eval_tdata[236]``  out  M6     254.096
211    ``tr_chal_tdata[123]``  in   M4     254.124
212    ``tr_chal_tdata[119]``  in   M4     254.220
213    ``tr_chal_tdata[121]``  in   M6     254.224
214    ``tr_chal_tdata[120]``  in   M4     254.316
215    ``tr_eval_tdata[112]``  out  M6     254.608
216    ``tr_eval_tdata[27]``   out  M6     254.736
217    ``tr_eval_tdata[164]``  out  M4     254.796
218    ``tr_chal_tdata[107]``  in   M6     254.864
219    ``tr_eval_tdata[26]``   out  M4     254.892
220    ``tr_chal_tdata[105]``  in   M4     254.988
221    ``tr_chal_tdata[106]``  in   M6     254.992
222    ``tr_chal_tdata[101]``  in   M4     255.084
223    ``tr_chal_tdata[108]``  in   M6     255.120
224    ``tr_eval_tdata[127]``  out  M4     255.180
225    ``tr_chal_tdata[103]``  in   M6     255.248
226    ``tr_chal_tdata[104]``  in   M6     255.376
227    ``tr_chal_tdata[102]``  in   M4     255.468
228    ``tr_eval_tdata[129]``  out  M4     255.564
229    ``tr_eval_tdata[5]``    out  M4     255.660
230    ``tr_eval_tdata[128]``  out  M4     255.756
231    ``tr_chal_tdata[99]``   in   M6     255.760
232    ``tr_chal_tdata[94]``   in   M4     255.852
233    ``tr_chal_tdata[93]``   in   M6     255.888
234    ``tr_chal_tdata[97]``   in   M4     255.948
235    ``tr_chal_tdata[95]``   in   M6     256.016
236    ``tr_chal_tdata[100]``  in   M4     256.044
237    ``tr_chal_tdata[96]``   in   M4     256.140
238    ``tr_chal_tdata[98]``   in   M6     256.144
239    ``tr_eval_tdata[40]``   out  M6     256.272
240    ``tr_eval_tdata[158]``  out  M4     256.332
241    ``tr_eval_tdata[101]``  out  M4     257.004
242    ``tr_eval_tdata[4]``    out  M6     257.040
243    ``tr_eval_tdata[235]``  out  M4     257.292
244    ``tr_eval_tdata[111]``  out  M4     257.580
245    ``tr_eval_tdata[3]``    out  M4     258.156
246    ``tr_eval_tdata[223]``  out  M4     258.444
247    ``tr_eval_tdata[34]``   out  M6     258.448
248    ``tr_eval_tdata[153]``  out  M4     258.540
249    ``tr_eval_tdata[29]``   out  M6     258.704
250    ``tr_eval_tdata[176]``  out  M4     259.116
251    ``tr_eval_tdata[239]``  out  M4     259.788
252    ``tr_eval_tdata[52]``   out  M6     259.984
253    ``tr_eval_tdata[99]``   out  M4     260.076
254    ``tr_eval_tdata[115]``  out  M6     260.240
255    ``tr_eval_tdata[126]``  out  M4     261.228
256    ``tr_eval_tdata[152]``  out  M4     261.996
257    ``tr_eval_tdata[28]``   out  M6     262.032
258    ``tr_eval_tdata[240]``  out  M6     262.416
259    ``tr_eval_tdata[161]``  out  M4     262.476
260    ``tr_eval_tdata[116]``  out  M4     262.860
261    ``tr_eval_tdata[2]``    out  M6     263.056
262    ``tr_eval_tlast``       out  M6     263.696
263    ``tr_eval_tdata[226]``  out  M4     263.820
264    ``tr_eval_tdata[37]``   out  M4     263.916
265    ``tr_eval_tready``      in   M6     264.080
266    ``tr_eval_tvalid``      out  M4     264.108
267    ``tr_chal_tvalid``      in   M4     264.684
268    ``tr_chal_tready``      out  M4     264.876
269    ``tr_eval_tdata[234]``  out  M4     265.452
270    ``tr_eval_tdata[231]``  out  M6     265.744
271    ``tr_eval_tdata[110]``  out  M4     265.932
272    ``tr_eval_tdata[166]``  out  M4     266.412
273    ``tr_eval_tdata[230]``  out  M4     266.604
274    ``tr_eval_tdata[220]``  out  M4     266.988
275    ``tr_eval_tdata[244]``  out  M4     267.372
276    ``tr_eval_tdata[102]``  out  M6     267.408
277    ``tr_eval_tdata[222]``  out  M4     267.468
278    ``tr_eval_tdata[168]``  out  M6     267.536
279    ``tr_eval_tdata[241]``  out  M4     267.564
280    ``tr_eval_tdata[165]``  out  M4     267.660
281    ``tr_eval_tdata[227]``  out  M6     267.664
282    ``tr_eval_tdata[245]``  out  M4     268.236
283    ``tr_eval_tdata[219]``  out  M4     268.332
284    ``tr_eval_tdata[125]``  out  M4     268.428
285    ``tr_eval_tdata[224]``  out  M6     268.432
286    ``tr_eval_tdata[124]``  out  M4     268.524
287    ``tr_eval_tdata[170]``  out  M4     268.620
288    ``tr_eval_tdata[156]``  out  M6     268.688
289    ``tr_eval_tdata[221]``  out  M4     268.716
290    ``tr_eval_tdata[154]``  out  M4     268.812
291    ``tr_eval_tdata[159]``  out  M6     268.816
292    ``tr_eval_tdata[136]``  out  M4     268.908
293    ``tr_eval_tdata[155]``  out  M6     268.944
294    ``tr_eval_tdata[117]``  out  M4     269.100
295    ``tr_eval_tdata[96]``   out  M4     269.292
296    ``tr_eval_tdata[106]``  out  M4     269.388
297    ``tr_eval_tdata[41]``   out  M6     269.456
298    ``tr_eval_tdata[30]``   out  M6     269.584
299    ``tr_eval_tdata[98]``   out  M4     269.676
300    ``tr_eval_tdata[32]``   out  M6     269.712
301    ``tr_eval_tdata[95]``   out  M4     269.772
302    ``tr_eval_tdata[107]``  out  M6     269.840
303    ``tr_eval_tdata[46]``   out  M4     269.868
304    ``tr_eval_tdata[31]``   out  M4     269.964
305    ``tr_eval_tdata[120]``  out  M6     269.968
306    ``tr_eval_tdata[103]``  out  M4     270.060
307    ``tr_eval_tdata[100]``  out  M6     270.096
308    ``tr_eval_tdata[121]``  out  M4     270.156
309    ``tr_eval_tdata[12]``   out  M6     270.224
310    ``tr_eval_tdata[35]``   out  M4     270.252
311    ``tr_eval_tdata[42]``   out  M4     270.348
312    ``tr_eval_tdata[44]``   out  M6     270.352
313    ``tr_eval_tdata[0]``    out  M4     270.444
314    ``tr_eval_tdata[97]``   out  M6     270.480
315    ``tr_eval_tdata[1]``    out  M4     270.540
316    ``tr_chal_tdata[55]``   in   M6     272.016
317    ``tr_chal_tdata[56]``   in   M4     272.076
318    ``tr_chal_tdata[58]``   in   M6     272.144
319    ``tr_chal_tdata[57]``   in   M4     272.172
320    ``tr_chal_tdata[34]``   in   M4     272.364
321    ``tr_chal_tdata[59]``   in   M6     272.400
322    ``tr_chal_tdata[35]``   in   M4     272.460
323    ``tr_chal_tdata[60]``   in   M6     272.528
324    ``tr_chal_tdata[61]``   in   M4     272.556
325    ``tr_chal_tdata[38]``   in   M4     272.652
326    ``tr_chal_tdata[31]``   in   M6     272.656
327    ``tr_chal_tdata[37]``   in   M4     272.748
328    ``tr_chal_tdata[33]``   in   M6     272.784
329    ``tr_chal_tdata[36]``   in   M4     272.844
330    ``tr_chal_tdata[32]``   in   M4     272.940
331    ``tr_chal_tdata[42]``   in   M6     273.040
332    ``tr_chal_tdata[39]``   in   M4     273.132
333    ``tr_chal_tdata[41]``   in   M6     273.168
334    ``tr_chal_tdata[40]``   in   M4     273.228
335    ``tr_chal_tdata[45]``   in   M4     273.324
336    ``tr_chal_tdata[43]``   in   M4     273.420
337    ``tr_chal_tdata[44]``   in   M6     273.424
338    ``tr_chal_tdata[46]``   in   M4     273.516
339    ``tr_chal_tdata[50]``   in   M6     273.552
340    ``tr_chal_tdata[49]``   in   M4     273.612
341    ``tr_chal_tdata[48]``   in   M4     273.708
342    ``tr_chal_tdata[47]``   in   M4     273.804
343    ``tr_chal_tdata[53]``   in   M4     273.900
344    ``tr_chal_tdata[54]``   in   M6     273.936
345    ``tr_chal_tdata[51]``   in   M4     273.996
346    ``tr_chal_tdata[52]``   in   M6     274.064
347    ``tr_chal_tdata[9]``    in   M4     275.148
348    ``tr_chal_tdata[10]``   in   M6     275.216
349    ``tr_chal_tdata[11]``   in   M4     275.244
350    ``tr_chal_tdata[1]``    in   M4     275.340
351    ``tr_chal_tdata[8]``    in   M6     275.344
352    ``tr_chal_tdata[6]``    in   M4     275.436
353    ``tr_chal_tdata[5]``    in   M6     275.472
354    ``tr_chal_tdata[7]``    in   M4     275.532
355    ``tr_chal_tdata[3]``    in   M6     275.600
356    ``tr_chal_tdata[13]``   in   M4     275.628
357    ``tr_chal_tdata[0]``    in   M4     275.724
358    ``tr_chal_tdata[12]``   in   M6     275.728
359    ``tr_chal_tdata[4]``    in   M4     275.820
360    ``tr_chal_tdata[14]``   in   M6     275.856
361    ``tr_chal_tdata[2]``    in   M4     275.916
362    ``tr_chal_tdata[15]``   in   M4     276.108
363    ``tr_chal_tdata[25]``   in   M4     276.204
364    ``tr_chal_tdata[20]``   in   M6     276.368
365    ``tr_chal_tdata[22]``   in   M4     276.396
366    ``tr_chal_tdata[19]``   in   M4     276.492
367    ``tr_chal_tdata[21]``   in   M6     276.496
368    ``tr_chal_tdata[30]``   in   M4     276.588
369    ``tr_chal_tdata[23]``   in   M6     276.624
370    ``tr_chal_tdata[16]``   in   M4     276.684
371    ``tr_chal_tdata[29]``   in   M6     276.752
372    ``tr_chal_tdata[18]``   in   M4     276.780
373    ``tr_chal_tdata[17]``   in   M4     276.876
374    ``tr_chal_tdata[28]``   in   M6     276.880
375    ``tr_chal_tdata[24]``   in   M4     276.972
376    ``tr_chal_tdata[27]``   in   M6     277.008
377    ``tr_chal_tdata[26]``   in   M4     277.068
=====  ======================  ===  =====  =======

10.3 South edge
---------------

The 507 pins of the south edge are listed west to east, with their position
in x.

=====  ==================  ===  =====  =======
Order  Pin                 Dir  Layer  x (um)
=====  ==================  ===  =====  =======
1      ``in_a_tdata[0]``   in   M5     2.316
2      ``in_a_tdata[1]``   in   M7     2.448
3      ``in_a_tdata[2]``   in   M5     2.556
4      ``in_a_tdata[3]``   in   M7     2.704
5      ``in_a_tdata[4]``   in   M5     2.844
6      ``in_a_tdata[5]``   in   M7     2.960
7      ``in_a_tdata[6]``   in   M5     3.084
8      ``in_a_tdata[7]``   in   M7     3.216
9      ``in_a_tdata[8]``   in   M5     3.324
10     ``in_a_tdata[9]``   in   M7     3.472
11     ``in_a_tdata[10]``  in   M5     3.612
12     ``in_a_tdata[11]``  in   M7     3.728
13     ``in_a_tdata[12]``  in   M5     3.852
14     ``in_a_tdata[13]``  in   M7     3.984
15     ``in_a_tdata[14]``  in   M5     4.092
16     ``in_a_tdata[15]``  in   M7     4.240
17     ``in_a_tdata[16]``  in   M5     4.380
18     ``in_a_tdata[17]``  in   M7     4.496
19     ``in_a_tdata[18]``  in   M5     4.620
20     ``in_a_tdata[19]``  in   M7     4.752
21     ``in_a_tdata[20]``  in   M5     4.860
22     ``in_a_tdata[21]``  in   M7     5.008
23     ``in_a_tdata[22]``  in   M5     5.148
24     ``in_a_tdata[23]``  in   M7     5.264
25     ``in_a_tdata[24]``  in   M5     5.388
26     ``in_a_tdata[25]``  in   M7     5.520
27     ``in_a_tdata[26]``  in   M5     5.628
28     ``in_a_tdata[27]``  in   M7     5.776
29     ``in_a_tdata[28]``  in   M5     5.916
30     ``in_a_tdata[29]``  in   M7     6.032
31     ``in_a_tdata[30]``  in   M5     6.156
32     ``in_a_tdata[31]``  in   M7     6.288
33     ``in_a_tdata[32]``  in   M5     6.396
34     ``in_a_tdata[33]``  in   M7     6.544
35     ``in_a_tdata[34]``  in   M5     6.684
36     ``in_a_tdata[35]``  in   M7     6.800
37     ``in_a_tdata[36]``  in   M5     6.924
38     ``in_a_tdata[37]``  in   M7     7.056
39     ``in_a_tdata[38]``  in   M5     7.164
40     ``in_a_tdata[39]``  in   M7     7.312
41     ``in_a_tdata[40]``  in   M5     7.452
42     ``in_a_tdata[41]``  in   M7     7.568
43     ``in_a_tdata[42]``  in   M5     7.692
44     ``in_a_tdata[43]``  in   M7     7.824
45     ``in_a_tdata[44]``  in   M5     7.932
46     ``in_a_tdata[45]``  in   M7     8.080
47     ``in_a_tdata[46]``  in   M5     8.220
48     ``in_a_tdata[47]``  in   M7     8.336
49     ``in_a_tdata[48]``  in   M5     8.460
50     ``in_a_tdata[49]``  in   M7     8.592
51     ``in_a_tdata[50]``  in   M5     8.700
52     ``in_a_tdata[51]``  in   M7     8.848
53     ``in_a_tdata[52]``  in   M5     8.988
54     ``in_a_tdata[53]``  in   M7     9.104
55     ``in_a_tdata[54]``  in   M5     9.228
56     ``in_a_tdata[55]``  in   M7     9.360
57     ``in_a_tdata[56]``  in   M5     9.468
58     ``in_a_tdata[57]``  in   M7     9.616
59     ``in_a_tdata[58]``  in   M5     9.756
60     ``in_a_tdata[59]``  in   M7     9.872
61     ``in_a_tdata[60]``  in   M5     9.996
62     ``in_a_tdata[61]``  in   M7     10.128
63     ``in_a_tdata[62]``  in   M5     10.236
64     ``in_a_tdata[63]``  in   M7     10.384
65     ``in_a_tlast``      in   M5     10.524
66     ``in_a_tvalid``     in   M7     10.640
67     ``in_a_tready``     out  M5     10.764
68     ``in_b_tdata[0]``   in   M7     10.896
69     ``in_b_tdata[1]``   in   M5     11.004
70     ``in_b_tdata[2]``   in   M7     11.152
71     ``in_b_tdata[3]``   in   M5     11.292
72     ``in_b_tdata[4]``   in   M7     11.408
73     ``in_b_tdata[5]``   in   M5     11.532
74     ``in_b_tdata[6]``   in   M7     11.664
75     ``in_b_tdata[7]``   in   M5     11.772
76     ``in_b_tdata[8]``   in   M7     11.920
77     ``in_b_tdata[9]``   in   M5     12.060
78     ``in_b_tdata[10]``  in   M7     12.176
79     ``in_b_tdata[11]``  in   M5     12.300
80     ``in_b_tdata[12]``  in   M7     12.432
81     ``in_b_tdata[13]``  in   M5     12.540
82     ``in_b_tdata[14]``  in   M7     12.688
83     ``in_b_tdata[15]``  in   M5     12.828
84     ``in_b_tdata[16]``  in   M7     12.944
85     ``in_b_tdata[17]``  in   M5     13.068
86     ``in_b_tdata[18]``  in   M7     13.200
87     ``in_b_tdata[19]``  in   M5     13.308
88     ``in_b_tdata[20]``  in   M7     13.456
89     ``in_b_tdata[21]``  in   M5     13.596
90     ``in_b_tdata[22]``  in   M7     13.712
91     ``in_b_tdata[23]``  in   M5     13.836
92     ``in_b_tdata[24]``  in   M7     13.968
93     ``in_b_tdata[25]``  in   M5     14.076
94     ``in_b_tdata[26]``  in   M7     14.224
95     ``in_b_tdata[27]``  in   M5     14.364
96     ``in_b_tdata[28]``  in   M7     14.480
97     ``in_b_tdata[29]``  in   M5     14.604
98     ``in_b_tdata[30]``  in   M7     14.736
99     ``in_b_tdata[31]``  in   M5     14.844
100    ``in_b_tdata[32]``  in   M7     14.992
101    ``in_b_tdata[33]``  in   M5     15.132
102    ``in_b_tdata[34]``  in   M7     15.248
103    ``in_b_tdata[35]``  in   M5     15.372
104    ``in_b_tdata[36]``  in   M7     15.504
105    ``in_b_tdata[37]``  in   M5     15.612
106    ``in_b_tdata[38]``  in   M7     15.760
107    ``in_b_tdata[39]``  in   M5     15.900
108    ``in_b_tdata[40]``  in   M7     16.016
109    ``in_b_tdata[41]``  in   M5     16.140
110    ``in_b_tdata[42]``  in   M7     16.272
111    ``in_b_tdata[43]``  in   M5     16.380
112    ``in_b_tdata[44]``  in   M7     16.528
113    ``in_b_tdata[45]``  in   M5     16.668
114    ``in_b_tdata[46]``  in   M7     16.784
115    ``in_b_tdata[47]``  in   M5     16.908
116    ``in_b_tdata[48]``  in   M7     17.040
117    ``in_b_tdata[49]``  in   M5     17.148
118    ``in_b_tdata[50]``  in   M7     17.296
119    ``in_b_tdata[51]``  in   M5     17.436
120    ``in_b_tdata[52]``  in   M7     17.552
121    ``in_b_tdata[53]``  in   M5     17.676
122    ``in_b_tdata[54]``  in   M7     17.808
123    ``in_b_tdata[55]``  in   M5     17.916
124    ``in_b_tdata[56]``  in   M7     18.064
125    ``in_b_tdata[57]``  in   M5     18.204
126    ``in_b_tdata[58]``  in   M7     18.320
127    ``in_b_tdata[59]``  in   M5     18.444
128    ``in_b_tdata[60]``  in   M7     18.576
129    ``in_b_tdata[61]``  in   M5     18.684
130    ``in_b_tdata[62]``  in   M7     18.832
131    ``in_b_tdata[63]``  in   M5     18.972
132    ``in_b_tlast``      in   M7     19.088
133    ``in_b_tvalid``     in   M5     19.212
134    ``in_b_tready``     out  M7     19.344
135    ``in_c_tdata[0]``   in   M5     19.452
136    ``in_c_tdata[1]``   in   M7     19.600
137    ``in_c_tdata[2]``   in   M5     19.740
138    ``in_c_tdata[3]``   in   M7     19.856
139    ``in_c_tdata[4]``   in   M5     19.980
140    ``in_c_tdata[5]``   in   M7     20.112
141    ``in_c_tdata[6]``   in   M5     20.220
142    ``in_c_tdata[7]``   in   M7     20.368
143    ``in_c_tdata[8]``   in   M5     20.508
144    ``in_c_tdata[9]``   in   M7     20.624
145    ``in_c_tdata[10]``  in   M5     20.748
146    ``in_c_tdata[11]``  in   M7     20.880
147    ``in_c_tdata[12]``  in   M5     20.988
148    ``in_c_tdata[13]``  in   M7     21.136
149    ``in_c_tdata[14]``  in   M5     21.276
150    ``in_c_tdata[15]``  in   M7     21.392
151    ``in_c_tdata[16]``  in   M5     21.516
152    ``in_c_tdata[17]``  in   M7     21.648
153    ``in_c_tdata[18]``  in   M5     21.756
154    ``in_c_tdata[19]``  in   M7     21.904
155    ``in_c_tdata[20]``  in   M5     22.044
156    ``in_c_tdata[21]``  in   M7     22.160
157    ``in_c_tdata[22]``  in   M5     22.284
158    ``in_c_tdata[23]``  in   M7     22.416
159    ``in_c_tdata[24]``  in   M5     22.524
160    ``in_c_tdata[25]``  in   M7     22.672
161    ``in_c_tdata[26]``  in   M5     22.812
162    ``in_c_tdata[27]``  in   M7     22.928
163    ``in_c_tdata[28]``  in   M5     23.052
164    ``in_c_tdata[29]``  in   M7     23.184
165    ``in_c_tdata[30]``  in   M5     23.292
166    ``in_c_tdata[31]``  in   M7     23.440
167    ``in_c_tdata[32]``  in   M5     23.580
168    ``in_c_tdata[33]``  in   M7     23.696
169    ``in_c_tdata[34]``  in   M5     23.820
170    ``in_c_tdata[35]``  in   M7     23.952
171    ``in_c_tdata[36]``  in   M5     24.060
172    ``in_c_tdata[37]``  in   M7     24.208
173    ``in_c_tdata[38]``  in   M5     24.348
174    ``in_c_tdata[39]``  in   M7     24.464
175    ``in_c_tdata[40]``  in   M5     24.588
176    ``in_c_tdata[41]``  in   M7     24.720
177    ``in_c_tdata[42]``  in   M5     24.828
178    ``in_c_tdata[43]``  in   M7     24.976
179    ``in_c_tdata[44]``  in   M5     25.116
180    ``in_c_tdata[45]``  in   M7     25.232
181    ``in_c_tdata[46]``  in   M5     25.356
182    ``in_c_tdata[47]``  in   M7     25.488
183    ``in_c_tdata[48]``  in   M5     25.596
184    ``in_c_tdata[49]``  in   M7     25.744
185    ``in_c_tdata[50]``  in   M5     25.884
186    ``in_c_tdata[51]``  in   M7     26.000
187    ``in_c_tdata[52]``  in   M5     26.124
188    ``in_c_tdata[53]``  in   M7     26.256
189    ``in_c_tdata[54]``  in   M5     26.364
190    ``in_c_tdata[55]``  in   M7     26.512
191    ``in_c_tdata[56]``  in   M5     26.652
192    ``in_c_tdata[57]``  in   M7     26.768
193    ``in_c_tdata[58]``  in   M5     26.892
194    ``in_c_tdata[59]``  in   M7     27.024
195    ``in_c_tdata[60]``  in   M5     27.132
196    ``in_c_tdata[61]``  in   M7     27.280
197    ``in_c_tdata[62]``  in   M5     27.420
198    ``in_c_tdata[63]``  in   M7     27.536
199    ``in_c_tlast``      in   M5     27.660
200    ``in_c_tvalid``     in   M7     27.792
201    ``in_c_tready``     out  M5     27.900
202    ``test_mode``       in   M5     32.172
203    ``scan_in[128]``    in   M5     40.812
204    ``scan_out[128]``   out  M5     41.772
205    ``scan_in[64]``     in   M5     55.404
206    ``scan_in[0]``      in   M7     55.440
207    ``scan_in[74]``     in   M5     55.500
208    ``scan_in[10]``     in   M7     55.568
209    ``scan_in[75]``     in   M5     55.596
210    ``scan_in[11]``     in   M5     55.692
211    ``scan_in[76]``     in   M7     55.696
212    ``scan_in[12]``     in   M5     55.788
213    ``scan_in[77]``     in   M7     55.824
214    ``scan_in[13]``     in   M5     55.884
215    ``scan_in[78]``     in   M7     55.952
216    ``scan_in[14]``     in   M5     55.980
217    ``scan_in[15]``     in   M5     56.076
218    ``scan_in[79]``     in   M7     56.080
219    ``scan_in[1]``      in   M5     56.172
220    ``scan_in[65]``     in   M7     56.208
221    ``scan_in[2]``      in   M5     56.268
222    ``scan_in[66]``     in   M7     56.336
223    ``scan_in[3]``      in   M5     56.364
224    ``scan_in[67]``     in   M5     56.460
225    ``scan_in[4]``      in   M7     56.464
226    ``scan_in[68]``     in   M5     56.556
227    ``scan_in[5]``      in   M7     56.592
228    ``scan_in[69]``     in   M5     56.652
229    ``scan_in[129]``    in   M5     79.788
230    ``scan_out[129]``   out  M5     80.796
231    ``scan_in[130]``    in   M5     118.764
232    ``scan_out[130]``   out  M5     119.772
233    ``scan_out[65]``    out  M7     139.664
234    ``scan_out[1]``     out  M5     139.692
235    ``scan_out[6]``     out  M5     139.884
236    ``scan_out[70]``    out  M7     139.920
237    ``scan_out[71]``    out  M5     140.556
238    ``scan_out[7]``     out  M7     140.560
239    ``scan_out[9]``     out  M7     140.816
240    ``scan_out[73]``    out  M5     140.844
241    ``scan_out[78]``    out  M7     141.072
242    ``scan_out[14]``    out  M5     141.132
243    ``scan_out[67]``    out  M7     141.200
244    ``scan_out[3]``     out  M5     141.228
245    ``scan_out[2]``     out  M5     141.420
246    ``scan_out[66]``    out  M7     141.456
247    ``scan_out[69]``    out  M7     141.584
248    ``scan_out[5]``     out  M5     141.612
249    ``scan_out[68]``    out  M7     141.840
250    ``scan_out[4]``     out  M5     141.900
251    ``scan_out[74]``    out  M7     141.968
252    ``scan_out[10]``    out  M5     141.996
253    ``scan_out[75]``    out  M7     142.224
254    ``scan_out[11]``    out  M5     142.284
255    ``scan_out[79]``    out  M7     142.352
256    ``scan_out[15]``    out  M5     142.380
257    ``scan_out[13]``    out  M5     142.860
258    ``scan_out[77]``    out  M7     142.864
259    ``scan_out[76]``    out  M7     142.992
260    ``scan_out[12]``    out  M5     143.052
261    ``scan_out[0]``     out  M5     143.724
262    ``scan_out[64]``    out  M7     143.760
263    ``scan_out[72]``    out  M5     144.108
264    ``scan_out[8]``     out  M7     144.144
265    ``scan_in[131]``    in   M5     157.740
266    ``scan_out[131]``   out  M5     158.748
267    ``scan_in[132]``    in   M5     196.716
268    ``scan_out[132]``   out  M5     197.724
269    ``scan_in[6]``      in   M5     235.020
270    ``scan_in[70]``     in   M7     235.024
271    ``scan_in[71]``     in   M5     235.116
272    ``scan_in[7]``      in   M7     235.152
273    ``scan_in[72]``     in   M5     235.212
274    ``scan_in[8]``      in   M7     235.280
275    ``scan_in[73]``     in   M5     235.308
276    ``scan_in[9]``      in   M5     235.404
277    ``scan_in[133]``    in   M5     235.740
278    ``scan_out[133]``   out  M5     236.748
279    ``scan_in[80]``     in   M5     274.860
280    ``scan_in[16]``     in   M5     274.956
281    ``scan_in[90]``     in   M7     274.960
282    ``scan_in[26]``     in   M5     275.052
283    ``scan_in[91]``     in   M7     275.088
284    ``scan_in[27]``     in   M5     275.148
285    ``scan_in[92]``     in   M7     275.216
286    ``scan_in[28]``     in   M5     275.244
287    ``scan_in[29]``     in   M5     275.340
288    ``scan_in[93]``     in   M7     275.344
289    ``scan_in[30]``     in   M5     275.436
290    ``scan_in[94]``     in   M7     275.472
291    ``scan_in[31]``     in   M5     275.532
292    ``scan_in[95]``     in   M7     275.600
293    ``scan_in[17]``     in   M5     275.628
294    ``scan_in[81]``     in   M5     275.724
295    ``scan_in[18]``     in   M7     275.728
296    ``scan_in[82]``     in   M5     275.820
297    ``scan_in[19]``     in   M7     275.856
298    ``scan_in[83]``     in   M5     275.916
299    ``scan_in[20]``     in   M7     275.984
300    ``scan_in[84]``     in   M5     276.012
301    ``scan_in[21]``     in   M5     276.108
302    ``scan_in[85]``     in   M7     276.112
303    ``scan_in[134]``    in   M5     276.444
304    ``scan_out[134]``   out  M5     277.452
305    ``scan_in[135]``    in   M5     313.692
306    ``scan_out[135]``   out  M5     314.700
307    ``scan_in[136]``    in   M5     352.668
308    ``scan_out[136]``   out  M5     353.676
309    ``scan_out[17]``    out  M5     359.148
310    ``scan_out[81]``    out  M7     359.184
311    ``scan_out[86]``    out  M7     359.312
312    ``scan_out[22]``    out  M5     359.340
313    ``scan_out[87]``    out  M7     359.952
314    ``scan_out[23]``    out  M5     360.012
315    ``scan_out[25]``    out  M5     360.300
316    ``scan_out[89]``    out  M7     360.336
317    ``scan_out[30]``    out  M5     360.588
318    ``scan_out[94]``    out  M7     360.592
319    ``scan_out[19]``    out  M5     360.684
320    ``scan_out[83]``    out  M7     360.720
321    ``scan_out[82]``    out  M7     360.848
322    ``scan_out[18]``    out  M5     360.876
323    ``scan_out[21]``    out  M5     361.068
324    ``scan_out[85]``    out  M7     361.104
325    ``scan_out[20]``    out  M5     361.356
326    ``scan_out[84]``    out  M7     361.360
327    ``scan_out[26]``    out  M5     361.452
328    ``scan_out[90]``    out  M7     361.488
329    ``scan_out[27]``    out  M5     361.740
330    ``scan_out[91]``    out  M7     361.744
331    ``scan_out[31]``    out  M5     361.836
332    ``scan_out[95]``    out  M7     361.872
333    ``scan_out[93]``    out  M7     362.256
334    ``scan_out[29]``    out  M5     362.316
335    ``scan_out[28]``    out  M5     362.508
336    ``scan_out[92]``    out  M7     362.512
337    ``scan_out[80]``    out  M7     363.152
338    ``scan_out[16]``    out  M5     363.180
339    ``scan_out[88]``    out  M7     363.536
340    ``scan_out[24]``    out  M5     363.564
341    ``scan_in[137]``    in   M5     391.692
342    ``scan_out[137]``   out  M5     392.652
343    ``scan_in[138]``    in   M5     430.668
344    ``scan_out[138]``   out  M5     431.676
345    ``scan_in[86]``     in   M7     454.416
346    ``scan_in[22]``     in   M5     454.476
347    ``scan_in[87]``     in   M7     454.544
348    ``scan_in[23]``     in   M5     454.572
349    ``scan_in[24]``     in   M5     454.668
350    ``scan_in[88]``     in   M7     454.672
351    ``scan_in[25]``     in   M5     454.764
352    ``scan_in[89]``     in   M7     454.800
353    ``scan_in[139]``    in   M5     469.644
354    ``scan_out[139]``   out  M5     470.652
355    ``scan_in[96]``     in   M5     494.316
356    ``scan_in[32]``     in   M7     494.352
357    ``scan_in[42]``     in   M5     494.412
358    ``scan_in[106]``    in   M7     494.480
359    ``scan_in[43]``     in   M5     494.508
360    ``scan_in[107]``    in   M5     494.604
361    ``scan_in[44]``     in   M7     494.608
362    ``scan_in[108]``    in   M5     494.700
363    ``scan_in[45]``     in   M7     494.736
364    ``scan_in[109]``    in   M5     494.796
365    ``scan_in[46]``     in   M7     494.864
366    ``scan_in[110]``    in   M5     494.892
367    ``scan_in[111]``    in   M5     494.988
368    ``scan_in[47]``     in   M7     494.992
369    ``scan_in[33]``     in   M5     495.084
370    ``scan_in[97]``     in   M7     495.120
371    ``scan_in[34]``     in   M5     495.180
372    ``scan_in[98]``     in   M7     495.248
373    ``scan_in[35]``     in   M5     495.276
374    ``scan_in[99]``     in   M5     495.372
375    ``scan_in[100]``    in   M7     495.376
376    ``scan_in[36]``     in   M5     495.468
377    ``scan_in[101]``    in   M7     495.504
378    ``scan_in[37]``     in   M5     495.564
379    ``scan_in[140]``    in   M5     508.620
380    ``scan_out[140]``   out  M5     509.628
381    ``scan_in[141]``    in   M5     547.644
382    ``scan_out[141]``   out  M5     548.604
383    ``scan_out[97]``    out  M7     578.576
384    ``scan_out[33]``    out  M5     578.604
385    ``scan_out[102]``   out  M5     578.796
386    ``scan_out[38]``    out  M7     578.832
387    ``scan_out[103]``   out  M5     579.468
388    ``scan_out[39]``    out  M7     579.472
389    ``scan_out[41]``    out  M7     579.728
390    ``scan_out[105]``   out  M5     579.756
391    ``scan_out[46]``    out  M7     579.984
392    ``scan_out[110]``   out  M5     580.044
393    ``scan_out[99]``    out  M7     580.112
394    ``scan_out[35]``    out  M5     580.140
395    ``scan_out[34]``    out  M5     580.332
396    ``scan_out[98]``    out  M7     580.368
397    ``scan_out[37]``    out  M7     580.496
398    ``scan_out[101]``   out  M5     580.524
399    ``scan_out[36]``    out  M7     580.752
400    ``scan_out[100]``   out  M5     580.812
401    ``scan_out[42]``    out  M7     580.880
402    ``scan_out[106]``   out  M5     580.908
403    ``scan_out[43]``    out  M7     581.136
404    ``scan_out[107]``   out  M5     581.196
405    ``scan_out[47]``    out  M7     581.264
406    ``scan_out[111]``   out  M5     581.292
407    ``scan_out[109]``   out  M5     581.772
408    ``scan_out[45]``    out  M7     581.776
409    ``scan_out[44]``    out  M7     581.904
410    ``scan_out[108]``   out  M5     581.964
411    ``scan_out[32]``    out  M5     582.636
412    ``scan_out[96]``    out  M7     582.672
413    ``scan_out[104]``   out  M5     583.020
414    ``scan_out[40]``    out  M7     583.056
415    ``scan_in[142]``    in   M5     586.620
416    ``scan_out[142]``   out  M5     587.628
417    ``scan_in[143]``    in   M5     625.596
418    ``scan_out[143]``   out  M5     626.604
419    ``scan_in[144]``    in   M5     664.572
420    ``scan_out[144]``   out  M5     665.580
421    ``scan_in[102]``    in   M5     673.932
422    ``scan_in[38]``     in   M7     673.936
423    ``scan_in[103]``    in   M5     674.028
424    ``scan_in[39]``     in   M7     674.064
425    ``scan_in[104]``    in   M5     674.124
426    ``scan_in[40]``     in   M7     674.192
427    ``scan_in[105]``    in   M5     674.220
428    ``scan_in[41]``     in   M5     674.316
429    ``scan_en``         in   M5     701.964
430    ``scan_in[145]``    in   M5     703.548
431    ``scan_out[145]``   out  M5     704.556
432    ``scan_in[48]``     in   M5     713.772
433    ``scan_in[112]``    in   M5     713.868
434    ``scan_in[58]``     in   M7     713.872
435    ``scan_in[122]``    in   M5     713.964
436    ``scan_in[59]``     in   M7     714.000
437    ``scan_in[123]``    in   M5     714.060
438    ``scan_in[60]``     in   M7     714.128
439    ``scan_in[124]``    in   M5     714.156
440    ``scan_in[125]``    in   M5     714.252
441    ``scan_in[61]``     in   M7     714.256
442    ``scan_in[126]``    in   M5     714.348
443    ``scan_in[62]``     in   M7     714.384
444    ``scan_in[127]``    in   M5     714.444
445    ``scan_in[63]``     in   M7     714.512
446    ``scan_in[113]``    in   M5     714.540
447    ``scan_in[49]``     in   M5     714.636
448    ``scan_in[114]``    in   M7     714.640
449    ``scan_in[50]``     in   M5     714.732
450    ``scan_in[115]``    in   M7     714.768
451    ``scan_in[51]``     in   M5     714.828
452    ``scan_in[116]``    in   M7     714.896
453    ``scan_in[52]``     in   M5     714.924
454    ``scan_in[117]``    in   M5     715.020
455    ``scan_in[53]``     in   M7     715.024
456    ``scan_in[146]``    in   M5     742.572
457    ``scan_out[146]``   out  M5     743.580
458    ``scan_in[147]``    in   M5     781.548
459    ``scan_out[147]``   out  M5     782.556
460    ``scan_out[113]``   out  M5     798.060
461    ``scan_out[49]``    out  M7     798.096
462    ``scan_out[54]``    out  M7     798.224
463    ``scan_out[118]``   out  M5     798.252
464    ``scan_out[55]``    out  M7     798.864
465    ``scan_out[119]``   out  M5     798.924
466    ``scan_out[121]``   out  M5     799.212
467    ``scan_out[57]``    out  M7     799.248
468    ``scan_out[126]``   out  M5     799.500
469    ``scan_out[62]``    out  M7     799.504
470    ``scan_out[115]``   out  M5     799.596
471    ``scan_out[51]``    out  M7     799.632
472    ``scan_out[50]``    out  M7     799.760
473    ``scan_out[114]``   out  M5     799.788
474    ``scan_out[117]``   out  M5     799.980
475    ``scan_out[53]``    out  M7     800.016
476    ``scan_out[116]``   out  M5     800.268
477    ``scan_out[52]``    out  M7     800.272
478    ``scan_out[122]``   out  M5     800.364
479    ``scan_out[58]``    out  M7     800.400
480    ``scan_out[123]``   out  M5     800.652
481    ``scan_out[59]``    out  M7     800.656
482    ``scan_out[127]``   out  M5     800.748
483    ``scan_out[63]``    out  M7     800.784
484    ``scan_out[61]``    out  M7     801.168
485    ``scan_out[125]``   out  M5     801.228
486    ``scan_out[124]``   out  M5     801.420
487    ``scan_out[60]``    out  M7     801.424
488    ``scan_out[48]``    out  M7     802.064
489    ``scan_out[112]``   out  M5     802.092
490    ``scan_out[56]``    out  M7     802.448
491    ``scan_out[120]``   out  M5     802.476
492    ``scan_in[148]``    in   M5     820.524
493    ``scan_out[148]``   out  M5     821.532
494    ``scan_in[149]``    in   M5     859.500
495    ``scan_out[149]``   out  M5     860.508
496    ``scan_in[54]``     in   M7     893.328
497    ``scan_in[118]``    in   M5     893.388
498    ``scan_in[55]``     in   M7     893.456
499    ``scan_in[119]``    in   M5     893.484
500    ``scan_in[120]``    in   M5     893.580
501    ``scan_in[56]``     in   M7     893.584
502    ``scan_in[121]``    in   M5     893.676
503    ``scan_in[57]``     in   M7     893.712
504    ``scan_in[150]``    in   M5     898.524
505    ``scan_out[150]``   out  M5     899.484
506    ``scan_in[151]``    in   M5     937.500
507    ``scan_out[151]``   out  M5     938.508
=====  ==================  ===  =====  =======

10.4 West edge
--------------

The 2 pins of the west edge are listed south to north, with their position
in y.

=====  ==============  ===  =====  =======
Order  Pin             Dir  Layer  y (um)
=====  ==============  ===  =====  =======
1      ``core_clk``    in   M6     253.328
2      ``core_rst_n``  in   M6     281.744
=====  ==============  ===  =====  =======

10.5 Supply pins
----------------

The supply pins are straps across the die, given below by net and layer with
the positions of their first and last centres.

=======  ======  =====  ===========  ======  ==========  ==========  ==========  =========
Pin      Use     Layer  Straps run   Straps  Width (um)  Pitch (um)  First (um)  Last (um)
=======  ======  =====  ===========  ======  ==========  ==========  ==========  =========
``VDD``  power   M9     north-south  88      1.600       10.800      7.896       947.496
``VSS``  ground  M9     north-south  89      1.600       10.800      5.296       955.696
=======  ======  =====  ===========  ======  ==========  ==========  ==========  =========
