#!/usr/bin/env python3
"""Patched synthesis prepared for the router's netlist update on a routed level.

Synthesis numbers its gates and nets anew on every run, so the patched
netlist's gates and nets get fresh names, and only registers, blocks and
ports pair by name. Its registers take the routed database's cells, and the
scan chains that the layout stitched (scan input, scan enable and the chain
ends on the scan outputs) are written into it, so that the update sees only
the functional change.
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|[(){},;.\[\]:]")


class Netlist:
    """One flat module of a structural Verilog netlist."""

    def __init__(self, path):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        body = text[text.index(");") + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            words = TOKEN.findall(statement)
            if not words:
                continue
            if words[0] in ("input", "output", "wire", "inout"):
                self.declare(words)
            elif words[0] == "assign":
                raise ValueError(f"{path}: assign statements are not read")
            else:
                self.instance(words)

    def declare(self, words):
        kind = words[0]
        if kind not in ("input", "output"):
            return
        names = words[1:]
        width = None
        if names and names[0] == "[":
            msb, lsb = int(names[1]), int(names[3])
            width = range(min(msb, lsb), max(msb, lsb) + 1)
            names = names[5:]
        for name in names:
            if name == ",":
                continue
            bits = [f"{name}[{bit}]" for bit in width] if width else [name]
            (self.inputs if kind == "input" else self.outputs).update(bits)

    def instance(self, words):
        master, name = words[0], words[1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(words):
            if words[position] != ".":
                position += 1
                continue
            pin = words[position + 1]
            position += 3
            if words[position] == "{":
                end = words.index("}", position)
                nets = [word for word in words[position + 1:end] if word != ","]
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net.lstrip("\\")
                position = end + 2
            elif words[position] == ")":
                position += 1
            else:
                pins[pin] = words[position].lstrip("\\")
                position += 2
        self.cells[name] = (master, pins)

    def link(self, directions):
        for name, (master, pins) in self.cells.items():
            outputs = directions.get(master)
            if outputs is None:
                raise ValueError(f"no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                if re.sub(r"\[\d+\]$", "", pin) in outputs:
                    if net in self.drivers:
                        raise ValueError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def liberty_outputs(paths):
    """Output pins (and buses) of every cell in the Liberty files."""
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cell = None
        pin = None
        for match in re.finditer(r"\b(cell|pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)|\bdirection\s*:\s*\"?(\w+)", text):
            if match.group(1) == "cell":
                cell = match.group(2).strip()
                outputs.setdefault(cell, set())
            elif match.group(1) in ("pin", "bus"):
                pin = match.group(2).strip()
            elif cell and pin and match.group(3) == "output":
                outputs[cell].add(re.sub(r"\[\d+\]$", "", pin))
    return outputs



BUFFER = re.compile(r"^(BUF|HB)")


def trace(netlist, net):
    """Source of a net through buffers: (cell, pin), or (None, port)."""
    while True:
        if net in netlist.inputs and net not in netlist.drivers:
            return None, net
        if net not in netlist.drivers:
            sys.exit(f"routed net {net} has no driver")
        cell, pin = netlist.drivers[net]
        master, pins = netlist.cells[cell]
        if not BUFFER.match(master):
            return cell, pin
        net = pins["A"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    directions = liberty_outputs(arguments.liberty)
    new, routed = Netlist(arguments.new), Netlist(arguments.routed)
    new.link(directions)
    routed.link(directions)

    # Registers of the routed database and their chain connections
    masters = {}
    scan_pins = {}
    extra_nets = []
    new_nets = {}
    for cell, (master, pins) in routed.cells.items():
        if not SEQUENTIAL.match(master):
            continue
        if cell not in new.cells:
            sys.exit(f"routed register {cell} is not in the patched netlist")
        masters[cell] = master
        if "SI" not in pins:
            continue
        connections = {}
        for pin in ("SI", "SE"):
            source_cell, source_pin = trace(routed, pins[pin])
            if source_cell is None:
                connections[pin] = source_pin
                continue
            if source_cell not in new.cells or not SEQUENTIAL.match(routed.cells[source_cell][0]):
                sys.exit(f"{cell}/{pin} is driven by {source_cell}/{source_pin}, not by a register or port")
            net = new.cells[source_cell][1].get(source_pin)
            if net is None:
                net = new_nets.setdefault((source_cell, source_pin), f"eco_scan_{len(new_nets)}")
            connections[pin] = net
        scan_pins[cell] = connections

    # Chain ends on the scan outputs that the RTL ties low
    chain_ends = {}
    for port in sorted(routed.outputs):
        if not port.startswith("scan_out["):
            continue
        source_cell, source_pin = trace(routed, port)
        if source_cell is None or not SEQUENTIAL.match(routed.cells[source_cell][0]):
            continue
        net = new.cells[source_cell][1].get(source_pin)
        if net is None:
            net = new_nets.setdefault((source_cell, source_pin), f"eco_scan_{len(new_nets)}")
        if port not in new.drivers:
            sys.exit(f"{port} has no driver in the patched netlist")
        driver, _ = new.drivers[port]
        if not BUFFER.match(new.cells[driver][0]):
            sys.exit(f"{port} is driven by {driver}, not by a buffer")
        chain_ends[driver] = net

    # Rewrite the patched netlist
    with open(arguments.new) as handle:
        lines = handle.read().split("\n")
    output = []
    current = None
    fresh = re.compile(r"(?<![A-Za-z0-9_$\\])_([0-9]+)_(?![A-Za-z0-9_$])")
    instance = re.compile(r"^  (\S+) (\\\S+|\S+) +\($")
    for line in lines:
        match = instance.match(line)
        if match:
            master, name = match.group(1), match.group(2).lstrip("\\")
            current = name
            if name in masters:
                line = f"  {masters[name]} {match.group(2)}  ("
                output.append(fresh.sub(r"eco_\1_", line))
                if name in scan_pins:
                    for pin, net in sorted(scan_pins[name].items()):
                        output.append(f"    .{pin}({rename(net, fresh)}),")
                continue
        if current in chain_ends and re.match(r"^    \.A\(", line):
            line = f"    .A({rename(chain_ends[current], fresh)})"
        if line.startswith("  wire ") and not extra_nets:
            for (cell, pin), net in new_nets.items():
                output.append(f"  wire {net};")
            extra_nets.append(True)
        output.append(fresh.sub(r"eco_\1_", line))
    text = "\n".join(output)

    # Register outputs that the chains read and the netlist left open
    for (cell, pin), net in new_nets.items():
        pattern = re.compile(r"(" + re.escape("\\" + cell) + r"  \(\n)")
        text, count = pattern.subn(lambda m: m.group(1) + f"    .{pin}({net}),\n", text, count=1)
        if count != 1:
            sys.exit(f"register {cell} not found for its open {pin}")
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"registers: {len(masters)} take the routed cells, {len(scan_pins)} chain links, "
          f"{len(chain_ends)} chain ends on scan outputs, {len(new_nets)} open outputs joined")


def rename(net, fresh):
    return fresh.sub(r"eco_\1_", net)


if __name__ == "__main__":
    main()
