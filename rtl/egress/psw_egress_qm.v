// ============================================================================
// psw_egress_qm.v  Queue manager free space and admission FIFO
// ============================================================================
`default_nettype none

module psw_egress_qm (
    input  wire         clk,
    input  wire [2:0]   rst_n,

    // admission handshake
    input  wire         adm_req,
    input  wire [10:0]  adm_len,
    input  wire [7:0]   adm_mask,
    input  wire [2:0]   adm_src,
    input  wire [15:0]  adm_seq,
    output wire         adm_ack,
    output wire [7:0]   adm_granted,

    // admission record to the realigner
    output wire         rec_valid,
    output wire [7:0]   rec_mask,
    output wire [10:0]  rec_len,
    output wire [2:0]   rec_src,
    output wire [15:0]  rec_seq,
    input  wire         rec_pop,

    // releases, copy k of port p at [k*8 + p]
    input  wire [23:0]  rel_valid,
    input  wire [263:0] rel_bytes,

    output reg  [7:0]   stat_egress_drop,

    // admission event tap
    output wire [2:0]   ev_admit_src,
    output wire [15:0]  ev_admit_seq,
    output wire [7:0]   ev_admit_mask
);

    localparam [14:0] RING_BYTES = 15'd16384;

    wire rst_vote;
    psw_vote3 #(.W(1)) u_rst_vote (
        .a (rst_n[0]), .b (rst_n[1]), .c (rst_n[2]), .y (rst_vote));

    // ------------------------------------------------------------------------
    // Triplicated state
    // ------------------------------------------------------------------------

    wire [3*120-1:0] free_d, free_q;
    wire [3*8-1:0]   wr_d, wr_q, rd_d, rd_q;
    wire [3*9-1:0]   count_d, count_q;

    psw_tmr_reg #(.W(120), .INIT({8{RING_BYTES}}), .SHARE(1)) u_free (
        .clk (clk), .rst_n (rst_n), .d (free_d), .q (free_q));

    psw_tmr_reg #(.W(8), .SHARE(1)) u_wr (
        .clk (clk), .rst_n (rst_n), .d (wr_d), .q (wr_q));

    psw_tmr_reg #(.W(8), .SHARE(1)) u_rd (
        .clk (clk), .rst_n (rst_n), .d (rd_d), .q (rd_q));

    // records in the store and a flag of any, kept apart from the pointers
    // for short full and empty tests
    psw_tmr_reg #(.W(9), .SHARE(1)) u_count (
        .clk (clk), .rst_n (rst_n), .d (count_d), .q (count_q));

    // A request is taken into a register in its first cycle and decided in
    // the next, so no path runs from the ingress ports into the free-space
    // counters. The ingress holds the request until the acknowledge anyway.
    wire [3*50-1:0] req_d, req_q;

    psw_tmr_reg #(.W(50), .SHARE(1)) u_req (
        .clk (clk), .rst_n (rst_n), .d (req_d), .q (req_q));

    // The record is written into the store one cycle after its admission,
    // which keeps the free-space compare out of the RAM write enables. The
    // staged grant and size also debit the free space in that cycle.
    wire [3*39-1:0] stage_d, stage_q;

    psw_tmr_reg #(.W(39), .SHARE(1)) u_stage (
        .clk (clk), .rst_n (rst_n), .d (stage_d), .q (stage_q));

    wire [2:0]  ack;
    wire [23:0] grant;
    wire [2:0]   filled;
    wire [911:0] bank_words;

    genvar k, p;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_copy
            wire [7:0]  wr     = wr_q[k*8 +: 8];
            wire [7:0]  rd     = rd_q[k*8 +: 8];
            wire        staged = stage_q[k*39 + 38];
            wire [7:0]  taken  = stage_q[k*39 + 30 +: 8];
            wire [10:0] debit  = stage_q[k*39 + 19 +: 11];
            wire [37:0] record = {taken, debit - 11'd8, stage_q[k*39 +: 19]};
            wire [7:0]  count  = count_q[k*9 +: 8];
            wire        any    = count_q[k*9 + 8];
            wire        full   = count[7] || (count == 8'd127 && staged);

            // request taken last cycle, with len + 24 for the admission test
            // and len + 8 for the debit
            wire        held      = req_q[k*50 + 49];
            wire [10:0] req_need  = req_q[k*50 + 38 +: 11];
            wire [10:0] req_bytes = req_q[k*50 + 27 +: 11];
            wire [7:0]  req_mask  = req_q[k*50 + 19 +: 8];
            wire [18:0] req_tag   = req_q[k*50 +: 19];

            assign filled[k] = any;
            // no acknowledge while the unit is held in reset; the vote, so that
            // one reset copy alone never lets two copies take a request twice
            assign ack[k]   = held && !full && rst_vote;

            assign req_d[k*50 +: 50] = held ? {!ack[k], req_q[k*50 +: 49]} :
                                              {adm_req, adm_len + 11'd24, adm_len + 11'd8,
                                               adm_mask, adm_src, adm_seq};

            // admission rule and free-space update per port
            for (p = 0; p < 8; p = p + 1) begin : g_port
                wire [14:0] free_now = free_q[k*120 + p*15 +: 15];
                // need is at most 1,518 + 24, below 2,048
                wire        fits     = (free_now[14:11] != 4'd0) || (free_now[10:0] >= req_need);

                // A grant is debited in the cycle after it, together with any
                // release of that cycle. No request is decided in that cycle,
                // because the acknowledge clears the request register.
                wire        take     = staged && taken[p];
                wire [14:0] add      = rel_valid[k*8 + p] ? {4'd0, rel_bytes[k*88 + p*11 +: 11]} :
                                                            15'd0;
                wire [14:0] sub      = take ? ~{4'd0, debit} : 15'd0;

                // free + add - debit as a carry-save row and one carry chain
                wire [14:0] sum      = free_now ^ add ^ sub;
                wire [14:0] carry    = (free_now & add) | (free_now & sub) | (add & sub);
                wire [15:0] total    = {sum, 1'b1} + {carry[13:0], 1'b0, take};

                assign grant[k*8 + p] = req_mask[p] && fits;
                assign free_d[k*120 + p*15 +: 15] = total[15:1];
            end

            // A frame with an empty grant never reaches the bus, so it leaves
            // no record for the realigner.
            wire push = ack[k] && (grant[k*8 +: 8] != 8'd0);

            // The realigner's pop comes back over a long route in the cycle
            // in which it sees rec_valid, so both outcomes are made from
            // registers and the pop only selects between them.
            wire       pop       = rec_pop && any;
            wire [7:0] count_add = count + {7'd0, staged};
            wire [7:0] count_sub = count_add - 8'd1;

            assign stage_d[k*39 +: 39] = {push, grant[k*8 +: 8], req_bytes, req_tag};
            assign wr_d[k*8 +: 8] = wr + {7'd0, staged};
            assign rd_d[k*8 +: 8] = pop ? rd + 8'd1 : rd;
            assign count_d[k*9 +: 9] = pop ? {count_sub != 8'd0, count_sub} : {any || staged, count_add};

            // record store, one distributed RAM per copy, in eight banks of 16
            for (p = 0; p < 8; p = p + 1) begin : g_bank
                reg  [37:0] store [0:15];

                always @(posedge clk)
                    if (staged && wr[6:4] == p)
                        store[wr[3:0]] <= record;

                assign bank_words[(p*3 + k)*38 +: 38] = store[rd[3:0]];
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Record read
    // ------------------------------------------------------------------------

    // Each bank's three copies are voted and gated by the one-hot bank select
    // in one LUT per bit, and the eight banks are then ORed. This takes 11
    // LUTs per bit against 16 for a select per copy and a vote after it.
    wire [7:0]   bank_sel = 8'd1 << rd_q[6:4];
    (* keep *) wire [303:0] bank_voted;
    wire [37:0]  rec_voted;

    generate
        for (p = 0; p < 8; p = p + 1) begin : g_read
            wire [37:0] copy0 = bank_words[(p*3)*38 +: 38];
            wire [37:0] copy1 = bank_words[(p*3 + 1)*38 +: 38];
            wire [37:0] copy2 = bank_words[(p*3 + 2)*38 +: 38];

            assign bank_voted[p*38 +: 38] = ((copy0 & copy1) | (copy0 & copy2) | (copy1 & copy2)) &
                                            {38{bank_sel[p]}};
        end
    endgenerate

    assign rec_voted = bank_voted[0 +: 38]   | bank_voted[38 +: 38]  | bank_voted[76 +: 38]  |
                       bank_voted[114 +: 38] | bank_voted[152 +: 38] | bank_voted[190 +: 38] |
                       bank_voted[228 +: 38] | bank_voted[266 +: 38];

    // ------------------------------------------------------------------------
    // Outputs from the voted record and copy 0
    // ------------------------------------------------------------------------

    assign rec_valid = filled[0];
    assign {rec_mask, rec_len, rec_src, rec_seq} = rec_voted;

    assign adm_ack     = ack[0];
    assign adm_granted = ack[0] ? grant[7:0] : 8'd0;

    assign ev_admit_mask = req_q[19 +: 8];
    assign ev_admit_src  = req_q[16 +: 3];
    assign ev_admit_seq  = req_q[15:0];

    always @(posedge clk or negedge rst_vote)
        if (!rst_vote)
            stat_egress_drop <= 8'd0;
        else
            stat_egress_drop <= ack[0] ? req_q[19 +: 8] & ~grant[7:0] : 8'd0;

`ifndef SYNTHESIS
    // a decision must never see a grant that is not yet debited
    always @(posedge clk)
        if (rst_vote && ack[0] && stage_q[38] && stage_q[30 +: 8] != 8'd0)
            $display("ERROR: %m: admission decided before the last grant was debited at %0t", $time);

    always @(posedge clk)
        if (rst_vote && (filled[0] != (wr_q[7:0] != rd_q[7:0]) || count_q[7:0] != wr_q[7:0] - rd_q[7:0]))
            $display("ERROR: %m: record count or flag differs from the pointers at %0t", $time);
`endif

endmodule

`default_nettype wire
