# Ethernet port area: run record

## 1 Runs

The area of `psw_port` and of its submodules was measured with Yosys 0.69
(`synth_ecp5 -top <unit> -nowidelut -flatten`, then `stat`) on the files of
`mk/port.mk`. The count used here is LUT4 + 2 x CCU2C + 4 x TRELLIS_DPR16X4,
because nextpnr packs every CCU2C into two TRELLIS_COMB cells and every
distributed RAM into four, plus one TRELLIS_RAMW. The FIFO was synthesized
alone with both parameter sets of the port (`MARK=0 SPLIT=0` for receive,
`MARK=1 SPLIT=1` for transmit). The "before" figures are from commit ede97a1,
the "after" figures from commit da32e88.

## 2 Results

The next table gives the cells per unit before and after.

| Unit                     | LUT4 before | CCU2C before | Cells before | LUT4 after | CCU2C after | DPR16X4 after | Cells after |
|--------------------------|-------------|--------------|--------------|------------|-------------|---------------|-------------|
| psw_mac_rx               | 422         | 39           | 500          | 412        | 24          | 0             | 460         |
| psw_mac_tx               | 433         | 22           | 477          | 416        | 21          | 0             | 458         |
| psw_afifo, receive       | 917         | 75           | 1,067        | 699        | 40          | 8             | 811         |
| psw_afifo, transmit      | 1,028       | 75           | 1,178        | 808        | 40          | 8             | 920         |
| psw_port                 | 2,810       | 201          | 3,212        | 2,285      | 116         | 16            | 2,581       |

The receive FIFO figures include the level outlook, which is unused in the
port and removed there (about 50 cells). The flops went from 1,988 to 1,534.
nextpnr-ecp5 0.11 reports the packed port (`make port-ooc`, seed 1) as
follows:

    before  TRELLIS_COMB:    3378/  83640     4%
    after   TRELLIS_COMB:    2711/  83640     3%
            TRELLIS_RAMW:      16/  10455     0%

The netlist check (`flow/check_tmr.py` on the synthesized port) passed after
the changes with 153 protected bits in 9 groups, against 193 bits in 20
groups before.

## 3 Changes

The FIFO compares its pointers in Gray code. The full flag compares the
Gray write pointer and the one above it with the read pointer's full mark,
and the filled flag compares the read pointer or the one above it with the
write pointer. Both marks are one register behind the synchronizer, so the
binary conversions and the decrements of every copy are gone. The RAM write
address is the write pointer registered with the staged word, not a
decrement.

The Gray pointers that cross to the other clock are plain registers, one per
copy (`u_copy<k>_wgray`, `u_copy<k>_rgray`), each loaded from its own copy's
voted binary pointer. They have no feedback, so an upset is gone after one
cycle and affects only the other side's copy of the same index, which its
own voters then outvote, as an upset in a synchronizer flop does. The names
keep them inside their placement regions. The pointers are merged into
`u_wptr` and `u_rstate`, the fabric-side state of the port into
`u_fab_state`, so fewer `psw_tmr_copy` instances each carry their own reset
inverter.

The four output slots of each FIFO are distributed RAM instead of registers
with a 4-to-1 multiplexer per bit. They start at zero and have no reset,
because a slot is read only while the FIFO counts it.

The receive MAC matches the reserved destination by byte index, and its
length stops counting once the frame is oversize instead of saturating. The
transmit MAC's length needs no saturation, because the frame is cut at
1,536 bytes. Status words drive only byte 0, and their bytes 1 and 2 carry
whatever the data path holds, as the count of 1 allows.

## 4 Not met and not checked

The port is 2,581 cells, 281 (12 %) above the 2,300 of the target, so eight
ports need about 20,650 against 18,400. The largest remaining parts are the
voters (153 bits, 459 LUTs, and a reset inverter in every copy instance),
the per-copy flag logic of the two FIFOs (about 500 cells) and the two SECDED
decoders and encoders (216 LUTs).

The smoke bench (`make port-smoke`) and lint (`make port-lint`) passed after
every step. The bench does not inject upsets into the triplicated registers
or the plain Gray registers, so the masking described above was not
simulated. The region check was not run, because it needs a routed full
design.

## 5 End-word pointer register

The end-word pointer of the transmit FIFO crossed to the read clock straight
from the voters of `u_wptr`. It now leaves from a plain register per copy
(`u_copy<k>_egray`), loaded from that copy's voted pointer, as the write and
read pointers do. It still jumps a whole frame at each end word. The read
side only tests it for inequality with its consumed pointer, so a sample
taken during a jump at worst delays the start of a frame by one cycle, and the
reason is given at the register in `psw_afifo.v`. The mark reaches the read
side one write cycle later than before.

The next table gives the cells before and after, counted as in section 1 on
the files of the previous commit, which already gave 2,607 cells for the port.

| Unit                | LUT4 before | LUT4 after | Flops before | Flops after | Cells before | Cells after |
|---------------------|-------------|------------|--------------|-------------|--------------|-------------|
| psw_afifo, transmit | 802         | 816        | 613          | 643         | 914          | 928         |
| psw_port            | 2,311       | 2,318      | 1,540        | 1,570       | 2,607        | 2,614       |

