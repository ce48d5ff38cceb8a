#!/usr/bin/env python3
"""Functional patch from two synthesized netlists onto a routed one.

Each net of the three netlists gets a signature from a random simulation of its cone, with the same random values at
every register output, macro output and input port of the same name. An input of a register, clock gate or macro, or
an output port, whose signature in the new netlist differs from the base netlist's is a changed sink. Its cone is
copied into the routed netlist: wherever the routed netlist already has a net of the same signature, that net is
taken, and the rest becomes new cells. The result is a list of edits that the layout stage applies. Signatures only
find the patch; the equivalence check of the final netlist against the new RTL's synthesis proves it.
"""

import argparse
import gzip
import hashlib
import os
import random
import subprocess
import tempfile
import time
import re
import sys
from collections import defaultdict

import numpy

CELL_RE = re.compile(r"^(?P<kind>[A-Za-z0-9_]+?)(?:x\d+(?:p\d+)?f?|xp\d+)(?:DC)?_ASAP7_75t_(?:L|R|SL)$")
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
TIES = {"TIEHI": "1", "TIELO": "0"}


# Blocks of random patterns, each with its own chance of a 1 at every leaf, so that decodes and compares of wide
# buses are excited as well as plain logic.
BLOCK_BITS = 256
ONE_CHANCES = [1, 2, 4, 8, 16, 32, 64, 128, 256]
SIGNATURE_BITS = BLOCK_BITS * (2 * len(ONE_CHANCES) - 1)
MASK = (1 << SIGNATURE_BITS) - 1
WEAK_BITS = 64
_leaf_values = {}


def weak(value):
    """A signature with few ones or few zeros: the patterns barely tell such a net from a constant."""
    ones = bin(value).count("1")
    return min(ones, SIGNATURE_BITS - ones) < WEAK_BITS


_salt = [""]


def leaf_value(name):
    name = _salt[0] + name
    if name not in _leaf_values:
        source = random.Random(name)
        value = 0
        for index, chance in enumerate(ONE_CHANCES):
            # a 1 in every 'chance' bits, from the AND of log2(chance) random words, and its complement
            words = max(1, chance.bit_length() - 1) if chance > 1 else 0
            block = source.getrandbits(BLOCK_BITS)
            for _ in range(words - 1):
                block &= source.getrandbits(BLOCK_BITS)
            if chance == 1:
                block = source.getrandbits(BLOCK_BITS)
                value = (value << BLOCK_BITS) | block
                continue
            value = (value << BLOCK_BITS) | block
            value = (value << BLOCK_BITS) | (~block & ((1 << BLOCK_BITS) - 1))
        _leaf_values[name] = value
    return _leaf_values[name]


def compile_function(text, pins):
    """A Liberty function as bitwise Python over the pins' signatures."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    if not names <= set(pins):
        raise ValueError(f"unknown pins in {text}")
    expression = re.sub(r"\b1\b", "MASK", expression)
    code = compile(expression.strip(), "<liberty>", "eval")
    return lambda values: eval(code, {"MASK": MASK}, values) & MASK


def read_liberty_functions(paths):
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            cell = pin = None
            pins = []
            for line in lib:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell, pin, pins = match.group(1), None, []
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    pins.append(pin)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    compiled = defaultdict(dict)
    compiled["_text"] = functions
    for cell, outputs in functions.items():
        for pin, text in outputs.items():
            names = set(re.findall(r"[A-Za-z_]\w*", text))
            try:
                compiled[cell][pin] = compile_function(text, names)
            except (ValueError, SyntaxError):
                continue
    return compiled


class Term:
    """A Boolean term in SMT-LIB, built by the same operators as the signatures."""

    def __init__(self, text):
        self.text = text

    def __and__(self, other):
        return Term(f"(and {self.text} {other.text})")

    def __or__(self, other):
        return Term(f"(or {self.text} {other.text})")

    def __xor__(self, other):
        return Term(f"(xor {self.text} {other.text})")

    def __invert__(self):
        return Term(f"(not {self.text})")


def smt_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b1\b", "TRUE", re.sub(r"\b0\b", "FALSE", expression)).strip()
    code = compile(expression, "<liberty>", "eval")
    return lambda values: eval(code, {"TRUE": Term("true"), "FALSE": Term("false")}, values)


def cone_terms(netlist, net, prefix, leaves, lines, texts):
    """SMT definitions for a net's cone, with register, macro and port outputs as shared leaves."""
    done = {}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in done:
            stack.pop()
            continue
        driver = netlist.driver.get(current)
        if driver is None or driver[0] == "port" or netlist.is_boundary(driver[0]):
            key = "leaf_" + re.sub(r"[^A-Za-z0-9_]", "_", str(driver if driver else current))
            leaves.add(key)
            done[current] = key
            stack.pop()
            continue
        inst, pin = driver
        master, pins = netlist.insts[inst]
        inputs = {p: n for p, n in pins.items() if netlist.directions[master].get(p) != "OUTPUT"}
        pending = [n for n in inputs.values() if n not in done]
        if pending:
            stack.extend(pending)
            continue
        name = f"{prefix}{len(done)}"
        term = smt_function(texts[master][pin])({p: Term(done[n]) for p, n in inputs.items()})
        lines.append(f"(define-fun {name} () Bool {term.text})")
        done[current] = name
        stack.pop()
    return done[net]


def proved_equal(base, base_net, new, new_net, texts, budget_s):
    """True only when the solver shows the two cones equal for every value of their leaves."""
    return proved([(base, base_net), (new, new_net)], lambda terms: terms[0], texts, budget_s)


