..
   ===========================================================================
   units.rst  Unit boundaries, internal formats and signal names
   ===========================================================================

###########################################
Alexandrite Payload Switch: Unit Interfaces
###########################################

This chapter fixes the boundaries between the units of the flight image, the
formats that cross them and the names of their signals. The specification
derives sizes and margins from these formats, and the reference model, the
testbenches and the RTL all read them from here.

1 Conventions
=============

The RTL is Verilog-2005 with ``default_nettype none``. Module names begin
with ``psw_``. Byte *i* of a multi-byte word is bits ``[8i+7:8i]``, and byte
0 is the first byte on the wire. Multi-byte header fields are sent most
significant byte first. A vector indexed by port carries port *p* at
``[p*W +: W]``.

Every clock domain has three reset copies, ``<domain>_rst_n[2:0]``, each from
its own synchronizer (asserted asynchronously, released synchronously). Copy
*k* of a triplicated register is reset by copy *k*. Logic that is not
triplicated is reset by the majority of the three (``psw_vote3``), so an upset
in one synchronizer flop is masked everywhere.

The common library in ``rtl/common`` is used by every unit:

.. table::

   =================  =====================================================
   Module             Function
   =================  =====================================================
   psw_tmr_reg        triplicated register, one voter per copy
   psw_tmr_copy       one copy and its voter, kept through synthesis
   psw_vote3          bitwise majority of three vectors
   psw_ecc_enc        SECDED encoder, any data width
   psw_ecc_dec        SECDED decoder (corrected data, single, double)
   psw_sync           two-flop synchronizer
   psw_ram_sdp        simple dual-port block RAM, registered read
   psw_ram_tdp        true dual-port block RAM, registered reads
   =================  =====================================================

Synchronizers of triplicated signals are also kept per copy, in instances
named ``u_copy<k>`` or ``u_copy<k>_<name>``, so that the floorplan places them
with copy *k*.

``psw_tmr_reg`` holds three copies of a W-bit register. The user computes the
next state of copy *k* from the voted value that copy *k* sees, so an upset
copy is corrected on the next clock::

   psw_tmr_reg #(.W(4), .INIT(4'd0)) u_fill (
       .clk (clk), .rst_n (rst_n),   // rst_n[2:0]
       .d   (fill_d),                // next state of copy k at [k*4 +: 4]
       .q   (fill_q));               // voted value of copy k at [k*4 +: 4]

A consumer that is not triplicated uses copy 0 (``q[W-1:0]``). The copies are
instances ``u_copy0`` to ``u_copy2`` of ``psw_tmr_copy``, which carries
``keep_hierarchy``, and the flops carry ``keep``. The floorplan places every
cell under ``u_copy<k>`` in region *k*, and the netlist check counts the
copies and voters of every ``psw_tmr_reg`` instance.

The SECDED code is an extended Hamming code in systematic form. A codeword is
``{overall parity, check[R-1:0], data[D-1:0]}`` with the smallest R for which
2\ :sup:`R` >= D + R + 1. Data bit *i* takes the *i*-th Hamming position that
is not a power of two (3, 5, 6, 7, 9, ...), and check bit *j* is the XOR of the
data bits whose position has bit *j* set. The overall parity covers data and
check bits. The widths in use are given in the next table.

.. table::

   ===========  ======================================  ===================
   Code         Data                                    RAM
   ===========  ======================================  ===================
   (35,28)      3 bytes, count, end, status flag        receive and transmit FIFOs (512 x 36)
   (36,29)      descriptor                              descriptor RAMs (512 x 36)
   (72,64)      8 bytes or one table entry              staging, rings, forwarding table, statistics
   (144,135)    16 bytes and the 7 marker bits          realigner receive buffer (512 x 144)
   ===========  ======================================  ===================

2 Clock and reset boundary
==========================

