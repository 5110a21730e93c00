..
   ===========================================================================
   interface.rst  Ports, register map and host protocol
   ===========================================================================

#############################################
Alexandrite Payload Switch: Interface
#############################################

1 Design
========

The flight image connects to eight RGMII PHYs, their shared management bus, a
host on quad SPI, two 25 MHz reference oscillators and three alarm lines. The
PHYs sit at 2.5 V on the left and right sides of the package, four each, and
the host, the oscillators and the alarms at 3.3 V on the top. Every behaviour
that can be seen at these pins and in the register map is given here, with the
outcome wherever two requests can meet on one address or resource (section 8).

2 Pins
======

The top-level ports of ``psw_top`` are listed in the next table. Vectors
indexed by port carry port *p* at bit *p*, and the 4-bit RGMII data of port
*p* at bits ``[4p+3:4p]``. The pin, bank and DQS group of every port bit are
given in the pin and bank plan (the pinout document), which is generated from
the device database together with the LPF.

.. table::

   =================  =====  ========  ============  =======================================
   Port               Dir    Standard  Clock         Function
   =================  =====  ========  ============  =======================================
   ref_a              in     LVCMOS33  --            25 MHz reference of PLL A
   ref_b              in     LVCMOS33  --            25 MHz reference of PLL B
   rgmii_rxc[7:0]     in     LVCMOS25  --            PHY receive clocks, on PCLK pins
   rgmii_rx_ctl[7:0]  in     LVCMOS25  rgmii_rxc[p]  RX_DV rising, RX_DV xor RX_ER falling
   rgmii_rxd[31:0]    in     LVCMOS25  rgmii_rxc[p]  bits 3:0 rising, 7:4 falling
   rgmii_txc[7:0]     out    LVCMOS25  clk_tx        transmit clock, 76 delay taps late
   rgmii_tx_ctl[7:0]  out    LVCMOS25  clk_tx        TX_EN rising, TX_EN xor TX_ER falling
   rgmii_txd[31:0]    out    LVCMOS25  clk_tx        bits 3:0 rising, 7:4 falling
   mdc                out    LVCMOS25  clk_reg       management clock, 2.27 MHz
   mdio               inout  LVCMOS25  mdc           management data, pulled up on the board
   phy_rst_n          out    LVCMOS25  clk_reg       reset of all eight PHYs, active low
   qspi_sck           in     LVCMOS33  --            host clock up to 25 MHz
   qspi_cs_n          in     LVCMOS33  async         host chip select, active low
   qspi_io[3:0]       inout  LVCMOS33  qspi_sck      host data
   alarm_n[2:0]       out    LVCMOS33  clk_reg       alarms 2 to 0, active low (section 7)
   =================  =====  ========  ============  =======================================

The supervisor clock comes from the internal oscillator and has no pin.

3 RGMII
=======

3.1 Function
------------

Each port follows RGMII at 1 Gb/s: 125 MHz, four data lines and one control
line per direction, both clock edges used. The PHYs must run with their
internal RGMII clock delays off in both directions, set by their strapping
pins. The receive data pass six delay taps and are captured by IDDRX1F cells
on the receive clock after its primary network, and the transmit clock leaves
76 delay taps (about 1.9 ns) after its data. Receive bytes are taken between
RX_DV rising and falling, the preamble and SFD are removed, and a frame with
RX_ER while RX_DV is high, preamble and SFD included, is counted in
rx_phy_error. While a port's transmit domain is in
reset, its TX_EN and TX_ER are low. Only 1 Gb/s full duplex is supported.

A frame is sent with seven preamble bytes, the SFD, the stored frame including
its received FCS, and at least 12 bytes of gap. A frame aborted by an
uncorrectable memory error continues with TX_ER asserted from the first
affected byte, and its last four bytes carry the inverted FCS.

3.2 Timing budget
-----------------

The receive and transmit budgets, with every assumed figure marked, are in
the I/O timing document, sections 3 and 4.

4 Host register bus
===================

4.1 Transfers
-------------

The host is the master of a quad SPI bus in mode 0. Every phase uses all four
data lines, most significant nibble first. The host drives on the falling edge
of SCK and the slave samples on the rising edge, and the slave drives on the
falling edge. A transfer starts at the falling edge of chip select and has the
phases given in the next table, counted in SCK cycles from 0.

