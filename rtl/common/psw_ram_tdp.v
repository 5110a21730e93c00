// ============================================================================
// psw_ram_tdp.v  True dual-port block RAM, registered reads
// ============================================================================
`default_nettype none

module psw_ram_tdp #(
    parameter AW         = 10,
    parameter DW         = 144,
    parameter SAME_CLOCK = 1
) (
    input  wire          clk_a,
    input  wire          en_a,
    input  wire          we_a,
    input  wire [AW-1:0] addr_a,
    input  wire [DW-1:0] din_a,
    output reg  [DW-1:0] dout_a,
    input  wire          clk_b,
    input  wire          en_b,
    input  wire          we_b,
    input  wire [AW-1:0] addr_b,
    input  wire [DW-1:0] din_b,
    output reg  [DW-1:0] dout_b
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

    always @(posedge clk_a)
        if (en_a) begin
            if (we_a)
                mem[addr_a] <= din_a;
            dout_a <= mem[addr_a];
        end

    always @(posedge clk_b)
        if (en_b) begin
            if (we_b)
                mem[addr_b] <= din_b;
            dout_b <= mem[addr_b];
        end

`ifndef SYNTHESIS
    // cross-port collision check
    // The block RAM returns undefined data, or stores an undefined word, when
    // both ports touch one address in a cycle and either writes.
    always @(posedge clk_a)
        if (SAME_CLOCK && en_a && en_b && addr_a == addr_b && (we_a || we_b)) begin
            $display("ERROR: %m: port collision at address %0d (we_a %b, we_b %b) at %0t",
                     addr_a, we_a, we_b, $time);
        end
`endif

endmodule

`default_nettype wire
