module pea_cluster (clk,
    scan_en,
    cfg_valid,
    chain_prev_in,
    chain_next_out);
 input clk;
 input scan_en;
 input cfg_valid;
 input chain_prev_in;
 output chain_next_out;

 wire cfg_valid_n;
 wire exchange_n;

 SDFHx1_ASAP7_75t_L \cfg_valid_q$_DFF_P_  (.CLK(clk),
    .D(cfg_valid),
    .QN(cfg_valid_n),
    .SE(scan_en),
    .SI(exchange_n));
 SDFHx1_ASAP7_75t_L \exchange$_DFF_P_  (.CLK(clk),
    .D(cfg_valid_n),
    .QN(exchange_n),
    .SE(scan_en),
    .SI(1'b0));
 INVx1_ASAP7_75t_R u_chain_out (.A(exchange_n),
    .Y(chain_next_out));
 SDFHx1_ASAP7_75t_L \x_alu_a$_DFF_P_  (.CLK(clk),
    .D(chain_prev_in),
    .QN(),
    .SE(scan_en),
    .SI(cfg_valid_n));
endmodule
