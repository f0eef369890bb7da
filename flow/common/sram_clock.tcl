# ---------------------------------------------------------------------------
# sram_clock.tcl: SRAM clock pins hung on the register tree
# ---------------------------------------------------------------------------
# The tree builder puts macros on a tree of their own, which clocks them well
# ahead of their registers, and every SRAM input then needs hold buffers. The
# SRAM clock pins leave the clock net while the tree is built and join the
# nearest register leaf afterwards.

proc sram_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      lappend pins [$inst findITerm clk]
    }
  }
  return $pins
}

proc detach_sram_clocks {} {
  set detached {}
  foreach iterm [sram_clock_pins] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "SRAM [[$iterm getInst] getName] has no clock"
    }
    lappend detached [list $iterm [$net getName]]
    $iterm disconnect
  }
  puts "SRAM clocks: [llength $detached] pins detached"
  return $detached
}

# True if the net reaches the clock port through buffers alone, so that no
# clock gate or inverter lies between.
proc ungated_clock_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# A leaf is a net of the free tree, driven by one of its buffers, that
# reaches register clock pins.
proc clock_leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        if {[string match BUF* [$master getName]]} {
          set driver [$iterm getInst]
        }
      } elseif {[$master isSequential]} {
        incr registers
      }
    }
    if {$driver ne "" && $registers > 0 && [ungated_clock_net $net]} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

# Each SRAM gets a leaf buffer of its own beside its clock pin, fed from the
# nearest net that feeds the register leaves, so that the macro is clocked
# at the depth of its registers without a long leaf wire.
proc hang_sram_clocks {detached} {
  set block [ord::get_db_block]
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set feeds [dict create]
  foreach leaf [clock_leaf_nets] {
    lassign $leaf net driver
    dict set feeds [[$driver findITerm A] getNet] [$driver getMaster]
  }
  if {[dict size $feeds] == 0} {
    error "no register leaf nets on the clock tree"
  }
  set index 0
  foreach entry $detached {
    lassign $entry iterm root_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    dict for {net master} $feeds {
      foreach sink [$net getITerms] {
        lassign [$sink getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }

    set macro [$iterm getInst]
    set box   [$macro getBBox]
    set side  [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? -1 : 1}]
    set name  "sram_clkbuf_$index"
    set buffer [odb::dbInst_create $block [dict get $feeds $best] $name]
    $buffer setLocation [expr {$pin_x + $side * round(1.5 * $dbu)}] $pin_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $best
    set net [odb::dbNet_create $block "sram_clk_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "SRAM clock: %s from %s on %s, %.1f um from its nearest pin" [$macro getName] $name \
      [$best getName] [expr {$best_distance / double($dbu)}]]
    incr index
  }
  global_connect
}
