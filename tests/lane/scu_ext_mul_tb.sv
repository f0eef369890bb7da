// ---------------------------------------------------------------------------
// scu_ext_mul_tb.sv: random product test of the extension multiplier
// ---------------------------------------------------------------------------
module scu_ext_mul_tb;

  parameter int MULTIPLIERS = 3;
  localparam int TAG_WIDTH   = 16;
  localparam longint P       = 64'h7FFF_FFFF;

  logic                 core_clk = 1'b0;
  logic                 core_rst_n = 1'b0;
  logic                 in_valid;
  logic                 in_ready;
  logic [1:0]           in_kind;
  logic [123:0]         in_a;
  logic [123:0]         in_b;
  logic [TAG_WIDTH-1:0] in_tag;
  logic                 out_valid;
  logic [123:0]         out_product;
  logic [TAG_WIDTH-1:0] out_tag;
  logic                 out_next_valid;
  logic [TAG_WIDTH-1:0] out_next_tag;
  logic                 announced_valid = 1'b0;
  logic [TAG_WIDTH-1:0] announced_tag;

  scu_ext_mul #(
    .MULTIPLIERS (MULTIPLIERS),
    .TAG_WIDTH   (TAG_WIDTH)
  ) dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_kind     (in_kind),
    .in_a        (in_a),
    .in_b        (in_b),
    .in_tag      (in_tag),
    .out_valid      (out_valid),
    .out_product    (out_product),
    .out_tag        (out_tag),
    .out_next_valid (out_next_valid),
    .out_next_tag   (out_next_tag)
  );

  always #1 core_clk = !core_clk;

  // Field reference
  function automatic longint mod_mul(longint x, longint y);
    return (x * y) % P;
  endfunction

  function automatic longint mod_add(longint x, longint y);
    return (x + y) % P;
  endfunction

  function automatic longint mod_sub(longint x, longint y);
    return (x + P - y) % P;
  endfunction

  function automatic logic [123:0] ext_mul(logic [123:0] a, logic [123:0] b);
    longint x0, x1, y0, y1, z0, z1, w0, w1;
    longint xz0, xz1, yw0, yw1, xw0, xw1, yz0, yz1;
    longint r0, r1, r2, r3;
    x0 = longint'(a[30:0]);  x1 = longint'(a[61:31]);
    y0 = longint'(a[92:62]); y1 = longint'(a[123:93]);
    z0 = longint'(b[30:0]);  z1 = longint'(b[61:31]);
    w0 = longint'(b[92:62]); w1 = longint'(b[123:93]);
    xz0 = mod_sub(mod_mul(x0, z0), mod_mul(x1, z1));
    xz1 = mod_add(mod_mul(x0, z1), mod_mul(x1, z0));
    yw0 = mod_sub(mod_mul(y0, w0), mod_mul(y1, w1));
    yw1 = mod_add(mod_mul(y0, w1), mod_mul(y1, w0));
    xw0 = mod_sub(mod_mul(x0, w0), mod_mul(x1, w1));
    xw1 = mod_add(mod_mul(x0, w1), mod_mul(x1, w0));
    yz0 = mod_sub(mod_mul(y0, z0), mod_mul(y1, z1));
    yz1 = mod_add(mod_mul(y0, z1), mod_mul(y1, z0));
    // yw * (2 + i)
    r0 = mod_add(xz0, mod_sub(mod_add(yw0, yw0), yw1));
    r1 = mod_add(xz1, mod_add(yw0, mod_add(yw1, yw1)));
    r2 = mod_add(xw0, yz0);
    r3 = mod_add(xw1, yz1);
    return {r3[30:0], r2[30:0], r1[30:0], r0[30:0]};
  endfunction

  function automatic logic [30:0] random_limb(int mode);
    logic [30:0] value;
    case (mode)
      0: value = 31'h7FFF_FFFE;
      1: value = 31'd0;
      2: value = 31'd1;
      default: value = 31'($urandom) % 31'h7FFF_FFFF;
    endcase
    return value;
  endfunction

  function automatic logic [123:0] random_ext(int corner);
    logic [123:0] value;
    for (int limb = 0; limb < 4; limb++) begin
      value[31*limb +: 31] = random_limb((corner != 0) ? int'($urandom % 8) : 3);
    end
    return value;
  endfunction

  logic [123:0] expected [$];
  logic [TAG_WIDTH-1:0] expected_tag [$];
  int errors = 0;
  int checked = 0;

  // The tag announced a cycle ahead must match the product that follows
  always @(posedge core_clk) begin
    if (core_rst_n && (announced_valid !== out_valid
                       || (out_valid && announced_tag !== out_tag))) begin
      $display("BENCH FAIL announced tag %h valid %b, product tag %h valid %b", announced_tag,
               announced_valid, out_tag, out_valid);
      errors++;
    end
    announced_valid <= out_next_valid;
    announced_tag   <= out_next_tag;
  end

  always @(posedge core_clk) begin
    if (core_rst_n && out_valid) begin
      if (expected.size() == 0) begin
        $display("BENCH FAIL unexpected product %h", out_product);
        errors++;
      end else begin
        logic [123:0] want;
        logic [TAG_WIDTH-1:0] want_tag;
        want = expected.pop_front();
        want_tag = expected_tag.pop_front();
        if (want !== out_product || want_tag !== out_tag) begin
          if (errors < 10) begin
            $display("BENCH FAIL product %0d tag %h want %h got %h tag %h", checked, want_tag,
                     want, out_product, out_tag);
          end
          errors++;
        end
        checked++;
      end
    end
  end

  int products;
  int density;
  int cycles;

  initial begin
    in_valid = 1'b0;
    in_kind  = '0;
    in_a     = '0;
    in_b     = '0;
    in_tag   = '0;
    products = 20000;
    repeat (4) @(posedge core_clk);
    core_rst_n = 1'b1;
    for (int phase = 0; phase < 2; phase++) begin
      density = (phase == 0) ? 100 : 60;
      for (int n = 0; n < products / 2; n++) begin
        logic [1:0] kind;
        logic [123:0] a;
        logic [123:0] b;
        kind = 2'($urandom % 4);
        a = random_ext(int'($urandom % 4 == 0));
        b = random_ext(int'($urandom % 4 == 0));
        if (kind == 2'd1 || kind == 2'd2) begin
          a[123:31] = '0;
        end
        if (kind == 2'd2) begin
          b[123:31] = '0;
        end
        if (kind == 2'd3) begin
          a[123:62] = '0;
          b[123:62] = '0;
        end
        while (($urandom % 100) >= density) begin
          @(negedge core_clk);
          in_valid = 1'b0;
        end
        @(negedge core_clk);
        in_valid = 1'b1;
        in_kind  = kind;
        in_a     = a;
        in_b     = b;
        in_tag   = TAG_WIDTH'(n);
        while (!in_ready) begin
          @(negedge core_clk);
        end
        if (kind == 2'd3) begin
          expected.push_back({62'd0, 31'(mod_mul(longint'(a[61:31]), longint'(b[61:31]))),
                              31'(mod_mul(longint'(a[30:0]), longint'(b[30:0])))});
        end else begin
          expected.push_back(ext_mul(a, b));
        end
        expected_tag.push_back(TAG_WIDTH'(n));
      end
      @(negedge core_clk);
      in_valid = 1'b0;
    end
    cycles = 0;
    while (expected.size() != 0 && cycles < 100) begin
      @(posedge core_clk);
      cycles++;
    end
    if (expected.size() != 0) begin
      $display("BENCH FAIL %0d products missing", expected.size());
      errors++;
    end
    if (errors == 0) begin
      $display("checked %0d products", checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
