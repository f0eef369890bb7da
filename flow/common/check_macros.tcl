# ---------------------------------------------------------------------------
# check_macros.tcl: macros placed, inside the core, on grid, apart
# ---------------------------------------------------------------------------
# Fails the stage on the first list of faults. The allowed orientations
# are the level's: upright SRAMs (R0, MY) in the lane, lanes as is or
# mirrored (R0, MX) at the top.
set allowed_orients [dict get {scu_lane {R0 MY} scu_top {R0 MX}} $level]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
    lappend faults "$name: not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name: outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "$name: off the manufacturing grid at $x $y"
  }
  if {[$inst getOrient] ni $allowed_orients} {
    lappend faults "$name: orientation [$inst getOrient], allowed $allowed_orients"
  }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

if {[llength $faults] > 0} {
  error "check_macros: [llength $faults] faults\n  [join $faults "\n  "]"
}
puts "check_macros: [llength $macros] macros legal"
