# ---------------------------------------------------------------------------
# flat_timing.tcl: top and lanes timed flat, one mode and corner
# ---------------------------------------------------------------------------
# Run in the timer (FLAT_TIMER, tools/) from the project root. Figures and
# any failure go to the result file, one per line, for the wrapper to
# collect.

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
set mode        $env(FLAT_MODE)
set corner      $env(FLAT_CORNER)
set clocks      $env(FLAT_CLOCKS)
set result_file $env(FLAT_RESULT)
set report_dir  [file dirname $result_file]
file mkdir $report_dir
set result [open $result_file w]

proc record {args} {
  puts $::result [join $args "  "]
  flush $::result
}

proc fail {reason} {
  record fail $reason
  puts "FAIL  $::mode $::corner: $reason"
  close $::result
  exit 1
}

# progress STEP: time and memory so far, for the log
set start [clock seconds]
proc progress {step} {
  set memory "?"
  if {![catch {open /proc/self/status} status]} {
    regexp {VmRSS:\s+(\d+)} [read $status] -> kilobytes
    close $status
    set memory [format "%.1f GB" [expr {$kilobytes / 1048576.0}]]
  }
  puts [format "%5d s  %7s  %s" [expr {[clock seconds] - $::start}] $memory $step]
}

record mode $mode
record corner $corner
record clocks $clocks

# ---------------------------------------------------------------------------
# Libraries and netlists
# ---------------------------------------------------------------------------
foreach lib $env(FLAT_LIBS) {
  if {[catch {read_liberty $lib} message]} {
    fail "Liberty $lib does not load: $message"
  }
}

# The lane's netlist is read last, because a later module of the same name
# replaces an earlier one, and the top's netlist may hold a stub of it.
foreach netlist [list $env(TOP_NETLIST) $env(LANE_NETLIST)] {
  if {[catch {read_verilog $netlist} message]} {
    fail "netlist $netlist does not load: $message"
  }
}

# A missing module is only a warning, and the design is then left unlinked.
sta::redirect_string_begin
set linked [link_design -no_black_boxes scu_top]
set link_messages [sta::redirect_string_end]
puts -nonewline $link_messages
if {!$linked || ![sta::network_is_linked]} {
  # The first message that names what is missing; a note that no LEF was
  # read comes first in some timers and says nothing of it.
  set lines [lsearch -all -inline -not [split [string trim $link_messages] "\n"] {*No LEF*}]
  set first [lindex $lines 0]
  fail "unlinked: [regsub {^(Warning [0-9]+|\[WARNING [A-Z]+-[0-9]+\]):? (\S+ line [0-9]+[,:] )?} $first {}]"
}

