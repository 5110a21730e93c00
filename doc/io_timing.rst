..
   ===========================================================================
   io_timing.rst  Timing budgets of the external interfaces
   ===========================================================================

##########################################
Alexandrite Payload Switch: I/O Timing
##########################################

1 Design
========

The image has four timed external interfaces: eight RGMII ports at 125 MHz
double data rate, the host's quad SPI bus at up to 25 MHz, and the shared PHY
management bus (MDC and MDIO). The two references and the alarm lines carry no
data relation to another pin and have no budget. Every budget in this document
is a sum of three kinds of term:

- routed delays of ``psw_top`` with its I/O cells as in the image, read from
  nextpnr after placement and routing at the pins of the LPF,
- cell delays of the LFE5U-85F at speed grade 8 from the Trellis timing
  database, which nextpnr uses as well,
- figures of the PHYs, the host, the board and the device that no tool gives.
  These are assumed and marked (a), and section 7 lists them with their
  sources.

The routed design is the I/O test top of ``make io-timing``: the flight
``psw_top`` with ``tests/cases/io_timing/psw_core_io.v`` in place of the core.
That stand-in keeps the real QSPI slave and MDIO master and one register per
RGMII bit on each side, so every pin keeps its IOLOGIC, delay element, buffer
and first fabric register. ``flow/io_delays.py`` writes the routed delay of
every I/O net after routing, and ``flow/check_io.py`` computes every budget
line below from it, from nextpnr's report and from the Trellis cell timing. The
check fails on a negative margin and on any missing net, report section or
delay setting. ``make io-timing-test`` shows it refusing six broken inputs.

Note that nextpnr and the Trellis database carry no delay for the primary
clock network. Every sink of a clock net driven by a DCC has a routed delay of
0.000 ns in the post-route dump, and only the route from a PCLK pad to its DCC
(0.250 ns) is modelled. The insertion delay of the primary network is therefore
an assumed figure (section 7), and it decides the receive budget. The same
holds for the full image, whose clock nets are routed by the same global router
on the same primary network.

2 PHY configuration
===================

The PHYs must run RGMII with both of their internal clock delays off, as given
in the next table. The image then delays the transmit clock itself and
captures received data that arrive edge-aligned with their clock.

.. table::

   ==========================  =======  =====================================
   PHY setting                 Value    How it is set
   ==========================  =======  =====================================
   interface mode              RGMII    strapping pins (a)
   receive clock delay (RXC)   off      strapping pins (a)
   transmit clock delay (TXC)  off      strapping pins (a)
   pause advertisement         off      MDIO set-up after reset (register 4)
   auto-negotiation restart    done     MDIO set-up after reset (register 0)
   ==========================  =======  =====================================

The MDIO master writes only the IEEE 802.3 clause 22 registers 4 and 0 after a
PHY reset (interface document, section 6), and the RTL of ``psw_mdio`` does
exactly that. The delay settings of a PHY sit in vendor registers, so they are
taken from the straps, which a PHY latches when ``phy_rst_n`` rises. A host
that needs another setting can write the vendor register through MDIO_CMD
after MDIO_STATUS reports the set-up done. A register-domain reset repeats the
PHY reset, after which the straps apply again.

3 RGMII receive
===============

3.1 Capture
-----------

Each port's RXC enters on its PCLK pin, reaches a DCC and drives a primary
clock line to the five IDDRX1F cells of the port. The data and control pins
pass a DELAYG of 6 taps before their IDDRX1F. The PHY launches data within
0.5 ns of each RXC edge (TskewT), so the data eye at the pins opens 0.5 ns
after an edge and closes 0.5 ns before the next. The clock's insertion less
the data delay moves the capture edge into that eye. The rising edge takes
bits 3:0 and RX_DV, the falling edge bits 7:4 and RX_DV xor RX_ER.

3.2 Budget
----------

The terms of the receive budget are given in the next table, in ns, with the
time measured from an RXC edge at the pins. The routed figures were the same
for all eight ports and on seeds 1 to 3.

.. table::

   ================================================  ===============  =============
   Term                                              Value            Source
   ================================================  ===============  =============
   pad to fabric, clock and data pins (LVCMOS25)     0.826 to 0.876   cell timing
   PCLK pad to DCC                                   0.250            routed
   DCC to each IDDRX1F                               0.000            routed
   primary network insertion                         1.0 to 2.5       (a)
   data delay, 6 taps of 25 ps                       0.113 to 0.188   (a)
   capture edge after the pin edge                   1.012 to 2.688   sum
   receive clock high or low time, 45 % of 8 ns      3.6              (a)
   data to clock skew at the PHY (TskewT)            0.5              (a)
   clock to data skew on the board                   0.1              (a)
   data eye at the pins                              0.600 to 3.000   sum
   IDDRX1F setup, hold                               0.305, 0.197     cell timing
   ================================================  ===============  =============

The margins are given in the next table.

