# ---------------------------------------------------------------------------
# check_supply.tcl: every supply pin on its net, grid connected
# ---------------------------------------------------------------------------
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins] > 0} {
  error "check_supply: [llength $open_pins] supply pins unconnected, first [lrange $open_pins 0 9]"
}

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $stage_dir/grid_$net.rpt
}
puts "check_supply: every supply pin connected, grid whole"
