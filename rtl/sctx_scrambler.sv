// ==========================================================================
// sctx_scrambler.sv
// Per-channel 15-bit byte scrambler
// ==========================================================================

module sctx_scrambler (
    input  logic        clk_enc,
    input  logic        core_rst_n,

    // Coded bytes from the Reed-Solomon encoder
    input  logic        rs_valid,
    output logic        rs_ready,
    input  logic        rs_head,
    input  logic        rs_end,
    input  logic [7:0]  rs_data,
    input  logic        rs_channel,
    input  logic        rs_open,
    input  logic        rs_close,
    input  logic [2:0]  rs_mod,
    input  logic        rs_tcm,
    input  logic [14:0] rs_seed,

    // Scrambled bytes towards the trellis coder
    output logic        scr_valid,
    input  logic        scr_ready,
    output logic        scr_head,
    output logic        scr_end,
    output logic [7:0]  scr_data,
    output logic        scr_channel,
    output logic        scr_open,
    output logic        scr_close,
    output logic [2:0]  scr_mod,
    output logic        scr_tcm
);

    logic [1:0][14:0] lfsr_state;
    logic [14:0]      lfsr_next;
    logic [7:0]       scrambled;
    logic             accept;

    assign rs_ready = ~scr_valid | scr_ready;
    assign accept = rs_valid & rs_ready;

    // Eight steps per byte, bit 7 first
    always_comb begin
        logic [14:0] lfsr;
        logic        feedback;
        lfsr = scr_channel ? lfsr_state[1] : lfsr_state[0];
        for (int k = 7; k >= 0; k--) begin
            feedback = lfsr[14] ^ lfsr[13];
            scrambled[k] = rs_data[k] ^ feedback;
            lfsr = {lfsr[13:0], feedback};
        end
        lfsr_next = lfsr;
    end

    // Channel states
    always_ff @(posedge clk_enc or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lfsr_state <= '0;
        end else begin
            if (accept && rs_head && rs_open && rs_channel) begin
                lfsr_state[1] <= rs_seed;
            end else if (accept && rs_head && rs_open) begin
                lfsr_state[0] <= rs_seed;
            end else if (accept && !rs_head && !rs_end && scr_channel) begin
                lfsr_state[1] <= lfsr_next;
            end else if (accept && !rs_head && !rs_end) begin
                lfsr_state[0] <= lfsr_next;
            end
        end
    end

    // Segment fields, held from the head beat
    always_ff @(posedge clk_enc or negedge core_rst_n) begin
        if (!core_rst_n) begin
            scr_channel <= 1'b0;
            scr_open <= 1'b0;
            scr_close <= 1'b0;
            scr_mod <= 3'd0;
            scr_tcm <= 1'b0;
        end else begin
            if (accept && rs_head) begin
                scr_channel <= rs_channel;
                scr_open <= rs_open;
                scr_close <= rs_close;
                scr_mod <= rs_mod;
                scr_tcm <= rs_tcm;
            end
        end
    end

    // Output register
    always_ff @(posedge clk_enc or negedge core_rst_n) begin
        if (!core_rst_n) begin
            scr_valid <= 1'b0;
            scr_head <= 1'b0;
            scr_end <= 1'b0;
            scr_data <= 8'd0;
        end else begin
            if (accept) begin
                scr_valid <= 1'b1;
                scr_head <= rs_head;
                scr_end <= rs_end;
                scr_data <= (rs_head || rs_end) ? 8'd0 : scrambled;
            end else if (scr_ready) begin
                scr_valid <= 1'b0;
            end
        end
    end

endmodule
