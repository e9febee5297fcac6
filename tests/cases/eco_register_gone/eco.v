module tiny(clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire n1;
  wire q1;
  NAND2x1_ASAP7_75t_L g1 (.A(a), .B(c), .Y(n1));
  DFFHQNx1_ASAP7_75t_L \r1$_DFF_P_  (.CLK(clk), .D(n1), .QN(q1));
  INVx1_ASAP7_75t_L g2 (.A(q1), .Y(y));
endmodule