.. table::

   ========  ========  ==========================================================
   Phase     Cycles    Content
   ========  ========  ==========================================================
   command   0 to 1    0x02 write, 0x0B read, any other value makes no access
   address   2 to 5    16-bit byte address of a 32-bit register
   dummy     6 to 13   turnaround in cycles 6 to 11, then the slave drives 0xA in
                       cycle 12 and ``{0, write_done, read_valid, ready}`` in 13
   data      14 to 21  32 bits, driven by the host (write) or slave (read)
   ========  ========  ==========================================================

The host must release the data lines after cycle 5 and, in a write, drive them
again only from the falling edge that ends cycle 13. The slave drives the lines
in cycles 12 to 21 of a read and 12 to 13 of a write, and releases them at once
when chip select rises. The status byte has the bits given in the next table.

.. table::

   =====  ==========  =========================================================
   Bit    Name        Meaning
   =====  ==========  =========================================================
   7:4    --          0xA, marks a slave that drives the bus
   3      --          0
   2      write_done  the previous write has been applied, and a write is
                      accepted only with this bit set
   1      read_valid  the data phase of this read holds register data
   0      ready       the register domain was out of reset when the address
                      was taken (cycle 5)
   =====  ==========  =========================================================

A write is accepted when its status byte shows ready and write_done, and it is
applied only after the host has driven its eighth data nibble (cycle 21). A
write that is not accepted, or whose chip select rises before cycle 21, is
discarded and leaves no trace. A read returns register data when its status
byte shows read_valid. Otherwise its data phase returns 0 and the host repeats
the read. The read request leaves the SCK domain at the rising edge of cycle 5,
and its answer toggle must be sampled by the rising edge of cycle 10, five SCK
periods later (200 ns, ten register cycles at 25 MHz). The request synchronizer,
the sequencer and the answer toggle take about five of those cycles, which
leaves about five register cycles from the subordinate strobe to its
acknowledgement. A unit that answers later makes every read of it at 25 MHz
return read_valid at 0, and the host must then lower SCK. In a run of the
control smoke bench (``tb/unit/ctrl_smoke/tb_ctrl.v``) at 25 MHz, instrumented
to count retries, every read of ``psw_regs``, the statistics, the error log and
the MDIO registers was answered on its first attempt (``runs/ctrl_area.md``).
A statistics read that meets an addition in progress waits up to five more
register cycles and can then need a repeat.

4.2 Timing budget
-----------------

The budget of the host bus at 25 MHz, with every assumed figure marked, is in
the I/O timing document, section 5.

5 Register map
==============

Every register is 32 bits wide at a byte address that is a multiple of 4. An
access to an address that is not listed reads 0 and ignores writes, and a
write to a read-only register is ignored. Field bits that are not listed read
0. The registers are listed in the next table, where *Reset* is the value
after power-on and *Cleared by* names the resets that restore it: *power-on*
only, or *reg*, which is power-on and every register-domain reset.

