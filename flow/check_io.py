#!/usr/bin/env python3
# ============================================================================
# check_io.py  Timing budgets of the external interfaces
# ============================================================================
# usage: check_io.py [--known-misses LIST] REPORT.json IO_DELAYS.json CTRL.v OUT.txt [CELLS.json]
# REPORT.json is nextpnr's --report with --detailed-timing-report, and
# IO_DELAYS.json is written by flow/io_delays.py after the same route.
# CTRL.v gives the MDC divider. The budget goes to OUT.txt, and the script
# exits with 1 on a negative margin that LIST does not name and with 2 on
# missing or unreadable input.

import json
import re
import sys

DEFAULT_CELLS = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"

# ============================================================================
# Assumed figures
# ============================================================================

# RGMII, version 2.0, section 3.3
RGMII_SKEW_T     = 0.50     # data to clock at the PHY's output, either sign
RGMII_SETUP_R    = 1.00     # at the PHY's input, clock delay on the board side
RGMII_HOLD_R     = 1.00
RGMII_DUTY_MIN   = 0.45     # receive clock at 8 ns

# references, 25 MHz, the tolerance that 1000BASE-T needs
REF_TOLERANCE    = 100e-6

# board
BOARD_SKEW       = 0.10     # clock against data trace, one port
BOARD_FLIGHT     = 1.00     # host and PHY management traces, one way

# device figures that nextpnr and the Trellis database do not carry
GLOBAL_MIN       = 1.00     # primary network, DCC output to an edge IOLOGIC
GLOBAL_MAX       = 2.50
GLOBAL_SKEW      = 0.10     # between IOLOGICs of one port on one primary clock
OUTPUT_MISMATCH  = 0.10     # between two outputs of one bank and standard
ASYNC_CLEAR      = 1.00     # slice flop, LSR to Q
DELAY_TAP        = 0.025    # DELAYG step, nominal
DELAY_TOLERANCE  = 0.25     # DELAYG over process, voltage and temperature
TX_DUTY_LOSS     = 0.10     # clk_tx half period lost to duty-cycle distortion
TX_JITTER        = 0.10     # clk_tx half period lost to PLL jitter

# host, quad SPI mode 0 at 25 MHz
SCK_PERIOD       = 40.0
HOST_SETUP       = 5.0
HOST_CLOCK_OUT   = 8.0      # host data after its falling SCK edge, at most
CS_HIGH_MIN      = 20.0
CS_TO_SCK_MIN    = 10.0     # chip select low to the first rising SCK edge

# IEEE 802.3, clause 22.3.4
MDC_HIGH_MIN     = 160.0
MDC_PERIOD_MIN   = 400.0
MDIO_SETUP       = 10.0
MDIO_HOLD        = 10.0
MDIO_PHY_OUT_MAX = 300.0
REG_PERIOD       = 20.0


class InputError(Exception):
    pass


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError("cannot read %s: %s" % (path, error))


# ============================================================================
# Device cell timing
# ============================================================================

def cell_arc(cells, kind, source, sink):
    for entry in cells.get(kind, []):
        if entry.get("type") == "IOPath" and entry["from_pin"] == source and entry["to_pin"] == sink:
            values = entry["rising"] + entry["falling"]
            return min(values) / 1000.0, max(values) / 1000.0
    raise InputError("no %s -> %s arc for %s in the cell timing" % (source, sink, kind))


def cell_check(cells, kind, pin):
    for entry in cells.get(kind, []):
        if entry.get("type") == "SetupHold" and entry["pin"] == pin and entry["clock"][0] == "posedge":
            return max(entry["setup"]) / 1000.0, max(entry["hold"]) / 1000.0
    raise InputError("no setup and hold of %s for %s in the cell timing" % (pin, kind))


# ============================================================================
# Routed design
# ============================================================================

