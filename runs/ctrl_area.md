# Control units area cut: run record

## 1 Runs

Every figure below comes from Yosys 0.69 `synth_ecp5 -top <module> -nowidelut
-flatten` followed by `stat`, run on all of `rtl/ctrl` and `rtl/common`. A
cell count is LUT4 plus twice CCU2C plus twice TRELLIS_DPR16X4, which is the
number of TRELLIS_COMB cells the module takes. The "before" column is
`rtl/ctrl` of commit ede97a1 synthesized with the `rtl/common` of commit
1b9c268, so that the active-high reset of `psw_tmr_copy` is in both columns.
The "after" column is commit 635dd6a with the same library. The target of
the image is 7,000 cells for `psw_ctrl`, against the customer's estimates of
4,000 (register bus and statistics), 1,000 (clock, reset and link
supervision) and most of 2,800 (scrubber and error log).

## 2 Cause and fix

The statistics took more than half of the unit. Each of the 1,376
pre-counter bits had a clear multiplexer for the cycle in which the scanner
took it, and a reduction of every pre-counter to a nonzero flag fed the
scanner's skip:

    psw_stats   4194 LUT4   748 CCU2C   2 DP16KD   1719 TRELLIS_FF

The pre-counters now run free and are never cleared, except by power-on. The
register side keeps the value it last took for each counter in the upper
half of the counter RAM (words 128 to 255, (72,64) code, the same two block
RAMs) and adds the difference modulo the pre-counter width. An addition reads
the last-seen word and the total back to back, writes the new last-seen
value while the total is decoded and writes the total last, five register
cycles in all. A one-bit flag per counter, set by an event and cleared when
the scanner takes the counter, keeps the skip of quiet counters, so an idle
unit starts no additions and a host read is not delayed by them. The scrub
step walks all 256 words. Because the pre-counters are no longer cleared, a
fabric reset no longer loses the counts they hold. The pre-counter widths
(10 and 16 bits) and the scan pass bound are unchanged.

The supervisor compared its counters with constant limits through carry
chains (84 CCU2C over the three copies of every timer). These compares are
now written out as logic. The register map gained the same change for its
scrub and age prescalers, and its age prescaler is 24 bits wide.

## 3 Results

The next table gives the cells per submodule, each synthesized alone.

| Module        | Before LUT4 | Before CCU2C | Before cells | After LUT4 | After CCU2C | After cells |
|---------------|------------:|-------------:|-------------:|-----------:|------------:|------------:|
| psw_stats     | 4,194       | 748          | 5,690        | 2,600      | 756         | 4,112       |
| psw_clk_sup   | 1,592       | 264          | 2,120        | 1,686      | 180         | 2,046       |
| psw_regs      | 745         | 74           | 893          | 754        | 57          | 868         |
| psw_ecclog    | 665         | 32           | 825          | 664        | 32          | 824         |
| psw_mdio      | 362         | 92           | 546          | 362        | 92          | 546         |
| psw_qspi      | 170         | 13           | 196          | 170        | 13          | 196         |
| psw_rst       | 103         | 33           | 169          | 103        | 33          | 169         |
| psw_ctrl      | 7,781       | 1,256        | 10,389       | 6,339      | 1,163       | 8,761       |

`psw_ecclog` and `psw_ctrl` also hold 48 TRELLIS_DPR16X4 in both columns.
The unit as a whole went from 10,389 to 8,761 cells, 16 % less, and misses
the 7,000-cell target by 1,761 cells. Of the statistics' 4,112 cells, about
1,376 are the pre-counters themselves (one carry cell per two bits) and
about 1,120 are the 128-way select of the scanner, measured by a run with
the select removed. The rest is the engine, its SECDED encoder and decoder
and the 64-bit adder.

With `make ctrl-smoke` the statistics bench measured a longest scan pass of
23.05 us under full load with running host reads, against the 26 us of the
sizing, and a largest delta of 750 events and 3,886 bytes.

## 4 Open

- The target is not met. The next candidates are narrower pre-counters for
  the counters whose rate is bounded by the frame rate of one port (7 bits
  instead of 10), which the burst case of the statistics bench (every event
  counter on every fabric cycle for 8 us) would then fail, and a smaller
  supervisor port monitor.
- The specification still describes cleared pre-counters, a 128-word
  statistics RAM and a 128-step statistics scrub pass (1.40 ms). With 256
  steps the pass takes 2.80 ms and may lose 97 % of its ticks in 100 ms.
