// ============================================================================
// psw_model_test.cpp  Unit tests of the reference model
// ============================================================================

#include "psw_model.h"

#include <cstdio>
#include <cstring>
#include <string>
#include <vector>

using namespace psw;

// ============================================================================
// Test harness
// ============================================================================

namespace {

std::string first_failure;

void expect(bool condition, const std::string& what)
{
    if (!condition && first_failure.empty())
        first_failure = what;
}

template <typename A, typename B>
void expect_equal(A got, B want, const std::string& what)
{
    if (!(got == want))
        expect(false, what + ": got " + std::to_string(got) + ", expected " + std::to_string(want));
}

std::string hex32(uint32_t value)
{
    char text[16];
    std::snprintf(text, sizeof text, "0x%08x", value);
    return text;
}

// ----------------------------------------------------------------------------
// Independent CRC-32: MSB-first form of polynomial 0x04C11DB7 on bit-reversed
// bytes, so it shares no code or table with the model's reflected form.
// ----------------------------------------------------------------------------

uint32_t reflect(uint32_t value, int bits)
{
    uint32_t result = 0;
    for (int i = 0; i < bits; ++i)
        if (value & (1u << i))
            result |= 1u << (bits - 1 - i);
    return result;
}

uint32_t crc32_msb_first(const uint8_t* data, std::size_t size)
{
    uint32_t state = 0xFFFFFFFFu;
    for (std::size_t i = 0; i < size; ++i) {
        state ^= reflect(data[i], 8) << 24;
        for (int bit = 0; bit < 8; ++bit)
            state = (state & 0x80000000u) ? (state << 1) ^ 0x04C11DB7u : state << 1;
    }
    return reflect(state, 32) ^ 0xFFFFFFFFu;
}

unsigned independent_set(const MacAddress& address)
{
    return crc32_msb_first(address.data(), 6) & 0x1FF;
}

// ----------------------------------------------------------------------------
// Stations and traffic
// ----------------------------------------------------------------------------

MacAddress station(unsigned number)
{
    return mac_from_u64(0x020000000000ull | number);
}

const MacAddress broadcast = {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};

Frame frame_of(const MacAddress& da, const MacAddress& sa, std::size_t length, uint32_t seed = 1)
{
    return build_frame_length(da, sa, 0x0800, length, seed);
}

uint8_t deliver(SwitchModel& model, unsigned port, const Frame& frame)
{
    model.rx_frame(port, frame);
    return model.commit(port, model.next_sequence(port));
}

// Commits a frame and admits it with the grant that the model is expected to
// give, returning that grant from the model's own free space.
uint8_t deliver_admit(SwitchModel& model, unsigned port, const Frame& frame)
{
    uint16_t sequence = model.next_sequence(port);
    uint8_t  mask     = deliver(model, port, frame);
    uint8_t  granted  = 0;
    for (unsigned p = 0; p < kPorts; ++p)
        if ((mask & (1u << p)) && frame.size() + kHeaderBytes + kSlackBytes <= model.free_space(p))
            granted |= uint8_t(1u << p);
    model.admit(port, sequence, mask, granted);
    return granted;
}

// Sends every expected frame and releases its space.
void send_all(SwitchModel& model)
{
    for (unsigned p = 0; p < kPorts; ++p) {
        while (const Frame* frame = model.next_tx(p))
            model.tx(p, Frame(*frame), false);
        while (unsigned bytes = model.next_release(p))
            model.release(p, bytes);
    }
}

// Learns a station on a port by a broadcast from it, then drains.
void place(SwitchModel& model, const MacAddress& address, unsigned port)
{
    deliver_admit(model, port, frame_of(broadcast, address, 64));
    send_all(model);
}

std::vector<MacAddress> same_set(unsigned set, unsigned count)
{
    std::vector<MacAddress> found;
    for (unsigned n = 1; found.size() < count; ++n)
        if (independent_set(station(n)) == set)
            found.push_back(station(n));
    return found;
}

}  // namespace

// ============================================================================
// CRCs, frames and header
// ============================================================================

const uint8_t check_string[] = {'1', '2', '3', '4', '5', '6', '7', '8', '9'};

// CRC-32/ISO-HDLC, the IEEE 802.3 FCS: check value 0xCBF43926 for
// "123456789" (Catalogue of parametrised CRC algorithms, CRC-32/ISO-HDLC).
void test_crc32_check_value()
{
    uint32_t value = crc32_ethernet(check_string, 9);
    expect(value == 0xCBF43926u, "crc32 of 123456789 is " + hex32(value));
    expect(crc32_msb_first(check_string, 9) == 0xCBF43926u, "independent crc32 check value");
}

// CRC-16/CCITT-FALSE (catalogued as CRC-16/IBM-3740): check value 0x29B1
// (Catalogue of parametrised CRC algorithms).
void test_crc16_check_value()
{
    uint16_t value = crc16_ccitt_false(check_string, 9);
    expect(value == 0x29B1, "crc16 of 123456789 is " + hex32(value));
}

