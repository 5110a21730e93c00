#!/usr/bin/env python3
# ============================================================================
# check_regions.py  Routed TMR placement check and placement picture
# ============================================================================
# usage: check_regions.py REGIONS.json PLACEMENT.csv OUT.png
#        check_regions.py --netlist NETLIST.json
# Fails unless every cell of copy k sits in region k, a set of rectangles,
# and no rectangle of one copy comes closer than one free tile column or row
# to a rectangle of another copy. The cells of the distributed RAMs held once
# per copy are counted per copy, and the three counts must be equal and not
# zero. Every other distributed RAM must be on the list of RAMs kept once.
# With --netlist, the distributed RAMs of a Yosys netlist are listed with
# their class, and an unlisted one fails.

import csv
import json
import re
import struct
import sys
import zlib


def fail(message):
    print("check_regions: FAIL: " + message)
    sys.exit(1)


# Distributed RAM classes, the same lists as in flow/floorplan.py
# (make regions-check-test compares them)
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
LUTRAM_PART = re.compile(r"\$(DPRAM_COMB[0-3]|RAMW_BLOCK[01]|RAMW_SLICE)$")
LUTRAM_PARTS = 7


def lutram_copy(name):
    for pattern in LUTRAM_COPIES:
        match = re.search(pattern, name)
        if match:
            return int(match.group(1))
    return None


def lutram_class(base):
    copy = lutram_copy(base + ".")
    if copy is not None:
        return "copy %d" % copy
    for pattern, reason in LUTRAM_ONCE:
        if re.fullmatch(pattern + r"\.\d+\.\d+", base):
            return "kept once, " + reason
    return None


