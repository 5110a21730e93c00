# CI on a fresh clone of commit 2b1f59d

`bash .ci/run` ran on a fresh clone of 2b1f59d with an empty HOME, TERM=dumb
and CI=true, on this machine while the release run of the same commit
shared it. It passed in 24 min 49 s.

| Step | Result |
|---|---|
| Lint, pin plan, netlist, timing, region and constraint check tests | pass; the constraint check refused 8 broken copies of the routing clock script and 2 of the packing clocks and LPF |
| I/O timing budgets (io-timing, io-timing-test) | pass, 75 budget lines; test_check_io 7 of 7 |
| Clock multiplexer flips (clkmux-test) | pass |
| Unit benches (port with the transmit reset sweep, ingress, egress, realigner, control with the supervisor and silent PHY checks, statistics delta) | pass |
| Reference model | 30 of 30 |
| Realigner exhaustive | 14,601 of 14,601 |
| Top-level testbench, short list | 30 of 30, with table_shared_sets and failover_frame_ends |
| Four-state run | pass, 629 bits, none unknown |
| Fault injection, short list | 11 of 11 |
| Planted faults of the campaign | 10 of 10 caught, plant_lookup_head failing as its listed miss |
| Synthesis and netlist check | 331 groups, 6,628 bits per copy (86 voted in every copy, 245 with one shared next state), 15 reset synchronizers, 2 clock multiplexers |
| Packing | 62,717 logic cells of 83,640 (74 %), capacity check passed |
| Planted-fault table (make faults) | 6 of 6 caught, among them F05 and F06 in the routing clock script |

Against 61caf9c the netlist has 8 groups and 32 bits per copy more (the
table's bypass selects and maintenance count, the transmit MAC's frame end
steps and its report toggle group, and the report reset synchronizers) and
589 logic cells more.
