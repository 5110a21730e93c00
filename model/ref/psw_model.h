// ============================================================================
// psw_model.h  Frame-level reference model of the switch
// ============================================================================

#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

namespace psw {

// ----------------------------------------------------------------------------
// Sizes
// ----------------------------------------------------------------------------

constexpr unsigned kPorts         = 8;
constexpr unsigned kCounters      = 16;
constexpr unsigned kSets          = 512;
constexpr unsigned kWays          = 4;
constexpr unsigned kMinFrame      = 64;
constexpr unsigned kMaxFrame      = 1518;
constexpr unsigned kHeaderBytes   = 8;
constexpr unsigned kSlackBytes    = 16;
constexpr unsigned kRingBytes     = 16384;
constexpr unsigned kSkipPiece     = 1024;
constexpr unsigned kAgeMax        = 3;
constexpr uint16_t kAgeTimeReset  = 300;
constexpr uint8_t  kPortEnableReset = 0xFF;

using Frame      = std::vector<uint8_t>;
using MacAddress = std::array<uint8_t, 6>;

// ----------------------------------------------------------------------------
// CRCs and addresses
// ----------------------------------------------------------------------------

// Reflected CRC-32 register update, no initial or final XOR applied.
uint32_t crc32_update(uint32_t state, const uint8_t* data, std::size_t size);

// Ethernet FCS value: initial 0xFFFFFFFF, final XOR 0xFFFFFFFF. Bit 0 is the
// first bit sent, and the FCS goes on the wire least significant byte first.
uint32_t crc32_ethernet(const uint8_t* data, std::size_t size);

// Register value after running crc32_update() from 0xFFFFFFFF over a frame
// with a good FCS, before the final XOR.
constexpr uint32_t kCrc32Residue = 0xDEBB20E3;

// CRC-16/CCITT-FALSE: polynomial 0x1021, initial 0xFFFF, no reflection.
uint16_t crc16_ccitt_false(const uint8_t* data, std::size_t size);

// Forwarding table set: bits [8:0] of crc32_ethernet() of the six bytes.
unsigned set_index(const MacAddress& address);

// First address byte at [47:40].
uint64_t   mac_to_u64(const MacAddress& address);
MacAddress mac_from_u64(uint64_t value);

bool is_group(const MacAddress& address);
bool is_reserved(const MacAddress& address);
std::string mac_text(const MacAddress& address);

// ----------------------------------------------------------------------------
// Frame builders
// ----------------------------------------------------------------------------

enum class Fcs { good, bad };

// Appends the FCS, or its value with bit 0 flipped for Fcs::bad.
void append_fcs(Frame& frame, Fcs fcs = Fcs::good);
bool fcs_good(const Frame& frame);

MacAddress frame_da(const Frame& frame);
MacAddress frame_sa(const Frame& frame);

// DA, SA, EtherType, payload as given, then the FCS.
Frame build_frame(const MacAddress& da, const MacAddress& sa,
                  uint16_t ethertype, const std::vector<uint8_t>& payload,
                  Fcs fcs = Fcs::good);

// A frame of exactly length bytes (1 to 2,000) with a pseudo-random payload
// from seed. Below 18 bytes the DA, SA, EtherType and FCS sequence is cut
// at length, so such a frame is a fragment and carries a partial FCS.
Frame build_frame_length(const MacAddress& da, const MacAddress& sa,
                         uint16_t ethertype, std::size_t length,
                         uint32_t seed, Fcs fcs = Fcs::good);

// ----------------------------------------------------------------------------
// Internal header
// ----------------------------------------------------------------------------

struct InternalHeader {
    uint8_t  mask     = 0;
    uint8_t  source   = 0;
    uint8_t  priority = 0;
    uint16_t length   = 0;
    uint16_t sequence = 0;
    uint16_t crc      = 0;
};

// Fills bytes 6 and 7 with the CRC-16 of bytes 0 to 5; header.crc is ignored.
std::array<uint8_t, 8> encode_header(const InternalHeader& header);

// Returns true when the CRC-16 matches and bits [7:6] of byte 1 are 0.
bool decode_header(const uint8_t* bytes, InternalHeader& header);

// ----------------------------------------------------------------------------
// Receive status and counters
// ----------------------------------------------------------------------------

enum class RxStatus : uint8_t {
    good      = 0,
    crc       = 1,
    runt      = 2,
    oversize  = 3,
    reserved  = 4,
    overflow  = 5,
    phy_error = 6,
    ecc       = 7,
};

// Checks in order of precedence: phy_error, runt, oversize, crc, reserved.
RxStatus classify_rx(const Frame& frame, bool rx_er);
const char* status_name(RxStatus status);

enum Counter : unsigned {
    rx_frames    = 0,
    rx_bytes     = 1,
    rx_crc       = 2,
    rx_runt      = 3,
    rx_oversize  = 4,
    rx_reserved  = 5,
    rx_overflow  = 6,
    rx_phy_error = 7,
    rx_ecc       = 8,
    egress_drop  = 9,
    tx_frames    = 10,
    tx_bytes     = 11,
    tx_abort     = 12,
    tx_fcs       = 13,
    rx_filtered  = 14,
    ring_abort   = 15,
};
const char* counter_name(unsigned counter);

// ----------------------------------------------------------------------------
// Forwarding table entry
// ----------------------------------------------------------------------------

struct TableEntry {
    uint64_t address   = 0;
    unsigned port      = 0;
    bool     valid     = false;
    bool     is_static = false;
    unsigned age       = 0;

