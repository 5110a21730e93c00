# Power-up: run record

## 1 Cause

`power_up_no_ref_a` (seed 31) forwarded every frame as the model did, but
about half of all 128 counters read higher than the model at the end. Event
counters were one too high, and byte counters were high by one random
length:

    ERROR counter rx_bytes of port 0 reads 3989, model 2042
    ERROR counter rx_crc of port 0 reads 1, model 0
    ERROR counter rx_frames of port 1 reads 6, model 5
    FAIL power_up_no_ref_a (85 errors)

With A absent the fabric clock is stopped until the supervisor selects B,
about 16 us after power-up. A probe on the statistics unit showed that the
first fabric clock edge came while the fabric domain was still held in reset
(`fab_rst_n` 000), with most bits of `stat_event` set. From the second edge
on, `stat_event` was zero:

    PROBE edge 0 por_n 1 fab_rst_n 000 ev 7ff7d2f64d7b417fd3fbf1db03f7c37e
    PROBE edge 1 por_n 1 fab_rst_n 000 ev 00000000000000000000000000000000

Every event source is a fabric register with an asynchronous reset from the
voted fabric reset. Two of the three `fab_rst_n` copies started at 0 and the
vote was low from time 0, so Verilator saw no reset edge and those registers
kept their random start values until the first fabric clock edge. In
hardware they are cleared by the asynchronous reset without a clock, so the
random events themselves are a simulation artifact. The defect is in
`psw_stats`. Its pre-counters and event flags are cleared by power-on only,
and they took events in every fabric cycle, including cycles in which the
logic that raises the events was held in reset. The counts were therefore
correct only as long as every source stayed quiet in reset. This violates
the rule that no port accepts a transfer while the logic behind it is in
reset.

## 2 Fix

The pre-counters and event flags now take an event only when a gate
(`u_take`, triplicated, one voter per copy) is set. The gate is cleared by
power-on and loads the fabric reset copies on every fabric clock edge, so it
is low at the first edge after power-up whatever the reset copies hold. It
rises one cycle after the fabric reset ends. Every source is a register that
leaves reset on the same edge, so the first event it can raise arrives after
the gate is set and no event is lost at the release. Because the sources
are zero in reset in hardware, the gate drops nothing that happened.

The statistics smoke test gained a step in which every counter gets a burst
of events for 4 us while the fabric domain alone is held in reset. Its
scoreboard counts only events raised while the fabric domain is out of
reset. The RTL before the fix failed this step on 221 checks.

## 3 Results

The next table gives the runs before (commit fafa026, and 4febbbd for
`tb-short`) and after the fix (commit 3bf1d71).

| Run                                   | Before               | After      |
|---------------------------------------|----------------------|------------|
| `power_up_no_ref_a` (seed 31)         | FAIL, 85 errors      | PASS       |
| `tb-short`, without known-miss list   | 23 of 24             | 24 of 24   |
| `ctrl-smoke`                          | 4 of 4               | 4 of 4     |
| `tb_stats` step with fabric reset     | FAIL, 221 checks     | PASS       |
| `ctrl-lint`                           | pass                 | pass       |

## 4 Start seeds: causes

The three power-up tests were run on Verilator start seeds 1 to 8
(`+verilator+rand+reset+2 +verilator+seed+N`, every flop and RAM word
without an initial value drawn at random). At commit 595418b 23 of the 24
runs failed. Each failure was traced with an FST trace of a private build
under /tmp (`power_up` seed 1, `power_up_no_ref_a` seed 2) and sorted by its
error lines. Three causes were found, all in the testbench. No run showed a
design cause.

A. Transmit pins of a stopped domain. Every failing run except
`power_up_no_ref_a` seed 5 reported TX_ER without TX_EN or short frames as
soon as the transmit clock started, at 3.08 us with both references and at
13.1 us with one absent:

    [       3.084 us] ERROR port 1: TX_ER without TX_EN (carrier extension) on the transmit side
    [       3.100 us] ERROR model: port 2: tx of 2 bytes with no frame expected
    [     129.943 us] ERROR counter tx_abort of port 2 reads 0, model 1

