// ============================================================================
// tb_top.v  Testbench wrapper around psw_core with domain reset forcing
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
    input  wire [7:0]   force_rx_rst
);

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

    // The fabric events mean nothing while the fabric domain is in reset. With
    // its clock stopped, Verilator applies the asynchronous reset only at the
    // next edge, so the taps are read only with every reset copy released.
    assign fab_up = &u_core.fab_rst_n;

    // the fabric domain is in reset when the majority of its copies is
    assign fab_held = (!u_core.fab_rst_n[0] && !u_core.fab_rst_n[1]) ||
                      (!u_core.fab_rst_n[0] && !u_core.fab_rst_n[2]) ||
                      (!u_core.fab_rst_n[1] && !u_core.fab_rst_n[2]);
    assign tx_held  = (!u_core.tx_rst_n[0] && !u_core.tx_rst_n[1]) ||
                      (!u_core.tx_rst_n[0] && !u_core.tx_rst_n[2]) ||
                      (!u_core.tx_rst_n[1] && !u_core.tx_rst_n[2]);

    // Scrub agents and statistics scanner, copy 0 of each
    // The probes read the RTL's own state: the agents' addresses (the table's
    // scrub set sits at bits 146 to 154 of its issue state) and the scanner's
    // take of a pre-counter value. The stand-in core of the planted run has
    // none of them, so they read zero there.
`ifndef STUB_PLANT_DROP
    assign probe_scrub_tick   = u_core.scrub_tick;
    assign probe_table_set    = u_core.u_ingress.u_commit.u_table.st_q[154:146];
    assign probe_staging_addr = u_core.u_ingress.u_staging.scrub_q[9:0];
    assign probe_ring_addr    = u_core.u_egress.u_engine.state_q[35:26];
    assign probe_stats_step   = u_core.u_ctrl.scrub_step;
    assign probe_stats_addr   = u_core.u_ctrl.u_stats.scrub_index;
    assign probe_scan_load    = u_core.u_ctrl.u_stats.scan_load;
    assign probe_scan_index   = u_core.u_ctrl.u_stats.scan_index;
    assign probe_scan_value   = u_core.u_ctrl.u_stats.scan_value;
`else
    assign {probe_scrub_tick, probe_table_set, probe_staging_addr, probe_ring_addr,
            probe_stats_step, probe_stats_addr, probe_scan_load, probe_scan_index,
            probe_scan_value} = 61'd0;
`endif

    // Domain resets alone
    // psw_core has no reset input but por_n, so the reset nets named in the
    // unit contract are forced. The harness releases each force just after a
    // rising edge of the domain clock, as the reset synchronizer would.
`ifndef TB_NO_RESET_FORCE
    always @* begin
        if (force_fab_rst) force u_core.fab_rst_n = 3'b000;
        else               release u_core.fab_rst_n;
        if (force_tx_rst)  force u_core.tx_rst_n = 3'b000;
        else               release u_core.tx_rst_n;
        if (force_reg_rst) force u_core.reg_rst_n = 3'b000;
        else               release u_core.reg_rst_n;
    end

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_rx_force
            always @* begin
                if (force_rx_rst[p]) force u_core.rx_rst_n[3*p +: 3] = 3'b000;
                else                 release u_core.rx_rst_n[3*p +: 3];
            end
        end
    endgenerate
`endif

endmodule

`default_nettype wire