- Not checked: place and route, the netlist TMR check and fault injection
  of the changed engine (`u_eng` is now 6 bits and `u_clear` 9 bits per
  copy), and a register domain reset between the two writes of an addition,
  which loses that one delta.

# Control units, second cut: shared next state

## 5 Runs

The figures below come from `make area UNIT=psw_ctrl` (`flow/area.sh`,
Yosys 0.69 `synth_ecp5 -nowidelut -flatten`), which counts LUT4 plus twice
CCU2C plus four times TRELLIS_DPR16X4. The first record above counted a
distributed RAM as two cells. On the count used here, commit 1784b01 has
9,069 cells. Each submodule was also synthesized alone with `flow/area.sh` on
`rtl/common` and `rtl/ctrl`. "Before" is commit 1784b01 and "after" is commit
a1953bd.

The unit has no out-of-context make target. `flow/ooc.sh psw_ctrl` was run on
the same two commits with seeds 1 and 2 and `--freq 125`, which nextpnr
applies to every clock of the unit. That target is above every clock of the
unit, so every run reports a miss. The figures to compare are each clock's
Fmax and the packed TRELLIS_COMB.

## 6 Cause and fix

Every triplicated group of the control unit computed its next state in each
copy. The groups now set `SHARE`, so the next state is computed once from the
vote of copy 0 and loaded into all three copies. The supervisor gained the
most, because its failover timer, failover count and the watch counters of
eight ports and two references were built three times. A trial that shared
every group also shrank `psw_regs` from 562 to 526 flops. The configuration
copies had become one net, and Yosys merged the three synchronizers that take
them into the fabric domain (27 flops became 9). A `keep` attribute did not
stop the merge in a small test. Every group whose copies feed three
synchronizers in another domain therefore keeps a next state per copy: the
configuration, the register side's answer toggles and the QSPI request
toggles. The supervisor's failover state was split, and its three hold
requests (`u_hold`) and each port's isolation flag (`u_iso`) keep a voter and
a next state per copy. They drive the asynchronous clears of the reset
synchronizers, copy *k* into copy *k*. The fabric take gate of the statistics
loads the three fabric reset copies and keeps its own next state too. The
radiation document (section 2.3) lists every group, and `make
ctrl-sync-check` checks the synchronizer copies in the netlist:

    sync_check: PASS, configuration, request, answer and hold synchronizers in three copies
    ERROR: Assertion failed: selection contains 9 elements instead of the asserted 27: w:u_regs.u_cfg_sync.meta ...
    ctrl-sync-check: shared configuration caught

The error log held its counters in two distributed RAM copies, one per read
port. A host read of the log now takes the walker's cycle and its read port,
one cycle after the read strobe and from registered address bits, so one
copy is left. The statistics byte pre-counters are 14 bits instead of 16.
Two takes of one counter are at most a 26 us pass and a 15 us register clock
stop apart. At 125 MB/s that is 5,125 bytes, plus a frame of 1,518 bytes
added at once, 6,643 against the 16,383 that 14 bits hold. The event
pre-counters stay at 10 bits, because the statistics bench's burst moves
deltas of 750. The clock activity flags come from a 16-flop twisted ring
instead of a 5-bit counter, with the same 16-cycle half period and no carry
chain. The MDIO reset and wait limits are compared as logic.

The critical fabric path of the unit, before and after, ran from the
scanner's voted index through the 128-way select of the event flags into the
scanner's next state. The scanner now registers the flag under its index and
looks at it one cycle after each step, which removes that select from the
loop. The statistics bench measured a longest pass of 23.04 us under load
(23.05 us before) and largest deltas of 750 events and 3,805 bytes.

## 7 Results

The cells of each module, synthesized alone, are given in the next table.

| Module      | LUT4 before | CCU2C before | Cells before | LUT4 after | CCU2C after | Cells after |
|-------------|------------:|-------------:|-------------:|-----------:|------------:|------------:|
| psw_stats   | 2,739       | 756          | 4,251        | 2,390      | 723         | 3,836       |
| psw_clk_sup | 1,704       | 180          | 2,064        | 647        | 60          | 767         |
| psw_regs    | 748         | 57           | 862          | 698        | 57          | 812         |
| psw_ecclog  | 664         | 32           | 920          | 554        | 26          | 702         |
| psw_mdio    | 362         | 92           | 546          | 245        | 19          | 283         |
| psw_qspi    | 167         | 13           | 193          | 103        | 7           | 117         |
| psw_rst     | 103         | 33           | 169          | 103        | 0           | 103         |

