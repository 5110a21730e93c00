// ============================================================================
// tmr_mux.v  Triplicated counter on a multiplexed clock, netlist check test
// ============================================================================
`default_nettype none

module tmr_mux (
    input  wire       clk_a,
    input  wire       clk_b,
    input  wire       en_a,
    input  wire       en_b,
    input  wire       clear,
    input  wire [2:0] rst_n,
    input  wire       step,
    output wire [3:0] count
);

    wire        clk;
    wire [11:0] d, q;

    psw_clkmux u_mux (.clk_a (clk_a), .clk_b (clk_b), .en_a (en_a), .en_b (en_b),
                      .clear (clear), .clk_out (clk));

    psw_tmr_reg #(.W(4)) u_count (.clk (clk), .rst_n (rst_n), .d (d), .q (q));

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_copy
            assign d[k*4 +: 4] = q[k*4 +: 4] + {3'd0, step};
        end
    endgenerate

    assign count = q[3:0];

endmodule

`default_nettype wire
