// ============================================================================
// psw_mdio.v  MDIO master and power-up PHY set-up
// ============================================================================
`default_nettype none

module psw_mdio #(
    parameter RST_CYCLES  = 500000,
    parameter WAIT_CYCLES = 250000,
    parameter HALF_CYCLES = 11
) (
    input  wire        clk_reg,
    input  wire [2:0]  reg_rst_n,

    input  wire        bus_rd,
    input  wire        bus_wr,
    input  wire [15:0] bus_addr,
    input  wire [31:0] bus_wdata,
    output reg         bus_ack,
    output reg  [31:0] bus_rdata,

    output reg         mdc,
    output reg         mdio_o,
    output reg         mdio_oe,
    input  wire        mdio_i,
    output reg         phy_rst_n
);

    wire run;

    psw_vote3 #(.W(1)) u_vote (
        .a (reg_rst_n[0]), .b (reg_rst_n[1]), .c (reg_rst_n[2]), .y (run));

    wire mdio_s;

    psw_sync #(.W(1)) u_in_sync (.clk (clk_reg), .rst_n (1'b1), .d (mdio_i), .q (mdio_s));

    // ------------------------------------------------------------------------
    // Frame engine
    // ------------------------------------------------------------------------

    // MDC is high and low for HALF_CYCLES each (2.27 MHz, 440 ns, above the
    // 400 ns minimum of clause 22 with the references fast). The frame changes
    // MDIO after the falling edge and reads it just before the rising edge.
    reg        start;
    reg        start_read;
    reg [4:0]  start_phy, start_reg;
    reg [15:0] start_data;

    reg        active;
    reg        done;
    reg        is_read;
    reg [5:0]  bit_index;
    reg [4:0]  half_count;
    reg [63:0] shift;
    reg        turnaround;
    reg [15:0] read_shift;

    wire [63:0] frame = {32'hFFFFFFFF, 2'b01, start_read ? 2'b10 : 2'b01,
                         start_phy, start_reg, 2'b10, start_read ? 16'd0 : start_data};

    always @(posedge clk_reg or negedge run)
        if (!run) begin
            active     <= 1'b0;
            done       <= 1'b0;
            is_read    <= 1'b0;
            bit_index  <= 6'd0;
            half_count <= 5'd0;
            shift      <= 64'd0;
            turnaround <= 1'b1;
            read_shift <= 16'd0;
            mdc        <= 1'b0;
            mdio_o     <= 1'b1;
            mdio_oe    <= 1'b0;
        end else begin
            done <= 1'b0;
            if (start && !active) begin
                active     <= 1'b1;
                is_read    <= start_read;
                bit_index  <= 6'd0;
                half_count <= 5'd0;
                shift      <= frame;
                mdio_o     <= frame[63];
                mdio_oe    <= 1'b1;
            end else if (active) begin
                if (half_count >= HALF_CYCLES - 1) begin
                    half_count <= 5'd0;
                    mdc        <= !mdc;
                    if (!mdc) begin
                        if (is_read && bit_index == 6'd47)
                            turnaround <= mdio_s;
                        if (is_read && bit_index >= 6'd48)
                            read_shift <= {read_shift[14:0], mdio_s};
                    end else if (bit_index == 6'd63) begin
                        active  <= 1'b0;
                        done    <= 1'b1;
                        mdio_o  <= 1'b1;
                        mdio_oe <= 1'b0;
                    end else begin
                        // a read releases the line for the turnaround
                        bit_index <= bit_index + 6'd1;
                        shift     <= {shift[62:0], 1'b1};
                        mdio_o    <= shift[62];
                        mdio_oe   <= !(is_read && bit_index + 6'd1 >= 6'd46);
                    end
                end else
                    half_count <= half_count + 5'd1;
            end
        end

    // ------------------------------------------------------------------------
    // Power-up sequence, triplicated
    // ------------------------------------------------------------------------

    localparam [18:0] RST_LAST  = RST_CYCLES - 1;
    localparam [18:0] WAIT_LAST = WAIT_CYCLES - 1;

    // Compares with a constant are written out as logic, because the
    // synthesis maps a comparison to a carry chain of twice the cost.
    function at_least;
        input [18:0] value;
        input [18:0] limit;
        integer b;
        begin
            at_least = 1'b1;
            for (b = 0; b < 19; b = b + 1)
                at_least = limit[b] ? value[b] && at_least : value[b] || at_least;
        end
    endfunction

    localparam [1:0] P_RESET = 2'd0,
                     P_WAIT  = 2'd1,
                     P_SETUP = 2'd2,
                     P_DONE  = 2'd3;

    // {phase[1:0], phy[2:0], step[1:0], issued, timer[18:0]}
    localparam W = 27;

    wire [3*W-1:0] q;
    wire [3*W-1:0] d;
    wire [2:0]     issue;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_seq
            wire [1:0]  phase  = q[k*W + 25 +: 2];
            wire [2:0]  phy    = q[k*W + 22 +: 3];
            wire [1:0]  step   = q[k*W + 20 +: 2];
            wire        issued = q[k*W + 19];
            wire [18:0] timer  = q[k*W +: 19];
            reg  [W-1:0] n;

            assign issue[k] = phase == P_SETUP && !issued && !active;

            always @* begin
                n = {phase, phy, step, issued, timer + 19'd1};
                case (phase)
                    P_RESET:
                        if (at_least(timer, RST_LAST))
                            n = {P_WAIT, 3'd0, 2'd0, 1'b0, 19'd0};
                    P_WAIT:
                        if (at_least(timer, WAIT_LAST))
                            n = {P_SETUP, 3'd0, 2'd0, 1'b0, 19'd0};
                    P_SETUP: begin
                        n[18:0] = 19'd0;
                        if (issue[k])
                            n[19] = 1'b1;
                        else if (issued && done) begin
                            n[19]    = 1'b0;
                            n[21:20] = step + 2'd1;
                            if (step == 2'd3) begin
                                n[24:22] = phy + 3'd1;
                                if (phy == 3'd7)
                                    n[26:25] = P_DONE;
                            end
                        end
                    end
                    default:
                        n = {P_DONE, 3'd0, 2'd0, 1'b0, 19'd0};
                endcase
            end

            assign d[k*W +: W] = n;
        end
    endgenerate

    psw_tmr_reg #(.W(W), .SHARE(1)) u_seq (.clk (clk_reg), .rst_n (reg_rst_n), .d (d), .q (q));

    wire [1:0] phase = q[25 +: 2];
    wire [2:0] phy   = q[22 +: 3];
    wire [1:0] step  = q[20 +: 2];

    // ------------------------------------------------------------------------
    // Requests and registers
    // ------------------------------------------------------------------------

    localparam [15:0] A_CMD    = 16'h0050,
                      A_DATA   = 16'h0054,
                      A_STATUS = 16'h0058;

    // written to a PHY that does not answer: 10 and 100 Mb/s abilities with
    // selector 00001, and auto-negotiation enabled and restarted
    localparam [15:0] PHY_ADVERTISE = 16'h01E1,
                      PHY_CONTROL   = 16'h1340;

    reg [15:0] read_data;
    reg        answered;

    wire busy = active || start || phase != P_DONE;

    always @(posedge clk_reg or negedge run)
        if (!run) begin
            start      <= 1'b0;
            start_read <= 1'b0;
            start_phy  <= 5'd0;
            start_reg  <= 5'd0;
            start_data <= 16'd0;
            read_data  <= 16'd0;
            answered   <= 1'b0;
            phy_rst_n  <= 1'b0;
            bus_ack    <= 1'b0;
            bus_rdata  <= 32'd0;
        end else begin
            phy_rst_n <= phase != P_RESET;
            start     <= 1'b0;

            // pause advertisement off, then a restart of auto-negotiation.
            // Bit 0.15 is written 0 so that a PHY read while still in its
            // self-clearing reset is not reset again, which can return
            // register 4 to its default.
            if (issue[0]) begin
                start      <= 1'b1;
                start_read <= !step[0];
                start_phy  <= {2'b00, phy};
                start_reg  <= step[1] ? 5'd0 : 5'd4;
                start_data <= step[1] ? (answered ? (read_data | 16'h0200) & ~16'h8000 : PHY_CONTROL)
                                      : (answered ? read_data & ~16'h0C00 : PHY_ADVERTISE);
            end

            // A PHY that does not drive the turnaround low, or whose value is
            // all ones from the pull-up, is taken as silent, because writing
            // back that value would set reserved and reset bits.
            if (done && is_read) begin
                read_data <= read_shift;
                answered  <= !turnaround && !(&read_shift);
            end

            bus_ack <= bus_rd || bus_wr;
            if (bus_wr && bus_addr == A_CMD && !busy) begin
                start      <= 1'b1;
                start_read <= bus_wdata[30];
                start_phy  <= bus_wdata[25:21];
                start_reg  <= bus_wdata[20:16];
                start_data <= bus_wdata[15:0];
            end
            if (bus_rd)
                case (bus_addr)
                    A_CMD:    bus_rdata <= {busy, start_read, 4'd0, start_phy, start_reg, start_data};
                    A_DATA:   bus_rdata <= {16'd0, read_data};
                    A_STATUS: bus_rdata <= {31'd0, phase == P_DONE};
                    default:  bus_rdata <= 32'd0;
                endcase
        end

endmodule

`default_nettype wire
