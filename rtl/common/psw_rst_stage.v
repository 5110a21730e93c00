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

    assign rst_n = stage;

endmodule

`default_nettype wire
