#!/usr/bin/env python3
"""Nets of a routed netlist that a metal-only ECO's cone can read.

    eco_taps.py NETLIST SPEC OUTPUT.tcl LIBERTY...

SPEC names registers of the netlist ("register NAME INSTANCE") and the
functions of them that the cone reads ("tap NAME EXPRESSION", a Python
expression over the registers' values, with ~ & | ^). Every combinational
net whose whole fan-in cone starts at those registers' outputs is evaluated
on every one of their 2^N states (a truth table, so a match is a proof over
the registers, not a sample), with the cells' functions from Liberty. Each
tap gets the net equal to its function, and OUTPUT.tcl binds it to that
net's driver pin as {INSTANCE PIN}; copies behind buffers are the ECO
stage's to choose among. A tap that no net computes, a register that is
missing, or a cell of the cone without a function stops the script.
"""
import collections
import gzip
import re
import sys

MAX_REGISTERS = 24


def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = cell[:cell.index(")")].strip().strip('"')
            outputs = {}
            for chunk in re.split(r"\bpin\s*\(", cell)[1:]:
                pin = chunk[:chunk.index(")")].strip().strip('"')
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk)
                if function and re.search(r"direction\s*:\s*output", chunk):
                    outputs[pin] = function.group(1)
            if outputs:
                functions[name] = outputs
    return functions


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+\s|[A-Za-z_]\S*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", body)}
        instances.append((master, name.strip().lstrip("\\"), pins))
    return instances


def read_spec(path):
    registers = {}
    taps = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split(None, 2)
            if words[0] == "register" and len(words) == 3:
                registers[words[1]] = words[2]
            elif words[0] == "tap" and len(words) == 3:
                taps.append((words[1], words[2]))
            else:
                sys.exit(f"eco_taps: {path}:{number}: not 'register NAME INSTANCE' or 'tap NAME EXPRESSION'")
    if not registers or not taps:
        sys.exit(f"eco_taps: {path} names no register or no tap")
    if len(registers) > MAX_REGISTERS:
        sys.exit(f"eco_taps: {len(registers)} registers, at most {MAX_REGISTERS}")
    return registers, taps


def truth_tables(count):
    """The value of variable i on every state of count variables, bit j of
    the integer being state j."""
    size = 1 << count
    tables = []
    for i in range(count):
        if i < 3:
            byte = {0: 0xAA, 1: 0xCC, 2: 0xF0}[i]
            data = bytes([byte]) * (size // 8)
        else:
            half = 1 << (i - 3)
            data = (b"\x00" * half + b"\xff" * half) * (size // (16 * half))
        tables.append(int.from_bytes(data, "little"))
    return tables, (1 << size) - 1


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    netlist, spec, output, libraries = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    functions = read_functions(libraries)
    instances = read_netlist(netlist)
    registers, taps = read_spec(spec)
    if not functions or not instances:
        sys.exit(f"eco_taps: {len(functions)} cell functions, {len(instances)} instances read")
    by_name = {name: (master, pins) for master, name, pins in instances}

    tables, mask = truth_tables(len(registers))
    values = {}
    state = {}
    for (name, instance), table in zip(registers.items(), tables):
        if instance not in by_name or "QN" not in by_name[instance][1]:
            sys.exit(f"eco_taps: register {name} ({instance}) with a QN pin is not in {netlist}")
        state[name] = table
        values[by_name[instance][1]["QN"]] = ~table & mask

    fanout = collections.defaultdict(list)
    drivers = {}
    for master, name, pins in instances:
        outputs = functions.get(master, {})
        for pin, net in pins.items():
            if pin in outputs:
                drivers[net] = (name, pin, master)
            elif master in functions:
                fanout[net].append((master, name, pins))
    compiled = {}
    frontier = list(values)
    while frontier:
        following = []
        for net in frontier:
            for master, name, pins in fanout[net]:
                outputs = functions[master]
                inputs = [pin for pin in pins if pin not in outputs]
                if any(pins[pin] not in values for pin in inputs):
                    continue
                if re.match(r"(SDF|DFF|DHL|DLL|ICG|TIE)", master):
                    continue
                scope = {pin: values[pins[pin]] for pin in inputs}
                for pin, expression in outputs.items():
                    if pin not in pins or pins[pin] in values:
                        continue
                    key = (master, pin)
                    if key not in compiled:
                        compiled[key] = compile(expression.replace("!", "~").replace("*", "&").replace("+", "|"), master, "eval")
                    values[pins[pin]] = eval(compiled[key], {}, scope) & mask
                    following.append(pins[pin])
        frontier = following

    by_value = collections.defaultdict(list)
    for net, value in values.items():
        if net in drivers:
            by_value[value].append(net)
    lines = [
        f"# Generated by scripts/eco_taps.py from {spec} and the routed netlist;",
        "# do not edit. Each tap is the driver pin of a net whose function over",
        f"# the registers equals the tap's on all 2^{len(registers)} of their states.",
    ]
    bound = []
    for name, expression in taps:
        target = eval(expression, {}, dict(state)) & mask
        nets = sorted(by_value.get(target, []), key=lambda net: (drivers[net][2].startswith(("BUF", "HB")), net))
        if not nets:
            sys.exit(f"eco_taps: no net of {netlist} computes {name} = {expression} "
                     f"({len(values)} nets evaluated)")
        instance, pin, master = drivers[nets[0]]
        lines.append(f"# {name} = {expression}: {master} drives {nets[0]}; also {' '.join(nets[1:]) or 'none'}")
        bound.append(f"  {name} {{{{{instance}}} {pin}}}")
        print(f"eco_taps: {name} on {nets[0]} ({instance}/{pin}, {master}), {len(nets)} nets")
    lines += ["set eco_taps {"] + bound + ["}"]
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_taps: {len(values)} nets evaluated over {len(registers)} registers")


if __name__ == "__main__":
    main()
