import random

import pytest

import pdu_model as model
from pdu_model import END, OPCODE


def hex_bytes(text):
    return [int(value, 16) for value in text.split()]


def filled_line(prefix, filler=0x90):
    return prefix + [filler] * (model.LINE_BYTES - len(prefix))


def end_mark(kind=0):
    return END | kind << 2


# decoded lengths from the length decoding tables

SPEC_EXAMPLES = [
    ("90", 1, 0, 0),
    ("48 89 E5", 3, 1, 0),
    ("8B 04 24", 3, 0, 0),
    ("8B 04 25 00 00 00 00", 7, 0, 0),
    ("8B 05 00 00 00 00", 6, 0, 0),
    ("8B 44 24 08", 4, 0, 0),
    ("F0 48 0F C1 41 08", 6, 3, 0),
    ("48 B8 11 22 33 44 55 66 77 88", 10, 1, 0),
    ("66 B8 34 12", 4, 1, 0),
    ("66 48 B8 11 22 33 44 55 66 77 88", 11, 2, 0),
    ("48 66 B8 34 12", 5, 2, 0),
    ("66 48 81 C4 00 01 00 00", 8, 2, 0),
    ("A1 11 22 33 44 55 66 77 88", 9, 0, 0),
    ("67 A1 11 22 33 44", 6, 1, 0),
    ("F7 05 00 00 00 00 11 22 33 44", 10, 0, 0),
    ("66 F7 C0 34 12", 5, 1, 0),
    ("F6 D8", 2, 0, 0),
    ("C8 10 00 01", 4, 0, 0),
    ("75 FE", 2, 0, 1),
    ("0F 84 10 00 00 00", 6, 1, 1),
    ("66 E8 00 00 00 00", 6, 1, 2),
    ("EB 00", 2, 0, 2),
    ("FF 15 00 00 00 00", 6, 0, 3),
    ("FF E0", 2, 0, 3),
    ("C2 08 00", 3, 0, 3),
    ("C5 F8 77", 3, 2, 0),
    ("C4 E3 79 0F C1 04", 6, 3, 0),
    ("C4 E8 78 10 00", 4, 3, 0),
    ("62 F1 7C 48 58 44 24 01", 8, 4, 0),
    ("66 0F 3A 0F C1 08", 6, 3, 0),
    ("0F 0F C1 B4", 4, 1, 0),
    ("F3 0F 1E FA", 4, 2, 0),
    ("0F 20 04", 3, 1, 0),
    ("06", 1, 0, 0),
    ("00 00", 2, 0, 0),
    ("66 " * 13 + "90", 14, 13, 0),
    ("66 " * 14 + "90", 15, 14, 0),
    ("66 " * 15, 15, 14, 0),
    ("66 " * 11 + "FF 14 25 00 00 00 00", 15, 11, 0),
]

# common encodings, lengths counted by hand from the instruction set reference
HAND_CHECKED = [
    ("E8 10 20 30 40", 5, 0, 2),
    ("C3", 1, 0, 3),
    ("CC", 1, 0, 0),
    ("CD 80", 2, 0, 0),
    ("0F 05", 2, 1, 0),
    ("0F 0B", 2, 1, 0),
    ("48 8D 05 78 56 34 12", 7, 1, 0),
    ("F3 48 AB", 3, 2, 0),
    ("0F 1F 44 00 00", 5, 1, 0),
    ("66 0F 1F 84 00 00 00 00 00", 9, 2, 0),
    ("66 2E 0F 1F 84 00 00 00 00 00", 10, 3, 0),
    ("C4 E2 7D 18 05 00 00 00 00", 9, 3, 0),
    ("F2 0F 10 04 C8", 5, 2, 0),
    ("41 FF D3", 3, 1, 3),
    ("FF 24 C5 00 10 00 00", 7, 0, 3),
    ("E3 FE", 2, 0, 1),
    ("48 C7 C0 01 00 00 00", 7, 1, 0),
    ("C6 05 00 00 00 00 01", 7, 0, 0),
    ("66 C7 45 F8 00 00", 6, 1, 0),
    ("48 69 C0 10 27 00 00", 7, 1, 0),
    ("6B C0 0A", 3, 0, 0),
    ("A8 01", 2, 0, 0),
    ("C4 E3 7D 18 C1 01", 6, 3, 0),
    ("62 F2 7D 48 18 05 00 00 00 00", 10, 4, 0),
    ("F3 0F B8 C0", 4, 2, 0),
    ("0F 01 D0", 3, 1, 0),
    ("0F AE F0", 3, 1, 0),
    ("0F 38 00 C1", 4, 2, 0),
    ("66 0F 3A 0B C1 04", 6, 3, 0),
    ("EA", 1, 0, 0),
    ("48 A3 88 77 66 55 44 33 22 11", 10, 1, 0),
    ("C3 C3", 1, 0, 3),
    ("FF 10", 2, 0, 3),
    ("FF 30", 2, 0, 0),
]


