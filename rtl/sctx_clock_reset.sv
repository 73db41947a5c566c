// ==========================================================================
// sctx_clock_reset.sv
// Clock roots, root gates and reset synchronizers
// ==========================================================================

module sctx_clock_reset (
  input  logic       core_clk,
  input  logic       sym_clk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       scan_en,
  input  logic       core_rst_n,
  input  logic       axi_rst_n,
  input  logic       sym_rst_n,
  input  logic       sym_hold,
  input  logic       enc_request,
  input  logic       spread_request,
  input  logic [1:0] eq_request,
  input  logic       enc_grant,
  input  logic       spread_grant,
  input  logic [1:0] eq_grant,
  output logic       clk_core,
  output logic       clk_enc,
  output logic       clk_spread,
  output logic [1:0] clk_eq,
  output logic       clk_axi,
  output logic       clk_sym,
  output logic       axi_clk_out,
  output logic       core_rst_n_sync,
  output logic       axi_rst_n_sync,
  output logic       sym_rst_n_sync,
  output logic       core_link_rst_n,
  output logic       sym_link_rst_n
);

  // ==========================================================================
  // Root muxes
  // ==========================================================================

  sctx_clock_mux u_mux_core (
    .in0    (core_clk),
    .in1    (scan_clk),
    .select (scan_mode),
    .out    (clk_core)
  );

  sctx_clock_mux u_mux_sym (
    .in0    (sym_clk),
    .in1    (scan_clk),
    .select (scan_mode),
    .out    (clk_sym)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic axi_gate_rst_n;
  logic core_link_in_n;
  logic sym_link_in_n;
  logic sym_reset_caught_n;
  logic sym_rst_n_core;
  logic sym_for_link_n;
  logic core_link_rst_n_sym;
  logic sym_link_wait;
  logic sym_link_wait_core;
  logic core_link_sync_n;
  logic sym_link_ready;

  // The sym reset reaches the core link through a core_clk synchronizer, so
  // that it clears the core link on a core_clk edge. Cleared at once, the link
  // logic would change between edges under logic on core_rst_n alone. The
  // catch flop holds a sym reset that comes and goes while core_clk is
  // stopped until the synchronizer has taken it. In shift the reset port
  // drives the tree, so no shifting flop drives a clear pin.
  always_ff @(posedge clk_core or negedge sym_rst_n_sync) begin
    if (!sym_rst_n_sync) begin
      sym_reset_caught_n <= 1'b0;
    end else begin
      sym_reset_caught_n <= 1'b1;
    end
  end

  sctx_sync #(.WIDTH(1)) u_sync_sym_reset (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (sym_reset_caught_n),
    .q     (sym_rst_n_core)
  );

  assign sym_for_link_n = scan_mode ? sym_rst_n_sync : sym_rst_n_core;
  assign core_link_in_n = core_rst_n & sym_for_link_n;

  // After a sym reset the sym link waits until it has seen the core link in
  // reset, so that a sym reset during a core_clk stop cannot release the sym
  // end onto a write pointer and entries from before the stop. The wait flop
  // is set by the sym reset and cleared once a sym_clk synchronizer of the
  // core link reset shows it low. The synchronizer samples from the sym
  // reset's release on, after the sym reset began, so a low it shows is a
  // core link reset that cleared the core end after the sym end. A core_clk
  // synchronizer of the wait holds the core link in reset while it shows
  // the wait set (below), so the core link stays in reset until the sym side
  // has seen it there, whatever either clock does in between. The wait holds
  // the sym link synchronizer's first stage rather than its clear.
  sctx_sync #(.WIDTH(1)) u_sync_core_link (
    .clk   (clk_sym),
    .rst_n (core_rst_n_sync),
    .d     (core_link_rst_n),
    .q     (core_link_rst_n_sym)
  );

  always_ff @(posedge clk_sym or negedge sym_rst_n_sync) begin
    if (!sym_rst_n_sync) begin
      sym_link_wait <= 1'b1;
    end else begin
      sym_link_wait <= sym_link_wait & core_link_rst_n_sym;
    end
  end

  assign sym_link_ready = ~(sym_link_wait & core_link_rst_n_sym);

  sctx_sync #(.WIDTH(1)) u_sync_sym_wait (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (sym_link_wait),
    .q     (sym_link_wait_core)
  );

  // The hold is a functional flop, so it is kept off the reset tree in shift
  assign sym_link_in_n = sym_rst_n_sync & core_rst_n_sync & ~(sym_hold & ~scan_mode);

  sctx_reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .ready     (1'b1),
    .rst_n_out (core_rst_n_sync)
  );

  sctx_reset_sync u_reset_axi_gate (
    .clk       (clk_core),
    .rst_n     (axi_rst_n),
    .scan_mode (scan_mode),
    .ready     (1'b1),
    .rst_n_out (axi_gate_rst_n)
  );

  sctx_reset_sync u_reset_axi (
    .clk       (clk_axi),
    .rst_n     (axi_rst_n),
    .scan_mode (scan_mode),
    .ready     (1'b1),
    .rst_n_out (axi_rst_n_sync)
  );

  sctx_reset_sync u_reset_sym (
    .clk       (clk_sym),
    .rst_n     (sym_rst_n),
    .scan_mode (scan_mode),
    .ready     (1'b1),
    .rst_n_out (sym_rst_n_sync)
  );

  sctx_reset_sync u_reset_core_link (
    .clk       (clk_core),
    .rst_n     (core_link_in_n),
    .scan_mode (scan_mode),
    .ready     (1'b1),
    .rst_n_out (core_link_sync_n)
  );

  // The wait's synchronizer holds the core link in reset after the core
  // link synchronizer has released it. Both are core_clk flops, so the core
  // link reset still starts and ends on a core_clk edge. With both clocks
  // running and a sym reset of two sym_clk cycles or more, the wait clears
  // one sym_clk cycle (24.4 ns) after the sym reset synchronizer releases,
  // and its synchronizer shows that by the fourth core_clk edge after that
  // release, before the core link synchronizer releases on the fifth, so
  // the core link leaves reset when it did without the hold (one edge later
  // if the synchronizer goes metastable on the wait's edge). After a
  // shorter sym reset it can leave reset up to three core_clk cycles later.
  // A sym_clk sample of the two flops changing together
  // can read the link out of reset as it enters reset, which only delays the
  // wait, but never in reset when it is not.
  assign core_link_rst_n = core_link_sync_n & ~(sym_link_wait_core & ~scan_mode);

  sctx_reset_sync u_reset_sym_link (
    .clk       (clk_sym),
    .rst_n     (sym_link_in_n),
    .scan_mode (scan_mode),
    .ready     (sym_link_ready),
    .rst_n_out (sym_link_rst_n)
  );

  // ==========================================================================
  // Gate enables beside the root gates
  // ==========================================================================

  logic       enc_enable;
  logic       spread_enable;
  logic [1:0] eq_enable;
  logic       axi_enable;

  always_ff @(posedge clk_core or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      enc_enable    <= 1'b0;
      spread_enable <= 1'b0;
      eq_enable     <= 2'b00;
    end else begin
      enc_enable    <= enc_request;
      spread_enable <= spread_request;
      eq_enable     <= eq_request;
    end
  end

  // axi_clk is core_clk divided by two. The AXI reset clears the enable on a
  // core_clk edge, never through a clear pin, so that the enable changes only
  // while the gate's latch is closed and every axi_clk pulse is whole.
  always_ff @(posedge clk_core) begin
    axi_enable <= axi_gate_rst_n & ~axi_enable;
  end

  // ==========================================================================
  // Root gates
  // ==========================================================================

  sctx_clock_gate u_gate_enc (
    .clk         (clk_core),
    .enable      (enc_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_enc)
  );

  sctx_clock_gate u_gate_spread (
    .clk         (clk_core),
    .enable      (spread_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_spread)
  );

  sctx_clock_gate u_gate_eq0 (
    .clk         (clk_core),
    .enable      (eq_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_eq[0])
  );

  sctx_clock_gate u_gate_eq1 (
    .clk         (clk_core),
    .enable      (eq_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_eq[1])
  );

  sctx_clock_gate u_gate_axi (
    .clk         (clk_core),
    .enable      (axi_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_axi)
  );

  assign axi_clk_out = clk_axi;

  // ==========================================================================
  // axi_clk gate enable check
  // ==========================================================================

  // The enable must hold while core_clk is low, when the gate's latch is
  // open. The check logic drives nothing, so synthesis removes it.
  logic axi_enable_low;
  logic enable_check_armed;

  always_ff @(negedge clk_core) begin
    axi_enable_low <= axi_enable;
  end

  always_ff @(negedge clk_core or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      enable_check_armed <= 1'b0;
    end else begin
      enable_check_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (enable_check_armed && !scan_mode) begin
      assert (axi_enable === axi_enable_low);
    end
  end

  // ==========================================================================
  // Grant to clock check
  // ==========================================================================

  // Each gated branch toggles a beat flop. The free branch must see it move
  // within four cycles of the grant. The check logic drives nothing, so
  // synthesis removes it.
  logic       enc_beat;
  logic       spread_beat;
  logic       eq0_beat;
  logic       eq1_beat;

  always_ff @(posedge clk_enc or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      enc_beat <= 1'b0;
    end else begin
      enc_beat <= ~enc_beat;
    end
  end

  always_ff @(posedge clk_spread or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      spread_beat <= 1'b0;
    end else begin
      spread_beat <= ~spread_beat;
    end
  end

  always_ff @(posedge clk_eq[0] or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      eq0_beat <= 1'b0;
    end else begin
      eq0_beat <= ~eq0_beat;
    end
  end

  always_ff @(posedge clk_eq[1] or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      eq1_beat <= 1'b0;
    end else begin
      eq1_beat <= ~eq1_beat;
    end
  end

  logic [3:0]      branch_beat;
  logic [3:0]      branch_grant;
  logic [3:0]      beat_seen;
  logic [3:0]      waiting;
  logic [3:0][1:0] wait_cycles;

  assign branch_beat  = {eq1_beat, eq0_beat, spread_beat, enc_beat};
  assign branch_grant = {eq_grant, spread_grant, enc_grant};

  always_ff @(posedge clk_core or negedge core_rst_n_sync) begin
    if (!core_rst_n_sync) begin
      beat_seen   <= '0;
      waiting     <= '0;
      wait_cycles <= '0;
    end else begin
      beat_seen <= branch_beat;
      for (int branch = 0; branch < 4; branch++) begin
        if (branch_beat[branch] != beat_seen[branch]) begin
          waiting[branch] <= 1'b0;
        end else if (branch_grant[branch]) begin
          waiting[branch]     <= 1'b1;
          wait_cycles[branch] <= 2'd0;
        end else if (waiting[branch] && !scan_mode) begin
          assert (wait_cycles[branch] != 2'd3);
          wait_cycles[branch] <= wait_cycles[branch] + 2'd1;
        end
      end
    end
  end

endmodule
