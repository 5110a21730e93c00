# ============================================================================
# floorplan.py  Disjoint placement regions for the three TMR copies
# ============================================================================
# Run by nextpnr before placement. Every cell under a "u_copy<k>" instance
# goes into region k, a set of whole tile columns interleaved with those of
# the other two copies and a free column between neighbours, so one strike
# cannot reach two copies of the same register.

import json
import os
import re

# Copy k owns the pairs of tile columns x with x % PITCH equal to 3 * k or
# 3 * k + 1, so a free column separates the pairs of two copies, and the
# three copies of any register sit within a few columns of one another.
PITCH = 9
FIRST = 2
LAST = 124
ROWS = (2, 92)

columns = {k: [x for x in range(FIRST, LAST + 1) if x % PITCH in (3 * k, 3 * k + 1)]
           for k in range(3)}
regions = {}

bels_at = {}
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    bels_at.setdefault((loc.x, loc.y), []).append(bel)


def region_for(k):
    if k not in regions:
        label = "tmr%d" % k
        rects = [(x, ROWS[0], x, ROWS[1]) for x in columns[k]]
        ctx.createRectangularRegion(label, *rects[0])
        for x0, y0, x1, y1 in rects[1:]:
            for y in range(y0, y1 + 1):
                for bel in bels_at.get((x0, y), []):
                    ctx.addBelToRegion(label, bel)
        regions[k] = (label, rects)
    return regions[k][0]


def copy_of(name):
    match = re.search(r"(?:^|\.)u_copy([012])", name)
    return int(match.group(1)) if match else None


# Distributed RAMs held once per copy. Those outside a u_copy<k> instance
# are named by the index of their generate loop. Every other distributed RAM
# must be on the list of RAMs kept once, so that a new per-copy RAM under
# another name stops the flow instead of being placed anywhere.
LUTRAM_COPIES = (r"(?:^|\.)u_copy([012])\.",
                 r"(?:^|\.)u_commit\.g_pend\[([012])\]\.u_(?:ram|mac)\.",
                 r"(?:^|\.)u_qm\.g_copy\[([012])\]\.g_bank\[\d\]\.")
LUTRAM_ONCE = (
    (r"u_core\.g_port\[[0-7]\]\.u_port\.u_(?:rx|tx)fifo\.slot",
     "FIFO output slots, frame data under the FCS"),
    (r"u_core\.u_realign\.queue_(?:data|sec)",
     "realigner queue, frame data under the FCS and its corrected-read flag"),
    (r"u_core\.u_ctrl\.u_ecclog\.log",
     "error log counts, an upset spoils one diagnostic count"),
    (r"u_core\.u_ingress\.u_fill\.u_addr_(?:high|low)\.mem",
     "fill address halves, held once (known issue)"),
)
LUTRAM_PART = re.compile(r"(.*)\$(DPRAM_COMB[0-3]|RAMW_BLOCK[01]|RAMW_SLICE)$")


def lutram_of(name):
    part = LUTRAM_PART.match(name)
    if not part:
        return None
    for pattern in LUTRAM_COPIES:
        match = re.search(pattern, name)
        if match:
            return int(match.group(1)), part.group(1), part.group(2)
    for pattern, _ in LUTRAM_ONCE:
        if re.fullmatch(pattern + r"\.\d+\.\d+", part.group(1)):
            return None, part.group(1), part.group(2)
    raise RuntimeError("floorplan: distributed RAM %s is neither a copy nor on the list "
                       "of RAMs kept once" % part.group(1))


region_of = {}
lutrams = {}
lutrams_once = set()
cells = {}
for name, cell in ctx.cells:
    cells[name] = cell
    lutram = lutram_of(name)
    if lutram is None and cell.type == "TRELLIS_RAMW":
        raise RuntimeError("floorplan: distributed RAM cell without a known part name: %s" % name)
    if lutram:
        copy, base, part = lutram
        if copy is None:
            lutrams_once.add(base)
            continue
        lutrams.setdefault(base, (copy, {}))[1][part] = name
        region_for(copy)
        continue
    copy = copy_of(name)
    if copy is None:
        continue
    region_of[name] = region_for(copy)
print("floorplan: %d distributed RAM copies and %d distributed RAMs kept once"
      % (len(lutrams), len(lutrams_once)))

out = os.environ.get("PSW_REGIONS")
if out:
    with open(out, "w") as fh:
        json.dump([{"copy": k, "name": label, "rects": rects}
                   for k, (label, rects) in sorted(regions.items())], fh, indent=1)

