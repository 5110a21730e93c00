// ============================================================================
// psw_rst_alive.v  Clock activity flag, toggles every 16 cycles
// ============================================================================
`default_nettype none

(* keep_hierarchy *)
module psw_rst_alive (
    input  wire       clk,
    input  wire [2:0] por_n,
    output wire       alive,
    output wire       por_sync_n
);

    // Reset by power-on only, so the flag keeps running while the domain
    // itself is held in reset. The vote sits inside the kept module, next to
    // the flops it clears.
    wire por_ok = (por_n[0] & por_n[1]) | (por_n[0] & por_n[2]) | (por_n[1] & por_n[2]);
    wire clear  = !por_ok;

    (* async_reg = "true" *) reg rst_meta;
    (* async_reg = "true" *) reg rst_sync;
    reg [15:0] ring;

    always @(posedge clk or posedge clear)
        if (clear) begin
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
