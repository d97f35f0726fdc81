// Top register block in the core domain, with the per-cluster counters.
module pea_apb_regs (
  input  logic             clk,
  input  logic             rst_n,

  // ACCESS FROM THE APB BRIDGE
  input  logic             cmd_valid,
  input  logic [11:2]      cmd_addr,
  input  logic             cmd_write,
  input  logic [31:0]      cmd_wdata,
  output logic             cmd_done,
  output logic [31:0]      cmd_rdata,
  output logic             cmd_error,
  output logic             irq_level,

  // SETTINGS
  output logic [7:0]       enable,
  output logic [1:0]       collect_mode,
  output logic [7:0]       collect_set,

  // REGISTER BUS REQUEST AND GROUPS
  output logic             request_valid,
  output logic [7:0]       request_sel,
  output logic             request_read,
  output logic [5:0]       request_addr,
  output logic [31:0]      request_wdata,
  output logic [7:0]       start_sel,
  output logic             start_halt,

  // CLUSTER READ RESPONSE
  input  logic             read_valid,
  input  logic [31:0]      read_data,

  // STATUS
  input  logic [7:0]       sts_busy,
  input  logic [7:0]       sts_halted,
  input  logic [7:0]       sts_error,
  input  logic [7:0]       sts_issue,
  input  logic [7:0]       sts_stall,
  input  logic [15:0]      credits,
  input  logic             error_prog_running,
  input  logic             error_bad_dest
);

  localparam logic [31:0] BLOCK_ID = 32'h5045_4101;

  // Word offsets of the top registers
  localparam logic [3:0] REG_ID          = 4'd0;
  localparam logic [3:0] REG_ENABLE      = 4'd1;
  localparam logic [3:0] REG_START       = 4'd2;
  localparam logic [3:0] REG_HALT        = 4'd3;
  localparam logic [3:0] REG_STATUS      = 4'd4;
  localparam logic [3:0] REG_ERROR       = 4'd5;
  localparam logic [3:0] REG_IRQ_ENABLE  = 4'd6;
  localparam logic [3:0] REG_COLLECT     = 4'd7;
  localparam logic [3:0] REG_CREDITS     = 4'd8;
  localparam logic [3:0] REG_COUNT_CLEAR = 4'd9;

  logic                  window;
  logic                  counter_space;
  logic                  top_space;
  logic [2:0]            window_cluster;
  logic [7:0]            window_sel;
  logic [2:0]            counter_cluster;
  logic [1:0]            counter_kind;
  logic [3:0]            top_reg;
  logic                  write;
  logic                  write_start;
  logic                  write_halt;
  logic                  window_start;
  logic                  waiting;            // cluster read in flight
  logic [9:0]            error_bits;
  logic [9:0]            irq_enable;
  logic [7:0]            count_clear;
  logic [7:0][31:0]      issue_count;
  logic [7:0][31:0]      stall_count;
  logic [7:0]            issue_seen;         // sts_issue one cycle late
  logic [7:0]            stall_seen;         // sts_stall one cycle late
  logic                  local_done;
  logic                  local_error;
  logic [31:0]           read_first;
  logic [31:0]           read_second;
  logic [31:0]           top_rdata;

  // DECODE
  assign window          = cmd_addr[11];
  assign counter_space   = cmd_addr[11:8] == 4'h1 & !cmd_addr[7] & cmd_addr[3:2] != 2'd3;
  assign top_space       = cmd_addr[11:6] == 6'd0 & cmd_addr[5:2] <= REG_COUNT_CLEAR;
  assign window_cluster  = cmd_addr[10:8];
  assign counter_cluster = cmd_addr[6:4];
  assign counter_kind    = cmd_addr[3:2];
  assign top_reg         = cmd_addr[5:2];
  assign window_sel      = 8'd1 << window_cluster;

  assign write        = cmd_valid & cmd_write;
  assign write_start  = write & top_space & top_reg == REG_START;
  assign write_halt   = write & top_space & top_reg == REG_HALT;
  assign window_start = write & window & cmd_addr[7:2] == 6'd0 & cmd_wdata[0];

  // REGISTER BUS REQUEST
  // START and HALT write CTRL of every named cluster in one request
  assign request_valid = cmd_valid & window | write_start | write_halt;
  assign request_read  = !cmd_write;
  assign request_addr  = window ? cmd_addr[7:2] : 6'd0;
  assign request_sel   = !request_valid ? 8'd0 : window ? window_sel : cmd_wdata[7:0];
  assign request_wdata = window ? cmd_wdata : {30'd0, write_halt, write_start};

  // CTRL.START from the START register or a window, for the group record
  assign start_sel  = write_start ? cmd_wdata[7:0] : window_start ? window_sel : 8'd0;
  assign start_halt = window_start & cmd_wdata[1];

  // COMPLETION
  // Local accesses answer one cycle after the command, from two registered terms whose sum is the read value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting     <= 1'b0;
      local_done  <= 1'b0;
      local_error <= 1'b0;
    end else begin
      local_done  <= cmd_valid & !(window & !cmd_write);
      local_error <= cmd_valid & !window & !counter_space & !top_space;
      if (cmd_valid & window & !cmd_write) begin
        waiting <= 1'b1;
      end else if (read_valid) begin
        waiting <= 1'b0;
      end
    end
  end

  assign cmd_done  = local_done | waiting & read_valid;
  assign cmd_error = local_error;
  assign cmd_rdata = waiting ? read_data : read_first + read_second;

  // SETTINGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable       <= 8'hFF;
      irq_enable   <= 10'd0;
      collect_mode <= 2'd0;
      collect_set  <= 8'd0;
    end else if (write & top_space) begin
      if (top_reg == REG_ENABLE) begin
        enable <= cmd_wdata[7:0];
      end
      if (top_reg == REG_IRQ_ENABLE) begin
        irq_enable <= cmd_wdata[9:0];
      end
      if (top_reg == REG_COLLECT) begin
        collect_mode <= cmd_wdata[1:0];
        collect_set  <= cmd_wdata[15:8];
      end
    end
  end

  // ERROR
  // A source that is still active sets its bit again in the cycle it is cleared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_bits <= 10'd0;
    end else begin
      error_bits <= error_bits & ~(write & top_space & top_reg == REG_ERROR ? cmd_wdata[9:0] : 10'd0)
                  | {error_bad_dest, error_prog_running, sts_error};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= |(error_bits & irq_enable);
    end
  end

  // COUNTERS
  assign count_clear = write & top_space & top_reg == REG_COUNT_CLEAR ? cmd_wdata[7:0] : 8'd0;

  // The strobes come from the stations across the die and are registered here before the increment,
  // so a counter takes each strobe one cycle later than the strobe reaches this block. A clear also drops the strobe held
  // here, so a clear counts from the same strobe as without this register: the first one after its cycle.
  for (genvar c = 0; c < 8; c++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        issue_seen[c] <= 1'b0;
        stall_seen[c] <= 1'b0;
      end else begin
        issue_seen[c] <= sts_issue[c] & !count_clear[c];
        stall_seen[c] <= sts_stall[c] & !count_clear[c];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n | count_clear[c]) begin
        issue_count[c] <= 32'd0;
      end else if (issue_seen[c]) begin
        issue_count[c] <= issue_count[c] + 32'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n | count_clear[c]) begin
        stall_count[c] <= 32'd0;
      end else if (stall_seen[c]) begin
        stall_count[c] <= stall_count[c] + 32'd1;
      end
    end
  end

  // READ DATA
  // ACTIVE is read as ISSUE plus STALL, so it always equals their sum and needs no counter of its own
  always_comb begin
    case (top_reg)
      REG_ID:         top_rdata = BLOCK_ID;
      REG_ENABLE:     top_rdata = {24'd0, enable};
      REG_STATUS:     top_rdata = {8'd0, sts_error, sts_halted, sts_busy};
      REG_ERROR:      top_rdata = {22'd0, error_bits};
      REG_IRQ_ENABLE: top_rdata = {22'd0, irq_enable};
      REG_COLLECT:    top_rdata = {16'd0, collect_set, 6'd0, collect_mode};
      REG_CREDITS:    top_rdata = {16'd0, credits};
      default:        top_rdata = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      if (!counter_space) begin
        read_first <= top_space ? top_rdata : 32'd0;
      end else if (counter_kind[1]) begin
        read_first <= 32'd0;
      end else begin
        read_first <= issue_count[counter_cluster];
      end
      if (counter_space & !counter_kind[0]) begin
        read_second <= stall_count[counter_cluster];
      end else begin
        read_second <= 32'd0;
      end
    end
  end

endmodule
