#!/usr/bin/env python3
"""Spare-cell clusters of one level's final DEF: cells and centre of each cluster, count by master, share of the
level's cells and the largest distance from a logic cell to the nearest spare. A spare whose output drives a net
is in use and counts as logic; a logic cell whose outputs drive nothing, freed by a metal change, counts as a spare
left."""

import argparse
import bisect
import collections
import re
import sys

SPARE = re.compile(r"^spare_c(\d+)_(?:(tie)|([A-Za-z0-9]+)_(\d+))$")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(F?[NSEW])\b")

SHARE_DEFINITION = ("spare share = spare instances left (tie cells and freed cells included) / placed standard-cell "
                    "instances, "
                    "fill (FILLER*), decap (DECAP*) and tap (TAPCELL*) cells left out")
LOGIC_DEFINITION = ("logic cell = placed standard cell that is not a spare, fill, decap or tap cell; "
                    "distance = Manhattan, cell centre to cell centre")


class InputError(Exception):
    pass


def read_lefs(paths):
    """Class and size in microns of every macro of the LEF files."""
    masters = {}
    for path in paths:
        name = None
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": None, "size": None, "outputs": set()}
                    pin = None
                elif name and words[:1] == ["PIN"] and len(words) >= 2:
                    pin = words[1]
                elif name and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                    masters[name]["outputs"].add(pin)
                elif name and words[:1] == ["CLASS"]:
                    masters[name]["class"] = words[1]
                elif name and words[:1] == ["SIZE"]:
                    if len(words) < 4 or words[2] != "BY":
                        raise InputError(f"{path}:{number}: unparsed SIZE of {name}")
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def read_components(path):
    """Design name, and name, master and lower-left corner in DEF units of every component, with the DEF's units."""
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not units or not design or not section:
        raise InputError(f"{path} has no UNITS, DESIGN or COMPONENTS section")

    components = []
    for entry in section.group(2).split(";"):
        if not entry.strip():
            continue
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not head:
            raise InputError(f"{path}: unparsed component: {entry.strip()[:80]}")
        placed = PLACEMENT.search(entry)
        if not placed:
            raise InputError(f"{path}: component {head.group(1)} is not placed")
        components.append((head.group(1).replace("\\", ""), head.group(2), int(placed.group(1)),
                           int(placed.group(2)), placed.group(3)))
    if len(components) != int(section.group(1)):
        raise InputError(f"{path}: COMPONENTS {section.group(1)} but {len(components)} read")

    nets = re.search(r"^\s*NETS\s+(\d+)\s*;(.*?)^\s*END\s+NETS", text, re.M | re.S)
    if not nets:
        raise InputError(f"{path} has no NETS section")
    connected = set()
    for entry in nets.group(2).split(";"):
        head = entry.split("+", 1)[0]
        for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if component != "PIN":
                connected.add((component.replace("\\", ""), pin))
    return design.group(1), int(units.group(1)), components, connected


def centre(component, masters, units):
    name, master, x, y, orient = component
    if master not in masters or not masters[master]["size"]:
        raise InputError(f"no LEF size for {master} of {name}")
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def nearest(spares, xs, x, y):
    """Nearest spare to (x, y) by Manhattan distance; spares are sorted by x."""
    best, found = float("inf"), None
    start = bisect.bisect_left(xs, x)
    for indices in (range(start, len(spares)), range(start - 1, -1, -1)):
        for index in indices:
            if abs(xs[index] - x) >= best:
                break
            distance = abs(xs[index] - x) + abs(spares[index][1] - y)
            if distance < best:
                best, found = distance, spares[index]
    return best, found


