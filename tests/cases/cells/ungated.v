module dpd_adapter (clk, en, d, q);
  input clk;
  input en;
  input [3:0] d;
  output [3:0] q;
  wire gclk;
  wire leaf;
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(en), .SE(1'b0), .GCLK(gclk));
  BUFx4f_ASAP7_75t_SL clkbuf_leaf_0 (.A(clk), .Y(leaf));
  SDFHx1_ASAP7_75t_SL \q_reg[0]  (.CLK(leaf), .D(d[0]), .QN(q[0]), .SE(1'b0), .SI(1'b0));
  SDFHx1_ASAP7_75t_SL \q_reg[1]  (.CLK(leaf), .D(d[1]), .QN(q[1]), .SE(1'b0), .SI(1'b0));
  SDFHx1_ASAP7_75t_L \q_reg[2]  (.CLK(gclk), .D(d[2]), .QN(q[2]), .SE(1'b0), .SI(1'b0));
  SDFHx1_ASAP7_75t_L \q_reg[3]  (.CLK(leaf), .D(d[3]), .QN(q[3]), .SE(1'b0), .SI(1'b0));
endmodule
