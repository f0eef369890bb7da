// ---------------------------------------------------------------------------
// scan_lane_tb.sv: scan shift testbench of the lane netlist
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module scan_lane_tb;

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

  // Functional inputs are held at 0 and the reset inactive, since a shift
  // must not depend on them.
  scu_lane dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .lane_id       (3'd0),
    .dn_valid      (1'b0),
    .dn_op         (3'd0),
    .dn_lane       (3'd0),
    .dn_addr       (17'd0),
    .dn_data       (124'd0),
    .dn_chal_valid (1'b0),
    .dn_chal_data  (124'd0),
    .dn_credit     (1'b0),
    .up_valid      (),
    .up_kind       (),
    .up_data       (),
    .up_count      (),
    .up_busy       (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
