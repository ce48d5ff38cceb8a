#!/usr/bin/env python3

import argparse
import os
import random

import pdu_model as model

CASES = 1024
SEED = 0x50445501

FILES = [
    ("lines_data.hex", 128),
    ("lines_check.hex", 16),
    ("lines_start.hex", 2),
    ("lines_marks.hex", 64),
    ("lines_sel.hex", 16),
    ("lines_spill_pack.hex", 16),
    ("lines_spill_plain.hex", 16),
    ("lines_kind.hex", 2),
]


def hex_bytes(text):
    return [int(value, 16) for value in text.split()]


def padded(values, filler=0x90):
    assert len(values) <= model.LINE_BYTES
    return values + [filler] * (model.LINE_BYTES - len(values))


# directed cases


def nop_line():
    return padded([]), 0


def start_line():
    return padded(hex_bytes("B8 74 10 90 90")), None


def crossing_line():
    # the line opens with the last three bytes of a MOV RAX, imm64 from the line before
    body = hex_bytes("66 77 88 48 89 E5 74 10 E8 00 01 00 00 48 8B 45 F8 C3")
    return padded(body), None


def odd_entry_line():
    return padded(hex_bytes("90 90 90 90 C3 74 10")), 0


def selector_example_line():
    line = padded([])
    line[4] = 0xC3
    line[5] = 0xC3
    line[19:21] = hex_bytes("75 F0")
    line[39:41] = hex_bytes("EB 02")
    return line, 0


def branch_line():
    body = hex_bytes(
        "74 00 0F 85 00 00 00 00 E3 00 E8 00 00 00 00 E9 00 00 00 00 EB 00 FF D0 "
        "FF 25 00 00 00 00 C2 08 00 C3 CB CF 66 E8 00 00 00 00 3E 74 00 E2 FE FF 18 "
        "FF 2C 24 41 FF E3"
    )
    return padded(body), 0


def prefix_line():
    body = hex_bytes(
        "66 B8 34 12 48 66 B8 34 12 66 48 81 C4 00 01 00 00 67 A1 11 22 33 44 "
        "F0 48 0F C1 41 08 48 B8 11 22 33 44 55 66 77 88 A1 11 22 33 44 55 66 77 88 "
        "F7 05 00 00 00 00 11 22 33 44 8B 44 24 08"
    )
    return padded(body), 0


def vex_line():
    body = hex_bytes(
        "C5 F8 77 C4 E3 79 0F C1 04 C4 E8 78 10 62 F1 7C 48 58 44 24 01 "
        "C4 E2 7D 18 05 00 00 00 00 62 F2 7D 48 18 05 00 00 00 00 C5 FC 28 C1"
    )
    return padded(body), 0


def escape_line():
    body = hex_bytes(
        "0F 38 00 C1 66 0F 3A 0F C1 08 0F 0F C1 B4 F3 0F 1E FA 0F 20 04 0F 05 0F 0B "
        "0F 1F 44 00 00 66 0F 1F 84 00 00 00 00 00 0F A2 0F BA E0 03 0F C7 0D 00 00 00 00"
    )
    return padded(body), 0


def capped_line():
    line = padded(hex_bytes("66 " * 11 + "FF 14 25 00 00 00 00"))
    line[60:64] = hex_bytes("E8 00 00 00")
    return line, 0


def spill_pack_line():
    line = padded(hex_bytes("90 " * 40 + "48 B8 11 22 33 44 55 66 77 88 E8 00 01 00 00 0F 84 00 02 00 00 C2 08 00"))
    return line, 40


def packed_line():
    line = padded(hex_bytes("55 " * 16 + "48 C7 84 24 10 00 00 00 01 00 00 00 " * 4))
    return line, 16


