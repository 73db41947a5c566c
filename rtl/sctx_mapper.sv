// ==========================================================================
// sctx_mapper.sv
// Gray to level mapping and symbol output
// ==========================================================================

module sctx_mapper (
    input  logic       clk_enc,
    input  logic       core_rst_n,

    // Symbol bits from the trellis coder
    input  logic       tcm_valid,
    output logic       tcm_ready,
    input  logic [6:0] tcm_bits,
    input  logic [2:0] tcm_mod,
    input  logic       tcm_has,
    input  logic       tcm_end,

    // Symbol stream towards the framer
    output logic       sym_valid,
    input  logic       sym_ready,
    output logic [7:0] sym_byte,
    output logic       sym_has,
    output logic       sym_end
);

    function automatic logic [3:0] gray_to_level(input logic [3:0] gray);
        return gray ^ (gray >> 1) ^ (gray >> 2) ^ (gray >> 3);
    endfunction

    // Level split, Q takes the lower bits
    logic [2:0] q_width;
    logic [3:0] q_gray;
    logic [3:0] i_gray;
    logic [7:0] mapped;

    always_comb begin
        case (tcm_mod)
            3'd0: q_width = 3'd1;
            3'd1: q_width = 3'd1;
            3'd2: q_width = 3'd2;
            3'd3: q_width = 3'd2;
            default: q_width = 3'd3;
        endcase
    end

    assign q_gray = 4'(tcm_bits & ~(7'h7F << q_width));
    assign i_gray = 4'(tcm_bits >> q_width);
    assign mapped = tcm_has ? {gray_to_level(i_gray), gray_to_level(q_gray)} : 8'd0;

    // Skid pair, so the framer's ready stops here
    logic       skid_valid;
    logic [7:0] skid_byte;
    logic       skid_has;
    logic       skid_end;
    logic       in_take;

    assign tcm_ready = ~skid_valid;
    assign in_take = tcm_valid & tcm_ready;

    always_ff @(posedge clk_enc or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sym_valid <= 1'b0;
            sym_byte <= 8'd0;
            sym_has <= 1'b0;
            sym_end <= 1'b0;
            skid_valid <= 1'b0;
            skid_byte <= 8'd0;
            skid_has <= 1'b0;
            skid_end <= 1'b0;
        end else begin
            if (!sym_valid || sym_ready) begin
                if (skid_valid) begin
                    sym_valid <= 1'b1;
                    sym_byte <= skid_byte;
                    sym_has <= skid_has;
                    sym_end <= skid_end;
                    skid_valid <= 1'b0;
                end else if (in_take) begin
                    sym_valid <= 1'b1;
                    sym_byte <= mapped;
                    sym_has <= tcm_has;
                    sym_end <= tcm_end;
                end else begin
                    sym_valid <= 1'b0;
                end
            end else if (in_take) begin
                skid_valid <= 1'b1;
                skid_byte <= mapped;
                skid_has <= tcm_has;
                skid_end <= tcm_end;
            end
        end
    end

endmodule
