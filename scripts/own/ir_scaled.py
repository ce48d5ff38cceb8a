#!/usr/bin/env python3
"""Static IR drop of both levels at 1.25 times the power of the workload's steady part, added per rail, from the
sign-off reports of the steady runs."""

import argparse
import json
import re
import sys


def load(path, level, problems):
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        problems.append(f"{level}: no report {path} ({error})")
        return None
    if not isinstance(report, dict):
        problems.append(f"{level}: {path} is not a sign-off report")
        return None
    return report


def drops(report, level, problems):
    """{net: (percent, text)} of the sign-off's ir check, and its notes."""
    try:
        check = report["checks"]["ir"]
    except (TypeError, KeyError):
        problems.append(f"{level}: the report has no ir check")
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


def steady_power(report, level, problems):
    """power_mw and the activity window of the sign-off's power check."""
    try:
        power = float(report["figures"]["power_mw"])
        notes = report["checks"]["power"].get("notes", [])
    except (TypeError, KeyError, ValueError):
        problems.append(f"{level}: the report has no power_mw from a power check")
        return None, None
    window = next((re.search(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns", note) for note in notes
                   if "activity is counted from" in note), None)
    if not window:
        problems.append(f"{level}: the power check names no activity window, so it measured the whole workload")
        return power, None
    return power, (float(window.group(1)), float(window.group(2)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="report.json of the top's steady run")
    parser.add_argument("--slice", required=True, help="report.json of the slice's steady run")
    parser.add_argument("--slices", type=int, required=True)
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []
    top_report = load(args.top, "conduit_pdu", problems)
    slice_report = load(args.slice, "pdu_slice", problems)
    top, top_notes = drops(top_report, "conduit_pdu", problems)
    one_slice, _ = drops(slice_report, "pdu_slice", problems)
    top_power, top_window = steady_power(top_report, "conduit_pdu", problems)
    slice_power, slice_window = steady_power(slice_report, "pdu_slice", problems)

    if top_window and slice_window and max(abs(a - b) for a, b in zip(top_window, slice_window)) > 0.01:
        problems.append(f"the levels' windows differ: top {top_window[0]:g} to {top_window[1]:g} ns, "
                        f"slice {slice_window[0]:g} to {slice_window[1]:g} ns")

    # the top has no SRAM of its own, so its macro power is the slices' alone
    if top_report and slice_power:
        blocks = top_report.get("figures", {}).get("macro_power_mw")
        expected = args.slices * slice_power
        if not isinstance(blocks, (int, float)):
            problems.append("conduit_pdu: the report has no macro_power_mw")
        elif abs(blocks - expected) > 0.01 * expected:
            problems.append(f"conduit_pdu: macro power {blocks:.3f} mW is not {args.slices} times the slice's steady "
                            f"{slice_power:.3f} mW")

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
            problems.append(f"{net}: {scaled:.3f}% at {args.scale:g} times the steady power, over {args.limit_pct:g}%")
    if top_power is not None and slice_power is not None:
        window = f"{slice_window[0]:g} to {slice_window[1]:g} ns" if slice_window else "no window"
        lines.append(f"steady power ({window} of the workload): top with {args.slices} slices {top_power:.2f} mW, "
                     f"slice {slice_power:.2f} mW")
    lines.append(f"drops at the steady power from the sign-off's ir check, scaled by {args.scale:g} since static drop "
                 "follows current")
    verdict = "FAIL" if problems else "PASS"
    lines += [f"ir_scaled: {problem}" for problem in problems] + [f"ir_scaled: {verdict}"]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
