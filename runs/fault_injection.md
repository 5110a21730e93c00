# Fault injection on the integrated core: run record

## 1 Campaign

The campaign runs on `psw_core` inside the top-level wrapper `tb/top/tb_top.v`
in Verilator 5.046. It reuses the top-level bench (clocks, RGMII, QSPI and MDIO
models, taps and scoreboard against the reference model) and keeps mixed
traffic on all eight ports: learned unicast, broadcast, multicast, unknown and
own-port destinations at half load, flooded frames at a quarter of it.
`tb/fault/fault.vlt` makes the injection targets public (`r` of every
`psw_tmr_copy`, `chain` of every `psw_rst_sync`, `mem` of every `psw_ram_sdp`
and `psw_ram_tdp`), together with the RAM write ports, the ECC event nets, the
descriptor nets and the packer's `bus_data`. The testbench finds every target
through Verilator's scope table, so nothing is listed by hand.

A register flip inverts one bit of one copy. The next flip follows when the
three copies of that group agree again and one to four fabric cycles have
passed. A flip of `chain[1]` asserts reset copy *k* at once, and the model is
evaluated with no clock edge to show that no copy other than *k* changed. After
a reset flop flip every group of the core must agree again within 60 us. A
read is started on QSPI every 4 us, because the slave's state moves only on
SCK. The run stops at the first scoreboard error and prints every flip of the
60 us before it.

A RAM flip is made just after a functional write to the chosen word, so the
word holds live data (receive and transmit FIFOs, staging, receive buffer,
rings on port A, descriptors). In the forwarding table the flip goes into the
way that holds a learned station, and in the statistics RAM into a busy
counter. The injection is judged when the RAM reports the word (one-cycle
`ecc_sec` or `ecc_ded` pulse at its read clock) or when a write replaces it
first, which is counted as unread and repeated. ECC_LOG[r] is read over QSPI
before and after each injection and must move by exactly the pulses seen.
After a double error ALARM bit 0 and `alarm_n[0]` must be set, and a write of
1 must clear the bit. Double flips in FIFO end words are not made (section 5).

The model is told of each planted loss through its fault calls. A receive
frame dropped with status 7 is given to `rx_lost()`. A table entry is given to
`table_invalidate()` in the evaluation where the table raises its `ecc_ded`,
before the commit that the access serves. A descriptor with the abort status
names the frame through the admission order of its port, and the frame is
given to `frame_aborted()`, as a staging fault when the flip was in staging.
An uncorrectable read of a descriptor RAM is given to `descriptor_lost()`
in the fabric cycle of its `ecc_ded` pulse (section 7). Every frame sent
with TX_ER must carry a bad FCS.

A header flip inverts one bit of the 8-byte internal header in `bus_data` for
the one fabric cycle in which the head beat is taken by the realigner. The
frame must be stored with the abort status, and after the traffic has drained
the voted free space of every port must be 16,384 bytes.

## 2 Enumeration

The run `enumerate` of the final build found the targets in the next table.
The three power-on copies in `psw_top` (`psw_por`) are outside `psw_core` and
are not simulated, so they are not injected.

| Unit | Groups | Bits per copy |
|---|---|---|
| ports, each of eight (`g_port[p].u_port`) | 9 | 155 |
| control (`u_ctrl`: supervisor, registers, QSPI, statistics, error log, MDIO) | 29 | 303 |
| ingress (`u_commit`, `u_fill`, `u_packer`, `u_staging`) | 21 | 932 |
| realigner (`u_realign`) | 31 | 456 |
| egress (`u_qm`, `u_engine`, eight descriptor FIFOs and readers) | 30 | 1,031 |
| total | 183 | 3,962 |
| reset synchronizers (sup, fabric, tx, reg, power-on reg, rx0 to rx7, QSPI) | 14 | 2 flops each |

The 37 RAM instances cover all 36 ECC_LOG numbers: eight receive FIFOs and
eight transmit FIFOs (512 x 35), the forwarding table (512 x 288, four ways),
the two staging halves under number 17 (1K x 72 each), the receive buffer
(512 x 144), eight rings (1K x 144), eight descriptor RAMs (512 x 36) and the
statistics RAM (256 x 72). An enumeration that finds no register group, no
reset group, no RAM or no RAM for one of the 36 numbers fails.

## 3 Results

The full list (`make fault-full`) was run on the working tree of commit
85245b9, which held RTL edits of other units not yet committed, with
`+verilator+rand+reset+0`. The register rows for ports, ingress and egress and
the two RAM rows come from a rerun of the same list with the testbench of
commit 6c0242d, after the fixes of section 4. Each row is one process. A
single error counts as masked in the run's summary line, and the table also
lists it as reported because ECC_LOG rose for each one.

