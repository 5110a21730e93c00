# Egress unit area: run record

## 1 Method

Each module was synthesized alone with Yosys `synth_ecp5 -nowidelut -flatten`
from the egress sources and the common library. A cell count below is
LUT4 + 2 x CCU2C + 2 x TRELLIS_DPR16X4, taken from the hierarchy total of
`stat`, so the voters inside the kept `psw_tmr_copy` instances are included.
The baseline is commit a6c084f, and for the queue manager also commit
1a32b04, which changed its request register in the meantime.

## 2 Changes

Two selects were rewritten, and each was checked with `make egress-lint
egress-smoke egress-mutant` before it was committed.

- The read engine picked the ring word ahead of its decoder with an 8:1
  multiplexer of 144 bits. The ring number of the voted pipeline tag is now
  decoded to one bit per ring, and the eight words are combined as an AND-OR,
  two words to a LUT. The select still comes from the triplicated tag.
- The admission FIFO copies are written as eight banks of 16 records each and
  read through the same AND-OR under a one-hot bank select from the copy's own
  read pointer.

The same AND-OR was tried on the reader's chunk select (both slots, six chunk
positions). It saved one cell per reader, because Yosys already mapped the
slot and chunk multiplexers at about eight LUTs per output bit, and it was not
kept.

## 3 Results

The next table gives the cells of each module before and after.

| Module | Count | Before | After | Change |
|---|---|---|---|---|
| `psw_egress_engine` | 1 | 4,982 | 4,831 | -151 |
| `psw_egress_qm` (after 1a32b04) | 1 | 3,756 | 3,672 | -84 |
| `psw_egress_reader` | 8 | 1,067 | 1,067 | 0 |
| `psw_egress_ring` | 8 | 311 | 311 | 0 |
| `psw_egress_desc` | 8 | 257 | 257 | 0 |
| `psw_egress` | 1 | 21,495 | 21,210 | -285 |

```
before: psw_egress  LUT4 18481  CCU2C 1267  DPR 240  FF 8885  cells 21495
after:  psw_egress  LUT4 18194  CCU2C 1268  DPR 240  FF 8885  cells 21210
```

The unit remains far above the 12,000 cells it needs for the image to fit.
The remaining area is structural and needs design changes, not local
rewrites:

| Block | Cells | Cause |
|---|---|---|
| Reader control, 8 ports | about 6,600 | 73 bits of state per reader, three next-state copies and 219 voters each |
| Reader data path, 8 ports | about 1,950 | two 128-bit slots, chunk select, output and skid word |
| Ring write encoders | 2,488 | four (72,64) encoders per ring, two on each port |
| Port-B data select | about 1,000 | scrub word or pending word, 128 bits per ring |
| Free-space update | about 1,500 | subtract, compare, select and add per port and copy |
| Admission FIFO | about 1,230 | three copies of 128 x 38 in LUT RAM and their read selects |

## 4 Not checked

- `make tb-short` gave 23 passed and 1 failed. The failing test,
  `power_up_no_ref_a`, reports statistics counters of ports 0 to 2 reading
  1 where the model expects 0. A build of the same tree with the engine and
  queue manager of commits a6c084f and 1a32b04 fails the same test with the
  same 41 errors, so the mismatch is not caused by these changes.