@pytest.mark.parametrize("text, length, offset, kind", SPEC_EXAMPLES + HAND_CHECKED)
def test_decode_known_sequences(text, length, offset, kind):
    assert model.decode(hex_bytes(text)) == (length, offset, kind)


PREFIXES = [0x66, 0x67, 0xF0, 0xF2, 0xF3, 0x2E, 0x3E, 0x26, 0x64, 0x65, 0x40, 0x48, 0x4F]
LEADS = [0x0F, 0xC4, 0xC5, 0x62, 0x8B, 0xFF, 0xF6, 0xF7, 0x81, 0x69, 0xA1, 0xB8, 0xC8, 0xE8, 0x70]


def prefixed_window(generator, size):
    """Up to 15 prefixes, a lead byte, then random bytes, to reach the cap often."""
    window = [generator.choice(PREFIXES) for _ in range(generator.randint(0, 15))]
    window.append(generator.choice(LEADS + [generator.randrange(256)]))
    window += [generator.randrange(256) for _ in range(size)]
    return window[:size]


def test_decode_ignores_bytes_past_window():
    generator = random.Random(11)
    for _ in range(20000):
        window = prefixed_window(generator, 40)
        assert model.decode(window, reach=40) == model.decode(window)


def test_decode_results_in_range():
    generator = random.Random(12)
    capped = 0
    for _ in range(20000):
        length, offset, kind = model.decode(prefixed_window(generator, 15))
        assert 1 <= length <= 15
        assert 0 <= offset <= min(14, length - 1)
        assert 0 <= kind <= 3
        capped += length == 15
    assert capped > 1000


# walk, start offset and slices


def test_start_offset_example():
    line = filled_line(hex_bytes("B8 74 10 90 90"))

    marks = model.walk(line, start=1)
    assert marks[0] == 0
    assert marks[1] == OPCODE
    assert marks[2] == end_mark(model.CLASS_CONDITIONAL)
    assert marks[3] == OPCODE | END
    assert marks[4] == OPCODE | END

    marks = model.walk(line, start=0)
    assert marks[0] == OPCODE
    assert marks[1] == marks[2] == marks[3] == 0
    assert marks[4] == END
    assert model.branch_ends(marks) == []


def test_instruction_past_line_has_no_end():
    line = filled_line(hex_bytes("90"), filler=0x90)
    line[60:64] = hex_bytes("E8 00 00 00")
    marks = model.walk(line)
    assert marks[60] == OPCODE
    assert not any(value & END for value in marks[60:])


def test_slices_agree_with_walk():
    generator = random.Random(13)
    common = [0x66, 0x48, 0x0F, 0xC4, 0x62, 0xC5, 0xF0, 0x90, 0xE8, 0x74, 0xFF, 0x8B, 0x04, 0x25, 0xC3]
    for trial in range(4000):
        line = [generator.choice(common + [generator.randrange(256)]) for _ in range(64)]
        start = generator.randrange(64) if trial % 3 == 0 else 0
        assert model.slice_marks(line, start) == model.walk(line, start)


