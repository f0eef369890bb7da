// ---------------------------------------------------------------------------
// base_rare.v: the register loads a[0]; differs from new.v in 1 of 65,536 cases,
// which 2,048 random patterns are unlikely to show
// ---------------------------------------------------------------------------
module t (clk, a, out);
  input clk;
  input [16:0] a;
  output out;
  wire r0, r1, r2, r3, r, d, q;
  BUFx2_ASAP7_75t_R x (.A(a[0]), .Y(d));
  DFFHQNx1_ASAP7_75t_R q_reg (.CLK(clk), .D(d), .QN(q));
  BUFx2_ASAP7_75t_R o (.A(q), .Y(out));
endmodule