.. table::

   =====================  =========  =========  =========
   Check, every port      Available  Required   Margin
   =====================  =========  =========  =========
   rising edge, setup     0.412      0.305      +0.107
   rising edge, hold      0.312      0.197      +0.115
   falling edge, setup    0.412      0.305      +0.107
   falling edge, hold     0.312      0.197      +0.115
   =====================  =========  =========  =========

The spread of the capture edge is 1.675 ns against an eye of 2.400 ns, and
1.5 ns of that spread is the assumed range of the primary network's insertion.
The 6 data taps place the capture edge in the middle of the eye for that range,
and any value from 0 to 9 taps keeps both margins positive. If the insertion of the device lies outside 1.0 to 2.5 ns, the delay value
must be set again from a board measurement (known issues, section 4).

4 RGMII transmit
================

4.1 Launch
----------

The four data lines and TX_CTL of a port leave ODDRX1F cells on ``clk_tx``.
TXC leaves an ODDRX1F with D0 = 1 and D1 = 0 on the same clock and then a
DELAYG of 76 taps in its IOLOGIC, so its edges reach the pin about 1.9 ns after
the data change. Each edge of TXC therefore lies inside the data eye, and the
PHY samples on it with its own transmit clock delay off. nextpnr packs the
DELAYG into the TXC IOLOGIC with ``DELAY.OUTDEL ENABLED`` and ``DEL_VALUE`` 76,
and the bitstream of the test top packs.

4.2 Budget
----------

The terms of the transmit budget are given in the next table, in ns.

.. table::

   ================================================  ===============  =============
   Term                                              Value            Source
   ================================================  ===============  =============
   clk_tx at each IOLOGIC of a port, difference      0.000            routed
   primary network skew within one port              0.1              (a)
   ODDRX1F clock to output, spread                   0.739 to 0.743   cell timing
   output buffer (LVCMOS25), spread                  1.736 to 1.766   cell timing
   output mismatch between two pins of a bank        0.1              (a)
   skew between TXC and data at the pins             0.234            sum
   TXC delay, 76 taps of 25 ps, +-25 %               1.425 to 2.375   (a)
   clk_tx half period less duty distortion, jitter   3.8              (a)
   clock to data skew on the board                   0.1              (a)
   PHY setup and hold (TsetupR, TholdR)              1.0, 1.0         (a)
   ================================================  ===============  =============

The margins at the PHY are given in the next table. The setup time is the
shortest TXC delay less the skews, and the hold time is the shortest half
period less the longest TXC delay and the skews.

.. table::

   =====================  =========  =========  =========
   Check, every port      Available  Required   Margin
   =====================  =========  =========  =========
   rising edge, setup     1.091      1.0        +0.091
   rising edge, hold      1.091      1.0        +0.091
   falling edge, setup    1.091      1.0        +0.091
   falling edge, hold     1.091      1.0        +0.091
   =====================  =========  =========  =========

Before this change TXC left edge-aligned and the PHYs were to add their
transmit clock delay of 1.5 to 2.5 ns (a). With the same skews the setup time
was 1.166 ns and the hold time 0.966 ns, a hold margin of -0.034 ns, and with
the PHY delay off the setup margin is -1.334 ns (``check_io.py`` on the earlier
``psw_top``). Both margins are positive from 72 to 78 taps, and 76 taps is
the value at which they are equal.

5 Host bus
==========

5.1 Data timing
---------------

The host drives on the falling edge of SCK and the slave samples on the rising
edge. The slave drives its status and read data from flops on the falling edge
through the BB buffers of the data pins, and chip select high clears those
flops asynchronously, which releases the lines. Chip select low must also
release the cleared transfer state before the first rising SCK edge. SCK
enters on PCLKT1_0 and a primary clock line. The budget at 25 MHz (half
period 20 ns) is given in the next table for the worst of seeds 1 to 3, in
ns.

.. table::

   ==========================================  =========  =========  =========
   Check                                       Available  Required   Margin
   ==========================================  =========  =========  =========
   read data at the host before its edge       9.930      5.0 (a)    +4.930
   first status nibble at the host             9.083      5.0 (a)    +4.083
   host data setup at the slave's flop         7.747      0          +7.747
   host data hold at the slave's flop          19.267     0.231      +19.036
   state released before the first SCK edge    7.695      0          +7.695
   lines released within chip select high      8.034      0          +8.034
   ==========================================  =========  =========  =========

The slave's output time is the SCK pad (0.921 to 0.970 ns), the PCLK route
(0.250 ns), the primary network (a), the flop (0.395 ns), the routed net to
the buffer (at most 2.8 ns), the LVCMOS33 output (2.193 ns) and the board
(a). The first status nibble takes the output enable path instead, a flop, a
LUT and the routed net to the buffer's tristate input (about 3.2 ns) and the
tristate output (2.542 ns). The host's clock to output of 8 ns (a) and its
setup time of 5 ns (a) are assumed.

5.2 Read turnaround
-------------------

