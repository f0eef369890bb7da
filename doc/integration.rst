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
958.28 x 479.14 um (run record of the first full pass). It holds eight copies
of the hardened lane ``scu_lane`` (209.30 x 193.32 um), lanes 0 to 3 in the
north row as placed and lanes 4 to 7 in the south row mirrored about the x
axis, so that every lane's port edge faces the 90 um spine. The block is not
signed off.

2. Pins and edges
=================

The pin groups lie on the edges given in the table below. Pin order within a
group is chosen by the pin placer and is not yet fixed.

====================================  ======  ==========================================
Pins                                  Edge    Note
====================================  ======  ==========================================
``in_a_*``, ``in_b_*``, ``in_c_*``    west    beside the merger's skid registers
``core_clk``, ``core_rst_n``          west
``tr_chal_*``, ``tr_eval_*``          east    beside the transcript port registers
``ring_in_*``, ``ring_out_*``         north   above the west end column
``ring_clk``, ``ring_rst_n``          north   above the west end column
``test_mode``, ``scan_en``            south
``scan_in``, ``scan_out``             south   152 chains, the top's spread along the edge
====================================  ======  ==========================================

Scan bit 16k + c is chain c of lane k (k from 0 to 7, c from 0 to 15), bits
128 to 150 are the top's core_clk chains and bit 151 its ring_clk chain. A
chain holds at most 1,000 flops including the spare flops that the ECO
revision reserves.

3. Supplies and layers
======================

Signals use M1 to M6 inside a lane and M1 to M7 at the top. The supply mesh
is M8 and M9, with the M9 straps as the block's supply pins, and drops
through M7 to the lanes' M6 straps. The static drop budget is 2.0% of the
supply at the top and 1.0% inside a lane.

4. Timing at the boundary
=========================

Port budgets count from the mean clock arrival at the port registers, as the
specification's timing section gives them (base revision: transcript 550 ps,
ingest 400 ps, ring 40% of its period). The lane's views (LEF and Liberty at
SS, TT and FF) are written from the routed lane with its extracted
parasitics and built clock tree, one corner a session and with no port
drivers.

5. Views
========

``make lane`` and ``make top`` build each level to its final layout under
``build/flow/LEVEL/final``: DEF, GDS (the top's with the lane's merged in),
netlist and SPEF. The lane's LEF and its Liberty views at SS, TT and FF lie
under ``build/flow/scu_lane/views``. The LEF blocks every layer that the lane
uses over its whole area, so the top routes over a lane on M7 alone. The
final SDC of the ECO revision is not built yet.
