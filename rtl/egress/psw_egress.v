// ============================================================================
// psw_egress.v  Queue manager, egress rings and transmit readers
// ============================================================================
`default_nettype none

module psw_egress (
    input  wire          clk,
    input  wire [2:0]    rst_n,
    input  wire          scrub_tick,

    // admission
    input  wire          adm_req,
    input  wire [10:0]   adm_len,
    input  wire [7:0]    adm_mask,
    input  wire [2:0]    adm_src,
    input  wire [15:0]   adm_seq,
    output wire          adm_ack,
    output wire [7:0]    adm_granted,

    // admission record
    output wire          rec_valid,
    output wire [7:0]    rec_mask,
    output wire [10:0]   rec_len,
    output wire [2:0]    rec_src,
    output wire [15:0]   rec_seq,
    input  wire          rec_pop,

    // ring writes and descriptors from the realigner
    input  wire [7:0]    ra_we,
    input  wire [79:0]   ra_addr,
    input  wire [1023:0] ra_data,
    input  wire [7:0]    rb_we,
    input  wire [79:0]   rb_addr,
    input  wire [1023:0] rb_data,
    input  wire [7:0]    desc_valid,
    input  wire [111:0]  desc_start,
    input  wire [87:0]   desc_len,
    input  wire [7:0]    desc_abort,

    // transmit FIFOs
    output wire [7:0]    txf_valid,
    output wire [191:0]  txf_data,
    output wire [15:0]   txf_count,
    output wire [7:0]    txf_eof,
    output wire [7:0]    txf_abort,
    input  wire [7:0]    txf_ready,

    // statistics and ECC events
    output wire [7:0]    stat_egress_drop,
    output wire [7:0]    ecc_sec_ring,
    output wire [7:0]    ecc_ded_ring,
    output wire [7:0]    ecc_sec_desc,
    output wire [7:0]    ecc_ded_desc,

    // simulation event taps
    output wire          ev_admit_valid,
    output wire [2:0]    ev_admit_src,
    output wire [15:0]   ev_admit_seq,
    output wire [7:0]    ev_admit_mask,
    output wire [7:0]    ev_admit_granted,
    output wire [7:0]    ev_release_valid,
    output wire [87:0]   ev_release_bytes
);

    // ------------------------------------------------------------------------
    // Queue manager
    // ------------------------------------------------------------------------

    wire [23:0]  rel_valid;
    wire [263:0] rel_bytes;

    psw_egress_qm u_qm (
        .clk              (clk),
        .rst_n            (rst_n),
        .adm_req          (adm_req),
        .adm_len          (adm_len),
        .adm_mask         (adm_mask),
        .adm_src          (adm_src),
        .adm_seq          (adm_seq),
        .adm_ack          (adm_ack),
        .adm_granted      (adm_granted),
        .rec_valid        (rec_valid),
        .rec_mask         (rec_mask),
        .rec_len          (rec_len),
        .rec_src          (rec_src),
        .rec_seq          (rec_seq),
        .rec_pop          (rec_pop),
        .rel_valid        (rel_valid),
        .rel_bytes        (rel_bytes),
        .stat_egress_drop (stat_egress_drop),
        .ev_admit_src     (ev_admit_src),
        .ev_admit_seq     (ev_admit_seq),
        .ev_admit_mask    (ev_admit_mask));

    assign ev_admit_valid   = adm_ack;
    assign ev_admit_granted = adm_granted;

    assign ev_release_valid = rel_valid[7:0];
    assign ev_release_bytes = rel_bytes[87:0];

    // ------------------------------------------------------------------------
    // Ring read engine and scrub agents
    // ------------------------------------------------------------------------

    wire [23:0]   rd_req, rd_grant, ret_valid;
    wire [239:0]  rd_addr;
    wire [15:0]   rd_rot;
    wire [127:0]  ret_data;
    wire          ret_ded;

    wire [7:0]    b_en, b_we;
    wire [79:0]   b_addr;
    wire [1023:0] b_data;
    wire [1151:0] b_dout;

    psw_egress_engine u_engine (
        .clk          (clk),
        .rst_n        (rst_n),
        .scrub_tick   (scrub_tick),
        .ra_we        (ra_we),
        .ra_addr      (ra_addr),
        .rb_we        (rb_we),
        .rb_addr      (rb_addr),
        .rb_data      (rb_data),
        .rd_req       (rd_req),
        .rd_addr      (rd_addr),
        .rd_rot       (rd_rot),
        .rd_grant     (rd_grant),
        .ret_valid    (ret_valid),
        .ret_data     (ret_data),
        .ret_ded      (ret_ded),
        .b_en         (b_en),
        .b_we         (b_we),
        .b_addr       (b_addr),
        .b_data       (b_data),
        .b_dout       (b_dout),
        .ecc_sec      (ecc_sec_ring),
        .ecc_ded      (ecc_ded_ring));

    // ------------------------------------------------------------------------
    // Descriptor decoder
    // ------------------------------------------------------------------------

    wire [287:0] desc_code;
    wire [7:0]   desc_fresh, desc_loaded;
    wire [431:0] desc_head;

    psw_egress_desc_dec u_desc_dec (
        .clk        (clk),
        .rst_n      (rst_n),
        .code       (desc_code),
        .fresh      (desc_fresh),
        .loaded     (desc_loaded),
        .head       (desc_head),
        .ecc_sec    (ecc_sec_desc),
        .ecc_ded    (ecc_ded_desc));

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    genvar p, k;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_port
            wire [2:0]  desc_ready, desc_idle;
            wire [41:0] desc_tail;
            wire [2:0]  req, grant, ret, rel;
            wire [29:0] addr;
            wire [32:0] bytes;

            psw_egress_desc u_desc (
                .clk        (clk),
                .rst_n      (rst_n),
                .push       (desc_valid[p]),
                .push_start (desc_start[p*14 +: 14]),
                .push_len   (desc_len[p*11 +: 11]),
                .push_abort (desc_abort[p]),
                .ready      (desc_ready),
                .idle       (desc_idle),
                .tail       (desc_tail),
                .code       (desc_code[p*36 +: 36]),
                .fresh      (desc_fresh[p]));

            psw_egress_ring u_ring (
                .clk    (clk),
                .rst_n  (rst_n),
                .a_we   (ra_we[p]),
                .a_addr (ra_addr[p*10 +: 10]),
                .a_data (ra_data[p*128 +: 128]),
                .b_en   (b_en[p]),
                .b_we   (b_we[p]),
                .b_addr (b_addr[p*10 +: 10]),
                .b_data (b_data[p*128 +: 128]),
                .b_dout (b_dout[p*144 +: 144]));

            psw_egress_reader u_reader (
                .clk        (clk),
                .rst_n      (rst_n),
                .desc_ready  (desc_ready),
                .desc_idle   (desc_idle),
                .desc_loaded (desc_loaded[p]),
                .desc_head   (desc_head[p*54 +: 54]),
                .desc_tail   (desc_tail),
                .rd_req     (req),
                .rd_addr    (addr),
                .rd_rot     (rd_rot[p*2 +: 2]),
                .rd_grant   (grant),
                .ret_valid  (ret),
                .ret_data   (ret_data),
                .ret_ded    (ret_ded),
                .rel_valid  (rel),
                .rel_bytes  (bytes),
                .txf_valid  (txf_valid[p]),
                .txf_data   (txf_data[p*24 +: 24]),
                .txf_count  (txf_count[p*2 +: 2]),
                .txf_eof    (txf_eof[p]),
                .txf_abort  (txf_abort[p]),
                .txf_ready  (txf_ready[p]));

            // copy k of port p at k*8 + p
            for (k = 0; k < 3; k = k + 1) begin : g_copy
                assign rd_req[k*8 + p]             = req[k];
                assign rd_addr[k*80 + p*10 +: 10]  = addr[k*10 +: 10];
                assign grant[k]                    = rd_grant[k*8 + p];
                assign ret[k]                      = ret_valid[k*8 + p];
                assign rel_valid[k*8 + p]          = rel[k];
                assign rel_bytes[k*88 + p*11 +: 11] = bytes[k*11 +: 11];
            end
        end
    endgenerate

endmodule

`default_nettype wire
