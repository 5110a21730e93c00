# Whole image placed and routed with interleaved copy columns

## Runs

Yosys 0.69 (flow/synth.tcl, synth_ecp5 -nowidelut) and nextpnr-ecp5 0.11.1
on the LFE5U-85F-8, CABGA381, with constraints/psw.lpf, flow/clocks.py before
packing and flow/floorplan.py before placement, static placer and router2
unless a row says otherwise. Each netlist was synthesized by `make synth
pack` at the commit named. Five netlists were run, from 69,656 logic cells
down to 55,026, as the area work of the units landed, and the one routed run
is given in its own section below.

| Commit  | Change in the netlist                                    | TRELLIS_COMB      | TRELLIS_FF | DP16KD |
|---------|----------------------------------------------------------|-------------------|------------|--------|
| 1784b01 | as in runs/pnr_full_2.md                                 | 69,656 (83 %)     | 40,750     | 110    |
| d811a4d | control unit shared next state, power-on shift registers | 66,961 (80 %)     | 40,846     | 110    |
| 7db122c | port FIFOs, ingress and egress area passes               | 54,163 (64 %)     | 41,870     | 113    |
| 04ce2e7 | egress descriptor head triplicated                       | 55,100 (65 %)     | 42,710     | 113    |
| be8406e | ingress fill selection in port pairs (AND-OR)            | 55,026 (65 %)     | 42,726     | 113    |

The unit records give the area changes (runs/ctrl_area.md,
runs/port_area.md, runs/ingress_area.md, runs/egress_area.md).

## Cause and fix

**Copy strips.** In runs/pnr_full_2.md every voter input and every shared
next state crossed from one strip of a unit's zone to the next, about ten
columns. Region *k* is now every sixth tile column from column 2*k* (rows 2
to 92), so the copies' columns interleave with one free column between
neighbours (doc/radiation.rst section 3, design review C4). Each copy cell is
bound at the nearest legal place in its region to its spot in a placement
without regions. On 1784b01 the mean move from that spot was 2.00 tiles.

**Legalisation.** With the columns, the static placer's strict legalisation
of 62,313 cells had not finished after 25 minutes (1784b01, seed 1, stopped),
and HeAP stopped with

    ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_1302$CCU2_COMB0'
    of type 'TRELLIS_COMB' after 10001 attempts

The only copy cells still left to the placer were the power-on counts' carry
chains, and an ECP5 carry chain runs along a row of tiles, so it has no legal
place in one column. The power-on count is now a 10-bit XNOR shift register
that releases after the same 513 clocks (commit 55c4aa9), and every later
placement legalised in minutes.

**Ring block RAMs.** A run without regions on 1784b01 with router2's
congestion maps showed 73 % of the overused wires of its sixth iteration in
rows 64 to 95, where the placer had put all 64 ring block RAMs (block RAM
rows 70 and 82). The most congested nets were the read engine's ring select
(`u_engine.rd_pair`), the rings' port B addresses and the realigner's port
units. flow/floorplan.py now binds each ring's eight block RAMs to eight
neighbouring sites, two rings to each of the four block RAM rows, and the
placement without regions that make pnr runs first binds them the same way.

**Remaining congestion.** With the columns and the ring sites, routing
converged to a few thousand overused wires and then diverged, at 80 % and at
65 % of the logic cells alike. The congestion map of d811a4d seed 2 at its
34th iteration had 7,468 overused wires, almost all of them in columns 40 to
63 and rows 16 to 47, on the ingress fill's half-word selection (decoded
`gl_port` and `gh_port` selects and the assembly registers). A HeAP run of
04ce2e7 showed the fill first again (8,026 of 28,856 at iteration 13). The
fill selected each 64-bit half from eight 128-bit assembly registers through
an 8:1 multiplexer, so 1,024 bits met in one spot. Commit be8406e selects
the halves by AND-OR from registered one-hot selects, in pairs of ports
whose gates can sit near their own assembly registers, with four terms
meeting per bit. The cycle timing is unchanged (ingress smoke, tb-short and
fault-short passed).

