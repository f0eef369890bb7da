# ---------------------------------------------------------------------------
# macro_rotated.tcl: lane with the high weight table turned on its side
# ---------------------------------------------------------------------------
source flow/common/setup.tcl

set high [$block findInst {g_weight\[2\].u_weight.u_macro}]
$high setPlacementStatus PLACED
$high setOrient R90

source flow/common/check_macros.tcl
