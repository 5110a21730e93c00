# Whole image placed and routed: placement regions and the copies' flops

## Runs

Yosys 0.69 (flow/synth.tcl, synth_ecp5 -nowidelut) and nextpnr-ecp5 0.11.1
on the LFE5U-85F-8, CABGA381, with constraints/psw.lpf, flow/clocks.py before
packing and flow/floorplan.py before placement. The image is the one of
runs/synth_full_2.md (shared next state, 66,772 logic cells, 79 %) until the
unit timing work was merged, and from commit 7fb4d83 on it is the merged
image (55,419 LUT4, 3,182 CCU2C, 802 LUT RAMs, 40,289 flops, 110 block RAMs).

## Cause and fix

Every attempt with the copies constrained to their strips stopped before a
legal placement, with both placers:

| Netlist                          | Placer | Result                                                        |
|----------------------------------|--------|---------------------------------------------------------------|
| a4af574                          | static | logic legalisation of 72,583 cells not finished after 30 min   |
| a4af574                          | HeAP   | no legal place for carry `$nextpnr_CCU2C_1034` in 2 min        |
| copies 1, 2 of shared groups on M | static | logic legalisation not finished after 15 min                  |
| all shared copies on M           | HeAP   | no legal place for carry `$nextpnr_CCU2C_36` (realigner)       |
| and whole clusters constrained   | HeAP   | no legal place for a port FIFO LUT, then (larger port zones) for a packer flop |
| a4af574 without regions          | static | placed in about 15 min; router1 left 86,847 of 281,135 arcs after an hour |

A check written into a nextpnr script before placement found the cause.
nextpnr packs each flop with the LUT or carry that drives its DI input, and
the pair must then lie in the flop's region. With the shared next state, 49
carry chains and 298 voter outputs drove flops of all three copies, so a
chain could hold flops of two regions and have no legal place at all. Where
the clusters were consistent, their roots (the shared LUTs and carries) sat
outside the region, where the placers search first, and legalisation of the
region's cells did not end: the static placer samples around a cell's
position before legalisation and does not clamp the search to its region,
and HeAP gives up after 10,000 attempts.

The fix has two parts. flow/direct_inputs.py moves every flop of a copy, and
every flop fed by a voter, onto its direct input (M), which nextpnr never
packs with the driver. flow/floorplan.py then binds each copy's voters and
flops in its strip itself before the placer runs (22,175 cells), and
constrains the few remaining copy clusters (the power-on counts' carry
chains) whole. Logic legalisation then took minutes. At first the cells
filled each strip in name order (commit 7fb4d83), and the placer's own
estimate of the fabric clock fell to 32 MHz. From commit 5697a59 on, make pnr
first places the netlist without regions and the floorplan binds each copy
cell at the nearest legal place in its strip to where that placement put it.
router2 replaced router1 after the hour-long router1 run above.

## Results

Packing of the merged image (commit 7fb4d83 and later, seed 1):

    Info:          TRELLIS_IO:     110/    365    30%
    Info:                DCCA:      14/     56    25%
    Info:              DP16KD:     110/    208    52%
    Info:             EHXPLLL:       2/      4    50%
    Info:                DCSC:       1/      2    50%
    Info:          TRELLIS_FF:   40750/  83640    48%
    Info:        TRELLIS_COMB:   69656/  83640    83%
    Info:        TRELLIS_RAMW:     802/  10455     7%
    Info: ⌁   group COMB pre-spacer utilisation 83.28% (target 70.00%)

Utilisation against the customer's estimates: 69,656 logic cells against
47,400 LUTs, 110 block RAMs against 116, 14 global clock buffers (DCCA) of 56
and 15 of 16 primary clock lines as planned (runs/clock_lines.md).

The placer's own timing estimate after placement, before routing, is given
in the next table for the three kinds of run at seed 1 (MHz), with the
detailed placer's last wirelength figure.

| Clock             | Target | Strips in name order (7fb4d83) | Near the prior spot (5697a59) | Without regions |
|-------------------|--------|--------------------------------|-------------------------------|-----------------|
| clk_fab           | 93.75  | 32.46                          | 41.06                         | 63.26           |
| clk_tx            | 125    | 70.16                          | 76.48                         | 46.38           |
| clk_sup           | 125    | 71.91                          | 89.45                         | 95.83           |
| clk_reg           | 50     | 47.32                          | 50.59                         | 67.48           |
| rx clocks (8)     | 125    | 81.50 to 109.88                | 100.24 to 117.81              | 112.10 to 159.87 |
| wirelength        |        | 901,596                        | 738,491                       | 466,946          |

Routing (router2) then stalled in every run. With the copies in their
strips, overuse fell from 140,645 wires in the first iteration to 72,699 in
the sixth and rose again to 78,381 in the eighth, at about ten minutes an
iteration (seed 1; seed 2 alike). Without regions it fell faster, from
58,018 in the second iteration to 18,885 in the ninth, and rose again to
22,330 in the fifteenth. A HeAP placement without regions (placer estimate of
the fabric clock 55.03 MHz) had 57,463 overused wires in its second
iteration when the runs were stopped. No run finished routing in this session, so no routed Fmax, hold
figure, worst routed path, crossing check, region check on a routed
placement or bitstream exists yet.

A placement-only run of seed 1 with the committed flow (commit c235ae0:
the prior placement of make pnr, then flow/floorplan.py and nextpnr
--no-route) was checked with flow/check_regions.py, which passed:

    check_regions: PASS: 22224 TMR cells in 39 regions of 13 zones, regions disjoint

runs/pnr_full_2_placement.png is its picture: copies 0, 1 and 2 in red,
green and blue, their strips in pale shades, other logic grey and block RAM
yellow. The copy cells are bound to their bels before placement, so routing
does not move them, but this check has not run on a routed placement.

## Decision

The placement legalises now, with the copies in disjoint strips, and the
image fits at 83 % of the logic cells. It does not route. Two causes are
visible in the figures: the logic cells are above the static placer's 70 %
density target, and the strips add long wires on every voter input and
every shared next state (272,000 more wirelength with the regions than
without, after detailed placement). The next steps are, in this order:

- take the logic cells below about 70 % (59,000): a shared next state for
  the control unit and the port FIFOs (about 4,000 cells by the trial of
  runs/synth_full_2.md), the per-copy distributed RAMs into block RAM, and
  the remaining per-port logic;
- narrow the distance between copies: strips of two or three columns
  interleaved with one free column, instead of one strip a third of the zone
  wide, which keeps each copy's strip disjoint from the others;
- then place and route the committed seed and one other, and read the
  routed timing, hold, crossing and region checks.

The fabric clock estimate of 63 MHz without regions also shows that the
units' out-of-context margins (ingress 98 MHz, egress 113 MHz) are not
enough for 93.75 MHz on the full device.