    uint64_t          pack() const;
    static TableEntry unpack(uint64_t word);
};

// Host index as in TABLE_CMD [12:2]: set in [10:2], way in [1:0].
constexpr unsigned table_index(unsigned set, unsigned way) { return set * kWays + way; }

// ----------------------------------------------------------------------------
// Switch model
// ----------------------------------------------------------------------------

class SwitchModel {
public:
    SwitchModel();

    // Power-on state: configuration, table, counters and fabric state.
    void power_on_reset();

    // Fabric reset: sequence numbers restart at 0, free space returns to
    // 16,384 bytes, and every frame waiting for commit, admission, release or
    // transmission is forgotten. Table, configuration and counters remain.
    void fabric_reset();

    // Configuration
    void    set_port_enable(uint8_t mask);
    void    set_learning(bool enable);
    void    set_age_time(uint16_t seconds);
    void    set_port_down(unsigned port, bool down);
    uint8_t port_enable() const { return port_enable_; }
    bool    learning() const { return learning_; }
    uint16_t age_time() const { return age_time_; }
    uint8_t port_down() const { return port_down_; }

    // Host table access
    uint64_t table_read(unsigned index) const;
    void     table_write(unsigned index, uint64_t word);
    void     table_flush_dynamic();
    void     table_invalidate(unsigned index);
    void     table_invalidate_all();
    TableEntry entry(unsigned set, unsigned way) const;

    // Ageing: one sweep step over one set, or over every set. Both do
    // nothing while AGE_TIME is 0.
    void age_set(unsigned set);
    void age_sweep();

    // Time-driven ageing for testbenches that do not follow the RTL's sweep.
    // One full sweep every sweep_interval_ns, AGE_TIME / 4 unless set.
    void     set_sweep_interval_ns(uint64_t interval);
    uint64_t sweep_interval_ns() const;
    void     advance_time_ns(uint64_t elapsed);

    // Receive: classifies the frame and counts bad ones. A good frame waits
    // for its commit. The id names the frame in rx_lost(). A frame on a port
    // that is disabled or isolated is not accepted, checked or counted.
    struct RxResult {
        RxStatus status;
        uint64_t id;
        bool     accepted;
    };
    RxResult rx_frame(unsigned port, const Frame& frame, bool rx_er = false);

    // The RTL reported the frame with code (overflow, ecc, or refused by full
    // staging as overflow) instead of the predicted status. The frame is
    // withdrawn from commit and recounted.
    bool rx_lost(unsigned port, uint64_t id, RxStatus code);

