..
   ---------------------------------------------------------------------------
   2026-12-25-top-placement-timing.rst: top placed timing at SS
   ---------------------------------------------------------------------------

=======================================
Run record: top placement timing
=======================================

1. Runs
=======

The top (``scu_top``) was placed with ``make place-top`` from synthesis, with
the eight lanes as placed macros, at SS with ideal clocks and parasitics
estimated from placement. The starting point is the committed design, placed
again in a build folder of its own, which gave the same figures as the
previous run. Each change below was followed by a new placement. The RTL was
not changed. Every figure is the flow's own placed estimate, and no clock
tree was built and nothing was routed.

Two timings are given for each placement. The flow timing uses the
constraints as the layout flow reads them. The functional timing reads the
functional constraints as sign-off does, with ``test_mode`` and ``scan_en``
held at 0, on the same placed database.

2. Causes and fixes
===================

2.1 Test controls
-----------------

The flow left ``test_mode`` and ``scan_en`` free and timed both at the 1 ns
core clock. ``test_mode`` thus opened the reset and scan multiplexers to
paths that exist only in the 10 ns test modes, and the worst of them set the
flow's WNS:

.. code-block:: text

    slack_ps  depth  start -> end (worst bit)
     -3549.5      3  test_mode -> ring_out_valid
      -324.3      2  scan_en -> u_lane0/scan_en
      -293.7      2  scan_en -> u_lane4/scan_en

The flow now holds ``test_mode`` at 0, as sign-off's functional mode does,
and the reset multiplexer exceptions apply in the flow as well. ``scan_en``
stays free, so that shift paths keep their hold repair. It switches only
between shift and capture, whose clocks run at 10 ns, so the flow times it
against a virtual 10 ns clock with a multicycle of 10 to the core clock
(hold at the launching edge). A virtual clock alone does not do this,
because its edges meet a core clock edge every 1 ns. A negative input delay
was tried first and dropped, because the timer swaps a maximum below the
minimum (STA-3438). The lanes' views need most of 1 ns for their own
``scan_en`` trees, which leaves nothing for the top's tree at 1 ns. These
paths also held back the timing repair, which stopped early once it took
the target to be out of reach (RSZ-9960).

2.2 Chain ends
--------------

The top's 24 chain pin pairs had been placed by the pin placer while still
unconnected, at the corners and the middle of the south edge, so the chain
ends ran up to 800 um to their ports:

.. code-block:: text

      -819.9      2  u_reduce.out_data_q[*]$_DFF_P_/QN -> scan_out[*]
       -76.8      1  scan_in[*] -> u_finish.u_ext_mul.odd_x[*]$_DFF_P_/SI
       -55.9      1  u_ingest.g_buffer[*].u_buffer.head_q[*]$_DFFE_PP_/QN -> scan_out[*]

The floorplan now spreads the top's pin pairs evenly along the south edge
under the spine, in chain order, after the pin placer has placed the rest.
The stitch still cuts each clock's flops into stripes from west to east, and
starts and ends each chain at the stripe's flops nearest its ``scan_in`` and
``scan_out`` pins. The ports then get buffers of their own ahead of the
design repair (501 input and 455 output buffers). No port budget was
changed. The stitch is shared with the lane, whose chains now end at the
flops nearest its own pins as well.

2.3 Evaluation ready
--------------------

``tr_eval_tready`` reaches ``u_reduce.closed_q`` through the round handshake
in the same cycle, four gates deep, but the register stood in the west half
of the spine:

.. code-block:: text

      -274.0      5  tr_eval_tready -> u_reduce.closed_q$_SDFF_PP0_/D

``closed_q`` now joins the transcript port registers in their region at the
east edge, where ``u_reduce.out_*`` already stood. Its own path west to the
controller has the whole cycle and meets it.

2.4 Regions and repair buffers
------------------------------

The placer keeps every cell that is not a member out of a region. Repair
buffers that the resizer puts inside a region are therefore made members
before legal placement, or the legalizer carries them far off (a maximum
displacement of 391 um was seen). The exclusive ECO region takes none.

3. Results
==========

The table below compares the placement before and after the changes of
section 2.