| Run | Injected | Masked | Reported | Failed | Wall time |
|---|---|---|---|---|---|
| regs_ports, every bit of every copy | 3,720 | 3,720 | 0 | 0 | 29 s |
| regs_ingress | 2,796 | 2,796 | 0 | 0 | 27 s |
| regs_realign | 1,368 | 1,368 | 0 | 0 | 30 s |
| regs_egress | 3,093 | 3,093 | 0 | 0 | 33 s |
| regs_ctrl | 909 | 909 | 0 | 0 | 34 s |
| reset_sup, reset_reg, reset_por_reg, reset_qspi | 24 | 24 | 0 | 0 | 28 to 38 s each |
| reset_fabric | 6 | 6 | 0 | 1 | 36 s |
| reset_tx | 6 | 6 | 0 | 1 | 39 s |
| reset_rx, eight ports | 48 | 48 | 0 | 1 | 74 s |
| ram_single, 8 read per RAM, 37 RAMs | 296 | 296 | 296 | 0 | 381 s |
| ram_double, 4 read per RAM, 28 RAMs (FIFOs, table, staging, buffer, rings) | 112 | 0 | 112 | 0 | 373 s |
| ram_double_desc, 1 per RAM | 8 | 0 | 8 | 1 | 75 s |
| ram_double_stats | 3 | 0 | 3 | 0 | 106 s |
| bus_header | 32 | 0 | 32 | 0 | 52 s |

All 11,886 register bits were masked. Every single error was corrected with
the frames matching the model and counted in ECC_LOG, and every double error
was counted, raised the alarm and dropped or aborted its frames as the model
predicted, except in the descriptor RAMs. The short list (`make fault-short`)
samples the first and last bit of every group in every copy (1,062 flips), the
84 reset flops, one single flip per RAM, one double flip per RAM and four
header flips. On the build of commit ae28cb2 it took 3 min 46 s on three cores and ended
`6 passed, 2 failed`, with two failures of section 4 (reset flops,
descriptors).

## 4 Findings

The three reset findings below were fixed after this campaign: the
asynchronous FIFOs clear their per-copy synchronizers by the vote of the
reset copies, and the queue manager acknowledges on the voted reset. The
reruns are recorded in runs/reset_copies.md (every reset flop flip masked).
The descriptor finding was closed later (section 7).

A flip of a reset synchronizer flop of the transmit domain is not masked.
`u_ctrl.u_rst.u_tx.u_copy0` bit 1 flipped at fabric cycle 6,297 (67.179 us,
seed 46) was followed 41 ns later by 6-byte frames with TX_ER on ports 0, 1,
6 and 7, and by frames on ports 2 to 5 whose bytes differ from byte 510 on.
With seed 41 the same flip gave 4-byte fragments with TX_ER and a good FCS on
ports 2, 5 and 6. The unit run `+unit=u_rst.u_tx` showed that the pulse of
reset copy 0 cleared 32 register copies, all of copy 0, so the damage comes
from logic that follows one reset copy in the transmit domain, not from the
register copies.

A flip of a fabric reset flop is not masked either. In `reset_fabric` (seed
66) the six flips of `u_ctrl.u_rst.u_fab` were made from 50.932 to 51.563 us,
and at 52.652 us port 4 committed a 186-byte frame where the 729-byte frame
sent before it was expected, so a frame in staging was lost. The receive
domains show the same: after the flips of `g_rx[0]` to `g_rx[7]` port 3
committed a 1,990-byte frame at 79.563 us, two received frames joined into
one, which points at the six flips of `u_ctrl.u_rst.g_rx[3]` at 53.340 to
54.031 us. The reset flops of the supervisor, register, power-on register and
QSPI domains were masked. The same seed with six QSPI reset flops at the same
times ran clean, so the traffic alone does not cause these errors.

A double error in a descriptor RAM stops that port's transmit reader. The
reader waits in its descriptor state when `desc_ded` is set, as its comment
says, while the radiation document (memories, effect of double errors) has it
release the frame's space and go on. Every descriptor injection was reported
(ECC_LOG, ALARM), and then the port never sent again (`traffic did not drain`,
22 and 25 frames never sent on ports 0 and 1). The model has no call for a
frame that the reader drops unsent, so that call is needed as well once the
reader behaves as documented.

The testbench itself needed three fixes, which are in the final build. A
receive FIFO double error was first judged within 60 us, but a port whose two
queued frames are flooded ones can be idle for 200 us, so the loss showed up
after the verdict (5 of 8 injections). The wait is now 400 us. A single error
stays in the RAM after a corrected read until the scrubber rewrites the word,
and its later scrub correction was charged to the next injection (one
`ECC events in other RAMs` in `ram_single`). A double error in a beat that
holds two frames aborts the second frame after the first has been judged,
which left one abort unexplained and one rx_ecc unmatched in `ram_double`. The
word is now put back after its verdict when no write has replaced it, and an
abort within 200 us of a staging, buffer or header injection is charged to it.

## 5 Checks seen to fail

