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
outline, the lanes, the clock tree and every other pin unchanged. On
layout L7 both revisions give SIGNOFF PASS, and the ECO revision meets
its final budgets and its limits. The README gives the status of each
check.

The figures of these notes were read from the final layouts L7 of the base
revision (run record "Top RTL faults repaired, layout L7") and of the ECO
revision on it (run record "ECO revision on layout L7 within its cell
limit"), unless a section says otherwise.

2. Outline and pin edges
========================

Both revisions have the outline of section 1, with the core 1.296 um inside
the die on every side. The signal pins lie on the edges given in the table
below, with the spans that layout L7 gives them.

=====================================  =====  ===========  ===================  ======  =====================
Pins                                   Count  Edge, base   Edge, ECO            Layers  Span on L7 (um)
=====================================  =====  ===========  ===================  ======  =====================
``in_a_*``, ``in_b_*``, ``in_c_*``     201    west         south, west end      M4, M6  y 195.852 to 283.212
``core_clk``, ``core_rst_n``           2      west         west                 M4      y 258.636, 282.540
``tr_chal_*``                          126    east         east                 M4, M6  y 243.180 to 271.248
``tr_eval_*``                          251    east         east                 M4, M6  y 200.460 to 266.508
``ring_in_*``, ``ring_out_*``          98     north        north                M5, M7  x 27.180 to 34.960
``ring_clk``, ``ring_rst_n``           2      north        north                M7      x 29.968, 28.560
``test_mode``, ``scan_en``             2      south        south                M5      x 28.716, 697.548
``scan_in``, ``scan_out``              304    south        south                M5, M7  x 40.812 to 938.508
=====================================  =====  ===========  ===================  ======  =====================

The east and west pins are on M4 and M6, which run horizontally, and the
north and south pins on M5 and M7. The ring pins stand above the west end
column, beside the register ring's port buffers, and the scan pins are
spread along the south edge. In the ECO revision the ingest pins stand on
the south edge below the west end column, alternating between M5 and M7 in
the order of the specification, section 12.1, from x = 2.316 um to
x = 29.916 um, stepping past ``test_mode`` between ``in_c_tlast`` and
``in_c_tvalid``. The pin order of each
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
constraints in the ECO revision. On layout L7 the ECO revision meets its
final budgets at SS and FF by its own check (specification, section 12.12).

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
core_clk    west, M4, y 258.636   1.0 GHz            10 ns               all but the ring
ring_clk    north, M7, x 29.968   100 MHz            10 ns               register ring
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
the top and 1.0% inside a lane. The drops that ``make check-targets`` read on
L7 from the levels' sign-off runs are given in the table below. Sign-off held
every M9 strap at the supply along its whole length, so the drop of the chip's
own grid and bumps comes on top of these figures.

=============  =======  =======  ======
Level          VDD      VSS      Limit
=============  =======  =======  ======
Lane           0.42%    0.45%    1.0%
Top            1.07%    1.04%    2.0%
Sum            1.48%    1.49%    3%
=============  =======  =======  ======

The drops rest on the block's power at the typical corner with the
workload's activity, 75.36 mW a lane and 611.69 mW for the block with its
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
the top and one ring_clk chain). The chain lengths on layout L7 are given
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
Flat timing of the block                 setup +5.1 ps, hold +10.1 ps     SRAM paths inside the lanes
Lane power, typical corner               75.36 mW                         33 mW of the eleven SRAMs
Block power with its lanes               611.69 mW                        264 mW of the 88 SRAMs
Static drop                              section 5                        the SRAMs' share of the current
=======================================  ===============================  =====================================

9. Pin order, base revision
===========================

The tables of this section are generated by ``scripts/pin_order.py`` from
the base revision's final DEF, layout L7
(``build/flow/scu_top/final/scu_top.def``), as ``make pin-order`` writes
them to ``build/handoff/scu_top/pin_order.rst``. They are reproduced here
unchanged and are generated again whenever the layout changes. A position
is the centre of the pin's shape along its edge, measured from the die's
lower left corner.

.. Generated by scripts/pin_order.py from build/flow/scu_top/final/scu_top.def
   (sha256 d6c2b2057b431d21); regenerate rather than edit.

The signal pins of ``scu_top`` lie on the edges as listed below.

=====  ====  ======  ==========  =========
Edge   Pins  Layers  First (um)  Last (um)
=====  ====  ======  ==========  =========
north  100   M5, M7  27.180      34.960
east   377   M4, M6  200.460     271.248
south  306   M5, M7  28.716      938.508
west   203   M4, M6  195.852     283.212
=====  ====  ======  ==========  =========

9.1 North edge
--------------

The 100 pins of the north edge are listed west to east, with their position
in x.

=====  =====================  ===  =====  ======
Order  Pin                    Dir  Layer  x (um)
=====  =====================  ===  =====  ======
1      ``ring_out_data[42]``  out  M5     27.180
2      ``ring_out_data[34]``  out  M5     27.276
3      ``ring_out_data[47]``  out  M7     27.280
4      ``ring_out_data[38]``  out  M5     27.372
5      ``ring_in_data[38]``   in   M7     27.408
6      ``ring_out_data[39]``  out  M5     27.468
7      ``ring_out_data[36]``  out  M7     27.536
8      ``ring_in_data[34]``   in   M5     27.564
9      ``ring_out_data[37]``  out  M5     27.660
10     ``ring_out_data[35]``  out  M7     27.664
11     ``ring_in_data[39]``   in   M5     27.756
12     ``ring_in_data[37]``   in   M7     27.792
13     ``ring_in_data[44]``   in   M5     27.852
14     ``ring_in_data[42]``   in   M7     27.920
15     ``ring_in_data[36]``   in   M5     27.948
16     ``ring_in_data[35]``   in   M5     28.044
17     ``ring_in_data[45]``   in   M7     28.048
18     ``ring_in_valid``      in   M5     28.236
19     ``ring_in_data[46]``   in   M5     28.332
20     ``ring_rst_n``         in   M7     28.560
21     ``ring_in_data[47]``   in   M5     28.620
22     ``ring_out_data[45]``  out  M7     28.688
23     ``ring_out_data[44]``  out  M5     28.716
24     ``ring_out_data[9]``   out  M7     28.816
25     ``ring_out_data[41]``  out  M5     28.908
26     ``ring_out_data[46]``  out  M7     28.944
27     ``ring_in_data[41]``   in   M5     29.004
28     ``ring_in_data[40]``   in   M5     29.196
29     ``ring_out_data[40]``  out  M7     29.200
30     ``ring_in_data[43]``   in   M7     29.456
31     ``ring_in_data[9]``    in   M5     29.484
32     ``ring_in_data[0]``    in   M5     29.580
33     ``ring_in_data[10]``   in   M7     29.584
34     ``ring_in_data[11]``   in   M5     29.676
35     ``ring_in_data[3]``    in   M7     29.712
36     ``ring_in_data[33]``   in   M5     29.772
37     ``ring_out_data[43]``  out  M7     29.840
38     ``ring_in_data[8]``    in   M5     29.868
39     ``ring_in_data[32]``   in   M5     29.964
40     ``ring_clk``           in   M7     29.968
41     ``ring_out_data[33]``  out  M5     30.060
42     ``ring_out_valid``     out  M7     30.096
43     ``ring_out_data[3]``   out  M5     30.156
44     ``ring_out_data[32]``  out  M7     30.224
45     ``ring_out_data[0]``   out  M5     30.252
46     ``ring_in_data[15]``   in   M7     30.352
47     ``ring_out_data[10]``  out  M5     30.444
48     ``ring_in_data[1]``    in   M7     30.480
49     ``ring_in_data[12]``   in   M5     30.540
50     ``ring_in_data[13]``   in   M7     30.608
51     ``ring_in_data[2]``    in   M5     30.636
52     ``ring_in_data[14]``   in   M5     30.732
53     ``ring_out_data[11]``  out  M7     30.736
54     ``ring_in_data[4]``    in   M5     30.828
55     ``ring_out_data[8]``   out  M7     30.864
56     ``ring_in_data[5]``    in   M7     31.120
57     ``ring_in_data[6]``    in   M5     31.212
58     ``ring_in_data[7]``    in   M7     31.248
59     ``ring_out_data[5]``   out  M5     31.308
60     ``ring_out_data[6]``   out  M7     31.376
61     ``ring_out_data[7]``   out  M5     31.404
62     ``ring_out_data[1]``   out  M7     31.760
63     ``ring_out_data[2]``   out  M5     31.788
64     ``ring_out_data[14]``  out  M5     31.884
65     ``ring_out_data[12]``  out  M7     31.888
66     ``ring_out_data[15]``  out  M5     31.980
67     ``ring_out_data[13]``  out  M7     32.016
68     ``ring_out_data[4]``   out  M5     32.076
69     ``ring_in_data[24]``   in   M7     32.144
70     ``ring_in_data[22]``   in   M5     32.172
71     ``ring_in_data[23]``   in   M5     32.268
72     ``ring_in_data[26]``   in   M7     32.272
73     ``ring_out_data[22]``  out  M5     32.364
74     ``ring_out_data[24]``  out  M7     32.400
75     ``ring_out_data[23]``  out  M5     32.460
76     ``ring_out_data[26]``  out  M7     32.528
77     ``ring_in_data[16]``   in   M5     33.036
78     ``ring_in_data[31]``   in   M7     33.296
79     ``ring_out_data[16]``  out  M5     33.324
80     ``ring_out_data[31]``  out  M7     33.552
81     ``ring_in_data[20]``   in   M7     33.808
82     ``ring_out_data[20]``  out  M5     33.996
83     ``ring_in_data[28]``   in   M7     34.064
84     ``ring_in_data[18]``   in   M5     34.092
85     ``ring_in_data[25]``   in   M5     34.188
86     ``ring_in_data[27]``   in   M7     34.192
87     ``ring_in_data[17]``   in   M5     34.284
88     ``ring_in_data[29]``   in   M7     34.320
89     ``ring_in_data[30]``   in   M5     34.380
90     ``ring_in_data[21]``   in   M7     34.448
91     ``ring_in_data[19]``   in   M5     34.476
92     ``ring_out_data[28]``  out  M5     34.572
93     ``ring_out_data[18]``  out  M7     34.576
94     ``ring_out_data[25]``  out  M5     34.668
95     ``ring_out_data[27]``  out  M7     34.704
96     ``ring_out_data[17]``  out  M5     34.764
97     ``ring_out_data[29]``  out  M7     34.832
98     ``ring_out_data[30]``  out  M5     34.860
99     ``ring_out_data[21]``  out  M5     34.956
100    ``ring_out_data[19]``  out  M7     34.960
=====  =====================  ===  =====  ======

