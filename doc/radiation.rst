..
   ===========================================================================
   radiation.rst  Triplicated state, placement regions, SECDED and scrubbing
   ===========================================================================

###############################################
Alexandrite Payload Switch: Radiation Tolerance
###############################################

1 Design
========

Three mechanisms protect the flight image against single upsets. Control
state (state machines, buffer pointers, credits, the commit-order queue, fill
counts, write pointers, lane state, free-space counters, descriptor FIFO
pointers, the lookup addresses of a pending commit, configuration registers,
the clock multiplexers' requests and gates, the power-on reset, the reset
synchronizers and the units' local reset stages) is triplicated, and an upset
copy is outvoted and corrected on the next clock. In the realigner, the
fabric side of each port and the egress read engine's arbiter, each copy
computes its next state from its own vote. In the other groups of the
ingress and egress units, the asynchronous FIFOs, the MAC state machines and
most groups of the control unit, the next state is computed once from the
vote of copy 0 and loaded into all three copies (section 2.3). The Gray
pointers that cross between clocks, and their synchronizers, are kept once
per copy, and the receiving side votes the three synchronized copies before
it uses them. Every block RAM carries SECDED, and the resident RAMs are
scrubbed. Frame bytes in registers are not protected, because no unit edits
a frame and the received FCS travels with it, so an upset in a data register
yields a frame that its receiver rejects, and the transmit MAC counts it in
tx_fcs. The internal header is covered by its CRC-16.

2 Protected registers
=====================

2.1 Triplicated registers
-------------------------

A protected register is an instance of ``psw_tmr_reg``: three instances
``u_copy0`` to ``u_copy2`` of ``psw_tmr_copy``, each holding one copy. By
default each copy has a bitwise majority voter of its own copy and the other
two, and the user logic of copy *k* computes the next state of copy *k* from
the vote that copy *k* sees. With the parameter ``SHARE`` set, copy 0 alone
holds a voter, all three copies load the next state of copy 0, and all three
outputs carry the vote of copy 0, so that synthesis merges the user logic of
copies 1 and 2 into that of copy 0.
Queues whose entries must survive an upset keep one RAM per copy and vote on
the read (commit-order queue, pending commits and their lookup addresses,
admission records).
The protected registers of the RTL are listed by unit in the next table, with
the width of one copy.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Unit
     - Instance (bits per copy)
     - Content
   * - receive FIFO, each port (``psw_afifo``)
     - ``u_wstate`` (11), ``u_wptr`` (20), ``u_wmark`` (10), ``u_wspare``
       (10), ``u_rstate`` (44), ``u_rmark`` (10)
     - write state (settle, run, request, full and full above, staged
       write, acknowledge seen, read pointer seen at zero twice, open),
       binary write pointer and the one above it, full mark and the mark
       less two, read state
       (settle, run, request seen, write pointer seen at zero twice, open,
       valid, reads in flight, words in the slots and in flight, filled with
       and without a read, output slot count, head and tail, binary read
       pointer and the one above it), binary write pointer as seen by the
       read side
   * - transmit FIFO, each port (``psw_afifo``)
     - ``u_wstate`` (12), ``u_wptr`` (30), ``u_wmark`` (10), ``u_wspare``
       (10), ``u_rstate`` (45), ``u_rmark`` (10)
     - as the receive FIFO, with the end-word mark, the Gray end-word
       pointer and a third read stage
   * - MAC, each port
     - ``psw_mac_rx.u_ctl`` (33), ``psw_mac_tx.u_ctl`` (31),
       ``psw_mac_tx.u_toggle`` (1), ``psw_port.u_fab_state`` (7)
     - receive and transmit state machines, lengths, cut flag and pending
       end words, the transmit FIFO fetch decided a cycle ahead, the frame
       end steps to the pin and the frame report toggle;
       fabric-side transmit FIFO write state, uncorrectable word seen, frame
       report toggle seen and late, receive frame open and cut
   * - ingress fill
     - ``g_state[p].u_state`` (43), ``g_input[p].u_input`` (4), one of each
       per port; ``u_seen`` (64), ``u_arb`` (7), ``u_push`` (23), ``u_mac``
       (96)
     - staging write pointers, state, byte position and take flags per port,
       input buffer pop and slot flags per port, the packer's read pointers
       as seen by the room checks, half-word arbiter pointers and cycle
       parity, pending commit push, destination and source address of the
       pushed frame
   * - ingress commit
     - ``u_pend_ptr`` (8), ``u_head`` (15), ``u_head_mac`` (114), ``u_taken``
       (8), ``u_room`` (1), ``u_cq_ptr`` (18), ``u_cq_recent`` (3), the
       pending commits and their addresses in two distributed RAMs per copy
       (``g_pend[k].u_ram`` and ``g_pend[k].u_mac``), and the commit-order
       queue entries in one SECDED block RAM per copy (``g_queue[k].u_ram``)
     - pending commit and commit-order queue pointers, the oldest pending
       commit with its addresses and their two table sets, lookups handed
       back to the fill, queue writes not yet readable
   * - packer
     - ``u_state`` (127), ``u_rp`` (64), ``u_seq`` (128)
     - admission front end, credits, read and packing state, staging address
       of the next read, staging read pointers, header sequence numbers
   * - staging
     - ``u_scrub`` (14)
     - scrub agent address and phase
   * - forwarding table
     - ``u_state`` (162), ``u_busy`` (23)
     - the R, D, C and W stage fields (valid, access, kind, set, way, source,
       length), the issue state (pending learn, host sequence, flush and
       age sweep sets, pending scrub step and its set, maintenance wait), and
       the set compares of the stall and the bypass made a cycle ahead
   * - realigner
     - ``psw_realigner``: ``u_wr_ptr`` (9), ``u_wr_done`` (9), ``u_rd_ptr``
       (9), ``u_flight`` (3), ``u_held`` (3), ``u_wr_slot`` (3),
       ``u_rd_slot`` (3), ``u_s2_mark`` (8), ``u_mark`` (40), ``u_count``
       (3), ``u_lane`` (53), ``u_next`` (50), ``u_beat`` (23), ``u_hdr`` (7),
       ``u_hdr_bad`` (1); ``psw_realign_port``: ``u_count`` (15), ``u_pos``
       (14), one of each per port
     - receive buffer pointers and read pipeline, queue of decoded markers,
       lane state (open, closing, split, remaining length, mask, length,
       source, sequence, abort), the next admission record, beat control,
       header check, and each port's beat byte counts, fill and word pointer
   * - queue manager
     - ``u_free`` (120), ``u_wr`` (8), ``u_rd`` (8), ``u_count`` (9),
       ``u_req`` (50), ``u_stage`` (39), and the admission records in one
       distributed RAM per copy (``g_copy[k]``, eight banks)
     - free space of the eight rings, admission FIFO pointers, record count
       and its registered not-empty flag, the registered admission request,
       the admission record staged for the store
   * - descriptor FIFOs, each port
     - ``u_wr`` (8), ``u_rd`` (8), ``u_ready`` (1), ``u_tail`` (14),
       ``u_read`` (2)
     - descriptor FIFO pointers, registered not-empty flag, the ring byte
       after the last frame pushed, the load flag of the registered RAM word
       and its delayed copy
   * - descriptor decoder
     - ``u_slot`` (3), ``u_code`` (36), ``u_field`` (27),
       ``g_head[p].u_head`` (54 each)
     - the port whose word takes the shared decoder, the picked code word,
       the decoded start, length, abort and error flags, and each port's
       head descriptor with the reader's frame set-up
   * - ring port B engine
     - ``u_arb`` (53), ``u_addr`` (80), ``u_state`` (69)
     - arbiter (registered reader requests, rotation starts above the last
       grant and at the last pre-grant as thermometers, blocked flag,
       pre-grant with its ring, one-hot ring and reader requests, rings held
       off), the eight readers' read addresses registered beside the issue
       check, five read pipeline tags, rings with a scrub read to pick, the
       common scrub address, held tick and walk flag, and the pending, busy
       and hit state of the eight ring scrub steps
   * - transmit readers, each port
     - ``u_state`` (74), ``u_stream`` (43)
     - reader state, descriptor wait, fetch address and count, release,
       chunk position and byte count, word slot flags, output word state,
       shared-word error flag, stream position, the flag of skipped frames,
       the held and measured flags of a return, its registered target and
       the registered distance to it
   * - QSPI slave
     - ``u_state`` (11), ``u_wr_req`` (1), ``u_rd_req`` (1)
     - transfer state, request toggles
   * - register map
     - ``u_seq`` (2), ``u_strobe`` (2), ``u_wr_ack`` (1), ``u_rd_ack`` (1),
       ``u_cfg`` (29), ``u_alarm`` (3), ``u_pace`` (51), ``u_toggle`` (2),
       ``u_tseq`` (2), ``u_fseq`` (2), ``u_tick`` (4), ``u_pass_toggle`` (1),
       ``u_pass`` (2), ``u_passes`` (32)
     - access sequencer and subordinate strobes, answer toggles,
       configuration, alarms, scrub and age counters and their toggles,
       table handshake on both sides, fabric-side tick detectors, table
       scrub pass toggle and its edge detector, SCRUB_PASSES
   * - statistics, error log, MDIO
     - ``psw_stats``: ``u_scan`` (9), ``u_eng`` (6), ``u_clear`` (9),
       ``u_take`` (1); ``psw_ecclog``: ``u_walk`` (11); ``psw_ecclog_src``:
       ``u_req`` (1, one each in the fabric and transmit domains);
       ``psw_mdio``: ``u_seq`` (27)
     - scanner index, look and request, engine phase and operation, power-on
       clearing of all 256 words, fabric reset seen by the take, error log
       walker and handshakes, MDIO sequencer
   * - supervisor
     - ``psw_clk_sup``: ``u_ref`` (3), ``u_tick`` (14), ``u_seq`` (51),
       ``u_hold`` (3); ``psw_clk_sup_ref``: ``u_state`` (16, one per
       reference); ``psw_clk_sup_port``: ``u_time`` (2), ``u_state`` (11),
       ``u_iso`` (1), ``u_hold`` (1), one of each per port
     - reference flags and switch request, tick counter with registered tick
       and unit flags, failover sequencer (state, timer and its registered
       limit flags, restart, activity summary, count increment, failover
       count), hold requests of the fabric, transmit and register resets,
       registered reference presence, each port's copy of the tick flags,
       receive clock watch, isolation and receive reset hold
   * - reset synchronizers
     - ``psw_rst_tmr``: ``u_copy0`` to ``u_copy2`` of ``psw_rst_sync`` (2
       flops each), one set per domain: sup, fabric, tx, reg, power-on reg,
       power-on fabric, rx0 to rx7, and the QSPI power-on reset (15 sets)
     - reset copy *k* of the domain
   * - clock multiplexers
     - ``psw_clkmux`` (``u_txmux``, ``u_regmux``): ``u_copy0`` to
       ``u_copy2`` of ``psw_clkmux_copy`` (4 flops each)
     - request and gate of each input, each copy loading the vote of the
       three, gates voted in each input's clock LUT (the clock and reset
       plan, section 1)