class Routed:
    def __init__(self, report, delays):
        if "detailed_net_timings" not in report or "critical_paths" not in report:
            raise InputError("report has no detailed net timing (run nextpnr with --detailed-timing-report)")
        self.report_nets = {net["net"]: net for net in report["detailed_net_timings"]}
        self.critical = report["critical_paths"]
        self.nets = {net["net"]: net for net in delays.get("nets", [])}
        self.cells = delays.get("cells", {})
        if not self.nets or not self.cells:
            raise InputError("routed delay dump is empty")

    def net(self, name):
        if name not in self.nets:
            raise InputError("net %s is missing from the routed delay dump" % name)
        return self.nets[name]

    def sink_delays(self, name, cell_pattern, port):
        found = [sink["delay"] for sink in self.net(name)["sinks"]
                 if re.fullmatch(cell_pattern, sink["cell"]) and sink["port"] == port]
        if not found:
            raise InputError("net %s reaches no %s %s" % (name, cell_pattern, port))
        return found

    def report_delay(self, name, port):
        if name not in self.report_nets:
            raise InputError("net %s is missing from the timing report" % name)
        found = [delay for endpoint in self.report_nets[name]["endpoints"]
                 if endpoint["port"] == port for delay in endpoint["delay"]]
        if not found:
            raise InputError("net %s has no endpoint at a %s pin in the timing report" % (name, port))
        return min(found), max(found)

    def iologic(self, port_name):
        name = port_name + "$tr_io$IOL"
        if name not in self.cells:
            raise InputError("no IOLOGIC for %s" % port_name)
        return self.cells[name]

    def async_path(self, source, sink):
        for path in self.critical:
            if path["from"] == source and path["to"] == sink:
                return sum(step["delay"] for step in path["path"])
        raise InputError("no %s -> %s path in the timing report" % (source, sink))


def del_value(cell):
    text = cell["params"].get("DELAY.DEL_VALUE", "")
    if not re.fullmatch(r"[01]+", text):
        raise InputError("unparsed DEL_VALUE %r" % text)
    return int(text, 2)


def delay_taps(cell):
    if cell["params"].get("DELAY.OUTDEL") != "ENABLED":
        return 0
    return del_value(cell)


# The input delay sits between the pad and the IDDRX1F whenever the output
# delay is off.
def input_taps(cell):
    if cell["params"].get("DELAY.OUTDEL") == "ENABLED":
        raise InputError("receive IOLOGIC %s has its delay on the output" % cell["bel"])
    return del_value(cell)


# ============================================================================
# Budgets
# ============================================================================

class Budget:
    def __init__(self):
        self.rows = []

    def add(self, interface, item, value, required, note=""):
        self.rows.append((interface, item, value, required, note))

    def failures(self):
        return [row for row in self.rows if row[3] is not None and row[2] < row[3] - 1e-9]

    def text(self):
        lines = ["%-14s %-46s %9s %9s %9s  %s" % ("interface", "item", "value", "required",
                                                  "margin", "note")]
        for interface, item, value, required, note in self.rows:
            if required is None:
                lines.append("%-14s %-46s %9.3f %9s %9s  %s" % (interface, item, value, "", "", note))
            else:
                lines.append("%-14s %-46s %9.3f %9.3f %9.3f  %s" % (interface, item, value, required,
                                                                  value - required, note))
        return "\n".join(lines) + "\n"


