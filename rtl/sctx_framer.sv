// ==========================================================================
// sctx_framer.sv
// Segment acceptance, frame buffer writes and commit
// ==========================================================================

module sctx_framer (
  input  logic                clk_core,
  input  logic                core_rst_n,
  input  logic                link_rst_n,
  input  logic                scan_en,

  // Configuration
  input  logic                cfg_enable,
  input  logic [5:0]          cfg_k,
  input  logic [2:0]          cfg_codes_log2,

  // Descriptors from the ingress
  input  logic                desc_valid,
  input  logic [15:0]         desc_frame,
  input  logic                desc_channel,
  input  logic [2:0]          desc_profile,
  input  logic [6:0]          desc_count,
  input  logic [5:0]          desc_first,
  output logic                desc_take,
  output logic                desc_drop,

  // Symbols from the mapper
  input  logic                sym_valid,
  output logic                sym_ready,
  input  logic [7:0]          sym_byte,
  input  logic                sym_has,
  input  logic                sym_end,

  // Frame buffer write port
  output logic                fb_wr_en,
  output logic                fb_wr_channel,
  output logic                fb_wr_buffer,
  output logic                fb_wr_half,
  output logic [8:0]          fb_wr_addr,
  output logic [31:0]         fb_wr_data,
  output logic [3:0]          fb_wr_mask,

  // Mini-slot tables
  input  logic                tbl_channel,
  input  logic                tbl_buffer,
  output logic [63:0]         tbl_granted,
  output logic [63:0][2:0]    tbl_profile,

  // Production
  output logic                commit_valid,
  output logic [15:0]         commit_frame,
  output logic [1:0]          commit_active,
  input  logic                frame_release,
  input  logic                prod_idle,
  output logic                prod_drop,

  // Sym side timebase and handshake
  input  logic [3:0]          tb_frame_gray,
  input  logic [11:0]         tb_position_gray,
  input  logic [1:0]          tb_heartbeat_gray,
  input  logic [15:0]         tb_frame_number,
  input  logic                resync_request,
  output logic                resync_ack,
  output logic                sym_hold,
  output logic                fifo_clear,

  // Status
  output logic [1:0][1:0]     stat_late,
  output logic                stat_desc_error,
  output logic                stat_overflow,
  output logic                stat_resync,
  output logic                tracking
);

  // ==========================================================================
  // Frame geometry
  // ==========================================================================

  logic [7:0]  minislots;
  logic [4:0]  code_mask;
  logic [12:0] commit_point;

  assign minislots    = 8'd128 >> cfg_codes_log2;
  assign code_mask    = 5'(( 6'd1 << cfg_codes_log2) - 6'd1);
  assign commit_point = {cfg_k, 7'd0} - 13'd64;

  // ==========================================================================
  // Timebase synchronizers
  // ==========================================================================

  logic [3:0]  frame_gray_sync;
  logic [11:0] position_gray_sync;
  logic [1:0]  heartbeat_sync;
  logic        request_sync;

  sctx_sync #(.WIDTH(4)) u_sync_frame (
    .clk   (clk_core),
    .rst_n (link_rst_n),
    .d     (tb_frame_gray),
    .q     (frame_gray_sync)
  );

  sctx_sync #(.WIDTH(12)) u_sync_position (
    .clk   (clk_core),
    .rst_n (link_rst_n),
    .d     (tb_position_gray),
    .q     (position_gray_sync)
  );

  sctx_sync #(.WIDTH(2)) u_sync_heartbeat (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (tb_heartbeat_gray),
    .q     (heartbeat_sync)
  );

  sctx_sync #(.WIDTH(1)) u_sync_request (
    .clk   (clk_core),
    .rst_n (link_rst_n),
    .d     (resync_request),
    .q     (request_sync)
  );

  // ==========================================================================
  // Frame count and chip position
  // ==========================================================================

  logic [11:0] position_bin;
  logic [3:0]  frame_gray_q;
  logic [3:0]  frame_gray_prev;
  logic        position_reached;
  logic [2:0]  prime_count;
  logic        frame_change;

  always_comb begin
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      position_bin[bit_index] = ^(position_gray_sync >> bit_index);
    end
  end

  // Count and position are registered in the same cycle so that the settle
  // window below applies to both alike.
  always_ff @(posedge clk_core or negedge link_rst_n) begin
    if (!link_rst_n) begin
      frame_gray_q     <= '0;
      frame_gray_prev  <= '0;
      position_reached <= 1'b0;
      prime_count      <= '0;
    end else begin
      frame_gray_q     <= frame_gray_sync;
      frame_gray_prev  <= frame_gray_q;
      position_reached <= {1'b0, position_bin} >= commit_point;
      if (prime_count != 3'd7) begin
        prime_count <= prime_count + 3'd1;
      end
    end
  end

  // The synchronizers leave reset at zero, so the first counts after a reset
  // are not strobes.
  assign frame_change = (prime_count == 3'd7) && (frame_gray_q != frame_gray_prev);

  // ==========================================================================
  // Fill frame, out-of-step check and commit
  // ==========================================================================

  logic        fill_known;
  logic [15:0] fill_frame;
  logic        fill_buffer;
  logic        clear_pending;
  logic [1:0]  busy;
  logic        oldest;
  logic        writable;
  logic [2:0]  settle;
  logic [2:0]  since_change;
  logic [1:0]  check_step;
  logic [15:0] frame_number_q;
  logic [15:0] expected_fill;
  logic        frame_committed;
  logic        commit_read;
  logic        read_start;
  logic        commit_ready;
  logic        stale_fill;
  logic        commit_now;
  logic        reload;
  logic        out_of_step;
  logic        overrun;
  logic        commit_accept;
  logic        other_busy;
  logic        fill_change;
  logic        table_clear;
  logic        dropping;
  logic        drop_start;
  logic        drop_settled;
  logic [1:0]  drop_age;
  logic [1:0]  fill_active;

  assign fill_buffer   = fill_frame[4'd7 - {1'b0, cfg_codes_log2}];
  assign writable      = fill_known && !busy[fill_buffer] && !clear_pending;
  assign expected_fill = frame_number_q + {8'd0, minislots};

  // The frame count has four bits, so a core_clk stop of a multiple of 16
  // frames shows no change. Each commit therefore reads the frame number
  // again and waits out the settle window, in which a strobe that raced the
  // read would show as a count change.
  assign read_start = fill_known
                    && !frame_committed
                    && position_reached
                    && (settle == 3'd0)
                    && !frame_change
                    && (check_step == 2'd0)
                    && !commit_read;

  assign commit_ready = fill_known
                      && !frame_committed
                      && position_reached
                      && (settle == 3'd0)
                      && !frame_change
                      && (check_step == 2'd0)
                      && commit_read;

  assign commit_now = commit_ready && (fill_frame == expected_fill);
  assign stale_fill = commit_ready && (fill_frame != expected_fill);

  assign reload        = ((check_step == 2'd2) && (!fill_known || (fill_frame != expected_fill)) || stale_fill) && cfg_enable;
  assign out_of_step   = ((check_step == 2'd2) && fill_known && (fill_frame != expected_fill)) || stale_fill;
  assign overrun       = commit_now && busy[fill_buffer];
  assign commit_accept = commit_now && !dropping && !drop_start;
  assign other_busy    = busy[~fill_buffer] && !(frame_release && (oldest == ~fill_buffer));
  assign fill_change   = commit_now || reload || !fill_known;
  assign table_clear   = clear_pending && fill_known && !busy[fill_buffer];

  always_ff @(posedge clk_core or negedge link_rst_n) begin
    if (!link_rst_n) begin
      settle          <= '0;
      since_change    <= 3'd7;
      check_step      <= '0;
      frame_number_q  <= '0;
      frame_committed <= 1'b0;
      commit_read     <= 1'b0;
    end else begin
      if (frame_change) begin
        settle          <= 3'd4;
        since_change    <= 3'd0;
        check_step      <= 2'd1;
        frame_committed <= 1'b0;
        commit_read     <= 1'b0;
      end else begin
        if (read_start) begin
          settle         <= 3'd4;
          frame_number_q <= tb_frame_number;
          commit_read    <= 1'b1;
        end else if (settle != 3'd0) begin
          settle <= settle - 3'd1;
        end
        if (since_change != 3'd7) begin
          since_change <= since_change + 3'd1;
        end
        if (check_step == 2'd1) begin
          frame_number_q <= tb_frame_number;
          check_step     <= 2'd2;
        end else if (check_step == 2'd2) begin
          check_step <= 2'd0;
        end
        if (commit_now) begin
          frame_committed <= 1'b1;
        end
      end

      if (commit_now) begin
        assert (!frame_change && (since_change >= 3'd4));
      end
    end
  end

  always_ff @(posedge clk_core or negedge link_rst_n) begin
    if (!link_rst_n) begin
      fill_known    <= 1'b0;
      fill_frame    <= '0;
      clear_pending <= 1'b0;
    end else begin
      if (table_clear) begin
        clear_pending <= 1'b0;
      end

      if (!cfg_enable) begin
        fill_known <= 1'b0;
      end else if (reload) begin
        fill_known    <= 1'b1;
        fill_frame    <= expected_fill;
        clear_pending <= 1'b1;
      end else if (commit_now) begin
        fill_frame    <= fill_frame + {8'd0, minislots};
        clear_pending <= 1'b1;
      end
    end
  end

  // Buffers held by production, released oldest first
  always_ff @(posedge clk_core or negedge link_rst_n) begin
    if (!link_rst_n) begin
      busy   <= '0;
      oldest <= 1'b0;
    end else if (drop_settled) begin
      busy <= '0;
    end else begin
      if (frame_release) begin
        busy[oldest] <= 1'b0;
        oldest       <= ~oldest;
      end
      if (commit_accept) begin
        busy[fill_buffer] <= 1'b1;
        if (!other_busy) begin
          oldest <= fill_buffer;
        end
      end
    end
  end

  // Committed frame towards production
  always_ff @(posedge clk_core or negedge link_rst_n) begin
    if (!link_rst_n) begin
      commit_valid  <= 1'b0;
      commit_frame  <= '0;
      commit_active <= '0;
    end else begin
      commit_valid <= commit_accept;
      if (commit_now) begin
        commit_frame  <= fill_frame;
        commit_active <= fill_active;
      end
    end
  end

  // ==========================================================================
  // Production drop and resynchronization handshake
  // ==========================================================================

  // A link reset leaves production dropped, so that frames committed before a
  // sym reset are flushed and never released into the new fill state.

  assign drop_start   = sym_hold || out_of_step || overrun || (request_sync && !resync_ack);
  assign drop_settled = dropping && (drop_age == 2'd3) && prod_idle;

  always_ff @(posedge clk_core or negedge link_rst_n) begin
    if (!link_rst_n) begin
      dropping    <= 1'b1;
      drop_age    <= '0;
      resync_ack  <= 1'b0;
      stat_resync <= 1'b0;
    end else begin
      stat_resync <= 1'b0;

      if (drop_start) begin
        dropping <= 1'b1;
      end else if (drop_settled && !request_sync && !resync_ack) begin
        dropping <= 1'b0;
      end

      if (!dropping) begin
        drop_age <= '0;
      end else if (drop_age != 2'd3) begin
        drop_age <= drop_age + 2'd1;
      end

      if (request_sync && drop_settled) begin
        resync_ack <= 1'b1;
      end else if (!request_sync && resync_ack) begin
        resync_ack  <= 1'b0;
        stat_resync <= 1'b1;
      end
    end
  end

  assign prod_drop = dropping;

  // ==========================================================================
  // Heartbeat watchdog
  // ==========================================================================

  logic [1:0] heartbeat_prev;
  logic [2:0] stall_count;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      heartbeat_prev <= '0;
      stall_count    <= '0;
      sym_hold       <= 1'b0;
    end else begin
      heartbeat_prev <= heartbeat_sync;
      if (heartbeat_sync != heartbeat_prev) begin
        stall_count <= '0;
        sym_hold    <= 1'b0;
      end else if (stall_count == 3'd7) begin
        sym_hold <= 1'b1;
      end else begin
        stall_count <= stall_count + 3'd1;
      end
    end
  end

  // The sym end of both FIFOs is in reset while held
  assign fifo_clear = sym_hold;

  // ==========================================================================
  // Descriptor decision
  // ==========================================================================

  typedef enum logic [1:0] {
    SEG_IDLE,
    SEG_ACTIVE,
    SEG_PAD,
    SEG_FINISH
  } segment_state_t;

  logic [7:0]  range_end;
  logic        range_ok;
  logic [15:0] frame_diff;
  logic        drop_late;
  logic        pending_valid;
  logic        pending_channel;
  logic [2:0]  pending_profile;
  logic [5:0]  pending_first;
  logic [5:0]  pending_last_slot;
  logic        pending_stale;

  assign range_end  = {2'd0, desc_first} + {1'd0, desc_count};
  assign range_ok   = (desc_count != 7'd0) && (range_end <= minislots);
  assign frame_diff = desc_frame - fill_frame;
  assign drop_late  = desc_valid && range_ok && fill_known && frame_diff[15];

  assign desc_take = desc_valid
                   && range_ok
                   && fill_known
                   && (frame_diff == 16'd0)
                   && !pending_valid
                   && writable
                   && !commit_now;

  assign desc_drop       = (desc_valid && !range_ok) || drop_late;
  assign stat_desc_error = desc_valid && !range_ok;

  // ==========================================================================
  // Segment writer
  // ==========================================================================

  segment_state_t segment_state;
  logic           load_segment;
  logic           cur_channel;
  logic [2:0]     cur_profile;
  logic [5:0]     cur_slot;
  logic [5:0]     cur_last_slot;
  logic [4:0]     cur_interval;
  logic [4:0]     cur_code;
  logic           cur_full;
  logic           cur_overflow;
  logic           cur_stale;
  logic           cur_stale_now;
  logic [63:0]    cur_mask;
  logic [10:0]    slot_base;
  logic [6:0]     code;
  logic           sym_beat;
  logic           write_symbol;
  logic           pad_write;
  logic           advance;
  logic           code_last;
  logic           interval_last;
  logic           slot_last;
  logic           grant;
  logic           finish_late;

  assign load_segment  = (segment_state == SEG_IDLE) && pending_valid;
  assign cur_stale_now = cur_stale || fill_change;

  assign sym_ready    = (segment_state == SEG_ACTIVE) && (cur_stale_now || writable);
  assign sym_beat     = sym_valid && sym_ready;
  assign write_symbol = sym_beat && sym_has && !cur_full && !cur_stale_now;
  assign pad_write    = (segment_state == SEG_PAD) && !cur_full && !cur_stale_now && writable;
  assign advance      = (sym_beat && sym_has && !cur_full) || pad_write;

  assign code_last     = cur_code == code_mask;
  assign interval_last = cur_interval == 5'(cfg_k - 6'd1);
  assign slot_last     = cur_slot == cur_last_slot;

  assign slot_base = {5'd0, cur_slot} << cfg_codes_log2;
  assign code      = slot_base[6:0] | {2'd0, cur_code};

  assign grant       = (segment_state == SEG_FINISH) && !cur_stale_now;
  assign finish_late = (segment_state == SEG_FINISH) && cur_stale_now;

  // Taken descriptor waiting for the writer
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pending_valid     <= 1'b0;
      pending_channel   <= 1'b0;
      pending_profile   <= '0;
      pending_first     <= '0;
      pending_last_slot <= '0;
      pending_stale     <= 1'b0;
    end else begin
      if (desc_take) begin
        pending_valid     <= 1'b1;
        pending_channel   <= desc_channel;
        pending_profile   <= desc_profile;
        pending_first     <= desc_first;
        pending_last_slot <= 6'(range_end - 8'd1);
        pending_stale     <= fill_change;
      end else begin
        if (load_segment) begin
          pending_valid <= 1'b0;
        end
        if (fill_change) begin
          pending_stale <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      segment_state <= SEG_IDLE;
      cur_channel   <= 1'b0;
      cur_profile   <= '0;
      cur_slot      <= '0;
      cur_last_slot <= '0;
      cur_interval  <= '0;
      cur_code      <= '0;
      cur_full      <= 1'b0;
      cur_overflow  <= 1'b0;
      cur_stale     <= 1'b0;
      cur_mask      <= '0;
    end else begin
      case (segment_state)
        SEG_IDLE: begin
          if (load_segment) begin
            segment_state <= SEG_ACTIVE;
            cur_channel   <= pending_channel;
            cur_profile   <= pending_profile;
            cur_slot      <= pending_first;
            cur_last_slot <= pending_last_slot;
            cur_interval  <= '0;
            cur_code      <= '0;
            cur_full      <= 1'b0;
            cur_overflow  <= 1'b0;
            cur_stale     <= pending_stale || fill_change;
            cur_mask      <= 64'd1 << pending_first;
          end
        end

        SEG_ACTIVE: begin
          if (sym_beat && sym_has && cur_full) begin
            cur_overflow <= 1'b1;
          end
          if (sym_beat && sym_end) begin
            segment_state <= SEG_PAD;
          end
        end

        SEG_PAD: begin
          if (cur_full || cur_stale_now) begin
            segment_state <= SEG_FINISH;
          end
        end

        SEG_FINISH: begin
          segment_state <= SEG_IDLE;
        end
      endcase

      if (segment_state != SEG_IDLE && fill_change) begin
        cur_stale <= 1'b1;
      end

      // Code first, then interval, then mini-slot
      if (advance) begin
        if (!code_last) begin
          cur_code <= cur_code + 5'd1;
        end else begin
          cur_code <= '0;
          if (!interval_last) begin
            cur_interval <= cur_interval + 5'd1;
          end else begin
            cur_interval <= '0;
            if (slot_last) begin
              cur_full <= 1'b1;
            end else begin
              cur_slot           <= cur_slot + 6'd1;
              cur_mask[cur_slot + 6'd1] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Symbol write, one byte lane at a time
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fb_wr_en      <= 1'b0;
      fb_wr_channel <= 1'b0;
      fb_wr_buffer  <= 1'b0;
      fb_wr_half    <= 1'b0;
      fb_wr_addr    <= '0;
      fb_wr_data    <= '0;
      fb_wr_mask    <= '0;
    end else begin
      fb_wr_en <= write_symbol || pad_write;
      if (write_symbol || pad_write) begin
        fb_wr_channel <= cur_channel;
        fb_wr_buffer  <= fill_buffer;
        fb_wr_half    <= code[6];
        fb_wr_addr    <= {cur_interval, code[5:2]};
        fb_wr_data    <= pad_write ? 32'd0 : {4{sym_byte}};
        fb_wr_mask    <= 4'd1 << code[1:0];
      end
    end
  end

  // ==========================================================================
  // Mini-slot tables
  // ==========================================================================

  logic [1:0][1:0][63:0]      granted;
  logic [1:0][1:0][63:0][2:0] profile;
  logic                       table_enable;
  logic                       clk_table;

  // Each table bit has an enable of its own, too narrow for synthesis to
  // gate, so the tables take one gate that opens on a grant or a clear and
  // keeps them still between grants.
  assign table_enable = grant || table_clear;

  sctx_clock_gate u_table_gate (
    .clk         (clk_core),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_table)
  );

  always_ff @(posedge clk_table or negedge link_rst_n) begin
    if (!link_rst_n) begin
      granted <= '0;
      profile <= '0;
    end else begin
      if (table_clear) begin
        granted[0][fill_buffer] <= '0;
        granted[1][fill_buffer] <= '0;
      end
      if (grant) begin
        for (int slot = 0; slot < 64; slot++) begin
          if (cur_mask[slot]) begin
            granted[cur_channel][fill_buffer][slot] <= 1'b1;
            profile[cur_channel][fill_buffer][slot] <= cur_profile;
          end
        end
      end
    end
  end

  // Table clock only on a grant or a clear
  always @(posedge clk_table) begin
    if (link_rst_n && !scan_en) begin
      assert (grant || table_clear);
    end
  end

  assign fill_active[0] = !clear_pending && (|granted[0][fill_buffer]);
  assign fill_active[1] = !clear_pending && (|granted[1][fill_buffer]);

  assign tbl_granted = granted[tbl_channel][tbl_buffer];
  assign tbl_profile = profile[tbl_channel][tbl_buffer];

  // ==========================================================================
  // Status
  // ==========================================================================

  always_comb begin
    for (int channel = 0; channel < 2; channel++) begin
      stat_late[channel] = {1'b0, drop_late && (desc_channel == channel[0])}
                         + {1'b0, finish_late && (cur_channel == channel[0])};
    end
  end

  assign stat_overflow = (segment_state == SEG_FINISH) && cur_overflow;
  assign tracking      = fill_known;

endmodule
