# Scrub agents at full load: run record

## 1 Run

The staging scrub agent takes port B of its RAM only while the packer is
idle, so its pass time at full load was an argument of the specification
(section 7.1) and not a measurement. Three top-level tests now measure it:
`scrub_load_64` (64-byte frames at line rate, every port to its neighbour),
`scrub_load_mixed` (mixed sizes at line rate, the same pairs) and
`scrub_oversubscribed` (ports 0 to 6 into port 7 at line rate, port 7 into
port 0). A probe in `tb/top/tb_top.v` brings out each agent's address from
copy 0 of its own state, and the test counts a step whenever that address
moves, at the agent's own clock. The window opens 100 us after the traffic
starts and closes when the first port has sent its last frame. A RAM's pass
time is its steps per pass divided by the measured rate, and the test fails
above 100 ms.

The tests ran with `python3 tb/top/run_tests.py --jobs 3 --only
scrub_load_64,scrub_load_mixed,scrub_oversubscribed` on
`tests/cases/tb_full.txt` at commit a21e31c (RTL of 595418b), seeds 121, 122
and 123, with clocks within 100 ppm. Each took 170 to 390 s of wall time,
depending on the machine's load, and a first run on the same test code gave
the same figures.

## 2 Results

Every tick became a step in every agent, under every load. Each window holds
more than 1,024 steps, so it contains a whole pass of the staging RAM and of
the rings as well as the rate. The rate is given as fabric or register cycles
per step, and the margin is 100 ms less the pass time.

The measured figures are given in the next table.

| Load                    | Agent            | RAM words | Steps in window | Window      | Rate (cycles per step) | Pass time | Margin   |
|-------------------------|------------------|-----------|-----------------|-------------|------------------------|-----------|----------|
| 64-byte line rate       | forwarding table | 512 sets  | 1,147           | 12,532.6 us | 1,024.3 fabric         | 5.59 ms   | 94.41 ms |
|                         | staging          | 1,024     | 1,147           |             | 1,024.3 fabric         | 11.19 ms  | 88.81 ms |
|                         | ring (each)      | 1,024     | 1,147           |             | 1,024.3 fabric         | 11.19 ms  | 88.81 ms |
|                         | statistics       | 256       | 1,147           |             | 546.3 register         | 2.80 ms   | 97.20 ms |
| mixed-size line rate    | forwarding table | 512 sets  | 1,119           | 12,217.9 us | 1,023.7 fabric         | 5.59 ms   | 94.41 ms |
|                         | staging          | 1,024     | 1,119           |             | 1,023.7 fabric         | 11.18 ms  | 88.82 ms |
|                         | ring (each)      | 1,024     | 1,119           |             | 1,023.7 fabric         | 11.18 ms  | 88.82 ms |
|                         | statistics       | 256       | 1,119           |             | 545.9 register         | 2.80 ms   | 97.20 ms |
| seven ports into one    | forwarding table | 512 sets  | 1,110           | 12,128.9 us | 1,024.4 fabric         | 5.59 ms   | 94.41 ms |
|                         | staging          | 1,024     | 1,110           |             | 1,024.4 fabric         | 11.19 ms  | 88.81 ms |
|                         | ring (each)      | 1,024     | 1,110           |             | 1,024.4 fabric         | 11.19 ms  | 88.81 ms |
|                         | statistics       | 256       | 1,110           |             | 546.3 register         | 2.80 ms   | 97.20 ms |

The lines of the 64-byte run read as follows:

    scrub window 64-byte line rate: 12532.6 us, 1174890 fabric cycles, 626608 register cycles, 1147 ticks in the fabric, 1147 in the register domain
    scrub agent staging           1024 words,   1147 steps in   1174890 cycles, rate 1/1024.3, pass 11.19 ms, margin 88.81 ms
    PASS scrub_load_64 (0 errors)

The measured pass times equal the specification's (5.59, 11.18 and 2.80 ms)
to within the clocks' offsets. The 64-byte run moved 150,408 frames with no
egress drop, and the oversubscribed run dropped 8,822 frames, each matched by
the model. The staging agent found a cycle with the packer idle within every
tick period, as the specification argues from the bus load, so no tick was
lost and the half of the budget kept for lost ticks was not used.

## 3 Check of the test

With `+scrub_limit_ms=5` on a shorter run (`+frames=300`, seed 121), the test
failed on the table, staging and ring agents:

    ERROR scrub agent staging needs 11.30 ms per pass at 64-byte line rate, above 5 ms
    FAIL scrub_load_64 (3 errors)

A window too short to hold a tick (`+frames=40`) failed with "took no step in
the window" on every agent.

## 4 Not measured

A step is an address move. An abandoned staging step also moves the address,
because the fill wrote that word during the step, so the word still holds
fresh check bits. A step that finds a double-bit error moves on without a
write-back, and no error was injected in these runs. The ring agents' address
moves once per walk of all eight rings, so a ring step is counted only when
the slowest ring has finished. Host accesses, table flushes and age sweeps,
which take precedence over the table's scrub step, were not part of the
load, and only one seed per load was run.
