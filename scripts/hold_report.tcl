# ---------------------------------------------------------------------------
# hold_report.tcl: hold buffers by check served, chain link skew
# ---------------------------------------------------------------------------
# Run on a stage's database from the clock tree on, through make's
# run-script target. SPEF names extracted parasitics; without it the wires
# are estimated from placement. Hold buffers are the instances that hold
# repair names hold*.
source flow/common/setup.tcl
source flow/common/scan_restitch.tcl

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 1
  read_sdc constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
}
if {[info exists env(SPEF)]} {
  read_spef $env(SPEF)
} else {
  estimate_parasitics -placement
}

set fast [sta::find_scene fast]
set slow [sta::find_scene slow]

# ---------------------------------------------------------------------------
# Endpoints of each hold buffer
# ---------------------------------------------------------------------------
proc hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Where a string of hold buffers starts: the port or the pin of the cell
# that drives its first net, looking back through port buffers.
proc string_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {[hold_buffer $inst] || ([scan_repeater $inst] && [regexp {^input} [$inst getName]])} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    set master [$inst getMaster]
    if {[string match fakeram* [$master getName]]} {
      return [list sram "[$inst getName]/[[$driver getMTerm] getName]"]
    }
    if {[$master isBlock]} {
      return [list block "[$inst getName]/[[$driver getMTerm] getName]"]
    }
    if {[string match SDFH* [$master getName]]} {
      return [list scan_flop "[$inst getName]/[[$driver getMTerm] getName]"]
    }
    return [list cell "[$inst getName]/[[$driver getMTerm] getName]"]
  }
}

# Pins and ports behind a hold buffer, through further hold buffers
proc string_endpoints {inst} {
  set endpoints {}
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend endpoints [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[hold_buffer $sink]} {
        lappend nets [[$sink findITerm Y] getNet]
        continue
      }
      set master [$sink getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match fakeram* [$master getName]]} {
        lappend endpoints [list sram "[$sink getName]/$pin"]
      } elseif {[$master isBlock]} {
        lappend endpoints [list block "[$sink getName]/$pin"]
      } elseif {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend endpoints [list scan_in "[$sink getName]/$pin"]
      } elseif {[scan_repeater $sink] && [regexp {^output} [$sink getName]]} {
        foreach bterm [[[$sink findITerm Y] getNet] getBTerms] {
          lappend endpoints [list port [$bterm getName]]
        }
      } else {
        lappend endpoints [list data "[$sink getName]/$pin"]
      }
    }
  }
  return $endpoints
}

# One class for each endpoint, from its kind and the string's source
proc endpoint_class {endpoint source} {
  lassign $endpoint kind name
  lassign $source source_kind source_name
  if {$kind eq "block" || $source_kind eq "block"} {
    return [expr {[string match *scan* $name] || [string match *scan* $source_name] ? "lane scan pin" : "lane pin"}]
  }
  if {$kind eq "sram"} {
    return "SRAM input"
  }
  if {$source_kind eq "sram"} {
    return "SRAM output"
  }
  if {$kind eq "scan_in"} {
    return [expr {$source_kind eq "scan_flop" && [string match */QN $source_name] ? "scan shift" : "scan port"}]
  }
  if {$kind eq "port"} {
    return [expr {[string match scan_out* $name] ? "scan port" : "port"}]
  }
  if {$source_kind eq "port"} {
    return [expr {[string match scan_* $source_name] ? "scan port" : "port"}]
  }
  return "functional"
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffers {}
set buffer_table [open $stage_dir/hold_buffers.csv w]
puts $buffer_table "buffer,master,class,endpoints,first_endpoint"
foreach inst [[ord::get_db_block] getInsts] {
  if {![hold_buffer $inst]} {
    continue
  }
  set source [string_source [[$inst findITerm A] getNet]]
  set kinds {}
  set endpoints [string_endpoints $inst]
  foreach endpoint $endpoints {
    lappend kinds [endpoint_class $endpoint $source]
  }
  set kinds [lsort -unique $kinds]
  set class [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed: [join $kinds {, }]"}]
  lappend buffers [list $inst $class]
  puts $buffer_table "[$inst getName],[[$inst getMaster] getName],\"$class\",[llength $endpoints],[lindex $endpoints 0 1]"
}
close $buffer_table

# Power is taken one corner at a time, because the timer works out the
# activities again whenever the corner changes.
set classes [dict create]
foreach entry $buffers {
  lassign $entry inst class
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 0.0 0.0 0.0 0.0]
  }
  lassign [dict get $classes $class] count total_area leak_fast leak_slow dynamic
  dict set classes $class [list [incr count] [expr {$total_area + $area}] $leak_fast $leak_slow $dynamic]
}
foreach {scene field} [list $fast 2 $slow 3] {
  foreach entry $buffers {
    lassign $entry inst class
    set power [sta::instance_power [sta::db_to_sta_inst $inst] $scene]
    set totals [dict get $classes $class]
    lset totals $field [expr {[lindex $totals $field] + [lindex $power 2]}]
    if {$scene eq $slow} {
      lset totals 4 [expr {[lindex $totals 4] + [lindex $power 0] + [lindex $power 1]}]
    }
    dict set classes $class $totals
  }
}

