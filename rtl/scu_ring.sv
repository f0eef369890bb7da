// ---------------------------------------------------------------------------
// scu_ring.sv: register ring node and ring side of the crossing
// ---------------------------------------------------------------------------
module scu_ring
  import scu_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        port_rst_n,

  // Ring flits
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  // Towards the core, held in this domain
  output logic [4:0]  launch_size,
  output logic [7:0]  launch_segment,
  output logic        start_toggle,
  output logic        status_ack_toggle,

  // From the core, synchronized here
  input  logic        core_rst_n,
  input  logic        status_toggle,
  input  logic [12:0] status_snapshot
);

  // Snapshot fields
  localparam int SNAP_BUSY  = 0;
  localparam int SNAP_DONE  = 1;
  localparam int SNAP_ERROR = 2;
  localparam int SNAP_ROUND = 3;
  localparam int SNAP_CAUSE = 8;
  localparam int SNAP_ACK   = 12;

  // ---------------------------------------------------------------------------
  // Crossing from the core
  // ---------------------------------------------------------------------------
  logic core_rst_n_sync;
  logic status_toggle_sync;

  scu_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_sync)
  );

  scu_sync #(
    .WIDTH (1)
  ) u_status_sync (
    .clk (ring_clk),
    .d   (status_toggle),
    .q   (status_toggle_sync)
  );

  logic core_in_reset;
  logic status_seen_q;
  logic status_arrives;

  assign core_in_reset  = ~core_rst_n_sync;
  assign status_arrives = ~core_in_reset & (status_toggle_sync != status_seen_q);

  // ---------------------------------------------------------------------------
  // Flit decode
  // ---------------------------------------------------------------------------
  logic [3:0]  flit_hop;
  logic        flit_write;
  logic        flit_response;
  logic [7:0]  flit_address;
  logic [31:0] flit_data;
  logic        execute;

  assign flit_hop      = ring_in_data[47:44];
  assign flit_write    = ring_in_data[43];
  assign flit_response = ring_in_data[42];
  assign flit_address  = ring_in_data[39:32];
  assign flit_data     = ring_in_data[31:0];
  assign execute       = ring_in_valid & ~flit_response & (flit_hop == 4'd0);

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic [4:0]  size_q;
  logic [7:0]  segment_q;
  logic        pending_q;
  logic        status_valid_q;
  logic [11:0] status_q;
  logic        start_toggle_q;
  logic [4:0]  launch_size_q;
  logic [7:0]  launch_segment_q;

  // Status as seen by software
  logic        shown_busy;
  logic        shown_done;
  logic        shown_error;
  logic [4:0]  shown_round;
  logic [3:0]  shown_cause;
  logic [31:0] status_word;

  // Until the first status after a ring reset the core counts as busy
  logic hidden;

  assign hidden      = pending_q | ~status_valid_q;
  assign shown_busy  = hidden | status_q[SNAP_BUSY];
  assign shown_done  = ~hidden & status_q[SNAP_DONE];
  assign shown_error = ~hidden & status_q[SNAP_ERROR];
  assign shown_round = hidden ? 5'd0 : status_q[SNAP_ROUND +: 5];
  assign shown_cause = hidden ? 4'd0 : status_q[SNAP_CAUSE +: 4];

  // The other fields clear a cycle after core_in_reset rises, so mask them
  assign status_word = core_in_reset ? 32'h0000_0008
                     : {16'd0, shown_cause, 3'd0, shown_round, 1'b0, shown_error, shown_done, shown_busy};

  // Access decode
  logic        write_segment;
  logic        write_control;
  logic        start_request;
  logic        start_accepted;
  logic        refused;
  logic        unknown_register;
  logic [31:0] read_data;

  assign write_segment    = execute & flit_write & (flit_address == REG_SEGMENT) & ~core_in_reset;
  assign write_control    = execute & flit_write & (flit_address == REG_CONTROL);
  assign start_request    = write_control & flit_data[0];
  assign start_accepted   = start_request & ~core_in_reset & ~shown_busy;
  assign unknown_register = flit_address > REG_ID;

  always_comb begin
    refused = 1'b0;
    if (flit_write && (flit_address == REG_SEGMENT || flit_address == REG_CONTROL) && core_in_reset) begin
      refused = 1'b1;
    end
    if (start_request && !start_accepted) begin
      refused = 1'b1;
    end
  end

  always_comb begin
    case (flit_address)
      REG_SEGMENT: read_data = {16'd0, segment_q, 3'd0, size_q};
      REG_STATUS:  read_data = status_word;
      REG_ID:      read_data = UNIT_ID;
      default:     read_data = 32'd0;
    endcase
  end

  // Register updates
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      size_q    <= 5'd0;
      segment_q <= 8'd0;
    end else if (write_segment) begin
      size_q    <= flit_data[4:0];
      segment_q <= flit_data[15:8];
    end
  end

  // Start handshake
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      start_toggle_q   <= 1'b0;
      launch_size_q    <= 5'd0;
      launch_segment_q <= 8'd0;
    end else if (core_in_reset) begin
      start_toggle_q   <= 1'b0;
    end else if (start_accepted) begin
      start_toggle_q   <= ~start_toggle_q;
      launch_size_q    <= size_q;
      launch_segment_q <= segment_q;
    end
  end

  // A start holds busy until the core echoes its toggle
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending_q <= 1'b0;
    end else if (core_in_reset) begin
      pending_q <= 1'b0;
    end else if (start_accepted) begin
      pending_q <= 1'b1;
    end else if (status_arrives && status_snapshot[SNAP_ACK] == start_toggle_q) begin
      pending_q <= 1'b0;
    end
  end

  // Status capture
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_seen_q  <= 1'b0;
      status_valid_q <= 1'b0;
      status_q       <= 12'd0;
    end else if (core_in_reset) begin
      status_seen_q  <= 1'b0;
      status_valid_q <= 1'b1;
      status_q       <= 12'd0;
    end else if (status_arrives) begin
      status_seen_q  <= status_toggle_sync;
      status_valid_q <= 1'b1;
      status_q       <= status_snapshot[11:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Flit output
  // ---------------------------------------------------------------------------
  logic        out_valid_q;
  logic [47:0] out_data_q;
  logic [1:0]  response_code;
  logic [31:0] response_data;

  always_comb begin
    response_code = RING_DONE;
    if (unknown_register) begin
      response_code = RING_NO_REG;
    end else if (refused) begin
      response_code = RING_REFUSED;
    end
  end

  assign response_data = (flit_write || unknown_register || refused) ? flit_data : read_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid_q <= 1'b0;
      out_data_q  <= 48'd0;
    end else begin
      out_valid_q <= ring_in_valid;
      if (execute) begin
        out_data_q <= {4'd0, flit_write, 1'b1, response_code, flit_address, response_data};
      end else if (ring_in_valid && !flit_response) begin
        out_data_q <= {flit_hop - 4'd1, ring_in_data[43:0]};
      end else if (ring_in_valid) begin
        out_data_q <= ring_in_data;
      end
    end
  end

  assign ring_out_valid = out_valid_q & port_rst_n;
  assign ring_out_data  = out_data_q;

  assign launch_size       = launch_size_q;
  assign launch_segment    = launch_segment_q;
  assign start_toggle      = start_toggle_q;
  assign status_ack_toggle = status_seen_q;

endmodule
