# Distributed RAM copies in their regions: run record

## 1 Runs

Yosys 0.69 (`make synth`, flow/synth.tcl) on the RTL of commit 595418b, and
nextpnr-ecp5 0.11.1 on the LFE5U-85F-8, CABGA381, seed 1, with the two
placement steps of `make pnr` run by hand (the same commands, stopped after
placement): a static placement without the copies' regions (prior), then the
static placement with the copies bound in their columns. Both second
placements used the same netlist and the same prior placement. "Before" ran
flow/floorplan.py of 595418b, "after" the floorplan of commit c6dbf53. Each
placement was written out, dumped to cell,type,x,y with
flow/prior_placement.py (the columns flow/dump_placement.py writes after
routing) and checked with flow/check_regions.py of commit 77083d8. Neither
placement was routed.

## 2 Cause and fix

The floorplan constrained every cell under a `u_copy<k>` instance. The
distributed RAMs that are held once per copy sit in generate loops instead:
the pending commits of the commit queue (`u_commit.g_pend[k].u_ram`, 4
DPR16X4 per copy) and the record banks of the egress queue manager
(`u_qm.g_copy[k].g_bank[p].store`, 80 per copy). Their 252 DPR16X4 went
wherever the placer put them, and the region check did not count them.

nextpnr-ecp5 packs a DPR16X4 into seven cells with fixed places in one tile:
`$DPRAM_COMB0` to `3` on the LUTs of slices A and B, `$RAMW_BLOCK0` and `1`
on the LUTs of slice C, and `$RAMW_SLICE` on the RAMW bel of slice C. The
floorplan now finds these cells by name (the two loops above, or any RAM
under `u_copy<k>`), and binds each RAM whole at the nearest tile of its
copy's columns whose seven places are free and legal, measured from the
prior spot of `$DPRAM_COMB0`. The RAMs are bound before the single copy
cells, so whole tiles are still free. The region check counts the seven
cells of every such RAM as copy cells of its copy, and also fails unless the
three copies have the same nonzero count of them. `make regions-check-test`
showed it refusing a RAM cell moved out of its column, one moved into
another copy's column, a copy without its RAMs and a placement without any.

The floorplan printed for the second placement:

    floorplan: 252 distributed RAM copies (1764 cells) bound in their regions, mean move 1.83 tiles from the prior spot
    floorplan: 29043 cells in 3 regions, 23 of them as members of a copy's cluster, 27227 placed here, mean move 3.77 tiles from the prior spot, 0 without a legal place in their region

The region check on the two placements:

    before: check_regions: FAIL: 1470 of 29020 TMR cells outside their regions
    after:  check_regions: PASS: 29020 TMR cells in 3 regions of 62 rectangles, regions disjoint; 1764 of them distributed RAM cells, 588 per copy (1666 other distributed RAM cells)

Before, 210 of the 252 RAMs lay outside their copy's columns. The 1,666
other distributed RAM cells are the RAMs kept once (FIFO output slots,
realigner queue, error log, ingress address stores).

## 3 Placement estimates

nextpnr's estimate after placement, in MHz, against the estimate of the
port blocks on seed 1 in runs/pnr_full_4.md (section 2, netlist bb051c7
with the floorplan of d8e139e):

| Clock                  | Target | d8e139e floorplan, bb051c7 | Before, 595418b | After, 595418b |
|------------------------|--------|----------------------------|-----------------|----------------|
| clk_fab                | 93.75  | 63.83                      | 62.38           | 62.66          |
| clk_tx                 | 125    | 89.66                      | 88.68           | 86.30          |
| clk_sup                | 125    | --                         | 100.94          | 103.47         |
| clk_reg                | 50     | --                         | 59.09           | 63.52          |
| rgmii_rxc, lowest of 8 | 125    | --                         | 101.45 ([1])    | 97.82 ([3])    |
| placed wirelength      |        | 651,418                    | 640,618         | 642,262        |

The record of d8e139e gives only clk_fab, clk_tx and the wirelength for that
estimate. Binding the RAMs moved clk_fab and clk_tx by +0.4 % and -2.7 % and
the wirelength by +0.3 %. The placement logs do not name the paths behind
these estimates, so the change is not traced to a path. On the routed seeds
of d8e139e the worst clk_tx paths lay inside the ports, which hold no
distributed RAM copy.

## 4 Triplicated clock multiplexers, commit f278a70

