// ============================================================================
// psw_clkmux.v  Glitch-free two-clock multiplexer, triplicated gates
// ============================================================================
`default_nettype none

// With six flops on each input clock, nextpnr would promote the input
// clocks to primary clock lines, of which the plan has none spare. noglobal
// keeps them on general routing, as with the former two flops.
module psw_clkmux (
    (* noglobal *) input wire clk_a,
    (* noglobal *) input wire clk_b,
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
    //
    // Every flop is held in three copies, and each copy loads the vote of
    // the three, so one flipped flop never reaches the output and is
    // rewritten on its next edge.
    wire [2:0] sync_a, sync_b, gate_a, gate_b;

    psw_clkmux_copy u_copy0 (
        .clk_a (clk_a), .clk_b (clk_b), .en_a (en_a), .en_b (en_b), .clear (clear),
        .sync_a_other ({sync_a[2], sync_a[1]}), .sync_b_other ({sync_b[2], sync_b[1]}),
        .gate_a_other ({gate_a[2], gate_a[1]}), .gate_b_other ({gate_b[2], gate_b[1]}),
        .sync_a (sync_a[0]), .sync_b (sync_b[0]), .gate_a (gate_a[0]), .gate_b (gate_b[0]));

    psw_clkmux_copy u_copy1 (
        .clk_a (clk_a), .clk_b (clk_b), .en_a (en_a), .en_b (en_b), .clear (clear),
        .sync_a_other ({sync_a[2], sync_a[0]}), .sync_b_other ({sync_b[2], sync_b[0]}),
        .gate_a_other ({gate_a[2], gate_a[0]}), .gate_b_other ({gate_b[2], gate_b[0]}),
        .sync_a (sync_a[1]), .sync_b (sync_b[1]), .gate_a (gate_a[1]), .gate_b (gate_b[1]));

    psw_clkmux_copy u_copy2 (
        .clk_a (clk_a), .clk_b (clk_b), .en_a (en_a), .en_b (en_b), .clear (clear),
        .sync_a_other ({sync_a[1], sync_a[0]}), .sync_b_other ({sync_b[1], sync_b[0]}),
        .gate_a_other ({gate_a[1], gate_a[0]}), .gate_b_other ({gate_b[1], gate_b[0]}),
        .sync_a (sync_a[2]), .sync_b (sync_b[2]), .gate_a (gate_a[2]), .gate_b (gate_b[2]));

    // Each side's clock and its three gates go into one LUT, kept apart from
    // the other side, so a gate copy that flips changes an input of that LUT
    // without changing its output. flow/check_tmr.py checks the mapping.
    (* keep *) wire clk_gated_a = clk_a & ((gate_a[0] & gate_a[1]) | (gate_a[0] & gate_a[2]) |
                                           (gate_a[1] & gate_a[2]));
    (* keep *) wire clk_gated_b = clk_b & ((gate_b[0] & gate_b[1]) | (gate_b[0] & gate_b[2]) |
                                           (gate_b[1] & gate_b[2]));
    wire clk_mux = clk_gated_a | clk_gated_b;

    DCCA u_dcc (.CLKI (clk_mux), .CE (1'b1), .CLKO (clk_out));

endmodule

// ============================================================================
// One copy of the multiplexer's request and gate flops
// ============================================================================

(* keep_hierarchy *)
module psw_clkmux_copy (
    input  wire       clk_a,
    input  wire       clk_b,
    input  wire       en_a,
    input  wire       en_b,
    input  wire       clear,
    input  wire [1:0] sync_a_other,
    input  wire [1:0] sync_b_other,
    input  wire [1:0] gate_a_other,
    input  wire [1:0] gate_b_other,
    output wire       sync_a,
    output wire       sync_b,
    output wire       gate_a,
    output wire       gate_b
);

    (* async_reg = "true", keep *) reg sync_a_q = 1'b0;
    (* async_reg = "true", keep *) reg sync_b_q = 1'b0;
    (* keep *) reg gate_a_q = 1'b0;
    (* keep *) reg gate_b_q = 1'b0;

    assign sync_a = sync_a_q;
    assign sync_b = sync_b_q;
    assign gate_a = gate_a_q;
    assign gate_b = gate_b_q;

    // voters
    wire sync_a_vote = (sync_a_q & sync_a_other[0]) | (sync_a_q & sync_a_other[1]) |
                       (sync_a_other[0] & sync_a_other[1]);
    wire sync_b_vote = (sync_b_q & sync_b_other[0]) | (sync_b_q & sync_b_other[1]) |
                       (sync_b_other[0] & sync_b_other[1]);
    wire gate_a_vote = (gate_a_q & gate_a_other[0]) | (gate_a_q & gate_a_other[1]) |
                       (gate_a_other[0] & gate_a_other[1]);
    wire gate_b_vote = (gate_b_q & gate_b_other[0]) | (gate_b_q & gate_b_other[1]) |
                       (gate_b_other[0] & gate_b_other[1]);

    // request, interlocked with the other gate
    always @(posedge clk_a or posedge clear)
        if (clear)
            sync_a_q <= 1'b0;
        else
            sync_a_q <= en_a & ~gate_b_vote;

    always @(posedge clk_b or posedge clear)
        if (clear)
            sync_b_q <= 1'b0;
        else
            sync_b_q <= en_b & ~gate_a_vote;

    // gates
    always @(negedge clk_a or posedge clear)
        if (clear)
            gate_a_q <= 1'b0;
        else
            gate_a_q <= sync_a_vote;

    always @(negedge clk_b or posedge clear)
        if (clear)
            gate_b_q <= 1'b0;
        else
            gate_b_q <= sync_b_vote;

endmodule

`default_nettype wire
