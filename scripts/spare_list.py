#!/usr/bin/env python3
"""Spare cells of each level from its DEF, and the revisions that use and release them."""

import argparse
import csv
import math
import os
import re
import sys

HEADER = ("# Spare cells of both levels, written by scripts/spare_list.py through "
          "'make spare-list'; do not edit by hand.")
COLUMNS = ["level", "instance", "cell", "x_um", "y_um", "site", "used_by", "released_by"]
CLUSTER_NAME = re.compile(r"spare_(\d+)_\w+$")
FLOP_NAME = re.compile(r"spare_flop_(\d+)$")
NOT_LOGIC = re.compile(r"sg13g2_(fill|decap|antenna)")


def fail(message):
    sys.exit(f"spare_list: {message}")


def read_lines(path):
    try:
        with open(path) as handle:
            yield from handle
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# Statements of one section, as token lists without the closing ';'
def statements(lines, path, section):
    tokens = []
    for line in lines:
        words = line.split()
        if words[:2] == ["END", section]:
            if tokens:
                fail(f"{path}: unterminated statement in {section}")
            return
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            elif word.endswith(";"):
                tokens.append(word[:-1])
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    fail(f"{path}: no END {section}")


def parse_component(tokens, path, units):
    if len(tokens) < 3 or tokens[0] != "-":
        fail(f"{path}: unparsable component {' '.join(tokens[:4])}")
    name, cell = tokens[1], tokens[2]
    place = None
    for index in range(3, len(tokens) - 5):
        if tokens[index] == "+" and tokens[index + 1] in ("PLACED", "FIXED", "COVER"):
            if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                fail(f"{path}: unparsable placement of {name}")
            try:
                place = (int(tokens[index + 3]) / units, int(tokens[index + 4]) / units)
            except ValueError:
                fail(f"{path}: unparsable placement of {name}")
    return name, cell, place


# Nets on the pins of wanted instances, skipping the routing after the first '+'
def parse_nets(lines, path, wanted):
    pins = {}
    tokens = []
    routing = False
    for line in lines:
        if routing:
            if ";" in line:
                routing = False
            continue
        words = line.split()
        if words[:2] == ["END", "NETS"]:
            if tokens:
                fail(f"{path}: unterminated net in NETS")
            return pins
        for word in words:
            if word == "+" and tokens:
                add_connections(tokens, path, wanted, pins)
                tokens = []
                routing = not line.rstrip().endswith(";")
                break
            if word.endswith(";"):
                if word != ";":
                    tokens.append(word[:-1])
                add_connections(tokens, path, wanted, pins)
                tokens = []
                continue
            tokens.append(word)
    fail(f"{path}: no END NETS")


def add_connections(tokens, path, wanted, pins):
    if len(tokens) < 2 or tokens[0] != "-":
        fail(f"{path}: unparsable net {' '.join(tokens[:4])}")
    net = tokens[1]
    index = 2
    while index < len(tokens):
        if tokens[index] != "(":
            fail(f"{path}: unparsable connection on net {net}")
        try:
            close = tokens.index(")", index)
        except ValueError:
            close = -1
        if close < index + 3:
            fail(f"{path}: unparsable connection on net {net}")
        instance, pin = tokens[index + 1], tokens[index + 2]
        if wanted(instance):
            pins[(instance, pin)] = net
        index = close + 1


def read_def(path):
    design = None
    units = None
    components = None
    pins = None
    lines = read_lines(path)
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "DESIGN" and len(words) >= 2:
            design = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"] and len(words) >= 4:
            try:
                units = int(words[3])
            except ValueError:
                fail(f"{path}: unparsable UNITS")
        elif words[0] == "COMPONENTS":
            if not units:
                fail(f"{path}: COMPONENTS before UNITS")
            components = {}
            for tokens in statements(lines, path, "COMPONENTS"):
                name, cell, place = parse_component(tokens, path, units)
                components[name] = (cell, place)
        elif words[0] == "NETS":
            pins = parse_nets(lines, path, lambda name: name.startswith("spare_"))
    if design is None or components is None or pins is None:
        fail(f"{path}: no DESIGN, COMPONENTS or NETS")
    return design, units, components, pins


def read_sizes(path):
    sizes = {}
    macro = None
    skipping = False
    for line in read_lines(path):
        words = line.split()
        if words[:1] == ["PROPERTYDEFINITIONS"]:
            skipping = True
        elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
            skipping = False
        elif skipping:
            continue
        elif words[:1] == ["MACRO"] and len(words) == 2:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"] and macro not in sizes:
            try:
                sizes[macro] = float(words[1]) * float(words[3])
            except (IndexError, ValueError):
                fail(f"{path}: unparsable SIZE of {macro}")
        elif macro and words == ["END", macro]:
            macro = None
    if not sizes:
        fail(f"{path}: no MACRO with a SIZE")
    return sizes