# ---------------------------------------------------------------------------
# Chain links
# ---------------------------------------------------------------------------
# Each link's hold check at the fast corner as the flow's constraints time
# it, and the early clock arrival at every chain flop with and without the
# derates. Skew is the tree's own: the capture flop's early arrival less the
# launch flop's, without derates.
set chains [scan_chains]
set captures {}
dict for {chain members} $chains {
  foreach launch [lrange $members 0 end-1] capture [lrange $members 1 end] {
    lappend captures [sta::db_to_sta_pin [$capture findITerm SI]]
  }
}

set checks [dict create]
foreach path_end [find_timing_paths -to $captures -path_delay min -corner fast \
                    -group_path_count [llength $captures] -endpoint_path_count 1] {
  set points [$path_end points]
  set start [lindex $points 0]
  set padding 0
  set string_start ""
  foreach point $points {
    set name [get_full_name [$point pin]]
    if {[string match hold* $name]} {
      if {$string_start eq ""} {
        set string_start [$point arrival]
      }
      if {[string match */Y $name]} {
        incr padding
      }
    }
  }
  set string_delay [expr {$string_start eq "" ? 0.0 : [$path_end data_arrival_time] - $string_start}]
  dict set checks [get_full_name [$path_end pin]] [list \
    [get_full_name [$start pin]] [$start arrival] [$path_end target_clk_arrival] [$path_end margin] \
    [$path_end crpr] [$path_end data_required_time] [$path_end slack] $padding $string_delay]
}

proc early_arrivals {chains} {
  set arrivals [dict create]
  dict for {chain members} $chains {
    foreach inst $members {
      dict set arrivals [$inst getName] [scan_clock_arrival $inst]
    }
  }
  return $arrivals
}
set early_derated [early_arrivals $chains]
unset_timing_derate
set early_raw [early_arrivals $chains]

set skew_bins {-1e9 -10 -5 0 5 10 15 20 30 1e9}
set bin_counts [dict create]
set figures [dict create clk_to_qn {} hold {} uncertainty {} budget {} checked {} skew {}]
set shared 0
set link_table [open $stage_dir/hold_links.csv w]
puts $link_table "chain,position,launch,capture,same_leaf,launch_arrival_ps,capture_arrival_ps,skew_ps,checked_skew_ps,crpr_ps,clk_to_qn_ps,hold_ps,uncertainty_ps,slack_ps,buffers,string_delay_ps,slack_without_string_ps"
dict for {chain members} $chains {
  set position 0
  foreach launch [lrange $members 0 end-1] capture [lrange $members 1 end] {
    incr position
    set pin "[$capture getName]/SI"
    set key [get_full_name [sta::db_to_sta_pin [$capture findITerm SI]]]
    if {![dict exists $checks $key]} {
      error "hold_report: no hold check at $pin"
    }
    lassign [dict get $checks $key] start qn_arrival capture_clock hold crpr required slack padding string_delay
    if {$start ne [get_full_name [sta::db_to_sta_pin [$launch findITerm QN]]]} {
      error "hold_report: $pin is launched from $start, not from [$launch getName]"
    }

    # The timer answers in seconds, the property in ps.
    set launch_clock [dict get $early_derated [$launch getName]]
    set skew [expr {[dict get $early_raw [$capture getName]] - [dict get $early_raw [$launch getName]]}]
    set checked [expr {$capture_clock * 1e12 - $launch_clock + $crpr * 1e12}]
    set clk_to_qn [expr {$qn_arrival * 1e12 - $launch_clock}]
    set uncertainty [expr {($required - $capture_clock - $hold - $crpr) * 1e12}]
    set same [expr {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]}]
    incr shared $same

    dict lappend figures clk_to_qn $clk_to_qn
    dict lappend figures hold [expr {$hold * 1e12}]
    dict lappend figures uncertainty $uncertainty
    dict lappend figures budget [expr {$clk_to_qn - $hold * 1e12 - $uncertainty}]
    dict lappend figures checked $checked
    dict lappend figures skew $skew

    foreach kind {own checked} value [list $skew $checked] {
      for {set bin 0} {$value >= [lindex $skew_bins [expr {$bin + 1}]]} {incr bin} {}
      if {![dict exists $bin_counts $kind $bin]} {
        dict set bin_counts $kind $bin [list 0 0 0]
      }
      lassign [dict get $bin_counts $kind $bin] links buffered bin_buffers
      dict set bin_counts $kind $bin [list [incr links] [expr {$buffered + ($padding > 0)}] [expr {$bin_buffers + $padding}]]
    }

    puts $link_table [format "%d,%d,%s,%s,%d,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%.2f,%d,%.2f,%.2f" \
      $chain $position [$launch getName] [$capture getName] $same \
      [dict get $early_raw [$launch getName]] [dict get $early_raw [$capture getName]] $skew $checked [expr {-$crpr * 1e12}] \
      $clk_to_qn [expr {$hold * 1e12}] $uncertainty [expr {$slack * 1e12}] $padding \
      [expr {$string_delay * 1e12}] [expr {($slack - $string_delay) * 1e12}]]
  }
}
close $link_table

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
proc spread {values} {
  set values [lsort -real $values]
  set count [llength $values]
  return [format "%7.1f %7.1f %7.1f" [lindex $values 0] [lindex $values [expr {$count / 2}]] [lindex $values end]]
}

