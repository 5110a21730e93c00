// ============================================================================
// psw_ingress_fill.v  Receive FIFO drain into staging, per port
// ============================================================================
`default_nettype none

module psw_ingress_fill (
    input  wire          clk,
    input  wire [2:0]    rst_n,

    // receive FIFOs
    input  wire [7:0]    rxf_valid,
    input  wire [191:0]  rxf_data,
    input  wire [15:0]   rxf_count,
    input  wire [7:0]    rxf_eof,
    input  wire [7:0]    rxf_bad,
    input  wire [23:0]   rxf_code,
    output wire [7:0]    rxf_pop,

    input  wire [7:0]    port_down,
    input  wire [7:0]    cfg_port_enable,

    // packer read pointers, copy k port p at [k*64 + p*8 +: 8]
    input  wire [191:0]  read_ptr,
    // pending commit taken by the table, copy k port p at [k*8 + p]
    input  wire [23:0]   commit_taken,

    // staging half-word writes
    output reg           wl_valid,
    output reg  [9:0]    wl_addr,
    output reg  [63:0]   wl_data,
    output reg           wh_valid,
    output reg  [9:0]    wh_addr,
    output reg  [63:0]   wh_data,

    // pending commit push, per copy, and the frame's addresses
    output wire [2:0]    push,
    output wire [8:0]    push_port,
    output wire [32:0]   push_len,
    output wire [47:0]   push_da,
    output wire [47:0]   push_sa,

    output reg  [127:0]  stat_event
);

    localparam SW = 43;

    wire rst_ok;
    psw_vote3 #(.W(1)) u_rst_vote (.a(rst_n[0]), .b(rst_n[1]), .c(rst_n[2]), .y(rst_ok));

    // ------------------------------------------------------------------------
    // Input buffers
    // ------------------------------------------------------------------------
    // Each port's words wait in a buffer of two and a spare, so that the pop
    // is a flop and the fill's decision reads only registers of this unit.
    wire [7:0]   head_valid;
    wire [247:0] head;                  // port p at [p*31 +: 31]
    wire [7:0]   consume_0;

    wire [191:0] seen_ptr;

    genvar k, p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_input
            psw_ingress_input u_input (
                .clk        (clk),
                .rst_n      (rst_n),
                .rxf_valid  (rxf_valid[p]),
                .rxf_word   ({rxf_code[p*3 +: 3], rxf_bad[p], rxf_eof[p], rxf_count[p*2 +: 2],
                              rxf_data[p*24 +: 24]}),
                .rxf_pop    (rxf_pop[p]),
                .port_down  (port_down[p]),
                .take       (consume_0[p]),
                .head_valid (head_valid[p]),
                .head       (head[p*31 +: 31]));
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Triplicated control
    // ------------------------------------------------------------------------
    wire [3*8*SW-1:0] port_d, port_q;     // copy k port p at [(k*8+p)*SW +: SW]
    wire [20:0]       arb_d, arb_q;       // copy k: [2:0] low pointer, [5:3] high, [6] odd cycle
    wire [68:0]       push_d, push_q;     // copy k: [7:0] port one-hot, then [8] valid, [11:9] port, [22:12] len

    wire [23:0] consume_c, take_c, push_c, cap_high_c, cap_low_c, clear_low_c;
    wire [23:0] grant_low_c, grant_high_c, req_low_c, req_high_c;
    wire [8*4-1:0]  position_0;
    wire [8*7-1:0]  word_next_0;
    wire [7:0]      high_back_0;
    wire [8*16-1:0] event_0;
    wire [23:0]     closes_low_c, closes_high_c;
    wire [2:0]      low_index, high_index;
    wire [2:0]      push_first;

    // Each arbiter picks a cycle early, from what this cycle's state requests
    // in the next cycle and the next pointer, and the pick is registered as
    // an index. It is granted only if its port still requests then. A port
    // picked in this cycle is left out of the next pick, because its half may
    // be granted now and still show as requested. A pick that no longer
    // requests wastes its arbiter for one cycle, and an upset in the pick
    // registers can delay a grant or shift the pointer but never grant a half
    // that is not pending, so they are kept once and without voters.
    reg             pick_any_low, pick_any_high;
    reg  [2:0]      pick_index_low, pick_index_high;
    wire [7:0]      pick_low  = {7'd0, pick_any_low}  << pick_index_low;
    wire [7:0]      pick_high = {7'd0, pick_any_high} << pick_index_high;
    wire [7:0]      offer_low_d, offer_high_d;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_copy
            // One frame end per cycle: last low halves are granted in even
            // cycles and last high halves in odd ones.
            wire        odd = arb_q[k*7+6];
            wire [7:0]  rl  = req_low_c[k*8 +: 8]  & ~(closes_low_c[k*8 +: 8]  & {8{odd}});
            wire [7:0]  rh  = req_high_c[k*8 +: 8] & ~(closes_high_c[k*8 +: 8] & {8{!odd}});

            assign grant_low_c[k*8 +: 8]  = pick_low & rl;
            assign grant_high_c[k*8 +: 8] = pick_high & rh;

            assign arb_d[k*7 +: 7] = {!odd,
                                      pick_any_high ? pick_index_high + 3'd1 : arb_q[k*7+3 +: 3],
                                      pick_any_low  ? pick_index_low  + 3'd1 : arb_q[k*7 +: 3]};

            if (k == 0) begin : g_offer
                // what this cycle's state requests in the next cycle, in
                // which odd is inverted
                assign offer_low_d  = req_low_c[7:0]  & ~(closes_low_c[7:0]  & {8{!odd}});
                assign offer_high_d = req_high_c[7:0] & ~(closes_high_c[7:0] & {8{odd}});
            end

            for (p = 0; p < 8; p = p + 1) begin : g_port
                wire [3:0]  pos;
                wire [6:0]  wn;
                wire        hb;
                wire [15:0] ev;

                psw_ingress_fill_ctl u_ctl (
                    .q            (port_q[(k*8+p)*SW +: SW]),
                    .d            (port_d[(k*8+p)*SW +: SW]),
                    .rxf_valid    (head_valid[p]),
                    .rxf_count    (head[p*31+24 +: 2]),
                    .rxf_eof      (head[p*31+26]),
                    .rxf_bad      (head[p*31+27]),
                    .rxf_code     (head[p*31+28 +: 3]),
                    .port_down    (port_down[p]),
                    .port_enable  (cfg_port_enable[p]),
                    .read_ptr     (seen_ptr[k*64 + p*8 +: 8]),
                    .grant_low    (grant_low_c[k*8 + p]),
                    .grant_high   (grant_high_c[k*8 + p]),
                    .commit_taken (commit_taken[k*8 + p]),
                    .consume      (consume_c[k*8 + p]),
                    .take         (take_c[k*8 + p]),
                    .req_low      (req_low_c[k*8 + p]),
                    .req_high     (req_high_c[k*8 + p]),
                    .closes_low   (closes_low_c[k*8 + p]),
                    .closes_high  (closes_high_c[k*8 + p]),
                    .push         (push_c[k*8 + p]),
                    .capture_high (cap_high_c[k*8 + p]),
                    .capture_low  (cap_low_c[k*8 + p]),
                    .clear_low    (clear_low_c[k*8 + p]),
                    .position     (pos),
                    .word_next    (wn),
                    .high_back    (hb),
                    .event_code   (ev));

                if (k == 0) begin : g_zero
                    assign position_0[p*4 +: 4]   = pos;
                    assign word_next_0[p*7 +: 7]  = wn;
                    assign high_back_0[p]         = hb;
                    assign event_0[p*16 +: 16]    = ev;
                end
            end

            // Pending commit push, one per cycle at most. The port is taken at
            // the grant, one-hot, and the length a cycle later, before the
            // port's next frame can change its count. The push reaches the
            // commit logic in the cycle in which the last half reaches the RAM.
            wire [7:0] p1 = push_q[k*23 +: 8];
            reg  [2:0] pp;
            reg [10:0] pl;
            integer    i;
            always @* begin
                pp = 3'd0;
                pl = 11'd0;
                for (i = 0; i < 8; i = i + 1)
                    if (p1[i]) begin
                        pp = pp | i[2:0];
                        pl = pl | port_q[(k*8+i)*SW + 16 +: 11];
                    end
            end
            assign push_d[k*23 +: 23] = {pl, pp, |p1, push_c[k*8 +: 8]};

            assign push[k]              = push_q[k*23+8];
            assign push_port[k*3 +: 3]  = push_q[k*23+9 +: 3];
            assign push_len[k*11 +: 11] = push_q[k*23+12 +: 11];

            if (k == 0) begin : g_first
                assign push_first = pp;
            end
        end
    endgenerate

    generate
        for (p = 0; p < 8; p = p + 1) begin : g_state
            psw_tmr_reg #(.W(SW), .INIT({4'b1111, 4'b1000, 1'b1, 34'd0}), .SHARE(1)) u_state (
                .clk (clk), .rst_n (rst_n),
                .d ({port_d[(16+p)*SW +: SW], port_d[(8+p)*SW +: SW], port_d[p*SW +: SW]}),
                .q ({port_q[(16+p)*SW +: SW], port_q[(8+p)*SW +: SW], port_q[p*SW +: SW]}));
        end
    endgenerate

    // The packer's read pointers are registered here before the room checks,
    // which keeps the packer's voters and the route from it out of the fill's
    // next state. The copy lags by a cycle, and the pointers only move on, so
    // the room it shows is never more than there is.
    psw_tmr_reg #(.W(64), .INIT(64'd0), .SHARE(1)) u_seen (
        .clk (clk), .rst_n (rst_n), .d (read_ptr), .q (seen_ptr));

    psw_tmr_reg #(.W(7),  .INIT(7'd0), .SHARE(1))  u_arb  (.clk (clk), .rst_n (rst_n), .d (arb_d),  .q (arb_q));
    psw_tmr_reg #(.W(23), .INIT(23'd0), .SHARE(1)) u_push (.clk (clk), .rst_n (rst_n), .d (push_d), .q (push_q));

    assign consume_0 = consume_c[7:0];

    // next cycle's picks
    wire [2:0] next_index_low, next_index_high;
    wire       next_any_low, next_any_high;

    psw_ingress_rr u_arb_low (
        .req (offer_low_d & ~pick_low), .ptr (arb_d[2:0]),
        .grant (), .index (next_index_low), .any (next_any_low));
    psw_ingress_rr u_arb_high (
        .req (offer_high_d & ~pick_high), .ptr (arb_d[5:3]),
        .grant (), .index (next_index_high), .any (next_any_high));

    assign low_index  = pick_index_low;
    assign high_index = pick_index_high;

    always @(posedge clk or negedge rst_ok)
        if (!rst_ok) begin
            pick_any_low    <= 1'b0;
            pick_any_high   <= 1'b0;
            pick_index_low  <= 3'd0;
            pick_index_high <= 3'd0;
        end else begin
            pick_any_low    <= next_any_low;
            pick_any_high   <= next_any_high;
            pick_index_low  <= next_index_low;
            pick_index_high <= next_index_high;
        end

    // ------------------------------------------------------------------------
    // Assembly data path (copy 0 decisions)
    // ------------------------------------------------------------------------
    reg  [63:0] asm_low  [0:7];
    reg  [63:0] asm_high [0:7];

    // The assembly registers are written one cycle after a word is taken,
    // from registered copies of its decisions and bytes. A completed half is
    // granted at the earliest in that cycle and read in the next one.
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_asm
            reg  [3:0]  pos;
            reg  [1:0]  cnt;
            reg  [23:0] in;
            reg         take, clear;
            reg  [63:0] lane, low_next, high_next;
            reg  [3:0]  offset_low, offset_high;
            integer     b;

            always @(posedge clk or negedge rst_ok)
                if (!rst_ok) begin
                    take  <= 1'b0;
                    clear <= 1'b0;
                end else begin
                    take  <= take_c[p];
                    clear <= clear_low_c[p];
                end

            always @(posedge clk) begin
                pos <= position_0[p*4 +: 4];
                cnt <= head[p*31+24 +: 2];
                in  <= head[p*31 +: 24];
            end

            // each byte lane takes input byte (lane - pos) mod 8
            always @* begin
                for (b = 0; b < 8; b = b + 1) begin
                    offset_low  = b[3:0] - pos;
                    offset_high = b[3:0] + 4'd8 - pos;
                    case (offset_low[2:0])
                        3'd0:    lane[b*8 +: 8] = in[7:0];
                        3'd1:    lane[b*8 +: 8] = in[15:8];
                        default: lane[b*8 +: 8] = in[23:16];
                    endcase
                    low_next[b*8 +: 8]  = clear ? 8'h00 :
                                          (take && offset_low < {2'b00, cnt})
                                          ? lane[b*8 +: 8] : asm_low[p][b*8 +: 8];
                    high_next[b*8 +: 8] = (take && offset_high < {2'b00, cnt})
                                          ? lane[b*8 +: 8] : asm_high[p][b*8 +: 8];
                end
            end

            always @(posedge clk) begin
                asm_low[p]  <= low_next;
                asm_high[p] <= high_next;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Half-word writes: grant, data, RAM
    // ------------------------------------------------------------------------
    // The granted half is read from its assembly register in the cycle after
    // the grant. A taken word can change that half only at the end of the next cycle.
    reg         gl_valid, gh_valid;
    reg  [2:0]  gl_port, gh_port;
    reg  [6:0]  gl_word, gh_word;
    reg         gh_back;
    reg         gl_capture, gh_capture;
    reg  [7:0]  capture_low_pend, capture_high_pend;

    always @(posedge clk or negedge rst_ok)
        if (!rst_ok) begin
            gl_valid <= 1'b0;
            gh_valid <= 1'b0;
            wl_valid <= 1'b0;
            wh_valid <= 1'b0;
            gl_capture        <= 1'b0;
            gh_capture        <= 1'b0;
            capture_low_pend  <= 8'd0;
            capture_high_pend <= 8'd0;
        end else begin
            gl_valid <= |grant_low_c[7:0];
            gh_valid <= |grant_high_c[7:0];
            wl_valid <= gl_valid;
            wh_valid <= gh_valid;
            gl_capture        <= |(capture_low_pend  & grant_low_c[7:0]);
            gh_capture        <= |(capture_high_pend & grant_high_c[7:0]);
            capture_low_pend  <= cap_low_c[7:0]  | (capture_low_pend  & ~grant_low_c[7:0]);
            capture_high_pend <= cap_high_c[7:0] | (capture_high_pend & ~grant_high_c[7:0]);
        end

    // Word addresses go through one-hot multiplexers, straight from the
    // grants. The port's next word is taken, and the step back to the word
    // being filled is made behind the register, once for all ports.
    reg [6:0] low_word_g, high_word_g;
    reg       high_back_g;
    integer   g;
    always @* begin
        low_word_g  = 7'd0;
        high_word_g = 7'd0;
        high_back_g = 1'b0;
        for (g = 0; g < 8; g = g + 1) begin
            low_word_g  = low_word_g  | (word_next_0[g*7 +: 7] & {7{grant_low_c[g]}});
            high_word_g = high_word_g | (word_next_0[g*7 +: 7] & {7{grant_high_c[g]}});
            high_back_g = high_back_g | (high_back_0[g] && grant_high_c[g]);
        end
    end

    // The halves are selected by AND-OR from registered one-hot selects, in
    // pairs of ports. Each pair's gates can then sit near its two assembly
    // registers and only four terms meet per bit, which spreads the wiring
    // that an 8:1 multiplexer of 1,024 bits packed into one spot.
    reg  [7:0]   gl_sel, gh_sel;
    (* keep *) wire [255:0] low_pair, high_pair;

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_pair
            assign low_pair[p*64 +: 64]  = (asm_low[2*p]    & {64{gl_sel[2*p]}}) |
                                           (asm_low[2*p+1]  & {64{gl_sel[2*p+1]}});
            assign high_pair[p*64 +: 64] = (asm_high[2*p]   & {64{gh_sel[2*p]}}) |
                                           (asm_high[2*p+1] & {64{gh_sel[2*p+1]}});
        end
    endgenerate

    wire [63:0] low_half  = low_pair[0 +: 64]  | low_pair[64 +: 64]  | low_pair[128 +: 64]  | low_pair[192 +: 64];
    wire [63:0] high_half = high_pair[0 +: 64] | high_pair[64 +: 64] | high_pair[128 +: 64] | high_pair[192 +: 64];

    always @(posedge clk) begin
        gl_sel  <= 8'd1 << low_index;
        gh_sel  <= 8'd1 << high_index;
        gl_port <= low_index;
        gl_word <= low_word_g;
        gh_port <= high_index;
        gh_word <= high_word_g;
        gh_back <= high_back_g;
        wl_addr <= {gl_port, gl_word - 7'd1};
        wl_data <= low_half;
        wh_addr <= {gh_port, gh_word - 7'd1 - {6'd0, gh_back}};
        wh_data <= high_half;
    end

    // ------------------------------------------------------------------------
    // Frame addresses
    // ------------------------------------------------------------------------
    // The halves that hold the addresses (high half of the first word, low
    // half of the second) are kept per port as they are written to staging.
    // A capture flag is left set by a dropped frame, which makes the next
    // frame's header slot overwrite the low entry before its own second word
    // does. Both halves are written before the frame's last half is granted,
    // and the next frame's first high half is written at least four cycles
    // after that grant, so the entry read in the first push stage is the frame's.
    wire [2:0]   pq = push_first;
    wire [63:0]  ch;
    wire [31:0]  cl;
    wire [95:0]  mac_now;
    wire [287:0] mac_q;

    psw_ingress_lutram #(.AW(3), .DW(64)) u_addr_high (
        .clk (clk), .we (gh_valid && gh_capture), .waddr (gh_port),
        .wdata (high_half), .raddr (pq), .rdata (ch));

    psw_ingress_lutram #(.AW(3), .DW(32)) u_addr_low (
        .clk (clk), .we (gl_valid && gl_capture), .waddr (gl_port),
        .wdata (low_half[31:0]), .raddr (pq), .rdata (cl));

    // destination, then source, in wire order
    assign mac_now = {ch[7:0], ch[15:8], ch[23:16], ch[31:24], ch[39:32], ch[47:40],
                      ch[55:48], ch[63:56], cl[7:0], cl[15:8], cl[23:16], cl[31:24]};

    psw_tmr_reg #(.W(96), .INIT(96'd0), .SHARE(1)) u_mac (
        .clk (clk), .rst_n (rst_n), .d ({3{mac_now}}), .q (mac_q));

    assign push_da = mac_q[95:48];
    assign push_sa = mac_q[47:0];

    // ------------------------------------------------------------------------
    // Statistics
    // ------------------------------------------------------------------------
    always @(posedge clk or negedge rst_ok)
        if (!rst_ok)
            stat_event <= 128'd0;
        else
            stat_event <= event_0;

endmodule

`default_nettype wire
