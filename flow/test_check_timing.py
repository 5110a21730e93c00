#!/usr/bin/env python3
# ============================================================================
# test_check_timing.py  Routed timing check against good and broken reports
# ============================================================================
# usage: test_check_timing.py CASEDIR WORKDIR

import json
import os
import subprocess
import sys

cases, work = sys.argv[1], sys.argv[2]
os.makedirs(work, exist_ok=True)
check = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_timing.py")
good_log = open(os.path.join(cases, "good.log")).read()
good_report = json.load(open(os.path.join(cases, "good.json")))


def run(name, log, report):
    log_path = os.path.join(work, name + ".log")
    report_path = os.path.join(work, name + ".json")
    open(log_path, "w").write(log)
    json.dump(report, open(report_path, "w"))
    result = subprocess.run([sys.executable, check, log_path, report_path,
                             os.path.join(work, name + ".md")], capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).strip().splitlines()[-1]


def unconstrained_clock(report):
    report["fmax"]["clk_tx"]["constraint"] = 12.0
    return report


def slow_clock(report):
    report["fmax"]["clk_tx"]["achieved"] = 120.0
    return report


broken = [
    ("hold", good_log.replace("Program finished",
                              "Info: 3 Hold/min time violations (showing 10 worst paths):\n"
                              "Program finished"), good_report),
    ("no_report", good_log.replace("Critical path report for clock", "Path"), good_report),
    ("unfinished", good_log.replace("Program finished normally.", ""), good_report),
    ("slow_clock", good_log, slow_clock(json.loads(json.dumps(good_report)))),
    ("slow_crossing", good_log.replace("3.20 ns", "9.10 ns"), good_report),
    ("odd_crossing", good_log.replace("3.20 ns", "3.20 ps"), good_report),
    ("no_fmax", good_log, {"utilization": good_report["utilization"]}),
    ("unconstrained", good_log, unconstrained_clock(json.loads(json.dumps(good_report)))),
]

code, line = run("good", good_log, good_report)
print("good report:    " + line)
failed = code != 0
for name, log, report in broken:
    code, line = run(name, log, report)
    print("%-15s %s" % (name + ":", line))
    failed |= code == 0

if failed:
    print("test_check_timing: FAIL")
    sys.exit(1)
print("test_check_timing: PASS, good report accepted and %d broken ones refused" % len(broken))
