# ============================================================================
# floorplan.py  Disjoint placement regions for the three TMR copies
# ============================================================================
# Run by nextpnr before placement. Every cell under a "u_copy<k>" instance
# goes into region k of its unit's zone. A zone is split into three vertical
# strips with one empty column between strips, so one strike cannot reach two
# copies of the same register.

import json
import os
import re

# unit zones, tile columns and rows (x0, y0, x1, y1), inclusive; flow/direct_inputs.py
# holds the same grouping of units into zones
ZONES = [
    ("u_core.g_port[0].u_port.",    2,  2,  21, 46),
    ("u_core.g_port[1].u_port.",    2,  2,  21, 46),
    ("u_core.g_port[2].u_port.",    2, 49,  21, 92),
    ("u_core.g_port[3].u_port.",    2, 49,  21, 92),
    ("u_core.g_port[4].u_port.",  105,  2, 124, 46),
    ("u_core.g_port[5].u_port.",  105,  2, 124, 46),
    ("u_core.g_port[6].u_port.",  105, 49, 124, 92),
    ("u_core.g_port[7].u_port.",  105, 49, 124, 92),
    ("u_core.u_ingress.", 22, 20,  55, 76),
    ("u_core.u_realign.", 56, 30,  78, 64),
    ("u_core.u_egress.",  79, 20, 104, 76),
    ("u_core.",           22,  2, 104, 19),
    ("",                  22,  2, 104, 19),
]
GAP = 1

regions = {}


def strip(zone, k):
    name, x0, y0, x1, y1 = zone
    width = (x1 - x0 + 1 - 2 * GAP) // 3
    left = x0 + k * (width + GAP)
    return left, y0, left + width - 1, y1


def region_for(zone, k):
    key = (zone[0], k)
    if key not in regions:
        label = "tmr%d_%s" % (k, zone[0].strip(".").replace(".", "_"))
        x0, y0, x1, y1 = strip(zone, k)
        ctx.createRectangularRegion(label, x0, y0, x1, y1)
        regions[key] = (label, x0, y0, x1, y1)
    return regions[key][0]


def copy_of(name):
    match = re.search(r"(?:^|\.)u_copy([012])", name)
    return int(match.group(1)) if match else None


region_of = {}
cells = {}
for name, cell in ctx.cells:
    cells[name] = cell
    copy = copy_of(name)
    if copy is None:
        continue
    zone = next(z for z in ZONES if name.startswith(z[0]))
    region_of[name] = region_for(zone, copy)

# The packer ties a flop to the LUT or carry chain that drives its DI input,
# and the placers seek a place for such a cluster around its root. A root
# outside the region of its flop is placed far from that region and is not
# legalised in reasonable time, so every cell of the cluster takes the region.


def net_of(cell, port):
    return cell.ports[port].net if port in cell.ports else None


def chain_of(name):
    first = name
    while True:
        net = net_of(cells[first], "FCI")
        if net is None or net.driver.cell is None or net.driver.port != "FCO":
            break
        first = net.driver.cell.name
    members = [first]
    while True:
        net = net_of(cells[members[-1]], "FCO")
        nxt = None
        if net is not None:
            for user in net.users:
                if user.port == "FCI":
                    nxt = user.cell.name
        if nxt is None:
            return members
        members.append(nxt)


def cluster_of(name):
    cell = cells[name]
    root = name
    if cell.type == "TRELLIS_FF":
        net = net_of(cell, "DI")
        if net is None or net.driver.cell is None or net.driver.cell.type != "TRELLIS_COMB":
            return [name]
        root = net.driver.cell.name
    members = chain_of(root)
    for comb in list(members):
        net = net_of(cells[comb], "F")
        if net is None:
            continue
        for user in net.users:
            if user.port == "DI" and user.cell.type == "TRELLIS_FF":
                members.append(user.cell.name)
    return members


added = {}
conflicts = []
for name, region in list(region_of.items()):
    if cells[name].type not in ("TRELLIS_FF", "TRELLIS_COMB"):
        continue
    for member in cluster_of(name):
        other = region_of.get(member, added.get(member))
        if other is None:
            added[member] = region
        elif other != region:
            conflicts.append((name, member))
region_of.update(added)
if conflicts:
    raise RuntimeError("floorplan: %d clusters span two regions, first %s and %s"
                       % (len(conflicts), conflicts[0][0], conflicts[0][1]))

for name, region in region_of.items():
    ctx.constrainCellToRegion(name, region)

# Every copy cell that stands alone (a voter LUT, or a flop on its direct
# input) is placed here, in its region, in name order so that each register
# stays together. The placers search for a region's cells around where their
# nets pull them, which can be far from the region, and at this utilisation
# their legalisation did not end. Clusters (carry chains) are left to them.
rect = {label: (x0, y0, x1, y1) for label, x0, y0, x1, y1 in regions.values()}
free = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in ("TRELLIS_COMB", "TRELLIS_FF"):
        continue
    loc = ctx.getBelLocation(bel)
    for label, (x0, y0, x1, y1) in rect.items():
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            free.setdefault((label, kind), []).append((loc.x, loc.y, loc.z, bel))
for bels in free.values():
    bels.sort()

placed = 0
left = 0
by_region = {}
for name, region in region_of.items():
    kind = cells[name].type
    if kind in ("TRELLIS_COMB", "TRELLIS_FF") and cluster_of(name) == [name]:
        by_region.setdefault((region, kind), []).append(name)
for key, names in sorted(by_region.items()):
    bels = free.get(key, [])
    start = 0
    for name in sorted(names):
        cell = cells[name]
        for index in range(start, len(bels)):
            bel = bels[index][3]
            if not ctx.checkBelAvail(bel):
                continue
            ctx.bindBel(bel, cell, STRENGTH_USER)
            if ctx.isBelLocationValid(bel, False):
                placed += 1
                start = index + 1
                break
            ctx.unbindBel(bel)
        else:
            left += 1

print("floorplan: %d cells in %d regions, %d of them as members of a copy's cluster, "
      "%d placed here, %d without a legal place in their region"
      % (len(region_of), len(regions), len(added), placed, left))
if left:
    raise RuntimeError("floorplan: %d copy cells found no legal place in their region" % left)

# demand against the logic cells and flops of each region (8 of each per tile)
demand = {}
for name, region in region_of.items():
    kind = "FF" if cells[name].type == "TRELLIS_FF" else "COMB"
    demand[(region, kind)] = demand.get((region, kind), 0) + 1
for label, x0, y0, x1, y1 in sorted(regions.values()):
    room = 8 * (x1 - x0 + 1) * (y1 - y0 + 1)
    print("floorplan: %-44s COMB %5d FF %5d of %5d each"
          % (label, demand.get((label, "COMB"), 0), demand.get((label, "FF"), 0), room))

out = os.environ.get("PSW_REGIONS")
if out:
    with open(out, "w") as fh:
        json.dump([{"zone": z, "copy": k, "name": r[0], "rect": r[1:]}
                   for (z, k), r in sorted(regions.items())], fh, indent=1)
