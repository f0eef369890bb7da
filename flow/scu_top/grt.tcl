# ---------------------------------------------------------------------------
# grt.tcl: top global routing and repair on routed estimates
# ---------------------------------------------------------------------------
source flow/common/setup.tcl

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------
# M2 and M3 carry most pin access in the spine, so they keep more room in
# hand than the upper layers. M7 carries the ring and long buses over lanes.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

global_route -congestion_report_file $stage_dir/congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin 5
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