.. table::

   =======  =================  ======  ==========  ==========  ==============================================
   Address  Name               Access  Reset       Cleared by  Fields
   =======  =================  ======  ==========  ==========  ==============================================
   0x0000   ID                 RO      0x50535701  --          fixed identifier
   0x0004   STATUS             RO      --          --          [0] active reference (0 A, 1 B), [1] ref_a present,
                                                               [2] ref_b present, [3] PLL A lock, [4] PLL B lock,
                                                               [5] DCS forced since power-on, [15:8] port isolated,
                                                               [23:16] receive clock running
   0x0008   ALARM              RW1C    0           power-on    [0] memory, [1] reference, [2] port (section 7)
   0x000C   ALARM_MASK         RW      0x7         power-on    [2:0] enable of each alarm line
   0x0010   FAILOVER_COUNT     RO      0           power-on    [15:0] reference switches since power-on
   0x0020   PORT_ENABLE        RW      0xFF        power-on    [7:0] port may receive and be a destination
   0x0024   SWITCH_CTRL        RW      0x1         power-on    [0] learning enable
   0x0028   AGE_TIME           RW      300         power-on    [15:0] ageing time in seconds, 0 disables ageing
   0x0030   TABLE_CMD          RW      0           reg         [1:0] op (0 read, 1 write, 2 flush dynamic
                                                               entries, 3 invalidate), [12:2] index (set in
                                                               [12:4], way in [3:2]), [31] busy (RO)
   0x0034   TABLE_DATA_LO      RW      0           reg         entry bits [31:0]
   0x0038   TABLE_DATA_HI      RW      0           reg         entry bits [63:32]
   0x0040   SCRUB_CTRL         RW      0x1         power-on    [0] scrub enable
   0x0044   SCRUB_PASSES       RO      0           power-on    [31:0] completed passes over the table RAM
   0x0050   MDIO_CMD           RW      0x80000000  reg         [30] read, [25:21] PHY address, [20:16] register,
                                                               [15:0] write data, [31] busy (RO)
   0x0054   MDIO_DATA          RO      0           reg         [15:0] last read data
   0x0058   MDIO_STATUS        RO      0           reg         [0] power-up PHY set-up done
   0x0100   ECC_LOG[r]         RW      0           power-on    r = 0 to 35 at 0x0100 + 4r: [15:0] corrected,
                                                               [31:16] uncorrectable, both saturating
   0x0200   ECC_LAST           RO      0           power-on    [5:0] RAM of the last uncorrectable error,
                                                               [31] valid
   0x1000   STAT[p][c]         RO      0           power-on    64-bit counter at 0x1000 + 8(16p + c): low word
                                                               at +0, high word at +4
   =======  =================  ======  ==========  ==========  ==============================================

The layout of a forwarding-table entry is given in the unit interface chapter,
section 5, and the rules of every table access in the specification, section
4.3. The RAM number *r* of ECC_LOG is that of the unit interface chapter,
section 7.

5.1 Register behaviour
----------------------