def proved(cones, left, texts, budget_s):
    """The solver shows left(terms of all cones but the last) equal to the last cone for every value of the leaves."""
    leaves = set()
    lines = []
    terms = [cone_terms(netlist, net, f"cone{index}_", leaves, lines, texts)
             for index, (netlist, net) in enumerate(cones)]
    query = [f"(declare-const {leaf} Bool)" for leaf in sorted(leaves)] + lines
    query += [f"(assert (not (= {left(terms[:-1])} {terms[-1]})))", "(check-sat)"]
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
        handle.write("\n".join(query) + "\n")
        path = handle.name
    try:
        result = subprocess.run(["z3", f"-T:{budget_s}", "-smt2", path], capture_output=True, text=True)
    finally:
        os.unlink(path)
    return result.stdout.strip().splitlines()[:1] == ["unsat"]


def kind_of(master):
    match = CELL_RE.match(master)
    return match.group("kind") if match else master


def read_lef_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Flat structural Verilog: ports, instances and pin connections."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    insts = {}
    statements = text.split(";")
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            direction = words[0]
            rest = " ".join(words[1:])
            bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest)
            names = (bus.group(3) if bus else rest).split(",")
            for name in names:
                name = unescape(name.strip())
                if not name:
                    continue
                if bus:
                    high, low = int(bus.group(1)), int(bus.group(2))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = direction
                else:
                    ports[name] = direction
            continue
        if words[0] in ("module", "endmodule", "wire", "assign"):
            if words[0] == "assign":
                sys.exit(f"eco_patch: assign statements are not handled ({path})")
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            continue
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            expression = expression.strip()
            if expression.startswith("{"):
                bits = [unescape(bit.strip()) for bit in expression.strip("{} \n").split(",")]
                for index, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net
            elif expression:
                pins[pin] = unescape(expression)
        insts[name] = (master, pins)
    return ports, insts


