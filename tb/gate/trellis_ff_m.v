// ============================================================================
// trellis_ff_m.v  TRELLIS_FF taking its data on M
// ============================================================================
`default_nettype none

// The packer places a flop without DI with SD=0, which selects M as the
// flop's data. The stock model reads DI alone, so M is fed to it here.
module TRELLIS_FF_M (
    input  wire CLK,
    input  wire LSR,
    input  wire CE,
    input  wire M,
    output wire Q
);
    parameter GSR              = "ENABLED";
    parameter [127:0] CEMUX    = "1";
    parameter CLKMUX           = "CLK";
    parameter LSRMUX           = "LSR";
    parameter SRMODE           = "LSR_OVER_CE";
    parameter REGSET           = "RESET";
    parameter [127:0] LSRMODE  = "LSR";

    TRELLIS_FF #(
        .GSR     (GSR),
        .CEMUX   (CEMUX),
        .CLKMUX  (CLKMUX),
        .LSRMUX  (LSRMUX),
        .SRMODE  (SRMODE),
        .REGSET  (REGSET),
        .LSRMODE (LSRMODE)
    ) u_ff (
        .CLK (CLK), .LSR (LSR), .CE (CE), .DI (M), .M (1'b0), .Q (Q));

endmodule

`default_nettype wire
