// ============================================================================
// tmr_pair.v  Two small triplicated counters for the netlist check's test
// ============================================================================
`default_nettype none

module tmr_pair (
    input  wire       clk,
    input  wire [2:0] rst_n,
    input  wire       step,
    output wire [3:0] count_a,
    output wire [3:0] count_b
);

    wire [11:0] a_d, a_q, b_d, b_q;

    // voted in every copy
    psw_tmr_reg #(.W(4)) u_a (.clk (clk), .rst_n (rst_n), .d (a_d), .q (a_q));

    // one next state, voted in copy 0
    psw_tmr_reg #(.W(4), .SHARE(1)) u_b (.clk (clk), .rst_n (rst_n), .d (b_d), .q (b_q));

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_copy
            assign a_d[k*4 +: 4] = a_q[k*4 +: 4] + {3'd0, step};
            assign b_d[k*4 +: 4] = b_q[k*4 +: 4] - {3'd0, step};
        end
    endgenerate

    assign count_a = a_q[3:0];
    assign count_b = b_q[3:0];

endmodule

`default_nettype wire
