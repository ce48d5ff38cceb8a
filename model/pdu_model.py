LINE_BYTES = 64
SLICES = 8
SLICE_BYTES = 8
WINDOW_BYTES = 15
LOOKAHEAD_BYTES = 14
MAX_LENGTH = 15

END = 1
OPCODE = 2

CLASS_NONE = 0
CLASS_CONDITIONAL = 1
CLASS_DIRECT = 2
CLASS_INDIRECT = 3

KIND_ORDINARY = 0
KIND_PACKED = 1
KIND_CHECK_ERROR = 2

PACK_TAG = 0b1010
PACK_RECORDS = 4


# operand codes, row = high nibble, column = low nibble

ONE_BYTE_GRID = """
M  M  M  M  b  z  X  X  M  M  M  M  b  z  X  E
M  M  M  M  b  z  X  X  M  M  M  M  b  z  X  X
M  M  M  M  b  z  P  X  M  M  M  M  b  z  P  X
M  M  M  M  b  z  P  X  M  M  M  M  b  z  P  X
P  P  P  P  P  P  P  P  P  P  P  P  P  P  P  P
N  N  N  N  N  N  N  N  N  N  N  N  N  N  N  N
X  X  V  M  P  P  P  P  z  Mz b  Mb N  N  N  N
b  b  b  b  b  b  b  b  b  b  b  b  b  b  b  b
Mb Mz X  Mb M  M  M  M  M  M  M  M  M  M  M  M
N  N  N  N  N  N  N  N  N  N  X  N  N  N  N  N
a  a  a  a  N  N  N  N  b  z  N  N  N  N  N  N
b  b  b  b  b  b  b  b  v  v  v  v  v  v  v  v
Mb Mb w  N  V  V  Mb Mz wb N  w  N  N  b  X  N
M  M  M  M  X  X  X  N  M  M  M  M  M  M  M  M
b  b  b  b  b  b  b  b  d  d  X  b  N  N  N  N
P  N  P  P  N  N  G  G  N  N  N  N  N  N  M  M
"""

TWO_BYTE_GRID = """
M  M  M  M  X  N  N  N  N  N  X  N  X  M  N  Mb
M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M
R  R  R  R  X  X  X  X  M  M  M  M  M  M  M  M
N  N  N  N  N  N  X  N  E  X  E  X  X  X  X  X
M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M
M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M
M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M
Mb Mb Mb Mb M  M  M  N  M  M  X  X  M  M  M  M
d  d  d  d  d  d  d  d  d  d  d  d  d  d  d  d
M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M
N  N  N  M  Mb M  X  X  N  N  N  M  Mb M  M  M
M  M  M  M  M  M  M  M  M  M  Mb M  M  M  M  M
M  M  Mb M  Mb Mb Mb M  N  N  N  N  N  N  N  N
M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M
M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M
M  M  M  M  M  M  M  M  M  M  M  M  M  M  M  M
"""


def parse_grid(text):
    codes = text.split()
    assert len(codes) == 256
    return codes


ONE_BYTE_MAP = parse_grid(ONE_BYTE_GRID)
TWO_BYTE_MAP = parse_grid(TWO_BYTE_GRID)

LEGACY_PREFIXES = frozenset([0xF0, 0xF2, 0xF3, 0x2E, 0x36, 0x3E, 0x26, 0x64, 0x65, 0x66, 0x67])
VEX_0F_IMM8 = frozenset([0x70, 0x71, 0x72, 0x73, 0xC2, 0xC4, 0xC5, 0xC6])
MODRM_CODES = frozenset(["M", "Mb", "Mz", "G", "R"])


def is_prefix(value):
    return value in LEGACY_PREFIXES or 0x40 <= value <= 0x4F


def is_rex(value):
    return 0x40 <= value <= 0x4F


def operand_code(opcode_map, opcode):
    if opcode_map == "one":
        return ONE_BYTE_MAP[opcode]
    if opcode_map == "0f":
        return TWO_BYTE_MAP[opcode]
    if opcode_map == "0f38":
        return "M"
    if opcode_map == "0f3a":
        return "Mb"
    if opcode_map == "vex0f":
        if opcode == 0x77:
            return "N"
        return "Mb" if opcode in VEX_0F_IMM8 else "M"
    if opcode_map == "vex0f38":
        return "M"
    if opcode_map == "vex0f3a":
        return "Mb"
    return "X"


