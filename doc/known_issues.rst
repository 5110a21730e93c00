..
   ===========================================================================
   known_issues.rst  Missed targets, failing tests, parts not yet built
   ===========================================================================

###########################################
Alexandrite Payload Switch: Known Issues
###########################################

This list holds every target that is missed, every test that fails and every
part that is not built yet, each with its reason and the run or test that
shows it. Work may land with an entry open. An entry leaves the list only
when the run or test that closes it is recorded.

1 Missed targets
================

The missed targets are given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 6 30 44 20

   * - No.
     - Target
     - Status and reason
     - Evidence
   * - T1
     - The image fits the LFE5U-85F-8.
     - Met at packing: 56,931 logic cells of the 83,640 (68 %) and 45,972
       flops at commit 81319b5 (55,026 and 65 % at be8406e, 69,656 and 83 %
       at 1784b01), 47,817 LUT4 after synthesis against the estimate of
       47,400. The placement legalises with the copies in their columns.
     - runs/ci_81319b5.md, runs/pnr_full_4.md, runs/synth_full_2.md
   * - T2
     - Every clock met, hold included, on the full device, and the three
       copies in disjoint regions on the routed placement.
     - Missed for clk_fab and clk_tx after three attempts, and listed with
       their best figures. At commit d8e139e with the copies in their
       regions: clk_fab 77.79, 74.66 and 79.25 MHz on seeds 1 to 3 against
       93.75 (best 15 % short), clk_tx 109.58, 101.28 and 108.94 against 125
       (best 12 % short); seed 4 did not finish routing. clk_sup, clk_reg,
       qspi_sck and the eight receive clocks met on seeds 1 and 3; on seed 2
       clk_sup (123.89) and rgmii_rxc[1] (124.84) missed by less than 1 %. No
       hold violation was reported, every crossing was within its bound, and
       the region check passed on every routed seed (27,256 copy cells). clk_fab is limited by the
       egress: a transmit reader's state into the read engine's arbitration
       and the queue manager's read state into its free-space count, 12 to
       14 LUT levels and four fifths routing across the block RAM rows.
       clk_tx is limited inside each port by the transmit MAC's control into
       the transmit FIFO's read state, 8 to 10 LUT levels through the shared
       next state. Without regions clk_fab reached 77.10 and clk_tx 102.61,
       so the regions no longer cost these clocks. At be8406e they were
       67.93 and 86.26 MHz.
     - runs/pnr_full_4.md, runs/pnr_full_3.md
   * - T3
     - Unit LUT counts near the customer's estimates (not a target to pad or
       cut to).
     - Over for ingress (10,727 packed cells against 5,500), egress (11,791
       cells against 6,700) and the realigner (about 10,950 against 9,000).
       The eight ports (about 12,200 against 18,400) and the control unit
       (6,614 against 7,800) are below. The specification's LUT budget holds
       the table with the run of each figure.
     - runs/port_area.md, runs/ctrl_area.md, runs/ingress_area.md,
       runs/egress_area.md
   * - T4
     - Port out of context a third above 125 MHz (166 MHz).
     - Met on seeds 1 to 4 at commit 13e81ce, lowest clock 168.66 MHz
       (seed 4, clk_fab, 1.6 % to spare), clk_tx 179.60 to 194.17 MHz, with
       no hold violation reported by nextpnr. At 595418b it was missed on
       every seed (158.76 to 163.61 MHz). The transmit MAC's pop is a bit of its
       triplicated control, decided a cycle ahead, and the next state of both MACs and both FIFO
       sides is mapped in kept modules of its own, so the mapper does not
       relax it to the depth of the deepest cone of the image. The clk_tx
       worst path fell from 7 LUT levels to 6 or fewer, and in the image
       mapping the ports' clk_tx cones fell from 10 to 6 LUT levels (5
       between triplicated registers). Placed alone with its copies in
       their columns by hand, clk_tx reached 170.01 and 174.19 MHz on seeds
       1 and 2 (151.26 and 151.54 at 595418b) and clk_fab 149.66 and 147.69.
       The image of 47fa20d was placed on seeds 1 and 2 (estimates clk_tx
       89.61 and 95.45 MHz, against 96.06 and 93.99 at d8e139e), and its
       routing did not finish in this work. The full device was last routed
       at d8e139e (clk_tx 101.28 to 109.58 MHz). Stays listed until the port
       meets its clocks in the regions of the full device.
     - runs/port_ooc.md, runs/pnr_full_4.md
   * - T5
     - Ingress out of context at 125 MHz.
     - Missed: 107.90 to 112.01 MHz on seeds 1 to 4 at commit dd8adbf
       (101.79 to 103.37 MHz at 92d996a), above the 93.75 MHz fabric clock
       but 13.7 % short on the lowest seed. The receive FIFO pop is a flop
       of the ingress behind a two-word input buffer, and the fill's take,
       the arbiters' picks and the staging read address are decided a cycle
       ahead, so the fill and the packer's read address are off the worst
       paths. Those are now the forwarding table's write data in stage W,
       the packer's admission front end, the staging scrub agent and the
       table's busy compares, eight to ten LUTs after the mapper's area
       recovery, with about four fifths routing.
     - runs/ingress_ooc.md, runs/ingress_area.md
   * - T6
     - Egress out of context at 125 MHz.
     - Missed: 118.43, 118.96, 121.08 and 118.51 MHz on seeds 1 to 4 with
       the RTL of commit e3388d1 (kept at 7f8c592), 26 % above the fabric
       clock and 0.26 to 0.44 ns short of 125 MHz, with no hold violation
       reported. The reader's output stage, the descriptor pop, the ring
       decoder and the ring read after the block RAM no longer limit it. The
       worst paths are the read engine's arbiter, from a reader's request to
       the pre-grant and rotation start, and the reader's read request, each
       about four fifths routing and ending on a copy of a triplicated
       register placed away from its logic. The issue check is next. The
       register at each ring's read port costs one cycle of latency (bound
       9.83 us with the ingress input buffer's cycles).
     - runs/egress_ooc.md, runs/egress_area.md
   * - T8
     - A double-bit error drops the frame that holds the word, and only that
       frame.
     - Missed for the descriptor RAMs: the transmit reader stops at the bad
       descriptor, so that port sends nothing more until a fabric reset. Met
       for every other RAM.
     - runs/fault_injection.md
   * - T9
     - Control unit out of context with clk_sup a third above 125 MHz
       (166 MHz), hold reported, on seeds 1 to 4.
     - Missed on seed 2 at commit 7824a81 (164.26 MHz). Seeds 1, 3 and 4
       reached 184.26, 180.31 and 173.37 MHz, and no seed reported a hold
       violation. The worst path is the vote of the sequencer's state into its
       own next state, six LUT levels of which five decode the state and its
       registered conditions.
     - runs/ctrl_timing.md

