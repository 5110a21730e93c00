// ============================================================================
// psw_clk_sup.v  Reference failover and receive clock supervision
// ============================================================================
`default_nettype none

module psw_clk_sup #(
    parameter LOSS_CYCLES    = 103,
    parameter PRESENT_CYCLES = 103,
    parameter MUX_GAP        = 52,
    parameter RESUME_CYCLES  = 1033,
    parameter FORCE_CYCLES   = 103,
    parameter TICK_CYCLES    = 26,
    parameter UNIT_TICKS     = 64,
    parameter RX_GAP_TICKS   = 4,
    parameter RX_RUN_UNITS   = 63
) (
    input  wire        clk_sup,
    input  wire [2:0]  sup_rst_n,

    input  wire        ref_a,
    input  wire        ref_b,
    input  wire        pll_lock_a,
    input  wire        pll_lock_b,

    input  wire        fab_alive,
    input  wire        tx_alive,
    input  wire        reg_alive,
    input  wire [7:0]  rx_alive,

    output wire        dcs_sel,
    output wire        dcs_force,
    output wire        txmux_en_a,
    output wire        txmux_en_b,
    output wire        txmux_clear,

    output wire [2:0]  fab_hold,
    output wire [2:0]  tx_hold,
    output wire [2:0]  reg_hold,
    output wire [23:0] rx_hold,

    output reg  [23:0] sup_status,
    output reg  [15:0] failover_gray
);

    localparam [10:0] TICK_LAST   = TICK_CYCLES - 1;
    localparam [10:0] UNIT_LAST   = UNIT_TICKS - 1;
    localparam [10:0] RESUME_TIME = RESUME_CYCLES;
    localparam [10:0] GAP_TIME    = MUX_GAP;
    localparam [10:0] FORCE_TIME  = FORCE_CYCLES;

    // Compares with a constant are written out as logic, because the
    // synthesis maps a comparison to a carry chain of twice the cost.
    function at_least;
        input [10:0] value;
        input [10:0] limit;
        integer b;
        begin
            at_least = 1'b1;
            for (b = 0; b < 11; b = b + 1)
                at_least = limit[b] ? value[b] && at_least : value[b] || at_least;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Input synchronizers
    // ------------------------------------------------------------------------

    // The references and receive flags are sampled inside their own monitors.
    wire [4:0] in_s;

    psw_sync #(.W(5)) u_in_sync (
        .clk (clk_sup), .rst_n (1'b1),
        .d   ({reg_alive, tx_alive, fab_alive, pll_lock_b, pll_lock_a}),
        .q   (in_s));

    wire [1:0] lock_s  = in_s[1:0];
    wire [2:0] alive_s = in_s[4:2];

    // ------------------------------------------------------------------------
    // Reference presence
    // ------------------------------------------------------------------------

    wire [2:0] present_a, present_b;

    psw_clk_sup_ref #(.LOSS_CYCLES (LOSS_CYCLES), .PRESENT_CYCLES (PRESENT_CYCLES)) u_ref_a (
        .clk (clk_sup), .rst_n (sup_rst_n), .ref_in (ref_a), .present (present_a));

    psw_clk_sup_ref #(.LOSS_CYCLES (LOSS_CYCLES), .PRESENT_CYCLES (PRESENT_CYCLES)) u_ref_b (
        .clk (clk_sup), .rst_n (sup_rst_n), .ref_in (ref_b), .present (present_b));

    // Presence and lock are registered once more on their way to the
    // sequencer, which breaks the long nets from the monitors at the
    // reference pins. The switch request uses the selection of the cycle
    // before, which is safe because the selection changes only outside the
    // running state, and that state is entered again two cycles later at
    // the earliest.
    localparam W = 51;

    wire [3*W-1:0] q;

    // {ok_a, ok_b, switch}
    wire [8:0] ref_q;
    wire [8:0] ref_d;

    genvar k, p;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_ref
            wire ok_a = present_a[k] && lock_s[0];
            wire ok_b = present_b[k] && lock_s[1];
            wire sel  = q[k*W + 21];

            assign ref_d[3*k +: 3] = {ok_a, ok_b,
                                      sel ? !present_b[k] && ok_a : !present_a[k] && ok_b};
        end
    endgenerate

    psw_tmr_reg #(.W(3), .SHARE(1)) u_ref (
        .clk (clk_sup), .rst_n (sup_rst_n), .d (ref_d), .q (ref_q));

    // ------------------------------------------------------------------------
    // Receive clock ticks
    // ------------------------------------------------------------------------

    // {tick_count[4:0], unit_count[6:0], tick, unit}
    // The tick and unit flags are registered, so they leave the counter as
    // a flop and its voter on their way to the eight port monitors.
    wire [41:0] tick_q;
    wire [41:0] tick_d;
    wire [2:0]  tick, unit;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_tick
            wire [4:0] cycles = tick_q[k*14 + 9 +: 5];
            wire [6:0] ticks  = tick_q[k*14 + 2 +: 7];
            wire       tick_next = at_least({6'd0, cycles}, TICK_LAST);
            wire       unit_next = tick_next && at_least({4'd0, ticks}, UNIT_LAST);

            assign tick[k] = tick_q[k*14 + 1];
            assign unit[k] = tick_q[k*14];

            assign tick_d[k*14 +: 14] = {tick_next ? 5'd0 : cycles + 5'd1,
                                         !tick_next ? ticks : unit_next ? 7'd0 : ticks + 7'd1,
                                         tick_next, unit_next};
        end
    endgenerate

    psw_tmr_reg #(.W(14), .SHARE(1)) u_tick (
        .clk (clk_sup), .rst_n (sup_rst_n), .d (tick_d), .q (tick_q));

    // ------------------------------------------------------------------------
    // Receive ports
    // ------------------------------------------------------------------------

    wire [23:0] isolate;
    wire [7:0]  rx_running;
    wire [2:0]  reg_held;

    generate
        for (p = 0; p < 8; p = p + 1) begin : g_port
            psw_clk_sup_port #(.GAP_TICKS (RX_GAP_TICKS), .RUN_UNITS (RX_RUN_UNITS)) u_port (
                .clk (clk_sup), .rst_n (sup_rst_n), .alive (rx_alive[p]),
                .tick (tick), .unit (unit), .held (reg_held),
                .isolate (isolate[3*p +: 3]), .hold (rx_hold[3*p +: 3]),
                .running (rx_running[p]));
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Failover sequencer
    // ------------------------------------------------------------------------

    // eight states in three bits, so every code is a state and the decode
    // has no spare input
    localparam [2:0] S_INIT   = 3'd0,
                     S_START  = 3'd1,
                     S_MODE   = 3'd2,
                     S_RUN    = 3'd3,
                     S_DROP   = 3'd4,
                     S_SWITCH = 3'd5,
                     S_FORCE  = 3'd6,
                     S_RESUME = 3'd7;

    // {fresh, count_up, all_alive, resumed, gap_done, force_done, state[2:0],
    //  timer[10:0], alive_last[2:0], seen_a[2:0], seen_b[2:0],
    //  sel, forced, force, en_a, en_b, clear, count[15:0]}
    // A restart of the timer is registered as fresh and clears the timer,
    // the toggle counts and the flags a cycle later, so the state decode
    // does not feed those clears. Every exit of a state restarts the timer,
    // into the running state too, except the one back to S_INIT, which
    // keeps the restart decode short enough for the supervisor clock. The
    // flags are ignored while fresh is set, because they still describe the
    // previous state then. The timer compares are registered flags, and the
    // timer stops once the longest limit is reached, which keeps every flag
    // set. The clock activity summary and the count increment are registered
    // too.
    wire [3*W-1:0] d;

    // {reg_hold, fab_hold, tx_hold} per copy
    wire [8:0] hold_q;
    wire [8:0] hold_d;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_seq
            wire [W-1:0] s = q[k*W +: W];

            wire        fresh      = s[50];
            wire        count_up   = s[49];
            wire        all_alive  = s[48] && !fresh;
            wire        resumed    = s[47] && !fresh;
            wire        gap_done   = s[46] && !fresh;
            wire        force_done = s[45] && !fresh;
            wire [2:0]  state      = s[44:42];
            wire [10:0] timer      = s[41:31];
            wire [2:0]  alive_last = s[30:28];
            wire [2:0]  seen_a     = s[27:25];
            wire [2:0]  seen_b     = s[24:22];
            wire        sel        = s[21];
            wire        forced     = s[20];
            wire        force_mode = s[19];
            wire        en_a       = s[18];
            wire        en_b       = s[17];
            wire        clear      = s[16];
            wire [15:0] count      = s[15:0];
            wire        reg_h      = hold_q[3*k + 2];
            wire        fab_h      = hold_q[3*k + 1];
            wire        tx_h       = hold_q[3*k];

            wire ok_a       = ref_q[3*k + 2];
            wire ok_b       = ref_q[3*k + 1];
            wire switch_req = ref_q[3*k];

            // two toggles of every switched clock since the count was cleared
            wire [2:0] toggled = alive_s ^ alive_last;

            reg [2:0]  state_d;
            reg [2:0]  seen_a_d, seen_b_d;
            reg        sel_d, reg_h_d, forced_d, force_d, en_a_d, en_b_d;
            reg        clear_d, fab_h_d, tx_h_d;
            reg        count_up_d;
            reg        restart;

            always @* begin
                state_d   = state;
                seen_a_d  = fresh ? 3'b000 : seen_a | toggled;
                seen_b_d  = fresh ? 3'b000 : seen_b | (seen_a & toggled);
                sel_d     = sel;
                reg_h_d   = reg_h;
                forced_d  = forced;
                force_d   = force_mode;
                en_a_d    = en_a;
                en_b_d    = en_b;
                clear_d   = clear;
                fab_h_d   = fab_h;
                tx_h_d    = tx_h;
                count_up_d = 1'b0;
                restart    = 1'b0;

                case (state)
                    // Power-up: nothing runs, so the DCS may switch freely.
                    // B is taken only after it has been good for 10 us with A
                    // still not, because its presence or lock can come a
                    // reference period or more ahead of that of A.
                    S_INIT: begin
                        fab_h_d = 1'b1;
                        tx_h_d  = 1'b1;
                        force_d = 1'b1;
                        en_a_d  = 1'b0;
                        en_b_d  = 1'b0;
                        if (ok_a || (ok_b && resumed)) begin
                            sel_d   = !ok_a;
                            en_a_d  = ok_a;
                            en_b_d  = !ok_a;
                            state_d = S_START;
                            restart = 1'b1;
                        end else if (!ok_b)
                            restart = 1'b1;
                    end

                    S_START:
                        if (all_alive) begin
                            force_d = forced;
                            state_d = S_MODE;
                            restart = 1'b1;
                        end else if (resumed)
                            state_d = S_INIT;

                    // Back to glitch-free mode before anything leaves reset.
                    // If the clocks stop there, the DCS is forced again and
                    // the clocks are awaited once more in S_START, with the
                    // holds kept, so the cut never meets a reset release.
                    S_MODE:
                        if (all_alive) begin
                            reg_h_d = 1'b0;
                            fab_h_d = 1'b0;
                            tx_h_d  = 1'b0;
                            state_d = S_RUN;
                            restart = 1'b1;
                        end else if (resumed) begin
                            force_d  = 1'b1;
                            forced_d = 1'b1;
                            state_d  = S_START;
                            restart  = 1'b1;
                        end

                    // With the DCS still forced, a move of the select cuts
                    // the fabric clock at once, so the select waits for the
                    // gap flag in S_DROP and the fabric hold goes first.
                    S_RUN:
                        if (switch_req) begin
                            sel_d   = force_mode ? sel : !sel;
                            en_a_d  = 1'b0;
                            en_b_d  = 1'b0;
                            tx_h_d  = 1'b1;
                            fab_h_d = force_mode;
                            state_d = S_DROP;
                            restart = 1'b1;
                        end

                    // old multiplexer gate drops while its clock still runs
                    S_DROP:
                        if (gap_done) begin
                            if (force_mode)
                                sel_d = !sel;
                            en_a_d  = !sel_d;
                            en_b_d  = sel_d;
                            state_d = S_SWITCH;
                            restart = 1'b1;
                        end

                    S_SWITCH:
                        if (all_alive) begin
                            fab_h_d = 1'b0;
                            tx_h_d  = 1'b0;
                            count_up_d = 1'b1;
                            state_d = S_RUN;
                            restart = 1'b1;
                        end else if (resumed) begin
                            state_d = S_FORCE;
                            restart = 1'b1;
                        end

                    // The failed PLL has stopped and holds both multiplexers
                    // and the DCS. Clear the gates, which also stops the
                    // register clock cleanly, and force the DCS across. The
                    // force waits for the gap flag, so the fabric reset is in
                    // place before the first edge of the new clock.
                    S_FORCE: begin
                        clear_d  = 1'b1;
                        forced_d = 1'b1;
                        fab_h_d  = 1'b1;
                        tx_h_d   = 1'b1;
                        if (gap_done)
                            force_d = 1'b1;
                        if (force_done) begin
                            clear_d = 1'b0;
                            state_d = S_RESUME;
                            restart = 1'b1;
                        end
                    end

                    // running on the new PLL, back to glitch-free mode
                    S_RESUME:
                        if (all_alive) begin
                            force_d    = 1'b0;
                            count_up_d = 1'b1;
                            state_d    = S_MODE;
                            restart    = 1'b1;
                        end else if (resumed) begin
                            state_d = S_FORCE;
                            restart = 1'b1;
                        end

                endcase
            end

            wire [10:0] timer_d = fresh ? 11'd0 : s[47] ? timer : timer + 11'd1;
            wire [2:0]  flags_d = fresh ? 3'b000 :
                                  {at_least(timer, RESUME_TIME), at_least(timer, GAP_TIME),
                                   at_least(timer, FORCE_TIME)};
            wire [15:0] count_d = count + {15'd0, count_up};

            assign d[k*W +: W]      = {restart, count_up_d, &seen_b_d, flags_d, state_d, timer_d,
                                       alive_s, seen_a_d, seen_b_d,
                                       sel_d, forced_d, force_d, en_a_d, en_b_d,
                                       clear_d, count_d};
            assign hold_d[3*k +: 3] = {reg_h_d, fab_h_d, tx_h_d};
        end
    endgenerate

    psw_tmr_reg #(.W(W), .INIT({6'b000000, S_INIT, 11'd0, 3'b000, 3'b000, 3'b000, 1'b0,
                                1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 16'd0}),
                  .SHARE(1)) u_seq (
        .clk (clk_sup), .rst_n (sup_rst_n), .d (d), .q (q));

    // The hold requests feed the asynchronous clears of the reset
    // synchronizers, copy k into copy k, so they keep a voter and a next
    // state per copy, and each synchronizer takes its copy's vote. A flip of
    // one copy then changes no request.
    psw_tmr_reg #(.W(3), .INIT(3'b111)) u_hold (
        .clk (clk_sup), .rst_n (sup_rst_n), .d (hold_d), .q (hold_q));

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_hold
            assign reg_hold[k] = hold_q[3*k + 2];
            assign fab_hold[k] = hold_q[3*k + 1];
            assign tx_hold[k]  = hold_q[3*k];
            assign reg_held[k] = hold_q[3*k + 2];
        end
    endgenerate

    assign dcs_sel       = q[21];
    assign dcs_force     = q[19];
    assign txmux_en_a    = q[18];
    assign txmux_en_b    = q[17];
    assign txmux_clear   = q[16];

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    wire [7:0] isolated;

    generate
        for (p = 0; p < 8; p = p + 1) begin : g_iso
            assign isolated[p] = isolate[3*p];
        end
    endgenerate

    // Registered, because the register domain samples every bit on its own.
    // The count crosses in Gray code, one bit changing per switch.
    always @(posedge clk_sup or negedge sup_rst_n[0])
        if (!sup_rst_n[0]) begin
            sup_status    <= 24'd0;
            failover_gray <= 16'd0;
        end else begin
            sup_status    <= {rx_running, isolated, 2'b00, q[20], lock_s,
                              present_b[0], present_a[0], q[21]};
            failover_gray <= q[15:0] ^ (q[15:0] >> 1);
        end

endmodule

`default_nettype wire
