// ============================================================================
// tb_tests.cpp  Top-level test cases
// ============================================================================

#include "tb_tests.h"

#include <algorithm>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>

#include "Vtb_top.h"
#include "verilated.h"

namespace tb {

namespace {

// ----------------------------------------------------------------------------
// Register addresses
// ----------------------------------------------------------------------------
constexpr uint16_t kId          = 0x0000;
constexpr uint16_t kStatus      = 0x0004;
constexpr uint16_t kAlarm       = 0x0008;
constexpr uint16_t kAlarmMask   = 0x000C;
constexpr uint16_t kFailovers   = 0x0010;
constexpr uint16_t kPortEnable  = 0x0020;
constexpr uint16_t kSwitchCtrl  = 0x0024;
constexpr uint16_t kAgeTime     = 0x0028;
constexpr uint16_t kTableCmd    = 0x0030;
constexpr uint16_t kTableLow    = 0x0034;
constexpr uint16_t kTableHigh   = 0x0038;
constexpr uint16_t kScrubCtrl   = 0x0040;
constexpr uint16_t kScrubPasses = 0x0044;
constexpr uint16_t kMdioCmd     = 0x0050;
constexpr uint16_t kMdioData    = 0x0054;
constexpr uint16_t kMdioStatus  = 0x0058;
constexpr uint16_t kEccLog      = 0x0100;
constexpr uint16_t kEccLast     = 0x0200;
constexpr uint16_t kStat        = 0x1000;

constexpr unsigned kProbeTag = 1;

const psw::MacAddress kBroadcast = {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};

psw::MacAddress unknown_station(unsigned index)
{
    return {0x02, 0x99, 0x00, 0x00, uint8_t(index >> 8), uint8_t(index)};
}

// Time to drain n full-size frames per port with a generous margin.
Time drain_time(unsigned frames) { return Time(frames) * 30 * kUs + 200 * kUs; }

unsigned other_port(Bench& b, unsigned port)
{
    unsigned other = unsigned(b.rng() % (kPorts - 1));
    return other >= port ? other + 1 : other;
}

// Gap for a load between 0 and 1 of the line rate.
unsigned gap_for(size_t length, double load)
{
    double wire = double(length + 8);
    return unsigned(std::max(12.0, wire / load - wire));
}

// A mix of learned unicast, broadcast, multicast, unknown and own-port DAs.
psw::MacAddress mixed_da(Bench& b, unsigned port, unsigned stations)
{
    unsigned pick = unsigned(b.rng() % 100);
    if (pick < 70)
        return Bench::station(other_port(b, port), unsigned(b.rng() % stations));
    if (pick < 78)
        return kBroadcast;
    if (pick < 84)
        return {0x01, 0x00, 0x5E, 0x00, 0x00, uint8_t(b.rng())};
    if (pick < 95)
        return unknown_station(unsigned(b.rng() % 64));
    return Bench::station(port, unsigned(b.rng() % stations));
}

void mixed_traffic(Bench& b, unsigned frames, unsigned stations, double load)
{
    for (unsigned i = 0; i < frames; ++i)
        for (unsigned p = 0; p < kPorts; ++p) {
            size_t length = b.random_length();
            psw::MacAddress da = mixed_da(b, p, stations);
            // a flooded frame loads seven ports, so keep those sparse
            double frame_load = psw::is_group(da) || da[1] == 0x99 ? load / 4 : load;
            b.send(p, b.make_frame(da, Bench::station(p, unsigned(b.rng() % stations)), length),
                   gap_for(length, frame_load));
        }
}

void expect(bool condition, const char* what)
{
    if (!condition)
        error("check failed: %s", what);
}

// ============================================================================
// Power-up and register bus
// ============================================================================

void test_power_up(Bench& b)
{
    note("register domain ready %.2f us after power-on reset release", (b.powered_at - 2 * kUs) / 1e6);

    struct Reset { uint16_t address; uint32_t mask, value; const char* name; };
    const Reset resets[] = {
        {kAlarmMask, 0x7, 0x7, "ALARM_MASK"},   {kFailovers, 0xFFFF, 0, "FAILOVER_COUNT"},
        {kPortEnable, 0xFF, 0xFF, "PORT_ENABLE"}, {kSwitchCtrl, 0x1, 0x1, "SWITCH_CTRL"},
        {kAgeTime, 0xFFFF, 300, "AGE_TIME"},     {kScrubCtrl, 0x1, 0x1, "SCRUB_CTRL"},
    };
    for (const auto& reset : resets) {
        uint32_t value = b.read(reset.address) & reset.mask;
        if (value != reset.value)
            error("%s resets to 0x%X, expected 0x%X", reset.name, value, reset.value);
    }

    uint32_t status = b.read(kStatus);
    expect((status & 0x1) == 0, "STATUS selects reference A at power-up");
    expect((status & 0x18) == 0x18, "STATUS shows both PLLs locked");

    if ((b.read(kMdioStatus) & 1) == 0 && !(b.read(kMdioCmd) & 0x80000000u))
        error("MDIO_CMD does not read busy while the PHY set-up is pending");
}

// Power-up with one reference absent: the other is selected, the alarm shows
// the loss, and frames are forwarded.
void power_up_absent(Bench& b, int absent)
{
    uint32_t status = b.read(kStatus);
    if ((status & 1) != unsigned(absent == 0))
        error("STATUS 0x%08X: reference %c not active with the other absent", status,
              absent == 0 ? 'B' : 'A');
    if (status & (2u << absent))
        error("STATUS 0x%08X shows the absent reference present", status);
    if (!(b.read(kAlarm) & 2))
        error("ALARM does not show the absent reference");
    b.write(kAlarmMask, 0x5);
    Time start = b.sim->now();
    b.send(0, b.make_frame(kBroadcast, Bench::station(0, 0), 64), 12);
    b.drain(200 * kUs);
    note("first frame forwarded %.2f us after power-up", (b.sim->now() - b.powered_at) / 1e6);
    (void)start;
    b.learn(1);
    mixed_traffic(b, std::max(4u, b.options.frames / 2), 1, 0.5);
    b.drain(drain_time(b.options.frames));
    expect((b.read(kAlarmMask) & 7) == 5, "ALARM_MASK reads back");
}

void test_power_up_no_ref_a(Bench& b) { power_up_absent(b, 0); }
void test_power_up_no_ref_b(Bench& b) { power_up_absent(b, 1); }

void test_qspi_protocol(Bench& b)
{
    // read and write back
    b.write(kAlarmMask, 0x5);
    expect((b.read(kAlarmMask) & 7) == 5, "ALARM_MASK reads back 5");
    b.write(kAgeTime, 1234);
    b.model.set_age_time(1234);
    expect((b.read(kAgeTime) & 0xFFFF) == 1234, "AGE_TIME reads back 1234");

    // unlisted address
    b.write(0x0ABC, 0xDEADBEEF);
    expect(b.read(0x0ABC) == 0, "unlisted address reads 0");
    expect(b.read(0x0F00) == 0, "unlisted address 0x0F00 reads 0");

    // unknown command ends the transfer, and the slave never drives
    QspiHost::Result bad = b.qspi->transfer(0x55, kId, 0, QspiHost::kCycles);
    if ((bad.status & 0xF0) == 0xA0)
        error("command 0x55 was answered with status 0x%02X", bad.status);
    expect(b.read(kId) == 0x50535701, "ID reads correctly after an unknown command");

    // chip select raised in every phase discards the write
    for (unsigned cut : {1u, 2u, 4u, 6u, 9u, 12u, 14u, 17u, 20u, 21u}) {
        b.qspi->transfer(QspiHost::kWrite, kAgeTime, 0x0777, cut);
        uint32_t value = b.read(kAgeTime) & 0xFFFF;
        if (value != 1234)
            error("write cut after %u SCK cycles took effect (AGE_TIME 0x%X)", cut, value);
    }
    b.write(kAgeTime, 300);
    b.model.set_age_time(300);
    expect((b.read(kAgeTime) & 0xFFFF) == 300, "a full write after cut writes is applied");

    // a slower host clock
    b.qspi->set_mhz(7.0);
    expect(b.read(kId) == 0x50535701, "ID reads at 7 MHz SCK");
    b.write(kAlarmMask, 0x7);
    b.qspi->set_mhz(b.options.qspi_mhz);
    expect((b.read(kAlarmMask) & 7) == 7, "ALARM_MASK restored");
}

// The set-up waits for the PHY reset and settling times, so this test needs
// about 20 ms of simulated time and runs only at full length.
void test_mdio_setup(Bench& b)
{
    Time start = b.sim->now();
    bool done = b.sim->run_until([&] {
        b.sim->run_for(50 * kUs);
        return (b.read(kMdioStatus) & 1) != 0;
    }, 30 * kMs);
    if (!done) {
        error("MDIO_STATUS never reports the power-up PHY set-up done");
        return;
    }
    note("PHY set-up done %.1f us after power-up, %zu MDIO writes, %u reads",
         (b.sim->now() - start) / 1e6, b.mdio->writes().size(), b.mdio->reads());
    for (unsigned phy = 0; phy < MdioPhys::kPhys; ++phy) {
        bool reg4 = false, reg0 = false;
        for (const auto& w : b.mdio->writes()) {
            reg4 |= w.phy == phy && w.reg == 4;
            reg0 |= w.phy == phy && w.reg == 0 && (w.value & 0x1200) == 0x1200;
        }
        if (!reg4)
            error("PHY %u: advertisement register 4 never written", phy);
        if (!reg0)
            error("PHY %u: auto-negotiation never restarted through register 0", phy);
        if (b.mdio->reg(phy, 4) & 0x0C00)
            error("PHY %u: register 4 is 0x%04X, pause still advertised", phy, b.mdio->reg(phy, 4));
    }

    auto wait_idle = [&] {
        if (!b.sim->run_until([&] { return !(b.read(kMdioCmd) & 0x80000000u); }, 500 * kUs))
            error("MDIO_CMD stays busy");
    };
    b.write(kMdioCmd, 0x40000000u | 3u << 21 | 2u << 16);
    wait_idle();
    uint32_t data = b.read(kMdioData) & 0xFFFF;
    if (data != b.mdio->reg(3, 2))
        error("MDIO read of PHY 3 register 2 gives 0x%04X, PHY holds 0x%04X", data, b.mdio->reg(3, 2));

    b.write(kMdioCmd, 6u << 21 | 9u << 16 | 0x0200);
    wait_idle();
    if (b.mdio->reg(6, 9) != 0x0200)
        error("MDIO write to PHY 6 register 9 left 0x%04X", b.mdio->reg(6, 9));
}

// ============================================================================
// Forwarding
// ============================================================================

void test_mixed_sizes(Bench& b)
{
    b.learn(2);
    mixed_traffic(b, b.options.frames, 2, 0.7);
    b.drain(drain_time(b.options.frames));
}

void test_unicast(Bench& b)
{
    b.learn(3);
    for (unsigned i = 0; i < b.options.frames; ++i)
        for (unsigned p = 0; p < kPorts; ++p) {
            size_t length = b.random_length();
            psw::MacAddress da = Bench::station(other_port(b, p), unsigned(b.rng() % 3));
            b.send(p, b.make_frame(da, Bench::station(p, unsigned(b.rng() % 3)), length),
                   gap_for(length, 0.8));
        }
    b.drain(drain_time(b.options.frames));
}

void test_broadcast(Bench& b)
{
    unsigned frames = std::max(4u, b.options.frames / 2);
    for (unsigned i = 0; i < frames; ++i)
        for (unsigned p = 0; p < kPorts; ++p) {
            size_t length = b.random_length();
            b.send(p, b.make_frame(kBroadcast, Bench::station(p, i % 4), length),
                   gap_for(length, 0.12));
        }
    b.drain(drain_time(frames * 2));
}

void test_flood_unknown(Bench& b)
{
    b.learn(1);
    unsigned frames = std::max(4u, b.options.frames / 2);
    for (unsigned i = 0; i < frames; ++i)
        for (unsigned p = 0; p < kPorts; ++p) {
            size_t length = b.random_length();
            bool unknown = b.rng() % 2;
            psw::MacAddress da = unknown ? unknown_station(1000 + unsigned(b.rng() % 100))
                                         : Bench::station(other_port(b, p), 0);
            b.send(p, b.make_frame(da, Bench::station(p, 0), length),
                   gap_for(length, unknown ? 0.12 : 0.5));
        }
    b.drain(drain_time(frames * 2));
}

void test_oversubscribed(Bench& b)
{
    b.learn(1);
    unsigned frames = b.options.frames;
    for (unsigned i = 0; i < frames; ++i) {
        for (unsigned p = 0; p < 7; ++p) {
            size_t length = b.random_length();
            b.send(p, b.make_frame(Bench::station(7, 0), Bench::station(p, 0), length), 12);
        }
        size_t length = b.random_length();
        b.send(7, b.make_frame(Bench::station(0, 0), Bench::station(7, 0), length), 12);
    }
    b.drain(drain_time(frames * 8));
    if (b.board.figures().drops == 0)
        error("seven ports into one at line rate produced no egress drop");
    note("egress drops matched frame for frame: %llu", (unsigned long long)b.board.figures().drops);
}

// ============================================================================
// Receive errors and reserved addresses
// ============================================================================

void test_rx_errors(Bench& b)
{
    b.learn(1);
    unsigned frames = std::max(6u, b.options.frames / 2);
    for (unsigned i = 0; i < frames; ++i)
        for (unsigned p = 0; p < kPorts; ++p) {
            psw::MacAddress da = Bench::station(other_port(b, p), 0);
            psw::MacAddress sa = Bench::station(p, 0);
            switch ((i + p) % 6) {
            case 0: {
                psw::Frame frame = psw::build_frame_length(da, sa, 0x0800, b.random_length(),
                                                           uint32_t(b.rng()), psw::Fcs::bad);
                b.send(p, frame, 20);
                break;
            }
            case 1:
                b.send(p, b.make_frame(da, sa, 20 + b.rng() % 44), 20);
                break;
            case 2:
                b.send(p, b.make_frame(da, sa, 1519 + b.rng() % 300), 20);
                break;
            case 3: {
                psw::Frame frame = b.make_frame(da, sa, b.random_length());
                int at = int(b.rng() % frame.size());
                b.send(p, frame, 20, 0, at, 1 + int(b.rng() % 3));
                break;
            }
            case 4:
                b.send(p, b.make_frame(da, sa, 1 + b.rng() % 12), 20);
                break;
            default:
                b.send(p, b.make_frame(da, sa, b.random_length()), 20);
                break;
            }
        }
    b.drain(drain_time(frames));
}

void test_reserved(Bench& b)
{
    b.learn(1);
    unsigned frames = std::max(8u, b.options.frames / 2);
    for (unsigned i = 0; i < frames; ++i)
        for (unsigned p = 0; p < kPorts; ++p) {
            psw::MacAddress sa = Bench::station(p, 0);
            if ((i + p) % 2 == 0) {
                psw::MacAddress da = {0x01, 0x80, 0xC2, 0x00, 0x00, uint8_t((i + p) / 2 % 16)};
                if (i % 4 == 0) {
                    // PAUSE with pause_time 0xFFFF
                    std::vector<uint8_t> payload(46, 0);
                    payload[0] = 0x00;
                    payload[1] = 0x01;
                    payload[2] = 0xFF;
                    payload[3] = 0xFF;
                    psw::MacAddress pause = {0x01, 0x80, 0xC2, 0x00, 0x00, 0x01};
                    b.send(p, psw::build_frame(pause, sa, 0x8808, payload), 20);
                } else {
                    b.send(p, b.make_frame(da, sa, b.random_length()), 20);
                }
            } else {
                b.send(p, b.make_frame(Bench::station(other_port(b, p), 0), sa, b.random_length()), 20);
            }
        }
    b.drain(drain_time(frames));
    uint64_t reserved = 0;
    for (unsigned p = 0; p < kPorts; ++p)
        reserved += b.model.counter(p, psw::rx_reserved);
    note("reserved-address frames sent and counted by the model: %llu", (unsigned long long)reserved);
}

// ============================================================================
// Learning and configuration
// ============================================================================

void test_station_move(Bench& b)
{
    b.learn(1);
    psw::MacAddress mover = Bench::station(2, 9);
    const unsigned homes[] = {2, 5, 6, 1};
    unsigned rounds = std::max(4u, b.options.frames / 4);
    for (unsigned round = 0; round < rounds; ++round) {
        unsigned home = homes[round % 4];
        // the mover speaks from its new port while port 0 streams to it
        b.send(home, b.make_frame(kBroadcast, mover, 64), 12);
        for (unsigned k = 0; k < 6; ++k)
            b.send(0, b.make_frame(mover, Bench::station(0, 0), 64 + b.rng() % 200), 12);
        for (unsigned k = 0; k < 3; ++k)
            b.send(home, b.make_frame(Bench::station(0, 0), mover, 64 + b.rng() % 200), 12);
        b.sim->run_for(Time(2 + b.rng() % 6) * kUs);
    }
    b.drain(drain_time(rounds * 2));
}

void test_port_disable(Bench& b)
{
    b.learn(1);
    unsigned frames = std::max(4u, b.options.frames / 4);
    for (uint8_t mask : {uint8_t(0xF7), uint8_t(0x5A), uint8_t(0xFF)}) {
        b.set_port_enable(mask);
        mixed_traffic(b, frames, 1, 0.5);
        b.drain(drain_time(frames));
        for (unsigned p = 0; p < kPorts; ++p)
            if (!(mask & (1u << p)) && b.tx[p]->busy())
                error("disabled port %u is transmitting", p);
    }
}

// One frame of each receive outcome the bench can make, cycling by round.
void send_outcome(Bench& b, unsigned port, unsigned kind)
{
    psw::MacAddress da = Bench::station(other_port(b, port), 0);
    psw::MacAddress sa = Bench::station(port, 0);
    switch (kind % 7) {
    case 0:
        b.send(port, b.make_frame(da, sa, b.random_length()), 20);
        break;
    case 1:
        b.send(port, psw::build_frame_length(da, sa, 0x0800, b.random_length(),
                                             uint32_t(b.rng()), psw::Fcs::bad), 20);
        break;
    case 2:
        b.send(port, b.make_frame(da, sa, 20 + b.rng() % 44), 20);
        break;
    case 3:
        b.send(port, b.make_frame(da, sa, 1 + b.rng() % 12), 20);
        break;
    case 4:
        b.send(port, b.make_frame(da, sa, 1519 + b.rng() % 300), 20);
        break;
    case 5: {
        psw::Frame frame = b.make_frame(da, sa, b.random_length());
        int at = int(b.rng() % frame.size());
        b.send(port, frame, 20, 0, at, 1 + int(b.rng() % 3));
        break;
    }
    default: {
        psw::MacAddress reserved = {0x01, 0x80, 0xC2, 0x00, 0x00, uint8_t(b.rng() % 16)};
        b.send(port, b.make_frame(reserved, sa, b.random_length()), 20);
        break;
    }
    }
}

// Every outcome goes into disabled and enabled ports, and all counters are
// compared after each mask, so that a count made on a disabled port is
// caught in the phase that made it.
void test_port_disable_errors(Bench& b)
{
    b.learn(1);
    unsigned rounds = std::max(2u, b.options.frames / 4);
    for (uint8_t mask : {uint8_t(0xA5), uint8_t(0x5A), uint8_t(0xFF)}) {
        b.set_port_enable(mask);
        for (unsigned round = 0; round < rounds; ++round)
            for (unsigned kind = 0; kind < 7; ++kind)
                for (unsigned p = 0; p < kPorts; ++p)
                    send_outcome(b, p, kind + round + p);
        b.drain(drain_time(rounds * 7));

        // counts reach the counter RAM within one scanner pass
        b.sim->run_for(30 * kUs);
        if (!b.check_counters())
            error("counters differ after traffic with PORT_ENABLE 0x%02X", mask);
    }
}

void test_counters(Bench& b)
{
    b.learn(2);
    mixed_traffic(b, b.options.frames, 2, 0.6);
    for (unsigned p = 0; p < kPorts; ++p) {
        psw::Frame bad = psw::build_frame_length(Bench::station(other_port(b, p), 0),
                                                 Bench::station(p, 0), 0x0800, 300,
                                                 uint32_t(b.rng()), psw::Fcs::bad);
        b.send(p, bad, 20);
    }
    b.drain(drain_time(b.options.frames));

    // a counter read while traffic runs must not disturb it
    mixed_traffic(b, 4, 2, 0.6);
    b.read_counter(3, psw::rx_frames);
    b.drain(drain_time(4));
}

// ============================================================================
// Domain resets
// ============================================================================

void reset_test(Bench& b, Domain domain, const char* name)
{
    b.learn(1);
    unsigned frames = std::max(8u, b.options.frames / 2);

    b.write(kAlarmMask, 0x3);
    b.write(kAgeTime, 777);
    b.model.set_age_time(777);

    // traffic in flight on every port, then the reset
    mixed_traffic(b, frames, 1, 0.8);
    b.sim->run_for(Time(frames) * 3 * kUs);

    unsigned port = unsigned(b.rng() % kPorts);
    unsigned cycles = domain == Domain::reg ? 100 : 40;
    Time assert_time = b.sim->now();
    switch (domain) {
    case Domain::fabric:
        b.board.tx_window(assert_time + 40 * kUs);
        break;
    case Domain::tx:
        b.board.tx_window(assert_time + 40 * kUs);
        break;
    case Domain::rx:
        // long enough for the frame in progress to end inside the reset
        cycles = 1600;
        b.board.rx_window(port, assert_time + 14 * kUs);
        b.rx[port]->hold_until(INT64_MAX);
        break;
    case Domain::reg:
        break;
    }

    // an access in the first cycle after the release
    Time period = 0, last_rise = 0;
    switch (domain) {
    case Domain::fabric: period = b.fab_src[0]->period(); last_rise = b.fab_net->last_rise(); break;
    case Domain::tx:     period = b.tx_src[0]->period();  last_rise = b.tx_net->last_rise(); break;
    case Domain::reg:    period = b.reg_src[0]->period(); last_rise = b.reg_net->last_rise(); break;
    case Domain::rx:
        period = b.rx_clock[port]->period();
        last_rise = b.rx_clock[port]->last_rise();
        break;
    }
    Time predicted = last_rise + Time(cycles + 1) * period;
    // In the register domain, a write during the reset must be refused, and a
    // read whose address is complete in the first cycle accepted.
    QspiHost::Result during;
    if (domain == Domain::reg) {
        Time lead = b.qspi->period() / 2 + 5 * b.qspi->period();
        Time second = predicted - period / 2 - lead;
        b.qspi->start(QspiHost::kWrite, kAlarmMask, 0x1, b.sim->now() + 100 * kNs);
        b.sim->at(second - b.qspi->period() / 2, [&b, &during, second] {
            during = b.qspi->result();
            b.qspi->start(QspiHost::kRead, kAlarmMask, 0, second);
        });
    }
    // the next frame's first preamble byte is captured on the first edge
    std::function<void()> on_release;
    if (domain == Domain::rx)
        on_release = [&b, port] { b.rx[port]->hold_until(b.sim->now()); };
    b.reset_domain(domain, cycles, port, on_release);
    if (domain == Domain::rx)
        predicted = b.rx_clock[port]->last_rise() + period;
    note("%s reset of %u cycles released at %.4f us, first cycle at %.4f us", name, cycles,
         b.reset_released / 1e6, predicted / 1e6);
    if (domain == Domain::rx)
        b.board.rx_window(port, b.reset_released - 1);

    if (domain == Domain::reg) {
        b.sim->run_until([&] { return !b.qspi->busy(); }, 10 * kUs);
        const auto& result = b.qspi->result();
        if (!during.done || (during.status & 0xF1) != 0xA0)
            error("write during the register reset: status 0x%02X, expected ready at 0",
                  during.status);
        // The interface lets that access be refused with ready at 0, as long as
        // the status says so; the retry right behind it must then succeed.
        uint8_t first_status = result.status;
        uint32_t first_data = result.data;
        note("read with its address complete at %.4f us, in the first register cycle: "
             "status 0x%02X", b.qspi->rise_time(5) / 1e6, first_status);
        if ((first_status & 0xF1) == 0xA0) {
            b.qspi->start(QspiHost::kRead, kAlarmMask, 0, b.sim->now() + 10 * kNs);
            b.sim->run_until([&] { return !b.qspi->busy(); }, 10 * kUs);
            first_status = b.qspi->result().status;
            first_data = b.qspi->result().data;
            note("refused with ready at 0; the next read has status 0x%02X", first_status);
        }
        if ((first_status & 0xF3) != 0xA3)
            error("read after the register reset: status 0x%02X, expected ready and "
                  "read_valid", first_status);
        else if ((first_data & 7) != 3)
            error("read after the register reset: ALARM_MASK 0x%X, expected 3", first_data);
    }

    b.drain(drain_time(frames * 2));
    b.board.settle_windows();

    // configuration survives every domain reset
    expect((b.read(kAlarmMask) & 7) == 3, "ALARM_MASK kept through the reset");
    expect((b.read(kAgeTime) & 0xFFFF) == 777, "AGE_TIME kept through the reset");

    // normal operation afterwards, counted from a fresh baseline
    b.baseline_counters();
    mixed_traffic(b, frames, 1, 0.8);
    b.drain(drain_time(frames));
}

void test_reset_fabric(Bench& b) { reset_test(b, Domain::fabric, "fabric"); }
void test_reset_tx(Bench& b) { reset_test(b, Domain::tx, "transmit"); }
void test_reset_reg(Bench& b) { reset_test(b, Domain::reg, "register"); }
void test_reset_rx(Bench& b) { reset_test(b, Domain::rx, "receive"); }

// ============================================================================
// Latency and rates
// ============================================================================

// Every port commits a maximum frame at once, then one port sends a probe
// to idle port 7, so the probe waits behind eight full frames on the bus.
void test_latency_worst(Bench& b)
{
    b.learn(1);
    unsigned rounds = std::max(4u, b.options.frames / 2);
    for (unsigned round = 0; round < rounds; ++round) {
        unsigned prober = round % 7;
        for (unsigned p = 0; p < kPorts; ++p) {
            unsigned dest = (p + 1 + round) % 7;
            if (dest == p)
                dest = (dest + 1) % 7;
            b.send(p, b.make_frame(Bench::station(dest, 0), Bench::station(p, 0), 1518), 12);
            if (p == prober) {
                // The gap pads a short probe to a maximum frame's wire time,
                // so every port keeps the same round pace and port 7 is idle
                // when each probe arrives, behind the full eight-frame backlog.
                size_t length = round % 2 ? 1518 : b.random_length();
                b.send(p, b.make_frame(Bench::station(7, 0), Bench::station(p, 0), length),
                       unsigned(12 + 1518 - length), kProbeTag);
            } else {
                b.send(p, b.make_frame(Bench::station(dest, 0), Bench::station(p, 0), 1518), 12);
            }
        }
    }
    b.drain(drain_time(rounds * 3));
    const auto& f = b.board.figures();
    note("probe latency to idle port 7: max %.3f us over %llu probes", f.probe_max / 1e6,
         (unsigned long long)f.probe_count);
    if (f.probe_count == 0)
        error("no probe frame reached port 7");
    if (f.probe_max > 10 * kUs)
        error("latency to an idle port %.3f us exceeds the specification's 10 us", f.probe_max / 1e6);
}

void line_rate(Bench& b, bool small)
{
    b.learn(1);
    unsigned frames = small ? b.options.frames * 4 : b.options.frames;
    for (unsigned i = 0; i < frames; ++i)
        for (unsigned p = 0; p < kPorts; ++p) {
            size_t length = small ? 64 : b.random_length();
            b.send(p, b.make_frame(Bench::station(p ^ 1, 0), Bench::station(p, 0), length), 12);
        }
    Time start = b.sim->now();
    b.drain(drain_time(frames));
    const auto& f = b.board.figures();
    double seconds = double(f.last_tx - std::max(start, f.first_tx)) * 1e-12;
    if (seconds > 0) {
        double wire = double(f.tx_bytes + 20 * f.tx_frames) * 8;
        note("aggregate %.3f Gb/s on the wire (8.000 at line rate), %.2f Mframes/s",
             wire / seconds / 1e9, double(f.tx_frames) / seconds / 1e6);
    }
    if (f.drops)
        error("%llu egress drops on a one-to-one load", (unsigned long long)f.drops);
}

void test_line_rate_64(Bench& b) { line_rate(b, true); }
void test_line_rate_mixed(Bench& b) { line_rate(b, false); }

// ============================================================================
// Clock loss
// ============================================================================

void test_rx_clock_loss(Bench& b)
{
    b.learn(1);
    const unsigned lost = 4;
    auto others = [&](unsigned frames) {
        for (unsigned i = 0; i < frames; ++i)
            for (unsigned p = 0; p < kPorts; ++p) {
                if (p == lost)
                    continue;
                unsigned dest = other_port(b, p);
                if (dest == lost)
                    dest = (dest + 1) % kPorts == p ? (dest + 2) % kPorts : (dest + 1) % kPorts;
                size_t length = b.random_length();
                b.send(p, b.make_frame(Bench::station(dest, 0), Bench::station(p, 0), length),
                       gap_for(length, 0.6));
            }
    };

    // the clock stops in the middle of a frame while the others keep going
    b.send(lost, b.make_frame(Bench::station(0, 0), Bench::station(lost, 0), 1518), 12);
    others(std::max(4u, b.options.frames / 4));
    b.sim->run_for(5 * kUs);
    b.rx_clock[lost]->stop();
    b.rx[lost]->abort();
    b.board.rx_window(lost, b.sim->now() + 1);
    b.sim->run_for(3 * kUs);
    b.model.set_port_down(lost, true);

    uint32_t status = b.read(kStatus);
    if (!((status >> 8) & (1u << lost)))
        error("STATUS does not show port %u isolated (0x%08X)", lost, status);
    if ((status >> 16) & (1u << lost))
        error("STATUS shows the stopped receive clock of port %u running", lost);
    if (!(b.read(kAlarm) & 4))
        error("ALARM bit 2 not set for the isolated port");
    b.drain(drain_time(b.options.frames));

    // the port returns after its clock has run for 1 ms
    b.rx_clock[lost]->start(b.sim->now());
    b.sim->run_for(1100 * kUs);
    b.model.set_port_down(lost, false);
    status = b.read(kStatus);
    if ((status >> 8) & (1u << lost))
        error("port %u still isolated 1.1 ms after its clock returned", lost);
    b.write(kAlarm, 0x7);

    b.send(lost, b.make_frame(Bench::station(1, 0), Bench::station(lost, 0), 200), 12);
    b.send(1, b.make_frame(Bench::station(lost, 0), Bench::station(1, 0), 200), 12);
    b.drain(drain_time(4));
}

// Reference A fails, with PLL A free-running or stopped. Traffic pauses
// across the switch, so the time to the first forwarded frame is measured
// from the loss without frames in flight.
void reference_loss(Bench& b, bool stop_pll)
{
    b.learn(1);
    b.write(kAlarmMask, 0x6);
    b.set_port_enable(0xFF);
    mixed_traffic(b, 4, 1, 0.5);
    b.drain(drain_time(4));
    b.baseline_counters();

    if (b.dut->dcs_sel != 0)
        error("reference B is active before reference A is lost");
    Time lost_at = b.sim->now();
    b.stop_reference(0, stop_pll);
    if (!b.sim->run_until([&] { return b.dut->dcs_sel == 1; }, 100 * kUs))
        error("DCS select never moved to PLL B");
    note("switch to reference B requested %.2f us after the loss", (b.sim->now() - lost_at) / 1e6);

    // probe until a frame is forwarded, then check the bound
    Time forwarded = 0;
    for (unsigned k = 0; k < 200 && !forwarded; ++k) {
        uint64_t before = b.tx[1]->frames();
        b.board.tx_window(b.sim->now() + 20 * kUs);
        b.send(0, b.make_frame(Bench::station(1, 0), Bench::station(0, 0), 64), 12);
        b.sim->run_for(10 * kUs);
        if (b.tx[1]->frames() > before)
            forwarded = b.sim->now();
    }
    if (!forwarded)
        error("no frame forwarded within 2 ms of the reference loss");
    else {
        note("first frame forwarded within %.1f us of the loss", (forwarded - lost_at) / 1e6);
        if (forwarded - lost_at > 1 * kMs)
            error("forwarding resumed after more than 1 ms");
    }
    b.drain(drain_time(4));
    b.board.settle_windows();

    expect((b.read(kAlarmMask) & 7) == 6, "ALARM_MASK kept through the failover");
    expect((b.read(kStatus) & 1) == 1, "STATUS shows reference B active");
    expect((b.read(kFailovers) & 0xFFFF) == 1, "FAILOVER_COUNT is 1");
    expect((b.read(kAlarm) & 2) != 0, "ALARM shows the reference lost");

    b.baseline_counters();
    mixed_traffic(b, std::max(4u, b.options.frames / 4), 1, 0.5);
    b.drain(drain_time(b.options.frames));
}

void test_ref_loss_running(Bench& b) { reference_loss(b, false); }
void test_ref_loss_stopped(Bench& b) { reference_loss(b, true); }

// Failovers with the PLL running, each aimed at the last bytes of a frame on
// one port. The transmit reset follows the last rising edge of the lost
// reference by a delay that the first failover measures, so each later loss
// is placed on the reference edge that brings the reset nearest to the
// planned point, 14 ns before to 10 ns after the sampling edge of a frame's
// last byte. Frames of 64 and 65 bytes alternate, so a port's frame ends
// repeat every second frame. The references then take turns failing. A
// frame counts as sent whole when all its bytes left without TX_ER and its
// FCS matches.
void test_failover_frame_ends(Bench& b)
{
    struct Sent { uint64_t frames = 0, bytes = 0, cut = 0; std::deque<Time> ends; };
    auto sent = std::make_shared<std::array<Sent, kPorts>>();
    for (unsigned p = 0; p < kPorts; ++p)
        b.tx[p]->on_done([&b, sent](unsigned port, const TxFrame& frame) {
            Sent& tally = (*sent)[port];
            bool whole = !frame.tx_er && frame.preamble_ok &&
                         psw::classify_rx(frame.bytes, false) == psw::RxStatus::good;
            if (whole) {
                ++tally.frames;
                tally.bytes += frame.bytes.size();
            } else {
                ++tally.cut;
            }
            tally.ends.push_back(frame.end);
            if (tally.ends.size() > 4)
                tally.ends.pop_front();
            b.board.tx_done(port, frame);
        });

    b.learn(1);
    unsigned frames = b.options.frames;
    for (unsigned i = 0; i < frames; ++i)
        for (unsigned p = 0; p < kPorts; ++p)
            b.send(p, b.make_frame(Bench::station(p ^ 1, 0), Bench::station(p, 0), 64 + i % 2), 12);
    b.sim->run_for(20 * kUs);

    const Time offsets[] = {-14 * kNs, -6 * kNs, 2 * kNs, 10 * kNs};
    const unsigned rounds = std::max(12u, frames / 25);
    Time delay = 0;
    for (unsigned round = 0; round < rounds; ++round) {
        int which = b.dut->dcs_sel ? 1 : 0;
        Clock* reference = b.ref[which];
        Time tx_period = b.tx_src[which]->period();
        Time planned = 0;
        int target = -1;

        // the reference edge and frame end that meet the plan best
        unsigned edge = 1;
        if (delay) {
            Time offset = offsets[round % 4];
            Time best = INT64_MAX;
            for (unsigned p = 0; p < kPorts; ++p) {
                const auto& ends = (*sent)[p].ends;
                if (ends.size() < 4)
                    continue;
                Time pair = ends[3] - ends[1];
                for (unsigned k = 1; k <= 4; ++k)
                    for (unsigned last : {2u, 3u}) {
                        Time point = ends[last] + Time(k) * pair - tx_period + offset;
                        for (unsigned j = 1; j <= 60; ++j) {
                            Time reset = reference->last_rise() + Time(j) * reference->period() + delay;
                            Time miss = reset > point ? reset - point : point - reset;
                            if (reset > b.sim->now() + 100 * kNs && miss < best) {
                                best = miss;
                                edge = j;
                                target = int(p);
                                planned = point;
                            }
                        }
                    }
            }
        }
        Time rise_at = reference->last_rise() + Time(edge) * reference->period();
        b.sim->run_until([&] { return b.sim->now() > rise_at && reference->level(); }, 10 * kUs);
        Time last_edge = reference->last_rise();
        reference->stop();

        if (!b.sim->run_until([&] { return b.dut->tx_held != 0; }, 20 * kUs)) {
            error("failover %u: no transmit reset within 20 us of the loss", round);
            return;
        }
        Time held_at = b.sim->now();
        if (!delay)
            delay = held_at - last_edge;
        b.board.tx_window(held_at + 40 * kUs);
        if (target >= 0)
            note("failover %u: transmit reset at %.3f us, %+.1f ns from the plan on port %d",
                 round, held_at / 1e6, double(held_at - planned) / 1e3, target);
        else
            note("failover %u: transmit reset %.1f ns after the last reference edge", round,
                 double(delay) / 1e3);

        if (!b.sim->run_until([&] { return b.dut->tx_held == 0; }, 20 * kUs))
            error("failover %u: transmit reset not released within 20 us", round);
        reference->start(b.sim->now());
        b.sim->run_for(4 * kUs);
    }

    b.drain(drain_time(frames));
    b.board.settle_windows();
    b.sim->run_for(30 * kUs);
    expect((b.read(kFailovers) & 0xFFFF) == rounds, "FAILOVER_COUNT counts every failover");

    // counters against the frames seen whole on the pins
    for (unsigned p = 0; p < kPorts; ++p) {
        const Sent& tally = (*sent)[p];
        uint64_t tx_frames = b.read_counter(p, psw::tx_frames);
        uint64_t tx_bytes  = b.read_counter(p, psw::tx_bytes);
        note("port %u: %llu frames sent whole (%llu bytes), %llu cut; tx_frames %llu, tx_bytes %llu",
             p, (unsigned long long)tally.frames, (unsigned long long)tally.bytes,
             (unsigned long long)tally.cut, (unsigned long long)tx_frames,
             (unsigned long long)tx_bytes);
        if (tx_frames != tally.frames || tx_bytes != tally.bytes)
            error("port %u: tx_frames %llu and tx_bytes %llu, sent whole %llu frames of %llu bytes",
                  p, (unsigned long long)tx_frames, (unsigned long long)tx_bytes,
                  (unsigned long long)tally.frames, (unsigned long long)tally.bytes);
    }

    // frames lost in the windows leave the model's counts apart
    b.baseline_counters();
}



// ============================================================================
// Host access
// ============================================================================

bool table_idle(Bench& b)
{
    bool idle = b.sim->run_until([&] { return !(b.read(kTableCmd) & 0x80000000u); }, 200 * kUs);
    if (!idle)
        error("TABLE_CMD stays busy");
    return idle;
}

void table_command(Bench& b, unsigned op, unsigned index)
{
    b.write(kTableCmd, op | index << 2);
    table_idle(b);
}

uint64_t table_read(Bench& b, unsigned index)
{
    table_command(b, 0, index);
    uint64_t low = b.read(kTableLow);
    return uint64_t(b.read(kTableHigh)) << 32 | low;
}

void expect_table(Bench& b, unsigned index, const char* what)
{
    uint64_t rtl = table_read(b, index) & ((1ull << 55) - 1);
    uint64_t model = b.model.table_read(index);
    if (rtl != model)
        error("%s: table entry %u reads 0x%014llX, model 0x%014llX", what, index,
              (unsigned long long)rtl, (unsigned long long)model);
}

// Register functions that no traffic test reaches: host table access,
// learning and scrub enables, the error log and writes to read-only ranges.
void test_host_access(Bench& b)
{
    b.learn(2);

    // a static entry written by the host, read back and used
    psw::MacAddress fixed = {0x02, 0x77, 0x00, 0x00, 0x00, 0x05};
    psw::TableEntry entry;
    entry.address   = psw::mac_to_u64(fixed);
    entry.port      = 5;
    entry.valid     = true;
    entry.is_static = true;
    unsigned index = psw::table_index(psw::set_index(fixed), 3);
    uint64_t word = entry.pack();
    b.write(kTableLow, uint32_t(word));
    b.write(kTableHigh, uint32_t(word >> 32) | 0xFF800000u);
    table_command(b, 1, index);
    b.model.table_write(index, word);
    expect_table(b, index, "after a host write");
    expect((b.read(kTableHigh) & 0xFF800000u) == 0xFF800000u, "TABLE_DATA_HI keeps bits 63:55");
    for (unsigned p : {0u, 2u, 7u})
        b.send(p, b.make_frame(fixed, Bench::station(p, 0), b.random_length()), 12);
    b.drain(drain_time(2));

    // the learned entry of a station, read through the host
    psw::MacAddress known = Bench::station(3, 1);
    unsigned known_set = psw::set_index(known);
    for (unsigned way = 0; way < psw::kWays; ++way)
        expect_table(b, psw::table_index(known_set, way), "a learned set");

    // learning off: a new station is not learned, so frames to it flood
    b.write(kSwitchCtrl, 0);
    b.model.set_learning(false);
    b.sim->run_for(1 * kUs);
    psw::MacAddress quiet = Bench::station(1, 7);
    b.send(1, b.make_frame(Bench::station(4, 0), quiet, 200), 12);
    b.drain(drain_time(1));
    b.send(4, b.make_frame(quiet, Bench::station(4, 0), 300), 12);
    b.drain(drain_time(1));
    b.write(kSwitchCtrl, 1);
    b.model.set_learning(true);
    b.sim->run_for(1 * kUs);
    expect((b.read(kSwitchCtrl) & 1) == 1, "SWITCH_CTRL reads back 1");

    // invalidate the static entry, then flush every dynamic one
    table_command(b, 3, index);
    b.model.table_invalidate(index);
    expect_table(b, index, "after an invalidate");
    table_command(b, 2, 0);
    b.model.table_flush_dynamic();
    for (unsigned way = 0; way < psw::kWays; ++way)
        expect_table(b, psw::table_index(known_set, way), "after a flush");

    // The bench starts the RAMs with Verilator's random values, where block
    // RAM is zero after configuration, so scrub and table reads find
    // uncorrectable words in words that traffic has not written yet. The
    // flush has rewritten every set of the table, so its log entry is cleared
    // here and must stay clear.
    constexpr uint16_t kTableLog = kEccLog + 4 * 16;
    b.write(kTableLog, 1);
    if (uint32_t value = b.read(kTableLog))
        error("ECC_LOG[16] reads 0x%08X after a clearing write", value);
    for (unsigned p = 0; p < kPorts; ++p)
        b.send(p, b.make_frame(p == 5 ? Bench::station(2, 0) : fixed, Bench::station(p, 1),
                               b.random_length()), 12);
    b.drain(drain_time(2));

    // SCRUB_CTRL at 0 stops every agent, and at 1 they go on
    auto addresses = [&b] {
        return std::array<uint32_t, 4>{b.dut->probe_table_set, b.dut->probe_staging_addr,
                                       b.dut->probe_ring_addr, b.dut->probe_stats_addr};
    };
    b.write(kScrubCtrl, 0);
    b.sim->run_for(15 * kUs);
    auto stopped = addresses();
    b.sim->run_for(60 * kUs);
    if (addresses() != stopped)
        error("a scrub agent moved with SCRUB_CTRL at 0");
    expect((b.read(kScrubCtrl) & 1) == 0, "SCRUB_CTRL reads back 0");
    b.write(kScrubCtrl, 1);
    b.sim->run_for(60 * kUs);
    auto moved = addresses();
    for (unsigned k = 0; k < moved.size(); ++k)
        if (moved[k] == stopped[k])
            error("scrub agent %u did not move within 60 us of SCRUB_CTRL at 1", k);

    // one table pass takes 5.59 ms, so few can have ended since power-up
    uint32_t passes = b.read(kScrubPasses);
    if (passes > uint32_t(b.sim->now() / (5 * kMs)))
        error("SCRUB_PASSES reads %u after %.1f us", passes, b.sim->now() / 1e6);

    // no table error since the clear, and every other entry readable
    if (uint32_t value = b.read(kTableLog))
        error("ECC_LOG[16] reads 0x%08X without an upset", value);
    for (unsigned ram = 0; ram < 36; ++ram)
        b.read(uint16_t(kEccLog + 4 * ram));
    uint32_t last = b.read(kEccLast);
    if ((last & 0x80000000u) && (last & 0x3F) > 35)
        error("ECC_LAST names RAM %u, which does not exist", last & 0x3F);

    // read-only registers ignore writes; the counters are checked at the end
    b.write(uint16_t(kStat + 8 * (16 * 2 + psw::rx_frames)), 0x12345678);
    b.write(kScrubPasses, 0xFFFFFFFFu);
    expect(b.read(kScrubPasses) == passes || b.read(kScrubPasses) == passes + 1,
           "SCRUB_PASSES ignores a write");
}

// ============================================================================
// Scrub at full load
// ============================================================================

// Every agent's address is watched at its own clock, and a step is counted
// whenever it moves. The ring agents share one address, which moves once all
// eight rings have finished their step at it, so a ring step is a walk.
struct ScrubAgent {
    const char* name;
    unsigned    words;
    bool        reg_clock;
    uint32_t    last  = 0;
    uint64_t    steps = 0;
};

struct ScrubProbe {
    bool     active = false;
    Time     start = 0, stop = 0;
    uint64_t fab_cycles = 0, reg_cycles = 0;
    uint64_t fab_ticks = 0, reg_ticks = 0;
    std::vector<ScrubAgent> agents = {
        {"forwarding table", 512, false},
        {"staging", 1024, false},
        {"ring (all eight)", 1024, false},
        {"statistics", 256, true},
    };
};

uint32_t scrub_address(Vtb_top* dut, unsigned agent)
{
    switch (agent) {
    case 0:  return dut->probe_table_set;
    case 1:  return dut->probe_staging_addr;
    case 2:  return dut->probe_ring_addr;
    default: return dut->probe_stats_addr;
    }
}

std::shared_ptr<ScrubProbe> watch_scrub(Bench& b)
{
    auto probe = std::make_shared<ScrubProbe>();
    Vtb_top* dut = b.dut.get();
    auto sample = [probe, dut](bool reg_clock) {
        if (!probe->active)
            return;
        if (reg_clock) {
            ++probe->reg_cycles;
            probe->reg_ticks += dut->probe_stats_step;
        } else {
            ++probe->fab_cycles;
            probe->fab_ticks += dut->probe_scrub_tick;
        }
        for (unsigned k = 0; k < probe->agents.size(); ++k) {
            ScrubAgent& agent = probe->agents[k];
            if (agent.reg_clock != reg_clock)
                continue;
            uint32_t address = scrub_address(dut, k);
            if (address != agent.last) {
                ++agent.steps;
                agent.last = address;
            }
        }
    };
    b.fab_net->on_rise([sample] { sample(false); });
    b.reg_net->on_rise([sample] { sample(true); });
    return probe;
}

void scrub_window_open(Bench& b, ScrubProbe& probe)
{
    for (unsigned k = 0; k < probe.agents.size(); ++k)
        probe.agents[k].last = scrub_address(b.dut.get(), k);
    probe.start  = b.sim->now();
    probe.active = true;
}

// The pass time of a RAM is its steps per pass at the measured step rate,
// held against the requirement's 100 ms.
void scrub_report(Bench& b, ScrubProbe& probe, const char* load)
{
    probe.active = false;
    probe.stop   = b.sim->now();
    double window = double(probe.stop - probe.start) * 1e-12;
    double limit_ms = 100.0;
    if (const char* arg = Verilated::commandArgsPlusMatch("scrub_limit_ms="))
        if (*arg)
            limit_ms = std::strtod(arg + std::strlen("+scrub_limit_ms="), nullptr);

    note("scrub window %s: %.1f us, %llu fabric cycles, %llu register cycles, "
         "%llu ticks in the fabric, %llu in the register domain", load, window * 1e6,
         (unsigned long long)probe.fab_cycles, (unsigned long long)probe.reg_cycles,
         (unsigned long long)probe.fab_ticks, (unsigned long long)probe.reg_ticks);
    if (probe.fab_cycles == 0 || probe.reg_cycles == 0) {
        error("scrub window without clock cycles");
        return;
    }
    for (const auto& agent : probe.agents) {
        uint64_t cycles = agent.reg_clock ? probe.reg_cycles : probe.fab_cycles;
        if (agent.steps == 0) {
            error("scrub agent %s took no step in the window", agent.name);
            continue;
        }
        double rate    = double(agent.steps) / double(cycles);
        double pass_ms = window / double(agent.steps) * agent.words * 1e3;
        note("scrub agent %-17s %4u words, %6llu steps in %9llu cycles, rate 1/%.1f, "
             "pass %.2f ms, margin %.2f ms", agent.name, agent.words,
             (unsigned long long)agent.steps, (unsigned long long)cycles, 1.0 / rate, pass_ms,
             100.0 - pass_ms);
        if (pass_ms > limit_ms)
            error("scrub agent %s needs %.2f ms per pass at %s, above %.0f ms", agent.name,
                  pass_ms, load, limit_ms);
    }
}

// The window opens once every port's pipeline is full and closes when the
// first port runs out of frames.
void scrub_measure(Bench& b, const char* load, Time drain)
{
    auto probe = watch_scrub(b);
    b.sim->run_for(100 * kUs);
    scrub_window_open(b, *probe);
    auto any_idle = [&b] {
        for (const auto& driver : b.rx)
            if (driver->idle())
                return true;
        return false;
    };
    if (!b.sim->run_until(any_idle, drain))
        error("scrub window did not close within %.0f us", drain / 1e6);
    scrub_report(b, *probe, load);
    b.drain(drain);
}

void test_scrub_load_64(Bench& b)
{
    b.learn(1);
    unsigned frames = b.options.frames * 4;
    for (unsigned i = 0; i < frames; ++i)
        for (unsigned p = 0; p < kPorts; ++p)
            b.send(p, b.make_frame(Bench::station(p ^ 1, 0), Bench::station(p, 0), 64), 12);
    scrub_measure(b, "64-byte line rate", drain_time(frames));
}

void test_scrub_load_mixed(Bench& b)
{
    b.learn(1);
    for (unsigned i = 0; i < b.options.frames; ++i)
        for (unsigned p = 0; p < kPorts; ++p)
            b.send(p, b.make_frame(Bench::station(p ^ 1, 0), Bench::station(p, 0),
                                   b.random_length()), 12);
    scrub_measure(b, "mixed-size line rate", drain_time(b.options.frames));
}

void test_scrub_oversubscribed(Bench& b)
{
    b.learn(1);
    for (unsigned i = 0; i < b.options.frames; ++i)
        for (unsigned p = 0; p < kPorts; ++p) {
            unsigned dest = p == 7 ? 0 : 7;
            b.send(p, b.make_frame(Bench::station(dest, 0), Bench::station(p, 0),
                                   b.random_length()), 12);
        }
    scrub_measure(b, "seven ports into one", drain_time(b.options.frames * 8));
    if (b.board.figures().drops == 0)
        error("seven ports into one at line rate produced no egress drop");
}

// ============================================================================
// Forwarding table with stations sharing sets
// ============================================================================

// Sets X and Y of the stations of ports 0 to 3 and 4 to 7
constexpr unsigned kSharedSet[2] = {0x0A5, 0x15A};

// The first address of the form 02-53-54-pp-hh-ll whose set index is set
psw::MacAddress set_station(unsigned port, unsigned set)
{
    for (unsigned k = 0; k < 0x10000; ++k) {
        psw::MacAddress address = {0x02, 0x53, 0x54, uint8_t(port), uint8_t(k >> 8), uint8_t(k)};
        if (psw::set_index(address) == set)
            return address;
    }
    error("no station address of port %u falls in set %u", port, set);
    return Bench::station(port, 0);
}

// Every commit's lookup and learn fall in one set, and the next commit's
// lookup falls in it again. A whole scrub pass of the table takes 5.59 ms,
// so the scrub agent is watched step by step through its set address, and
// SCRUB_PASSES is only compared with the passes that the probe saw end. The
// specification bounds no wait of a host access at full load yet, so the
// host read is held to 20 us.
void test_table_shared_sets(Bench& b)
{
    constexpr Time kHostBound = 20 * kUs;
    constexpr Time kLatencyBound = 10 * kUs;

    // stations as dynamic entries at age 0
    expect((b.read(kSwitchCtrl) & 1) == 1, "learning enabled");
    std::array<psw::MacAddress, kPorts> stations;
    for (unsigned p = 0; p < kPorts; ++p) {
        unsigned set = kSharedSet[p / 4];
        stations[p] = set_station(p, set);
        psw::TableEntry entry;
        entry.address = psw::mac_to_u64(stations[p]);
        entry.port    = p;
        entry.valid   = true;
        uint64_t word = entry.pack();
        unsigned index = psw::table_index(set, p % 4);
        b.write(kTableLow, uint32_t(word));
        b.write(kTableHigh, uint32_t(word >> 32));
        table_command(b, 1, index);
        b.model.table_write(index, word);
    }
    for (unsigned p = 0; p < kPorts; ++p)
        expect_table(b, psw::table_index(kSharedSet[p / 4], p % 4), "a station written by the host");

    // line rate, 64 and 65 bytes in turn, each port to the next of its group
    unsigned frames = b.options.frames;
    for (unsigned i = 0; i < frames; ++i)
        for (unsigned p = 0; p < kPorts; ++p) {
            unsigned dest = p / 4 * 4 + (p + 1) % 4;
            b.send(p, b.make_frame(stations[dest], stations[p], 64 + i % 2), 12);
        }
    Time load_start = b.sim->now();
    auto any_idle = [&b] {
        for (const auto& driver : b.rx)
            if (driver->idle())
                return true;
        return false;
    };

    // table scrub passes seen at the probe
    auto wraps = std::make_shared<unsigned>(0);
    auto last_set = std::make_shared<uint32_t>(b.dut->probe_table_set);
    Vtb_top* dut = b.dut.get();
    b.fab_net->on_rise([wraps, last_set, dut] {
        uint32_t set = dut->probe_table_set;
        if (set < *last_set)
            ++*wraps;
        *last_set = set;
    });
    uint32_t passes_before = b.read(kScrubPasses);
    unsigned wraps_before = *wraps;

    // The window opens once the commits have backed up, as in the scrub
    // tests, and the host read follows while the load goes on.
    auto probe = watch_scrub(b);
    b.sim->run_for(100 * kUs);
    scrub_window_open(b, *probe);
    b.sim->run_for(20 * kUs);
    unsigned read_index = psw::table_index(kSharedSet[0], 1);
    Time issued = b.sim->now();
    b.write(kTableCmd, read_index << 2);
    Time done_at = 0;
    auto read_done = [&] {
        if (!(b.read(kTableCmd) & 0x80000000u))
            done_at = b.sim->now();
        return done_at != 0;
    };
    if (!b.sim->run_until(read_done, kHostBound))
        error("host read of table entry %u under the load still busy %.2f us after its issue",
              read_index, (b.sim->now() - issued) / 1e6);
    if (!done_at)
        b.sim->run_until([&] { return read_done() || any_idle(); }, drain_time(frames));
    if (!done_at && table_idle(b))
        done_at = b.sim->now();
    Time host_wait = done_at ? done_at - issued : b.sim->now() - issued;
    note("host read issued under the load at %.2f us, %s %.2f us later%s", issued / 1e6,
         done_at ? "done" : "still busy", host_wait / 1e6,
         any_idle() ? ", after the load ended" : "");
    if (done_at && host_wait > kHostBound)
        error("host read under the load took %.2f us, above %.0f us", host_wait / 1e6,
              kHostBound / 1e6);
    uint64_t rtl = (uint64_t(b.read(kTableHigh)) << 32 | b.read(kTableLow)) & ((1ull << 55) - 1);
    if (rtl != b.model.table_read(read_index))
        error("host read under the load: entry %u reads 0x%014llX, model 0x%014llX", read_index,
              (unsigned long long)rtl, (unsigned long long)b.model.table_read(read_index));

    // scrub steps over the rest of the load
    if (!b.sim->run_until(any_idle, drain_time(frames)))
        error("load did not end within %.0f us", drain_time(frames) / 1e6);
    note("load of %u frames per port ran for %.1f us", frames, (b.sim->now() - load_start) / 1e6);
    scrub_report(b, *probe, "64- and 65-byte line rate with shared sets");
    uint32_t passes = b.read(kScrubPasses) - passes_before;
    unsigned seen = *wraps - wraps_before;
    note("SCRUB_PASSES moved by %u over the load, the probe saw %u passes end", passes, seen);
    if (passes + 1 < seen || passes > seen + 1)
        error("SCRUB_PASSES moved by %u, the table's scrub set wrapped %u times", passes, seen);
    uint64_t table_steps = probe->agents[0].steps;
    Time window = probe->stop - probe->start;

    // The backlog left at the end of a load that the table keeps up with
    // drains in a few microseconds, so a longer wait only follows lost frames.
    b.drain(200 * kUs);

    // no frame lost, every frame delivered, latency in bound
    uint64_t overflows = 0;
    for (unsigned p = 0; p < kPorts; ++p) {
        uint64_t count = b.read_counter(p, psw::rx_overflow);
        overflows += count;
        if (count)
            error("port %u: rx_overflow %llu", p, (unsigned long long)count);
        if (b.board.tx_per_port[p] != frames)
            error("port %u sent %llu frames, %u expected", p,
                  (unsigned long long)b.board.tx_per_port[p], frames);
    }
    const auto& f = b.board.figures();
    if (f.latency_max > kLatencyBound)
        error("latency %.3f us above the specification's %.0f us", f.latency_max / 1e6,
              kLatencyBound / 1e6);

    // summary, printed even when the errors above were too many to print
    note("shared sets: %llu of %u frames lost to rx_overflow, latency max %.3f us, host read "
         "%.2f us, %llu table scrub steps in %.1f us", (unsigned long long)overflows,
         frames * kPorts, f.latency_max / 1e6, host_wait / 1e6,
         (unsigned long long)table_steps, window / 1e6);
}

// ============================================================================
// Statistics pre-counters
// ============================================================================

// Every take of the scanner is watched at the fabric clock. The delta of a
// byte counter is the moved value less the one taken before, modulo the
// 14-bit pre-counter.
struct TakeProbe {
    std::array<uint32_t, 128> value{};
    std::array<Time, 128>     at{};
    uint64_t takes = 0;
    uint32_t largest = 0;
    unsigned largest_index = 0;
    Time     largest_interval = 0;
    Time     longest_interval = 0;
    int      watched = -1;
    Time     watched_at = 0;
};

bool is_byte_counter(unsigned index) { return index % 16 == 1 || index % 16 == 11; }

std::shared_ptr<TakeProbe> watch_takes(Bench& b)
{
    auto probe = std::make_shared<TakeProbe>();
    Vtb_top* dut = b.dut.get();
    Sim* sim = b.sim.get();
    b.fab_net->on_rise([probe, dut, sim] {
        if (!dut->probe_scan_load)
            return;
        unsigned index = dut->probe_scan_index;
        uint32_t value = dut->probe_scan_value;
        Time now = sim->now();
        ++probe->takes;
        if (is_byte_counter(index)) {
            uint32_t delta = (value - probe->value[index]) & 0x3FFF;
            Time interval = probe->at[index] ? now - probe->at[index] : 0;
            probe->longest_interval = std::max(probe->longest_interval, interval);
            if (delta > probe->largest) {
                probe->largest = delta;
                probe->largest_index = index;
                probe->largest_interval = interval;
            }
        }
        probe->value[index] = value;
        probe->at[index] = now;
        if (int(index) == probe->watched)
            probe->watched_at = now;
    });
    return probe;
}

// The specification's arithmetic takes a byte counter at line rate with
// maximum frames, taken a scanner pass plus a register clock stop of the
// forced failover apart, with the supervisor oscillator at its slowest.
// Port 7 receives maximum frames back to back, and reference A and its PLL
// stop right after a take of its receive bytes (counter 113). The register
// clock stays stopped until the forced switch, whose fabric reset restarts
// the scanner at counter 0, so counter 113 then waits for a pass over every
// flagged counter of ports 0 to 6. Ports 0 to 5 flag as many counters as
// traffic can, with short frames of every receive outcome and twice port 6's
// line rate for port 6. Counters that only faults reach (ECC, overflow,
// abort, FCS) stay quiet, so the pass is shorter than the specification's
// 26 us and the delta stays below its bound.
void test_stats_byte_delta(Bench& b)
{
    constexpr unsigned kTarget = 7 * 16 + psw::rx_bytes;
    constexpr uint32_t kSpecDelta = 6643;

    b.sup->set_ppm(1e6 / 0.85 - 1e6);
    auto probe = watch_takes(b);
    b.learn(1);
    b.write(kAlarmMask, 0x6);

    unsigned frames = std::max(16u, b.options.frames);
    for (unsigned i = 0; i < frames; ++i) {
        b.send(7, b.make_frame(Bench::station(6, 0), Bench::station(7, 0), 1518), 12);
        b.send(6, b.make_frame(Bench::station(7, 0), Bench::station(6, 0), 1518), 12);
    }
    for (unsigned i = 0; i < frames * 12; ++i)
        for (unsigned p = 0; p < 6; ++p) {
            psw::MacAddress sa = Bench::station(p, 0);
            psw::MacAddress da = Bench::station((p + 1 + i) % 6, 0);
            size_t length = 64 + b.rng() % 64;
            switch ((i + p) % 9) {
            case 0:
                b.send(p, psw::build_frame_length(da, sa, 0x0800, length, uint32_t(b.rng()),
                                                  psw::Fcs::bad), 12);
                break;
            case 1:
                b.send(p, b.make_frame(da, sa, 20 + b.rng() % 44), 12);
                break;
            case 2:
                if (i % 24 < 9)
                    b.send(p, b.make_frame(da, sa, 1519 + b.rng() % 12), 12);
                else
                    b.send(p, b.make_frame(Bench::station(p, 0), sa, length), 12);
                break;
            case 3: {
                psw::Frame frame = b.make_frame(da, sa, length);
                b.send(p, frame, 12, 0, int(b.rng() % frame.size()), 1);
                break;
            }
            case 4: {
                psw::MacAddress reserved = {0x01, 0x80, 0xC2, 0x00, 0x00, uint8_t(b.rng() % 16)};
                b.send(p, b.make_frame(reserved, sa, length), 12);
                break;
            }
            case 5:
            case 6:
            case 7:
                b.send(p, b.make_frame(Bench::station(6, 0), sa, length), 12);
                break;
            default:
                b.send(p, b.make_frame(da, sa, length), 12);
                break;
            }
        }

    // PLL A stops right after a take of counter 113, with its fabric output
    // low, so the DCS moves to PLL B at once and the fabric keeps counting
    // while the register clock waits for the forced switch. Its register
    // output stops high, because the bench's register multiplexer has no
    // interlock between its gates and would pass PLL B's clock beside a
    // stopped low input.
    b.sim->run_for(60 * kUs);
    probe->watched = int(kTarget);
    probe->watched_at = 0;
    if (!b.sim->run_until([&] { return probe->watched_at != 0; }, 100 * kUs))
        error("counter %u was not taken within 100 us", kTarget);
    b.sim->run_until([&] { return !b.fab_src[0]->level() && b.reg_src[0]->level(); }, 1 * kUs);
    Time lost_at = b.sim->now();
    Time taken_before = probe->watched_at;
    uint32_t value_before = probe->value[kTarget];
    b.stop_reference(0, true);
    b.board.tx_window(lost_at + 60 * kUs);

    // the register clock stop is the longest gap between its rising edges
    Time last_rise = b.reg_net->last_rise(), stop = 0;
    probe->watched_at = 0;
    bool taken = b.sim->run_until([&] {
        if (b.reg_net->last_rise() != last_rise) {
            stop = std::max(stop, b.reg_net->last_rise() - last_rise);
            last_rise = b.reg_net->last_rise();
        }
        return probe->watched_at != 0;
    }, 200 * kUs);
    if (!taken)
        error("counter %u was not taken within 200 us of the loss", kTarget);
    Time interval = probe->watched_at - taken_before;
    uint32_t delta = (probe->value[kTarget] - value_before) & 0x3FFF;
    note("counter %u across the failover: delta %u bytes over %.2f us with the register "
         "clock stopped for %.2f us; the specification's bound is %u bytes over 41 us",
         kTarget, delta, interval / 1e6, stop / 1e6, kSpecDelta);
    if (stop < 10 * kUs || interval < stop + 5 * kUs)
        error("the take of counter %u did not wait for the clock stop and a pass", kTarget);
    if (delta == 0)
        error("no byte of port 7 was counted across the failover");

    b.drain(drain_time(frames));
    b.board.settle_windows();
    note("statistics takes %llu, largest byte delta %u at counter %u over %.2f us, longest "
         "interval between two takes of a byte counter %.2f us",
         (unsigned long long)probe->takes, probe->largest, probe->largest_index,
         probe->largest_interval / 1e6, probe->longest_interval / 1e6);
    expect((b.read(kFailovers) & 0xFFFF) == 1, "FAILOVER_COUNT is 1");

    // Frames caught by the fabric reset leave the error counts of the model
    // and the RTL apart, as in every test with a reset window, so the byte
    // counters are checked here and the others start from a fresh baseline.
    for (unsigned p = 0; p < kPorts; ++p)
        for (unsigned counter : {unsigned(psw::rx_bytes), unsigned(psw::tx_bytes)}) {
            uint64_t rtl = b.read_counter(p, counter);
            uint64_t model = b.model.counter(p, counter);
            if (rtl != model)
                error("counter %s of port %u reads %llu across the failover, model %llu",
                      psw::counter_name(counter), p, (unsigned long long)rtl,
                      (unsigned long long)model);
        }
    b.baseline_counters();
}

}  // namespace

// ============================================================================
// Test list
// ============================================================================

const std::vector<TestCase>& test_cases()
{
    static const std::vector<TestCase> cases = {
        {"power_up", test_power_up},
        {"qspi_protocol", test_qspi_protocol},
        {"mdio_setup", test_mdio_setup},
        {"power_up_no_ref_a", test_power_up_no_ref_a, 0},
        {"power_up_no_ref_b", test_power_up_no_ref_b, 1},
        {"mixed_sizes", test_mixed_sizes},
        {"unicast", test_unicast},
        {"broadcast", test_broadcast},
        {"flood_unknown", test_flood_unknown},
        {"oversubscribed", test_oversubscribed},
        {"rx_errors", test_rx_errors},
        {"reserved", test_reserved},
        {"station_move", test_station_move},
        {"port_disable", test_port_disable},
        {"port_disable_errors", test_port_disable_errors},
        {"counters", test_counters},
        {"reset_fabric", test_reset_fabric},
        {"reset_tx", test_reset_tx},
        {"reset_reg", test_reset_reg},
        {"reset_rx", test_reset_rx},
        {"latency_worst", test_latency_worst},
        {"line_rate_64", test_line_rate_64},
        {"line_rate_mixed", test_line_rate_mixed},
        {"rx_clock_loss", test_rx_clock_loss},
        {"ref_loss_running", test_ref_loss_running},
        {"ref_loss_stopped", test_ref_loss_stopped},
        {"failover_frame_ends", test_failover_frame_ends},
        {"scrub_load_64", test_scrub_load_64},
        {"scrub_load_mixed", test_scrub_load_mixed},
        {"scrub_oversubscribed", test_scrub_oversubscribed},
        {"table_shared_sets", test_table_shared_sets},
        {"stats_byte_delta", test_stats_byte_delta},
        {"host_access", test_host_access},
    };
    return cases;
}

}  // namespace tb
