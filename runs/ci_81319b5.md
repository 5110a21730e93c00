# CI run on a fresh clone at commit 81319b5

## Run

A fresh clone of commit 81319b5 was run with `bash .ci/run` under `env -i`
with CI=true, an empty HOME and TERM=dumb, as CI runs it. The run took
15 min 15 s (915 s) on 15 cores, while five placement and routing runs shared
the machine, and exited 0. An earlier run at d8e139e stopped in its first
minute: the control unit's lint, which does not take the common waiver file,
refused the local reset stage's second module in the same file
(DECLFILENAME), and 81319b5 moved that module into a file of its own.

## Results

The results of each stage are given in the next table.

| Stage | Result |
|---|---|
| lint (Verilator, unit lints, pin plan and wrong-bank check, clock constraints, I/O timing of the test top, netlist, timing and region checks on their good and broken inputs) | pass; the I/O check passed 75 budget lines with no known miss and refused 7 broken inputs, the TMR check 6 broken netlists, the timing check 8 broken reports and the region check 9 broken placements |
| reference model unit tests | 29 passed, 0 failed; planted admission bug caught |
| port, control, ingress, egress, realigner smoke benches | pass; planted faults caught |
| exhaustive realigner test | 14,601 passed, 0 failed |
| top-level testbench, short list | 24 passed, 0 failed |
| fault injection, short list | 7 passed, 0 failed; 1 listed known miss (ram_double_desc) |
| fault injection, planted checks | 3 passed, 0 failed |
| synthesis and netlist check | 262 triplicated groups, 5,460 protected bits (70 groups voted in every copy, 192 in copy 0), 15 reset synchronizers in three copies |
| packing and capacity | TRELLIS_COMB 56,931 of 83,640 (68 %), TRELLIS_FF 45,972 (54 %), DP16KD 113 of 208, every resource within the device |
| planted-fault table | 4 of 4 caught (F01 to F03 in RTL, F04 in the LPF) |

Some figures printed by the short top-level list:

    PASS latency_worst (12.8 s)
        [     159.825 us] probe latency to idle port 7: max 5.260 us over 4 probes
    PASS line_rate_64 (8.0 s)
        [      64.511 us] aggregate 8.453 Gb/s on the wire (8.000 at line rate), 12.58 Mframes/s

The probe figure of `latency_worst` was 3.110 us at 345f9b9. The short test
takes four probes, and the same RTL with the fabric's local reset stages
removed gave 3.254 us, so the figure moves with the alignment of the probes
to the traffic; the full-length run is the measure.

## Run at a82610f

A second fresh clone, of commit a82610f, ran the same way in 13 min 46 s
(826 s) and exited 0. It holds the spare word of the port's `txf_ready`
(96a91b1) and documents. Its figures equal those above, except the packed
logic cells, 56,996 of 83,640 (68 %), 65 more for the spare word's compare in
each port and its effect on packing, and the short probe latency, 5.252 us.

## Not covered

Place and route and its timing, crossing and region checks are outside CI
(runs/pnr_full_4.md). The control unit's synchronizer check (`make
ctrl-sync-check`) is a full-size target and did not run here. The place and route of runs/pnr_full_4.md used the netlist of d8e139e,
before the spare word.
