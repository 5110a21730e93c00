..
   ===========================================================================
   clock_reset.rst  Clocks, crossings, resets and reference failover
   ===========================================================================

################################################
Alexandrite Payload Switch: Clock and Reset Plan
################################################

1 Clocks
========

Two PLLs run at all times, PLL A on ref_a and PLL B on ref_b. Each multiplies
its 25 MHz reference by 5 into the CLKOP feedback and runs its VCO at 750 MHz,
and its three outputs give the transmit, fabric and register clocks. The
fabric clock is switched between the PLLs by DCS0, the register and transmit
clocks by glitch-free fabric multiplexers (``psw_clkmux``), and the selection
is made by the supervisor. Every crossing between the clocks is asynchronous,
with no assumed phase relation. The clocks are listed in the next table.

.. table::

   ===========  =========  ==================================  ==============  =================
   Clock        Frequency  Source                              Constrained at  Constraint
   ===========  =========  ==================================  ==============  =================
   ref_a        25 MHz     oscillator on A6, PLL A input       25 MHz          LPF
   ref_b        25 MHz     oscillator on A19, PLL B input      25 MHz          LPF
   clk_tx_a/b   125 MHz    CLKOP of PLL A or B, divide by 6    derived         nextpnr, from PLL
   clk_fab_a/b  93.75 MHz  CLKOS of PLL A or B, divide by 8    derived         nextpnr, from PLL
   clk_reg_a/b  50 MHz     CLKOS2 of PLL A or B, divide by 15  derived         nextpnr, from PLL
   clk_fab      93.75 MHz  DCS0 output                         93.75 MHz       flow/clocks.py
   clk_reg      50 MHz     register multiplexer, DCCA          50 MHz          flow/clocks.py
   clk_tx       125 MHz    transmit multiplexer, DCCA          125 MHz         flow/clocks.py
   clk_sup      103 MHz    OSCG, 310 MHz divided by 3          125 MHz         flow/clocks.py
   rx0 to rx7   125 MHz    PHY receive clocks, PCLK pins       125 MHz         LPF
   qspi_sck     to 25 MHz  host                                25 MHz          LPF
   ===========  =========  ==================================  ==============  =================

