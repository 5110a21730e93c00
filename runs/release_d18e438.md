# Release run of commit d18e438

`make release` ran on a fresh clone of commit d18e438 with its build folder
empty (flow/release.sh). It runs every full-length target side by side in
five groups and writes one log and one result per target. The summary it
wrote is below, with the figure that each target gave. The minutes are wall
time on the shared machine.

| Target | Result | Minutes | Figures |
|---|---|---|---|
| tb-full | pass | 24 | 54 of 54, with the three power-up tests on start seeds 1 to 8, scrub at full load and the statistics delta; 8.005 Gb/s and 11.91 Mframes/s with 64-byte frames, 7.848 Gb/s with mixed sizes; latency to an idle port at full load 9.334 us over 300 probes (10 us); 2,776 egress drops matched frame for frame in the oversubscribed run |
| tb-coverage | pass | 9 | 96.3 % of 2,133 RTL lines (common 96.5, ctrl 94.8, egress 94.9, ingress 99.4, port 93.4, realigner 100, top 100) against 90 % |
| fault-full | pass | 40 | 27 of 27: 19,308 of 19,308 register flips masked, 153 reset and stage flips masked, 5,128 flips of synchronizers, outgoing FIFO registers, queue pipeline and flops kept once masked, 768 single and 768 double flips in the commit-order queue RAMs all popped as written, 297 RAM single flips (296 masked, 1 unread), 112 RAM double flips reported, descriptor RAMs 24 double reported and 32 single masked, 32 bus header flips reported |
| ooc-realigner | pass | 8 | 133.99, 140.08, 139.80 MHz on seeds 1 to 3 (125) |
| ctrl-ooc | pass | 6 | clk_sup 177.30, 182.65, 167.93, 182.18 MHz on seeds 1 to 4 (166), no hold violation |
| port-ooc | FAIL | 2 | 166.83, 154.54, 170.30, 140.79 MHz on seeds 1 to 4 (166), clk_fab into txf_ready |
| egress-ooc | FAIL | 27 | 122.97, 111.26, 111.33, 110.28 MHz on seeds 1 to 4 (125) |
| ingress-ooc | FAIL | 19 | 106.89, 104.28, 108.48, 110.39 MHz on seeds 1 to 4 (125) |
| egress-mutant, realign-smoke-mutant, ctrl-plant, ctrl-stats-delta-plant, four-state-plant | pass | 1 to 5 | every planted fault caught |
| ctrl-sync-check | pass | 3 | the control unit's per-copy synchronizers are three in the netlist, and a planted shared configuration synchronizer is caught |
| gate-smoke, gate-plant | FAIL | 25, 9 | the gate-level bench did not build: its top lacked the scrub and scanner probes that the shared test code reads |
| pnr-seeds | FAIL (the summary printed pass) | 140 | placed on four seeds, region check passed on each placement, no route finished in 90 minutes (runs/pnr_full_5.md) |
| bit | FAIL | 0 | refused, because make pnr failed |

## Failures and what followed

**Place and route.** The routes of all four seeds were stopped by the
flow's 90-minute limit with 154,853, 121,452, 113,011 and 132,890 arcs left
on seeds 1 to 4, and each seed's timing check failed ("nextpnr did not
finish"). The target itself printed the four checks and returned success,
so the summary listed it as a pass. Commit 11b4348 makes
`make pnr-seeds` fail unless the committed seed and one other pass both the
timing and the region check; run again on this build folder it failed
("0 of 4 seeds pass, committed seed 1 fails"). runs/pnr_full_5.md gives the
placement estimates, the region check and the congestion figures. The
release therefore has no routed timing, crossing or hold figure, and no
bitstream. Known issue T2 holds the best routed figures, those of d8e139e.

**Port out of context.** The two spare words of `txf_ready` (the fault
finding of runs/fault_injection.md, section 8.5) put an adder and a fourth
compare before the port's flop. Commit d898c57 registers the mark less two
beside the mark, and the port then met 166 MHz on every clock of seeds 1 to
4, lowest 170.62 MHz (runs/port_ooc.md, section 9). The whole image was not
placed again with it.

**Gate-level bench.** Commit 1ed93b1 ties the probes to zero in the gate
bench's top. On a fresh clone of 05f374d, whose RTL equals that of d18e438,
`make gate-smoke` passed: 979,197 evaluations compared up to 340.8 us, every
output from 4.331 us, none different. `make gate-plant` on the same clone failed on its planted netlist fault, as it must.

**Ingress and egress out of context.** Known misses T5 and T6, with the
figures above.

## CI and later commits

CI on a fresh clone of d18e438 failed one line of the short fault list,
`flops_sample`, with two transmit frames too many in port 6's counters. The
cause was in the fault bench, which could flip a second copy of a report
toggle while the first copy's upset was still one stage on (commit 139744d,
runs/fault_injection.md section 10). CI then passed on a fresh clone of 61caf9c, which holds the fix and the later commits, in 24 min 55 s (runs/ci_61caf9c.md).

The commits after d18e438 change the fault bench, the gate bench top, the
port's transmit FIFO mark (d898c57), the floorplan's and region check's list
of distributed RAMs (2a4f1a3, with the same placement for this netlist) and
documents. tb-full, fault-full and the place and route were not run again
after them.

## Not run

The VLAN release is not built. `make model` (Murphi) was not part of this
run. No result was measured on a board.