``psw_top`` holds the pads and the device primitives (EHXPLLL, DCSC, DCCA,
OSCG, IDDRX1F, ODDRX1F, bidirectional buffers, the power-on counter and the
gates of the transmit and register clock multiplexers). The register clock is
switched by a fabric multiplexer that follows ``dcs_sel``, because every DCS
input takes a primary clock line of its own in the device and a second DCS
would need 17 of the 16 lines. ``psw_core`` holds all logic, so the
top-level testbench drives ``psw_core`` with clocks of its own and sees RGMII
at the single-data-rate boundary of the DDR cells.

.. table::

   ======================  ======  ===========  ======================================
   psw_core port           Dir     Clock        Function
   ======================  ======  ===========  ======================================
   clk_sup                 in      --           supervisor clock, internal oscillator
   por_n[2:0]              in      clk_sup      power-on copies from the top level
   ref_a, ref_b            in      async        25 MHz references, sampled on clk_sup
   pll_lock_a, pll_lock_b  in      async        PLL lock outputs
   clk_fab                 in      --           fabric clock, DCS0 output
   clk_reg                 in      --           register clock, multiplexer output
   clk_tx                  in      --           transmit clock, multiplexer output
   dcs_sel                 out     clk_sup      0 selects PLL A, 1 PLL B (DCS, register mux)
   dcs_force               out     clk_sup      DCS in non-glitchless mode
   txmux_en_a, txmux_en_b  out     clk_sup      transmit multiplexer requests
   txmux_clear             out     clk_sup      asynchronous clear of the multiplexer gates
   rx_clk[7:0]             in      --           PHY receive clocks
   rx_d[63:0]              in      rx_clk[p]    byte p: low nibble from rising edge
   rx_ctl_r[7:0]           in      rx_clk[p]    RX_CTL at rising edge (RX_DV)
   rx_ctl_f[7:0]           in      rx_clk[p]    RX_CTL at falling edge (RX_DV xor RX_ER)
   tx_d[63:0]              out     clk_tx       byte p, low nibble on rising edge
   tx_ctl_r[7:0]           out     clk_tx       TX_EN
   tx_ctl_f[7:0]           out     clk_tx       TX_EN xor TX_ER
   mdc                     out     clk_reg      MDIO clock, 2.27 MHz
   mdio_o, mdio_oe         out     clk_reg      MDIO data out and enable
   mdio_i                  in      async        MDIO data in
   phy_rst_n               out     clk_reg      PHY reset
   qspi_sck, qspi_cs_n     in      --           host clock and chip select
   qspi_io_i[3:0]          in      qspi_sck     host data in
   qspi_io_o[3:0]          out     qspi_sck     data out, changes on falling edge
   qspi_io_oe              out     qspi_sck     output enable
   alarm_n[2:0]            out     clk_reg      0 memory, 1 reference, 2 port isolated
   ======================  ======  ===========  ======================================

For the testbench only, ``psw_core`` also brings out the fabric events that
the reference model takes (sections 5 and 6), one fabric cycle each, left
unconnected in ``psw_top``: ``ev_commit_valid``, ``ev_commit_port[2:0]``,
``ev_commit_seq[15:0]``, ``ev_commit_len[10:0]``, ``ev_commit_mask[7:0]``,
``ev_admit_valid``, ``ev_admit_src[2:0]``, ``ev_admit_seq[15:0]``,
``ev_admit_mask[7:0]``, ``ev_admit_granted[7:0]``, ``ev_release_valid[7:0]``
and ``ev_release_bytes[87:0]``.

Reset nets generated inside ``psw_core`` by ``psw_rst``: ``fab_rst_n[2:0]``,
``tx_rst_n[2:0]``, ``reg_rst_n[2:0]``, ``por_reg_n[2:0]`` (power-on only,
register domain, clears configuration), ``rx_rst_n[24]`` (three per port) and
``qspi`` (cleared by chip select, see the interface document, section 4.1).

3 Receive port to fabric
========================

``psw_port`` holds one port's MAC receive, receive FIFO, transmit FIFO and MAC
transmit. The receive FIFO is asynchronous (receive clock to fabric), one
512 x 36 block RAM, and each word holds up to three frame bytes.

