# ---------------------------------------------------------------------------
# views.tcl: routed top LEF, timing view or mode constraints
# ---------------------------------------------------------------------------
# A timing view is written with no port drivers, which write_timing_model
# would fold into every arc, and with scan_en and test_mode free, so that it
# keeps the scan arcs. One corner a session, or the fast view takes the
# slow clock-to-output. A session with MODE set writes that mode's own
# constraints instead.
set mode [expr {[info exists env(MODE)] ? $env(MODE) : ""}]
if {$mode eq ""} {
  set ::scu_view_without_drivers 1
  set ::scu_scan_controls_free 1
}
source flow/common/setup.tcl

if {$mode ne ""} {
  # -------------------------------------------------------------------------
  # Constraints of one mode
  # -------------------------------------------------------------------------
  write_sdc -no_timestamp $stage_dir/$level.$mode.sdc
} else {
  # -------------------------------------------------------------------------
  # Timing view of one corner
  # -------------------------------------------------------------------------
  read_spef $env(SPEF)

  set corner $env(CORNER)
  write_timing_model -library_name ${level}_$corner -cell_name $level $stage_dir/${level}_$corner.lib

  # Every layer that the top uses is blocked over the whole die, as in the
  # lane's LEF, so that only the pins are open to the chip's routing.
  if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/$level.lef
  }
}
