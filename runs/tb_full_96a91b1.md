# Top-level testbench at full length on the RTL of commit 96a91b1

## Run

`make tb-full TB_JOBS=4` ran the 25 tests of tests/cases/tb_full.txt in
Verilator on the working tree at commit 96a91b1, which holds the registered
unit boundaries, the local reset stages, the supervisor pipeline, the ring
read register and the spare word of `txf_ready` (runs/pnr_full_4.md). It took
about 13 minutes of wall time while place and route shared the machine.

## Result

All 25 tests pass, and every frame and every drop matched the reference
model. The rate and latency figures are given in the next table, beside
those of commit 0e6655a (runs/tb_full_0e6655a.md).

| Test | Frames or probes | 0e6655a | 96a91b1 |
|---|---|---|---|
| line_rate_64 | 48,056 frames | 8.005 Gb/s, 11.91 Mframes/s | 8.005 Gb/s, 11.91 Mframes/s |
| line_rate_mixed | 8,056 frames | 7.848 Gb/s, 1.22 Mframes/s | 7.848 Gb/s, 1.22 Mframes/s |
| mixed_sizes | 29,445 frames | every frame matched | every frame matched |
| latency_worst | 300 probes to idle port 7 | 9.133 us | 9.366 us |

    PASS latency_worst (113.2 s)
        [    7531.447 us] probe latency to idle port 7: max 9.366 us over 300 probes

The worst probe rose by 0.233 us, more than the four fabric cycles (43 ns)
that the input buffer, the fill's held-back word and the ring read register
add to the derived bound, which is now 9.83 us. The probes fall at other
points of the traffic when the cycle timing changes, and the worst of 300 is
still below the bound and 0.634 us inside the customer's 10 us.

## Not run

Line coverage (make tb-coverage) and the gate-level smoke test were not run.
