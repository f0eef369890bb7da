# ---------------------------------------------------------------------------
# eco.tcl: ingest pins to the south edge on the routed top
# ---------------------------------------------------------------------------
set ::scu_scan_controls_free 1
source flow/common/setup.tcl
source flow/scu_top/margins.tcl

set port_hold_margin 5
set pad_span    [expr {round(10 * $dbu)}]
set extraction_rules $env(PLATFORM_DIR)/rcx_patterns.rules

# ---------------------------------------------------------------------------
# Frozen objects
# ---------------------------------------------------------------------------
# The clock tree, the registers and the lanes stay as the base left them,
# so no repair may size, buffer or move them. A register's clock pin is a
# sink of the tree.
set clock_nets {}
set clock_cells 0
foreach net [sta::find_all_clk_nets] {
  lappend clock_nets [$net getName]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
      [$iterm getInst] setDoNotTouch 1
      incr clock_cells
    }
  }
}
set_dont_touch [all_registers]

# The repair legalizes around the cells that it sizes and inserts, and may
# shift a register or clock cell by a site. Each step puts them back before
# its placement, so that the tree's sinks stay where the base left them.
set clocked_cells {}
foreach name $clock_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend clocked_cells $inst
    }
  }
}
set clocked_cells [lsort -unique $clocked_cells]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setDoNotTouch 1
  }
}
puts "eco: [llength $clock_nets] clock nets and $clock_cells clock cells held"