- No out-of-context timing run was made. Neither changed path (ring word into
  the engine's decoder register, admission record read) appears among the
  critical paths of the earlier timing runs of the unit.
- The whole image was not synthesized again here.

## 5 Second pass, from commit 1784b01

### 5.1 Method

The unit figures come from `make area UNIT=psw_egress` (`flow/area.sh`,
Yosys `synth_ecp5 -nowidelut -flatten` over the whole RTL list), which counts
LUT4 + 2 x CCU2C + 4 x TRELLIS_DPR16X4 as logic cells. The module figures come
from the same Yosys command run on each egress module alone. Timing is
`flow/ooc.sh` exactly as `make egress-ooc` calls it (nextpnr-ecp5
`--out-of-context`, 125 MHz), on seeds 1 and 2 side by side. Each RTL step was
checked with `make egress-lint egress-smoke` before it was committed.

### 5.2 Result

The next table gives the unit before and after.

| Commit | LUT4 | CCU2C | DPR16X4 | FF | DP16KD | Cells | Fmax s1 | Fmax s2 |
|---|---|---|---|---|---|---|---|---|
| 1784b01 | 12,022 | 496 | 240 | 9,346 | 72 | 13,974 | 113.37 | 118.20 |
| 4fd475b | 10,169 | 331 | 240 | 9,406 | 72 | 11,791 | 114.34 | 117.23 |

```
1784b01: psw_egress  LUT4  12022  CCU2C   496  DPR16X4  240  FF   9346  DP16KD  72  cells  13974
4fd475b: psw_egress  LUT4  10169  CCU2C   331  DPR16X4  240  FF   9406  DP16KD  72  cells  11791
4fd475b s1: ERROR: Max frequency for clock 'clk': 114.34 MHz (FAIL at 125.00 MHz)
4fd475b s2: ERROR: Max frequency for clock 'clk': 117.23 MHz (FAIL at 125.00 MHz)
```

The unit lost 2,183 logic cells (15.6 %), short of the 2,500 asked for. The
Fmax figures of 1784b01 are those of its RTL at 433a591 in
`runs/egress_ooc.md`, not run again here. Packing (TRELLIS_COMB after
nextpnr) was not run for the unit alone.

Every out-of-context run of this pass is listed in the next table. Cells are
those of the run's own synthesis, without `-flatten`.

| Commit | LUT4 | CCU2C | Fmax s1 | Fmax s2 | Worst path |
|---|---|---|---|---|---|
| 694e340 | 10,931 | 496 | 106.81 | not run | reader pop into the enable of the current-word flops |
| 6d6ec29 | 10,240 | 331 | 107.87 | 102.63 | arbiter and issue checks into the scrub address (both) |
| 4b33063 | 10,192 | 331 | 112.26 | 84.79 | reader byte count; descriptor ready, pop and pointer round trip |
| 4fd475b | 10,169 | 331 | 114.34 | 117.23 | reader output stage beside `txf_ready` (both) |

```
4b33063 s2: routing 3.06  6.27 Net g_port[2].u_desc.u_ram.re_LUT4_Z_D_LUT4_Z_D[1] (7,43) -> (63,30)
4b33063 s2: routing 3.40 10.36 Net g_port[2].u_desc.u_ram.re (63,30) -> (6,44)
4fd475b s1: routing 2.13  8.06 Net g_port[5].u_reader.land_ded_LUT4_A_1_Z[2] (67,50) -> (95,41)
```

The modules alone are compared in the next table.

| Module | Count | 1784b01 | 4fd475b | Change per unit |
|---|---|---|---|---|
| `psw_egress_reader` | 8 | 568 | 399 | -1,352 |
| `psw_egress_desc` | 8 | 174 | 68 | -848 |
| `psw_egress_desc_dec` (new) | 1 | -- | 370 | +370 |
| `psw_egress_engine` | 1 | 3,522 | 3,171 | -351 |
| `psw_egress_qm` | 1 | 2,538 | 2,333 | -205 |
| `psw_egress_ring` | 8 | 311 | 311 | 0 |

### 5.3 Changes

Transmit reader (280a6f2, 153f036). The two word slots were used in turn
behind a 128-bit select of the current and the next word. A returned word now
lands in the landing register, which is the next-word slot, and moves on to a
fixed current-word register, so the select is gone. The first form moved the
word in the cycle of the pop, and that enable of 128 flops was the worst path
of seed 1 at 694e340 (106.81 MHz). The move is now decided from the slot flags
alone, which costs one idle cycle per word, within the eight cycles of a
reader's read slot. The smoke test's slowest full-size frame stayed at 1.97
bytes per cycle.

Descriptor FIFOs (00da89c, 930cfd0, 6d6ec29, 4fd475b). The eight (36,29)
decoders became one, which the ports take in turn under a triplicated 3-bit
slot count. The reader's frame set-up (release size, first word, word count,
first rotation and chunk, flags) is made once in the stage after the decoder
instead of in each reader. A descriptor now reaches its reader 2 to 9 cycles
later, which adds 96 ns to the latency bound (9.77 us, specification section
9.2). The pointers take 8 bits, since a ring holds at most 227 descriptors.
With the shared decoder the reader was placed away from its FIFO, and the
ready, pop and pointer round trip became the worst path of seed 2 at 4b33063
(84.79 MHz), so the FIFO now decides the pop from the reader's idle state.

