module pea_top (clk,
    rst_n,
    pclk,
    presetn,
    scan_mode,
    scan_en,
    fab_in_valid,
    fab_out_valid,
    tile_tready,
    res_tvalid,
    apb_pready,
    apb_pslverr,
    irq);
 input clk;
 input rst_n;
 input pclk;
 input presetn;
 input scan_mode;
 input scan_en;
 input fab_in_valid;
 output fab_out_valid;
 output tile_tready;
 output res_tvalid;
 output apb_pready;
 output apb_pslverr;
 output irq;

 wire fabric_0;
 wire ready_n;
 wire error_n;
 wire irq_n;

 SDFHx1_ASAP7_75t_L \fabric_stage[0]  (.CLK(clk),
    .QN(fabric_0),
    .D(fab_in_valid),
    .SE(scan_en),
    .SI(rst_n));
 SDFHx1_ASAP7_75t_L \fabric_stage[1]  (.CLK(clk),
    .QN(fab_out_valid),
    .D(fabric_0),
    .SE(scan_en),
    .SI(fabric_0));
 SDFHx1_ASAP7_75t_L \ready_flop  (.CLK(clk),
    .QN(ready_n),
    .D(rst_n),
    .SE(scan_en),
    .SI(fab_out_valid));
 INVx1_ASAP7_75t_R ready_buffer (.A(ready_n),
    .Y(tile_tready));
 SDFHx1_ASAP7_75t_L \valid_flop  (.CLK(clk),
    .QN(res_tvalid),
    .D(rst_n),
    .SE(scan_en),
    .SI(ready_n));
 SDFHx1_ASAP7_75t_L \pready_flop  (.CLK(pclk),
    .QN(apb_pready),
    .D(presetn),
    .SE(scan_en),
    .SI(res_tvalid));
 SDFHx1_ASAP7_75t_L \pslverr_flop  (.CLK(pclk),
    .QN(error_n),
    .D(presetn),
    .SE(scan_en),
    .SI(apb_pready));
 INVx1_ASAP7_75t_R error_inverter (.A(error_n),
    .Y(apb_pslverr));
 SDFHx1_ASAP7_75t_L \irq_flop  (.CLK(pclk),
    .QN(irq_n),
    .D(presetn),
    .SE(scan_en),
    .SI(error_n));
 INVx1_ASAP7_75t_R irq_inverter (.A(irq_n),
    .Y(irq));
endmodule
