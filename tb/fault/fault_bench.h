// ============================================================================
// fault_bench.h  Traffic, taps and model hooks for fault injection
// ============================================================================

#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <functional>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

#include "fault_targets.h"
#include "tb_bench.h"

namespace fault {

using tb::Time;
using tb::kNs;
using tb::kUs;
using tb::kMs;

constexpr unsigned kRams = 36;

// ----------------------------------------------------------------------------
// Results of one class
// ----------------------------------------------------------------------------

struct Tally {
    std::string name;
    unsigned injected = 0;
    unsigned masked = 0;
    unsigned reported = 0;
    unsigned unread = 0;        // overwritten before any read, not counted
    unsigned failed = 0;

    void print() const;
};

// An injection that the taps must know about while it is outstanding.
enum class Expect { none, rx_loss, tx_abort, table, staging, buffer, ring, descriptor, stats, bus };

struct Injection {
    Expect   expect = Expect::none;
    int      ram = -1;          // index into Targets::rams
    unsigned address = 0;
    std::vector<unsigned> bits;
    Time     when = 0;
    uint64_t cycle = 0;
    std::vector<uint8_t> planted;   // word content right after the flip
    bool     overwritten = false;
    Time     overwritten_at = 0;
    psw::MacAddress station{};      // forwarding table victim
};

// ----------------------------------------------------------------------------
// Harness
// ----------------------------------------------------------------------------

class Harness {
public:
    Harness(tb::Bench& bench, Targets& targets);

    tb::Bench& b;
    Targets&   t;

    // traffic
    void start_traffic(double load, unsigned stations);
    void stop_traffic() { traffic_ = false; }
    bool drain(Time timeout);
    psw::MacAddress random_station();

    // registers, with the background poll held off
    void     keep_sck_running(bool on);
    uint32_t read(uint16_t address);
    void     write(uint16_t address, uint32_t value);
    uint32_t ecc_log(unsigned ram_number) { return read(uint16_t(0x0100 + 4 * ram_number)); }

    // ECC events counted at the RAM's own read clock, by RAM number
    std::array<uint64_t, kRams> sec{};
    std::array<uint64_t, kRams> ded{};
    uint64_t total_events() const;

    // RAM injection: wait for a write on the given port, then flip the bits
    // in the word written. accept() may refuse a word after it is written.
    void arm(int ram, unsigned port, std::vector<unsigned> bits, Expect expect,
             std::function<bool(const uint8_t*)> accept = nullptr);
    bool armed() const { return arm_.ram >= 0; }
    void flip_now(int ram, unsigned address, std::vector<unsigned> bits, Expect expect);
    Injection current;
    bool      injected = false;
    void      clear_injection();
    // A flipped word that no write has replaced is put back once the
    // injection is judged, so that a later scrub read is not charged to the
    // next injection.
    void      restore();

    // what the taps saw for the current injection
    unsigned rx_lost_frames = 0;
    unsigned tx_aborted = 0;
    unsigned frames_aborted = 0;
    unsigned ring_aborts = 0;
    int      flood_check = 0;       // 1 flooded, -1 not flooded, 0 not seen
    bool     relearned = false;
    bool     table_invalidated = false;
    void     reset_observations();

    // bus header corruption: flip one bit of the header in the next head beat
    // planted: the beat is marked but left intact
    void corrupt_next_header(bool planted = false)
    {
        corrupt_header_ = true;
        header_done_ = false;
        header_planted_ = planted;
    }
    bool header_corrupted() const { return header_done_; }
    std::string header_note;

    // Flops held at their present value for some fabric cycles, for the
    // planted runs of the per-copy and single flops.
    void hold_bit(uint8_t* data, unsigned bit, uint64_t cycles);
    bool holding() const { return !holds_.empty() && fabric_cycle() < holds_.front().until; }

