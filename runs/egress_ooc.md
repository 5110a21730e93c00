# Egress unit out of context: run record

## 1 Unit and method

`psw_egress` holds the queue manager with its triplicated admission FIFO, the
eight descriptor FIFOs, the eight rings of 1K x 144 with two (72,64) codes per
word, the shared port-B read engine with its two-stage decoder and the eight
scrub agents, and the eight transmit readers. It was synthesized and placed
alone with `make egress-ooc`, which runs `flow/ooc.sh`: Yosys `synth_ecp5
-nowidelut`, then nextpnr-ecp5 `--out-of-context` for the LFE5U-85F-8 in the
CABGA381 package, seed 1, with a 125 MHz clock. The fabric clock is
93.75 MHz. Every figure below is the routed one from nextpnr's last
`Max frequency` line.

The figures are those of commit 1a32b04. Later changes that trade LUTs for
the same function are kept in the egress area run record.

The unit's ports have no location in this run, so nextpnr places their
drivers and loads freely. A path that starts or ends at a port (the admission
request, `txf_ready`) therefore has a length that the integrated floorplan
will decide, and such paths were taken out of the unit's own timing by
registering them at the boundary (runs 8 and 11).

## 2 Resources

The next table compares each block with the customer's estimate. The block
figures come from Yosys runs of each module alone with the same flags, and a
LUT is a LUT4 or one half of a CCU2C carry cell. The distributed RAM of the
admission FIFO (TRELLIS_DPR16X4, 16 x 4 bits each) is counted apart.

| Block | Count | LUT4 | CCU2C | LUTs | DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|
| Ring with encoders and port registers (`psw_egress_ring`) | 8 | 2,488 | 0 | 2,488 | 0 | 64 |
| Read engine, decoder, scrub agents (`psw_egress_engine`) | 1 | 4,742 | 120 | 4,982 | 0 | 0 |
| Transmit reader (`psw_egress_reader`) | 8 | 7,592 | 472 | 8,536 | 0 | 0 |
| Egress buffers, total | | 14,822 | 592 | 16,006 | 0 | 64 |
| Estimate, egress buffers | | | | 3,200 | | 64 |
| Queue manager, admission FIFO (`psw_egress_qm`) | 1 | 2,404 | 436 | 3,276 | 240 | 0 |
| Descriptor FIFO (`psw_egress_desc`) | 8 | 1,576 | 240 | 2,056 | 0 | 8 |
| Queue manager, total | | 3,980 | 676 | 5,332 | 240 | 8 |
| Estimate, queue manager and scheduler | | | | 3,500 | | 8 |

The whole unit in run 12 took 18,385 LUT4 and 1,268 CCU2C, about 20,900 LUTs
against 6,700 estimated, 8,885 flip-flops and the 72 block RAMs of the
estimate. The overrun
has four causes, measured on the modules above:

- Every ring write port encodes its own word, because the realigner can write
  all eight rings on both ports in one beat. The 32 (72,64) encoders take
  about 2,500 LUTs.
- Each transmit reader triplicates about 70 bits of pointer, count and slot
  state, and computes the next state three times. The voters alone are 219
  LUTs per reader.
- The shared engine needs an 8:1 multiplexer of 144 bits ahead of its
  decoder (about 1,000 LUTs with LUT4 cells only), the decoder (about 670)
  and a 2:1 multiplexer of 128 bits per ring that puts the scrub word on
  port B (about 1,000).
- The 128-entry admission FIFO is kept three times in distributed RAM and
  read through three 8:1 multiplexers of 38 bits.

One decoder is shared by the eight rings instead of one per ring, which
saves about 4,700 LUTs, and the readers take words pre-rotated to their chunk
phase, which cut each reader's byte select from 16:1 to 6:1.

## 3 Timing runs

The next table lists every run that decided something, with the change that
preceded it.

| Run | Change before the run | LUT4 | FF | Fmax (MHz) | Critical path |
|---|---|---|---|---|---|
| 1 | first complete unit | 17,645 | 5,419 | 47.9 | reader request, 8-way arbiter, ring port-B address (4.4 ns route to a DP16KD) |
| 2 | ring ports registered next to the RAMs, decisions a cycle ahead | 17,824 | 7,948 | 60.6 | descriptor RAM output (4.26 ns), (36,29) decoder, reader request |
| 3 | decoded descriptor head registered | 17,599 | 8,180 | 69.6 | reader slot logic through a LUT placed by the engine |
| 4 | engine grants and returns registered in the engine | 17,580 | 8,228 | 71.7 | same, through the engine's voters |
| 5 | grants and returns registered in the readers | 17,611 | 8,252 | 69.0 | reader emit and slot logic through a LUT placed half the die away |
| 6 | skid register on the transmit FIFO word | 18,071 | 8,564 | 72.4 | engine arbiter to the rotation register |
| 7 | reads pre-granted a cycle ahead, checked per ring at issue | 18,147 | 8,567 | 88.9 | reader slot logic through a LUT placed by the shared data path |
| 8 | returned words land in a reader register | 18,273 | 8,720 | 86.1 | slot enable of the cur/nxt registers |
| 9 | two slots used in turn, written from registered pointers | 18,240 | 8,768 | 88.5 | engine pre-grant, reader address compare, issue |
| 10 | collision compares independent of the pre-grant kind | 18,205 | 8,768 | 90.7 | taken-request flag, admission request port, free-space counter |
| 11 | admission request taken into a register | 18,481 | 8,885 | 90.1 | taken request, len + 8, free - size, grant, free + release (three carry chains) |
| 12 | taken request keeps len + 8 | 18,385 | 8,885 | 95.6 | descriptor RAM output (4.10 ns), (36,29) decoder, registered head |

