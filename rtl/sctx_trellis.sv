// ==========================================================================
// sctx_trellis.sv
// Bit grouping and 8-state trellis coder
// ==========================================================================

module sctx_trellis (
    input  logic        clk_enc,
    input  logic        core_rst_n,

    // Scrambled bytes
    input  logic        scr_valid,
    output logic        scr_ready,
    input  logic        scr_head,
    input  logic        scr_end,
    input  logic [7:0]  scr_data,
    input  logic        scr_channel,
    input  logic        scr_open,
    input  logic        scr_close,
    input  logic [2:0]  scr_mod,
    input  logic        scr_tcm,

    // Symbol bits towards the mapper
    output logic        tcm_valid,
    input  logic        tcm_ready,
    output logic [6:0]  tcm_bits,
    output logic [2:0]  tcm_mod,
    output logic        tcm_has,
    output logic        tcm_end
);

    // Segment parameters
    logic       seg_channel;
    logic       seg_close;
    logic [2:0] seg_mod;
    logic       seg_tcm;
    logic [3:0] group_size;

    // Bit buffer, valid bits right-aligned with the oldest bit on top
    logic [13:0] bit_buffer;
    logic [3:0]  bit_count;

    // Channel contexts
    logic [1:0][5:0] leftover_bits;
    logic [1:0][2:0] leftover_count;
    logic [1:0][2:0] trellis_state;
    logic [2:0]      trellis_selected;

    assign trellis_selected = seg_channel ? trellis_state[1] : trellis_state[0];

    // Handshakes
    logic       out_free;
    logic       have_group;
    logic       group_emit;
    logic [3:0] remaining;
    logic       head_take;
    logic       data_take;
    logic       end_take;
    logic       pad_needed;

    assign out_free = ~tcm_valid | tcm_ready;
    assign have_group = (bit_count >= group_size);
    assign group_emit = have_group & out_free;
    assign remaining = group_emit ? (bit_count - group_size) : bit_count;
    assign pad_needed = seg_close & (bit_count != 4'd0);

    always_comb begin
        if (scr_head) begin
            scr_ready = ~have_group;
        end else if (scr_end) begin
            scr_ready = ~have_group & out_free;
        end else begin
            scr_ready = (remaining <= 4'd6);
        end
    end

    assign head_take = scr_valid & scr_ready & scr_head;
    assign data_take = scr_valid & scr_ready & ~scr_head & ~scr_end;
    assign end_take = scr_valid & scr_ready & scr_end;

    // Group extraction
    // A short group at the close is taken from the same window, so the
    // missing low bits come out as the zero padding.
    logic [6:0]  window;
    logic [4:0]  window_shift;
    logic [6:0]  group_mask;
    logic [6:0]  group;
    logic [6:0]  symbol;
    logic [2:0]  trellis_next;

    assign window = 7'({bit_buffer, 7'd0} >> window_shift);
    assign window_shift = {1'b0, bit_count} + 5'd7 - {1'b0, group_size};
    assign group_mask = 7'h7F >> (4'd7 - group_size);
    assign group = window & group_mask;
    assign symbol = seg_tcm ? {group[5:0], trellis_selected[0]} : group;
    assign trellis_next = {trellis_selected[0], trellis_selected[2] ^ group[0], trellis_selected[1]};

    // Segment start and bit buffer
    always_ff @(posedge clk_enc or negedge core_rst_n) begin
        if (!core_rst_n) begin
            seg_channel <= 1'b0;
            seg_close <= 1'b0;
            seg_mod <= 3'd0;
            seg_tcm <= 1'b0;
            group_size <= 4'd2;
            bit_buffer <= 14'd0;
            bit_count <= 4'd0;
        end else begin
            if (head_take) begin
                seg_channel <= scr_channel;
                seg_close <= scr_close;
                seg_mod <= scr_mod;
                seg_tcm <= scr_tcm;
                group_size <= {1'b0, scr_mod} + 4'd2 - {3'b000, scr_tcm};
                if (scr_open) begin
                    bit_buffer <= 14'd0;
                    bit_count <= 4'd0;
                end else if (scr_channel) begin
                    bit_buffer <= {8'd0, leftover_bits[1]};
                    bit_count <= {1'b0, leftover_count[1]};
                end else begin
                    bit_buffer <= {8'd0, leftover_bits[0]};
                    bit_count <= {1'b0, leftover_count[0]};
                end
            end else if (end_take) begin
                bit_count <= 4'd0;
            end else if (data_take) begin
                bit_buffer <= {bit_buffer[5:0], scr_data};
                bit_count <= remaining + 4'd8;
            end else begin
                bit_count <= remaining;
            end
        end
    end

    // Leftover bits and trellis state per channel
    logic [5:0] leftover_bits_next;
    logic [2:0] leftover_count_next;
    logic       trellis_step;

    assign leftover_bits_next = seg_close ? 6'd0 : bit_buffer[5:0];
    assign leftover_count_next = seg_close ? 3'd0 : bit_count[2:0];
    assign trellis_step = seg_tcm & (group_emit | (end_take & pad_needed));

    always_ff @(posedge clk_enc or negedge core_rst_n) begin
        if (!core_rst_n) begin
            leftover_bits <= '0;
            leftover_count <= '0;
            trellis_state <= '0;
        end else begin
            if (head_take && scr_open && scr_channel) begin
                leftover_bits[1] <= 6'd0;
                leftover_count[1] <= 3'd0;
                trellis_state[1] <= 3'd0;
            end else if (head_take && scr_open) begin
                leftover_bits[0] <= 6'd0;
                leftover_count[0] <= 3'd0;
                trellis_state[0] <= 3'd0;
            end

            if (end_take && seg_channel) begin
                leftover_bits[1] <= leftover_bits_next;
                leftover_count[1] <= leftover_count_next;
            end else if (end_take) begin
                leftover_bits[0] <= leftover_bits_next;
                leftover_count[0] <= leftover_count_next;
            end

            if (trellis_step && seg_channel) begin
                trellis_state[1] <= trellis_next;
            end else if (trellis_step) begin
                trellis_state[0] <= trellis_next;
            end
        end
    end

    // Output register
    always_ff @(posedge clk_enc or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tcm_valid <= 1'b0;
            tcm_bits <= 7'd0;
            tcm_mod <= 3'd0;
            tcm_has <= 1'b0;
            tcm_end <= 1'b0;
        end else begin
            if (group_emit) begin
                tcm_valid <= 1'b1;
                tcm_bits <= symbol;
                tcm_mod <= seg_mod;
                tcm_has <= 1'b1;
                tcm_end <= 1'b0;
            end else if (end_take) begin
                tcm_valid <= 1'b1;
                tcm_bits <= pad_needed ? symbol : 7'd0;
                tcm_mod <= seg_mod;
                tcm_has <= pad_needed;
                tcm_end <= 1'b1;
            end else if (tcm_ready) begin
                tcm_valid <= 1'b0;
            end
        end
    end

endmodule
