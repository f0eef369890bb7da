# ---------------------------------------------------------------------------
# scu_top.func.sdc: top level, functional mode
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name core_clk -period 1000  [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Test mode and scan shifting are off in this mode. The layout flow leaves
# scan_en and test_mode free, so that the shift paths and the reset pins'
# test-mode paths get hold repair as well; the setup of the paths that they
# open belongs to the 10 ns test modes (see Resets and Test below).
if {![info exists ::scu_scan_controls_free]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

source constraints/scu_common.sdc

# ---------------------------------------------------------------------------
# Ring and core crossings
# ---------------------------------------------------------------------------
# The clocks are asynchronous, and two kinds of path cross between them. A
# toggle or a reset state enters the first stage of a two-flop synchronizer
# in the other domain. A held word (launch size and segment number towards
# the core, the status snapshot towards the ring) is read only after its
# toggle has passed such a synchronizer, and stays unchanged until the
# toggle is echoed. Each of these paths is bounded to one core period from
# its launching register and has no hold check. Any other path between the
# clocks is timed as usual.
set ring_registers   [all_registers -clock ring_clk]
set core_registers   [all_registers -clock core_clk]
set core_sync_inputs [get_pins {u_ctrl.u_*_sync.stage1_q*/D}]
set ring_sync_inputs [get_pins {u_ring.u_*_sync.stage1_q*/D}]
set launch_words     [get_cells {u_ring.launch_size_q* u_ring.launch_segment_q*}]
set status_words     [get_cells u_ctrl.snapshot_q*]

# Synchronizer inputs and held words: one core period, no hold check
set_max_delay 1000 -ignore_clock_latency -from $ring_registers -to $core_sync_inputs
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to $ring_sync_inputs
set_max_delay 1000 -ignore_clock_latency -from $launch_words   -to $core_registers
set_max_delay 1000 -ignore_clock_latency -from $status_words   -to $ring_registers
set_false_path -hold -from $ring_registers -to $core_sync_inputs
set_false_path -hold -from $core_registers -to $ring_sync_inputs
set_false_path -hold -from $launch_words   -to $core_registers
set_false_path -hold -from $status_words   -to $ring_registers

set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------
# Both reset pins are asynchronous and enter only their two-flop
# synchronizers in this mode, so their paths are bounded to one core period
# and have no hold check.
set reset_pins [get_ports {core_rst_n ring_rst_n}]
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from $reset_pins -to [get_pins *_reset.u_sync.stage1_q*/D]
set_false_path -hold -from $reset_pins -to [get_pins *_reset.u_sync.stage1_q*/D]

# Past the synchronizers the pins reach the design only through the test
# multiplexers, whose select test_mode holds at 0 here. Synthesis builds
# each multiplexer of plain gates, which the case analysis does not cut,
# so these paths are cut at the multiplexers' outputs. Synthesis keeps
# their nets by name. The ring's synchronizer has no tree stage, so its
# two outputs are one net.
set core_reset_nets  [get_nets {u_core_reset.port_rst_n u_core_reset.logic_rst_n}]
set ring_reset_nets  [get_nets u_ring_reset.logic_rst_n]
set core_reset_muxes [get_pins -of_objects $core_reset_nets -filter "direction == output"]
set ring_reset_muxes [get_pins -of_objects $ring_reset_nets -filter "direction == output"]
# The layout flow keeps the hold check on these paths. In the test modes
# they carry the reset pins as synchronous inputs with a minimum input delay
# of 0 from the mean clock arrival, as here, so the flow's hold repair
# serves those modes too; their setup belongs to the 10 ns test clocks.
# Where a pin's path ends on the other domain's synchronizer, it is a
# crossing with no hold check, as in the test modes.
if {[info exists ::scu_scan_controls_free]} {
  set_false_path -setup -from [get_ports core_rst_n] -through $core_reset_muxes
  set_false_path -setup -from [get_ports ring_rst_n] -through $ring_reset_muxes
  set_false_path -hold  -from [get_ports ring_rst_n] -to $core_sync_inputs
  set_false_path -hold  -from [get_ports core_rst_n] -to $ring_sync_inputs
} else {
  set_false_path -from [get_ports core_rst_n] -through $core_reset_muxes
  set_false_path -from [get_ports ring_rst_n] -through $ring_reset_muxes
}

# ---------------------------------------------------------------------------
# Ingest, west edge (core_clk)
# ---------------------------------------------------------------------------
set ingest_inputs  [get_ports {in_*_tdata* in_*_tvalid in_*_tlast}]
set ingest_outputs [get_ports in_*_tready]

set_input_delay  {*}$core_edge -max 400 $ingest_inputs
set_input_delay  {*}$core_edge -min 0   $ingest_inputs
set_output_delay {*}$core_edge -max 400 $ingest_outputs
set_output_delay {*}$core_edge -min 0   $ingest_outputs

# ---------------------------------------------------------------------------
# Transcript, east edge (core_clk)
# ---------------------------------------------------------------------------
set transcript_inputs  [get_ports {tr_chal_tdata* tr_chal_tvalid tr_eval_tready}]
set transcript_outputs [get_ports {tr_chal_tready tr_eval_tdata* tr_eval_tvalid tr_eval_tlast}]

set_input_delay  {*}$core_edge -max 550 $transcript_inputs
set_input_delay  {*}$core_edge -min 0   $transcript_inputs
set_output_delay {*}$core_edge -max 550 $transcript_outputs
set_output_delay {*}$core_edge -min 0   $transcript_outputs

# ---------------------------------------------------------------------------
# Register ring, north edge (ring_clk)
# ---------------------------------------------------------------------------
set ring_inputs  [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]

set_input_delay  {*}$ring_edge -max 4000 $ring_inputs
set_input_delay  {*}$ring_edge -min 0    $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0    $ring_outputs

# ---------------------------------------------------------------------------
# Test, south edge
# ---------------------------------------------------------------------------
# The last chain holds the ring_clk flops of the top, every other chain
# core_clk flops, so the chain count comes from the port width.
set chains     [llength [get_ports {scan_in[*]}]]
set ring_chain [expr {$chains - 1}]

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_in  scan_in\[$chain\]
  lappend core_scan_out scan_out\[$chain\]
}
set core_scan_inputs  [get_ports $core_scan_in]
set core_scan_outputs [get_ports $core_scan_out]
set ring_scan_input   [get_ports scan_in\[$ring_chain\]]
set ring_scan_output  [get_ports scan_out\[$ring_chain\]]

# The scan ports take the 400 ps that the limits give test pins in this
# mode. The lane chains of the north row cross a south lane on M7, about
# 200 um with no room for a buffer, and missed a 500 ps budget by 23 ps.
set_input_delay  {*}$core_edge -max 400 $core_scan_inputs
set_input_delay  {*}$core_edge -min 0   $core_scan_inputs
set_output_delay {*}$core_edge -max 400 $core_scan_outputs
set_output_delay {*}$core_edge -min 0   $core_scan_outputs
set_input_delay  {*}$ring_edge -max 400 $ring_scan_input
set_input_delay  {*}$ring_edge -min 0   $ring_scan_input
set_output_delay {*}$ring_edge -max 400 $ring_scan_output
set_output_delay {*}$ring_edge -min 0   $ring_scan_output

# test_mode and scan_en change only between test phases, many cycles apart,
# so they start at the edge.
if {![info exists ::scu_scan_controls_free]} {
  set_input_delay {*}$core_edge 0 [get_ports {test_mode scan_en}]
}

# The flow leaves scan_en and test_mode free, yet scan_en switches only
# between shift and capture, whose clocks run at 10 ns, and test_mode only
# between test phases. So both are timed against a virtual 10 ns test clock,
# and the multicycle from that clock gives its tree to every scan flop,
# clock gate and lane the whole test cycle. The lanes' views need it,
# because their own scan_en trees take most of 1 ns. Hold stays at the
# launching edge.
if {[info exists ::scu_scan_controls_free]} {
  create_clock -name scan_clk -period 10000
  set_input_delay -clock scan_clk 0 [get_ports {scan_en test_mode}]
  set_multicycle_path -setup 10 -from [get_clocks scan_clk] -to [get_clocks core_clk]
  set_multicycle_path -hold  9  -from [get_clocks scan_clk] -to [get_clocks core_clk]
}