2 Failing tests
===============

Failing tests stay in their lists and are reported as known misses by the
test runner (tests/cases/tb_known_misses.txt, now empty). The short
top-level list passed 24 of 24 at commit fac69c3 (runs/reset_tests.md). One
failure is seen outside the lists, on extra seeds, and is given in the next
table.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Test
     - Failure
     - Where it shows
   * - power_up, power_up_no_ref_a and power_up_no_ref_b with Verilator start
       seeds 2 to 8 (+verilator+seed)
     - TX_ER without TX_EN at 13 us, missing frames and receive ECC and ring
       abort counts after power-up. One cause was traced (runs/power_up_counters.md):
       a stopped domain whose reset copies start low never sees a reset edge
       in Verilator, so its flops keep their random start values until the
       clock runs, which hardware does not do. The rest is not traced, so a
       design cause is not excluded.
     - runs/power_up_counters.md
   * - ref_loss_stopped, seeds 102 and 107 (fixed)
     - Reference B was selected at power-up when its presence detector came
       up one cycle before A's. Reference B is now taken only after 10 us
       without A, and both seeds pass.
     - runs/supervisor_seeds.md

3 Not built yet
===============

The parts not built yet are the following:

- the VLAN release (second queue per port and the low-priority reserve); the
  specification's section 10 gives its rules and the planned test;
