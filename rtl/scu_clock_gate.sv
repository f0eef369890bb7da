// ---------------------------------------------------------------------------
// scu_clock_gate.sv: integrated clock gate with reset in the enable
// ---------------------------------------------------------------------------
module scu_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The gate stays open during reset so that the registers behind it are reset.
  logic open;

  assign open = enable || !rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