# ---------------------------------------------------------------------------
# Records of cells and nets
# ---------------------------------------------------------------------------
# Master, place and orientation of every cell but fill, and the pins of
# every signal net, so that each step finds what it changed.
proc cell_states {} {
  set states [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
      continue
    }
    dict set states [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_states {} {
  set states [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set states [$net getName] [lsort $pins]
  }
  return $states
}

# ---------------------------------------------------------------------------
# Placement and routing of a step's changes
# ---------------------------------------------------------------------------
# Registers and clock cells go back to where the step found them and are
# LOCKED around the legalizer, with every other cell that kept its master
# and its place. A cell that the repair shifted to make room goes back
# too, but stays free, so that the legalizer moves as few cells as it can.
proc place_changed {cells_before} {
  set held {}
  foreach inst $::clocked_cells {
    set before [dict get $cells_before [$inst getName]]
    $inst setLocation {*}[lrange $before 1 2]
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
      continue
    }
    set before [dict get $cells_before $name]
    if {[lindex $before 0] ne [[$inst getMaster] getName]} {
      continue
    }
    if {$before eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    } else {
      $inst setLocation {*}[lrange $before 1 2]
      $inst setOrient [lindex $before 3]
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# The wires of every net whose pins changed, or whose cells moved or were
# resized, are removed. The incremental global route that the step opened
# and the detailed route lay them again. A clock net among them stops the
# ECO.
proc route_changed {cells_before nets_before} {
  set cells_after [cell_states]
  set touched [dict create]
  dict for {net pins} [net_states] {
    if {![dict exists $nets_before $net] || [dict get $nets_before $net] ne $pins} {
      dict set touched $net 1
    }
  }
  dict for {name state} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $state} {
      continue
    }
    foreach iterm [[$::block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [dict keys $touched] {
    if {$net in $::clock_nets} {
      error "eco: the step touched the clock net $net"
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $::stage_dir/congestion.rpt
  # The router's own count at its end reads each held clock net twice, as
  # its wires and as their special copy, so the layout is checked again
  # with the clock nets released. Where a route leaves violations, a
  # further call goes on from its wires, up to three calls.
  for {set call 1} {$call <= 3} {incr call} {
    set held [hold_clock_wires]
    detailed_route -output_drc $::stage_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
    release_clock_wires $held
    detailed_route -check_only -output_drc $::stage_dir/drc.rpt
    set report [open $::stage_dir/drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $report]]
    close $report
    puts "eco: routing call $call leaves $violations violations"
    if {!$violations} {
      return
    }
  }
  error "eco: $violations routing violations left, see $::stage_dir/drc.rpt"
}

# The detailed router moves a routed net's wires where a neighbour needs the
# room, whatever the wire's type or the net's flags. It never moves a special
# net, so each clock net is made special for the route, with a copy of its
# wires as special shapes, and its own wires are left as they were.
# A special shape keeps only the default spacing, while the tree's trunks
# were routed under a rule of double spacing. On the ECO layout with the
# edge buffers, new wires took the freed track beside the core_clk trunk
# clknet_5_1_0 on M6, whose capacitance grew from 16.5 to 24.7 fF, and the
# challenge broadcast's launch clock came 23 ps later. So each copy of a
# trunk wire on M4 and above, 1 um or longer, is widened on both sides by
# the rule's spacing less the default, and other wires keep the rule's
# distance from it. Pin stubs and the lower layers keep their own size.
proc rule_extra_spacing {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$layer getRoutingLevel] < 4} {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 0
  }
  return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

proc hold_clock_wires {} {
  set held {}
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set widened 0
  foreach name $::clock_nets {
    set net [$::block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] \
          [expr {[$box yMin] - [$origin yMin]}] NONE
      } else {
        set layer [$shape getTechLayer]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        set extra [rule_extra_spacing $net $layer]
        if {$extra > 0 && max($x1 - $x0, $y1 - $y0) >= $::dbu} {
          if {$x1 - $x0 >= $y1 - $y0} {
            set y0 [expr {$y0 - $extra}]
            set y1 [expr {$y1 + $extra}]
          } else {
            set x0 [expr {$x0 - $extra}]
            set x1 [expr {$x1 + $extra}]
          }
          incr widened
        }
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      }
    }
    $net setSpecial
    lappend held $net
  }
  puts "eco: [llength $held] clock nets held as fixed shapes, $widened trunk wires widened by their rule's spacing"
  return $held
}

proc release_clock_wires {held} {
  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
}

proc extract_for_timing {} {
  extract_parasitics -for_timing -ext_model_file $::extraction_rules
  write_spef $::stage_dir/scu_top.spef
  read_spef $::stage_dir/scu_top.spef
}

remove_fillers
set base_cells   [cell_states]
set cells_before $base_cells
set nets_before  [net_states]

# ---------------------------------------------------------------------------
# Patched logic
# ---------------------------------------------------------------------------
# The edits come from eco/netlist_patch.py, which compares the patched RTL's
# netlist with the base's. They add gates, move gate and register inputs
# to other nets and name registers anew. The renaming waits for the end of
# the stage, since every step here tells nets apart by their pins' names.
set patch_cells   {}
set patch_renames {}
set patch_dropped [dict create]
set patch_pins    [dict create]

proc eco_patch_connect {inst_name pin net} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "eco: patch names a missing cell $inst_name or net for pin $pin"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  # A register or clock gate is held against repair, not against the patch
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set before [$iterm getNet]
  if {$before ne "NULL"} {
    dict set ::patch_dropped [$before getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set ::patch_pins [list $inst_name $pin] 1
}

# A gate that reads nets of an output port's fan-in stands among their
# drivers, so that its wire does not slow the port.
set patch_near [dict create]

proc eco_patch_near {inst_name net_names} {
  dict set ::patch_near $inst_name $net_names
}

proc eco_patch_rename {old_name new_name} {
  if {[$::block findInst $old_name] eq "NULL"} {
    error "eco: patch renames a missing register $old_name"
  }
  lappend ::patch_renames $old_name $new_name
}

source $env(ECO_EDITS)
set patch_cells $eco_patch_cells

# Registers have only an inverted output here, so a register's true
# signal comes from an inverter that the base placed for the bulk of its
# loads, which may stand far off the path from the register to an output
# port. A new gate of an output port's fan-in that reads such an inverter,
# through buffers, more than 50 um from the register reads instead a new
# inverter beside the register.
set far_inverter [expr {round(50 * $dbu)}]
set register_taps 0
set tap_cells {}
dict for {gate_name net_names} $patch_near {
  set gate [$block findInst $gate_name]
  set near_names {}
  foreach name $net_names {
    set net [$block findNet $name]
    set inverter ""
    set current $net
    while {1} {
      set driver ""
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match {BUFx*} [[$driver getMaster] getName]]} {
        break
      }
      set current [[$driver findITerm A] getNet]
    }
    if {$driver ne "" && [string match {INVx*} [[$driver getMaster] getName]]} {
      set inverter $driver
    }
    set register ""
    if {$inverter ne ""} {
      set source [[$inverter findITerm A] getNet]
      while {$source ne "NULL"} {
        set driver ""
        foreach iterm [$source getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![string match {BUFx*} [[$driver getMaster] getName]]} {
          break
        }
        set source [[$driver findITerm A] getNet]
      }
      if {$driver ne "" && [[$driver getMaster] isSequential]} {
        set register $driver
      }
    }
    if {$register eq ""} {
      lappend near_names $name
      continue
    }
    lassign [$register getLocation] rx ry
    lassign [$inverter getLocation] ix iy
    if {abs($rx - $ix) + abs($ry - $iy) <= $far_inverter} {
      lappend near_names $name
      continue
    }
    set tap_name "[$register getName]_tap[incr register_taps]"
    regsub -all {[^A-Za-z0-9_]} $tap_name _ tap_name
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster INVx4_ASAP7_75t_L] $tap_name]
    set tap_net [odb::dbNet_create $block "${tap_name}_Y"]
    [$tap findITerm A] connect $source
    [$tap findITerm Y] connect $tap_net
    $tap setLocation $rx $ry
    $tap setPlacementStatus PLACED
    foreach iterm [$gate getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getNet] eq $net} {
        $iterm disconnect
        $iterm connect $tap_net
        dict set patch_pins [list $gate_name [[$iterm getMTerm] getName]] 1
      }
    }
    lappend tap_cells $tap
    lappend near_names [$tap_net getName]
  }
  dict set patch_near $gate_name $near_names
}
puts "eco: $register_taps output paths read a new inverter beside their register"

