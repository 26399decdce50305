module vt_bad (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;

  wire n1;
  wire n2;
  wire n3;
  wire q;

  NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  XOR2xp5_ASAP7_75t_SL u3 (.A(n2), .B(a), .Y(n3));
  DFFHQNx1_ASAP7_75t_R q_reg (.CLK(clk), .D(n3), .QN(q));
  INVx1_ASAP7_75t_R u4 (.A(q), .Y(y));
endmodule