## 4 Causes and fixes

The 64 ring block RAMs spread over most of the die, while the shared engine
sits in its middle, so every signal between a reader, its ring and the engine
crosses 2 to 4 ns of routing. The first runs had logic on both sides of such
routes. Each fix moved a register onto the route: the ring ports are
registered next to the RAM and decided a cycle ahead against the realigner
writes that reach the RAM in that same later cycle; a read is pre-granted a
cycle ahead from registered requests, and its port-A collision and port-B
check are made per ring at issue; grants and returned words are registered in
the readers; the decoded descriptor head is registered after the decoder.

```
run 1:  Info: routing  4.40  20.66 Net b_addr[45] (83,38) -> (19,70)
run 2:  Info: clk-to-q 4.26   4.26 Source g_port[6].u_desc.u_ram.mem.0.0.DOB2
run 9:  Info: routing  2.87   4.16 Net u_engine.state_d[391] (53,43) -> (85,69)
run 10: ERROR: Max frequency for clock 'clk': 90.72 MHz (FAIL at 125.00 MHz)
run 12: ERROR: Max frequency for clock 'clk': 95.58 MHz (FAIL at 125.00 MHz)
```

The admission path was the last to move out of the unit's ports. The request
is now taken into a triplicated register in its first cycle and decided in
the next one, so an admission takes at least two cycles, which the bus (at
least 4.5 beats per frame) never notices.

Each structural change was checked with `make egress-smoke` before the next
run. The pre-grant adds one cycle to a read and the landing register one
more; the smoke test's rate phase still measures 1.97 bytes per fabric cycle
for the slowest full-size frame with all eight ports busy, against the 1.33
that 125 MB/s needs.

## 5 Open

- 125 MHz is not met. Run 12 reaches 95.6 MHz routed, 2 % above the
  93.75 MHz fabric clock. Its critical path is the descriptor RAM's 4.10 ns
  clock-to-output followed by the (36,29) decoder. Registering the raw RAM
  word before the decoder would take it off, at one more cycle per frame, and
  was not done in this session.
- The LUT estimate is exceeded by about three times (section 2).
- Hold timing, other seeds and the integrated floorplan were not checked in
  these runs.

## 6 Shared next state to 125 MHz

The runs of this section start from commit a4af574, in which the protected
registers of the unit compute their next state once from copy 0's vote. That
commit cut the unit to 11,664 LUT4 but left it at 90.25 MHz on seed 1. Every
run used `flow/ooc.sh` exactly as `make egress-ooc` calls it, with seed 1 and
seed 2 side by side, and each took 10 to 17 minutes. Each RTL change was run
through `make egress-lint egress-smoke` before its run. Every change other
than the descriptor register, which adds a cycle per frame, left the smoke
test's counts unchanged (after it, 1,915 frames out, 1,022 port drops and
75,097 cycles), because each one computes the same next state from fewer
logic levels.

The worst path of a4af574 was the admission decision. The voted request went
through the compare of `len + 8` with each ring's free space, the grant, the
select of the subtracted value and the addition of the release, so two carry
chains and the grant shared one cycle:

```
a4af574 s1: clk-to-q  0.40  0.40 Source u_qm.u_req.u_copy1.own_TRELLIS_FF_Q_24.Q
a4af574 s1: routing   2.53  3.71 Net u_qm.req_q[105] (54,54) -> (77,38)
a4af574 s1: setup     0.00 11.08 Source u_qm.u_free.u_copy1.own_TRELLIS_FF_Q_100.M
```

The grant is now subtracted in the cycle after the acknowledgement, from the
staged grant and size, together with that cycle's release as one carry-save
row and one carry chain. The acknowledgement empties the request register,
so no decision falls in that cycle and every decision sees the same free
space as before. A simulation check in `psw_egress_qm` reports any decision
made while a grant is not yet subtracted. It fired on a copy in which the
request was kept after its acknowledgement. The request also carries
`len + 24`, so the admission test is the carry out of one compare. The
planted admission bug of `make egress-mutant` now compares with `len + 8`
and is still caught.