The trace showed `clk_tx` high from the first evaluation until 3.088 us. The
testbench drove a clock input only when its level changed, so the random
start had set the input high, and the first rising edge of the clock net
never reached the core. The transmit pin flops are cleared by the transmit
reset, which was low from time 0, and Verilator applies an asynchronous
reset only at an edge. The flops kept their random start values until the
first real edge at 3.092 us, and the transmit monitor, armed at 2 us,
sampled them at the clock net's two rising edges before it. In the device
they hold their reset value from the end of configuration. The junk bytes
were taken as short frames, so the transmit counters then differed too.

B. Events of a stopped fabric domain. `power_up_no_ref_a` seed 4 reported
ring releases at the first fabric clock edge, before any frame:

    [      13.097 us] ERROR model: port 0: release of 1027 bytes with no frame outstanding

This is the cause of section 1: registers cleared by the fabric reset in the
device kept their start values in Verilator until the fabric clock ran.

C. Random block RAM words. With the testbench start fixed (commit 85a8369),
`power_up` passed on every seed, but `power_up_no_ref_a` and
`power_up_no_ref_b` still failed on seeds 2 to 6 and 8:

    [     219.461 us] ERROR traffic did not drain within 200 us
    [     426.132 us] ERROR model: port 0: tx of 324 bytes is frame 1/1, missing before it: frame 2/0 ...
    [     591.942 us] ERROR counter rx_ecc of port 0 reads 2, model 0
    [     605.103 us] ERROR counter ring_abort of port 0 reads 9, model 0

The first frame's lookup read a forwarding table entry that was never
written and flagged a corrected and an uncorrectable error together (ECC
number 16, 20.27 us). The packer then read the last staging word of the
64-byte frame, whose upper half the fill never writes. Its random code gave
an uncorrectable error (ECC number 17, 20.43 us), the frame was aborted on
the bus and every egress port counted a ring abort. Later frames were lost
in the same way. In the device every block RAM holds zeros after
configuration, which are valid code words, so neither read reports an
error. `power_up` sends no frames, and seeds 1 and 7 happened to draw code
words that decode without an uncorrectable error.

The packer checks both halves of every staging word it reads, also a half
in which the frame has no byte. An uncorrectable upset in the unused half
of a frame's last word therefore aborts that frame. This costs one frame
and is counted, so it was left as it is and listed as a weakness.

## 5 Fixes

The fixes model the device in the testbench and change no synthesized
logic:

- Every input of the core, clocks included, is driven before the first
  evaluation, clocks low, and `por_n` is low from time 0 as the power-on
  counts hold it after configuration. The high pulse of 10 ns at the start
  is gone.
- The testbench is built with `--x-initial-edge`. Every edge-triggered block
  then runs once at the first evaluation, so a reset that is asserted at
  time 0 acts at once, as the level clear of the device does. A flop without
  a reset loads its input once at that evaluation, while every reset is
  asserted, which is what the first clock edge of its domain does anyway.
- Flops start at zero unless a list line names a start seed
  (`+verilator+seed+N`), in which case `tb/top/run_tests.py` passes
  `+verilator+rand+reset+2` and the flops start at random. Before, every
  line ran with `+verilator+rand+reset+2` and no seed, so Verilator drew a
  new seed on every run.
- The block RAM models (`psw_ram_sdp`, `psw_ram_tdp`) start at zero in
  simulation, as the distributed and queue RAMs already did, so a random
  start draws flop values only.
- The local reset stage (`psw_rst_stage`) lost its simulation-only model,
  which had passed the input through to stand in for the missing clear at
  time 0. The testbench now runs the logic that is synthesized.
- The alarm lines are checked during power-on reset with a reference
  absent as well.

The start values then differ from the device only in flops that synthesis
maps with a synchronous set. These start at 1 in the device and at 0 in the
testbench until the first clock edge of their domain. The netlist of
commit 638cadb has 281 of them among 32,347 flops (the receive MAC's CRC,
the receive FIFO's staged write data and the forwarding table's insert
word). Each is loaded before its value is used.

## 6 Results

The next table gives every start-seed run before (commit 595418b) and after
(commit 2f8b19f, `make tb-power-up`), with the causes of section 4. The
error count is the testbench's own.

