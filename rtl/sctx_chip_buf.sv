// ==========================================================================
// sctx_chip_buf.sv
// One-batch chip buffer ahead of an equalizer
// ==========================================================================

module sctx_chip_buf #(
  parameter int CODES_PER_CYCLE = 32,
  parameter bit CHANNEL         = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  input  logic         chip_valid,
  input  logic         chip_channel,
  input  logic [11:0]  chip_i,
  input  logic [11:0]  chip_q,

  output logic         buf_valid,
  output logic [11:0]  buf_i,
  output logic [11:0]  buf_q,
  input  logic         buf_ready,
  output logic         buf_empty
);

  localparam int DEPTH = (CODES_PER_CYCLE < 26) ? 32 : 16;
  localparam int INDEX_BITS = (DEPTH == 32) ? 5 : 4;

  logic [DEPTH-1:0][23:0] entry;
  logic [INDEX_BITS-1:0]  write_index;
  logic [INDEX_BITS-1:0]  read_index;
  logic [INDEX_BITS:0]    count;
  logic                   push;
  logic                   pop;

  // The scheduler starts a batch only into an empty buffer, so a push never
  // meets a full one.
  assign push = chip_valid && chip_channel == CHANNEL && !flush;
  assign pop = buf_valid && buf_ready && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else if (flush) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_index <= write_index + INDEX_BITS'(1);
      end
      if (pop) begin
        read_index <= read_index + INDEX_BITS'(1);
      end
      if (push && !pop) begin
        count <= count + (INDEX_BITS + 1)'(1);
      end else if (pop && !push) begin
        count <= count - (INDEX_BITS + 1)'(1);
      end
    end
  end

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry[index] <= '0;
      end else if (push && write_index == INDEX_BITS'(index)) begin
        entry[index] <= {chip_i, chip_q};
      end
    end
  end

  logic [23:0] head;

  assign head = entry[read_index];
  assign buf_valid = count != '0;
  assign buf_empty = count == '0;
  assign buf_i = head[23:12];
  assign buf_q = head[11:0];

endmodule
