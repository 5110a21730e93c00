// ============================================================================
// tb_port_smoke.v  Self-checking smoke testbench of psw_port
// ============================================================================
`timescale 1ps / 1ps
`default_nettype none

module tb_port_smoke;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    reg clk_fab = 1'b0;
    reg clk_tx  = 1'b0;
    reg rx_clk  = 1'b0;

    always #5333 clk_fab = !clk_fab;
    always #3998 clk_tx  = !clk_tx;

    // receive clock drifts between 7.92 and 8.08 ns
    integer rx_half = 4000;
    integer rx_step = 1;
    always begin
        #rx_half rx_clk = 1'b1;
        #rx_half rx_clk = 1'b0;
        rx_half = rx_half + rx_step;
        if (rx_half >= 4040 || rx_half <= 3960)
            rx_step = -rx_step;
    end

    reg [2:0] rx_rst_n  = 3'b000;
    reg [2:0] fab_rst_n = 3'b000;
    reg [2:0] tx_rst_n  = 3'b000;
    reg       port_down = 1'b0;

    // A domain is in reset when two of its three copies are. One copy alone
    // must be masked, so the checkers below keep running through it.
    function held;
        input [2:0] rst_n;
        held = !((rst_n[0] && rst_n[1]) || (rst_n[0] && rst_n[2]) || (rst_n[1] && rst_n[2]));
    endfunction

    // ========================================================================
    // Device under test
    // ========================================================================

    reg  [7:0]  rx_d     = 8'h00;
    reg         rx_ctl_r = 1'b0;
    reg         rx_ctl_f = 1'b0;
    wire        rx_alive;
    wire        rxf_valid, rxf_eof, rxf_bad, rxf_pop;
    wire [23:0] rxf_data;
    wire [1:0]  rxf_count;
    wire [2:0]  rxf_code;
    reg         txf_valid = 1'b0;
    reg  [23:0] txf_data  = 24'd0;
    reg  [1:0]  txf_count = 2'd0;
    reg         txf_eof   = 1'b0;
    reg         txf_abort = 1'b0;
    wire        txf_ready;
    wire        stat_tx_frame, stat_tx_abort, stat_tx_fcs;
    wire [10:0] stat_tx_len;
    wire        ecc_sec_rxf, ecc_ded_rxf, ecc_sec_txf, ecc_ded_txf;
    wire [7:0]  tx_d;
    wire        tx_ctl_r, tx_ctl_f;

    psw_port dut (
        .rx_clk (rx_clk), .rx_rst_n (rx_rst_n), .rx_d (rx_d), .rx_ctl_r (rx_ctl_r),
        .rx_ctl_f (rx_ctl_f), .rx_alive (rx_alive),
        .clk_fab (clk_fab), .fab_rst_n (fab_rst_n), .port_down (port_down),
        .rxf_valid (rxf_valid), .rxf_data (rxf_data), .rxf_count (rxf_count),
        .rxf_eof (rxf_eof), .rxf_bad (rxf_bad), .rxf_code (rxf_code), .rxf_pop (rxf_pop),
        .txf_valid (txf_valid), .txf_data (txf_data), .txf_count (txf_count),
        .txf_eof (txf_eof), .txf_abort (txf_abort), .txf_ready (txf_ready),
        .stat_tx_frame (stat_tx_frame), .stat_tx_abort (stat_tx_abort),
        .stat_tx_fcs (stat_tx_fcs), .stat_tx_len (stat_tx_len),
        .ecc_sec_rxf (ecc_sec_rxf), .ecc_ded_rxf (ecc_ded_rxf),
        .clk_tx (clk_tx), .tx_rst_n (tx_rst_n), .tx_d (tx_d), .tx_ctl_r (tx_ctl_r),
        .tx_ctl_f (tx_ctl_f), .ecc_sec_txf (ecc_sec_txf), .ecc_ded_txf (ecc_ded_txf));

    integer errors = 0;

    task fail;
        input [8*64-1:0] what;
        begin
            errors = errors + 1;
            $display("FAIL at %0t ns: %0s", $time / 1000, what);
        end
    endtask

    // ========================================================================
    // Frame builder
    // ========================================================================

    reg [7:0] frame [0:4095];
    integer   frame_len;
    integer   seed = 7;

    function [31:0] crc_byte;
        input [31:0] crc;
        input [7:0]  data;
        integer i;
        begin
            crc_byte = crc;
            for (i = 0; i < 8; i = i + 1)
                crc_byte = {1'b0, crc_byte[31:1]} ^
                           ((crc_byte[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
        end
    endfunction

    // len bytes including the FCS; a bad FCS has its first byte flipped
    task build;
        input [47:0] da;
        input integer len;
        input integer fcs_bad;
        integer i;
        reg [31:0] crc;
        begin
            frame_len = len;
            for (i = 0; i < len; i = i + 1)
                frame[i] = $random(seed);
            for (i = 0; i < 6; i = i + 1)
                frame[i] = da[47 - 8*i -: 8];
            frame[6]  = 8'h02;
            frame[7]  = 8'h00;
            frame[8]  = 8'h5E;
            frame[9]  = 8'h10;
            frame[10] = 8'h00;
            frame[11] = 8'h01;
            if (len >= 14) begin
                frame[12] = 8'h08;
                frame[13] = 8'h00;
            end
            if (len >= 4) begin
                crc = 32'hFFFFFFFF;
                for (i = 0; i < len - 4; i = i + 1)
                    crc = crc_byte(crc, frame[i]);
                crc = ~crc;
                for (i = 0; i < 4; i = i + 1)
                    frame[len - 4 + i] = crc[8*i +: 8];
                if (fcs_bad)
                    frame[len - 4] = ~frame[len - 4];
            end
        end
    endtask

    localparam [47:0] UNICAST = 48'h02_00_5E_00_00_07;

    // ========================================================================
    // Receive: driver and expected frames
    // ========================================================================

    reg [7:0] rx_exp_mem  [0:262143];
    integer   rx_exp_code [0:255];
    integer   rx_exp_len  [0:255];
    integer   rx_exp_off  [0:255];
    integer   rx_exp_n = 0, rx_exp_top = 0, rx_seen = 0;

    task rx_expect;
        input integer code;
        integer i;
        begin
            rx_exp_code[rx_exp_n] = code;
            rx_exp_len[rx_exp_n]  = frame_len;
            rx_exp_off[rx_exp_n]  = rx_exp_top;
            for (i = 0; i < frame_len; i = i + 1)
                rx_exp_mem[rx_exp_top + i] = frame[i];
            rx_exp_top = rx_exp_top + frame_len;
            rx_exp_n   = rx_exp_n + 1;
        end
    endtask

    // preamble of pre bytes of 0x55, bad_pre replaces its last byte,
    // RX_ER on frame byte er_at
    task rx_send;
        input integer pre;
        input integer bad_pre;
        input integer er_at;
        input integer gap;
        integer i;
        begin
            for (i = 0; i < pre; i = i + 1) begin
                @(negedge rx_clk);
                rx_d = (bad_pre && i == pre - 1) ? 8'h5A : 8'h55;
                rx_ctl_r = 1'b1;
                rx_ctl_f = 1'b1;
            end
            @(negedge rx_clk);
            rx_d = 8'hD5;
            rx_ctl_r = 1'b1;
            rx_ctl_f = 1'b1;
            for (i = 0; i < frame_len; i = i + 1) begin
                @(negedge rx_clk);
                rx_d = frame[i];
                rx_ctl_r = 1'b1;
                rx_ctl_f = (i == er_at) ? 1'b0 : 1'b1;
            end
            for (i = 0; i < gap; i = i + 1) begin
                @(negedge rx_clk);
                rx_d = 8'h00;
                rx_ctl_r = 1'b0;
                rx_ctl_f = 1'b0;
            end
        end
    endtask

    task rx_frame;
        input [47:0] da;
        input integer len;
        input integer fcs_bad;
        input integer code;
        begin
            build(da, len, fcs_bad);
            rx_expect(code);
            rx_send(7, 0, -1, 12);
        end
    endtask

    // ========================================================================
    // Receive: checker on the fabric side
    // ========================================================================

    reg     rx_take  = 1'b1;
    reg     rx_stall = 1'b0;
    reg [7:0] rx_got [0:4095];
    integer rx_got_len = 0;
    integer rx_sec = 0, rx_ded = 0;

    assign rxf_pop = rxf_valid && rx_take && !rx_stall;

    always @(posedge clk_fab) begin
        rx_take <= ($random(seed) & 3) != 0;
        if (ecc_sec_rxf) rx_sec = rx_sec + 1;
        if (ecc_ded_rxf) rx_ded = rx_ded + 1;
    end

    task rx_check_end;
        integer e, i, ok;
        begin
            if (rx_seen >= rx_exp_n)
                fail("receive: end word without an expected frame");
            else begin
                e = rx_seen;
                rx_seen = rx_seen + 1;
                if (rxf_bad) begin
                    if (rx_exp_code[e] != rxf_code || rxf_count != 2'd1 || rxf_data[7:0] != rxf_code) begin
                        $display("  frame %0d (%0d bytes): code %0d, expected %0d",
                                 e, rx_exp_len[e], rxf_code, rx_exp_code[e]);
                        fail("receive: status code");
                    end
                end else if (rx_exp_code[e] != 0) begin
                    $display("  frame %0d (%0d bytes): good, expected code %0d",
                             e, rx_exp_len[e], rx_exp_code[e]);
                    fail("receive: frame should have been bad");
                end else begin
                    ok = rx_got_len == rx_exp_len[e];
                    for (i = 0; ok && i < rx_got_len; i = i + 1)
                        ok = rx_got[i] == rx_exp_mem[rx_exp_off[e] + i];
                    if (!ok) begin
                        $display("  frame %0d: %0d bytes received, %0d expected",
                                 e, rx_got_len, rx_exp_len[e]);
                        fail("receive: good frame content");
                    end
                end
            end
            rx_got_len = 0;
        end
    endtask

    always @(posedge clk_fab)
        if (held(fab_rst_n) || port_down) begin
            // the partial frame is discarded, as staging does
            rx_got_len = 0;
            if (rxf_valid)
                fail("receive: word offered while the port is down or in reset");
        end else if (rxf_pop) begin
            if (rxf_count == 2'd0 || (!rxf_eof && rxf_count != 2'd3))
                fail("receive: illegal count");
            if (!rxf_bad) begin
                if (rxf_count >= 1) rx_got[rx_got_len]     = rxf_data[7:0];
                if (rxf_count >= 2) rx_got[rx_got_len + 1] = rxf_data[15:8];
                if (rxf_count >= 3) rx_got[rx_got_len + 2] = rxf_data[23:16];
                if (rx_got_len < 4000)
                    rx_got_len = rx_got_len + rxf_count;
            end
            if (rxf_eof)
                rx_check_end;
        end

    // ========================================================================
    // Transmit: writer and expected frames
    // ========================================================================

    reg [7:0] tx_exp_mem   [0:262143];
    integer   tx_exp_len   [0:255];
    integer   tx_exp_off   [0:255];
    integer   tx_exp_abort [0:255];   // first aborted word, -1 for none
    integer   tx_exp_under [0:255];
    integer   tx_exp_fcs   [0:255];
    integer   tx_exp_hit   [0:255];   // word with an uncorrectable error
    integer   tx_exp_n = 0, tx_exp_top = 0, tx_seen = 0;
    integer   st_seen = 0;

    task tx_expect;
        input integer abort_word;
        input integer underrun;
        input integer fcs_bad;
        integer i;
        begin
            tx_exp_len[tx_exp_n]   = frame_len;
            tx_exp_off[tx_exp_n]   = tx_exp_top;
            tx_exp_abort[tx_exp_n] = abort_word;
            tx_exp_under[tx_exp_n] = underrun;
            tx_exp_fcs[tx_exp_n]   = fcs_bad;
            tx_exp_hit[tx_exp_n]   = -1;
            for (i = 0; i < frame_len; i = i + 1)
                tx_exp_mem[tx_exp_top + i] = frame[i];
            tx_exp_top = tx_exp_top + frame_len;
            tx_exp_n   = tx_exp_n + 1;
        end
    endtask

    // abort mark on word abort_word, a pause of pause_len cycles before
    // word pause_at
    task tx_write;
        input integer abort_word;
        input integer pause_at;
        input integer pause_len;
        integer w, words, i;
        begin
            words = (frame_len + 2) / 3;
            w = 0;
            while (w < words) begin
                if (w == pause_at) begin
                    #1 txf_valid = 1'b0;
                    for (i = 0; i < pause_len; i = i + 1)
                        @(posedge clk_fab);
                end
                #1;
                txf_valid = 1'b1;
                txf_data  = {frame[3*w + 2], frame[3*w + 1], frame[3*w]};
                txf_eof   = w == words - 1;
                txf_count = (w == words - 1) ? frame_len - 3*w : 3;
                txf_abort = w == abort_word;
                @(posedge clk_fab);
                if (txf_ready)
                    w = w + 1;
            end
            #1;
            txf_valid = 1'b0;
        end
    endtask

    task tx_frame;
        input integer len;
        input integer fcs_bad;
        input integer abort_word;
        begin
            build(UNICAST, len, fcs_bad);
            tx_expect(abort_word, 0, fcs_bad);
            tx_write(abort_word, -1, 0);
        end
    endtask

    // ========================================================================
    // Transmit: monitor
    // ========================================================================

    reg [7:0] tx_got    [0:8191];
    reg       tx_got_er [0:8191];
    integer   tx_got_len = 0;
    integer   tx_gap = 100;
    integer   tx_sec = 0, tx_ded = 0;
    reg       tx_in_frame = 1'b0;
    reg       tx_ignore   = 1'b0;
    reg       sweep       = 1'b0;

    always @(posedge clk_tx) begin
        if (ecc_sec_txf) tx_sec = tx_sec + 1;
        if (ecc_ded_txf) tx_ded = tx_ded + 1;
    end

    task tx_check;
        integer e, i, p, n, m, ok, er_expect;
        reg [7:0] want;
        begin
            e = tx_seen;
            tx_seen = tx_seen + 1;
            n = tx_got_len - 8;
            ok = tx_got_len >= 8;
            for (i = 0; ok && i < 8; i = i + 1)
                ok = tx_got[i] == ((i == 7) ? 8'hD5 : 8'h55) && !tx_got_er[i];
            if (!ok)
                fail("transmit: preamble");
            else if (e >= tx_exp_n)
                fail("transmit: frame without an expected frame");
            else if (!tx_exp_under[e]) begin
                if (n != tx_exp_len[e]) begin
                    $display("  frame %0d: %0d bytes sent, %0d expected", e, n, tx_exp_len[e]);
                    fail("transmit: length");
                end
                for (i = 0; ok && i < n; i = i + 1) begin
                    want = tx_exp_mem[tx_exp_off[e] + i];
                    if (tx_exp_abort[e] >= 0 && i >= n - 4)
                        want = ~want;
                    er_expect = tx_exp_abort[e] >= 0 && i >= 3 * tx_exp_abort[e];
                    ok = (tx_got[8 + i] == want || i / 3 == tx_exp_hit[e]) &&
                         tx_got_er[8 + i] == er_expect;
                    if (!ok)
                        $display("  frame %0d byte %0d: %h er %b, expected %h er %0d", e, i,
                                 tx_got[8 + i], tx_got_er[8 + i], want, er_expect);
                end
                if (!ok)
                    fail("transmit: frame content or TX_ER");
            end else begin
                // underrun: clean prefix, filler bytes, then the rest with TX_ER
                m = n - tx_exp_len[e];
                p = 0;
                while (p < n && !tx_got_er[8 + p])
                    p = p + 1;
                ok = m > 0 && p < n;
                for (i = 0; ok && i < p; i = i + 1)
                    ok = tx_got[8 + i] == tx_exp_mem[tx_exp_off[e] + i];
                for (i = p; ok && i < n; i = i + 1)
                    ok = tx_got_er[8 + i];
                for (i = p; ok && i < p + m; i = i + 1)
                    ok = tx_got[8 + i] == 8'h00;
                for (i = p + m; ok && i < n; i = i + 1) begin
                    want = tx_exp_mem[tx_exp_off[e] + i - m];
                    if (i >= n - 4)
                        want = ~want;
                    ok = tx_got[8 + i] == want;
                end
                if (!ok) begin
                    $display("  frame %0d: %0d bytes, %0d fillers, first TX_ER at %0d", e, n, m, p);
                    fail("transmit: underrun frame");
                end
            end
            tx_got_len = 0;
        end
    endtask

    always @(posedge clk_tx)
        if (held(tx_rst_n)) begin
            tx_in_frame = 1'b0;
            tx_got_len  = 0;
            tx_gap      = 100;
        end else if (tx_ctl_r) begin
            if (!tx_in_frame && tx_gap < 12)
                fail("transmit: gap shorter than 12 bytes");
            tx_in_frame = 1'b1;
            if (tx_got_len < 8000) begin
                tx_got[tx_got_len]    = tx_d;
                tx_got_er[tx_got_len] = tx_ctl_r ^ tx_ctl_f;
                tx_got_len = tx_got_len + 1;
            end
        end else begin
            if (tx_ctl_f)
                fail("transmit: TX_ER outside a frame");
            if (tx_in_frame) begin
                if (sweep)
                    tx_got_len = 0;
                else if (tx_ignore) begin
                    tx_seen = tx_seen + 1;
                    tx_got_len = 0;
                end else
                    tx_check;
                tx_gap = 0;
            end
            tx_in_frame = 1'b0;
            tx_gap = tx_gap + 1;
        end

    // frame reports, in frame order, outside the reset sweep below
    always @(posedge clk_fab)
        if (sweep)
            ;
        else if (stat_tx_frame || stat_tx_abort) begin
            if (st_seen >= tx_exp_n)
                fail("transmit: report without a frame");
            else if (tx_exp_abort[st_seen] < 0 && tx_exp_under[st_seen] == 0) begin
                if (!stat_tx_frame || stat_tx_len != tx_exp_len[st_seen] ||
                    stat_tx_fcs != (tx_exp_fcs[st_seen] != 0)) begin
                    $display("  report %0d: frame %b abort %b fcs %b len %0d", st_seen,
                             stat_tx_frame, stat_tx_abort, stat_tx_fcs, stat_tx_len);
                    fail("transmit: frame report");
                end
            end else if (!stat_tx_abort || stat_tx_frame || stat_tx_fcs)
                fail("transmit: abort report");
            st_seen = st_seen + 1;
        end else if (stat_tx_fcs)
            fail("transmit: FCS report without a frame");

    // ========================================================================
    // Transmit reset after the report toggle
    // ========================================================================
    // Bytes on the pins and reports are counted through the transmit reset,
    // which clears the MAC's outputs at once, so a cut frame ends at the next
    // clk_tx edge with the bytes that left before the reset.

    integer pin_bytes = 0, pin_last = 0, pin_frames = 0;
    reg     pin_er = 1'b0;
    integer rep_frames = 0, rep_aborts = 0, rep_fcs = 0, rep_len = 0;

    always @(posedge clk_tx)
        if (tx_ctl_r) begin
            pin_bytes = pin_bytes + 1;
            if (tx_ctl_f != tx_ctl_r)
                pin_er = 1'b1;
        end else if (pin_bytes != 0) begin
            pin_last   = pin_bytes;
            pin_frames = pin_frames + 1;
            pin_bytes  = 0;
        end

    always @(posedge clk_fab)
        if (sweep) begin
            if (stat_tx_frame) begin
                rep_frames = rep_frames + 1;
                rep_len    = stat_tx_len;
            end
            if (stat_tx_abort)
                rep_aborts = rep_aborts + 1;
            if (stat_tx_fcs)
                rep_fcs = rep_fcs + 1;
        end

    // One 64-byte frame per delay. A frame whose 72 bytes all left must be
    // reported once with its length and FCS flag, and a cut one not at all.
    integer sweep_whole = 0, sweep_cut = 0, sweep_bad = 0;

    task tx_reset_sweep;
        input integer fcs_bad;
        integer delay, frames0, reports0, aborts0, fcs0, whole, ok;
        reg toggle;
        begin
            for (delay = 0; delay <= 60; delay = delay + 2) begin
                build(UNICAST, 64, fcs_bad);
                frames0  = pin_frames;
                reports0 = rep_frames;
                aborts0  = rep_aborts;
                fcs0     = rep_fcs;
                pin_er   = 1'b0;
                rep_len  = -1;
                toggle   = dut.report_toggle[0];
                fork
                    tx_write(-1, -1, 0);
                    begin
                        wait (dut.report_toggle[0] !== toggle);
                        #(delay * 1000) tx_rst_n = 3'b000;
                    end
                join
                repeat (10) @(posedge clk_tx);
                #1 tx_rst_n = 3'b111;
                repeat (100) @(posedge clk_fab);

                whole = pin_frames - frames0 == 1 && pin_last == 72 && !pin_er;
                if (whole)
                    ok = rep_frames - reports0 == 1 && rep_len == 64 &&
                         rep_fcs - fcs0 == (fcs_bad != 0) && rep_aborts == aborts0;
                else
                    ok = pin_frames - frames0 == 1 && pin_last < 72 &&
                         rep_frames == reports0 && rep_aborts == aborts0 && rep_fcs == fcs0;
                if (whole)
                    sweep_whole = sweep_whole + 1;
                else
                    sweep_cut = sweep_cut + 1;
                if (!ok) begin
                    sweep_bad = sweep_bad + 1;
                    $display("  FCS %0s, reset %0d ns after the toggle: %0d bytes on the pins%0s,",
                             fcs_bad ? "bad" : "good", delay, pin_last, pin_er ? " with TX_ER" : "");
                    $display("    reports %0d (aborts %0d, FCS flags %0d), length %0d",
                             rep_frames - reports0, rep_aborts - aborts0, rep_fcs - fcs0, rep_len);
                    fail("transmit: report after a reset behind the toggle");
                end
            end
        end
    endtask

    // receive clock alive flag: one toggle every 16 cycles
    integer alive_cycles = 0, alive_toggles = 0;
    reg     alive_last = 1'b0;
    always @(posedge rx_clk) begin
        alive_cycles = alive_cycles + 1;
        if (held(rx_rst_n)) begin
            alive_cycles  = -100;
            alive_last    = rx_alive;
        end else if (rx_alive != alive_last) begin
            if (alive_cycles >= 0 && alive_cycles != 16)
                fail("rx_alive period");
            alive_toggles = alive_toggles + 1;
            alive_cycles  = 0;
            alive_last    = rx_alive;
        end
    end

    // receive MAC: the armed and overflow flags against the state they stand for
    wire [32:0] rx_ctl = dut.u_mac_rx.ctl_q[32:0];

    always @(posedge rx_clk) begin
        if (rx_ctl[30] !== (rx_ctl[27:26] == 2'd3 && rx_ctl[14:13] == 2'd3 &&
                            !rx_ctl[10] && !rx_ctl[28]))
            fail("receive: armed flag out of step");
        if (rx_ctl[31] !== (rx_ctl[3:0] != 4'd0) || rx_ctl[32] !== (rx_ctl[3:0] == 4'd15))
            fail("receive: overflow flags out of step");
    end

    // transmit MAC: the last preamble and gap byte flag, and the cut flag
    wire [27:0] tx_ctl = dut.u_mac_tx.ctl_q[27:0];

    always @(posedge clk_tx) begin
        if (tx_ctl[26] !== ((tx_ctl[25:23] == 3'd1 && tx_ctl[22:19] == 4'd7) ||
                            (tx_ctl[25:23] == 3'd3 && tx_ctl[22:19] == 4'd11)))
            fail("transmit: last count flag out of step");
        if (tx_ctl[27] !== (tx_ctl[16:15] == 2'b11))
            fail("transmit: cut flag out of step");
    end

    // FIFO slot counts: thermometers, the words in flight, the valid flag
    function integer ones;
        input [3:0] bits;
        ones = bits[0] + bits[1] + bits[2] + bits[3];
    endfunction

    function thermometer;
        input [3:0] bits;
        thermometer = bits == 4'b0000 || bits == 4'b0001 || bits == 4'b0011 ||
                      bits == 4'b0111 || bits == 4'b1111;
    endfunction

    always @(posedge clk_fab)
        if (!thermometer(dut.u_rxfifo.u_read.level) || !thermometer(dut.u_rxfifo.taken) ||
            ones(dut.u_rxfifo.taken) != ones(dut.u_rxfifo.u_read.level) + ones(dut.u_rxfifo.flight) ||
            dut.u_rxfifo.valid !== (dut.u_rxfifo.open && dut.u_rxfifo.u_read.level[0]))
            fail("receive FIFO: slot count out of step");

    always @(posedge clk_tx)
        if (!thermometer(dut.u_txfifo.u_read.level) || !thermometer(dut.u_txfifo.taken) ||
            ones(dut.u_txfifo.taken) != ones(dut.u_txfifo.u_read.level) + ones(dut.u_txfifo.flight) ||
            dut.u_txfifo.valid !== (dut.u_txfifo.open && dut.u_txfifo.u_read.level[0]))
            fail("transmit FIFO: slot count out of step");

    // filled flag: unread words behind the read pointer, against the mark
    // of the cycle before, outside the side's resets (the reset clears the
    // flag at once)
    reg       rx_live_before = 1'b0, tx_live_before = 1'b0;
    reg [9:0] rx_written_before = 10'd0, tx_written_before = 10'd0;

    always @(posedge clk_fab) begin
        if (&fab_rst_n &&
            dut.u_rxfifo.u_read.filled !== (rx_live_before && dut.u_rxfifo.rbin != rx_written_before))
            fail("receive FIFO: filled flag out of step");
        rx_live_before    <= dut.u_rxfifo.live;
        rx_written_before <= dut.u_rxfifo.written;
    end

    always @(posedge clk_tx) begin
        if (&tx_rst_n &&
            dut.u_txfifo.u_read.filled !== (tx_live_before && dut.u_txfifo.rbin != tx_written_before))
            fail("transmit FIFO: filled flag out of step");
        tx_live_before    <= dut.u_txfifo.live;
        tx_written_before <= dut.u_txfifo.written;
    end

    // txf_ready against the FIFO state that it was registered for: never
    // high while the FIFO refuses, low while the FIFO takes words only at
    // its two spare words, and while the FIFO is open never low when the
    // FIFO refuses, because a flop upset high would then lose the word
    integer    tx_full_seen = 0;
    reg        tx_spare_before = 1'b0;
    wire [9:0] tx_room = dut.u_txfifo.u_write.limit - dut.u_txfifo.wbin;

    always @(posedge clk_fab) begin
        if (dut.tw_skip0) begin
            if (dut.txf_ready !== dut.tw_run)
                fail("txf_ready out of step with the transmit FIFO");
        end else if (dut.txf_ready && !dut.u_txfifo.ready) begin
            fail("txf_ready high while the transmit FIFO refuses");
        end else if (!dut.txf_ready && dut.u_txfifo.ready && !tx_spare_before) begin
            fail("txf_ready out of step with the transmit FIFO");
        end else if (!dut.txf_ready && dut.u_txfifo.w_open && !dut.u_txfifo.ready) begin
            fail("txf_ready low while the open transmit FIFO refuses");
        end
        tx_spare_before <= tx_room < 10'd4;
        if (dut.u_txfifo.w_open && dut.u_txfifo.ready && !dut.txf_ready)
            tx_full_seen = 1;
    end

    // FIFO pointer logic: the Gray conversions (plain and with the top bit
    // flipped) and the step by one against plain arithmetic
    reg  [9:0] check_gray = 10'd0;
    wire [9:0] check_bin, check_mark;

    psw_afifo_bin #(.PW(10), .FLIP(0)) u_check_bin  (.gray(check_gray), .bin(check_bin));
    psw_afifo_bin #(.PW(10), .FLIP(1)) u_check_mark (.gray(check_gray), .bin(check_mark));

    task check_pointer_logic;
        integer g, j;
        reg [9:0] binary;
        begin
            for (g = 0; g < 1024; g = g + 1) begin
                check_gray = g;
                binary[9] = check_gray[9];
                for (j = 8; j >= 0; j = j - 1)
                    binary[j] = binary[j+1] ^ check_gray[j];
                #1;
                if (check_bin !== binary || check_mark !== (binary ^ 10'h200) ||
                    dut.u_rxfifo.plus_one(check_gray) !== check_gray + 10'd1) begin
                    $display("  %h: binary %h %h, expected %h; plus one %h", check_gray,
                             check_bin, check_mark, binary, dut.u_rxfifo.plus_one(check_gray));
                    fail("FIFO pointer logic");
                    g = 1024;
                end
            end
        end
    endtask

    // ========================================================================
    // Reset helpers
    // ========================================================================

    task rx_reset;
        input integer cycles;
        begin
            rx_rst_n = 3'b000;
            repeat (cycles) @(posedge rx_clk);
            #1 rx_rst_n = 3'b111;
        end
    endtask

    // one copy of a domain's reset for one cycle of its clock
    task rx_copy_pulse;
        input [2:0] copy_n;
        begin
            @(posedge rx_clk) #1 rx_rst_n = copy_n;
            @(posedge rx_clk) #1 rx_rst_n = 3'b111;
        end
    endtask

    task fab_copy_pulse;
        input [2:0] copy_n;
        begin
            @(posedge clk_fab) #1 fab_rst_n = copy_n;
            @(posedge clk_fab) #1 fab_rst_n = 3'b111;
        end
    endtask

    task tx_copy_pulse;
        input [2:0] copy_n;
        begin
            @(posedge clk_tx) #1 tx_rst_n = copy_n;
            @(posedge clk_tx) #1 tx_rst_n = 3'b111;
        end
    endtask

    task wait_rx_idle;
        input integer words;
        begin
            while (rx_seen < rx_exp_n)
                @(posedge clk_fab);
            repeat (words) @(posedge clk_fab);
        end
    endtask

    task wait_tx_idle;
        begin
            while (tx_seen < tx_exp_n || st_seen < tx_exp_n)
                @(posedge clk_fab);
            repeat (20) @(posedge clk_fab);
        end
    endtask

    // while the transmit side is in reset, nothing is accepted
    integer tx_down_cycles = 0;
    always @(posedge clk_fab) begin
        tx_down_cycles = held(tx_rst_n) ? tx_down_cycles + 1 : 0;
        if (tx_down_cycles > 4 && txf_ready)
            fail("transmit FIFO ready while the transmit side is in reset");
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    integer i, ptr, last_ptr;
    integer sec0, ded0;
    integer timeout = 0;

    always @(posedge clk_fab) begin
        timeout = timeout + 1;
        if (timeout > 100000) begin
            fail("time-out");
            $display("  rx %0d of %0d, tx %0d of %0d, reports %0d", rx_seen, rx_exp_n,
                     tx_seen, tx_exp_n, st_seen);
            $finish;
        end
    end

    initial begin
        repeat (10) @(posedge clk_fab);
        #1 fab_rst_n = 3'b111;
        @(posedge rx_clk) #1 rx_rst_n = 3'b111;
        @(posedge clk_tx) #1 tx_rst_n = 3'b111;
        repeat (40) @(posedge clk_fab);
        if (^{rxf_valid, rxf_data, rxf_count, rxf_eof, rxf_bad, rxf_code, txf_ready,
              stat_tx_frame, stat_tx_abort, stat_tx_fcs, stat_tx_len, ecc_sec_rxf,
              ecc_ded_rxf, ecc_sec_txf, ecc_ded_txf, tx_d, tx_ctl_r, tx_ctl_f,
              rx_alive} === 1'bx)
            fail("unknown output after reset");
        check_pointer_logic;

        // --------------------------------------------------------------------
        // Receive checks
        // --------------------------------------------------------------------
        $display("receive: good, CRC, runt, oversize, reserved, RX_ER");
        rx_frame(UNICAST, 64, 0, 0);
        rx_frame(UNICAST, 65, 0, 0);
        rx_frame(UNICAST, 66, 0, 0);
        rx_frame(UNICAST, 67, 0, 0);
        rx_frame(48'hFF_FF_FF_FF_FF_FF, 100, 0, 0);
        rx_frame(UNICAST, 1518, 0, 0);
        rx_frame(UNICAST, 200, 1, 1);
        rx_frame(UNICAST, 63, 0, 2);
        rx_frame(UNICAST, 10, 0, 2);
        rx_frame(UNICAST, 1519, 0, 3);
        rx_frame(UNICAST, 1700, 0, 3);
        rx_frame(48'h01_80_C2_00_00_00, 64, 0, 4);
        rx_frame(48'h01_80_C2_00_00_01, 80, 0, 4);
        rx_frame(48'h01_80_C2_00_00_0F, 64, 0, 4);
        rx_frame(48'h01_80_C2_00_00_10, 64, 0, 0);
        rx_frame(48'h01_80_C3_00_00_01, 64, 0, 0);
        rx_frame(UNICAST, 63, 1, 2);
        build(UNICAST, 300, 0);
        rx_expect(6);
        rx_send(7, 0, 150, 12);

        // preamble lengths, and a broken preamble that drops the frame
        build(UNICAST, 70, 0);
        rx_expect(0);
        rx_send(1, 0, -1, 12);
        build(UNICAST, 71, 0);
        rx_expect(0);
        rx_send(0, 0, -1, 12);
        build(UNICAST, 72, 0);
        rx_expect(0);
        rx_send(15, 0, -1, 12);
        build(UNICAST, 73, 0);
        rx_send(7, 1, -1, 12);
        rx_frame(UNICAST, 74, 0, 0);
        wait_rx_idle(20);

        // --------------------------------------------------------------------
        // Overflow: the fabric side stops popping
        // --------------------------------------------------------------------
        $display("receive: overflow");
        rx_stall = 1'b1;
        rx_frame(UNICAST, 1000, 0, 0);
        rx_frame(UNICAST, 1000, 0, 5);
        rx_frame(UNICAST, 200, 0, 5);
        repeat (100) @(posedge clk_fab);
        rx_stall = 1'b0;
        rx_frame(UNICAST, 64, 0, 0);
        wait_rx_idle(20);

        // --------------------------------------------------------------------
        // Receive FIFO upsets
        // --------------------------------------------------------------------
        $display("receive: single and double bit errors in the FIFO");
        sec0 = rx_sec;
        ded0 = rx_ded;
        rx_stall = 1'b1;
        ptr = dut.u_rxfifo.wbin;
        rx_frame(UNICAST, 100, 0, 0);
        repeat (20) @(posedge clk_fab);
        dut.u_rxfifo.u_ram.mem[(ptr + 5) % 512] = dut.u_rxfifo.u_ram.mem[(ptr + 5) % 512] ^ 35'h1000;
        ptr = dut.u_rxfifo.wbin;
        build(UNICAST, 100, 0);
        rx_expect(7);
        rx_send(7, 0, -1, 12);
        repeat (20) @(posedge clk_fab);
        dut.u_rxfifo.u_ram.mem[(ptr + 9) % 512] = dut.u_rxfifo.u_ram.mem[(ptr + 9) % 512] ^ 35'h0_0000_0101;
        // a hit end word joins its frame to the next, which ends with code 7
        build(UNICAST, 90, 0);
        rx_send(7, 0, -1, 12);
        repeat (20) @(posedge clk_fab);
        last_ptr = dut.u_rxfifo.wbin;
        dut.u_rxfifo.u_ram.mem[(last_ptr + 511) % 512] =
            dut.u_rxfifo.u_ram.mem[(last_ptr + 511) % 512] ^ 35'h4_0000_0001;
        build(UNICAST, 64, 0);
        rx_expect(7);
        rx_send(7, 0, -1, 12);
        rx_frame(UNICAST, 64, 0, 0);
        repeat (20) @(posedge clk_fab);
        rx_stall = 1'b0;
        wait_rx_idle(20);
        if (rx_sec - sec0 != 1 || rx_ded - ded0 != 2) begin
            $display("  %0d corrected, %0d uncorrectable", rx_sec - sec0, rx_ded - ded0);
            fail("receive: ECC events");
        end

        // --------------------------------------------------------------------
        // Receive resets in mid-frame
        // --------------------------------------------------------------------
        $display("receive: port isolation and fabric reset in mid-frame");
        build(UNICAST, 1200, 0);
        fork
            rx_send(7, 0, -1, 12);
            begin
                repeat (400) @(posedge rx_clk);
                @(posedge clk_fab) #1 port_down = 1'b1;
                rx_reset(50);
                repeat (10) @(posedge clk_fab);
                #1 port_down = 1'b0;
            end
        join
        rx_frame(UNICAST, 64, 0, 0);
        rx_frame(UNICAST, 65, 0, 0);
        wait_rx_idle(20);

        build(UNICAST, 1200, 0);
        fork
            rx_send(7, 0, -1, 12);
            begin
                repeat (400) @(posedge rx_clk);
                fab_rst_n = 3'b000;
                repeat (3) @(posedge clk_fab);
                #1 fab_rst_n = 3'b111;
            end
        join
        rx_frame(UNICAST, 66, 0, 0);
        rx_frame(UNICAST, 1518, 0, 0);
        wait_rx_idle(20);

        // one reset copy of either side pulsed in mid-frame changes nothing
        $display("receive: single reset copies in mid-frame");
        build(UNICAST, 1500, 0);
        rx_expect(0);
        fork
            rx_send(7, 0, -1, 12);
            begin
                repeat (200) @(posedge rx_clk);
                rx_copy_pulse(3'b110);
                repeat (200) @(posedge clk_fab);
                fab_copy_pulse(3'b110);
                repeat (200) @(posedge rx_clk);
                rx_copy_pulse(3'b011);
                repeat (200) @(posedge clk_fab);
                fab_copy_pulse(3'b101);
            end
        join
        rx_frame(UNICAST, 64, 0, 0);
        wait_rx_idle(20);

        // --------------------------------------------------------------------
        // Transmit checks
        // --------------------------------------------------------------------
        $display("transmit: good, FCS error, abort marks");
        tx_frame(64, 0, -1);
        tx_frame(65, 0, -1);
        tx_frame(100, 0, -1);
        tx_frame(1518, 0, -1);
        tx_frame(66, 0, -1);
        tx_frame(200, 1, -1);
        tx_frame(100, 0, 10);
        tx_frame(100, 0, 0);
        tx_frame(64, 0, 21);
        tx_frame(64, 0, -1);
        wait_tx_idle;

        // written at three bytes per fabric cycle, so the FIFO fills
        $display("transmit: full FIFO");
        tx_full_seen = 0;
        tx_frame(1518, 0, -1);
        tx_frame(1518, 0, -1);
        tx_frame(1518, 0, -1);
        wait_tx_idle;
        if (!tx_full_seen)
            fail("transmit: the FIFO never filled");

        $display("transmit: underrun");
        build(UNICAST, 300, 0);
        tx_expect(-1, 1, 0);
        tx_write(-1, 40, 200);
        tx_frame(64, 0, -1);
        wait_tx_idle;

        // The cut frame is not checked on the wire. Words of it left in the
        // MAC would go out ahead of the next frame.
        $display("transmit: runaway frame cut at 1,536 bytes");
        build(UNICAST, 1701, 0);
        tx_expect(0, 0, 0);
        tx_ignore = 1'b1;
        tx_write(-1, -1, 0);
        while (tx_seen < tx_exp_n)
            @(posedge clk_fab);
        tx_ignore = 1'b0;
        repeat (200) @(posedge clk_fab);
        tx_frame(64, 0, -1);
        tx_frame(65, 0, -1);
        wait_tx_idle;

        $display("transmit: single and double bit errors in the FIFO");
        sec0 = tx_sec;
        ded0 = tx_ded;
        ptr = dut.u_txfifo.wbin;
        build(UNICAST, 1518, 0);
        tx_expect(400, 0, 0);
        tx_exp_hit[tx_exp_n - 1] = 400;
        tx_write(-1, -1, 0);
        dut.u_txfifo.u_ram.mem[(ptr + 300) % 512] = dut.u_txfifo.u_ram.mem[(ptr + 300) % 512] ^ 35'h2;
        dut.u_txfifo.u_ram.mem[(ptr + 400) % 512] = dut.u_txfifo.u_ram.mem[(ptr + 400) % 512] ^ 35'h30;
        tx_frame(64, 0, -1);
        wait_tx_idle;
        if (tx_sec - sec0 != 1 || tx_ded - ded0 != 1) begin
            $display("  %0d corrected, %0d uncorrectable", tx_sec - sec0, tx_ded - ded0);
            fail("transmit: ECC events");
        end

        $display("transmit: reset in mid-frame");
        build(UNICAST, 1518, 0);
        tx_expect(-1, 0, 0);
        fork
            tx_write(-1, -1, 0);
            begin
                repeat (150) @(posedge clk_fab);
                tx_ignore = 1'b1;
                @(posedge clk_tx) #1 tx_rst_n = 3'b000;
                repeat (30) @(posedge clk_tx);
                #1 tx_rst_n = 3'b111;
                // the interrupted frame neither ends on the wire nor reports
                tx_seen = tx_seen + 1;
                st_seen = st_seen + 1;
                tx_ignore = 1'b0;
            end
        join
        tx_frame(64, 0, -1);
        tx_frame(100, 0, -1);
        wait_tx_idle;

        $display("transmit: single reset copies in mid-frame");
        build(UNICAST, 1518, 0);
        tx_expect(-1, 0, 0);
        fork
            tx_write(-1, -1, 0);
            begin
                repeat (150) @(posedge clk_fab);
                fab_copy_pulse(3'b110);
                repeat (100) @(posedge clk_tx);
                tx_copy_pulse(3'b110);
                repeat (100) @(posedge clk_fab);
                fab_copy_pulse(3'b011);
                repeat (300) @(posedge clk_tx);
                tx_copy_pulse(3'b101);
            end
        join
        tx_frame(64, 0, -1);
        wait_tx_idle;

        $display("transmit: reset 0 to 60 ns after the report toggle");
        sweep = 1'b1;
        tx_reset_sweep(0);
        tx_reset_sweep(1);
        sweep = 1'b0;
        $display("  %0d frames whole, %0d cut, %0d with a wrong report", sweep_whole,
                 sweep_cut, sweep_bad);
        tx_frame(64, 0, -1);
        wait_tx_idle;

        // --------------------------------------------------------------------
        // Result
        // --------------------------------------------------------------------
        if (rx_seen != rx_exp_n || tx_seen != tx_exp_n || st_seen != tx_exp_n)
            fail("frames missing at the end");
        if (alive_toggles < 1000)
            fail("rx_alive does not toggle");
        $display("receive: %0d frames, transmit: %0d frames, %0d reports",
                 rx_seen, tx_seen, st_seen);
        if (errors == 0)
            $display("port_smoke: PASS");
        else
            $display("port_smoke: FAIL (%0d errors)", errors);
        $finish;
    end

endmodule

`default_nettype wire
