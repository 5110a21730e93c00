# CI on a fresh clone of commit 61caf9c

`bash .ci/run` ran on a fresh clone of 61caf9c with an empty HOME, TERM=dumb
and CI=true, on this machine while other runs shared it. It passed in
24 min 55 s (161 min of CPU).

| Step | Result |
|---|---|
| Lint, pin plan, netlist, timing and region check tests | pass; test_check_tmr refused 12 broken netlists, the region check 16 broken placements |
| I/O timing budgets (io-timing, io-timing-test) | pass; test_check_io 7 of 7 |
| Clock multiplexer flips (clkmux-test) | pass; the single-flop multiplexer refused with 568 and 487 errors |
| Unit benches (port, ingress, egress, realigner, control, statistics delta) | pass |
| Reference model | 30 of 30 |
| Realigner exhaustive | 14,601 of 14,601 |
| Top-level testbench, short list | 28 of 28 |
| Four-state run | pass, 629 bits, none unknown |
| Fault injection, short list | 11 of 11 |
| Planted faults of the campaign | 10 of 10 caught, plant_lookup_head failing as its listed miss |
| Synthesis and netlist check | 323 groups, 6,596 bits per copy (78 voted in every copy, 245 with one shared next state), 15 reset synchronizers, 2 clock multiplexers |
| Packing | 62,128 logic cells of 83,640 (74 %), capacity check passed |
| Planted-fault table (make faults) | 4 of 4 caught |

The netlist has 16 groups and 160 bits per copy more than d18e438, the
registered mark less two of each port's two FIFOs (d898c57).