9.2 East edge
-------------

The 377 pins of the east edge are listed south to north, with their position
in y.

=====  ======================  ===  =====  =======
Order  Pin                     Dir  Layer  y (um)
=====  ======================  ===  =====  =======
1      ``tr_eval_tdata[47]``   out  M4     200.460
2      ``tr_eval_tdata[52]``   out  M6     200.464
3      ``tr_eval_tdata[48]``   out  M4     200.556
4      ``tr_eval_tdata[58]``   out  M6     200.592
5      ``tr_eval_tdata[57]``   out  M4     200.652
6      ``tr_eval_tdata[104]``  out  M6     200.720
7      ``tr_eval_tdata[103]``  out  M4     200.748
8      ``tr_eval_tdata[53]``   out  M4     200.844
9      ``tr_eval_tdata[105]``  out  M6     200.848
10     ``tr_eval_tdata[50]``   out  M4     200.940
11     ``tr_eval_tdata[55]``   out  M6     200.976
12     ``tr_eval_tdata[51]``   out  M4     201.036
13     ``tr_eval_tdata[107]``  out  M6     201.104
14     ``tr_eval_tdata[106]``  out  M4     201.132
15     ``tr_eval_tdata[41]``   out  M4     201.228
16     ``tr_eval_tdata[108]``  out  M6     201.232
17     ``tr_eval_tdata[102]``  out  M6     201.360
18     ``tr_eval_tdata[56]``   out  M6     201.488
19     ``tr_eval_tdata[100]``  out  M4     201.516
20     ``tr_eval_tdata[60]``   out  M4     201.804
21     ``tr_eval_tdata[111]``  out  M4     201.900
22     ``tr_eval_tdata[110]``  out  M4     202.188
23     ``tr_eval_tdata[54]``   out  M6     202.384
24     ``tr_eval_tdata[171]``  out  M4     202.476
25     ``tr_eval_tdata[178]``  out  M6     202.512
26     ``tr_eval_tdata[229]``  out  M6     202.640
27     ``tr_eval_tdata[226]``  out  M4     202.668
28     ``tr_eval_tdata[172]``  out  M6     202.768
29     ``tr_eval_tdata[182]``  out  M6     203.024
30     ``tr_eval_tdata[59]``   out  M4     203.052
31     ``tr_eval_tdata[175]``  out  M4     203.148
32     ``tr_eval_tdata[228]``  out  M6     203.152
33     ``tr_eval_tdata[179]``  out  M4     203.244
34     ``tr_eval_tdata[123]``  out  M6     203.280
35     ``tr_eval_tdata[231]``  out  M4     203.340
36     ``tr_eval_tdata[247]``  out  M6     203.408
37     ``tr_eval_tdata[174]``  out  M4     203.436
38     ``tr_eval_tdata[93]``   out  M4     203.532
39     ``tr_eval_tdata[181]``  out  M6     203.536
40     ``tr_eval_tdata[235]``  out  M4     203.628
41     ``tr_eval_tdata[184]``  out  M6     203.664
42     ``tr_eval_tdata[114]``  out  M4     203.724
43     ``tr_eval_tdata[227]``  out  M6     203.792
44     ``tr_eval_tdata[230]``  out  M4     203.820
45     ``tr_eval_tdata[165]``  out  M4     203.916
46     ``tr_eval_tdata[232]``  out  M4     204.108
47     ``tr_eval_tdata[112]``  out  M4     204.396
48     ``tr_eval_tdata[113]``  out  M4     204.780
49     ``tr_eval_tdata[183]``  out  M4     205.260
50     ``tr_eval_tdata[236]``  out  M6     205.328
51     ``tr_eval_tdata[180]``  out  M6     205.968
52     ``tr_eval_tdata[176]``  out  M4     206.220
53     ``tr_eval_tdata[233]``  out  M6     206.352
54     ``tr_eval_tdata[109]``  out  M4     206.412
55     ``tr_eval_tdata[42]``   out  M4     206.700
56     ``tr_eval_tdata[217]``  out  M6     206.736
57     ``tr_eval_tdata[238]``  out  M6     207.120
58     ``tr_eval_tdata[177]``  out  M6     207.248
59     ``tr_eval_tdata[237]``  out  M4     208.236
60     ``tr_eval_tdata[224]``  out  M4     208.620
61     ``tr_eval_tdata[166]``  out  M4     208.716
62     ``tr_eval_tdata[223]``  out  M6     208.784
63     ``tr_eval_tdata[99]``   out  M4     208.908
64     ``tr_eval_tdata[97]``   out  M4     209.004
65     ``tr_eval_tdata[34]``   out  M6     209.040
66     ``tr_eval_tdata[234]``  out  M6     209.168
67     ``tr_eval_tdata[45]``   out  M6     210.064
68     ``tr_eval_tdata[158]``  out  M4     210.156
69     ``tr_eval_tdata[31]``   out  M6     210.320
70     ``tr_eval_tdata[221]``  out  M6     210.832
71     ``tr_eval_tdata[169]``  out  M4     211.116
72     ``tr_eval_tdata[155]``  out  M4     211.308
73     ``tr_eval_tdata[240]``  out  M6     211.344
74     ``tr_eval_tdata[116]``  out  M4     211.500
75     ``tr_eval_tdata[61]``   out  M4     212.556
76     ``tr_eval_tdata[185]``  out  M6     213.008
77     ``tr_eval_tdata[98]``   out  M4     213.612
78     ``tr_eval_tdata[33]``   out  M4     213.708
79     ``tr_eval_tdata[222]``  out  M6     213.776
80     ``tr_eval_tdata[94]``   out  M6     214.416
81     ``tr_eval_tdata[168]``  out  M4     214.956
82     ``tr_eval_tdata[157]``  out  M6     215.056
83     ``tr_eval_tdata[163]``  out  M4     215.532
84     ``tr_eval_tdata[44]``   out  M6     215.568
85     ``tr_eval_tdata[35]``   out  M4     215.820
86     ``tr_eval_tdata[39]``   out  M6     215.824
87     ``tr_eval_tdata[119]``  out  M4     215.916
88     ``tr_eval_tdata[243]``  out  M4     216.108
89     ``tr_eval_tdata[218]``  out  M4     216.780
90     ``tr_eval_tdata[32]``   out  M6     217.232
91     ``tr_eval_tdata[159]``  out  M4     217.356
92     ``tr_eval_tdata[96]``   out  M6     217.360
93     ``tr_eval_tdata[120]``  out  M6     218.128
94     ``tr_eval_tdata[38]``   out  M4     218.220
95     ``tr_eval_tdata[156]``  out  M4     218.412
96     ``tr_eval_tdata[220]``  out  M4     218.508
97     ``tr_eval_tdata[244]``  out  M6     218.640
98     ``tr_eval_tdata[162]``  out  M4     218.700
99     ``tr_eval_tdata[122]``  out  M4     220.524
100    ``tr_eval_tdata[239]``  out  M4     220.716
101    ``tr_eval_tdata[246]``  out  M6     220.816
102    ``tr_eval_tdata[46]``   out  M6     221.072
103    ``tr_eval_tdata[170]``  out  M4     221.196
104    ``tr_eval_tdata[95]``   out  M4     221.772
105    ``tr_eval_tdata[115]``  out  M6     222.608
106    ``tr_eval_tdata[117]``  out  M6     222.736
107    ``tr_eval_tdata[241]``  out  M4     223.020
108    ``tr_eval_tdata[36]``   out  M4     223.308
109    ``tr_eval_tdata[160]``  out  M6     223.376
110    ``tr_eval_tdata[219]``  out  M4     223.404
111    ``tr_eval_tdata[173]``  out  M6     223.888
112    ``tr_eval_tdata[242]``  out  M6     224.400
113    ``tr_eval_tdata[118]``  out  M4     224.844
114    ``tr_eval_tdata[40]``   out  M6     225.040
115    ``tr_eval_tdata[49]``   out  M4     225.228
116    ``tr_eval_tdata[37]``   out  M6     225.808
117    ``tr_eval_tdata[101]``  out  M4     225.900
118    ``tr_eval_tdata[161]``  out  M4     226.092
119    ``tr_eval_tdata[225]``  out  M4     226.860
120    ``tr_eval_tdata[43]``   out  M6     227.984
121    ``tr_eval_tdata[245]``  out  M4     228.492
122    ``tr_eval_tdata[121]``  out  M6     228.880
123    ``tr_eval_tdata[164]``  out  M6     230.288
124    ``tr_eval_tdata[167]``  out  M6     230.416
125    ``tr_eval_tdata[188]``  out  M6     232.336
126    ``tr_eval_tdata[64]``   out  M6     232.592
127    ``tr_eval_tdata[1]``    out  M4     233.100
128    ``tr_eval_tdata[66]``   out  M6     234.384
129    ``tr_eval_tdata[189]``  out  M4     234.732
130    ``tr_eval_tdata[65]``   out  M4     234.828
131    ``tr_eval_tdata[125]``  out  M6     234.896
132    ``tr_eval_tdata[190]``  out  M6     235.664
133    ``tr_eval_tdata[186]``  out  M6     235.920
134    ``tr_eval_tdata[187]``  out  M6     236.688
135    ``tr_eval_tdata[63]``   out  M4     236.844
136    ``tr_eval_tdata[124]``  out  M6     237.328
137    ``tr_eval_tdata[126]``  out  M4     237.420
138    ``tr_eval_tdata[62]``   out  M6     237.584
139    ``tr_eval_tdata[0]``    out  M6     238.352
140    ``tr_eval_tdata[191]``  out  M4     238.956
141    ``tr_eval_tdata[67]``   out  M4     239.052
142    ``tr_eval_tdata[2]``    out  M6     239.248
143    ``tr_eval_tlast``       out  M6     240.016
144    ``tr_eval_tdata[153]``  out  M4     241.452
145    ``tr_eval_tvalid``      out  M4     241.740
146    ``tr_eval_tready``      in   M6     241.808
147    ``tr_eval_tdata[193]``  out  M4     242.220
148    ``tr_eval_tdata[147]``  out  M4     242.604
149    ``tr_eval_tdata[148]``  out  M6     243.088
150    ``tr_chal_tvalid``      in   M4     243.180
151    ``tr_chal_tready``      out  M6     243.216
152    ``tr_eval_tdata[69]``   out  M6     243.472
153    ``tr_eval_tdata[30]``   out  M4     243.564
154    ``tr_eval_tdata[29]``   out  M6     243.600
155    ``tr_eval_tdata[127]``  out  M4     244.716
156    ``tr_eval_tdata[195]``  out  M4     244.812
157    ``tr_eval_tdata[154]``  out  M4     245.004
158    ``tr_eval_tdata[214]``  out  M6     245.008
159    ``tr_eval_tdata[24]``   out  M4     245.196
160    ``tr_eval_tdata[152]``  out  M6     245.264
161    ``tr_eval_tdata[71]``   out  M4     245.676
162    ``tr_eval_tdata[90]``   out  M6     245.904
163    ``tr_eval_tdata[216]``  out  M4     246.156
164    ``tr_eval_tdata[3]``    out  M6     246.544
165    ``tr_eval_tdata[129]``  out  M4     246.636
166    ``tr_eval_tdata[28]``   out  M4     247.212
167    ``tr_eval_tdata[68]``   out  M4     247.404
168    ``tr_eval_tdata[22]``   out  M4     247.596
169    ``tr_eval_tdata[192]``  out  M4     247.692
170    ``tr_eval_tdata[92]``   out  M6     247.696
171    ``tr_chal_tdata[9]``    in   M4     248.076
172    ``tr_eval_tdata[194]``  out  M6     248.080
173    ``tr_eval_tdata[150]``  out  M4     248.172
174    ``tr_chal_tdata[8]``    in   M6     248.208
175    ``tr_chal_tdata[10]``   in   M4     248.268
176    ``tr_chal_tdata[12]``   in   M6     248.336
177    ``tr_chal_tdata[11]``   in   M4     248.364
178    ``tr_eval_tdata[5]``    out  M4     248.460
179    ``tr_chal_tdata[17]``   in   M6     248.464
180    ``tr_eval_tdata[146]``  out  M4     248.556
181    ``tr_chal_tdata[21]``   in   M6     248.592
182    ``tr_chal_tdata[23]``   in   M4     248.652
183    ``tr_chal_tdata[20]``   in   M6     248.720
184    ``tr_chal_tdata[22]``   in   M4     248.748
185    ``tr_eval_tdata[149]``  out  M4     248.844
186    ``tr_chal_tdata[15]``   in   M6     248.848
187    ``tr_chal_tdata[14]``   in   M4     248.940
188    ``tr_chal_tdata[19]``   in   M6     248.976
189    ``tr_eval_tdata[210]``  out  M4     249.036
190    ``tr_chal_tdata[16]``   in   M6     249.104
191    ``tr_chal_tdata[18]``   in   M4     249.132
192    ``tr_chal_tdata[13]``   in   M4     249.228
193    ``tr_chal_tdata[29]``   in   M4     249.420
194    ``tr_chal_tdata[30]``   in   M6     249.488
195    ``tr_eval_tdata[215]``  out  M4     249.516
196    ``tr_chal_tdata[28]``   in   M4     249.612
197    ``tr_eval_tdata[86]``   out  M6     249.616
198    ``tr_chal_tdata[24]``   in   M4     249.804
199    ``tr_chal_tdata[26]``   in   M4     249.900
200    ``tr_eval_tdata[26]``   out  M4     249.996
201    ``tr_chal_tdata[27]``   in   M6     250.000
202    ``tr_chal_tdata[25]``   in   M4     250.092
203    ``tr_chal_tdata[1]``    in   M6     250.128
204    ``tr_chal_tdata[3]``    in   M4     250.188
205    ``tr_chal_tdata[4]``    in   M6     250.256
206    ``tr_chal_tdata[6]``    in   M4     250.284
207    ``tr_chal_tdata[7]``    in   M4     250.380
208    ``tr_chal_tdata[2]``    in   M6     250.384
209    ``tr_eval_tdata[25]``   out  M4     250.476
210    ``tr_chal_tdata[0]``    in   M6     250.512
211    ``tr_eval_tdata[140]``  out  M4     250.572
212    ``tr_chal_tdata[5]``    in   M6     250.640
213    ``tr_eval_tdata[70]``   out  M4     250.668
214    ``tr_eval_tdata[16]``   out  M4     250.764
215    ``tr_eval_tdata[91]``   out  M4     251.052
216    ``tr_chal_tdata[69]``   in   M4     251.532
217    ``tr_chal_tdata[64]``   in   M6     251.536
218    ``tr_eval_tdata[128]``  out  M4     251.628
219    ``tr_chal_tdata[67]``   in   M6     251.664
220    ``tr_chal_tdata[65]``   in   M4     251.724
221    ``tr_chal_tdata[66]``   in   M6     251.792
222    ``tr_chal_tdata[63]``   in   M4     251.820
223    ``tr_chal_tdata[62]``   in   M4     251.916
224    ``tr_chal_tdata[71]``   in   M6     251.920
225    ``tr_chal_tdata[68]``   in   M4     252.012
226    ``tr_chal_tdata[74]``   in   M6     252.048
227    ``tr_chal_tdata[76]``   in   M4     252.108
228    ``tr_chal_tdata[77]``   in   M4     252.204
229    ``tr_chal_tdata[70]``   in   M4     252.300
230    ``tr_chal_tdata[75]``   in   M4     252.396
231    ``tr_chal_tdata[72]``   in   M6     252.432
232    ``tr_eval_tdata[196]``  out  M4     252.492
233    ``tr_chal_tdata[73]``   in   M6     252.560
234    ``tr_eval_tdata[17]``   out  M4     252.684
235    ``tr_eval_tdata[72]``   out  M6     252.688
236    ``tr_eval_tdata[4]``    out  M4     253.068
237    ``tr_chal_tdata[90]``   in   M6     253.328
238    ``tr_chal_tdata[89]``   in   M4     253.356
239    ``tr_chal_tdata[82]``   in   M4     253.452
240    ``tr_eval_tdata[145]``  out  M6     253.456
241    ``tr_chal_tdata[84]``   in   M4     253.548
242    ``tr_chal_tdata[79]``   in   M6     253.584
243    ``tr_chal_tdata[78]``   in   M4     253.644
244    ``tr_chal_tdata[88]``   in   M6     253.712
245    ``tr_chal_tdata[87]``   in   M4     253.740
246    ``tr_chal_tdata[86]``   in   M4     253.836
247    ``tr_chal_tdata[80]``   in   M6     253.840
248    ``tr_chal_tdata[91]``   in   M4     253.932
249    ``tr_chal_tdata[85]``   in   M6     253.968
250    ``tr_chal_tdata[81]``   in   M4     254.028
251    ``tr_chal_tdata[92]``   in   M6     254.096
252    ``tr_chal_tdata[83]``   in   M4     254.124
253    ``tr_eval_tdata[205]``  out  M4     254.604
254    ``tr_eval_tdata[19]``   out  M4     254.796
255    ``tr_eval_tdata[141]``  out  M6     254.992
256    ``tr_eval_tdata[81]``   out  M4     255.084
257    ``tr_eval_tdata[197]``  out  M6     255.120
258    ``tr_eval_tdata[73]``   out  M6     255.248
259    ``tr_eval_tdata[21]``   out  M4     255.276
260    ``tr_eval_tdata[206]``  out  M6     255.632
261    ``tr_eval_tdata[213]``  out  M4     255.756
262    ``tr_eval_tdata[82]``   out  M4     257.004
263    ``tr_eval_tdata[143]``  out  M6     257.168
264    ``tr_eval_tdata[89]``   out  M4     257.484
265    ``tr_eval_tdata[198]``  out  M4     257.580
266    ``tr_eval_tdata[74]``   out  M6     257.808
267    ``tr_eval_tdata[144]``  out  M6     258.448
268    ``tr_eval_tdata[151]``  out  M6     258.576
269    ``tr_eval_tdata[133]``  out  M6     258.832
270    ``tr_eval_tdata[135]``  out  M6     259.088
271    ``tr_eval_tdata[199]``  out  M4     259.596
272    ``tr_eval_tdata[11]``   out  M6     259.600
273    ``tr_eval_tdata[20]``   out  M4     259.692
274    ``tr_eval_tdata[9]``    out  M4     259.884
275    ``tr_eval_tdata[27]``   out  M6     260.112
276    ``tr_eval_tdata[75]``   out  M4     260.268
277    ``tr_eval_tdata[204]``  out  M4     261.420
278    ``tr_eval_tdata[200]``  out  M4     261.708
279    ``tr_eval_tdata[203]``  out  M4     261.804
280    ``tr_eval_tdata[142]``  out  M4     262.188
281    ``tr_eval_tdata[137]``  out  M4     262.284
282    ``tr_eval_tdata[212]``  out  M6     262.288
283    ``tr_eval_tdata[134]``  out  M4     262.380
284    ``tr_eval_tdata[207]``  out  M6     262.416
285    ``tr_chal_tdata[94]``   in   M4     262.476
286    ``tr_eval_tdata[209]``  out  M6     262.544
287    ``tr_eval_tdata[139]``  out  M4     262.572
288    ``tr_chal_tdata[93]``   in   M4     262.668
289    ``tr_chal_tdata[118]``  in   M6     262.672
290    ``tr_chal_tdata[95]``   in   M4     262.764
291    ``tr_eval_tdata[132]``  out  M6     262.800
292    ``tr_eval_tdata[211]``  out  M4     262.860
293    ``tr_chal_tdata[96]``   in   M6     262.928
294    ``tr_eval_tdata[76]``   out  M4     262.956
295    ``tr_chal_tdata[119]``  in   M4     263.052
296    ``tr_chal_tdata[117]``  in   M6     263.056
297    ``tr_eval_tdata[202]``  out  M4     263.148
298    ``tr_eval_tdata[208]``  out  M6     263.184
299    ``tr_chal_tdata[120]``  in   M4     263.244
300    ``tr_chal_tdata[121]``  in   M6     263.440
301    ``tr_eval_tdata[136]``  out  M4     263.532
302    ``tr_chal_tdata[122]``  in   M6     263.568
303    ``tr_eval_tdata[138]``  out  M4     263.628
304    ``tr_chal_tdata[123]``  in   M6     263.696
305    ``tr_eval_tdata[131]``  out  M4     263.724
306    ``tr_chal_tdata[98]``   in   M4     263.820
307    ``tr_eval_tdata[130]``  out  M6     263.824
308    ``tr_chal_tdata[100]``  in   M4     263.916
309    ``tr_chal_tdata[97]``   in   M6     263.952
310    ``tr_eval_tdata[201]``  out  M4     264.012
311    ``tr_chal_tdata[99]``   in   M6     264.080
312    ``tr_chal_tdata[116]``  in   M4     264.108
313    ``tr_chal_tdata[114]``  in   M6     264.208
314    ``tr_chal_tdata[113]``  in   M4     264.300
315    ``tr_chal_tdata[112]``  in   M6     264.464
316    ``tr_chal_tdata[111]``  in   M4     264.492
317    ``tr_chal_tdata[110]``  in   M6     264.720
318    ``tr_eval_tdata[23]``   out  M4     264.780
319    ``tr_chal_tdata[115]``  in   M6     264.848
320    ``tr_chal_tdata[109]``  in   M4     264.876
321    ``tr_eval_tdata[15]``   out  M6     264.976
322    ``tr_eval_tdata[13]``   out  M4     265.068
323    ``tr_eval_tdata[18]``   out  M4     265.164
324    ``tr_chal_tdata[103]``  in   M6     265.232
325    ``tr_eval_tdata[14]``   out  M4     265.260
326    ``tr_eval_tdata[10]``   out  M4     265.356
327    ``tr_chal_tdata[104]``  in   M6     265.360
328    ``tr_eval_tdata[12]``   out  M4     265.452
329    ``tr_chal_tdata[102]``  in   M6     265.488
330    ``tr_eval_tdata[8]``    out  M4     265.548
331    ``tr_chal_tdata[107]``  in   M6     265.616
332    ``tr_eval_tdata[87]``   out  M4     265.644
333    ``tr_chal_tdata[101]``  in   M4     265.740
334    ``tr_eval_tdata[78]``   out  M6     265.744
335    ``tr_eval_tdata[79]``   out  M4     265.836
336    ``tr_chal_tdata[105]``  in   M6     265.872
337    ``tr_eval_tdata[6]``    out  M4     265.932
338    ``tr_eval_tdata[80]``   out  M6     266.000
339    ``tr_chal_tdata[106]``  in   M4     266.028
340    ``tr_eval_tdata[83]``   out  M4     266.124
341    ``tr_chal_tdata[108]``  in   M6     266.128
342    ``tr_eval_tdata[84]``   out  M4     266.220
343    ``tr_eval_tdata[85]``   out  M6     266.256
344    ``tr_eval_tdata[7]``    out  M4     266.316
345    ``tr_eval_tdata[88]``   out  M4     266.412
346    ``tr_eval_tdata[77]``   out  M4     266.508
347    ``tr_chal_tdata[47]``   in   M6     269.328
348    ``tr_chal_tdata[49]``   in   M4     269.388
349    ``tr_chal_tdata[50]``   in   M6     269.456
350    ``tr_chal_tdata[48]``   in   M4     269.580
351    ``tr_chal_tdata[52]``   in   M6     269.584
352    ``tr_chal_tdata[51]``   in   M4     269.676
353    ``tr_chal_tdata[53]``   in   M6     269.712
354    ``tr_chal_tdata[43]``   in   M4     269.772
355    ``tr_chal_tdata[46]``   in   M6     269.840
356    ``tr_chal_tdata[54]``   in   M4     269.868
357    ``tr_chal_tdata[44]``   in   M4     269.964
358    ``tr_chal_tdata[45]``   in   M6     269.968
359    ``tr_chal_tdata[40]``   in   M4     270.060
360    ``tr_chal_tdata[41]``   in   M4     270.156
361    ``tr_chal_tdata[42]``   in   M6     270.224
362    ``tr_chal_tdata[39]``   in   M4     270.252
363    ``tr_chal_tdata[56]``   in   M6     270.480
364    ``tr_chal_tdata[55]``   in   M4     270.540
365    ``tr_chal_tdata[59]``   in   M6     270.608
366    ``tr_chal_tdata[60]``   in   M4     270.636
367    ``tr_chal_tdata[37]``   in   M4     270.732
368    ``tr_chal_tdata[57]``   in   M6     270.736
369    ``tr_chal_tdata[61]``   in   M4     270.828
370    ``tr_chal_tdata[58]``   in   M6     270.864
371    ``tr_chal_tdata[36]``   in   M4     270.924
372    ``tr_chal_tdata[35]``   in   M6     270.992
373    ``tr_chal_tdata[38]``   in   M4     271.020
374    ``tr_chal_tdata[31]``   in   M4     271.116
375    ``tr_chal_tdata[33]``   in   M6     271.120
376    ``tr_chal_tdata[32]``   in   M4     271.212
377    ``tr_chal_tdata[34]``   in   M6     271.248
=====  ======================  ===  =====  =======

