# Ingress out-of-context timing and size: run record

## 1 Runs

`psw_ingress` (staging fill, staging RAM and scrub agent, commit ordering,
forwarding table, packer) was synthesized and placed and routed alone with
`make ingress-ooc`, which calls `flow/ooc.sh` with Yosys 0.69
`synth_ecp5 -nowidelut` and nextpnr-ecp5 0.11 `--out-of-context --placer
static`, seed 1, on the LFE5U-85F-8, CABGA381. The target is 125 MHz, a third
above the 93.75 MHz fabric clock. Every run below used seed 1 only, and each
took about ten minutes. The figures of sections 3 and 4 are from the last run,
at commit 090ef80.

## 2 Cause and fix

The first run, with a flooding stand-in for the table, reached 40.6 MHz. The
eight ports' write requests went through the low-half arbiter, whose grant
masked the high-half requests, then through the high-half arbiter and the word
multiplexer into the write register:

    clk-to-q  0.40   0.40 Source u_fill.g_state[6].u_state.u_copy0.own_TRELLIS_FF_Q_8.Q
    ...
    setup     0.00  23.98 Source u_fill.wh_data_TRELLIS_FF_Q_61.DI

Each later run moved the worst path somewhere else. The fixes, in order, were
these:

- The arbiters pick the lowest requester at or above the pointer in one
  level, and the grant is registered before the data multiplexer.
- The packer checks its credits a cycle ahead, with a margin of five beats for
  the words still in its read pipeline.
- The packer fetches the head of the commit-order queue into registers before
  it asks for admission, so no distributed-RAM read sits in front of the
  admission logic.
- The table's decision moved from D into W, then the read address was taken
  from stage I, so that the set is read during R and registered for D. The
  model's stages and stall are unchanged (the address is registered at the
  end of I, the data is valid in D, the write lands at the end of W).
- The frame addresses are registered before the table hash.
- Frame ends alternate between the low and high arbiters by cycle parity, so
  the two arbiters no longer chain.
- The table's victim is picked in D, and W encodes a changed entry as its old
  code plus the code of the changed fields.
- The oldest pending commit waits in registers for the table, and the
  hand-back to the fill is registered.
- The byte placement flags of the fill are written out instead of derived
  through an adder, and the assembly registers are written one cycle after the
  pop.
- The table compares each requester's set on its own, beside the priority
  choice, the next pending commit is fetched only into an empty head, and the
  fill learns of a lookup from stage R.
- The arbiters find the lowest requester without a carry chain, and the
  push takes the frame length a cycle after the grant.

The runs are listed in the next table. LUT4 and the other cell counts are
Yosys's; the critical path is nextpnr's.

| Run | Change before the run | LUT4 | CCU2C | FF | DP16KD | Fmax (MHz) | Critical path |
|-----|-----------------------|------|-------|----|--------|-----------|---------------|
| 1 | first version, flooding stand-in table | 13,225 | 1,294 | 4,421 | 8 | 40.6 | fill arbiters into write data |
| 2 | one-level arbiters, registered grant | 12,021 | 1,058 | 4,488 | 8 | 58.6 | packer credit sum into read pointers |
| 3 | credit check a cycle ahead | 12,061 | 1,030 | 4,512 | 8 | 70.3 | queue read into admission front end |
| 4 | queue head in registers | 12,235 | 1,049 | 4,584 | 8 | 65.8 | not read |
| 5 | table pipeline | 17,137 | 1,160 | 6,165 | 16 | 43.1 | table RAM, decode, compare, decision |
| 6 | decision in W | 17,119 | 1,160 | 6,213 | 16 | 56.6 | address capture into table hash |
| 7 | addresses registered before the hash | 17,200 | 1,160 | 6,309 | 16 | 56.4 | W decision and full encode into RAM |
| 8 | read address from stage I | 16,995 | 1,160 | 6,601 | 16 | 57.1 | low arbiter into high arbiter |
| 9 | frame ends by cycle parity | 17,030 | 1,160 | 6,604 | 16 | 60.8 | W decision and encode |
| 10 | victim in D, incremental encode | 16,696 | 1,150 | 6,613 | 16 | 61.0 | pending queue into table issue into fill |
| 11 | pending head in registers | 16,870 | 1,149 | 6,796 | 16 | 62.0 | fill pop decision |
| 12 | placement flags without adder | 16,866 | 1,078 | 6,796 | 16 | 62.2 | fill pop into assembly byte enables |
| 13 | assembly written a cycle after the pop | 16,844 | 1,078 | 7,068 | 16 | 68.7 | table issue into pending pointer |
| 14 | set compares per requester | 17,195 | 1,077 | 7,068 | 16 | 74.1 | table issue into pending pointer |
| 15 | fetch only into an empty head | 17,224 | 1,077 | 7,068 | 16 | 73.1 | fill requests into arbiter into push length |
| 16 | arbiters without carry, length a cycle later | 15,793 | 870 | 6,046 | 16 | 75.3 | table issue into fill hand-back |
| 17 | hand-back from stage R | 15,579 | 869 | 6,013 | 16 | 73.0 | fill arbiter pointer, through requests and grant |