| Test                | Seed | Before           | After | Cause   |
|---------------------|------|------------------|-------|---------|
| `power_up`          | 1    | FAIL, 6 errors   | PASS  | A       |
| `power_up`          | 2    | FAIL, 6 errors   | PASS  | A       |
| `power_up`          | 3    | FAIL, 2 errors   | PASS  | A       |
| `power_up`          | 4    | FAIL, 12 errors  | PASS  | A       |
| `power_up`          | 5    | PASS             | PASS  |         |
| `power_up`          | 6    | FAIL, 12 errors  | PASS  | A       |
| `power_up`          | 7    | FAIL, 8 errors   | PASS  | A       |
| `power_up`          | 8    | FAIL, 10 errors  | PASS  | A       |
| `power_up_no_ref_a` | 1    | FAIL, 6 errors   | PASS  | A       |
| `power_up_no_ref_a` | 2    | FAIL, 43 errors  | PASS  | A, C    |
| `power_up_no_ref_a` | 3    | FAIL, 37 errors  | PASS  | A, C    |
| `power_up_no_ref_a` | 4    | FAIL, 49 errors  | PASS  | A, B, C |
| `power_up_no_ref_a` | 5    | FAIL, 35 errors  | PASS  | C       |
| `power_up_no_ref_a` | 6    | FAIL, 47 errors  | PASS  | A, C    |
| `power_up_no_ref_a` | 7    | FAIL, 8 errors   | PASS  | A       |
| `power_up_no_ref_a` | 8    | FAIL, 45 errors  | PASS  | A, C    |
| `power_up_no_ref_b` | 1    | FAIL, 6 errors   | PASS  | A       |
| `power_up_no_ref_b` | 2    | FAIL, 39 errors  | PASS  | A, C    |
| `power_up_no_ref_b` | 3    | FAIL, 33 errors  | PASS  | A, C    |
| `power_up_no_ref_b` | 4    | FAIL, 43 errors  | PASS  | A, C    |
| `power_up_no_ref_b` | 5    | FAIL, 40 errors  | PASS  | A, C    |
| `power_up_no_ref_b` | 6    | FAIL, 43 errors  | PASS  | A, C    |
| `power_up_no_ref_b` | 7    | FAIL, 8 errors   | PASS  | A       |
| `power_up_no_ref_b` | 8    | FAIL, 41 errors  | PASS  | A, C    |

At commit 85a8369 (testbench start fixed, RAMs still random) 12 of the 24
runs failed, on cause C alone. Every other check run after the fixes is
given in the next table.

| Run                                              | Commit  | Result                       |
|--------------------------------------------------|---------|------------------------------|
| `make tb-short`, zero start                      | 36842a3 | 24 of 24                     |
| `make tb-short`, with the random-start line      | 2f8b19f | 25 of 25                     |
| `make tb-plant`                                  | 2f8b19f | planted frame loss detected  |
| port, ingress, egress and realigner smoke tests  | 2f8b19f | all pass                     |
| `make fault-short`                               | 36842a3 | 7 passed, `ram_double_desc` failing as its known miss |
| `make fault-plant`                               | 72a76ca | 3 of 3 planted faults caught |
| `make ctrl-smoke` (Icarus)                       | 36842a3 | 4 of 4                       |
| `make synth`, netlist check                      | 638cadb | 262 groups, 5,460 bits, 15 reset synchronizers |
| planted: transmit pin flops without reset, `power_up` | 638cadb | zero start PASS, start seeds 1 to 8 FAIL |

The planted row removed the reset of the transmit delay line and pins in a
copy of the tree. The zero start cannot see it, because the flops start at
zero as in the device, while every random start failed with the lines of
cause A. The random start is the only check that a flop outside the resets
does not matter at power-up.

## 7 Open

- The fault campaign (`mk/fault.mk`) is built without `--x-initial-edge`.
  It starts from zero, so only a flop reset to 1 differs, and only until the
  first clock edge of its domain. `make fault-short` passed.
- With a random start, the egress's own checks (`$display` lines with
  "ERROR:") print at the first evaluation (552 ps), because they run once
  there from the random state before the resets load. The testbench does
  not count these messages in any run, so an RTL check that fires later
  does not fail a test either.
- Only the three power-up tests run from a random start. The other tests
  and the full-length lines run from zero.
- Two points of the statistics fix were not analysed: whether the request
  bit of `u_scan` can start an addition from a held value that no reset
  cleared, and the asynchronous assertion of the fabric reset against the
  pre-counters, which run on power-on reset. Synthesis of `psw_stats` alone
  and `ctrl-plant` were not run.
- `make tb-full` was not run, apart from its 24 start-seed lines.
