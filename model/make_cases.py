import argparse
import random
import tempfile
from dataclasses import dataclass
from pathlib import Path

from . import encoder
from .decoder import (
    BEAT_BYTES, Descriptor, run_model, INT32, INT64, FLOAT, DOUBLE, PLAIN, PLAIN_DICTIONARY,
    RLE_DICTIONARY, DELTA_BINARY_PACKED, BIT_PACKED, DATA_PAGE, DATA_PAGE_V2, DICTIONARY_PAGE, RLE,
)
from .encoder import Shape
from .ideal import LANES, VALUE_WORD_BYTES, stream_ideal
from .thrift import parse_page_header
from .vectors import write_case

CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"
MAX_BODY = 8192
LONG_CHUNK_RECORDS = 2_100_000   # bit 21 of the chunk's record count is set


class Stream:
    """Input beats of a case, built packet by packet, the case's cycle limit
    if it has one, its block spans, and the lanes of the build that plays it."""

    def __init__(self, lanes=LANES):
        self.beats = []
        self.limit = None
        self.spans = None
        self.lanes = lanes

    def start(self, descriptor, **options):
        self.beats += encoder.chunk_start(descriptor, **options)

    def end(self, **options):
        self.beats += encoder.chunk_end(**options)

    def page(self, data, **options):
        self.beats += encoder.packet(data, **options)

    def pages(self, pages, **options):
        for data in pages:
            self.page(data, **options)

    def chunk(self, descriptor, pages, **options):
        self.start(descriptor)
        self.pages(pages, **options)
        self.end()


# RECORDS

def random_records(rng, shape, count, values, null=0.1, empty=0.1, length=(1, 4), leaf_null=None):
    """Records of a shape; nulls appear only where the shape allows them."""
    leaf_null = null if leaf_null is None else leaf_null

    def build(level):
        if level == len(shape.lists):
            if shape.leaf_nullable and rng.random() < leaf_null:
                return None
            return values(rng)
        if shape.lists[level] and rng.random() < null:
            return None
        if rng.random() < empty:
            return []
        return [build(level + 1) for _ in range(rng.randint(*length))]

    return [build(0) for _ in range(count)]


def int_values(bits, spread=None):
    spread = spread or 2 ** (bits - 1)
    return lambda rng: rng.randint(-spread, spread - 1)


def float_values(rng):
    """Numbers that FLOAT holds exactly, over a wide range of exponents."""
    return rng.randint(-2**20, 2**20) * 2.0 ** rng.randint(-24, 24)


def body_bytes(page_bytes):
    return len(page_bytes) - parse_page_header(page_bytes).header_bytes


