#!/usr/bin/env python3
"""Placed cells over all levels against the plan; fails only where a level has no placed database."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--plan", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("counts", nargs="+", help="logs of the cell count, one a level")
    args = parser.parse_args()

    problems = []
    found = {}
    for path in args.counts:
        try:
            with open(path) as stream:
                text = stream.read()
        except OSError as error:
            problems.append(f"cannot read {path}: {error}")
            continue
        match = re.search(r"^cells (\S+) (\S+) placed (\d+) unplaced (\d+) blocks (\d+)$", text, re.M)
        if not match:
            problems.append(f"{path} has no cell count")
            continue
        level, database, placed, unplaced, blocks = match.groups()
        found[level] = (database, int(placed), int(unplaced), int(blocks))
        if int(placed) == 0:
            problems.append(f"{level}: no placed cell in {database}")

    for level in ("pdu_slice", "conduit_pdu"):
        if level not in found:
            problems.append(f"{level}: no placed database was counted")

    lines = [f"{'level':12} {'copies':>6} {'placed':>8} {'unplaced':>8}  database"]
    total = 0
    for level, copies in (("pdu_slice", args.slices), ("conduit_pdu", 1)):
        if level in found:
            database, placed, unplaced, _ = found[level]
            total += copies * placed
            lines.append(f"{level:12} {copies:6} {placed:8} {unplaced:8}  {database}")
    if not problems:
        lines.append(f"total {total} placed cells, {total / args.plan:.3f} of the plan's {args.plan}")
    verdict = "FAIL" if problems else "PASS"
    lines += [f"cell_total: {problem}" for problem in problems] + [f"cell_total: {verdict}"]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
