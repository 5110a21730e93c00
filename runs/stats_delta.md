# Statistics pre-counters at the worst take interval: run record

## 1 Test

The specification's statistics section sizes the pre-counters by two takes of
one counter that are at most 41 us apart, a scanner pass of under 26 us and a
register clock stop of 15 us. A byte counter then moves by at most 6,643
(125 MB/s for 41 us plus one 1,518-byte frame added at once), and an event
counter by at most 488 (11.9 M events/s). The top-level test
`stats_byte_delta` reaches 2,317 bytes at most. `tb_stats_delta`
(`make ctrl-stats-delta`) drives `psw_stats` alone to the sizing's figures.

The bench drives the inputs in the format of the unit interface chapter,
section 7. Counter 1 (rx_bytes of port 0) takes a 64-byte frame every 48
fabric cycles, which is exactly 125 MB/s of counted bytes. Counter 9
(egress_drop of port 0) takes events at 11.9 M/s from a phase accumulator.
Every other counter takes an event every 128 cycles, so every pass makes all
128 moves, and the host reads low words without a break. After three takes
of counter 1 the bench measures the pass, and at the next take it stops the
register clock low. The pass of this RTL is shorter than the 26 us of the
sizing, so the stop is lengthened by the difference. The takes are then
41.5 us apart, half a microsecond more than the sizing, because the stream
moves in 64-byte steps and 41.0 us left the delta at 6,638. One 1,518-byte
frame is added at once when the scanner reaches counter 0 after the stop,
ahead of the second take of counter 1.

A take is the RTL's `scan_load` with `scan_index` on the counter. At each
take the bench compares the loaded value with its own running total modulo
the pre-counter width, and it records the largest difference of the total
between two takes. After a drain of 60 us all 128 counters are read through
the register bus and compared exactly with the running totals.

## 2 Results

Run on commit 09a83ea with Icarus Verilog 13.0. The bench has no random
input, so it has no seed. It takes 21 s.

    info: pass under load 20.48 us with 128 moves, register clock stopped 21.02 us
    info: counter 1, longest take interval 41.49 us, largest delta 6702 bytes (bound 6643, range 16383)
    info: counter 9, longest take interval 41.49 us, largest delta 493 events (bound 488, range 1023)
    PASS tb_stats_delta

The normal and the planted run are compared in the next table.

| Run                             | Stop      | Take interval | Byte delta | Event delta | Read-back                           |
|---------------------------------|----------:|--------------:|-----------:|------------:|-------------------------------------|
| `make ctrl-stats-delta`         | 21.02 us  | 41.49 us      | 6,702      | 493         | 128 of 128 exact                    |
| `make ctrl-stats-delta-plant`   | 104.52 us | 124.98 us     | 17,134     | 1,487       | counter 1 short by 16,384, counter 9 by 1,024 |

Both pre-counters held the moves of the sizing, and every counter read
exactly as the bench's total. The planted run (`+past_range`) holds the
register clock until the takes are 125 us apart. Both deltas then pass the
range, the totals lose exactly one range, and the target passes only because
the read-back of counter 1 fails.

## 3 Notes

The pass under full load took 20.48 us (160 ns, eight register cycles, per
move) with the polling host (975 host reads under load), and the same in a
private copy of the bench without host reads. Host
reads go ahead of additions in the engine but fit in the handshake's idle
register cycles, so they did not lengthen the pass. The 15 us stop alone
would have given 35.5 us between takes on this RTL.

The bench does not show that the sizing's rates are the worst that the
units can produce. It takes the 125 MB/s and 11.9 M/s of the specification
as given. The ctrl-smoke benches and `ctrl-lint` passed. `tb-short` and
`fault-short` were not run, because no RTL changed.
