#!/usr/bin/env python3
# ============================================================================
# check_regions.py  Routed TMR placement check and placement picture
# ============================================================================
# usage: check_regions.py REGIONS.json PLACEMENT.csv OUT.png
# Fails unless every cell of copy k sits in region k of its zone and the
# regions of each zone are pairwise disjoint with at least one free column or
# row between them.

import csv
import json
import re
import struct
import sys
import zlib


def fail(message):
    print("check_regions: FAIL: " + message)
    sys.exit(1)


def copy_of(name):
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


if len(sys.argv) != 4:
    fail("usage: check_regions.py REGIONS.json PLACEMENT.csv OUT.png")

regions = json.load(open(sys.argv[1]))
if not regions:
    fail("no regions in " + sys.argv[1])
by_key = {(r["zone"], r["copy"]): tuple(r["rect"]) for r in regions}

# disjoint regions
zones = sorted({r["zone"] for r in regions})
for zone in zones:
    rects = [by_key.get((zone, k)) for k in range(3)]
    if None in rects:
        fail("zone %s lacks a region" % zone)
    for i in range(3):
        for j in range(i + 1, 3):
            if gap(rects[i], rects[j]) < 1:
                fail("regions %d and %d of %s are less than one tile apart" % (i, j, zone))

# every copy in its region
cells = list(csv.DictReader(open(sys.argv[2])))
if not cells:
    fail("no placed cells in " + sys.argv[2])
checked = 0
outside = []
width = max(int(c["x"]) for c in cells) + 1
height = max(int(c["y"]) for c in cells) + 1
for c in cells:
    name = c["cell"]
    copy = copy_of(name)
    if copy is None:
        continue
    zone = max((z for z in zones if name.startswith(z)), key=len, default=None)
    if zone is None:
        outside.append(name + " (no zone)")
        continue
    x0, y0, x1, y1 = by_key[(zone, copy)]
    x, y = int(c["x"]), int(c["y"])
    if not (x0 <= x <= x1 and y0 <= y <= y1):
        outside.append("%s at (%d,%d)" % (name, x, y))
    checked += 1

# picture, drawn before the verdict so that a failed check has one too:
# grey logic, red/green/blue copies 0/1/2, yellow block RAM
colours = {0: (230, 60, 60), 1: (60, 190, 60), 2: (70, 110, 240)}
pixels = [[(255, 255, 255)] * width for _ in range(height)]
for r in regions:
    x0, y0, x1, y1 = r["rect"]
    shade = tuple(255 - (255 - v) // 5 for v in colours[r["copy"]])
    for y in range(y0, y1 + 1):
        for x in range(x0, x1 + 1):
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
if outside:
    for line in outside[:20]:
        print("  outside: " + line)
    fail("%d of %d TMR cells outside their regions" % (len(outside), checked))

print("check_regions: PASS: %d TMR cells in %d regions of %d zones, regions disjoint"
      % (checked, len(regions), len(zones)))
