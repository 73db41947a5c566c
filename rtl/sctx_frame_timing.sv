// ==========================================================================
// sctx_frame_timing.sv
// Strobe timebase, frame check and chip output
// ==========================================================================

module sctx_frame_timing (
  input  logic                clk_sym,
  input  logic                sym_rst_n,
  input  logic                link_rst_n,

  // Frame timing inputs
  input  logic                frame_strobe,
  input  logic [15:0]         frame_minislot,

  // Static frame configuration
  input  logic [5:0]          cfg_k,
  input  logic [2:0]          cfg_codes_log2,

  // Timebase towards the core
  output logic [3:0]          frame_count_gray,
  output logic [11:0]         position_gray,
  output logic [1:0]          heartbeat_gray,
  output logic [15:0]         frame_number,

  // Resynchronization handshake
  output logic                resync_request,
  input  logic                resync_ack,

  // Chip FIFO read side
  input  logic [1:0]          fifo_empty,
  input  logic [1:0][29:0]    fifo_head,
  output logic [1:0]          fifo_pop,
  output logic                fifo_empty_all,

  // Chip outputs
  output logic [1:0]          chip_valid,
  output logic [1:0][11:0]    chip_i,
  output logic [1:0][11:0]    chip_q
);

  localparam logic [1:0] KIND_FIRST = 2'd0;
  localparam logic [1:0] KIND_CHIP  = 2'd1;
  localparam logic [1:0] KIND_LAST  = 2'd2;
  localparam logic [1:0] KIND_IDLE  = 2'd3;

  // ==========================================================================
  // Strobe capture
  // ==========================================================================

  logic        strobe_q;
  logic [15:0] minislot_q;

  always_ff @(posedge clk_sym or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      strobe_q   <= 1'b0;
      minislot_q <= '0;
    end else begin
      strobe_q   <= frame_strobe;
      minislot_q <= frame_minislot;
    end
  end

  // ==========================================================================
  // Timebase counts
  // ==========================================================================

  logic [2:0]  phase;
  logic [11:0] position_bin;
  logic [11:0] position_next;
  logic [3:0]  frame_bin;
  logic [3:0]  frame_next;
  logic [1:0]  heartbeat_bin;
  logic [1:0]  heartbeat_next;

  always_comb begin
    frame_next     = frame_bin;
    position_next  = position_bin;
    heartbeat_next = heartbeat_bin + 2'd1;
    if (strobe_q) begin
      frame_next    = frame_bin + 4'd1;
      position_next = '0;
    end else if (phase == 3'd7) begin
      position_next = position_bin + 12'd1;
    end
  end

  // Counts leave as Gray codes straight from flops
  always_ff @(posedge clk_sym or negedge sym_rst_n) begin
    if (!sym_rst_n) begin
      phase            <= '0;
      position_bin     <= '0;
      position_gray    <= '0;
      frame_bin        <= '0;
      frame_count_gray <= '0;
      heartbeat_bin    <= '0;
      heartbeat_gray   <= '0;
      frame_number     <= '0;
    end else begin
      phase            <= strobe_q ? 3'd1 : phase + 3'd1;
      position_bin     <= position_next;
      position_gray    <= position_next ^ (position_next >> 1);
      frame_bin        <= frame_next;
      frame_count_gray <= frame_next ^ (frame_next >> 1);
      heartbeat_bin    <= heartbeat_next;
      heartbeat_gray   <= heartbeat_next ^ (heartbeat_next >> 1);
      if (strobe_q) begin
        frame_number <= minislot_q;
      end
    end
  end

  // ==========================================================================
  // Strobe check
  // ==========================================================================

  logic [7:0]  minislots;
  logic [15:0] frame_index;
  logic        tracking;
  logic [15:0] since_strobe;
  logic [15:0] expected_number;
  logic [3:0]  frame_tag;
  logic        strobe_good;

  assign minislots   = 8'd128 >> cfg_codes_log2;
  assign frame_index = minislot_q >> (3'd7 - cfg_codes_log2);

  assign strobe_good = tracking
                     && (since_strobe == {cfg_k[5:0], 10'd0})
                     && (minislot_q == expected_number);

  always_ff @(posedge clk_sym or negedge link_rst_n) begin
    if (!link_rst_n) begin
      tracking        <= 1'b0;
      since_strobe    <= '0;
      expected_number <= '0;
      frame_tag       <= '0;
    end else if (strobe_q) begin
      tracking        <= 1'b1;
      since_strobe    <= 16'd1;
      expected_number <= minislot_q + {8'd0, minislots};
      frame_tag       <= frame_index[3:0];
    end else begin
      since_strobe <= since_strobe + {15'd0, ~&since_strobe};
    end
  end

  // ==========================================================================
  // Chip output per channel
  // ==========================================================================

  logic [1:0] sending;
  logic [1:0] pop_chip;
  logic [1:0] pop_idle;
  logic [1:0] channel_error;

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      logic [1:0] kind;
      logic [3:0] tag;

      kind                   = fifo_head[channel][29:28];
      tag                    = fifo_head[channel][27:24];
      pop_chip[channel]      = 1'b0;
      pop_idle[channel]      = 1'b0;
      channel_error[channel] = 1'b0;

      if (strobe_q) begin
        if (!strobe_good || sending[channel] || fifo_empty[channel]) begin
          channel_error[channel] = 1'b1;
        end else if (kind == KIND_FIRST && tag == frame_index[3:0]) begin
          pop_chip[channel] = 1'b1;
        end else if (kind == KIND_IDLE && tag == frame_index[3:0]) begin
          pop_idle[channel] = 1'b1;
        end else begin
          channel_error[channel] = 1'b1;
        end
      end else if (sending[channel] && phase == 3'd0 && !fifo_empty_all) begin
        if (!fifo_empty[channel] && (kind == KIND_CHIP || kind == KIND_LAST) && tag == frame_tag) begin
          pop_chip[channel] = 1'b1;
        end else begin
          channel_error[channel] = 1'b1;
        end
      end
    end
  end

  assign fifo_pop = pop_chip | pop_idle;

  always_ff @(posedge clk_sym or negedge link_rst_n) begin
    if (!link_rst_n) begin
      sending <= '0;
    end else begin
      for (int channel = 0; channel < 2; channel++) begin
        if (channel_error[channel] || fifo_empty_all) begin
          sending[channel] <= 1'b0;
        end else if (pop_chip[channel]) begin
          sending[channel] <= fifo_head[channel][29:28] != KIND_LAST;
        end
      end
    end
  end

  // Data is zero while valid is low
  always_ff @(posedge clk_sym or negedge link_rst_n) begin
    if (!link_rst_n) begin
      chip_valid <= '0;
      chip_i     <= '0;
      chip_q     <= '0;
    end else begin
      for (int channel = 0; channel < 2; channel++) begin
        chip_valid[channel] <= pop_chip[channel];
        chip_i[channel]     <= pop_chip[channel] ? fifo_head[channel][23:12] : 12'd0;
        chip_q[channel]     <= pop_chip[channel] ? fifo_head[channel][11:0] : 12'd0;
      end
    end
  end

  // ==========================================================================
  // Resynchronization request
  // ==========================================================================

  logic       ack_sync;
  logic       resync_pending;
  logic [1:0] empty_count;
  logic       any_error;

  sctx_sync #(.WIDTH(1)) u_sync_ack (
    .clk   (clk_sym),
    .rst_n (link_rst_n),
    .d     (resync_ack),
    .q     (ack_sync)
  );

  assign any_error      = |channel_error;
  assign fifo_empty_all = resync_request && ack_sync;

  // The FIFOs are emptied for four cycles, so the synchronized write pointers
  // have settled behind the last write before the acknowledge.
  always_ff @(posedge clk_sym or negedge link_rst_n) begin
    if (!link_rst_n) begin
      resync_request <= 1'b0;
      resync_pending <= 1'b0;
      empty_count    <= '0;
    end else begin
      if (resync_request && ack_sync) begin
        empty_count <= empty_count + 2'd1;
        if (empty_count == 2'd3) begin
          resync_request <= 1'b0;
        end
      end else begin
        empty_count <= '0;
      end

      if (!resync_request && !ack_sync && (resync_pending || any_error)) begin
        resync_request <= 1'b1;
        resync_pending <= 1'b0;
      end else if (any_error && !(resync_request && !ack_sync)) begin
        resync_pending <= 1'b1;
      end
    end
  end

endmodule