def test_marks_below_start_are_zero():
    generator = random.Random(14)
    for _ in range(2000):
        line = [generator.randrange(256) for _ in range(64)]
        start = generator.randrange(64)
        marks = model.walk(line, start)
        assert marks[:start] == [0] * start
        for value in marks:
            assert value >> 2 == 0 or value & END


# selectors


def direct_next_branch(marks, entry):
    ends = model.branch_ends(marks)
    before = sum(1 for b in ends if b < entry)
    after = any(b >= entry for b in ends)
    return before + 1 if before < 3 and after else 0


def test_selector_example_odd_entry():
    line = filled_line(hex_bytes("90 90 90 90 C3 74 10"))
    marks = model.walk(line)
    assert marks[4] == OPCODE | end_mark(model.CLASS_INDIRECT)
    assert marks[6] == end_mark(model.CLASS_CONDITIONAL)
    fields = model.selectors(marks)
    assert fields[:5] == [1, 1, 1, 2, 0]
    assert model.next_branch(fields, marks, 4) == 1
    assert model.next_branch(fields, marks, 5) == 2
    assert fields[2] != model.next_branch(fields, marks, 5)


def test_selector_both_bytes_of_pair():
    line = filled_line(hex_bytes("90 90 90 90 90 90 90 C3 C3 C3"))
    marks = model.walk(line)
    fields = model.selectors(marks)
    assert fields[3:6] == [1, 2, 0]
    assert model.next_branch(fields, marks, 7) == 1
    assert model.next_branch(fields, marks, 9) == 3


def test_selector_fifth_branch_at_odd_entry():
    line = filled_line(hex_bytes("C3 C3 C3 90 C3 C3"))
    marks = model.walk(line)
    fields = model.selectors(marks)
    assert fields[2] == 0
    assert model.next_branch(fields, marks, 5) == 0


def test_selector_spec_example():
    line = filled_line([])
    line[4] = line[5] = 0xC3
    line[19:21] = hex_bytes("75 F0")
    line[39:41] = hex_bytes("EB 02")
    marks = model.walk(line)
    assert model.branch_ends(marks) == [4, 5, 20, 40]
    fields = model.selectors(marks)
    assert fields == [1] * 3 + [3] * 8 + [0] * 21
    assert model.next_branch(fields, marks, 5) == 2
    assert model.next_branch(fields, marks, 7) == 3


def test_selectors_match_direct_rule():
    generator = random.Random(15)
    choices = [hex_bytes(t) for t in ("C3", "90", "74 00", "EB 00", "FF D0", "E8 00 00 00 00", "48 89 E5")]
    for _ in range(3000):
        stream = []
        while len(stream) < 64:
            stream += generator.choice(choices)
        marks = model.walk(stream[:64])
        fields = model.selectors(marks)
        for entry in range(64):
            assert model.next_branch(fields, marks, entry) == direct_next_branch(marks, entry)


# line codes


def test_hsiao_columns():
    columns = model.HSIAO_COLUMNS
    assert columns[:5] == [0x07, 0x0B, 0x0D, 0x0E, 0x13]
    assert columns[56:] == [0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57]
    syndromes = columns + [1 << j for j in range(8)]
    assert len(set(syndromes)) == 72
    assert all(model.parity(value) == 1 for value in syndromes)


HSIAO_ROW_MASKS = [
    0xDF04225844B12CB7, 0xEF0844A88952555B, 0xF710893112649A6D, 0x7B2111C22388E38E,
    0xBD421E043C0F03F0, 0x3E83E007C00FFC00, 0xC0FC0007FFF00000, 0x00FFFFF800000000,
]


def test_hsiao_row_masks_and_examples():
    assert model.hsiao_check(0x0123456789ABCDEF) == 0x42
    assert model.hsiao_check(2**64 - 1) == 0xD8
    generator = random.Random(21)
    for _ in range(2000):
        word = generator.getrandbits(64)
        check = model.hsiao_check(word)
        for bit, mask in enumerate(HSIAO_ROW_MASKS):
            assert check >> bit & 1 == model.parity(word & mask)