The names and widths in the table are those of the netlist check of commit
d18e438 (section 2.2). The groups with a shared next state and the groups
voted in every copy are given in section 2.3.

Some per-copy registers carry protected values without a voter of their own,
as listed in the next table. Each is loaded from copy *k* of its source, or
feeds copy *k* of its destination, and none of them feeds itself. An upset in
one of them therefore lasts one or two cycles and reaches only copy *k* on the
far side, whose voters outvote it. In the asynchronous FIFOs the far side
votes the three synchronized copies bitwise (``psw_afifo_vote``) before it
uses them. Each copy samples a Gray pointer that differs from the others by
at most one step, so the vote is the old or the new value, and an upset in one
copy is outvoted.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Instance (bits per copy)
     - Content
     - Loaded from
   * - ``u_copy<k>_wcross`` (11, 21 in the transmit FIFO),
       ``u_copy<k>_rcross`` (11), registers with ``keep``, in every
       ``psw_afifo``
     - Gray write pointer and request flag (with the Gray end-word pointer in
       the transmit FIFO), Gray read pointer and run flag, which cross to the
       other clock
     - the shared vote of the side's state, every cycle
   * - ``u_copy<k>_rsync`` (11), ``u_copy<k>_wsync`` (11, 21 in the
       transmit FIFO), two-flop ``psw_sync``, in every ``psw_afifo``
     - the other side's outgoing words
     - copy *k* of the other side
   * - ``psw_port.u_copy<k>_toggle`` (1), two-flop ``psw_sync``
     - frame report toggle of the transmit MAC
     - copy *k* of ``psw_mac_tx.u_toggle``
   * - ``psw_port.u_copy<k>_report_rst`` (1), two-flop ``psw_sync``, cleared
       by copy *k* of the port's fabric reset
     - release of the fabric reset into the transmit clock, which clears the
       report toggle
     - copy *k* of the fabric reset
   * - ``psw_regs``: ``u_copy<k>_tick_sync`` (2), ``u_copy<k>_tbl_req_sync``
       (1), ``u_copy<k>_tbl_done_sync`` (1), ``u_copy<k>_pass_sync`` (1),
       two-flop ``psw_sync``, cleared by copy *k* of the fabric or register
       power-on reset
     - scrub and age toggles, table request and done levels, table scrub
       pass toggle
     - copy *k* of ``u_toggle``, ``u_tseq``, ``u_fseq`` and
       ``u_pass_toggle``
   * - ``psw_rst_local``: ``u_copy<k>`` (1), one ``psw_rst_stage`` flop per
       copy, in each port (fabric and transmit), the ingress, the realigner,
       the egress, and the supervisor's fabric side, the statistics and the
       error log (fabric and transmit), 23 stages
     - reset copy *k* of the unit
     - a constant one, cleared asynchronously by copy *k* of the domain
       reset

