# ---------------------------------------------------------------------------
# fix.tcl: top repair on extracted wires, fillers, final views
# ---------------------------------------------------------------------------
source flow/common/setup.tcl
source flow/scu_top/margins.tcl
source flow/common/routed_fix.tcl
