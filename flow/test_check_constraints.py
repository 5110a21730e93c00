#!/usr/bin/env python3
# ============================================================================
# test_check_constraints.py  Constraint check against good and broken copies
# ============================================================================
# usage: test_check_constraints.py WORKDIR
# The committed constraint files must pass, and every broken copy made from
# them must fail.

import os
import subprocess
import sys

work = sys.argv[1]
os.makedirs(work, exist_ok=True)
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
check = os.path.join(root, "flow", "check_constraints.py")
FILES = ["flow/clocks.py", "constraints/psw.lpf", "flow/route_clocks.py"]
good = {path: open(os.path.join(root, path)).read() for path in FILES}


def run(name, texts):
    paths = []
    for path in FILES:
        copy = os.path.join(work, name + "_" + os.path.basename(path))
        open(copy, "w").write(texts[path])
        paths.append(copy)
    result = subprocess.run([sys.executable, check] + paths, capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip().splitlines()[-1]


# broken copies: name, file, text replaced, replacement
broken = [
    ("route_slow_fab", "flow/route_clocks.py", '("clk_fab", 93.75)', '("clk_fab", 90.0)'),
    ("route_no_reg_b", "flow/route_clocks.py", ', ("clk_reg_b", 50.0)', ""),
    ("route_seven_rx", "flow/route_clocks.py", "for port in range(8)", "for port in range(7)"),
    ("route_no_calls", "flow/route_clocks.py", "    ctx.addClock(name, mhz)", "    pass"),
    ("route_extra", "flow/route_clocks.py", '("clk_fab", 93.75)',
     '("clk_fab", 93.75), ("clk_fab_a", 93.75)'),
    ("route_twice", "flow/route_clocks.py", '("clk_fab", 93.75)',
     '("clk_fab", 93.75), ("clk_fab", 93.75)'),
    ("route_unknown", "flow/route_clocks.py", '("clk_tx", 125.0)', '("clk_tx_c", 125.0)'),
    ("route_syntax", "flow/route_clocks.py", "CLOCKS += [", "CLOCKS += [["),
    ("pack_slow_fab", "flow/clocks.py", 'ctx.addClock("clk_fab", 93.75)',
     'ctx.addClock("clk_fab", 90.0)'),
    ("lpf_slow_rx", "constraints/psw.lpf", 'FREQUENCY PORT "rgmii_rxc[3]" 125 MHz;',
     'FREQUENCY PORT "rgmii_rxc[3]" 100 MHz;'),
]

code, line = run("good", good)
print("good files:      " + line)
failed = code != 0
for name, path, old, new in broken:
    if old not in good[path]:
        print("%-16s edit does not apply to %s" % (name + ":", path))
        failed = True
        continue
    texts = dict(good)
    texts[path] = good[path].replace(old, new, 1)
    code, line = run(name, texts)
    print("%-16s %s" % (name + ":", line))
    failed |= code == 0

if failed:
    print("test_check_constraints: FAIL")
    sys.exit(1)
print("test_check_constraints: PASS, committed files accepted and %d broken copies refused" % len(broken))
