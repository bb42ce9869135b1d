from dataclasses import dataclass, field

# COMPACT TYPE CODES
STOP = 0
BOOL_TRUE = 1
BOOL_FALSE = 2
BYTE = 3
I16 = 4
I32 = 5
I64 = 6
DOUBLE = 7
BINARY = 8
LIST = 9
SET = 10
MAP = 11
STRUCT = 12

MAX_DEPTH = 4
MAX_VARINT_BYTES = 10

# Known fields by (struct name, field id): (type, name, sub-struct name).
# A known id that arrives with another type is skipped like an unknown field.
PAGE_HEADER_FIELDS = {
    1: (I32, "type", None),
    2: (I32, "uncompressed_page_size", None),
    3: (I32, "compressed_page_size", None),
    4: (I32, "crc", None),
    5: (STRUCT, "data_page_header", "data_page_header"),
    7: (STRUCT, "dictionary_page_header", "dictionary_page_header"),
    8: (STRUCT, "data_page_header_v2", "data_page_header_v2"),
}
SUB_HEADER_FIELDS = {
    "data_page_header": {
        1: (I32, "num_values", None),
        2: (I32, "encoding", None),
        3: (I32, "definition_level_encoding", None),
        4: (I32, "repetition_level_encoding", None),
    },
    "dictionary_page_header": {
        1: (I32, "num_values", None),
        2: (I32, "encoding", None),
    },
    "data_page_header_v2": {
        1: (I32, "num_values", None),
        2: (I32, "num_nulls", None),
        3: (I32, "num_rows", None),
        4: (I32, "encoding", None),
        5: (I32, "definition_levels_byte_length", None),
        6: (I32, "repetition_levels_byte_length", None),
    },
}
REQUIRED_SUB_FIELDS = {
    "data_page_header": ("num_values", "encoding"),
    "dictionary_page_header": ("num_values", "encoding"),
    "data_page_header_v2": (
        "num_values",
        "encoding",
        "definition_levels_byte_length",
        "repetition_levels_byte_length",
    ),
}
SUB_HEADER_FOR_TYPE = {
    0: "data_page_header",
    2: "dictionary_page_header",
    3: "data_page_header_v2",
}


class ThriftError(Exception):
    pass


@dataclass
class PageHeader:
    type: int = 0
    uncompressed_page_size: int = 0
    compressed_page_size: int = 0
    header_bytes: int = 0
    fields: dict = field(default_factory=dict)
    sub_headers: dict = field(default_factory=dict)

    def sub(self):
        """The sub-header that matches the page type, or None."""
        return self.sub_headers.get(SUB_HEADER_FOR_TYPE.get(self.type))


class CompactReader:
    """Reads compact-protocol elements from a byte string up to a limit."""

    def __init__(self, data, limit=None):
        self.data = data
        self.limit = len(data) if limit is None else min(limit, len(data))
        self.position = 0

    def byte(self):
        if self.position >= self.limit:
            raise ThriftError("header runs past its limit")
        value = self.data[self.position]
        self.position += 1
        return value

    def varint(self):
        value = 0
        for count in range(MAX_VARINT_BYTES):
            current = self.byte()
            value |= (current & 0x7F) << (7 * count)
            if not current & 0x80:
                return value & (2**64 - 1)
        raise ThriftError("varint longer than 10 bytes")

    def i32(self):
        # The whole varint is zigzag decoded before the cut to 32 bits, so its
        # bit 32 becomes bit 31 of the field.
        raw = self.varint()
        return ((raw >> 1) ^ -(raw & 1)) & 0xFFFFFFFF

    def skip_bytes(self, count):
        if self.position + count > self.limit:
            raise ThriftError("header runs past its limit")
        self.position += count

    def skip(self, type_code, depth, in_container=False):
        """Skips one value of a type. depth is the nesting of the enclosing container."""
        if type_code in (BOOL_TRUE, BOOL_FALSE):
            if in_container:
                self.byte()
        elif type_code == BYTE:
            self.byte()
        elif type_code in (I16, I32, I64):
            self.varint()
        elif type_code == DOUBLE:
            self.skip_bytes(8)
        elif type_code == BINARY:
            self.skip_bytes(self.varint())
        elif type_code in (LIST, SET):
            self.enter(depth + 1)
            size_type = self.byte()
            size = size_type >> 4
            element = size_type & 0x0F
            if size == 15:
                size = self.varint()
            for _ in range(size):
                self.skip(element, depth + 1, in_container=True)
        elif type_code == MAP:
            self.enter(depth + 1)
            size = self.varint()
            if size:
                types = self.byte()
                for _ in range(size):
                    self.skip(types >> 4, depth + 1, in_container=True)
                    self.skip(types & 0x0F, depth + 1, in_container=True)
        elif type_code == STRUCT:
            self.enter(depth + 1)
            self.struct(depth + 1, {}, None)
        else:
            raise ThriftError(f"unknown compact type {type_code}")

    @staticmethod
    def enter(depth):
        if depth > MAX_DEPTH:
            raise ThriftError("nesting deeper than the header allows")

    def struct(self, depth, known, values):
        """Reads fields to the stop byte, storing known ones in values."""
        last_id = 0
        while True:
            header = self.byte()
            type_code = header & 0x0F
            if type_code == STOP:
                if header != 0:
                    raise ThriftError("malformed stop byte")
                return
            delta = header >> 4
            if delta:
                field_id = last_id + delta
            else:
                # Zigzag decode the whole varint before the cut to 16 bits, so
                # that its bit 16 becomes the sign of the id.
                raw = self.varint()
                field_id = (((raw >> 1) ^ -(raw & 1)) + 0x8000 & 0xFFFF) - 0x8000
            last_id = field_id

            expected = known.get(field_id)
            if expected and expected[0] == type_code:
                _, name, sub_name = expected
                if type_code == I32:
                    values[name] = self.i32()
                else:
                    self.enter(depth + 1)
                    sub_values = {}
                    self.struct(depth + 1, SUB_HEADER_FIELDS[sub_name], sub_values)
                    values[name] = sub_values
            else:
                self.skip(type_code, depth)


def parse_page_header(data, limit=128):
    """Parses a PageHeader from data; raises ThriftError on any fault.

    limit is the number of bytes the header may take (the head store, or the
    packet when it is shorter). Required fields are checked here.
    """
    reader = CompactReader(data, limit)
    values = {}
    reader.struct(1, PAGE_HEADER_FIELDS, values)

    for name in ("type", "uncompressed_page_size"):
        if name not in values:
            raise ThriftError(f"PageHeader lacks {name}")
    header = PageHeader(
        type=values["type"],
        uncompressed_page_size=values["uncompressed_page_size"],
        compressed_page_size=values.get("compressed_page_size", 0),
        header_bytes=reader.position,
        fields=values,
    )
    for sub_name in SUB_HEADER_FIELDS:
        if sub_name in values:
            header.sub_headers[sub_name] = values[sub_name]

    wanted = SUB_HEADER_FOR_TYPE.get(header.type)
    if wanted is not None:
        sub = header.sub_headers.get(wanted)
        if sub is None:
            raise ThriftError(f"PageHeader lacks {wanted}")
        for name in REQUIRED_SUB_FIELDS[wanted]:
            if name not in sub:
                raise ThriftError(f"{wanted} lacks {name}")
    return header


def read_page_headers(data, start, end):
    """Walks the pages of a column chunk in a file image; yields (offset, header)."""
    offset = start
    while offset < end:
        header = parse_page_header(data[offset:end], limit=end - offset)
        yield offset, header
        offset += header.header_bytes + header.compressed_page_size