The last run's worst path runs from the low and high arbiters' cycle-parity
bit through the port requests and the high arbiter back into its pointer:

    clk-to-q  0.40   0.40 Source u_fill.u_arb.u_copy1.own_TRELLIS_FF_Q_6.Q
    logic     0.18   3.35 Source u_fill.g_copy[0].g_port[2].u_ctl.pop_LUT4_Z_C_LUT4_Z_1.F
    logic     0.18  11.66 Source u_fill.g_copy[0].ih_LUT4_Z_1.F
    setup     0.00  13.71 Source u_fill.u_arb.u_copy0.own_TRELLIS_FF_Q_2.DI

Of the 13.7 ns, 2.9 ns are logic and 10.4 ns routing, much of it between the three copies of a
triplicated register and the logic of the other copies. Runs 14 to 17 lie
within 2.3 MHz of each other, so they are seed noise as much as progress.

## 3 Size against the estimates

The LUTs of the last run are divided by unit in the next table, by the name
of the net that each cell drives in the synthesized netlist. Cells that drive
only internal nets of ABC are not named, so the split is approximate. The
copies and voters of every triplicated register are included in their unit.

| Part | LUT4 | CCU2C | FF | DPR16X4 | DP16KD |
|------|------|-------|----|---------|--------|
| Staging fill, eight ports (`psw_ingress_fill`) | 6,909 | 360 | 2,214 | 24 | 0 |
| Staging RAM, ECC and scrub (`psw_ingress_staging`) | 543 | 15 | 334 | 0 | 8 |
| Commit ordering and commit-order queue (`psw_ingress_commit`) | 1,696 | 65 | 392 | 329 | 0 |
| Forwarding table (`psw_fwd_table`) | 3,385 | 48 | 1,141 | 0 | 8 |
| Packer (`psw_ingress_packer`) | 2,679 | 381 | 1,242 | 0 | 0 |
| Top level (event merge, taps) | 367 | 0 | 690 | 0 | 0 |
| Total | 15,579 | 869 | 6,013 | 353 | 16 |
| of which copies and voters | 2,379 | 0 | 2,379 | 0 | 0 |

nextpnr counts 20,137 logic cells (TRELLIS_COMB) and 353 RAM write cells for
the unit, because a CCU2C and a distributed RAM take logic cells too. Against
the 2,500-LUT table estimate the table alone is 3,385 LUT4. Against the
3,000-LUT packer estimate, the fill, staging, commit and packer parts take
11,827 LUT4, 821 CCU2C and 353 distributed RAM blocks. The fill is the largest
part. Each of its eight ports has a 34-bit control state, and it is
triplicated with three copies of its next-state logic, and each port has its
own 3-to-8 byte lane multiplexer (128 LUT4) for its assembly register. The
commit-order queue of 256 entries, 22 bits wide, in three copies of
distributed RAM, takes 300 of the 329 RAM blocks of the commit part.

The netlist check `flow/check_tmr.py` on the same netlist passed: 20 groups,
793 protected bits, three copies and voters each. It notes that the table's
stage registers share next-state nets between copies for the bits that come
straight from an input (the host's way and set), which is expected.


The customer's estimates are 3,000 LUTs for the ingress packer (staging,
commit ordering and packing) and 2,500 for the forwarding table.

## 4 Not met and not checked

- The 125 MHz target is missed by 41.6 %, and the 93.75 MHz fabric clock is
  missed too (73.0 MHz). The remaining paths are the per-port fill decision
  and arbitration, the table's issue decision and the packer's front end, each
  7 to 9 LUT levels with long routes between the triplicated copies. The
  placement of the copies in separate regions, which the floorplan will add,
  lengthens these routes further.
- Both LUT estimates are exceeded, by 3.9 times for the packer and 1.35 times
  for the table.
- Only seed 1 was run, and only setup slack at one clock was reported. Hold
  time and other seeds were not checked.
- The unit has not been timed inside the whole design.
- The split of section 3 is by net names and is approximate.

## 5 Second series, from commit a4af574

### 5.1 Runs

