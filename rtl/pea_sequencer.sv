// Sequencer: fetch, zero-overhead loops, issue and stall control, and the sequencer pipeline.
module pea_sequencer
  import pea_cluster_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Instruction memory
  input  bundle_t     fetch_data,
  output logic        imem_ce,
  output logic        imem_we,
  output logic [7:0]  imem_addr,
  output logic [63:0] imem_wdata,
  input  logic        program_beat,
  input  logic [7:0]  beat_row,
  input  logic [63:0] beat_data,

  // Register bus commands
  input  logic        cmd_start,
  input  logic        cmd_halt,
  input  logic        cmd_clear,

  // Group stall
  input  logic        sync_go,
  input  logic        sync_hold,

  // Pipeline control
  output logic        adv,
  output logic        take,
  output logic        issue,
  output logic        swap,
  output logic        start,

  // R stage
  output logic        pe_load,
  output logic        pe_store,
  output logic [7:0]  addr,

  // W stage
  output logic        red_sum,
  output logic        red_max,
  output logic        red_hist,
  output logic        red_clear,
  output logic        red_clear_op,
  output logic        push,
  output logic [3:0]  send_sel,
  output logic        send_last,
  input  logic        overflow,

  // Status
  output logic        running,
  output logic        halted,
  output logic        error,
  output logic [1:0]  cause,
  output logic [7:0]  pc,
  output logic        sts_busy,
  output logic        sts_halted,
  output logic        sts_error,
  output logic        sts_issue,
  output logic        sts_stall
);

  logic stall;
  logic stop;
  logic start_pending;
  logic fetch_go;
  logic halt_now;

  logic [7:0] fetch_addr;
  logic [7:0] f_pc;
  logic       f_valid;
  logic [1:0] f_loop;
  logic [1:0] f_setc;

  logic [1:0]      loop_active;
  logic [1:0][7:0] loop_start;
  logic [1:0][7:0] loop_end;
  logic [1:0][7:0] loop_iter;
  logic [1:0][7:0] loop_count;
  logic [1:0]      eff_active;
  logic [1:0][7:0] eff_start;
  logic [1:0][7:0] eff_end;
  logic [1:0][7:0] eff_iter;
  logic [1:0]      at_end;
  logic [1:0]      last_iter;
  logic [1:0]      jump;
  logic [1:0]      leave;
  logic [7:0]      next_pc;
  logic            loop_clk;
  logic            loop_en;

  bundle_t d_bundle;
  logic    d_valid;
  logic    d_clk;
  logic    d_en;
  logic    d_illegal;
  logic    d_halt;

  logic [2:0] swap_timer;
  logic [2:0] timer_next;
  logic       swap_ready;
  logic       wait_pending;

  logic       r_valid;
  logic       r_seta;
  logic       r_load;
  logic       r_store;
  logic       r_inc;
  logic [7:0] r_arg;
  logic [4:0] r_reduce;     // send, sum, max, hist, clear
  logic       x_valid;
  logic [4:0] x_send;       // last flag, word select
  logic [4:0] x_reduce;
  logic       w_valid;
  logic [4:0] w_send;
  logic [4:0] w_reduce;

  // STALL AND ISSUE
  // WAIT holds the whole pipeline until the group may swap. A swap also needs eight cycles since
  // the last one, the time for sync_full to reach every member and come back as sync_go. Both
  // conditions are registered, so the stall that every stage waits on is two gates deep.
  assign stall = sync_hold | (wait_pending & ~swap_ready);
  assign adv = ~stall;
  assign fetch_go = running & adv;
  assign halt_now = running & cmd_halt;
  assign issue = running & d_valid & ~d_illegal & ~cmd_halt & adv;
  assign swap = issue & wait_pending;
  assign take = fetch_go & f_valid & ~cmd_halt & ~(d_valid & (d_illegal | d_halt));
  assign start = start_pending & halted & sync_go & ~cmd_halt;
  assign stop = halt_now | (running & d_valid & d_illegal) | (issue & d_halt) | (running & overflow);

  // A START is kept until the cluster is halted and the top raises sync_go, which it does for
  // the whole group at once, so members that drain and members that were idle start together.
  // A HALT on its own cancels a START that still waits, also in the cycle of the release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (start) begin
      start_pending <= 1'b0;
    end else if (cmd_start & ~(running & ~cmd_halt)) begin
      start_pending <= 1'b1;
    end else if (cmd_halt) begin
      start_pending <= 1'b0;
    end
  end

  // INSTRUCTION MEMORY
  // Program words are written only while the cluster does not run, so fetch never meets a write.
  assign imem_ce = fetch_go | (program_beat & ~running);
  assign imem_we = program_beat & ~running;
  assign imem_addr = running ? fetch_addr : beat_row;
  assign imem_wdata = beat_data;

  // LOOPS
  // The address after the bundle at the macro output is formed from that bundle, so a LOOP
  // takes effect before its own end test and a one-bundle body repeats with no gap. This path
  // runs from the macro output to its address pins. Loop 1 is tested first.
  always_comb begin
    f_loop[0] = f_valid & (fetch_data.seq_op == SEQ_LOOP0);
    f_loop[1] = f_valid & (fetch_data.seq_op == SEQ_LOOP1);
    f_setc[0] = f_valid & (fetch_data.seq_op == SEQ_SETC0);
    f_setc[1] = f_valid & (fetch_data.seq_op == SEQ_SETC1);
    // The end compares of the stored loops and of a new LOOP run side by side, so the macro
    // output only selects between them.
    for (int k = 0; k < 2; k++) begin
      eff_active[k] = f_loop[k] | loop_active[k];
      eff_start[k] = f_loop[k] ? (f_pc + 8'd1) : loop_start[k];
      eff_end[k] = f_loop[k] ? fetch_data.seq_arg : loop_end[k];
      eff_iter[k] = f_loop[k] ? loop_count[k] : loop_iter[k];
      at_end[k] = f_loop[k] ? (fetch_data.seq_arg == f_pc) : (loop_active[k] & (loop_end[k] == f_pc));
      last_iter[k] = f_loop[k] ? (loop_count[k] == 8'd1) : (loop_iter[k] == 8'd1);
    end
    jump[1] = at_end[1] & ~last_iter[1];
    leave[1] = at_end[1] & last_iter[1];
    jump[0] = ~jump[1] & at_end[0] & ~last_iter[0];
    leave[0] = ~jump[1] & at_end[0] & last_iter[0];
    if (jump[1]) begin
      next_pc = eff_start[1];
    end else if (jump[0]) begin
      next_pc = eff_start[0];
    end else begin
      next_pc = f_pc + 8'd1;
    end
    fetch_addr = f_valid ? next_pc : 8'd0;
  end

  assign loop_en = fetch_go | start | ~rst_n;

  pea_clock_gate u_loop_gate (
    .clk     (clk),
    .en      (loop_en),
    .test_en (scan_en),
    .gclk    (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    if (!rst_n || start) begin
      loop_active <= 2'b00;
    end else begin
      loop_active <= eff_active & ~leave;
    end
  end

  always_ff @(posedge loop_clk) begin
    f_pc <= fetch_addr;
    for (int k = 0; k < 2; k++) begin
      loop_start[k] <= eff_start[k];
      loop_end[k] <= eff_end[k];
      loop_iter[k] <= jump[k] ? (eff_iter[k] - 8'd1) : eff_iter[k];
    end
  end

  // Loop counts reset to 0, which means 256.
  always_ff @(posedge loop_clk) begin
    if (!rst_n) begin
      loop_count <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (f_setc[k]) begin
          loop_count[k] <= fetch_data.seq_arg;
        end
      end
    end
  end

  // RUN STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      f_valid <= 1'b0;
      d_valid <= 1'b0;
      wait_pending <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      f_valid <= 1'b0;
      d_valid <= 1'b0;
      wait_pending <= 1'b0;
    end else if (stop) begin
      running <= 1'b0;
      f_valid <= 1'b0;
      d_valid <= 1'b0;
      wait_pending <= 1'b0;
    end else if (fetch_go) begin
      f_valid <= 1'b1;
      d_valid <= f_valid;
      wait_pending <= f_valid & (fetch_data.seq_op == SEQ_WAIT);
    end
  end

  // D STAGE
  assign d_en = take | start | ~rst_n;

  pea_clock_gate u_d_gate (
    .clk     (clk),
    .en      (d_en),
    .test_en (scan_en),
    .gclk    (d_clk)
  );

  always_ff @(posedge d_clk) begin
    if (!rst_n || start) begin
      pc <= 8'd0;
    end else begin
      pc <= f_pc;
    end
  end

  always_ff @(posedge d_clk) begin
    d_bundle <= fetch_data;
  end

  assign d_halt = (d_bundle.seq_op == SEQ_HALT);

  // ILLEGAL BUNDLES
  always_comb begin
    logic alu_writes;
    logic scb_writes;
    logic load;

    alu_writes = (d_bundle.slots.alu_op != ALU_NOP);
    scb_writes = (d_bundle.slots.scb_op != SCB_NOP) & (d_bundle.slots.scb_op != SCB_MASK);
    load = (d_bundle.slots.ls_op == LS_LOAD);
    d_illegal = 1'b0;
    if (d_bundle.seq_op > SEQ_RCLR) begin
      d_illegal = 1'b1;
    end
    if ((d_bundle.seq_op == SEQ_SEND)
        && ((d_bundle.seq_arg[6:4] != 3'd0) || (d_bundle.seq_arg[3] == 1'b0 && d_bundle.seq_arg[2:1] != 2'd0))) begin
      d_illegal = 1'b1;
    end
    if (((d_bundle.seq_op == SEQ_LOOP0) || (d_bundle.seq_op == SEQ_LOOP1)) && (d_bundle.seq_arg <= pc)) begin
      d_illegal = 1'b1;
    end
    if ((d_bundle.slots.ls_op == 2'd3) || (d_bundle.slots.alu_op == 4'd15) || (d_bundle.slots.alu_src == 2'd3)) begin
      d_illegal = 1'b1;
    end
    if ((d_bundle.slots.alu_src != 2'd0)
        && ((d_bundle.slots.alu_ra[3:1] != 3'd0) || (d_bundle.slots.alu_op == ALU_LDI) || (d_bundle.slots.alu_op == ALU_ACCLO)
            || (d_bundle.slots.alu_op == ALU_ACCHI) || (d_bundle.slots.alu_op == ALU_LDP))) begin
      d_illegal = 1'b1;
    end
    if (d_bundle.slots.mac_op > MAC_CLR) begin
      d_illegal = 1'b1;
    end
    if ((d_bundle.slots.ls_op == LS_STORE)
        && ((d_bundle.slots.mac_op == MAC_MUL) || (d_bundle.slots.mac_op == MAC_MAC))) begin
      d_illegal = 1'b1;
    end
    if ((load && alu_writes && (d_bundle.slots.ls_reg == d_bundle.slots.alu_rd))
        || (load && scb_writes && (d_bundle.slots.ls_reg == d_bundle.slots.scb_rd))
        || (alu_writes && scb_writes && (d_bundle.slots.alu_rd == d_bundle.slots.scb_rd))) begin
      d_illegal = 1'b1;
    end
  end

  // SWAP TIMER
  always_comb begin
    if (swap) begin
      timer_next = 3'd0;
    end else if (swap_timer != 3'd7) begin
      timer_next = swap_timer + 3'd1;
    end else begin
      timer_next = 3'd7;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_timer <= 3'd7;
      swap_ready <= 1'b0;
    end else begin
      swap_timer <= timer_next;
      swap_ready <= sync_go & (timer_next == 3'd7);
    end
  end

  // SEQUENCER PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      x_valid <= 1'b0;
      w_valid <= 1'b0;
    end else if (adv) begin
      r_valid <= issue;
      x_valid <= r_valid;
      w_valid <= x_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (adv & issue) begin
      r_seta <= (d_bundle.seq_op == SEQ_SETA);
      r_load <= (d_bundle.slots.ls_op == LS_LOAD);
      r_store <= (d_bundle.slots.ls_op == LS_STORE);
      r_inc <= d_bundle.slots.ls_inc;
      r_arg <= d_bundle.seq_arg;
      r_reduce <= {d_bundle.seq_op == SEQ_SEND, d_bundle.seq_op == SEQ_RSUM, d_bundle.seq_op == SEQ_RMAX,
                   d_bundle.seq_op == SEQ_RHIST, d_bundle.seq_op == SEQ_RCLR};
    end
  end

  always_ff @(posedge clk) begin
    if (adv & r_valid) begin
      x_send <= {r_arg[7], r_arg[3:0]};
      x_reduce <= r_reduce;
    end
  end

  always_ff @(posedge clk) begin
    if (adv & x_valid) begin
      w_send <= x_send;
      w_reduce <= x_reduce;
    end
  end

  // ADDRESS REGISTER
  // SETA wins over the increment of its own bundle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addr <= 8'd0;
    end else if (adv & r_valid) begin
      if (r_seta) begin
        addr <= r_arg;
      end else if (r_inc & (r_load | r_store)) begin
        addr <= addr + 8'd1;
      end
    end
  end

  assign pe_load = r_valid & r_load;
  assign pe_store = r_valid & r_store;

  // REDUCTION AND SEND
  always_comb begin
    push = adv & w_valid & w_reduce[4];
    red_sum = adv & w_valid & w_reduce[3];
    red_max = adv & w_valid & w_reduce[2];
    red_hist = adv & w_valid & w_reduce[1];
    red_clear = adv & w_valid & w_reduce[0];
    red_clear_op = w_reduce[0];
    send_sel = w_send[3:0];
    send_last = w_send[4];
  end

  // ERROR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
      cause <= 2'b00;
    end else begin
      if (start | cmd_clear) begin
        error <= 1'b0;
        cause <= 2'b00;
      end
      if (running & d_valid & d_illegal) begin
        error <= 1'b1;
        cause[0] <= 1'b1;
      end
      if (overflow) begin
        error <= 1'b1;
        cause[1] <= 1'b1;
      end
    end
  end

  assign halted = ~running & ~r_valid & ~x_valid & ~w_valid;

  // STATUS STROBES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_busy <= 1'b0;
      sts_halted <= 1'b1;
      sts_error <= 1'b0;
      sts_issue <= 1'b0;
      sts_stall <= 1'b0;
    end else begin
      sts_busy <= running;
      sts_halted <= halted;
      sts_error <= error;
      sts_issue <= issue;
      sts_stall <= running & ~issue;
    end
  end

endmodule
