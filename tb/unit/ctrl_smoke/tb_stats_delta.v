// ============================================================================
// tb_stats_delta.v  Statistics pre-counters at the worst take interval
// ============================================================================
`timescale 1ns/1ps
`default_nettype none

module tb_stats_delta;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    // The register clock stops low when reg_clock_on falls, as it does in a
    // forced failover.
    reg clk_reg      = 1'b0;
    reg clk_fab      = 1'b0;
    reg reg_clock_on = 1'b1;

    always #10.0   if (reg_clock_on || clk_reg) clk_reg = ~clk_reg;
    always #5.3333 clk_fab = ~clk_fab;

    reg por_n = 1'b0;
    wire [2:0] reg_rst_n, por_reg_n, fab_rst_n, fab_por_n;

    psw_rst_tmr u_reg_rst (.clk (clk_reg), .por_n ({3{por_n}}), .hold (3'b000), .rst_n (reg_rst_n));
    psw_rst_tmr u_por_rst (.clk (clk_reg), .por_n ({3{por_n}}), .hold (3'b000), .rst_n (por_reg_n));
    psw_rst_tmr u_fab_rst (.clk (clk_fab), .por_n ({3{por_n}}), .hold (3'b000), .rst_n (fab_rst_n));
    psw_rst_tmr u_fab_por (.clk (clk_fab), .por_n ({3{por_n}}), .hold (3'b000), .rst_n (fab_por_n));

    reg  [127:0] stat_event  = 128'd0;
    reg  [87:0]  stat_rx_len = 88'd0;
    reg  [87:0]  stat_tx_len = 88'd0;
    reg          bus_rd      = 1'b0;
    reg  [15:0]  bus_addr    = 16'd0;
    wire         bus_ack;
    wire [31:0]  bus_rdata;
    wire         ecc_sec, ecc_ded;

    psw_stats u_stats (
        .clk_fab (clk_fab), .fab_rst_n (fab_rst_n), .fab_por_n (fab_por_n), .stat_event (stat_event),
        .stat_rx_len (stat_rx_len), .stat_tx_len (stat_tx_len),
        .clk_reg (clk_reg), .reg_rst_n (reg_rst_n), .por_reg_n (por_reg_n),
        .scrub_step (1'b0), .bus_rd (bus_rd), .bus_wr (1'b0),
        .bus_addr (bus_addr), .bus_ack (bus_ack), .bus_rdata (bus_rdata),
        .ecc_sec (ecc_sec), .ecc_ded (ecc_ded));

    // ------------------------------------------------------------------------
    // Limits of the sizing
    // ------------------------------------------------------------------------

    localparam BYTE_INDEX  = 1;        // rx_bytes of port 0
    localparam EVENT_INDEX = 9;        // egress_drop of port 0
    localparam BYTE_BOUND  = 6643;
    localparam EVENT_BOUND = 488;
    localparam FRAME_MAX   = 1518;

    // The sizing's 41 us is a pass of 26 us and a clock stop of 15 us. Half a
    // microsecond more keeps the delta at the bound whatever the phase of
    // the 64-byte stream at the takes.
    real take_interval = 41500.0;
    real stop_shortest = 15000.0;

    // ------------------------------------------------------------------------
    // Running totals and takes
    // ------------------------------------------------------------------------

    reg [63:0] expected [0:127];
    integer    errors = 0;
    integer    i, sb;

    // The totals are sampled before the events of the same edge are added,
    // which is the value the scanner loads at that edge.
    reg  [63:0] byte_last = 64'd0, event_last = 64'd0;
    integer     byte_delta_max = 0, event_delta_max = 0;
    integer     byte_takes = 0, event_takes = 0;
    real        byte_take_time = 0.0, event_take_time = 0.0;
    real        byte_interval = 0.0, byte_interval_max = 0.0, event_interval_max = 0.0;
    event       byte_taken;

    // moves between two takes of the byte counter
    integer loads = 0, pass_loads = 0;

    always @(posedge clk_fab) begin
        if (u_stats.scan_load)
            loads = loads + 1;

        if (u_stats.scan_load && u_stats.scan_index == BYTE_INDEX) begin
            pass_loads = loads;
            loads      = 0;
            if (u_stats.scan_value !== expected[BYTE_INDEX][13:0]) begin
                errors = errors + 1;
                $display("FAIL byte pre-counter holds %0d at a take, total %0d",
                         u_stats.scan_value, expected[BYTE_INDEX]);
            end
            if (byte_takes > 0) begin
                byte_interval = $realtime - byte_take_time;
                if (expected[BYTE_INDEX] - byte_last > byte_delta_max)
                    byte_delta_max = expected[BYTE_INDEX] - byte_last;
                if (byte_interval > byte_interval_max)
                    byte_interval_max = byte_interval;
            end
            byte_last      = expected[BYTE_INDEX];
            byte_take_time = $realtime;
            byte_takes     = byte_takes + 1;
            -> byte_taken;
        end

        if (u_stats.scan_load && u_stats.scan_index == EVENT_INDEX) begin
            if (u_stats.scan_value !== {4'd0, expected[EVENT_INDEX][9:0]}) begin
                errors = errors + 1;
                $display("FAIL event pre-counter holds %0d at a take, total %0d",
                         u_stats.scan_value, expected[EVENT_INDEX]);
            end
            if (event_takes > 0) begin
                if (expected[EVENT_INDEX] - event_last > event_delta_max)
                    event_delta_max = expected[EVENT_INDEX] - event_last;
                if ($realtime - event_take_time > event_interval_max)
                    event_interval_max = $realtime - event_take_time;
            end
            event_last      = expected[EVENT_INDEX];
            event_take_time = $realtime;
            event_takes     = event_takes + 1;
        end

        for (sb = 0; sb < 128; sb = sb + 1)
            if (stat_event[sb] && fab_rst_n == 3'b111)
                expected[sb] = expected[sb] +
                    ((sb % 16 == 1)  ? stat_rx_len[(sb / 16) * 11 +: 11] :
                     (sb % 16 == 11) ? stat_tx_len[(sb / 16) * 11 +: 11] : 64'd1);
    end

    // ------------------------------------------------------------------------
    // Load
    // ------------------------------------------------------------------------

    // Port 0 receives 64-byte frames every 48 fabric cycles, exactly 125 MB/s
    // of counted bytes, and its egress drops come at 11.9 M/s. Every other
    // counter takes an event every 128 cycles, so its flag is set whenever
    // the scanner reaches it and every move of a pass is made.
    reg     load_on    = 1'b0;
    reg     frame_due  = 1'b0;
    integer cycle      = 0;
    integer drop_phase = 0;
    integer p, c, n;

    always @(posedge clk_fab) begin
        stat_event <= 128'd0;
        cycle = cycle + 1;
        if (load_on) begin
            if (cycle % 48 == 0) begin
                stat_event[0]         <= 1'b1;
                stat_event[BYTE_INDEX] <= 1'b1;
                stat_rx_len[10:0]     <= 11'd64;
            end else if (frame_due) begin
                stat_event[0]         <= 1'b1;
                stat_event[BYTE_INDEX] <= 1'b1;
                stat_rx_len[10:0]     <= FRAME_MAX;
                frame_due = 1'b0;
            end

            drop_phase = drop_phase + 11900;
            if (drop_phase >= 93750) begin
                drop_phase = drop_phase - 93750;
                stat_event[EVENT_INDEX] <= 1'b1;
            end

            for (n = 0; n < 128; n = n + 1) begin
                p = n / 16;
                c = n % 16;
                if (n != 0 && n != BYTE_INDEX && n != EVENT_INDEX && (cycle + n) % 128 == 0) begin
                    stat_event[n] <= 1'b1;
                    if (c == 1)
                        stat_rx_len[p*11 +: 11] <= 11'd64;
                    if (c == 11)
                        stat_tx_len[p*11 +: 11] <= 11'd64;
                end
            end
        end
    end

    // The last frame lands when the scanner reaches counter 0 after the
    // clock stop, a few moves ahead of the byte counter's second take.
    reg frame_armed = 1'b0;

    always @(posedge clk_fab)
        if (frame_armed && u_stats.scan_index == 7'd0) begin
            frame_armed = 1'b0;
            frame_due   = 1'b1;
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

    // Host reads go ahead of additions in the engine, so a host that polls
    // all the time lengthens every move of the pass.
    reg     polling = 1'b0;
    reg     polled  = 1'b0;
    integer poll_index = 16;
    integer poll_reads = 0;

    always begin
        wait (polling);
        polled = 1'b1;
        while (polling) begin
            stat_read(poll_index, 1'b0);
            poll_reads = poll_reads + 1;
            poll_index = (poll_index == 127) ? 16 : poll_index + 1;
        end
        polled = 1'b0;
    end

    reg [63:0] value;

    task check_all;
        begin
            for (i = 0; i < 128; i = i + 1) begin
                stat_read(i, 1'b0);
                value[31:0] = word;
                stat_read(i, 1'b1);
                value[63:32] = word;
                if (value !== expected[i]) begin
                    errors = errors + 1;
                    $display("FAIL counter %0d reads %0d, total %0d (off by %0d)",
                             i, value, expected[i], expected[i] - value);
                end
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    real pass_time, stop_time;

    initial begin
        if ($test$plusargs("past_range"))
            take_interval = 125000.0;
        for (i = 0; i < 128; i = i + 1)
            expected[i] = 64'd0;
        #200 por_n = 1'b1;
        #8000;

        // every counter busy and the host polling
        load_on = 1'b1;
        polling = 1'b1;
        repeat (3) @(byte_taken);
        pass_time = byte_interval;
        if (pass_loads != 128) begin
            errors = errors + 1;
            $display("FAIL pass under load made %0d moves, not 128", pass_loads);
        end

        // The pass of this RTL is shorter than the 26 us of the sizing, so the
        // clock stop takes up the rest to keep the takes 41 us apart.
        stop_time = take_interval - pass_time;
        if (stop_time < stop_shortest)
            stop_time = stop_shortest;

        @(byte_taken);
        reg_clock_on = 1'b0;
        #(stop_time);
        reg_clock_on = 1'b1;
        frame_armed  = 1'b1;
        @(byte_taken);

        // drain and read back
        load_on = 1'b0;
        #60000;
        polling = 1'b0;
        wait (!polled);
        check_all;

        $display("info: pass under load %0.2f us with %0d moves, register clock stopped %0.2f us",
                 pass_time / 1000.0, pass_loads, stop_time / 1000.0);
        $display("info: counter %0d, longest take interval %0.2f us, largest delta %0d bytes (bound %0d, range 16383)",
                 BYTE_INDEX, byte_interval_max / 1000.0, byte_delta_max, BYTE_BOUND);
        $display("info: counter %0d, longest take interval %0.2f us, largest delta %0d events (bound %0d, range 1023)",
                 EVENT_INDEX, event_interval_max / 1000.0, event_delta_max, EVENT_BOUND);
        $display("info: totals %0d bytes, %0d events, %0d host reads under load",
                 expected[BYTE_INDEX], expected[EVENT_INDEX], poll_reads);

        if (byte_delta_max < BYTE_BOUND) begin
            errors = errors + 1;
            $display("FAIL byte delta %0d below the bound of %0d", byte_delta_max, BYTE_BOUND);
        end
        if (event_delta_max < EVENT_BOUND) begin
            errors = errors + 1;
            $display("FAIL event delta %0d below the bound of %0d", event_delta_max, EVENT_BOUND);
        end
        if (errors == 0)
            $display("PASS tb_stats_delta");
        else
            $display("FAIL tb_stats_delta: %0d errors", errors);
        $finish;
    end

    initial begin
        #2_000_000;
        $display("FAIL tb_stats_delta: time-out");
        $finish;
    end

endmodule

`default_nettype wire
