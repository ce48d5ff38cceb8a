#!/usr/bin/env python3
"""Static IR drop of both levels at 1.25 times the workload power, added per rail, from the sign-off reports."""

import argparse
import json
import re
import sys


def drops(path, level, problems):
    """{net: (percent, text)} of the sign-off's ir check, and its notes."""
    try:
        with open(path) as stream:
            check = json.load(stream)["checks"]["ir"]
    except (OSError, ValueError, KeyError) as error:
        problems.append(f"{level}: no ir check in {path} ({error})")
        return {}, []
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if item.get("status") == "error" or not match:
            problems.append(f"{level}: {name} has no figure ({item.get('text', '')})")
            continue
        found[name[len("drop/"):]] = (float(match.group(1)), item["text"])
    if not found:
        problems.append(f"{level}: the ir check gives no drop (status {check.get('status')})")
    return found, check.get("notes", [])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="report.json of the top")
    parser.add_argument("--slice", required=True, help="report.json of the slice")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []
    top, top_notes = drops(args.top, "conduit_pdu", problems)
    one_slice, _ = drops(args.slice, "pdu_slice", problems)

    # the top's drop counts from its bumps only when the sign-off feeds it at the points of power.sources
    for net in top:
        if not any(re.search(rf"\b{re.escape(net)} at the \d+ points of power.sources", note) for note in top_notes):
            problems.append(f"conduit_pdu: {net} is not fed at bump points ({'; '.join(top_notes) or 'no note'})")

    lines = [f"{'rail':6} {'top %':>7} {'slice %':>7} {'sum %':>7} {'scaled %':>8} {'limit %':>7}"]
    for net in sorted(set(top) | set(one_slice)):
        if net not in top or net not in one_slice:
            problems.append(f"{net} is analysed at one level only")
            continue
        total = top[net][0] + one_slice[net][0]
        scaled = args.scale * total
        lines.append(f"{net:6} {top[net][0]:7.3f} {one_slice[net][0]:7.3f} {total:7.3f} {scaled:8.3f} {args.limit_pct:7.2f}")
        if scaled > args.limit_pct:
            problems.append(f"{net}: {scaled:.3f}% at {args.scale:g} times the workload power, over {args.limit_pct:g}%")
    lines.append(f"drops at the workload power from the sign-off's ir check, scaled by {args.scale:g} since static drop follows current")
    verdict = "FAIL" if problems else "PASS"
    lines += [f"ir_scaled: {problem}" for problem in problems] + [f"ir_scaled: {verdict}"]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