Commit a4af574 merged the copies of every ingress group into one shared next
state, which brought the unit to 10,511 LUT4 and 6,013 FF. The runs below
start there. Each one used the Yosys script and nextpnr options of
`flow/ooc.sh` (`synth_ecp5 -nowidelut`, `--out-of-context --placer static`,
125 MHz), with seeds 1 and 2 side by side. The first row is `flow/ooc.sh` on
a clean export of a4af574. The other rows ran the same two commands from a
scratch script on the tree named in the row. Rows marked "tree" were made
between commits, on changes that were then committed together, and are kept
because they show the order in which the causes appeared. Each place and
route took 8 to 14 minutes on a machine shared with other jobs.

The runs are listed in the next table. LUT4, CCU2C and FF are Yosys's counts
(16 DP16KD in every run), and Fmax is nextpnr's routed figure.

| Run | Tree | Change before the run | LUT4 | CCU2C | FF | Fmax seed 1 (MHz) | Fmax seed 2 (MHz) | Worst path |
|-----|------|-----------------------|------|-------|----|------------------:|------------------:|------------|
| 18 | a4af574 | none | 10,511 | 377 | 6,013 | 76.37 | 77.92 | table read word, decode, compare, victim (seed 1) |
| 19 | tree | table stage C, scrub data encoded on the way in, 16-bit arbiter pool, drop events without the pop | 10,595 | 377 | 6,399 | 96.75 | not run | fill arbiter into the push register |
| 20 | tree | decode split at the syndrome, parallel victim, header encoded ahead | 10,674 | 377 | 6,512 | 83.48 | 93.69 | packer fetch into the queue pointers; table issue |
| 21 | tree | arbiters fed from registered requests | 10,713 | 377 | 6,544 | 89.08 | not run | table issue into its state |
| 22 | tree | stall compares a cycle ahead, learn address without the issue enable, ready increments, push one-hot | 11,028 | 382 | 6,619 | 96.63 | 94.71 | fill pop into the port state |
| 23 | c28a884 | fill next state per outcome | 11,065 | 382 | 6,619 | 89.18 | 88.00 | packer fetch into the queue pointers |
| 24 | 51c96df | queue pop registered, empty mask with the head | 10,967 | 382 | 6,625 | 100.73 | 104.00 | queue read multiplexer into the mask decode |
| 25 | c67ce91 | empty-mask bit stored in the queue | 11,085 | 382 | 6,625 | stopped | 97.82 | packer start into the staging read address |
| 26 | 35ee097 | non-empty bit with the next grant | 11,064 | 382 | 6,628 | 100.11 | 95.66 | table issue into the host sequence |
| 27 | 91e61bd | table sources written flat | 11,083 | 382 | 6,628 | 94.91 | 98.73 | table result mask into the queue write data |
| 28 | abefea4 | result mask as an AND-OR of one-hot ports | 11,037 | 382 | 6,660 | 98.00 | 99.79 | fill pop into the port state |

Run 25 on seed 1 was stopped after 14 minutes in the router with 15,000
overused wires, when its tree had already been superseded. `make
ingress-ooc` on abefea4 (seed 1, `build/ingress/ooc`) gave the figures of
run 28 again, 11,037 LUT4, 382 CCU2C, 6,660 FF and 98.00 MHz, and ended with
the expected MISS.

### 5.2 Cause and fix

The worst path of a4af574 started at the registered read word of the
forwarding table and ran through the SECDED decoders of the four ways, the
usable and match logic and the victim choice into the W registers, 16 LUT
levels in stage D:

    clk-to-q  0.40  0.40 Source u_commit.u_table.code_d_TRELLIS_FF_Q_156.Q
    logic     0.18  6.16 Source u_commit.u_table.usable_LUT4_Z_3.F
    logic     0.18 12.38 Source u_commit.u_table.found_w_TRELLIS_FF_Q_LSR_LUT4_Z.F
    setup     0.29 13.09 Source u_commit.u_table.found_w_TRELLIS_FF_Q.LSR
    3.56 ns logic, 9.53 ns routing

The table now has a fifth stage. D computes each way's syndrome and parity
and registers them with the raw word. C flips the one data bit, compares the
tags, picks the victim with every way weighed against every other at once,
and encodes each way's old code, so W only adds the code of the change. The
stall covers R, D, C and W, two accesses to one set issue five cycles apart,
and a lookup's mask comes one cycle later, which the latency budget of the
specification (section 9.2) now carries. The pipeline model was given the
same stage and passes (`runs/model_fwd.md`, section 6).

With the table shortened, the worst paths moved to the decisions that read
voted state and load it again, each 10 to 12 LUT levels: the fill's half-word
arbiters and its pop decision, the table's issue decision, and the packer's
fetch from the commit-order queue. The fixes were these:

- The fill's arbiters take each port's request from a register loaded a
  cycle earlier and grant a pick only if the port still requests, so the
  arbiter no longer follows the request logic. The registers are kept once
  without voters, because an upset in them can only delay a grant (the
  radiation document, section 2.3).
