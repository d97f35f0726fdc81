// Tile distributor with bank credits, and the register-bus output register.
module pea_distributor (
  input  logic         clk,
  input  logic         rst_n,

  // TILE STREAM
  input  logic         tile_tvalid,
  input  logic         tile_tlast,
  input  logic [3:0]   tile_tdest,
  input  logic         tile_tuser,
  input  logic         take,           // a beat is taken at the pins this cycle
  output logic         admit,
  input  logic         beat_valid,     // the beat taken in the previous cycle
  input  logic [127:0] beat_data,
  input  logic         beat_last,

  // CLUSTER STATE
  input  logic [7:0]   enable,
  input  logic [7:0]   halted,
  input  logic [7:0]   start_waiting,
  input  logic [7:0]   credit_return,

  // REGISTER REQUESTS
  input  logic         request_valid,
  input  logic [7:0]   request_sel,
  input  logic         request_read,
  input  logic [5:0]   request_addr,
  input  logic [31:0]  request_wdata,
  output logic [7:0]   halt_sel,       // clusters sent CTRL.HALT without START this cycle

  // TILE WRITE BUS
  output logic         tw_valid,
  output logic [7:0]   tw_sel,
  output logic [1:0]   tw_kind,
  output logic [7:0]   tw_row,
  output logic [127:0] tw_data,
  output logic         tw_last,

  // REGISTER BUS
  output logic         cfg_valid,
  output logic [7:0]   cfg_sel,
  output logic         cfg_read,
  output logic [5:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,

  // STATUS
  output logic [15:0]  credits,
  output logic         error_prog_running,
  output logic         error_bad_dest
);

  logic            expect_first;        // the next beat taken starts a packet
  logic            expect_first_next;
  logic            pins_held;           // the pins show the beat that was checked in the previous cycle
  logic [7:0]      checked_mask;
  logic            checked_user;
  logic [7:0]      packet_mask;
  logic            packet_program;
  logic [7:0]      row;
  logic [7:0][1:0] credit;
  logic [7:0]      start_pending;       // START sent, the cluster not yet seen running

  logic            broadcast;
  logic            bad_dest;
  logic [7:0]      dest_mask;
  logic [7:0]      first_mask;
  logic            take_first;
  logic            first_taken;         // a first beat was taken in the previous cycle
  logic [7:0]      credit_taken;
  logic [7:0][1:0] credit_kept;         // credits after this cycle's returns and the last cycle's take
  logic [7:0]      has_credit;
  logic [7:0]      has_spare;
  logic            held_ok;
  logic [7:0]      start_now;
  logic [7:0]      halted_view;
  logic [7:0]      beat_sel;

  // DESTINATION AT THE PINS
  assign broadcast = tile_tdest == 4'hF;
  assign bad_dest  = tile_tdest[3] & !broadcast;
  assign dest_mask = broadcast ? enable : bad_dest ? 8'd0 : 8'd1 << tile_tdest[2:0];

  // A first beat that was checked in the previous cycle keeps the mask of that check. Otherwise it was
  // admitted because every cluster had a credit, and the mask is formed now.
  assign take_first   = take & expect_first;
  assign first_mask   = pins_held ? checked_mask : dest_mask;

  always_ff @(posedge clk) begin
    if (take_first) begin
      packet_mask    <= first_mask;
      packet_program <= tile_tuser;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_taken <= 1'b0;
    end else begin
      first_taken <= take_first;
    end
  end

  // CREDITS
  // A tile's credits leave the counts in the cycle after its first beat, from the registered mask, so
  // that no pin reaches the counts. Admission in the cycle of the take allows for it (see below).
  assign credit_taken = first_taken & !packet_program ? packet_mask : 8'd0;

  for (genvar c = 0; c < 8; c++) begin : g_credit
    assign credit_kept[c] = credit[c] + 2'(credit_return[c]) - 2'(credit_taken[c]);
    assign has_credit[c]  = credit_kept[c] != 2'd0;
    assign has_spare[c]   = credit_kept[c][1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[c] <= 2'd2;
      end else begin
        credit[c] <= credit_kept[c];
      end
    end
  end

  assign credits = credit;

  // ADMISSION
  // A tile waits at the pins until every addressed cluster has a credit, and takes the credits with its
  // first beat. Once started it is taken at one beat per cycle.
  // The decision uses no pin but tile_tvalid and tile_tlast, so that the input cone of the ready flop is
  // short. A first beat that waits at the pins is checked against its destination and tile_tuser as
  // registered in the cycle before, so it is admitted no earlier than the cycle after it arrives. After a
  // one-beat tile taken now, every cluster must keep a credit beyond the one that the beat may take.
  assign expect_first_next = take ? tile_tlast : expect_first;
  assign held_ok           = pins_held & (checked_user | &(has_credit | ~checked_mask));

  always_comb begin
    if (!expect_first_next) begin
      admit = 1'b1;
    end else if (tile_tvalid & !take) begin
      admit = held_ok;
    end else if (take & expect_first) begin
      admit = &has_spare;
    end else begin
      admit = &has_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_first <= 1'b1;
      pins_held    <= 1'b0;
    end else begin
      expect_first <= expect_first_next;
      pins_held    <= tile_tvalid & !take;
    end
  end

  always_ff @(posedge clk) begin
    checked_mask <= dest_mask;
    checked_user <= tile_tuser;
  end

  assign error_bad_dest = take_first & bad_dest;

  // RUNNING VIEW
  // A cluster counts as running from the cycle its START is sent until sts_halted shows that it ran
  // or a HALT is sent after it, and while a START that it took waits for the rest of its group
  assign start_now = request_valid & !request_read & request_addr == 6'd0 & request_wdata[0] ? request_sel : 8'd0;
  assign halt_sel  = request_valid & !request_read & request_addr == 6'd0 & request_wdata[1] & !request_wdata[0] ? request_sel : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 8'd0;
    end else begin
      start_pending <= start_now | start_pending & halted & ~halt_sel;
    end
  end

  assign halted_view = halted & ~start_pending & ~start_now & ~start_waiting;

  // PROGRAM FILTER
  // Program words reach halted clusters only, because a running cluster fetches from the same SRAM
  assign beat_sel = packet_program ? packet_mask & halted_view : packet_mask;

  assign error_prog_running = beat_valid & packet_program & |(packet_mask & ~halted_view);

  // TILE WRITE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tw_valid <= 1'b0;
      tw_sel   <= 8'd0;
      row      <= 8'd0;
    end else begin
      tw_valid <= beat_valid & |beat_sel;
      tw_sel   <= beat_valid ? beat_sel : 8'd0;
      if (beat_valid) begin
        row <= beat_last ? 8'd0 : row + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    tw_kind <= {1'b0, packet_program};
    tw_row  <= row;
    tw_data <= beat_data;
    tw_last <= beat_last;
  end

  // REGISTER BUS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_sel   <= request_sel;
    cfg_read  <= request_read;
    cfg_addr  <= request_addr;
    cfg_wdata <= request_wdata;
  end

endmodule
