// ============================================================================
// psw_ingress_rr.v  Rotating-priority arbiter, eight requesters
// ============================================================================
`default_nettype none

module psw_ingress_rr (
    input  wire [7:0] req,
    input  wire [2:0] ptr,
    output wire [7:0] grant,
    output reg  [2:0] index,
    output wire       any
);

    // Lowest requester at or above ptr, else the lowest one. Both are the
    // lowest set bit of one 16-bit pool, which avoids a select on upper != 0.
    wire [7:0]  upper = req & (8'hFF << ptr);
    wire [15:0] pool  = {req, upper};

    assign any = req != 8'd0;

    // lowest set bit of the pool, without a carry chain
    reg  [15:0] below;
    wire [15:0] first = pool & ~below;
    integer i;
    always @* begin
        below[0] = 1'b0;
        for (i = 1; i < 16; i = i + 1)
            below[i] = below[i-1] | pool[i-1];
        index = 3'd0;
        for (i = 0; i < 16; i = i + 1)
            if (first[i])
                index = index | i[2:0];
    end

    assign grant = first[7:0] | first[15:8];

endmodule

`default_nettype wire
