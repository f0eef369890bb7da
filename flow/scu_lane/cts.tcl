# ---------------------------------------------------------------------------
# cts.tcl: lane clock tree and timing repair
# ---------------------------------------------------------------------------
source flow/common/setup.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The SRAM clock pins are ordinary sinks, balanced with the registers that
# feed them. Hung on their own buffers after the tree, they arrived up to
# 50 ps late, and the lane's skew rose to 68 ps.
clock_tree_synthesis \
  -root_buf  BUFx12f_ASAP7_75t_L \
  -buf_list  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_slew  55 \
  -max_skew  30

# ---------------------------------------------------------------------------
# Constraints behind the tree
# ---------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which the constraints
# take from the built tree once they are read again.
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Scan chains by clock leaf
# ---------------------------------------------------------------------------
# The chains were stitched by location before the tree existed, so most
# links joined two leaves and needed hold buffers. They are reordered by
# leaf before any repair, since the new links load the flops' QN nets.
source flow/common/scan_restitch.tcl
estimate_parasitics -placement
restitch_scan_chains [scan_chains]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Hold keeps 10 ps in hand, because flat timing across the levels read hold
# inside a block up to 6 ps worse than the block alone.
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
estimate_parasitics -placement
source flow/common/stage_reports.tcl

write_db      $stage_dir/cts.odb
write_def     $stage_dir/cts.def
write_verilog $stage_dir/cts.v