The descriptor RAM's 4.26 ns clock-to-output and its (36,29) decoder came
next (10.69 ns). The raw RAM word is now registered next to the RAM and
decoded in the following cycle, and the reader waits one more cycle for the
head, so a frame's descriptor costs one more cycle (the latency bound in the
specification's section 9.2 grows by 10.7 ns). With that cycle the planted
admission bug left the smoke bench waiting for a release in phase 8 until
its 50 ms time-out, past the 120 s that `make egress-mutant` allows, and the
killed run kept no log, so the target reported the bug as not caught. The
wait is now bounded at 20,000 cycles and fails the bench when it expires.

What remained was the control of the shared read engine and of the readers,
six to ten LUT levels with 0.5 to 1.8 ns of routing each between the
readers, the engine and the rings. The following changes each removed one or
two levels from those paths:

- The pre-grant keeps the reader requests it saw, and the kind of read
  (reader or scrub) is taken from them at issue instead of through an 8:1
  select after the arbiter.
- The rotation pointer holds the last ring granted and a blocked flag, so
  neither the issue check nor an increment of the grant feeds it.
- The port-B read address is selected by the pre-grant alone, and the issue
  check only gates the enable. A simulation check reports a scrub write-back
  under a pre-grant of its ring, which this select relies on. It fired when
  the arbiter's write-back mask was removed.
- The per-ring issue logic uses the ring's own request bit for the kind of
  read.
- The reader keeps two flags beside its byte count (more than one chunk left,
  any byte left), and writes its read request from the current state and the
  pops instead of from the next slot flags. Simulation checks compare the
  flags with the count and the request with the former expression every
  cycle, and each fired on a copy with a planted error.
- The arbiter's masks use one-hot copies of the pre-granted and issued rings,
  and the pre-grant is also picked as a one-hot vector beside its index. A
  simulation check compares the two.

The next table gives each run at commits of this branch. Fmax is the routed
figure of the last `Max frequency` line, and the cell counts are Yosys's.

| Commit | Change | LUT4 | CCU2C | FF | Fmax s1 | Fmax s2 | Worst path (s1; s2) |
|---|---|---|---|---|---|---|---|
| a4af574 | start | 11,664 | 500 | 8,885 | 90.25 | 96.33 | admission compare, grant, free-space update (both) |
| 83697ad | free space debited a cycle later | 11,797 | 496 | 8,918 | 93.56 | 94.71 | descriptor RAM into its decoder (both) |
| bbf0e64 | descriptor word registered | 11,796 | 496 | 9,238 | 108.75 | 104.73 | engine issue check into the pointer; engine arbiter |
| 7ffcc9b | read kind and retry off the arbiter | 11,838 | 496 | 9,262 | 107.67 | 110.12 | engine read kind into the issue check; reader emit |
| a6ede26 | address by pre-grant, per-ring kind, chunk flags | 11,987 | 496 | 9,310 | 115.42 | 108.37 | reader pops into its request; engine arbiter |
| 5f5d2e5 | reader request from the current state | 12,042 | 496 | 9,310 | 114.76 | 107.39 | reader emit into the skid register; ring RAM into the engine |
| 598d979 | one-hot pre-grant and issued ring | 12,063 | 496 | 9,346 | 117.47 | 109.94 | engine arbiter (both) |
| 433a591 | kept requests apart from the arbiter's | 12,022 | 496 | 9,346 | 113.37 | 118.20 | reader request into the engine arbiter; engine arbiter |

From a4af574 to 433a591 the unit went from 90.25 and 96.33 MHz to 113.37 and
118.20 MHz on seeds 1 and 2, for 358 LUT4 and 461 flip-flops more. The runs
after bbf0e64 differ by about as much between seeds as between commits, so
the changes after it each remove a level or two on paper but cannot be told
apart from placement noise in these figures.

## 7 Open after these runs

125 MHz is not met. The last runs fail it by 0.5 to 1.3 ns. The slack
histogram of seed 1 at 433a591 has two bins below zero, each with fewer than
41 endpoints, and the worst paths of the last runs fall in three groups:

```
433a591 s1: routing 1.06  2.24 Net rd_req[10] (69,63) -> (69,52)
433a591 s1: routing 0.76  8.82 Net u_engine.state_d[154] (73,35) -> (74,31)
5f5d2e5 s2: clk-to-q 4.10 4.10 Source g_port[6].u_ring.u_ram.mem.0.2.DOA1
5f5d2e5 s2: routing 2.92  7.02 Net b_dout[901] (102,46) -> (62,45)
5f5d2e5 s1: routing 1.60  5.94 Net txf_ready_LUT4_C_3_Z[1] (93,50) -> (62,44)
```

