#!/usr/bin/env python3
"""Area of each unit from synthesis with the module hierarchy kept, as an RST table.

Each run is a folder with the synthesized netlist (1_synth.v) and the cell
usage by module (reports/cell_usage.txt). The netlist gives the instance
names, the cell usage the counts and areas.
"""

import argparse
import collections
import re
import sys
import textwrap

MODULE_HEADER = re.compile(r"^=== (.+?) ===$")
CELL_LINE = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$")
SUBMODULE_LINE = re.compile(r"^\s+(\d+)\s+-\s+(\S+)$")
TOTAL_LINE = re.compile(r"Chip area for (top )?module '\\?(\S+)': ([\d.]+)")
INSTANCE_LINE = re.compile(r"^  (\S+) (\\\S+|\S+)\s*\($")

DESCRIPTIONS = {
    "u_datapath": "tone register, adder tree, result",
    "lanes": "complex multiply lanes",
    "u_lms": "LMS update engine",
    "u_queue": "error beats and queue",
    "u_store": "coefficient store",
    "u_capture": "capture memory wrapper",
    "u_request_gate": "clock gate",
    "u_merge": "tone store, release line",
    "g_alignment[*].u_alignment": "start queues",
    "u_error": "error distributor",
    "u_admission": "input register, admission",
    "u_registers": "top registers",
    "u_bridge": "register bridge, clk side",
    "u_axi": "AXI4-Lite slave",
    "synchronizers": "reset and hold flags",
    "xtc_part:own logic": "control, registers, clear",
    "xtc_top:own logic": "buffers and tie cells",
}

FLOP = re.compile(r"^sg13g2_s?df")
MACRO = re.compile(r"^RM_IHPSG13_")


def read_usage(path):
    """Cells of each module by its own, and the top's total area."""
    modules = {}
    total = None
    module_totals = {}
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            header = MODULE_HEADER.match(line)
            if header:
                current = None if header.group(1) == "design hierarchy" else header.group(1)
                if current:
                    modules[current] = collections.Counter(), {}
                continue
            found = TOTAL_LINE.search(line)
            if found and found.group(1):
                total = float(found.group(3))
            elif found:
                module_totals[found.group(2)] = float(found.group(3))
            if current is None:
                continue
            cell = CELL_LINE.match(line)
            if cell and cell.group(3) != "cells":
                count, cell_area, name = int(cell.group(1)), float(cell.group(2)), cell.group(3)
                modules[current][0][name] += count
                modules[current][1][name] = modules[current][1].get(name, 0.0) + cell_area
    if total is None and len(modules) == 1:
        total = module_totals.get(next(iter(modules)))
    if not modules or total is None:
        sys.exit(f"area_units: no modules or no total in {path}")
    return modules, total


def read_instances(path, modules):
    """Child instances of every module, as (instance, module) pairs."""
    children = collections.defaultdict(list)
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                current = line.split()[1].split("(")[0]
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            found = INSTANCE_LINE.match(line.rstrip("\n"))
            if found and current and found.group(1) in modules:
                children[current].append((found.group(2).lstrip("\\"), found.group(1)))
    return children


class Figures:
    def __init__(self):
        self.cells = 0
        self.flops = 0
        self.area = 0.0
        self.flop_area = 0.0
        self.macros = 0
        self.macro_area = 0.0
        self.scan = 0.0
        self.instances = 0

    def add_cells(self, counts, areas, twins):
        for name, count in counts.items():
            if MACRO.match(name):
                self.macros += count
                self.macro_area += areas[name]
                continue
            if name in ("xtc_part",):
                continue
            self.cells += count
            self.area += areas[name]
            if FLOP.match(name):
                if name not in twins:
                    sys.exit(f"area_units: flop {name} has no scan twin")
                self.flops += count
                self.flop_area += areas[name]
                self.scan += count * twins[name]

    def add(self, other):
        for key in vars(self):
            setattr(self, key, getattr(self, key) + getattr(other, key))


def read_twins(liberty, pairs):
    areas = {}
    name = None
    with open(liberty) as handle:
        for line in handle:
            cell = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if cell:
                name = cell.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and name and name not in areas:
                areas[name] = float(found.group(1))
    words = pairs.split()
    twins = {}
    for plain, scan in zip(words[0::2], words[1::2]):
        if plain not in areas or scan not in areas:
            sys.exit(f"area_units: {plain} or {scan} not in {liberty}")
        twins[plain] = areas[scan] - areas[plain]
    return twins


def subtree(module, modules, children, twins, apart, parked):
    """Figures of a module and all below it, less the modules set apart, which go to parked."""
    figures = Figures()
    counts, areas = modules[module]
    figures.add_cells(counts, areas, twins)
    for instance, child in children.get(module, []):
        base = child.split("$")[0]
        below = subtree(child, modules, children, twins, apart, parked)
        if base in apart:
            below.instances = 1
            parked[apart[base]].add(below)
        else:
            figures.add(below)
    return figures