A few registers of the ports and the ingress are kept once, or are read
from one copy without its vote. Each is loaded every cycle from voted or
shared state, and the effect of an upset is bounded as given in the next
table.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Register
     - Use
     - Effect of one upset
   * - ``txf_ready`` of every ``psw_port``, one flop, cleared by the voted
       fabric reset
     - ready of the transmit FIFO to the egress, loaded with the FIFO's next
       ready or, while a cut frame is dropped, its run flag
     - A write also needs the FIFO's own voted ready. The flop's ready
       stops two words short of that, so the FIFO's ready stays high while
       it is open and a set flop finds room. A cleared flop delays the word
       by a cycle. While the FIFO is closed by a transmit reset, a set flop
       drops the frame offered in that cycle (known issues, section 4).
   * - bit 0 of ``u_input.u_copy0`` in the ingress fill, one per port
     - ``rxf_pop``, taken from the flop of copy 0 and not from the vote
     - The slot count follows the same flop, so a word popped unasked is
       stored in the spare slot and a withheld pop stores nothing. No word
       is lost or taken twice, and the flop is loaded afresh from the voted
       slot flags on the next clock.
   * - ``pick_any_low``, ``pick_index_low``, ``pick_any_high``,
       ``pick_index_high`` of the ingress fill
     - registered picks of the two half-word arbiters
     - A grant can be delayed by a cycle or the arbiter's pointer moved, but
       a half that is not pending is never granted (section 2.3).

The power-on reset is kept in three copies of ``psw_por`` (``psw_top``
instances ``u_copy0`` to ``u_copy2``, a 10-bit count and a done flag each).
Every reset synchronizer copy forms its clear in one LUT inside its kept
hierarchy, from the majority of the three power-on copies and its own hold
request. The hold request of copy *k* is the vote that copy *k* of the
supervisor's ``u_hold`` (fabric, transmit and register domains) or of the
port monitor's ``u_hold`` (receive domains) sees, so a flip of one hold flop
is outvoted and changes no request. The supervisor, power-on and QSPI
synchronizers have no hold request. Each copy releases 513 supervisor cycles after
configuration. A flipped done flag is set again in the next cycle, and a count
whose top bit is cleared counts up again while its done flag stays set, so one
upset can neither reset the image nor clear its configuration.

2.2 Keeping the copies through synthesis
----------------------------------------

``psw_tmr_copy`` carries ``keep_hierarchy`` and its flops carry ``keep``, so
Yosys cannot merge the three copies or their voters, and the copies reach the
netlist as separate instances. ``psw_rst_sync`` is kept the same way.
``flow/check_tmr.py`` reads the synthesized netlist and fails unless every
``psw_tmr_copy`` module has one flop per bit, every group has exactly the
copies 0, 1 and 2 of one width, and every voter is fed by the other two
copies. A group is voted either in every copy (at least one LUT per bit in
each) or in copy 0 alone, and in the second case its three copies must load
the same nets. It also fails when the hierarchy
was flattened or a reset synchronizer did not reach the netlist as three kept
copies of two flops each. Groups whose copies share a next-state net (a
register that captures an outside signal feeds all three copies from one net)
or have a constant next-state bit (a bit that never changes) are counted and
reported, not refused. The check does not count the per-copy distributed RAMs,
the outgoing FIFO registers and ``psw_sync`` synchronizers of section 2.1, the
local reset stages or the three ``psw_por`` copies, which are kept by their
attributes but not checked, nor the registers kept once.
Each clock multiplexer must reach the netlist as three kept copies of four
flops whose voters read the other two copies, each input's three gates must
meet its clock in one LUT whose function is the clock AND their majority,
and the two gated clocks must be joined in one LUT that alone drives the
DCCA. A DCCA fed by any other LUT is refused, and the image must hold two
such multiplexers.
``make tmr-check-test`` (part of ``make lint``) runs the check on a small
netlist with one group of each kind, and on six broken copies of it (a lost
voter, copy, flop or hierarchy, split next-state nets of a shared group, and
a voter fed by its own copy), each of which must be refused. It also
synthesizes a counter on a multiplexed clock, which must pass, the same with
the former single-flop multiplexer, and five broken copies of it (a lost
copy or flop, a voter fed by its own copy, a gate LUT that reads one copy
twice, and one gated by a single copy), which must be refused.

