# ============================================================================
# worst_paths.py  Worst routed paths per clock, with copy columns
# ============================================================================
# Run inside nextpnr on a routed netlist:
#   nextpnr-ecp5 ... --json routed.json --no-place --no-route --run flow/worst_paths.py
# with PSW_PATHS=OUT.md, PSW_PATHS_N (paths per clock, default 20) and
# PSW_PATHS_CLOCKS (comma-separated clock nets, default all). nextpnr's own
# report gives one path per clock, so the arrival times are propagated again
# here from the routed net delays and the cell delays of its reports
# (ECP5 speed 8). The worst path of every clock is printed beside the figure
# that nextpnr gives for it, so a difference between the two shows.

import os
import re

N_PATHS = int(os.environ.get("PSW_PATHS_N", "20"))
OUT = os.environ.get("PSW_PATHS")
WANT = [c for c in os.environ.get("PSW_PATHS_CLOCKS", "").split(",") if c]
# PSW_PATHS_ESTIMATE=1 accepts a placed netlist and takes nextpnr's delay
# estimate for every unrouted net
ESTIMATE = os.environ.get("PSW_PATHS_ESTIMATE") == "1"

# copy k owns the tile columns x % 9 == 3k and 3k + 1 (flow/floorplan.py)
PITCH = 9

# cell delays in ns, as nextpnr reports them for this device and speed
CLK_TO_Q = {"TRELLIS_FF": 0.395, "DP16KD": 4.263}
SETUP = {"LSR": 0.287, "WRE": 0.266}
ARC = {("FCI", "FCO"): 0.056, ("FCI", "F"): 0.328, ("A", "FCO"): 0.355,
       ("B", "FCO"): 0.355, ("C", "FCO"): 0.355, ("D", "FCO"): 0.355}
LUT_DELAY = 0.18

SEQUENTIAL = ("TRELLIS_FF", "DP16KD", "IOLOGIC", "SIOLOGIC")
IGNORED = ("DCCA", "DCSC", "EHXPLLL", "OSCG", "TRELLIS_IO", "GSR", "DCUA", "CLKDIVF",
           "ECLKSYNCB", "TRELLIS_ECLKBUF", "DQSBUFM", "DDRDLL", "DLLDELD")


def items(mapping):
    # nextpnr's map iterators lack __iter__, so they are stepped by hand
    walker = iter(mapping)
    while True:
        try:
            pair = next(walker)
        except StopIteration:
            return
        yield pair.first, pair.second


def ns(delay):
    return ctx.getDelayNS(delay)


def net_of(cell, port):
    if port in cell.ports:
        return cell.ports[port].net
    return None


def is_output(info):
    return "OUT" in str(info.type)


def ram_side(port):
    match = re.match(r"(DI|AD|CE|OCE|WE|CS|RST|DO)([AB])", port)
    return match.group(2) if match else None


def clock_of(cell, port):
    """Clock net name of a sequential cell's port, or None."""
    if cell.type == "DP16KD":
        side = ram_side(port)
        net = net_of(cell, "CLK" + side) if side else None
    elif cell.type == "TRELLIS_COMB":
        net = net_of(cell, "WCK")
    else:
        net = net_of(cell, "CLK")
    return net.name if net is not None else None


def dpram(cell):
    for key, value in items(cell.params):
        if key == "MODE":
            return "DPRAM" in str(value)
    return False


def location(cell):
    if cell.bel is None:
        return None
    loc = ctx.getBelLocation(cell.bel)
    return (loc.x, loc.y)


def copy_of(name):
    match = re.search(r"(?:^|\.)u_copy([012])\.", name)
    return int(match.group(1)) if match else None


# ----------------------------------------------------------------------------
# Graph
# ----------------------------------------------------------------------------

cells = {}
for name, cell in ctx.cells:
    cells[name] = cell

# start points: (cell, output port) -> (arrival, clock)
arrival = {}
pred = {}
comb_inputs = {}
order = []
endpoints = []

