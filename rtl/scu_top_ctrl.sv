// ---------------------------------------------------------------------------
// scu_top_ctrl.sv: segment control and core side of the ring crossing
// ---------------------------------------------------------------------------
module scu_top_ctrl (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // From the ring domain
  input  logic        ring_rst_n,
  input  logic [4:0]  launch_size,
  input  logic [7:0]  launch_segment,
  input  logic        start_toggle,
  input  logic        status_ack_toggle,

  // To the ring domain
  output logic        status_toggle,
  output logic [12:0] status_snapshot,

  // Merger
  output logic        segment_start,
  output logic [4:0]  segment_size,
  output logic [7:0]  segment_number,
  input  logic        lanes_started,
  input  logic        segment_failed,
  input  logic        error,
  input  logic [3:0]  error_cause,

  // Evaluations port
  input  logic        round_closed,
  input  logic        segment_done
);

  // ---------------------------------------------------------------------------
  // Crossing from the ring
  // ---------------------------------------------------------------------------
  logic ring_rst_n_sync;
  logic start_toggle_sync;
  logic status_ack_sync;

  scu_sync #(
    .WIDTH (1)
  ) u_ring_reset_sync (
    .clk (core_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_n_sync)
  );

  scu_sync #(
    .WIDTH (1)
  ) u_start_sync (
    .clk (core_clk),
    .d   (start_toggle),
    .q   (start_toggle_sync)
  );

  scu_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (core_clk),
    .d   (status_ack_toggle),
    .q   (status_ack_sync)
  );

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------
  logic       start_seen_q;
  logic       start_arrives;
  logic       busy_q;
  logic       done_q;
  logic [4:0] round_q;
  logic       start_pulse_q;
  logic [4:0] size_q;
  logic [7:0] number_q;

  assign start_arrives = ring_rst_n_sync & (start_toggle_sync != start_seen_q);

  // The ring holds the launch values stable until this toggle is echoed
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_seen_q  <= 1'b0;
      start_pulse_q <= 1'b0;
      size_q        <= 5'd0;
      number_q      <= 8'd0;
    end else if (!ring_rst_n_sync) begin
      start_seen_q  <= 1'b0;
      start_pulse_q <= 1'b0;
    end else begin
      start_pulse_q <= start_arrives & ~busy_q;
      if (start_arrives) begin
        start_seen_q <= start_toggle_sync;
      end
      if (start_arrives && !busy_q) begin
        size_q   <= launch_size;
        number_q <= launch_segment;
      end
    end
  end

  assign segment_start  = start_pulse_q;
  assign segment_size   = size_q;
  assign segment_number = number_q;

  // ---------------------------------------------------------------------------
  // Segment state
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      busy_q  <= 1'b0;
      done_q  <= 1'b0;
      round_q <= 5'd0;
    end else if (start_arrives && !busy_q && ring_rst_n_sync) begin
      busy_q  <= 1'b1;
      done_q  <= 1'b0;
      round_q <= 5'd0;
    end else if (segment_done) begin
      busy_q  <= 1'b0;
      done_q  <= 1'b1;
      round_q <= 5'd0;
    end else if (segment_failed) begin
      busy_q  <= 1'b0;
      round_q <= 5'd0;
    end else if (lanes_started) begin
      round_q <= 5'd1;
    end else if (round_closed && round_q != size_q) begin
      round_q <= round_q + 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Status towards the ring
  // ---------------------------------------------------------------------------
  logic [12:0] current;
  logic [12:0] snapshot_q;
  logic        toggle_q;
  logic        waiting_q;
  logic        resend_q;

  logic       error_shown;
  logic [3:0] cause_shown;

  // The merger clears its error one cycle after the start pulse
  assign error_shown = error & ~start_pulse_q;
  assign cause_shown = start_pulse_q ? 4'd0 : error_cause;
  assign current     = {start_seen_q, cause_shown, round_q, error_shown, done_q, busy_q};

  // Full status goes out again after a reset of either domain. The core
  // reset leaves snapshot_q alone, because the ring may still capture it
  // until its synchronizer shows the reset.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      toggle_q   <= 1'b0;
      waiting_q  <= 1'b0;
      resend_q   <= 1'b1;
    end else if (!ring_rst_n_sync) begin
      toggle_q   <= 1'b0;
      waiting_q  <= 1'b0;
      resend_q   <= 1'b1;
    end else if (waiting_q) begin
      if (status_ack_sync == toggle_q) begin
        waiting_q <= 1'b0;
      end
    end else if (resend_q || current != snapshot_q) begin
      snapshot_q <= current;
      toggle_q   <= ~toggle_q;
      waiting_q  <= 1'b1;
      resend_q   <= 1'b0;
    end
  end

  assign status_toggle   = toggle_q;
  assign status_snapshot = snapshot_q;

endmodule
