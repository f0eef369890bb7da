# ---------------------------------------------------------------------------
# abstract.tcl: lane LEF and timing view for the top
# ---------------------------------------------------------------------------
# One corner a session, or the fast view takes the slow clock-to-output. The
# view has no port drivers, which write_timing_model would fold into every
# arc, and scan_en free, so that it keeps the scan arcs.
set ::scu_view_without_drivers 1
source flow/common/setup.tcl

set corner $env(CORNER)
estimate_parasitics -placement
write_timing_model -library_name scu_lane_$corner -cell_name scu_lane $stage_dir/scu_lane_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef $stage_dir/scu_lane.lef
}