- the gate-level smoke test on the synthesized netlist, the short four-state
  run in Icarus of the whole core, and line coverage of 90 %;
- a bitstream from a placement that meets timing; the seed-1 configuration
  of d8e139e packs with ecppack, but make bit refuses it because timing is
  missed (T2);
- line coverage and the full fault list (make tb-coverage, make fault-full)
  on the current RTL; the full-length testbench ran at 96a91b1
  (runs/tb_full_96a91b1.md).

4 Interpretations and weaknesses
================================

The following points are stated so that they can be judged:

- FIFO-type RAMs (receive and transmit FIFOs, realigner receive buffer,
  descriptor FIFOs) have no scrub agent. Each of their words is rewritten by
  traffic before it is read again, so an upset in an idle word is never read,
  but an idle port's FIFO words are not rewritten every 100 ms.
- The register clock is switched in the fabric, not by a second DCS, because
  each DCS input takes a primary clock line (runs/clock_lines.md). The DCS
  select encoding is taken as decoding 00 and 11 to CLK0 and CLK1, since both
  select inputs carry the same level.
- The gate flops of the transmit and register clock multiplexers, and the
  flops that sample their enables, are single flops. A flip of one drops or
  delays one clock pulse of that domain.
- The register clock multiplexer's inputs reach its flops and its LUT through
  general routing. The half period between a gate's two flops covers their
  skew, but the gate must also change after its clock has fallen at the
  multiplexer LUT, so the skew from the gate flop's clock pin to the LUT's
  clock input must stay below the gate flop's clock-to-output delay and net.
  No run checks this (the clock and reset plan, section 1).
- Where a crossing leaves a triplicated group (the error log request and
  acknowledge, the multiplexer enables, the supervisor's hold requests), it
  starts at a voter LUT rather than at a flop.
- A reset of one copy of a receive domain that lasts a few receive cycles is
  not always masked. With the supervisor's receive hold requests taken from
  each copy's own flop (commit 945484b), one flip of such a flop cleared one
  reset copy for about one supervisor cycle and two receive cycles, and
  ``regs_sample`` (seed 41) lost frames on ports 3, 5 and 6. A flip of a
  reset synchronizer flop, which clears one copy for one or two cycles, was
  masked in every sampled case. The cause inside the receive domain is not
  traced. The hold requests are voted again, so no single flip reaches a
  clear for longer than a synchronizer flop does.
- ``make ctrl-ooc`` constrains every clock of the control unit at 166 MHz,
  because ``flow/ooc.sh`` takes one frequency. Only clk_sup is judged there,
  and the register, fabric and QSPI figures of that run are far above their
  own clocks' targets but not a third above them in every case.
- The port FIFOs' outgoing Gray pointer registers are plain per-copy
  registers loaded from the shared vote, without a voter of their own, and
  are outvoted at the far side of the crossing. The far side votes the three
  synchronized copies once, and a transient in that vote reaches all three
  copies of the FIFO state, as in every shared next state.
- After a double-bit error in a beat that ends a frame before byte 15, the
  realigner waits for the next beat's head marker. If no further beat arrives,
  that frame's descriptor is held back until one does.
- Routing of one TMR copy can cross another copy's region, and LUT RAM copies
  are not constrained to regions.
- The commit-order queue's three block RAMs (one per copy) have no scrub
  agent and no ECC_LOG number. Their decoder follows the vote of the three
  copies, so its flags are left unconnected, and the fault campaign does not
  flip bits in them, because it finds only ``psw_ram_sdp`` and
  ``psw_ram_tdp`` instances and needs an ECC_LOG number for each.
- Upsets of the FPGA's configuration memory are outside this design.
- The staging scrub agent now takes its RAM port only while the packer is
  idle. The specification argues that a scrub pass still ends within
  100 ms at full load, but this was not measured.
- The statistics byte pre-counters are 14 bits wide by the arithmetic of the
  specification (6,643 bytes between two takes). The largest byte delta
  seen by the testbenches is 3,805, so no test reaches the width.
- The egress descriptor decoder's pipeline registers (the picked code word,
  and the start, length and flags after decoding) are single registers. A
  flip in the code word is corrected by its SECDED decoder. A flip in the
  decoded fields in the one cycle before the head loads reaches the
  triplicated head, so the frame is sent with a wrong start or length or
  releases a wrong amount of ring space, and nothing reports it. The head
  itself is triplicated (``u_head``, shared next state).