void test_crc32_matches_bitwise()
{
    Frame data = build_frame_length(station(7), station(9), 0x88B5, 300, 77);
    for (std::size_t size = 0; size <= data.size(); size += 7)
        expect(crc32_ethernet(data.data(), size) == crc32_msb_first(data.data(), size),
               "table and bitwise CRC-32 differ at size " + std::to_string(size));
}

// IEEE 802.3 clause 3.2.9: the FCS is sent least significant byte first
// (bit 0 first), so a CRC over the frame with its FCS ends in the residue.
// The register before the final XOR (non-inverted form) is 0xDEBB20E3, and
// the CRC value with the final XOR (inverted form) is 0x2144DF1C.
void test_fcs_residue()
{
    for (std::size_t length : {18u, 64u, 65u, 1000u, 1518u, 2000u}) {
        Frame frame = frame_of(station(1), station(2), length, uint32_t(length));
        uint32_t register_value = crc32_update(0xFFFFFFFFu, frame.data(), frame.size());
        uint32_t crc_value      = crc32_ethernet(frame.data(), frame.size());
        std::string at = " at length " + std::to_string(length);
        expect(register_value == 0xDEBB20E3u, "non-inverted residue " + hex32(register_value) + at);
        expect(crc_value == 0x2144DF1Cu, "inverted residue " + hex32(crc_value) + at);
        expect(crc32_msb_first(frame.data(), frame.size()) == 0x2144DF1Cu, "independent residue" + at);

        uint32_t fcs = crc32_msb_first(frame.data(), length - 4);
        for (int i = 0; i < 4; ++i)
            expect(frame[length - 4 + i] == uint8_t(fcs >> (8 * i)), "FCS byte order" + at);
        expect(fcs_good(frame), "fcs_good" + at);

        Frame bad = build_frame_length(station(1), station(2), 0x0800, length, uint32_t(length), Fcs::bad);
        expect(!fcs_good(bad), "bad FCS accepted" + at);
    }
}

// Expected sets from zlib crc32() of the six bytes, masked to bits [8:0],
// and recomputed here with the bitwise MSB-first form.
void test_set_index_vectors()
{
    struct Vector {
        uint64_t address;
        unsigned set;
    };
    const Vector vectors[] = {
        {0xFFFFFFFFFFFFull, 256},
        {0x000000000000ull, 419},
        {0x0180C2000001ull, 143},
        {0x020000000001ull, 62},
        {0x001122334455ull, 151},
        {0x0A1B2C3D4E5Full, 253},
    };
    for (const Vector& vector : vectors) {
        MacAddress address = mac_from_u64(vector.address);
        expect_equal(independent_set(address), vector.set, "independent set of " + mac_text(address));
        expect_equal(set_index(address), vector.set, "set_index of " + mac_text(address));
    }
    for (unsigned n = 0; n < 4096; ++n)
        expect(set_index(station(n * 2654435761u)) == independent_set(station(n * 2654435761u)),
               "set_index differs from the bitwise form");
}

void test_frame_builder_lengths()
{
    for (std::size_t length = 1; length <= 2000; ++length) {
        Frame good = frame_of(station(3), station(4), length, uint32_t(length));
        Frame bad  = build_frame_length(station(3), station(4), 0x0800, length, 5, Fcs::bad);
        expect_equal(good.size(), length, "good frame length");
        expect_equal(bad.size(), length, "bad frame length");
        if (length >= 18) {
            expect(fcs_good(good), "good FCS at " + std::to_string(length));
            expect(!fcs_good(bad), "bad FCS at " + std::to_string(length));
        }
    }
    std::vector<uint8_t> payload(46, 0xA5);
    Frame frame = build_frame(station(3), station(4), 0x86DD, payload);
    expect_equal(frame.size(), 64u, "build_frame length");
    expect(frame[12] == 0x86 && frame[13] == 0xDD, "EtherType bytes");
    expect(frame_da(frame) == station(3) && frame_sa(frame) == station(4), "DA and SA positions");
}

void test_header_round_trip()
{
    InternalHeader header;
    header.mask     = 0xA5;
    header.source   = 6;
    header.length   = 1518;
    header.sequence = 0xBEEF;
    std::array<uint8_t, 8> bytes = encode_header(header);

    const uint8_t layout[6] = {0xA5, 0x06, 0x05, 0xEE, 0xBE, 0xEF};
    expect(std::memcmp(bytes.data(), layout, 6) == 0, "header byte layout");
    uint16_t crc = crc16_ccitt_false(layout, 6);
    expect(bytes[6] == uint8_t(crc >> 8) && bytes[7] == uint8_t(crc), "CRC-16 high byte first");

    InternalHeader decoded;
    expect(decode_header(bytes.data(), decoded), "good header rejected");
    expect(decoded.mask == 0xA5 && decoded.source == 6 && decoded.priority == 0 &&
           decoded.length == 1518 && decoded.sequence == 0xBEEF, "decoded fields");

    for (int bit = 0; bit < 64; ++bit) {
        std::array<uint8_t, 8> flipped = bytes;
        flipped[bit / 8] ^= uint8_t(1u << (bit % 8));
        expect(!decode_header(flipped.data(), decoded), "flip of bit " + std::to_string(bit) + " accepted");
    }
}

