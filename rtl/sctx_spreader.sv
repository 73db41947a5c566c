// ==========================================================================
// sctx_spreader.sv
// Code spreading and complex adder tree
// ==========================================================================

module sctx_spreader #(
  parameter int CODES_PER_CYCLE = 32
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                flush,

  input  logic                                spread_valid,
  input  logic                                spread_channel,
  input  logic [6:0]                          spread_chip,
  input  logic                                spread_first,
  input  logic                                spread_last,
  input  logic                                spread_batch_end,
  input  logic [CODES_PER_CYCLE-1:0][7:0]     lane_i,
  input  logic [CODES_PER_CYCLE-1:0][7:0]     lane_q,
  input  logic [CODES_PER_CYCLE-1:0]          code_chip,

  output logic                                chip_valid,
  output logic                                chip_channel,
  output logic                                chip_batch_end,
  output logic [11:0]                         chip_i,
  output logic [11:0]                         chip_q
);

  // ==========================================================================
  // Tree geometry
  // ==========================================================================

  function automatic int rows_at(int level);
    int count;
    count = CODES_PER_CYCLE;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = CODES_PER_CYCLE;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  function automatic int bits_for(int value);
    int bits;
    bits = 0;
    while ((1 << bits) <= value) begin
      bits++;
    end
    return bits;
  endfunction

  // The first stage also carries the lane select and inversion, so it holds
  // fewer compressor levels than the later ones.
  localparam int LEVELS           = level_count();
  localparam int FIRST_LEVELS     = 3;
  localparam int LEVELS_PER_STAGE = 5;
  localparam int TREE_STAGES      = (LEVELS - FIRST_LEVELS - 1) / LEVELS_PER_STAGE + 2;
  localparam int TREE_WIDTH       = bits_for(CODES_PER_CYCLE * 127) + 1;
  localparam int SUM_WIDTH        = 15;

  localparam logic [TREE_WIDTH-1:0] LANE_OFFSET = TREE_WIDTH'(128 * CODES_PER_CYCLE);

  // Every chip except chip 127 has exactly 64 negated codes (an m-sequence
  // period has 64 ones). The lanes negate by inversion only, so the missing
  // +1 of every negation is added here as one constant per chip.
  localparam logic [SUM_WIDTH-1:0] NEGATION_CORRECTION = SUM_WIDTH'(64);

  typedef struct packed {
    logic channel;
    logic first;
    logic last;
    logic chip_127;
    logic batch_end;
  } control_t;

  // ==========================================================================
  // Lane negation
  // ==========================================================================

  // Each lane value is offset by +128 (sign bit inverted), so the rows are
  // unsigned and need no sign extension. The offsets are removed once per
  // cycle at the final addition.
  logic [1:0][CODES_PER_CYCLE-1:0][7:0] lane_rows;
  control_t                             lane_control;

  for (genvar lane = 0; lane < CODES_PER_CYCLE; lane++) begin : g_negate
    assign lane_rows[0][lane] = lane_i[lane] ^ {~code_chip[lane], {7{code_chip[lane]}}};
    assign lane_rows[1][lane] = lane_q[lane] ^ {~code_chip[lane], {7{code_chip[lane]}}};
  end

  assign lane_control.channel = spread_channel;
  assign lane_control.first = spread_first;
  assign lane_control.last = spread_last;
  assign lane_control.chip_127 = spread_chip == 7'd127;
  assign lane_control.batch_end = spread_batch_end;

  // ==========================================================================
  // Carry-save tree
  // ==========================================================================

  for (genvar part = 0; part < 2; part++) begin : g_part
    for (genvar level = 0; level <= LEVELS; level++) begin : g_level
      localparam int COUNT = rows_at(level);

      logic [COUNT-1:0][TREE_WIDTH-1:0] rows;

      if (level == 0) begin : g_input
        for (genvar lane = 0; lane < CODES_PER_CYCLE; lane++) begin : g_lane
          assign rows[lane] = TREE_WIDTH'(lane_rows[part][lane]);
        end
      end else begin : g_compress
        localparam int PREVIOUS = rows_at(level - 1);
        localparam int GROUPS   = PREVIOUS / 3;
        localparam int PASSING  = PREVIOUS - 3 * GROUPS;

        logic [COUNT-1:0][TREE_WIDTH-1:0] compressed;

        // 3:2 compressors
        for (genvar group = 0; group < GROUPS; group++) begin : g_group
          logic [TREE_WIDTH-1:0] a;
          logic [TREE_WIDTH-1:0] b;
          logic [TREE_WIDTH-1:0] c;
          logic [TREE_WIDTH-1:0] majority;

          assign a = g_level[level - 1].rows[3 * group];
          assign b = g_level[level - 1].rows[3 * group + 1];
          assign c = g_level[level - 1].rows[3 * group + 2];
          assign majority = (a & b) | (a & c) | (b & c);
          assign compressed[2 * group] = a ^ b ^ c;
          assign compressed[2 * group + 1] = {majority[TREE_WIDTH-2:0], 1'b0};
        end

        for (genvar rest = 0; rest < PASSING; rest++) begin : g_pass
          assign compressed[2 * GROUPS + rest] = g_level[level - 1].rows[3 * GROUPS + rest];
        end

        // Stage register
        if ((level >= FIRST_LEVELS && (level - FIRST_LEVELS) % LEVELS_PER_STAGE == 0) || level == LEVELS) begin : g_register
          always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
              rows <= '0;
            end else begin
              rows <= compressed;
            end
          end
        end else begin : g_wire
          assign rows = compressed;
        end
      end
    end
  end

  // Control alongside the tree stages
  logic [TREE_STAGES:1]     tree_valid;
  control_t [TREE_STAGES:1] tree_control;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_valid <= '0;
      tree_control <= '0;
    end else begin
      tree_valid <= {tree_valid[TREE_STAGES-1:1], spread_valid} & {TREE_STAGES{!flush}};
      tree_control <= {tree_control[TREE_STAGES-1:1], lane_control};
    end
  end

  // ==========================================================================
  // Final addition
  // ==========================================================================

  logic [1:0][TREE_WIDTH-1:0] cycle_sum;
  logic                       sum_valid;
  control_t                   sum_control;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_sum <= '0;
      sum_valid <= 1'b0;
      sum_control <= '0;
    end else begin
      cycle_sum[0] <= g_part[0].g_level[LEVELS].rows[0] + g_part[0].g_level[LEVELS].rows[1] - LANE_OFFSET;
      cycle_sum[1] <= g_part[1].g_level[LEVELS].rows[0] + g_part[1].g_level[LEVELS].rows[1] - LANE_OFFSET;
      sum_valid <= tree_valid[TREE_STAGES] && !flush;
      sum_control <= tree_control[TREE_STAGES];
    end
  end

  // ==========================================================================
  // Chip accumulator
  // ==========================================================================

  logic [1:0][SUM_WIDTH-1:0] accumulator;
  logic [1:0][SUM_WIDTH-1:0] chip_base;
  logic [1:0][SUM_WIDTH-1:0] chip_total;

  for (genvar part = 0; part < 2; part++) begin : g_total
    always_comb begin
      if (!sum_control.first) begin
        chip_base[part] = accumulator[part];
      end else if (sum_control.chip_127) begin
        chip_base[part] = '0;
      end else begin
        chip_base[part] = NEGATION_CORRECTION;
      end
    end

    assign chip_total[part] = chip_base[part] + SUM_WIDTH'(signed'(cycle_sum[part]));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (sum_valid) begin
      accumulator <= chip_total;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_valid <= 1'b0;
      chip_channel <= 1'b0;
      chip_batch_end <= 1'b0;
      chip_i <= '0;
      chip_q <= '0;
    end else begin
      chip_valid <= sum_valid && sum_control.last && !flush;
      chip_channel <= sum_control.channel;
      chip_batch_end <= sum_control.batch_end;
      if (sum_valid && sum_control.last) begin
        chip_i <= chip_total[0][SUM_WIDTH-1:3];
        chip_q <= chip_total[1][SUM_WIDTH-1:3];
      end
    end
  end

endmodule
