// ============================================================================
// tb_ctrl.v  Control units through the host bus: counters, log, MDIO
// ============================================================================
`timescale 1ns/1ps
`default_nettype none

module tb_ctrl;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    reg clk_sup = 1'b0;
    reg clk_fab = 1'b0;
    reg clk_tx  = 1'b0;
    reg clk_reg = 1'b0;
    reg ref_a   = 1'b0;
    reg ref_b   = 1'b0;
    reg [7:0] clk_rx = 8'h00;

    always #4.8387 clk_sup = ~clk_sup;
    always #5.3333 clk_fab = ~clk_fab;
    always #4.0    clk_tx  = ~clk_tx;
    always #10.0   clk_reg = ~clk_reg;
    always #20.0   ref_a   = ~ref_a;
    always #20.0   ref_b   = ~ref_b;

    reg por_n = 1'b0;

    // MDC at 12.5 MHz keeps the run short, and the PHYs answer after 0.75 of
    // the half period, as 300 ns is 0.75 of 2.5 MHz.
    localparam MDC_HALF = 2;
    localparam real PHY_DELAY = 0.75 * 20.0 * MDC_HALF;

    // ------------------------------------------------------------------------
    // Host and PHYs
    // ------------------------------------------------------------------------

    reg        qspi_sck  = 1'b0;
    reg        qspi_cs_n = 1'b1;
    reg  [3:0] host_io   = 4'd0;
    reg        host_oe   = 1'b0;
    wire [3:0] qspi_io_o;
    wire       qspi_io_oe;
    wire [3:0] qspi_io_i = host_oe ? host_io : 4'bzzzz;

    `include "qspi_host.vh"

    wire mdc, mdio_o, mdio_oe, phy_rst_n;
    reg  phy_drive = 1'b0;
    reg  phy_bit   = 1'b1;
    wire mdio_line = mdio_oe ? mdio_o : phy_drive ? phy_bit : 1'b1;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    reg  [127:0] stat_event = 128'd0;
    reg  [34:0]  ecc_sec = 35'd0;
    reg  [34:0]  ecc_ded = 35'd0;
    wire [2:0]   alarm_n;
    wire [2:0]   fab_rst_n, tx_rst_n, reg_rst_n, por_reg_n;
    wire         tbl_req;

    psw_ctrl #(
        .SCRUB_PERIOD (546), .AGE_PRESCALE (1000), .RX_RUN_UNITS (63),
        .PHY_RST_CYCLES (500), .PHY_WAIT_CYCLES (100), .MDC_HALF_CYCLES (MDC_HALF)
    ) u_ctrl (
        .clk_sup (clk_sup), .clk_fab (clk_fab), .clk_tx (clk_tx), .clk_reg (clk_reg),
        .clk_rx (clk_rx), .por_n ({3{por_n}}),
        .ref_a (ref_a), .ref_b (ref_b), .pll_lock_a (1'b1), .pll_lock_b (1'b1),
        .dcs_sel (), .dcs_force (), .txmux_en_a (), .txmux_en_b (), .txmux_clear (),
        .fab_rst_n (fab_rst_n), .tx_rst_n (tx_rst_n), .reg_rst_n (reg_rst_n),
        .por_reg_n (por_reg_n), .rx_rst_n (),
        .port_down (), .cfg_port_enable (), .cfg_learn_enable (), .age_tick (),
        .scrub_tick (), .tbl_scrub_pass (1'b0), .tbl_req (tbl_req), .tbl_op (),
        .tbl_index (), .tbl_wdata (), .tbl_ack (tbl_req), .tbl_rdata (64'd0),
        .stat_event (stat_event), .stat_rx_len (88'd0), .stat_tx_len (88'd0),
        .ecc_sec (ecc_sec), .ecc_ded (ecc_ded),
        .qspi_sck (qspi_sck), .qspi_cs_n (qspi_cs_n), .qspi_io_i (qspi_io_i),
        .qspi_io_o (qspi_io_o), .qspi_io_oe (qspi_io_oe),
        .mdc (mdc), .mdio_o (mdio_o), .mdio_oe (mdio_oe), .mdio_i (mdio_line),
        .phy_rst_n (phy_rst_n), .alarm_n (alarm_n));

    // ------------------------------------------------------------------------
    // PHY models, clause 22
    // ------------------------------------------------------------------------

    // Address 5 never drives the line, so its reads return the pull-up's
    // ones, but it takes every write, as a PHY still in reset at the read
    // and out of it by the write would.
    localparam SILENT_PHY = 5;

    reg [15:0] phy_reg [0:255];
    integer    reg_writes [0:255];
    reg [63:0] window = 64'd0;
    integer    frame_bit = -1;
    reg [11:0] header;
    reg [15:0] wdata;
    integer    phy_writes = 0;
    integer    i;

    always @(posedge mdc) begin
        window = {window[62:0], mdio_line};
        if (frame_bit < 0) begin
            if (window[33:0] == {32'hFFFFFFFF, 2'b01})
                frame_bit = 34;
        end else begin
            if (frame_bit < 46)
                header = {header[10:0], mdio_line};
            if (frame_bit >= 48)
                wdata = {wdata[14:0], mdio_line};
            // read: the PHY drives the second turnaround bit and the data
            if (frame_bit >= 46 && frame_bit < 63 && header[11:10] == 2'b10 &&
                header[9:5] != SILENT_PHY) begin
                #(PHY_DELAY);
                phy_drive = 1'b1;
                phy_bit   = (frame_bit == 46) ? 1'b0 :
                            phy_reg[{header[7:5], header[4:0]}][62 - frame_bit];
            end else begin
                #(PHY_DELAY);
                phy_drive = 1'b0;
            end
            if (frame_bit == 63) begin
                if (header[11:10] == 2'b01) begin
                    phy_reg[{header[7:5], header[4:0]}] = wdata;
                    reg_writes[{header[7:5], header[4:0]}] = reg_writes[{header[7:5], header[4:0]}] + 1;
                    phy_writes = phy_writes + 1;
                end
                frame_bit = -1;
                window    = 64'd0;
            end else
                frame_bit = frame_bit + 1;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    integer errors = 0;
    reg [31:0] value;
    real t_rst_low, t_rst_high;

    task expect32;
        input [31:0] got;
        input [31:0] want;
        input [8*40-1:0] what;
        begin
            if (got !== want) begin
                errors = errors + 1;
                $display("FAIL %0s: got %h, want %h at %0t", what, got, want, $time);
            end
        end
    endtask

    task read_ok;
        input  [15:0] addr;
        output [31:0] data;
        integer tries;
        begin
            tries = 0;
            qspi_read(addr, data);
            while (last_status != 8'hA7 && tries < 10) begin
                tries = tries + 1;
                qspi_read(addr, data);
            end
            expect32({24'd0, last_status}, 32'hA7, "read status byte");
        end
    endtask

    task write_ok;
        input [15:0] addr;
        input [31:0] data;
        begin
            qspi_write(addr, data);
            expect32({24'd0, last_status}, 32'hA5, "write status byte");
        end
    endtask

    always @(negedge phy_rst_n) t_rst_low  = $realtime;
    always @(posedge phy_rst_n) t_rst_high = $realtime;

    integer    n;
    integer    log_reads;
    reg        log_events_done;
    reg [15:0] control, advertise;

    initial begin
        for (i = 0; i < 256; i = i + 1)
            reg_writes[i] = 0;
        for (i = 0; i < 8; i = i + 1)
            if (i != SILENT_PHY) begin
                phy_reg[i*32 + 0] = 16'h1140;
                phy_reg[i*32 + 2] = 16'h0141 + i;
                phy_reg[i*32 + 4] = 16'h0DE1;
            end
        #100 por_n = 1'b1;
        wait (&reg_rst_n);
        #200;

        // MDIO power-up sequence
        value = 0;
        while (value[0] !== 1'b1) begin
            #5000;
            read_ok(16'h0058, value);
        end
        $display("info: PHY reset low for %0.2f us, set-up done at %0.1f us",
                 (t_rst_high - t_rst_low) / 1000.0, $realtime / 1000.0);
        if (t_rst_high - t_rst_low < 500 * 20.0) begin
            errors = errors + 1;
            $display("FAIL PHY reset shorter than its count");
        end
        for (i = 0; i < 8; i = i + 1) begin
            if (i != SILENT_PHY) begin
                expect32(phy_reg[i*32 + 4], 32'h01E1, "PHY register 4, pause off");
                expect32(phy_reg[i*32 + 0], 32'h1340, "PHY register 0, restart");
            end
            expect32(reg_writes[i*32 + 4], 1, "writes of PHY register 4");
            expect32(reg_writes[i*32 + 0], 1, "writes of PHY register 0");
        end
        expect32(phy_writes, 16, "PHY writes");

        // silent PHY, clause 22 field rules
        control   = phy_reg[SILENT_PHY*32 + 0];
        advertise = phy_reg[SILENT_PHY*32 + 4];
        $display("info: silent PHY %0d written %h in register 4 and %h in register 0",
                 SILENT_PHY, advertise, control);
        expect32(control[4:0], 0, "silent PHY 0.4:0 reserved");
        expect32(control[13] & control[6], 0, "silent PHY 0.13 and 0.6 both set");
        expect32(control[15], 0, "silent PHY 0.15 reset");
        expect32(control[14], 0, "silent PHY 0.14 loopback");
        expect32(control[11], 0, "silent PHY 0.11 power-down");
        expect32(control[10], 0, "silent PHY 0.10 isolate");
        expect32(control[12], 1, "silent PHY 0.12 auto-negotiation");
        expect32(control[9], 1, "silent PHY 0.9 restart");
        expect32(advertise[4:0], 5'b00001, "silent PHY 4.4:0 selector");
        expect32(advertise[11:10], 0, "silent PHY 4.11:10 pause");
        expect32(|advertise[8:5], 1, "silent PHY 4.8:5 any ability");
        expect32(advertise[15], 0, "silent PHY 4.15 next page");

        // host MDIO read and write
        write_ok(16'h0050, {1'b0, 1'b1, 4'd0, 5'd3, 5'd2, 16'd0});
        value[31] = 1'b1;
        while (value[31]) read_ok(16'h0050, value);
        read_ok(16'h0054, value);
        expect32(value, 32'h0144, "MDIO read of PHY 3 register 2");
        write_ok(16'h0050, {1'b0, 1'b0, 4'd0, 5'd6, 5'd9, 16'hBEEF});
        value[31] = 1'b1;
        while (value[31]) read_ok(16'h0050, value);
        expect32(phy_reg[6*32 + 9], 32'hBEEF, "MDIO write of PHY 6 register 9");

        // statistics through the bus
        for (n = 0; n < 300; n = n + 1) begin
            @(posedge clk_fab) stat_event[2*16 + 0] <= 1'b1;
            @(posedge clk_fab) stat_event[2*16 + 0] <= 1'b0;
        end
        #40000;
        read_ok(16'h1000 + 8 * 32, value);
        expect32(value, 300, "STAT[2][0] low");
        read_ok(16'h1000 + 8 * 32 + 4, value);
        expect32(value, 0, "STAT[2][0] high");

        // Log reads share the walker's read port, so reads during a stream of
        // events must neither lose an event nor write one RAM's count into
        // another RAM's entry.
        log_events_done = 1'b0;
        log_reads       = 0;
        fork
            begin
                for (n = 0; n < 60; n = n + 1) begin
                    @(posedge clk_fab) ecc_sec[7] <= 1'b1;
                    @(posedge clk_fab) ecc_sec[7] <= 1'b0;
                    repeat (38) @(posedge clk_fab);
                end
                log_events_done = 1'b1;
            end
            while (!log_events_done) begin
                read_ok(16'h0100 + 4 * 7, value);
                log_reads = log_reads + 1;
            end
        join
        #2000;
        read_ok(16'h0100 + 4 * 7, value);
        expect32(value, 60, "ECC_LOG[7] under reads");
        for (i = 0; i < 36; i = i + 1)
            if (i != 7) begin
                read_ok(16'h0100 + 4 * i, value);
                expect32(value, 0, "ECC_LOG of a quiet RAM");
            end
        $display("info: %0d log reads during 60 events on RAM 7", log_reads);
        write_ok(16'h0100 + 4 * 7, 32'd0);

        // error log: spaced events are counted exactly, a burst saturates
        for (n = 0; n < 40; n = n + 1) begin
            @(posedge clk_fab) ecc_sec[5] <= 1'b1;
            @(posedge clk_fab) ecc_sec[5] <= 1'b0;
            repeat (38) @(posedge clk_fab);
        end
        for (n = 0; n < 40; n = n + 1)
            @(posedge clk_fab) ecc_sec[6] <= 1'b1;
        @(posedge clk_fab) ecc_sec[6] <= 1'b0;
        for (n = 0; n < 3; n = n + 1) begin
            @(posedge clk_tx) ecc_ded[12] <= 1'b1;
            @(posedge clk_tx) ecc_ded[12] <= 1'b0;
        end
        @(posedge clk_fab) ecc_ded[30] <= 1'b1;
        @(posedge clk_fab) ecc_ded[30] <= 1'b0;
        #2000;
        read_ok(16'h0100 + 4 * 5, value);
        expect32(value, 40, "ECC_LOG[5]");
        read_ok(16'h0100 + 4 * 6, value);
        $display("info: a burst of 40 corrected reads on consecutive cycles logged as %0d", value);
        if (value < 3 || value > 40) begin
            errors = errors + 1;
            $display("FAIL ECC_LOG[6] burst %0d", value);
        end
        read_ok(16'h0100 + 4 * 12, value);
        expect32(value, 3 << 16, "ECC_LOG[12]");
        read_ok(16'h0100 + 4 * 30, value);
        expect32(value, 1 << 16, "ECC_LOG[30]");
        read_ok(16'h0200, value);
        if (value !== 32'h8000001E && value !== 32'h8000000C) begin
            errors = errors + 1;
            $display("FAIL ECC_LAST %h", value);
        end
        read_ok(16'h0008, value);
        expect32(value & 32'h1, 1, "ALARM memory bit");
        expect32(alarm_n[0], 0, "alarm_n[0]");
        write_ok(16'h0100 + 4 * 5, 32'd0);
        read_ok(16'h0100 + 4 * 5, value);
        expect32(value, 0, "ECC_LOG[5] cleared");

        // a corrected statistics word is logged as RAM 35
        u_ctrl.u_stats.u_ram.mem[32] = u_ctrl.u_stats.u_ram.mem[32] ^ 72'd4;
        read_ok(16'h1000 + 8 * 32, value);
        expect32(value, 300, "STAT[2][0] corrected");
        #1000;
        read_ok(16'h0100 + 4 * 35, value);
        expect32(value, 1, "ECC_LOG[35]");

        if (errors == 0)
            $display("PASS tb_ctrl");
        else
            $display("FAIL tb_ctrl: %0d errors", errors);
        $finish;
    end

    initial begin
        #3_000_000;
        $display("FAIL tb_ctrl: time-out");
        $finish;
    end

endmodule

`default_nettype wire