- The engine's arbiter takes the eight reader requests, masks them and picks
  the next ring in rotation in one cycle, about seven LUT levels from the
  readers' voters to the pre-grant registers, with the readers spread around
  the engine.
- The ring read crosses the die in the cycle after the block RAM's 4.1 ns
  clock-to-output. A register at each ring's output removes it and was tried
  on a copy of the unit (not committed, not placed). The smoke test passed,
  but the read took one more cycle and the slowest full-size frame with all
  eight readers busy fell from 1.96 to 1.51 bytes per cycle against the 1.33
  that a port needs. It was left out because it spends most of the reader's
  rate margin on an out-of-context figure.
- The reader's output stage combines its emit decision with `txf_ready`, an
  input port of the unit. With no location for the port, nextpnr places that
  logic near the middle of the die, so the path depends on where the
  transmit FIFO lands in the integrated floorplan.

With the RTL of 433a591 (and the bounded wait for the smoke targets),
`make egress-lint egress-smoke egress-mutant`, `make lint`, `make tb-short TB_JOBS=3` (24 passed, the
oversubscribed test matching 28 egress drops frame for frame) and `make
fault-short fault-plant FAULT_JOBS=3` (7 passed with the listed miss
ram_double_desc, 1,077 register flips all masked, the three planted faults
detected) all passed.

Not run: seeds other than 1 and 2, hold timing, the integrated design,
`make model` (the admission order and the messages of the ring model are
unchanged, so the model was not edited), and the full-length testbench.

## 8 Timing closure pass

The runs of this section start from the egress RTL of commit 04ce2e7 (the
tree at 92d996a). Every run used `flow/ooc.sh` with the arguments that
`make egress-ooc` passes, on a snapshot of the RTL at the named commit, with
at most three seeds side by side. Hold was read from nextpnr's report with
`flow/check_timing.py`, which found no hold violation in any run of this
section. Each RTL change passed `make egress-lint egress-smoke` before its
run. The RTL that is kept (7f8c592) is that of e3388d1 with two comments
reworded. `make egress-ooc` now runs seeds 1 to 4, at most three at a time,
and passes only if every seed meets 125 MHz and `flow/check_timing.py`
passes on it.

### 8.1 Causes and fixes

The reader's output stage combined its emit decision with `txf_ready`, so the
enables of the output word and the skid waited on the port's long net. The
reader now computes the next output state for both values of `txf_ready`
from registers, and `txf_ready` selects between them in the last LUT ahead of
the flops (kept nets hold the split). The skid loads every new chunk while it
is empty, so its enable never sees `txf_ready`. No run of this section has a
worst path through `txf_ready`.

The baseline runs showed three other causes. The descriptor FIFO's pop ran
from the pointers to the RAM's read enable, placed across the die, and back
to the read pointer (seed 1, 81.21 MHz). The RAM now reads the head address
in every cycle, and its word register loads in the cycle after a pop, which
keeps the old timing. The ring word decoder was mapped in eight LUT levels
(seed 2). It is now written in the engine with kept syndrome, parity and
position-compare nets. The ring read crossed the die after the block RAM's
4.1 ns clock-to-output (seed 3, 3.89 ns of routing). The read word is now
registered next to each RAM, which adds one cycle to a read. The smoke
test's slowest full-size frame with every reader busy stayed at 1.97 bytes
per cycle (1.33 needed), and the latency bound grows by one cycle to 9.81 us
(specification section 9.2).

The read engine's arbiter took about seven LUT levels from a reader's
request to its pre-grant and rotation pointer. The pairwise order of the
rings is now made from two thermometers held in registers (rings above the
last grant, and at or above a blocked pre-grant), so no index compare
precedes it, and each grant bit clears the eligible rings that go ahead of
it. Simulation checks compare the grant with the former first-set pick and
the start with the former index rotation, and each fired on a planted error.
The reader's chunk flags of the next byte count are taken from the current
count beside the subtract.

```
base s1: routing 3.54 10.89 Net g_port[5].u_desc.u_ram.re (72,40) -> (2,43)
base s2: routing 1.26  8.81 Net u_engine.dec_data[111] (58,55) -> (57,45)
base s3: clk-to-q 4.10 4.10 Source g_port[7].u_ring.u_ram.mem.0.4.DOA11
base s3: routing 3.89  7.99 Net b_dout[1091] (114,46) -> (61,45)
r3 s4:   routing 1.14  2.89 Net rd_req[11] (77,27) -> (77,44)
r3 s4:   routing 1.76  8.44 Net u_engine.state_d[98] (71,43) -> (77,21)
```

### 8.2 Runs

The next table gives each run. Cells are those of the run's own synthesis,
and the frequencies are in MHz.