.. table::

   ============  ====  =============  ==================================================
   Field         Bits  Position       Meaning
   ============  ====  =============  ==================================================
   byte0..2      24    [23:0]         frame bytes in wire order, byte0 at [7:0]
   count         2     [25:24]        valid bytes, 1 to 3, only below 3 in the last word
   eof           1     [26]           last word of a frame
   status_flag   1     [27]           with eof: the frame is bad, status in byte0
   ============  ====  =============  ==================================================

When ``eof`` and ``status_flag`` are both set, byte0 carries a status code and
no frame bytes (count is 1, byte0 is the code). A good frame ends with a word
that has ``eof`` set, ``status_flag`` clear and its last bytes. The status
codes are listed in the next table. Each code is counted, except that of a
frame cut by a reset.

.. table::

   ====  ==============  ==============================================
   Code  Name            Cause
   ====  ==============  ==============================================
   1     crc             FCS does not match
   2     runt            fewer than 64 bytes including FCS
   3     oversize        more than 1,518 bytes including FCS. Bytes past the
                         1,518th are not stored.
   4     reserved        DA in 01-80-C2-00-00-00 to 01-80-C2-00-00-0F
   5     overflow        receive FIFO full during the frame
   6     phy_error       RX_ER asserted during the frame
   7     ecc             uncorrectable FIFO word (set on the fabric side)
   ====  ==============  ==============================================

The fabric side presents the words with ``rxf_valid``, ``rxf_data[23:0]``,
``rxf_count[1:0]``, ``rxf_eof``, ``rxf_bad`` and ``rxf_code[2:0]`` and takes
``rxf_pop``. A double-bit error in any word of a frame makes the frame end
with code 7, even if it has to be reported on the next end word. Preamble and
SFD are never stored. A frame cut by a reset of the receive domain ends on
the fabric side with an end word of code 5, which is counted nowhere, sent
before any word of the next frame. When one frame has several faults, one code is
reported, in the order overflow, phy_error, runt, oversize, crc, reserved.
A preamble is any number of 0x55 bytes ended by 0xD5, and any other byte
before the SFD drops the frame without a count. The MAC writes the end word after the frame, so an
overflow is reported once there is room again.

The transmit FIFO (fabric to transmit clock) has the same word, where the
flag means abort: every byte from that word on is sent with TX_ER and the FCS
is inverted. Its write side takes ``txf_valid``, ``txf_data[23:0]``,
``txf_count``, ``txf_eof``, ``txf_abort`` and gives ``txf_ready``. The MAC
starts a frame when the FIFO holds its end word or at least 64 bytes, sends
preamble and SFD, the bytes including the received FCS, and at least 12 bytes
of gap. It reports each frame to the fabric domain with one-cycle events
``stat_tx_frame`` (sent without abort, with ``stat_tx_len[10:0]``),
``stat_tx_abort`` and ``stat_tx_fcs`` (sent without abort, FCS wrong). A
frame is reported one transmit cycle after its last byte was driven on
``tx_d``, when the output register at the pin has taken it, so a frame cut by
a transmit reset is never reported. The report toggle and word are cleared by
the fabric reset only, so a report that is crossing when the transmit domain
resets is still taken, once. A FIFO underrun in mid-frame sends TX_ER to the end of the frame with the FCS
inverted. A frame that reaches 1,536 bytes is cut, and its remaining words are
read and dropped up to its end word, one word every two transmit cycles.

The next state of each MAC's control and of each side of both FIFOs is a
combinational module of its own with ``keep_hierarchy`` (``psw_mac_rx_step``,
``psw_mac_tx_step``, ``psw_afifo_write``, ``psw_afifo_read``, and
``psw_afifo_bin`` for the Gray conversions). Synthesis then maps each module
to its own least depth. Flattened into the image, those cones would be
relaxed to the depth of the image's deepest cone. The modules hold no flops,
so the copies and voters stay in the ``psw_tmr_copy`` instances.

The ports sit beside their pins and the ingress and egress near the middle of
the die, so the handshakes between them are registered at one end. The next
table gives the rule of each handshake signal. A word moves in a cycle in
which its valid and its pop or ready are both high.

