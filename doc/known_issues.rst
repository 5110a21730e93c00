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
     - Met at packing: 62,717 logic cells of the 83,640 (74 %) at the
       release commit 2b1f59d (62,014 at d18e438, 56,931 and 68 % at
       81319b5, 69,656 and 83 % at 1784b01). The placement legalises with the
       copies and the per-copy distributed RAMs in their columns on four
       seeds, but no route of it with the copies in their regions finished
       (T2).
     - runs/release_2b1f59d.md, runs/pnr_full_6.md, runs/synth_full_2.md
   * - T2
     - Every clock met, hold included, on the full device, and the three
       copies in disjoint regions on the routed placement.
     - Missed for clk_fab and clk_tx after three attempts and a fourth in
       the units, and listed with their best routed figures. The release
       netlists of d18e438 and 2b1f59d were placed on four seeds with every
       copy in its region (region check passed), but no route with the
       copies in their regions finished: with one column in six per copy
       none in 90 minutes at d18e438 or in 170 minutes at 2b1f59d,
       router2 diverged, and with pairs of columns (two in nine per copy,
       now the floorplan) the route went about three times as fast but
       the best seed still had 185 arcs left after 195 minutes. The same netlist placed without regions routed in
       15 minutes with clk_fab 80.95 MHz, clk_tx 96.68 MHz and
       rgmii_rxc[0] 122.50 MHz, the other clocks met and no hold violation
       (seed 1), so the regions make the image unroutable and clk_fab and
       clk_tx miss even without them. No routed timing, crossing or hold
       figure exists for 2b1f59d with its regions (runs/pnr_full_6.md). The
       placement estimates with pairs of columns are clk_fab 62.83 to 64.62
       MHz and clk_tx 88.63 to 99.01. At commit d8e139e with the copies in their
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
     - runs/pnr_full_6.md, runs/pnr_full_4.md, runs/pnr_full_3.md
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
     - Met on seeds 1 to 4 at commit d898c57, lowest clock 170.62 MHz
       (seed 2, clk_fab, 2.8 % to spare), clk_tx 180.44 to 189.68 MHz, with
       no hold violation reported by nextpnr. The release merge d18e438
       missed on seeds 2 and 4 (clk_fab 154.54 and 140.79 MHz), because the
       two spare words of ``txf_ready`` put an adder and a fourth compare
       before its flop. The mark less two is now a register of its own, so
       the flop's cone compares registers only. At 13e81ce, before the spare
       words, the lowest clock was 168.66 MHz, and at 595418b it was missed
       on every seed (158.76 to 163.61 MHz). The transmit MAC's pop is a bit of its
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
     - Missed: 106.89, 104.28, 108.48 and 110.39 MHz on seeds 1 to 4 at the
       release commit d18e438, with no hold violation reported, after the
       lookup addresses were triplicated (107.90 to 112.01 MHz at dd8adbf,
       101.79 to 103.37 MHz at 92d996a), above the 93.75 MHz fabric clock
       but 16.6 % short on the lowest seed. The receive FIFO pop is a flop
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
     - Missed: 122.97, 111.26, 111.33 and 110.28 MHz on seeds 1 to 4 at the
       release commit d18e438, with the read engine, descriptor skip and
       decoder changes together. Before the merge: 117.86, 116.59, 122.06 and 123.26 MHz on seeds 1 to 4 at
       commit 99a5061, 0.11 to 0.58 ns short, with no hold violation
       reported (118.43 to 121.08 MHz at e3388d1, and 90.78 to 120.00 MHz
       at 8660fe7, one change earlier). The read engine now
       registers the readers' next request state beside a fully triplicated
       arbiter, whose eligibility is one LUT from registered masks, and its
       issue check starts at a registered copy of the read addresses. The
       queue manager's record count and rec_valid no longer follow the read
       pointer compare. The worst paths of 99a5061 are the arbiter, seven
       to nine LUT levels from a copy's vote to the rotation start or the
       pre-grant index, and the scrub write-back word into a ring's
       encoder. On three seeds of 8660fe7 it was the descriptor pop, from a
       descriptor FIFO's pointers to a LUT placed by its reader and back,
       with 2 to 3 ns of routing each way, which this work did not change.
       No cycle was added to the frame path. The
       descriptor error handling of commit 83f2760, timed without these
       changes, reached 114.21, 113.46, 102.79 and 113.57 MHz with 1,420
       LUT4 more, limited on seeds 3 and 4 by the descriptor FIFO's
       not-empty compare routed into the reader's return of skipped space.
       With that flag registered and the return made from registers
       (a52f93e, also without the read engine changes) they reached 112.70,
       117.80, 108.31 and 108.50 MHz, limited by the engine's arbiter and the
       reader's read request. The merged RTL is timed by the release run.
     - runs/egress_ooc.md, runs/egress_area.md, runs/fault_injection.md
   * - T8
     - A double-bit error drops the frame that holds the word, and only that
       frame.
     - Met for every RAM by the short list and by the descriptor lines of
       the full list (ram_double_desc, ram_single_desc). The transmit reader
       used to stop at a descriptor with a double-bit error, so that port
       sent nothing more until a fabric reset. It now skips that frame and
       returns its space from its own stream position (specification,
       section 6.3.1). The whole full list passed on the release commit
       d18e438 (27 of 27), so the entry is closed.
     - runs/fault_injection.md, runs/release_d18e438.md
   * - T9
     - Control unit out of context with clk_sup a third above 125 MHz
       (166 MHz), hold reported, on seeds 1 to 4.
     - Met at the release commit d18e438: 177.30, 182.65, 167.93 and 182.18
       MHz on seeds 1 to 4, no hold violation reported, so the entry is
       closed. At commit 7824a81 seed 2 missed (164.26 MHz). The worst path is the vote of the sequencer's state into its
       own next state, six LUT levels of which five decode the state and its
       registered conditions.
     - runs/ctrl_timing.md

