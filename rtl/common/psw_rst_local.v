// ============================================================================
// psw_rst_local.v  Local reset stage of one unit, one flop per copy
// ============================================================================
`default_nettype none

module psw_rst_local (
    input  wire       clk,
    input  wire [2:0] rst_in_n,
    output wire [2:0] rst_n
);

    // Each unit takes its domain reset through one flop per copy placed
    // among its own registers, so the reset source drives three nets into
    // the unit instead of every flop and next-state term across the die.
    // Assertion stays asynchronous and release is one cycle later for every
    // unit of the domain alike.
    psw_rst_stage u_copy0 (.clk (clk), .rst_in_n (rst_in_n[0]), .rst_n (rst_n[0]));
    psw_rst_stage u_copy1 (.clk (clk), .rst_in_n (rst_in_n[1]), .rst_n (rst_n[1]));
    psw_rst_stage u_copy2 (.clk (clk), .rst_in_n (rst_in_n[2]), .rst_n (rst_n[2]));

endmodule

`default_nettype wire
