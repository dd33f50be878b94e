module top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire d;
  wire q;
  wire e;
  wire p;
  DFFHQNx1_ASAP7_75t_L \s_q$_DFF_P_  (.CLK(clk), .D(a), .QN(p));
  XOR2x2_ASAP7_75t_R g1 (.A(p), .B(b), .Y(d));
  DFFHQNx1_ASAP7_75t_L \r_q$_DFF_P_  (.CLK(clk), .D(d), .QN(q));
  INVx1_ASAP7_75t_R g2 (.A(q), .Y(y));
endmodule
