#!/usr/bin/env python3
"""Horizontal routing demand against capacity in the top's middle channel, from a global route's guides.

usage: channel_demand.py DEF GUIDES RESERVE

The demand at a cut is the number of nets whose guide on a layer crosses that vertical line inside the
channel. The capacity is that layer's tracks in the channel, less those under the layer's supply straps,
times one less the reserve. The nets at the worst cut are named by the slice pins or top modules they join.
"""
import collections
import re
import sys

LAYERS = ("M2", "M4", "M6")
SLICE_HEIGHT = 97.74


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    tracks = collections.defaultdict(list)
    for axis, start, count, step, layer in re.findall(r"\nTRACKS (X|Y) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text):
        if axis == "Y":
            tracks[layer].append((int(start) / dbu, int(count), int(step) / dbu))
    slices = []
    for x, y in re.findall(r"\n    - u_slice\d pdu_slice \+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", text):
        slices.append((int(x) / dbu, int(y) / dbu))
    straps = collections.defaultdict(list)
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for layer, width, x1, y1, x2, y2 in re.findall(
            r"(M[246]) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN) \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", special):
        if y2 == "*" or y2 == y1:
            straps[layer].append((int(y1) / dbu - int(width) / dbu / 2, int(y1) / dbu + int(width) / dbu / 2))
    pins = {}
    nets = text[text.index("\nNETS "):text.index("END NETS")]
    for match in re.finditer(r"\n    - (\S+)((?: \( [^)]* \))+)", nets):
        pins[match.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in
                                                   re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
    return dbu, tracks, slices, straps, pins


def bus(pins):
    names = set()
    for inst, pin in pins:
        if re.match(r"u_slice\d$", inst):
            names.add("slice " + re.sub(r"\[\d+\]", "", pin))
        elif inst == "PIN":
            names.add("port " + re.sub(r"\[\d+\]", "", pin))
    if names:
        return ", ".join(sorted(names))
    modules = {re.match(r"(u_[a-z_]+)", inst).group(1) for inst, pin in pins if re.match(r"u_[a-z_]+", inst)}
    return ", ".join(sorted(modules)) if modules else "top logic"


def main():
    def_path, guide_path, reserve = sys.argv[1], sys.argv[2], float(sys.argv[3])
    dbu, tracks, slices, straps, pins = read_def(def_path)
    low_row = min(y for x, y in slices)
    bottom = low_row + SLICE_HEIGHT
    top = max(y for x, y in slices)
    capacity = {}
    for layer in LAYERS:
        free = 0
        for start, count, step in tracks[layer]:
            for index in range(count):
                y = start + index * step
                if bottom < y < top and not any(a - 0.02 < y < b + 0.02 for a, b in straps[layer]):
                    free += 1
        capacity[layer] = int(free * (1 - reserve))
    xs = sorted(x for x, y in slices if y == low_row)
    cuts = list(range(int(xs[0]), int(xs[-1] + 49), 10))
    crossing = {cut: collections.defaultdict(set) for cut in cuts}
    name = None
    with open(guide_path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 1 and fields[0] not in "()":
                name = fields[0].replace("\\", "")
            elif len(fields) == 5 and fields[4] in LAYERS:
                x1, y1, x2, y2 = (int(value) / dbu for value in fields[:4])
                if bottom <= (y1 + y2) / 2 <= top:
                    for cut in cuts:
                        if x1 < cut < x2:
                            crossing[cut][fields[4]].add(name)
    print("middle channel, y %.2f to %.2f um, reserve %d%%" % (bottom, top, round(reserve * 100)))
    print()
    print("%-8s %s" % ("x (um)", "  ".join("%-11s" % layer for layer in LAYERS) + "  all"))
    worst = max(cuts, key=lambda cut: sum(len(v) for v in crossing[cut].values()))
    for cut in cuts:
        row = ["%4d/%-6d" % (len(crossing[cut][layer]), capacity[layer]) for layer in LAYERS]
        total = sum(len(crossing[cut][layer]) for layer in LAYERS)
        print("%-8d %s  %d/%d" % (cut, "  ".join(row), total, sum(capacity.values())))
    print()
    print("nets at x = %d um by what they join" % worst)
    every = set().union(*crossing[worst].values())
    for label, count in collections.Counter(bus(pins.get(net, [])) for net in every).most_common(15):
        print("  %4d  %s" % (count, label))


if __name__ == "__main__":
    main()
