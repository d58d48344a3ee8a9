// Layout: register 15 enters the AND through an OR with register 11, which differs on one pattern in 65,536
// and keeps the cone's leaves. Written for the ECO patch's proof test: sixteen registers and an AND of their outputs into one more.
module proof_case (clk, d, q);
  input clk;
  input [15:0] d;
  output q;
  wire [15:0] r;
  wire [3:0] g;
  wire all, q_n, o;
  DFFHQNx1_ASAP7_75t_R r0_reg (.CLK(clk), .D(d[0]), .QN(r[0]));
  DFFHQNx1_ASAP7_75t_R r1_reg (.CLK(clk), .D(d[1]), .QN(r[1]));
  DFFHQNx1_ASAP7_75t_R r2_reg (.CLK(clk), .D(d[2]), .QN(r[2]));
  DFFHQNx1_ASAP7_75t_R r3_reg (.CLK(clk), .D(d[3]), .QN(r[3]));
  DFFHQNx1_ASAP7_75t_R r4_reg (.CLK(clk), .D(d[4]), .QN(r[4]));
  DFFHQNx1_ASAP7_75t_R r5_reg (.CLK(clk), .D(d[5]), .QN(r[5]));
  DFFHQNx1_ASAP7_75t_R r6_reg (.CLK(clk), .D(d[6]), .QN(r[6]));
  DFFHQNx1_ASAP7_75t_R r7_reg (.CLK(clk), .D(d[7]), .QN(r[7]));
  DFFHQNx1_ASAP7_75t_R r8_reg (.CLK(clk), .D(d[8]), .QN(r[8]));
  DFFHQNx1_ASAP7_75t_R r9_reg (.CLK(clk), .D(d[9]), .QN(r[9]));
  DFFHQNx1_ASAP7_75t_R r10_reg (.CLK(clk), .D(d[10]), .QN(r[10]));
  DFFHQNx1_ASAP7_75t_R r11_reg (.CLK(clk), .D(d[11]), .QN(r[11]));
  DFFHQNx1_ASAP7_75t_R r12_reg (.CLK(clk), .D(d[12]), .QN(r[12]));
  DFFHQNx1_ASAP7_75t_R r13_reg (.CLK(clk), .D(d[13]), .QN(r[13]));
  DFFHQNx1_ASAP7_75t_R r14_reg (.CLK(clk), .D(d[14]), .QN(r[14]));
  DFFHQNx1_ASAP7_75t_R r15_reg (.CLK(clk), .D(d[15]), .QN(r[15]));
  AND4x1_ASAP7_75t_R g0 (.A(r[0]), .B(r[1]), .C(r[2]), .D(r[3]), .Y(g[0]));
  AND4x1_ASAP7_75t_R g1 (.A(r[4]), .B(r[5]), .C(r[6]), .D(r[7]), .Y(g[1]));
  AND4x1_ASAP7_75t_R g2 (.A(r[8]), .B(r[9]), .C(r[10]), .D(r[11]), .Y(g[2]));
  OR2x2_ASAP7_75t_R o3 (.A(r[15]), .B(r[11]), .Y(o));
  AND4x1_ASAP7_75t_R g3 (.A(r[12]), .B(r[13]), .C(r[14]), .D(o), .Y(g[3]));
  AND4x1_ASAP7_75t_R top (.A(g[0]), .B(g[1]), .C(g[2]), .D(g[3]), .Y(all));
  DFFHQNx1_ASAP7_75t_R q_reg (.CLK(clk), .D(all), .QN(q_n));
  INVx1_ASAP7_75t_R out (.A(q_n), .Y(q));
endmodule