- The flops of the asynchronous FIFOs' per-copy synchronizers and outgoing
  registers are not in the fault-injection list. Their three copies are
  voted before use, so one flip is outvoted, but this was not injected.
- Hold is judged by nextpnr-ecp5 alone. It prints its hold line only when
  it finds violations, so ``flow/check_timing.py`` takes the absence of that
  line after the final timing report as zero. No independent hold analysis
  exists in the flow. Two small designs built to have hold violations across
  derived clocks out of context gave no hold report. On the whole image
  (commit be8406e, seed 1) it reported one hold violation of 0.44 ns in the
  register clock multiplexer, from ``u_regmux.gate_a`` to the
  synchronizer of ``gate_b``, with 1.11 ns of skew on the fabric-routed
  ``clk_reg_a`` net. So the analysis does include the skew of a clock routed
  in the fabric. It does not model the global clock tree: on the routed I/O
  test top every sink of a clock net driven by a DCC has a routed delay of
  0.000 ns (``runs/io_timing.md``), so skew and insertion of the primary
  network are absent from every nextpnr figure of the project.
- Every flop of a triplicated copy, and every flop fed by a voter, takes its
  input on M (``flow/direct_inputs.py``), so none of them shares a slice with
  the LUT that drives it, and the floorplan script places the copies' cells
  itself at the nearest legal place in their region to where a placement
  without regions put them. The placer cannot move them afterwards. This
  costs routing delay on every protected register's loop, and every voter
  input crosses a few columns to the next copy's column.
- The synthesized netlist is not fit for gate-level simulation as it is:
  the flops of copies 1 and 2 of shared registers are moved onto their M
  input (``flow/direct_inputs.py``), which the TRELLIS_FF simulation model
  ignores.
- The RGMII budgets are positive only at assumed figures (I/O timing
  document, section 7). The receive margins of +0.107 and +0.115 ns rest on a
  primary clock insertion of 1.0 to 2.5 ns, which no tool gives, and the
  transmit margins of +0.091 ns on a delay step of 25 ps within 25 %. Both
  delay values (6 receive taps, 76 transmit taps) must be checked against a
  board measurement, and a receive insertion outside the assumed range needs
  a new receive tap value or a trained DELAYF. The PHYs must be strapped with
  both internal clock delays off, because the MDIO set-up does not write the
  vendor registers that hold them.
- The fault campaign picks its targets by the names of the copy registers,
  so it does not flip the local reset stages, the port's ``txf_ready`` flop,
  the ingress input buffer's pop flop or the fill's pick registers. Their
  upset effects in the radiation document come from reading the RTL, and the
  spare word that masks a ``txf_ready`` upset is checked by the port smoke
  bench, not by injection.
- The worst-path listing (``flow/worst_paths.py``) propagates arrival times
  with cell delays typed in from nextpnr's reports for this device and speed.
  Its worst path of every clock matched nextpnr's to 0.01 ns on every run of
  runs/pnr_full_4.md, but paths other than the worst are not cross-checked.
- The port blocks of the floorplan were chosen from the placement estimate
  of one seed (runs/pnr_full_4.md, section 2).