def figures(args, lines, problems):
    masters = read_lefs(args.lef)
    design, units, components, connected = read_components(args.def_file)
    lines.append(f"level {design}: {args.def_file}")

    def drives(name, master):
        return any((name, pin) in connected for pin in masters[master]["outputs"])

    clusters = collections.defaultdict(list)
    logic = []
    used = []
    freed = []
    counted = 0
    for component in components:
        name, master = component[:2]
        if master not in masters:
            raise InputError(f"no LEF macro {master} for component {name}")
        if masters[master]["class"] not in ("CORE", "ENDCAP"):
            continue
        if PHYSICAL.match(master):
            continue
        counted += 1
        x, y = centre(component, masters, units)
        if name.startswith("spare_"):
            match = SPARE.match(name)
            if not match:
                problems.append(f"{name} does not follow spare_c<NN>_<kind>_<n> or spare_c<NN>_tie")
                continue
            if not match.group(2) and drives(name, master):
                used.append((x, y, name, master))
                logic.append((x, y, name, master))
                continue
            clusters[match.group(1)].append((x, y, name, master, bool(match.group(2))))
        elif masters[master]["outputs"] and not drives(name, master):
            freed.append((x, y, name, master))
        else:
            logic.append((x, y, name, master))

    lines.append("")
    lines.append(f"spares in use {len(used)}: " + (" ".join(f"{cell[2]} ({cell[3]})" for cell in used) or "none"))
    lines.append(f"freed cells, counted as spares left {len(freed)}: "
                 + (" ".join(f"{cell[2]} ({cell[3]})" for cell in freed) or "none"))
    spares = sorted([cell for cells in clusters.values() for cell in cells]
                    + [(x, y, name, master, False) for x, y, name, master in freed])
    lines.append("")
    lines.append(f"{'cluster':8} {'cells':>5} {'centre x':>9} {'centre y':>9}  cells")
    for number in sorted(clusters, key=int):
        cells = clusters[number]
        x = sum(cell[0] for cell in cells) / len(cells)
        y = sum(cell[1] for cell in cells) / len(cells)
        listing = " ".join(cell[2] for cell in cells)
        lines.append(f"c{number:7} {len(cells):5} {x:9.3f} {y:9.3f}  {listing}")
        if not any(cell[4] for cell in cells):
            problems.append(f"cluster c{number} has no tie cell spare_c{number}_tie")

    lines.append("")
    lines.append(f"{'master':28} {'spares':>6}")
    for master, count in sorted(collections.Counter(cell[3] for cell in spares).items()):
        lines.append(f"{master:28} {count:6}")

    lines.append("")
    lines.append(SHARE_DEFINITION)
    lines.append(LOGIC_DEFINITION)
    share = 100.0 * len(spares) / counted if counted else 0.0
    lines.append(f"clusters {len(clusters)}, spares {len(spares)}, counted cells {counted}, "
                 f"share {share:.2f}% (limits {args.min_share:g}% to {args.max_share:g}%)")
    if not spares:
        problems.append("no spare cells")
        return
    if not args.min_share <= share <= args.max_share:
        problems.append(f"spare share {share:.2f}% is outside {args.min_share:g}% to {args.max_share:g}%")
    if not logic:
        problems.append("no logic cells")
        return

    xs = [cell[0] for cell in spares]
    worst = max((nearest(spares, xs, cell[0], cell[1]) + (cell,) for cell in logic), key=lambda item: item[0])
    distance, spare, cell = worst
    match = SPARE.match(spare[2])
    where = f"of cluster c{match.group(1)}" if match else "(freed)"
    lines.append(f"largest distance {distance:.3f} um from {cell[2]} ({cell[3]}) to {spare[2]} "
                 f"{where} (limit {args.max_distance:g} um), over {len(logic)} logic cells")
    if distance > args.max_distance:
        problems.append(f"{cell[2]} is {distance:.3f} um from the nearest spare, over {args.max_distance:g} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max-distance", type=float, required=True, help="um")
    parser.add_argument("--min-share", type=float, required=True, help="percent")
    parser.add_argument("--max-share", type=float, required=True, help="percent")
    parser.add_argument("--out")
    args = parser.parse_args()

    lines, problems = [], []
    try:
        figures(args, lines, problems)
    except (OSError, InputError, ValueError) as error:
        problems.append(f"cannot read the layout: {error}")
    verdict = "FAIL" if problems else "PASS"
    lines += [f"spare_figures: {problem}" for problem in problems] + [f"spare_figures: {verdict}"]
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as stream:
            stream.write(text)
    sys.stdout.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
