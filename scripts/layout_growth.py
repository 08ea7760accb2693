#!/usr/bin/env python3
"""Cells that the layout adds over the scan netlist, by class, as RST tables.

Reads the instance dumps that scripts/layout_growth_dump.tcl writes of the
scan-swapped and the final database of each level.
"""

import argparse
import collections
import re
import sys

CLASSES = [
    "clock tree",
    "timing repair, added",
    "timing repair, resized",
    "timing repair, removed logic",
    "design-rule repair",
    "hold buffers",
    "port buffers",
    "antenna diodes",
    "tie cells",
    "tap and well cells",
    "other",
    "synthesis buffers removed",
]
EXCLUDED = "filler and decap"

PREFIXES = [
    (r"clkbuf_|clkload|clkinv|.*_clk_pad", "clock tree"),
    (r"hold", "hold buffers"),
    (r"input|output|port_buffer_", "port buffers"),
    (r"rebuffer|split|remap|gate_clone|clone", "timing repair, added"),
    (r"fanout|load_slew|max_cap|max_length|wire", "design-rule repair"),
    (r"ANTENNA|partition_diode_|diode", "antenna diodes"),
    (r"TAP_|tap_|WELLTAP", "tap and well cells"),
    (r"FILLER|DECAP|decap", EXCLUDED),
]


def load(path):
    dump = {"inst": {}, "net": {}, "port": set()}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "units":
                dump["units"] = int(fields[1])
            elif kind in ("die", "core"):
                dump[kind] = [int(value) for value in fields[1:5]]
            elif kind == "port":
                dump["port"].add(fields[1])
            elif kind == "inst":
                pins = []
                for pin in fields[9:]:
                    direction, rest = pin.split(":", 1)
                    name, net = rest.split("=", 1)
                    pins.append((direction, name, net))
                dump["inst"][fields[1]] = {
                    "master": fields[2], "type": fields[3], "width": int(fields[4]),
                    "height": int(fields[5]), "x": int(fields[6]), "y": int(fields[7]),
                    "source": fields[8], "pins": pins,
                }
            elif kind == "net":
                dump["net"][fields[1]] = [int(value) for value in fields[2:8]]
            else:
                sys.exit(f"layout_growth: unknown line in {path}: {line.strip()[:80]}")
    if "units" not in dump or not dump["inst"]:
        sys.exit(f"layout_growth: {path} holds no instances")
    return dump


def area(cell, units):
    return cell["width"] * cell["height"] / float(units * units)


def counted(cell):
    return cell["type"] not in ("BLOCK",) and not cell["type"].startswith("BLOCK")


def classify(name, cell):
    master = cell["master"]
    if cell["type"] == "CORE_SPACER" or re.match(r"sg13g2_(fill|decap)", master):
        return EXCLUDED
    if cell["type"] == "CORE_ANTENNACELL" or "antenna" in master:
        return "antenna diodes"
    if cell["type"] == "CORE_WELLTAP":
        return "tap and well cells"
    if re.match(r"sg13g2_tie(hi|lo)$", master):
        return "tie cells"
    for pattern, label in PREFIXES:
        if re.match(pattern, name):
            return label
    return "other"


def connectivity(dump):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, cell in dump["inst"].items():
        for direction, pin, net in cell["pins"]:
            if direction == "out":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def bus(pin):
    return re.sub(r"\[\d+\]", "", pin)


def chain_root(name, dump, added, drivers):
    """Net at the head of the chain of added cells that ends in this one, and its driver."""
    seen = set()
    while name in added and name not in seen:
        seen.add(name)
        inputs = [net for direction, _, net in dump["inst"][name]["pins"] if direction == "in"]
        if not inputs:
            return None, None
        driver = drivers.get(inputs[0])
        if driver is None or driver[0] not in added:
            return inputs[0], driver
        name = driver[0]
    return None, None


def flop_module(name):
    if "$" not in name or "." not in name:
        return None
    return re.sub(r"\\?\[.*", "", name.lstrip("\\").split(".")[0])


def cause(net, driver, scan, scan_loads):
    """What the original net at the head of a chain of added cells is."""
    if driver is None:
        return "port " + bus(net) if net in scan["port"] else "undriven"
    source, pin = driver
    cell = scan["inst"].get(source)
    if cell is None:
        return "added net"
    if re.match(r"sg13g2_tie", cell["master"]):
        return "constant net"
    if cell["master"] == "sg13g2_slgcp_1":
        return "gated clock"
    if cell["type"].startswith("BLOCK"):
        return ("partition output " if cell["master"].startswith("xtc_part") else "macro output ") + bus(pin)
    loads = scan_loads.get(net, [])
    into = {(scan["inst"][load]["master"], bus(load_pin)) for load, load_pin in loads
            if scan["inst"][load]["type"].startswith("BLOCK")}
    if into:
        kind = "partition input " if all(master.startswith("xtc_part") for master, _ in into) else "macro input "
        return kind + ", ".join(sorted({pin for _, pin in into}))
    modules = collections.Counter()
    for load, _ in loads:
        module = flop_module(load)
        if module is None:
            for direction, _, out_net in scan["inst"][load]["pins"]:
                if direction == "out":
                    for next_load, _ in scan_loads.get(out_net, [])[:8]:
                        module = module or flop_module(next_load)
        modules[module or "logic"] += 1
    module = modules.most_common(1)[0][0] if modules else "logic"
    return f"logic into {module}" if module != "logic" else "other logic"


