#!/usr/bin/env python3
# ============================================================================
# check_timing.py  Routed timing check: clocks, hold and crossings
# ============================================================================
# usage: check_timing.py NEXTPNR.log REPORT.json SUMMARY.md
# Fails on any clock below its constraint, any hold violation, a log that did
# not finish, a missing report section or a clock crossing whose routed delay
# exceeds the shorter of its two clock periods. Unparsed crossing lines fail.

import json
import re
import sys


def fail(message):
    print("check_timing: FAIL: " + message)
    sys.exit(1)


if len(sys.argv) != 4:
    fail("usage: check_timing.py NEXTPNR.log REPORT.json SUMMARY.md")

log = open(sys.argv[1]).read()
if "Program finished normally" not in log:
    fail("nextpnr did not finish")
report = json.load(open(sys.argv[2]))
for section in ("fmax", "utilization"):
    if section not in report:
        fail("report has no %s section" % section)

rows = []
problems = []
periods = {}
for clock, figures in sorted(report["fmax"].items()):
    achieved = figures["achieved"]
    target = figures["constraint"]
    # nextpnr times a clock without a constraint at 12 MHz
    if abs(target - 12.0) < 1e-6:
        fail("clock %s has no constraint (nextpnr's default of 12 MHz)" % clock)
    periods[clock] = 1000.0 / target
    verdict = "met" if achieved >= target else "MISSED"
    if achieved < target:
        problems.append("clock %s at %.2f MHz, target %.2f MHz" % (clock, achieved, target))
    rows.append("| %s | %.2f | %.2f | %s |" % (clock, target, achieved, verdict))
if not rows:
    fail("no clocks in the report")

# nextpnr prints its hold line only when there are violations, right after
# the critical path reports of the final timing report, so those reports must
# be present for the absence of the line to mean no violation.
if "Critical path report for clock" not in log.split("Routing complete")[-1]:
    fail("no timing report after routing, so hold cannot be judged")
holds = re.findall(r"(\d+) Hold/min time violations", log)
hold_count = sum(int(h) for h in holds)
if hold_count:
    problems.append("%d hold violations" % hold_count)


def period_of(edge):
    name = edge.split(" ", 1)[1] if " " in edge else edge
    for clock, period in periods.items():
        if clock == name or clock.endswith(name) or name.endswith(clock):
            return period
    return None


crossings = []
for line in log.splitlines():
    if "Max delay" not in line:
        continue
    match = re.match(r"Info: Max delay (.+?)\s+->\s+(.+?)\s*:\s*([0-9.]+) ns$", line)
    if not match:
        fail("unparsed crossing line: " + line)
    source, dest, delay = match.group(1).strip(), match.group(2).strip(), float(match.group(3))
    if "<async>" in (source, dest):
        crossings.append((source, dest, delay, None, "port or asynchronous reset"))
        continue
    bounds = [p for p in (period_of(source), period_of(dest)) if p]
    if not bounds:
        fail("no period known for crossing %s -> %s" % (source, dest))
    bound = min(bounds)
    verdict = "within" if delay <= bound else "OVER"
    if delay > bound:
        problems.append("crossing %s -> %s %.2f ns over %.2f ns" % (source, dest, delay, bound))
    crossings.append((source, dest, delay, bound, verdict))

util = report["utilization"]
lines = ["| Clock | Target MHz | Achieved MHz | Result |", "|---|---|---|---|"] + rows
lines += ["", "Hold violations reported by nextpnr: %d (nextpnr's own analysis, no "
          "independent check)" % hold_count, "",
          "| Crossing | Routed max delay ns | Bound ns | Result |", "|---|---|---|---|"]
for source, dest, delay, bound, verdict in crossings:
    lines.append("| %s -> %s | %.2f | %s | %s |"
                 % (source, dest, delay, "%.2f" % bound if bound else "-", verdict))
lines += ["", "| Resource | Used | Available |", "|---|---|---|"]
for kind in sorted(util):
    if util[kind]["used"]:
        lines.append("| %s | %d | %d |" % (kind, util[kind]["used"], util[kind]["available"]))
open(sys.argv[3], "w").write("\n".join(lines) + "\n")

if problems:
    for p in problems:
        print("  " + p)
    fail("%d timing problems" % len(problems))
print("check_timing: PASS: %d clocks met, no hold violation reported, %d crossings within bounds"
      % (len(rows), len(crossings)))