2 Failing tests
===============

Failing tests stay in their lists and are reported as known misses by the
test runner (tests/cases/tb_known_misses.txt, now empty, and
tests/cases/fault_known_misses.txt). The failures are given in the next
table.

.. list-table::
   :header-rows: 1
   :widths: 20 60 20

   * - Test
     - Failure
     - Where it shows
   * - power_up, power_up_no_ref_a and power_up_no_ref_b with Verilator start
       seeds 1 to 8 (fixed)
     - 23 of the 24 runs failed at commit 595418b, with TX_ER without TX_EN
       after power-up, missing frames and receive ECC and ring abort counts.
       All three causes were in the testbench: clock inputs and transmit pins
       left at their random start, events of a stopped fabric domain, and
       random block RAM words. The testbench now starts as configuration
       leaves the device, and a random start draws flop values only. All 24
       runs pass at commit 2f8b19f and are in the full list. No design cause
       was found.
     - runs/power_up_counters.md
   * - single_flops of the full fault list (seed 77, nine tenths load)
       (fixed)
     - At 595418b the eight ``txf_ready`` flops alone, each flipped from 0
       and from 1 twenty times, let three frames leave ports 0 and 3 with
       wrong bytes. A flop upset to 1 while the transmit FIFO held 511
       words handed a word over that the FIFO's own ready refused, because
       the flop's ready stopped only one word short of the FIFO's. It now
       stops two words short, and at 08595b2 the full line masked all 640
       flips and the ``txf_ready`` flops alone all 320.
     - runs/fault_injection.md, section 8.5
   * - flops_sample of the short fault list (seed 50) (fixed)
     - On the merged RTL of commit d18e438 the run ended with port 6's
       tx_frames and tx_bytes two frames above the model (121 against 119),
       and ``+kind=sync`` alone did the same on port 2. The cause was in the
       testbench, which flipped ``toggle.sync`` of copy 0 one fabric cycle
       after ``toggle.meta`` of copy 2, while that first upset still sat in
       copy 2's sync flop. Two copies of the report toggle's late flop were
       then wrong at once, the vote made two report events and the previous
       frame's report was counted twice. The frames on the wire were right.
       The next flip now waits until every group agrees, and at 139744d both
       runs pass. Two upsets in two copies of the toggle path within two
       fabric cycles still add two frames to the transmit counters.
     - runs/fault_injection.md, section 10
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
- a bitstream from a placement that meets timing; no route of the release
  netlist with its regions finished and make bit refused it (T2), and the
  seed-1 configuration of d8e139e packs with ecppack but misses timing;
