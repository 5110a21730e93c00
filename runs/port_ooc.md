# Ethernet port out-of-context timing: run record

## 1 Runs

`psw_port` (MAC receive, receive FIFO, transmit FIFO, MAC transmit) was
synthesized and placed and routed alone with `make port-ooc`, which calls
`flow/ooc.sh` with Yosys 0.69 `synth_ecp5 -nowidelut` and nextpnr-ecp5 0.11
`--out-of-context --placer static` on the LFE5U-85F-8, CABGA381. The script
gives all three clocks one target, 166 MHz. That is a third above the 125 MHz
receive and transmit clocks, and well above the fabric's own target of
125 MHz (93.75 MHz and a third). The design figures in section 3 are from
commit ccf1a9a, seeds 1 to 4.

## 2 Cause and fix

The first run reached 135 MHz on the receive clock and 105 MHz on the
transmit and fabric clocks. Both FIFO read sides decoded the SECDED word
straight from the block RAM output, and the DP16KD has a clock-to-output
time of 4.26 ns because Yosys maps it without its output register:

    clk-to-q  4.26  4.26 Source u_rxfifo.u_ram.mem.0.0.DOB3
    ...
    setup     0.00  9.98 Source rxf_data_..._TRELLIS_FF_Q.DI

The receive clock path ran from the MAC's triplicated state through the word
multiplexer and the encoder into the RAM data input.

The fixes, in the order they were made, were these:

- The write side takes a word into a register and writes it one cycle later,
  in the cycle in which its pointer is published, so the encoder sits behind
  a register. The read side registers the RAM output before the decoder, and
  the transmit FIFO also registers the decoder output (`SPLIT`).
- Synchronizers became one `psw_sync` per copy, without voters between their
  stages. A voter behind the state register of each copy still masks an
  upset in one copy's synchronizer.
- The full flag and the read side's filled flag are registered. Each copy
  compares its binary pointer with the other pointer and the one below it,
  both kept in registers two cycles behind its synchronizer.
- The receive MAC decides the end word in the cycle after the last byte,
  with the CRC compare registered, and keeps "longer than 1,518 bytes" as a
  flag.
- The transmit MAC keeps two words ahead of its bytes, so the FIFO pop comes
  from registered state. The output slots of the FIFO form a ring, so a pop
  moves an index and no data.

## 3 Results

The next table gives the first run, the final design on four seeds and the
area cut of the port area run record (commit da32e88, with 16 TRELLIS_DPR16X4)
on three seeds.

| Run            | LUT4  | CCU2C | FF    | DP16KD | rx_clk MHz | clk_tx MHz | clk_fab MHz |
|----------------|-------|-------|-------|--------|------------|------------|-------------|
| first, seed 1  | 3,135 | 146   | 1,395 | 2      | 134.9      | 105.4      | 105.1       |
| final, seed 1  | 2,810 | 201   | 1,988 | 2      | 148.8      | 144.9      | 158.9       |
| final, seed 2  | 2,810 | 201   | 1,988 | 2      | 151.4      | 154.0      | 167.1       |
| final, seed 3  | 2,810 | 201   | 1,988 | 2      | 155.6      | 139.6      | 165.2       |
| final, seed 4  | 2,810 | 201   | 1,988 | 2      | 157.3      | 151.2      | 157.0       |
| cut, seed 1    | 2,285 | 116   | 1,534 | 2      | 155.3      | 146.0      | 143.6       |
| cut, seed 2    | 2,285 | 116   | 1,534 | 2      | 150.7      | 146.8      | 148.2       |
| cut, seed 3    | 2,285 | 116   | 1,534 | 2      | 143.1      | 144.1      | 158.0       |

Before the area cut, the fabric clock had its third in hand on every seed
(at least 157 MHz against 125 MHz), and after it the margin is at least
143 MHz. The receive and transmit clocks meet 125 MHz on every seed
with 12 % to 26 % to spare, and miss 166 MHz on every seed, before and after
the area cut. The netlist check
(`flow/check_tmr.py`) passed on the final netlist with 20 triplicated groups
and 185 protected bits.

## 4 Remaining paths and limits

The remaining critical paths are seven to nine LUT levels, of which about
60 % of the delay is routing. Each starts at a voter of one triplicated
register and ends at another copy's flop, for example on seed 1:

    clk-to-q  0.40  0.40 Source u_txfifo.u_rstate.u_copy2.own_TRELLIS_FF_Q_5.Q
    logic     0.18  1.72 Source u_txfifo.u_rstate.u_copy0.q_LUT4_Z_4.F
    ...
    setup     0.00  6.90 Source u_mac_tx.u_ctl.u_copy0.own_TRELLIS_FF_Q_9.DI

Every cycle pays a voter at its start, and the routing between the three
copies, so 166 MHz would need a further pipeline stage in the FIFO
hand-over (FIFO run and valid into the MAC state) and in the receive MAC's
word write. The spread between seeds is up to 15 MHz on one clock. The
placement was not constrained to TMR regions, which in the full design pull
the copies apart and will lengthen these paths.

The cross-clock paths (voted Gray pointers and flags into the first
synchronizer flop, and the transmit report word) routed in at most 2.0 ns on
every seed. They are asynchronous and were not constrained here. Hold was
not reported by this flow.

The port uses 2,810 LUTs in this run. That is above the 2,300 per port that
the customer's table allows (18,400 for eight). Most of the excess is the
triplicated pointers, flags and state of the two FIFOs and their voters.

