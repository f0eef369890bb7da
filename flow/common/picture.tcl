# ---------------------------------------------------------------------------
# picture.tcl: layout picture of a placed DEF
# ---------------------------------------------------------------------------
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEF_FILES) $env(MACRO_LEF_FILES) $env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $env(DEF)

# The supply straps would hide the cells.
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# About 1,000 pixels across, whatever the level's size.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {max([$die dx], [$die dy]) / 1000.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
save_image -resolution $resolution $env(IMAGE)

# At that scale the top's cells vanish, so the spine gets a strip of its own
# at 0.15 um a pixel.
set south 0
set north [$die yMax]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "scu_lane"} {
    set box [$inst getBBox]
    if {[$box yMax] < [$die yMax] / 2} {
      set south [expr {max($south, [$box yMax])}]
    } else {
      set north [expr {min($north, [$box yMin])}]
    }
  }
}
if {$south > 0} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  save_image -resolution 0.15 \
    -area [list 0 [expr {double($south) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double($north) / $dbu}]] \
    [file rootname $env(IMAGE)]_spine.png
}
