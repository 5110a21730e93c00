#!/usr/bin/env python3
# ============================================================================
# run_tests.py  Run a list of top-level tests and count the results
# ============================================================================

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time


RTL_TIME = re.compile(r" at (\d+)$")
RTL_EARLY_PS = 1000


def parse_list(path):
    tests = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) < 2 or not fields[1].isdigit():
                sys.exit(f"{path}:{number}: expected NAME TIMEOUT [+ARG...]")
            tests.append((fields[0], int(fields[1]), fields[2:]))
    return tests


# A line with +verilator+seed+N starts every flop without an initial value
# at a random value drawn from that seed. Every other line starts them at
# zero, as configuration leaves the device.
def start_seed(args):
    for arg in args:
        if arg.startswith("+verilator+seed+"):
            return arg[len("+verilator+seed+"):]
    return None


def label(name, args):
    seed = start_seed(args)
    return name if seed is None else f"{name}.start{seed}"


def run_one(binary, logdir, name, timeout, args, extra, coverage_dir):
    initial = "+verilator+rand+reset+" + ("0" if start_seed(args + extra) is None else "2")
    run = label(name, args)
    log = os.path.join(logdir, run + ".log")
    command = [binary, "+test=" + name, initial] + args + extra
    env = dict(os.environ)
    if coverage_dir:
        env["TB_COVERAGE_FILE"] = os.path.join(coverage_dir, run + ".dat")
    start = time.time()
    with open(log, "w") as out:
        out.write(" ".join(command) + "\n")
        out.flush()
        try:
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                  timeout=timeout, env=env).returncode
            reason = None
        except subprocess.TimeoutExpired:
            code, reason = -1, f"timeout after {timeout} s"
        except OSError as failure:
            code, reason = -1, f"cannot start: {failure}"
    seconds = time.time() - start
    with open(log) as handle:
        text = handle.read()
    lines = text.splitlines()
    passed = code == 0 and bool(lines) and lines[-1].startswith("PASS " + name)
    if not passed and reason is None:
        reason = f"exit code {code}" if code != 0 else "no PASS line"

    # The RTL's own checks print ERROR lines. In a run from random flop
    # values they can fire at the first evaluation, before any reset acts,
    # so only those are let through.
    early = RTL_EARLY_PS if start_seed(args + extra) is not None else -1
    checks = [l for l in lines if l.startswith("ERROR:")]
    late = [l for l in checks if not (RTL_TIME.search(l) and int(RTL_TIME.search(l).group(1)) <= early)]
    if passed and late:
        passed, reason = False, f"{len(late)} RTL check messages"
    return run, passed, reason, seconds, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("binary")
    parser.add_argument("testlist")
    parser.add_argument("logdir")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--coverage-dir")
    parser.add_argument("--only", default="")
    parser.add_argument("--known-misses", default="")
    parser.add_argument("extra", nargs="*")
    options = parser.parse_args()

    tests = parse_list(options.testlist)
    if options.only:
        wanted = options.only.split(",")
        tests = [t for t in tests if t[0] in wanted or label(t[0], t[2]) in wanted]
    labels = [label(t[0], t[2]) for t in tests]
    if len(set(labels)) != len(labels):
        sys.exit(f"{options.testlist}: a test appears twice with the same start")
    os.makedirs(options.logdir, exist_ok=True)
    if options.coverage_dir:
        os.makedirs(options.coverage_dir, exist_ok=True)

    # run a private copy, so that a rebuild during the run cannot pull the
    # binary away
    # tests listed as known misses still run and are reported, and their
    # failure is counted apart; the list is the known-issues list's own
    known = {}
    if options.known_misses:
        for line in open(options.known_misses):
            line = line.split("#", 1)[0].strip()
            if line:
                known[line.split()[0]] = line
    missed = []

    passed = failed = 0
    binary = os.path.join(options.logdir, "Vtb_top")
    try:
        shutil.copy2(options.binary, binary)
    except OSError:
        binary = None
    if not binary or not os.access(binary, os.X_OK):
        for name, _, args in tests:
            print(f"FAIL {label(name, args)} (testbench binary {options.binary} missing)")
        failed = len(tests) or 1
    else:
        with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
            futures = [pool.submit(run_one, binary, options.logdir, name, timeout,
                                   args, options.extra, options.coverage_dir)
                       for name, timeout, args in tests]
            for future in futures:
                name, ok, reason, seconds, lines = future.result()
                figures = [l.strip() for l in lines if "latency last" in l or "probe latency" in l or "aggregate" in l
                           or "drops matched" in l]
                if ok:
                    passed += 1
                    note = " (listed as a known miss, now passing)" if name in known else ""
                    print(f"PASS {name} ({seconds:.1f} s){note}")
                elif name in known:
                    missed.append(name)
                    print(f"FAIL {name} ({reason}, {seconds:.1f} s), known miss")
                else:
                    failed += 1
                    print(f"FAIL {name} ({reason}, {seconds:.1f} s)")
                    # the testbench's own errors first, then the RTL's checks
                    errors = [l for l in lines if "ERROR" in l]
                    errors = ([l for l in errors if not l.startswith("ERROR:")] +
                              [l for l in errors if l.startswith("ERROR:")])
                    for line in errors[:12]:
                        print("    " + line.strip())
                for line in figures:
                    print("    " + line)
                sys.stdout.flush()

    if missed:
        print(f"known misses, failing as listed: {len(missed)} ({', '.join(missed)})")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not tests else 0


if __name__ == "__main__":
    sys.exit(main())
