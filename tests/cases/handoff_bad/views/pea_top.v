module pea_top (clk, din, dout);
  input clk;
  input din;
  output dout;
  wire clk_root;
  wire a0;
  wire a1;
  wire b0;
  wire b1;

  BUFx4_ASAP7_75t_R clkbuf_root (.A(clk), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_R t0 (.CLK(clk_root), .D(din), .QN(a0));
  INVx1_ASAP7_75t_R ti (.A(a0), .Y(a1));
  pea_cluster u_cluster (.clk(clk_root), .d(a1), .q(b0));
  DFFHQNx1_ASAP7_75t_R t1 (.CLK(clk_root), .D(b0), .QN(b1));
  INVx1_ASAP7_75t_R to (.A(b1), .Y(dout));
endmodule
