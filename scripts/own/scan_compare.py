#!/usr/bin/env python3
"""Compares the shift latency and inversion of each chain in simulation with its traced length."""

import argparse
import re
import sys

CHAINS = 8
OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def falling_flops(path):
    """Flops of a netlist that take the falling edge of their clock: a low-active master or an odd count of
    inverters between the clock port and the clock pin, through buffers and clock gates. Returns them and those
    among them whose scan input comes from another of them, through buffers and inverters."""
    with open(path) as stream:
        text = stream.read()
    driver = {}
    flops = []
    for master, name, body in INSTANCE.findall(text):
        pins = dict(PIN.findall(body))
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                driver[net] = (master, pins, name)
        # spare flops are on no chain, and their clock pin is tied low
        if re.match(r"^(SDF|DFF)", master) and "CLK" in pins and not name.lstrip("\\").startswith("spare_"):
            flops.append((master, name, pins["CLK"]))

    def inverted(net):
        count = 0
        for _ in range(1000):
            if net not in driver:
                return count % 2
            master, pins, _ = driver[net]
            if re.match(r"^(INV|CKINV)", master):
                count += 1
                net = pins.get("A")
            elif re.match(r"^(BUF|HB|CKBUF)", master):
                net = pins.get("A")
            elif master.startswith("ICG"):
                net = pins.get("CLK")
            else:
                raise ValueError(f"clock net {net} is driven by a {master}")
        raise ValueError(f"clock net {net} loops")

    falling = [name for master, name, clock in flops if (re.match(r"^(SDFL|DFFL)", master) is not None) != bool(inverted(clock))]

    # the element that feeds a flop's scan input, past buffers, inverters and hold buffers; an asynchronous flop
    # takes its scan input through the scan mux in front of D, on the mux's B1
    scan_in = {}
    for master, name, body in INSTANCE.findall(text):
        if name in falling:
            pins = dict(PIN.findall(body))
            net = pins.get("SI")
            if net is None and pins.get("D") in driver and driver[pins["D"]][2].startswith("scan_mux_"):
                net = driver[pins["D"]][1].get("B1")
            scan_in[name] = net

    def source(net):
        for _ in range(1000):
            if net not in driver:
                return None
            master, pins, name = driver[net]
            if re.match(r"^(INV|BUF|HB)", master):
                net = pins.get("A")
            else:
                return name
        raise ValueError(f"scan net {net} loops")

    following = [name for name in falling if source(scan_in.get(name)) in falling]
    return falling, following


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="the chain trace of the whole block")
    parser.add_argument("--run", required=True, help="the shift simulation's log")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    problems = []
    with open(args.chains) as stream:
        traced = {int(k): int(n) for k, n in re.findall(r"^chain (\d+): (\d+) flops", stream.read(), re.M)}
    if sorted(traced) != list(range(CHAINS)):
        problems.append(f"the chain trace gives chains {sorted(traced)}")

    with open(args.run) as stream:
        log = stream.read()
    simulated = {int(k): (int(d), int(p)) for k, d, p in re.findall(r"^CHAIN (\d+) LATENCY (\d+) INVERTED (\d)", log, re.M)}
    for k, matches in re.findall(r"^CHAIN (\d+) MATCHES (\d+)", log, re.M):
        problems.append(f"chain {k}: {matches} latencies fit what came out, not one")
    if "SHIFT DONE" not in log:
        problems.append("the simulation did not finish")

    try:
        top_falling, top_following = falling_flops(args.top_netlist)
        slice_falling, slice_following = falling_flops(args.slice_netlist)
        falling = top_falling + 8 * slice_falling
        following = top_following + 8 * slice_following
    except (OSError, ValueError) as error:
        problems.append(f"cannot find the falling-edge flops: {error}")
        falling = []
        following = []

    # A falling-edge flop behind a rising-edge element takes its value half a cycle after it and adds no shift cycle;
    # one behind another falling-edge flop takes a whole cycle. A chain therefore shifts in its length less the runs
    # of falling-edge flops on it. Every scan flop drives QN, so each one inverts.
    runs = len(falling) - len(following)
    lines = [f"{'chain':5} {'flops':>6} {'latency':>7} {'inverted':>8}"]
    for k in range(CHAINS):
        length = traced.get(k)
        latency, polarity = simulated.get(k, (None, None))
        lines.append(f"{k:5} {length if length is not None else '-':>6} {latency if latency is not None else '-':>7} "
                     f"{polarity if polarity is not None else '-':>8}")
        if length is None or latency is None:
            problems.append(f"chain {k}: no traced length or no simulated latency")
            continue
        if not length - runs <= latency <= length:
            problems.append(f"chain {k}: shifts in {latency} cycles, traced as {length} flops with {runs} runs of falling-edge flops in the block")
        if polarity != length % 2:
            problems.append(f"chain {k}: comes out {'inverted' if polarity else 'upright'} through {length} inverting flops")
    if len(traced) == CHAINS and len(simulated) == CHAINS:
        total = sum(traced.values()) - runs
        if sum(latency for latency, _ in simulated.values()) != total:
            problems.append(f"the chains shift in {sum(d for d, _ in simulated.values())} cycles together, not {total}")
    lines.append(f"falling-edge flops: {len(falling)} in {runs} runs ({', '.join(sorted(set(falling))) or 'none'})")

    verdict = "FAIL" if problems else "PASS"
    lines += [f"scan_shift: {problem}" for problem in problems] + [f"scan_shift: {verdict}"]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
