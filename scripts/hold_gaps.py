#!/usr/bin/env python3
"""Gaps between the flow's, the partition sign-off's and flat timing's hold
slack, endpoint by endpoint inside the partition, at the fast corner.

Reads the endpoint lists that make hold-gaps writes: part_flow_MODE.txt and
part_signoff_MODE.txt (the partition alone, on the flow's and on sign-off's
parasitics) and flat_MODE.txt (both levels together, four partition copies).
A gap is the first figure less the second: a positive gap means the second
reads the endpoint worse.
"""

import argparse
import re
import sys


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = [f"Hold slack at the fast corner, endpoints inside the partition at or below {args.limit} ns",
             "(flat: worst of the four copies). gap = first slack less second slack.", ""]
    for mode in args.modes:
        flow, _ = load(f"{args.dir}/part_flow_{mode}.txt", False)
        signoff, _ = load(f"{args.dir}/part_signoff_{mode}.txt", False)
        flat, flat_starts = load(f"{args.dir}/flat_{mode}.txt", True)
        lines.append(f"{mode}: worst flow {min(flow.values()):+.3f}, partition sign-off parasitics "
                     f"{min(signoff.values()):+.3f}, flat inside the partitions {min(flat.values()):+.3f} ns; "
                     f"{len(flow)} / {len(signoff)} / {len(flat)} endpoints listed")
        for first, second, one, two in (("flow", "sign-off", flow, signoff), ("sign-off", "flat", signoff, flat),
                                        ("flow", "flat", flow, flat)):
            # An endpoint missing from a list lies above the limit there
            both = [end for end in one if end in two]
            gaps = {end: one[end] - two[end] for end in both}
            above = [end for end in one if end not in two]
            if not gaps:
                sys.exit(f"hold_gaps: {mode}: no endpoint in both the {first} and the {second} list")
            worst = max(gaps, key=gaps.get)
            lines.append(f"  {first} - {second}: {len(gaps)} endpoints in both, max {gaps[worst]:+.3f}, "
                         f"99% {quantile(gaps.values(), 0.99):+.3f}, median {quantile(gaps.values(), 0.5):+.3f}, "
                         f"min {min(gaps.values()):+.3f} ns; {len(above)} only in the {first} list")
            lines.append(f"    largest at {worst} ({one[worst]:+.3f} / {two[worst]:+.3f})")
        near = sorted(flat, key=flat.get)[:8]
        lines.append("  worst flat endpoints inside the partition (flat, sign-off parasitics, flow):")
        for end in near:
            lines.append(f"    {flat[end]:+.3f} {signoff.get(end, float('nan')):+.3f} {flow.get(end, float('nan')):+.3f}"
                         f"  {end}  from {flat_starts[end]}")
        lines.append("")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
