// ============================================================================
// tb_clkmux.v  Clock multiplexer switching and single-flop upsets
// ============================================================================
`timescale 1ps/1ps
`default_nettype none

module tb_clkmux;

    parameter PERIOD_A = 8000;
    parameter PERIOD_B = 8130;
    parameter TRIALS   = 60;

    localparam HALF_MIN = (PERIOD_A < PERIOD_B ? PERIOD_A : PERIOD_B) / 2;

`ifdef SINGLE_FLOPS
    localparam FLOPS = 4;
`else
    localparam FLOPS = 12;
`endif

    // ------------------------------------------------------------------------
    // Clocks and the two multiplexers
    // ------------------------------------------------------------------------

    reg clk_a = 1'b0;
    reg clk_b = 1'b0;
    initial #1700 forever #(PERIOD_B / 2) clk_b = ~clk_b;
    always #(PERIOD_A / 2) clk_a = ~clk_a;

    reg en_a  = 1'b0;
    reg en_b  = 1'b0;
    reg clear = 1'b1;
    wire out_ref, out_dut;

    psw_clkmux u_ref (.clk_a (clk_a), .clk_b (clk_b), .en_a (en_a), .en_b (en_b),
                      .clear (clear), .clk_out (out_ref));
    psw_clkmux u_dut (.clk_a (clk_a), .clk_b (clk_b), .en_a (en_a), .en_b (en_b),
                      .clear (clear), .clk_out (out_dut));

    // ------------------------------------------------------------------------
    // Upsets
    // ------------------------------------------------------------------------

    // A flip is a blocking write to the flop, which it keeps until its next
    // clock or clear.
    task flip(input integer flop);
        case (flop)
`ifdef SINGLE_FLOPS
            0:  u_dut.sync_a = ~u_dut.sync_a;
            1:  u_dut.sync_b = ~u_dut.sync_b;
            2:  u_dut.gate_a = ~u_dut.gate_a;
            3:  u_dut.gate_b = ~u_dut.gate_b;
`else
            0:  u_dut.u_copy0.sync_a_q = ~u_dut.u_copy0.sync_a_q;
            1:  u_dut.u_copy0.sync_b_q = ~u_dut.u_copy0.sync_b_q;
            2:  u_dut.u_copy0.gate_a_q = ~u_dut.u_copy0.gate_a_q;
            3:  u_dut.u_copy0.gate_b_q = ~u_dut.u_copy0.gate_b_q;
            4:  u_dut.u_copy1.sync_a_q = ~u_dut.u_copy1.sync_a_q;
            5:  u_dut.u_copy1.sync_b_q = ~u_dut.u_copy1.sync_b_q;
            6:  u_dut.u_copy1.gate_a_q = ~u_dut.u_copy1.gate_a_q;
            7:  u_dut.u_copy1.gate_b_q = ~u_dut.u_copy1.gate_b_q;
            8:  u_dut.u_copy2.sync_a_q = ~u_dut.u_copy2.sync_a_q;
            9:  u_dut.u_copy2.sync_b_q = ~u_dut.u_copy2.sync_b_q;
            10: u_dut.u_copy2.gate_a_q = ~u_dut.u_copy2.gate_a_q;
            11: u_dut.u_copy2.gate_b_q = ~u_dut.u_copy2.gate_b_q;
`endif
            default: ;
        endcase
    endtask

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    integer errors = 0;
    integer flips = 0;

    // same output as the multiplexer without upsets, checked after each change
    always @(out_ref or out_dut)
        #1 if (out_ref !== out_dut) begin
            if (errors < 10)
                $display("FAIL at %0t ps: output %b, without the upset %b", $time, out_dut, out_ref);
            errors = errors + 1;
        end

    // Every high phase is half a period of one input, and every low phase at
    // least the shorter half period, at either output.
    task check_phases(input [8*3-1:0] label, input level, input integer width);
        if (level ? (width != PERIOD_A / 2 && width != PERIOD_B / 2)
                  : width < HALF_MIN) begin
            if (errors < 10)
                $display("FAIL at %0t ps: %0s %s phase of %0d ps", $time, label,
                         level ? "high" : "low", width);
            errors = errors + 1;
        end
    endtask

    time    ref_edge = 0;
    time    dut_edge = 0;
    integer pulses_ref = 0;
    integer pulses_dut = 0;

    always @(out_ref)
        if (!clear) begin
            if (ref_edge != 0)
                check_phases("ref", !out_ref, $time - ref_edge);
            ref_edge = $time;
            if (out_ref)
                pulses_ref = pulses_ref + 1;
        end

    always @(out_dut)
        if (!clear) begin
            if (dut_edge != 0)
                check_phases("dut", !out_dut, $time - dut_edge);
            dut_edge = $time;
            if (out_dut)
                pulses_dut = pulses_dut + 1;
        end

    // ------------------------------------------------------------------------
    // Trials
    // ------------------------------------------------------------------------

    // Each trial clears both multiplexers, selects input A, switches to B
    // and back, and flips one flop of the second at a time that steps
    // through the trial. The step is prime to both periods, so the flips
    // land at every phase of both clocks, in steady selection and while the
    // gates change.
    localparam TRIAL    = 600000;
    localparam SWITCH_B = 200000;
    localparam SWITCH_A = 400000;

    integer flop, trial;
    integer at;
    integer mark_ref, mark_dut, mark_errors, disturbed;

    initial begin
        for (flop = 0; flop < FLOPS; flop = flop + 1) begin
            disturbed = 0;
            for (trial = 0; trial < TRIALS; trial = trial + 1) begin
                mark_errors = errors;
                clear = 1'b1;
                en_a  = 1'b0;
                en_b  = 1'b0;
                #30000;
                clear    = 1'b0;
                ref_edge = 0;
                dut_edge = 0;
                mark_ref = pulses_ref;
                mark_dut = pulses_dut;
                at = 20000 + (trial * 9871) % (TRIAL - 60000);
                fork
                    begin
                        #10000 en_a = 1'b1;
                        #(SWITCH_B - 10000) begin en_a = 1'b0; en_b = 1'b1; end
                        #(SWITCH_A - SWITCH_B) begin en_b = 1'b0; en_a = 1'b1; end
                        #(TRIAL - SWITCH_A);
                    end
                    begin
                        #(at) flip(flop);
                        flips = flips + 1;
                    end
                join

                // both inputs reach the output in every trial
                if (pulses_ref - mark_ref < (TRIAL - 3 * PERIOD_B * 8) / PERIOD_B) begin
                    $display("FAIL: trial %0d of flop %0d gave %0d pulses", trial, flop,
                             pulses_ref - mark_ref);
                    errors = errors + 1;
                end
                if (pulses_dut != pulses_ref) begin
                    if (errors < 10)
                        $display("FAIL: flop %0d flipped at %0d ps into the trial: %0d pulses, %0d without the upset",
                                 flop, at, pulses_dut - mark_dut, pulses_ref - mark_ref);
                    errors = errors + 1;
                    pulses_dut = pulses_ref;
                end
                if (errors != mark_errors)
                    disturbed = disturbed + 1;
            end
            $display("flop %0d: %0d of %0d trials disturbed the output", flop, disturbed, TRIALS);
        end

        $display("%0d flips of %0d flops, %0d output pulses, %0d errors", flips, FLOPS,
                 pulses_ref, errors);
        if (errors == 0)
            $display("PASS tb_clkmux");
        else
            $display("FAIL tb_clkmux");
        $finish;
    end

endmodule

`default_nettype wire
