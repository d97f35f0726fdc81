module pea_top (clk,
    scan_en,
    cfg_in,
    fab_in_valid,
    fab_out_valid);
 input clk;
 input scan_en;
 input cfg_in;
 input fab_in_valid;
 output fab_out_valid;

 wire cfg_valid_n;
 wire \link_cfg_valid[0] ;
 wire \link_cfg_valid[1] ;
 wire \link_cfg_valid[2] ;
 wire station_east_n;
 wire \chain[0] ;
 wire \chain[1] ;
 wire \chain_buffered[0] ;
 wire \chain_buffered[1] ;
 wire \chain_staged[1] ;
 wire fabric_west_n;
 wire fabric_middle_n;
 wire fabric_extra_n;

 SDFHx1_ASAP7_75t_L \u_distributor/cfg_valid$_DFF_P_  (.CLK(clk),
    .D(cfg_in),
    .QN(cfg_valid_n),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_station_west/cluster_cfg_valid[0]$_DFF_P_  (.CLK(clk),
    .D(cfg_valid_n),
    .QN(\link_cfg_valid[0] ),
    .SE(scan_en),
    .SI(1'b0));
 BUFx2_ASAP7_75t_R u_skip_station (.A(cfg_valid_n),
    .Y(\link_cfg_valid[1] ));
 SDFHx1_ASAP7_75t_L \u_station_east/cluster_cfg_valid[0]$_DFF_P_  (.CLK(clk),
    .D(cfg_valid_n),
    .QN(station_east_n),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_station_east/cluster_cfg_valid_extra$_DFF_P_  (.CLK(clk),
    .D(station_east_n),
    .QN(\link_cfg_valid[2] ),
    .SE(scan_en),
    .SI(1'b0));

 pea_cluster \g_cluster[0].u_cluster  (.clk(clk),
    .scan_en(scan_en),
    .cfg_valid(\link_cfg_valid[0] ),
    .chain_prev_in(1'b0),
    .chain_next_out(\chain[0] ));
 pea_cluster \g_cluster[1].u_cluster  (.clk(clk),
    .scan_en(scan_en),
    .cfg_valid(\link_cfg_valid[1] ),
    .chain_prev_in(\chain_buffered[0] ),
    .chain_next_out(\chain[1] ));
 pea_cluster \g_cluster[2].u_cluster  (.clk(clk),
    .scan_en(scan_en),
    .cfg_valid(\link_cfg_valid[2] ),
    .chain_prev_in(\chain_staged[1] ),
    .chain_next_out());
 BUFx4_ASAP7_75t_R u_chain_repeater_0 (.A(\chain[0] ),
    .Y(\chain_buffered[0] ));
 SDFHx1_ASAP7_75t_L \u_chain_stage_1$_DFF_P_  (.CLK(clk),
    .D(\chain[1] ),
    .QN(\chain_staged[1] ),
    .SE(scan_en),
    .SI(1'b0));

 SDFHx1_ASAP7_75t_L \u_fabric_west/valid_out$_DFF_P_  (.CLK(clk),
    .D(fab_in_valid),
    .QN(fabric_west_n),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_fabric_middle/valid_out$_DFF_P_  (.CLK(clk),
    .D(fabric_west_n),
    .QN(fabric_middle_n),
    .SE(scan_en),
    .SI(1'b0));
 SDFHx1_ASAP7_75t_L \u_fabric_extra/valid_out$_DFF_P_  (.CLK(clk),
    .D(fabric_middle_n),
    .QN(fabric_extra_n),
    .SE(scan_en),
    .SI(fab_in_valid));
 INVx1_ASAP7_75t_R u_fabric_out (.A(fabric_extra_n),
    .Y(fab_out_valid));
endmodule
