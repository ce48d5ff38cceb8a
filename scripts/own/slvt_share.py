#!/usr/bin/env python3
"""SLVT cells as a share of all standard cells of the whole design: the top and each slice instance."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def count(path):
    """Standard cells by threshold flavor, fill, decap and taps left out."""
    with open(path) as stream:
        masters = [master for master, _ in INSTANCE.findall(stream.read())]
    flavors = collections.Counter()
    for master in masters:
        flavor = CELL.search(master)
        if flavor and not PHYSICAL.match(master):
            flavors[flavor.group(1)] += 1
    return flavors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []
    try:
        top = count(args.top_netlist)
        one_slice = count(args.slice_netlist)
    except OSError as error:
        top, one_slice = collections.Counter(), collections.Counter()
        problems.append(f"cannot read a netlist: {error}")
    total = collections.Counter(top)
    for flavor, cells in one_slice.items():
        total[flavor] += args.slices * cells

    lines = [f"{'level':12} {'cells':>8} {'SLVT':>7} {'LVT':>7} {'RVT':>7} {'SLVT %':>7}"]
    for name, flavors in (("conduit_pdu", top), ("pdu_slice", one_slice), ("whole", total)):
        cells = sum(flavors.values())
        if not cells:
            problems.append(f"{name} has no standard cells")
            continue
        share = 100.0 * flavors["SL"] / cells
        lines.append(f"{name:12} {cells:8} {flavors['SL']:7} {flavors['L']:7} {flavors['R']:7} {share:7.2f}")
    lines.append(f"whole = top + {args.slices} x slice")

    cells = sum(total.values())
    if cells:
        share = 100.0 * total["SL"] / cells
        if share > args.limit_pct:
            problems.append(f"SLVT is {share:.2f}% of {cells} cells, over {args.limit_pct:g}%")
    verdict = "FAIL" if problems else "PASS"
    lines += [f"slvt_share: {problem}" for problem in problems] + [f"slvt_share: {verdict}"]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
