#!/usr/bin/env python3
"""Breakdown of a level's workload power, from the sign-off's own power run.

Reads the sign-off output folder of one level (report.json, power/instances.tsv, layout/final.v and
activity/activity.tcl) and writes a table whose rows add up to the sign-off's power_mw:

  clock tree buffers     cells that drive a clock net (between the clock port and the clock pins)
  clock gates            ICG cells
  registers              scan flops and lockup latches (their clock pins included; see below)
  macro clock and pins   the SRAMs' Liberty power at their pins (the clock pin takes nearly all of it)
  macro fixed            the limits' fixed power of each SRAM, added by the sign-off
  hardened blocks        at the top: each slice's own sign-off power
  hold buffers           cells that hold repair added (named hold*)
  repeaters              cells that design repair and timing repair added (rebuffer*, input*, output*, load_slew*,
                         split*, wire*, max_*, fanout*, slew_*), and the scan-enable tree
  spare cells            spare_* (tied, leakage only)
  tie, tap and fill      TIE*, TAP*, FILLER*, DECAP*
  other logic            every other cell: the synthesized logic

Hold buffers and repeaters are also counted by what they feed: the first pins past any chain of buffers and
inverters, grouped into fill (u_fill_stage), spill (u_spill_buffer), scan input (SI pins), output port, slice pin
and other. A hold buffer that feeds a scan input was needed by shift hold; any other, by functional or capture
hold, which time the same data paths.

The registers' clock-pin share is estimated from the registers whose output never toggles in the workload: their
power, per register and per clock edge, is taken as the clock-pin energy of every register on the same cell.

Usage: power_breakdown.py SIGNOFF_DIR [--slice-dir DIR] [--json OUT]
Exits 1 when a file or section is missing, a line is not understood, or the rows do not add up to power_mw.
"""
import argparse
import collections
import json
import re
import sys


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(v) for v in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: not a number")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = pattern.match(line)
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^module\s+(\S+)", text, re.M)
    if not module:
        fail(f"{path}: no module")
    outputs = set()
    for match in re.finditer(r"^\s*output\s+(\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in match.group(2).split(","):
            outputs.add(name.strip())
    cells = {}
    drives = {}
    loads = collections.defaultdict(list)
    body = text[module.end():]
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", body, re.M | re.S):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign", "module", "endmodule"):
            continue
        name = name.replace("\\", "")
        cells[name] = cell
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if not net:
                continue
            net = net.replace("\\", "")
            if pin in OUTPUT_PINS or (cell.startswith("fakeram") and pin.startswith("rd_out")):
                drives[name] = drives.get(name, []) + [net]
            else:
                loads[net].append((name, pin))
    return cells, drives, loads, outputs


def port_of(net, outputs):
    base = net.split("[")[0]
    return base in outputs


REPEATER = re.compile(r"^(rebuffer|input|output|load_slew|split|wire|max_|fanout|slew_|scan_en_buffer|remap)")


def classify(name, cell, clock_cells):
    leaf = name
    if cell.startswith("fakeram"):
        return "macro clock and pins"
    if cell.startswith("pdu_slice"):
        return "hardened blocks"
    if cell.startswith("ICG"):
        return "clock gates"
    if name in clock_cells:
        return "clock tree buffers"
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", cell):
        return "registers"
    if leaf.startswith("hold"):
        return "hold buffers"
    if leaf.startswith("spare_"):
        return "spare cells"
    if re.match(r"(TIE|TAP|FILLER|DECAP)", cell):
        return "tie, tap and fill"
    if REPEATER.match(leaf):
        return "repeaters"
    return "other logic"