// ============================================================================
// Receive checks
// ============================================================================

void test_rx_classification()
{
    MacAddress unicast = station(5);
    expect(classify_rx(frame_of(unicast, station(6), 64), false) == RxStatus::good, "64 bytes");
    expect(classify_rx(frame_of(unicast, station(6), 1518), false) == RxStatus::good, "1518 bytes");
    expect(classify_rx(frame_of(unicast, station(6), 63), false) == RxStatus::runt, "63 bytes");
    expect(classify_rx(frame_of(unicast, station(6), 1519), false) == RxStatus::oversize, "1519 bytes");
    expect(classify_rx(frame_of(unicast, station(6), 1), false) == RxStatus::runt, "1 byte");

    Frame bad = build_frame_length(unicast, station(6), 0x0800, 100, 1, Fcs::bad);
    expect(classify_rx(bad, false) == RxStatus::crc, "bad FCS");
    expect(classify_rx(bad, true) == RxStatus::phy_error, "RX_ER before crc");
    Frame bad_runt = build_frame_length(unicast, station(6), 0x0800, 40, 1, Fcs::bad);
    expect(classify_rx(bad_runt, false) == RxStatus::runt, "runt before crc");

    for (unsigned last = 0; last < 0x20; ++last) {
        MacAddress da = mac_from_u64(0x0180C2000000ull | last);
        RxStatus want = last <= 0x0F ? RxStatus::reserved : RxStatus::good;
        expect(classify_rx(frame_of(da, station(6), 64), false) == want, "reserved range at " + mac_text(da));
    }
    expect(classify_rx(frame_of(mac_from_u64(0x0180C3000001ull), station(6), 64), false) == RxStatus::good,
           "01-80-c3-00-00-01 is not reserved");
}

void test_rx_counters()
{
    SwitchModel model;
    model.rx_frame(2, frame_of(station(1), station(2), 64));
    model.rx_frame(2, build_frame_length(station(1), station(2), 0x0800, 80, 1, Fcs::bad));
    model.rx_frame(2, frame_of(station(1), station(2), 60));
    model.rx_frame(2, frame_of(station(1), station(2), 1600));
    model.rx_frame(2, frame_of(station(1), station(2), 70), true);
    SwitchModel::RxResult lost = model.rx_frame(2, frame_of(station(1), station(2), 90));
    SwitchModel::RxResult recoded = model.rx_frame(2, build_frame_length(station(1), station(2), 0x0800, 80, 1, Fcs::bad));

    expect(model.rx_lost(2, lost.id, RxStatus::overflow), "rx_lost of a good frame");
    expect(model.rx_lost(2, recoded.id, RxStatus::ecc), "rx_lost of a bad frame");
    expect_equal(model.pending_commits(2), 1u, "good frames waiting");
    model.commit(2, 0);

    const uint64_t want[kCounters] = {1, 64, 1, 1, 1, 0, 1, 1, 1, 0, 0, 0, 0, 0, 0, 0};
    for (unsigned c = 0; c < kCounters; ++c)
        expect_equal(model.counter(2, c), want[c], counter_name(c));
    expect_equal(model.stat(2 * 16 + rx_bytes), 64u, "stat index");
    expect(model.errors().empty(), "unexpected model error");
}

// Review R13: PAUSE to 01-80-C2-00-00-01 is discarded at receive and counted.
void test_reserved_pause_discarded()
{
    SwitchModel model;
    std::vector<uint8_t> pause(46, 0);
    pause[0] = 0x00;
    pause[1] = 0x01;
    pause[2] = 0xFF;
    pause[3] = 0xFF;
    Frame frame = build_frame(mac_from_u64(0x0180C2000001ull), station(8), 0x8808, pause);
    expect_equal(frame.size(), 64u, "PAUSE length");

    SwitchModel::RxResult result = model.rx_frame(1, frame);
    expect(result.status == RxStatus::reserved, "PAUSE status");
    expect_equal(model.counter(1, rx_reserved), 1u, "rx_reserved");
    expect_equal(model.counter(1, rx_frames), 0u, "rx_frames");
    expect_equal(model.pending_commits(1), 0u, "PAUSE waits for commit");

    model.commit(1, 0);
    expect(!model.errors().empty(), "commit of the PAUSE frame not flagged");
}

// ============================================================================
// Forwarding and learning
// ============================================================================