- The fill prepares its next state for each outcome of the cycle and selects
  among them by the pop decision last.
- The table compares every source's set for the next cycle with the
  candidate and with R, D and C, and registers the results in a triplicated
  group (`u_busy`, 21 bits). The stall is then the valid bit of R and one
  registered compare. Each source's outcome is written flat.
- The packer registers the queue pop, so its fetch decision no longer runs
  into the commit unit's pointers, and keeps an empty-mask bit with the head
  and a non-empty bit with the next grant. The queue entry carries the
  empty-mask bit, and the table gives the result mask as an AND-OR of
  one-hot ports.
- The staging scrub agent registers the corrected data and encodes it on the
  way into the RAM, and the packer encodes the header CRC a cycle ahead of
  the frame start. Pointers and counters select between ready increments.

Two checks were added to the ingress smoke bench. One compares the table's
stall, made a cycle ahead, with the stages themselves in every cycle with a
candidate, and the other compares the header encoded ahead with its fields at
every start. Each was seen to fail on a broken copy of the RTL (the learn set
taken without its next value, and the header encoded only at the admission).

### 5.3 What limits it now

The last worst path (run 28, seed 1) is the pop decision of one fill port
into its own state, 12 LUTs deep:

    clk-to-q  0.40  0.40 Source u_fill.g_state[3].u_state.u_copy1.own_TRELLIS_FF_Q_24.Q
    logic     0.18  6.56 Source u_fill.g_copy[0].g_port[3].u_ctl.take_LUT4_Z.F
    logic     0.18  9.63 Source u_fill.g_copy[0].g_port[3].u_ctl.d_LUT4_Z_30.F
    setup     0.00 10.20 Source u_fill.g_state[3].u_state.u_copy0.own_TRELLIS_FF_Q_29.M
    2.38 ns logic, 7.83 ns routing

About four fifths of every worst path since run 19 is routing (7.6 to 9.7 ns
against 1.8 to 2.6 ns of logic). The logic written for the fill's pop is
about seven levels, but the mapped netlist has twelve. The LUT mapping keeps
the depth of the deepest cones of the unit and lets shorter ones grow up to
it to save area. Counted in the synthesized netlist of run 28, behind the
voters, the deepest cones are ten levels: the fill's pop and arbiter
decisions, the table's bit correction into its tag compare and into the
old-code encoder in stage C, its write data in W, and the packer's header
CRC. They have to be cut together, because a cone left at ten levels lets
the mapper grow the others back to it. The figures move by about
10 % between seeds and between neighbouring trees, so differences of a few
MHz between rows are placement noise.

### 5.4 Results and what was not run

The unit was at 76.37 and 77.92 MHz on seeds 1 and 2 at a4af574 and is at
98.00 and 99.79 MHz at abefea4. That is above the 93.75 MHz fabric clock but
21.6 % short of 125 MHz, and short of 105 MHz as well. The best single run,
104.00 MHz, was run 24 on seed 2. The unit grew by 526 LUT4 (5.0 %), 5 CCU2C
and 647 FF, most of it the table's fifth stage and its compares made ahead.

On abefea4 the ingress lint and smoke bench, `make lint`, `make tb-short`
(24 passed) and `make fault-short fault-plant` (7 passed with the listed miss
ram_double_desc, three plants detected) passed, and `make model` passed with
every counterexample as expected. Seeds 3 and 4, hold time, the unit inside
the whole design and the TMR placement regions, which the out-of-context
runs leave out, were not checked.

## 6 After the second area cut

`flow/ooc.sh` with the files of `mk/ingress.mk` was run on seeds 1 to 4, two
at a time, on a clean export of 1784b01 and on the branch at 24ce4b2 and
d63dfe6. Seed 2 of 1784b01 is run 28 (abefea4, the same ingress RTL). The
figures are given in the next table, Fmax in MHz.

| Commit  | LUT4   | CCU2C | FF    | DP16KD | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---------|-------:|------:|------:|-------:|-------------:|-------:|-------:|-------:|-------:|
| 1784b01 | 11,037 | 382   | 6,660 | 16     | 14,249       | 98.00  | 99.79  | 93.34  | 103.06 |
| 24ce4b2 | 9,666  | 271   | 7,176 | 19     | 10,844       | 97.87  | 102.79 | 87.47  | 103.23 |
| d63dfe6 | 9,549  | 271   | 7,176 | 19     | 10,727       | 102.01 | 97.58  | 96.53  | 104.45 |