The supervisor clock is constrained at 125 MHz so that timing holds for an
internal oscillator up to 21 % fast. Its tolerance is taken as 15 % (assumed,
from the device family's data). Every supervisor time below is given at the
nominal 103 MHz, and scales with the oscillator. Routing sets the clocks of
the table again (``flow/route_clocks.py``, which also names the PLL outputs
clk_tx_a/b and clk_reg_a/b). ``flow/check_constraints.py`` fails unless every
clock of the table is constrained once, at its frequency, in the LPF and
flow/clocks.py, and unless route_clocks.py sets each of its clocks once, at
the table's frequency.

DCS0 runs in glitchless mode (``DCSMODE "POS"``) with both select inputs tied
to ``dcs_sel``, so 0 selects PLL A and 1 PLL B. ``dcs_force`` switches it to
non-glitchless mode for the forced path of section 4. Each fabric multiplexer
has two flops per input, and each flop is held in three copies
(``u_copy0`` to ``u_copy2`` of ``psw_clkmux_copy``). The first flop samples
the input's enable, interlocked with the vote of the other input's gates, on
the rising edge of that input, and the second is the gate, loaded from the
vote of the three first flops on the falling edge. An input's gate therefore
opens only while the other's is shut and only while its own clock is low, so
the output never carries a short pulse. Each input's clock and its three
gates meet in one LUT, which passes the clock while at least two gates are
open, and a second LUT joins the two inputs ahead of the DCCA. The gates are
cleared asynchronously by ``txmux_clear``, which is the only way to shut the
gate of a stopped clock. The register multiplexer follows ``dcs_sel`` and the
transmit multiplexer follows ``txmux_en_a`` and ``txmux_en_b``. The enables
are never both high, and a selection is held until its gate has opened. The
supervisor holds each selection for at least 54 of its cycles. The
multiplexer's clock inputs carry ``noglobal``, because nextpnr promotes a net
with five or more clock loads to a primary clock line, and the three copies
give each input six (runs/lutram_regions.md).

A flipped flop is outvoted wherever it is read and is loaded again from the
vote on its next edge, so it neither drops, shortens nor adds an output
pulse. This rests on a LUT output that holds while one input changes without
changing the function's value, which is the same property the gating of the
clock input already relies on. ``flow/check_tmr.py`` fails unless each
multiplexer reaches the netlist as three kept copies whose voters read the
other two, and each input's gating LUT computes the clock AND the majority of
its three gates. The unit bench ``tb/unit/clkmux`` (``make clkmux-test``,
part of ``make test``) runs a multiplexer with upsets beside one without.
Each trial clears both, selects input A, switches to B and back, and flips
one flop of the first at a time that steps by 9.871 ns through the trial, so
the flips fall at every phase of both clocks and during both switches. Every
output edge must match the multiplexer without upsets, every high phase must
be half a period of one input and every low phase at least the shorter half
period. The results at commit f278a70 are given in the next table, with the
former single-flop multiplexer run on the same bench.

.. table::

   ====================  ===========  =====  =====  ==============  ======
   Clock pair (ns)       Multiplexer  Flops  Flips  Output pulses   Errors
   ====================  ===========  =====  =====  ==============  ======
   8.000 and 8.130       triplicated  12     720    50,649          0
   8.000 and 8.130       single flop  4      240    16,884          568
   20.000 and 20.100     triplicated  12     720    19,042          0
   20.000 and 20.100     single flop  4      240    6,347           487
   ====================  ===========  =====  =====  ==============  ======

On the transmit clocks a single flop disturbed the output in 30 to 56 of its
60 trials, by a lost, an added or a merged pulse, and ``make clkmux-test``
fails unless the single-flop multiplexer fails the bench. The bench is a zero-delay simulation, so it
does not show the hazard of a gate that changes while its clock input is in
transition at the LUT.

The register clock inputs (``clk_reg_a``, ``clk_reg_b``) reach the gate flops
through general routing, because all primary clock lines are taken. A routed
run of be8406e without every clock constraint showed 1.11 ns of skew on
``clk_reg_a`` between two flops of one gate chain and a hold violation of
0.44 ns, when both flops were clocked on the same falling edge. With the first
flop on the rising edge, the path between the two flops has half a period of
hold and setup margin (10 ns on the register clock, 4 ns on the transmit
clock), which exceeds that skew several times over. The remaining exposure is
the gate nets against the clock net at the multiplexer LUT. A vote of the
gates that falls before its clock falls at the LUT would shorten the last
pulse, so the skew between the gate flops' clock pins and the LUT's clock
input must stay below the gate flops' clock-to-output delay plus their nets.
The three gate copies sit in three columns (doc/floorplan.rst), so their nets
to the LUT differ in length. No tool run checks this, and it is listed in the
known issues.

2 Crossings
===========

Every signal that crosses between clock domains is listed in the next table,
with its synchronizer and the rule that its routed delay must meet. *Per
copy* means that each of the three copies of a triplicated signal crosses
through a two-flop synchronizer of its own (``psw_sync`` instances
``u_copy<k>_...``) and feeds the matching copy on the receiving side, whose
state the voters keep in step. *Gray* is a Gray-coded pointer, sent from a
plain register per copy that is loaded from the voted binary pointer in every
cycle. In the port FIFOs (``psw_afifo``) the flag leaves from the same
register, and the receiving side votes the three synchronized copies once
before its shared next state uses them. *Toggle* is a level that changes once
per event, and *level* one that is held until it is answered. *Quasi-static*
data are held unchanged from before their toggle or level is launched until
it has been answered, and are used only after the synchronized toggle or
level has been seen. The rules of the last column are those of the second
table of this section.

.. list-table::
   :header-rows: 1
   :widths: 14 26 44 16

   * - From, to
     - Signals
     - Synchronizer
     - Rule
   * - rx[p] to fabric
     - receive FIFO write pointer, write-side request flag
     - ``u_rxfifo``: Gray and flag, per copy (``u_copy<k>_wsync``), voted
       behind the synchronizers. Words through the block RAM.
     - Gray, level
   * - fabric to rx[p]
     - receive FIFO read pointer, read-side run flag
     - ``u_rxfifo``: Gray and flag, per copy (``u_copy<k>_rsync``), voted
       behind the synchronizers.
     - Gray, level
   * - fabric to tx
     - transmit FIFO write pointer and end-word pointer, request flag
     - ``u_txfifo``: Gray and flag, per copy (``u_copy<k>_wsync``), voted
       behind the synchronizers. Words through the block RAM.
     - Gray, level
   * - tx to fabric
     - transmit FIFO read pointer and run flag, frame report toggle and
       report word
     - ``u_txfifo``: Gray and flag, per copy (``u_copy<k>_rsync``), voted
       behind the synchronizers. Report toggle per copy
       (``u_copy<k>_toggle``) and one more triplicated stage
       (``u_fab_state``). Report word quasi-static, held for a whole frame
       (at least 84 byte times) and loaded on the report event.
     - Gray, toggle, quasi-static
   * - fabric to tx
     - fabric reset, as the clear of the frame report toggle and word
     - ``psw_port`` ``u_copy<k>_report_rst``: copy *k* of the port's fabric
       reset clears a two-flop ``psw_sync`` on the transmit clock, which
       clears copy *k* of ``psw_mac_tx.u_toggle``. The report word is cleared
       by the vote of the three.
     - asynchronous reset
   * - reg to fabric
     - PORT_ENABLE and learning enable
     - ``u_cfg_sync``: each copy of the configuration through two flops of
       its own, then voted (``u_vote_cfg``). The bits of one write may arrive
       one fabric cycle apart.
     - level
   * - reg to fabric
     - scrub and age ticks
     - ``u_copy<k>_tick_sync``: each copy's toggles through two flops of
       its own, an edge detector per copy (``u_tick``) that compares with
       the vote of the last values, cleared by power-on only
     - toggle
   * - reg to fabric
     - table request, operation, index and write data
     - ``u_copy<k>_tbl_req_sync``: each copy's four-phase request level
       through two flops of its own, voted before ``u_fseq``. Operation,
       index and data quasi-static, read by the forwarding table's issue
       logic.
     - level, quasi-static
   * - fabric to reg
     - table done, table read data, table scrub pass
     - ``u_copy<k>_tbl_done_sync``: each copy's done level through two
       flops of its own, voted. Read data quasi-static, loaded into
       TABLE_DATA when done is seen. ``u_copy<k>_pass_sync``: each copy's
       pass toggle through two flops, an edge detector per copy.
     - level, quasi-static, toggle
   * - fabric to reg
     - statistics pre-counter values
     - ``psw_stats``: four-phase handshake, ``u_req_sync`` and ``u_ack_sync``,
       two flops each way. Value and index quasi-static, registered in the
       register domain in every cycle.
     - level, quasi-static
   * - fabric, tx to reg
     - error log request, snapshot of the pending corrected and
       uncorrectable counts of every RAM
     - ``psw_ecclog`` ``u_req_sync``: request level, two flops. Snapshot
       quasi-static, copied into register-domain registers when the walker
       takes the synchronized request, and read from there.
     - level, quasi-static
   * - reg to fabric, tx
     - error log acknowledge
     - ``psw_ecclog_src`` ``u_ack_sync`` in ``u_fab`` and ``u_tx``: level,
       two flops
     - level
   * - qspi to reg
     - write and read request toggles, address and write data
     - ``psw_regs`` ``u_req_sync``: each of three copies of each toggle through
       two flops, then voted. Address and data quasi-static until answered,
       registered in the register domain in every cycle.
     - toggle, quasi-static
   * - reg to qspi
     - answer toggles, ready, read data
     - ``psw_qspi`` ``u_answer_sync``: each of three copies of each answer
       toggle through two flops, then voted. Ready through two flops. Read
       data quasi-static, driven out only after the answer has been seen.
     - toggle, level, quasi-static
   * - sup to reg
     - STATUS levels, failover count
     - ``u_status_sync`` and ``u_failover_sync``: two flops per bit. The
       count is Gray coded, so a bitwise synchronizer keeps it coherent.
     - level, Gray
   * - sup to fabric
     - port isolation
     - ``psw_rst`` ``u_hold_sync``: each copy's hold vote through two flops,
       voted again.
     - level
   * - sup to every domain
     - power-on reset and reset holds
     - ``psw_rst_tmr``: three ``psw_rst_sync`` copies per domain (section
       3.1). Each clock's activity flag (``psw_rst_alive``) has one more
       two-flop power-on synchronizer of its own. The tick, pass and table
       handshake copies of ``psw_regs`` are cleared by the fabric domain's
       triplicated power-on copies (``u_por_fab``), copy *k* by copy *k*.
     - asynchronous reset
   * - sup to tx_a, tx_b, reg_a, reg_b
     - multiplexer enables
     - ``psw_clkmux``: the first flop of each gate chain, in each of its
       three copies (``u_copy<k>``), on the rising edge of its input clock
       (section 1)
     - level
   * - tx_a and tx_b, reg_a and reg_b, each way
     - the other input's gates, as the interlock of each gate chain
     - ``psw_clkmux``: the vote of the other input's three gates into the
       first flop of each copy, then the gate flop half a period later
     - level
   * - every switched and receive clock to sup
     - activity flags (toggle every 16 cycles)
     - Two flops (``psw_clk_sup`` ``u_in_sync``). A receive clock's flag is
       sampled inside that port's monitor (``psw_clk_sup_port`` ``u_sync``).
     - toggle
   * - pins to sup
     - ref_a, ref_b (as data), PLL lock outputs
     - Two flops. Each reference is sampled inside its own monitor
       (``psw_clk_sup_ref`` ``u_sync``), the lock outputs by ``u_in_sync``.
     - pin
   * - pin to reg
     - MDIO read data
     - ``psw_mdio`` ``u_in_sync``: two flops, sampled a whole MDC half period
       after it changes
     - pin
   * - pin to qspi
     - chip select
     - asynchronous clear of the transfer state, by design (section 3.3)
     - pin

Every crossing leaves a flop or the voter of a triplicated group and ends on
the first flop of its synchronizer, on the clear of a reset synchronizer, or
(quasi-static data) on a register or logic of the receiving domain whose value
is used only after the synchronized toggle or level has been seen. Some of
these registers are loaded in every cycle (the host request words, the
statistics value and index) and others only after the toggle or level (the
table read data, the error log snapshot, the transmit report word). The
table's operation, index and write data enter the forwarding table's issue
logic without a register, because the host's index is set before its request
crosses and held until done. A crossing leaves a voter where a triplicated
source is voted (a SHARE group's request or answer level, the configuration,
the multiplexer enables, the supervisor's hold requests), and logic sits on
the receiving side before the first flop only in the table's issue logic and
where a reset synchronizer combines its inputs. What each kind of crossing
needs of its routed delay is given in the next table.

.. table::

   ==========================  ====================================================
   Rule                        Requirement on the routed delay
   ==========================  ====================================================
   Gray                        The skew between the bits of a pointer stays below
                               one period of the faster clock, so the sampled
                               value is the old or the new pointer.
   Toggle, level               No bound is needed for correctness. Each cycle of
                               delay adds one receiving cycle to the latencies
                               of this plan, which assume less than one period
                               of the faster clock.
   Quasi-static                The data settle at the receiving register before
                               it is loaded. That is at least two receiving
                               periods after the toggle or level launched with
                               them, which must first pass two synchronizer
                               flops. A delay below the shorter of the two
                               periods meets this with a period to spare.
   Asynchronous reset          Assertion is immediate and needs no bound. Release
                               may be sampled in either of two cycles by each
                               copy, which the voters absorb. A delay below one
                               period of the domain clock keeps the three copies
                               of a domain within one cycle of each other.
   Pin                         No bound inside the image. The pin's own budget is
                               in the I/O timing document.
   ==========================  ====================================================

``flow/check_timing.py`` applies the strictest of these to every crossing. It
reads every ``Max delay`` crossing line of the nextpnr log and fails when the
routed delay of a crossing exceeds the shorter of its two clock periods.
Because the shortest delay of any path is not negative, this bounds the skew
of a Gray pointer as well. Paths from pins and to pins are listed without a
bound. On the routed placement of commit d8e139e every one of the 60 bounded
crossings of seed 1 was within its bound, and none was over on seeds 2 and 3
(``runs/pnr_full_4.md``). The changes made for the crossings of be8406e are
recorded in ``runs/ctrl_timing.md``.

3 Resets
========

3.1 Reset synchronizers
-----------------------

Every clock domain has three reset copies from three synchronizers
(``psw_rst_tmr``, instances ``u_copy0`` to ``u_copy2`` of ``psw_rst_sync``,
two flops each with ``keep``). Each is asserted asynchronously and released
synchronously to its domain's clock. Copy *k* resets copy *k* of every
triplicated register and is placed in region *k* with it, and logic that is
not triplicated is reset by the majority of the three. One upset in one
synchronizer flop therefore clears one copy, which the voters restore, and
never the state of the other two copies. The asynchronous inputs are the
three power-on copies (``por_n[2:0]``) and the supervisor's hold request of
that domain, one copy per synchronizer. Each synchronizer copy is a kept
module with one LUT that votes the power-on copies and adds its hold request,
so the power-on copies reach the clear of its two flops through that one
LUT, placed with the copy. The hold request of copy *k* is the vote of the
supervisor's copy-*k* hold register, so a flip of one hold flop changes no
request. Taking the copy's own flop instead removed that voter from the
crossing, but one flip then reset one copy of a receive domain for a few
cycles, and the fault campaign lost frames to it (``runs/ctrl_timing.md``).
State that only power-on may clear is reset in
the fabric domain by its own three synchronizers (``u_por_fab``) and in the
register domain by ``por_reg_n``, so no flop outside the supervisor domain is
cleared by the power-on copies directly.

The power-on reset comes from three kept copies of a count on the supervisor
clock (``psw_por``, instances ``u_copy0`` to ``u_copy2`` in ``psw_top``), each
of which releases its output 513 cycles (about 5 us) after configuration. The
count is a 10-bit XNOR shift register (taps 10 and 7), which starts at zero
and reaches 10'h1F0 after 512 steps.
Every synchronizer takes the majority of the three, so one upset in a count
or its done flag can neither reset the image nor clear the configuration.

3.2 Reset of each domain alone
------------------------------

The sources of each domain's reset and what it does alone are given in the next
table. The reference model takes the fabric reset by the same rule.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Domain
     - Asserted by
     - Effect of its reset alone
   * - sup
     - power-on
     - Everything restarts as at power-up.
   * - fabric
     - power-on, forced failover, a switch while DCS0 is still forced
     - Staging, the commit and admission queues, the packer, realigner,
       queue manager, descriptor FIFOs and transmit readers are emptied. Every
       frame waiting for commit, admission, transfer or transmission is lost
       and not counted. Sequence numbers restart at 0 and every ring's free
       space returns to 16,384 bytes, written from byte 0. The fabric sides of
       the receive and transmit FIFOs restart, so their other sides discard
       their contents. The forwarding table, configuration and counters are
       kept. The statistics pre-counters are not reset, so no count that
       they hold is lost. A frame that ends on the wire while the fabric
       domain is in reset, or within five fabric cycles before it, is sent
       but not counted, because the reset clears both ends of its report
       crossing. A table operation in progress is repeated after the
       reset. The scrub and age tick detectors are reset by power-on only, so
       no tick is added or lost.
   * - tx
     - power-on, every failover
     - The transmit MACs stop, with TX_EN and TX_ER low, so a frame on the wire
       is cut short and its partner sees a bad FCS. The transmit FIFOs'
       contents are discarded, and a frame that the reader is writing at that
       moment is taken and dropped to its end, so transmission restarts on a
       frame boundary. Ring space is released as usual. The dropped frames are
       not counted. A frame whose last byte was driven on ``tx_d`` a cycle
       before the reset is counted once.
   * - reg
     - power-on, the supervisor before the first clock selection
     - The register sequencer, subordinate bus, MDIO master, error log engine
       and statistics engine stop, and the scrub and age ticks pause. Host
       accesses are refused with ready at 0. The MDIO master holds phy_rst_n
       low and repeats the PHY set-up after the reset. Configuration, ALARM,
       ALARM_MASK, the QSPI answer toggles and the counter RAM are cleared
       only by power-on reset and are kept. Fabric pre-counters keep counting
       and hold 86 us of events. A reset between the two writes of a
       statistics addition loses that one delta.
   * - rx[p]
     - power-on, isolation of port *p*
     - The MAC receive of the port stops, its receive FIFO discards its
       contents, and its partial frame in staging is discarded. The port is
       left out of every lookup and flood. Frames of the port already
       committed are still sent. Other ports do not wait.
   * - qspi
     - chip select high, and power-on for the request toggles and held
       words
     - Chip select high clears the transfer state, so a cut transfer leaves
       nothing behind. A completed write and the request toggles stay held
       until the register domain has taken them.

3.3 Ports in reset
------------------

No port accepts a transfer while the logic behind it is in reset. The RGMII
receive of a port discards frames while its receive domain or the fabric
domain is in reset, and the asynchronous FIFO between them runs only when both
sides have come out of reset and seen each other's pointers at zero. The
transmit pins are idle while the transmit domain is in reset. The QSPI slave
reports ready at 0 and discards the access while the register domain is in
reset, and an access whose address phase ends in the first cycle after the
reset is accepted with ready at 1. The MDIO master is idle while the register
domain is in reset. The testbench resets each domain alone in mid-traffic and
accesses the switch in the first cycle after each reset (``tb/top/tb_tests.cpp``,
tests ``reset_fabric``, ``reset_tx``, ``reset_reg`` and ``reset_rx``, and the
reset sweep of ``tb/unit/ctrl_smoke/tb_regs.v``). The four top-level tests run
on the integrated core, and all four passed in ``make tb-short`` in CI at
commit 2b1f59d.

3.4 Power-up state
------------------

Configuration ends with every flop at its configured value and every block
RAM at zero. The configured value of a flop is its reset value where it
has an asynchronous or synchronous set or reset, otherwise its initial
value in the RTL, otherwise zero. Zero is a valid code word of every SECDED
code of the design, so a scrub or read of a word never written reports
nothing. The three power-on counts start at zero (section 3.1), so every
domain is held in reset from the end of configuration until its own
synchronizers release it, whether its clock runs or not. Apart from the
power-on counts, no flop that a reset leaves alone may decide the state
after power-up.

The testbench starts the core in one of the two ways given in the next
table. A test line that names a Verilator start seed (``+verilator+seed+N``)
runs from a random start, every other line from the device start.

.. table::

   ==========  ==================================  ==========  ======================
   Start       Flops without an initial value      Block RAM   Lines
   ==========  ==================================  ==========  ======================
   device      zero                                zero        every other line
   random      random, drawn from the start seed   zero        power-up tests, seeds
                                                               1 to 8 (full list) and
                                                               2 (short list)
   ==========  ==================================  ==========  ======================

In both, every input is driven low or idle before the first evaluation and
``por_n`` is low from time 0. The testbench is built with
``--x-initial-edge``, so every reset that is asserted at time 0 acts at once
as the level clear does in the device, and a flop without a reset loads its
input once at that evaluation as the first clock edge would. Only the
resets bring up a random start, so it shows that no flop outside them
matters at power-up. Flops that synthesis maps with a synchronous set (281
at commit 638cadb, each loaded before use) start at 1 in the device and at
0 in the testbench until their first clock edge. The three power-up tests
passed on all eight start seeds at commit 2f8b19f
(``runs/power_up_counters.md``).

4 Reference failover
====================

4.1 Supervision
---------------

The supervisor (``psw_clk_sup``) runs on the internal oscillator and samples
both references, both lock outputs and the activity flags of the fabric,
transmit, register and eight receive clocks. Each reference is sampled by two
flops inside its own presence monitor (``u_ref_a``, ``u_ref_b``), and each
receive flag inside the monitor of its port (``g_port[p].u_port``), so every
monitor can sit next to the pins or the port it watches. Only registered,
voted flags travel between the monitors, the shared tick counter and the
sequencer. A monitor registers its result, and presence and lock pass one
more triplicated register (``u_ref``) before the sequencer uses them. The
tick counter registers its tick and unit flags, and each port monitor
registers them again on arrival. The sequencer's timer limits are registered
flags as well, and a restart of the timer is registered and takes effect one
cycle later, so each timed step lasts two cycles longer than its limit.

A reference is present after 103 cycles with edges and lost after 103 cycles
without a sampled rising edge. The monitor's two synchronizer flops and the
two registers on the way to the sequencer add four cycles, so a loss reaches
the sequencer 107 to 108 cycles (1.05 us) after the last edge at the pin. A switched clock counts as running after two toggles of its
activity flag, at most 32 of its own cycles. A receive clock whose flag shows
no toggle for four ticks of 26 cycles isolates its port. A receive clock
pause shorter than 0.5 us never isolates its port. The reset of the port
is asserted at most 108 cycles (1.05 us) after the clock stops, which is four
ticks and four registers (the two synchronizer flops, the isolation flag and
the hold flop). The port returns once its clock has run without a gap for 64
units of 1,664 cycles (1.03 ms). The sequencer state, its timers, the
failover count, the monitors and the flags between them are triplicated.
A lock output that drops while its reference runs causes no switch and shows
only in STATUS.

At the slowest oscillator (15 % slow, 87.8 MHz) the loss reaches the
sequencer after 1.20 us and a stopped receive clock isolates its port within
1.23 us. A 25 MHz reference stays high and low for at least 18 ns each (45 %
to 55 % duty, assumed), longer than the 11.4 ns period of that slowest clock,
so every rising edge is sampled and no phase is missed. The divider of the
oscillator is kept at 3.

4.2 Sequences
-------------

The supervisor's sequences and their times are given in the next table. The
register domain is reset only at power-up, and the configuration is cleared
only by power-on reset, so no failover loses configuration.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Case
     - Sequence
     - Time
   * - power-up
     - All domains held. The DCS is in non-glitchless mode. When a reference is
       present and its PLL locked, it is selected (A when both are) and its
       multiplexer gates are enabled. Once all three switched clocks run, the
       DCS returns to glitchless mode, and every reset is released when the
       clocks are seen running in that mode. If the clocks do not run within
       10 us of the selection, the selection starts again. If they do not run
       within 10 us of the return to glitchless mode, the DCS is forced again
       with every domain still held, the clocks are awaited once more, and
       the DCS then stays in non-glitchless mode.
     - about 1.5 us after presence and lock, plus 10 us per retry
   * - power-up, one reference absent
     - As above. Reference A is selected as soon as it is present and its PLL
       locked, reference B once it has been present and locked for 10 us with A
       still not. The absent reference raises the reference alarm.
     - as above, plus 10 us for B
   * - loss, PLL still running
     - The DCS and the register multiplexer follow ``dcs_sel`` to the other
       PLL while the failed one still runs. The transmit domain is held in
       reset, both transmit gates are shut, and after 54 cycles (0.5 us) the
       new gate is opened. When the three switched clocks run, the transmit
       reset is released and the failover count advances. The fabric domain is
       not reset.
     - about 2.2 us from the loss
   * - loss, PLL stopped
     - As above, but the switched clocks do not run within 1,035 cycles
       (10 us). The supervisor then holds the fabric and transmit domains in
       reset and clears both multiplexers' gates, which also stops the
       register clock cleanly. 54 cycles later it forces the DCS across in
       non-glitchless mode, and after 105 cycles (1 us) in all the gates are
       free to open on the new PLL. When the clocks run, the count advances
       and the DCS returns to glitchless mode with both domains still held.
       Both resets are released once the clocks are seen running in
       glitchless mode. The register domain only pauses. The force is
       repeated every 10 us until the clocks run. If the clocks do not run
       within 10 us of the return to glitchless mode, the DCS is forced again
       as at power-up.
     - about 14.0 us from the loss, forwarding within 48.5 us
       (the specification, section 9.3), 10.6 us more if the return to
       glitchless mode fails
   * - loss, DCS still forced
     - Only after a return to glitchless mode that failed. The transmit and
       fabric domains are held and both transmit gates are shut, and
       ``dcs_sel`` moves 54 cycles later, when the new gate is opened. When
       the three switched clocks run, both resets are released and the count
       advances.
     - about 2.2 us from the loss, with the fabric reset

The DCS returns to glitchless mode after a forced switch so that a later loss
with the PLL running is switched glitch-free again and leaves the fabric
domain running.

In non-glitchless mode DCS0 passes the selected clock at once and at any
phase, so the first pulse of the new clock can be short. Wherever the DCS is
cut in that mode, by setting ``dcs_force`` in the stopped case or by moving
``dcs_sel`` while the force is still set, the fabric and transmit holds are
asserted first and the cut follows on the gap flag of the sequencer, 54
supervisor cycles later. The fabric reset then reaches the clear of every
fabric flop before the first edge of the new clock, so the units that feed
the state that the fabric reset keeps (section 3.2) are already in reset when
that edge arrives. The asynchronous path of the fabric reset and the bound of
each segment are given in the next table.

.. table::

   ==================================================  ========  =================================
   Segment                                             Bound     Source of the bound
   ==================================================  ========  =================================
   hold register copy *k* and its voter to the clear   8.00 ns   crossing rule of section 2,
   of synchronizer copy *k*, through its LUT                     ``flow/check_timing.py``
   synchronizer flop, clear to output                  1.00 ns   assumed, I/O timing document,
                                                                 section 7
   synchronizer to the clear of each unit's local      10.67 ns  fabric clock period, recovery
   stage (``psw_rst_local``)                                     path
   local stage flop, clear to output                   1.00 ns   assumed, as above
   local stage to the clears of the unit's flops       10.67 ns  fabric clock period, recovery
                                                                 path
   total                                               31.34 ns
   ==================================================  ========  =================================

The lead is at least 432 ns, 54 cycles at the 125 MHz constraint of the
supervisor clock, which is more than 13 times the path. The two fabric
segments are bounded only as recovery paths of the fabric clock, which misses
its target in the routed image (known issues). The lead still covers the path
while each of them stays below 210 ns, about twenty fabric periods. A
zero-delay simulation can check the order of the hold and the cut, but no run
checks their spacing against the routed delays.

A loss while the other reference is absent causes no switch. The domains run
on without a reset when the reference and its PLL return.

The testbench covers the two loss cases and power-up with either reference
absent (``tb/top/tb_tests.cpp``, tests ``ref_loss_running``,
``ref_loss_stopped``, ``power_up_no_ref_a`` and ``power_up_no_ref_b``, and
``tb/unit/ctrl_smoke/tb_sup.v``, which also runs a loss with the PLL running
after a forced failover and checks the hold lead before every forced cut).
All four top-level tests and the bench passed in CI at commit 2b1f59d.

4.3 Limitations
---------------

A PLL that has lost its reference runs on for up to 1 us before the switch,
at a frequency that the device data do not bound. The logic on it is assumed
to stay within timing for that time, which no run can show. No PLL relock is
on the failover path, because the lock time is not specified tightly enough to
budget.

The flops of the transmit and register multiplexers (``psw_clkmux``) are
triplicated, so one flip is masked (section 1). Two flips in different copies
of one flop within a clock cycle, and a transient in a gating or joining LUT
or on the DCCA's input, still drop, shorten or add a pulse of the transmit or
register domain in all three copies at once (the radiation document,
sections 5 and 6).