void test_flood_and_learn()
{
    SwitchModel model;
    MacAddress a = station(10), b = station(11);

    expect_equal(deliver(model, 1, frame_of(b, a, 64)), 0xFDu, "miss floods");
    expect_equal(deliver(model, 4, frame_of(a, b, 64)), 0x02u, "learned A on port 1");
    expect_equal(deliver(model, 1, frame_of(b, a, 64)), 0x10u, "learned B on port 4");
    expect_equal(deliver(model, 1, frame_of(broadcast, a, 64)), 0xFDu, "broadcast floods");
    expect_equal(deliver(model, 1, frame_of(mac_from_u64(0x01005E000001ull), a, 64)), 0xFDu,
                 "multicast floods");

    TableEntry entry;
    unsigned set = independent_set(a);
    for (unsigned way = 0; way < kWays; ++way)
        if (model.entry(set, way).valid && model.entry(set, way).address == mac_to_u64(a))
            entry = model.entry(set, way);
    expect(entry.valid && entry.port == 1 && !entry.is_static && entry.age == 0, "A's entry");
}

void test_flood_mask_enable_down()
{
    SwitchModel model;
    MacAddress a = station(20), b = station(21);
    place(model, b, 1);

    model.set_port_enable(0x0F);
    model.set_port_down(2, true);
    expect_equal(deliver(model, 0, frame_of(broadcast, a, 64)), 0x0Au, "flood with 0x0f enabled, 2 down");
    expect_equal(deliver(model, 0, frame_of(station(99), a, 64)), 0x0Au, "miss with 0x0f enabled, 2 down");
    expect_equal(deliver(model, 0, frame_of(b, a, 64)), 0x02u, "unicast to enabled port");

    model.set_port_enable(0x0D);
    expect_equal(deliver(model, 0, frame_of(b, a, 64)), 0x00u, "unicast to disabled port");
    expect_equal(model.counter(0, rx_filtered), 1u, "rx_filtered");

    SwitchModel::RxResult ignored = model.rx_frame(6, frame_of(b, a, 64));
    expect(!ignored.accepted && model.pending_commits(6) == 0, "frame on a disabled port accepted");
    SwitchModel::RxResult isolated = model.rx_frame(2, frame_of(b, a, 64));
    expect(!isolated.accepted && model.pending_commits(2) == 0, "frame on an isolated port accepted");
    model.set_port_down(2, false);
    expect_equal(deliver(model, 0, frame_of(broadcast, a, 64)), 0x0Cu, "flood after port 2 up");
}

void test_unicast_to_source_filtered()
{
    SwitchModel model;
    MacAddress a = station(30), b = station(31);
    place(model, b, 3);
    expect_equal(deliver(model, 3, frame_of(b, a, 64)), 0x00u, "unicast back to its source");
    expect_equal(model.counter(3, rx_filtered), 1u, "rx_filtered");
    expect_equal(model.pending_admissions(3), 0u, "filtered frame waits for admission");

    model.admit(3, 1, 0, 0);
    expect(model.errors().empty(), "empty admission of a filtered frame refused");
}

void test_station_move()
{
    SwitchModel model;
    MacAddress a = station(40), m = station(41), fixed = station(42);
    place(model, m, 2);
    expect_equal(deliver(model, 0, frame_of(m, a, 64)), 0x04u, "M on port 2");

    model.age_sweep();
    deliver(model, 5, frame_of(broadcast, m, 64));
    expect_equal(deliver(model, 0, frame_of(m, a, 64)), 0x20u, "M moved to port 5");
    unsigned set = independent_set(m);
    for (unsigned way = 0; way < kWays; ++way) {
        TableEntry entry = model.entry(set, way);
        if (entry.valid && entry.address == mac_to_u64(m))
            expect(entry.port == 5 && entry.age == 0, "moved entry port and age");
    }

    // static entries stay put
    TableEntry pinned;
    pinned.address   = mac_to_u64(fixed);
    pinned.port      = 6;
    pinned.valid     = true;
    pinned.is_static = true;
    model.table_write(table_index(set_index(fixed), 2), pinned.pack());
    deliver(model, 1, frame_of(broadcast, fixed, 64));
    expect_equal(deliver(model, 0, frame_of(fixed, a, 64)), 0x40u, "static entry moved");
}

void test_learning_rules()
{
    SwitchModel model;
    MacAddress group_sa = mac_from_u64(0x030000000001ull), b = station(50);
    deliver(model, 2, frame_of(b, group_sa, 64));
    expect_equal(deliver(model, 4, frame_of(group_sa, b, 64)), 0xEFu, "group SA learned");

    model.set_learning(false);
    MacAddress c = station(51);
    deliver(model, 3, frame_of(b, c, 64));
    expect_equal(deliver(model, 4, frame_of(c, b, 64)), 0xEFu, "learned while disabled");

    model.set_learning(true);
    deliver(model, 3, frame_of(b, c, 64));
    expect_equal(deliver(model, 4, frame_of(c, b, 64)), 0x08u, "learned after enable");
}

