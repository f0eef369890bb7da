# ---------------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of one level
# ---------------------------------------------------------------------------
# Words: LEVEL OUT_DIR SDC. Library, LEF and source lists come from the
# environment that the Makefile exports.

lassign $argv level out_dir sdc
file mkdir $out_dir

set_thread_count 4

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# Standard cells come first, because the first library sets the units (ps, fF).
foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $env(MACRO_LIB_FILES) {
  read_liberty $lib
}
if {[info exists env(BLOCK_LIB_FILES)]} {
  foreach lib $env(BLOCK_LIB_FILES) {
    read_liberty $lib
  }
}
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEF_FILES) {
  read_lef $lef
}

# ---------------------------------------------------------------------------
# Cell choice
# ---------------------------------------------------------------------------
# Every flop must be a DFFHQN, so that layout can swap it for its SDFH twin.
# DFFHQx4 and the falling-edge flops have no such twin, the set/reset flop
# has none at all, and latches have no place in this design. Scan flops and
# clock gates come from layout and from the RTL's own wrappers. The smallest
# drive strengths are barred as in the platform, to ease pin access.
set_dont_use {
  DFFHQx4_*  DFFLQ*  DFFASRHQN*  DHLx*  DLLx*
  SDF*
  *x1p*_ASAP7*  *xp*_ASAP7*
}

# ---------------------------------------------------------------------------
# Registers and hierarchy
# ---------------------------------------------------------------------------
# Registers pair by name with the RTL and store the source value, never its
# complement, so that eqcheck and the sign-off register check line up.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $level {*}$env(RTL_FILES)

# A hardened lane is a black box at the top, timed by its own view.
if {[info exists env(BLACKBOX_MODULES)]} {
  foreach module $env(BLACKBOX_MODULES) {
    read_rtl -blackbox $module
  }
}

# ---------------------------------------------------------------------------
# Constraints and build
# ---------------------------------------------------------------------------
read_sdc -read_dir /opt/signoff $sdc

# The reset synchronizers' test multiplexers stay cells of their own. Merged
# into the logic that reads them, they would let the reset pins reach the
# ports in the functional mode, whose case analysis no longer cuts them.
if {$level eq "scu_top"} {
  set_dont_touch [get_nets {u_core_reset.port_rst_n u_core_reset.logic_rst_n u_ring_reset.logic_rst_n}]
}

synthesize -stages $out_dir/stages

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
write_netlist $out_dir/$level.v
report_results              > $out_dir/results.txt
report_cell_usage -flat     > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/checks.txt
write_register_record $out_dir/registers.tsv
