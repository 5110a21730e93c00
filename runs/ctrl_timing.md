# Control unit timing: supervisor clock, crossings, register clock multiplexer: run record

## 1 Runs

The control unit (`psw_ctrl` with `rtl/ctrl` and `rtl/common`) was placed and
routed alone with `flow/ooc.sh` (Yosys 0.69 `synth_ecp5 -nowidelut`,
nextpnr-ecp5 0.11.1 `--out-of-context --placer static --freq 166`, no
allow-fail option). The script takes one frequency, so every clock of the
unit is constrained at 166 MHz, which is clk_sup's 125 MHz constraint plus a
third. Only clk_sup is judged against it. The final figures come from
`make ctrl-ooc` (seeds 1 to 4, at most three at a time), which fails unless
every seed finishes, has a timing report after routing, reports no hold
violation and reaches 166 MHz on clk_sup. That check was seen to fail on the
logs of commit fbbd4c9 (clk_sup 156.03 MHz) and on a log with a hold
violation line added. The baseline is commit 92d996a, seed 1. The full image
was routed once more with the committed flow (section 4).

## 2 Cause

On the routed image (be8406e, seed 1, runs/pnr_full_3.md) clk_sup reached
76.03 MHz. Its worst path ran from the voter of reference A's presence
monitor through the monitor's compare, across the die into the sequencer's
shared next state and out to copy 1 of the sequencer, nine LUTs and
10.78 ns of routing. The earlier route of the same placement, without every
clock constraint, shows its two longest nets:

    routing  2.34  8.01 Net u_sup.present_a[0] (29,4) -> (83,5)
    routing  2.38 13.32 Net u_sup.d[40] (78,9) -> (110,24)
    2.38 ns logic, 10.95 ns routing

The supervisor sampled every reference and receive flag in one synchronizer
block, and every monitor and the sequencer read each other's voters
combinationally, so the placer had to stretch one logic cone between the
reference pins at the top, the receive clocks on both sides and the reset
synchronizers. Out of context the same logic reached 110.02 MHz.

Seven crossings exceeded the shorter of their two periods. The power-on
reset was one voter LUT in `psw_top`, and Yosys merged the inverter of every
active-low clear that took it into one LUT (`u_stats.u_take.rst`), so
`por_copy` reached the clears of the receive activity flags, the reset
synchronizers and a realigner flop through two LUTs placed at (82,7) and
(109,21) (8.70 to 9.05 ns into the receive clocks). The error log's fabric
and transmit snapshots went straight into the walker's 36-way select and the
counter RAM's write enable in the register domain (10.70 ns, bound 10.67 ns).

The register multiplexer's gate chain had both flops on the falling edge of
`clk_reg_a`, which is routed in the fabric. An earlier route showed 1.11 ns
of skew between the two flops and a hold violation of 0.44 ns.

## 3 Fix

Supervisor. Each reference is now sampled by two flops inside its own
monitor, and each receive flag inside its port's monitor. The reference
monitor registers its presence flag, and presence, lock and the switch
request pass one more triplicated register (`u_ref`) before the sequencer.
The tick counter registers its tick and unit flags, and each port monitor
registers them again. The sequencer's timer limits, the activity summary and
the failover count increment are registered flags, and the restart of the
timer is registered and clears the timer, toggle counts and flags a cycle
later. At 7f86f6d the worst supervisor path out of context was the vote of
the sequencer state into its hold requests, six LUTs:

    clk-to-q  0.40  0.40 Source u_sup.u_seq.u_copy2.own_TRELLIS_FF_Q_45.Q
    logic     0.18  5.64 Source u_sup.g_seq[0].tx_h_d_LUT4_Z.F
    setup     0.00  5.76 Source u_sup.u_copy0.own_TRELLIS_FF_Q_1.DI
    1.48 ns logic, 4.29 ns routing   (7f86f6d, seed 4, 173.55 MHz)

The added registers lengthen the failover by eight supervisor cycles. The
bound is now 47.7 us (49.9 us at the slowest oscillator) against 1 ms, and a
stopped receive clock isolates its port within 108 cycles (1.05 us). The
oscillator divider is unchanged. The derivation is in the clock and reset
plan, section 4.1, and the specification, section 9.3.

Resets. `psw_core` and `psw_ctrl` take the three power-on copies
(`por_n[2:0]`). Every reset synchronizer copy is a kept module whose one LUT
votes them and adds its hold request, which is the vote of the supervisor's
hold register for that copy. The activity flag modules are kept too and vote
the copies themselves. The statistics pre-counters and their take gate,
which only power-on clears, now use the fabric domain's own power-on
synchronizers (`u_por_fab`), so no flop outside the supervisor domain takes
the power-on copies directly. This changes the boundary of `psw_core`, so
`tb/top/tb_top.v` drives the three copies from its one `por_n`, and the stub
core takes them as well.