void test_ageing()
{
    SwitchModel model;
    MacAddress a = station(60), b = station(61), fixed = station(62);
    place(model, b, 6);

    TableEntry pinned;
    pinned.address   = mac_to_u64(fixed);
    pinned.port      = 1;
    pinned.valid     = true;
    pinned.is_static = true;
    model.table_write(table_index(set_index(fixed), 3), pinned.pack());

    for (int sweep = 0; sweep < 3; ++sweep)
        model.age_sweep();
    expect_equal(deliver(model, 0, frame_of(b, a, 64)), 0x40u, "entry lost after 3 sweeps");
    model.age_sweep();
    expect_equal(deliver(model, 0, frame_of(b, a, 64)), 0xFEu, "entry kept after 4 sweeps");
    expect_equal(deliver(model, 0, frame_of(fixed, a, 64)), 0x02u, "static entry aged");

    // refresh restarts the count
    place(model, b, 6);
    model.age_sweep();
    model.age_sweep();
    model.age_sweep();
    deliver(model, 6, frame_of(broadcast, b, 64));
    model.age_sweep();
    model.age_sweep();
    expect_equal(deliver(model, 0, frame_of(b, a, 64)), 0x40u, "refreshed entry aged out");

    // AGE_TIME 0 stops ageing
    model.set_age_time(0);
    for (int sweep = 0; sweep < 8; ++sweep)
        model.age_sweep();
    model.advance_time_ns(1000000000000ull);
    expect_equal(deliver(model, 0, frame_of(b, a, 64)), 0x40u, "aged with AGE_TIME 0");

    // time-driven sweeps at AGE_TIME / 4
    model.set_age_time(4);
    expect_equal(model.sweep_interval_ns(), 1000000000ull, "sweep interval");
    deliver(model, 6, frame_of(broadcast, b, 64));
    model.advance_time_ns(3999999999ull);
    expect_equal(deliver(model, 0, frame_of(b, a, 64)), 0x40u, "aged out before 4 s");
    model.advance_time_ns(1);
    expect_equal(deliver(model, 0, frame_of(b, a, 64)), 0xFEu, "kept after 4 s");
}

void test_set_conflict_eviction()
{
    SwitchModel model;
    unsigned set = 77;
    std::vector<MacAddress> stations = same_set(set, 7);
    MacAddress sender = station(0xFFFF);
    if (independent_set(sender) == set)
        sender = station(0xFFFE);

    // ways 0..3 filled in order, then aged to 2, 2, 1, 0
    place(model, stations[0], 1);
    place(model, stations[1], 2);
    model.age_sweep();
    place(model, stations[2], 3);
    model.age_sweep();
    place(model, stations[3], 4);
    for (unsigned way = 0; way < kWays; ++way)
        expect(model.entry(set, way).address == mac_to_u64(stations[way]), "fill order in the set");
    expect(model.entry(set, 0).age == 2 && model.entry(set, 1).age == 2 &&
           model.entry(set, 2).age == 1 && model.entry(set, 3).age == 0, "ages before eviction");

    // oldest, lowest way on ties
    place(model, stations[4], 5);
    expect(model.entry(set, 0).address == mac_to_u64(stations[4]), "way 0 not replaced");
    expect_equal(deliver(model, 7, frame_of(stations[0], sender, 64)), 0x7Fu, "evicted station floods");
    expect_equal(deliver(model, 7, frame_of(stations[1], sender, 64)), 0x04u, "way 1 kept");

    place(model, stations[5], 6);
    expect(model.entry(set, 1).address == mac_to_u64(stations[5]), "way 1 not replaced next");

    // all four static: no learn
    for (unsigned way = 0; way < kWays; ++way) {
        TableEntry entry = model.entry(set, way);
        entry.is_static = true;
        model.table_write(table_index(set, way), entry.pack());
    }
    place(model, stations[6], 6);
    for (unsigned way = 0; way < kWays; ++way)
        expect(model.entry(set, way).address != mac_to_u64(stations[6]), "learned into a static set");
    expect(model.errors().empty(), "unexpected model error");
}

void test_host_table_ops()
{
    SwitchModel model;
    TableEntry entry;
    entry.address   = 0x0A1B2C3D4E5Full;
    entry.port      = 5;
    entry.valid     = true;
    entry.is_static = false;
    entry.age       = 2;
    uint64_t word = entry.pack();
    expect(word == (0x0A1B2C3D4E5Full | 5ull << 48 | 1ull << 51 | 2ull << 53), "entry bit layout");

    model.table_write(table_index(100, 1), word);
    expect(model.table_read(table_index(100, 1)) == word, "read back");

    TableEntry pinned = entry;
    pinned.is_static  = true;
    model.table_write(table_index(100, 2), pinned.pack());
    model.table_flush_dynamic();
    expect(!model.entry(100, 1).valid && model.entry(100, 2).valid, "flush of dynamic entries");

    model.table_invalidate(table_index(100, 2));
    expect(!model.entry(100, 2).valid, "invalidate one entry");

    model.table_write(table_index(5, 0), pinned.pack());
    model.table_invalidate_all();
    expect(!model.entry(5, 0).valid, "invalidate all");
}

