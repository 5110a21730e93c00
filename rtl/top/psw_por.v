// ============================================================================
// psw_por.v  One copy of the power-on reset count
// ============================================================================
`default_nettype none
(* keep_hierarchy *)
module psw_por (
    input  wire clk,
    output wire por_n
);
    // Flops start at zero after configuration, so the count needs no reset.
    // The count is a 10-bit XNOR shift register (taps 10 and 7, period 1,023)
    // rather than a binary counter: a carry chain spans several tiles in a
    // row and has no legal place in its copy's one-column placement region.
    // 10'h1F0 is its state 512 steps after zero.
    localparam [9:0] LAST = 10'h1F0;

    (* keep *) reg [9:0] count = 10'd0;
    (* keep *) reg       done  = 1'b0;

    always @(posedge clk)
        if (count != LAST)
            count <= {count[8:0], ~(count[9] ^ count[6])};
        else
            done <= 1'b1;

    assign por_n = done;
endmodule
`default_nettype wire
