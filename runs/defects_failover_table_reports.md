# Failover, table rate, transmit reports, PHY set-up and routing clocks: run record

## 1 Tests and results

Five defects were mended together. For each one a test was written from the
specification and the defect's description, run on the RTL of commit 427a50d
(before) and again on commit 2b1f59d (after: the short forms in CI,
runs/ci_2b1f59d.md, the full forms in the release run,
runs/release_2b1f59d.md). The figures are those that the tests printed.

| Defect | Test | Before (427a50d) | After (2b1f59d) |
|---|---|---|---|
| Second failover after a forced one resets the fabric; forced cut on the edge of the holds | `tb_sup` in `make ctrl-smoke` | 22 errors: dcs_force stays 1, fabric hold and reset at the switch with PLL B running, shortest clk_fab phase 2.635 ns, holds 0 cycles ahead of dcs_force | pass, holds 54 cycles ahead of every forced cut |
| Minimum frames between stations sharing table sets | `table_shared_sets`, short and full lists | short: 1,063 of 12,800 frames lost, latency up to 107 us, host read 964 us; full: 1,355 of 76,800 lost, SCRUB_PASSES 0 in 6.4 ms | short: 0 lost, latency 1.867 us; full: 0 of 76,800 lost, latency 1.870 us, host read 2.82 us, 585 table scrub steps in 6.39 ms, SCRUB_PASSES moved by 1 |
| Frame cut in its last bytes counted, frame sent whole counted with 0 bytes | `tb_port_smoke` reset sweep (0 to 60 ns after the toggle, 2 ns steps, good and bad FCS) | 31 of 62 delays wrong: 70 or 71 bytes on the pins and reported (8 to 22 ns), 72 bytes and a report of length 0 (24 to 38 ns) | 62 of 62 frames whole and reported once with length 64 and the right FCS flag |
| The same at top level | `failover_frame_ends` (short: 12 failovers aimed at frame ends, full: 48) | short: tx_frames 2 to 3 above the frames sent whole on every port, tx_bytes up to 193 short; full: 5 to 10 extra frames per port | full: tx_frames and tx_bytes equal the frames and bytes seen whole on the pins on all eight ports (1,062 to 1,068 whole, 33 to 42 cut per port), resets within 7.5 ns of their aim |
| PHY set-up writes forbidden values to a silent PHY | `tb_ctrl` in `make ctrl-smoke`, PHY 5 silent | 8 errors: 0xF3FF written to register 4 and 0xFFFF to register 0 | pass, 0x01E1 and 0x1340 written |
| Routing clocks checked by nothing | `make constraints-check-test` (part of `make lint`) | the check of 427a50d passed all 8 broken copies of flow/route_clocks.py | each broken copy refused, good files accepted |

The planted-fault table gained two rows drawn from flow/route_clocks.py
(F05, the receive clocks halved, and F06, clk_fab halved). Each was caught by
the constraint check alone; io-timing passed with F05 planted, because it
does not judge clock frequencies.

## 2 Unit timing

Out-of-context runs of the changed units, four seeds each (MHz):

| Unit | Clock (target) | Before | After |
|---|---|---|---|
| ctrl | clk_sup (166) | 177.30, 182.65, 167.93, 182.18 | 178.54, 179.63, 173.16, 178.32 |
| ingress | clk_fab (125) | 105.95, 104.28, 108.48, 110.39 | 115.41, 109.60, 112.36, 115.11 |
| port | clk_fab (166) | lowest 170.62 | 166.00, 182.32, 177.05, 180.80 |

Two earlier versions of the supervisor missed 166 MHz on one seed each
(164.50 MHz in the reference monitor, then 159.16 MHz in the sequencer's
timer restart). Restarting the timer on every state exit except the one back
to S_INIT shortened the restart decode and closed it. The first version of
the table bypass dropped ingress seed 1 to 95.60 MHz, on a path from the
W-stage vote through the result mask into the commit queue. The source port
of the mask is now decoded in stage C and registered (runs/ingress_ooc.md,
section 9). The port's seed 1 sits on its target with no margin.

## 3 Not run

No routed figure of the whole image with these changes existed when this
record was written; the layout run is recorded in runs/pnr_full_6.md. The
supervisor's fallback after a return to glitchless mode was run only in a
bench that is not committed. The fault campaign was not run on the
intermediate branches, only on the merged RTL (runs/release_2b1f59d.md).
