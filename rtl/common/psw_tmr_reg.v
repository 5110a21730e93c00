// ============================================================================
// psw_tmr_reg.v  Triplicated register with its voters
// ============================================================================
`default_nettype none

module psw_tmr_reg #(
    parameter         W     = 1,
    parameter [W-1:0] INIT  = {W{1'b0}},
    parameter         SHARE = 0
) (
    input  wire           clk,
    input  wire [2:0]     rst_n,
    input  wire [3*W-1:0] d,
    output wire [3*W-1:0] q
);

    wire [W-1:0] own0, own1, own2;
    wire [W-1:0] vote0, vote1, vote2;
    wire [2:0]   rst = ~rst_n;

    // With SHARE set, the next state is computed once: every copy loads
    // d of copy 0, copy 0 alone votes, and all three outputs carry its vote.
    // The user logic of copies 1 and 2 then sees the same inputs as copy 0
    // and is merged into it by synthesis.
    localparam D1 = SHARE ? 0 : W;
    localparam D2 = SHARE ? 0 : 2 * W;

    psw_tmr_copy #(.W(W), .INIT(INIT), .VOTE(1)) u_copy0 (
        .clk (clk), .rst (rst[0]), .d (d[0 +: W]),
        .other_a (own1), .other_b (own2), .own (own0), .q (vote0));

    psw_tmr_copy #(.W(W), .INIT(INIT), .VOTE(!SHARE)) u_copy1 (
        .clk (clk), .rst (rst[1]), .d (d[D1 +: W]),
        .other_a (own0), .other_b (own2), .own (own1), .q (vote1));

    psw_tmr_copy #(.W(W), .INIT(INIT), .VOTE(!SHARE)) u_copy2 (
        .clk (clk), .rst (rst[2]), .d (d[D2 +: W]),
        .other_a (own0), .other_b (own1), .own (own2), .q (vote2));

    assign q = SHARE ? {3{vote0}} : {vote2, vote1, vote0};

endmodule

`default_nettype wire
