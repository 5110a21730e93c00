#!/usr/bin/env python3
# ============================================================================
# test_check_io.py  check_io.py on a good route and broken copies
# ============================================================================
# usage: test_check_io.py REPORT.json IO_DELAYS.json CTRL.v MISSES WORKDIR

import copy
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def run(report, delays, ctrl, misses, work, name):
    out = os.path.join(work, name + ".txt")
    command = [sys.executable, os.path.join(HERE, "check_io.py")]
    if misses:
        command += ["--known-misses", misses]
    result = subprocess.run(command + [report, delays, ctrl, out], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def write(work, name, data):
    path = os.path.join(work, name)
    with open(path, "w") as handle:
        json.dump(data, handle)
    return path


def main(argv):
    if len(argv) != 6:
        print("usage: test_check_io.py REPORT.json IO_DELAYS.json CTRL.v MISSES WORKDIR",
              file=sys.stderr)
        return 2
    report_path, delays_path, ctrl_path, misses_path, work = argv[1:]
    os.makedirs(work, exist_ok=True)
    with open(report_path) as handle:
        report = json.load(handle)
    with open(delays_path) as handle:
        delays = json.load(handle)
    with open(ctrl_path) as handle:
        ctrl = handle.read()

    cases = []

    # ------------------------------------------------------------------------
    # Broken copies
    # ------------------------------------------------------------------------

    # TXC of port 3 leaves edge-aligned again
    bad = copy.deepcopy(delays)
    bad["cells"]["rgmii_txc[3]$tr_io$IOL"]["params"]["DELAY.OUTDEL"] = "DISABLED"
    cases.append(("txc_no_delay", report_path, write(work, "txc_no_delay.json", bad),
                  ctrl_path, 1, "rgmii[3] tx rising setup"))

    # receive data of port 6 with 40 taps, past the eye
    bad = copy.deepcopy(delays)
    for bit in range(24, 28):
        bad["cells"]["rgmii_rxd[%d]$tr_io$IOL" % bit]["params"]["DELAY.DEL_VALUE"] = "0101000"
    bad["cells"]["rgmii_rx_ctl[6]$tr_io$IOL"]["params"]["DELAY.DEL_VALUE"] = "0101000"
    cases.append(("rx_late", report_path, write(work, "rx_late.json", bad),
                  ctrl_path, 1, "rgmii[6] rx rising setup"))

    # receive clock of port 5 missing from the dump
    bad = copy.deepcopy(delays)
    bad["nets"] = [net for net in bad["nets"]
                   if net["net"] != "$glbnet$rgmii_rxc[5]$TRELLIS_IO_IN"]
    cases.append(("rxc_missing", report_path, write(work, "rxc_missing.json", bad),
                  ctrl_path, 2, "rgmii_rxc[5]"))

    # report written without --detailed-timing-report
    bad = copy.deepcopy(report)
    del bad["detailed_net_timings"]
    cases.append(("report_short", write(work, "report_short.json", bad), delays_path,
                  ctrl_path, 2, "no detailed net timing"))

    # MDC divided by 14, 140 ns high
    path = os.path.join(work, "ctrl_fast_mdc.v")
    with open(path, "w") as handle:
        handle.write(ctrl.replace("MDC_HALF_CYCLES = 11", "MDC_HALF_CYCLES = 7"))
    cases.append(("mdc_fast", report_path, delays_path, path, 1, "MDC high and low time"))

    # MDC divided by 20, 400 ns only at a nominal reference
    path = os.path.join(work, "ctrl_mdc_20.v")
    with open(path, "w") as handle:
        handle.write(ctrl.replace("MDC_HALF_CYCLES = 11", "MDC_HALF_CYCLES = 10"))
    cases.append(("mdc_20", report_path, delays_path, path, 1, "mdio MDC period"))

    # ------------------------------------------------------------------------
    # Runs
    # ------------------------------------------------------------------------

    failed = 0
    code, text = run(report_path, delays_path, ctrl_path, misses_path, work, "good")
    if code != 0 or "PASS" not in text:
        print("test_check_io: FAIL, good route refused: %s" % text.strip())
        failed += 1
    for name, report_case, delays_case, ctrl_case, expect, message in cases:
        code, text = run(report_case, delays_case, ctrl_case, misses_path, work, name)
        if code != expect or message not in text:
            print("test_check_io: FAIL, %s gave exit %d: %s" % (name, code, text.strip()))
            failed += 1
    print("test_check_io: %d passed, %d failed" % (len(cases) + 1 - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
