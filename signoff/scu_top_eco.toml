# ---------------------------------------------------------------------------
# scu_top_eco.toml: sign-off configuration of the top's ECO revision
# ---------------------------------------------------------------------------
include = "signoff/scu_top.limits.toml"
design  = "$eco/eco_rtl/scu_top.json"

# Folders of the routed base, the ECO and the lane; a saved copy may be
# named with -D. make writes the patched RTL and its design description
# into the ECO's folder (make eco-rtl).
[vars]
base = "build/flow/scu_top"
eco  = "build/flow/scu_top_eco"
lane = "build/flow/scu_lane"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
# The test modes keep the base's constraints, whose 10 ns clocks leave every
# port budget ample.
[[mode]]
name = "func"
sdc  = ["constraints/scu_top_eco.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/scu_top.shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/scu_top.capture.sdc"]

# ---------------------------------------------------------------------------
# Port budgets of the ECO revision
# ---------------------------------------------------------------------------
# The locked base entries for tr_* and in_* match these ports first, so
# sign-off holds the SDC to 550 ps and 400 ps there. The ECO's own 650 ps
# and 500 ps are measured by make check-eco.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "tr_*"
modes     = ["func"]
input_ns  = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "in_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# The patched RTL's netlist is the reference (make synth-eco).
[files]
synth = "$eco/synth/scu_top.v"
def   = "$eco/final/scu_top.def"
gds   = "$eco/final/scu_top.gds"

# The clock tree and the outline stay as the routed base left them. Ingest
# pins move, cells are added, resized, moved and removed on the port paths,
# and the RTL patches change the logic, so placement, pins, the netlist and
# the logic are not frozen. sent_q takes the cell, place and clock pin of
# done_q, which its patch makes unneeded, so that sink changes its name
# alone.
[frozen]
start  = "$base/final/scu_top.def"
keep   = ["ports", "clock_tree", "outline"]
except = ["u_reduce.sent_q$_SDFF_PP0_", "u_reduce.done_q$_SDFF_PP0_"]
reason = "the ECO moves the ingest pins to the south edge, applies the RTL patches of eco/ and repairs the port paths on the routed base"

[[macro]]
name  = "scu_lane"
lef   = "$lane/views/scu_lane.lef"
gds   = "$lane/final/scu_lane.gds"
lib   = { slow = "$lane/views/scu_lane_ss.lib", typical = "$lane/views/scu_lane_tt.lib", fast = "$lane/views/scu_lane_ff.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["in_*_tdata[51]", "in_*_tdata[52]", "in_*_tdata[53]", "in_*_tdata[54]", "in_*_tdata[55]",
          "in_*_tdata[56]", "in_*_tdata[57]", "in_*_tdata[58]", "in_*_tdata[59]"]
reason = "bits 51 to 59 of an ingest beat are ignored (interface description, section 2.1)"

# ---------------------------------------------------------------------------
# Coverage
# ---------------------------------------------------------------------------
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
# As for the base revision (specification, section 7.1).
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

[[crossing]]
scheme = "other"
modes  = ["capture"]
from   = ["core_rst_n", "ring_rst_n"]
reason = "reset synchronizers bypassed by test_mode; the tester holds the reset pins steady through capture"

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
