// ============================================================================
// psw_ctrl.v  Control units: resets, supervisor, register bus, counters
// ============================================================================
`default_nettype none

module psw_ctrl #(
    parameter SCRUB_PERIOD  = 546,
    parameter AGE_PRESCALE  = 12500000,
    parameter RX_RUN_UNITS  = 63,
    parameter PHY_RST_CYCLES  = 500000,
    parameter PHY_WAIT_CYCLES = 250000,
    parameter MDC_HALF_CYCLES = 11
) (
    // clocks and power-on reset
    input  wire         clk_sup,
    input  wire         clk_fab,
    input  wire         clk_tx,
    input  wire         clk_reg,
    input  wire [7:0]   clk_rx,
    input  wire [2:0]   por_n,

    // reference supervision and clock selection
    input  wire         ref_a,
    input  wire         ref_b,
    input  wire         pll_lock_a,
    input  wire         pll_lock_b,
    output wire         dcs_sel,
    output wire         dcs_force,
    output wire         txmux_en_a,
    output wire         txmux_en_b,
    output wire         txmux_clear,

    // domain resets
    output wire [2:0]   fab_rst_n,
    output wire [2:0]   tx_rst_n,
    output wire [2:0]   reg_rst_n,
    output wire [2:0]   por_reg_n,
    output wire [23:0]  rx_rst_n,

    // fabric domain
    output wire [7:0]   port_down,
    output wire [7:0]   cfg_port_enable,
    output wire         cfg_learn_enable,
    output wire         age_tick,
    output wire         scrub_tick,
    input  wire         tbl_scrub_pass,
    output wire         tbl_req,
    output wire [1:0]   tbl_op,
    output wire [10:0]  tbl_index,
    output wire [63:0]  tbl_wdata,
    input  wire         tbl_ack,
    input  wire [63:0]  tbl_rdata,
    input  wire [127:0] stat_event,
    input  wire [87:0]  stat_rx_len,
    input  wire [87:0]  stat_tx_len,

    // memory errors, each in its RAM's domain (35 is the statistics RAM)
    input  wire [34:0]  ecc_sec,
    input  wire [34:0]  ecc_ded,

    // host and PHY management
    input  wire         qspi_sck,
    input  wire         qspi_cs_n,
    input  wire [3:0]   qspi_io_i,
    output wire [3:0]   qspi_io_o,
    output wire         qspi_io_oe,
    output wire         mdc,
    output wire         mdio_o,
    output wire         mdio_oe,
    input  wire         mdio_i,
    output wire         phy_rst_n,
    output wire [2:0]   alarm_n
);

    // ------------------------------------------------------------------------
    // Resets and supervisor
    // ------------------------------------------------------------------------

    wire [2:0]  sup_rst_n;
    wire [2:0]  fab_hold, tx_hold, reg_hold;
    wire [23:0] rx_hold;
    wire        fab_alive, tx_alive, reg_alive;
    wire [2:0]  fab_por_tmr_n;
    wire [7:0]  rx_alive;
    wire [23:0] sup_status;
    wire [15:0] failover_gray;

    psw_rst u_rst (
        .por_n (por_n), .clk_sup (clk_sup), .clk_fab (clk_fab), .clk_tx (clk_tx),
        .clk_reg (clk_reg), .clk_rx (clk_rx),
        .fab_hold (fab_hold), .tx_hold (tx_hold), .reg_hold (reg_hold), .rx_hold (rx_hold),
        .sup_rst_n (sup_rst_n), .fab_rst_n (fab_rst_n), .tx_rst_n (tx_rst_n),
        .reg_rst_n (reg_rst_n), .por_reg_n (por_reg_n), .rx_rst_n (rx_rst_n),
        .fab_alive (fab_alive), .tx_alive (tx_alive), .reg_alive (reg_alive),
        .rx_alive (rx_alive), .fab_por_n (), .fab_por_tmr_n (fab_por_tmr_n),
        .port_down (port_down));

    // Each fabric and transmit user takes its reset through a stage of its
    // own, as the units outside do, so every part of a domain leaves reset
    // in the same cycle.
    wire [2:0]  sup_fab_rst_n, stats_fab_rst_n, log_fab_rst_n, log_tx_rst_n;

    psw_rst_local u_sup_fab_rst   (.clk (clk_fab), .rst_in_n (fab_rst_n), .rst_n (sup_fab_rst_n));
    psw_rst_local u_stats_fab_rst (.clk (clk_fab), .rst_in_n (fab_rst_n), .rst_n (stats_fab_rst_n));
    psw_rst_local u_log_fab_rst   (.clk (clk_fab), .rst_in_n (fab_rst_n), .rst_n (log_fab_rst_n));
    psw_rst_local u_log_tx_rst    (.clk (clk_tx),  .rst_in_n (tx_rst_n),  .rst_n (log_tx_rst_n));

    psw_clk_sup #(.RX_RUN_UNITS (RX_RUN_UNITS)) u_sup (
        .clk_sup (clk_sup), .sup_rst_n (sup_rst_n),
        .ref_a (ref_a), .ref_b (ref_b), .pll_lock_a (pll_lock_a), .pll_lock_b (pll_lock_b),
        .fab_alive (fab_alive), .tx_alive (tx_alive), .reg_alive (reg_alive),
        .rx_alive (rx_alive),
        .dcs_sel (dcs_sel), .dcs_force (dcs_force), .txmux_en_a (txmux_en_a),
        .txmux_en_b (txmux_en_b), .txmux_clear (txmux_clear),
        .fab_hold (fab_hold), .tx_hold (tx_hold), .reg_hold (reg_hold), .rx_hold (rx_hold),
        .sup_status (sup_status), .failover_gray (failover_gray));

    // ------------------------------------------------------------------------
    // Host interface and register map
    // ------------------------------------------------------------------------

    wire [2:0]  wr_req, rd_req, wr_ack, rd_ack;
    wire [15:0] wr_addr, rd_addr;
    wire [31:0] wr_data, rd_data;
    wire        reg_ready;

    psw_qspi u_qspi (
        .por_n (por_n), .qspi_sck (qspi_sck), .qspi_cs_n (qspi_cs_n),
        .qspi_io_i (qspi_io_i), .qspi_io_o (qspi_io_o), .qspi_io_oe (qspi_io_oe),
        .wr_req (wr_req), .wr_addr (wr_addr), .wr_data (wr_data),
        .rd_req (rd_req), .rd_addr (rd_addr), .wr_ack (wr_ack), .rd_ack (rd_ack),
        .rd_data (rd_data), .reg_ready (reg_ready));

    wire        bus_rd, bus_wr;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata;
    wire        mem_error, scrub_step;

    wire        stats_ack, ecclog_ack, mdio_ack;
    wire [31:0] stats_rdata, ecclog_rdata, mdio_rdata;
    wire        stats_sel  = bus_addr[15:12] == 4'h1;
    wire        ecclog_sel = bus_addr[15:8] == 8'h01 || bus_addr[15:4] == 12'h020;
    wire        mdio_sel   = bus_addr[15:4] == 12'h005;

    psw_regs #(.SCRUB_PERIOD (SCRUB_PERIOD), .AGE_PRESCALE (AGE_PRESCALE)) u_regs (
        .clk_reg (clk_reg), .reg_rst_n (reg_rst_n), .por_reg_n (por_reg_n),
        .wr_req (wr_req), .wr_addr (wr_addr), .wr_data (wr_data),
        .rd_req (rd_req), .rd_addr (rd_addr), .wr_ack (wr_ack), .rd_ack (rd_ack),
        .rd_data (rd_data), .reg_ready (reg_ready),
        .bus_rd (bus_rd), .bus_wr (bus_wr), .bus_addr (bus_addr), .bus_wdata (bus_wdata),
        .bus_ack (stats_ack | ecclog_ack | mdio_ack),
        .bus_rdata (stats_rdata | ecclog_rdata | mdio_rdata),
        .sup_status (sup_status), .failover_gray (failover_gray),
        .mem_error (mem_error), .alarm_n (alarm_n), .scrub_step (scrub_step),
        .clk_fab (clk_fab), .fab_rst_n (sup_fab_rst_n), .fab_por_n (fab_por_tmr_n),
        .cfg_port_enable (cfg_port_enable), .cfg_learn_enable (cfg_learn_enable),
        .age_tick (age_tick), .scrub_tick (scrub_tick), .tbl_scrub_pass (tbl_scrub_pass),
        .tbl_req (tbl_req), .tbl_op (tbl_op), .tbl_index (tbl_index),
        .tbl_wdata (tbl_wdata), .tbl_ack (tbl_ack), .tbl_rdata (tbl_rdata));

    // ------------------------------------------------------------------------
    // Subordinates
    // ------------------------------------------------------------------------

    // Each answers only when selected, so the answers can be ORed.
    wire        stats_sec, stats_ded;
    wire [31:0] stats_word, ecclog_word, mdio_word;

    psw_stats u_stats (
        .clk_fab (clk_fab), .fab_rst_n (stats_fab_rst_n), .fab_por_n (fab_por_tmr_n),
        .stat_event (stat_event),
        .stat_rx_len (stat_rx_len), .stat_tx_len (stat_tx_len),
        .clk_reg (clk_reg), .reg_rst_n (reg_rst_n), .por_reg_n (por_reg_n),
        .scrub_step (scrub_step),
        .bus_rd (bus_rd && stats_sel), .bus_wr (bus_wr && stats_sel),
        .bus_addr (bus_addr), .bus_ack (stats_ack), .bus_rdata (stats_word),
        .ecc_sec (stats_sec), .ecc_ded (stats_ded));

    psw_ecclog u_ecclog (
        .clk_fab (clk_fab), .fab_rst_n (log_fab_rst_n), .clk_tx (clk_tx), .tx_rst_n (log_tx_rst_n),
        .clk_reg (clk_reg), .reg_rst_n (reg_rst_n), .por_reg_n (por_reg_n),
        .ecc_sec ({stats_sec, ecc_sec[34:0]}), .ecc_ded ({stats_ded, ecc_ded[34:0]}),
        .bus_rd (bus_rd && ecclog_sel), .bus_wr (bus_wr && ecclog_sel),
        .bus_addr (bus_addr), .bus_ack (ecclog_ack), .bus_rdata (ecclog_word),
        .mem_error (mem_error));

    psw_mdio #(
        .RST_CYCLES (PHY_RST_CYCLES), .WAIT_CYCLES (PHY_WAIT_CYCLES),
        .HALF_CYCLES (MDC_HALF_CYCLES)
    ) u_mdio (
        .clk_reg (clk_reg), .reg_rst_n (reg_rst_n),
        .bus_rd (bus_rd && mdio_sel), .bus_wr (bus_wr && mdio_sel),
        .bus_addr (bus_addr), .bus_wdata (bus_wdata), .bus_ack (mdio_ack),
        .bus_rdata (mdio_word),
        .mdc (mdc), .mdio_o (mdio_o), .mdio_oe (mdio_oe), .mdio_i (mdio_i),
        .phy_rst_n (phy_rst_n));

    // the answer words hold their last value, so they are gated by their ack
    assign stats_rdata  = stats_ack  ? stats_word  : 32'd0;
    assign ecclog_rdata = ecclog_ack ? ecclog_word : 32'd0;
    assign mdio_rdata   = mdio_ack   ? mdio_word   : 32'd0;

endmodule

`default_nettype wire