.. table::

   ==============  ===============  ==============================================
   Signal          Driven by        Timing
   ==============  ===============  ==============================================
   ``rxf_valid``   port             from FIFO state, independent of ``rxf_pop``
                                    in the same cycle
   ``rxf_pop``     ingress          a flop, independent of ``rxf_valid`` in the
                                    same cycle; a pop without valid is ignored
   ``txf_valid``   egress           independent of ``txf_ready`` in the same
                                    cycle
   ``txf_ready``   port             a flop, loaded with the FIFO's ready (or run
                                    flag while a cut frame is dropped) for the
                                    next cycle
   ==============  ===============  ==============================================

4 Fabric bus and internal header
================================

The packer drives the bus to the realigner in the fabric clock domain.

.. table::

   ===================  =====  =========================================
   Signal               Width  Meaning
   ===================  =====  =========================================
   bus_valid            1      beat carries data
   bus_head             1      a frame starts in this beat, at byte tail_offset+1 if
                               bus_tail is set, else at byte 0
   bus_tail             1      the frame in progress ends in this beat
   bus_tail_offset      4      its last byte
   bus_abort            1      with bus_tail: the ending frame is bad
   bus_data             128    16 bytes, byte 0 at [7:0]
   bus_credit           1      realigner to packer, one per beat freed
   ===================  =====  =========================================

A frame with its header is at least 72 bytes, so it never starts and ends in
one beat, and a beat holds at most one frame end and one frame start. The
packer holds 512 credits after reset and starts a frame only when it holds one
credit for every beat that the frame can touch, ``ceil((len+8)/16) + 1``.

Every frame on the bus begins with an 8-byte header, given in the next table.

.. table::

   =====  ===============================================================
   Byte   Field
   =====  ===============================================================
   0      admitted destination mask, bit p for port p
   1      [2:0] source port, [5:3] priority (0 in this release), [7:6] 0
   2, 3   frame length in bytes including FCS, without header, byte 2 high
   4, 5   ingress sequence number of the source port, byte 4 high
   6, 7   CRC-16 over bytes 0 to 5, byte 6 high
   =====  ===============================================================

The CRC-16 is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR; check value 0x29B1 for the ASCII string
``123456789``). The sequence number counts the frames committed by the source
port, from 0 after a fabric reset, modulo 65,536.

5 Ingress, forwarding and admission
===================================

``psw_ingress`` drains the eight receive FIFOs into staging, checks each
frame's end word, commits good frames, looks up and learns in commit order,
requests admission and packs admitted frames onto the bus. Each port's
``rxf_pop`` is the output of a flop with no logic after it, and a word moves
in a cycle in which ``rxf_valid`` and ``rxf_pop`` are both high. A pop without
a valid word takes nothing. The ingress holds up to two words per port in an
input buffer, so a port can move one word per cycle. Staging is a
1K x 144 RAM, 128 words per port, used as a circular FIFO per port. A frame is
stored from byte 8 of a word, so bytes 0 to 7 of its first word are the
header slot, which the packer fills. A frame and its slot take
``ceil((len+8)/16)`` words.

The forwarding table is 512 sets of four ways. The set index is bits [8:0] of
the CRC-32 of the six address bytes, computed as the Ethernet FCS (reflected,
initial value 0xFFFFFFFF, final XOR 0xFFFFFFFF), where bit 0 of the FCS value
is the first bit sent. Each way is a 64-bit entry under a (72,64) code.

.. table::

   ========  ========================================
   Bits      Field
   ========  ========================================
   [47:0]    MAC address, first address byte at [47:40]
   [50:48]   port
   [51]      valid
   [52]      static (never aged or replaced by learning)
   [54:53]   age
   [63:55]   0 when learned, as written by the host
   ========  ========================================

Admission is a handshake with the queue manager in ``psw_egress``. The request
is held until the acknowledgement.

