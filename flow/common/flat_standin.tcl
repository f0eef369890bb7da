# ---------------------------------------------------------------------------
# flat_standin.tcl: placed netlist and estimated SPEF of a level
# ---------------------------------------------------------------------------
# The layout database cannot be read here, so the level comes from its
# placed DEF. The slow and fast SPEF are the same estimate, because the kit
# has one set of wire parasitics.
set level   $env(LEVEL)
set out_dir $env(STANDIN_DIR)
file mkdir $out_dir/layout $out_dir/parasitics

# ---------------------------------------------------------------------------
# Libraries and layout
# ---------------------------------------------------------------------------
read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEF_FILES) $env(MACRO_LEF_FILES)] {
  read_lef $lef
}
foreach lib [concat $env(LIB_FILES) $env(MACRO_LIB_FILES)] {
  read_liberty $lib
}
if {$level eq "scu_top"} {
  read_lef $env(LANE_LEF)
  read_liberty $env(LANE_LIB)
}
read_def $env(PLACED_DEF)

# ---------------------------------------------------------------------------
# Wires
# ---------------------------------------------------------------------------
source $env(PLATFORM_DIR)/setRC.tcl
set routing_layers [dict get {scu_lane {M2 M6} scu_top {M2 M7}} $level]
set_routing_layers -signal [join $routing_layers -]
estimate_parasitics -placement -spef_file $out_dir/parasitics/SS.spef

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------
# Tap cells have no timing view and no pins, so they stay out of the netlist.
write_verilog -remove_cells {TAPCELL_*} $out_dir/layout/final.v
file copy -force $out_dir/parasitics/SS.spef $out_dir/parasitics/FF.spef
