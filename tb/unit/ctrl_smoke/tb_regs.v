// ============================================================================
// tb_regs.v  QSPI slave and register map smoke test
// ============================================================================
`timescale 1ns/1ps
`default_nettype none

module tb_regs;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    reg clk_reg = 1'b0;
    reg clk_fab = 1'b0;
    always #10.0    clk_reg = ~clk_reg;
    always #5.3333  clk_fab = ~clk_fab;

    reg por_n     = 1'b0;
    reg reg_rst_h = 1'b1;
    reg fab_rst_h = 1'b1;

    wire [2:0] reg_rst_n, por_reg_n, fab_rst_n, fab_por_n;

    psw_rst_tmr u_reg_rst (.clk (clk_reg), .por_n ({3{por_n}}), .hold ({3{reg_rst_h}}), .rst_n (reg_rst_n));
    psw_rst_tmr u_por_rst (.clk (clk_reg), .por_n ({3{por_n}}), .hold (3'b000),         .rst_n (por_reg_n));
    psw_rst_tmr u_fab_rst (.clk (clk_fab), .por_n ({3{por_n}}), .hold ({3{fab_rst_h}}), .rst_n (fab_rst_n));
    psw_rst_tmr u_fab_por (.clk (clk_fab), .por_n ({3{por_n}}), .hold (3'b000),         .rst_n (fab_por_n));

    // ------------------------------------------------------------------------
    // Host
    // ------------------------------------------------------------------------

    reg        qspi_sck  = 1'b0;
    reg        qspi_cs_n = 1'b1;
    reg  [3:0] host_io   = 4'd0;
    reg        host_oe   = 1'b0;
    wire [3:0] qspi_io_o;
    wire       qspi_io_oe;
    wire [3:0] qspi_io_i = host_oe ? host_io : 4'bzzzz;

    `include "qspi_host.vh"

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    wire [2:0]  wr_req, rd_req, wr_ack, rd_ack;
    wire [15:0] wr_addr, rd_addr;
    wire [31:0] wr_data, rd_data;
    wire        reg_ready;

    psw_qspi u_qspi (
        .por_n ({3{por_n}}), .qspi_sck (qspi_sck), .qspi_cs_n (qspi_cs_n),
        .qspi_io_i (qspi_io_i), .qspi_io_o (qspi_io_o), .qspi_io_oe (qspi_io_oe),
        .wr_req (wr_req), .wr_addr (wr_addr), .wr_data (wr_data),
        .rd_req (rd_req), .rd_addr (rd_addr), .wr_ack (wr_ack), .rd_ack (rd_ack),
        .rd_data (rd_data), .reg_ready (reg_ready));

    wire        bus_rd, bus_wr;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata;
    reg         bus_ack = 1'b0;
    reg  [31:0] bus_rdata = 32'd0;
    reg  [23:0] sup_status = 24'h00_00_1F;
    reg  [15:0] failover_gray = 16'd0;
    reg         mem_error = 1'b0;
    wire [2:0]  alarm_n;
    wire        scrub_step;
    wire [7:0]  cfg_port_enable;
    wire        cfg_learn_enable, age_tick, scrub_tick;
    reg         tbl_scrub_pass = 1'b0;
    wire        tbl_req;
    wire [1:0]  tbl_op;
    wire [10:0] tbl_index;
    wire [63:0] tbl_wdata;
    reg         tbl_ack = 1'b0;
    reg  [63:0] tbl_rdata = 64'd0;

    psw_regs #(.SCRUB_PERIOD (546), .AGE_PRESCALE (100)) u_regs (
        .clk_reg (clk_reg), .reg_rst_n (reg_rst_n), .por_reg_n (por_reg_n),
        .wr_req (wr_req), .wr_addr (wr_addr), .wr_data (wr_data),
        .rd_req (rd_req), .rd_addr (rd_addr), .wr_ack (wr_ack), .rd_ack (rd_ack),
        .rd_data (rd_data), .reg_ready (reg_ready),
        .bus_rd (bus_rd), .bus_wr (bus_wr), .bus_addr (bus_addr),
        .bus_wdata (bus_wdata), .bus_ack (bus_ack), .bus_rdata (bus_rdata),
        .sup_status (sup_status), .failover_gray (failover_gray),
        .mem_error (mem_error), .alarm_n (alarm_n), .scrub_step (scrub_step),
        .clk_fab (clk_fab), .fab_rst_n (fab_rst_n), .fab_por_n (fab_por_n),
        .cfg_port_enable (cfg_port_enable), .cfg_learn_enable (cfg_learn_enable),
        .age_tick (age_tick), .scrub_tick (scrub_tick),
        .tbl_scrub_pass (tbl_scrub_pass), .tbl_req (tbl_req), .tbl_op (tbl_op),
        .tbl_index (tbl_index), .tbl_wdata (tbl_wdata), .tbl_ack (tbl_ack),
        .tbl_rdata (tbl_rdata));

    // ------------------------------------------------------------------------
    // Subordinate and table models
    // ------------------------------------------------------------------------

    reg [15:0] sub_last_addr;
    reg [31:0] sub_last_wdata;
    integer    sub_writes = 0;
    reg        sub_is_write;

    always @(posedge clk_reg) begin
        bus_ack <= 1'b0;
        if (bus_rd || bus_wr) begin
            sub_is_write = bus_wr;
            repeat (3) @(posedge clk_reg);
            bus_ack   <= 1'b1;
            bus_rdata <= {16'hC0DE, bus_addr};
            if (sub_is_write) begin
                sub_last_addr  <= bus_addr;
                sub_last_wdata <= bus_wdata;
                sub_writes     = sub_writes + 1;
            end
        end
    end

    reg  [63:0] table_mem [0:2047];
    integer     table_ops = 0;

    always @(posedge clk_fab) begin
        tbl_ack <= 1'b0;
        if (tbl_req && !tbl_ack) begin
            repeat (4) @(posedge clk_fab);
            table_ops = table_ops + 1;
            case (tbl_op)
                2'd0: tbl_rdata <= table_mem[tbl_index];
                2'd1: table_mem[tbl_index] <= tbl_wdata;
                default: ;
            endcase
            tbl_ack <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    integer errors = 0;
    reg [31:0] value;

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

    task check_write;
        input [15:0] addr;
        input [31:0] data;
        begin
            qspi_write(addr, data);
            expect32({24'd0, last_status}, 32'hA5, "write status byte");
        end
    endtask

    task check_read;
        input [15:0] addr;
        input [31:0] want;
        input [8*40-1:0] what;
        begin
            qspi_read(addr, value);
            expect32({24'd0, last_status}, 32'hA7, "status byte");
            expect32(value, want, what);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    integer cut;
    reg [7:0]  write_status;
    reg [31:0] age_now;
    integer    accepted = 0;
    integer ticks;
    integer tick_count = 0;

    always @(posedge clk_fab)
        if (scrub_tick)
            tick_count = tick_count + 1;
    real    t_first, t_last;

    initial begin
        #100 por_n = 1'b1;
        #200 reg_rst_h = 1'b0;
        fab_rst_h = 1'b0;
        #200;

        // read-only, reset values and the unlisted hole
        check_read(16'h0000, 32'h50535701, "ID");
        check_read(16'h0004, 32'h0000001F, "STATUS");
        check_read(16'h0020, 32'h000000FF, "PORT_ENABLE reset");
        check_read(16'h0024, 32'h00000001, "SWITCH_CTRL reset");
        check_read(16'h0028, 32'd300,      "AGE_TIME reset");
        check_read(16'h000C, 32'h00000007, "ALARM_MASK reset");
        check_read(16'h0040, 32'h00000001, "SCRUB_CTRL reset");
        check_read(16'h0060, 32'h00000000, "unlisted address");
        check_write(16'h0000, 32'h12345678);
        check_read(16'h0000, 32'h50535701, "ID after write");

        // configuration
        check_write(16'h0020, 32'hFFFFFF5A);
        check_read(16'h0020, 32'h0000005A, "PORT_ENABLE");
        check_write(16'h0024, 32'h00000000);
        check_read(16'h0024, 32'h00000000, "SWITCH_CTRL");
        check_write(16'h0028, 32'h00000003);
        check_read(16'h0028, 32'h00000003, "AGE_TIME");
        check_write(16'h000C, 32'h00000005);
        check_read(16'h000C, 32'h00000005, "ALARM_MASK");
        repeat (4) @(posedge clk_fab);
        expect32({23'd0, cfg_learn_enable, cfg_port_enable}, 32'h05A, "fabric configuration");

        // alarm, write one to clear
        check_read(16'h0008, 32'h00000000, "ALARM idle");
        @(posedge clk_reg) mem_error <= 1'b1;
        @(posedge clk_reg) mem_error <= 1'b0;
        repeat (4) @(posedge clk_reg);
        check_read(16'h0008, 32'h00000001, "ALARM memory");
        expect32({29'd0, alarm_n}, 32'h6, "alarm_n memory");
        check_write(16'h0008, 32'h00000001);
        check_read(16'h0008, 32'h00000000, "ALARM cleared");
        expect32({29'd0, alarm_n}, 32'h7, "alarm_n cleared");
        sup_status[1] = 1'b0;
        repeat (6) @(posedge clk_reg);
        sup_status[1] = 1'b1;
        check_read(16'h0008, 32'h00000002, "ALARM reference");
        expect32({29'd0, alarm_n}, 32'h7, "alarm_n masked");
        check_write(16'h0008, 32'h00000002);
        failover_gray = 16'h0001;
        check_read(16'h0010, 32'h00000001, "FAILOVER_COUNT");
        check_read(16'h0008, 32'h00000002, "ALARM failover");
        check_write(16'h0008, 32'h00000007);

        // subordinate bus
        check_read(16'h1238, 32'hC0DE1238, "subordinate read");
        check_write(16'h0104, 32'hCAFEF00D);
        #400;
        expect32({16'd0, sub_last_addr}, 32'h0104, "subordinate write address");
        expect32(sub_last_wdata, 32'hCAFEF00D, "subordinate write data");

        // table access
        check_write(16'h0034, 32'h89ABCDEF);
        check_write(16'h0038, 32'h01234567);
        check_write(16'h0030, {19'd0, 11'd1234, 2'd1});
        #1000;
        check_read(16'h0030, {1'b0, 18'd0, 11'd1234, 2'd1}, "TABLE_CMD write done");
        expect32(table_mem[1234][31:0], 32'h89ABCDEF, "table write low");
        expect32(table_mem[1234][63:32], 32'h01234567, "table write high");
        table_mem[77] = 64'hFEDCBA98_76543210;
        check_write(16'h0030, {19'd0, 11'd77, 2'd0});
        #1000;
        check_read(16'h0034, 32'h76543210, "table read low");
        check_read(16'h0038, 32'hFEDCBA98, "table read high");
        expect32(table_ops, 2, "table operations issued");

        // every cut of a write is discarded and leaves the slave usable
        for (cut = 0; cut < 22; cut = cut + 1) begin
            qspi_xfer(8'h02, 16'h0020, 32'h000000C3, cut, sck_half);
            check_read(16'h0020, 32'h0000005A, "cut write discarded");
        end
        for (cut = 0; cut < 22; cut = cut + 1)
            qspi_xfer(8'h0B, 16'h0000, 32'd0, cut, sck_half);
        check_read(16'h0000, 32'h50535701, "read after cut reads");

        // chip select 20 ns and 5 ns after the last data bit keeps the write
        qspi_xfer(8'h02, 16'h0020, 32'h000000C3, 22, 20.0);
        check_read(16'h0020, 32'h000000C3, "write with late cut");
        qspi_xfer(8'h02, 16'h0020, 32'h0000003C, 22, 5.0);
        qspi_xfer(8'h0B, 16'h0020, 32'd0, 22, 20.0);
        expect32(last_rdata, 32'h0000003C, "write with 5 ns cut");

        // back to back writes with a short chip select gap
        check_write(16'h0020, 32'h00000011);
        check_write(16'h0020, 32'h00000022);
        check_read(16'h0020, 32'h00000022, "back to back writes");

        // scrub tick period and disable
        ticks = 0;
        @(posedge scrub_tick) t_first = $realtime;
        repeat (4) @(posedge scrub_tick);
        t_last = $realtime;
        if ((t_last - t_first) / 4.0 < 10900.0 || (t_last - t_first) / 4.0 > 10940.0) begin
            errors = errors + 1;
            $display("FAIL scrub tick period %0f ns", (t_last - t_first) / 4.0);
        end
        check_write(16'h0040, 32'h00000000);
        check_read(16'h0040, 32'h00000000, "SCRUB_CTRL");
        repeat (2) @(posedge clk_reg);
        ticks = tick_count;
        #30000;
        expect32(tick_count - ticks, 0, "scrub ticks while disabled");
        check_write(16'h0040, 32'h00000001);

        // age tick: AGE_TIME 3 quarters of the shortened prescale
        @(posedge age_tick) t_first = $realtime;
        @(posedge age_tick) t_last = $realtime;
        expect32((t_last - t_first) / 20.0, 300, "age tick period in register cycles");

        // access during a register-domain reset
        reg_rst_h = 1'b1;
        #100;
        qspi_read(16'h0000, value);
        expect32({24'd0, last_status}, 32'hA4, "status byte in reset, read");
        expect32(value, 32'd0, "read data in reset");
        qspi_write(16'h0020, 32'h00000099);
        expect32({24'd0, last_status[7:0] & 8'hF1}, 32'hA0, "status byte in reset, write");
        reg_rst_h = 1'b0;
        #100;
        check_read(16'h0020, 32'h00000022, "write refused in reset, configuration kept");
        // The reset ends at every offset around the address phase. A write
        // whose status byte says ready must be applied, any other must not.
        age_now = 32'd3;
        for (cut = 0; cut < 24; cut = cut + 1) begin
            reg_rst_h = 1'b1;
            #100;
            fork
                begin
                    #(80 + 20 * cut);
                    reg_rst_h = 1'b0;
                end
                begin
                    qspi_write(16'h0028, 32'd100 + cut);
                    write_status = last_status;
                end
            join
            if (write_status[0]) begin
                age_now  = 32'd100 + cut;
                accepted = accepted + 1;
            end
            #200;
            check_read(16'h0028, age_now, "write at the end of a reset");
        end
        $display("info: %0d of 24 writes around a reset end were accepted", accepted);
        if (accepted == 0 || accepted == 24) begin
            errors = errors + 1;
            $display("FAIL the reset sweep missed the boundary");
        end
        check_write(16'h0028, 32'd3);

        // fabric reset keeps the fabric configuration
        fab_rst_h = 1'b1;
        #200 fab_rst_h = 1'b0;
        repeat (4) @(posedge clk_fab);
        expect32({23'd0, cfg_learn_enable, cfg_port_enable}, 32'h022, "fabric configuration after reset");

        // table scrub passes, one of them during a fabric reset
        check_read(16'h0044, 32'd0, "SCRUB_PASSES reset");
        repeat (2) begin
            @(posedge clk_fab) tbl_scrub_pass <= 1'b1;
            @(posedge clk_fab) tbl_scrub_pass <= 1'b0;
            repeat (20) @(posedge clk_fab);
        end
        fab_rst_h = 1'b1;
        @(posedge clk_fab) tbl_scrub_pass <= 1'b1;
        @(posedge clk_fab) tbl_scrub_pass <= 1'b0;
        #200 fab_rst_h = 1'b0;
        #400;
        check_read(16'h0044, 32'd3, "SCRUB_PASSES");

        // a fabric reset between two scrub ticks neither adds nor drops one
        @(posedge scrub_tick) t_first = $realtime;
        #3000 fab_rst_h = 1'b1;
        #200 fab_rst_h = 1'b0;
        ticks = tick_count;
        repeat (2) @(posedge scrub_tick);
        t_last = $realtime;
        repeat (2) @(posedge clk_fab);
        if ((t_last - t_first) / 2.0 < 10900.0 || (t_last - t_first) / 2.0 > 10940.0) begin
            errors = errors + 1;
            $display("FAIL scrub tick period across a fabric reset %0f ns", (t_last - t_first) / 2.0);
        end
        expect32(tick_count - ticks, 2, "scrub ticks after a fabric reset");

        if (errors == 0)
            $display("PASS tb_regs");
        else
            $display("FAIL tb_regs: %0d errors", errors);
        $finish;
    end

    initial begin
        #5_000_000;
        $display("FAIL tb_regs: time-out");
        $finish;
    end

endmodule

`default_nettype wire