On the netlist of the RTL of commit d18e438 (``make synth``, Yosys 0.69) the
check passed with 307 triplicated groups, 6,436 protected bits per copy, 15
reset synchronizer sets and two clock multiplexers in three copies. Of the
groups, 229 (5,709 bits) share one next state voted in copy 0 and 78 (727
bits) vote in every copy. The protected bits of each unit in that report are
given in the next table.

.. table::

   =======================================  ======  =============  ======  ===========
   Unit                                     Groups  Shared groups  Bits    Shared bits
   =======================================  ======  =============  ======  ===========
   ports (MACs, FIFOs, fabric side), 8      104     96             2,168   2,112
   ingress (fill, commit, packer, staging)  33      33             1,243   1,243
   realigner                                31      0              456     0
   egress                                   76      74             2,134   2,001
   control                                  63      26             435     353
   total                                    307     229            6,436   5,709
   =======================================  ======  =============  ======  ===========

The check reported one group with a constant next-state bit, the read
engine's arbiter (``u_egress.u_engine.u_arb``), whose thermometer of rings at
or above the last pre-grant always has its top ring set. It reported ten
groups whose copies share a next-state net. In ``u_time`` of each port
monitor of the supervisor, the three copies load the flags of the shared
tick counter. The read engine's ``u_arb`` and ``u_addr`` load the reader
requests and read addresses of the transmit readers, whose shared groups
give one net for all three copies.

In ``make fault-short`` on commit 5b9dc35, whose register map has the groups
and widths given above, ``regs_sample`` (seed 41) flipped 1,536 register
bits, 75 of them in the register map's 14 groups, and every flip was masked.

2.3 Shared next state
---------------------

The groups with ``SHARE`` set are those of the ingress unit (fill, commit,
packer, staging scrub agent and forwarding table), the egress unit (queue
manager, descriptor FIFOs, descriptor decoder, the ring port B engine's read
pipeline and scrub state ``u_state``, and the transmit readers), the receive
and transmit MAC state machines of every port (``u_ctl``), the asynchronous
FIFOs of every port, and the control unit's groups marked shared in the table
below. An upset flop in these groups is masked as in the other groups: the
voter of copy 0 outvotes it, and the shared next state rewrites it on the next
clock. A transient in the shared next-state logic or in the voter of copy 0 is
loaded by all three copies and is not masked. This is the price of fitting the
device. With a next state per copy in every group, the image needed 85,511
logic cells of the 83,640 and its placement did not legalise
(``runs/pnr_full_1.md``), and the shared form takes out about a quarter of the
logic (``runs/synth_full_2.md``).

A group with ``SHARE`` set must load only signals that are equal in all three
copies or voted, because the inputs of copy 0 feed all three. The fabric side
of each port (``u_fab_state``) therefore stays voted per copy, since it loads
the per-copy toggle synchronizers. With a shared next state there, a reset of
copy 0 alone cleared the toggle for all three copies and reported frames that
were never sent (fault run ``reset_flops``, four extra frames on four ports).
The realigner, whose copies the requirements place apart across the die, and
a few groups of the control unit keep a next state per copy.

The read engine's arbiter (``u_arb``) also keeps a next state per copy. Its
next state goes to every flop of the group, and a shared one would have to
reach the columns of all three copies in the cycle. Each copy's issue check
compares the realigner's write addresses with its own vote of the readers'
read addresses (``u_addr``), so that group is voted in every copy as well.
Both load the requests and addresses of the shared reader groups, which the
netlist check reports as a shared net (section 2.2). The readers take the
grants of copy 0.

In the control unit, a group whose three copies feed three synchronizers in
another clock domain keeps a next state per copy, even where its inputs would
allow a shared one. With a shared next state the three copies are one net,
and Yosys merges the synchronizers behind them into one flop (a ``keep``
attribute does not prevent it), so an upset in that flop would reach the far
side unvoted. The supervisor's hold requests also drive the asynchronous
clears of the reset synchronizers, and with a voter per copy a transient in
one voter resets one copy of a domain, not all three. ``make
ctrl-sync-check`` fails unless the configuration, request, answer, hold,
tick, table and scrub pass synchronizers reach the netlist in three copies,
and it fails on a copy of the RTL with the configuration shared. The control unit's groups are listed
in the next table (``runs/ctrl_area.md``).

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Groups
     - Next state
     - Inputs, or reason for a next state per copy
   * - ``psw_stats``: ``u_scan``, ``u_eng``, ``u_clear``
     - shared
     - handshake synchronizers (one each), pre-counter flags, host and scrub
       requests, voted register reset
   * - ``psw_stats``: ``u_take``
     - per copy
     - loads copy *k* of the fabric reset into copy *k*
   * - ``psw_ecclog``: ``u_walk``; ``psw_ecclog_src``: ``u_req``
     - shared
     - handshake synchronizers (one each), collector counts, voted register
       reset
   * - ``psw_mdio``: ``u_seq``
     - shared
     - flags of the frame engine
   * - ``psw_qspi``: ``u_state``
     - shared
     - host pins, ready synchronizer, voted answer toggles
   * - ``psw_qspi``: ``u_wr_req``, ``u_rd_req``
     - per copy
     - copy *k* crosses into the register domain on its own synchronizer
   * - ``psw_regs``: ``u_seq``, ``u_strobe``, ``u_alarm``, ``u_pace``,
       ``u_passes``
     - shared
     - voted request toggles, bus answer, configuration, voted register
       reset, voted pass step
   * - ``psw_regs``: ``u_wr_ack``, ``u_rd_ack``, ``u_cfg``, ``u_toggle``,
       ``u_tseq``, ``u_fseq``, ``u_pass_toggle``
     - per copy
     - copy *k* crosses on its own synchronizer, into the QSPI clock, the
       fabric clock or the register clock. The table sequencers load the
       vote of the three synchronized levels of the other side.
   * - ``psw_regs``: ``u_tick``, ``u_pass``
     - per copy
     - copy *k* compares synchronizer *k* with its own vote of the last
       value, so a copy that samples an edge a cycle early or late is
       outvoted and the tick or step still lasts one cycle
   * - ``psw_clk_sup``: ``u_ref``, ``u_tick``, ``u_seq``;
       ``psw_clk_sup_ref``: ``u_state``; ``psw_clk_sup_port``: ``u_state``
     - shared
     - the supervisor's input synchronizers (one each), voted state of the
       other supervisor groups
   * - ``psw_clk_sup``: ``u_hold``; ``psw_clk_sup_port``: ``u_hold``
     - per copy
     - the vote of copy *k* clears reset synchronizer *k* of its domain
   * - ``psw_clk_sup_port``: ``u_iso``
     - per copy
     - copy *k* feeds port-down synchronizer *k* and the receive hold of
       copy *k*
   * - ``psw_clk_sup_port``: ``u_time``
     - per copy
     - copy *k* of the tick and unit flags, registered beside the port's
       monitor. They come from the shared tick counter, so the three copies
       load one net, which the netlist check reports (section 2.2).

