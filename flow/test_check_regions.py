#!/usr/bin/env python3
# ============================================================================
# test_check_regions.py  Region check against good and broken placements
# ============================================================================
# usage: test_check_regions.py CASEDIR WORKDIR

import json
import os
import subprocess
import sys

cases, work = sys.argv[1], sys.argv[2]
os.makedirs(work, exist_ok=True)
check = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_regions.py")
good_regions = json.load(open(os.path.join(cases, "regions.json")))
good_cells = open(os.path.join(cases, "placement.csv")).read()


def run(name, regions, cells):
    regions_path = os.path.join(work, name + ".json")
    cells_path = os.path.join(work, name + ".csv")
    json.dump(regions, open(regions_path, "w"))
    open(cells_path, "w").write(cells)
    result = subprocess.run([sys.executable, check, regions_path, cells_path,
                             os.path.join(work, name + ".png")], capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip().splitlines()[-1]


def with_rect(copy, rect):
    regions = json.loads(json.dumps(good_regions))
    regions[copy]["rects"].append(rect)
    return regions


broken = [
    ("outside", good_regions, good_cells.replace("u_copy1.q_reg[0],TRELLIS_FF,4,3",
                                                 "u_copy1.q_reg[0],TRELLIS_FF,5,3")),
    ("other_copy", good_regions, good_cells.replace("u_copy2.vote[0],TRELLIS_COMB,12,10",
                                                    "u_copy2.vote[0],TRELLIS_COMB,10,10")),
    ("adjacent", with_rect(2, [3, 2, 3, 10]), good_cells),
    ("overlap", with_rect(2, [2, 5, 2, 6]), good_cells),
    ("no_copy2", good_regions[:2], good_cells),
    ("no_rects", [dict(r, rects=[]) for r in good_regions], good_cells),
    ("no_cells", good_regions, "cell,type,x,y\n"),
    ("no_copies", good_regions, "\n".join(l for l in good_cells.splitlines()
                                         if not any(t in l for t in ("u_copy", "g_pend", "g_copy")))),
    ("unparsed", good_regions, good_cells.replace(",8,9", ",8,nine")),
    ("lutram_outside", good_regions,
     good_cells.replace("g_pend[1].u_ram.mem.0.0$DPRAM_COMB2,TRELLIS_COMB,4,5",
                        "g_pend[1].u_ram.mem.0.0$DPRAM_COMB2,TRELLIS_COMB,5,5")),
    ("lutram_other", good_regions,
     good_cells.replace("g_copy[2].g_bank[3].store.0.1$RAMW_SLICE,TRELLIS_RAMW,12,7",
                        "g_copy[2].g_bank[3].store.0.1$RAMW_SLICE,TRELLIS_RAMW,10,7")),
    ("lutram_no_copy2", good_regions,
     "\n".join(l for l in good_cells.splitlines() if "g_pend[2]" not in l)),
    ("no_lutram", good_regions,
     "\n".join(l for l in good_cells.splitlines() if "g_pend" not in l and "g_copy" not in l)),
]
for name, regions, cells in broken:
    if regions == good_regions and cells == good_cells:
        print("test_check_regions: FAIL: broken case %s is the good placement" % name)
        sys.exit(1)

code, line = run("good", good_regions, good_cells)
print("good placement: " + line)
failed = code != 0
for name, regions, cells in broken:
    code, line = run(name, regions, cells)
    print("%-17s %s" % (name + ":", line))
    failed |= code == 0

if failed:
    print("test_check_regions: FAIL")
    sys.exit(1)
print("test_check_regions: PASS, good placement accepted and %d broken ones refused" % len(broken))
