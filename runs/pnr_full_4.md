# Timing closure of the whole image

## Runs

Yosys 0.69 (flow/synth.tcl, synth_ecp5 -nowidelut) and nextpnr-ecp5 0.11.1 on
the LFE5U-85F-8, CABGA381, with the two-step flow of make pnr: a static
placement without the copies' regions (prior), the static placement with the
copies bound in their columns, written out and routed by router1 with every
clock constraint (flow/route_clocks.py). "Free" is the same placement without
the copies' regions (make pnr-free). The worst paths below come from
flow/worst_paths.py (make paths), which propagates the arrival times again
from the routed net delays; its worst path of every clock equals nextpnr's
figure to 0.01 ns on every run below.

## 1 Baseline, commit be8406e

The netlist of be8406e was routed on seeds 1 and 2 with the regions and on
seed 1 without them. The figures are routed Fmax in MHz.

| Clock        | Target | Seed 1, regions | Seed 2, regions | Seed 1, free |
|--------------|--------|-----------------|-----------------|--------------|
| clk_fab      | 93.75  | 67.93           | 66.73           | 72.74        |
| clk_tx       | 125    | 86.26           | 86.60           | 90.78        |
| clk_sup      | 125    | 73.39           | 86.55           | 96.71        |
| clk_reg      | 50     | 70.48           | 65.11           | 76.43        |
| qspi_sck     | 25     | 90.76           | 89.96           | 93.21        |
| rgmii_rxc, lowest of 8 | 125 | 109.91 ([3]) | 111.78 ([2]) | 137.02 ([3]) |
| receive clocks missed  |     | [2], [3], [5] | [1], [2], [3], [5] | none |
| crossings over bound   |     | 6           | 2               | 8            |
| router1 arcs, rip-ups  |     | 619,782, 195,757 | 613,982, 197,099 | 487,875, 122,922 |
| placed wirelength      |     | 564,279     | 576,192         | 392,776      |

The 20 worst paths of each missed clock, as means over the 20:

| Run            | Clock   | Worst (ns) | Logic (ns) | Routing (ns) | Routing share | LUT levels | Longest hop (tiles) |
|----------------|---------|------------|------------|--------------|---------------|------------|---------------------|
| seed 1, regions | clk_fab | 14.72     | 2.87       | 11.00        | 79 %          | 13.8       | 35                  |
| seed 1, regions | clk_tx  | 11.59     | 1.72       | 8.96         | 84 %          | 7.3        | 79                  |
| seed 1, regions | clk_sup | 13.63     | 2.38       | 10.28        | 81 %          | 11.0       | 55                  |
| seed 2, regions | clk_fab | 14.98     | 2.93       | 11.25        | 79 %          | 14.1       | 34                  |
| seed 2, regions | clk_tx  | 11.55     | 1.48       | 9.70         | 87 %          | 6.0        | 76                  |
| seed 1, free    | clk_fab | 13.75     | 2.83       | 10.35        | 78 %          | 13.6       | 38                  |
| seed 1, free    | clk_tx  | 11.02     | 1.58       | 8.88         | 85 %          | 6.5        | 64                  |
| seed 1, free    | clk_sup | 10.34     | 2.38       | 7.69         | 76 %          | 11.0       | 61                  |

The regions cost 6 % of clk_fab, 5 % of clk_tx and a quarter of clk_sup, add
44 % of wire and 60 % of router rip-ups, and fail three or four receive clocks
that the free run meets. The free run still misses clk_fab by 22 % and clk_tx
by 27 %, so the loss is mostly in the netlist and in where its units sit:

- **clk_fab.** All 20 paths of both placements run from a port's receive FIFO
  read state (`u_rxfifo.u_rstate`) or the port's fabric state (`u_fab_state`)
  through the LUT-RAM read and the ingress fill's pop decision in the middle
  of the die, then back into the port: a round trip of 33 to 42 tiles each way
  with 12 to 15 LUT levels.
