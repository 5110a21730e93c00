// ============================================================================
// psw_egress_desc.v  Descriptor FIFO of one port, 512 x 36 RAM
// ============================================================================
`default_nettype none

module psw_egress_desc (
    input  wire        clk,
    input  wire [2:0]  rst_n,

    // from the realigner
    input  wire        push,
    input  wire [13:0] push_start,
    input  wire [10:0] push_len,
    input  wire        push_abort,

    // to the transmit reader, copy k at bit k; an idle reader takes the
    // head whenever the list is not empty, decided here so that no path
    // runs to the reader and back in one cycle
    output wire [2:0]  ready,
    input  wire [2:0]  idle,

    // stream byte after the last frame pushed, copy k at [k*14]
    output wire [41:0] tail,

    // raw head word to the shared decoder
    output reg  [35:0] code,
    output wire        fresh
);

    wire rst_vote;
    psw_vote3 #(.W(1)) u_rst_vote (
        .a (rst_n[0]), .b (rst_n[1]), .c (rst_n[2]), .y (rst_vote));

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    // List 0 holds addresses 0 to 255. The second list of the VLAN release
    // takes 256 to 511 of the same RAM. A ring holds at most 227 frames, so
    // 8-bit pointers never see a full list.
    wire [3*8-1:0] wr_d, wr_q, rd_d, rd_q;

    psw_tmr_reg #(.W(8), .SHARE(1)) u_wr (.clk (clk), .rst_n (rst_n), .d (wr_d), .q (wr_q));
    psw_tmr_reg #(.W(8), .SHARE(1)) u_rd (.clk (clk), .rst_n (rst_n), .d (rd_d), .q (rd_q));

    // The tail changes in the same cycle as the write pointer, so a reader
    // that finds the list empty finds the end of the last frame in it.
    wire [3*14-1:0] tail_d;

    psw_tmr_reg #(.W(14), .SHARE(1)) u_tail (.clk (clk), .rst_n (rst_n), .d (tail_d), .q (tail));

    // The not-empty flag is a register made from the pointers and the next
    // push and pop, because the reader's idle return and skip logic sit
    // across the die and a pointer compare ahead of that route was the
    // unit's worst path. A push never fills the list, and a pop leaves one
    // entry behind unless exactly one was left.
    wire [2:0] ready_d;

    psw_tmr_reg #(.W(1), .SHARE(1)) u_ready (.clk (clk), .rst_n (rst_n), .d (ready_d), .q (ready));

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_copy
            wire [7:0] wr       = wr_q[k*8 +: 8];
            wire [7:0] rd       = rd_q[k*8 +: 8];
            wire       pop      = idle[k] && ready[k];
            wire       one_left = wr == rd + 8'd1;

            assign tail_d[k*14 +: 14] = push ? push_start + {3'd0, push_len} + 14'd8 : tail[k*14 +: 14];
            assign wr_d[k*8 +: 8]     = wr + {7'd0, push};
            assign rd_d[k*8 +: 8]     = rd + {7'd0, pop};
            assign ready_d[k]         = push || (pop ? !one_left : wr != rd);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // RAM and code
    // ------------------------------------------------------------------------

    wire [35:0] wcode, rcode;

    psw_ecc_enc #(.DW(29)) u_enc (
        .data ({3'd0, push_abort, push_len, push_start}), .code (wcode));

    psw_ram_sdp #(.AW(9), .DW(36)) u_ram (
        .wclk  (clk),
        .we    (push),
        .waddr ({1'b0, wr_q[7:0]}),
        .wdata (wcode),
        .rclk  (clk),
        .re    (1'b1),
        .raddr ({1'b0, rd_q[7:0]}),
        .rdata (rcode));

    // The RAM reads the head address in every cycle, so the pop reaches
    // only the pointer and read_done, not the RAM's enable, which may sit
    // across the die. The word is registered next to the RAM in the cycle
    // after the pop, because the RAM's clock-to-output alone takes half a
    // cycle, and it is new (fresh) two cycles after the pop. An empty list
    // reads the word being written, which is never taken. The load flag is
    // triplicated, because a lost load would hand the previous descriptor
    // to the reader again with a good code.
    wire [5:0] read_d, read_q;
    wire       read_done = read_q[0];

    psw_tmr_reg #(.W(2), .SHARE(1)) u_read (.clk (clk), .rst_n (rst_n), .d (read_d), .q (read_q));

    assign read_d = {3{read_done, idle[0] && ready[0]}};

    always @(posedge clk)
        if (read_done)
            code <= rcode;

    assign fresh = read_q[1];

`ifndef SYNTHESIS
    always @(posedge clk)
        if (rst_vote && push && wr_q[7:0] + 8'd1 == rd_q[7:0])
            $display("ERROR: %m: descriptor FIFO overflow at %0t", $time);

    always @(posedge clk)
        if (rst_vote && ready[0] != (wr_q[7:0] != rd_q[7:0]))
            $display("ERROR: %m: not-empty flag differs from the pointers at %0t", $time);
`endif

endmodule

`default_nettype wire
