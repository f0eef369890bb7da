// ---------------------------------------------------------------------------
// scu_finish.sv: last three rounds and final bind across lanes
// ---------------------------------------------------------------------------
module scu_finish
  import scu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // Bound beats from the chain
  input  logic         bound_valid,
  input  logic [2:0]   bound_lane,
  input  logic [1:0]   bound_kind,
  input  logic [247:0] bound_data,

  // Challenge
  input  logic         chal_valid,
  input  logic [123:0] chal_data,

  // Beats to the evaluations port
  output logic         beat_valid,
  output logic [247:0] beat_data,
  output logic         beat_round,
  output logic         beat_last,
  input  logic         beat_taken
);

  localparam int TABLE_A   = 0;
  localparam int TABLE_B   = 1;
  localparam int TABLE_C   = 2;
  localparam int TABLE_W   = 3;
  localparam int TAG_WIDTH = 2;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_WEIGHT_SUM,
    STATE_READ,
    STATE_DIFFERENCE,
    STATE_TWICE,
    STATE_PRODUCT,
    STATE_WEIGHTING,
    STATE_SEND,
    STATE_CHALLENGE,
    STATE_BIND,
    STATE_FINAL_AB,
    STATE_FINAL_C
  } state_t;

  state_t     state_q;
  logic [1:0] level_q;
  logic [1:0] pair_q;
  logic [1:0] step_q;
  logic       binding_q;
  logic [2:0] pairs;
  logic       last_pair;
  logic       last_step;

  assign pairs     = 3'd4 >> level_q;
  assign last_pair = (3'(pair_q) + 3'd1) == pairs;
  assign last_step = step_q == 2'd2;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  // A, B, C and weights of the eight lanes
  logic [3:0][7:0][123:0] value_q;
  logic [7:0]             got_ab_q;
  logic [7:0]             got_cw_q;

  // Pair operands, with high_q later holding 2 v1 - v0
  logic [2:0][123:0] low_q;
  logic [2:0][123:0] high_q;
  logic [2:0][123:0] difference_q;

  // Step results
  logic [123:0] g0_q;
  logic [123:0] g2_q;
  logic [123:0] sum0_q;
  logic [123:0] sum2_q;
  logic [123:0] challenge_q;
  logic [123:0] weight_q;

  // ---------------------------------------------------------------------------
  // Multiplier
  // ---------------------------------------------------------------------------
  logic                 request_valid_q;
  logic [123:0]         request_a_q;
  logic [123:0]         request_b_q;
  logic [TAG_WIDTH-1:0] request_tag_q;
  logic                 request_ready;
  logic                 result_valid;
  logic [123:0]         result;
  logic [TAG_WIDTH-1:0] result_tag;

  scu_ext_mul #(
    .MULTIPLIERS (FINISH_MULTIPLIERS),
    .TAG_WIDTH   (TAG_WIDTH)
  ) u_ext_mul (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .in_valid       (request_valid_q),
    .in_ready       (request_ready),
    .in_kind        (2'd0),
    .in_a           (request_a_q),
    .in_b           (request_b_q),
    .in_tag         (request_tag_q),
    .out_valid      (result_valid),
    .out_product    (result),
    .out_tag        (result_tag),
    .out_next_valid (),
    .out_next_tag   ()
  );

  // Products of a step: 2 for evaluation and weighting, 3 for binding
  logic [1:0] product_count;
  logic [1:0] sent_q;
  logic [1:0] returned_q;
  logic       multiplying;
  logic       adds_pending;
  logic       load_operands;
  logic       step_done;

  assign multiplying       = (state_q == STATE_PRODUCT) || (state_q == STATE_WEIGHTING) || (state_q == STATE_BIND);
  assign product_count   = (state_q == STATE_BIND) ? 2'd3 : 2'd2;
  assign load_operands = multiplying && !adds_pending && (sent_q != product_count) && (!request_valid_q || request_ready);
  assign step_done     = multiplying && result_valid && (returned_q + 2'd1 == product_count);

  logic [123:0] operand_a;
  logic [123:0] operand_b;

  always_comb begin
    operand_a = challenge_q;
    operand_b = difference_q[sent_q];
    case (state_q)
      STATE_PRODUCT: begin
        operand_a = (sent_q == 2'd0) ? low_q[TABLE_A] : high_q[TABLE_A];
        operand_b = (sent_q == 2'd0) ? low_q[TABLE_B] : high_q[TABLE_B];
      end
      STATE_WEIGHTING: begin
        operand_a = weight_q;
        operand_b = (sent_q == 2'd0) ? g0_q : g2_q;
      end
      default: begin
      end
    endcase
  end

  logic request_clock;

  scu_clock_gate u_gate_request (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (load_operands),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (!core_rst_n) begin
      request_a_q <= 124'd0;
      request_b_q <= 124'd0;
    end else begin
      request_a_q <= operand_a;
      request_b_q <= operand_b;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_valid_q <= 1'b0;
      request_tag_q   <= '0;
      sent_q          <= 2'd0;
      returned_q      <= 2'd0;
    end else begin
      if (load_operands) begin
        request_valid_q <= 1'b1;
        request_tag_q   <= sent_q;
        sent_q          <= sent_q + 2'd1;
      end else if (request_ready) begin
        request_valid_q <= 1'b0;
      end
      if (step_done) begin
        sent_q   <= 2'd0;
        returned_q <= 2'd0;
      end else if (multiplying && result_valid) begin
        returned_q <= returned_q + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shared adder
  // ---------------------------------------------------------------------------
  // One extension adder serves every sum and difference, since no two of
  // them fall in the same cycle. Its operands and its sum are registered, so
  // a result lands two cycles after its request.
  localparam logic [2:0] TO_WEIGHT     = 3'd0;
  localparam logic [2:0] TO_DIFFERENCE = 3'd1;
  localparam logic [2:0] TO_TWICE      = 3'd2;
  localparam logic [2:0] TO_G0         = 3'd3;
  localparam logic [2:0] TO_G2         = 3'd4;
  localparam logic [2:0] TO_SUM0       = 3'd5;
  localparam logic [2:0] TO_SUM2       = 3'd6;
  localparam logic [2:0] TO_VALUE      = 3'd7;

  logic         add_request;
  logic [123:0] request_a;
  logic [123:0] request_b;
  logic         request_subtract;
  logic [2:0]   request_target;
  logic [1:0]   request_table;

  always_comb begin
    add_request      = 1'b0;
    request_a        = result;
    request_b        = low_q[result_tag];
    request_subtract = 1'b0;
    request_target   = TO_VALUE;
    request_table    = result_tag;
    case (state_q)
      STATE_WEIGHT_SUM: begin
        add_request    = 1'b1;
        request_a      = value_q[TABLE_W][{pair_q, 1'b0}];
        request_b      = value_q[TABLE_W][{pair_q, 1'b1}];
        request_target = TO_WEIGHT;
      end
      STATE_DIFFERENCE: begin
        add_request      = 1'b1;
        request_a        = high_q[step_q];
        request_b        = low_q[step_q];
        request_subtract = 1'b1;
        request_target   = TO_DIFFERENCE;
        request_table    = step_q;
      end
      STATE_TWICE: begin
        add_request    = 1'b1;
        request_a      = high_q[step_q];
        request_b      = difference_q[step_q];
        request_target = TO_TWICE;
        request_table  = step_q;
      end
      STATE_PRODUCT: begin
        add_request      = result_valid;
        request_b        = (result_tag == 2'd0) ? low_q[TABLE_C] : high_q[TABLE_C];
        request_subtract = 1'b1;
        request_target   = (result_tag == 2'd0) ? TO_G0 : TO_G2;
      end
      STATE_WEIGHTING: begin
        add_request    = result_valid;
        request_b      = (result_tag == 2'd0) ? sum0_q : sum2_q;
        request_target = (result_tag == 2'd0) ? TO_SUM0 : TO_SUM2;
      end
      STATE_BIND: begin
        add_request = result_valid;
      end
      default: begin
      end
    endcase
  end

  logic         add_valid_q;
  logic [123:0] add_a_q;
  logic [123:0] add_b_q;
  logic         add_subtract_q;
  logic [2:0]   add_target_q;
  logic [1:0]   add_table_q;
  logic [1:0]   add_pair_q;
  logic [123:0] adder_sum;
  logic         sum_valid_q;
  logic [123:0] sum_q;
  logic [2:0]   sum_target_q;
  logic [1:0]   sum_table_q;
  logic [1:0]   sum_pair_q;

  logic add_clock;

  scu_clock_gate u_gate_add (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (add_request),
    .test_enable (scan_en),
    .gated_clk   (add_clock)
  );

  always_ff @(posedge add_clock) begin
    if (!core_rst_n) begin
      add_a_q <= 124'd0;
      add_b_q <= 124'd0;
    end else begin
      add_a_q <= request_a;
      add_b_q <= request_b;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      add_valid_q    <= 1'b0;
      add_subtract_q <= 1'b0;
      add_target_q   <= 3'd0;
      add_table_q    <= 2'd0;
      add_pair_q     <= 2'd0;
    end else begin
      add_valid_q <= add_request;
      if (add_request) begin
        add_subtract_q <= request_subtract;
        add_target_q   <= request_target;
        add_table_q    <= request_table;
        add_pair_q     <= pair_q;
      end
    end
  end

  scu_ext_add u_adder (
    .a        (add_a_q),
    .b        (add_b_q),
    .subtract (add_subtract_q),
    .sum      (adder_sum)
  );

  // The sum is registered before it fans out to its destination
  logic sum_clock;

  scu_clock_gate u_gate_sum (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (add_valid_q),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    if (!core_rst_n) begin
      sum_q <= 124'd0;
    end else begin
      sum_q <= adder_sum;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sum_valid_q  <= 1'b0;
      sum_target_q <= 3'd0;
      sum_table_q  <= 2'd0;
      sum_pair_q   <= 2'd0;
    end else begin
      sum_valid_q <= add_valid_q;
      if (add_valid_q) begin
        sum_target_q <= add_target_q;
        sum_table_q  <= add_table_q;
        sum_pair_q   <= add_pair_q;
      end
    end
  end

  // Products wait until every sum they may read has landed
  assign adds_pending = add_valid_q | sum_valid_q;

  // ---------------------------------------------------------------------------
  // Step results
  // ---------------------------------------------------------------------------
  // The running sums clear at the start of each finisher round
  logic       clear_sums;
  logic [3:0] result_write;
  logic [3:0] result_clock;

  assign clear_sums      = state_q == STATE_WEIGHT_SUM;
  assign result_write[0] = !clear_sums && sum_valid_q && sum_target_q == TO_G0;
  assign result_write[1] = !clear_sums && sum_valid_q && sum_target_q == TO_G2;
  assign result_write[2] = clear_sums || (sum_valid_q && sum_target_q == TO_SUM0);
  assign result_write[3] = clear_sums || (sum_valid_q && sum_target_q == TO_SUM2);

  for (genvar index = 0; index < 4; index++) begin : g_result_gate
    scu_clock_gate u_gate (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .enable      (result_write[index]),
      .test_enable (scan_en),
      .gated_clk   (result_clock[index])
    );
  end

  always_ff @(posedge result_clock[0]) begin
    if (!core_rst_n) begin
      g0_q <= 124'd0;
    end else begin
      g0_q <= sum_q;
    end
  end

  always_ff @(posedge result_clock[1]) begin
    if (!core_rst_n) begin
      g2_q <= 124'd0;
    end else begin
      g2_q <= sum_q;
    end
  end

  always_ff @(posedge result_clock[2]) begin
    if (!core_rst_n || clear_sums) begin
      sum0_q <= 124'd0;
    end else begin
      sum0_q <= sum_q;
    end
  end

  always_ff @(posedge result_clock[3]) begin
    if (!core_rst_n || clear_sums) begin
      sum2_q <= 124'd0;
    end else begin
      sum2_q <= sum_q;
    end
  end

  logic challenge_clock;

  scu_clock_gate u_gate_challenge (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (chal_valid && state_q == STATE_CHALLENGE),
    .test_enable (scan_en),
    .gated_clk   (challenge_clock)
  );

  always_ff @(posedge challenge_clock) begin
    if (!core_rst_n) begin
      challenge_q <= 124'd0;
    end else begin
      challenge_q <= chal_data;
    end
  end

  // Pair operands, read from the store and later replaced by sums
  logic       read_pair;
  logic [2:0] twice_write;
  logic [2:0] difference_write;
  logic       low_clock;
  logic [2:0] high_clock;
  logic [2:0] difference_clock;

  assign read_pair = (state_q == STATE_READ) && !adds_pending;

  scu_clock_gate u_gate_low (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (read_pair),
    .test_enable (scan_en),
    .gated_clk   (low_clock)
  );

  always_ff @(posedge low_clock) begin
    if (!core_rst_n) begin
      low_q    <= '0;
      weight_q <= 124'd0;
    end else begin
      weight_q <= value_q[TABLE_W][pair_q];
      for (int table_index = 0; table_index < 3; table_index++) begin
        low_q[table_index] <= value_q[table_index][{pair_q, 1'b0}];
      end
    end
  end

  for (genvar table_index = 0; table_index < 3; table_index++) begin : g_operand
    assign twice_write[table_index]      = sum_valid_q && sum_target_q == TO_TWICE && sum_table_q == table_index;
    assign difference_write[table_index] = sum_valid_q && sum_target_q == TO_DIFFERENCE && sum_table_q == table_index;

    scu_clock_gate u_gate_high (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .enable      (read_pair || twice_write[table_index]),
      .test_enable (scan_en),
      .gated_clk   (high_clock[table_index])
    );

    logic [123:0] high_value_q;
    logic [123:0] difference_value_q;

    always_ff @(posedge high_clock[table_index]) begin
      if (!core_rst_n) begin
        high_value_q <= 124'd0;
      end else if (twice_write[table_index]) begin
        high_value_q <= sum_q;
      end else begin
        high_value_q <= value_q[table_index][{pair_q, 1'b1}];
      end
    end

    scu_clock_gate u_gate_difference (
      .clk         (core_clk),
      .rst_n       (core_rst_n),
      .enable      (difference_write[table_index]),
      .test_enable (scan_en),
      .gated_clk   (difference_clock[table_index])
    );

    always_ff @(posedge difference_clock[table_index]) begin
      if (!core_rst_n) begin
        difference_value_q <= 124'd0;
      end else begin
        difference_value_q <= sum_q;
      end
    end

    assign high_q[table_index]       = high_value_q;
    assign difference_q[table_index] = difference_value_q;
  end

  // ---------------------------------------------------------------------------
  // Value store writes
  // ---------------------------------------------------------------------------
  // A sum written back takes precedence over a bound beat to the same entry
  logic [3:0][7:0] store_bound;
  logic [3:0][7:0] store_sum;

  always_comb begin
    store_bound = '0;
    store_sum   = '0;
    if (bound_valid && bound_kind == UP_BOUND_AB) begin
      store_bound[TABLE_A][bound_lane] = 1'b1;
      store_bound[TABLE_B][bound_lane] = 1'b1;
    end
    if (bound_valid && bound_kind == UP_BOUND_CW) begin
      store_bound[TABLE_C][bound_lane] = 1'b1;
      store_bound[TABLE_W][bound_lane] = 1'b1;
    end
    if (sum_valid_q && sum_target_q == TO_WEIGHT) begin
      store_sum[TABLE_W][sum_pair_q] = 1'b1;
    end
    if (sum_valid_q && sum_target_q == TO_VALUE) begin
      store_sum[sum_table_q][sum_pair_q] = 1'b1;
    end
  end

  // One gated register an entry, so no bit carries a hold multiplexer
  for (genvar table_index = 0; table_index < 4; table_index++) begin : g_store_table
    for (genvar lane = 0; lane < LANES; lane++) begin : g_store_lane
      logic         store_clock;
      logic [123:0] stored_q;

      scu_clock_gate u_gate (
        .clk         (core_clk),
        .rst_n       (core_rst_n),
        .enable      (store_bound[table_index][lane] || store_sum[table_index][lane]),
        .test_enable (scan_en),
        .gated_clk   (store_clock)
      );

      always_ff @(posedge store_clock) begin
        if (!core_rst_n) begin
          stored_q <= 124'd0;
        end else if (store_sum[table_index][lane]) begin
          stored_q <= sum_q;
        end else begin
          stored_q <= bound_data[124*(table_index % 2) +: 124];
        end
      end

      assign value_q[table_index][lane] = stored_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      got_ab_q <= 8'd0;
      got_cw_q <= 8'd0;
    end else begin
      if (bound_valid && bound_kind == UP_BOUND_AB) begin
        got_ab_q[bound_lane] <= 1'b1;
      end
      if (bound_valid && bound_kind == UP_BOUND_CW) begin
        got_cw_q[bound_lane] <= 1'b1;
      end
      if (state_q == STATE_FINAL_C && beat_taken) begin
        got_ab_q <= 8'd0;
        got_cw_q <= 8'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state_q   <= STATE_IDLE;
      level_q   <= 2'd0;
      pair_q    <= 2'd0;
      step_q    <= 2'd0;
      binding_q <= 1'b0;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          level_q   <= 2'd0;
          pair_q    <= 2'd0;
          step_q    <= 2'd0;
          binding_q <= 1'b0;
          if ((&got_ab_q) && (&got_cw_q)) begin
            state_q <= STATE_WEIGHT_SUM;
          end
        end

        STATE_WEIGHT_SUM: begin
          pair_q <= pair_q + 2'd1;
          if (last_pair) begin
            pair_q  <= 2'd0;
            state_q <= STATE_READ;
          end
        end

        STATE_READ: begin
          if (!adds_pending) begin
            state_q <= STATE_DIFFERENCE;
          end
        end

        STATE_DIFFERENCE: begin
          step_q <= step_q + 2'd1;
          if (last_step) begin
            step_q  <= 2'd0;
            state_q <= binding_q ? STATE_BIND : STATE_TWICE;
          end
        end

        STATE_TWICE: begin
          step_q <= step_q + 2'd1;
          if (last_step) begin
            step_q  <= 2'd0;
            state_q <= STATE_PRODUCT;
          end
        end

        STATE_PRODUCT: begin
          if (step_done) begin
            state_q <= STATE_WEIGHTING;
          end
        end

        STATE_WEIGHTING: begin
          if (step_done) begin
            pair_q  <= pair_q + 2'd1;
            state_q <= STATE_READ;
            if (last_pair) begin
              pair_q  <= 2'd0;
              state_q <= STATE_SEND;
            end
          end
        end

        STATE_SEND: begin
          if (beat_taken) begin
            state_q <= STATE_CHALLENGE;
          end
        end

        STATE_CHALLENGE: begin
          if (chal_valid) begin
            binding_q <= 1'b1;
            state_q   <= STATE_READ;
          end
        end

        STATE_BIND: begin
          if (step_done) begin
            pair_q  <= pair_q + 2'd1;
            state_q <= STATE_READ;
            if (last_pair) begin
              pair_q    <= 2'd0;
              binding_q <= 1'b0;
              level_q   <= level_q + 2'd1;
              state_q   <= (level_q == 2'd2) ? STATE_FINAL_AB : STATE_WEIGHT_SUM;
            end
          end
        end

        STATE_FINAL_AB: begin
          if (beat_taken) begin
            state_q <= STATE_FINAL_C;
          end
        end

        STATE_FINAL_C: begin
          if (beat_taken) begin
            state_q <= STATE_IDLE;
          end
        end

        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Beats
  // ---------------------------------------------------------------------------
  always_comb begin
    beat_valid = 1'b0;
    beat_round = 1'b0;
    beat_last  = 1'b0;
    beat_data  = {sum2_q, sum0_q};
    case (state_q)
      STATE_SEND: begin
        beat_valid = !adds_pending;
        beat_round = 1'b1;
      end
      STATE_FINAL_AB: begin
        beat_valid = !adds_pending;
        beat_data  = {value_q[TABLE_B][0], value_q[TABLE_A][0]};
      end
      STATE_FINAL_C: begin
        beat_valid = !adds_pending;
        beat_last  = 1'b1;
        beat_data  = {124'd0, value_q[TABLE_C][0]};
      end
      default: begin
      end
    endcase
  end

endmodule