def paginate(records, shape, limit=MAX_BODY, **options):
    """Data pages of whole records, each body at most limit bytes."""
    pages = []
    position = 0
    guess = 64
    while position < len(records):
        count = min(guess, len(records) - position)
        while True:
            data = encoder.page(records[position : position + count], shape, **options)
            if body_bytes(data) <= limit or count == 1:
                break
            count = max(1, int(count * 0.9))
        if body_bytes(data) > limit:
            raise ValueError("one record does not fit a page")
        # Grow while the next try still fits.
        while position + count < len(records):
            bigger = min(len(records) - position, count + max(1, count // 8))
            trial = encoder.page(records[position : position + bigger], shape, **options)
            if body_bytes(trial) > limit:
                break
            count, data = bigger, trial
        pages.append(data)
        position += count
        guess = count
    return pages


def dictionary_of(records, limit):
    seen = {}
    stack = list(records)
    while stack:
        item = stack.pop()
        if isinstance(item, list):
            stack.extend(item)
        elif item is not None:
            seen.setdefault(item, None)
    entries = sorted(seen)
    if len(entries) > limit:
        raise ValueError("dictionary too large")
    return entries


# PAGES WRITTEN BY PYARROW

def arrow_type(shape):
    import pyarrow as pa

    leaf = {INT32: pa.int32(), INT64: pa.int64(), FLOAT: pa.float32(), DOUBLE: pa.float64()}[shape.physical_type]
    field = pa.field("element", leaf, nullable=shape.leaf_nullable)
    for nullable in reversed(shape.lists):
        field = pa.field("element", pa.list_(field), nullable=nullable)
    return field


def pyarrow_chunk(shape, records, **write_options):
    """Pages of one column chunk written by pyarrow, and its descriptor from the Parquet schema.

    The writer checks the page size only after each batch, so the page size
    target is lowered until every body is within the block's limit.
    """
    import pyarrow as pa
    import pyarrow.parquet as pq

    from .parquet_io import column_chunks

    field = arrow_type(shape)
    schema = pa.schema([pa.field("column", field.type, nullable=field.nullable)])
    table = pa.Table.from_arrays([pa.array(records, type=field.type)], schema=schema)
    options = dict(compression="NONE", write_statistics=True, data_page_size=4096, write_batch_size=128)
    options.update(write_options)
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "chunk.parquet"
        while True:
            pq.write_table(table, path, **options)
            [(_, _, descriptor, pages)] = list(column_chunks(path))
            if all(body_bytes(data) <= MAX_BODY for data in pages):
                break
            options["data_page_size"] = int(options["data_page_size"] * 0.85)
    if descriptor != shape.descriptor():
        raise ValueError("descriptor from the Parquet schema differs from the shape")
    return descriptor, pages


# HEADER PADDING

def padded_header_page(records, shape, header_bytes, **options):
    """A page whose header is exactly header_bytes long, grown by an unknown binary field."""
    for length in range(header_bytes):
        extra = ((20, ("binary", bytes((i * 37) & 0xFF for i in range(length)))),)
        data = encoder.page(records, shape, extra=extra, **options)
        if parse_page_header(data, limit=len(data)).header_bytes == header_bytes:
            return data
    raise ValueError("header size not reachable")


def beat_aligned(make):
    """make(extra) gives a page; an unknown binary field is grown until the page fills whole beats."""
    for length in range(40):
        extra = ((20, ("binary", bytes((0x55, 0xAA) * 20)[:length])),)
        data = make(extra)
        if len(data) % 32 == 0:
            return data
    raise ValueError("no padding aligns the page")


# CASES

def case_workload():
    rng = random.Random(101)
    stream = Stream()

    # Flat required INT64, v1 with absent level streams labelled BIT_PACKED, and one
    # page with an 8,192-byte body under a 128-byte header.
    shape = Shape(INT64)
    records = [rng.randint(-2**63, 2**63 - 1) for _ in range(1024 * 3)]
    labels = dict(rep_encoding=BIT_PACKED, def_encoding=BIT_PACKED)
    first = padded_header_page(records[:1024], shape, 128, stats=encoder.statistics(), **labels)
    stream.chunk(shape.descriptor(), [first] + paginate(records[1024:], shape, **labels))

    # Flat optional DOUBLE, v1 PLAIN, repetition label BIT_PACKED
    shape = Shape(DOUBLE, (), True)
    records = random_records(rng, shape, 2500, float_values, leaf_null=0.15)
    stream.chunk(shape.descriptor(), paginate(records, shape, rep_encoding=BIT_PACKED))

    # Flat optional INT64 by pyarrow, dictionary, v1
    shape = Shape(INT64, (), True)
    records = random_records(rng, shape, 6000, lambda r: r.randint(0, 199) * 1000003, leaf_null=0.1)
    descriptor, pages = pyarrow_chunk(shape, records, data_page_version="1.0", use_dictionary=True,
                                      write_batch_size=1024, data_page_size=8000)
    stream.chunk(descriptor, pages)

    # list<INT32> by pyarrow, delta, v2
    shape = Shape(INT32, (True,), True)
    records = random_records(rng, shape, 1500, lambda r: r.randint(-5000, 5000), length=(0, 8))
    descriptor, pages = pyarrow_chunk(shape, records, data_page_version="2.0", use_dictionary=False,
                                      column_encoding={"column": "DELTA_BINARY_PACKED"},
                                      data_page_size=6000, write_batch_size=256)
    stream.chunk(descriptor, pages)

    # Flat required INT32, delta, v1
    shape = Shape(INT32)
    base = 0
    records = []
    for _ in range(9000):
        base = (base + rng.randint(-300, 900)) & 0xFFFFFFFF
        records.append(encoder.signed(base, 32))
    stream.chunk(shape.descriptor(), paginate(records, shape, encoding=DELTA_BINARY_PACKED,
                                              rep_encoding=BIT_PACKED, def_encoding=BIT_PACKED))

    # list<list<FLOAT>> v2 dictionary
    shape = Shape(FLOAT, (True, False), True)
    pool = [float(rng.randint(-30000, 30000)) / 8 for _ in range(300)]
    records = random_records(rng, shape, 900, lambda r: r.choice(pool), length=(1, 5))
    dictionary = dictionary_of(records, 512)
    pages = [encoder.dictionary_page(dictionary, shape.descriptor())]
    pages += paginate(records, shape, version=2, encoding=RLE_DICTIONARY, dictionary=dictionary)
    stream.chunk(shape.descriptor(), pages)

    # list<list<DOUBLE>> by pyarrow, PLAIN, v1
    shape = Shape(DOUBLE, (True, True), True)
    records = random_records(rng, shape, 800, float_values, length=(0, 4))
    descriptor, pages = pyarrow_chunk(shape, records, data_page_version="1.0", use_dictionary=False,
                                      data_page_size=6500, write_batch_size=128)
    stream.chunk(descriptor, pages)

    # Four list levels of INT64, v2 PLAIN and delta pages in one chunk
    shape = Shape(INT64, (True, False, True, False), True)
    records = random_records(rng, shape, 260, lambda r: r.randint(-2**40, 2**40), null=0.05,
                             empty=0.05, length=(1, 4))
    half = len(records) // 2
    pages = paginate(records[:half], shape, version=2)
    pages += paginate(records[half:], shape, version=2, encoding=DELTA_BINARY_PACKED)
    stream.chunk(shape.descriptor(), pages)

    # Flat required DOUBLE by pyarrow, PLAIN, v2, large pages
    shape = Shape(DOUBLE)
    records = [rng.uniform(-1e6, 1e6) for _ in range(8000)]
    descriptor, pages = pyarrow_chunk(shape, records, data_page_version="2.0", use_dictionary=False,
                                      data_page_size=8000, write_batch_size=1000)
    stream.chunk(descriptor, pages)

    # Flat optional INT32 by pyarrow, PLAIN, v2
    shape = Shape(INT32, (), True)
    records = random_records(rng, shape, 20000, int_values(32), leaf_null=0.05)
    descriptor, pages = pyarrow_chunk(shape, records, data_page_version="2.0", use_dictionary=False,
                                      data_page_size=7000, write_batch_size=512)
    stream.chunk(descriptor, pages)

    # list<INT64> PLAIN, v1
    shape = Shape(INT64, (True,), True)
    records = random_records(rng, shape, 2000, int_values(64), null=0.05, empty=0.05, length=(0, 5))
    stream.chunk(shape.descriptor(), paginate(records, shape))

    # Flat required FLOAT by pyarrow, PLAIN, v1
    shape = Shape(FLOAT)
    records = [rng.uniform(-1e3, 1e3) for _ in range(15000)]
    descriptor, pages = pyarrow_chunk(shape, records, data_page_version="1.0", use_dictionary=False,
                                      data_page_size=7500, write_batch_size=512)
    stream.chunk(descriptor, pages)

    # Flat required INT64 by pyarrow, delta, v1
    shape = Shape(INT64)
    records = [i * 1000 + rng.randint(0, 999) for i in range(12000)]
    descriptor, pages = pyarrow_chunk(shape, records, data_page_version="1.0", use_dictionary=False,
                                      column_encoding={"column": "DELTA_BINARY_PACKED"},
                                      data_page_size=7000, write_batch_size=1024)
    stream.chunk(descriptor, pages)
    return stream


def pair_lists(count, value_at):
    """Records four list levels deep with two items in every list, so that
    the meta output is busy as well as the lanes."""
    records = []
    position = 0
    for _ in range(count):
        record = []
        for _ in range(2):
            level2 = []
            for _ in range(2):
                level3 = []
                for _ in range(2):
                    level3.append([value_at(position), value_at(position + 1)])
                    position += 2
                level2.append(level3)
            record.append(level2)
        records.append(record)
    return records


def beat_flip(position):
    """0xAA.. and 0x55.. by turns every four values, so that each 32-byte beat
    and each value word is the complement of the one before it."""
    return encoder.signed(0x5555555555555555 if (position // 4) & 1 else 0xAAAAAAAAAAAAAAAA, 64)


VIRUS_SHAPE = Shape(INT64, (True, True, True, True), True)
VIRUS_DICTIONARY = [beat_flip(0), beat_flip(4)]


def virus_index_page(count):
    """An index page into the two-entry dictionary, count indices of 16 bits."""
    records = pair_lists(count // 16, lambda position: VIRUS_DICTIONARY[(position // 4) & 1])
    return beat_aligned(lambda extra: encoder.page(
        records, VIRUS_SHAPE, encoding=RLE_DICTIONARY, dictionary=VIRUS_DICTIONARY, index_width=16,
        index_mode="packed", level_mode="packed", extra=extra))


def virus_plain_pages():
    """The fullest plain pages of the virus's records, v1 and v2."""
    per_page = 1
    while body_bytes(encoder.page(pair_lists(per_page + 1, beat_flip), VIRUS_SHAPE, level_mode="packed")) <= MAX_BODY:
        per_page += 1
    records = pair_lists(per_page, beat_flip)
    return [beat_aligned(lambda extra: encoder.page(records, VIRUS_SHAPE, version=version, level_mode="packed",
                                                    extra=extra))
            for version in (1, 2)]


def case_virus():
    """Legal pages that keep every input bit, lane and dictionary copy busy."""
    stream = Stream()
    descriptor = VIRUS_SHAPE.descriptor()

    # Index pages draw less than plain pages, so the index window is one page
    # of 768 indices. It drains in 256 cycles while the first plain page
    # arrives, and arrives itself while the dictionary is written, before the
    # first value word. The read checker's negative run drops a read after
    # 200 cycles of it.
    stream.start(descriptor, reserved=bytes([0xAA]) * 20)
    stream.page(beat_aligned(lambda extra: encoder.dictionary_page(VIRUS_DICTIONARY, descriptor, extra=extra)),
                empty_tail=True, toggle_tuser=True)
    stream.page(virus_index_page(768), empty_tail=True, toggle_tuser=True)

    # Full plain pages, v1 and v2 by turns. Thirty-one pages keep the case
    # under 8,000 beats.
    pages = virus_plain_pages()
    for number in range(31):
        stream.page(pages[number & 1], empty_tail=True, toggle_tuser=True)
    stream.end(reserved=bytes(range(20)))
    return stream


def virus_pages_long(rng):
    """The virus's plain pages and beats without its dictionary, for 62 pages."""
    stream = Stream()
    stream.start(VIRUS_SHAPE.descriptor(), reserved=bytes([0xAA]) * 20)
    pages = virus_plain_pages()
    for number in range(62):
        stream.page(pages[number & 1], empty_tail=True, toggle_tuser=True)
    stream.end(reserved=bytes(range(20)))
    return stream


def pair_flip_stream(count):
    shape = Shape(INT64, (True, True, True, True), True)
    records = pair_lists(count, beat_flip)
    half = len(records) // 2
    pages = paginate(records[:half], shape, level_mode="packed")
    pages += paginate(records[half:], shape, version=2, level_mode="packed")
    stream = Stream()
    stream.chunk(shape.descriptor(), pages)
    return stream


def nested_pair_flip(rng):
    """The virus's plain pages alone, as long as the power check's other
    model streams."""
    return pair_flip_stream(1536)


def nested_pair_flip_long(rng):
    """The same pages for twice as long. The virus, held under 8,000 beats,
    carries more reset and drain in its mean."""
    return pair_flip_stream(3072)


def case_nesting():
    rng = random.Random(303)
    stream = Stream()
    for depth in range(1, 5):
        for version in (1, 2):
            nullable = tuple((depth + k + version) % 2 == 0 or k == 0 for k in range(depth))
            shape = Shape((INT32, INT64, FLOAT, DOUBLE)[(depth + version) % 4], nullable, True)
            values = float_values if shape.physical_type in (FLOAT, DOUBLE) else int_values(31)
            records = random_records(rng, shape, 40 + 10 * depth, values, null=0.15, empty=0.15,
                                     length=(1, 3))
            pages = paginate(records, shape, limit=1200, version=version)
            stream.chunk(shape.descriptor(), pages)

    # pyarrow, four levels with nulls everywhere, v1 and v2
    shape = Shape(INT64, (True, True, True, True), True)
    for version in ("1.0", "2.0"):
        records = random_records(rng, shape, 120, int_values(40), null=0.15, empty=0.15, length=(0, 3))
        descriptor, pages = pyarrow_chunk(shape, records, data_page_version=version, use_dictionary=False,
                                          data_page_size=1500, write_batch_size=32)
        stream.chunk(descriptor, pages)

    # Records that are nothing but nulls and empty lists
    shape = Shape(INT32, (True, True), True)
    records = [None, [], [None], [[]], [[None]], None, [[], None, []]] * 20
    stream.chunk(shape.descriptor(), paginate(records, shape, limit=500))
    return stream


def case_dictionary():
    rng = random.Random(404)
    stream = Stream()

    # 512-entry INT32 dictionary, bit-packed indices
    shape = Shape(INT32, (), True)
    dictionary = [rng.randint(-2**31, 2**31 - 1) for _ in range(512)]
    records = [None if rng.random() < 0.1 else rng.choice(dictionary) for _ in range(3000)]
    pages = [encoder.dictionary_page(dictionary, shape.descriptor(), encoding=PLAIN_DICTIONARY)]
    pages += paginate(records, shape, limit=2000, encoding=PLAIN_DICTIONARY, dictionary=dictionary)
    stream.chunk(shape.descriptor(), pages)

    # A page of single-value runs for levels and indices
    shape = Shape(INT64, (True,), True)
    dictionary = [rng.randint(-2**63, 2**63 - 1) for _ in range(200)]
    records = random_records(rng, shape, 400, lambda r: r.choice(dictionary), length=(1, 3))
    pages = [encoder.dictionary_page(dictionary, shape.descriptor())]
    pages += paginate(records, shape, limit=3000, encoding=RLE_DICTIONARY, dictionary=dictionary,
                      level_mode="rle", index_mode="rle")
    stream.chunk(shape.descriptor(), pages)

    # Empty bit-packed and empty repeat runs among the repeat and bit-packed
    # runs of every level and index stream, v1 then v2. The chunk has its own
    # generator, so that the chunks after it keep their records. The v2 index
    # stream is written at width 10, which gives its repeat runs two value
    # bytes.
    local = random.Random(414)
    shape = Shape(INT32, (True,), True)
    dictionary = [local.randint(-2**31, 2**31 - 1) for _ in range(40)]
    records = []
    for _ in range(240):
        kind = local.random()
        if kind < 0.1:
            records.append(None)
        elif kind < 0.2:
            records.append([])
        elif kind < 0.45:
            records.append([local.choice(dictionary)] * local.randint(8, 20))
        else:
            records.append([None if local.random() < 0.15 else local.choice(dictionary)
                            for _ in range(local.randint(1, 6))])
    options = dict(limit=1500, encoding=RLE_DICTIONARY, dictionary=dictionary, level_mode="empty_repeats",
                   index_mode="empty_repeats")
    pages = [encoder.dictionary_page(dictionary, shape.descriptor())]
    pages += paginate(records[:120], shape, version=1, **options)
    pages += paginate(records[120:], shape, version=2, index_width=10, **options)
    stream.chunk(shape.descriptor(), pages)

    # Five values in one bit-packed group of eight; padding indices 5 to 7 are out of range
    shape = Shape(DOUBLE, (), True)
    descriptor = shape.descriptor()
    dictionary = [1.5, -2.25, 1e100, -0.0, 7.0]
    definitions = [1, 0, 1, 1, 0, 1, 0, 1]
    values = bytes([3]) + encoder.packed_run([0, 1, 2, 3, 4], 3, pad=7)
    def_bytes = encoder.hybrid(definitions, 1, "packed")
    pages = [encoder.dictionary_page(dictionary, descriptor),
             encoder.data_page_v1(len(definitions), b"", def_bytes, values, descriptor, RLE_DICTIONARY)]
    stream.chunk(descriptor, pages)

    # Repeat runs far longer than the page, with run headers of four and five bytes
    shape = Shape(INT64, (True,), True)
    descriptor = shape.descriptor()
    dictionary = [rng.randint(-2**63, 2**63 - 1) for _ in range(3)]
    stream.start(descriptor)
    stream.page(encoder.dictionary_page(dictionary, descriptor))
    for long_run, longer_run in ((2**21, 2**27 + 3), (2**27 + 5, 2**20 + 1)):
        rep_bytes = encoder.rle_run(0, long_run, 1)
        def_bytes = encoder.rle_run(descriptor.max_def, longer_run, 2)
        values = bytes([2]) + encoder.rle_run(2, 5, 2) + encoder.rle_run(1, longer_run, 2)
        stream.page(encoder.data_page_v1(40, rep_bytes, def_bytes, values, descriptor, RLE_DICTIONARY))
    stream.end()

    # Index pages between tiny plain pages, so that pages queue up in the value decoder
    shape = Shape(INT64, (), True)
    descriptor = shape.descriptor()
    dictionary = [rng.randint(-2**63, 2**63 - 1) for _ in range(8)]
    stream.start(descriptor)
    stream.page(encoder.dictionary_page(dictionary, descriptor))
    for _ in range(12):
        records = [rng.choice(dictionary) for _ in range(60)]
        stream.page(encoder.page(records, shape, encoding=RLE_DICTIONARY, dictionary=dictionary, index_mode="packed"))
        for size in (1, 2, 1, 3):
            stream.page(encoder.page([rng.randint(0, 99) for _ in range(size)], shape))
    stream.end()

    # Surplus indices of width 0, one run each, on a page whose levels are
    # all null. The assembler finishes the page after its null pairs, and the
    # index decoder ends it there, well short of its runs. A plain page of
    # nulls and a dictionary page follow.
    stream.start(descriptor)
    count = 1500
    stream.page(encoder.data_page_v1(count, b"", encoder.rle_run(0, count, 1), bytes([0]) + b"\x02" * count,
                                     descriptor, RLE_DICTIONARY))
    stream.page(encoder.data_page_v1(6, b"", encoder.rle_run(0, 6, 1), encoder.plain(list(range(6)), 8),
                                     descriptor, PLAIN))
    stream.page(encoder.dictionary_page(dictionary, descriptor))
    records = [rng.choice(dictionary) for _ in range(40)]
    stream.page(encoder.page(records, shape, encoding=RLE_DICTIONARY, dictionary=dictionary))
    stream.end()

    # Dictionary replaced within a chunk; FLOAT with wide index width and long runs
    shape = Shape(FLOAT, (False,), False)
    stream.start(shape.descriptor())
    for round_number in range(2):
        dictionary = [float(rng.randint(-100, 100)) for _ in range(6)]
        dictionary = sorted(set(dictionary))
        records = [[rng.choice(dictionary)] * rng.randint(1, 20) for _ in range(120)]
        stream.page(encoder.dictionary_page(dictionary, shape.descriptor()))
        stream.pages(paginate(records, shape, limit=1500, encoding=RLE_DICTIONARY, dictionary=dictionary,
                              index_width=11 + round_number))
    stream.end()

    # Dictionary pages written by pyarrow, v1 and v2, INT64 and DOUBLE
    for version, shape in (("1.0", Shape(INT64, (True,), True)), ("2.0", Shape(DOUBLE, (), True))):
        pool = [rng.randint(-10**12, 10**12) for _ in range(150)]
        value = (lambda r: r.choice(pool)) if shape.physical_type == INT64 else (lambda r: float(r.choice(pool)))
        records = random_records(rng, shape, 700, value)
        descriptor, pages = pyarrow_chunk(shape, records, data_page_version=version, use_dictionary=True,
                                          data_page_size=2000)
        stream.chunk(descriptor, pages)

    # The page of surplus indices again, then pages of nulls and a plain
    # page. The first four pages need no value, and the index decoder again
    # stops on the surplus indices once the assembler has finished that page.
    shape = Shape(INT64, (), True)
    descriptor = shape.descriptor()
    stream.start(descriptor)
    stream.page(encoder.data_page_v1(count, b"", encoder.rle_run(0, count, 1), bytes([0]) + b"\x02" * count,
                                     descriptor, RLE_DICTIONARY))
    stream.page(encoder.page([None] * 4, shape))
    stream.page(encoder.page([None] * 5, shape))
    stream.page(encoder.page([None] * 3, shape, version=2))
    stream.page(encoder.page([rng.randint(-2**63, 2**63 - 1) for _ in range(12)], shape))
    stream.end()
    return stream


def case_dictionary_queue():
    rng = random.Random(909)
    stream = Stream()

    def surplus_page(descriptor, count=300):
        return encoder.data_page_v1(count, b"", encoder.rle_run(0, count, 1), bytes([0]) + b"\x02" * count,
                                    descriptor, RLE_DICTIONARY)

    # A page of surplus indices and a plain page of one to four groups, both
    # with all levels null, then a dictionary page and an index page that
    # reads it. No pair of the first two pages reads a value. The index
    # decoder stops on the surplus indices once the assembler has finished
    # that page, the window ends the plain page early when the assembler is
    # ahead of it, and the dictionary page loads when both have left the
    # value decoder.
    shape = Shape(INT64, (), True)
    descriptor = shape.descriptor()
    for groups in range(1, 5):
        size = LANES * groups
        dictionary = [rng.randint(-2**63, 2**63 - 1) for _ in range(8)]
        stream.start(descriptor)
        stream.page(surplus_page(descriptor))
        stream.page(encoder.data_page_v1(size, b"", encoder.rle_run(0, size, 1), encoder.plain(list(range(size)), 8),
                                         descriptor, PLAIN))
        stream.page(encoder.dictionary_page(dictionary, descriptor))
        stream.page(encoder.page(dictionary + dictionary[::-1], shape, encoding=RLE_DICTIONARY, dictionary=dictionary))

    # Dictionary pages of one to four write groups, each after a page that
    # holds other entries, so that an entry left unwritten shows
    for physical_type, sizes in ((INT64, (1, 2, 3, 4)), (INT32, (2, 3, 4, 5, 6, 7, 8))):
        shape = Shape(physical_type, (), True)
        descriptor = shape.descriptor()
        bits = 64 if physical_type == INT64 else 32
        for size in sizes:
            old = [rng.randint(-2**(bits - 1), 2**(bits - 1) - 1) for _ in range(8)]
            new = [rng.randint(-2**(bits - 1), 2**(bits - 1) - 1) for _ in range(size)]
            stream.start(descriptor)
            stream.page(encoder.dictionary_page(old, descriptor))
            stream.page(encoder.page(old, shape, encoding=RLE_DICTIONARY, dictionary=old))
            stream.page(surplus_page(descriptor))
            stream.page(encoder.dictionary_page(new, descriptor))
            stream.page(encoder.page(new + new[::-1], shape, encoding=RLE_DICTIONARY, dictionary=new))
    stream.end()
    return stream


def case_long_chunk():
    """A chunk of more records than 21 bits can count, from a few bytes of input.

    Every page of the first chunk is one repeat run of dictionary index 1, so
    the value words are all alike and the value file holds them as one word
    and a repeat line. The short chunk behind it starts its counts from zero.
    """
    rng = random.Random(1111)
    stream = Stream()
    shape = Shape(INT32)
    descriptor = shape.descriptor()
    dictionary = [rng.randint(-2**31, 2**31 - 1) for _ in range(2)]

    stream.start(descriptor)
    stream.page(encoder.dictionary_page(dictionary, descriptor))
    for number in range(7):
        count = LONG_CHUNK_RECORDS // 7
        indices = bytes([1]) + encoder.rle_run(1, count, 1)
        if number % 2:
            stream.page(encoder.data_page_v2(count, b"", b"", indices, RLE_DICTIONARY, num_rows=count))
        else:
            stream.page(encoder.data_page_v1(count, b"", b"", indices, descriptor, RLE_DICTIONARY))
    stream.end()

    stream.chunk(descriptor, [encoder.dictionary_page(dictionary, descriptor),
                              encoder.page([dictionary[1], dictionary[0]] * 5, shape, encoding=RLE_DICTIONARY,
                                           dictionary=dictionary)])
    return stream


def case_delta():
    rng = random.Random(505)
    stream = Stream()
    shape = Shape(INT64, (), True)
    # Widths 0 to 64: constant runs, small steps and full-range jumps
    records = [5] * 300 + [rng.randint(-2**63, 2**63 - 1) for _ in range(300)] + list(range(-100, 200))
    records = [None if rng.random() < 0.05 else value for value in records]
    stream.chunk(shape.descriptor(), paginate(records, shape, limit=3000, encoding=DELTA_BINARY_PACKED))

    # INT32 wrapping, other block layouts
    shape = Shape(INT32, (True,), False)
    for block_size, miniblocks in ((128, 4), (256, 8), (128, 1), (512, 2)):
        records = random_records(rng, shape, 200, int_values(32), length=(0, 6))
        pages = paginate(records, shape, limit=2500, encoding=DELTA_BINARY_PACKED, block_size=block_size,
                         miniblocks=miniblocks, version=1 + (miniblocks & 1))
        stream.chunk(shape.descriptor(), pages)

    # pyarrow delta pages, INT32 and INT64, v1 and v2
    for version, physical_type in (("1.0", INT32), ("2.0", INT64)):
        shape = Shape(physical_type, (True,), True)
        bits = 32 if physical_type == INT32 else 64
        records = random_records(rng, shape, 600, int_values(bits, 2 ** (bits // 2)), length=(0, 5))
        descriptor, pages = pyarrow_chunk(shape, records, data_page_version=version, use_dictionary=False,
                                          column_encoding={"column": "DELTA_BINARY_PACKED"},
                                          data_page_size=2000)
        stream.chunk(descriptor, pages)
    return stream


def case_v2():
    rng = random.Random(606)
    stream = Stream()
    for physical_type in (INT32, INT64, FLOAT, DOUBLE):
        for lists in ((), (True,), (False, True)):
            shape = Shape(physical_type, lists, physical_type in (INT32, FLOAT))
            values = float_values if physical_type in (FLOAT, DOUBLE) else int_values(30)
            records = random_records(rng, shape, 150, values, length=(0, 4))
            pages = paginate(records, shape, limit=1000, version=2, stats=encoder.statistics(null_count=3))
            # An empty page between the others
            pages.insert(1, encoder.page([], shape, version=2))
            stream.chunk(shape.descriptor(), pages)

    # pyarrow v2 pages with statistics, nested and flat
    for shape in (Shape(INT32, (True, True), True), Shape(FLOAT, (), False)):
        values = float_values if shape.physical_type == FLOAT else int_values(31)
        records = random_records(rng, shape, 500, values, length=(0, 4))
        descriptor, pages = pyarrow_chunk(shape, records, data_page_version="2.0", use_dictionary=False,
                                          data_page_size=1500)
        stream.chunk(descriptor, pages)
    return stream


def case_config():
    rng = random.Random(707)
    stream = Stream()

    # Chunks that end on a full value word, INT64 then INT32, back to back
    stream.chunk(Shape(INT64).descriptor(),
                 paginate([rng.randint(0, 2**40) for _ in range(1024)], Shape(INT64)))
    stream.chunk(Shape(INT32).descriptor(),
                 paginate([rng.randint(0, 2**20) for _ in range(64)], Shape(INT32)))

    # Empty chunk, and a chunk whose only page has no values
    stream.chunk(Shape(DOUBLE, (), True).descriptor(), [])
    shape = Shape(INT32, (True,), True)
    stream.chunk(shape.descriptor(), [encoder.page([None, [], None], shape)])

    # Start on an open chunk closes it; an end with no chunk open and a no-op are ignored
    shape = Shape(FLOAT, (), True)
    stream.start(shape.descriptor())
    stream.pages(paginate(random_records(rng, shape, 50, float_values), shape))
    shape = Shape(INT64, (True, True), False)
    stream.start(shape.descriptor())
    stream.pages(paginate(random_records(rng, shape, 30, int_values(64)), shape))
    stream.end()
    stream.end()
    stream.beats += encoder.configuration(0x7F, extra_beats=[2**256 - 1, 0])

    # Long dictionary-encoded chunk A, then end A, start B and B's 400-entry INT32 dictionary
    shape = Shape(INT64, (True,), True)
    dictionary = [rng.randint(-2**63, 2**63 - 1) for _ in range(64)]
    records = random_records(rng, shape, 1200, lambda r: r.choice(dictionary), length=(1, 6))
    stream.start(shape.descriptor())
    stream.page(encoder.dictionary_page(dictionary, shape.descriptor()))
    stream.pages(paginate(records, shape, encoding=RLE_DICTIONARY, dictionary=dictionary))
    stream.end()
    shape = Shape(INT32, (), True)
    dictionary = [rng.randint(-2**31, 2**31 - 1) for _ in range(400)]
    records = [None if rng.random() < 0.2 else rng.choice(dictionary) for _ in range(1500)]
    stream.start(shape.descriptor())
    stream.page(encoder.dictionary_page(dictionary, shape.descriptor()))
    stream.pages(paginate(records, shape, encoding=RLE_DICTIONARY, dictionary=dictionary))

    # Chunk with 1-bit indices ending straight into the next chunk's dictionary page
    shape = Shape(DOUBLE, (), False)
    dictionary = [1.0, -1.0]
    records = [rng.choice(dictionary) for _ in range(2000)]
    stream.start(shape.descriptor())
    stream.page(encoder.dictionary_page(dictionary, shape.descriptor()))
    stream.pages(paginate(records, shape, encoding=RLE_DICTIONARY, dictionary=dictionary, index_mode="packed"))
    dictionary = [float(i) * 0.75 for i in range(256)]
    stream.start(shape.descriptor())
    stream.page(encoder.dictionary_page(dictionary, shape.descriptor()))
    records = [rng.choice(dictionary) for _ in range(600)]
    stream.pages(paginate(records, shape, encoding=RLE_DICTIONARY, dictionary=dictionary))
    stream.end()

    # Chunk starts on open chunks that switch the slots between INT64 and
    # INT32. Three pages a chunk keep each chunk's boundary stall clear of the
    # next one.
    for number in range(8):
        shape = Shape((INT64, INT32)[number % 2])
        values = int_values(64 if shape.physical_type == INT64 else 32)
        stream.start(shape.descriptor())
        for _ in range(3):
            stream.page(encoder.page([values(rng) for _ in range(48 + number)], shape))
    stream.end()

    # Pages outside any chunk
    shape = Shape(INT32)
    stream.page(encoder.page([1, 2, 3], shape))
    stream.chunk(shape.descriptor(), [encoder.page([4, 5, 6], shape)])
    stream.page(encoder.page([7], shape))
    return stream


def error_chunk(stream, shape, bad_page, good_before=1, rng=None, **page_options):
    """A chunk with good pages, the page under test, and a page that is then discarded."""
    rng = rng or random.Random(0)
    values = float_values if shape.physical_type in (FLOAT, DOUBLE) else int_values(31)
    stream.start(shape.descriptor())
    for _ in range(good_before):
        stream.page(encoder.page(random_records(rng, shape, 20, values), shape))
    if isinstance(bad_page, list):
        stream.beats += bad_page
    else:
        stream.page(bad_page, **page_options)
    stream.page(encoder.page(random_records(rng, shape, 20, values), shape))
    stream.end()


def case_errors():
    rng = random.Random(808)
    stream = Stream()
    flat = Shape(INT32, (), True)
    nested = Shape(INT64, (True,), True)
    descriptor = flat.descriptor()
    records = random_records(rng, flat, 30, int_values(31))

    # HEADER: a header over 128 bytes, a truncated header, a missing field, deep nesting
    error_chunk(stream, flat, padded_header_page(records, flat, 129), rng=rng)
    error_chunk(stream, flat, encoder.page(records, flat)[:10], rng=rng)
    no_sub = encoder.write_struct([(1, ("i32", DATA_PAGE)), (2, ("i32", 0))])
    error_chunk(stream, flat, no_sub, rng=rng)
    deep = ("struct", [(1, ("struct", [(1, ("struct", [(1, ("i32", 1))]))]))])
    error_chunk(stream, flat, encoder.page(records, flat, stats=("struct", [(9, deep)])), rng=rng)
    # A fifth level that opens right after a fourth one has closed
    fourth = ("struct", [(1, ("i32", 1))])
    fifth = ("struct", [(1, ("struct", [(1, fourth)]))])
    twice = ("struct", [(1, ("struct", [(1, fourth), (2, fifth)]))])
    error_chunk(stream, flat, encoder.page(records, flat, extra=((19, twice),)), rng=rng)

    # A header that uses every compact type in skipped fields, which must pass
    skipped = (
        (9, ("bool", True)), (10, ("byte", 0x7F)), (11, ("i16", -300)), (12, ("i64", -2**60)),
        (13, ("double", 2.5)), (14, ("list", "i32", [1, -2, 3])), (15, ("set", "binary", [b"ab", b""])),
        (16, ("map", "i32", "bool", [(1, True), (2, False)])), (17, ("list", "struct", [("struct", [(1, ("i64", 5))])])),
    )
    stream.chunk(descriptor, [encoder.page(records, flat, extra=skipped)])

    # Structs four deep and lists of doubles in skipped fields, which must pass
    deep_skipped = (
        (18, ("list", "double", [0.5, -1.25, 3e10, 7.0, -0.0])),
        (19, ("struct", [(1, ("struct", [(2, ("struct", [(1, ("i32", 7)), (2, ("double", 1.5))]))])),
                         (3, ("i64", 9))])),
        (20, ("struct", [(1, ("list", "struct", [("struct", [(1, ("i32", 1))])]))])),
    )
    stream.chunk(descriptor, [encoder.page(records[:8], flat, extra=deep_skipped)])

    # LENGTH: tkeep hole, body size mismatch, body over 8192, over 260 beats, v2 lengths
    beats = encoder.packet(encoder.page(records, flat))
    beats[-1].tkeep = 0b101
    error_chunk(stream, flat, beats, rng=rng)
    beats = encoder.packet(encoder.page(records, flat))
    beats[1].tkeep = 0x7FFFFFFF
    error_chunk(stream, flat, beats, rng=rng)
    error_chunk(stream, flat, encoder.page(records, flat) + b"\x00", rng=rng)
    big = Shape(INT64)
    big_records = list(range(1025))
    big_page = encoder.data_page_v1(1025, b"", b"", encoder.plain(big_records, 8), big.descriptor(), PLAIN)
    error_chunk(stream, big, big_page, rng=rng)
    long_packet = encoder.packet(encoder.page(list(range(1020)), big)) + encoder.packet(bytes(32 * 10))
    for beat in long_packet[:-1]:
        beat.tlast = 0
    error_chunk(stream, big, long_packet, rng=rng)
    v2 = encoder.data_page_v2(3, b"", encoder.hybrid([1, 0, 1], 1), encoder.plain([1, 2], 4), PLAIN,
                              def_length=40)
    error_chunk(stream, flat, v2, rng=rng)

    # UNSUPPORTED: page type, value encoding, level encoding, delta on FLOAT,
    # index bit width, delta block layout, illegal descriptor
    index_page = encoder.page_header(1, 0, [])
    error_chunk(stream, flat, index_page, rng=rng)
    error_chunk(stream, flat, encoder.data_page_v1(2, b"", encoder.hybrid([1, 1], 1), encoder.plain([1, 2], 4),
                                                   descriptor, 6), rng=rng)
    error_chunk(stream, flat, encoder.page(records, flat, def_encoding=BIT_PACKED), rng=rng)
    floats = Shape(FLOAT, (), True)
    error_chunk(stream, floats, encoder.page([1.0, None], floats, encoding=DELTA_BINARY_PACKED), rng=rng)
    bad_width = encoder.data_page_v1(2, b"", encoder.hybrid([1, 1], 1), bytes([17]) + encoder.rle_run(0, 2, 17),
                                     descriptor, RLE_DICTIONARY)
    error_chunk(stream, flat, [*encoder.packet(encoder.dictionary_page([1, 2], descriptor)),
                               *encoder.packet(bad_width)], rng=rng)
    bad_block = encoder.varint(100) + encoder.varint(4) + encoder.varint(2) + encoder.varint(2) + b"\x00" * 8
    error_chunk(stream, flat, encoder.data_page_v1(2, b"", encoder.hybrid([1, 1], 1), bad_block, descriptor,
                                                   DELTA_BINARY_PACKED), rng=rng)
    stream.beats += encoder.chunk_start(Descriptor(INT32, 2, 1, (1, 1, 0, 0), (1, 2, 0, 0)))
    stream.page(encoder.page([1], Shape(INT32)))
    stream.end()

    # DICT_SIZE: 257 INT64 entries
    error_chunk(stream, nested, encoder.dictionary_page(list(range(257)), nested.descriptor()), rng=rng)

    # LEVELS: num_values 1,000 with definition levels for only 160
    def_bytes = encoder.hybrid([1] * 160, 1, "packed")
    short = encoder.data_page_v1(1000, b"", def_bytes, encoder.plain(list(range(1000)), 4), descriptor, PLAIN)
    error_chunk(stream, flat, short, rng=rng)

    # LEVELS from the repetition stream, whose last run header has no value byte
    shape = Shape(INT32, (True,), False)
    short_rep = encoder.rle_run(0, 2, 1) + encoder.varint(4 << 1)
    error_chunk(stream, shape, encoder.data_page_v1(6, short_rep, encoder.hybrid([2] * 6, 2),
                                                    encoder.plain(list(range(6)), 4), shape.descriptor(), PLAIN),
                rng=rng)

    # LEVELS from repetition streams of 33 bytes, each cut in a run header
    # that starts in the first word. The decoder finds the stream short while
    # the last word is still on offer at its input, since its read position
    # has not left the first word.
    cut_header = encoder.hybrid([0, 1] * 7 + [0], 1, "rle") + encoder.varint(1 << 22)[:3]
    no_value = encoder.rle_run(0, 64, 1) + encoder.hybrid([1, 0] * 7, 1, "rle") + bytes([0x82, 0x00])
    for short_rep in (cut_header, no_value):
        assert len(short_rep) == 33
        error_chunk(stream, shape, encoder.data_page_v1(100, short_rep, encoder.hybrid([2] * 100, 2),
                                                        encoder.plain(list(range(100)), 4), shape.descriptor(),
                                                        PLAIN))

    # VALUES on pages whose num_values is one high bit and a small count. Each
    # chunk takes three commands, so each bit comes to every command queue entry.
    required = Shape(INT32)
    for bit in range(13, 32):
        for low in range(1, 5):
            stream.chunk(required.descriptor(),
                         [encoder.data_page_v1(2**bit + low, b"", b"", encoder.plain(list(range(low)), 4),
                                               required.descriptor(), PLAIN)])

    # LEVEL_RANGE: definition level 3 against a maximum of 2
    shape = Shape(INT32, (True,), False)
    over = encoder.data_page_v1(3, encoder.hybrid([0, 1, 0], 1), encoder.hybrid([2, 2, 3], 2),
                                encoder.plain([1, 2, 3], 4), shape.descriptor(), PLAIN)
    error_chunk(stream, shape, over, rng=rng)

    # VALUES: plain and delta streams that run out, a short dictionary page
    error_chunk(stream, flat, encoder.data_page_v1(4, b"", encoder.hybrid([1] * 4, 1), encoder.plain([1, 2, 3], 4),
                                                   descriptor, PLAIN), rng=rng)
    error_chunk(stream, flat, encoder.data_page_v1(300, b"", encoder.hybrid([1] * 300, 1),
                                                   encoder.delta_binary_packed(list(range(200)), 4),
                                                   descriptor, DELTA_BINARY_PACKED), rng=rng)
    short_dictionary = encoder.dictionary_page([1, 2, 3, 4], descriptor, num_values=5)
    error_chunk(stream, flat, short_dictionary, rng=rng)
    # A long dictionary page loads slowly, so the next page's first word is
    # already waiting when its values run out.
    long_short_dictionary = encoder.dictionary_page(list(range(500)), descriptor, num_values=501)
    error_chunk(stream, flat, long_short_dictionary, rng=rng)

    # VALUES: an index stream whose last run header has no value byte
    truncated = bytes([3]) + encoder.rle_run(1, 4, 3) + encoder.varint(4 << 1)
    error_chunk(stream, flat, [*encoder.packet(encoder.dictionary_page([10, 20, 30], descriptor)),
                               *encoder.packet(encoder.data_page_v1(8, b"", encoder.hybrid([1] * 8, 1), truncated,
                                                                    descriptor, RLE_DICTIONARY))], rng=rng)

    # NO_DICT and DICT_INDEX
    dictionary = [10, 20, 30, 40, 50]
    indexed = encoder.page([10, 20, None, 30], flat, encoding=RLE_DICTIONARY, dictionary=dictionary)
    error_chunk(stream, flat, indexed, rng=rng)
    stream.start(descriptor)
    stream.page(encoder.dictionary_page(dictionary, descriptor))
    indices = [i % 5 for i in range(40)] + [5] + [0] * 23
    values = bytes([3]) + encoder.packed_run(indices, 3)
    stream.page(encoder.data_page_v1(64, b"", encoder.hybrid([1] * 64, 1), values, descriptor, RLE_DICTIONARY))
    stream.page(encoder.page([10], flat, encoding=RLE_DICTIONARY, dictionary=dictionary))
    stream.end()

    # VALUES: a well-formed delta header whose total count is 0, on a page of
    # four defined values. The page ends with VALUES and the good page behind
    # it decodes in full.
    empty_delta = encoder.data_page_v1(4, b"", encoder.hybrid([1] * 4, 1), encoder.delta_binary_packed([], 4),
                                       descriptor, DELTA_BINARY_PACKED)
    error_chunk(stream, flat, empty_delta, rng=random.Random(4))

    # NO_CHUNK and DISCARDED pages, then a good chunk
    stream.page(encoder.page([1, 2], flat))
    stream.chunk(descriptor, [encoder.page(records, flat)])
    return stream


# HEADER FIELDS

def raw_page(body, sub_id, sub, page_type=("i32", DATA_PAGE), size=None, extra=()):
    """A page whose header fields are typed values, so that any i32 among
    them can be an ("i32_raw", varint) and any id an ("id_raw", varint)."""
    size = size or ("i32", len(body))
    return encoder.write_struct([(1, page_type), (2, size), (sub_id, ("struct", sub)), *extra]) + body


def v1_fields(num_values, encoding=("i32", PLAIN), definition=("i32", RLE), repetition=("i32", RLE)):
    return [(1, num_values), (2, encoding), (3, definition), (4, repetition)]


def v1_body(rep_bytes, def_bytes, values):
    return (len(rep_bytes).to_bytes(4, "little") + rep_bytes if rep_bytes else b"") + \
        (len(def_bytes).to_bytes(4, "little") + def_bytes if def_bytes else b"") + values


def case_header_fields():
    stream = Stream()
    values = encoder.plain(list(range(6)), 4)
    six = ("i32", 6)

    # Flat required INT32. The first page's size is 2^32 + 48 as a varint,
    # which is 2^31 + 24 and not the body length. The next two sizes come to
    # 24 only when bit 32 and the bits above it are taken into the zigzag.
    flat = Shape(INT32).descriptor()
    for size in (2**32 + 48, 2**33 - 49, 2**50 + 48):
        stream.chunk(flat, [raw_page(values, 5, v1_fields(six), size=("i32_raw", size))])
    stream.chunk(flat, [raw_page(values, 5, v1_fields(six), page_type=("i32_raw", 2**32))])
    stream.chunk(flat, [raw_page(values, 5, v1_fields(("i32_raw", 2**32 + 12)))])
    stream.chunk(flat, [raw_page(values, 5, v1_fields(six, encoding=("i32_raw", 2**32)))])

    # Level encodings of RLE with bit 32 set
    optional = Shape(INT32, (), True).descriptor()
    def_bytes = encoder.hybrid([1] * 6, 1)
    stream.chunk(optional, [raw_page(v1_body(b"", def_bytes, values), 5,
                                     v1_fields(six, definition=("i32_raw", 2**32 + 2 * RLE)))])
    listed = Shape(INT32, (False,), False).descriptor()
    rep_bytes = encoder.hybrid([0, 1, 1, 0, 1, 1], 1)
    list_defs = encoder.hybrid([1] * 6, 1)
    stream.chunk(listed, [raw_page(v1_body(rep_bytes, list_defs, values), 5,
                                   v1_fields(six, repetition=("i32_raw", 2**32 + 2 * RLE)))])

    # v2 level lengths
    v2_fields = [(1, six), (2, ("i32", 0)), (3, ("i32", 2)), (4, ("i32", PLAIN))]
    stream.chunk(optional, [raw_page(def_bytes + values, 8, v2_fields + [
        (5, ("i32_raw", 2**32 + 2 * len(def_bytes))), (6, ("i32", 0))], page_type=("i32", DATA_PAGE_V2))])
    stream.chunk(listed, [raw_page(rep_bytes + list_defs + values, 8, v2_fields + [
        (5, ("i32", len(list_defs))), (6, ("i32_raw", 2**32 + 2 * len(rep_bytes)))],
        page_type=("i32", DATA_PAGE_V2))])

    # Dictionary page of 2^31 + 4 entries
    entries = [(1, ("i32_raw", 2**32 + 8)), (2, ("i32", PLAIN))]
    stream.chunk(flat, [raw_page(encoder.plain([5, 6, 7, 8], 4), 7, entries, page_type=("i32", DICTIONARY_PAGE))])

    # Long-form ids whose varint sets bit 16. The id 2^16 + 2 is -32767 and
    # is skipped after the data page header and inside it. 1fffd is field 1,
    # 1fff5 field 5, and 1fffe is -1, two short steps below field 1.
    unknown = ("id_raw", 2**16 + 2)
    plain_only = [(1, six), (2, ("i32", PLAIN))]
    stream.chunk(flat, [raw_page(values, 5, plain_only, extra=[(unknown, ("i32", 2))])])
    stream.chunk(flat, [raw_page(values, 5, plain_only + [(unknown, ("i32", 1000))])])
    stream.chunk(flat, [raw_page(values, 5, [(("id_raw", 0x1FFFD), six), (2, ("i32", PLAIN))])])
    stream.chunk(flat, [raw_page(values, ("id_raw", 0x1FFF5), plain_only)])
    stream.chunk(flat, [raw_page(values, 5, [(("id_raw", 0x1FFFE), ("i32", 1000)), *plain_only])])
    return stream


# PACE
# The bench fails a paced case when its last output transfer comes more than
# limit.hex cycles after its first input beat. PIPELINE_CYCLES covers the
# pipeline behind the last input beat or lane group, which the ideal count
# leaves out. It is about twice the 49 cycles that a chunk of one pair was
# measured to take from its page beat to its chunk status word.
PIPELINE_CYCLES = 128


def input_paced(stream):
    """A failed or discarded page costs its input beats, so the whole case is bound by its input."""
    output = run_model(stream.beats)
    stream.limit = stream_ideal(output.traces) + PIPELINE_CYCLES
    return stream


def delta_lane_cycles(count, per_miniblock, lanes=LANES):
    """Lane cycles of a delta page: the first value alone, then each
    miniblock in groups of lanes, the last group partial."""
    full, rest = divmod(count - 1, per_miniblock)
    return 1 + full * -(-per_miniblock // lanes) + -(-rest // lanes)


def case_failed_pace():
    """A page that fails at its first pair costs only its input beat, so the
    second chunk is answered within PIPELINE_CYCLES of the last input beat."""
    stream = Stream()
    shape = Shape(INT32, (), True)
    descriptor = shape.descriptor()

    # One RLE run of 240,000 definition levels of 1 and no value bytes, so
    # the page fails at pair 0 with VALUES.
    failing = encoder.data_page_v1(240000, b"", encoder.rle_run(1, 240000, 1), b"", descriptor, PLAIN)
    assert len(failing) <= 32
    stream.chunk(descriptor, [failing])
    stream.chunk(descriptor, [encoder.page([7], shape)])
    return input_paced(stream)


def case_discarded_pace():
    """Discarded pages cost their input beats, so they pass at the input's pace."""
    stream = Stream()
    shape = Shape(INT32, (), True)
    stream.start(shape.descriptor())

    # Type code 13 in the second field header gives HEADER, and the chunk is in error
    stream.page(bytes([0x15, 0x00, 0x1D]))
    for number in range(6):
        stream.page(encoder.page([number * 1800 + i for i in range(1800)], shape))
    stream.end()
    return input_paced(stream)


def delta_paced(shape, pages, lanes=LANES):
    """One chunk of delta pages, each given as (records, block size,
    miniblocks), held to the cycles of its pages and each block to its span.

    A page is decoded only once it has arrived, so the limit adds the chunk
    start and the first page's beats ahead of the cycles of all pages. A
    page takes its lane cycles, or its beats or value words where those are
    more. About five cycles a page go to page starts out of PIPELINE_CYCLES,
    so a paced chunk is kept to a few pages more than ten.
    """
    stream = Stream(lanes)
    data = [encoder.page(records, shape, encoding=DELTA_BINARY_PACKED, block_size=size, miniblocks=count)
            for records, size, count in pages]
    stream.chunk(shape.descriptor(), data)
    value_bytes = shape.descriptor().value_bytes
    arrival = 1 + len(encoder.packet(data[0]))
    cycles = 0
    for page, (records, size, count) in zip(data, pages):
        cycles += max(delta_lane_cycles(len(records), size // count, lanes), len(encoder.packet(page)),
                      -(-len(records) * value_bytes // VALUE_WORD_BYTES))
    stream.limit = arrival + cycles + PIPELINE_CYCLES
    stream.spans = delta_spans(data, value_bytes, lanes)
    return stream


# BLOCK SPANS
# A block is timed from the value word that holds its first value to the one
# that holds the next block's first value, so each span holds one block
# header. Both outputs must be always ready and the input offered every
# cycle. The value packer sends a full word only once the next slot has
# come, so a span is kept only where the slot after its last word is in the
# same page. Otherwise the next page's start would fall inside it.

@dataclass
class Span:
    page: int
    block: int
    first_word: int     # value words of the chunk, from its first
    last_word: int
    lane_cycles: int
    words: int
    beats: int          # input beats that the span's bytes reach into
    limit: int
    budget: int         # cycles of the page's spans up to this one


def delta_value_ends(page):
    """The packet byte just past each value of a flat required v1 delta
    page, the first value's varint included, with the block size and
    miniblock count."""
    position = parse_page_header(page).header_bytes

    def varint():
        nonlocal position
        value = 0
        shift = 0
        while True:
            byte = page[position]
            position += 1
            value |= (byte & 0x7F) << shift
            shift += 7
            if not byte & 0x80:
                return value

    size = varint()
    miniblocks = varint()
    total = varint()
    varint()
    per_miniblock = size // miniblocks
    ends = [position]
    while len(ends) < total:
        varint()
        widths = page[position : position + miniblocks]
        position += miniblocks
        for width in widths:
            if len(ends) == total:
                break
            first_bit = 8 * position
            for number in range(min(per_miniblock, total - len(ends))):
                ends.append(-(-(first_bit + (number + 1) * width) // 8))
            position += width * per_miniblock // 8
    return ends, size, miniblocks


def delta_spans(pages, value_bytes, lanes=LANES):
    """Spans of every block whose next block starts in the same page.

    A span is bound by its lane cycles, its value words, and the input
    beats between the bytes of the last values of its two words. The first
    two are exact in every span. The input bound is not, because the beat
    that a word's edge waits for shifts by a cycle with the grouping of the
    values around it, so a span bound by its input gets one cycle more, and
    the page's spans together get one cycle more than the sum of their
    bounds.
    """
    per_word = VALUE_WORD_BYTES // value_bytes
    spans = []
    slot = 0
    for number, page in enumerate(pages):
        ends, size, miniblocks = delta_value_ends(page)
        lane_cycles = miniblocks * -(-(size // miniblocks) // lanes)
        budget = 0
        input_bound = False
        for block in range((len(ends) - 2) // size):
            first_word = (slot + 1 + block * size) // per_word
            last_word = (slot + 1 + (block + 1) * size) // per_word
            first_end = (first_word + 1) * per_word - 1 - slot
            last_end = (last_word + 1) * per_word - 1 - slot
            if last_end + 1 >= len(ends):
                break
            beats = (ends[last_end] - 1) // BEAT_BYTES - (ends[first_end] - 1) // BEAT_BYTES
            words = last_word - first_word
            bound = max(lane_cycles, words, beats)
            slack = int(beats >= max(lane_cycles, words))
            input_bound = input_bound or bool(slack)
            budget += bound
            spans.append(Span(number, block, first_word, last_word, lane_cycles, words, beats,
                              bound + slack, budget + int(input_bound)))
        slot += len(ends)
    return spans


def case_delta_pace():
    """Delta pages at the lane rate less the partial group of each miniblock,
    which at three lanes is 11 cycles for 32 values (97%)."""
    rng = random.Random(1010)
    count = 8000
    value = 0
    pages = []
    for _ in range(8):
        records = []
        for _ in range(count):
            value += rng.randint(-3, 3)
            records.append(value)
        pages.append((records, 128, 4))
    return delta_paced(Shape(INT32), pages)


def case_delta_header_pace():
    """INT32 block headers that must cost no cycle either: a five-byte
    min_delta with widths of 31 and 32 bits (values drawn evenly from the
    31-bit range), a four-byte one, and blocks of 8 and 16 miniblocks."""
    rng = random.Random(1212)
    count = 1800

    def even():
        return [rng.randint(-2**30, 2**30 - 1) for _ in range(count)]

    def walk(step):
        value = 0
        records = []
        for _ in range(count):
            value += rng.randint(-step, step)
            records.append(encoder.signed(value, 32))
        return records

    pages = [(even(), 128, 4) for _ in range(10)]
    pages += [(walk(2**22), 128, 4) for _ in range(2)]
    pages += [(even(), 256, 8), (even(), 512, 16)]
    return delta_paced(Shape(INT32), pages)


def case_delta_int64_pace():
    """INT64 block headers up to their longest: a ten-byte min_delta with
    widths of 63 and 64 bits, a six-byte one, and blocks of 8 and 16
    miniblocks, whose header of 16 widths and a ten-byte min_delta is 26
    bytes long."""
    rng = random.Random(1313)
    count = 950

    def even(spread):
        return [rng.randint(-spread, spread - 1) for _ in range(count)]

    pages = [(even(2**63), 128, 4) for _ in range(4)]
    pages += [(even(2**40), 128, 4) for _ in range(2)]
    pages += [(even(2**63), 256, 8) for _ in range(3)]
    pages += [(even(2**63), 512, 16) for _ in range(3)]
    return delta_paced(Shape(INT64), pages)


SIX_LANES = 6


def even_values(rng, count, spread):
    return [rng.randint(-spread, spread - 1) for _ in range(count)]


def varint_value(rng, length):
    """A value whose zigzag varint is length bytes long."""
    if length == 1:
        return rng.randint(0, 63)
    return rng.randint(2 ** (7 * length - 8), 2 ** (7 * length - 1) - 1)


def walk_values(rng, count, step):
    value = 0
    records = []
    for _ in range(count):
        value += rng.randint(-step, step)
        records.append(value)
    return records


def case_delta_block_pace():
    """INT32 blocks of 512 in 16 miniblocks behind values drawn evenly from
    the 31-bit range, so that every header carries a five-byte min_delta
    and 16 widths (21 bytes). Each block takes 176 cycles.

    The first value of each page is drawn instead so that its varint takes
    five to one bytes by turns. The headers behind it then start at five
    byte offsets in the input words, since a miniblock of widths 31 or 32
    moves them by whole words or by four bytes only.
    """
    rng = random.Random(1414)
    pages = []
    for number in range(10):
        records = even_values(rng, 1800, 2**30)
        records[0] = varint_value(rng, 5 - number % 5)
        pages.append((records, 512, 16))
    return delta_paced(Shape(INT32), pages)


WIDE_BLOCK = 1536
WIDE_MINIBLOCKS = 16
WIDE_MINIBLOCK = WIDE_BLOCK // WIDE_MINIBLOCKS


def negative_with_varint(rng, length):
    """A negative INT64 value whose zigzag varint is length bytes long."""
    low = 1 if length == 1 else 2 ** (7 * length - 8) + 1
    high = min(2 ** (7 * length - 1), 2**63)
    return -rng.randint(low, high)


def wide_block_page(rng, first_length, first_delta_length, blocks):
    """Records of an INT64 page of whole 1,536-value blocks. The first 15
    miniblocks of a block hold deltas equal to its min_delta (width 0), and
    the last one deltas of up to 57 or 58 bits. Every block after the first
    has a ten-byte min_delta."""
    value = negative_with_varint(rng, first_length)
    records = [value]
    length = first_delta_length
    for _ in range(blocks):
        minimum = negative_with_varint(rng, length)
        width = rng.choice((57, 58))
        spread = [rng.randrange(2**width) for _ in range(WIDE_MINIBLOCK)]
        spread[rng.randrange(WIDE_MINIBLOCK)] |= 2 ** (width - 1)
        for delta in [minimum] * (WIDE_BLOCK - WIDE_MINIBLOCK) + [minimum + step for step in spread]:
            value = encoder.signed(value + delta, 64)
            records.append(value)
        length = 10
    return records


def case_delta_int64_block_pace():
    """INT64 blocks of 1,536 values in 16 miniblocks of 96, whose closing
    groups hold three values. The first 15 miniblocks have width 0 and the
    last one width 57 or 58, so a block takes 710 or 722 bytes and 512
    cycles. A closing group of three such values ends 22 bytes past its
    first byte, and a ten-byte min_delta and 16 widths behind it put the
    header's last byte 47 bytes past it.

    The first value takes one to eight bytes, the first block's min_delta
    one to nine, and the pages hold two or three blocks, which moves the
    headers across the input words.
    """
    rng = random.Random(1919)
    delta_lengths = (7, 3, 9, 5, 1, 7, 3, 9)
    pages = []
    for number, delta_length in enumerate(delta_lengths):
        records = wide_block_page(rng, 1 + number, delta_length, 2 + number % 2)
        pages.append((records, WIDE_BLOCK, WIDE_MINIBLOCKS))
    return delta_paced(Shape(INT64), pages)


def wide_last_miniblock_page(rng, descriptor, first, minimum, widths, blocks):
    """A flat required v1 page of whole 1,536-value blocks in 16 miniblocks
    of 96 and one value more, written from its deltas: every block's
    min_delta is minimum, its first 15 miniblocks have width 0 and its last
    one a width drawn from widths, with bit width - 1 set in its first
    delta. The writer is the format's, not the encoder's, because INT32
    deltas of 32 bits wrap at 32 bits when the page is read."""
    count = 1 + blocks * WIDE_BLOCK
    out = bytearray()
    out += encoder.varint(WIDE_BLOCK) + encoder.varint(WIDE_MINIBLOCKS) + encoder.varint(count)
    out += encoder.varint(encoder.zigzag(first, 64))
    for _ in range(blocks):
        width = rng.choice(widths)
        spread = [rng.randrange(2**width) for _ in range(WIDE_MINIBLOCK)]
        spread[0] |= 2 ** (width - 1)
        out += encoder.varint(encoder.zigzag(minimum, 64))
        out += bytes(WIDE_MINIBLOCKS - 1) + bytes([width])
        out += encoder.pack_bits(spread, width)
    return count, encoder.data_page_v1(count, b"", b"", bytes(out), descriptor, DELTA_BINARY_PACKED)


def wide_paced(shape, pages, lanes):
    """delta_paced for pages given as (value count, page bytes)."""
    stream = Stream(lanes)
    data = [page for _, page in pages]
    stream.chunk(shape.descriptor(), data)
    value_bytes = shape.descriptor().value_bytes
    cycles = 0
    for count, page in pages:
        cycles += max(delta_lane_cycles(count, WIDE_MINIBLOCK, lanes), len(encoder.packet(page)),
                      -(-count * value_bytes // VALUE_WORD_BYTES))
    stream.limit = 1 + len(encoder.packet(data[0])) + cycles + PIPELINE_CYCLES
    stream.spans = delta_spans(data, value_bytes, lanes)
    return stream


def case_delta_wide_header_pace():
    """INT64 blocks of 1,536 values in 16 miniblocks of 96 whose last
    miniblock has a width of 57 to 63 bits, so that its closing group of
    three values consumes about 21 to 24 bytes and the next header (a
    ten-byte min_delta of -2^62 - 12,345 and 16 widths, 26 bytes) lies up
    to 50 bytes past the closing group's first byte. Each block takes 512
    cycles at three lanes, and no header may cost one more."""
    rng = random.Random(2020)
    shape = Shape(INT64)
    descriptor = shape.descriptor()
    pages = [wide_last_miniblock_page(rng, descriptor, 2**40, -2**62 - 12345, range(57, 64), 9)
             for _ in range(8)]
    return wide_paced(shape, pages, LANES)


def case_delta_six_lane_wide_header_pace():
    """Six lanes, INT32 blocks of 1,536 values in 16 miniblocks of 96 whose
    last miniblock has a width of 28 to 32 bits behind a five-byte
    min_delta of -2^30 - 12,345 (21-byte headers). Each block takes 256
    cycles, and no header may cost one more."""
    rng = random.Random(2121)
    shape = Shape(INT32)
    descriptor = shape.descriptor()
    pages = [wide_last_miniblock_page(rng, descriptor, 7, -2**30 - 12345, range(28, 33), 18)
             for _ in range(8)]
    return wide_paced(shape, pages, SIX_LANES)


def case_delta_six_lane_pace():
    """Six lanes, INT32 blocks of 128 in four miniblocks behind values drawn
    evenly from the 31-bit range, 24 cycles a block."""
    rng = random.Random(1515)
    pages = [(even_values(rng, 1800, 2**30), 128, 4) for _ in range(10)]
    return delta_paced(Shape(INT32), pages, SIX_LANES)


def case_delta_six_lane_block_pace():
    """Six lanes, INT32 blocks of 512 in 16 miniblocks, 96 cycles a block."""
    rng = random.Random(1616)
    pages = [(even_values(rng, 1800, 2**30), 512, 16) for _ in range(10)]
    return delta_paced(Shape(INT32), pages, SIX_LANES)


def case_delta_six_lane_int64_pace():
    """Six lanes, INT64 values drawn evenly from the 64-bit range (ten-byte
    min_delta, widths of 64). Each block of 128 is 1,038 bytes, so it is
    bound by its input beats and not by its 24 lane cycles."""
    rng = random.Random(1717)
    pages = [(even_values(rng, 950, 2**63), 128, 4) for _ in range(8)]
    pages += [(even_values(rng, 950, 2**63), 256, 8) for _ in range(2)]
    pages += [(even_values(rng, 950, 2**63), 512, 16) for _ in range(2)]
    return delta_paced(Shape(INT64), pages, SIX_LANES)


def case_delta_six_lane_walk_pace():
    """Six lanes, INT32 deltas of -3 to 3 in blocks of 128 and 512, whose
    short headers fit the unpacker's window."""
    rng = random.Random(1818)
    pages = [(walk_values(rng, 1800, 3), 128, 4) for _ in range(2)]
    pages += [(walk_values(rng, 1800, 3), 512, 16) for _ in range(2)]
    return delta_paced(Shape(INT32), pages, SIX_LANES)


CASES = {
    "workload": case_workload,
    "virus": case_virus,
    "nesting": case_nesting,
    "dictionary": case_dictionary,
    "dictionary_queue": case_dictionary_queue,
    "long_chunk": case_long_chunk,
    "delta": case_delta,
    "v2": case_v2,
    "errors": case_errors,
    "config": case_config,
    "header_fields": case_header_fields,
    "failed_pace": case_failed_pace,
    "discarded_pace": case_discarded_pace,
    "delta_pace": case_delta_pace,
    "delta_header_pace": case_delta_header_pace,
    "delta_int64_pace": case_delta_int64_pace,
    "delta_block_pace": case_delta_block_pace,
    "delta_int64_block_pace": case_delta_int64_block_pace,
    "delta_six_lane_pace": case_delta_six_lane_pace,
    "delta_six_lane_block_pace": case_delta_six_lane_block_pace,
    "delta_six_lane_int64_pace": case_delta_six_lane_int64_pace,
    "delta_six_lane_walk_pace": case_delta_six_lane_walk_pace,
    "delta_wide_header_pace": case_delta_wide_header_pace,
    "delta_six_lane_wide_header_pace": case_delta_six_lane_wide_header_pace,
}


def build(name):
    stream = CASES[name]()
    output = run_model(stream.beats)
    return stream, output, stream_ideal(output.traces, stream.lanes)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--folder", type=Path, default=CASES_FOLDER)
    parser.add_argument("--lower-span", type=int, metavar="INDEX",
                        help="make the limit of one block span a cycle short, for the bench's negative run")
    arguments = parser.parse_args()
    for name in arguments.cases:
        stream, output, ideal = build(name)
        if arguments.lower_span is not None:
            stream.spans[arguments.lower_span].limit -= 1
        write_case(arguments.folder / name, stream.beats, output, ideal, stream.limit, stream.spans)
        codes = {}
        for page in output.pages:
            codes[page.status] = codes.get(page.status, 0) + 1
        bound = "" if stream.limit is None else f", limit {stream.limit} cycles"
        timed = "" if stream.spans is None else f", {len(stream.spans)} block spans"
        print(f"{name}: {len(stream.beats)} beats, {len(output.value_words)} value words, "
              f"{len(output.meta_words)} meta words, ideal {ideal} cycles{bound}{timed}, "
              f"{stream.lanes} lanes, page codes {codes}")


if __name__ == "__main__":
    main()