===============================  ============  ============
Figure                           Before        After
===============================  ============  ============
Flow WNS (ps)                    -3,549.5      -30.5
Flow TNS (ps)                    -49,150.8     -41.4
Functional WNS (ps)              -819.9        -30.5
Functional TNS (ps)              -43,607.2     -41.4
Hold WNS, flow (ps)              27.8          34.1
Global placement overflow        0.0961        0.0967
Design area with lanes (um^2)    334,729       334,880
Pins over the slew limit         87            150
===============================  ============  ============

Two groups still fail. A lane scan input loses its margin to the port
buffer, which stands in the spine at the end of 190 um of wire over the
south lane, and one finisher multiplier stage misses by 11 ps:

.. code-block:: text

    slack_ps  depth  start -> end (worst bit)
       -30.5      2  scan_in[*] -> u_lane0/scan_in[*]
       -11.0     18  u_finish.u_ext_mul.g_multiplier[*].u_mul.g_part_a[*].g_part_b[*].operand_a[*]$_DFF_P_/QN -> ...product[*]$_DFF_P_/D

    scan_in[5] (in)                        40.0 fF  130.1 ps slew   545.3
    input331/Y (BUFx10_ASAP7_75t_L)                  187.7 ps       732.9
    u_lane0/scan_in[5] (scu_lane)                                   853.8
                                                     -30.5   slack (VIOLATED)

The next paths are finisher multiplier stages with 3 to 13 ps to spare.
Without the port buffers the same placement reached -1.3 ps on the
multiplier stage alone, with 82 pins over the slew limit.

The reducer chain and the finisher's other stages no longer fail, without
any RTL change. With the test paths gone the timing repair ran to its end,
and with no fences in the spine (section 4) the reducer's nodes and the
finisher found their own places. The constraint checks of all four modes
pass for the top, as do the floorplan and scan checks (24 chains, longest
629 flops) and ``make ci-flow``.

The lane was placed again with the new chain ends. Its setup WNS went from
22.0 to 24.2 ps. Its hold WNS at placement went from 0.3 to -2.9 ps, on the
input ``scan_in[9]`` to the first flop of its chain, which now stands by the
pin. Hold is repaired after the clock tree.

4. Trials not kept
==================

The configurations listed below were placed in this order, each with the
fixes of section 2 in force. The last row is the one kept. The one before it
was faster, but it leaves the ports without the buffer that sign-off asks
for at every switching port. The fences were dropped because each one made
the top slower.

=====================================  ==========  ==================================
Trial                                  Flow WNS    Worst path and cause
=====================================  ==========  ==================================
every port buffered, finisher fenced   -533.4 ps   finisher multiplier stage, and
at the east end (45% density), node                ``scan_in`` to ``u_lane3`` at
registers fenced at their columns                  -437.9 ps through an input
                                                   buffer placed away from its pin
no port buffers, finisher fence at     -687.9 ps   ``scan_in`` to ``u_lane3``: the
35% density                                        fences filled the spine of column
                                                   3, so buffers stood far west
finisher fence moved west of node 3    -486.3 ps   finisher ``add_subtract_q`` to
                                                   ``sum_q``
no finisher fence, node registers      -277.3 ps   node 3 to ``out_data_q``, wire-bound
fenced 60 um wide at each column
no fences in the spine, no port        -1.3 ps     finisher multiplier stage
buffers
no fences in the spine, every port     -30.5 ps    lane scan input behind its port
buffered (final)                                   buffer
=====================================  ==========  ==================================

With ``done_q`` and ``open_q`` in the east region as well, and the fences in
place, their paths to the controller failed by up to 2,004.8 ps, so only
``closed_q`` was kept there.

The placed top is shown below: the whole block, then the spine in three
strips from west to east.

.. image:: images/2026-12-25-top-placement-timing.png
   :width: 80%

5. Open
=======

The figures are placement estimates with ideal clocks. The clock tree, hold
repair and routing are still to come, and the finisher's multiplier stages
have no margin for them. Every pin over the slew limit is the input of a
port buffer, at the end of a port wire over a lane, where no cell can
stand. The flow times ``scan_en`` with a multicycle between its own virtual
clock and the core clock, which sign-off never reads, because its modes hold
``scan_en`` by case analysis. The sign-off
bench and the top unit tests were not run, because no RTL was changed.
