# ---------------------------------------------------------------------------
# macro_overlap.tcl: lane with one value bank pushed onto its partner
# ---------------------------------------------------------------------------
source flow/common/setup.tcl

set west [$block findInst {g_bank\[0\].g_table\[0\].u_value.u_macro}]
set east [$block findInst {g_bank\[1\].g_table\[0\].u_value.u_macro}]
lassign [$east getLocation] x y
$west setPlacementStatus PLACED
$west setLocation [expr {$x - 5000}] $y

source flow/common/check_macros.tcl
