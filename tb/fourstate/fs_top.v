// ============================================================================
// fs_top.v  Four-state run of psw_core from power-up
// ============================================================================
`timescale 1ps/1ps
`default_nettype none

module fs_top;

    // ------------------------------------------------------------------------
    // Run lengths
    // ------------------------------------------------------------------------

    localparam integer POR_RELEASE  = 2000000;       // ps
    localparam integer PLL_LOCK     = 1000000;
    localparam integer FIRST_FRAME  = 20000000;
    localparam integer RUN_END      = 90000000;
    localparam integer RESET_LIMIT  = 30000000;
    localparam integer SETTLE       = 100000;        // after the last reset copy

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    reg clk_sup = 1'b0;
    reg ref_a   = 1'b0;
    reg ref_b   = 1'b0;
    reg clk_fab = 1'b0;
    reg clk_reg = 1'b0;
    reg clk_tx  = 1'b0;
    reg [7:0] rx_clk = 8'd0;

    // half periods in ps, the receive clocks up to 250 ppm apart
    always #4839 clk_sup = !clk_sup;
    always #20000 ref_a = !ref_a;
    initial #7000 forever #20001 ref_b = !ref_b;
    always #5333 clk_fab = !clk_fab;
    always #10000 clk_reg = !clk_reg;
    initial #1300 forever #4000 clk_tx = !clk_tx;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_rx_clk
            initial begin
                #(700 * p + 300);
                forever #(3999 + p % 3) rx_clk[p] = !rx_clk[p];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Power-up
    // ------------------------------------------------------------------------

    reg [2:0] por_n      = 3'b000;
    reg       pll_lock_a = 1'b0;
    reg       pll_lock_b = 1'b0;

    initial begin
        #PLL_LOCK;
        pll_lock_a = 1'b1;
        pll_lock_b = 1'b1;
        #(POR_RELEASE - PLL_LOCK);
        por_n = 3'b111;
    end

    // ------------------------------------------------------------------------
    // Core
    // ------------------------------------------------------------------------

    reg  [63:0] rx_d     = 64'd0;
    reg  [7:0]  rx_ctl_r = 8'd0;
    reg  [7:0]  rx_ctl_f = 8'd0;

    wire        dcs_sel, dcs_force, txmux_en_a, txmux_en_b, txmux_clear;
    wire [63:0] tx_d;
    wire [7:0]  tx_ctl_r, tx_ctl_f;
    wire        mdc, mdio_o, mdio_oe, phy_rst_n;
    wire [3:0]  qspi_io_o;
    wire        qspi_io_oe;
    wire [2:0]  alarm_n;

    wire        ev_commit_valid, ev_admit_valid;
    wire [2:0]  ev_commit_port, ev_admit_src;
    wire [15:0] ev_commit_seq, ev_admit_seq;
    wire [10:0] ev_commit_len;
    wire [7:0]  ev_commit_mask, ev_admit_mask, ev_admit_granted, ev_release_valid;
    wire [87:0] ev_release_bytes;

    psw_core u_core (
        .clk_sup          (clk_sup),
        .por_n            (por_n),
        .ref_a            (ref_a),
        .ref_b            (ref_b),
        .pll_lock_a       (pll_lock_a),
        .pll_lock_b       (pll_lock_b),
        .clk_fab          (clk_fab),
        .clk_reg          (clk_reg),
        .clk_tx           (clk_tx),
        .dcs_sel          (dcs_sel),
        .dcs_force        (dcs_force),
        .txmux_en_a       (txmux_en_a),
        .txmux_en_b       (txmux_en_b),
        .txmux_clear      (txmux_clear),
        .rx_clk           (rx_clk),
        .rx_d             (rx_d),
        .rx_ctl_r         (rx_ctl_r),
        .rx_ctl_f         (rx_ctl_f),
        .tx_d             (tx_d),
        .tx_ctl_r         (tx_ctl_r),
        .tx_ctl_f         (tx_ctl_f),
        .mdc              (mdc),
        .mdio_o           (mdio_o),
        .mdio_oe          (mdio_oe),
        .mdio_i           (1'b1),
        .phy_rst_n        (phy_rst_n),
        .qspi_sck         (1'b0),
        .qspi_cs_n        (1'b1),
        .qspi_io_i        (4'hF),
        .qspi_io_o        (qspi_io_o),
        .qspi_io_oe       (qspi_io_oe),
        .alarm_n          (alarm_n),
        .ev_commit_valid  (ev_commit_valid),
        .ev_commit_port   (ev_commit_port),
        .ev_commit_seq    (ev_commit_seq),
        .ev_commit_len    (ev_commit_len),
        .ev_commit_mask   (ev_commit_mask),
        .ev_admit_valid   (ev_admit_valid),
        .ev_admit_src     (ev_admit_src),
        .ev_admit_seq     (ev_admit_seq),
        .ev_admit_mask    (ev_admit_mask),
        .ev_admit_granted (ev_admit_granted),
        .ev_release_valid (ev_release_valid),
        .ev_release_bytes (ev_release_bytes));

    // ------------------------------------------------------------------------
    // Receive frames
    // ------------------------------------------------------------------------

    // Frames are built byte by byte with their FCS and sent from the falling
    // edge, half a period before the core's capture edge.
    reg [7:0] frame [0:7][0:1535];
    integer   frame_len [0:7];
    reg [7:0] frame_go = 8'd0;
    reg [7:0] frame_busy = 8'd0;

    function [31:0] crc_byte(input [31:0] crc, input [7:0] data);
        integer bit_index;
        begin
            crc_byte = crc;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
                crc_byte = (crc_byte >> 1) ^
                           ((crc_byte[0] ^ data[bit_index]) ? 32'hEDB88320 : 32'd0);
        end
    endfunction

    task automatic build_frame(input integer port, input [47:0] da, input [47:0] sa, input integer length);
        integer index;
        reg [31:0] crc;
        begin
            for (index = 0; index < 6; index = index + 1) begin
                frame[port][index]     = da[47 - 8*index -: 8];
                frame[port][6 + index] = sa[47 - 8*index -: 8];
            end
            frame[port][12] = 8'h08;
            frame[port][13] = 8'h00;
            for (index = 14; index < length - 4; index = index + 1)
                frame[port][index] = index[7:0] ^ port[7:0];
            crc = 32'hFFFFFFFF;
            for (index = 0; index < length - 4; index = index + 1)
                crc = crc_byte(crc, frame[port][index]);
            crc = ~crc;
            for (index = 0; index < 4; index = index + 1)
                frame[port][length - 4 + index] = crc[8*index +: 8];
            frame_len[port] = length;
        end
    endtask

    generate
        for (p = 0; p < 8; p = p + 1) begin : g_rx
            integer position;

            always @(negedge rx_clk[p]) begin
                if (frame_go[p] && !frame_busy[p]) begin
                    frame_busy[p] = 1'b1;
                    position = 0;
                end
                if (frame_busy[p]) begin
                    rx_ctl_r[p] <= 1'b1;
                    rx_ctl_f[p] <= 1'b1;
                    if (position < 7)
                        rx_d[8*p +: 8] <= 8'h55;
                    else if (position == 7)
                        rx_d[8*p +: 8] <= 8'hD5;
                    else
                        rx_d[8*p +: 8] <= frame[p][position - 8];
                    position = position + 1;
                    if (position == frame_len[p] + 8) begin
                        frame_busy[p] = 1'b0;
                        frame_go[p]   = 1'b0;
                    end
                end else begin
                    rx_ctl_r[p]    <= 1'b0;
                    rx_ctl_f[p]    <= 1'b0;
                    rx_d[8*p +: 8] <= 8'h00;
                end
            end
        end
    endgenerate

    task automatic send(input integer port, input [47:0] da, input [47:0] sa, input integer length);
        begin
            wait (!frame_go[port] && !frame_busy[port]);
            #200000;
            build_frame(port, da, sa, length);
            frame_go[port] = 1'b1;
            wait (frame_busy[port]);
        end
    endtask

    localparam [47:0] BROADCAST = 48'hFFFF_FFFF_FFFF;
    localparam [47:0] STATION_0 = 48'h0250_5357_0000;
    localparam [47:0] STATION_1 = 48'h0250_5357_0100;

    // Two broadcasts teach the table both stations, then each port sends
    // one frame to the other, so every port transmits two frames.
    initial begin
        #FIRST_FRAME;
        fork
            send(0, BROADCAST, STATION_0, 64);
            send(1, BROADCAST, STATION_1, 100);
        join
        #20000000;
        fork
            send(0, STATION_1, STATION_0, 300);
            send(1, STATION_0, STATION_1, 1518);
        join
    end

    // transmitted frames per port, counted at the start of TX_EN
    integer tx_frames [0:7];
    reg [7:0] tx_en_last = 8'd0;

    generate
        for (p = 0; p < 8; p = p + 1) begin : g_tx
            initial tx_frames[p] = 0;
            always @(posedge clk_tx) begin
                if (tx_ctl_r[p] === 1'b1 && tx_en_last[p] === 1'b0)
                    tx_frames[p] = tx_frames[p] + 1;
                tx_en_last[p] <= tx_ctl_r[p];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Unknown-value checks
    // ------------------------------------------------------------------------

    reg     armed = 1'b0;
    integer x_errors = 0;
    integer checked_bits = 0;

    // A value is judged 1 ps after it changes, so zero-time glitches between
    // flops of one edge are not counted.
    task report(input [8*40-1:0] name, input [1023:0] value, input integer width);
        begin
            if (x_errors < 20)
                $display("FOURSTATE: %0t ps: %0s has unknown bits: %h", $time, name,
                         value & ((1024'd1 << width) - 1));
            x_errors = x_errors + 1;
        end
    endtask

`define FS_CHECK(NAME, SIGNAL) \
    initial begin wait (armed); checked_bits = checked_bits + $bits(SIGNAL); \
        $display("FOURSTATE: checked %0s (%0d bits)", NAME, $bits(SIGNAL)); end \
    always @(SIGNAL or armed) if (armed) begin #1; \
        if (^(SIGNAL) === 1'bx) report(NAME, SIGNAL, $bits(SIGNAL)); end

`define FS_CHECK_IF(NAME, SIGNAL, VALID) \
    initial begin wait (armed); checked_bits = checked_bits + $bits(SIGNAL); \
        $display("FOURSTATE: checked %0s (%0d bits) while %0s", NAME, $bits(SIGNAL), `"VALID`"); end \
    always @(SIGNAL or VALID or armed) if (armed) begin #1; \
        if ((VALID) && ^(SIGNAL) === 1'bx) report(NAME, SIGNAL, $bits(SIGNAL)); end

// per-port fields, each judged while its own port's valid is set
`define FS_CHECK_PORTS(NAME, SIGNAL, MASK) \
    initial begin wait (armed); checked_bits = checked_bits + $bits(SIGNAL); \
        $display("FOURSTATE: checked %0s (%0d bits) per port while %0s", NAME, $bits(SIGNAL), `"MASK`"); end \
    always @(SIGNAL or MASK or armed) if (armed) begin #1; \
        if (^((SIGNAL) & (MASK)) === 1'bx) report(NAME, SIGNAL, $bits(SIGNAL)); end

    // eleven byte-count bits per port
    wire [87:0] release_mask;

    generate
        for (p = 0; p < 8; p = p + 1) begin : g_release_mask
            assign release_mask[11*p +: 11] = {11{ev_release_valid[p]}};
        end
    endgenerate

    // top-level outputs
    `FS_CHECK("dcs_sel", dcs_sel)
    `FS_CHECK("dcs_force", dcs_force)
    `FS_CHECK("txmux_en_a", txmux_en_a)
    `FS_CHECK("txmux_en_b", txmux_en_b)
    `FS_CHECK("txmux_clear", txmux_clear)
    `FS_CHECK("tx_d", tx_d)
    `FS_CHECK("tx_ctl_r", tx_ctl_r)
    `FS_CHECK("tx_ctl_f", tx_ctl_f)
    `FS_CHECK("mdc", mdc)
    `FS_CHECK("mdio_o", mdio_o)
    `FS_CHECK("mdio_oe", mdio_oe)
    `FS_CHECK("phy_rst_n", phy_rst_n)
    `FS_CHECK("qspi_io_o", qspi_io_o)
    `FS_CHECK("qspi_io_oe", qspi_io_oe)
    `FS_CHECK("alarm_n", alarm_n)

    // testbench event taps
    `FS_CHECK("ev_commit_valid", ev_commit_valid)
    `FS_CHECK_IF("ev_commit_port", ev_commit_port, ev_commit_valid)
    `FS_CHECK_IF("ev_commit_seq", ev_commit_seq, ev_commit_valid)
    `FS_CHECK_IF("ev_commit_len", ev_commit_len, ev_commit_valid)
    `FS_CHECK_IF("ev_commit_mask", ev_commit_mask, ev_commit_valid)
    `FS_CHECK("ev_admit_valid", ev_admit_valid)
    `FS_CHECK_IF("ev_admit_src", ev_admit_src, ev_admit_valid)
    `FS_CHECK_IF("ev_admit_seq", ev_admit_seq, ev_admit_valid)
    `FS_CHECK_IF("ev_admit_mask", ev_admit_mask, ev_admit_valid)
    `FS_CHECK_IF("ev_admit_granted", ev_admit_granted, ev_admit_valid)
    `FS_CHECK("ev_release_valid", ev_release_valid)
    `FS_CHECK_PORTS("ev_release_bytes", ev_release_bytes, release_mask)

    // resets and control nets between units
    `FS_CHECK("fab_rst_n", u_core.fab_rst_n)
    `FS_CHECK("tx_rst_n", u_core.tx_rst_n)
    `FS_CHECK("reg_rst_n", u_core.reg_rst_n)
    `FS_CHECK("por_reg_n", u_core.por_reg_n)
    `FS_CHECK("rx_rst_n", u_core.rx_rst_n)
    `FS_CHECK("port_down", u_core.port_down)
    `FS_CHECK("cfg_port_enable", u_core.cfg_port_enable)
    `FS_CHECK("cfg_learn_enable", u_core.cfg_learn_enable)
    `FS_CHECK("age_tick", u_core.age_tick)
    `FS_CHECK("scrub_tick", u_core.scrub_tick)
    `FS_CHECK("tbl_req", u_core.tbl_req)
    `FS_CHECK("tbl_ack", u_core.tbl_ack)
    `FS_CHECK("tbl_scrub_pass", u_core.tbl_scrub_pass)
    `FS_CHECK("rx_alive", u_core.rx_alive)
    `FS_CHECK("rxf_valid", u_core.rxf_valid)
    `FS_CHECK("rxf_pop", u_core.rxf_pop)
    `FS_CHECK_PORTS("rxf_eof", u_core.rxf_eof, u_core.rxf_valid)
    `FS_CHECK("txf_valid", u_core.txf_valid)
    `FS_CHECK("txf_ready", u_core.txf_ready)
    `FS_CHECK_PORTS("txf_eof", u_core.txf_eof, u_core.txf_valid)
    `FS_CHECK_PORTS("txf_abort", u_core.txf_abort, u_core.txf_valid)
    `FS_CHECK("adm_req", u_core.adm_req)
    `FS_CHECK("adm_ack", u_core.adm_ack)
    `FS_CHECK("bus_valid", u_core.bus_valid)
    `FS_CHECK("bus_credit", u_core.bus_credit)
    `FS_CHECK_IF("bus_head", u_core.bus_head, u_core.bus_valid)
    `FS_CHECK_IF("bus_tail", u_core.bus_tail, u_core.bus_valid)
    `FS_CHECK_IF("bus_abort", u_core.bus_abort, u_core.bus_valid)
    `FS_CHECK("rec_valid", u_core.rec_valid)
    `FS_CHECK("rec_pop", u_core.rec_pop)
    `FS_CHECK("ra_we", u_core.ra_we)
    `FS_CHECK("rb_we", u_core.rb_we)
    `FS_CHECK("desc_valid", u_core.desc_valid)
    `FS_CHECK("desc_abort", u_core.desc_abort)
    `FS_CHECK("stat_event", u_core.stat_event)
    `FS_CHECK("ecc_sec", u_core.ecc_sec)
    `FS_CHECK("ecc_ded", u_core.ecc_ded)

    // ------------------------------------------------------------------------
    // Arming and end of run
    // ------------------------------------------------------------------------

    wire resets_released = &{u_core.fab_rst_n, u_core.tx_rst_n, u_core.reg_rst_n,
                             u_core.rx_rst_n} === 1'b1;

    initial begin
        wait (resets_released);
        #SETTLE;
        $display("FOURSTATE: every reset copy released at %0t ps, checks armed", $time - SETTLE);
        armed = 1'b1;
    end

`ifdef FS_PLANT
    // a reset flop of the transmit MAC taken as if it had no reset
    initial begin
        wait (armed);
        #1000000;
        @(posedge clk_tx);
        #100;
        $display("FOURSTATE: planted x in port 2's transmit delay line at %0t ps", $time);
        u_core.g_port[2].u_port.u_mac_tx.line0 = 11'bx;
    end
`endif

    integer port_index;
    integer frame_misses;

    initial begin
        #RESET_LIMIT;
        if (!armed) begin
            $display("FOURSTATE: reset copies not all released after %0t ps", $time);
            $display("FAIL four-state");
            $finish;
        end
    end

    initial begin
        #RUN_END;
        frame_misses = 0;
        for (port_index = 0; port_index < 8; port_index = port_index + 1) begin
            $display("FOURSTATE: port %0d sent %0d frames", port_index, tx_frames[port_index]);
            if (tx_frames[port_index] != 2)
                frame_misses = frame_misses + 1;
        end
        $display("FOURSTATE: %0d bits checked, %0d unknown values, %0d ports with a wrong frame count",
                 checked_bits, x_errors, frame_misses);
        if (x_errors == 0 && frame_misses == 0 && checked_bits > 0)
            $display("PASS four-state");
        else
            $display("FAIL four-state");
        $finish;
    end

endmodule

`default_nettype wire
