// ============================================================================
// tb_top.v  RTL core and synthesized core side by side, outputs compared
// ============================================================================

`default_nettype none

module tb_top (
    input  wire         clk_sup,
    input  wire         por_n,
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
    output wire [87:0]  ev_release_bytes,
    output wire         fab_up,
    output wire         fab_held,
    output wire         tx_held,

    output wire         probe_scrub_tick,
    output wire [8:0]   probe_table_set,
    output wire [9:0]   probe_staging_addr,
    output wire [9:0]   probe_ring_addr,
    output wire         probe_stats_step,
    output wire [7:0]   probe_stats_addr,
    output wire         probe_scan_load,
    output wire [6:0]   probe_scan_index,
    output wire [13:0]  probe_scan_value,

    input  wire         force_fab_rst,
    input  wire         force_tx_rst,
    input  wire         force_reg_rst,
    input  wire [7:0]   force_rx_rst,

    output wire [18:0]  gate_diff,
    output wire [16:0]  gate_narrow,
    output wire         gate_forced,
    output wire         rtl_released
);

    // ------------------------------------------------------------------------
    // RTL core, which serves the bench
    // ------------------------------------------------------------------------

    psw_core u_core (
        .clk_sup          (clk_sup),
        .por_n            ({3{por_n}}),
        .ref_a            (ref_a),
        .ref_b            (ref_b),
        .pll_lock_a       (pll_lock_a),
        .pll_lock_b       (pll_lock_b),
        .clk_fab          (clk_fab),
        .clk_reg          (clk_reg),
        .clk_tx           (clk_tx),
        .dcs_sel          (dcs_sel),
        .dcs_force        (dcs_force),
        .txmux_en_a       (txmux_en_a),
        .txmux_en_b       (txmux_en_b),
        .txmux_clear      (txmux_clear),
        .rx_clk           (rx_clk),
        .rx_d             (rx_d),
        .rx_ctl_r         (rx_ctl_r),
        .rx_ctl_f         (rx_ctl_f),
        .tx_d             (tx_d),
        .tx_ctl_r         (tx_ctl_r),
        .tx_ctl_f         (tx_ctl_f),
        .mdc              (mdc),
        .mdio_o           (mdio_o),
        .mdio_oe          (mdio_oe),
        .mdio_i           (mdio_i),
        .phy_rst_n        (phy_rst_n),
        .qspi_sck         (qspi_sck),
        .qspi_cs_n        (qspi_cs_n),
        .qspi_io_i        (qspi_io_i),
        .qspi_io_o        (qspi_io_o),
        .qspi_io_oe       (qspi_io_oe),
        .alarm_n          (alarm_n),
        .ev_commit_valid  (ev_commit_valid),
        .ev_commit_port   (ev_commit_port),
        .ev_commit_seq    (ev_commit_seq),
        .ev_commit_len    (ev_commit_len),
        .ev_commit_mask   (ev_commit_mask),
        .ev_admit_valid   (ev_admit_valid),
        .ev_admit_src     (ev_admit_src),
        .ev_admit_seq     (ev_admit_seq),
        .ev_admit_mask    (ev_admit_mask),
        .ev_admit_granted (ev_admit_granted),
        .ev_release_valid (ev_release_valid),
        .ev_release_bytes (ev_release_bytes));

    assign fab_up = &u_core.fab_rst_n;

    assign fab_held = (!u_core.fab_rst_n[0] && !u_core.fab_rst_n[1]) ||
                      (!u_core.fab_rst_n[0] && !u_core.fab_rst_n[2]) ||
                      (!u_core.fab_rst_n[1] && !u_core.fab_rst_n[2]);
    assign tx_held  = (!u_core.tx_rst_n[0] && !u_core.tx_rst_n[1]) ||
                      (!u_core.tx_rst_n[0] && !u_core.tx_rst_n[2]) ||
                      (!u_core.tx_rst_n[1] && !u_core.tx_rst_n[2]);

    // The gate core has no net to force, so a test that forces a domain reset
    // is refused rather than compared.
    // The scrub and scanner probes serve tests that the gate run does not
    // make, so they read zero.
    assign {probe_scrub_tick, probe_table_set, probe_staging_addr, probe_ring_addr,
            probe_stats_step, probe_stats_addr, probe_scan_load, probe_scan_index,
            probe_scan_value} = 61'd0;

    assign gate_forced = force_fab_rst | force_tx_rst | force_reg_rst | (|force_rx_rst);

    // every copy of every domain reset released in the RTL
    assign rtl_released = &{u_core.fab_rst_n, u_core.tx_rst_n, u_core.reg_rst_n, u_core.rx_rst_n};

    // ------------------------------------------------------------------------
    // Synthesized core
    // ------------------------------------------------------------------------

    wire        g_dcs_sel, g_dcs_force, g_txmux_en_a, g_txmux_en_b, g_txmux_clear;
    wire [63:0] g_tx_d;
    wire [7:0]  g_tx_ctl_r, g_tx_ctl_f;
    wire        g_mdc, g_mdio_o, g_mdio_t, g_phy_rst_n;
    wire [3:0]  g_qspi_io_o;
    wire        g_qspi_io_t;
    wire [2:0]  g_alarm_n;
    wire [2:0]  g_fab_rst_n, g_tx_rst_n, g_reg_rst_n;
    wire [23:0] g_rx_rst_n;

    psw_core_gate u_gate (
        .clk_sup     (clk_sup),
        .por_n       ({3{por_n}}),
        .ref_a       (ref_a),
        .ref_b       (ref_b),
        .pll_lock_a  (pll_lock_a),
        .pll_lock_b  (pll_lock_b),
        .clk_fab     (clk_fab),
        .clk_reg     (clk_reg),
        .clk_tx      (clk_tx),
        .rx_clk      (rx_clk),
        .rx_d        (rx_d),
        .rx_ctl_r    (rx_ctl_r),
        .rx_ctl_f    (rx_ctl_f),
        .mdio_i      (mdio_i),
        .qspi_sck    (qspi_sck),
        .qspi_cs_n   (qspi_cs_n),
        .qspi_io_i   (qspi_io_i),
        .dcs_sel     (g_dcs_sel),
        .dcs_force   (g_dcs_force),
        .txmux_en_a  (g_txmux_en_a),
        .txmux_en_b  (g_txmux_en_b),
        .txmux_clear (g_txmux_clear),
        .tx_d        (g_tx_d),
        .tx_ctl_r    (g_tx_ctl_r),
        .tx_ctl_f    (g_tx_ctl_f),
        .mdc         (g_mdc),
        .mdio_o      (g_mdio_o),
        .phy_rst_n   (g_phy_rst_n),
        .qspi_io_o   (g_qspi_io_o),
        .alarm_n     (g_alarm_n),
        .fab_rst_n   (g_fab_rst_n),
        .tx_rst_n    (g_tx_rst_n),
        .reg_rst_n   (g_reg_rst_n),
        .rx_rst_n    (g_rx_rst_n),
        .mdio_t      (g_mdio_t),
        .qspi_io_t   (g_qspi_io_t));

    // ------------------------------------------------------------------------
    // Comparison, one bit per output
    // ------------------------------------------------------------------------

    // The netlist holds the output enables inverted, as the I/O cells' T.
    assign gate_diff = {
        g_rx_rst_n    != u_core.rx_rst_n,
        g_reg_rst_n   != u_core.reg_rst_n,
        g_tx_rst_n    != u_core.tx_rst_n,
        g_fab_rst_n   != u_core.fab_rst_n,
        g_alarm_n     != alarm_n,
        g_qspi_io_t   != !qspi_io_oe,
        g_qspi_io_o   != qspi_io_o,
        g_phy_rst_n   != phy_rst_n,
        g_mdio_t      != !mdio_oe,
        g_mdio_o      != mdio_o,
        g_mdc         != mdc,
        g_tx_ctl_f    != tx_ctl_f,
        g_tx_ctl_r    != tx_ctl_r,
        g_tx_d        != tx_d,
        g_txmux_clear != txmux_clear,
        g_txmux_en_b  != txmux_en_b,
        g_txmux_en_a  != txmux_en_a,
        g_dcs_force   != dcs_force,
        g_dcs_sel     != dcs_sel};

    // the gate core's narrow outputs, for the mismatch report
    assign gate_narrow = {g_alarm_n, !g_qspi_io_t, g_qspi_io_o, g_phy_rst_n, !g_mdio_t, g_mdio_o,
                          g_mdc, g_txmux_clear, g_txmux_en_b, g_txmux_en_a, g_dcs_force, g_dcs_sel};

endmodule

`default_nettype wire