# PSW_REGIONS_ONLY: the regions are written for the region check and the
# picture, but no cell is constrained (a run without regions)
if os.environ.get("PSW_REGIONS_ONLY"):
    region_of = {}
    lutrams = {}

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
# input) is placed here, in its copy's columns. The placers search for a
# region's cells around where their nets pull them, which can be far from the
# region, and at this utilisation their legalisation did not end. Each cell
# takes the nearest legal place to its spot in a placement of the same
# netlist without regions (PSW_PRIOR, cell,type,x,y). Clusters (the power-on
# counts' carry chains) are left to the placer.
by_tile = {}
for (x, y), bels in bels_at.items():
    for bel in bels:
        kind = ctx.getBelType(bel)
        if kind in ("TRELLIS_COMB", "TRELLIS_FF"):
            by_tile.setdefault((x, y, kind), []).append((ctx.getBelLocation(bel).z, bel))
for bels in by_tile.values():
    bels.sort()

prior = {}
prior_file = os.environ.get("PSW_PRIOR")
if region_of and not prior_file:
    raise RuntimeError("floorplan: PSW_PRIOR names no prior placement")
if prior_file:
    with open(prior_file) as fh:
        next(fh)
        for line in fh:
            name, _, x, y = line.rstrip("\n").rsplit(",", 3)
            prior[name] = (int(x), int(y))


bel_at = {}
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    bel_at[(loc.x, loc.y, loc.z)] = bel


def try_tile(cell, x, y, kind):
    for _, bel in by_tile.get((x, y, kind), []):
        if not ctx.checkBelAvail(bel):
            continue
        ctx.bindBel(bel, cell, STRENGTH_USER)
        if ctx.isBelLocationValid(bel, False):
            return True
        ctx.unbindBel(bel)
    return False


def place_near(k, spot, attempt):
    cx, cy = spot
    cy = min(max(cy, ROWS[0]), ROWS[1])
    for radius in range(LAST - FIRST + ROWS[1] - ROWS[0]):
        xs = [x for x in columns[k] if abs(x - cx) <= radius]
        for x in xs:
            for y in range(max(cy - radius, ROWS[0]), min(cy + radius, ROWS[1]) + 1):
                if max(abs(x - cx), abs(y - cy)) == radius and attempt(x, y):
                    return True
    return False


# The packer turns each DPR16X4 into seven cells that share one tile at
# fixed places: four RAM LUTs in slices A and B, and the write port (RAMW)
# with two placeholder LUTs in slice C. The z of each below is the slice
# half times four plus the kind of bel (0 LUT, 2 RAMW). A distributed RAM
# is bound whole, or not at all.
LUTRAM_Z = {"DPRAM_COMB0": 0, "DPRAM_COMB1": 4, "DPRAM_COMB2": 8, "DPRAM_COMB3": 12,
            "RAMW_BLOCK0": 16, "RAMW_BLOCK1": 20, "RAMW_SLICE": 18}


def try_lutram(parts, x, y):
    bels = [(bel_at.get((x, y, LUTRAM_Z[part])), name) for part, name in sorted(parts.items())]
    if any(bel is None or not ctx.checkBelAvail(bel) for bel, _ in bels):
        return False
    for bel, name in bels:
        ctx.bindBel(bel, cells[name], STRENGTH_USER)
    if all(ctx.isBelLocationValid(bel, False) for bel, _ in bels):
        return True
    for bel, _ in bels:
        ctx.unbindBel(bel)
    return False


# distributed RAM copies, each at the nearest tile of its copy's columns to
# its spot in the prior placement, before the single cells fill the columns
incomplete = [base for base, (_, parts) in lutrams.items() if sorted(parts) != sorted(LUTRAM_Z)]
if incomplete:
    raise RuntimeError("floorplan: %d distributed RAMs without all seven cells, first %s"
                       % (len(incomplete), incomplete[0]))
missing = [base for base, (_, parts) in lutrams.items() if parts["DPRAM_COMB0"] not in prior]
if missing:
    raise RuntimeError("floorplan: %d distributed RAM copies missing from the prior placement, "
                       "first %s" % (len(missing), missing[0]))
lutram_placed = 0
lutram_moved = 0
for base, (copy, parts) in sorted(lutrams.items()):
    spot = prior[parts["DPRAM_COMB0"]]
    if not place_near(copy, spot, lambda x, y: try_lutram(parts, x, y)):
        raise RuntimeError("floorplan: distributed RAM %s found no free tile in region %d"
                           % (base, copy))
    loc = ctx.getBelLocation(cells[parts["DPRAM_COMB0"]].bel)
    lutram_moved += max(abs(loc.x - spot[0]), abs(loc.y - spot[1]))
    lutram_placed += 1
    for name in parts.values():
        region_of[name] = region_for(copy)
        ctx.constrainCellToRegion(name, region_of[name])
print("floorplan: %d distributed RAM copies (%d cells) bound in their regions, mean move %.2f "
      "tiles from the prior spot" % (lutram_placed, 7 * lutram_placed,
                                     lutram_moved / max(lutram_placed, 1)))

