// ============================================================================
// psw_ram_sdp.v  Simple dual-port block RAM, registered read
// ============================================================================
`default_nettype none

module psw_ram_sdp #(
    parameter AW = 9,
    parameter DW = 36
) (
    input  wire          wclk,
    input  wire          we,
    input  wire [AW-1:0] waddr,
    input  wire [DW-1:0] wdata,
    input  wire          rclk,
    input  wire          re,
    input  wire [AW-1:0] raddr,
    output reg  [DW-1:0] rdata
);

    (* no_rw_check *)
    reg [DW-1:0] mem [0:(1<<AW)-1];

`ifndef SYNTHESIS
    // Configuration loads every block RAM with zeros, so the model starts
    // there even when the testbench draws random start values for the flops.
    integer i;
    initial
        for (i = 0; i < (1<<AW); i = i + 1)
            mem[i] = {DW{1'b0}};
`endif

    always @(posedge wclk)
        if (we)
            mem[waddr] <= wdata;

    always @(posedge rclk)
        if (re)
            rdata <= mem[raddr];

endmodule

`default_nettype wire
