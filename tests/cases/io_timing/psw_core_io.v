// ============================================================================
// psw_core_io.v  Pin-side registers standing in for psw_core
// ============================================================================
`default_nettype none

// The I/O test top is the flight psw_top with this module in place of the
// core. It keeps the real QSPI slave and MDIO master and one register per
// RGMII bit on each side, so every pin keeps the cells it has in the image.
module psw_core (
    input  wire         clk_sup,
    input  wire         por_n,
    input  wire         ref_a,
    input  wire         ref_b,
    input  wire         pll_lock_a,
    input  wire         pll_lock_b,
    input  wire         clk_fab,
    input  wire         clk_reg,
    input  wire         clk_tx,
    output reg          dcs_sel,
    output reg          dcs_force,
    output reg          txmux_en_a,
    output reg          txmux_en_b,
    output wire         txmux_clear,

    input  wire [7:0]   rx_clk,
    input  wire [63:0]  rx_d,
    input  wire [7:0]   rx_ctl_r,
    input  wire [7:0]   rx_ctl_f,
    output reg  [63:0]  tx_d,
    output reg  [7:0]   tx_ctl_r,
    output reg  [7:0]   tx_ctl_f,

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

    output reg  [2:0]   alarm_n
);

    // ------------------------------------------------------------------------
    // Clock selection
    // ------------------------------------------------------------------------

    assign txmux_clear = !por_n;

    always @(posedge clk_sup) begin
        dcs_sel    <= (ref_a ^ ref_b) & pll_lock_b & !pll_lock_a;
        dcs_force  <= !pll_lock_a & !pll_lock_b;
        txmux_en_a <= pll_lock_a;
        txmux_en_b <= !pll_lock_a;
    end

    // ------------------------------------------------------------------------
    // RGMII capture and launch registers
    // ------------------------------------------------------------------------

    reg [9:0] rx_word [0:7];
    reg [7:0] tx_count;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_port
            always @(posedge rx_clk[p])
                rx_word[p] <= {rx_ctl_f[p], rx_ctl_r[p], rx_d[8*p +: 8]};

            // unsynchronized on purpose, only to keep the receive registers
            always @(posedge clk_tx) begin
                tx_d[8*p +: 8] <= rx_word[p][7:0] ^ tx_count;
                tx_ctl_r[p]    <= rx_word[p][8];
                tx_ctl_f[p]    <= rx_word[p][9];
            end
        end
    endgenerate

    always @(posedge clk_tx)
        tx_count <= tx_count + 8'd1;

    // ------------------------------------------------------------------------
    // Host bus and PHY management
    // ------------------------------------------------------------------------

    wire [2:0]  wr_req, rd_req;
    wire [15:0] wr_addr, rd_addr;
    wire [31:0] wr_data;
    reg  [2:0]  wr_ack, rd_ack;
    reg  [31:0] rd_data;
    wire [31:0] mdio_rdata;
    wire        mdio_ack;

    always @(posedge clk_reg) begin
        wr_ack  <= wr_req;
        rd_ack  <= rd_req;
        rd_data <= {rd_addr, wr_addr} ^ wr_data ^ mdio_rdata;
    end

    psw_qspi u_qspi (
        .por_n (por_n), .qspi_sck (qspi_sck), .qspi_cs_n (qspi_cs_n),
        .qspi_io_i (qspi_io_i), .qspi_io_o (qspi_io_o), .qspi_io_oe (qspi_io_oe),
        .wr_req (wr_req), .wr_addr (wr_addr), .wr_data (wr_data),
        .rd_req (rd_req), .rd_addr (rd_addr), .wr_ack (wr_ack), .rd_ack (rd_ack),
        .rd_data (rd_data), .reg_ready (por_n));

    psw_mdio u_mdio (
        .clk_reg (clk_reg), .reg_rst_n ({3{por_n}}),
        .bus_rd (wr_req[0]), .bus_wr (wr_req[1]), .bus_addr (wr_addr),
        .bus_wdata (wr_data), .bus_ack (mdio_ack), .bus_rdata (mdio_rdata),
        .mdc (mdc), .mdio_o (mdio_o), .mdio_oe (mdio_oe), .mdio_i (mdio_i),
        .phy_rst_n (phy_rst_n));

    // ------------------------------------------------------------------------
    // Alarms
    // ------------------------------------------------------------------------

    // A fabric clock with only a few loads made nextpnr 0.11 stop on an
    // assertion in router1 after the DCS output was routed, so the fabric
    // domain keeps a 32-bit count.
    reg [31:0] fab_count;

    always @(posedge clk_fab)
        fab_count <= fab_count + 32'd1;

    always @(posedge clk_reg)
        alarm_n <= {mdio_ack, ^fab_count[31:16], ^fab_count[15:0]};

endmodule

`default_nettype wire
