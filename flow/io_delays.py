# ============================================================================
# io_delays.py  Routed delays of the I/O nets, after routing
# ============================================================================
# nextpnr's report leaves out the clock nets, so their routed delay to every
# sink is written here with the nets that reach the pins.

import json
import os
import re

PATTERN = re.compile(r"rgmii|qspi|mdc|mdio|phy_rst|clk_tx|clk_reg|^tx_d|^tx_ctl|^rx_d|^rx_ctl")

nets = []
for name, net in ctx.nets:
    if not PATTERN.search(name):
        continue
    driver = net.driver
    if driver.cell is None:
        continue
    sinks = []
    for user in net.users:
        delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
        sinks.append({"cell": user.cell.name, "type": user.cell.type,
                      "port": user.port, "delay": round(delay, 4)})
    nets.append({"net": name, "driver": driver.cell.name, "type": driver.cell.type,
                 "port": driver.port, "sinks": sinks})

cells = {}
for name, cell in ctx.cells:
    if cell.type in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "DCSC"):
        params = {}
        for key, value in cell.params:
            params[key] = str(value)
        cells[name] = {"type": cell.type, "bel": str(cell.bel), "params": params}

with open(os.environ["PSW_IO_DELAYS"], "w") as handle:
    json.dump({"nets": nets, "cells": cells}, handle, indent=1, sort_keys=True)
