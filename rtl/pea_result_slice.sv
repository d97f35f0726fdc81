// Four-entry output slice of the result stream at the east pins.
module pea_result_slice (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_sync_n,      // asserted at once with the rst_n pin

  // FROM THE COLLECTOR
  input  logic        in_valid,        // a beat is sent, and must be taken
  input  logic [63:0] in_data,
  input  logic [3:0]  in_tid,
  input  logic        in_last,
  output logic        in_ready,        // room for the beats that may still be on the way

  // PINS
  output logic [63:0] res_tdata,
  output logic        res_tvalid,
  input  logic        res_tready,
  output logic        res_tlast,
  output logic [3:0]  res_tid
);

  localparam int BEAT_BITS = 69;

  logic [BEAT_BITS-1:0] entry [4];
  logic [BEAT_BITS-1:0] head;
  logic [1:0]           write_index;
  logic [1:0]           read_index;
  logic [2:0]           count;
  logic [2:0]           count_next;
  logic                 head_valid;
  logic                 pop;

  assign head_valid = count != 3'd0;
  assign pop        = head_valid & res_tready;
  assign count_next = count + 3'(in_valid) - 3'(pop);

  // CONTROL
  // The collector sees in_ready one cycle late and sends one cycle after that, so up to two beats
  // arrive after in_ready falls. It falls at two entries, which leaves room for them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count       <= 3'd0;
      write_index <= 2'd0;
      read_index  <= 2'd0;
      in_ready    <= 1'b0;
    end else begin
      count       <= count_next;
      write_index <= write_index + 2'(in_valid);
      read_index  <= read_index + 2'(pop);
      in_ready    <= count_next <= 3'd1;
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[write_index] <= {in_last, in_tid, in_data};
    end
  end

  assign head = entry[read_index];

  // Gated by the slice's own reset synchronizer, so res_tvalid drops as soon as rst_n is asserted
  assign res_tvalid = head_valid & rst_sync_n;
  assign res_tdata  = head[63:0];
  assign res_tid    = head[67:64];
  // Low without a beat, so it is known from reset on although the entries have no reset
  assign res_tlast  = head[68] & head_valid;

endmodule
