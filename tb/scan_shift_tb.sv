// ==========================================================================
// scan_shift_tb.sv
// Scan shift bench for the gate-level netlist
// ==========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  MAX_CYCLES  = 65536;
  localparam real SCAN_PERIOD = 40.0;
  localparam real CORE_PERIOD = 13.333;
  localparam real SYM_PERIOD  = 24.414;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        sym_clk  = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_mode;
  logic        scan_en;
  logic        core_rst_n;
  logic        axi_rst_n;
  logic        sym_rst_n;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic        frame_strobe;
  logic [15:0] frame_minislot;
  logic        mac_tvalid;
  logic        mac_tlast;
  logic        mac_tuser;
  logic [31:0] mac_tdata;
  logic        mac_tready;
  logic        s_axi_awvalid;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_awready;
  logic        s_axi_wvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wready;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic [11:0] s_axi_araddr;
  logic        s_axi_arready;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        chip0_valid;
  logic [11:0] chip0_i;
  logic [11:0] chip0_q;
  logic        chip1_valid;
  logic [11:0] chip1_i;
  logic [11:0] chip1_q;
  logic        axi_clk_out;

  passaic_sctx dut (
    .core_clk       (core_clk),
    .sym_clk        (sym_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .sym_rst_n      (sym_rst_n),
    .frame_strobe   (frame_strobe),
    .frame_minislot (frame_minislot),
    .mac_tvalid     (mac_tvalid),
    .mac_tlast      (mac_tlast),
    .mac_tuser      (mac_tuser),
    .mac_tdata      (mac_tdata),
    .mac_tready     (mac_tready),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .chip0_valid    (chip0_valid),
    .chip0_i        (chip0_i),
    .chip0_q        (chip0_q),
    .chip1_valid    (chip1_valid),
    .chip1_i        (chip1_i),
    .chip1_q        (chip1_q),
    .axi_clk_out    (axi_clk_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The functional clocks keep running, so the root muxes must block them.
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(SYM_PERIOD / 2.0)  sym_clk  = ~sym_clk;

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic [7:0] stimulus [0:MAX_CYCLES-1];
  string      stimulus_file;
  string      response_file;
  int         cycles;
  int         response;

  initial begin
    scan_mode      = 1'b1;
    scan_en        = 1'b1;
    core_rst_n     = 1'b1;
    axi_rst_n      = 1'b1;
    sym_rst_n      = 1'b1;
    scan_in        = 8'h00;
    frame_strobe   = 1'b0;
    frame_minislot = '0;
    mac_tvalid     = 1'b0;
    mac_tlast      = 1'b0;
    mac_tuser      = 1'b0;
    mac_tdata      = '0;
    s_axi_awvalid  = 1'b0;
    s_axi_awaddr   = '0;
    s_axi_wvalid   = 1'b0;
    s_axi_wdata    = '0;
    s_axi_wstrb    = '0;
    s_axi_bready   = 1'b0;
    s_axi_arvalid  = 1'b0;
    s_axi_araddr   = '0;
    s_axi_rready   = 1'b0;

    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb: +stimulus, +response and +cycles are required");
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $fatal(1, "scan_shift_tb: %0d cycles is out of range", cycles);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "scan_shift_tb: cannot write %s", response_file);
    end

    // scan_out is read and scan_in changed a quarter period after the
    // falling edge, each cycle ahead of its rising edge.
    #(SCAN_PERIOD / 4.0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(response, "%b", scan_out);
      scan_in = stimulus[cycle];
      #(SCAN_PERIOD / 4.0) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
      #(SCAN_PERIOD / 4.0);
    end

    $fclose(response);
    $display("scan_shift_tb: %0d cycles done", cycles);
    $finish;
  end

endmodule
