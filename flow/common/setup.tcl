# ---------------------------------------------------------------------------
# setup.tcl: libraries, design and constraints of one stage
# ---------------------------------------------------------------------------
set level     $env(LEVEL)
set stage_dir $env(STAGE_DIR)
set previous  $env(PREVIOUS)
file mkdir $stage_dir

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# Standard cells come first, because the first library sets the units (ps, fF).
set corner_libs [expr {[info exists env(CORNER_LIB_FILES)] ? $env(CORNER_LIB_FILES) : $env(LIB_FILES)}]
foreach lib [concat $corner_libs $env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
if {$level eq "scu_top"} {
  read_liberty $env(LANE_LIB)
}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
if {[file extension $previous] eq ".odb"} {
  read_db $previous
} else {
  read_lef $env(TECH_LEF)
  foreach lef [concat $env(CELL_LEF_FILES) $env(MACRO_LEF_FILES)] {
    read_lef $lef
  }
  if {$level eq "scu_top"} {
    read_lef $env(LANE_LEF)
  }
  read_verilog $previous
  link_design $level
}

# ---------------------------------------------------------------------------
# Constraints and wires
# ---------------------------------------------------------------------------
# The flow times the functional mode with scan_en and test_mode free, so
# that shift paths get hold repair as well. Checks read each mode's own.
set sdc_mode [expr {[info exists env(SDC_MODE)] ? $env(SDC_MODE) : "flow"}]
if {[info exists env(SDC_FILE)]} {
  read_sdc $env(SDC_FILE)
} elseif {$sdc_mode eq "flow"} {
  set ::scu_scan_controls_free 1
  read_sdc constraints/$level.func.sdc
} else {
  read_sdc constraints/$level.$sdc_mode.sdc
}
source $env(PLATFORM_DIR)/setRC.tcl
set_dont_use $env(DONT_USE_CELLS)

set tech      [ord::get_db_tech]
set block     [ord::get_db_block]
set dbu       [$tech getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
# M1 carries the cell pins and rails. The lane routes up to M6 and the top
# up to M7; M8 and M9 are the top's supply mesh.
# A netlist gets its layers once the floorplan has made the tracks.
set routing_layers [dict get {scu_lane {M2 M6} scu_top {M2 M7}} $level]
if {[file extension $previous] eq ".odb"} {
  set_routing_layers -signal [join $routing_layers -]
}