DIRECTED = [
    ("nop_line", "Every byte is a NOP, so every byte is an instruction end and an opcode byte."),
    ("start_known", "B8h at byte 0 ends an instruction of the line before, JE at bytes 1 and 2, start offset 1."),
    ("start_unknown", "The same bytes with start offset 0: MOV EAX, imm32 covers the JE, which gets no marks."),
    ("crossing_in", "The last three bytes of a MOV RAX, imm64 cross into the line, start offset 0."),
    ("crossing_in_start", "The same line with start offset 3, the first true boundary."),
    ("selector_odd_entry", "RET at byte 4, JE at bytes 5 and 6, for an entry at byte 5."),
    ("selector_example", "Branches end at bytes 4, 5, 20 and 40, the selector example of the specification."),
    ("branch_classes", "Conditional, direct, indirect and return branches, with and without prefixes."),
    ("prefixes_rex", "Operand-size, address-size, LOCK and REX prefixes with their immediate and offset sizes."),
    ("vex_evex", "VEX and EVEX forms, an invalid VEX map and VZEROUPPER without ModRM."),
    ("escape_maps", "0F, 0F 38, 0F 3A and 3DNow opcodes, MOV from CR0 and multi-byte NOPs."),
    ("capped_length", "A prefixed instruction over 15 bytes is capped, and a CALL at byte 60 runs past the line."),
    ("spill_packs", "An ordinary fill with start offset 40 and four instructions, so its spill is packed."),
    ("packed", "A packed line whose records give four instructions from byte 16."),
    ("packed_bad_tag", "The packed line's data with odd parity in every word and a wrong tag."),
    ("mixed_parity", "An ordinary line with one check bit flipped in word 3."),
]


def directed_cases():
    cases = []
    line, start = nop_line()
    cases.append(ordinary(line, start))
    line, _ = start_line()
    cases.append(ordinary(line, 1))
    cases.append(ordinary(line, 0))
    line, _ = crossing_line()
    cases.append(ordinary(line, 0))
    cases.append(ordinary(line, 3))
    for builder in (odd_entry_line, selector_example_line, branch_line, prefix_line, vex_line, escape_line,
                    capped_line, spill_pack_line):
        line, start = builder()
        cases.append(ordinary(line, start))
    line, start = packed_line()
    data = model.line_data(line)
    check = model.pack(data, model.walk(line, start))
    assert check is not None
    cases.append((data, check, 0))
    cases.append((data, model.packed_check(data, 0b0101), 0))
    line, _ = branch_line()
    data = model.line_data(line)
    cases.append((data, model.hsiao_line(data) ^ 1 << (8 * 3 + 5), 0))
    assert len(cases) == len(DIRECTED)
    return cases


def ordinary(line, start):
    data = model.line_data(line)
    return data, model.hsiao_line(data), start


# generated instruction streams

ONE_BYTE_OPCODES = [v for v in range(256) if model.ONE_BYTE_MAP[v] not in ("P", "E", "V")]
TWO_BYTE_OPCODES = [v for v in range(256) if model.TWO_BYTE_MAP[v] != "E"]
BRANCHES = ["70", "75", "7F", "E0", "E3", "E8", "E9", "EB", "0F 84", "0F 8F", "FF", "C3", "C2", "CA", "CB"]
LEGACY = [0x66, 0x67, 0xF2, 0xF3, 0xF0, 0x2E, 0x3E, 0x26, 0x64, 0x65]


def modrm_byte(generator):
    mod = generator.choice([0, 0, 1, 1, 2, 3, 3])
    return mod << 6 | generator.randrange(64)


