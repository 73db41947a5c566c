// ==========================================================================
// sctx_reset_sync.sv
// Reset synchronizer with scan bypass
// ==========================================================================

module sctx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In shift the reset input drives the tree directly
  sctx_clock_mux u_bypass (
    .in0    (stage2),
    .in1    (rst_n),
    .select (scan_mode),
    .out    (rst_n_out)
  );

endmodule
