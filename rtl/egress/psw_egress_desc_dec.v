// ============================================================================
// psw_egress_desc_dec.v  Descriptor decoder shared by the eight ports
// ============================================================================
`default_nettype none

module psw_egress_desc_dec (
    input  wire         clk,
    input  wire [2:0]   rst_n,

    // registered descriptor RAM words, port p at [p*36]
    input  wire [287:0] code,
    input  wire [7:0]   fresh,

    // heads with the reader's frame set-up, port p at [p*54]
    output wire [7:0]   loaded,
    output wire [431:0] head,

    output reg  [7:0]   ecc_sec,
    output reg  [7:0]   ecc_ded
);

    wire rst_vote;
    psw_vote3 #(.W(1)) u_rst_vote (
        .a (rst_n[0]), .b (rst_n[1]), .c (rst_n[2]), .y (rst_vote));

    // ------------------------------------------------------------------------
    // Port slot
    // ------------------------------------------------------------------------

    // The ports take the decoder in turn, one cycle each. A port's word is
    // selected in its slot, decoded in the next cycle and turned into the
    // reader's set-up in the cycle after, in which its head registers load
    // (loaded).
    wire [8:0] slot_d, slot_q;

    psw_tmr_reg #(.W(3), .SHARE(1)) u_slot (
        .clk (clk), .rst_n (rst_n), .d (slot_d), .q (slot_q));

    wire [2:0] slot     = slot_q[2:0];
    wire [7:0] select   = 8'd1 << slot;
    wire [7:0] decoding = 8'd1 << (slot - 3'd1);
    wire [7:0] storing  = 8'd1 << (slot - 3'd2);

    assign slot_d = {3{slot + 3'd1}};
    assign loaded = storing;

    // ------------------------------------------------------------------------
    // Select and decode
    // ------------------------------------------------------------------------

    (* keep *) wire [143:0] pair;
    wire [35:0] picked;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_pair
            assign pair[q*36 +: 36] = (code[(2*q)*36 +: 36] & {36{select[2*q]}}) |
                                      (code[(2*q+1)*36 +: 36] & {36{select[2*q+1]}});
        end
    endgenerate

    assign picked = pair[0 +: 36] | pair[36 +: 36] | pair[72 +: 36] | pair[108 +: 36];

    // The picked word and the decoded fields are triplicated, because a
    // flip in a single register here would load into all three head copies
    // with no check left to find it.
    wire [3*36-1:0] code_q;
    wire [3*27-1:0] field_q;
    wire [35:0]     dec_code = code_q[0 +: 36];
    wire [28:0]     data;
    wire            sec, ded;

    psw_tmr_reg #(.W(36), .SHARE(1)) u_code (
        .clk (clk), .rst_n (rst_n), .d ({3{picked}}), .q (code_q));

    psw_ecc_dec #(.DW(29)) u_dec (
        .code (dec_code), .data (data), .sec (sec), .ded (ded));

    psw_tmr_reg #(.W(27), .SHARE(1)) u_field (
        .clk (clk), .rst_n (rst_n), .d ({3{ded, data[25:0]}}), .q (field_q));

    wire [13:0] start = field_q[13:0];
    wire [10:0] len   = field_q[24:14];
    wire        abort = field_q[25];
    wire        bad   = field_q[26];

    // ------------------------------------------------------------------------
    // Frame set-up
    // ------------------------------------------------------------------------

    // A word is delivered rotated down by its rotation, so that every chunk
    // of three bytes that starts in it begins at byte 0, 3, 6, 9, 12 or 15.
    // The first chunk of a word starts at (payload start - word) mod 3.
    function [1:0] rot_first;
        input [3:0] offset;
        case (offset)
            4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: rot_first = 2'd2;
            4'd1, 4'd4, 4'd7, 4'd10, 4'd13:       rot_first = 2'd0;
            default:                              rot_first = 2'd1;
        endcase
    endfunction

    function [2:0] idx_first;
        input [3:0] offset;
        case ({~offset[3], offset[2:0]})
            4'd0, 4'd1, 4'd2:    idx_first = 3'd0;
            4'd3, 4'd4, 4'd5:    idx_first = 3'd1;
            4'd6, 4'd7, 4'd8:    idx_first = 3'd2;
            4'd9, 4'd10, 4'd11:  idx_first = 3'd3;
            4'd12, 4'd13, 4'd14: idx_first = 3'd4;
            default:             idx_first = 3'd5;
        endcase
    endfunction

    wire [11:0] span_bytes = {8'd0, start[3:0]} + {1'b0, len} + 12'd7;
    wire [3:0]  end_byte   = start[3:0] + len[3:0] + 4'd7;
    wire [10:0] rel_bytes  = len + 11'd8;
    wire [6:0]  words      = span_bytes[10:4] + 7'd1;

    wire [53:0] setup = {start[2:0], abort, bad, rel_bytes, start[13:4], words, span_bytes[10:4] != 7'h7f,
                         rot_first(start[3:0]), idx_first(start[3:0]), start[3], len,
                         len[10:2] != 9'd0, len != 11'd0, end_byte != 4'd15};

    // The head feeds the reader's frame state and its ring space release,
    // so it is triplicated like that state, not kept as a data register.
    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_head
            wire [3*54-1:0] head_q;
            wire [53:0]     head_next = storing[p] ? setup : head_q[0 +: 54];

            psw_tmr_reg #(.W(54), .SHARE(1)) u_head (
                .clk (clk), .rst_n (rst_n), .d ({3{head_next}}), .q (head_q));

            assign head[p*54 +: 54] = head_q[0 +: 54];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // ECC events, one per read
    // ------------------------------------------------------------------------

    // A word is reported in the first slot of its port after it was read.
    reg [7:0] unreported;
    reg       dec_fresh;

    always @(posedge clk or negedge rst_vote)
        if (!rst_vote) begin
            unreported <= 8'd0;
            dec_fresh  <= 1'b0;
            ecc_sec    <= 8'd0;
            ecc_ded    <= 8'd0;
        end else begin
            unreported <= (unreported | fresh) & ~select;
            dec_fresh  <= ((unreported | fresh) & select) != 8'd0;
            ecc_sec    <= (dec_fresh && sec) ? decoding : 8'd0;
            ecc_ded    <= (dec_fresh && ded) ? decoding : 8'd0;
        end

endmodule

`default_nettype wire
