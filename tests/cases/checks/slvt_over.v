module top (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL inv0 (.A(d[0]), .Y(n1));
  INVx1_ASAP7_75t_SL inv1 (.A(d[1]), .Y(n2));
  DFFHQNx1_ASAP7_75t_R \q_reg[0]  (.CLK(clk), .D(n1), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \q_reg[1]  (.CLK(clk), .D(n2), .QN(q[1]));
  TIELOx1_ASAP7_75t_R tie (.L());
endmodule
