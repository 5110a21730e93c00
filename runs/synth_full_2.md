# Whole-image synthesis with a shared next state: the image fits

## Run

Yosys 0.69, flow/synth.tcl (synth_ecp5 -nowidelut) on psw_top at commit
a4af574, by `make synth`, then `make pack` (nextpnr-ecp5 0.11.1
--pack-only, LFE5U-85F-8, CABGA381). Synthesis took 9 min 34 s on a loaded
machine. Each unit was also synthesized alone with `make area UNIT=<module>`
(synth_ecp5 -nowidelut -flatten), where cells are LUT4 + 2 x CCU2C + 4 x
TRELLIS_DPR16X4, the logic cells that the packer makes of them.

## Cause and fix

With a next state computed per copy in every triplicated group, the image
needed 85,511 logic cells of the 83,640 and its placement did not legalise
(runs/pnr_full_1.md). A first trial fed every copy of every group from copy
0's next state, without touching the voters (a scratch tree, not committed).
It gave 51,070 LUT4 and 2,426 CCU2C, so about 21,000 cells of the image were
per-copy next-state logic. Per unit, the trial took ingress from 18,796 to
14,181 cells, egress from 21,695 to 15,832, each port from 2,607 to 1,638,
control from 9,052 to 7,290 and the realigner from 10,999 to 9,569.

Commit a4af574 applies the shared next state (`psw_tmr_reg` parameter
`SHARE`) to the ingress and egress units and the two MAC state machines of
each port, and removes the then unused voters of copies 1 and 2 in those
groups. The realigner, the asynchronous FIFOs, the fabric side of each port
and the control unit keep a next state per copy. The fabric side was shared
at first, and fault run `reset_flops` then failed: four extra transmitted
frames counted on four ports, because the shared logic loaded copy 0's toggle
synchronizer alone (doc/radiation.rst, section 2.3).

## Result

The netlist check passed:

    check_tmr: PASS: 184 groups, 3879 protected bits in 3 copies, 117 groups
    voted in every copy and 67 in copy 0; 14 reset synchronizers in three copies

Packing:

    Info:          TRELLIS_FF:   38586/  83640    46%
    Info:        TRELLIS_COMB:   66772/  83640    79%
    Info:        TRELLIS_RAMW:     802/  10455     7%
    Info:              DP16KD:     110/    208    52%
    Info:                DCCA:      14/     56    25%
    Info:             EHXPLLL:       2/      4    50%

The whole image before and after is given in this table.

| Commit  | LUT4   | CCU2C | DPR16X4 | FF     | DP16KD | Packed COMB | Share |
|---------|--------|-------|---------|--------|--------|-------------|-------|
| 33e1837 | 67,645 | 4,662 | 802     | 38,586 | 110    | 85,511      | 102 % |
| a4af574 | 52,986 | 3,178 | 802     | 38,586 | 110    | 66,772      | 79 %  |

The units alone at a4af574 are given in the next table, with the customer's
estimates for comparison (not a target to pad or cut to).

| Unit           | LUT4   | CCU2C | DPR16X4 | FF    | DP16KD | Cells  | Before | Estimate (LUTs) |
|----------------|--------|-------|---------|-------|--------|--------|--------|-----------------|
| psw_ingress    | 10,508 | 377   | 353     | 6,013 | 16     | 12,674 | 18,796 | 5,500           |
| psw_egress     | 11,664 | 500   | 240     | 8,885 | 72     | 13,624 | 21,695 | 6,700           |
| psw_port (one) | 1,981  | 88    | 16      | 1,570 | 2      | 2,221  | 2,607  | 2,300           |
| psw_ctrl       | 6,551  | 1,163 | 48      | 4,081 | 2      | 9,069  | 9,052  | 7,800           |
| psw_realigner  | 10,006 | 426   | 33      | 7,250 | 4      | 10,990 | 10,999 | 9,000           |

## What was checked and what was not

`make tb-short` passed 24 of 24 and `make fault-short` 7 of 7 with its one
listed miss (ram_double_desc) on the shared form with the fabric side
shared, and `make fault-short fault-plant` again after the fabric side went
back to a next state per copy. Out-of-context timing at a4af574: ingress
76.37 MHz, egress 90.25 MHz and the port 149.90 MHz (clk_tx), each against a
third above its clock, so all three remain open. The flop count did not
change, because every copy keeps its flops.
