// ==========================================================================
// sctx_reset_sync.sv
// Reset synchronizer with scan bypass
// ==========================================================================

module sctx_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic ready,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // After the clear ends, the first stage takes ready, so a synchronizer
  // can be held in reset by a condition of its own clock domain without a
  // change on its clear pin. Every synchronizer but the sym link's ties it
  // high.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= ready;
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
