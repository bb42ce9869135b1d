import struct
from dataclasses import dataclass

from .decoder import (
    Beat, Descriptor, BEAT_BYTES, CHUNK_START, CHUNK_END, INT32, FLOAT, DOUBLE,
    DATA_PAGE, DATA_PAGE_V2, DICTIONARY_PAGE, PLAIN, RLE, DELTA_BINARY_PACKED,
)
from .levels import bit_width
from .thrift import BOOL_TRUE, BOOL_FALSE, BYTE, I16, I32, I64, DOUBLE as T_DOUBLE, BINARY, LIST, SET, MAP, STRUCT

MASK64 = 2**64 - 1

# THRIFT COMPACT WRITER
# A value is a tagged tuple: ("i32", 5), ("binary", b"..."), ("list", "i32", [...]),
# ("map", "i32", "binary", [(k, v)]), ("struct", [(field_id, value), ...]).
# ("i32_raw", n) is an i32 field whose varint is n itself, with no zigzag.
# A field id of ("id_raw", n) is written in the long form with n as its varint.

TYPE_CODES = {
    "bool": BOOL_TRUE, "byte": BYTE, "i16": I16, "i32": I32, "i64": I64,
    "double": T_DOUBLE, "binary": BINARY, "list": LIST, "set": SET, "map": MAP,
    "struct": STRUCT, "i32_raw": I32,
}


def varint(value):
    value &= MASK64
    out = bytearray()
    while True:
        byte = value & 0x7F
        value >>= 7
        if value:
            out.append(byte | 0x80)
        else:
            out.append(byte)
            return bytes(out)


def zigzag(value, bits=64):
    value = signed(value, bits)
    return ((value << 1) ^ (value >> (bits - 1))) & ((1 << bits) - 1)


def write_value(value, in_container=False):
    kind = value[0]
    if kind == "bool":
        return bytes([1 if value[1] else 2]) if in_container else b""
    if kind == "byte":
        return bytes([value[1] & 0xFF])
    if kind in ("i16", "i32"):
        return varint(zigzag(value[1], 32))
    if kind == "i32_raw":
        return varint(value[1])
    if kind == "i64":
        return varint(zigzag(value[1], 64))
    if kind == "double":
        return struct.pack("<d", value[1])
    if kind == "binary":
        return varint(len(value[1])) + bytes(value[1])
    if kind in ("list", "set"):
        element, items = value[1], value[2]
        code = TYPE_CODES[element]
        head = bytes([(len(items) << 4) | code]) if len(items) < 15 else bytes([0xF0 | code]) + varint(len(items))
        return head + b"".join(write_value((element, item) if element != "struct" else item, True) for item in items)
    if kind == "map":
        key_type, value_type, items = value[1], value[2], value[3]
        out = bytearray(varint(len(items)))
        if items:
            out.append((TYPE_CODES[key_type] << 4) | TYPE_CODES[value_type])
        for key, item in items:
            out += write_value((key_type, key), True) + write_value((value_type, item), True)
        return bytes(out)
    if kind == "struct":
        return write_struct(value[1])
    raise ValueError(kind)


def write_struct(fields):
    """fields: list of (field_id, value) in the order they are written."""
    out = bytearray()
    last_id = 0
    for field_id, value in fields:
        code = TYPE_CODES[value[0]]
        if value[0] == "bool":
            code = BOOL_TRUE if value[1] else BOOL_FALSE
        if isinstance(field_id, tuple):
            raw = field_id[1]
            out.append(code)
            out += varint(raw)
            field_id = signed((raw >> 1) ^ -(raw & 1), 16)
        elif 0 < field_id - last_id <= 15:
            out.append(((field_id - last_id) << 4) | code)
        else:
            out.append(code)
            out += varint(zigzag(field_id, 16))
        out += write_value(value)
        last_id = field_id
    out.append(0)
    return bytes(out)


def statistics(min_value=b"\x00" * 8, max_value=b"\xff" * 8, null_count=0, distinct=None):
    """A Statistics struct with old and new min/max fields, to exercise the skip."""
    fields = [
        (1, ("binary", max_value)),
        (2, ("binary", min_value)),
        (3, ("i64", null_count)),
    ]
    if distinct is not None:
        fields.append((4, ("i64", distinct)))
    fields += [(5, ("binary", max_value)), (6, ("binary", min_value))]
    return ("struct", fields)


