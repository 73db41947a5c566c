// ==========================================================================
// sctx_code_gen.sv
// Spreading code chips and per-channel hop phase
// ==========================================================================

module sctx_code_gen #(
  parameter int CODES_PER_CYCLE = 32
) (
  input  logic                                clk_core,
  input  logic                                clk_spread,
  input  logic                                rst_n,

  input  logic [5:0]                          cfg_k,
  input  logic [2:0]                          cfg_codes_log2,
  input  logic [1:0]                          cfg_hop_en,
  input  logic [1:0][6:0]                     cfg_hop_seed,

  input  logic                                frame_start,
  input  logic [15:0]                         frame_number,
  output logic                                hop_ready,

  input  logic                                flush,
  input  logic                                code_load,
  input  logic                                code_channel,
  input  logic [4:0]                          code_interval,
  input  logic [6:0]                          code_chip0,
  output logic                                code_ready,

  input  logic                                spread_valid,
  input  logic [2:0]                          spread_cycle,
  input  logic [6:0]                          spread_chip,
  input  logic                                spread_last,
  output logic [CODES_PER_CYCLE-1:0]          code_chip
);

  // ==========================================================================
  // Base sequence
  // ==========================================================================

  function automatic logic [126:0] base_sequence();
    logic [6:0]   state;
    logic [126:0] sequence_bits;
    state = 7'h7f;
    for (int index = 0; index < 127; index++) begin
      sequence_bits[index] = state[6];
      state = {state[5:0], state[6] ^ state[5]};
    end
    return sequence_bits;
  endfunction

  localparam logic [126:0] BASE = base_sequence();

  // Modulo-127 arithmetic keeps 127 as a second code for zero, which makes
  // doubling a plain 7-bit rotate and addition an end-around carry.
  function automatic logic [6:0] add_mod127(logic [6:0] a, logic [6:0] b);
    logic [7:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[6:0] + {6'd0, sum[7]};
  endfunction

  function automatic logic [6:0] normalize_mod127(logic [6:0] value);
    return (value == 7'd127) ? 7'd0 : value;
  endfunction

  // ==========================================================================
  // Hop phase per frame (free branch)
  // ==========================================================================

  // The frame index is registered before its modulo-127 folds. The code
  // count comes from the AXI registers at the north edge, and the shift and
  // folds together took most of a cycle at ss.
  logic [15:0] frame_index;
  logic [15:0] hop_frame;
  logic [8:0]  fold_first;
  logic [7:0]  fold_second;
  logic [6:0]  index_mod127;

  assign frame_index = frame_number >> (3'd7 - cfg_codes_log2);
  assign fold_first = {2'd0, hop_frame[6:0]} + {2'd0, hop_frame[13:7]} + {7'd0, hop_frame[15:14]};
  assign fold_second = {1'b0, fold_first[6:0]} + {6'd0, fold_first[8:7]};
  assign index_mod127 = fold_second[6:0] + {6'd0, fold_second[7]};

  logic [6:0]      hop_index;
  logic [6:0]      hop_product;
  logic [2:0]      hop_step;
  logic            hop_busy;
  logic [1:0][6:0] hop_base;
  logic [1:0]      hop_enable;
  logic [1:0][6:0] hop_seed;

  // Product index x K by shift and add over the six bits of K. HOP_EN and
  // HOP_SEED of both channels are taken together on the frame_start edge,
  // so that each frame is spread with one whole CHn_CFG setting.
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      hop_frame <= '0;
      hop_index <= '0;
      hop_product <= '0;
      hop_step <= '0;
      hop_busy <= 1'b0;
      hop_base <= '0;
      hop_enable <= '0;
      hop_seed <= '0;
    end else if (frame_start) begin
      hop_frame <= frame_index;
      hop_product <= '0;
      hop_step <= 3'd7;
      hop_busy <= 1'b1;
      hop_enable <= cfg_hop_en;
      hop_seed <= cfg_hop_seed;
    end else if (hop_busy) begin
      if (hop_step == 3'd7) begin
        hop_index <= index_mod127;
        hop_step <= 3'd6;
      end else if (hop_step != 3'd0) begin
        hop_product <= add_mod127({hop_product[5:0], hop_product[6]}, cfg_k[hop_step - 3'd1] ? hop_index : 7'd0);
        hop_step <= hop_step - 3'd1;
      end else begin
        hop_base[0] <= hop_enable[0] ? normalize_mod127(add_mod127(hop_product, hop_seed[0])) : 7'd0;
        hop_base[1] <= hop_enable[1] ? normalize_mod127(add_mod127(hop_product, hop_seed[1])) : 7'd0;
        hop_busy <= 1'b0;
      end
    end
  end

  assign hop_ready = !hop_busy;

  // ==========================================================================
  // Window register (spread branch)
  // ==========================================================================

  // window[i] is base bit (start + i) mod 127, and code c (1 to 127) reads
  // window[c - 1]. A batch start is reached by loading the base sequence and
  // rotating in steps of 32, 8 and 1 while the interval is being read.
  logic [6:0]  batch_start;
  logic [6:0]  interval_phase;
  logic [6:0]  hopped_start;
  logic [126:0] window;
  logic [6:0]  rotate_remaining;

  assign interval_phase = add_mod127(hop_base[code_channel], {2'd0, code_interval});
  assign hopped_start = normalize_mod127(add_mod127(interval_phase, code_chip0));
  assign batch_start = hop_enable[code_channel] ? hopped_start : code_chip0;

  function automatic logic [126:0] rotate(logic [126:0] value, int step);
    logic [126:0] result;
    for (int index = 0; index < 127; index++) begin
      result[index] = value[(index + step) % 127];
    end
    return result;
  endfunction

  always_ff @(posedge clk_spread or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
      rotate_remaining <= '0;
    end else if (flush) begin
      rotate_remaining <= '0;
    end else if (code_load) begin
      window <= BASE;
      rotate_remaining <= batch_start;
    end else if (rotate_remaining >= 7'd32) begin
      window <= rotate(window, 32);
      rotate_remaining <= rotate_remaining - 7'd32;
    end else if (rotate_remaining >= 7'd8) begin
      window <= rotate(window, 8);
      rotate_remaining <= rotate_remaining - 7'd8;
    end else if (rotate_remaining != 7'd0) begin
      window <= rotate(window, 1);
      rotate_remaining <= rotate_remaining - 7'd1;
    end else if (spread_valid && spread_last) begin
      window <= rotate(window, 1);
    end
  end

  assign code_ready = rotate_remaining == 7'd0 && !code_load;

  // ==========================================================================
  // Lane chips
  // ==========================================================================

  localparam int CYCLES = (128 + CODES_PER_CYCLE - 1) / CODES_PER_CYCLE;
  localparam int SELECT_BITS = (CYCLES > 4) ? 3 : ((CYCLES > 2) ? 2 : 1);
  localparam int POSITIONS = 1 << SELECT_BITS;

  // Code 0, chip 127 of every code and lanes past code 127 stay at +1.
  for (genvar lane = 0; lane < CODES_PER_CYCLE; lane++) begin : g_lane
    logic [POSITIONS-1:0] column;

    for (genvar position = 0; position < POSITIONS; position++) begin : g_position
      localparam int CODE = position * CODES_PER_CYCLE + lane;

      if (CODE >= 1 && CODE <= 127) begin : g_used
        assign column[position] = window[CODE - 1];
      end else begin : g_empty
        assign column[position] = 1'b0;
      end
    end

    assign code_chip[lane] = column[spread_cycle[SELECT_BITS-1:0]] && spread_chip != 7'd127;
  end

endmodule
