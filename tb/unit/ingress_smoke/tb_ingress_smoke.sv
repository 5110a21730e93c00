// ============================================================================
// tb_ingress_smoke.sv  Self-checking smoke testbench of psw_ingress
// ============================================================================
`timescale 1ns/1ps

module tb_ingress_smoke;

    localparam int MAXF = 1200;

    bit clk = 1'b0;
    always #5 clk = ~clk;

    // ------------------------------------------------------------------------
    // DUT
    // ------------------------------------------------------------------------
    logic [2:0]   rst_n = 3'b000;
    logic [7:0]   rxf_valid = '0;
    logic [191:0] rxf_data = '0;
    logic [15:0]  rxf_count = '0;
    logic [7:0]   rxf_eof = '0, rxf_bad = '0;
    logic [23:0]  rxf_code = '0;
    wire  [7:0]   rxf_pop;
    logic [7:0]   port_down = '0;
    logic [7:0]   cfg_port_enable = 8'hFF;
    logic         cfg_learn_enable = 1'b1;
    logic         age_tick = 1'b0, scrub_tick = 1'b0;
    logic         tbl_req = 1'b0;
    logic [1:0]   tbl_op = '0;
    logic [10:0]  tbl_index = '0;
    logic [63:0]  tbl_wdata = '0;
    wire          tbl_ack;
    wire  [63:0]  tbl_rdata;
    wire          tbl_scrub_pass;
    wire          adm_req;
    wire  [10:0]  adm_len;
    wire  [7:0]   adm_mask;
    wire  [2:0]   adm_src;
    wire  [15:0]  adm_seq;
    logic         adm_ack = 1'b0;
    logic [7:0]   adm_granted = '0;
    wire          bus_valid, bus_head, bus_tail, bus_abort;
    wire  [3:0]   bus_tail_offset;
    wire  [127:0] bus_data;
    logic         bus_credit = 1'b0;
    wire  [127:0] stat_event_rx;
    wire  [87:0]  stat_rx_len;
    wire          ecc_sec_fwd, ecc_ded_fwd, ecc_sec_stg, ecc_ded_stg;
    wire          ev_commit_valid;
    wire  [2:0]   ev_commit_port;
    wire  [15:0]  ev_commit_seq;
    wire  [10:0]  ev_commit_len;
    wire  [7:0]   ev_commit_mask;

    psw_ingress dut (.*);

    // ------------------------------------------------------------------------
    // Bookkeeping
    // ------------------------------------------------------------------------
    int errors = 0;
    int max_errors = 20;
    longint cycle = 0;

    task automatic fail(input string msg);
        errors++;
        if (errors <= max_errors)
            $display("ERROR at cycle %0d: %s", cycle, msg);
    endtask

    byte unsigned fbytes [MAXF][1518];
    int  f_len  [MAXF];
    int  f_port [MAXF];
    bit  f_bad  [MAXF];
    int  f_code [MAXF];
    int  f_cut  [MAXF];           // bytes sent clean_word a bad end word
    bit  f_abort[MAXF];           // staging double-bit error planted
    int  f_mask [MAXF];
    int  f_grant[MAXF];
    int  nframes = 0;

    function automatic bit [47:0] station(input int p, input int n);
        return {8'h02, 8'h00, 8'h5A, 8'h00, 8'(n), 8'(p)};
    endfunction

    function automatic bit [47:0] da_of(input int id);
        bit [47:0] a;
        for (int i = 0; i < 6; i++) a[47-8*i -: 8] = fbytes[id][i];
        return a;
    endfunction

    function automatic bit [47:0] sa_of(input int id);
        bit [47:0] a;
        for (int i = 0; i < 6; i++) a[47-8*i -: 8] = fbytes[id][6+i];
        return a;
    endfunction

    function automatic int new_frame(input int p, input int len, input bit [47:0] da,
                                     input bit [47:0] sa, input bit bad, input int code);
        int id = nframes++;
        if (id >= MAXF) $fatal(1, "frame table full");
        f_port[id] = p; f_len[id] = len; f_bad[id] = bad; f_code[id] = code;
        f_cut[id] = bad ? 1 + $urandom_range(len - 1) : len;
        f_abort[id] = 0; f_mask[id] = -1; f_grant[id] = -1;
        for (int i = 0; i < 6; i++) begin
            fbytes[id][i]   = da[47-8*i -: 8];
            fbytes[id][6+i] = sa[47-8*i -: 8];
        end
        fbytes[id][12] = 8'h08; fbytes[id][13] = 8'h00;
        fbytes[id][14] = 8'(id >> 8); fbytes[id][15] = 8'(id);
        for (int i = 16; i < len; i++) fbytes[id][i] = 8'($urandom);
        return id;
    endfunction

    function automatic bit [15:0] crc16(input byte unsigned b [8], input int n);
        bit [15:0] c = 16'hFFFF;
        for (int i = 0; i < n; i++) begin
            c ^= {b[i], 8'h00};
            for (int j = 0; j < 8; j++)
                c = c[15] ? (c << 1) ^ 16'h1021 : c << 1;
        end
        return c;
    endfunction

    // ------------------------------------------------------------------------
    // Receive FIFO models
    // ------------------------------------------------------------------------
    int  txq [8][$];              // frames waiting to enter the FIFO
    int  cur [8];                 // frame being presented, -1 none
    int  pos [8];                 // next byte of it
    int  gap_rate [8];            // percent of idle cycles
    int  completed [8][$];        // good frames whose end word was taken

    // Words popped and not yet consumed by the fill, in the order popped:
    // {kind, id, eof, bad, count, data}, kind 0 inside a frame, 1 good end,
    // 2 bad end. A port going down discards them.
    typedef struct { int kind; int id; bit eof; bit bad; bit [1:0] count; bit [23:0] data; } word_t;
    word_t inq [8][$];
    int  in_peak [8];
    longint consumed = 0;

    // cycles from a good end word's pop to its frame's commit
    longint end_pop [MAXF];
    longint commit_min = 1 << 30, commit_max = 0;

    // One word per cycle: on these ports, which present a word in every
    // cycle, the fill must find a word at its input in every cycle in which
    // it is inside a frame.
    bit     rate_check [8];
    int     rate_gaps = 0, rate_words = 0;
    int     spurious = 0;

    // expected event counts, port x counter
    longint exp_count [8][16];
    longint got_count [8][16];
    longint exp_bytes [8], got_bytes [8];

    // expected tables
    int  commit_q [$];            // committed frames with a nonempty mask, commit order
    int  admit_q  [$];            // admitted frames with a nonempty grant
    int  exp_seq [8];
    int  tb_table [bit [47:0]];   // address in the table -> port
    bit  tb_static [bit [47:0]];
    int  tb_age [bit [47:0]];
    int  learned_hits = 0, floods = 0, filtered = 0;

    bit  [7:0] allowed_d1;        // enables and isolation seen one edge ago
    bit        learn_d1;

    function automatic bit [7:0] expected_mask(input int id, input bit [7:0] allowed);
        bit [47:0] da = da_of(id);
        int src = f_port[id];
        bit [7:0] flood = allowed & ~(8'd1 << src);
        if (da[40])                       return flood;
        if (tb_table.exists(da)) begin
            bit [7:0] m = (8'd1 << tb_table[da]) & allowed & ~(8'd1 << src);
            return m;
        end
        return flood;
    endfunction

    // ------------------------------------------------------------------------
    // Queue manager and realigner models
    // ------------------------------------------------------------------------
    int  qm_state = 0, qm_wait = 0;
    bit  qm_stall = 0;
    int  deny_port = 7, adm_count = 0;
    bit  full_grant = 0;

    longint credit_due [$];       // cycle at which a beat's credit returns
    bit  credit_stall = 0;
    int  rx_used = 0, max_used = 0;

    // bus parser
    bit  in_frame = 0;
    byte unsigned fr [$];
    int  frames_seen = 0, aborts_seen = 0, shared_beats = 0;

    task automatic finish_frame(input bit abort);
        int id, len, src, seq;
        byte unsigned h [8];
        if (admit_q.size() == 0) begin fail("bus frame without admission"); return; end
        id = admit_q.pop_front();
        frames_seen++;
        for (int i = 0; i < 8; i++) h[i] = (i < fr.size()) ? fr[i] : 0;
        len = {h[2], h[3]};
        src = h[1];
        seq = {h[4], h[5]};
        if (fr.size() != f_len[id] + 8)
            fail($sformatf("frame %0d: %0d bytes on the bus, expected %0d", id, fr.size(), f_len[id] + 8));
        if (h[0] != f_grant[id])  fail($sformatf("frame %0d: header mask %02x, granted %02x", id, h[0], f_grant[id]));
        if (src != f_port[id])    fail($sformatf("frame %0d: header source %0d", id, src));
        if (len != f_len[id])     fail($sformatf("frame %0d: header length %0d", id, len));
        if ({h[6], h[7]} != crc16(h, 6)) fail($sformatf("frame %0d: header CRC-16", id));
        if (abort != f_abort[id]) fail($sformatf("frame %0d: abort %0d, expected %0d", id, abort, f_abort[id]));
        if (abort) aborts_seen++;
        if (!abort)
            for (int i = 0; i < f_len[id] && i + 8 < fr.size(); i++)
                if (fr[i+8] != fbytes[id][i]) begin
                    fail($sformatf("frame %0d: byte %0d is %02x, expected %02x", id, i, fr[i+8], fbytes[id][i]));
                    break;
                end
    endtask

    // ------------------------------------------------------------------------
    // One clock edge: read the DUT's pre-edge outputs, then drive
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        cycle++;
        if (rst_n == 3'b111) begin

            for (int p = 0; p < 8; p++)
                if (rate_check[p] && dut.u_fill.port_q[p*43 + 27 +: 2] == 2'd1) begin
                    rate_words++;
                    if (!dut.u_fill.head_valid[p]) rate_gaps++;
                end

            // input buffers: words consumed by the fill at this edge, which
            // must leave in the order popped, each once
            for (int p = 0; p < 8; p++)
                if (dut.u_fill.consume_0[p]) begin
                    automatic bit [30:0] h = dut.u_fill.head[p*31 +: 31];
                    if (inq[p].size() == 0)
                        fail($sformatf("port %0d: word consumed that was never popped", p));
                    else begin
                        automatic word_t w = inq[p].pop_front();
                        consumed++;
                        if (h[26] != w.eof || h[27] != w.bad || h[25:24] != w.count ||
                            h[23:0] != w.data)
                            fail($sformatf("port %0d: consumed word %07x of frame %0d, popped %07x",
                                           p, h, w.id, {w.bad, w.eof, w.count, w.data}));
                        if (w.kind == 2)
                            exp_count[p][f_code[w.id] == 0 ? 8 : f_code[w.id] + 1]++;
                        // frames of a disabled port are not committed
                        if (w.kind == 1 && cfg_port_enable[p])
                            completed[p].push_back(w.id);
                    end
                end
            for (int p = 0; p < 8; p++)
                if (port_down[p]) inq[p].delete();

            // receive FIFOs: words taken at this edge
            for (int p = 0; p < 8; p++)
                if (rxf_valid[p] && rxf_pop[p]) begin
                    automatic int id = cur[p];
                    automatic word_t w;
                    w.id = id;
                    w.eof = rxf_eof[p];
                    w.bad = rxf_bad[p];
                    w.count = rxf_count[p*2 +: 2];
                    w.data = rxf_data[p*24 +: 24];
                    if (pos[p] >= f_cut[id]) begin
                        // bad end word
                        cur[p] = -1;
                        w.kind = 2;
                    end else begin
                        w.kind = 0;
                        pos[p] += (f_cut[id] - pos[p] < 3) ? f_cut[id] - pos[p] : 3;
                        if (pos[p] >= f_cut[id] && !f_bad[id]) begin
                            cur[p] = -1;
                            w.kind = 1;
                            end_pop[id] = cycle;
                        end
                    end
                    // an isolated port's words are discarded at the input
                    if (!port_down[p]) begin
                        inq[p].push_back(w);
                        if (inq[p].size() > in_peak[p]) in_peak[p] = inq[p].size();
                    end
                end

            // statistics events
            for (int p = 0; p < 8; p++)
                for (int c = 0; c < 16; c++)
                    if (stat_event_rx[p*16 + c]) begin
                        got_count[p][c]++;
                        if (c == 1) got_bytes[p] += stat_rx_len[p*11 +: 11];
                    end
            for (int p = 0; p < 8; p++)
                if (stat_event_rx[p*16 +: 16] & 16'hBE00)
                    fail($sformatf("port %0d: event on an unused counter", p));

            // commit
            if (ev_commit_valid) begin
                automatic int p = ev_commit_port;
                if (completed[p].size() == 0)
                    fail($sformatf("commit of port %0d without a finished frame", p));
                else begin
                    automatic int id = completed[p].pop_front();
                    automatic bit [7:0] m = expected_mask(id, allowed_d1);
                    automatic bit [47:0] sa = sa_of(id);
                    if (ev_commit_len != f_len[id])
                        fail($sformatf("commit of frame %0d: length %0d, expected %0d", id, ev_commit_len, f_len[id]));
                    if (ev_commit_seq != 16'(exp_seq[p]))
                        fail($sformatf("commit of frame %0d: sequence %0d, expected %0d", id, ev_commit_seq, exp_seq[p]));
                    if (ev_commit_mask != m)
                        fail($sformatf("commit of frame %0d (port %0d, DA %012x): mask %02x, expected %02x",
                                       id, p, da_of(id), ev_commit_mask, m));
                    if (!da_of(id)[40] && tb_table.exists(da_of(id))) learned_hits++;
                    else floods++;
                    if (cycle - end_pop[id] < commit_min) commit_min = cycle - end_pop[id];
                    if (cycle - end_pop[id] > commit_max) commit_max = cycle - end_pop[id];
                    exp_seq[p]++;
                    exp_count[p][0]++;
                    exp_count[p][1]++;
                    exp_bytes[p] += f_len[id];
                    f_mask[id] = m;
                    if (m == 0) begin
                        exp_count[p][14]++;
                        filtered++;
                    end else
                        commit_q.push_back(id);
                    if (learn_d1 && !sa[40] && !(tb_static.exists(sa) && tb_static[sa])) begin
                        tb_table[sa] = p;
                        tb_age[sa] = 0;
                        tb_static[sa] = 0;
                    end
                end
            end

            // queue manager
            adm_ack <= 1'b0;
            case (qm_state)
                0: if (adm_req && !qm_stall) begin
                       qm_wait  = $urandom_range(3);
                       qm_state = 1;
                   end
                1: if (qm_wait > 0) qm_wait--;
                   else if (!adm_req) begin fail("admission request dropped"); qm_state = 0; end
                   else if (commit_q.size() == 0) begin fail("admission request without commit"); qm_state = 0; end
                   else begin
                       automatic int id = commit_q.pop_front();
                       bit [7:0] g;
                       if (adm_src != f_port[id] || adm_len != f_len[id] || adm_mask != f_mask[id])
                           fail($sformatf("admission of frame %0d: src %0d len %0d mask %02x", id, adm_src, adm_len, adm_mask));
                       adm_count++;
                       // every fifth request loses one port, every 23rd loses all
                       g = adm_mask;
                       if (adm_count % 5 == 0 && !full_grant) g[deny_port] = 1'b0;
                       if (adm_count % 23 == 0 && !full_grant) g = 8'd0;
                       deny_port = (deny_port + 3) % 8;
                       f_grant[id] = g;
                       if (g != 0) admit_q.push_back(id);
                       adm_ack     <= 1'b1;
                       adm_granted <= g;
                       qm_state = 2;
                   end
                default: qm_state = 0;
            endcase

            // realigner: credits and bus stream
            bus_credit <= 1'b0;
            if (bus_credit) rx_used--;
            if (!credit_stall && credit_due.size() > 0 && credit_due[0] <= cycle) begin
                void'(credit_due.pop_front());
                bus_credit <= 1'b1;
            end
            if (bus_valid) begin
                automatic int start = 0;
                rx_used++;
                if (rx_used > max_used) max_used = rx_used;
                if (rx_used > 512) fail("bus beat without credit");
                credit_due.push_back(cycle + 2 + $urandom_range(6));
                if (bus_tail) begin
                    if (!in_frame) fail("tail without a frame");
                    for (int i = 0; i <= bus_tail_offset; i++) fr.push_back(bus_data[8*i +: 8]);
                    finish_frame(bus_abort);
                    fr.delete();
                    in_frame = 0;
                    start = bus_tail_offset + 1;
                    if (bus_head) shared_beats++;
                end else if (bus_abort) fail("abort without tail");
                if (bus_head) begin
                    if (in_frame) fail("head inside a frame");
                    if (start > 15) fail("head after a tail at byte 15");
                    for (int i = start; i < 16; i++) fr.push_back(bus_data[8*i +: 8]);
                    in_frame = 1;
                end else if (!bus_tail) begin
                    if (!in_frame) fail("beat outside a frame");
                    for (int i = 0; i < 16; i++) fr.push_back(bus_data[8*i +: 8]);
                end
            end

            // receive FIFO words for the next cycle
            for (int p = 0; p < 8; p++) begin
                automatic bit show = 0;
                if (port_down[p]) cur[p] = -1;
                if (cur[p] < 0 && txq[p].size() > 0 && !port_down[p]) begin
                    cur[p] = txq[p].pop_front();
                    pos[p] = 0;
                end
                if (cur[p] >= 0 && $urandom_range(99) >= gap_rate[p]) begin
                    automatic int id = cur[p];
                    show = 1;
                    if (pos[p] >= f_cut[id]) begin
                        rxf_count[p*2 +: 2] <= 2'd1;
                        rxf_data[p*24 +: 24] <= {16'd0, 8'(f_code[id])};
                        rxf_eof[p] <= 1'b1; rxf_bad[p] <= 1'b1;
                        rxf_code[p*3 +: 3] <= 3'(f_code[id]);
                    end else begin
                        automatic int n = (f_cut[id] - pos[p] < 3) ? f_cut[id] - pos[p] : 3;
                        rxf_count[p*2 +: 2] <= 2'(n);
                        for (int i = 0; i < 3; i++)
                            rxf_data[p*24 + 8*i +: 8] <= (i < n) ? fbytes[id][pos[p] + i] : 8'hEE;
                        rxf_eof[p] <= !f_bad[id] && pos[p] + n >= f_cut[id];
                        rxf_bad[p] <= 1'b0;
                        rxf_code[p*3 +: 3] <= 3'd0;
                    end
                end
                rxf_valid[p] <= show;
            end
        end
        allowed_d1 = cfg_port_enable & ~port_down;
        learn_d1   = cfg_learn_enable;
    end

    // ------------------------------------------------------------------------
    // Forwarding table access
    // ------------------------------------------------------------------------
    function automatic bit [31:0] crc32(input byte unsigned b [], input int n);
        bit [31:0] c = 32'hFFFFFFFF;
        for (int i = 0; i < n; i++) begin
            c ^= {24'd0, b[i]};
            for (int j = 0; j < 8; j++) c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
        end
        return ~c;
    endfunction

    function automatic int set_of(input bit [47:0] mac);
        byte unsigned b [] = new [6];
        for (int i = 0; i < 6; i++) b[i] = mac[47-8*i -: 8];
        return crc32(b, 6) & 32'h1FF;
    endfunction

    task automatic host(input int op, input int index, input bit [63:0] wdata,
                        output bit [63:0] rdata);
        int n = 0;
        tbl_op    <= 2'(op);
        tbl_index <= 11'(index);
        tbl_wdata <= wdata;
        tbl_req   <= 1'b1;
        do begin @(posedge clk); n++; end while (!tbl_ack && n < 5000);
        if (!tbl_ack) fail($sformatf("table access %0d at index %0d not acknowledged", op, index));
        rdata = tbl_rdata;
        tbl_req <= 1'b0;
        @(posedge clk);
    endtask

    // way holding mac in its set, -1 if none
    task automatic find_way(input bit [47:0] mac, output int way, output bit [63:0] entry);
        bit [63:0] e;
        way = -1;
        entry = 0;
        for (int w = 0; w < 4; w++) begin
            host(0, set_of(mac) * 4 + w, 64'd0, e);
            if (e[51] && e[47:0] == mac && way < 0) begin way = w; entry = e; end
        end
    endtask

    task automatic age_sweep();
        bit [47:0] k;
        bit [47:0] keys [$];
        age_tick <= 1'b1;
        @(posedge clk);
        age_tick <= 1'b0;
        repeat (700) @(posedge clk);
        if (tb_table.first(k))
            do keys.push_back(k); while (tb_table.next(k));
        foreach (keys[i])
            if (!tb_static[keys[i]]) begin
                if (tb_age[keys[i]] == 3) begin
                    tb_table.delete(keys[i]);
                    tb_age.delete(keys[i]);
                    tb_static.delete(keys[i]);
                end else
                    tb_age[keys[i]]++;
            end
    endtask

    function automatic bit [71:0] table_word(input int set, input int way);
        return dut.u_commit.u_table.u_ram.mem[set][way*72 +: 72];
    endfunction

    task automatic table_flip(input int set, input int way, input int bit0, input int bit1);
        dut.u_commit.u_table.u_ram.mem[set][way*72 + bit0] ^= 1'b1;
        if (bit1 >= 0) dut.u_commit.u_table.u_ram.mem[set][way*72 + bit1] ^= 1'b1;
    endtask

    // the stall of the candidate, from the sources' own stalls
    wire cand_busy = dut.u_commit.u_table.g_copy[0].learn_pend ? dut.u_commit.u_table.g_copy[0].busy_learn :
                     dut.u_commit.u_table.g_copy[0].sel_look   ? dut.u_commit.u_table.g_copy[0].busy_look  :
                     dut.u_commit.u_table.g_copy[0].sel_host   ? dut.u_commit.u_table.g_copy[0].busy_host  :
                     dut.u_commit.u_table.g_copy[0].sel_age    ? dut.u_commit.u_table.g_copy[0].busy_age   :
                                                                 dut.u_commit.u_table.g_copy[0].busy_scrub;

    int fwd_sec = 0, fwd_ded = 0, table_stalls = 0, learn_stalls = 0;
    always @(posedge clk) begin
        if (dut.u_commit.u_table.g_copy[0].cand && cand_busy) begin
            table_stalls++;
            if (dut.u_commit.u_table.g_copy[0].kind == 3'd0 &&
                dut.u_commit.u_table.st_q[4:2] == 3'd1) learn_stalls++;
        end
        if (ecc_sec_fwd) fwd_sec++;
        if (ecc_ded_fwd) fwd_ded++;
    end

    // the table's stall, compared a cycle ahead, against stages R and D
    // (an access in C or W passes its set on through the bypass)
    function automatic bit in_flight(input bit [8:0] set);
        bit [29:0] stage;
        for (int n = 0; n < 2; n++) begin
            stage = dut.u_commit.u_table.st_q[n*30 +: 30];
            if (stage[0] && stage[1] && stage[13:5] == set) return 1;
        end
        return 0;
    endfunction

    int stall_checks = 0;
    always @(posedge clk)
        if (dut.u_commit.u_table.g_copy[0].cand) begin
            stall_checks++;
            if (cand_busy != in_flight(dut.u_commit.u_table.g_copy[0].set))
                fail($sformatf("table stall %0d for set %0d, stages give %0d",
                               cand_busy, dut.u_commit.u_table.g_copy[0].set,
                               in_flight(dut.u_commit.u_table.g_copy[0].set)));
        end

    // the header is encoded a cycle ahead of the start, from settled fields
    always @(posedge clk)
        if (dut.u_packer.start_c[0] &&
            dut.u_packer.header_next !== {dut.u_packer.crc[7:0], dut.u_packer.crc[15:8],
                                          dut.u_packer.fields})
            fail("header encoded from fields that changed before the start");

    task automatic send(input int p, input int len, input bit [47:0] da, input bit [47:0] sa);
        txq[p].push_back(new_frame(p, len, da, sa, 0, 0));
        wait_idle(20000);
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    function automatic int pick_len();
        int r = $urandom_range(99);
        if (r < 60) return 64 + $urandom_range(100);
        if (r < 85) return 165 + $urandom_range(600);
        return 1400 + $urandom_range(118);
    endfunction

    function automatic bit [47:0] pick_da(input int p);
        int r = $urandom_range(99);
        if (r < 45) return station((p + 1 + $urandom_range(6)) % 8, 0);
        if (r < 60) return 48'hFFFF_FFFF_FFFF;
        if (r < 70) return 48'h0100_5E00_0001;
        return {8'h02, 8'h77, 8'h00, 8'h00, 8'($urandom_range(3)), 8'($urandom_range(255))};
    endfunction

    task automatic queue_traffic(input int per_port, input int bad_pct);
        for (int n = 0; n < per_port; n++)
            for (int p = 0; p < 8; p++) begin
                bit bad = $urandom_range(99) < bad_pct;
                int code = bad ? 1 + $urandom_range(6) : 0;
                int len = pick_len();
                txq[p].push_back(new_frame(p, len, pick_da(p), station(p, 0), bad, code));
            end
    endtask

    function automatic bit idle();
        bit busy = 0;
        for (int p = 0; p < 8; p++)
            if (txq[p].size() || cur[p] >= 0 || completed[p].size() || inq[p].size()) busy = 1;
        return !busy && commit_q.size() == 0 && admit_q.size() == 0 && !in_frame && qm_state == 0;
    endfunction

    task automatic wait_idle(input int limit);
        int n = 0;
        while (!idle() && n < limit) begin @(posedge clk); n++; end
        repeat (50) @(posedge clk);
        if (!idle()) fail("traffic did not drain");
    endtask

    // scrub pacing
    int scrub_period = 40;
    always @(posedge clk) scrub_tick <= (cycle % scrub_period) == 0;

    // staging memory access for error planting
    task automatic flip_stage(input int addr, input int bit0, input int bit1);
        if (bit0 < 72) dut.u_staging.u_ram_low.mem[addr][bit0]  ^= 1'b1;
        else           dut.u_staging.u_ram_high.mem[addr][bit0 - 72] ^= 1'b1;
        if (bit1 >= 0) begin
            if (bit1 < 72) dut.u_staging.u_ram_low.mem[addr][bit1]  ^= 1'b1;
            else           dut.u_staging.u_ram_high.mem[addr][bit1 - 72] ^= 1'b1;
        end
    endtask

    // staging port collisions: one port writes the address the other touches
    always @(posedge clk) begin
        if (dut.u_staging.u_ram_low.en_a && dut.u_staging.u_ram_low.en_b &&
            dut.u_staging.u_ram_low.addr_a == dut.u_staging.u_ram_low.addr_b)
            fail("staging low half: port collision");
        if (dut.u_staging.u_ram_high.en_a && dut.u_staging.u_ram_high.en_b &&
            dut.u_staging.u_ram_high.addr_a == dut.u_staging.u_ram_high.addr_b)
            fail("staging high half: port collision");
    end

    // the staging scrub agent holds port B only while the packer cannot read
    int scrub_turns = 0;
    always @(posedge clk)
        if (rst_n == 3'b111 && dut.u_staging.scrub_turn) begin
            scrub_turns++;
            if (dut.rd_en) fail("staging scrub turn in a cycle with a packer read");
        end

    // The fill decides a cycle ahead whether a word can be taken. Its flags
    // must never allow a word that the full rule refuses: the half that the
    // word touches still pending, or no free word when one is needed.
    int go_checks = 0, go_late = 0;
    always @(posedge clk)
        if (rst_n == 3'b111)
            for (int p = 0; p < 8; p++) begin
                automatic bit [42:0] q  = dut.u_fill.port_q[p*43 +: 43];
                automatic bit [7:0]  rp = dut.u_fill.read_ptr[p*8 +: 8];
                automatic bit [1:0]  st = q[28:27];
                automatic bit [3:0]  at = q[38:35];
                automatic bit [3:0]  base = st == 2'd0 ? 4'd0 : q[19:16];
                automatic bit        free = !(q[14:8] == rp[6:0] && q[15] != rp[7]);
                if (st != 2'd3 && at != {~base[3], base[2:0]})
                    fail($sformatf("port %0d: fill position %0d, count gives %0d", p, at, {~base[3], base[2:0]}));
                for (int n = 0; n < 4; n++) begin
                    automatic bit over_15 = (at == 15 && n >= 2) || (at == 14 && n == 3);
                    automatic bit over_7  = (at == 7 && n >= 2)  || (at == 6 && n == 3);
                    automatic bit ok = st != 2'd3 &&
                        !(((!at[3] || over_15) && q[29]) || ((at[3] || over_7) && q[30])) &&
                        (free || !(st == 2'd0 || at == 0 || over_15));
                    go_checks++;
                    if (q[39 + n] && !ok)
                        fail($sformatf("port %0d: fill may take a word of %0d bytes that the rule refuses", p, n));
                    if (!q[39 + n] && ok) go_late++;
                end
            end

    // The packer's staging read address is made a cycle ahead and must be
    // the read pointer of the port it reads in every cycle with a read.
    int addr_checks = 0;
    always @(posedge clk)
        if (rst_n == 3'b111 && dut.rd_en) begin
            automatic bit [2:0] ip = dut.u_packer.st_q[24] ? dut.u_packer.st_q[27:25] : dut.u_packer.st_q[4:2];
            automatic bit [9:0] want = {ip, dut.u_packer.rp_q[ip*8 +: 7]};
            addr_checks++;
            if (dut.rd_addr != want)
                fail($sformatf("staging read address %03x, pointer of port %0d gives %03x", dut.rd_addr, ip, want));
        end

    int sec_seen = 0, ded_seen = 0;
    always @(posedge clk) begin
        if (ecc_sec_stg) sec_seen++;
        if (ecc_ded_stg) ded_seen++;
    end

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($value$plusargs("max_errors=%d", max_errors));
        void'($urandom(seed));
        begin
            byte unsigned nine [8] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38};
            bit [15:0] c = 16'hFFFF;
            for (int i = 0; i < 9; i++) begin
                c ^= {(i < 8 ? nine[i] : 8'h39), 8'h00};
                for (int j = 0; j < 8; j++) c = c[15] ? (c << 1) ^ 16'h1021 : c << 1;
            end
            if (c != 16'h29B1) $fatal(1, "testbench CRC-16 is wrong");
        end
        begin
            byte unsigned nine [] = new [9];
            for (int i = 0; i < 9; i++) nine[i] = 8'h31 + i;
            if (crc32(nine, 9) != 32'hCBF43926) $fatal(1, "testbench CRC-32 is wrong");
        end
        for (int p = 0; p < 8; p++) begin
            cur[p] = -1; gap_rate[p] = 10 * p;
        end
        begin
            // the learned addresses must fit the ways of their sets
            int used [int];
            for (int p = 0; p < 9; p++) begin
                automatic int set = set_of(p < 8 ? station(p, 0) : station(6, 1));
                used[set] = used.exists(set) ? used[set] + 1 : 1;
                if (used[set] > 3) $fatal(1, "station addresses crowd one set");
            end
        end

        repeat (5) @(posedge clk);
        rst_n = 3'b111;
        repeat (5) @(posedge clk);

        // phase 1: every port, mixed sizes and bad frames
        $display("phase 1: mixed traffic");
        queue_traffic(24, 10);
        wait_idle(200000);

        // phase 2: admission held, staging fills and the port waits
        $display("phase 2: staging full");
        qm_stall = 1;
        for (int n = 0; n < 24; n++)
            txq[2].push_back(new_frame(2, 1000 + n, station(3, 0), station(2, 0), 0, 0));
        for (int n = 0; n < 4; n++)
            txq[4].push_back(new_frame(4, 200 + n, 48'hFFFF_FFFF_FFFF, station(4, 0), 0, 0));
        repeat (12000) @(posedge clk);
        if (txq[2].size() == 0)
            fail("port 2 did not wait while its staging area was full");
        qm_stall = 0;
        wait_idle(200000);

        // phase 3: staging errors while frames wait
        $display("phase 3: staging errors");
        qm_stall = 1;
        full_grant = 1;
        begin
            int a, b, base;
            a = new_frame(1, 300, station(5, 0), station(1, 0), 0, 0);
            b = new_frame(3, 300, station(5, 0), station(3, 0), 0, 0);
            txq[1].push_back(a);
            txq[3].push_back(b);
            repeat (400) @(posedge clk);
            // frame a: double-bit error in word 4, frame b: single-bit error in word 2
            base = dut.u_packer.rp_q[1*8 +: 7];
            flip_stage(1*128 + (base + 4) % 128, 10, 20);
            base = dut.u_packer.rp_q[3*8 +: 7];
            flip_stage(3*128 + (base + 2) % 128, 100, -1);
            f_abort[a] = 1;
            exp_count[1][8]++;
            qm_stall = 0;
            wait_idle(100000);
            if (ded_seen == 0) fail("no staging double-bit report");
            if (sec_seen == 0) fail("no staging single-bit report");
            full_grant = 0;
        end

        // phase 4: disable and isolation during traffic
        $display("phase 4: disable and isolation");
        queue_traffic(6, 0);
        repeat (300) @(posedge clk);
        cfg_port_enable[6] <= 1'b0;
        port_down[5] <= 1'b1;
        repeat (600) @(posedge clk);
        port_down[5] <= 1'b0;
        cfg_port_enable[6] <= 1'b1;
        wait_idle(200000);

        // phase 5: learned stations from every port
        $display("phase 5: learned stations");
        for (int p = 0; p < 8; p++)
            txq[p].push_back(new_frame(p, 80, 48'hFFFF_FFFF_FFFF, station(p, 0), 0, 0));
        wait_idle(50000);
        for (int p = 0; p < 8; p++)
            txq[p].push_back(new_frame(p, 90, station((p + 3) % 8, 0), station(p, 0), 0, 0));
        wait_idle(50000);
        for (int p = 0; p < 8; p++)
            txq[p].push_back(new_frame(p, 70, station(p, 0), station(p, 0), 0, 0));
        wait_idle(50000);

        // phase 6: host reads, static entry, invalidation and flush
        $display("phase 6: host table access");
        begin
            bit [47:0] x = station(6, 1);
            bit [63:0] e;
            int w;
            for (int p = 0; p < 8; p++) begin
                find_way(station(p, 0), w, e);
                if (w < 0) fail($sformatf("station of port %0d not in the table", p));
                else if (e[50:48] != p || e[52] || e[54:53] != 0 || e[63:55] != 0)
                    fail($sformatf("station of port %0d: entry %016x", p, e));
            end

            // static entry for a new address, on port 4
            w = -1;
            for (int v = 0; v < 4 && w < 0; v++) begin
                host(0, set_of(x) * 4 + v, 64'd0, e);
                if (!e[51]) w = v;
            end
            host(1, set_of(x) * 4 + w, {11'd0, 1'b1, 1'b1, 3'd4, x}, e);
            tb_table[x] = 4; tb_static[x] = 1; tb_age[x] = 0;
            send(0, 100, x, station(0, 0));
            send(5, 100, 48'hFFFF_FFFF_FFFF, x);          // a static entry does not move
            send(1, 100, x, station(1, 0));

            // invalidation keeps the fields
            find_way(station(1, 0), w, e);
            host(3, set_of(station(1, 0)) * 4 + w, 64'd0, e);
            tb_table.delete(station(1, 0));
            host(0, set_of(station(1, 0)) * 4 + w, 64'd0, e);
            if (e[51] || e[47:0] != station(1, 0) || e[50:48] != 1)
                fail($sformatf("invalidated entry reads %016x", e));
            send(2, 100, station(1, 0), station(2, 0));

            // flush removes every dynamic entry, the static one stays
            host(2, 0, 64'd0, e);
            begin
                bit [47:0] k;
                bit [47:0] gone [$];
                if (tb_table.first(k))
                    do if (!tb_static[k]) gone.push_back(k); while (tb_table.next(k));
                foreach (gone[i]) begin tb_table.delete(gone[i]); tb_age.delete(gone[i]); end
            end
            send(3, 100, station(2, 0), station(3, 0));
            send(3, 100, x, station(3, 0));
        end

        // phase 7: table errors
        $display("phase 7: table errors");
        begin
            bit [63:0] e;
            bit [71:0] clean_word, clean6, clean7;
            bit [143:0] stage_clean [3];
            int w, set, w6, set6, w7, set7;
            int stage_addr [3];
            for (int p = 0; p < 8; p++) send(p, 80, 48'hFFFF_FFFF_FFFF, station(p, 0));

            // single-bit error: corrected on the lookup
            find_way(station(3, 0), w, e);
            table_flip(set_of(station(3, 0)), w, 7, -1);
            send(0, 100, station(3, 0), station(0, 0));
            if (fwd_sec == 0) fail("no table single-bit report");

            // double-bit error: the entry is dropped and the lookup floods
            find_way(station(4, 0), w, e);
            table_flip(set_of(station(4, 0)), w, 3, 40);
            tb_table.delete(station(4, 0));
            send(0, 100, station(4, 0), station(0, 0));
            if (fwd_ded == 0) fail("no table double-bit report");
            host(0, set_of(station(4, 0)) * 4 + w, 64'd0, e);
            if (e[51]) fail("entry with a double-bit error still valid");

            // the scrub agent corrects entries nobody looks up, in a data
            // bit, a check bit and the parity bit
            find_way(station(5, 0), w, e);
            set = set_of(station(5, 0));
            clean_word = table_word(set, w);
            table_flip(set, w, 20, -1);
            find_way(station(6, 0), w6, e);
            set6 = set_of(station(6, 0));
            clean6 = table_word(set6, w6);
            table_flip(set6, w6, 66, -1);
            find_way(station(7, 0), w7, e);
            set7 = set_of(station(7, 0));
            clean7 = table_word(set7, w7);
            table_flip(set7, w7, 71, -1);
            scrub_period = 4;
            repeat (2600) @(posedge clk);
            scrub_period = 40;
            if (table_word(set, w) != clean_word) fail("table scrub did not correct an entry");
            if (table_word(set6, w6) != clean6) fail("table scrub did not correct a check bit");
            if (table_word(set7, w7) != clean7) fail("table scrub did not correct the parity bit");

            // the staging scrub agent writes back the corrected code word
            for (int i = 0; i < 3; i++) begin
                stage_addr[i] = 7*128 + 40 + i;
                stage_clean[i] = {dut.u_staging.u_ram_high.mem[stage_addr[i]],
                                  dut.u_staging.u_ram_low.mem[stage_addr[i]]};
            end
            flip_stage(stage_addr[0], 33, -1);
            flip_stage(stage_addr[1], 72 + 68, -1);
            flip_stage(stage_addr[2], 71, -1);
            scrub_period = 4;
            repeat (9000) @(posedge clk);
            scrub_period = 40;
            for (int i = 0; i < 3; i++)
                if ({dut.u_staging.u_ram_high.mem[stage_addr[i]],
                     dut.u_staging.u_ram_low.mem[stage_addr[i]]} != stage_clean[i])
                    fail($sformatf("staging scrub did not correct word %0d", stage_addr[i]));
        end

        // phase 8: ageing
        $display("phase 8: ageing");
        for (int p = 0; p < 8; p++) send(p, 80, 48'hFFFF_FFFF_FFFF, station(p, 0));
        repeat (3) age_sweep();
        send(0, 100, station(3, 0), station(0, 0));        // age 3 still forwards
        age_sweep();
        send(1, 100, station(3, 0), station(1, 0));        // aged out, floods
        send(1, 100, station(0, 0), station(1, 0));        // refreshed by the first frame
        send(2, 100, station(6, 1), station(2, 0));        // static, never aged

        // phase 9: station moves with the next lookup right behind the learn
        // (the forwarding model's move counterexample)
        $display("phase 9: station moves");
        for (int n = 0; n < 6; n++) begin
            int from = n % 8, to = (n + 1) % 8, dst = (n + 2) % 8;
            gap_rate[to] = 0;
            gap_rate[dst] = 0;
            txq[to].push_back(new_frame(to, 64, 48'hFFFF_FFFF_FFFF, station(from, 0), 0, 0));
            txq[dst].push_back(new_frame(dst, 64, station(from, 0), station(dst, 0), 0, 0));
            wait_idle(20000);
            if (!tb_table.exists(station(from, 0)) || tb_table[station(from, 0)] != to)
                fail($sformatf("station of port %0d did not move to port %0d", from, to));
        end

        // phase 10: one word per cycle through the input buffers, two ports
        // at a time with no gaps
        $display("phase 10: input rate");
        for (int p = 0; p < 8; p += 2) begin
            automatic int q = p + 1;
            gap_rate[p] = 0;
            gap_rate[q] = 0;
            rate_check[p] = 1;
            rate_check[q] = 1;
            for (int i = 0; i < 4; i++) begin
                automatic int len = i == 0 ? 1518 : i == 1 ? 64 : i == 2 ? 1000 : 65;
                txq[p].push_back(new_frame(p, len, station(q, 0), station(p, 0), 0, 0));
                txq[q].push_back(new_frame(q, len, station(p, 0), station(q, 0), 0, 0));
            end
            wait_idle(50000);
            rate_check[p] = 0;
            rate_check[q] = 0;
        end
        if (rate_words < 1000)
            fail($sformatf("only %0d cycles inside a frame checked for the input rate", rate_words));
        if (rate_gaps != 0)
            fail($sformatf("the fill found no word in %0d of %0d cycles inside a frame", rate_gaps, rate_words));

        // phase 11: an upset of the pop flop while the buffer is full pops
        // a word that was not asked for, which must land in the third slot
        $display("phase 11: unasked pop");
        qm_stall = 1;
        gap_rate[2] = 0;
        for (int n = 0; n < 4; n++)
            txq[2].push_back(new_frame(2, 1000 + n, station(3, 0), station(2, 0), 0, 0));
        begin
            int n = 0, full = 0;
            while (full < 20 && n < 20000) begin
                @(posedge clk);
                #1;
                full = dut.u_fill.g_input[2].u_input.used == 3'b011 && rxf_valid[2] ? full + 1 : 0;
                n++;
            end
            #1;
            dut.u_fill.g_input[2].u_input.u_copy0.r[0] = 1'b1;
            @(posedge clk);
            #1;
            if (dut.u_fill.g_input[2].u_input.used == 3'b111) spurious++;
        end
        qm_stall = 0;
        wait_idle(200000);
        if (spurious == 0) fail("the unasked pop did not reach the third slot");

        // ------------------------------------------------------------------------
        // Final checks
        // ------------------------------------------------------------------------
        for (int p = 0; p < 8; p++) begin
            for (int c = 0; c < 16; c++)
                if (got_count[p][c] != exp_count[p][c])
                    fail($sformatf("port %0d counter %0d: %0d events, expected %0d", p, c, got_count[p][c], exp_count[p][c]));
            if (got_bytes[p] != exp_bytes[p])
                fail($sformatf("port %0d rx_bytes: %0d, expected %0d", p, got_bytes[p], exp_bytes[p]));
        end
        if (learned_hits < 8) fail($sformatf("only %0d lookups hit a learned station", learned_hits));
        if (shared_beats == 0) fail("no beat carried a tail and a head");
        if (filtered == 0) fail("no frame was filtered");
        if (learn_stalls == 0) fail("no lookup waited for a learn of its set");

        $display("frames %0d on the bus, %0d aborted, %0d shared beats, %0d learned hits, %0d floods, %0d filtered",
                 frames_seen, aborts_seen, shared_beats, learned_hits, floods, filtered);
        $display("realigner buffer peak %0d beats, %0d corrected and %0d uncorrectable staging reads",
                 max_used, sec_seen, ded_seen);
        $display("table: %0d stalled issue cycles, %0d of a lookup behind a learn in R, %0d stall checks",
                 table_stalls, learn_stalls, stall_checks);
        begin
            int peak = 0;
            for (int p = 0; p < 8; p++) if (in_peak[p] > peak) peak = in_peak[p];
            $display("input: %0d words consumed, %0d cycles checked at one word per cycle, peak %0d words buffered",
                     consumed, rate_words, peak);
            $display("commit: %0d to %0d cycles from a good end word's pop to its commit event",
                     commit_min, commit_max);
        end
        if (stall_checks == 0) fail("no table stall was checked");
        $display("fill: %0d decision flags checked, %0d held back a cycle; packer: %0d read addresses checked",
                 go_checks, go_late, addr_checks);
        if (addr_checks == 0) fail("no staging read address was checked");
        if (errors == 0) $display("ingress_smoke: 1 passed, 0 failed");
        else             $display("ingress_smoke: 0 passed, 1 failed (%0d errors)", errors);
        $finish;
    end

    initial begin
        #50ms;
        $display("ingress_smoke: 0 passed, 1 failed (time-out)");
        $finish;
    end

endmodule
