# Ingress area cut: run record

## 1 Runs

Every figure below comes from Yosys 0.69 `synth_ecp5 -top <module> -nowidelut
-flatten` followed by `stat`, run on all of `rtl/ingress` and the `rtl/common`
files of `mk/ingress.mk`. A cell count is LUT4 plus twice CCU2C plus twice
TRELLIS_DPR16X4, the number of TRELLIS_COMB cells the module takes. The
"before" column is commit a6c084f and the "after" column is commit f604691,
both synthesized from the committed tree. The target for `psw_ingress` is
13,000 cells.

## 2 Cause and fix

The commit logic kept a triplicated set of eight 16-bit commit counts (128
bits per copy, eight incrementers per copy) whose only reader was the
testbench commit event. The packer keeps its own triplicated counts, which
give `adm_seq` and the header field. The commit count is now a plain register
set with one incrementer, so in the image, where `ev_commit_seq` is left
unconnected, it is removed entirely. The packer's counts stay triplicated. An
upset in a single count would shift the number of every later frame of that
port until the next fabric reset, and the realigner could not see it, because
the admission record and the header would agree. That is lasting control
state in the sense of the radiation plan, section 1, not data of one frame.

The fill held the address bytes of every port's current frame in capture
registers (96 bits per port) and picked the finishing port's through a
96-bit 8:1 multiplexer. The two halves that hold the addresses are now
written into two small distributed RAMs, one entry per port, in the cycle in
which they are read for the staging write, so the staging data multiplexer
serves both. A flag per port and half marks the half to keep. The halves are
written before the frame's last half is granted, and the next frame's first
high half is written at least four cycles after that grant, while the entry
is read one cycle after it.

The packer's read pointers had two adders each (advance and frame skip),
which never act in the same cycle, and now share one. Its flush beat is
taken through the beat mask instead of a separate multiplexer. Both gave
little, because Yosys had already merged most of the logic. They reached
the tree inside commits 764b09c and f604691.

    psw_ingress_commit  before  5613 LUT4  297 CCU2C  329 DPR16X4
    psw_ingress_commit  after   5183 LUT4  113 CCU2C  329 DPR16X4

## 3 Results

The next table gives the cells per submodule, each synthesized alone.
`psw_ingress_commit` contains `psw_fwd_table`. The fill column of the "after"
side also holds two unrelated changes to the fill made in the same interval
(arbiters without a carry chain, shorter push stages).

| Module              | Before LUT4 | Before CCU2C | Before DPR | Before cells | After LUT4 | After CCU2C | After DPR | After cells |
|---------------------|------------:|-------------:|-----------:|-------------:|-----------:|------------:|----------:|------------:|
| psw_ingress_fill    | 8,262       | 384          | 0          | 9,030        | 6,986      | 356         | 24        | 7,746       |
| psw_ingress_commit  | 5,613       | 297          | 329        | 6,865        | 5,183      | 113         | 329       | 6,067       |
| psw_fwd_table       | 3,498       | 45           | 0          | 3,588        | 3,498      | 45          | 0         | 3,588       |
| psw_ingress_packer  | 2,714       | 381          | 0          | 3,476        | 2,676      | 381         | 0         | 3,438       |
| psw_ingress_staging | 856         | 15           | 0          | 886          | 856        | 15          | 0         | 886         |
| psw_ingress         | 17,224      | 1,077        | 329        | 20,036       | 15,681     | 869         | 353       | 18,125      |

The unit went from 20,036 to 18,125 cells and misses the 13,000-cell target
by 5,125 cells. A one-hot AND-OR for the staging write data was tried and
gave 30 cells, so it was not kept.

## 4 Remaining cells

Most of what is left is triplicated control whose copies each compute their
own next state, as the radiation plan requires. The fill's 24 copies of the
port control take about 165 cells each (about 4,000 in all) and their
voters 816. The commit-order queue takes about 1,500 cells in its three
256 x 22 distributed RAMs and their read multiplexers. The packer's
triplicated sequence numbers take about 770. None of these could be cut
without removing a copy, shrinking the 256-entry queue of the specification
or leaving the documented structure, so the remaining gap needs a decision
on the protection or the sizing rather than a local change.

## 5 Not checked

- Out-of-context timing was not run after these changes. The address path of
  the fill now reads a distributed RAM instead of a register multiplexer
  before the register in front of the table hash.
