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
    output wire          w_ready_next,
    output wire          w_run_next,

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

    localparam [PW-1:0] ZERO = {PW{1'b0}};
    localparam [PW-1:0] ONE  = {{PW-1{1'b0}}, 1'b1};

    `include "psw_afifo_func.vh"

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
    // synchronizers hold the other side's values. It enters run only after
    // two successive readings of the other pointer at zero (flags zero and
    // zero_before), and the second is taken only once the side has settled,
    // so both readings are the other side's. A reading taken while the other
    // pointer jumps to zero can be torn, two in a row cannot, and the pointer
    // stays at zero until this side runs.

    // ========================================================================
    // Copies across the clocks
    // ========================================================================
    // Each side computes its next state once, from the vote of the other
    // side's three synchronized words. Only the crossing stays in three
    // copies: copy k of a side's outgoing register feeds synchronizer k of
    // the other side. An upset in either lasts a cycle or two and reaches one
    // input of the vote.

    // outgoing words: {req, end-word Gray pointer (MARK only), Gray write
    // pointer} and {ack, Gray read pointer}
    localparam XP = PW * (1 + MARK);
    localparam XW = XP + 1;

    wire [3*XW-1:0]     w_cross;
    wire [3*(PW+1)-1:0] r_cross;

    // ========================================================================
    // Write side
    // ========================================================================
    // A taken word is written into the block RAM one cycle later, in the
    // same cycle as its pointer is published, so the encoder sits behind a
    // register.

    // state: {smark (MARK only), full above, open, zero_before, zero, ack,
    // settle[1:0], run, req, full, staged}; open is run with ack, kept as a
    // flag so that ready and run leave one LUT behind the voter
    // pointers: {end-word Gray pointer (MARK only), binary write pointer
    // plus one, binary write pointer}
    // mark: full mark
    // spare: full mark less two
    localparam WS = 11 + MARK;
    localparam WP = PW * (2 + MARK);

    wire [3*WS-1:0]   wstate_q;
    wire [3*WP-1:0]   wptr_q;
    wire [3*PW-1:0]   wmark_q;
    wire [3*PW-1:0]   wspare_q;
    wire [WS-1:0]     wstate_d;
    wire [WP-1:0]     wptr_d;
    wire [PW-1:0]     wmark_d;
    wire [PW-1:0]     wspare_d;

    psw_tmr_reg #(.W(WS),   .SHARE(1)) u_wstate (.clk(wclk), .rst_n(wrst_n), .d({3{wstate_d}}), .q(wstate_q));
    psw_tmr_reg #(.W(WP),   .SHARE(1)) u_wptr   (.clk(wclk), .rst_n(3'b111), .d({3{wptr_d}}),   .q(wptr_q));
    psw_tmr_reg #(.W(PW),   .SHARE(1)) u_wmark  (.clk(wclk), .rst_n(3'b111), .d({3{wmark_d}}),  .q(wmark_q));
    psw_tmr_reg #(.W(PW),   .SHARE(1)) u_wspare (.clk(wclk), .rst_n(3'b111), .d({3{wspare_d}}), .q(wspare_q));

    // Read-side words into the write clock, one synchronizer per copy. The
    // synchronizers are cleared by the voted reset: a pulse of one reset copy
    // would otherwise take one vote input away for the length of the pulse.
    wire        w_rst_v;
    wire [PW:0] w_sync0, w_sync1, w_sync2, w_sync;

    psw_vote3 #(.W(1)) u_wrst (.a(wrst_n[0]), .b(wrst_n[1]), .c(wrst_n[2]), .y(w_rst_v));

    psw_sync #(.W(PW+1)) u_copy0_rsync (.clk(wclk), .rst_n(w_rst_v), .d(r_cross[0 +: PW+1]),        .q(w_sync0));
    psw_sync #(.W(PW+1)) u_copy1_rsync (.clk(wclk), .rst_n(w_rst_v), .d(r_cross[PW+1 +: PW+1]),     .q(w_sync1));
    psw_sync #(.W(PW+1)) u_copy2_rsync (.clk(wclk), .rst_n(w_rst_v), .d(r_cross[2*(PW+1) +: PW+1]), .q(w_sync2));

    psw_afifo_vote #(.W(PW+1)) u_rsync_vote (.a(w_sync0), .b(w_sync1), .c(w_sync2), .y(w_sync));

    // state fields
    wire          full_up = wstate_q[10];
    wire          w_open  = wstate_q[9];
    wire          req     = wstate_q[2];
    wire          full    = wstate_q[1];
    wire          staged  = wstate_q[0];
    wire [PW-1:0] wbin    = wptr_q[0 +: PW];
    wire [PW-1:0] egray   = MARK ? wptr_q[WP-PW +: PW] : ZERO;

    // Ready and write are formed here, so that a hold tied low costs no LUT.
    wire          ready = w_open && !full && !full_up && !w_hold;
    wire          write = w_valid && ready;
    wire [PW-1:0] wgray = to_gray(wbin);

    // The next state keeps its own hierarchy, as the SECDED coder does, so
    // that synthesis maps it to its own least depth. Flattened into the
    // image, its cones would be relaxed to the depth of the deepest cone.
    (* keep_hierarchy *)
    psw_afifo_write #(.PW(PW), .MARK(MARK)) u_write (
        .q          (wstate_q[WS-1:0]),
        .ptr        (wptr_q[WP-1:0]),
        .limit      (wmark_q[PW-1:0]),
        .spare      (wspare_q[PW-1:0]),
        .rgray      (w_sync[PW-1:0]),
        .ack_now    (w_sync[PW]),
        .w_hold     (w_hold),
        .write      (write),
        .w_mark     (w_mark),
        .wgray      (wgray),
        .d          (wstate_d),
        .ptr_d      (wptr_d),
        .mark_d     (wmark_d),
        .spare_d    (wspare_d),
        .ready_next (w_ready_next),
        .run_next   (w_run_next));

    assign w_ready = ready;
    assign w_run   = w_open && !w_hold;

    // The Gray pointers leave one cycle after the binary pointer and have no
    // reset, as the write pointers. The request flag leaves with them and is
    // cleared by the voted reset. The end-word pointer jumps a whole frame
    // at each end word, so a sample in that cycle can be a value that never
    // existed. That is safe because the read side only tests it for
    // inequality with its consumed pointer, which the new value never
    // equals, so a torn sample at worst delays a start by a cycle, and its
    // jump to zero at a restart is made before the read side runs, as for
    // the write pointer.
    wire [XP-1:0] w_out;

    generate
        if (MARK) begin : g_out_mark
            assign w_out = {egray, wgray};
        end else begin : g_out
            assign w_out = wgray;
        end
    endgenerate

    // The copies load the same nets, so every register is kept: merged, the
    // three synchronizers behind it would merge as well.
    genvar k;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_wcross
            if (k == 0) begin : u_copy0_wcross
                (* keep *) reg          flag;
                (* keep *) reg [XP-1:0] ptr;
                (* keep *) always @(posedge wclk or negedge w_rst_v)
                    if (!w_rst_v) flag <= 1'b0;
                    else          flag <= req;
                (* keep *) always @(posedge wclk)
                    ptr <= w_out;
                assign w_cross[0 +: XW] = {flag, ptr};
            end else if (k == 1) begin : u_copy1_wcross
                (* keep *) reg          flag;
                (* keep *) reg [XP-1:0] ptr;
                (* keep *) always @(posedge wclk or negedge w_rst_v)
                    if (!w_rst_v) flag <= 1'b0;
                    else          flag <= req;
                (* keep *) always @(posedge wclk)
                    ptr <= w_out;
                assign w_cross[XW +: XW] = {flag, ptr};
            end else begin : u_copy2_wcross
                (* keep *) reg          flag;
                (* keep *) reg [XP-1:0] ptr;
                (* keep *) always @(posedge wclk or negedge w_rst_v)
                    if (!w_rst_v) flag <= 1'b0;
                    else          flag <= req;
                (* keep *) always @(posedge wclk)
                    ptr <= w_out;
                assign w_cross[2*XW +: XW] = {flag, ptr};
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Staged write
    // ------------------------------------------------------------------------

    reg  [DW-1:0] staged_data;
    reg  [AW-1:0] waddr;
    wire [CW-1:0] w_code;

    // loaded every cycle: only a staged write stores them
    always @(posedge wclk) begin
        staged_data <= w_data;
        waddr       <= wbin[AW-1:0];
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

    // state: {filled after a read, taken[3:0], valid, open, zero_before,
    // zero, req, settle[1:0], run, flight[FL-1:0], filled without a read,
    // level[3:0], head[1:0], tail[1:0], binary read pointer plus one, binary
    // read pointer}
    // mark: binary write pointer
    // Open is run with req and valid is open with a word in the slots, so
    // that the consumer takes both straight from the voter. The slot count
    // is a thermometer (level[i] is more than i words), so that a landing or
    // a pop shifts it by one and every bit of the next count is a select
    // between two neighbours. Taken is the same kind of count over the words
    // in the slots and in flight, so a read needs only its top bit. Filled
    // says that the RAM holds unread words. It is compared for both values
    // of the read into two flags, and the read, one cycle later the first
    // flight bit, selects.
    localparam FL = 2 + SPLIT;
    localparam RS = 22 + FL + 2 * PW;

    wire [3*RS-1:0] rstate_q;
    wire [3*PW-1:0] rmark_q;
    wire [RS-1:0]   rstate_d;
    wire [PW-1:0]   rmark_d;

    psw_tmr_reg #(.W(RS),   .SHARE(1)) u_rstate (.clk(rclk), .rst_n(rrst_n), .d({3{rstate_d}}), .q(rstate_q));
    psw_tmr_reg #(.W(PW),   .SHARE(1)) u_rmark  (.clk(rclk), .rst_n(3'b111), .d({3{rmark_d}}),  .q(rmark_q));

    // Write-side words into the read clock, one synchronizer per copy,
    // cleared by the voted reset as on the write side.
    wire          r_rst_v;
    wire [XW-1:0] r_sync0, r_sync1, r_sync2, r_sync;

    psw_vote3 #(.W(1)) u_rrst (.a(rrst_n[0]), .b(rrst_n[1]), .c(rrst_n[2]), .y(r_rst_v));

    psw_sync #(.W(XW)) u_copy0_wsync (.clk(rclk), .rst_n(r_rst_v), .d(w_cross[0 +: XW]),    .q(r_sync0));
    psw_sync #(.W(XW)) u_copy1_wsync (.clk(rclk), .rst_n(r_rst_v), .d(w_cross[XW +: XW]),   .q(r_sync1));
    psw_sync #(.W(XW)) u_copy2_wsync (.clk(rclk), .rst_n(r_rst_v), .d(w_cross[2*XW +: XW]), .q(r_sync2));

    psw_afifo_vote #(.W(XW)) u_wsync_vote (.a(r_sync0), .b(r_sync1), .c(r_sync2), .y(r_sync));

    wire [PW-1:0] w_gray = r_sync[0 +: PW];
    wire [PW-1:0] w_egray;

    generate
        if (MARK) begin : g_in_mark
            assign w_egray = r_sync[XP-PW +: PW];
        end else begin : g_in
            assign w_egray = ZERO;
        end
    endgenerate

    // state fields
    wire [3:0]    taken   = rstate_q[2*PW+FL+17 +: 4];
    wire          valid   = rstate_q[2*PW+FL+16];
    wire          open    = rstate_q[2*PW+FL+15];
    wire          r_live  = rstate_q[2*PW+FL+9];
    wire [FL-1:0] flight  = rstate_q[2*PW+9 +: FL];
    wire [1:0]    head    = rstate_q[2*PW+2 +: 2];
    wire [1:0]    tail    = rstate_q[2*PW +: 2];
    wire [PW-1:0] rbin    = rstate_q[0 +: PW];
    wire [PW-1:0] written = rmark_q[0 +: PW];
    wire          land    = flight[FL-1];

    // Live and pop are formed here, so that a hold tied low costs no LUT.
    // A pop implies live.
    wire live = open && !r_hold;
    wire pop  = r_pop && valid && !r_hold;

    // The next state keeps its own hierarchy, as on the write side.
    wire read;

    (* keep_hierarchy *)
    psw_afifo_read #(.PW(PW), .FL(FL)) u_read (
        .q       (rstate_q[RS-1:0]),
        .written (rmark_q[PW-1:0]),
        .w_gray  (w_gray),
        .w_egray (w_egray),
        .req_now (r_sync[XP]),
        .live    (live),
        .pop     (pop),
        .r_hold  (r_hold),
        .d       (rstate_d),
        .mark_d  (rmark_d),
        .read    (read));

    // The run flag and the Gray read pointer leave one cycle behind the
    // state and are cleared by the voted reset.
    wire [PW-1:0] rgray_out = to_gray(rbin);

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_rcross
            if (k == 0) begin : u_copy0_rcross
                (* keep *) reg [PW:0] word;
                (* keep *) always @(posedge rclk or negedge r_rst_v)
                    if (!r_rst_v) word <= {PW+1{1'b0}};
                    else          word <= {r_live, rgray_out};
                assign r_cross[0 +: PW+1] = word;
            end else if (k == 1) begin : u_copy1_rcross
                (* keep *) reg [PW:0] word;
                (* keep *) always @(posedge rclk or negedge r_rst_v)
                    if (!r_rst_v) word <= {PW+1{1'b0}};
                    else          word <= {r_live, rgray_out};
                assign r_cross[PW+1 +: PW+1] = word;
            end else begin : u_copy2_rcross
                (* keep *) reg [PW:0] word;
                (* keep *) always @(posedge rclk or negedge r_rst_v)
                    if (!r_rst_v) word <= {PW+1{1'b0}};
                    else          word <= {r_live, rgray_out};
                assign r_cross[2*(PW+1) +: PW+1] = word;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    wire [CW-1:0] ram_q;

    psw_ram_sdp #(.AW(AW), .DW(CW)) u_ram (
        .wclk  (wclk),
        .we    (staged),
        .waddr (waddr),
        .wdata (w_code),
        .rclk  (rclk),
        .re    (read),
        .raddr (rbin[AW-1:0]),
        .rdata (ram_q));

    // ------------------------------------------------------------------------
    // Decode and output slots
    // ------------------------------------------------------------------------

    wire [DW-1:0] dec_data;
    wire          dec_sec, dec_ded;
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
            slot[tail] <= landing[DW:0];

    always @(posedge rclk or negedge r_rst_v)
        if (!r_rst_v) begin
            r_sec <= 1'b0;
            r_ded <= 1'b0;
        end else begin
            r_sec <= land && live && landing[DW+1];
            r_ded <= land && live && landing[DW];
        end

    assign r_valid = valid && !r_hold;
    assign r_data  = slot[head][DW-1:0];
    assign r_bad   = slot[head][DW];
    assign r_run   = live;

    // ------------------------------------------------------------------------
    // Level and mark outlook
    // ------------------------------------------------------------------------
    // Both are two cycles behind the pointers, which is harmless to a
    // consumer that looks at them only between frames. The end-word pointer
    // is compared in Gray code, which needs no conversion.

    wire [2:0]    behind = {taken[3], taken[1] && !taken[3],
                            (taken[0] && !taken[1]) || (taken[2] && !taken[3])};
    reg  [PW-1:0] egray_s, consumed;

    always @(posedge rclk or negedge r_rst_v)
        if (!r_rst_v) begin
            egray_s      <= {PW{1'b0}};
            consumed     <= {PW{1'b0}};
            r_fill       <= {PW{1'b0}};
            r_mark_ahead <= 1'b0;
        end else begin
            egray_s      <= w_egray;
            consumed     <= rbin - {{PW-3{1'b0}}, behind};
            r_fill       <= live ? written - consumed : {PW{1'b0}};
            r_mark_ahead <= live && MARK != 0 && egray_s != to_gray(consumed);
        end

endmodule

// The kept helpers below belong to this FIFO alone and stay in its file.
/* verilator lint_off DECLFILENAME */

// ============================================================================
// Vote of the synchronized copies
// ============================================================================
// Kept apart like the voters of the triplicated registers. LUT mapping then
// sees every cone of the FIFO start behind a voter, so that no cone behind
// the synchronizers looks a level deeper than the rest and relaxes them all.

(* keep_hierarchy *)
module psw_afifo_vote #(
    parameter W = 1
) (
    input  wire [W-1:0] a,
    input  wire [W-1:0] b,
    input  wire [W-1:0] c,
    output wire [W-1:0] y
);

    assign y = (a & b) | (a & c) | (b & c);

endmodule


// ============================================================================
// Next state of the write side
// ============================================================================

(* keep_hierarchy *)
module psw_afifo_write #(
    parameter PW   = 10,
    parameter MARK = 0
) (
    input  wire [11+MARK-1:0]     q,
    input  wire [PW*(2+MARK)-1:0] ptr,
    input  wire [PW-1:0]          limit,
    input  wire [PW-1:0]          spare,
    input  wire [PW-1:0]          rgray,
    input  wire                   ack_now,
    input  wire                   w_hold,
    input  wire                   write,
    input  wire                   w_mark,
    input  wire [PW-1:0]          wgray,
    output wire [11+MARK-1:0]     d,
    output wire [PW*(2+MARK)-1:0] ptr_d,
    output wire [PW-1:0]          mark_d,
    output wire [PW-1:0]          spare_d,
    output wire                   ready_next,
    output wire                   run_next
);

    localparam WS = 11 + MARK;
    localparam WP = PW * (2 + MARK);

    localparam [PW-1:0] ZERO = {PW{1'b0}};
    localparam [PW-1:0] ONE  = {{PW-1{1'b0}}, 1'b1};

    `include "psw_afifo_func.vh"

    // The full mark (half the pointer range ahead of the read pointer) is
    // kept in binary, one cycle behind the synchronizers. The write pointer
    // and the one above it are kept side by side, so a write only selects
    // the next pointer. Each of them is compared with the mark into a flag
    // of its own, which keeps either compare one level short of a joint one.
    psw_afifo_bin #(.PW(PW), .FLIP(1)) u_mark (.gray(rgray), .bin(mark_d));

    // state fields
    wire          r_zero_prev = q[8];
    wire          r_zero      = q[7];
    wire          ack         = q[6];
    wire [1:0]    w_settle    = q[4 +: 2];
    wire          w_live      = q[3];
    wire          req         = q[2];
    wire          staged      = q[0];
    wire          smark       = MARK ? q[WS-1] : 1'b0;
    wire [PW-1:0] wbin        = ptr[0 +: PW];
    wire [PW-1:0] wbin_up     = ptr[PW +: PW];
    wire [PW-1:0] egray       = MARK ? ptr[WP-PW +: PW] : ZERO;

    reg w_live_d, req_d, clear;

    always @* begin
        w_live_d = w_live;
        req_d    = req;
        clear    = 1'b0;
        if (w_hold) begin
            w_live_d = 1'b0;
            req_d    = 1'b0;
        end else if (w_live) begin
            if (!ack) begin
                w_live_d = 1'b0;
                req_d    = 1'b0;
            end
        end else if (req) begin
            if (ack && r_zero && r_zero_prev)
                w_live_d = 1'b1;
        end else if (w_settle == 2'd3 && !ack) begin
            req_d = 1'b1;
            clear = 1'b1;
        end
    end

    // The step of each pointer is a kept net, so that the late write or
    // read decision enters its pointer only in the last select. Mapped
    // together, the decision is folded into the step and pays its depth.
    (* keep *) wire [PW-1:0] wbin_step = plus_one(wbin_up);

    // Full is raised one word early, so that it may lag one cycle: a write
    // in the cycle that reaches 511 words still finds room.
    wire          w_open_d    = w_live_d && ack_now;
    wire          full_hit    = wbin == limit;
    wire          full_up_hit = wbin_up == limit;
    wire          full_d      = !clear && full_hit;
    wire          full_up_d   = !clear && full_up_hit;
    wire [1:0]    w_settle_d  = settle_step(w_settle);
    wire [3:0]    w_zero_d    = {w_open_d, r_zero && w_settle == 2'd3, rgray == ZERO, ack_now};
    wire [PW-1:0] wbin_d      = clear ? ZERO : write ? wbin_up : wbin;
    wire [PW-1:0] wbin_up_d   = clear ? ONE : write ? wbin_step : wbin_up;
    wire [PW-1:0] egray_d     = clear ? ZERO : (staged && smark) ? wgray : egray;

    generate
        if (MARK) begin : g_mark
            assign d     = {write && w_mark, full_up_d, w_zero_d, w_settle_d, w_live_d, req_d,
                            full_d, write};
            assign ptr_d = {egray_d, wbin_up_d, wbin_d};
        end else begin : g_no_mark
            assign d     = {full_up_d, w_zero_d, w_settle_d, w_live_d, req_d, full_d, write};
            assign ptr_d = {wbin_up_d, wbin_d};
        end
    endgenerate

    // Ready and run of the next cycle, for a registered copy at the user's
    // side. They hold only while w_hold stays low. A clear is made only
    // while the side is closed, so ready does not wait for it. The copy is a
    // single flop, so its ready stops two words short of the FIFO's own.
    // Writes under the copy then leave the FIFO's ready high in every
    // cycle, and a copy upset high still finds room. With one word short,
    // two writes in a row after the last open copy filled the FIFO to 511
    // words, where its own ready is low and an upset copy lost the word.
    // The mark less two is registered beside the mark, so that ready
    // compares registers only and no adder lies between them and the flop.
    // Both pointers are compared with it, which covers the two spare words
    // because the upper pointer is the lower plus one whenever the side is
    // open.
    assign spare_d = mark_d - {{PW-2{1'b0}}, 2'd2};

    assign ready_next = w_open_d && !full_hit && !full_up_hit && wbin != spare &&
                        wbin_up != spare;
    assign run_next   = w_open_d;

endmodule

// ============================================================================
// Next state of the read side
// ============================================================================

(* keep_hierarchy *)
module psw_afifo_read #(
    parameter PW = 10,
    parameter FL = 2
) (
    input  wire [22+FL+2*PW-1:0] q,
    input  wire [PW-1:0]         written,
    input  wire [PW-1:0]         w_gray,
    input  wire [PW-1:0]         w_egray,
    input  wire                  req_now,
    input  wire                  live,
    input  wire                  pop,
    input  wire                  r_hold,
    output wire [22+FL+2*PW-1:0] d,
    output wire [PW-1:0]         mark_d,
    output wire                  read
);

    localparam [PW-1:0] ZERO = {PW{1'b0}};
    localparam [PW-1:0] ONE  = {{PW-1{1'b0}}, 1'b1};

    `include "psw_afifo_func.vh"

    // As on the write side, the write pointer is kept in binary, one cycle
    // behind the synchronizers, and the read pointer beside the one above it.
    psw_afifo_bin #(.PW(PW), .FLIP(0)) u_mark (.gray(w_gray), .bin(mark_d));

    // state fields
    wire          filled_step   = q[2*PW+FL+21];
    wire [3:0]    taken         = q[2*PW+FL+17 +: 4];
    wire          w_zero_prev   = q[2*PW+FL+14];
    wire          w_zero        = q[2*PW+FL+13];
    wire          w_req         = q[2*PW+FL+12];
    wire [1:0]    r_settle      = q[2*PW+FL+10 +: 2];
    wire          r_live        = q[2*PW+FL+9];
    wire [FL-1:0] flight        = q[2*PW+9 +: FL];
    wire          filled_hold   = q[2*PW+8];
    wire [3:0]    level         = q[2*PW+4 +: 4];
    wire [1:0]    head          = q[2*PW+2 +: 2];
    wire [1:0]    tail          = q[2*PW +: 2];
    wire [PW-1:0] rbin_up       = q[PW +: PW];
    wire [PW-1:0] rbin          = q[0 +: PW];
    wire          land          = flight[FL-1];
    wire          filled        = flight[0] ? filled_step : filled_hold;

    // a read needs a free slot for every word in flight
    assign read = live && filled && !taken[3];

    reg r_live_d;

    always @* begin
        r_live_d = r_live;
        if (r_hold)
            r_live_d = 1'b0;
        else if (r_live)
            r_live_d = w_req;
        else if (r_settle == 2'd3 && w_req && w_zero && w_zero_prev)
            r_live_d = 1'b1;
    end

    // The state is kept only while the side is live. The pop comes late from
    // the consumer, so the level, head and valid flag are formed for both
    // cases and the pop only selects.
    wire [3:0] level_kept = live ? (land ? {level[2:0], 1'b1} : level) : 4'd0;
    wire [3:0] level_less = land ? level : {1'b0, level[3:1]};
    wire [1:0] head_kept  = live ? head : 2'd0;

    (* keep *) wire [PW-1:0] rbin_step = plus_one(rbin_up);
    wire [3:0] level_d    = pop ? level_less : level_kept;
    wire       open_d     = r_live_d && req_now;
    wire       valid_kept = open_d && level_kept[0];
    wire       valid_less = open_d && level_less[0];
    wire       valid_d    = pop ? valid_less : valid_kept;
    wire [3:0] taken_kept = live ? (read ? {taken[2:0], 1'b1} : taken) : 4'd0;
    wire [3:0] taken_less = read ? taken : {1'b0, taken[3:1]};
    wire [3:0] taken_d    = pop ? taken_less : taken_kept;
    wire [1:0] head_d     = pop ? {head[1] ^ head[0], !head[0]} : head_kept;
    wire       hold_d     = live && rbin != written;
    wire       step_d     = live && rbin_up != written;

    assign d = {step_d, taken_d, valid_d, open_d, w_zero && r_settle == 2'd3,
                w_gray == ZERO && w_egray == ZERO, req_now, settle_step(r_settle), r_live_d,
                {FL{live}} & {flight[FL-2:0], read}, hold_d, level_d, head_d,
                live ? {tail[1] ^ (tail[0] && land), tail[0] ^ land} : 2'd0,
                !live ? ONE : read ? rbin_step : rbin_up,
                !live ? ZERO : read ? rbin_up : rbin};

endmodule

// ============================================================================
// Gray pointer to binary, with the top bit flipped for the full mark
// ============================================================================
// Every bit is a reduction of its own, so that no bit waits for the one
// above it. The module is kept apart because, mapped with the logic around
// it, the bits were chained one behind the other.

(* keep_hierarchy *)
module psw_afifo_bin #(
    parameter PW   = 10,
    parameter FLIP = 0
) (
    input  wire [PW-1:0] gray,
    output wire [PW-1:0] bin
);

    localparam [PW-1:0] TOP = FLIP ? {1'b1, {PW-1{1'b0}}} : {PW{1'b0}};

    genvar i;

    generate
        for (i = 0; i < PW; i = i + 1) begin : g_bit
            assign bin[i] = ^(gray >> i) ^ TOP[i];
        end
    endgenerate

endmodule

/* verilator lint_on DECLFILENAME */

`default_nettype wire
