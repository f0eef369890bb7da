# ---------------------------------------------------------------------------
# scan_lane_si_moved.sed: one lane flop's scan input moved to another port
# ---------------------------------------------------------------------------
# Applied to a copy of the lane netlist. The chain of u_ctrl.up_data[19]
# loses every flop ahead of it, which then lie on no chain.
/\\u_ctrl\.up_data\[19\]\$_SDFF_PP0_ /,/;$/s/\.SI([^)]*)/.SI(scan_in[3])/
