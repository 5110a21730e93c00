# CI run on a fresh clone at commit 57f0896

## Run

A fresh clone of commit 57f0896 was run with `bash .ci/run` under `env -i`
with CI=true, an empty HOME and TERM=dumb, as CI runs it. The run took
12 min 9 s on 15 cores, while three place-and-route runs shared the
machine, and exited 0. Runs at commit 7fb4d83 (14 min 57 s) and at commit
3bc972e (15 min 43 s, after the flow and document changes that followed)
passed as well, with the same results.

## Results

The results of each stage are given in the next table.

| Stage | Result |
|---|---|
| lint (Verilator, unit lints, pin plan and wrong-bank check, clock constraints, netlist check and timing check on their good and broken inputs) | pass; the TMR check refused 6 broken netlists and the timing check 7 broken reports |
| reference model unit tests | 29 passed, 0 failed; planted admission bug caught |
| port, control, ingress, egress, realigner smoke benches | pass; planted faults caught |
| exhaustive realigner test | 14,601 passed, 0 failed |
| top-level testbench, short list | 24 passed, 0 failed |
| fault injection, short list | 7 passed, 0 failed; 1 listed known miss (ram_double_desc) |
| fault injection, planted checks | 3 passed, 0 failed |
| synthesis and netlist check | 185 triplicated groups, 4,024 protected bits (117 groups voted in every copy, 68 in copy 0), 14 reset synchronizers in three copies |
| packing and capacity | TRELLIS_COMB 69,656 of 83,640 (83 %), every resource within the device |
| planted-fault table | 4 of 4 caught (F01 to F03 in RTL, F04 in the LPF) |

Some figures printed by the short top-level list:

    PASS latency_worst (5.1 s)
        probe latency to idle port 7: max 3.046 us over 4 probes
    PASS line_rate_64 (3.7 s)
        aggregate 8.489 Gb/s on the wire (8.000 at line rate), 12.63 Mframes/s

The short list sends few frames per test, so these are not full-length
results, and `make tb-full` was not run at this commit.

## Not covered

Place and route and its timing, crossing and region checks are outside CI
(runs/pnr_full_2.md).