for name, cell in cells.items():
    if cell.type in IGNORED:
        continue
    ports = list(items(cell.ports))
    if cell.type in SEQUENTIAL:
        for port, info in ports:
            if info.net is None:
                continue
            if is_output(info):
                clock = clock_of(cell, port)
                if clock is not None:
                    arrival[(name, port)] = (CLK_TO_Q.get(cell.type, 0.395), clock)
            elif not port.startswith("CLK"):
                clock = clock_of(cell, port)
                if clock is not None:
                    endpoints.append((name, port, clock))
        continue
    ram = cell.type == "TRELLIS_COMB" and dpram(cell)
    inputs = []
    for port, info in ports:
        if info.net is None or is_output(info):
            continue
        if ram and port.startswith(("WD", "WAD", "WRE", "WCK")):
            if port != "WCK":
                clock = clock_of(cell, port)
                if clock is not None:
                    endpoints.append((name, port, clock))
            continue
        inputs.append(port)
    comb_inputs[name] = inputs

# arrival at an input pin: driver's output arrival plus the routed delay
unrouted = set()


# routed delay of every net to each of its users, read once
user_delay = {}
for net_name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    routed = len(net.wires) > 0
    for user in net.users:
        user_delay[(user.cell.name, user.port)] = (net, ns(ctx.getNetinfoRouteDelay(net, user)), routed)


def input_arrival(name, port):
    got = user_delay.get((name, port))
    if got is None:
        return None
    net, wire, routed = got
    source = (net.driver.cell.name, net.driver.port)
    if source not in arrival:
        return None
    if not routed:
        unrouted.add(net.name)
    base, clock = arrival[source]
    return (base + wire, clock, source, net.name, wire)


# combinational cells in topological order (Kahn), driven by their input nets
waiting = {}
users_of = {}
for name, inputs in comb_inputs.items():
    count = 0
    for port in inputs:
        net = net_of(cells[name], port)
        if net is None or net.driver.cell is None:
            continue
        driver = net.driver.cell.name
        if driver in comb_inputs:
            count += 1
            users_of.setdefault(driver, []).append(name)
    waiting[name] = count
ready = [name for name, count in waiting.items() if count == 0]
while ready:
    name = ready.pop()
    order.append(name)
    for user in users_of.get(name, []):
        waiting[user] -= 1
        if waiting[user] == 0:
            ready.append(user)
loops = len(comb_inputs) - len(order)

for name in order:
    cell = cells[name]
    best = None
    for port in comb_inputs[name]:
        got = input_arrival(name, port)
        if got is not None and (best is None or got[0] > best[0][0]):
            best = (got, port)
    if best is None:
        continue
    (time, clock, source, net_name, wire), port = best
    for out, info in items(cell.ports):
        if info.net is None or not is_output(info):
            continue
        delay = ARC.get((port, out), LUT_DELAY)
        if port == "M" or out.startswith("WDO") or out.startswith("WADO"):
            delay = 0.0 if out.startswith(("WDO", "WADO")) else LUT_DELAY
        arrival[(name, out)] = (time + delay, clock)
        pred[(name, out)] = (port, source, net_name, wire, delay)

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------


def trace(name, port):
    """Steps from the start point to the input pin (name, port)."""
    got = input_arrival(name, port)
    steps = [("end", name, port, got[3], got[4], SETUP.get(port, 0.0))]
    node = got[2]
    while node in pred:
        in_port, source, net_name, wire, delay = pred[node]
        steps.append(("comb", node[0], in_port + "->" + node[1], net_name, wire, delay))
        node = source
    steps.append(("start", node[0], node[1], None, 0.0, arrival[node][0]))
    steps.reverse()
    return steps


results = {}
for name, port, clock in endpoints:
    got = input_arrival(name, port)
    if got is None:
        continue
    total = got[0] + SETUP.get(port, 0.0)
    results.setdefault((got[1], clock), []).append((total, name, port))