`make fault-plant` runs three planted cases, each of which passes only when
the campaign fails. It ended `3 passed, 0 failed` in 1 min 30 s.

| Run | Planted fault | Caught by |
|---|---|---|
| plant_regs | the same bit flipped in two copies of `u_ingress.u_commit.u_seq` | scoreboard (sequence and commit mismatch) |
| plant_ram | data bit and its check and parity bits flipped in a ring word, a valid codeword with wrong data | model (frame bytes differ), `none of 4 injections was read` |
| plant_header | head beat marked but left intact | `frame not stored with abort status` |

## 6 Not covered

- The runs used `+verilator+rand+reset+0`, because block RAM starts at zero
  after configuration and the staging header-slot half was not yet written at
  frame start when this was set up. Random start values were not run.
- Double flips in FIFO end words are not made, because the next frame is then
  lost or sent with the first as one frame, which the model cannot be told.
- The per-copy distributed RAMs (commit queue, admission records), the
  per-copy `psw_sync` synchronizers and the per-copy Gray registers of the
  FIFOs are not `psw_tmr_copy` instances and were not injected.
- The register sweep stops at the first error, so the reset rows count one
  failure each and say nothing of the flips after it.
- The top-level tests did not yet pass on this core at the time of the runs,
  so the scoreboard's checks cover the traffic mix of section 1 only.

## 7 Descriptor double-bit errors

The descriptor finding of section 4 had one cause in the RTL. The transmit
reader waited in its descriptor state for as long as the head's error flag
was set, because a descriptor with a double-bit error has no usable length
and the reader kept no position of its own from which to return the frame's
space. The decoder reloads each port's head every eight cycles from the same
registered word, so the flag never cleared and the port stopped until a
fabric reset. The specification already gave a stream position to the
reader, but it had not been built.

The reader now keeps the stream position and a flag of skipped frames
(`u_stream`), each descriptor FIFO its tail (`u_tail`), and the head carries
the full start (specification, section 6.3.1). A descriptor with a
double-bit error skips its frame, and the space comes back up to the next
good descriptor's start, or up to the tail once the list is empty, in
releases of at most 1,024 bytes. The reference model got
`descriptor_lost()`, and the fault bench calls it on every uncorrectable
descriptor read. The same commits triplicated the decoder's picked word and
decoded fields (`u_code`, `u_field`) and the FIFO's load flag (`u_read`).

The runs below used `+verilator+rand+reset+0`. The before column is the
build of commit 595418b, the after column that of commit 83f2760 (the
reader as kept, section 7.1). The same runs also passed on e2aab70, whose
reader released in the cycle of its subtract.

| Run | Before (595418b) | After (83f2760) |
|---|---|---|
| ram_double_desc, short list, seed 47, 1 per RAM | 8 injected, 8 reported, failed 1: traffic did not drain, 5 to 18 frames never sent on every port | 8 injected, 8 reported, 0 failed, 44.8 s |
| ram_double_desc, full list, seed 69, 3 per RAM | not run | 24 injected, 24 reported, 0 failed, 49.1 s |
| ram_single_desc, full list, seed 72, 4 per RAM (new line) | not run | 32 injected, 32 masked, 0 failed, 48.3 s |
| regs_egress, full list, seed 64, every bit of every egress copy | 3,093 at 85245b9 | 5,727 injected, 5,727 masked, 36.7 s |
| make fault-short | 7 passed, ram_double_desc a known miss | 8 passed, 0 failed, 2 min 33 s (1,653 register flips) |
| make tb-short | 24 of 24 | 24 of 24, 3 min 15 s with its build |

```
before: [766.339 us] ERROR traffic did not drain within 600 us
before: [766.339 us] ERROR model: port 1: 18 frames never sent, first frame 5/4
after:  summary RAM double flips  injected 24  masked 0  reported 24  unread 0  failed 0
```

The enumeration found 288 groups and 5,899 bits per copy, against 262 and
5,460 before. The 26 new groups are `u_code` (36 bits), `u_field` (27), and
per port `u_tail` (14), `u_read` (2) and `u_stream` (28), and each head grew
from 51 to 54 bits. The bench found them by their copy names, so it needed
no change for that.

The bench's counters check at the end of every run found no port counter
moved by a skipped frame, as the specification gives, and ECC_LOG rose by
exactly one uncorrectable read per skipped frame. Phase 9 of
`tb/unit/egress_smoke` (seeds 1 to 3 passed) covers on purpose the cases
that random injection does not reach: a single error, two in a row with 2,816 bytes returned as 1,024,
1,024 and 768, an abort descriptor before and after a skipped frame, an
error on an abort descriptor and one on the last descriptor before the list
runs empty. It failed on the RTL of 595418b (traffic did not drain, port 1
free space 11,306) and on a planted stream position 16 bytes ahead, where
the reader's simulation check reported every descriptor.

### 7.1 Cost

