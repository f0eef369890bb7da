# ---------------------------------------------------------------------------
# routed_repair.tcl: laypnr hook, repair on extracted routed wires
# ---------------------------------------------------------------------------
# Setup keeps 5 ps (or the level's scu_setup_margin) and hold 10 ps in
# hand, as in the earlier repairs.
set setup_margin [expr {[info exists ::scu_setup_margin] ? $::scu_setup_margin : 5}]
repair_routed_timing \
  -setup_margin $setup_margin \
  -hold_margin  10 \
  -extract_args [list -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args   [list -droute_end_iter 64]
