# ---------------------------------------------------------------------------
# route.tcl: lane detailed routing, fillers and final netlist
# ---------------------------------------------------------------------------
source flow/common/setup.tcl

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------
detailed_route \
  -output_drc $stage_dir/drc.rpt \
  -output_maze $stage_dir/maze.log \
  -droute_end_iter 64 \
  -verbose 1

# Rerouted nets can break the antenna rule again, so repair and route once
# more while any remain.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $stage_dir/antennas.txt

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

write_db      $stage_dir/route.odb
write_def     $stage_dir/$level.def
write_verilog $stage_dir/$level.v