# New gates start beside the driver of a port path's net that they read,
# or else at the median of the placed cells that they drive, or of all they
# connect where they drive only new gates. The legalizer finds them a site
# with the repeaters below.
proc neighbours {inst outputs_only} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ($outputs_only && ![$iterm isOutputSignal])} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced] && [$neighbour getPlacementStatus] ne "NONE"} {
        lappend places [$neighbour getLocation]
      }
    }
  }
  return $places
}

# The patched logic reaches across the die, from the reducer to the
# merger. A gate goes to the median of the cells that it drives, so that it
# stands where most of its loads are, and a mean between two far groups of
# loads cannot leave it in neither.
proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# A copied gate is listed after the gates that drive it, so the list is
# placed from its end and each gate finds its loads already in place.
foreach inst [lreverse $patch_cells] {
  set places {}
  if {[dict exists $patch_near [$inst getName]]} {
    foreach name [dict get $patch_near [$inst getName]] {
      foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] isPlaced]} {
          lappend places [[$iterm getInst] getLocation]
        }
      }
    }
  }
  set xs {}
  set ys {}
  foreach place $places {
    lappend xs [lindex $place 0]
    lappend ys [lindex $place 1]
  }
  if {[llength $xs]} {
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  } else {
    set places [neighbours $inst 1]
    if {![llength $places]} {
      set places [neighbours $inst 0]
    }
    if {![llength $places]} {
      error "eco: patch cell [$inst getName] connects to no placed cell"
    }
    $inst setLocation [median [lmap place $places {lindex $place 0}]] [median [lmap place $places {lindex $place 1}]]
  }
  $inst setPlacementStatus PLACED
}
lappend patch_cells {*}$tap_cells
# A copied gate whose loads lie in two places far apart gets a copy beside
# the far group, which reads the same signals. The base buffered those
# signals across the die already, so the copy can read a buffered copy
# of each near it (below), and the patch adds no wire across the die.
set clone_reach [expr {round(150 * $dbu)}]
set clones 0
foreach inst $patch_cells {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  set far {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm eq $output || ![[$iterm getInst] isPlaced]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] u v
    if {abs($u - $x) + abs($v - $y) > $clone_reach} {
      lappend far $iterm
    }
  }
  while {[llength $far]} {
    lassign [[[lindex $far 0] getInst] getLocation] u0 v0
    set group {}
    set rest {}
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] u v
      if {abs($u - $u0) + abs($v - $v0) <= $clone_reach} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    set far $rest
    set name "[$inst getName]_copy[incr clones]"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block "${name}_[[$output getMTerm] getName]"]
    foreach iterm [$inst getITerms] {
      set source [$iterm getNet]
      if {$source eq "NULL" || [$source isSpecial] || $iterm eq $output} {
        continue
      }
      [$copy findITerm [[$iterm getMTerm] getName]] connect $source
      dict set patch_pins [list $name [[$iterm getMTerm] getName]] 1
    }
    [$copy findITerm [[$output getMTerm] getName]] connect $net
    foreach iterm $group {
      set load [$iterm getInst]
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
      $load setDoNotTouch $held
    }
    $copy setLocation [median [lmap iterm $group {lindex [[$iterm getInst] getLocation] 0}]] \
      [median [lmap iterm $group {lindex [[$iterm getInst] getLocation] 1}]]
    $copy setPlacementStatus PLACED
    lappend patch_cells $copy
  }
}
puts "eco: $clones copies of patch gates beside far loads"
set patch_names [lmap inst $patch_cells {$inst getName}]

