// ============================================================================
// psw_rst.v  Reset synchronizers and clock activity flags of every domain
// ============================================================================
`default_nettype none

module psw_rst (
    input  wire [2:0]  por_n,

    input  wire        clk_sup,
    input  wire        clk_fab,
    input  wire        clk_tx,
    input  wire        clk_reg,
    input  wire [7:0]  clk_rx,

    // hold requests from the supervisor, one per copy
    input  wire [2:0]  fab_hold,
    input  wire [2:0]  tx_hold,
    input  wire [2:0]  reg_hold,
    input  wire [23:0] rx_hold,

    output wire [2:0]  sup_rst_n,
    output wire [2:0]  fab_rst_n,
    output wire [2:0]  tx_rst_n,
    output wire [2:0]  reg_rst_n,
    output wire [2:0]  por_reg_n,
    output wire [23:0] rx_rst_n,

    output wire        fab_alive,
    output wire        tx_alive,
    output wire        reg_alive,
    output wire [7:0]  rx_alive,
    output wire        fab_por_n,
    output wire [2:0]  fab_por_tmr_n,

    output wire [7:0]  port_down
);

    // ------------------------------------------------------------------------
    // Domain resets
    // ------------------------------------------------------------------------

    // Hold request k is copy k's vote of the supervisor's hold register and
    // feeds synchronizer k, so a flip of one hold copy changes no request.
    psw_rst_tmr u_sup (.clk (clk_sup), .por_n (por_n), .hold (3'b000),   .rst_n (sup_rst_n));
    psw_rst_tmr u_fab (.clk (clk_fab), .por_n (por_n), .hold (fab_hold), .rst_n (fab_rst_n));
    psw_rst_tmr u_tx  (.clk (clk_tx),  .por_n (por_n), .hold (tx_hold),  .rst_n (tx_rst_n));
    psw_rst_tmr u_reg (.clk (clk_reg), .por_n (por_n), .hold (reg_hold), .rst_n (reg_rst_n));

    // Configuration reset. The supervisor raises reg_hold only before the
    // first clock selection, so this copy differs from reg_rst_n only in
    // what it clears.
    psw_rst_tmr u_por_reg (.clk (clk_reg), .por_n (por_n), .hold (reg_hold),
                           .rst_n (por_reg_n));

    // power-on alone, for fabric state that outlives a fabric reset
    psw_rst_tmr u_por_fab (.clk (clk_fab), .por_n (por_n), .hold (3'b000),
                           .rst_n (fab_por_tmr_n));

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_rx
            psw_rst_tmr u_rx (
                .clk   (clk_rx[p]),
                .por_n (por_n),
                .hold  (rx_hold[3*p +: 3]),
                .rst_n (rx_rst_n[3*p +: 3]));
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Clock activity flags
    // ------------------------------------------------------------------------

    psw_rst_alive u_fab_alive (.clk (clk_fab), .por_n (por_n), .alive (fab_alive),
                               .por_sync_n (fab_por_n));
    psw_rst_alive u_tx_alive  (.clk (clk_tx),  .por_n (por_n), .alive (tx_alive),
                               .por_sync_n ());
    psw_rst_alive u_reg_alive (.clk (clk_reg), .por_n (por_n), .alive (reg_alive),
                               .por_sync_n ());

    generate
        for (p = 0; p < 8; p = p + 1) begin : g_rx_alive
            psw_rst_alive u_alive (.clk (clk_rx[p]), .por_n (por_n), .alive (rx_alive[p]),
                                   .por_sync_n ());
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Port isolation into the fabric domain
    // ------------------------------------------------------------------------

    wire [23:0] rx_hold_fab;

    psw_sync #(.W(24), .INIT({24{1'b1}})) u_hold_sync (
        .clk (clk_fab), .rst_n (1'b1), .d (rx_hold), .q (rx_hold_fab));

    generate
        for (p = 0; p < 8; p = p + 1) begin : g_down
            psw_vote3 #(.W(1)) u_vote (
                .a (rx_hold_fab[3*p]), .b (rx_hold_fab[3*p + 1]),
                .c (rx_hold_fab[3*p + 2]), .y (port_down[p]));
        end
    endgenerate

endmodule

`default_nettype wire
