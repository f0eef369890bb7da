// ---------------------------------------------------------------------------
// bank_base.v: the same bank loading when v and e are both 1, each bit one
// AO22 whose select lines come from one AND2 and its inverter, buffered
// ---------------------------------------------------------------------------
module t (clk, e, v, in, out);
  input clk;
  input e;
  input v;
  input [7:0] in;
  output [7:0] out;
  wire s, sb, sn, snb, d0, q0, d1, q1, d2, q2, d3, q3, d4, q4, d5, q5, d6, q6, d7, q7;
  AND2x2_ASAP7_75t_R gs (.A(v), .B(e), .Y(s));
  BUFx4_ASAP7_75t_R bs (.A(s), .Y(sb));
  INVx1_ASAP7_75t_R is (.A(s), .Y(sn));
  BUFx4_ASAP7_75t_R bn (.A(sn), .Y(snb));
  AO22x1_ASAP7_75t_R gd0 (.A1(sb), .A2(in[0]), .B1(snb), .B2(q0), .Y(d0));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(clk), .D(d0), .QN(q0));
  BUFx2_ASAP7_75t_R o0 (.A(q0), .Y(out[0]));
  AO22x1_ASAP7_75t_R gd1 (.A1(sb), .A2(in[1]), .B1(snb), .B2(q1), .Y(d1));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(clk), .D(d1), .QN(q1));
  BUFx2_ASAP7_75t_R o1 (.A(q1), .Y(out[1]));
  AO22x1_ASAP7_75t_R gd2 (.A1(sb), .A2(in[2]), .B1(snb), .B2(q2), .Y(d2));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(clk), .D(d2), .QN(q2));
  BUFx2_ASAP7_75t_R o2 (.A(q2), .Y(out[2]));
  AO22x1_ASAP7_75t_R gd3 (.A1(sb), .A2(in[3]), .B1(snb), .B2(q3), .Y(d3));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(clk), .D(d3), .QN(q3));
  BUFx2_ASAP7_75t_R o3 (.A(q3), .Y(out[3]));
  AO22x1_ASAP7_75t_R gd4 (.A1(sb), .A2(in[4]), .B1(snb), .B2(q4), .Y(d4));
  DFFHQNx1_ASAP7_75t_R r4 (.CLK(clk), .D(d4), .QN(q4));
  BUFx2_ASAP7_75t_R o4 (.A(q4), .Y(out[4]));
  AO22x1_ASAP7_75t_R gd5 (.A1(sb), .A2(in[5]), .B1(snb), .B2(q5), .Y(d5));
  DFFHQNx1_ASAP7_75t_R r5 (.CLK(clk), .D(d5), .QN(q5));
  BUFx2_ASAP7_75t_R o5 (.A(q5), .Y(out[5]));
  AO22x1_ASAP7_75t_R gd6 (.A1(sb), .A2(in[6]), .B1(snb), .B2(q6), .Y(d6));
  DFFHQNx1_ASAP7_75t_R r6 (.CLK(clk), .D(d6), .QN(q6));
  BUFx2_ASAP7_75t_R o6 (.A(q6), .Y(out[6]));
  AO22x1_ASAP7_75t_R gd7 (.A1(sb), .A2(in[7]), .B1(snb), .B2(q7), .Y(d7));
  DFFHQNx1_ASAP7_75t_R r7 (.CLK(clk), .D(d7), .QN(q7));
  BUFx2_ASAP7_75t_R o7 (.A(q7), .Y(out[7]));
endmodule
