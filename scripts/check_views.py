#!/usr/bin/env python3
"""Checks of a level's hand-off views against its netlist and its layout."""

import argparse
import math
import re
import sys


def fail(message):
    print(f"check_views: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def expand(ports):
    """Bit names with their direction, from {name: (direction, msb, lsb)}."""
    bits = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            bits[name] = direction
        else:
            step = 1 if lsb >= msb else -1
            for index in range(msb, lsb + step, step):
                bits[f"{name}[{index}]"] = direction
    return bits


# Netlist: the ports of one module as written by write_verilog
def netlist_ports(path, module):
    text = read_text(path)
    match = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{path} has no module {module}")
    header = {name.strip() for name in match.group(1).split(",")}
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", match.group(2), re.M):
        direction, msb, lsb, names = declaration.groups()
        for name in names.split(","):
            name = name.strip()
            ports[name] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
    if set(ports) != header:
        fail(f"{path}: the port list of {module} and its declarations differ: {sorted(header ^ set(ports))[:8]}")
    return ports


# LEF: signal pins and supply pins of one macro
def lef_pins(path, macro):
    text = read_text(path)
    match = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.S | re.M)
    if not match:
        fail(f"{path} has no macro {macro}")
    signals = {}
    supplies = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", match.group(1), re.S | re.M):
        name, body = pin.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        if not direction:
            fail(f"{path}: pin {name} has no direction")
        direction = direction.group(1).lower()
        if use and use.group(1).upper() in ("POWER", "GROUND"):
            supplies[name] = direction
        else:
            signals[name] = direction
    if not signals:
        fail(f"{path}: macro {macro} has no signal pins")
    return signals, supplies


# Liberty: groups are found by matching braces, since a timing model nests
# pins inside buses and tables inside pins
GROUP = re.compile(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
BRACE = re.compile(r"[{}]")


def liberty_groups(text, start, end):
    groups = []
    position = start
    while True:
        match = GROUP.search(text, position, end)
        if not match:
            return groups
        depth = 1
        cursor = match.end()
        while depth:
            brace = BRACE.search(text, cursor, end)
            if not brace:
                fail("unbalanced braces in a Liberty file")
            depth += 1 if brace.group() == "{" else -1
            cursor = brace.end()
        groups.append((match.group(1), match.group(2), match.end(), cursor - 1))
        position = cursor


def liberty_pins(path, cell):
    text = read_text(path)
    library = liberty_groups(text, 0, len(text))
    if len(library) != 1 or library[0][0] != "library":
        fail(f"{path} is not one Liberty library")
    _, _, body_start, body_end = library[0]
    types = {}
    cells = {}
    for kind, name, start, end in liberty_groups(text, body_start, body_end):
        if kind == "type":
            body = text[start:end]
            bit_from = re.search(r"bit_from\s*:\s*(\d+)", body)
            bit_to = re.search(r"bit_to\s*:\s*(\d+)", body)
            if not (bit_from and bit_to):
                fail(f"{path}: bus type {name} has no bit range")
            types[name] = (int(bit_from.group(1)), int(bit_to.group(1)))
        elif kind == "cell":
            cells[name] = (start, end)
    if cell not in cells:
        fail(f"{path} has no cell {cell}")
    ports = {}
    for kind, name, start, end in liberty_groups(text, *cells[cell]):
        if kind not in ("pin", "bus", "pg_pin"):
            continue
        if kind == "pg_pin":
            continue
        nested = liberty_groups(text, start, end) if kind == "bus" else []
        own = text[start:nested[0][2]] if nested else text[start:end]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", own)
        if not direction:
            fail(f"{path}: {kind} {name} has no direction")
        if kind == "bus":
            bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", own)
            if not bus_type or bus_type.group(1) not in types:
                fail(f"{path}: bus {name} has no known bus_type")
            ports[name] = (direction.group(1), *types[bus_type.group(1)])
        else:
            ports[name] = (direction.group(1), None, None)
    return ports


def compare(what, expected, found, problems):
    for name in sorted(set(expected) - set(found)):
        problems.append(f"{what}: no pin {name}")
    for name in sorted(set(found) - set(expected)):
        problems.append(f"{what}: extra pin {name}")
    for name in sorted(set(expected) & set(found)):
        if expected[name] != found[name]:
            problems.append(f"{what}: {name} is {found[name]}, the netlist has {expected[name]}")


def check_pins(arguments):
    ports = netlist_ports(arguments.netlist, arguments.name)
    bits = expand(ports)
    problems = []

    signals, supplies = lef_pins(arguments.lef, arguments.name)
    compare(f"LEF {arguments.lef}", bits, signals, problems)
    if not supplies:
        problems.append(f"LEF {arguments.lef}: no supply pin")

    for path in arguments.lib:
        model = liberty_pins(path, arguments.name)
        compare(f"Liberty {path}", bits, expand(model), problems)
        for name, (direction, msb, lsb) in ports.items():
            if msb is not None and name in model and model[name][1:] != (msb, lsb):
                problems.append(f"Liberty {path}: bus {name} is [{model[name][1]}:{model[name][2]}], "
                                f"the netlist has [{msb}:{lsb}]")

    powered = netlist_ports(arguments.pg_netlist, arguments.name)
    compare(f"netlist {arguments.pg_netlist}", {**ports, **{name: ("inout", None, None) for name in supplies}},
            powered, problems)

    for problem in problems[:40]:
        print(f"check_views: {problem}", file=sys.stderr)
    buses = sum(1 for port in ports.values() if port[1] is not None)
    if problems:
        fail(f"FAIL, {arguments.name}: {len(problems)} pin mismatches")
    print(f"check_views: PASS, {arguments.name}: {len(bits)} signal pins in {len(ports)} ports ({buses} buses) "
          f"and {len(supplies)} supply pins agree in the netlists, the LEF and {len(arguments.lib)} Liberty views")


# Timing: worst slacks per port from check_pin_timing.tcl, layout against model
def read_slacks(path):
    slacks = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if len(words) != 4:
            fail(f"{path}:{number}: cannot parse '{line}'")
        try:
            slacks[words[0]] = (words[1], float(words[2]), float(words[3]))
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line}'")
    if not slacks:
        fail(f"{path} holds no port")
    return slacks