# The patch names a base signal by the net of its first driver. Where the
# base buffered that net, a new or rewired pin reads instead the copy whose
# driver stands nearest, so that the base's buffers keep their loads and no
# new wire runs across the die beside them. Copies behind hold pads, and
# copies that reach an output port, take no new load.
proc reaches_port {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUFx* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [reaches_port $output]} {
        return 1
      }
    }
  }
  return 0
}

# A buffer never reads its own output, or a copy behind it
proc buffered_copies {net reader} {
  set copies [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || $inst eq $reader || [$inst isDoNotTouch] || [string match hold* [$inst getName]]
          || ![string match BUFx* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![reaches_port $output]} {
        lappend copies $output
        lappend pending $output
      }
    }
  }
  return $copies
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

set retapped 0
foreach key [dict keys $patch_pins] {
  lassign $key inst_name pin
  set inst  [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set net   [$iterm getNet]
  if {$net eq "NULL" || [string match eco_patch_* [$net getName]]} {
    continue
  }

  # An input port's logic reads it behind its buffer, as in the base
  set from_port 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set from_port 1
    }
  }
  if {!$from_port && [reaches_port $net]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best $net
  set best_distance ""
  foreach copy [buffered_copies $net $inst] {
    if {$from_port && $copy eq $net} {
      continue
    }
    set place [driver_place $copy]
    if {![llength $place]} {
      continue
    }
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  if {$best ne $net} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $best
    $inst setDoNotTouch $held
    dict set patch_dropped [$net getName] 1
    incr retapped
  }
}
puts "eco: $retapped patch pins read a nearer buffered copy of their signal"

# Gates whose outputs lost every load stay in place with their inputs
# connected, as in a metal-only ECO, and only their output nets go.
# Removing them would change the routed base for no gain but their leakage.
set swept 0
foreach name [dict keys $patch_dropped] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || ($driver ne "" && ([[$driver getMaster] isBlock] || [[$driver getMaster] isSequential]
                                    || [$driver isDoNotTouch]))} {
    continue
  }
  if {$driver ne ""} {
    incr swept
  }
  odb::dbNet_destroy $net
}

puts "eco: patch added [llength $patch_cells] gates, $swept gates lost their loads and stay"

# Patch gates and their nets, as keys of a dictionary, with every net that
# a rewired pin reads and that net's driver, since the new load may lie far
# from the driver
proc patch_objects {} {
  set objects [dict create]
  foreach key [dict keys $::patch_pins] {
    lassign $key name pin
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    dict set objects net:[$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set objects [[$iterm getInst] getName] 1
      }
    }
  }
  foreach name $::patch_names {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    dict set objects $name 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set objects net:[$net getName] 1
      }
    }
  }
  return $objects
}