- a routed placement of the release netlist with its copies in their regions
  (T2).

4 Interpretations and weaknesses
================================

The following points are stated so that they can be judged:

- FIFO-type RAMs (receive and transmit FIFOs, realigner receive buffer,
  descriptor FIFOs) have no scrub agent. Each of their words is rewritten by
  traffic before it is read again, so an upset in an idle word is never read,
  but an idle port's FIFO words are not rewritten every 100 ms. The
  commit-order queue's three block RAMs have no scrub agent and no ECC_LOG
  number either (radiation document, section 4.1). Traffic rewrites their
  256 words within 0.4 ms at full load, and the vote of the three copies
  ahead of the decoder outvotes any error confined to one copy, so the
  decoder's flags are left unconnected. The specification's list of FIFO-type
  RAMs (section 7.1) does not name the queue.
- The register clock is switched in the fabric, not by a second DCS, because
  each DCS input takes a primary clock line (runs/clock_lines.md). The DCS
  select encoding is taken as decoding 00 and 11 to CLK0 and CLK1, since both
  select inputs carry the same level.
- The transmit and register clock multiplexers hold each flop in three
  copies, and each input's clock is gated in one LUT by the vote of its
  three gates. A flip of one flop is masked in the unit bench
  (``make clkmux-test``), which is a zero-delay simulation. That a LUT's
  output holds while one input changes without changing its value is taken
  from the LUT's structure, not shown by a run. Two flips in different copies
  of one flop within a clock cycle, and a transient in the gating or joining
  LUT, still drop, shorten or add one pulse of that domain. The whole image
  with the triplicated multiplexers was routed once (seed 1), before their
  clock inputs were marked ``noglobal``. nextpnr had then put three
  multiplexer input clocks on primary lines without their constraints, and
  the timing check failed. The image has not been placed again with the
  attribute (runs/lutram_regions.md).
- The register clock multiplexer's inputs reach its flops and its LUT through
  general routing. The half period between a gate's two flops covers their
  skew, but the gate must also change after its clock has fallen at the
  multiplexer LUT, so the skew from the gate flop's clock pin to the LUT's
  clock input must stay below the gate flop's clock-to-output delay and net.
  With three gate copies in three columns, this holds for each of their
  nets. No run checks this (the clock and reset plan, section 1).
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
- Routing of one TMR copy can cross another copy's region. The distributed
  RAM copies are bound in their copies' columns, and the region check passed
  on a placement of 595418b with them (runs/lutram_regions.md), but no
  placement with them has been routed, and the region check of every routed
  run in the records predates them.
- The floorplan and the region check class every distributed RAM by its
  name. The copies outside ``u_copy<k>`` instances are found by the names of
  two generate loops (``u_commit.g_pend[k]``, ``u_qm.g_copy[k]``), and the
  RAMs kept once by a list of four entries. An unlisted RAM stops the
  floorplan and fails the check (``runs/lutram_regions.md`` section 6), so
  a new RAM needs an entry in both files. A per-copy RAM named like a RAM
  kept once, or a RAM put on the list that should be triplicated, still
  passes, because the names do not show the design's intent.