At 24ce4b2 the worst path of seeds 1 and 3 ran from the packer's start
decision through the read pointer multiplexer and the scrub address select
into the staging RAM's address pins, eight BRAMs spread over the die:

    clk-to-q  0.40   0.40 Source u_packer.u_state.u_copy0.own_TRELLIS_FF_Q_89.Q
    setup     0.20  11.43 Source u_staging.u_ram_high.mem.0.3.ADA6
    1.86 ns logic, 9.57 ns routing

The path predates the cut. d63dfe6 gives port B to the scrub agent only while
the packer is idle, so the address select no longer follows the start
decision. The worst paths of seeds 2 to 4 are then the fill's pop decision
into its port state again, and seed 1 keeps a shorter staging address path:

    seed 1  clk-to-q  0.40   0.40 Source u_packer.u_state.u_copy0.own_TRELLIS_FF_Q_24.Q
            setup     0.20   9.80 Source u_staging.u_ram_low.mem.0.3.ADA4
            1.86 ns logic, 7.95 ns routing
    seed 3  clk-to-q  0.40   0.40 Source u_fill.g_state[0].u_state.u_copy2.own_TRELLIS_FF_Q_24.Q
            setup     0.00  10.36 Source u_fill.g_state[0].u_state.u_copy0.own_TRELLIS_FF_Q_32.M
            2.38 ns logic, 7.99 ns routing

The lowest of the four seeds went from 93.34 to 96.53 MHz and their mean from
98.55 to 100.14 MHz. The target of 125 MHz is still missed by 22.8 % on the
lowest seed. Hold was not checked.

## 7 Registered receive FIFO pop and decisions made ahead

### 7.1 Cause

On the whole image (be8406e, seed 1) the worst fabric path ran from a port's
receive FIFO read state through the FIFO's output slots and into the fill's
pop decision, 30 columns away, and back into the FIFO, 14.7 ns. Out of
context the same decision was the limit of the unit. At 92d996a (the fill of
be8406e) the worst path of seed 2 ran from the voted port state through the
position, the pop decision and the arbiters' request logic back into the
state, ten LUTs deep:

    clk-to-q  0.40   0.40 Source u_fill.g_state[3].u_state.u_copy0.own_TRELLIS_FF_Q_28.Q
    logic     0.18   1.92 Source u_fill.g_copy[0].g_port[3].pos_LUT4_Z_D_LUT4_Z.F
    logic     0.18   5.74 Source u_fill.offer_low_d_LUT4_Z_6_C_..._LUT4_Z.F
    setup     0.00   9.82 Source u_fill.g_state[3].u_state.u_copy1.own_TRELLIS_FF_Q_26.M
    2.38 ns logic, 7.45 ns routing

### 7.2 Fix

The changes, in the order in which they were timed, were these:

| Run | Commit  | Change |
|-----|---------|--------|
| 29  | d389c78 | input buffer of two words and a spare per port, `rxf_pop` from the flop of copy 0 of a triplicated group, room flag registered with the port state |
| 30  | 467f312 | whether a word may be taken decided a cycle ahead for each word count, position kept in the port state |
| 31  | 4c50e55 | staging read address made a cycle ahead, arbiters pick a cycle ahead into registered indices, one sequence incrementer per port |
| 32  | a1072d0 | packer read pointers copied into a triplicated register before the room checks, input buffer next state selected last by the take |
| 33  | 405c1b3 | header CRC-16 and address hash as one XOR per output bit |
| 34  | dd8adbf | table compares the next head's set with and without the pending fetch, and the fetch selects last |

Run 29 alone was slower (95.17 MHz, seed 1), because the fill's pop decision
now ran on into the buffer's pop flop:

    clk-to-q  0.40   0.40 Source u_fill.g_state[3].u_state.u_copy1.own_TRELLIS_FF_Q_24.Q
    logic     0.18   9.89 Source u_fill.g_input[3].u_input.next_LUT4_Z.F
    setup     0.00  10.51 Source u_fill.g_input[3].u_input.u_copy0.own_TRELLIS_FF_Q.M

Run 30 took the decision out of that path. The fill keeps, for each word count
0 to 3, a flag that says whether such a word may be taken, made in the cycle
before from each outcome's next state and selected by the outcome. The flags
count a half granted in that cycle as still pending, so they can hold a word
back one cycle (1.2 % of the flag checks in the smoke bench, seed 1) but
never allow one that the full rule refuses. The consume decision is then a
select of registered flags by the head word's count.

Four checks were added to the ingress smoke bench: every word the fill
consumes is compared with the word popped, in order; a port that presents a
word in every cycle must never leave the fill without a word inside a frame
(phase 10); a pop flop forced high with a full buffer must land its word in
the spare slot and lose nothing (phase 11); and in every cycle the fill's
flags and the packer's read address made ahead are compared with the full
rule and with the pointer of the port read. Each was seen to fail on a broken
copy of the RTL: a pop rule that keeps one word (7,040 of 14,080 cycles
without a word), a spare slot that never loads (a consumed word differs from
its pop, and the frame is short by three bytes), a room flag forced true, and
a read address without the step of a read of the same port.

