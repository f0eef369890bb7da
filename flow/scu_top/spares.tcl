# ---------------------------------------------------------------------------
# spares.tcl: spare scan flops in the ECO region
# ---------------------------------------------------------------------------
# The ECO's register slice, if it is needed, takes these flops instead of new
# ones, so that the frozen clock tree and the chains already reach it: three
# ingest streams of 64 data bits, valid and last, rounded up to 72 each. They
# are made before the chains are stitched and the tree is built. Inputs are
# tied low, and scan_en drives their SE pins like every other scan flop.
set spare_count 216
set spare_tie_fanout 24

set region [$block findRegion eco_spares]
set group  [$block findGroup eco_spares]
set box    [lindex [$region getBoundaries] 0]
set clock  [[$block findBTerm core_clk] getNet]
set enable [[$block findBTerm scan_en] getNet]
set flop_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set tie_master  [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]

set width  [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set columns 8
set rows [expr {($spare_count + $columns - 1) / $columns}]

for {set index 0} {$index < $spare_count} {incr index} {
  if {$index % $spare_tie_fanout == 0} {
    set tie [odb::dbInst_create $block $tie_master "eco_spare_tie_[expr {$index / $spare_tie_fanout}]"]
    set tied [odb::dbNet_create $block "eco_spare_low_[expr {$index / $spare_tie_fanout}]"]
    [$tie findITerm L] connect $tied
    $group addInst $tie
  }
  set flop [odb::dbInst_create $block $flop_master "eco_spare_flop_$index"]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $enable
  [$flop findITerm D] connect $tied
  $group addInst $flop

  set column [expr {$index % $columns}]
  set row    [expr {$index / $columns}]
  foreach inst [list $flop $tie] {
    $inst setLocation \
      [expr {[$box xMin] + ($column * $width) / $columns}] \
      [expr {[$box yMin] + ($row * $height) / $rows}]
    $inst setPlacementStatus PLACED
  }
}
global_connect
puts "spares: $spare_count scan flops in [$region getName]"
