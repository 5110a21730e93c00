#!/usr/bin/env python3
# ============================================================================
# test_check_regions.py  Region check and floorplan RAM scan on test cases
# ============================================================================
# usage: test_check_regions.py CASEDIR WORKDIR

import ast
import json
import os
import subprocess
import sys

cases, work = sys.argv[1], sys.argv[2]
os.makedirs(work, exist_ok=True)
check = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_regions.py")
good_regions = json.load(open(os.path.join(cases, "regions.json")))
good_cells = open(os.path.join(cases, "placement.csv")).read()
unlisted_cells = open(os.path.join(cases, "placement_unlisted_ram.csv")).read()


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
    ("lutram_unlisted", good_regions, unlisted_cells),
    ("lutram_renamed", good_regions,
     good_cells.replace("u_addr_high.mem.0.0$RAMW_SLICE", "u_addr_high.mem.0.0$RAMW_PORT")),
    ("lutram_partial", good_regions,
     "\n".join(l for l in good_cells.splitlines() if "u_addr_high.mem.0.0$RAMW_BLOCK1" not in l)),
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

# ----------------------------------------------------------------------------
# Distributed RAM lists of the floorplan and the check
# ----------------------------------------------------------------------------

flow = os.path.dirname(os.path.abspath(__file__))


def lists_of(path):
    found = {}
    for node in ast.parse(open(path).read()).body:
        if isinstance(node, ast.Assign) and len(node.targets) == 1:
            name = getattr(node.targets[0], "id", None)
            if name in ("LUTRAM_COPIES", "LUTRAM_ONCE"):
                found[name] = ast.literal_eval(node.value)
    return found


floorplan_lists = lists_of(os.path.join(flow, "floorplan.py"))
check_lists = lists_of(check)
same = len(floorplan_lists) == 2 and floorplan_lists == check_lists
print("%-17s %s" % ("ram lists:", "the same in floorplan and check" if same else
                    "floorplan and check differ"))
failed |= not same

# ----------------------------------------------------------------------------
# Netlist scan and floorplan on a two-RAM netlist
# ----------------------------------------------------------------------------

# The RAMs of lutram_pair.v are renamed to the names of each case, as the
# image's hierarchy would name them after flattening.
pair_json = os.path.join(work, "lutram_pair.json")
result = subprocess.run(["yosys", "-q", "-p", "read_verilog %s; synth_ecp5 -top lutram_pair "
                         "-json %s" % (os.path.join(cases, "lutram_pair.v"), pair_json)],
                        capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
if result.returncode != 0:
    print("test_check_regions: FAIL: yosys on lutram_pair.v: " + result.stderr.strip())
    sys.exit(1)
pair = json.load(open(pair_json))
KEPT = "u_core.u_ingress.u_fill.u_addr_high"
COPY = "u_core.u_ingress.u_commit.g_pend[1].u_mac"
OTHER = "u_core.u_ingress.u_commit.g_mac[1].u_ram"


def renamed(name, first, second):
    netlist = json.loads(json.dumps(pair))
    cells = netlist["modules"]["lutram_pair"]["cells"]
    for old, new in (("u_first", first), ("u_second", second)):
        rams = [cell for cell in cells if cell.startswith(old + ".mem.")]
        if not rams:
            print("test_check_regions: FAIL: no distributed RAM %s in lutram_pair.json" % old)
            sys.exit(1)
        for cell in rams:
            cells[new + cell[len(old):]] = cells.pop(cell)
    path = os.path.join(work, name + "_netlist.json")
    json.dump(netlist, open(path, "w"))
    return path


def last_line(result):
    lines = (result.stdout + result.stderr).strip().splitlines()
    return lines[-1] if lines else "(no output)"


def floorplan_line(result):
    for line in (result.stdout + result.stderr).splitlines():
        if line.startswith("RuntimeError: floorplan: ") and "distributed RAM" in line:
            return line[len("RuntimeError: "):]
        if line.startswith("floorplan: ") and "distributed RAM" in line:
            return line
    return last_line(result)


netlist_cases = [("netlist_good", KEPT, COPY, True), ("netlist_unlisted", KEPT, OTHER, False)]
for name, first, second, good in netlist_cases:
    path = renamed(name, first, second)
    result = subprocess.run([sys.executable, check, "--netlist", path],
                            capture_output=True, text=True)
    print("%-17s %s" % (name + ":", last_line(result)))
    failed |= (result.returncode == 0) != good

    # The floorplan stops later on the missing ring block RAMs, so the good
    # netlist is judged by the floorplan's count line.
    result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
                             "--json", path, "--pre-place", os.path.join(flow, "floorplan.py"),
                             "--no-route"], capture_output=True, text=True,
                            env=dict(os.environ, PSW_REGIONS=os.path.join(work, name + ".json"),
                                     PSW_REGIONS_ONLY="1"))
    line = floorplan_line(result)
    print("%-17s %s" % ("floorplan:", line))
    if good:
        failed |= line != "floorplan: 1 distributed RAM copies and 1 distributed RAMs kept once"
    else:
        failed |= result.returncode == 0 or "neither a copy nor on the list" not in line

if failed:
    print("test_check_regions: FAIL")
    sys.exit(1)
print("test_check_regions: PASS, good placement accepted and %d broken ones refused, "
      "RAM lists alike, netlist scan and floorplan refuse an unlisted RAM" % len(broken))