def region(cell, dump, partitions):
    units = dump["units"]
    x = (cell["x"] + cell["width"] / 2) / units
    y = (cell["y"] + cell["height"] / 2) / units
    if not partitions:
        return "core"
    lower = [box for box in partitions if box[1] < (dump["die"][3] / units) / 2]
    upper = [box for box in partitions if box not in lower]
    spine_y0 = max(box[3] for box in lower)
    spine_y1 = min(box[1] for box in upper)
    if spine_y0 <= y <= spine_y1:
        return "spine"
    left = min(partitions, key=lambda box: box[0])
    channel_x0 = max(box[2] for box in partitions if box[0] == left[0])
    channel_x1 = min(box[0] for box in partitions if box[0] > left[0])
    if channel_x0 <= x <= channel_x1:
        return "north channel" if y > spine_y1 else "south channel"
    return "die margin"


def level_figures(name, scan, final):
    units = final["units"]
    base = {n: c for n, c in scan["inst"].items() if counted(c)}
    base_area = sum(area(c, units) for c in base.values())
    table = {label: [0, 0.0] for label in CLASSES + [EXCLUDED]}
    added = set()
    for inst, cell in final["inst"].items():
        if not counted(cell):
            continue
        if inst in base:
            if base[inst]["master"] != cell["master"]:
                row = table["timing repair, resized"]
                row[0] += 1
                row[1] += area(cell, units) - area(base[inst], units)
            continue
        added.add(inst)
        row = table[classify(inst, cell)]
        row[0] += 1
        row[1] += area(cell, units)
    for inst, cell in base.items():
        if inst in final["inst"]:
            continue
        label = "synthesis buffers removed" if re.match(r"sg13g2_(buf|inv)_", cell["master"]) else \
            "timing repair, removed logic"
        row = table[label]
        row[0] -= 1
        row[1] -= area(cell, units)
    final_area = sum(area(c, units) for c in final["inst"].values()
                     if counted(c) and classify("", c) != EXCLUDED)
    growth = sum(table[label][1] for label in CLASSES)
    if abs(base_area + growth - final_area) > 0.01:
        sys.exit(f"layout_growth: {name}: classes add up to {base_area + growth:.2f}, layout holds {final_area:.2f}")

    partitions = []
    for cell in final["inst"].values():
        if cell["type"].startswith("BLOCK") and cell["master"].startswith("xtc_part"):
            partitions.append((cell["x"] / units, cell["y"] / units, (cell["x"] + cell["width"]) / units,
                               (cell["y"] + cell["height"]) / units))
    drivers, loads = connectivity(final)
    scan_loads = connectivity(scan)[1]
    where = collections.defaultdict(collections.Counter)
    causes = collections.defaultdict(collections.Counter)
    for inst in added:
        cell = final["inst"][inst]
        label = classify(inst, cell)
        if label == EXCLUDED:
            continue
        cell_area = area(cell, units)
        where[label][region(cell, final, partitions)] += cell_area
        if label in ("antenna diodes", "tie cells", "port buffers"):
            continue
        net, driver = chain_root(inst, final, added, drivers)
        causes[label][cause(net, driver, scan, scan_loads) if net else "undriven"] += cell_area
    return {"base": base_area, "final": final_area, "table": table, "where": where, "causes": causes,
            "base_cells": len(base)}


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "SCAN_DUMP", "FINAL_DUMP"),
                        required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--detail", default=None, help="file for the tables by region and by path")
    args = parser.parse_args()

    lines = []
    detail = []
    for name, scan_path, final_path in args.level:
        figures = level_figures(name, load(scan_path), load(final_path))
        base = figures["base"]
        rows = []
        for label in CLASSES + [EXCLUDED]:
            cells, cell_area = figures["table"][label]
            share = "-" if label == EXCLUDED else f"{100 * cell_area / base:+.1f}"
            rows.append([label, f"{cells:,}", f"{cell_area:,.0f}", share])
        growth = figures["final"] - base
        rows.append(["total, fill excluded", "", f"{growth:,.0f}", f"{100 * growth / base:+.1f}"])
        lines.append(f"{name}: scan netlist {figures['base_cells']:,} cells, {base:,.0f} um2; "
                     f"final {figures['final']:,.0f} um2")
        lines.append("")
        lines += rst_table(["Class", "Cells", "Area (um2)", "% of scan netlist"], rows)
        lines.append("")
        for label in CLASSES:
            if figures["where"].get(label):
                places = ", ".join(f"{place} {value:,.0f}" for place, value in
                                   figures["where"][label].most_common())
                detail.append(f"{name}\t{label}\twhere\t{places}")
            if figures["causes"].get(label):
                causes = ", ".join(f"{what} {value:,.0f}" for what, value in figures["causes"][label].most_common(12))
                detail.append(f"{name}\t{label}\tnets\t{causes}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    if args.detail:
        with open(args.detail, "w") as handle:
            handle.write("\n".join(detail) + "\n")


if __name__ == "__main__":
    main()
