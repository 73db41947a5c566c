// ==========================================================================
// sctx_tap_loader.sv
// Tap set copy into the equalizer tap registers
// ==========================================================================

module sctx_tap_loader (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            flag_rst_n,
  input  logic            flush,

  input  logic [1:0][3:0] cfg_tap_set,

  input  logic            load_start,
  input  logic            load_channel,
  output logic            load_busy,
  output logic [1:0]      load_needed,

  output logic            tap_rd_en,
  output logic            tap_rd_start,
  output logic [7:0]      tap_rd_addr,
  input  logic [31:0]     tap_rd_data,

  output logic [1:0]      tap_write,
  output logic [4:0]      tap_index,
  output logic [23:0]     tap_data,

  output logic [1:0]      tap_loaded,
  output logic [1:0][3:0] tap_loaded_set
);

  localparam int TAPS = 24;

  // ==========================================================================
  // Loaded flags
  // ==========================================================================

  logic [1:0]      loaded_flag;
  logic [1:0][3:0] loaded_set;
  logic            copy_channel;
  logic [3:0]      copy_set;
  logic            copy_done;

  // The flags follow the core reset alone, like the tap registers. A copy cut
  // short by any reset never sets its flag.
  always_ff @(posedge clk or negedge flag_rst_n) begin
    if (!flag_rst_n) begin
      loaded_flag <= '0;
      loaded_set <= '0;
    end else begin
      for (int channel = 0; channel < 2; channel++) begin
        if (copy_done && copy_channel == 1'(channel)) begin
          loaded_flag[channel] <= 1'b1;
          loaded_set[channel] <= copy_set;
        end else if (cfg_tap_set[channel] != loaded_set[channel]) begin
          loaded_flag[channel] <= 1'b0;
        end
      end
    end
  end

  // The set being copied counts as loaded, so the register window refuses
  // writes to it while the copy runs.
  for (genvar channel = 0; channel < 2; channel++) begin : g_flag
    assign load_needed[channel] = !loaded_flag[channel] || cfg_tap_set[channel] != loaded_set[channel];
    assign tap_loaded[channel] = (load_busy && copy_channel == 1'(channel)) || loaded_flag[channel];
    assign tap_loaded_set[channel] = (load_busy && copy_channel == 1'(channel)) ? copy_set : loaded_set[channel];
  end

  // ==========================================================================
  // Copy
  // ==========================================================================

  logic [4:0] read_index;
  logic [7:0] set_base;
  logic       return_valid_1;
  logic       return_valid_2;
  logic [4:0] return_index_1;
  logic [4:0] return_index_2;

  assign set_base     = {cfg_tap_set[load_channel], 4'd0} + {1'b0, cfg_tap_set[load_channel], 3'd0};
  assign tap_rd_start = load_start && !load_busy && !flush;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_busy <= 1'b0;
      copy_channel <= 1'b0;
      copy_set <= '0;
      tap_rd_en <= 1'b0;
      tap_rd_addr <= '0;
      read_index <= '0;
    end else if (flush) begin
      load_busy <= 1'b0;
      tap_rd_en <= 1'b0;
    end else if (tap_rd_start) begin
      load_busy <= 1'b1;
      copy_channel <= load_channel;
      copy_set <= cfg_tap_set[load_channel];
      tap_rd_en <= 1'b1;
      tap_rd_addr <= set_base;
      read_index <= '0;
    end else if (tap_rd_en) begin
      if (read_index == 5'(TAPS - 1)) begin
        tap_rd_en <= 1'b0;
      end else begin
        tap_rd_addr <= tap_rd_addr + 8'd1;
        read_index <= read_index + 5'd1;
      end
    end else if (copy_done) begin
      load_busy <= 1'b0;
    end
  end

  // Read data returns two cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid_1 <= 1'b0;
      return_valid_2 <= 1'b0;
      return_index_1 <= '0;
      return_index_2 <= '0;
    end else begin
      return_valid_1 <= tap_rd_en && !flush;
      return_valid_2 <= return_valid_1 && !flush;
      return_index_1 <= read_index;
      return_index_2 <= return_index_1;
    end
  end

  assign copy_done = return_valid_2 && return_index_2 == 5'(TAPS - 1) && !flush;

  assign tap_write[0] = return_valid_2 && !copy_channel && !flush;
  assign tap_write[1] = return_valid_2 && copy_channel && !flush;
  assign tap_index = return_index_2;
  assign tap_data = {tap_rd_data[27:16], tap_rd_data[11:0]};

endmodule
