// ============================================================================
// psw_core.v  Behavioural stand-in core for testbench bring-up
// ============================================================================

`default_nettype none

module psw_core (
    input  wire         clk_sup,
    input  wire [2:0]   por_n,
    input  wire         ref_a,
    input  wire         ref_b,
    input  wire         pll_lock_a,
    input  wire         pll_lock_b,
    input  wire         clk_fab,
    input  wire         clk_reg,
    input  wire         clk_tx,
    output reg          dcs_sel,
    output reg          dcs_force,
    output reg          txmux_en_a,
    output reg          txmux_en_b,
    output reg          txmux_clear,

    input  wire [7:0]   rx_clk,
    input  wire [63:0]  rx_d,
    input  wire [7:0]   rx_ctl_r,
    input  wire [7:0]   rx_ctl_f,
    output wire [63:0]  tx_d,
    output wire [7:0]   tx_ctl_r,
    output wire [7:0]   tx_ctl_f,

    output wire         mdc,
    output reg          mdio_o,
    output reg          mdio_oe,
    input  wire         mdio_i,
    output wire         phy_rst_n,

    input  wire         qspi_sck,
    input  wire         qspi_cs_n,
    input  wire [3:0]   qspi_io_i,
    output reg  [3:0]   qspi_io_o,
    output reg          qspi_io_oe,
    output wire [2:0]   alarm_n,

    output reg          ev_commit_valid,
    output reg  [2:0]   ev_commit_port,
    output reg  [15:0]  ev_commit_seq,
    output reg  [10:0]  ev_commit_len,
    output reg  [7:0]   ev_commit_mask,
    output reg          ev_admit_valid,
    output reg  [2:0]   ev_admit_src,
    output reg  [15:0]  ev_admit_seq,
    output reg  [7:0]   ev_admit_mask,
    output reg  [7:0]   ev_admit_granted,
    output wire [7:0]   ev_release_valid,
    output wire [87:0]  ev_release_bytes
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    reg [1:0] fab_sync, tx_sync, reg_sync, sup_sync, por_reg_sync;
    reg [1:0] tx_hold;

    always @(posedge clk_sup or negedge por_n[0])
        if (!por_n[0]) sup_sync <= 2'b00; else sup_sync <= {sup_sync[0], 1'b1};
    always @(posedge clk_fab or negedge por_n[0])
        if (!por_n[0]) fab_sync <= 2'b00; else fab_sync <= {fab_sync[0], 1'b1};
    always @(posedge clk_tx or negedge por_n[0])
        if (!por_n[0]) tx_sync <= 2'b00; else tx_sync <= {tx_sync[0], !tx_hold[1]};
    always @(posedge clk_reg or negedge por_n[0])
        if (!por_n[0]) reg_sync <= 2'b00; else reg_sync <= {reg_sync[0], 1'b1};
    always @(posedge clk_reg or negedge por_n[0])
        if (!por_n[0]) por_reg_sync <= 2'b00; else por_reg_sync <= {por_reg_sync[0], 1'b1};

    wire [2:0]  sup_rst_n = {3{sup_sync[1]}};
    wire [2:0]  fab_rst_n = {3{fab_sync[1]}};
    wire [2:0]  tx_rst_n  = {3{tx_sync[1]}};
    wire [2:0]  reg_rst_n = {3{reg_sync[1]}};
    wire [2:0]  por_reg_n = {3{por_reg_sync[1]}};
    wire [23:0] rx_rst_n;
    wire [7:0]  rx_flag;
    reg  [7:0]  isolated;

    genvar p;
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_rx_rst
            reg [1:0] sync;
            reg [3:0] div;
            reg       flag;
            wire      hold_n = por_n[0] & ~isolated[p];
            always @(posedge rx_clk[p] or negedge hold_n)
                if (!hold_n) sync <= 2'b00; else sync <= {sync[0], 1'b1};
            assign rx_rst_n[3*p +: 3] = {3{sync[1]}};

            // activity flag, toggled every 16 receive cycles
            always @(posedge rx_clk[p] or negedge por_n[0])
                if (!por_n[0]) begin
                    div  <= 4'd0;
                    flag <= 1'b0;
                end else begin
                    div <= div + 4'd1;
                    if (div == 4'd15) flag <= ~flag;
                end
            assign rx_flag[p] = flag;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Supervisor
    // ------------------------------------------------------------------------
    reg [2:0] ref_a_s, ref_b_s;
    reg [7:0] ref_a_age, ref_b_age;
    reg [15:0] failovers;
    reg [8:0]  startup;
    wire ref_a_ok = ref_a_age < 8'd103;
    wire ref_b_ok = ref_b_age < 8'd103;

    always @(posedge clk_sup or negedge sup_rst_n[0]) begin
        if (!sup_rst_n[0]) begin
            ref_a_s    <= 3'd0;
            ref_b_s    <= 3'd0;
            ref_a_age  <= 8'd200;
            ref_b_age  <= 8'd200;
            dcs_sel    <= 1'b0;
            txmux_en_a <= 1'b1;
            txmux_en_b <= 1'b0;
            tx_hold    <= 2'b00;
            failovers  <= 16'd0;
            startup    <= 9'd0;
            dcs_force  <= 1'b0;
            txmux_clear <= 1'b0;
        end else begin
            txmux_clear <= 1'b0;
            ref_a_s   <= {ref_a_s[1:0], ref_a};
            ref_b_s   <= {ref_b_s[1:0], ref_b};
            ref_a_age <= ref_a_s[2] != ref_a_s[1] ? 8'd0 : ref_a_age == 8'd255 ? 8'd255 : ref_a_age + 8'd1;
            ref_b_age <= ref_b_s[2] != ref_b_s[1] ? 8'd0 : ref_b_age == 8'd255 ? 8'd255 : ref_b_age + 8'd1;
            tx_hold   <= {tx_hold[0], 1'b0};
            // no decision until both references have been watched for 3 us
            if (startup != 9'd300) startup <= startup + 9'd1;
            if (!dcs_sel && startup == 9'd300 && !ref_a_ok && ref_b_ok && pll_lock_b) begin
                // a stopped PLL cannot finish a glitch-free switch
                dcs_force   <= !pll_lock_a;
                txmux_clear <= !pll_lock_a;
                dcs_sel    <= 1'b1;
                txmux_en_a <= 1'b0;
                txmux_en_b <= 1'b1;
                tx_hold    <= 2'b11;
                failovers  <= failovers + 16'd1;
            end else if (dcs_sel && !ref_b_ok && ref_a_ok && pll_lock_a) begin
                dcs_force   <= !pll_lock_b;
                txmux_clear <= !pll_lock_b;
                dcs_sel    <= 1'b0;
                txmux_en_a <= 1'b1;
                txmux_en_b <= 1'b0;
                tx_hold    <= 2'b11;
                failovers  <= failovers + 16'd1;
            end
        end
    end

    // receive clock supervision: 1 us without a flag edge isolates a port,
    // and 1 ms of running clock brings it back
    reg [2:0]  flag_s [0:7];
    reg [7:0]  flag_age [0:7];
    reg [16:0] run_time [0:7];
    reg [7:0]  clock_running;
    integer k;

    always @(posedge clk_sup or negedge sup_rst_n[0]) begin
        if (!sup_rst_n[0]) begin
            isolated      <= 8'd0;
            clock_running <= 8'd0;
            for (k = 0; k < 8; k = k + 1) begin
                flag_s[k]   <= 3'd0;
                flag_age[k] <= 8'd0;
                run_time[k] <= 17'd0;
            end
        end else begin
            for (k = 0; k < 8; k = k + 1) begin
                flag_s[k] <= {flag_s[k][1:0], rx_flag[k]};
                if (flag_s[k][2] != flag_s[k][1])
                    flag_age[k] <= 8'd0;
                else if (flag_age[k] != 8'd255)
                    flag_age[k] <= flag_age[k] + 8'd1;
                clock_running[k] <= flag_age[k] < 8'd103;
                if (flag_age[k] >= 8'd103) begin
                    isolated[k] <= 1'b1;
                    run_time[k] <= 17'd0;
                end else if (isolated[k]) begin
                    run_time[k] <= run_time[k] + 17'd1;
                    if (run_time[k] == 17'd103000) isolated[k] <= 1'b0;
                end
            end
        end
    end

    reg [7:0] isolated_fab_meta, isolated_fab;
    always @(posedge clk_fab or negedge fab_rst_n[0])
        if (!fab_rst_n[0]) begin
            isolated_fab_meta <= 8'd0;
            isolated_fab      <= 8'd0;
        end else begin
            isolated_fab_meta <= isolated;
            isolated_fab      <= isolated_fab_meta;
        end
    wire [7:0] usable = port_enable & ~isolated_fab;


    // ------------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------------
    reg [7:0]  port_enable;
    reg        learn_enable;
    reg [2:0]  alarm_mask;
    reg [15:0] age_time;
    reg        scrub_enable;

    // ------------------------------------------------------------------------
    // Receive ports
    // ------------------------------------------------------------------------
    wire [7:0]   slot_valid;
    wire [87:0]  slot_len;
    wire [23:0]  slot_code;
    wire [383:0] slot_da;
    wire [383:0] slot_sa;
    wire [1023:0] rd_data;
    reg  [10:0]  rd_addr;
    reg  [7:0]   slot_pop;

    generate
        for (p = 0; p < 8; p = p + 1) begin : g_rx
            psw_stub_rx u_rx (
                .por_rst_n  (por_n[0]),
                .rx_clk     (rx_clk[p]),
                .rx_rst_n   (rx_rst_n[3*p]),
                .rx_d       (rx_d[8*p +: 8]),
                .rx_ctl_r   (rx_ctl_r[p]),
                .rx_ctl_f   (rx_ctl_f[p]),
                .clk_fab    (clk_fab),
                .fab_rst_n  (fab_rst_n[0]),
                .slot_valid (slot_valid[p]),
                .slot_len   (slot_len[11*p +: 11]),
                .slot_code  (slot_code[3*p +: 3]),
                .slot_da    (slot_da[48*p +: 48]),
                .slot_sa    (slot_sa[48*p +: 48]),
                .rd_addr    (rd_addr),
                .rd_data    (rd_data[128*p +: 128]),
                .slot_pop   (slot_pop[p]));
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Forwarding, admission and packing
    // ------------------------------------------------------------------------
    localparam F_IDLE = 2'd0, F_ADMIT = 2'd1, F_COPY = 2'd2;

    reg [47:0] table_mac   [0:63];
    reg [2:0]  table_port  [0:63];
    reg [63:0] table_valid;
    reg [5:0]  table_next;
    reg [15:0] seq [0:7];
    reg [14:0] free [0:7];
    reg [63:0] stat [0:127];

    reg [1:0]  fstate;
    reg [2:0]  cur;
    reg [2:0]  rotate;
    reg [10:0] cur_len;
    reg [7:0]  cur_mask;
    reg [7:0]  cur_granted;
    reg [15:0] cur_seq;

    reg        wr_en;
    reg [4:0]  wr_count;
    reg        wr_last;
    reg [127:0] wr_data;
    reg [7:0]  wr_ports;

    wire [7:0]  rel_valid;
    wire [87:0] rel_bytes;
    wire [7:0]  sent_valid;
    wire [87:0] sent_len;

    wire [10:0] last_bytes = cur_len - rd_addr;
    wire [4:0]  last_count = last_bytes[4:0];

    integer i, j;
    reg        found;
    reg [2:0]  pick;
    reg        picked;
    reg [5:0]  hit;
    reg        hit_valid;
    reg [5:0]  sa_hit;
    reg        sa_valid;
    reg [7:0]  lookup;
    reg [47:0] da, sa;
    reg [7:0]  grant;
    reg [14:0] room;

    always @* begin
        picked = 1'b0;
        pick   = 3'd0;
        for (i = 0; i < 8; i = i + 1)
            if (!picked && slot_valid[(rotate + i[2:0]) & 3'd7]) begin
                picked = 1'b1;
                pick   = (rotate + i[2:0]) & 3'd7;
            end
    end

    always @(posedge clk_fab or negedge fab_rst_n[0]) begin
        if (!fab_rst_n[0]) begin
            fstate           <= F_IDLE;
            cur              <= 3'd0;
            rotate           <= 3'd0;
            cur_len          <= 11'd0;
            cur_mask         <= 8'd0;
            cur_granted      <= 8'd0;
            cur_seq          <= 16'd0;
            rd_addr          <= 11'd0;
            slot_pop         <= 8'd0;
            wr_en            <= 1'b0;
            wr_count         <= 5'd0;
            wr_last          <= 1'b0;
            wr_data          <= 128'd0;
            wr_ports         <= 8'd0;
            // table and statistics are kept through a fabric reset alone
            if (!por_n[0]) begin
                table_valid <= 64'd0;
                table_next  <= 6'd0;
                for (i = 0; i < 128; i = i + 1)
                    stat[i] <= 64'd0;
            end
            ev_commit_valid  <= 1'b0;
            ev_commit_port   <= 3'd0;
            ev_commit_seq    <= 16'd0;
            ev_commit_len    <= 11'd0;
            ev_commit_mask   <= 8'd0;
            ev_admit_valid   <= 1'b0;
            ev_admit_src     <= 3'd0;
            ev_admit_seq     <= 16'd0;
            ev_admit_mask    <= 8'd0;
            ev_admit_granted <= 8'd0;
            for (i = 0; i < 8; i = i + 1) begin
                seq[i]  <= 16'd0;
                free[i] <= 15'd16384;
            end
        end else begin
            slot_pop        <= 8'd0;
            wr_en           <= 1'b0;
            wr_last         <= 1'b0;
            ev_commit_valid <= 1'b0;
            ev_admit_valid  <= 1'b0;

            for (i = 0; i < 8; i = i + 1)
                if (rel_valid[i]) free[i] <= free[i] + {4'd0, rel_bytes[11*i +: 11]};

            case (fstate)
                F_IDLE:
                    if (picked && slot_pop == 8'd0) begin
                        cur    <= pick;
                        rotate <= pick + 3'd1;
                        if (slot_code[3*pick +: 3] != 3'd0) begin
                            stat[pick*16 + 1 + slot_code[3*pick +: 3]] <= stat[pick*16 + 1 + slot_code[3*pick +: 3]] + 64'd1;
                            slot_pop[pick] <= 1'b1;
                        end else if (!port_enable[pick]) begin
                            slot_pop[pick] <= 1'b1;
                        end else begin
                            // lookup before learn
                            da = slot_da[48*pick +: 48];
                            sa = slot_sa[48*pick +: 48];
                            hit_valid = 1'b0;
                            sa_valid  = 1'b0;
                            hit = 6'd0;
                            sa_hit = 6'd0;
                            for (j = 0; j < 64; j = j + 1) begin
                                if (table_valid[j] && table_mac[j] == da) begin hit_valid = 1'b1; hit = j[5:0]; end
                                if (table_valid[j] && table_mac[j] == sa) begin sa_valid = 1'b1; sa_hit = j[5:0]; end
                            end
                            if (da[40] || !hit_valid)
                                lookup = usable & ~(8'd1 << pick);
                            else
                                lookup = usable & ~(8'd1 << pick) & (8'd1 << table_port[hit]);
                            if (learn_enable && !sa[40]) begin
                                if (sa_valid)
                                    table_port[sa_hit] <= pick;
                                else begin
                                    table_mac[table_next]   <= sa;
                                    table_port[table_next]  <= pick;
                                    table_valid[table_next] <= 1'b1;
                                    table_next              <= table_next + 6'd1;
                                end
                            end
                            ev_commit_valid <= 1'b1;
                            ev_commit_port  <= pick;
                            ev_commit_seq   <= seq[pick];
                            ev_commit_len   <= slot_len[11*pick +: 11];
                            ev_commit_mask  <= lookup;
                            seq[pick]       <= seq[pick] + 16'd1;
                            cur_seq         <= seq[pick];
                            cur_len         <= slot_len[11*pick +: 11];
                            cur_mask        <= lookup;
                            stat[pick*16 + 0] <= stat[pick*16 + 0] + 64'd1;
                            stat[pick*16 + 1] <= stat[pick*16 + 1] + {53'd0, slot_len[11*pick +: 11]};
                            if (lookup == 8'd0) begin
                                stat[pick*16 + 14] <= stat[pick*16 + 14] + 64'd1;
                                slot_pop[pick] <= 1'b1;
                            end else
                                fstate <= F_ADMIT;
                        end
                    end
                F_ADMIT: begin
                    // The admission event shows one cycle after this edge, so
                    // the releases of this cycle are counted in first.
                    for (i = 0; i < 8; i = i + 1) begin
                        room = free[i] + (rel_valid[i] ? {4'd0, rel_bytes[11*i +: 11]} : 15'd0);
                        grant[i] = cur_mask[i] && ({4'd0, cur_len} + 15'd24 <= room);
                        if (grant[i])
                            free[i] <= room - {4'd0, cur_len} - 15'd8;
                        if (cur_mask[i] && !grant[i])
                            stat[i*16 + 9] <= stat[i*16 + 9] + 64'd1;
                    end
                    ev_admit_valid   <= 1'b1;
                    ev_admit_src     <= cur;
                    ev_admit_seq     <= cur_seq;
                    ev_admit_mask    <= cur_mask;
                    ev_admit_granted <= grant;
                    cur_granted      <= grant;
                    rd_addr          <= 11'd0;
                    if (grant == 8'd0) begin
                        slot_pop[cur] <= 1'b1;
                        fstate        <= F_IDLE;
                    end else
                        fstate <= F_COPY;
                end
                F_COPY: begin
                    wr_en    <= 1'b1;
                    wr_ports <= cur_granted;
                    wr_data  <= rd_data[128*cur +: 128];
                    rd_addr  <= rd_addr + 11'd16;
                    if ({1'b0, rd_addr} + 12'd16 >= {1'b0, cur_len}) begin
                        wr_count       <= last_count;
                        wr_last        <= 1'b1;
                        slot_pop[cur]  <= 1'b1;
                        fstate         <= F_IDLE;
                    end else
                        wr_count <= 5'd16;
                end
                default: fstate <= F_IDLE;
            endcase

            for (i = 0; i < 8; i = i + 1)
                if (sent_valid[i]) begin
                    stat[i*16 + 10] <= stat[i*16 + 10] + 64'd1;
                    stat[i*16 + 11] <= stat[i*16 + 11] + {53'd0, sent_len[11*i +: 11]};
                end
        end
    end

    // ------------------------------------------------------------------------
    // Egress ports
    // ------------------------------------------------------------------------
    generate
        for (p = 0; p < 8; p = p + 1) begin : g_tx
            psw_stub_tx #(.PORT(p)) u_tx (
                .clk_fab    (clk_fab),
                .fab_rst_n  (fab_rst_n[0]),
                .wr_en      (wr_en && wr_ports[p]),
                .wr_data    (wr_data),
                .wr_count   (wr_count),
                .wr_last    (wr_last),
                .wr_len     (cur_len),
                .rel_valid  (rel_valid[p]),
                .rel_bytes  (rel_bytes[11*p +: 11]),
                .sent_valid (sent_valid[p]),
                .sent_len   (sent_len[11*p +: 11]),
                .clk_tx     (clk_tx),
                .tx_rst_n   (tx_rst_n[0]),
                .tx_d       (tx_d[8*p +: 8]),
                .tx_ctl_r   (tx_ctl_r[p]),
                .tx_ctl_f   (tx_ctl_f[p]));
        end
    endgenerate

    assign ev_release_valid = rel_valid;
    assign ev_release_bytes = rel_bytes;

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------
    reg        wr_tgl;
    reg [15:0] wr_addr_q;
    reg [31:0] wr_data_q;
    reg        wr_ack;
    reg [1:0]  wr_sync;
    reg [2:0]  alarm;

    reg        mdio_busy;
    reg        mdio_done;
    reg [15:0] mdio_rdata;
    reg        mdio_host;
    reg [31:0] mdio_cmd;

    always @(posedge clk_reg or negedge por_reg_n[0]) begin
        if (!por_reg_n[0]) begin
            port_enable  <= 8'hFF;
            learn_enable <= 1'b1;
            alarm_mask   <= 3'h7;
            age_time     <= 16'd300;
            scrub_enable <= 1'b1;
        end else if (reg_rst_n[0] && wr_sync[1] != wr_ack) begin
            case (wr_addr_q)
                16'h000C: alarm_mask   <= wr_data_q[2:0];
                16'h0020: port_enable  <= wr_data_q[7:0];
                16'h0024: learn_enable <= wr_data_q[0];
                16'h0028: age_time     <= wr_data_q[15:0];
                16'h0040: scrub_enable <= wr_data_q[0];
                default: ;
            endcase
        end
    end

    always @(posedge clk_reg or negedge reg_rst_n[0]) begin
        if (!reg_rst_n[0]) begin
            wr_sync   <= {2{wr_tgl}};
            wr_ack    <= wr_tgl;
            alarm     <= 3'd0;
            mdio_host <= 1'b0;
            mdio_cmd  <= 32'd0;
        end else begin
            wr_sync   <= {wr_sync[0], wr_tgl};
            mdio_host <= 1'b0;
            if (wr_sync[1] != wr_ack) begin
                wr_ack <= wr_sync[1];
                if (wr_addr_q == 16'h0008) alarm <= alarm & ~wr_data_q[2:0];
                if (wr_addr_q == 16'h0050 && !mdio_busy) begin
                    mdio_cmd  <= wr_data_q;
                    mdio_host <= 1'b1;
                end
            end
            if (!ref_a_ok || !ref_b_ok) alarm[1] <= 1'b1;
            if (isolated != 8'd0) alarm[2] <= 1'b1;
        end
    end

    assign alarm_n = ~(alarm & alarm_mask);

    reg [31:0] stat_hi;

    function [31:0] reg_read(input [15:0] addr);
        begin
            reg_read = 32'd0;
            casez (addr)
                16'h0000: reg_read = 32'h50535701;
                16'h0004: reg_read = {8'd0, clock_running, isolated, 3'd0, pll_lock_b, pll_lock_a, ref_b_ok, ref_a_ok, dcs_sel};
                16'h0008: reg_read = {29'd0, alarm};
                16'h000C: reg_read = {29'd0, alarm_mask};
                16'h0010: reg_read = {16'd0, failovers};
                16'h0020: reg_read = {24'd0, port_enable};
                16'h0024: reg_read = {31'd0, learn_enable};
                16'h0028: reg_read = {16'd0, age_time};
                16'h0040: reg_read = {31'd0, scrub_enable};
                16'h0050: reg_read = {mdio_busy | !mdio_done, mdio_cmd[30:0]};
                16'h0054: reg_read = {16'd0, mdio_rdata};
                16'h0058: reg_read = {31'd0, mdio_done};
                16'b0001_00??_????_?000: reg_read = stat[addr[9:3]][31:0];
                16'b0001_00??_????_?100: reg_read = stat_hi;
                default: ;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // QSPI slave
    // ------------------------------------------------------------------------
    reg [4:0]  qcyc;
    reg [7:0]  qcmd;
    reg [15:0] qaddr;
    reg [27:0] qwdata;
    reg [31:0] qrdata;
    reg        qready;
    wire [7:0] qstatus = {4'b1010, 1'b0, wr_tgl == wr_ack, qcmd == 8'h0B && qready, qready};

    always @(posedge qspi_sck or posedge qspi_cs_n) begin
        if (qspi_cs_n) begin
            qcyc   <= 5'd0;
            qcmd   <= 8'd0;
            qaddr  <= 16'd0;
            qwdata <= 28'd0;
            qready <= 1'b0;
        end else begin
            if (qcyc != 5'd31) qcyc <= qcyc + 5'd1;
            if (qcyc < 5'd2)  qcmd  <= {qcmd[3:0], qspi_io_i};
            if (qcyc >= 5'd2 && qcyc < 5'd6) qaddr <= {qaddr[11:0], qspi_io_i};
            if (qcyc == 5'd5) qready <= reg_rst_n[0];
            if (qcyc >= 5'd14 && qcyc < 5'd21) qwdata <= {qwdata[23:0], qspi_io_i};
            if (qcyc == 5'd2 && qcmd != 8'h02 && qcmd != 8'h0B) qcyc <= 5'd31;
        end
    end

    // the completed write is held outside the chip-select clear
    always @(posedge qspi_sck or negedge por_n[0]) begin
        if (!por_n[0]) begin
            wr_tgl    <= 1'b0;
            wr_addr_q <= 16'd0;
            wr_data_q <= 32'd0;
        end else if (!qspi_cs_n && qcyc == 5'd21 && qcmd == 8'h02 && qready) begin
            wr_tgl    <= ~wr_tgl;
            wr_addr_q <= qaddr;
            wr_data_q <= {qwdata, qspi_io_i};
        end
    end

    always @(negedge qspi_sck or posedge qspi_cs_n) begin
        if (qspi_cs_n) begin
            qspi_io_o  <= 4'd0;
            qspi_io_oe <= 1'b0;
            qrdata     <= 32'd0;
        end else begin
            qspi_io_oe <= 1'b0;
            if (qcyc == 5'd12) begin
                qspi_io_oe <= 1'b1;
                qspi_io_o  <= qstatus[7:4];
            end else if (qcyc == 5'd13) begin
                qspi_io_oe <= 1'b1;
                qspi_io_o  <= qstatus[3:0];
            end else if (qcyc == 5'd14 && qcmd == 8'h0B) begin
                qspi_io_oe <= 1'b1;
                qrdata     <= qready ? reg_read(qaddr) : 32'd0;
                qspi_io_o  <= qready ? reg_read(qaddr) >> 28 : 4'd0;
                if (qready && qaddr[15:12] == 4'h1 && !qaddr[2])
                    stat_hi <= stat[qaddr[9:3]][63:32];
            end else if (qcyc > 5'd14 && qcyc < 5'd22 && qcmd == 8'h0B) begin
                qspi_io_oe <= 1'b1;
                qspi_io_o  <= qrdata[4*(22 - qcyc) - 1 -: 4];
            end
        end
    end

    // ------------------------------------------------------------------------
    // MDIO master
    // ------------------------------------------------------------------------
    reg [4:0]  mdc_phase;
    reg [5:0]  mdio_bit;
    reg [4:0]  setup_step;
    reg [31:0] frame;
    reg        frame_read;
    reg        frame_active;

    assign mdc       = mdc_phase >= 5'd10;
    assign phy_rst_n = por_reg_n[0];

    always @(posedge clk_reg or negedge por_reg_n[0]) begin
        if (!por_reg_n[0]) begin
            mdc_phase    <= 5'd0;
            mdio_bit     <= 6'd0;
            setup_step   <= 5'd0;
            frame        <= 32'd0;
            frame_read   <= 1'b0;
            frame_active <= 1'b0;
            mdio_o       <= 1'b1;
            mdio_oe      <= 1'b0;
            mdio_busy    <= 1'b0;
            mdio_done    <= 1'b0;
            mdio_rdata   <= 16'd0;
        end else begin
            mdc_phase <= mdc_phase == 5'd19 ? 5'd0 : mdc_phase + 5'd1;

            // power-up set-up: read, then write back without the pause bits
            if (!frame_active && !mdio_done && mdc_phase == 5'd19) begin
                frame_active <= 1'b1;
                frame_read   <= !setup_step[0];
                frame        <= {2'b01, setup_step[0] ? 2'b01 : 2'b10, 2'b00, setup_step[4:2],
                                 setup_step[1] ? 5'd0 : 5'd4, 2'b10,
                                 !setup_step[0] ? 16'd0 :
                                 setup_step[1] ? mdio_rdata | 16'h1200 : mdio_rdata & ~16'h0C00};
                mdio_bit     <= 6'd0;
            end else if (!frame_active && mdio_done && (mdio_host || mdio_busy) && mdc_phase == 5'd19) begin
                frame_active <= 1'b1;
                mdio_busy    <= 1'b1;
                frame_read   <= mdio_cmd[30];
                frame        <= {2'b01, mdio_cmd[30] ? 2'b10 : 2'b01, mdio_cmd[25:16], 2'b10, mdio_cmd[15:0]};
                mdio_bit     <= 6'd0;
            end else if (mdio_host)
                mdio_busy <= 1'b1;

            if (frame_active && mdc_phase == 5'd0) begin
                mdio_oe <= !(frame_read && mdio_bit >= 6'd46);
                mdio_o  <= mdio_bit < 6'd32 ? 1'b1 : frame[31 - (mdio_bit - 6'd32)];
            end
            // read data is taken on the clock edge that raises MDC
            if (frame_active && mdc_phase == 5'd9 && frame_read && mdio_bit >= 6'd48)
                mdio_rdata <= {mdio_rdata[14:0], mdio_i};
            if (frame_active && mdc_phase == 5'd10) begin
                mdio_bit <= mdio_bit + 6'd1;
                if (mdio_bit == 6'd63) begin
                    frame_active <= 1'b0;
                    if (!mdio_done) begin
                        setup_step <= setup_step + 5'd1;
                        if (setup_step == 5'd31) mdio_done <= 1'b1;
                    end else
                        mdio_busy <= 1'b0;
                end
            end
            if (!frame_active && mdc_phase == 5'd0) begin
                mdio_oe <= 1'b0;
                mdio_o  <= 1'b1;
            end
        end
    end

endmodule

`default_nettype wire
