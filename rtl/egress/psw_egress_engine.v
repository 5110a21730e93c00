// ============================================================================
// psw_egress_engine.v  Ring port B arbitration, read decode, scrub agents
// ============================================================================
`default_nettype none

module psw_egress_engine (
    input  wire          clk,
    input  wire [2:0]    rst_n,
    input  wire          scrub_tick,

    // realigner writes, one cycle before they reach the rings
    input  wire [7:0]    ra_we,
    input  wire [79:0]   ra_addr,
    input  wire [7:0]    rb_we,
    input  wire [79:0]   rb_addr,
    input  wire [1023:0] rb_data,

    // transmit readers, copy k of port p at [k*8 + p]
    input  wire [23:0]   rd_req,
    input  wire [239:0]  rd_addr,
    input  wire [15:0]   rd_rot,
    output wire [23:0]   rd_grant,      // registered by the reader
    output wire [23:0]   ret_valid,     // registered by the reader
    output wire [127:0]  ret_data,
    output wire          ret_ded,

    // ring port B, one cycle before the RAM
    output wire [7:0]    b_en,
    output wire [7:0]    b_we,
    output wire [79:0]   b_addr,
    output wire [1023:0] b_data,
    input  wire [1151:0] b_dout,

    output reg  [7:0]    ecc_sec,
    output reg  [7:0]    ecc_ded
);

    // A read is chosen among the rings one cycle before it is issued, from
    // registered requests only. The issue cycle then checks, ring by ring,
    // the realigner writes arriving in that cycle, which reach the RAM one
    // cycle later together with the read. An issue blocked there is dropped
    // and its ring is served first next time. A read issued in cycle u
    // returns its decoded word in cycle u+5. Grants and returns leave a cycle
    // early and are registered in the readers, which sit next to their rings.

    // Arbiter, fully triplicated: requests taken from the readers, rings
    // above the last granted and at or above the last pre-granted as
    // thermometers, blocked, pre-grant {valid, ring, one-hot ring, reader
    // requests}, rings held off (reader read issued last cycle, or scrub
    // write-back in this cycle)
    localparam WA = 8 + 16 + 1 + 20 + 8;

    // read pipeline: five tags {valid, ring, scrub}, rings with a scrub read
    // to pick, scrub address, tick and walk, eight scrub steps {pending,
    // busy, hit}
    localparam W = 5 * 5 + 8 + 12 + 8 * 3;

    // The eight rings are scrubbed at one address in lockstep. A tick starts
    // a step in every ring (a walk), and the address moves on in the cycle
    // after the last of the eight steps has written back or found a
    // double-bit error. Each ring keeps its own step state, so the steps
    // overlap as the read slots allow. The end of a walk is taken from the
    // registered step flags, which keeps the arbiter off the address.

    wire rst_vote;
    psw_vote3 #(.W(1)) u_rst_vote (
        .a (rst_n[0]), .b (rst_n[1]), .c (rst_n[2]), .y (rst_vote));

`ifndef SYNTHESIS
    // lowest set bit of a request vector
    function [3:0] first_set;
        input [7:0] v;
        casez (v)
            8'b???????1: first_set = 4'b1000;
            8'b??????10: first_set = 4'b1001;
            8'b?????100: first_set = 4'b1010;
            8'b????1000: first_set = 4'b1011;
            8'b???10000: first_set = 4'b1100;
            8'b??100000: first_set = 4'b1101;
            8'b?1000000: first_set = 4'b1110;
            8'b10000000: first_set = 4'b1111;
            default:     first_set = 4'b0000;
        endcase
    endfunction