The netlist of f278a70 (the same RTL with both clock multiplexers in three
copies) passed the netlist check with two multiplexers, which the netlist of
595418b fails with the check of commit 04fe407:

    check_tmr: PASS: 262 groups, 5460 protected bits in 3 copies, 70 groups voted in every copy and 192 in copy 0; 15 reset synchronizers and 2 clock multiplexers in three copies
    check_tmr: FAIL: 0 triplicated clock multiplexers in the image, not 2

It was placed the same way on seed 1, with its own prior placement, and the
region check passed on it with the 48 multiplexer copy cells in their
columns:

    floorplan: 252 distributed RAM copies (1764 cells) bound in their regions, mean move 1.86 tiles from the prior spot
    check_regions: PASS: 29068 TMR cells in 3 regions of 62 rectangles, regions disjoint; 1764 of them distributed RAM cells, 588 per copy (1666 other distributed RAM cells)

The multiplexer flops were not bound by the floorplan but placed by the
placer inside their regions, because each is packed with the voter LUT that
drives it. The estimates after placement are given in the next table.

| Clock                  | Target | Prior, 595418b | Prior, f278a70 | After, 595418b | After, f278a70 |
|------------------------|--------|----------------|----------------|----------------|----------------|
| clk_fab                | 93.75  | 62.15          | 62.05          | 62.66          | 55.66          |
| clk_tx                 | 125    | 74.37          | 73.72          | 86.30          | 81.06          |
| clk_sup                | 125    | 130.17         | 135.65         | 103.47         | 102.16         |
| clk_reg                | 50     | 66.94          | 65.56          | 63.52          | 53.95          |
| clk_tx_a and _b, lower | 125    | 345.07         | 418.41         | 274.57         | 222.32         |
| clk_reg_a and _b, lower| 50     | 360.49         | 418.41         | 274.57         | 210.70         |
| placed wirelength      |        | 440,933        | 440,039        | 642,262        | 632,760        |

The multiplexer input clocks carry the request-to-gate paths, from a rising
to a falling edge, and meet their half periods in every estimate. The
prior placements of the two netlists are within 1 % of each other, but the
placement with regions of f278a70 estimates clk_fab 11 % and clk_reg 15 %
below that of 595418b. The logic of both domains is unchanged, and the
register clock only passes one more LUT ahead of its DCCA. The cause was not
traced.