The slot count of the egress descriptor decoder (``u_slot``) loads only its
own vote plus one, so it is shared. The picked word (``u_code``) loads the
single code register of the port in its slot, and the decoded fields
(``u_field``) load the decoder's output from the vote of ``u_code``. Each
port's head (``u_head``) loads the decoded set-up in its slot and its own
vote otherwise. The descriptor FIFO's ``u_tail`` loads the realigner's
registered descriptor, ``u_ready`` loads the vote of the pointers with the
push and the pop of copy 0, and ``u_read`` loads the pop of copy 0. The
transmit readers take the head load of their port from the vote of
``u_read``, and the read engine ends a scrub walk from its own voted step
flags.

The shared groups of each asynchronous FIFO, and the signals that their next
state loads, are given in the next table. No group loads a synchronizer
output of one copy alone.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Group
     - Loads
   * - ``u_wstate``, ``u_wptr``
     - the votes of the write side's own groups, the write request of the
       port (equal in all copies) and the vote of the three synchronized
       read-side words
   * - ``u_wmark``, ``u_wspare``
     - the vote of the three synchronized read pointers, every cycle
   * - ``u_rstate``
     - the votes of the read side's own groups, the pop and hold of the port
       and the vote of the three synchronized write-side words
   * - ``u_rmark``
     - the vote of the three synchronized write pointers, every cycle

The synchronizers are cleared by the voted reset of their side, so a reset of
one copy of either side changes no vote input. A transient in the vote of the
synchronized words is loaded by all three copies, as a transient in any
shared next state is.

The half-word arbiters of the ingress fill pick a cycle ahead, and each
registers its pick as a flag and a port index (``pick_any_low`` and
``pick_index_low``, and the same for the high half). The picks are formed
every cycle from what the voted port state requests in the next cycle and
from the next arbiter pointer. A pick is granted only if the voted state
still requests that half in the cycle of the grant. An upset in these
registers can therefore delay one staging write by a cycle or move the
arbiter's pointer, but never grants a half that is not pending. They are
kept once, without voters, and are cleared by the voted reset.

The commit unit's ``u_cq_recent`` (3 bits) marks the commit-order queue
writes of the last three cycles, which the packer may not read yet because the
queue's block RAM is read through two registers. It shares its next state,
because it loads only the forwarding table's result valid, which comes from
the table's shared stage state, and its own voted bits.

3 Placement regions
===================

``flow/floorplan.py`` runs in nextpnr before placement. Region *k* is a set
of pairs of whole tile columns, rows 2 to 92, and the pairs of the three
copies are interleaved with a free column between the pairs of two copies. Every cell under an
instance named ``u_copy<k>`` is constrained to region *k*, which places the
triplicated registers, their voters, the reset synchronizer copies, the
clock multiplexer copies and the local reset stages. The distributed RAMs
held once per copy are constrained to region *k* as well. The next table
gives the columns of each region.

.. table::

   ======  ============================  =======
   Region  Columns                       Count
   ======  ============================  =======
   0       9n and 9n + 1, from 9 to 118  26
   1       9n + 3 and 9n + 4, 3 to 121   28
   2       9n + 6 and 9n + 7, 6 to 124   28
   ======  ============================  =======

A column of one copy is thus never closer than one free column to a column
of another copy, and the three copies of a register sit within a few columns
of each other and of their data path. The outgoing FIFO registers and the
per-copy synchronizers carry ``u_copy<k>`` in their names and are placed with
their copy, and the three power-on copies at the top level of ``psw_top``
are placed the same way.

The per-copy distributed RAMs sit in generate loops rather than under
``u_copy<k>``, so ``flow/floorplan.py`` finds them by name
(``LUTRAM_COPIES``): any RAM under ``u_copy<k>``, the commit unit's pending
commits and their addresses (``u_commit.g_pend[k].u_ram`` and
``u_commit.g_pend[k].u_mac``) and the admission record banks of the queue
manager (``u_qm.g_copy[k]``). The netlist of commit d18e438 holds 113
DPR16X4 per copy in them (4, 29 and 80). nextpnr-ecp5 packs a DPR16X4 into
seven cells that must share one tile, so each RAM is bound whole at the
nearest tile of its region whose slices A to C are free, before the single
copy cells are bound. A per-copy RAM under any other name is neither bound
nor counted (known issues, section 4).

