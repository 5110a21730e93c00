# Place and route of the release netlist, commit d18e438

## Runs

`make release` on a fresh clone of d18e438 ran `make pnr-seeds` (seeds 1 to
4 side by side) with the flow of runs/pnr_full_4.md: Yosys 0.69, nextpnr-ecp5
0.11.1, static placement without regions (prior), static placement with the
copy cells and the per-copy distributed RAMs bound in their columns, and
router1 with every clock constraint. Routing is stopped after ROUTE_TIMEOUT
(5,400 s), and a stopped route fails its timing check for want of a final
report.

The netlist is larger than that of d8e139e. Since then the descriptor error
skip, the triplicated decoder registers, the registered arbiter with its own
address copy, the lookup address copies, the register unit's per-copy
crossings, the triplicated clock multiplexers, the transmit fetch a cycle
ahead and the kept next-state modules were added, and every distributed RAM
held once per copy is now bound in its copy's columns.

| Item | d8e139e, seed 1 | d18e438, seed 1 |
|---|---|---|
| Logic cells (TRELLIS_COMB) after packing | 56,931 (68 %) | 62,014 (74 %) |
| Copy cells bound in the regions | 27,256 | 33,978, of them 2,373 distributed RAM cells |
| Groups, bits per copy (netlist check) | 262, 5,460 | 307, 6,436 |
| Placed wirelength | 633,734 | 780,036 |
| Arcs to route | 256,180 | 276,417 |
| Rip-ups after 200,000 router iterations | 45,366 | 63,565 |
| Arcs left after 200,000 iterations | 140,188 | 203,343 |
| Routing time | 53 to 57 min, finished | not finished in 90 min |

## 1 Placement estimates

The placer's own estimate after placement, in MHz. On seed 1 of d8e139e the
routed clk_fab came out 32 % above its estimate (59.13 to 77.79 MHz).

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 | d8e139e seed 1 |
|---|---|---|---|---|---|---|
| clk_fab | 93.75 | 64.57 | 59.62 | 55.51 | 66.21 | 59.13 |
| clk_tx | 125 | 96.02 | 96.59 | 96.02 | 91.13 | 96.06 |
| clk_sup | 125 | 82.30 | 77.21 | 78.38 | 87.71 | 104.20 |
| clk_reg | 50 | 52.38 | 53.26 | 68.68 | 60.88 | 52.21 |
| qspi_sck | 25 | 92.80 | 82.39 | 84.10 | 76.23 | 70.13 |
| rgmii_rxc, lowest of 8 | 125 | 93.78 | 94.33 | 99.69 | 94.38 | 103.40 |

The region check passed on the placement of every seed, dumped from its
placed netlist (routing moves no cell): 33,978 copy cells in three disjoint
regions of 62 rectangles, 2,373 of them distributed RAM cells, 791 per copy,
and 1,463 cells of distributed RAMs kept once. The picture
(runs/pnr_full_5_placement.png, seed 1) shows the copy columns in red, green
and blue and the other logic in grey.

## 2 Routing

None of the four routes finished. The flow stopped them at 90 minutes with
154,853, 121,452, 113,011 and 132,890 arcs left on seeds 1 to 4. The log of
seed 3, which went furthest:

```
Info: Routing 276479 arcs.
Info:      61000 |    15008      45991 |  189   811 |    249643|       2.26      86.90|
Info:     181000 |    46501     134498 |  297   703 |    193440|       6.95     581.82|
Info:     331000 |   101088     229853 |  597   403 |    145963|      59.49    2405.49|
```

After about 40 minutes each block of 30,000 iterations took nine to ten
minutes and left only 9,000 fewer arcs, against a block a minute early in the
run. The placed wirelength is 23 % above that of d8e139e and the rip-ups 40 %
above it at the same iteration. In the placement the even columns, which hold
the copies, carry 984 logic cells each on average against 822 in the odd
columns, and the copy cells are 55 % of the logic cells. The cost is the
growth of the copied logic since d8e139e rather than a change of the flow:
the distributed RAM binding alone moved the wirelength by 0.3 % on 595418b
(runs/lutram_regions.md), and the placement estimates above are no worse than
those of d8e139e.

## 3 Result and what was not run

No routed timing, crossing check or hold figure exists for d18e438, and
`make bit` refused to pack because `make pnr` failed. The routed figures of
the release remain those of d8e139e (runs/pnr_full_4.md), whose netlist had
fewer copies and no upset masking for the items listed above.

Not run: a route with a longer time limit, router2, a placement without the
regions for this netlist, and any reduction of the copied logic. The next
step is to relieve the copy columns: a wider column pitch where the copies
are densest, or full TMR only where it pays, and a route limit set from the
rip-up rate rather than from the d8e139e time.
