# ---------------------------------------------------------------------------
# place_reports.tcl: placed timing and utilization of a level
# ---------------------------------------------------------------------------
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $stage_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $stage_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/electrical.txt

# The timer answers in seconds.
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set out [open $stage_dir/timing.txt w]
puts $out [format "wns_ps  %.1f" $wns]
puts $out [format "tns_ps  %.1f" $tns]
close $out
puts [format "placed timing, func at SS: WNS %.1f ps, TNS %.1f ps" $wns $tns]

report_design_area
report_design_area > $stage_dir/area.txt

# ---------------------------------------------------------------------------
# Long paths
# ---------------------------------------------------------------------------
# Worst path to each failing endpoint, grouped by start and end register
# (bits merged), with its depth in logic cells, buffers and inverters aside.
set groups [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set path  [$path_end path]
  set start [get_full_name [$path_end startpoint]]
  set end   [get_full_name [$path_end endpoint]]
  set depth 0
  set seen {}
  foreach pin [$path pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || [lsearch -exact $seen $inst] >= 0} {
      continue
    }
    lappend seen $inst
    set cell [get_property $inst ref_name]
    if {![regexp {^(BUF|INV|HB|SDF|DFF)} $cell]} {
      incr depth
    }
  }
  regsub -all {\[[0-9]+\]} $start {[*]} start_group
  regsub -all {\[[0-9]+\]} $end {[*]} end_group
  set key "$start_group -> $end_group"
  set slack [expr {[$path_end slack] * 1e12}]
  if {![dict exists $groups $key] || $slack < [lindex [dict get $groups $key] 0]} {
    dict set groups $key [list $slack $depth $start $end]
  }
}
set out [open $stage_dir/long_paths.txt w]
puts $out [format "%9s  %5s  %s" slack_ps depth "start -> end (worst bit)"]
foreach entry [lsort -real -index 1 [lmap {key value} $groups {list $key [lindex $value 0] [lindex $value 1]}]] {
  lassign $entry key slack depth
  puts $out [format "%9.1f  %5d  %s" $slack $depth $key]
}
close $out
