module top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire d;
  wire q;
  AND2x2_ASAP7_75t_R g1 (.A(a), .B(b), .Y(d));
  DFFHQNx1_ASAP7_75t_L \r_q$_DFF_P_  (.CLK(clk), .D(d), .QN(q));
  INVx1_ASAP7_75t_R g2 (.A(q), .Y(y));
endmodule
