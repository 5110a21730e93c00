// ============================================================================
// psw_ingress_queue_ram.v  Commit-order queue block RAM, one copy
// ============================================================================
`default_nettype none

(* keep_hierarchy *)
module psw_ingress_queue_ram (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        we,
    input  wire [7:0]  waddr,
    input  wire [22:0] wdata,
    input  wire [7:0]  raddr,
    output reg  [28:0] rcode
);

    // write stage, kept per copy
    reg        write;
    reg [7:0]  write_addr;
    reg [22:0] write_data;

    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            write <= 1'b0;
        else
            write <= we;

    always @(posedge clk) begin
        write_addr <= waddr;
        write_data <= wdata;
    end

    wire [28:0] write_code;
    psw_ecc_enc #(.DW(23)) u_enc (.data (write_data), .code (write_code));

    // 256 x 29, one DP16KD
    (* ram_style = "block", no_rw_check *)
    reg [28:0] entries [0:255];
    reg [28:0] read_code;

`ifndef SYNTHESIS
    // cleared for simulation only, because the queue never reads an unwritten entry
    integer i;
    initial
        for (i = 0; i < 256; i = i + 1)
            entries[i] = 29'd0;
`endif

    always @(posedge clk)
        if (write)
            entries[write_addr] <= write_code;

    always @(posedge clk) begin
        read_code <= entries[raddr];
        rcode     <= read_code;
    end

endmodule

`default_nettype wire
