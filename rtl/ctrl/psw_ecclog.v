// ============================================================================
// psw_ecclog.v  Corrected and uncorrectable read counters of every RAM
// ============================================================================
`default_nettype none

module psw_ecclog (
    input  wire         clk_fab,
    input  wire [2:0]   fab_rst_n,
    input  wire         clk_tx,
    input  wire [2:0]   tx_rst_n,
    input  wire         clk_reg,
    input  wire [2:0]   reg_rst_n,
    input  wire [2:0]   por_reg_n,

    // RAM r reports in its own domain: 8-15 tx, 35 reg, the others fabric
    input  wire [35:0]  ecc_sec,
    input  wire [35:0]  ecc_ded,

    input  wire         bus_rd,
    input  wire         bus_wr,
    input  wire [15:0]  bus_addr,
    output reg          bus_ack,
    output reg  [31:0]  bus_rdata,

    output reg          mem_error
);

    // ------------------------------------------------------------------------
    // Collectors
    // ------------------------------------------------------------------------

    wire [26:0] fab_sec = {ecc_sec[34:16], ecc_sec[7:0]};
    wire [26:0] fab_ded = {ecc_ded[34:16], ecc_ded[7:0]};

    wire         fab_req, tx_req;
    wire [53:0]  fab_snap_sec, fab_snap_ded;
    wire [15:0]  tx_snap_sec, tx_snap_ded;
    wire [32:0]  state_q;
    wire [32:0]  state_d;
    wire         fab_ack = state_q[1];
    wire         tx_ack  = state_q[0];

    psw_ecclog_src #(.N(27), .PW(2)) u_fab (
        .clk (clk_fab), .rst_n (fab_rst_n), .sec (fab_sec), .ded (fab_ded),
        .req (fab_req), .snap_sec (fab_snap_sec), .snap_ded (fab_snap_ded),
        .ack (fab_ack));

    psw_ecclog_src #(.N(8), .PW(2)) u_tx (
        .clk (clk_tx), .rst_n (tx_rst_n), .sec (ecc_sec[15:8]), .ded (ecc_ded[15:8]),
        .req (tx_req), .snap_sec (tx_snap_sec), .snap_ded (tx_snap_ded),
        .ack (tx_ack));

    // ------------------------------------------------------------------------
    // Register domain
    // ------------------------------------------------------------------------

    wire reg_run, por_run;

    psw_vote3 #(.W(1)) u_vote_reg (
        .a (reg_rst_n[0]), .b (reg_rst_n[1]), .c (reg_rst_n[2]), .y (reg_run));
    psw_vote3 #(.W(1)) u_vote_por (
        .a (por_reg_n[0]), .b (por_reg_n[1]), .c (por_reg_n[2]), .y (por_run));

    wire [1:0] req_s;

    psw_sync #(.W(2)) u_req_sync (
        .clk (clk_reg), .rst_n (1'b1), .d ({fab_req, tx_req}), .q (req_s));

    reg [1:0] own_sec, own_ded;

    wire host_log  = bus_addr[15:8] == 8'h01 && bus_addr[7:2] < 6'd36 && bus_addr[1:0] == 2'b00;
    wire host_last = bus_addr == 16'h0200;
    wire [5:0] host_ram = bus_addr[7:2];

    // A host access to the log takes the walker's cycle: a write clears the
    // entry and a read uses the walker's read port, so the counters need one
    // read port only. The read is taken a cycle after its strobe, from
    // registers, so the bus address decode stays off the RAM's read address.
    reg       host_read, host_read_log, host_read_last;
    reg [5:0] host_read_ram;

    wire stall_wr = bus_wr && host_log;
    wire stall_rd = host_read && host_read_log;
    wire stall    = stall_wr || stall_rd;

    // ------------------------------------------------------------------------
    // Walker, one RAM per cycle
    // ------------------------------------------------------------------------

    // {busy, ram[5:0], taken_fab, taken_tx, ack_fab, ack_tx}

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_walk
            wire [10:0] s      = state_q[k*11 +: 11];
            wire        busy   = s[10];
            wire [5:0]  ram    = s[9:4];
            wire        t_fab  = s[3];
            wire        t_tx   = s[2];
            wire        a_fab  = s[1];
            wire        a_tx   = s[0];
            wire        new_fab = req_s[1] && !a_fab;
            wire        new_tx  = req_s[0] && !a_tx;
            wire        own     = own_sec != 2'd0 || own_ded != 2'd0;
            reg  [10:0] n;

            always @* begin
                n = {busy, ram, t_fab, t_tx, a_fab && req_s[1], a_tx && req_s[0]};
                if (!busy) begin
                    if (new_fab || new_tx || own)
                        n = {1'b1, 6'd0, new_fab, new_tx, n[1:0]};
                end else if (!stall) begin
                    if (ram == 6'd35)
                        n = {1'b0, 6'd0, 2'b00, n[1] | t_fab, n[0] | t_tx};
                    else
                        n[9:4] = ram + 6'd1;
                end
                if (!reg_run)
                    n = s;
            end

            assign state_d[k*11 +: 11] = n;
        end
    endgenerate

    psw_tmr_reg #(.W(11), .SHARE(1)) u_walk (
        .clk (clk_reg), .rst_n (por_reg_n), .d (state_d), .q (state_q));

    wire       busy  = state_q[10];
    wire [5:0] ram   = state_q[9:4];
    wire       t_fab = state_q[3];
    wire       t_tx  = state_q[2];

    // Snapshots are copied into this domain when the walker takes them, so
    // each crossing ends on a register of its own and the walker's select
    // works from registers of this clock.
    wire start_fab = reg_run && !busy && req_s[1] && !state_q[1];
    wire start_tx  = reg_run && !busy && req_s[0] && !state_q[0];

    reg [53:0] fab_sec_held, fab_ded_held;
    reg [15:0] tx_sec_held, tx_ded_held;

    always @(posedge clk_reg) begin
        if (start_fab) begin
            fab_sec_held <= fab_snap_sec;
            fab_ded_held <= fab_snap_ded;
        end
        if (start_tx) begin
            tx_sec_held <= tx_snap_sec;
            tx_ded_held <= tx_snap_ded;
        end
    end

    // counts for the RAM under the walker
    reg [1:0] add_sec, add_ded;
    wire [5:0] fab_slot = (ram < 6'd8) ? ram : ram - 6'd8;
    wire [5:0] tx_slot  = ram - 6'd8;

    always @* begin
        add_sec = 2'd0;
        add_ded = 2'd0;
        if (ram == 6'd35) begin
            add_sec = own_sec;
            add_ded = own_ded;
        end else if (ram >= 6'd8 && ram <= 6'd15) begin
            if (t_tx) begin
                add_sec = tx_sec_held[{tx_slot[2:0], 1'b0} +: 2];
                add_ded = tx_ded_held[{tx_slot[2:0], 1'b0} +: 2];
            end
        end else if (t_fab) begin
            add_sec = fab_sec_held[{fab_slot[4:0], 1'b0} +: 2];
            add_ded = fab_ded_held[{fab_slot[4:0], 1'b0} +: 2];
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // Distributed RAM, outside the block RAM SECDED rule. An upset spoils
    // one diagnostic count.
    reg  [31:0] log [0:35];
    wire [5:0]  read_ram = stall_rd ? host_read_ram : ram;
    wire [31:0] entry    = log[read_ram];
    wire [16:0] sec_sum = {1'b0, entry[15:0]}  + {15'd0, add_sec};
    wire [16:0] ded_sum = {1'b0, entry[31:16]} + {15'd0, add_ded};
    reg  [5:0]  last_ram;
    reg         last_valid;
    reg         clearing;
    reg  [5:0]  clear_ram;

    // Cleared after power-on by a sweep, since distributed RAM has no reset.
    always @(posedge clk_reg)
        if (clearing)
            log[clear_ram] <= 32'd0;
        else if (stall_wr && reg_run)
            log[host_ram] <= 32'd0;
        else if (busy && !stall && reg_run)
            log[ram] <= {ded_sum[16] ? 16'hFFFF : ded_sum[15:0],
                         sec_sum[16] ? 16'hFFFF : sec_sum[15:0]};

    always @(posedge clk_reg or negedge por_run)
        if (!por_run) begin
            clearing       <= 1'b1;
            clear_ram      <= 6'd0;
            own_sec        <= 2'd0;
            own_ded        <= 2'd0;
            last_ram       <= 6'd0;
            last_valid     <= 1'b0;
            mem_error      <= 1'b0;
            bus_ack        <= 1'b0;
            bus_rdata      <= 32'd0;
            host_read      <= 1'b0;
            host_read_log  <= 1'b0;
            host_read_last <= 1'b0;
            host_read_ram  <= 6'd0;
        end else begin
            if (clearing) begin
                clear_ram <= clear_ram + 6'd1;
                if (clear_ram == 6'd35)
                    clearing <= 1'b0;
            end

            // RAM 35 is in this domain and needs no crossing
            if (busy && ram == 6'd35 && !stall && reg_run) begin
                own_sec <= {1'b0, ecc_sec[35]};
                own_ded <= {1'b0, ecc_ded[35]};
            end else begin
                own_sec <= own_sec + {1'b0, ecc_sec[35] && own_sec != 2'd3};
                own_ded <= own_ded + {1'b0, ecc_ded[35] && own_ded != 2'd3};
            end

            mem_error <= 1'b0;
            if (busy && !stall && reg_run && add_ded != 2'd0) begin
                last_ram   <= ram;
                last_valid <= 1'b1;
                mem_error  <= 1'b1;
            end

            host_read <= bus_rd && reg_run;
            if (bus_rd) begin
                host_read_log  <= host_log;
                host_read_last <= host_last;
                host_read_ram  <= host_ram;
            end

            bus_ack <= (bus_wr || host_read) && reg_run;
            if (host_read)
                bus_rdata <= host_read_log  ? entry :
                             host_read_last ? {last_valid, 25'd0, last_ram} : 32'd0;
        end

endmodule

`default_nettype wire
