#!/usr/bin/env python3
"""Power breakdown of a signed-off level: power_breakdown.py FOLDER [--netlist V] [--macro CELL=FOLDER]."""

import argparse
import gzip
import json
import os
import re
import sys
from collections import defaultdict

TOLERANCE = 0.005
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
VT_PATTERN = re.compile(r"_ASAP7_75t_(L|R|SL)$")
KIND_PATTERN = re.compile(r"\$_([A-Z]+)_\w*$")
INDEX_PATTERN = re.compile(r"\[\d+\]")


class BreakdownError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"missing file {path}")
    return path


def within(value, reference):
    if reference == 0:
        return value == 0
    return abs(value - reference) <= TOLERANCE * abs(reference)


def percent_off(value, reference):
    return round(100.0 * (value - reference) / reference, 4) + 0.0 if reference else 0.0


# Liberty

LIB_GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
LIB_ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;?\s*$")


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    pin = None
    in_comment = False
    with opener(path, "rt") as handle:
        for line in handle:
            if in_comment:
                if "*/" not in line:
                    continue
                line = line.split("*/", 1)[1]
                in_comment = False
            line = re.sub(r"/\*.*?\*/", "", line)
            if "/*" in line:
                line = line.split("/*", 1)[0]
                in_comment = True
            group = LIB_GROUP.match(line)
            if group:
                kind = group.group(1)
                name = group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = {"area": 0.0, "pins": {}, "register": False, "gate": False, "macro": False}
                    cells[name] = cell
                elif kind in ("pin", "bus") and cell is not None and stack[-2] in ("cell", "bus"):
                    pin = {"direction": None, "clock": False, "function": None}
                    cell["pins"][name] = pin
                elif kind in ("ff", "latch") and cell is not None and stack[-2] == "cell":
                    cell["register"] = True
                stack = stack[: len(stack) - line.count("}")]
                continue
            attribute = LIB_ATTRIBUTE.match(line)
            if attribute and stack:
                key = attribute.group(1)
                value = attribute.group(2).strip().strip('"')
                if stack[-1] == "cell":
                    if key == "area":
                        cell["area"] = float(value)
                    elif key == "clock_gating_integrated_cell":
                        cell["gate"] = True
                    elif key == "is_macro_cell" and value == "true":
                        cell["macro"] = True
                elif stack[-1] in ("pin", "bus") and pin is not None:
                    if key == "direction":
                        pin["direction"] = value
                    elif key == "clock" and value == "true":
                        pin["clock"] = True
                    elif key == "function":
                        pin["function"] = value
            closes = line.count("}") - line.count("{")
            if closes > 0:
                stack = stack[: len(stack) - closes]
    for cell in cells.values():
        if cell["gate"]:
            cell["register"] = False


def library_paths(folder):
    script = need_file(os.path.join(folder, "power", "power.tcl"))
    with open(script) as handle:
        text = handle.read()
    found = re.search(r"set ::so::libs \[list (.*)\]", text)
    if not found:
        raise BreakdownError(f"{script}: no library list")
    paths = []
    for path in re.findall(r'"([^"]+)"', found.group(1)):
        if not os.path.isfile(path):
            moved = os.path.join(folder, "power", os.path.basename(path))
            path = need_file(moved)
        paths.append(path)
    return paths


# Netlist

NET_TOKEN = re.compile(r"\\\S+|[^\s,{}]+")
CONNECTION = re.compile(r"\s*\.\s*(\w+)\s*\(\s*((?:\\\S+\s+|[^()\\])*?)\s*\)\s*(?:,|$)")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", re.S)