def instruction(generator):
    head = []
    roll = generator.random()
    if roll < 0.15:
        head += [generator.choice(LEGACY)]
    if roll > 0.9:
        head += [generator.choice(LEGACY) for _ in range(generator.randint(1, 4))]
    if generator.random() < 0.3:
        head.append(0x40 | generator.randrange(16))

    form = generator.random()
    if form < 0.15:
        head += hex_bytes(generator.choice(BRANCHES))
        if head[-1] == 0xFF:
            head.append(generator.choice([0x10, 0x15, 0x24, 0x25, 0xD0, 0xE0, 0x14, 0x50]) | generator.randrange(2))
    elif form < 0.55:
        head.append(generator.choice(ONE_BYTE_OPCODES))
    elif form < 0.8:
        head += [0x0F, generator.choice(TWO_BYTE_OPCODES)]
    elif form < 0.85:
        head += [0x0F, generator.choice([0x38, 0x3A]), generator.randrange(256)]
    elif form < 0.9:
        head += [0xC5, generator.randrange(256), generator.randrange(256)]
    elif form < 0.95:
        head += [0xC4, 0xE0 | generator.randint(1, 3), generator.randrange(256), generator.randrange(256)]
    else:
        head += [0x62, 0xF0 | generator.randint(1, 3), generator.randrange(256), generator.randrange(256),
                 generator.randrange(256)]

    tail = [modrm_byte(generator)] + [generator.randrange(256) for _ in range(20)]
    window = (head + tail)[:model.WINDOW_BYTES]
    length = model.decode(window)[0]
    return window[:length]


def stream(generator, size):
    values = []
    starts = []
    while len(values) < size:
        starts.append(len(values))
        values += instruction(generator)
    return values, starts


def stream_line(generator):
    values, starts = stream(generator, 100)
    offset = generator.randrange(20)
    line = values[offset:offset + model.LINE_BYTES]
    known = min(s for s in starts if s >= offset) - offset
    start = known if known < model.LINE_BYTES and generator.random() < 0.5 else 0
    return line, start


def fitting_line(generator):
    while True:
        line, _ = stream_line(generator)
        start = generator.randrange(24, 64)
        if model.pack(0, model.walk(line, start)) is not None:
            return line, start


def random_payload(generator):
    payload = model.PACK_TAG
    ends = sorted(generator.sample(range(64), generator.randint(0, 4)))
    for i, last in enumerate(ends):
        field = last << 7 | generator.randrange(16) << 3 | generator.randrange(4) << 1 | 1
        payload |= field << (4 + 13 * i)
    return payload


def generated_case(generator):
    roll = generator.random()
    if roll < 0.45:
        line, start = stream_line(generator)
        return ordinary(line, start)
    if roll < 0.55:
        line, start = fitting_line(generator)
        return ordinary(line, start)
    if roll < 0.7:
        line = [generator.randrange(256) for _ in range(64)]
        start = generator.randrange(64) if generator.random() < 0.3 else 0
        return ordinary(line, start)
    if roll < 0.85:
        if generator.random() < 0.5:
            line, start = fitting_line(generator)
            data = model.line_data(line)
            check = model.pack(data, model.walk(line, start))
        else:
            data = generator.getrandbits(512)
            check = model.packed_check(data, random_payload(generator))
        start = generator.randrange(64) if generator.random() < 0.3 else 0
        return data, check, start
    line, start = stream_line(generator)
    data = model.line_data(line)
    if roll < 0.9:
        check = model.hsiao_line(data)
        for word in generator.sample(range(8), generator.randint(1, 7)):
            check ^= 1 << (8 * word + generator.randrange(8))
        return data, check, start
    if roll < 0.95:
        tag = generator.choice([t for t in range(16) if t != model.PACK_TAG])
        payload = random_payload(generator) & ~0xF | tag
        return data, model.packed_check(data, payload), start
    check = model.hsiao_line(data)
    for word in generator.sample(range(8), generator.randint(1, 8)):
        check ^= 3 << (8 * word + generator.randrange(7))
    return data, check, start


# opcode-form sweep

SWEEP_SEED = SEED + 1
SWEEP_VARIANTS = 2
DECODER_WINDOW = model.SLICE_BYTES + model.LOOKAHEAD_BYTES
PREFIX_BYTES = sorted(model.LEGACY_PREFIXES) + list(range(0x40, 0x50))
VECTOR_MAPS = {"vex0f": 1, "vex0f38": 2, "vex0f3a": 3}
VECTOR_IMM8 = sorted(model.VEX_0F_IMM8)
VECTOR_PLAIN = [0x10, 0x14, 0x28, 0x58, 0x59, 0x6F, 0xD4, 0xEF, 0x77]


