#!/usr/bin/env python3
# ============================================================================
# direct_inputs.py  Move shared-copy flops onto their direct input
# ============================================================================
# usage: direct_inputs.py NETLIST.json
# Copies 1 and 2 of a register with one shared next state (the psw_tmr_copy
# modules without voter LUTs) load the same net as copy 0. On their DI input,
# nextpnr packs each flop into the slice of the LUT or carry that drives it,
# and a carry chain that drives flops of all three copies then belongs to
# three placement regions at once, so no legal placement exists. On M, a flop
# is never packed with its driver. The netlist is rewritten in place.

import json
import sys


def fail(message):
    print("direct_inputs: FAIL: " + message)
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: direct_inputs.py NETLIST.json")

path = sys.argv[1]
netlist = json.load(open(path))
modules = 0
flops = 0
for name, module in netlist.get("modules", {}).items():
    if "psw_tmr_copy" not in name:
        continue
    cells = module["cells"].values()
    if any(c["type"] == "LUT4" for c in cells):
        continue
    modules += 1
    for cell in cells:
        if cell["type"] != "TRELLIS_FF":
            fail("%s holds a %s cell" % (name, cell["type"]))
        conn = cell["connections"]
        if "DI" not in conn or "M" in conn:
            fail("%s has a flop without DI or with M in use" % name)
        conn["M"] = conn.pop("DI")
        directions = cell.get("port_directions", {})
        if "DI" in directions:
            directions["M"] = directions.pop("DI")
        flops += 1

json.dump(netlist, open(path, "w"))
print("direct_inputs: %d flops in %d copy modules moved to M" % (flops, modules))