- Upsets of the FPGA's configuration memory are outside this design.
- The staging scrub agent takes its RAM port only while the packer is idle.
  At line rate on every port (64-byte and mixed frames) and with seven ports
  sending into one, every scrub tick became a step in every agent, and a
  pass took 5.59 ms in the table, 11.19 ms in staging and each ring and
  2.80 ms in the statistics RAM against 100 ms (runs/scrub_load.md, commit
  a21e31c, seeds 121 to 123). One seed was run per load, and host table
  accesses and age sweeps, which go ahead of the table's scrub step, were not
  part of the load. The top-level bench starts the RAMs with Verilator's
  random values, where block RAM is zero after configuration, so scrub and
  table reads of words that traffic has not yet written log uncorrectable
  errors (ECC_LOG[16] and [17]) and raise the memory alarm. No traffic test
  reads the error log or that alarm, and ``host_access`` checks the table's
  entry only after a flush.
- The statistics pre-counters are sized by the arithmetic of the
  specification (6,643 bytes and 488 events between two takes 41 us apart).
  The unit bench ``tb_stats_delta`` (``make ctrl-stats-delta``,
  runs/stats_delta.md, commit 09a83ea) drives ``psw_stats`` alone at
  125 MB/s on one byte counter and 11.9 M events/s on one event counter with
  every counter busy, stops the register clock right after a take and adds
  a 1,518-byte frame ahead of the next take. The pass of the RTL under that
  load is 20.48 us, so the stop was lengthened to 21.02 us to keep the takes
  41.49 us apart. The deltas reached 6,702 bytes and 493 events, and every
  counter read exactly. A planted run with the takes 125 us apart moved the
  byte counter by 17,134 and read it 16,384 short. The rates themselves are
  taken from the specification and not shown to be the worst the units can
  produce. At the top level, ``stats_byte_delta`` (port 7 at maximum frames,
  reference A and its PLL stopped right after a take, supervisor oscillator
  15 % slow, commit c4f3364, seeds 33 and 124) gave a register clock stop of
  14.9 us and takes 25.1 to 25.2 us apart with a delta of 1,518 bytes,
  because the fabric reset of the forced switch loses the frame then in
  reception. Its largest byte delta was 2,317 bytes (transmit bytes of
  port 6, seed 33), and every byte counter read exactly as the model. Counted
  bytes are frame bytes, at most 1,518 of every 1,538 byte times, so 41 us
  of real traffic holds about 6,576 bytes. The top-level test stops PLL A
  while its register output is high, because the bench's register
  multiplexer has no interlock between its two gates and passes PLL B's
  clock at once beside an input stopped low, which the RTL's multiplexer
  does not do.
- A frame skipped for a double-bit error in its descriptor is counted only
  as an uncorrectable read of that port's descriptor RAM in ECC_LOG. No port
  counter shows it, and ECC_LAST keeps only the last RAM, so two such errors
  on different ports before the host reads the log are not told apart.
- The egress descriptor decoder's pipeline registers and the descriptor
  FIFO's load flag are triplicated, but the decoder's ECC event flags
  (``unreported``, ``dec_fresh``, ``ecc_sec``, ``ecc_ded``) are single
  registers. A flip loses or adds one ECC_LOG report of a descriptor RAM and
  changes no frame. The fault bench takes the model's descriptor drops from
  that report, so such a flip would fail the bench, but the campaign does not
  flip these registers.