- The protected-register table of the radiation plan, section 2.1, still
  lists `u_seq` (128) under the ingress commit, which no longer exists.
- The smoke testbench was run with seeds 1 to 3 only.
- `make tb-short` at commit 4febbbd gave 23 passed and 1 failed. The failing
  test, `power_up_no_ref_a` (seed 31), forwarded and committed every frame as
  the model did, but the counters of ports 0 and 1 differed from the model
  (every error counter read 1 where the model has 0). The test was not run on
  the "before" commit, so it is not shown whether the failure predates these
  changes.

      frames: 41 good and 0 bad in, 41 committed, 39 admitted, 0 egress drops, 153 out (78891 bytes), 0 lost in reset windows
      ERROR counter rx_crc of port 0 reads 1, model 0

## 6 Second cut, from commit 1784b01

### 6.1 Runs

The cell counts come from `make area UNIT=psw_ingress` (`flow/area.sh`,
Yosys 0.69 `synth_ecp5 -nowidelut -flatten`), which counts LUT4 plus twice
CCU2C plus four times TRELLIS_DPR16X4. The submodule rows come from
`flow/area.sh <module>` on the files of `mk/ingress.mk`. The packed logic
cells (TRELLIS_COMB) and Fmax come from `flow/ooc.sh`, the script behind
`make ingress-ooc` (125 MHz, `--placer static`), run two seeds at a time into
separate directories. The "before" OOC runs used a clean export of 1784b01.

The unit is given at each commit in the next table.

| Commit  | LUT4   | CCU2C | DPR16X4 | FF    | DP16KD | Cells (area.sh) | TRELLIS_COMB (OOC) |
|---------|-------:|------:|--------:|------:|-------:|----------------:|-------------------:|
| 1784b01 | 11,067 | 382   | 353     | 6,660 | 16     | 13,243          | 14,249             |
| 14a013a | 10,470 | 267   | 353     | 6,981 | 16     | 12,416          | not run            |
| 24ce4b2 | 9,611  | 271   | 65      | 7,176 | 19     | 10,413          | 10,844             |
| d63dfe6 | 9,628  | 271   | 65      | 7,176 | 19     | 10,430          | 10,727             |

The unit lost 2,813 cells by the area count and 3,522 packed logic cells. The
submodules, each synthesized alone, are given in the next table. The commit
row contains the table.

| Module               | 1784b01 cells | 24ce4b2 cells |
|----------------------|--------------:|--------------:|
| psw_ingress_fill     | 4,446         | 4,391         |
| psw_ingress_commit   | 6,046         | 3,674         |
| psw_fwd_table        | 3,064         | 2,624         |
| psw_ingress_packer   | 2,048         | 1,924         |
| psw_ingress_staging  | 723           | 572           |

`make synth pack` at 70f63bf (the RTL of 24ce4b2) packed the whole image
into 66,144 TRELLIS_COMB and 113 DP16KD, and at fda6dc8 (the RTL of d63dfe6)
into 66,146 and 113, against 69,656 and 110 at 57f0896, whose RTL is that of
1784b01 (the known issues, T1). The netlist check passed both times:

    check_tmr: PASS: 186 groups, 4028 protected bits in 3 copies, 117 groups
    voted in every copy and 69 in copy 0; 14 reset synchronizers in three copies
    check_capacity: PASS: every resource within the device

The out-of-context Fmax of each seed is given in the next table, in MHz.

| Commit  | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Lowest |
|---------|-------:|-------:|-------:|-------:|-------:|
| 1784b01 | 98.00  | 99.79  | 93.34  | 103.06 | 93.34  |
| 24ce4b2 | 97.87  | 102.79 | 87.47  | 103.23 | 87.47  |
| d63dfe6 | 102.01 | 97.58  | 96.53  | 104.45 | 96.53  |

Seed 2 of 1784b01 is run 28 of `runs/ingress_ooc.md` (abefea4, the same
ingress RTL). The worst path of 24ce4b2 on seeds 1 and 3 ran from the
packer's start decision through the read pointer multiplexer and the scrub
address select into the staging RAM's address, 9.6 of its 11.4 ns routing on
seed 3:

    clk-to-q  0.40   0.40 Source u_packer.u_state.u_copy0.own_TRELLIS_FF_Q_89.Q
    logic     0.18   4.08 Source u_packer.g_copy[0].issue_LUT4_Z.F
    setup     0.20  11.43 Source u_staging.u_ram_high.mem.0.3.ADA6
    1.86 ns logic, 9.57 ns routing

