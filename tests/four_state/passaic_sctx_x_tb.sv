// ==========================================================================
// passaic_sctx_x_tb.sv
// Four-state reset testbench of passaic_sctx
// ==========================================================================

`timescale 1ns / 1ps

module passaic_sctx_x_tb;

  // ------------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------------
  localparam real         CORE_PERIOD_NS = 13.333;
  localparam real         SYM_PERIOD_NS  = 24.414;
  localparam int          FRAME_K        = 1;
  localparam int          CODES_LOG2     = 3;
  localparam int          MINISLOTS      = 128 >> CODES_LOG2;
  localparam int          FRAME_CYCLES   = FRAME_K * 1024;
  localparam logic [15:0] MINISLOT0      = 16'h3A00;
  localparam int          FRAMES         = 12;
  localparam int          PAYLOAD_BYTES  = 64;
  localparam int          WAIT_CYCLES    = 64;
  localparam int          OUTPUTS        = 10;
  localparam int          SCENARIOS      = 4;

  // Reset events: frame, sym_clk cycle within the frame, length in cycles of its own clock
  localparam int          CORE_RESET_FRAME = 3;
  localparam int          AXI_RESET_FRAME  = 6;
  localparam int          SYM_RESET_FRAME  = 8;
  localparam int          RESET_OFFSET     = 500;

  // ------------------------------------------------------------------------
  // Design
  // ------------------------------------------------------------------------
  logic        core_clk = 0;
  logic        sym_clk = 0;
  logic        core_rst_n = 1;
  logic        axi_rst_n = 1;
  logic        sym_rst_n = 1;

  logic [31:0] mac_tdata = 0;
  logic        mac_tuser = 0;
  logic        mac_tlast = 0;
  logic        mac_tvalid = 0;
  wire         mac_tready;

  logic [11:0] s_axi_awaddr = 0;
  logic        s_axi_awvalid = 0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0]  s_axi_wstrb = 0;
  logic        s_axi_wvalid = 0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 0;
  logic [11:0] s_axi_araddr = 0;
  logic        s_axi_arvalid = 0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 0;
  wire         axi_clk_out;

  logic        frame_strobe = 0;
  logic [15:0] frame_minislot = 0;
  wire  [11:0] chip0_i;
  wire  [11:0] chip0_q;
  wire         chip0_valid;
  wire  [11:0] chip1_i;
  wire  [11:0] chip1_q;
  wire         chip1_valid;

  logic        scan_clk = 0;
  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;

  passaic_sctx dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .sym_clk        (sym_clk),
    .sym_rst_n      (sym_rst_n),
    .mac_tdata      (mac_tdata),
    .mac_tuser      (mac_tuser),
    .mac_tlast      (mac_tlast),
    .mac_tvalid     (mac_tvalid),
    .mac_tready     (mac_tready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .axi_clk_out    (axi_clk_out),
    .frame_strobe   (frame_strobe),
    .frame_minislot (frame_minislot),
    .chip0_i        (chip0_i),
    .chip0_q        (chip0_q),
    .chip0_valid    (chip0_valid),
    .chip1_i        (chip1_i),
    .chip1_q        (chip1_q),
    .chip1_valid    (chip1_valid),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(SYM_PERIOD_NS / 6.0);
    forever #(SYM_PERIOD_NS / 2.0) sym_clk = ~sym_clk;
  end

  // ------------------------------------------------------------------------
  // Unknown-value monitor
  // ------------------------------------------------------------------------
  string       output_names[OUTPUTS] = '{"mac_tready", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                                         "s_axi_arready", "s_axi_rvalid", "chip0_valid", "chip1_valid",
                                         "axi_clk_out", "scan_out"};
  string       scenario_names[SCENARIOS] = '{"all", "core", "axi", "sym"};
  int          scenario = -1;
  bit          checking = 0;
  int          samples[SCENARIOS][OUTPUTS];
  real         first_x[SCENARIOS][OUTPUTS];
  int          data_samples[SCENARIOS][OUTPUTS];
  real         first_data_x[SCENARIOS][OUTPUTS];
  int          chips_seen[SCENARIOS];
  int          responses_seen[SCENARIOS];
  int          words_seen[SCENARIOS];
  int          access_failures = 0;
  bit          finished = 0;

  initial begin
    for (int s = 0; s < SCENARIOS; s++) begin
      chips_seen[s] = 0;
      responses_seen[s] = 0;
      words_seen[s] = 0;
      for (int o = 0; o < OUTPUTS; o++) begin
        samples[s][o] = 0;
        first_x[s][o] = -1.0;
        data_samples[s][o] = 0;
        first_data_x[s][o] = -1.0;
      end
    end
  end

  // Icarus misreads $isunknown of a concatenation, so the reduction XOR is used
  function automatic bit known(logic [39:0] value);
    return (^value) !== 1'bx;
  endfunction

  function automatic void sample(int index, logic [31:0] value, bit known_data, bit data_due);
    samples[scenario][index]++;
    if (!known({8'd0, value}) && first_x[scenario][index] < 0)
      first_x[scenario][index] = $realtime;
    if (data_due) begin
      data_samples[scenario][index]++;
      if (!known_data && first_data_x[scenario][index] < 0)
        first_data_x[scenario][index] = $realtime;
    end
  endfunction

  // Core and AXI outputs, sampled 1 ns after each falling edge of core_clk
  always @(negedge core_clk) begin
    #1;
    if (checking) begin
      sample(0, mac_tready, 1, 0);
      sample(1, s_axi_awready, 1, 0);
      sample(2, s_axi_wready, 1, 0);
      sample(3, s_axi_bvalid, known({38'd0, s_axi_bresp}), s_axi_bvalid === 1'b1);
      sample(4, s_axi_arready, 1, 0);
      sample(5, s_axi_rvalid, known({6'd0, s_axi_rresp, s_axi_rdata}), s_axi_rvalid === 1'b1);
      sample(8, axi_clk_out, 1, 0);
      sample(9, scan_out, 1, 0);
      if (mac_tvalid && mac_tready === 1'b1)
        words_seen[scenario]++;
    end
  end

  // Chip outputs, sampled 1 ns after each falling edge of sym_clk
  always @(negedge sym_clk) begin
    #1;
    if (checking) begin
      sample(6, chip0_valid, known({16'd0, chip0_i, chip0_q}), chip0_valid === 1'b1);
      sample(7, chip1_valid, known({16'd0, chip1_i, chip1_q}), chip1_valid === 1'b1);
      chips_seen[scenario] += (chip0_valid === 1'b1) + (chip1_valid === 1'b1);
    end
  end

  // ------------------------------------------------------------------------
  // AXI4-Lite master on axi_clk_out
  // ------------------------------------------------------------------------
  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int wait_count;

    @(negedge axi_clk_out);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    wait_count = 0;
    do begin
      @(posedge axi_clk_out);
      wait_count++;
    end while (s_axi_awready !== 1'b1 && wait_count < WAIT_CYCLES);
    @(negedge axi_clk_out);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 1;
    do begin
      @(posedge axi_clk_out);
      wait_count++;
    end while (s_axi_bvalid !== 1'b1 && wait_count < WAIT_CYCLES);
    if (wait_count >= WAIT_CYCLES)
      access_failures++;
    else
      responses_seen[scenario]++;
    @(negedge axi_clk_out);
    s_axi_bready = 0;
  endtask

  task automatic axi_read(logic [11:0] address);
    int wait_count;

    @(negedge axi_clk_out);
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    wait_count = 0;
    do begin
      @(posedge axi_clk_out);
      wait_count++;
    end while (s_axi_arready !== 1'b1 && wait_count < WAIT_CYCLES);
    @(negedge axi_clk_out);
    s_axi_arvalid = 0;
    s_axi_rready = 1;
    do begin
      @(posedge axi_clk_out);
      wait_count++;
    end while (s_axi_rvalid !== 1'b1 && wait_count < WAIT_CYCLES);
    if (wait_count >= WAIT_CYCLES)
      access_failures++;
    else
      responses_seen[scenario]++;
    @(negedge axi_clk_out);
    s_axi_rready = 0;
  endtask

  // FRAME, one profile, tap set 1, both channels on it, ENABLE
  task automatic configure();
    axi_read(12'h000);
    axi_write(12'h008, {21'd0, 3'(CODES_LOG2), 2'd0, 6'(FRAME_K)});
    axi_write(12'h020, 32'h0040_0004);
    axi_write(12'h024, 32'h00FF_5555);
    for (int k = 0; k < 24; k++)
      axi_write(12'h800 + 12'(4 * (24 + k)), (k == 3) ? 32'h0500_0020 : {4'd0, 12'(k * 7), 4'd0, 12'(-k * 5)});
    axi_write(12'h00C, 32'h0000_0001);
    axi_write(12'h010, 32'h0005_0101);
    axi_write(12'h004, 32'h0000_0001);
    axi_read(12'h068);
  endtask

  // ------------------------------------------------------------------------
  // MAC segments, one per channel and frame
  // ------------------------------------------------------------------------
  logic [31:0] segment_words[$];

  task automatic queue_segment(int frame, int channel);
    logic [15:0] number;
    logic [7:0]  payload_byte;
    logic [31:0] word;

    number = MINISLOT0 + 16'(frame * MINISLOTS);
    segment_words.push_back({number, 1'(channel), 1'b1, 1'b1, 3'd0, 10'd0});
    segment_words.push_back({12'(PAYLOAD_BYTES), 7'd0, 7'(MINISLOTS), 6'd0});
    for (int i = 0; i < PAYLOAD_BYTES / 4; i++) begin
      word = 0;
      for (int b = 0; b < 4; b++) begin
        payload_byte = 8'((frame * 37 + channel * 91 + i * 13 + b * 5) ^ (i << 3));
        word = {word[23:0], payload_byte};
      end
      segment_words.push_back(word);
    end
  endtask

  int segment_index = 0;
  int segment_length = 0;

  always @(negedge core_clk) begin
    if (mac_tvalid && mac_tready === 1'b1) begin
      segment_index++;
      void'(segment_words.pop_front());
    end
    if (segment_index == segment_length) begin
      segment_index = 0;
      segment_length = (segment_words.size() > 0) ? 2 + PAYLOAD_BYTES / 4 : 0;
    end
    mac_tvalid = segment_words.size() > 0 && core_rst_n;
    mac_tdata  = mac_tvalid ? segment_words[0] : 32'd0;
    mac_tuser  = mac_tvalid && segment_index == 0;
    mac_tlast  = mac_tvalid && segment_index == segment_length - 1;
  end

  // ------------------------------------------------------------------------
  // Strobes
  // ------------------------------------------------------------------------
  bit      strobes_on = 0;
  longint  sym_cycle = 0;
  int      frame_now = -1;

  always @(negedge sym_clk) begin
    frame_strobe = 0;
    frame_minislot = 0;
    if (strobes_on) begin
      if (sym_cycle % FRAME_CYCLES == 0) begin
        frame_now++;
        frame_strobe = 1;
        frame_minislot = MINISLOT0 + 16'(frame_now * MINISLOTS);
      end
      sym_cycle++;
    end
  end

  task automatic wait_frame(int frame, int offset);
    while (frame_now < frame || (frame_now == frame && sym_cycle % FRAME_CYCLES < offset))
      @(negedge sym_clk);
  endtask

  // Segments for the next frame, early in each frame
  initial begin
    wait (strobes_on);
    for (int frame = 1; frame < FRAMES; frame++) begin
      wait_frame(frame - 1, 64);
      queue_segment(frame, 0);
      queue_segment(frame, 1);
    end
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  initial begin
    // All three resets from a known start, clocks running
    #1;
    core_rst_n = 0;
    axi_rst_n = 0;
    sym_rst_n = 0;
    scenario = 0;
    repeat (2) @(negedge core_clk);
    checking = 1;
    repeat (14) @(negedge core_clk);
    core_rst_n = 1;
    axi_rst_n = 1;
    @(negedge sym_clk);
    sym_rst_n = 1;
    repeat (32) @(negedge core_clk);

    configure();
    @(negedge sym_clk);
    strobes_on = 1;

    // Core reset alone, then the configuration again
    wait_frame(CORE_RESET_FRAME, RESET_OFFSET);
    @(negedge core_clk);
    scenario = 1;
    core_rst_n = 0;
    repeat (20) @(negedge core_clk);
    core_rst_n = 1;
    repeat (8) @(negedge core_clk);
    configure();

    // AXI reset alone, between accesses
    wait_frame(AXI_RESET_FRAME, RESET_OFFSET);
    @(negedge core_clk);
    scenario = 2;
    axi_rst_n = 0;
    repeat (20) @(negedge core_clk);
    axi_rst_n = 1;
    repeat (8) @(negedge core_clk);
    axi_read(12'h004);
    axi_read(12'h068);

    // Sym reset alone
    wait_frame(SYM_RESET_FRAME, RESET_OFFSET);
    @(negedge sym_clk);
    scenario = 3;
    sym_rst_n = 0;
    repeat (30) @(negedge sym_clk);
    sym_rst_n = 1;
    axi_read(12'h060);

    wait_frame(FRAMES - 1, FRAME_CYCLES - 16);
    finished = 1;
    report();
  end

  initial begin
    #(3.0 * FRAMES * FRAME_CYCLES * SYM_PERIOD_NS);
    $display("XCHECK TIMEOUT at %0.1f ns", $realtime);
    report();
  end

  // ------------------------------------------------------------------------
  // Report
  // ------------------------------------------------------------------------
  task automatic report();
    for (int s = 0; s < SCENARIOS; s++) begin
      for (int o = 0; o < OUTPUTS; o++) begin
        $display("XCHECK %s %s samples %0d first_x %0.1f data_samples %0d first_data_x %0.1f",
                 scenario_names[s], output_names[o], samples[s][o], first_x[s][o],
                 data_samples[s][o], first_data_x[s][o]);
      end
      $display("XACTIVITY %s chips %0d responses %0d words %0d", scenario_names[s], chips_seen[s],
               responses_seen[s], words_seen[s]);
    end
    if (finished)
      $display("XEND finished access_failures %0d", access_failures);
    else
      $display("XEND unfinished access_failures %0d", access_failures);
    $finish;
  endtask

endmodule