The egress unit was run out of context (`flow/ooc.sh`, 125 MHz, as
`make egress-ooc` calls it) before and after. The first version computed the
distance to the skipped frames' end and released it in the same cycle, and
that subtract became the worst path of seed 1 (reader state vote, list-empty
test, 14-bit subtract, piece select, release size, 9.24 ns). Commit 83f2760
registers the distance one cycle before each release, so a piece of 1,024
bytes now takes two cycles.

| Run | RTL | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst path |
|---|---|---|---|---|---|---|---|---|---|
| base | 595418b | 11,229 | 331 | 11,454 | 118.43 | 118.96 (e3388d1) | 121.08 (e3388d1) | 118.51 (e216571) | reader state into its own copy |
| first | e2aab70 | 12,531 | 499 | 12,378 | 108.19 | stopped | not run | not run | reader's skipped-space subtract into the release size |
| kept | 83f2760 | 12,649 | 499 | 12,690 | 114.21 | 113.46 | 102.79 | 113.57 | s1, s2: engine arbitration from a reader's request; s3: FIFO read pointer through its not-empty compare into the reader's `u_stream`; s4: the reader's distance subtract and compare into `u_stream` |
| tried | aa5db4a | 12,639 | 499 | 12,738 | 96.17 | not run | not run | 105.01 | s1: descriptor FIFO pop, routed 35 columns away and back into the read pointer; s4: FIFO write pointer through its not-empty compare into `u_stream` (9.52 ns) |

The base figures of seeds 2 to 4 come from runs/egress_ooc.md, on RTL of
the same unit size. Frequencies are in MHz, and no seed reported a hold
violation.

```
kept s1: ERROR: Max frequency for clock 'clk': 114.21 MHz (FAIL at 125.00 MHz)
kept s2: ERROR: Max frequency for clock 'clk': 113.46 MHz (FAIL at 125.00 MHz)
kept s3: ERROR: Max frequency for clock 'clk': 102.79 MHz (FAIL at 125.00 MHz)
kept s1: 1.84 ns logic, 6.92 ns routing (g_port[5].u_reader.u_state -> u_engine.u_state)
```

The unit grew by 1,420 LUT4, 168 CCU2C and 1,236 flip-flops. Seeds 1, 2
and 4 stay 21 % above the 93.75 MHz fabric clock and miss 125 MHz, as
before, by 0.76 to 0.81 ns instead of 0.41 to 0.44 ns. On seeds 1 and 2 the
worst path is the read engine's arbitration, whose logic did not change. On
seed 4 it is the reader's registered distance (state vote, target select,
14-bit subtract, piece compare, 8.81 ns), level with the arbitration of the
other seeds. Commit aa5db4a registered the whole distance to take the
compare off that path. Its seed 1 fell to 96.17 MHz on the descriptor FIFO's
pop (pointer vote, not-empty compare, pop, read pointer increment, 7.93 of
10.40 ns routing), which the change did not touch, and its seed 4 to 105.01
MHz on the FIFO's not-empty compare into the reader's `u_stream`. It was
reverted (11f56ed), and the RTL is that of 83f2760.

Seed 3 of 83f2760, run last, fell to 102.79 MHz, 9.6 % above the fabric
clock, on a path that the change added: the descriptor FIFO's read pointer
vote and not-empty compare, routed from the FIFO to the reader, into the
list-empty test of the return and the reader's `lost` (9.73 ns, 8.07 ns of
it routing). The same compare limits both seeds of aa5db4a. Making the
not-empty flag a register of the FIFO, computed from the next pointers,
would take the compare off these paths. That was not done or run. Only the
worst path of each seed was read.

The whole image synthesized from the RTL of 83f2760 (`make synth`, 11 min
6 s) had 49,337 LUT4, 2,354 CCU2C, 47,208 flip-flops and 113 DP16KD, and the
netlist check passed with 288 groups and 5,899 bits (218 groups shared, 70
voted in every copy, 15 reset synchronizers). No whole-image synthesis of
595418b was run for comparison.

Not run: the rest of the full list on this RTL, random start values, and
double flips in two descriptors of one port within one list (the smoke test
covers that case by hand). The ring protocol model has no descriptor errors.

## 8 Flops outside the copy registers and the commit-order queue

### 8.1 Method

The testbench of commits 21da54b to 3730e23 adds five flop classes and the
commit-order queue to the campaign, on the RTL of commit 595418b. `tb/fault/fault.vlt`
makes their flops public, and the enumeration finds them by module and
register name and fails when a class is empty or the queue does not have
three copies.