def test_hsiao_single_and_double_errors():
    generator = random.Random(16)
    for _ in range(300):
        word = generator.getrandbits(64)
        check = model.hsiao_check(word)
        codeword = word | check << 64
        singles = set()
        for bit in range(72):
            flipped = codeword ^ 1 << bit
            syndrome = model.hsiao_check(flipped & (2**64 - 1)) ^ flipped >> 64
            expected = model.HSIAO_COLUMNS[bit] if bit < 64 else 1 << (bit - 64)
            assert syndrome == expected
            singles.add(syndrome)
        assert len(singles) == 72
        first, second = generator.sample(range(72), 2)
        flipped = codeword ^ 1 << first ^ 1 << second
        syndrome = model.hsiao_check(flipped & (2**64 - 1)) ^ flipped >> 64
        assert syndrome != 0 and model.parity(syndrome) == 0


def test_hsiao_lines_never_packed():
    generator = random.Random(17)
    for _ in range(20000):
        data = generator.getrandbits(512)
        check = model.hsiao_line(data)
        assert model.line_kind(data, check) == model.KIND_ORDINARY


def random_fitting_marks(generator):
    marks = [0] * 64
    position = generator.randrange(64)
    for _ in range(generator.randint(0, 4)):
        if position > 63:
            break
        last = generator.randint(position, min(63, position + 14))
        distance = generator.randint(0, min(15, last - position))
        marks[last - distance] |= OPCODE
        marks[last] |= end_mark(generator.randrange(4))
        position = last + 1
    return marks


def test_pack_round_trip():
    generator = random.Random(18)
    lines = []
    for last in range(64):
        for distance in range(min(16, last + 1)):
            for kind in range(4):
                marks = [0] * 64
                marks[last] = end_mark(kind)
                marks[last - distance] |= OPCODE
                lines.append(marks)
    lines += [random_fitting_marks(generator) for _ in range(20000)]
    for marks in lines:
        data = generator.getrandbits(512)
        check = model.pack(data, marks)
        assert check is not None
        assert model.line_kind(data, check) == model.KIND_PACKED
        assert model.unpack(check) == marks
        assert model.fill(data, check, start=generator.randrange(64))[1] == marks


def test_pack_refuses_lines_that_differ():
    generator = random.Random(19)
    misses = 0
    for _ in range(5000):
        line = [generator.randrange(256) for _ in range(64)]
        marks = model.walk(line)
        payload, fits = model.pack_payload(marks)
        assert fits == (model.unpack_payload(payload) == marks)
        if not fits:
            misses += 1
            assert model.pack(0, marks) is None
    assert misses > 0


def test_packed_word_with_flipped_bit():
    generator = random.Random(20)
    for _ in range(100):
        data = generator.getrandbits(512)
        check = model.pack(data, random_fitting_marks(generator))
        for word in range(8):
            for bit in range(72):
                if bit < 64:
                    kind = model.line_kind(data ^ 1 << (64 * word + bit), check)
                else:
                    kind = model.line_kind(data, check ^ 1 << (8 * word + bit - 64))
                assert kind == model.KIND_CHECK_ERROR


def test_bad_tag_is_check_error():
    data = 0
    check = model.packed_check(data, 0b0101)
    assert model.line_kind(data, check) == model.KIND_CHECK_ERROR


def test_spill_check_choice():
    line = filled_line(hex_bytes("90"))
    data = model.line_data(line)
    marks = model.walk(line)
    assert model.pack(data, marks) is None
    assert model.spill_check(data, marks) == model.hsiao_line(data)

    marks = [0] * 64
    marks[63] = OPCODE | END
    packed = model.spill_check(data, marks)
    assert model.line_kind(data, packed) == model.KIND_PACKED
    assert model.spill_check(data, marks, pack_enable=False) == model.hsiao_line(data)
