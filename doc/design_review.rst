..
   ===========================================================================
   design_review.rst  Review findings, fixes and the tests that cover them
   ===========================================================================

#############################################
Alexandrite Payload Switch: Design Review
#############################################

1 Findings
==========

The architecture plan was reviewed against the customer's requirements before
any design work, by working concrete cases through it and recomputing its
budgets. Findings R1 to R13 came from that review and S1 to S4 from a second
review of the fixed plan. Findings C1 to C6 came from runs of the design after
the plan, and their fixes change the architecture. Findings D1 and D2 came from
a review of the timing-closure changes (registered unit boundaries, local reset
stages, the supervisor pipeline, the ring read register and the RGMII delays).
Findings D3 to D6 came from a review of the radiation and boundary changes that
followed (the triplicated clock multiplexers, the distributed RAM copies bound
in their regions, the read engine's triplicated arbiter, the descriptor error
skip, the transmit FIFO's ready margin, the triplicated lookup addresses, the
register unit's per-copy crossings and the transmit MAC's fetch a cycle ahead).
Rows D7 to D11 give the cases of that review that the changes withstood, with
severity none. Every finding shows a failing case. The plan was fixed for each
finding except those whose fix is marked open. The next table lists each
finding with its severity, its fix and the test or run that covers it. A test
or run that does not exist yet is marked *not written* or *not run*. The
top-level tests named below run on the integrated core in the short list of the
testbench (``tests/cases/tb_short.txt``, 26 tests, all passed at commit a21e31c
in ``runs/coverage.md``), unless the full-length list
(``tests/cases/tb_full.txt``) is named. A test listed as a known miss
(``tests/cases/tb_known_misses.txt``, empty at present) would be marked
*failing*.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The staging scrub agent reads a word, a fill write puts the first bytes
       of a new frame into that word two cycles later, and the agent then
       writes the old contents back with valid check bits. The frame is sent
       with stale bytes and no ECC event is raised.
     - high
     - Each agent compares its address with every functional write between its
       read and its write-back and abandons the step on a match. It never
       writes a word while the other port reads it.
     - ``model/murphi/ring.m``, ``make model`` (run ``ring_scrub`` of
       ``runs/model_ring.md`` fails without the rule), its counterexample
       ``tests/cases/model_ring_scrub.txt``,
       ``tb/unit/egress_smoke/tb_egress.sv`` phase 1 and
       ``tb/unit/ingress_smoke/tb_ingress_smoke.sv`` (scrub steps under
       traffic, every frame checked), ``tb/unit/egress_smoke/tb_egress.sv``
       phase 6 (a port A and a port B write 1 to 5 cycles after a ring scrub
       read, each checked in the ring). The directed test of the staging
       window: not written. The table and statistics agents are ordered in
       their pipelines and need none.
   * - R2
     - Reference A fails and PLL A stops. The forced fallback resets the
       register domain, which clears the configuration, and the transmit
       multiplexer waits for an edge of the dead clock to drop its gate, so no
       port transmits again. Power-up without reference A ends the same way.
     - high
     - Configuration is cleared only by power-on reset. The supervisor clears
       the multiplexer gates asynchronously and holds the register clock
       gates across the forced switch. At power-up it selects a present
       reference with a locked PLL before it releases any reset.
     - ``tb/top/tb_tests.cpp`` tests ``ref_loss_running``,
       ``ref_loss_stopped`` (configuration read back, first forwarded frame
       within 1 ms), ``power_up_no_ref_a`` and ``power_up_no_ref_b``, also
       at full length (``runs/tb_full_96a91b1.md``),
       ``tb/unit/ctrl_smoke/tb_sup.v`` (power-up without ref_a, loss with the
       PLL free-running and stopped).
   * - R3
     - An idle port starts a maximum frame about 0.4 us after its descriptor,
       but reading its 96 ring words takes about 1 us. A double-bit error in
       word 90 is found when the frame is already on the wire, so marking the
       descriptor bad is too late and the frame leaves without TX_ER.
     - high
     - The reader passes the error into the transmit FIFO as an abort mark,
       and the MAC ends the frame with TX_ER and an inverted FCS. A word
       shared by two frames marks both. A word with a double-bit error is never
       scrubbed.
     - ``tb/unit/egress_smoke/tb_egress.sv`` phase 4 (errors at head, middle
       and in shared words), ``tb/unit/port_smoke/tb_port_smoke.v`` (abort
       mark to TX_ER and FCS), fault run ``ram_double`` (``make fault-short``
       and ``make fault-full``: double flips in ring words of the integrated
       core, every frame sent with TX_ER checked for a bad FCS and every drop
       against the model, ``runs/fault_injection.md``). Top-level injection
       placed at the head, middle and tail of a frame and in a shared word:
       not written.
   * - R4
     - An upset in a stored sideband bit adds port 6 to the mask of a frame
       admitted only for port 4. Port 6 sends the frame with a good FCS and,
       having reserved no space for it, overwrites its oldest unread frame.
     - high
     - The mask is not carried on the bus. The realigner takes the framing
       from the triplicated admission record and checks the header against
       it, and the lane state is triplicated.
     - ``tb/unit/realign_exhaustive/tb_realign.cpp`` (``make
       realign-exhaustive``, header and marker faults: each bad frame is
       aborted with ring_abort counted and the next frames are not),
       ``tb/unit/realign_smoke/tb_realign_smoke.v``. Upset injection in every
       bit of every copy of the realigner's triplicated state, lane state
       included, by fault run ``regs_realign`` of ``make fault-full``: 1,368
       flips, all masked, on the working tree of commit 85245b9 and not on
       the current RTL (``runs/fault_injection.md``),
       and sampled by ``regs_sample`` of ``make fault-short``.
   * - R5
     - A slave reset released on SCK edges takes the first two edges of the
       host's first transfer, which in quad mode hold the whole command, so
       the address is read as the command. A transfer cut by chip select is
       completed by the first bits of the next one.
     - medium
     - The slave is cleared while chip select is high, a transfer starts at
       its falling edge, a write takes effect only after its last data bit,
       and a status byte in the dummy phase says whether the register side
       was ready.
     - ``tb/unit/ctrl_smoke/tb_regs.v`` (a write cut in every phase, access
       during and at the end of a register reset), ``tb/top/tb_tests.cpp``
       tests ``power_up`` and ``qspi_protocol``.
   * - R6
     - A port with fill 10 receives, in one beat, the last 8 bytes of one
       frame and the 8-byte header of the next. Six bytes complete the partial
       word and the last two must be written padded in the same beat, which a
       single write port cannot do. About half of all frame ends need two
       writes.
     - high
     - The rings run in true dual-port mode. Port A takes full words, port B
       the padded pending word, then transmit reads, then scrub steps. A
       descriptor is published only after the frame's last ring write.
     - ``tb/unit/realign_exhaustive/tb_realign.cpp`` (``make
       realign-exhaustive``: every port fill, tail offset and lane
       combination on all eight ports against byte-level ring models, 14,336
       combinations in 14,601 cases, all passed in a run at commit 65a6f42
       that is not recorded in runs/),
       ``model/murphi/ring.m`` (runs ``ring`` and ``ring2`` of
       ``runs/model_ring.md``, both lanes writing one port in one beat is a
       cover point).
   * - R7
     - A ring holds ten maximum frames with 1,124 bytes free, and a frame of
       exactly 1,124 bytes is admitted. Its padded last word lands in the word
       that holds the start of the oldest unread frame and overwrites its
       header with valid check bits.
     - high
     - A frame is admitted only when its size plus 16 is at most the free
       space. Ten maximum frames still fit (15,276 of 16,384 bytes).
     - ``model/ref/psw_model_test.cpp`` test ``admission_slack`` with
       ``make refmodel-mutant``, ``model/murphi/ring.m`` (run ``ring_admit``
       of ``runs/model_ring.md`` fails without the slack, counterexample
       ``tests/cases/model_ring_admit.txt``),
       ``tb/unit/egress_smoke/tb_egress.sv``
       phase 3 (free space at 23 and 24 bytes above the frame). Every
       remainder from 0 to 16 bytes: not written.
   * - R8
     - A beat needs 128 data bits and up to 19 sideband bits, but the four
       receive buffer RAMs hold 144 bits, all taken by two (72,64) codes. An
       unprotected tail offset upset desynchronises every destination.
     - medium
     - The sideband is cut to 7 marker bits and stored with the data under one
       (144,135) code, so the count stays at 116 block RAMs.
     - ``tb/unit/realign_smoke/tb_realign_smoke.v`` (double-bit errors in a
       beat shared by two frames, in a closing beat and in a middle beat, and
       a single-bit error, each checked against the descriptors),
       ``tb/unit/realign_exhaustive/tb_realign.cpp`` (56 receive buffer upset
       cases: single errors in data, marker and check bits, double errors in
       data and marker bits, in a word shared by two frames and in a header
       word). This covers selected bits, not every bit. Injection in every bit
       of the receive buffer and a unit test of the code: not written.
   * - R9
     - Two rotators per port, 16 of 512 LUTs, and the triplicated fills bring
       the realigner to about 10,600 LUTs against 9,000.
     - medium
     - One rotator per port. The pieces of both lanes for one port are
       adjacent, so one rotation and byte masks serve both (about 4,100 LUTs).
     - Out-of-context synthesis and timing of the realigner (``make
       ooc-realigner``, ``runs/realigner_ooc.md``). Run 5 meets 125 MHz on
       seeds 1 to 3 (131.4 to 134.1 MHz) with 10,096 LUT4 and 426 CCU2C,
       which misses the 9,000 LUTs by 12 % before the carry cells are
       counted. The whole image does not fit the device
       (``runs/synth_full_1.md``).
   * - R10
     - All eight ports commit maximum frames at once. Port 7's next frame can
       only commit when port 7's first frame has left staging, about 8.1 us
       later, which leaves 0.7 us of the 10 us latency budget.
     - medium
     - Staging words are freed one by one as the packer reads them, and the
       fill waits for free words rather than dropping the frame. The
       specification derives the bound (9.89 us).
     - ``tb/top/tb_tests.cpp`` test ``latency_worst`` (fails above 10 us). The
       full-length run in Verilator measured 9.366 us over 300 probes at
       commit 96a91b1 against the derived bound, then 9.83 us
       (``runs/tb_full_96a91b1.md``, 9.133 us at 0e6655a in
       ``runs/tb_full_0e6655a.md``).
   * - R11
     - A station moves from port 2 to port 5. Its learn reads the set one
       cycle after commit and writes three cycles later, and a lookup for the
       station from port 0 reads the set in between and still sends to port 2,
       where the reference model sends to port 5. An age step or host write
       that read before the learn puts the old port back.
     - medium
     - Every table access goes through one pipeline that stalls on a set match
       in R or D and passes the result of an access in C or W on to the next
       access to its set, so each access sees every earlier one. Lookup and
       learn follow commit order, lookup first.
     - ``model/murphi/fwd.m``, ``make model`` (runs of
       ``runs/model_fwd.md``: three pass with the stall and its bypass,
       eight fail without the stall, either bypass or the maintenance
       priority), its counterexamples ``tests/cases/model_fwd_move.txt``,
       ``model_fwd_victim.txt``, ``model_fwd_host.txt`` and
       ``model_fwd_scrub.txt``, ``tb/top/tb_tests.cpp`` test
       ``station_move``, ``model/ref/psw_model_test.cpp`` test
       ``station_move``, ``tb/unit/ingress_smoke/tb_ingress_smoke.sv``
       (station moves with the lookup right behind the learn, with a check
       that the stall was exercised). Directed RTL replay of the other three
       counterexamples: not written.
   * - R12
     - Port 3 has 1,124 bytes free and frees 1,526 bytes at cycle 600. A frame
       for port 3 waits behind seven others. Whether it is admitted depends on
       whether it is dequeued before or after cycle 600, which the reference
       model cannot know from commits and releases alone.
     - medium
     - The admission cycle is a fabric event, and the model decides each
       admission at that event.
     - ``tb/top/tb_tests.cpp`` test ``oversubscribed``,
       ``model/ref/psw_model_test.cpp`` test ``admission_decided_at_admit``.
   * - R13
     - A PAUSE frame to 01-80-C2-00-00-01 with the longest pause time passes
       the CRC and length checks and is flooded, stopping every partner that
       negotiated pause for 33.6 ms. Spanning-tree and LLDP frames are relayed
       the same way.
     - medium
     - Frames to 01-80-C2-00-00-00 to 01-80-C2-00-00-0F are discarded at
       receive and counted, and the PHYs are set not to advertise pause.
     - ``tb/top/tb_tests.cpp`` tests ``reserved`` and ``mdio_setup`` (pause
       bits of PHY register 4 cleared on every PHY, in the full-length list,
       passed in ``runs/tb_full_96a91b1.md`` and in the coverage run of
       ``runs/coverage.md``),
       ``model/ref/psw_model_test.cpp`` test ``reserved_pause_discarded``.
   * - S1
     - A frame whose header fails its check in the realigner, after an upset
       in an unprotected bus register or a double-bit error in the receive
       buffer, is dropped without being written. The ``len + 8`` bytes it
       reserved in each admitted ring never come back, and after ten such
       events a ring never again accepts a maximum frame.
     - high
     - The realigner frames every frame from the triplicated admission record.
       A frame that fails its check is still written, ``len + 8`` bytes to
       every ring of its record, with its descriptors marked abort, and the
       reader releases the space without sending it.
     - ``tb/unit/realign_smoke/tb_realign_smoke.v`` (frames with a flipped
       header byte, a bus abort or a wrong tail offset are written whole with
       abort descriptors and counted in ring_abort),
       ``tb/unit/egress_smoke/tb_egress.sv`` (abort descriptors released,
       every copy of the free space back at 16,384 bytes when idle),
       ``model/ref/psw_model_test.cpp`` test ``ring_abort``. Header
       corruption on the bus of the integrated core by fault injection
       (``tb/fault``, run ``bus_header`` of ``make fault-short`` and ``make
       fault-full``): 32 header flips, every frame stored with the abort
       status and the free space of every port back at 16,384 bytes
       (``runs/fault_injection.md``).
   * - S2
     - Chip select rises half an SCK period after the last data bit of a QSPI
       write. Its asynchronous clear wipes the slave before the register
       domain has taken the request, so the write is lost or stores cleared
       data.
     - medium
     - The completed write's address, data and request toggle are held outside
       the chip-select clear, reset by power-on only, and stay stable until the
       register domain has taken them.
     - ``tb/unit/ctrl_smoke/tb_regs.v`` (chip select 20 ns and 5 ns after the
       last data bit keeps the write).
   * - S3
     - One upset in the single reset synchronizer of a domain resets all three
       copies of every protected register of that domain at once.
     - high
     - Three reset synchronizers per domain, power-on reset included. Copy
       *k* resets copy *k* of the protected state, and unprotected logic is
       reset by the majority. The power-on reset itself is three kept counts
       (``psw_por``) and a vote, so one upset can neither reset the image nor
       clear the configuration. The synchronizer flops are in the fault
       injection list and the netlist check.
     - ``flow/check_tmr.py`` (three kept copies of every reset
       synchronizer, run by ``make synth``), passed on the first whole
       netlist with 14 reset synchronizer groups (``runs/synth_full_1.md``,
       which predates the power-on copies) and with 15 at commit 81319b5
       (``runs/ci_81319b5.md``). Fault injection of every reset
       synchronizer flop (``tb/fault``, ``make fault-short`` and ``make
       fault-full``): run; every flip masked after the asynchronous FIFOs
       were made to clear their per-copy synchronizers by the vote
       (``runs/fault_injection.md``, ``runs/reset_copies.md``). Injection in
       the power-on copies: not written, because they lie outside the
       simulated core.
   * - S4
     - VLAN release: with one admission rule for both priorities, low-priority
       traffic at line rate keeps a congested ring below the 1,546 bytes that a
       high-priority maximum frame needs, so every high-priority frame is
       dropped.
     - medium
     - A reserve of 3,060 bytes that low-priority frames may not use. It
       assures two high-priority maximum frames against any low-priority load
       (the specification, section 10).
     - Not written. Planned case: one port congested by low-priority
       1,522-byte frames from seven sources while high-priority maximum frames
       arrive, checking that two are always admitted and that every drop
       matches the reference model.

   * - C1
     - With a next state computed per copy in every triplicated group, the
       whole image needs 85,511 logic cells of the 83,640 (102 %), and its
       static placement does not legalise.
     - high
     - The ingress and egress units and the MAC state machines compute the
       next state once, from the vote of copy 0, and all three copies load
       it (``psw_tmr_reg`` parameter ``SHARE``). Upsets of flops stay masked.
       A transient in the shared logic is not, and the radiation document
       lists it as a limitation.
     - ``runs/pnr_full_1.md`` (the miss), ``runs/synth_full_2.md`` and
       ``runs/pnr_full_2.md`` (the fix), ``make tmr-check-test`` and
       ``flow/check_tmr.py`` in ``make synth``, fault injection (``make
       fault-short``).
   * - C2
     - The fabric side of a port with a shared next state loads copy 0's
       toggle synchronizer alone. A reset of copy 0 of the fabric domain
       clears that toggle, and the port reports frames that were never sent
       (four extra frames on four ports).
     - high
     - ``u_fab_state`` stays voted per copy. A shared group may load only
       signals that are equal in every copy or voted.
     - Fault run ``reset_flops`` (``make fault-short``), which failed with
       the shared form and passes with the fix.
   * - C3
     - With a shared next state in every group of the control unit, the
       configuration, the host request and answer toggles and the
       supervisor's hold requests are one net per group. Synthesis then
       merges the three synchronizers behind each into one flop (27
       configuration synchronizer flops become 9), and an upset in that flop
       reaches the fabric configuration, a host access or a domain reset
       unvoted.
     - medium
     - Those groups (``u_cfg``, ``u_wr_ack``, ``u_rd_ack``, ``u_wr_req``,
       ``u_rd_req``, the supervisor's ``u_hold`` and each port's ``u_iso``)
       keep a next state and a voter per copy. The other control groups share
       their next state (the radiation document, section 2.3).
     - ``make ctrl-sync-check``, which passes on the RTL and fails on a copy
       with the configuration shared, ``make ctrl-smoke``, fault injection
       (``make fault-short``), ``runs/ctrl_area.md``.
   * - C4
     - Each unit's three copies in three strips of its zone, each a third of
       the zone wide: every voter input and every shared next state crosses
       about ten columns, the placed wirelength rises from 467,000 to
       738,000, and router2's overuse stalls near 72,700 wires.
     - high
     - Region *k* is every sixth tile column from column 2 *k*, so the
       copies' columns interleave with one free column between neighbours,
       and each copy cell is bound at the nearest place in its region to its
       spot in a placement without regions.
     - ``runs/pnr_full_2.md`` (the miss), ``make regions-check-test``, and
       ``flow/check_regions.py`` in ``make pnr`` (``runs/pnr_full_3.md``).
   * - C5
     - The image packs to 69,656 logic cells and does not route. In each
       port the two asynchronous FIFOs computed every flag and pointer once
       per copy (about 1,000 of the port's 2,378 cells). Sharing that next
       state naively would feed all three copies from copy 0's
       synchronizers, so one upset or reset pulse of that copy would reach
       every copy.
     - high
     - Each FIFO side votes the three synchronized copies of the other
       side's words once and computes a shared next state from that vote
       (``SHARE``). The outgoing Gray pointers and flags stay in three kept
       registers and the synchronizers in three copies. The port falls to
       1,525 cells.
     - ``make port-smoke`` (single reset copies of every domain in
       mid-frame, pointer logic against plain arithmetic), fault runs
       ``regs_sample`` and ``reset_flops`` (``make fault-short``),
       ``flow/check_tmr.py`` on the port netlist, ``runs/port_area.md``.
   * - C6
     - The commit-order queue moves from distributed RAM into one block RAM
       per copy, read through two registers. A lookup result written in one
       cycle and fetched by the packer in the next two reads the old word, and
       a fetch in the two cycles after a pop takes the popped head again. In
       both cases a wrong frame is admitted (length 0 and an empty mask in the
       first).
     - high
     - An entry is held back from the packer for three cycles after its
       write pointer step (``u_cq_recent``), and the packer fetches no entry
       in the two cycles after a pop. The added three cycles of latency are
       in the specification's bound.
     - ``tb/unit/ingress_smoke`` (``make ingress-smoke``). Seed 1 fails with
       a hold of two cycles, seed 7 fails without the hold after a pop, and
       seeds 1 to 8 pass with the fix.
   * - D1
     - A port has a queue of maximum frames. Its reader fills the transmit
       FIFO faster than the MAC drains it, so the FIFO fills to 511 words
       and then takes a word only when the MAC has freed one (the buffer
       table of the specification gives 506 words at most). An upset raises
       the port's single ``txf_ready`` flop in a cycle in which the FIFO is
       full and ``txf_valid`` is high. The reader counts the word as taken
       and the FIFO refuses it, so the frame leaves three bytes short with a
       wrong FCS, and a lost end word sends that frame and the next as one. Before the flop, ready came
       from the voted FIFO state. The radiation document does not list it.
     - medium
     - Fixed. The FIFO's next ready for the flop (``w_ready_next``) stops
       two words short of its own voted ready, so a word offered under a
       raised flop is stored. A margin of one word was not enough (D5). The
       radiation document lists the flop.
     - ``tb/unit/port_smoke/tb_port_smoke.v`` (``make port-smoke``) checks
       in every cycle that ``txf_ready`` is never high while the FIFO refuses
       and that the open FIFO never refuses while it is low, and it failed
       on a planted next ready without the full compares. The fault list's
       ``single_flops`` line flips the flop on every port (D5).
   * - D2
     - A reference stops. The failover table counts 105 supervisor cycles
       from its last edge to the sequencer, 103 cycles and two registers. The
       edge first passes the two synchronizer flops inside the presence
       monitor, so the loss reaches the sequencer 107 to 108 cycles after the
       edge at the pin (1.04 us).
     - low
     - Fixed in the documents: the specification, section 9.3, and the
       clock and reset plan, section 4.1, count the synchronizer (108
       cycles, 1.05 us). The failover bound is 48.5 us, 50.8 us at the
       slowest oscillator, against 1 ms.
     - ``tb/unit/ctrl_smoke/tb_sup.v`` and the top-level tests
       ``ref_loss_running`` and ``ref_loss_stopped`` run the sequence but do
       not measure this count.
   * - D3
     - Input B of a clock multiplexer stops, after the loss of reference B
       or with B absent from power-up, and the image runs on A. The flops of
       B are clocked only by B and cleared only by the forced switch, so an
       upset of one ``gate_b`` copy stays. A second upset in another
       ``gate_b`` copy, at any later time, sets the vote of B's gates. Every
       ``sync_a`` copy then loads 0 at the next rising edge of A through the
       interlock, the gates of A shut, and the transmit or register clock
       stops. The supervisor leaves S_RUN only on a reference loss, so the
       clock stays stopped until power-on. A simulation of ``psw_clkmux``
       with B stopped low (not kept) gave 13 output edges in 100 ns with one
       ``gate_b`` copy set, as without it, and none after the second.
     - low
     - Open. Proposed: a clear per input in place of ``txmux_clear``, and the
       clear of the deselected input pulsed at every supervisor tick while
       its clock is not alive, so an upset on a stopped input lasts one tick
       at most. One flip with both clocks running is masked (the clock and
       reset plan, section 1).
     - Not written. ``make clkmux-test`` flips one flop at a time with both
       clocks running.
   * - D4
     - The floorplan and the region check find the distributed RAMs held
       once per copy by three name patterns, and count every other
       distributed RAM as kept once. A per-copy RAM outside the patterns is
       neither bound nor checked. The commit unit's ``g_pend[k].u_mac``
       (114 bits, 29 DPR16X4 per copy) was outside them from its merge
       (6392a67) to commit 50e978a. The check of 6392a67 passes a placement
       with all three ``u_mac`` copies in the columns of copy 0, and the
       present check passes the same placement with the RAM under another
       name.
     - medium
     - The floorplan and the check fail on a distributed RAM that is
       neither matched as a copy nor on a list of the RAMs kept once (FIFO
       output slots, realigner queue, error log, the fill's address halves),
       each with its reason, and on a RAM cell with an unknown part name.
       The two files hold the same lists. Every one of the 548 DPR16X4 of
       the netlist of 2a4f1a3 is a copy (113 per copy, ``u_mac`` included)
       or listed.
     - ``make regions-check-test``: three per-copy RAMs under an unlisted
       name in the columns of copy 0
       (``tests/cases/region_check/placement_unlisted_ram.csv``, passed by
       the former check), a renamed RAM cell and a RAM without all seven
       cells are refused, the two lists are compared, and the floorplan,
       run in nextpnr on a two-RAM netlist, stops on an unlisted RAM.
       ``check_regions.py --netlist`` and the floorplan's scan of the
       packed image, both on the netlist of 2a4f1a3, and the new check on
       a placement of seed 1 of the same RTL, which passed with the
       ``u_mac`` copies in their columns (``runs/lutram_regions.md``
       section 6). Not run: the check on that placement after routing.
   * - D5
     - The fix of D1 kept one word free. Both readies are formed from the
       state of the cycle before, so two writes in a row behind the last set
       ``txf_ready`` filled the transmit FIFO to 511 words, where its own
       ready is low. An upset of the flop to 1 in that cycle lost the offered
       word, and the frame left with wrong bytes (fault run ``single_flops``
       at nine tenths load, one failure in 555 flips at 595418b).
     - medium
     - Fixed (commit 08595b2). The flop's ready stops two words short of the
       FIFO's own. Writes then leave at least two words free, so the FIFO's
       ready is high in every cycle while it is open, and a flop set by an
       upset always finds room. A flip while a transmit reset holds the FIFO
       closed still drops one frame, as the known issues list. The D1 row
       predates this fix.
     - ``tb/unit/port_smoke/tb_port_smoke.v`` (``make port-smoke``) fails
       when the open FIFO refuses a word while ``txf_ready`` is low, and it
       failed four times on the former RTL. Fault run ``single_flops``
       (``make fault-full``) with 640 flips and the flop alone with 320, all
       masked at 08595b2 (``runs/fault_injection.md``, section 8.5). ``make
       port-smoke`` passed again at a5a2274.
   * - D6
     - The word buffer of the transmit MAC (``cur_word``, ``next_word``) is
       kept once and holds each word's end flag and last-byte count, from
       which the frame end and the fetch a cycle ahead are decided. An upset
       that clears the end flag of a frame's end word in the buffer makes
       the MAC fetch and send the next frame's words in the same frame, or,
       with the FIFO empty, send filler up to the 1,536-byte cut and then
       skip to the next end word. The next frame, which no upset touched, is
       lost as well. In the port smoke bench with the flag cleared once (a
       copy not kept), the 64-byte frame and the 65-byte frame after it left
       as one frame of 130 bytes with TX_ER from byte 64. An upset that sets
       the flag on a middle word splits the frame into two bad frames. The
       radiation document gives one frame with a bad FCS for a frame data
       register.
     - low
     - Open. Proposed: the two end flags and last-byte counts (6 bits) kept
       in the triplicated ``u_ctl`` and loaded from the corrected FIFO word,
       or the register listed with the effect above. The buffer predates the
       fetch a cycle ahead.
     - Not written. The fault campaign does not flip frame data registers.
   * - D7
     - One copy of the read engine's arbiter (registered reader request, held
       mask, rotation start or pre-grant) flips, or is reset alone, in the
       cycle of a pre-grant. A scrub write-back and a reader request fall on
       one ring in one cycle. The queue manager pushes and pops in one cycle
       with one record left.
     - none
     - Holds. Each arbiter copy computes its next state from its own vote,
       so the flipped or reset copy is outvoted and rewritten, and the
       readers take copy 0's vote. The write-back masks its ring from the
       pre-grant, and the record count and its flag are formed from both
       events.
     - ``make egress-smoke`` with its checks of the rotation start, the
       pre-grant, the read address after a pre-grant, the scrub masks and
       the record count against the pointers, passed at 99a5061 with ``make
       tb-short`` and ``make fault-short`` (``runs/egress_ooc.md``, section
       9). ``make egress-smoke`` also passed at a5a2274, where the arbiter
       and the descriptor skip first meet (1,850 frames out, longest wait of
       a request 12 cycles). The full list's ``regs_egress`` line last ran at
       83f2760, before the arbiter was triplicated.
   * - D8
     - A descriptor with a double-bit error is the last in the list, and a
       frame is pushed in the cycle in which the return's target is held.
       Errors fall on back-to-back descriptors and ahead of an abort
       descriptor. A return of more than 1,024 bytes spans a pop. One copy of
       ``u_stream``, ``u_tail``, ``u_ready`` or a decoder register flips.
     - none
     - Holds. A frame pushed to an empty list starts at the held tail, so the
       return stops at its start. Each release is at most 1,024 bytes and
       ``pos`` follows it. The not-empty flag equals the pointer compare for
       every case of push and pop. The decoder's single ECC event flags stay
       a listed weakness.
     - Phase 9 of ``tb/unit/egress_smoke`` (``make egress-smoke``), fault
       runs ``ram_double_desc`` and ``ram_single_desc`` and ``make
       fault-short``, passed at a52f93e (``runs/egress_ooc.md``, section 10),
       and the reference model test ``descriptor_lost``. ``make
       egress-smoke`` passed again at a5a2274 with the triplicated arbiter.
       No fault run has been made at a5a2274.
   * - D9
     - One copy of the fill's push register ``u_mac`` or of the commit unit's
       ``u_head_mac`` flips in the cycle of a push or a fetch. One copy of the
       pending address RAM holds a wrong entry. One ingress copy is reset
       alone.
     - none
     - Holds. Both registers share one next state voted in copy 0, and the
       RAM copies are voted on the read. The fill's address RAMs and their
       write controls stay single, as the known issues list.
     - Fault run ``regs_ingress`` of the full list (3,729 flips masked at
       1c02b9d) and ``plant_lookup_push`` (detected). The planted run
       ``plant_lookup_head`` is a listed known miss, so no run shows that a
       wrong head address would be caught (``runs/fault_injection.md``,
       section 9). The per-copy RAM is not flipped.
   * - D10
     - The three synchronizer copies of a tick, pass or table toggle see its
       edge in different cycles. One toggle or sequencer copy flips. One copy
       of the fabric power-on reset pulses.
     - none
     - Holds. Each copy compares its own synchronizer with its own vote of
       the last value, so a copy a cycle early or late is outvoted and the
       tick lasts one cycle. The table request and done are voted behind
       their three synchronizers.
     - ``make ctrl-smoke`` (tick spacing, pass count through a fabric reset,
       table operation count, two planted resets caught), ``make
       ctrl-sync-check``, and ``make fault-short`` at 5b9dc35 (1,536 register
       flips masked, 75 of them in the register map).
   * - D11
     - The MAC's fetch is decided in the cycle in which a frame's end word is
       taken, the FIFO runs empty in mid-frame, the runaway cut falls in the
       cycle of a fetch, or a transmit reset arrives in mid-frame.
     - none
     - Holds. No fetch follows a taken word, and nothing is fetched past an
       end word in the buffer. A word fetched in the cycle of the cut is in
       the buffer when the cut tests for the end word. The kept next-state
       modules change no function.
     - ``make port-smoke`` (transmit pins identical to 595418b), ``make
       tb-short`` (24 of 24) and ``make fault-short`` at 13e81ce
       (``runs/port_ooc.md``, sections 8.3 and 8.5).

2 Checks found sound
====================

The first review also recomputed the following figures and found them sound:
the bus load, the block RAM sum, the PLL dividers, 15 of 16 primary clocks,
the pins per bank and the PCLK pins, the ring capacity, the receive FIFO depth,
the descriptor depth (at most 227 frames against 256) and the credits (at most
97 beats against 512). The specification derives each of them again.
