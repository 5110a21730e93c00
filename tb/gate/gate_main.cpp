// ============================================================================
// gate_main.cpp  Top-level test on the RTL with the gate core compared
// ============================================================================

#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>

#include "Vtb_top.h"
#include "verilated.h"

#include "tb_tests.h"

namespace {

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

// bit order of gate_diff
const char* const kOutputs[] = {
    "dcs_sel", "dcs_force", "txmux_en_a", "txmux_en_b", "txmux_clear", "tx_d", "tx_ctl_r",
    "tx_ctl_f", "mdc", "mdio_o", "mdio_oe", "phy_rst_n", "qspi_io_o", "qspi_io_oe", "alarm_n",
    "fab_rst_n", "tx_rst_n", "reg_rst_n", "rx_rst_n",
};
constexpr unsigned kOutputCount = sizeof(kOutputs) / sizeof(kOutputs[0]);

constexpr uint32_t kResetNets = 0xFu << 15;

struct Compare {
    bool     resets_armed = false;
    bool     outputs_armed = false;
    tb::Time released = 0;
    uint64_t evaluations = 0;
    uint64_t mismatches = 0;
    bool     forced = false;
    uint64_t count[kOutputCount] = {};
    tb::Time first[kOutputCount] = {};
    tb::Time last[kOutputCount] = {};
    uint64_t early[kOutputCount] = {};
    tb::Time early_last[kOutputCount] = {};
};

// the RTL's narrow outputs in the order of gate_narrow
uint32_t rtl_narrow(Vtb_top* dut)
{
    return uint32_t(dut->dcs_sel) | uint32_t(dut->dcs_force) << 1 | uint32_t(dut->txmux_en_a) << 2 |
           uint32_t(dut->txmux_en_b) << 3 | uint32_t(dut->txmux_clear) << 4 | uint32_t(dut->mdc) << 5 |
           uint32_t(dut->mdio_o) << 6 | uint32_t(dut->mdio_oe) << 7 | uint32_t(dut->phy_rst_n) << 8 |
           uint32_t(dut->qspi_io_o) << 9 | uint32_t(dut->qspi_io_oe) << 13 |
           uint32_t(dut->alarm_n) << 14;
}

}  // namespace

int main(int argc, char** argv)
{
    Verilated::commandArgs(argc, argv);

    tb::Options options;
    std::string value;
    if (plus_arg(argc, argv, "test", value))
        options.test = value;
    if (plus_arg(argc, argv, "frames", value))
        options.frames = unsigned(std::strtoul(value.c_str(), nullptr, 0));
    if (plus_arg(argc, argv, "seed", value))
        options.seed = std::strtoull(value.c_str(), nullptr, 0);

    const tb::TestCase* selected = nullptr;
    for (const auto& test : tb::test_cases())
        if (test.name == options.test)
            selected = &test;
    if (!selected) {
        std::printf("FAIL %s (no such test)\n", options.test.c_str());
        return 1;
    }

    options.absent_reference = selected->absent_reference;
    std::printf("gate test %s: frames %u, seed %llu\n", options.test.c_str(), options.frames,
                (unsigned long long)options.seed);

    Compare compare;
    {
        tb::Bench bench(options);

        // The domain resets are compared from the fall of por_n, the other
        // outputs from the release of every reset copy. During power-on reset
        // a flop that the netlist sets at configuration starts at zero in the
        // RTL, and Verilator gives it no reset edge while its reset starts low.
        bench.sim->watch([&] {
            Vtb_top* dut = bench.dut.get();
            tb::Time now = bench.sim->now();
            if (!compare.resets_armed && !dut->por_n)
                compare.resets_armed = true;
            if (!compare.resets_armed)
                return;
            if (!compare.outputs_armed && dut->rtl_released) {
                compare.outputs_armed = true;
                compare.released = now;
            }
            ++compare.evaluations;
            if (dut->gate_forced)
                compare.forced = true;
            uint32_t diff = dut->gate_diff;
            if (!diff)
                return;
            uint32_t judged = compare.outputs_armed ? diff : diff & kResetNets;
            for (unsigned k = 0; k < kOutputCount; ++k) {
                if (!((diff >> k) & 1u))
                    continue;
                if (!((judged >> k) & 1u)) {
                    ++compare.early[k];
                    compare.early_last[k] = now;
                    continue;
                }
                if (compare.count[k]++ == 0) {
                    compare.first[k] = now;
                    tb::error("gate: %s differs from the RTL at %.3f us (narrow outputs RTL 0x%05X, "
                              "gate 0x%05X)", kOutputs[k], now / 1e6, rtl_narrow(dut),
                              unsigned(dut->gate_narrow));
                }
                compare.last[k] = now;
            }
            if (judged)
                ++compare.mismatches;
        });

        if (bench.power_up()) {
            selected->run(bench);
            bench.board.finish();
            tb::Time settle = bench.sim->now() + 30 * tb::kUs;
            bench.sim->run_until([&] { return bench.sim->now() >= settle; }, 31 * tb::kUs);
            bench.check_counters();
        }
        bench.report_figures();
        std::printf("gate: %llu evaluations compared to %.1f us, every output from %.3f us, "
                    "%llu with a difference\n",
                    (unsigned long long)compare.evaluations, bench.sim->now() / 1e6,
                    compare.released / 1e6, (unsigned long long)compare.mismatches);
        for (unsigned k = 0; k < kOutputCount; ++k) {
            if (compare.early[k])
                std::printf("gate: %s differed in %llu evaluations during power-on reset, last at "
                            "%.3f us (not judged)\n", kOutputs[k],
                            (unsigned long long)compare.early[k], compare.early_last[k] / 1e6);
            if (compare.count[k])
                std::printf("gate: %s differed in %llu evaluations from %.3f to %.3f us\n",
                            kOutputs[k], (unsigned long long)compare.count[k],
                            compare.first[k] / 1e6, compare.last[k] / 1e6);
        }
        bench.dut->final();
    }

    if (compare.forced)
        tb::error("gate: the test forced a domain reset, which the gate core cannot follow");
    if (!compare.outputs_armed)
        tb::error("gate: the RTL never released every reset copy, so the outputs were not compared");

    bool pass = tb::error_count() == 0;
    std::printf("%s gate %s (%u errors)\n", pass ? "PASS" : "FAIL", options.test.c_str(),
                tb::error_count());
    return pass ? 0 : 1;
}
