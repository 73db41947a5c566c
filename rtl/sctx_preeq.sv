// ==========================================================================
// sctx_preeq.sv
// 24-tap complex pre-equalizer of one channel
// ==========================================================================

module sctx_preeq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tap_rst_n,
  input  logic         flush,

  input  logic         eq_clear,
  input  logic         eq_tail_start,
  input  logic         eq_in_enable,

  input  logic         buf_valid,
  input  logic [11:0]  buf_i,
  input  logic [11:0]  buf_q,
  output logic         buf_ready,

  input  logic         tap_write,
  input  logic [4:0]   tap_index,
  input  logic [23:0]  tap_data,

  output logic         eq_out_valid,
  output logic [11:0]  eq_out_i,
  output logic [11:0]  eq_out_q,
  input  logic         eq_out_ready
);

  localparam int TAPS       = 24;
  localparam int PHASES     = 12;
  localparam int TAIL_CHIPS = 23;
  localparam int ACC_WIDTH  = 30;

  // ==========================================================================
  // Tap rings
  // ==========================================================================

  // Even and odd taps sit in two rings whose heads feed the multipliers.
  // Both rings turn one step per compute cycle and are home again after
  // PHASES steps. A load shifts the words in behind the head in tap order.
  // The rings and their phase are cleared by the core reset alone, so the
  // taps survive a sym reset.
  logic [1:0][PHASES-1:0][11:0] ring_i;
  logic [1:0][PHASES-1:0][11:0] ring_q;
  logic                         rotate;

  for (genvar ring = 0; ring < 2; ring++) begin : g_ring
    always_ff @(posedge clk or negedge tap_rst_n) begin
      if (!tap_rst_n) begin
        ring_i[ring] <= '0;
        ring_q[ring] <= '0;
      end else if (tap_write && tap_index[0] == 1'(ring)) begin
        ring_i[ring] <= {tap_data[23:12], ring_i[ring][PHASES-1:1]};
        ring_q[ring] <= {tap_data[11:0], ring_q[ring][PHASES-1:1]};
      end else if (rotate) begin
        ring_i[ring] <= {ring_i[ring][0], ring_i[ring][PHASES-1:1]};
        ring_q[ring] <= {ring_q[ring][0], ring_q[ring][PHASES-1:1]};
      end
    end
  end

  // ==========================================================================
  // Chip intake
  // ==========================================================================

  // The delay line is cleared by shifting in TAPS zeros without computing,
  // which costs no clear logic on its flops.
  logic [4:0] clear_count;
  logic [4:0] zero_count;
  logic       computing;
  logic [3:0] phase;
  logic [1:0] outstanding;
  logic       clearing;
  logic       tail;
  logic       accept;
  logic       shift;
  logic       result_push;
  logic       result_pop;

  // A chip is taken only when its result has room, counting the results
  // still in the multiply pipeline, so a stalled FIFO never drops one.
  assign clearing = clear_count != 5'd0;
  assign tail = zero_count != 5'd0;
  assign accept = !clearing && (tail || (buf_valid && eq_in_enable)) && (computing ? phase == 4'(PHASES - 1) : phase == 4'd0) && outstanding != 2'd2 && !flush;
  assign shift = accept || (clearing && !computing && !flush);
  assign buf_ready = accept && !tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count <= '0;
      zero_count <= '0;
    end else if (flush) begin
      clear_count <= '0;
      zero_count <= '0;
    end else begin
      if (eq_clear) begin
        clear_count <= 5'(TAPS);
      end else if (shift && clearing) begin
        clear_count <= clear_count - 5'd1;
      end
      if (eq_tail_start) begin
        zero_count <= 5'(TAIL_CHIPS);
      end else if (accept && tail) begin
        zero_count <= zero_count - 5'd1;
      end
    end
  end

  // A flush can stop a chip part way, and the rings then keep turning
  // until they are home, which the next chip waits for.
  assign rotate = (computing || phase != 4'd0) && !tap_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      computing <= 1'b0;
    end else if (flush) begin
      computing <= 1'b0;
    end else if (accept) begin
      computing <= 1'b1;
    end else if (phase == 4'(PHASES - 1)) begin
      computing <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      phase <= '0;
    end else if (tap_write) begin
      phase <= '0;
    end else if (rotate) begin
      phase <= (phase == 4'(PHASES - 1)) ? 4'd0 : phase + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else if (flush) begin
      outstanding <= '0;
    end else if (accept && !result_pop) begin
      outstanding <= outstanding + 2'd1;
    end else if (result_pop && !accept) begin
      outstanding <= outstanding - 2'd1;
    end
  end

  // ==========================================================================
  // Delay line
  // ==========================================================================

  logic [TAPS-1:0][11:0] line_i;
  logic [TAPS-1:0][11:0] line_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_i <= '0;
      line_q <= '0;
    end else if (shift) begin
      line_i <= {line_i[TAPS-2:0], (tail || clearing) ? 12'd0 : buf_i};
      line_q <= {line_q[TAPS-2:0], (tail || clearing) ? 12'd0 : buf_q};
    end
  end

  // ==========================================================================
  // Multipliers, two taps per cycle
  // ==========================================================================

  function automatic logic [23:0] multiply(logic [11:0] a, logic [11:0] b);
    return 24'(signed'(a) * signed'(b));
  endfunction

  function automatic logic [ACC_WIDTH-1:0] extend(logic [23:0] value);
    return ACC_WIDTH'(signed'(value));
  endfunction

  logic             m0_valid;
  logic             m0_first;
  logic             m0_last;
  logic [1:0][11:0] m0_sample_i;
  logic [1:0][11:0] m0_sample_q;
  logic             m1_valid;
  logic             m1_first;
  logic             m1_last;
  logic [1:0][23:0] m1_ii;
  logic [1:0][23:0] m1_qq;
  logic [1:0][23:0] m1_iq;
  logic [1:0][23:0] m1_qi;
  logic [1:0][11:0] tail_i;
  logic [1:0][11:0] tail_q;

  assign tail_i[0] = ring_i[0][PHASES-1];
  assign tail_i[1] = ring_i[1][PHASES-1];
  assign tail_q[0] = ring_q[0][PHASES-1];
  assign tail_q[1] = ring_q[1][PHASES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m0_valid <= 1'b0;
      m0_first <= 1'b0;
      m0_last <= 1'b0;
      m0_sample_i <= '0;
      m0_sample_q <= '0;
    end else begin
      m0_valid <= computing && !flush;
      m0_first <= phase == 4'd0;
      m0_last <= phase == 4'(PHASES - 1);
      for (int member = 0; member < 2; member++) begin
        m0_sample_i[member] <= line_i[{phase, 1'(member)}];
        m0_sample_q[member] <= line_q[{phase, 1'(member)}];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m1_first <= 1'b0;
      m1_last <= 1'b0;
      m1_ii <= '0;
      m1_qq <= '0;
      m1_iq <= '0;
      m1_qi <= '0;
    end else begin
      m1_valid <= m0_valid && !flush;
      m1_first <= m0_first;
      m1_last <= m0_last;
      for (int member = 0; member < 2; member++) begin
        m1_ii[member] <= multiply(tail_i[member], m0_sample_i[member]);
        m1_qq[member] <= multiply(tail_q[member], m0_sample_q[member]);
        m1_iq[member] <= multiply(tail_i[member], m0_sample_q[member]);
        m1_qi[member] <= multiply(tail_q[member], m0_sample_i[member]);
      end
    end
  end

  // ==========================================================================
  // Accumulator, scaling and saturation
  // ==========================================================================

  localparam logic signed [ACC_WIDTH-12:0] OUT_MAX = 2047;
  localparam logic signed [ACC_WIDTH-12:0] OUT_MIN = -2048;

  function automatic logic [11:0] saturate(logic [ACC_WIDTH-1:0] value);
    logic signed [ACC_WIDTH-12:0] shifted;
    shifted = (ACC_WIDTH - 11)'(signed'(value) >>> 11);
    if (shifted > OUT_MAX) begin
      return 12'h7ff;
    end else if (shifted < OUT_MIN) begin
      return 12'h800;
    end else begin
      return shifted[11:0];
    end
  endfunction

  logic                 m2_valid;
  logic                 m2_first;
  logic                 m2_last;
  logic [ACC_WIDTH-1:0] m2_term_i;
  logic [ACC_WIDTH-1:0] m2_term_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
      m2_first <= 1'b0;
      m2_last <= 1'b0;
      m2_term_i <= '0;
      m2_term_q <= '0;
    end else begin
      m2_valid <= m1_valid && !flush;
      m2_first <= m1_first;
      m2_last <= m1_last;
      m2_term_i <= extend(m1_ii[0]) - extend(m1_qq[0]) + extend(m1_ii[1]) - extend(m1_qq[1]);
      m2_term_q <= extend(m1_iq[0]) + extend(m1_qi[0]) + extend(m1_iq[1]) + extend(m1_qi[1]);
    end
  end

  // The finished sum stays in the accumulator for one cycle after the last
  // term, which is when it is saturated into the output queue.
  logic [ACC_WIDTH-1:0] accumulator_i;
  logic [ACC_WIDTH-1:0] accumulator_q;
  logic                 sum_done;
  logic [23:0]          result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator_i <= '0;
      accumulator_q <= '0;
      sum_done <= 1'b0;
    end else begin
      if (m2_valid) begin
        accumulator_i <= (m2_first ? '0 : accumulator_i) + m2_term_i;
        accumulator_q <= (m2_first ? '0 : accumulator_q) + m2_term_q;
      end
      sum_done <= m2_valid && m2_last && !flush;
    end
  end

  assign result = {saturate(accumulator_i), saturate(accumulator_q)};

  // ==========================================================================
  // Output queue
  // ==========================================================================

  logic [1:0][23:0] queue_entry;
  logic [1:0]       queue_count;

  assign result_push = sum_done && !flush;
  assign result_pop = eq_out_valid && eq_out_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_entry <= '0;
      queue_count <= '0;
    end else if (flush) begin
      queue_count <= '0;
    end else begin
      if (result_pop) begin
        queue_entry[0] <= queue_entry[1];
      end
      if (result_push) begin
        if (queue_count == 2'd0 || (queue_count == 2'd1 && result_pop)) begin
          queue_entry[0] <= result;
        end else begin
          queue_entry[1] <= result;
        end
      end
      if (result_push && !result_pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (result_pop && !result_push) begin
        queue_count <= queue_count - 2'd1;
      end
    end
  end

  assign eq_out_valid = queue_count != 2'd0;
  assign eq_out_i = queue_entry[0][23:12];
  assign eq_out_q = queue_entry[0][11:0];

endmodule