# Holds every cell and net that is free and not named, and returns them
proc hold_all_but {objects} {
  set held {}
  foreach inst [$::block getInsts] {
    if {![$inst isDoNotTouch] && ![dict exists $objects [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  foreach net [$::block getNets] {
    if {![$net isDoNotTouch] && ![$net isSpecial] && ![dict exists $objects net:[$net getName]]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  return $held
}

# ---------------------------------------------------------------------------
# West end column
# ---------------------------------------------------------------------------
# The column runs from the core's west edge to the south-west lane, and the
# spine from that lane's north edge to the north row. The column's rows end
# one channel short of the lane.
set core [$block getCoreArea]
set column_west [$core xMin]
set column_east [$core xMax]
set spine_south 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] == [$core yMin] && [$box xMin] < $column_east} {
    set column_east [$box xMin]
    set spine_south [$box yMax]
  }
}
set spine_north [$core yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] >= $spine_south && [$box yMin] < $spine_north} {
    set spine_north [$box yMin]
  }
}
set rows_east $column_west
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] == $column_west && [$box yMax] <= $spine_south} {
    set rows_east [expr {max($rows_east, [$box xMax])}]
  }
}
puts [format "eco: west end column %.3f to %.3f um, rows to %.3f um, spine %.3f to %.3f um" \
  [expr {$column_west / double($dbu)}] [expr {$column_east / double($dbu)}] \
  [expr {$rows_east / double($dbu)}] [expr {$spine_south / double($dbu)}] [expr {$spine_north / double($dbu)}]]

# ---------------------------------------------------------------------------
# Ingest pins
# ---------------------------------------------------------------------------
# Streams a, b and c from west to east, each with its data bits in order,
# then last, valid and ready. Pins alternate between M5 and M7. Each pin
# goes 0.096 um past the one before and up to the next track of its own
# layer, so they stand 0.128 um apart on average, a micron clear of the
# edge's other pins.
global_route -start_incremental

set ingest_pins {}
foreach stream {a b c} {
  for {set bit 0} {$bit < 64} {incr bit} {
    lappend ingest_pins "in_${stream}_tdata\[$bit\]"
  }
  lappend ingest_pins in_${stream}_tlast in_${stream}_tvalid in_${stream}_tready
}

set die_south [[$block getDieArea] yMin]
set taken {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {![string match in_* [$bterm getName]] && [$box yMin] == $die_south} {
    lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

proc track_x {layer_name x} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  lassign [$grid getGridPatternX 0] origin count step
  return [expr {$origin + $step * int(ceil(($x - $origin) / double($step)))}]
}

proc clear_of {x taken clearance} {
  foreach other [lsort -integer $taken] {
    if {abs($other - $x) < $clearance} {
      set x [expr {$other + $clearance}]
    }
  }
  return $x
}

set clearance [expr {round(1.0 * $dbu)}]
set slot      [expr {round(0.096 * $dbu)}]
set x [expr {$column_west + $dbu}]
set index 0
set pin_table [open $stage_dir/pins.txt w]
puts $pin_table [format "%-18s %-5s %9s %9s" pin layer x_um y_um]
foreach name $ingest_pins {
  set layer [expr {$index % 2 ? "M7" : "M5"}]
  set x [track_x $layer [clear_of $x $taken $clearance]]
  if {$x > $rows_east} {
    error "eco: the ingest pins run past the column's rows at $name"
  }
  set bterm [$block findBTerm $name]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] 0] -force_to_die_boundary
  set box [$bterm getBBox]
  puts $pin_table [format "%-18s %-5s %9.3f %9.3f" $name $layer \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  set x [expr {$x + $slot}]
  incr index
}
close $pin_table
puts [format "eco: %d ingest pins on the south edge, %.3f to %.3f um" [llength $ingest_pins] \
  [expr {($column_west + $dbu) / double($dbu)}] [expr {($x - $slot) / double($dbu)}]]

