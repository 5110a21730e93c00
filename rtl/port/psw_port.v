// ============================================================================
// psw_port.v  One Ethernet port: MAC receive and transmit, both FIFOs
// ============================================================================
`default_nettype none

module psw_port (
    // receive clock
    input  wire        rx_clk,
    input  wire [2:0]  rx_rst_n,
    input  wire [7:0]  rx_d,
    input  wire        rx_ctl_r,
    input  wire        rx_ctl_f,
    output wire        rx_alive,

    // fabric clock
    input  wire        clk_fab,
    input  wire [2:0]  fab_rst_n,
    input  wire        port_down,
    output wire        rxf_valid,
    output wire [23:0] rxf_data,
    output wire [1:0]  rxf_count,
    output wire        rxf_eof,
    output wire        rxf_bad,
    output wire [2:0]  rxf_code,
    input  wire        rxf_pop,
    input  wire        txf_valid,
    input  wire [23:0] txf_data,
    input  wire [1:0]  txf_count,
    input  wire        txf_eof,
    input  wire        txf_abort,
    output reg         txf_ready,
    output reg         stat_tx_frame,
    output reg         stat_tx_abort,
    output reg         stat_tx_fcs,
    output reg  [10:0] stat_tx_len,
    output wire        ecc_sec_rxf,
    output wire        ecc_ded_rxf,

    // transmit clock
    input  wire        clk_tx,
    input  wire [2:0]  tx_rst_n,
    output wire [7:0]  tx_d,
    output wire        tx_ctl_r,
    output wire        tx_ctl_f,
    output wire        ecc_sec_txf,
    output wire        ecc_ded_txf
);

    genvar k;

    wire fab_rst_v;

    psw_vote3 #(.W(1)) u_fab_rst (.a(fab_rst_n[0]), .b(fab_rst_n[1]), .c(fab_rst_n[2]),
                                  .y(fab_rst_v));

    // ========================================================================
    // Receive
    // ========================================================================

    wire        mac_valid, mac_ready, mac_run;
    wire [27:0] mac_data;

    psw_mac_rx u_mac_rx (
        .clk        (rx_clk),
        .rst_n      (rx_rst_n),
        .rx_d       (rx_d),
        .rx_ctl_r   (rx_ctl_r),
        .rx_ctl_f   (rx_ctl_f),
        .rx_alive   (rx_alive),
        .fifo_valid (mac_valid),
        .fifo_data  (mac_data),
        .fifo_ready (mac_ready),
        .fifo_run   (mac_run));

    wire        rq_valid, rq_bad, rq_run, cut;
    wire [27:0] rq_data;

    psw_afifo #(.DW(28), .AW(9), .MARK(0)) u_rxfifo (
        .wclk         (rx_clk),
        .wrst_n       (rx_rst_n),
        .w_hold       (1'b0),
        .w_valid      (mac_valid),
        .w_data       (mac_data),
        .w_mark       (1'b0),
        .w_ready      (mac_ready),
        .w_run        (mac_run),
        .w_ready_next (),
        .w_run_next   (),
        .rclk         (clk_fab),
        .rrst_n       (fab_rst_n),
        .r_hold       (port_down),
        .r_valid      (rq_valid),
        .r_data       (rq_data),
        .r_bad        (rq_bad),
        .r_pop        (rxf_pop && !cut),
        .r_run        (rq_run),
        .r_fill       (),
        .r_mark_ahead (),
        .r_sec        (ecc_sec_rxf),
        .r_ded        (ecc_ded_rxf));

    // ------------------------------------------------------------------------
    // Frames cut by a receive reset
    // ------------------------------------------------------------------------
    // A reset of the receive domain alone restarts the FIFO, and the words of
    // the next frame would join the part of the cut frame already taken. When
    // the read side stops inside a frame, that frame is closed with an
    // overflow end word ahead of any new word, so staging discards it.

    wire [2:0] open_q, open_d, cut_q, cut_d;
    wire       word_taken = rxf_pop && rq_valid && !cut;
    wire       cut_taken  = rxf_pop && cut;
    wire       rq_eof     = rq_data[26] && !rq_bad;

    assign cut = cut_q[0];

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_cut
            assign open_d[k] = !port_down && !cut_taken &&
                               (word_taken ? !rq_eof : open_q[k]);
            assign cut_d[k]  = !port_down && !cut_taken && (cut_q[k] || (open_q[k] && !rq_run));
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Uncorrectable words
    // ------------------------------------------------------------------------
    // A word with a double-bit error is passed on as three data bytes,
    // because its end flag cannot be trusted, and the next end word closes
    // the frame with code 7. When the hit word was itself an end word, that
    // next end word belongs to the following frame, and both go as one.

    wire [2:0] ecc_hit_q, ecc_hit_d;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_ecc_hit
            assign ecc_hit_d[k] = !rq_run     ? 1'b0 :
                                  !word_taken ? ecc_hit_q[k] :
                                  rq_bad      ? 1'b1 :
                                  rq_data[26] ? 1'b0 : ecc_hit_q[k];
        end
    endgenerate

    wire ecc_code = rq_eof && ecc_hit_q[0];
    wire rq_flag  = rq_eof && (ecc_hit_q[0] || rq_data[27]);

    // status word of a cut frame: code 5, count 1
    assign rxf_valid = cut || rq_valid;
    assign rxf_eof   = cut || rq_eof;
    assign rxf_bad   = cut || rq_flag;
    assign rxf_code  = cut ? 3'd5 : ecc_code ? 3'd7 : rq_flag ? rq_data[2:0] : 3'd0;
    assign rxf_count = cut ? 2'd1 : rq_bad ? 2'd3 : ecc_code ? 2'd1 : rq_data[25:24];
    assign rxf_data  = {rq_data[23:8], cut ? 8'd5 : ecc_code ? 8'd7 : rq_data[7:0]};

    // ========================================================================
    // Transmit FIFO, write side
    // ========================================================================
    // If the transmit side resets while a frame is being written, the rest of
    // that frame is taken and dropped, so that the MAC restarts on a frame
    // boundary.

    wire        tw_ready_next, tw_run_next;
    wire        tw_run;
    wire [5:0]  tw_state_q, tw_state_d;
    wire        tw_skip0  = tw_state_q[1];
    wire        tw_accept = txf_valid && txf_ready;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_tw
            wire in_frame = tw_state_q[2*k];
            wire skip     = tw_state_q[2*k+1];
            assign tw_state_d[2*k]   = tw_accept ? !txf_eof : in_frame;
            assign tw_state_d[2*k+1] = skip ? !(tw_accept && txf_eof) : (!tw_run && in_frame);
        end
    endgenerate

    // Ready leaves the port from a flop, loaded with the next cycle's ready
    // of the FIFO or, while skipping, its run flag. The egress is far away,
    // so no logic may follow it. A write also needs the FIFO's own voted
    // ready, and the flop's ready keeps two words more free than that, so an
    // upset of the flop finds room and loses no word.
    always @(posedge clk_fab or negedge fab_rst_v)
        if (!fab_rst_v)
            txf_ready <= 1'b0;
        else
            txf_ready <= tw_state_d[1] ? tw_run_next : tw_ready_next;

    // ========================================================================
    // Transmit FIFO and MAC transmit
    // ========================================================================

    wire        tq_valid, tq_bad, tq_pop, tq_run, tq_mark;
    wire [27:0] tq_data;
    wire [9:0]  tq_fill;
    wire [2:0]  report_toggle, report_rst_n;
    wire [12:0] report;

    psw_afifo #(.DW(28), .AW(9), .MARK(1), .SPLIT(1)) u_txfifo (
        .wclk         (clk_fab),
        .wrst_n       (fab_rst_n),
        .w_hold       (1'b0),
        .w_valid      (tw_accept && !tw_skip0),
        .w_data       ({txf_abort, txf_eof, txf_count, txf_data}),
        .w_mark       (txf_eof),
        .w_ready      (),
        .w_run        (tw_run),
        .w_ready_next (tw_ready_next),
        .w_run_next   (tw_run_next),
        .rclk         (clk_tx),
        .rrst_n       (tx_rst_n),
        .r_hold       (1'b0),
        .r_valid      (tq_valid),
        .r_data       (tq_data),
        .r_bad        (tq_bad),
        .r_pop        (tq_pop),
        .r_run        (tq_run),
        .r_fill       (tq_fill),
        .r_mark_ahead (tq_mark),
        .r_sec        (ecc_sec_txf),
        .r_ded        (ecc_ded_txf));

    // Copy k of the fabric reset clears copy k of the report toggle, with
    // its release taken into the transmit clock.
    psw_sync #(.W(1)) u_copy0_report_rst (.clk(clk_tx), .rst_n(fab_rst_n[0]), .d(1'b1), .q(report_rst_n[0]));
    psw_sync #(.W(1)) u_copy1_report_rst (.clk(clk_tx), .rst_n(fab_rst_n[1]), .d(1'b1), .q(report_rst_n[1]));
    psw_sync #(.W(1)) u_copy2_report_rst (.clk(clk_tx), .rst_n(fab_rst_n[2]), .d(1'b1), .q(report_rst_n[2]));

    psw_mac_tx u_mac_tx (
        .clk           (clk_tx),
        .rst_n         (tx_rst_n),
        .report_rst_n  (report_rst_n),
        .fifo_valid    (tq_valid),
        .fifo_data     (tq_data),
        .fifo_bad      (tq_bad),
        .fifo_pop      (tq_pop),
        .fifo_run      (tq_run),
        .fifo_fill     (tq_fill),
        .fifo_mark     (tq_mark),
        .tx_d          (tx_d),
        .tx_ctl_r      (tx_ctl_r),
        .tx_ctl_f      (tx_ctl_f),
        .report_toggle (report_toggle),
        .report        (report));

    // ========================================================================
    // Frame reports into the fabric clock
    // ========================================================================
    // The report word is held for a whole frame (at least 84 byte times)
    // after its toggle, so it is stable long before the toggle arrives. Both
    // ends of the crossing are cleared by the fabric reset and neither by the
    // transmit reset, so every change of the toggle is one frame.

    wire [2:0] toggle_s, toggle_late_q, toggle_seen_q;
    wire       report_event = toggle_late_q[0] != toggle_seen_q[0];

    psw_sync #(.W(1)) u_copy0_toggle (.clk(clk_fab), .rst_n(fab_rst_n[0]), .d(report_toggle[0]), .q(toggle_s[0]));
    psw_sync #(.W(1)) u_copy1_toggle (.clk(clk_fab), .rst_n(fab_rst_n[1]), .d(report_toggle[1]), .q(toggle_s[1]));
    psw_sync #(.W(1)) u_copy2_toggle (.clk(clk_fab), .rst_n(fab_rst_n[2]), .d(report_toggle[2]), .q(toggle_s[2]));

    // ========================================================================
    // Fabric-side state
    // ========================================================================
    // {receive frame cut, receive frame open, toggle seen, toggle late,
    // uncorrectable word seen, write skip, write in frame}, one triplicated
    // register

    wire [20:0] fab_q, fab_d;

    // Voted in every copy, because copy k loads copy k's toggle synchronizer.
    // With one shared next state, a reset of copy 0 alone would clear the
    // toggle seen by all three and report a frame that was never sent.
    psw_tmr_reg #(.W(7)) u_fab_state (.clk(clk_fab), .rst_n(fab_rst_n), .d(fab_d), .q(fab_q));

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_fab
            assign fab_d[7*k +: 7] = {cut_d[k], open_d[k], toggle_late_q[k], toggle_s[k],
                                      ecc_hit_d[k], tw_state_d[2*k +: 2]};
            assign cut_q[k]               = fab_q[7*k+6];
            assign open_q[k]              = fab_q[7*k+5];
            assign toggle_seen_q[k]       = fab_q[7*k+4];
            assign toggle_late_q[k]       = fab_q[7*k+3];
            assign ecc_hit_q[k]           = fab_q[7*k+2];
            assign tw_state_q[2*k +: 2]   = fab_q[7*k +: 2];
        end
    endgenerate

    always @(posedge clk_fab or negedge fab_rst_v)
        if (!fab_rst_v) begin
            stat_tx_frame <= 1'b0;
            stat_tx_abort <= 1'b0;
            stat_tx_fcs   <= 1'b0;
            stat_tx_len   <= 11'd0;
        end else begin
            stat_tx_frame <= report_event && !report[1];
            stat_tx_abort <= report_event && report[1];
            stat_tx_fcs   <= report_event && report[0];
            if (report_event)
                stat_tx_len <= report[12:2];
        end

endmodule

`default_nettype wire
