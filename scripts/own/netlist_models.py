#!/usr/bin/env python3
"""Cell models for a netlist simulation: clock gates and latches from own_cells.sv, physical cells as empty modules."""

import argparse
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)

GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  own_clock_gate gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
"""

LATCH = """module {name} (Q, D, CLK);
  output Q;
  input D;
  input CLK;
  own_latch_{sense} latch (.Q(Q), .D(D), .CLK(CLK));
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="*", default=[], help="files that define modules: cells, macros")
    parser.add_argument("--masters", nargs="*", default=[], help="masters to model, beside those the netlists use")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="*")
    args = parser.parse_args()

    defined = set()
    for path in args.models + args.netlists:
        with open(path) as stream:
            defined.update(MODULE.findall(stream.read()))

    used = set(args.masters)
    for path in args.netlists:
        with open(path) as stream:
            used.update(master for master, _ in INSTANCE.findall(stream.read()) if master not in KEYWORDS)

    own = sorted(master for master in defined if re.match(r"^(ICG|DLL|DHL)", master))
    if own:
        print(f"netlist_models: FAIL: {', '.join(own)} must take the own models, not those of the files given")
        return 1

    text = []
    missing = []
    for master in sorted(used - defined):
        if master.startswith("ICG"):
            text.append(GATE.format(name=master))
        elif master.startswith("DLL"):
            text.append(LATCH.format(name=master, sense="low"))
        elif master.startswith("DHL"):
            text.append(LATCH.format(name=master, sense="high"))
        elif PHYSICAL.match(master):
            text.append(f"module {master} ();\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        print(f"netlist_models: FAIL: no model for {', '.join(missing)}")
        return 1

    with open(args.out, "w") as stream:
        stream.write("/* verilator lint_off DECLFILENAME */\n" + "\n".join(text))
    print(f"netlist_models: {len(used)} masters, {len(text)} from own models or empty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
