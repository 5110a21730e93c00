#!/usr/bin/env python3
# ============================================================================
# check_tmr.py  Netlist check of triplicated registers and their voters
# ============================================================================
# usage: check_tmr.py NETLIST.json [REPORT.txt]
# Reads the synthesized netlist and fails unless every triplicated register
# reached it as three separate copies with their own flops. Either every copy
# has its own voter, or (a register with one shared next state) copy 0 holds
# the voter and all three copies load the same nets. Voters must be fed by
# the other two copies.

import collections
import json
import re
import sys


def fail(message):
    print("check_tmr: FAIL: " + message)
    sys.exit(1)


if len(sys.argv) not in (2, 3):
    fail("usage: check_tmr.py NETLIST.json [REPORT.txt]")

netlist = json.load(open(sys.argv[1]))
modules = netlist.get("modules", {})
tops = [m for m, body in modules.items()
        if body.get("attributes", {}).get("top") not in (None, "0", 0,
                                                         "00000000000000000000000000000000")]
if len(tops) != 1:
    fail("expected one top module, found %d" % len(tops))
top = modules[tops[0]]

copy_types = {m for m in modules if "psw_tmr_copy" in m}
if not copy_types:
    fail("no psw_tmr_copy module in the netlist: hierarchy was flattened")

# per copy module: flops and LUTs
shape = {}
for m in copy_types:
    kinds = collections.Counter(c["type"] for c in modules[m]["cells"].values())
    width = len(modules[m]["ports"]["d"]["bits"])
    shape[m] = (width, kinds.get("TRELLIS_FF", 0), kinds.get("LUT4", 0))
    if kinds.get("TRELLIS_FF", 0) != width:
        fail("%s has %d flops for %d bits" % (m, kinds.get("TRELLIS_FF", 0), width))
    if 0 < kinds.get("LUT4", 0) < width:
        fail("%s has %d LUTs for %d voters" % (m, kinds.get("LUT4", 0), width))

groups = collections.defaultdict(dict)
for name, cell in top["cells"].items():
    if cell["type"] not in copy_types:
        continue
    match = re.match(r"(.*)\.u_copy([012])$", name)
    if not match:
        fail("copy instance %s is not named <group>.u_copy<k>" % name)
    groups[match.group(1)][int(match.group(2))] = cell

total_bits = 0
one_path_groups = set()
one_path_bits = 0
shared_groups = set()
constant_groups = set()
per_unit = collections.Counter()
for group, copies in sorted(groups.items()):
    if sorted(copies) != [0, 1, 2]:
        fail("%s has copies %s" % (group, sorted(copies)))
    widths = {shape[c["type"]][0] for c in copies.values()}
    if len(widths) != 1:
        fail("%s copies differ in width" % group)
    width = widths.pop()
    voting = [k for k in range(3) if shape[copies[k]["type"]][2] > 0]

    # next-state inputs: never a constant; a net shared between copies is
    # legal for a register that captures an outside signal, and is counted
    seen = set()
    for k, cell in copies.items():
        bits = cell["connections"]["d"]
        if any(isinstance(b, str) for b in bits):
            constant_groups.add(group)
        if seen & set(bits):
            shared_groups.add(group)
        seen |= set(bits)

    # one shared next state: copy 0 votes, and all copies load the same nets
    if voting == [0]:
        d = [copies[k]["connections"]["d"] for k in range(3)]
        if not d[0] == d[1] == d[2]:
            fail("%s votes in copy 0 alone, but its copies load different nets" % group)
        one_path_groups.add(group)
        one_path_bits += width
        shared_groups.discard(group)
    elif voting != [0, 1, 2]:
        fail("%s has voters in copies %s" % (group, voting))

    # voters see the other two copies
    own = {k: cell["connections"]["own"] for k, cell in copies.items()}
    for k in voting:
        cell = copies[k]
        others = [own[j] for j in range(3) if j != k]
        if sorted([cell["connections"]["other_a"], cell["connections"]["other_b"]]) != sorted(others):
            fail("%s copy %d voter is not fed by the other two copies" % (group, k))

    total_bits += width
    per_unit[".".join(group.split(".")[:3])] += width

