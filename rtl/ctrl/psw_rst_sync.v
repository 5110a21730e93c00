// ============================================================================
// psw_rst_sync.v  One reset synchronizer copy, kept through synthesis
// ============================================================================
`default_nettype none

(* keep_hierarchy *)
module psw_rst_sync (
    input  wire       clk,
    input  wire [2:0] por_n,
    input  wire       hold,
    output wire       rst_n
);

    // The power-on vote and the hold request are one LUT inside the kept
    // copy, so each crossing into the clear is a flop, a net, this LUT and
    // the flop's LSR, and the LUT sits with the flops it clears.
    wire por_ok = (por_n[0] & por_n[1]) | (por_n[0] & por_n[2]) | (por_n[1] & por_n[2]);
    wire clear  = !por_ok || hold;

    (* keep, async_reg = "true" *) reg [1:0] chain;

    always @(posedge clk or posedge clear)
        if (clear)
            chain <= 2'b00;
        else
            chain <= {chain[0], 1'b1};

    assign rst_n = chain[1];

endmodule

`default_nettype wire
