// ============================================================================
// fault_main.cpp  Fault-injection campaign on the integrated core
// ============================================================================

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <string>

#include "Vtb_top.h"
#include "verilated.h"

#include "fault_bench.h"

using namespace fault;
using tb::error;
using tb::note;

namespace {

// ----------------------------------------------------------------------------
// Registers and options
// ----------------------------------------------------------------------------
constexpr uint16_t kAlarm = 0x0008;

struct Config {
    std::string test;
    std::string unit;           // instance path filter
    bool        unit_prefix = false;    // +prefix= instead of +unit=
    std::string ram;            // RAM kind for the double-bit runs
    std::string kind;           // regs or reset, both when empty
    int      copy = -1;
    unsigned per_ram = 3;
    unsigned headers = 8;
    unsigned count = 1;         // bits per queue injection
    unsigned positions = 256;   // queue addresses per copy
    unsigned repeat = 1;        // passes over the register list
    double   load = 0.5;        // offered load of each port in the register runs
    bool     plant = false;
    bool     verbose = false;
    unsigned flips = 0;         // stop after this many register flips, all when 0
};

bool plus_arg(int argc, char** argv, const char* name, std::string& value)
{
    std::string prefix = std::string("+") + name + "=";
    for (int i = 1; i < argc; ++i)
        if (std::strncmp(argv[i], prefix.c_str(), prefix.size()) == 0) {
            value = argv[i] + prefix.size();
            return true;
        }
    return false;
}

Time fabric_period(tb::Bench& b) { return b.fab_src[0]->period(); }

// ============================================================================
// Enumeration
// ============================================================================

bool enumerate(const Targets& t)
{
    struct Unit { unsigned groups = 0, bits = 0; };
    std::map<std::string, Unit> units;
    unsigned resets = 0;
    for (const auto& g : t.groups) {
        if (g.kind == Kind::reset) {
            ++resets;
            continue;
        }
        if (g.kind != Kind::regs)
            continue;
        ++units[g.unit].groups;
        units[g.unit].bits += g.width;
    }

    std::printf("  %-34s %7s %9s\n", "unit", "groups", "bits/copy");
    unsigned groups = 0;
    for (const auto& u : units) {
        std::printf("  %-34s %7u %9u\n", u.first.c_str(), u.second.groups, u.second.bits);
        groups += u.second.groups;
    }
    std::printf("  %-34s %7u %9u\n", "total", groups, t.bits_per_copy(Kind::regs));
    std::printf("  reset synchronizer groups %u, flops per copy %u\n", resets, t.bits_per_copy(Kind::reset));
    for (const auto& g : t.groups)
        if (g.kind == Kind::reset)
            std::printf("    %s\n", g.name.c_str());

    // flops outside psw_tmr_copy and psw_rst_sync
    std::printf("  %-8s %7s %9s %7s  (flops of all copies)\n", "class", "groups", "bits/copy", "flops");
    for (Kind kind : {Kind::stage, Kind::sync, Kind::cross, Kind::queue, Kind::single}) {
        unsigned count = 0, flops = 0;
        for (const auto& g : t.groups)
            if (g.kind == kind) {
                ++count;
                flops += g.width * g.copies;
            }
        std::printf("  %-8s %7u %9u %7u\n", kind_name(kind), count, t.bits_per_copy(kind), flops);
        if (!count)
            error("enumeration found no %s flops", kind_name(kind));
    }
    for (const auto& g : t.groups)
        if (g.kind != Kind::regs && g.kind != Kind::reset)
            std::printf("    %-6s %-56s %3u x %u\n", kind_name(g.kind), g.name.c_str(), g.width, g.copies);

    std::printf("  %-44s %4s %6s %6s\n", "RAM", "r", "words", "bits");
    std::array<unsigned, kRams> per_number{};
    for (const auto& ram : t.rams) {
        std::printf("  %-44s %4d %6u %6u\n", ram.name.c_str(), ram.number, ram.words, ram.width);
        if (ram.number >= 0 && ram.number < int(kRams))
            ++per_number[size_t(ram.number)];
        else
            error("RAM %s has no ECC_LOG number", ram.name.c_str());
        if (!ram.we[0] || !ram.addr[0])
            error("RAM %s: write port not public", ram.name.c_str());
    }
    std::printf("  RAM instances %zu\n", t.rams.size());
    for (unsigned r = 0; r < kRams; ++r)
        if (!per_number[r])
            error("no RAM instance found for ECC_LOG number %u", r);

    // the commit-order queue has no ECC_LOG number and is found apart
    for (const auto& queue : t.queues) {
        std::printf("  %-44s copy %u %6u %6u\n", queue.name.c_str(), queue.copy, queue.words, queue.width);
        if (!queue.write || !queue.write_addr)
            error("%s: write stage not public", queue.name.c_str());
    }
    if (t.queues.size() != 3 || t.queues[0].copy != 0 || t.queues[1].copy != 1 || t.queues[2].copy != 2)
        error("commit-order queue: %zu copies found, 3 expected", t.queues.size());
    if (!t.find_group("u_ingress.u_commit.u_cq_ptr"))
        error("commit-order queue pointers u_ingress.u_commit.u_cq_ptr not found");

    if (groups == 0 || resets == 0 || t.rams.empty())
        error("enumeration found %u register groups, %u reset groups, %zu RAMs", groups, resets,
              t.rams.size());
    return tb::error_count() == 0;
}

// ============================================================================
// Register flips
// ============================================================================

struct Flip {
    const Group* group;
    unsigned copy;
    unsigned bit;
    int      from = -1;         // value the bit must hold when it is flipped
};

struct Done {
    Time     when;
    uint64_t cycle;
    Flip     flip;
};

// +kind takes a comma-separated list of classes
bool in_list(const std::string& list, const std::string& item)
{
    size_t start = 0;
    for (;;) {
        size_t comma = list.find(',', start);
        if (list.compare(start, comma == std::string::npos ? std::string::npos : comma - start, item) == 0)
            return true;
        if (comma == std::string::npos)
            return false;
        start = comma + 1;
    }
}

std::vector<Flip> register_targets(const Targets& t, const Config& config)
{
    std::vector<Flip> flips;
    bool sample = config.test == "regs_sample";
    for (const auto& g : t.groups) {
        if (!config.unit.empty() && g.name.find(config.unit) == std::string::npos)
            continue;
        if (config.unit_prefix && g.name.rfind(config.unit, 0) != 0)
            continue;
        if (config.kind.empty() ? g.kind != Kind::regs && g.kind != Kind::reset
                                : !in_list(config.kind, kind_name(g.kind)))
            continue;
        for (unsigned k = 0; k < g.copies; ++k) {
            if (config.copy >= 0 && int(k) != config.copy)
                continue;
            // a flop kept once is flipped from each of its two values
            if (g.kind == Kind::single) {
                for (unsigned bit = 0; bit < g.width; ++bit)
                    for (int from = 0; from < 2; ++from)
                        flips.push_back({&g, k, bit, from});
            } else if (g.reset || !sample) {
                for (unsigned bit = 0; bit < g.width; ++bit)
                    flips.push_back({&g, k, bit});
            } else {
                flips.push_back({&g, k, 0});
                if (g.width > 1)
                    flips.push_back({&g, k, g.width - 1});
            }
        }
    }
    std::vector<Flip> all;
    for (unsigned n = 0; n < std::max(1u, config.repeat); ++n)
        all.insert(all.end(), flips.begin(), flips.end());
    return all;
}

bool all_agree(const Targets& t, std::string* first = nullptr)
{
    for (const auto& g : t.groups)
        if (!g.agree()) {
            if (first)
                *first = g.name;
            return false;
        }
    return true;
}

void print_flip(const char* what, const Done& d)
{
    std::printf("    %s %s.u_copy%u bit %u at cycle %llu, %.3f us\n", what, d.flip.group->name.c_str(),
                d.flip.copy, d.flip.bit, (unsigned long long)d.cycle, d.when / 1e6);
}

// A flop of a reset synchronizer asserts reset copy k at once. Evaluating the
// model right after the flip, with no clock edge, shows whether any other
// copy was cleared with it.
// A planted run flips the same flop of the next copy as well and leaves the
// verdict to the scoreboard.
bool reset_flip(Harness& h, const Flip& flip, unsigned& copies_cleared, bool planted)
{
    std::vector<std::vector<uint8_t>> before;
    for (const auto& g : h.t.groups)
        if (g.kind == Kind::regs)
            for (unsigned k = 0; k < 3; ++k)
                before.emplace_back(g.copy[k], g.copy[k] + (g.width + 7) / 8);

    flip_bit(flip.group->copy[flip.copy], flip.bit);
    if (planted)
        flip_bit(flip.group->copy[(flip.copy + 1) % 3], flip.bit);
    h.b.dut->eval();

    bool ok = true;
    copies_cleared = 0;
    size_t n = 0;
    for (const auto& g : h.t.groups)
        for (unsigned k = 0; k < 3 && g.kind == Kind::regs; ++k, ++n) {
            if (planted)
                continue;
            bool same = equal_bits(before[n].data(), g.copy[k], g.width);
            if (k == flip.copy)
                copies_cleared += !same;
            else if (!same) {
                if (ok)
                    error("%s.u_copy%u bit %u: copy %u of %s changed with the reset of copy %u",
                          flip.group->name.c_str(), flip.copy, flip.bit, k, g.name.c_str(),
                          flip.copy);
                ok = false;
            }
        }
    h.b.sim->dirty();
    return ok;
}

void run_registers(Harness& h, const Config& config, Tally& tally, Tally& resets)
{
    tb::Bench& b = h.b;
    std::vector<Flip> flips = register_targets(h.t, config);
    if (flips.empty()) {
        error("no register bit matches unit '%s'", config.unit.c_str());
        return;
    }
    note("%zu register flips planned", flips.size());

    h.start_traffic(config.load, 2);
    h.keep_sck_running(true);
    b.sim->run_for(30 * kUs);

    // every group must agree before anything is flipped
    std::string first;
    if (!all_agree(h.t, &first)) {
        b.sim->run_for(5 * kUs);
        if (!all_agree(h.t, &first))
            error("copies of %s disagree before any injection", first.c_str());
    }

    std::deque<Done> recent;
    unsigned errors = tb::error_count();
    Time period = fabric_period(b);
    unsigned planned = 0;
    for (const Flip& flip : flips) {
        if (config.flips && planned++ == config.flips)
            break;
        Tally& target = flip.group->reset ? resets : tally;
        if (flip.from >= 0) {
            const uint8_t* data = flip.group->copy[flip.copy];
            unsigned bit = flip.bit;
            int from = flip.from;
            if (!b.sim->run_until([data, bit, from] { return int(get_bit(data, bit)) == from; }, 200 * kUs)) {
                ++target.unread;
                note("%s bit %u never read %d in 200 us, not flipped", flip.group->name.c_str(), bit, from);
                continue;
            }
        }
        Done done{b.sim->now(), h.fabric_cycle(), flip};
        recent.push_back(done);
        while (recent.size() > 1 && recent.front().when < done.when - 60 * kUs)
            recent.pop_front();
        if (config.verbose)
            print_flip("flip", done);

        ++target.injected;
        bool ok = true;
        // bit 1 of a synchronizer chain and a local stage are the reset copy itself
        Kind kind = flip.group->kind;
        if ((kind == Kind::reset && flip.bit == 1) || kind == Kind::stage) {
            unsigned cleared = 0;
            ok = reset_flip(h, flip, cleared, config.plant && kind == Kind::stage);
            if (config.verbose)
                note("reset copy %u cleared %u register copies", flip.copy, cleared);
        } else {
            flip_bit(flip.group->copy[flip.copy], flip.bit);
            b.sim->dirty();
        }
        if (config.plant && !flip.group->reset && flip.group->copies == 3) {
            flip_bit(flip.group->copy[(flip.copy + 1) % 3], flip.bit);
            b.sim->dirty();
        }
        // Flops that are loaded afresh every cycle, or kept once, would drop
        // a planted flip at once, so their planted flips are held for 2,000
        // fabric cycles.
        if (config.plant && !flip.group->reset && kind != Kind::regs) {
            h.hold_bit(flip.group->copy[flip.copy], flip.bit, 2000);
            if (flip.group->copies == 3)
                h.hold_bit(flip.group->copy[(flip.copy + 1) % 3], flip.bit, 2000);
            b.sim->run_until([&h] { return !h.holding(); }, 100 * kUs);
        }

        const Group* group = flip.group;
        if (!b.sim->run_until([group] { return group->agree(); }, 60 * kUs)) {
            print_flip("not voted away:", done);
            error("%s.u_copy%u bit %u still differs 60 us after the flip", group->name.c_str(),
                  flip.copy, flip.bit);
            ok = false;
        }
        if (flip.group->reset) {
            bool settled = b.sim->run_until([&h] {
                h.b.sim->run_for(100 * kNs);
                return all_agree(h.t);
            }, 60 * kUs);
            if (!settled) {
                all_agree(h.t, &first);
                error("after the reset flip of %s.u_copy%u, %s does not settle", group->name.c_str(),
                      flip.copy, first.c_str());
                ok = false;
            }
        } else if (!b.sim->run_until([&h] { return all_agree(h.t); }, 60 * kUs)) {
            // A flip moves on into the flops behind it (a synchronizer's meta
            // into its sync stage, then into a voted register), so the next
            // flip waits until every group agrees. Otherwise it can hit the
            // same path in another copy a cycle later, which is two upsets.
            all_agree(h.t, &first);
            error("after the flip of %s.u_copy%u bit %u, %s does not settle", group->name.c_str(),
                  flip.copy, flip.bit, first.c_str());
            ok = false;
        }
        b.sim->run_for(Time(1 + h.rng() % 4) * period);

        if (tb::error_count() != errors) {
            ok = false;
            std::printf("  first error after flip %u of %s; flips in the 60 us before it:\n",
                        target.injected, target.name.c_str());
            for (const auto& d : recent)
                print_flip("flip", d);
        }
        if (!ok) {
            ++target.failed;
            break;
        }
        ++target.masked;
    }

    h.keep_sck_running(false);
    h.drain(600 * kUs);
    if (tb::error_count() != errors && tally.failed + resets.failed == 0) {
        ++(tally.injected ? tally : resets).failed;
        std::printf("  error while draining; last flips:\n");
        for (const auto& d : recent)
            print_flip("flip", d);
    }
}

// ============================================================================
// RAM flips
// ============================================================================

// ECC_LOG fields
unsigned corrected(uint32_t log) { return log & 0xFFFF; }
unsigned uncorrectable(uint32_t log) { return log >> 16; }

// A way of the table set that holds the station, or -1.
int table_way(const Ram& ram, unsigned set, const psw::MacAddress& station)
{
    const uint8_t* word = ram.word(set);
    uint64_t address = psw::mac_to_u64(station);
    for (unsigned way = 0; way < 4; ++way) {
        uint64_t data = 0;
        for (unsigned bit = 0; bit < 64; ++bit)
            data |= uint64_t(get_bit(word, way * 72 + bit)) << bit;
        if ((data & 0xFFFFFFFFFFFFull) == address && ((data >> 51) & 1))
            return int(way);
    }
    return -1;
}

// Data bit plus the check bits that cover it and the overall parity, which
// leaves a valid codeword with wrong data. Used only by the planted run.
std::vector<unsigned> silent_bits(unsigned code, unsigned data_bit)
{
    unsigned position = 2, n = 0;
    for (;;) {
        ++position;
        if (position & (position - 1)) {
            if (n == data_bit)
                break;
            ++n;
        }
    }
    std::vector<unsigned> bits = {code * 72 + data_bit};
    for (unsigned j = 0; j < 7; ++j)
        if ((position >> j) & 1)
            bits.push_back(code * 72 + 64 + j);
    if (bits.size() % 2)
        bits.push_back(code * 72 + 71);
    return bits;
}

Expect double_expect(int number)
{
    if (number < 8)
        return Expect::rx_loss;
    if (number < 16)
        return Expect::tx_abort;
    if (number == 16)
        return Expect::table;
    if (number == 17)
        return Expect::staging;
    if (number == 18)
        return Expect::buffer;
    if (number < 27)
        return Expect::ring;
    if (number < 35)
        return Expect::descriptor;
    return Expect::stats;
}

bool ram_kind(const Ram& ram, const std::string& kind)
{
    int n = ram.number;
    if (kind.empty() || kind == "all")
        return true;
    if (kind == "rxfifo")
        return n < 8;
    if (kind == "txfifo")
        return n >= 8 && n < 16;
    if (kind == "table")
        return n == 16;
    if (kind == "staging")
        return n == 17;
    if (kind == "buffer")
        return n == 18;
    if (kind == "ring")
        return n >= 19 && n < 27;
    if (kind == "desc")
        return n >= 27 && n < 35;
    if (kind == "stats")
        return n == 35;
    return false;
}

// +ram takes a comma-separated list of kinds
bool ram_selected(const Ram& ram, const std::string& kinds)
{
    size_t start = 0;
    for (;;) {
        size_t comma = kinds.find(',', start);
        if (ram_kind(ram, kinds.substr(start, comma == std::string::npos ? std::string::npos : comma - start)))
            return true;
        if (comma == std::string::npos)
            return false;
        start = comma + 1;
    }
}

// One injection into RAM index i. Returns false when no word could be chosen.
bool inject(Harness& h, size_t i, unsigned count, const Config& config)
{
    const Ram& ram = h.t.rams[i];
    tb::Bench& b = h.b;
    Expect expect = count == 2 ? double_expect(ram.number) : Expect::none;

    if (ram.number == 16) {
        for (int attempt = 0; attempt < 40; ++attempt) {
            psw::MacAddress station = h.random_station();
            unsigned set = psw::set_index(station);
            int way = table_way(ram, set, station);
            if (way < 0)
                continue;
            h.flip_now(int(i), set, pick_bits(h.rng, ram, count, way), expect);
            h.current.station = station;
            return true;
        }
        error("%s: no learned station found in the table", ram.name.c_str());
        return false;
    }
    if (ram.number == 35) {
        unsigned port = unsigned(h.rng() % tb::kPorts);
        const unsigned busy[] = {0, 1, 10, 11};
        unsigned counter = busy[h.rng() % 4];
        h.flip_now(int(i), port * 16 + counter, pick_bits(h.rng, ram, count), expect);
        return true;
    }

    // FIFO words: a double error in an end word also takes the next frame,
    // which the model cannot be told, so those words are left out.
    std::function<bool(const uint8_t*)> accept;
    if (count == 2 && ram.number < 16)
        accept = [](const uint8_t* word) { return !get_bit(word, 26); };
    std::vector<unsigned> bits = pick_bits(h.rng, ram, count);
    if (config.plant)
        bits = silent_bits(unsigned(h.rng() % (ram.width / 72)), unsigned(h.rng() % 64));
    h.arm(int(i), 0, bits, expect, accept);
    if (!b.sim->run_until([&h] { return h.injected; }, 200 * kUs)) {
        error("%s: no write within 200 us", ram.name.c_str());
        return false;
    }
    return true;
}

bool alarm_check(Harness& h, const char* name)
{
    uint32_t alarm = h.read(kAlarm);
    bool ok = true;
    if (!(alarm & 1)) {
        error("%s: ALARM reads 0x%X after an uncorrectable error, bit 0 clear", name, alarm);
        ok = false;
    }
    if (h.b.dut->alarm_n & 1) {
        error("%s: alarm_n[0] high after an uncorrectable error", name);
        ok = false;
    }
    h.write(kAlarm, 0x1);
    if (h.read(kAlarm) & 1) {
        error("%s: ALARM bit 0 does not clear", name);
        ok = false;
    }
    return ok;
}

// What the taps must have seen after a double-bit error was read.
bool double_outcome(Harness& h, const Ram& ram)
{
    tb::Bench& b = h.b;
    auto wait = [&](std::function<bool()> done, Time timeout) { return b.sim->run_until(done, timeout); };
    switch (h.current.expect) {
    case Expect::rx_loss:
        // flooded frames run at a quarter of the load, so the next commit
        // of a port can be 200 us away
        if (!wait([&h] { return h.rx_lost_frames > 0; }, 400 * kUs)) {
            error("%s word %u: double error read, frame not dropped", ram.name.c_str(), h.current.address);
            return false;
        }
        return true;
    case Expect::tx_abort:
    case Expect::ring:
        if (!wait([&h] { return h.tx_aborted > 0; }, 100 * kUs)) {
            error("%s word %u: double error read, no frame ended with TX_ER", ram.name.c_str(),
                  h.current.address);
            return false;
        }
        return true;
    case Expect::staging:
    case Expect::buffer:
        if (!wait([&h] { return h.frames_aborted > 0; }, 60 * kUs)) {
            error("%s word %u: double error read, no frame stored with abort status", ram.name.c_str(),
                  h.current.address);
            return false;
        }
        return true;
    case Expect::table:
        if (!h.table_invalidated) {
            error("%s set %u: double error read, entry not dropped from the model", ram.name.c_str(),
                  h.current.address);
            return false;
        }
        wait([&h] { return h.flood_check != 0 || h.relearned; }, 200 * kUs);
        if (h.flood_check < 0) {
            error("%s set %u: lookup of %s after the double error did not flood", ram.name.c_str(),
                  h.current.address, psw::mac_text(h.current.station).c_str());
            return false;
        }
        note("table set %u: %s", h.current.address,
             h.flood_check > 0 ? "next lookup flooded" : "station learned again before a lookup");
        return true;
    default:
        return true;
    }
}

void run_rams(Harness& h, const Config& config, unsigned count, Tally& tally)
{
    tb::Bench& b = h.b;
    h.start_traffic(0.5, 2);
    b.sim->run_for(30 * kUs);
    unsigned errors = tb::error_count();

    for (size_t i = 0; i < h.t.rams.size(); ++i) {
        const Ram& ram = h.t.rams[i];
        if (!ram_selected(ram, config.ram))
            continue;
        if (!config.unit.empty() && ram.name.find(config.unit) == std::string::npos)
            continue;
        if (count == 2 && ram.number == 35)
            continue;
        unsigned r = unsigned(ram.number);
        unsigned read = 0, attempts = 0;
        while (read < config.per_ram && attempts < config.per_ram * 4) {
            ++attempts;
            uint32_t before = h.ecc_log(r);
            uint64_t sec0 = h.sec[r], ded0 = h.ded[r], total0 = h.total_events();
            if (!inject(h, i, count, config)) {
                ++tally.failed;
                break;
            }
            ++tally.injected;
            Injection shot = h.current;
            bool seen = b.sim->run_until([&] {
                return h.sec[r] != sec0 || h.ded[r] != ded0 ||
                       (h.current.overwritten && b.sim->now() > h.current.overwritten_at + 300 * kNs);
            }, 400 * kUs);
            bool was_read = h.sec[r] != sec0 || h.ded[r] != ded0;

            bool ok = true;
            if (was_read && count == 2) {
                if (h.sec[r] != sec0) {
                    error("%s word %u bits %u,%u: double error read as correctable", ram.name.c_str(),
                          shot.address, shot.bits[0], shot.bits[1]);
                    ok = false;
                }
                ok = double_outcome(h, ram) && ok;
            }
            b.sim->run_for(3 * kUs);
            uint32_t after = h.ecc_log(r);
            uint64_t dsec = h.sec[r] - sec0, dded = h.ded[r] - ded0;
            if (corrected(after) - corrected(before) != dsec ||
                uncorrectable(after) - uncorrectable(before) != dded) {
                error("%s (r %u): ECC_LOG moved by %u corrected and %u uncorrectable, the RAM reported "
                      "%llu and %llu", ram.name.c_str(), r, corrected(after) - corrected(before),
                      uncorrectable(after) - uncorrectable(before), (unsigned long long)dsec,
                      (unsigned long long)dded);
                ok = false;
            }
            if (h.total_events() - total0 != dsec + dded) {
                error("%s: ECC events in other RAMs during the injection", ram.name.c_str());
                ok = false;
            }
            h.restore();
            if (was_read && count == 1 && dded) {
                error("%s word %u bit %u: single error reported as uncorrectable", ram.name.c_str(),
                      shot.address, shot.bits[0]);
                ok = false;
            }
            if (was_read && count == 2 && ok)
                ok = alarm_check(h, ram.name.c_str());
            if (tb::error_count() != errors)
                ok = false;

            if (config.verbose || !ok)
                std::printf("    %s word %u bits %u%s%s: %s at cycle %llu, %.3f us\n", ram.name.c_str(),
                            shot.address, shot.bits[0], shot.bits.size() > 1 ? "," : "",
                            shot.bits.size() > 1 ? std::to_string(shot.bits[1]).c_str() : "",
                            !ok ? "FAILED" : was_read ? "read" : seen ? "overwritten unread" : "not read in 400 us",
                            (unsigned long long)shot.cycle, shot.when / 1e6);
            h.clear_injection();
            if (!ok) {
                ++tally.failed;
                errors = tb::error_count();
                continue;
            }
            if (!was_read) {
                ++tally.unread;
                continue;
            }
            ++read;
            if (count == 1)
                ++tally.masked;
            else
                ++tally.reported;
        }
        if (read == 0) {
            error("%s: none of %u injections was read", ram.name.c_str(), attempts);
            ++tally.failed;
        }
        std::printf("    %-44s r %2u: %u of %u injections read\n", ram.name.c_str(), r, read, attempts);
    }
    h.drain(600 * kUs);
    if (tb::error_count() != errors) {
        error("errors after the last injection, while the traffic drained");
        ++tally.failed;
    }
}

// The statistics RAM loses the counter, so its double-bit case runs on an
// idle switch and re-baselines the counters afterwards.
void run_stats_double(Harness& h, const Config& config, Tally& tally)
{
    tb::Bench& b = h.b;
    size_t index = 0;
    for (; index < h.t.rams.size() && h.t.rams[index].number != 35; ++index) {
    }
    if (index == h.t.rams.size()) {
        error("statistics RAM not found");
        ++tally.failed;
        return;
    }
    for (unsigned n = 0; n < config.per_ram; ++n) {
        h.drain(600 * kUs);
        b.baseline_counters();
        uint32_t before = h.ecc_log(35);
        uint64_t ded0 = h.ded[35];
        inject(h, index, 2, config);
        ++tally.injected;
        unsigned word = h.current.address;
        h.start_traffic(0.5, 2);
        bool read = b.sim->run_until([&] { return h.ded[35] != ded0; }, 500 * kUs);
        h.drain(600 * kUs);
        uint32_t after = h.ecc_log(35);
        bool ok = read && uncorrectable(after) - uncorrectable(before) == h.ded[35] - ded0;
        if (!read)
            error("statistics word %u: double error never read", word);
        else if (!ok)
            error("statistics word %u: ECC_LOG uncorrectable moved by %u, RAM reported %llu", word,
                  uncorrectable(after) - uncorrectable(before), (unsigned long long)(h.ded[35] - ded0));
        if (read)
            ok = alarm_check(h, "statistics") && ok;
        note("statistics word %u (port %u counter %s): double error %s", word, word / 16,
             psw::counter_name(word % 16), read ? "reported" : "not read");
        h.restore();
        h.clear_injection();
        ok ? ++tally.reported : ++tally.failed;
    }
    h.drain(600 * kUs);
    b.baseline_counters();
}

// ============================================================================
// Header corruption on the bus
// ============================================================================

void run_headers(Harness& h, const Config& config, Tally& tally)
{
    tb::Bench& b = h.b;
    h.start_traffic(0.5, 2);
    b.sim->run_for(30 * kUs);
    unsigned ring_aborts = 0;
    for (unsigned n = 0; n < config.headers; ++n) {
        h.clear_injection();
        h.reset_observations();
        h.corrupt_next_header(config.plant);
        ++tally.injected;
        bool hit = b.sim->run_until([&h] { return h.header_corrupted(); }, 100 * kUs);
        bool aborted = hit && b.sim->run_until([&h] { return h.frames_aborted > 0; }, 100 * kUs);
        b.sim->run_for(5 * kUs);
        ring_aborts += h.ring_aborts;
        if (!hit)
            error("no head beat on the bus within 100 us");
        else if (!aborted)
            error("%s: frame not stored with abort status", h.header_note.c_str());
        if (config.verbose || !aborted)
            std::printf("    %s: %u frame aborted, %u ring_abort events\n", h.header_note.c_str(),
                        h.frames_aborted, h.ring_aborts);
        aborted ? ++tally.reported : ++tally.failed;
    }
    h.clear_injection();
    h.drain(600 * kUs);
    b.sim->run_for(20 * kUs);
    note("ring_abort events %u", ring_aborts);
    if (ring_aborts == 0) {
        error("no ring_abort event during the header corruptions");
        ++tally.failed;
    }
    for (unsigned p = 0; p < tb::kPorts; ++p) {
        unsigned space = h.free_space(p);
        if (space != psw::kRingBytes) {
            error("port %u: free space %u after the traffic drained, expected %u", p, space,
                  psw::kRingBytes);
            ++tally.failed;
        }
    }
}

// ============================================================================
// Commit-order queue
// ============================================================================

// Every write of the chosen copy is flipped until each of the queue's
// addresses has been hit once, with the traffic running, and each flipped
// entry is judged when the packer pops it.
void run_queue(Harness& h, const Config& config, Tally& tally)
{
    tb::Bench& b = h.b;
    if (h.t.queues.size() != 3 || !h.t.find_group("u_ingress.u_commit.u_cq_ptr")) {
        error("commit-order queue: %zu copies or its pointers not found", h.t.queues.size());
        ++tally.failed;
        return;
    }
    h.start_traffic(0.5, 2);
    b.sim->run_for(30 * kUs);
    unsigned errors = tb::error_count();

    for (unsigned copy = 0; copy < 3; ++copy) {
        if (config.copy >= 0 && int(copy) != config.copy)
            continue;
        size_t first = h.queue_shots.size();
        h.queue_arm(copy, config.count, config.positions, config.plant);
        bool covered = b.sim->run_until([&h] { return !h.queue_armed(); }, 10 * kMs);
        bool judged = b.sim->run_until([&h] { return h.queue_outstanding() == 0; }, 1 * kMs);
        if (!covered)
            error("commit-order queue copy %u: %zu of %u addresses written in 10 ms", copy,
                  h.queue_covered.size(), config.positions);
        if (!judged)
            error("commit-order queue copy %u: %u flipped entries not popped within 1 ms", copy,
                  h.queue_outstanding());
        unsigned addresses = unsigned(h.queue_covered.size());
        h.queue_arm(copy, 0, 0, false);

        unsigned read = 0, unread = 0, wrong = 0;
        for (size_t i = first; i < h.queue_shots.size(); ++i) {
            const auto& shot = h.queue_shots[i];
            read += shot.read;
            unread += shot.unread;
            wrong += shot.wrong;
            if (config.verbose || shot.wrong)
                std::printf("    copy %u word %3u bits %s: %s at cycle %llu, %.3f us\n", shot.copy,
                            shot.address,
                            (std::to_string(shot.bits[0]) +
                             (shot.bits.size() > 1 ? "," + std::to_string(shot.bits[1]) : "")).c_str(),
                            shot.wrong ? "WRONG" : shot.read ? "popped, entry as written"
                                                 : shot.unread ? "rewritten unread" : "not popped",
                            (unsigned long long)shot.cycle, shot.when / 1e6);
        }
        unsigned shots = unsigned(h.queue_shots.size() - first);
        std::printf("    %-44s copy %u: %u flips, %u addresses, %u popped, %u unread, %u wrong\n",
                    h.t.queues[copy].name.c_str(), copy, shots, addresses, read,
                    unread, wrong);
        tally.injected += shots;
        tally.masked += read - wrong;
        tally.unread += unread;
        tally.failed += wrong;
        if (!covered || !judged)
            ++tally.failed;
        if (read == 0) {
            error("commit-order queue copy %u: no flipped entry was popped", copy);
            ++tally.failed;
        }
        if (tb::error_count() != errors)
            break;
    }

    h.drain(600 * kUs);
    if (tb::error_count() != errors && tally.failed == 0) {
        error("errors after the queue flips, while the traffic drained");
        ++tally.failed;
    }
}

}  // namespace

