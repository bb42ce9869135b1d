"""Writes the page streams of the throughput cost and half release measurements, as testbench case folders."""
import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import encoder  # noqa: E402
from model.decoder import (  # noqa: E402
    INT32, INT64, FLOAT, DOUBLE, PLAIN, RLE_DICTIONARY, DELTA_BINARY_PACKED, run_model,
)
from model.encoder import Shape  # noqa: E402
from model.ideal import stream_ideal  # noqa: E402
from model.make_cases import MAX_BODY, Stream, body_bytes, float_values, int_values, paginate, random_records  # noqa: E402
from model.vectors import write_case  # noqa: E402

FULL_INT32 = 1998   # INT32 values of a page whose body is just under 8 KB
SHORT_INT32 = 6


# PAGE SIZE AND CHUNK COST

def int32_pages(rng, sizes):
    return [encoder.page([rng.randint(-2**31, 2**31 - 1) for _ in range(size)], Shape(INT32)) for size in sizes]


def full_pages(rng):
    stream = Stream()
    stream.chunk(Shape(INT32).descriptor(), int32_pages(rng, [FULL_INT32] * 32))
    return stream


def full_short(rng):
    stream = Stream()
    stream.chunk(Shape(INT32).descriptor(), int32_pages(rng, [FULL_INT32, SHORT_INT32] * 32))
    return stream


def full_chunks(rng):
    stream = Stream()
    for page in int32_pages(rng, [FULL_INT32] * 32):
        stream.chunk(Shape(INT32).descriptor(), [page])
    return stream


def small_pages(size, count):
    def make(rng):
        stream = Stream()
        stream.chunk(Shape(INT32).descriptor(), int32_pages(rng, [size] * count))
        return stream
    make.__name__ = f"pages_{size}"
    return make


def small_chunks(size, count):
    def make(rng):
        stream = Stream()
        for page in int32_pages(rng, [size] * count):
            stream.chunk(Shape(INT32).descriptor(), [page])
        return stream
    make.__name__ = f"chunks_{size}"
    return make


# NESTING

def pairs_of(record, shape):
    return len(encoder.shred([record], shape)[0])


def nested(depth):
    """Pages of whole records, each cut at the first record end at or after 1,500 pairs."""
    def make(rng):
        shape = Shape(INT64, (True,) * depth, True)
        pages = []
        while len(pages) < 16:
            page_records = []
            pairs = 0
            while pairs < 1500:
                record = random_records(rng, shape, 1, int_values(64), null=0.3, empty=0.3, leaf_null=0.3,
                                        length=(1, 4))[0]
                page_records.append(record)
                pairs += pairs_of(record, shape)
            pages.append(encoder.page(page_records, shape))
        stream = Stream()
        stream.chunk(shape.descriptor(), pages)
        return stream
    make.__name__ = f"nested_{depth}"
    return make


def fixed_lists(length, count):
    """Records of one required list of exactly length INT64 values, so that
    a page needs value words and offset words in every window."""
    def make(rng):
        shape = Shape(INT64, (False,), False)
        records = [[rng.randint(-2**63, 2**63 - 1) for _ in range(length)] for _ in range(count)]
        stream = Stream()
        stream.chunk(shape.descriptor(), paginate(records, shape))
        return stream
    make.__name__ = f"lists_{length}"
    return make


# DELTA BLOCKS

def delta_blocks(block_size):
    """One chunk of 16,000 INT32 values in delta pages of one block size, so
    that the two sizes differ only in their block headers."""
    def make(rng):
        shape = Shape(INT32)
        records = []
        value = 0
        for _ in range(16000):
            value = encoder.signed(value + rng.randint(-300, 900), 32)
            records.append(value)
        stream = Stream()
        stream.chunk(shape.descriptor(), paginate(records, shape, encoding=DELTA_BINARY_PACKED,
                                                  block_size=block_size))
        return stream
    make.__name__ = f"delta_{block_size}"
    return make


# MIXED CHUNKS

def walk(bits, step):
    state = [0]

    def value(rng):
        state[0] = encoder.signed(state[0] + rng.randint(-step, step), bits)
        return state[0]
    return value


