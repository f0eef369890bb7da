// ---------------------------------------------------------------------------
// scu_spine_bus.sv: down-bus broadcast with one stage per column
// ---------------------------------------------------------------------------
module scu_spine_bus
  import scu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // From the merger
  input  logic         in_valid,
  input  logic [2:0]   in_op,
  input  logic [2:0]   in_lane,
  input  logic [16:0]  in_addr,
  input  logic [123:0] in_data,

  // One stage per column, feeding lanes c and c + 4
  output logic [3:0]         column_valid,
  output logic [3:0][2:0]    column_op,
  output logic [3:0][2:0]    column_lane,
  output logic [3:0][16:0]   column_addr,
  output logic [3:0][123:0]  column_data
);

  localparam int COLUMNS = LANES / 2;

  // Packed, because each column's payload registers have a gated clock of
  // their own, and an unpacked array of them reads as one memory with a
  // write port on each clock, which netlist readers cannot map to flops.
  logic [COLUMNS-1:0]         stage_valid_q;
  logic [COLUMNS-1:0][2:0]    stage_op_q;
  logic [COLUMNS-1:0][2:0]    stage_lane_q;
  logic [COLUMNS-1:0][16:0]   stage_addr_q;
  logic [COLUMNS-1:0][123:0]  stage_data_q;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    logic         feed_valid;
    logic [2:0]   feed_op;
    logic [2:0]   feed_lane;
    logic [16:0]  feed_addr;
    logic [123:0] feed_data;

    if (column == 0) begin : g_west
      assign feed_valid = in_valid;
      assign feed_op    = in_op;
      assign feed_lane  = in_lane;
      assign feed_addr  = in_addr;
      assign feed_data  = in_data;
    end else begin : g_east
      assign feed_valid = stage_valid_q[column-1];
      assign feed_op    = stage_op_q[column-1];
      assign feed_lane  = stage_lane_q[column-1];
      assign feed_addr  = stage_addr_q[column-1];
      assign feed_data  = stage_data_q[column-1];
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        stage_valid_q[column] <= 1'b0;
      end else begin
        stage_valid_q[column] <= feed_valid;
      end
    end

    // Payload only moves with a command, behind its own clock gate
    logic payload_clock;

    scu_clock_gate u_gate (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .enable      (feed_valid),
      .test_enable (scan_en),
      .gated_clk   (payload_clock)
    );

    always_ff @(posedge payload_clock) begin
      if (!core_rst_n) begin
        stage_op_q[column]   <= 3'd0;
        stage_lane_q[column] <= 3'd0;
        stage_addr_q[column] <= 17'd0;
        stage_data_q[column] <= 124'd0;
      end else begin
        stage_op_q[column]   <= feed_op;
        stage_lane_q[column] <= feed_lane;
        stage_addr_q[column] <= feed_addr;
        stage_data_q[column] <= feed_data;
      end
    end

    assign column_valid[column] = stage_valid_q[column];
    assign column_op[column]    = stage_op_q[column];
    assign column_lane[column]  = stage_lane_q[column];
    assign column_addr[column]  = stage_addr_q[column];
    assign column_data[column]  = stage_data_q[column];
  end

endmodule
