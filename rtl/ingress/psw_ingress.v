// ============================================================================
// psw_ingress.v  Ingress staging, forwarding and packing onto the bus
// ============================================================================
`default_nettype none

module psw_ingress (
    input  wire          clk,
    input  wire [2:0]    rst_n,

    input  wire [7:0]    rxf_valid,
    input  wire [191:0]  rxf_data,
    input  wire [15:0]   rxf_count,
    input  wire [7:0]    rxf_eof,
    input  wire [7:0]    rxf_bad,
    input  wire [23:0]   rxf_code,
    output wire [7:0]    rxf_pop,
    input  wire [7:0]    port_down,

    input  wire [7:0]    cfg_port_enable,
    input  wire          cfg_learn_enable,
    input  wire          age_tick,
    input  wire          scrub_tick,

    input  wire          tbl_req,
    input  wire [1:0]    tbl_op,
    input  wire [10:0]   tbl_index,
    input  wire [63:0]   tbl_wdata,
    output wire          tbl_ack,
    output wire [63:0]   tbl_rdata,
    output wire          tbl_scrub_pass,

    output wire          adm_req,
    output wire [10:0]   adm_len,
    output wire [7:0]    adm_mask,
    output wire [2:0]    adm_src,
    output wire [15:0]   adm_seq,
    input  wire          adm_ack,
    input  wire [7:0]    adm_granted,

    output wire          bus_valid,
    output wire          bus_head,
    output wire          bus_tail,
    output wire [3:0]    bus_tail_offset,
    output wire          bus_abort,
    output wire [127:0]  bus_data,
    input  wire          bus_credit,

    output wire [127:0]  stat_event_rx,
    output wire [87:0]   stat_rx_len,

    output wire          ecc_sec_fwd,
    output wire          ecc_ded_fwd,
    output wire          ecc_sec_stg,
    output wire          ecc_ded_stg,

    output wire          ev_commit_valid,
    output wire [2:0]    ev_commit_port,
    output wire [15:0]   ev_commit_seq,
    output wire [10:0]   ev_commit_len,
    output wire [7:0]    ev_commit_mask
);

    wire rst_ok;
    psw_vote3 #(.W(1)) u_rst_vote (.a(rst_n[0]), .b(rst_n[1]), .c(rst_n[2]), .y(rst_ok));

    wire         wl_valid, wh_valid;
    wire [9:0]   wl_addr, wh_addr;
    wire [63:0]  wl_data, wh_data;
    wire [191:0] read_ptr;
    wire [23:0]  commit_taken;
    wire [2:0]   push;
    wire [8:0]   push_port;
    wire [32:0]  push_len;
    wire [47:0]  push_da, push_sa;
    wire [127:0] fill_event, commit_event;

    psw_ingress_fill u_fill (
        .clk             (clk),
        .rst_n           (rst_n),
        .rxf_valid       (rxf_valid),
        .rxf_data        (rxf_data),
        .rxf_count       (rxf_count),
        .rxf_eof         (rxf_eof),
        .rxf_bad         (rxf_bad),
        .rxf_code        (rxf_code),
        .rxf_pop         (rxf_pop),
        .port_down       (port_down),
        .cfg_port_enable (cfg_port_enable),
        .read_ptr        (read_ptr),
        .commit_taken    (commit_taken),
        .wl_valid        (wl_valid),
        .wl_addr         (wl_addr),
        .wl_data         (wl_data),
        .wh_valid        (wh_valid),
        .wh_addr         (wh_addr),
        .wh_data         (wh_data),
        .push            (push),
        .push_port       (push_port),
        .push_len        (push_len),
        .push_da         (push_da),
        .push_sa         (push_sa),
        .stat_event      (fill_event));

    wire [2:0]  cq_valid, cq_pop;
    wire [68:0] cq_head;

    psw_ingress_commit u_commit (
        .clk              (clk),
        .rst_n            (rst_n),
        .push             (push),
        .push_port        (push_port),
        .push_len         (push_len),
        .push_da          (push_da),
        .push_sa          (push_sa),
        .commit_taken     (commit_taken),
        .cfg_port_enable  (cfg_port_enable),
        .port_down        (port_down),
        .cfg_learn_enable (cfg_learn_enable),
        .age_tick         (age_tick),
        .scrub_tick       (scrub_tick),
        .tbl_scrub_pass   (tbl_scrub_pass),
        .tbl_req          (tbl_req),
        .tbl_op           (tbl_op),
        .tbl_index        (tbl_index),
        .tbl_wdata        (tbl_wdata),
        .tbl_ack          (tbl_ack),
        .tbl_rdata        (tbl_rdata),
        .cq_valid         (cq_valid),
        .cq_head          (cq_head),
        .cq_pop           (cq_pop),
        .stat_event       (commit_event),
        .stat_rx_len      (stat_rx_len),
        .ecc_sec_fwd      (ecc_sec_fwd),
        .ecc_ded_fwd      (ecc_ded_fwd),
        .ev_commit_valid  (ev_commit_valid),
        .ev_commit_port   (ev_commit_port),
        .ev_commit_seq    (ev_commit_seq),
        .ev_commit_len    (ev_commit_len),
        .ev_commit_mask   (ev_commit_mask));

    wire         rd_en, rd_idle, rd_valid, rd_ded;
    wire [9:0]   rd_addr;
    wire [127:0] rd_data;
    wire [7:0]   ecc_event;

    psw_ingress_staging u_staging (
        .clk        (clk),
        .rst_n      (rst_n),
        .wl_valid   (wl_valid),
        .wl_addr    (wl_addr),
        .wl_data    (wl_data),
        .wh_valid   (wh_valid),
        .wh_addr    (wh_addr),
        .wh_data    (wh_data),
        .rd_en      (rd_en),
        .rd_addr    (rd_addr),
        .rd_idle    (rd_idle),
        .rd_valid   (rd_valid),
        .rd_data    (rd_data),
        .rd_ded     (rd_ded),
        .scrub_tick (scrub_tick),
        .ecc_sec    (ecc_sec_stg),
        .ecc_ded    (ecc_ded_stg));

    psw_ingress_packer u_packer (
        .clk             (clk),
        .rst_n           (rst_n),
        .cq_valid        (cq_valid),
        .cq_head         (cq_head),
        .cq_pop          (cq_pop),
        .adm_req         (adm_req),
        .adm_len         (adm_len),
        .adm_mask        (adm_mask),
        .adm_src         (adm_src),
        .adm_seq         (adm_seq),
        .adm_ack         (adm_ack),
        .adm_granted     (adm_granted),
        .rd_en           (rd_en),
        .rd_addr         (rd_addr),
        .rd_idle         (rd_idle),
        .rd_valid        (rd_valid),
        .rd_data         (rd_data),
        .rd_ded          (rd_ded),
        .read_ptr        (read_ptr),
        .bus_valid       (bus_valid),
        .bus_head        (bus_head),
        .bus_tail        (bus_tail),
        .bus_tail_offset (bus_tail_offset),
        .bus_abort       (bus_abort),
        .bus_data        (bus_data),
        .bus_credit      (bus_credit),
        .ecc_event       (ecc_event));

    // ------------------------------------------------------------------------
    // Statistics events
    // ------------------------------------------------------------------------
    // A staging double-bit error and a receive FIFO code 7 of one port can meet
    // in one cycle on counter 8, so the staging one waits for a free cycle.
    reg  [7:0]   ecc_wait;
    wire [7:0]   fill_ecc;
    wire [7:0]   ecc_out;
    reg  [127:0] merged;
    integer      i;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_ecc
            assign fill_ecc[p] = fill_event[p*16 + 8];
            assign ecc_out[p]  = !fill_ecc[p] && (ecc_wait[p] || ecc_event[p]);
        end
    endgenerate

    always @(posedge clk or negedge rst_ok)
        if (!rst_ok)
            ecc_wait <= 8'd0;
        else
            ecc_wait <= (ecc_wait | ecc_event) & ~ecc_out;

    always @* begin
        merged = fill_event | commit_event;
        for (i = 0; i < 8; i = i + 1)
            merged[i*16 + 8] = fill_ecc[i] | ecc_out[i];
    end

    assign stat_event_rx = merged;

endmodule

`default_nettype wire
