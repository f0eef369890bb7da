# ---------------------------------------------------------------------------
# routed_fix.tcl: timing repair on the routed database, then fillers
# ---------------------------------------------------------------------------
# The last setup and hold misses are repaired on extracted parasitics, and
# the changed nets are routed again, in rounds that are kept only if they
# gain. The layout tool's own command does this, so it stands in a hook.
source tools/routed_repair.tcl

# ---------------------------------------------------------------------------
# Fillers
# ---------------------------------------------------------------------------
set fillers {}
foreach vt {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
source flow/common/check_supply.tcl

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/$level.spef
read_spef  $stage_dir/$level.spef
source flow/common/stage_reports.tcl

write_db      $stage_dir/fix.odb
write_def     $stage_dir/$level.def
write_verilog $stage_dir/$level.v
