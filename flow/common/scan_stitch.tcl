# ---------------------------------------------------------------------------
# scan_stitch.tcl: chains stitched by location, one clock a chain
# ---------------------------------------------------------------------------
# The chains are the level's scan_in bits that no lane takes. The scan flops
# of each clock are cut into stripes of equal count, west to east, one
# stripe a chain, and the chains take them in the order of their scan_in
# pins. Within a stripe a chain runs north through the west half and back
# south through the east half, and it starts and ends at the stripe's flops
# nearest its scan_in and scan_out pins, to keep the port paths short.
# ASAP7's SDFH has only QN, so the chains invert.
set max_chain_length 1000

# ---------------------------------------------------------------------------
# Chains and clocks
# ---------------------------------------------------------------------------
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a clock pin, through buffers, inverters and gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    continue
  }
  lappend chains $chain
}
set chains [lsort -integer $chains]

# The top's last chain takes the ring_clk flops, every other one core_clk.
if {$level eq "scu_top"} {
  set chain_clocks [dict create ring_clk [list [lindex $chains end]] core_clk [lrange $chains 0 end-1]]
} else {
  set chain_clocks [dict create core_clk $chains]
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $chain_clocks $clock]} {
    error "scan_stitch: [$inst getName] is clocked by '$clock', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $x $y $inst]
}

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------
proc pin_x {name} {
  set bterm [$::block findBTerm $name]
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc pin_centre {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest {members point} {
  lassign $point px py
  set best 0
  set best_distance inf
  set index 0
  foreach member $members {
    lassign $member x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

set order [dict create]
dict for {clock members} $flops {
  set clock_chains [lsort -command {apply {{a b} {
    expr {[pin_x "scan_in\[$a\]"] - [pin_x "scan_in\[$b\]"]}
  }}} [dict get $chain_clocks $clock]]
  set members [lsort -integer -index 0 $members]
  set count [llength $clock_chains]
  set total [llength $members]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last  [expr {($k + 1) * $total / $count - 1}]
    set stripe [lrange $members $first $last]
    set half [expr {[llength $stripe] / 2}]
    set north [lsort -integer -increasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
    set chain [lindex $clock_chains $k]
    set path  [concat $north $south]

    set first [nearest $path [pin_centre "scan_in\[$chain\]"]]
    set head  [lindex $path $first]
    set path  [lreplace $path $first $first]
    set last  [nearest $path [pin_centre "scan_out\[$chain\]"]]
    set tail  [lindex $path $last]
    set path  [lreplace $path $last $last]
    dict set order $chain [concat [list $head] $path [list $tail]]
  }
}

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------
proc output_net {inst chain index} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_chain${chain}_$index"]
    $iterm connect $net
  }
  return $net
}

set report [open $stage_dir/chains.txt w]
set longest 0
dict for {chain members} $order {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set index 0
  foreach member $members {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $net
    set net [output_net $inst $chain $index]
    incr index
  }

  # The RTL ties the scan outputs low; the tie goes once the chain drives them.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    set driver [driver_of $tied]
    if {$driver ne "NULL" && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }

  set clock [lindex [dict keys [dict filter $chain_clocks script {clock list} {expr {$chain in $list}}]] 0]
  puts $report [format "chain %3d  %-9s %5d flops" $chain $clock [llength $members]]
  set longest [expr {max($longest, [llength $members])}]
}
close $report

puts "scan_stitch: [dict size $order] chains, longest $longest flops"
if {$longest > $max_chain_length} {
  puts "scan_stitch: the longest chain exceeds $max_chain_length flops"
}