`endif

    // ------------------------------------------------------------------------
    // Read data path
    // ------------------------------------------------------------------------

    reg  [143:0] s1_code;
    reg  [127:0] s2_data, s2_rot1, s2_rot2;
    reg          s2_sec, s2_ded;
    reg  [1:0]   rot1, rot2, rot3, rot4;

    wire [127:0] dec_data;
    wire [1:0]   dec_sec, dec_ded;

    // two (72,64) decoders, low half at [71:0]
    // The syndrome, the parity and the two halves of the position compare
    // are kept as nets, so that the correction of a bit is one LUT behind
    // them. The common decoder was mapped in eight levels here. ABC9 still
    // shares the XOR trees of the syndrome bits, up to five levels deep.
    localparam DW = 64;
    localparam R  = 7;
    `include "psw_ecc_func.vh"

    genvar h, j, b;
    generate
        for (h = 0; h < 2; h = h + 1) begin : g_dec
            wire [71:0] code = s1_code[h*72 +: 72];
            wire [63:0] raw  = code[63:0];

            (* keep *) wire [R-1:0] syndrome;
            (* keep *) wire         odd;
            (* keep *) wire [15:0]  low_hit;
            (* keep *) wire [7:0]   high_hit;

            assign odd = ^code;
            for (j = 0; j < R; j = j + 1) begin : g_syn
                localparam [DW-1:0] MASK = ecc_mask(j);
                assign syndrome[j] = code[DW + j] ^ (^(raw & MASK));
            end
            for (j = 0; j < 16; j = j + 1) begin : g_low
                assign low_hit[j] = (syndrome[3:0] == j);
            end
            for (j = 0; j < 8; j = j + 1) begin : g_high
                assign high_hit[j] = (syndrome[6:4] == j);
            end
            for (b = 0; b < DW; b = b + 1) begin : g_fix
                localparam [31:0] POSITION = ecc_pos(b);
                assign dec_data[h*64 + b] = raw[b] ^ (odd && low_hit[POSITION[3:0]] && high_hit[POSITION[6:4]]);
            end

            // an odd weight is one flip, an even weight with a syndrome two
            assign dec_sec[h] = odd;
            assign dec_ded[h] = !odd && (syndrome != {R{1'b0}});
        end
    endgenerate

    // Words for a reader leave rotated down by its chunk phase. The decoded
    // word is registered in three rotations, each cleared by its synchronous
    // reset unless it is the one wanted, so one OR per bit selects it. A
    // scrub read has rotation 0, so s2_data alone holds its word.
    assign ret_data = s2_data | s2_rot1 | s2_rot2;
    assign ret_ded  = s2_ded;

    // ------------------------------------------------------------------------
    // Triplicated control
    // ------------------------------------------------------------------------

    wire [3*WA-1:0] arb_d, arb_q;
    wire [3*W-1:0]  state_d, state_q;

    // The arbiter's next state goes to every flop of its group, and a shared
    // next state would have to reach all three copies' columns on the die.
    // Each copy therefore computes its own, from its own vote.
    // No ring is above the last at reset, so the first rotation starts at
    // ring 0.
    psw_tmr_reg #(.W(WA), .SHARE(0)) u_arb (
        .clk (clk), .rst_n (rst_n), .d (arb_d), .q (arb_q));

    // A reader's read address is stable from the cycle of its pre-grant to
    // the issue, because its last grant has been taken by then. The issue
    // check and the port-B address therefore use a copy registered here
    // instead of the reader's register across the die.
    wire [239:0] rd_addr_q;

    psw_tmr_reg #(.W(80), .SHARE(0)) u_addr (
        .clk (clk), .rst_n (rst_n), .d (rd_addr), .q (rd_addr_q));

    psw_tmr_reg #(.W(W), .SHARE(1)) u_state (
        .clk (clk), .rst_n (rst_n), .d (state_d), .q (state_q));

    wire [7:0]  issue0, write0, pg_hot0;
    wire [79:0] addr0;
    wire [2:0]  pg_ring0, i3_ring0, i5_ring0;
    wire        pg_scrub0, i5_valid0;

    genvar k, r, t;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_copy
            wire [WA-1:0] a = arb_q[k*WA +: WA];
            wire [W-1:0]  s = state_q[k*W +: W];

            wire [7:0]   req_q    = a[WA-1 -: 8];
            wire [7:0]   last_th  = a[WA-9 -: 8];
            wire [7:0]   retry_th = a[WA-17 -: 8];
            wire         blocked  = a[WA-25];
            wire         pg_valid = a[WA-26];
            wire [2:0]   pg_ring  = a[WA-27 -: 3];
            wire [7:0]   pg_hot   = a[WA-30 -: 8];
            wire [7:0]   pg_want  = a[WA-38 -: 8];
            wire [7:0]   held     = a[WA-46 -: 8];

            wire [4:0]   i1       = s[W-1 -: 5];
            wire [4:0]   i2       = s[W-6 -: 5];
            wire [4:0]   i3       = s[W-11 -: 5];
            wire [4:0]   i4       = s[W-16 -: 5];
            wire [4:0]   i5       = s[W-21 -: 5];
            wire [7:0]   sc_ready = s[W-26 -: 8];
            wire [9:0]   sc_addr  = s[35:26];
            wire         sc_tick  = s[25];
            wire         sc_walk  = s[24];
            wire [23:0]  steps    = s[23:0];

            // The pre-grant keeps the reader requests it saw, and the kind of
            // read is picked from them here, off the arbiter's path. Ring i
            // matters only when it holds the pre-grant, so its own request
            // bit stands for the kind of read in the per-ring logic.
            wire         pg_scrub = !pg_want[pg_ring];

            wire         i3_valid = i3[4];
            wire [2:0]   i3_ring  = i3[3:1];
            wire         i3_scrub = i3[0];
            wire         i4_valid = i4[4];
            wire [2:0]   i4_ring  = i4[3:1];
            wire         i4_scrub = i4[0];
            wire         i5_valid = i5[4];
            wire [2:0]   i5_ring  = i5[3:1];
            wire         i5_scrub = i5[0];

            // Pre-grant among requests registered here, so that the readers'
            // long routes end on flops. The readers send the next state of
            // their request, so the register adds no cycle. A reader learns
            // of an issue a cycle late, so its request is masked for two
            // cycles, from one-hot copies of the rings. The rotation
            // starts above the last ring granted, or at a ring whose issue
            // was blocked last cycle. Both starts are kept as thermometers,
            // so that neither the issue check nor an index compare precedes
            // the order.
            (* keep *) wire [7:0]  elig;
            (* keep *) wire [7:0]  above;
            (* keep *) wire [63:0] ahead;   // ring j goes ahead of ring i at [i*8 + j]

            // The write and read addresses are compared in bit pairs kept as
            // nets, because ABC otherwise maps each compare as a chain of
            // five LUTs ahead of the issue decision.
            (* keep *) wire [39:0] same_rd, same_sc;
            wire [7:0]  hit_rd, hit_sc;

            for (r = 0; r < 8; r = r + 1) begin : g_ring
                for (t = 0; t < 5; t = t + 1) begin : g_pair
                    assign same_rd[r*5 + t] = (ra_addr[r*10 + t*2 +: 2] == rd_addr_q[k*80 + r*10 + t*2 +: 2]);
                    assign same_sc[r*5 + t] = (ra_addr[r*10 + t*2 +: 2] == sc_addr[t*2 +: 2]);
                end
                assign hit_rd[r] = ra_we[r] && (&same_rd[r*5 +: 5]);
                assign hit_sc[r] = ra_we[r] && (&same_sc[r*5 +: 5]);

                // one LUT, because every mask is registered
                assign elig[r]  = ((req_q[r] && !held[r]) || sc_ready[r]) && !pg_hot[r];
                assign above[r] = blocked ? retry_th[r] : last_th[r];
                for (t = 0; t < 8; t = t + 1) begin : g_order
                    if (t < r) begin : g_low
                        assign ahead[r*8 + t] = above[t] || !above[r];
                    end else if (t > r) begin : g_high
                        assign ahead[r*8 + t] = above[t] && !above[r];
                    end else begin : g_self
                        assign ahead[r*8 + t] = 1'b0;
                    end
                end
            end

            reg  [7:0]   issue, wback, write, returns, wb_hot_n, sc_ready_n;
            reg  [7:0]   gnt_hot;
            reg  [79:0]  addr;
            reg  [7:0]   last_th_n, retry_th_n;
            reg  [2:0]   gnt_idx;
            reg          high_any, lower_high, lower_all;
            reg          gnt_any, issued;
            reg  [23:0]  steps_n;
            reg          sc_pend, sc_busy, sc_hit, hit_b;
            reg          sc_idle, sc_start;
            integer      i;

            always @* begin
                // issue of last cycle's pre-grant, checked against this
                // cycle's realigner writes; a read waits while port B writes
                // and while port A writes the same word, because the block
                // RAM returns undefined data on a cross-port collision
                issued = 1'b0;
                for (i = 0; i < 8; i = i + 1) begin
                    addr[i*10 +: 10] = pg_want[i] ? rd_addr_q[k*80 + i*10 +: 10] : sc_addr;
                    issue[i] = pg_hot[i] && !rb_we[i] && !(pg_want[i] ? hit_rd[i] : hit_sc[i]);
                    issued   = issued || issue[i];
                    wback[i]    = i5_valid && i5_scrub && (i5_ring == i[2:0]);
                    wb_hot_n[i] = i3_valid && i3_scrub && (i3_ring == i[2:0]);
                    returns[i]  = i4_valid && !i4_scrub && (i4_ring == i[2:0]);
                end

                // pre-grant for the next cycle, one-hot, and its index
                gnt_any = elig != 8'd0;
                for (i = 0; i < 8; i = i + 1)
                    gnt_hot[i] = elig[i] && (elig & ahead[i*8 +: 8]) == 8'd0;
                gnt_idx = {|(gnt_hot & 8'hf0), |(gnt_hot & 8'hcc), |(gnt_hot & 8'haa)};

                // next starts: above the grant, which lies above an eligible
                // ring below i of the same half; or unchanged without a grant
                high_any = (elig & above) != 8'd0;
                for (i = 0; i < 8; i = i + 1) begin
                    lower_high    = (elig & above & ((8'd1 << i) - 8'd1)) != 8'd0;
                    lower_all     = (elig & ((8'd1 << i) - 8'd1)) != 8'd0;
                    last_th_n[i]  = high_any ? lower_high : gnt_any ? lower_all : above[i];
                    retry_th_n[i] = (i[2:0] >= pg_ring);
                end

                // scrub steps at the common address
                sc_idle  = 1'b1;
                for (i = 0; i < 8; i = i + 1) begin
                    sc_pend = steps[i*3 + 2];
                    sc_busy = steps[i*3 + 1];
                    sc_hit  = steps[i*3];
                    hit_b   = rb_we[i] && (rb_addr[i*10 +: 10] == sc_addr);
                    sc_idle = sc_idle && !sc_pend && !sc_busy;

                    // write back in the data cycle unless a write reached the
                    // word or port B is taken; a double-bit word is kept
                    write[i] = wback[i] && !sc_hit && !hit_sc[i] && !rb_we[i] && !s2_ded;

                    if (pg_hot[i] && !pg_want[i] && !rb_we[i] && !hit_sc[i]) begin
                        sc_busy = 1'b1;
                        sc_pend = 1'b0;
                        sc_hit  = 1'b0;
                    end else if (sc_busy) begin
                        sc_hit = sc_hit || hit_sc[i] || hit_b;
                    end
                    if (wback[i]) begin
                        sc_busy = 1'b0;
                        if (!write[i] && !s2_ded)
                            sc_pend = 1'b1;
                    end
                    steps_n[i*3 +: 3] = {sc_pend, sc_busy, sc_hit};
                end

                // A tick is kept until the walk of the last address is over,
                // then starts one in every ring.
                sc_start = sc_idle && !sc_walk && (sc_tick || scrub_tick);
                if (sc_start)
                    for (i = 0; i < 8; i = i + 1)
                        steps_n[i*3 + 2] = 1'b1;

                // A ring's step is busy until its write-back, so the
                // write-back mask is needed for reader requests alone.
                for (i = 0; i < 8; i = i + 1)
                    sc_ready_n[i] = steps_n[i*3 + 2] && !steps_n[i*3 + 1];
            end

            // The kept requests leave out the pre-grant mask. They are only
            // read at the ring granted, which never holds the pre-grant.
            assign arb_d[k*WA +: WA] = {rd_req[k*8 +: 8], last_th_n, retry_th_n, pg_valid && !issued,
                                        gnt_any, gnt_idx, gnt_hot, req_q & ~held,
                                        (issue & pg_want) | wb_hot_n};

            assign state_d[k*W +: W] = {issued, pg_ring, pg_scrub,
                                        i1, i2, i3, i4, sc_ready_n,
                                        sc_idle && sc_walk ? sc_addr + 10'd1 : sc_addr,
                                        !sc_start && (sc_tick || scrub_tick),
                                        sc_start || (sc_walk && !sc_idle), steps_n};

            assign rd_grant[k*8 +: 8]  = issue & pg_want;
            assign ret_valid[k*8 +: 8] = returns;

            if (k == 0) begin : g_data
                assign issue0    = issue;
                assign write0    = write;
                assign addr0     = addr;
                assign pg_hot0   = pg_hot;
                assign pg_ring0  = pg_ring;
                assign pg_scrub0 = pg_scrub;
                assign i3_ring0  = i3[3:1];
                assign i5_valid0 = i5_valid;
                assign i5_ring0  = i5_ring;

`ifndef SYNTHESIS
                // reference grant: lowest eligible ring above the start, else
                // lowest eligible ring
                wire [7:0] high = elig & above;
                wire [3:0] pick_high = first_set(high);
                wire [3:0] pick_all  = first_set(elig);
                wire [2:0] pick      = pick_high[3] ? pick_high[2:0] : pick_all[2:0];

                // the rotation as an index of the last ring granted
                reg  [2:0] last_ref;
                wire [2:0] retry = i1[3:1];
                integer    n;

                // Cycles that a ring's reader request stood without a
                // pre-grant. A blocked issue restarts the rotation at its
                // ring, and a scrub write-back of the ring masks it for a
                // cycle, in which the rotation can pass it. Eight cycles are
                // checked between such events, and the longest wait overall
                // is reported at the end.
                reg  [3:0] waited [0:7];
                reg  [7:0] spell [0:7];
                reg  [7:0] spell_max;

                always @(posedge clk or negedge rst_vote)
                    if (!rst_vote) begin
                        last_ref <= 3'd7;
                        spell_max <= 8'd0;
                        for (n = 0; n < 8; n = n + 1) begin
                            waited[n] <= 4'd0;
                            spell[n]  <= 8'd0;
                        end
                    end else begin
                        last_ref <= pick_all[3] ? pick : blocked ? retry - 3'd1 : last_ref;
                        for (n = 0; n < 8; n = n + 1) begin
                            if (gnt_hot[n] || !req_q[n] || held[n] || blocked)
                                waited[n] <= 4'd0;
                            else
                                waited[n] <= waited[n] + 4'd1;
                            if (gnt_hot[n] || !req_q[n] || (held[n] && !(i4_valid && i4_scrub && i4_ring == n[2:0])))
                                spell[n] <= 8'd0;
                            else if (spell[n] != 8'hff)
                                spell[n] <= spell[n] + 8'd1;
                            if (spell[n] > spell_max)
                                spell_max <= spell[n];
                        end
                    end

                final
                    $display("read engine: longest wait of a reader request %0d cycles", spell_max + 8'd1);

                always @(posedge clk) begin
                    for (n = 0; n < 8; n = n + 1) begin
                        if (rst_vote && above[n] != (blocked ? (n[2:0] >= retry) : (n[2:0] > last_ref)))
                            $display("ERROR: %m: rotation start differs from the last grant at %0t", $time);
                        if (rst_vote && waited[n] >= 4'd8)
                            $display("ERROR: %m: ring %0d requested for eight cycles without a grant at %0t",
                                     n, $time);
                    end
                    if (pg_hot != (pg_valid ? 8'd1 << pg_ring : 8'd0))
                        $display("ERROR: %m: one-hot pre-grant differs from its index at %0t", $time);
                    if (rst_vote && gnt_hot != (pick_all[3] ? 8'd1 << pick : 8'd0))
                        $display("ERROR: %m: pre-grant differs from the rotating order at %0t", $time);
                    for (n = 0; n < 8; n = n + 1)
                        if (rst_vote && ((i4_valid && i4_scrub && i4_ring == n[2:0] && !held[n]) ||
                                         sc_ready[n] != (steps[n*3 + 2] && !steps[n*3 + 1])))
                            $display("ERROR: %m: ring %0d masks differ from the scrub steps at %0t", n, $time);
                    for (n = 0; n < 8; n = n + 1)
                        if (rst_vote && pg_hot[n] && pg_want[n] && rd_addr_q[n*10 +: 10] != rd_addr[n*10 +: 10])
                            $display("ERROR: %m: ring %0d read address moved after its pre-grant at %0t", n, $time);
                end
`endif
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Port B of each ring, driven by copy 0
    // ------------------------------------------------------------------------

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_port
            wire [9:0] scrub_addr = state_q[35:26];

            // The read address is selected by the pre-grant alone, because a
            // blocked issue leaves port B disabled and a scrub write-back
            // never falls in a cycle in which its ring holds the pre-grant.
            wire       pre_granted = pg_hot0[p];

            assign b_en[p] = rb_we[p] || issue0[p] || write0[p];
            assign b_we[p] = rb_we[p] || write0[p];
            assign b_addr[p*10 +: 10]   = rb_we[p]    ? rb_addr[p*10 +: 10] :
                                          pre_granted ? addr0[p*10 +: 10] : scrub_addr;
            assign b_data[p*128 +: 128] = rb_we[p] ? rb_data[p*128 +: 128] : s2_data;

`ifndef SYNTHESIS
            always @(posedge clk)
                if (rst_vote && write0[p] && pre_granted)
                    $display("ERROR: %m: scrub write-back under a pre-grant at %0t", $time);
`endif
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------

    // the issuing reader's rotation, from the pre-grant register
    wire [1:0] rot0 = pg_scrub0 ? 2'd0 : rd_rot[pg_ring0*2 +: 2];

    // The ring select is decoded to one bit per ring and applied as an
    // AND-OR, which takes two LUT levels per bit against three for an 8:1 mux.
    wire [7:0]   rd_sel = 8'd1 << i3_ring0;
    (* keep *) wire [575:0] rd_pair;
    wire [143:0] rd_word;

    genvar q;
    generate
        for (q = 0; q < 4; q = q + 1) begin : g_pair
            assign rd_pair[q*144 +: 144] = (b_dout[(2*q)*144 +: 144] & {144{rd_sel[2*q]}}) |
                                           (b_dout[(2*q+1)*144 +: 144] & {144{rd_sel[2*q+1]}});
        end
    endgenerate

    assign rd_word = rd_pair[0 +: 144] | rd_pair[144 +: 144] | rd_pair[288 +: 144] | rd_pair[432 +: 144];

    always @(posedge clk) begin
        rot1    <= rot0;
        rot2    <= rot1;
        rot3    <= rot2;
        rot4    <= rot3;
        s1_code <= rd_word;
        s2_data <= (rot4 == 2'd0) ? dec_data : 128'd0;
        s2_rot1 <= (rot4 == 2'd1) ? {dec_data[7:0],  dec_data[127:8]}  : 128'd0;
        s2_rot2 <= (rot4 == 2'd2) ? {dec_data[15:0], dec_data[127:16]} : 128'd0;
        s2_sec  <= |dec_sec;
        s2_ded  <= |dec_ded;
    end

    always @(posedge clk or negedge rst_vote)
        if (!rst_vote) begin
            ecc_sec <= 8'd0;
            ecc_ded <= 8'd0;
        end else begin
            ecc_sec <= (i5_valid0 && s2_sec) ? (8'd1 << i5_ring0) : 8'd0;
            ecc_ded <= (i5_valid0 && s2_ded) ? (8'd1 << i5_ring0) : 8'd0;
        end

endmodule

`default_nettype wire