def branch_class(opcode_map, opcode, reg):
    if opcode_map == "one":
        if 0x70 <= opcode <= 0x7F or 0xE0 <= opcode <= 0xE3:
            return CLASS_CONDITIONAL
        if opcode in (0xE8, 0xE9, 0xEB):
            return CLASS_DIRECT
        if opcode in (0xC2, 0xC3, 0xCA, 0xCB, 0xCF):
            return CLASS_INDIRECT
        if opcode == 0xFF and 2 <= reg <= 5:
            return CLASS_INDIRECT
    if opcode_map == "0f" and 0x80 <= opcode <= 0x8F:
        return CLASS_CONDITIONAL
    return CLASS_NONE


def modrm_tail(modrm, sib):
    mod = modrm >> 6
    rm = modrm & 7
    if mod == 3:
        return 0
    if mod == 0:
        if rm == 4:
            return 1 + (4 if (sib & 7) == 5 else 0)
        return 4 if rm == 5 else 0
    displacement = 1 if mod == 1 else 4
    return displacement + (1 if rm == 4 else 0)


def decode(window, reach=WINDOW_BYTES):
    """Length, opcode offset and branch class of the instruction at b0 of a window."""
    window = list(window[:reach])
    window += [0] * (reach - len(window))

    # a read past b14 only happens when the raw length is over 15, and the cap then hides its value
    def byte(index):
        return window[index] if index < reach else 0

    # prefixes
    count = 0
    while count < WINDOW_BYTES and is_prefix(window[count]):
        count += 1
    if count == WINDOW_BYTES:
        return MAX_LENGTH, WINDOW_BYTES - 1, CLASS_NONE
    operand_size = 0x66 in window[:count]
    address_size = 0x67 in window[:count]
    wide = count >= 1 and is_rex(window[count - 1]) and bool(window[count - 1] & 8)

    # opcode form
    lead = window[count]
    if lead == 0xC5:
        offset = count + 2
        opcode_map = "vex0f"
    elif lead == 0xC4:
        offset = count + 3
        opcode_map = {1: "vex0f", 2: "vex0f38", 3: "vex0f3a"}.get(byte(count + 1) & 0x1F, "invalid")
    elif lead == 0x62:
        offset = count + 4
        opcode_map = {1: "vex0f", 2: "vex0f38", 3: "vex0f3a"}.get(byte(count + 1) & 0x03, "invalid")
    elif lead == 0x0F:
        second = byte(count + 1)
        if second == 0x38:
            offset = count + 2
            opcode_map = "0f38"
        elif second == 0x3A:
            offset = count + 2
            opcode_map = "0f3a"
        else:
            offset = count + 1
            opcode_map = "0f"
    else:
        offset = count
        opcode_map = "one"
    opcode = byte(offset)
    code = operand_code(opcode_map, opcode)
    assert code not in ("P", "E", "V"), (opcode_map, hex(opcode))

    # operands
    z_size = 2 if operand_size and not wide else 4
    length = offset + 1
    reg = 0
    if code in MODRM_CODES:
        modrm = byte(offset + 1)
        reg = (modrm >> 3) & 7
        length += 1
        if code != "R":
            length += modrm_tail(modrm, byte(offset + 2))
    immediate = {
        "N": 0, "M": 0, "R": 0, "X": 0,
        "Mb": 1, "b": 1, "w": 2, "wb": 3, "d": 4,
        "Mz": z_size, "z": z_size,
        "v": 8 if wide else z_size,
        "a": 4 if address_size else 8,
    }
    if code == "G":
        length += 0 if reg > 1 else (1 if opcode == 0xF6 else z_size)
    else:
        length += immediate[code]

    # cap and class
    if length > MAX_LENGTH:
        return MAX_LENGTH, min(offset, WINDOW_BYTES - 1), CLASS_NONE
    if code == "X":
        return length, offset, CLASS_NONE
    return length, offset, branch_class(opcode_map, opcode, reg)


