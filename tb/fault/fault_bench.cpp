// ============================================================================
// fault_bench.cpp  Traffic, taps and model hooks for fault injection
// ============================================================================

#include "fault_bench.h"

#include <algorithm>
#include <cstring>

#include "Vtb_top.h"
#include "verilated.h"
#include "verilated_syms.h"

namespace fault {

using tb::error;
using tb::note;

namespace {

constexpr uint16_t kRegId = 0x0000;
const psw::MacAddress kBroadcast = {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};

unsigned gap_for(size_t length, double load)
{
    double wire = double(length + 8);
    return unsigned(std::max(12.0, wire / load - wire));
}

uint32_t frame_key(unsigned source, uint16_t sequence) { return uint32_t(source) << 16 | sequence; }

bool is_fabric_written(int number) { return number >= 8 && number <= 34; }

}  // namespace

// ============================================================================
// Tally
// ============================================================================

void Tally::print() const
{
    std::printf("  summary %-22s injected %5u  masked %5u  reported %5u  unread %4u  failed %4u\n",
                name.c_str(), injected, masked, reported, unread, failed);
    std::fflush(stdout);
}

// ============================================================================
// Construction
// ============================================================================

Harness::Harness(tb::Bench& bench, Targets& targets) : b(bench), t(targets), rng(bench.options.seed * 7919 + 1)
{
    ecc_sec_    = net(".u_core", "ecc_sec");
    ecc_ded_    = net(".u_core", "ecc_ded");
    desc_valid_ = net(".u_core", "desc_valid");
    desc_abort_ = net(".u_core", "desc_abort");
    ring_abort_ = net(".u_core", "stat_ring_abort");
    bus_valid_  = net(".u_core", "bus_valid");
    bus_head_   = net(".u_core", "bus_head");
    bus_tail_   = net(".u_core", "bus_tail");
    bus_offset_ = net(".u_core", "bus_tail_offset");
    bus_data_   = const_cast<uint8_t*>(net(".u_packer", "bus_data"));
    stats_sec_  = net(".u_stats", "ecc_sec");
    stats_ded_  = net(".u_stats", "ecc_ded");
    free_       = t.find_group("u_egress.u_qm.u_free");
    cq_ptr_     = t.find_group("u_ingress.u_commit.u_cq_ptr");
    cq_pop_     = net(".u_commit", "cq_pop");
    cq_head_    = net(".u_commit", "cq_head");

    rx_rams_.fill(-1);
    for (size_t i = 0; i < t.rams.size(); ++i) {
        int number = t.rams[i].number;
        if (number >= 0 && number < 8)
            rx_rams_[number] = int(i);
        else if (number == 35)
            reg_rams_.push_back(int(i));
        else if (is_fabric_written(number))
            fabric_rams_.push_back(int(i));
    }

    for (unsigned p = 0; p < tb::kPorts; ++p) {
        b.rx[p]->on_done([this](unsigned port, const tb::RxFrame& frame, Time end) {
            bool enabled = b.model.port_enable() & (1u << port);
            if (enabled && psw::classify_rx(frame.bytes, frame.er_at >= 0) == psw::RxStatus::good)
                shadow_[port].push_back({frame.bytes});
            b.board.rx_done(port, frame, end);
        });
        b.tx[p]->on_done([this](unsigned port, const tb::TxFrame& frame) { on_tx(port, frame); });
        b.rx_clock[p]->on_rise([this, p] { rx_edge(p); });
    }
    b.fab_net->on_rise([this] { fabric_edge(); });
    b.tx_net->on_rise([this] { tx_edge(); });
    b.reg_net->on_rise([this] { reg_edge(); });
    b.sim->watch([this] { after_eval(); });
}

const uint8_t* Harness::net(const char* scope_suffix, const char* name, unsigned* width)
{
    const VerilatedScopeNameMap* scopes = Verilated::threadContextp()->scopeNameMap();
    std::string suffix = scope_suffix;
    for (const auto& item : *scopes) {
        std::string scope = item.first;
        if (scope.size() < suffix.size() ||
            scope.compare(scope.size() - suffix.size(), suffix.size(), suffix) != 0)
            continue;
        VerilatedVarNameMap* vars = item.second->varsp();
        if (!vars)
            continue;
        auto found = vars->find(name);
        if (found == vars->end())
            continue;
        if (width)
            *width = found->second.entBits();
        return static_cast<const uint8_t*>(found->second.datap());
    }
    error("fault bench: net %s in scope *%s not public", name, scope_suffix);
    return nullptr;
}

uint64_t Harness::total_events() const
{
    uint64_t total = 0;
    for (unsigned r = 0; r < kRams; ++r)
        total += sec[r] + ded[r];
    return total;
}

void Harness::reset_observations()
{
    rx_lost_frames = tx_aborted = frames_aborted = ring_aborts = 0;
    flood_check = 0;
    relearned = false;
    table_invalidated = false;
}

void Harness::clear_injection()
{
    if (injected && current.expect != Expect::none) {
        last_cause_    = current.expect;
        last_cause_at_ = b.sim->now();
    }
    injected = false;
    current  = Injection();
}

void Harness::restore()
{
    if (!injected || current.ram < 0)
        return;
    const Ram& ram = t.rams[size_t(current.ram)];
    uint8_t* word = ram.word(current.address);
    if (std::memcmp(word, current.planted.data(), ram.stride) != 0)
        return;
    for (unsigned bit : current.bits)
        flip_bit(word, bit);
}

unsigned Harness::free_space(unsigned port) const
{
    if (!free_)
        return 0;
    unsigned value = 0;
    for (unsigned bit = 0; bit < 15; ++bit) {
        unsigned votes = 0;
        for (unsigned k = 0; k < 3; ++k)
            votes += get_bit(free_->copy[k], port * 15 + bit);
        value |= unsigned(votes >= 2) << bit;
    }
    return value;
}

// ============================================================================
// Traffic
// ============================================================================

psw::MacAddress Harness::random_station()
{
    return tb::Bench::station(unsigned(rng() % tb::kPorts), unsigned(rng() % stations_));
}

void Harness::start_traffic(double load, unsigned stations)
{
    load_     = load;
    stations_ = stations;
    if (traffic_)
        return;
    traffic_ = true;
    feed();
}

// Learned unicast mostly, with broadcast, multicast, unknown and own-port
// destinations mixed in, as in the top-level mixed test.
void Harness::feed()
{
    if (!traffic_)
        return;
    for (unsigned p = 0; p < tb::kPorts; ++p) {
        while (b.rx[p]->queued() < 2) {
            unsigned pick = unsigned(b.rng() % 100);
            psw::MacAddress da;
            if (pick < 70) {
                unsigned other = unsigned(b.rng() % (tb::kPorts - 1));
                other = other >= p ? other + 1 : other;
                da = tb::Bench::station(other, unsigned(b.rng() % stations_));
            } else if (pick < 78) {
                da = kBroadcast;
            } else if (pick < 84) {
                da = {0x01, 0x00, 0x5E, 0x00, 0x00, uint8_t(b.rng())};
            } else if (pick < 95) {
                da = {0x02, 0x99, 0x00, 0x00, 0x00, uint8_t(b.rng() % 64)};
            } else {
                da = tb::Bench::station(p, unsigned(b.rng() % stations_));
            }
            size_t length = b.random_length();
            double load = psw::is_group(da) || da[1] == 0x99 ? load_ / 4 : load_;
            psw::MacAddress sa = tb::Bench::station(p, unsigned(b.rng() % stations_));
            b.send(p, b.make_frame(da, sa, length), gap_for(length, load));
        }
    }
    b.sim->after(1 * kUs, [this] { feed(); });
}

bool Harness::drain(Time timeout)
{
    traffic_ = false;
    return b.drain(timeout);
}

// ============================================================================
// Registers
// ============================================================================

// The QSPI slave's state only moves on SCK, so a read is started every few
// microseconds to let its flipped copies be voted away.
void Harness::keep_sck_running(bool on)
{
    bool was = polling_;
    polling_ = on;
    if (on && !was)
        poll();
}

void Harness::poll()
{
    if (!polling_)
        return;
    if (!hold_poll_ && !b.qspi->busy())
        b.qspi->start(tb::QspiHost::kRead, kRegId, 0, b.sim->now());
    b.sim->after(4 * kUs, [this] { poll(); });
}

uint32_t Harness::read(uint16_t address)
{
    hold_poll_ = true;
    b.sim->run_until([this] { return !b.qspi->busy(); }, 20 * kUs);
    uint32_t value = b.read(address);
    hold_poll_ = false;
    return value;
}

void Harness::write(uint16_t address, uint32_t value)
{
    hold_poll_ = true;
    b.sim->run_until([this] { return !b.qspi->busy(); }, 20 * kUs);
    b.write(address, value);
    hold_poll_ = false;
}

// ============================================================================
// RAM injection
// ============================================================================

unsigned code_width(const Ram& ram)
{
    if (ram.number == 16 || (ram.number >= 19 && ram.number <= 26))
        return 72;
    return ram.width;
}

// Bits inside one codeword, so that a double flip is a double error of one
// code and not two single errors.
std::vector<unsigned> pick_bits(std::mt19937_64& rng, const Ram& ram, unsigned count, int codeword)
{
    unsigned width = code_width(ram);
    unsigned codes = ram.width / width;
    unsigned code = codeword >= 0 ? unsigned(codeword) : unsigned(rng() % codes);
    std::vector<unsigned> bits;
    while (bits.size() < count) {
        unsigned bit = code * width + unsigned(rng() % width);
        if (std::find(bits.begin(), bits.end(), bit) == bits.end())
            bits.push_back(bit);
    }
    return bits;
}

void Harness::arm(int ram, unsigned port, std::vector<unsigned> bits, Expect expect,
                  std::function<bool(const uint8_t*)> accept)
{
    clear_injection();
    reset_observations();
    arm_.ram    = ram;
    arm_.port   = port;
    arm_.bits   = std::move(bits);
    arm_.expect = expect;
    arm_.accept = std::move(accept);
}

void Harness::flip_now(int ram, unsigned address, std::vector<unsigned> bits, Expect expect)
{
    clear_injection();
    reset_observations();
    arm_.ram    = ram;
    arm_.bits   = std::move(bits);
    arm_.expect = expect;
    arm_.accept = nullptr;
    plant(ram, address);
}

void Harness::plant(int ram_index, unsigned address)
{
    const Ram& ram = t.rams[size_t(ram_index)];
    uint8_t* word = ram.word(address);
    if (arm_.accept && !arm_.accept(word))
        return;
    for (unsigned bit : arm_.bits)
        flip_bit(word, bit);

    // frames of this port may now be lost, which the scoreboard must allow
    if (arm_.expect == Expect::rx_loss)
        b.board.rx_window(unsigned(ram.number), b.sim->now() + 100 * kUs);
    current.expect   = arm_.expect;
    current.ram      = ram_index;
    current.address  = address;
    current.bits     = arm_.bits;
    current.when     = b.sim->now();
    current.cycle    = fabric_cycle();
    current.planted.assign(word, word + ram.stride);
    injected = true;
    arm_ = Arm();
    b.sim->dirty();
}

// Values are those of the cycle that ends at this edge, so a write seen here
// lands in the RAM during this edge's evaluation. The flip is made just after.
void Harness::check_writes(int ram_index)
{
    if (ram_index < 0)
        return;
    const Ram& ram = t.rams[size_t(ram_index)];
    for (unsigned port = 0; port < 2; ++port) {
        int address = ram.writing(port);
        if (address < 0)
            continue;
        if (injected && current.ram == ram_index && unsigned(address) == current.address &&
            !current.overwritten) {
            current.overwritten    = true;
            current.overwritten_at = b.sim->now();
        }
        if (arm_.ram == ram_index && arm_.port == port && !injected) {
            b.sim->at(b.sim->now() + 1, [this, ram_index, address] {
                if (arm_.ram == ram_index && !injected)
                    plant(ram_index, unsigned(address));
            });
        }
    }
}

// ============================================================================
// Held flops
// ============================================================================

void Harness::hold_bit(uint8_t* data, unsigned bit, uint64_t cycles)
{
    if (!holding())
        holds_.clear();
    Hold hold;
    hold.data  = data;
    hold.bit   = bit;
    hold.value = get_bit(data, bit);
    hold.until = fabric_cycle() + cycles;
    holds_.push_back(hold);
}

// ============================================================================
// Commit-order queue
// ============================================================================

void Harness::queue_arm(unsigned copy, unsigned count, unsigned positions, bool planted)
{
    queue_covered.clear();
    queue_arm_.active    = positions > 0 && copy < t.queues.size();
    queue_arm_.copy      = copy;
    queue_arm_.count     = count;
    queue_arm_.positions = positions;
    queue_arm_.planted   = planted;
}

unsigned Harness::queue_outstanding() const
{
    unsigned open = 0;
    for (const auto& shot : queue_shots)
        open += !shot.read && !shot.unread;
    return open;
}

// Values are those of the cycle that ends at this edge. A write seen here
// lands during this edge's evaluation, and a pop seen here takes the head
// that cq_head shows now.
void Harness::queue_edge()
{
    if (t.queues.size() != 3 || !cq_ptr_ || !cq_pop_ || !cq_head_)
        return;

    // pops: the voted read pointer is the entry taken
    if (*cq_pop_ & 1) {
        unsigned rd = 0;
        for (unsigned bit = 9; bit < 18; ++bit) {
            unsigned votes = 0;
            for (unsigned k = 0; k < 3; ++k)
                votes += get_bit(cq_ptr_->copy[k], bit);
            rd |= unsigned(votes >= 2) << (bit - 9);
        }
        unsigned address = rd & 0xFF;
        uint32_t head = uint32_t(get_value(cq_head_, 23));
        for (auto& shot : queue_shots) {
            if (shot.address != address || shot.read || shot.unread)
                continue;
            const QueueRam& queue = t.queues[shot.copy];
            if (std::memcmp(queue.word(address), shot.planted.data(), queue.stride) != 0) {
                shot.unread = true;
                continue;
            }
            shot.read = true;
            if (head != shot.data) {
                shot.wrong = true;
                error("commit-order queue copy %u word %u: the packer took 0x%06X, 0x%06X was written",
                      shot.copy, address, head, shot.data);
            }
        }
    }

    // writes: a shot still open on the word is rewritten unread
    const QueueRam& queue = t.queues[queue_arm_.copy];
    int address = queue.writing();
    if (address < 0)
        return;
    for (auto& shot : queue_shots)
        if (shot.address == unsigned(address) && !shot.read && !shot.unread)
            shot.unread = true;
    if (queue_arm_.active && !queue_covered.count(unsigned(address)))
        b.sim->at(b.sim->now() + 1, [this, address] { queue_plant(unsigned(address)); });
}

void Harness::queue_plant(unsigned address)
{
    if (!queue_arm_.active || queue_covered.count(address))
        return;
    const QueueRam& queue = t.queues[queue_arm_.copy];
    uint8_t* word = queue.word(address);

    QueueShot shot;
    shot.copy    = queue_arm_.copy;
    shot.address = address;
    shot.data    = uint32_t(get_value(word, 23));
    shot.when    = b.sim->now();
    shot.cycle   = fabric_cycle();

    // the planted run flips data bits only, so the decoder cannot mend them
    unsigned span = queue_arm_.planted ? 23 : queue.width;
    while (shot.bits.size() < queue_arm_.count) {
        unsigned bit = unsigned(rng() % span);
        if (std::find(shot.bits.begin(), shot.bits.end(), bit) == shot.bits.end())
            shot.bits.push_back(bit);
    }
    for (unsigned bit : shot.bits)
        flip_bit(word, bit);
    if (queue_arm_.planted) {
        uint8_t* other = t.queues[(queue_arm_.copy + 1) % 3].word(address);
        for (unsigned bit : shot.bits)
            flip_bit(other, bit);
    }
    shot.planted.assign(word, word + queue.stride);
    queue_shots.push_back(shot);
    queue_covered.insert(address);
    if (queue_covered.size() >= queue_arm_.positions)
        queue_arm_.active = false;
    b.sim->dirty();
}

// ============================================================================
// Taps
// ============================================================================

void Harness::fabric_edge()
{
    Vtb_top* dut = b.dut.get();
    if (!dut->por_n)
        return;

    // ECC events of the fabric-domain readers
    uint64_t sec_bits = ecc_sec_ ? get_value(ecc_sec_, 35) : 0;
    uint64_t ded_bits = ecc_ded_ ? get_value(ecc_ded_, 35) : 0;
    if (sec_bits | ded_bits)
        for (unsigned r = 0; r < 35; ++r) {
            if (r >= 8 && r < 16)
                continue;
            sec[r] += (sec_bits >> r) & 1;
            ded[r] += (ded_bits >> r) & 1;
            // an unreadable descriptor skips its frame
            if (r >= 27 && ((ded_bits >> r) & 1))
                b.model.descriptor_lost(r - 27);
        }

    for (int ram : fabric_rams_)
        check_writes(ram);
    queue_edge();

    if (holding()) {
        std::vector<Hold> holds = holds_;
        b.sim->at(b.sim->now() + 1, [this, holds] {
            for (const Hold& hold : holds)
                if (get_bit(hold.data, hold.bit) != hold.value) {
                    flip_bit(hold.data, hold.bit);
                    b.sim->dirty();
                }
        });
    } else {
        holds_.clear();
    }

    if (dut->ev_commit_valid)
        on_commit(dut->ev_commit_port, dut->ev_commit_seq, dut->ev_commit_len, dut->ev_commit_mask);
    if (dut->ev_admit_valid)
        for (unsigned p = 0; p < tb::kPorts; ++p)
            if (dut->ev_admit_granted & (1u << p))
                admitted_[p].push_back({dut->ev_admit_src, uint16_t(dut->ev_admit_seq)});

    unsigned valid = desc_valid_ ? unsigned(*desc_valid_) : 0;
    unsigned abort = desc_abort_ ? unsigned(*desc_abort_) : 0;
    for (unsigned p = 0; p < tb::kPorts; ++p)
        if (valid & (1u << p))
            on_descriptor(p, abort & (1u << p));
    if (ring_abort_)
        ring_aborts += unsigned(__builtin_popcount(*ring_abort_));

    // A head beat on the bus is taken by the realigner at this edge, so one
    // flipped bit lasts exactly this beat.
    if (corrupt_header_ && bus_data_ && (*bus_valid_ & 1) && (*bus_head_ & 1)) {
        unsigned start = (*bus_tail_ & 1) ? unsigned(*bus_offset_ & 0xF) + 1 : 0;
        unsigned span  = std::min(8u, 16 - start);
        unsigned byte  = start + unsigned(rng() % span);
        unsigned bit   = byte * 8 + unsigned(rng() % 8);
        if (!header_planted_)
            flip_bit(bus_data_, bit);
        corrupt_header_ = false;
        header_done_    = true;
        char text[160];
        std::snprintf(text, sizeof(text), "bus_data bit %u (header byte %u) at cycle %llu, %.3f us",
                      bit, byte - start, (unsigned long long)fabric_cycle(), b.sim->now() / 1e6);
        header_note = text;
        current.expect = Expect::bus;
        current.when   = b.sim->now();
        current.cycle  = fabric_cycle();
        injected = true;
        b.sim->dirty();
    }
}

void Harness::tx_edge()
{
    uint64_t sec_bits = ecc_sec_ ? get_value(ecc_sec_, 35) : 0;
    uint64_t ded_bits = ecc_ded_ ? get_value(ecc_ded_, 35) : 0;
    for (unsigned r = 8; r < 16; ++r) {
        sec[r] += (sec_bits >> r) & 1;
        ded[r] += (ded_bits >> r) & 1;
    }
}

void Harness::reg_edge()
{
    if (stats_sec_)
        sec[35] += *stats_sec_ & 1;
    if (stats_ded_)
        ded[35] += *stats_ded_ & 1;
    for (int ram : reg_rams_)
        check_writes(ram);
}

void Harness::rx_edge(unsigned port) { check_writes(rx_rams_[port]); }

// The table drops an entry with a double-bit error when an access reads it.
// The model is told at once, before the commit that the access serves.
void Harness::after_eval()
{
    if (!injected || current.expect != Expect::table || table_invalidated || !ecc_ded_)
        return;
    if (!((get_value(ecc_ded_, 35) >> 16) & 1))
        return;
    unsigned set = psw::set_index(current.station);
    uint64_t address = psw::mac_to_u64(current.station);
    for (unsigned way = 0; way < psw::kWays; ++way) {
        psw::TableEntry entry = b.model.entry(set, way);
        if (entry.valid && entry.address == address) {
            b.model.table_invalidate(psw::table_index(set, way));
            break;
        }
    }
    table_invalidated = true;
}

void Harness::on_commit(unsigned port, uint16_t sequence, unsigned length, uint8_t mask)
{
    auto& queue = shadow_[port];
    bool expect_loss = injected && current.expect == Expect::rx_loss &&
                       t.rams[size_t(current.ram)].number == int(port);
    while (!queue.empty() && queue.front().frame.size() != length) {
        if (expect_loss) {
            auto result = b.model.rx_frame(port, queue.front().frame, false);
            b.model.rx_lost(port, result.id, psw::RxStatus::ecc);
            ++rx_lost_frames;
            note("port %u: %zu-byte frame dropped with status ecc", port, queue.front().frame.size());
        }
        queue.pop_front();
    }
    if (queue.empty())
        return;
    psw::Frame frame = std::move(queue.front().frame);
    queue.pop_front();

    if (injected && current.expect == Expect::table && table_invalidated && flood_check == 0) {
        psw::MacAddress da = psw::frame_da(frame), sa = psw::frame_sa(frame);
        if (da == current.station && !relearned) {
            uint8_t flood = uint8_t(b.model.port_enable() & ~(1u << port));
            flood_check = mask == flood ? 1 : -1;
        }
        if (sa == current.station)
            relearned = true;
    }
    (void)sequence;
}

void Harness::on_descriptor(unsigned port, bool abort)
{
    auto& queue = admitted_[port];
    if (queue.empty()) {
        error("port %u: descriptor with no admitted frame outstanding", port);
        return;
    }
    Admitted frame = queue.front();
    queue.pop_front();
    if (!abort)
        return;

    uint32_t key = frame_key(frame.source, frame.sequence);
    if (aborted_.count(key))
        return;
    aborted_.insert(key);
    ++frames_aborted;
    // A double error in a beat shared by two frames aborts the second one
    // after the injection has been judged.
    Expect cause = injected ? current.expect : Expect::none;
    if (cause == Expect::none && b.sim->now() < last_cause_at_ + 200 * kUs)
        cause = last_cause_;
    if (cause != Expect::staging && cause != Expect::buffer && cause != Expect::bus)
        error("port %u: frame %u/%u stored with abort status without an injection that explains it",
              port, frame.source, frame.sequence);
    b.model.frame_aborted(frame.source, frame.sequence, cause == Expect::staging);
}

void Harness::on_tx(unsigned port, const tb::TxFrame& frame)
{
    if (frame.tx_er) {
        ++tx_aborted;
        if (psw::fcs_good(frame.bytes))
            error("port %u: %zu-byte frame ended with TX_ER but carries a good FCS", port,
                  frame.bytes.size());
    }
    b.board.tx_done(port, frame);
}

}  // namespace fault
