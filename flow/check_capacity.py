#!/usr/bin/env python3
# ============================================================================
# check_capacity.py  Packed utilisation against the device's resources
# ============================================================================
# usage: check_capacity.py PACK.log KNOWN_MISSES.txt
# Prints every resource of nextpnr's utilisation table and fails when one is
# over 100 %, unless the capacity miss is listed as a known miss, in which
# case the miss is printed as such. A listed miss that passes fails too.

import re
import sys

if len(sys.argv) != 3:
    sys.exit("check_capacity: FAIL: usage: check_capacity.py PACK.log KNOWN_MISSES.txt")
rows = re.findall(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", open(sys.argv[1]).read())
if not rows:
    sys.exit("check_capacity: FAIL: no utilisation table in " + sys.argv[1])
known = {line.split("#")[0].strip() for line in open(sys.argv[2])} - {""}
over = []
for kind, used, available, percent in rows:
    if int(used):
        print("  %-14s %7s / %7s  %3s %%" % (kind, used, available, percent))
    if int(used) > int(available):
        over.append(kind)
if not over and "capacity" in known:
    sys.exit("check_capacity: FAIL: every resource is within the device, but the capacity "
             "miss is still listed in " + sys.argv[2])
if not over:
    print("check_capacity: PASS: every resource within the device")
elif "capacity" in known:
    print("check_capacity: KNOWN MISS: over the device in %s (listed as a known miss)"
          % ", ".join(over))
else:
    sys.exit("check_capacity: FAIL: over the device in " + ", ".join(over))