lines = []
lines.append("# Worst routed paths\n")
lines.append("Arrival times propagated by flow/worst_paths.py from the %s net delays; "
             "%d combinational cells in loops were left out.\n"
             % ("estimated" if unrouted else "routed", loops))
lines.append("| Launch clock | Capture clock | Endpoints | Worst (ns) |")
lines.append("|---|---|---|---|")
for (launch, capture), items in sorted(results.items()):
    items.sort(reverse=True)
    lines.append("| %s | %s | %d | %.2f |" % (launch, capture, len(items), items[0][0]))
lines.append("")

for (launch, capture), items in sorted(results.items()):
    if launch != capture or (WANT and capture not in WANT):
        continue
    lines.append("## %s\n" % capture)
    lines.append("| No. | Delay (ns) | Logic (ns) | Routing (ns) | Levels | Longest hop (tiles) | "
                 "Tiles in all | Copies | Start | End |")
    lines.append("|---|---|---|---|---|---|---|---|---|---|")
    seen = set()
    rank = 0
    details = []
    for total, name, port in items:
        if name in seen:
            continue
        seen.add(name)
        rank += 1
        if rank > N_PATHS:
            break
        steps = trace(name, port)
        logic = sum(s[5] for s in steps)
        routing = sum(s[4] for s in steps)
        levels = sum(1 for s in steps if s[0] == "comb")
        hops = []
        copies = []
        previous = None
        for step in steps:
            loc = location(cells[step[1]])
            if previous is not None and loc is not None:
                hops.append(abs(loc[0] - previous[0]) + abs(loc[1] - previous[1]))
            previous = loc
            copy = copy_of(step[1])
            if copy is not None and (not copies or copies[-1] != copy):
                copies.append(copy)
        lines.append("| %d | %.2f | %.2f | %.2f | %d | %d | %d | %s | %s | %s |"
                     % (rank, total, logic, routing, levels, max(hops or [0]), sum(hops),
                        "-".join(str(c) for c in copies) or "none",
                        steps[0][1], name + "." + port))
        if rank <= 3:
            details.append("Path %d of %s:\n" % (rank, capture))
            details.append("    %-6s %6s %6s  %-10s %s" % ("step", "wire", "cell", "at", "cell.pin"))
            for kind, cell_name, pin, net_name, wire, delay in steps:
                loc = location(cells[cell_name])
                at = "(%d,%d)" % loc if loc else "-"
                column = " col%%9=%d" % (loc[0] % PITCH) if loc else ""
                details.append("    %-6s %6.2f %6.2f  %-10s %s.%s%s"
                               % (kind, wire, delay, at, cell_name, pin, column))
            details.append("")
    lines.append("")
    lines.extend(details)

if unrouted and not ESTIMATE:
    raise RuntimeError("worst_paths: %d nets on timed paths are not routed, first %s"
                       % (len(unrouted), sorted(unrouted)[0]))
if not results:
    raise RuntimeError("worst_paths: no timed path found")

# every crossing endpoint, with its start point, for the crossing table
lines.append("## Crossings\n")
lines.append("| Launch clock | Capture clock | Delay (ns) | Levels | Start | End |")
lines.append("|---|---|---|---|---|---|")
for (launch, capture), items in sorted(results.items()):
    if launch == capture:
        continue
    for total, name, port in items:
        steps = trace(name, port)
        levels = sum(1 for s in steps if s[0] == "comb")
        lines.append("| %s | %s | %.2f | %d | %s | %s |"
                     % (launch, capture, total, levels, steps[0][1], name + "." + port))
lines.append("")

text = "\n".join(lines) + "\n"
if OUT:
    with open(OUT, "w") as fh:
        fh.write(text)
print("worst_paths: %d endpoints, %d clock pairs, %d cells in loops" % (len(endpoints), len(results), loops))
