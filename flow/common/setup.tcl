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
# From the clock tree on, stages load the slow corner for setup and the fast
# one for hold. The SRAM views are typical-only and serve both.
set two_corners [expr {[info exists env(TWO_CORNERS)] && $env(TWO_CORNERS)}]
if {$two_corners} {
  define_corners slow fast
  foreach lib [concat $env(LIB_FILES) $env(MACRO_LIB_FILES)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $env(LIB_FILES_FF) $env(MACRO_LIB_FILES)] {
    read_liberty -corner fast $lib
  }
  if {$level eq "scu_top"} {
    read_liberty -corner slow $env(LANE_LIB)
    read_liberty -corner fast $env(LANE_LIB_FF)
  }
} else {
  set corner_libs [expr {[info exists env(CORNER_LIB_FILES)] ? $env(CORNER_LIB_FILES) : $env(LIB_FILES)}]
  foreach lib [concat $corner_libs $env(MACRO_LIB_FILES)] {
    read_liberty $lib
  }
  if {$level eq "scu_top"} {
    read_liberty $env(LANE_LIB)
  }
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
# Behind a built tree the port budgets count from the mean clock arrival,
# and the clocks are propagated.
if {[info exists env(CLOCK_TREE)] && $env(CLOCK_TREE)} {
  set ::clock_tree_built 1
}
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
source tools/estimates.tcl
set_dont_use $env(DONT_USE_CELLS)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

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