def line_window(line, position, size=WINDOW_BYTES):
    return [line[i] if i < LINE_BYTES else 0 for i in range(position, position + size)]


def decode_line(line):
    return [decode(line_window(line, position)) for position in range(LINE_BYTES)]


def walk(line, start=0):
    """Marks of a line resolved from its start offset, one nibble per byte."""
    table = decode_line(line)
    marks = [0] * LINE_BYTES
    position = start
    while position < LINE_BYTES:
        length, offset, kind = table[position]
        if position + offset < LINE_BYTES:
            marks[position + offset] |= OPCODE
        last = position + length - 1
        if last < LINE_BYTES:
            marks[last] |= END | (kind << 2)
        position += length
    return marks


def boundaries(line, start=0):
    table = decode_line(line)
    starts = []
    position = start
    while position < LINE_BYTES:
        starts.append(position)
        position += table[position][0]
    return starts


# slice walk tables and resolution


def slice_tables(line, index, start=0):
    """Exit, crossing record and own-mark row of every entry offset of one slice."""
    base = index * SLICE_BYTES
    window = line_window(line, base, SLICE_BYTES + LOOKAHEAD_BYTES)
    table = [decode(window[p:p + WINDOW_BYTES]) for p in range(SLICE_BYTES)]
    exits = []
    records = []
    rows = []
    for entry in range(SLICE_BYTES):
        if start // SLICE_BYTES > index:
            exits.append(start % SLICE_BYTES)
            records.append(None)
            rows.append([0] * SLICE_BYTES)
            continue
        position = start % SLICE_BYTES if start // SLICE_BYTES == index else entry
        row = [0] * SLICE_BYTES
        record = None
        while position < SLICE_BYTES:
            length, offset, kind = table[position]
            last = position + length - 1
            if position + offset < SLICE_BYTES:
                row[position + offset] |= OPCODE
            if last < SLICE_BYTES:
                row[last] |= END | (kind << 2)
            else:
                record = (kind, last, position + offset)
            position += length
        exits.append(position - SLICE_BYTES)
        records.append(record)
        rows.append(row)
    return exits, records, rows


def record_bits(record):
    if record is None:
        return 0
    kind, last, opcode_position = record
    return 1 << 12 | kind << 10 | last << 5 | opcode_position


def resolve_entries(exit_tables):
    entries = [0]
    for index in range(SLICES - 1):
        entry = entries[-1]
        entries.append(exit_tables[index][entry] if entry < SLICE_BYTES else entry - SLICE_BYTES)
    return entries


def place_record(row, record, shift):
    if record is None:
        return
    kind, last, opcode_position = record
    if 0 <= opcode_position - shift < SLICE_BYTES:
        row[opcode_position - shift] |= OPCODE
    if 0 <= last - shift < SLICE_BYTES:
        row[last - shift] |= END | (kind << 2)


def slice_marks(line, start=0):
    """Marks built the way the slices build them, for comparison with walk()."""
    tables = [slice_tables(line, index, start) for index in range(SLICES)]
    entries = resolve_entries([table[0] for table in tables])
    marks = []
    for index in range(SLICES):
        entry = entries[index]
        row = list(tables[index][2][entry]) if entry < SLICE_BYTES else [0] * SLICE_BYTES
        # a record exists only for entries 0 to 7; an entry of 8 or more selects none
        for back, shift in ((1, 8), (2, 16)):
            if index - back >= 0 and entries[index - back] < SLICE_BYTES:
                place_record(row, tables[index - back][1][entries[index - back]], shift)
        marks += row
    return marks


# selectors


def branch_ends(marks):
    return [b for b in range(LINE_BYTES) if marks[b] & END and marks[b] >> 2]


