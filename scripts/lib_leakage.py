#!/usr/bin/env python3
"""Writes a copy of a block's Liberty view with the block's leakage (a view_leakage.tcl figure) in its cell."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: lib_leakage.py VIEW.lib LEAKAGE.txt OUT.lib")
    view, figure, out = sys.argv[1:]
    fields = open(figure).read().split()
    if len(fields) != 2 or fields[0] != "leakage_w":
        sys.exit(f"lib_leakage: {figure}: not a leakage figure")
    watts = float(fields[1])
    if watts <= 0:
        sys.exit(f"lib_leakage: {figure}: leakage {watts} W")
    text = open(view).read()
    unit = re.search(r"leakage_power_unit\s*:\s*1(pW|nW|uW|mW)\s*;", text)
    if not unit:
        sys.exit(f"lib_leakage: {view}: no leakage_power_unit")
    scale = {"pW": 1e12, "nW": 1e9, "uW": 1e6, "mW": 1e3}[unit.group(1)]
    if "cell_leakage_power" in text:
        sys.exit(f"lib_leakage: {view}: already has a cell_leakage_power")
    cells = list(re.finditer(r'^([ \t]*)cell \("[^"]+"\) \{\n', text, re.M))
    if len(cells) != 1:
        sys.exit(f"lib_leakage: {view}: {len(cells)} cells, one expected")
    cell = cells[0]
    line = f"{cell.group(1)}  cell_leakage_power : {watts * scale:.1f};\n"
    open(out, "w").write(text[:cell.end()] + line + text[cell.end():])
    print(f"{out}: cell_leakage_power {watts * 1e3:.4f} mW")


if __name__ == "__main__":
    main()
