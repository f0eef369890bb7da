# ---------------------------------------------------------------------------
# fix.tcl: lane repair on extracted wires, fillers, final views
# ---------------------------------------------------------------------------
source flow/common/setup.tcl
source flow/common/routed_fix.tcl
