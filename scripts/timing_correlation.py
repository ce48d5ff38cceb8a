#!/usr/bin/env python3
"""Correlation of the flow's timer with the sign-off on the same routed layout.

endpoints: the worst setup endpoints at SS and hold endpoints at FF of one mode, from the sign-off's facts.
compare:   the flow's figures for them (its own parasitics) and the flow's figures on the sign-off's parasitics,
           against the sign-off's slack, endpoint by endpoint, split into clock arrival, cell and wire delay.
"""

import argparse
import csv
import pathlib
import sys

SETUP_TYPES = {"setup", "output setup", "latch setup"}
HOLD_TYPES = {"hold", "output hold"}
PARTS = ["launch", "capture", "cell", "wire", "external", "crpr", "uncertainty", "check", "borrow"]


def fail(message):
    print(f"timing_correlation: FAIL: {message}")
    sys.exit(1)


def signoff_slacks(path, kind, types):
    """Endpoint -> (slack in ps, startpoint) from the 'slack' facts of one sign-off timing run."""
    if not path.is_file():
        fail(f"{path} is missing")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            fail(f"{path}:{number}: slack fact not understood: {line}")
        if fields[1] != kind or fields[2] not in types:
            continue
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            fail(f"{path}:{number}: slack not a number: {line}")
        slacks[fields[5]] = (slack, fields[6])
    if not slacks:
        fail(f"{path} holds no {kind} slack of {sorted(types)}")
    return slacks


def endpoints(args):
    timing = pathlib.Path(args.signoff) / "timing" / args.mode
    rows = []
    for kind, corner, types in (("max", "SS", SETUP_TYPES), ("min", "FF", HOLD_TYPES)):
        slacks = signoff_slacks(timing / corner / "sta.tsv", kind, types)
        worst = sorted(slacks.items(), key=lambda item: (item[1][0], item[0]))[: args.count]
        rows += [(kind, end, start, f"{slack:.4f}") for end, (slack, start) in worst]
    with open(args.out, "w") as out:
        for row in rows:
            out.write("\t".join(row) + "\n")


def read_session(path):
    if not path.is_file():
        fail(f"{path} is missing")
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        rows = {}
        for row in reader:
            if not row.get("kind") or not row.get("endpoint") or not row.get("slack"):
                fail(f"{path}: row not understood: {row}")
            rows[(row["kind"], row["endpoint"])] = row
    if not rows:
        fail(f"{path} holds no endpoint")
    return rows


def number(row, field, where):
    try:
        return float(row[field])
    except (TypeError, ValueError, KeyError):
        fail(f"{where}: {field} of {row.get('endpoint')} is not a number: {row.get(field)}")


def compare(args):
    band = args.band
    table = []
    summary = []
    passed = True
    for mode in args.modes:
        selected = pathlib.Path(args.work) / f"{mode}.endpoints"
        flow = read_session(pathlib.Path(args.work) / f"{mode}.flow.tsv")
        reference = read_session(pathlib.Path(args.work) / f"{mode}.reference.tsv")
        if not selected.is_file():
            fail(f"{selected} is missing")
        for kind in ("max", "min"):
            deltas = []
            for line in selected.read_text().splitlines():
                fields = line.split("\t")
                if fields[0] != kind:
                    continue
                endpoint, startpoint, signoff = fields[1], fields[2], float(fields[3])
                key = (kind, endpoint)
                for side, rows in (("flow", flow), ("reference", reference)):
                    if key not in rows:
                        fail(f"{mode}: {endpoint} ({kind}) is missing from the {side} session")
                    if rows[key]["slack"] == "none":
                        fail(f"{mode}: the {side} session finds no {kind} path to {endpoint}")
                ours = number(flow[key], "slack", f"{mode} flow")
                theirs = number(reference[key], "slack", f"{mode} reference")
                row = {"mode": mode, "kind": kind, "endpoint": endpoint, "startpoint": startpoint,
                       "signoff": signoff, "flow": ours, "difference": ours - signoff,
                       "residual": theirs - signoff}
                for part in PARTS:
                    if flow[key].get(part) in (None, "") or reference[key].get(part) in (None, ""):
                        row[part] = ""
                    else:
                        row[part] = number(flow[key], part, f"{mode} flow") - number(reference[key], part,
                                                                                     f"{mode} reference")
                deltas.append(row)
                table.append(row)
            if not deltas:
                fail(f"{mode}: no {kind} endpoint selected")
            within = sum(1 for row in deltas if abs(row["difference"]) <= band)
            share = within / len(deltas)
            largest = max(deltas, key=lambda row: abs(row["difference"]))
            parts = {part: largest[part] for part in ("launch", "capture", "cell", "wire") if largest[part] != ""}
            cause = max(parts, key=lambda part: abs(parts[part])) if parts else "none"
            residual = max(abs(row["residual"]) for row in deltas)
            verdict = share >= args.share
            passed = passed and verdict
            summary.append(f"{args.level} {mode} {'setup SS' if kind == 'max' else 'hold FF'}: {len(deltas)} endpoints, "
                           f"{within} within {band:g} ps ({100 * share:.1f}%), largest {largest['difference']:+.2f} ps "
                           f"at {largest['endpoint']} (flow {largest['flow']:+.2f}, sign-off {largest['signoff']:+.2f}; "
                           f"launch {parts.get('launch', 0):+.2f}, capture {parts.get('capture', 0):+.2f}, "
                           f"cell {parts.get('cell', 0):+.2f}, wire {parts.get('wire', 0):+.2f}; most in {cause}), "
                           f"largest residual on the sign-off's parasitics {residual:.2f} ps: "
                           f"{'PASS' if verdict else 'FAIL'}")
    with open(args.table, "w", newline="") as out:
        writer = csv.DictWriter(out, fieldnames=["mode", "kind", "endpoint", "startpoint", "signoff", "flow",
                                                 "difference", "residual"] + PARTS, delimiter="\t")
        writer.writeheader()
        for row in table:
            writer.writerow({key: (f"{value:.3f}" if isinstance(value, float) else value) for key, value in row.items()})
    for line in summary:
        print(line)
    print(f"timing_correlation {args.level}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    select = commands.add_parser("endpoints")
    select.add_argument("--signoff", required=True, help="the level's sign-off folder")
    select.add_argument("--mode", required=True)
    select.add_argument("--count", type=int, default=200)
    select.add_argument("--out", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--level", required=True)
    check.add_argument("--work", required=True, help="folder of the endpoint lists and the sessions' tables")
    check.add_argument("--modes", nargs="+", required=True)
    check.add_argument("--band", type=float, default=5.0, help="ps")
    check.add_argument("--share", type=float, default=0.95)
    check.add_argument("--table", required=True)
    args = parser.parse_args()
    if args.command == "endpoints":
        endpoints(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
