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

struct Compare {
    bool     armed = false;
    uint64_t evaluations = 0;
    uint64_t mismatches = 0;
    uint32_t seen = 0;
    bool     forced = false;
};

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

        // Compared from the fall of por_n: before it, flops that the netlist
        // sets at configuration and the RTL leaves at zero may differ.
        bench.sim->watch([&] {
            Vtb_top* dut = bench.dut.get();
            if (!compare.armed && !dut->por_n)
                compare.armed = true;
            if (!compare.armed)
                return;
            ++compare.evaluations;
            if (dut->gate_forced)
                compare.forced = true;
            uint32_t diff = dut->gate_diff;
            if (!diff)
                return;
            ++compare.mismatches;
            for (unsigned k = 0; k < kOutputCount; ++k)
                if ((diff >> k) & 1u && !((compare.seen >> k) & 1u)) {
                    tb::error("gate: %s differs from the RTL at %.3f us", kOutputs[k],
                              bench.sim->now() / 1e6);
                    compare.seen |= 1u << k;
                }
        });

        if (bench.power_up()) {
            selected->run(bench);
            bench.board.finish();
            tb::Time settle = bench.sim->now() + 30 * tb::kUs;
            bench.sim->run_until([&] { return bench.sim->now() >= settle; }, 31 * tb::kUs);
            bench.check_counters();
        }
        bench.report_figures();
        std::printf("gate: %llu evaluations compared, %llu with a difference, to %.1f us\n",
                    (unsigned long long)compare.evaluations,
                    (unsigned long long)compare.mismatches, bench.sim->now() / 1e6);
        bench.dut->final();
    }

    if (compare.forced)
        tb::error("gate: the test forced a domain reset, which the gate core cannot follow");
    if (compare.evaluations == 0)
        tb::error("gate: nothing compared");

    bool pass = tb::error_count() == 0;
    std::printf("%s gate %s (%u errors)\n", pass ? "PASS" : "FAIL", options.test.c_str(),
                tb::error_count());
    return pass ? 0 : 1;
}
