# ---------------------------------------------------------------------------
# routed_repair.tcl: laypnr hook, repair on extracted routed wires
# ---------------------------------------------------------------------------
# Setup keeps 5 ps and hold 10 ps in hand, as in the earlier repairs.
repair_routed_timing \
  -setup_margin 5 \
  -hold_margin  10 \
  -extract_args [list -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args   [list -droute_end_iter 64]
