// ============================================================================
// psw_clkmux_single.v  Former multiplexer with single flops, negative case
// ============================================================================
`default_nettype none

module psw_clkmux (
    input  wire clk_a,
    input  wire clk_b,
    input  wire en_a,
    input  wire en_b,
    input  wire clear,
    output wire clk_out
);

    // Each side samples its request on the rising edge and moves its gate on
    // the falling edge, while its clock is low, so the output never gets a
    // short pulse. The input clocks reach these flops through the fabric,
    // and the half period between the two flops is the hold and setup margin
    // against that skew (10 ns on the register clock, 4 ns on the transmit
    // clock). The clear is for a stopped clock, which can no longer drop its
    // own gate.
    (* async_reg = "true" *) reg sync_a = 1'b0;
    (* async_reg = "true" *) reg sync_b = 1'b0;
    reg gate_a = 1'b0;
    reg gate_b = 1'b0;

    // request, interlocked with the other gate
    always @(posedge clk_a or posedge clear)
        if (clear)
            sync_a <= 1'b0;
        else
            sync_a <= en_a & ~gate_b;

    always @(posedge clk_b or posedge clear)
        if (clear)
            sync_b <= 1'b0;
        else
            sync_b <= en_b & ~gate_a;

    // gates
    always @(negedge clk_a or posedge clear)
        if (clear)
            gate_a <= 1'b0;
        else
            gate_a <= sync_a;

    always @(negedge clk_b or posedge clear)
        if (clear)
            gate_b <= 1'b0;
        else
            gate_b <= sync_b;

    wire clk_mux = (clk_a & gate_a) | (clk_b & gate_b);

    DCCA u_dcc (.CLKI (clk_mux), .CE (1'b1), .CLKO (clk_out));

endmodule

`default_nettype wire
