// Eight-cluster SIMD vision array with its tile, result, register and fabric paths.
module pea_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // TILE STREAM
  input  logic [127:0] tile_tdata,
  input  logic         tile_tvalid,
  output logic         tile_tready,
  input  logic         tile_tlast,
  input  logic [3:0]   tile_tdest,
  input  logic         tile_tuser,

  // RESULT STREAM
  output logic [63:0]  res_tdata,
  output logic         res_tvalid,
  input  logic         res_tready,
  output logic         res_tlast,
  output logic [3:0]   res_tid,

  // FABRIC BUS
  input  logic [255:0] fab_in_data,
  input  logic [31:0]  fab_in_side,
  input  logic         fab_in_valid,
  output logic [255:0] fab_out_data,
  output logic [31:0]  fab_out_side,
  output logic         fab_out_valid,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         irq,

  // TEST
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  // Station 0 (west) serves clusters 0, 1, 6 and 7, station 1 (east) clusters 2 to 5
  localparam logic [7:0]      STATION_OF = 8'b0011_1100;
  localparam logic [15:0]     SLOT_OF    = 16'b11_10_11_10_01_00_01_00;   // two bits per cluster

  // RESETS
  logic core_sync_rst_n;
  logic east_sync_rst_n;
  logic station_rst_n;
  logic core_rst_n;
  logic apb_rst_n;

  // TILE PATH
  logic         admit;
  logic         take;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         tw_valid;
  logic [7:0]   tw_sel;
  logic [1:0]   tw_kind;
  logic [7:0]   tw_row;
  logic [127:0] tw_data;
  logic         tw_last;
  logic [15:0]  credits;
  logic         error_prog_running;
  logic         error_bad_dest;

  // REGISTER PATH
  logic         cmd_valid;
  logic [11:2]  cmd_addr;
  logic         cmd_write;
  logic [31:0]  cmd_wdata;
  logic         cmd_done;
  logic [31:0]  cmd_rdata;
  logic         cmd_error;
  logic         irq_level;
  logic [7:0]   enable;
  logic [1:0]   collect_mode;
  logic [7:0]   collect_set;
  logic         request_valid;
  logic [7:0]   request_sel;
  logic         request_read;
  logic [5:0]   request_addr;
  logic [31:0]  request_wdata;
  logic [7:0]   start_sel;
  logic         start_halt;
  logic [7:0]   halt_sel;
  logic         cfg_valid;
  logic [7:0]   cfg_sel;
  logic         cfg_read;
  logic [5:0]   cfg_addr;
  logic [31:0]  cfg_wdata;

  // RESULT PATH
  logic [7:0]   rs_credit;
  logic         read_valid;
  logic [31:0]  read_data;
  logic         result_valid;
  logic [63:0]  result_data;
  logic [3:0]   result_tid;
  logic         result_last;
  logic         result_ready;

  // GROUP STALL
  logic [7:0]   sync_go;
  logic [7:0]   sync_hold;
  logic [7:0]   start_waiting;

  // FABRIC
  logic [255:0] fab_mid_data;
  logic [31:0]  fab_mid_side;
  logic         fab_mid_valid;

  // WEST SIDE OF THE STATIONS, BY STATION AND SLOT
  logic [1:0][3:0]         station_tw_sel;
  logic [1:0][3:0]         station_cfg_sel;
  logic [1:0][3:0]         station_rs_credit;
  logic [1:0][3:0]         station_sync_go;
  logic [1:0][3:0]         station_sync_hold;
  logic [1:0][3:0]         station_tw_credit;
  logic [1:0][3:0]         station_rs_valid;
  logic [1:0][3:0]         station_rs_kind;
  logic [1:0][3:0][31:0]   station_rs_data;
  logic [1:0][3:0]         station_rs_last;
  logic [1:0][3:0]         station_sts_busy;
  logic [1:0][3:0]         station_sts_halted;
  logic [1:0][3:0]         station_sts_error;
  logic [1:0][3:0]         station_sts_issue;
  logic [1:0][3:0]         station_sts_stall;
  logic [1:0][3:0]         station_sync_full;
  logic [1:0][3:0]         station_sync_req;

  // WEST SIDE OF THE STATIONS, BY CLUSTER
  logic [7:0]              west_tw_credit;
  logic [7:0]              west_rs_valid;
  logic [7:0]              west_rs_kind;
  logic [7:0][31:0]        west_rs_data;
  logic [7:0]              west_rs_last;
  logic [7:0]              west_sts_busy;
  logic [7:0]              west_sts_halted;
  logic [7:0]              west_sts_error;
  logic [7:0]              west_sts_issue;
  logic [7:0]              west_sts_stall;
  logic [7:0]              west_sync_full;
  logic [7:0]              west_sync_req;

  // CLUSTER SIDE OF THE STATIONS, BY STATION AND SLOT
  logic [1:0]              link_rst_n;
  logic [1:0]              link_tw_valid;
  logic [1:0][3:0]         link_tw_sel;
  logic [1:0][1:0]         link_tw_kind;
  logic [1:0][7:0]         link_tw_row;
  logic [1:0][127:0]       link_tw_data;
  logic [1:0]              link_tw_last;
  logic [1:0]              link_cfg_valid;
  logic [1:0][3:0]         link_cfg_sel;
  logic [1:0]              link_cfg_read;
  logic [1:0][5:0]         link_cfg_addr;
  logic [1:0][31:0]        link_cfg_wdata;
  logic [1:0][3:0]         link_rs_credit;
  logic [1:0][3:0]         link_sync_go;
  logic [1:0][3:0]         link_sync_hold;
  logic [1:0][3:0]         link_tw_credit;
  logic [1:0][3:0]         link_rs_valid;
  logic [1:0][3:0]         link_rs_kind;
  logic [1:0][3:0][31:0]   link_rs_data;
  logic [1:0][3:0]         link_rs_last;
  logic [1:0][3:0]         link_sts_busy;
  logic [1:0][3:0]         link_sts_halted;
  logic [1:0][3:0]         link_sts_error;
  logic [1:0][3:0]         link_sts_issue;
  logic [1:0][3:0]         link_sts_stall;
  logic [1:0][3:0]         link_sync_full;
  logic [1:0][3:0]         link_sync_req;

  // CHAIN AND SCAN
  logic [7:0][31:0]        chain_prev_out;
  logic [7:0][31:0]        chain_next_out;
  logic [7:0][3:0]         cluster_scan_out;
  logic                    unused_inputs;

  // RESET SYNCHRONIZERS
  pea_reset_sync u_reset_sync_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_sync_rst_n)
  );

  pea_reset_stretch u_reset_stretch (
    .clk           (clk),
    .rst_n_in      (core_sync_rst_n),
    .station_rst_n (station_rst_n),
    .core_rst_n    (core_rst_n)
  );

  // A second synchronizer of rst_n beside the result slice, so the gating of res_tvalid stays at the east pins
  pea_reset_sync u_reset_sync_east (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (east_sync_rst_n)
  );

  pea_reset_sync u_reset_sync_apb (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // TILE INPUT
  // The slices take the stations' reset, one cycle ahead of the rest of the core logic, so their handshakes
  // are off in every cycle in which that logic is in reset
  pea_tile_slice u_tile_slice (
    .clk         (clk),
    .rst_n       (station_rst_n),
    .rst_sync_n  (core_sync_rst_n),
    .tile_tdata  (tile_tdata),
    .tile_tvalid (tile_tvalid),
    .tile_tready (tile_tready),
    .tile_tlast  (tile_tlast),
    .admit       (admit),
    .take        (take),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_last   (beat_last)
  );

  pea_distributor u_distributor (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .tile_tvalid        (tile_tvalid),
    .tile_tlast         (tile_tlast),
    .tile_tdest         (tile_tdest),
    .tile_tuser         (tile_tuser),
    .take               (take),
    .admit              (admit),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_last          (beat_last),
    .enable             (enable),
    .halted             (west_sts_halted),
    .start_waiting      (start_waiting),
    .credit_return      (west_tw_credit),
    .request_valid      (request_valid),
    .request_sel        (request_sel),
    .request_read       (request_read),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .halt_sel           (halt_sel),
    .tw_valid           (tw_valid),
    .tw_sel             (tw_sel),
    .tw_kind            (tw_kind),
    .tw_row             (tw_row),
    .tw_data            (tw_data),
    .tw_last            (tw_last),
    .cfg_valid          (cfg_valid),
    .cfg_sel            (cfg_sel),
    .cfg_read           (cfg_read),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .credits            (credits),
    .error_prog_running (error_prog_running),
    .error_bad_dest     (error_bad_dest)
  );

  // GROUP STALL
  pea_group_sync u_group_sync (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .sync_full     (west_sync_full),
    .sync_req      (west_sync_req),
    .start_sel     (start_sel),
    .start_halt    (start_halt),
    .halt_sel      (halt_sel),
    .busy          (west_sts_busy),
    .halted        (west_sts_halted),
    .sync_go       (sync_go),
    .sync_hold     (sync_hold),
    .start_waiting (start_waiting)
  );

  // RESULT COLLECTOR AND OUTPUT
  pea_collector u_collector (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rs_valid     (west_rs_valid),
    .rs_kind      (west_rs_kind),
    .rs_data      (west_rs_data),
    .rs_last      (west_rs_last),
    .rs_credit    (rs_credit),
    .collect_mode (collect_mode),
    .collect_set  (collect_set),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .out_valid    (result_valid),
    .out_data     (result_data),
    .out_tid      (result_tid),
    .out_last     (result_last),
    .out_ready    (result_ready)
  );

  pea_result_slice u_result_slice (
    .clk         (clk),
    .rst_n       (station_rst_n),
    .rst_sync_n  (east_sync_rst_n),
    .in_valid    (result_valid),
    .in_data     (result_data),
    .in_tid      (result_tid),
    .in_last     (result_last),
    .in_ready    (result_ready),
    .res_tdata   (res_tdata),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tlast   (res_tlast),
    .res_tid     (res_tid)
  );

  // APB
  pea_apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr[11:2]),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_addr    (cmd_addr),
    .cmd_write   (cmd_write),
    .cmd_wdata   (cmd_wdata),
    .cmd_done    (cmd_done),
    .cmd_rdata   (cmd_rdata),
    .cmd_error   (cmd_error),
    .irq_level   (irq_level)
  );

  pea_apb_regs u_apb_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .cmd_valid          (cmd_valid),
    .cmd_addr           (cmd_addr),
    .cmd_write          (cmd_write),
    .cmd_wdata          (cmd_wdata),
    .cmd_done           (cmd_done),
    .cmd_rdata          (cmd_rdata),
    .cmd_error          (cmd_error),
    .irq_level          (irq_level),
    .enable             (enable),
    .collect_mode       (collect_mode),
    .collect_set        (collect_set),
    .request_valid      (request_valid),
    .request_sel        (request_sel),
    .request_read       (request_read),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .start_sel          (start_sel),
    .start_halt         (start_halt),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .sts_busy           (west_sts_busy),
    .sts_halted         (west_sts_halted),
    .sts_error          (west_sts_error),
    .sts_issue          (west_sts_issue),
    .sts_stall          (west_sts_stall),
    .credits            (credits),
    .error_prog_running (error_prog_running),
    .error_bad_dest     (error_bad_dest)
  );

  // FABRIC PIPE
  pea_fabric_stage u_fabric_west (
    .clk       (clk),
    .data_in   (fab_in_data),
    .side_in   (fab_in_side),
    .valid_in  (fab_in_valid),
    .data_out  (fab_mid_data),
    .side_out  (fab_mid_side),
    .valid_out (fab_mid_valid)
  );

  pea_fabric_stage u_fabric_middle (
    .clk       (clk),
    .data_in   (fab_mid_data),
    .side_in   (fab_mid_side),
    .valid_in  (fab_mid_valid),
    .data_out  (fab_out_data),
    .side_out  (fab_out_side),
    .valid_out (fab_out_valid)
  );

  // STATION MAPPING
  for (genvar c = 0; c < 8; c++) begin : g_map
    localparam logic       S = STATION_OF[c];
    localparam logic [1:0] I = SLOT_OF[2*c +: 2];

    assign station_tw_sel[S][I]     = tw_sel[c];
    assign station_cfg_sel[S][I]    = cfg_sel[c];
    assign station_rs_credit[S][I]  = rs_credit[c];
    assign station_sync_go[S][I]    = sync_go[c];
    assign station_sync_hold[S][I]  = sync_hold[c];

    assign west_tw_credit[c]  = station_tw_credit[S][I];
    assign west_rs_valid[c]   = station_rs_valid[S][I];
    assign west_rs_kind[c]    = station_rs_kind[S][I];
    assign west_rs_data[c]    = station_rs_data[S][I];
    assign west_rs_last[c]    = station_rs_last[S][I];
    assign west_sts_busy[c]   = station_sts_busy[S][I];
    assign west_sts_halted[c] = station_sts_halted[S][I];
    assign west_sts_error[c]  = station_sts_error[S][I];
    assign west_sts_issue[c]  = station_sts_issue[S][I];
    assign west_sts_stall[c]  = station_sts_stall[S][I];
    assign west_sync_full[c]  = station_sync_full[S][I];
    assign west_sync_req[c]   = station_sync_req[S][I];
  end

  // STATIONS
  pea_station u_station_west (
    .clk                (clk),
    .rst_n_in           (station_rst_n),
    .tw_valid           (tw_valid),
    .tw_sel             (station_tw_sel[0]),
    .tw_kind            (tw_kind),
    .tw_row             (tw_row),
    .tw_data            (tw_data),
    .tw_last            (tw_last),
    .cfg_valid          (cfg_valid),
    .cfg_sel            (station_cfg_sel[0]),
    .cfg_read           (cfg_read),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .rs_credit          (station_rs_credit[0]),
    .sync_go            (station_sync_go[0]),
    .sync_hold          (station_sync_hold[0]),
    .cluster_rst_n      (link_rst_n[0]),
    .cluster_tw_valid   (link_tw_valid[0]),
    .cluster_tw_sel     (link_tw_sel[0]),
    .cluster_tw_kind    (link_tw_kind[0]),
    .cluster_tw_row     (link_tw_row[0]),
    .cluster_tw_data    (link_tw_data[0]),
    .cluster_tw_last    (link_tw_last[0]),
    .cluster_cfg_valid  (link_cfg_valid[0]),
    .cluster_cfg_sel    (link_cfg_sel[0]),
    .cluster_cfg_read   (link_cfg_read[0]),
    .cluster_cfg_addr   (link_cfg_addr[0]),
    .cluster_cfg_wdata  (link_cfg_wdata[0]),
    .cluster_rs_credit  (link_rs_credit[0]),
    .cluster_sync_go    (link_sync_go[0]),
    .cluster_sync_hold  (link_sync_hold[0]),
    .cluster_tw_credit  (link_tw_credit[0]),
    .cluster_rs_valid   (link_rs_valid[0]),
    .cluster_rs_kind    (link_rs_kind[0]),
    .cluster_rs_data    (link_rs_data[0]),
    .cluster_rs_last    (link_rs_last[0]),
    .cluster_sts_busy   (link_sts_busy[0]),
    .cluster_sts_halted (link_sts_halted[0]),
    .cluster_sts_error  (link_sts_error[0]),
    .cluster_sts_issue  (link_sts_issue[0]),
    .cluster_sts_stall  (link_sts_stall[0]),
    .cluster_sync_full  (link_sync_full[0]),
    .cluster_sync_req   (link_sync_req[0]),
    .tw_credit          (station_tw_credit[0]),
    .rs_valid           (station_rs_valid[0]),
    .rs_kind            (station_rs_kind[0]),
    .rs_data            (station_rs_data[0]),
    .rs_last            (station_rs_last[0]),
    .sts_busy           (station_sts_busy[0]),
    .sts_halted         (station_sts_halted[0]),
    .sts_error          (station_sts_error[0]),
    .sts_issue          (station_sts_issue[0]),
    .sts_stall          (station_sts_stall[0]),
    .sync_full          (station_sync_full[0]),
    .sync_req           (station_sync_req[0])
  );

  pea_station u_station_east (
    .clk                (clk),
    .rst_n_in           (station_rst_n),
    .tw_valid           (tw_valid),
    .tw_sel             (station_tw_sel[1]),
    .tw_kind            (tw_kind),
    .tw_row             (tw_row),
    .tw_data            (tw_data),
    .tw_last            (tw_last),
    .cfg_valid          (cfg_valid),
    .cfg_sel            (station_cfg_sel[1]),
    .cfg_read           (cfg_read),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .rs_credit          (station_rs_credit[1]),
    .sync_go            (station_sync_go[1]),
    .sync_hold          (station_sync_hold[1]),
    .cluster_rst_n      (link_rst_n[1]),
    .cluster_tw_valid   (link_tw_valid[1]),
    .cluster_tw_sel     (link_tw_sel[1]),
    .cluster_tw_kind    (link_tw_kind[1]),
    .cluster_tw_row     (link_tw_row[1]),
    .cluster_tw_data    (link_tw_data[1]),
    .cluster_tw_last    (link_tw_last[1]),
    .cluster_cfg_valid  (link_cfg_valid[1]),
    .cluster_cfg_sel    (link_cfg_sel[1]),
    .cluster_cfg_read   (link_cfg_read[1]),
    .cluster_cfg_addr   (link_cfg_addr[1]),
    .cluster_cfg_wdata  (link_cfg_wdata[1]),
    .cluster_rs_credit  (link_rs_credit[1]),
    .cluster_sync_go    (link_sync_go[1]),
    .cluster_sync_hold  (link_sync_hold[1]),
    .cluster_tw_credit  (link_tw_credit[1]),
    .cluster_rs_valid   (link_rs_valid[1]),
    .cluster_rs_kind    (link_rs_kind[1]),
    .cluster_rs_data    (link_rs_data[1]),
    .cluster_rs_last    (link_rs_last[1]),
    .cluster_sts_busy   (link_sts_busy[1]),
    .cluster_sts_halted (link_sts_halted[1]),
    .cluster_sts_error  (link_sts_error[1]),
    .cluster_sts_issue  (link_sts_issue[1]),
    .cluster_sts_stall  (link_sts_stall[1]),
    .cluster_sync_full  (link_sync_full[1]),
    .cluster_sync_req   (link_sync_req[1]),
    .tw_credit          (station_tw_credit[1]),
    .rs_valid           (station_rs_valid[1]),
    .rs_kind            (station_rs_kind[1]),
    .rs_data            (station_rs_data[1]),
    .rs_last            (station_rs_last[1]),
    .sts_busy           (station_sts_busy[1]),
    .sts_halted         (station_sts_halted[1]),
    .sts_error          (station_sts_error[1]),
    .sts_issue          (station_sts_issue[1]),
    .sts_stall          (station_sts_stall[1]),
    .sync_full          (station_sync_full[1]),
    .sync_req           (station_sync_req[1])
  );

  // CLUSTERS
  for (genvar c = 0; c < 8; c++) begin : g_cluster
    localparam logic       S = STATION_OF[c];
    localparam logic [1:0] I = SLOT_OF[2*c +: 2];

    logic [3:0]  cluster_scan_in;
    logic [31:0] chain_prev_in;
    logic [31:0] chain_next_in;

    if (c == 0) begin : g_first
      assign cluster_scan_in = scan_in[3:0];
      assign chain_prev_in   = 32'd0;
    end else begin : g_inner_prev
      assign cluster_scan_in = cluster_scan_out[c-1];
      assign chain_prev_in   = chain_next_out[c-1];
    end

    if (c == 7) begin : g_last
      assign chain_next_in = 32'd0;
    end else begin : g_inner_next
      assign chain_next_in = chain_prev_out[c+1];
    end

    pea_cluster u_cluster (
      .clk            (clk),
      .rst_n          (link_rst_n[S]),
      .scan_en        (scan_en),
      .scan_in        (cluster_scan_in),
      .scan_out       (cluster_scan_out[c]),
      .tw_valid       (link_tw_valid[S]),
      .tw_sel         (link_tw_sel[S][I]),
      .tw_kind        (link_tw_kind[S]),
      .tw_row         (link_tw_row[S]),
      .tw_data        (link_tw_data[S]),
      .tw_last        (link_tw_last[S]),
      .tw_credit      (link_tw_credit[S][I]),
      .cfg_valid      (link_cfg_valid[S]),
      .cfg_sel        (link_cfg_sel[S][I]),
      .cfg_read       (link_cfg_read[S]),
      .cfg_addr       (link_cfg_addr[S]),
      .cfg_wdata      (link_cfg_wdata[S]),
      .rs_valid       (link_rs_valid[S][I]),
      .rs_kind        (link_rs_kind[S][I]),
      .rs_data        (link_rs_data[S][I]),
      .rs_last        (link_rs_last[S][I]),
      .rs_credit      (link_rs_credit[S][I]),
      .sts_busy       (link_sts_busy[S][I]),
      .sts_halted     (link_sts_halted[S][I]),
      .sts_error      (link_sts_error[S][I]),
      .sts_issue      (link_sts_issue[S][I]),
      .sts_stall      (link_sts_stall[S][I]),
      .sync_full      (link_sync_full[S][I]),
      .sync_req       (link_sync_req[S][I]),
      .sync_go        (link_sync_go[S][I]),
      .sync_hold      (link_sync_hold[S][I]),
      .chain_prev_in  (chain_prev_in),
      .chain_prev_out (chain_prev_out[c]),
      .chain_next_in  (chain_next_in),
      .chain_next_out (chain_next_out[c])
    );
  end

  // SCAN
  // Chains are stitched after placement, so the RTL ties the scan outputs low
  assign scan_out = 6'd0;

  assign unused_inputs = ^{apb_penable, apb_paddr[1:0], scan_in[5:4], cluster_scan_out[7],
                           chain_prev_out[0], chain_next_out[7]};

endmodule