| Class | Found as | Groups | Bits per copy | Flops |
|---|---|---|---|---|
| stage | `stage` of every `psw_rst_stage` (`u_copy<k>` of each `psw_rst_local`) | 23 | 23 | 69 |
| sync | `meta` and `sync` of every `psw_sync`: `u_copy<k>_rsync`, `u_copy<k>_wsync` and the port's `u_copy<k>_toggle` in three copies, the control unit's 27 instances once with their copies packed | 134 | 1,142 | 2,902 |
| cross | `flag`, `ptr` and `word` of `u_copy<k>_wcross` and `u_copy<k>_rcross` in every `psw_afifo` | 48 | 432 | 1,296 |
| queue | `write`, `write_addr`, `write_data`, `read_code`, `rcode` of `g_queue[k].u_ram` | 5 | 90 | 270 |
| single | `txf_ready` of each `psw_port`, `pick_any_low`, `pick_index_low`, `pick_any_high`, `pick_index_high` of the fill | 12 | 16 | 16 |

The flops of a class are flipped as the register bits are (section 1). A
stage flip clears copy *k* of its unit at once, and as with the reset
synchronizers the model is evaluated with no clock edge to show that no
register copy of another index changed, and every group must agree again
within 60 us. A flop kept once is flipped from 0 and from 1, each time in a
cycle in which it holds that value, and is skipped when it does not take the
value within 200 us. The input buffer's pop flop is bit 0 of
`g_input[p].u_input.u_copy0`, a `psw_tmr_copy` register, so the register
runs already flip it (regs_sample flips bit 0 of every copy).

The queue run (`+test=queue`) waits for a write in the chosen copy's RAM and
flips one or two of the 29 bits of the word just written, at every write
until each of the 256 addresses has been hit once, then does the same in the
next copy. Each flipped entry is judged in the cycle in which the packer pops
it: the RAM word must still hold the flip, and the decoded head `cq_head`
must equal the entry as written. The scoreboard then checks every admission
and transmitted frame. A word written again before its pop would be counted
unread. Because the three copies write each address in the same cycle, a
later copy's flip lands on a word that the earlier copy has just rewritten,
so no entry ever holds flips in two copies.

### 8.2 Results

The short list (`make fault-short`) at commit ae206dc ended
`10 passed, 0 failed` with the known miss ram_double_desc, in 2 min 57 s on
three cores. Its older runs masked 1,497 register flips and 90 reset flop
flips, corrected 37 single RAM errors and reported 37 double errors, of which
the eight in the descriptor RAMs still stopped their readers. Its three new
runs are given in the next table. In flops_sample the `txf_ready` of ports 1 and 2 did not read 0
within 200 us, so those two were flipped from 1 only.

| Run | Seed | Injected | Masked | Not reached | Failed | Wall time |
|---|---|---|---|---|---|---|
| flops_sample, first and last bit of every group and copy, stages and flops kept once in full | 50 | 801 + 69 stages | 801 + 69 | 2 | 0 | 70 s |
| queue_single, 32 addresses per copy | 48 | 96 | 96 | 0 | 0 | 47 s |
| queue_double, 32 addresses per copy | 49 | 96 | 96 | 0 | 0 | 40 s |

The new lines of the full list (`tb/fault/fault_full.txt`, stage_all to
queue_double) were run alone with `+verilator+rand+reset+0`, single_flops at
commit ae206dc and the others at f54b210, whose testbench differs only in
the flops kept once. The other lines of the full list were not run on this
RTL.

| Run | Seed | Injected | Masked | Not reached | Failed | Wall time |
|---|---|---|---|---|---|---|
| stage_all | 72 | 69 | 69 | 0 | 0 | 28 s |
| sync_ports, every bit of every copy | 73 | 2,640 | 2,640 | 0 | 0 | 31 s |
| sync_ctrl, every bit | 74 | 262 | 262 | 0 | 0 | 24 s |
| cross_ports, every bit of every copy | 75 | 1,296 | 1,296 | 0 | 0 | 26 s |
| queue_regs, every bit of every copy | 76 | 270 | 270 | 0 | 0 | 24 s |
| single_flops, 16 bits from 0 and from 1, 20 times, nine tenths load | 77 | 555 of 640 | 554 | 0 | 1 | 31 s |
| queue_single, 256 addresses per copy | 78 | 768 | 768 | 0 | 0 | 149 s |
| queue_double, 256 addresses per copy | 79 | 768 | 768 | 0 | 0 | 155 s |

Every flip was masked except in single_flops. The queue runs report for each
copy (queue_double):

```
u_ingress.u_commit.g_queue[0].u_ram          copy 0: 256 flips, 0 addresses, 256 popped, 0 unread, 0 wrong
u_ingress.u_commit.g_queue[1].u_ram          copy 1: 256 flips, 0 addresses, 256 popped, 0 unread, 0 wrong
u_ingress.u_commit.g_queue[2].u_ram          copy 2: 256 flips, 0 addresses, 256 popped, 0 unread, 0 wrong
summary queue double flips     injected   768  masked   768  reported     0  unread    0  failed    0
```

The address count printed 0 because the testbench cleared it before the
print (fixed in 3730e23). The run fails unless each copy has been flipped at
256 different addresses within 10 ms, so all 256 were covered.