def modrm_bytes(generator, room):
    """A ModRM byte with its SIB and displacement, in at most room bytes."""
    while True:
        modrm = generator.randrange(256)
        sib = generator.randrange(256)
        size = 1 + model.modrm_tail(modrm, sib)
        if size <= room:
            values = [modrm]
            if modrm >> 6 != 3 and modrm & 7 == 4:
                values.append(sib)
            return values + [generator.randrange(256) for _ in range(size - len(values))]


def operand_bytes(generator, code, room, z_size):
    """ModRM, SIB, displacement and immediate of an operand code, or None when they need more than room bytes."""
    immediate = {"N": 0, "M": 0, "R": 0, "Mb": 1, "b": 1, "w": 2, "d": 4, "Mz": z_size, "z": z_size}[code]
    if room < immediate + (1 if code in MODRM_FORMS else 0):
        return None
    values = []
    if code == "R":
        values = [0xC0 | generator.randrange(64)]
    elif code in MODRM_FORMS:
        values = modrm_bytes(generator, room - immediate)
    return values + [generator.randrange(256) for _ in range(immediate)]


MODRM_FORMS = ("M", "Mb", "Mz", "R")


def first_fitting(generator, room, z_size, candidates):
    """The first of the (lead bytes, map, opcode) candidates, in random order, whose operands fit in room bytes."""
    generator.shuffle(candidates)
    for lead, opcode_map, opcode in candidates:
        code = model.operand_code(opcode_map, opcode)
        tail = operand_bytes(generator, code, room - len(lead) - 1, z_size)
        if tail is not None:
            return lead + [opcode] + tail
    return None


def vector_lead(generator, kind, opcode_map, variant):
    # the first variant puts 8x behind the lead byte, where the 0F map has its conditional branches
    high = 0x80 if variant == 0 else generator.randrange(256)
    if kind == "VEX2":
        return [0xC5, high & 0xF0 | generator.randrange(16)]
    if kind == "VEX3":
        return [0xC4, high & 0xE0 | VECTOR_MAPS[opcode_map], generator.randrange(256)]
    return [0x62, high & 0xF0 | generator.randrange(4) << 2 | VECTOR_MAPS[opcode_map], generator.randrange(256),
            generator.randrange(256)]


def form_candidates(generator, form, variant):
    if form == "one-byte branch":
        opcodes = [0x70 | generator.randrange(16), 0xE0 | generator.randrange(4), 0xE8, 0xE9, 0xEB, 0xC3, 0xCB, 0xCF,
                   0xC2, 0xCA, 0xFF]
        return [([], "one", opcode) for opcode in opcodes]
    if form == "one-byte ModRM and immediate":
        return [([], "one", opcode) for opcode in (0x80, 0x83, 0xC0, 0xC1, 0xC6, 0x6B, 0x81, 0x69, 0xC7)]
    if form == "0F":
        opcodes = [0x05, 0x0B, 0x31, 0xA2, 0x20, 0x22, 0x10, 0x1F, 0x28, 0xAF, 0xB6, 0x40 | generator.randrange(16),
                   0x70, 0x73, 0xA4, 0xBA, 0xC2, 0xC6]
        return [([0x0F], "0f", opcode) for opcode in opcodes]
    if form == "0F 8x":
        return [([0x0F], "0f", 0x80 | generator.randrange(16))]
    if form == "0F 38":
        return [([0x0F, 0x38], "0f38", generator.randrange(256)) for _ in range(4)]
    if form == "0F 3A":
        return [([0x0F, 0x3A], "0f3a", generator.randrange(256)) for _ in range(4)]
    kind, opcode_map, opcodes = VECTOR_FORMS[form]
    if opcodes is None:
        opcodes = [generator.randrange(256) for _ in range(4)]
    return [(vector_lead(generator, kind, opcode_map, variant), opcode_map, opcode) for opcode in opcodes]


