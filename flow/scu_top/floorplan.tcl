# ---------------------------------------------------------------------------
# floorplan.tcl: block outline, lanes, spine regions, pins and scan
# ---------------------------------------------------------------------------
source flow/common/setup.tcl
source flow/common/floorplan_procs.tcl

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# Four lanes a row with 10 um channels between them, and the spine between
# the rows. Every long top wire inside the spine runs east-west on M2, M4
# and M6, so the spine's height sets its routing room: at 45 um (the height
# that lanes flush with both core edges leave) global routing overflowed by
# over 20,000 tracks there. The spine is therefore 90 um high, and the 2:1
# die leaves an end column of top cells west and east of the lane rows.
# Lanes stand on a 0.432 um grid, a multiple of both the site and the M5
# track pitch, so that their pins meet the top's tracks.
set lane_master  scu_lane
set channel      10.0
set lane_grid    0.432
set aspect       2.0
set spine_target 90.0

set lane_width  [master_width $lane_master]
set lane_height [master_height $lane_master]
set lane_pitch  [snap_to [expr {$lane_width + $channel}] $lane_grid ceil]
set core_margin [snap_to 1.08 $lane_grid ceil]
set height      [snap_rows [expr {2 * $lane_height + $spine_target}]]
set die_height  [expr {$height + 2 * $core_margin}]
set die_width   [expr {$aspect * $die_height}]
set width       [snap_sites [expr {$die_width - 2 * $core_margin}] floor]
set die_width   [expr {$width + 2 * $core_margin}]
set lanes_width [expr {3 * $lane_pitch + $lane_width}]
set end_width   [snap_to [expr {($width - $lanes_width) / 2}] $lane_grid floor]
if {$end_width < 0} {
  error "floorplan: the lane rows are wider than the core"
}

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal [join $routing_layers -]

