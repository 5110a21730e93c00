#!/usr/bin/env python3
# ============================================================================
# prior_placement.py  Tile of every cell of a placed netlist
# ============================================================================
# usage: prior_placement.py PLACED.json OUT.csv
# Reads the netlist that nextpnr wrote after placing without regions and
# writes cell,type,x,y for flow/floorplan.py (PSW_PRIOR).

import json
import re
import sys


def fail(message):
    print("prior_placement: FAIL: " + message)
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: prior_placement.py PLACED.json OUT.csv")

netlist = json.load(open(sys.argv[1]))
tops = [body for body in netlist.get("modules", {}).values()
        if body.get("attributes", {}).get("top") not in (None, "0", 0,
                                                         "00000000000000000000000000000000")]
if len(tops) != 1:
    fail("expected one top module, found %d" % len(tops))

rows = []
for name, cell in tops[0]["cells"].items():
    bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
    if not bel:
        continue
    match = re.match(r"X(\d+)/Y(\d+)/", bel)
    if not match:
        fail("unparsed bel %s of %s" % (bel, name))
    rows.append("%s,%s,%s,%s" % (name, cell["type"], match.group(1), match.group(2)))
if not rows:
    fail("no placed cell in " + sys.argv[1])

with open(sys.argv[2], "w") as fh:
    fh.write("cell,type,x,y\n")
    fh.write("\n".join(rows) + "\n")
print("prior_placement: %d cells" % len(rows))