From run 32 on, the worst paths are no longer in the fill. Run 32 ended in
the address hash on two seeds, which the serial CRC form had mapped eight LUTs
deep, and run 33 cut it. Seeds 1 and 2 of run 33 then ended in the forwarding
table's busy compares, on seed 2 behind the commit unit's pending fetch,
where a 2.46 ns route crosses the die:

    seed 2  clk-to-q  0.40   0.40 Source u_commit.u_pend_ptr.u_copy1.own_TRELLIS_FF_Q_5.Q
            routing   2.46   4.67 Net u_commit.g_pend[0].fetch_LUT4_Z_D[2] (84,54) -> (55,37)
            setup     0.00  10.23 Source u_commit.u_table.u_busy.u_copy0.own_TRELLIS_FF_Q.M
            2.19 ns logic, 8.03 ns routing

Run 34 compares the next head's set both ways and lets the fetch select, and
seed 2 went from 97.76 to 109.93 MHz. Its worst paths are the table's write
data in stage W (seed 1), the packer's admission front end (seeds 2 and 4)
and the staging scrub agent into the RAM's enables (seed 3):

    seed 1  clk-to-q  0.40   0.40 Source u_commit.u_table.u_state.u_copy2.own_TRELLIS_FF_Q_91.Q
            setup     0.13   8.93 Source u_commit.u_table.u_ram.mem.0.1.DIB14
            2.14 ns logic, 6.78 ns routing
    seed 2  clk-to-q  0.40   0.40 Source u_packer.u_state.u_copy2.own_TRELLIS_FF_Q_126.Q
            setup     0.00   9.10 Source u_packer.u_state.u_copy0.own_TRELLIS_FF_Q_91.M
            1.65 ns logic, 7.44 ns routing
    seed 3  clk-to-q  0.40   0.40 Source u_staging.u_scrub.u_copy1.own_TRELLIS_FF_Q_12.Q
            setup     0.16   9.27 Source u_staging.u_ram_high.mem.0.3.CEA
            2.17 ns logic, 7.09 ns routing

### 7.3 Results

`flow/ooc.sh` with the files of `mk/ingress.mk` was run at 125 MHz on an
export of each commit, at most three seeds side by side. Fmax is in MHz.

| Run | Commit  | LUT4   | CCU2C | FF    | DP16KD | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-----|---------|-------:|------:|------:|-------:|-------------:|-------:|-------:|-------:|-------:|
| --  | 92d996a | 9,609  | 271   | 7,192 | 19     | 10,787       | 103.37 | 101.79 | 101.85 | 102.73 |
| 29  | d389c78 | 10,344 | 271   | 8,056 | 19     | --           | 95.17  | --     | --     | --     |
| 30  | 467f312 | 10,738 | 271   | 8,248 | 19     | --           | 101.51 | 101.71 | --     | --     |
| 31  | 4c50e55 | 10,769 | 335   | 8,254 | 19     | --           | 108.48 | 108.91 | 112.82 | --     |
| 32  | a1072d0 | 10,886 | 335   | 8,446 | 19     | --           | 112.16 | 111.69 | 110.69 | --     |
| 33  | 405c1b3 | 10,666 | 335   | 8,446 | 19     | 12,008       | 112.28 | 97.76  | 112.89 | 108.62 |
| 34  | dd8adbf | 10,717 | 335   | 8,446 | 19     | 12,059       | 112.01 | 109.93 | 107.90 | 108.73 |

Hold was judged as `flow/check_timing.py` judges it: every log of the table
has the critical path reports after routing and no `Hold/min time
violations` line, which nextpnr prints only when it finds a violation. The
netlists of runs 32 and 34 pass `flow/check_tmr.py` with 31 groups and 1,033
protected bits, the eight `u_input` groups and `u_seen` among them. From
92d996a to run 34 the unit grew by 1,108 LUT4 (11.5 %), 64 CCU2C and 1,254
FF, most of them the 744 word flops of the input buffers, their 96 flag flops
and the 192 flops of the copied read pointers.

### 7.4 Not met and not checked

