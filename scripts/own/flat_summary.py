#!/usr/bin/env python3
"""Table of flat setup and hold slack by mode and corner; fails on a missing result or a negative slack."""

import argparse
import os
import sys

UNANNOTATED_SHARE = 0.02


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--results", required=True, help="folder of MODE_CORNER.txt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = []
    problems = []
    for mode in args.modes:
        for corner in args.corners:
            path = os.path.join(args.results, f"{mode}_{corner}.txt")
            try:
                with open(path) as stream:
                    words = stream.read().split()
                figures = dict(zip(words[4::2], map(float, words[5::2])))
                row = [mode, corner] + [figures[name] for name in
                                        ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "unannotated", "partial",
                                         "instances", "unannotated_unread_input", "unannotated_spare_output",
                                         "unannotated_unloaded", "unannotated_tie", "unannotated_slice_output",
                                         "unannotated_spare_cell", "unannotated_loaded")]
            except (OSError, KeyError, ValueError, IndexError) as error:
                problems.append(f"{mode} {corner}: no result ({error})")
                continue
            rows.append(row)
            # a netlist and parasitics whose names differ leave most drivers unannotated, and slack then looks good
            if row[15] > 0:
                problems.append(f"{mode} {corner}: {row[15]:.0f} drivers with loads have no parasitics")
            # the spare cells' open outputs have no net, so they are left out of the share
            if row[6] - row[14] > UNANNOTATED_SHARE * row[8]:
                problems.append(f"{mode} {corner}: {row[6] - row[14]:.0f} drivers without parasitics besides the "
                                f"spare cells, over {100 * UNANNOTATED_SHARE:g}% of {row[8]:.0f} instances")
            for side, slack in (("setup", row[2]), ("hold", row[4])):
                if slack < 0:
                    problems.append(f"{mode} {corner}: {side} slack {slack:.2f} ps")

    lines = [f"{'mode':8} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12} "
             f"{'unannotated':>11} {'partial':>7} {'input':>5} {'spare':>5} {'unloaded':>8} {'tie':>3} {'slice':>5} "
             f"{'spares':>6} {'loaded':>6}"]
    for (mode, corner, setup_wns, setup_tns, hold_wns, hold_tns, unannotated, partial, _, unread_input, spare_output,
         unloaded, tie, slice_output, spare_cell, loaded) in rows:
        lines.append(f"{mode:8} {corner:6} {setup_wns:10.2f} {setup_tns:12.2f} {hold_wns:10.2f} {hold_tns:12.2f} "
                     f"{unannotated:11.0f} {partial:7.0f} {unread_input:5.0f} {spare_output:5.0f} {unloaded:8.0f} "
                     f"{tie:3.0f} {slice_output:5.0f} {spare_cell:6.0f} {loaded:6.0f}")
    lines.append("slack in ps; unannotated and partial count drivers without full parasitics, and the unannotated ones "
                 "are split into unread input ports, spare outputs of cells with two outputs, other drivers of no "
                 "load, tie cells and slice outputs of no load, open outputs of spare cells, and drivers with loads "
                 "(which fail)")
    verdict = "FAIL" if problems else "PASS"
    lines += [f"flat_timing: {problem}" for problem in problems] + [f"flat_timing: {verdict}"]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
