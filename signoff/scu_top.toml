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

# The lanes are hardened blocks. Without views, an early run gives each the
# ports of its RTL and no arcs.
[[macro]]
name  = "scu_lane"

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]