// ============================================================================
// Admission, release and egress
// ============================================================================

// Fills port 3's ring with ten frames of 1,518 bytes (15,260 of 16,384).
void fill_port3(SwitchModel& model, const MacAddress& destination, const MacAddress& sender)
{
    for (int i = 0; i < 10; ++i)
        deliver_admit(model, 0, frame_of(destination, sender, 1518, uint32_t(i + 1)));
}

// Review R7: with the ring k + r bytes from full for a frame of k bytes with
// its header, the frame is admitted only when r >= 16.
void test_admission_slack()
{
    for (unsigned remainder = 0; remainder <= 16; ++remainder) {
        SwitchModel model;
        MacAddress d = station(70), s = station(71);
        place(model, d, 3);
        fill_port3(model, d, s);
        expect_equal(model.free_space(3), 1124u, "free space after fill");

        unsigned length  = 1124 - kHeaderBytes - remainder;
        uint8_t  want    = remainder >= 16 ? 0x08 : 0x00;
        uint16_t sequence = model.next_sequence(0);
        uint8_t  mask    = deliver(model, 0, frame_of(d, s, length));
        bool     match   = model.admit(0, sequence, mask, want);
        std::string at = " at remainder " + std::to_string(remainder);
        expect(match, "grant" + at + ": " + (model.errors().empty() ? "" : model.errors().back()));
        expect_equal(model.counter(3, egress_drop), remainder >= 16 ? 0u : 1u, "egress_drop" + at);
        expect_equal(model.free_space(3), remainder >= 16 ? remainder : 1124u, "free space" + at);
    }
}

// Review R12: the drop is decided by the space at the admission event. At
// commit the ring is short of space in both orders.
void test_admission_decided_at_admit()
{
    for (int release_first = 0; release_first < 2; ++release_first) {
        SwitchModel model;
        MacAddress d = station(80), s = station(81);
        place(model, d, 3);
        fill_port3(model, d, s);

        uint16_t sequence = model.next_sequence(0);
        uint8_t  mask     = deliver(model, 0, frame_of(d, s, 1200));
        expect_equal(mask, 0x08u, "lookup mask");
        expect_equal(model.free_space(3), 1124u, "free space at commit");

        std::string order = release_first ? "release before admit" : "admit before release";
        if (release_first) {
            model.release(3, 1526);
            expect(model.admit(0, sequence, mask, 0x08), order + " not granted");
            expect_equal(model.counter(3, egress_drop), 0u, "egress_drop, " + order);
        } else {
            expect(model.admit(0, sequence, mask, 0x00), order + " granted");
            expect_equal(model.counter(3, egress_drop), 1u, "egress_drop, " + order);
            model.release(3, 1526);
        }
        expect(model.errors().empty(), "unexpected model error, " + order);

        // a disagreeing RTL is reported
        uint16_t next = model.next_sequence(0);
        deliver(model, 0, frame_of(d, s, 100));
        expect(!model.admit(0, next, 0x08, 0x00), "wrong grant not reported");
    }
}

void test_partial_grant()
{
    SwitchModel model;
    MacAddress d = station(90), s = station(91);
    place(model, d, 3);
    fill_port3(model, d, s);
    send_all(model);
    fill_port3(model, d, s);

    uint16_t sequence = model.next_sequence(0);
    uint8_t  mask     = deliver(model, 0, frame_of(broadcast, s, 1500));
    expect_equal(mask, 0xFEu, "flood mask");
    expect(model.admit(0, sequence, mask, 0xF6), "partial grant");
    expect_equal(model.counter(3, egress_drop), 1u, "egress_drop on the full port");
    for (unsigned p = 1; p < kPorts; ++p)
        if (p != 3)
            expect_equal(model.counter(p, egress_drop), 0u, "egress_drop on a port with space");
    send_all(model);
    expect(model.finish(), "leftovers after send_all");
    expect(model.errors().empty(), "unexpected model error");
}

void test_release_checked()
{
    SwitchModel model;
    MacAddress d = station(100), s = station(101);
    place(model, d, 2);
    deliver_admit(model, 0, frame_of(d, s, 100));
    deliver_admit(model, 0, frame_of(d, s, 200));

    expect(!model.release(2, 208), "release out of order accepted");
    expect(model.release(2, 208), "second release refused");
    expect(!model.release(2, 108), "release with nothing outstanding accepted");
    expect_equal(model.free_space(2), kRingBytes, "free space restored");
}

