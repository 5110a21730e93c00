// ============================================================================
// psw_stats.v  Statistics counters, pre-counters and block RAM accumulator
// ============================================================================
`default_nettype none

// Pre-counter sizing at the specification's full load. A pass of the scanner
// moves 128 values, each a four-phase handshake of about 3 register and 4
// fabric cycles, so under 200 ns, and a pass takes under 26 us. Two takes of
// one counter are at most a pass and a register clock stop of a forced
// failover (under 15 us) apart, 41 us. Event counters see at most 11.9 M
// events/s (egress drops of one port when all eight ports send to it), 488
// events in 41 us, and 10 bits hold 1,023. Byte counters see at most
// 125 MB/s, 5,125 bytes in 41 us plus one frame of 1,518 added at once, 6,643
// in all, and 14 bits hold 16,383 (131 us at line rate).

module psw_stats #(
    parameter EW = 10,
    parameter BW = 14
) (
    // fabric domain
    input  wire         clk_fab,
    input  wire [2:0]   fab_rst_n,
    input  wire [2:0]   fab_por_n,
    input  wire [127:0] stat_event,
    input  wire [87:0]  stat_rx_len,
    input  wire [87:0]  stat_tx_len,

    // register domain
    input  wire         clk_reg,
    input  wire [2:0]   reg_rst_n,
    input  wire [2:0]   por_reg_n,
    input  wire         scrub_step,

    input  wire         bus_rd,
    input  wire         bus_wr,
    input  wire [15:0]  bus_addr,
    output reg          bus_ack,
    output reg  [31:0]  bus_rdata,

    output reg          ecc_sec,
    output reg          ecc_ded
);

    // ========================================================================
    // Fabric domain
    // ========================================================================

    // ------------------------------------------------------------------------
    // Pre-counters
    // ------------------------------------------------------------------------

    // The pre-counters run free and are never taken or cleared, so they need
    // no load path. The register side keeps the value it saw last for each
    // one and adds the difference, modulo the pre-counter width. A flag per
    // counter marks events since the last take, so the scanner skips quiet
    // counters and the engine stays free for the host.
    wire [BW*128-1:0] pre_value;
    wire [127:0]      pre_some;
    wire [127:0]      scan_sel;
    wire [6:0]        scan_index;
    wire              scan_load;

    // Events are taken only while the fabric domain is out of reset, because
    // the pre-counters sit on power-on reset and must not take events from
    // logic that is held in reset. The gate is cleared by power-on, so it is
    // low at the first fabric clock edge whatever the reset copies hold, and
    // rises one cycle after the fabric reset ends, before any source can
    // raise its first event. Copy k loads reset copy k, so the gate keeps a
    // next state per copy. The power-on reset comes through the fabric
    // domain's own synchronizers.
    wire [2:0] take_q;
    wire       take = take_q[0];
    wire       pre_run;

    psw_tmr_reg #(.W(1)) u_take (
        .clk (clk_fab), .rst_n (fab_por_n), .d (fab_rst_n), .q (take_q));

    psw_vote3 #(.W(1)) u_vote_pre (
        .a (fab_por_n[0]), .b (fab_por_n[1]), .c (fab_por_n[2]), .y (pre_run));

    genvar i, k;
    generate
        for (i = 0; i < 128; i = i + 1) begin : g_pre
            localparam BYTES = (i % 16 == 1) || (i % 16 == 11);
            localparam PW    = BYTES ? BW : EW;

            wire [10:0]   len = (i % 16 == 1) ? stat_rx_len[(i / 16) * 11 +: 11]
                                              : stat_tx_len[(i / 16) * 11 +: 11];
            wire          event_taken = stat_event[i] && take;
            wire [PW-1:0] inc;

            if (BYTES) begin : g_bytes
                assign inc = event_taken ? {{(PW-11){1'b0}}, len} : {PW{1'b0}};
            end else begin : g_events
                assign inc = {{(PW-1){1'b0}}, event_taken};
            end

            reg  [PW-1:0] count;
            reg           some;

            // cleared by power-on only
            always @(posedge clk_fab or negedge pre_run)
                if (!pre_run) begin
                    count <= {PW{1'b0}};
                    some  <= 1'b0;
                end else begin
                    count <= count + inc;
                    some  <= event_taken || (some && !(scan_load && scan_sel[i]));
                end

            assign pre_value[BW*i +: BW] = {{(BW-PW){1'b0}}, count};
            assign pre_some[i] = some;
            assign scan_sel[i] = scan_index == i;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Scanner, four-phase handshake to the register domain
    // ------------------------------------------------------------------------

    // The held value is not reset, so a fabric reset in mid-handshake cannot
    // change it under the register side.
    reg  [6:0]    hold_index;
    reg  [BW-1:0] hold_value;
    wire          take_ack;
    wire          ack_s;

    // The flag under the index is registered, and the scanner looks at it one
    // cycle after the index settles. That keeps the 128-way flag select out of
    // the scanner's next state and costs one fabric cycle per counter. A
    // wrong registered flag only starts an addition of zero or leaves a
    // counter to the next pass, because the flag itself stays set.
    reg some_held;

    always @(posedge clk_fab)
        some_held <= pre_some[scan_index];

    // {look, index[6:0], req}
    wire [26:0] scan_q;
    wire [26:0] scan_d;
    wire [2:0]  load;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_scan
            wire       look  = scan_q[k*9 + 8];
            wire [6:0] index = scan_q[k*9 + 1 +: 7];
            wire       req   = scan_q[k*9];
            wire       ready = !req && !ack_s && look;
            wire       step  = (ready && !some_held) || (req && ack_s);

            assign load[k] = ready && some_held;
            assign scan_d[k*9 +: 9] = {!step, step ? index + 7'd1 : index,
                                       req ? !ack_s : load[k]};
        end
    endgenerate

    psw_tmr_reg #(.W(9), .SHARE(1)) u_scan (
        .clk (clk_fab), .rst_n (fab_rst_n), .d (scan_d), .q (scan_q));

    assign scan_index = scan_q[7:1];
    assign scan_load  = load[0];

    // AND-OR select, which maps to a flat tree instead of a wide shifter
    reg [BW-1:0] scan_value;
    integer      j;

    always @* begin
        scan_value = {BW{1'b0}};
        for (j = 0; j < 128; j = j + 1)
            scan_value = scan_value | (pre_value[BW*j +: BW] & {BW{scan_sel[j]}});
    end

    always @(posedge clk_fab)
        if (scan_load) begin
            hold_index <= scan_index;
            hold_value <= scan_value;
        end

    psw_sync #(.W(1)) u_ack_sync (
        .clk (clk_fab), .rst_n (1'b1), .d (take_ack), .q (ack_s));

    // ========================================================================
    // Register domain
    // ========================================================================

    wire reg_run, por_run;

    psw_vote3 #(.W(1)) u_vote_reg (
        .a (reg_rst_n[0]), .b (reg_rst_n[1]), .c (reg_rst_n[2]), .y (reg_run));
    psw_vote3 #(.W(1)) u_vote_por (
        .a (por_reg_n[0]), .b (por_reg_n[1]), .c (por_reg_n[2]), .y (por_run));

    wire req_s;

    psw_sync #(.W(1)) u_req_sync (
        .clk (clk_reg), .rst_n (1'b1), .d (scan_q[0]), .q (req_s));

    // The held index and value are registered here on every cycle, so their
    // crossing ends on a flop. They are held from before the request rises
    // until it is answered, and the copy has settled by the time the request
    // has passed its two flops.
    reg [6:0]    take_index;
    reg [BW-1:0] take_value;

    always @(posedge clk_reg) begin
        take_index <= hold_index;
        take_value <= hold_value;
    end

    // ------------------------------------------------------------------------
    // Engine
    // ------------------------------------------------------------------------

    // One operation at a time, read, decode, write. Nothing else reaches the
    // RAM between a scrub read and its write-back, so a scrub step never
    // undoes a newer write. An addition reads the last-seen word and the
    // total back to back, writes the new last-seen value while it decodes
    // the total and writes the total last, so a reset in between loses the
    // delta instead of counting it twice.
    localparam [1:0] OP_CLEAR = 2'd0,
                     OP_HOST  = 2'd1,
                     OP_ADD   = 2'd2,
                     OP_SCRUB = 2'd3;

    localparam [1:0] PH_IDLE   = 2'd0,
                     PH_READ   = 2'd1,
                     PH_DECODE = 2'd2,
                     PH_WRITE  = 2'd3;

    wire host_stat   = bus_addr[15:10] == 6'b000100;
    reg  host_pend;
    reg  scrub_pend;

    // {phase[1:0], op[1:0], total, ack}
    localparam SW = 6;

    wire [3*SW-1:0] eng_q;
    wire [3*SW-1:0] eng_d;

    // {clearing, clear_index[7:0]}, started by power-on reset only
    wire [26:0] clr_q;
    wire [26:0] clr_d;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_eng
            wire [1:0] phase    = eng_q[k*SW + 4 +: 2];
            wire [1:0] op       = eng_q[k*SW + 2 +: 2];
            wire       total    = eng_q[k*SW + 1];
            wire       ack      = eng_q[k*SW];
            wire       clearing = clr_q[k*9 + 8];
            wire [7:0] clr_idx  = clr_q[k*9 +: 8];
            reg  [1:0] phase_d, op_d;
            reg        total_d, ack_d;

            always @* begin
                phase_d = phase;
                op_d    = op;
                total_d = 1'b0;
                ack_d   = ack && req_s;

                case (phase)
                    PH_IDLE:
                        if (clearing)
                            op_d = OP_CLEAR;
                        else if (host_pend) begin
                            op_d    = OP_HOST;
                            phase_d = PH_READ;
                        end else if (req_s && !ack) begin
                            op_d    = OP_ADD;
                            ack_d   = 1'b1;
                            phase_d = PH_READ;
                        end else if (scrub_pend) begin
                            op_d    = OP_SCRUB;
                            phase_d = PH_READ;
                        end
                    PH_READ:   phase_d = PH_DECODE;
                    PH_DECODE: begin
                        phase_d = (op == OP_HOST) ? PH_IDLE :
                                  (op == OP_ADD && !total) ? PH_DECODE : PH_WRITE;
                        total_d = op == OP_ADD;
                    end
                    default:   phase_d = PH_IDLE;
                endcase
            end

            assign eng_d[k*SW +: SW] = {phase_d, op_d, total_d, ack_d};
            assign clr_d[k*9 +: 9]   = !(clearing && reg_run) ? {clearing, clr_idx} :
                                       {clr_idx != 8'd255, clr_idx + 8'd1};
        end
    endgenerate

    psw_tmr_reg #(.W(SW), .SHARE(1)) u_eng (
        .clk (clk_reg), .rst_n (reg_rst_n), .d (eng_d), .q (eng_q));

    psw_tmr_reg #(.W(9), .INIT(9'h100), .SHARE(1)) u_clear (
        .clk (clk_reg), .rst_n (por_reg_n), .d (clr_d), .q (clr_q));

    wire [1:0] phase     = eng_q[4 +: 2];
    wire [1:0] op        = eng_q[2 +: 2];
    wire       total     = eng_q[1];
    wire       clearing  = clr_q[8];
    wire [7:0] clr_idx   = clr_q[7:0];
    wire       start_add = (phase == PH_IDLE) && !clearing && !host_pend &&
                           req_s && !eng_q[0];

    assign take_ack = eng_q[0];

    // ------------------------------------------------------------------------
    // Counter RAM, (72,64) code
    // ------------------------------------------------------------------------

    // totals at 0 to 127, last-seen pre-counter values at 128 to 255
    reg         ram_we;
    reg  [7:0]  ram_waddr;
    reg  [71:0] ram_wdata;
    reg  [7:0]  ram_raddr;
    wire [71:0] ram_rdata;

    psw_ram_sdp #(.AW(8), .DW(72)) u_ram (
        .wclk (clk_reg), .we (ram_we), .waddr (ram_waddr), .wdata (ram_wdata),
        .rclk (clk_reg), .re (1'b1), .raddr (ram_raddr), .rdata (ram_rdata));

    wire [63:0] dec_data;
    wire        dec_sec, dec_ded;
    reg  [63:0] word;
    reg         word_sec, word_ded;
    wire [71:0] enc_code;
    reg  [63:0] new_word;

    psw_ecc_dec #(.DW(64)) u_dec (
        .code (ram_rdata), .data (dec_data), .sec (dec_sec), .ded (dec_ded));

    psw_ecc_enc #(.DW(64)) u_enc (.data (new_word), .code (enc_code));

    // ------------------------------------------------------------------------
    // Data path
    // ------------------------------------------------------------------------

    reg  [7:0]    op_addr;
    reg  [BW-1:0] op_value;
    reg  [BW-1:0] op_delta;
    reg  [7:0]    scrub_index;
    reg  [6:0]    latch_index;
    reg  [31:0]   latch_high;
    reg           latch_valid;

    wire [6:0]  host_index = bus_addr[9:3];
    wire        host_high  = bus_addr[2];

    // Difference to the last-seen value, modulo the pre-counter width. A
    // last-seen word with a double-bit error gives no delta, so the pre-
    // counter is taken up again from its present value.
    wire          op_bytes = (op_addr[3:0] == 4'd1) || (op_addr[3:0] == 4'd11);
    wire [BW-1:0] diff     = op_value - dec_data[BW-1:0];
    wire [BW-1:0] delta    = dec_ded  ? {BW{1'b0}} :
                             op_bytes ? diff : {{(BW-EW){1'b0}}, diff[EW-1:0]};


    always @* begin
        new_word = word;
        if (op == OP_ADD)
            new_word = total ? (word_ded ? 64'd0 : word) + {{(64-BW){1'b0}}, op_delta}
                             : {{(64-BW){1'b0}}, op_value};
        if (op == OP_CLEAR)
            new_word = 64'd0;
    end

    always @(posedge clk_reg or negedge por_run)
        if (!por_run) begin
            host_pend   <= 1'b0;
            scrub_pend  <= 1'b0;
            scrub_index <= 8'd0;
            latch_valid <= 1'b0;
            latch_index <= 7'd0;
            latch_high  <= 32'd0;
            bus_ack     <= 1'b0;
            bus_rdata   <= 32'd0;
            ram_we      <= 1'b0;
            ram_waddr   <= 8'd0;
            ram_wdata   <= 72'd0;
            ram_raddr   <= 8'd0;
            op_addr     <= 8'd0;
            op_value    <= {BW{1'b0}};
            op_delta    <= {BW{1'b0}};
            word        <= 64'd0;
            word_sec    <= 1'b0;
            word_ded    <= 1'b0;
            ecc_sec     <= 1'b0;
            ecc_ded     <= 1'b0;
        end else if (!reg_run) begin
            host_pend <= 1'b0;
            bus_ack   <= 1'b0;
            ram_we    <= 1'b0;
            ecc_sec   <= 1'b0;
            ecc_ded   <= 1'b0;
        end else begin
            bus_ack <= 1'b0;
            ram_we  <= 1'b0;
            ecc_sec <= 1'b0;
            ecc_ded <= 1'b0;

            // host requests: writes and addresses beyond the counters end here
            if ((bus_rd || bus_wr) && !(bus_rd && host_stat)) begin
                bus_ack   <= 1'b1;
                bus_rdata <= 32'd0;
            end
            if (bus_rd && host_stat) begin
                if (host_high && latch_valid && latch_index == host_index) begin
                    bus_ack   <= 1'b1;
                    bus_rdata <= latch_high;
                end else
                    host_pend <= 1'b1;
            end

            if (scrub_step)
                scrub_pend <= 1'b1;

            // operation start
            if (phase == PH_IDLE) begin
                if (clearing) begin
                    ram_we    <= 1'b1;
                    ram_waddr <= clr_idx;
                    ram_wdata <= 72'd0;
                end else if (host_pend)
                    ram_raddr <= {1'b0, host_index};
                else if (start_add) begin
                    ram_raddr <= {1'b1, take_index};
                    op_addr   <= {1'b0, take_index};
                    op_value  <= take_value;
                end else if (scrub_pend) begin
                    ram_raddr   <= scrub_index;
                    op_addr     <= scrub_index;
                    scrub_index <= scrub_index + 8'd1;
                    scrub_pend  <= 1'b0;
                end
            end

            // the total is read right behind the last-seen word
            if (phase == PH_READ && op == OP_ADD)
                ram_raddr <= op_addr;

            // read data appears one cycle after the address register
            if (phase == PH_DECODE) begin
                word     <= dec_data;
                word_sec <= dec_sec;
                word_ded <= dec_ded;
                ecc_sec  <= dec_sec;
                ecc_ded  <= dec_ded;
                if (op == OP_ADD && !total) begin
                    op_delta  <= delta;
                    ram_we    <= 1'b1;
                    ram_waddr <= {1'b1, op_addr[6:0]};
                    ram_wdata <= enc_code;
                end
                if (op == OP_HOST) begin
                    host_pend   <= 1'b0;
                    bus_ack     <= 1'b1;
                    bus_rdata   <= host_high ? dec_data[63:32] : dec_data[31:0];
                    if (!host_high) begin
                        latch_valid <= 1'b1;
                        latch_index <= host_index;
                        latch_high  <= dec_data[63:32];
                    end
                end
            end

            // A scrub step rewrites only a corrected word. A word with two
            // flipped bits keeps its check bits, so the error stays visible.
            if (phase == PH_WRITE) begin
                ram_we    <= (op == OP_ADD) || (op == OP_SCRUB && word_sec);
                ram_waddr <= op_addr;
                ram_wdata <= enc_code;
            end
        end

endmodule

`default_nettype wire
