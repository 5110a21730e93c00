// ============================================================================
// psw_afifo.v  Asynchronous FIFO, SECDED words, triplicated Gray pointers
// ============================================================================
`default_nettype none

module psw_afifo #(
    parameter DW   = 28,
    parameter AW   = 9,
    parameter MARK  = 0,
    parameter SPLIT = 0
) (
    input  wire          wclk,
    input  wire [2:0]    wrst_n,
    input  wire          w_hold,
    input  wire          w_valid,
    input  wire [DW-1:0] w_data,
    input  wire          w_mark,
    output wire          w_ready,
    output wire          w_run,

    input  wire          rclk,
    input  wire [2:0]    rrst_n,
    input  wire          r_hold,
    output wire          r_valid,
    output wire [DW-1:0] r_data,
    output wire          r_bad,
    input  wire          r_pop,
    output wire          r_run,
    output reg  [AW:0]   r_fill,
    output reg           r_mark_ahead,
    output reg           r_sec,
    output reg           r_ded
);

    localparam PW = AW + 1;
    localparam R  = (DW <= 4) ? 3 : (DW <= 11) ? 4 : (DW <= 26) ? 5 :
                    (DW <= 57) ? 6 : (DW <= 120) ? 7 : (DW <= 247) ? 8 : 9;
    localparam CW = DW + R + 1;

    // words crossing into the read clock: {req, mark pointer, write pointer}
    localparam XW = 2 * PW + 1;

    localparam [PW-1:0] ZERO = {PW{1'b0}};
    localparam [PW-1:0] HALF = {1'b1, {PW-1{1'b0}}};

    function [PW-1:0] to_gray;
        input [PW-1:0] b;
        to_gray = b ^ (b >> 1);
    endfunction

    function [PW-1:0] to_bin;
        input [PW-1:0] g;
        integer i;
        begin
            to_bin[PW-1] = g[PW-1];
            for (i = PW - 2; i >= 0; i = i - 1)
                to_bin[i] = to_bin[i+1] ^ g[i];
        end
    endfunction

    // One less, written as logic. As a subtraction it became a carry chain
    // behind the Gray conversion, the deepest cone of the FIFO.
    function [PW-1:0] less_one;
        input [PW-1:0] b;
        integer i;
        reg     zero;
        begin
            zero = 1'b1;
            for (i = 0; i < PW; i = i + 1) begin
                less_one[i] = b[i] ^ zero;
                zero        = zero && !b[i];
            end
        end
    endfunction

    // ========================================================================
    // Handshake between the sides
    // ========================================================================
    // The write side raises req and the read side answers with its run flag
    // (ack). The read side enters run when it sees req with the write
    // pointer at zero, and the write side when it sees ack with the read
    // pointer at zero. The write pointers have no reset and are cleared only
    // after the write side has seen ack low, so the read side never sees them
    // jump while it runs. The read pointer may jump under reset, which at
    // worst lets the write side store a word or two that are discarded. Each
    // side waits three cycles after its own reset (settle) until its
    // synchronizers hold the other side's values, and enters run only when
    // the first register behind them also shows the other pointer at zero.
    // That register has taken a synchronized value by then, so the two zero
    // readings are the other side's, one cycle apart, and the pointer stays
    // at zero until this side runs.

    wire [3*XW-1:0] w_cross;
    wire [2:0]      r_ack_all;
    wire [3*PW-1:0] rgray_q;

    // ========================================================================
    // Write side
    // ========================================================================
    // A taken word is written into the block RAM one cycle later, in the
    // same cycle as its pointer is published, so the encoder sits behind a
    // register.

    // state: {smark (MARK only), settle[1:0], run, req, full, staged}
    // pointers: {end-word Gray pointer (MARK only), binary write pointer}
    localparam WS = 6 + MARK;
    localparam WP = PW * (1 + MARK);

    wire [3*WS-1:0] wstate_q, wstate_d;
    wire [3*WP-1:0] wptr_q, wptr_d;
    wire [3*PW-1:0] wbin_q, wgray_q, egray_q;
    wire [PW:0]     w_sync0, w_sync1, w_sync2;
    wire [2:0]      w_write_k, w_ready_k, w_run_k;

    psw_tmr_reg #(.W(WS)) u_wstate (.clk(wclk), .rst_n(wrst_n), .d(wstate_d), .q(wstate_q));
    psw_tmr_reg #(.W(WP)) u_wptr   (.clk(wclk), .rst_n(3'b111), .d(wptr_d),   .q(wptr_q));

    // Read-side flag and pointer into the write clock, one synchronizer per
    // copy. The synchronizers are cleared by the voted reset: a pulse of one
    // reset copy would otherwise show copy 0 a dropped ack, and w_run and
    // w_ready, which leave from copy 0, would end the frame in progress.
    wire w_rst_v;

    psw_vote3 #(.W(1)) u_wrst (.a(wrst_n[0]), .b(wrst_n[1]), .c(wrst_n[2]), .y(w_rst_v));

    psw_sync #(.W(PW+1)) u_copy0_rsync (.clk(wclk), .rst_n(w_rst_v),
        .d({r_ack_all[0], rgray_q[0 +: PW]}),    .q(w_sync0));
    psw_sync #(.W(PW+1)) u_copy1_rsync (.clk(wclk), .rst_n(w_rst_v),
        .d({r_ack_all[1], rgray_q[PW +: PW]}),   .q(w_sync1));
    psw_sync #(.W(PW+1)) u_copy2_rsync (.clk(wclk), .rst_n(w_rst_v),
        .d({r_ack_all[2], rgray_q[2*PW +: PW]}), .q(w_sync2));

    wire [3*(PW+1)-1:0] w_sync = {w_sync2, w_sync1, w_sync0};

    // Each copy converts the synchronized read pointer into its full mark
    // (half the pointer range ahead) and the mark less one, both in binary
    // and one cycle behind the synchronizer. The full flag is then two
    // equality compares with the voted write pointer and no carry chain.
    reg [3*PW-1:0] limit, limit_below;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_wcopy
            wire [1:0]    settle = wstate_q[WS*k+4 +: 2];
            wire          run    = wstate_q[WS*k+3];
            wire          req    = wstate_q[WS*k+2];
            wire          full   = wstate_q[WS*k+1];
            wire          staged = wstate_q[WS*k];
            wire          smark  = MARK ? wstate_q[WS*k+WS-1] : 1'b0;
            wire [PW-1:0] wbin   = wptr_q[WP*k +: PW];
            wire [PW-1:0] egray  = MARK ? wptr_q[WP*k+WP-PW +: PW] : ZERO;
            wire          ack    = w_sync[(PW+1)*k + PW];
            wire [PW-1:0] rgray  = w_sync[(PW+1)*k +: PW];

            wire ready = run && ack && !full && !w_hold;
            wire write = w_valid && ready;
            wire [PW-1:0] wbin_inc = wbin + 1'b1;
            wire [PW-1:0] wgray_now = to_gray(wbin);

            reg run_d, req_d, clear;
            always @* begin
                run_d = run;
                req_d = req;
                clear = 1'b0;
                if (w_hold) begin
                    run_d = 1'b0;
                    req_d = 1'b0;
                end else if (run) begin
                    if (!ack) begin
                        run_d = 1'b0;
                        req_d = 1'b0;
                    end
                end else if (req) begin
                    if (ack && rgray == ZERO && limit[PW*k +: PW] == HALF)
                        run_d = 1'b1;
                end else if (settle == 2'd3 && !ack) begin
                    req_d = 1'b1;
                    clear = 1'b1;
                end
            end

            wire [PW-1:0] mark = to_bin(rgray) ^ HALF;

            always @(posedge wclk) begin
                limit[PW*k +: PW]       <= mark;
                limit_below[PW*k +: PW] <= less_one(mark);
            end

            // Full is raised one word early, so that it may lag one cycle: a
            // write in the cycle that reaches 511 words still finds room.
            wire full_d = !clear && (wbin == limit[PW*k +: PW] ||
                                     wbin == limit_below[PW*k +: PW]);

            wire [PW-1:0] wbin_d  = clear ? ZERO : write ? wbin_inc : wbin;
            wire [PW-1:0] egray_d = clear ? ZERO : (staged && smark) ? wgray_now : egray;

            if (MARK) begin : g_mark
                assign wstate_d[WS*k +: WS] = {write && w_mark,
                                               (settle == 2'd3) ? 2'd3 : settle + 2'd1,
                                               run_d, req_d, full_d, write};
                assign wptr_d[WP*k +: WP]   = {egray_d, wbin_d};
            end else begin : g_no_mark
                assign wstate_d[WS*k +: WS] = {(settle == 2'd3) ? 2'd3 : settle + 2'd1,
                                               run_d, req_d, full_d, write};
                assign wptr_d[WP*k +: WP]   = wbin_d;
            end

            // The Gray pointer is a plain register per copy, loaded from the
            // copy's own vote. It has no feedback, so an upset is gone after
            // one cycle and the read-side copy that saw it is outvoted.
            if (k == 0) begin : u_copy0_wgray
                reg [PW-1:0] q;
                always @(posedge wclk) q <= wgray_now;
                assign wgray_q[0 +: PW] = q;
            end else if (k == 1) begin : u_copy1_wgray
                reg [PW-1:0] q;
                always @(posedge wclk) q <= wgray_now;
                assign wgray_q[PW +: PW] = q;
            end else begin : u_copy2_wgray
                reg [PW-1:0] q;
                always @(posedge wclk) q <= wgray_now;
                assign wgray_q[2*PW +: PW] = q;
            end

            // The end-word pointer leaves from a plain register per copy too.
            // It jumps a whole frame at each end word, so a sample in that
            // cycle can be a value that never existed. That is safe because
            // the read side only tests it for inequality with its consumed
            // pointer, which the new value never equals, so a torn sample at
            // worst delays a start by a cycle, and its jump to zero at a
            // restart is made before the read side runs, as for wgray.
            if (k == 0) begin : u_copy0_egray
                reg [PW-1:0] q;
                always @(posedge wclk) q <= egray;
                assign egray_q[0 +: PW] = q;
            end else if (k == 1) begin : u_copy1_egray
                reg [PW-1:0] q;
                always @(posedge wclk) q <= egray;
                assign egray_q[PW +: PW] = q;
            end else begin : u_copy2_egray
                reg [PW-1:0] q;
                always @(posedge wclk) q <= egray;
                assign egray_q[2*PW +: PW] = q;
            end

            assign wbin_q[PW*k +: PW] = wbin;
            assign w_cross[XW*k +: XW] = {req, egray_q[PW*k +: PW], wgray_q[PW*k +: PW]};
            assign w_ready_k[k] = ready;
            assign w_write_k[k] = write;
            assign w_run_k[k]   = run && ack && !w_hold;
        end
    endgenerate

    assign w_ready = w_ready_k[0];
    assign w_run   = w_run_k[0];

    // ------------------------------------------------------------------------
    // Staged write
    // ------------------------------------------------------------------------

    reg  [DW-1:0] staged_data;
    reg  [AW-1:0] waddr;
    wire [CW-1:0] w_code;

    // loaded every cycle: only a staged write stores them
    always @(posedge wclk) begin
        staged_data <= w_data;
        waddr       <= wbin_q[AW-1:0];
    end

    // The coder and decoder keep their own hierarchy, so that synthesis maps
    // them to their own least depth. Flattened, they take the depth of the
    // deepest cone around them.
    (* keep_hierarchy *)
    psw_ecc_enc #(.DW(DW)) u_enc (.data(staged_data), .code(w_code));

    // ========================================================================
    // Read side
    // ========================================================================
    // Block RAM, raw register, decode and, with SPLIT, a register behind the
    // decoder: a read lands in the output slots three (four) cycles after it
    // is issued. Four slots keep one word per cycle (four in five). The
    // slots form a ring with a head and a tail index, so a pop moves an
    // index and no data.

    // state: {settle[1:0], run, flight[FL-1:0], filled, avail, count[2:0],
    // head[1:0], tail[1:0], binary read pointer};
    // avail is count above zero and filled says that the RAM holds unread
    // words, both kept as flags to keep the pop and read decisions short
    localparam FL = 2 + SPLIT;
    localparam RS = 12 + FL + PW;

    wire [3*RS-1:0] rstate_q, rstate_d;
    wire [3*PW-1:0] rbin_q;
    wire [XW-1:0]   r_sync0, r_sync1, r_sync2;
    wire [2:0]      r_live_k, r_pop_k, r_read_k;

    psw_tmr_reg #(.W(RS)) u_rstate (.clk(rclk), .rst_n(rrst_n), .d(rstate_d), .q(rstate_q));

    // Write-side flag and pointers into the read clock, one synchronizer per
    // copy, cleared by the voted reset for the same reason as on the write
    // side (r_valid and r_run leave from copy 0).
    wire r_rst_v;

    psw_vote3 #(.W(1)) u_rrst (.a(rrst_n[0]), .b(rrst_n[1]), .c(rrst_n[2]), .y(r_rst_v));

    psw_sync #(.W(XW)) u_copy0_wsync (.clk(rclk), .rst_n(r_rst_v), .d(w_cross[0 +: XW]),    .q(r_sync0));
    psw_sync #(.W(XW)) u_copy1_wsync (.clk(rclk), .rst_n(r_rst_v), .d(w_cross[XW +: XW]),   .q(r_sync1));
    psw_sync #(.W(XW)) u_copy2_wsync (.clk(rclk), .rst_n(r_rst_v), .d(w_cross[2*XW +: XW]), .q(r_sync2));

    wire [3*XW-1:0] r_sync = {r_sync2, r_sync1, r_sync0};

    // As on the write side, each copy keeps the write pointer and the one
    // below it in binary, one cycle behind its synchronizer.
    reg [3*PW-1:0] written, written_below;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_rcopy
            wire [1:0]    settle  = rstate_q[RS*k+PW+FL+10 +: 2];
            wire          run     = rstate_q[RS*k+PW+FL+9];
            wire [FL-1:0] flight  = rstate_q[RS*k+PW+9 +: FL];
            wire          filled  = rstate_q[RS*k+PW+8];
            wire          avail   = rstate_q[RS*k+PW+7];
            wire [2:0]    count   = rstate_q[RS*k+PW+4 +: 3];
            wire [1:0]    head    = rstate_q[RS*k+PW+2 +: 2];
            wire [1:0]    tail    = rstate_q[RS*k+PW +: 2];
            wire [PW-1:0] rbin    = rstate_q[RS*k +: PW];
            wire          middle  = SPLIT ? flight[1] : 1'b0;
            wire [2:0]    ahead   = {2'd0, flight[0]} + {2'd0, flight[FL-1]} + {2'd0, middle};
            wire          req     = r_sync[XW*k + 2*PW];
            wire [PW-1:0] egray   = r_sync[XW*k + PW +: PW];
            wire [PW-1:0] wgray   = r_sync[XW*k +: PW];

            wire live = run && req && !r_hold;
            wire pop  = r_pop && live && avail;
            wire read = live && filled && count + ahead < 3'd4;
            wire [PW-1:0] rbin_inc  = rbin + 1'b1;
            wire [PW-1:0] rgray_now = to_gray(rbin);
            wire [PW-1:0] wbin_now  = to_bin(wgray);

            always @(posedge rclk) begin
                written[PW*k +: PW]       <= wbin_now;
                written_below[PW*k +: PW] <= less_one(wbin_now);
            end

            reg run_d;
            always @* begin
                run_d = run;
                if (r_hold)
                    run_d = 1'b0;
                else if (run)
                    run_d = req;
                else if (settle == 2'd3 && req && wgray == ZERO && egray == ZERO &&
                         written[PW*k +: PW] == ZERO)
                    run_d = 1'b1;
            end

            wire stay = run && run_d;
            wire [2:0] count_d = stay ? count - pop + flight[FL-1] : 3'd0;
            wire filled_d = stay && (read ? rbin != written_below[PW*k +: PW] :
                                            rbin != written[PW*k +: PW]);

            assign rstate_d[RS*k +: RS] = {(settle == 2'd3) ? 2'd3 : settle + 2'd1, run_d,
                                           {FL{stay}} & {flight[FL-2:0], read},
                                           filled_d, count_d != 3'd0, count_d,
                                           stay ? head + {1'b0, pop} : 2'd0,
                                           stay ? tail + {1'b0, flight[FL-1]} : 2'd0,
                                           !stay ? ZERO : read ? rbin_inc : rbin};

            // Gray pointer to the write side, as there a plain register per
            // copy from the copy's own vote, cleared by the voted reset
            if (k == 0) begin : u_copy0_rgray
                reg [PW-1:0] q;
                always @(posedge rclk or negedge r_rst_v)
                    if (!r_rst_v) q <= ZERO;
                    else          q <= rgray_now;
                assign rgray_q[0 +: PW] = q;
            end else if (k == 1) begin : u_copy1_rgray
                reg [PW-1:0] q;
                always @(posedge rclk or negedge r_rst_v)
                    if (!r_rst_v) q <= ZERO;
                    else          q <= rgray_now;
                assign rgray_q[PW +: PW] = q;
            end else begin : u_copy2_rgray
                reg [PW-1:0] q;
                always @(posedge rclk or negedge r_rst_v)
                    if (!r_rst_v) q <= ZERO;
                    else          q <= rgray_now;
                assign rgray_q[2*PW +: PW] = q;
            end

            assign rbin_q[PW*k +: PW] = rbin;

            assign r_ack_all[k] = run;
            assign r_live_k[k]  = live;
            assign r_pop_k[k]   = pop;
            assign r_read_k[k]  = read;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    wire [CW-1:0] ram_q;
    wire [PW-1:0] rbin0 = rbin_q[PW-1:0];

    psw_ram_sdp #(.AW(AW), .DW(CW)) u_ram (
        .wclk  (wclk),
        .we    (wstate_q[0]),
        .waddr (waddr),
        .wdata (w_code),
        .rclk  (rclk),
        .re    (r_read_k[0]),
        .raddr (rbin0[AW-1:0]),
        .rdata (ram_q));

    // ------------------------------------------------------------------------
    // Decode and output slots
    // ------------------------------------------------------------------------

    wire [DW-1:0] dec_data;
    wire          dec_sec, dec_ded;
    wire [2:0]    count0  = rstate_q[PW+4 +: 3];
    wire [FL-1:0] flight0 = rstate_q[PW+9 +: FL];
    wire          avail0  = rstate_q[PW+7];
    wire [1:0]    head0   = rstate_q[PW+2 +: 2];
    wire [1:0]    tail0   = rstate_q[PW +: 2];
    wire          land    = flight0[FL-1];
    wire [DW+1:0] landing;
    reg  [CW-1:0] raw;
    reg  [DW:0]   slot [0:3];

    always @(posedge rclk)
        raw <= ram_q;

    (* keep_hierarchy *)
    psw_ecc_dec #(.DW(DW)) u_dec (.code(raw), .data(dec_data), .sec(dec_sec), .ded(dec_ded));

    // landing word: {sec, ded, data}
    generate
        if (SPLIT) begin : g_split
            reg [DW+1:0] decoded;
            always @(posedge rclk)
                decoded <= {dec_sec, dec_ded, dec_data};
            assign landing = decoded;
        end else begin : g_direct
            assign landing = {dec_sec, dec_ded, dec_data};
        end
    endgenerate

    // The slots map to distributed RAM and have no reset. They start at
    // zero so that the data outputs are never unknown.
    integer i;

    initial
        for (i = 0; i < 4; i = i + 1)
            slot[i] = {DW+1{1'b0}};

    always @(posedge rclk)
        if (land)
            slot[tail0] <= landing[DW:0];

    always @(posedge rclk or negedge r_rst_v)
        if (!r_rst_v) begin
            r_sec <= 1'b0;
            r_ded <= 1'b0;
        end else begin
            r_sec <= land && r_live_k[0] && landing[DW+1];
            r_ded <= land && r_live_k[0] && landing[DW];
        end

    assign r_valid = r_live_k[0] && avail0;
    assign r_data  = slot[head0][DW-1:0];
    assign r_bad   = slot[head0][DW];
    assign r_run   = r_live_k[0];

    // ------------------------------------------------------------------------
    // Level and mark outlook
    // ------------------------------------------------------------------------
    // Both are two cycles behind the pointers, which is harmless to a
    // consumer that looks at them only between frames.

    wire          middle0 = SPLIT ? flight0[1] : 1'b0;
    wire [PW-1:0] taken   = {{PW-3{1'b0}}, count0} + {{PW-1{1'b0}}, flight0[0]} +
                            {{PW-1{1'b0}}, flight0[FL-1]} + {{PW-1{1'b0}}, middle0};
    reg  [PW-1:0] wbin_s, ebin_s, consumed;

    always @(posedge rclk or negedge r_rst_v)
        if (!r_rst_v) begin
            wbin_s       <= {PW{1'b0}};
            ebin_s       <= {PW{1'b0}};
            consumed     <= {PW{1'b0}};
            r_fill       <= {PW{1'b0}};
            r_mark_ahead <= 1'b0;
        end else begin
            wbin_s       <= to_bin(r_sync0[PW-1:0]);
            ebin_s       <= to_bin(r_sync0[PW +: PW]);
            consumed     <= rbin0 - taken;
            r_fill       <= r_live_k[0] ? wbin_s - consumed : {PW{1'b0}};
            r_mark_ahead <= r_live_k[0] && MARK != 0 && ebin_s != consumed;
        end

endmodule

`default_nettype wire
