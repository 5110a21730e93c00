// ============================================================================
// psw_rst_stage.v  One copy of a local reset stage, kept through synthesis
// ============================================================================
`default_nettype none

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
