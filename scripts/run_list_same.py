#!/usr/bin/env python3
"""The bench's run list (tb/runs.txt, which make sim runs) must equal the run list of each design description, which
the sign-off's bench, coverage, mutants and faults checks run. Prints one line per description and exits 1 on any
difference, or on a file or key that can't be read."""
import json
import sys


def main(argv):
    if len(argv) < 3:
        print("usage: run_list_same.py RUNS_FILE DESIGN.json [DESIGN.json ...]")
        return 1
    try:
        with open(argv[1]) as handle:
            runs = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        print(f"run_list_same: FAIL, {argv[1]} can't be read: {error}")
        return 1
    if not runs:
        print(f"run_list_same: FAIL, {argv[1]} lists no run")
        return 1
    failed = 0
    for path in argv[2:]:
        try:
            with open(path) as handle:
                listed = json.load(handle)["bench"]["plusargs"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            print(f"run_list_same: FAIL, {path}: no bench.plusargs ({error!r})")
            failed += 1
            continue
        listed = [str(item).strip() for item in listed]
        if listed == runs:
            print(f"run_list_same: PASS, {path} lists the {len(runs)} runs of {argv[1]}")
            continue
        failed += 1
        print(f"run_list_same: FAIL, {path} differs from {argv[1]}")
        for item in runs:
            if item not in listed:
                print(f"  only in {argv[1]}: {item}")
        for item in listed:
            if item not in runs:
                print(f"  only in {path}: {item}")
        if sorted(listed) == sorted(runs):
            print("  the same runs in another order")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
