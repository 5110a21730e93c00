// ============================================================================
// psw_mac_tx.v  MAC transmit: preamble, frame bytes, abort, gap
// ============================================================================
`default_nettype none

module psw_mac_tx (
    input  wire        clk,
    input  wire [2:0]  rst_n,
    input  wire [2:0]  report_rst_n,

    input  wire        fifo_valid,
    input  wire [27:0] fifo_data,
    input  wire        fifo_bad,
    output wire        fifo_pop,
    input  wire        fifo_run,
    input  wire [9:0]  fifo_fill,
    input  wire        fifo_mark,

    output reg  [7:0]  tx_d,
    output reg         tx_ctl_r,
    output reg         tx_ctl_f,

    output wire [2:0]  report_toggle,
    output reg  [12:0] report
);

    localparam [31:0] RESIDUE = 32'hDEBB20E3;

    localparam [2:0] P_IDLE   = 3'd0,
                     P_PRE    = 3'd1,
                     P_SFD    = 3'd2,
                     P_BYTE   = 3'd3,
                     P_FILLER = 3'd4;

    wire rst_v;

    psw_vote3 #(.W(1)) u_rst (.a(rst_n[0]), .b(rst_n[1]), .c(rst_n[2]), .y(rst_v));

    // ========================================================================
    // Word buffer
    // ========================================================================
    // Two words (current and next) are fetched ahead of the bytes. Nothing is
    // fetched past an end word, which leaves the buffer empty between frames.
    // A word with an uncorrectable error is sent as three bytes that abort
    // the frame, and its end flag is not trusted.
    //
    // The pop is a state bit (fetch), decided a cycle ahead, so the FIFO's
    // read state sees only a voter between it and the MAC. The decision
    // cannot see the end flag of a word taken in the same cycle, so no fetch
    // follows a taken word directly: one word in two cycles is more than the
    // one in three that the bytes use.

    function [1:0] last_byte;
        input       eof;
        input [1:0] count;
        last_byte = !eof ? 2'd2 : (count == 2'd0) ? 2'd0 : count - 2'd1;
    endfunction

    // buffered word: {abort, eof, last byte, bytes}
    wire        head_eof  = fifo_data[26] && !fifo_bad;
    wire [27:0] head_word = {fifo_data[27] || fifo_bad, head_eof,
                             last_byte(head_eof, fifo_data[25:24]), fifo_data[23:0]};

    reg  [27:0] cur_word, next_word;
    wire        cur_abort = cur_word[27];
    wire        cur_eof   = cur_word[26];
    wire [1:0]  cur_last  = cur_word[25:24];
    wire        next_eof  = next_word[26];

    // ========================================================================
    // Triplicated control
    // ========================================================================
    // {fin5, fin4, fin3, cut, count_last, state, count, index, length, abort,
    //  fin2, fin1, fetch, cur, next}

    localparam SW = 31;

    wire [3*SW-1:0] ctl_q, ctl_d;
    wire [2:0]      push0;
    wire            free0, last0, abort0;
    wire            fetch0      = ctl_q[2];
    wire            next_valid0 = ctl_q[0];
    wire            fin1_0      = ctl_q[3];
    wire            fin5_0      = ctl_q[30];
    wire            abort_q0    = ctl_q[5];
    wire [10:0]     length_q0   = ctl_q[16:6];
    wire [1:0]      index0      = ctl_q[18:17];

    psw_tmr_reg #(.W(SW), .SHARE(1)) u_ctl (.clk(clk), .rst_n(rst_n), .d(ctl_d), .q(ctl_q));

    // The next state keeps its own hierarchy, so that synthesis maps it to
    // its own least depth. Flattened into the image, its cones would be
    // relaxed to the depth of the deepest cone of the whole image.
    wire [SW-1:0] step_d;

    (* keep_hierarchy *)
    psw_mac_tx_step u_step (
        .q          (ctl_q[SW-1:0]),
        .fifo_valid (fifo_valid),
        .fifo_run   (fifo_run),
        .fifo_fill  (fifo_fill),
        .fifo_mark  (fifo_mark),
        .cur_abort  (cur_abort),
        .cur_eof    (cur_eof),
        .cur_last   (cur_last),
        .next_eof   (next_eof),
        .d          (step_d),
        .push       (push0),
        .free       (free0),
        .last       (last0),
        .abort_d    (abort0));

    assign ctl_d = {3{step_d}};

    assign fifo_pop = fetch0;

    // A word is taken on every request and kept only when the FIFO had one.
    always @(posedge clk) begin
        if (fetch0)
            next_word <= head_word;
        if (free0)
            cur_word <= next_valid0 ? next_word : head_word;
    end

    // ========================================================================
    // Delay line
    // ========================================================================
    // Four bytes sit between the word buffer and the pins, so when the last
    // byte of an aborted frame enters, the whole FCS is still inside and is
    // inverted on the way out.

    wire [7:0] head_byte = (index0 == 2'd0) ? cur_word[7:0]  :
                           (index0 == 2'd1) ? cur_word[15:8] : cur_word[23:16];

    // Each byte carries {invert, TX_EN, TX_ER, data}. When the last byte of
    // an aborted frame enters, the four bytes then in the line are marked.
    wire invert = last0 && abort0;

    reg [9:0]  feed;
    reg [10:0] line0, line1, line2, line3;

    always @* begin
        case (push0)
            P_PRE:    feed = {2'b10, 8'h55};
            P_SFD:    feed = {2'b10, 8'hD5};
            P_BYTE:   feed = {1'b1, abort0, head_byte};
            P_FILLER: feed = {2'b11, 8'h00};
            default:  feed = 10'd0;
        endcase
    end

    always @(posedge clk or negedge rst_v)
        if (!rst_v) begin
            line0    <= 11'd0;
            line1    <= 11'd0;
            line2    <= 11'd0;
            line3    <= 11'd0;
            tx_d     <= 8'd0;
            tx_ctl_r <= 1'b0;
            tx_ctl_f <= 1'b0;
        end else begin
            line0    <= {invert, feed};
            line1    <= {line0[10] | invert, line0[9:0]};
            line2    <= {line1[10] | invert, line1[9:0]};
            line3    <= {line2[10] | invert, line2[9:0]};
            tx_d     <= line3[7:0] ^ {8{line3[10]}};
            tx_ctl_r <= line3[9];
            tx_ctl_f <= line3[9] ^ line3[8];
        end

    // ========================================================================
    // FCS check and frame report
    // ========================================================================
    // fin5 marks the cycle after the last byte was driven on tx_d, when the
    // output register at the pin has taken it. A transmit reset clears fin5
    // first, so a frame cut short is never reported.
    //
    // The report toggle and word are cleared by the fabric reset alone, which
    // also clears the fabric side of the crossing. A report launched just
    // before a transmit reset is therefore neither lost nor seen twice.

    wire [2:0] toggle_q;
    wire       report_rst_v;

    psw_tmr_reg #(.W(1)) u_toggle (
        .clk   (clk),
        .rst_n (report_rst_n),
        .d     (toggle_q ^ {3{fin5_0}}),
        .q     (toggle_q));

    psw_vote3 #(.W(1)) u_report_rst (.a(report_rst_n[0]), .b(report_rst_n[1]),
                                     .c(report_rst_n[2]), .y(report_rst_v));

    assign report_toggle = toggle_q;

    reg  [7:0]  fcs_byte;
    reg         fcs_en, fcs_init;
    reg  [31:0] crc;
    reg  [10:0] report_length;
    reg         report_abort;
    wire [31:0] crc_next;

    psw_crc32 u_crc (.crc(crc), .data(fcs_byte), .next(crc_next));

    always @(posedge clk or negedge rst_v)
        if (!rst_v) begin
            fcs_byte      <= 8'd0;
            fcs_en        <= 1'b0;
            fcs_init      <= 1'b0;
            crc           <= 32'hFFFFFFFF;
            report_length <= 11'd0;
            report_abort  <= 1'b0;
        end else begin
            fcs_byte <= head_byte;
            fcs_en   <= push0 == P_BYTE;
            fcs_init <= push0 == P_SFD;
            if (fcs_init)
                crc <= 32'hFFFFFFFF;
            else if (fcs_en)
                crc <= crc_next;

            // Taken in the cycle after the end, from the registered state,
            // which keeps the FIFO flags out of this load.
            if (fin1_0) begin
                report_length <= length_q0;
                report_abort  <= abort_q0;
            end
        end

    // {length, abort, fcs mismatch}, held until the next frame ends
    always @(posedge clk or negedge report_rst_v)
        if (!report_rst_v)
            report <= 13'd0;
        else if (fin5_0)
            report <= {report_length, report_abort, !report_abort && crc != RESIDUE};

endmodule

// The kept helper below belongs to this MAC alone and stays in its file.
/* verilator lint_off DECLFILENAME */

// ============================================================================
// Next state of the transmit control
// ============================================================================

module psw_mac_tx_step (
    input  wire [30:0] q,
    input  wire        fifo_valid,
    input  wire        fifo_run,
    input  wire [9:0]  fifo_fill,
    input  wire        fifo_mark,
    input  wire        cur_abort,
    input  wire        cur_eof,
    input  wire [1:0]  cur_last,
    input  wire        next_eof,
    output wire [30:0] d,
    output reg  [2:0]  push,
    output wire        free,
    output reg         last,
    output reg         abort_d
);

    localparam [2:0] T_IDLE = 3'd0,
                     T_PRE  = 3'd1,
                     T_DATA = 3'd2,
                     T_GAP  = 3'd3,
                     T_SKIP = 3'd4;

    // 21 words hold 63 bytes, so 22 hold the end word or at least 64 bytes
    localparam [9:0] START_WORDS = 10'd22;

    localparam [2:0] P_IDLE   = 3'd0,
                     P_PRE    = 3'd1,
                     P_SFD    = 3'd2,
                     P_BYTE   = 3'd3,
                     P_FILLER = 3'd4;

    wire [1:0]  fin_late   = q[29:28];
    wire        cut        = q[27];
    wire        count_last = q[26];
    wire [2:0]  state      = q[25:23];
    wire [3:0]  count      = q[22:19];
    wire [1:0]  index      = q[18:17];
    wire [10:0] length     = q[16:6];
    wire        abort      = q[5];
    wire [1:0]  fin        = q[4:3];
    wire        fetch      = q[2];
    wire        cur_valid  = q[1];
    wire        next_valid = q[0];

    wire start = fifo_run && (fifo_fill >= START_WORDS || fifo_mark);

    wire got = fetch && fifo_valid;

    wire [10:0] length_inc = length + 11'd1;

    reg [2:0]  state_d;
    reg [3:0]  count_d;
    reg [1:0]  index_d;
    reg [10:0] length_d;
    reg        fin1_d, used, flush;

    always @* begin
        state_d  = state;
        count_d  = count;
        index_d  = index;
        length_d = length;
        abort_d  = abort;
        fin1_d   = 1'b0;
        push     = P_IDLE;
        used     = 1'b0;
        flush    = 1'b0;
        last     = 1'b0;

        // The frame fields are cleared through the whole idle state and the
        // count is zero through data and skip, where neither is used, so
        // that they do not wait for the FIFO flags.
        case (state)
            T_IDLE: begin
                count_d  = 4'd1;
                index_d  = 2'd0;
                length_d = 11'd0;
                abort_d  = 1'b0;
                if (start) begin
                    state_d = T_PRE;
                    push    = P_PRE;
                end
            end

            T_PRE: begin
                count_d = count + 4'd1;
                if (count_last) begin
                    state_d = T_DATA;
                    push    = P_SFD;
                end else
                    push    = P_PRE;
            end

            T_DATA: begin
                count_d = 4'd0;
                if (cut) begin
                    // drop the rest, unless its end word is already here
                    state_d = ((cur_valid && cur_eof) || (next_valid && next_eof)) ?
                              T_GAP : T_SKIP;
                    abort_d = 1'b1;
                    fin1_d  = 1'b1;
                    flush   = 1'b1;
                end else if (cur_valid) begin
                    push     = P_BYTE;
                    length_d = length_inc;
                    abort_d  = abort || cur_abort;
                    if (index == cur_last) begin
                        used    = 1'b1;
                        index_d = 2'd0;
                        if (cur_eof) begin
                            state_d = T_GAP;
                            fin1_d  = 1'b1;
                            last    = 1'b1;
                        end
                    end else
                        index_d = index + 2'd1;
                end else if (!fifo_run) begin
                    state_d = T_GAP;
                    abort_d = 1'b1;
                    fin1_d  = 1'b1;
                    flush   = 1'b1;
                end else begin
                    // underrun
                    push     = P_FILLER;
                    length_d = length_inc;
                    abort_d  = 1'b1;
                end
            end

            T_GAP: begin
                count_d = count + 4'd1;
                if (count_last)
                    state_d = T_IDLE;
            end

            // Skip pops a word every other cycle and tests its end flag in
            // the word buffer, not at the FIFO output, which would put the
            // slot read into the state logic. The buffer is emptied on the
            // way out.
            default: begin
                count_d = 4'd0;
                if (!fifo_run || (cur_valid && cur_eof)) begin
                    state_d = T_GAP;
                    flush   = 1'b1;
                end else if (cur_valid)
                    flush   = 1'b1;
            end
        endcase
    end

    // the next word moves up when the current one is used or empty
    assign free = !cur_valid || used;

    wire cur_valid_d  = !flush && (free ? next_valid || got : 1'b1);
    wire next_valid_d = !flush && !free && (next_valid || got);

    // The last preamble byte (count 7) and the last gap byte (count 11) are
    // flagged a cycle ahead, which takes the count compare out of the state
    // logic. Both states leave only on the flag.
    wire count_last_d = (state == T_PRE && count == 4'd6) ||
                        (state == T_GAP && count == 4'd10);

    // A runaway frame is cut at 1,536 bytes. The flag is kept beside the
    // length, so the fetch request does not wait for its compare. It is set
    // from the present length, because the length steps only in data before
    // the cut, by one (a byte or a filler).
    wire at_cut = length[10:9] == 2'b10 && &length[8:0];
    wire step   = state == T_DATA && !cut && (cur_valid || fifo_run);
    wire cut_d  = state != T_IDLE && (cut || (step && at_cut));

    // Fetch in the next cycle while the frame goes on, the next slot stays
    // free and no end word is held. In preamble and data the current word
    // stays in place unless it is used, and a used word is not replaced
    // before the next cycle, so the present slots stand for the next
    // cycle's. Skip fetches whenever it stays in skip, and every fetched
    // word is tested and dropped a cycle later.
    wire held_eof = cur_valid && cur_eof;
    wire fetch_d  = fifo_run && !got && !held_eof &&
                    (((state == T_PRE || state == T_DATA) && !cut && !at_cut &&
                      !next_valid) || state == T_SKIP);

    // the frame end steps through fin1 to fin5 as its last byte goes to the pin
    assign d = {fin_late, fin[1], cut_d, count_last_d, state_d, count_d, index_d, length_d,
                abort_d, fin[0], fin1_d, fetch_d, cur_valid_d, next_valid_d};

endmodule

/* verilator lint_on DECLFILENAME */

`default_nettype wire
