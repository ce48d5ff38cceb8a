#!/usr/bin/env python3
"""March C- runs of the netlist bench, one fault each, against the expected first-failure records."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

FAULT_FIELDS = ["instance", "kind", "victim", "bit", "value", "aggressor", "aggressor_bit", "trigger", "power_up"]
PLUSARGS = {"instance": "fault_path", "kind": "fault_kind", "victim": "fault_address", "bit": "fault_bit",
            "value": "fault_value", "aggressor": "fault_aggressor", "aggressor_bit": "fault_aggressor_bit",
            "trigger": "fault_trigger", "power_up": "fault_power_up"}
STATUS = re.compile(r"^BIST STATUS busy (\d+) done (\d+) fail (\d+) macro (\d+) address (\d+) element (\d+) "
                    r"background (\d+) at (\d+)", re.M)
FAULT = re.compile(r"^FAULT (\S+) in (\S+):", re.M)
INSTANCE = re.compile(r"^u_slice([0-7])\.u_(bytes|marks)$")


def read_runs(path):
    runs = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            if len(fields) == 11 and fields[10] == "none":
                expected = None
            elif len(fields) == 14:
                expected = tuple(int(field) for field in fields[10:14])
            else:
                raise ValueError(f"{path}:{number}: {len(fields)} fields, expected 11 (none) or 14")
            run = {"name": fields[0], "expected": expected}
            run.update(zip(FAULT_FIELDS, fields[1:10]))
            if run["kind"] != "-":
                match = INSTANCE.match(run["instance"])
                if not match:
                    raise ValueError(f"{path}:{number}: instance {run['instance']} is no slice macro")
                run["macro"] = 2 * int(match.group(1)) + (match.group(2) == "marks")
                if expected and expected[0] != run["macro"]:
                    raise ValueError(f"{path}:{number}: {run['instance']} is macro {run['macro']}, not {expected[0]}")
            runs.append(run)
    names = [run["name"] for run in runs]
    if not runs or runs[0]["name"] != "good" or runs[0]["kind"] != "-" or runs[0]["expected"]:
        raise ValueError(f"{path}: the first run must be 'good', with no fault and no failure")
    if len(set(names)) != len(names):
        raise ValueError(f"{path}: a run name repeats")
    return runs


def arguments(run):
    args = ["+test=bist", "+verilator+rand+reset+2", "+verilator+seed+1"]
    for field in FAULT_FIELDS:
        if run[field] != "-":
            args.append(f"+{PLUSARGS[field]}={run[field]}")
    if run["expected"]:
        macro, address, element, background = run["expected"]
        args += ["+expect_fail=1", f"+expect_macro={macro}", f"+expect_address={address}",
                 f"+expect_element={element}", f"+expect_background={background}"]
    else:
        args.append("+expect_fail=0")
    return args


def simulate(bench, run, logs, timeout):
    log = os.path.join(logs, run["name"] + ".log")
    with open(log, "w") as stream:
        try:
            code = subprocess.run([bench] + arguments(run), stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    with open(log) as stream:
        return code, stream.read()


def judge(run, code, text, good_done):
    """The recorded record and a list of reasons for failing, empty for a pass."""
    reasons = []
    statuses = STATUS.findall(text)
    if code != 0:
        reasons.append(f"exit {code}")
    if len(statuses) != 1:
        return None, None, reasons + [f"{len(statuses)} status lines"]
    busy, done, fail, macro, address, element, background, at = (int(field) for field in statuses[0])
    record = (macro, address, element, background) if fail else None
    if "\nBIST PASS" not in "\n" + text:
        reasons.append("bench did not pass")
    if busy or not done:
        reasons.append(f"busy {busy} done {done}")
    if record != run["expected"]:
        reasons.append("record differs")
    if not fail and (macro or address or element or background):
        reasons.append("record not 0 without a failure")
    if good_done is not None and at != good_done:
        reasons.append(f"done at {at} ps, the good run at {good_done} ps")
    faults = FAULT.findall(text)
    if run["kind"] == "-":
        if faults:
            reasons.append("a fault was injected")
    elif len(faults) != 1:
        reasons.append(f"fault injected in {len(faults)} macros")
    elif faults[0][0] != run["kind"] or f".{run['instance']}." not in faults[0][1]:
        reasons.append(f"fault {faults[0][0]} sits in {faults[0][1]}")
    return record, at, reasons


def describe(run):
    kind = run["kind"]
    value = run["value"]
    trigger = "rise" if run["trigger"] in ("-", "1") else "fall"
    if kind == "stuck":
        return f"stuck-at {value}"
    if kind == "transition":
        text = "transition up" if value == "1" else "transition down"
        return text + (f", power-up {run['power_up']}" if run["power_up"] != "-" else "")
    if kind == "inversion":
        return f"inversion, {trigger}"
    if kind == "idempotent":
        return f"idempotent, {trigger} sets {value}"
    if kind == "state":
        return f"state, {run['trigger']} forces {value}"
    if kind in ("bridge_and", "bridge_or"):
        return "bridge, AND" if kind == "bridge_and" else "bridge, OR"
    return "none"


def shown(record):
    if record is None:
        return "none"
    macro, address, element, background = record
    return f"{macro}, {address}, M{element}, {background}"


def table(results):
    header = ["Run", "Fault", "Macro", "Victim", "Aggressor", "Expected", "Recorded", "Verdict"]
    rows = []
    for run, record, reasons in results:
        if run["kind"] == "-":
            victim = aggressor = macro = "none"
        else:
            macro = str(run["macro"])
            victim = f"{run['victim']} bit {run['bit']}"
            aggressor = "none"
            if run["aggressor"] != "-" or run["aggressor_bit"] != "-":
                address = run["aggressor"] if run["aggressor"] != "-" else run["victim"]
                bit = run["aggressor_bit"] if run["aggressor_bit"] != "-" else run["bit"]
                aggressor = f"{address} bit {bit}"
        verdict = "pass" if not reasons else "FAIL: " + "; ".join(reasons)
        rows.append([run["name"], describe(run), macro, victim, aggressor, shown(run["expected"]), shown(record),
                     verdict])
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule]) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", help="reStructuredText table of the runs")
    args = parser.parse_args()

    try:
        runs = read_runs(args.runs)
    except (OSError, ValueError) as error:
        with open(args.out, "w") as stream:
            stream.write(f"bist_netlist: FAIL: {error}\n")
        print(f"bist_netlist: FAIL: {error}")
        return 1

    os.makedirs(args.logs, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        outcomes = list(pool.map(lambda run: simulate(args.bench, run, args.logs, args.timeout), runs))

    # the good run first, since every other run must finish at its time
    good_record, good_done, good_reasons = judge(runs[0], *outcomes[0], None)
    results = [(runs[0], good_record, good_reasons)]
    for run, outcome in zip(runs[1:], outcomes[1:]):
        record, _, reasons = judge(run, *outcome, good_done)
        results.append((run, record, reasons))

    lines = []
    for run, record, reasons in results:
        state = "pass" if not reasons else "FAIL: " + "; ".join(reasons)
        lines.append(f"{run['name']} {state}: expected {shown(run['expected'])}, recorded {shown(record)}")
    failed = [run["name"] for run, _, reasons in results if reasons]
    if failed:
        lines.append(f"bist_netlist: FAIL: {len(failed)} of {len(results)} runs ({', '.join(failed)})")
    else:
        lines.append("bist_netlist: PASS")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    if args.table:
        with open(args.table, "w") as stream:
            stream.write(table(results))
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
