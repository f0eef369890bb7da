// ---------------------------------------------------------------------------
// scu_ext_add.sv: limb-wise extension field addition or subtraction
// ---------------------------------------------------------------------------
module scu_ext_add (
  input  logic [123:0] a,
  input  logic [123:0] b,
  input  logic         subtract,
  output logic [123:0] sum
);

  // Subtraction adds the complement, which is p - b for a 31-bit limb.
  // Both sums are formed at once, and a + b + 1 carries out exactly when
  // a + b >= p, so its low bits are then the reduced result.
  for (genvar limb = 0; limb < 4; limb++) begin : g_limb
    logic [30:0] operand_a;
    logic [30:0] operand_b;
    logic [31:0] plain_sum;
    logic [31:0] reduced_sum;

    assign operand_a   = a[31*limb +: 31];
    assign operand_b   = subtract ? ~b[31*limb +: 31] : b[31*limb +: 31];
    assign plain_sum   = {1'b0, operand_a} + {1'b0, operand_b};
    assign reduced_sum = {1'b0, operand_a} + {1'b0, operand_b} + 32'd1;

    assign sum[31*limb +: 31] = reduced_sum[31] ? reduced_sum[30:0] : plain_sum[30:0];
  end

endmodule
