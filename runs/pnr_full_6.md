# Place and route of commit 2b1f59d and the copy column pitch

## Runs

Every run below used the netlist that `make release` synthesized from a
fresh clone of 2b1f59d (52,481 LUT4, 62,717 logic cells after packing, 74 %),
Yosys 0.69 and nextpnr-ecp5 0.11.1, static placement and router1 unless
noted. The runs with another floorplan took the synthesized netlist from the
release build, whose content stamp matched their checkout, and ran
`make pnr-seeds` from a clone of their own commit.

| Run | Floorplan | Router, limit | Seeds | Placed wirelength | Result |
|---|---|---|---|---|---|
| A: release of 2b1f59d | one column in six per copy | router1, 10,200 s | 1 to 4 | 799,433 to 844,355 | no route finished: seeds 2 and 4 stopped at the limit with 144,965 and 116,636 arcs left, seeds 1 and 3 stopped earlier (section 2) |
| B: 427a50d, the previous netlist | one column in six per copy | router1, 21,600 s | 1 to 4 | 797,795 to 836,292 | seeds 1 to 3 stopped by hand after 90 minutes with 142,011 to 176,066 arcs left; seed 4 stopped by hand after 14,668 s (4 h) with 43,358 arcs left |
| C: placements of run A | one column in six per copy | router2, 9,900 s | 1 to 4 | as A | stopped after 8 to 12 iterations (30 minutes): the least overuse was 47,308 to 55,948 wires, then it grew again |
| D: run A's netlist without regions | none | router1, 7,200 s | 1 | 481,987 | routed in 906 s; clk_fab 80.95 MHz, clk_tx 96.68 MHz, rgmii_rxc[0] 122.50 MHz, the other clocks met, no hold violation; region check fails by design |
| E: d8420b6 | two adjacent columns in nine per copy | router1, 6,000 s | 1 to 4 | 705,176 to 727,332 | no route finished: seed 2 stopped at the limit with 32,438 arcs left, seed 4 run on past it and stopped by hand at 11,682 s with 185 arcs left, router1 then advancing by a few arcs a minute; seeds 1 and 3 stopped earlier (section 2) |
| F: pairs replaced by bands of four columns in fifteen | four adjacent columns in fifteen per copy | router1, 6,000 s | 1, 3 | 738,721 to 741,018 | stopped by hand after 2,704 and 2,816 s with 73,614 and 86,919 arcs left, behind run E at the same time |

## 1 Cause

No route of the release netlist of d18e438 finished (runs/pnr_full_5.md),
and run A repeated that on 2b1f59d with almost twice the time. Run D placed
the same netlist without the copy regions: its wirelength was 41 % below
that of run A and router1 finished in 15 minutes. The copy regions are thus
what makes the image unroutable, not the size of the netlist or the router's
time limit. router2 (run C) diverged on the same placements, as it did on
earlier netlists (runs/pnr_full_3.md).

With one column in six per copy, each copy owns a sixth of the columns while
the copy cells are 55 % of the logic cells, so the copy columns fill up and
every net between a copy and its data path leaves a column that is full.
Pairs of adjacent columns (two in nine per copy) give each copy a third more
of the device and halve the number of column edges a copy's cells sit on,
while a free column still separates the columns of two copies. Bands of four
columns (run F) gave more wirelength than pairs, because the three copies of
a register then sit up to a band apart and their voter nets grow.

## 2 Routing progress

Arcs left to route after the times given, read from router1's progress
lines (seconds of routing).

| Run, seed | 1,800 s | 3,600 s | Stop | Arcs left at the stop |
|---|---|---|---|---|
| A, seed 1 | 142,308 | - | 3,315 s | 116,959 |
| A, seed 2 | 182,472 | 166,357 | 10,261 s | 144,965 |
| A, seed 3 | 135,982 | 105,136 | 6,949 s | 76,501 |
| A, seed 4 | 170,785 | 153,950 | 10,265 s | 116,636 |
| B, seed 4 | 135,207 | 102,072 | 14,668 s | 43,358 |
| E, seed 1 | 66,045 | 32,938 | 3,804 s | 31,794 |
| E, seed 2 | 81,342 | 53,550 | 6,097 s | 32,438 |
| E, seed 3 | 70,273 | 31,480 | 3,915 s | 27,569 |
| E, seed 4 | 58,859 | 26,394 | 11,682 s | 185 |
| F, seed 1 | 85,102 | - | 2,704 s | 73,614 |
| F, seed 3 | 100,637 | - | 2,816 s | 86,919 |

Seeds 1 and 3 of runs A and E were stopped by a kill command aimed at the
two routes of run F, whose pattern also matched them: run A's at 6,850 and
6,949 s with 91,689 and 76,501 arcs left, and run E's at 3,804 and 3,915 s
with 31,794 and 27,569 arcs left. Neither of run A's could have finished in
its limit at its rate. The timer of run E's seed 4 was paused before that
seed reached its limit of 6,000 s, so that its route ran on until it was stopped by hand at 11,682 s with 185 arcs left.

## 3 Placement

The region check passed on the placement of every seed of runs A and E,
dumped from the placed netlist (routing moves no cell): 34,748 copy cells in
three disjoint regions, 2,373 of them distributed RAM cells, 791 per copy,
and 1,463 cells of distributed RAMs kept once, in 62 column rectangles for
run A and 82 for run E. The picture (runs/pnr_full_6_placement.png, run E,
seed 4) shows the pairs of copy columns in red, green and blue and the other
logic in grey.

Placement estimates, in MHz:

| Clock | Target | Run A, seeds 1 to 4 | Run E, seeds 1 to 4 |
|---|---|---|---|
| clk_fab | 93.75 | 58.94, 61.20, 59.59, 57.90 | 63.12, 62.83, 64.08, 64.62 |
| clk_tx | 125 | 95.45, 92.17, 96.02, 95.45 | 88.63, 90.11, 96.02, 99.01 |

## 4 Result and what follows

No routed timing, crossing or hold figure exists for 2b1f59d with its copies
in their regions, and `make bit` refused to pack (runs/release_2b1f59d.md).
The floorplan of run E (pairs of copy columns) is now the committed one,
because it lowers the wirelength and the placement estimates of clk_fab on
every seed, but no route of it has finished either. Without regions the
image misses clk_fab and clk_tx as well (run D), so closing timing needs the
logic of those clocks shortened (known issues, T2), and routing with the
regions needs the copy cells' share of the columns lowered further or fewer
columns crossed by each voter.

Not run: a route of run E without a time limit, seeds 1 and 3 of run E to
their end, run F to its end, and any placement of run E's floorplan from
another prior placement.