- The read engine grants a port a read within eight cycles only between
  events that cost it its turn: a scrub write-back masks its ring for one
  cycle, in which the rotation can pass it, and a blocked issue restarts the
  rotation at the blocked ring. The egress smoke test saw a longest wait of
  12 cycles (seed 1, commit 99a5061). The latency bound's step from the descriptor to the 22nd
  transmit FIFO word (the specification's section 9.2, note e) counts one
  read in eight cycles and has no allowance for a lost turn.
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
- The lookup addresses of a frame are protected only from its push onwards.
  The fill's push register ``u_mac``, the pending address RAM
  ``g_pend[k].u_mac`` and the head register ``u_head_mac`` are triplicated,
  but the two address RAMs of the fill (``u_addr_high``, eight entries of 64
  bits, and ``u_addr_low``, eight of 32) are held once. They keep a frame's
  address halves from its first two staging writes until its push, which is
  the whole reception of the frame. Their write controls (``gh_valid``,
  ``gh_capture``, ``gh_port`` and the low-half equivalents, and the capture
  flags) are flops kept once. The frame itself stays intact in staging, so
  an upset there is not seen in the FCS. A flipped destination bit sends
  the frame to the wrong ports or floods it, a flipped source bit learns a
  wrong entry, and nothing reports either. The fault campaign flips none of
  these flops or entries, nor the entries of the pending address RAM. This
  was found by reading the RTL.
- The planted run ``plant_lookup_head`` fails. It flips each bit of the
  head address register ``u_head_mac`` in two copies at once (342 flips,
  seed 61), and none of them was seen, because the head holds a commit for
  only a few cycles before its lookup and learn and is overwritten at the
  next fetch. The campaign therefore does not show that a wrong head
  address would be caught, and the flips of that group that
  ``regs_ingress`` reports as masked mostly fell on an idle head. The
  matching run on the fill's push register (``plant_lookup_push``, seed 60)
  is detected.
- The fault campaign flips a flop only in the cycle it chooses and with the
  traffic of its runs (half load with mixed destinations, nine tenths for
  the flops kept once). A flop kept once (``txf_ready``, the fill's picks)
  is flipped from each of its values, and a flip of ``txf_ready`` from 0
  falls in a cycle in which the transmit FIFO has no room by the flop's own
  margin, but the campaign does not count the flips in which the egress
  offered a word in that cycle. At half load the ``txf_ready`` of ports 1
  and 2 did not read 0 within 200 us in the short list (seed 50), so those
  two were flipped from 1 only. The port's smoke bench checks instead, in
  every cycle, that the open transmit FIFO never refuses a word while
  ``txf_ready`` is low, so that any flip of the flop to 1 finds room.
- An upset of ``txf_ready`` to 1 while the transmit FIFO is closed by a
  transmit reset, in a cycle in which the egress offers the first word of a
  frame, drops that frame. The FIFO refuses the word, the egress has
  already moved on, and the port drops the rest of the frame as it does for
  a frame cut by a transmit reset. No counter shows it. The window is the length of a transmit reset,
  and no test makes this flip.
- The worst-path listing (``flow/worst_paths.py``) propagates arrival times
  with cell delays typed in from nextpnr's reports for this device and speed.
  Its worst path of every clock matched nextpnr's to 0.01 ns on every run of
  runs/pnr_full_4.md, but paths other than the worst are not cross-checked.
- The port blocks of the floorplan were chosen from the placement estimate
  of one seed (runs/pnr_full_4.md, section 2).
- The packer checks both halves of every staging word it reads, also a half
  that holds no byte of the frame. An uncorrectable upset in the unused half
  of a frame's last word aborts that frame and counts a ring abort on its
  ports (runs/power_up_counters.md, section 4).
- The RTL's own checks (``$display`` lines with "ERROR:") fail a top-level
  test in ``tb/top/run_tests.py``, except in a run from random flop values
  at or before 1,000 ps. There the egress checks print once at the first
  evaluation, from the random state before the resets load, so a check that
  fires in that first nanosecond for another reason is not caught. The
  fault campaign does not count these lines, because an injected copy can
  make a check print while the vote masks the flip.
- The register unit's tick, table handshake and scrub pass logic is
  triplicated, and each toggle or level crosses once per copy on the
  triplicated power-on resets of its receiving domain. A few register-side
  flops of ``psw_regs`` stay single, because each is loaded every cycle from
  voted state: ``reg_ready``, ``failover_last``, ``alarm_n`` and the read
  answer ``rd_data``, besides the held table command and data. The status
  and failover count synchronizers (``u_status_sync``, ``u_failover_sync``)
  are one flop pair per bit. A flip of ``failover_last`` or of one of those
  synchronizer flops can set the reference or isolation bit of ALARM, which
  stays set until the host clears it (the radiation document, section 5).
  Its per-copy synchronizers are not in the fault campaign's list,
  which finds only the copies of triplicated registers and the reset
  synchronizers by name.
- ECC_LOG takes the sources' events in rounds through a handshake, so a
  burst of events from one RAM faster than a round is undercounted, and
  events not yet taken are lost when a fabric or transmit reset clears
  their source. ECC_LAST keeps the highest RAM number of a round (the
  interface document, ECC_LOG).
- While one input clock of the transmit or register multiplexer is stopped,
  nothing clocks or clears the three gate copies of that input except the
  forced switch. Two upsets in different copies, however far apart in time,
  open that gate in the vote, the interlock then shuts the running input,
  and the domain's clock stops until power-on (design review, D3). A clear
  of the deselected input's gates while its clock is not alive is proposed
  and not built.
- The transmit MAC's word buffer (``cur_word``, ``next_word``) is kept once.
  An upset of its end flag merges the next frame into the current one, so
  two frames are sent as one with a bad FCS, where the radiation document
  counts one lost frame (design review, D6). Keeping the end flags and byte
  counts in ``u_ctl`` is proposed and not built.
- The forwarding table's bypass of the access that left W in the previous
  cycle is reached by the pipeline model (``model/murphi/fwd.m``, run
  ``fwd_nobypass_left`` fails without it) but by no RTL bench: the ingress
  smoke bench passed with that bypass removed. The bypass from W is
  exercised by the bench, which gives more than 140 errors without it.
- The table's result path keeps the decoded source port (``source_w``), the
  per-way ports and the hit flags once. An upset there can send one frame
  back to its own port or leave one port out of its mask. The fault campaign
  does not flip these flops.
- A table scrub step waits behind a whole age sweep or host flush, up to
  0.21 ms, and scrub ticks that fall in that time are lost. Age sweeps come
  every 146 ms, but flushes come when the host asks for them, so the loss
  has no bound that the design sets alone.
- The supervisor asserts the fabric and transmit holds 54 cycles ahead of
  every forced cut of DCS0 (the clock and reset plan, section 4.2). The
  spacing is derived from the reset path and the supervisor clock; no run
  checks it against routed delays. The fallback of section 4.2, in which the
  clocks stop after the return to glitchless mode, is exercised by no
  committed bench, because neither bench's DCS model sticks, and the device
  data do not say how DCS0 behaves there. S_INIT never clears the
  multiplexer gates, so a fallback that fails again can wait on a gate held
  by a stopped clock. FAILOVER_COUNT advances about 0.7 us before the
  resets are released on the forced path.
- A frame that ends on the wire while the fabric domain is in reset, or
  within about five fabric cycles before it, is sent whole but not counted,
  because the fabric reset clears both ends of the transmit report crossing.
- The PHY set-up's answer flag and read value (``answered``, ``read_data``)
  are single flops, like the rest of the MDIO data path. An upset between a
  read and its write-back can write a PHY the fixed values or a changed
  read value. Register 4 advertises 10 and 100 Mb/s abilities to every PHY,
  though only 1 Gb/s full duplex is supported, so a link can come up at a
  lower speed with a partner that lacks 1000BASE-T. A silent PHY shows only
  as MDIO_DATA reading 0xFFFF; no status bit reports it.
- The top-level test ``table_shared_sets`` holds every frame to 10 us while
  each egress port is loaded at exactly line rate, and it measures the table
  scrub from the scrub agent's set address, because SCRUB_PASSES moves once
  in its 6.5 ms full-length run. ``failover_frame_ends`` aims the failover
  at one port's frame end, so the reset meets the other ports at other
  points of their frames, and it does not check latency.
