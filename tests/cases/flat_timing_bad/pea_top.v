module pea_top (clk, din, spare, dout);
  input clk;
  input din;
  input spare;
  output dout;
  wire a0;
  wire a1;
  wire b0;
  wire b1;
  wire b2;

  DFFHQNx1_ASAP7_75t_R t0 (.CLK(clk), .D(din), .QN(a0));
  INVx1_ASAP7_75t_R ti (.A(a0), .Y(a1));
  pea_cluster \g_cluster[0].u_cluster  (.clk(clk), .d(a1), .q(b0));
  pea_cluster \g_cluster[1].u_cluster  (.clk(clk), .d(b0), .q(b1));
  DFFHQNx1_ASAP7_75t_R t1 (.CLK(clk), .D(b1), .QN(b2));
  INVx1_ASAP7_75t_R to (.A(b2), .Y(dout));
endmodule
