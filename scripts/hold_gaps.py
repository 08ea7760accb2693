#!/usr/bin/env python3
"""Gaps between the flow's, the partition sign-off's and flat timing's hold
slack, endpoint by endpoint, in each mode and corner.

Reads the endpoint lists that make hold-gaps writes: part_flow_MODE_CORNER.txt
and part_signoff_MODE_CORNER.txt (the partition alone, on the flow's and on
sign-off's parasitics), top_flow_MODE_CORNER.txt (the top alone on the flow's
parasitics, the partition through its timing view) and flat_MODE_CORNER.txt
(both levels together, four partition copies). Inside the partition the flat
figure is the worst of the four copies. A gap is the first figure less the
second: a positive gap means the second reads the endpoint worse.
"""

import argparse
import re
import sys


def load_top(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"hold_gaps: {path}:{number}: unparsed line")
            if re.match(r"u_part[0-9]+/", fields[0]):
                continue
            slacks[fields[0]] = min(float(fields[1]), slacks.get(fields[0], 1e9))
    if not slacks:
        sys.exit(f"hold_gaps: {path} holds no top endpoint")
    return slacks


def load(path, copies):
    slacks = {}
    starts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"hold_gaps: {path}:{number}: unparsed line")
            end, slack, start = fields[0], float(fields[1]), fields[2]
            if copies:
                match = re.match(r"u_part[0-9]+/(.*)", end)
                if not match:
                    continue
                end = match.group(1)
                start = start if start.startswith("u_part") else "top " + start
            if end not in slacks or slack < slacks[end]:
                slacks[end] = slack
                starts[end] = start
    if not slacks:
        sys.exit(f"hold_gaps: {path} holds no endpoint")
    return slacks, starts


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def gap_lines(first, second, one, two):
    both = [end for end in one if end in two]
    if not both:
        sys.exit(f"hold_gaps: no endpoint in both the {first} and the {second} list")
    gaps = {end: one[end] - two[end] for end in both}
    worst = max(gaps, key=gaps.get)
    above = len([end for end in one if end not in two])
    return [f"  {first} - {second}: {len(gaps)} endpoints in both, max {gaps[worst]:+.3f}, "
            f"99% {quantile(gaps.values(), 0.99):+.3f}, median {quantile(gaps.values(), 0.5):+.3f}, "
            f"min {min(gaps.values()):+.3f} ns; {above} only in the {first} list",
            f"    largest at {worst} ({one[worst]:+.3f} / {two[worst]:+.3f})"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = [f"Hold slack, endpoints at or below {args.limit} ns. Inside the partition the flat figure is",
             "the worst of the four copies. gap = first slack less second slack.", ""]
    for mode in args.modes:
        for corner in args.corners:
            run = f"{mode}_{corner}"
            flow, _ = load(f"{args.dir}/part_flow_{run}.txt", False)
            signoff, _ = load(f"{args.dir}/part_signoff_{run}.txt", False)
            flat, flat_starts = load(f"{args.dir}/flat_{run}.txt", True)
            top = load_top(f"{args.dir}/top_flow_{run}.txt")
            flat_top = load_top(f"{args.dir}/flat_{run}.txt")
            lines.append(f"{mode} {corner}: partition: worst flow {min(flow.values()):+.3f}, sign-off parasitics "
                         f"{min(signoff.values()):+.3f}, flat {min(flat.values()):+.3f} ns; top: worst flow "
                         f"{min(top.values()):+.3f}, flat {min(flat_top.values()):+.3f} ns")
            lines += gap_lines("partition flow", "partition sign-off", flow, signoff)
            lines += gap_lines("partition sign-off", "flat", signoff, flat)
            lines += gap_lines("partition flow", "flat", flow, flat)
            lines += gap_lines("top flow", "flat", top, flat_top)
            near = sorted(flat_top, key=flat_top.get)[:5]
            lines.append("  worst flat endpoints in the top (flat, top flow):")
            for end in near:
                lines.append(f"    {flat_top[end]:+.3f} {top.get(end, float('nan')):+.3f}  {end}")
            lines.append("")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