VECTOR_FORMS = {
    "VEX2": ("VEX2", "vex0f", VECTOR_PLAIN),
    "VEX2 imm8": ("VEX2", "vex0f", VECTOR_IMM8),
    "VEX3 map 1": ("VEX3", "vex0f", VECTOR_PLAIN),
    "VEX3 map 1 imm8": ("VEX3", "vex0f", VECTOR_IMM8),
    "VEX3 map 2": ("VEX3", "vex0f38", None),
    "VEX3 map 3": ("VEX3", "vex0f3a", None),
    "EVEX map 1": ("EVEX", "vex0f", VECTOR_PLAIN),
    "EVEX map 1 imm8": ("EVEX", "vex0f", VECTOR_IMM8),
    "EVEX map 2": ("EVEX", "vex0f38", None),
    "EVEX map 3": ("EVEX", "vex0f3a", None),
}

SWEEP_FORMS = ["one-byte branch", "one-byte ModRM and immediate", "0F", "0F 8x", "0F 38", "0F 3A"] + list(VECTOR_FORMS)


def sweep_instruction(generator, form, prefixes, variant, capped=False):
    """Prefix bytes and one instruction of a form after them, or None when it can't be done in 15 bytes. A capped
    instruction is cut after its 15th byte, since no decoder reads further."""
    head = [generator.choice(PREFIX_BYTES) for _ in range(prefixes)]
    wide = prefixes > 0 and model.is_rex(head[-1]) and bool(head[-1] & 8)
    z_size = 2 if 0x66 in head and not wide else 4
    room = model.MAX_LENGTH if capped else model.MAX_LENGTH - prefixes
    body = first_fitting(generator, room, z_size, form_candidates(generator, form, variant))
    if body is None:
        return None
    values = (head + body)[:model.MAX_LENGTH]
    assert model.decode(values + [0x90] * model.WINDOW_BYTES)[0] == len(values), (form, values)
    return values


def sweep_items(generator):
    """For each form and decoder window byte, instructions that start at own byte s of a slice with the form at
    that byte of its window."""
    items = []
    for form in SWEEP_FORMS:
        for form_byte in range(DECODER_WINDOW):
            starts = [s for s in range(model.SLICE_BYTES) if s <= form_byte and form_byte - s < model.WINDOW_BYTES]
            generator.shuffle(starts)
            variant = 0
            for own in starts:
                values = sweep_instruction(generator, form, form_byte - own, variant)
                if values is not None:
                    items.append((own, values))
                    variant += 1
                    if variant == SWEEP_VARIANTS:
                        break
            # where no prefixed instruction of the form fits, a capped one still reaches the decoder
            if variant == 0:
                own = min(form_byte, model.SLICE_BYTES - 1)
                items.append((own, sweep_instruction(generator, form, form_byte - own, 0, capped=True)))
    generator.shuffle(items)
    return items


def sweep_lines(generator):
    """Lines that hold the sweep's instructions on true boundaries, reached from the start offset over NOPs."""
    items = sweep_items(generator)
    lines = []
    while items:
        start = generator.randrange(1, 16) if generator.random() < 0.5 else 0
        line = [generator.randrange(256) for _ in range(start)]
        placed = []
        index = 0
        while index < len(items):
            own, values = items[index]
            at = len(line) + (own - len(line)) % model.SLICE_BYTES
            if at + len(values) <= model.LINE_BYTES:
                line += [0x90] * (at - len(line)) + values
                placed.append(at)
                items.pop(index)
            else:
                index += 1
        line += [0x90] * (model.LINE_BYTES - len(line))
        assert set(placed) <= set(model.boundaries(line, start))
        lines.append((line, start))
    return lines


# output


def expected(data, check, start):
    kind, marks, fields = model.fill(data, check, start)
    return [
        data,
        check,
        start,
        model.marks_word(marks),
        model.selectors_word(fields),
        model.spill_check(data, marks, pack_enable=True),
        model.hsiao_line(data),
        kind,
    ]