// ============================================================================
// Entry
// ============================================================================

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);

    Config config;
    tb::Options options;
    std::string value;
    plus_arg(argc, argv, "test", config.test);
    if (plus_arg(argc, argv, "seed", value))
        options.seed = std::strtoull(value.c_str(), nullptr, 0);
    if (plus_arg(argc, argv, "unit", value))
        config.unit = value;
    if (plus_arg(argc, argv, "prefix", value)) {
        config.unit = value;
        config.unit_prefix = true;
    }
    if (plus_arg(argc, argv, "ram", value))
        config.ram = value;
    if (plus_arg(argc, argv, "kind", value))
        config.kind = value;
    if (plus_arg(argc, argv, "copy", value))
        config.copy = std::atoi(value.c_str());
    if (plus_arg(argc, argv, "per_ram", value))
        config.per_ram = unsigned(std::atoi(value.c_str()));
    if (plus_arg(argc, argv, "headers", value))
        config.headers = unsigned(std::atoi(value.c_str()));
    if (plus_arg(argc, argv, "count", value))
        config.count = unsigned(std::atoi(value.c_str()));
    if (plus_arg(argc, argv, "load", value))
        config.load = std::atof(value.c_str());
    if (plus_arg(argc, argv, "repeat", value))
        config.repeat = unsigned(std::atoi(value.c_str()));
    if (plus_arg(argc, argv, "positions", value))
        config.positions = unsigned(std::atoi(value.c_str()));
    config.plant   = plus_arg(argc, argv, "plant", value) && value == "1";
    config.verbose = plus_arg(argc, argv, "verbose", value) && value == "1";
    if (plus_arg(argc, argv, "flips", value))
        config.flips = unsigned(std::atoi(value.c_str()));
    options.test   = config.test;

    const char* known[] = {"enumerate", "regs_sample", "regs_full", "ram_single", "ram_double",
                           "bus_header", "queue"};
    for (size_t start = 0; !config.kind.empty() && start <= config.kind.size();) {
        size_t comma = config.kind.find(',', start);
        std::string item = config.kind.substr(start, comma == std::string::npos ? std::string::npos : comma - start);
        Kind kind;
        if (!kind_from(item, kind)) {
            std::printf("FAIL %s (no such flop class %s)\n", config.test.c_str(), item.c_str());
            return 1;
        }
        start = comma == std::string::npos ? config.kind.size() + 1 : comma + 1;
    }
    if (config.test == "queue" && (config.count < 1 || config.count > 2 || config.positions < 1 ||
                                   config.positions > 256)) {
        std::printf("FAIL queue (count %u, positions %u)\n", config.count, config.positions);
        return 1;
    }
    if (std::find_if(std::begin(known), std::end(known),
                     [&](const char* name) { return config.test == name; }) == std::end(known)) {
        std::printf("FAIL %s (no such test)\n", config.test.c_str());
        return 1;
    }

    std::printf("test %s: seed %llu%s%s%s\n", config.test.c_str(), (unsigned long long)options.seed,
                config.unit.empty() ? "" : (", unit " + config.unit).c_str(),
                config.ram.empty() ? "" : (", RAM " + config.ram).c_str(),
                config.plant ? ", planted" : "");

    std::vector<Tally> tallies;
    {
        tb::Bench bench(options);
        Targets targets;
        targets.scan();

        if (config.test == "enumerate") {
            enumerate(targets);
            Tally tally{"enumeration"};
            tallies.push_back(tally);
        } else {
            Harness harness(bench, targets);
            if (bench.power_up()) {
                bench.learn(2);
                if (config.test == "regs_sample" || config.test == "regs_full") {
                    bool plain = config.kind.empty() || config.kind == "regs" || config.kind == "reset";
                    bool stages = in_list(config.kind, "stage");
                    Tally regs{plain ? "register flips" : "flop flips"};
                    Tally resets{stages ? "reset and stage flips" : "reset flop flips"};
                    run_registers(harness, config, regs, resets);
                    tallies.push_back(regs);
                    tallies.push_back(resets);
                } else if (config.test == "queue") {
                    Tally tally{config.count == 2 ? "queue double flips" : "queue single flips"};
                    run_queue(harness, config, tally);
                    tallies.push_back(tally);
                } else if (config.test == "ram_single") {
                    Tally tally{"RAM single flips"};
                    run_rams(harness, config, 1, tally);
                    tallies.push_back(tally);
                } else if (config.test == "ram_double") {
                    Tally tally{"RAM double flips"};
                    if (config.ram == "stats")
                        run_stats_double(harness, config, tally);
                    else
                        run_rams(harness, config, 2, tally);
                    tallies.push_back(tally);
                } else {
                    Tally tally{"bus header flips"};
                    run_headers(harness, config, tally);
                    tallies.push_back(tally);
                }
                bench.board.finish();
                bench.check_counters();
            }
            bench.report_figures();
        }
        bench.dut->final();
    }

    unsigned failed = 0, injected = 0;
    for (const auto& tally : tallies) {
        tally.print();
        failed += tally.failed;
        injected += tally.injected;
    }
    bool pass = tb::error_count() == 0 && failed == 0 && (injected > 0 || config.test == "enumerate");
    // a planted run that injected nothing has shown nothing
    if (config.plant && injected == 0) {
        std::printf("planted fault not injected\n");
        pass = false;
    } else if (config.plant) {
        std::printf("planted fault %s\n", pass ? "NOT detected" : "detected");
        pass = !pass;
    }
    std::printf("%s %s (%u errors)\n", pass ? "PASS" : "FAIL", config.test.c_str(), tb::error_count());
    return pass ? 0 : 1;
}
