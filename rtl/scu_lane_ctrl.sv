// ---------------------------------------------------------------------------
// scu_lane_ctrl.sv: lane round sequencer and up-beat register
// ---------------------------------------------------------------------------
module scu_lane_ctrl (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [2:0]   lane_id,

  input  logic         command_valid,
  input  logic [2:0]   command_op,
  input  logic [2:0]   command_lane,
  input  logic [4:0]   command_size,
  input  logic         challenge_valid,
  input  logic         credit_return,

  output logic         row_write,
  output logic         weight_write,

  output logic         pass_start,
  output logic         running,
  output logic [4:0]   round,
  output logic         eval_on,
  output logic         eval_direct,
  output logic         bind_on,
  output logic         base_values,
  output logic         final_pass,
  output logic         source_bank,
  output logic [8:0]   list_count,

  input  logic         sums_ready,
  input  logic [123:0] sum0,
  input  logic [123:0] sum2,
  output logic         sums_taken,
  input  logic [8:0]   bound_count,
  input  logic         final_valid,
  input  logic [123:0] final_a,
  input  logic [123:0] final_b,
  input  logic [123:0] final_c,
  output logic         last_weight_read,
  input  logic         last_weight_valid,
  input  logic [123:0] last_weight,

  output logic         up_valid,
  output logic [1:0]   up_kind,
  output logic [247:0] up_data,
  output logic [8:0]   up_count,
  output logic         up_busy
);

  localparam logic [2:0] OP_ROW    = 3'd2;
  localparam logic [2:0] OP_WEIGHT = 3'd3;
  localparam logic [2:0] OP_START  = 3'd4;

  localparam logic [1:0] KIND_SUMS     = 2'd0;
  localparam logic [1:0] KIND_BOUND_AB = 2'd1;
  localparam logic [1:0] KIND_BOUND_CW = 2'd2;

  typedef enum logic [2:0] {
    STATE_IDLE, STATE_RUN, STATE_SEND_SUMS, STATE_WAIT_CHALLENGE, STATE_SEND_AB, STATE_SEND_CW
  } state_t;

  state_t     state;
  logic [4:0] rounds;
  logic       settled;
  logic       credit;
  logic       last_weight_requested;
  logic       last_weight_loaded;
  logic       pass_complete;

  assign row_write    = command_valid && (command_op == OP_ROW) && (command_lane == lane_id)
                     && (state == STATE_IDLE);
  assign weight_write = command_valid && (command_op == OP_WEIGHT);

  // The scanner of the next pass starts while the sums beat waits for its challenge
  assign running     = !pass_start && ((state == STATE_RUN) || (state == STATE_SEND_SUMS)
                                    || (state == STATE_WAIT_CHALLENGE));
  assign eval_on     = !pass_start && (state == STATE_RUN) && (round <= rounds);
  assign bind_on     = !pass_start && (round != 5'd1)
                    && ((state == STATE_RUN) || (state == STATE_WAIT_CHALLENGE && challenge_valid));
  assign base_values = round == 5'd2;
  assign final_pass  = round == rounds + 5'd1;

  assign last_weight_read = running && final_pass && !last_weight_requested;

  always_comb begin
    if (final_pass) begin
      pass_complete = settled && last_weight_loaded && (final_valid || list_count == 9'd0);
    end else begin
      pass_complete = settled && (sums_ready || list_count == 9'd0);
    end
  end

  logic send_now;

  // Sums leave from the run state when a credit is there, which saves a cycle a round
  assign send_now   = (state == STATE_RUN) && pass_complete && !pass_start && !final_pass && credit;
  assign sums_taken = ((state == STATE_SEND_SUMS) && credit) || send_now;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state                 <= STATE_IDLE;
      rounds                <= '0;
      round                 <= '0;
      eval_direct           <= 1'b0;
      settled               <= 1'b0;
      credit                <= 1'b1;
      pass_start            <= 1'b0;
      source_bank           <= 1'b0;
      list_count            <= '0;
      last_weight_requested <= 1'b0;
      last_weight_loaded    <= 1'b0;
      up_valid              <= 1'b0;
      up_kind               <= '0;
      up_count              <= '0;
      up_busy               <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      settled    <= pass_start ? 1'b0 : (state == STATE_RUN);
      up_valid   <= 1'b0;
      up_count   <= list_count;

      if (credit_return) begin
        credit <= 1'b1;
      end

      if (last_weight_read) begin
        last_weight_requested <= 1'b1;
      end
      if (last_weight_valid && last_weight_requested) begin
        last_weight_loaded <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (row_write) begin
            list_count <= list_count + 9'd1;
          end
          if (command_valid && command_op == OP_START) begin
            state       <= STATE_RUN;
            rounds      <= command_size - 5'd3;
            round       <= 5'd1;
            eval_direct <= 1'b1;
            source_bank <= 1'b0;
            pass_start  <= 1'b1;
            up_busy     <= 1'b1;
          end
        end

        STATE_RUN: begin
          if (pass_complete && !pass_start) begin
            if (final_pass) begin
              state <= STATE_SEND_AB;
            end else begin
              state       <= send_now ? STATE_WAIT_CHALLENGE : STATE_SEND_SUMS;
              round       <= round + 5'd1;
              eval_direct <= 1'b0;
              pass_start  <= 1'b1;
              if (round != 5'd1) begin
                source_bank <= !source_bank;
                list_count  <= bound_count;
              end
              if (send_now) begin
                credit   <= 1'b0;
                up_valid <= 1'b1;
                up_kind  <= KIND_SUMS;
              end
            end
          end
        end

        STATE_SEND_SUMS: begin
          if (credit) begin
            credit   <= 1'b0;
            up_valid <= 1'b1;
            up_kind  <= KIND_SUMS;
            state    <= STATE_WAIT_CHALLENGE;
          end
        end

        STATE_WAIT_CHALLENGE: begin
          if (challenge_valid) begin
            state <= STATE_RUN;
          end
        end

        STATE_SEND_AB: begin
          if (credit) begin
            credit   <= 1'b0;
            up_valid <= 1'b1;
            up_kind  <= KIND_BOUND_AB;
            state    <= STATE_SEND_CW;
          end
        end

        STATE_SEND_CW: begin
          if (credit) begin
            credit                <= 1'b0;
            up_valid              <= 1'b1;
            up_kind               <= KIND_BOUND_CW;
            up_busy               <= 1'b0;
            last_weight_requested <= 1'b0;
            last_weight_loaded    <= 1'b0;
            state                 <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Up-beat data behind a clock gate
  logic         up_load;
  logic [247:0] up_next;
  logic         up_clock;

  always_comb begin
    up_load = 1'b0;
    up_next = {sum2, sum0};
    if (send_now || (state == STATE_SEND_SUMS && credit)) begin
      up_load = 1'b1;
    end
    if (state == STATE_SEND_AB && credit) begin
      up_load = 1'b1;
      up_next = {final_b, final_a};
    end
    if (state == STATE_SEND_CW && credit) begin
      up_load = 1'b1;
      up_next = {last_weight, final_c};
    end
  end

  scu_clock_gate u_gate_up (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .enable      (up_load),
    .test_enable (scan_en),
    .gated_clk   (up_clock)
  );

  always_ff @(posedge up_clock) begin
    if (!core_rst_n) begin
      up_data <= '0;
    end else begin
      up_data <= up_next;
    end
  end

endmodule
