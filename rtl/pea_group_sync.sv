// Group masks, START release and the group stall levels returned to every member.
module pea_group_sync (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] sync_full,
  input  logic [7:0] sync_req,
  input  logic [7:0] start_sel,       // clusters sent CTRL.START this cycle
  input  logic       start_halt,      // CTRL.HALT in the same write
  input  logic [7:0] halt_sel,        // clusters sent CTRL.HALT without START this cycle
  input  logic [7:0] busy,            // sts_busy as it reaches the west column
  input  logic [7:0] halted,          // sts_halted as it reaches the west column
  output logic [7:0] sync_go,
  output logic [7:0] sync_hold,
  output logic [7:0] start_waiting    // START taken and the cluster not yet seen running
);

  // A START reaches the clusters three cycles after it is sent here, and a cluster's
  // sts_busy from that cycle returns two cycles later, so the echo of each START is
  // read in its fifth cycle in the pipe.
  localparam int ECHO = 5;

  logic [7:0][7:0]    group;
  logic [7:0][7:0]    current;        // groups once this cycle's echo is recorded
  logic [7:0][7:0]    member;         // groups once this cycle's release is recorded too
  logic [ECHO:1][7:0] sent;           // named clusters, one stage a cycle
  logic [ECHO:1]      sent_halt;
  logic [ECHO:1][7:0] stopped;        // clusters named by a HALT alone, one stage a cycle
  logic [ECHO:2][7:0] frozen;         // clusters held while the START is decided
  logic [7:0]         reach;
  logic [7:0]         in_flight;
  logic [7:0]         freeze_new;
  logic [7:0]         freeze;
  logic [7:0]         taken;
  logic [7:0]         cancel;
  logic [7:0]         leave;          // cancelled clusters of a group that starts now
  logic [7:0]         undecided;
  logic [7:0]         pending;        // took a START, waiting for the rest of the group
  logic [7:0]         waiting;
  logic [7:0]         release_now;
  logic [7:0]         released;

  // START PIPE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent      <= '0;
      sent_halt <= '0;
      stopped   <= '0;
      frozen    <= '0;
    end else begin
      sent      <= {sent[ECHO-1:1], start_sel};
      sent_halt <= {sent_halt[ECHO-1:1], start_halt};
      stopped   <= {stopped[ECHO-1:1], halt_sel};
      frozen    <= {frozen[ECHO-1:2], freeze_new};
    end
  end

  // HOLD WHILE UNDECIDED
  // Until the echo is read, the named clusters and every member of their groups are
  // held, with no swap. A START that meets one still being decided also holds the
  // clusters held for that one.
  always_comb begin
    reach = sent[1];
    for (int c = 0; c < 8; c++) begin
      if (sent[1][c]) begin
        reach |= group[c];
      end
    end
  end

  assign in_flight  = frozen[2] | frozen[3] | frozen[4] | frozen[5];
  assign freeze_new = |(reach & in_flight) ? reach | in_flight : reach;
  assign freeze     = freeze_new | in_flight;

  // GROUP RECORD
  // A cluster takes a START unless it was running when the START arrived, and always
  // with HALT in the same write. The clusters that take it form its group and leave
  // every other group, so the records always partition the eight clusters. A HALT on
  // its own cancels a START that still waits. Both are read at the same stage, so the
  // records see them in the order the clusters do. A cancelled cluster stays in the
  // group, which still waits until it is halted, and leaves when the others start.
  assign taken  = sent[ECHO] & (sent_halt[ECHO] ? 8'hFF : ~busy);
  assign cancel = stopped[ECHO] & pending;

  for (genvar c = 0; c < 8; c++) begin : g_group
    assign current[c] = taken[c] ? taken : group[c] & ~taken;
    assign leave[c]   = ~waiting[c] & |(release_now & current[c]);
    assign member[c]  = leave[c] ? 8'(1 << c) : current[c] & ~leave;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        group[c] <= 8'(1 << c);
      end else begin
        group[c] <= member[c];
      end
    end
  end

  // START RELEASE
  // A cluster that took a START stays halted until sync_go. It is raised for a whole
  // group once every member is halted, and never while a START or HALT that names a
  // member is still on its way to the clusters. sync_go takes as many cycles to reach a
  // cluster as CTRL does, so a HALT sent in the cycle of a release would meet it there.
  assign undecided = start_sel | sent[1] | sent[2] | sent[3] | sent[4]
                   | halt_sel | stopped[1] | stopped[2] | stopped[3] | stopped[4];
  assign waiting   = pending & ~cancel | taken;

  for (genvar c = 0; c < 8; c++) begin : g_release
    assign release_now[c] = waiting[c] & &(halted | ~current[c]) & ~|(undecided & current[c]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending  <= '0;
      released <= '0;
    end else begin
      pending  <= waiting & ~release_now;
      released <= (released | release_now) & halted;
    end
  end

  assign start_waiting = waiting | released;

  // GROUP STALL
  for (genvar c = 0; c < 8; c++) begin : g_stall
    always_ff @(posedge clk) begin
      sync_go[c]   <= waiting[c] ? release_now[c] : !freeze[c] & &(sync_full | ~member[c]);
      sync_hold[c] <= freeze[c] | |(sync_req & member[c]);
    end
  end

endmodule
