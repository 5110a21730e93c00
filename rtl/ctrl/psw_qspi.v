// ============================================================================
// psw_qspi.v  Quad SPI slave, mode 0, host side of the register bus
// ============================================================================
`default_nettype none

module psw_qspi (
    input  wire [2:0]  por_n,

    input  wire        qspi_sck,
    input  wire        qspi_cs_n,
    input  wire [3:0]  qspi_io_i,
    output reg  [3:0]  qspi_io_o,
    output reg         qspi_io_oe,

    // requests, held until the register domain has answered
    output wire [2:0]  wr_req,
    output reg  [15:0] wr_addr,
    output reg  [31:0] wr_data,
    output wire [2:0]  rd_req,
    output reg  [15:0] rd_addr,

    // answers from the register domain
    input  wire [2:0]  wr_ack,
    input  wire [2:0]  rd_ack,
    input  wire [31:0] rd_data,
    input  wire        reg_ready
);

    // ------------------------------------------------------------------------
    // Power-on reset on the host clock
    // ------------------------------------------------------------------------

    // Only the request toggles and held words use it. They must survive chip
    // select, which is what keeps a write raised right after its last bit.
    wire [2:0] por_sck_n;

    psw_rst_tmr u_por (.clk (qspi_sck), .por_n (por_n), .hold (3'b000), .rst_n (por_sck_n));

    // ------------------------------------------------------------------------
    // Answers from the register domain
    // ------------------------------------------------------------------------

    wire [6:0] answer_sync;

    psw_sync #(.W(7)) u_answer_sync (
        .clk (qspi_sck), .rst_n (por_sck_n[0]),
        .d   ({reg_ready, rd_ack, wr_ack}), .q (answer_sync));

    wire ready_s;
    wire wr_ack_s, rd_ack_s;

    assign ready_s = answer_sync[6];

    psw_vote3 #(.W(1)) u_vote_wr_ack (
        .a (answer_sync[0]), .b (answer_sync[1]), .c (answer_sync[2]), .y (wr_ack_s));
    psw_vote3 #(.W(1)) u_vote_rd_ack (
        .a (answer_sync[3]), .b (answer_sync[4]), .c (answer_sync[5]), .y (rd_ack_s));

    // ------------------------------------------------------------------------
    // Transfer state, cleared while chip select is high
    // ------------------------------------------------------------------------

    // edges counted from the first rising edge of the transfer
    localparam [4:0] E_CMD_LAST  = 5'd1,
                     E_ADDR_LAST = 5'd5,
                     E_STATUS    = 5'd12,
                     E_DATA      = 5'd14,
                     E_LAST      = 5'd21,
                     E_END       = 5'd22;

    localparam [1:0] M_NONE  = 2'd0,
                     M_WRITE = 2'd1,
                     M_READ  = 2'd2;

    // {edge[4:0], mode[1:0], accepted, ready, write_done, read_valid}
    localparam SW = 11;

    wire [3*SW-1:0] st_q;
    wire [3*SW-1:0] st_d;
    wire [2:0]      wr_req_q, rd_req_q;
    wire [2:0]      wr_req_d, rd_req_d;

    reg [3:0]  cmd_high;
    reg [15:0] addr_shift;
    reg [27:0] data_shift;

    wire cs_clear_n = ~qspi_cs_n;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_copy
            wire [4:0] edge_q      = st_q[k*SW + 6 +: 5];
            wire [1:0] mode_q      = st_q[k*SW + 4 +: 2];
            wire       accepted_q  = st_q[k*SW + 3];
            wire       ready_q     = st_q[k*SW + 2];
            wire       wdone_q     = st_q[k*SW + 1];
            wire       rvalid_q    = st_q[k*SW + 0];

            reg  [4:0] edge_d;
            reg  [1:0] mode_d;
            reg        accepted_d, ready_d, wdone_d, rvalid_d;
            reg        wr_toggle, rd_toggle;

            always @* begin
                edge_d     = (edge_q == E_END) ? E_END : edge_q + 5'd1;
                mode_d     = mode_q;
                accepted_d = accepted_q;
                ready_d    = ready_q;
                wdone_d    = wdone_q;
                rvalid_d   = rvalid_q;
                wr_toggle  = 1'b0;
                rd_toggle  = 1'b0;

                // command
                if (edge_q == E_CMD_LAST)
                    case ({cmd_high, qspi_io_i})
                        8'h02:   mode_d = M_WRITE;
                        8'h0B:   mode_d = M_READ;
                        default: mode_d = M_NONE;
                    endcase

                // address taken: a write needs the previous one applied, so
                // its held words are free, and a read needs no read pending
                if (edge_q == E_ADDR_LAST) begin
                    ready_d = ready_s;
                    wdone_d = (wr_ack_s == wr_req_q[k]);
                    if (mode_q == M_WRITE)
                        accepted_d = ready_s && (wr_ack_s == wr_req_q[k]);
                    if (mode_q == M_READ) begin
                        accepted_d = ready_s && (rd_ack_s == rd_req_q[k]);
                        rd_toggle  = accepted_d;
                    end
                end

                if (edge_q == E_STATUS)
                    rvalid_d = (mode_q == M_READ) && accepted_q &&
                               (rd_ack_s == rd_req_q[k]);

                // last data nibble
                if (edge_q == E_LAST && mode_q == M_WRITE && accepted_q)
                    wr_toggle = 1'b1;
            end

            assign st_d[k*SW +: SW] = {edge_d, mode_d, accepted_d, ready_d,
                                       wdone_d, rvalid_d};
            assign wr_req_d[k] = wr_req_q[k] ^ wr_toggle;
            assign rd_req_d[k] = rd_req_q[k] ^ rd_toggle;
        end
    endgenerate

    psw_tmr_reg #(.W(SW), .SHARE(1)) u_state (
        .clk (qspi_sck), .rst_n ({3{cs_clear_n}}), .d (st_d), .q (st_q));

    // ------------------------------------------------------------------------
    // Request toggles, cleared by power-on only
    // ------------------------------------------------------------------------

    // Each copy crosses on its own synchronizer, so the toggles keep a next
    // state per copy.

    psw_tmr_reg #(.W(1)) u_wr_req (
        .clk (qspi_sck), .rst_n (por_sck_n), .d (wr_req_d), .q (wr_req_q));

    psw_tmr_reg #(.W(1)) u_rd_req (
        .clk (qspi_sck), .rst_n (por_sck_n), .d (rd_req_d), .q (rd_req_q));

    assign wr_req = wr_req_q;
    assign rd_req = rd_req_q;

    // ------------------------------------------------------------------------
    // Shift registers
    // ------------------------------------------------------------------------

    wire [4:0] edge_now = st_q[6 +: 5];
    wire [1:0] mode_now = st_q[4 +: 2];

    always @(posedge qspi_sck or negedge cs_clear_n)
        if (!cs_clear_n) begin
            cmd_high   <= 4'd0;
            addr_shift <= 16'd0;
            data_shift <= 28'd0;
        end else begin
            if (edge_now == 5'd0)
                cmd_high <= qspi_io_i;
            if (edge_now > E_CMD_LAST && edge_now <= E_ADDR_LAST)
                addr_shift <= {addr_shift[11:0], qspi_io_i};
            if (edge_now >= E_DATA && edge_now < E_LAST)
                data_shift <= {data_shift[23:0], qspi_io_i};
        end

    // ------------------------------------------------------------------------
    // Held request words
    // ------------------------------------------------------------------------

    always @(posedge qspi_sck or negedge por_sck_n[0])
        if (!por_sck_n[0]) begin
            wr_addr <= 16'd0;
            wr_data <= 32'd0;
            rd_addr <= 16'd0;
        end else begin
            if (wr_req_d[0] != wr_req_q[0]) begin
                wr_addr <= addr_shift;
                wr_data <= {data_shift, qspi_io_i};
            end
            if (rd_req_d[0] != rd_req_q[0])
                rd_addr <= {addr_shift[11:0], qspi_io_i};
        end

    // ------------------------------------------------------------------------
    // Output, driven on the falling edge
    // ------------------------------------------------------------------------

    wire       ready_now  = st_q[2];
    wire       wdone_now  = st_q[1];
    wire       rvalid_now = st_q[0];
    wire [2:0] nibble     = 3'd7 - (edge_now[2:0] - E_DATA[2:0]);

    // The read word is stable once its answer toggle has been seen, which
    // read_valid records two edges before the first data nibble.
    always @(negedge qspi_sck or negedge cs_clear_n)
        if (!cs_clear_n) begin
            qspi_io_o  <= 4'd0;
            qspi_io_oe <= 1'b0;
        end else if (mode_now != M_NONE && edge_now == E_STATUS) begin
            qspi_io_o  <= 4'b1010;
            qspi_io_oe <= 1'b1;
        end else if (mode_now != M_NONE && edge_now == E_STATUS + 5'd1) begin
            qspi_io_o  <= {1'b0, wdone_now, rvalid_now, ready_now};
            qspi_io_oe <= 1'b1;
        end else if (mode_now == M_READ && edge_now >= E_DATA && edge_now <= E_LAST) begin
            qspi_io_o  <= rvalid_now ? rd_data[4*nibble +: 4] : 4'd0;
            qspi_io_oe <= 1'b1;
        end else begin
            qspi_io_o  <= 4'd0;
            qspi_io_oe <= 1'b0;
        end

endmodule

`default_nettype wire