class Netlist:
    def __init__(self, path, directions, functions):
        self.ports, self.insts = read_netlist(path)
        self.directions = directions
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (master, pins) in self.insts.items():
            if master not in directions:
                sys.exit(f"eco_patch: no LEF view of {master}")
            for pin, net in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    sys.exit(f"eco_patch: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.memo = {}
        self.structure_memo = {}

    def kind(self, inst):
        return kind_of(self.insts[inst][0])

    def is_boundary(self, inst):
        # registers, latches and clock gates have a clock pin; macros are no library cells
        master = self.insts[inst][0]
        return "CLK" in self.directions[master] or not CELL_RE.match(master)

    def signature(self, net):
        """Simulated value of a net over SIGNATURE_BITS random patterns."""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.memo[current] = leaf_value("undriven:" + current)
                stack.pop()
                continue
            inst, pin = driver
            if inst == "port":
                self.memo[current] = leaf_value("port:" + pin)
                stack.pop()
                continue
            if self.is_boundary(inst):
                self.memo[current] = leaf_value(f"reg:{inst}:{pin}")
                stack.pop()
                continue
            master, pins = self.insts[inst]
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                sys.exit(f"eco_patch: no function for {master}/{pin}")
            inputs = {p: n for p, n in pins.items() if self.directions[master].get(p) != "OUTPUT"}
            pending = [n for n in inputs.values() if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            values = {p: self.memo[n] for p, n in inputs.items()}
            self.memo[current] = function(values)
            stack.pop()
        return self.memo[net]

    def structure(self, net):
        """A hash of the net's cone as cells and pins, for nets that the patterns hardly excite."""
        memo = self.structure_memo
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None or driver[0] == "port" or self.is_boundary(driver[0]):
                memo[current] = str(driver)
                stack.pop()
                continue
            inst, pin = driver
            master, pins = self.insts[inst]
            inputs = [(p, n) for p, n in sorted(pins.items()) if self.directions[master].get(p) != "OUTPUT"]
            pending = [n for _, n in inputs if n not in memo]
            if pending:
                stack.extend(pending)
                continue
            kind = kind_of(master)
            if kind in BUFFERS:
                memo[current] = memo[inputs[0][1]]
            else:
                text = kind + ":" + pin + "(" + ",".join(f"{p}={memo[n]}" for p, n in inputs) + ")"
                memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return memo[net]

    def sinks(self):
        """Inputs of registers, clock gates and macros, and output ports, each with its net."""
        result = {}
        for name, (master, pins) in self.insts.items():
            if not self.is_boundary(name):
                continue
            for pin, net in pins.items():
                if self.driver.get(net) != (name, pin):
                    result[(name, pin)] = net
        for name, direction in self.ports.items():
            if direction == "output":
                result[("port", name)] = name
        return result


# Rectification in place: a register that the change removes gives its readers a constant, and a changed sink's
# cone takes one rewired input pin, fed by a net of the layout or by one two-input gate of two such nets. These
# edits need no copy of the new cone, so a change made of them can be built from spare cells alone.
RECTIFY_GATES = {
    "and": ("AND2x2_ASAP7_75t_L", lambda a, b: a & b, "(and {} {})"),
    "or": ("OR2x2_ASAP7_75t_L", lambda a, b: a | b, "(or {} {})"),
    "nand": ("NAND2x1_ASAP7_75t_L", lambda a, b: ~(a & b) & MASK, "(not (and {} {}))"),
    "nor": ("NOR2x1_ASAP7_75t_L", lambda a, b: ~(a | b) & MASK, "(not (or {} {}))"),
    "and_not": ("AND2x2_ASAP7_75t_L", lambda a, b: a & ~b & MASK, None),
    "or_not": ("OR2x2_ASAP7_75t_L", lambda a, b: (a | ~b) & MASK, None),
}
# these take their second input through an inverter
INVERTED_INPUT = {"and_not", "or_not"}
TIE_MASTER = {"0": "TIELOx1_ASAP7_75t_L"}


class Rectifier:
    def __init__(self, routed, new, new_sinks, prove, scope, depth=6, pool_depth=4):
        self.routed = routed
        self.new = new
        self.new_sinks = new_sinks
        self.prove = prove
        self.scope = tuple(prefix + "." for prefix in scope)
        self.depth = depth
        self.pool_depth = pool_depth
        self.edits = []
        self.notes = []
        # removed registers, whose data inputs the stage ties low
        self.ignored = set()
        self.ties = 0
        self.gates = 0

    def outputs(self, inst):
        master, pins = self.routed.insts[inst]
        return [n for p, n in pins.items() if self.routed.directions[master].get(p) == "OUTPUT"]

    def inputs(self, inst):
        master, pins = self.routed.insts[inst]
        return [(p, n) for p, n in pins.items() if self.routed.directions[master].get(p) != "OUTPUT"]

    def reached_sinks(self, inst):
        """Nets whose values follow the inputs of a combinational cell, and the boundary pins that they reach."""
        affected = set()
        sinks = set()
        stack = list(self.outputs(inst))
        while stack:
            net = stack.pop()
            if net in affected:
                continue
            affected.add(net)
            for load, pin in self.routed.loads.get(net, []):
                if load == "port":
                    sinks.add(("port", pin))
                elif self.routed.is_boundary(load):
                    sinks.add((load, pin))
                else:
                    stack.extend(self.outputs(load))
        return affected, sinks

    def value(self, net, overrides, affected, cache):
        """Signature of a net with some input pins forced, recomputing only the affected nets."""
        routed = self.routed
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            if current not in affected:
                cache[current] = routed.signature(current)
                stack.pop()
                continue
            inst, pin = routed.driver[current]
            master, pins = routed.insts[inst]
            values = {}
            pending = []
            for p, n in pins.items():
                if routed.directions[master].get(p) == "OUTPUT":
                    continue
                if (inst, p) in overrides:
                    values[p] = overrides[(inst, p)]
                elif n in cache:
                    values[p] = cache[n]
                else:
                    pending.append(n)
            if pending:
                stack.extend(pending)
                continue
            cache[current] = routed.functions[master][pin](values)
            stack.pop()
        return cache[net]

    def sink_value(self, sink, overrides, affected, cache):
        if sink in overrides:
            return overrides[sink]
        net = sink[1] if sink[0] == "port" else self.routed.insts[sink[0]][1][sink[1]]
        return self.value(net, overrides, affected, cache)

    def target(self, sink):
        """What a sink must read: the new netlist's function, or for a pin that the new netlist lacks (scan and spare
        pins, removed registers), what it reads now."""
        if sink in self.new_sinks:
            return self.new.signature(self.new_sinks[sink])
        net = sink[1] if sink[0] == "port" else self.routed.insts[sink[0]][1][sink[1]]
        return self.routed.signature(net)

    def mismatched(self, sinks):
        result = []
        for sink in sinks:
            inst, pin = sink
            if inst != "port" and (inst not in self.routed.insts or pin not in self.routed.insts[inst][1]):
                continue
            net = pin if inst == "port" else self.routed.insts[inst][1][pin]
            if self.routed.signature(net) != self.target(sink):
                result.append(sink)
        return result

    def requirement(self, pins, wrong=()):
        """Care mask and value that forced pins must carry: every sink that they reach and that reads its target now
        must still read it, and of the wrong sinks those that the pins alone can put right are taken, as far as
        they agree. Returns the care mask, the value and the sinks that would be put right."""
        affected = set()
        sinks = set()
        for inst, pin in pins:
            if self.routed.is_boundary(inst):
                sinks.add((inst, pin))
            else:
                more_affected, more_sinks = self.reached_sinks(inst)
                affected |= more_affected
                sinks |= more_sinks
        sinks = {sink for sink in sinks if sink[0] not in self.ignored}
        caches = ({}, {})
        overrides = ({pin: 0 for pin in pins}, {pin: MASK for pin in pins})
        allowed0 = allowed1 = MASK
        candidates = []
        for sink in sorted(sinks):
            target = self.target(sink)
            ok0 = ~(self.sink_value(sink, overrides[0], affected, caches[0]) ^ target) & MASK
            ok1 = ~(self.sink_value(sink, overrides[1], affected, caches[1]) ^ target) & MASK
            if sink in wrong:
                if ok0 | ok1 == MASK:
                    candidates.append((sink, ok0, ok1))
                continue
            allowed0 &= ok0
            allowed1 &= ok1
        if (allowed0 | allowed1) != MASK:
            return None
        fixed = set()
        for sink, ok0, ok1 in candidates:
            if ((allowed0 & ok0) | (allowed1 & ok1)) == MASK:
                allowed0 &= ok0
                allowed1 &= ok1
                fixed.add(sink)
        care = allowed0 ^ allowed1
        return care, allowed1 & care, fixed, affected

    def fan_in(self, net, depth):
        """Nets and input pins of a net's combinational cone, to a depth."""
        nets = []
        pins = []
        frontier = [net]
        seen = {net}
        for _ in range(depth):
            following = []
            for current in frontier:
                nets.append(current)
                driver = self.routed.driver.get(current)
                if driver is None or driver[0] == "port" or self.routed.is_boundary(driver[0]):
                    continue
                for p, n in self.inputs(driver[0]):
                    pins.append((driver[0], p))
                    if n not in seen and not self.special(n):
                        seen.add(n)
                        following.append(n)
            frontier = following
        nets.extend(frontier)
        return nets, pins

    def special(self, net):
        driver = self.routed.driver.get(net)
        return driver is not None and driver[0] != "port" and self.routed.kind(driver[0]) in TIES

    def pool(self, mismatched):
        """Nets that a rewired pin may take: the mismatched sinks' cones and the cones of the changed modules'
        registers."""
        near = []
        for inst, pin in mismatched:
            nets, _ = self.fan_in(self.routed.insts[inst][1][pin], self.depth)
            near.extend(nets)
        wide = list(near)
        for inst, (master, pins) in self.routed.insts.items():
            if not inst.startswith(self.scope) or not self.routed.is_boundary(inst):
                continue
            for pin, net in pins.items():
                if self.routed.directions[master].get(pin) == "OUTPUT":
                    wide.append(net)
                elif pin == "D":
                    nets, _ = self.fan_in(net, self.pool_depth)
                    wide.extend(nets)
        unique = lambda nets: [n for n in dict.fromkeys(nets) if not self.special(n) and n in self.routed.driver]
        return unique(near), unique(wide)

    def words(self, nets):
        """Signatures as rows of 64-bit words, for the pair search."""
        count = (SIGNATURE_BITS + 63) // 64
        rows = numpy.zeros((len(nets), count), dtype=numpy.uint64)
        for index, net in enumerate(nets):
            rows[index] = numpy.frombuffer(self.routed.signature(net).to_bytes(count * 8, "little"), dtype=numpy.uint64)
        return rows

    def candidates(self, care, value, near, wide, affected, limit=8):
        """Sources of a required function, cheapest first: nets, then gates of two nets. A net that follows the
        forced pins would close a loop."""
        near = [net for net in near if net not in affected]
        wide = [net for net in wide if net not in affected]
        count = (SIGNATURE_BITS + 63) // 64
        care_words = numpy.frombuffer(care.to_bytes(count * 8, "little"), dtype=numpy.uint64)
        want = numpy.frombuffer((value & care).to_bytes(count * 8, "little"), dtype=numpy.uint64)
        wide_rows = self.words(wide)
        near_rows = self.words(near)
        found = []
        matches = numpy.nonzero(((wide_rows & care_words) == want).all(axis=1))[0]
        for index in matches[:limit]:
            found.append((0, ("net", wide[index])))
        operations = {
            "and": lambda a, b: a & b, "or": lambda a, b: a | b, "nand": lambda a, b: ~(a & b),
            "nor": lambda a, b: ~(a | b), "and_not": lambda a, b: a & ~b, "or_not": lambda a, b: a | ~b,
        }
        gates = []
        for first_index, first in enumerate(near):
            left = near_rows[first_index]
            for kind, operation in operations.items():
                hits = numpy.nonzero(((operation(left, wide_rows) & care_words) == want).all(axis=1))[0]
                for index in hits:
                    if wide[index] != first:
                        gates.append((2 if kind in INVERTED_INPUT else 1, ("gate", kind, first, wide[index])))
            if len(gates) >= 4 * limit:
                break
        gates.sort(key=lambda gate: gate[0])
        return found + gates[:4 * limit]

    def rewire(self, inst, pin, net):
        master, pins = self.routed.insts[inst]
        old = pins[pin]
        self.routed.loads[old] = [load for load in self.routed.loads[old] if load != (inst, pin)]
        pins[pin] = net
        self.routed.loads[net].append((inst, pin))

    def add_cell(self, name, master, connections):
        self.routed.insts[name] = (master, dict(connections))
        for pin, net in connections.items():
            if self.routed.directions[master].get(pin) == "OUTPUT":
                self.routed.driver[net] = (name, pin)
            else:
                self.routed.loads[net].append((name, pin))

    def refresh(self):
        self.routed.memo = {}
        self.routed.structure_memo = {}

    def resimulated(self, sinks, salts=("check-a:", "check-b:")):
        """The sinks agree on fresh patterns too, which is cheap to ask before the solver."""
        for salt in salts:
            saved = (self.routed.memo, self.new.memo)
            self.routed.memo, self.new.memo = {}, {}
            _salt[0] = salt
            try:
                for sink in sinks:
                    if sink not in self.new_sinks or sink[0] == "port":
                        continue
                    net = self.routed.insts[sink[0]][1][sink[1]]
                    if self.routed.signature(net) != self.new.signature(self.new_sinks[sink]):
                        return sink
            finally:
                _salt[0] = ""
                self.routed.memo, self.new.memo = saved
        return None

    def proved_sinks(self, sinks):
        failed = self.resimulated(sinks)
        if failed is not None:
            return failed
        for sink in sinks:
            if sink not in self.new_sinks or sink[0] == "port":
                continue
            net = self.routed.insts[sink[0]][1][sink[1]]
            if not self.prove(self.routed, net, self.new, self.new_sinks[sink]):
                return sink
        return None

    def tie_register(self, inst, changed):
        """A removed register's readers, its scan successor apart, take a constant where that brings the sinks that
        they reach closer to the new function and puts none of them wrong that is right now. The rewired pins and the
        final proofs settle the rest."""
        master, pins = self.routed.insts[inst]
        for pin, net in pins.items():
            if self.routed.directions[master].get(pin) != "OUTPUT":
                continue
            readers = [load for load in self.routed.loads.get(net, []) if load[0] != "port" and
                       not (self.routed.is_boundary(load[0]) and load[1] == "SI")]
            if not readers:
                continue
            affected = set()
            sinks = set()
            for reader in readers:
                more_affected, more_sinks = self.reached_sinks(reader[0])
                affected |= more_affected
                sinks |= {sink for sink in more_sinks if sink[0] != inst}
            scores = {}
            for constant, forced in (("now", None), ("0", 0), ("1", MASK)):
                overrides = {} if forced is None else {reader: forced for reader in readers}
                cache = {}
                wrong_bits = 0
                wrong_sinks = set()
                for sink in sinks:
                    difference = self.sink_value(sink, overrides, affected, cache) ^ self.target(sink)
                    wrong_bits += bin(difference).count("1")
                    if difference:
                        wrong_sinks.add(sink)
                scores[constant] = (wrong_bits, wrong_sinks)
            best = min(("0", "1"), key=lambda constant: scores[constant][0])
            if scores[best][0] >= scores["now"][0] or not scores[best][1] <= scores["now"][1]:
                self.notes.append(f"{inst}/{pin}: no constant brings its readers closer")
                continue
            if best == "1":
                self.notes.append(f"{inst}/{pin}: its readers want a constant 1, which no spare ties")
                continue
            tie_net = f"eco_tie_net_{self.ties}"
            self.add_cell(f"eco_tie_{self.ties}", TIE_MASTER[best], {"L": tie_net})
            self.ties += 1
            for reader in readers:
                self.rewire(reader[0], reader[1], tie_net)
                self.edits.append(("tie", reader[0], reader[1], best))
            self.refresh()
            message = (f"{inst}/{pin}: {len(readers)} readers tied to {best}, wrong pattern bits at the sinks "
                       f"{scores['now'][0]} before and {scores[best][0]} after")
            self.notes.append(message)
            print(f"eco_patch: {message}", file=sys.stderr, flush=True)

    def rectify(self, changed, tries=64):
        """One rewired pin at a time, the one that corrects the most changed sinks first; a candidate that the
        solver does not prove is undone and the next one tried."""
        rounds = 0
        while True:
            # a sink whose signature agrees but that the solver does not prove is still wrong
            remaining = [sink for sink in changed if sink[0] != "port" and (sink in self.mismatched([sink])
                         or self.proved_sinks([sink]) is not None)]
            if not remaining or rounds == 8:
                return remaining
            rounds += 1
            near, wide = self.pool(remaining)
            print(f"eco_patch: rectify round {rounds}: {len(remaining)} sinks, pools {len(near)} and {len(wide)}",
                  file=sys.stderr, flush=True)
            pins = []
            for sink in remaining:
                pins.append(sink)
                _, cone_pins = self.fan_in(self.routed.insts[sink[0]][1][sink[1]], self.depth)
                pins.extend(cone_pins)
            # a group is one input pin, or every combinational reader of one net
            groups = [[pin] for pin in dict.fromkeys(pins)]
            for net in dict.fromkeys(self.routed.insts[pin[0]][1][pin[1]] for pin in pins):
                readers = [load for load in self.routed.loads.get(net, [])
                           if load[0] != "port" and not self.routed.is_boundary(load[0])]
                if len(readers) > 1:
                    groups.append(readers)
            options = []
            for group in groups:
                if self.special(self.routed.insts[group[0][0]][1][group[0][1]]):
                    continue
                result = self.requirement(group, set(remaining))
                if result is None:
                    continue
                care, value, sinks, affected = result
                fixed = len(sinks)
                if fixed:
                    options.append((fixed, group, care, value, sinks, affected))
            options.sort(key=lambda option: (-option[0], len(option[1])))
            print(f"eco_patch: rectify round {rounds}: {len(options)} pins can correct a sink", file=sys.stderr,
                  flush=True)
            done = False
            trials = ((fixed, group, care, value, sinks, source)
                      for fixed, group, care, value, sinks, affected in options[:tries]
                      for source in self.candidates(care, value, near, wide, affected))
            for fixed, group, care, value, sinks, (cost, source) in trials:
                inst, pin = group[0]
                added = None
                inverter = None
                if source[0] == "net":
                    net = source[1]
                else:
                    kind, first, second = source[1:]
                    net = f"eco_rectify_net_{self.gates}"
                    added = f"eco_rectify_{self.gates}"
                    inverter = None
                    if kind in INVERTED_INPUT:
                        inverter = (f"eco_rectify_{self.gates}_inverter", "INVx1_ASAP7_75t_L",
                                    {"A": second, "Y": f"eco_rectify_net_{self.gates}_inverted"})
                        self.add_cell(*inverter)
                        second = inverter[2]["Y"]
                    self.add_cell(added, RECTIFY_GATES[kind][0], {"A": first, "B": second, "Y": net})
                old = self.routed.insts[inst][1][pin]
                for reader in group:
                    self.rewire(reader[0], reader[1], net)
                self.refresh()
                started = time.time()
                failed = self.proved_sinks(sinks & set(changed))
                print(f"eco_patch: {inst}/{pin} ({len(group)} pins) takes {' '.join(source)}: "
                      f"{'fails at ' + failed[0] if failed else 'proved'} ({time.time() - started:.1f} s)",
                      file=sys.stderr, flush=True)
                if failed is not None:
                    for reader in group:
                        self.rewire(reader[0], reader[1], old)
                    if added is not None:
                        for cell in [added] + ([inverter[0]] if inverter else []):
                            master, connections = self.routed.insts.pop(cell)
                            for p, n in connections.items():
                                if p == "Y":
                                    del self.routed.driver[n]
                                else:
                                    self.routed.loads[n].remove((cell, p))
                    self.refresh()
                    self.notes.append(f"{inst}/{pin}: {' '.join(source)} not proved at {failed[0]}/{failed[1]}")
                    continue
                if added is not None:
                    self.gates += 1
                    if inverter:
                        self.edits.append(("cell",) + inverter)
                    self.edits.append(("cell", added, RECTIFY_GATES[kind][0], {"A": first, "B": second, "Y": net}))
                for reader in group:
                    self.edits.append(("connect", reader[0], reader[1], net))
                where = f"{inst}/{pin}" if len(group) == 1 else f"the {len(group)} readers of {old}"
                self.notes.append(f"{where}: took {' '.join(source)} for {old}, corrects {fixed} sinks")
                done = True
                break
            if not done:
                return remaining


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the layout's RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--scope", nargs="+", default=[],
                        help="instances whose RTL changed: a barely excited sink counts as changed only if its cone "
                             "reads one of their registers")
    parser.add_argument("--solver-budget", type=int, default=60, help="seconds for each proof")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    functions = read_liberty_functions(args.liberty)
    base = Netlist(args.base, directions, functions)
    new = Netlist(args.new, directions, functions)
    routed = Netlist(args.routed, directions, functions)

    base_sinks = base.sinks()
    new_sinks = new.sinks()

    # A cone that reaches a register or port that the base lacks has changed, however rarely the random patterns
    # excite that input.
    reaches_new = {}

    def reaches_new_leaf(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reaches_new:
                stack.pop()
                continue
            driver = new.driver.get(current)
            if driver is None:
                reaches_new[current] = False
                stack.pop()
                continue
            inst, pin = driver
            if inst == "port":
                reaches_new[current] = pin not in base.ports
                stack.pop()
                continue
            if new.is_boundary(inst):
                reaches_new[current] = inst not in base.insts
                stack.pop()
                continue
            master, pins = new.insts[inst]
            inputs = [n for p, n in pins.items() if directions[master].get(p) != "OUTPUT"]
            pending = [n for n in inputs if n not in reaches_new]
            if pending:
                stack.extend(pending)
                continue
            reaches_new[current] = any(reaches_new[n] for n in inputs)
            stack.pop()
        return reaches_new[net]

    # registers of the changed instances that a cone reads
    scope_prefixes = tuple(prefix + "." for prefix in args.scope)
    scope_memo = {}

    def reads_scope(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in scope_memo:
                stack.pop()
                continue
            driver = new.driver.get(current)
            if driver is None or driver[0] == "port":
                scope_memo[current] = False
                stack.pop()
                continue
            inst, pin = driver
            if new.is_boundary(inst):
                scope_memo[current] = inst.startswith(scope_prefixes)
                stack.pop()
                continue
            master, pins = new.insts[inst]
            inputs = [n for p, n in pins.items() if directions[master].get(p) != "OUTPUT"]
            pending = [n for n in inputs if n not in scope_memo]
            if pending:
                stack.extend(pending)
                continue
            scope_memo[current] = any(scope_memo[n] for n in inputs)
            stack.pop()
        return scope_memo[net]

    # A sink whose signature the patterns barely excite counts as unchanged only if its cone has the same structure.
    changed = []
    proved_sinks = []
    for sink, net in sorted(new_sinks.items()):
        if sink not in base_sinks or reaches_new_leaf(net):
            changed.append(sink)
            continue
        old = base.signature(base_sinks[sink])
        if old != new.signature(net):
            changed.append(sink)
        elif weak(old) and base.structure(base_sinks[sink]) != new.structure(net) and reads_scope(net):
            if proved_equal(base, base_sinks[sink], new, net, functions["_text"], args.solver_budget):
                proved_sinks.append(sink)
            else:
                changed.append(sink)
    # A register that the change removes stays in the layout, clocked and in its chain, with its data input tied
    # low, so the chains keep their lengths and inversions. Its cone then drives nothing and is freed by the stage.
    removed = sorted(set(base_sinks) - set(new_sinks))
    freed_registers = sorted({sink[0] for sink in removed if sink[0] != "port" and sink[0] not in new.insts})
    for inst in freed_registers:
        if inst not in routed.insts or routed.kind(inst) not in ("SDFH", "DFFHQN"):
            sys.exit(f"eco_patch: a removed {base.insts.get(inst, ('macro',))[0]} is not handled ({inst})")

    # rectification in place first; the sinks that it leaves take copies of their new cones below
    rectifier = Rectifier(routed, new, new_sinks,
                          lambda a, a_net, b, b_net: proved_equal(a, a_net, b, b_net, functions["_text"],
                                                                  args.solver_budget),
                          args.scope)
    rectifier.ignored = set(freed_registers)
    for inst in freed_registers:
        rectifier.tie_register(inst, changed)
    remaining = set(rectifier.rectify(changed))
    for sink in changed:
        if sink not in remaining and sink[0] != "port" and rectifier.proved_sinks([sink]) is not None:
            remaining.add(sink)
    rectified_in_place = [sink for sink in changed if sink not in remaining and sink[0] != "port"]
    changed = [sink for sink in changed if sink in remaining or sink[0] == "port"]

    # the routed netlist's nets by signature, for reuse of its logic; constants are never shared
    by_signature = {}
    for net in routed.driver:
        driver = routed.driver[net]
        if driver[0] == "port" or routed.kind(driver[0]) in TIES:
            continue
        signature = routed.signature(net)
        if not weak(signature):
            by_signature.setdefault(signature, []).append(net)

    added_registers = sorted({sink[0] for sink in changed if sink[0] != "port" and sink[0] not in routed.insts})
    edits = []
    mapped = {}
    new_cells = []
    reused = set()

    def routed_port_net(port):
        # an input port's buffer, where the layout has one, takes the new loads
        loads = routed.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] != "port" and routed.kind(loads[0][0]) in BUFFERS:
            inst = loads[0][0]
            for pin, net in routed.insts[inst][1].items():
                if routed.driver.get(net) == (inst, pin):
                    return net
        return port

    # A routed net of the same signature is taken only once the solver proves it equal, because a function that the
    # patterns rarely excite can share its signature with another.
    proofs = {}

    def reusable(net):
        if net not in proofs:
            proofs[net] = None
            for candidate in by_signature.get(new.signature(net), [])[:4]:
                if proved([(routed, candidate), (new, net)], lambda terms: terms[0], functions["_text"],
                          args.solver_budget):
                    proofs[net] = candidate
                    break
        return proofs[net]

    def map_net(net):
        """The routed netlist's net for a net of the new netlist, creating cells where needed."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in mapped:
                stack.pop()
                continue
            driver = new.driver.get(current)
            if driver is None:
                sys.exit(f"eco_patch: net {current} of the new netlist has no driver")
            inst, pin = driver
            if inst == "port":
                mapped[current] = routed_port_net(pin)
                stack.pop()
                continue
            if new.is_boundary(inst):
                if inst in routed.insts:
                    out = routed.insts[inst][1].get(pin)
                    if out is None:
                        sys.exit(f"eco_patch: {inst}/{pin} is unconnected in the layout")
                    mapped[current] = out
                else:
                    mapped[current] = "eco_net_" + current.strip("_").replace(".", "_")
                stack.pop()
                continue
            # a net that depends on an added register has no counterpart in the layout
            candidate = None
            if new.kind(inst) not in TIES and not reaches_new_leaf(current):
                candidate = reusable(current)
            if candidate is not None:
                mapped[current] = candidate
                reused.add(candidate)
                stack.pop()
                continue
            pins = new.insts[inst][1]
            master = new.insts[inst][0]
            outputs = {p for p in pins if directions[master].get(p) == "OUTPUT"}
            pending = [n for p, n in pins.items() if p not in outputs and n not in mapped]
            if pending:
                stack.extend(pending)
                continue
            cell = "eco_" + inst.strip("_").replace(".", "_")
            connections = {p: mapped[n] for p, n in pins.items() if p not in outputs}
            for output in outputs:
                out_net = "eco_net_" + pins[output].strip("_").replace(".", "_")
                connections[output] = out_net
                mapped.setdefault(pins[output], out_net)
            new_cells.append((cell, master, connections))
            stack.pop()
        return mapped[net]

    def cone_cost(net):
        """New cells that mapping a net would take, without mapping it."""
        seen = set()
        stack = [net]
        cost = 0
        while stack:
            current = stack.pop()
            if current in seen or current in mapped:
                continue
            seen.add(current)
            driver = new.driver.get(current)
            if driver is None or driver[0] == "port" or new.is_boundary(driver[0]):
                continue
            signature = new.signature(current)
            if (by_signature.get(signature) and new.kind(driver[0]) not in TIES
                    and not reaches_new_leaf(current)):
                continue
            cost += 1
            master, pins = new.insts[driver[0]]
            stack.extend(n for p, n in pins.items() if directions[master].get(p) != "OUTPUT")
        return cost

    def cone_nets(net, limit=4000):
        seen = []
        stack = [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.append(current)
            driver = new.driver.get(current)
            if driver is None or driver[0] == "port" or new.is_boundary(driver[0]):
                continue
            master, pins = new.insts[driver[0]]
            stack.extend(n for p, n in pins.items() if directions[master].get(p) != "OUTPUT")
        return seen

    # Candidates for the gate: every net in the cones of the changed sinks, and the AND or OR of a net that reads an
    # added register with any other of them.
    pool = []
    pooled = set()
    for sink in changed:
        for candidate in cone_nets(new_sinks[sink]):
            if candidate not in pooled and not weak(new.signature(candidate)):
                pooled.add(candidate)
                pool.append(candidate)
    fresh = [net for net in pool if reaches_new_leaf(net)]
    pairs = {
        "and": ("AND2x2_ASAP7_75t_L", lambda a, b: a & b, False),
        "or": ("OR2x2_ASAP7_75t_L", lambda a, b: a | b, False),
        "and_not": ("AND2x2_ASAP7_75t_L", lambda a, b: a & ~b & MASK, True),
        "or_not": ("OR2x2_ASAP7_75t_L", lambda a, b: a | (~b & MASK), True),
    }
    costs = {net: cone_cost(net) for net in pool}
    candidates = [((net,), new.signature(net), costs[net]) for net in pool]
    for first in fresh:
        for second in pool:
            if second == first:
                continue
            for kind, (master, operation, inverted) in pairs.items():
                candidates.append(((first, kind, second), operation(new.signature(first), new.signature(second)),
                                   costs[first] + costs[second] + 1 + inverted))

    # A changed sink keeps its routed cone where the new function is the old one gated by one candidate: one gate
    # then goes in front of the sink, and only the candidate's cone is new. The routed cone has been sized and placed
    # for timing, so a small gate cone is taken even where the new cone would share more cells.
    SMALL_GATE_CONE = 6
    smt_gates = {"and": "(and {} {})", "or": "(or {} {})", "and_not": "(and {} (not {}))", "or_not": "(or {} (not {}))"}

    def gate_proved(expression, kind, routed_net, sink_net):
        cones = [(routed, routed_net)] + [(new, net) for net in expression[::2]] + [(new, sink_net)]

        def left(terms):
            gate_term = terms[1] if len(expression) == 1 else smt_gates[expression[1]].format(terms[1], terms[2])
            return smt_gates[kind].format(terms[0], gate_term)

        return proved(cones, left, functions["_text"], args.solver_budget)

    plans = {}
    for sink in changed:
        inst, pin = sink
        if inst == "port" or inst in added_registers or inst not in routed.insts:
            continue
        routed_net = routed.insts[inst][1].get(pin)
        target = new.signature(new_sinks[sink])
        if routed_net is None or weak(target):
            continue
        old = routed.signature(routed_net)
        full = cone_cost(new_sinks[sink])
        best = None
        for expression, value, cost in candidates:
            for kind, (master, operation, inverted) in pairs.items():
                total = cost + 1 + inverted
                if (total < full or total <= SMALL_GATE_CONE) and (best is None or total < best[0]) \
                        and operation(old, value) == target:
                    best = (total, expression, kind, routed_net)
        if best is not None and gate_proved(best[1], best[2], best[3], new_sinks[sink]):
            plans[sink] = best

    gate_count = [0]

    def gate(kind, left, right):
        master, operation, inverted = pairs[kind]
        index = gate_count[0]
        gate_count[0] += 1
        if inverted:
            inverted_net = f"eco_gate_net_{index}_inverted"
            new_cells.append((f"eco_gate_{index}_inverter", "INVx1_ASAP7_75t_L", {"A": right, "Y": inverted_net}))
            right = inverted_net
        out_net = f"eco_gate_net_{index}"
        new_cells.append((f"eco_gate_{index}", master, {"A": left, "B": right, "Y": out_net}))
        return out_net

    built = {}

    def build(expression):
        if expression not in built:
            if len(expression) == 1:
                built[expression] = map_net(expression[0])
            else:
                first, kind, second = expression
                built[expression] = gate(kind, map_net(first), map_net(second))
        return built[expression]

    rectified = []
    reconnect = []
    for sink in changed:
        inst, pin = sink
        if inst == "port":
            sys.exit(f"eco_patch: a changed output port is not handled ({pin})")
        if inst in added_registers:
            continue
        if sink in plans:
            cost, expression, kind, routed_net = plans[sink]
            # The gate takes the old function ahead of the buffers that held the sink's hold time: the gate now
            # gives that delay, the buffers drop out, and hold is repaired again on the patch's nets.
            while True:
                driver = routed.driver.get(routed_net)
                if driver is None or driver[0] == "port" or routed.kind(driver[0]) not in BUFFERS:
                    break
                if len(routed.loads.get(routed_net, [])) != 1:
                    break
                routed_net = routed.insts[driver[0]][1]["A"]
            reconnect.append((inst, pin, gate(kind, routed_net, build(expression))))
            rectified.append((sink, kind, " ".join(expression), cost))
        else:
            reconnect.append((inst, pin, map_net(new_sinks[sink])))

    flops = []
    for inst in added_registers:
        master, pins = new.insts[inst]
        if new.kind(inst) not in ("DFFHQN",):
            sys.exit(f"eco_patch: an added {master} is not handled ({inst})")
        data = map_net(pins["D"])
        out = mapped.get(pins["QN"]) or ("eco_net_" + pins["QN"].strip("_").replace(".", "_"))
        mapped[pins["QN"]] = out
        flops.append((inst, pins["CLK"], data, out))

    # a new flop's output may feed cones mapped before the flop was seen
    with open(args.edits, "w") as out:
        out.write("# generated by scripts/eco_patch.py\n")
        for cell, master, connections in new_cells:
            pins = " ".join(f"{p} {{{n}}}" for p, n in sorted(connections.items()))
            out.write(f"eco_cell {{{cell}}} {master} {{{pins}}}\n")
        for inst, clock, data, q in flops:
            clock_port = new.driver.get(clock)
            clock_name = clock_port[1] if clock_port and clock_port[0] == "port" else clock
            out.write(f"eco_flop {{{inst}}} {{{clock_name}}} {{{data}}} {{{q}}}\n")
        for inst, pin, net in reconnect:
            out.write(f"eco_connect {{{inst}}} {pin} {{{net}}}\n")
        for edit in rectifier.edits:
            if edit[0] == "tie":
                out.write(f"eco_tie {{{edit[1]}}} {edit[2]} {edit[3]}\n")
            elif edit[0] == "cell":
                pins = " ".join(f"{p} {{{n}}}" for p, n in sorted(edit[3].items()))
                out.write(f"eco_cell {{{edit[1]}}} {edit[2]} {{{pins}}}\n")
            else:
                out.write(f"eco_connect {{{edit[1]}}} {edit[2]} {{{edit[3]}}}\n")
        for inst in freed_registers:
            out.write(f"eco_free_register {{{inst}}}\n")

    with open(args.report, "w") as report:
        report.write(f"changed sinks {len(changed)}\n")
        for sink in changed:
            report.write(f"  {sink[0]}/{sink[1]}\n")
        report.write(f"changed sinks corrected in place {len(rectified_in_place)}\n")
        for sink in rectified_in_place:
            report.write(f"  {sink[0]}/{sink[1]}\n")
        report.write(f"edits in place {len(rectifier.edits)}\n")
        for note in rectifier.notes:
            report.write(f"  {note}\n")
        report.write(f"barely excited sinks proved unchanged by the solver {len(proved_sinks)}\n")
        for sink in proved_sinks:
            report.write(f"  {sink[0]}/{sink[1]}\n")
        report.write(f"sinks kept on their routed cone behind one gate {len(rectified)}\n")
        for sink, kind, candidate, cost in rectified:
            report.write(f"  {sink[0]}/{sink[1]} {kind} {candidate} ({cost} new cells)\n")
        report.write(f"added registers {len(added_registers)}\n")
        for inst in added_registers:
            report.write(f"  {inst}\n")
        report.write(f"removed registers, kept with their data input tied {len(freed_registers)}\n")
        for inst in freed_registers:
            report.write(f"  {inst}\n")
        report.write(f"new cells {len(new_cells)}\n")
        for cell, master, connections in new_cells:
            report.write(f"  {cell} {master}\n")
        report.write(f"nets of the layout reused {len(reused)}\n")
    print(f"eco_patch: {len(changed)} changed sinks, {len(added_registers)} added registers, "
          f"{len(new_cells)} new cells, {len(reused)} reused nets")


if __name__ == "__main__":
    main()
