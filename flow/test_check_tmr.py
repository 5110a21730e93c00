#!/usr/bin/env python3
# ============================================================================
# test_check_tmr.py  Netlist check against good and broken netlists
# ============================================================================
# usage: test_check_tmr.py NETLIST.json WORKDIR
# NETLIST is tests/cases/tmr_check/tmr_pair.v synthesized with its hierarchy.
# The check must pass on it and fail on every broken copy made from it.

import copy
import json
import os
import subprocess
import sys

netlist = json.load(open(sys.argv[1]))
work = sys.argv[2]
os.makedirs(work, exist_ok=True)
check = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_tmr.py")


def run(name, data):
    path = os.path.join(work, name + ".json")
    json.dump(data, open(path, "w"))
    result = subprocess.run([sys.executable, check, path], capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip().splitlines()[-1]


def top_cells(data):
    return data["modules"]["tmr_pair"]["cells"]


def copy_cell(data, group, k):
    return top_cells(data)["%s.u_copy%d" % (group, k)]


def copy_module(data, group, k):
    return data["modules"][copy_cell(data, group, k)["type"]]


# broken netlists: name, edit
def lost_voter(data):
    cells = copy_module(data, "u_a", 1)["cells"]
    for name in [n for n, c in cells.items() if c["type"] == "LUT4"]:
        del cells[name]


def lost_copy(data):
    del top_cells(data)["u_b.u_copy2"]


def split_next_state(data):
    cell = copy_cell(data, "u_b", 1)
    cell["connections"]["d"] = copy_cell(data, "u_a", 1)["connections"]["d"]


def crossed_voter(data):
    cell = copy_cell(data, "u_a", 2)
    cell["connections"]["other_a"] = cell["connections"]["own"]


def flattened(data):
    for name in [m for m in data["modules"] if "psw_tmr_copy" in m]:
        del data["modules"][name]


def lost_flop(data):
    cells = copy_module(data, "u_b", 2)["cells"]
    del cells[next(n for n, c in cells.items() if c["type"] == "TRELLIS_FF")]


code, line = run("good", netlist)
print("good netlist: %s" % line)
failed = code != 0

for edit in (lost_voter, lost_copy, split_next_state, crossed_voter, flattened, lost_flop):
    data = copy.deepcopy(netlist)
    edit(data)
    code, line = run(edit.__name__, data)
    print("%-18s %s" % (edit.__name__ + ":", line))
    if code == 0:
        failed = True

if failed:
    print("test_check_tmr: FAIL")
    sys.exit(1)
print("test_check_tmr: PASS, good netlist accepted and 6 broken ones refused")
