// ==========================================================================
// sctx_symbol_reg.sv
// Symbol register of one interval in lane columns
// ==========================================================================

module sctx_symbol_reg #(
  parameter int CODES_PER_CYCLE = 32
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                write_valid,
  input  logic [3:0]                          write_word,
  input  logic [7:0][7:0]                     write_i,
  input  logic [7:0][7:0]                     write_q,

  input  logic [2:0]                          lane_select,
  output logic [CODES_PER_CYCLE-1:0][7:0]     lane_i,
  output logic [CODES_PER_CYCLE-1:0][7:0]     lane_q
);

  localparam int CYCLES = (128 + CODES_PER_CYCLE - 1) / CODES_PER_CYCLE;
  localparam int SELECT_BITS = (CYCLES > 4) ? 3 : ((CYCLES > 2) ? 2 : 1);
  localparam int POSITIONS = 1 << SELECT_BITS;

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Slots 0 to 3 carry codes 4w to 4w+3 from macro A, slots 4 to 7 codes
  // 64+4w to 64+4w+3 from macro B, so every entry has one fixed source slot.
  logic [127:0][7:0] entry_i;
  logic [127:0][7:0] entry_q;

  for (genvar code = 0; code < 128; code++) begin : g_entry
    localparam int SLOT = (code / 64) * 4 + code % 4;
    localparam int WORD = (code % 64) / 4;

    logic load;

    assign load = write_valid && write_word == 4'(WORD);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_i[code] <= '0;
        entry_q[code] <= '0;
      end else if (load) begin
        entry_i[code] <= write_i[SLOT];
        entry_q[code] <= write_q[SLOT];
      end
    end
  end

  // ==========================================================================
  // Lane columns
  // ==========================================================================

  // Lane L holds codes L, L + CODES_PER_CYCLE, ... and reads one of them per
  // cycle. Positions past code 127 read as zero.
  for (genvar lane = 0; lane < CODES_PER_CYCLE; lane++) begin : g_lane
    logic [POSITIONS-1:0][7:0] column_i;
    logic [POSITIONS-1:0][7:0] column_q;

    for (genvar position = 0; position < POSITIONS; position++) begin : g_position
      localparam int CODE = position * CODES_PER_CYCLE + lane;

      if (position < CYCLES && CODE < 128) begin : g_used
        assign column_i[position] = entry_i[CODE];
        assign column_q[position] = entry_q[CODE];
      end else begin : g_empty
        assign column_i[position] = '0;
        assign column_q[position] = '0;
      end
    end

    assign lane_i[lane] = column_i[lane_select[SELECT_BITS-1:0]];
    assign lane_q[lane] = column_q[lane_select[SELECT_BITS-1:0]];
  end

endmodule
