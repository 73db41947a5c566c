// ==========================================================================
// sctx_sram_256x32.sv
// Tap set macro with gated read capture register
// ==========================================================================

module sctx_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [3:0]  mask,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] dout;
  logic        capture_enable;
  logic        clk_capture;

  // Port 1 is unused and tied off
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~enable),
    .web0   (~write),
    .wmask0 (mask),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  ()
  );

  // ==========================================================================
  // Read capture
  // ==========================================================================

  // The capture register sits directly on dout0 behind a clock gate of its
  // own, which opens on the cycle after a read. The read data is valid in
  // that cycle and is held until the next read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
    end else begin
      capture_enable <= enable && !write;
    end
  end

  sctx_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  always_ff @(posedge clk_capture or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= dout;
    end
  end

  // ==========================================================================
  // Capture clock checks
  // ==========================================================================

  // The beat flop toggles on each capture clock, and the free clock compares
  // it one cycle later. The check logic drives nothing, so synthesis
  // removes it.
  logic capture_beat;
  logic beat_seen;
  logic load_due;

  // Capture clock on no other cycle
  always_ff @(posedge clk_capture or negedge rst_n) begin
    if (!rst_n) begin
      capture_beat <= 1'b0;
    end else begin
      capture_beat <= ~capture_beat;
      assert (capture_enable || scan_en);
    end
  end

  // Capture clock on every cycle after a read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_seen <= 1'b0;
      load_due  <= 1'b0;
    end else begin
      beat_seen <= capture_beat;
      load_due  <= capture_enable && !scan_en;
      if (load_due) begin
        assert (capture_beat != beat_seen);
      end
    end
  end

endmodule
