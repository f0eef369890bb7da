# ---------------------------------------------------------------------------
# scan_top_lanes_swapped.sed: lanes 2 and 3 exchanged at the top
# ---------------------------------------------------------------------------
# Applied to a copy of the top netlist. Scan bits 32 to 47 then reach the
# chains of u_lane3 and bits 48 to 63 those of u_lane2. Every chain still
# shifts, so only the lane pin comparison can find it.
s/^\( *scu_lane \)u_lane2 (/\1u_lane_swap (/
s/^\( *scu_lane \)u_lane3 (/\1u_lane2 (/
s/^\( *scu_lane \)u_lane_swap (/\1u_lane3 (/
