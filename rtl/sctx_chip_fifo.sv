// ==========================================================================
// sctx_chip_fifo.sv
// Core to sym chip FIFO with Gray pointers
// ==========================================================================

module sctx_chip_fifo (
  // Core write side
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        clear,
  input  logic        write,
  input  logic [29:0] write_data,
  output logic        full,

  // Sym read side
  input  logic        clk_sym,
  input  logic        sym_rst_n,
  input  logic        pop,
  input  logic        empty_all,
  output logic        empty,
  output logic [29:0] head
);

  logic [7:0][29:0] entries;
  logic [3:0]       write_bin;
  logic [3:0]       write_bin_next;
  logic [3:0]       write_gray;
  logic [3:0]       read_gray_sync;
  logic [3:0]       read_bin;
  logic [3:0]       read_bin_next;
  logic [3:0]       read_gray;
  logic [3:0]       write_gray_sync;
  logic [3:0]       write_bin_sync;

  // ==========================================================================
  // Write side
  // ==========================================================================

  sctx_sync #(.WIDTH(4)) u_sync_read (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign full           = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write_bin_next = write_bin + 4'd1;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (clear) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write && !full) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // The entries have no reset. The core reset clears the write side at once
  // but reaches the sym side a little later, and in between the sym side
  // may still read an entry, which must then hold a whole chip.
  always_ff @(posedge clk_core) begin
    if (write && !full && !clear) begin
      entries[write_bin[2:0]] <= write_data;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  sctx_sync #(.WIDTH(4)) u_sync_write (
    .clk   (clk_sym),
    .rst_n (sym_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign write_bin_sync[3] = write_gray_sync[3];
  assign write_bin_sync[2] = write_bin_sync[3] ^ write_gray_sync[2];
  assign write_bin_sync[1] = write_bin_sync[2] ^ write_gray_sync[1];
  assign write_bin_sync[0] = write_bin_sync[1] ^ write_gray_sync[0];

  assign empty         = read_gray == write_gray_sync;
  assign read_bin_next = read_bin + 4'd1;

  // Entries are read only behind the synchronized write pointer
  assign head = entries[read_bin[2:0]];

  always_ff @(posedge clk_sym or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (empty_all) begin
      read_bin  <= write_bin_sync;
      read_gray <= write_gray_sync;
    end else if (pop && !empty) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

endmodule
