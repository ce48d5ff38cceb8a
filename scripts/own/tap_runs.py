#!/usr/bin/env python3
"""The TAP bench on the final netlist, then once with each check given a wrong expected value, which must fail it."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

CHECK = re.compile(r"^TAP CHECK (\w+): (pass|FAIL), (\d+) errors in (\d+) compares$", re.M)


def simulate(bench, arguments, log, timeout):
    with open(log, "w") as stream:
        try:
            code = subprocess.run([bench, "+test=tap", "+verilator+rand+reset+2", "+verilator+seed+1"] + arguments,
                                  stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    with open(log) as stream:
        text = stream.read()
    checks = {name: (state, int(errors), int(compares)) for name, state, errors, compares in CHECK.findall(text)}
    ended = "\nTAP PASS" in "\n" + text or "\nTAP FAIL" in "\n" + text
    return code, checks, ended


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--checks", nargs="+", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", help="reStructuredText table of the checks")
    parser.add_argument("arguments", nargs="*", help="plusargs of every run: the fault and its record")
    args = parser.parse_args()

    os.makedirs(args.logs, exist_ok=True)
    runs = [("netlist", args.arguments)] + [(name, args.arguments + [f"+break={name}"]) for name in args.checks]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = dict(zip([name for name, _ in runs], pool.map(
            lambda run: simulate(args.bench, run[1], os.path.join(args.logs, run[0] + ".log"), args.timeout), runs)))

    lines = []
    rows = []
    failed = []
    code, checks, ended = outcomes["netlist"]
    if code != 0 or not ended:
        failed.append(f"the bench ended with exit {code}" + ("" if ended else " and no verdict"))
    extra = sorted(set(checks) - set(args.checks))
    if extra:
        failed.append(f"checks not listed: {', '.join(extra)}")
    for name in args.checks:
        state, errors, compares = checks.get(name, ("FAIL", 0, 0))
        reasons = []
        if name not in checks:
            reasons.append("no result")
        elif state != "pass":
            reasons.append(f"{errors} errors in {compares} compares")
        broken_code, broken_checks, broken_ended = outcomes[name]
        broken_state, broken_errors, broken_compares = broken_checks.get(name, ("none", 0, 0))
        if broken_state != "FAIL" or broken_errors == 0:
            reasons.append(f"passes with +break={name}")
        others = sorted(other for other, result in broken_checks.items() if other != name and result[0] != "pass")
        if others:
            reasons.append(f"+break={name} also fails {', '.join(others)}")
        if not broken_ended:
            reasons.append(f"the run with +break={name} ended with exit {broken_code} and no verdict")
        verdict = "pass" if not reasons else "FAIL: " + "; ".join(reasons)
        if reasons:
            failed.append(name)
        broken = f"fails, {broken_errors} of {broken_compares}" if broken_state == "FAIL" else broken_state
        lines.append(f"{name} {verdict}: {compares} compares, {errors} errors; with +break={name}: {broken}")
        rows.append([name, str(compares), str(errors), broken, "pass" if not reasons else "FAIL"])

    if failed:
        lines.append(f"tap_netlist: FAIL: {'; '.join(failed)}")
    else:
        lines.append("tap_netlist: PASS")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if args.table:
        header = ["Check", "Compares", "Errors", "With a wrong expected value", "Verdict"]
        widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
        text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
        with open(args.table, "w") as stream:
            stream.write("\n".join(text + [rule]) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
