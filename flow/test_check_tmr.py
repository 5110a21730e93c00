#!/usr/bin/env python3
# ============================================================================
# test_check_tmr.py  Netlist check against good and broken netlists
# ============================================================================
# usage: test_check_tmr.py NETLIST.json WORKDIR
# NETLIST is tests/cases/tmr_check/tmr_pair.v synthesized with its hierarchy.
# The check must pass on it and fail on every broken copy made from it. The
# clock multiplexer part is tested on tests/cases/tmr_check/tmr_mux.v, which
# is synthesized here with the multiplexer and with its former single-flop
# version.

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


# clock multiplexer netlists
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def synth_mux(name, mux_source):
    path = os.path.join(work, name + ".json")
    sources = ["tests/cases/tmr_check/tmr_mux.v", "rtl/common/psw_tmr_reg.v",
               "rtl/common/psw_tmr_copy.v", mux_source]
    result = subprocess.run(["yosys", "-q", "-p", "read_verilog %s; synth_ecp5 -top tmr_mux "
                             "-nowidelut -json %s" % (" ".join(sources), path)],
                            cwd=root, capture_output=True, text=True)
    if result.returncode != 0:
        print("test_check_tmr: FAIL: yosys on %s: %s" % (mux_source, result.stderr.strip()))
        sys.exit(1)
    return json.load(open(path))


mux_netlist = synth_mux("mux_synth", "rtl/top/psw_clkmux.v")
single_netlist = synth_mux("mux_single_synth", "tb/unit/clkmux/psw_clkmux_single.v")


def mux_cells(data):
    return data["modules"]["tmr_mux"]["cells"]


def mux_gate_lut(data, side):
    return next(c for n, c in mux_cells(data).items()
                if c["type"] == "LUT4" and "clk_gated_" + side in n)


def mux_lost_copy(data):
    del mux_cells(data)["u_mux.u_copy1"]


def mux_lost_flop(data):
    cells = data["modules"]["psw_clkmux_copy"]["cells"]
    del cells[next(n for n, c in cells.items() if c["type"] == "TRELLIS_FF")]


def mux_crossed_voter(data):
    cell = mux_cells(data)["u_mux.u_copy2"]
    cell["connections"]["gate_b_other"] = [cell["connections"]["gate_b"][0],
                                           cell["connections"]["gate_b_other"][1]]


def mux_one_gate(data):
    # the gate LUT reads copy 0 on two inputs, so copy 1 is not voted
    lut = mux_gate_lut(data, "a")
    copies = [mux_cells(data)["u_mux.u_copy%d" % k]["connections"]["gate_a"][0] for k in range(2)]
    for pin in "ABCD":
        if lut["connections"][pin][0] == copies[1]:
            lut["connections"][pin] = [copies[0]]


def mux_gate_function(data):
    # clock gated by one copy alone
    lut = mux_gate_lut(data, "b")
    lut["parameters"]["INIT"] = "1000100010001000"


mux_broken = [mux_lost_copy, mux_lost_flop, mux_crossed_voter, mux_one_gate, mux_gate_function]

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

code, line = run("mux_good", mux_netlist)
print("good multiplexer netlist: %s" % line)
failed |= code != 0

code, line = run("mux_single", single_netlist)
print("%-18s %s" % ("mux_single:", line))
failed |= code == 0

for edit in mux_broken:
    data = copy.deepcopy(mux_netlist)
    edit(data)
    code, line = run(edit.__name__, data)
    print("%-18s %s" % (edit.__name__ + ":", line))
    if code == 0:
        failed = True

if failed:
    print("test_check_tmr: FAIL")
    sys.exit(1)
print("test_check_tmr: PASS, good netlists accepted and %d broken ones refused"
      % (6 + 1 + len(mux_broken)))
