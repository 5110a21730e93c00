// ============================================================================
// psw_clk_sup_port.v  Receive clock watch and port isolation, triplicated
// ============================================================================
`default_nettype none

module psw_clk_sup_port #(
    parameter GAP_TICKS = 4,
    parameter RUN_UNITS = 63
) (
    input  wire       clk,
    input  wire [2:0] rst_n,
    input  wire       alive,
    input  wire [2:0] tick,
    input  wire [2:0] unit,
    input  wire [2:0] held,
    output wire [2:0] isolate,
    output wire [2:0] hold,
    output wire       running
);

    // {last, gap[2:0], run[6:0]}
    localparam W = 11;

    localparam [6:0] GAP_LIMIT = GAP_TICKS;
    localparam [6:0] RUN_LIMIT = RUN_UNITS;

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

    // ------------------------------------------------------------------------
    // Local samples
    // ------------------------------------------------------------------------

    // The activity flag and the shared tick are registered here, so the
    // monitor can sit next to its port and only flop-to-flop nets run to
    // the sequencer and the tick counter.
    wire alive_s;

    psw_sync #(.W(1)) u_sync (.clk (clk), .rst_n (1'b1), .d (alive), .q (alive_s));

    wire [5:0] time_q;
    wire [2:0] tick_l, unit_l;

    psw_tmr_reg #(.W(2)) u_time (
        .clk (clk), .rst_n (rst_n),
        .d   ({tick[2], unit[2], tick[1], unit[1], tick[0], unit[0]}), .q (time_q));

    // ------------------------------------------------------------------------
    // Gap and run counts
    // ------------------------------------------------------------------------

    wire [3*W-1:0] q;
    wire [3*W-1:0] d;
    wire [2:0]     iso_q;
    wire [2:0]     iso_d;
    wire [2:0]     lost;
    wire [2:0]     hold_d;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_copy
            wire       last = q[k*W + 10];
            wire [2:0] gap  = q[k*W + 7 +: 3];
            wire [6:0] run  = q[k*W +: 7];
            wire       iso  = iso_q[k];
            reg  [2:0] gap_d;
            reg  [6:0] run_d;
            reg        iso_next;

            assign tick_l[k] = time_q[2*k + 1];
            assign unit_l[k] = time_q[2*k];
            assign lost[k]   = at_least({4'd0, gap}, GAP_LIMIT);

            always @* begin
                gap_d    = gap;
                run_d    = run;
                iso_next = iso;

                if (alive_s != last)
                    gap_d = 3'd0;
                else if (tick_l[k] && !lost[k])
                    gap_d = gap + 3'd1;

                // the clock must run without a gap for RUN_UNITS whole units
                if (lost[k]) begin
                    iso_next = 1'b1;
                    run_d    = 7'd0;
                end else if (iso && unit_l[k]) begin
                    if (at_least(run, RUN_LIMIT)) begin
                        iso_next = 1'b0;
                        run_d    = 7'd0;
                    end else
                        run_d = run + 7'd1;
                end
            end

            assign d[k*W +: W] = {alive_s, gap_d, run_d};
            assign iso_d[k]    = iso_next;
            assign hold_d[k]   = held[k] || iso;
            assign isolate[k]  = iso;
        end
    endgenerate

    psw_tmr_reg #(.W(W), .SHARE(1)) u_state (
        .clk (clk), .rst_n (rst_n), .d (d), .q (q));

    // The isolation flag keeps a voter and a next state per copy.
    psw_tmr_reg #(.W(1)) u_iso (
        .clk (clk), .rst_n (rst_n), .d (iso_d), .q (iso_q));

    // ------------------------------------------------------------------------
    // Receive reset request
    // ------------------------------------------------------------------------

    // Each copy keeps a voter, and copy k's vote drives the port's reset
    // synchronizer k. With the own flop there instead, a flip reset one
    // copy of the receive domain for a few cycles, and the fault campaign
    // showed frames lost to it.
    psw_tmr_reg #(.W(1), .INIT(1'b1)) u_hold (
        .clk (clk), .rst_n (rst_n), .d (hold_d), .q (hold));

    assign running = !lost[0];

endmodule

`default_nettype wire