def page_header(page_type, body_bytes, sub_fields, stats=None, extra=(), compressed=None):
    """PageHeader bytes. sub_fields are the sub-header's (id, value) pairs."""
    sub = list(sub_fields)
    if stats is not None:
        sub.append((5 if page_type == DATA_PAGE else 8, stats))
    sub.sort(key=lambda item: item[0])
    sub_id = {DATA_PAGE: 5, DICTIONARY_PAGE: 7, DATA_PAGE_V2: 8}.get(page_type)
    fields = [
        (1, ("i32", page_type)),
        (2, ("i32", body_bytes)),
        (3, ("i32", body_bytes if compressed is None else compressed)),
    ]
    if sub_id is not None:
        fields.append((sub_id, ("struct", sub)))
    fields += list(extra)
    fields.sort(key=lambda item: item[0])
    return write_struct(fields)


# HYBRID RLE / BIT-PACKED

def pack_bits(values, width):
    total = 0
    for number, value in enumerate(values):
        total |= (value & ((1 << width) - 1)) << (number * width)
    return total.to_bytes((len(values) * width + 7) // 8, "little")


def rle_run(value, count, width):
    return varint(count << 1) + value.to_bytes((width + 7) // 8, "little")


def packed_run(values, width, pad=0):
    """One bit-packed run; values are padded to a whole group with pad."""
    values = list(values)
    while len(values) % 8:
        values.append(pad)
    return varint(((len(values) // 8) << 1) | 1) + pack_bits(values, width)


EMPTY_PACKED_RUN = varint(1)
# The same run of no groups, with a redundant continuation byte in its header
EMPTY_PACKED_RUN_LONG = bytes([0x81, 0x00])
EMPTY_REPEAT_HEADER = varint(0)
EMPTY_REPEAT_HEADER_LONG = bytes([0x80, 0x00])


def empty_repeat_run(number, value_bytes):
    """A stream's number-th repeat run of no items, every fourth with the
    two-byte header.

    Two of every three carry all-ones value bytes, bits above the width
    included, so that one read as an item gives an index beyond a small
    dictionary. The rest carry zeros.
    """
    header = EMPTY_REPEAT_HEADER_LONG if number % 4 == 3 else EMPTY_REPEAT_HEADER
    return header + (b"\x00" if number % 3 == 2 else b"\xff") * value_bytes


def with_empty_runs(runs, value_bytes=None):
    """Runs joined with empty bit-packed runs: one ahead of each run and two
    ahead of every third, every fourth of them in the two-byte form.

    With value_bytes, empty repeat runs go in as well: one right behind every
    second run, and one between the empty bit-packed runs and each run, two
    ahead of every fourth.
    """
    out = bytearray()
    empty_count = 0
    repeat_count = 0
    for number, run in enumerate(runs):
        after_previous = 0
        before_run = 0
        if value_bytes is not None:
            after_previous = number % 2
            before_run = 2 if number % 4 == 3 else 1

        for _ in range(after_previous):
            out += empty_repeat_run(repeat_count, value_bytes)
            repeat_count += 1

        for _ in range(2 if number % 3 == 2 else 1):
            out += EMPTY_PACKED_RUN_LONG if empty_count % 4 == 3 else EMPTY_PACKED_RUN
            empty_count += 1

        for _ in range(before_run):
            out += empty_repeat_run(repeat_count, value_bytes)
            repeat_count += 1

        out += run
    return bytes(out)


def hybrid(values, width, mode="auto"):
    """Hybrid encoding of values.

    mode auto: runs of eight or more equal values as RLE, the rest bit-packed.
    mode rle: every run as RLE, down to runs of one value.
    mode packed: one bit-packed run for everything.
    mode empty_runs: the runs of auto, with empty bit-packed runs among them.
    mode empty_repeats: the runs of empty_runs, with empty repeat runs among them.
    """
    values = list(values)
    if mode == "packed":
        return packed_run(values, width) if values else b""
    runs = []
    pending = []
    position = 0
    while position < len(values):
        end = position
        while end < len(values) and values[end] == values[position]:
            end += 1
        length = end - position
        if mode == "rle":
            runs.append(rle_run(values[position], length, width))
            position = end
        elif length >= 8 and len(pending) % 8 == 0:
            if pending:
                runs.append(packed_run(pending, width))
                pending = []
            runs.append(rle_run(values[position], length, width))
            position = end
        elif length >= 8:
            take = 8 - len(pending) % 8
            pending += values[position : position + take]
            position += take
        else:
            pending += values[position:end]
            position = end
    if pending:
        runs.append(packed_run(pending, width))
    if mode == "empty_runs":
        return with_empty_runs(runs)
    if mode == "empty_repeats":
        return with_empty_runs(runs, (width + 7) // 8)
    return b"".join(runs)


# VALUE ENCODINGS

def to_bits(values, physical_type):
    """Raw little-endian bit patterns for Python numbers of a physical type."""
    if physical_type == FLOAT:
        return [struct.unpack("<I", struct.pack("<f", value))[0] for value in values]
    if physical_type == DOUBLE:
        return [struct.unpack("<Q", struct.pack("<d", value))[0] for value in values]
    bits = 32 if physical_type == INT32 else 64
    return [value & ((1 << bits) - 1) for value in values]


def plain(bits, value_bytes):
    return b"".join(value.to_bytes(value_bytes, "little") for value in bits)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def delta_binary_packed(values, value_bytes, block_size=128, miniblocks=4):
    """DELTA_BINARY_PACKED with deltas taken at the type's width."""
    bits = 8 * value_bytes
    values = [signed(value, bits) for value in values]
    out = bytearray()
    out += varint(block_size) + varint(miniblocks) + varint(len(values))
    out += varint(zigzag(values[0] if values else 0, 64))
    deltas = [signed(values[i] - values[i - 1], bits) for i in range(1, len(values))]
    per_miniblock = block_size // miniblocks
    for start in range(0, len(deltas), block_size):
        block = deltas[start : start + block_size]
        minimum = min(block)
        out += varint(zigzag(minimum, 64))
        shifted = [(delta - minimum) & ((1 << bits) - 1) for delta in block]
        widths = []
        pieces = []
        for piece_start in range(0, block_size, per_miniblock):
            piece = shifted[piece_start : piece_start + per_miniblock]
            if not piece:
                widths.append(0)
                continue
            width = max(value.bit_length() for value in piece)
            piece = piece + [0] * (per_miniblock - len(piece))
            widths.append(width)
            pieces.append(pack_bits(piece, width))
        out += bytes(widths) + b"".join(pieces)
    return bytes(out)


# RECORD SHREDDING

@dataclass
class Shape:
    """A column of nested lists: one nullable flag per list level, then the leaf."""

    physical_type: int
    lists: tuple = ()
    leaf_nullable: bool = False

    def descriptor(self):
        definition = 0
        list_def = []
        elem_def = []
        for nullable in self.lists:
            definition += int(nullable)
            list_def.append(definition)
            definition += 1
            elem_def.append(definition)
        definition += int(self.leaf_nullable)
        pad = [0] * (4 - len(self.lists))
        return Descriptor(self.physical_type, len(self.lists), definition,
                          tuple(list_def + pad), tuple(elem_def + pad))


def shred(records, shape):
    """Repetition levels, definition levels and non-null leaf values of records."""
    descriptor = shape.descriptor()
    reps, defs, leaves = [], [], []

    def visit(value, k, rep):
        if k > descriptor.max_rep:
            if value is None:
                reps.append(rep)
                defs.append(descriptor.elem(descriptor.max_rep))
            else:
                reps.append(rep)
                defs.append(descriptor.max_def)
                leaves.append(value)
            return
        if value is None:
            reps.append(rep)
            defs.append(descriptor.elem(k - 1))
        elif len(value) == 0:
            reps.append(rep)
            defs.append(descriptor.list_def[k - 1])
        else:
            for number, element in enumerate(value):
                visit(element, k + 1, rep if number == 0 else k)

    for record in records:
        visit(record, 1, 0)
    return reps, defs, leaves


# PAGES

def level_streams(reps, defs, descriptor, mode="auto"):
    rep_bytes = hybrid(reps, bit_width(descriptor.max_rep), mode) if descriptor.max_rep else b""
    def_bytes = hybrid(defs, bit_width(descriptor.max_def), mode) if descriptor.max_def else b""
    return rep_bytes, def_bytes


def value_stream(leaves, descriptor, encoding, dictionary=None, index_width=None, index_mode="auto",
                 block_size=128, miniblocks=4):
    bits = to_bits(leaves, descriptor.physical_type)
    if encoding == PLAIN:
        return plain(bits, descriptor.value_bytes)
    if encoding == DELTA_BINARY_PACKED:
        return delta_binary_packed(bits, descriptor.value_bytes, block_size, miniblocks)
    lookup = {value: index for index, value in enumerate(to_bits(dictionary, descriptor.physical_type))}
    indices = [lookup[value] for value in bits]
    width = index_width if index_width is not None else bit_width(max(len(dictionary) - 1, 0))
    return bytes([width]) + hybrid(indices, width, index_mode)


def data_page_v1(num_values, rep_bytes, def_bytes, values, descriptor, encoding,
                 rep_encoding=RLE, def_encoding=RLE, stats=None, extra=()):
    body = bytearray()
    if descriptor.max_rep:
        body += len(rep_bytes).to_bytes(4, "little") + rep_bytes
    if descriptor.max_def:
        body += len(def_bytes).to_bytes(4, "little") + def_bytes
    body += values
    sub = [
        (1, ("i32", num_values)),
        (2, ("i32", encoding)),
        (3, ("i32", def_encoding)),
        (4, ("i32", rep_encoding)),
    ]
    return page_header(DATA_PAGE, len(body), sub, stats, extra) + bytes(body)


def data_page_v2(num_values, rep_bytes, def_bytes, values, encoding, num_nulls=0, num_rows=0,
                 stats=None, extra=(), rep_length=None, def_length=None):
    """A v2 page; rep_length and def_length override the true stream lengths."""
    body = rep_bytes + def_bytes + values
    sub = [
        (1, ("i32", num_values)),
        (2, ("i32", num_nulls)),
        (3, ("i32", num_rows)),
        (4, ("i32", encoding)),
        (5, ("i32", len(def_bytes) if def_length is None else def_length)),
        (6, ("i32", len(rep_bytes) if rep_length is None else rep_length)),
        (7, ("bool", False)),
    ]
    return page_header(DATA_PAGE_V2, len(body), sub, stats, extra) + bytes(body)


def dictionary_page(entries, descriptor, encoding=PLAIN, extra=(), num_values=None):
    body = plain(to_bits(entries, descriptor.physical_type), descriptor.value_bytes)
    count = len(entries) if num_values is None else num_values
    sub = [(1, ("i32", count)), (2, ("i32", encoding)), (3, ("bool", False))]
    return page_header(DICTIONARY_PAGE, len(body), sub, None, extra) + body


def page(records, shape, version=1, encoding=PLAIN, dictionary=None, level_mode="auto",
         index_mode="auto", index_width=None, stats=None, extra=(), rep_encoding=RLE,
         def_encoding=RLE, block_size=128, miniblocks=4):
    """A data page holding whole records."""
    descriptor = shape.descriptor()
    reps, defs, leaves = shred(records, shape)
    rep_bytes, def_bytes = level_streams(reps, defs, descriptor, level_mode)
    values = value_stream(leaves, descriptor, encoding, dictionary, index_width, index_mode,
                          block_size, miniblocks)
    if version == 1:
        return data_page_v1(len(reps), rep_bytes, def_bytes, values, descriptor, encoding,
                            rep_encoding, def_encoding, stats, extra)
    nulls = sum(1 for d in defs if d < descriptor.max_def)
    return data_page_v2(len(reps), rep_bytes, def_bytes, values, encoding, nulls, len(records),
                        stats, extra)


# PACKETS

def packet(data, configuration=False, empty_tail=False, toggle_tuser=False):
    """Cuts packet bytes into beats; only the last beat has a partial tkeep."""
    beats = []
    for start in range(0, max(len(data), 1), BEAT_BYTES):
        piece = data[start : start + BEAT_BYTES]
        beats.append(Beat(0, 0, (1 << len(piece)) - 1, int.from_bytes(piece, "little")))
    if empty_tail:
        if len(data) % BEAT_BYTES:
            raise ValueError("an empty last beat needs a packet of whole beats")
        beats.append(Beat(0, 0, 0, 0))
    beats[0].tuser = int(configuration)
    if toggle_tuser:
        # Only the first beat's tuser is read, so later beats may carry any value.
        for number, beat in enumerate(beats[1:], start=1):
            beat.tuser = number & 1
    beats[-1].tlast = 1
    return beats


def configuration(opcode, descriptor=None, reserved=b"", extra_beats=()):
    """A configuration packet; extra_beats are ignored by the block."""
    data = bytearray(BEAT_BYTES)
    data[0] = opcode
    if descriptor is not None:
        data[1] = descriptor.physical_type
        data[2] = descriptor.max_rep
        data[3] = descriptor.max_def
        data[4:8] = bytes(descriptor.list_def)
        data[8:12] = bytes(descriptor.elem_def)
    data[12 : 12 + len(reserved)] = reserved[:20]
    beats = [Beat(1, 0, (1 << BEAT_BYTES) - 1, int.from_bytes(data, "little"))]
    for tdata in extra_beats:
        beats.append(Beat(0, 0, (1 << BEAT_BYTES) - 1, tdata))
    beats[-1].tlast = 1
    return beats


def chunk_start(descriptor, **options):
    return configuration(CHUNK_START, descriptor, **options)


def chunk_end(**options):
    return configuration(CHUNK_END, **options)