## Results

Routing, router2 unless noted. "Least overuse" is router2's lowest count of
overused wires over all iterations, and "last" its count when the run was
stopped. The clock columns are the placer's estimate after placement (MHz),
before routing.

| Netlist | Seed | Placer        | Overuse, iteration 1 | Least overuse (iteration) | Last (iteration) | clk_fab est. | clk_tx est. | Wirelength |
|---------|------|---------------|----------------------|---------------------------|------------------|--------------|-------------|------------|
| 1784b01 | 1    | static, no regions, ring RAMs free | 110,510 | 21,672 (6) | stopped at 6 | 63.26 | 46.38 | 466,946 |
| d811a4d | 1    | static        | 121,143              | 3,590 (19)                | 6,049 (31)       | 52.19        | 72.07       | 513,702    |
| d811a4d | 2    | static        | 119,026              | 2,351 (23)                | 3,753 (34)       | 44.56        | 68.70       | 500,268    |
| 7db122c | 1    | static        | 109,662              | 4,701 (18)                | 13,490 (32)      | 65.51        | 62.08       | 549,796    |
| 7db122c | 2    | static        | 108,492              | 4,234 (18)                | 10,465 (33)      | 55.23        | 61.14       | 546,285    |
| 04ce2e7 | 1    | static        | 115,987              | 4,778 (21)                | 5,232 (23)       | 55.31        | 64.03       | 600,810    |
| 04ce2e7 | 2    | static        | 111,310              | 3,743 (23)                | 9,754 (36)       | 65.35        | 69.56       | 549,416    |
| 04ce2e7 | 1    | HeAP, beta 0.7 | 120,221             | 13,946 (11)               | 19,501 (19)      | 48.79        | 68.64       | 667,759    |
| 04ce2e7 | 2    | HeAP, beta 0.7 | 114,915             | 6,197 (17)                | 9,181 (24)       | 60.97        | 72.99       | 615,798    |

**Router1.** router2 brought every placement down to a few thousand
overused wires and then diverged, so the seed-1 placement of 04ce2e7 was
written out after placement (`--no-route --write`) and routed again with
router1 in a second process (`--no-place --router router1`). Routing
completed:

    Info:     694361 |   232965     458359 |   77   255 |         0|       3.47    3675.34|
    Info: Routing complete.
    Info: Router1 time 3675.34s

make pnr now runs the same two steps (commit 4a63778). The route step of
this run was started by hand before flow/route_clocks.py existed. The
placed netlist that nextpnr reads back has lost the LPF's port constraints
and the derived PLL constraints, so the receive clocks, the QSPI clock and
the PLL outputs were timed at nextpnr's default 12 MHz in this run. The
achieved figures below do not depend on that, and each is given against its
real target, but the router did not weigh those clocks' paths, and
check_timing now refuses such a report.

## Routed result, commit 04ce2e7, seed 1

Utilisation after packing against the customer's estimates:

| Resource                  | Used   | Device | Estimate                  |
|---------------------------|--------|--------|---------------------------|
| LUT4 (synthesis)          | 46,084 | --     | 47,400 LUTs               |
| logic cells, TRELLIS_COMB | 55,100 | 83,640 | --                        |
| flip-flops, TRELLIS_FF    | 42,710 | 83,640 | --                        |
| block RAM, DP16KD         | 113    | 208    | 116                       |
| global buffers, DCCA      | 14     | 56     | 15 of 16 primary clock lines (runs/clock_lines.md) |

Routed Fmax of every clock against its target:

| Clock                  | Target (MHz) | Routed Fmax (MHz) | State  |
|------------------------|--------------|-------------------|--------|
| clk_fab                | 93.75        | 69.58             | missed |
| clk_tx                 | 125          | 94.04             | missed |
| clk_sup (oscillator)   | 125          | 72.41             | missed |
| clk_reg                | 50           | 71.43             | met    |
| qspi_sck               | 25           | 95.97             | met    |
| rgmii_rxc[0]           | 125          | 126.42            | met    |
| rgmii_rxc[1]           | 125          | 123.59            | missed |
| rgmii_rxc[2]           | 125          | 140.00            | met    |
| rgmii_rxc[3]           | 125          | 110.16            | missed |
| rgmii_rxc[4]           | 125          | 127.50            | met    |
| rgmii_rxc[5]           | 125          | 135.19            | met    |
| rgmii_rxc[6]           | 125          | 147.04            | met    |
| rgmii_rxc[7]           | 125          | 150.08            | met    |