def sized_pages(records, shape, targets, **options):
    """Pages of whole records holding about targets[i] pairs each, fewer where
    the body would pass 8 KB."""
    pages = []
    position = 0
    for target in targets:
        count = 0
        pairs = 0
        while position + count < len(records) and pairs < target:
            pairs += pairs_of(records[position + count], shape)
            count += 1
        if count == 0:
            break
        data = encoder.page(records[position : position + count], shape, **options)
        while body_bytes(data) > MAX_BODY:
            count = max(1, count * 9 // 10)
            data = encoder.page(records[position : position + count], shape, **options)
        pages.append(data)
        position += count
    return pages, position


def mixed_chunk(rng, stream):
    depth = rng.randint(0, 4)
    physical = rng.choice((INT32, INT64, FLOAT, DOUBLE))
    bits = 32 if physical in (INT32, FLOAT) else 64
    encodings = [PLAIN, RLE_DICTIONARY] + ([DELTA_BINARY_PACKED] if physical in (INT32, INT64) else [])
    encoding = rng.choice(encodings)
    version = rng.choice((1, 2))
    shape = Shape(physical, tuple(rng.random() < 0.5 for _ in range(depth)), rng.random() < 0.5)

    if physical in (FLOAT, DOUBLE):
        values = float_values
    elif encoding == DELTA_BINARY_PACKED:
        values = walk(bits, 1000)
    else:
        values = int_values(bits)
    dictionary = None
    if encoding == RLE_DICTIONARY:
        limit = 512 if bits == 32 else 256
        dictionary = sorted({values(rng) for _ in range(rng.randint(2, limit))})
        values = lambda r: r.choice(dictionary)  # noqa: E731

    # Full pages, then one partial page at the chunk end
    full = rng.randint(2, 4)
    targets = [rng.randint(1500, 2500) for _ in range(full)]
    targets.append(int(rng.randint(1500, 2500) * rng.uniform(0.1, 0.7)))
    records = random_records(rng, shape, sum(targets), values, null=0.1, empty=0.1, length=(1, 4))
    pages, _ = sized_pages(records, shape, targets, version=version, encoding=encoding, dictionary=dictionary)
    if dictionary is not None:
        pages.insert(0, encoder.dictionary_page(dictionary, shape.descriptor()))
    stream.chunk(shape.descriptor(), pages)


def mixed(seed):
    def make(rng):
        stream = Stream()
        for _ in range(16):
            mixed_chunk(rng, stream)
        return stream
    make.__name__ = f"mixed_{seed}"
    make.seed = seed
    return make


# HALF RELEASE

def release_dictionary(rng):
    """Dictionary pages that load, are discarded, come outside a chunk or
    carry bytes beyond their entries, each with a full page behind it."""
    flat32 = Shape(INT32, (), True)
    flat64 = Shape(INT64, (), True)
    full = int32_pages(rng, [FULL_INT32] * 6)
    stream = Stream()

    entries = [rng.randint(-2**31, 2**31 - 1) for _ in range(512)]
    records = [rng.choice(entries) for _ in range(1500)]
    stream.chunk(flat32.descriptor(), [encoder.dictionary_page(entries, flat32.descriptor()),
                                       encoder.page(records, flat32, encoding=RLE_DICTIONARY, dictionary=entries)])
    entries = [rng.randint(-2**63, 2**63 - 1) for _ in range(256)]
    records = [rng.choice(entries) for _ in range(900)]
    stream.chunk(flat64.descriptor(), [encoder.dictionary_page(entries, flat64.descriptor()),
                                       encoder.page(records, flat64, encoding=RLE_DICTIONARY, dictionary=entries)])

    # Discarded behind an unsupported value encoding, with only its entries and
    # in an 8 KB body, and the same two outside any chunk
    entries = list(range(512))
    unsupported = encoder.data_page_v1(2, b"", encoder.hybrid([1, 1], 1), encoder.plain([1, 2], 4),
                                       flat32.descriptor(), 6)
    padded = encoder.dictionary_page(list(range(2048)), flat32.descriptor(), num_values=512)
    stream.chunk(Shape(INT32).descriptor(),
                 [unsupported, encoder.dictionary_page(entries, flat32.descriptor()), full[0], padded, full[3],
                  encoder.dictionary_page(entries, flat32.descriptor()), full[5]])
    stream.page(encoder.dictionary_page(entries, flat32.descriptor()))
    stream.chunk(Shape(INT32).descriptor(), [full[1]])
    stream.page(padded)
    stream.chunk(Shape(INT32).descriptor(), [full[4]])

    # Bodies of 8 KB that hold 2 and 512 entries
    for count in (2, 512):
        stream.chunk(Shape(INT32).descriptor(),
                     [encoder.dictionary_page(list(range(2048)), flat32.descriptor(), num_values=count), full[2]])
    return stream


def release_values(rng):
    """Data pages whose value stream holds 8 KB beyond the one value they need."""
    full = int32_pages(rng, [FULL_INT32] * 2)
    required = Shape(INT32).descriptor()
    stream = Stream()
    stream.chunk(required, [encoder.data_page_v1(1, b"", b"", encoder.plain(list(range(2047)), 4), required, PLAIN),
                            full[0],
                            encoder.data_page_v1(1, b"", b"", encoder.plain(list(range(2047)), 4), required, PLAIN),
                            full[1]])
    return stream


def release_failed(count):
    """A page whose empty value stream fails its first pair while its
    definition levels run on for count pairs, with a full page behind it."""
    def make(rng):
        optional = Shape(INT32, (), True).descriptor()
        page = encoder.data_page_v1(count, b"", encoder.rle_run(1, count, 1), b"", optional, PLAIN)
        stream = Stream()
        stream.chunk(optional, [page])
        stream.chunk(Shape(INT32).descriptor(), int32_pages(rng, [FULL_INT32]))
        return stream
    make.__name__ = f"release_failed_{count}"
    return make


def largest_page(make):
    """The page that make(statistics) returns, with the statistics sized so
    that the packet is exactly 260 beats."""
    for length in range(40):
        for null_count in (0, 100, 10000):
            data = make(encoder.statistics(b"\x01" * length, b"\x02" * length, null_count=null_count))
            if len(data) == 260 * 32:
                return data
    raise ValueError("no statistics give a packet of 260 beats")


def release_late(rng):
    """Pages behind a page that fails late, so that the page reader has
    already passed them to the decoders when the chunk goes into error."""
    optional = Shape(INT32, (), True)
    descriptor = optional.descriptor()

    def full():
        return encoder.page([rng.randint(-2**31, 2**31 - 1) for _ in range(FULL_INT32)], optional)

    def unused_values(count):
        return encoder.plain([rng.getrandbits(32) for _ in range(count)], 4)

    # The definition levels run out after 3,000 null pairs (LEVELS), long
    # after the page's last beat, and no pair reads its 7 KB of values
    null_failure = encoder.data_page_v1(4000, b"", encoder.rle_run(0, 3000, 1), unused_values(1750), descriptor, PLAIN)

    # An empty level stream fails at pair 0 ahead of 8 KB of values
    first_failure = encoder.data_page_v1(FULL_INT32, b"", b"", unused_values(FULL_INT32), descriptor, PLAIN)

    # The largest legal page, 260 beats: a 128-byte header and a body of
    # exactly 8,192 bytes, for which the level stream carries one byte past
    # its run
    values = unused_values(2046)
    largest = largest_page(lambda stats: encoder.data_page_v1(2046, b"", encoder.rle_run(1, 2046, 1) + b"\x00", values,
                                                              descriptor, PLAIN, stats=stats))

    entries = [rng.randint(-2**31, 2**31 - 1) for _ in range(512)]
    padded = encoder.dictionary_page(list(range(2048)), descriptor, num_values=512)
    stream = Stream()
    stream.chunk(descriptor, [full(), null_failure, full(), full()])
    stream.chunk(descriptor, [full(), null_failure, encoder.dictionary_page(entries, descriptor), full()])
    stream.chunk(descriptor, [full(), null_failure, padded, full()])
    stream.chunk(descriptor, [full(), first_failure, full()])
    stream.chunk(descriptor, [full(), null_failure, largest])

    # The probe sees a release only while the case runs, so later pages wait for these halves
    stream.chunk(descriptor, [full(), full()])
    return stream


def release_levels(rng):
    """Pages whose status is decided with most of a level, index or delta
    value stream still unread."""
    optional = Shape(INT32, (), True)
    descriptor = optional.descriptor()
    lists = Shape(INT32, (False,), False)

    def full():
        return encoder.page([rng.randint(-2**31, 2**31 - 1) for _ in range(FULL_INT32)], optional)

    def list_page():
        return encoder.page([[rng.randint(-2**31, 2**31 - 1) for _ in range(2)] for _ in range(900)], lists)

    # Bit-packed definition levels fill the whole body of the largest page,
    # and the empty value stream fails pair 0 (VALUES)
    pairs = 8 * 8186
    definitions = largest_page(lambda stats: encoder.data_page_v1(pairs, b"", encoder.packed_run([1] * pairs, 1), b"",
                                                                  descriptor, PLAIN, stats=stats))

    # The same with repetition levels in a list column, on a body of 8 KB
    pairs = 8 * 8170
    repetitions = encoder.data_page_v1(pairs, encoder.packed_run([0] + [1] * (pairs - 1), 1),
                                       encoder.rle_run(1, pairs, 1), b"", lists.descriptor(), PLAIN)

    # An OK page of 6 null pairs with 8 KB of dictionary indices that no pair reads
    indices = bytes([1]) + encoder.packed_run([1] * (8 * 8000), 1)
    surplus = encoder.data_page_v1(6, b"", encoder.rle_run(0, 6, 1), indices, descriptor, RLE_DICTIONARY)

    # A page failing late, as in release_late, so that the page of definition
    # levels behind it reaches the decoders before it is discarded
    null_failure = encoder.data_page_v1(4000, b"", encoder.rle_run(0, 3000, 1),
                                        encoder.plain([rng.getrandbits(32) for _ in range(1750)], 4), descriptor, PLAIN)

    # A delta page of 7.5 KB whose definition levels run out at pair 1 (LEVELS)
    wide = Shape(INT64, (), True)
    deltas = encoder.delta_binary_packed([rng.getrandbits(63) for _ in range(900)], 8)
    delta_failure = encoder.data_page_v1(900, b"", encoder.rle_run(1, 1, 1), deltas, wide.descriptor(),
                                         DELTA_BINARY_PACKED)

    stream = Stream()
    stream.chunk(descriptor, [full(), definitions])
    stream.chunk(descriptor, [full(), full()])
    stream.chunk(lists.descriptor(), [list_page(), repetitions])
    stream.chunk(lists.descriptor(), [list_page(), list_page()])
    stream.chunk(descriptor, [full(), encoder.dictionary_page([5, 9], descriptor), surplus, full()])
    stream.chunk(descriptor, [full(), null_failure, definitions])
    stream.chunk(wide.descriptor(), [encoder.page([rng.randint(-2**63, 2**63 - 1) for _ in range(900)], wide),
                                     delta_failure])
    stream.chunk(descriptor, [full(), full()])
    return stream


STREAMS = [
    full_pages, full_short, full_chunks,
    small_pages(16, 256), small_pages(64, 128), small_pages(256, 64),
    small_chunks(16, 128), small_chunks(64, 128),
    nested(1), nested(2), nested(4),
    fixed_lists(1, 8000), fixed_lists(3, 3000), fixed_lists(8, 1200),
    delta_blocks(128), delta_blocks(512),
    mixed(1), mixed(2), mixed(3),
    release_dictionary, release_values, release_failed(2000), release_failed(30000), release_late,
    release_levels,
]


def page_pairs(output):
    return [page.pairs for page in output.pages if page.kind in (0, 1)]


def main():
    parser = argparse.ArgumentParser(description="Write the throughput cost and half release streams as case folders.")
    parser.add_argument("streams", nargs="*", default=[make.__name__ for make in STREAMS])
    parser.add_argument("--folder", type=Path, required=True)
    arguments = parser.parse_args()
    known = {make.__name__: make for make in STREAMS}
    lines = ["stream beats pages min_pairs max_pairs ideal_lanes3 ideal_lanes6"]
    for name in arguments.streams:
        make = known[name]
        stream = make(random.Random(getattr(make, "seed", 1)))
        output = run_model(stream.beats)
        bad = [page.status for page in output.pages if page.status != 0]
        if bad and not name.startswith("release"):
            raise SystemExit(f"{name}: the model rejects {len(bad)} pages (codes {sorted(set(bad))})")
        ideal3 = stream_ideal(output.traces, 3)
        ideal6 = stream_ideal(output.traces, 6)
        write_case(arguments.folder / name, stream.beats, output, ideal3)
        pairs = page_pairs(output)
        line = f"{name} {len(stream.beats)} {len(output.pages)} {min(pairs)} {max(pairs)} {ideal3} {ideal6}"
        print(line, flush=True)
        lines.append(line)
    # Lines of streams not written now are kept
    table = arguments.folder / "ideals.txt"
    if table.exists():
        written = {line.split()[0] for line in lines}
        lines += [line for line in table.read_text().splitlines()[1:] if line.split()[0] not in written]
    table.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
