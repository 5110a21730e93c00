// ============================================================================
// psw_mac_rx.v  MAC receive: framing, checks, receive FIFO words
// ============================================================================
`default_nettype none

module psw_mac_rx (
    input  wire        clk,
    input  wire [2:0]  rst_n,

    input  wire [7:0]  rx_d,
    input  wire        rx_ctl_r,
    input  wire        rx_ctl_f,
    output reg         rx_alive,

    output wire        fifo_valid,
    output wire [27:0] fifo_data,
    input  wire        fifo_ready,
    input  wire        fifo_run
);

    // the state and codes that the data path reads, as in psw_mac_rx_step
    localparam [1:0] S_DATA = 2'd3;

    localparam [2:0] ST_GOOD     = 3'd0,
                     ST_OVERFLOW = 3'd5;

    localparam [31:0] RESIDUE = 32'hDEBB20E3;

    wire rst_v;

    psw_vote3 #(.W(1)) u_rst (.a(rst_n[0]), .b(rst_n[1]), .c(rst_n[2]), .y(rst_v));

    // ========================================================================
    // Input register and alive flag
    // ========================================================================

    // The byte compares are registered with the byte, so that the framing
    // and the reserved address match start from flops.
    reg [7:0] data;
    reg       dv, er, sfd, pre;
    reg [5:0] da_byte_ok;
    reg [3:0] alive_count;

    always @(posedge clk or negedge rst_v)
        if (!rst_v) begin
            data        <= 8'd0;
            dv          <= 1'b0;
            er          <= 1'b0;
            sfd         <= 1'b0;
            pre         <= 1'b0;
            da_byte_ok  <= 6'd0;
            alive_count <= 4'd0;
            rx_alive    <= 1'b0;
        end else begin
            data        <= rx_d;
            dv          <= rx_ctl_r;
            er          <= rx_ctl_r ^ rx_ctl_f;
            sfd         <= rx_d == 8'hD5;
            pre         <= rx_d == 8'h55;
            da_byte_ok  <= {rx_d[7:4] == 4'h0, rx_d == 8'h00, rx_d == 8'h00,
                            rx_d == 8'hC2, rx_d == 8'h80, rx_d == 8'h01};
            alive_count <= alive_count + 4'd1;
            if (alive_count == 4'd15)
                rx_alive <= !rx_alive;
        end

    // ========================================================================
    // Triplicated control
    // ========================================================================
    // {overflow_full, overflow_any, armed, closing, long, state, length, held,
    //  reserved, phy, overflow, end_pending, end_code, end_count,
    //  overflow_words}

    localparam SW = 33;

    wire [3*SW-1:0] ctl_q, ctl_d;
    wire            want_word0, start0, to_end0;
    wire [1:0]      state0       = ctl_q[27:26];
    wire [1:0]      held0        = ctl_q[14:13];
    wire            end_pending0 = ctl_q[9];
    wire [2:0]      end_code0    = ctl_q[8:6];
    wire [1:0]      end_count0   = ctl_q[5:4];
    wire            ovf_words0   = ctl_q[31];

    psw_tmr_reg #(.W(SW), .SHARE(1)) u_ctl (.clk(clk), .rst_n(rst_n), .d(ctl_d), .q(ctl_q));

    reg crc_ok;

    // The next state keeps its own hierarchy, so that synthesis maps it to
    // its own least depth, as in the transmit MAC.
    wire [SW-1:0] step_d;

    (* keep_hierarchy *)
    psw_mac_rx_step u_step (
        .q          (ctl_q[SW-1:0]),
        .dv         (dv),
        .er         (er),
        .sfd        (sfd),
        .pre        (pre),
        .da_byte_ok (da_byte_ok),
        .crc_ok     (crc_ok),
        .fifo_ready (fifo_ready),
        .fifo_run   (fifo_run),
        .d          (step_d),
        .want_word  (want_word0),
        .start      (start0),
        .to_end     (to_end0));

    assign ctl_d = {3{step_d}};

    // ========================================================================
    // Data path
    // ========================================================================

    reg  [31:0] crc;
    wire [31:0] crc_next;
    reg  [23:0] word;
    reg  [23:0] end_data;

    psw_crc32 u_crc (.crc(crc), .data(data), .next(crc_next));

    always @(posedge clk) begin
        if (start0)
            crc <= 32'hFFFFFFFF;
        else if (state0 == S_DATA && dv)
            crc <= crc_next;
        crc_ok <= crc == RESIDUE;

        if (state0 == S_DATA && dv)
            case (held0)
                2'd0:    word[7:0]   <= data;
                2'd1:    word[15:8]  <= data;
                2'd2:    word[23:16] <= data;
                default: word        <= {16'd0, data};
            endcase

        if (to_end0)
            end_data <= word;
    end

    // FIFO word: {status_flag, eof, count, byte2, byte1, byte0}. A status
    // word has a count of 1, so its bytes 1 and 2 are left as they come.
    wire        status   = end_pending0 ? end_code0 != ST_GOOD : ovf_words0;
    wire [2:0]  out_code = end_pending0 ? end_code0 : ST_OVERFLOW;
    wire [15:0] upper    = end_pending0 ? end_data[23:8] : word[23:8];
    wire [7:0]  lower    = end_pending0 ? end_data[7:0] : word[7:0];

    // a data word offered while an end word is pending is refused here
    assign fifo_valid = end_pending0 || ovf_words0 || want_word0;
    assign fifo_data  = status       ? {2'b11, 2'd1, upper, 5'd0, out_code} :
                        end_pending0 ? {2'b01, end_count0, upper, lower} :
                                       {2'b00, 2'd3, upper, lower};

endmodule

// The kept helper below belongs to this MAC alone and stays in its file.
/* verilator lint_off DECLFILENAME */

// ============================================================================
// Next state of the receive control
// ============================================================================

module psw_mac_rx_step (
    input  wire [32:0] q,
    input  wire        dv,
    input  wire        er,
    input  wire        sfd,
    input  wire        pre,
    input  wire [5:0]  da_byte_ok,
    input  wire        crc_ok,
    input  wire        fifo_ready,
    input  wire        fifo_run,
    output wire [32:0] d,
    output wire        want_word,
    output reg         start,
    output wire        to_end
);

    localparam [1:0] S_WAIT = 2'd0,     // frame in progress, wait for idle
                     S_IDLE = 2'd1,
                     S_PRE  = 2'd2,
                     S_DATA = 2'd3;

    localparam [10:0] MIN_LEN = 11'd64,
                      MAX_LEN = 11'd1518;

    localparam [2:0] ST_GOOD     = 3'd0,
                     ST_CRC      = 3'd1,
                     ST_RUNT     = 3'd2,
                     ST_OVERSIZE = 3'd3,
                     ST_RESERVED = 3'd4,
                     ST_OVERFLOW = 3'd5,
                     ST_PHY      = 3'd6;


    wire        ovf_full    = q[32];
    wire        ovf_any     = q[31];
    wire        armed       = q[30];
    wire        closing     = q[29];
    wire        long        = q[28];
    wire [1:0]  state       = q[27:26];
    wire [10:0] length      = q[25:15];
    wire [1:0]  held        = q[14:13];
    wire        reserved    = q[12];
    wire        phy         = q[11];
    wire        overflow    = q[10];
    wire        end_pending = q[9];
    wire [2:0]  end_code    = q[8:6];
    wire [1:0]  end_count   = q[5:4];
    wire [3:0]  ovf_words   = q[3:0];

    // pending end words go first
    wire pend       = end_pending || ovf_any;
    wire pend_write = pend && fifo_ready;

    // A fourth byte pushes out the full held word. Armed is that
    // condition without the byte, set a cycle ahead, so that the FIFO
    // write decision starts one LUT behind the voter.
    assign want_word = armed && dv;
    wire word_write = want_word && !pend && fifo_ready;

    // reserved range 01-80-C2-00-00-0x, one byte per count
    wire da_match = length[10:3] != 8'd0 || length[2:1] == 2'b11 ||
                    da_byte_ok[length[2:0]];

    // The minimum is a power of two, so "shorter" is a test of the
    // upper length bits. As a compare it becomes a carry chain.
    wire runt = (length & ~(MIN_LEN - 11'd1)) == 11'd0;

    // The end word is decided in the cycle after the last byte, when
    // the CRC compare has been registered. A frame that ends while an
    // older end word still waits has had every data word refused, so
    // it becomes one more overflow word.
    wire [2:0] code =
        overflow          ? ST_OVERFLOW :
        phy               ? ST_PHY      :
        runt              ? ST_RUNT     :
        long              ? ST_OVERSIZE :
        !crc_ok           ? ST_CRC      :
        reserved          ? ST_RESERVED : ST_GOOD;

    assign to_end = closing && !overflow && !pend;

    reg [1:0]  state_d;
    reg [10:0] length_d;
    reg [1:0]  held_d;
    reg        reserved_d, phy_d, overflow_d, closing_d, long_d;

    always @* begin
        state_d    = state;
        length_d   = length;
        held_d     = held;
        reserved_d = reserved;
        phy_d      = phy;
        overflow_d = overflow;
        closing_d  = 1'b0;
        long_d     = long;
        start      = 1'b0;

        case (state)
            S_WAIT:
                if (!dv)
                    state_d = S_IDLE;

            S_IDLE: begin
                phy_d = dv && er;
                if (dv) begin
                    if (sfd) begin
                        state_d = S_DATA;
                        start   = 1'b1;
                    end else if (pre)
                        state_d = S_PRE;
                    else
                        state_d = S_WAIT;
                end
            end

            S_PRE:
                if (!dv)
                    state_d = S_IDLE;
                else begin
                    phy_d = phy || er;
                    if (sfd) begin
                        state_d = S_DATA;
                        start   = 1'b1;
                    end else if (!pre)
                        state_d = S_WAIT;
                end

            default:
                if (!dv) begin
                    state_d   = S_IDLE;
                    closing_d = 1'b1;
                end else begin
                    length_d   = length + {10'd0, !long};
                    long_d     = long || length == MAX_LEN;
                    held_d     = (held == 2'd3) ? 2'd1 : held + 2'd1;
                    reserved_d = reserved && da_match;
                    phy_d      = phy || er;
                    overflow_d = overflow || (want_word && !word_write);
                end
        endcase

        // the FIFO went down: the rest of the frame is dropped unseen
        if (state == S_DATA && !fifo_run) begin
            state_d   = S_WAIT;
            closing_d = 1'b0;
        end

        if (start) begin
            length_d   = 11'd0;
            held_d     = 2'd0;
            reserved_d = 1'b1;
            overflow_d = 1'b0;
            long_d     = 1'b0;
        end
    end

    // The FIFO restarted or its other side is in reset: whatever is
    // pending belongs to words that were discarded.
    wire       end_pending_d = fifo_run && ((end_pending && !pend_write) || to_end);
    wire [2:0] end_code_d    = to_end ? code : end_code;
    wire [1:0] end_count_d   = to_end ? held : end_count;
    // The overflow count keeps "above zero" and "at 15" as flags of
    // its own. Its next value is formed for both values of the FIFO's
    // ready, which arrives late, and ready only selects. Grow and
    // drain come straight from state, so a step is two selects deep.
    // The steps are logic, not adders, which would become carry
    // chains.
    wire       grow        = (overflow || pend) && !ovf_full;
    wire       ovf_inc     = closing && grow;
    wire       drain       = ovf_any && !end_pending;
    wire [3:0] words_up    = {ovf_words[3] ^ (&ovf_words[2:0]),
                              ovf_words[2] ^ (&ovf_words[1:0]),
                              ovf_words[1] ^ ovf_words[0], !ovf_words[0]};
    wire [3:0] words_down  = {ovf_words[3] ^ !(|ovf_words[2:0]),
                              ovf_words[2] ^ !(|ovf_words[1:0]),
                              ovf_words[1] ^ !ovf_words[0], !ovf_words[0]};
    wire [3:0] words_hold  = drain ? ovf_words : words_up;
    wire [3:0] words_fall  = drain ? words_down : ovf_words;
    wire       at_14       = ovf_words == 4'd14;

    wire [3:0] words_idle  = ovf_inc ? words_up : ovf_words;
    wire [3:0] words_ready = ovf_inc ? words_hold : words_fall;
    wire       any_idle    = ovf_inc || ovf_any;
    wire       any_ready   = ovf_inc || (drain ? ovf_words[3:1] != 3'd0 : ovf_any);
    wire       full_idle   = ovf_inc ? at_14 : ovf_full;
    wire       full_ready  = ovf_inc ? (drain ? ovf_full : at_14) : !drain && ovf_full;

    wire [3:0] ovf_words_d = !fifo_run ? 4'd0 : fifo_ready ? words_ready : words_idle;
    wire       ovf_any_d   = fifo_run && (fifo_ready ? any_ready : any_idle);
    wire       ovf_full_d  = fifo_run && (fifo_ready ? full_ready : full_idle);

    // armed_d is state_d == S_DATA && held_d == 3 && !overflow_d &&
    // !long_d, written out from the present state to keep it shallow
    wire armed_d = state == S_DATA && dv && fifo_run && held == 2'd2 && !overflow &&
                   !long && length != MAX_LEN;

    assign d = {ovf_full_d, ovf_any_d, armed_d, closing_d, long_d,
                                state_d, length_d, held_d, reserved_d, phy_d,
                                overflow_d, end_pending_d, end_code_d, end_count_d,
                                ovf_words_d};

endmodule

/* verilator lint_on DECLFILENAME */

`default_nettype wire