| Run | Commit | Change | LUT4 | FF | s1 | s2 | s3 | s4 | Worst path |
|---|---|---|---|---|---|---|---|---|---|
| base | 92d996a | start | 11,076 | 10,246 | 81.21 | 113.52 | 110.29 | not run | descriptor pop round trip; ring decoder; ring read after the RAM |
| r1 | 1290956 | output stage, decoder, descriptor read | 11,132 | 10,246 | 110.33 | 112.41 | not run | not run | arbiter; reader byte-count flags |
| r2 | ca2f408 | ring read register, order nets, count flags | 11,210 | 11,415 | 105.43 | 119.32 | 116.81 | not run | arbiter start and index; issue check |
| r3 | e3388d1 | start thermometers (seed 4 at e216571, the same RTL) | 11,229 | 11,454 | 118.43 | 118.96 | 121.08 | 118.51 | reader request; arbiter (both ends on a copy flop far from its logic) |
| r4 | 678934e | grant groups, request by emit outcome | 11,278 | 11,454 | 115.75 | 117.70 | 111.73 | stopped | ring decoder syndrome; arbiter start |
| r5 | 38d8edb | XOR levels kept, start from lower terms | 11,329 | 11,478 | 102.86 | stopped | stopped | not run | arbiter through the grant groups |

The runs r4 and r5 kept more intermediate nets to force a shallow structure.
ABC9 keeps such nets but rebuilds the logic behind them, so the groups of r4
came out two and three LUTs deep, and the runs fell. Their RTL was reverted
(e216571), and r3 is the state kept. Two runs of r4 and r5 were stopped to
stay within three cores.

### 8.3 Result and open items

125 MHz is missed on every seed by 0.26 to 0.44 ns: 118.43, 118.96, 121.08 and
118.51 MHz on seeds 1 to 4, 26 % above the 93.75 MHz fabric clock, with no
hold violation reported. The unit grew by 153 LUT4 and 1,208 flip-flops over
the baseline, 1,152 of them the registers at the ring read ports.

```
r3 s1: ERROR: Max frequency for clock 'clk': 118.43 MHz (FAIL at 125.00 MHz)
r3 s4: ERROR: Max frequency for clock 'clk': 118.51 MHz (FAIL at 125.00 MHz)
r3 s4: Hold violations reported by nextpnr: 0 (nextpnr's own analysis, no independent check)
```

The worst paths of r3 are the arbiter, from a reader's voted request through
the pre-grant into the rotation thermometer, and the reader's request from
its chunk state. About four fifths of each is routing, and each ends on one
copy of a triplicated register placed 5 to 22 rows from the logic that feeds
it (0.8 to 1.8 ns). The issue check (realigner write address against
the read address, then the OR over the rings) was the worst path of r2 on
seed 2 and stays about seven levels deep.

