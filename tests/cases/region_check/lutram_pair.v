// ============================================================================
// lutram_pair.v  Two distributed RAMs for the floorplan's name test
// ============================================================================
`default_nettype none

module lutram_store (
    input  wire       clk,
    input  wire       we,
    input  wire [3:0] waddr,
    input  wire [3:0] raddr,
    input  wire [3:0] wdata,
    output wire [3:0] rdata
);
    reg [3:0] mem [0:15];

    always @(posedge clk)
        if (we)
            mem[waddr] <= wdata;

    assign rdata = mem[raddr];
endmodule

module lutram_pair (
    input  wire       clk,
    input  wire       we,
    input  wire [3:0] waddr,
    input  wire [3:0] raddr,
    input  wire [3:0] wdata,
    output wire [3:0] first,
    output wire [3:0] second
);
    lutram_store u_first (
        .clk (clk), .we (we), .waddr (waddr), .raddr (raddr), .wdata (wdata), .rdata (first));

    lutram_store u_second (
        .clk (clk), .we (we), .waddr (raddr), .raddr (waddr), .wdata (~wdata), .rdata (second));
endmodule

`default_nettype wire