`psw_ecclog` holds 48 TRELLIS_DPR16X4 before and 24 after. The whole unit is
given in the next table, with the TRELLIS_COMB count of the packer in the
out-of-context run.

| Commit  | LUT4  | CCU2C | DPR16X4 | FF    | DP16KD | Cells | TRELLIS_COMB |
|---------|------:|------:|--------:|------:|-------:|------:|-------------:|
| 1784b01 | 6,551 | 1,163 | 48      | 4,081 | 2      | 9,069 | 10,028       |
| a1953bd | 4,734 | 892   | 24      | 4,177 | 2      | 6,614 | 7,387        |

The unit lost 2,455 cells (27 %) and 2,641 packed cells. The flops grew by
96, mostly the twisted rings. The Fmax of each clock out of context is given
in the next table (MHz, seeds 1 and 2). The receive clocks stay above 390 MHz
in every run and are left out.

| Clock    | Frequency | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 |
|----------|----------:|---------------:|---------------:|--------------:|--------------:|
| clk_fab  | 93.75     | 92.23          | 91.71          | 104.45        | 99.06         |
| clk_reg  | 50        | 74.67          | 77.85          | 73.70         | 73.45         |
| clk_sup  | about 103 | 114.36         | 111.28         | 115.57        | 113.61        |
| clk_tx   | 125       | 220.65         | 208.20         | 211.64        | 197.98        |
| qspi_sck | 25        | 85.30          | 86.39          | 85.44         | 86.97         |

The fabric clock was below its 93.75 MHz on both seeds before and is above it
after. The register clock lost 1 and 4.4 MHz. Its worst path is the same in
both, from the statistics RAM through the SECDED decoder to the delta, with
12 to 13 LUT levels, so the loss is placement. The transmit clock lost 9 and
10 MHz and keeps more than half its period as slack. An intermediate run with
the error log's read address taken straight from the bus decode gave the
register clock 71.46 MHz on seed 1, which is why that address is now
registered.

## 8 Checks and what was not run

The following were run on commit a1953bd and passed:

- `make ctrl-lint ctrl-smoke` and `make ctrl-plant`, whose five planted
  faults were all caught. The new plant `log_read` lets the walker write back
  in a cycle whose read port a host read holds, and the new case of
  `tb_ctrl` (log reads during 60 events on RAM 7) fails on it with 29
  errors.
- `make ctrl-sync-check`, with the planted shared configuration caught.
- A copy of `tb_ctrl` that prints every retried host read, at 25 MHz SCK.
  It printed none, so the log reads, whose answer now comes two register
  cycles after the strobe instead of one, stay inside the read budget of the
  interface document (section 4.1).
- `make lint`, which includes `make tmr-check-test`.
- `make tb-short TB_JOBS=2`: 24 passed, 0 failed.
- `make fault-short fault-plant FAULT_JOBS=2`: 7 passed with the listed miss
  `ram_double_desc`, 1,113 register flips and 84 reset flop flips masked, and
  the three plants detected.
- `flow/check_tmr.py` on `psw_ctrl` synthesized alone with its hierarchy:

      check_tmr: PASS: 39 groups, 305 protected bits in 3 copies, 15 groups voted in every copy and 24 in copy 0; 14 reset synchronizers in three copies

Not run: whole-image synthesis, packing and the whole-image netlist check,
so the image's cell count is not refreshed here, and `make tb-full` and `make
fault-full`. The out-of-context runs cover seeds 1 and 2 at one target for
every clock, and no run places the new per-copy groups in their regions.

A shared group does not mask a transient in its shared logic or in the voter
of copy 0. In the supervisor, such a transient can take the failover
sequencer to a wrong state, and the hold requests then follow that state in
all three copies on the next clock. Their own voters only keep a transient in
one voter from resetting all three copies at once. The statistics bench
cannot tell 12-bit byte pre-counters from 14-bit ones, because its largest
byte delta is 3,805 (3,886 before), so that width rests on the arithmetic of
section 6.

The statistics now take 3,836 of the unit's 6,614 cells. About 1,100 of
them are the scanner's 128-way value select and about 1,230 the 112 event
pre-counters, which are the next candidates.
