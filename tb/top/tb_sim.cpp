// ============================================================================
// tb_sim.cpp  Event scheduler, drifting clocks and clock switches
// ============================================================================

#include "tb_sim.h"

#include <cstdarg>

#include "Vtb_top.h"

namespace tb {

// ============================================================================
// Error log
// ============================================================================

namespace {
unsigned  errors_seen = 0;
const Sim* current_sim = nullptr;
constexpr unsigned kPrintedErrors = 40;
}

Time sim_now() { return current_sim ? current_sim->now() : 0; }

void error(const char* format, ...)
{
    ++errors_seen;
    if (errors_seen > kPrintedErrors) {
        if (errors_seen == kPrintedErrors + 1)
            std::printf("  [%12.3f us] ERROR further errors not printed\n", sim_now() / 1e6);
        return;
    }
    std::va_list args;
    va_start(args, format);
    std::printf("  [%12.3f us] ERROR ", sim_now() / 1e6);
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
    std::fflush(stdout);
}

void note(const char* format, ...)
{
    std::va_list args;
    va_start(args, format);
    std::printf("  [%12.3f us] ", sim_now() / 1e6);
    std::vprintf(format, args);
    std::printf("\n");
    va_end(args);
    std::fflush(stdout);
}

unsigned error_count() { return errors_seen; }

// ============================================================================
// Clock
// ============================================================================

Clock::Clock(std::string name, double mhz, double ppm, double wander_ppm,
             double wander_period_us, Time phase)
    : name_(std::move(name)),
      nominal_half_(1e6 / mhz / 2),
      ppm_(ppm),
      wander_ppm_(wander_ppm),
      wander_period_(wander_period_us * 1e6),
      wander_phase_(double(phase % 997) / 997.0 * 2 * M_PI),
      edge_time_(double(phase)),
      next_(phase)
{
}

double Clock::half_period(Time now) const
{
    double ppm = ppm_;
    if (wander_ppm_ != 0 && wander_period_ > 0)
        ppm += wander_ppm_ * std::sin(2 * M_PI * double(now) / wander_period_ + wander_phase_);
    return nominal_half_ * (1 + ppm * 1e-6);
}

void Clock::start(Time now)
{
    if (running_)
        return;
    running_   = true;
    edge_time_ = std::max(edge_time_, double(now));
    next_      = Time(std::llround(edge_time_));
    if (next_ <= now)
        next_ = now + 1;
}

void Clock::toggle(Time now)
{
    level_ = !level_;
    if (drive_)
        drive_(level_);
    if (level_) {
        ++rises_;
        last_rise_ = now;
        for (auto& callback : rise_)
            callback();
    } else {
        for (auto& callback : fall_)
            callback();
    }
    half_ = half_period(now);
    edge_time_ += half_;
    next_ = Time(std::llround(edge_time_));
    if (next_ <= now)
        next_ = now + 1;
}

// ============================================================================
// Switched clock net
// ============================================================================

ClockNet::ClockNet(std::string name, Kind kind, Clock* a, Clock* b)
    : name_(std::move(name)), kind_(kind), source_{a, b}
{
    a->on_rise([this] { source_edge(0, true, sim_now()); });
    a->on_fall([this] { source_edge(0, false, sim_now()); });
    b->on_rise([this] { source_edge(1, true, sim_now()); });
    b->on_fall([this] { source_edge(1, false, sim_now()); });
}

void ClockNet::request(int source, bool forced, Time now)
{
    want_   = source;
    forced_ = forced;
    update(now);
}

void ClockNet::enables(bool enable_a, bool enable_b, bool clear, Time now)
{
    request_[0] = enable_a;
    request_[1] = enable_b;
    clear_      = clear;
    if (clear) {
        for (auto& stage : enable_)
            stage[0] = stage[1] = false;
        update(now);
    }
}

void ClockNet::source_edge(int source, bool level, Time now)
{
    if (kind_ == Kind::gated && !level) {
        enable_[source][1] = enable_[source][0] && !clear_;
        enable_[source][0] = request_[source] && !clear_;
    }
    update(now);
}

void ClockNet::update(Time now)
{
    bool value;
    if (kind_ == Kind::gated) {
        value = (source_[0]->level() && enable_[0][1]) || (source_[1]->level() && enable_[1][1]);
    } else {
        if (want_ != sel_) {
            if (forced_) {
                sel_  = want_;
                hold_ = false;
            } else if (!out_) {
                sel_  = want_;
                hold_ = true;
            }
        }
        if (hold_) {
            if (!source_[sel_]->level())
                hold_ = false;
            value = false;
        } else {
            value = source_[sel_]->level();
        }
    }

    if (value == out_)
        return;
    out_ = value;
    if (drive_)
        drive_(out_);
    if (out_) {
        ++rises_;
        last_rise_ = now;
        for (auto& callback : rise_)
            callback();
    } else {
        for (auto& callback : fall_)
            callback();
    }
}

// ============================================================================
// Scheduler
// ============================================================================

Sim::Sim(Vtb_top* dut) : dut_(dut) { current_sim = this; }

Clock* Sim::add_clock(std::unique_ptr<Clock> clock)
{
    clocks_.push_back(std::move(clock));
    return clocks_.back().get();
}

void Sim::at(Time when, std::function<void()> action)
{
    actions_.push({std::max(when, now_), order_++, std::move(action)});
}

// One timestamp: every edge and action due now reads the outputs of the last
// evaluation and sets inputs, then the model is evaluated once.
bool Sim::step()
{
    Time next = INT64_MAX;
    for (auto& clock : clocks_)
        if (clock->running() && clock->next_edge() < next)
            next = clock->next_edge();
    if (!actions_.empty() && actions_.top().when < next)
        next = actions_.top().when;
    if (next == INT64_MAX)
        return false;
    now_ = next;

    for (auto& clock : clocks_)
        if (clock->running() && clock->next_edge() == now_)
            clock->toggle(now_);
    while (!actions_.empty() && actions_.top().when == now_) {
        auto action = actions_.top().action;
        actions_.pop();
        action();
    }

    // the RTL's own checks print $time, so it follows the scheduler
    dut_->contextp()->time(uint64_t(now_));
    for (int pass = 0; dirty_ && pass < 4; ++pass) {
        dirty_ = false;
        dut_->eval();
        ++evals_;
        for (auto& watcher : watchers_)
            watcher();
    }
    return true;
}

void Sim::run_for(Time duration)
{
    Time end = now_ + duration;
    bool marker = false;
    at(end, [&marker] { marker = true; });
    while (!marker && step()) {
    }
}

bool Sim::run_until(const std::function<bool()>& done, Time timeout)
{
    Time end = now_ + timeout;
    while (!done()) {
        if (now_ >= end)
            return false;
        if (!step())
            return false;
    }
    return true;
}

}  // namespace tb