``flow/check_regions.py`` runs on the routed placement. It fails unless
every cell of copy *k* lies inside a rectangle of region *k* and no
rectangle of one region comes closer than one free tile to a rectangle of
another, and it draws the placement with the copies in three colours. It
counts the seven cells of every per-copy distributed RAM as cells of its
copy and fails unless the three copies hold the same nonzero number of
them. ``make regions-check-test`` shows it refusing 13 broken placements and
region sets. On the routed placements of commit d8e139e, seeds 1 to 3, it
passed with 27,256 copy cells in 62 column rectangles
(``runs/pnr_full_4.md``), before the RAMs were bound. On a placement of
commit 595418b, seed 1, with the RAMs bound, it passed with 29,020 copy
cells, 1,764 of them distributed RAM cells (84 DPR16X4 per copy), and with
the RAMs left to the placer it failed with 1,470 copy cells outside their
regions (``runs/lutram_regions.md``). That placement was not routed, and its
netlist predates the per-copy address RAMs (``g_pend[k].u_mac``).

The regions were at first one strip per copy, a third of a rectangular zone
per unit wide. Every voter input and every shared next state then crossed
about ten columns, and routing stalled (``runs/pnr_full_2.md``, design review
finding C4). Interleaved columns keep the separation of one free tile and
shorten those wires to a few columns.

nextpnr packs a flop into the slice of the LUT or carry chain that drives its
usual input (DI), and such a cluster must then lie whole in the flop's
region. Shared next-state logic would be pulled into copy 0's region, a
carry chain that takes flops of two copies along has no legal place, and the
placers seek a place for a region's cells around where their nets pull them,
which can be far from the region. With the copies constrained that way, the
static placer's legalisation did not end in 30 minutes on any attempt.
``flow/direct_inputs.py`` therefore moves every flop of a copy, and every flop
fed by a voter, onto its direct input (M) in the synthesized netlist, which
nextpnr never packs with its driver. ``make pnr`` first places the netlist
without regions, and ``flow/floorplan.py`` then binds each copy's voters and
flops at the nearest legal place in its region to where that placement put
them, before the placer runs. A copy cluster that remains (a carry chain
with its flops) is constrained to its region whole, but a carry chain runs
across neighbouring tiles of a row and has no legal place in one column, so
the power-on counts are shift registers and no copy has a carry chain. The
script prints the demand and room of every region and fails when a copy cell
finds no legal place in its region or has no place in the prior placement.

Routing of one copy can cross another copy's region, because the placement
regions constrain cells and not wires, and every voter necessarily receives
the other two copies from their regions. A strike on such a wire, or on a
routing resource used by two copies, is not covered by the region check.

4 Memories
==========

4.1 Codes and scrub agents
--------------------------

Every block RAM carries an extended Hamming code of the unit interface
chapter, section 1. The RAMs, their codes and their scrub agents are given in
the next table.

.. table::

   ========================  ======  ===========  ==================================
   RAM                       Number  Code         Scrub agent
   ========================  ======  ===========  ==================================
   receive FIFOs             0-7     (35,28)      none, FIFO
   transmit FIFOs            8-15    (35,28)      none, FIFO
   forwarding table          16      (72,64)      table pipeline, one set per tick
   staging                   17      2 x (72,64)  port B, one word per tick
   commit-order queue        --      (29,23)      none, FIFO, three copies
   realigner receive buffer  18      (144,135)    none, FIFO
   rings                     19-26   2 x (72,64)  port B, one word per tick each, one address
   descriptor RAMs           27-34   (36,29)      none, FIFO
   statistics                35      (72,64)      engine, one word per scrub tick
   ========================  ======  ===========  ==================================

The FIFO-type RAMs have no scrub agent. Every word of a FIFO is written by
traffic before it is read and read at most once per write, so an upset in a
word that holds no data is overwritten before it can be read, and a word that
holds data is read within the time its FIFO takes to drain (at most about
131 us). This is how the requirement that a scrubber rewrites every word at
least once per 100 ms is interpreted for them. Read literally, the requirement
is not met for a FIFO word that traffic does not reach, which is never read
either.

The commit-order queue has no scrub agent and no ECC_LOG number. Its three
RAMs are used as one FIFO: each entry is written in all three copies in the
cycle after its lookup result, the packer takes it only while it is the head,
and its address is written again only after 255 later commits. A word that
holds no entry is therefore rewritten before it is read again, and an entry
leaves the queue within the wait of the specification, section 9.2 (about
8.2 us). At full load the eight ports commit at least 650,000 frames per
second, so traffic rewrites all 256 words of every copy within 0.4 ms, which
meets the 100 ms rule as written. The three code words are voted bit by bit
ahead of the one decoder, so any number of flipped bits in one copy is
outvoted, and one bit flipped in the same position of two copies is still
corrected. A result that the error log could count needs upsets in two copies
of one entry during its few microseconds in the queue, so the decoder's flags
are left unconnected and the queue takes no ECC_LOG number. The argument was
checked by injection (section 7): single and double flips at every address
of each copy, with traffic running, were all outvoted at the packer.

An agent's step is abandoned when a functional write reaches its word between
the read and the write-back, and a word with a double-bit error is never
written back, so the error stays visible to the next reader. The statistics
engine writes back only a word in which it corrected an error, which gives the
same protection. The pass times against the 100 ms requirement are derived in
the specification, section 7.1.

4.2 Effect of single and double errors
--------------------------------------

