// ============================================================================
// psw_egress_ring.v  Egress ring of one port, 1K x 144 with SECDED
// ============================================================================
`default_nettype none

module psw_egress_ring (
    input  wire         clk,
    input  wire [2:0]   rst_n,

    // port A, realigner full-word writes
    input  wire         a_we,
    input  wire [9:0]   a_addr,
    input  wire [127:0] a_data,

    // port B, pending writes, reads and scrub write-backs
    input  wire         b_en,
    input  wire         b_we,
    input  wire [9:0]   b_addr,
    input  wire [127:0] b_data,
    output reg  [143:0] b_dout
);

    // two (72,64) codes per word, low half at [71:0]
    wire [143:0] a_code, b_code;

    psw_ecc_enc #(.DW(64)) u_enc_a0 (.data (a_data[63:0]),   .code (a_code[71:0]));
    psw_ecc_enc #(.DW(64)) u_enc_a1 (.data (a_data[127:64]), .code (a_code[143:72]));
    psw_ecc_enc #(.DW(64)) u_enc_b0 (.data (b_data[63:0]),   .code (b_code[71:0]));
    psw_ecc_enc #(.DW(64)) u_enc_b1 (.data (b_data[127:64]), .code (b_code[143:72]));

    // Both ports are registered here, so the block RAMs, which are spread
    // over the die, see no logic on their inputs.
    wire rst_vote;
    psw_vote3 #(.W(1)) u_rst_vote (
        .a (rst_n[0]), .b (rst_n[1]), .c (rst_n[2]), .y (rst_vote));

    reg         a_we_r, b_en_r, b_we_r;
    reg [9:0]   a_addr_r, b_addr_r;
    reg [143:0] a_code_r, b_code_r;
    wire [143:0] b_dout_ram;

    always @(posedge clk or negedge rst_vote)
        if (!rst_vote) begin
            a_we_r <= 1'b0;
            b_en_r <= 1'b0;
            b_we_r <= 1'b0;
        end else begin
            a_we_r <= a_we;
            b_en_r <= b_en;
            b_we_r <= b_we;
        end

    always @(posedge clk) begin
        a_addr_r <= a_addr;
        a_code_r <= a_code;
        b_addr_r <= b_addr;
        b_code_r <= b_code;
    end

    psw_ram_tdp #(.AW(10), .DW(144)) u_ram (
        .clk_a  (clk),
        .en_a   (a_we_r),
        .we_a   (a_we_r),
        .addr_a (a_addr_r),
        .din_a  (a_code_r),
        .dout_a (),
        .clk_b  (clk),
        .en_b   (b_en_r),
        .we_b   (b_we_r),
        .addr_b (b_addr_r),
        .din_b  (b_code_r),
        .dout_b (b_dout_ram));

    // The read word is registered next to the RAM as well, so the route to
    // the shared engine does not follow the RAM's 4.1 ns clock-to-output.
    always @(posedge clk)
        b_dout <= b_dout_ram;

endmodule

`default_nettype wire
