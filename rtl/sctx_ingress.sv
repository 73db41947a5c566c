// ==========================================================================
// sctx_ingress.sv
// MAC stream skid buffer and segment parser
// ==========================================================================

module sctx_ingress (
    input  logic        clk_core,
    input  logic        core_rst_n,

    // MAC stream
    input  logic [31:0] mac_tdata,
    input  logic        mac_tuser,
    input  logic        mac_tlast,
    input  logic        mac_tvalid,
    output logic        mac_tready,

    // Descriptor towards the framer
    output logic        desc_valid,
    output logic [15:0] desc_frame,
    output logic        desc_channel,
    output logic        desc_open,
    output logic        desc_close,
    output logic [2:0]  desc_profile,
    output logic [11:0] desc_bytes,
    output logic [6:0]  desc_count,
    output logic [5:0]  desc_first,
    input  logic        desc_take,
    input  logic        desc_drop,

    // Byte feed into the encoder
    output logic        feed_valid,
    input  logic        feed_ready,
    output logic        feed_last,
    output logic [7:0]  feed_data,
    output logic        feed_channel,
    output logic        feed_open,
    output logic        feed_close,
    output logic [2:0]  feed_profile,

    // Symbol stream, observed for end beats
    input  logic        sym_valid,
    input  logic        sym_ready,
    input  logic        sym_end,

    // Encoder clock gate
    output logic        enc_request,
    output logic        enc_grant,

    output logic        framing_error
);

    typedef enum logic [2:0] {
        PARSE_WORD0,
        PARSE_WORD1,
        OFFER,
        FEED_HEAD,
        FEED_BYTES,
        SKIP_WORDS
    } parse_state_t;

    // Skid buffer
    logic [3:0][33:0] skid_word;
    logic [1:0]       write_pointer;
    logic [1:0]       read_pointer;
    logic [2:0]       skid_count;
    logic [2:0]       skid_count_next;
    logic             push;
    logic             pop;
    logic             head_valid;
    logic [33:0]      head_word;
    logic             head_user;
    logic             head_last;
    logic [31:0]      head_data;

    assign push = mac_tvalid & mac_tready;
    assign head_valid = (skid_count != 3'd0);
    assign head_user = head_word[33];
    assign head_last = head_word[32];
    assign head_data = head_word[31:0];

    always_comb begin
        case (read_pointer)
            2'd0: head_word = skid_word[0];
            2'd1: head_word = skid_word[1];
            2'd2: head_word = skid_word[2];
            default: head_word = skid_word[3];
        endcase
    end

    assign skid_count_next = skid_count + {2'b00, push} - {2'b00, pop};

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            skid_word <= '0;
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
            skid_count <= 3'd0;
            mac_tready <= 1'b0;
        end else begin
            if (push) begin
                case (write_pointer)
                    2'd0: skid_word[0] <= {mac_tuser, mac_tlast, mac_tdata};
                    2'd1: skid_word[1] <= {mac_tuser, mac_tlast, mac_tdata};
                    2'd2: skid_word[2] <= {mac_tuser, mac_tlast, mac_tdata};
                    default: skid_word[3] <= {mac_tuser, mac_tlast, mac_tdata};
                endcase
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
            skid_count <= skid_count_next;
            mac_tready <= (skid_count_next != 3'd4);
        end
    end

    // Parser state
    parse_state_t state;
    logic         synced;
    logic [11:0]  bytes_left;
    logic [1:0]   byte_index;
    logic [3:0]   inflight;
    logic         take_event;
    logic         drop_event;
    logic         end_event;

    assign desc_valid = (state == OFFER) && (inflight != 4'hF);
    assign take_event = desc_valid & desc_take;
    assign drop_event = desc_valid & desc_drop & ~desc_take;
    assign end_event = sym_valid & sym_ready & sym_end;

    // Gate warm-up
    // Bytes are offered only after the request has been high for four
    // cycles, the grant-to-clock bound, so the gated side never misses one.
    logic [2:0] warm_count;
    logic       warm;

    assign enc_request = take_event | (inflight != 4'd0);
    assign enc_grant = take_event;
    assign warm = (warm_count == 3'd4);

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            warm_count <= 3'd0;
            inflight <= 4'd0;
        end else begin
            if (!enc_request) begin
                warm_count <= 3'd0;
            end else if (!warm) begin
                warm_count <= warm_count + 3'd1;
            end
            inflight <= inflight + {3'b000, take_event} - {3'b000, end_event};
        end
    end

    // Feed register
    logic feed_valid_q;
    logic feed_free;
    logic load_head;
    logic load_byte;
    logic [7:0] head_byte;

    assign feed_valid = feed_valid_q & warm;
    assign feed_free = ~feed_valid_q | (feed_valid & feed_ready);
    assign load_head = (state == FEED_HEAD) && feed_free;
    assign load_byte = (state == FEED_BYTES) && head_valid && feed_free;

    always_comb begin
        case (byte_index)
            2'd0: head_byte = head_data[31:24];
            2'd1: head_byte = head_data[23:16];
            2'd2: head_byte = head_data[15:8];
            default: head_byte = head_data[7:0];
        endcase
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            feed_valid_q <= 1'b0;
            feed_last <= 1'b0;
            feed_data <= 8'd0;
            feed_channel <= 1'b0;
            feed_open <= 1'b0;
            feed_close <= 1'b0;
            feed_profile <= 3'd0;
        end else begin
            if (load_head) begin
                feed_valid_q <= 1'b1;
                feed_last <= (bytes_left == 12'd0);
                feed_data <= 8'd0;
                feed_channel <= desc_channel;
                feed_open <= desc_open;
                feed_close <= desc_close;
                feed_profile <= desc_profile;
            end else if (load_byte) begin
                feed_valid_q <= 1'b1;
                feed_last <= (bytes_left == 12'd1);
                feed_data <= head_byte;
            end else if (feed_free) begin
                feed_valid_q <= 1'b0;
            end
        end
    end

    // Word consumption and framing check
    logic word_checked;
    logic expect_user;
    logic expect_last;
    logic word_first;

    assign word_first = synced | head_user;

    always_comb begin
        pop = 1'b0;
        word_checked = 1'b0;
        expect_user = 1'b0;
        expect_last = 1'b0;
        case (state)
            PARSE_WORD0: begin
                pop = head_valid;
                word_checked = head_valid & word_first;
                expect_user = 1'b1;
            end
            PARSE_WORD1: begin
                pop = head_valid;
                word_checked = head_valid;
                expect_last = (head_data[31:20] == 12'd0);
            end
            FEED_BYTES: begin
                pop = load_byte && ((byte_index == 2'd3) || (bytes_left == 12'd1));
                word_checked = pop;
                expect_last = (bytes_left == 12'd1);
            end
            SKIP_WORDS: begin
                pop = head_valid;
                word_checked = head_valid;
                expect_last = (bytes_left <= 12'd4);
            end
            default: begin
                pop = 1'b0;
            end
        endcase
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            framing_error <= 1'b0;
        end else begin
            framing_error <= word_checked & ((head_user != expect_user) | (head_last != expect_last));
        end
    end

    // Parser
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            state <= PARSE_WORD0;
            synced <= 1'b0;
            bytes_left <= 12'd0;
            byte_index <= 2'd0;
            desc_frame <= 16'd0;
            desc_channel <= 1'b0;
            desc_open <= 1'b0;
            desc_close <= 1'b0;
            desc_profile <= 3'd0;
            desc_bytes <= 12'd0;
            desc_count <= 7'd0;
            desc_first <= 6'd0;
        end else begin
            case (state)
                PARSE_WORD0: begin
                    if (head_valid && word_first) begin
                        synced <= 1'b1;
                        desc_frame <= head_data[31:16];
                        desc_channel <= head_data[15];
                        desc_open <= head_data[14];
                        desc_close <= head_data[13];
                        desc_profile <= head_data[12:10];
                        state <= PARSE_WORD1;
                    end
                end

                PARSE_WORD1: begin
                    if (head_valid) begin
                        desc_bytes <= head_data[31:20];
                        desc_count <= head_data[12:6];
                        desc_first <= head_data[5:0];
                        state <= OFFER;
                    end
                end

                OFFER: begin
                    bytes_left <= desc_bytes;
                    byte_index <= 2'd0;
                    if (take_event) begin
                        state <= FEED_HEAD;
                    end else if (drop_event && (desc_bytes == 12'd0)) begin
                        state <= PARSE_WORD0;
                    end else if (drop_event) begin
                        state <= SKIP_WORDS;
                    end
                end

                FEED_HEAD: begin
                    if (load_head && (bytes_left == 12'd0)) begin
                        state <= PARSE_WORD0;
                    end else if (load_head) begin
                        state <= FEED_BYTES;
                    end
                end

                FEED_BYTES: begin
                    if (load_byte) begin
                        bytes_left <= bytes_left - 12'd1;
                        byte_index <= byte_index + 2'd1;
                        if (bytes_left == 12'd1) begin
                            state <= PARSE_WORD0;
                        end
                    end
                end

                SKIP_WORDS: begin
                    if (head_valid) begin
                        if (bytes_left <= 12'd4) begin
                            bytes_left <= 12'd0;
                            state <= PARSE_WORD0;
                        end else begin
                            bytes_left <= bytes_left - 12'd4;
                        end
                    end
                end

                default: begin
                    state <= PARSE_WORD0;
                end
            endcase
        end
    end

endmodule
