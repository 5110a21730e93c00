// ============================================================================
// psw_model.cpp  Frame-level reference model of the switch
// ============================================================================

#include "psw_model.h"

#include <algorithm>
#include <cstdio>

namespace psw {

// ============================================================================
// CRCs and addresses
// ============================================================================

namespace {

struct Crc32Table {
    uint32_t value[256];

    Crc32Table()
    {
        for (uint32_t byte = 0; byte < 256; ++byte) {
            uint32_t state = byte;
            for (int bit = 0; bit < 8; ++bit)
                state = (state >> 1) ^ ((state & 1) ? 0xEDB88320u : 0u);
            value[byte] = state;
        }
    }
};

const Crc32Table crc32_table;

std::string hex(unsigned value, int digits)
{
    char text[16];
    std::snprintf(text, sizeof text, "0x%0*x", digits, value);
    return text;
}

std::string port_text(unsigned port)
{
    return "port " + std::to_string(port);
}

std::string frame_text(unsigned source, uint16_t sequence)
{
    return "frame " + std::to_string(source) + "/" + std::to_string(sequence);
}

}  // namespace

uint32_t crc32_update(uint32_t state, const uint8_t* data, std::size_t size)
{
    for (std::size_t i = 0; i < size; ++i)
        state = (state >> 8) ^ crc32_table.value[(state ^ data[i]) & 0xFF];
    return state;
}

uint32_t crc32_ethernet(const uint8_t* data, std::size_t size)
{
    return crc32_update(0xFFFFFFFFu, data, size) ^ 0xFFFFFFFFu;
}

uint16_t crc16_ccitt_false(const uint8_t* data, std::size_t size)
{
    uint16_t state = 0xFFFF;
    for (std::size_t i = 0; i < size; ++i) {
        state ^= uint16_t(data[i] << 8);
        for (int bit = 0; bit < 8; ++bit)
            state = uint16_t((state & 0x8000) ? (state << 1) ^ 0x1021 : state << 1);
    }
    return state;
}

unsigned set_index(const MacAddress& address)
{
    return crc32_ethernet(address.data(), address.size()) & (kSets - 1);
}

uint64_t mac_to_u64(const MacAddress& address)
{
    uint64_t value = 0;
    for (uint8_t byte : address)
        value = (value << 8) | byte;
    return value;
}

MacAddress mac_from_u64(uint64_t value)
{
    MacAddress address;
    for (int i = 5; i >= 0; --i) {
        address[i] = uint8_t(value);
        value >>= 8;
    }
    return address;
}

bool is_group(const MacAddress& address)
{
    return address[0] & 1;
}

bool is_reserved(const MacAddress& address)
{
    return (mac_to_u64(address) & ~uint64_t(0xF)) == 0x0180C2000000ull;
}

std::string mac_text(const MacAddress& address)
{
    char text[20];
    std::snprintf(text, sizeof text, "%02x-%02x-%02x-%02x-%02x-%02x",
                  address[0], address[1], address[2], address[3], address[4], address[5]);
    return text;
}

// ============================================================================
// Frame builders
// ============================================================================

void append_fcs(Frame& frame, Fcs fcs)
{
    uint32_t value = crc32_ethernet(frame.data(), frame.size());
    if (fcs == Fcs::bad)
        value ^= 1;
    for (int i = 0; i < 4; ++i)
        frame.push_back(uint8_t(value >> (8 * i)));
}

bool fcs_good(const Frame& frame)
{
    return frame.size() >= 4 &&
           crc32_update(0xFFFFFFFFu, frame.data(), frame.size()) == kCrc32Residue;
}

MacAddress frame_da(const Frame& frame)
{
    MacAddress address{};
    for (std::size_t i = 0; i < 6 && i < frame.size(); ++i)
        address[i] = frame[i];
    return address;
}

MacAddress frame_sa(const Frame& frame)
{
    MacAddress address{};
    for (std::size_t i = 0; i < 6 && i + 6 < frame.size(); ++i)
        address[i] = frame[i + 6];
    return address;
}

Frame build_frame(const MacAddress& da, const MacAddress& sa,
                  uint16_t ethertype, const std::vector<uint8_t>& payload, Fcs fcs)
{
    Frame frame(da.begin(), da.end());
    frame.insert(frame.end(), sa.begin(), sa.end());
    frame.push_back(uint8_t(ethertype >> 8));
    frame.push_back(uint8_t(ethertype));
    frame.insert(frame.end(), payload.begin(), payload.end());
    append_fcs(frame, fcs);
    return frame;
}

Frame build_frame_length(const MacAddress& da, const MacAddress& sa,
                         uint16_t ethertype, std::size_t length, uint32_t seed, Fcs fcs)
{
    std::vector<uint8_t> payload(length > 18 ? length - 18 : 0);
    uint32_t state = seed ? seed : 0x2545F491u;
    for (uint8_t& byte : payload) {
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        byte = uint8_t(state >> 24);
    }

    Frame frame = build_frame(da, sa, ethertype, payload, fcs);
    frame.resize(length);
    return frame;
}

// ============================================================================
// Internal header
// ============================================================================

std::array<uint8_t, 8> encode_header(const InternalHeader& header)
{
    std::array<uint8_t, 8> bytes;
    bytes[0] = header.mask;
    bytes[1] = uint8_t((header.source & 7) | ((header.priority & 7) << 3));
    bytes[2] = uint8_t(header.length >> 8);
    bytes[3] = uint8_t(header.length);
    bytes[4] = uint8_t(header.sequence >> 8);
    bytes[5] = uint8_t(header.sequence);

    uint16_t crc = crc16_ccitt_false(bytes.data(), 6);
    bytes[6] = uint8_t(crc >> 8);
    bytes[7] = uint8_t(crc);
    return bytes;
}

bool decode_header(const uint8_t* bytes, InternalHeader& header)
{
    header.mask     = bytes[0];
    header.source   = bytes[1] & 7;
    header.priority = (bytes[1] >> 3) & 7;
    header.length   = uint16_t((bytes[2] << 8) | bytes[3]);
    header.sequence = uint16_t((bytes[4] << 8) | bytes[5]);
    header.crc      = uint16_t((bytes[6] << 8) | bytes[7]);
    return header.crc == crc16_ccitt_false(bytes, 6) && (bytes[1] & 0xC0) == 0;
}

// ============================================================================
// Receive status and counters
// ============================================================================

RxStatus classify_rx(const Frame& frame, bool rx_er)
{
    if (rx_er)
        return RxStatus::phy_error;
    if (frame.size() < kMinFrame)
        return RxStatus::runt;
    if (frame.size() > kMaxFrame)
        return RxStatus::oversize;
    if (!fcs_good(frame))
        return RxStatus::crc;
    if (is_reserved(frame_da(frame)))
        return RxStatus::reserved;
    return RxStatus::good;
}

const char* status_name(RxStatus status)
{
    static const char* const names[] = {
        "good", "crc", "runt", "oversize", "reserved", "overflow", "phy_error", "ecc"};
    return names[unsigned(status) & 7];
}

const char* counter_name(unsigned counter)
{
    static const char* const names[kCounters] = {
        "rx_frames",    "rx_bytes",  "rx_crc",    "rx_runt",
        "rx_oversize",  "rx_reserved", "rx_overflow", "rx_phy_error",
        "rx_ecc",       "egress_drop", "tx_frames", "tx_bytes",
        "tx_abort",     "tx_fcs",    "rx_filtered", "ring_abort"};
    return counter < kCounters ? names[counter] : "unknown";
}

static unsigned status_counter(RxStatus status)
{
    return unsigned(status) + 1;
}

// ============================================================================
// Forwarding table entry
// ============================================================================

uint64_t TableEntry::pack() const
{
    return (address & 0xFFFFFFFFFFFFull) |
           uint64_t(port & 7) << 48 |
           uint64_t(valid) << 51 |
           uint64_t(is_static) << 52 |
           uint64_t(age & 3) << 53;
}

TableEntry TableEntry::unpack(uint64_t word)
{
    TableEntry entry;
    entry.address   = word & 0xFFFFFFFFFFFFull;
    entry.port      = unsigned(word >> 48) & 7;
    entry.valid     = (word >> 51) & 1;
    entry.is_static = (word >> 52) & 1;
    entry.age       = unsigned(word >> 53) & 3;
    return entry;
}

// ============================================================================
// Switch model: configuration and table
// ============================================================================

SwitchModel::SwitchModel()
{
    power_on_reset();
}

void SwitchModel::power_on_reset()
{
    table_.fill(TableEntry());
    port_enable_      = kPortEnableReset;
    learning_         = true;
    age_time_         = kAgeTimeReset;
    port_down_        = 0;
    sweep_interval_   = 0;
    time_since_sweep_ = 0;
    next_id_          = 1;
    for (auto& port : counters_)
        port.fill(0);
    for (auto& bad : recent_bad_)
        bad.clear();
    fabric_reset();
}

void SwitchModel::fabric_reset()
{
    free_.fill(kRingBytes);
    sequence_.fill(0);
    for (unsigned p = 0; p < kPorts; ++p) {
        received_[p].clear();
        committed_[p].clear();
        recent_filtered_[p].clear();
        expected_tx_[p].clear();
        outstanding_[p].clear();
    }
}

void SwitchModel::set_port_enable(uint8_t mask) { port_enable_ = mask; }
void SwitchModel::set_learning(bool enable) { learning_ = enable; }
void SwitchModel::set_age_time(uint16_t seconds) { age_time_ = seconds; }

void SwitchModel::set_port_down(unsigned port, bool down)
{
    if (port >= kPorts)
        return;
    port_down_ = uint8_t(down ? port_down_ | (1u << port) : port_down_ & ~(1u << port));
}

uint64_t SwitchModel::table_read(unsigned index) const
{
    return table_[index % (kSets * kWays)].pack();
}

void SwitchModel::table_write(unsigned index, uint64_t word)
{
    table_[index % (kSets * kWays)] = TableEntry::unpack(word);
}

void SwitchModel::table_flush_dynamic()
{
    for (TableEntry& entry : table_)
        if (!entry.is_static)
            entry.valid = false;
}

void SwitchModel::table_invalidate(unsigned index)
{
    table_[index % (kSets * kWays)].valid = false;
}

void SwitchModel::table_invalidate_all()
{
    for (TableEntry& entry : table_)
        entry.valid = false;
}

TableEntry SwitchModel::entry(unsigned set, unsigned way) const
{
    return table_[table_index(set % kSets, way % kWays)];
}

// ----------------------------------------------------------------------------
// Ageing
// ----------------------------------------------------------------------------

void SwitchModel::age_set(unsigned set)
{
    if (age_time_ == 0)
        return;

    for (unsigned way = 0; way < kWays; ++way) {
        TableEntry& entry = table_[table_index(set % kSets, way)];
        if (!entry.valid || entry.is_static)
            continue;
        if (entry.age == kAgeMax)
            entry.valid = false;
        else
            ++entry.age;
    }
}

void SwitchModel::age_sweep()
{
    for (unsigned set = 0; set < kSets; ++set)
        age_set(set);
}

void SwitchModel::set_sweep_interval_ns(uint64_t interval) { sweep_interval_ = interval; }

uint64_t SwitchModel::sweep_interval_ns() const
{
    if (sweep_interval_)
        return sweep_interval_;
    return uint64_t(age_time_) * 1000000000ull / 4;
}

void SwitchModel::advance_time_ns(uint64_t elapsed)
{
    uint64_t interval = sweep_interval_ns();
    if (age_time_ == 0 || interval == 0) {
        time_since_sweep_ = 0;
        return;
    }

    time_since_sweep_ += elapsed;
    while (time_since_sweep_ >= interval) {
        time_since_sweep_ -= interval;
        age_sweep();
    }
}

// ----------------------------------------------------------------------------
// Lookup and learn
// ----------------------------------------------------------------------------

uint8_t SwitchModel::lookup(unsigned source, const MacAddress& da) const
{
    uint8_t usable = uint8_t(port_enable_ & ~port_down_);
    uint8_t flood  = uint8_t(usable & ~(1u << source));
    if (is_group(da))
        return flood;

    unsigned set     = set_index(da);
    uint64_t address = mac_to_u64(da);
    for (unsigned way = 0; way < kWays; ++way) {
        const TableEntry& entry = table_[table_index(set, way)];
        if (entry.valid && entry.address == address) {
            uint8_t mask = uint8_t((1u << entry.port) & usable);
            return mask == (1u << source) ? 0 : mask;
        }
    }
    return flood;
}

void SwitchModel::learn(unsigned source, const MacAddress& sa)
{
    if (!learning_ || is_group(sa))
        return;

    unsigned set     = set_index(sa);
    uint64_t address = mac_to_u64(sa);

    // hit: refresh or station move
    for (unsigned way = 0; way < kWays; ++way) {
        TableEntry& entry = table_[table_index(set, way)];
        if (!entry.valid || entry.address != address)
            continue;
        if (entry.port == source) {
            entry.age = 0;
        } else if (!entry.is_static) {
            entry.port = source;
            entry.age  = 0;
        }
        return;
    }

    // miss: first invalid way, else the oldest dynamic way
    int victim = -1;
    for (unsigned way = 0; way < kWays && victim < 0; ++way)
        if (!table_[table_index(set, way)].valid)
            victim = int(way);
    if (victim < 0) {
        for (unsigned way = 0; way < kWays; ++way) {
            const TableEntry& entry = table_[table_index(set, way)];
            if (entry.is_static)
                continue;
            if (victim < 0 || entry.age > table_[table_index(set, unsigned(victim))].age)
                victim = int(way);
        }
    }
    if (victim < 0)
        return;

    TableEntry& entry = table_[table_index(set, unsigned(victim))];
    entry.address   = address;
    entry.port      = source;
    entry.valid     = true;
    entry.is_static = false;
    entry.age       = 0;
}

uint8_t SwitchModel::lookup_mask(unsigned source, const MacAddress& da) const
{
    return source < kPorts ? lookup(source, da) : 0;
}

// ============================================================================
// Switch model: events
// ============================================================================

bool SwitchModel::fail(const std::string& message)
{
    errors_.push_back(message);
    if (handler_)
        handler_(message);
    return false;
}

void SwitchModel::set_error_handler(std::function<void(const std::string&)> handler)
{
    handler_ = std::move(handler);
}

// ----------------------------------------------------------------------------
// Receive
// ----------------------------------------------------------------------------

SwitchModel::RxResult SwitchModel::rx_frame(unsigned port, const Frame& frame, bool rx_er)
{
    if (port >= kPorts) {
        fail("rx on " + port_text(port) + " out of range");
        return {RxStatus::good, 0, false};
    }
    if (!(port_enable_ & ~port_down_ & (1u << port)))
        return {RxStatus::good, 0, false};

    RxStatus status = classify_rx(frame, rx_er);
    uint64_t id     = next_id_++;
    if (status == RxStatus::good) {
        received_[port].push_back({id, frame, status});
    } else {
        ++counters_[port][status_counter(status)];
        recent_bad_[port].push_back({id, Frame(), status});
        if (recent_bad_[port].size() > 64)
            recent_bad_[port].pop_front();
    }
    return {status, id, true};
}

bool SwitchModel::rx_lost(unsigned port, uint64_t id, RxStatus code)
{
    if (port >= kPorts)
        return fail("rx_lost on " + port_text(port) + " out of range");
    if (code == RxStatus::good)
        return fail(port_text(port) + ": rx_lost with status good");

    auto& good = received_[port];
    for (auto it = good.begin(); it != good.end(); ++it) {
        if (it->id == id) {
            good.erase(it);
            ++counters_[port][status_counter(code)];
            return true;
        }
    }

    auto& bad = recent_bad_[port];
    for (auto it = bad.begin(); it != bad.end(); ++it) {
        if (it->id == id) {
            --counters_[port][status_counter(it->status)];
            ++counters_[port][status_counter(code)];
            bad.erase(it);
            return true;
        }
    }
    return fail(port_text(port) + ": rx_lost for unknown or committed frame id " +
                std::to_string(id));
}

// ----------------------------------------------------------------------------
// Commit: lookup, then learn
// ----------------------------------------------------------------------------

uint8_t SwitchModel::commit(unsigned port, uint16_t sequence)
{
    if (port >= kPorts) {
        fail("commit on " + port_text(port) + " out of range");
        return 0;
    }
    if (sequence != sequence_[port])
        fail(port_text(port) + ": commit sequence " + std::to_string(sequence) +
             ", expected " + std::to_string(sequence_[port]));
    sequence_[port] = uint16_t(sequence + 1);

    if (received_[port].empty()) {
        fail(port_text(port) + ": commit of " + frame_text(port, sequence) +
             " with no good frame received");
        return 0;
    }
    Frame frame = std::move(received_[port].front().frame);
    received_[port].pop_front();

    uint8_t mask = lookup(port, frame_da(frame));
    learn(port, frame_sa(frame));

    ++counters_[port][rx_frames];
    counters_[port][rx_bytes] += frame.size();
    if (mask == 0) {
        ++counters_[port][rx_filtered];
        recent_filtered_[port].push_back(sequence);
        if (recent_filtered_[port].size() > 64)
            recent_filtered_[port].pop_front();
    } else {
        committed_[port].push_back({sequence, mask, std::move(frame)});
    }
    return mask;
}

bool SwitchModel::commit_checked(unsigned port, uint16_t sequence,
                                 unsigned rtl_length, uint8_t rtl_mask)
{
    std::size_t errors = errors_.size();
    unsigned length = port < kPorts && !received_[port].empty()
                    ? unsigned(received_[port].front().frame.size()) : 0;
    uint8_t mask = commit(port, sequence);
    if (errors_.size() != errors)
        return false;

    bool match = true;
    std::string name = "commit of " + frame_text(port, sequence);
    if (rtl_length != length)
        match = fail(name + ": length " + std::to_string(rtl_length) + ", received " +
                     std::to_string(length));
    if (rtl_mask != mask)
        match = fail(name + ": mask " + hex(rtl_mask, 2) + ", lookup gives " + hex(mask, 2));
    return match;
}

// ----------------------------------------------------------------------------
// Admission
// ----------------------------------------------------------------------------

bool SwitchModel::admit(unsigned source, uint16_t sequence,
                        uint8_t rtl_requested, uint8_t rtl_granted)
{
    if (source >= kPorts)
        return fail("admit from " + port_text(source) + " out of range");

    bool match = true;
    std::string name = frame_text(source, sequence);
    auto& queue = committed_[source];
    auto found = std::find_if(queue.begin(), queue.end(),
                              [&](const Committed& c) { return c.sequence == sequence; });

    if (found == queue.end()) {
        auto& filtered = recent_filtered_[source];
        auto hit = std::find(filtered.begin(), filtered.end(), sequence);
        if (hit != filtered.end() && rtl_requested == 0 && rtl_granted == 0) {
            filtered.erase(hit);
            return true;
        }
        return fail("admit of " + name + " that is not waiting for admission");
    }
    if (found != queue.begin())
        match = fail("admit of " + name + " ahead of " +
                     frame_text(source, queue.front().sequence));

    Committed frame = std::move(*found);
    queue.erase(found);

    if (rtl_requested != frame.mask)
        match = fail("admit of " + name + ": requested " + hex(rtl_requested, 2) +
                     ", lookup gave " + hex(frame.mask, 2));

    // grant from the model's own free space
    unsigned length  = unsigned(frame.frame.size());
    unsigned bytes   = length + kHeaderBytes;
    uint8_t  granted = 0;
    for (unsigned p = 0; p < kPorts; ++p) {
        if (!(frame.mask & (1u << p)))
            continue;
        if (bytes + kSlackBytes <= free_[p]) {
            granted |= uint8_t(1u << p);
            free_[p] -= bytes;
            expected_tx_[p].push_back({source, sequence, frame.frame});
            outstanding_[p].push_back({source, sequence, bytes});
        } else {
            ++counters_[p][egress_drop];
        }
    }

    if (rtl_granted != granted)
        match = fail("admit of " + name + " (" + std::to_string(length) + " bytes): granted " +
                     hex(rtl_granted, 2) + ", model grants " + hex(granted, 2));
    return match;
}

// ----------------------------------------------------------------------------
// Release
// ----------------------------------------------------------------------------

bool SwitchModel::release(unsigned port, unsigned bytes)
{
    if (port >= kPorts)
        return fail("release on " + port_text(port) + " out of range");
    if (outstanding_[port].empty())
        return fail(port_text(port) + ": release of " + std::to_string(bytes) +
                    " bytes with no frame outstanding");

    if (outstanding_[port].front().lost) {
        free_[port] += bytes;
        unsigned left = bytes;
        while (left && !outstanding_[port].empty() && outstanding_[port].front().lost) {
            Outstanding& skipped = outstanding_[port].front();
            unsigned piece = std::min(left, skipped.bytes - skipped.returned);
            skipped.returned += piece;
            left -= piece;
            if (skipped.returned == skipped.bytes)
                outstanding_[port].pop_front();
        }
        if (bytes == 0 || bytes > kSkipPiece)
            return fail(port_text(port) + ": release of " + std::to_string(bytes) +
                        " bytes for skipped frames, pieces are 1 to " + std::to_string(kSkipPiece));
        if (left)
            return fail(port_text(port) + ": release of " + std::to_string(bytes) + " bytes runs " +
                        std::to_string(left) + " bytes past the skipped frames");
        return true;
    }

    Outstanding oldest = outstanding_[port].front();
    outstanding_[port].pop_front();
    free_[port] += oldest.bytes;
    if (bytes != oldest.bytes)
        return fail(port_text(port) + ": release of " + std::to_string(bytes) + " bytes, " +
                    frame_text(oldest.source, oldest.sequence) + " holds " +
                    std::to_string(oldest.bytes));
    return true;
}

// ----------------------------------------------------------------------------
// Descriptor lost
// ----------------------------------------------------------------------------

bool SwitchModel::descriptor_lost(unsigned port)
{
    if (port >= kPorts)
        return fail("descriptor error on " + port_text(port) + " out of range");
    auto& held = outstanding_[port];
    auto found = std::find_if(held.begin(), held.end(), [](const Outstanding& o) { return !o.lost; });
    if (found == held.end())
        return fail(port_text(port) + ": descriptor error with no frame outstanding");
    found->lost = true;

    auto& queue = expected_tx_[port];
    auto sent = std::find_if(queue.begin(), queue.end(), [&](const Expected& e) {
        return e.source == found->source && e.sequence == found->sequence;
    });
    if (sent != queue.end())
        queue.erase(sent);
    return true;
}

// ----------------------------------------------------------------------------
// Realigner abort
// ----------------------------------------------------------------------------

bool SwitchModel::frame_aborted(unsigned source, uint16_t sequence, bool staging_fault)
{
    if (source >= kPorts)
        return fail("abort from " + port_text(source) + " out of range");

    unsigned ports = 0;
    for (unsigned p = 0; p < kPorts; ++p) {
        auto& queue = expected_tx_[p];
        auto found = std::find_if(queue.begin(), queue.end(), [&](const Expected& e) {
            return e.source == source && e.sequence == sequence;
        });
        if (found == queue.end())
            continue;
        queue.erase(found);
        ++counters_[p][ring_abort];
        ++ports;
    }

    if (staging_fault)
        ++counters_[source][rx_ecc];
    if (ports == 0)
        return fail("abort of " + frame_text(source, sequence) +
                    ", which no port is waiting to send");
    return true;
}

// ----------------------------------------------------------------------------
// Transmit
// ----------------------------------------------------------------------------

bool SwitchModel::tx(unsigned port, const Frame& frame, bool tx_er_seen,
                     std::size_t first_error_byte)
{
    if (port >= kPorts)
        return fail("tx on " + port_text(port) + " out of range");

    auto& queue = expected_tx_[port];
    std::string where = port_text(port) + ": tx of " + std::to_string(frame.size()) + " bytes";

    // counters follow what was seen on the wire
    if (tx_er_seen) {
        ++counters_[port][tx_abort];
    } else {
        ++counters_[port][tx_frames];
        counters_[port][tx_bytes] += frame.size();
        if (!fcs_good(frame))
            ++counters_[port][tx_fcs];
    }

    if (queue.empty())
        return fail(where + " with no frame expected");

    if (tx_er_seen) {
        Expected head = std::move(queue.front());
        queue.pop_front();
        std::string name = frame_text(head.source, head.sequence);
        if (frame.size() != head.frame.size())
            return fail(where + " aborted, " + name + " has " +
                        std::to_string(head.frame.size()));
        std::size_t checked = std::min(first_error_byte, frame.size());
        for (std::size_t i = 0; i < checked; ++i)
            if (frame[i] != head.frame[i])
                return fail(where + " aborted, differs from " + name + " at byte " +
                            std::to_string(i) + " before the error");
        return true;
    }

    if (frame == queue.front().frame) {
        queue.pop_front();
        return true;
    }

    // A later match means frames were lost, so report them and resynchronize.
    auto found = std::find_if(queue.begin(), queue.end(),
                              [&](const Expected& e) { return e.frame == frame; });
    if (found != queue.end()) {
        std::string lost;
        for (auto it = queue.begin(); it != found; ++it)
            lost += " " + frame_text(it->source, it->sequence);
        std::string name = frame_text(found->source, found->sequence);
        queue.erase(queue.begin(), found + 1);
        return fail(where + " is " + name + ", missing before it:" + lost);
    }

    const Expected& head = queue.front();
    std::string name = frame_text(head.source, head.sequence);
    std::size_t common = std::min(frame.size(), head.frame.size());
    std::size_t offset = 0;
    while (offset < common && frame[offset] == head.frame[offset])
        ++offset;
    std::string detail = offset < common
        ? " differs at byte " + std::to_string(offset) + " (" + hex(frame[offset], 2) +
          ", expected " + hex(head.frame[offset], 2) + ")"
        : " has length " + std::to_string(head.frame.size());
    queue.pop_front();
    return fail(where + " does not match " + name + ", which" + detail);
}

// ============================================================================
// Counters and state
// ============================================================================

uint64_t SwitchModel::counter(unsigned port, unsigned counter) const
{
    return port < kPorts && counter < kCounters ? counters_[port][counter] : 0;
}

uint64_t SwitchModel::stat(unsigned index) const
{
    return counter(index / kCounters, index % kCounters);
}

unsigned SwitchModel::free_space(unsigned port) const
{
    return port < kPorts ? free_[port] : 0;
}

uint16_t SwitchModel::next_sequence(unsigned port) const
{
    return port < kPorts ? sequence_[port] : 0;
}

std::size_t SwitchModel::pending_commits(unsigned port) const
{
    return port < kPorts ? received_[port].size() : 0;
}

std::size_t SwitchModel::pending_admissions(unsigned port) const
{
    return port < kPorts ? committed_[port].size() : 0;
}

std::size_t SwitchModel::pending_releases(unsigned port) const
{
    return port < kPorts ? outstanding_[port].size() : 0;
}

std::size_t SwitchModel::pending_tx(unsigned port) const
{
    return port < kPorts ? expected_tx_[port].size() : 0;
}

const Frame* SwitchModel::next_tx(unsigned port) const
{
    return port < kPorts && !expected_tx_[port].empty() ? &expected_tx_[port].front().frame : nullptr;
}

unsigned SwitchModel::next_release(unsigned port) const
{
    if (port >= kPorts || outstanding_[port].empty())
        return 0;
    const Outstanding& oldest = outstanding_[port].front();
    return oldest.lost ? std::min(oldest.bytes - oldest.returned, kSkipPiece) : oldest.bytes;
}

bool SwitchModel::finish()
{
    bool clean = true;
    for (unsigned p = 0; p < kPorts; ++p) {
        std::string name = port_text(p) + ": ";
        if (!received_[p].empty())
            clean = fail(name + std::to_string(received_[p].size()) + " good frames never committed");
        if (!committed_[p].empty())
            clean = fail(name + std::to_string(committed_[p].size()) + " frames never admitted");
        if (!expected_tx_[p].empty())
            clean = fail(name + std::to_string(expected_tx_[p].size()) + " frames never sent, first " +
                         frame_text(expected_tx_[p].front().source, expected_tx_[p].front().sequence));
        if (!outstanding_[p].empty())
            clean = fail(name + std::to_string(outstanding_[p].size()) + " frames never released");
        if (outstanding_[p].empty() && free_[p] != kRingBytes)
            clean = fail(name + "free space " + std::to_string(free_[p]) + " with the ring empty");
    }
    return clean;
}

}  // namespace psw