def selectors(marks):
    ends = branch_ends(marks)
    fields = []
    for pair in range(LINE_BYTES // 2):
        before = sum(1 for b in ends if b < 2 * pair)
        after = any(b >= 2 * pair for b in ends)
        fields.append(before + 1 if before < 3 and after else 0)
    return fields


def next_branch(fields, marks, entry):
    """Number of the next branch (1 to 3, 0 for none) for a fetch that enters at a byte."""
    pair = entry // 2
    if entry % 2 == 0:
        return fields[pair]

    def is_branch(b):
        return bool(marks[b] & END) and marks[b] >> 2 != 0

    if is_branch(entry):
        # a zero field can't count up: both bytes end branches and three came before the pair
        if fields[pair] == 0:
            return 0
        number = fields[pair] + 1 if is_branch(entry - 1) else fields[pair]
        return number if number <= 3 else 0
    return fields[pair + 1] if pair + 1 < LINE_BYTES // 2 else 0


# line codes


def hsiao_columns():
    weight3 = [v for v in range(256) if bin(v).count("1") == 3]
    weight5 = [v for v in range(256) if bin(v).count("1") == 5]
    assert len(weight3) == 56
    return weight3 + weight5[:8]


HSIAO_COLUMNS = hsiao_columns()


def hsiao_check(word):
    check = 0
    for i in range(64):
        if word >> i & 1:
            check ^= HSIAO_COLUMNS[i]
    return check


def parity(value):
    return bin(value).count("1") & 1


def line_words(data):
    return [data >> (64 * w) & (2**64 - 1) for w in range(8)]


def check_bytes(check):
    return [check >> (8 * w) & 0xFF for w in range(8)]


def join_bytes(values, width=8):
    total = 0
    for i, value in enumerate(values):
        total |= value << (width * i)
    return total


def hsiao_line(data):
    return join_bytes([hsiao_check(word) for word in line_words(data)])


def payload_of(check):
    return join_bytes([byte >> 1 for byte in check_bytes(check)], 7)


def line_kind(data, check):
    odd = [parity(word) ^ parity(byte) for word, byte in zip(line_words(data), check_bytes(check))]
    if all(odd) and payload_of(check) & 0xF == PACK_TAG:
        return KIND_PACKED
    if not any(odd):
        return KIND_ORDINARY
    return KIND_CHECK_ERROR


def records_of(payload):
    records = []
    for i in range(PACK_RECORDS):
        field = payload >> (4 + 13 * i) & 0x1FFF
        records.append((field >> 7, field >> 3 & 0xF, field >> 1 & 3, field & 1))
    return records


def unpack_payload(payload):
    marks = [0] * LINE_BYTES
    for last, distance, kind, valid in records_of(payload):
        if not valid:
            continue
        marks[last] |= END | (kind << 2)
        if last >= distance:
            marks[last - distance] |= OPCODE
    return marks


def unpack(check):
    return unpack_payload(payload_of(check))


def pack_payload(marks):
    """Payload of the first four end marks, and whether it gives the marks back exactly."""
    payload = PACK_TAG
    ends = [b for b in range(LINE_BYTES) if marks[b] & END][:PACK_RECORDS]
    for i, last in enumerate(ends):
        opcodes = [b for b in range(last + 1) if marks[b] & OPCODE]
        distance = last - opcodes[-1] if opcodes else 0
        if distance > 15:
            distance = 0
        field = last << 7 | distance << 3 | (marks[last] >> 2 & 3) << 1 | 1
        payload |= field << (4 + 13 * i)
    return payload, unpack_payload(payload) == list(marks)


def packed_check(data, payload):
    values = []
    for w, word in enumerate(line_words(data)):
        byte = (payload >> (7 * w) & 0x7F) << 1
        values.append(byte | (1 ^ parity(word) ^ parity(byte)))
    return join_bytes(values)


def pack(data, marks):
    """Packed check bits of a line, or None when its marks don't fit."""
    payload, fits = pack_payload(marks)
    return packed_check(data, payload) if fits else None


def spill_check(data, marks, pack_enable=True):
    packed = pack(data, marks) if pack_enable else None
    return hsiao_line(data) if packed is None else packed


# fill


def line_bytes(data):
    return [data >> (8 * b) & 0xFF for b in range(LINE_BYTES)]


def line_data(values):
    return join_bytes(values)


def marks_word(marks):
    return join_bytes(marks, 4)


def selectors_word(fields):
    return join_bytes(fields, 2)


def fill(data, check, start=0):
    """Kind, stored marks and selectors of one fill."""
    kind = line_kind(data, check)
    if kind == KIND_PACKED:
        marks = unpack(check)
    else:
        marks = walk(line_bytes(data), start)
    return kind, marks, selectors(marks)