.. table::

   ================  =====  ===========  ==================================
   Signal            Width  Direction    Meaning
   ================  =====  ===========  ==================================
   adm_req           1      to QM        request, held until adm_ack
   adm_len           11     to QM        frame length including FCS
   adm_mask          8      to QM        ports from the lookup
   adm_src           3      to QM        source port
   adm_seq           16     to QM        ingress sequence number
   adm_ack           1      from QM      one cycle, decision made
   adm_granted       8      from QM      ports admitted
   ================  =====  ===========  ==================================

Port *p* is granted when ``len + 8 + 16 <= free[p]``. The queue manager
subtracts ``len + 8`` from ``free[p]`` of every granted port and pushes the
admission record ``{granted, len, src, seq}`` into the admission FIFO in the
cycle after ``adm_ack``, in which no request can be decided. The ``adm_ack``
cycle is the admission event. A frame whose grant is
empty is discarded from staging without using the bus. Admitted frames go
onto the bus in admission order.

6 Realigner and egress
======================

``psw_realigner`` holds the receive buffer (512 x 144, (144,135) code, the
7 marker bits beside the data) and the two lanes. It takes each frame's mask
and length from the admission record at the head of the admission FIFO
(``rec_valid``, ``rec_mask``, ``rec_len``, ``rec_src``, ``rec_seq``,
``rec_pop``), which is triplicated and available before the frame's first
beat, so lane state never waits for the header. It checks the header that
arrives (CRC-16, and mask, length, source and sequence equal to the record)
and the bus markers against the record's length. On any mismatch, or a
double-bit error in a receive buffer word of the frame, it keeps the record's
framing, still writes the frame's bytes to every port of the record's mask
and publishes its descriptors with the abort status. Ring space is therefore
always returned by the transmit reader, and no frame is lost without being
counted.

For each port *p* the realigner drives the ring's two write ports and the
descriptor FIFO, all registered.

.. table::

   ===============  =====  =============================================
   Signal           Width  Meaning
   ===============  =====  =============================================
   ra_we            1      port A full-word write
   ra_addr          10     word address
   ra_data          128    word
   rb_we            1      port B pending-word write (padded)
   rb_addr          10     word address
   rb_data          128    word, bytes past the fill are 0
   desc_valid       1      one descriptor
   desc_start       14     byte address of header byte 0 in the ring
   desc_len         11     frame length including FCS
   desc_abort       1      frame is bad, skip it
   ===============  =====  =============================================

A descriptor is published in the cycle after the frame's last ring write.
Each port's ring is written as a byte stream from byte 0 after reset.

``psw_egress`` holds the queue manager (free space, admission FIFO, one
descriptor FIFO per port in a 512 x 36 RAM), the eight rings (1K x 144 in
true dual-port mode, two (72,64) codes per word), the eight transmit readers
and the ring scrub agents. Port B of a ring takes pending-word writes,
transmit reads and scrub steps in that order of priority. A transmit read of
a word that port A writes in the same cycle waits one cycle. The reader
decodes in two stages, skips the 8 header bytes, writes the frame into the
transmit FIFO with an abort mark from the first word with a double-bit error,
and returns ``len + 8`` bytes to ``free[p]`` after the frame's last word has
been read (``rel_valid[p]``, ``rel_bytes``), which is the release event. A
word that holds the end of one frame and the start of the next carries its
double-bit error into both frames. An abort descriptor is released without
reading the ring.

Each reader drives its ``txf_*`` outputs from registers (the control bits
through their voters), and a word moves in a cycle in which ``txf_valid`` and
``txf_ready`` are both high. ``txf_ready`` comes from a flop in the port over
a long route, so the reader computes the next state of its output word for
both values of it, and ``txf_ready`` selects between them in the last LUT
ahead of the flops. The skid register takes every new chunk while it is
empty and never sees ``txf_ready``. No ``txf_*`` output depends on
``txf_ready`` in the same cycle.

7 Statistics, error log and scrub pacing
========================================

