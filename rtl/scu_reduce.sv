// ---------------------------------------------------------------------------
// scu_reduce.sv: lane sum chain and evaluations port
// ---------------------------------------------------------------------------
module scu_reduce
  import scu_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  port_rst_n,
  input  logic                  scan_en,

  // Lane up beats
  input  logic [7:0]            up_valid,
  input  logic [7:0][1:0]       up_kind,
  input  logic [7:0][247:0]     up_data,
  output logic [7:0]            dn_credit,

  // Bound beats to the finisher
  output logic                  bound_valid,
  output logic [2:0]            bound_lane,
  output logic [1:0]            bound_kind,
  output logic [247:0]          bound_data,

  // Finisher beats
  input  logic                  finish_valid,
  input  logic [247:0]          finish_data,
  input  logic                  finish_round,
  input  logic                  finish_last,
  output logic                  finish_taken,

  // Evaluations port
  output logic [247:0]          tr_eval_tdata,
  output logic                  tr_eval_tvalid,
  input  logic                  tr_eval_tready,
  output logic                  tr_eval_tlast,

  // Round tracking
  output logic                  round_open,
  output logic                  round_is_lane,
  input  logic                  challenge_taken,
  output logic                  round_closed,
  output logic                  segment_done
);

  localparam int COLUMNS = LANES / 2;

  // ---------------------------------------------------------------------------
  // Holding registers
  // ---------------------------------------------------------------------------
  logic [7:0]        hold_valid_q;
  logic [7:0]        launched_q;
  logic [7:0][1:0]   hold_kind_q;
  logic [7:0][247:0] hold_data_q;
  logic [7:0]        consume;
  logic [7:0]        credit_q;

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!core_rst_n) begin
        hold_valid_q[lane] <= 1'b0;
        hold_kind_q[lane]  <= 2'd0;
      end else if (up_valid[lane]) begin
        hold_valid_q[lane] <= 1'b1;
        hold_kind_q[lane]  <= up_kind[lane];
      end else if (consume[lane]) begin
        hold_valid_q[lane] <= 1'b0;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hold
    logic hold_clock;

    scu_clock_gate u_gate (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .enable      (up_valid[lane]),
      .test_enable (scan_en),
      .gated_clk   (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      if (!core_rst_n) begin
        hold_data_q[lane] <= 248'd0;
      end else begin
        hold_data_q[lane] <= up_data[lane];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit_q <= 8'd0;
    end else begin
      credit_q <= consume;
    end
  end

  assign dn_credit = credit_q;

  // ---------------------------------------------------------------------------
  // Launch into the chain
  // ---------------------------------------------------------------------------
  logic [7:0] sums_ready;
  logic [7:0] bound_ready;
  logic       launch_valid;
  logic       launch_sums;
  logic [7:0] launch_select;
  logic [2:0] launch_lane;
  logic       launch_go;
  logic [COLUMNS-1:0] stall;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sums_ready[lane]  = hold_valid_q[lane] && !launched_q[lane] && hold_kind_q[lane] == UP_SUMS;
      bound_ready[lane] = hold_valid_q[lane] && !launched_q[lane] && hold_kind_q[lane] != UP_SUMS;
    end
  end

  // Sums go when all eight lanes hold them, and bound beats one lane at a time
  always_comb begin
    launch_valid  = 1'b0;
    launch_sums   = 1'b0;
    launch_select = 8'd0;
    launch_lane   = 3'd0;
    if (&sums_ready) begin
      launch_valid  = 1'b1;
      launch_sums   = 1'b1;
      launch_select = 8'hFF;
    end else begin
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (bound_ready[lane]) begin
          launch_valid  = 1'b1;
          launch_select = 8'(1 << lane);
          launch_lane   = 3'(lane);
        end
      end
    end
  end

  assign launch_go = launch_valid & ~stall[0];

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!core_rst_n) begin
        launched_q[lane] <= 1'b0;
      end else if (consume[lane]) begin
        launched_q[lane] <= 1'b0;
      end else if (launch_go && launch_select[lane]) begin
        launched_q[lane] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Column nodes, west to east
  // ---------------------------------------------------------------------------
  // The chain carries each limb as a plain sum of up to eight canonical limbs
  // (34 bits), so a node holds one three-input adder per limb and the only
  // reduction modulo p sits in front of the output register.
  localparam int LIMBS      = 8;
  localparam int WIDE       = 34;
  localparam int NODE_WIDTH = LIMBS * WIDE;

  logic [COLUMNS-1:0]                 node_valid_q;
  logic [COLUMNS-1:0]                 node_sums_q;
  logic [COLUMNS-1:0][7:0]            node_select_q;
  logic [COLUMNS-1:0][2:0]            node_lane_q;
  logic [COLUMNS-1:0][1:0]            node_kind_q;
  logic [COLUMNS-1:0][NODE_WIDTH-1:0] node_data_q;
  logic                               output_full;

  // The output register only loads when empty, so a waiting sums beat holds
  // the chain back from the east end.
  assign stall[COLUMNS-1] = node_valid_q[COLUMNS-1] & node_sums_q[COLUMNS-1] & output_full;

  for (genvar column = COLUMNS - 2; column >= 0; column--) begin : g_stall
    assign stall[column] = node_valid_q[column] & stall[column+1];
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_node
    logic                  feed_valid;
    logic                  feed_sums;
    logic [7:0]            feed_select;
    logic [2:0]            feed_lane;
    logic [1:0]            feed_kind;
    logic [NODE_WIDTH-1:0] total;

    if (column == 0) begin : g_west
      assign feed_valid  = launch_go;
      assign feed_sums   = launch_sums;
      assign feed_select = launch_select;
      assign feed_lane   = launch_lane;
      assign feed_kind   = hold_kind_q[launch_lane];

      // The select comes straight from the launch logic, so both lanes are
      // added ahead of it and the result is picked at the end.
      for (genvar limb = 0; limb < LIMBS; limb++) begin : g_limb
        logic [30:0]     north;
        logic [30:0]     south;
        logic [WIDE-1:0] both;

        assign north = hold_data_q[column][31*limb +: 31];
        assign south = hold_data_q[column + 4][31*limb +: 31];
        assign both  = WIDE'(north) + WIDE'(south);

        always_comb begin
          case ({feed_select[column + 4], feed_select[column]})
            2'b11:   total[WIDE*limb +: WIDE] = both;
            2'b01:   total[WIDE*limb +: WIDE] = WIDE'(north);
            2'b10:   total[WIDE*limb +: WIDE] = WIDE'(south);
            default: total[WIDE*limb +: WIDE] = '0;
          endcase
        end
      end
    end else begin : g_east
      assign feed_valid  = node_valid_q[column-1];
      assign feed_sums   = node_sums_q[column-1];
      assign feed_select = node_select_q[column-1];
      assign feed_lane   = node_lane_q[column-1];
      assign feed_kind   = node_kind_q[column-1];

      for (genvar limb = 0; limb < LIMBS; limb++) begin : g_limb
        logic [30:0] north;
        logic [30:0] south;

        assign north = feed_select[column]     ? hold_data_q[column][31*limb +: 31]     : 31'd0;
        assign south = feed_select[column + 4] ? hold_data_q[column + 4][31*limb +: 31] : 31'd0;

        assign total[WIDE*limb +: WIDE] = node_data_q[column-1][WIDE*limb +: WIDE] + WIDE'(north) + WIDE'(south);
      end
    end

    assign consume[column]     = feed_valid & ~stall[column] & feed_select[column];
    assign consume[column + 4] = feed_valid & ~stall[column] & feed_select[column + 4];

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        node_valid_q[column]  <= 1'b0;
        node_sums_q[column]   <= 1'b0;
        node_select_q[column] <= 8'd0;
        node_lane_q[column]   <= 3'd0;
        node_kind_q[column]   <= 2'd0;
      end else if (!stall[column]) begin
        node_valid_q[column] <= feed_valid;
        if (feed_valid) begin
          node_sums_q[column]   <= feed_sums;
          node_select_q[column] <= feed_select;
          node_lane_q[column]   <= feed_lane;
          node_kind_q[column]   <= feed_kind;
        end
      end
    end

    logic node_clock;

    scu_clock_gate u_gate (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .enable      (feed_valid && !stall[column]),
      .test_enable (scan_en),
      .gated_clk   (node_clock)
    );

    always_ff @(posedge node_clock) begin
      if (!core_rst_n) begin
        node_data_q[column] <= '0;
      end else begin
        node_data_q[column] <= total;
      end
    end
  end

  // The bits above 31 fold back as 2^31 = 1 modulo p, and the folded value
  // t < 2p loses p when t + 1 carries out of 31 bits.
  logic [247:0] chain_data;

  for (genvar limb = 0; limb < LIMBS; limb++) begin : g_reduce
    logic [WIDE-1:0] wide;
    logic [31:0]     folded;
    logic [31:0]     folded_up;

    assign wide      = node_data_q[COLUMNS-1][WIDE*limb +: WIDE];
    assign folded    = {1'b0, wide[30:0]} + 32'(wide[WIDE-1:31]);
    assign folded_up = {1'b0, wide[30:0]} + 32'(wide[WIDE-1:31]) + 32'd1;

    assign chain_data[31*limb +: 31] = folded_up[31] ? folded_up[30:0] : folded[30:0];
  end

  assign bound_valid = node_valid_q[COLUMNS-1] & ~node_sums_q[COLUMNS-1];
  assign bound_lane  = node_lane_q[COLUMNS-1];
  assign bound_kind  = node_kind_q[COLUMNS-1];
  assign bound_data  = chain_data;

  // ---------------------------------------------------------------------------
  // Evaluations output register
  // ---------------------------------------------------------------------------
  logic         out_valid_q;
  logic         out_last_q;
  logic         out_round_q;
  logic         out_lane_q;
  logic [247:0] out_data_q;
  logic         chain_sums;
  logic         handshake;

  assign output_full  = out_valid_q;
  assign chain_sums   = node_valid_q[COLUMNS-1] & node_sums_q[COLUMNS-1];
  assign finish_taken = ~out_valid_q & ~chain_sums & finish_valid;
  assign handshake    = tr_eval_tvalid & tr_eval_tready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid_q <= 1'b0;
      out_last_q  <= 1'b0;
      out_round_q <= 1'b0;
      out_lane_q  <= 1'b0;
    end else if (!out_valid_q) begin
      if (chain_sums) begin
        out_valid_q <= 1'b1;
        out_last_q  <= 1'b0;
        out_round_q <= 1'b1;
        out_lane_q  <= 1'b1;
      end else if (finish_valid) begin
        out_valid_q <= 1'b1;
        out_last_q  <= finish_last;
        out_round_q <= finish_round;
        out_lane_q  <= 1'b0;
      end
    end else if (handshake) begin
      out_valid_q <= 1'b0;
    end
  end

  logic output_clock;

  scu_clock_gate u_gate_output (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (!out_valid_q && (chain_sums || finish_valid)),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (!core_rst_n) begin
      out_data_q <= 248'd0;
    end else if (chain_sums) begin
      out_data_q <= chain_data;
    end else begin
      out_data_q <= finish_data;
    end
  end

  assign tr_eval_tvalid = out_valid_q & port_rst_n;
  assign tr_eval_tdata  = out_data_q;
  assign tr_eval_tlast  = out_last_q;

  // ---------------------------------------------------------------------------
  // Outstanding round
  // ---------------------------------------------------------------------------
  logic open_q;
  logic open_lane_q;
  logic opens;
  logic closed_q;
  logic done_q;

  // A round is outstanding from the edge after its beat is accepted, so a
  // challenge accepted at that same edge is discarded (interface
  // description, section 3.2).
  assign opens         = handshake & out_round_q;
  assign round_open    = open_q;
  assign round_is_lane = open_lane_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      open_q      <= 1'b0;
      open_lane_q <= 1'b0;
      closed_q    <= 1'b0;
      done_q      <= 1'b0;
    end else begin
      open_q   <= opens | (open_q & ~challenge_taken);
      closed_q <= challenge_taken;
      done_q   <= handshake & out_last_q;
      if (opens) begin
        open_lane_q <= out_lane_q;
      end
    end
  end

  assign round_closed = closed_q;
  assign segment_done = done_q;

endmodule
