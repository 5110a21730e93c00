// ============================================================================
// psw_clk_sup_ref.v  Reference presence detector, triplicated
// ============================================================================
`default_nettype none

module psw_clk_sup_ref #(
    parameter LOSS_CYCLES    = 103,
    parameter PRESENT_CYCLES = 103
) (
    input  wire       clk,
    input  wire [2:0] rst_n,
    input  wire       ref_in,
    output wire [2:0] present
);

    // {present, last, gap[6:0], good[6:0]}
    localparam W = 16;

    localparam [6:0] LOSS_LIMIT    = LOSS_CYCLES;
    localparam [6:0] PRESENT_LIMIT = PRESENT_CYCLES;

    // Compares with a constant are written out as logic, because the
    // synthesis maps a comparison to a carry chain of twice the cost.
    function at_least;
        input [6:0] value;
        input [6:0] limit;
        integer b;
        begin
            at_least = 1'b1;
            for (b = 0; b < 7; b = b + 1)
                at_least = limit[b] ? value[b] && at_least : value[b] || at_least;
        end
    endfunction

    // reference sampled as data, next to its detector
    wire ref_s;

    psw_sync #(.W(1)) u_sync (.clk (clk), .rst_n (1'b1), .d (ref_in), .q (ref_s));

    wire [3*W-1:0] q;
    wire [3*W-1:0] d;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_copy
            wire       last = q[k*W + 14];
            wire [6:0] gap  = q[k*W + 7 +: 7];
            wire [6:0] good = q[k*W +: 7];
            wire       rise = ref_s && !last;
            wire       lost = at_least(gap, LOSS_LIMIT);
            wire       good_full = at_least(good, PRESENT_LIMIT);

            wire [6:0] gap_d  = rise ? 7'd0 : lost ? gap : gap + 7'd1;
            wire [6:0] good_d = lost ? 7'd0 :
                                good_full ? good : good + 7'd1;

            // registered, so the sequencer sees a flop and its voter
            assign d[k*W +: W] = {!lost && good_full, ref_s, gap_d, good_d};
            assign present[k]  = q[k*W + 15];
        end
    endgenerate

    // starts as lost, so a reference must show itself before it is used
    psw_tmr_reg #(.W(W), .INIT({1'b0, 1'b0, 7'd127, 7'd0}), .SHARE(1)) u_state (
        .clk (clk), .rst_n (rst_n), .d (d), .q (q));

endmodule

`default_nettype wire
