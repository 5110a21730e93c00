// ============================================================================
// psw_ingress_packer.v  Admission, staging read-out and bus packing
// ============================================================================
`default_nettype none

module psw_ingress_packer (
    input  wire          clk,
    input  wire [2:0]    rst_n,

    // commit-order queue head, per copy: [22] mask empty, [21:19] port, [18:8] len,
    // [7:0] mask
    input  wire [2:0]    cq_valid,
    input  wire [68:0]   cq_head,
    output wire [2:0]    cq_pop,

    // admission
    output wire          adm_req,
    output wire [10:0]   adm_len,
    output wire [7:0]    adm_mask,
    output wire [2:0]    adm_src,
    output wire [15:0]   adm_seq,
    input  wire          adm_ack,
    input  wire [7:0]    adm_granted,

    // staging read port
    output wire          rd_en,
    output wire [9:0]    rd_addr,
    output wire          rd_idle,       // no read now and none can start
    input  wire          rd_valid,
    input  wire [127:0]  rd_data,
    input  wire          rd_ded,
    output wire [191:0]  read_ptr,      // copy k port p at [k*64 + p*8 +: 8]

    // fabric bus
    output reg           bus_valid,
    output reg           bus_head,
    output reg           bus_tail,
    output reg  [3:0]    bus_tail_offset,
    output reg           bus_abort,
    output reg  [127:0]  bus_data,
    input  wire          bus_credit,

    output reg  [7:0]    ecc_event       // rx_ecc of the source port
);

    `include "psw_ingress_crc.vh"

    wire rst_ok;
    psw_vote3 #(.W(1)) u_rst_vote (.a(rst_n[0]), .b(rst_n[1]), .c(rst_n[2]), .y(rst_ok));

    // ------------------------------------------------------------------------
    // Triplicated state
    // ------------------------------------------------------------------------
    // front end:  [0] req, [1] next valid, [4:2] next port, [15:5] next len,
    //             [23:16] next grant
    // reader:     [24] active, [27:25] port, [34:28] words left, [44:35] credits
    // pipeline:   [54:45] stage 1, [64:55] stage 2, [74:65] stage 3,
    //             each {port[2:0], bytes[3:0], last, first, valid}
    // packing:    [78:75] offset, [79] tail pending, [80] tail abort, [81] abort
    // start:      [88:82] next words, [89] credits suffice
    // queue head: [90] valid, [93:91] port, [104:94] len, [112:105] mask,
    //             [113] mask empty, [114] popped in the last cycle
    // next grant: [115] not empty
    // queue read: [116] popped two cycles ago, head settling
    // read address: [126:117] port and word of this cycle's read, if any
    localparam SW = 127;

    wire [3*SW-1:0]  st_d, st_q;
    wire [3*64-1:0]  rp_d, rp_q;
    wire [3*128-1:0] seq_d, seq_q;

    reg  [127:0] pack_word;             // decoded word at the packing stage
    reg          pack_ded;

    wire [2:0]  start_c, emit_c, flush_c;
    wire        taken_0;
    wire        issue_0;

    genvar k, p;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_copy
            wire [SW-1:0] s = st_q[k*SW +: SW];

            wire        fe_req     = s[0];
            wire        nx_valid   = s[1];
            wire [2:0]  nx_port    = s[4:2];
            wire [10:0] nx_len     = s[15:5];
            wire [7:0]  nx_grant   = s[23:16];
            wire        rd_active  = s[24];
            wire [2:0]  rd_port    = s[27:25];
            wire [6:0]  rd_left    = s[34:28];
            wire [9:0]  credits    = s[44:35];
            wire [9:0]  s1         = s[54:45];
            wire [9:0]  s2         = s[64:55];
            wire [9:0]  s3         = s[74:65];
            wire [3:0]  offset     = s[78:75];
            wire        tail_pend  = s[79];
            wire        tail_abort = s[80];
            wire        abort_acc  = s[81];
            wire [6:0]  nx_words   = s[88:82];
            wire        fits       = s[89];

            wire        hd_valid   = s[90];
            wire [2:0]  hd_port    = s[93:91];
            wire [10:0] hd_len     = s[104:94];
            wire [7:0]  hd_mask    = s[112:105];
            wire        hd_empty   = s[113];
            wire        popped     = s[114];
            wire        nx_some    = s[115];
            wire        settling   = s[116];
            wire [9:0]  ra         = s[126:117];

            // front end: the queue head is fetched into registers, then one
            // admission at a time, one frame waiting to start
            wire ready     = hd_valid && !fe_req && !nx_valid;
            wire filtered  = ready && hd_empty;
            wire ask       = ready && !hd_empty;
            wire acked     = fe_req && adm_ack;
            wire taken     = filtered || acked;
            // The queue pointer moves a cycle after the fetch, from a
            // register, and the queue's block RAM shows the new head two
            // cycles after that, so no fetch is made in those two cycles.
            wire fetch     = (!hd_valid || taken) && cq_valid[k] && !popped && !settling;
            assign cq_pop[k] = popped;

            // reader
            // The credit check is made a cycle ahead. Up to three words in the
            // read pipeline, a flush beat and the beat of that cycle can still
            // take credits, so the frame's words + 1 are checked with a margin of 5.
            wire [10:0] span     = hd_len + 11'd23;
            wire [6:0]  words    = nx_words;
            wire        fits_d   = nx_valid && {1'b0, credits} >= {4'd0, nx_words} + 11'd6;
            wire        skip     = !rd_active && nx_valid && !nx_some;
            wire        start    = !rd_active && nx_valid && nx_some && fits;
            wire        issue    = start || rd_active;
            wire [2:0]  ip       = rd_active ? rd_port : nx_port;
            wire [3:0]  nb       = nx_len[3:0] + 4'd8;
            wire        is_last  = start ? words == 7'd1 : rd_left == 7'd1;
            wire [9:0]  s1_d     = {ip, rd_active ? s1[6:3] : nb, is_last, start, issue};
            wire        active_d = start ? words != 7'd1 : (rd_active && rd_left != 7'd1);

            // The staging address of the next cycle's read is made in this
            // cycle. A frame being read takes the next word, and a frame that
            // may start takes its port's pointer, which a read of that port in
            // this cycle moves on by one. A frame can start only a cycle after
            // it became the next one, so its port is already settled here.
            wire [6:0]  nx_ptr   = rp_q[k*64 + nx_port*8 +: 7];
            wire        bump     = issue && ip == nx_port;
            wire [9:0]  ra_d     = active_d ? {ip, ra[6:0] + 7'd1} : {nx_port, nx_ptr + {6'd0, bump}};
            assign start_c[k] = start;

            if (k == 0) begin : g_zero
                assign issue_0      = issue;
                assign taken_0      = taken;
            end

            // packing of stage 3
            wire        v3      = s3[0];
            wire        first3  = s3[1];
            wire        last3   = s3[2];
            wire [4:0]  n3      = s3[6:3] == 4'd0 ? 5'd16 : {1'b0, s3[6:3]};
            wire [4:0]  total   = {1'b0, offset} + (last3 ? n3 : 5'd16);
            wire        ab_cur  = (!first3 && abort_acc) || pack_ded;
            wire        emit    = v3 ? total[4] : tail_pend;
            assign emit_c[k]  = emit;
            assign flush_c[k] = !v3 && tail_pend;

            wire [3:0]  offset_d     = v3 ? total[3:0] : (tail_pend ? 4'd0 : offset);
            wire        tail_pend_d  = v3 ? last3 && total[3:0] != 4'd0 : 1'b0;
            wire        tail_abort_d = v3 ? ab_cur : tail_abort;
            wire        abort_d      = v3 ? ab_cur : abort_acc;

            wire [9:0]  credits_d = bus_credit ? (emit ? credits : credits + 10'd1)
                                               : (emit ? credits - 10'd1 : credits);

            wire        nx_valid_d = (nx_valid && !start && !skip) || taken;

            wire [22:0] head = cq_head[k*23 +: 23];

            assign st_d[k*SW +: SW] = {
                ra_d,
                popped,
                taken ? !filtered && adm_granted != 8'd0 : nx_some,
                fetch,
                fetch ? head[22] : hd_empty,
                fetch ? {head[7:0], head[18:8], head[21:19]} : {hd_mask, hd_len, hd_port},
                fetch || (hd_valid && !taken),
                fits_d && !start && !skip,
                taken ? span[10:4] : nx_words,
                abort_d, tail_abort_d, tail_pend_d, offset_d,
                s2, s1, s1_d,
                credits_d,
                start ? words - 7'd1 : (rd_active ? rd_left - 7'd1 : rd_left),
                start ? nx_port : rd_port,
                active_d,
                taken ? (filtered ? 8'd0 : adm_granted) : nx_grant,
                taken ? hd_len  : nx_len,
                taken ? hd_port : nx_port,
                nx_valid_d,
                ask || (fe_req && !adm_ack)};

            // a skip never meets an issue, so one adder per pointer serves both
            wire [7:0] step = skip ? {1'b0, words} : 8'd1;

            for (p = 0; p < 8; p = p + 1) begin : g_port
                wire [7:0]  rp   = rp_q[k*64 + p*8 +: 8];
                wire [15:0] sq   = seq_q[k*128 + p*16 +: 16];
                wire        move = (issue && ip == p) || (skip && nx_port == p);
                assign rp_d[k*64 + p*8 +: 8] = move ? rp + step : rp;
                assign seq_d[k*128 + p*16 +: 16] = (taken && hd_port == p) ? sq + 16'd1 : sq;
            end
        end
    endgenerate

    psw_tmr_reg #(.W(SW), .INIT({{SW-45{1'b0}}, 10'd512, 35'd0}), .SHARE(1)) u_state (
        .clk (clk), .rst_n (rst_n), .d (st_d), .q (st_q));
    psw_tmr_reg #(.W(64),  .INIT(64'd0), .SHARE(1))  u_rp  (.clk (clk), .rst_n (rst_n), .d (rp_d),  .q (rp_q));
    psw_tmr_reg #(.W(128), .INIT(128'd0), .SHARE(1)) u_seq (.clk (clk), .rst_n (rst_n), .d (seq_d), .q (seq_q));

    assign read_ptr = rp_q;

    // ------------------------------------------------------------------------
    // Admission request, from the voted queue head
    // ------------------------------------------------------------------------
    wire [2:0] head_port = st_q[93:91];

    assign adm_req  = st_q[0];
    assign adm_src  = head_port;
    assign adm_len  = st_q[104:94];
    assign adm_mask = st_q[112:105];
    assign adm_seq  = seq_q[head_port*16 +: 16];

    // ------------------------------------------------------------------------
    // Staging read and header
    // ------------------------------------------------------------------------
    assign rd_en   = issue_0;
    assign rd_addr = st_q[126:117];
    assign rd_idle = !st_q[24] && !st_q[1];

    reg  [15:0] nx_seq;
    reg  [63:0] header_next, header;
    wire [2:0]  nx_port0  = st_q[4:2];
    wire [10:0] nx_len0   = st_q[15:5];
    wire [7:0]  nx_grant0 = st_q[23:16];
    wire [47:0] fields    = {nx_seq[7:0], nx_seq[15:8], nx_len0[7:0], 5'd0, nx_len0[10:8],
                             5'd0, nx_port0, nx_grant0};
    wire [15:0] crc;

    generate
        for (p = 0; p < 16; p = p + 1) begin : g_crc
            localparam [47:0] COLUMN = crc16_column(p);
            localparam [15:0] ZERO   = crc16_header(48'd0);
            assign crc[p] = ^(fields & COLUMN) ^ ZERO[p];
        end
    endgenerate

    // The header is encoded every cycle and taken at the start. The fields
    // are settled from the cycle after the admission, and a frame starts two
    // cycles after its admission at the earliest, because fits is registered.
    always @(posedge clk) begin
        if (taken_0)
            nx_seq <= adm_seq;
        header_next <= {crc[7:0], crc[15:8], fields};
        if (start_c[0])
            header <= header_next;
    end

    // decoded word, header in the slot of a frame's first word
    wire [9:0]   s2_0 = st_q[64:55];

    always @(posedge clk) begin
        pack_word <= s2_0[1] ? {rd_data[127:64], header} : rd_data;
        pack_ded  <= rd_ded;
    end

    // ------------------------------------------------------------------------
    // Packing: one rotator and a carry register
    // ------------------------------------------------------------------------
    wire [9:0]   s3_0       = st_q[74:65];
    wire [3:0]   offset0    = st_q[78:75];
    wire         tail_pend0 = st_q[79];
    wire         tail_abrt0 = st_q[80];
    wire         abort_acc0 = st_q[81];
    wire [4:0]   n3_0       = s3_0[6:3] == 4'd0 ? 5'd16 : {1'b0, s3_0[6:3]};
    wire [4:0]   total0     = {1'b0, offset0} + (s3_0[2] ? n3_0 : 5'd16);
    wire         ab_cur0    = (!s3_0[1] && abort_acc0) || pack_ded;

    wire [127:0] rot1       = offset0[0] ? {pack_word[119:0], pack_word[127:120]} : pack_word;
    wire [127:0] rot2       = offset0[1] ? {rot1[111:0], rot1[127:112]} : rot1;
    wire [127:0] rot4       = offset0[2] ? {rot2[95:0],  rot2[127:96]}  : rot2;
    wire [127:0] rotated    = offset0[3] ? {rot4[63:0],  rot4[127:64]}  : rot4;
    reg  [127:0] low_mask;
    integer      b;

    always @*
        for (b = 0; b < 16; b = b + 1)
            low_mask[b*8 +: 8] = (b < offset0 || flush_c[0]) ? 8'hFF : 8'h00;

    reg  [127:0] carry;
    wire [127:0] beat       = (carry & low_mask) | (rotated & ~low_mask);

    always @(posedge clk)
        if (s3_0[0])
            carry <= total0[4] ? rotated : beat;

    always @(posedge clk or negedge rst_ok)
        if (!rst_ok) begin
            bus_valid       <= 1'b0;
            bus_head        <= 1'b0;
            bus_tail        <= 1'b0;
            bus_tail_offset <= 4'd0;
            bus_abort       <= 1'b0;
            ecc_event       <= 8'd0;
        end else begin
            bus_valid       <= emit_c[0];
            bus_head        <= s3_0[0] && s3_0[1];
            bus_tail        <= tail_pend0 || (s3_0[0] && s3_0[2] && total0 == 5'd16);
            bus_tail_offset <= tail_pend0 ? offset0 - 4'd1 : 4'd15;
            bus_abort       <= tail_pend0 ? tail_abrt0 : (s3_0[0] && s3_0[2] && total0 == 5'd16 && ab_cur0);
            ecc_event       <= (s3_0[0] && s3_0[2] && ab_cur0) ? 8'd1 << s3_0[9:7] : 8'd0;
        end

    always @(posedge clk)
        bus_data <= beat;

endmodule

`default_nettype wire
