// ============================================================================
// psw_ecclog_src.v  ECC event collector of one clock domain
// ============================================================================
`default_nettype none

module psw_ecclog_src #(
    parameter N  = 8,
    parameter PW = 7
) (
    input  wire         clk,
    input  wire [2:0]   rst_n,
    input  wire [N-1:0] sec,
    input  wire [N-1:0] ded,

    // held from req until ack, read by the register domain
    output wire         req,
    output reg  [PW*N-1:0] snap_sec,
    output reg  [PW*N-1:0] snap_ded,
    input  wire         ack
);

    wire run;

    psw_vote3 #(.W(1)) u_vote (.a (rst_n[0]), .b (rst_n[1]), .c (rst_n[2]), .y (run));

    wire ack_s;

    psw_sync #(.W(1)) u_ack_sync (.clk (clk), .rst_n (1'b1), .d (ack), .q (ack_s));

    // {req}
    wire [2:0] req_q;
    wire [2:0] req_d;
    wire [2:0] load;
    reg        any;

    genvar k, r;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_req
            assign load[k]  = !req_q[k] && !ack_s && any;
            assign req_d[k] = req_q[k] ? !ack_s : load[k];
        end
    endgenerate

    psw_tmr_reg #(.W(1), .SHARE(1)) u_req (.clk (clk), .rst_n (rst_n), .d (req_d), .q (req_q));

    assign req = req_q[0];

    // ------------------------------------------------------------------------
    // Pending counts
    // ------------------------------------------------------------------------

    // A snapshot round trip takes under 1 us, as the walker visits all 36
    // RAMs. Counts saturate at 2**PW - 1 per round, so a RAM that reports
    // on every cycle is logged at that many events per microsecond.
    localparam [PW-1:0] FULL = {PW{1'b1}};
    localparam [PW-1:0] ONE  = {{(PW-1){1'b0}}, 1'b1};
    localparam [PW-1:0] NONE = {PW{1'b0}};

    reg [PW*N-1:0] pend_sec, pend_ded;
    integer        i;

    always @* begin
        any = 1'b0;
        for (i = 0; i < N; i = i + 1)
            any = any || pend_sec[PW*i +: PW] != NONE || pend_ded[PW*i +: PW] != NONE;
    end

    generate
        for (r = 0; r < N; r = r + 1) begin : g_pend
            wire [PW-1:0] s = pend_sec[PW*r +: PW];
            wire [PW-1:0] d = pend_ded[PW*r +: PW];

            always @(posedge clk or negedge run)
                if (!run) begin
                    pend_sec[PW*r +: PW] <= NONE;
                    pend_ded[PW*r +: PW] <= NONE;
                end else if (load[0]) begin
                    pend_sec[PW*r +: PW] <= sec[r] ? ONE : NONE;
                    pend_ded[PW*r +: PW] <= ded[r] ? ONE : NONE;
                end else begin
                    pend_sec[PW*r +: PW] <= s + ((sec[r] && s != FULL) ? ONE : NONE);
                    pend_ded[PW*r +: PW] <= d + ((ded[r] && d != FULL) ? ONE : NONE);
                end
        end
    endgenerate

    // not reset, so a reset in mid-handshake cannot change it under the reader
    always @(posedge clk)
        if (load[0]) begin
            snap_sec <= pend_sec;
            snap_ded <= pend_ded;
        end

endmodule

`default_nettype wire