At dd8adbf the unit reaches 107.90 to 112.01 MHz on seeds 1 to 4, against
101.79 to 103.37 MHz at 92d996a. 125 MHz is missed on every seed, by 13.7 %
on the lowest. The 93.75 MHz fabric clock is met out of context on every
seed timed. The remaining paths are the forwarding table's write data in
stage W, the packer's admission front end, the staging scrub agent and the
table's busy compares, each eight to ten LUTs after the mapper's area
recovery, with about four fifths routing. The whole image was not routed, so
the effect on the receive FIFO loop of section 7.1 is not measured. Seed 4
was run only for 92d996a, 405c1b3 and dd8adbf, and the rows between them not
on every seed. The commits after dd8adbf change only comments and documents.
`make ingress-lint`, `make ingress-smoke`, `make tb-short` (24 passed) and
`make fault-short` (7 passed with the listed miss ram_double_desc) passed at
405c1b3 and again at d5442e8. The fault-injection enumeration lists 245
groups and 5,302 bits per copy, the fill's 19 groups and 470 bits among them.
`make fault-full`, the planted-fault table and the model runs were not run.

## 8 Lookup addresses triplicated

### 8.1 Change

The addresses of a committed frame were held once: the fill's push
registers, the commit unit's pending address RAM and its head register. At
1c02b9d the fill's push register is the 96-bit group `u_fill.u_mac`, the
pending address RAM is held once per copy (`g_pend[k].u_mac`, 8 x 114) and
voted on the read, and the head register is the 114-bit group
`u_commit.u_head_mac`. All three are `SHARE` groups. The vote adds one LUT
level in front of the table hash, in front of the head register and on the
fetched set that the table's busy compares read.

### 8.2 Results

`make ingress-ooc` was run at 1c02b9d, seeds 1 and 2 side by side and then
seeds 3 and 4. Fmax is in MHz.

| Run | Commit  | LUT4   | CCU2C | FF    | DP16KD | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-----|---------|-------:|------:|------:|-------:|-------------:|-------:|-------:|-------:|-------:|
| 34  | dd8adbf | 10,717 | 335   | 8,446 | 19     | 12,059       | 112.01 | 109.93 | 107.90 | 108.73 |
| 35  | 1c02b9d | 11,114 | 335   | 8,866 | 19     | 12,804       | 105.95 | 104.28 | 108.48 | 110.39 |

The unit grew by 397 LUT4 and 420 FF (630 flops of the two new groups less
the 210 single flops they replace). The worst paths are these:

    seed 1  clk-to-q  0.40   0.40 Source u_staging.out_q_TRELLIS_FF_Q_117.Q
            setup     0.00   9.44 Source u_staging.u_scrub.u_copy1.own_TRELLIS_FF_Q_2.M
            2.02 ns logic, 7.42 ns routing
    seed 2  clk-to-q  0.40   0.40 Source u_commit.u_table.u_state.u_copy1.own_TRELLIS_FF_Q_90.Q
            setup     0.13   9.59 Source u_commit.u_table.u_ram.mem.0.5.DIB14
            2.14 ns logic, 7.45 ns routing
    seed 3  clk-to-q  0.40   0.40 Source u_commit.u_pend_ptr.u_copy0.own_TRELLIS_FF_Q_6.Q
            logic     0.18   3.19 Source u_commit.g_pend[1].u_mac.mem.0.3$DPRAM_COMB3.F
            logic     0.18   4.04 Source u_commit.u_head_mac.d_LUT4_Z_6_C_LUT4_Z.F
            setup     0.00   9.22 Source u_commit.u_table.u_busy.u_copy1.own_TRELLIS_FF_Q_19.M
            2.02 ns logic, 7.20 ns routing
    seed 4  clk-to-q  0.40   0.40 Source u_commit.u_table.u_state.u_copy0.own_TRELLIS_FF_Q_125.Q
            setup     0.00   9.06 Source u_commit.u_table.u_busy.u_copy0.own_TRELLIS_FF_Q_2.M
            2.19 ns logic, 6.86 ns routing

Seed 3 is limited by the new vote. Its path runs from the pending read
pointer through a copy of the address RAM and the voter into the busy
compares, eight LUTs. Seeds 1 and 2 lost 6.06 and 5.65 MHz on paths that the
change does not touch (scrub agent, table write data), so the loss there is
placement. The lowest seed went from 107.90 to 104.28 MHz, and 125 MHz is
missed by 16.6 % on it. The 93.75 MHz fabric clock is met on every seed.
nextpnr reported no hold violation on any seed.

`flow/check_tmr.py` on the netlist of seed 1 passed with 33 groups and 1,243
protected bits, `u_fill.u_mac` (96) and `u_commit.u_head_mac` (114) among
them, against 31 and 1,033 at dd8adbf.

### 8.3 Not met and not checked

The fetched set could be voted a cycle earlier, from a triplicated copy of
the set behind the head, to take the voter off the path of seed 3. That was
not tried. The whole image was not synthesized or routed, so `make synth`
and its check were not run at this commit. `make ingress-lint`, `make
ingress-smoke`, `make tb-short` (28 passed) and `make fault-short` (11
passed) passed at 1c02b9d.

## 9 Table bypass and maintenance wait