9.3 South edge
--------------

The 306 pins of the south edge are listed west to east, with their position
in x.

=====  =================  ===  =====  =======
Order  Pin                Dir  Layer  x (um)
=====  =================  ===  =====  =======
1      ``test_mode``      in   M5     28.716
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
228    ``scan_en``        in   M5     697.548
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
24     ``core_clk``        in   M4     258.636
25     ``in_b_tdata[49]``  in   M4     269.004
26     ``in_b_tdata[48]``  in   M6     269.072
27     ``in_b_tdata[47]``  in   M4     269.100
28     ``in_b_tdata[31]``  in   M4     269.196
29     ``in_b_tdata[50]``  in   M6     269.200
30     ``in_b_tdata[22]``  in   M4     269.292
31     ``in_b_tdata[20]``  in   M6     269.328
32     ``in_b_tdata[21]``  in   M4     269.388
33     ``in_b_tdata[28]``  in   M6     269.456
34     ``in_b_tdata[27]``  in   M4     269.484
35     ``in_b_tdata[30]``  in   M4     269.964
36     ``in_b_tdata[25]``  in   M6     270.096
37     ``in_b_tdata[26]``  in   M4     270.156
38     ``in_b_tdata[29]``  in   M4     270.636
39     ``in_c_tdata[49]``  in   M4     270.924
40     ``in_c_tdata[48]``  in   M6     270.992
41     ``in_c_tdata[47]``  in   M4     271.020
42     ``in_c_tdata[21]``  in   M4     271.116
43     ``in_c_tdata[31]``  in   M6     271.120
44     ``in_c_tdata[26]``  in   M4     271.212
45     ``in_c_tdata[22]``  in   M6     271.248
46     ``in_c_tdata[20]``  in   M4     271.308
47     ``in_c_tdata[27]``  in   M6     271.376
48     ``in_c_tdata[28]``  in   M4     271.404
49     ``in_c_tdata[25]``  in   M4     271.500
50     ``in_c_tdata[30]``  in   M4     271.884
51     ``in_c_tdata[29]``  in   M4     271.980
52     ``in_b_tdata[45]``  in   M6     272.016
53     ``in_b_tdata[23]``  in   M4     272.268
54     ``in_b_tdata[46]``  in   M6     272.272
55     ``in_b_tdata[44]``  in   M4     272.460
56     ``in_c_tdata[23]``  in   M4     272.556
57     ``in_c_tdata[24]``  in   M4     272.652
58     ``in_c_tdata[44]``  in   M6     272.656
59     ``in_a_tdata[22]``  in   M4     272.748
60     ``in_a_tdata[26]``  in   M6     272.784
61     ``in_a_tdata[28]``  in   M4     272.844
62     ``in_a_tdata[20]``  in   M6     272.912
63     ``in_a_tdata[27]``  in   M4     272.940
64     ``in_a_tdata[29]``  in   M4     273.036
65     ``in_a_tdata[30]``  in   M6     273.040
66     ``in_a_tdata[21]``  in   M4     273.132
67     ``in_a_tdata[25]``  in   M6     273.168
68     ``in_a_tdata[47]``  in   M4     273.228
69     ``in_c_tdata[50]``  in   M6     273.296
70     ``in_b_tdata[24]``  in   M4     273.420
71     ``in_c_tdata[46]``  in   M4     273.516
72     ``in_a_tdata[31]``  in   M4     273.708
73     ``in_c_tdata[45]``  in   M4     273.900
74     ``in_a_tdata[23]``  in   M6     273.936
75     ``in_a_tdata[48]``  in   M4     273.996
76     ``in_c_tdata[63]``  in   M6     274.064
77     ``in_c_tdata[62]``  in   M4     274.092
78     ``in_a_tdata[50]``  in   M6     274.192
79     ``in_a_tdata[44]``  in   M6     274.448
80     ``in_a_tdata[46]``  in   M4     274.572
81     ``in_a_tdata[45]``  in   M6     274.576
82     ``in_b_tdata[62]``  in   M4     275.052
83     ``in_b_tdata[63]``  in   M6     275.088
84     ``in_a_tdata[63]``  in   M4     275.244
85     ``in_a_tdata[62]``  in   M4     275.340
86     ``in_b_tdata[41]``  in   M6     275.472
87     ``in_a_tdata[24]``  in   M4     275.532
88     ``in_b_tdata[39]``  in   M6     275.600
89     ``in_a_tdata[49]``  in   M4     275.628
90     ``in_a_tdata[41]``  in   M4     275.820
91     ``in_b_tdata[40]``  in   M6     275.856
92     ``in_c_tdata[43]``  in   M4     275.916
93     ``in_c_tdata[42]``  in   M4     276.012
94     ``in_c_tdata[40]``  in   M4     276.108
95     ``in_b_tdata[38]``  in   M6     276.112
96     ``in_c_tdata[61]``  in   M6     276.368
97     ``in_a_tdata[43]``  in   M4     276.396
98     ``in_c_tdata[39]``  in   M4     276.492
99     ``in_c_tdata[60]``  in   M6     276.496
100    ``in_c_tdata[41]``  in   M4     276.588
101    ``in_a_tdata[39]``  in   M6     276.624
102    ``in_a_tdata[40]``  in   M4     276.780
103    ``in_a_tdata[37]``  in   M4     276.876
104    ``in_b_tdata[18]``  in   M4     276.972
105    ``in_a_tdata[38]``  in   M6     277.008
106    ``in_b_tdata[61]``  in   M4     277.068
107    ``in_b_tdata[43]``  in   M6     277.136
108    ``in_b_tdata[11]``  in   M4     277.164
109    ``in_b_tdata[9]``   in   M4     277.260
110    ``in_b_tdata[60]``  in   M6     277.264
111    ``in_a_tdata[42]``  in   M4     277.356
112    ``in_b_tdata[14]``  in   M6     277.520
113    ``in_b_tdata[17]``  in   M4     277.548
114    ``in_b_tdata[37]``  in   M4     277.644
115    ``in_c_tdata[37]``  in   M6     277.648
116    ``in_b_tdata[16]``  in   M6     277.776
117    ``in_b_tdata[42]``  in   M4     277.836
118    ``in_c_tdata[38]``  in   M4     277.932
119    ``in_c_tdata[36]``  in   M4     278.028
120    ``in_b_tdata[15]``  in   M6     278.032
121    ``in_b_tdata[19]``  in   M4     278.124
122    ``in_a_tdata[36]``  in   M6     278.288
123    ``in_b_tdata[7]``   in   M4     278.412
124    ``in_b_tdata[12]``  in   M4     278.604
125    ``in_a_tdata[13]``  in   M6     278.672
126    ``in_c_tdata[34]``  in   M4     278.700
127    ``in_b_tdata[36]``  in   M4     278.796
128    ``in_a_tdata[18]``  in   M6     278.800
129    ``in_b_tdata[8]``   in   M4     278.892
130    ``in_a_tdata[34]``  in   M6     278.928
131    ``in_b_tdata[10]``  in   M6     279.056
132    ``in_a_tdata[54]``  in   M4     279.084
133    ``in_a_tdata[53]``  in   M4     279.180
134    ``in_a_tdata[19]``  in   M6     279.184
135    ``in_b_tdata[13]``  in   M4     279.276
136    ``in_a_tdata[14]``  in   M6     279.312
137    ``in_b_tdata[35]``  in   M4     279.372
138    ``in_a_tdata[61]``  in   M6     279.440
139    ``in_a_tdata[35]``  in   M4     279.468
140    ``in_a_tdata[52]``  in   M4     279.564
141    ``in_c_tdata[35]``  in   M6     279.696
142    ``in_b_tdata[6]``   in   M6     279.824
143    ``in_a_tdata[60]``  in   M4     279.852
144    ``in_c_tdata[33]``  in   M4     279.948
145    ``in_b_tdata[4]``   in   M6     279.952
146    ``in_b_tdata[5]``   in   M4     280.044
147    ``in_c_tdata[32]``  in   M6     280.080
148    ``in_a_tdata[11]``  in   M4     280.140
149    ``in_b_tdata[3]``   in   M4     280.236
150    ``in_c_tdata[15]``  in   M4     280.332
151    ``in_a_tdata[16]``  in   M6     280.336
152    ``in_c_tdata[18]``  in   M4     280.428
153    ``in_c_tdata[14]``  in   M6     280.464
154    ``in_a_tdata[33]``  in   M4     280.524
155    ``in_a_tdata[10]``  in   M6     280.592
156    ``in_a_tdata[15]``  in   M4     280.620
157    ``in_a_tdata[32]``  in   M4     280.716
158    ``in_b_tdata[33]``  in   M6     280.720
159    ``in_c_tdata[13]``  in   M4     280.812
160    ``in_a_tdata[12]``  in   M6     280.848
161    ``in_b_tdata[32]``  in   M4     280.908
162    ``in_b_tdata[0]``   in   M6     280.976
163    ``in_a_tdata[8]``   in   M4     281.004
164    ``in_b_tdata[2]``   in   M4     281.100
165    ``in_b_tdata[1]``   in   M6     281.104
166    ``in_a_tdata[51]``  in   M4     281.196
167    ``in_c_tdata[8]``   in   M6     281.232
168    ``in_b_tdata[34]``  in   M4     281.292
169    ``in_a_tdata[5]``   in   M6     281.360
170    ``in_c_tdata[9]``   in   M4     281.388
171    ``in_a_tdata[7]``   in   M4     281.484
172    ``in_c_tdata[19]``  in   M6     281.488
173    ``in_c_tdata[0]``   in   M4     281.580
174    ``in_b_tlast``      in   M6     281.616
175    ``in_a_tdata[17]``  in   M4     281.676
176    ``in_c_tdata[5]``   in   M6     281.744
177    ``in_a_tdata[9]``   in   M4     281.772
178    ``in_c_tdata[3]``   in   M4     281.868
179    ``in_c_tdata[1]``   in   M6     281.872
180    ``in_a_tdata[2]``   in   M4     281.964
181    ``in_c_tdata[4]``   in   M6     282.000
182    ``in_a_tdata[3]``   in   M4     282.060
183    ``in_a_tdata[1]``   in   M6     282.128
184    ``in_a_tdata[4]``   in   M4     282.156
185    ``in_a_tlast``      in   M4     282.252
186    ``in_a_tdata[0]``   in   M6     282.256
187    ``in_c_tdata[2]``   in   M4     282.348
188    ``in_a_tdata[6]``   in   M6     282.384
189    ``in_c_tdata[6]``   in   M4     282.444
190    ``in_c_tlast``      in   M6     282.512
191    ``core_rst_n``      in   M4     282.540
192    ``in_c_tdata[7]``   in   M4     282.636
193    ``in_c_tdata[12]``  in   M6     282.640
194    ``in_c_tdata[11]``  in   M4     282.732
195    ``in_c_tdata[10]``  in   M6     282.768
196    ``in_c_tdata[16]``  in   M4     282.828
197    ``in_c_tvalid``     in   M6     282.896
198    ``in_c_tready``     out  M4     282.924
199    ``in_c_tdata[17]``  in   M4     283.020
200    ``in_b_tready``     out  M6     283.024
201    ``in_b_tvalid``     in   M4     283.116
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
the ECO revision's final DEF on layout L7
(``build/flow/scu_top_eco/final/scu_top.def``), as ``make pin-order`` writes
them to ``build/handoff/scu_top_eco/pin_order.rst``. They are reproduced
here unchanged, with positions measured as in section 9.