Every counter is 64 bits and per port. Counter *c* of port *p* has index
``p*16 + c``. Fabric-domain units raise one-cycle events on
``stat_event[128]`` (index as above) and give byte counts on
``stat_rx_len[8*11]`` and ``stat_tx_len[8*11]`` with the events of counters 1
and 11. The unit that raises each event is given in the next table. What each
counter counts, and when, is given in the interface document, section 5.2.

.. table::

   =====  ============  ===================================================
   c      Name          Raised by
   =====  ============  ===================================================
   0      rx_frames     ``psw_ingress_commit``, with the lookup result
   1      rx_bytes      ``psw_ingress_commit``, length on ``stat_rx_len``
   2-7    rx_crc to     ``psw_ingress_fill``, end word with status code
          rx_phy_error  1 to 6
   8      rx_ecc        ``psw_ingress_fill`` (status code 7) and
                        ``psw_ingress_packer`` (staging)
   9      egress_drop   ``psw_egress_qm``, in the ``adm_ack`` cycle
   10     tx_frames     ``psw_port``, ``stat_tx_frame``
   11     tx_bytes      ``psw_port``, ``stat_tx_frame`` with ``stat_tx_len``
   12     tx_abort      ``psw_port``, ``stat_tx_abort``
   13     tx_fcs        ``psw_port``, ``stat_tx_fcs``
   14     rx_filtered   ``psw_ingress_commit``, empty lookup mask
   15     ring_abort    ``psw_realigner``, ``stat_ring_abort``
   =====  ============  ===================================================

Every RAM reports corrected and uncorrectable reads with one-cycle pulses
``ecc_sec[r]`` and ``ecc_ded[r]`` in its own clock domain, with the RAM
numbers of the next table.

.. table::

   ======  ============================  ======
   r       RAM                           Clock
   ======  ============================  ======
   0-7     receive FIFO of port r        fabric
   8-15    transmit FIFO of port r-8     tx
   16      forwarding table              fabric
   17      staging                       fabric
   18      realigner receive buffer      fabric
   19-26   ring of port r-19             fabric
   27-34   descriptor RAM of port r-27   fabric
   35      statistics                    reg
   ======  ============================  ======

The register domain sends ``scrub_tick`` to the fabric domain, one pulse every
546 register cycles (10.92 us, 1,023.75 fabric cycles). Each scrub agent
takes one step per tick, in the first cycle after it in which its RAM has a
free slot. It also sends ``age_tick``, one pulse at the start of each ageing
sweep, every AGE_TIME/4 seconds, so an entry without traffic ages out after
four sweeps.

8 Register bus
==============

The QSPI slave (``psw_qspi``, host clock) passes each access to the register
map (``psw_regs``, register clock) as a request toggle with its held words,
and ``psw_regs`` serves its own registers and passes the others to three
subordinates over one bus in the register domain. The signals of both
boundaries are given in the next table.

.. table::

   ==================  =====  =============  =============================================
   Signal              Width  Driven by      Meaning
   ==================  =====  =============  =============================================
   wr_req, rd_req      3, 3   psw_qspi       request toggles, one per copy
   wr_addr, wr_data    16,32  psw_qspi       write address and data, held until answered
   rd_addr             16     psw_qspi       read address, held until answered
   wr_ack, rd_ack      3, 3   psw_regs       answer toggles, one per copy
   rd_data             32     psw_regs       read data, held until the next read
   reg_ready           1      psw_regs       register domain out of reset
   bus_rd, bus_wr      1, 1   psw_regs       one-cycle strobe to a subordinate
   bus_addr            16     psw_regs       byte address
   bus_wdata           32     psw_regs       write data
   bus_ack             1      subordinate    one cycle, ORed over the subordinates
   bus_rdata           32     subordinate    valid with bus_ack, 0 otherwise
   ==================  =====  =============  =============================================

The subordinates are selected by address: ``psw_mdio`` at 0x0050 to 0x005F,
``psw_ecclog`` at 0x0100 to 0x01FF and 0x0200 to 0x020F, and ``psw_stats`` at
0x1000 to 0x1FFF. Each answers every strobe that selects it, an unlisted
address with 0. The transfer format, the status byte and the register map are
given in the interface document, sections 4 and 5.
