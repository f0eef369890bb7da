# ---------------------------------------------------------------------------
# grt.tcl: top global routing and repair on routed estimates
# ---------------------------------------------------------------------------
source flow/common/setup.tcl
source flow/scu_top/margins.tcl

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------
# M2 and M3 carry most pin access in the spine, so they keep more room in
# hand than the upper layers. M7 carries the ring and long buses over lanes.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

# The scan ports stand on the south edge, and their wires run about 195 um
# on M7 over a south lane, where no top cell can stand, to their buffers in
# the spine. On neighbouring tracks their coupling raised the slew at the
# far buffer's input to 0.40 ns in sign-off's extraction, over the kit's
# 0.32 ns; alone on a track they read 0.30 ns. They get twice the width
# and spacing on M7.
create_ndr -name port_over_lane -width {M7 *2} -spacing {M7 *2}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  assign_ndr -ndr port_over_lane -net [get_full_name [get_nets -of_objects $port]]
}

global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $::scu_setup_margin
repair_timing -hold -hold_margin 10

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repair.rpt

repair_antennas -iterations 5 -ratio_margin 30
check_antennas -report_file $stage_dir/antennas.txt
check_placement -verbose

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
source flow/common/stage_reports.tcl

write_db $stage_dir/grt.odb
