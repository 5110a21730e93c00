// ============================================================================
// psw_rst_tmr.v  Three reset synchronizers of one clock domain
// ============================================================================
`default_nettype none

module psw_rst_tmr (
    input  wire       clk,
    input  wire [2:0] por_n,
    input  wire [2:0] hold,
    output wire [2:0] rst_n
);

    // Copy k sits in region k with copy k of the registers it resets.
    psw_rst_sync u_copy0 (.clk (clk), .por_n (por_n), .hold (hold[0]), .rst_n (rst_n[0]));
    psw_rst_sync u_copy1 (.clk (clk), .por_n (por_n), .hold (hold[1]), .rst_n (rst_n[1]));
    psw_rst_sync u_copy2 (.clk (clk), .por_n (por_n), .hold (hold[2]), .rst_n (rst_n[2]));

endmodule

`default_nettype wire