# The core snaps to whole rows, so the spine follows from the core as made.
set core        [$block getCoreArea]
set core_x      [expr {[$core xMin] / double($dbu)}]
set core_y      [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set spine       [expr {$core_top - $core_y - 2 * $lane_height}]
set spine_south [expr {$core_y + $lane_height}]
set spine_north [expr {$core_top - $lane_height}]
puts [format "floorplan: die %.2f x %.2f um, lanes %.2f x %.2f um, spine %.2f um, end columns %.2f um" \
  $die_width $die_height $lane_width $lane_height $spine $end_width]

# ---------------------------------------------------------------------------
# Lanes
# ---------------------------------------------------------------------------
# Lanes 0 to 3 form the north row west to east as placed (R0), lanes 4 to 7
# the south row mirrored (MX), so every lane's port edge faces the spine.
for {set column 0} {$column < 4} {incr column} {
  set x [format %.3f [expr {$core_x + $end_width + $column * $lane_pitch}]]
  place_macro -macro_name [find_macro $lane_master "^u_lane$column\$"] \
    -location [list $x [expr {$core_top - $lane_height}]] -orientation R0 -exact
  place_macro -macro_name [find_macro $lane_master "^u_lane[expr {$column + 4}]\$"] \
    -location [list $x $core_y] -orientation MX -exact
}
fix_macros

# ---------------------------------------------------------------------------
# Rows, channels and taps
# ---------------------------------------------------------------------------
# The channels between lanes carry wires only: a horizontal halo as wide as
# a channel leaves no rows in them, and the spine keeps its rows up to
# 1.08 um from each lane.
set halo 1.08

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [expr {$lane_pitch - $lane_width}] -halo_width_y $halo

# ---------------------------------------------------------------------------
# Spine regions
# ---------------------------------------------------------------------------
# The west end of the spine is kept for the ECO's register slice and its
# spare flops: a fence that no cell of the base design joins. The
# merger's skid registers sit just east of it, beside the ingest pins, and
# the transcript's port registers at the east end, beside their pins, since
# the final budget leaves 350 ps from pin to register.
set spare_width 20.0
set port_width  15.0

set spare_east [expr {$core_x + $spare_width}]
set spares [odb::dbRegion_create $block eco_spares]
$spares setRegionType EXCLUSIVE
odb::dbBox_create $spares \
  [expr {round($core_x * $dbu)}] [expr {round(($spine_south + $halo) * $dbu)}] \
  [expr {round($spare_east * $dbu)}] [expr {round(($spine_north - $halo) * $dbu)}]
odb::dbGroup_create $spares eco_spares

proc port_region {name west east patterns} {
  set region [odb::dbRegion_create $::block $name]
  odb::dbBox_create $region \
    [expr {round($west * $::dbu)}] [expr {round(($::spine_south + $::halo) * $::dbu)}] \
    [expr {round($east * $::dbu)}] [expr {round(($::spine_north - $::halo) * $::dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$::block getInsts] {
    set path [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $path]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "port_region: $name matches no instance"
  }
  puts "port_region: $name holds $members registers"
}

port_region ingest_ports $spare_east [expr {$spare_east + $port_width}] {
  {^u_ingest\..*u_buffer\.}
}
# The reducer's closed_q joins the transcript's port registers, because
# tr_eval_tready reaches it through the round handshake in the same cycle.
port_region transcript_ports [expr {$core_right - $port_width}] $core_right {
  {^u_chal_bcast\.(port_|ready_q)}
  {^u_reduce\.(out_|closed_q)}
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Ingest and the core clock and reset on the west edge, transcript on the
# east edge, both within the spine's height. Ring pins on the north edge
# above the west end column, where their port buffers stand beside them: over
# a lane, 200 um of unbuffered M7 broke the slew limit at the spine. Test pins on
# the south edge, where the lanes' chains end.
set spine_low  [expr {$spine_south + $halo}]
set spine_high [expr {$spine_north - $halo}]
set north_from $core_x
set north_to   [expr {$core_x + $end_width}]

# The top's own chains (scan_in pins that no lane takes) get their pins in
# pairs, spread evenly under the spine's length, so that the stitch can end
# each chain above its pins. They are placed after the others, in place of
# the pin placer's, because the pin placer moves pins placed before it.
set top_chains {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend top_chains $chain
    }
  }
}
set top_chains [lsort -integer $top_chains]
set_io_pin_constraint -region left:$spine_low-$spine_high \
  -pin_names [concat [get_ports in_*] [get_ports {core_clk core_rst_n}]]
set_io_pin_constraint -region right:$spine_low-$spine_high -pin_names [get_ports tr_*]
set_io_pin_constraint -region top:$north_from-$north_to -pin_names [get_ports ring_*]
set test_pins {}
foreach port [get_ports {test_mode scan_en scan_in* scan_out*}] {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} [get_name $port] -> direction chain] || $chain ni $top_chains} {
    lappend test_pins $port
  }
}
set_io_pin_constraint -region bottom:* -pin_names $test_pins
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# A pin that would land on one that the pin placer put down moves east by
# whole lane-grid steps until it is clear.
set taken {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    if {[$box yMin] == 0} {
      lappend taken [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
}
proc clear_of {x taken} {
  foreach other [lsort -real $taken] {
    if {abs($other - $x) < 0.3} {
      set x [expr {$x + $::lane_grid}]
    }
  }
  return $x
}

set pin_pitch  [expr {($core_right - $spare_east) / [llength $top_chains]}]
set pin_offset 1.0
set index 0
foreach chain $top_chains {
  foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    foreach pin [[$block findBTerm $name] getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
  set x [clear_of [expr {$spare_east + ($index + 0.5) * $pin_pitch}] $taken]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list $x 0] \
    -pin_size {0.024 0.084} -force_to_die_boundary
  lappend taken $x
  set x [clear_of [expr {$x + $pin_offset}] $taken]
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list $x 0] \
    -pin_size {0.024 0.084} -force_to_die_boundary
  lappend taken $x
  incr index
}

# ---------------------------------------------------------------------------
# Scan flops and checks
# ---------------------------------------------------------------------------
source flow/common/scan_replace.tcl
source flow/common/check_macros.tcl

write_settings $stage_dir/settings.json [dict create \
  level $level aspect $aspect channel_um [expr {$lane_pitch - $lane_width}] halo_um $halo spine_um $spine end_um $end_width \
  spare_um $spare_width routing_layers $routing_layers]
write_db $stage_dir/floorplan.odb
