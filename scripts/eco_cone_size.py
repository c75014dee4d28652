#!/usr/bin/env python3
"""Size of the synthesized fan-in cones of some registers' data inputs.

eco_cone_size.py NETLIST PATTERN LIBERTY...: gates and nets between the
registers whose names match PATTERN (a regular expression) and the
registers, blocks and inputs behind them.
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import SEQUENTIAL, Netlist, liberty_outputs  # noqa: E402

netlist_path, pattern, libraries = sys.argv[1], sys.argv[2], sys.argv[3:]
netlist = Netlist(netlist_path)
netlist.link(liberty_outputs(libraries))

registers = sorted(cell for cell, (master, _) in netlist.cells.items()
                   if SEQUENTIAL.match(master) and re.fullmatch(pattern, cell))
if not registers:
    sys.exit(f"no register matches {pattern}")

gates = set()
nets = set()
stack = [netlist.cells[cell][1]["D"] for cell in registers]
while stack:
    net = stack.pop()
    if net in nets:
        continue
    nets.add(net)
    if net not in netlist.drivers:
        continue
    cell, pin = netlist.drivers[net]
    master, pins = netlist.cells[cell]
    if SEQUENTIAL.match(master) or cell in gates:
        continue
    if master.startswith("gce_"):
        continue
    gates.add(cell)
    stack.extend(other for name, other in pins.items() if name != pin)

print(f"{netlist_path}: {len(registers)} registers match {pattern}; "
      f"their data cones hold {len(gates)} gates and {len(nets)} nets")