single_flops stopped at its first error, after 555 flips:

```
[     145.337 us] ERROR model: port 2: tx of 1510 bytes does not match frame 7/4, which differs at byte 54 (0x55, expected 0x4c)
```

A rerun with the `txf_ready` flops alone (`+unit=txf_ready`, same seed and
load, 320 flips) failed as well, with three frames:

```
[     79.220 us] ERROR model: port 0: tx of 870 bytes does not match frame 2/4, which differs at byte 171 (0xa2, expected 0xbf)
[     86.476 us] ERROR model: port 0: tx of 887 bytes does not match frame 4/8, which differs at byte 282 (0xe6, expected 0x6d)
[     91.965 us] ERROR model: port 3: tx of 1510 bytes does not match frame 2/3, which differs at byte 306 (0x4e, expected 0x3d)
```

Port 0 alone and port 3 alone (40 flips each), the fill's picks alone (320
flips) and 480 flips of the control unit's status synchronizers at the same
load and seed all passed, so neither the picks nor the load alone cause the
errors. The frames leave with bytes changed inside them, which points at a transmit
FIFO word lost or taken twice. Which flip and which direction caused it, and
whether the FCS of those frames was bad, was not traced. The run is listed as
a known miss (tests/cases/fault_known_misses.txt) and in
doc/known_issues.rst, section 2.

Before this testbench the campaign flipped none of these flops and no bit of
the queue, as the next table shows.

| Class | Before, full list | After, full list |
|---|---|---|
| local reset stages | not flipped | 69 flips, masked |
| synchronizer flops | not flipped | 2,902 flips, masked |
| outgoing FIFO registers | not flipped | 1,296 flips, masked |
| queue write and read stages | not flipped | 270 flips, masked |
| flops kept once | not flipped | 555 flips, one failure (section 8.2) |
| commit-order queue entries | not flipped | 768 single and 768 double flips, each popped as written |

### 8.3 Checks seen to fail

`make fault-plant` now holds nine planted runs, each of which passes only
when the campaign fails, and a planted run that injects nothing fails. At
commit 3730e23 it ended `9 passed, 0 failed`, the runs taking 23 to 84 s
each on three cores. The first error of each run is given in the next table.

| Run | Planted fault | First error |
|---|---|---|
| plant_regs | the same bit flipped in two copies of `u_ingress.u_packer.u_seq` | `admit of frame 0/2 that is not waiting for admission` |
| plant_ram | a ring word turned into a valid codeword with wrong data | `tx of 102 bytes does not match frame 7/21` |
| plant_header | head beat marked but left intact | `frame not stored with abort status` |
| plant_stage | the ingress stage cleared in two copies | `commit of sequence 0 is 33 bytes ... (a frame was lost or reordered)` |
| plant_sync | a bit of the receive FIFO's write-pointer synchronizer flipped in two copies and held for 2,000 fabric cycles | `commit of sequence 3 is 342 bytes ... (a frame was lost or reordered)` |
| plant_cross | a bit of the transmit FIFO's outgoing registers flipped in two copies and held | `tx of 189 bytes does not match frame 3/3` |
| plant_queue_regs | a bit of the queue's `write_data` flipped in two copies and held | `admit of frame 5/4: requested 0xde, lookup gave 0xdf` |
| plant_single | `txf_ready` of a port held at its flipped value for 2,000 cycles | `tx of 937 bytes does not match frame 5/12` |
| plant_queue | two data bits flipped alike in copies 0 and 1 of eight queue entries | `commit-order queue copy 0 word 33: the packer took 0x22A98A, 0x22A902 was written` |

plant_regs had been passing on an error of the testbench and not of the
design: its target `u_ingress.u_commit.u_seq` no longer exists, so the run
stopped at `no register bit matches unit` before any flip. It now flips
`u_ingress.u_packer.u_seq`, the header sequence numbers.

### 8.4 Not covered

- The flips fall at moments chosen by the run at half load (the flops kept
  once at nine tenths), not at the moments in which each flop matters most.
  For `txf_ready` a flip from 0 falls where the transmit FIFO has no room by
  the flop's margin, but the runs do not count the flips in which the egress
  offered a word in that cycle.
- single_flops stopped at its first error, so 85 of its 640 flips were not
  made, and the cause of its failure was not traced.
- The lookup addresses of a committed frame (`da_q`, `sa_q`, `u_pend_mac`,
  `head_mac`) were kept once without a code and were not flipped at this
  commit. Section 9 gives the runs after they were triplicated.
- The per-copy distributed RAMs (pending commits, admission records) are
  still not flipped.
- The full list's lines for triplicated registers, reset synchronizers and RAM
  words were not run on this RTL, only their samples in the short list.

### 8.5 Cause and fix of the single_flops failure

