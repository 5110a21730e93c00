# CI run on a fresh clone at commit 345f9b9

## Run

A fresh clone of commit 345f9b9 was run with `bash .ci/run` under `env -i`
with CI=true, an empty HOME and TERM=dumb, as CI runs it. The run took
14 min 11 s (851 s) on 15 cores, while three routing runs and one placement shared the
machine, and exited 0. A run at commit be8406e, the last change to the
RTL, passed the same way in 12 min 58 s (778 s), and one at 04ce2e7
(runs/ci_04ce2e7.md) in 13 min 56 s.

## Results

The results of each stage are given in the next table.

| Stage | Result |
|---|---|
| lint (Verilator, unit lints, pin plan and wrong-bank check, clock constraints, netlist, timing and region checks on their good and broken inputs) | pass; the TMR check refused 6 broken netlists, the timing check 8 broken reports and the region check 9 broken placements |
| reference model unit tests | 29 passed, 0 failed; planted admission bug caught |
| port, control, ingress, egress, realigner smoke benches | pass; planted faults caught |
| exhaustive realigner test | 14,601 passed, 0 failed |
| top-level testbench, short list | 24 passed, 0 failed |
| fault injection, short list | 7 passed, 0 failed; 1 listed known miss (ram_double_desc) |
| fault injection, planted checks | 3 passed, 0 failed |
| synthesis and netlist check | 236 triplicated groups, 5,124 protected bits (54 groups voted in every copy, 182 in copy 0), 14 reset synchronizers in three copies |
| packing and capacity | TRELLIS_COMB 55,026 of 83,640 (65 %), TRELLIS_FF 42,726 (51 %), DP16KD 113 of 208, every resource within the device |
| planted-fault table | 4 of 4 caught (F01 to F03 in RTL, F04 in the LPF) |

Some figures printed by the short top-level list:

    PASS latency_worst (10.8 s)
        [     160.729 us] probe latency to idle port 7: max 3.110 us over 4 probes
    PASS line_rate_64 (8.9 s)
        [      64.431 us] aggregate 8.462 Gb/s on the wire (8.000 at line rate), 12.59 Mframes/s

The short list sends few frames per test, so these are not full-length
results, and `make tb-full` was not run at this commit.

## Not covered

Place and route and its timing, crossing and region checks are outside CI
(runs/pnr_full_3.md). The control unit's synchronizer check (`make
ctrl-sync-check`) is a full-size target and did not run here.
