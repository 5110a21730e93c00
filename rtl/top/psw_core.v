// ============================================================================
// psw_core.v  Switch logic without pads and device primitives
// ============================================================================
`default_nettype none

module psw_core #(
    parameter SCRUB_PERIOD    = 546,
    parameter AGE_PRESCALE    = 12500000,
    parameter RX_RUN_UNITS    = 63,
    parameter PHY_RST_CYCLES  = 500000,
    parameter PHY_WAIT_CYCLES = 250000
) (
    input  wire         clk_sup,
    input  wire [2:0]   por_n,
    input  wire         ref_a,
    input  wire         ref_b,
    input  wire         pll_lock_a,
    input  wire         pll_lock_b,
    input  wire         clk_fab,
    input  wire         clk_reg,
    input  wire         clk_tx,
    output wire         dcs_sel,
    output wire         dcs_force,
    output wire         txmux_en_a,
    output wire         txmux_en_b,
    output wire         txmux_clear,

    input  wire [7:0]   rx_clk,
    input  wire [63:0]  rx_d,
    input  wire [7:0]   rx_ctl_r,
    input  wire [7:0]   rx_ctl_f,
    output wire [63:0]  tx_d,
    output wire [7:0]   tx_ctl_r,
    output wire [7:0]   tx_ctl_f,

    output wire         mdc,
    output wire         mdio_o,
    output wire         mdio_oe,
    input  wire         mdio_i,
    output wire         phy_rst_n,

    input  wire         qspi_sck,
    input  wire         qspi_cs_n,
    input  wire [3:0]   qspi_io_i,
    output wire [3:0]   qspi_io_o,
    output wire         qspi_io_oe,

    output wire [2:0]   alarm_n,

    // testbench event taps, fabric domain
    output wire         ev_commit_valid,
    output wire [2:0]   ev_commit_port,
    output wire [15:0]  ev_commit_seq,
    output wire [10:0]  ev_commit_len,
    output wire [7:0]   ev_commit_mask,
    output wire         ev_admit_valid,
    output wire [2:0]   ev_admit_src,
    output wire [15:0]  ev_admit_seq,
    output wire [7:0]   ev_admit_mask,
    output wire [7:0]   ev_admit_granted,
    output wire [7:0]   ev_release_valid,
    output wire [87:0]  ev_release_bytes
);

    // ------------------------------------------------------------------------
    // Nets between units
    // ------------------------------------------------------------------------

    wire [2:0]    fab_rst_n, tx_rst_n, reg_rst_n, por_reg_n;
    wire [23:0]   rx_rst_n;
    wire [7:0]    port_down;
    wire [7:0]    cfg_port_enable;
    wire          cfg_learn_enable, age_tick, scrub_tick;

    wire          tbl_req, tbl_ack, tbl_scrub_pass;
    wire [1:0]    tbl_op;
    wire [10:0]   tbl_index;
    wire [63:0]   tbl_wdata, tbl_rdata;

    wire [7:0]    rx_alive;
    wire [7:0]    rxf_valid, rxf_eof, rxf_bad, rxf_pop;
    wire [191:0]  rxf_data;
    wire [15:0]   rxf_count;
    wire [23:0]   rxf_code;

    wire [7:0]    txf_valid, txf_eof, txf_abort, txf_ready;
    wire [191:0]  txf_data;
    wire [15:0]   txf_count;

    wire          adm_req, adm_ack;
    wire [10:0]   adm_len;
    wire [7:0]    adm_mask, adm_granted;
    wire [2:0]    adm_src;
    wire [15:0]   adm_seq;

    wire          bus_valid, bus_head, bus_tail, bus_abort, bus_credit;
    wire [3:0]    bus_tail_offset;
    wire [127:0]  bus_data;

    wire          rec_valid, rec_pop;
    wire [7:0]    rec_mask;
    wire [10:0]   rec_len;
    wire [2:0]    rec_src;
    wire [15:0]   rec_seq;

    wire [7:0]    ra_we, rb_we, desc_valid, desc_abort;
    wire [79:0]   ra_addr, rb_addr;
    wire [1023:0] ra_data, rb_data;
    wire [111:0]  desc_start;
    wire [87:0]   desc_len;

    wire [127:0]  stat_event_rx;
    wire [87:0]   stat_rx_len, stat_tx_len;
    wire [7:0]    stat_egress_drop, stat_ring_abort;
    wire [7:0]    stat_tx_frame, stat_tx_abort, stat_tx_fcs;

    wire [34:0]   ecc_sec, ecc_ded;

    // ------------------------------------------------------------------------
    // Control: resets, supervisor, registers, statistics, error log, MDIO
    // ------------------------------------------------------------------------

    // statistics events, counter c of port p at p*16 + c
    reg [127:0] stat_event;
    integer port;
    always @* begin
        stat_event = stat_event_rx;
        for (port = 0; port < 8; port = port + 1) begin
            stat_event[port*16 + 9]  = stat_egress_drop[port];
            stat_event[port*16 + 10] = stat_tx_frame[port];
            stat_event[port*16 + 11] = stat_tx_frame[port];
            stat_event[port*16 + 12] = stat_tx_abort[port];
            stat_event[port*16 + 13] = stat_tx_fcs[port];
            stat_event[port*16 + 15] = stat_ring_abort[port];
        end
    end

    psw_ctrl #(
        .SCRUB_PERIOD    (SCRUB_PERIOD),
        .AGE_PRESCALE    (AGE_PRESCALE),
        .RX_RUN_UNITS    (RX_RUN_UNITS),
        .PHY_RST_CYCLES  (PHY_RST_CYCLES),
        .PHY_WAIT_CYCLES (PHY_WAIT_CYCLES)
    ) u_ctrl (
        .clk_sup          (clk_sup),
        .clk_fab          (clk_fab),
        .clk_tx           (clk_tx),
        .clk_reg          (clk_reg),
        .clk_rx           (rx_clk),
        .por_n            (por_n),
        .ref_a            (ref_a),
        .ref_b            (ref_b),
        .pll_lock_a       (pll_lock_a),
        .pll_lock_b       (pll_lock_b),
        .dcs_sel          (dcs_sel),
        .dcs_force        (dcs_force),
        .txmux_en_a       (txmux_en_a),
        .txmux_en_b       (txmux_en_b),
        .txmux_clear      (txmux_clear),
        .fab_rst_n        (fab_rst_n),
        .tx_rst_n         (tx_rst_n),
        .reg_rst_n        (reg_rst_n),
        .por_reg_n        (por_reg_n),
        .rx_rst_n         (rx_rst_n),
        .port_down        (port_down),
        .cfg_port_enable  (cfg_port_enable),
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
        .stat_event       (stat_event),
        .stat_rx_len      (stat_rx_len),
        .stat_tx_len      (stat_tx_len),
        .ecc_sec          (ecc_sec),
        .ecc_ded          (ecc_ded),
        .qspi_sck         (qspi_sck),
        .qspi_cs_n        (qspi_cs_n),
        .qspi_io_i        (qspi_io_i),
        .qspi_io_o        (qspi_io_o),
        .qspi_io_oe       (qspi_io_oe),
        .mdc              (mdc),
        .mdio_o           (mdio_o),
        .mdio_oe          (mdio_oe),
        .mdio_i           (mdio_i),
        .phy_rst_n        (phy_rst_n),
        .alarm_n          (alarm_n));

    // ------------------------------------------------------------------------
    // Ethernet ports
    // ------------------------------------------------------------------------

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_port
            wire [2:0] port_fab_rst_n, port_tx_rst_n;

            psw_rst_local u_fab_rst (.clk (clk_fab), .rst_in_n (fab_rst_n), .rst_n (port_fab_rst_n));
            psw_rst_local u_tx_rst  (.clk (clk_tx),  .rst_in_n (tx_rst_n),  .rst_n (port_tx_rst_n));

            psw_port u_port (
                .rx_clk        (rx_clk[p]),
                .rx_rst_n      (rx_rst_n[3*p +: 3]),
                .rx_d          (rx_d[8*p +: 8]),
                .rx_ctl_r      (rx_ctl_r[p]),
                .rx_ctl_f      (rx_ctl_f[p]),
                .rx_alive      (rx_alive[p]),
                .clk_fab       (clk_fab),
                .fab_rst_n     (port_fab_rst_n),
                .port_down     (port_down[p]),
                .rxf_valid     (rxf_valid[p]),
                .rxf_data      (rxf_data[24*p +: 24]),
                .rxf_count     (rxf_count[2*p +: 2]),
                .rxf_eof       (rxf_eof[p]),
                .rxf_bad       (rxf_bad[p]),
                .rxf_code      (rxf_code[3*p +: 3]),
                .rxf_pop       (rxf_pop[p]),
                .txf_valid     (txf_valid[p]),
                .txf_data      (txf_data[24*p +: 24]),
                .txf_count     (txf_count[2*p +: 2]),
                .txf_eof       (txf_eof[p]),
                .txf_abort     (txf_abort[p]),
                .txf_ready     (txf_ready[p]),
                .stat_tx_frame (stat_tx_frame[p]),
                .stat_tx_abort (stat_tx_abort[p]),
                .stat_tx_fcs   (stat_tx_fcs[p]),
                .stat_tx_len   (stat_tx_len[11*p +: 11]),
                .ecc_sec_rxf   (ecc_sec[p]),
                .ecc_ded_rxf   (ecc_ded[p]),
                .clk_tx        (clk_tx),
                .tx_rst_n      (port_tx_rst_n),
                .tx_d          (tx_d[8*p +: 8]),
                .tx_ctl_r      (tx_ctl_r[p]),
                .tx_ctl_f      (tx_ctl_f[p]),
                .ecc_sec_txf   (ecc_sec[8 + p]),
                .ecc_ded_txf   (ecc_ded[8 + p]));
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Ingress: staging, forwarding, packer
    // ------------------------------------------------------------------------

    wire [2:0] ingress_rst_n;

    psw_rst_local u_ingress_rst (.clk (clk_fab), .rst_in_n (fab_rst_n), .rst_n (ingress_rst_n));

    psw_ingress u_ingress (
        .clk              (clk_fab),
        .rst_n            (ingress_rst_n),
        .rxf_valid        (rxf_valid),
        .rxf_data         (rxf_data),
        .rxf_count        (rxf_count),
        .rxf_eof          (rxf_eof),
        .rxf_bad          (rxf_bad),
        .rxf_code         (rxf_code),
        .rxf_pop          (rxf_pop),
        .port_down        (port_down),
        .cfg_port_enable  (cfg_port_enable),
        .cfg_learn_enable (cfg_learn_enable),
        .age_tick         (age_tick),
        .scrub_tick       (scrub_tick),
        .tbl_req          (tbl_req),
        .tbl_op           (tbl_op),
        .tbl_index        (tbl_index),
        .tbl_wdata        (tbl_wdata),
        .tbl_ack          (tbl_ack),
        .tbl_rdata        (tbl_rdata),
        .tbl_scrub_pass   (tbl_scrub_pass),
        .adm_req          (adm_req),
        .adm_len          (adm_len),
        .adm_mask         (adm_mask),
        .adm_src          (adm_src),
        .adm_seq          (adm_seq),
        .adm_ack          (adm_ack),
        .adm_granted      (adm_granted),
        .bus_valid        (bus_valid),
        .bus_head         (bus_head),
        .bus_tail         (bus_tail),
        .bus_tail_offset  (bus_tail_offset),
        .bus_abort        (bus_abort),
        .bus_data         (bus_data),
        .bus_credit       (bus_credit),
        .stat_event_rx    (stat_event_rx),
        .stat_rx_len      (stat_rx_len),
        .ecc_sec_fwd      (ecc_sec[16]),
        .ecc_ded_fwd      (ecc_ded[16]),
        .ecc_sec_stg      (ecc_sec[17]),
        .ecc_ded_stg      (ecc_ded[17]),
        .ev_commit_valid  (ev_commit_valid),
        .ev_commit_port   (ev_commit_port),
        .ev_commit_seq    (ev_commit_seq),
        .ev_commit_len    (ev_commit_len),
        .ev_commit_mask   (ev_commit_mask));

    // ------------------------------------------------------------------------
    // Egress realigner
    // ------------------------------------------------------------------------

    wire [2:0] realign_rst_n;

    psw_rst_local u_realign_rst (.clk (clk_fab), .rst_in_n (fab_rst_n), .rst_n (realign_rst_n));

    psw_realigner u_realign (
        .clk             (clk_fab),
        .rst_n           (realign_rst_n),
        .bus_valid       (bus_valid),
        .bus_head        (bus_head),
        .bus_tail        (bus_tail),
        .bus_tail_offset (bus_tail_offset),
        .bus_abort       (bus_abort),
        .bus_data        (bus_data),
        .bus_credit      (bus_credit),
        .rec_valid       (rec_valid),
        .rec_mask        (rec_mask),
        .rec_len         (rec_len),
        .rec_src         (rec_src),
        .rec_seq         (rec_seq),
        .rec_pop         (rec_pop),
        .ra_we           (ra_we),
        .ra_addr         (ra_addr),
        .ra_data         (ra_data),
        .rb_we           (rb_we),
        .rb_addr         (rb_addr),
        .rb_data         (rb_data),
        .desc_valid      (desc_valid),
        .desc_start      (desc_start),
        .desc_len        (desc_len),
        .desc_abort      (desc_abort),
        .ecc_sec         (ecc_sec[18]),
        .ecc_ded         (ecc_ded[18]),
        .stat_ring_abort (stat_ring_abort));

    // ------------------------------------------------------------------------
    // Egress: queue manager, rings, transmit readers
    // ------------------------------------------------------------------------

    wire [2:0] egress_rst_n;

    psw_rst_local u_egress_rst (.clk (clk_fab), .rst_in_n (fab_rst_n), .rst_n (egress_rst_n));

    psw_egress u_egress (
        .clk              (clk_fab),
        .rst_n            (egress_rst_n),
        .scrub_tick       (scrub_tick),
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
        .ra_we            (ra_we),
        .ra_addr          (ra_addr),
        .ra_data          (ra_data),
        .rb_we            (rb_we),
        .rb_addr          (rb_addr),
        .rb_data          (rb_data),
        .desc_valid       (desc_valid),
        .desc_start       (desc_start),
        .desc_len         (desc_len),
        .desc_abort       (desc_abort),
        .txf_valid        (txf_valid),
        .txf_data         (txf_data),
        .txf_count        (txf_count),
        .txf_eof          (txf_eof),
        .txf_abort        (txf_abort),
        .txf_ready        (txf_ready),
        .stat_egress_drop (stat_egress_drop),
        .ecc_sec_ring     (ecc_sec[26:19]),
        .ecc_ded_ring     (ecc_ded[26:19]),
        .ecc_sec_desc     (ecc_sec[34:27]),
        .ecc_ded_desc     (ecc_ded[34:27]),
        .ev_admit_valid   (ev_admit_valid),
        .ev_admit_src     (ev_admit_src),
        .ev_admit_seq     (ev_admit_seq),
        .ev_admit_mask    (ev_admit_mask),
        .ev_admit_granted (ev_admit_granted),
        .ev_release_valid (ev_release_valid),
        .ev_release_bytes (ev_release_bytes));

endmodule

`default_nettype wire