.. Generated by scripts/pin_order.py from build/flow/scu_top_eco/final/scu_top.def
   (sha256 691b548148b6b193); regenerate rather than edit.

The signal pins of ``scu_top`` lie on the edges as listed below.

=====  ====  ======  ==========  =========
Edge   Pins  Layers  First (um)  Last (um)
=====  ====  ======  ==========  =========
north  100   M5, M7  27.180      34.960
east   377   M4, M6  200.460     271.248
south  507   M5, M7  2.316       938.508
west   2     M4      258.636     282.540
=====  ====  ======  ==========  =========

10.1 North edge
---------------

The 100 pins of the north edge are listed west to east, with their position
in x.

=====  =====================  ===  =====  ======
Order  Pin                    Dir  Layer  x (um)
=====  =====================  ===  =====  ======
1      ``ring_out_data[42]``  out  M5     27.180
2      ``ring_out_data[34]``  out  M5     27.276
3      ``ring_out_data[47]``  out  M7     27.280
4      ``ring_out_data[38]``  out  M5     27.372
5      ``ring_in_data[38]``   in   M7     27.408
6      ``ring_out_data[39]``  out  M5     27.468
7      ``ring_out_data[36]``  out  M7     27.536
8      ``ring_in_data[34]``   in   M5     27.564
9      ``ring_out_data[37]``  out  M5     27.660
10     ``ring_out_data[35]``  out  M7     27.664
11     ``ring_in_data[39]``   in   M5     27.756
12     ``ring_in_data[37]``   in   M7     27.792
13     ``ring_in_data[44]``   in   M5     27.852
14     ``ring_in_data[42]``   in   M7     27.920
15     ``ring_in_data[36]``   in   M5     27.948
16     ``ring_in_data[35]``   in   M5     28.044
17     ``ring_in_data[45]``   in   M7     28.048
18     ``ring_in_valid``      in   M5     28.236
19     ``ring_in_data[46]``   in   M5     28.332
20     ``ring_rst_n``         in   M7     28.560
21     ``ring_in_data[47]``   in   M5     28.620
22     ``ring_out_data[45]``  out  M7     28.688
23     ``ring_out_data[44]``  out  M5     28.716
24     ``ring_out_data[9]``   out  M7     28.816
25     ``ring_out_data[41]``  out  M5     28.908
26     ``ring_out_data[46]``  out  M7     28.944
27     ``ring_in_data[41]``   in   M5     29.004
28     ``ring_in_data[40]``   in   M5     29.196
29     ``ring_out_data[40]``  out  M7     29.200
30     ``ring_in_data[43]``   in   M7     29.456
31     ``ring_in_data[9]``    in   M5     29.484
32     ``ring_in_data[0]``    in   M5     29.580
33     ``ring_in_data[10]``   in   M7     29.584
34     ``ring_in_data[11]``   in   M5     29.676
35     ``ring_in_data[3]``    in   M7     29.712
36     ``ring_in_data[33]``   in   M5     29.772
37     ``ring_out_data[43]``  out  M7     29.840
38     ``ring_in_data[8]``    in   M5     29.868
39     ``ring_in_data[32]``   in   M5     29.964
40     ``ring_clk``           in   M7     29.968
41     ``ring_out_data[33]``  out  M5     30.060
42     ``ring_out_valid``     out  M7     30.096
43     ``ring_out_data[3]``   out  M5     30.156
44     ``ring_out_data[32]``  out  M7     30.224
45     ``ring_out_data[0]``   out  M5     30.252
46     ``ring_in_data[15]``   in   M7     30.352
47     ``ring_out_data[10]``  out  M5     30.444
48     ``ring_in_data[1]``    in   M7     30.480
49     ``ring_in_data[12]``   in   M5     30.540
50     ``ring_in_data[13]``   in   M7     30.608
51     ``ring_in_data[2]``    in   M5     30.636
52     ``ring_in_data[14]``   in   M5     30.732
53     ``ring_out_data[11]``  out  M7     30.736
54     ``ring_in_data[4]``    in   M5     30.828
55     ``ring_out_data[8]``   out  M7     30.864
56     ``ring_in_data[5]``    in   M7     31.120
57     ``ring_in_data[6]``    in   M5     31.212
58     ``ring_in_data[7]``    in   M7     31.248
59     ``ring_out_data[5]``   out  M5     31.308
60     ``ring_out_data[6]``   out  M7     31.376
61     ``ring_out_data[7]``   out  M5     31.404
62     ``ring_out_data[1]``   out  M7     31.760
63     ``ring_out_data[2]``   out  M5     31.788
64     ``ring_out_data[14]``  out  M5     31.884
65     ``ring_out_data[12]``  out  M7     31.888
66     ``ring_out_data[15]``  out  M5     31.980
67     ``ring_out_data[13]``  out  M7     32.016
68     ``ring_out_data[4]``   out  M5     32.076
69     ``ring_in_data[24]``   in   M7     32.144
70     ``ring_in_data[22]``   in   M5     32.172
71     ``ring_in_data[23]``   in   M5     32.268
72     ``ring_in_data[26]``   in   M7     32.272
73     ``ring_out_data[22]``  out  M5     32.364
74     ``ring_out_data[24]``  out  M7     32.400
75     ``ring_out_data[23]``  out  M5     32.460
76     ``ring_out_data[26]``  out  M7     32.528
77     ``ring_in_data[16]``   in   M5     33.036
78     ``ring_in_data[31]``   in   M7     33.296
79     ``ring_out_data[16]``  out  M5     33.324
80     ``ring_out_data[31]``  out  M7     33.552
81     ``ring_in_data[20]``   in   M7     33.808
82     ``ring_out_data[20]``  out  M5     33.996
83     ``ring_in_data[28]``   in   M7     34.064
84     ``ring_in_data[18]``   in   M5     34.092
85     ``ring_in_data[25]``   in   M5     34.188
86     ``ring_in_data[27]``   in   M7     34.192
87     ``ring_in_data[17]``   in   M5     34.284
88     ``ring_in_data[29]``   in   M7     34.320
89     ``ring_in_data[30]``   in   M5     34.380
90     ``ring_in_data[21]``   in   M7     34.448
91     ``ring_in_data[19]``   in   M5     34.476
92     ``ring_out_data[28]``  out  M5     34.572
93     ``ring_out_data[18]``  out  M7     34.576
94     ``ring_out_data[25]``  out  M5     34.668
95     ``ring_out_data[27]``  out  M7     34.704
96     ``ring_out_data[17]``  out  M5     34.764
97     ``ring_out_data[29]``  out  M7     34.832
98     ``ring_out_data[30]``  out  M5     34.860
99     ``ring_out_data[21]``  out  M5     34.956
100    ``ring_out_data[19]``  out  M7     34.960
=====  =====================  ===  =====  ======

