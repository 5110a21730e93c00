// ============================================================================
// psw_tmr_copy.v  One copy of a triplicated register and its voter
// ============================================================================
`default_nettype none

(* keep_hierarchy *)
module psw_tmr_copy #(
    parameter         W    = 1,
    parameter [W-1:0] INIT = {W{1'b0}},
    parameter         VOTE = 1
) (
    input  wire         clk,
    input  wire         rst,
    input  wire [W-1:0] d,
    input  wire [W-1:0] other_a,
    input  wire [W-1:0] other_b,
    output wire [W-1:0] own,
    output wire [W-1:0] q
);

    (* keep *) reg [W-1:0] r;

    // active-high reset, so the flop's own LSR input takes it without an
    // inverter LUT in every copy
    always @(posedge clk or posedge rst)
        if (rst)
            r <= INIT;
        else
            r <= d;

    assign own = r;

    // voter
    generate
        if (VOTE) begin : g_vote
            assign q = (r & other_a) | (r & other_b) | (other_a & other_b);
        end else begin : g_own
            assign q = r;
        end
    endgenerate

endmodule

`default_nettype wire