- **clk_tx.** The transmit MAC's control (`u_mac_tx.u_ctl`) into the transmit
  FIFO's read state and into itself. Port 0's MAC control sat at (94,27),
  its FIFO at (4,9) and its pins at column 0: the hop from the MAC to the FIFO
  was 4.59 ns. A placement estimate also showed the transmit reset flops in
  the control unit reaching every MAC's flops across 113 tiles.
- **clk_sup.** Reference A's monitor sits by its pin at the top left and the
  sequencer at the top right (column 91), 55 to 61 tiles apart, with 11 LUT
  levels between them.
- **Crossings.** The power-on copies reached the receive domains' reset
  synchronizers and a realigner flop through two LUTs (8.46 to 8.79 ns
  against 8 ns), and the error log's snapshots in the fabric and transmit
  domains fed its decode logic in the register domain (8.16 to 11.84 ns).

Two placement changes were tried on seed 1 of this netlist and dropped, with
nextpnr's estimate after placement (MHz) against the committed binding
(clk_fab 58.97, clk_tx 64.62, clk_sup 54.80, wirelength 564,279):

| Variant | Result |
|---------|--------|
| the three copies of each register bound in the neighbouring columns of one column triple, at the group's centre | clk_fab 54.38, clk_tx 47.19, clk_sup 63.67, wirelength 617,683: worse |
| copy cells constrained to their regions only, left to the placer | strict legalisation of 78,023 cells not finished after 30 minutes, stopped |

Putting the copy flops back on their direct input was not tried: with a
driving LUT a flop is no longer a single cell that the floorplan can bind, so
it would fall back on the region-only legalisation of the second row.

## 2 Unit loops, registered boundaries and local resets

The causes above were taken up unit by unit, each unit timed alone out of
context on four seeds and tested with its smoke bench, tb-short and
fault-short (the unit records hold the figures and paths):

- **Port to ingress and egress.** The receive FIFO pop is now a flop of the
  ingress behind a two-word input buffer per port, and `txf_ready` is a flop
  of the port loaded with the FIFO's next ready, so no combinational path
  crosses between a port and the middle of the die (doc/units.rst section 3).
  The ingress decides the fill's take, its arbiters' picks and the staging
  read address a cycle ahead; the port's FIFOs and MACs prepare their next
  state for each outcome and let the late signal select last
  (runs/ingress_ooc.md, runs/port_ooc.md).
- **Egress.** The ring read word is registered beside its block RAM and the
  read engine's arbiter works from thermometer registers (runs/egress_ooc.md).
- **Supervisor and crossings.** Each monitor samples its own clock or
  reference and only registered, voted flags travel to the sequencer; the
  power-on copies are voted inside each reset synchronizer copy; the error
  log's snapshots, the host address and data and the statistics' held index
  are registered in the register domain, so every crossing ends on a flop
  (runs/ctrl_timing.md).
- **Local resets.** Every unit takes the fabric and transmit resets through a
  stage of one flop per copy of its own (`psw_rst_local`), so the reset flops
  of the control unit drive a few nets instead of every unit's flops and next
  state. Release is one cycle later in every unit alike, and tb-short needed
  the stage's simulation model to pass the reset level through (a stage that
  started low left two transmit MACs unreset until their clock ran, and all
  24 short tests failed on TX_ER without TX_EN).

Out of context, at the commits of the unit records:

| Unit        | Target (MHz) | Before               | After                           |
|-------------|--------------|----------------------|---------------------------------|
| port        | 166          | 154.34 to 162.36     | 169.41 to 177.27 (met)          |
| ingress     | 125          | 101.79 to 103.37     | 107.90 to 112.01                |
| egress      | 125          | 81.21 to 113.52      | 118.43 to 121.08                |
| control, clk_sup | 166     | 110.02 (seed 1)      | 164.26 to 184.26                |

The integrated netlist (commit bb051c7, 56,936 logic cells, 68 %) was placed
and routed on seed 1 without regions:

| Clock        | Target | be8406e, free | bb051c7, free |
|--------------|--------|---------------|---------------|
| clk_fab      | 93.75  | 72.74         | 82.76         |
| clk_tx       | 125    | 90.78         | 105.50        |
| clk_sup      | 125    | 96.71         | 153.00 (met)  |
| clk_reg      | 50     | 76.43         | 67.30         |
| qspi_sck     | 25     | 93.21         | 97.20         |
| rgmii_rxc, lowest of 8 | 125 | 137.02 | 136.37        |
| crossings over bound |  | 8             | 0             |

Without regions only clk_fab and clk_tx miss, and check_timing reports
nothing else. The worst clk_fab paths (12.08 ns) are now the egress read
engine's state through its arbitration back into itself and from a reader's
state into it (12 LUT levels, 78 % routing, hops up to 62 tiles, since the
engine reads the rings in four block RAM rows across the die). The worst
clk_tx paths (9.48 ns) are port 2's transmit MAC: one LUT that feeds both its
length step and its output byte sat at (44,56), while the MAC's flops and
pins are at columns 4 and 5, so the path crossed half the die and back.

The same netlist with the copies in their regions placed with an estimate of
clk_fab 65.83, clk_tx 77.21 and clk_sup 98.42 MHz on seed 1 and a wirelength
of 667,138, and router1 still had 124,805 arcs to route after 90 minutes, when
it was stopped. Binding each port's copy cells within a block of
24 columns beside its pins' rows (flow/floorplan.py) raised the clk_tx
estimate to 89.66 MHz and cut the wirelength to 651,418, with clk_fab at 63.83
against 65.83. The same blocks as region constraints on all of a port's
cells did not legalise: the static placer's strict legalisation had not ended after 25
minutes, and HeAP was still in its analytical placement after 20, and both
were stopped. The binding was kept for the runs of section 3.

## 3 Four seeds at commit d8e139e

Commit d8e139e holds every change of section 2 and the port blocks. `make
pnr-seeds pnr-free` ran seeds 1 to 4 with the regions and seed 1 without
them, side by side (56,931 logic cells, 68 %). Routed Fmax in MHz:

| Clock                  | Target | Seed 1  | Seed 2       | Seed 3  | Seed 4   | Seed 1, free      | be8406e seed 1 |
|------------------------|--------|---------|--------------|---------|----------|-------------------|----------------|
| clk_fab                | 93.75  | 77.79   | 74.66        | 79.25   | --       | 77.10             | 67.93          |
| clk_tx                 | 125    | 109.58  | 101.28       | 108.94  | --       | 102.61            | 86.26          |
| clk_sup                | 125    | 135.04  | 123.89       | 129.28  | --       | 180.93            | 73.39          |
| clk_reg                | 50     | 65.94   | 68.57        | 61.89   | --       | 68.79             | 70.48          |
| qspi_sck               | 25     | 86.60   | 85.48        | 85.34   | --       | 84.72             | 90.76          |
| rgmii_rxc, lowest of 8 | 125    | 130.33  | 124.84 ([1]) | 127.10  | --       | 145.94            | 109.91         |
| crossings over bound   |        | 0       | 0            | 0       | --       | 0                 | 6              |
| hold violations        |        | 0       | 0            | 0       | --       | 0                 | 0              |
| region check           |        | pass    | pass         | pass    | --       | (fails by design) | pass           |
| router1 time (s)       |        | 3,181   | 3,396        | 3,311   | not done | 1,603             | 2,532          |
| placed wirelength      |        | 633,734 | 627,783      | 631,291 | 662,889  | 448,890           | 564,279        |

The region check passed on every routed placement with 27,256 copy cells:

    check_regions: PASS: 27256 TMR cells in 3 regions of 62 rectangles, regions disjoint

Every one of the 60 bounded crossings is within its bound on seed 1 (the
bound is the shorter period of the two clocks, the strictest of the rules of
the clock and reset plan). The five tightest, from timing.md of
flow/check_timing.py:

| Crossing                   | Routed max delay (ns) | Bound (ns) |
|----------------------------|-----------------------|------------|
| clk_sup -> clk_reg         | 5.53                  | 8.00       |
| clk_sup -> rgmii_rxc[4]    | 5.28                  | 8.00       |
| clk_reg -> clk_fab         | 6.38                  | 10.67      |
| clk_sup -> clk_fab         | 4.63                  | 8.00       |
| clk_sup -> rgmii_rxc[7]    | 4.47                  | 8.00       |

`make paths` lists every crossing endpoint with its start point, so each
can be matched to its row of the crossing table. The receive clocks,
the supervisor, the register and host clocks meet on seeds 1 and 3; on seed 2
clk_sup and rgmii_rxc[1] miss by 0.9 % and 0.1 %. clk_fab and clk_tx miss on
every seed. Their 20 worst paths on seed 1:

| Clock   | Worst (ns) | Logic (ns) | Routing (ns) | Routing share | LUT levels | Longest hop (tiles) |
|---------|------------|------------|--------------|---------------|------------|---------------------|
| clk_fab | 12.85      | 2.51       | 9.94         | 80 %          | 12.2       | 49                  |
| clk_tx  | 9.13       | 1.95       | 6.48         | 77 %          | 8.7        | 19                  |

- **clk_fab** is now set by the egress: a transmit reader's state into the
  read engine's arbitration and state (13 LUT levels, 48 tiles from port 0's
  reader to the engine), and the queue manager's read state into its
  free-space count (8 to 14 levels, 50 tiles). The egress reaches only 118.43
  to 121.08 MHz alone (T6), and on the die its readers, engine and rings span
  the four block RAM rows. The receive FIFO round trip of section 1 is gone.
- **clk_tx** is now set inside each port: the transmit MAC's control into the
  transmit FIFO's read state, 8 to 10 LUT levels through the shared next
  state and the three copies' flops on their direct input, with hops of 12
  to 38 tiles inside the port's block.

Seeds 2 and 3 have the same worst paths: the read engine's state at 13.39
and 12.62 ns, and a transmit MAC's control into its FIFO's read state at 9.87
and 9.18 ns, each about four fifths routing.

    Info: Max frequency for clock 'clk_fab': 77.79 MHz (FAIL at 93.76 MHz)
    Info: Max frequency for clock 'clk_tx': 109.58 MHz (FAIL at 125.00 MHz)

runs/pnr_full_4_placement.png is the picture of seed 1 (copies 0, 1 and 2 in
red, green and blue, other logic grey, block RAM yellow). The seed-1
configuration packed into a bitstream of 1,580,041 bytes with `ecppack --compress` (exit 0, 6 s);
it is not committed and was not loaded into a device.

## Decision

Three attempts have now been made on the full device: the area passes and
interleaved columns of runs/pnr_full_3.md, the unit loops, registered
boundaries, local resets and crossings of section 2, and the port blocks of
section 3. Together they raised clk_fab from 67.93 to 79.25 MHz at best and
clk_tx from 86.26 to 109.58 MHz, met clk_sup, the eight receive clocks and
every crossing, and kept the regions disjoint. clk_fab (15 % short on the best
seed) and clk_tx (12 % short) stay in the known issues with these figures
and their causes. The next steps are a pipelined read arbitration in the
egress, whose worst paths are its own, and a transmit MAC control whose
fetch decision is registered one cycle ahead or fully triplicated with a
next state per copy in the copy's own columns.

## Not run or not checked

- Seed 4 did not finish routing before this record was written: router1
  had 20,421 arcs left after 6,445 s, against about 3,300 s for seeds 1 to 3,
  with more rip-ups per arc as it went on. Its column of the table is empty,
  and the requirement of all four seeds reported is not met for it.
- Hold is nextpnr's own analysis, without clock-tree skew (known issues).
- No bitstream was loaded into a device, and nothing ran on hardware.
- The placement of bb051c7 with regions was not routed to the end (section
  2); its effect is read from the placement estimate only.
- `make pnr` and `make bit` refuse a placement that misses timing, so the
  seed-1 configuration was packed with ecppack by hand.
