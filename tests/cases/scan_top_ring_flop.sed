# ---------------------------------------------------------------------------
# scan_top_ring_flop.sed: one core_clk chain flop clocked by ring_clk
# ---------------------------------------------------------------------------
# Applied to a copy of the top netlist.
/\\u_chal_bcast\.mid_data_q\[100\]\$_DFF_P_ /s/\.CLK([^)]*)/.CLK(ring_clk)/