The side effects and rules of the registers are listed in the next table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Register
     - Behaviour
   * - STATUS
     - Supervisor levels synchronized into the register domain, up to three
       register cycles late. Bit 5 is set once the supervisor has forced the
       DCS across in its non-glitchless mode, at a failover with the PLL
       stopped or at a power-up whose clocks do not run after the return to
       glitchless mode.
   * - ALARM
     - A bit is set in every cycle in which its cause is present (section 7)
       and stays set until it is cleared. A write of 1 clears it unless its
       cause is present in the same cycle.
   * - FAILOVER_COUNT
     - Counts switches of either kind and wraps at 65,536. The selection at
       power-up is not counted.
   * - PORT_ENABLE
     - Reaches the fabric domain two to three fabric cycles after the write.
       A frame whose end word is taken from the receive FIFO while its bit is
       clear is discarded and counted nowhere. A lookup made while a bit is
       clear leaves that port out. Frames already admitted are still sent.
   * - SWITCH_CTRL
     - Learning enable. It applies to learns issued after it reaches the
       fabric domain.
   * - AGE_TIME
     - One age sweep of all 512 sets every AGE_TIME / 4 seconds, so an idle
       dynamic entry expires between 3/4 and 1 times AGE_TIME after its last
       refresh. The value 0 stops ageing.
   * - TABLE_CMD
     - A write starts the operation only while busy is clear, and a write
       while busy is ignored. A read returns the op and index of the last
       operation started. Op 0 loads the entry at the index into TABLE_DATA.
       Op 1 stores TABLE_DATA at the index as it stands, valid, static and age
       bits included, and the table does not check that the address belongs
       to the set, so an entry stored in another set is never found by a
       lookup. Op 2 clears the valid bit of every dynamic entry of all 512
       sets and ignores the index. Op 3 clears the valid bit of the one entry
       at the index, static or not. Ops 2 and 3 leave the other fields, so a
       later read returns them. Busy clears once the operation has left the
       table pipeline and its answer has crossed back.
   * - TABLE_DATA_LO, TABLE_DATA_HI
     - Writes while TABLE_CMD is busy are ignored. Op 0 loads both words when
       it completes, and the other ops leave them as written. Bits [63:55] of
       a stored entry are kept with it and returned by later reads, and they
       have no effect on forwarding. A learned entry has them at 0. A read of
       a way with a double-bit error returns its bits as read with the valid
       bit at 0, and every access that finds such a way rewrites it as an
       all-zero invalid entry.
   * - SCRUB_CTRL
     - Clearing bit 0 stops the scrub ticks of every agent.
   * - SCRUB_PASSES
     - Counts completed scrub passes over the forwarding table.
   * - MDIO_CMD
     - A write starts one management frame only while busy is clear
       (section 6). Busy is set from every reset until the power-up set-up is
       done. A read returns the fields of the last frame started, including
       the frames of the set-up.
   * - MDIO_DATA
     - The data of the last read frame, including the reads of the set-up.
   * - ECC_LOG[r]
     - A RAM reports at most one corrected and one uncorrectable event per
       read of a word (of a set, for the forwarding table), whichever of its
       code words was in error. The log takes the events in rounds, one RAM per register
       cycle. The fabric and transmit domains hold their events until the
       next round in 2-bit counts per RAM that saturate at 3, so a RAM that
       reports more than three events of one kind between two rounds is
       logged with three. The statistics RAM (r = 35) is held the same way in
       the register domain. A round takes 36 register cycles and one more for
       every host access to ECC_LOG in it. Each half saturates at 65,535. A
       write of any value to a listed address clears both halves, and writes
       to 0x0190 to 0x01FC are ignored. A fabric or transmit reset
       discards the events of its domain that the log has not yet taken, and
       a register-domain reset pauses the log while the events wait in the
       saturating counts.
   * - ECC_LAST
     - Written whenever the log adds an uncorrectable count, so among the RAMs
       of one round the highest number is kept. It is never cleared after
       power-on.
   * - STAT[p][c]
     - Counters run from power-on and are never cleared, and writes are
       ignored. Reading the low word of a counter latches its high word, and
       one latch serves all counters. A read of the high word of the counter
       whose low word was read last returns the latched word, on every repeat,
       and a read of any other high word returns the high word stored at the
       time of the read. An event reaches its counter within one pass of the
       statistics scanner and one addition while the register clock runs
       (under 26 us, the specification, section 7.4). A fabric reset loses no
       count. A register-domain reset between the two RAM writes of an
       addition loses the events of that one addition, and so does a
       double-bit error in the counter's last-seen word. A total with a
       double-bit error restarts from 0 at its next addition, and a read
       returns it as stored. Reads in the first 256 register cycles after the
       register domain starts, while the counter RAM is cleared, are answered
       after the clear. Addresses 0x1400 to 0x1FFC read 0.

5.2 Statistics counters
-----------------------

Every port has the sixteen counters of the next table. The byte counters
count the frame bytes including the FCS. A reset adds no count for the frames
that it discards (the clock and reset plan, section 3.2), so a frame committed
before a fabric reset stays in rx_frames and is counted nowhere at egress.

.. table::

   ===  ============  ============================================================
   c    Name          Counts, and when
   ===  ============  ============================================================
   0    rx_frames     good frames received on port *p*, at their commit, those
                      with an empty mask included
   1    rx_bytes      the bytes of the frames of rx_frames
   2    rx_crc        frames with a wrong FCS, when their end word is taken from
                      the receive FIFO
   3    rx_runt       frames under 64 bytes, likewise
   4    rx_oversize   frames over 1,518 bytes, likewise
   5    rx_reserved   frames to 01-80-C2-00-00-00 to 01-80-C2-00-00-0F, likewise
   6    rx_overflow   frames cut by a full receive FIFO, likewise
   7    rx_phy_error  frames with RX_ER, likewise
   8    rx_ecc        frames with an uncorrectable receive FIFO word, likewise,
                      and committed frames with an uncorrectable staging word,
                      when the packer reaches their last word
   9    egress_drop   frames in whose lookup mask port *p* was not granted for
                      lack of ring space, at the admission
   10   tx_frames     frames sent on port *p* without TX_ER, when the transmit
                      MAC's report of the frame reaches the fabric domain
   11   tx_bytes      the bytes of the frames of tx_frames
   12   tx_abort      frames sent with TX_ER (abort mark, underrun, a frame cut
                      at 1,536 bytes), at the report
   13   tx_fcs        frames of tx_frames whose FCS did not match their bytes on
                      transmit, at the report
   14   rx_filtered   frames of rx_frames whose mask was empty, at their commit
   15   ring_abort    frames that the realigner stored for port *p* with the
                      abort status, when their descriptor is published
   ===  ============  ============================================================

