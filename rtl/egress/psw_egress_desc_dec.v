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

    // decoded heads, port p at [p*14], [p*11] and bit p
    output wire [7:0]   loaded,
    output reg  [111:0] head_start,
    output reg  [87:0]  head_len,
    output reg  [7:0]   head_abort,
    output reg  [7:0]   head_ded,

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
    // selected in its slot and decoded in the next cycle, in which its head
    // registers load (loaded).
    wire [8:0] slot_d, slot_q;

    psw_tmr_reg #(.W(3), .SHARE(1)) u_slot (
        .clk (clk), .rst_n (rst_n), .d (slot_d), .q (slot_q));

    wire [2:0] slot     = slot_q[2:0];
    wire [7:0] select   = 8'd1 << slot;
    wire [7:0] decoding = 8'd1 << (slot - 3'd1);

    assign slot_d = {3{slot + 3'd1}};
    assign loaded = decoding;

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

    reg  [35:0] dec_code;
    wire [28:0] data;
    wire        sec, ded;

    always @(posedge clk)
        dec_code <= picked;

    psw_ecc_dec #(.DW(29)) u_dec (
        .code (dec_code), .data (data), .sec (sec), .ded (ded));

    integer p;
    always @(posedge clk)
        for (p = 0; p < 8; p = p + 1)
            if (decoding[p]) begin
                head_start[p*14 +: 14] <= data[13:0];
                head_len[p*11 +: 11]   <= data[24:14];
                head_abort[p]          <= data[25];
                head_ded[p]            <= ded;
            end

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
