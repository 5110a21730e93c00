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

out = os.environ.get("PSW_REGIONS")
if out:
    with open(out, "w") as fh:
        json.dump([{"zone": z, "copy": k, "name": r[0], "rect": r[1:]}
                   for (z, k), r in sorted(regions.items())], fh, indent=1)

# PSW_REGIONS_ONLY: the regions are written for the region check and the
# picture, but no cell is constrained (a run without regions)
if os.environ.get("PSW_REGIONS_ONLY"):
    region_of = {}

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
# input) is placed here, in its region. The placers search for a region's
# cells around where their nets pull them, which can be far from the region,
# and at this utilisation their legalisation did not end. Given a placement
# of the same netlist without regions (PSW_PRIOR, cell,type,x,y), each cell
# takes the nearest legal place to its spot there; otherwise the cells of a
# region fill it in name order, so that each register stays together.
# Clusters (the power-on counts' carry chains) are left to the placer.
rect = {label: (x0, y0, x1, y1) for label, x0, y0, x1, y1 in regions.values()}
by_tile = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("TRELLIS_COMB", "TRELLIS_FF"):
        loc = ctx.getBelLocation(bel)
        by_tile.setdefault((loc.x, loc.y, kind), []).append((loc.z, bel))
for bels in by_tile.values():
    bels.sort()

prior = {}
prior_file = os.environ.get("PSW_PRIOR")
if prior_file:
    with open(prior_file) as fh:
        next(fh)
        for line in fh:
            name, _, x, y = line.rstrip("\n").rsplit(",", 3)
            prior[name] = (int(x), int(y))


def try_tile(cell, x, y, kind):
    for _, bel in by_tile.get((x, y, kind), []):
        if not ctx.checkBelAvail(bel):
            continue
        ctx.bindBel(bel, cell, STRENGTH_USER)
        if ctx.isBelLocationValid(bel, False):
            return True
        ctx.unbindBel(bel)
    return False


def place_near(cell, region, kind, spot):
    x0, y0, x1, y1 = rect[region]
    cx = min(max(spot[0], x0), x1)
    cy = min(max(spot[1], y0), y1)
    for radius in range(max(x1 - x0, y1 - y0) + 1):
        for x in range(max(cx - radius, x0), min(cx + radius, x1) + 1):
            for y in range(max(cy - radius, y0), min(cy + radius, y1) + 1):
                if max(abs(x - cx), abs(y - cy)) == radius and try_tile(cell, x, y, kind):
                    return True
    return False


placed = 0
left = 0
from_prior = 0
by_region = {}
for name, region in region_of.items():
    kind = cells[name].type
    if kind in ("TRELLIS_COMB", "TRELLIS_FF") and cluster_of(name) == [name]:
        by_region.setdefault((region, kind), []).append(name)
for (region, kind), names in sorted(by_region.items()):
    x0, y0, x1, y1 = rect[region]
    for name in sorted(names):
        spot = prior.get(name)
        if spot is not None:
            from_prior += 1
        else:
            spot = (x0, y0)
        if place_near(cells[name], region, kind, spot):
            placed += 1
        else:
            left += 1

print("floorplan: %d cells in %d regions, %d of them as members of a copy's cluster, "
      "%d placed here (%d near their spot in the prior placement), %d without a legal place "
      "in their region" % (len(region_of), len(regions), len(added), placed, from_prior, left))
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