That path was there before the cut. It became the worst on seed 3 because
the placement changed, so d63dfe6 shortens it (section 6.2). At d63dfe6 the
worst paths of seeds 2 to 4 are the fill's pop decision into its own port
state, as before the cut, and that of seed 1 runs from the packer's read
state into the staging address in 9.80 ns. The lowest seed rose from 93.34 to
96.53 MHz and the mean of the four from 98.55 to 100.14 MHz.

### 6.2 Cause and fix

The commit-order queue was three 256 x 23 distributed RAMs, one per copy,
288 DPR16X4 and a 16-to-1 read multiplexer per bit and copy, about 1,900
cells in all. Each copy is now one DP16KD (256 x 29, a (29,23) code) with its
own write register, so an upset in one copy's write stage spoils only that
copy. The three code words are voted bit by bit and then decoded. The RAM is
read through its own register and one more, so an entry is held back for
three cycles after its write pointer step (`u_cq_recent`, three shared bits)
and the packer fetches no entry in the two cycles after a pop. This adds
three fabric cycles to the commit-to-bus latency, which the specification's
bound now carries (9.71 us). The queue is a FIFO-type RAM in the sense of the
radiation document and has no scrub agent. The ingress unit now takes 19
block RAMs and the image 113 of the 116 budgeted.

The staging scrub agent and the table re-encoded corrected data for every
write-back (two and four 64-bit encoders). Both now write the read code with
its one flipped bit corrected, check and parity bits included, which needs a
compare per check bit instead of an encoder. A table way with a double-bit
error is written as zero, which is an invalid entry with a valid code. The
table's learned entry and host entry share one encoder, loaded from C. The
table gained 304 flops, because its old-code register no longer equals the
data register and Yosys no longer merges them. Dropping that register and
zeroing in W instead saved the flops but cost 118 LUT4 and was not kept.

The fill stepped each port's next word back by one for the low and the high
half (16 seven-bit subtractors), and the packer had eight 16-bit sequence
incrementers. The fill now muxes the next word through the one-hot grant and
steps back once behind the grant register, and the packer increments only the
head port's sequence number.

The staging scrub agent took port B in any cycle without a packer read, so
the address select waited for the packer's start decision. In d63dfe6 it
takes port B only while the packer neither reads nor holds an admitted frame
(`rd_idle`, from voted packer state), and the select follows that signal.
The agent's slots at line rate are discussed in the specification, section
7.1.

### 6.3 Why it is safe

The queue keeps three copies, each with its own RAM, write register and
address, and the vote masks any error confined to one copy. Its pointers and
the new hold-back bits are shared groups that load only the table's result
valid and their own voted bits. The write-back changes produce the same code
word as before for every word with no error or one flipped bit. The ingress
smoke bench found both hazards of the queue's read pipeline: seed 1 failed
with a hold-back of two cycles (an entry admitted with length 0 and an empty
mask), and seed 7 failed without the hold after a pop (admissions that did
not match the committed frames). Two new checks in the bench scrub a flipped
check bit and a flipped parity bit in the table and in staging, and both
failed on a copy of the RTL that left check bits uncorrected. A third checks
in every cycle that a staging scrub turn never meets a packer read, and it
failed on a copy whose idle signal ignored a waiting frame.

### 6.4 Tests

At d63dfe6 these passed: `make ingress-lint`, `make ingress-smoke` and the
bench on seeds 1 to 8, `make lint` including `tmr-check-test`, `make tb-short
TB_JOBS=1` (24 passed, 0 failed), and `make fault-short fault-plant
FAULT_JOBS=1` (7 passed with the listed miss ram_double_desc, and the three
plants detected). The same set passed at 24ce4b2 (fault runs with
`FAULT_JOBS=2`).

### 6.5 Not checked

- Only setup at one clock was read in the OOC runs, and hold was not checked.
- The commit-to-bus latency of the specification, row (c), adds the three
  cycles by count. It was not measured again.
- The queue's RAMs are not in the fault campaign, and their regions are not
  in the floorplan (the known issues, section 4).
