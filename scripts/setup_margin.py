#!/usr/bin/env python3
"""Worst setup slack of a sign-off run over flops, macros and ports, leaving out the lockup latches, which borrow."""

import argparse
import glob
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a level's sign-off folder, such as build/signoff/conduit_pdu")
    parser.add_argument("--latches", default=r"^scan_lockup_", help="endpoints taken as borrowing latches")
    args = parser.parse_args()

    reports = sorted(glob.glob(os.path.join(args.run, "timing", "*", "*", "setup.rpt")))
    if not reports:
        sys.exit(f"setup_margin: no setup.rpt under {args.run}/timing")
    worst = None
    for report in reports:
        mode, corner = report.split(os.sep)[-3:-1]
        text = open(report).read()
        paths = re.findall(r"^Endpoint: (\S+).*?^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", text, re.S | re.M)
        if not paths:
            sys.exit(f"setup_margin: no path read from {report}")
        for endpoint, slack in paths:
            if re.search(args.latches, endpoint):
                continue
            value = float(slack) * 1000
            if worst is None or value < worst[0]:
                worst = (value, endpoint, mode, corner)
    if worst is None:
        sys.exit("setup_margin: every path ends at a latch")
    print(f"setup_margin: {worst[0]:+.1f} ps at {worst[1]} ({worst[2]}, {worst[3]}), over {len(reports)} reports")


if __name__ == "__main__":
    main()
