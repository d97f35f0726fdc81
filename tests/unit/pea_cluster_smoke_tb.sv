// Smoke test of one cluster: program and tile load, a loop with loads, ALU and MAC, reductions and sends.
`timescale 1ns/1ps

module pea_cluster_smoke_tb;
  import pea_cluster_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tw_valid = 1'b0;
  logic         tw_sel = 1'b0;
  logic [1:0]   tw_kind = 2'd0;
  logic [7:0]   tw_row = 8'd0;
  logic [127:0] tw_data = '0;
  logic         tw_last = 1'b0;
  logic         tw_credit;
  logic         cfg_valid = 1'b0;
  logic         cfg_sel = 1'b0;
  logic         cfg_read = 1'b0;
  logic [5:0]   cfg_addr = 6'd0;
  logic [31:0]  cfg_wdata = 32'd0;
  logic         rs_valid;
  logic         rs_kind;
  logic [31:0]  rs_data;
  logic         rs_last;
  logic         rs_credit;
  logic         sts_busy;
  logic         sts_halted;
  logic         sts_error;
  logic         sts_issue;
  logic         sts_stall;
  logic         sync_full;
  logic         sync_req;
  logic         sync_go;
  logic         sync_hold;
  logic [31:0]  chain_prev_out;
  logic [31:0]  chain_next_out;
  logic [3:0]   scan_out;

  always #0.625 clk = ~clk;

  pea_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .tw_valid       (tw_valid),
    .tw_sel         (tw_sel),
    .tw_kind        (tw_kind),
    .tw_row         (tw_row),
    .tw_data        (tw_data),
    .tw_last        (tw_last),
    .tw_credit      (tw_credit),
    .cfg_valid      (cfg_valid),
    .cfg_sel        (cfg_sel),
    .cfg_read       (cfg_read),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .rs_valid       (rs_valid),
    .rs_kind        (rs_kind),
    .rs_data        (rs_data),
    .rs_last        (rs_last),
    .rs_credit      (rs_credit),
    .sts_busy       (sts_busy),
    .sts_halted     (sts_halted),
    .sts_error      (sts_error),
    .sts_issue      (sts_issue),
    .sts_stall      (sts_stall),
    .sync_full      (sync_full),
    .sync_req       (sync_req),
    .sync_go        (sync_go),
    .sync_hold      (sync_hold),
    .chain_prev_in  (32'd0),
    .chain_prev_out (chain_prev_out),
    .chain_next_in  (32'd0),
    .chain_next_out (chain_next_out)
  );

  // GROUP LOOP
  // Station, group and station registers of the top for a group of one. A START that
  // the cluster took is released with sync_go once its sts_halted is back high.
  logic [2:0] full_delay = '0;
  logic [2:0] req_delay = '0;
  logic [2:0] halted_delay = '0;
  logic [2:0] busy_delay = '0;
  logic [4:0] start_delay = '0;
  logic       waiting = 1'b0;
  logic       release_start;

  assign release_start = waiting & halted_delay[2];

  always @(posedge clk) begin
    full_delay <= {full_delay[1:0], sync_full};
    req_delay <= {req_delay[1:0], sync_req};
    halted_delay <= {halted_delay[1:0], sts_halted};
    busy_delay <= {busy_delay[1:0], sts_busy};
    start_delay <= {start_delay[3:0], cfg_valid & cfg_sel & ~cfg_read & (cfg_addr == 6'd0) & cfg_wdata[0]};
    waiting <= (waiting | (start_delay[4] & (~busy_delay[2] | cfg_wdata[1]))) & ~release_start;
  end

  assign sync_go = waiting ? release_start : full_delay[2];
  assign sync_hold = req_delay[2];

  // COLLECTOR
  // Every result word is taken and its credit returned one cycle later, unless credits are held.
  logic        credit_hold = 1'b0;
  logic        credit_pulse = 1'b0;
  int          credit_owed = 0;
  logic [31:0] result_word [$];
  logic        result_last [$];
  logic [31:0] read_word [$];
  int          credit_count = 0;

  always @(posedge clk) begin
    if (credit_pulse) begin
      credit_owed--;
    end
    if (rs_valid & ~rs_kind) begin
      credit_owed++;
    end
    if (rs_valid & ~rs_kind) begin
      result_word.push_back(rs_data);
      result_last.push_back(rs_last);
    end
    if (rs_valid & rs_kind) begin
      read_word.push_back(rs_data);
    end
    if (tw_credit) begin
      credit_count++;
    end
  end

  always @(negedge clk) begin
    credit_pulse = ~credit_hold & (credit_owed > 0);
  end

  assign rs_credit = credit_pulse;

  // STIMULUS TASKS
  task automatic tile_beat(input logic [1:0] kind, input logic [7:0] row, input logic [127:0] data, input logic last);
    @(negedge clk);
    tw_valid = 1'b1;
    tw_sel = 1'b1;
    tw_kind = kind;
    tw_row = row;
    tw_data = data;
    tw_last = last;
    @(negedge clk);
    tw_valid = 1'b0;
    tw_last = 1'b0;
  endtask

  task automatic reg_write(input logic [5:0] register, input logic [31:0] value);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_sel = 1'b1;
    cfg_read = 1'b0;
    cfg_addr = register;
    cfg_wdata = value;
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  task automatic reg_read(input logic [5:0] register, output logic [31:0] value);
    int waiting;
    waiting = read_word.size();
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_sel = 1'b1;
    cfg_read = 1'b1;
    cfg_addr = register;
    @(negedge clk);
    cfg_valid = 1'b0;
    while (read_word.size() == waiting) begin
      @(negedge clk);
    end
    value = read_word[waiting];
  endtask

  function automatic logic [63:0] bundle(input logic [3:0] seq_op, input logic [7:0] seq_arg,
                                         input logic [15:0] alu, input logic [15:0] mac,
                                         input logic [8:0] ls);
    bundle_t b;
    b = '0;
    b.seq_op = seq_op;
    b.seq_arg = seq_arg;
    b.slots.wide = 1'b1;
    {b.slots.alu_op, b.slots.alu_rd, b.slots.alu_ra, b.slots.alu_rb} = alu;
    {b.slots.mac_op, b.slots.mac_ra, b.slots.mac_rb} = mac[10:0];
    {b.slots.ls_op, b.slots.ls_inc, b.slots.ls_reg} = ls[6:0];
    return b;
  endfunction

  // CHECKS
  int errors = 0;

  task automatic expect_word(input int index, input logic [31:0] value, input logic last);
    if (index >= result_word.size()) begin
      $display("SMOKE FAIL: result %0d missing", index);
      errors++;
    end else if (result_word[index] !== value || result_last[index] !== last) begin
      $display("SMOKE FAIL: result %0d is %0d last %0b, expected %0d last %0b", index, result_word[index],
               result_last[index], value, last);
      errors++;
    end else begin
      $display("result %0d = %0d last %0b", index, result_word[index], result_last[index]);
    end
  endtask

  task automatic expect_reg(input logic [5:0] register, input logic [31:0] value);
    logic [31:0] got;
    reg_read(register, got);
    if (got !== value) begin
      $display("SMOKE FAIL: register %0d is 0x%08h, expected 0x%08h", register, got, value);
      errors++;
    end
  endtask

  // PROGRAM
  // r3 sums rows 0 to 3 of the tile in each PE and the accumulator their squares. Row r of PE p
  // holds 16r + p, so r3 = 96 + 4p and acc = 3584 + 192p + 4p^2. RSUM of ACCLO gives 34608 and
  // RMAX of r3 gives 124. The second tile repeats this with every word doubled.
  localparam logic [8:0] LOAD_R2_INC = {2'b00, LS_LOAD, 1'b1, 4'd2};
  localparam logic [8:0] LS_NOTHING = 9'd0;

  logic [63:0] image [16];

  initial begin
    image[0] = bundle(SEQ_SETC0, 8'd4, {ALU_LDI, 4'd3, 4'd0, 4'd0}, 16'd0, LS_NOTHING);
    image[1] = bundle(SEQ_WAIT, 8'd0, {ALU_LDI, 4'd2, 4'd0, 4'd0}, {5'd0, MAC_CLR, 8'd0}, LS_NOTHING);
    image[2] = bundle(SEQ_LOOP0, 8'd3, 16'd0, 16'd0, LS_NOTHING);
    image[3] = bundle(SEQ_NOP, 8'd0, {ALU_ADD, 4'd3, 4'd3, 4'd2}, {5'd0, MAC_MAC, 4'd2, 4'd2}, LOAD_R2_INC);
    image[4] = bundle(SEQ_NOP, 8'd0, {ALU_ADD, 4'd3, 4'd3, 4'd2}, {5'd0, MAC_MAC, 4'd2, 4'd2}, LS_NOTHING);
    image[5] = bundle(SEQ_RCLR, 8'd0, 16'd0, 16'd0, LS_NOTHING);
    image[6] = bundle(SEQ_RSUM, 8'd0, {ALU_ACCLO, 4'd4, 4'd0, 4'd0}, 16'd0, LS_NOTHING);
    image[7] = bundle(SEQ_RMAX, 8'd0, {ALU_MOV, 4'd5, 4'd3, 4'd0}, 16'd0, LS_NOTHING);
    image[8] = bundle(SEQ_SEND, 8'h00, 16'd0, 16'd0, LS_NOTHING);
    image[9] = bundle(SEQ_SEND, 8'h81, 16'd0, 16'd0, LS_NOTHING);
    image[10] = bundle(SEQ_SETA, 8'd0, 16'd0, 16'd0, LS_NOTHING);
    image[11] = bundle(SEQ_HALT, 8'd0, 16'd0, 16'd0, LS_NOTHING);
    for (int i = 12; i < 16; i++) begin
      image[i] = 64'd0;
    end
  end

  // The second run starts at bundle 0 again, so its WAIT takes bank 1 and frees bank 0.
  task automatic load_tile(input int scale);
    for (int r = 0; r < 4; r++) begin
      logic [127:0] row;
      for (int p = 0; p < 8; p++) begin
        row[16*p +: 16] = 16'((16 * r + p) * scale);
      end
      tile_beat(2'd0, 8'(r), row, r == 3);
    end
  endtask

  task automatic run_kernel();
    reg_write(6'd0, 32'd1);
    repeat (4) @(negedge clk);
    while (!sts_halted) begin
      @(negedge clk);
    end
    repeat (8) @(negedge clk);
  endtask

  initial begin
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    if ($isunknown({tw_credit, rs_valid, rs_kind, rs_last, sts_busy, sts_halted, sts_error, sts_issue, sts_stall,
                    sync_full, sync_req, scan_out})) begin
      $display("SMOKE FAIL: control output unknown after reset");
      errors++;
    end

    for (int i = 0; i < 16; i++) begin
      tile_beat(2'd1, 8'(i), {64'd0, image[i]}, i == 15);
    end
    load_tile(1);
    load_tile(2);
    expect_reg(6'd3, 32'h0000_0003);

    run_kernel();
    expect_word(0, 32'd34608, 1'b0);
    expect_word(1, 32'd124, 1'b1);
    expect_reg(6'd3, 32'h0000_0027);
    expect_reg(6'd2, 32'd0);
    if (credit_count != 0) begin
      $display("SMOKE FAIL: the first WAIT returned a credit");
      errors++;
    end

    run_kernel();
    expect_word(2, 32'd138432, 1'b0);
    expect_word(3, 32'd248, 1'b1);
    expect_reg(6'd3, 32'h0000_000E);
    expect_reg(6'd8, 32'd138432);
    expect_reg(6'd0, 32'h0000_0002);
    if (credit_count != 1) begin
      $display("SMOKE FAIL: %0d credits returned, expected 1", credit_count);
      errors++;
    end

    // An illegal bundle halts the cluster with the error flag and leaves PC at its address.
    tile_beat(2'd1, 8'd1, {64'd0, bundle(SEQ_NOP, 8'd0, {4'd15, 12'd0}, 16'd0, LS_NOTHING)}, 1'b1);
    run_kernel();
    expect_reg(6'd0, 32'h0000_0006);
    expect_reg(6'd1, 32'd1);
    expect_reg(6'd11, 32'd1);
    if (!sts_error) begin
      $display("SMOKE FAIL: sts_error low after an illegal bundle");
      errors++;
    end
    reg_write(6'd0, 32'd4);
    expect_reg(6'd0, 32'h0000_0002);

    // Twenty sends against held credits: the FIFO fills, sync_req stalls the cluster, and a
    // register read still returns. All words arrive once credits flow again.
    tile_beat(2'd1, 8'd0, {64'd0, bundle(SEQ_SETC0, 8'd20, 16'd0, 16'd0, LS_NOTHING)}, 1'b0);
    tile_beat(2'd1, 8'd1, {64'd0, bundle(SEQ_LOOP0, 8'd2, 16'd0, 16'd0, LS_NOTHING)}, 1'b0);
    tile_beat(2'd1, 8'd2, {64'd0, bundle(SEQ_SEND, 8'h00, 16'd0, 16'd0, LS_NOTHING)}, 1'b0);
    tile_beat(2'd1, 8'd3, {64'd0, bundle(SEQ_HALT, 8'd0, 16'd0, 16'd0, LS_NOTHING)}, 1'b1);
    credit_hold = 1'b1;
    reg_write(6'd0, 32'd1);
    repeat (60) @(negedge clk);
    if (!sync_req || !sts_busy) begin
      $display("SMOKE FAIL: no result backpressure stall");
      errors++;
    end
    expect_reg(6'd10, 32'h0000_000E);
    credit_hold = 1'b0;
    while (!sts_halted) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
    if (result_word.size() != 24) begin
      $display("SMOKE FAIL: %0d result words, expected 24", result_word.size());
      errors++;
    end
    for (int i = 4; i < 24; i++) begin
      if (result_word[i] !== 32'd138432) begin
        $display("SMOKE FAIL: backpressure result %0d is %0d", i, result_word[i]);
        errors++;
      end
    end
    expect_reg(6'd11, 32'd0);

    if (errors == 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20us;
    $display("SMOKE FAIL: watchdog");
    $finish;
  end

endmodule
