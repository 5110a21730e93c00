#!/usr/bin/env python3
# ============================================================================
# faults.py  Planted-fault table: draw faults and check they are caught
# ============================================================================
# usage: faults.py draw --seed N --rtl K --flow M [--file PATH]
#        faults.py run [--jobs J] [--only ID]
# draw appends rows to the table and never rewrites existing ones, and --file
# limits it to one design file. run plants each fault in a copy of the working
# tree and runs its kind's checks there; it fails unless every fault not shown
# equivalent is caught.

import argparse
import concurrent.futures
import os
import random
import re
import shutil
import subprocess
import sys
import tempfile

TABLE = "tests/cases/faults.tsv"
COLUMNS = ["id", "kind", "file", "operator", "original", "mutated", "status"]

# design files the draw may touch, and the checks that must catch a fault
SOURCES = {
    "rtl":  ["rtl/common", "rtl/port", "rtl/ingress", "rtl/realign", "rtl/egress", "rtl/ctrl"],
    "flow": ["flow/clocks.py", "constraints/psw.lpf", "flow/route_clocks.py"],
}
CHECKS = {
    "rtl":  ["make", "-j3", "test"],
    "flow": ["make", "-j3", "lint"],
}
TIMEOUT = 3600


# fixed list of operators: name, kind, pattern, replacement
def op_cond_invert(line):
    match = re.match(r"^(\s*(?:else\s+)?if\s*)\((.*)\)(\s*(?:begin)?\s*)$", line)
    if match:
        return "%s(!(%s))%s" % (match.group(1), match.group(2), match.group(3))
    return None


def op_replace(old, new):
    def apply(line):
        code = line.split("//", 1)[0]
        if old in code:
            index = line.index(old)
            return line[:index] + new + line[index + len(old):]
        return None
    return apply


def op_sized_increment(line):
    code = line.split("//", 1)[0]
    match = re.search(r"(\d+)'d(\d+)", code)
    if match:
        value = int(match.group(2)) + 1
        return line[:match.start()] + "%s'd%d" % (match.group(1), value) + line[match.end():]
    return None


# the first clock of an addClock call or of a (net, MHz) entry
def op_clock_halve(line):
    code = line.split("#", 1)[0]
    match = re.search(r'"[^"]+"(?:\s*%\s*\w+)?,\s*([0-9][0-9.]*)\)', code)
    if match:
        return line[:match.start(1)] + str(float(match.group(1)) / 2) + line[match.end(1):]
    return None


OPERATORS = {
    "rtl": [
        ("cond_invert", op_cond_invert),
        ("and_to_or", op_replace("&&", "||")),
        ("eq_to_neq", op_replace("==", "!=")),
        ("plus_to_minus", op_replace(" + ", " - ")),
        ("bit_0_to_1", op_replace("1'b0", "1'b1")),
        ("bit_1_to_0", op_replace("1'b1", "1'b0")),
        ("sized_increment", op_sized_increment),
    ],
    "flow": [
        ("clock_halve", op_clock_halve),
        ("io_25_to_33", op_replace("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33")),
        ("io_33_to_25", op_replace("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25")),
    ],
}


def read_table():
    if not os.path.exists(TABLE):
        return []
    rows = []
    with open(TABLE) as fh:
        for line in fh:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit("faults: unparsed table line: " + line.rstrip())
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def files_of(kind, only=None):
    found = []
    for path in SOURCES[kind]:
        if os.path.isdir(path):
            for root, _, names in os.walk(path):
                found += [os.path.join(root, n) for n in sorted(names) if n.endswith(".v")]
        elif os.path.exists(path):
            found.append(path)
    if only:
        found = [path for path in found if path == only]
    return sorted(found)


