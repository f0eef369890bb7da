# ---------------------------------------------------------------------------
# stage_reports.tcl: timing, clocks and area after a stage
# ---------------------------------------------------------------------------
# Setup is read at the slow corner and hold at the fast one; both corners
# are loaded from the clock tree on.
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt
report_clock_skew > $stage_dir/clock_skew.txt
report_clock_skew -hold >> $stage_dir/clock_skew.txt
report_clock_latency > $stage_dir/clock_latency.txt

# The timer answers in seconds.
set figures [dict create \
  setup_wns_ps [expr {[sta::worst_slack_cmd max] * 1e12}] \
  setup_tns_ps [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  hold_wns_ps  [expr {[sta::worst_slack_cmd min] * 1e12}] \
  hold_tns_ps  [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
set out [open $stage_dir/timing.txt w]
dict for {name value} $figures {
  puts $out [format "%-13s %.1f" $name $value]
}
close $out
puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $level \
  [file tail $stage_dir] {*}[dict values $figures]]

report_design_area
report_design_area > $stage_dir/area.txt