10.2 East edge
--------------

The 377 pins of the east edge are listed south to north, with their position
in y.

=====  ======================  ===  =====  =======
Order  Pin                     Dir  Layer  y (um)
=====  ======================  ===  =====  =======
1      ``tr_eval_tdata[47]``   out  M4     200.460
2      ``tr_eval_tdata[52]``   out  M6     200.464
3      ``tr_eval_tdata[48]``   out  M4     200.556
4      ``tr_eval_tdata[58]``   out  M6     200.592
5      ``tr_eval_tdata[57]``   out  M4     200.652
6      ``tr_eval_tdata[104]``  out  M6     200.720
7      ``tr_eval_tdata[103]``  out  M4     200.748
8      ``tr_eval_tdata[53]``   out  M4     200.844
9      ``tr_eval_tdata[105]``  out  M6     200.848
10     ``tr_eval_tdata[50]``   out  M4     200.940
11     ``tr_eval_tdata[55]``   out  M6     200.976
12     ``tr_eval_tdata[51]``   out  M4     201.036
13     ``tr_eval_tdata[107]``  out  M6     201.104
14     ``tr_eval_tdata[106]``  out  M4     201.132
15     ``tr_eval_tdata[41]``   out  M4     201.228
16     ``tr_eval_tdata[108]``  out  M6     201.232
17     ``tr_eval_tdata[102]``  out  M6     201.360
18     ``tr_eval_tdata[56]``   out  M6     201.488
19     ``tr_eval_tdata[100]``  out  M4     201.516
20     ``tr_eval_tdata[60]``   out  M4     201.804
21     ``tr_eval_tdata[111]``  out  M4     201.900
22     ``tr_eval_tdata[110]``  out  M4     202.188
23     ``tr_eval_tdata[54]``   out  M6     202.384
24     ``tr_eval_tdata[171]``  out  M4     202.476
25     ``tr_eval_tdata[178]``  out  M6     202.512
26     ``tr_eval_tdata[229]``  out  M6     202.640
27     ``tr_eval_tdata[226]``  out  M4     202.668
28     ``tr_eval_tdata[172]``  out  M6     202.768
29     ``tr_eval_tdata[182]``  out  M6     203.024
30     ``tr_eval_tdata[59]``   out  M4     203.052
31     ``tr_eval_tdata[175]``  out  M4     203.148
32     ``tr_eval_tdata[228]``  out  M6     203.152
33     ``tr_eval_tdata[179]``  out  M4     203.244
34     ``tr_eval_tdata[123]``  out  M6     203.280
35     ``tr_eval_tdata[231]``  out  M4     203.340
36     ``tr_eval_tdata[247]``  out  M6     203.408
37     ``tr_eval_tdata[174]``  out  M4     203.436
38     ``tr_eval_tdata[93]``   out  M4     203.532
39     ``tr_eval_tdata[181]``  out  M6     203.536
40     ``tr_eval_tdata[235]``  out  M4     203.628
41     ``tr_eval_tdata[184]``  out  M6     203.664
42     ``tr_eval_tdata[114]``  out  M4     203.724
43     ``tr_eval_tdata[227]``  out  M6     203.792
44     ``tr_eval_tdata[230]``  out  M4     203.820
45     ``tr_eval_tdata[165]``  out  M4     203.916
46     ``tr_eval_tdata[232]``  out  M4     204.108
47     ``tr_eval_tdata[112]``  out  M4     204.396
48     ``tr_eval_tdata[113]``  out  M4     204.780
49     ``tr_eval_tdata[183]``  out  M4     205.260
50     ``tr_eval_tdata[236]``  out  M6     205.328
51     ``tr_eval_tdata[180]``  out  M6     205.968
52     ``tr_eval_tdata[176]``  out  M4     206.220
53     ``tr_eval_tdata[233]``  out  M6     206.352
54     ``tr_eval_tdata[109]``  out  M4     206.412
55     ``tr_eval_tdata[42]``   out  M4     206.700
56     ``tr_eval_tdata[217]``  out  M6     206.736
57     ``tr_eval_tdata[238]``  out  M6     207.120
58     ``tr_eval_tdata[177]``  out  M6     207.248
59     ``tr_eval_tdata[237]``  out  M4     208.236
60     ``tr_eval_tdata[224]``  out  M4     208.620
61     ``tr_eval_tdata[166]``  out  M4     208.716
62     ``tr_eval_tdata[223]``  out  M6     208.784
63     ``tr_eval_tdata[99]``   out  M4     208.908
64     ``tr_eval_tdata[97]``   out  M4     209.004
65     ``tr_eval_tdata[34]``   out  M6     209.040
66     ``tr_eval_tdata[234]``  out  M6     209.168
67     ``tr_eval_tdata[45]``   out  M6     210.064
68     ``tr_eval_tdata[158]``  out  M4     210.156
69     ``tr_eval_tdata[31]``   out  M6     210.320
70     ``tr_eval_tdata[221]``  out  M6     210.832
71     ``tr_eval_tdata[169]``  out  M4     211.116
72     ``tr_eval_tdata[155]``  out  M4     211.308
73     ``tr_eval_tdata[240]``  out  M6     211.344
74     ``tr_eval_tdata[116]``  out  M4     211.500
75     ``tr_eval_tdata[61]``   out  M4     212.556
76     ``tr_eval_tdata[185]``  out  M6     213.008
77     ``tr_eval_tdata[98]``   out  M4     213.612
78     ``tr_eval_tdata[33]``   out  M4     213.708
79     ``tr_eval_tdata[222]``  out  M6     213.776
80     ``tr_eval_tdata[94]``   out  M6     214.416
81     ``tr_eval_tdata[168]``  out  M4     214.956
82     ``tr_eval_tdata[157]``  out  M6     215.056
83     ``tr_eval_tdata[163]``  out  M4     215.532
84     ``tr_eval_tdata[44]``   out  M6     215.568
85     ``tr_eval_tdata[35]``   out  M4     215.820
86     ``tr_eval_tdata[39]``   out  M6     215.824
87     ``tr_eval_tdata[119]``  out  M4     215.916
88     ``tr_eval_tdata[243]``  out  M4     216.108
89     ``tr_eval_tdata[218]``  out  M4     216.780
90     ``tr_eval_tdata[32]``   out  M6     217.232
91     ``tr_eval_tdata[159]``  out  M4     217.356
92     ``tr_eval_tdata[96]``   out  M6     217.360
93     ``tr_eval_tdata[120]``  out  M6     218.128
94     ``tr_eval_tdata[38]``   out  M4     218.220
95     ``tr_eval_tdata[156]``  out  M4     218.412
96     ``tr_eval_tdata[220]``  out  M4     218.508
97     ``tr_eval_tdata[244]``  out  M6     218.640
98     ``tr_eval_tdata[162]``  out  M4     218.700
99     ``tr_eval_tdata[122]``  out  M4     220.524
100    ``tr_eval_tdata[239]``  out  M4     220.716
101    ``tr_eval_tdata[246]``  out  M6     220.816
102    ``tr_eval_tdata[46]``   out  M6     221.072
103    ``tr_eval_tdata[170]``  out  M4     221.196
104    ``tr_eval_tdata[95]``   out  M4     221.772
105    ``tr_eval_tdata[115]``  out  M6     222.608
106    ``tr_eval_tdata[117]``  out  M6     222.736
107    ``tr_eval_tdata[241]``  out  M4     223.020
108    ``tr_eval_tdata[36]``   out  M4     223.308
109    ``tr_eval_tdata[160]``  out  M6     223.376
110    ``tr_eval_tdata[219]``  out  M4     223.404
111    ``tr_eval_tdata[173]``  out  M6     223.888
112    ``tr_eval_tdata[242]``  out  M6     224.400
113    ``tr_eval_tdata[118]``  out  M4     224.844
114    ``tr_eval_tdata[40]``   out  M6     225.040
115    ``tr_eval_tdata[49]``   out  M4     225.228
116    ``tr_eval_tdata[37]``   out  M6     225.808
117    ``tr_eval_tdata[101]``  out  M4     225.900
118    ``tr_eval_tdata[161]``  out  M4     226.092
119    ``tr_eval_tdata[225]``  out  M4     226.860
120    ``tr_eval_tdata[43]``   out  M6     227.984
121    ``tr_eval_tdata[245]``  out  M4     228.492
122    ``tr_eval_tdata[121]``  out  M6     228.880
123    ``tr_eval_tdata[164]``  out  M6     230.288
124    ``tr_eval_tdata[167]``  out  M6     230.416
125    ``tr_eval_tdata[188]``  out  M6     232.336
126    ``tr_eval_tdata[64]``   out  M6     232.592
127    ``tr_eval_tdata[1]``    out  M4     233.100
128    ``tr_eval_tdata[66]``   out  M6     234.384
129    ``tr_eval_tdata[189]``  out  M4     234.732
130    ``tr_eval_tdata[65]``   out  M4     234.828
131    ``tr_eval_tdata[125]``  out  M6     234.896
132    ``tr_eval_tdata[190]``  out  M6     235.664
133    ``tr_eval_tdata[186]``  out  M6     235.920
134    ``tr_eval_tdata[187]``  out  M6     236.688
135    ``tr_eval_tdata[63]``   out  M4     236.844
136    ``tr_eval_tdata[124]``  out  M6     237.328
137    ``tr_eval_tdata[126]``  out  M4     237.420
138    ``tr_eval_tdata[62]``   out  M6     237.584
139    ``tr_eval_tdata[0]``    out  M6     238.352
140    ``tr_eval_tdata[191]``  out  M4     238.956
141    ``tr_eval_tdata[67]``   out  M4     239.052
142    ``tr_eval_tdata[2]``    out  M6     239.248
143    ``tr_eval_tlast``       out  M6     240.016
144    ``tr_eval_tdata[153]``  out  M4     241.452
145    ``tr_eval_tvalid``      out  M4     241.740
146    ``tr_eval_tready``      in   M6     241.808
147    ``tr_eval_tdata[193]``  out  M4     242.220
148    ``tr_eval_tdata[147]``  out  M4     242.604
149    ``tr_eval_tdata[148]``  out  M6     243.088
150    ``tr_chal_tvalid``      in   M4     243.180
151    ``tr_chal_tready``      out  M6     243.216
152    ``tr_eval_tdata[69]``   out  M6     243.472
153    ``tr_eval_tdata[30]``   out  M4     243.564
154    ``tr_eval_tdata[29]``   out  M6     243.600
155    ``tr_eval_tdata[127]``  out  M4     244.716
156    ``tr_eval_tdata[195]``  out  M4     244.812
157    ``tr_eval_tdata[154]``  out  M4     245.004
158    ``tr_eval_tdata[214]``  out  M6     245.008
159    ``tr_eval_tdata[24]``   out  M4     245.196
160    ``tr_eval_tdata[152]``  out  M6     245.264
161    ``tr_eval_tdata[71]``   out  M4     245.676
162    ``tr_eval_tdata[90]``   out  M6     245.904
163    ``tr_eval_tdata[216]``  out  M4     246.156
164    ``tr_eval_tdata[3]``    out  M6     246.544
165    ``tr_eval_tdata[129]``  out  M4     246.636
166    ``tr_eval_tdata[28]``   out  M4     247.212
167    ``tr_eval_tdata[68]``   out  M4     247.404
168    ``tr_eval_tdata[22]``   out  M4     247.596
169    ``tr_eval_tdata[192]``  out  M4     247.692
170    ``tr_eval_tdata[92]``   out  M6     247.696
171    ``tr_chal_tdata[9]``    in   M4     248.076
172    ``tr_eval_tdata[194]``  out  M6     248.080
173    ``tr_eval_tdata[150]``  out  M4     248.172
174    ``tr_chal_tdata[8]``    in   M6     248.208
175    ``tr_chal_tdata[10]``   in   M4     248.268
176    ``tr_chal_tdata[12]``   in   M6     248.336
177    ``tr_chal_tdata[11]``   in   M4     248.364
178    ``tr_eval_tdata[5]``    out  M4     248.460
179    ``tr_chal_tdata[17]``   in   M6     248.464
180    ``tr_eval_tdata[146]``  out  M4     248.556
181    ``tr_chal_tdata[21]``   in   M6     248.592
182    ``tr_chal_tdata[23]``   in   M4     248.652
183    ``tr_chal_tdata[20]``   in   M6     248.720
184    ``tr_chal_tdata[22]``   in   M4     248.748
185    ``tr_eval_tdata[149]``  out  M4     248.844
186    ``tr_chal_tdata[15]``   in   M6     248.848
187    ``tr_chal_tdata[14]``   in   M4     248.940
188    ``tr_chal_tdata[19]``   in   M6     248.976
189    ``tr_eval_tdata[210]``  out  M4     249.036
190    ``tr_chal_tdata[16]``   in   M6     249.104
191    ``tr_chal_tdata[18]``   in   M4     249.132
192    ``tr_chal_tdata[13]``   in   M4     249.228
193    ``tr_chal_tdata[29]``   in   M4     249.420
194    ``tr_chal_tdata[30]``   in   M6     249.488
195    ``tr_eval_tdata[215]``  out  M4     249.516
196    ``tr_chal_tdata[28]``   in   M4     249.612
197    ``tr_eval_tdata[86]``   out  M6     249.616
198    ``tr_chal_tdata[24]``   in   M4     249.804
199    ``tr_chal_tdata[26]``   in   M4     249.900
200    ``tr_eval_tdata[26]``   out  M4     249.996
201    ``tr_chal_tdata[27]``   in   M6     250.000
202    ``tr_chal_tdata[25]``   in   M4     250.092
203    ``tr_chal_tdata[1]``    in   M6     250.128
204    ``tr_chal_tdata[3]``    in   M4     250.188
205    ``tr_chal_tdata[4]``    in   M6     250.256
206    ``tr_chal_tdata[6]``    in   M4     250.284
207    ``tr_chal_tdata[7]``    in   M4     250.380
208    ``tr_chal_tdata[2]``    in   M6     250.384
209    ``tr_eval_tdata[25]``   out  M4     250.476
210    ``tr_chal_tdata[0]``    in   M6     250.512
211    ``tr_eval_tdata[140]``  out  M4     250.572
212    ``tr_chal_tdata[5]``    in   M6     250.640
213    ``tr_eval_tdata[70]``   out  M4     250.668
214    ``tr_eval_tdata[16]``   out  M4     250.764
215    ``tr_eval_tdata[91]``   out  M4     251.052
216    ``tr_chal_tdata[69]``   in   M4     251.532
217    ``tr_chal_tdata[64]``   in   M6     251.536
218    ``tr_eval_tdata[128]``  out  M4     251.628
219    ``tr_chal_tdata[67]``   in   M6     251.664
220    ``tr_chal_tdata[65]``   in   M4     251.724
221    ``tr_chal_tdata[66]``   in   M6     251.792
222    ``tr_chal_tdata[63]``   in   M4     251.820
223    ``tr_chal_tdata[62]``   in   M4     251.916
224    ``tr_chal_tdata[71]``   in   M6     251.920
225    ``tr_chal_tdata[68]``   in   M4     252.012
226    ``tr_chal_tdata[74]``   in   M6     252.048
227    ``tr_chal_tdata[76]``   in   M4     252.108
228    ``tr_chal_tdata[77]``   in   M4     252.204
229    ``tr_chal_tdata[70]``   in   M4     252.300
230    ``tr_chal_tdata[75]``   in   M4     252.396
231    ``tr_chal_tdata[72]``   in   M6     252.432
232    ``tr_eval_tdata[196]``  out  M4     252.492
233    ``tr_chal_tdata[73]``   in   M6     252.560
234    ``tr_eval_tdata[17]``   out  M4     252.684
235    ``tr_eval_tdata[72]``   out  M6     252.688
236    ``tr_eval_tdata[4]``    out  M4     253.068
237    ``tr_chal_tdata[90]``   in   M6     253.328
238    ``tr_chal_tdata[89]``   in   M4     253.356
239    ``tr_chal_tdata[82]``   in   M4     253.452
240    ``tr_eval_tdata[145]``  out  M6     253.456
241    ``tr_chal_tdata[84]``   in   M4     253.548
242    ``tr_chal_tdata[79]``   in   M6     253.584
243    ``tr_chal_tdata[78]``   in   M4     253.644
244    ``tr_chal_tdata[88]``   in   M6     253.712
245    ``tr_chal_tdata[87]``   in   M4     253.740
246    ``tr_chal_tdata[86]``   in   M4     253.836
247    ``tr_chal_tdata[80]``   in   M6     253.840
248    ``tr_chal_tdata[91]``   in   M4     253.932
249    ``tr_chal_tdata[85]``   in   M6     253.968
250    ``tr_chal_tdata[81]``   in   M4     254.028
251    ``tr_chal_tdata[92]``   in   M6     254.096
252    ``tr_chal_tdata[83]``   in   M4     254.124
253    ``tr_eval_tdata[205]``  out  M4     254.604
254    ``tr_eval_tdata[19]``   out  M4     254.796
255    ``tr_eval_tdata[141]``  out  M6     254.992
256    ``tr_eval_tdata[81]``   out  M4     255.084
257    ``tr_eval_tdata[197]``  out  M6     255.120
258    ``tr_eval_tdata[73]``   out  M6     255.248
259    ``tr_eval_tdata[21]``   out  M4     255.276
260    ``tr_eval_tdata[206]``  out  M6     255.632
261    ``tr_eval_tdata[213]``  out  M4     255.756
262    ``tr_eval_tdata[82]``   out  M4     257.004
263    ``tr_eval_tdata[143]``  out  M6     257.168
264    ``tr_eval_tdata[89]``   out  M4     257.484
265    ``tr_eval_tdata[198]``  out  M4     257.580
266    ``tr_eval_tdata[74]``   out  M6     257.808
267    ``tr_eval_tdata[144]``  out  M6     258.448
268    ``tr_eval_tdata[151]``  out  M6     258.576
269    ``tr_eval_tdata[133]``  out  M6     258.832
270    ``tr_eval_tdata[135]``  out  M6     259.088
271    ``tr_eval_tdata[199]``  out  M4     259.596
272    ``tr_eval_tdata[11]``   out  M6     259.600
273    ``tr_eval_tdata[20]``   out  M4     259.692
274    ``tr_eval_tdata[9]``    out  M4     259.884
275    ``tr_eval_tdata[27]``   out  M6     260.112
276    ``tr_eval_tdata[75]``   out  M4     260.268
277    ``tr_eval_tdata[204]``  out  M4     261.420
278    ``tr_eval_tdata[200]``  out  M4     261.708
279    ``tr_eval_tdata[203]``  out  M4     261.804
280    ``tr_eval_tdata[142]``  out  M4     262.188
281    ``tr_eval_tdata[137]``  out  M4     262.284
282    ``tr_eval_tdata[212]``  out  M6     262.288
283    ``tr_eval_tdata[134]``  out  M4     262.380
284    ``tr_eval_tdata[207]``  out  M6     262.416
285    ``tr_chal_tdata[94]``   in   M4     262.476
286    ``tr_eval_tdata[209]``  out  M6     262.544
287    ``tr_eval_tdata[139]``  out  M4     262.572
288    ``tr_chal_tdata[93]``   in   M4     262.668
289    ``tr_chal_tdata[118]``  in   M6     262.672
290    ``tr_chal_tdata[95]``   in   M4     262.764
291    ``tr_eval_tdata[132]``  out  M6     262.800
292    ``tr_eval_tdata[211]``  out  M4     262.860
293    ``tr_chal_tdata[96]``   in   M6     262.928
294    ``tr_eval_tdata[76]``   out  M4     262.956
295    ``tr_chal_tdata[119]``  in   M4     263.052
296    ``tr_chal_tdata[117]``  in   M6     263.056
297    ``tr_eval_tdata[202]``  out  M4     263.148
298    ``tr_eval_tdata[208]``  out  M6     263.184
299    ``tr_chal_tdata[120]``  in   M4     263.244
300    ``tr_chal_tdata[121]``  in   M6     263.440
301    ``tr_eval_tdata[136]``  out  M4     263.532
302    ``tr_chal_tdata[122]``  in   M6     263.568
303    ``tr_eval_tdata[138]``  out  M4     263.628
304    ``tr_chal_tdata[123]``  in   M6     263.696
305    ``tr_eval_tdata[131]``  out  M4     263.724
306    ``tr_chal_tdata[98]``   in   M4     263.820
307    ``tr_eval_tdata[130]``  out  M6     263.824
308    ``tr_chal_tdata[100]``  in   M4     263.916
309    ``tr_chal_tdata[97]``   in   M6     263.952
310    ``tr_eval_tdata[201]``  out  M4     264.012
311    ``tr_chal_tdata[99]``   in   M6     264.080
312    ``tr_chal_tdata[116]``  in   M4     264.108
313    ``tr_chal_tdata[114]``  in   M6     264.208
314    ``tr_chal_tdata[113]``  in   M4     264.300
315    ``tr_chal_tdata[112]``  in   M6     264.464
316    ``tr_chal_tdata[111]``  in   M4     264.492
317    ``tr_chal_tdata[110]``  in   M6     264.720
318    ``tr_eval_tdata[23]``   out  M4     264.780
319    ``tr_chal_tdata[115]``  in   M6     264.848
320    ``tr_chal_tdata[109]``  in   M4     264.876
321    ``tr_eval_tdata[15]``   out  M6     264.976
322    ``tr_eval_tdata[13]``   out  M4     265.068
323    ``tr_eval_tdata[18]``   out  M4     265.164
324    ``tr_chal_tdata[103]``  in   M6     265.232
325    ``tr_eval_tdata[14]``   out  M4     265.260
326    ``tr_eval_tdata[10]``   out  M4     265.356
327    ``tr_chal_tdata[104]``  in   M6     265.360
328    ``tr_eval_tdata[12]``   out  M4     265.452
329    ``tr_chal_tdata[102]``  in   M6     265.488
330    ``tr_eval_tdata[8]``    out  M4     265.548
331    ``tr_chal_tdata[107]``  in   M6     265.616
332    ``tr_eval_tdata[87]``   out  M4     265.644
333    ``tr_chal_tdata[101]``  in   M4     265.740
334    ``tr_eval_tdata[78]``   out  M6     265.744
335    ``tr_eval_tdata[79]``   out  M4     265.836
336    ``tr_chal_tdata[105]``  in   M6     265.872
337    ``tr_eval_tdata[6]``    out  M4     265.932
338    ``tr_eval_tdata[80]``   out  M6     266.000
339    ``tr_chal_tdata[106]``  in   M4     266.028
340    ``tr_eval_tdata[83]``   out  M4     266.124
341    ``tr_chal_tdata[108]``  in   M6     266.128
342    ``tr_eval_tdata[84]``   out  M4     266.220
343    ``tr_eval_tdata[85]``   out  M6     266.256
344    ``tr_eval_tdata[7]``    out  M4     266.316
345    ``tr_eval_tdata[88]``   out  M4     266.412
346    ``tr_eval_tdata[77]``   out  M4     266.508
347    ``tr_chal_tdata[47]``   in   M6     269.328
348    ``tr_chal_tdata[49]``   in   M4     269.388
349    ``tr_chal_tdata[50]``   in   M6     269.456
350    ``tr_chal_tdata[48]``   in   M4     269.580
351    ``tr_chal_tdata[52]``   in   M6     269.584
352    ``tr_chal_tdata[51]``   in   M4     269.676
353    ``tr_chal_tdata[53]``   in   M6     269.712
354    ``tr_chal_tdata[43]``   in   M4     269.772
355    ``tr_chal_tdata[46]``   in   M6     269.840
356    ``tr_chal_tdata[54]``   in   M4     269.868
357    ``tr_chal_tdata[44]``   in   M4     269.964
358    ``tr_chal_tdata[45]``   in   M6     269.968
359    ``tr_chal_tdata[40]``   in   M4     270.060
360    ``tr_chal_tdata[41]``   in   M4     270.156
361    ``tr_chal_tdata[42]``   in   M6     270.224
362    ``tr_chal_tdata[39]``   in   M4     270.252
363    ``tr_chal_tdata[56]``   in   M6     270.480
364    ``tr_chal_tdata[55]``   in   M4     270.540
365    ``tr_chal_tdata[59]``   in   M6     270.608
366    ``tr_chal_tdata[60]``   in   M4     270.636
367    ``tr_chal_tdata[37]``   in   M4     270.732
368    ``tr_chal_tdata[57]``   in   M6     270.736
369    ``tr_chal_tdata[61]``   in   M4     270.828
370    ``tr_chal_tdata[58]``   in   M6     270.864
371    ``tr_chal_tdata[36]``   in   M4     270.924
372    ``tr_chal_tdata[35]``   in   M6     270.992
373    ``tr_chal_tdata[38]``   in   M4     271.020
374    ``tr_chal_tdata[31]``   in   M4     271.116
375    ``tr_chal_tdata[33]``   in   M6     271.120
376    ``tr_chal_tdata[32]``   in   M4     271.212
377    ``tr_chal_tdata[34]``   in   M6     271.248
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
200    ``test_mode``       in   M5     28.716
201    ``in_c_tvalid``     in   M7     29.776
202    ``in_c_tready``     out  M5     29.916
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
429    ``scan_en``         in   M5     697.548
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
1      ``core_clk``    in   M4     258.636
2      ``core_rst_n``  in   M4     282.540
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