def draw(args):
    rows = read_table()
    taken = {(r["file"], r["original"]) for r in rows}
    rng = random.Random(args.seed)
    new = []
    for kind, count in (("rtl", args.rtl), ("flow", args.flow)):
        candidates = []
        for path in files_of(kind, args.file):
            lines = open(path).read().split("\n")
            for line in lines:
                if lines.count(line) != 1 or (path, line) in taken:
                    continue
                # a loop header mutated into an endless loop never builds
                if re.search(r"\bfor\s*\(", line):
                    continue
                for name, operator in OPERATORS[kind]:
                    mutated = operator(line)
                    if mutated is not None and mutated != line:
                        candidates.append((path, name, line, mutated))
        if len(candidates) < count:
            sys.exit("faults: only %d candidate lines for %s" % (len(candidates), kind))
        picked_lines = set()
        while count:
            path, name, line, mutated = rng.choice(candidates)
            if (path, line) in picked_lines:
                continue
            picked_lines.add((path, line))
            new.append({"kind": kind, "file": path, "operator": name,
                        "original": line, "mutated": mutated, "status": "open"})
            count -= 1
    start = max([int(r["id"][1:]) for r in rows] + [0]) + 1
    with open(TABLE, "a") as fh:
        if not rows:
            fh.write("# Generated by flow/faults.py draw; rows are only ever added.\n")
            fh.write("# " + "\t".join(COLUMNS) + "\n")
        for offset, row in enumerate(new):
            row["id"] = "F%02d" % (start + offset)
            fh.write("\t".join(row[c] for c in COLUMNS) + "\n")
            print("drew %s %s %s: %s" % (row["id"], row["file"], row["operator"], row["original"].strip()))


def plant_and_check(row, root):
    work = tempfile.mkdtemp(prefix="psw_fault_%s_" % row["id"], dir="/tmp")
    try:
        listed = subprocess.run(["git", "ls-files", "-z"], cwd=root, check=True,
                                capture_output=True).stdout.decode().split("\0")
        for path in filter(None, listed):
            if os.path.exists(os.path.join(root, path)):
                os.makedirs(os.path.join(work, os.path.dirname(path)), exist_ok=True)
                shutil.copy2(os.path.join(root, path), os.path.join(work, path))
        target = os.path.join(work, row["file"])
        if not os.path.exists(target):
            return row, "gone", "file no longer exists"
        lines = open(target).read().split("\n")
        if lines.count(row["original"]) != 1:
            return row, "gone", "original line not found exactly once"
        lines[lines.index(row["original"])] = row["mutated"]
        open(target, "w").write("\n".join(lines))
        try:
            result = subprocess.run(CHECKS[row["kind"]] + ["BUILD=" + os.path.join(work, "build")],
                                    cwd=work, capture_output=True, timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            return row, "error", "checks timed out"
        tail = result.stdout.decode(errors="replace").strip().split("\n")[-3:]
        if result.returncode != 0:
            return row, "caught", " | ".join(tail)
        return row, "missed", " | ".join(tail)
    finally:
        shutil.rmtree(work, ignore_errors=True)


def run(args):
    rows = read_table()
    kinds = {r["kind"] for r in rows}
    if "flow" not in kinds or len(rows) < 3:
        sys.exit("faults: FAIL: the table needs three faults, one in constraints or flow")
    if args.only:
        rows = [r for r in rows if r["id"] == args.only]
    if not rows:
        sys.exit("faults: FAIL: no fault with id " + args.only)
    root = os.getcwd()
    failed = 0
    caught = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for row, verdict, detail in pool.map(lambda r: plant_and_check(r, root), rows):
            listed_equivalent = row["status"] == "equivalent"
            ok = verdict == "caught" or (verdict == "missed" and listed_equivalent)
            caught += verdict == "caught"
            failed += not ok
            print("%s %-4s %-16s %-34s %s  %s" % (row["id"], row["kind"], row["operator"],
                                                row["file"], verdict.upper(), detail))
    print("%d passed, %d failed" % (len(rows) - failed, failed))
    sys.exit(1 if failed else 0)


parser = argparse.ArgumentParser()
sub = parser.add_subparsers(dest="command", required=True)
p_draw = sub.add_parser("draw")
p_draw.add_argument("--seed", type=int, required=True)
p_draw.add_argument("--rtl", type=int, default=0)
p_draw.add_argument("--flow", type=int, default=0)
p_draw.add_argument("--file")
p_run = sub.add_parser("run")
p_run.add_argument("--jobs", type=int, default=4)
p_run.add_argument("--only")
args = parser.parse_args()
draw(args) if args.command == "draw" else run(args)
