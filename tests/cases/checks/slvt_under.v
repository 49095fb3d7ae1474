module half (a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_SL \u0.inv  (.A(a), .Y(y));
endmodule

module top (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire n1;
  wire n2;
  half low (.a(d[0]), .y(n1));
  BUFx2_ASAP7_75t_R \u1.buf  (.A(d[1]), .Y(n2));
  DFFHQNx1_ASAP7_75t_L \q_reg[0]  (.CLK(clk), .D(n1), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \q_reg[1]  (.CLK(clk), .D(n2), .QN(q[1]));
  TIELOx1_ASAP7_75t_R tie (.L());
  FILLERxp5_ASAP7_75t_SL fill ();
endmodule