if not groups:
    fail("no triplicated register instances in the top module")

# reset synchronizers: three kept copies per domain, two flops each
sync_types = {m for m in modules if "psw_rst_sync" in m}
sync_groups = collections.defaultdict(set)
for m in sync_types:
    flops = sum(1 for c in modules[m]["cells"].values() if c["type"] == "TRELLIS_FF")
    if flops < 2:
        fail("%s has %d flops" % (m, flops))
for name, cell in top["cells"].items():
    if cell["type"] in sync_types:
        match = re.match(r"(.*)\.u_copy([012])$", name)
        if not match:
            fail("reset synchronizer %s is not named <group>.u_copy<k>" % name)
        sync_groups[match.group(1)].add(int(match.group(2)))
if tops[0] == "psw_top" and not sync_groups:
    fail("no triplicated reset synchronizers in the image")
for group, copies in sorted(sync_groups.items()):
    if copies != {0, 1, 2}:
        fail("reset synchronizer %s has copies %s" % (group, sorted(copies)))

# clock multiplexers: request and gate flops in three copies voting one
# another, and each side's three gates voted in one LUT with its clock
mux_types = {m for m in modules if "psw_clkmux_copy" in m}
MUX_SIGNALS = ("sync_a", "sync_b", "gate_a", "gate_b")
for m in mux_types:
    kinds = collections.Counter(c["type"] for c in modules[m]["cells"].values())
    if kinds.get("TRELLIS_FF", 0) != 4 or kinds.get("LUT4", 0) < 4:
        fail("%s has %d flops and %d LUTs, not 4 flops and their voters"
             % (m, kinds.get("TRELLIS_FF", 0), kinds.get("LUT4", 0)))
mux_groups = collections.defaultdict(dict)
for name, cell in top["cells"].items():
    if cell["type"] in mux_types:
        match = re.match(r"(.*)\.u_copy([012])$", name)
        if not match:
            fail("clock multiplexer copy %s is not named <mux>.u_copy<k>" % name)
        mux_groups[match.group(1)][int(match.group(2))] = cell

readers = collections.defaultdict(list)
for name, cell in top["cells"].items():
    for port, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(port, "input") == "input":
            for b in bits:
                readers[b].append((name, port))


def lut_value(cell, values):
    index = sum(values[pin] << i for i, pin in enumerate("ABCD"))
    init = str(cell["parameters"]["INIT"])
    return int(init[len(init) - 1 - index])


def lut_inputs(cell):
    return {pin: cell["connections"][pin][0] for pin in "ABCD"}


def majority(a, b, c):
    return (a & b) | (a & c) | (b & c)


