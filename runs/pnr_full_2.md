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