After the area cut, the critical path of the receive clock runs from the
voted write pointer through its increment and Gray code into the full
compare, and the one of the transmit clock from the MAC's voted state
through its FIFO request into the FIFO's slot count (seed 1):

    clk-to-q  0.40  0.40 Source u_rxfifo.u_wptr.u_copy0.own_TRELLIS_FF_Q_2.Q
    ...
    setup     0.00  6.44 Source u_rxfifo.u_wstate.u_copy1.own_TRELLIS_FF_Q_1.DI

    clk-to-q  0.40  0.40 Source u_mac_tx.u_ctl.u_copy1.own_TRELLIS_FF_Q_12.Q
    ...
    setup     0.00  6.85 Source u_txfifo.u_rstate.u_copy2.own_TRELLIS_FF_Q_10.DI

The pipeline stage at the FIFO hand-over was not added, so the 166 MHz
margin of the receive and transmit clocks is still open.

## 5 Closing 166 MHz

### 5.1 Runs

`make port-ooc` and `make port-ooc PORT_OOC_SEED=2` were run side by side on
each step below, with the same flow and tools as in section 1 (Yosys 0.69,
nextpnr-ecp5 0.11.1, `--placer static`, 166 MHz on all three clocks). Seeds 3
and 4 were run on the final commit only. The start was commit a4af574, where
the receive and transmit MAC state had just become a shared next state.

### 5.2 Cause

At a4af574 every clock missed on both seeds. On seed 1 the three worst paths
all ran from a voted binary pointer through its increment (a CCU2C chain)
and its Gray code into the full or filled compare:

    clk-to-q  0.40  0.40 Source u_rxfifo.u_wptr.u_copy2.own_TRELLIS_FF_Q_3.Q
    logic     0.35  2.70 Source u_rxfifo.g_wcopy[0].wgray_now_CCU2C_S1$CCU2_COMB1.FCO
    ...
    setup     0.00  6.31 Source u_rxfifo.u_wstate.u_copy0.own_TRELLIS_FF_Q_3.DI

Seed 2 showed the FIFO hand-over instead: the receive MAC's voted state
through its word-write decision into the FIFO write pointer (6.07 ns), and
the transmit FIFO's voted slot index through the slot read into the
transmit MAC's skip state (6.41 ns).

Removing single paths moved the miss to the next path at about the same
length, and the figures of an unchanged clock swung by up to 9 MHz between
runs. The reason is in the LUT mapping. ABC maps the whole port to the
delay of its deepest cone and then recovers area on every other cone up to
that delay, so nearly every cone came out at six LUTs behind a voter. ABC
reported the mapped delay of `psw_port` as 2,952 at a4af574. Mapping each
unit alone showed the overflow-word count of the receive MAC at that full
depth, and the first fix below added a deeper cone still (3,158), a carry
chain behind the Gray conversion. The voters sit in kept `psw_tmr_copy`
instances and are invisible to the mapper, so each cone also pays a voter
and two long nets.

### 5.3 Fix

The changes, in commit order, were these:

- 81d5a1a: each copy keeps the synchronized pointer in binary with the
  value one below it, one cycle behind the synchronizer. The full and
  filled flags are two equality compares with the voted pointer. The Gray
  pointers, their plain registers and the synchronizers are unchanged.
- ea7c6db: the SECDED coder and decoder of the FIFO keep their own
  hierarchy, so the decoder maps to five LUTs instead of six.
- 0f805e6: the receive MAC sets its word-write condition a cycle ahead
  (`armed`). The transmit MAC flags the last preamble and gap counts a
  cycle ahead (`count_last`), clears its count and frame fields without
  waiting for the FIFO flags, and tests the end flag of a skipped frame in
  its word buffer instead of at the FIFO output.
- 875b2eb: the values one below are formed as logic, because as a
  subtraction they became the deepest cone of the port (mapped delay 3,158).
- a3a96e6: the overflow-word count keeps "above zero" and "at 15" as state
  bits and steps from registered values. The frame report of the transmit
  MAC loads length and abort from the registered state in the cycle after
  the end. The mapped delay fell to 2,845.

The old skip left up to two words of a cut frame in the word buffer, and
they went out as a runt of 4 to 6 bytes ahead of the next frame, with an
FCS error counted. The new skip empties the buffer. The smoke bench now
sends a 1,701-byte frame, which is cut, and checks the two frames after it,
and it checks `armed`, `count_last` and both overflow flags against the
state they stand for. Each check was seen to fail on a broken copy of the
RTL (the old transmit MAC for the runaway frame). The overflow count was
also compared with the adder form over all 1,024 combinations of count and
inputs.

### 5.4 Results

The next table gives the start, the first commit that met seed 1 and the
final commit. The cell count is LUT4 + 2 x CCU2C + 4 x TRELLIS_DPR16X4, as
in the port area run record.

| Commit  | Seed | LUT4  | CCU2C | FF    | Cells | rx_clk MHz | clk_fab MHz | clk_tx MHz |
|---------|------|-------|-------|-------|-------|------------|-------------|------------|
| a4af574 | 1    | 2,000 | 88    | 1,570 | 2,240 | 158.5      | 159.7       | 162.2      |
| a4af574 | 2    | 2,000 | 88    | 1,570 | 2,240 | 164.8      | 153.1       | 156.1      |
| 0f805e6 | 1    | 2,014 | 148   | 1,696 | 2,374 | 177.8      | 173.3       | 166.8      |
| 0f805e6 | 2    | 2,014 | 148   | 1,696 | 2,374 | 163.4      | 168.1       | 168.7      |
| a3a96e6 | 1    | 2,129 | 87    | 1,702 | 2,367 | 188.2      | 182.1       | 177.7      |
| a3a96e6 | 2    | 2,129 | 87    | 1,702 | 2,367 | 188.2      | 175.1       | 180.9      |
| a3a96e6 | 3    | 2,129 | 87    | 1,702 | 2,367 | 178.9      | 187.2       | 175.7      |
| a3a96e6 | 4    | 2,129 | 87    | 1,702 | 2,367 | 176.0      | 179.0       | 167.6      |