A frame with one uncorrectable staging word is counted in rx_frames and
rx_ecc of its source and in ring_abort of every admitted destination, and it
is not sent. When one received frame has several faults, one code is counted,
in the order of the unit interface chapter, section 3.

6 PHY management
================

The MDIO master sends IEEE 802.3 clause 22 frames with a 32-bit preamble. MDC
is the register clock divided by 22, 2.27 MHz with 220 ns high and low, above
the clause's 400 ns period with the references fast. The master changes mdio and
its output enable only while MDC is low, and takes read data on the rising edge, from a two-flop
synchronizer, so the value taken stood on the pin 400 ns after the rising edge
on which the PHY starts to drive, against the 300 ns that a PHY may take (budget in the I/O timing
document, section 6). A write of
MDIO_CMD starts a read or a write of one PHY register while busy is clear, and
MDIO_DATA holds the read value once busy is clear again.

After power-on, phy_rst_n is held low for 10 ms (a) after the register domain
starts, and 5 ms (a) after its release the master sets up PHY addresses 0 to 7
in turn. It reads register 4, writes it back with bits 10 (pause) and 11
(asymmetric pause) cleared, then reads register 0 and writes it back with bit
9 (restart auto-negotiation) set and bit 15 (reset) cleared, leaving
auto-negotiation enabled as the PHY has it after reset. Bit 15 is cleared
because a PHY read while still in its self-clearing reset shows it set, and
writing it back would reset the PHY again. MDIO_STATUS bit 0 is set when the
set-up is done, and MDIO_CMD reads busy until then. A register-domain reset
repeats the PHY reset and the set-up, and it occurs only at power-up outside
of tests. The two figures marked (a) are assumed and must be checked against
the PHY's data sheet.

A read whose second turnaround bit is high, or whose data are 0xFFFF, is taken
as a PHY that does not answer, because the pull-up holds mdio high when no PHY
drives it. The set-up writes such a PHY all the same, with the fixed values of
the next table in place of the read value, so that a PHY that missed the read
but takes the write negotiates as an answering PHY with common reset values
would.

.. table::

   ========  ======  ==========================================================
   Register  Value   Content
   ========  ======  ==========================================================
   4         0x01E1  selector 00001 (IEEE 802.3), 10BASE-T and 100BASE-TX at
                     half and full duplex, no pause, no next page
   0         0x1340  auto-negotiation enabled and restarted, full duplex, speed
                     code 1000 Mb/s, reset, loopback, power-down and isolate
                     clear, reserved bits 0
   ========  ======  ==========================================================

The 1000BASE-T abilities are advertised in register 9, which the set-up leaves
at its reset value.

7 Alarms
========

The three alarm lines are driven from the register domain. Line *i* is low
while ALARM bit *i* and ALARM_MASK bit *i* are both set. The causes of each
bit are given in the next table.

.. table::

   ====  ===========  ==========================================================
   Bit   Alarm        Set while
   ====  ===========  ==========================================================
   0     memory       the error log adds an uncorrectable count to ECC_LOG of any
                      RAM (one cycle per addition)
   1     reference    STATUS bit 1 or 2 is clear (a reference is absent), and for
                      one cycle after each change of FAILOVER_COUNT
   2     port         any bit of STATUS[15:8] is set (a port is isolated for a
                      stopped receive clock)
   ====  ===========  ==========================================================

Bits 1 and 2 are set within four register cycles of a change of the
supervisor's status, and bit 0 in the register cycle after ECC_LOG shows the
count. From the handshake of the error log (``psw_ecclog``), an uncorrectable
read in the fabric or transmit domain is added to ECC_LOG within 170 register
cycles (3.4 us), and every host access to ECC_LOG in that time adds one
cycle. This bound is derived from the RTL and no run has measured it. Each
line follows its bit one register cycle later. The lines are high from
power-on until the register domain runs. ALARM and ALARM_MASK are cleared
only by power-on reset, so a register-domain reset alone leaves the lines as
they were.