# ---------------------------------------------------------------------------
# Repeaters
# ---------------------------------------------------------------------------
# The skid registers stand at the north side of the spine, about 280 um
# from the pins. Each ingest wire gets two buffers in the column, at a third
# and two thirds of the way to the spine's north side, so that no piece
# runs much over 100 um. Each buffer goes in on the port's side of the
# buffers made before it, whether the port is an input or an output, so
# the far buffer is made first in both cases. Valid, last and ready also
# get a buffer beside the pin. On layout L6 the output order was the wrong
# way round: in_b_tready's far buffer drove the last 190 um to the pin,
# which took 70 ps with a 214 ps slew at the pin, and that path missed the
# final budget by 1.3 ps in flat timing.
set repeater_cell BUFx12f_ASAP7_75t_L
set repeaters {}
foreach name $ingest_pins {
  set bterm [$block findBTerm $name]
  set box   [$bterm getBBox]
  set x     [expr {min(([$box xMin] + [$box xMax]) / 2.0, $rows_east - 2 * $dbu) / $dbu}]
  set near  [expr {$spine_north / 3.0 / $dbu}]
  set far   [expr {min(2 * $spine_north / 3.0, $spine_south - $dbu) / $dbu}]
  set edge  [expr {([$core yMin] + 5 * $dbu) / double($dbu)}]
  set places [list $far $near $edge]
  if {[string match *_tdata* $name]} {
    set places [list [expr {min($spine_north / 2.0, $spine_south - $dbu) / $dbu}]]
  }
  foreach y $places {
    lappend repeaters [get_full_name [insert_buffer -net [[$bterm getNet] getName] \
      -buffer_cell $repeater_cell -location [list $x $y] \
      -buffer_name eco_ingest_buffer -net_name eco_ingest_net]]
  }
}
puts "eco: [llength $repeaters] repeaters in the column"

# Every signal port meets only buffers, as in the base: the ingest ports
# their repeaters, the others their own buffers
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$net getName] in $clock_nets} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match BUFx* [$master getName]] && ![$master isBlock]} {
      error "eco: port [$bterm getName] meets [[$iterm getInst] getName] ([$master getName]) with no buffer between"
    }
  }
}

# Each ready output's driver in the spine now drives some 95 um of wire to
# the far repeater, so it takes the repeaters' size.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

foreach name $ingest_pins {
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  for {set stage 0} {$stage < 4} {incr stage} {
    set inst [driver_of $net]
    if {[get_full_name [sta::db_inst_to_sta $inst]] ni $repeaters} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  if {[[$inst getMaster] getName] ne $repeater_cell && ![$inst isDoNotTouch]} {
    replace_cell [get_cells [get_full_name [sta::db_inst_to_sta $inst]]] $repeater_cell
  }
}
place_changed $cells_before
route_changed $cells_before $nets_before

# ---------------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------------
# The port paths are repaired against the budgets with the top's setup
# margin added, and every other path keeps its cells. The port paths keep
# 5 ps of hold in hand at FF, half of what the rest of the design keeps,
# because the window between hold at FF and setup at SS on the transcript
# inputs is narrower than the steps of their hold pads.
set port_inputs  [get_ports {in_*_tdata* in_*_tvalid in_*_tlast tr_chal_tdata* tr_chal_tvalid tr_eval_tready}]
set port_outputs [get_ports {in_*_tready tr_chal_tready tr_eval_tdata* tr_eval_tvalid tr_eval_tlast}]

# Port paths that miss setup, and with hold also those short of the margin.
# An endpoint keeps several paths, so that a data bit behind the worst
# path of a valid input is seen too.
proc port_paths {{hold 0}} {
  set paths [concat \
    [find_timing_paths -path_delay max -from $::port_inputs -group_path_count 10000 -endpoint_path_count 8 -slack_max 0] \
    [find_timing_paths -path_delay max -to $::port_outputs -group_path_count 10000 -endpoint_path_count 8 -slack_max 0]]
  if {$hold} {
    lappend paths {*}[concat \
      [find_timing_paths -path_delay min -from $::port_inputs -group_path_count 10000 -endpoint_path_count 8 \
        -slack_max $::port_hold_margin] \
      [find_timing_paths -path_delay min -to $::port_outputs -group_path_count 10000 -endpoint_path_count 8 \
        -slack_max $::port_hold_margin]]
  }
  return $paths
}

proc earliest {pin what} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${what}_min_$edge]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend values $value
    }
  }
  return $values
}