The `txf_ready` run alone (`+unit=txf_ready`, seed 77, nine tenths load)
failed again at ddbc173 with the three frames of section 8.2. The port's
smoke bench, given a check that the open transmit FIFO never refuses a word
while `txf_ready` is low, failed on that RTL in four cycles, each with the
bench offering a word. A trace added for this run only (not committed)
printed the write side's fill in the cycle before and in the cycle itself:

```
TRACE 170906 fill_prev=511 fill=511 ready=0 flop=0 valid=1 prev_writes=10
TRACE 173765 fill_prev=511 fill=510 ready=0 flop=0 valid=1 prev_writes=10
```

The flop was loaded with a ready that stopped one word short of the FIFO's
own, but both readies are formed from the state a cycle earlier, so two
writes in a row after the last set flop filled the FIFO to 511 words as seen
by its write side. There the FIFO's voted ready is low. A flip of the flop
from 0 to 1 in that state made the egress hand over its word, which the FIFO
refused, so a word of the frame was lost and the frame left with wrong
bytes. Flips from 1 were masked. The spare word covered only the cycles at
510 words.

The flop's ready now stops two words short (`psw_afifo`, a second compare
of the write pointer plus three against the full mark, commit 08595b2). The
FIFO holds at most 510 words in normal operation, so its own ready is high
in every cycle while it is open, and the port's smoke bench checks that.

| Run (seed 77, nine tenths load) | RTL | Injected | Masked | Failed |
|---|---|---|---|---|
| single_flops, full line | 595418b | 555 of 640 | 554 | 1 |
| `txf_ready` alone | ddbc173 | 320 | 320 | 1 (three frames) |
| single_flops, full line | 08595b2 | 640 | 640 | 0 |
| `txf_ready` alone | 08595b2 | 320 | 320 | 0 |

The failed rows count every flip as masked up to the drain, where the
frames were found wrong. The port alone out of context (`make port-ooc`,
08595b2, seed 1) reached 181.85 MHz on rx_clk, 171.41 MHz on clk_fab and
167.22 MHz on clk_tx against 166 MHz. Its worst clk_fab path is now the new
compare into the `txf_ready` flop (5.83 ns). Other seeds were not run.

Not covered: an upset of `txf_ready` to 1 while the transmit FIFO is closed
by a transmit reset still drops the frame offered in that cycle
(doc/known_issues.rst, section 4), and no run makes that flip.

## 9 Lookup addresses triplicated

At 1c02b9d the fill's push register of a frame's addresses is the group
`u_ingress.u_fill.u_mac` (96 bits) and the commit unit's head register the
group `u_ingress.u_commit.u_head_mac` (114 bits). The pending address RAM
is held once per copy and is not flipped, as the other per-copy
distributed RAMs. The `enumerate` run of that build lists
`u_ingress.u_commit` with 9 groups and 344 bits per copy and
`u_ingress.u_fill` with 20 groups and 566 bits, 114 and 96 more than
before, and 297 groups and 6,203 bits in all.

The `regs_ingress` line of the full list (seed 62) made 3,729 flips, all
masked, against 2,796 before. Two planted runs were added to the planted
list and run alone on one build:

| Run | Planted fault | Flips | Result |
|---|---|---:|---|
| plant_lookup_push | each bit of `u_fill.u_mac` flipped in two copies (seed 60) | 263 | detected, `port 7: commit of sequence 4, lookup mask 0x7F, model 0x10` |
| plant_lookup_head | each bit of `u_commit.u_head_mac` flipped in two copies (seed 61) | 342 | not detected, listed as a known miss |

The head register holds a commit only for the few cycles before its lookup
and learn, and is overwritten at the next fetch, so a flip at a moment the
run chooses almost never meets a live head. The runs therefore do not show
that a wrong head address would be caught. `make fault-plant` on the same
build ended `10 passed, 0 failed` with plant_lookup_head failing as listed,
and `make fault-short` ended `11 passed, 0 failed`. The other lines of the
full list were not run at this commit.

## 10 Synchronizer flips on the merged RTL

CI on a fresh clone of d18e438 failed one line of the short list. The
`flops_sample` line (`+kind=stage,sync,cross,queue,single +seed=50`) ended
with two counter errors and no frame error:

```
[1193.916 us] ERROR counter tx_frames of port 6 reads 121, model 119
[1195.796 us] ERROR counter tx_bytes of port 6 reads 84342, model 82218
summary flop flips             injected   821  masked   821  reported     0  unread    2  failed    0
```

The same line passed on the branch that added it (595418b with the new
flop classes) and on the transmit-ready and lookup branches before their
merge. The classes were then run alone with the same seed on the build of
d18e438:

