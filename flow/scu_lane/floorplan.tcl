# ---------------------------------------------------------------------------
# floorplan.tcl: lane outline, SRAMs, pins, taps and scan flops
# ---------------------------------------------------------------------------
source flow/common/setup.tcl
source flow/common/floorplan_procs.tcl

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The core holds the synthesized cells and macros at 52% utilization. The
# lane is 16 um wider than tall: four lanes a row, three 10 um channels and
# a 40 um spine then give a 2:1 block.
set utilization  0.52
set aspect_extra 16.0
set core_margin  1.08

lassign [design_area] cell_area macro_area
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [snap_rows [expr {(sqrt($aspect_extra ** 2 + 4 * $core_area) - $aspect_extra) / 2}]]
set width  [snap_sites [expr {$core_area / $height}]]

set die_width  [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal [join $routing_layers -]

set synthesized [expr {($cell_area + $macro_area) / ($width * $height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" $cell_area $macro_area $width $height]

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
# Every macro stands upright with its M4 pin edge vertical. The two banks of
# each value table, and the low and middle weight tables, face each other
# (MY west, R0 east) across a 9 um channel for the bank mux and read
# registers. The four pairs fill the band along the north edge, away from
# the spine: value tables A, B and C, then the weights. The high weight
# table and the two row-index banks stand at the ends of the spine side,
# pins inward, weights east beside their pair and rows west beside the
# pair scanner's value reads.
set value_master  fakeram_256x128
set row_master    fakeram7_256x32
set channel       9.0

set core   [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

set pairs {
  {{^g_bank\[0\]\.g_table\[0\]\.u_value\.u_macro$} {^g_bank\[1\]\.g_table\[0\]\.u_value\.u_macro$}}
  {{^g_bank\[0\]\.g_table\[1\]\.u_value\.u_macro$} {^g_bank\[1\]\.g_table\[1\]\.u_value\.u_macro$}}
  {{^g_bank\[0\]\.g_table\[2\]\.u_value\.u_macro$} {^g_bank\[1\]\.g_table\[2\]\.u_value\.u_macro$}}
  {{^g_weight\[0\]\.u_weight\.u_macro$}            {^g_weight\[1\]\.u_weight\.u_macro$}}
}

set value_width  [master_width $value_master]
set value_height [master_height $value_master]
set pair_width   [expr {2 * $value_width + $channel}]
set pair_gap     [expr {($width - 4 * $pair_width) / 5.0}]
set band_y       [expr {$core_y + [snap_rows [expr {$height - $value_height}] floor]}]

set pair_x [expr {$core_x + $pair_gap}]
foreach pair $pairs {
  lassign $pair west_pattern east_pattern
  set west_x [expr {$core_x + [snap_sites [expr {$pair_x - $core_x}]]}]
  set east_x [expr {$core_x + [snap_sites [expr {$pair_x + $value_width + $channel - $core_x}]]}]
  place_macro -macro_name [find_macro $value_master $west_pattern] -location [list $west_x $band_y] -orientation MY
  place_macro -macro_name [find_macro $value_master $east_pattern] -location [list $east_x $band_y] -orientation R0
  set pair_x [expr {$pair_x + $pair_width + $pair_gap}]
}

set row_height_um [master_height $row_master]
set row_upper_y   [expr {$core_y + [snap_rows $row_height_um ceil]}]
place_macro -macro_name [find_macro $row_master {^g_bank\[0\]\.u_row\.u_macro$}] \
  -location [list $core_x $core_y] -orientation MY
place_macro -macro_name [find_macro $row_master {^g_bank\[1\]\.u_row\.u_macro$}] \
  -location [list $core_x $row_upper_y] -orientation MY

set high_x [expr {$core_x + [snap_sites [expr {$width - $value_width}] floor]}]
place_macro -macro_name [find_macro $value_master {^g_weight\[2\]\.u_weight\.u_macro$}] \
  -location [list $high_x $core_y] -orientation R0

fix_macros

# ---------------------------------------------------------------------------
# Rows, halos and taps
# ---------------------------------------------------------------------------
# A 1.08 um halo leaves 6.8 um of rows in each pin channel. Gaps under 5 um
# between macros, or between a macro and the core edge, get a placement
# blockage, because cells there could reach no pin.
set halo   1.08
set sliver 5.0

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo
block_slivers $sliver

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# All signal pins are on the south edge, which faces the spine. Lanes south
# of the spine are mirrored (MX), so the same edge faces it there too. The
# stretches under the corner macros stay free.
set row_bank [find_macro $row_master {^g_bank\[0\]\.u_row\.u_macro$}]
set high     [find_macro $value_master {^g_weight\[2\]\.u_weight\.u_macro$}]
set pins_from [expr {[[[$block findInst $row_bank] getBBox] xMax] / double($dbu) + $halo}]
set pins_to   [expr {[[[$block findInst $high] getBBox] xMin] / double($dbu) - $halo}]

place_pins -hor_layers M4 -ver_layers M5 \
  -exclude left:* -exclude right:* -exclude top:* \
  -exclude bottom:0-$pins_from -exclude bottom:$pins_to-$die_width

# ---------------------------------------------------------------------------
# Scan flops and checks
# ---------------------------------------------------------------------------
source flow/common/scan_replace.tcl
source flow/common/check_macros.tcl

report_floorplan_utilization $stage_dir/utilization.txt $utilization $synthesized
write_settings $stage_dir/settings.json [dict create \
  level $level utilization_target $utilization utilization_synth $synthesized \
  channel_um $channel halo_um $halo \
  sliver_um $sliver routing_layers $routing_layers]
write_db $stage_dir/floorplan.odb
