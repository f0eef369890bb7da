# ---------------------------------------------------------------------------
# scan_restitch.tcl: scan chain links reordered by clock leaf
# ---------------------------------------------------------------------------
# A shift path runs from one scan flop's QN to the next flop's SI with
# hardly any delay. At FF, clock-to-QN less the SI hold time and the
# uncertainty leaves it about 25 ps for skew and the repair's margin. Where
# the two flops hang on different clock leaves, the derates on the parts of
# their clock paths that are not shared add about 12 ps to the skew that the
# analysis sees, so chains stitched by location before the tree is built
# need hold buffers on most links between leaves. Once the tree is built,
# each chain is therefore reordered so that the flops of one leaf follow
# each other and no link captures more than a small tolerance after it
# launches. Each chain keeps its flops and its first and last flop, and so
# its length, clock and port paths.

# ---------------------------------------------------------------------------
# Chain tracing
# ---------------------------------------------------------------------------
# Timing repair may drive an SI pin through an inverter pair, one of them
# shared with the flop's functional loads, so chains are traced through
# inverters as well as buffers.
proc scan_repeater {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc scan_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The SI pins, ports and block pins that a net reaches through repeaters
proc scan_reach {net} {
  set found [dict create si {} ports {} blocks {}]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict lappend found ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        dict lappend found blocks $iterm
      } elseif {[string match SDFH* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        dict lappend found si $iterm
      } elseif {[scan_repeater $inst]} {
        set output [scan_output_iterm $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

# Chains of the level's own scan flops, each a list of instances from its
# scan_in port to its scan_out port. Chains that enter a lane are the lane's.
proc scan_chains {} {
  set block [ord::get_db_block]
  set chains [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      error "scan_chains: scan_in\[$chain\] is not connected"
    }
    set reach [scan_reach $net]
    if {[llength [dict get $reach blocks]] > 0} {
      continue
    }

    set members {}
    set seen [dict create]
    while {1} {
      set sinks [dict get $reach si]
      if {[llength $sinks] > 1} {
        error "scan_chains: chain $chain forks after [llength $members] flops"
      }
      if {[llength $sinks] == 0} {
        break
      }
      set inst [[lindex $sinks 0] getInst]
      if {[dict exists $seen [$inst getName]]} {
        error "scan_chains: chain $chain loops at [$inst getName]"
      }
      dict set seen [$inst getName] 1
      lappend members $inst
      set reach [scan_reach [[$inst findITerm QN] getNet]]
    }
    if {"scan_out\[$chain\]" ni [dict get $reach ports]} {
      error "scan_chains: chain $chain ends on '[dict get $reach ports]', not scan_out\[$chain\]"
    }
    dict set chains $chain $members
  }
  return $chains
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# Clock nets from the port down to a clock pin, through buffers and clock
# gates, the port's net first
proc scan_clock_nets {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [lreverse $nets]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
    lappend nets $net
  }
  error "scan_clock_nets: [[lindex $nets 0] getName] reaches no clock port"
}

# Early clock arrival at the flop's clock pin, in ps. With both corners
# loaded this is the fast corner's, which sets hold.
proc scan_clock_arrival {inst} {
  return [get_property [sta::db_to_sta_pin [$inst findITerm CLK]] arrival_min_rise]
}

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------
proc scan_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc scan_nearest {from members} {
  set best 0
  set best_distance inf
  set index 0
  foreach inst $members {
    set distance [scan_distance $from $inst]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

proc scan_shared_depth {a b} {
  set depth 0
  foreach net_a $a net_b $b {
    if {$net_a ne $net_b} {
      break
    }
    incr depth
  }
  return $depth
}

# Interior flops from the head on, a leaf at a time. The next leaf is taken
# among those whose mean arrival lies within the tolerance of the latest
# leaf left, so that no link between leaves captures more than the
# tolerance after it launches. Among them the leaf that shares most of its
# tree with the one before goes first, because the derates of the timing
# analysis apply to the part of the two clock paths that is not shared, and
# at FF they cost a link between distant leaves about 12 ps. Distance
# decides the rest, and within a leaf each flop is followed by the nearest.
proc scan_leaf_order {head interior tolerance} {
  set leaves [dict create]
  foreach inst $interior {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getId] $inst
  }
  set groups {}
  dict for {leaf members} $leaves {
    set total 0.0
    foreach inst $members {
      set total [expr {$total + [scan_clock_arrival $inst]}]
    }
    set path [lmap net [scan_clock_nets [[[lindex $members 0] findITerm CLK] getNet]] {$net getId}]
    lappend groups [list [expr {$total / [llength $members]}] $path $members]
  }
  set groups [lsort -real -decreasing -index 0 $groups]

  set order {}
  set current $head
  set path [lmap net [scan_clock_nets [[$head findITerm CLK] getNet]] {$net getId}]
  while {[llength $groups] > 0} {
    set latest [lindex $groups 0 0]
    set best -1
    set best_rank {}
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] arrival group_path members
      if {$arrival < $latest - $tolerance} {
        break
      }
      set rank [list [expr {-[scan_shared_depth $path $group_path]}] [lindex [scan_nearest $current $members] 1]]
      if {$best < 0 || [lindex $rank 0] < [lindex $best_rank 0]
          || ([lindex $rank 0] == [lindex $best_rank 0] && [lindex $rank 1] < [lindex $best_rank 1])} {
        set best $index
        set best_rank $rank
      }
    }
    lassign [lindex $groups $best] arrival path members
    set groups [lreplace $groups $best $best]
    while {[llength $members] > 0} {
      set next [lindex [scan_nearest $current $members] 0]
      set current [lindex $members $next]
      lappend order $current
      set members [lreplace $members $next $next]
    }
  }
  return $order
}

# ---------------------------------------------------------------------------
# Restitch
# ---------------------------------------------------------------------------
# Repeaters left driving nothing once an SI pin has gone
proc scan_remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![scan_repeater $driver]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc scan_link_length {chain} {
  set length 0
  foreach launch [lrange $chain 0 end-1] capture [lrange $chain 1 end] {
    set length [expr {$length + [scan_distance $launch $capture]}]
  }
  return $length
}

# Reorders the links of every chain in the dict (chain index to its flops,
# as scan_chains gives it). Tolerance in ps.
proc restitch_scan_chains {chains {tolerance 5}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set synchronizer {sync\.stage[12]_q}
  set links 0
  set before 0
  set after 0
  set instances [llength [[ord::get_db_block] getInsts]]

  dict for {chain members} $chains {
    set ports {}
    foreach inst $members {
      if {[regexp $synchronizer [$inst getName]]} {
        error "restitch_scan_chains: chain $chain holds the synchronizer flop [$inst getName]"
      }
      lappend ports [[lindex [scan_clock_nets [[$inst findITerm CLK] getNet]] 0] getName]
    }
    if {[llength [lsort -unique $ports]] != 1} {
      error "restitch_scan_chains: chain $chain has flops of the clocks [lsort -unique $ports]"
    }
    if {[llength $members] < 4} {
      continue
    }

    set head [lindex $members 0]
    set tail [lindex $members end]
    set order [concat [list $head] [scan_leaf_order $head [lrange $members 1 end-1] $tolerance] [list $tail]]
    if {[llength $order] != [llength $members]} {
      error "restitch_scan_chains: chain $chain lost flops"
    }
    set before [expr {$before + [scan_link_length $members]}]
    set after  [expr {$after + [scan_link_length $order]}]

    foreach inst [lrange $members 1 end] {
      set si [$inst findITerm SI]
      set old [$si getNet]
      $si disconnect
      scan_remove_dangling $old
    }
    foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
      [$capture findITerm SI] connect [[$launch findITerm QN] getNet]
      incr links
    }
  }

  set removed [expr {$instances - [llength [[ord::get_db_block] getInsts]]}]
  puts [format "restitch_scan_chains: %d chains, %d links, scan wire %.0f um before and %.0f um after, %d repeaters removed" \
    [dict size $chains] $links [expr {$before / double($dbu)}] [expr {$after / double($dbu)}] $removed]
}