def spare_site(name):
    match = FLOP_NAME.match(name)
    if match:
        return "flop", int(match.group(1))
    match = CLUSTER_NAME.match(name)
    if match:
        return "cluster", int(match.group(1))
    fail(f"spare {name} is neither spare_K_gate nor spare_flop_K")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", metavar="DEF|NAME=DEF",
                        help="base DEF of each level, then NAME=DEF for each revision in order")
    parser.add_argument("--lef", help="cell LEF for the spare area")
    parser.add_argument("--output", required=True)
    parser.add_argument("--radius", type=float, default=200.0,
                        help="count the logic cells farther than this from every cluster, in um")
    arguments = parser.parse_args()

    bases = {}
    ecos = []
    for argument in arguments.defs:
        if "=" in argument:
            name, path = argument.split("=", 1)
            if not name:
                fail(f"no ECO name in {argument}")
            ecos.append((name, path))
        else:
            design, units, components, pins = read_def(argument)
            if design in bases:
                fail(f"two base DEFs of {design}")
            bases[design] = (argument, units, components, pins)

    # Spares of each level
    spares = {}
    for design, (path, _, components, _) in bases.items():
        spares[design] = {name: components[name] for name in components if name.startswith("spare_")}
        if not spares[design]:
            fail(f"{path}: {design} holds no spare cell")
        for name, (cell, place) in spares[design].items():
            if place is None:
                fail(f"{path}: spare {name} is not placed")
            spare_site(name)

    # Revisions in order. A spare is in use while any of its pins is on
    # another net than in the base DEF; a revision that changes no DEF of a
    # level leaves that level's spares as the one before left them.
    used_by = {(design, name): [] for design in spares for name in spares[design]}
    released_by = {(design, name): [] for design in spares for name in spares[design]}
    in_use = {(design, name): False for design in spares for name in spares[design]}
    for eco, path in ecos:
        design, _, components, pins = read_def(path)
        if design not in bases:
            fail(f"{path}: revision {eco} is of {design}, which has no base DEF")
        base_pins = bases[design][3]
        for name in components:
            if name.startswith("spare_") and name not in spares[design]:
                fail(f"{path}: spare {name} of revision {eco} is not in the base DEF of {design}")
        for name in spares[design]:
            if name not in components:
                fail(f"{path}: spare {name} of {design} is missing in revision {eco}")
        now = {name: False for name in spares[design]}
        for key in set(pins) | {key for key in base_pins if key[0] in spares[design]}:
            instance = key[0]
            if instance in now and pins.get(key) != base_pins.get(key):
                now[instance] = True
        for name, using in now.items():
            if using and not in_use[(design, name)]:
                used_by[(design, name)].append(eco)
            elif in_use[(design, name)] and not using:
                released_by[(design, name)].append(eco)
            in_use[(design, name)] = using

    sizes = read_sizes(arguments.lef) if arguments.lef else None

    rows = []
    for design in sorted(spares):
        path, units, components, _ = bases[design]
        decimals = next(digits for digits in range(3, 10) if 10 ** digits % units == 0)
        clusters = {}
        flops = 0
        area = 0.0
        for name in sorted(spares[design], key=lambda name: (spare_site(name), name)):
            cell, (x, y) = spares[design][name]
            kind, site = spare_site(name)
            if kind == "flop":
                flops += 1
            else:
                clusters.setdefault(site, []).append((x, y))
            if sizes is not None:
                if cell not in sizes:
                    fail(f"{arguments.lef}: no SIZE of {cell} (spare {name})")
                area += sizes[cell]
            rows.append([design, name, cell, f"{x:.{decimals}f}", f"{y:.{decimals}f}", site,
                         ";".join(used_by[(design, name)]), ";".join(released_by[(design, name)])])

        if not clusters:
            fail(f"{path}: {design} holds spare flops but no spare gate cluster")
        centres = [(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells), site)
                   for site, cells in clusters.items()]

        # Reach: the straight-line distance from the farthest logic cell to its nearest cluster
        reach = (0.0, None, None)
        beyond = 0
        for name, (cell, place) in components.items():
            if not cell.startswith("sg13g2_") or NOT_LOGIC.match(cell) or name.startswith("spare_") or place is None:
                continue
            nearest = min((math.hypot(place[0] - cx, place[1] - cy), site) for cx, cy, site in centres)
            if nearest[0] > arguments.radius:
                beyond += 1
            if nearest[0] > reach[0]:
                reach = (nearest[0], name, nearest[1])

        area_text = f"area {area:.2f} um2" if sizes is not None else "area not read (no LEF)"
        reach_text = (f"reach {reach[0]:.1f} um ({reach[1]} to cluster {reach[2]}), "
                      f"{beyond} logic cells beyond {arguments.radius:g} um" if reach[1] else "reach 0 um")
        used = sum(1 for name in spares[design] if in_use[(design, name)])
        released = sum(1 for name in spares[design] if released_by[(design, name)])
        print(f"spare_list: {design}: gate clusters {len(clusters)}, flops {flops}, {area_text}, "
              f"{reach_text}, in use after the last revision {used}, released by a revision {released}")

    temporary = arguments.output + ".new"
    with open(temporary, "w", newline="") as handle:
        handle.write(HEADER + "\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    os.replace(temporary, arguments.output)


if __name__ == "__main__":
    main()