checked_dcc = set()
for mux, copies in sorted(mux_groups.items()):
    if sorted(copies) != [0, 1, 2]:
        fail("clock multiplexer %s has copies %s" % (mux, sorted(copies)))
    own = {s: [copies[k]["connections"][s][0] for k in range(3)] for s in MUX_SIGNALS}
    for s in MUX_SIGNALS:
        if len(set(own[s])) != 3:
            fail("clock multiplexer %s: the copies of %s share a net" % (mux, s))
        for k in range(3):
            others = sorted(own[s][j] for j in range(3) if j != k)
            if sorted(copies[k]["connections"][s + "_other"]) != others:
                fail("clock multiplexer %s copy %d: the voter of %s is not fed by the other "
                     "two copies" % (mux, k, s))
    gated = []
    for side in ("a", "b"):
        gates = own["gate_" + side]
        users = {name for g in gates for name, _ in readers[g]
                 if top["cells"][name]["type"] not in mux_types}
        if len(users) != 1:
            fail("clock multiplexer %s: gates of side %s reach %d cells outside the copies, "
                 "not one LUT" % (mux, side, len(users)))
        name = users.pop()
        cell = top["cells"][name]
        if cell["type"] != "LUT4":
            fail("clock multiplexer %s: gates of side %s reach a %s, not a LUT"
                 % (mux, side, cell["type"]))
        pins = lut_inputs(cell)
        gate_pins = [next((p for p, b in pins.items() if b == g), None) for g in gates]
        clock_pins = [p for p, b in pins.items() if p not in gate_pins]
        if None in gate_pins or len(clock_pins) != 1 or isinstance(pins[clock_pins[0]], str):
            fail("clock multiplexer %s: LUT %s does not take the clock and the three gates "
                 "of side %s" % (mux, name, side))
        for word in range(16):
            values = {p: (word >> i) & 1 for i, p in enumerate("ABCD")}
            g = [values[p] for p in gate_pins]
            if lut_value(cell, values) != values[clock_pins[0]] & majority(*g):
                fail("clock multiplexer %s: LUT %s is not the clock gated by the vote of "
                     "the three gates of side %s" % (mux, name, side))
        gated.append(cell["connections"]["Z"][0])
    joins = {name for g in gated for name, _ in readers[g]}
    if len(joins) != 1:
        fail("clock multiplexer %s: the gated clocks reach %d cells, not one LUT"
             % (mux, len(joins)))
    name = joins.pop()
    cell = top["cells"][name]
    if cell["type"] != "LUT4":
        fail("clock multiplexer %s: the gated clocks reach a %s, not a LUT" % (mux, cell["type"]))
    pins = lut_inputs(cell)
    side_pins = [next((p for p, b in pins.items() if b == g), None) for g in gated]
    if None in side_pins:
        fail("clock multiplexer %s: LUT %s does not take both gated clocks" % (mux, name))
    for word in range(16):
        values = {p: (word >> i) & 1 for i, p in enumerate("ABCD")}
        for p, b in pins.items():
            if isinstance(b, str):
                values[p] = int(b == "1")
        if lut_value(cell, values) != values[side_pins[0]] | values[side_pins[1]]:
            fail("clock multiplexer %s: LUT %s is not the OR of the gated clocks" % (mux, name))
    dccs = [n for n, _ in readers[cell["connections"]["Z"][0]]]
    if len(dccs) != 1 or top["cells"][dccs[0]]["type"] != "DCCA":
        fail("clock multiplexer %s: output does not drive one DCCA alone" % mux)
    checked_dcc.add(dccs[0])

if tops[0] == "psw_top" and len(mux_groups) != 2:
    fail("%d triplicated clock multiplexers in the image, not 2" % len(mux_groups))

# every clock buffer fed from fabric logic belongs to a checked multiplexer
for name, cell in top["cells"].items():
    if cell["type"] != "DCCA" or name in checked_dcc:
        continue
    clock = cell["connections"]["CLKI"][0]
    for other in top["cells"].values():
        if other["type"] == "LUT4" and other["connections"]["Z"][0] == clock:
            fail("clock buffer %s is fed by a LUT outside a checked clock multiplexer" % name)

lines = ["%-40s %6d bits" % (unit, bits) for unit, bits in sorted(per_unit.items())]
lines.append("%-40s %6d bits in %d groups" % ("total", total_bits, len(groups)))
lines.append("groups with one shared next state, voted in copy 0: %d (%d bits)"
             % (len(one_path_groups), one_path_bits))
lines.append("clock multiplexers with three copies of each flop: %d" % len(mux_groups))
lines.append("groups with a constant next-state bit (a bit that never changes): %d"
             % len(constant_groups))
lines += ["  " + g for g in sorted(constant_groups)]
lines.append("groups whose copies share a next-state net: %d" % len(shared_groups))
lines += ["  " + g for g in sorted(shared_groups)]
report = "\n".join(lines) + "\n"
if len(sys.argv) == 3:
    open(sys.argv[2], "w").write(report)
print(report, end="")
print("check_tmr: PASS: %d groups, %d protected bits in 3 copies, %d groups voted in every "
      "copy and %d in copy 0; %d reset synchronizers and %d clock multiplexers in three copies"
      % (len(groups), total_bits, len(groups) - len(one_path_groups), len(one_path_groups),
         len(sync_groups), len(mux_groups)))