`port-lint`, `port-smoke` and the netlist check (155 protected bits in 9
groups) passed. `port-ooc` was not run for this change.

## 6 Shared next state in the FIFOs

### 6.1 Cause

At commit 1784b01 the port was 2,378 cells (`make area UNIT=psw_port`), and
the image packed to 69,656 logic cells of 83,640 and did not route. The two
asynchronous FIFOs were 1,879 of the port's cells. Each copy of each FIFO side
computed its own flags, pointers and marks from its own vote and its own
synchronizers, and each copy converted its synchronized Gray pointer to
binary and formed the mark below it. The MAC state machines already shared
one next state.

A shared next state fed from copy 0's synchronizers alone would let one upset
or reset pulse of that copy reach all three copies, which is what failed on
the fabric side of the port (design review C2).

### 6.2 Fix

Each FIFO side now votes the three synchronized copies of the other side's
words once (`psw_afifo_vote`) and computes one shared next state from that
vote and its own vote. The groups are `u_wstate`, `u_wptr`, `u_wmark`,
`u_rstate` and `u_rmark`, all with `SHARE` set. The crossing keeps three
copies. The Gray pointers and the request or run flag leave from three
registers (`u_copy<k>_wcross`, `u_copy<k>_rcross`) into one synchronizer per
copy. All three load the same nets, and Yosys merged them on a small test
design unless the `always` block itself carried `keep` (the attribute on the
register alone did not stop the merge), so every such block carries it. The
registers stay in the flattened netlist under their `u_copy<k>` names, where
the floorplan and `flow/direct_inputs.py` find them as they found the plain
Gray registers before. The synchronizers stay cleared by the voted reset, so
a reset of one copy changes no vote input.

The vote is safe for a Gray pointer: the three copies sample values that
differ by at most one step, so the bitwise majority is the old or the new
value, and an upset in one copy is outvoted.

The marks that each copy kept in plain registers beside its synchronizer
(`limit`, `written` and the values below them) are now triplicated state.
The first synthesis of the shared form left the port at 1,531 cells but
missed 166 MHz (lowest clock 151.5 MHz on seed 1 and 161.0 MHz on seed 2).
The worst paths were the Gray conversion behind the vote, the MACs' paths
through the FIFO's ready and valid flags, and the increment and compare
chains. The following changes were made before the commit:

- The vote of the synchronized copies sits in a kept module, so LUT mapping
  does not see every cone behind the synchronizers one level deeper than
  the rest and relax all others to that depth (ABC's mapped delay for the
  port fell from 3,053 to 2,845, the figure of commit 1784b01).
- The write and read pointers are kept beside the pointer one above them, so
  a write or read only selects the next pointer and the full and filled
  flags compare two registered values. The marks below are gone.
- The acknowledge and request flags are registered behind the vote. The
  flags `open` (run with the other side's flag) and `valid` (open with a
  word in the slots) are kept as state, so the MACs take them from the
  voter.
- Two successive readings of the other pointer at zero before a side runs
  are two state flags, the second taken only once the side has settled.
- The slot count, head and availability are formed for both values of the
  pop, which arrives late from the transmit MAC, and the small counts step
  as logic instead of carry chains.
- In `psw_mac_rx` the overflow count fields are formed for both values of
  the FIFO's ready. The new next state was proved equal to the old one with
  Yosys (`equiv_make`, `equiv_simple -seq 2`, `equiv_induct`: 1,626 of 1,626
  equivalence cells proven), and the check failed on a copy with one step
  bit changed.

Both the request and acknowledge flags now cross one write or read cycle
later than before, behind the outgoing register, and the acknowledge and
request are seen one cycle later again behind the vote. This only delays the
start after a reset or hold.

### 6.3 Results

The next table gives the port before and after, from `make area
UNIT=psw_port` (Yosys 0.69, `synth_ecp5 -nowidelut -flatten`), and the packed
cells from nextpnr-ecp5 0.11 in `make port-ooc`.

| Commit  | LUT4  | CCU2C | DPR16X4 | FF    | DP16KD | Cells | TRELLIS_COMB |
|---------|-------|-------|---------|-------|--------|-------|--------------|
| 1784b01 | 2,140 | 87    | 16      | 1,702 | 2      | 2,378 | 2,473        |
| d86cefd | 1,405 | 28    | 16      | 1,758 | 2      | 1,525 | 1,584        |
| 656be3e | 1,405 | 28    | 16      | 1,758 | 2      | 1,525 | 1,577        |

