// ---------------------------------------------------------------------------
// new.v: the register loads a[0], inverted when all of a[16:1] are 1
// ---------------------------------------------------------------------------
module t (clk, a, out);
  input clk;
  input [16:0] a;
  output out;
  wire r0, r1, r2, r3, r, d, q;
  AND4x1_ASAP7_75t_R g0 (.A(a[1]), .B(a[2]), .C(a[3]), .D(a[4]), .Y(r0));
  AND4x1_ASAP7_75t_R g1 (.A(a[5]), .B(a[6]), .C(a[7]), .D(a[8]), .Y(r1));
  AND4x1_ASAP7_75t_R g2 (.A(a[9]), .B(a[10]), .C(a[11]), .D(a[12]), .Y(r2));
  AND4x1_ASAP7_75t_R g3 (.A(a[13]), .B(a[14]), .C(a[15]), .D(a[16]), .Y(r3));
  AND4x1_ASAP7_75t_R g4 (.A(r0), .B(r1), .C(r2), .D(r3), .Y(r));
  XOR2xp5_ASAP7_75t_R x (.A(a[0]), .B(r), .Y(d));
  DFFHQNx1_ASAP7_75t_R q_reg (.CLK(clk), .D(d), .QN(q));
  BUFx2_ASAP7_75t_R o (.A(q), .Y(out));
endmodule
