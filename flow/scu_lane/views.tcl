# ---------------------------------------------------------------------------
# views.tcl: routed lane LEF and timing view of one corner
# ---------------------------------------------------------------------------
# One corner a session, or the fast view takes the slow clock-to-output.
# The view has no port drivers, which write_timing_model would fold into
# every arc, and scan_en free, so that it keeps the scan arcs. The clocks
# are propagated, so the arcs carry the lane's own insertion delay.
set ::scu_view_without_drivers 1
source flow/common/setup.tcl
read_spef $env(SPEF)

set corner $env(CORNER)
write_timing_model -library_name scu_lane_$corner -cell_name scu_lane $stage_dir/scu_lane_$corner.lib
report_clock_latency > $stage_dir/clock_latency_$corner.txt

# Mean register insertion, without derates, for the top's tree builder
unset_timing_derate
set arrivals {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
if {[llength $arrivals] == 0} {
  error "no register clock pins on core_clk"
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set insertion [open $stage_dir/insertion_$corner.txt w]
puts $insertion "mean_insertion_ps [format %.2f $mean]"
close $insertion

# The LEF blocks every layer that the lane uses over its whole area. With
# the routed shapes kept instead, the top's wires met the lane's own wires at
# its pins and were read as shorts.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/scu_lane.lef
}