set report [open $stage_dir/hold_report.txt w]
puts $report "$level, [file tail $previous]: hold buffers by the checks they serve"
puts $report ""
puts $report [format "%-40s %7s %10s %12s %12s %12s" class buffers "area um2" "leak FF uW" "leak SS uW" "dyn SS uW"]
set totals [list 0 0.0 0.0 0.0 0.0]
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] count area leak_fast leak_slow dynamic
  puts $report [format "%-40s %7d %10.1f %12.3f %12.3f %12.1f" $class $count $area \
    [expr {$leak_fast * 1e6}] [expr {$leak_slow * 1e6}] [expr {$dynamic * 1e6}]]
  set totals [lmap total $totals value [list $count $area $leak_fast $leak_slow $dynamic] {expr {$total + $value}}]
}
lassign $totals count area leak_fast leak_slow dynamic
puts $report [format "%-40s %7d %10.1f %12.3f %12.3f %12.1f" total $count $area \
  [expr {$leak_fast * 1e6}] [expr {$leak_slow * 1e6}] [expr {$dynamic * 1e6}]]
puts $report ""
puts $report "Dynamic power is at the default activity, core_clk 1 GHz."
puts $report ""

set link_count [llength $captures]
puts $report "Chain links at FF: [dict size $chains] chains, $link_count links, $shared with both flops on one clock leaf"
puts $report [format "%-28s %7s %7s %7s" figure min median max]
puts $report [format "%-28s %s" "clock to QN, derated (ps)" [spread [dict get $figures clk_to_qn]]]
puts $report [format "%-28s %s" "SI hold time (ps)" [spread [dict get $figures hold]]]
puts $report [format "%-28s %s" "hold uncertainty (ps)" [spread [dict get $figures uncertainty]]]
puts $report [format "%-28s %s" "skew a link takes (ps)" [spread [dict get $figures budget]]]
puts $report [format "%-28s %s" "skew, as checked (ps)" [spread [dict get $figures checked]]]
puts $report [format "%-28s %s" "skew, tree's own (ps)" [spread [dict get $figures skew]]]
puts $report ""
puts $report "The skew a link takes is clock to QN less the hold time and uncertainty, before"
puts $report "the repair's margin and the wire. The tree's own skew is the capture flop's early"
puts $report "clock arrival less the launch flop's, without derates. As checked, the capture"
puts $report "clock is late and derated, the launch clock early and derated, less the common"
puts $report "path credit."
foreach kind {own checked} title {"tree's own skew (ps)" "skew as checked (ps)"} {
  puts $report ""
  puts $report [format "%-22s %7s %9s %9s" $title links buffered buffers]
  for {set bin 0} {$bin < [llength $skew_bins] - 1} {incr bin} {
    if {![dict exists $bin_counts $kind $bin]} {
      continue
    }
    set low  [lindex $skew_bins $bin]
    set high [lindex $skew_bins [expr {$bin + 1}]]
    set label [expr {$low < -1e8 ? "below $high" : ($high > 1e8 ? "$low and above" : "$low to $high")}]
    puts $report [format "%-22s %7d %9d %9d" $label {*}[dict get $bin_counts $kind $bin]]
  }
}
close $report
puts "hold_report: [dict size $classes] classes of hold buffers, $link_count chain links, $stage_dir/hold_report.txt"