The worst path of each missed clock, from the routed report:

    clk_fab  14.37 ns: g_port[6].u_port.u_rxfifo.u_rstate.u_copy1 -> u_rstate.u_copy0
             (the receive FIFO's read side), 3.28 ns logic, 11.10 ns routing
    clk_tx   10.63 ns: g_port[0].u_port.u_mac_tx.u_ctl.u_copy1 -> u_txfifo.u_rstate.u_copy1,
             2.02 ns logic, 8.62 ns routing
    clk_sup  13.81 ns: u_ctrl.u_sup.u_ref_a.u_state.u_copy0 -> u_sup.u_seq.u_copy0,
             2.02 ns logic, 11.80 ns routing
    rxc[3]    9.08 ns, rxc[1] 8.09 ns: u_mac_rx.u_ctl and u_rxfifo.u_wstate copies through
             the write decision into the write pointer, about 1.65 ns logic, 6.4 ns routing

Routing is three quarters or more of every worst path. Each of them runs
from one copy of a shared group through the next-state logic into another
copy's flop on its M input, so it crosses between copy columns at least
twice. No hold violation was reported (nextpnr prints its hold line only
when it finds one, after the final timing report, which is present). Clock
crossings that exceed the shorter of their two clock periods:

    Info: Max delay posedge clk_fab         -> posedge clk_reg                           : 10.83 ns
    Info: Max delay posedge $glbnet$clk_sup -> posedge $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN: 10.31 ns
    Info: Max delay posedge $glbnet$clk_sup -> posedge $glbnet$rgmii_rxc[3]$TRELLIS_IO_IN: 10.10 ns

and more of the supervisor's crossings into the receive clocks and the
transmit clock's into clk_reg (8.82 ns against 8 ns), so the crossing
check fails as well.

The region check ran on the placement that was routed (cell positions
taken from the written placement by flow/prior_placement.py, since routing
does not move cells) and passed:

    check_regions: PASS: 25717 TMR cells in 3 regions of 62 rectangles, regions disjoint

Its picture looks like that of the be8406e run below (copies 0, 1 and 2 in
red, green and blue, their columns in pale shades, other logic grey and
block RAM yellow).

Run time on this machine, one core each: the placement without regions 16
min, the placement with regions 11 min, routing 61 min (router1), about 90
minutes in all. No bitstream was packed from this run.

## Routed result, commit be8406e, seed 1, committed flow

The netlist of be8406e was placed and routed with the two steps of make pnr
(commit 4a63778), run by hand with the same commands: the placement without
regions of make pnr (prior.csv), the placement with regions written out, and
router1 with flow/route_clocks.py. Routing completed (`Router1 time
2678.44s`), and this run carries every clock constraint, so its figures
replace those above where they differ. check_timing failed as expected and
check_regions passed:

    check_timing: FAIL: 13 timing problems
    check_regions: PASS: 25717 TMR cells in 3 regions of 62 rectangles, regions disjoint

Routed Fmax against the targets:

| Clock                  | Target (MHz) | Routed Fmax (MHz) | State  |
|------------------------|--------------|-------------------|--------|
| clk_fab                | 93.75        | 67.97             | missed |
| clk_tx                 | 125          | 87.77             | missed |
| clk_sup (oscillator)   | 125          | 76.03             | missed |
| clk_reg                | 50           | 70.16             | met    |
| qspi_sck               | 25           | 90.27             | met    |
| rgmii_rxc[0] to [7]    | 125          | 136.61, 143.99, 118.62, 114.05, 148.72, 118.41, 127.65, 132.64 | [2], [3], [5] missed |

The worst paths are of the same kind as in the run above:

    clk_fab  14.71 ns: g_port[2].u_port.u_rxfifo.u_rstate.u_copy0 -> u_rstate.u_copy0,
             3.10 ns logic, 11.62 ns routing
    clk_tx   11.39 ns: g_port[0].u_port.u_mac_tx.u_ctl.u_copy0 -> u_txfifo.u_rstate.u_copy1,
             2.02 ns logic, 9.38 ns routing
    clk_sup  13.15 ns: u_ctrl.u_sup.u_ref_a.u_state.u_copy0 -> u_sup.u_seq.u_copy1,
             2.38 ns logic, 10.78 ns routing

No hold violation was reported. Seven crossings exceed the shorter of their
two clock periods (from timing.md of flow/check_timing.py):

| Crossing                        | Routed max delay (ns) | Bound (ns) |
|---------------------------------|-----------------------|------------|
| clk_sup -> rgmii_rxc[0] to [3]  | 8.70 to 9.05          | 8.00       |
| clk_sup -> clk_fab              | 8.32                  | 8.00       |
| clk_fab -> clk_reg              | 10.70                 | 10.67      |
| clk_tx -> clk_reg               | 8.44                  | 8.00       |

runs/pnr_full_3_placement.png is the picture of this placement. The same
placement routed earlier without the receive, QSPI and PLL output
constraints (router1, 3,550 s) gave clk_fab 66.06 MHz, clk_tx 87.15 MHz and
one hold violation of 0.44 ns in the register clock multiplexer
(`u_regmux.gate_a` to the synchronizer of `gate_b`, with 1.11 ns of skew on
the fabric-routed `clk_reg_a`), which the constrained route did not
repeat. Placement took 10 minutes and routing 45 minutes, after the
placement without regions (14 minutes).

## Decision

The whole image now places with the three copies in disjoint interleaved
columns and routes (04ce2e7 and be8406e, seed 1), and the region check
passes on the routed placement. It does not meet timing. On be8406e the
fabric clock reaches 67.97 MHz of 93.75, the transmit clock 87.77 of 125 and
the supervisor clock 76.03 of 125, three of the eight receive clocks miss
125 MHz, and seven clock crossings exceed their bound. Every worst path is
mostly routing between copy columns, on a shared next state that loads all
three copies' flops through their M inputs. The next steps are, in this order:

- route every seed with the committed two-step flow and its clock
  constraints (make pnr-seeds), and read the worst paths of each clock;
- shorten the loops of the shared groups: place each group's three copies
  in neighbouring columns of one column triple (today a copy cell goes to the
  nearest column of its copy, so the copies of one register can sit up to
  five columns apart), and let flops whose driver lies in the same copy take
  DI again;
- register the crossings that exceed their bound, or give them a proof that
  their delay does not matter (the architecture's crossing list), since
  nextpnr's set_false_path does nothing.

## Not run or not checked

- The first routed run (04ce2e7) had no constraint on the receive clocks,
  the QSPI clock and the PLL outputs. The same placement was routed again
  with the committed route step (router1, 3,001 s): clk_fab 69.98 MHz,
  clk_tx 92.94, clk_sup 74.92, rgmii_rxc[0], [1] and [3] at 124.50, 122.88
  and 110.44, the other clocks met, no hold violation, 12 problems in
  check_timing, and check_regions passed.
- Seeds 2 to 4 were not routed. router2 runs of seed 2 diverged (table).
- No bitstream was packed, and nothing ran on hardware.
- Hold is nextpnr's own analysis, without clock-tree skew (known issues).
- router2 on the be8406e netlist diverged on seed 2 (13,011 overused wires
  at the 25th iteration) and was stopped on seed 1 at 4,784 (25th
  iteration). Whether the fill change helped routing is therefore not
  shown, since router1 also routed the netlist without it.
- make pnr was not run through make for seed 1 in this session. Its two
  steps were run by hand with the recipe's commands, and seed 2 of be8406e
  was started through make and had not finished.
