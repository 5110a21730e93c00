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
    ("u_core.g_port[0].u_port.",    2, 10,  19, 30),
    ("u_core.g_port[1].u_port.",    2, 10,  19, 30),
    ("u_core.g_port[2].u_port.",    2, 52,  19, 78),
    ("u_core.g_port[3].u_port.",    2, 52,  19, 78),
    ("u_core.g_port[4].u_port.",  106, 10, 123, 30),
    ("u_core.g_port[5].u_port.",  106, 10, 123, 30),
    ("u_core.g_port[6].u_port.",  106, 52, 123, 78),
    ("u_core.g_port[7].u_port.",  106, 52, 123, 78),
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


constrained = 0
for name, cell in ctx.cells:
    copy = copy_of(name)
    if copy is None:
        continue
    zone = next(z for z in ZONES if name.startswith(z[0]))
    ctx.constrainCellToRegion(name, region_for(zone, copy))
    constrained += 1

print("floorplan: %d cells in %d regions" % (constrained, len(regions)))

out = os.environ.get("PSW_REGIONS")
if out:
    with open(out, "w") as fh:
        json.dump([{"zone": z, "copy": k, "name": r[0], "rect": r[1:]}
                   for (z, k), r in sorted(regions.items())], fh, indent=1)