### 9.1 Change

At 714f358 the forwarding table stalls an access only while its set is in R
or D. An access in R takes the write code of the access in W, or a registered
copy of the code that left W in the last cycle, instead of the block RAM's
word (288 flops and a 3:1 multiplexer in front of `code_d`). Both selects are
set compares made in stage I and kept in `u_busy`, which grew from 21 to 23
bits. A 6-bit wait count in the issue state (`u_state`, 156 to 162 bits)
puts a host, age or scrub access ahead of the next lookup after 32 cycles,
so the lookup select of stage I has one more input. At a4e6a03 the source
port of the result mask is decoded in C and registered, so the mask no longer
waits for the W-stage vote.

### 9.2 Results

`make ingress-ooc` was run at both commits, seeds 1 to 3 side by side and
then seed 4. Fmax is in MHz.

| Run | Commit  | LUT4   | CCU2C | FF    | DP16KD | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|-----|---------|-------:|------:|------:|-------:|-------------:|-------:|-------:|-------:|-------:|
| 35  | 1c02b9d | 11,114 | 335   | 8,866 | 19     | 12,804       | 105.95 | 104.28 | 108.48 | 110.39 |
| 36  | 714f358 | 11,478 | 338   | 9,178 | 19     | not kept     | 95.60  | 108.61 | 108.79 | 111.76 |
| 37  | a4e6a03 | 11,554 | 338   | 9,186 | 19     | 13,254       | 115.41 | 109.60 | 112.36 | 115.11 |

Run 36 lost 8.7 MHz on seed 1. Its worst path starts at the W-stage vote of
the lookup's source, which fans out as `res_src` to the commit unit, and runs
through the source decode, the result mask and the commit-order queue's
write data, six LUTs with 8.81 ns of routing across the die:

    seed 1  clk-to-q  0.40   0.40 Source u_commit.u_table.u_state.u_copy1.own_TRELLIS_FF_Q_104.Q
            logic     0.18   1.42 Source u_commit.u_table.u_state.u_copy0.q_LUT4_Z_90.F
            routing   2.49   3.92 Net u_commit.res_src[1] (58,60) -> (48,31)
            setup     0.00  10.46 Source stat_event_rx_TRELLIS_FF_Q_46.DI
            1.65 ns logic, 8.81 ns routing

The logic of that path was not changed by the bypass, but the unit grew by
364 LUT4 and 312 flops, most of them around the table. Registering the decoded source in C (run 37)
removes the vote and the decode from it. The worst paths of run 37 are
these:

    seed 1  clk-to-q  0.40   0.40 Source u_packer.u_state.u_copy0.own_TRELLIS_FF_Q_2.Q
            setup     0.00   8.66 Source u_packer.u_state.u_copy1.own_TRELLIS_FF_Q_120.M
            1.98 ns logic, 6.69 ns routing
    seed 2  clk-to-q  0.40   0.40 Source u_commit.u_room.u_copy1.own_TRELLIS_FF_Q.Q
            logic     0.18   5.77 Source u_commit.u_table.g_copy[0].set_LUT4_Z_5.F
            setup     0.00   9.12 Source u_commit.u_table.u_busy.u_copy0.own_TRELLIS_FF_Q_2.M
            2.02 ns logic, 7.11 ns routing
    seed 3  clk-to-q  0.40   0.40 Source u_packer.u_state.u_copy1.own_TRELLIS_FF_Q_125.Q
            setup     0.00   8.90 Source u_packer.u_state.u_copy0.own_TRELLIS_FF_Q_123.M
            2.21 ns logic, 6.69 ns routing
    seed 4  clk-to-q  0.40   0.40 Source u_packer.u_state.u_copy0.own_TRELLIS_FF_Q_2.Q
            setup     0.00   8.69 Source u_packer.u_state.u_copy0.own_TRELLIS_FF_Q_121.M
            2.16 ns logic, 6.53 ns routing

Only seed 2 is limited by the table. Its path runs from the vote of the
commit-order queue's room through the candidate's set multiplexer into the
busy compares, ten LUTs, the same kind of path as seed 3 of run 35. The
lowest seed went from 104.28 to 109.60 MHz, and 125 MHz is missed by 12.3 %
on it. The 93.75 MHz fabric clock is met on every seed of both runs. nextpnr
reported no hold violation on any seed.

`flow/check_tmr.py` on the netlist of seed 1 of run 37 passed with 33 groups
and 1,251 protected bits, `u_commit.u_table.u_state` (162) and
`u_commit.u_table.u_busy` (23) among them, against 1,243 at 1c02b9d.

### 9.3 Not met and not checked

125 MHz is still missed on every seed. The whole image was not synthesized or
routed, so `make synth` and its check were not run at these commits.
