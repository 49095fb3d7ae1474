module top (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  INVx1_ASAP7_75t_SL inv0 (.A(d), .Y(n1));
  mystery_flop \q_reg  (.CLK(clk), .D(n1), .Q(q));
endmodule