def clock_network(cells, drives, loads):
    """Cells whose output reaches a clock pin through buffers, inverters and clock gates only."""
    clock_pins = {"CLK", "clk"}
    driver_of = {}
    for name, nets in drives.items():
        for net in nets:
            driver_of[net] = name
    inputs_of = collections.defaultdict(list)
    for net, sinks in loads.items():
        for name, pin in sinks:
            inputs_of[name].append((pin, net))
    found = set()
    stack = []
    for name, cell in cells.items():
        for pin, net in inputs_of[name]:
            if pin in clock_pins and (re.match(r"(SDF|DFF|DHL|DLL|ICG)", cell) or cell.startswith("fakeram")):
                stack.append(net)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = driver_of.get(net)
        if driver is None:
            continue
        cell = cells[driver]
        if re.match(r"(BUF|INV|CKINV|HB)", cell):
            found.add(driver)
            for pin, source in inputs_of[driver]:
                if pin == "A":
                    stack.append(source)
        elif cell.startswith("ICG"):
            for pin, source in inputs_of[driver]:
                if pin == "CLK":
                    stack.append(source)
    return found


def feeds(name, cells, drives, loads, outputs):
    """The kinds of pin that a cell's output reaches through buffers and inverters."""
    kinds = set()
    stack = list(drives.get(name, []))
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if port_of(net, outputs):
            kinds.add("output port")
        for sink, pin in loads.get(net, []):
            cell = cells[sink]
            if re.match(r"(BUF|INV|HB)", cell) and sink in drives:
                stack.extend(drives[sink])
            elif pin == "SI":
                kinds.add("scan input")
            elif cell.startswith("pdu_slice"):
                kinds.add("slice pin")
            elif sink.startswith("u_fill_stage."):
                kinds.add("fill")
            elif sink.startswith("u_spill_buffer."):
                kinds.add("spill")
            else:
                kinds.add("other")
    if not kinds:
        kinds.add("other")
    order = ["fill", "spill", "scan input", "output port", "slice pin", "other"]
    return next(kind for kind in order if kind in kinds)


def threshold(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)] if match else "macro"


def breakdown(folder, slice_power=None):
    try:
        report = json.load(open(f"{folder}/report.json"))
    except (OSError, ValueError) as error:
        fail(f"{folder}/report.json: {error}")
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "leakage_power_mw"):
        if key not in figures:
            fail(f"{folder}/report.json: no {key}")
    rows = read_instances(f"{folder}/power/instances.tsv")
    activity = read_activity(f"{folder}/activity/activity.tcl")
    cells, drives, loads, outputs = read_netlist(f"{folder}/layout/final.v")
    clock_cells = clock_network(cells, drives, loads)

    table = collections.OrderedDict()
    for row in ["clock tree buffers", "clock gates", "registers", "macro clock and pins", "macro fixed",
                "hardened blocks", "hold buffers", "repeaters", "other logic", "spare cells", "tie, tap and fill"]:
        table[row] = {"cells": 0, "internal_mw": 0.0, "switching_mw": 0.0, "leakage_mw": 0.0, "total_mw": 0.0}
    leakage = collections.defaultdict(float)
    counts = {"hold buffers": collections.Counter(), "repeaters": collections.Counter()}
    power_of = {"hold buffers": collections.defaultdict(float), "repeaters": collections.defaultdict(float)}
    idle = collections.defaultdict(lambda: [0, 0.0])
    register_cells = collections.Counter()
    clock_rate = activity.get("clk", (0.0, 0.0))[0]
    if clock_rate <= 0:
        fail("no activity on the clock port clk")
    blocks = 0
    for name, cell, internal, switching, leak, total in rows:
        kind = classify(name, cell, clock_cells)
        if kind == "hardened blocks":
            blocks += 1
        entry = table[kind]
        entry["cells"] += 1
        entry["internal_mw"] += internal * 1e3
        entry["switching_mw"] += switching * 1e3
        entry["leakage_mw"] += leak * 1e3
        entry["total_mw"] += total * 1e3
        leakage[threshold(cell)] += leak * 1e3
        if kind in counts:
            where = feeds(name, cells, drives, loads, outputs)
            counts[kind][where] += 1
            power_of[kind][where] += total * 1e3
        if kind == "registers":
            register_cells[cell] += 1
            q = activity.get(name + ".QN", activity.get(name + ".Q"))
            clock = activity.get(name + ".CLK", (0.0, 0.0))[0]
            if q is not None and q[0] == 0 and clock > 0:
                idle[cell][0] += 1
                idle[cell][1] += (internal * 1e3) / clock
    macro_fixed = figures["macro_power_mw"] - table["macro clock and pins"]["total_mw"]
    if blocks:
        if slice_power is None:
            fail("the top holds hardened blocks: give --slice-dir")
        table["hardened blocks"]["total_mw"] = blocks * slice_power
        table["hardened blocks"]["internal_mw"] = float("nan")
        macro_fixed -= blocks * slice_power
    table["macro fixed"]["total_mw"] = macro_fixed
    table["macro fixed"]["cells"] = table["macro clock and pins"]["cells"]
    total = sum(entry["total_mw"] for entry in table.values())
    if abs(total - figures["power_mw"]) > 0.005:
        fail(f"rows add up to {total:.3f} mW, the sign-off's power_mw is {figures['power_mw']:.3f}")
    # per-edge energy of an idle register, at the clock rate of each register
    estimate = 0.0
    for name, cell, internal, switching, leak, total_w in rows:
        if cell in idle and idle[cell][0]:
            clock = activity.get(name + ".CLK", (0.0, 0.0))[0]
            estimate += idle[cell][1] / idle[cell][0] * clock
    return {
        "folder": folder,
        "power_mw": figures["power_mw"],
        "rows": table,
        "leakage_by_threshold_mw": dict(leakage),
        "hold_buffers_by_feed": dict(counts["hold buffers"]),
        "hold_buffer_mw_by_feed": dict(power_of["hold buffers"]),
        "repeaters_by_feed": dict(counts["repeaters"]),
        "repeater_mw_by_feed": dict(power_of["repeaters"]),
        "register_clock_pin_estimate_mw": estimate,
        "registers_idle": sum(v[0] for v in idle.values()),
    }


