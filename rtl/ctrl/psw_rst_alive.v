// ============================================================================
// psw_rst_alive.v  Clock activity flag, toggles every 16 cycles
// ============================================================================
`default_nettype none

module psw_rst_alive (
    input  wire clk,
    input  wire por_n,
    output wire alive,
    output wire por_sync_n
);

    // Reset by power-on only, so the flag keeps running while the domain
    // itself is held in reset.
    (* async_reg = "true" *) reg rst_meta;
    (* async_reg = "true" *) reg rst_sync;
    reg [15:0] ring;

    always @(posedge clk or negedge por_n)
        if (!por_n) begin
            rst_meta <= 1'b0;
            rst_sync <= 1'b0;
        end else begin
            rst_meta <= 1'b1;
            rst_sync <= rst_meta;
        end

    // Twisted ring of 16 flops: the last flop is high for 16 cycles and low
    // for 16, with one inverter and no carry chain. An upset leaves a pattern
    // with more edges, which the supervisor still sees as a running clock.
    always @(posedge clk or negedge rst_sync)
        if (!rst_sync)
            ring <= 16'd0;
        else
            ring <= {ring[14:0], ~ring[15]};

    assign alive      = ring[15];
    assign por_sync_n = rst_sync;

endmodule

`default_nettype wire
