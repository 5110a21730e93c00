// ============================================================================
// tb_egress.sv  Egress smoke test: admission, rings, readers, scrub
// ============================================================================
`timescale 1ns/1ps

module tb_egress;

    localparam int MAXF       = 8192;
    localparam int RING_BYTES = 16384;
    localparam int FIFO_DEPTH = 128;

    // ------------------------------------------------------------------------
    // Clock, reset, scrub pacing
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    always #5.3333 clk = ~clk;

    logic [2:0] rst_n = 3'b000;
    logic       scrub_tick = 1'b0;
    int         tick_period = 13;
    int         tick_count  = 0;
    longint     cycle = 0;

    always @(posedge clk) begin
        cycle      <= cycle + 1;
        tick_count <= (tick_count + 1 >= tick_period) ? 0 : tick_count + 1;
        scrub_tick <= (tick_count == 0) && (rst_n == 3'b111);
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic          adm_req = 1'b0;
    logic [10:0]   adm_len = '0;
    logic [7:0]    adm_mask = '0;
    logic [2:0]    adm_src = '0;
    logic [15:0]   adm_seq = '0;
    wire           adm_ack;
    wire  [7:0]    adm_granted;

    wire           rec_valid;
    wire  [7:0]    rec_mask;
    wire  [10:0]   rec_len;
    wire  [2:0]    rec_src;
    wire  [15:0]   rec_seq;
    logic          rec_pop = 1'b0;

    logic [7:0]    ra_we = '0;
    logic [79:0]   ra_addr = '0;
    logic [1023:0] ra_data = '0;
    logic [7:0]    rb_we = '0;
    logic [79:0]   rb_addr = '0;
    logic [1023:0] rb_data = '0;
    logic [7:0]    desc_valid = '0;
    logic [111:0]  desc_start = '0;
    logic [87:0]   desc_len = '0;
    logic [7:0]    desc_abort = '0;

    wire  [7:0]    txf_valid;
    wire  [191:0]  txf_data;
    wire  [15:0]   txf_count;
    wire  [7:0]    txf_eof;
    wire  [7:0]    txf_abort;
    logic [7:0]    txf_ready = '0;

    wire  [7:0]    stat_egress_drop;
    wire  [7:0]    ecc_sec_ring, ecc_ded_ring, ecc_sec_desc, ecc_ded_desc;

    wire           ev_admit_valid;
    wire  [2:0]    ev_admit_src;
    wire  [15:0]   ev_admit_seq;
    wire  [7:0]    ev_admit_mask, ev_admit_granted;
    wire  [7:0]    ev_release_valid;
    wire  [87:0]   ev_release_bytes;

    psw_egress dut (.*);

    // ------------------------------------------------------------------------
    // Frame table
    // ------------------------------------------------------------------------

    int      f_len   [MAXF];
    int      f_mask  [MAXF];
    int      f_grant [MAXF];
    bit      f_abort [MAXF];
    int      f_src   [MAXF];
    int      f_seq   [MAXF];
    longint  f_start [8][MAXF];     // linear stream byte of header byte 0
    int      f_mark  [8][MAXF];     // expected first aborted byte, -1 none
    int      f_desc  [8][MAXF];     // descriptor number in the port's list
    bit      f_lost  [8][MAXF];     // descriptor unreadable, frame skipped

    int      nadm = 0;
    int      rec_q [$];
    int      tx_q  [8][$];
    int      rel_q [8][$];
    int      free_model [8];
    longint  alloc_ptr  [8];

    int      errors = 0;
    int      frames_out = 0;
    int      frames_marked = 0;
    int      drops = 0;
    int      full_stalls = 0;
    int      sec_ring [8], ded_ring [8];
    int      sec_desc = 0, ded_desc = 0;
    bit      abort_rate_on = 1'b1;
    bit      abort_next = 1'b0;
    int      desc_count [8];
    int      lost_part  [8];
    int      lost_pieces = 0;

    function automatic byte frame_byte(int id, int k);
        if (k == 0) return byte'(f_grant[id]);
        if (k == 1) return byte'(f_src[id]);
        if (k == 2) return byte'(f_len[id] >> 8);
        if (k == 3) return byte'(f_len[id]);
        if (k == 4) return byte'(f_seq[id] >> 8);
        if (k == 5) return byte'(f_seq[id]);
        if (k < 8)  return byte'(id * 7 + k);
        return byte'(id * 37 + (k - 8) * 11 + ((k - 8) >> 4));
    endfunction

    task automatic fail(string msg);
        errors++;
        if (errors <= 20)
            $display("ERROR: cycle %0d: %s", cycle, msg);
    endtask

    // ------------------------------------------------------------------------
    // Ingress side: admission requests and the decision check
    // ------------------------------------------------------------------------

    logic [7:0] drop_expect = '0;
    int         req_age = 0;

    task automatic ingress_edge();
        int want, bytes, id, left, piece;

        // statistics of the previous admission
        if (stat_egress_drop !== drop_expect)
            fail($sformatf("egress drop %02x, expected %02x", stat_egress_drop, drop_expect));
        drop_expect <= '0;

        // A request is taken in its first cycle and decided in the next, and
        // only a full admission FIFO holds it off longer.
        if (adm_req && !adm_ack) begin
            if (req_age > 0) begin
                full_stalls++;
                if (rec_q.size() + int'(rec_pop) != FIFO_DEPTH)
                    fail($sformatf("admission held with %0d records", rec_q.size() + int'(rec_pop)));
            end
            req_age++;
        end else begin
            req_age = 0;
        end

        // decision against the free space before this cycle's releases
        if (adm_ack) begin
            want = 0;
            for (int p = 0; p < 8; p++)
                if (adm_mask[p] && adm_len + 24 <= free_model[p])
                    want |= 1 << p;
            if (adm_granted !== want[7:0])
                fail($sformatf("grant %02x for len %0d mask %02x, expected %02x",
                               adm_granted, adm_len, adm_mask, want));
            if (!ev_admit_valid || ev_admit_granted !== adm_granted || ev_admit_mask !== adm_mask ||
                ev_admit_src !== adm_src || ev_admit_seq !== adm_seq)
                fail("admission event tap differs from the handshake");
            id = nadm++;
            f_len[id]   = adm_len;
            f_mask[id]  = adm_mask;
            f_grant[id] = want;
            f_src[id]   = adm_src;
            f_seq[id]   = adm_seq;
            f_abort[id] = abort_next || (abort_rate_on && ($urandom_range(0, 19) == 0));
            for (int p = 0; p < 8; p++) begin
                f_mark[p][id] = -1;
                f_lost[p][id] = 1'b0;
                if (want[p]) begin
                    free_model[p] -= adm_len + 8;
                    f_start[p][id] = alloc_ptr[p];
                    alloc_ptr[p]  += adm_len + 8;
                    rel_q[p].push_back(id);
                    if (!f_abort[id])
                        tx_q[p].push_back(id);
                end
            end
            if (want != 0)
                rec_q.push_back(id);
            drop_expect <= adm_mask & ~want[7:0];
            drops += $countones(adm_mask & ~want[7:0]);
        end else if (ev_admit_valid) begin
            fail("admission event without acknowledge");
        end

        // releases, in admission order per port
        for (int p = 0; p < 8; p++)
            if (ev_release_valid[p]) begin
                bytes = ev_release_bytes[p*11 +: 11];
                if (rel_q[p].size() == 0) begin
                    fail($sformatf("port %0d: release of %0d bytes with nothing stored", p, bytes));
                end else if (f_lost[p][rel_q[p][0]]) begin
                    // skipped frames come back in pieces of at most 1,024 bytes
                    // that need not end at a frame boundary
                    lost_pieces++;
                    if (bytes == 0 || bytes > 1024)
                        fail($sformatf("port %0d: release of %0d bytes for skipped frames", p, bytes));
                    left = bytes;
                    while (left > 0 && rel_q[p].size() != 0 && f_lost[p][rel_q[p][0]]) begin
                        id    = rel_q[p][0];
                        piece = f_len[id] + 8 - lost_part[p];
                        if (piece > left)
                            piece = left;
                        lost_part[p] += piece;
                        left         -= piece;
                        if (lost_part[p] == f_len[id] + 8) begin
                            void'(rel_q[p].pop_front());
                            lost_part[p] = 0;
                        end
                    end
                    if (left != 0)
                        fail($sformatf("port %0d: release of %0d bytes runs %0d bytes past the skipped frames",
                                       p, bytes, left));
                    free_model[p] += bytes;
                end else begin
                    if (lost_part[p] != 0)
                        fail($sformatf("port %0d: frame released with %0d bytes of a skipped frame returned",
                                       p, lost_part[p]));
                    id = rel_q[p].pop_front();
                    if (bytes != f_len[id] + 8)
                        fail($sformatf("port %0d: release of %0d bytes for frame %0d of %0d",
                                       p, bytes, id, f_len[id]));
                    free_model[p] += bytes;
                end
            end
    endtask

    // Requests are issued from the edge process, which samples the handshake
    // before the design's registers update. admit() queues one request and
    // waits for its acknowledge.
    int req_len [$], req_mask [$], req_gap [$];
    int req_queued = 0, req_issued = 0, req_done = 0, req_wait = 0;

    task automatic request_edge();
        if (adm_req && adm_ack)
            req_done++;
        if (adm_req && !adm_ack)
            return;
        if (req_wait > 0) begin
            req_wait--;
            adm_req <= 1'b0;
        end else if (req_len.size() != 0) begin
            adm_len  <= 11'(req_len.pop_front());
            adm_mask <= 8'(req_mask.pop_front());
            adm_src  <= 3'($urandom_range(0, 7));
            adm_seq  <= adm_seq + 16'd1;
            adm_req  <= 1'b1;
            req_wait  = req_gap.pop_front();
            req_issued++;
        end else begin
            adm_req <= 1'b0;
        end
    endtask

    task automatic queue_request(int len, int mask, int gap);
        req_len.push_back(len);
        req_mask.push_back(mask);
        req_gap.push_back(gap);
        req_queued++;
    endtask

    task automatic admit(int len, int mask);
        queue_request(len, mask, 0);
        wait (req_done >= req_queued);
        @(posedge clk);
        #1;
    endtask

    function automatic int random_len();
        int r = $urandom_range(0, 9);
        if (r < 5) return $urandom_range(64, 127);
        if (r < 8) return $urandom_range(128, 600);
        return $urandom_range(601, 1518);
    endfunction

    function automatic int random_mask();
        if ($urandom_range(0, 9) < 3) return 1 << $urandom_range(0, 7);
        return $urandom_range(1, 255);
    endfunction

    // ------------------------------------------------------------------------
    // Realigner side: records, ring writes, descriptors
    // ------------------------------------------------------------------------

    int      beat_percent = 90;
    bit      ra_hold = 1'b0;
    int      cur_id = -1;
    int      cur_pos;
    longint  lin   [8];
    byte     part  [8][16];
    int      fill  [8];
    int      publish [8];
    int      ra_busy = 0;

    task automatic realigner_edge();
        int     slots, n, id, ended;
        bit     popped;
        longint end_lin;
        byte    b;

        ra_we      <= '0;
        rb_we      <= '0;
        desc_valid <= '0;
        rec_pop    <= 1'b0;

        // descriptors of last cycle's frame ends
        for (int p = 0; p < 8; p++)
            if (publish[p] >= 0) begin
                id = publish[p];
                desc_valid[p]            <= 1'b1;
                desc_start[p*14 +: 14]   <= 14'(f_start[p][id] % RING_BYTES);
                desc_len[p*11 +: 11]     <= 11'(f_len[id]);
                desc_abort[p]            <= f_abort[id];
                f_desc[p][id]             = desc_count[p];
                desc_count[p]++;
                publish[p] = -1;
            end

        if (!ra_hold && $urandom_range(1, 100) <= beat_percent) begin
            slots  = 16;
            ended  = -1;
            popped = 1'b0;
            while (slots > 0) begin
                if (cur_id < 0) begin
                    // one new frame per beat, after an idle bus at byte 0
                    if (!rec_valid || rec_pop || popped)
                        break;
                    id = rec_q.pop_front();
                    if (rec_mask !== f_grant[id][7:0] || rec_len !== f_len[id][10:0] ||
                        rec_src !== f_src[id][2:0] || rec_seq !== f_seq[id][15:0])
                        fail($sformatf("record %02x/%0d/%0d/%0d, expected frame %0d",
                                       rec_mask, rec_len, rec_src, rec_seq, id));
                    rec_pop <= 1'b1;
                    popped   = 1'b1;
                    cur_id  = id;
                    cur_pos = 0;
                    for (int p = 0; p < 8; p++)
                        if (f_grant[id][p] && lin[p] != f_start[p][id])
                            fail($sformatf("port %0d: stream at %0d, frame %0d allocated at %0d",
                                           p, lin[p], id, f_start[p][id]));
                end
                n = f_len[cur_id] + 8 - cur_pos;
                if (n > slots) n = slots;
                for (int i = 0; i < n; i++) begin
                    b = frame_byte(cur_id, cur_pos + i);
                    for (int p = 0; p < 8; p++)
                        if (f_grant[cur_id][p]) begin
                            part[p][fill[p]] = b;
                            fill[p]++;
                            lin[p]++;
                            if (fill[p] == 16) begin
                                ra_we[p] <= 1'b1;
                                ra_addr[p*10 +: 10] <= 10'((lin[p] - 1) / 16);
                                for (int j = 0; j < 16; j++)
                                    ra_data[p*128 + j*8 +: 8] <= part[p][j];
                                fill[p] = 0;
                            end
                        end
                end
                slots   -= n;
                cur_pos += n;
                if (cur_pos == f_len[cur_id] + 8) begin
                    ended  = cur_id;
                    cur_id = -1;
                end
            end

            // a frame whose end stays in the partial word writes it padded on port B
            if (ended >= 0)
                for (int p = 0; p < 8; p++)
                    if (f_grant[ended][p]) begin
                        end_lin = f_start[p][ended] + f_len[ended] + 8;
                        if (fill[p] != 0 && (end_lin - 1) / 16 == lin[p] / 16) begin
                            rb_we[p] <= 1'b1;
                            rb_addr[p*10 +: 10] <= 10'(lin[p] / 16);
                            for (int j = 0; j < 16; j++)
                                rb_data[p*128 + j*8 +: 8] <= (j < fill[p]) ? part[p][j] : 8'h00;
                        end
                        publish[p] = ended;
                    end
        end

        // directed write into the scrub window of ring dir_port
        if (dir_armed && dut.b_en[dir_port] && !dut.b_we[dir_port]) begin
            dir_addr  = dut.b_addr[dir_port*10 +: 10];
            dir_count = dir_delay;
            dir_armed = 1'b0;
        end
        if (dir_count > 0) begin
            dir_count--;
            if (dir_count == 0) begin
                if (dir_kind == 0) begin
                    ra_we[dir_port] <= 1'b1;
                    ra_addr[dir_port*10 +: 10] <= 10'(dir_addr);
                    ra_data[dir_port*128 +: 128] <= dir_data;
                end else begin
                    rb_we[dir_port] <= 1'b1;
                    rb_addr[dir_port*10 +: 10] <= 10'(dir_addr);
                    rb_data[dir_port*128 +: 128] <= dir_data;
                end
                dir_done = 1'b1;
            end
        end
    endtask

    bit           dir_armed = 1'b0, dir_done = 1'b0;
    int           dir_port = 1, dir_delay, dir_kind, dir_addr, dir_count = 0;
    logic [127:0] dir_data;

    function automatic bit realigner_idle();
        if (cur_id >= 0 || rec_q.size() != 0)
            return 1'b0;
        for (int p = 0; p < 8; p++)
            if (publish[p] >= 0)
                return 1'b0;
        return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // MAC side: drain the transmit FIFOs with stalls and check every frame
    // ------------------------------------------------------------------------

    int     ready_percent [8];
    longint rx_first [8];
    bit     rate_on = 1'b0;
    real    rate_min = 100.0;
    int     rate_frames = 0;
    byte rx_bytes [8][$];
    int  rx_mark  [8];

    always @(posedge clk) begin
        for (int p = 0; p < 8; p++)
            txf_ready[p] <= ($urandom_range(1, 100) <= ready_percent[p]);
    end

    task automatic mac_edge();
        int cnt;
        for (int p = 0; p < 8; p++) begin
            if (ecc_sec_ring[p]) sec_ring[p]++;
            if (ecc_ded_ring[p]) ded_ring[p]++;
            if (ecc_sec_desc[p]) sec_desc++;
            if (ecc_ded_desc[p]) ded_desc++;
            if (txf_valid[p] && txf_ready[p]) begin
                cnt = txf_count[p*2 +: 2];
                if (cnt == 0 || (cnt != 3 && !txf_eof[p]))
                    fail($sformatf("port %0d: transmit word with %0d bytes", p, cnt));
                if (txf_abort[p] && rx_mark[p] < 0)
                    rx_mark[p] = rx_bytes[p].size();
                if (rx_bytes[p].size() == 0)
                    rx_first[p] = cycle;
                for (int j = 0; j < cnt; j++)
                    rx_bytes[p].push_back(txf_data[p*24 + j*8 +: 8]);
                if (txf_eof[p]) begin
                    if (rate_on && rx_bytes[p].size() >= 1000) begin
                        real rate = real'(rx_bytes[p].size()) / real'(cycle - rx_first[p] + 1);
                        if (rate < rate_min)
                            rate_min = rate;
                        rate_frames++;
                    end
                    check_frame(p);
                end
            end
        end
    endtask

    task automatic check_frame(int p);
        int id, n, bad;
        n = rx_bytes[p].size();
        if (tx_q[p].size() == 0) begin
            fail($sformatf("port %0d: frame of %0d bytes not expected", p, n));
        end else begin
            id = tx_q[p].pop_front();
            if (n != f_len[id])
                fail($sformatf("port %0d: frame %0d has %0d bytes, expected %0d", p, id, n, f_len[id]));
            if (rx_mark[p] != f_mark[p][id])
                fail($sformatf("port %0d: frame %0d abort mark at byte %0d, expected %0d",
                               p, id, rx_mark[p], f_mark[p][id]));
            bad = -1;
            for (int i = 0; i < n && i < f_len[id]; i++)
                if ((rx_mark[p] < 0 || i < rx_mark[p]) && rx_bytes[p][i] != frame_byte(id, i + 8)) begin
                    bad = i;
                    break;
                end
            if (bad >= 0)
                fail($sformatf("port %0d: frame %0d byte %0d is %02x, expected %02x",
                               p, id, bad, rx_bytes[p][bad], frame_byte(id, bad + 8)));
            if (rx_mark[p] >= 0)
                frames_marked++;
        end
        frames_out++;
        rx_bytes[p].delete();
        rx_mark[p] = -1;
    endtask

    always @(posedge clk)
        if (rst_n == 3'b111) begin
            ingress_edge();
            request_edge();
            realigner_edge();
            mac_edge();
        end

    // ------------------------------------------------------------------------
    // Ring word access for upsets
    // ------------------------------------------------------------------------

    function automatic logic [143:0] ring_word(int p, int a);
        case (p)
            0: return dut.g_port[0].u_ring.u_ram.mem[a];
            1: return dut.g_port[1].u_ring.u_ram.mem[a];
            2: return dut.g_port[2].u_ring.u_ram.mem[a];
            3: return dut.g_port[3].u_ring.u_ram.mem[a];
            4: return dut.g_port[4].u_ring.u_ram.mem[a];
            5: return dut.g_port[5].u_ring.u_ram.mem[a];
            6: return dut.g_port[6].u_ring.u_ram.mem[a];
            default: return dut.g_port[7].u_ring.u_ram.mem[a];
        endcase
    endfunction

    task automatic flip(int p, int a, logic [143:0] bits);
        case (p)
            0: dut.g_port[0].u_ring.u_ram.mem[a] = dut.g_port[0].u_ring.u_ram.mem[a] ^ bits;
            1: dut.g_port[1].u_ring.u_ram.mem[a] = dut.g_port[1].u_ring.u_ram.mem[a] ^ bits;
            2: dut.g_port[2].u_ring.u_ram.mem[a] = dut.g_port[2].u_ring.u_ram.mem[a] ^ bits;
            3: dut.g_port[3].u_ring.u_ram.mem[a] = dut.g_port[3].u_ring.u_ram.mem[a] ^ bits;
            4: dut.g_port[4].u_ring.u_ram.mem[a] = dut.g_port[4].u_ring.u_ram.mem[a] ^ bits;
            5: dut.g_port[5].u_ring.u_ram.mem[a] = dut.g_port[5].u_ring.u_ram.mem[a] ^ bits;
            6: dut.g_port[6].u_ring.u_ram.mem[a] = dut.g_port[6].u_ring.u_ram.mem[a] ^ bits;
            default: dut.g_port[7].u_ring.u_ram.mem[a] = dut.g_port[7].u_ring.u_ram.mem[a] ^ bits;
        endcase
    endtask

    task automatic flip_desc(int p, int n, logic [35:0] bits);
        int a = n % 256;
        case (p)
            0: dut.g_port[0].u_desc.u_ram.mem[a] = dut.g_port[0].u_desc.u_ram.mem[a] ^ bits;
            1: dut.g_port[1].u_desc.u_ram.mem[a] = dut.g_port[1].u_desc.u_ram.mem[a] ^ bits;
            2: dut.g_port[2].u_desc.u_ram.mem[a] = dut.g_port[2].u_desc.u_ram.mem[a] ^ bits;
            3: dut.g_port[3].u_desc.u_ram.mem[a] = dut.g_port[3].u_desc.u_ram.mem[a] ^ bits;
            4: dut.g_port[4].u_desc.u_ram.mem[a] = dut.g_port[4].u_desc.u_ram.mem[a] ^ bits;
            5: dut.g_port[5].u_desc.u_ram.mem[a] = dut.g_port[5].u_desc.u_ram.mem[a] ^ bits;
            6: dut.g_port[6].u_desc.u_ram.mem[a] = dut.g_port[6].u_desc.u_ram.mem[a] ^ bits;
            default: dut.g_port[7].u_desc.u_ram.mem[a] = dut.g_port[7].u_desc.u_ram.mem[a] ^ bits;
        endcase
    endtask

    // A double-bit error in the descriptor of frame id: the frame is not
    // sent and its space comes back with the next good descriptor or when
    // the list runs empty.
    task automatic lose_desc(int p, int id, logic [35:0] bits);
        flip_desc(p, f_desc[p][id], bits);
        f_lost[p][id] = 1'b1;
        for (int i = 0; i < tx_q[p].size(); i++)
            if (tx_q[p][i] == id) begin
                tx_q[p].delete(i);
                break;
            end
    endtask

    // Expected abort marks of a double-bit error in linear word w of port p:
    // every frame with a byte in the word, from the chunk of its first
    // payload byte in the word.
    task automatic expect_ded(int p, longint w);
        longint lo = w * 16, s, first;
        int chunk;
        for (int i = 0; i < rel_q[p].size(); i++) begin
            int id = rel_q[p][i];
            s = f_start[p][id];
            if (s < lo + 16 && s + f_len[id] + 8 > lo) begin
                first = (lo > s + 8) ? lo - (s + 8) : 0;
                chunk = int'(first - first % 3);
                if (f_mark[p][id] < 0 || chunk < f_mark[p][id])
                    f_mark[p][id] = chunk;
            end
        end
    endtask

    logic [143:0] probe;
    wire  [127:0] probe_data;
    wire  [1:0]   probe_sec, probe_ded;

    psw_ecc_dec #(.DW(64)) u_probe_lo (
        .code (probe[71:0]), .data (probe_data[63:0]), .sec (probe_sec[0]), .ded (probe_ded[0]));
    psw_ecc_dec #(.DW(64)) u_probe_hi (
        .code (probe[143:72]), .data (probe_data[127:64]), .sec (probe_sec[1]), .ded (probe_ded[1]));

    // ------------------------------------------------------------------------
    // Scrub write-back monitor
    // ------------------------------------------------------------------------

    bit scrub_seen [8][1024];

    always @(posedge clk)
        for (int p = 0; p < 8; p++)
            if (dut.b_we[p] && !rb_we[p])
                scrub_seen[p][dut.b_addr[p*10 +: 10]] = 1'b1;

    // ------------------------------------------------------------------------
    // Phases
    // ------------------------------------------------------------------------

    task automatic wait_idle(int limit);
        int quiet = 0;
        for (int i = 0; i < limit && quiet < 64; i++) begin
            @(posedge clk);
            quiet = realigner_idle() ? quiet + 1 : 0;
        end
    endtask

    task automatic drain(int limit);
        int i;
        for (i = 0; i < limit; i++) begin
            @(posedge clk);
            if (realigner_idle() && rec_q.size() == 0) begin
                bit empty = 1'b1;
                for (int p = 0; p < 8; p++)
                    if (tx_q[p].size() != 0 || rel_q[p].size() != 0)
                        empty = 1'b0;
                if (empty) break;
            end
        end
        if (i == limit)
            fail("traffic did not drain");
        repeat (32) @(posedge clk);
    endtask

    task automatic check_idle(string phase);
        for (int p = 0; p < 8; p++) begin
            if (free_model[p] != RING_BYTES)
                fail($sformatf("%s: port %0d model free %0d", phase, p, free_model[p]));
            for (int k = 0; k < 3; k++)
                if (dut.u_qm.free_q[k*120 + p*15 +: 15] != 15'(RING_BYTES))
                    fail($sformatf("%s: port %0d free space copy %0d is %0d", phase, p, k,
                                   dut.u_qm.free_q[k*120 + p*15 +: 15]));
        end
    endtask

    int seed_arg;

    initial begin
        int id, a, len;
        longint w;
        logic [143:0] clean [4];
        logic [143:0] clean6;
        int sec_before, ded_before, kept_ded = 0;
        int first, pieces_before, frames_before;

        if (!$value$plusargs("seed=%d", seed_arg))
            seed_arg = 1;
        void'($urandom(seed_arg));

        for (int p = 0; p < 8; p++) begin
            free_model[p]    = RING_BYTES;
            alloc_ptr[p]     = 0;
            lin[p]           = 0;
            fill[p]          = 0;
            publish[p]       = -1;
            rx_mark[p]       = -1;
            ready_percent[p] = 70;
            sec_ring[p]      = 0;
            ded_ring[p]      = 0;
            desc_count[p]    = 0;
            lost_part[p]     = 0;
        end

        repeat (4) @(posedge clk);
        rst_n <= 3'b111;
        repeat (4) @(posedge clk);

        // 1: mixed traffic, stalls, aborts, frequent scrub steps
        $display("phase 1: mixed traffic");
        // requests paced near the bus rate, so that the rings fill and drain
        for (int i = 0; i < 900; i++) begin
            len = random_len();
            queue_request(len, random_mask(), (len + 8) / 16 + $urandom_range(0, 2));
        end
        wait (req_done == req_queued);
        drain(400000);
        check_idle("phase 1");

        // 2: admission FIFO full while the realigner holds off
        $display("phase 2: admission FIFO full");
        ra_hold = 1'b1;
        for (int i = 0; i < 140; i++)
            queue_request(64, 1 << (i % 8), 0);
        wait (full_stalls > 20);
        ra_hold = 1'b0;
        wait (req_done == req_queued);
        drain(100000);
        check_idle("phase 2");
        if (full_stalls == 0)
            fail("admission never held by a full FIFO");

        // 3: ring full and the slack rule at its boundary
        $display("phase 3: admission boundary");
        ready_percent[3] = 0;
        abort_rate_on = 1'b0;
        for (int i = 0; i < 10; i++)
            admit(1518, 8'h18);
        wait_idle(5000);
        if (free_model[3] != RING_BYTES - 10 * 1526)
            fail("port 3 did not fill");
        admit(free_model[3] - 23, 8'h08);
        admit(free_model[3] - 24, 8'h08);
        admit(64, 8'h08);
        if (free_model[3] != 16)
            fail($sformatf("port 3 free %0d after the boundary frames", free_model[3]));
        ready_percent[3] = 70;
        drain(100000);
        check_idle("phase 3");

        // 4: single and double bit errors in ring words of port 2
        $display("phase 4: ring upsets");
        ready_percent[2] = 0;
        // frame 0 is long so that the held reader stays inside it
        admit(1200, 8'h04);
        // frames 1 and 2 share a word, frame 2 starting at byte 5 of it
        len = 300 + int'((16 + 5 - (alloc_ptr[2] + 300 + 8) % 16) % 16);
        admit(len, 8'h04);
        admit(200, 8'h04);
        // frame 3 takes an error mid-frame, frame 4 a single-bit error
        admit(500, 8'h04);
        admit(250, 8'h04);
        // frames 5 and 6 share a word that holds only the header of 6
        len = 100 + int'((16 + 12 - (alloc_ptr[2] + 100 + 8) % 16) % 16);
        admit(len, 8'h04);
        admit(90, 8'h04);
        admit(70, 8'h04);
        wait_idle(5000);
        repeat (20) @(posedge clk);

        id = nadm - 8;
        sec_before = sec_ring[2];
        ded_before = ded_ring[2];
        w = f_start[2][id + 2] / 16;
        flip(2, int'(w % 1024), 144'h3 << 20);
        expect_ded(2, w);
        w = (f_start[2][id + 3] + 8 + 301) / 16;
        flip(2, int'(w % 1024), (144'h1 << 80) | (144'h1 << 100));
        expect_ded(2, w);
        w = (f_start[2][id + 4] + 8 + 120) / 16;
        flip(2, int'(w % 1024), 144'h1 << 33);
        w = f_start[2][id + 6] / 16;
        flip(2, int'(w % 1024), 144'h5 << 130);
        expect_ded(2, w);
        ready_percent[2] = 70;
        drain(100000);
        check_idle("phase 4");
        for (int k = 1; k <= 6; k++)
            if ((f_mark[2][id + k] >= 0) != (k != 4))
                fail($sformatf("frame %0d of the upset sequence: mark %0d", k, f_mark[2][id + k]));
        if (ded_ring[2] - ded_before < 3)
            fail($sformatf("port 2: %0d uncorrectable reads reported", ded_ring[2] - ded_before));
        if (sec_ring[2] == sec_before)
            fail("port 2: corrected read not reported");

        // 5: scrub passes over idle rings
        $display("phase 5: scrub");
        tick_period = 6;
        for (int p = 0; p < 8; p++)
            for (int j = 0; j < 1024; j++)
                scrub_seen[p][j] = 1'b0;
        for (int j = 0; j < 4; j++) begin
            clean[j] = ring_word(5, 100 + 200 * j);
            flip(5, 100 + 200 * j, 144'h1 << (7 + 31 * j));
        end
        clean6 = ring_word(6, 500);
        flip(6, 500, 144'h3 << 64);
        ded_before = ded_ring[6];
        repeat (2 * 1024 * 8) @(posedge clk);
        for (int j = 0; j < 4; j++)
            if (ring_word(5, 100 + 200 * j) !== clean[j])
                fail($sformatf("ring 5 word %0d not corrected by the scrub", 100 + 200 * j));
        if (ded_ring[6] == ded_before)
            fail("ring 6: uncorrectable scrub read not reported");
        if (ring_word(6, 500) !== (clean6 ^ (144'h3 << 64)))
            fail("ring 6: word with a double-bit error changed");
        // every word is rewritten except those still holding a double-bit error
        for (int p = 0; p < 8; p++)
            for (int j = 0; j < 1024; j++)
                if (!scrub_seen[p][j]) begin
                    probe = ring_word(p, j);
                    #1;
                    if (probe_ded == 0) begin
                        fail($sformatf("ring %0d word %0d never rewritten by the scrub", p, j));
                        break;
                    end
                    kept_ded++;
                end
        if (kept_ded != 4)
            fail($sformatf("%0d words kept with a double-bit error, expected 4", kept_ded));
        if (scrub_seen[6][500])
            fail("ring 6: word with a double-bit error rewritten");

        // 6: a functional write in every cycle of the scrub window
        $display("phase 6: writes in the scrub window");
        tick_period = 40;
        for (int kind = 0; kind < 2; kind++)
            for (int d = 1; d <= 5; d++) begin
                dir_data  = {$urandom, $urandom, $urandom, $urandom};
                dir_delay = d;
                dir_kind  = kind;
                dir_done  = 1'b0;
                dir_armed = 1'b1;
                wait (dir_done);
                repeat (12) @(posedge clk);
                #1;
                probe = ring_word(dir_port, dir_addr);
                #1;
                if (probe_data !== dir_data || probe_sec != 0 || probe_ded != 0)
                    fail($sformatf("ring %0d word %0d: %s write %0d cycles after the scrub read was undone",
                                   dir_port, dir_addr, kind ? "port B" : "port A", d));
            end

        // 7: every port busy with full-size frames, MACs always ready; the
        // reader must stay ahead of 125 MB/s, 4/3 bytes per fabric cycle
        $display("phase 7: reader rate");
        for (int p = 0; p < 8; p++)
            ready_percent[p] = 100;
        rate_on = 1'b1;
        for (int i = 0; i < 16; i++)
            queue_request(1518, 8'hff, 0);
        wait (req_done == req_queued);
        drain(100000);
        rate_on = 1'b0;
        if (rate_frames < 64 || rate_min < 4.0 / 3.0)
            fail($sformatf("reader rate %0.2f bytes per cycle over %0d frames", rate_min, rate_frames));
        check_idle("phase 7");

        // 8: an error in a shared last word marks the next frame even when
        // the realigner has rewritten the word before that frame is read
        $display("phase 8: shared word rewritten after the error");
        len = 1000 + int'((16 + 5 - (alloc_ptr[0] + 1000 + 8) % 16) % 16);
        admit(len, 8'h01);
        id = nadm - 1;
        wait_idle(5000);
        w = (f_start[0][id] + len + 8 - 1) / 16;
        flip(0, int'(w % 1024), 144'h3 << 90);
        expect_ded(0, w);
        for (a = 0; a < 20000 && rel_q[0].size() != 0; a++)
            @(posedge clk);
        if (rel_q[0].size() != 0)
            fail("phase 8: frame not released");
        admit(300, 8'h01);
        f_mark[0][id + 1] = 0;
        drain(100000);
        check_idle("phase 8");
        probe = ring_word(0, int'(w % 1024));
        #1;
        if (probe_ded != 0)
            fail("phase 8: shared word not rewritten by the next frame");

        // 9: double-bit errors in descriptors of port 1, single, back to back
        // beside abort descriptors, on an abort descriptor and on the last one
        // before the list runs empty
        $display("phase 9: descriptor upsets");
        ready_percent[1] = 0;
        abort_rate_on = 1'b0;
        sec_before = sec_desc;
        ded_before = ded_desc;
        pieces_before = lost_pieces;
        admit(1200, 8'h02);
        first = nadm;
        admit(300, 8'h02);                      // +0 lost
        admit(200, 8'h02);                      // +1 single-bit error, sent
        admit(1400, 8'h02);                     // +2 lost
        admit(1400, 8'h02);                     // +3 lost
        abort_next = 1'b1;
        admit(150, 8'h02);                      // +4 abort
        abort_next = 1'b0;
        admit(400, 8'h02);                      // +5 lost
        abort_next = 1'b1;
        admit(120, 8'h02);                      // +6 abort
        abort_next = 1'b0;
        admit(250, 8'h02);                      // +7
        abort_next = 1'b1;
        admit(90, 8'h02);                       // +8 abort, lost
        abort_next = 1'b0;
        admit(180, 8'h02);                      // +9
        admit(500, 8'h02);                      // +10 lost, last in the list
        wait_idle(5000);
        repeat (20) @(posedge clk);
        lose_desc(1, first, 36'h3 << 4);
        flip_desc(1, f_desc[1][first + 1], 36'h1 << 20);
        lose_desc(1, first + 2, (36'h1 << 15) | (36'h1 << 30));
        lose_desc(1, first + 3, 36'h5);
        lose_desc(1, first + 5, 36'h3 << 33);
        lose_desc(1, first + 8, 36'h9 << 10);
        lose_desc(1, first + 10, 36'h3 << 24);
        frames_before = frames_out;
        ready_percent[1] = 70;
        drain(100000);
        check_idle("phase 9");
        if (frames_out - frames_before != 4)
            fail($sformatf("phase 9: %0d frames sent, expected 4", frames_out - frames_before));
        if (ded_desc - ded_before != 6 || sec_desc - sec_before != 1)
            fail($sformatf("phase 9: %0d uncorrectable and %0d corrected descriptor reads, expected 6 and 1",
                           ded_desc - ded_before, sec_desc - sec_before));
        // 308, then 1,408 + 1,408 as 1,024, 1,024, 768, then 408, 98 and 508
        if (lost_pieces - pieces_before != 7)
            fail($sformatf("phase 9: %0d releases of skipped frames, expected 7",
                           lost_pieces - pieces_before));
        // the port goes on from the stream position it recovered
        admit(100, 8'h02);
        admit(700, 8'h02);
        drain(100000);
        check_idle("phase 9, after");
        if (frames_out - frames_before != 6)
            fail("phase 9: frames after the upsets not sent");

        // summary
        for (int p = 0; p < 8; p++)
            if (tx_q[p].size() != 0 || rel_q[p].size() != 0)
                fail($sformatf("port %0d: %0d frames not sent, %0d not released",
                               p, tx_q[p].size(), rel_q[p].size()));
        if (ded_desc != 6 || sec_desc != 1)
            fail($sformatf("%0d uncorrectable and %0d corrected descriptor reads, expected 6 and 1",
                           ded_desc, sec_desc));
        $display("admitted %0d, frames out %0d, marked %0d, port drops %0d, full-FIFO stalls %0d, cycles %0d",
                 nadm, frames_out, frames_marked, drops, full_stalls, cycle);
        $display("slowest full-size frame %0.2f bytes per cycle", rate_min);
        if (errors == 0)
            $display("PASS egress_smoke");
        else
            $display("FAIL egress_smoke: %0d errors", errors);
        $finish;
    end

    initial begin
        #50ms;
        $display("FAIL egress_smoke: time-out");
        $finish;
    end

endmodule