def check_timing(arguments):
    layout = read_slacks(arguments.layout)
    model = read_slacks(arguments.model)
    problems = []
    for name in sorted(set(layout) ^ set(model)):
        problems.append(f"{name} is timed in only one of the layout and the model")
    worst = {"setup": (0.0, ""), "hold": (0.0, "")}
    for name in sorted(set(layout) & set(model)):
        for check, index in (("setup", 1), ("hold", 2)):
            ours, theirs = layout[name][index], model[name][index]
            if math.isinf(ours) or math.isinf(theirs) or abs(ours) > 1e6 or abs(theirs) > 1e6:
                if not (math.isinf(ours) and math.isinf(theirs)) and max(abs(ours), abs(theirs)) <= 1e6:
                    problems.append(f"{name}: {check} unconstrained on one side only")
                continue
            gap = abs(ours - theirs)
            if gap > worst[check][0]:
                worst[check] = (gap, name)
            if gap > arguments.tolerance:
                problems.append(f"{name}: {check} slack {theirs:.4f} ns in the model, {ours:.4f} ns in the layout")
    for problem in problems[:20]:
        print(f"check_views: {problem}", file=sys.stderr)
    summary = (f"{arguments.label}: {len(layout)} ports, largest gap setup {worst['setup'][0] * 1000:.1f} ps "
               f"({worst['setup'][1] or '-'}), hold {worst['hold'][0] * 1000:.1f} ps ({worst['hold'][1] or '-'}), "
               f"tolerance {arguments.tolerance * 1000:.0f} ps")
    if problems:
        fail(f"FAIL, {summary}, {len(problems)} beyond it")
    print(f"check_views: PASS, {summary}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins", help="LEF and Liberty pins against the netlist's ports")
    pins.add_argument("--name", required=True)
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--pg-netlist", required=True)
    pins.add_argument("--lef", required=True)
    pins.add_argument("--lib", required=True, nargs="+")

    timing = commands.add_parser("timing", help="model slacks at the ports against the layout's")
    timing.add_argument("--label", required=True)
    timing.add_argument("--layout", required=True)
    timing.add_argument("--model", required=True)
    timing.add_argument("--tolerance", required=True, type=float, help="ns")

    arguments = parser.parse_args()
    {"pins": check_pins, "timing": check_timing}[arguments.command](arguments)


if __name__ == "__main__":
    main()