    // Fabric events, in fabric-cycle order. commit() returns the expected
    // lookup mask, and commit_checked() also compares the commit event's
    // length and mask with the model's.
    uint8_t commit(unsigned port, uint16_t sequence);
    bool    commit_checked(unsigned port, uint16_t sequence,
                           unsigned rtl_length, uint8_t rtl_mask);
    bool    admit(unsigned source, uint16_t sequence,
                  uint8_t rtl_requested, uint8_t rtl_granted);
    bool    release(unsigned port, unsigned bytes);

    // A double-bit error in staging (staging_fault, counts rx_ecc at the
    // source) or a realigner check failure: every granted port stores the
    // frame with abort status, counts ring_abort, sends nothing and still
    // releases len + 8 bytes.
    bool frame_aborted(unsigned source, uint16_t sequence, bool staging_fault);

    // A double-bit error in a descriptor RAM word of the port (ECC_LOG
    // event of RAM 27 + port): the oldest frame whose descriptor the reader
    // has not yet taken is not sent, whether or not it was aborted, and no
    // port counter moves. Its len + 8 bytes come back with later release
    // events of at most kSkipPiece bytes each, which may span several
    // skipped frames and end inside one, before the next frame's release.
    bool descriptor_lost(unsigned port);

    // A frame seen on a transmit port. tx_er_seen matches it as aborted, in
    // which case only the length is compared, and the bytes before
    // first_error_byte if that is given.
    bool tx(unsigned port, const Frame& frame, bool tx_er_seen,
            std::size_t first_error_byte = SIZE_MAX);

    // Lookup without learning or counting.
    uint8_t lookup_mask(unsigned source, const MacAddress& da) const;

    // Counters and state
    uint64_t counter(unsigned port, unsigned counter) const;
    uint64_t stat(unsigned index) const;
    unsigned free_space(unsigned port) const;
    uint16_t next_sequence(unsigned port) const;
    std::size_t pending_commits(unsigned port) const;
    std::size_t pending_admissions(unsigned port) const;
    std::size_t pending_releases(unsigned port) const;
    std::size_t pending_tx(unsigned port) const;

    // Head of a port's transmit queue and release queue: nullptr and 0 when
    // empty. For a skipped frame the release is the rest of that frame, at
    // most kSkipPiece bytes.
    const Frame* next_tx(unsigned port) const;
    unsigned     next_release(unsigned port) const;

    // True when nothing is waiting; otherwise lists what is left in errors().
    bool finish();

    const std::vector<std::string>& errors() const { return errors_; }
    void clear_errors() { errors_.clear(); }
    void set_error_handler(std::function<void(const std::string&)> handler);

private:
    struct Received {
        uint64_t id;
        Frame    frame;
        RxStatus status;
    };
    struct Committed {
        uint16_t sequence;
        uint8_t  mask;
        Frame    frame;
    };
    struct Expected {
        unsigned source;
        uint16_t sequence;
        Frame    frame;
    };
    struct Outstanding {
        unsigned source;
        uint16_t sequence;
        unsigned bytes;
        bool     lost     = false;
        unsigned returned = 0;
    };

    uint8_t lookup(unsigned source, const MacAddress& da) const;
    void    learn(unsigned source, const MacAddress& sa);
    bool    fail(const std::string& message);

    std::array<TableEntry, kSets * kWays> table_;

    uint8_t  port_enable_;
    bool     learning_;
    uint16_t age_time_;
    uint8_t  port_down_;
    uint64_t sweep_interval_;
    uint64_t time_since_sweep_;

    std::array<std::array<uint64_t, kCounters>, kPorts> counters_;
    std::array<unsigned, kPorts>                       free_;
    std::array<uint16_t, kPorts>                       sequence_;
    uint64_t                                           next_id_;

    std::array<std::deque<Received>, kPorts>    received_;
    std::array<std::deque<Received>, kPorts>    recent_bad_;
    std::array<std::deque<Committed>, kPorts>   committed_;
    std::array<std::deque<uint16_t>, kPorts>    recent_filtered_;
    std::array<std::deque<Expected>, kPorts>    expected_tx_;
    std::array<std::deque<Outstanding>, kPorts> outstanding_;

    std::vector<std::string>                 errors_;
    std::function<void(const std::string&)>  handler_;
};

}  // namespace psw