void test_egress_order()
{
    SwitchModel model;
    MacAddress d = station(110), s = station(111);
    place(model, d, 5);
    Frame first  = frame_of(d, s, 100, 1);
    Frame second = frame_of(d, s, 300, 2);
    Frame third  = frame_of(d, s, 64, 3);
    deliver_admit(model, 1, first);
    deliver_admit(model, 1, second);
    deliver_admit(model, 1, third);
    expect(model.errors().empty(), "admission error");

    expect(model.tx(5, first, false), "first frame refused");
    Frame corrupt = second;
    corrupt[40] ^= 0x10;
    expect(!model.tx(5, corrupt, false), "corrupt frame accepted");
    expect_equal(model.counter(5, tx_fcs), 1u, "tx_fcs on the corrupt frame");
    expect(model.tx(5, third, false), "third frame refused");
    expect(!model.tx(5, first, false), "frame with nothing expected accepted");

    expect_equal(model.counter(5, tx_frames), 4u, "tx_frames");
    expect_equal(model.counter(5, tx_bytes), 564u, "tx_bytes");
}

void test_egress_missing_frame()
{
    SwitchModel model;
    MacAddress d = station(120), s = station(121);
    place(model, d, 4);
    Frame first  = frame_of(d, s, 100, 1);
    Frame second = frame_of(d, s, 120, 2);
    deliver_admit(model, 2, first);
    deliver_admit(model, 2, second);

    expect(!model.tx(4, second, false), "skipped frame not reported");
    expect_equal(model.pending_tx(4), 0u, "queue not resynchronized");
}

void test_tx_abort()
{
    SwitchModel model;
    MacAddress d = station(130), s = station(131);
    place(model, d, 6);
    Frame frame = frame_of(d, s, 500);
    deliver_admit(model, 0, frame);
    deliver_admit(model, 0, frame_of(d, s, 600));

    Frame seen = frame;
    for (std::size_t i = 200; i < seen.size(); ++i)
        seen[i] = uint8_t(~seen[i]);
    expect(model.tx(6, seen, true, 200), "aborted frame refused");
    Frame short_frame = frame_of(d, s, 599);
    expect(!model.tx(6, short_frame, true), "aborted frame of the wrong length accepted");
    expect_equal(model.counter(6, tx_abort), 2u, "tx_abort");
    expect_equal(model.counter(6, tx_frames), 0u, "tx_frames");
}

void test_ring_abort()
{
    SwitchModel model;
    MacAddress s = station(140);
    uint16_t sequence = model.next_sequence(2);
    uint8_t  mask     = deliver(model, 2, frame_of(broadcast, s, 256));
    model.admit(2, sequence, mask, mask);

    expect(model.frame_aborted(2, sequence, true), "abort refused");
    for (unsigned p = 0; p < kPorts; ++p) {
        expect_equal(model.counter(p, ring_abort), p == 2 ? 0u : 1u, "ring_abort");
        expect_equal(model.pending_tx(p), 0u, "aborted frame still expected");
        expect_equal(model.next_release(p), p == 2 ? 0u : 264u, "release of the aborted frame");
    }
    expect_equal(model.counter(2, rx_ecc), 1u, "rx_ecc for a staging fault");
    expect(!model.frame_aborted(2, sequence, false), "second abort accepted");
    send_all(model);
    expect(model.finish(), "leftovers");
}

// Double-bit errors in the descriptors of one frame and of two frames in a
// row, and in the descriptor of an aborted frame. The skipped space comes
// back in pieces that cross frame boundaries.
void test_descriptor_lost()
{
    SwitchModel model;
    MacAddress d = station(145), s = station(146);
    place(model, d, 2);
    std::vector<Frame> frames;
    const unsigned lengths[] = {100, 1400, 1400, 200, 300, 150};
    for (unsigned i = 0; i < 6; ++i) {
        frames.push_back(frame_of(d, s, lengths[i], i + 1));
        deliver_admit(model, 0, frames.back());
    }
    expect(model.frame_aborted(0, 4, false), "abort of the fifth frame refused");

    expect(model.tx(2, frames[0], false), "first frame refused");
    expect(model.release(2, 108), "first release refused");
    expect(model.descriptor_lost(2), "second descriptor");
    expect(model.descriptor_lost(2), "third descriptor");
    expect_equal(model.next_release(2), 1024u, "first piece");
    expect(model.release(2, 1024), "piece of 1,024 refused");
    expect(model.release(2, 1024), "piece across frames refused");
    expect(model.release(2, 768), "last piece refused");
    expect(model.tx(2, frames[3], false), "frame after the skipped ones refused");
    expect(model.release(2, 208), "release of the fourth frame refused");
    expect(model.descriptor_lost(2), "descriptor of the aborted frame");
    expect(model.release(2, 308), "aborted frame's space refused");
    expect(model.release(2, 158), "last release refused");
    expect(model.tx(2, frames[5], false), "last frame refused");
    expect(model.errors().empty(), "model error: " + (model.errors().empty() ? "" : model.errors().front()));
    expect_equal(model.counter(2, tx_frames), 3u, "tx_frames");
    expect_equal(model.counter(2, ring_abort), 1u, "ring_abort");
    expect_equal(model.counter(2, tx_abort), 0u, "tx_abort");
    expect(model.finish(), "leftovers");

    // a piece above 1,024 bytes, or one that runs into a good frame
    SwitchModel other;
    place(other, d, 2);
    deliver_admit(other, 0, frame_of(d, s, 1400, 7));
    deliver_admit(other, 0, frame_of(d, s, 100, 8));
    other.descriptor_lost(2);
    expect(!other.release(2, 1025), "piece of 1,025 bytes accepted");
    expect(!other.release(2, 600), "piece past the skipped frame accepted");
    expect(!other.descriptor_lost(5), "descriptor error with nothing outstanding accepted");
}