def rgmii(routed, cells, budget):
    pad25 = cell_arc(cells, "PIO:IOTYPE=LVCMOS25", "PAD", "PADDI")
    out25 = cell_arc(cells, "PIO:IOTYPE=LVCMOS25", "PADDO", "PAD")
    oddr = cell_arc(cells, "IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
    iddr_setup, iddr_hold = cell_check(cells, "IOLOGIC:MODE=IDDRX1F", "DI")

    rx_half = 8.0 * RGMII_DUTY_MIN
    tx_half = 4.0 * (1.0 - REF_TOLERANCE) - TX_DUTY_LOSS - TX_JITTER

    for port in range(8):
        name = "rgmii[%d]" % port

        # receive: the clock reaches the IDDRX1F late by its PCLK-to-DCC
        # route and the primary network, the data by nothing
        to_dcc = routed.sink_delays("rgmii_rxc[%d]$TRELLIS_IO_IN" % port, r".*", "CLKI")
        glb = routed.sink_delays("$glbnet$rgmii_rxc[%d]$TRELLIS_IO_IN" % port,
                                 r"rgmii_(rxd|rx_ctl)\[\d+\]\$tr_io\$IOL", "CLK")
        if len(glb) != 5:
            raise InputError("receive clock of port %d reaches %d IOLOGICs, not 5" % (port, len(glb)))
        data_cells = ["rgmii_rxd[%d]" % bit for bit in range(4 * port, 4 * port + 4)]
        data_cells.append("rgmii_rx_ctl[%d]" % port)
        taps = set(input_taps(routed.iologic(data)) for data in data_cells)
        if len(taps) != 1:
            raise InputError("receive data of port %d have different input delays" % port)
        data_delay = taps.pop() * DELAY_TAP
        lag_min = pad25[0] - pad25[1] + min(to_dcc) + min(glb) + GLOBAL_MIN - \
            data_delay * (1.0 + DELAY_TOLERANCE)
        lag_max = pad25[1] - pad25[0] + max(to_dcc) + max(glb) + GLOBAL_MAX - \
            data_delay * (1.0 - DELAY_TOLERANCE)
        opens = RGMII_SKEW_T + BOARD_SKEW
        closes = rx_half - RGMII_SKEW_T - BOARD_SKEW
        for edge in ("rising", "falling"):
            budget.add(name, "rx %s setup at IDDRX1F" % edge, lag_min - opens, iddr_setup,
                       "capture %.3f after pin edge, eye opens %.3f" % (lag_min, opens))
            budget.add(name, "rx %s hold at IDDRX1F" % edge, closes - lag_max, iddr_hold,
                       "capture %.3f after pin edge, eye closes %.3f" % (lag_max, closes))

        # transmit: TXC leaves its DELAYG after the data
        txc = routed.iologic("rgmii_txc[%d]" % port)
        taps = delay_taps(txc)
        data_cells = ["rgmii_txd[%d]" % bit for bit in range(4 * port, 4 * port + 4)]
        data_cells.append("rgmii_tx_ctl[%d]" % port)
        for data in data_cells:
            if delay_taps(routed.iologic(data)) != 0:
                raise InputError("%s has an output delay" % data)
        clk_tx = {sink["cell"]: sink["delay"] for sink in routed.net("clk_tx")["sinks"]
                  if sink["port"] == "CLK"}
        group = [clk_tx.get(cell + "$tr_io$IOL") for cell in data_cells + ["rgmii_txc[%d]" % port]]
        if None in group:
            raise InputError("clk_tx does not reach every transmit IOLOGIC of port %d" % port)
        skew = (max(group) - min(group)) + GLOBAL_SKEW + (oddr[1] - oddr[0]) + \
               (out25[1] - out25[0]) + OUTPUT_MISMATCH
        delay = taps * DELAY_TAP
        delay_min = delay * (1.0 - DELAY_TOLERANCE)
        delay_max = delay * (1.0 + DELAY_TOLERANCE)
        for edge in ("rising", "falling"):
            budget.add(name, "tx %s setup at PHY" % edge, delay_min - skew - BOARD_SKEW,
                       RGMII_SETUP_R, "TXC delay %d taps, %.3f to %.3f" % (taps, delay_min, delay_max))
            budget.add(name, "tx %s hold at PHY" % edge, tx_half - delay_max - skew - BOARD_SKEW,
                       RGMII_HOLD_R, "half period %.3f, skew %.3f" % (tx_half, skew))


def qspi(routed, cells, budget):
    pad33 = cell_arc(cells, "PIO:IOTYPE=LVCMOS33", "PAD", "PADDI")
    out33 = cell_arc(cells, "PIO:IOTYPE=LVCMOS33", "PADDO", "PAD")
    tri33 = cell_arc(cells, "PIO:IOTYPE=LVCMOS33", "PADDT", "PAD")
    clock_q = cell_arc(cells, "SLOGICB", "CLK", "Q0")

    to_dcc = routed.sink_delays("qspi_sck$TRELLIS_IO_IN", r".*", "CLKI")
    sck_min = pad33[0] + min(to_dcc) + GLOBAL_MIN
    sck_max = pad33[1] + max(to_dcc) + GLOBAL_MAX
    half = SCK_PERIOD / 2.0

    # slave output, launched on the falling edge, taken by the host on the
    # next rising edge
    data_route = max(routed.report_delay("qspi_io_o[%d]" % bit, "I")[1] for bit in range(4))
    enable_path = routed.async_path("negedge $glbnet$qspi_sck$TRELLIS_IO_IN", "<async>")
    data_out = sck_max + clock_q[1] + data_route + out33[1] + BOARD_FLIGHT
    enable_out = sck_max + enable_path + tri33[1] + BOARD_FLIGHT
    budget.add("qspi", "read data valid before host edge", half - data_out, HOST_SETUP,
               "falling edge to host pin %.3f" % data_out)
    budget.add("qspi", "first driven nibble before host edge", half - enable_out, HOST_SETUP,
               "falling edge to host pin %.3f" % enable_out)

    # host output, launched on the falling edge, taken on the rising edge
    input_path = routed.async_path("<async>", "posedge $glbnet$qspi_sck$TRELLIS_IO_IN")
    arrive = HOST_CLOCK_OUT + BOARD_FLIGHT + pad33[1] + input_path
    budget.add("qspi", "host data setup at slave flop", half + sck_min - arrive, 0.0,
               "data at flop %.3f after falling edge" % arrive)
    _, flop_hold = cell_check(cells, "SLOGICB", "M0")
    input_min = min(routed.report_delay("qspi_io_i[%d]" % bit, "M")[0] for bit in range(4))
    budget.add("qspi", "host data hold at slave flop", half + pad33[0] + input_min - sck_max,
               flop_hold, "host holds until its next falling edge")

    # chip select low must release the transfer state before the first edge
    lsr_setup, _ = cell_check(cells, "SLOGICB", "LSR")
    cs_route = routed.report_delay("qspi_cs_n$TRELLIS_IO_IN", "LSR")[1]
    removal = pad33[1] + cs_route + lsr_setup
    budget.add("qspi", "state released before first SCK edge", CS_TO_SCK_MIN + sck_min - removal,
               0.0, "chip select to flops released %.3f" % removal)

    # chip select high clears the slave's drivers through the flops' LSR
    release = BOARD_FLIGHT + pad33[1] + cs_route + ASYNC_CLEAR + \
        (enable_path - clock_q[1]) + tri33[1]
    budget.add("qspi", "lines released within chip select high", CS_HIGH_MIN - release, 0.0,
               "chip select to lines released %.3f" % release)


def mdio(routed, cells, budget, ctrl_path):
    try:
        with open(ctrl_path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError("cannot read %s: %s" % (ctrl_path, error))
    match = re.search(r"parameter\s+MDC_HALF_CYCLES\s*=\s*(\d+)", text)
    if not match:
        raise InputError("no MDC_HALF_CYCLES in %s" % ctrl_path)
    half = int(match.group(1)) * REG_PERIOD * (1.0 - REF_TOLERANCE)

    pad25 = cell_arc(cells, "PIO:IOTYPE=LVCMOS25", "PAD", "PADDI")
    out25 = cell_arc(cells, "PIO:IOTYPE=LVCMOS25", "PADDO", "PAD")
    clock_q = cell_arc(cells, "SLOGICB", "CLK", "Q0")

    budget.add("mdio", "MDC high and low time", half, MDC_HIGH_MIN, "register clock / %d"
               % (2 * int(match.group(1))))
    budget.add("mdio", "MDC period", 2 * half, MDC_PERIOD_MIN, "reference %.0f ppm fast"
               % (REF_TOLERANCE * 1e6))

    mdc = routed.report_delay("mdc$TRELLIS_IO_OUT", "I")
    data = routed.report_delay("mdio_o", "I")
    skew = max(mdc[1] - data[0], data[1] - mdc[0]) + (out25[1] - out25[0]) + 2 * BOARD_SKEW
    budget.add("mdio", "MDIO setup at PHY", half - skew, MDIO_SETUP,
               "MDIO changes with the falling MDC edge")
    budget.add("mdio", "MDIO hold at PHY", half - skew, MDIO_HOLD, "")

    # a read bit is taken from the synchronizer's first flop two register
    # cycles before the next rising MDC edge
    sample = 2 * half - 2 * REG_PERIOD * (1.0 - REF_TOLERANCE)
    mdc_out = GLOBAL_MAX + clock_q[1] + mdc[1] + out25[1] + BOARD_FLIGHT
    mdio_in = BOARD_FLIGHT + pad25[1] + routed.async_path("<async>", "posedge clk_reg")
    budget.add("mdio", "read data at sampling flop", sample - mdc_out - mdio_in, MDIO_PHY_OUT_MAX,
               "sampled %.0f ns after the rising edge" % sample)


# ============================================================================
# Main
# ============================================================================

def read_misses(path):
    misses = set()
    try:
        with open(path) as handle:
            for line in handle:
                line = line.split("#", 1)[0].strip()
                if line:
                    interface, _, item = line.partition(":")
                    misses.add((interface.strip(), item.strip()))
    except OSError as error:
        raise InputError("cannot read %s: %s" % (path, error))
    return misses


def main(argv):
    args = argv[1:]
    misses_path = None
    if args[:1] == ["--known-misses"] and len(args) > 1:
        misses_path = args[1]
        args = args[2:]
    if len(args) not in (4, 5):
        print("usage: check_io.py [--known-misses LIST] REPORT.json IO_DELAYS.json CTRL.v OUT.txt "
              "[CELLS.json]", file=sys.stderr)
        return 2
    report_path, delays_path, ctrl_path, out_path = args[:4]
    cells_path = args[4] if len(args) == 5 else DEFAULT_CELLS
    budget = Budget()
    try:
        misses = read_misses(misses_path) if misses_path else set()
        report = load_json(report_path)
        delays = load_json(delays_path)
        cells = load_json(cells_path)
        routed = Routed(report, delays)
        rgmii(routed, cells, budget)
        qspi(routed, cells, budget)
        mdio(routed, cells, budget, ctrl_path)
    except (InputError, KeyError, TypeError) as error:
        print("check_io: FAIL, %s" % error)
        return 2

    text = budget.text()
    with open(out_path, "w") as handle:
        handle.write(text)
    failed = 0
    for interface, item, value, required, note in budget.failures():
        known = (re.sub(r"\[\d\]$", "", interface), item) in misses
        print("check_io: %s, %s %s: %.3f ns against %.3f ns"
              % ("KNOWN MISS" if known else "FAIL", interface, item, value, required))
        failed += not known
    listed = set((re.sub(r"\[\d\]$", "", row[0]), row[1]) for row in budget.failures())
    for interface, item in sorted(misses - listed):
        print("check_io: listed miss %s %s now passes" % (interface, item))
    if failed:
        return 1
    passed = [value - required for _, _, value, required, _ in budget.rows
              if required is not None and value >= required - 1e-9]
    print("check_io: PASS, %d budget lines, %d known misses, smallest other margin %.3f ns"
          % (len(budget.rows), len(budget.failures()), min(passed)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
