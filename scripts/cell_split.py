#!/usr/bin/env python3
"""Placed standard cells of a level split into the synthesized logic, the spares and what the layout added.

Counts as the own cell count does (no fill, decap, tap or block). Synthesized cells are the instances of the
synthesis netlist other than macros and partitions; spares are the spare_* components; the layout added the rest
(scan lockup latches, the clock tree, hold buffers, repeaters and port buffers, net of any cell that repair removed).

Usage: cell_split.py --synth SYNTH.v --def FINAL.def [--copies N]
"""
import argparse
import re
import sys

SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")
BLOCKS = re.compile(r"^(fakeram|pdu_slice)")


def synthesized(path):
    count = 0
    text = open(path).read()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\(", text, re.M):
        cell = match.group(1)
        if cell in ("module", "input", "output", "wire", "inout", "assign", "reg"):
            continue
        if BLOCKS.match(cell):
            continue
        count += 1
    if count == 0:
        sys.exit(f"cell_split: {path}: no instances")
    return count


def placed(path):
    spares = 0
    cells = 0
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            inside = False
            continue
        if not inside or not line.lstrip().startswith("- "):
            continue
        fields = line.split()
        name, master = fields[1], fields[2]
        if SKIPPED.match(master) or BLOCKS.match(master):
            continue
        cells += 1
        if name.replace("\\", "").startswith("spare_"):
            spares += 1
    if cells == 0:
        sys.exit(f"cell_split: {path}: no components")
    return cells, spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--copies", type=int, default=1)
    args = parser.parse_args()
    logic = synthesized(args.synth)
    cells, spares = placed(args.def_file)
    added = cells - logic - spares
    print(f"placed {cells} = synthesized {logic} + spares {spares} + added by the layout {added}"
          f" (x{args.copies}: {cells * args.copies}, {logic * args.copies}, {spares * args.copies},"
          f" {added * args.copies})")


if __name__ == "__main__":
    main()