placed = 0
left = 0
moved = 0
copy_of_region = {label: k for k, (label, _) in regions.items()}
singles = []
for name, region in region_of.items():
    kind = cells[name].type
    if kind in ("TRELLIS_COMB", "TRELLIS_FF") and cells[name].bel is None and cluster_of(name) == [name]:
        singles.append((region, kind, name))
missing = [name for _, _, name in singles if name not in prior]
if missing:
    raise RuntimeError("floorplan: %d copy cells missing from the prior placement, first %s"
                       % (len(missing), missing[0]))
# Each pair of ports has its pins in one band of rows at one edge of the die.
# A port's copy cells are placed within a block of columns beside that band,
# so its MACs and FIFOs, which the placer gathers around their copies, sit by
# their I/O cells, and the long nets to the middle of the die are the
# registered signals of the unit interface. Left to the prior placement, a
# transmit FIFO went to the middle of the die and its MAC read it across 60
# to 90 tiles (runs/pnr_full_4.md).
PORT_BANDS = {0: ("L", 14, 44), 1: ("L", 14, 44), 2: ("L", 47, 89), 3: ("L", 47, 89),
              4: ("R", 14, 44), 5: ("R", 14, 44), 6: ("R", 47, 89), 7: ("R", 47, 89)}
PORT_COLUMNS = 24


def port_spot(name, spot):
    match = re.match(r"u_core\.g_port\[(\d)\]\.", name)
    if not match:
        return spot
    side, y0, y1 = PORT_BANDS[int(match.group(1))]
    x0, x1 = (FIRST, PORT_COLUMNS) if side == "L" else (LAST - PORT_COLUMNS + 1, LAST)
    return (min(max(spot[0], x0), x1), min(max(spot[1], y0), y1))


for region, kind, name in sorted(singles):
    spot = port_spot(name, prior[name])
    if place_near(copy_of_region[region], spot,
                  lambda x, y: try_tile(cells[name], x, y, kind)):
        placed += 1
        loc = ctx.getBelLocation(cells[name].bel)
        moved += max(abs(loc.x - spot[0]), abs(loc.y - spot[1]))
    else:
        left += 1

print("floorplan: %d cells in %d regions, %d of them as members of a copy's cluster, "
      "%d placed here, mean move %.2f tiles from the prior spot, %d without a legal place "
      "in their region" % (len(region_of), len(regions), len(added), placed,
                           moved / max(placed, 1), left))
if left:
    raise RuntimeError("floorplan: %d copy cells found no legal place in their region" % left)

# demand against the logic cells and flops of each region (8 of each per tile)
demand = {}
for name, region in region_of.items():
    kind = {"TRELLIS_FF": "FF", "TRELLIS_COMB": "COMB"}.get(cells[name].type)
    if kind:
        demand[(region, kind)] = demand.get((region, kind), 0) + 1
for k, (label, rects) in sorted(regions.items()):
    room = sum(8 * (x1 - x0 + 1) * (y1 - y0 + 1) for x0, y0, x1, y1 in rects)
    print("floorplan: %-6s COMB %5d FF %5d of %5d each"
          % (label, demand.get((label, "COMB"), 0), demand.get((label, "FF"), 0), room))

# ----------------------------------------------------------------------------
# Ring block RAMs
# ----------------------------------------------------------------------------

# Each ring's eight block RAMs take eight neighbouring sites of one block RAM
# row, two rings to a row, near their port's side of the die. Left to the
# placer, all 64 went into the two lowest rows, and the ring, realigner and
# transmit read wiring there overflowed the routing (runs/pnr_full_3.md).
RING_SITES = {0: (22, 12), 4: (22, 32), 1: (46, 12), 5: (46, 32),
              2: (70, 12), 6: (70, 32), 3: (82, 12), 7: (82, 32)}

ram_sites = {}
for (x, y), bels in bels_at.items():
    for bel in bels:
        if ctx.getBelType(bel) == "DP16KD":
            ram_sites.setdefault(y, []).append((x, bel))
for sites in ram_sites.values():
    sites.sort()

ring_rams = 0
for name, cell in ctx.cells:
    match = re.match(r"u_core\.u_egress\.g_port\[(\d)\]\.u_ring\.u_ram\.mem\.0\.(\d)$", name)
    if not match:
        continue
    row, first = RING_SITES[int(match.group(1))]
    _, bel = ram_sites[row][first + int(match.group(2))]
    if not ctx.checkBelAvail(bel):
        raise RuntimeError("floorplan: block RAM site of %s is taken" % name)
    ctx.bindBel(bel, cell, STRENGTH_USER)
    ring_rams += 1
print("floorplan: %d ring block RAMs placed" % ring_rams)
if ring_rams != 64:
    raise RuntimeError("floorplan: found %d ring block RAMs, not 64" % ring_rams)