Read engine (1355619, eb030fd, 4b33063). The eight ring scrub agents share
one address and keep only their step flags. The address moves on after the
last of the eight steps of a walk. Ending the walk from the next-state flags
put the arbiter on the address increment (6d6ec29, 107.87 and 102.63 MHz), so
a walk flag now ends it from registered flags. The decoded word for a reader
is registered in its three rotations, and the synchronous reset of the flops
clears the two not wanted, so one OR per bit replaces the 3:1 rotation select.

Queue manager (694e340, 6d6ec29). The three copies of each admission record
bank are voted and gated by the bank select in one LUT per bit before the
eight banks are ORed. The admission compare takes the low 11 bits of the free
space, since the need is at most 1,542.

### 5.4 Tried and not kept

The descriptor RAM words were also cleared outside their port's slot by
synchronous reset, so that the shared decoder could select with an OR. The
unit gained only 9 cells, and the change was dropped.

### 5.5 What is left

The remaining cells sit in blocks that the rules here do not let shrink:

| Block | Cells | Why it stays |
|---|---|---|
| Ring write encoders | 2,488 | four (72,64) encoders per ring, both ports can write in one beat |
| Port-B data select | about 1,040 | scrub write-back or pending word, 128 bits per ring |
| Ring word select ahead of the decoder | about 740 | 8:1 of 144 bits; Yosys maps no output reset of the DP16KD |
| Admission record copies | 960 and about 420 | 240 DPR16X4 and the voted read |
| Free-space update and compare | about 460 | byte-exact admission for eight rings |

Moving the admission records into one SECDED block RAM would save about
1,100 cells, but the new RAM needs an ECC event line and a number in the
error log and in the fault campaign, which are outside the unit. Dropping the
ring scrub write-back would save about 1,200 cells (the port-B select and
most of the agent logic), on the same argument that the specification makes
for the FIFO RAMs, but the architecture and finding R1 keep a scrub agent per
ring, so that change needs its own review.

### 5.6 Tests

On 4fd475b: `make egress-lint egress-smoke egress-mutant` passed, `make lint`
passed, `make tb-short TB_JOBS=1` gave 24 passed and 0 failed
(`latency_worst` probe 3.094 us), and `flow/check_tmr.py` on the unit's
out-of-context netlist passed with 32 groups and 1,044 protected bits, all
with a shared next state. `make fault-short fault-plant FAULT_JOBS=2` gave 7
passed with the listed miss `ram_double_desc` (1,089 register flips and 37
single RAM flips, all masked) and the three planted faults detected. The same
runs on 4b33063 gave the same results.

```
    summary register flips         injected  1089  masked  1089  reported     0  unread    0  failed    0
    summary RAM single flips       injected    37  masked    37  reported     0  unread    0  failed    0
known misses, failing as listed: 1 (ram_double_desc)
```

Not run: hold timing, seeds other than 1 and 2, the whole image, `make model`
(the ring model scrubs one port, and each ring's step rules are unchanged),
and the full-length testbench.
