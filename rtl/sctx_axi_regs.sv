// ==========================================================================
// sctx_axi_regs.sv
// AXI4-Lite registers, tap window and status counters
// ==========================================================================

module sctx_axi_regs (
  input  logic                clk_axi,
  input  logic                axi_rst_n,
  input  logic                clk_core,
  input  logic                core_rst_n,

  // AXI4-Lite slave
  input  logic [11:0]         s_axi_awaddr,
  input  logic                s_axi_awvalid,
  output logic                s_axi_awready,
  input  logic [31:0]         s_axi_wdata,
  input  logic [3:0]          s_axi_wstrb,
  input  logic                s_axi_wvalid,
  output logic                s_axi_wready,
  output logic [1:0]          s_axi_bresp,
  output logic                s_axi_bvalid,
  input  logic                s_axi_bready,
  input  logic [11:0]         s_axi_araddr,
  input  logic                s_axi_arvalid,
  output logic                s_axi_arready,
  output logic [31:0]         s_axi_rdata,
  output logic [1:0]          s_axi_rresp,
  output logic                s_axi_rvalid,
  input  logic                s_axi_rready,

  // Configuration
  output logic                cfg_enable,
  output logic [5:0]          cfg_k,
  output logic [2:0]          cfg_codes_log2,
  output logic [1:0][3:0]     cfg_tap_set,
  output logic [1:0]          cfg_hop_en,
  output logic [1:0][6:0]     cfg_hop_seed,
  output logic [7:0][2:0]     cfg_prof_mod,
  output logic [7:0]          cfg_prof_tcm,
  output logic [7:0][4:0]     cfg_prof_t,
  output logic [7:0][7:0]     cfg_prof_kbytes,
  output logic [7:0][14:0]    cfg_prof_seed,
  output logic [7:0][7:0]     cfg_prof_gain,

  // Tap SRAM port 0, loader first
  input  logic                tap_rd_en,
  input  logic                tap_rd_start,
  input  logic [7:0]          tap_rd_addr,
  output logic                tap_sram_enable,
  output logic                tap_sram_write,
  output logic [3:0]          tap_sram_mask,
  output logic [7:0]          tap_sram_addr,
  output logic [31:0]         tap_sram_wdata,
  input  logic [31:0]         tap_sram_rdata,
  input  logic [1:0]          tap_loaded,
  input  logic [1:0][3:0]     tap_loaded_set,

  // Status events
  input  logic [1:0][1:0]     stat_late,
  input  logic                stat_desc_error,
  input  logic                stat_framing_error,
  input  logic                stat_overflow,
  input  logic                stat_resync,
  input  logic                stat_tracking
);

  localparam logic [1:0]  RESP_OKAY   = 2'd0;
  localparam logic [1:0]  RESP_SLVERR = 2'd2;
  localparam logic [1:0]  RESP_DECERR = 2'd3;
  localparam logic [31:0] ID_VALUE    = 32'h5343_5458;

  // ==========================================================================
  // Access sequencing
  // ==========================================================================

  typedef enum logic [2:0] {
    AXI_IDLE,
    AXI_TAKE,
    AXI_DECIDE,
    AXI_CHECK,
    AXI_TAP,
    AXI_RESPOND
  } axi_state_t;

  axi_state_t  axi_state;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_data;
  logic [3:0]  access_strb;
  logic        tap_pending;
  logic        tap_done;
  logic        tap_error;
  logic [31:0] tap_read_data;

  logic        core_in_reset;
  logic [1:0]  resp_q;
  logic [31:0] value_q;
  logic        cfg_write;
  logic [1:0]  check_resp;
  logic [1:0]  tap_resp;
  logic [9:0]  word;
  logic        hit_id;
  logic        hit_ctrl;
  logic        hit_frame;
  logic        hit_channel;
  logic        channel_index;
  logic        hit_profile;
  logic [2:0]  profile_index;
  logic        hit_profile_b;
  logic        hit_stat_late;
  logic        hit_stat_err;
  logic        hit_state;
  logic        hit_tap;
  logic        hit_core;
  logic        mapped;
  logic [31:0] byte_mask;
  logic [31:0] current_value;
  logic [31:0] merged;
  logic        write_refused;
  logic        write_apply;
  logic        tap_start;
  logic [1:0]  access_resp;

  // ==========================================================================
  // Core reset as seen by the slave
  // ==========================================================================

  // The core reset asserts at any moment, so one flop takes it and every
  // decision of the slave and the tap port uses that flop. Core values that
  // a decision samples are checked against it one axi_clk cycle later.
  always_ff @(posedge clk_core or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      core_in_reset <= 1'b1;
    end else begin
      core_in_reset <= !core_rst_n;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  assign word          = access_addr[11:2];
  assign hit_id        = word == 10'd0;
  assign hit_ctrl      = word == 10'd1;
  assign hit_frame     = word == 10'd2;
  assign hit_channel   = (word == 10'd3) || (word == 10'd4);
  assign channel_index = word == 10'd4;
  assign hit_profile   = (word >= 10'd8) && (word <= 10'd23);
  assign profile_index = 3'((word - 10'd8) >> 1);
  assign hit_profile_b = word[0];
  assign hit_stat_late = word == 10'd24;
  assign hit_stat_err  = word == 10'd25;
  assign hit_state     = word == 10'd26;
  assign hit_tap       = access_addr[11:10] == 2'b10;

  assign hit_core = hit_ctrl
                  || hit_frame
                  || hit_channel
                  || hit_profile
                  || hit_stat_late
                  || hit_stat_err
                  || hit_state
                  || hit_tap;

  assign mapped = hit_id || hit_core;

  // ==========================================================================
  // Read values
  // ==========================================================================

  logic [15:0] late_count0;
  logic [15:0] late_count1;
  logic [7:0]  desc_count;
  logic [7:0]  framing_count;
  logic [7:0]  overflow_count;
  logic [7:0]  resync_count;

  always_comb begin
    current_value = 32'd0;
    if (hit_id) begin
      current_value = ID_VALUE;
    end else if (hit_ctrl) begin
      current_value = {31'd0, cfg_enable};
    end else if (hit_frame) begin
      current_value = {21'd0, cfg_codes_log2, 2'd0, cfg_k};
    end else if (hit_channel) begin
      current_value = {9'd0, cfg_hop_seed[channel_index], 7'd0, cfg_hop_en[channel_index], 4'd0, cfg_tap_set[channel_index]};
    end else if (hit_profile && !hit_profile_b) begin
      current_value = {8'd0, cfg_prof_kbytes[profile_index], 7'd0, cfg_prof_t[profile_index], cfg_prof_tcm[profile_index], cfg_prof_mod[profile_index]};
    end else if (hit_profile) begin
      current_value = {8'd0, cfg_prof_gain[profile_index], 1'b0, cfg_prof_seed[profile_index]};
    end else if (hit_stat_late) begin
      current_value = {late_count1, late_count0};
    end else if (hit_stat_err) begin
      current_value = {resync_count, overflow_count, framing_count, desc_count};
    end else if (hit_state) begin
      current_value = {29'd0, tap_loaded, stat_tracking};
    end
  end

  // ==========================================================================
  // Write checks
  // ==========================================================================

  logic [3:0] tap_word_set;
  logic       tap_set_in_use;

  assign byte_mask = {{8{access_strb[3]}}, {8{access_strb[2]}}, {8{access_strb[1]}}, {8{access_strb[0]}}};
  assign merged    = (current_value & ~byte_mask) | (access_data & byte_mask);

  // Set of a tap word, word / 24
  always_comb begin
    tap_word_set = 4'd0;
    for (int set = 1; set < 11; set++) begin
      if (access_addr[9:2] >= 8'(set * 24)) begin
        tap_word_set = 4'(set);
      end
    end
  end

  assign tap_set_in_use = (tap_word_set == cfg_tap_set[0])
                       || (tap_word_set == cfg_tap_set[1])
                       || (tap_loaded[0] && (tap_word_set == tap_loaded_set[0]))
                       || (tap_loaded[1] && (tap_word_set == tap_loaded_set[1]));

  always_comb begin
    write_refused = 1'b0;
    if (hit_frame) begin
      write_refused = (merged[5:0] == 6'd0)
                   || (merged[5:0] > 6'd32)
                   || (merged[10:8] == 3'd0)
                   || (merged[10:8] > 3'd5)
                   || cfg_enable;
    end else if (hit_channel) begin
      write_refused = (merged[3:0] > 4'd9) || (merged[22:16] > 7'd126);
    end else if (hit_profile && !hit_profile_b) begin
      write_refused = (merged[2:0] > 3'd5)
                   || (merged[8:4] > 5'd16)
                   || (merged[23:16] == 8'd0)
                   || ({1'b0, merged[23:16]} + {3'd0, merged[8:4], 1'b0} > 9'd255);
    end else if (hit_tap) begin
      write_refused = tap_set_in_use;
    end
  end

  always_comb begin
    if (!mapped) begin
      access_resp = RESP_DECERR;
    end else if (hit_core && core_in_reset) begin
      access_resp = RESP_SLVERR;
    end else if (access_write && write_refused) begin
      access_resp = RESP_SLVERR;
    end else begin
      access_resp = RESP_OKAY;
    end
  end

  assign write_apply = (axi_state == AXI_DECIDE) && access_write && (access_resp == RESP_OKAY) && !hit_tap;
  assign tap_start   = (axi_state == AXI_CHECK) && hit_tap && (resp_q == RESP_OKAY) && !core_in_reset;
  assign check_resp  = (hit_core && core_in_reset) ? RESP_SLVERR : resp_q;
  assign tap_resp    = (tap_error || core_in_reset) ? RESP_SLVERR : RESP_OKAY;

  // ==========================================================================
  // AXI handshake
  // ==========================================================================

  // The access is held in registers without reset, so that an AXI reset
  // never changes the tap SRAM's address, data, mask or direction between
  // edges. awready is high in TAKE exactly when a write was taken.
  always_ff @(posedge clk_axi) begin
    if (axi_state == AXI_TAKE) begin
      access_write <= s_axi_awready;
      access_addr  <= s_axi_awready ? s_axi_awaddr : s_axi_araddr;
      access_data  <= s_axi_wdata;
      access_strb  <= s_axi_wstrb;
    end
  end

  always_ff @(posedge clk_axi or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_state     <= AXI_IDLE;
      resp_q        <= RESP_OKAY;
      value_q       <= '0;
      tap_pending   <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_bresp   <= RESP_OKAY;
      s_axi_rvalid  <= 1'b0;
      s_axi_rresp   <= RESP_OKAY;
      s_axi_rdata   <= '0;
    end else begin
      case (axi_state)
        AXI_IDLE: begin
          if (s_axi_awvalid && s_axi_wvalid) begin
            s_axi_awready <= 1'b1;
            s_axi_wready  <= 1'b1;
            axi_state     <= AXI_TAKE;
          end else if (s_axi_arvalid) begin
            s_axi_arready <= 1'b1;
            axi_state     <= AXI_TAKE;
          end
        end

        AXI_TAKE: begin
          s_axi_awready <= 1'b0;
          s_axi_wready  <= 1'b0;
          s_axi_arready <= 1'b0;
          axi_state     <= AXI_DECIDE;
        end

        AXI_DECIDE: begin
          resp_q    <= access_resp;
          value_q   <= current_value;
          axi_state <= AXI_CHECK;
        end

        // A core reset that began before the decision shows here at latest
        AXI_CHECK: begin
          if (tap_start) begin
            tap_pending <= 1'b1;
            axi_state   <= AXI_TAP;
          end else begin
            s_axi_bvalid <= access_write;
            s_axi_bresp  <= check_resp;
            s_axi_rvalid <= !access_write;
            s_axi_rresp  <= check_resp;
            s_axi_rdata  <= ((check_resp == RESP_OKAY) && !access_write) ? value_q : 32'd0;
            axi_state    <= AXI_RESPOND;
          end
        end

        AXI_TAP: begin
          if (tap_done) begin
            tap_pending  <= 1'b0;
            s_axi_bvalid <= access_write;
            s_axi_bresp  <= tap_resp;
            s_axi_rvalid <= !access_write;
            s_axi_rresp  <= tap_resp;
            s_axi_rdata  <= ((tap_resp == RESP_OKAY) && !access_write) ? tap_read_data : 32'd0;
            axi_state    <= AXI_RESPOND;
          end
        end

        AXI_RESPOND: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            axi_state    <= AXI_IDLE;
          end
        end

        default: begin
          axi_state <= AXI_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  // The write is decided in one flop on the core reset, like the registers,
  // and applied on the next edge from the held access. An AXI reset that
  // clears the slave's state at the decision then applies the whole write or
  // none of it.
  always_ff @(posedge clk_axi or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_write <= 1'b0;
    end else begin
      cfg_write <= write_apply;
    end
  end

  always_ff @(posedge clk_axi or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_enable      <= 1'b0;
      cfg_k           <= 6'd4;
      cfg_codes_log2  <= 3'd2;
      cfg_tap_set     <= '0;
      cfg_hop_en      <= '0;
      cfg_hop_seed    <= '0;
      cfg_prof_mod    <= '0;
      cfg_prof_tcm    <= '0;
      cfg_prof_t      <= '0;
      cfg_prof_kbytes <= '0;
      cfg_prof_seed   <= '0;
      cfg_prof_gain   <= '0;
    end else if (cfg_write) begin
      if (hit_ctrl) begin
        cfg_enable <= merged[0];
      end
      if (hit_frame) begin
        cfg_k          <= merged[5:0];
        cfg_codes_log2 <= merged[10:8];
      end
      if (hit_channel) begin
        cfg_tap_set[channel_index]  <= merged[3:0];
        cfg_hop_en[channel_index]   <= merged[8];
        cfg_hop_seed[channel_index] <= merged[22:16];
      end
      if (hit_profile && !hit_profile_b) begin
        cfg_prof_mod[profile_index]    <= merged[2:0];
        cfg_prof_tcm[profile_index]    <= merged[3];
        cfg_prof_t[profile_index]      <= merged[8:4];
        cfg_prof_kbytes[profile_index] <= merged[23:16];
      end
      if (hit_profile && hit_profile_b) begin
        cfg_prof_seed[profile_index] <= merged[14:0];
        cfg_prof_gain[profile_index] <= merged[23:16];
      end
    end
  end

  // ==========================================================================
  // Tap window on the core clock
  // ==========================================================================

  logic tap_go;
  logic tap_issued;
  logic tap_issue_d1;
  logic tap_issue_d2;
  logic tap_issue_d3;

  // The loader is served first. The window's turn on SRAM port 0 is decided
  // in one flop without reset, so that no reset changes the port between
  // edges. The raw core reset stops a grant on the edge after the reset
  // starts, before core_in_reset follows.
  always_ff @(posedge clk_core) begin
    tap_go <= tap_pending
           && !tap_issued
           && !tap_go
           && !tap_rd_en
           && !tap_rd_start
           && !core_in_reset
           && core_rst_n;
  end

  assign tap_sram_enable = tap_rd_en || tap_go;
  assign tap_sram_write  = tap_go && access_write;
  assign tap_sram_mask   = access_strb;
  assign tap_sram_addr   = tap_go ? access_addr[9:2] : tap_rd_addr;
  assign tap_sram_wdata  = access_data;

  // An access that a core reset meets before its turn is dropped with an
  // error. Read data pass one more edge, so that a core reset during the
  // capture is seen before the slave answers.
  always_ff @(posedge clk_core or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      tap_issued    <= 1'b0;
      tap_issue_d1  <= 1'b0;
      tap_issue_d2  <= 1'b0;
      tap_issue_d3  <= 1'b0;
      tap_done      <= 1'b0;
      tap_error     <= 1'b0;
      tap_read_data <= '0;
    end else begin
      tap_issue_d1 <= tap_go;
      tap_issue_d2 <= tap_issue_d1;
      tap_issue_d3 <= tap_issue_d2;
      if (!tap_pending) begin
        tap_issued <= 1'b0;
        tap_done   <= 1'b0;
        tap_error  <= 1'b0;
      end else begin
        if (tap_go) begin
          tap_issued <= 1'b1;
        end
        if (tap_issue_d2) begin
          tap_read_data <= tap_sram_rdata;
        end
        if (tap_issue_d3) begin
          tap_done <= 1'b1;
        end
        if (core_in_reset) begin
          tap_error <= 1'b1;
          if (!tap_issued && !tap_go) begin
            tap_done <= 1'b1;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Status counters
  // ==========================================================================

  logic [16:0] late_sum0;
  logic [16:0] late_sum1;

  assign late_sum0 = {1'b0, late_count0} + {15'd0, stat_late[0]};
  assign late_sum1 = {1'b0, late_count1} + {15'd0, stat_late[1]};

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      late_count0    <= '0;
      late_count1    <= '0;
      desc_count     <= '0;
      framing_count  <= '0;
      overflow_count <= '0;
      resync_count   <= '0;
    end else begin
      late_count0 <= late_sum0[16] ? 16'hffff : late_sum0[15:0];
      late_count1 <= late_sum1[16] ? 16'hffff : late_sum1[15:0];
      if (stat_desc_error && desc_count != 8'hff) begin
        desc_count <= desc_count + 8'd1;
      end
      if (stat_framing_error && framing_count != 8'hff) begin
        framing_count <= framing_count + 8'd1;
      end
      if (stat_overflow && overflow_count != 8'hff) begin
        overflow_count <= overflow_count + 8'd1;
      end
      if (stat_resync && resync_count != 8'hff) begin
        resync_count <= resync_count + 8'd1;
      end
    end
  end

endmodule