README = """Fill cases
==========

The fill cases below were made by model/gen_cases.py from the reference model (model/pdu_model.py) with a fixed seed,
and ``make cases`` makes them again and fails when they differ. They are not edited by hand.

bist_faults.txt is written by hand: the memory-test runs of the own check bist_netlist, one faulty macro and the
first-failure record that the specification's fault list gives for it on each line (doc/own_checks.rst).

Each file holds one hexadecimal word per line, most significant digit first, and case n is on line n (0 to 1023), so
that the testbench reads every file with $readmemh.

===================== ====== ================================================================================
file                  bits   contents
===================== ====== ================================================================================
lines_data.hex        512    l2_fill_data, byte b in bits 8b+7 to 8b
lines_check.hex       64     l2_fill_check
lines_start.hex       8      l2_fill_start (0 to 63)
lines_marks.hex       256    the marks that the block stores for the fill, nibble b for byte b
lines_sel.hex         64     the selectors of those marks, as fetch_rsp_sel
lines_spill_pack.hex  64     the check bits of a spill of the line after this fill, with CTRL.PACK_EN = 1
lines_spill_plain.hex 64     the Hsiao check bits over the data, the spill check bits with CTRL.PACK_EN = 0
lines_kind.hex        8      0 ordinary, 1 packed, 2 check error (sets FILL_CHECK_ERROR)
===================== ====== ================================================================================

A packed fill ignores its start offset, so some packed cases carry a nonzero start offset that must have no effect.

Cases 0 to 15 are directed:

==== ==================== ==============================================================================================
case name                 line
==== ==================== ==============================================================================================
{rows}
==== ==================== ==============================================================================================

Cases 16 to {sweep_last} sweep the opcode forms over the length decoders of a slice. The decoder at own byte s takes
the opcode form of an instruction with p prefixes from byte s + p of the slice's 22-byte window (its own 8 bytes and 14
of lookahead), so every window byte from 0 to 21 has a form decoder. For each window byte and each form, two
instructions start at different own bytes, behind legacy and REX prefixes, wherever the form fits in 15 bytes. The
forms are one-byte branches, one-byte opcodes with ModRM and an immediate, 0F opcodes, 0F 8x, 0F 38, 0F 3A, VEX2 with
and without imm8, and VEX3 and EVEX in maps 1, 2 and 3, map 1 with and without imm8. The first instruction of a VEX or
EVEX form has a byte 8x after its lead byte, where the 0F map has its conditional branches. Where no instruction of a
form fits at a window byte, one capped instruction, cut after its 15th byte, takes its place. Each line holds several
of these instructions, each on a true boundary that the walk reaches from the start offset over NOPs, and half of the
lines have a start offset from 1 to 15 after random bytes.

Cases {generated_first} to 1023 are generated: instruction streams cut at a random byte, with the start offset either 0
or the first true boundary, ordinary lines whose marks fit the packed format, random bytes, packed lines built from the
walk of a stream or from random records, and check-error lines (mixed parity, or odd parity with a wrong tag). Some
ordinary lines carry a double-bit error in a word, which keeps the parity even, so they are ordinary.
"""


def readme(sweep_count):
    rows = "\n".join("%-4d %-20s %s" % (n, name, text) for n, (name, text) in enumerate(DIRECTED))
    first = len(DIRECTED)
    return README.format(rows=rows, sweep_last=first + sweep_count - 1, generated_first=first + sweep_count)


def main():
    parser = argparse.ArgumentParser()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    args = parser.parse_args()

    generator = random.Random(SEED)
    cases = directed_cases()
    sweep = [ordinary(line, start) for line, start in sweep_lines(random.Random(SWEEP_SEED))]
    cases += sweep
    while len(cases) < CASES:
        cases.append(generated_case(generator))
    rows = [expected(*case) for case in cases]

    os.makedirs(args.out, exist_ok=True)
    for column, (name, digits) in enumerate(FILES):
        with open(os.path.join(args.out, name), "w") as handle:
            for row in rows:
                handle.write("%0*x\n" % (digits, row[column]))
    with open(os.path.join(args.out, "README.rst"), "w") as handle:
        handle.write(readme(len(sweep)))


if __name__ == "__main__":
    main()
