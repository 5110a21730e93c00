// ============================================================================
// psw_top.v  Pads, clock primitives and DDR cells around the core
// ============================================================================
`default_nettype none

module psw_top (
    input  wire        ref_a,
    input  wire        ref_b,

    input  wire [7:0]  rgmii_rxc,
    input  wire [7:0]  rgmii_rx_ctl,
    input  wire [31:0] rgmii_rxd,
    output wire [7:0]  rgmii_txc,
    output wire [7:0]  rgmii_tx_ctl,
    output wire [31:0] rgmii_txd,

    output wire        mdc,
    inout  wire        mdio,
    output wire        phy_rst_n,

    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    inout  wire [3:0]  qspi_io,

    output wire [2:0]  alarm_n
);

    // ------------------------------------------------------------------------
    // Supervisor clock and power-on reset
    // ------------------------------------------------------------------------

    wire clk_sup;

    // 310 MHz / 3, about 103 MHz
    OSCG #(.DIV(3)) u_osc (.OSC(clk_sup));

    // Three counts, voted inside every reset synchronizer, so one upset in a
    // count or its flag cannot reset the image or clear its configuration.
    wire [2:0] por_copy;

    psw_por u_copy0 (.clk (clk_sup), .por_n (por_copy[0]));
    psw_por u_copy1 (.clk (clk_sup), .por_n (por_copy[1]));
    psw_por u_copy2 (.clk (clk_sup), .por_n (por_copy[2]));

    // ------------------------------------------------------------------------
    // PLLs, one per reference
    // ------------------------------------------------------------------------

    // VCO 750 MHz: CLKOP 125 MHz (feedback), CLKOS 93.75 MHz, CLKOS2 50 MHz
    wire clk_tx_a, clk_fab_a, clk_reg_a, pll_lock_a;
    wire clk_tx_b, clk_fab_b, clk_reg_b, pll_lock_b;

    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125",
       FREQUENCY_PIN_CLKOS = "93.75", FREQUENCY_PIN_CLKOS2 = "50" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (5),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (6),
        .CLKOP_CPHASE     (5),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (8),
        .CLKOS_CPHASE     (7),
        .CLKOS_FPHASE     (0),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (15),
        .CLKOS2_CPHASE    (14),
        .CLKOS2_FPHASE    (0)
    ) u_pll_a (
        .CLKI (ref_a), .CLKFB (clk_tx_a), .RST (1'b0), .STDBY (1'b0),
        .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0),
        .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .PLLWAKESYNC (1'b0),
        .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
        .CLKOP (clk_tx_a), .CLKOS (clk_fab_a), .CLKOS2 (clk_reg_a),
        .CLKOS3 (), .LOCK (pll_lock_a), .INTLOCK (), .REFCLK (), .CLKINTFB ());

    (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125",
       FREQUENCY_PIN_CLKOS = "93.75", FREQUENCY_PIN_CLKOS2 = "50" *)
    EHXPLLL #(
        .PLLRST_ENA       ("DISABLED"),
        .INTFB_WAKE       ("DISABLED"),
        .STDBY_ENABLE     ("DISABLED"),
        .DPHASE_SOURCE    ("DISABLED"),
        .OUTDIVIDER_MUXA  ("DIVA"),
        .OUTDIVIDER_MUXB  ("DIVB"),
        .OUTDIVIDER_MUXC  ("DIVC"),
        .OUTDIVIDER_MUXD  ("DIVD"),
        .CLKI_DIV         (1),
        .CLKFB_DIV        (5),
        .FEEDBK_PATH      ("CLKOP"),
        .CLKOP_ENABLE     ("ENABLED"),
        .CLKOP_DIV        (6),
        .CLKOP_CPHASE     (5),
        .CLKOP_FPHASE     (0),
        .CLKOS_ENABLE     ("ENABLED"),
        .CLKOS_DIV        (8),
        .CLKOS_CPHASE     (7),
        .CLKOS_FPHASE     (0),
        .CLKOS2_ENABLE    ("ENABLED"),
        .CLKOS2_DIV       (15),
        .CLKOS2_CPHASE    (14),
        .CLKOS2_FPHASE    (0)
    ) u_pll_b (
        .CLKI (ref_b), .CLKFB (clk_tx_b), .RST (1'b0), .STDBY (1'b0),
        .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0),
        .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .PLLWAKESYNC (1'b0),
        .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
        .CLKOP (clk_tx_b), .CLKOS (clk_fab_b), .CLKOS2 (clk_reg_b),
        .CLKOS3 (), .LOCK (pll_lock_b), .INTLOCK (), .REFCLK (), .CLKINTFB ());

    // ------------------------------------------------------------------------
    // Fabric clock selection
    // ------------------------------------------------------------------------

    wire dcs_sel, dcs_force;
    wire clk_fab;

    // Both select inputs carry the same level, so 00 picks CLK0 and 11 picks
    // CLK1 whichever of the two the DCS decodes first.
    DCSC #(.DCSMODE ("POS")) u_dcs_fab (
        .CLK0 (clk_fab_a), .CLK1 (clk_fab_b), .SEL0 (dcs_sel), .SEL1 (dcs_sel),
        .MODESEL (dcs_force), .DCSOUT (clk_fab));

    // ------------------------------------------------------------------------
    // Register and transmit clock multiplexers
    // ------------------------------------------------------------------------

    // Each DCS input takes a primary clock line of its own, so a second DCS
    // for the register clock would need 17 of the 16 lines. The register
    // clock is switched in the fabric like the transmit clock.
    wire txmux_en_a, txmux_en_b, txmux_clear;
    wire clk_tx, clk_reg;

    psw_clkmux u_txmux (
        .clk_a (clk_tx_a), .clk_b (clk_tx_b), .en_a (txmux_en_a),
        .en_b (txmux_en_b), .clear (txmux_clear), .clk_out (clk_tx));

    psw_clkmux u_regmux (
        .clk_a (clk_reg_a), .clk_b (clk_reg_b), .en_a (~dcs_sel),
        .en_b (dcs_sel), .clear (txmux_clear), .clk_out (clk_reg));

    // ------------------------------------------------------------------------
    // RGMII receive
    // ------------------------------------------------------------------------

    wire [63:0] rx_d;
    wire [7:0]  rx_ctl_r, rx_ctl_f;

    // The PHYs send RXC edge-aligned with its data (their receive clock delay
    // off), and the primary clock network's insertion delay moves the capture
    // edge into the data eye. Six delay taps on the data centre the capture
    // edge in the range of that insertion.
    localparam RX_DELAY_TAPS = 6;

    genvar p, b;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_rx
            wire [4:0] rx_late;

            for (b = 0; b < 4; b = b + 1) begin : g_bit
                DELAYG #(.DEL_MODE ("USER_DEFINED"), .DEL_VALUE (RX_DELAY_TAPS)) u_delay (
                    .A (rgmii_rxd[4*p + b]), .Z (rx_late[b]));

                IDDRX1F u_iddr (
                    .D (rx_late[b]), .SCLK (rgmii_rxc[p]), .RST (1'b0),
                    .Q0 (rx_d[8*p + b]), .Q1 (rx_d[8*p + 4 + b]));
            end

            DELAYG #(.DEL_MODE ("USER_DEFINED"), .DEL_VALUE (RX_DELAY_TAPS)) u_delay_ctl (
                .A (rgmii_rx_ctl[p]), .Z (rx_late[4]));

            IDDRX1F u_iddr_ctl (
                .D (rx_late[4]), .SCLK (rgmii_rxc[p]), .RST (1'b0),
                .Q0 (rx_ctl_r[p]), .Q1 (rx_ctl_f[p]));
        end
    endgenerate

    // ------------------------------------------------------------------------
    // RGMII transmit
    // ------------------------------------------------------------------------

    wire [63:0] tx_d;
    wire [7:0]  tx_ctl_r, tx_ctl_f;

    // TXC leaves 76 delay taps (about 1.9 ns) after its data, which centres
    // the PHY's sampling edges in the data eye. The PHYs' own transmit clock
    // delay must be off.
    localparam TXC_DELAY_TAPS = 76;

    generate
        for (p = 0; p < 8; p = p + 1) begin : g_tx
            for (b = 0; b < 4; b = b + 1) begin : g_bit
                ODDRX1F u_oddr (
                    .SCLK (clk_tx), .RST (1'b0),
                    .D0 (tx_d[8*p + b]), .D1 (tx_d[8*p + 4 + b]),
                    .Q (rgmii_txd[4*p + b]));
            end

            ODDRX1F u_oddr_ctl (
                .SCLK (clk_tx), .RST (1'b0),
                .D0 (tx_ctl_r[p]), .D1 (tx_ctl_f[p]), .Q (rgmii_tx_ctl[p]));

            wire txc_early;

            ODDRX1F u_oddr_clk (
                .SCLK (clk_tx), .RST (1'b0),
                .D0 (1'b1), .D1 (1'b0), .Q (txc_early));

            DELAYG #(.DEL_MODE ("USER_DEFINED"), .DEL_VALUE (TXC_DELAY_TAPS)) u_delay_clk (
                .A (txc_early), .Z (rgmii_txc[p]));
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Bidirectional pins
    // ------------------------------------------------------------------------

    wire       mdio_o, mdio_oe, mdio_i;
    wire [3:0] qspi_io_o, qspi_io_i;
    wire       qspi_io_oe;

    BB u_mdio (.I (mdio_o), .T (~mdio_oe), .O (mdio_i), .B (mdio));

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_qspi
            BB u_io (.I (qspi_io_o[b]), .T (~qspi_io_oe), .O (qspi_io_i[b]),
                     .B (qspi_io[b]));
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Core
    // ------------------------------------------------------------------------

    psw_core u_core (
        .clk_sup     (clk_sup),
        .por_n       (por_copy),
        .ref_a       (ref_a),
        .ref_b       (ref_b),
        .pll_lock_a  (pll_lock_a),
        .pll_lock_b  (pll_lock_b),
        .clk_fab     (clk_fab),
        .clk_reg     (clk_reg),
        .clk_tx      (clk_tx),
        .dcs_sel     (dcs_sel),
        .dcs_force   (dcs_force),
        .txmux_en_a  (txmux_en_a),
        .txmux_en_b  (txmux_en_b),
        .txmux_clear (txmux_clear),
        .rx_clk      (rgmii_rxc),
        .rx_d        (rx_d),
        .rx_ctl_r    (rx_ctl_r),
        .rx_ctl_f    (rx_ctl_f),
        .tx_d        (tx_d),
        .tx_ctl_r    (tx_ctl_r),
        .tx_ctl_f    (tx_ctl_f),
        .mdc         (mdc),
        .mdio_o      (mdio_o),
        .mdio_oe     (mdio_oe),
        .mdio_i      (mdio_i),
        .phy_rst_n   (phy_rst_n),
        .qspi_sck    (qspi_sck),
        .qspi_cs_n   (qspi_cs_n),
        .qspi_io_i   (qspi_io_i),
        .qspi_io_o   (qspi_io_o),
        .qspi_io_oe  (qspi_io_oe),
        .alarm_n     (alarm_n));

endmodule

`default_nettype wire
