// ============================================================================
// tb_bench.cpp  Clock tree, bus models and taps around psw_core
// ============================================================================

#include "tb_bench.h"

#include "Vtb_top.h"

namespace tb {

namespace {

constexpr uint16_t kRegId         = 0x0000;
constexpr uint16_t kRegPortEnable = 0x0020;
constexpr uint16_t kRegStat       = 0x1000;
constexpr uint32_t kIdValue       = 0x50535701;

double uniform(std::mt19937_64& rng, double low, double high)
{
    return std::uniform_real_distribution<double>(low, high)(rng);
}

}  // namespace

// ============================================================================
// Construction
// ============================================================================

Bench::Bench(const Options& opts)
    : options(opts), rng(opts.seed), dut(new Vtb_top), sim(new Sim(dut.get())), board(model)
{
    model.power_on_reset();
    build_clocks();

    for (unsigned p = 0; p < kPorts; ++p) {
        rx[p].reset(new RgmiiRx(*sim, rx_clock[p], p));
        rx[p]->on_done([this](unsigned port, const RxFrame& frame, Time end) {
            board.rx_done(port, frame, end);
        });
        tx[p].reset(new RgmiiTx(*sim, p));
        tx[p]->on_done([this](unsigned port, const TxFrame& frame) { board.tx_done(port, frame); });
    }
    qspi.reset(new QspiHost(*sim, options.qspi_mhz));
    mdio.reset(new MdioPhys(*sim));

    fab_net->on_rise([this] { fabric_tap(); });
    tx_net->on_rise([this] { transmit_tap(); });
    sim->watch([this] { clock_watch(); });
    sim->watch([this] { fabric_reset_watch(); });
    sim->watch([this] { qspi->line_update(true); });
    sim->watch([this] { mdio->watch(); });
}

Bench::~Bench() = default;

// Every clock gets its own offset, phase and slow wander. The three outputs
// of one PLL share the offset of that PLL's reference.
void Bench::build_clocks()
{
    double max_ppm = options.max_ppm;
    double wander  = max_ppm / 5;
    double base    = max_ppm - wander;
    auto phase = [this](double mhz) { return Time(uniform(rng, 0, 1e6 / mhz)); };
    auto add = [&](const char* name, double mhz, double ppm) {
        return sim->add_clock(std::make_unique<Clock>(name, mhz, ppm, wander,
                                                      uniform(rng, 50, 200), phase(mhz)));
    };

    sup = add("clk_sup", 103.0, uniform(rng, -2000, 2000));
    sup->on_drive([this](bool level) { dut->clk_sup = level; sim->dirty(); });

    const char* names[2][4] = {{"ref_a", "fab_a", "tx_a", "reg_a"},
                               {"ref_b", "fab_b", "tx_b", "reg_b"}};
    for (int k = 0; k < 2; ++k) {
        double ppm = uniform(rng, -base, base);
        ref[k]     = add(names[k][0], 25.0, ppm);
        fab_src[k] = add(names[k][1], 93.75, ppm);
        tx_src[k]  = add(names[k][2], 125.0, ppm);
        reg_src[k] = add(names[k][3], 50.0, ppm);
    }
    ref[0]->on_drive([this](bool level) { dut->ref_a = level; sim->dirty(); });
    ref[1]->on_drive([this](bool level) { dut->ref_b = level; sim->dirty(); });

    fab_net.reset(new ClockNet("clk_fab", ClockNet::Kind::dcs, fab_src[0], fab_src[1]));
    reg_net.reset(new ClockNet("clk_reg", ClockNet::Kind::gated, reg_src[0], reg_src[1]));
    tx_net.reset(new ClockNet("clk_tx", ClockNet::Kind::gated, tx_src[0], tx_src[1]));
    fab_net->on_drive([this](bool level) { dut->clk_fab = level; sim->dirty(); });
    reg_net->on_drive([this](bool level) { dut->clk_reg = level; sim->dirty(); });
    tx_net->on_drive([this](bool level) { dut->clk_tx = level; sim->dirty(); });

    for (unsigned p = 0; p < kPorts; ++p) {
        std::string name = "rx_clk" + std::to_string(p);
        rx_clock[p] = sim->add_clock(std::make_unique<Clock>(
            name, 125.0, uniform(rng, -base, base), wander, uniform(rng, 50, 200), phase(125.0)));
        rx_clock[p]->on_drive([this, p](bool level) {
            dut->rx_clk = uint8_t((dut->rx_clk & ~(1u << p)) | (unsigned(level) << p));
            sim->dirty();
        });
    }
}

// ============================================================================
// Taps
// ============================================================================

// Sampled before the rising edge of clk_fab, so the values are those of the
// cycle that ends here. Commits go first, then admissions, then releases,
// because an admission sees the free space before this cycle's release.
void Bench::fabric_tap()
{
    if (!taps_armed_ || !dut->por_n || dut->fab_held)
        return;
    if (dut->ev_commit_valid)
        board.commit(dut->ev_commit_port, dut->ev_commit_seq, dut->ev_commit_len,
                     dut->ev_commit_mask);
    if (dut->ev_admit_valid)
        board.admit(dut->ev_admit_src, dut->ev_admit_seq, dut->ev_admit_mask,
                    dut->ev_admit_granted);
    if (dut->ev_release_valid) {
        for (unsigned p = 0; p < kPorts; ++p) {
            if (!(dut->ev_release_valid & (1u << p)))
                continue;
            unsigned lsb = 11 * p;
            uint64_t low  = dut->ev_release_bytes[lsb / 32];
            uint64_t high = lsb / 32 + 1 < 3 ? dut->ev_release_bytes[lsb / 32 + 1] : 0;
            unsigned bytes = unsigned(((high << 32 | low) >> (lsb % 32)) & 0x7FF);
            board.release(p, bytes);
        }
    }
}

void Bench::transmit_tap()
{
    uint64_t data = dut->tx_d;
    for (unsigned p = 0; p < kPorts; ++p)
        tx[p]->sample(uint8_t(data >> (8 * p)), (dut->tx_ctl_r >> p) & 1, (dut->tx_ctl_f >> p) & 1,
                      sim->now());
}

void Bench::clock_watch()
{
    Time now = sim->now();
    fab_net->request(dut->dcs_sel, dut->dcs_force, now);
    reg_net->enables(!dut->dcs_sel, dut->dcs_sel, dut->txmux_clear, now);
    tx_net->enables(dut->txmux_en_a, dut->txmux_en_b, dut->txmux_clear, now);
}

// Every fabric reset after power-up, forced by a test or by the supervisor,
// is handed to the scoreboard when it takes effect.
void Bench::fabric_reset_watch()
{
    bool held = dut->fab_held;
    if (held == fabric_held_)
        return;
    fabric_held_ = held;
    if (!taps_armed_)
        return;
    if (held) {
        fabric_reset_seen_ = true;
        board.fabric_reset_begin(sim->now());
    } else if (fabric_reset_seen_) {
        board.fabric_reset_end(sim->now());
    }
}

// ============================================================================
// Power and references
// ============================================================================

bool Bench::power_up()
{
    // Configuration ends with every flop at its configured value and the
    // power-on count at zero, so por_n is low from time 0. Every input,
    // clocks included, is driven before the first evaluation: the testbench
    // is built with --x-initial-edge, so a reset that is asserted then acts
    // at once, and a clock that started high would lose its first edge.
    dut->por_n = 0;
    dut->clk_sup = 0;
    dut->clk_fab = 0;
    dut->clk_reg = 0;
    dut->clk_tx = 0;
    dut->rx_clk = 0;
    dut->ref_a = 0;
    dut->ref_b = 0;
    dut->rx_d = 0;
    dut->rx_ctl_r = 0;
    dut->rx_ctl_f = 0;
    dut->pll_lock_a = 0;
    dut->pll_lock_b = 0;
    dut->qspi_cs_n = 0;
    dut->qspi_sck = 0;
    dut->qspi_io_i = 0xF;
    dut->mdio_i = 1;
    dut->force_fab_rst = 0;
    dut->force_tx_rst = 0;
    dut->force_reg_rst = 0;
    dut->force_rx_rst = 0;
    sim->dirty();

    sup->start(0);
    for (int k = 0; k < 2; ++k) {
        if (k == options.absent_reference)
            continue;
        ref[k]->start(0);
        fab_src[k]->start(0);
        tx_src[k]->start(0);
        reg_src[k]->start(0);
    }
    for (auto* clock : rx_clock)
        clock->start(0);

    // chip select rises once during power-on reset, as a host leaving reset does
    sim->at(100 * kNs, [this] { dut->qspi_cs_n = 1; sim->dirty(); });
    sim->at(1 * kUs, [this] {
        dut->pll_lock_a = options.absent_reference != 0;
        dut->pll_lock_b = options.absent_reference != 1;
        sim->dirty();
    });
    sim->at(2 * kUs, [this] {
        dut->por_n = 1;
        taps_armed_ = true;
        sim->dirty();
        for (auto& monitor : tx)
            monitor->arm(true);
    });
    sim->at(1500 * kNs, [this] {
        if (dut->alarm_n != 7)
            error("alarm lines 0x%X during power-on reset, expected all high", dut->alarm_n);
    });
    sim->run_for(3 * kUs);

    // the first transfer after power-up must itself be served correctly
    for (int attempt = 0; attempt < 100; ++attempt) {
        QspiHost::Result result = qspi->transfer(QspiHost::kRead, kRegId, 0, QspiHost::kCycles);
        if (result.ok() && (result.status & 0x02)) {
            if (result.data != kIdValue)
                error("ID reads 0x%08X, expected 0x%08X", result.data, kIdValue);
            powered_at = sim->now();
            return true;
        }
        if ((result.status & 0xF0) != 0xA0)
            error("power-up: QSPI status byte 0x%02X without the 0xA pattern", result.status);
        sim->run_for(2 * kUs);
    }
    error("power-up: register domain not ready after %.1f us", sim->now() / 1e6);
    return false;
}

void Bench::set_lock(int which, bool locked)
{
    if (which == 0)
        dut->pll_lock_a = locked;
    else
        dut->pll_lock_b = locked;
    sim->dirty();
}

void Bench::stop_reference(int which, bool stop_pll)
{
    ref[which]->stop();
    if (stop_pll) {
        fab_src[which]->stop();
        tx_src[which]->stop();
        reg_src[which]->stop();
        set_lock(which, false);
    }
}

void Bench::start_reference(int which)
{
    Time now = sim->now();
    ref[which]->start(now);
    fab_src[which]->start(now);
    tx_src[which]->start(now);
    reg_src[which]->start(now);
}

// ============================================================================
// Stations and frames
// ============================================================================

psw::MacAddress Bench::station(unsigned port, unsigned index)
{
    return {0x02, 0x50, 0x53, 0x57, uint8_t(port), uint8_t(index)};
}

psw::Frame Bench::make_frame(const psw::MacAddress& da, const psw::MacAddress& sa, size_t length)
{
    uint32_t seed = uint32_t(rng());
    return psw::build_frame_length(da, sa, 0x0800, length, seed);
}

size_t Bench::random_length()
{
    // a third at each end of the range, the rest spread between
    unsigned pick = unsigned(rng() % 6);
    if (pick == 0)
        return 64 + rng() % 8;
    if (pick == 1)
        return 1518 - rng() % 8;
    return 64 + rng() % (1518 - 64 + 1);
}

void Bench::send(unsigned port, psw::Frame frame, unsigned gap, unsigned tag, int er_at,
                 int er_len)
{
    RxFrame item;
    item.bytes  = std::move(frame);
    item.gap    = std::max(gap, 12u);
    item.tag    = tag;
    item.er_at  = er_at;
    item.er_len = er_len;
    rx[port]->send(std::move(item));
}

void Bench::learn(unsigned stations_per_port)
{
    psw::MacAddress broadcast = {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};
    for (unsigned k = 0; k < stations_per_port; ++k)
        for (unsigned p = 0; p < kPorts; ++p)
            send(p, make_frame(broadcast, station(p, k), 64), 40);
    if (!drain(200 * kUs))
        error("learning traffic did not drain");
}

bool Bench::rx_idle() const
{
    for (const auto& driver : rx)
        if (!driver->idle())
            return false;
    return true;
}

bool Bench::drain(Time timeout)
{
    auto done = [this] {
        if (!rx_idle() || !board.quiet())
            return false;
        for (const auto& monitor : tx)
            if (monitor->busy())
                return false;
        return true;
    };
    bool ok = sim->run_until(done, timeout);
    if (ok) {
        // anything still in flight shows up within a few microseconds
        sim->run_for(3 * kUs);
        ok = done();
    }
    if (!ok)
        error("traffic did not drain within %.0f us", double(timeout) / 1e6);
    return ok;
}

// ============================================================================
// Registers
// ============================================================================

// A refused read (read_valid at 0) and a refused write (ready or write_done
// at 0) are repeated, as the host protocol requires.
uint32_t Bench::read(uint16_t address)
{
    for (int attempt = 0; attempt < 50; ++attempt) {
        QspiHost::Result result = qspi->read(address);
        if (result.read_valid())
            return result.data;
        if (result.data != 0)
            error("QSPI read 0x%04X without read_valid returned 0x%08X, not 0", address,
                  result.data);
    }
    error("QSPI read 0x%04X never returned read_valid", address);
    return 0;
}

void Bench::write(uint16_t address, uint32_t value)
{
    bool taken = false;
    for (int attempt = 0; attempt < 50 && !taken; ++attempt)
        taken = qspi->write(address, value).write_taken();
    if (!taken) {
        error("QSPI write of 0x%08X to 0x%04X never accepted", value, address);
        return;
    }

    // a later transfer's write_done shows that the write has been applied
    for (int attempt = 0; attempt < 50; ++attempt)
        if (qspi->read(kRegId).status & 0x04)
            return;
    error("write of 0x%08X to 0x%04X never reported done", value, address);
}

uint64_t Bench::read_counter(unsigned port, unsigned counter)
{
    uint16_t address = uint16_t(kRegStat + 8 * (16 * port + counter));
    uint64_t low  = read(address);
    uint64_t high = read(uint16_t(address + 4));
    return high << 32 | low;
}

void Bench::baseline_counters()
{
    for (unsigned p = 0; p < kPorts; ++p)
        for (unsigned c = 0; c < psw::kCounters; ++c) {
            rtl_base_[p][c]   = read_counter(p, c);
            model_base_[p][c] = model.counter(p, c);
        }
}

bool Bench::check_counters()
{
    unsigned mismatches = 0;
    for (unsigned p = 0; p < kPorts; ++p)
        for (unsigned c = 0; c < psw::kCounters; ++c) {
            uint64_t rtl      = read_counter(p, c) - rtl_base_[p][c];
            uint64_t expected = model.counter(p, c) - model_base_[p][c];
            if (rtl != expected) {
                ++mismatches;
                error("counter %s of port %u reads %llu, model %llu", psw::counter_name(c), p,
                      (unsigned long long)rtl, (unsigned long long)expected);
            }
        }
    return mismatches == 0;
}

void Bench::set_port_enable(uint8_t mask)
{
    write(kRegPortEnable, mask);
    model.set_port_enable(mask);
    uint32_t back = read(kRegPortEnable);
    if ((back & 0xFF) != mask)
        error("PORT_ENABLE reads 0x%02X after writing 0x%02X", back & 0xFF, mask);
}

// ============================================================================
// Domain resets
// ============================================================================

// The force goes on at once (asynchronous assertion) and comes off 100 ps
// after a rising edge of the domain clock (synchronous release), so the
// first cycle after the reset is the next rising edge.
void Bench::reset_domain(Domain domain, unsigned cycles, unsigned port,
                         std::function<void()> on_release)
{
    std::function<uint64_t()> edges;
    std::function<Time()> last_rise;
    std::function<void(bool)> force;
    switch (domain) {
    case Domain::fabric:
        edges = [this] { return fab_net->rises(); };
        last_rise = [this] { return fab_net->last_rise(); };
        force = [this](bool on) { dut->force_fab_rst = on; };
        break;
    case Domain::tx:
        edges = [this] { return tx_net->rises(); };
        last_rise = [this] { return tx_net->last_rise(); };
        force = [this](bool on) { dut->force_tx_rst = on; };
        break;
    case Domain::reg:
        edges = [this] { return reg_net->rises(); };
        last_rise = [this] { return reg_net->last_rise(); };
        force = [this](bool on) { dut->force_reg_rst = on; };
        break;
    case Domain::rx:
        edges = [this, port] { return rx_clock[port]->rises(); };
        last_rise = [this, port] { return rx_clock[port]->last_rise(); };
        force = [this, port](bool on) {
            dut->force_rx_rst = uint8_t(on ? dut->force_rx_rst | (1u << port)
                                           : dut->force_rx_rst & ~(1u << port));
        };
        break;
    }

    force(true);
    sim->dirty();
    uint64_t target = edges() + cycles;
    sim->run_until([&] { return edges() >= target; }, 100 * kUs);
    Time release = last_rise() + 100;
    sim->at(release, [this, force, on_release] {
        force(false);
        sim->dirty();
        if (on_release)
            on_release();
    });
    sim->run_until([this, release] { return sim->now() >= release; }, 1 * kUs);
    reset_released = release;
}

// ============================================================================
// Reporting
// ============================================================================

void Bench::report_figures()
{
    const auto& f = board.figures();
    note("frames: %llu good and %llu bad in, %llu committed, %llu admitted, %llu egress drops, "
         "%llu out (%llu bytes), %llu lost in reset windows",
         (unsigned long long)f.rx_good, (unsigned long long)f.rx_bad,
         (unsigned long long)f.commits, (unsigned long long)f.admits,
         (unsigned long long)f.drops, (unsigned long long)f.tx_frames,
         (unsigned long long)f.tx_bytes, (unsigned long long)f.lost_in_window);
    note("latency last byte in to first byte out: max %.3f us over %llu frames",
         f.latency_max / 1e6, (unsigned long long)f.latency_count);
    note("simulated %.1f us in %llu evaluations", sim->now() / 1e6,
         (unsigned long long)sim->evals());
}

}  // namespace tb
