// ============================================================================
// psw_ingress_commit.v  Commit ordering, lookup hand-off, commit-order queue
// ============================================================================
`default_nettype none

module psw_ingress_commit (
    input  wire          clk,
    input  wire [2:0]    rst_n,

    // finished frames from the fill side, per copy
    input  wire [2:0]    push,
    input  wire [8:0]    push_port,
    input  wire [32:0]   push_len,
    input  wire [47:0]   push_da,
    input  wire [47:0]   push_sa,
    output wire [23:0]   commit_taken,

    input  wire [7:0]    cfg_port_enable,
    input  wire [7:0]    port_down,
    input  wire          cfg_learn_enable,
    input  wire          age_tick,
    input  wire          scrub_tick,
    output wire          tbl_scrub_pass,

    input  wire          tbl_req,
    input  wire [1:0]    tbl_op,
    input  wire [10:0]   tbl_index,
    input  wire [63:0]   tbl_wdata,
    output wire          tbl_ack,
    output wire [63:0]   tbl_rdata,

    // commit-order queue head, per copy: [22] mask empty, [21:19] port, [18:8] len,
    // [7:0] mask
    output wire [2:0]    cq_valid,
    output wire [68:0]   cq_head,
    input  wire [2:0]    cq_pop,

    output reg  [127:0]  stat_event,
    output reg  [87:0]   stat_rx_len,

    output wire          ecc_sec_fwd,
    output wire          ecc_ded_fwd,

    output reg           ev_commit_valid,
    output reg  [2:0]    ev_commit_port,
    output reg  [15:0]   ev_commit_seq,
    output reg  [10:0]   ev_commit_len,
    output reg  [7:0]    ev_commit_mask
);

    `include "psw_ingress_crc.vh"

    wire rst_ok;
    psw_vote3 #(.W(1)) u_rst_vote (.a(rst_n[0]), .b(rst_n[1]), .c(rst_n[2]), .y(rst_ok));

    localparam PW = 4;          // pending queue pointer, eight entries and wrap
    localparam QW = 9;          // commit-order queue pointer, 256 entries and wrap

    // ------------------------------------------------------------------------
    // Pending commits: at most one per port, in the order the last halves land
    // ------------------------------------------------------------------------
    wire [3*2*PW-1:0] pend_ptr_d, pend_ptr_q;   // copy k: [PW-1:0] write, [2PW-1:PW] read
    wire [3*14-1:0]   pend_out;                  // copy k RAM output
    wire [44:0]       head_d, head_q;            // copy k: [0] valid, [3:1] port, [14:4] len
    wire [23:0]       looked;
    wire [2:0]        lk_valid, lk_take, fetch_c;
    wire [8:0]        lk_src;
    wire [32:0]       lk_len;
    wire [3*114-1:0]  mac_out;                   // copy k address RAM output
    wire [113:0]      mac_entry;
    wire [3*114-1:0]  head_mac_d, head_mac_q;    // copy k: DA, SA, DA set, SA set
    wire [113:0]      head_mac = head_mac_q[113:0];

    // addresses and their table sets, hashed on the way in
    wire [8:0] da_crc, sa_crc;

    genvar j;
    generate
        for (j = 0; j < 9; j = j + 1) begin : g_hash
            localparam [47:0] COLUMN = crc32_column(j);
            localparam [31:0] ZERO   = crc32_mac(48'd0);
            assign da_crc[j] = ^(push_da & COLUMN) ^ ZERO[j];
            assign sa_crc[j] = ^(push_sa & COLUMN) ^ ZERO[j];
        end
    endgenerate

    genvar k, p;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_pend
            wire [PW-1:0] wr = pend_ptr_q[k*2*PW +: PW];
            wire [PW-1:0] rd = pend_ptr_q[k*2*PW+PW +: PW];

            psw_ingress_lutram #(.AW(PW-1), .DW(14)) u_ram (
                .clk (clk), .we (push[k]), .waddr (wr[PW-2:0]),
                .wdata ({push_port[k*3 +: 3], push_len[k*11 +: 11]}),
                .raddr (rd[PW-2:0]), .rdata (pend_out[k*14 +: 14]));

            wire [13:0] entry;
            psw_vote3 #(.W(14)) u_vote (
                .a (pend_out[13:0]), .b (pend_out[27:14]), .c (pend_out[41:28]), .y (entry));

            // The oldest commit waits in registers for the table. The next one
            // is fetched in the cycle after a lookup, which its learn fills.
            wire [14:0] head  = head_q[k*15 +: 15];
            wire        fetch = !head[0] && wr != rd;
            assign fetch_c[k] = fetch;

            assign head_d[k*15 +: 15] = fetch ? {entry[10:0], entry[13:11], 1'b1}
                                              : {head[14:1], head[0] && !lk_take[k]};

            assign lk_valid[k]        = head[0];
            assign lk_src[k*3 +: 3]   = head[3:1];
            assign lk_len[k*11 +: 11] = head[14:4];

            assign pend_ptr_d[k*2*PW +: 2*PW] = {fetch   ? rd + 1'b1 : rd,
                                                 push[k] ? wr + 1'b1 : wr};

            // frame addresses and their sets, voted on the read like the entry
            psw_ingress_lutram #(.AW(PW-1), .DW(114)) u_mac (
                .clk (clk), .we (push[k]), .waddr (wr[PW-2:0]),
                .wdata ({push_da, push_sa, da_crc, sa_crc}),
                .raddr (rd[PW-2:0]), .rdata (mac_out[k*114 +: 114]));

            assign head_mac_d[k*114 +: 114] = fetch ? mac_entry : head_mac_q[k*114 +: 114];
        end
    endgenerate

    psw_vote3 #(.W(114)) u_mac_vote (
        .a (mac_out[113:0]), .b (mac_out[227:114]), .c (mac_out[341:228]), .y (mac_entry));

    psw_tmr_reg #(.W(2*PW), .INIT({2*PW{1'b0}}), .SHARE(1)) u_pend_ptr (
        .clk (clk), .rst_n (rst_n), .d (pend_ptr_d), .q (pend_ptr_q));

    psw_tmr_reg #(.W(15), .INIT(15'd0), .SHARE(1)) u_head (
        .clk (clk), .rst_n (rst_n), .d (head_d), .q (head_q));

    psw_tmr_reg #(.W(114), .INIT(114'd0), .SHARE(1)) u_head_mac (
        .clk (clk), .rst_n (rst_n), .d (head_mac_d), .q (head_mac_q));

    // The fill learns of a lookup from stage R of the table, registered, so
    // a port's next frame end waits two cycles after its lookup issued.
    psw_tmr_reg #(.W(8), .INIT(8'd0), .SHARE(1)) u_taken (
        .clk (clk), .rst_n (rst_n), .d (looked), .q (commit_taken));

    // ------------------------------------------------------------------------
    // Forwarding table
    // ------------------------------------------------------------------------
    wire [2:0]  room, room_d;
    wire [2:0]  res_valid;
    wire [8:0]  res_src;
    wire [32:0] res_len;
    wire [7:0]  res_mask;

    psw_fwd_table u_table (
        .clk              (clk),
        .rst_n            (rst_n),
        .lk_valid         (lk_valid),
        .lk_src           (lk_src),
        .lk_len           (lk_len),
        .lk_da            (head_mac[113:66]),
        .lk_sa            (head_mac[65:18]),
        .lk_da_set        (head_mac[17:9]),
        .lk_da_set_fetch  (mac_entry[17:9]),
        .lk_fetch         (fetch_c[0]),
        .lk_sa_set        (head_mac[8:0]),
        .room             (room),
        .lk_take          (lk_take),
        .lk_looked        (looked),
        .res_valid        (res_valid),
        .res_src          (res_src),
        .res_len          (res_len),
        .res_mask         (res_mask),
        .cfg_port_enable  (cfg_port_enable),
        .port_down        (port_down),
        .cfg_learn_enable (cfg_learn_enable),
        .age_tick         (age_tick),
        .scrub_tick       (scrub_tick),
        .scrub_pass       (tbl_scrub_pass),
        .tbl_req          (tbl_req),
        .tbl_op           (tbl_op),
        .tbl_index        (tbl_index),
        .tbl_wdata        (tbl_wdata),
        .tbl_ack          (tbl_ack),
        .tbl_rdata        (tbl_rdata),
        .ecc_sec          (ecc_sec_fwd),
        .ecc_ded          (ecc_ded_fwd));

    // ------------------------------------------------------------------------
    // Commit-order queue and sequence numbers
    // ------------------------------------------------------------------------
    // The queue is one block RAM per copy. An entry is written a cycle
    // after its result and read through the RAM's register and a second
    // one, so it is held back from the packer for three cycles after its
    // write pointer step. The read address is the next read pointer, and the
    // packer fetches no entry in the two cycles after a pop.
    wire [3*2*QW-1:0] cq_ptr_d, cq_ptr_q;
    wire [8:0]        recent_d, recent_q;
    wire [3*29-1:0]   cq_code;
    wire [28:0]       cq_voted;
    wire [22:0]       cq_entry;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_queue
            wire [QW-1:0] wr     = cq_ptr_q[k*2*QW +: QW];
            wire [QW-1:0] rd     = cq_ptr_q[k*2*QW+QW +: QW];
            wire [QW-1:0] used   = wr - rd;
            wire [2:0]    src    = res_src[k*3 +: 3];
            wire [2:0]    recent = recent_q[k*3 +: 3];
            wire [QW-1:0] rd_d   = cq_pop[k] ? rd + 1'b1 : rd;

            // an empty mask is stored with the entry, so the packer need not
            // decode it behind the queue's read
            psw_ingress_queue_ram u_ram (
                .clk (clk), .rst_n (rst_n[k]),
                .we (res_valid[k]), .waddr (wr[QW-2:0]),
                .wdata ({res_mask == 8'd0, src, res_len[k*11 +: 11], res_mask}),
                .raddr (rd_d[QW-2:0]), .rcode (cq_code[k*29 +: 29]));

            assign cq_head[k*23 +: 23] = cq_entry;

            // entries written in the last three cycles are not yet readable
            assign cq_valid[k] = used > {7'd0, {1'b0, recent[0]} + {1'b0, recent[1]} + {1'b0, recent[2]}};

            // room for every access still in the table pipeline, registered
            assign room_d[k] = used < 9'd246;

            // the late pop and write select between ready increments
            assign cq_ptr_d[k*2*QW +: 2*QW] = {rd_d, res_valid[k] ? wr + 1'b1 : wr};
            assign recent_d[k*3 +: 3]       = {recent[1:0], res_valid[k]};
        end
    endgenerate

    // The three copies' code words are voted, then corrected. An error
    // confined to one copy is outvoted, so the decoder's flags are not reported.
    psw_vote3 #(.W(29)) u_vote (
        .a (cq_code[28:0]), .b (cq_code[57:29]), .c (cq_code[86:58]), .y (cq_voted));

    psw_ecc_dec #(.DW(23)) u_dec (
        .code (cq_voted), .data (cq_entry), .sec (), .ded ());

    psw_tmr_reg #(.W(1), .INIT(1'b1), .SHARE(1)) u_room (
        .clk (clk), .rst_n (rst_n), .d (room_d), .q (room));

    psw_tmr_reg #(.W(2*QW), .INIT({2*QW{1'b0}}), .SHARE(1)) u_cq_ptr (
        .clk (clk), .rst_n (rst_n), .d (cq_ptr_d), .q (cq_ptr_q));

    psw_tmr_reg #(.W(3), .INIT(3'd0), .SHARE(1)) u_cq_recent (
        .clk (clk), .rst_n (rst_n), .d (recent_d), .q (recent_q));

    // ------------------------------------------------------------------------
    // Commit event and statistics
    // ------------------------------------------------------------------------
    wire [2:0]  src0 = res_src[2:0];
    wire [10:0] len0 = res_len[10:0];

    // The commit count feeds only the testbench event, so it is kept once and
    // without voters. The header's sequence numbers are counted in the packer.
    reg  [15:0] commit_seq [0:7];
    wire [15:0] seq_now = commit_seq[src0];

    generate
        for (p = 0; p < 8; p = p + 1) begin : g_seq
            always @(posedge clk or negedge rst_ok)
                if (!rst_ok)
                    commit_seq[p] <= 16'd0;
                else if (res_valid[0] && src0 == p)
                    commit_seq[p] <= seq_now + 16'd1;
        end
    endgenerate

    always @(posedge clk or negedge rst_ok)
        if (!rst_ok) begin
            ev_commit_valid <= 1'b0;
            stat_event      <= 128'd0;
        end else begin
            ev_commit_valid <= res_valid[0];
            stat_event      <= 128'd0;
            if (res_valid[0]) begin
                stat_event[src0*16 + 0]  <= 1'b1;
                stat_event[src0*16 + 1]  <= 1'b1;
                stat_event[src0*16 + 14] <= res_mask == 8'd0;
            end
        end

    always @(posedge clk) begin
        ev_commit_port <= src0;
        ev_commit_seq  <= seq_now;
        ev_commit_len  <= len0;
        ev_commit_mask <= res_mask;
        stat_rx_len    <= {8{len0}};
    end

endmodule

`default_nettype wire