def clean_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return re.sub(r"\s+", "", token)


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.vectors = {}
        self.names = []
        self.cells = []
        self.connections = []
        self.index = {}
        self.aliases = {}
        self._read()

    def _read(self):
        with open(need_file(self.path)) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"^\s*module\s+(\S+)", text, flags=re.M)
        if len(modules) != 1:
            raise BreakdownError(f"{self.path}: {len(modules)} modules, a flat netlist has one")
        self.module = modules[0]
        body = text[text.index("module"):]
        if "endmodule" not in body:
            raise BreakdownError(f"{self.path}: no endmodule, the netlist is cut short")
        body = body[: body.rindex("endmodule")]
        statements = body.split(";")
        self._header(statements[0])
        for number, statement in enumerate(statements[1:], 1):
            statement = statement.strip()
            if statement:
                self._statement(statement, number)

    def _header(self, statement):
        found = re.match(r"\s*module\s+\S+\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            raise BreakdownError(f"{self.path}: unparsed module header")

    def _statement(self, statement, number):
        declaration = DECLARATION.match(statement)
        if declaration:
            kind = declaration.group(1)
            for name in declaration.group(5).split(","):
                name = clean_name(name)
                if not name:
                    continue
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    self.vectors[name] = (high, low)
                    bits = [f"{name}[{bit}]" for bit in self._range(high, low)]
                else:
                    bits = [name]
                if kind != "wire":
                    for bit in bits:
                        self.ports[bit] = kind
            return
        if statement.startswith("assign"):
            found = re.match(r"assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s?|[^=\s]+)$", statement + " ")
            if not found:
                raise BreakdownError(f"{self.path}: unparsed statement {number}: {statement[:80]}")
            self.aliases[clean_name(found.group(1))] = clean_name(found.group(2))
            return
        instance = INSTANCE.match(statement)
        if not instance:
            raise BreakdownError(f"{self.path}: unparsed statement {number}: {statement[:80]}")
        cell, name, text = instance.group(1), clean_name(instance.group(2)), instance.group(3)
        pins = []
        position = 0
        while position < len(text.rstrip()):
            connection = CONNECTION.match(text, position)
            if not connection or connection.end() == position:
                raise BreakdownError(f"{self.path}: unparsed connection of {name}: {text[position:position + 60]}")
            pins.append((connection.group(1), self._nets(connection.group(2))))
            position = connection.end()
        self.index[name] = len(self.names)
        self.names.append(name)
        self.cells.append(cell)
        self.connections.append(pins)

    @staticmethod
    def _range(high, low):
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    def _nets(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            tokens = NET_TOKEN.findall(expression.strip("{}"))
        else:
            tokens = [expression]
        nets = []
        for token in tokens:
            if re.match(r"^\d+'[bhdo]", token):
                continue
            name = clean_name(token)
            if not token.startswith("\\") and name in self.vectors:
                high, low = self.vectors[name]
                nets.extend(f"{name}[{bit}]" for bit in self._range(high, low))
            else:
                nets.append(name)
        return nets


# Inputs of the sign-off folder

def read_report(folder):
    path = need_file(os.path.join(folder, "report.json"))
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise BreakdownError(f"{path}: no figure {key}")
    items = {item.get("name"): item.get("text", "") for item in report.get("checks", {}).get("power", {}).get("items", [])}
    return report, figures, items


def read_instances(folder, names):
    path = need_file(os.path.join(folder, "power", "instances.tsv"))
    rows = {}
    physical = 0
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            if not line.endswith("\n"):
                raise BreakdownError(f"{path} line {number}: no line end, the file is cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path} line {number}: {len(fields)} fields: {line.strip()[:80]}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise BreakdownError(f"{path} line {number}: unparsed power: {line.strip()[:80]}")
            if abs(internal + switching + leakage - total) > TOLERANCE * abs(total) + 1e-15:
                raise BreakdownError(f"{path} line {number}: parts do not add up to total_w")
            if fields[0] not in names:
                # Fillers and taps are not in the netlist, and draw nothing
                if total:
                    raise BreakdownError(f"{path} line {number}: {fields[0]} has power but is not in the netlist")
                physical += 1
                continue
            rows[fields[0]] = (fields[1], internal, switching, leakage)
    return path, rows, physical


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = need_file(os.path.join(folder, "activity", "activity.tcl"))
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach "):
                break
            found = ACTIVITY_LINE.match(line)
            if not found:
                raise BreakdownError(f"{path} line {number}: unparsed: {line[:80]}")
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            try:
                activity[name] = (float(found.group(2)), float(found.group(3)))
            except ValueError:
                raise BreakdownError(f"{path} line {number}: unparsed figures: {line[:80]}")
        else:
            raise BreakdownError(f"{path}: no closing annotation loop, the file is cut short")
    return path, activity


# Units and groups

def split_hierarchy(name):
    parts = []
    depth = 0
    start = 0
    for position, character in enumerate(name):
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        elif character == "." and depth == 0:
            parts.append(name[start:position])
            start = position + 1
    parts.append(name[start:])
    return parts


def unit_of_name(name):
    parts = split_hierarchy(name)[:-1]
    if not parts:
        return None
    chosen = parts[:1]
    for count, part in enumerate(parts, 1):
        if part.startswith("u_"):
            chosen = parts[:count]
            break
    return INDEX_PATTERN.sub("[*]", ".".join(chosen))


def group_of_register(name):
    return INDEX_PATTERN.sub("[*]", KIND_PATTERN.sub("", name))


def kind_of_register(name):
    found = KIND_PATTERN.search(name)
    return found.group(1) if found else "cell"


# Analysis

class Level:
    def __init__(self, folder, netlist_path, macros):
        self.folder = folder
        self.report, self.figures, self.power_items = read_report(folder)
        self.netlist = Netlist(netlist_path or os.path.join(folder, "layout", "final.v"))
        self.name = self.netlist.module
        self.tsv_path, self.rows, self.physical = read_instances(folder, self.netlist.index)
        self.activity_path, self.activity = read_activity(folder)
        self.libraries = library_paths(folder)
        self.library = {}
        for path in self.libraries:
            read_liberty(path, self.library)
        self.macro_folders = macros
        self._check_instances()
        self._connect()
        self._classify()
        self._clock_network()
        self._units()
        self._attribute()

    def _check_instances(self):
        netlist = self.netlist
        missing = [name for name in netlist.names if name not in self.rows]
        if missing:
            raise BreakdownError(f"{self.tsv_path}: {len(missing)} netlist instances have no power row (first {missing[0]})")
        for name, (cell, internal, switching, leakage) in self.rows.items():
            position = netlist.index[name]
            if netlist.cells[position] != cell:
                raise BreakdownError(f"{name}: {cell} in {self.tsv_path}, {netlist.cells[position]} in the netlist")
        for cell in set(netlist.cells):
            if cell not in self.library:
                raise BreakdownError(f"cell {cell} is in no library of {self.folder}/power/power.tcl")

    def _connect(self):
        netlist = self.netlist
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = [[] for _ in netlist.names]
        self.inputs = [[] for _ in netlist.names]
        for bit, kind in netlist.ports.items():
            if kind == "input":
                self.driver[bit] = ("port", bit)
            else:
                self.loads[bit].append(("port", bit))
        for position, (cell, pins) in enumerate(zip(netlist.cells, netlist.connections)):
            library_pins = self.library[cell]["pins"]
            for pin, nets in pins:
                description = library_pins.get(pin)
                if description is None or description["direction"] is None:
                    raise BreakdownError(f"{netlist.names[position]}: pin {pin} of {cell} has no direction in the libraries")
                for net in nets:
                    net = netlist.aliases.get(net, net)
                    if description["direction"] == "output":
                        self.driver[net] = (position, pin)
                        self.outputs[position].append(net)
                    else:
                        self.loads[net].append((position, pin))
                        self.inputs[position].append((pin, net))

    def _classify(self):
        self.clock_names = {cell: {pin for pin, description in self.library[cell]["pins"].items() if description["clock"]}
                            for cell in set(self.netlist.cells)}
        self.kind = []
        for position, cell in enumerate(self.netlist.cells):
            description = self.library[cell]
            if description["macro"]:
                kind = "macro"
            elif description["gate"]:
                kind = "gate"
            elif description["register"]:
                kind = "register"
            else:
                signal = [pin for pin in description["pins"].values() if pin["direction"] in ("input", "output")]
                outputs = [pin for pin in signal if pin["direction"] == "output"]
                if len(signal) == 2 and len(outputs) == 1 and outputs[0]["function"] in ("A", "!A", "(!A)"):
                    kind = "buffer"
                else:
                    kind = "combinational"
            self.kind.append(kind)

    def clock_pins(self, position):
        names = self.clock_names[self.netlist.cells[position]]
        return [(pin, net) for pin, net in self.inputs[position] if pin in names]

    def _clock_network(self):
        # Walk up from every clock pin of a register, gate or macro through
        # buffers, inverters and gates, and keep every cell passed.
        self.clock_cells = set()
        self.above = {}
        self.register_clock = {}
        for position, kind in enumerate(self.kind):
            if kind not in ("register", "gate", "macro"):
                continue
            for pin, net in self.clock_pins(position):
                chain = []
                while True:
                    if len(chain) > 1000:
                        raise BreakdownError(f"the clock path of {self.netlist.names[position]} loops")
                    source = self.driver.get(net)
                    if source is None or source[0] == "port":
                        break
                    cell = source[0]
                    if self.kind[cell] == "buffer":
                        net = self.inputs[cell][0][1]
                    elif self.kind[cell] == "gate":
                        net = self.clock_pins(cell)[0][1]
                    else:
                        break
                    chain.append(cell)
                self.clock_cells.update(chain)
                if kind in ("register", "macro"):
                    self.above.setdefault(position, []).extend(chain)
                if kind == "register":
                    self.register_clock[position] = (pin, chain)
        self.gated = {position: any(self.kind[cell] == "gate" for cell in chain)
                      for position, (pin, chain) in self.register_clock.items()}

    def _units(self):
        own = f"({self.name})"
        self.named_unit = []
        for position, name in enumerate(self.netlist.names):
            if self.kind[position] == "macro":
                unit = INDEX_PATTERN.sub("[*]", name)
            else:
                unit = unit_of_name(name)
            if unit is None and self.kind[position] == "register":
                unit = own
            self.named_unit.append(unit)

    def _attribute(self):
        netlist = self.netlist
        kind = self.kind
        count = len(netlist.names)

        # Endpoints in unit order, so that a unit is one run of bits
        endpoints = sorted((position for position in range(count)
                            if kind[position] in ("register", "gate", "macro") and self.named_unit[position]),
                           key=lambda position: (self.named_unit[position], position))
        bit_of = {position: number for number, position in enumerate(endpoints)}
        self.unit_runs = {}
        block_units = set()
        for number, position in enumerate(endpoints):
            unit = self.named_unit[position]
            low, high = self.unit_runs.get(unit, (number, number))
            self.unit_runs[unit] = (low, number + 1)
            if kind[position] == "macro":
                block_units.add(unit)

        cone_cells = [position for position in range(count)
                      if kind[position] in ("buffer", "combinational") and position not in self.clock_cells]
        in_cone = set(cone_cells)

        forward_next = {}
        forward_bits = {}
        for position in cone_cells:
            following = []
            bits = 0
            for net in self.outputs[position]:
                for load, pin in self.loads.get(net, ()):
                    if load == "port":
                        continue
                    if load in in_cone:
                        following.append(load)
                    elif load in bit_of and pin not in self.clock_names[netlist.cells[load]]:
                        bits |= 1 << bit_of[load]
            forward_next[position] = following
            forward_bits[position] = bits
        self.loops = 0
        forward = self._cones(cone_cells, forward_next, forward_bits)

        backward_next = {}
        backward_bits = {}
        for position in cone_cells:
            previous = []
            bits = 0
            for pin, net in self.inputs[position]:
                source = self.driver.get(net)
                if source is None or source[0] == "port":
                    continue
                if source[0] in in_cone:
                    previous.append(source[0])
                elif source[0] in bit_of and kind[source[0]] in ("register", "macro"):
                    bits |= 1 << bit_of[source[0]]
            backward_next[position] = previous
            backward_bits[position] = bits
        backward = None

        # Share of each cell by unit
        self.share = [None] * count
        self.attributed_by = [None] * count
        for position in range(count):
            unit = self.named_unit[position]
            if unit is not None:
                self.share[position] = {unit: 1.0}
                self.attributed_by[position] = "name"
        below = defaultdict(lambda: defaultdict(int))
        for sink, chain in self.above.items():
            for cell in set(chain):
                below[cell][self.named_unit[sink] or "(unnamed)"] += 1
        for position in self.clock_cells:
            if self.share[position] is not None:
                continue
            self.share[position] = self._fractions(below[position])
            self.attributed_by[position] = "clock"
        def counts_of(bits, blocks):
            counts = {}
            for unit, (low, high) in self.unit_runs.items():
                if (unit in block_units) == blocks:
                    value = (bits >> low & ((1 << (high - low)) - 1)).bit_count()
                    if value:
                        counts[unit] = value
            return counts

        # Registers reached forward, else the registers behind, else the
        # blocks on either side, so that a buffer between a register and a
        # block pin goes with the register's unit
        for position in cone_cells:
            if self.share[position] is not None:
                continue
            counts = counts_of(forward[position], False)
            how = "forward"
            if not counts:
                if backward is None:
                    backward = self._cones(cone_cells, backward_next, backward_bits)
                counts = counts_of(backward[position], False)
                how = "backward"
            if not counts:
                counts = counts_of(forward[position], True) or counts_of(backward[position], True)
                how = "block"
            if not counts:
                counts = {"(none)": 1}
                how = "none"
            self.share[position] = self._fractions(counts)
            self.attributed_by[position] = how
        for position in range(count):
            if self.share[position] is None:
                self.share[position] = {"(unnamed)": 1.0}
                self.attributed_by[position] = "none"

    @staticmethod
    def _fractions(counts):
        total = sum(counts.values())
        if not total:
            return {"(no sink)": 1.0}
        return {unit: value / total for unit, value in counts.items()}

    def _cones(self, cells, following, own_bits):
        reach = {}
        state = {}
        for start in cells:
            if start in reach:
                continue
            state[start] = 1
            stack = [(start, iter(following[start]))]
            while stack:
                position, pending = stack[-1]
                descended = False
                for step in pending:
                    if step in reach:
                        continue
                    if state.get(step) == 1:
                        self.loops += 1
                        continue
                    state[step] = 1
                    stack.append((step, iter(following[step])))
                    descended = True
                    break
                if descended:
                    continue
                stack.pop()
                bits = own_bits[position]
                for step in following[position]:
                    bits |= reach.get(step, 0)
                reach[position] = bits
                state[position] = 2
        return reach

    # Figures

    def power(self, position):
        cell, internal, switching, leakage = self.rows[self.netlist.names[position]]
        return internal * 1e3, switching * 1e3, leakage * 1e3

    def group_of_cell(self, position):
        if position in self.clock_cells or self.kind[position] == "gate":
            return "clock"
        if self.kind[position] == "register":
            return "registers"
        if self.kind[position] == "macro":
            return "macros"
        return "combinational"

    def period_ns(self):
        text = self.power_items.get("period/clk", "")
        found = re.search(r"runs clk at ([\d.]+) ns", text)
        if not found:
            raise BreakdownError(f"{self.folder}/report.json: no clk period in the power check")
        period = float(found.group(1))
        clock = self.activity.get("clk")
        if clock is None:
            raise BreakdownError(f"{self.activity_path}: no activity for clk")
        per_cycle = clock[0] * period * 1e-9
        if not within(per_cycle, 2.0):
            raise BreakdownError(f"{self.activity_path}: clk makes {per_cycle:.3f} transitions per {period} ns, not 2")
        return period


# Tables

def literal(text):
    return f"``{text}``"


def table(title, headers, rows, note=None):
    columns = [[str(header)] + [str(row[index]) for row in rows] for index, header in enumerate(headers)]
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), ""]
    if note:
        lines += [note, ""]
    lines += [rule, "  ".join(str(header).ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def mw(value):
    return f"{value:.3f}"


def pct(value, total):
    return f"{100.0 * value / total:.1f}" if total else "0.0"


def breakdown(level, run):
    out = []
    netlist = level.netlist
    count = len(netlist.names)
    figures = level.figures
    period = level.period_ns()
    found = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", level.power_items.get("total", ""))
    if not found:
        raise BreakdownError(f"{level.folder}/report.json: the power check names no run, mode and corner")
    title = f"Power of {level.name} at {found.group(3)}, workload {found.group(1)}, mode {found.group(2)}" + (f", run {run}" if run else "")
    out += [title, "=" * len(title), ""]
    out.append(f"From {level.tsv_path} (per instance), {level.activity_path} and the netlist {netlist.path}; "
               f"{count} cells in the netlist, {level.physical} physical-only cells without power left out; "
               f"clk period {period} ns.")
    out.append("")

    # Groups
    sums = defaultdict(lambda: [0.0, 0.0, 0.0])
    cells = defaultdict(int)
    for position in range(count):
        internal, switching, leakage = level.power(position)
        group = level.group_of_cell(position)
        sums[group][0] += internal
        sums[group][1] += switching
        sums[group][2] += leakage
        cells[group] += 1
    internal_total = sum(value[0] for value in sums.values())
    switching_total = sum(value[1] for value in sums.values())
    leakage_total = sum(value[2] for value in sums.values())
    own_total = internal_total + switching_total + leakage_total
    rows = []
    for group, label in (("clock", "clock network"), ("registers", "registers"),
                         ("combinational", "combinational"), ("macros", "macros (own power only)")):
        if group not in cells:
            continue
        internal, switching, leakage = sums[group]
        rows.append((label, cells[group], mw(internal), mw(switching), mw(internal + switching), pct(internal + switching, own_total)))
    rows.append(("leakage (all cells)", count, "", "", mw(leakage_total), pct(leakage_total, own_total)))
    rows.append(("total", count, mw(internal_total), mw(switching_total), mw(own_total), "100.0"))
    out.append(table("Power by group", ["group", "cells", "internal mW", "switching mW", "mW", "% of level"], rows,
                     "The clock network holds the buffers, inverters and clock gates between the clock roots and the "
                     "clock pins of registers and blocks. Leakage is taken out of every group into a row of its own."))

    checks = []
    own_report = figures["power_mw"] - figures["macro_power_mw"]
    compared = (("internal_power_mw", internal_total), ("switching_power_mw", switching_total),
                ("leakage_power_mw", leakage_total), ("power_mw - macro_power_mw", own_total))
    for key, value in compared:
        reference = own_report if key.startswith("power_mw") else figures[key]
        checks.append((key, f"{reference:.4f}", f"{value:.4f}", f"{percent_off(value, reference):+.4f}"))
        if not within(value, reference):
            raise BreakdownError(f"{key}: {value:.4f} mW from {level.tsv_path} against {reference:.4f} in report.json")
    split = {"clock": sums["clock"], "registers": sums["registers"], "combinational": sums["combinational"]}
    for key, group in (("clock_power_mw", "clock"), ("sequential_power_mw", "registers"),
                       ("combinational_power_mw", "combinational")):
        reference = figures[key]
        with_leakage = sum(split[group])
        checks.append((key, f"{reference:.4f}", f"{with_leakage:.4f}", f"{percent_off(with_leakage, reference):+.4f}"))
    registers = sum(1 for kind in level.kind if kind == "register")
    area = sum(level.library[netlist.cells[position]]["area"] for position in range(count) if level.kind[position] != "macro")
    for key, value in (("registers", registers), ("cell_area_um2", area)):
        if isinstance(figures.get(key), (int, float)):
            checks.append((key, f"{figures[key]:.4f}" if key != "registers" else figures[key],
                           f"{value:.4f}" if key != "registers" else value, f"{percent_off(value, figures[key]):+.4f}"))
    matched = all(within(sum(split[group]), figures[key]) for key, group in
                  (("clock_power_mw", "clock"), ("sequential_power_mw", "registers"), ("combinational_power_mw", "combinational")))
    note = ("Each line compares a figure of report.json with the sum over the instance table. For the clock, "
            "sequential and combinational figures the group of the table above is taken with its own leakage. The "
            "register count and the standard cells' area are taken from the netlist and the libraries. ")
    if matched:
        note += ("These agree within 0.5%, so report.json's clock, sequential and combinational figures are "
                 "total power (internal, switching and leakage) of the clock network, the registers and the rest.")
    else:
        note += "These do not all agree within 0.5%, so report.json's split is defined otherwise."
    out.append(table("Totals against report.json", ["figure", "report.json", "this breakdown", "difference %"], checks, note))

    macro_cells = [position for position in range(count) if level.kind[position] == "macro"]
    if macro_cells:
        rows = []
        macro_total = 0.0
        by_cell = defaultdict(int)
        for position in macro_cells:
            by_cell[netlist.cells[position]] += 1
        for cell, number in sorted(by_cell.items()):
            folder = level.macro_folders.get(cell)
            if folder is None:
                raise BreakdownError(f"{number} instances of {cell}: give its sign-off folder with --macro {cell}=FOLDER")
            block_figures = read_report(folder)[1]
            each = block_figures["power_mw"]
            macro_total += number * each
            rows.append((f"{number} x {cell}", mw(each), mw(number * each)))
        if not within(macro_total, figures["macro_power_mw"]):
            raise BreakdownError(f"blocks: {macro_total:.4f} mW against macro_power_mw {figures['macro_power_mw']:.4f}")
        block_total = own_total + macro_total
        if not within(block_total, figures["power_mw"]):
            raise BreakdownError(f"block total {block_total:.4f} mW against power_mw {figures['power_mw']:.4f}")
        rows.insert(0, (f"{level.name} own cells", "", mw(own_total)))
        rows.append(("block total", "", mw(block_total)))
        rows.append(("report.json power_mw", "", mw(figures["power_mw"])))
        out.append(table("Block total", ["part", "mW each", "mW"], rows,
                         "Each hardened block counts with the total of its own sign-off run."))

    # Units
    unit_sums = defaultdict(lambda: defaultdict(float))
    for position in range(count):
        internal, switching, leakage = level.power(position)
        group = level.group_of_cell(position)
        for unit, share in level.share[position].items():
            sums_of_unit = unit_sums[unit]
            sums_of_unit[group] += (internal + switching) * share
            sums_of_unit["leakage"] += leakage * share
            sums_of_unit["cells"] += share
    for position, (pin, chain) in level.register_clock.items():
        unit = level.named_unit[position]
        unit_sums[unit]["register count"] += 1
        unit_sums[unit]["gated" if level.gated[position] else "ungated"] += 1
    unit_total = sum(sum(value[key] for key in ("clock", "registers", "combinational", "macros", "leakage"))
                     for value in unit_sums.values())
    if not within(unit_total, own_total):
        raise BreakdownError(f"units add up to {unit_total:.4f} mW against {own_total:.4f}")
    rows = []
    ordered = sorted(unit_sums.items(), key=lambda item: -sum(item[1][key] for key in ("clock", "registers", "combinational", "macros", "leakage")))
    for unit, value in ordered:
        unit_power = sum(value[key] for key in ("clock", "registers", "combinational", "macros", "leakage"))
        rows.append((literal(unit), round(value["cells"]), int(value["register count"]), int(value["ungated"]), int(value["gated"]),
                     mw(value["clock"]), mw(value["registers"]), mw(value["combinational"]), mw(value["leakage"]),
                     mw(unit_power), pct(unit_power, own_total)))
    how = defaultdict(int)
    for position in range(count):
        how[level.attributed_by[position]] += 1
    note = (f"A unit is the first part of the instance name that names a submodule, with indices collapsed. "
            f"Of the {count} cells, {how['name']} carry their unit in their name; of the others, "
            f"{how['clock']} clock cells are shared out by the register and block clock pins below them, "
            f"{how['forward']} cells by the registers and clock-gate enables that their output cone reaches, "
            f"{how['backward']} cells whose cone reaches none (paths to outputs and block inputs) by the registers that feed them, "
            f"{how['block']} cells on paths between ports and block pins by those blocks and {how['none']} cells by none of these. A cell shared by several units is split by the count of those "
            f"registers. The register columns count flip-flops; a register is gated when a clock gate sits between "
            f"it and the clock root. Power columns are internal plus switching, leakage apart.")
    if level.loops:
        note += f" The cones met {level.loops} loop edges, which were cut."
    out.append(table("Power by unit", ["unit", "cells", "registers", "ungated", "gated", "clock mW", "registers mW",
                                       "combinational mW", "leakage mW", "mW", "% of level"], rows, note))

    # Threshold voltage
    vt_sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for position in range(count):
        cell = netlist.cells[position]
        found = VT_PATTERN.search(cell)
        flavour = VT_NAMES[found.group(1)] if found else ("blocks" if level.kind[position] == "macro" else "other")
        internal, switching, leakage = level.power(position)
        entry = vt_sums[flavour]
        entry[0] += 1
        entry[1] += level.library[cell]["area"]
        entry[2] += internal + switching + leakage
        entry[3] += leakage
    standard = sum(entry[0] for flavour, entry in vt_sums.items() if flavour in VT_NAMES.values())
    rows = []
    for flavour in ("LVT", "RVT", "SLVT", "blocks", "other"):
        if flavour not in vt_sums:
            continue
        number, area, total, leakage = vt_sums[flavour]
        share = pct(number, standard) if flavour in VT_NAMES.values() else ""
        rows.append((flavour, number, share, f"{area:.1f}", mw(total), f"{leakage * 1e3:.1f}",
                     f"{leakage * 1e6 / number:.1f}" if number else ""))
    out.append(table("Power by threshold voltage", ["Vt", "cells", "% of cells", "area µm²", "mW", "leakage µW", "leakage nW per cell"], rows,
                     "The flavour is the cell name's suffix (_L, _R, _SL). Areas are those of the libraries, a block's being the cell area in its timing model; "
                     "blocks count with their own power of 0 here."))

    # Register groups
    groups = defaultdict(lambda: {"count": 0, "power": 0.0, "gated": 0, "kinds": set(), "unit": None,
                                  "edges": [], "toggles": [], "duty": []})
    cycle = period * 1e-9
    missing_activity = 0
    for position, (pin, chain) in level.register_clock.items():
        name = netlist.names[position]
        group = groups[group_of_register(name)]
        group["count"] += 1
        group["power"] += sum(level.power(position))
        group["gated"] += level.gated[position]
        group["kinds"].add(kind_of_register(name))
        group["unit"] = level.named_unit[position]
        clock = level.activity.get(f"{name}.{pin}")
        outputs = [pin_name for pin_name, description in level.library[netlist.cells[position]]["pins"].items()
                   if description["direction"] == "output"]
        data = None
        for output in outputs:
            data = level.activity.get(f"{name}.{output}")
            if data is not None:
                inverted = output.endswith("N")
                break
        if clock is None or data is None:
            missing_activity += 1
            continue
        group["edges"].append(clock[0] * cycle / 2)
        group["toggles"].append(data[0] * cycle)
        group["duty"].append(1.0 - data[1] if inverted else data[1])
    if missing_activity:
        raise BreakdownError(f"{missing_activity} registers have no clock or output activity in {level.activity_path}")

    def gated_text(group):
        if group["gated"] == group["count"]:
            return "yes"
        if group["gated"] == 0:
            return "no"
        return f"{group['gated']} of {group['count']}"

    def mean(values):
        return sum(values) / len(values) if values else 0.0

    register_power = sums["registers"][0] + sums["registers"][1] + sums["registers"][2]
    ordered = sorted(groups.items(), key=lambda item: -item[1]["power"])
    rows = []
    for name, group in ordered[:25]:
        rows.append((literal(name), group["count"], f"{group['power'] * 1e3:.1f}", f"{group['power'] * 1e3 / group['count']:.2f}",
                     pct(group["power"], own_total), gated_text(group), f"{mean(group['edges']):.3f}", "+".join(sorted(group["kinds"]))))
    shown = sum(group["power"] for name, group in ordered[:25])
    out.append(table("Register groups by power", ["register group", "registers", "µW", "µW per register", "% of level", "gated",
                                                  "clock edges per cycle", "synthesis type"], rows,
                     f"Power of the flip-flops alone (internal, switching and leakage), {len(groups)} groups in all; "
                     f"the 25 shown hold {pct(shown, register_power)}% of the registers' {mw(register_power)} mW. "
                     f"Clock edges per cycle are read at the register's clock pin. The synthesis type is the "
                     f"register's name suffix (DFF plain, DFFE with a load enable, SDFF with a synchronous reset)."))

    # Activity of register outputs
    rows = []
    by_unit = sorted(groups.items(), key=lambda item: (item[1]["unit"], -item[1]["count"], item[0]))
    for name, group in by_unit:
        if group["count"] < 8:
            continue
        toggles = mean(group["toggles"])
        edges = mean(group["edges"])
        rows.append((literal(group["unit"]), literal(name), group["count"], f"{edges:.3f}", f"{toggles:.4f}",
                     f"{max(group['toggles']):.4f}", f"{toggles / edges:.3f}" if edges else "", f"{mean(group['duty']):.3f}",
                     gated_text(group)))
    clock_rate = level.activity["clk"][0]
    out.append(table("Activity of register outputs by unit",
                     ["unit", "register group", "registers", "clock edges per cycle", "toggles per cycle", "most toggles per cycle",
                      "toggles per clock edge", "duty", "gated"], rows,
                     f"Read from {level.activity_path}, whose entries give a pin's transitions per second and the "
                     f"fraction of time it is high (clk reads {clock_rate:.6g}, which is 2 transitions in each "
                     f"{period}-ns cycle). Toggles per cycle are the register output's transitions times the period. "
                     f"Duty is the stored bit's share of time at 1, which for a QN output is one minus QN's. "
                     f"Groups of at least 8 registers are shown, means over their bits."))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Power breakdown of a signed-off level in reStructuredText")
    parser.add_argument("folder", help="sign-off output folder of the level")
    parser.add_argument("--netlist", help="its routed netlist (default FOLDER/layout/final.v)")
    parser.add_argument("--macro", action="append", default=[], metavar="CELL=FOLDER",
                        help="sign-off folder of a hardened block placed in the level")
    parser.add_argument("--run", default="", help="run name for the title")
    parser.add_argument("--output", help="file to write (default standard output)")
    arguments = parser.parse_args()
    try:
        macros = {}
        for item in arguments.macro:
            cell, separator, folder = item.partition("=")
            if not separator:
                raise BreakdownError(f"--macro {item}: expected CELL=FOLDER")
            macros[cell] = folder
        level = Level(arguments.folder, arguments.netlist, macros)
        text = breakdown(level, arguments.run)
    except BreakdownError as error:
        print(f"POWER BREAKDOWN FAIL: {error}", file=sys.stderr)
        return 1
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print(f"POWER BREAKDOWN PASS: {level.name} {sum(sum(level.power(p)) for p in range(len(level.netlist.names))):.3f} mW own",
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
