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
    //               [25] scrub pending, [34:26] scrub set, [35] ack
    localparam PW = 30;
    localparam IW = 36;
    localparam SW = 3*PW + IW;

    wire [3*SW-1:0] st_d, st_q;
    wire [2:0]      issue_c, take_c, pass_c;
    wire [8:0]      read_set;

    function is_host;
        input [PW-1:0] stage;
        is_host = stage[0] && stage[1] &&
                  (stage[4:2] == K_READ || stage[4:2] == K_WRITE ||
                   stage[4:2] == K_INVAL || stage[4:2] == K_FLUSH);
    endfunction

    function holds;
        input [PW-1:0] stage;
        input [8:0]    set;
        holds = stage[0] && stage[1] && stage[13:5] == set;
    endfunction

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_copy
            wire [SW-1:0] s      = st_q[k*SW +: SW];
            wire [PW-1:0] at_r   = s[0 +: PW];
            wire [PW-1:0] at_d   = s[PW +: PW];
            wire [PW-1:0] at_w   = s[2*PW +: PW];
            wire [IW-1:0] is     = s[3*PW +: IW];

            wire        learn_pend = is[0];
            wire [2:0]  learn_src  = is[3:1];
            wire [1:0]  host       = is[5:4];
            wire [8:0]  flush_set  = is[14:6];
            wire        age_on     = is[15];
            wire [8:0]  age_set    = is[24:16];
            wire        scrub_pend = is[25];
            wire [8:0]  scrub_set  = is[34:26];
            wire        ack        = is[35];

            // stage I: one candidate by priority
            reg        cand, skip, token;
            reg [2:0]  kind;
            reg [8:0]  set;
            reg [1:0]  way;
            reg [2:0]  src;
            reg [2:0]  source;          // 0 lookup, 1 learn, 2 host, 3 age, 4 scrub

            always @* begin
                cand   = 1'b0;
                skip   = 1'b0;
                token  = 1'b0;
                kind   = K_LOOKUP;
                set    = 9'd0;
                way    = tbl_index[1:0];
                src    = lk_src[k*3 +: 3];
                source = 3'd0;
                if (learn_pend) begin
                    source = 3'd1;
                    kind   = K_LEARN;
                    set    = learn_set;
                    src    = learn_src;
                    // a group source, or learning off: one cycle and no access
                    if (learn_sa[40] || !cfg_learn_enable) skip = 1'b1;
                    else                                    cand = 1'b1;
                end else if (lk_valid[k] && room[k]) begin
                    source = 3'd0;
                    kind   = K_LOOKUP;
                    set    = lk_da_set;
                    // a group destination floods without a table access
                    if (lk_da[40]) token = 1'b1;
                    else           cand  = 1'b1;
                end else if ((host == H_IDLE && tbl_req) || host == H_FLUSH) begin
                    source = 3'd2;
                    cand   = 1'b1;
                    if (host == H_FLUSH || tbl_op == 2'd2) begin
                        kind = K_FLUSH;
                        set  = flush_set;
                    end else begin
                        kind = tbl_op == 2'd0 ? K_READ : tbl_op == 2'd1 ? K_WRITE : K_INVAL;
                        set  = tbl_index[10:2];
                    end
                end else if (age_on) begin
                    source = 3'd3;
                    cand   = 1'b1;
                    kind   = K_AGE;
                    set    = age_set;
                end else if (scrub_pend) begin
                    source = 3'd4;
                    cand   = 1'b1;
                    kind   = K_SCRUB;
                    set    = scrub_set;
                end
            end

            // Stall while an access to the same set is in R, D or W, and issue
            // nothing else meanwhile. Each source's set is compared on its own,
            // so the compares run beside the priority choice.
            wire host_flush = host == H_FLUSH || tbl_op == 2'd2;
            wire busy_learn = holds(at_r, learn_set) || holds(at_d, learn_set) || holds(at_w, learn_set);
            wire busy_look  = holds(at_r, lk_da_set) || holds(at_d, lk_da_set) || holds(at_w, lk_da_set);
            wire busy_flush = holds(at_r, flush_set) || holds(at_d, flush_set) || holds(at_w, flush_set);
            wire busy_index = holds(at_r, tbl_index[10:2]) || holds(at_d, tbl_index[10:2]) ||
                              holds(at_w, tbl_index[10:2]);
            wire busy_age   = holds(at_r, age_set) || holds(at_d, age_set) || holds(at_w, age_set);
            wire busy_scrub = holds(at_r, scrub_set) || holds(at_d, scrub_set) || holds(at_w, scrub_set);
            wire busy  = source == 3'd1 ? busy_learn :
                         source == 3'd0 ? busy_look  :
                         source == 3'd2 ? (host_flush ? busy_flush : busy_index) :
                         source == 3'd3 ? busy_age   : busy_scrub;
            wire issue = cand && !busy;
            wire done  = issue || skip || token;

            wire took_lookup = done && source == 3'd0;
            wire took_host   = done && source == 3'd2;
            wire took_age    = done && source == 3'd3;
            wire took_scrub  = done && source == 3'd4;

            assign issue_c[k] = issue;
            assign take_c[k]  = took_lookup;
            if (k == 0) begin : g_read
                assign read_set = set;
            end
            assign pass_c[k]  = took_scrub && scrub_set == 9'd511;

            // host sequence: a single access, or a flush over every set, then
            // the acknowledgement once the last one has left W
            wire host_busy = is_host(at_r) || is_host(at_d) || is_host(at_w);
            reg  [1:0] host_next;
            always @*
                case (host)
                    H_IDLE:  host_next = !took_host ? H_IDLE :
                                         (kind == K_FLUSH) ? H_FLUSH : H_WAIT;
                    H_FLUSH: host_next = (took_host && flush_set == 9'd511) ? H_WAIT : H_FLUSH;
                    H_WAIT:  host_next = host_busy ? H_WAIT : H_ACK;
                    default: host_next = H_IDLE;
                endcase

            wire [IW-1:0] is_next = {
                host == H_WAIT && !host_busy,
                scrub_set + {8'd0, took_scrub},
                (scrub_pend && !took_scrub) || scrub_tick,
                age_set + {8'd0, took_age},
                (age_on && !(took_age && age_set == 9'd511)) || age_tick,
                (took_host && kind == K_FLUSH) ? flush_set + 9'd1 : flush_set,
                host_next,
                took_lookup ? lk_src[k*3 +: 3] : learn_src,
                took_lookup || (learn_pend && !done)};

            wire [PW-1:0] enter = {lk_len[k*11 +: 11], src, way, set, kind, issue, issue || token};

            assign st_d[k*SW +: SW] = {is_next, at_d, at_r, enter};

            assign lk_looked[k*8 +: 8] = {7'd0, at_r[0] && at_r[4:2] == K_LOOKUP} << at_r[18:16];

            assign res_valid[k]        = at_w[0] && at_w[4:2] == K_LOOKUP;
            assign res_src[k*3 +: 3]   = at_w[18:16];
            assign res_len[k*11 +: 11] = at_w[29:19];
        end
    endgenerate

    psw_tmr_reg #(.W(SW), .INIT({SW{1'b0}}), .SHARE(1)) u_state (
        .clk (clk), .rst_n (rst_n), .d (st_d), .q (st_q));

    assign lk_take = take_c;
    assign tbl_ack = st_q[3*PW + 35];

    // copy 0 drives the data path
    wire [PW-1:0] r0 = st_q[0 +: PW];
    wire [PW-1:0] d0 = st_q[PW +: PW];
    wire [PW-1:0] w0 = st_q[2*PW +: PW];

    always @(posedge clk)
        if (take_c[0]) begin
            learn_sa  <= lk_sa;
            learn_set <= lk_sa_set;
        end

    // ------------------------------------------------------------------------
    // Table RAM, 512 sets of four 72-bit ways
    // ------------------------------------------------------------------------
    // The block RAM takes the candidate's set as its read address at the end
    // of stage I, so the set is read during R and held in registers for D.
    // A candidate that stalls reads in vain. An access never issues while its
    // set is in W, so an issued read never meets a write of its own set.
    reg  [47:0]  key_r, key_d, key_w;
    wire         write_w;
    wire [287:0] code_r;
    wire [287:0] code_w;
    reg  [287:0] code_d;
    reg  [255:0] upd;               // set contents decided in W, for host reads

    always @(posedge clk)
        if (issue_c[0])
            key_r <= st_q[3*PW] ? learn_sa : lk_da;

    always @(posedge clk) begin
        key_d  <= key_r;
        key_w  <= key_d;
        code_d <= code_r;
    end

    psw_ram_sdp #(.AW(9), .DW(288)) u_ram (
        .wclk (clk), .we (write_w), .waddr (w0[13:5]), .wdata (code_w),
        .rclk (clk), .re (1'b1), .raddr (read_set), .rdata (code_r));

    // ------------------------------------------------------------------------
    // Stage D: decode, compare and pick the learn victim
    // ------------------------------------------------------------------------
    wire [255:0] dec;
    wire [3:0]   sec, ded;
    reg  [3:0]   match, usable;
    reg          found;
    reg  [1:0]   victim, oldest;
    integer      i;

    genvar v;
    generate
        for (v = 0; v < 4; v = v + 1) begin : g_dec
            psw_ecc_dec #(.DW(64)) u_dec (
                .code (code_d[v*72 +: 72]), .data (dec[v*64 +: 64]),
                .sec (sec[v]), .ded (ded[v]));
        end
    endgenerate

    always @* begin
        // a way with a double-bit error counts as invalid and never matches
        for (i = 0; i < 4; i = i + 1) begin
            usable[i] = dec[i*64 + 51] && !ded[i];
            match[i]  = usable[i] && dec[i*64 +: 48] == key_d;
        end

        // lowest invalid way, else the oldest dynamic way, lowest on ties
        found  = 1'b0;
        victim = 2'd0;
        oldest = 2'd0;
        for (i = 0; i < 4; i = i + 1)
            if (!found && !usable[i]) begin
                found  = 1'b1;
                victim = i[1:0];
            end
        if (!found)
            for (i = 0; i < 4; i = i + 1)
                if (!dec[i*64 + 52] && (!found || dec[i*64 + 53 +: 2] > oldest)) begin
                    found  = 1'b1;
                    victim = i[1:0];
                    oldest = dec[i*64 + 53 +: 2];
                end
    end

    reg  [255:0] way_w;
    reg  [3:0]   ded_w, hit, valid_w;
    reg          found_w, fix_w;
    reg  [1:0]   victim_w;

    always @(posedge clk) begin
        way_w    <= dec;
        ded_w    <= ded;
        valid_w  <= usable;
        hit      <= match;
        found_w  <= found;
        victim_w <= victim;
    end

    always @(posedge clk or negedge rst_ok)
        if (!rst_ok) begin
            fix_w   <= 1'b0;
            ecc_sec <= 1'b0;
            ecc_ded <= 1'b0;
        end else begin
            fix_w   <= |sec || |ded;
            ecc_sec <= d0[0] && d0[1] && |sec;
            ecc_ded <= d0[0] && d0[1] && |ded;
        end

    // ------------------------------------------------------------------------
    // Stage W: decide and write back
    // ------------------------------------------------------------------------
    // The code is linear, so a way whose port, valid or age field changes is
    // encoded as its old code plus the code of the change. Only a replaced
    // entry is encoded whole, and both of its values are known early.
    wire [2:0]  kind_w  = w0[4:2];
    wire [1:0]  way_sel = w0[15:14];
    wire [2:0]  src_w   = w0[18:16];

    wire        any_hit  = |hit;
    wire [1:0]  hit_way  = hit[0] ? 2'd0 : hit[1] ? 2'd1 : hit[2] ? 2'd2 : 2'd3;
    wire [2:0]  hit_port = way_w[hit_way*64 + 48 +: 3];
    wire        learn    = kind_w == K_LEARN;

    wire [63:0] new_entry = {9'd0, 2'd0, 1'b0, 1'b1, src_w, key_w};
    wire [71:0] new_code, host_code;
    psw_ecc_enc #(.DW(64)) u_enc_new  (.data (new_entry), .code (new_code));
    psw_ecc_enc #(.DW(64)) u_enc_host (.data (tbl_wdata), .code (host_code));

    reg  [3:0]  changed;

    generate
        for (v = 0; v < 4; v = v + 1) begin : g_way
            wire [63:0] base    = way_w[v*64 +: 64];
            wire        static_ = base[52];
            wire [1:0]  age     = base[54:53];

            wire move    = learn && any_hit && hit_way == v && !static_;
            wire fresh   = learn && !any_hit && found_w && victim_w == v;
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
            wire [63:0] delta = {9'd0, field ^ base[54:48], 48'd0};

            wire [71:0] base_code, delta_code;
            psw_ecc_enc #(.DW(64)) u_enc_base  (.data (base),  .code (base_code));
            psw_ecc_enc #(.DW(64)) u_enc_delta (.data (delta), .code (delta_code));

            assign code_w[v*72 +: 72] = fresh   ? new_code  :
                                        host_wr ? host_code : base_code ^ delta_code;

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
    // disabled and isolated ports are removed here, in the result cycle.
    wire [7:0] allowed = cfg_port_enable & ~port_down & ~(8'd1 << src_w);
    assign res_mask = (w0[1] && any_hit) ? (8'd1 << hit_port) & allowed : allowed;

endmodule

`default_nettype wire
