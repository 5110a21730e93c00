// ============================================================================
// tb_sup.v  Clock supervisor and reset smoke test
// ============================================================================
`timescale 1ns/1ps
`default_nettype none

module tb_sup;

    // ------------------------------------------------------------------------
    // Sources
    // ------------------------------------------------------------------------

    reg clk_sup = 1'b0;
    always #4.8387 clk_sup = ~clk_sup;

    reg ref_a_on = 1'b0;
    reg ref_b_on = 1'b1;
    reg ref_a = 1'b0;
    reg ref_b = 1'b0;
    always #20.0 ref_a = ref_a_on ? ~ref_a : 1'b0;
    always #20.1 ref_b = ref_b_on ? ~ref_b : 1'b0;

    reg stop_a = 1'b0;
    reg stop_b = 1'b0;
    wire lock_a, lock_b;
    wire clk_tx_a, clk_fab_a, clk_reg_a, clk_tx_b, clk_fab_b, clk_reg_b;

    tb_pll u_pll_a (.ref_on (ref_a_on), .stop_on_loss (stop_a), .lock (lock_a),
                    .clk_tx (clk_tx_a), .clk_fab (clk_fab_a), .clk_reg (clk_reg_a));
    tb_pll u_pll_b (.ref_on (ref_b_on), .stop_on_loss (stop_b), .lock (lock_b),
                    .clk_tx (clk_tx_b), .clk_fab (clk_fab_b), .clk_reg (clk_reg_b));

    reg  [7:0] rx_on = 8'h0F;
    reg  [7:0] clk_rx = 8'h00;
    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : g_rx
            always #(4.0 + 0.01 * g) clk_rx[g] = rx_on[g] ? ~clk_rx[g] : clk_rx[g];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Design and clock selection
    // ------------------------------------------------------------------------

    reg por_n = 1'b0;

    wire dcs_sel, dcs_force, txmux_en_a, txmux_en_b, txmux_clear;
    wire clk_fab, clk_tx, clk_reg;

    tb_dcs u_dcs (.clk0 (clk_fab_a), .clk1 (clk_fab_b), .sel (dcs_sel),
                  .force_mode (dcs_force), .out (clk_fab));

    psw_clkmux u_txmux (.clk_a (clk_tx_a), .clk_b (clk_tx_b), .en_a (txmux_en_a),
                        .en_b (txmux_en_b), .clear (txmux_clear), .clk_out (clk_tx));
    psw_clkmux u_regmux (.clk_a (clk_reg_a), .clk_b (clk_reg_b), .en_a (~dcs_sel),
                         .en_b (dcs_sel), .clear (txmux_clear), .clk_out (clk_reg));

    wire [2:0]  fab_hold, tx_hold, reg_hold;
    wire [23:0] rx_hold;
    wire [2:0]  sup_rst_n, fab_rst_n, tx_rst_n, reg_rst_n, por_reg_n;
    wire [23:0] rx_rst_n;
    wire        fab_alive, tx_alive, reg_alive;
    wire [7:0]  rx_alive, port_down;
    wire [23:0] sup_status;
    wire [15:0] failover_gray;

    psw_rst u_rst (
        .por_n ({3{por_n}}), .clk_sup (clk_sup), .clk_fab (clk_fab), .clk_tx (clk_tx),
        .clk_reg (clk_reg), .clk_rx (clk_rx),
        .fab_hold (fab_hold), .tx_hold (tx_hold), .reg_hold (reg_hold), .rx_hold (rx_hold),
        .sup_rst_n (sup_rst_n), .fab_rst_n (fab_rst_n), .tx_rst_n (tx_rst_n),
        .reg_rst_n (reg_rst_n), .por_reg_n (por_reg_n), .rx_rst_n (rx_rst_n),
        .fab_alive (fab_alive), .tx_alive (tx_alive), .reg_alive (reg_alive),
        .rx_alive (rx_alive), .port_down (port_down), .fab_por_n (),
        .fab_por_tmr_n ());

    psw_clk_sup u_sup (
        .clk_sup (clk_sup), .sup_rst_n (sup_rst_n),
        .ref_a (ref_a), .ref_b (ref_b), .pll_lock_a (lock_a), .pll_lock_b (lock_b),
        .fab_alive (fab_alive), .tx_alive (tx_alive), .reg_alive (reg_alive),
        .rx_alive (rx_alive),
        .dcs_sel (dcs_sel), .dcs_force (dcs_force), .txmux_en_a (txmux_en_a),
        .txmux_en_b (txmux_en_b), .txmux_clear (txmux_clear),
        .fab_hold (fab_hold), .tx_hold (tx_hold), .reg_hold (reg_hold), .rx_hold (rx_hold),
        .sup_status (sup_status), .failover_gray (failover_gray));

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    wire fab_run = (fab_rst_n[0] & fab_rst_n[1]) | (fab_rst_n[0] & fab_rst_n[2]) | (fab_rst_n[1] & fab_rst_n[2]);
    wire tx_run  = (tx_rst_n[0] & tx_rst_n[1]) | (tx_rst_n[0] & tx_rst_n[2]) | (tx_rst_n[1] & tx_rst_n[2]);
    wire reg_run = &reg_rst_n;
    wire por_run = &por_reg_n;

    integer errors = 0;
    integer reg_resets = 0, cfg_resets = 0, fab_resets = 0, tx_resets = 0, clears = 0;
    integer rx_resets [0:7];
    integer i;

    always @(negedge reg_run)     reg_resets = reg_resets + 1;
    always @(negedge por_run)     cfg_resets = cfg_resets + 1;
    always @(negedge fab_run)     fab_resets = fab_resets + 1;
    always @(negedge tx_run)      tx_resets  = tx_resets + 1;
    always @(posedge txmux_clear) clears     = clears + 1;

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_mon
            always @(negedge rx_rst_n[3*g]) rx_resets[g] = rx_resets[g] + 1;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Forced mode and hold order, sampled on clk_sup
    // ------------------------------------------------------------------------

    // A hold reaches the fabric flops through its voter, the clear LUT and
    // flops of the reset synchronizer, and each unit's reset stage and its
    // fan-out net, a few nanoseconds each, while DCS0 passes the other clock
    // as soon as dcs_force rises. The holds must therefore lead by 8 cycles,
    // 78 ns at 103 MHz and 64 ns with the oscillator 21 % fast.
    localparam HOLD_LEAD = 8;

    wire sup_run = &sup_rst_n;

    integer   fab_held [0:2];
    integer   tx_held  [0:2];
    reg       run_last        = 1'b0;
    reg       force_last      = 1'b0;
    reg       sel_last        = 1'b0;
    reg [2:0] fab_hold_last   = 3'b000;
    reg       force_at_switch = 1'b0;
    reg       fab_hold_seen   = 1'b0;
    integer   order_errors    = 0;
    integer   force_rises     = 0;
    integer   release_checks  = 0;
    integer   k;

    task check_lead;
        input [8*40-1:0] what;
        begin
            for (k = 0; k < 3; k = k + 1) begin
                lead_error(what, "fabric", k, fab_held[k]);
                lead_error(what, "transmit", k, tx_held[k]);
            end
        end
    endtask

    task lead_error;
        input [8*40-1:0] what;
        input [8*8-1:0]  domain;
        input integer    copy;
        input integer    held;
        begin
            if (held == 0) begin
                order_errors = order_errors + 1;
                $display("FAIL %0s: %0s hold copy %0d not asserted at %0t", what, domain, copy, $time);
            end else if (held - 1 < HOLD_LEAD) begin
                order_errors = order_errors + 1;
                $display("FAIL %0s: %0s hold copy %0d asserted %0d cycles before, want at least %0d at %0t",
                         what, domain, copy, held - 1, HOLD_LEAD, $time);
            end
        end
    endtask

    // Every value read here was set on the edge before, so a count of N means
    // the hold rose N - 1 cycles before the current sample.
    always @(posedge clk_sup) begin
        for (k = 0; k < 3; k = k + 1) begin
            fab_held[k] = fab_hold[k] === 1'b1 ? fab_held[k] + 1 : 0;
            tx_held[k]  = tx_hold[k]  === 1'b1 ? tx_held[k] + 1 : 0;
        end
        if (|fab_hold)
            fab_hold_seen = 1'b1;

        if (run_last && sup_run) begin
            if (dcs_force && !force_last) begin
                force_rises = force_rises + 1;
                check_lead("dcs_force rises");
            end
            if (dcs_sel != sel_last) begin
                force_at_switch = dcs_force || force_last;
                if (force_at_switch)
                    check_lead("dcs_sel changes in forced mode");
            end
            if (|(fab_hold_last & ~fab_hold)) begin
                release_checks = release_checks + 1;
                if (dcs_force) begin
                    order_errors = order_errors + 1;
                    $display("FAIL fabric hold released with dcs_force set at %0t", $time);
                end else if (force_last) begin
                    order_errors = order_errors + 1;
                    $display("FAIL fabric hold released on the edge that clears dcs_force at %0t, want it clear a cycle earlier",
                             $time);
                end
            end
        end

        run_last      = sup_run;
        force_last    = dcs_force;
        sel_last      = dcs_sel;
        fab_hold_last = fab_hold;
    end

    // shortest clk_fab phase since cleared
    real fab_edge      = 0.0;
    real fab_phase_min = 1.0e9;

    always @(clk_fab) begin
        if ($realtime - fab_edge < fab_phase_min)
            fab_phase_min = $realtime - fab_edge;
        fab_edge = $realtime;
    end

    task expect;
        input integer got;
        input integer want;
        input [8*48-1:0] what;
        begin
            if (got !== want) begin
                errors = errors + 1;
                $display("FAIL %0s: got %0d, want %0d at %0t", what, got, want, $time);
            end
        end
    endtask

    task expect_range;
        input real got;
        input real low;
        input real high;
        input [8*48-1:0] what;
        begin
            $display("info: %0s %0.2f us", what, got / 1000.0);
            if (got < low || got > high) begin
                errors = errors + 1;
                $display("FAIL %0s: %0.1f ns outside %0.1f to %0.1f", what, got, low, high);
            end
        end
    endtask

    task power_up;
        begin
            por_n = 1'b0;
            #1000;
            por_n = 1'b1;
            wait (fab_run && tx_run && reg_run && por_run);
        end
    endtask

    real t0, t1;
    reg [7:0] down_before;

    initial begin
        for (i = 0; i < 8; i = i + 1)
            rx_resets[i] = 0;
        for (i = 0; i < 3; i = i + 1) begin
            fab_held[i] = 0;
            tx_held[i]  = 0;
        end

        // power-up with ref_a absent
        #100;
        t0 = $realtime;
        power_up;
        t1 = $realtime;
        expect_range(t1 - t0, 0.0, 100000.0, "power-up with ref_a absent, release");
        expect(dcs_sel, 1, "ref_a absent: dcs_sel");
        expect({txmux_en_a, txmux_en_b}, 1, "ref_a absent: multiplexer");
        expect(sup_status[2:0], 3'b101, "ref_a absent: status");
        expect(fab_alive !== 1'bx, 1, "fabric clock runs");

        // power-up with both references
        ref_a_on = 1'b1;
        #20000;
        power_up;
        expect(dcs_sel, 0, "both present: dcs_sel");
        expect({txmux_en_a, txmux_en_b}, 2, "both present: multiplexer");
        expect(dcs_force, 0, "both present: glitch-free mode");
        #5000;
        expect(port_down, 8'hF0, "ports without a receive clock are down");
        expect(sup_status[15:8], 8'hF0, "isolated ports in status");
        expect(sup_status[23:16], 8'h0F, "running receive clocks in status");

        // loss of ref_a, PLL A free-running
        reg_resets = 0; cfg_resets = 0; fab_resets = 0; tx_resets = 0; clears = 0;
        stop_a   = 1'b0;
        ref_a_on = 1'b0;
        t0 = $realtime;
        wait (!tx_run);
        wait (tx_run && failover_gray == 16'd1);
        t1 = $realtime;
        expect_range(t1 - t0, 900.0, 100000.0, "free-running loss, transmit back after");
        expect(dcs_sel, 1, "free-running loss: dcs_sel");
        expect(dcs_force, 0, "free-running loss: glitch-free mode kept");
        expect(fab_resets, 0, "free-running loss: fabric resets");
        expect(tx_resets, 1, "free-running loss: transmit resets");
        expect(clears, 0, "free-running loss: multiplexer clears");
        expect(sup_status[5], 0, "free-running loss: forced bit");

        // loss of ref_b, PLL B stopped: forced path back to A
        ref_a_on = 1'b1;
        #20000;
        expect(sup_status[2:0], 3'b111, "ref_a back");
        fab_resets = 0; tx_resets = 0; clears = 0;
        stop_b   = 1'b1;
        ref_b_on = 1'b0;
        t0 = $realtime;
        wait (!fab_run);
        wait (fab_run && tx_run && failover_gray == 16'd3);
        t1 = $realtime;
        expect_range(t1 - t0, 10000.0, 100000.0, "stopped loss, fabric and transmit back after");
        if (t1 - t0 > 1.0e6) begin
            errors = errors + 1;
            $display("FAIL failover beyond 1 ms");
        end
        expect(dcs_sel, 0, "stopped loss: dcs_sel");
        expect(dcs_force, 0, "stopped loss: glitch-free mode once clocks run");
        expect(clears, 1, "stopped loss: multiplexer clears");
        expect(fab_resets, 1, "stopped loss: fabric resets");
        expect(sup_status[5], 1, "stopped loss: forced bit");
        expect(reg_resets, 0, "failovers: register domain resets");
        expect(cfg_resets, 0, "failovers: configuration resets");
        #2000;
        expect(reg_alive !== 1'bx, 1, "register clock runs");

        // receive clock of port 2 stops for 3 us
        for (i = 0; i < 8; i = i + 1)
            rx_resets[i] = 0;
        rx_on[2] = 1'b0;
        t0 = $realtime;
        wait (port_down[2]);
        t1 = $realtime;
        expect_range(t1 - t0, 500.0, 1400.0, "port 2 isolated after");
        expect(rx_rst_n[8:6], 3'b000, "port 2 reset asserted without its clock");
        #2000;
        rx_on[2] = 1'b1;
        t0 = $realtime;
        wait (!port_down[2]);
        t1 = $realtime;
        expect_range(t1 - t0, 1.0e6, 1.05e6, "port 2 back after its clock ran for");
        #100;
        expect(rx_rst_n[8:6], 3'b111, "port 2 reset released");
        expect(port_down, 8'hF0, "other ports kept");
        expect(rx_resets[0] + rx_resets[1] + rx_resets[3], 0, "other ports not reset");

        // forced failover, then a loss with the PLL running
        stop_a   = 1'b1;
        stop_b   = 1'b0;
        ref_b_on = 1'b1;
        #20000;
        power_up;
        expect(dcs_sel, 0, "second power-up: dcs_sel");
        expect(dcs_force, 0, "second power-up: glitch-free mode");
        expect(failover_gray, 0, "second power-up: failover count");
        fab_resets = 0; tx_resets = 0; clears = 0;
        ref_a_on = 1'b0;
        fork : forced_a
            begin
                wait (!fab_run);
                wait (fab_run && tx_run && failover_gray == 16'd1);
                disable forced_a;
            end
            begin
                #100000;
                errors = errors + 1;
                $display("FAIL PLL A stopped: clocks not back on B within 100 us");
                disable forced_a;
            end
        join
        expect(dcs_sel, 1, "PLL A stopped: dcs_sel");
        expect(dcs_force, 0, "PLL A stopped: glitch-free mode once clocks run");
        expect(clears, 1, "PLL A stopped: multiplexer clears");
        expect(fab_resets, 1, "PLL A stopped: fabric resets");

        ref_a_on = 1'b1;
        wait (sup_status[4:1] == 4'b1111);
        #40000;
        expect(dcs_force, 0, "PLL A back: glitch-free mode");
        fab_resets = 0; tx_resets = 0; clears = 0;
        fab_hold_seen = 1'b0;
        fab_phase_min = 1.0e9;
        ref_b_on = 1'b0;
        fork : running_b
            begin
                wait (!tx_run);
                wait (tx_run && failover_gray == 16'd3);
                disable running_b;
            end
            begin
                #100000;
                errors = errors + 1;
                $display("FAIL PLL B running: clocks not back on A within 100 us");
                disable running_b;
            end
        join
        #2000;
        $display("info: PLL B running, shortest clk_fab phase %0.3f ns", fab_phase_min);
        expect(dcs_sel, 0, "PLL B running: dcs_sel");
        expect(force_at_switch, 0, "PLL B running: dcs_force at the switch");
        expect(fab_hold_seen, 0, "PLL B running: fabric hold raised");
        expect(fab_resets, 0, "PLL B running: fabric resets");
        expect(tx_resets, 1, "PLL B running: transmit resets");
        expect(clears, 0, "PLL B running: multiplexer clears");
        expect(failover_gray, 16'd3, "PLL B running: FAILOVER_COUNT 2, Gray 3");
        expect(fab_phase_min >= 5.0, 1, "PLL B running: clk_fab phase from 5 ns");

        $display("info: %0d rises of dcs_force and %0d fabric hold releases checked",
                 force_rises, release_checks);
        errors = errors + order_errors;
        if (force_rises < 2) begin
            errors = errors + 1;
            $display("FAIL %0d rises of dcs_force seen, want 2 forced failovers", force_rises);
        end

        if (errors == 0)
            $display("PASS tb_sup");
        else
            $display("FAIL tb_sup: %0d errors", errors);
        $finish;
    end

    initial begin
        #3_000_000;
        $display("FAIL tb_sup: time-out");
        $finish;
    end

endmodule

`default_nettype wire
