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

  // Stage 1: twelve partial products
  logic [PARTS_A-1:0][PARTS_B-1:0][18:0] partial;

  for (genvar i = 0; i < PARTS_A; i++) begin : g_part_a
    for (genvar j = 0; j < PARTS_B; j++) begin : g_part_b
      localparam int WIDTH = ((i == 0) ? 11 : 10) + ((j == 3) ? 7 : 8);

      logic [WIDTH-1:0] product;

      always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
          product <= '0;
        end else begin
          product <= WIDTH'(part_a(in_a, i) * part_b(in_b, j));
        end
      end

      assign partial[i][j] = 19'(product);
    end
  end

  // Stage 2: two sums of six rotated partial products
  logic [1:0][33:0] half_next;
  logic [1:0][33:0] half;

  always_comb begin
    half_next = '0;
    for (int i = 0; i < PARTS_A; i++) begin
      for (int j = 0; j < PARTS_B; j++) begin
        half_next[j / 2] = half_next[j / 2]
                         + {3'd0, rotate({12'd0, partial[i][j]}, (low_a(i) + low_b(j)) % 31)};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      half <= '0;
    end else begin
      half <= half_next;
    end
  end

  // Stage 3: total, fold and canonical form, with the wrapped value formed in parallel
  logic [34:0] total;
  logic [31:0] folded;
  logic [31:0] wrapped;

  assign total   = {1'b0, half[0]} + {1'b0, half[1]};
  assign folded  = {1'b0, total[30:0]} + {28'd0, total[34:31]};
  assign wrapped = {1'b0, total[30:0]} + {28'd0, total[34:31]} + 32'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_product <= '0;
    end else if (wrapped[31]) begin
      out_product <= wrapped[30:0];
    end else begin
      out_product <= folded[30:0];
    end
  end

endmodule