def show(result):
    print(f"# {result['folder']}: power_mw {result['power_mw']:.3f}")
    print(f"{'row':24s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s}")
    for row, entry in result["rows"].items():
        internal = entry["internal_mw"]
        text = "" if internal != internal else f"{internal:9.3f}"
        print(f"{row:24s} {entry['cells']:7d} {text:>9s} {entry['switching_mw']:9.3f} {entry['leakage_mw']:8.3f} "
              f"{entry['total_mw']:9.3f}")
    print(f"{'sum':24s} {'':7s} {'':9s} {'':9s} {'':8s} {sum(e['total_mw'] for e in result['rows'].values()):9.3f}")
    print(f"registers' clock pins, estimated from {result['registers_idle']} idle registers: "
          f"{result['register_clock_pin_estimate_mw']:.3f} mW of the registers' row")
    print("leakage by threshold (mW): " + ", ".join(f"{k} {v:.3f}" for k, v in
                                                    sorted(result["leakage_by_threshold_mw"].items())))
    for kind in ("hold_buffers", "repeaters"):
        counts = result[f"{kind}_by_feed"]
        power = result["hold_buffer_mw_by_feed" if kind == "hold_buffers" else "repeater_mw_by_feed"]
        print(f"{kind.replace('_', ' ')} by what they feed: " +
              ", ".join(f"{k} {counts[k]} ({power[k]:.3f} mW)" for k in sorted(counts, key=lambda k: -counts[k])))
    shift = result["hold_buffers_by_feed"].get("scan input", 0)
    rest = sum(result["hold_buffers_by_feed"].values()) - shift
    print(f"hold buffers by mode: shift hold {shift}, functional or capture hold {rest}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folder")
    parser.add_argument("--slice-dir")
    parser.add_argument("--json")
    args = parser.parse_args()
    slice_power = None
    if args.slice_dir:
        try:
            slice_power = json.load(open(f"{args.slice_dir}/report.json"))["figures"]["power_mw"]
        except (OSError, ValueError, KeyError) as error:
            fail(f"{args.slice_dir}/report.json: {error}")
    result = breakdown(args.folder, slice_power)
    show(result)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1, default=str)


if __name__ == "__main__":
    main()
