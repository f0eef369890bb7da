// ---------------------------------------------------------------------------
// scan_top_tb.sv: scan shift testbench of the top with lane netlists
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_top_tb;

  import scu_pkg::*;
  import scan_chain_table::*;

  wire               core_clk;
  wire               ring_clk;
  wire  [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire               sample_strobe;
  int                level_errors = 0;

  scan_shift u_shift (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sample_strobe (sample_strobe),
    .level_errors  (level_errors)
  );

  scu_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .in_a_tdata     (64'd0),
    .in_a_tvalid    (1'b0),
    .in_a_tready    (),
    .in_a_tlast     (1'b0),
    .in_b_tdata     (64'd0),
    .in_b_tvalid    (1'b0),
    .in_b_tready    (),
    .in_b_tlast     (1'b0),
    .in_c_tdata     (64'd0),
    .in_c_tvalid    (1'b0),
    .in_c_tready    (),
    .in_c_tlast     (1'b0),
    .tr_chal_tdata  (124'd0),
    .tr_chal_tvalid (1'b0),
    .tr_chal_tready (),
    .tr_eval_tdata  (),
    .tr_eval_tvalid (),
    .tr_eval_tready (1'b0),
    .tr_eval_tlast  (),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Lane scan pins
  // ---------------------------------------------------------------------------
  // Scan bit 16k + c must reach chain c of lane k. Two chains of one length
  // swapped at both ends would still shift correctly, so the lane pins are
  // compared with the top's ports as well.
  wire [LANE_SCAN_CHAINS-1:0] lane_scan_in  [LANES];
  wire [LANE_SCAN_CHAINS-1:0] lane_scan_out [LANES];
  int                         pin_mismatches [LANES * LANE_SCAN_CHAINS];

  assign lane_scan_in[0]  = dut.u_lane0.scan_in;
  assign lane_scan_in[1]  = dut.u_lane1.scan_in;
  assign lane_scan_in[2]  = dut.u_lane2.scan_in;
  assign lane_scan_in[3]  = dut.u_lane3.scan_in;
  assign lane_scan_in[4]  = dut.u_lane4.scan_in;
  assign lane_scan_in[5]  = dut.u_lane5.scan_in;
  assign lane_scan_in[6]  = dut.u_lane6.scan_in;
  assign lane_scan_in[7]  = dut.u_lane7.scan_in;
  assign lane_scan_out[0] = dut.u_lane0.scan_out;
  assign lane_scan_out[1] = dut.u_lane1.scan_out;
  assign lane_scan_out[2] = dut.u_lane2.scan_out;
  assign lane_scan_out[3] = dut.u_lane3.scan_out;
  assign lane_scan_out[4] = dut.u_lane4.scan_out;
  assign lane_scan_out[5] = dut.u_lane5.scan_out;
  assign lane_scan_out[6] = dut.u_lane6.scan_out;
  assign lane_scan_out[7] = dut.u_lane7.scan_out;

  always @(posedge sample_strobe) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int chain = 0; chain < LANE_SCAN_CHAINS; chain++) begin
        int bit_index;
        bit_index = lane * LANE_SCAN_CHAINS + chain;
        if (lane_scan_in[lane][chain] !== (scan_in[bit_index] ^ LANE_IN_INVERT[bit_index])
            || scan_out[bit_index] !== (lane_scan_out[lane][chain] ^ LANE_OUT_INVERT[bit_index])) begin
          if (pin_mismatches[bit_index] == 0) begin
            $display("SCAN bit %0d: ports and u_lane%0d chain %0d pins differ", bit_index, lane, chain);
          end
          pin_mismatches[bit_index]++;
          level_errors++;
        end
      end
    end
  end

endmodule