The host releases the data lines after cycle 5 and the slave first drives them
in cycle 12 (interface document, section 4.1), so the lines are undriven for
six SCK periods, 240 ns at 25 MHz, and the two drivers never overlap. The read
request leaves the SCK domain at the rising edge of cycle 5, and its answer
toggle must be in the slave's synchronizer by the rising edge of cycle 10.
That leaves five SCK periods, 200 ns or ten register cycles, and the request
synchronizer, sequencer and answer toggle use about five of them (interface
document, section 4.1). No change to ``psw_qspi`` is needed.

6 PHY management
================

MDC is the register clock divided by 22, and MDIO changes on the register
clock edge on which MDC falls. A read bit is taken on the edge on which MDC
rises, from the second flop of a two-flop synchronizer, so the value that is
used stood at the first flop two register cycles (40 ns) earlier. The budget
is given in the next table, in ns, from seed 1 of ``make io-timing`` at the
commit that set the divider of 22 (the divider of 20 before it gave an MDC
period of 399.96 ns with the references fast, 0.04 ns short of the clause).

.. table::

   ==========================================  =========  =========  =========
   Check                                       Available  Required   Margin
   ==========================================  =========  =========  =========
   MDC high and low time                       219.978    160        +59.978
   MDC period                                  439.956    400        +39.956
   MDIO setup at the PHY                       219.578    10         +209.578
   MDIO hold at the PHY                        219.578    10         +209.578
   PHY output delay allowed by the sampling    384.594    300        +84.594
   ==========================================  =========  =========  =========

The last line is the time from a rising MDC edge at the register to the
sampling of the read bit (400 ns), less the MDC output path (primary network
(a), flop, routed net, LVCMOS25 output, board (a)) and the MDIO input path
(board (a), pad, routed net to the synchronizer). The PHY may take 300 ns
(IEEE 802.3, clause 22.3.4). Every line is taken with the references 100 ppm
fast (a).

7 Assumed figures
=================

The figures that no tool gives are listed in the next table. Each is a
constant of ``flow/check_io.py``.

.. table::

   ========================================  ==========  ============================================
   Figure                                    Value       Source
   ========================================  ==========  ============================================
   PHY data to clock skew, delay off         +-0.5 ns    RGMII, version 2.0, section 3.3 (TskewT)
   PHY input setup and hold                  1.0 ns      RGMII, version 2.0, section 3.3 (TsetupR,
                                                         TholdR)
   receive clock duty cycle                  45 % min    RGMII, version 2.0, section 3.3 (Duty_G)
   reference frequency                       +-100 ppm   oscillator, as 1000BASE-T needs
   MDC high, low, period                     160, 160,   IEEE 802.3, clause 22.3.4
                                             400 ns
   MDIO setup and hold at the PHY            10 ns       IEEE 802.3, clause 22.3.4
   PHY MDIO output delay                     300 ns max  IEEE 802.3, clause 22.3.4
   PHY strap settings                        section 2   board design
   clock to data skew on the board           0.1 ns      board design, length-matched traces
   host and management trace, one way        1.0 ns      board design
   host clock to output, host setup          8 ns, 5 ns  host design
   chip select high between transfers        20 ns min   host design
   chip select low to first rising SCK edge  10 ns min   host design
   primary network insertion                 1.0-2.5 ns  not modelled by nextpnr or Trellis
   primary network skew within one port      0.1 ns      not modelled by nextpnr or Trellis
   output mismatch within one bank           0.1 ns      not in the cell timing
   DELAYG step                               25 ps       not in the cell timing
   DELAYG tolerance                          +-25 %      not in the cell timing
   clk_tx half period loss, duty and jitter  0.1, 0.1    not in the cell timing
   slice flop, LSR to Q                      1.0 ns      not in the cell timing
   ========================================  ==========  ============================================

Some PHY data sheets give a hold requirement of 0.8 ns at the transmit input,
and the budget keeps the 1.0 ns of the RGMII specification.

8 Runs
======

The figures come from ``make io-timing`` on seeds 1, 2 and 3 at commit
221dc16, placed and routed with router1 on one thread (record in
``runs/io_timing.md``). Nothing of the interfaces was measured on a
board. The primary network insertion, the delay element's step and tolerance
and the PHY straps must be confirmed on the first board, and the two delay
values set again from that measurement if needed. The full image's route
writes no post-route delay dump, so the RGMII lines are checked on the test
top only. The I/O cells and the primary network are the same in both. The
QSPI and MDIO lines were also taken from the report of a routed whole image
(seed 1, built from the main line before the delay elements of this document),
where their fabric routes differ. Every line stayed positive there, with
+5.089 ns as the smallest QSPI margin and +40.440 ns for the MDIO read
sampling, against +44.790 ns on the test top.

With several threads, repeated runs of one seed gave the same RGMII lines
but QSPI and MDIO lines up to 0.6 ns apart. nextpnr therefore runs on one
thread, and two runs of seed 1 then gave identical placements and budgets.
