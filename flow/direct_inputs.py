#!/usr/bin/env python3
# ============================================================================
# direct_inputs.py  Move shared-copy flops onto their direct input
# ============================================================================
# usage: direct_inputs.py NETLIST.json
# nextpnr packs a flop into the slice of the LUT or carry chain that drives
# its usual input (DI), and such a cluster must then lie whole in the flop's
# placement region. Shared next-state logic and carry chains would be pulled
# into one copy's region, and a voter would take along the flop it feeds.
# On the direct input (M) a flop is never packed with its driver, so every
# flop of a triplicated copy and every flop fed by a voter is moved onto M,
# and flow/floorplan.py can place each copy's cells in its region one by
# one. The netlist is rewritten in place.

import json
import re
import sys


def fail(message):
    print("direct_inputs: FAIL: " + message)
    sys.exit(1)


if len(sys.argv) != 2:
    fail("usage: direct_inputs.py NETLIST.json")

path = sys.argv[1]
netlist = json.load(open(path))
modules = netlist.get("modules", {})
tops = [m for m, body in modules.items()
        if body.get("attributes", {}).get("top") not in (None, "0", 0,
                                                         "00000000000000000000000000000000")]
if len(tops) != 1:
    fail("expected one top module, found %d" % len(tops))
top = modules[tops[0]]


def move_to_m(module, only_bits=None):
    moved = 0
    for cell in modules[module]["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        conn = cell["connections"]
        if "DI" not in conn or "M" in conn:
            fail("%s has a flop without DI or with M in use" % module)
        if only_bits is not None and not set(conn["DI"]) <= only_bits:
            continue
        conn["M"] = conn.pop("DI")
        directions = cell.get("port_directions", {})
        if "DI" in directions:
            directions["M"] = directions.pop("DI")
        moved += 1
    return moved


def move_port(cell):
    conn = cell["connections"]
    conn["M"] = conn.pop("DI")
    directions = cell.get("port_directions", {})
    if "DI" in directions:
        directions["M"] = directions.pop("DI")


# flops inside the copy modules
copy_modules = [m for m in modules if "psw_tmr_copy" in m]
flops = sum(move_to_m(m) for m in copy_modules)

# flops of the flattened design: a copy's own flops (synchronizers, Gray
# registers, power-on counts) and flops fed by a voter
voter_bits = set()
for name, cell in top["cells"].items():
    if "psw_tmr_copy" in cell["type"]:
        voter_bits.update(b for b in cell["connections"]["q"] if not isinstance(b, str))
copy_flops = 0
fed_flops = 0
for name, cell in top["cells"].items():
    if cell["type"] != "TRELLIS_FF" or "DI" not in cell["connections"]:
        continue
    if re.search(r"(?:^|\.)u_copy[012]", name):
        move_port(cell)
        copy_flops += 1
    elif set(cell["connections"]["DI"]) & voter_bits:
        move_port(cell)
        fed_flops += 1

shared = [n for n in copy_modules
          if not any(c["type"] == "LUT4" for c in modules[n]["cells"].values())]
if not copy_modules:
    fail("no psw_tmr_copy module in the netlist")
json.dump(netlist, open(path, "w"))
print("direct_inputs: %d flops in %d copy modules (%d without voters), %d other copy flops "
      "and %d flops fed by a voter moved to M"
      % (flops, len(copy_modules), len(shared), copy_flops, fed_flops))
