# Release run of commit 2b1f59d

`make release` ran on a fresh clone of commit 2b1f59d with its build folder
empty (flow/release.sh), with ROUTE_TIMEOUT raised to 10,200 s from the
flow's 5,400 s, because no route of d18e438 had finished in 5,400 s
(runs/pnr_full_5.md). It runs every full-length target side by side in five
groups and writes one log and one result per target. The commit holds the
mends of runs/defects_failover_table_reports.md: the supervisor's hold lead
and return to glitchless mode, the forwarding table's bypass and maintenance
bound, the transmit report after the last byte, the PHY set-up's values for
a silent PHY and the check of the routing clock script. The results are
below, with the figures that each target gave. The minutes are wall time on
the shared machine, on which CI of the same commit ran at the same time
(runs/ci_2b1f59d.md).

| Target | Result | Minutes | Figures |
|---|---|---|---|
| tb-full | pass | 13 | 56 of 56, with the three power-up tests on start seeds 1 to 8, table_shared_sets (0 of 76,800 frames lost, host read 2.82 us, 585 table scrub steps in 6.39 ms) and failover_frame_ends (48 failovers aimed at frame ends, transmit counters equal to the frames seen whole on every port); 8.005 Gb/s and 11.91 Mframes/s with 64-byte frames, 7.848 Gb/s with mixed sizes; latency to an idle port at full load 9.334 us over 300 probes (10 us); 2,776 egress drops matched frame for frame |
| tb-coverage | pass | 5 | 96.2 % of 2,148 RTL lines against 90 % |
| fault-full | pass | 28 | 27 of 27: 19,884 of 19,884 register flips masked, 153 reset and stage flips masked, 5,176 flips of synchronizers, outgoing FIFO registers, queue pipeline and flops kept once masked, 768 single and 768 double flips in the commit-order queue RAMs all popped as written, 297 RAM single flips (296 masked, 1 unread), 112 RAM double flips reported, descriptor RAMs 24 double reported and 32 single masked, 32 bus header flips reported |
| ooc-realigner | pass | 4 | 133.99, 140.08, 139.80 MHz on seeds 1 to 3 (125) |
| ctrl-ooc | pass | 4 | clk_sup 183.89, 170.62, 181.00, 189.57 MHz on seeds 1 to 4 (166), no hold violation |
| port-ooc | pass | 1 | clk_fab 166.00, 182.32, 177.05, 180.80 MHz, clk_tx 184.26 to 189.18, rx_clk 187.06 to 200.24 on seeds 1 to 4 (166), no hold violation, 8 crossings within bounds |
| egress-ooc | FAIL | 13 | 122.97, 111.26, 111.33, 110.28 MHz on seeds 1 to 4 (125), known miss T6 |
| ingress-ooc | FAIL | 8 | 115.41, 109.60, 112.36, 115.11 MHz on seeds 1 to 4 (125), known miss T5 |
| egress-mutant, realign-smoke-mutant, ctrl-plant, ctrl-stats-delta-plant, four-state-plant | pass | 0 to 3 | every planted fault caught (ctrl-plant 7 of 7) |
| ctrl-sync-check | pass | 1 | the control unit's per-copy synchronizers are three in the netlist, and a planted shared configuration synchronizer is caught |
| gate-smoke | pass | 19 | 979,197 evaluations compared to 340.8 us, every output from 4.331 us, none different |
| gate-plant | pass | 11 | the planted netlist fault differed in 923,144 evaluations and failed the bench |
| pnr-seeds | FAIL | 204 | placed on four seeds, region check passed on each placement; no route finished: seeds 2 and 4 stopped at 10,200 s with 144,965 and 116,636 arcs left, seeds 1 and 3 stopped at 6,850 and 6,949 s by a mistaken kill command with 91,689 and 76,501 left (runs/pnr_full_6.md) |
| bit | FAIL | 55 | no bitstream: the target began routing seed 1 again, because that seed's stopped route had left no result, and was stopped by hand |

The synthesized netlist has 52,481 LUT4, 2,473 CCU2C, 548 TRELLIS_DPR16X4,
49,482 flops and 113 DP16KD. The netlist check passed with 331 groups and
6,628 bits per copy (86 voted in every copy, 245 with one shared next state
voted in copy 0), 15 reset synchronizers and 2 clock multiplexers.

`make model-fwd model-fwd-bugs` ran again on the same RTL outside the
release: the three passing runs gave exactly the state counts of runs/model_fwd.md,
section 7, and all eight broken variants gave their counterexamples.

## Failures and what followed

**Place and route.** With the raised limit the routes still did not finish.
A run of the same netlist without the copy regions routed in 15 minutes, so
the regions, with one column in six per copy, are what makes the image
unroutable. Pairs of columns, two in nine per copy (commit d8420b6, now the
floorplan), lowered the placed wirelength by 12 % and brought one seed to 185
arcs left, but no route finished either. runs/pnr_full_6.md gives the runs.
The release therefore has no routed timing, crossing or hold figure and no
bitstream, as known issue T2 states.

**Ingress and egress out of context.** Known misses T5 and T6, with the
figures above.

Everything else passed, and CI of the same commit passed
(runs/ci_2b1f59d.md).
