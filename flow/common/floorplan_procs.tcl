# ---------------------------------------------------------------------------
# floorplan_procs.tcl: queries and snapping shared by both floorplans
# ---------------------------------------------------------------------------
set site_name  asap7sc7p5t
set site_width 0.054
set row_height 0.270

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------
proc snap_to {value step {mode round}} {
  return [expr [format {%s(double(%s) / %s) * %s} $mode $value $step $step]]
}
proc snap_sites {value {mode round}} {
  return [format %.3f [snap_to $value $::site_width $mode]]
}
proc snap_rows {value {mode round}} {
  return [format %.3f [snap_to $value $::row_height $mode]]
}

# ---------------------------------------------------------------------------
# Masters and instances
# ---------------------------------------------------------------------------
proc master_width {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getWidth] / double($::dbu)}]
}
proc master_height {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getHeight] / double($::dbu)}]
}

# Area of the standard cells and of the block macros, from their LEF sizes.
proc design_area {} {
  set cells 0.0
  set macros 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($::dbu * $::dbu)}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# The one instance of this master whose path, without escapes, matches.
proc find_macro {master_name pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "find_macro: $master_name matching $pattern: [llength $found] instances"
  }
  return [lindex $found 0]
}

proc fix_macros {} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# ---------------------------------------------------------------------------
# Slivers
# ---------------------------------------------------------------------------
# A hard placement blockage over every horizontal gap narrower than the
# limit between two macros, or between a macro and the core edge.
proc block_slivers {limit} {
  set core [$::block getCoreArea]
  set limit_dbu [expr {round($limit * $::dbu)}]
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set count 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set east [$core xMax]
    foreach other $boxes {
      lassign $other u0 v0 u1 v1
      if {$u0 >= $x1 && $v0 < $y1 && $v1 > $y0 && $u0 < $east} {
        set east $u0
      }
    }
    set west [$core xMin]
    foreach other $boxes {
      lassign $other u0 v0 u1 v1
      if {$u1 <= $x0 && $v0 < $y1 && $v1 > $y0 && $u1 > $west} {
        set west $u1
      }
    }
    foreach gap [list [list $x1 $east] [list $west $x0]] {
      lassign $gap from to
      if {$to > $from && $to - $from < $limit_dbu} {
        set blockage [odb::dbBlockage_create $::block $from $y0 $to $y1]
        incr count
      }
    }
  }
  puts "block_slivers: $count placement blockages"
}

# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------
# Utilization as the sign-off counts it (cells, taps and macros over the
# core), beside that of the synthesized netlist that sized the core.
proc report_floorplan_utilization {file target synthesized} {
  lassign [design_area] cells macros
  set core [$::block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($::dbu * $::dbu)}]
  set share [expr {($cells + $macros) / $core_area}]
  set out [open $file w]
  puts $out [format "core_area_um2       %.1f" $core_area]
  puts $out [format "cell_area_um2       %.1f" $cells]
  puts $out [format "macro_area_um2      %.1f" $macros]
  puts $out [format "utilization_synth   %.4f" $synthesized]
  puts $out [format "utilization         %.4f" $share]
  puts $out [format "utilization_target  %.4f" $target]
  close $out
  puts [format "utilization: %.1f%% synthesized, %.1f%% with taps and scan flops (target %.1f%%)" \
    [expr {100 * $synthesized}] [expr {100 * $share}] [expr {100 * $target}]]
}

proc write_settings {file settings} {
  set out [open $file w]
  puts $out "\{"
  set lines {}
  dict for {key value} $settings {
    if {[string is double -strict $value]} {
      lappend lines "  \"$key\": $value"
    } elseif {[llength $value] > 1} {
      lappend lines "  \"$key\": \[\"[join $value {", "}]\"\]"
    } else {
      lappend lines "  \"$key\": \"$value\""
    }
  }
  puts $out [join $lines ",\n"]
  puts $out "\}"
  close $out
}
