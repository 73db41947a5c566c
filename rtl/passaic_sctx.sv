// ==========================================================================
// passaic_sctx.sv
// S-CDMA upstream burst transmitter top
// ==========================================================================

module passaic_sctx #(
  parameter int CODES_PER_CYCLE = 32
) (
  // Clocks and resets
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        sym_clk,
  input  logic        sym_rst_n,

  // MAC stream
  input  logic [31:0] mac_tdata,
  input  logic        mac_tuser,
  input  logic        mac_tlast,
  input  logic        mac_tvalid,
  output logic        mac_tready,

  // AXI4-Lite slave
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        axi_clk_out,

  // Frame timing and chips
  input  logic        frame_strobe,
  input  logic [15:0] frame_minislot,
  output logic [11:0] chip0_i,
  output logic [11:0] chip0_q,
  output logic        chip0_valid,
  output logic [11:0] chip1_i,
  output logic [11:0] chip1_q,
  output logic        chip1_valid,

  // Scan
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic       clk_core;
  logic       clk_enc;
  logic       clk_spread;
  logic [1:0] clk_eq;
  logic       clk_axi;
  logic       clk_sym;
  logic       core_rst_n_sync;
  logic       axi_rst_n_sync;
  logic       sym_rst_n_sync;
  logic       core_link_rst_n;
  logic       sym_link_rst_n;
  logic       sym_hold;
  logic       enc_request;
  logic       enc_grant;
  logic       spread_request;
  logic       spread_grant;
  logic [1:0] eq_request;
  logic [1:0] eq_grant;

  sctx_clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .sym_clk         (sym_clk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .core_rst_n      (core_rst_n),
    .axi_rst_n       (axi_rst_n),
    .sym_rst_n       (sym_rst_n),
    .sym_hold        (sym_hold),
    .enc_request     (enc_request),
    .spread_request  (spread_request),
    .eq_request      (eq_request),
    .enc_grant       (enc_grant),
    .spread_grant    (spread_grant),
    .eq_grant        (eq_grant),
    .clk_core        (clk_core),
    .clk_enc         (clk_enc),
    .clk_spread      (clk_spread),
    .clk_eq          (clk_eq),
    .clk_axi         (clk_axi),
    .clk_sym         (clk_sym),
    .axi_clk_out     (axi_clk_out),
    .core_rst_n_sync (core_rst_n_sync),
    .axi_rst_n_sync  (axi_rst_n_sync),
    .sym_rst_n_sync  (sym_rst_n_sync),
    .core_link_rst_n (core_link_rst_n),
    .sym_link_rst_n  (sym_link_rst_n)
  );

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ==========================================================================
  // Registers and tap SRAM
  // ==========================================================================

  logic                cfg_enable;
  logic [5:0]          cfg_k;
  logic [2:0]          cfg_codes_log2;
  logic [1:0][3:0]     cfg_tap_set;
  logic [1:0]          cfg_hop_en;
  logic [1:0][6:0]     cfg_hop_seed;
  logic [7:0][2:0]     cfg_prof_mod;
  logic [7:0]          cfg_prof_tcm;
  logic [7:0][4:0]     cfg_prof_t;
  logic [7:0][7:0]     cfg_prof_kbytes;
  logic [7:0][14:0]    cfg_prof_seed;
  logic [7:0][7:0]     cfg_prof_gain;
  logic                tap_rd_en;
  logic                tap_rd_start;
  logic [7:0]          tap_rd_addr;
  logic [31:0]         tap_rd_data;
  logic [1:0]          tap_loaded;
  logic [1:0][3:0]     tap_loaded_set;
  logic                tap_sram_enable;
  logic                tap_sram_write;
  logic [3:0]          tap_sram_mask;
  logic [7:0]          tap_sram_addr;
  logic [31:0]         tap_sram_wdata;
  logic [1:0][1:0]     stat_late;
  logic                stat_desc_error;
  logic                stat_framing_error;
  logic                stat_overflow;
  logic                stat_resync;
  logic                tracking;

  sctx_axi_regs u_axi_regs (
    .clk_axi            (clk_axi),
    .axi_rst_n          (axi_rst_n_sync),
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n_sync),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .cfg_enable         (cfg_enable),
    .cfg_k              (cfg_k),
    .cfg_codes_log2     (cfg_codes_log2),
    .cfg_tap_set        (cfg_tap_set),
    .cfg_hop_en         (cfg_hop_en),
    .cfg_hop_seed       (cfg_hop_seed),
    .cfg_prof_mod       (cfg_prof_mod),
    .cfg_prof_tcm       (cfg_prof_tcm),
    .cfg_prof_t         (cfg_prof_t),
    .cfg_prof_kbytes    (cfg_prof_kbytes),
    .cfg_prof_seed      (cfg_prof_seed),
    .cfg_prof_gain      (cfg_prof_gain),
    .tap_rd_en          (tap_rd_en),
    .tap_rd_start       (tap_rd_start),
    .tap_rd_addr        (tap_rd_addr),
    .tap_sram_enable    (tap_sram_enable),
    .tap_sram_write     (tap_sram_write),
    .tap_sram_mask      (tap_sram_mask),
    .tap_sram_addr      (tap_sram_addr),
    .tap_sram_wdata     (tap_sram_wdata),
    .tap_sram_rdata     (tap_rd_data),
    .tap_loaded         (tap_loaded),
    .tap_loaded_set     (tap_loaded_set),
    .stat_late          (stat_late),
    .stat_desc_error    (stat_desc_error),
    .stat_framing_error (stat_framing_error),
    .stat_overflow      (stat_overflow),
    .stat_resync        (stat_resync),
    .stat_tracking      (tracking)
  );

  sctx_sram_256x32 u_tap_sram (
    .clk     (clk_core),
    .rst_n   (core_rst_n_sync),
    .scan_en (scan_en),
    .enable  (tap_sram_enable),
    .write   (tap_sram_write),
    .mask    (tap_sram_mask),
    .addr    (tap_sram_addr),
    .wdata   (tap_sram_wdata),
    .rdata   (tap_rd_data)
  );

  // ==========================================================================
  // Encoder chain
  // ==========================================================================

  logic        desc_valid;
  logic [15:0] desc_frame;
  logic        desc_channel;
  logic        desc_open;
  logic        desc_close;
  logic [2:0]  desc_profile;
  logic [11:0] desc_bytes;
  logic [6:0]  desc_count;
  logic [5:0]  desc_first;
  logic        desc_take;
  logic        desc_drop;
  logic        feed_valid;
  logic        feed_ready;
  logic        feed_last;
  logic [7:0]  feed_data;
  logic        feed_channel;
  logic        feed_open;
  logic        feed_close;
  logic [2:0]  feed_profile;
  logic        rs_valid;
  logic        rs_ready;
  logic        rs_head;
  logic        rs_end;
  logic [7:0]  rs_data;
  logic        rs_channel;
  logic        rs_open;
  logic        rs_close;
  logic [2:0]  rs_mod;
  logic        rs_tcm;
  logic [14:0] rs_seed;
  logic        scr_valid;
  logic        scr_ready;
  logic        scr_head;
  logic        scr_end;
  logic [7:0]  scr_data;
  logic        scr_channel;
  logic        scr_open;
  logic        scr_close;
  logic [2:0]  scr_mod;
  logic        scr_tcm;
  logic        tcm_valid;
  logic        tcm_ready;
  logic [6:0]  tcm_bits;
  logic [2:0]  tcm_mod;
  logic        tcm_has;
  logic        tcm_end;
  logic        sym_valid;
  logic        sym_ready;
  logic [7:0]  sym_byte;
  logic        sym_has;
  logic        sym_end;

  sctx_ingress u_ingress (
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n_sync),
    .mac_tdata     (mac_tdata),
    .mac_tuser     (mac_tuser),
    .mac_tlast     (mac_tlast),
    .mac_tvalid    (mac_tvalid),
    .mac_tready    (mac_tready),
    .desc_valid    (desc_valid),
    .desc_frame    (desc_frame),
    .desc_channel  (desc_channel),
    .desc_open     (desc_open),
    .desc_close    (desc_close),
    .desc_profile  (desc_profile),
    .desc_bytes    (desc_bytes),
    .desc_count    (desc_count),
    .desc_first    (desc_first),
    .desc_take     (desc_take),
    .desc_drop     (desc_drop),
    .feed_valid    (feed_valid),
    .feed_ready    (feed_ready),
    .feed_last     (feed_last),
    .feed_data     (feed_data),
    .feed_channel  (feed_channel),
    .feed_open     (feed_open),
    .feed_close    (feed_close),
    .feed_profile  (feed_profile),
    .sym_valid     (sym_valid),
    .sym_ready     (sym_ready),
    .sym_end       (sym_end),
    .enc_request   (enc_request),
    .enc_grant     (enc_grant),
    .framing_error (stat_framing_error)
  );

  sctx_rs_enc u_rs_enc (
    .clk_enc         (clk_enc),
    .core_rst_n      (core_rst_n_sync),
    .cfg_prof_mod    (cfg_prof_mod),
    .cfg_prof_tcm    (cfg_prof_tcm),
    .cfg_prof_t      (cfg_prof_t),
    .cfg_prof_kbytes (cfg_prof_kbytes),
    .cfg_prof_seed   (cfg_prof_seed),
    .feed_valid      (feed_valid),
    .feed_ready      (feed_ready),
    .feed_last       (feed_last),
    .feed_data       (feed_data),
    .feed_channel    (feed_channel),
    .feed_open       (feed_open),
    .feed_close      (feed_close),
    .feed_profile    (feed_profile),
    .rs_valid        (rs_valid),
    .rs_ready        (rs_ready),
    .rs_head         (rs_head),
    .rs_end          (rs_end),
    .rs_data         (rs_data),
    .rs_channel      (rs_channel),
    .rs_open         (rs_open),
    .rs_close        (rs_close),
    .rs_mod          (rs_mod),
    .rs_tcm          (rs_tcm),
    .rs_seed         (rs_seed)
  );

  sctx_scrambler u_scrambler (
    .clk_enc     (clk_enc),
    .core_rst_n  (core_rst_n_sync),
    .rs_valid    (rs_valid),
    .rs_ready    (rs_ready),
    .rs_head     (rs_head),
    .rs_end      (rs_end),
    .rs_data     (rs_data),
    .rs_channel  (rs_channel),
    .rs_open     (rs_open),
    .rs_close    (rs_close),
    .rs_mod      (rs_mod),
    .rs_tcm      (rs_tcm),
    .rs_seed     (rs_seed),
    .scr_valid   (scr_valid),
    .scr_ready   (scr_ready),
    .scr_head    (scr_head),
    .scr_end     (scr_end),
    .scr_data    (scr_data),
    .scr_channel (scr_channel),
    .scr_open    (scr_open),
    .scr_close   (scr_close),
    .scr_mod     (scr_mod),
    .scr_tcm     (scr_tcm)
  );

  sctx_trellis u_trellis (
    .clk_enc     (clk_enc),
    .core_rst_n  (core_rst_n_sync),
    .scr_valid   (scr_valid),
    .scr_ready   (scr_ready),
    .scr_head    (scr_head),
    .scr_end     (scr_end),
    .scr_data    (scr_data),
    .scr_channel (scr_channel),
    .scr_open    (scr_open),
    .scr_close   (scr_close),
    .scr_mod     (scr_mod),
    .scr_tcm     (scr_tcm),
    .tcm_valid   (tcm_valid),
    .tcm_ready   (tcm_ready),
    .tcm_bits    (tcm_bits),
    .tcm_mod     (tcm_mod),
    .tcm_has     (tcm_has),
    .tcm_end     (tcm_end)
  );

  sctx_mapper u_mapper (
    .clk_enc    (clk_enc),
    .core_rst_n (core_rst_n_sync),
    .tcm_valid  (tcm_valid),
    .tcm_ready  (tcm_ready),
    .tcm_bits   (tcm_bits),
    .tcm_mod    (tcm_mod),
    .tcm_has    (tcm_has),
    .tcm_end    (tcm_end),
    .sym_valid  (sym_valid),
    .sym_ready  (sym_ready),
    .sym_byte   (sym_byte),
    .sym_has    (sym_has),
    .sym_end    (sym_end)
  );

  // ==========================================================================
  // Framer
  // ==========================================================================

  logic               fb_wr_en;
  logic               fb_wr_channel;
  logic               fb_wr_buffer;
  logic               fb_wr_half;
  logic [8:0]         fb_wr_addr;
  logic [31:0]        fb_wr_data;
  logic [3:0]         fb_wr_mask;
  logic               tbl_channel;
  logic               tbl_buffer;
  logic [63:0]        tbl_granted;
  logic [63:0][2:0]   tbl_profile;
  logic               commit_valid;
  logic [15:0]        commit_frame;
  logic [1:0]         commit_active;
  logic               frame_release;
  logic               prod_idle;
  logic               prod_drop;
  logic [3:0]         tb_frame_gray;
  logic [11:0]        tb_position_gray;
  logic [1:0]         tb_heartbeat_gray;
  logic [15:0]        tb_frame_number;
  logic               resync_request;
  logic               resync_ack;
  logic               fifo_clear;

  sctx_framer u_framer (
    .clk_core          (clk_core),
    .core_rst_n        (core_rst_n_sync),
    .link_rst_n        (core_link_rst_n),
    .scan_en           (scan_en),
    .cfg_enable        (cfg_enable),
    .cfg_k             (cfg_k),
    .cfg_codes_log2    (cfg_codes_log2),
    .desc_valid        (desc_valid),
    .desc_frame        (desc_frame),
    .desc_channel      (desc_channel),
    .desc_profile      (desc_profile),
    .desc_count        (desc_count),
    .desc_first        (desc_first),
    .desc_take         (desc_take),
    .desc_drop         (desc_drop),
    .sym_valid         (sym_valid),
    .sym_ready         (sym_ready),
    .sym_byte          (sym_byte),
    .sym_has           (sym_has),
    .sym_end           (sym_end),
    .fb_wr_en          (fb_wr_en),
    .fb_wr_channel     (fb_wr_channel),
    .fb_wr_buffer      (fb_wr_buffer),
    .fb_wr_half        (fb_wr_half),
    .fb_wr_addr        (fb_wr_addr),
    .fb_wr_data        (fb_wr_data),
    .fb_wr_mask        (fb_wr_mask),
    .tbl_channel       (tbl_channel),
    .tbl_buffer        (tbl_buffer),
    .tbl_granted       (tbl_granted),
    .tbl_profile       (tbl_profile),
    .commit_valid      (commit_valid),
    .commit_frame      (commit_frame),
    .commit_active     (commit_active),
    .frame_release     (frame_release),
    .prod_idle         (prod_idle),
    .prod_drop         (prod_drop),
    .tb_frame_gray     (tb_frame_gray),
    .tb_position_gray  (tb_position_gray),
    .tb_heartbeat_gray (tb_heartbeat_gray),
    .tb_frame_number   (tb_frame_number),
    .resync_request    (resync_request),
    .resync_ack        (resync_ack),
    .sym_hold          (sym_hold),
    .fifo_clear        (fifo_clear),
    .stat_late         (stat_late),
    .stat_desc_error   (stat_desc_error),
    .stat_overflow     (stat_overflow),
    .stat_resync       (stat_resync),
    .tracking          (tracking)
  );

  // ==========================================================================
  // Frame buffers
  // ==========================================================================

  // Macro m holds channel m[2], buffer m[1] and half m[0] (A codes 0 to 63,
  // B codes 64 to 127). The framer writes only the fill buffer and the
  // readout reads only committed ones, so a macro never sees both.
  logic              fb_rd_en;
  logic              fb_rd_channel;
  logic              fb_rd_buffer;
  logic [8:0]        fb_rd_addr;
  logic [31:0]       fb_rd_data_a;
  logic [31:0]       fb_rd_data_b;
  logic [7:0]        fb_enable;
  logic [7:0]        fb_write;
  logic [7:0][8:0]   fb_addr;
  logic [7:0][31:0]  fb_rdata;
  logic [1:0]        fb_rd_pair_d1;
  logic [1:0]        fb_rd_pair_d2;

  always_comb begin
    for (int macro = 0; macro < 8; macro++) begin
      logic write_hit;
      logic read_hit;

      write_hit       = fb_wr_en && ({fb_wr_channel, fb_wr_buffer, fb_wr_half} == 3'(macro));
      read_hit        = fb_rd_en && ({fb_rd_channel, fb_rd_buffer} == 2'(macro >> 1));
      fb_enable[macro] = write_hit || read_hit;
      fb_write[macro]  = write_hit;
      fb_addr[macro]   = write_hit ? fb_wr_addr : fb_rd_addr;
    end
  end

  sctx_sram_512x32 u_fb_ch0_buf0_a (
    .clk     (clk_core),
    .rst_n   (core_rst_n_sync),
    .scan_en (scan_en),
    .enable  (fb_enable[0]),
    .write   (fb_write[0]),
    .mask    (fb_wr_mask),
    .addr    (fb_addr[0]),
    .wdata   (fb_wr_data),
    .rdata   (fb_rdata[0])
  );

  sctx_sram_512x32 u_fb_ch0_buf0_b (
    .clk     (clk_core),
    .rst_n   (core_rst_n_sync),
    .scan_en (scan_en),
    .enable  (fb_enable[1]),
    .write   (fb_write[1]),
    .mask    (fb_wr_mask),
    .addr    (fb_addr[1]),
    .wdata   (fb_wr_data),
    .rdata   (fb_rdata[1])
  );

  sctx_sram_512x32 u_fb_ch0_buf1_a (
    .clk     (clk_core),
    .rst_n   (core_rst_n_sync),
    .scan_en (scan_en),
    .enable  (fb_enable[2]),
    .write   (fb_write[2]),
    .mask    (fb_wr_mask),
    .addr    (fb_addr[2]),
    .wdata   (fb_wr_data),
    .rdata   (fb_rdata[2])
  );

  sctx_sram_512x32 u_fb_ch0_buf1_b (
    .clk     (clk_core),
    .rst_n   (core_rst_n_sync),
    .scan_en (scan_en),
    .enable  (fb_enable[3]),
    .write   (fb_write[3]),
    .mask    (fb_wr_mask),
    .addr    (fb_addr[3]),
    .wdata   (fb_wr_data),
    .rdata   (fb_rdata[3])
  );

  sctx_sram_512x32 u_fb_ch1_buf0_a (
    .clk     (clk_core),
    .rst_n   (core_rst_n_sync),
    .scan_en (scan_en),
    .enable  (fb_enable[4]),
    .write   (fb_write[4]),
    .mask    (fb_wr_mask),
    .addr    (fb_addr[4]),
    .wdata   (fb_wr_data),
    .rdata   (fb_rdata[4])
  );

  sctx_sram_512x32 u_fb_ch1_buf0_b (
    .clk     (clk_core),
    .rst_n   (core_rst_n_sync),
    .scan_en (scan_en),
    .enable  (fb_enable[5]),
    .write   (fb_write[5]),
    .mask    (fb_wr_mask),
    .addr    (fb_addr[5]),
    .wdata   (fb_wr_data),
    .rdata   (fb_rdata[5])
  );

  sctx_sram_512x32 u_fb_ch1_buf1_a (
    .clk     (clk_core),
    .rst_n   (core_rst_n_sync),
    .scan_en (scan_en),
    .enable  (fb_enable[6]),
    .write   (fb_write[6]),
    .mask    (fb_wr_mask),
    .addr    (fb_addr[6]),
    .wdata   (fb_wr_data),
    .rdata   (fb_rdata[6])
  );

  sctx_sram_512x32 u_fb_ch1_buf1_b (
    .clk     (clk_core),
    .rst_n   (core_rst_n_sync),
    .scan_en (scan_en),
    .enable  (fb_enable[7]),
    .write   (fb_write[7]),
    .mask    (fb_wr_mask),
    .addr    (fb_addr[7]),
    .wdata   (fb_wr_data),
    .rdata   (fb_rdata[7])
  );

  // Read select follows the data through the macro and its capture register
  always_ff @(posedge clk_core or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      fb_rd_pair_d1 <= '0;
      fb_rd_pair_d2 <= '0;
    end else begin
      fb_rd_pair_d1 <= {fb_rd_channel, fb_rd_buffer};
      fb_rd_pair_d2 <= fb_rd_pair_d1;
    end
  end

  assign fb_rd_data_a = fb_rdata[{fb_rd_pair_d2, 1'b0}];
  assign fb_rd_data_b = fb_rdata[{fb_rd_pair_d2, 1'b1}];

  // ==========================================================================
  // Production
  // ==========================================================================

  logic [1:0]                          fifo_wr;
  logic [1:0][29:0]                    fifo_data;
  logic [1:0]                          fifo_full;
  logic                                flush;
  logic                                frame_start;
  logic [15:0]                         frame_number;
  logic                                hop_ready;
  logic                                code_load;
  logic                                code_channel;
  logic [4:0]                          code_interval;
  logic [6:0]                          code_chip0;
  logic                                code_ready;
  logic                                symbol_write;
  logic [3:0]                          symbol_word;
  logic [7:0][7:0]                     symbol_i;
  logic [7:0][7:0]                     symbol_q;
  logic                                spread_valid;
  logic                                spread_channel;
  logic [2:0]                          spread_cycle;
  logic [6:0]                          spread_chip;
  logic                                spread_first;
  logic                                spread_last;
  logic                                spread_batch_end;
  logic [CODES_PER_CYCLE-1:0][7:0]     lane_i;
  logic [CODES_PER_CYCLE-1:0][7:0]     lane_q;
  logic [CODES_PER_CYCLE-1:0]          code_chip;
  logic                                chip_valid;
  logic                                chip_channel;
  logic                                chip_batch_end;
  logic [11:0]                         chip_i;
  logic [11:0]                         chip_q;
  logic [1:0]                          buf_empty;
  logic [1:0]                          buf_ready;
  logic [1:0]                          eq_in_enable;
  logic [1:0]                          load_needed;
  logic                                load_busy;
  logic                                load_start;
  logic                                load_channel;
  logic [1:0]                          eq_clear;
  logic [1:0]                          eq_tail_start;
  logic [1:0]                          eq_out_valid;
  logic [1:0][11:0]                    eq_out_i;
  logic [1:0][11:0]                    eq_out_q;
  logic [1:0]                          eq_out_ready;

  sctx_readout #(
    .CODES_PER_CYCLE (CODES_PER_CYCLE)
  ) u_readout (
    .clk_core         (clk_core),
    .clk_spread       (clk_spread),
    .rst_n            (core_link_rst_n),
    .cfg_k            (cfg_k),
    .cfg_codes_log2   (cfg_codes_log2),
    .cfg_prof_mod     (cfg_prof_mod),
    .cfg_prof_gain    (cfg_prof_gain),
    .commit_valid     (commit_valid),
    .commit_frame     (commit_frame),
    .commit_active    (commit_active),
    .frame_release    (frame_release),
    .prod_drop        (prod_drop),
    .prod_idle        (prod_idle),
    .spread_request   (spread_request),
    .spread_grant     (spread_grant),
    .eq_request       (eq_request),
    .eq_grant         (eq_grant),
    .fb_rd_en         (fb_rd_en),
    .fb_rd_channel    (fb_rd_channel),
    .fb_rd_buffer     (fb_rd_buffer),
    .fb_rd_addr       (fb_rd_addr),
    .fb_rd_data_a     (fb_rd_data_a),
    .fb_rd_data_b     (fb_rd_data_b),
    .tbl_channel      (tbl_channel),
    .tbl_buffer       (tbl_buffer),
    .tbl_granted      (tbl_granted),
    .tbl_profile      (tbl_profile),
    .fifo_wr          (fifo_wr),
    .fifo_data        (fifo_data),
    .fifo_full        (fifo_full),
    .flush            (flush),
    .frame_start      (frame_start),
    .frame_number     (frame_number),
    .hop_ready        (hop_ready),
    .code_load        (code_load),
    .code_channel     (code_channel),
    .code_interval    (code_interval),
    .code_chip0       (code_chip0),
    .code_ready       (code_ready),
    .symbol_write     (symbol_write),
    .symbol_word      (symbol_word),
    .symbol_i         (symbol_i),
    .symbol_q         (symbol_q),
    .spread_valid     (spread_valid),
    .spread_channel   (spread_channel),
    .spread_cycle     (spread_cycle),
    .spread_chip      (spread_chip),
    .spread_first     (spread_first),
    .spread_last      (spread_last),
    .spread_batch_end (spread_batch_end),
    .chip_valid       (chip_valid),
    .chip_channel     (chip_channel),
    .chip_batch_end   (chip_batch_end),
    .buf_empty        (buf_empty),
    .buf_ready        (buf_ready),
    .load_needed      (load_needed),
    .load_busy        (load_busy),
    .load_start       (load_start),
    .load_channel     (load_channel),
    .eq_clear         (eq_clear),
    .eq_tail_start    (eq_tail_start),
    .eq_in_enable     (eq_in_enable),
    .eq_out_valid     (eq_out_valid),
    .eq_out_i         (eq_out_i),
    .eq_out_q         (eq_out_q),
    .eq_out_ready     (eq_out_ready)
  );

  sctx_symbol_reg #(
    .CODES_PER_CYCLE (CODES_PER_CYCLE)
  ) u_symbol_reg (
    .clk         (clk_spread),
    .rst_n       (core_link_rst_n),
    .write_valid (symbol_write),
    .write_word  (symbol_word),
    .write_i     (symbol_i),
    .write_q     (symbol_q),
    .lane_select (spread_cycle),
    .lane_i      (lane_i),
    .lane_q      (lane_q)
  );

  sctx_code_gen #(
    .CODES_PER_CYCLE (CODES_PER_CYCLE)
  ) u_code_gen (
    .clk_core       (clk_core),
    .clk_spread     (clk_spread),
    .rst_n          (core_link_rst_n),
    .cfg_k          (cfg_k),
    .cfg_codes_log2 (cfg_codes_log2),
    .cfg_hop_en     (cfg_hop_en),
    .cfg_hop_seed   (cfg_hop_seed),
    .frame_start    (frame_start),
    .frame_number   (frame_number),
    .hop_ready      (hop_ready),
    .flush          (flush),
    .code_load      (code_load),
    .code_channel   (code_channel),
    .code_interval  (code_interval),
    .code_chip0     (code_chip0),
    .code_ready     (code_ready),
    .spread_valid   (spread_valid),
    .spread_cycle   (spread_cycle),
    .spread_chip    (spread_chip),
    .spread_last    (spread_last),
    .code_chip      (code_chip)
  );

  sctx_spreader #(
    .CODES_PER_CYCLE (CODES_PER_CYCLE)
  ) u_spreader (
    .clk              (clk_spread),
    .rst_n            (core_link_rst_n),
    .flush            (flush),
    .spread_valid     (spread_valid),
    .spread_channel   (spread_channel),
    .spread_chip      (spread_chip),
    .spread_first     (spread_first),
    .spread_last      (spread_last),
    .spread_batch_end (spread_batch_end),
    .lane_i           (lane_i),
    .lane_q           (lane_q),
    .code_chip        (code_chip),
    .chip_valid       (chip_valid),
    .chip_channel     (chip_channel),
    .chip_batch_end   (chip_batch_end),
    .chip_i           (chip_i),
    .chip_q           (chip_q)
  );

  logic [1:0]       buf_valid;
  logic [1:0][11:0] buf_i;
  logic [1:0][11:0] buf_q;
  logic [1:0]       tap_write;
  logic [4:0]       tap_index;
  logic [23:0]      tap_data;

  sctx_chip_buf #(
    .CODES_PER_CYCLE (CODES_PER_CYCLE),
    .CHANNEL         (1'b0)
  ) u_chip_buf0 (
    .clk          (clk_spread),
    .rst_n        (core_link_rst_n),
    .flush        (flush),
    .chip_valid   (chip_valid),
    .chip_channel (chip_channel),
    .chip_i       (chip_i),
    .chip_q       (chip_q),
    .buf_valid    (buf_valid[0]),
    .buf_i        (buf_i[0]),
    .buf_q        (buf_q[0]),
    .buf_ready    (buf_ready[0]),
    .buf_empty    (buf_empty[0])
  );

  sctx_chip_buf #(
    .CODES_PER_CYCLE (CODES_PER_CYCLE),
    .CHANNEL         (1'b1)
  ) u_chip_buf1 (
    .clk          (clk_spread),
    .rst_n        (core_link_rst_n),
    .flush        (flush),
    .chip_valid   (chip_valid),
    .chip_channel (chip_channel),
    .chip_i       (chip_i),
    .chip_q       (chip_q),
    .buf_valid    (buf_valid[1]),
    .buf_i        (buf_i[1]),
    .buf_q        (buf_q[1]),
    .buf_ready    (buf_ready[1]),
    .buf_empty    (buf_empty[1])
  );

  sctx_preeq u_preeq0 (
    .clk           (clk_eq[0]),
    .rst_n         (core_link_rst_n),
    .tap_rst_n     (core_rst_n_sync),
    .flush         (flush),
    .eq_clear      (eq_clear[0]),
    .eq_tail_start (eq_tail_start[0]),
    .eq_in_enable  (eq_in_enable[0]),
    .buf_valid     (buf_valid[0]),
    .buf_i         (buf_i[0]),
    .buf_q         (buf_q[0]),
    .buf_ready     (buf_ready[0]),
    .tap_write     (tap_write[0]),
    .tap_index     (tap_index),
    .tap_data      (tap_data),
    .eq_out_valid  (eq_out_valid[0]),
    .eq_out_i      (eq_out_i[0]),
    .eq_out_q      (eq_out_q[0]),
    .eq_out_ready  (eq_out_ready[0])
  );

  sctx_preeq u_preeq1 (
    .clk           (clk_eq[1]),
    .rst_n         (core_link_rst_n),
    .tap_rst_n     (core_rst_n_sync),
    .flush         (flush),
    .eq_clear      (eq_clear[1]),
    .eq_tail_start (eq_tail_start[1]),
    .eq_in_enable  (eq_in_enable[1]),
    .buf_valid     (buf_valid[1]),
    .buf_i         (buf_i[1]),
    .buf_q         (buf_q[1]),
    .buf_ready     (buf_ready[1]),
    .tap_write     (tap_write[1]),
    .tap_index     (tap_index),
    .tap_data      (tap_data),
    .eq_out_valid  (eq_out_valid[1]),
    .eq_out_i      (eq_out_i[1]),
    .eq_out_q      (eq_out_q[1]),
    .eq_out_ready  (eq_out_ready[1])
  );

  sctx_tap_loader u_tap_loader (
    .clk            (clk_core),
    .rst_n          (core_link_rst_n),
    .flag_rst_n     (core_rst_n_sync),
    .flush          (flush),
    .cfg_tap_set    (cfg_tap_set),
    .load_start     (load_start),
    .load_channel   (load_channel),
    .load_busy      (load_busy),
    .load_needed    (load_needed),
    .tap_rd_en      (tap_rd_en),
    .tap_rd_start   (tap_rd_start),
    .tap_rd_addr    (tap_rd_addr),
    .tap_rd_data    (tap_rd_data),
    .tap_write      (tap_write),
    .tap_index      (tap_index),
    .tap_data       (tap_data),
    .tap_loaded     (tap_loaded),
    .tap_loaded_set (tap_loaded_set)
  );

  // ==========================================================================
  // Chip FIFOs and sym side
  // ==========================================================================

  logic [1:0]       fifo_pop;
  logic [1:0]       fifo_empty;
  logic [1:0][29:0] fifo_head;
  logic             fifo_empty_all;
  logic [1:0]       out_valid;
  logic [1:0][11:0] out_i;
  logic [1:0][11:0] out_q;

  sctx_chip_fifo u_chip_fifo0 (
    .clk_core   (clk_core),
    .core_rst_n (core_link_rst_n),
    .clear      (fifo_clear),
    .write      (fifo_wr[0]),
    .write_data (fifo_data[0]),
    .full       (fifo_full[0]),
    .clk_sym    (clk_sym),
    .sym_rst_n  (sym_link_rst_n),
    .pop        (fifo_pop[0]),
    .empty_all  (fifo_empty_all),
    .empty      (fifo_empty[0]),
    .head       (fifo_head[0])
  );

  sctx_chip_fifo u_chip_fifo1 (
    .clk_core   (clk_core),
    .core_rst_n (core_link_rst_n),
    .clear      (fifo_clear),
    .write      (fifo_wr[1]),
    .write_data (fifo_data[1]),
    .full       (fifo_full[1]),
    .clk_sym    (clk_sym),
    .sym_rst_n  (sym_link_rst_n),
    .pop        (fifo_pop[1]),
    .empty_all  (fifo_empty_all),
    .empty      (fifo_empty[1]),
    .head       (fifo_head[1])
  );

  sctx_frame_timing u_frame_timing (
    .clk_sym          (clk_sym),
    .sym_rst_n        (sym_rst_n_sync),
    .link_rst_n       (sym_link_rst_n),
    .frame_strobe     (frame_strobe),
    .frame_minislot   (frame_minislot),
    .cfg_k            (cfg_k),
    .cfg_codes_log2   (cfg_codes_log2),
    .frame_count_gray (tb_frame_gray),
    .position_gray    (tb_position_gray),
    .heartbeat_gray   (tb_heartbeat_gray),
    .frame_number     (tb_frame_number),
    .resync_request   (resync_request),
    .resync_ack       (resync_ack),
    .fifo_empty       (fifo_empty),
    .fifo_head        (fifo_head),
    .fifo_pop         (fifo_pop),
    .fifo_empty_all   (fifo_empty_all),
    .chip_valid       (out_valid),
    .chip_i           (out_i),
    .chip_q           (out_q)
  );

  assign chip0_valid = out_valid[0];
  assign chip0_i     = out_i[0];
  assign chip0_q     = out_q[0];
  assign chip1_valid = out_valid[1];
  assign chip1_i     = out_i[1];
  assign chip1_q     = out_q[1];

endmodule
