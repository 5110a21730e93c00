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

(* keep_hierarchy *)
module psw_rst_stage (
    input  wire clk,
    input  wire rst_in_n,
    output wire rst_n
);

    (* keep *) reg stage;

    always @(posedge clk or negedge rst_in_n)
        if (!rst_in_n)
            stage <= 1'b0;
        else
            stage <= 1'b1;

    // In the device the clear is a level, so the stage is low whenever its
    // input is. A simulator clears it only on an edge, so its model starts
    // the stage high and passes the input through, and a unit then sees the
    // same reset edges as it would without the stage.
`ifdef SYNTHESIS
    assign rst_n = stage;
`else
    initial stage = 1'b1;

    assign rst_n = stage & rst_in_n;
`endif

endmodule

`default_nettype wire
