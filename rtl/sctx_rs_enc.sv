// ==========================================================================
// sctx_rs_enc.sv
// Byte-serial Reed-Solomon encoder, two channel contexts
// ==========================================================================

module sctx_rs_enc (
    input  logic             clk_enc,
    input  logic             core_rst_n,

    // Profiles
    input  logic [7:0][2:0]  cfg_prof_mod,
    input  logic [7:0]       cfg_prof_tcm,
    input  logic [7:0][4:0]  cfg_prof_t,
    input  logic [7:0][7:0]  cfg_prof_kbytes,
    input  logic [7:0][14:0] cfg_prof_seed,

    // Byte feed from the ingress
    input  logic             feed_valid,
    output logic             feed_ready,
    input  logic             feed_last,
    input  logic [7:0]       feed_data,
    input  logic             feed_channel,
    input  logic             feed_open,
    input  logic             feed_close,
    input  logic [2:0]       feed_profile,

    // Coded bytes towards the scrambler
    output logic             rs_valid,
    input  logic             rs_ready,
    output logic             rs_head,
    output logic             rs_end,
    output logic [7:0]       rs_data,
    output logic             rs_channel,
    output logic             rs_open,
    output logic             rs_close,
    output logic [2:0]       rs_mod,
    output logic             rs_tcm,
    output logic [14:0]      rs_seed
);

    typedef enum logic [2:0] {
        WAIT_HEAD,
        BUILD,
        DATA,
        UPDATE,
        FINISH,
        PARITY,
        SEND_END
    } encode_state_t;

    function automatic logic [7:0] gf_double(input logic [7:0] value);
        return {value[6:0], 1'b0} ^ ({8{value[7]}} & 8'h1D);
    endfunction

    function automatic logic [7:0] alpha_to(input int exponent);
        logic [7:0] power;
        power = 8'd1;
        for (int e = 0; e < exponent; e++) begin
            power = gf_double(power);
        end
        return power;
    endfunction

    // Operand bits that feed bit j of operand * alpha^k
    function automatic logic [7:0] scale_mask(input int k, input int j);
        logic [7:0] power;
        logic [7:0] mask;
        power = alpha_to(k);
        for (int m = 0; m < 8; m++) begin
            mask[m] = power[j % 8];
            power = gf_double(power);
        end
        return mask;
    endfunction

    encode_state_t state;
    encode_state_t state_next;

    // Segment parameters
    logic        seg_channel;
    logic        seg_open;
    logic        seg_close;
    logic        seg_empty;
    logic [2:0]  seg_mod;
    logic        seg_tcm;
    logic [14:0] seg_seed;
    logic [4:0]  seg_t;
    logic [7:0]  seg_kbytes;
    logic [5:0]  parity_length;

    assign parity_length = {seg_t, 1'b0};
    assign rs_channel = seg_channel;
    assign rs_open = seg_open;
    assign rs_close = seg_close;
    assign rs_mod = seg_mod;
    assign rs_tcm = seg_tcm;
    assign rs_seed = seg_seed;

    // Channel contexts
    // The channel being encoded always sits in the active bank and the other
    // one in the standby bank, so the feedback tap has no channel
    // multiplexer. The parity register is top-aligned, r[2T-1] in entry 31,
    // and the entries below r[0] stay zero.
    logic [31:0][7:0] parity_active;
    logic [31:0][7:0] parity_standby;
    logic [7:0]       position_active;
    logic [7:0]       position_standby;
    logic             active_channel;
    logic             swap;

    // Generator polynomial, top-aligned with the leading 1 implied
    logic [31:0][7:0] generator;
    logic [5:0]       step_count;
    logic             byte_full;
    logic             byte_last;
    logic             parity_then_finish;

    // Handshakes
    logic emit_free;
    logic head_accept;
    logic data_accept;
    logic parity_emit;
    logic end_emit;
    logic codeword_full;
    logic step_last;

    assign feed_ready = emit_free && ((state == WAIT_HEAD) || (state == DATA));
    assign head_accept = feed_valid && feed_ready && (state == WAIT_HEAD);
    assign data_accept = feed_valid && feed_ready && (state == DATA);
    assign parity_emit = emit_free && (state == PARITY);
    assign end_emit = emit_free && (state == SEND_END);
    assign swap = head_accept && (feed_channel != active_channel);
    assign codeword_full = ({1'b0, position_active} + 9'd1 == {1'b0, seg_kbytes});
    assign step_last = (step_count == parity_length - 6'd1);

    // Scaled operand
    // A data byte takes two cycles: the feedback is formed and scaled by
    // alpha^0 to alpha^7 into this register, then the parity register is
    // updated. The parity loop is then one multiply and one XOR per cycle.
    // During the build the register walks through the powers of alpha, and
    // it holds zero otherwise, so a parity shift adds nothing.
    logic [7:0]       feedback;
    logic [7:0][7:0]  feedback_scaled;
    logic [7:0][7:0]  operand_scaled;

    assign feedback = feed_data ^ parity_active[31];

    for (genvar k = 0; k < 8; k++) begin : g_scale
        for (genvar j = 0; j < 8; j++) begin : g_bit
            assign feedback_scaled[k][j] = ^(feedback & scale_mask(k, j));
        end
    end

    always_ff @(posedge clk_enc or negedge core_rst_n) begin
        if (!core_rst_n) begin
            operand_scaled <= '0;
        end else begin
            if (head_accept) begin
                operand_scaled <= {8'h80, 8'h40, 8'h20, 8'h10, 8'h08, 8'h04, 8'h02, 8'h01};
            end else if (state == BUILD) begin
                operand_scaled <= {gf_double(operand_scaled[7]), operand_scaled[7:1]};
            end else if (data_accept) begin
                operand_scaled <= feedback_scaled;
            end else begin
                operand_scaled <= '0;
            end
        end
    end

    // Multipliers
    logic [7:0][7:0]  operand_column;
    logic [31:0][7:0] product;
    logic [31:0][7:0] parity_shifted;
    logic [31:0][7:0] generator_stepped;

    for (genvar j = 0; j < 8; j++) begin : g_column
        for (genvar k = 0; k < 8; k++) begin : g_term
            assign operand_column[j][k] = operand_scaled[k][j];
        end
    end

    for (genvar i = 0; i < 32; i++) begin : g_multiplier
        for (genvar j = 0; j < 8; j++) begin : g_bit
            assign product[i][j] = ^(generator[i] & operand_column[j]);
        end
    end

    assign parity_shifted[0] = product[0];
    assign generator_stepped[31] = generator[31] ^ operand_scaled[0];

    for (genvar i = 1; i < 32; i++) begin : g_shift
        assign parity_shifted[i] = parity_active[i - 1] ^ product[i];
        assign generator_stepped[i - 1] = generator[i - 1] ^ product[i];
    end

    // Parity banks
    // The parity banks are swapped or cleared in the cycle after the head,
    // from registered flags, to keep the head handshake off their enables.
    // The first parity update comes two cycles after the head at the
    // earliest. The positions are needed at once and follow the head.
    logic bank_swap;
    logic bank_clear;

    always_ff @(posedge clk_enc or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bank_swap <= 1'b0;
            bank_clear <= 1'b0;
            parity_active <= '0;
            parity_standby <= '0;
        end else begin
            bank_swap <= swap;
            bank_clear <= head_accept & feed_open;
            if (bank_swap) begin
                parity_standby <= parity_active;
            end
            if (bank_clear) begin
                parity_active <= '0;
            end else if (bank_swap) begin
                parity_active <= parity_standby;
            end else if ((state == UPDATE) || parity_emit) begin
                parity_active <= parity_shifted;
            end
        end
    end

    always_ff @(posedge clk_enc or negedge core_rst_n) begin
        if (!core_rst_n) begin
            position_active <= 8'd0;
            position_standby <= 8'd0;
            active_channel <= 1'b0;
        end else begin
            if (head_accept) begin
                active_channel <= feed_channel;
                if (swap) begin
                    position_standby <= position_active;
                end
                if (feed_open) begin
                    position_active <= 8'd0;
                end else if (swap) begin
                    position_active <= position_standby;
                end
            end else if (data_accept) begin
                position_active <= codeword_full ? 8'd0 : position_active + 8'd1;
            end else if ((state == FINISH) && seg_close) begin
                position_active <= 8'd0;
            end
        end
    end

    // Generator build, one root per cycle
    // Cleared while waiting for a head, so the build starts from zero.
    always_ff @(posedge clk_enc or negedge core_rst_n) begin
        if (!core_rst_n) begin
            generator <= '0;
        end else begin
            if (state == WAIT_HEAD) begin
                generator <= '0;
            end else if (state == BUILD) begin
                generator <= generator_stepped;
            end
        end
    end

    // Sequencer
    always_comb begin
        state_next = state;
        case (state)
            WAIT_HEAD: begin
                if (head_accept) begin
                    if (cfg_prof_t[feed_profile] != 5'd0) begin
                        state_next = BUILD;
                    end else if (feed_last) begin
                        state_next = FINISH;
                    end else begin
                        state_next = DATA;
                    end
                end
            end

            BUILD: begin
                if (step_last && seg_empty) begin
                    state_next = FINISH;
                end else if (step_last) begin
                    state_next = DATA;
                end
            end

            DATA: begin
                if (data_accept) begin
                    state_next = UPDATE;
                end
            end

            UPDATE: begin
                if (byte_full && (seg_t != 5'd0)) begin
                    state_next = PARITY;
                end else if (byte_last) begin
                    state_next = FINISH;
                end else begin
                    state_next = DATA;
                end
            end

            // Shortened last codeword
            FINISH: begin
                state_next = SEND_END;
                if (seg_close && (position_active != 8'd0) && (seg_t != 5'd0)) begin
                    state_next = PARITY;
                end
            end

            PARITY: begin
                if (parity_emit && step_last && parity_then_finish) begin
                    state_next = FINISH;
                end else if (parity_emit && step_last) begin
                    state_next = DATA;
                end
            end

            SEND_END: begin
                if (end_emit) begin
                    state_next = WAIT_HEAD;
                end
            end

            default: begin
                state_next = WAIT_HEAD;
            end
        endcase
    end

    always_ff @(posedge clk_enc or negedge core_rst_n) begin
        if (!core_rst_n) begin
            state <= WAIT_HEAD;
            step_count <= 6'd0;
            byte_full <= 1'b0;
            byte_last <= 1'b0;
            parity_then_finish <= 1'b0;
        end else begin
            state <= state_next;

            if ((state == BUILD) || parity_emit) begin
                step_count <= step_last ? 6'd0 : step_count + 6'd1;
            end

            if (data_accept) begin
                byte_full <= codeword_full;
                byte_last <= feed_last;
                parity_then_finish <= feed_last;
            end else if (state == FINISH) begin
                parity_then_finish <= 1'b1;
            end
        end
    end

    // Segment parameters, read from the profile at the head
    always_ff @(posedge clk_enc or negedge core_rst_n) begin
        if (!core_rst_n) begin
            seg_channel <= 1'b0;
            seg_open <= 1'b0;
            seg_close <= 1'b0;
            seg_empty <= 1'b0;
            seg_mod <= 3'd0;
            seg_tcm <= 1'b0;
            seg_seed <= 15'd0;
            seg_t <= 5'd0;
            seg_kbytes <= 8'd0;
        end else begin
            if (head_accept) begin
                seg_channel <= feed_channel;
                seg_open <= feed_open;
                seg_close <= feed_close;
                seg_empty <= feed_last;
                seg_mod <= cfg_prof_mod[feed_profile];
                seg_tcm <= cfg_prof_tcm[feed_profile];
                seg_seed <= cfg_prof_seed[feed_profile];
                seg_t <= cfg_prof_t[feed_profile];
                seg_kbytes <= cfg_prof_kbytes[feed_profile];
            end
        end
    end

    // Output register and skid
    // The skid keeps the downstream ready off the bank enables. A head beat
    // always leaves before the next head is taken, because the end beat lies
    // between them, so the head fields can come straight from the segment
    // registers.
    logic       out_load;
    logic       out_head;
    logic       out_end;
    logic [7:0] out_data;
    logic       skid_valid;
    logic       skid_head;
    logic       skid_end;
    logic [7:0] skid_data;

    assign emit_free = ~skid_valid;
    assign out_load = head_accept | data_accept | parity_emit | end_emit;
    assign out_head = head_accept;
    assign out_end = end_emit;

    always_comb begin
        if (data_accept) begin
            out_data = feed_data;
        end else if (parity_emit) begin
            out_data = parity_active[31];
        end else begin
            out_data = 8'd0;
        end
    end

    always_ff @(posedge clk_enc or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rs_valid <= 1'b0;
            rs_head <= 1'b0;
            rs_end <= 1'b0;
            rs_data <= 8'd0;
            skid_valid <= 1'b0;
            skid_head <= 1'b0;
            skid_end <= 1'b0;
            skid_data <= 8'd0;
        end else begin
            if (!rs_valid || rs_ready) begin
                if (skid_valid) begin
                    rs_valid <= 1'b1;
                    rs_head <= skid_head;
                    rs_end <= skid_end;
                    rs_data <= skid_data;
                    skid_valid <= 1'b0;
                end else if (out_load) begin
                    rs_valid <= 1'b1;
                    rs_head <= out_head;
                    rs_end <= out_end;
                    rs_data <= out_data;
                end else begin
                    rs_valid <= 1'b0;
                end
            end else if (out_load) begin
                skid_valid <= 1'b1;
                skid_head <= out_head;
                skid_end <= out_end;
                skid_data <= out_data;
            end
        end
    end

endmodule
