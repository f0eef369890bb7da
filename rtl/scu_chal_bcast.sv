// ---------------------------------------------------------------------------
// scu_chal_bcast.sv: challenge port register and broadcast
// ---------------------------------------------------------------------------
module scu_chal_bcast
  import scu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  // Transcript challenge port
  input  logic [123:0] tr_chal_tdata,
  input  logic         tr_chal_tvalid,
  output logic         tr_chal_tready,

  // Round tracking
  input  logic         round_open,
  input  logic         round_is_lane,
  output logic         challenge_taken,

  // Broadcast
  output logic         lane_chal_valid,
  output logic [123:0] lane_chal_data,
  output logic         finish_chal_valid,
  output logic [123:0] finish_chal_data
);

  logic         ready_q;
  logic         accept;
  logic         port_lane_q;
  logic         port_finish_q;
  logic [123:0] port_data_q;

  // The port takes a challenge in every cycle and drops those that arrive
  // while no round is open, because a stale one may follow a core reset.
  assign tr_chal_tready  = ready_q & port_rst_n;
  assign accept          = tr_chal_tvalid & tr_chal_tready;
  assign challenge_taken = accept & round_open;

  // The ready flop follows the east port copy of the reset, so
  // tr_chal_tready rises at the edge at which the register tree releases and
  // the first challenge it takes meets registers out of reset.
  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  // Port register at the east edge. The data register loads in every cycle,
  // so no enable fans out from the valid pin.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      port_lane_q   <= 1'b0;
      port_finish_q <= 1'b0;
      port_data_q   <= 124'd0;
    end else begin
      port_lane_q   <= challenge_taken & round_is_lane;
      port_finish_q <= challenge_taken & ~round_is_lane;
      port_data_q   <= tr_chal_tdata;
    end
  end

  // Limbs equal to p are taken as 0
  logic [123:0] canonical;

  for (genvar limb = 0; limb < 4; limb++) begin : g_limb
    assign canonical[31*limb +: 31] = (port_data_q[31*limb +: 31] == M31_P) ? 31'd0 : port_data_q[31*limb +: 31];
  end

  // Mid-spine stage
  logic         mid_lane_q;
  logic         mid_finish_q;
  logic [123:0] mid_data_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mid_lane_q   <= 1'b0;
      mid_finish_q <= 1'b0;
    end else begin
      mid_lane_q   <= port_lane_q;
      mid_finish_q <= port_finish_q;
    end
  end

  logic mid_clock;

  scu_clock_gate u_gate_mid (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (port_lane_q || port_finish_q),
    .test_enable (scan_en),
    .gated_clk   (mid_clock)
  );

  always_ff @(posedge mid_clock) begin
    if (!core_rst_n) begin
      mid_data_q <= 124'd0;
    end else begin
      mid_data_q <= canonical;
    end
  end

  assign lane_chal_valid   = mid_lane_q;
  assign lane_chal_data    = mid_data_q;
  assign finish_chal_valid = mid_finish_q;
  assign finish_chal_data  = mid_data_q;

endmodule
