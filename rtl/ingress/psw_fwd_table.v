// ============================================================================
// psw_fwd_table.v  Forwarding table and its access pipeline
// ============================================================================
`default_nettype none

module psw_fwd_table (
    input  wire          clk,
    input  wire [2:0]    rst_n,

    // oldest pending commit: control per copy, addresses and sets as data
    input  wire [2:0]    lk_valid,
    input  wire [8:0]    lk_src,
    input  wire [32:0]   lk_len,
    input  wire [47:0]   lk_da,
    input  wire [47:0]   lk_sa,
    input  wire [8:0]    lk_da_set,
    input  wire [8:0]    lk_da_set_fetch,   // set of the entry behind the head
    input  wire          lk_fetch,          // that entry becomes the head
    input  wire [8:0]    lk_sa_set,
    input  wire [2:0]    room,
    output wire [2:0]    lk_take,
    output wire [23:0]   lk_looked,     // per copy, source port of a lookup in R

    // lookup result in commit order, per copy
    output wire [2:0]    res_valid,
    output wire [8:0]    res_src,
    output wire [32:0]   res_len,
    output wire [7:0]    res_mask,

    input  wire [7:0]    cfg_port_enable,
    input  wire [7:0]    port_down,
    input  wire          cfg_learn_enable,
    input  wire          age_tick,
    input  wire          scrub_tick,
    output reg           scrub_pass,

    input  wire          tbl_req,
    input  wire [1:0]    tbl_op,
    input  wire [10:0]   tbl_index,
    input  wire [63:0]   tbl_wdata,
    output wire          tbl_ack,
    output reg  [63:0]   tbl_rdata,

    output reg           ecc_sec,
    output reg           ecc_ded
);

    wire rst_ok;
    psw_vote3 #(.W(1)) u_rst_vote (.a(rst_n[0]), .b(rst_n[1]), .c(rst_n[2]), .y(rst_ok));

    // access kinds
    localparam [2:0] K_LOOKUP = 3'd0, K_LEARN = 3'd1, K_READ = 3'd2, K_WRITE = 3'd3,
                     K_INVAL  = 3'd4, K_FLUSH = 3'd5, K_AGE  = 3'd6, K_SCRUB = 3'd7;

    // host sequence
    localparam [1:0] H_IDLE = 2'd0, H_FLUSH = 2'd1, H_WAIT = 2'd2, H_ACK = 2'd3;

    // learn of the last looked-up frame, data
    reg  [47:0] learn_sa;
    reg  [8:0]  learn_set;

    // ------------------------------------------------------------------------
    // Triplicated control
    // ------------------------------------------------------------------------
    // stage fields: [0] valid, [1] table access (0: flood without a lookup),
    //               [4:2] kind, [13:5] set, [15:14] way, [18:16] source, [29:19] len
    // issue state:  [0] learn pending, [3:1] learn source, [5:4] host,
    //               [14:6] flush set, [15] age sweep, [24:16] age set,
    //               [25] scrub pending, [34:26] scrub set, [35] ack,
    //               [41:36] cycles the maintenance candidate has waited
    localparam PW = 30;
    localparam IW = 42;
    localparam SW = 4*PW + IW;

    // set compares made a cycle ahead, nine watched sets of two bits each
    // ([1] candidate set, so R next, [0] R, so D next), three step flags,
    // and the bypass selects of the candidate's set ([21] in C, so W next,
    // [22] in W, so just left W next)
    localparam BW = 23;

    wire [3*SW-1:0] st_d, st_q;
    wire [3*BW-1:0] busy_d, busy_q;
    wire [2:0]      take_c, pass_c;
    wire [8:0]      read_set;

    function is_host;
        input [PW-1:0] stage;
        is_host = stage[0] && stage[1] &&
                  (stage[4:2] == K_READ || stage[4:2] == K_WRITE ||
                   stage[4:2] == K_INVAL || stage[4:2] == K_FLUSH);
    endfunction

    // a table access to the set in the stage
    function holds;
        input [PW-1:0] stage;
        input [8:0]    set;
        holds = stage[0] && stage[1] && stage[13:5] == set;
    endfunction

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_copy
            wire [SW-1:0] s      = st_q[k*SW +: SW];
            wire [BW-1:0] bq     = busy_q[k*BW +: BW];
            wire [PW-1:0] at_r   = s[0 +: PW];
            wire [PW-1:0] at_d   = s[PW +: PW];
            wire [PW-1:0] at_c   = s[2*PW +: PW];
            wire [PW-1:0] at_w   = s[3*PW +: PW];
            wire [IW-1:0] is     = s[4*PW +: IW];

            wire        learn_pend = is[0];
            wire [2:0]  learn_src  = is[3:1];
            wire [1:0]  host       = is[5:4];
            wire [8:0]  flush_set  = is[14:6];
            wire        age_on     = is[15];
            wire [8:0]  age_set    = is[24:16];
            wire        scrub_pend = is[25];
            wire [8:0]  scrub_set  = is[34:26];
            wire        ack        = is[35];
            wire [5:0]  waited     = is[41:36];
            wire        urgent     = waited[5];

            // stage I: one candidate by priority
            reg        cand, skip, token;
            reg [2:0]  kind;
            reg [8:0]  set;
            reg [1:0]  way;
            reg [2:0]  src;

            always @* begin
                cand   = 1'b0;
                skip   = 1'b0;
                token  = 1'b0;
                kind   = K_LOOKUP;
                set    = 9'd0;
                way    = tbl_index[1:0];
                src    = lk_src[k*3 +: 3];
                if (learn_pend) begin
                    kind   = K_LEARN;
                    set    = learn_set;
                    src    = learn_src;
                    // a group source, or learning off: one cycle and no access
                    if (learn_sa[40] || !cfg_learn_enable) skip = 1'b1;
                    else                                    cand = 1'b1;
                end else if (lk_valid[k] && room[k] && !urgent) begin
                    kind   = K_LOOKUP;
                    set    = lk_da_set;
                    // a group destination floods without a table access
                    if (lk_da[40]) token = 1'b1;
                    else           cand  = 1'b1;
                end else if ((host == H_IDLE && tbl_req) || host == H_FLUSH) begin
                    cand   = 1'b1;
                    if (host == H_FLUSH || tbl_op == 2'd2) begin
                        kind = K_FLUSH;
                        set  = flush_set;
                    end else begin
                        kind = tbl_op == 2'd0 ? K_READ : tbl_op == 2'd1 ? K_WRITE : K_INVAL;
                        set  = tbl_index[10:2];
                    end
                end else if (age_on) begin
                    cand   = 1'b1;
                    kind   = K_AGE;
                    set    = age_set;
                end else if (scrub_pend) begin
                    cand   = 1'b1;
                    kind   = K_SCRUB;
                    set    = scrub_set;
                end
            end

            // Stall while an access to the same set is in R or D, and issue
            // nothing else meanwhile. One in C or W is bypassed into D. Every
            // source's set for this cycle was compared in the last one, with
            // the candidate then (now in R) and with R then (now D), so that
            // only the valid bit of R and the source's own choice are left.
            // The host's index is set before its request crosses and held
            // until done, so its value of the last cycle is that of this one.
            wire host_flush = host == H_FLUSH || tbl_op == 2'd2;
            wire r_on       = at_r[0] && at_r[1];
            wire [8:0] busy_of;
            genvar w;
            for (w = 0; w < 9; w = w + 1) begin : g_busy
                assign busy_of[w] = (r_on && bq[2*w+1]) || bq[2*w];
            end
            wire busy_learn = busy_of[0];
            wire busy_look  = busy_of[1];
            wire busy_index = busy_of[2];
            wire busy_flush = bq[18] ? busy_of[4] : busy_of[3];
            wire busy_age   = bq[19] ? busy_of[6] : busy_of[5];
            wire busy_scrub = bq[20] ? busy_of[8] : busy_of[7];
            wire busy_host  = host_flush ? busy_flush : busy_index;

            // each source's outcome, flat, so that no decision waits for an
            // encoded choice of source and its multiplexers
            wire look_on   = lk_valid[k] && room[k] && !urgent;
            wire host_on   = (host == H_IDLE && tbl_req) || host == H_FLUSH;
            wire sel_look  = !learn_pend && look_on;
            wire sel_host  = !learn_pend && !look_on && host_on;
            wire sel_age   = !learn_pend && !look_on && !host_on && age_on;
            wire sel_scrub = !learn_pend && !look_on && !host_on && !age_on && scrub_pend;
            wire maint_on  = host_on || age_on || scrub_pend;

            wire took_learn  = learn_pend && (skip || (cand && !busy_learn));
            wire took_lookup = sel_look && (token || (cand && !busy_look));
            wire took_host   = sel_host && !busy_host;
            wire took_age    = sel_age && !busy_age;
            wire took_scrub  = sel_scrub && !busy_scrub;
            wire issue       = cand && ((learn_pend && !busy_learn) || (sel_look && !busy_look) ||
                                        (sel_host && !busy_host) || (sel_age && !busy_age) ||
                                        (sel_scrub && !busy_scrub));
            wire took_maint  = took_host || took_age || took_scrub;

            // A maintenance access that has waited 32 cycles goes ahead of
            // the lookups, so that host, age and scrub accesses are served at
            // full load. A pending learn still goes first.
            wire [5:0] waited_next = (!maint_on || took_maint) ? 6'd0 :
                                     urgent                    ? waited : waited + 6'd1;

            assign take_c[k]  = took_lookup;

            // sets watched in the next cycle: the learn set as it will be
            // loaded, the next head, the host index, and each counter with
            // and without its step
            wire [9*9-1:0] watch = {scrub_set + 9'd1, scrub_set, age_set + 9'd1, age_set,
                                    flush_set + 9'd1, flush_set, tbl_index[10:2],
                                    lk_da_set, learn_pend ? learn_set : lk_sa_set};
            for (w = 0; w < 9; w = w + 1) begin : g_watch
                if (w == 1) begin : g_head
                    // The next head is compared both ways, and the commit
                    // unit's fetch, which comes late, selects.
                    wire [1:0] keep  = {set == lk_da_set, holds(at_r, lk_da_set)};
                    wire [1:0] moved = {set == lk_da_set_fetch, holds(at_r, lk_da_set_fetch)};
                    assign busy_d[k*BW + 2*w +: 2] = lk_fetch ? moved : keep;
                end else begin : g_set
                    assign busy_d[k*BW + 2*w +: 2] = {set == watch[w*9 +: 9],
                                                       holds(at_r, watch[w*9 +: 9])};
                end
            end
            assign busy_d[k*BW + 18 +: 3] = {took_scrub, took_age, took_host && host_flush};
            assign busy_d[k*BW + 21 +: 2] = {holds(at_w, set), holds(at_c, set)};
            if (k == 0) begin : g_read
                assign read_set = set;
            end
            assign pass_c[k]  = took_scrub && scrub_set == 9'd511;

            // host sequence: a single access, or a flush over every set, then
            // the acknowledgement once the last one has left W
            wire host_busy = is_host(at_r) || is_host(at_d) || is_host(at_c) || is_host(at_w);
            reg  [1:0] host_next;
            always @*
                case (host)
                    H_IDLE:  host_next = !took_host ? H_IDLE : host_flush ? H_FLUSH : H_WAIT;
                    H_FLUSH: host_next = (took_host && flush_set == 9'd511) ? H_WAIT : H_FLUSH;
                    H_WAIT:  host_next = host_busy ? H_WAIT : H_ACK;
                    default: host_next = H_IDLE;
                endcase

            wire [IW-1:0] is_next = {
                waited_next,
                host == H_WAIT && !host_busy,
                took_scrub ? scrub_set + 9'd1 : scrub_set,
                (scrub_pend && !took_scrub) || scrub_tick,
                took_age ? age_set + 9'd1 : age_set,
                (age_on && !(took_age && age_set == 9'd511)) || age_tick,
                (took_host && host_flush) ? flush_set + 9'd1 : flush_set,
                host_next,
                took_lookup ? lk_src[k*3 +: 3] : learn_src,
                took_lookup || (learn_pend && !took_learn)};

            wire [PW-1:0] enter = {lk_len[k*11 +: 11], src, way, set, kind, issue, issue || token};

            assign st_d[k*SW +: SW] = {is_next, at_c, at_d, at_r, enter};

            assign lk_looked[k*8 +: 8] = {7'd0, at_r[0] && at_r[4:2] == K_LOOKUP} << at_r[18:16];

            assign res_valid[k]        = at_w[0] && at_w[4:2] == K_LOOKUP;
            assign res_src[k*3 +: 3]   = at_w[18:16];
            assign res_len[k*11 +: 11] = at_w[29:19];
        end
    endgenerate

    psw_tmr_reg #(.W(SW), .INIT({SW{1'b0}}), .SHARE(1)) u_state (
        .clk (clk), .rst_n (rst_n), .d (st_d), .q (st_q));

    psw_tmr_reg #(.W(BW), .INIT({BW{1'b0}}), .SHARE(1)) u_busy (
        .clk (clk), .rst_n (rst_n), .d (busy_d), .q (busy_q));

    assign lk_take = take_c;
    assign tbl_ack = st_q[4*PW + 35];

    // copy 0 drives the data path
    wire [PW-1:0] c0 = st_q[2*PW +: PW];
    wire [PW-1:0] w0 = st_q[3*PW +: PW];

    // The source address follows the head while no learn is pending, so it
    // holds the looked-up frame's address from the lookup on, without
    // waiting for the issue decision.
    always @(posedge clk)
        if (!st_q[4*PW]) begin
            learn_sa  <= lk_sa;
            learn_set <= lk_sa_set;
        end

    // ------------------------------------------------------------------------
    // Table RAM, 512 sets of four 72-bit ways
    // ------------------------------------------------------------------------
    // The block RAM takes the candidate's set as its read address at the end
    // of stage I, so the set is read during R and held in registers for D.
    // A candidate that stalls reads in vain. An access in R whose set is in
    // W takes the write code instead, and one whose set left W in the last
    // cycle takes its registered copy, because the RAM may return the old
    // word for a read on the edge of the write. W wins over the copy.
    reg  [47:0]  key_r, key_d, key_c;
    wire         write_w;
    wire [287:0] code_r;
    wire [287:0] code_w;
    reg  [287:0] code_w_q;
    reg  [287:0] code_d;
    reg  [255:0] upd;               // set contents decided in W, for host reads

    // loaded every cycle, and used only behind an issued access
    always @(posedge clk)
        key_r <= st_q[4*PW] ? learn_sa : lk_da;

    // bypass selects, voted, from the set compares of stage I
    wire bypass_w    = busy_q[21];
    wire bypass_left = busy_q[22];

    always @(posedge clk) begin
        key_d    <= key_r;
        key_c    <= key_d;
        code_w_q <= code_w;
        code_d   <= bypass_w ? code_w : bypass_left ? code_w_q : code_r;
    end

    psw_ram_sdp #(.AW(9), .DW(288)) u_ram (
        .wclk (clk), .we (write_w), .waddr (w0[13:5]), .wdata (code_w),
        .rclk (clk), .re (1'b1), .raddr (read_set), .rdata (code_r));

    // ------------------------------------------------------------------------
    // Stages D and C: decode
    // ------------------------------------------------------------------------
    // The decoder of every way is split at its syndrome: D registers the
    // syndrome and the parity of the code, and C flips the one data bit.
    localparam DW = 64;
    `include "psw_ecc_func.vh"

    wire [27:0]  syndrome;
    wire [3:0]   odd;
    reg  [255:0] raw_c;
    reg  [31:0]  check_c;
    reg  [27:0]  syndrome_c;
    reg  [3:0]   sec_c, ded_c;
    wire [255:0] dec_c;
    wire [31:0]  fix_check;

    genvar v, b;
    generate
        for (v = 0; v < 4; v = v + 1) begin : g_dec
            wire [63:0] raw   = code_d[v*72 +: 64];
            wire [6:0]  check = code_d[v*72 + 64 +: 7];

            for (b = 0; b < 7; b = b + 1) begin : g_syndrome
                localparam [DW-1:0] MASK = ecc_mask(b);
                assign syndrome[v*7 + b] = check[b] ^ (^(raw & MASK));
            end
            assign odd[v] = ^code_d[v*72 +: 72];

            always @(posedge clk) begin
                raw_c[v*64 +: 64]   <= raw;
                check_c[v*8 +: 8]   <= code_d[v*72 + 64 +: 8];
                syndrome_c[v*7 +: 7] <= syndrome[v*7 +: 7];
                sec_c[v]            <= odd[v];
                ded_c[v]            <= !odd[v] && syndrome[v*7 +: 7] != 7'd0;
            end

            for (b = 0; b < 64; b = b + 1) begin : g_fix
                localparam [31:0] POSITION = ecc_pos(b);
                assign dec_c[v*64 + b] = raw_c[v*64 + b] ^
                                         (sec_c[v] && syndrome_c[v*7 +: 7] == POSITION[6:0]);
            end
            for (b = 0; b < 7; b = b + 1) begin : g_fix_check
                assign fix_check[v*8 + b] = check_c[v*8 + b] ^
                                            (sec_c[v] && syndrome_c[v*7 +: 7] == (7'd1 << b));
            end
            assign fix_check[v*8 + 7] = check_c[v*8 + 7] ^ (sec_c[v] && syndrome_c[v*7 +: 7] == 7'd0);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Stage C: compare and pick the learn victim
    // ------------------------------------------------------------------------
    reg  [3:0]   match, usable, first_hit, first_free, oldest, victim;
    reg  [3:0]   dynamic;
    reg  [1:0]   age_of [0:3];
    wire [287:0] base_code;
    integer      i, j;

    // Every way is weighed against every other at once, so the victim takes
    // a few levels instead of a chain of comparisons.
    always @* begin
        // a way with a double-bit error counts as invalid and never matches
        for (i = 0; i < 4; i = i + 1) begin
            usable[i]  = dec_c[i*64 + 51] && !ded_c[i];
            match[i]   = usable[i] && dec_c[i*64 +: 48] == key_c;
            dynamic[i] = !dec_c[i*64 + 52];
            age_of[i]  = dec_c[i*64 + 53 +: 2];
        end

        // lowest hit, lowest invalid way
        for (i = 0; i < 4; i = i + 1) begin
            first_hit[i]  = match[i];
            first_free[i] = !usable[i];
            for (j = 0; j < i; j = j + 1) begin
                first_hit[i]  = first_hit[i]  && !match[j];
                first_free[i] = first_free[i] && usable[j];
            end
        end

        // the dynamic way with the highest age, lowest on ties
        for (i = 0; i < 4; i = i + 1) begin
            oldest[i] = dynamic[i];
            for (j = 0; j < 4; j = j + 1)
                if (j < i)
                    oldest[i] = oldest[i] && !(dynamic[j] && age_of[j] >= age_of[i]);
                else if (j > i)
                    oldest[i] = oldest[i] && !(dynamic[j] && age_of[j] > age_of[i]);
        end

        victim = first_free != 4'd0 ? first_free : oldest;
    end

    // The old code of a way is its read code with the one flipped bit
    // corrected. A way with a double-bit error has no old code and is
    // written as zero, an invalid entry, unless it is replaced.
    generate
        for (v = 0; v < 4; v = v + 1) begin : g_base
            assign base_code[v*72 +: 72] = ded_c[v] ? 72'd0
                                                    : {fix_check[v*8 +: 8], dec_c[v*64 +: 64]};
        end
    endgenerate

    reg  [255:0] way_w;
    reg  [287:0] base_code_w;
    reg  [63:0]  insert_w;          // a learned entry or the host's
    reg  [31:0]  port_w;            // each way's port, one-hot
    reg  [3:0]   ded_w, hit, valid_w, victim_w;
    reg  [7:0]   source_w;          // source port, one-hot
    reg          fix_w;

    generate
        for (v = 0; v < 4; v = v + 1) begin : g_port
            always @(posedge clk)
                port_w[v*8 +: 8] <= 8'd1 << dec_c[v*64 + 48 +: 3];
        end
    endgenerate

    always @(posedge clk) begin
        way_w       <= dec_c;
        base_code_w <= base_code;
        ded_w       <= ded_c;
        valid_w     <= usable;
        hit         <= first_hit;
        victim_w    <= victim;
        source_w    <= 8'd1 << c0[18:16];
        insert_w    <= c0[4:2] == K_WRITE ? tbl_wdata
                                          : {9'd0, 2'd0, 1'b0, 1'b1, c0[18:16], key_c};
    end

    always @(posedge clk or negedge rst_ok)
        if (!rst_ok) begin
            fix_w   <= 1'b0;
            ecc_sec <= 1'b0;
            ecc_ded <= 1'b0;
        end else begin
            fix_w   <= |sec_c || |ded_c;
            ecc_sec <= c0[0] && c0[1] && |sec_c;
            ecc_ded <= c0[0] && c0[1] && |ded_c;
        end

    // ------------------------------------------------------------------------
    // Stage W: decide and write back
    // ------------------------------------------------------------------------
    // The code is linear, so a way whose port, valid or age field changes is
    // written as its old code, corrected in C, plus the code of the change.
    // Only a replaced entry is encoded whole, and both of its values are
    // known early.
    wire [2:0]  kind_w  = w0[4:2];
    wire [1:0]  way_sel = w0[15:14];
    wire [2:0]  src_w   = w0[18:16];

    wire        any_hit  = |hit;
    wire        learn    = kind_w == K_LEARN;
    wire [7:0]  hit_mask = (port_w[7:0]   & {8{hit[0]}}) | (port_w[15:8]  & {8{hit[1]}}) |
                           (port_w[23:16] & {8{hit[2]}}) | (port_w[31:24] & {8{hit[3]}});

    wire [71:0] insert_code;
    psw_ecc_enc #(.DW(64)) u_enc_insert (.data (insert_w), .code (insert_code));

    reg  [3:0]  changed;

    generate
        for (v = 0; v < 4; v = v + 1) begin : g_way
            wire [63:0] base    = way_w[v*64 +: 64];
            wire        static_ = base[52];
            wire [1:0]  age     = base[54:53];

            wire move    = learn && hit[v] && !static_;
            wire fresh   = learn && !any_hit && victim_w[v];
            wire host_wr = kind_w == K_WRITE && way_sel == v;
            wire clear   = ded_w[v] ||
                           (kind_w == K_INVAL && way_sel == v) ||
                           (kind_w == K_FLUSH && !static_) ||
                           (kind_w == K_AGE && valid_w[v] && !static_ && age == 2'd3);
            wire older   = kind_w == K_AGE && valid_w[v] && !static_ && age != 2'd3;

            wire [6:0] field = {move ? 2'd0 : older ? age + 2'd1 : age,
                                static_,
                                base[51] && !clear,
                                move ? src_w : base[50:48]};
            wire [63:0] delta = {9'd0, ded_w[v] ? 7'd0 : field ^ base[54:48], 48'd0};

            wire [71:0] delta_code;
            psw_ecc_enc #(.DW(64)) u_enc_delta (.data (delta), .code (delta_code));

            assign code_w[v*72 +: 72] = (fresh || host_wr) ? insert_code
                                                           : base_code_w[v*72 +: 72] ^ delta_code;

            always @* begin
                upd[v*64 +: 64] = {base[63:55], field, base[47:0]};
                changed[v]      = move || fresh;
            end
        end
    endgenerate

    assign write_w = w0[0] && w0[1] &&
                     (fix_w || |changed || kind_w == K_WRITE || kind_w == K_INVAL ||
                      kind_w == K_FLUSH || kind_w == K_AGE || kind_w == K_SCRUB);

    always @(posedge clk)
        if (w0[0] && w0[1] && kind_w == K_READ)
            tbl_rdata <= upd[way_sel*64 +: 64];

    always @(posedge clk or negedge rst_ok)
        if (!rst_ok)
            scrub_pass <= 1'b0;
        else
            scrub_pass <= pass_c[0];

    // A hit gives its port, a miss or a group destination floods. The source,
    // disabled and isolated ports are removed here, in the result cycle. The
    // source is decoded in C to keep the stage vote off the mask's path.
    wire [7:0] allowed = cfg_port_enable & ~port_down & ~source_w;
    assign res_mask = (w0[1] && any_hit) ? hit_mask & allowed : allowed;

endmodule

`default_nettype wire