The placement of f278a70 was then routed by router1 with every clock
constraint (flow/route_clocks.py), in 4,045 s. The region check passed on
the routed placement with the same 29,068 copy cells, and routing gave
clk_fab 72.36, clk_tx 109.52, clk_sup 124.69 and clk_reg 67.49 MHz. The
timing check failed:

    check_timing: FAIL: clock $glbnet$clk_reg_a has no constraint (nextpnr's default of 12 MHz)

With six flops on each multiplexer input clock, nextpnr promoted clk_tx_a,
clk_tx_b and clk_reg_a to primary clock lines (it promotes a net with five
or more clock loads), which the clock line plan does not provide for, and
the constraints that flow/route_clocks.py sets on the input nets did not
reach the promoted nets. Commit e74fd59 marks the multiplexer's clock inputs
``noglobal``. On a small netlist with the multiplexer (tests/cases/tmr_check/tmr_mux.v under a top with a DCCA) the
two inputs were promoted without the attribute and not with it, and on the
I/O test top of `make io-timing` (psw_top with its stand-in core) no
multiplexer input clock was promoted and the budget check passed. The whole
image was not placed or routed again with it. The routing of the 595418b
placement was stopped with 12,873 arcs left after 4,135 s.

## 5 Not run or not checked

- None of the placements was routed, so there are no routed figures, no crossing
  check and no region check on a routed placement. The check ran on the
  placement, which routing does not move.
- One seed only.
- The netlist of sections 2 and 3 is that of 595418b. The triplicated clock
  multiplexer of commit f278a70 adds copy cells, and its placement is given
  in section 4.
- The spread of the estimates between placements was not measured on more
  seeds, so the drop of section 4 is not traced to a cause.

## 6 Every distributed RAM classed, commit 2a4f1a3

The floorplan and the region check found the per-copy RAMs by name and took
every other distributed RAM as kept once, so a per-copy RAM under a new name
was neither bound nor counted. Both now class each RAM as a copy, as one of a
short list of RAMs kept once (each with its reason), or as unlisted, and an
unlisted RAM stops the floorplan and fails the check. A TRELLIS_RAMW cell
without one of the seven part names, and in the check a RAM without all
seven cells, fail as well. `check_regions.py --netlist` classes the RAMs of
a Yosys netlist the same way.

`make synth` on the RTL of 2a4f1a3 (the same RTL as d18e438, Yosys 0.69)
gave 548 DPR16X4, and the scan of `build/flow/psw_top.json` classed all of
them:

    check_regions:  113 DPR16X4 copy 0
    check_regions:  113 DPR16X4 copy 1
    check_regions:  113 DPR16X4 copy 2
    check_regions:  128 DPR16X4 kept once, FIFO output slots, frame data under the FCS
    check_regions:   24 DPR16X4 kept once, error log counts, an upset spoils one diagnostic count
    check_regions:   24 DPR16X4 kept once, fill address halves, held once (known issue)
    check_regions:   33 DPR16X4 kept once, realigner queue, frame data under the FCS and its corrected-read flag
    check_regions: PASS: 548 distributed RAMs in build/flow/psw_top.json, every one a copy or kept once

The RAM instances of that netlist are given in the next table.

| RAM instance                                         | DPR16X4 each | Instances | Class          |
|------------------------------------------------------|--------------|-----------|----------------|
| `u_ingress.u_commit.g_pend[k].u_ram`                 | 4            | 3         | copy k         |
| `u_ingress.u_commit.g_pend[k].u_mac`                 | 29           | 3         | copy k         |
| `u_egress.u_qm.g_copy[k].g_bank[p].store`            | 10           | 24        | copy k         |
| `g_port[p].u_port.u_rxfifo.slot`                     | 8            | 8         | kept once      |
| `g_port[p].u_port.u_txfifo.slot`                     | 8            | 8         | kept once      |
| `u_realign.queue_data`                               | 32           | 1         | kept once      |
| `u_realign.queue_sec`                                | 1            | 1         | kept once      |
| `u_ctrl.u_ecclog.log`                                | 24           | 1         | kept once      |
| `u_ingress.u_fill.u_addr_high`                       | 16           | 1         | kept once      |
| `u_ingress.u_fill.u_addr_low`                        | 8            | 1         | kept once      |

No RAM lies under a `u_copy<k>` instance. Before and after the change, on
the test placement of `make regions-check-test` with three per-copy RAMs
under an unlisted name (`g_mac[k].u_ram`), all in the columns of copy 0:

    before: check_regions: PASS: 48 TMR cells in 3 regions of 6 rectangles, regions disjoint; 42 of them distributed RAM cells, 14 per copy (28 other distributed RAM cells)
    after:  check_regions: FAIL: 3 distributed RAMs neither copies nor kept once, first u_core.u_ingress.u_commit.g_mac[0].u_ram.mem.0.0

The floorplan was run in nextpnr-ecp5 on a netlist of two RAMs
(`tests/cases/region_check/lutram_pair.v`, renamed as in the image). With a
listed RAM and a copy it printed its count line and went on, and with an
unlisted RAM it stopped:

    floorplan: 1 distributed RAM copies and 1 distributed RAMs kept once
    floorplan: distributed RAM u_core.u_ingress.u_commit.g_mac[1].u_ram.mem.0.0 is neither a copy nor on the list of RAMs kept once

On the whole image, nextpnr-ecp5 0.11.1 packed `build/flow/psw_top.json`
with the options of `make pnr` (seed 1) and ran the floorplan without a prior
placement, so it stopped after its RAM scan, at the first step that needs
one. It classed the same 548 RAMs:

    floorplan: 339 distributed RAM copies and 209 distributed RAMs kept once
    RuntimeError: floorplan: PSW_PRIOR names no prior placement

The check of commit 94162e5 was also run on the prior placement of seed 1
that `flow/release.sh` made of the same RTL (its synthesis inputs hash equal
to that of 2a4f1a3), placed without regions by the former floorplan. Its
548 RAMs carried the seven part names, were all classed and complete, and
the three copy counts were equal, so the check went on to the regions and
failed there, as a placement without regions must:

    check_regions: FAIL: 28317 of 33978 TMR cells outside their regions

The placement of seed 1 that followed, made with the floorplan of the
release checkout, was dumped from its `placed.json` with
flow/prior_placement.py before routing and passed the new check. It is the
first placement with the `g_pend[k].u_mac` copies bound:

    check_regions: PASS: 33978 TMR cells in 3 regions of 62 rectangles, regions disjoint; 2373 of them distributed RAM cells, 791 per copy (1463 cells of RAMs kept once)

The 2,373 RAM cells are the seven cells of each of the 339 copies, and the
1,463 those of the 209 RAMs kept once.

Not run: a placement with the floorplan of this commit (its RAM scan only
ran, above), and the check on the routed placement, which routing does not
move.