def units(run, twins, apart):
    modules, total = read_usage(f"{run}/reports/cell_usage.txt")
    children = read_instances(f"{run}/1_synth.v", modules)
    used = {child for kids in children.values() for _, child in kids}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f"area_units: {run}: expected one top module, found {tops}")
    top = tops[0]
    rows = collections.OrderedDict()
    parked = collections.defaultdict(Figures)
    own = Figures()
    counts, areas = modules[top]
    own.add_cells(counts, areas, twins)
    for instance, child in children.get(top, []):
        base = child.split("$")[0]
        if base == "xtc_part":
            continue
        below = subtree(child, modules, children, twins, apart, parked)
        below.instances = 1
        if base in apart:
            parked[apart[base]].add(below)
            continue
        key = re.sub(r"\[\d+\]", "[*]", instance)
        rows.setdefault(key, Figures()).add(below)
    rows["own logic"] = own
    for label, figures in parked.items():
        rows[label] = figures
    whole = Figures()
    for figures in rows.values():
        whole.add(figures)
    if abs(whole.area + whole.macro_area - total) > 0.5:
        sys.exit(f"area_units: {run}: units add up to {whole.area + whole.macro_area:.1f}, synthesis gives {total:.1f}")
    return top, rows, whole


def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows if row is not None) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    for row in rows:
        if row is None:
            lines.append(rule.replace("=", "-"))
            continue
        lines.append(" ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=3, action="append", required=True, metavar=("LEVEL", "LANES", "FOLDER"))
    parser.add_argument("--flat", nargs=3, action="append", default=[], metavar=("LEVEL", "LANES", "FOLDER"))
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--twins", required=True, help="pairs of flop and scan twin")
    parser.add_argument("--apart", action="append", default=[], metavar="MODULE=LABEL")
    parser.add_argument("--command", required=True)
    parser.add_argument("--revision", default="", help="commit of the RTL, + where it holds changes")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    twins = read_twins(args.liberty, args.twins)
    apart = dict(item.split("=", 1) for item in args.apart)
    flat = {}
    for level, lanes, folder in args.flat:
        flat[(level, lanes)] = read_usage(f"{folder}/reports/cell_usage.txt")[1]

    results = collections.OrderedDict()
    for level, lanes, folder in args.run:
        results[(level, lanes)] = units(folder, twins, apart)

    pseudo = {"own logic"} | set(apart.values())
    source = f", on the RTL of {args.revision}" if args.revision else ""
    lines = [f".. Generated by scripts/area_units.py with: {args.command}{source}", ""]
    lines += [
        "Area of each unit",
        "=================",
        "",
    ]
    lines += textwrap.wrap(
        "Both levels were synthesized with every module kept, at LANES = "
        + " and ".join(dict.fromkeys(lanes for _, lanes in results))
        + ", with the flow's libraries, cells not to use and clock gate. A unit is an instance"
        " of the level's top module with all below it, less the modules counted in a row of their own."
        " Cells and area are standard cells alone, and the macros have a row of their own. The flat row"
        " is the flow's own synthesis at the same LANES, so its difference from the total is the cost"
        " of the kept borders. Scan twins are the area that the scan swap adds when every flop takes"
        " its twin from the slow Liberty file.", 100)
    lines.append("")
    for level in dict.fromkeys(level for level, _ in results):
        runs = [(lanes, results[(lvl, lanes)]) for lvl, lanes in results if lvl == level]
        names = list(dict.fromkeys(name for _, (_, rows, _) in runs for name in rows))
        names.sort(key=lambda name: -(runs[0][1][1][name].area if name in runs[0][1][1] else 0.0))
        header = ["Unit", "What"]
        for lanes, _ in runs:
            header += [f"Cells L{lanes}", f"Flops L{lanes}", f"Area L{lanes} (um2)"]
        table = []
        for name in names:
            row = [name if name in pseudo else f"``{name}``", DESCRIPTIONS.get(f"{level}:{name}", DESCRIPTIONS.get(name, ""))]
            for lanes, (_, rows, _) in runs:
                figures = rows.get(name)
                if figures is None:
                    row += ["-", "-", "-"]
                else:
                    count = f" ({figures.instances})" if figures.instances > 1 else ""
                    row += [f"{figures.cells:,}{count}", f"{figures.flops:,}", f"{figures.area:,.0f}"]
            table.append(row)
        table.append(None)
        row = ["total", "standard cells"]
        for lanes, (_, _, whole) in runs:
            row += [f"{whole.cells:,}", f"{whole.flops:,}", f"{whole.area:,.0f}"]
        table.append(row)
        if any(whole.macros for _, (_, _, whole) in runs):
            row = ["macros", "SRAM"]
            for lanes, (_, _, whole) in runs:
                row += [f"{whole.macros}", "-", f"{whole.macro_area:,.0f}"]
            table.append(row)
        if all((level, lanes) in flat for lanes, _ in runs):
            row = ["flat", "flow's synthesis"]
            for lanes, (_, _, whole) in runs:
                row += ["", "", f"{flat[(level, lanes)] - whole.macro_area:,.0f}"]
            table.append(row)
        row = ["flops", "share of area"]
        for lanes, (_, _, whole) in runs:
            row += ["", "", f"{100 * whole.flop_area / whole.area:.1f}%"]
        table.append(row)
        row = ["scan twins", "growth"]
        for lanes, (_, _, whole) in runs:
            row += ["", "", f"+{whole.scan:,.0f}"]
        table.append(row)
        title = f"{level}"
        lines += [title, "-" * len(title), ""]
        lines += rst_table(header, table)
        lines.append("")
        if len(runs) > 1:
            first, last = runs[0], runs[-1]
            moved = []
            for name in names:
                before, after = first[1][1].get(name), last[1][1].get(name)
                if before and after and abs(after.area - before.area) > 0.05 * max(before.area, 1.0):
                    moved.append(f"{name} {before.area:,.0f} to {after.area:,.0f} um2")
            text = ", ".join(moved) if moved else "no unit"
            lines += textwrap.wrap(f"From LANES = {first[0]} to {last[0]} the units that change by more than 5%"
                                   f" are: {text}.", 100) + [""]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