The port is 853 cells smaller in the area count and about 890 packed cells
smaller (seed 1 for 1784b01, seed 4 for the others), about 7,100 for the
image. Commit 656be3e moves the outgoing registers out of a kept module into
plain flops with `keep` (section 6.2), with the same cells. The
units alone (same flow, each FIFO with the port's parameters) give the
split:

| Unit                | Cells before | Cells after |
|---------------------|--------------|-------------|
| psw_mac_rx          | 241          | 247         |
| psw_mac_tx          | 254          | 254         |
| psw_afifo, receive  | 883          | 485         |
| psw_afifo, transmit | 996          | 535         |

The netlist check passed on the port with 257 protected bits in 13 groups,
12 of them with one shared next state (159 bits in 9 groups before).

`make port-ooc` at 166 MHz on all three clocks gave the following:

| Commit  | Seed | rx_clk MHz | clk_fab MHz | clk_tx MHz | Result |
|---------|------|------------|-------------|------------|--------|
| 1784b01 | 1    | 188.22     | 182.05      | 177.68     | met    |
| d86cefd | 1    | 180.25     | 171.14      | 170.21     | met    |
| d86cefd | 2    | 176.12     | 161.13      | 168.52     | missed |
| d86cefd | 3    | 184.60     | 162.76      | 173.70     | missed |
| d86cefd | 4    | 173.94     | 172.35      | 169.69     | met    |
| 656be3e | 1    | 168.21     | 161.92      | 168.86     | missed |
| 656be3e | 2    | 182.68     | 162.36      | 169.32     | missed |
| 656be3e | 3    | 179.79     | 171.85      | 159.21     | missed |
| 656be3e | 4    | 181.39     | 174.31      | 154.34     | missed |

The same three kinds of path are worst in both commits. The receive FIFO's
read state runs through the read decision into the pointer above the read
pointer (fabric clock), the raw RAM register runs through the SECDED decoder
into the receive FIFO's output slots (fabric clock, a path that is
unchanged), and the transmit MAC's state runs through its fetch request into
the FIFO's valid flag or into its own length (transmit clock):

    clk-to-q  0.40 Source u_rxfifo.u_rstate.u_copy1.own_TRELLIS_FF_Q_34.Q
    ...
    setup     6.21 Source u_rxfifo.u_rstate.u_copy0.own_TRELLIS_FF_Q_16.M

    clk-to-q  0.40 Source u_rxfifo.raw_TRELLIS_FF_Q_13.Q
    ...
    setup     6.14 Source u_rxfifo.slot.0.0$DPRAM_COMB1.WD

    clk-to-q  0.40 Source u_mac_tx.u_ctl.u_copy0.own_TRELLIS_FF_Q_16.Q
    ...
    setup     6.48 Source u_txfifo.u_rstate.u_copy1.own_TRELLIS_FF_Q_36.M

### 6.4 Tests

At d86cefd, `make port-lint`, `make port-smoke` and `make lint` passed, `make
tb-short TB_JOBS=2` passed 24 of 24 (on ed1318d, which differs only in a lint
waiver comment), and `make fault-short fault-plant FAULT_JOBS=2` passed 7 runs
with the listed miss `ram_double_desc`, with 1,275 register flips and 84 reset
flop flips all masked, and detected all three plants. At 656be3e the same
targets were run again, with the results given in section 6.6. The smoke bench's
new check of the Gray conversion and the step by one was seen to fail on a
copy with a wrong mask.

### 6.5 Not met and not checked

At 656be3e 166 MHz is missed on all four seeds (the lowest clock 7.0 % short
on seed 4), and at d86cefd on seeds 2 and 3. Commit a3a96e6, whose port RTL
is that of 1784b01, met it on seeds 1 to 4. The receive and transmit clocks
stay at least 23 % above 125 MHz and the fabric clock 71 % above 93.75 MHz.
Commit 656be3e is kept although it came out worse out of context, because in
the whole-image flow its outgoing registers are moved onto their direct
inputs and placed in their copy's strip like every other copy flop, while
the kept module of d86cefd hid them from `flow/direct_inputs.py`, so they
could have been packed with the shared Gray conversion across two strips.
Four further variants were tried on top of d86cefd and not kept, each given
with its lowest clock in MHz:

| Variant                                        | Seed 1 | Seed 2 | Seed 3 |
|------------------------------------------------|--------|--------|--------|
| marks compared in Gray code                    | 149.3  | 157.4  | 163.2  |
| slot space flag for the read decision          | --     | 154.8  | 168.3  |
| space flag, full compares in kept modules      | 162.7  | 155.4  | 161.4  |
| compares, conversion and step in kept modules  | 152.5  | 158.4  | 159.1  |

The last one was also 67 cells larger. The worst path moved on every change
by up to 10 % with the same logic depth, and about three quarters of it is
routing. Hold was not reported by this flow.

The fault campaign does not flip the outgoing registers or the synchronizer
flops, so the vote behind the synchronizers was not tested by injection. The
smoke bench pulses single reset copies of every domain in mid-frame. The
region check was not run, because it needs a routed full design, and the
image was not synthesized again here.

### 6.6 Tests at 656be3e

`make port-lint`, `make port-smoke`, `make lint` and `make tb-short TB_JOBS=2`
(24 of 24) passed. `make fault-short fault-plant FAULT_JOBS=3` passed 7 runs
with the listed miss `ram_double_desc`, 1,275 register flips and 84 reset flop
flips all masked, and detected all three plants. The netlist check passed on
the port with 257 protected bits in 13 groups.
