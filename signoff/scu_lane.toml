# ---------------------------------------------------------------------------
# scu_lane.toml: sign-off configuration of the lane partition
# ---------------------------------------------------------------------------
include = "signoff/scu_lane.limits.toml"
design  = "designs/scu_lane.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/scu_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/scu_lane.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/scu_lane.capture.sdc"]

# ---------------------------------------------------------------------------
# Port budgets of the partition
# ---------------------------------------------------------------------------
# Every lane port is registered on both sides, so the boundary shares no
# budget: 650 ps of each cycle lie outside the lane (specification, section 9).
# The test modes keep the same budget at their 10 ns clock.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[files]
synth = "build/flow/scu_lane/synth/scu_lane.v"
def   = "build/flow/scu_lane/final/scu_lane.def"
gds   = "build/flow/scu_lane/final/scu_lane.gds"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Scan flops are swapped and stitched in layout, and the RTL ties scan_out
# low, so the scan ports are compared in the functional mode only.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
