// ==========================================================================
// sctx_readout.sv
// Production scheduler and interval readout
// ==========================================================================

module sctx_readout #(
  parameter int CODES_PER_CYCLE = 32
) (
  input  logic                   clk_core,
  input  logic                   clk_spread,
  input  logic                   rst_n,

  input  logic [5:0]             cfg_k,
  input  logic [2:0]             cfg_codes_log2,
  input  logic [7:0][2:0]        cfg_prof_mod,
  input  logic [7:0][7:0]        cfg_prof_gain,

  input  logic                   commit_valid,
  input  logic [15:0]            commit_frame,
  input  logic [1:0]             commit_active,
  output logic                   frame_release,
  input  logic                   prod_drop,
  output logic                   prod_idle,

  output logic                   spread_request,
  output logic                   spread_grant,
  output logic [1:0]             eq_request,
  output logic [1:0]             eq_grant,

  output logic                   fb_rd_en,
  output logic                   fb_rd_channel,
  output logic                   fb_rd_buffer,
  output logic [8:0]             fb_rd_addr,
  input  logic [31:0]            fb_rd_data_a,
  input  logic [31:0]            fb_rd_data_b,

  output logic                   tbl_channel,
  output logic                   tbl_buffer,
  input  logic [63:0]            tbl_granted,
  input  logic [63:0][2:0]       tbl_profile,

  output logic [1:0]             fifo_wr,
  output logic [1:0][29:0]       fifo_data,
  input  logic [1:0]             fifo_full,

  output logic                   flush,

  output logic                   frame_start,
  output logic [15:0]            frame_number,
  input  logic                   hop_ready,
  output logic                   code_load,
  output logic                   code_channel,
  output logic [4:0]             code_interval,
  output logic [6:0]             code_chip0,
  input  logic                   code_ready,

  output logic                   symbol_write,
  output logic [3:0]             symbol_word,
  output logic [7:0][7:0]        symbol_i,
  output logic [7:0][7:0]        symbol_q,

  output logic                   spread_valid,
  output logic                   spread_channel,
  output logic [2:0]             spread_cycle,
  output logic [6:0]             spread_chip,
  output logic                   spread_first,
  output logic                   spread_last,
  output logic                   spread_batch_end,

  input  logic                   chip_valid,
  input  logic                   chip_channel,
  input  logic                   chip_batch_end,
  input  logic [1:0]             buf_empty,
  input  logic [1:0]             buf_ready,

  input  logic [1:0]             load_needed,
  input  logic                   load_busy,
  output logic                   load_start,
  output logic                   load_channel,

  output logic [1:0]             eq_clear,
  output logic [1:0]             eq_tail_start,
  output logic [1:0]             eq_in_enable,
  input  logic [1:0]             eq_out_valid,
  input  logic [1:0][11:0]       eq_out_i,
  input  logic [1:0][11:0]       eq_out_q,
  output logic [1:0]             eq_out_ready
);

  localparam int CYCLES        = (128 + CODES_PER_CYCLE - 1) / CODES_PER_CYCLE;
  localparam int BATCH         = (CODES_PER_CYCLE < 26) ? 32 : 16;
  localparam int CHIP_BITS     = (BATCH == 32) ? 5 : 4;
  localparam int BATCH_BITS    = 7 - CHIP_BITS;
  localparam int TAIL_CHIPS    = 23;
  localparam int WARM_CYCLES   = 5;
  localparam int FLUSH_CYCLES  = 6;

  localparam logic [1:0] OUTCOME_ACTIVE  = 2'd0;
  localparam logic [1:0] OUTCOME_TAIL    = 2'd1;
  localparam logic [1:0] OUTCOME_IDLE    = 2'd2;
  localparam logic [1:0] OUTCOME_DROPPED = 2'd3;

  localparam logic [1:0] KIND_FIRST = 2'd0;
  localparam logic [1:0] KIND_CHIP  = 2'd1;
  localparam logic [1:0] KIND_LAST  = 2'd2;
  localparam logic [1:0] KIND_IDLE  = 2'd3;

  // ==========================================================================
  // Committed frame queue (free branch)
  // ==========================================================================

  logic [1:0]       queue_count;
  logic [1:0][15:0] queue_frame;
  logic [1:0][1:0]  queue_active;
  logic             queue_push;
  logic             queue_pop;

  assign queue_push = commit_valid && !prod_drop && (queue_count != 2'd2 || queue_pop);

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_frame <= '0;
      queue_active <= '0;
    end else if (prod_drop) begin
      queue_count <= '0;
    end else if (queue_push && queue_pop) begin
      if (queue_count == 2'd2) begin
        queue_frame[0] <= queue_frame[1];
        queue_active[0] <= queue_active[1];
        queue_frame[1] <= commit_frame;
        queue_active[1] <= commit_active;
      end else begin
        queue_frame[0] <= commit_frame;
        queue_active[0] <= commit_active;
      end
    end else if (queue_push) begin
      queue_frame[queue_count[0]] <= commit_frame;
      queue_active[queue_count[0]] <= commit_active;
      queue_count <= queue_count + 2'd1;
    end else if (queue_pop) begin
      queue_frame[0] <= queue_frame[1];
      queue_active[0] <= queue_active[1];
      queue_count <= queue_count - 2'd1;
    end
  end

  // ==========================================================================
  // Drop flush (free branch)
  // ==========================================================================

  // The state machines return to idle at once, while the gate requests stay
  // up for FLUSH_CYCLES so that the gated branches see the flush.
  logic [2:0] flush_count;
  logic       flush_active;
  logic       all_idle;
  logic       flush_start;

  assign flush_active = flush_count != 3'd0;
  assign flush_start = prod_drop && !flush_active && !all_idle;
  assign flush = flush_active;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      flush_count <= '0;
    end else if (flush_start) begin
      flush_count <= 3'(FLUSH_CYCLES);
    end else if (flush_active) begin
      flush_count <= flush_count - 3'd1;
    end
  end

  // ==========================================================================
  // Frame scheduler (free branch)
  // ==========================================================================

  // Commands reach a gated branch only after its request has been held for
  // WARM_CYCLES, so the branch is clocking when they arrive.
  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_WARM,
    FRAME_RUN
  } frame_state_t;

  frame_state_t     frame_state;
  logic [1:0][1:0]  previous_outcome;
  logic [1:0][1:0]  frame_outcome;
  logic [1:0][1:0]  start_outcome;
  logic             frame_buffer;
  logic [5:0]       frame_k;
  logic [2:0]       frame_wait;
  logic             spread_need;
  logic             warm_done;
  logic             run_start;
  logic             run_busy;
  logic [15:0]      head_index;
  logic [1:0]       context_space;
  logic [1:0]       in_flight;

  assign head_index = queue_frame[0] >> (3'd7 - cfg_codes_log2);
  assign frame_start = frame_state == FRAME_IDLE && queue_count != 2'd0 && !prod_drop && !flush_active && context_space == 2'b11;
  assign frame_number = queue_frame[0];

  for (genvar channel = 0; channel < 2; channel++) begin : g_outcome
    always_comb begin
      if (queue_active[0][channel]) begin
        start_outcome[channel] = OUTCOME_ACTIVE;
      end else if (previous_outcome[channel] == OUTCOME_ACTIVE) begin
        start_outcome[channel] = OUTCOME_TAIL;
      end else begin
        start_outcome[channel] = OUTCOME_IDLE;
      end
    end
  end

  assign spread_grant = frame_start && queue_active[0] != 2'b00;
  assign warm_done = frame_state == FRAME_WARM && frame_wait == 3'(WARM_CYCLES) && hop_ready;
  assign run_start = warm_done && spread_need;
  assign frame_release = !prod_drop && ((warm_done && !spread_need) || (frame_state == FRAME_RUN && !run_busy));
  assign queue_pop = frame_release;

  // The spread branch also runs while chips remain in its pipeline or buffers
  assign spread_request = spread_need || spread_grant || run_busy || in_flight != 2'b00 || buf_empty != 2'b11;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      frame_state <= FRAME_IDLE;
      previous_outcome <= {OUTCOME_DROPPED, OUTCOME_DROPPED};
      frame_outcome <= {OUTCOME_IDLE, OUTCOME_IDLE};
      frame_buffer <= 1'b0;
      frame_k <= '0;
      frame_wait <= '0;
      spread_need <= 1'b0;
    end else if (prod_drop) begin
      previous_outcome <= {OUTCOME_DROPPED, OUTCOME_DROPPED};
      frame_state <= FRAME_IDLE;
      if (!flush_active && !flush_start) begin
        spread_need <= 1'b0;
      end
    end else begin
      case (frame_state)
        FRAME_IDLE: begin
          if (frame_start) begin
            frame_outcome <= start_outcome;
            previous_outcome <= start_outcome;
            frame_buffer <= head_index[0];
            frame_k <= cfg_k;
            frame_wait <= '0;
            spread_need <= spread_grant;
            frame_state <= FRAME_WARM;
          end else if (!flush_active) begin
            spread_need <= 1'b0;
          end
        end

        FRAME_WARM: begin
          if (frame_wait != 3'(WARM_CYCLES)) begin
            frame_wait <= frame_wait + 3'd1;
          end else if (hop_ready && spread_need) begin
            frame_state <= FRAME_RUN;
          end else if (hop_ready) begin
            frame_state <= FRAME_IDLE;
          end
        end

        FRAME_RUN: begin
          if (!run_busy) begin
            spread_need <= 1'b0;
            frame_state <= FRAME_IDLE;
          end
        end

        default: begin
          frame_state <= FRAME_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Channel sequencers (free branch)
  // ==========================================================================

  // Each channel works through its own frames in order: tap copy, delay line
  // clear or tail start, then its chips or idle marker into the FIFO. The
  // next frame's batches can meanwhile fill the chip buffer, and the
  // equalizer takes them only once that frame is set up.
  localparam logic [2:0] CHANNEL_IDLE  = 3'd0;
  localparam logic [2:0] CHANNEL_WARM  = 3'd1;
  localparam logic [2:0] CHANNEL_LOAD  = 3'd2;
  localparam logic [2:0] CHANNEL_SETUP = 3'd3;
  localparam logic [2:0] CHANNEL_RUN   = 3'd4;

  logic [1:0][2:0]  channel_state;
  logic [1:0]       channel_idle;
  logic [1:0]       eq_need;
  logic [1:0]       load_request;
  logic [1:0]       load_grant;
  logic [1:0]       chip_write;

  assign load_grant[0] = load_request[0] && !load_busy;
  assign load_grant[1] = load_request[1] && !load_busy && !load_request[0];
  assign load_start = load_grant != 2'b00;
  assign load_channel = load_grant[1];

  assign all_idle = frame_state == FRAME_IDLE && channel_idle == 2'b11;
  assign prod_idle = all_idle && !flush_active;

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic [1:0]       context_count;
    logic [1:0][1:0]  context_outcome;
    logic [1:0][3:0]  context_tag;
    logic [1:0][5:0]  context_k;
    logic [1:0]       context_clear;
    logic             context_push;
    logic             context_start;
    logic             context_done;
    logic [1:0]       outcome;
    logic [2:0]       warm;
    logic             load_pending;
    logic             load_issued;
    logic             marker_pending;
    logic [12:0]      chips_due;
    logic [12:0]      chips_accepted;
    logic [12:0]      chips_written;
    logic             marker_write;
    logic [1:0]       kind;

    assign outcome = context_outcome[0];
    assign context_push = frame_start;
    assign context_start = channel_state[channel] == CHANNEL_IDLE && context_count != 2'd0 && !prod_drop && !flush_active;
    assign context_space[channel] = context_count != 2'd2;
    assign channel_idle[channel] = channel_state[channel] == CHANNEL_IDLE && context_count == 2'd0;

    assign chips_due = (outcome == OUTCOME_ACTIVE) ? {context_k[0], 7'd0} : 13'(TAIL_CHIPS);
    assign context_done = channel_state[channel] == CHANNEL_RUN && !prod_drop && ((outcome == OUTCOME_IDLE) ? !marker_pending : chips_written == chips_due);

    // Gate request and grant event
    assign eq_grant[channel] = context_start && (outcome != OUTCOME_IDLE || load_needed[channel]);
    assign eq_request[channel] = eq_need[channel] || eq_grant[channel];

    assign load_request[channel] = channel_state[channel] == CHANNEL_LOAD && load_pending && !load_issued;
    assign eq_clear[channel] = channel_state[channel] == CHANNEL_SETUP && context_clear[0];
    assign eq_tail_start[channel] = channel_state[channel] == CHANNEL_SETUP && outcome == OUTCOME_TAIL;
    assign eq_in_enable[channel] = channel_state[channel] == CHANNEL_RUN && outcome == OUTCOME_ACTIVE && chips_accepted != chips_due && !prod_drop;

    // Frame contexts
    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        context_count <= '0;
        context_outcome <= '0;
        context_tag <= '0;
        context_k <= '0;
        context_clear <= '0;
      end else if (prod_drop) begin
        context_count <= '0;
      end else begin
        if (context_done) begin
          context_outcome[0] <= context_outcome[1];
          context_tag[0] <= context_tag[1];
          context_k[0] <= context_k[1];
          context_clear[0] <= context_clear[1];
        end
        if (context_push) begin
          if (context_count == 2'd0 || (context_count == 2'd1 && context_done)) begin
            context_outcome[0] <= start_outcome[channel];
            context_tag[0] <= head_index[3:0];
            context_k[0] <= cfg_k;
            context_clear[0] <= start_outcome[channel] == OUTCOME_ACTIVE && previous_outcome[channel] != OUTCOME_ACTIVE;
          end else begin
            context_outcome[1] <= start_outcome[channel];
            context_tag[1] <= head_index[3:0];
            context_k[1] <= cfg_k;
            context_clear[1] <= start_outcome[channel] == OUTCOME_ACTIVE && previous_outcome[channel] != OUTCOME_ACTIVE;
          end
        end
        if (context_push && !context_done) begin
          context_count <= context_count + 2'd1;
        end else if (context_done && !context_push) begin
          context_count <= context_count - 2'd1;
        end
      end
    end

    // Sequence of one frame
    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        channel_state[channel] <= CHANNEL_IDLE;
        eq_need[channel] <= 1'b0;
        warm <= '0;
        load_pending <= 1'b0;
        load_issued <= 1'b0;
        marker_pending <= 1'b0;
      end else if (prod_drop) begin
        channel_state[channel] <= CHANNEL_IDLE;
        marker_pending <= 1'b0;
        load_issued <= 1'b0;
        if (!flush_active && !flush_start) begin
          eq_need[channel] <= 1'b0;
        end
      end else begin
        case (channel_state[channel])
          CHANNEL_IDLE: begin
            if (context_start) begin
              eq_need[channel] <= eq_grant[channel];
              load_pending <= load_needed[channel];
              warm <= '0;
              channel_state[channel] <= CHANNEL_WARM;
            end else if (!flush_active) begin
              eq_need[channel] <= 1'b0;
            end
          end

          CHANNEL_WARM: begin
            if (warm != 3'(WARM_CYCLES)) begin
              warm <= warm + 3'd1;
            end else begin
              channel_state[channel] <= CHANNEL_LOAD;
            end
          end

          CHANNEL_LOAD: begin
            if (!load_pending) begin
              channel_state[channel] <= CHANNEL_SETUP;
            end else if (load_grant[channel]) begin
              load_issued <= 1'b1;
            end else if (load_issued && !load_busy) begin
              load_issued <= 1'b0;
              load_pending <= 1'b0;
              channel_state[channel] <= CHANNEL_SETUP;
            end
          end

          CHANNEL_SETUP: begin
            marker_pending <= outcome == OUTCOME_IDLE;
            channel_state[channel] <= CHANNEL_RUN;
          end

          CHANNEL_RUN: begin
            if (marker_write) begin
              marker_pending <= 1'b0;
            end
            if (context_done) begin
              eq_need[channel] <= 1'b0;
              channel_state[channel] <= CHANNEL_IDLE;
            end
          end

          default: begin
            channel_state[channel] <= CHANNEL_IDLE;
          end
        endcase
      end
    end

    // Chip counts of the frame
    always_ff @(posedge clk_core or negedge rst_n) begin
      if (!rst_n) begin
        chips_accepted <= '0;
        chips_written <= '0;
      end else if (channel_state[channel] == CHANNEL_SETUP) begin
        chips_accepted <= '0;
        chips_written <= '0;
      end else begin
        if (buf_ready[channel]) begin
          chips_accepted <= chips_accepted + 13'd1;
        end
        if (chip_write[channel]) begin
          chips_written <= chips_written + 13'd1;
        end
      end
    end

    // Chip FIFO write
    assign marker_write = channel_state[channel] == CHANNEL_RUN && !prod_drop && marker_pending && !fifo_full[channel];
    assign eq_out_ready[channel] = channel_state[channel] == CHANNEL_RUN && !prod_drop && !fifo_full[channel];
    assign chip_write[channel] = eq_out_valid[channel] && eq_out_ready[channel];
    assign fifo_wr[channel] = marker_write || chip_write[channel];

    always_comb begin
      if (chips_written == 13'd0) begin
        kind = KIND_FIRST;
      end else if (chips_written == chips_due - 13'd1) begin
        kind = KIND_LAST;
      end else begin
        kind = KIND_CHIP;
      end
    end

    assign fifo_data[channel] = marker_pending ? {KIND_IDLE, context_tag[0], 24'd0} : {kind, context_tag[0], eq_out_i[channel], eq_out_q[channel]};
  end

  // ==========================================================================
  // Batch sequencer (spread branch)
  // ==========================================================================

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_SELECT,
    SEQ_READ,
    SEQ_DRAIN,
    SEQ_LANES
  } seq_state_t;

  seq_state_t            seq_state;
  logic [1:0]            seq_active;
  logic [4:0]            seq_last_interval;
  logic [4:0]            seq_interval;
  logic [BATCH_BITS-1:0] seq_batch;
  logic                  seq_channel;
  logic                  seq_buffer;
  logic [CHIP_BITS-1:0]  lane_chip;
  logic [2:0]            lane_cycle;
  logic                  issue;
  logic                  batch_done;
  logic                  read_pending;
  logic                  first_channel;

  logic                  r1_valid;
  logic                  r2_valid;
  logic                  r3_valid;

  assign first_channel = !seq_active[0];
  assign issue = seq_state == SEQ_SELECT && buf_empty[seq_channel] && !in_flight[seq_channel];
  assign batch_done = seq_state == SEQ_LANES && lane_cycle == 3'(CYCLES - 1) && lane_chip == CHIP_BITS'(BATCH - 1);
  assign read_pending = fb_rd_en || r1_valid || r2_valid || r3_valid;
  assign run_busy = seq_state != SEQ_IDLE;

  always_ff @(posedge clk_spread or negedge rst_n) begin
    if (!rst_n) begin
      seq_state <= SEQ_IDLE;
      seq_active <= '0;
      seq_last_interval <= '0;
      seq_interval <= '0;
      seq_batch <= '0;
      seq_channel <= 1'b0;
      seq_buffer <= 1'b0;
      lane_chip <= '0;
      lane_cycle <= '0;
      fb_rd_en <= 1'b0;
      fb_rd_addr <= '0;
    end else if (flush) begin
      seq_state <= SEQ_IDLE;
      fb_rd_en <= 1'b0;
    end else begin
      case (seq_state)
        SEQ_IDLE: begin
          if (run_start) begin
            seq_active[0] <= frame_outcome[0] == OUTCOME_ACTIVE;
            seq_active[1] <= frame_outcome[1] == OUTCOME_ACTIVE;
            seq_channel <= frame_outcome[0] != OUTCOME_ACTIVE;
            seq_last_interval <= 5'(frame_k - 6'd1);
            seq_buffer <= frame_buffer;
            seq_interval <= '0;
            seq_batch <= '0;
            seq_state <= SEQ_SELECT;
          end
        end

        SEQ_SELECT: begin
          if (issue) begin
            fb_rd_en <= 1'b1;
            fb_rd_addr <= {seq_interval, 4'd0};
            seq_state <= SEQ_READ;
          end
        end

        SEQ_READ: begin
          if (fb_rd_addr[3:0] == 4'd15) begin
            fb_rd_en <= 1'b0;
            seq_state <= SEQ_DRAIN;
          end else begin
            fb_rd_addr <= fb_rd_addr + 9'd1;
          end
        end

        SEQ_DRAIN: begin
          if (!read_pending && code_ready) begin
            lane_chip <= '0;
            lane_cycle <= '0;
            seq_state <= SEQ_LANES;
          end
        end

        SEQ_LANES: begin
          if (lane_cycle != 3'(CYCLES - 1)) begin
            lane_cycle <= lane_cycle + 3'd1;
          end else begin
            lane_cycle <= '0;
            lane_chip <= lane_chip + CHIP_BITS'(1);
          end

          // Next batch: other channel, then next batch, then next interval
          if (batch_done) begin
            if (!seq_channel && seq_active[1]) begin
              seq_channel <= 1'b1;
              seq_state <= SEQ_SELECT;
            end else begin
              seq_channel <= first_channel;
              seq_batch <= seq_batch + BATCH_BITS'(1);
              if (seq_batch == {BATCH_BITS{1'b1}}) begin
                seq_interval <= seq_interval + 5'd1;
                if (seq_interval == seq_last_interval) begin
                  seq_state <= SEQ_IDLE;
                end else begin
                  seq_state <= SEQ_SELECT;
                end
              end else begin
                seq_state <= SEQ_SELECT;
              end
            end
          end
        end

        default: begin
          seq_state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // Batches in the spreader, per channel
  always_ff @(posedge clk_spread or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (flush) begin
      in_flight <= '0;
    end else begin
      for (int channel = 0; channel < 2; channel++) begin
        if (issue && seq_channel == 1'(channel)) begin
          in_flight[channel] <= 1'b1;
        end else if (chip_valid && chip_batch_end && chip_channel == 1'(channel)) begin
          in_flight[channel] <= 1'b0;
        end
      end
    end
  end

  assign fb_rd_channel = seq_channel;
  assign fb_rd_buffer = seq_buffer;
  assign tbl_channel = seq_channel;
  assign tbl_buffer = seq_buffer;

  assign code_load = issue;
  assign code_channel = seq_channel;
  assign code_interval = seq_interval;
  assign code_chip0 = {seq_batch, CHIP_BITS'(0)};

  assign spread_valid = seq_state == SEQ_LANES;
  assign spread_channel = seq_channel;
  assign spread_cycle = lane_cycle;
  assign spread_chip = {seq_batch, lane_chip};
  assign spread_first = lane_cycle == 3'd0;
  assign spread_last = lane_cycle == 3'(CYCLES - 1);
  assign spread_batch_end = batch_done;

  // ==========================================================================
  // Read pipeline
  // ==========================================================================

  // Each word pair covers four code pairs, and both codes of a pair always
  // share a mini-slot because C is at least 2. The mini-slot, its table entry
  // and its profile are looked up one per cycle while the words are read.
  logic [3:0]       r1_word;
  logic [3:0][5:0]  r1_minislot;
  logic [3:0]       r2_word;
  logic [3:0]       r2_granted;
  logic [3:0][2:0]  r2_profile;
  logic [3:0]       r3_word;
  logic [3:0][7:0]  r3_gain;
  logic [3:0][11:0] r3_offset_i;
  logic [3:0][11:0] r3_offset_q;
  logic [7:0][3:0]  r3_level_i;
  logic [7:0][3:0]  r3_level_q;

  logic [3:0][5:0]  pair_minislot;
  logic [3:0][7:0]  pair_gain;
  logic [3:0][2:0]  pair_bits_i;
  logic [3:0][2:0]  pair_bits_q;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    localparam logic [1:0] PAIR = 2'(pair);

    logic [6:0] code;
    logic [2:0] mod;

    assign code = {PAIR[1], fb_rd_addr[3:0], PAIR[0], 1'b0};
    assign pair_minislot[pair] = 6'(code >> cfg_codes_log2);
    assign mod = cfg_prof_mod[r2_profile[pair]];
    assign pair_gain[pair] = r2_granted[pair] ? cfg_prof_gain[r2_profile[pair]] : 8'd0;

    // Level bits of I and Q
    always_comb begin
      case (mod)
        3'd0: begin
          pair_bits_i[pair] = 3'd1;
          pair_bits_q[pair] = 3'd1;
        end
        3'd1: begin
          pair_bits_i[pair] = 3'd2;
          pair_bits_q[pair] = 3'd1;
        end
        3'd2: begin
          pair_bits_i[pair] = 3'd2;
          pair_bits_q[pair] = 3'd2;
        end
        3'd3: begin
          pair_bits_i[pair] = 3'd3;
          pair_bits_q[pair] = 3'd2;
        end
        3'd4: begin
          pair_bits_i[pair] = 3'd3;
          pair_bits_q[pair] = 3'd3;
        end
        default: begin
          pair_bits_i[pair] = 3'd4;
          pair_bits_q[pair] = 3'd3;
        end
      endcase
    end
  end

  always_ff @(posedge clk_spread or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      r1_word <= '0;
      r1_minislot <= '0;
      r2_valid <= 1'b0;
      r2_word <= '0;
      r2_granted <= '0;
      r2_profile <= '0;
    end else begin
      r1_valid <= fb_rd_en && !flush;
      r1_word <= fb_rd_addr[3:0];
      r1_minislot <= pair_minislot;
      r2_valid <= r1_valid && !flush;
      r2_word <= r1_word;
      for (int pair = 0; pair < 4; pair++) begin
        r2_granted[pair] <= tbl_granted[r1_minislot[pair]];
        r2_profile[pair] <= tbl_profile[r1_minislot[pair]];
      end
    end
  end

  // The amplitude 2l - (L - 1) times G is taken as 2lG - (L - 1)G. The second
  // term belongs to the mini-slot and is formed once per code pair here.
  logic [7:0][3:0] read_level_i;
  logic [7:0][3:0] read_level_q;

  for (genvar slot = 0; slot < 8; slot++) begin : g_byte
    if (slot < 4) begin : g_a
      assign read_level_i[slot] = fb_rd_data_a[8 * slot + 4 +: 4];
      assign read_level_q[slot] = fb_rd_data_a[8 * slot +: 4];
    end else begin : g_b
      assign read_level_i[slot] = fb_rd_data_b[8 * (slot - 4) + 4 +: 4];
      assign read_level_q[slot] = fb_rd_data_b[8 * (slot - 4) +: 4];
    end
  end

  always_ff @(posedge clk_spread or negedge rst_n) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
      r3_word <= '0;
      r3_gain <= '0;
      r3_offset_i <= '0;
      r3_offset_q <= '0;
      r3_level_i <= '0;
      r3_level_q <= '0;
    end else begin
      r3_valid <= r2_valid && !flush;
      r3_word <= r2_word;
      r3_gain <= pair_gain;
      for (int pair = 0; pair < 4; pair++) begin
        r3_offset_i[pair] <= ({4'd0, pair_gain[pair]} << pair_bits_i[pair]) - {4'd0, pair_gain[pair]};
        r3_offset_q[pair] <= ({4'd0, pair_gain[pair]} << pair_bits_q[pair]) - {4'd0, pair_gain[pair]};
      end
      r3_level_i <= read_level_i;
      r3_level_q <= read_level_q;
    end
  end

  // Gain and clamp into the symbol register
  function automatic logic [7:0] scale(logic [3:0] level, logic [7:0] gain, logic [11:0] offset);
    logic [11:0]        level_gain;
    logic signed [14:0] product;
    logic signed [10:0] shifted;
    level_gain = (level[0] ? {4'd0, gain} : 12'd0) + (level[1] ? {3'd0, gain, 1'b0} : 12'd0) + (level[2] ? {2'd0, gain, 2'b0} : 12'd0) + (level[3] ? {1'd0, gain, 3'b0} : 12'd0);
    product = signed'({2'b00, level_gain, 1'b0}) - signed'({3'b000, offset});
    shifted = 11'(product >>> 4);
    if (shifted > 11'sd127) begin
      return 8'd127;
    end else if (shifted < -11'sd127) begin
      return 8'h81;
    end else begin
      return shifted[7:0];
    end
  endfunction

  assign symbol_write = r3_valid;
  assign symbol_word = r3_word;

  for (genvar slot = 0; slot < 8; slot++) begin : g_scale
    assign symbol_i[slot] = scale(r3_level_i[slot], r3_gain[slot / 2], r3_offset_i[slot / 2]);
    assign symbol_q[slot] = scale(r3_level_q[slot], r3_gain[slot / 2], r3_offset_q[slot / 2]);
  end

endmodule