    // Commit-order queue: every write of one copy's RAM gets its own flip
    // until the given number of addresses is covered. A shot is judged when
    // the packer pops its entry, whose decoded head must equal the entry as
    // written. planted: the same bits are flipped in the next copy as well.
    struct QueueShot {
        unsigned copy = 0;
        unsigned address = 0;
        std::vector<unsigned> bits;
        uint32_t data = 0;              // entry as written, before the flip
        std::vector<uint8_t> planted;   // word right after the flip
        Time     when = 0;
        uint64_t cycle = 0;
        bool     read = false;
        bool     unread = false;        // rewritten or restored before the pop
        bool     wrong = false;
    };
    void queue_arm(unsigned copy, unsigned count, unsigned positions, bool planted);
    bool queue_armed() const { return queue_arm_.active; }
    unsigned queue_outstanding() const;
    std::vector<QueueShot> queue_shots;
    std::set<unsigned>     queue_covered;

    // egress free space of port p, voted from the queue manager's copies
    unsigned free_space(unsigned port) const;

    uint64_t fabric_cycle() const { return b.fab_net->rises(); }

    std::mt19937_64 rng;

private:
    struct Admitted {
        unsigned source;
        uint16_t sequence;
    };
    struct Shadow {
        psw::Frame frame;
    };
    struct Arm {
        int      ram = -1;
        unsigned port = 0;
        std::vector<unsigned> bits;
        Expect   expect = Expect::none;
        std::function<bool(const uint8_t*)> accept;
    };

    void feed();
    void poll();
    void fabric_edge();
    void tx_edge();
    void reg_edge();
    void rx_edge(unsigned port);
    void after_eval();
    void check_writes(int ram_index);
    void plant(int ram_index, unsigned address);
    void on_commit(unsigned port, uint16_t sequence, unsigned length, uint8_t mask);
    void on_descriptor(unsigned port, bool abort);
    void on_tx(unsigned port, const tb::TxFrame& frame);
    void queue_edge();
    void queue_plant(unsigned address);

    const uint8_t* net(const char* scope_suffix, const char* name, unsigned* width = nullptr);

    bool     traffic_ = false;
    double   load_ = 0.5;
    unsigned stations_ = 2;
    bool     polling_ = false;
    bool     hold_poll_ = false;
    Arm      arm_;
    bool     corrupt_header_ = false;
    bool     header_done_ = false;
    bool     header_planted_ = false;
    Expect   last_cause_ = Expect::none;
    Time     last_cause_at_ = 0;

    std::array<std::deque<Shadow>, tb::kPorts>   shadow_;
    std::array<std::deque<Admitted>, tb::kPorts> admitted_;
    std::set<uint32_t>                           aborted_;
    const Group* free_ = nullptr;

    // taps
    const uint8_t* ecc_sec_ = nullptr;
    const uint8_t* ecc_ded_ = nullptr;
    const uint8_t* stats_sec_ = nullptr;
    const uint8_t* stats_ded_ = nullptr;
    const uint8_t* desc_valid_ = nullptr;
    const uint8_t* desc_abort_ = nullptr;
    const uint8_t* ring_abort_ = nullptr;
    const uint8_t* bus_valid_ = nullptr;
    const uint8_t* bus_head_ = nullptr;
    const uint8_t* bus_tail_ = nullptr;
    const uint8_t* bus_offset_ = nullptr;
    uint8_t*       bus_data_ = nullptr;
    bool           ded_seen_fwd_ = false;
    std::vector<int> fabric_rams_, tx_rams_, reg_rams_;

    struct Hold {
        uint8_t* data = nullptr;
        unsigned bit = 0;
        bool     value = false;
        uint64_t until = 0;
    };
    std::vector<Hold> holds_;

    struct QueueArm {
        bool     active = false;
        unsigned copy = 0;
        unsigned count = 1;
        unsigned positions = 0;
        bool     planted = false;
    };
    QueueArm       queue_arm_;
    const Group*   cq_ptr_ = nullptr;
    const uint8_t* cq_pop_ = nullptr;
    const uint8_t* cq_head_ = nullptr;
    std::array<int, tb::kPorts> rx_rams_{};
};

std::vector<unsigned> pick_bits(std::mt19937_64& rng, const Ram& ram, unsigned count,
                                int codeword = -1);
unsigned code_width(const Ram& ram);

}  // namespace fault