A single-bit error is corrected on every read and reported as a corrected read
of its RAM (ECC_LOG). The effect of a double-bit error in each RAM is given in
the next table. Each one is counted in ECC_LOG as an uncorrectable read and
raises the memory alarm.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - RAM
     - Double-bit error
   * - receive FIFO
     - The word is passed on as three data bytes, because its end flag cannot
       be trusted, and the frame ends with status code 7 and is dropped and
       counted in rx_ecc. When the word was an end word, the next frame is
       dropped with it.
   * - transmit FIFO
     - The MAC sends every following byte of the frame with TX_ER and inverts
       the FCS (tx_abort). The word's end flag is not trusted, so when it was
       an end word the next frame is aborted with it.
   * - forwarding table
     - The entry is invalidated, so a lookup of its address floods and the
       address is learned again from its next frame.
   * - commit-order queue
     - The three copies' code words are voted bit by bit before the decoder,
       so an error of any weight in one copy is outvoted and not reported.
       The queue has no ECC_LOG number (section 4.1).
   * - staging
     - The frame's tail beat carries ``bus_abort``. The frame is still written
       to its rings with the abort status and released unsent (rx_ecc at the
       source, ring_abort at each destination).
   * - realigner receive buffer
     - Every frame with a byte in the beat is written with the abort status
       and released unsent (ring_abort at each destination). The framing comes
       from the admission record, so the other frames are not affected.
   * - ring
     - The reader puts an abort mark into the transmit FIFO from that word on,
       and the frame ends with TX_ER and an inverted FCS (tx_abort). A word
       shared by two frames aborts both. Its space is released as usual.
   * - descriptor RAM
     - The descriptor's start and length cannot be trusted. That frame is not
       sent and is counted once in ECC_LOG. Its space is released from the
       reader's own stream position up to the start of the next good
       descriptor, or up to the FIFO's tail once the list is empty, which is
       exactly ``len + 8`` of every skipped frame, in releases of at most
       1,024 bytes (specification, section 6.3.1).
   * - statistics, total
     - The counter's value is lost. It is reported, and the next addition
       writes the delta alone with fresh check bits.
   * - statistics, last-seen word
     - That one delta is dropped and reported. The addition writes the
       present pre-counter value as the new last-seen word, so later counts
       are right.

5 Upsets by register class
==========================

The effect of one upset in each class of register is given in the next table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Register class
     - One upset
   * - triplicated register
     - Masked. The voters outvote the upset copy, and it is rewritten with the
       voted value on the next clock.
   * - reset synchronizer flop or local reset stage flop
     - Copy *k* of the domain's or unit's reset pulses, which resets copy *k*
       of every protected register it clears. The other two copies restore
       it on the first clock after the pulse, and logic reset by the
       majority does not see it. Masked.
   * - pop flop of an ingress input buffer (copy 0, drives ``rxf_pop``)
     - A word popped unasked waits in the spare slot, and a withheld pop
       moves nothing. Masked.
   * - pick registers of the fill's half-word arbiters
     - A staging write can be delayed by a cycle. No data is changed.
   * - ``txf_ready`` flop of a port
     - Masked while the transmit FIFO is open. The flop's ready stops two
       words short of the FIFO's own voted ready, so the FIFO still takes a
       word offered under a set flop. A cleared flop delays the word by a
       cycle. With a margin of one word, two writes in a row behind the
       last set flop filled the FIFO to 511 words, where its own ready is
       low, and a flip in that state lost the offered word. The flop is
       kept once with a wider margin rather than triplicated with a vote at
       the egress, because the margin costs one compare in the port and
       leaves the boundary's single net and the egress's last LUT as they
       are.
   * - entry of a triplicated distributed RAM
     - Masked by the vote on the read, and rewritten when the entry is next
       used. Two upsets in different copies of one entry before it is reused
       are not masked.
   * - entry of the commit-order queue (one block RAM per copy)
     - Masked by the bitwise vote of the three code words, whatever the
       number of flipped bits in one copy. Two upsets of the same bit in two
       copies leave one flipped bit after the vote, which the decoder
       corrects.
   * - configuration register
     - Masked, and each copy crosses into the fabric domain on its own
       synchronizer before the vote.
   * - outgoing FIFO register or per-copy synchronizer flop
     - Copy *k* of the synchronized word is wrong for up to two cycles. The
       vote of the three synchronized copies outvotes it, and the outgoing
       register is reloaded from the shared vote on the next clock. Masked.
   * - frame data register (bus, receive buffer output, rotators, partial
       words, FIFO output slots)
     - The frame leaves with a bad FCS and is counted in tx_fcs at the
       transmitting port. A header byte fails the realigner's check, and the
       frame is stored with the abort status.
   * - end flag of a word in the transmit MAC's word buffer (``cur_word``,
       ``next_word``)
     - Not protected. A cleared end flag makes the MAC send the next frame's
       words in the same frame, so two frames leave as one with a bad FCS,
       or, with the FIFO empty, filler is sent up to the 1,536-byte cut. A
       set end flag on a middle word splits the frame into two bad frames
       (known issues, section 4).
   * - descriptor word registered next to its RAM
     - Corrected by the decoder and reported as a corrected read of that
       descriptor RAM. If the word already holds a single-bit error, the pair
       is a double-bit error and the frame is skipped and counted as above.
   * - descriptor decoder pipeline register (picked code word, decoded
       start, length and flags) and the FIFO's load flag
     - Masked. These are triplicated groups (``u_code``, ``u_field``,
       ``u_read``).
   * - descriptor decoder ECC event flags (``unreported``, ``dec_fresh``,
       ``ecc_sec``, ``ecc_ded``)
     - Not protected. A flip loses or adds one ECC_LOG report of a
       descriptor RAM. The reader takes the error from the decoded flag, so
       no frame is affected.
   * - statistics pre-counter
     - Not protected. The next delta of that counter is wrong by the flipped
       bit's weight, modulo the pre-counter's range, and nothing reports it.
       Later deltas are right, because each is a difference of two readings.
   * - statistics event flag, and the scanner's registered copy of the flag
       under its index
     - Not protected. A cleared flag delays the counter's events until its
       next event sets the flag again, and a set flag starts an addition of
       zero. No count is lost.
   * - held host command (QSPI write address and data, table operation,
       index and data)
     - Not protected. An upset in the few hundred nanoseconds between the
       host's write and its execution applies a different write.
   * - register unit flop loaded every cycle from voted state
       (``reg_ready``, ``failover_last``, ``alarm_n``, ``rd_data``), and the
       status and failover count synchronizers of the register domain
     - Not protected. A flip of ``reg_ready`` refuses the host access whose
       address phase ends in that cycle. A flip of ``failover_last`` or of a
       status or count synchronizer flop can set the reference or isolation
       bit of ALARM, which stays set until the host clears it. A flip of
       ``alarm_n`` drives one alarm pin wrong for one register cycle, and a
       flip of ``rd_data`` corrupts one read answer.
   * - power-on count or done flag (``psw_por``)
     - Masked by the vote of the three copies (section 2.1).
   * - clock multiplexer request or gate flop (``psw_clkmux``)
     - Masked. The flipped copy is outvoted in the gating LUT and in the
       other copies' voters, and it is loaded from the vote on its next edge
       (the clock and reset plan, section 1, ``make clkmux-test``).