# Largest side of the box around a net's pins, in database units
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {![llength $xs]} {
    return 0
  }
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# The base's hold repair padded the port paths for budgets that left room,
# and at the final budgets the pads cost the setup. The skid entries' pads
# now also delay the patched load enables, while the ingest wire gives
# their hold. A buffer of a failing path goes where it drives at most two
# loads within 10 um and the hold margin stays in hand without it. A
# buffer that drives a longer wire stays, since its driver would be slower
# with that wire.
proc trim_pads {} {
  set removed 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set candidates {}
    foreach path_end [concat [port_paths] [find_timing_paths -path_delay max -group_path_count 10000 \
                                             -endpoint_path_count 4 -slack_max 0]] {
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_port]} {
          continue
        }
        set inst [$pin instance]
        if {![get_property $inst is_buffer]} {
          continue
        }
        set name [get_full_name $inst]
        set db_inst [sta::sta_to_db_inst $inst]
        if {[$db_inst isDoNotTouch] || $name in $::repeaters || $name in $::patch_names} {
          continue
        }
        set output [[$db_inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] > 3 || [llength [$output getBTerms]] > 0} {
          continue
        }

        # A port's own buffer stays, since every port keeps one
        set input [[$db_inst findITerm A] getNet]
        if {$input eq "NULL" || [llength [$input getBTerms]] > 0} {
          continue
        }
        if {[net_span $output] > $::pad_span} {
          continue
        }
        lappend candidates $name
      }
    }
    set gone 0
    foreach name [lsort -unique $candidates] {
      if {[get_cells -quiet $name] eq ""} {
        continue
      }
      set slack  [earliest [get_pins $name/Y] slack]
      set before [earliest [get_pins $name/A] arrival]
      set after  [earliest [get_pins $name/Y] arrival]
      if {![llength $slack] || ![llength $before] || ![llength $after]} {
        continue
      }
      set delay [expr {[tcl::mathfunc::max {*}$after] - [tcl::mathfunc::min {*}$before]}]
      if {[tcl::mathfunc::min {*}$slack] - $delay < $::port_hold_margin} {
        continue
      }
      remove_buffers [get_cells $name]
      if {[get_cells -quiet $name] eq ""} {
        incr gone
      }
    }
    incr removed $gone
    if {$gone == 0} {
      break
    }
  }
  puts "eco: $removed buffers taken off the port paths"
}

# Holds every cell and net that no port path to be mended, no failing path
# and no patch gate passes, and
# returns them, so that the repairs reach nothing else.
proc hold_off_path {} {
  set paths [port_paths 1]
  lappend paths {*}[find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 4 -slack_max 0]
  set on_path [patch_objects]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin is_port]} {
        set db_net [[$::block findBTerm [get_full_name $pin]] getNet]
      } else {
        set db_inst [sta::sta_to_db_inst [$pin instance]]
        dict set on_path [$db_inst getName] 1
        set db_net [[$db_inst findITerm [get_property $pin lib_pin_name]] getNet]
      }
      if {$db_net ne "NULL"} {
        dict set on_path net:[$db_net getName] 1
      }
    }
  }
  set held [hold_all_but $on_path]
  puts "eco: [dict size $on_path] cells and nets on paths to mend, [llength $held] others held"
  return $held
}

# Pads off the failing port paths
extract_for_timing
set cells_before [cell_states]
set nets_before  [net_states]
set ::scu_port_margin $::scu_setup_margin
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]

global_route -start_incremental
trim_pads
place_changed $cells_before
route_changed $cells_before $nets_before

