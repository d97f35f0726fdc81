module pea_cluster_tb;

  import pea_model_pkg::*;

  localparam int HALT_PROGRAM_NOPS = 40;
  localparam int HALT_PROGRAM_BUNDLES = HALT_PROGRAM_NOPS + 2;   // NOPs, SEND, HALT
  localparam int RELEASE_CYCLES = 50;
  localparam int HALT_LIMIT = 400;      // cycles for a started program to reach its HALT
  localparam int READ_LIMIT = 20;       // cycles for a register read to return

  // CLOCK AND RESET
  real  clk_period = 1.25;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 1.25;
    end
    forever begin
      #(clk_period / 2.0) clk = ~clk;
    end
  end

  // DUT PORTS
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

  // BENCH STATE
  string  test_name = "";
  string  sub_case = "";            // named in a failure message
  longint cycle = 0;
  longint watchdog_cycles = 20000;
  int     errors = 0;

  function automatic string where_now();
    return (sub_case.len() == 0) ? $sformatf("at cycle %0d", cycle) : $sformatf("at cycle %0d: %s", cycle, sub_case);
  endfunction

  function automatic void check(bit ok, string reason);
    if (!ok) begin
      $display("BENCH FAIL %s %s: %s", test_name, where_now(), reason);
      errors++;
    end
  endfunction

  task automatic finish_test();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d checks failed", test_name, errors);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      $display("BENCH FAIL %s %s: watchdog, the test is still running", test_name, where_now());
      $finish;
    end
  end

  // GROUP LOOP
  // The top's station, group and station registers for a group of one. A START that the
  // cluster took is released with sync_go once its sts_halted is back high. A test that
  // sets direct_sync drives sync_go itself through direct_go.
  logic       direct_sync = 1'b0;
  logic       direct_go = 1'b0;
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

  assign sync_go = direct_sync ? direct_go : waiting ? release_start : full_delay[2];
  assign sync_hold = direct_sync ? 1'b0 : req_delay[2];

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

  // ISSUE MONITOR
  int     issued = 0;
  longint first_issue = -1;         // numbered by the clock edge that samples it, as inputs are
  bit     busy_seen = 1'b0;

  always @(posedge clk) begin
    if (rst_n && sts_issue) begin
      issued++;
      if (first_issue < 0) begin
        first_issue = cycle + 1;
      end
    end
    if (rst_n && sts_busy) begin
      busy_seen = 1'b1;
    end
  end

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

  // Puts a write on cfg_* for the next clock edge and leaves it to the caller to end it
  function automatic void cfg_put(input logic [5:0] register, input logic [31:0] value);
    cfg_valid = 1'b1;
    cfg_sel = 1'b1;
    cfg_read = 1'b0;
    cfg_addr = register;
    cfg_wdata = value;
  endfunction

  task automatic reg_write(input logic [5:0] register, input logic [31:0] value);
    @(negedge clk);
    cfg_put(register, value);
    @(negedge clk);
    cfg_valid = 1'b0;
  endtask

  task automatic reg_read(input logic [5:0] register, output logic [31:0] value);
    int responses;
    responses = read_word.size();
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_sel = 1'b1;
    cfg_read = 1'b1;
    cfg_addr = register;
    @(negedge clk);
    cfg_valid = 1'b0;
    for (int wait_cycles = 0; read_word.size() == responses && wait_cycles < READ_LIMIT; wait_cycles++) begin
      @(negedge clk);
    end
    if (read_word.size() == responses) begin
      check(1'b0, $sformatf("no response to a read of register %0d", register));
      value = 'x;
    end else begin
      value = read_word[responses];
    end
  endtask

  function automatic logic [63:0] bundle(input logic [3:0] seq_op, input logic [7:0] seq_arg,
                                         input logic [15:0] alu, input logic [10:0] mac,
                                         input logic [6:0] ls);
    bundle_t b;
    b = nop_bundle();
    b.seq_op = seq_op;
    b.seq_arg = seq_arg;
    b.wide = 1'b1;
    {b.alu_op, b.alu_rd, b.alu_ra, b.alu_rb} = alu;
    {b.mac_op, b.mac_ra, b.mac_rb} = mac;
    {b.ls_op, b.ls_inc, b.ls_reg} = ls;
    return b;
  endfunction

  // CHECKS
  task automatic expect_word(input int index, input logic [31:0] value, input logic last);
    if (index >= result_word.size()) begin
      check(1'b0, $sformatf("result %0d missing", index));
    end else begin
      check(result_word[index] === value && result_last[index] === last,
            $sformatf("result %0d is %0d last %0b, expected %0d last %0b", index, result_word[index],
                      result_last[index], value, last));
    end
  endtask

  task automatic expect_reg(input logic [5:0] register, input logic [31:0] value);
    logic [31:0] got;
    reg_read(register, got);
    check(got === value, $sformatf("register %0d is 0x%08h, expected 0x%08h", register, got, value));
  endtask

  task automatic reset_cluster();
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) @(negedge clk);
    check(!$isunknown({tw_credit, rs_valid, rs_kind, rs_last, sts_busy, sts_halted, sts_error, sts_issue, sts_stall,
                       sync_full, sync_req, scan_out}), "control output unknown after reset");
  endtask

  // SMOKE
  // r3 sums rows 0 to 3 of the tile in each PE and the accumulator their squares. Row r of PE p
  // holds 16r + p, so r3 = 96 + 4p and acc = 3584 + 192p + 4p^2. RSUM of ACCLO gives 34608 and
  // RMAX of r3 gives 124. The second tile repeats this with every word doubled.
  localparam logic [6:0] LOAD_R2_INC = {LS_LOAD, 1'b1, 4'd2};
  localparam logic [6:0] LS_NOTHING = 7'd0;

  logic [63:0] image [16];

  task automatic load_image();
    image[0] = bundle(SEQ_SETC0, 8'd4, {ALU_LDI, 4'd3, 4'd0, 4'd0}, 11'd0, LS_NOTHING);
    image[1] = bundle(SEQ_WAIT, 8'd0, {ALU_LDI, 4'd2, 4'd0, 4'd0}, {MAC_CLR, 8'd0}, LS_NOTHING);
    image[2] = bundle(SEQ_LOOP0, 8'd3, 16'd0, 11'd0, LS_NOTHING);
    image[3] = bundle(SEQ_NOP, 8'd0, {ALU_ADD, 4'd3, 4'd3, 4'd2}, {MAC_MAC, 4'd2, 4'd2}, LOAD_R2_INC);
    image[4] = bundle(SEQ_NOP, 8'd0, {ALU_ADD, 4'd3, 4'd3, 4'd2}, {MAC_MAC, 4'd2, 4'd2}, LS_NOTHING);
    image[5] = bundle(SEQ_RCLR, 8'd0, 16'd0, 11'd0, LS_NOTHING);
    image[6] = bundle(SEQ_RSUM, 8'd0, {ALU_ACCLO, 4'd4, 4'd0, 4'd0}, 11'd0, LS_NOTHING);
    image[7] = bundle(SEQ_RMAX, 8'd0, {ALU_MOV, 4'd5, 4'd3, 4'd0}, 11'd0, LS_NOTHING);
    image[8] = bundle(SEQ_SEND, 8'h00, 16'd0, 11'd0, LS_NOTHING);
    image[9] = bundle(SEQ_SEND, 8'h81, 16'd0, 11'd0, LS_NOTHING);
    image[10] = bundle(SEQ_SETA, 8'd0, 16'd0, 11'd0, LS_NOTHING);
    image[11] = bundle(SEQ_HALT, 8'd0, 16'd0, 11'd0, LS_NOTHING);
    for (int i = 12; i < 16; i++) begin
      image[i] = 64'd0;
    end
    for (int i = 0; i < 16; i++) begin
      tile_beat(2'd1, 8'(i), {64'd0, image[i]}, i == 15);
    end
  endtask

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
    for (int wait_cycles = 0; !sts_halted && wait_cycles < HALT_LIMIT; wait_cycles++) begin
      @(negedge clk);
    end
    check(sts_halted, "the kernel did not halt");
    repeat (8) @(negedge clk);
  endtask

  task automatic test_smoke();
    watchdog_cycles = 4000;
    reset_cluster();

    // Kernel on two tiles
    sub_case = "kernel";
    load_image();
    load_tile(1);
    load_tile(2);
    expect_reg(6'd3, 32'h0000_0003);
    run_kernel();
    expect_word(0, 32'd34608, 1'b0);
    expect_word(1, 32'd124, 1'b1);
    expect_reg(6'd3, 32'h0000_0027);
    expect_reg(6'd2, 32'd0);
    check(credit_count == 0, "the first WAIT returned a credit");
    run_kernel();
    expect_word(2, 32'd138432, 1'b0);
    expect_word(3, 32'd248, 1'b1);
    expect_reg(6'd3, 32'h0000_000E);
    expect_reg(6'd8, 32'd138432);
    expect_reg(6'd0, 32'h0000_0002);
    check(credit_count == 1, $sformatf("%0d credits returned, expected 1", credit_count));

    // An illegal bundle halts the cluster with the error flag and leaves PC at its address
    sub_case = "illegal";
    tile_beat(2'd1, 8'd1, {64'd0, bundle(SEQ_NOP, 8'd0, {4'd15, 12'd0}, 11'd0, LS_NOTHING)}, 1'b1);
    run_kernel();
    expect_reg(6'd0, 32'h0000_0006);
    expect_reg(6'd1, 32'd1);
    expect_reg(6'd11, 32'd1);
    check(sts_error, "sts_error low after an illegal bundle");
    reg_write(6'd0, 32'd4);
    expect_reg(6'd0, 32'h0000_0002);

    // Twenty sends against held credits. The FIFO fills, sync_req stalls the cluster, and a
    // register read still returns. All words arrive once credits flow again.
    sub_case = "backpressure";
    tile_beat(2'd1, 8'd0, {64'd0, bundle(SEQ_SETC0, 8'd20, 16'd0, 11'd0, LS_NOTHING)}, 1'b0);
    tile_beat(2'd1, 8'd1, {64'd0, bundle(SEQ_LOOP0, 8'd2, 16'd0, 11'd0, LS_NOTHING)}, 1'b0);
    tile_beat(2'd1, 8'd2, {64'd0, bundle(SEQ_SEND, 8'h00, 16'd0, 11'd0, LS_NOTHING)}, 1'b0);
    tile_beat(2'd1, 8'd3, {64'd0, bundle(SEQ_HALT, 8'd0, 16'd0, 11'd0, LS_NOTHING)}, 1'b1);
    credit_hold = 1'b1;
    reg_write(6'd0, 32'd1);
    repeat (60) @(negedge clk);
    check(sync_req && sts_busy, "no result backpressure stall");
    expect_reg(6'd10, 32'h0000_000E);
    credit_hold = 1'b0;
    for (int wait_cycles = 0; !sts_halted && wait_cycles < HALT_LIMIT; wait_cycles++) begin
      @(negedge clk);
    end
    repeat (40) @(negedge clk);
    check(result_word.size() == 24, $sformatf("%0d result words, expected 24", result_word.size()));
    for (int i = 4; i < result_word.size(); i++) begin
      check(result_word[i] === 32'd138432, $sformatf("backpressure result %0d is %0d", i, result_word[i]));
    end
    expect_reg(6'd11, 32'd0);
    sub_case = "";
  endtask

  // HALT AND A WAITING START
  // sync_go is driven directly. The program is 40 NOPs, a SEND of SUM with the last flag and
  // a HALT, so a start that should have been cancelled shows as 42 issues and one word.
  typedef enum {HALT_AFTER, HALT_AT_RELEASE, RELEASE_FIRST, START_WITH_HALT, START_ALONE} halt_mode_t;

  task automatic load_halt_program();
    for (int i = 0; i < HALT_PROGRAM_NOPS; i++) begin
      tile_beat(2'd1, 8'(i), {64'd0, nop_bundle()}, 1'b0);
    end
    tile_beat(2'd1, 8'(HALT_PROGRAM_NOPS), {64'd0, bundle(SEQ_SEND, 8'h80, 16'd0, 11'd0, LS_NOTHING)}, 1'b0);
    tile_beat(2'd1, 8'(HALT_PROGRAM_NOPS + 1), {64'd0, bundle(SEQ_HALT, 8'd0, 16'd0, 11'd0, LS_NOTHING)}, 1'b1);
  endtask

  longint start_cycle = -1;
  longint halt_cycle = -1;
  longint go_cycle = -1;

  function automatic void put_halt();
    cfg_put(6'd0, 32'h2);
    halt_cycle = cycle + 1;
  endfunction

  function automatic void raise_go();
    if (!direct_go) begin
      go_cycle = cycle + 1;
    end
    direct_go = 1'b1;
  endfunction

  // Holds sync_go high for RELEASE_CYCLES from the negedge it is called at
  task automatic release_window(input bit halt_now);
    raise_go();
    if (halt_now) begin
      put_halt();
    end
    @(negedge clk);
    cfg_valid = 1'b0;
    repeat (RELEASE_CYCLES - 1) @(negedge clk);
    direct_go = 1'b0;
  endtask

  task automatic halt_case(input string name, input halt_mode_t mode, input int gap);
    logic [31:0] ctrl;
    int          issued_before;
    int          words_before;
    int          bundles;
    int          words;
    bit          runs;

    sub_case = name;
    runs = mode inside {START_WITH_HALT, START_ALONE};
    reg_read(6'd0, ctrl);
    check(ctrl === 32'h2, $sformatf("CTRL reads 0x%0h before the START, expected 0x2", ctrl));
    repeat (4) @(negedge clk);
    issued_before = issued;
    words_before = result_word.size();
    first_issue = -1;
    busy_seen = 1'b0;
    halt_cycle = -1;
    go_cycle = -1;

    // START, and a HALT behind it
    @(negedge clk);
    cfg_put(6'd0, (mode == START_WITH_HALT) ? 32'h3 : 32'h1);
    start_cycle = cycle + 1;
    if (mode == HALT_AFTER) begin
      repeat (gap) begin
        @(negedge clk);
        cfg_valid = 1'b0;
      end
      put_halt();
    end
    @(negedge clk);
    cfg_valid = 1'b0;
    repeat (10) @(negedge clk);

    // A waiting START reads as halted and issues nothing
    if (mode == START_ALONE) begin
      reg_read(6'd0, ctrl);
      check(ctrl === 32'h2, $sformatf("CTRL reads 0x%0h while the START waits, expected 0x2", ctrl));
      check(issued == issued_before, "a bundle issued before sync_go rose");
    end

    // Release
    case (mode)
      HALT_AT_RELEASE: begin
        release_window(1'b1);
      end
      RELEASE_FIRST: begin
        raise_go();
        @(negedge clk);
        release_window(1'b1);
      end
      default: begin
        release_window(1'b0);
      end
    endcase
    for (int wait_cycles = 0; !(sts_halted && !sts_busy) && wait_cycles < HALT_LIMIT; wait_cycles++) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);

    bundles = issued - issued_before;
    words = result_word.size() - words_before;
    if (runs) begin
      check(bundles == HALT_PROGRAM_BUNDLES,
            $sformatf("%0d bundles issued, expected the program's %0d", bundles, HALT_PROGRAM_BUNDLES));
      check(words == 1, $sformatf("%0d result word(s) came out, expected the SEND's one", words));
      if (words > 0) begin
        expect_word(words_before, 32'd0, 1'b1);
      end
    end else begin
      check(bundles <= 1,
            $sformatf("%0d bundles issued from cycle %0d (START on cfg_* in cycle %0d, HALT in %0d, sync_go high from %0d), %s",
                      bundles, first_issue, start_cycle, halt_cycle, go_cycle, "at most 1 expected"));
      check(words == 0, $sformatf("%0d result word(s) came out, none expected", words));
    end
    if (mode == RELEASE_FIRST) begin
      check(busy_seen, "sts_busy never rose, although sync_go rose before the HALT");
    end
    reg_read(6'd0, ctrl);
    check(ctrl === 32'h2, $sformatf("CTRL reads 0x%0h at the end, expected 0x2 (halted)", ctrl));
  endtask

  task automatic test_halt_start();
    watchdog_cycles = 8000;
    direct_sync = 1'b1;
    reset_cluster();
    load_halt_program();
    for (int gap = 1; gap <= 5; gap++) begin
      halt_case((gap == 1) ? "HALT 1 cycle after START" : $sformatf("HALT %0d cycles after START", gap), HALT_AFTER, gap);
    end
    halt_case("HALT in the cycle of the sync_go rise", HALT_AT_RELEASE, 0);
    halt_case("sync_go one cycle before the HALT", RELEASE_FIRST, 0);
    halt_case("START and HALT in one write", START_WITH_HALT, 0);
    halt_case("fresh START after the cancelled ones", START_ALONE, 0);
    sub_case = "";
  endtask

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    $display("test %s", test_name);
    case (test_name)
      "smoke": test_smoke();
      "halt_start": test_halt_start();
      default: check(1'b0, $sformatf("no test named '%s'", test_name));
    endcase
    finish_test();
  end

endmodule
