// ============================================================================
// psw_ingress_fill_ctl.v  Staging write control of one port, one copy
// ============================================================================
`default_nettype none

module psw_ingress_fill_ctl (
    input  wire [42:0] q,
    output reg  [42:0] d,

    input  wire        rxf_valid,
    input  wire [1:0]  rxf_count,
    input  wire        rxf_eof,
    input  wire        rxf_bad,
    input  wire [2:0]  rxf_code,
    input  wire        port_down,
    input  wire        port_enable,
    input  wire [7:0]  read_ptr,
    input  wire        grant_low,
    input  wire        grant_high,
    input  wire        commit_taken,

    output wire        consume,
    output reg         take,
    output wire        req_low,
    output wire        req_high,
    output wire        closes_low,
    output wire        closes_high,
    output reg         push,
    output reg         capture_high,
    output reg         capture_low,
    output reg         clear_low,
    output wire [3:0]  position,
    output wire [6:0]  word_next,
    output wire        high_back,
    output reg  [15:0] event_code
);

    localparam [1:0] IDLE = 2'd0, RECV = 2'd1, DONE = 2'd3;

    // state fields
    wire [7:0]  first_word = q[7:0];
    wire [7:0]  next_word  = q[15:8];
    wire [10:0] count      = q[26:16];
    wire [1:0]  st         = q[28:27];
    wire        pend_low   = q[29];
    wire        pend_high  = q[30];
    wire        last_high  = q[31];
    wire        high_prev  = q[32];
    wire        busy       = q[33];
    wire        room       = q[34];
    wire [3:0]  pos        = q[38:35];      // position of the next byte, 8 outside a frame
    wire [3:0]  go         = q[42:39];      // a word of count c may be taken

    wire        start  = st == IDLE;
    wire [10:0] base   = start ? 11'd0 : count;
    wire [10:0] length = base + {9'd0, rxf_count};

    // Where the word's bytes land, written out instead of through pos + count.
    // end_7 and end_15 mean that the last byte reaches position 7 or 15,
    // past_7 and past_15 that it goes beyond.
    wire c2     = rxf_count[1];
    wire c3     = rxf_count == 2'd3;
    wire past_15 = (pos == 4'd15 && c2) || (pos == 4'd14 && c3);
    wire end_15  = past_15 || (pos == 4'd15) || (pos == 4'd14 && c2) || (pos == 4'd13 && c3);
    wire past_7  = (pos == 4'd7 && c2) || (pos == 4'd6 && c3);
    wire end_7   = past_7 || (pos == 4'd7) || (pos == 4'd6 && c2) || (pos == 4'd5 && c3);

    wire complete_low  = end_7;
    wire complete_high = end_15;
    wire wrap          = past_15;
    wire alloc         = start || pos == 4'd0 || wrap;
    wire ends_high     = pos[3] ? !past_15 : past_7;
    wire bad_end       = rxf_eof && rxf_bad;

    // the last half waits for the other half and for the previous commit
    assign req_low  = pend_low  && !(st == DONE && !last_high && (pend_high || busy));
    assign req_high = pend_high && !(st == DONE &&  last_high && (pend_low  || busy));

    assign closes_low  = st == DONE && !last_high;
    assign closes_high = st == DONE &&  last_high;

    assign position  = pos;
    assign word_next = next_word[6:0];
    assign high_back = high_prev;

    // A bad end is consumed whenever the port is up and not waiting for its
    // commit, so its event does not wait for the consume decision. On a
    // disabled port it is consumed and counted nowhere.
    wire drop = rxf_valid && bad_end && !port_down && st != DONE;

    always @* begin
        event_code = 16'd0;
        if (drop && port_enable) begin
            if (rxf_code == 3'd0)
                event_code[8] = 1'b1;
            else
                event_code[rxf_code + 4'd1] = 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Next state
    // ------------------------------------------------------------------------
    // The next state is prepared for each outcome of the cycle (no word, a
    // dropped port, a bad end, a taken word), and the consume decision, which
    // is the latest signal, selects among them last. A port whose area is
    // full waits, and its bytes stay in the receive FIFO.
    //
    // Whether a word can be taken is decided a cycle ahead, for each word
    // count, from each outcome's next state, and kept in go. The flags
    // ignore this cycle's grants and count a half granted now as still
    // pending, and they treat a frame end granted now as still waiting, so
    // they can hold a word back one cycle but never take one that the full
    // rule would refuse.
    wire moving = rxf_valid && !port_down && (bad_end ? st != DONE : go[rxf_count]);

    assign consume = moving;

    // position after a word, in gates, so that it joins the LUT logic of the
    // flags instead of a carry chain in front of it
    function [3:0] advance;
        input [3:0] at;
        input [1:0] n;
        reg         carry_1, carry_2;
        begin
            carry_1 = at[0] & n[0];
            carry_2 = (at[1] & n[1]) | (at[1] & carry_1) | (n[1] & carry_1);
            advance = {at[3] ^ (at[2] & carry_2), at[2] ^ carry_2, at[1] ^ n[1] ^ carry_1,
                       at[0] ^ n[0]};
        end
    endfunction

    function ok_for;
        input [3:0] at;
        input       low_busy, high_busy, free, first;
        input [1:0] n;
        reg         over_15, over_7;
        begin
            over_15 = (at == 4'd15 && n[1]) || (at == 4'd14 && n == 2'd3);
            over_7  = (at == 4'd7 && n[1])  || (at == 4'd6 && n == 2'd3);
            ok_for  = !(((!at[3] || over_15) && low_busy) || ((at[3] || over_7) && high_busy)) &&
                      (free || !(first || at == 4'd0 || over_15));
        end
    endfunction

    // Room for one more word is registered with the state, for each candidate
    // of the next word pointer against the read pointer. The packer only
    // moves its pointer forward, so the flag may lag a freed word but never
    // shows room that is not there.
    wire room_hold  = next_word[6:0] != read_ptr[6:0] || next_word[7] == read_ptr[7];
    wire [7:0] next_step = next_word + 8'd1;
    wire room_step  = next_step[6:0] != read_ptr[6:0] || next_step[7] == read_ptr[7];
    wire room_first = first_word[6:0] != read_ptr[6:0] || first_word[7] == read_ptr[7];
    wire room_back  = st == RECV ? room_first : room_hold;

    reg [7:0]  hold_first, hold_next;
    reg [1:0]  hold_st;
    reg        hold_busy;
    reg [42:0] hold, down, drop_d, take_d;
    reg [3:0]  go_hold, go_down, go_drop, go_take;
    integer    n;

    // no word: grants and the write of the last half
    always @* begin
        hold_first = first_word;
        hold_next  = next_word;
        hold_st    = st;
        hold_busy  = busy && !commit_taken;
        push       = 1'b0;
        if (st == DONE && (last_high ? grant_high : grant_low)) begin
            hold_st   = IDLE;
            hold_busy = 1'b1;
            push      = 1'b1;
        end
        for (n = 0; n < 4; n = n + 1)
            go_hold[n] = st != DONE && ok_for(pos, pend_low, pend_high, room_hold, start, n[1:0]);
        hold = {go_hold, pos, room_hold, hold_busy, high_prev, last_high, pend_high && !grant_high,
                pend_low && !grant_low, hold_st, count, hold_next, hold_first};
    end

    // a port going down or a bad end drops the frame in reception
    always @* begin
        for (n = 0; n < 4; n = n + 1)
            go_drop[n] = ok_for(4'd8, pend_low, pend_high, room_hold, 1'b1, n[1:0]);
        go_down = go_hold;
        if (st == RECV) begin
            go_down = {4{room_first}};
            go_drop = {4{room_first}};
        end

        down   = hold;
        drop_d = hold;
        drop_d[28:27] = IDLE;
        down[34]      = room_back;
        drop_d[34]    = room_back;
        drop_d[38:35] = 4'd8;
        down[42:39]   = go_down;
        drop_d[42:39] = go_drop;
        if (st == RECV) begin
            down[15:8]    = first_word;
            down[28:27]   = IDLE;
            down[30:29]   = 2'b00;
            down[38:35]   = 4'd8;
            drop_d[15:8]  = first_word;
            drop_d[30:29] = 2'b00;
        end
    end

    // a word taken
    reg [7:0]  take_first, take_next;
    reg [1:0]  take_st;
    reg        take_low, take_high, take_last, take_prev, take_room;

    always @* begin
        take_first = first_word;
        take_next  = next_word;
        take_st    = RECV;
        take_low   = pend_low  && !grant_low;
        take_high  = pend_high && !grant_high;
        take_last  = last_high;
        take_prev  = high_prev;
        take_room  = room_hold;

        // The header slot is written with zeros at the start, so that an
        // upset left there by an older frame cannot persist.
        if (start) begin
            take_first = next_word;
            take_low   = 1'b1;
        end
        if (alloc) begin
            take_next = next_step;
            take_room = room_step;
        end
        if (alloc && !start)
            take_prev = 1'b1;
        if (complete_high) begin
            take_high = 1'b1;
            take_prev = wrap;
        end
        if (complete_low)
            take_low = 1'b1;

        if (rxf_eof) begin
            if (!port_enable) begin
                take_next = start ? next_word : first_word;
                take_room = start ? room_hold : room_first;
                take_low  = 1'b0;
                take_high = 1'b0;
                take_st   = IDLE;
            end else begin
                take_st   = DONE;
                take_last = ends_high;
                if (ends_high) begin
                    take_high = 1'b1;
                    take_prev = 1'b0;
                end else begin
                    take_low  = 1'b1;
                end
            end
        end

        // Inside the frame the position moves by the word's count, and the
        // halves that this word completes count as pending for the next one.
        for (n = 0; n < 4; n = n + 1)
            go_take[n] = !rxf_eof && ok_for(advance(pos, rxf_count), pend_low || start || complete_low,
                                            pend_high || complete_high, take_room, 1'b0, n[1:0]);
        if (rxf_eof && !port_enable)
            go_take = {4{take_room}};

        take_d = {go_take, rxf_eof ? 4'd8 : {~length[3], length[2:0]}, take_room, hold_busy, take_prev, take_last, take_high, take_low,
                  take_st, length, take_next, take_first};
    end

    always @* begin
        d            = moving ? (bad_end ? drop_d : take_d) : (port_down ? down : hold);
        take         = moving && !bad_end;
        capture_high = take && complete_high && base < 11'd8;
        capture_low  = take && complete_low && base < 11'd16;
        clear_low    = take && start;
    end

endmodule

`default_nettype wire
