#!/usr/bin/env python3
"""Table of utilization, clock skew and insertion delay by level and corner."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("results", nargs="+", help="LEVEL:CORNER:FILE")
    args = parser.parse_args()

    problems = []
    rows = []
    for entry in args.results:
        level, corner, path = entry.split(":", 2)
        try:
            with open(path) as stream:
                found = [line.split()[1:] for line in stream if line.startswith("row ")]
        except OSError as error:
            problems.append(f"{level} {corner}: no figures ({error})")
            continue
        if not found:
            problems.append(f"{level} {corner}: no clock in {path}")
        rows += found

    lines = [f"{'level':12} {'corner':6} {'clock':9} {'util %':>6} {'setup skew':>10} {'hold skew':>9} "
             f"{'insertion min':>13} {'insertion max':>13}"]
    for level, corner, clock, utilization, setup, hold, earliest, latest in rows:
        lines.append(f"{level:12} {corner:6} {clock:9} {utilization:>6} {setup:>10} {hold:>9} {earliest:>13} {latest:>13}")
    lines.append("times in ps; skew with uncertainty and CRPR, insertion delay at register and macro clock pins")
    verdict = "FAIL" if problems else "PASS"
    lines += [f"clock_figures: {problem}" for problem in problems] + [f"clock_figures: {verdict}"]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