| Run | Flips planned | Result |
|---|---|---|
| `+kind=single` | | pass |
| `+kind=sync` | 524 | fail: port 2 tx_frames 28 against 26, tx_bytes 13,084 against 11,238 |
| `+kind=cross`, `+kind=stage`, `+kind=queue` | | pass |
| `+kind=sync +unit=g_port` | 448 | fail, as `+kind=sync` |
| `+kind=sync +unit=u_ctrl` | 92 | pass |
| `+kind=sync +unit=g_port[2]` | 56 | pass |
| `+kind=sync` on u_ctrl.u_stats, u_regs, u_ecclog, u_sup, u_rst alone | 4 to 46 | pass |

### 10.1 Cause

The testbench put two upsets into two copies of one port's report toggle
path within one fabric cycle. The next flip followed as soon as the flipped
group agreed again, but a flip of `toggle.meta` of copy 2 agrees after one
edge while its value sits in `toggle.sync` of copy 2 for the next cycle.
When the one-cycle wait was drawn there, it ended just short of that next
edge, because the fabric period is rounded down to whole picoseconds, and
the flip of `toggle.sync` of copy 0 came before the edge, so the toggle
late bit of `u_fab_state` was loaded wrong in copies 0 and 2 at once and
the vote passed it on. The vote then differed from toggle seen for two
cycles, each a report event, and the held report of the previous frame was
counted twice. The RTL behaved as triplication allows, since this is two
upsets and not one.

The failing flip was found with a new option, `+flips=N`, which stops the
campaign after the first N planned flips. With seed 50 the first 558 flips
pass and the first 559 fail. Flip 559 is the `toggle.sync` flip of port 6:

```
flip g_port[6].u_port.toggle.meta.u_copy2 bit 0 at cycle 69350, 739.721 us
flip g_port[6].u_port.toggle.sync.u_copy0 bit 0 at cycle 69351, 739.732 us
```

Each failing run steps once per port from the last `toggle.meta` flip to
the first `toggle.sync` flip, and of these 16 steps exactly one in each run
came one cycle apart (the others took two to four cycles). In `+kind=sync`
it was port 2 (flip 112, and the first 112 flips fail alone). A temporary
print in the testbench, not committed, gave the toggle synchronizers and
`u_fab_state` (bit 4 toggle seen, bit 3 toggle late, copies 0/1/2) at each
fabric edge after the flip of port 6:

| Cycle | `toggle.sync` | `u_fab_state` | Voted late, seen | Report event |
|---|---|---|---|---|
| 69351 | 1/1/0 | 18/18/18 | 1, 1 | no |
| 69352 | 1/1/1 | 10/18/10 | 0, 1 | yes |
| 69353 | 1/1/1 | 8/8/8 | 1, 0 | yes |
| 69354 | 1/1/1 | 18/18/18 | 1, 1 | no |

The wire was right. The prefix runs of 558 and 559 flips both sent 803
frames (543,654 bytes) with every frame accepted by the scoreboard, and
only the counters differed (tx_frames 107 against 105 and tx_bytes 74,375
against 72,251 on port 6, two frames of 1,062 bytes). The report nets reach
the statistics and nothing else. The earlier passes depended on the flip
times, which move with the set of targets and with every change of the
design's timing, so a subset of the ports did not draw the one-cycle wait
at that step.

### 10.2 Fix and results

The testbench now waits, after every flip outside the reset classes, until
every group of the core agrees, and then one to four fabric cycles, as
after a reset flop flip. A flip thus leaves the synchronizer and the voted
register behind it before the next flip lands. An upset that keeps any
group divided for 60 us is reported as an error. With that limit cut to one
picosecond in a temporary build, the check failed on the first synchronizer
flip as it should:

```
[51.147 us] ERROR after the flip of g_port[0].u_port.toggle.meta.u_copy0 bit 0, g_port[0].u_port.toggle.sync does not settle
```

The runs below used the testbench of commit 139744d on the RTL of d18e438,
unchanged since then, with `+verilator+rand+reset+0`.

| Run | Seed | Before (05f374d) | After (139744d) |
|---|---|---|---|
| flops_sample | 50 | 821 + 69 flips, fail (port 6 counters) | 821 + 69 masked, 2 unread, pass, 64 s |
| `+kind=sync` | 50 | 524 flips, fail (port 2 counters) | 524 masked, pass, 24 s |
| `+kind=sync +unit=g_port` | 50 | 448 flips, fail | 448 masked, pass, 24 s |

On the same binary the short list ended `11 passed, 0 failed` in 4 min 51 s
on two cores (flops_sample 88 s), and the planted list ended `10 passed, 0
failed` with plant_lookup_head failing as listed. No planted run was
detected through the new settle check, each by its scoreboard or counter
errors as before.

The fix changes only the spacing of the flips. Two upsets in two copies of
the toggle path within two fabric cycles still add two frames to a port's
transmit counters, as two upsets in two copies of any voted path can. The
binary of these runs was built from the Verilator output of d18e438 with
only `fault_main.cpp` compiled again, and the short list was run on it
through `tb/fault/run_fault.py`. `make fault-build` itself, which runs
Verilator again, was not repeated.
