#!/usr/bin/env python3
# ============================================================================
# check_constraints.py  Clock constraints against the specified frequencies
# ============================================================================
# usage: check_constraints.py CLOCKS.py PINS.lpf ROUTE_CLOCKS.py
# Every clock of the design must be constrained at its specified frequency,
# once, and nowhere looser.

import re
import sys

# specified frequencies in MHz
TABLE = dict([
    ("ref_a",     25.0),  ("ref_b",     25.0),
    ("clk_tx_a",  125.0), ("clk_tx_b",  125.0),
    ("clk_fab_a", 93.75), ("clk_fab_b", 93.75),
    ("clk_reg_a", 50.0),  ("clk_reg_b", 50.0),
    ("clk_fab",   93.75),
    ("clk_reg",   50.0),
    ("clk_tx",    125.0),
    ("clk_sup",   125.0),
    ("qspi_sck",  25.0),
] + [("rgmii_rxc[%d]" % p, 125.0) for p in range(8)])

# clocks set by each file
NETS = ["clk_fab", "clk_reg", "clk_tx", "clk_sup"]
PORTS = ["ref_a", "ref_b", "qspi_sck"] + ["rgmii_rxc[%d]" % p for p in range(8)]

# Routing sets again every clock that clocks a flop. The references reach only
# the PLLs and a data input, and clk_fab_a/b only DCS0, so they are left out.
ROUTED = (["rgmii_rxc[%d]" % p for p in range(8)] + ["qspi_sck"] +
          ["clk_tx_a", "clk_tx_b", "clk_reg_a", "clk_reg_b"] + NETS)

# net names after packing
PACKED = {clock: clock for clock in TABLE}
PACKED.update({port: "$glbnet$%s$TRELLIS_IO_IN" % port for port in PORTS})
PACKED["clk_sup"] = "$glbnet$clk_sup"
CLOCK_OF = {net: clock for clock, net in PACKED.items()}


def fail(message):
    print("check_constraints: FAIL: " + message)
    sys.exit(1)


def compare(found, clocks, where):
    expected = {clock: TABLE[clock] for clock in clocks}
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    wrong = ["%s at %g MHz, specified %g MHz" % (c, found[c], expected[c])
             for c in sorted(set(found) & set(expected)) if found[c] != expected[c]]
    problems = (["%s not constrained" % c for c in missing] +
                ["%s constrained but not expected there" % c for c in extra] + wrong)
    if problems:
        fail("%s: %s" % (where, "; ".join(problems)))


if len(sys.argv) != 4:
    fail("usage: check_constraints.py CLOCKS.py PINS.lpf ROUTE_CLOCKS.py")

# ----------------------------------------------------------------------------
# Packing constraints
# ----------------------------------------------------------------------------

found = {}
for line in open(sys.argv[1]):
    code = line.split("#", 1)[0].strip()
    if not code:
        continue
    match = re.fullmatch(r'ctx\.addClock\("([^"]+)",\s*([0-9.]+)\)', code)
    if not match:
        fail("unparsed line in %s: %s" % (sys.argv[1], code))
    if match.group(1) in found:
        fail("net %s constrained twice" % match.group(1))
    found[match.group(1)] = float(match.group(2))
compare(found, NETS, sys.argv[1])

ports = {}
for line in open(sys.argv[2]):
    if "FREQUENCY" not in line:
        continue
    match = re.match(r'\s*FREQUENCY\s+PORT\s+"([^"]+)"\s+([0-9.]+)\s*MHz\s*;', line)
    if not match:
        fail("unparsed FREQUENCY line: " + line.strip())
    if match.group(1) in ports:
        fail("port %s constrained twice" % match.group(1))
    ports[match.group(1)] = float(match.group(2))
compare(ports, PORTS, sys.argv[2])

# ----------------------------------------------------------------------------
# Routing constraints
# ----------------------------------------------------------------------------

# The script is run as nextpnr would run it, on a stand-in netlist that holds
# the packed net of every clock of the table, and its calls are recorded.
class StandIn:
    def __init__(self):
        self.nets = [(net, None) for net in CLOCK_OF]
        self.calls = []

    def addClock(self, net, mhz):
        self.calls.append((net, mhz))


route = StandIn()
try:
    source = open(sys.argv[3]).read()
    exec(compile(source, sys.argv[3], "exec"), {"ctx": route, "__name__": "__main__"})
except Exception as error:
    fail("%s stopped: %s: %s" % (sys.argv[3], type(error).__name__, error))

routed = {}
for net, mhz in route.calls:
    if net not in CLOCK_OF:
        fail("%s: net %s is not a clock of the table" % (sys.argv[3], net))
    clock = CLOCK_OF[net]
    if clock in routed:
        fail("%s: clock %s constrained twice" % (sys.argv[3], clock))
    try:
        routed[clock] = float(mhz)
    except (TypeError, ValueError):
        fail("%s: clock %s given %r" % (sys.argv[3], clock, mhz))
compare(routed, ROUTED, sys.argv[3])

print("check_constraints: PASS: %d nets, %d ports and %d routed clocks at their specified frequencies"
      % (len(found), len(ports), len(routed)))