With the RTL of e216571, `make egress-lint egress-smoke` passed (1,844
frames out, 1,107 port drops, 75,683 cycles, slowest full-size frame 1.97
bytes per cycle; the counts before the ring read register were 1,926, 1,022
and 74,583, since a read now takes one cycle more and ring space comes back
later under the bench's paced load),
`make tb-short TB_JOBS=2` gave 24 passed and 0 failed (`latency_worst` probe
3.166 us, `oversubscribed` 28 egress drops matched frame for frame), and
`make fault-short FAULT_JOBS=2` gave 7 passed with the listed miss
`ram_double_desc` (1,365 register flips and 37 single RAM flips, all masked).
The planted decoder error (a wrong position compare) failed the smoke test.

Not run: the integrated image with the floorplan of the rings, `make
fault-plant`, `make model` (the ring model's rules are unchanged; its scrub
read-to-write-back window is not counted in cycles), and the full-length
testbench. `make egress-ooc` itself was started at 678934e and stopped; its
seeds were run through the same script on snapshots as above.

## 9 Loops of the full device

On the routed full device (commit d8e139e, seeds 1 to 3, copies in their
regions, runs/pnr_full_4.md) the worst clk_fab paths were two egress loops.
A transmit reader's voted read request went 48 tiles to the read engine and
through the arbiter into its state (13 LUT levels, 12.85 ns on seed 1), and
the queue manager's read pointer went through the empty compare to the
realigner, whose pop came back into the record count (8 to 14 levels,
12.56 ns). The runs of this section start from the egress RTL of section 8
(e3388d1, kept at 7f8c592). Every run used `make egress-ooc` on a snapshot of
the named commit, with the seeds started separately so that at most three
ran at once. Each RTL change passed `make egress-lint egress-smoke` before
its run, with the smoke counts of section 8 unchanged in every case (1,844
frames out, 1,107 port drops, 75,683 cycles, slowest full-size frame 1.97
bytes per cycle), because no change moves a decision to another cycle.

```
d8e139e full s1: comb 2.51 0.18 (75,81) u_core.u_egress.u_engine.g_copy[0].elig_LUT4_Z_7.D->F
d8e139e full s1: end  0.74 0.00 (82,89) u_core.u_egress.u_engine.u_state.u_copy2.own_TRELLIS_FF_Q_83.M
```

### 9.1 Causes and fixes

A register in the engine on the request would have cost one cycle of the
request loop. That was tried first: the slowest full-size frame fell from
1.97 to 1.51 bytes per cycle, because a reader with two word slots is bound
by the time from a pop to the next word's landing. The reader now sends the
next state of its request instead, and the engine registers it beside the
arbiter, so the request reaches the arbiter in the same cycle as before and
the mask of a pre-granted ring stays two cycles long. The arbiter, its
requests and a registered copy of the readers' addresses are fully
triplicated (SHARE=0), because their next state loads every flop of the
group and a shared next state would have to reach all three copy columns of
the floorplan. The copy of the address is valid because a reader's address
is stable from its pre-grant to the issue.

The record count of the queue manager is kept with a flag of any record, and
`rec_valid` is that flag. The count, the flag and the read pointer are made
for both values of the realigner's pop from registers, so the pop meets only
the last LUT ahead of the flops and the pointer compare leaves the loop.

The out-of-context runs then showed four causes in turn. ABC mapped the
10-bit compare of a reader's address with the realigner's write address as a
chain of five LUTs (r1 seed 1); the compare is now made of kept bit pairs.
The reader's request, once it ran to the engine, followed the span test, the
emit decision and the pops (r1 seeds 2 and 4, r2); the span of the current
chunk is now a state flag made for each outcome from registers, and the
request is two kept terms and the emit decision in one LUT. The compare still
started at the reader's address across the die (r3 seed 1), which the
registered address copy removes. The arbiter's eligibility took two LUTs
behind the vote (r4 seed 2); the scrub write-back mask now joins the held
rings and the scrub flags are a registered vector, so it takes one.

Each change has a simulation check that was seen to fail on a planted error:

| Check | Planted error |
|---|---|
| reader: read granted beyond its need | issued-read mask removed |
| engine: eight cycles of a standing request without a pre-grant | fixed-priority order |
| engine: read address moved after its pre-grant | issued-read mask removed |
| engine: held and scrub masks against the steps and tags | write-back left out of the held rings |
| reader: span flag against the chunk position | wrong chunk index after a chunk |
| queue manager: record count and flag against the pointers | flag not set by a new record |

A wrong rotation in the span flag after a header drop was also planted and
did not fire, so the smoke test does not show that term of the flag.

The eight-cycle check holds only between blocked issues and scrub
write-backs. A first form of it, which left out only the blocked cycles,
failed on the baseline RTL as well (362 reports in the smoke test), because
a ring masked by its scrub write-back can lose its turn and a blocked issue
restarts the rotation at its ring. The longest wait of a reader request in
the smoke test is 12 cycles.

### 9.2 Runs

The next table gives each run. Cells are those of the run's own synthesis,
and the frequencies are in MHz.

| Run | Commit | Change | LUT4 | FF | s1 | s2 | s3 | s4 | Worst path |
|---|---|---|---|---|---|---|---|---|---|
| base | e3388d1 | section 8, r3 | 11,229 | 11,454 | 118.43 | 118.96 | 121.08 | 118.51 | reader request into the arbiter; arbiter |
| r1 | 06db2c4 | request next state registered by a triplicated arbiter, record flag | 11,757 | 11,481 | 101.75 | 117.05 | 111.41 | 115.05 | issue compare (s1); reader request (s2, s4); reader slots (s3) |
| r2 | d6774a9 | compares in kept pairs, request without the frame-end term | 11,590 | 11,481 | 119.50 | 120.24 | not run | not run | reader request (both) |
| r3 | 89d17a5 | span flag, request as two terms | 11,763 | 11,505 | 114.38 | 101.00 | stopped | stopped | issue compare from the reader's address (s1); descriptor pop (s2) |
| r4 | 6983fb2 | registered address copy | 12,093 | 11,745 | 106.86 | 114.30 | 102.63 | 116.40 | descriptor pop (s1, s3); arbiter (s2); reader request through the descriptor head (s4) |
| r5 | 8660fe7 | eligibility in one LUT | 12,100 | 11,745 | 106.55 | 90.78 | 120.00 | 95.34 | descriptor pop (s1, s2, s4); reader request through the descriptor head (s3) |
| r6 | 99a5061 | chunk terms of the request without the descriptor head | 12,096 | 11,745 | 117.86 | 116.59 | 122.06 | 123.26 | arbiter into the rotation start (s1, s3; s3 from another copy's flop 29 rows away); scrub write-back word into a ring's encoder (s2); arbiter into the pre-grant index (s4) |

Seeds 3 and 4 of r3 were stopped to start r4. No run reported a hold
violation in `flow/check_timing.py`.

The descriptor pop runs between a descriptor FIFO's pointers and its
reader. The FIFO advances its read pointer by `idle && ready`, and the reader
leaves its idle state on the same term. In the netlist the pointer's carry
input is driven by a LUT named after the reader's next state, which nextpnr
places by the reader, 55 to 62 columns from the FIFO beside its block RAM. The path crosses that distance twice (r5 seed
2: 3.02 and 3.09 ns). It runs through `psw_egress_desc` and the reader's
descriptor handling, which this pass did not change. A pop taken from a
registered idle flag, with both pointer values made ahead, would remove it.

```
r4 s1: routing 2.11 5.61 Net g_port[7].u_desc.u_rd.d_CCU2C_S1_2_A0_LUT4_Z_D[2] (29,49) -> (71,49)
r4 s1: routing 2.21 8.00 Net g_port[7].u_desc.u_rd.d_CCU2C_S1_2_A0 (71,49) -> (30,49)
r4 s2: routing 1.56 1.96 Net u_engine.u_arb.own2[49] (80,52) -> (68,62)
r5 s2: routing 3.02 5.89 Net g_port[5].u_reader.g_copy[0].st_n_LUT4_Z_1_D_LUT4_Z_D[1] (8,49) -> (72,52)
r5 s2: routing 3.09 9.50 Net g_port[5].u_reader.g_copy[0].st_n_LUT4_Z_1_D_LUT4_D_Z (72,52) -> (10,50)
r6 s3: routing 2.32 2.72 Net u_engine.u_arb.own2[46] (63,64) -> (65,35)
r6 s3: ERROR: Max frequency for clock 'clk': 122.06 MHz (FAIL at 125.00 MHz)
r6 s2: routing 2.53 2.92 Net u_engine.s2_data[104] (43,50) -> (89,47)
r6 s4: routing 0.67 6.96 Net u_engine.arb_d[22] (22,53) -> (24,53)
r6 s4: ERROR: Max frequency for clock 'clk': 123.26 MHz (FAIL at 125.00 MHz)
```

The arbiter paths of r6 are seven to nine LUT levels from a vote to the
rotation start or the pre-grant index. On seed 4 the eligibility shares a
LUT with the kept requests, and the index is encoded from the one-hot
grant, two levels after it. Keeping the pre-grant as the one-hot vector
alone, and encoding the index from that register where the issue cycle
needs it, would take those two levels off the loop. It was not tried.

### 9.3 Result and open items

125 MHz is missed on every seed. At 8660fe7 the unit reaches 106.55, 90.78,
120.00 and 95.34 MHz on seeds 1 to 4, against 118.43 to 121.08 MHz at the
start. Three of them end in the descriptor pop of section 9.2, which this
pass did not touch. The kept RTL (99a5061) reaches 117.86, 116.59, 122.06 and
123.26 MHz, 0.11 to 0.58 ns short, and on these placements no seed ends in
the descriptor pop, so the two commits differ by placement as much as by
their one change. The worst paths of 99a5061 are the arbiter (seeds 1, 3 and
4) and the scrub write-back word, which crosses 2.53 ns of routing from the
engine's decode register into a ring's port-B encoder (seed 2). The unit grew
by 867 LUT4 and 291 flip-flops over e3388d1. The flip-flops are the address
copy (240), the engine's registered requests and scrub vector (48) and the
queue manager's record flag (3). The LUTs were not broken down by block.

On the full device the two loops of d8e139e are cut as follows, by design and
not by a routed run. The reader's request leaves its last LUT for a flop of
the engine, so the 48-tile route ends at a register, and the arbiter starts
from registers of its own copy. The realigner's pop meets one LUT ahead of
the queue manager's flops, and `rec_valid` is a flop. The realigner still
computes its pop from `rec_valid` in the same cycle, so that loop keeps two
long routes, with one LUT in the realigner and one in the queue manager.

With the RTL of 99a5061, `make egress-lint egress-smoke` passed (counts as
in section 8), `make tb-short TB_JOBS=1` gave 24 passed and 0 failed
(`oversubscribed` 28 egress drops matched frame for frame, `latency_worst`
probe 5.252 us over 4 probes, the same as on 595418b), and `make
fault-short FAULT_JOBS=3` gave 7 passed with the listed miss `ram_double_desc` (1,509 register flips, 90
reset flop flips and 37 single RAM flips, all masked).

`make lint` passed, and `make egress-mutant` caught the planted admission
bug.

Not run: the full device with the floorplan (so the figures of
runs/pnr_full_4.md are not updated), `make fault-plant`, `make model` and
the full-length testbench.

## 10 Descriptor skip return off the worst path

The descriptor error handling of commit 83f2760 (section 6.3.1 of the
specification) took the unit from 118.43, 118.96, 121.08 and 118.51 MHz to
114.21, 113.46, 102.79 and 113.57 MHz on seeds 1 to 4. Seed 3 ended in the
reader's `u_stream` after the descriptor FIFO's not-empty compare (pointer
vote, 8-bit compare, route to the reader, list-empty test, release). Seed 4
ended in the registered distance of the return (state vote, target select
with the FIFO's tail routed in, 14-bit subtract, piece compare). The runs of
this section used `flow/ooc.sh` with the arguments of `make egress-ooc` on a
snapshot of commit a52f93e, at most three seeds at a time. The egress RTL of
83f2760 is the same as that of a5f8204 for synthesis.

### 10.1 Causes and fixes

The not-empty flag of each descriptor FIFO is now a triplicated register
(`u_ready`). It is loaded with the push, or else the compare of the pointers
that the pop leaves (one entry left against any entry left), so the reader
sees in every cycle the same flag that the compare gave before, with no
logic between the flop and the route. The pop and the reader's idle state
are unchanged, so normal frames keep their cycle counts. A simulation check
in `psw_egress_desc` compares the flag with the pointers in every cycle. It
fired on every port when the push term was left out.

The return of skipped space now takes three cycles per piece instead of two.
The target (the list's tail when idle and empty, else the head's start) is
registered first, the distance to it and the piece compare are made from
that register and `pos` alone, and the release is made from registers in the
third cycle without testing the FIFO's flag again. The held target stays
valid because a head in DWAIT does not change while `lost` is set, and a
frame pushed to an empty list starts at the held tail. A return of 16,383
bytes now takes 48 cycles. The release, the request and the frame path of a
good descriptor are unchanged.

### 10.2 Runs

The next table gives the runs before and after the change. Frequencies are
in MHz, and no seed reported a hold violation.

| Run | Commit | LUT4 | CCU2C | FF | s1 | s2 | s3 | s4 | Worst path |
|---|---|---|---|---|---|---|---|---|---|
| before | 83f2760 | 12,649 | 499 | 12,690 | 114.21 | 113.46 | 102.79 | 113.57 | s1, s2: engine arbiter; s3: FIFO not-empty compare into `u_stream`; s4: return distance into `u_stream` |
| after | a52f93e | 12,896 | 531 | 13,074 | 112.70 | 117.80 | 108.31 | 108.50 | s1: engine arbiter; s2, s3, s4: reader request (`req_n`) |

```
after s1: ERROR: Max frequency for clock 'clk': 112.70 MHz (FAIL at 125.00 MHz)
after s2: ERROR: Max frequency for clock 'clk': 117.80 MHz (FAIL at 125.00 MHz)
after s3: ERROR: Max frequency for clock 'clk': 108.31 MHz (FAIL at 125.00 MHz)
after s4: ERROR: Max frequency for clock 'clk': 108.50 MHz (FAIL at 125.00 MHz)
after s3: routing 1.12  9.23 Net g_port[0].u_reader.state_d[15] (72,37) -> (70,47)
after s3: 2.02 ns logic, 7.22 ns routing
```

Neither of the two paths named above is the worst path of any seed after the
change. The worst paths of seeds 2 to 4 end on the reader's read request.
Those of seeds 3 and 4 start at the chunk index and pass the word-end, span,
pop and room terms in seven LUTs, with 7.2 ns of routing. That of seed 2
starts at the reader's state and passes LUTs that synthesis shared with the
stream position and release logic (nets named after `pos_n` and
`rel_pend_n`). Seed 1 ends in the read engine's arbiter, as
before. The unit gained 247 LUT4, 32 CCU2C and 384 flip-flops, mainly the
held target and the voters of `u_stream`.

### 10.3 Result and open items

125 MHz is missed on every seed. The unit is not back at the 118 to 121 MHz
it reached before the descriptor error handling. The figures are 112.70,
117.80, 108.31 and 108.50 MHz, the lowest being 15.5 % above the 93.75 MHz
fabric clock. Against 83f2760, seeds 2 and 3 gained 4.3 and 5.5 MHz and
seeds 1 and 4 lost 1.5 and 5.1 MHz. Only the worst path of each seed was
read. The read request logic was not changed
here.

With the RTL of a52f93e, `make egress-lint egress-smoke` passed (1,850
frames out, 1,107 port drops and 77,957 cycles, against 77,922 cycles and
the same counts at a5f8204, where only phase 9 has descriptor errors, and
the slowest full-size frame at 1.97 bytes per cycle). `make refmodel-test` gave 30 passed.
`make tb-short TB_JOBS=1` gave 28 passed and 0 failed, and `make
fault-short FAULT_JOBS=1` gave 8 passed and 0 failed (1,716 register flips
and 37 single RAM flips masked, ram_double_desc 8 injected and 8 reported).
The full list's `ram_double_desc` (24 injected, 24 reported) and
`ram_single_desc` (32 injected, 32 masked) lines passed.

Not run: `make egress-mutant`, `make fault-plant`, the rest of the full
fault list, the full-length testbench and the integrated image.