6 Limitations
=============

The design does not mask the following upsets:

- two upsets in different copies of one register within one clock cycle,
  or in two copies of one distributed RAM entry before it is reused;
- two upsets in different copies of one transmit or register clock
  multiplexer flop within one clock cycle, or a transient in its gating or
  joining LUT, which drops, shortens or adds one clock pulse of that domain
  in all three copies;
- two upsets, however far apart in time, in different gate copies of a
  stopped multiplexer input, which nothing clocks or clears until the forced
  switch, so the interlock shuts the running input and the domain's clock
  stops until power-on (known issues, section 4);
- the held host commands, the statistics pre-counters, the register unit's
  single flops and the transmit MAC's word buffer of section 5;
- the fill's two address RAMs (``u_addr_high``, ``u_addr_low``) and their
  write controls, which are held once and keep a frame's addresses from its
  first staging writes until its push (known issues, section 4);
- strikes on routing shared by two copies, and on any hard block (PLL, DCS,
  DCCA, OSCG, I/O cells);
- a transient in the shared next-state logic of a ``SHARE`` group, or in
  the voter of its copy 0 (section 2.3);
- upsets of the device's configuration memory, which the customer's
  requirements do not address and this image does not scrub.

The commit-order queue's three block RAMs are placed by the placer and not
in the regions. The per-copy distributed RAMs are placed in the regions only
where their names match the floorplan's list (section 3).

7 Fault injection
=================

The fault campaign (``tb/fault``, ``make fault-short``, ``make fault-full``
and ``make fault-plant``) runs the integrated core in Verilator with mixed
traffic on all eight ports and checks every frame, commit, admission and
counter against the reference model (``runs/fault_injection.md``). It finds
its targets in the simulation model by module and register name. The
enumeration fails when a class, an ECC_LOG number or a queue copy is missing,
but a renamed register within a class that still has others drops out of the
list unnoticed. The classes are given in the next table with the flips made
on the RTL of commit 595418b. For the first three rows these are the samples
of the short list, because their full-list lines were last run on earlier
RTL, and the other rows give the full list. The netlist of commit d18e438
holds 45 groups more than that of 595418b (section 2.2). Among them are the
lookup addresses, which the full list's ``regs_ingress`` line flipped at
commit 1c02b9d (3,729 flips, all masked), and the read engine's ``u_arb``
and ``u_addr``, which no full-list line has flipped, because
``regs_egress`` last ran at commit 83f2760.

.. list-table::
   :header-rows: 1
   :widths: 36 22 20 22

   * - Class
     - Instances
     - Flips
     - Result
   * - triplicated register bit (``psw_tmr_copy``), every bit of every copy
     - 262 groups, 5,460 bits per copy
     - 1,497 sampled at 595418b
     - masked
   * - reset synchronizer flop (``psw_rst_sync``), both flops of every copy
     - 15 sets
     - 90 at 595418b
     - masked
   * - RAM word of the 36 ECC_LOG numbers, single and double flips
     - 37 RAMs
     - 37 and 37 at 595418b
     - corrected or reported, except the descriptor RAMs (known issues, T8)
   * - local reset stage (``psw_rst_stage``), every copy
     - 23 stages
     - 69
     - masked
   * - synchronizer flop (``psw_sync``): per copy in every FIFO and port
       toggle, packed copies in the control unit
     - 80 groups in three copies, 27 control instances
     - 2,640 and 262
     - masked
   * - outgoing Gray register of a FIFO (``u_copy<k>_wcross``,
       ``u_copy<k>_rcross``)
     - 48 groups in three copies
     - 1,296
     - masked
   * - commit-order queue write and read stage (``write``, ``write_addr``,
       ``write_data``, ``read_code``, ``rcode``)
     - 5 groups in three copies
     - 270
     - masked
   * - flop kept once (``txf_ready`` of each port, the fill's four pick
       registers), each bit flipped from 0 and from 1, 20 times at nine
       tenths load
     - 12 registers, 16 bits
     - 640
     - masked at 08595b2 (at 595418b, flips of ``txf_ready`` let frames
       leave with wrong bytes after 555 flips)
   * - commit-order queue entry, single and double flips at every one of the
       256 addresses of each copy
     - 3 RAMs of 256 x 29
     - 768 and 768
     - masked, each entry decoded as written at its pop

A flip of a reset flop or a local stage asserts copy *k* of its reset at once,
and the campaign shows that no copy of another index changed before any
clock edge and that every group agrees again within 60 us. A flop kept once
is flipped from 0 and from 1, each time in a cycle in which it holds that
value, so that both directions of the upset are made. Every class has a planted
run that the campaign must fail: the same flop flipped in two copies and held
for 2,000 fabric cycles (synchronizers, outgoing registers, queue stages), a
local stage cleared in two copies, a flop kept once held at its flipped value
for 2,000 cycles, and two data bits flipped alike in two copies of a queue
entry.

The campaign does not flip the following:

- the three power-on copies (``psw_por``), which are outside ``psw_core``;
- entries of the per-copy distributed RAMs (pending commits and their
  addresses, admission records);
- the clock multiplexer copies (``psw_clkmux_copy``), which are outside
  ``psw_core`` and are flipped in their unit bench (``make clkmux-test``);
- the registers of section 5 that are not protected (descriptor decoder ECC
  event flags, statistics pre-counters and event flags, held host commands,
  register unit flops, the transmit MAC's word buffer) and frame data
  registers;
- combinational nets, so a transient in a shared next state or a voter is not
  modelled.
