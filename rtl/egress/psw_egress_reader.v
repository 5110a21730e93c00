// ============================================================================
// psw_egress_reader.v  Transmit reader of one port
// ============================================================================
`default_nettype none

module psw_egress_reader (
    input  wire         clk,
    input  wire [2:0]   rst_n,

    // descriptor FIFO, copy k at bit k
    input  wire [2:0]   desc_ready,
    output wire [2:0]   desc_idle,
    input  wire         desc_loaded,
    input  wire [53:0]  desc_head,
    input  wire [41:0]  desc_tail,

    // ring read engine, copy k at bit k
    output wire [2:0]   rd_req,
    output wire [29:0]  rd_addr,
    output wire [1:0]   rd_rot,
    input  wire [2:0]   rd_grant,
    input  wire [2:0]   ret_valid,
    input  wire [127:0] ret_data,
    input  wire         ret_ded,

    // release of ring space, copy k at bit k
    output wire [2:0]   rel_valid,
    output wire [32:0]  rel_bytes,

    // transmit FIFO
    output wire         txf_valid,
    output wire [23:0]  txf_data,
    output wire [1:0]   txf_count,
    output wire         txf_eof,
    output wire         txf_abort,
    input  wire         txf_ready
);

    localparam [1:0] IDLE  = 2'd0,
                     DWAIT = 2'd1,
                     RUN   = 2'd2,
                     DREAD = 2'd3;

    localparam W = 74;

    // ------------------------------------------------------------------------
    // Data path registers
    // ------------------------------------------------------------------------

    reg  [127:0] cur_word, land_data;
    reg          cur_word_ded, land_ded;
    wire [127:0] cur_data, nxt_data;
    wire         cur_ded, nxt_ded;
    reg [23:0]  out_data, skid_data;

    // descriptor head and the frame set-up made from it
    wire        desc_abort  = desc_head[50];
    wire        desc_ded    = desc_head[49];
    wire [10:0] desc_rel    = desc_head[38 +: 11];
    wire [9:0]  desc_addr   = desc_head[28 +: 10];
    wire [6:0]  desc_words  = desc_head[21 +: 7];
    wire        desc_multi  = desc_head[20];
    wire [1:0]  desc_rot    = desc_head[18 +: 2];
    wire [2:0]  desc_idx    = desc_head[15 +: 3];
    wire        desc_drop   = desc_head[14];
    wire [10:0] desc_len    = desc_head[3 +: 11];
    wire        desc_more   = desc_head[2];
    wire        desc_any    = desc_head[1];
    wire        desc_shared = desc_head[0];
    wire [13:0] desc_start  = {desc_addr, desc_drop, desc_head[51 +: 3]};

    function [1:0] rot_next;
        input [1:0] rot;
        rot_next = (rot == 2'd0) ? 2'd2 : rot - 2'd1;
    endfunction

    // last chunk of a word that takes its tail from the next word
    function span_of;
        input [1:0] rot;
        input [2:0] idx;
        input       more;
        input [1:0] left;
        span_of = ((rot == 2'd0) && (idx == 3'd5) && (more || left[1])) ||
                  ((rot == 2'd2) && (idx == 3'd4) && (more || left == 2'd3));
    endfunction

    // ------------------------------------------------------------------------
    // Triplicated control
    // ------------------------------------------------------------------------

    wire [3*W-1:0] state_d, state_q;

    psw_tmr_reg #(.W(W), .SHARE(1)) u_state (
        .clk (clk), .rst_n (rst_n), .d (state_d), .q (state_q));

    // stream position after the last good descriptor, and skipped frames
    wire [3*43-1:0] stream_d, stream_q;

    psw_tmr_reg #(.W(43), .SHARE(1)) u_stream (
        .clk (clk), .rst_n (rst_n), .d (stream_d), .q (stream_q));

    wire [2:0] idx0;
    wire [1:0] rot0;
    wire       ret0, move0, o_v0, s_v0;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_copy

            // current state
            wire [1:0]  st, dly;
            wire        u_more, u_any, u_span;
            wire [9:0]  f_addr;
            wire [6:0]  f_left;
            wire [1:0]  f_rot;
            wire [10:0] rel_size;
            wire        rel_pend;
            wire [2:0]  u_idx;
            wire [1:0]  u_rot;
            wire [10:0] u_left;
            wire        u_drop, v0, v1;
            wire [1:0]  infl;
            wire        granted, arrives;
            wire        sabort, shared, carry, o_v, s_v;
            wire [1:0]  o_cnt, s_cnt;
            wire        o_eof, o_abort, s_eof, s_abort;
            wire        lost, held, measured, gap_big;
            wire [10:0] gap;
            wire [13:0] goal, pos;

            assign {st, dly, u_more, u_any, u_span, f_addr, f_left, f_rot, rel_size, rel_pend, u_idx, u_rot, u_left, u_drop,
                    v0, v1, infl, granted, arrives, sabort, shared, carry,
                    s_v, s_cnt, s_eof, s_abort, o_v, o_cnt, o_eof, o_abort} = state_q[k*W +: W];
            assign {lost, held, measured, gap_big, gap, goal, pos} = stream_q[k*43 +: 43];

            // next state
            reg [1:0]  st_n, dly_n;
            reg        u_more_n, u_any_n, u_span_n;
            reg [9:0]  f_addr_n;
            reg [6:0]  f_left_n;
            reg [1:0]  f_rot_n;
            reg [10:0] rel_size_n;
            reg        rel_pend_n;
            reg [2:0]  u_idx_n;
            reg [1:0]  u_rot_n;
            reg [10:0] u_left_n;
            reg        u_drop_n, v0_n, v1_n;
            reg [1:0]  infl_n;
            reg        req_n;
            reg        sabort_n, shared_n, carry_n;
            reg        lost_n;
            reg [13:0] pos_n;
            wire [9:0] out_next;

            assign state_d[k*W +: W] = {st_n, dly_n, u_more_n, u_any_n, u_span_n, f_addr_n, f_left_n, f_rot_n, rel_size_n, rel_pend_n,
                                        u_idx_n, u_rot_n, u_left_n, u_drop_n, v0_n, v1_n,
                                        infl_n,
                                        rd_grant[k], ret_valid[k],
                                        sabort_n, shared_n, carry_n,
                                        out_next};
            // Space of skipped frames is returned up to the start of the
            // next good descriptor, or up to the list's tail once the list
            // is empty, at most 1,024 bytes at a time because a release
            // carries 11 bits. Each piece takes three cycles: the target is
            // registered (held), then the distance to it (measured), and the
            // release is made from those registers alone, so neither the
            // descriptor FIFO's routes nor the subtract reach the release
            // registers. A held target stays valid, because a head in DWAIT
            // stays, and a push to an empty list only adds a frame that
            // starts at the held tail.
            wire [13:0] target  = (st == IDLE) ? desc_tail[k*14 +: 14] : desc_start;
            wire [13:0] behind  = goal - pos;
            wire        settle  = lost && ((st == IDLE && !desc_ready[k]) || (st == DWAIT && !desc_ded));
            wire        hold    = settle && !held && !measured;
            wire        give    = measured;

            assign stream_d[k*43 +: 43] = {lost_n, hold, held,
                                           behind[13:11] != 3'd0 || (behind[10] && behind[9:0] != 10'd0),
                                           behind[10:0], held ? goal : target, pos_n};

            // Two word slots in a chain: a returned word lands in the landing
            // register (v1) and moves on to the current word (v0) in a cycle
            // in which that is empty. Fixed slots keep a select off the 128-bit
            // data, and the move is decided from registers alone, because it
            // enables all 128 flops of the current word. Slots plus words in
            // flight never exceed two, so the landing register is always free
            // or moving on when a word arrives.
            wire        c_v = v0;
            wire        n_v = v1;

            // chunk u_idx of the current word; the last chunk of a word with
            // rotation 0 or 2 takes its tail from the next word. Whether more
            // than one chunk is left, and whether any byte is, are kept as
            // flags beside u_left, so that no wide compare precedes a chunk.
            wire        more     = u_more;
            wire [1:0]  cnt      = more ? 2'd3 : u_left[1:0];
            wire [10:0] left     = u_left - {9'd0, cnt};
            wire        last     = !more;
            wire        word_end = (u_rot == 2'd0) ? (u_idx == 3'd5) : (u_idx == 3'd4);
            // Whether the chunk spans two words is kept as a flag too, so
            // that the emit decision, which every pop and the read request
            // follow, is two LUTs deep.
            wire        span     = u_span;
            wire        run     = (st == RUN);
            wire        avail   = run && !u_drop && c_v && (!span || n_v) && u_any;
            // The output word has a skid register, so a chunk is made whenever
            // the skid is empty and txf_ready only steers the two registers.
            (* keep *) wire emit_k = avail && !s_v;
            wire        drop    = run && u_drop && c_v;
            wire        pop_two = emit_k && last && span;
            wire        pop_k   = drop || (emit_k && !pop_two && (last || word_end));

            // The next request is written from the current state and the
            // pops, not from the next slot flags, which sit behind the pops.
            // Slots plus words in flight, plus a word granted now, less the
            // words popped, must stay below two.
            wire [2:0]  words   = {2'd0, v0} + {2'd0, v1} + {1'b0, infl} + {2'd0, granted};
            wire        enter   = (st == DWAIT) && !desc_ded && !desc_abort && !lost;

            // The request is the terms without a chunk, or those of a chunk
            // ANDed with the emit decision in the last LUT. A chunk is made
            // only while the frame runs, so its terms leave out the
            // descriptor head, and a chunk and a header drop never fall in
            // one cycle. A frame's last chunk is made only after its last
            // read, so the frame end needs no term.
            wire        take    = granted;
            wire        due_run = run && (take ? (f_left != 7'd1) : (f_left != 7'd0));
            wire        due     = due_run || (enter && desc_multi);
            (* keep *) wire req_idle = due && ((words < 3'd2) || (drop && words != 3'd3));
            (* keep *) wire req_chunk = due_run && ((last && span) || (words != 3'd3 && (last || word_end)));
            wire        mark    = sabort || cur_ded || (span && nxt_ded);

            // Both outcomes of the output stage are made from registers, and
            // txf_ready, which comes over a long net from the port, only
            // selects between them in the last LUT ahead of the flops. An
            // empty skid takes every new chunk, so it needs no txf_ready.
            wire [3:0]  fresh     = {cnt, last, mark};
            wire [3:0]  queued    = s_v ? {s_cnt, s_eof, s_abort} : fresh;
            wire        filled    = s_v || emit_k;
            (* keep *) wire [5:0] out_ready = {1'b0, filled, queued};
            (* keep *) wire [5:0] out_wait  = {o_v && filled, o_v || filled,
                                               o_v ? {o_cnt, o_eof, o_abort} : queued};
            wire [5:0]  out_sel   = txf_ready ? out_ready : out_wait;
            assign out_next = {out_sel[5], queued, out_sel[4:0]};

            // The next state of the read request goes to the engine, which
            // registers it by its arbiter. A grant of the engine takes effect
            // one cycle after the engine decided it, and a returned word one
            // cycle after, as it lands.
            wire        ret     = arrives;
            wire        move    = v1 && !v0;

            assign rd_req[k]   = req_n;
            assign rd_addr[k*10 +: 10] = f_addr;
            assign desc_idle[k] = (st == IDLE);
            assign rel_valid[k] = rel_pend;
            assign rel_bytes[k*11 +: 11] = rel_size;
            if (k == 0) begin : g_data
                assign idx0   = u_idx;
                assign rot0   = u_rot;
                assign ret0   = arrives;
                assign move0  = move;
                assign o_v0   = o_v;
                assign s_v0   = s_v;
                assign rd_rot = f_rot;

`ifndef SYNTHESIS
                always @(posedge clk) begin
                    if (u_more != (u_left[10:2] != 9'd0) || u_any != (u_left != 11'd0))
                        $display("ERROR: %m: chunk flags differ from the byte count at %0t", $time);
                    if (st == RUN && u_span != span_of(u_rot, u_idx, u_more, u_left[1:0]))
                        $display("ERROR: %m: span flag differs from the chunk position at %0t", $time);
                    if (req_n != ((st_n == RUN) && (f_left_n != 7'd0) &&
                                  ({1'b0, v0_n} + {1'b0, v1_n} + infl_n < 2'd2)))
                        $display("ERROR: %m: request differs from the next state at %0t", $time);
                    if (arrives && v1 && !move && !pop_two)
                        $display("ERROR: %m: word lands on a full landing register at %0t", $time);
                    if (st == DWAIT && !desc_ded && !lost && desc_start != pos)
                        $display("ERROR: %m: descriptor starts at %0d, stream at %0d at %0t",
                                 desc_start, pos, $time);
                    if (granted && (st != RUN || f_left == 7'd0 || {1'b0, v0} + {1'b0, v1} + infl >= 2'd2))
                        $display("ERROR: %m: read granted beyond the reader's need at %0t", $time);
                end
`endif
            end

            always @* begin
                st_n       = st;
                dly_n      = 2'd0;
                f_addr_n   = f_addr;
                f_left_n   = f_left;
                f_rot_n    = f_rot;
                rel_size_n  = rel_size;
                rel_pend_n = 1'b0;
                u_idx_n    = u_idx;
                u_rot_n    = u_rot;
                u_left_n   = u_left;
                u_more_n   = u_more;
                u_any_n    = u_any;
                u_drop_n   = u_drop;
                sabort_n   = sabort;
                shared_n   = shared;
                carry_n    = carry;
                lost_n     = lost;
                pos_n      = pos;

                // descriptor
                case (st)
                    IDLE:
                        if (desc_ready[k])
                            st_n = DREAD;
                    // The RAM word is registered two cycles after the pop, and
                    // a head load from the fourth cycle on carries it.
                    DREAD:
                        if (dly == 2'd3 && desc_loaded)
                            st_n = DWAIT;
                        else
                            dly_n = (dly == 2'd3) ? 2'd3 : dly + 2'd1;
                    // A descriptor with a double-bit error has no usable
                    // start or length, so its frame is skipped and its space
                    // returned later from the stream position.
                    DWAIT:
                        if (desc_ded) begin
                            lost_n  = 1'b1;
                            carry_n = 1'b0;
                            st_n    = IDLE;
                        end else if (!lost) begin
                            rel_size_n = desc_rel;
                            carry_n    = 1'b0;
                            pos_n      = desc_start + {3'd0, desc_rel};
                            if (desc_abort) begin
                                rel_pend_n = 1'b1;
                                st_n       = IDLE;
                            end else begin
                                f_addr_n = desc_addr;
                                f_left_n = desc_words;
                                f_rot_n  = desc_rot;
                                u_rot_n  = desc_rot;
                                u_idx_n  = desc_idx;
                                u_drop_n = desc_drop;
                                u_left_n = desc_len;
                                u_more_n = desc_more;
                                u_any_n  = desc_any;
                                shared_n = desc_shared;
                                sabort_n = carry;
                                st_n     = RUN;
                            end
                        end
                    default: ;
                endcase

                // skipped frames
                if (give) begin
                    rel_pend_n = gap_big || gap != 11'd0;
                    rel_size_n = gap_big ? 11'd1024 : gap;
                    pos_n      = gap_big ? pos + 14'd1024 : goal;
                    lost_n     = gap_big;
                end

                // fetch
                if (take) begin
                    f_addr_n = f_addr + 10'd1;
                    f_left_n = f_left - 7'd1;
                    f_rot_n  = rot_next(f_rot);
                    if (f_left == 7'd1)
                        rel_pend_n = 1'b1;
                end
                infl_n = infl + {1'b0, take} - {1'b0, ret};

                // header-only first word
                if (drop) begin
                    u_drop_n = 1'b0;
                    u_rot_n  = rot_next(u_rot);
                    sabort_n = sabort || cur_ded;
                end

                // unpack
                if (emit_k) begin
                    u_idx_n   = word_end ? 3'd0 : u_idx + 3'd1;
                    if (word_end)
                        u_rot_n = rot_next(u_rot);
                    // flags of left taken from u_left, beside the subtract
                    u_left_n  = left;
                    u_more_n  = more && (u_left[10:3] != 8'd0 || u_left[2:0] == 3'd7);
                    u_any_n   = more;
                    sabort_n  = mark;
                    if (last) begin
                        st_n = IDLE;
                        // A double-bit error in a last word shared with the
                        // next frame aborts that frame too, even if the
                        // realigner rewrites the word before it is read.
                        carry_n = shared && (span ? nxt_ded : cur_ded);
                    end
                end

                // span flag from each outcome's own registers
                if (emit_k)
                    u_span_n = !word_end && span_of(u_rot, u_idx + 3'd1,
                                                    more && (u_left[10:3] != 8'd0 || u_left[2:0] == 3'd7),
                                                    left[1:0]);
                else if (drop)
                    u_span_n = span_of(rot_next(u_rot), u_idx, u_more, u_left[1:0]);
                else if (enter)
                    u_span_n = span_of(desc_rot, desc_idx, desc_more, desc_len[1:0]);
                else
                    u_span_n = u_span;

                // word slots
                v0_n = v0 && !pop_k && !pop_two;
                v1_n = v1 && !pop_two;
                if (move) begin
                    v0_n = 1'b1;
                    v1_n = 1'b0;
                end
                if (ret)
                    v1_n = 1'b1;
                req_n = req_idle || (emit_k && req_chunk);
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Landing register, current word and output word, driven by copy 0
    // ------------------------------------------------------------------------

    reg [23:0] chunk;

    (* keep *) wire [23:0] data_ready = s_v0 ? skid_data : chunk;
    (* keep *) wire [23:0] data_wait  = o_v0 ? out_data : data_ready;

    always @* begin
        case (idx0)
            3'd0:    chunk = cur_data[23:0];
            3'd1:    chunk = cur_data[47:24];
            3'd2:    chunk = cur_data[71:48];
            3'd3:    chunk = cur_data[95:72];
            3'd4:    chunk = cur_data[119:96];
            default: chunk = {nxt_data[127:112], cur_data[127:120]};
        endcase
        if (idx0 == 3'd4 && rot0 == 2'd2)
            chunk[23:16] = nxt_data[127:120];
    end

    // A returned word lands in a register of this reader first, so the chunk
    // logic sees no route from the shared engine.
    assign cur_data = cur_word;
    assign nxt_data = land_data;
    assign cur_ded  = cur_word_ded;
    assign nxt_ded  = land_ded;

    always @(posedge clk) begin
        if (ret0) begin
            land_data <= ret_data;
            land_ded  <= ret_ded;
        end

        if (move0) begin
            cur_word     <= land_data;
            cur_word_ded <= land_ded;
        end

        if (!s_v0)
            skid_data <= chunk;

        out_data <= txf_ready ? data_ready : data_wait;
    end

    assign txf_valid = state_q[4];
    assign txf_count = state_q[3:2];
    assign txf_eof   = state_q[1];
    assign txf_abort = state_q[0];
    assign txf_data  = out_data;

endmodule

`default_nettype wire
