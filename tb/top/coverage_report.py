#!/usr/bin/env python3
# ============================================================================
# coverage_report.py  Line coverage of the RTL from Verilator coverage data
# ============================================================================

import argparse
import glob
import os
import re
import subprocess
import sys

# Verilator gives line points only inside procedural blocks, so a file of
# continuous assignments and instances has none.
BLOCK = re.compile(r"^\s*(always|always_ff|always_comb|initial)\b")


def has_blocks(path):
    with open(path) as handle:
        return any(BLOCK.match(line) for line in handle)


def unit_of(path):
    parts = path.split(os.sep)
    return parts[1] if len(parts) > 2 and parts[0] == "rtl" else os.path.dirname(path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--filelist", required=True)
    parser.add_argument("--minimum", type=float, default=90.0)
    parser.add_argument("--uncovered", help="write the uncovered lines by unit to this file")
    parser.add_argument("datadir")
    options = parser.parse_args()

    with open(options.filelist) as handle:
        sources = {os.path.realpath(line.strip()) for line in handle
                   if line.strip() and not line.startswith(("#", "-", "+"))}
    data = sorted(glob.glob(os.path.join(options.datadir, "*.dat")))
    if not data:
        print(f"FAIL no coverage data in {options.datadir}")
        return 1

    info = os.path.join(options.datadir, "merged.info")
    result = subprocess.run(["verilator_coverage", "--write-info", info] + data,
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(info):
        print("FAIL verilator_coverage: " + result.stderr.strip())
        return 1

    # lcov records: SF:<file>, DA:<line>,<count>, end_of_record
    lines = {}
    current = None
    with open(info) as handle:
        for record in handle:
            record = record.strip()
            if record.startswith("SF:"):
                path = os.path.realpath(record[3:])
                current = path if path in sources else None
                if current:
                    lines.setdefault(current, {})
            elif record.startswith("DA:") and current:
                fields = record[3:].split(",")
                if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                    print(f"FAIL unparsed record in {info}: {record}")
                    return 1
                hits = lines[current]
                number, count = int(fields[0]), int(fields[1])
                hits[number] = max(hits.get(number, 0), count)

    if not lines:
        print("FAIL no line of the listed RTL files in the coverage data")
        return 1

    # Per file
    root = os.getcwd()
    units = {}
    total = covered = 0
    print(f"{'file':60s} {'lines':>7s} {'hit':>7s} {'%':>7s}")
    for path in sorted(lines):
        hits = lines[path]
        hit = sum(1 for count in hits.values() if count > 0)
        total += len(hits)
        covered += hit
        name = os.path.relpath(path, root)
        unit = units.setdefault(unit_of(name), [0, 0])
        unit[0] += len(hits)
        unit[1] += hit
        print(f"{name:60s} {len(hits):7d} {hit:7d} {100.0 * hit / max(len(hits), 1):7.1f}")

    # A listed file without data passes only if it has nothing to count.
    missing = []
    for path in sorted(sources - set(lines)):
        name = os.path.relpath(path, root)
        if os.path.exists(path) and not has_blocks(path):
            print(f"{name:60s} {'no procedural block':>23s}")
        else:
            print(f"{name:60s} {'no data':>7s}")
            missing.append(name)

    # Per unit
    print()
    print(f"{'unit':60s} {'lines':>7s} {'hit':>7s} {'%':>7s}")
    for unit in sorted(units):
        count, hit = units[unit]
        print(f"{unit:60s} {count:7d} {hit:7d} {100.0 * hit / max(count, 1):7.1f}")
    percent = 100.0 * covered / max(total, 1)
    print(f"{'total':60s} {total:7d} {covered:7d} {percent:7.1f}")

    if options.uncovered:
        with open(options.uncovered, "w") as out:
            for path in sorted(lines, key=lambda p: (unit_of(os.path.relpath(p, root)), p)):
                misses = sorted(n for n, count in lines[path].items() if count == 0)
                if not misses:
                    continue
                with open(path) as handle:
                    text = handle.read().splitlines()
                out.write(f"{os.path.relpath(path, root)}  {len(misses)} lines\n")
                for number in misses:
                    source = text[number - 1].strip() if number <= len(text) else ""
                    out.write(f"  {number:5d}  {source}\n")
        print(f"uncovered lines written to {options.uncovered}")

    ok = percent >= options.minimum and not missing
    print(f"{'PASS' if ok else 'FAIL'} line coverage {percent:.1f} % "
          f"(minimum {options.minimum:.0f} %)")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
