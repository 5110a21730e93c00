// ============================================================================
// psw_ingress_staging.v  Staging RAM, 1K x 144, SECDED and scrub agent
// ============================================================================
`default_nettype none

module psw_ingress_staging (
    input  wire          clk,
    input  wire [2:0]    rst_n,

    // fill writes, port A of each half
    input  wire          wl_valid,
    input  wire [9:0]    wl_addr,
    input  wire [63:0]   wl_data,
    input  wire          wh_valid,
    input  wire [9:0]    wh_addr,
    input  wire [63:0]   wh_data,

    // packer reads, port B; data two cycles after the request
    input  wire          rd_en,
    input  wire [9:0]    rd_addr,
    input  wire          rd_idle,
    output wire          rd_valid,
    output wire [127:0]  rd_data,
    output wire          rd_ded,

    input  wire          scrub_tick,

    output reg           ecc_sec,
    output reg           ecc_ded
);

    localparam DW = 64;
    `include "psw_ecc_func.vh"

    // parity and check bits of a code word, its one flipped bit corrected
    function [7:0] fixed_check;
        input [71:0] code;
        reg   [6:0]  syndrome;
        reg          odd;
        integer      j;
        begin
            odd = ^code;
            for (j = 0; j < 7; j = j + 1)
                syndrome[j] = code[64 + j] ^ (^(code[63:0] & ecc_mask(j)));
            for (j = 0; j < 7; j = j + 1)
                fixed_check[j] = code[64 + j] ^ (odd && syndrome == (7'd1 << j));
            fixed_check[7] = code[71] ^ (odd && syndrome == 7'd0);
        end
    endfunction

    wire rst_ok;
    psw_vote3 #(.W(1)) u_rst_vote (.a(rst_n[0]), .b(rst_n[1]), .c(rst_n[2]), .y(rst_ok));

    // ------------------------------------------------------------------------
    // Scrub agent control, triplicated
    // ------------------------------------------------------------------------
    localparam [2:0] SC_IDLE = 3'd0, SC_READ = 3'd1, SC_WAIT = 3'd2,
                     SC_DECODE = 3'd3, SC_WRITE = 3'd4;

    wire [41:0] scrub_d, scrub_q;   // copy k: [9:0] address, [12:10] phase, [13] abandon
    wire        scrub_ded;          // decoded in SC_DECODE

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_scrub
            wire [9:0] addr    = scrub_q[k*14 +: 10];
            wire [2:0] phase   = scrub_q[k*14+10 +: 3];
            wire       abandon = scrub_q[k*14+13];
            wire       hit     = (wl_valid && wl_addr == addr) || (wh_valid && wh_addr == addr);
            reg  [9:0] addr_d;
            reg  [2:0] phase_d;
            reg        abandon_d;

            always @* begin
                addr_d    = addr;
                phase_d   = phase;
                abandon_d = abandon || hit;
                case (phase)
                    SC_IDLE:
                        if (scrub_tick)
                            phase_d = SC_READ;
                    SC_READ:
                        if (rd_idle && !hit) begin
                            phase_d   = SC_WAIT;
                            abandon_d = 1'b0;
                        end
                    SC_WAIT:
                        phase_d = SC_DECODE;
                    SC_DECODE:
                        if (scrub_ded) begin
                            phase_d = SC_IDLE;
                            addr_d  = addr + 10'd1;
                        end else begin
                            phase_d = SC_WRITE;
                        end
                    SC_WRITE:
                        if (rd_idle) begin
                            phase_d = SC_IDLE;
                            addr_d  = addr + 10'd1;
                        end
                    default:
                        phase_d = SC_IDLE;
                endcase
            end

            assign scrub_d[k*14 +: 14] = {abandon_d, phase_d, addr_d};
        end
    endgenerate

    psw_tmr_reg #(.W(14), .INIT(14'd0), .SHARE(1)) u_scrub (
        .clk (clk), .rst_n (rst_n), .d (scrub_d), .q (scrub_q));

    wire [9:0] scrub_addr    = scrub_q[9:0];
    wire [2:0] scrub_phase   = scrub_q[12:10];
    wire       scrub_abandon = scrub_q[13];
    wire       scrub_hit     = (wl_valid && wl_addr == scrub_addr) ||
                               (wh_valid && wh_addr == scrub_addr);
    // no read of a word that port A writes in the same cycle
    wire       scrub_read    = scrub_phase == SC_READ && rd_idle && !scrub_hit;

    // Write back only if no fill write touched the word from the read up to
    // and including this cycle, so newer frame data is never overwritten.
    wire       scrub_write   = scrub_phase == SC_WRITE && rd_idle &&
                               !scrub_abandon && !scrub_hit;

    // ------------------------------------------------------------------------
    // RAM, one 1K x 72 per half
    // ------------------------------------------------------------------------
    wire [71:0] wl_code, wh_code;
    psw_ecc_enc #(.DW(64)) u_enc_low  (.data (wl_data), .code (wl_code));
    psw_ecc_enc #(.DW(64)) u_enc_high (.data (wh_data), .code (wh_code));

    reg  [143:0] fix_code;          // corrected word for the write-back
    wire [71:0]  out_low, out_high;
    // The agent takes port B only while the packer is idle and cannot start
    // a read, so the address select does not wait for the packer's start.
    wire         scrub_turn = (scrub_phase == SC_READ || scrub_phase == SC_WRITE) && rd_idle;
    wire         en_b       = rd_en || scrub_read || scrub_write;
    wire [9:0]   addr_b     = scrub_turn ? scrub_addr : rd_addr;

    psw_ram_tdp #(.AW(10), .DW(72)) u_ram_low (
        .clk_a (clk), .en_a (wl_valid), .we_a (wl_valid), .addr_a (wl_addr),
        .din_a (wl_code), .dout_a (),
        .clk_b (clk), .en_b (en_b), .we_b (scrub_write), .addr_b (addr_b),
        .din_b (fix_code[71:0]), .dout_b (out_low));

    psw_ram_tdp #(.AW(10), .DW(72)) u_ram_high (
        .clk_a (clk), .en_a (wh_valid), .we_a (wh_valid), .addr_a (wh_addr),
        .din_a (wh_code), .dout_a (),
        .clk_b (clk), .en_b (en_b), .we_b (scrub_write), .addr_b (addr_b),
        .din_b (fix_code[143:72]), .dout_b (out_high));

    // ------------------------------------------------------------------------
    // Read pipeline: RAM output register, then decode
    // ------------------------------------------------------------------------
    reg          read_1, read_2, scrub_1, scrub_2;
    reg  [143:0] out_q;

    always @(posedge clk or negedge rst_ok)
        if (!rst_ok) begin
            read_1  <= 1'b0;
            read_2  <= 1'b0;
            scrub_1 <= 1'b0;
            scrub_2 <= 1'b0;
        end else begin
            read_1  <= rd_en;
            read_2  <= read_1;
            scrub_1 <= scrub_read;
            scrub_2 <= scrub_1;
        end

    always @(posedge clk)
        out_q <= {out_high, out_low};

    wire [63:0] dec_low, dec_high;
    wire        sec_low, sec_high, ded_low, ded_high;
    psw_ecc_dec #(.DW(64)) u_dec_low  (.code (out_q[71:0]),   .data (dec_low),
                                       .sec (sec_low),  .ded (ded_low));
    psw_ecc_dec #(.DW(64)) u_dec_high (.code (out_q[143:72]), .data (dec_high),
                                       .sec (sec_high), .ded (ded_high));

    assign rd_valid  = read_2;
    assign rd_data   = {dec_high, dec_low};
    assign rd_ded    = ded_low || ded_high;
    assign scrub_ded = rd_ded;

    // The write-back is the read code with its one flipped bit corrected,
    // check bits included, so no encoder is needed. A double-bit error is
    // never written back.
    always @(posedge clk)
        if (scrub_phase == SC_DECODE)
            fix_code <= {fixed_check(out_q[143:72]), dec_high, fixed_check(out_q[71:0]), dec_low};

    always @(posedge clk or negedge rst_ok)
        if (!rst_ok) begin
            ecc_sec <= 1'b0;
            ecc_ded <= 1'b0;
        end else begin
            ecc_sec <= (read_2 || scrub_2) && (sec_low || sec_high);
            ecc_ded <= (read_2 || scrub_2) && (ded_low || ded_high);
        end

endmodule

`default_nettype wire