At a3a96e6 all three clocks meet 166 MHz on all four seeds. The lowest clock
has 5 % to spare on seeds 1 to 3 and 1 % on seed 4 (clk_tx, the transmit
MAC's word buffer flag through the FIFO pop, 5.97 ns). On seed 1 the worst
paths are five LUTs or fewer behind a voter or the raw RAM register:

    rx_clk   setup  0.00  5.31 Source u_mac_rx.u_ctl.u_copy0.own_TRELLIS_FF_Q_12.M
    clk_tx   setup  0.00  5.63 Source u_txfifo.u_rstate.u_copy0.own_TRELLIS_FF_Q_17.DI
    clk_fab  setup  0.00  5.49 Source u_rxfifo.slot.0.1$DPRAM_COMB1.WD

The port grew by 127 cells (6 %) and 132 flops. The flops are the binary
marks below the synchronizers (120) and four protected bits per copy
(`armed`, `count_last` and the two overflow flags). The netlist check passed
with 159 protected bits in 9 groups, 4 more per copy than at a4af574. The
cross-clock paths routed in at most 2.56 ns on every seed.

At a3a96e6 `make port-lint`, `make port-smoke` and `make lint` passed,
`make tb-short TB_JOBS=3` passed 24 of 24, `make fault-short` passed 7 with
the listed miss `ram_double_desc` (1,077 register flips and 84 reset flop
flips, all masked), and `make fault-plant` detected all three plants.

### 5.5 Not run and limits

Hold was not reported by this flow. The margin depends on the mapped depth
of the whole port, so a new deep cone in either MAC or FIFO will bring the
miss back. In a trial run, renaming one net moved seed 2 by 1 MHz. The
placement in the regions of the full device was not tried.

The binary marks (`limit`, `limit_below`, `written`, `written_below`) are
plain per-copy registers like the Gray registers, but their names carry no
`u_copy<k>`, so the floorplan does not place them in their copy's region.
The Gray marks that they replace had the same limitation. The area above the
port's estimate (section 3 of the port area run record) was not addressed.

## 6 After the shared next state in the FIFOs

With the port cut to 1,525 cells, `make port-ooc` missed 166 MHz on seeds 1
to 4 at commit 656be3e (lowest clock 154.34 MHz, seed 4, clk_tx), and on
seeds 2 and 3 at commit d86cefd (161.13 and 162.76 MHz, clk_fab). The
figures per clock and the worst paths are in section 6 of the port area run
record.

## 7 Look-ahead in the FIFOs and MACs, registered txf_ready

### 7.1 Runs

`make port-ooc` was run on seeds 1 to 4, three at a time, with the flow of
section 1 (Yosys 0.69, nextpnr-ecp5 0.11.1, `--placer static`, 166 MHz on all
three clocks). The start is the port RTL of 656be3e, run again on 92d996a with
the same figures as section 6 of the port area run record. Every commit of the
table below was run on every seed, each from a copy of the tree identical to
the commit in its RTL.

### 7.2 Cause

At the start the worst paths of every seed were six or seven LUTs behind a
voter, about three quarters routing (seed 4, clk_tx, 154.34 MHz):

    clk-to-q  0.40  0.40 u_mac_tx.u_ctl.u_copy0.own_TRELLIS_FF_Q_16.Q
    logic     0.18  3.56 u_mac_tx.g_copy[0].want_LUT4_Z.F
    routing   0.57  4.13 tq_pop (70,55) -> (69,53)
    logic     0.18  5.55 u_txfifo.valid_d_LUT4_Z.F
    setup     0.00  6.48 u_txfifo.u_rstate.u_copy1.own_TRELLIS_FF_Q_36.M

The transmit MAC's fetch request took three LUTs from the voted length, and
the FIFO then formed its slot count, its "above zero" flag and its valid flag
in series behind the pop. On the fabric side of the receive FIFO the count
and flag chain was the same, and the receive clock ran from the FIFO's run
flag through the MAC's write decision into the step of the write pointer.
Behind all of these sits ABC's habit, given in section 5.2: every cone is
relaxed to the depth of the deepest one. Mapping the units alone put the
deepest cones in the receive MAC, its overflow count (six LUTs behind the
voter and the FIFO's ready) and its SFD compare feeding the state, the length
and the long flag.

### 7.3 Fix

- The FIFO read side keeps its slot count as a four-bit thermometer, and a
  second thermometer (`taken`) counts the words in the slots and in flight.
  A landing or a pop shifts a thermometer by one, so every next bit is a
  select of two neighbours, and the read decision needs only the top bit of
  `taken`. The next level and valid flag are formed for both values of the
  pop, which only selects.
- The write side compares the write pointer and the one above it with the
  full mark into two flags, so each is one compare deep, and the pointer
  steps are kept nets, so the write and read decisions enter their pointers
  in the last select. The read side's filled flag is compared for both
  values of the read into two flags, and the first flight bit, which is the
  read one cycle later, selects.
- `txf_ready` leaves from a flop, loaded with the FIFO's next ready
  (`w_ready_next`) or, while the rest of a frame is skipped after a transmit
  reset, its next run flag. The next ready does not wait for the restart
  clear, which is made only while the side is closed. A write also needs the
  FIFO's voted ready, so an upset of the flop loses at most one offered word.
- The transmit MAC keeps the cut at 1,536 bytes as a state bit, set from the
  present length, so its fetch request is two LUTs from the voter.
- The receive MAC registers its SFD, preamble and reserved-address byte
  compares with the byte, tests a runt on the upper length bits instead of a
  carry-chain compare, and forms its overflow count from two state terms
  (grow and drain) and the late ready.

No cycle was added on the path of a frame. The mapped delay that ABC reported
for the port fell from 2,845 at 656be3e to 2,612 at ae3645b. The kept pointer
steps cost 38 LUT4 and gave 3.4 MHz on the lowest seed against a run without
them.

The new overflow count was compared with the old one in a short script over
all 16 counts, with their two flags, and every value of the five inputs (512
cases, no difference). The smoke bench now checks both thermometers of each
FIFO against the slot count and the reads in flight, the valid flag, the
filled flag against the mark of the cycle before, the cut flag against the
length, and `txf_ready` against the FIFO state that it was loaded for. It
also writes three 1,518-byte frames back to back, so the transmit FIFO fills.
Each check was seen to fail on a broken copy of the RTL: the level or `taken`
not shifted on a pop (slot count out of step), the filled flag without its
read select, a ready that ignores the full flags (txf_ready out of step) and a
missing `full_up` flag (frame length wrong).

### 7.4 Results

The next table gives the lowest clock of each seed. The cells are LUT4 +
2 x CCU2C + 4 x TRELLIS_DPR16X4 from the run's own synthesis.

| Commit  | LUT4  | CCU2C | FF    | Cells | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Result |
|---------|-------|-------|-------|-------|--------|--------|--------|--------|--------|
| 656be3e | 1,399 | 28    | 1,758 | 1,519 | 161.92 | 162.36 | 159.21 | 154.34 | missed |
| 878d405 | 1,408 | 28    | 1,793 | 1,528 | 171.88 | 167.73 | 160.62 | 164.45 | missed |
| d62adca | 1,429 | 28    | 1,799 | 1,549 | 171.29 | 182.28 | 180.86 | 176.62 | met    |
| 62057de | 1,432 | 26    | 1,799 | 1,548 | 173.13 | 176.46 | 176.18 | 169.35 | met    |
| ae3645b | 1,439 | 26    | 1,805 | 1,555 | 169.41 | 177.27 | 173.52 | 172.92 | met    |

At ae3645b every clock meets 166 MHz on every seed, the lowest with 2.1 % to
spare:

| Seed | rx_clk MHz | clk_fab MHz | clk_tx MHz |
|------|------------|-------------|------------|
| 1    | 184.60     | 169.41      | 188.57     |
| 2    | 178.48     | 179.15      | 177.27     |
| 3    | 186.57     | 180.64      | 173.52     |
| 4    | 184.98     | 172.92      | 188.79     |

Kept nets for the pop's two candidates of the level, `taken` and valid flag
were also tried on top of ae3645b and not kept: 20 more LUT4, and clk_tx fell
to 164.10 and 163.48 MHz on seeds 1 and 2.

No seed reported a hold violation at 62057de or ae3645b. nextpnr prints its
hold line only when there are violations, and each log holds the critical
path reports after routing, the test that `flow/check_timing.py` applies. The
worst path of ae3645b, seed 1, runs from the receive frame's voted cut flag
through the pop into the next level and valid flag of the receive FIFO:

    clk-to-q  0.40  0.40 Source u_fab_state.u_copy0.own_TRELLIS_FF_Q_6.Q
    logic     0.18  2.39 Source rxf_pop_LUT4_A.F
    logic     0.18  4.42 Source u_rxfifo.level_d_LUT4_Z.F
    logic     0.18  5.33 Source u_rxfifo.valid_d_LUT4_Z.F
    setup     0.00  5.90 Source u_rxfifo.u_rstate.u_copy1.own_TRELLIS_FF_Q_35.M

The decoder path into the output slots of the receive FIFO is unchanged and
was the worst fabric path of one run between 878d405 and d62adca (seed 3,
6.04 ns).

`make area UNIT=psw_port` gives 1,555 cells at ae3645b (1,439 LUT4, 26
CCU2C, 16 TRELLIS_DPR16X4, 1,805 flops), 30 more than the 1,525 of 656be3e
(1,550 at 62057de). The netlist check (`flow/check_tmr.py` on the
out-of-context netlist) passed with 270 protected bits in 13 groups, 13 more
than at 656be3e: two full flags per FIFO write side, the four bits of
`taken` and a second filled flag per FIFO read side, and the cut flag of the
transmit MAC.

### 7.5 Tests

At 62057de and again at ae3645b, `make port-lint`, `make port-smoke` and
`make lint` passed, `make tb-short TB_JOBS=2` passed 24 of 24, and `make
fault-short FAULT_JOBS=2` passed 7 runs with the listed miss
`ram_double_desc`, 1,365 register flips and 84 reset flop flips all masked.
At ae3645b `make fault-plant FAULT_JOBS=2` detected all three plants. The
planted-fault table (`make faults`) was not run.

### 7.6 Port alone in its copies' columns

To see the effect of the copy regions without the whole image, the
out-of-context netlists of three commits were placed and routed by hand
with the steps of `make pnr`: `flow/direct_inputs.py` on the netlist, a
placement without regions, then the placement with the copies in their
columns from that prior placement, and routing, `--out-of-context` at 166
MHz. The floorplan was a copy of `flow/floorplan.py` without its placement of
the egress ring block RAMs, which the port does not have. This is not a
committed flow and was run once per seed. The next table gives its figures.

| Commit  | Seed | rx_clk MHz | clk_fab MHz | clk_tx MHz |
|---------|------|------------|-------------|------------|
| 656be3e | 1    | 153.54     | 152.60      | 151.03     |
| 656be3e | 2    | 152.02     | 152.07      | 157.26     |
| 62057de | 1    | 172.98     | 152.07      | 167.03     |
| 62057de | 2    | 177.81     | 152.28      | 153.92     |
| ae3645b | 1    | 168.12     | 166.97      | 159.26     |
| ae3645b | 2    | 166.14     | 164.04      | 156.37     |

At 62057de the fabric clock was limited by the filled flag's compare behind
the read, which ae3645b removed. In the columns the lowest clock rose from
151.0 to 159.3 MHz on seed 1 and from 152.0 to 156.4 MHz on seed 2, and
166 MHz is still missed. The worst paths at ae3645b are the transmit MAC's
fetch request into the transmit FIFO's `taken` count (seed 1, 6.28 ns) and
the Gray-to-binary conversion of the synchronized write pointer into the
read mark (seed 2, 6.39 ns), each five LUTs or fewer behind a voter and
mapped one or two levels deeper than its logic needs.

### 7.7 Whole image at 62057de

`make pnr` (committed flow, seed 1, copies in their regions) was run once on
commit 62057de, whose ingress and egress are those of be8406e. The region
check passed (26,069 copy cells in 3 disjoint regions) and nextpnr reported
no hold violation. The next table compares the clocks of the port with the
be8406e run of the pnr_full_3 run record.

| Clock                  | Target MHz | be8406e MHz      | 62057de MHz       |
|------------------------|------------|------------------|-------------------|
| rgmii_rxc, lowest port | 125        | 114.05 (port 3)  | 130.94 (port 3)   |
| clk_tx                 | 125        | 87.77            | 93.01             |
| clk_fab                | 93.75      | 67.97            | 62.99             |

Every receive clock now meets 125 MHz (130.94 to 159.62 MHz). clk_tx is
still missed. Its worst path no longer crosses into the transmit FIFO but
stays in the transmit MAC of port 2, from its voted state through the buffer
flags into the length step, 1.48 ns logic and 9.28 ns routing (10.75 ns).
The worst clk_fab path is the round trip that the boundary rule of the unit
interface removes: receive FIFO head and slot read, the ingress fill's pop
decision 30 columns away, and back into the FIFO's level (15.88 ns), with
the ingress of be8406e, which does not register `rxf_pop` yet.

### 7.8 Not run and limits

Hold is nextpnr's own analysis. The runs of section 7.6 place the port alone,
without the rest of the image around it, and the whole image was routed on
one seed at 62057de, not at ae3645b. The decoder of the receive FIFO is
five LUTs behind the raw register and has the least margin left that does
not pass a voter. The port grew by 30 cells and 47 flops, which adds to the
excess over the port's area estimate. The upset of the `txf_ready` flop is
not part of the fault campaign.

## 8 Fetch a cycle ahead and next state in kept modules

### 8.1 Runs

`make port-ooc` was run on seeds 1 to 4, at most three at a time, with the flow
of section 1 (Yosys 0.69, nextpnr-ecp5 0.11.1, `--placer static`, 166 MHz on
all three clocks), each commit from a copy of the tree at that commit. The
start is commit 595418b, whose port RTL is that of 96a91b1, with the spare
word of `txf_ready`.

LUT levels per endpoint were also counted on the mapped netlists, once for
the port alone and once for the whole image with the synthesis command of
`flow/synth.tcl`, the kept modules flattened only after mapping. The counting
script is not committed, so these counts are an indication and not a check.

### 8.2 Cause

On the full device (d8e139e, seeds 1 to 3, runs/pnr_full_4.md) clk_tx reached
101.28 to 109.58 MHz. Its worst paths ran from the transmit MAC's control
into the transmit FIFO's read state, 9 or 10 LUT levels, for example seed 1:

    start    0.00   0.40  (22,11)  u_mac_tx.u_ctl.u_copy2.own_TRELLIS_FF_Q_22.Q
    comb     0.90   0.18  (18,12)  u_mac_tx.u_ctl.u_copy0.q_LUT4_Z_23.C->F
    ...
    comb     0.64   0.18  (19,9)   u_mac_tx.g_copy[0].want_LUT4_Z.C->F
    comb     1.16   0.18  (25,16)  u_txfifo.head_d_LUT4_Z_D_LUT4_Z.D->F
    ...
    comb     0.47   0.18  (25,17)  u_txfifo.valid_d_LUT4_Z.D->F
    end      1.14   0.00  (26,27)  u_txfifo.u_rstate.u_copy1.own_TRELLIS_FF_Q_36.M

There were two causes. The MAC's fetch request was formed from its voted
state in the same cycle, and the FIFO formed its level, head, `taken` and
valid flag behind it, so one path ran from a copy's flop through the vote in
copy 0, the MAC's decision and the FIFO's next state to the three copies'
flops. The second cause is the mapper's relaxation of section 5.2, which in
the image works on the whole netlist at once. ABC reported a mapped delay of
6,136 for the image at 595418b against 2,914 for the port alone, and the
port's clk_tx cones reached 10 LUT levels in the image against 7 alone.

At 595418b the port alone also missed 166 MHz on every seed (158.76 to
163.61 MHz, clk_tx on seeds 1, 2 and 4). Its clk_tx worst path was 7 LUT
levels on every seed, from the MAC's voted control into the MAC control or the
FIFO's read state.

### 8.3 Fix

The changes, in commit order, were these:

- 2ec3d61: the pop is a bit of the MAC control (`fetch`, bit 28), set a cycle
  ahead from the registered state. It is set while the frame goes on, the
  FIFO runs, the next slot of the word buffer is free, no end word is held
  and the length is not at the cut. In skip it is set in every cycle that
  stays in skip. It is never set in the cycle after a word was taken, because
  that word's end flag is only known once it is in the buffer. A fetch can
  therefore follow every other cycle, against one word in three cycles that
  the bytes use, and skip still drops one word every two cycles. The FIFO's
  pop is the vote of the bit.
- 8a54637: the next state of the transmit control is a kept module
  (`psw_mac_tx_step`).
- b90930b: the next state of the FIFO's read side is a kept module
  (`psw_afifo_read`). Live and pop are formed outside it, so a hold that is
  tied low costs no LUT. The pointer functions moved to `psw_afifo_func.vh`.
- 20a10cd: the next state of the write side is a kept module
  (`psw_afifo_write`), with ready and write formed outside.
- 0fc117b: the next state of the receive control is a kept module
  (`psw_mac_rx_step`).
- 13e81ce: the Gray-to-binary conversion of both marks is a kept module
  (`psw_afifo_bin`). At b90930b, seed 3 missed at 162.31 MHz on this
  conversion, which ABC had mapped as a chain of XORs with every bit behind
  the one above it (7 LUTs).

Each kept module is mapped to its own least depth, as the SECDED coder of
section 5.3 already was. The modules hold no flops, so the copies and voters
stay in the `psw_tmr_copy` instances of the top, and the netlist check and
the floorplan see the same groups. No cycle was added on the path of a frame.
Over the whole smoke bench the transmit pins (31,501 transmit cycles) and the
4,095 receive words taken by the fabric side were identical to 595418b at
13e81ce. Only the fabric cycles in which the transmit FIFO took a word moved
while the FIFO was full, because a word now leaves the FIFO a cycle later.

The receive side has the same pattern. The receive FIFO's write state is
voted in copy 0 and its ready (one LUT) enters the receive MAC's overflow
count and word write, which already select on ready last. On seed 2 of
d8e139e this path missed rgmii_rxc[1] at 7 LUT levels, with a 2.01 ns hop from
copy 2's flop to the vote in copy 0. Its fix is the kept write side and
receive control above. A registered ready (a `room` flag, open below both
full compares) was tried on top of 2ec3d61 and not kept: it joined both
compares and run in one cone, and the port's mapped delay rose from 2,711 to
2,815 with 7 LUT levels on three clocks. Writing the transmit delay line's
abort flag from the registered state was tried as well and not kept (mapped
delay 2,949).

### 8.4 Results

The next table gives the lowest clock of each seed. The cells are LUT4 +
2 x CCU2C + 4 x TRELLIS_DPR16X4 (16 on every run) from the run's own
synthesis.

| Commit  | LUT4  | CCU2C | FF    | Cells | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Result |
|---------|-------|-------|-------|-------|--------|--------|--------|--------|--------|
| 595418b | 1,455 | 26    | 1,805 | 1,571 | 158.76 | 163.61 | 159.92 | 160.93 | missed |
| 2ec3d61 | 1,457 | 26    | 1,808 | 1,573 | 169.64 | 172.03 | 178.28 | 179.73 | met    |
| 8a54637 | 1,478 | 26    | 1,809 | 1,594 | 175.28 | 178.89 | --     | --     | 2 seeds |
| b90930b | 1,480 | 26    | 1,809 | 1,596 | 180.44 | 170.79 | 162.31 | 173.25 | missed |
| 13e81ce | 1,518 | 26    | 1,809 | 1,634 | 174.89 | 170.42 | 175.16 | 168.66 | met    |

At 13e81ce every clock meets 166 MHz on every seed, the lowest with 1.6 % to
spare (seed 4, clk_fab):

| Seed | rx_clk MHz | clk_fab MHz | clk_tx MHz |
|------|------------|-------------|------------|
| 1    | 208.64     | 174.89      | 187.23     |
| 2    | 196.31     | 170.42      | 194.17     |
| 3    | 193.54     | 175.16      | 179.60     |
| 4    | 185.77     | 168.66      | 193.24     |

No seed reported a hold violation at 595418b or at any commit of the table.
The clk_tx worst path of each seed is given in the next table, with its LUT
levels, before and after.

| Seed | 595418b                                        | 13e81ce                                                     |
|------|------------------------------------------------|-------------------------------------------------------------|
| 1    | 6.30 ns, 7 LUTs, MAC control into MAC control   | 5.34 ns, 4 LUTs and the carry chain of the start compare, FIFO fill into the MAC's delay line to the pins |
| 2    | 6.11 ns, 7 LUTs, MAC control into FIFO read state | 5.15 ns, 6 LUTs, MAC control into the delay line           |
| 3    | 6.21 ns, 7 LUTs, MAC control into MAC control   | 5.57 ns, 4 LUTs and the carry chain, FIFO fill into the delay line |
| 4    | 6.21 ns, 7 LUTs, MAC control into MAC control   | 5.18 ns, no LUT, block RAM output into its raw register     |

The delay line is plain flops beside the MAC, outside the copy regions, so no path of clk_tx between
triplicated registers is among the worst. In the counts of the mapped
netlist the port's deepest clk_tx endpoint between triplicated registers went
from 7 to 5 LUT levels alone. In the image mapping the deepest endpoints of
the eight ports changed as given in the next table, in LUT levels from a flop
(a voter included).

| Clock            | 595418b, any endpoint | 595418b, triplicated to triplicated | 13e81ce, any endpoint | 13e81ce, triplicated to triplicated |
|------------------|-----------------------|-------------------------------------|-----------------------|-------------------------------------|
| clk_tx           | 10                    | 10                                  | 6                     | 5                                   |
| receive clocks   | 8                     | 8                                   | 5                     | 5                                   |
| clk_fab          | 13                    | 10                                  | 7                     | 6                                   |

At 13e81ce the six-level clk_tx endpoints of the image are the delay line
and its invert flags (48 endpoints), and 240 endpoints between triplicated
registers are at five levels.

The worst fabric path of seeds 1 and 2 at 13e81ce is `txf_ready`, 7 LUTs from
the voted write pointer through the pointer step, the three compares with the
full mark and the skip select (seed 2 below). On seeds 3 and 4 it is the
receive FIFO's read state into itself, 6 LUTs.

    clk-to-q  0.40  0.40 Source u_txfifo.u_wptr.u_copy2.own_TRELLIS_FF_Q_7.Q
    logic     0.18  1.12 Source u_txfifo.u_wptr.u_copy0.q_LUT4_Z_9.F
    ...
    logic     0.18  5.02 Source u_txfifo.u_write.ready_next_LUT4_Z.F
    logic     0.18  5.75 Source tw_run_next_LUT4_C.F
    setup     0.00  5.87 Source txf_ready_TRELLIS_FF_Q.DI

The port grew by 63 LUT4 (4.3 %) and 4 flops, three of them the copies of
`fetch`. Most of the LUTs are logic that the kept modules no longer share
with the cones around them. The image grew from 47,882 to 48,382 LUT4
(1.0 %) and by 32 flops in the same synthesis runs. The netlist check (`flow/check_tmr.py` on the out-of-context
netlist of seed 1) passed with 271 protected bits in 13 groups, one more than
at 595418b (`fetch`).

The out-of-context netlists of 595418b and 13e81ce were also placed and
routed with their copies in their columns, by hand and once per seed, in the
way of section 7.6: `flow/direct_inputs.py`, a placement without regions, and
the placement with the copies bound in their columns from that one, routed
`--out-of-context` at 166 MHz. The floorplan was a copy of `flow/floorplan.py`
without its ring block RAMs. The next table gives the figures.

| Commit  | Seed | rx_clk MHz | clk_fab MHz | clk_tx MHz |
|---------|------|------------|-------------|------------|
| 595418b | 1    | 165.45     | 154.89      | 151.26     |
| 595418b | 2    | 172.98     | 150.33      | 151.54     |
| 13e81ce | 1    | 174.49     | 149.66      | 170.01     |
| 13e81ce | 2    | 174.16     | 147.69      | 174.19     |

In the columns clk_tx rose by 12 % and 15 % and now meets 166 MHz on both
seeds, where ae3645b reached 159.26 and 156.37 MHz in section 7.6. The
fabric clock is limited by the `txf_ready` path above (seed 1, 6.68 ns, 7
LUTs), which still leaves it well above the 125 MHz that a third over the
93.75 MHz fabric clock asks.

### 8.5 Tests

At every commit of the table `make port-lint` and `make port-smoke` passed,
and `make lint` passed at 47fa20d, which differs from 13e81ce in comments and
one declaration.
The smoke bench now checks both Gray-to-binary conversions (`psw_afifo_bin`,
plain and with the top bit flipped) over all 1,024 values, and it failed on a
copy with one wrong bit. At 13e81ce `make tb-short TB_JOBS=2` passed 24 of 24
and `make fault-short FAULT_JOBS=2` passed 7 runs with the listed miss
`ram_double_desc`, 1,497 register flips and 90 reset flop flips all masked.

### 8.6 Whole image, placed

`make pnr` was started on seeds 1 and 2 at 47fa20d (seed 2 with its own
build folder), with the committed flow of runs/pnr_full_4.md. The netlist
check passed with 5,468 protected bits in 262 groups, 8 more than at d8e139e
(one `fetch` per port). Both placements legalised with the copies in their
regions. nextpnr's estimates after placement are given in the next table
beside those of d8e139e.

| Run              | clk_tx MHz | clk_fab MHz | clk_sup MHz | Wirelength |
|------------------|------------|-------------|-------------|------------|
| d8e139e, seed 1  | 96.06      | 59.13       | 104.20      | 633,734    |
| d8e139e, seed 2  | 93.99      | 56.44       | 96.07       | 627,783    |
| 47fa20d, seed 1  | 89.61      | 56.65       | 82.72       | 669,401    |
| 47fa20d, seed 2  | 95.45      | 59.85       | 81.55       | 649,784    |

The estimate shows no gain. `flow/worst_paths.py` with its estimate option
on the seed-1 placement gives clk_tx paths of 4 or 5 LUT levels, where the
same list of d8e139e had 5 to 9, but with 8 to 10 ns of estimated routing:
the worst is port 3's transmit control into itself, 11.16 ns with hops up to
35 tiles and 90 tiles in all, followed by the transmit reset stages 91 to
110 tiles from the control unit, which the routed runs of d8e139e did not
show among their worst paths. Routing (router1) was stopped unfinished for
lack of time: seed 1 had 13,394 arcs left after 2,808 s and seed 2 had
26,397 after 2,522 s, against 3,181 s in all for seed 1 of d8e139e. There is
therefore no routed figure of these commits on the full device.

### 8.7 Not run and limits

The effect on clk_tx in the regions of the full device rests on the depth
counts of the image mapping and the placement above. Hold is nextpnr's own
analysis. The lowest seed has 1.6 % to spare on the fabric clock (the receive
FIFO's read state, and `txf_ready` on seeds 1 and 2), and the margin still
depends on the mapping: a deep cone added inside a kept module relaxes that
module. The radiation document's group table gives 28 bits for the transmit
MAC control, and it now has 29. The fault campaign flips `fetch` as a bit of
that group.

## 9 Registered spare mark for txf_ready

### 9.1 Runs

`make port-ooc` (seeds 1 to 4, three at a time, 166 MHz) was run at the
release merge d18e438 and at d898c57, which differ in the transmit FIFO's
write side alone. The smoke bench file changed with it, and the comment fix
that followed touches no logic.

### 9.2 Cause

At 08595b2 the ready loaded into `txf_ready` was made to stop two words
short of the FIFO's own ready, by a fourth compare of the write pointer plus
three against the full mark. That sum is formed from the upper pointer by an
adder, so the cone from the voted full mark to the flop grew by the adder
and a compare. The release run missed on seeds 2 and 4. The worst fabric path
of seed 4 ran from the mark through the adder's LUTs into the flop, five
LUTs after the adder:

    clk-to-q  0.40  0.40 Source u_txfifo.u_wmark.u_copy2.own_TRELLIS_FF_Q_8.Q
    logic     0.18  1.18 Source u_txfifo.u_wmark.u_copy0.q_LUT4_Z_4.F
    ...
    logic     0.18  5.83 Source u_txfifo.u_write.ready_next_LUT4_Z.F
    logic     0.18  6.99 Source tw_run_next_LUT4_C.F
    setup     0.00  7.10 Source txf_ready_TRELLIS_FF_Q.DI

### 9.3 Fix

The full mark less two is now a triplicated register of its own (`u_wspare`),
loaded from the same next mark as the mark itself, so the two never differ
by more than the constant. The ready compares the lower and the upper write
pointer with the mark and with the spare mark, four equality compares
between registers with no adder. While the side is open the upper pointer is
the lower plus one, so the four compares cover the same four pointer values
as before. An exhaustive comparison of the old and new expressions over all
pairs of 10-bit pointer and mark (run once, not committed) found no
difference. The subtraction now lies on the path from the synchronizers to
the new register, which has a whole cycle.

### 9.4 Results

The next table gives the release run and the new run.

| Commit  | Seed | LUT4  | CCU2C | FF    | rx_clk MHz | clk_fab MHz | clk_tx MHz | Result |
|---------|------|-------|-------|-------|------------|-------------|------------|--------|
| d18e438 | 1    | 1,543 | 36    | 1,809 | 189.29     | 166.83      | 181.39     | met    |
| d18e438 | 2    | 1,543 | 36    | 1,809 | 202.68     | 154.54      | 185.49     | missed |
| d18e438 | 3    | 1,543 | 36    | 1,809 | 185.39     | 170.30      | 181.23     | met    |
| d18e438 | 4    | 1,543 | 36    | 1,809 | 196.04     | 140.79      | 187.13     | missed |
| d898c57 | 1    | 1,561 | 36    | 1,869 | 182.68     | 174.25      | 189.25     | met    |
| d898c57 | 2    | 1,561 | 36    | 1,869 | 177.05     | 170.62      | 188.01     | met    |
| d898c57 | 3    | 1,561 | 36    | 1,869 | 185.74     | 174.28      | 189.68     | met    |
| d898c57 | 4    | 1,561 | 36    | 1,869 | 191.42     | 175.84      | 180.44     | met    |

Every clock meets 166 MHz on every seed at d898c57. The lowest is clk_fab
on seed 2 (2.8 % to spare), and `flow/check_timing.py` passed on all four
with no hold violation reported by nextpnr. `txf_ready` is no longer the
worst fabric path on any seed. On seeds 1 and 3 the worst is the new
register's own input, from the synchronizers through the voter, the
Gray-to-binary conversion and the carry chain (seed 1 below), and on
seeds 2 and 4 the receive FIFO's decoder into its output slots.

    clk-to-q  0.40  0.40 Source u_txfifo.u_copy1_rsync.sync_TRELLIS_FF_Q_4.Q
    logic     0.18  1.25 Source u_txfifo.u_rsync_vote.y_LUT4_Z_7.F
    ...
    logic     0.35  4.52 Source u_txfifo.u_write.spare_d_CCU2C_S1_3$CCU2_COMB1.FCO
    ...
    setup     0.00  5.74 Source u_txfifo.u_wspare.u_copy0.own_TRELLIS_FF_Q_9.M

The port grew by 18 LUT4 and 60 flops. Half of the flops are the receive
FIFO's copy of the new register, which is kept although the port leaves that
FIFO's `w_ready_next` open.

### 9.5 Tests

`make port-lint` and `make port-smoke` passed at d898c57. The smoke bench
now derives the spare words from the mark and the write pointer in its own
arithmetic rather than from the FIFO's nets. A copy of the FIFO with the
mark less one in the new register failed it in five cycles ("txf_ready low
while the open transmit FIFO refuses").
The netlist check (`flow/check_tmr.py` on the out-of-context netlist of
seed 1) passed with 291 protected bits in 15 groups, the two new ones
`u_txfifo.u_wspare` and `u_rxfifo.u_wspare` among them.

At d898c57 `make tb-short` passed 28 of 28, and `make fault-short` passed 10
runs with the listed miss `flops_sample` (821 flop flips masked, 2 unread,
and the same two counter errors of port 6 as at d18e438). Its enumeration gives 15 groups and 291 bits per
copy for every port, so the new groups are flipped with the others. The
single_flops line of `tb/fault/fault_full.txt` (seed 77, nine tenths load)
masked all 640 flips, and the same line restricted to the `txf_ready` flops
(`+unit=txf_ready`) masked all 320, both run alone with
`+verilator+rand+reset+0`.

### 9.6 Not run and limits

Only nextpnr's own timing and hold analysis was run, out of context. The
delay of the `txf_ready` path itself is not reported, because nextpnr gives
one path per clock. The whole image was not placed at d898c57.
