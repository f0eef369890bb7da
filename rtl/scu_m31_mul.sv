// ---------------------------------------------------------------------------
// scu_m31_mul.sv: pipelined Mersenne-31 multiplier
// ---------------------------------------------------------------------------
module scu_m31_mul (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [30:0] in_a,
  input  logic [30:0] in_b,
  output logic [30:0] out_product
);

  // Operands may be 2^31 - 1, which is taken as zero. The result is canonical.

  // Modulo 2^31 - 1 a shift is a rotation, so every partial product is folded into
  // 31 bits by wiring alone.
  function automatic logic [30:0] rotate(input logic [30:0] value, input int shift);
    logic [61:0] doubled;
    doubled = {value, value} << shift;
    return doubled[61:31];
  endfunction

  // Carry-save step modulo 2^31 - 1: the carry out of bit 30 weighs 2^31, which is
  // one, so it wraps into bit 0 and every vector stays 31 bits wide.
  function automatic logic [61:0] compress(input logic [30:0] x, input logic [30:0] y,
                                           input logic [30:0] z);
    logic [30:0] sum;
    logic [30:0] carry;
    sum   = x ^ y ^ z;
    carry = (x & y) | (x & z) | (y & z);
    return {carry[29:0], carry[30], sum};
  endfunction

  // a in parts of 11, 10 and 10 bits, b in parts of 8, 8, 8 and 7 bits
  localparam int PARTS_A = 3;
  localparam int PARTS_B = 4;

  function automatic int low_a(input int part);
    return (part == 0) ? 0 : ((part == 1) ? 11 : 21);
  endfunction

  function automatic int low_b(input int part);
    return 8 * part;
  endfunction

  function automatic logic [10:0] part_a(input logic [30:0] value, input int part);
    return (part == 0) ? value[10:0] : ((part == 1) ? {1'b0, value[20:11]} : {1'b0, value[30:21]});
  endfunction

  function automatic logic [7:0] part_b(input logic [30:0] value, input int part);
    return (part == 3) ? {1'b0, value[30:24]} : value[8*part +: 8];
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: operand registers, then twelve partial products
  // ---------------------------------------------------------------------------
  // Each partial product has its own copy of its two operand parts, so that no
  // operand bit drives more than one small multiplier. The copies must not be
  // merged in synthesis.
  logic [PARTS_A-1:0][PARTS_B-1:0][18:0] partial;

  for (genvar i = 0; i < PARTS_A; i++) begin : g_part_a
    for (genvar j = 0; j < PARTS_B; j++) begin : g_part_b
      localparam int WIDTH = ((i == 0) ? 11 : 10) + ((j == 3) ? 7 : 8);

      logic [10:0]      operand_a;
      logic [7:0]       operand_b;
      logic [WIDTH-1:0] product;

      always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
          operand_a <= '0;
          operand_b <= '0;
          product   <= '0;
        end else begin
          operand_a <= part_a(in_a, i);
          operand_b <= part_b(in_b, j);
          product   <= WIDTH'(operand_a * operand_b);
        end
      end

      assign partial[i][j] = 19'(product);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: twelve rotated partial products in carry-save form
  // ---------------------------------------------------------------------------
  logic [11:0][30:0] term;
  logic [30:0]       pair_sum_next;
  logic [30:0]       pair_carry_next;
  logic [30:0]       pair_sum;
  logic [30:0]       pair_carry;

  always_comb begin
    logic [7:0][30:0] level1;
    logic [5:0][30:0] level2;
    logic [3:0][30:0] level3;
    logic [2:0][30:0] level4;

    for (int i = 0; i < PARTS_A; i++) begin
      for (int j = 0; j < PARTS_B; j++) begin
        term[PARTS_B*i + j] = rotate({12'd0, partial[i][j]}, (low_a(i) + low_b(j)) % 31);
      end
    end

    // 12 to 8 to 6 to 4 to 3 to 2 vectors
    for (int k = 0; k < 4; k++) begin
      {level1[2*k+1], level1[2*k]} = compress(term[3*k], term[3*k+1], term[3*k+2]);
    end
    {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
    {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
    level2[5:4]            = level1[7:6];
    {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
    {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
    {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
    level4[2]              = level3[3];
    {pair_carry_next, pair_sum_next} = compress(level4[0], level4[1], level4[2]);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pair_sum   <= '0;
      pair_carry <= '0;
    end else begin
      pair_sum   <= pair_sum_next;
      pair_carry <= pair_carry_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: end-around carry addition to canonical form
  // ---------------------------------------------------------------------------
  // The sum and the sum plus one are formed side by side. Only two all-ones
  // vectors would leave 2^31 - 1, so that case is caught from the inputs.
  logic [31:0] plain;
  logic [31:0] wrapped;
  logic        both_full;

  assign plain     = {1'b0, pair_sum} + {1'b0, pair_carry};
  assign wrapped   = {1'b0, pair_sum} + {1'b0, pair_carry} + 32'd1;
  assign both_full = (&pair_sum) && (&pair_carry);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_product <= '0;
    end else if (both_full) begin
      out_product <= '0;
    end else if (wrapped[31]) begin
      out_product <= wrapped[30:0];
    end else begin
      out_product <= plain[30:0];
    end
  end

endmodule
