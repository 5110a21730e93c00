#!/usr/bin/env python3
# ============================================================================
# plant_lut.py  Flip one LUT INIT bit in a copy of the netlist
# ============================================================================
# usage: plant_lut.py NETLIST.json OUT.json NET BIT
# Finds the flop of psw_top that drives bit BIT of net NET and the LUT4 on
# its data input, and flips the INIT bit that the LUT reads with every
# non-constant input low, the state after reset.

import json
import sys


def fail(message):
    print("plant_lut: FAIL: " + message)
    sys.exit(1)


if len(sys.argv) != 5:
    fail("usage: plant_lut.py NETLIST.json OUT.json NET BIT")

netlist = json.load(open(sys.argv[1]))
top = netlist["modules"]["psw_top"]
net, index = sys.argv[3], int(sys.argv[4])
if net not in top["netnames"]:
    fail("no net %s" % net)
target = top["netnames"][net]["bits"][index]

flop = None
for name, cell in top["cells"].items():
    if cell["type"] == "TRELLIS_FF" and cell["connections"]["Q"] == [target]:
        flop = (name, cell)
if flop is None:
    fail("no flop drives %s[%d]" % (net, index))
data = flop[1]["connections"].get("DI") or flop[1]["connections"].get("M")

lut = None
for name, cell in top["cells"].items():
    if cell["type"] == "LUT4" and cell["connections"]["Z"] == data:
        lut = (name, cell)
if lut is None:
    fail("no LUT4 drives the data input of %s" % flop[0])

select = 0
for position, pin in enumerate("ABCD"):
    if lut[1]["connections"][pin] == ["1"]:
        select |= 1 << position

init = lut[1]["parameters"]["INIT"]
bits = list(init)
bits[len(bits) - 1 - select] = "1" if bits[len(bits) - 1 - select] == "0" else "0"
lut[1]["parameters"]["INIT"] = "".join(bits)

json.dump(netlist, open(sys.argv[2], "w"))
print("plant_lut: %s INIT %s -> %s (bit %d), before flop %s"
      % (lut[0], init, lut[1]["parameters"]["INIT"], select, flop[0]))