set lanes [get_cells -quiet -filter "ref_name == scu_lane" *]
if {[llength $lanes] == 0} {
  fail "unlinked: no scu_lane instance in scu_top"
}
foreach lane $lanes {
  set name [get_full_name $lane]
  if {![get_property $lane is_hierarchical] || [llength [get_cells -quiet $name/*]] == 0} {
    fail "unlinked: $name has no cells"
  }
}
record lanes [llength $lanes]
progress "linked"
record leaf_cells [sta::network_leaf_instance_count]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
if {[catch {read_spef $env(TOP_SPEF)} message]} {
  fail "SPEF $env(TOP_SPEF) does not load: $message"
}
# Each lane's nets come in two files: those on its ports, read whole so that
# they join the top's nets, and the rest, read reduced.
foreach lane $lanes {
  set name [get_full_name $lane]
  if {[catch {read_spef -path $name $env(LANE_SPEF)} message]} {
    fail "SPEF $env(LANE_SPEF) does not load on $name: $message"
  }
  if {[catch {read_spef -reduce -path $name $env(LANE_INNER_SPEF)} message]} {
    fail "SPEF $env(LANE_INNER_SPEF) does not load on $name: $message"
  }
}
progress "parasitics read"

# A driver without loads has no net in the SPEF and is left out. Any other
# driver that the report lists fails the run.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set unannotated {}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  set object [get_pins -quiet $driver]
  if {$object ne ""} {
    set net [get_nets -quiet -of_objects $object]
  } else {
    set object [get_ports -quiet $driver]
    set net    [get_nets -quiet $driver]
  }

  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction != output"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$object ne "" && $loads == 0} {
    incr unloaded
  } else {
    lappend unannotated $driver
  }
}
record unloaded_drivers $unloaded
progress "annotation checked"
if {[llength $unannotated] > 0} {
  set out [open $report_dir/unannotated.txt w]
  puts $out [join $unannotated "\n"]
  close $out
  fail "[llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# With the tree built, the SDC's port budgets count from the mean clock
# arrival. Before it, the clocks stay ideal and the budgets count from the
# edge.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}

# The SDC's port budgets count from the register nearest the mean clock
# arrival (at_mean_arrival). Flat, the lanes' registers and the slightly
# different arrivals would pick another register, whose clock path shares
# another stretch with each launch, and the port paths would be judged
# against another budget than at the top's sign-off. So each clock takes
# the reference pin that the top's sign-off run chose in this mode and
# corner, read from its effective constraints (FLAT_REFERENCES: clock and
# pin name pairs).
# With ideal clocks the budgets count from the edge, and no pin is needed.
if {$clocks eq "propagated"} {
  set ::flat_references $env(FLAT_REFERENCES)
  if {[llength $::flat_references] == 0 || [llength $::flat_references] % 2 != 0} {
    fail "no reference pins from the top's sign-off run: '$::flat_references'"
  }
  dict for {clock pin} $::flat_references {
    set escaped [string map {[ \\[ ] \\]} $pin]
    if {[llength [get_pins -quiet $escaped]] != 1} {
      fail "reference pin $pin of $clock is not one pin of the flat design"
    }
    record reference_pin $clock $pin
  }
}

proc flat_use_signoff_references {} {
  proc ::at_mean_arrival {clock} {
    if {![dict exists $::flat_references $clock]} {
      fail "the top's sign-off run gave no reference pin for $clock"
    }
    set pin [string map {[ \\[ ] \\]} [dict get $::flat_references $clock]]
    return [list -clock $clock -reference_pin [get_pins $pin]]
  }
  set ::flat_helper_replaced 1
}

rename ::source ::flat_source
proc ::source {args} {
  set code [catch {uplevel 1 [list ::flat_source {*}$args]} result options]
  if {$code == 0 && $::clocks eq "propagated" && [file tail [lindex $args end]] eq "sdc.tcl"} {
    flat_use_signoff_references
  }
  return -options $options $result
}

if {[catch {read_sdc $env(FLAT_SDC)} message]} {
  fail "SDC $env(FLAT_SDC) does not load: $message"
}
rename ::source {}
rename ::flat_source ::source
if {$clocks eq "propagated"} {
  if {![info exists ::flat_helper_replaced]} {
    fail "the SDC did not load the clock-arrival helper, so the port reference was not set"
  }
  set_propagated_clock [all_clocks]
}

# The SDC's mean arrival timed the design before its port delays were set.
# Those arrivals are dropped, so that the final search starts afresh with
# the whole SDC.
sta::arrivals_invalid
progress "constraints read"

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
# The timer answers in seconds, and 1e30 where a check has no path.
foreach {check min_max} {setup max hold min} {
  set worst [sta::worst_slack_cmd $min_max]
  if {$worst > 1.0} {
    record ${check}_wns_ps none
  } else {
    record ${check}_wns_ps [format %.1f [expr {$worst * 1e12}]]
  }
  record ${check}_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd $min_max] * 1e12}]]
  record ${check}_violations [sta::endpoint_violation_count $min_max]
}
progress "slack found"

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/hold_paths.txt
progress "timed"

# ---------------------------------------------------------------------------
# core_clk arrival at top, lanes and SRAMs
# ---------------------------------------------------------------------------
# Late rising arrival at each clock pin, with the reference pin that the
# SDC's port budgets count from. A pin that no rising edge reaches leaves its
# register untimed, which fails the run.
set sram_cells [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]
set sram_pins  [get_pins -quiet -of_objects $sram_cells -filter "is_register_clock"]
set sram_names [lmap pin $sram_pins {get_full_name $pin}]

set groups [dict create top {} sram {}]
foreach lane $lanes {
  dict set groups [get_full_name $lane] {}
}
# Each pin counts once, though the register list may hold the SRAMs too.
set unclocked {}
set seen [dict create]
foreach pin [concat $sram_pins [all_registers -clock core_clk -clock_pins]] {
  set name    [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set arrival [get_property $pin arrival_max_rise]
  if {!($arrival > -1e20 && $arrival < 1e20)} {
    lappend unclocked $name
    continue
  }
  set group top
  set first [lindex [split $name /] 0]
  if {[lsearch -exact $sram_names $name] >= 0} {
    set group sram
  } elseif {[dict exists $groups $first] && $first ne "top" && $first ne "sram"} {
    set group $first
  }
  dict lappend groups $group $arrival
}
set unclocked [lsort -unique $unclocked]
record unclocked [llength $unclocked]
if {[llength $unclocked] > 0} {
  set out [open $report_dir/unclocked.txt w]
  puts $out [join $unclocked "\n"]
  close $out
}

set lane_arrivals {}
foreach lane $lanes {
  lappend lane_arrivals {*}[dict get $groups [get_full_name $lane]]
}
dict set groups lanes $lane_arrivals

if {$clocks eq "propagated"} {
  dict for {group arrivals} $groups {
    if {[llength $arrivals] == 0} {
      record arrival $group 0 - - - -
      continue
    }
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr {$sum + $arrival}]
    }
    set mean  [expr {$sum / [llength $arrivals]}]
    set low   [tcl::mathfunc::min {*}$arrivals]
    set high  [tcl::mathfunc::max {*}$arrivals]
    record arrival $group [llength $arrivals] [format %.1f $mean] [format %.1f $low] \
      [format %.1f $high] [format %.1f [expr {$high - $low}]]
  }

  if {[info exists ::core_edge] && [set index [lsearch -exact $::core_edge -reference_pin]] >= 0} {
    set reference [lindex $::core_edge [expr {$index + 1}]]
    record reference [get_full_name $reference] [format %.1f [get_property $reference arrival_max_rise]]
  }
}

progress "clock arrival listed"
record complete
close $result
