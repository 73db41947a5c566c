// ==========================================================================
// sctx_clock_mux.sv
// Two-input clock and reset bypass mux
// ==========================================================================

module sctx_clock_mux (
  input  logic in0,
  input  logic in1,
  input  logic select,
  output logic out
);

  sky130_fd_sc_hd__mux2_2 u_cell (
    .A0 (in0),
    .A1 (in1),
    .S  (select),
    .X  (out)
  );

endmodule
