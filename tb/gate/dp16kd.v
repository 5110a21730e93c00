// ============================================================================
// dp16kd.v  DP16KD block RAM model for the gate-level smoke test
// ============================================================================

`default_nettype none

module DP16KD (
    input  wire DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
    input  wire DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  wire ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
    input  wire ADA4, ADA3, ADA2, ADA1, ADA0,
    input  wire CEA, OCEA, CLKA, WEA, RSTA,
    input  wire CSA2, CSA1, CSA0,
    output wire DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
    output wire DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

    input  wire DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
    input  wire DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  wire ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
    input  wire ADB4, ADB3, ADB2, ADB1, ADB0,
    input  wire CEB, OCEB, CLKB, WEB, RSTB,
    input  wire CSB2, CSB1, CSB0,
    output wire DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
    output wire DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    parameter DATA_WIDTH_A        = 18;
    parameter DATA_WIDTH_B        = 18;
    parameter REGMODE_A           = "NOREG";
    parameter REGMODE_B           = "NOREG";
    parameter RESETMODE           = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A          = "0b000";
    parameter CSDECODE_B          = "0b000";
    parameter WRITEMODE_A         = "NORMAL";
    parameter WRITEMODE_B         = "NORMAL";
    parameter GSR                 = "ENABLED";
    parameter CLKAMUX             = "CLKA";
    parameter CLKBMUX             = "CLKB";
    parameter CEAMUX              = "CEA";
    parameter CEBMUX              = "CEB";
    parameter WEAMUX              = "WEA";
    parameter WEBMUX              = "WEB";
    parameter RSTAMUX             = "RSTA";
    parameter RSTBMUX             = "RSTB";
    parameter OCEAMUX             = "OCEA";
    parameter OCEBMUX             = "OCEB";

    // initial contents: 16 words of 18 bits in every 320-bit row
    parameter [319:0] INITVAL_00 = 320'd0, INITVAL_01 = 320'd0, INITVAL_02 = 320'd0, INITVAL_03 = 320'd0;
    parameter [319:0] INITVAL_04 = 320'd0, INITVAL_05 = 320'd0, INITVAL_06 = 320'd0, INITVAL_07 = 320'd0;
    parameter [319:0] INITVAL_08 = 320'd0, INITVAL_09 = 320'd0, INITVAL_0A = 320'd0, INITVAL_0B = 320'd0;
    parameter [319:0] INITVAL_0C = 320'd0, INITVAL_0D = 320'd0, INITVAL_0E = 320'd0, INITVAL_0F = 320'd0;
    parameter [319:0] INITVAL_10 = 320'd0, INITVAL_11 = 320'd0, INITVAL_12 = 320'd0, INITVAL_13 = 320'd0;
    parameter [319:0] INITVAL_14 = 320'd0, INITVAL_15 = 320'd0, INITVAL_16 = 320'd0, INITVAL_17 = 320'd0;
    parameter [319:0] INITVAL_18 = 320'd0, INITVAL_19 = 320'd0, INITVAL_1A = 320'd0, INITVAL_1B = 320'd0;
    parameter [319:0] INITVAL_1C = 320'd0, INITVAL_1D = 320'd0, INITVAL_1E = 320'd0, INITVAL_1F = 320'd0;
    parameter [319:0] INITVAL_20 = 320'd0, INITVAL_21 = 320'd0, INITVAL_22 = 320'd0, INITVAL_23 = 320'd0;
    parameter [319:0] INITVAL_24 = 320'd0, INITVAL_25 = 320'd0, INITVAL_26 = 320'd0, INITVAL_27 = 320'd0;
    parameter [319:0] INITVAL_28 = 320'd0, INITVAL_29 = 320'd0, INITVAL_2A = 320'd0, INITVAL_2B = 320'd0;
    parameter [319:0] INITVAL_2C = 320'd0, INITVAL_2D = 320'd0, INITVAL_2E = 320'd0, INITVAL_2F = 320'd0;
    parameter [319:0] INITVAL_30 = 320'd0, INITVAL_31 = 320'd0, INITVAL_32 = 320'd0, INITVAL_33 = 320'd0;
    parameter [319:0] INITVAL_34 = 320'd0, INITVAL_35 = 320'd0, INITVAL_36 = 320'd0, INITVAL_37 = 320'd0;
    parameter [319:0] INITVAL_38 = 320'd0, INITVAL_39 = 320'd0, INITVAL_3A = 320'd0, INITVAL_3B = 320'd0;
    parameter [319:0] INITVAL_3C = 320'd0, INITVAL_3D = 320'd0, INITVAL_3E = 320'd0, INITVAL_3F = 320'd0;

    // ------------------------------------------------------------------------
    // Supported settings
    // ------------------------------------------------------------------------

    // Yosys ships DP16KD as a black box. The model covers what its block RAM
    // mapping writes and stops on any other setting, so that an unmodelled
    // mode cannot pass.

    localparam WIDE = DATA_WIDTH_A == 36;
    localparam WIDTH_OK = WIDE ? (DATA_WIDTH_B == 36) :
                          (DATA_WIDTH_A == DATA_WIDTH_B &&
                           (DATA_WIDTH_A == 1 || DATA_WIDTH_A == 2 || DATA_WIDTH_A == 4 ||
                            DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18));
    localparam MODE_OK = REGMODE_A == "NOREG" && REGMODE_B == "NOREG" &&
                         CSDECODE_A == "0b000" && CSDECODE_B == "0b000" &&
                         CEAMUX == "CEA" && CEBMUX == "CEB" && WEAMUX == "WEA" && WEBMUX == "WEB" &&
                         RSTAMUX == "RSTA" && RSTBMUX == "RSTB" &&
                         (RESETMODE == "SYNC" || RESETMODE == "ASYNC") &&
                         (CLKAMUX == "CLKA" || CLKAMUX == "INV") &&
                         (CLKBMUX == "CLKB" || CLKBMUX == "INV");

    initial
        if (!WIDTH_OK || !MODE_OK) begin
            $display("ERROR: %m: DP16KD setting not modelled (widths %0d and %0d)",
                     DATA_WIDTH_A, DATA_WIDTH_B);
            $stop;
        end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    // 1,024 rows of 18 bits. A 9-bit word is one half of a row, a 4-, 2- or
    // 1-bit word a slice of the row's 16 data bits, and a 36-bit word two
    // neighbouring rows.
    reg [17:0] row [0:1023];

    wire [319:0] init_rows [0:63];
    assign init_rows[8'h00] = INITVAL_00; assign init_rows[8'h01] = INITVAL_01;
    assign init_rows[8'h02] = INITVAL_02; assign init_rows[8'h03] = INITVAL_03;
    assign init_rows[8'h04] = INITVAL_04; assign init_rows[8'h05] = INITVAL_05;
    assign init_rows[8'h06] = INITVAL_06; assign init_rows[8'h07] = INITVAL_07;
    assign init_rows[8'h08] = INITVAL_08; assign init_rows[8'h09] = INITVAL_09;
    assign init_rows[8'h0A] = INITVAL_0A; assign init_rows[8'h0B] = INITVAL_0B;
    assign init_rows[8'h0C] = INITVAL_0C; assign init_rows[8'h0D] = INITVAL_0D;
    assign init_rows[8'h0E] = INITVAL_0E; assign init_rows[8'h0F] = INITVAL_0F;
    assign init_rows[8'h10] = INITVAL_10; assign init_rows[8'h11] = INITVAL_11;
    assign init_rows[8'h12] = INITVAL_12; assign init_rows[8'h13] = INITVAL_13;
    assign init_rows[8'h14] = INITVAL_14; assign init_rows[8'h15] = INITVAL_15;
    assign init_rows[8'h16] = INITVAL_16; assign init_rows[8'h17] = INITVAL_17;
    assign init_rows[8'h18] = INITVAL_18; assign init_rows[8'h19] = INITVAL_19;
    assign init_rows[8'h1A] = INITVAL_1A; assign init_rows[8'h1B] = INITVAL_1B;
    assign init_rows[8'h1C] = INITVAL_1C; assign init_rows[8'h1D] = INITVAL_1D;
    assign init_rows[8'h1E] = INITVAL_1E; assign init_rows[8'h1F] = INITVAL_1F;
    assign init_rows[8'h20] = INITVAL_20; assign init_rows[8'h21] = INITVAL_21;
    assign init_rows[8'h22] = INITVAL_22; assign init_rows[8'h23] = INITVAL_23;
    assign init_rows[8'h24] = INITVAL_24; assign init_rows[8'h25] = INITVAL_25;
    assign init_rows[8'h26] = INITVAL_26; assign init_rows[8'h27] = INITVAL_27;
    assign init_rows[8'h28] = INITVAL_28; assign init_rows[8'h29] = INITVAL_29;
    assign init_rows[8'h2A] = INITVAL_2A; assign init_rows[8'h2B] = INITVAL_2B;
    assign init_rows[8'h2C] = INITVAL_2C; assign init_rows[8'h2D] = INITVAL_2D;
    assign init_rows[8'h2E] = INITVAL_2E; assign init_rows[8'h2F] = INITVAL_2F;
    assign init_rows[8'h30] = INITVAL_30; assign init_rows[8'h31] = INITVAL_31;
    assign init_rows[8'h32] = INITVAL_32; assign init_rows[8'h33] = INITVAL_33;
    assign init_rows[8'h34] = INITVAL_34; assign init_rows[8'h35] = INITVAL_35;
    assign init_rows[8'h36] = INITVAL_36; assign init_rows[8'h37] = INITVAL_37;
    assign init_rows[8'h38] = INITVAL_38; assign init_rows[8'h39] = INITVAL_39;
    assign init_rows[8'h3A] = INITVAL_3A; assign init_rows[8'h3B] = INITVAL_3B;
    assign init_rows[8'h3C] = INITVAL_3C; assign init_rows[8'h3D] = INITVAL_3D;
    assign init_rows[8'h3E] = INITVAL_3E; assign init_rows[8'h3F] = INITVAL_3F;

    // each 320-bit row holds 16 words of 18 bits at a pitch of 20
    integer init_index;
    initial
        for (init_index = 0; init_index < 1024; init_index = init_index + 1)
            row[init_index] = init_rows[init_index / 16][(init_index % 16) * 20 +: 18];

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    wire [13:0] addr_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
                          ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] addr_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
                          ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [17:0] din_a  = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                          DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] din_b  = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                          DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

    wire clock_a = (CLKAMUX == "INV") ? !CLKA : CLKA;
    wire clock_b = (CLKBMUX == "INV") ? !CLKB : CLKB;

    reg [17:0] dout_a = 18'd0;
    reg [17:0] dout_b = 18'd0;

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
            DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = dout_a;
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
            DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dout_b;

    // row, bit position and write mask of one port's word
    function [9:0] row_of(input [13:0] addr, input integer width);
        case (width)
            1:       row_of = addr[13:4];
            2:       row_of = addr[13:4];
            4:       row_of = addr[13:4];
            9:       row_of = addr[13:4];
            18:      row_of = addr[13:4];
            default: row_of = {addr[13:5], 1'b0};
        endcase
    endfunction

    function [17:0] lane_of(input [13:0] addr, input integer width);
        case (width)
            1:       lane_of = 18'h1 << addr[3:0];
            2:       lane_of = 18'h3 << {addr[3:1], 1'b0};
            4:       lane_of = 18'hF << {addr[3:2], 2'b0};
            9:       lane_of = addr[3] ? 18'h3FE00 : 18'h001FF;
            default: lane_of = {{9{addr[1]}}, {9{addr[0]}}};
        endcase
    endfunction

    function [4:0] shift_of(input [13:0] addr, input integer width);
        case (width)
            1:       shift_of = {1'b0, addr[3:0]};
            2:       shift_of = {1'b0, addr[3:1], 1'b0};
            4:       shift_of = {1'b0, addr[3:2], 2'b0};
            9:       shift_of = addr[3] ? 5'd9 : 5'd0;
            default: shift_of = 5'd0;
        endcase
    endfunction

    // 36-bit mode: port A writes rows 2n (DIA) and 2n+1 (DIB) with byte
    // enables on ADA[3:0], port B reads them onto DOA and DOB
    wire [9:0]  wide_row = {addr_a[13:5], 1'b0};
    wire [35:0] wide_mask = {{9{ADA3}}, {9{ADA2}}, {9{ADA1}}, {9{ADA0}}};

    // port A
    wire [9:0]  a_row   = row_of(addr_a, DATA_WIDTH_A);
    wire [17:0] a_lane  = (DATA_WIDTH_A == 18) ? lane_of(addr_a, 18) : lane_of(addr_a, DATA_WIDTH_A);
    wire [4:0]  a_shift = shift_of(addr_a, DATA_WIDTH_A);
    wire [17:0] a_write = (DATA_WIDTH_A == 18) ? din_a : (din_a << a_shift);
    wire [17:0] a_old   = row[a_row];
    wire [17:0] a_new   = (a_old & ~a_lane) | (a_write & a_lane);

    // port B
    wire [9:0]  b_row   = WIDE ? {addr_b[13:5], 1'b0} : row_of(addr_b, DATA_WIDTH_B);
    wire [17:0] b_lane  = lane_of(addr_b, DATA_WIDTH_B);
    wire [4:0]  b_shift = shift_of(addr_b, DATA_WIDTH_B);
    wire [17:0] b_write = (DATA_WIDTH_B == 18) ? din_b : (din_b << b_shift);
    wire [17:0] b_old   = row[b_row];
    wire [17:0] b_new   = (b_old & ~b_lane) | (b_write & b_lane);

    function [17:0] word_of(input [17:0] value, input [4:0] shift, input integer width);
        case (width)
            1:       word_of = {17'd0, value[shift]};
            2:       word_of = {16'd0, value[shift +: 2]};
            4:       word_of = {14'd0, value[shift +: 4]};
            9:       word_of = {9'd0, value[shift +: 9]};
            default: word_of = value;
        endcase
    endfunction

    generate
        if (WIDE) begin : g_wide
            always @(posedge clock_a)
                if (CEA && WEA) begin
                    row[wide_row]     <= (row[wide_row] & ~wide_mask[17:0]) | (din_a & wide_mask[17:0]);
                    row[wide_row + 1] <= (row[wide_row + 1] & ~wide_mask[35:18]) | (din_b & wide_mask[35:18]);
                end

            if (RESETMODE == "ASYNC") begin : g_async
                always @(posedge clock_b or posedge RSTB)
                    if (RSTB)
                        {dout_b, dout_a} <= 36'd0;
                    else if (CEB)
                        {dout_b, dout_a} <= {row[b_row + 1], row[b_row]};
            end else begin : g_sync
                always @(posedge clock_b)
                    if (RSTB)
                        {dout_b, dout_a} <= 36'd0;
                    else if (CEB)
                        {dout_b, dout_a} <= {row[b_row + 1], row[b_row]};
            end
        end else begin : g_dual
            // port A: write, then the read value by the write mode
            always @(posedge clock_a) begin
                if (CEA && WEA)
                    row[a_row] <= a_new;
                if (RSTA && RESETMODE == "SYNC")
                    dout_a <= 18'd0;
                else if (CEA && (!WEA || WRITEMODE_A == "READBEFOREWRITE"))
                    dout_a <= word_of(a_old, a_shift, DATA_WIDTH_A);
                else if (CEA && WRITEMODE_A == "WRITETHROUGH")
                    dout_a <= word_of(a_new, a_shift, DATA_WIDTH_A);
            end

            always @(posedge clock_b) begin
                if (CEB && WEB)
                    row[b_row] <= b_new;
                if (RSTB && RESETMODE == "SYNC")
                    dout_b <= 18'd0;
                else if (CEB && (!WEB || WRITEMODE_B == "READBEFOREWRITE"))
                    dout_b <= word_of(b_old, b_shift, DATA_WIDTH_B);
                else if (CEB && WRITEMODE_B == "WRITETHROUGH")
                    dout_b <= word_of(b_new, b_shift, DATA_WIDTH_B);
            end

            if (RESETMODE == "ASYNC") begin : g_async
                always @(posedge RSTA) dout_a <= 18'd0;
                always @(posedge RSTB) dout_b <= 18'd0;
            end
        end
    endgenerate

endmodule

`default_nettype wire
