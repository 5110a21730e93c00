// ============================================================================
// psw_regs.v  Register map, configuration and fabric-domain controls
// ============================================================================
`default_nettype none

module psw_regs #(
    parameter SCRUB_PERIOD = 546,
    parameter AGE_PRESCALE = 12500000
) (
    input  wire        clk_reg,
    input  wire [2:0]  reg_rst_n,
    input  wire [2:0]  por_reg_n,

    // host requests from the QSPI slave
    input  wire [2:0]  wr_req,
    input  wire [15:0] wr_addr,
    input  wire [31:0] wr_data,
    input  wire [2:0]  rd_req,
    input  wire [15:0] rd_addr,
    output wire [2:0]  wr_ack,
    output wire [2:0]  rd_ack,
    output reg  [31:0] rd_data,
    output reg         reg_ready,

    // subordinate register bus
    output wire        bus_rd,
    output wire        bus_wr,
    output wire [15:0] bus_addr,
    output wire [31:0] bus_wdata,
    input  wire        bus_ack,
    input  wire [31:0] bus_rdata,

    // supervisor status, clk_sup levels
    input  wire [23:0] sup_status,
    input  wire [15:0] failover_gray,

    input  wire        mem_error,
    output reg  [2:0]  alarm_n,
    output wire        scrub_step,

    // fabric domain
    input  wire        clk_fab,
    input  wire [2:0]  fab_rst_n,
    input  wire [2:0]  fab_por_n,
    output wire [7:0]  cfg_port_enable,
    output wire        cfg_learn_enable,
    output wire        age_tick,
    output wire        scrub_tick,
    input  wire        tbl_scrub_pass,
    output wire        tbl_req,
    output wire [1:0]  tbl_op,
    output wire [10:0] tbl_index,
    output wire [63:0] tbl_wdata,
    input  wire        tbl_ack,
    input  wire [63:0] tbl_rdata
);

    // ------------------------------------------------------------------------
    // Addresses
    // ------------------------------------------------------------------------

    localparam [15:0] A_ID           = 16'h0000,
                      A_STATUS       = 16'h0004,
                      A_ALARM        = 16'h0008,
                      A_ALARM_MASK   = 16'h000C,
                      A_FAILOVER     = 16'h0010,
                      A_PORT_ENABLE  = 16'h0020,
                      A_SWITCH_CTRL  = 16'h0024,
                      A_AGE_TIME     = 16'h0028,
                      A_TABLE_CMD    = 16'h0030,
                      A_TABLE_LO     = 16'h0034,
                      A_TABLE_HI     = 16'h0038,
                      A_SCRUB_CTRL   = 16'h0040,
                      A_SCRUB_PASSES = 16'h0044;

    localparam [31:0] ID_VALUE = 32'h50535701;

    function is_sub;
        input [15:0] a;
        is_sub = (a[15:4] == 12'h005) ||
                 (a[15:8] == 8'h01) || (a[15:4] == 12'h020) ||
                 (a[15:12] == 4'h1);
    endfunction

    // ------------------------------------------------------------------------
    // Reset votes and host request synchronizers
    // ------------------------------------------------------------------------

    wire reg_run;
    wire por_run;

    psw_vote3 #(.W(1)) u_vote_rst (
        .a (reg_rst_n[0]), .b (reg_rst_n[1]), .c (reg_rst_n[2]), .y (reg_run));
    psw_vote3 #(.W(1)) u_vote_por (
        .a (por_reg_n[0]), .b (por_reg_n[1]), .c (por_reg_n[2]), .y (por_run));

    always @(posedge clk_reg or negedge reg_run)
        if (!reg_run)
            reg_ready <= 1'b0;
        else
            reg_ready <= 1'b1;

    wire [5:0] req_sync;
    wire       wr_req_s, rd_req_s;

    // The address and data are held by the QSPI side from before their
    // request toggle until it is answered. They are registered here on every
    // cycle, so each crossing ends on a flop, and the registered copy has
    // settled by the time the toggle has passed its two flops.
    reg [15:0] wr_addr_held, rd_addr_held;
    reg [31:0] wr_data_held;

    always @(posedge clk_reg) begin
        wr_addr_held <= wr_addr;
        wr_data_held <= wr_data;
        rd_addr_held <= rd_addr;
    end

    psw_sync #(.W(6)) u_req_sync (
        .clk (clk_reg), .rst_n (por_run), .d ({rd_req, wr_req}), .q (req_sync));

    psw_vote3 #(.W(1)) u_vote_wr (
        .a (req_sync[0]), .b (req_sync[1]), .c (req_sync[2]), .y (wr_req_s));
    psw_vote3 #(.W(1)) u_vote_rd (
        .a (req_sync[3]), .b (req_sync[4]), .c (req_sync[5]), .y (rd_req_s));

    // ------------------------------------------------------------------------
    // Access sequencer
    // ------------------------------------------------------------------------

    localparam [1:0] S_IDLE    = 2'd0,
                     S_SUB_WR  = 2'd1,
                     S_SUB_RD  = 2'd2;

    wire [5:0] seq_q;
    wire [5:0] seq_d;
    wire [2:0] wr_ack_q, rd_ack_q;
    wire [2:0] wr_ack_d, rd_ack_d;
    wire [2:0] own_wr;
    wire [2:0] own_rd;

    genvar k;
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_seq
            wire [1:0] state_q = seq_q[2*k +: 2];
            wire       wr_pend = wr_req_s != wr_ack_q[k];
            wire       rd_pend = rd_req_s != rd_ack_q[k];
            reg  [1:0] state_d;
            reg        wr_done, rd_done, wr_own, rd_own;

            always @* begin
                state_d = state_q;
                wr_done = 1'b0;
                rd_done = 1'b0;
                wr_own  = 1'b0;
                rd_own  = 1'b0;
                case (state_q)
                    S_IDLE:
                        if (wr_pend) begin
                            if (is_sub(wr_addr_held))
                                state_d = S_SUB_WR;
                            else begin
                                wr_own  = 1'b1;
                                wr_done = 1'b1;
                            end
                        end else if (rd_pend) begin
                            if (is_sub(rd_addr_held))
                                state_d = S_SUB_RD;
                            else begin
                                rd_own  = 1'b1;
                                rd_done = 1'b1;
                            end
                        end
                    S_SUB_WR:
                        if (bus_ack) begin
                            state_d = S_IDLE;
                            wr_done = 1'b1;
                        end
                    S_SUB_RD:
                        if (bus_ack) begin
                            state_d = S_IDLE;
                            rd_done = 1'b1;
                        end
                    default:
                        state_d = S_IDLE;
                endcase
            end

            // The answer toggles keep their power-on state through a register
            // domain reset, and nothing is answered while it lasts.
            assign seq_d[2*k +: 2] = state_d;
            assign wr_ack_d[k]     = wr_ack_q[k] ^ (wr_done & reg_run);
            assign rd_ack_d[k]     = rd_ack_q[k] ^ (rd_done & reg_run);
            assign own_wr[k]       = wr_own & reg_run;
            assign own_rd[k]       = rd_own & reg_run;
        end
    endgenerate

    psw_tmr_reg #(.W(2), .SHARE(1)) u_seq (
        .clk (clk_reg), .rst_n (reg_rst_n), .d (seq_d), .q (seq_q));

    // The answer toggles and the configuration keep a next state per copy,
    // because each copy crosses on its own synchronizer. With one shared
    // value the synthesis would merge the three synchronizers into one.
    psw_tmr_reg #(.W(1)) u_wr_ack (
        .clk (clk_reg), .rst_n (por_reg_n), .d (wr_ack_d), .q (wr_ack_q));
    psw_tmr_reg #(.W(1)) u_rd_ack (
        .clk (clk_reg), .rst_n (por_reg_n), .d (rd_ack_d), .q (rd_ack_q));

    assign wr_ack = wr_ack_q;
    assign rd_ack = rd_ack_q;

    // subordinate strobes, one cycle on entry to the wait states
    wire [1:0] state_now = seq_q[1:0];
    wire [1:0] strobe_d  = {(state_now == S_IDLE) && (seq_d[1:0] == S_SUB_WR),
                            (state_now == S_IDLE) && (seq_d[1:0] == S_SUB_RD)};
    wire [5:0] strobe_q;

    // A lost write or read strobe would leave the sequencer waiting for an
    // answer that never comes, so the strobes are triplicated as well.
    psw_tmr_reg #(.W(2), .SHARE(1)) u_strobe (
        .clk (clk_reg), .rst_n (reg_rst_n), .d ({3{strobe_d}}), .q (strobe_q));

    assign bus_wr = strobe_q[1];
    assign bus_rd = strobe_q[0];

    assign bus_addr  = (state_now == S_SUB_WR) ? wr_addr_held : rd_addr_held;
    assign bus_wdata = wr_data_held;

    // ------------------------------------------------------------------------
    // Configuration, triplicated, cleared by power-on only
    // ------------------------------------------------------------------------

    // {scrub_en, alarm_mask[2:0], age_time[15:0], learn_en, port_enable[7:0]}
    localparam        CW       = 29;
    localparam [CW-1:0] CFG_INIT = {1'b1, 3'h7, 16'd300, 1'b1, 8'hFF};

    wire [3*CW-1:0] cfg_q;
    wire [3*CW-1:0] cfg_d;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_cfg
            wire [CW-1:0] q = cfg_q[k*CW +: CW];
            reg  [CW-1:0] d;

            always @* begin
                d = q;
                if (own_wr[k])
                    case (wr_addr_held)
                        A_PORT_ENABLE: d[7:0]   = wr_data_held[7:0];
                        A_SWITCH_CTRL: d[8]     = wr_data_held[0];
                        A_AGE_TIME:    d[24:9]  = wr_data_held[15:0];
                        A_ALARM_MASK:  d[27:25] = wr_data_held[2:0];
                        A_SCRUB_CTRL:  d[28]    = wr_data_held[0];
                        default:       d        = q;
                    endcase
            end

            assign cfg_d[k*CW +: CW] = d;
        end
    endgenerate

    psw_tmr_reg #(.W(CW), .INIT(CFG_INIT)) u_cfg (
        .clk (clk_reg), .rst_n (por_reg_n), .d (cfg_d), .q (cfg_q));

    wire [7:0]  port_enable = cfg_q[7:0];
    wire        learn_en    = cfg_q[8];
    wire [15:0] age_time    = cfg_q[24:9];
    wire [2:0]  alarm_mask  = cfg_q[27:25];
    wire        scrub_en    = cfg_q[28];

    // ------------------------------------------------------------------------
    // Supervisor status
    // ------------------------------------------------------------------------

    wire [23:0] status_s;
    wire [15:0] failover_gray_s;
    reg  [15:0] failover_count;
    reg  [15:0] failover_last;
    integer     b;

    psw_sync #(.W(24)) u_status_sync (
        .clk (clk_reg), .rst_n (1'b1), .d (sup_status), .q (status_s));

    // a Gray count changes one bit at a time, so a bitwise sync is coherent
    psw_sync #(.W(16)) u_failover_sync (
        .clk (clk_reg), .rst_n (1'b1), .d (failover_gray), .q (failover_gray_s));

    always @* begin
        failover_count[15] = failover_gray_s[15];
        for (b = 14; b >= 0; b = b - 1)
            failover_count[b] = failover_count[b + 1] ^ failover_gray_s[b];
    end

    // ------------------------------------------------------------------------
    // Alarms
    // ------------------------------------------------------------------------

    wire ref_lost = !status_s[1] || !status_s[2];
    wire iso_any  = |status_s[15:8];
    wire switched = failover_count != failover_last;

    wire [8:0] alarm_q;
    wire [8:0] alarm_d;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_alarm
            wire [2:0] q = alarm_q[3*k +: 3];
            wire [2:0] clear = (own_wr[k] && wr_addr_held == A_ALARM) ? wr_data_held[2:0] : 3'b000;
            wire [2:0] set   = {iso_any, ref_lost | switched, mem_error} &
                               {3{reg_run}};

            assign alarm_d[3*k +: 3] = (q & ~clear) | set;
        end
    endgenerate

    psw_tmr_reg #(.W(3), .SHARE(1)) u_alarm (
        .clk (clk_reg), .rst_n (por_reg_n), .d (alarm_d), .q (alarm_q));

    always @(posedge clk_reg or negedge por_run)
        if (!por_run) begin
            failover_last <= 16'd0;
            alarm_n       <= 3'b111;
        end else begin
            failover_last <= failover_count;
            alarm_n       <= ~(alarm_q[2:0] & alarm_mask);
        end

    // ------------------------------------------------------------------------
    // Scrub and age pacing
    // ------------------------------------------------------------------------

    // One age prescale period is a quarter of a second, so AGE_TIME seconds
    // make four sweeps.
    localparam [23:0] AGE_LAST   = AGE_PRESCALE - 1;
    localparam [23:0] SCRUB_LAST = SCRUB_PERIOD - 1;

    // Compares with a constant are written out as logic, because the
    // synthesis maps a comparison to a carry chain of twice the cost.
    function at_least;
        input [23:0] value;
        input [23:0] limit;
        integer i;
        begin
            at_least = 1'b1;
            for (i = 0; i < 24; i = i + 1)
                at_least = limit[i] ? value[i] && at_least : value[i] || at_least;
        end
    endfunction

    // {scrub_step, scrub_count[9:0], age_prescale[23:0], age_count[15:0]}
    wire [152:0] pace_q;
    wire [5:0]   toggle_q;
    wire [9:0]   scrub_count  = pace_q[49:40];
    wire [23:0]  age_prescale = pace_q[39:16];
    wire [15:0]  age_count    = pace_q[15:0];
    reg  [50:0]  pace_d;
    reg          scrub_wrap, age_wrap;

    assign scrub_step = pace_q[50];

    // Counters compare with >= so that an upset beyond the limit costs one
    // period at most.
    always @* begin
        pace_d     = {1'b0, scrub_count + 10'd1, age_prescale + 24'd1, age_count};
        scrub_wrap = 1'b0;
        age_wrap   = 1'b0;

        if (!scrub_en)
            pace_d[49:40] = 10'd0;
        else if (at_least({14'd0, scrub_count}, SCRUB_LAST)) begin
            pace_d[50:40] = {1'b1, 10'd0};
            scrub_wrap    = 1'b1;
        end

        if (age_time == 16'd0)
            pace_d[39:0] = 40'd0;
        else if (at_least(age_prescale, AGE_LAST)) begin
            pace_d[39:16] = 24'd0;
            if (age_count >= age_time - 16'd1) begin
                pace_d[15:0] = 16'd0;
                age_wrap     = 1'b1;
            end else
                pace_d[15:0] = age_count + 16'd1;
        end
    end

    psw_tmr_reg #(.W(51), .SHARE(1)) u_pace (
        .clk (clk_reg), .rst_n (reg_rst_n), .d ({3{pace_d}}), .q (pace_q));

    // {age_toggle, scrub_toggle}, a next state per copy, because each copy
    // crosses into the fabric domain on its own synchronizer
    psw_tmr_reg #(.W(2)) u_toggle (
        .clk (clk_reg), .rst_n (reg_rst_n),
        .d   (toggle_q ^ {3{age_wrap, scrub_wrap}}), .q (toggle_q));

    // ------------------------------------------------------------------------
    // Table access, register side
    // ------------------------------------------------------------------------

    localparam [1:0] T_IDLE = 2'd0,
                     T_REQ  = 2'd1,
                     T_DROP = 2'd2;

    reg  [1:0]  tbl_op_r;
    reg  [10:0] tbl_index_r;
    reg  [63:0] tbl_data_r;
    reg  [63:0] tbl_rdata_fab;
    wire [2:0]  tbl_done_s;
    wire        tbl_done;

    wire [5:0] tseq_q;
    wire [5:0] tseq_d;
    wire [2:0] tbl_start;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_tseq
            wire [1:0] q = tseq_q[2*k +: 2];
            reg  [1:0] d;
            wire       start = own_wr[k] && wr_addr_held == A_TABLE_CMD &&
                               q == T_IDLE && !tbl_done;

            always @*
                case (q)
                    T_IDLE:  d = start ? T_REQ : T_IDLE;
                    T_REQ:   d = tbl_done ? T_DROP : T_REQ;
                    T_DROP:  d = tbl_done ? T_DROP : T_IDLE;
                    default: d = T_IDLE;
                endcase

            assign tseq_d[2*k +: 2] = d;
            assign tbl_start[k]     = start;
        end
    endgenerate

    // Copy k raises request level k into the fabric domain, so the
    // sequencer keeps a next state per copy.
    psw_tmr_reg #(.W(2)) u_tseq (
        .clk (clk_reg), .rst_n (reg_rst_n), .d (tseq_d), .q (tseq_q));

    wire [1:0] tstate   = tseq_q[1:0];
    wire       tbl_busy = (tstate != T_IDLE) || tbl_done;

    always @(posedge clk_reg or negedge reg_run)
        if (!reg_run) begin
            tbl_op_r    <= 2'd0;
            tbl_index_r <= 11'd0;
            tbl_data_r  <= 64'd0;
        end else begin
            if (tbl_start[0]) begin
                tbl_op_r    <= wr_data_held[1:0];
                tbl_index_r <= wr_data_held[12:2];
            end
            if (own_wr[0] && !tbl_busy && wr_addr_held == A_TABLE_LO)
                tbl_data_r[31:0] <= wr_data_held;
            if (own_wr[0] && !tbl_busy && wr_addr_held == A_TABLE_HI)
                tbl_data_r[63:32] <= wr_data_held;
            if (tstate == T_REQ && tbl_done && tbl_op_r == 2'd0)
                tbl_data_r <= tbl_rdata_fab;
        end

    // ------------------------------------------------------------------------
    // Table scrub passes
    // ------------------------------------------------------------------------

    wire [2:0]  pass_toggle_fab;
    wire [2:0]  pass_toggle_s;
    wire [5:0]  pass_q;
    wire [95:0] passes_q;
    wire [31:0] scrub_passes = passes_q[31:0];

    psw_sync #(.W(1)) u_copy0_pass_sync (
        .clk (clk_reg), .rst_n (por_reg_n[0]), .d (pass_toggle_fab[0]), .q (pass_toggle_s[0]));
    psw_sync #(.W(1)) u_copy1_pass_sync (
        .clk (clk_reg), .rst_n (por_reg_n[1]), .d (pass_toggle_fab[1]), .q (pass_toggle_s[1]));
    psw_sync #(.W(1)) u_copy2_pass_sync (
        .clk (clk_reg), .rst_n (por_reg_n[2]), .d (pass_toggle_fab[2]), .q (pass_toggle_s[2]));

    // {step, last}, copy k edge-detects synchronizer k against its own vote
    wire [5:0] pass_d;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_pass
            assign pass_d[2*k +: 2] = {pass_toggle_s[k] != pass_q[2*k], pass_toggle_s[k]};
        end
    endgenerate

    psw_tmr_reg #(.W(2)) u_pass (
        .clk (clk_reg), .rst_n (por_reg_n), .d (pass_d), .q (pass_q));

    psw_tmr_reg #(.W(32), .SHARE(1)) u_passes (
        .clk (clk_reg), .rst_n (por_reg_n),
        .d   ({3{scrub_passes + {31'd0, pass_q[1]}}}), .q (passes_q));

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------

    reg [31:0] own_rdata;

    always @* begin
        case (rd_addr_held)
            A_ID:           own_rdata = ID_VALUE;
            A_STATUS:       own_rdata = {8'd0, status_s};
            A_ALARM:        own_rdata = {29'd0, alarm_q[2:0]};
            A_ALARM_MASK:   own_rdata = {29'd0, alarm_mask};
            A_FAILOVER:     own_rdata = {16'd0, failover_count};
            A_PORT_ENABLE:  own_rdata = {24'd0, port_enable};
            A_SWITCH_CTRL:  own_rdata = {31'd0, learn_en};
            A_AGE_TIME:     own_rdata = {16'd0, age_time};
            A_TABLE_CMD:    own_rdata = {tbl_busy, 18'd0, tbl_index_r, tbl_op_r};
            A_TABLE_LO:     own_rdata = tbl_data_r[31:0];
            A_TABLE_HI:     own_rdata = tbl_data_r[63:32];
            A_SCRUB_CTRL:   own_rdata = {31'd0, scrub_en};
            A_SCRUB_PASSES: own_rdata = scrub_passes;
            default:        own_rdata = 32'd0;
        endcase
    end

    always @(posedge clk_reg or negedge por_run)
        if (!por_run)
            rd_data <= 32'd0;
        else if (own_rd[0])
            rd_data <= own_rdata;
        else if (state_now == S_SUB_RD && bus_ack && reg_run)
            rd_data <= bus_rdata;

    // ========================================================================
    // Fabric domain
    // ========================================================================

    // ------------------------------------------------------------------------
    // Configuration outputs
    // ------------------------------------------------------------------------

    // Each copy crosses on its own synchronizer and the three are voted, so
    // an upset in one synchronizer flop never reaches the output.
    wire [26:0] cfg_fab;

    psw_sync #(.W(27)) u_cfg_sync (
        .clk (clk_fab), .rst_n (1'b1),
        .d   ({cfg_q[2*CW +: 9], cfg_q[CW +: 9], cfg_q[0 +: 9]}),
        .q   (cfg_fab));

    psw_vote3 #(.W(9)) u_vote_cfg (
        .a (cfg_fab[0 +: 9]), .b (cfg_fab[9 +: 9]), .c (cfg_fab[18 +: 9]),
        .y ({cfg_learn_enable, cfg_port_enable}));

    // ------------------------------------------------------------------------
    // Ticks
    // ------------------------------------------------------------------------

    // Every copy of a toggle crosses on its own synchronizer, and copy k
    // compares synchronizer k with its own vote of the last value. A copy
    // that samples an edge a cycle before or after the other two is
    // outvoted, so the tick still lasts one cycle. The tick state is cleared
    // by power-on only, so a fabric reset neither adds nor loses a tick.
    wire [5:0]  tick_s;
    wire [11:0] tick_q;
    wire [11:0] tick_d;

    psw_sync #(.W(2)) u_copy0_tick_sync (
        .clk (clk_fab), .rst_n (fab_por_n[0]), .d (toggle_q[1:0]), .q (tick_s[1:0]));
    psw_sync #(.W(2)) u_copy1_tick_sync (
        .clk (clk_fab), .rst_n (fab_por_n[1]), .d (toggle_q[3:2]), .q (tick_s[3:2]));
    psw_sync #(.W(2)) u_copy2_tick_sync (
        .clk (clk_fab), .rst_n (fab_por_n[2]), .d (toggle_q[5:4]), .q (tick_s[5:4]));

    // {age_tick, scrub_tick, last[1:0]}
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_tick
            wire [1:0] now  = tick_s[2*k +: 2];
            wire [1:0] last = tick_q[4*k +: 2];

            assign tick_d[4*k +: 4] = {now ^ last, now};
        end
    endgenerate

    psw_tmr_reg #(.W(4)) u_tick (
        .clk (clk_fab), .rst_n (fab_por_n), .d (tick_d), .q (tick_q));

    assign age_tick   = tick_q[3];
    assign scrub_tick = tick_q[2];

    psw_tmr_reg #(.W(1)) u_pass_toggle (
        .clk (clk_fab), .rst_n (fab_por_n),
        .d   (pass_toggle_fab ^ {3{tbl_scrub_pass}}), .q (pass_toggle_fab));

    // ------------------------------------------------------------------------
    // Table access, fabric side
    // ------------------------------------------------------------------------

    // Four-phase: the request level stays up until done is seen, and done
    // stays up until the request drops. A fabric reset in the middle repeats
    // the operation, and every operation can be repeated without harm. Each
    // level crosses once per copy and is voted behind the synchronizers.
    wire [2:0] tbl_req_s;
    wire       tbl_req_vote;
    wire [5:0] fseq_q;
    wire [5:0] fseq_d;

    psw_sync #(.W(1)) u_copy0_tbl_req_sync (
        .clk (clk_fab), .rst_n (fab_por_n[0]), .d (tseq_q[1:0] == T_REQ), .q (tbl_req_s[0]));
    psw_sync #(.W(1)) u_copy1_tbl_req_sync (
        .clk (clk_fab), .rst_n (fab_por_n[1]), .d (tseq_q[3:2] == T_REQ), .q (tbl_req_s[1]));
    psw_sync #(.W(1)) u_copy2_tbl_req_sync (
        .clk (clk_fab), .rst_n (fab_por_n[2]), .d (tseq_q[5:4] == T_REQ), .q (tbl_req_s[2]));

    psw_vote3 #(.W(1)) u_vote_tbl_req (
        .a (tbl_req_s[0]), .b (tbl_req_s[1]), .c (tbl_req_s[2]), .y (tbl_req_vote));

    // {busy, done}, a next state per copy for the done synchronizers
    generate
        for (k = 0; k < 3; k = k + 1) begin : g_fseq
            wire busy_q = fseq_q[2*k + 1];
            wire done_q = fseq_q[2*k];

            assign fseq_d[2*k + 1] = busy_q ? !tbl_ack : (tbl_req_vote && !done_q);
            assign fseq_d[2*k]     = busy_q ? tbl_ack  : (done_q && tbl_req_vote);
        end
    endgenerate

    psw_tmr_reg #(.W(2)) u_fseq (
        .clk (clk_fab), .rst_n (fab_rst_n), .d (fseq_d), .q (fseq_q));

    assign tbl_req   = fseq_q[1];
    assign tbl_op    = tbl_op_r;
    assign tbl_index = tbl_index_r;
    assign tbl_wdata = tbl_data_r;

    always @(posedge clk_fab)
        if (fseq_q[1] && tbl_ack)
            tbl_rdata_fab <= tbl_rdata;

    psw_sync #(.W(1)) u_copy0_tbl_done_sync (
        .clk (clk_reg), .rst_n (por_reg_n[0]), .d (fseq_q[0]), .q (tbl_done_s[0]));
    psw_sync #(.W(1)) u_copy1_tbl_done_sync (
        .clk (clk_reg), .rst_n (por_reg_n[1]), .d (fseq_q[2]), .q (tbl_done_s[1]));
    psw_sync #(.W(1)) u_copy2_tbl_done_sync (
        .clk (clk_reg), .rst_n (por_reg_n[2]), .d (fseq_q[4]), .q (tbl_done_s[2]));

    psw_vote3 #(.W(1)) u_vote_tbl_done (
        .a (tbl_done_s[0]), .b (tbl_done_s[1]), .c (tbl_done_s[2]), .y (tbl_done));

endmodule

`default_nettype wire