At commit 945484b the hold requests were taken from each copy's own flop,
which removed the voter from those crossings. `make fault-short` then failed
in `regs_sample` (seed 41): with only the supervisor's port monitors flipped
(`+unit=u_sup.g_port`), frames were lost on port 3, and with all control
groups on port 5:

    ERROR port 3: commit of sequence 4 is 65 bytes, next good frame sent has 1508
              (a frame was lost or reordered)

after the flips of `g_port[3].u_port.u_copy0` to `u_copy2` (the hold flops)
at 52.9 us. The tick stage (`+unit=u_time`) and the isolation flags
(`+unit=u_iso`) passed alone. One such flip cleared one reset copy of a
receive domain for a supervisor cycle and two receive cycles, longer than a
flip of a synchronizer flop does. The hold requests are voted again
(feb94e9), and `regs_sample` then masked all 1,443 flips.

Quasi-static data. The error log copies its snapshots into register-domain
registers when the walker takes the synchronized request. The register file
registers the host address and data, and the statistics engine the held
index and value, on every register clock. Each of these crossings now ends on
a flop.

Register clock multiplexer. The first flop of each gate chain samples its
enable on the rising edge and the gate follows on the falling edge, so the
path between them has half a period of margin (10 ns at 50 MHz, 4 ns at
125 MHz) against the skew of a fabric-routed clock.

## 4 Results

The control unit alone, before and after, is given in the next table
(clk_sup against 166 MHz, the other clocks for reference).

| Commit, seed | clk_sup MHz | clk_fab | clk_reg | clk_tx | qspi_sck | LUT4 | FF |
|--------------|-------------|---------|---------|--------|----------|------|----|
| 92d996a, 1 (before) | 110.02 | 101.03 | 75.02 | 190.88 | 100.54 | 4,777 | 4,177 |
| 8bcb0f4, 1 and 2 | 131.22, 150.92 | | | | | 4,846 | 4,428 |
| fbbd4c9, 1 to 3 | 156.03, 151.93, 162.97 | | | | | 4,780 | 4,431 |
| 62dcaed, 1 and 2 | 183.89, 185.84 | | | | | 4,857 | 4,434 |
| 7f86f6d, 1 | 185.43 | 105.67 | 75.45 | 202.35 | 89.93 | 4,831 | 4,498 |
| 7f86f6d, 2 | 178.00 | 105.32 | 76.61 | 205.59 | 86.82 | 4,831 | 4,498 |
| 7f86f6d, 3 | 175.22 | 104.32 | 73.27 | 198.02 | 95.27 | 4,831 | 4,498 |
| 7f86f6d, 4 | 173.55 | 108.06 | 77.39 | 195.89 | 92.15 | 4,831 | 4,498 |
| feb94e9, 1 to 4 | 162.89, 184.81, 181.06, 188.96 | | | | | | |
| 7824a81, 1 | 184.26 | 109.19 | 72.84 | 176.27 | 99.72 | 4,863 | 4,516 |
| 7824a81, 2 | 164.26 | 106.04 | 72.85 | 217.86 | 86.90 | 4,863 | 4,516 |
| 7824a81, 3 | 180.31 | 101.03 | 72.59 | 210.53 | 89.80 | 4,863 | 4,516 |
| 7824a81, 4 | 173.37 | 108.40 | 76.23 | 219.64 | 91.56 | 4,863 | 4,516 |

`make ctrl-ooc` passed at 7f86f6d. At feb94e9 the hold requests were voted
again (section 3), and the check failed on seed 1 (162.89 MHz, the state
decode into the timer restart). The state then lost its unused fourth bit
(7824a81), and the check failed on seed 2 at 164.26 MHz, 1.0 % short, with
the state decode into its own next state as the worst path:

    clk-to-q  0.40  0.40 Source u_sup.u_seq.u_copy2.own_TRELLIS_FF_Q_39.Q
    logic     0.18  1.19 Source u_sup.u_seq.u_copy0.q_LUT4_Z_39.F
    logic     0.18  5.55 Source u_sup.g_seq[0].state_d_LUT4_Z_1.F
    setup     0.00  6.09 Source u_sup.u_seq.u_copy0.own_TRELLIS_FF_Q_42.M
    1.65 ns logic, 4.43 ns routing

This stays listed as T9 in the known issues. The fabric clock figures of the
unit alone (about 101 to 109 MHz) come from the statistics scanner's 128-way
select of the pre-counters, nine LUT levels, which was not changed.

No seed reported a hold violation. The crossings of the unit alone are given
in the next table (routed max delay, ns).

| Crossing | 92d996a, seed 1 | 7824a81, seeds 1 to 4 |
|----------|-----------------|-----------------------|
| clk_fab -> clk_reg | 9.35 | 1.73 to 1.97 |
| clk_tx -> clk_reg | 7.80 | 1.36 to 1.99 |
| qspi_sck -> clk_reg | 10.49 | 1.55 to 1.97 |
| clk_sup -> clk_fab | 3.72 | 2.68 to 3.23 |
| clk_sup -> clk_reg | 4.50 | 3.14 to 3.64 |
| clk_sup -> clk_tx | 3.27 | 2.76 to 3.41 |
| clk_sup -> clk_rx[0] to [7] | 4.12 to 4.54 | 2.38 to 3.43 |