# Sizing, buffering and hold of the port paths alone. At its default
# effort and area price the repair stopped with ends 50 to 90 ps short
# whose wires only buffering could mend, while the die has room and the
# ECO is held to a cell count, not to area. It therefore runs at high
# effort with slack priced higher, goes on with the ends in reach when one
# end cannot gain, and moves no cell for shorter wires.
set_opt_config -area_per_period 20 -close_reachable 1 -effort high
extract_for_timing
set cells_before [cell_states]
set nets_before  [net_states]
global_route -start_incremental
set held [hold_off_path]
repair_design
# On extracted wires each call changes a few cells at a time for five
# rounds, so it is called again while it gains. A last call may close a
# near miss with its finishing steps, since the clock cells are held.
for {set call 0} {$call < 12} {incr call} {
  set before [sta::worst_slack -max]
  repair_timing -setup -setup_margin 0 -skip_last_gasp -skip_cell_moves
  if {[sta::worst_slack -max] >= 0 || [sta::worst_slack -max] - $before < 1e-12} {
    break
  }
}
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -setup_margin 0 -skip_cell_moves
}
repair_timing -hold -hold_margin $port_hold_margin -skip_cell_moves
foreach object $held {
  $object setDoNotTouch 0
}

place_changed $cells_before
route_changed $cells_before $nets_before

unset ::scu_port_margin
read_sdc $env(SDC_FILE)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Fillers and checks
# ---------------------------------------------------------------------------
set fillers {}
foreach vt {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
source flow/common/check_supply.tcl

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
# Registers of the patched RTL that took a base register's cell get their
# own names before the parasitics and the netlist are written.
set base_names [dict create]
foreach {old_name new_name} $patch_renames {
  [$block findInst $old_name] rename $new_name
  dict set base_names $new_name $old_name
}

extract_for_timing
source flow/common/stage_reports.tcl

# Changed cells, fill aside, against the base
set changes [open $stage_dir/changes.txt w]
set counts [dict create added 0 removed 0 resized 0 moved 0]
set after [dict create]
dict for {name state} [cell_states] {
  if {[dict exists $base_names $name]} {
    set name [dict get $base_names $name]
  }
  dict set after $name $state
}
dict for {name state} $after {
  if {![dict exists $base_cells $name]} {
    puts $changes "added    $name [lindex $state 0]"
    dict incr counts added
    continue
  }
  set base [dict get $base_cells $name]
  if {[lindex $base 0] ne [lindex $state 0]} {
    puts $changes "resized  $name [lindex $base 0] [lindex $state 0]"
    dict incr counts resized
  }
  if {[lrange $base 1 end] ne [lrange $state 1 end]} {
    puts $changes "moved    $name [lrange $base 1 end] [lrange $state 1 end]"
    dict incr counts moved
  }
}
dict for {name state} $base_cells {
  if {![dict exists $after $name]} {
    puts $changes "removed  $name [lindex $state 0]"
    dict incr counts removed
  }
}
close $changes
puts "eco: cells against the base: $counts"

# Port paths at each corner
set report [open $stage_dir/ports.txt w]
puts $report [format "%-10s %-7s %-6s %10s %10s" ports corner side setup_ps hold_ps]
foreach {group patterns} {
  ingest     {in_*}
  transcript {tr_*}
} {
  set ports [get_ports $patterns]
  foreach corner {slow fast} {
    foreach direction {from to} {
      set setup [find_timing_paths -corner $corner -path_delay max -$direction $ports -group_path_count 1]
      set hold  [find_timing_paths -corner $corner -path_delay min -$direction $ports -group_path_count 1]
      puts $report [format "%-10s %-7s %-6s %10.1f %10.1f" $group $corner \
        [expr {$direction eq "from" ? "input" : "output"}] \
        [expr {[$setup slack] * 1e12}] [expr {[$hold slack] * 1e12}]]
    }
  }
}
close $report

write_db      $stage_dir/eco.odb
write_def     $stage_dir/scu_top.def
write_verilog $stage_dir/scu_top.v
