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

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
# Bits 51 to 59 of an ingest beat carry no field in any beat kind, and the
# interface description says that they are ignored.
[[allow]]
what   = "unread_input"
names  = ["in_*_tdata[51]", "in_*_tdata[52]", "in_*_tdata[53]", "in_*_tdata[54]", "in_*_tdata[55]",
          "in_*_tdata[56]", "in_*_tdata[57]", "in_*_tdata[58]", "in_*_tdata[59]"]
reason = "bits 51 to 59 of an ingest beat are ignored (interface description, section 2.1)"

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
reason = "both defaults serve KIND_BASE_BASE, which no requester issues: scu_eval asks for EXT_EXT, BASE_EXT and BASE_PAIR, scu_bind for EXT_EXT and BASE_EXT, and scu_finish ties in_kind to EXT_EXT"

[[coverage.exclude]]
module = "scu_lane_ctrl"
text   = ["default: begin"]
reason = "state is assigned only the six values of state_t, so the two spare codes never occur"

# ---------------------------------------------------------------------------
# Crossings between the core and the register ring
# ---------------------------------------------------------------------------
# The specification, section 7.1: a start toggle from ring to core and a
# status toggle from core to ring, each through a two-flop synchronizer, with
# the data that they qualify held stable while the toggle is pending.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.toggle_q", "u_ring.start_toggle_q", "u_ring.status_seen_q"]
reason = "start request, status snapshot and its acknowledgement cross as toggles through scu_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.snapshot_q"]
to     = ["u_ring.pending_q", "u_ring.status_q"]
reason = "the status snapshot is held until the ring acknowledges it; the ring takes it when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.launch_size_q", "u_ring.launch_segment_q"]
to     = ["u_ctrl.size_q", "u_ctrl.number_q"]
reason = "the ring's copy of SEGMENT is held from the start request until the core echoes its toggle; the core takes it when the synchronized toggle differs from its own"

# In capture mode test_mode bypasses the reset synchronizers (specification,
# section 7.2), so each reset pin reaches its domain's reset copies and
# registers directly. The tester holds both pins steady through a capture.
[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["core_rst_n", "ring_rst_n"]
reason = "reset synchronizers bypassed by test_mode; the tester holds the reset pins steady through capture"

# Each reset pin drives its own domain's synchronizer and, as the reset
# state of the other domain, that domain's scu_sync (specification, section
# 7.2). In the test modes test_mode bypasses the synchronizers, so the pins
# reach the other domain's synchronizer directly.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
to     = ["u_core_reset.u_sync.stage1_q", "u_ring_reset.u_sync.stage1_q",
          "u_ring.u_core_reset_sync.stage1_q", "u_ctrl.u_ring_reset_sync.stage1_q"]
reason = "raw reset pins reach only reset synchronizers and the other domain's synchronizer of the reset state"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.u_sync.stage2_q", "u_ring_reset.u_sync.stage2_q"]
reason = "each domain's synchronized reset state crosses to the other domain through scu_sync"
