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

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------
# Branches that no input reaches. The rest of coverage/uncovered.txt stays
# listed.
[[coverage.exclude]]
module = "scu_m31_mul"
text   = ["end else if (both_full) begin"]
reason = "pair_carry is never all ones for any operand pair, so both_full never holds; tb/scu_m31_mul_carry.ys proves it on the RTL"

[[coverage.exclude]]
module = "scu_ext_mul"
text   = ["default: begin"]
reason = "both defaults serve KIND_BASE_BASE, which no requester issues: scu_eval asks for EXT_EXT, BASE_EXT and BASE_PAIR, and scu_bind for EXT_EXT and BASE_EXT"

[[coverage.exclude]]
module = "scu_lane_ctrl"
text   = ["default: begin"]
reason = "state is assigned only the six values of state_t, so the two spare codes never occur"
