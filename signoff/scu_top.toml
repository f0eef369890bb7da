# ---------------------------------------------------------------------------
# scu_top.toml: sign-off configuration of the top level
# ---------------------------------------------------------------------------
include = "signoff/scu_top.limits.toml"
design  = "designs/scu_top.json"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/scu_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/scu_top.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/scu_top.capture.sdc"]

# Test and reset pins in the functional mode, and every port in the test
# modes, where the tester's 10 ns clock leaves the interface budgets ample.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[files]
synth = "build/flow/scu_top/synth/scu_top.v"
def   = "build/flow/scu_top/final/scu_top.def"
gds   = "build/flow/scu_top/final/scu_top.gds"

# The lanes are hardened blocks, timed by the routed lane's views. Without
# them, an early run gives each the ports of its RTL and no arcs.
[[macro]]
name  = "scu_lane"
lef   = "build/flow/scu_lane/views/scu_lane.lef"
gds   = "build/flow/scu_lane/final/scu_lane.gds"
lib   = { slow = "build/flow/scu_lane/views/scu_lane_ss.lib", typical = "build/flow/scu_lane/views/scu_lane_tt.lib", fast = "build/flow/scu_lane/views/scu_lane_ff.lib" }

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
