// ============================================================================
// tb_stats.v  Statistics counters smoke test
// ============================================================================
`timescale 1ns/1ps
`default_nettype none

module tb_stats;

    reg clk_reg = 1'b0;
    reg clk_fab = 1'b0;
    always #10.0   clk_reg = ~clk_reg;
    always #5.3333 clk_fab = ~clk_fab;

    reg por_n    = 1'b0;
    reg fab_hold = 1'b0;
    wire [2:0] reg_rst_n, por_reg_n, fab_rst_n, fab_por_n;

    psw_rst_tmr u_reg_rst (.clk (clk_reg), .por_n ({3{por_n}}), .hold (3'b000), .rst_n (reg_rst_n));
    psw_rst_tmr u_por_rst (.clk (clk_reg), .por_n ({3{por_n}}), .hold (3'b000), .rst_n (por_reg_n));
    psw_rst_tmr u_fab_rst (.clk (clk_fab), .por_n ({3{por_n}}), .hold ({3{fab_hold}}),
                           .rst_n (fab_rst_n));
    psw_rst_tmr u_fab_por (.clk (clk_fab), .por_n ({3{por_n}}), .hold (3'b000), .rst_n (fab_por_n));

    reg  [127:0] stat_event  = 128'd0;
    reg  [87:0]  stat_rx_len = 88'd0;
    reg  [87:0]  stat_tx_len = 88'd0;
    reg          scrub_step  = 1'b0;
    reg          bus_rd      = 1'b0;
    reg          bus_wr      = 1'b0;
    reg  [15:0]  bus_addr    = 16'd0;
    wire         bus_ack;
    wire [31:0]  bus_rdata;
    wire         ecc_sec, ecc_ded;

    psw_stats u_stats (
        .clk_fab (clk_fab), .fab_rst_n (fab_rst_n), .fab_por_n (fab_por_n), .stat_event (stat_event),
        .stat_rx_len (stat_rx_len), .stat_tx_len (stat_tx_len),
        .clk_reg (clk_reg), .reg_rst_n (reg_rst_n), .por_reg_n (por_reg_n),
        .scrub_step (scrub_step), .bus_rd (bus_rd), .bus_wr (bus_wr),
        .bus_addr (bus_addr), .bus_ack (bus_ack), .bus_rdata (bus_rdata),
        .ecc_sec (ecc_sec), .ecc_ded (ecc_ded));

    // ------------------------------------------------------------------------
    // Scoreboard
    // ------------------------------------------------------------------------

    reg [63:0] expected [0:127];
    integer    n_sec = 0, n_ded = 0;
    integer    errors = 0;
    integer    i, p;

    always @(posedge clk_reg) begin
        if (ecc_sec) n_sec = n_sec + 1;
        if (ecc_ded) n_ded = n_ded + 1;
    end

    integer sb;

    // events raised while the fabric domain is held in reset are not counted
    always @(posedge clk_fab)
        for (sb = 0; sb < 128; sb = sb + 1)
            if (stat_event[sb] && fab_rst_n == 3'b111)
                expected[sb] = expected[sb] +
                    ((sb % 16 == 1)  ? stat_rx_len[(sb / 16) * 11 +: 11] :
                     (sb % 16 == 11) ? stat_tx_len[(sb / 16) * 11 +: 11] : 64'd1);

    // mode 0 idle, 1 full load, 2 every event counter on every cycle
    integer mode = 0;

    // pass length and the largest delta moved, against the pre-counter widths
    real    pass_start = 0.0, pass_longest = 0.0;
    integer delta_events = 0, delta_bytes = 0;

    always @(posedge clk_reg)
        if (u_stats.phase == 2'd2 && u_stats.op == 2'd2 && !u_stats.total) begin
            if (u_stats.op_bytes) begin
                if (u_stats.delta > delta_bytes)
                    delta_bytes = u_stats.delta;
            end else if (u_stats.delta > delta_events)
                delta_events = u_stats.delta;
        end

    always @(posedge clk_fab)
        if (u_stats.scan_q[7:1] == 7'd127 && u_stats.scan_d[7:1] == 7'd0) begin
            if (mode != 0 && $realtime - pass_start > pass_longest)
                pass_longest = $realtime - pass_start;
            pass_start = $realtime;
        end

    // ------------------------------------------------------------------------
    // Traffic at the specification's full load
    // ------------------------------------------------------------------------

    integer rx_wait [0:7];
    integer tx_wait [0:7];
    integer seed = 7;
    integer len;
    integer c;

    always @(posedge clk_fab) begin
        stat_event <= 128'd0;
        if (mode != 0)
            for (p = 0; p < 8; p = p + 1) begin
                // frames back to back at line rate, with preamble and gap
                if (rx_wait[p] <= 0) begin
                    len = 64 + ({$random(seed)} % 1455);
                    stat_event[p*16 + 0] <= 1'b1;
                    stat_event[p*16 + 1] <= 1'b1;
                    stat_rx_len[p*11 +: 11] <= len;
                    rx_wait[p] = (len + 20) * 3 / 4;
                end else
                    rx_wait[p] = rx_wait[p] - 1;
                if (tx_wait[p] <= 0) begin
                    len = 64 + ({$random(seed)} % 1455);
                    stat_event[p*16 + 10] <= 1'b1;
                    stat_event[p*16 + 11] <= 1'b1;
                    stat_tx_len[p*11 +: 11] <= len;
                    tx_wait[p] = (len + 20) * 3 / 4;
                end else
                    tx_wait[p] = tx_wait[p] - 1;
                for (c = 2; c < 16; c = c + 1)
                    if (c != 10 && c != 11) begin
                        if (mode == 2)
                            stat_event[p*16 + c] <= 1'b1;
                        else if (c == 9)
                            stat_event[p*16 + c] <= ({$random(seed)} % 1000) < 127;
                        else
                            stat_event[p*16 + c] <= ({$random(seed)} % 1000) < 16;
                    end
            end
    end

    // ------------------------------------------------------------------------
    // Host access
    // ------------------------------------------------------------------------

    reg [31:0] word;

    task stat_read;
        input [6:0] index;
        input       high;
        begin
            @(posedge clk_reg);
            bus_addr <= 16'h1000 + {index, high, 2'b00};
            bus_rd   <= 1'b1;
            @(posedge clk_reg);
            bus_rd   <= 1'b0;
            while (!bus_ack) @(posedge clk_reg);
            word = bus_rdata;
        end
    endtask

    reg [63:0] value, last_value [0:127];

    task check_all;
        input [8*32-1:0] what;
        begin
            for (i = 0; i < 128; i = i + 1) begin
                stat_read(i, 1'b0);
                value[31:0] = word;
                stat_read(i, 1'b1);
                value[63:32] = word;
                if (value !== expected[i]) begin
                    errors = errors + 1;
                    $display("FAIL %0s: counter %0d is %0d, want %0d", what, i, value, expected[i]);
                end
            end
        end
    endtask

    // running reads must never go backwards
    task sweep_monotonic;
        begin
            for (i = 0; i < 128; i = i + 1) begin
                stat_read(i, 1'b0);
                value[31:0] = word;
                stat_read(i, 1'b1);
                value[63:32] = word;
                if (value < last_value[i] || value > expected[i]) begin
                    errors = errors + 1;
                    $display("FAIL running read: counter %0d is %0d, last %0d, limit %0d",
                             i, value, last_value[i], expected[i]);
                end
                last_value[i] = value;
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    reg [71:0] clean;
    integer    step;

    task scrub_pass;
        begin
            for (step = 0; step < 256; step = step + 1) begin
                @(posedge clk_reg) scrub_step <= 1'b1;
                @(posedge clk_reg) scrub_step <= 1'b0;
                repeat (8) @(posedge clk_reg);
            end
        end
    endtask

    initial begin
        for (i = 0; i < 128; i = i + 1) begin
            expected[i]   = 64'd0;
            last_value[i] = 64'd0;
        end
        for (p = 0; p < 8; p = p + 1) begin
            rx_wait[p] = p * 7;
            tx_wait[p] = p * 11;
        end
        #200 por_n = 1'b1;
        #5000;
        check_all("after power-on clear");

        // full load with running reads
        mode = 1;
        #20000;
        sweep_monotonic;
        sweep_monotonic;
        mode = 0;
        #40000;
        check_all("after full load");

        // burst on every event counter at once
        mode = 2;
        #8000;
        mode = 0;
        #40000;
        check_all("after a burst on every counter");

        // burst while the fabric domain alone is held in reset
        fab_hold = 1'b1;
        #1000;
        mode = 2;
        #4000;
        mode = 0;
        #1000;
        fab_hold = 1'b0;
        #40000;
        check_all("after a burst in fabric reset");
        $display("info: counter 9 of port 0 reached %0d, bytes of port 0 %0d",
                 expected[9], expected[1]);
        $display("info: longest scan pass under load %0.2f us, largest delta %0d events (limit 1023), %0d bytes (limit 16383)",
                 pass_longest / 1000.0, delta_events, delta_bytes);
        if (pass_longest > 26000.0 || pass_longest == 0.0) begin
            errors = errors + 1;
            $display("FAIL scan pass longer than the 26 us of the sizing");
        end

        // a corrected word is rewritten by the scrub pass
        clean = u_stats.u_ram.mem[37];
        u_stats.u_ram.mem[37] = clean ^ (72'd1 << 20);
        scrub_pass;
        if (u_stats.u_ram.mem[37] !== clean) begin
            errors = errors + 1;
            $display("FAIL scrub did not rewrite a corrected word");
        end

        // a word with two flipped bits is left as it is
        clean = u_stats.u_ram.mem[38];
        u_stats.u_ram.mem[38] = clean ^ (72'd3 << 40);
        n_ded = 0;
        scrub_pass;
        if (u_stats.u_ram.mem[38] !== (clean ^ (72'd3 << 40))) begin
            errors = errors + 1;
            $display("FAIL scrub rewrote a double-bit word");
        end
        if (n_sec < 1 || n_ded < 1) begin
            errors = errors + 1;
            $display("FAIL scrub reported %0d corrected and %0d uncorrectable", n_sec, n_ded);
        end
        u_stats.u_ram.mem[38] = clean;

        check_all("after scrub");
        if (errors == 0)
            $display("PASS tb_stats");
        else
            $display("FAIL tb_stats: %0d errors", errors);
        $finish;
    end

    initial begin
        #2_000_000;
        $display("FAIL tb_stats: time-out");
        $finish;
    end

endmodule

`default_nettype wire
