// ---------------------------------------------------------------------------
// scu_tb_targets.sv: reducer bound, merge rate and challenge routing checks
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module scu_tb_targets (
  input logic       core_clk,

  // Reducer bound
  input logic       reduce_rst_n,
  input logic [7:0] lane_final,
  input logic       eval_valid,

  // Merge rate
  input logic       ingest_rst_n,
  input logic [2:0] stream_row,
  input logic       merge_blocked,
  input logic       merge_row,

  // Challenge routing
  input logic       finish_chal_valid,
  input logic       finish_waiting
);

  localparam int REDUCER_BOUND = 7;

  // Both checks sample at the falling edge, after every register and clock
  // gate of the rising edge has settled.
  longint cycle = 0;

  // ===========================================================================
  // Reducer bound
  // ===========================================================================
  // A lane's accumulators are final at the edge at which both round sums take
  // their round-end result (sums_ready rises). tr_eval_tvalid must rise by the
  // seventh edge after the last lane's, unless the port still holds an earlier
  // beat. Rounds in which no lane has pair groups have no such edge. The bound
  // is judged when the beat rises, because until every lane has sent its sums
  // the last accumulator is not known.
  logic [7:0] final_previous = '0;
  logic       valid_previous = 1'b0;
  bit         pending        = 1'b0;
  bit         held           = 1'b0;
  longint     final_cycle    = 0;
  int         latency;
  int         worst          = 0;
  int         rounds         = 0;
  int         exempt         = 0;

  always @(negedge core_clk) begin
    if (!reduce_rst_n) begin
      pending = 1'b0;
      held    = 1'b0;
    end else begin
      if ((lane_final & ~final_previous) != '0) begin
        if (!pending)
          held = eval_valid;
        pending     = 1'b1;
        final_cycle = cycle;
      end

      if (pending && eval_valid && !valid_previous) begin
        latency = int'(cycle - final_cycle);
        if (held) begin
          exempt++;
        end else begin
          rounds++;
          if (latency > worst)
            worst = latency;
          a_reducer_bound: assert (latency <= REDUCER_BOUND)
            else $error("evaluation beat %0d cycles after the last lane accumulator", latency);
        end
        pending = 1'b0;
        held    = 1'b0;
      end
    end
    final_previous = lane_final;
    valid_previous = eval_valid;
    cycle++;
  end

  // ===========================================================================
  // Merge rate
  // ===========================================================================
  // A cycle in which every stream has a row at its head in its row phase, with
  // no weight entry open and no error, must put a row into the merge stage
  // register. The down bus has no back-pressure, so nothing else may stall it.
  bit expect_row    = 1'b0;
  int dense_cycles  = 0;
  int dense_run     = 0;
  int longest_run   = 0;

  always @(negedge core_clk) begin
    if (!ingest_rst_n) begin
      expect_row = 1'b0;
      dense_run  = 0;
    end else begin
      if (expect_row) begin
        dense_cycles++;
        a_merge_rate: assert (merge_row)
          else $error("merger took no row with a row at every stream head");
      end
      expect_row = (&stream_row) && !merge_blocked;
      dense_run  = expect_row ? dense_run + 1 : 0;
      if (dense_run > longest_run)
        longest_run = dense_run;
    end
  end

  // ===========================================================================
  // Challenge routing
  // ===========================================================================
  // The broadcast offers the finisher a challenge only while the finisher
  // waits for one, after its own round's beat; the challenges of lane rounds
  // go to the lanes alone. The finisher would ignore a stray one, so this is
  // seen only here.
  int finish_challenges = 0;

  always @(negedge core_clk) begin
    if (reduce_rst_n && finish_chal_valid) begin
      finish_challenges++;
      a_finish_challenge: assert (finish_waiting)
        else $error("challenge offered to the finisher while it waits for none");
    end
  end

  final begin
    $display("challenge routing: %0d challenges offered to the finisher", finish_challenges);
    $display("reducer bound: worst %0d cycles over %0d lane rounds, %0d behind a held beat",
             worst, rounds, exempt);
    $display("merge rate: %0d cycles with a row at every stream head, longest stretch %0d",
             dense_cycles, longest_run);
  end

endmodule

bind scu_top scu_tb_targets u_targets (
  .core_clk      (core_clk),
  .reduce_rst_n  (u_reduce.core_rst_n),
  .lane_final    ({u_lane7.u_eval.sums_ready, u_lane6.u_eval.sums_ready,
                   u_lane5.u_eval.sums_ready, u_lane4.u_eval.sums_ready,
                   u_lane3.u_eval.sums_ready, u_lane2.u_eval.sums_ready,
                   u_lane1.u_eval.sums_ready, u_lane0.u_eval.sums_ready}),
  .eval_valid    (tr_eval_tvalid),
  .ingest_rst_n  (u_ingest.core_rst_n),
  .stream_row    ({u_ingest.in_rows[2] && u_ingest.head_valid[2]
                     && u_ingest.head_data[2][63:60] == scu_pkg::BEAT_ROW,
                   u_ingest.in_rows[1] && u_ingest.head_valid[1]
                     && u_ingest.head_data[1][63:60] == scu_pkg::BEAT_ROW,
                   u_ingest.in_rows[0] && u_ingest.head_valid[0]
                     && u_ingest.head_data[0][63:60] == scu_pkg::BEAT_ROW}),
  .merge_blocked (u_ingest.error_q || u_ingest.lock_valid_q || u_ingest.segment_start),
  .merge_row     (u_ingest.merge_valid_q && u_ingest.merge_op_q == scu_pkg::DN_ROW),
  .finish_chal_valid (finish_chal_valid),
  .finish_waiting    (u_finish.state_q == u_finish.STATE_CHALLENGE)
);
