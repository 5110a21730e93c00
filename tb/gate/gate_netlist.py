#!/usr/bin/env python3
# ============================================================================
# gate_netlist.py  Core of the synthesized netlist for gate simulation
# ============================================================================
# usage: gate_netlist.py NETLIST.json OUT.json
# Takes the netlist that nextpnr places (after flow/direct_inputs.py), keeps
# the cells of psw_core and gives the result the ports of psw_core, so the
# top-level bench can drive it beside the RTL. The pad ring (oscillator,
# power-on counts, PLLs, DCS, clock multiplexers, delay, DDR and I/O cells)
# is left out, as the bench models it for the RTL too. The output is a new
# file; the netlist itself is not changed.
#
# A flop whose data sits on M is given the type TRELLIS_FF_M (tb/gate), which
# feeds M to the stock model's data input. The packer places such a flop
# with SD=0, which takes M. The stock TRELLIS_FF model reads DI alone.

import json
import re
import sys


def fail(message):
    print("gate_netlist: FAIL: " + message)
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: gate_netlist.py NETLIST.json OUT.json")

netlist = json.load(open(sys.argv[1]))
modules = netlist["modules"]
if "psw_top" not in modules:
    fail("no psw_top module")
top = modules["psw_top"]

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

PAD_TYPES = {"OSCG", "EHXPLLL", "DCSC", "DCCA", "DELAYG", "IDDRX1F", "ODDRX1F", "TRELLIS_IO",
             "psw_por"}
PAD_PREFIXES = ("u_txmux.", "u_regmux.")

pad_t = {name: cell["connections"].get("T") for name, cell in top["cells"].items()
         if cell["type"] == "TRELLIS_IO"}

removed = {}
for name in list(top["cells"]):
    cell = top["cells"][name]
    if cell["type"] == "$scopeinfo":
        del top["cells"][name]
    elif cell["type"] in PAD_TYPES or name.startswith(PAD_PREFIXES):
        removed[cell["type"]] = removed.get(cell["type"], 0) + 1
        del top["cells"][name]

# ----------------------------------------------------------------------------
# Design modules
# ----------------------------------------------------------------------------

def is_library(body):
    attributes = body.get("attributes", {})
    return any(key in attributes for key in ("blackbox", "whitebox", "lib_whitebox"))


design = {"psw_top"}
pending = ["psw_top"]
while pending:
    for cell in modules[pending.pop()]["cells"].values():
        kind = cell["type"]
        if kind in modules and kind not in design and not is_library(modules[kind]):
            design.add(kind)
            pending.append(kind)

for name in design - {"psw_top"}:
    cells = modules[name]["cells"]
    for cell_name in [c for c in cells if cells[c]["type"] == "$scopeinfo"]:
        del cells[cell_name]

# ----------------------------------------------------------------------------
# Core boundary
# ----------------------------------------------------------------------------

netnames = top["netnames"]


def core_net(name):
    key = "u_core." + name
    if key not in netnames:
        fail("no net %s in psw_top" % key)
    return netnames[key]["bits"]


INPUTS = ["clk_sup", "por_n", "ref_a", "ref_b", "pll_lock_a", "pll_lock_b", "clk_fab", "clk_reg",
          "clk_tx", "rx_clk", "rx_d", "rx_ctl_r", "rx_ctl_f", "mdio_i", "qspi_sck", "qspi_cs_n",
          "qspi_io_i"]
OUTPUTS = ["dcs_sel", "dcs_force", "txmux_en_a", "txmux_en_b", "txmux_clear", "tx_d", "tx_ctl_r",
           "tx_ctl_f", "mdc", "mdio_o", "phy_rst_n", "qspi_io_o", "alarm_n"]

# the domain resets, which the bench also reads
PROBES = ["fab_rst_n", "tx_rst_n", "reg_rst_n", "rx_rst_n"]

ports = {}
for name in INPUTS:
    ports[name] = {"direction": "input", "bits": core_net(name)}
