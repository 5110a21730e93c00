# ============================================================================
# route_clocks.py  Clock constraints for routing a placed netlist
# ============================================================================
# A placed netlist read back by nextpnr has lost the constraints that the LPF
# put on its input ports and that nextpnr derived for the PLL outputs, and
# those clocks would be timed at the default 12 MHz. They are set again here
# under the names that packing gave their nets.

CLOCKS = [("$glbnet$rgmii_rxc[%d]$TRELLIS_IO_IN" % port, 125.0) for port in range(8)]

# host interface
CLOCKS.append(("$glbnet$qspi_sck$TRELLIS_IO_IN", 25.0))

# PLL outputs ahead of the clock multiplexers
CLOCKS += [("clk_tx_a", 125.0), ("clk_tx_b", 125.0), ("clk_reg_a", 50.0), ("clk_reg_b", 50.0)]

# multiplexer and oscillator outputs, as in flow/clocks.py
CLOCKS += [("clk_fab", 93.75), ("clk_reg", 50.0), ("clk_tx", 125.0), ("$glbnet$clk_sup", 125.0)]

# the net map iterates only in a plain for loop
nets = set()
for name, net in ctx.nets:
    nets.add(name)
missing = [name for name, _ in CLOCKS if name not in nets]
if missing:
    raise RuntimeError("route_clocks: no net %s in the placed netlist" % ", ".join(missing))
for name, mhz in CLOCKS:
    ctx.addClock(name, mhz)