8 Ordering and contention
=========================

The outcome of every case in which two requests meet on one address or
resource is given in the next table. Where the order is free, the table says
so.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Forwarding-table accesses in flight
     - One pipeline (I, R, D, C, W). Stage I issues one access per cycle in the
       order learn of the last looked-up commit, lookup of the oldest commit,
       host access, age step, scrub step, except that a host, age or scrub
       access that has waited 32 cycles goes ahead of the next lookup. An
       access whose set is in R or D waits in I and nothing else issues while
       it waits. An access in C or W passes its result on to the next access
       to its set, so accesses to one set issue at least three cycles apart.
       Each access therefore sees the result of every access issued before it,
       and among requests of one cycle the order of priority decides (a learn
       and a host write of one entry in one cycle: the host write is the
       last).
   * - Lookups and learns of several commits
     - Each frame is looked up before its own learn and after every earlier
       frame's learn, in commit order. Two frames from one new address create
       one entry, and a lookup behind a station move sees the new port.
   * - Commits of one cycle
     - Frames whose last half-words land in one cycle commit in rotating port
       order. The order between sources is otherwise free, so the reference
       model checks admissions per source port in sequence order.
   * - Admission and release of one port in one cycle
     - The admission decision uses the free space before that cycle's releases.
       The testbench reports the admission event of a cycle before its release
       events.
   * - Ring port B
     - Pending-word write first, then transmit read, then scrub step. A transmit
       read of a word that port A writes in the same cycle waits one cycle.
       Rewriting the pending word leaves the bytes of the frames before it
       unchanged, so a read of that word before or after the rewrite returns
       the same bytes for them.
   * - Scrub step against functional writes
     - The step is abandoned when any functional write reaches the word between
       its read and its write-back, and the agent moves on (the word was just
       rewritten). A word with a double-bit error is never written back,
       except in the forwarding table, where the way is rewritten as an
       invalid entry (section 5.1). An agent never writes a word in a cycle in
       which the other port reads it.
       Table and statistics scrub steps are ordered with the other accesses of
       their pipeline and never need to be abandoned.
   * - Transmit reads and a frame still being written
     - A descriptor is published in the cycle after its frame's last ring
       write, so the reader never reads a word of a frame that is still being
       written.
   * - Host accesses during a reset
     - Refused. The status byte shows ready at 0, a write is discarded, and a
       read returns 0 in its data phase. An access whose address phase ends in
       the first register cycle after the reset is accepted when its status
       byte shows ready, and it is then applied. A table operation that a
       fabric reset interrupts is repeated after the reset, and TABLE_CMD stays
       busy until it is done.
   * - Transfer cut by chip select
     - A transfer whose chip select rises before the rising edge of cycle 21 is
       discarded and never completed by a later transfer. A write that reached
       cycle 21 is applied even if chip select rises 20 ns after that edge,
       because its address, data and request are held outside the chip-select
       clear until the register domain has taken them.
   * - Two writes in quick succession
     - The second is accepted only if the first has been applied (write_done in
       its status byte). Otherwise it is discarded and the host repeats it.
   * - A read behind a write that is not yet applied
     - The register domain serves a waiting write before a waiting read, so
       a read accepted while the previous write is pending returns the value
       after that write.
   * - Host read of a counter during a statistics addition
     - The counter RAM serves one operation at a time, in the order power-on
       clear, host read, addition, scrub step. A read returns the total before
       or after an addition, never a partial one, and waits at most one
       addition (5 register cycles).
   * - A read while an earlier read is unanswered
     - The new read is not issued and shows read_valid at 0. The host repeats
       it.
   * - Clearing write and a new event on ALARM or ECC_LOG
     - The event wins. The ALARM bit stays set, and the ECC_LOG entry restarts
       from the events added in the cycle after the clear.
   * - Two counters read interleaved
     - The high-word latch holds the last low word's counter only. Reading the
       low words of two counters before their high words returns the second
       counter's latched high word for the second only. The first high word is
       read from the RAM at the time of its read.