Every crossing of the unit now leaves a flop or a voter and ends on a
synchronizer flop, a quasi-static capture register or a reset synchronizer's
LUT and clear, for example:

    clk-to-q  0.40  0.40 Source u_sup.u_copy0.own_TRELLIS_FF_Q_2.Q
    routing   0.60  1.00 Net fab_hold[0]
    logic     0.18  1.18 Source u_rst.u_fab.u_copy0.clear_LUT4_Z.F
    setup     0.29  2.43 Source u_rst.u_fab.u_copy0.rst_n_TRELLIS_FF_Q.LSR

(7f86f6d, seed 1, before the hold requests were voted again, which adds the
voter LUT to this path.)

The full image at commit 945484b was synthesized, placed and routed on seed 1
with `make pnr` (the committed two-step flow with the copies in their
regions, router1, every clock constrained). This commit still took the hold
requests from each copy's own flop and had the four-bit state. The routed
figures are given in the next table.

| Item | be8406e, seed 1 (runs/pnr_full_3.md) | 945484b, seed 1 |
|------|------|------|
| clk_sup (125 MHz) | 76.03 MHz | 118.02 MHz, missed |
| clk_fab (93.75 MHz) | 67.97 MHz | 72.14 MHz, missed |
| clk_tx (125 MHz) | 87.77 MHz | 80.13 MHz, missed |
| clk_reg (50 MHz) | met | 69.33 MHz |
| rgmii_rxc missed | [2], [3], [5] | [2] 114.42, [3] 118.01 MHz |
| hold violations | 0 | 0 |
| crossings over their bound | 7 | 0 of 60 bounded |
| clk_sup -> rgmii_rxc[0] to [7] | 8.70 to 9.05 ns (bound 8) | 2.78 to 5.52 ns |
| clk_sup -> clk_fab | 8.32 ns (bound 8) | 4.34 ns |
| clk_fab -> clk_reg | 10.70 ns (bound 10.67) | 2.06 ns |
| clk_tx -> clk_reg | 8.44 ns (bound 8) | 2.63 ns |
| qspi_sck -> clk_reg | 8.49 ns (bound 20) | 3.92 ns |
| region check | passed, 25,717 copy cells | passed, 25,922 copy cells |

`flow/check_timing.py` failed on five clocks and nothing else:

    clock $glbnet$clk_sup at 118.02 MHz, target 125.00 MHz
    clock clk_fab at 72.14 MHz, target 93.76 MHz
    clock clk_tx at 80.13 MHz, target 125.00 MHz
    check_timing: FAIL: 5 timing problems

The supervisor's worst path is now inside one port monitor. Copy 0 of port
5's monitor state was placed by the floorplan at (84,27), while its next-state
logic sits at (102,2) near the port, and the two nets between them take
5.14 ns of the 8.47 ns:

    routing  2.71  3.11 Net g_port[5].u_port.u_state.own0[5] (84,27) -> (102,2)
    routing  2.43  8.47 Net g_port[5].u_port.d[4] (103,4) -> (84,27)
    1.29 ns logic, 7.18 ns routing

The logic of the path is four LUTs. The floorplan fixes every copy cell at
the nearest legal place in its region to its spot in the placement without
regions, and the placer cannot move it afterwards (known issues, section 4),
so this is a placement matter rather than a logic depth. The transmit and
fabric clocks were not part of this work. Their worst paths are in the port
unit (the receive FIFO state of port 3 and the transmit MAC of port 0), and
their figures moved with the new placement.

At 7824a81, `ctrl-lint`, `ctrl-smoke`, `ctrl-plant` (five plants caught),
`ctrl-sync-check`, `lint-rtl`, `tb-short` (24 of 24) and `fault-short` (7 of
7, with the descriptor RAMs' listed miss; `regs_sample` masked 1,443 of
1,443 flips) passed.

## 5 Not run or not checked

- The full image was routed only once, at 945484b (seed 1), before the hold
  requests were voted again and before the state lost its fourth bit. The
  final commit was not routed on the full device, and no other seed was.
- `make ctrl-ooc` constrains every clock of the unit at 166 MHz. Only
  clk_sup is judged, and the other clocks' figures are not a third above
  their own targets in every case (clk_fab 101 to 109 MHz against 125).
- The multiplexer LUT's clock input against its gate flop's clock pin is not
  checked by any run (the clock and reset plan, section 1).
- `tb-full`, `fault-full` and the other units' out-of-context runs were not
  run after these changes.
- The qspi to reg crossing had 8.49 ns of logic on be8406e against its 20 ns
  bound and was not over. It now ends on a register as well.
