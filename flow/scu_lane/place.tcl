# ---------------------------------------------------------------------------
# place.tcl: lane placement, scan stitching and design repair
# ---------------------------------------------------------------------------
source flow/common/setup.tcl

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
# The cells take about a third of the room between the macros, so a target
# density of 0.6 keeps the datapath compact without crowding the channels.
set density 0.60

global_placement -timing_driven -density $density -skip_io

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
source flow/common/scan_stitch.tcl
global_placement -incremental -timing_driven -density $density -skip_io

# ---------------------------------------------------------------------------
# Repair and legal placement
# ---------------------------------------------------------------------------
# Every port gets a buffer of its own, so that the top's wire ends at one
# known input pin and each output has a known driver.
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
source flow/common/check_macros.tcl
source flow/common/check_supply.tcl

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
source flow/common/place_reports.tcl

write_db      $stage_dir/place.odb
write_def     $stage_dir/place.def
write_verilog $stage_dir/place.v
