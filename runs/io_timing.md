# I/O timing budgets: run record

## 1 Runs

`make io-timing` synthesizes `psw_top` with the stand-in core
`tests/cases/io_timing/psw_core_io.v` (the real `psw_qspi` and `psw_mdio`, one
register per RGMII bit), places it with nextpnr-ecp5 0.11 (`--85k --package
CABGA381 --speed 8 --placer static`, the committed LPF and `flow/clocks.py`)
and routes the written placement with router1, `flow/route_clocks.py` and the
post-route dump `flow/io_delays.py`. `flow/check_io.py` then builds every
budget of the I/O timing document from the dump, the `--report` with
`--detailed-timing-report` and the Trellis cell timing of speed grade 8. Each
run takes about 50 s on one core.

| Run | Commit | Seeds | psw_top I/O cells | Result |
|---|---|---|---|---|
| 1 | psw_top of 92d996a, stand-in of 26166cd | 1 | TXC edge-aligned, no data delay | check FAIL: TX setup -1.334 ns margin with the PHY delay off |
| 2 | 127cb74 | 1 | TXC DELAYG 76 taps | check PASS, RX hold margin +0.003 ns |
| 3 | 26166cd | 1, 2, 3 | TXC 76 taps, RX data 6 taps | check PASS on all three, smallest margin +0.091 ns (TX) |
| 4 | 221dc16, nextpnr on one thread | 1, 2, 3 | as run 3 | check PASS on all three with one known miss (MDC period, references 100 ppm fast, since f587fb3), smallest other margin +0.091 ns (TX) |

## 2 Cause and fix

The first route stopped in router1 with `Assertion failure: it->second.pip !=
PipId()` (router1.cc:445), with the default router and with router1, in one
step and in two. Replacing the DCS by a wire removed it, and so did giving the
stand-in's fabric clock a 32-bit counter instead of two flops. The stand-in
keeps the counter, and its comment says why. The full image does not hit this.

The post-route dump shows a routed delay of 0.000 ns at every sink of every
clock net driven by a DCC, including the IOLOGIC clock pins of all RGMII
ports, and 0.250 ns from each PCLK pad to its DCC:

    $glbnet$rgmii_rxc[0]$TRELLIS_IO_IN  rgmii_rxd[0]$tr_io$IOL  CLK  0.0
    rgmii_rxc[0]$TRELLIS_IO_IN          $gbuf$rgmii_rxc[0]...   CLKI 0.25
    clk_tx                              rgmii_txc[0]$tr_io$IOL  CLK  0.0

Walking the routed wires shows why: the global router binds the primary
network's wires without timing, and the Trellis interconnect timing has no
class for them. The primary clock insertion is therefore an assumed figure
(1.0 to 2.5 ns), and the receive budget rests on it.

