# ---------------------------------------------------------------------------
# scu_lane.capture.sdc: lane partition, scan capture mode
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan shifting is off while the chains capture. The layout flow leaves
# scan_en free, so that the shift paths get hold repair.
if {![info exists ::scu_scan_controls_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/scu_common.sdc

# The SRAM views are typical-only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# ---------------------------------------------------------------------------
# Down bus and up bus (core_clk)
# ---------------------------------------------------------------------------
# Every lane port has a register on both sides, so a lane boundary costs one
# cycle and shares no budget. The lane keeps 350 ps for the wire between its
# pin and its port register; the top's register gets 650 ps, because the
# long wires lie in the spine and the channels. lane_id is tied at the top,
# but as a port it takes the same budget.
set core_edge [at_mean_arrival core_clk]
set down_bus  [get_ports {core_rst_n lane_id* dn_*}]
set up_bus    [get_ports up_*]

set_input_delay  {*}$core_edge -max 650 $down_bus
set_input_delay  {*}$core_edge -min 0   $down_bus
set_output_delay {*}$core_edge -max 650 $up_bus
set_output_delay {*}$core_edge -min 0   $up_bus

# ---------------------------------------------------------------------------
# Scan (core_clk)
# ---------------------------------------------------------------------------
# The scan ports take the bus budget as well. scan_in reaches only the SI pin
# of its chain's first flop and scan_out only the last flop's QN, both
# stitched next to the port edge.
set scan_inputs  [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]

set_input_delay  {*}$core_edge -max 650 $scan_inputs
set_input_delay  {*}$core_edge -min 0   $scan_inputs
set_output_delay {*}$core_edge -max 650 $scan_outputs
set_output_delay {*}$core_edge -min 0   $scan_outputs
