#!/usr/bin/env python3
# ============================================================================
# direct_inputs.py  Move shared-copy flops onto their direct input
# ============================================================================
# usage: direct_inputs.py NETLIST.json
# nextpnr packs a flop into the slice of the LUT or carry chain that drives
# its usual input (DI), and the pair must then lie in the flop's placement
# region. A shared next state drives the flops of all three copies, and a
# carry chain that takes flops along cannot leave a region narrower than
# itself, so no legal placement exists. On the direct input (M) a flop is
# never packed with its driver. This moves onto M the flops of every copy of
# a register with one shared next state (copy 0's module is cloned when
# registers with a next state per copy use it too), and every other flop of
# one copy that is fed by the voter of another copy. The netlist is rewritten
# in place.

import copy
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


def has_voter(module):
    return any(c["type"] == "LUT4" for c in modules[module]["cells"].values())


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


# shared groups: copies 1 and 2 without voters
groups = {}
for name, cell in top["cells"].items():
    match = re.match(r"(.*)\.u_copy([012])$", name)
    if match and "psw_tmr_copy" in cell["type"]:
        groups.setdefault(match.group(1), {})[int(match.group(2))] = name

shared = [g for g, copies in groups.items()
          if len(copies) == 3 and not has_voter(top["cells"][copies[1]]["type"])]
per_copy_types = {top["cells"][n]["type"] for g, copies in groups.items() if g not in shared
                  for n in copies.values()}

flops = 0
edited = set()
for group in sorted(shared):
    for k in range(3):
        cell = top["cells"][groups[group][k]]
        module = cell["type"]
        if module in per_copy_types:
            clone = module + "$direct"
            if clone not in modules:
                modules[clone] = copy.deepcopy(modules[module])
            cell["type"] = module = clone
        if module not in edited:
            flops += move_to_m(module)
            edited.add(module)

# flops of one copy, outside the copy modules, fed by the voter of another
# copy (the per-copy synchronizers of a toggle from a shared register)
def zone_of(name):
    # the unit zones of flow/floorplan.py, where ports 0 and 1, 2 and 3, 4 and
    # 5, and 6 and 7 share one zone
    match = re.match(r"u_core\.g_port\[(\d)\]\.", name)
    if match:
        return "ports %d" % (int(match.group(1)) // 2)
    for unit in ("u_core.u_ingress.", "u_core.u_realign.", "u_core.u_egress."):
        if name.startswith(unit):
            return unit
    return "control"


driver = {}
for name, cell in top["cells"].items():
    if "psw_tmr_copy" in cell["type"]:
        for bit in cell["connections"]["q"]:
            driver[bit] = name
other_flops = 0
for name, cell in top["cells"].items():
    match = re.search(r"(?:^|\.)u_copy([012])", name)
    if cell["type"] != "TRELLIS_FF" or not match or "DI" not in cell["connections"]:
        continue
    for bit in cell["connections"]["DI"]:
        source = driver.get(bit)
        if source is None:
            continue
        source_copy = re.search(r"\.u_copy([012])$", source).group(1)
        if source_copy != match.group(1) or zone_of(source) != zone_of(name):
            conn = cell["connections"]
            conn["M"] = conn.pop("DI")
            directions = cell.get("port_directions", {})
            if "DI" in directions:
                directions["M"] = directions.pop("DI")
            other_flops += 1
            break

if not shared:
    fail("no register with a shared next state in the netlist")
json.dump(netlist, open(path, "w"))
print("direct_inputs: %d shared groups, %d flops in %d copy modules and %d other copy "
      "flops moved to M" % (len(shared), flops, len(edited), other_flops))
