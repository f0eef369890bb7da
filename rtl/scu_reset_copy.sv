// ---------------------------------------------------------------------------
// scu_reset_copy.sv: registered local copies of a synchronized reset
// ---------------------------------------------------------------------------
module scu_reset_copy #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  output logic [COPIES-1:0] rst_n_out
);

  // One flop a region, each placed beside the logic that it resets
  logic [COPIES-1:0] copy_q;

  always_ff @(posedge clk) begin
    if (!rst_n_in) begin
      copy_q <= '0;
    end else begin
      copy_q <= '1;
    end
  end

  // No test bypass here: the input already follows the pin in test mode, and
  // a bypass would join the synchronizer to the ports in timing.
  assign rst_n_out = copy_q;

endmodule