Run 1 gave the transmit budget of the old design. With the PHY's transmit
delay off, TXC and its data leave 0.234 ns apart at most, and the PHY's 1.0 ns
setup fails by 1.334 ns. With the PHY delay on (1.5 to 2.5 ns, the interface
document's earlier assumption), the same skews leave setup at 1.166 ns and hold
at 0.966 ns, a hold miss of 0.034 ns. TXC now passes a DELAYG of 76 taps in its
IOLOGIC, and the PHY delay is off. nextpnr packs it as `DELAY.OUTDEL ENABLED`,
`DEL_VALUE 1001100`, in all eight TXC IOLOGICs, and ecppack packs the test top.

Run 2 left the receive hold margin at 0.003 ns, because the capture edge sat
1.200 to 2.800 ns after the pin edge against an eye of 0.600 to 3.000 ns. A
DELAYG of 6 taps on every receive data and control pin moves the capture edge
to 1.012 to 2.688 ns, and nextpnr packs it into the 40 receive IOLOGICs
(`DEL_VALUE 0000110`).

## 3 Figures

The smallest margin of each kind over the eight ports, before (run 1, budget
of f587fb3) and after (run 4), is given below in ns. The RGMII figures are the
same on seeds 1 to 3 because no fabric route enters them.

| Check | Run 1 | Run 4, seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| RGMII rx setup | +0.295 | +0.107 | +0.107 | +0.107 |
| RGMII rx hold | +0.003 | +0.115 | +0.115 | +0.115 |
| RGMII tx setup | -1.334 | +0.091 | +0.091 | +0.091 |
| RGMII tx hold | +2.466 | +0.091 | +0.091 | +0.091 |
| QSPI read data at host | +4.929 | +4.942 | +4.942 | +4.930 |
| QSPI first status nibble | +4.264 | +4.108 | +4.751 | +4.083 |
| QSPI host data setup | +8.078 | +7.986 | +7.747 | +8.307 |
| QSPI host data hold | +19.047 | +19.036 | +19.040 | +19.059 |
| QSPI state released before first SCK edge | +8.262 | +7.695 | +8.241 | +8.096 |
| QSPI lines released | +8.757 | +8.034 | +9.223 | +8.410 |
| MDC high and low time | +39.980 | +39.980 | +39.980 | +39.980 |
| MDC period (known miss) | -0.040 | -0.040 | -0.040 | -0.040 |
| MDIO setup and hold at PHY | +189.646 | +189.465 | +189.294 | +189.512 |
| MDIO read sampling | +45.124 | +45.339 | +45.406 | +44.790 |

Every line is taken with the references 100 ppm fast. That leaves the MDC
period at 399.96 ns against the 400 ns of IEEE 802.3 clause 22, so the line
is listed in `tests/cases/io_known_misses.txt` and reported as a known miss.
The divider sits in `psw_ctrl` (`MDC_HALF_CYCLES`), outside the I/O cells, and
was not changed.

The check was seen to fail on six broken inputs (`make io-timing-test`): TXC
of port 3 without its output delay, port 6's data with 40 taps, the receive
clock net of port 5 removed, a report without detailed net timing, an MDC
divider of 14, and the known-miss list left out.

Later the divider was set to 22 (`MDC_HALF_CYCLES` of 11), and `make
io-timing` on seed 1 then gave an MDC period of 439.956 ns (+39.956 ns), MDC
high and low 219.978 ns and the read sampling +84.594 ns, with no known miss
left. The known-miss case of `make io-timing-test` became an MDC divider of 20
without a list entry, which the check refuses (7 cases, all refused).

## 4 Support of the delay element and the whole image

nextpnr's ECP5 packer moves a DELAYG that drives an output pin into that
pin's IOLOGIC and sets `DELAY.OUTDEL ENABLED` and `DELAY.DEL_VALUE`, and one
that feeds an IDDRX1F from an input pin into its IOLOGIC with `DEL_VALUE`
alone. The Trellis tile database holds `DELAY.OUTDEL`, `DELAY.DEL_VALUE` and
`DELAY.WAIT_FOR_EDGE` for the IOLOGICs of the side banks (tile type PICL0 and
the others). The routed configuration of the test top carries `DEL_VALUE
1001100` in the eight TXC IOLOGICs and `0000110` in the 40 receive IOLOGICs,
and ecppack packed it.

The whole image was synthesized and packed with the new I/O cells (RTL of
505efe3): the TMR netlist check and the capacity check passed, and the
netlist holds 48 DELAYG, 40 IDDRX1F and 48 ODDRX1F. nextpnr's packer placed
every DELAYG in the IOLOGIC of its pin. `make tb-short` passed 24 of 24 (its
testbench starts at `psw_core`, so it does not contain these cells), and
`make lint` passed with `io-timing` and `io-timing-test` in it (f587fb3 and again at a5472ab).

## 5 Whole image and repeatability

The same check was run with the report of a routed whole image (seed 1,
router1, built from the main line before this change, so without the delay
elements) in place of the test top's report. Only the QSPI and MDIO lines take
figures from that report. Its routes are longer on the management pins and
shorter on the host pins:

| Net | Test top, seed 1 | Whole image, seed 1 |
|---|---|---|
| qspi_io_o[3] to its buffer | 2.750 ns | 1.620 ns |
| mdc flop to its buffer | 4.327 ns | 6.449 ns |
| mdio pin to its synchronizer | 2.911 ns | 5.538 ns |

Every line stayed positive: the smallest QSPI margin was +5.089 ns (first
status nibble) and the MDIO read sampling margin +40.440 ns.

A second run of seed 1 after later commits, with the same RTL, gave QSPI and
MDIO lines up to 0.6 ns different from run 3 (host data setup +7.975 against
+8.449 ns) and identical RGMII lines. nextpnr ran on several threads. With
`--threads 1` two runs of seed 1 gave identical placements (same checksum of
the written placement) and budgets, so `make io-timing` now runs nextpnr on one
thread (221dc16), and run 4 was made that way.

## 6 Not run

No figure was measured on a board. The primary network insertion, the DELAYG
step and tolerance and the PHY straps are assumed and must be measured on the
first board. The full image was not run through `check_io.py`, because its
route writes no post-route delay dump. The budgets cover speed grade 8 at the
Trellis cell timing's single corner.