def scan_netlist(path):
    modules = json.load(open(path))["modules"]
    tops = [name for name, module in modules.items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        fail("%d top modules in %s, not one" % (len(tops), path))
    found = []

    def walk(module, prefix):
        for name, cell in modules[module].get("cells", {}).items():
            if cell["type"].split("\\")[-1] in ("TRELLIS_DPR16X4", "DPR16X4C", "SPR16X4C"):
                found.append(prefix + name)
            elif cell["type"] in modules and modules[cell["type"]].get("cells"):
                walk(cell["type"], prefix + name + ".")

    walk(tops[0], "")
    if not found:
        fail("no distributed RAM in " + path)
    counts = {}
    unlisted = []
    for base in sorted(found):
        kind = lutram_class(base)
        if kind is None:
            unlisted.append(base)
            kind = "unlisted"
        counts[kind] = counts.get(kind, 0) + 1
        print("%-72s %s" % (base, kind))
    for kind, count in sorted(counts.items()):
        print("check_regions: %4d DPR16X4 %s" % (count, kind))
    if unlisted:
        fail("%d distributed RAMs neither copies nor kept once, first %s"
             % (len(unlisted), unlisted[0]))
    print("check_regions: PASS: %d distributed RAMs in %s, every one a copy or kept once"
          % (len(found), path))
    sys.exit(0)


def copy_of(name):
    if LUTRAM_PART.search(name):
        return lutram_copy(name)
    match = re.search(r"(?:^|\.)u_copy([012])", name)
    return int(match.group(1)) if match else None


def gap(a, b):
    ax0, ay0, ax1, ay1 = a
    bx0, by0, bx1, by1 = b
    dx = max(bx0 - ax1, ax0 - bx1) - 1
    dy = max(by0 - ay1, ay0 - by1) - 1
    return max(dx, dy)


def write_png(path, width, height, pixels, scale):
    rows = []
    for y in range(height * scale):
        row = bytearray([0])
        for x in range(width * scale):
            row += bytes(pixels[y // scale][x // scale])
        rows.append(bytes(row))
    raw = zlib.compress(b"".join(rows), 9)

    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", width * scale, height * scale, 8, 2, 0, 0, 0)
    with open(path, "wb") as fh:
        fh.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                 chunk(b"IDAT", raw) + chunk(b"IEND", b""))


if len(sys.argv) == 3 and sys.argv[1] == "--netlist":
    scan_netlist(sys.argv[2])
if len(sys.argv) != 4:
    fail("usage: check_regions.py REGIONS.json PLACEMENT.csv OUT.png")

regions = json.load(open(sys.argv[1]))
if not regions:
    fail("no regions in " + sys.argv[1])
rects = {}
for r in regions:
    if r.get("copy") not in (0, 1, 2) or not r.get("rects"):
        fail("region without a copy number or rectangles in " + sys.argv[1])
    rects.setdefault(r["copy"], []).extend(tuple(rect) for rect in r["rects"])
if sorted(rects) != [0, 1, 2]:
    fail("regions given for copies %s, not 0, 1 and 2" % sorted(rects))

# disjoint regions
for i in range(3):
    for j in range(i + 1, 3):
        for a in rects[i]:
            for b in rects[j]:
                if gap(a, b) < 1:
                    fail("regions %d and %d are less than one tile apart at %s and %s"
                         % (i, j, a, b))

# every copy in its region
cells = list(csv.DictReader(open(sys.argv[2])))
if not cells:
    fail("no placed cells in " + sys.argv[2])
for c in cells:
    if None in c.values() or None in c or not c["x"].isdigit() or not c["y"].isdigit():
        fail("unparsed placement line: %s" % c)
checked = 0
outside = []
lutram_cells = [0, 0, 0]
other_lutram_cells = 0
lutram_parts = {}
unlisted = set()
width = max(int(c["x"]) for c in cells) + 1
height = max(int(c["y"]) for c in cells) + 1
for c in cells:
    name = c["cell"]
    copy = copy_of(name)
    part = LUTRAM_PART.search(name)
    if c["type"] == "TRELLIS_RAMW" and not part:
        fail("distributed RAM cell without a known part name: %s" % name)
    if part:
        base = name[:part.start()]
        lutram_parts.setdefault(base, set()).add(part.group(1))
        if copy is not None:
            lutram_cells[copy] += 1
        elif lutram_class(base):
            other_lutram_cells += 1
        else:
            unlisted.add(base)
    if copy is None:
        continue
    x, y = int(c["x"]), int(c["y"])
    if not any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in rects[copy]):
        outside.append("%s at (%d,%d)" % (name, x, y))
    checked += 1

# picture, drawn before the verdict so that a failed check has one too:
# grey logic, red/green/blue copies 0/1/2, yellow block RAM
colours = {0: (230, 60, 60), 1: (60, 190, 60), 2: (70, 110, 240)}
pixels = [[(255, 255, 255)] * width for _ in range(height)]
for copy, boxes in rects.items():
    shade = tuple(255 - (255 - v) // 5 for v in colours[copy])
    for x0, y0, x1, y1 in boxes:
        for y in range(y0, min(y1, height - 1) + 1):
            for x in range(x0, min(x1, width - 1) + 1):
                pixels[y][x] = shade
for c in cells:
    x, y = int(c["x"]), int(c["y"])
    copy = copy_of(c["cell"])
    if copy is not None:
        pixels[y][x] = colours[copy]
    elif c["type"] == "DP16KD":
        pixels[y][x] = (220, 180, 0)
    elif pixels[y][x] == (255, 255, 255) or sum(pixels[y][x]) > 600:
        pixels[y][x] = (150, 150, 150)
write_png(sys.argv[3], width, height, pixels, 4)

if checked == 0:
    fail("no TMR cells found in the placement")
if unlisted:
    fail("%d distributed RAMs neither copies nor kept once, first %s"
         % (len(unlisted), sorted(unlisted)[0]))
partial = sorted(base for base, parts in lutram_parts.items() if len(parts) != LUTRAM_PARTS)
if partial:
    fail("%d distributed RAMs without all seven cells, first %s" % (len(partial), partial[0]))
if min(lutram_cells) == 0 or len(set(lutram_cells)) != 1:
    fail("distributed RAM copy cells per copy %s, not three equal counts"
         % "/".join(str(n) for n in lutram_cells))
if outside:
    for line in outside[:20]:
        print("  outside: " + line)
    fail("%d of %d TMR cells outside their regions" % (len(outside), checked))

print("check_regions: PASS: %d TMR cells in 3 regions of %d rectangles, regions disjoint; "
      "%d of them distributed RAM cells, %d per copy (%d cells of RAMs kept once)"
      % (checked, sum(len(boxes) for boxes in rects.values()), sum(lutram_cells),
         lutram_cells[0], other_lutram_cells))
