..
   ---------------------------------------------------------------------------
   2026-12-25-lane-trial-placement.rst: first placements of lane and top
   ---------------------------------------------------------------------------

==========================================
Run record: lane and top trial placement
==========================================

1. Runs
=======

The lane (``scu_lane``) was taken through synthesis, floorplan, power grid,
scan replacement, placement with scan stitching, and design and timing
repair, with ``LANE_MULTIPLIERS`` = 3 at 19:47 and 2 at 21:05. The top (``scu_top``) followed with
the eight lanes as copies of the lane's placed view. Both ran with
``PNR_THREADS`` = 8 and the flow constraints (functional mode, ``scan_en``
and ``test_mode`` free). Timing is at SS with ideal clocks and parasitics
estimated from placement, so every figure below is an estimate. The SRAM
views are typical-only with a 10% derate. The lane's trial is the run of
19:47 and the top's that of 19:48. A second lane run followed at 21:05 on
later RTL, after the port budgets of the lane were changed.

2. Floorplan
============

The table below gives the sizes that the floorplan scripts derived.

=========  ==================  ==================  ===========================
Level      Die (um)            Core (um)           Utilization
=========  ==================  ==================  ===========================
scu_lane   212.87 x 197.10     210.71 x 194.94     52.0% synthesized, 54.6%
                                                   with taps and scan flops
scu_top    884.25 x 442.15     881.66 x 439.29     89.6% with the lanes,
                                                   spine 45.09 um high
=========  ==================  ==================  ===========================

The lane holds 8,015 um2 of synthesized cells and 13,343 um2 of macros. The
top's aspect ratio is 2.0, and its height follows from the lane height and
the spine.

3. Placed timing
================

The lane met the 1.0 GHz clock after repair, with 21.2 ps to spare. The
worst paths lie in the base multipliers' partial products:

.. code-block:: text

   placed timing, func at SS: WNS 21.2 ps, TNS 0.0 ps
   Startpoint: u_ext_mul.operand_y[88]$_SDFF_PP0_
   Endpoint: u_ext_mul.g_multiplier[2].u_mul.g_part_a[0].g_part_b[3].product[17]$_SDFF_PP0_
                                 21.2   slack (MET)

The top missed by 416 ps. Its long paths are the reducer's node addition,
the finisher's multiplier and the fan-out of the core reset synchronizer to
the port valid and ready outputs:

.. code-block:: text

    slack_ps  depth  start -> end (worst bit)
      -416.2     24  u_reduce.node_select_q[*]$_DFFE_PP_/QN -> u_reduce.node_data_q[*]$_DFFE_PP_/D
      -329.9      3  u_core_reset.u_sync.stage2_q$_DFF_P_/QN -> tr_eval_tvalid
      -294.0     24  u_finish.u_ext_mul.live[*]$_DFF_P_/QN -> u_finish.u_ext_mul.sum_second[*]$_DFF_P_/D
      -288.4     32  u_reduce.node_data_q[*]$_DFFE_PP_/QN -> u_reduce.node_data_q[*]$_DFFE_PP_/D
      -280.7      3  u_core_reset.u_sync.stage2_q$_DFF_P_/QN -> tr_chal_tready

The reducer and finisher paths need RTL stages, which the top's RTL has
been receiving since. The reset paths were taken up by the RTL as well: the
core reset synchronizer now drives the port gates alone, and the registers
take the reset from a flop of its own.

4. Cell counts
==============

The same lane RTL was synthesized at both accepted multiplier counts. The
table below gives the synthesized counts.

==================  =======  ======  ===========  ======
LANE_MULTIPLIERS    Cells    Flops   Clock gates  SRAMs
==================  =======  ======  ===========  ======
2                   45,320   10,844  68           11
3                   49,729   11,158  68           11
==================  =======  ======  ===========  ======

Both lie far above the 27,000-cell estimate of the specification, which is
reported and not corrected. Two multipliers give the count nearer the
estimate, so the package sets ``LANE_MULTIPLIERS`` = 2. The trial placement of
19:47 ran on a later RTL still at 3 multipliers, with 52,951 cells and 11,609
flops, and the run of 21:05 at 2 multipliers on 46,632 cells and 10,785
flops.

5. Scan chains
==============

With eight chains a lane and eight at the top, every chain exceeded the
limit of 1,000 flops, and the floorplan check failed on it:

.. code-block:: text

   scan_stitch: 8 chains, longest 1452 flops
   scan_stitch: the longest chain exceeds 1000 flops

The lane's chains held 1,451 or 1,452 flops. The top's seven core_clk
chains held 1,989 or 1,990 flops and its ring_clk chain 91. The chain count
goes up to 16 a lane and 24 at the top (23 core_clk chains and one ring_clk
chain), which gives about 675 flops a lane chain and about 605 a top chain
at these counts. The constraints and the stitch take the count from the
width of ``scan_in``.

6. Port budgets of the lane
===========================

The lane's constraints were changed so that every port has 650 ps outside
the lane in every mode, lane_id and the scan ports included, and the
multicycle paths on the scan ports were removed. The run of 21:05 then
missed by 67.7 ps. Part of that comes from later RTL in the multipliers,
and part from lane_id, which reaches logic inside the lane without a
register:

.. code-block:: text

    slack_ps  depth  start -> end (worst bit)
       -67.7     15  u_ext_mul.operand_y[*]$_SDFF_PP0_/QN -> u_ext_mul.g_multiplier[*]...product[*]$_SDFF_PP0_/D
       -58.1      6  lane_id[*] -> g_value_write[*].stored[*]$_SDFF_PP0_/D
       -57.9      7  lane_id[*] -> value_address[*]$_SDFF_PP0_/D

No scan port appears among the failing paths. A register on lane_id at the
lane's port removes its paths.

The table below compares the lane runs.

=====================  ==========  ==========
Figure                 19:47       21:05
=====================  ==========  ==========
Cells (synthesized)    52,951      46,632
WNS (ps)               21.2        -67.7
TNS (ps)               0.0         -13,251.7
Hold WNS (ps)          3.3         3.2
Longest chain (flops)  1,452       1,349
=====================  ==========  ==========

7. Pictures
===========

The placed lane is shown below, with its SRAMs in the north band and the
port edge at the south.

.. image:: images/2026-12-25-lane-trial-placement.png
   :width: 50%

The placed top is shown below, with the spine between the two rows of lanes.

.. image:: images/2026-12-25-top-trial-placement.png
   :width: 80%

8. Not checked
==============

No clock tree was built and nothing was routed, so hold, overflow after
routing and DRC are not known. The top was placed against a lane view of
the 19:47 run and has not been placed again on the current RTL. The
equivalence of the placed lane netlist with the RTL was proved for the run
of 21:05.