for name in OUTPUTS + PROBES:
    ports[name] = {"direction": "output", "bits": core_net(name)}

# psw_top drives the tristate controls inverted, and synthesis kept only the
# inverted nets, so the I/O buffers' T inputs are taken (mdio_t = !mdio_oe).
for name, cell_name in (("mdio_t", "u_mdio"), ("qspi_io_t", "g_qspi[0].u_io")):
    if cell_name not in pad_t:
        fail("no I/O cell %s" % cell_name)
    ports[name] = {"direction": "output", "bits": pad_t[cell_name]}

# every input bit must have lost its driver with the pad ring, and every
# output bit must still have one
drivers = {}
for cell_name, cell in top["cells"].items():
    directions = cell.get("port_directions", {})
    for port, bits in cell["connections"].items():
        if directions.get(port) == "output":
            for bit in bits:
                if not isinstance(bit, str):
                    drivers[bit] = cell_name

for name, port in ports.items():
    for bit in port["bits"]:
        if isinstance(bit, str):
            if port["direction"] == "input":
                fail("input %s has a constant bit" % name)
            continue
        if port["direction"] == "input" and bit in drivers:
            fail("input %s is still driven by %s" % (name, drivers[bit]))
        if port["direction"] == "output" and bit not in drivers:
            fail("output %s has an undriven bit" % name)

top["ports"] = ports

# ----------------------------------------------------------------------------
# Flops on their direct input
# ----------------------------------------------------------------------------

flops = {"DI": 0, "M": 0}
for name in design:
    for cell_name, cell in modules[name]["cells"].items():
        if cell["type"] != "TRELLIS_FF":
            continue
        connections = cell["connections"]
        used = [port for port in ("DI", "M") if port in connections]
        if len(used) != 1:
            fail("%s.%s uses %s" % (name, cell_name, " and ".join(used) or "neither DI nor M"))
        if cell["parameters"].get("LSRMODE", "LSR") == "PRLD":
            fail("%s.%s has LSRMODE PRLD" % (name, cell_name))
        flops[used[0]] += 1
        if used[0] == "M":
            cell["type"] = "TRELLIS_FF_M"

# ----------------------------------------------------------------------------
# Module names
# ----------------------------------------------------------------------------

# The RTL is compiled beside this netlist, so every module is renamed.
names = {"psw_top": "psw_core_gate"}
for name in sorted(design - {"psw_top"}):
    match = re.search(r"\$paramod\$([0-9a-f]{12})[0-9a-f]*\\(\w+)$", name)
    if match:
        new = "gate_%s_%s" % (match.group(2), match.group(1))
    else:
        new = "gate_" + re.sub(r"\W+", "_", name.replace("$paramod\\", "")).strip("_")
    if new in names.values():
        fail("module name %s given twice" % new)
    names[name] = new

out = {"creator": netlist.get("creator", ""), "modules": {}}
for name in design:
    body = modules[name]
    for cell in body["cells"].values():
        if cell["type"] in names:
            cell["type"] = names[cell["type"]]
    body.get("attributes", {}).pop("top", None)
    out["modules"][names[name]] = body
out["modules"]["psw_core_gate"].setdefault("attributes", {})["top"] = "00000000000000000000000000000001"

json.dump(out, open(sys.argv[2], "w"))

# primitives of the whole core, each module counted once per instance
def count(name, kinds):
    for cell in modules[name]["cells"].values():
        if cell["type"] in reverse:
            count(reverse[cell["type"]], kinds)
        else:
            kinds[cell["type"]] = kinds.get(cell["type"], 0) + 1


reverse = {new: old for old, new in names.items()}
kinds = {}
count("psw_top", kinds)
primitives = ", ".join("%s %d" % item for item in sorted(kinds.items()))
print("gate_netlist: %d modules; removed %s" % (len(design),
      ", ".join("%s %d" % item for item in sorted(removed.items()))))
print("gate_netlist: cells %s" % primitives)
print("gate_netlist: %d flops on DI, %d on M" % (flops["DI"], flops["M"]))