void test_sequence_numbers()
{
    SwitchModel model;
    MacAddress s = station(150);
    model.rx_frame(1, frame_of(broadcast, s, 64));
    model.commit(1, 3);
    expect(!model.errors().empty(), "wrong sequence accepted");

    // only port 1 enabled, so every frame is filtered
    model.clear_errors();
    model.fabric_reset();
    model.set_port_enable(0x02);
    for (unsigned n = 0; n < 65537; ++n) {
        model.rx_frame(1, frame_of(station(151), s, 64));
        model.commit(1, uint16_t(n));
        model.admit(1, uint16_t(n), 0, 0);
    }
    expect(model.errors().empty(), "sequence wrap: " + (model.errors().empty() ? "" : model.errors().front()));
    expect_equal(model.next_sequence(1), 1u, "sequence after 65,537 commits");
}

void test_commit_checked()
{
    SwitchModel model;
    MacAddress d = station(170), s = station(171);
    place(model, d, 4);
    model.rx_frame(0, frame_of(d, s, 300));
    expect(model.commit_checked(0, 0, 300, 0x10), "matching commit refused");
    model.rx_frame(0, frame_of(d, s, 300));
    expect(!model.commit_checked(0, 1, 299, 0x10), "wrong length accepted");
    model.rx_frame(0, frame_of(d, s, 300));
    expect(!model.commit_checked(0, 2, 300, 0x11), "wrong mask accepted");
    expect_equal(model.errors().size(), 2u, "commit reports");
}

void test_finish_reports_leftovers()
{
    SwitchModel model;
    MacAddress d = station(160), s = station(161);
    place(model, d, 7);
    expect(model.finish(), "clean model reported");

    model.rx_frame(0, frame_of(d, s, 64));
    deliver(model, 0, frame_of(d, s, 64));
    expect(!model.finish(), "uncommitted and unadmitted frames not reported");
    expect_equal(model.errors().size(), 2u, "leftover reports");
}

// ============================================================================
// Runner
// ============================================================================

struct Test {
    const char* name;
    void (*run)();
};

const Test tests[] = {
    {"crc32_check_value",          test_crc32_check_value},
    {"crc16_check_value",          test_crc16_check_value},
    {"crc32_matches_bitwise",      test_crc32_matches_bitwise},
    {"fcs_residue",                test_fcs_residue},
    {"set_index_vectors",          test_set_index_vectors},
    {"frame_builder_lengths",      test_frame_builder_lengths},
    {"header_round_trip",          test_header_round_trip},
    {"rx_classification",          test_rx_classification},
    {"rx_counters",                test_rx_counters},
    {"reserved_pause_discarded",   test_reserved_pause_discarded},
    {"flood_and_learn",            test_flood_and_learn},
    {"flood_mask_enable_down",     test_flood_mask_enable_down},
    {"unicast_to_source_filtered", test_unicast_to_source_filtered},
    {"station_move",               test_station_move},
    {"learning_rules",             test_learning_rules},
    {"ageing",                     test_ageing},
    {"set_conflict_eviction",      test_set_conflict_eviction},
    {"host_table_ops",             test_host_table_ops},
    {"admission_slack",            test_admission_slack},
    {"admission_decided_at_admit", test_admission_decided_at_admit},
    {"partial_grant",              test_partial_grant},
    {"release_checked",            test_release_checked},
    {"egress_order",               test_egress_order},
    {"egress_missing_frame",       test_egress_missing_frame},
    {"tx_abort",                   test_tx_abort},
    {"ring_abort",                 test_ring_abort},
    {"descriptor_lost",            test_descriptor_lost},
    {"sequence_numbers",           test_sequence_numbers},
    {"commit_checked",             test_commit_checked},
    {"finish_reports_leftovers",   test_finish_reports_leftovers},
};

int main()
{
    int passed = 0, failed = 0;
    for (const Test& test : tests) {
        first_failure.clear();
        test.run();
        if (first_failure.empty()) {
            std::printf("PASS %s\n", test.name);
            ++passed;
        } else {
            std::printf("FAIL %s: %s\n", test.name, first_failure.c_str());
            ++failed;
        }
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
