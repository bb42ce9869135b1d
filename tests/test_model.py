import random

import pytest

from model import encoder, run_model
from model.decoder import (
    Decoder, Descriptor, INT32, INT64, FLOAT, DOUBLE, PLAIN, PLAIN_DICTIONARY, RLE, BIT_PACKED,
    RLE_DICTIONARY, DELTA_BINARY_PACKED, DATA_PAGE,
)
from model.encoder import Shape
from model.ideal import packet_ideal, stream_ideal
from model.levels import (
    OK, HEADER, LENGTH, UNSUPPORTED, LEVELS, VALUES, DICT_INDEX, NO_DICT, OFFSET, DICT_SIZE,
    NO_CHUNK, DISCARDED, LEVEL_RANGE,
)
from model.make_cases import (
    arrow_type, padded_header_page, random_records, int_values, float_values, raw_page, v1_fields,
)
from model.parquet_io import rebuild, split_chunks
from model.thrift import ThriftError, parse_page_header

FLAT = Shape(INT32, (), True)
FLAT_DESCRIPTOR = FLAT.descriptor()


def stream(*parts):
    beats = []
    for part in parts:
        beats += part if isinstance(part, list) else encoder.packet(part)
    return beats


def chunk(descriptor, *pages):
    return stream(encoder.chunk_start(descriptor), *pages, encoder.chunk_end())


def page_status(output):
    words = [word[1] for word in output.meta_words if word[0] == 0]
    return [
        dict(code=w & 0xFF, kind=(w >> 8) & 0xF, index=(w >> 16) & 0xFFFF, pairs=(w >> 32) & 0xFFFFFFFF,
             values=(w >> 64) & 0xFFFFFFFF, bytes=w >> 96)
        for w in words
    ]


def chunk_status(output):
    words = [word for word in output.meta_words if word[0] == 15]
    assert all(word[3] == 1 and word[2] == 0xFFFF for word in words)
    return [
        dict(code=w & 0xFF, pages=(w >> 16) & 0xFFFF, slots=(w >> 32) & 0xFFFFFFFF,
             records=(w >> 64) & 0xFFFFFFFF, zero=(w >> 96) | ((w >> 8) & 0xFF))
        for _, w, _, _ in words
    ]


def codes(output):
    return [status["code"] for status in page_status(output)]


def decoded(output, shape, number=0):
    field = arrow_type(shape)
    return rebuild(split_chunks(output)[number], shape.descriptor(), field.type).to_pylist()


def round_trip(shape, records, pages_options, split=1):
    """Encodes records into pages, decodes them, and checks the records come back."""
    size = (len(records) + split - 1) // split
    pages = [encoder.page(records[i : i + size], shape, **pages_options) for i in range(0, len(records), size)]
    if "dictionary" in pages_options:
        pages.insert(0, encoder.dictionary_page(pages_options["dictionary"], shape.descriptor()))
    output = run_model(chunk(shape.descriptor(), *pages))
    assert codes(output) == [OK] * len(pages)
    assert decoded(output, shape) == records
    return output


# THRIFT

def test_skip_every_compact_type():
    skipped = (
        (6, ("struct", [(1, ("i32", 4))])),
        (9, ("bool", True)), (10, ("bool", False)), (11, ("byte", 0x80)), (12, ("i16", -300)),
        (13, ("i64", -2**62)), (14, ("double", -0.5)), (15, ("binary", b"\x00" * 3)),
        (16, ("list", "i32", list(range(16)))), (17, ("set", "bool", [True, False])),
        (18, ("map", "binary", "i64", [(b"k", 1), (b"", -1)])), (19, ("map", "i32", "i32", [])),
        (40, ("list", "struct", [("struct", [(1, ("list", "byte", [1, 2]))])])),
    )
    data = encoder.page([1, None, 3], FLAT, extra=skipped,
                       stats=encoder.statistics(min_value=b"\x01", max_value=b"\x03", null_count=1, distinct=2))
    header = parse_page_header(data)
    assert header.header_bytes <= 128
    output = run_model(chunk(FLAT_DESCRIPTOR, data))
    assert codes(output) == [OK]
    assert decoded(output, FLAT) == [1, None, 3]


def test_nesting_depth():
    def nested(depth):
        value = ("i32", 1)
        for _ in range(depth):
            value = ("struct", [(1, value)])
        return value

    # Statistics is depth 3, so two more levels inside it reach depth 5.
    good = encoder.page([1], FLAT, stats=("struct", [(9, nested(1))]))
    bad = encoder.page([1], FLAT, stats=("struct", [(9, nested(2))]))
    list_ok = encoder.page([1], FLAT, stats=("struct", [(9, ("list", "i32", [1, 2]))]))
    list_bad = encoder.page([1], FLAT, stats=("struct", [(9, ("list", "struct", [("struct", [])]))]))
    parse_page_header(good)
    parse_page_header(list_ok)
    for data in (bad, list_bad):
        with pytest.raises(ThriftError):
            parse_page_header(data)
    output = run_model(chunk(FLAT_DESCRIPTOR, good, list_ok, bad))
    assert codes(output) == [OK, OK, HEADER]


def test_missing_required_fields():
    sub = [(1, ("i32", 1)), (2, ("i32", 0)), (3, ("i32", 3)), (4, ("i32", 3))]
    body = encoder.hybrid([1], 1)
    body = len(body).to_bytes(4, "little") + body + (7).to_bytes(4, "little")
    good = encoder.page_header(DATA_PAGE, len(body), sub) + body
    cases = [
        encoder.write_struct([(2, ("i32", len(body))), (5, ("struct", sub))]) + body,
        encoder.write_struct([(1, ("i32", 0)), (5, ("struct", sub))]) + body,
        encoder.write_struct([(1, ("i32", 0)), (2, ("i32", len(body))), (7, ("struct", sub))]) + body,
        encoder.page_header(DATA_PAGE, len(body), sub[1:]) + body,
        encoder.page_header(DATA_PAGE, len(body), sub[:1] + sub[2:]) + body,
        encoder.page_header(DATA_PAGE, len(body), [(1, ("i64", 1))] + sub[1:]) + body,
    ]
    for data in cases:
        output = run_model(chunk(FLAT_DESCRIPTOR, data))
        assert codes(output) == [HEADER]
        assert page_status(output)[0]["kind"] == 3
    assert codes(run_model(chunk(FLAT_DESCRIPTOR, good))) == [OK]

    v2_sub = [(1, ("i32", 1)), (2, ("i32", 0)), (3, ("i32", 1)), (4, ("i32", 0)), (5, ("i32", 1))]
    data = encoder.page_header(3, 5, v2_sub) + b"\x02" + (7).to_bytes(4, "little")
    assert codes(run_model(chunk(FLAT_DESCRIPTOR, data))) == [HEADER]


def test_header_size_limit():
    # An 8,192-byte body under a 128-byte header fits; one header byte more does not.
    shape = Shape(INT64)
    records = list(range(1024))
    options = dict(rep_encoding=BIT_PACKED, def_encoding=BIT_PACKED)
    fits = padded_header_page(records, shape, 128, **options)
    over = padded_header_page(records, shape, 129, **options)
    assert len(fits) == 128 + 8192
    output = run_model(chunk(shape.descriptor(), fits))
    assert codes(output) == [OK]
    assert decoded(output, shape) == records
    assert len(output.value_words) == 256
    output = run_model(chunk(shape.descriptor(), over))
    assert page_status(output)[0]["code"] == HEADER
    assert page_status(output)[0]["kind"] == 3
    assert codes(run_model(chunk(FLAT_DESCRIPTOR, encoder.page([1, 2], FLAT)[:8]))) == [HEADER]


def test_i32_fields_take_bit_32():
    # 2^32 + 48 is 2^31 + 24 after the zigzag, which is not the body length
    values = encoder.plain(list(range(6)), 4)
    six = ("i32", 6)
    data = raw_page(values, 5, v1_fields(six), size=("i32_raw", 2**32 + 48))
    assert data[:9] == bytes.fromhex("1500 15b0808080 10 3c")
    assert len(data) == 43
    assert parse_page_header(data).uncompressed_page_size == 0x80000018
    output = run_model(chunk(Shape(INT32).descriptor(), data))
    assert page_status(output) == [dict(code=LENGTH, kind=0, index=0, pairs=0, values=0, bytes=43)]
    assert chunk_status(output) == [dict(code=LENGTH, pages=1, slots=0, records=0, zero=0)]
    assert output.value_words == [(0, 0, 1)]

    # Sizes that come to 24 only with bit 32 and the bits above it in the zigzag
    for size in (2**33 - 49, 2**50 + 48):
        data = raw_page(values, 5, v1_fields(six), size=("i32_raw", size))
        assert parse_page_header(data).uncompressed_page_size == 24
        assert codes(run_model(chunk(Shape(INT32).descriptor(), data))) == [OK]

    # Type, count and encoding with bit 32 set
    data = raw_page(values, 5, v1_fields(six), page_type=("i32_raw", 2**32))
    assert parse_page_header(data).type == 0x80000000
    assert page_status(run_model(chunk(Shape(INT32).descriptor(), data)))[0]["kind"] == 3
    data = raw_page(values, 5, v1_fields(("i32_raw", 2**32 + 12)))
    assert parse_page_header(data).sub()["num_values"] == 0x80000006
    data = raw_page(values, 5, v1_fields(six, definition=("i32_raw", 2**32 + 6)))
    assert parse_page_header(data).sub()["definition_level_encoding"] == 0x80000003
    assert codes(run_model(chunk(FLAT_DESCRIPTOR, data))) == [UNSUPPORTED]


def test_long_field_ids_take_bit_16():
    # The id varint 82 80 04 is 2^16 + 2, which is -32767 after the zigzag
    # and the cut to 16 bits, an unknown field
    values = encoder.plain(list(range(6)), 4)
    six = ("i32", 6)
    plain_only = [(1, six), (2, ("i32", PLAIN))]
    unknown = ("id_raw", 2**16 + 2)
    data = raw_page(values, 5, plain_only, extra=[(unknown, ("i32", 2))])
    assert data[:16] == bytes.fromhex("15001530 3c 150c 1500 00 05 828004 04 00")
    assert len(data) == 40
    output = run_model(chunk(Shape(INT32).descriptor(), data))
    assert page_status(output) == [dict(code=OK, kind=0, index=0, pairs=6, values=6, bytes=40)]
    assert chunk_status(output) == [dict(code=OK, pages=1, slots=6, records=6, zero=0)]
    assert decoded(output, Shape(INT32)) == list(range(6))

    # The same field inside the data page header, where field 1 is num_values
    data = raw_page(values, 5, plain_only + [(unknown, ("i32", 1000))])
    assert parse_page_header(data).sub()["num_values"] == 6
    assert codes(run_model(chunk(Shape(INT32).descriptor(), data))) == [OK]

    # Varints with bit 16 set that name known fields: 1fffd is 1, 1fff5 is 5,
    # and 1fffe is -1, from which a short header two on reaches field 1
    data = raw_page(values, 5, [(("id_raw", 0x1FFFD), six), (2, ("i32", PLAIN))])
    assert data[5:9] == bytes.fromhex("05fdff07")
    assert parse_page_header(data).sub()["num_values"] == 6
    data = raw_page(values, ("id_raw", 0x1FFF5), plain_only)
    assert parse_page_header(data).sub() == {"num_values": 6, "encoding": PLAIN}
    data = raw_page(values, 5, [(("id_raw", 0x1FFFE), ("i32", 1000)), *plain_only])
    assert data[5:12] == bytes.fromhex("05feff07d00f25")
    assert parse_page_header(data).sub()["num_values"] == 6
    for sub_id, sub in ((5, [(("id_raw", 0x1FFFD), six), (2, ("i32", PLAIN))]),
                        (("id_raw", 0x1FFF5), plain_only),
                        (5, [(("id_raw", 0x1FFFE), ("i32", 1000)), *plain_only])):
        output = run_model(chunk(Shape(INT32).descriptor(), raw_page(values, sub_id, sub)))
        assert codes(output) == [OK]
        assert decoded(output, Shape(INT32)) == list(range(6))


# PAGE CHECKS

def test_length_errors():
    data = encoder.page(list(range(40)), FLAT)
    hole = encoder.packet(data)
    hole[1].tkeep = 0xFFFFFFF0
    gap = encoder.packet(data)
    gap[-1].tkeep = 0b1011
    long_packet = encoder.packet(encoder.page(list(range(1020)), Shape(INT64))) + encoder.packet(bytes(320))
    for beat in long_packet[:-1]:
        beat.tlast = 0
    big = encoder.data_page_v1(1025, b"", b"", encoder.plain(range(1025), 8), Shape(INT64).descriptor(), PLAIN)
    v2 = encoder.data_page_v2(2, b"", encoder.hybrid([1, 1], 1), encoder.plain([1, 2], 4), PLAIN, rep_length=9)
    v2_negative = encoder.data_page_v2(2, b"", encoder.hybrid([1, 1], 1), encoder.plain([1, 2], 4), PLAIN,
                                       def_length=-1)
    for pages, descriptor in (
        ([hole], FLAT_DESCRIPTOR), ([gap], FLAT_DESCRIPTOR), ([data + b"\x00"], FLAT_DESCRIPTOR),
        ([data[:-1]], FLAT_DESCRIPTOR), ([long_packet], Shape(INT64).descriptor()),
        ([big], Shape(INT64).descriptor()), ([v2], FLAT_DESCRIPTOR), ([v2_negative], FLAT_DESCRIPTOR),
    ):
        output = run_model(chunk(descriptor, *pages))
        assert codes(output) == [LENGTH]
        assert page_status(output)[0]["pairs"] == 0
    status = page_status(run_model(chunk(FLAT_DESCRIPTOR, gap)))[0]
    assert status["bytes"] == len(data) - (len(data) % 32) + 3
    assert page_status(run_model(chunk(Shape(INT64).descriptor(), long_packet)))[0]["bytes"] == 1020 * 8 + \
        parse_page_header(encoder.page(list(range(1020)), Shape(INT64))).header_bytes + 320


def test_empty_last_beat_is_legal():
    data = encoder.page(list(range(8)), Shape(INT64))
    padding = 32 - len(data) % 32
    data = padded_header_page(list(range(8)), Shape(INT64), parse_page_header(data).header_bytes + padding)
    assert len(data) % 32 == 0
    output = run_model(chunk(Shape(INT64).descriptor(), encoder.packet(data, empty_tail=True)))
    assert codes(output) == [OK]


def test_unsupported():
    descriptor = FLAT_DESCRIPTOR
    def_bytes = encoder.hybrid([1, 1], 1)
    cases = [
        encoder.page_header(1, 0, []),
        encoder.page_header(7, 4, []) + b"\x00" * 4,
        encoder.data_page_v1(2, b"", def_bytes, encoder.plain([1, 2], 4), descriptor, 1),
        encoder.data_page_v1(2, b"", def_bytes, encoder.plain([1, 2], 4), descriptor, 100),
        encoder.data_page_v1(2, b"", def_bytes, encoder.plain([1, 2], 4), descriptor, PLAIN, def_encoding=BIT_PACKED),
        encoder.dictionary_page([1, 2], descriptor, encoding=RLE_DICTIONARY),
    ]
    for data in cases:
        assert codes(run_model(chunk(descriptor, data))) == [UNSUPPORTED]
    kinds = [page_status(run_model(chunk(descriptor, data)))[0]["kind"] for data in cases]
    assert kinds == [3, 3, 0, 0, 0, 2]

    floats = Shape(FLOAT, (), True)
    delta = encoder.page([1.0, 2.0], floats, encoding=DELTA_BINARY_PACKED)
    assert codes(run_model(chunk(floats.descriptor(), delta))) == [UNSUPPORTED]
    # A missing level-encoding field counts as not RLE.
    sub = [(1, ("i32", 1)), (2, ("i32", PLAIN))]
    body = encoder.hybrid([1], 1)
    body = len(body).to_bytes(4, "little") + body + (5).to_bytes(4, "little")
    assert codes(run_model(chunk(descriptor, encoder.page_header(DATA_PAGE, len(body), sub) + body))) == [UNSUPPORTED]


def test_absent_levels_labelled_bit_packed():
    required = Shape(INT64)
    optional = Shape(DOUBLE, (), True)
    round_trip(required, list(range(-50, 50)), dict(rep_encoding=BIT_PACKED, def_encoding=BIT_PACKED))
    round_trip(optional, [1.5, None, -2.0, None], dict(rep_encoding=BIT_PACKED))
    header = parse_page_header(encoder.page([1.5], optional, rep_encoding=BIT_PACKED))
    assert header.sub()["repetition_level_encoding"] == BIT_PACKED


def test_precedence():
    data = encoder.page([1, 2], FLAT)
    unsupported_and_long = encoder.data_page_v1(2, b"", encoder.hybrid([1, 1], 1), encoder.plain([1, 2], 4),
                                                FLAT_DESCRIPTOR, 100) + b"\x00"
    big_dictionary = encoder.dictionary_page(list(range(600)), FLAT_DESCRIPTOR, encoding=RLE_DICTIONARY)
    assert codes(run_model(chunk(FLAT_DESCRIPTOR, unsupported_and_long))) == [LENGTH]
    assert codes(run_model(chunk(FLAT_DESCRIPTOR, big_dictionary))) == [UNSUPPORTED]
    output = run_model(stream(data[:5], encoder.chunk_start(FLAT_DESCRIPTOR), data[:5], data, encoder.chunk_end()))
    assert codes(output) == [NO_CHUNK, HEADER, DISCARDED]
    assert [status["index"] for status in page_status(output)] == [0, 0, 1]


def test_dictionary_size():
    int32 = Shape(INT32, (), True)
    int64 = Shape(INT64, (), True)
    full32 = list(range(-256, 256))
    output = round_trip(int32, [None] + full32, dict(encoding=PLAIN_DICTIONARY, dictionary=full32))
    assert codes(run_model(chunk(int32.descriptor(), encoder.dictionary_page(full32, int32.descriptor())))) == [OK]
    assert codes(run_model(chunk(int32.descriptor(), encoder.dictionary_page(full32 + [7], int32.descriptor())))) \
        == [DICT_SIZE]
    assert codes(run_model(chunk(int64.descriptor(), encoder.dictionary_page(list(range(256)), int64.descriptor())))) \
        == [OK]
    assert codes(run_model(chunk(int64.descriptor(), encoder.dictionary_page(list(range(257)), int64.descriptor())))) \
        == [DICT_SIZE]


# STREAM ERRORS

def test_short_definition_levels():
    definitions = [1, 0, 1, 1] * 40
    data = encoder.data_page_v1(1000, b"", encoder.hybrid(definitions, 1, "packed"),
                                encoder.plain(list(range(1000)), 4), FLAT_DESCRIPTOR, PLAIN)
    output = run_model(chunk(FLAT_DESCRIPTOR, data))
    status = page_status(output)[0]
    assert (status["code"], status["pairs"], status["values"]) == (LEVELS, 160, 120)
    assert len(decoded(output, FLAT)) == 160
    assert chunk_status(output)[0]["code"] == LEVELS


def test_level_range():
    shape = Shape(INT32, (True,), False)
    over_def = encoder.data_page_v1(3, encoder.hybrid([0, 1, 0], 1), encoder.hybrid([2, 2, 3], 2),
                                    encoder.plain([1, 2, 3], 4), shape.descriptor(), PLAIN)
    two = Shape(INT32, (True, True), False)
    over_rep = encoder.data_page_v1(2, encoder.hybrid([0, 3], 2), encoder.hybrid([4, 4], 3),
                                    encoder.plain([1, 2], 4), two.descriptor(), PLAIN)
    output = run_model(chunk(shape.descriptor(), over_def))
    assert (page_status(output)[0]["code"], page_status(output)[0]["pairs"]) == (LEVEL_RANGE, 2)
    assert decoded(output, shape) == [[1, 2]]
    assert codes(run_model(chunk(two.descriptor(), over_rep))) == [LEVEL_RANGE]


def test_values_run_out():
    definitions = encoder.hybrid([1] * 6, 1)
    plain = encoder.data_page_v1(6, b"", definitions, encoder.plain([1, 2, 3, 4, 5], 4), FLAT_DESCRIPTOR, PLAIN)
    delta = encoder.data_page_v1(6, b"", definitions, encoder.delta_binary_packed([1, 2, 3, 4, 5], 4),
                                 FLAT_DESCRIPTOR, DELTA_BINARY_PACKED)
    empty_index = encoder.data_page_v1(6, b"", definitions, b"", FLAT_DESCRIPTOR, RLE_DICTIONARY)
    for data, pairs in ((plain, 5), (delta, 5), (empty_index, 0)):
        dictionary = encoder.dictionary_page([1], FLAT_DESCRIPTOR)
        status = page_status(run_model(chunk(FLAT_DESCRIPTOR, dictionary, data)))[1]
        assert (status["code"], status["pairs"]) == (VALUES, pairs)
    short_dictionary = encoder.dictionary_page([1, 2, 3], FLAT_DESCRIPTOR, num_values=4)
    status = page_status(run_model(chunk(FLAT_DESCRIPTOR, short_dictionary)))[0]
    assert (status["code"], status["kind"], status["pairs"]) == (VALUES, 2, 0)


def test_surplus_is_dropped():
    definitions = encoder.hybrid([1, 0, 1], 1) + b"\xff\xff\xff"
    values = encoder.plain([7, 8, 9, 10], 4)
    data = encoder.data_page_v1(3, b"", definitions, values, FLAT_DESCRIPTOR, PLAIN)
    output = run_model(chunk(FLAT_DESCRIPTOR, data))
    assert codes(output) == [OK]
    assert decoded(output, FLAT) == [7, None, 8]


def test_missing_dictionary():
    dictionary = [10, 20, 30]
    indexed = encoder.page([10, None, 30], FLAT, encoding=RLE_DICTIONARY, dictionary=dictionary)
    nulls_only = encoder.page([None, None], FLAT, encoding=RLE_DICTIONARY, dictionary=dictionary)
    output = run_model(stream(
        chunk(FLAT_DESCRIPTOR, encoder.dictionary_page(dictionary, FLAT_DESCRIPTOR), indexed),
        chunk(FLAT_DESCRIPTOR, nulls_only, indexed, indexed),
    ))
    assert codes(output) == [OK, OK, OK, NO_DICT, DISCARDED]
    assert page_status(output)[3]["pairs"] == 0
    assert [status["code"] for status in chunk_status(output)] == [OK, NO_DICT]
    # A dictionary page that fails leaves no dictionary behind.
    bad = encoder.dictionary_page(dictionary, FLAT_DESCRIPTOR) + b"\x00"
    decoder = Decoder()
    decoder.run(chunk(FLAT_DESCRIPTOR, encoder.dictionary_page(dictionary, FLAT_DESCRIPTOR), bad))
    assert decoder.pages[-1].status == LENGTH


def test_index_errors_only_when_used():
    descriptor = Shape(DOUBLE, (), True).descriptor()
    shape = Shape(DOUBLE, (), True)
    dictionary = [1.5, -2.25, 1e100, -0.0, 7.0]
    # Five real indices and three padding indices of 7 in one group of eight
    values = bytes([3]) + encoder.packed_run([0, 1, 2, 3, 4], 3, pad=7)
    definitions = encoder.hybrid([1, 0, 1, 1, 0, 1, 0, 1], 1, "packed")
    data = encoder.data_page_v1(8, b"", definitions, values, descriptor, RLE_DICTIONARY)
    output = run_model(chunk(descriptor, encoder.dictionary_page(dictionary, descriptor), data))
    assert codes(output) == [OK, OK]
    assert decoded(output, shape) == [1.5, None, -2.25, 1e100, None, -0.0, None, 7.0]

    # A bad index at value 40 delivers exactly the forty values ahead of it.
    flat = FLAT_DESCRIPTOR
    indices = [i % 5 for i in range(40)] + [5] + [0] * 23
    definitions = [1] * 20 + [0] + [1] * 70
    data = encoder.data_page_v1(91, b"", encoder.hybrid(definitions, 1), bytes([3]) + encoder.packed_run(indices, 3),
                                flat, RLE_DICTIONARY)
    output = run_model(chunk(flat, encoder.dictionary_page([10, 20, 30, 40, 50], flat), data))
    status = page_status(output)[1]
    assert (status["code"], status["pairs"], status["values"]) == (DICT_INDEX, 41, 40)
    assert len(output.value_words) == (41 * 4 + 31) // 32
    assert chunk_status(output)[0]["slots"] == 41


def test_index_width():
    wide = encoder.data_page_v1(2, b"", encoder.hybrid([1, 1], 1), bytes([17]) + encoder.rle_run(0, 2, 17),
                                FLAT_DESCRIPTOR, RLE_DICTIONARY)
    all_null = encoder.data_page_v1(2, b"", encoder.hybrid([0, 0], 1), bytes([17]), FLAT_DESCRIPTOR, RLE_DICTIONARY)
    dictionary = encoder.dictionary_page([4], FLAT_DESCRIPTOR)
    assert codes(run_model(chunk(FLAT_DESCRIPTOR, dictionary, all_null, wide))) == [OK, OK, UNSUPPORTED]
    sixteen = encoder.page([4, 4, None], FLAT, encoding=RLE_DICTIONARY, dictionary=[4], index_width=16)
    zero = encoder.page([4, 4, None], FLAT, encoding=RLE_DICTIONARY, dictionary=[4], index_width=0)
    output = run_model(chunk(FLAT_DESCRIPTOR, dictionary, sixteen, zero))
    assert codes(output) == [OK, OK, OK]
    assert decoded(output, FLAT) == [4, 4, None] * 2


def test_delta_faults():
    definitions = encoder.hybrid([1] * 3, 1)
    head = encoder.varint(128) + encoder.varint(4) + encoder.varint(3) + encoder.varint(0)
    bad_block = encoder.varint(96) + encoder.varint(3) + encoder.varint(3) + encoder.varint(0)
    wide = head + encoder.varint(0) + bytes([65, 0, 0, 0]) + b"\x00" * 600
    long_varint = head + b"\xff" * 11
    short_widths = head + encoder.varint(0) + bytes([1, 0])
    good = head + encoder.varint(2) + bytes([0, 0, 0, 0])
    many_miniblocks = encoder.delta_binary_packed([1, 2, 3], 4, block_size=1024, miniblocks=32)
    results = []
    for values in (bad_block, many_miniblocks, wide, long_varint, short_widths, good):
        data = encoder.data_page_v1(3, b"", definitions, values, FLAT_DESCRIPTOR, DELTA_BINARY_PACKED)
        output = run_model(chunk(FLAT_DESCRIPTOR, data))
        results.append((codes(output)[0], page_status(output)[0]["pairs"]))
    assert results == [(UNSUPPORTED, 0), (UNSUPPORTED, 0), (UNSUPPORTED, 1), (UNSUPPORTED, 1), (VALUES, 1), (OK, 3)]
    # A fault after the last value the page needs is never read.
    one = encoder.data_page_v1(1, b"", encoder.hybrid([1], 1), head + b"\xff" * 11, FLAT_DESCRIPTOR,
                               DELTA_BINARY_PACKED)
    assert codes(run_model(chunk(FLAT_DESCRIPTOR, one))) == [OK]


def test_offset_limit():
    shape = Shape(INT32, (True,), False)
    decoder = Decoder()
    beats = encoder.chunk_start(shape.descriptor())
    decoder.run(beats)
    decoder.chunk.child_counts[1] = 2**31 - 3
    page = encoder.page([[1, 2], [3, 4]], shape)
    decoder.run(encoder.packet(page) + encoder.chunk_end())
    status = decoder.pages[0]
    assert (status.status, status.pairs, status.values) == (OFFSET, 2, 2)
    offsets = [word for word in decoder.meta_words if word[0] == 1]
    last = offsets[-1]
    assert last[1] == (2**31 - 3) | (2**31 - 1) << 32
    assert last[2] == 0xFF


# CHUNKS

def test_chunk_ends():
    int64 = Shape(INT64)
    int32 = Shape(INT32)
    output = run_model(stream(
        chunk(int64.descriptor(), encoder.page(list(range(1024)), int64)),
        chunk(int32.descriptor(), encoder.page(list(range(64)), int32)),
        chunk(FLAT_DESCRIPTOR),
        chunk(FLAT_DESCRIPTOR, encoder.page([], FLAT)),
        encoder.chunk_end(),
        chunk(int32.descriptor(), encoder.page([5], int32)),
    ))
    words = output.value_words
    assert [word[2] for word in words].count(1) == 5
    assert len(words) == 256 + 8 + 1 + 1 + 1
    assert all(word[1] == 0xFFFFFFFF for word in words[:264])
    assert words[255][2] == 1 and words[263][2] == 1
    assert words[264] == (0, 0, 1) and words[265] == (0, 0, 1)
    assert words[266] == (5, 0xF, 1)
    assert sum(word[3] for word in output.meta_words) == 5
    assert output.meta_words[-1][0] == 15
    statuses = chunk_status(output)
    assert [status["slots"] for status in statuses] == [1024, 64, 0, 0, 1]
    assert [status["pages"] for status in statuses] == [1, 1, 0, 1, 1]
    assert all(status["zero"] == 0 for status in statuses)


def test_start_closes_open_chunk():
    shape = Shape(INT64, (True,), True)
    records = [[1, None], [], None, [2]]
    output = run_model(stream(
        encoder.chunk_start(shape.descriptor()), encoder.page(records, shape),
        encoder.chunk_start(FLAT_DESCRIPTOR), encoder.page([3], FLAT), encoder.chunk_end(),
        encoder.configuration(0x33), encoder.page([1], FLAT),
    ))
    assert decoded(output, shape, 0) == records
    assert decoded(output, FLAT, 1) == [3]
    assert codes(output) == [OK, OK, NO_CHUNK]
    offsets = [word for word in output.meta_words if word[0] == 1]
    assert offsets == [(1, 0 | 2 << 32 | 2 << 64 | 2 << 96, 0xFFFF, 0), (1, 3, 0xF, 0)]
    assert chunk_status(output)[0]["records"] == 4


def test_illegal_descriptor():
    illegal = Descriptor(INT32, 1, 1, (1, 0, 0, 0), (1, 0, 0, 0))
    assert not illegal.legal()
    for descriptor in (Descriptor(3, 0, 0), Descriptor(INT32, 5, 15), Descriptor(INT32, 0, 16),
                       Descriptor(INT32, 2, 3, (0, 2, 0, 0), (1, 2, 0, 0)), Descriptor(INT32, 1, 0, (0,) * 4, (1, 0, 0, 0))):
        assert not descriptor.legal()
    output = run_model(chunk(illegal, encoder.page([1], FLAT)))
    assert codes(output) == [DISCARDED]
    assert output.value_words == [(0, 0, 1)]
    assert [word[0] for word in output.meta_words] == [0, 15]
    assert chunk_status(output)[0]["code"] == UNSUPPORTED


def test_configuration_in_flight():
    # Chunk A's pages drain while end A, start B and B's 400-entry INT32 dictionary arrive.
    rng = random.Random(3)
    a = Shape(INT64, (True,), True)
    a_dictionary = [rng.randint(-2**63, 2**63 - 1) for _ in range(64)]
    a_records = random_records(rng, a, 300, lambda r: r.choice(a_dictionary))
    b = Shape(INT32, (), True)
    b_dictionary = [rng.randint(-2**31, 2**31 - 1) for _ in range(400)]
    b_records = [None if rng.random() < 0.2 else rng.choice(b_dictionary) for _ in range(900)]
    output = run_model(stream(
        chunk(a.descriptor(), encoder.dictionary_page(a_dictionary, a.descriptor()),
              encoder.page(a_records, a, encoding=RLE_DICTIONARY, dictionary=a_dictionary)),
        chunk(b.descriptor(), encoder.dictionary_page(b_dictionary, b.descriptor()),
              encoder.page(b_records, b, encoding=RLE_DICTIONARY, dictionary=b_dictionary)),
    ))
    assert codes(output) == [OK] * 4
    assert decoded(output, a, 0) == a_records
    assert decoded(output, b, 1) == b_records

    # One-bit indices, then the next chunk's dictionary page straight after them
    shape = Shape(DOUBLE)
    first = [1.0, -1.0]
    second = [float(i) for i in range(200)]
    records = [first[i % 3 == 0] for i in range(2000)]
    output = run_model(stream(
        encoder.chunk_start(shape.descriptor()), encoder.dictionary_page(first, shape.descriptor()),
        encoder.page(records, shape, encoding=RLE_DICTIONARY, dictionary=first, index_mode="packed"),
        encoder.chunk_start(shape.descriptor()), encoder.dictionary_page(second, shape.descriptor()),
        encoder.page(second[::-1], shape, encoding=RLE_DICTIONARY, dictionary=second), encoder.chunk_end(),
    ))
    assert decoded(output, shape, 0) == records
    assert decoded(output, shape, 1) == second[::-1]


# DECODING

@pytest.mark.parametrize("depth", [1, 2, 3, 4])
@pytest.mark.parametrize("version", [1, 2])
def test_nested_round_trip(depth, version):
    rng = random.Random(depth * 10 + version)
    for physical_type in (INT32, INT64, FLOAT, DOUBLE):
        nullable = tuple(rng.random() < 0.7 for _ in range(depth))
        shape = Shape(physical_type, nullable, rng.random() < 0.7)
        values = float_values if physical_type in (FLOAT, DOUBLE) else int_values(16)
        records = random_records(rng, shape, 60, values, null=0.2, empty=0.2, length=(0, 3))
        round_trip(shape, records, dict(version=version), split=3)
        pool = sorted({value for value in _leaves(records) if value is not None}) or [0]
        round_trip(shape, records, dict(version=version, encoding=RLE_DICTIONARY, dictionary=pool), split=2)
        if physical_type in (INT32, INT64):
            round_trip(shape, records, dict(version=version, encoding=DELTA_BINARY_PACKED), split=2)


def _leaves(records):
    for record in records:
        if isinstance(record, list):
            yield from _leaves(record)
        else:
            yield record


def test_single_value_runs():
    shape = Shape(INT64, (True,), True)
    dictionary = list(range(-5, 5))
    records = [[-5, 4, None], [0], None, [], [1, 1, 2, 3]] * 20
    page = encoder.page(records, shape, encoding=RLE_DICTIONARY, dictionary=dictionary, level_mode="rle",
                        index_mode="rle")
    output = run_model(chunk(shape.descriptor(), encoder.dictionary_page(dictionary, shape.descriptor()), page))
    assert decoded(output, shape) == records
    trace = output.traces[2]
    assert len(trace.run_pairs["def"]) > len(trace.pair_value_bytes) / 2


def test_empty_packed_runs():
    shape = Shape(INT32, (True,), True)
    dictionary = list(range(40))
    records = [[3] * 12, None, [1, None, 2], [], [5] * 9, [7, 7, 8, 39]] * 10
    dictionary_page = encoder.dictionary_page(dictionary, shape.descriptor())
    outputs = {}
    for mode in ("auto", "empty_runs"):
        pages = [encoder.page(records, shape, version=version, encoding=RLE_DICTIONARY, dictionary=dictionary,
                              level_mode=mode, index_mode=mode)
                 for version in (1, 2)]
        outputs[mode] = run_model(chunk(shape.descriptor(), dictionary_page, *pages))
    assert codes(outputs["empty_runs"]) == [OK] * 3
    assert decoded(outputs["empty_runs"], shape) == records * 2
    assert outputs["empty_runs"].value_words == outputs["auto"].value_words

    # Every empty run counts as a run header, and both header forms occur
    for trace, plain_trace in zip(outputs["empty_runs"].traces[2:4], outputs["auto"].traces[2:4]):
        for name in ("rep", "def", "index"):
            runs = len(plain_trace.run_pairs[name])
            assert len(trace.run_pairs[name]) == runs + runs + runs // 3
    levels = encoder.hybrid([0, 1, 1, 2] * 8, 2, "empty_runs")
    assert levels.startswith(encoder.EMPTY_PACKED_RUN)
    assert encoder.EMPTY_PACKED_RUN_LONG in encoder.hybrid([1] * 8 + [0, 1] * 8 + [2] * 9 + [3] * 8, 2, "empty_runs")


def test_empty_repeat_runs():
    shape = Shape(INT32, (True,), True)
    dictionary = list(range(40))
    records = [[3] * 12, None, [1, None, 2], [], [5] * 9, [7, 7, 8, 39]] * 10
    dictionary_page = encoder.dictionary_page(dictionary, shape.descriptor())
    outputs = {}
    for mode in ("auto", "empty_repeats"):
        pages = [encoder.page(records, shape, version=version, encoding=RLE_DICTIONARY, dictionary=dictionary,
                              level_mode=mode, index_mode=mode, index_width=width)
                 for version, width in ((1, None), (2, 10))]
        outputs[mode] = run_model(chunk(shape.descriptor(), dictionary_page, *pages))
    assert codes(outputs["empty_repeats"]) == [OK] * 3
    assert decoded(outputs["empty_repeats"], shape) == records * 2
    assert outputs["empty_repeats"].value_words == outputs["auto"].value_words

    # Run headers: the runs, their empty bit-packed runs, their empty repeat runs
    for trace, plain_trace in zip(outputs["empty_repeats"].traces[2:4], outputs["auto"].traces[2:4]):
        for name in ("rep", "def", "index"):
            runs = len(plain_trace.run_pairs[name])
            assert len(trace.run_pairs[name]) == runs + (runs + runs // 3) + (runs + runs // 2 + runs // 4)

    # Both header forms, with the value bytes of the stream's width
    values = [1] * 8 + [0, 1] * 8 + [2] * 9 + [3] * 8
    levels = encoder.hybrid(values, 2, "empty_repeats")
    assert levels.startswith(encoder.EMPTY_PACKED_RUN + encoder.EMPTY_REPEAT_HEADER + b"\xff" + encoder.rle_run(1, 8, 2))
    assert encoder.EMPTY_REPEAT_HEADER_LONG + b"\xff" + encoder.rle_run(2, 9, 2) in levels
    indices = encoder.hybrid(values, 10, "empty_repeats")
    assert encoder.EMPTY_REPEAT_HEADER + b"\x00\x00" + encoder.packed_run([0, 1] * 8, 10) in indices
    assert encoder.EMPTY_REPEAT_HEADER_LONG + b"\xff\xff" in indices


def test_delta_widths_and_layouts():
    rng = random.Random(9)
    int64 = Shape(INT64, (), True)
    records = [0] * 200 + [rng.randint(-2**63, 2**63 - 1) for _ in range(200)] + [-2**63, 2**63 - 1, -2**63]
    round_trip(int64, records, dict(encoding=DELTA_BINARY_PACKED))
    int32 = Shape(INT32)
    records = [rng.randint(-2**31, 2**31 - 1) for _ in range(700)]
    for block_size, miniblocks in ((128, 4), (256, 8), (128, 1), (512, 2), (512, 16)):
        round_trip(int32, records, dict(encoding=DELTA_BINARY_PACKED, block_size=block_size,
                                         miniblocks=miniblocks), split=3)


def test_float_bits_are_copied():
    shape = Shape(FLOAT, (), True)
    bits = [0x7FC00001, 0x80000000, 0xFF800000, 0x00000001]
    values = encoder.plain(bits, 4)
    data = encoder.data_page_v1(5, b"", encoder.hybrid([1, 1, 0, 1, 1], 1), values, shape.descriptor(), PLAIN)
    output = run_model(chunk(shape.descriptor(), data))
    word = output.value_words[0]
    assert word[0] == bits[0] | bits[1] << 32 | bits[2] << 96 | bits[3] << 128
    assert word[1] == 0xFFFFF


def test_status_words():
    data = encoder.page([1, None, 2], FLAT, version=2)
    dictionary = encoder.dictionary_page([1, 2, 3], FLAT_DESCRIPTOR)
    output = run_model(chunk(FLAT_DESCRIPTOR, dictionary, data, data))
    statuses = page_status(output)
    assert [s["kind"] for s in statuses] == [2, 1, 1]
    assert [s["index"] for s in statuses] == [0, 1, 2]
    assert [(s["pairs"], s["values"]) for s in statuses] == [(3, 0), (3, 2), (3, 2)]
    assert [s["bytes"] for s in statuses] == [len(dictionary), len(data), len(data)]
    assert chunk_status(output)[0] == dict(code=0, pages=3, slots=6, records=6, zero=0)
    words = output.meta_by_buffer()[9]
    assert words == [(9, 0b101101, 0x1, 0)]


# IDEAL CYCLES

def test_ideal_cycles():
    # The formula is checked at four lanes, whatever the design uses
    int64 = Shape(INT64)
    page = encoder.page(list(range(64)), int64)
    beats = -(-len(page) // 32)
    output = run_model(chunk(int64.descriptor(), page))
    assert [packet_ideal(trace, lanes=4) for trace in output.traces] == [1, beats, 1]

    # 256 pairs of single-value runs in every stream: 64 run headers a window
    shape = Shape(INT32, (True,), True)
    records = [[i % 2, None] for i in range(128)]
    dictionary = [0, 1]
    page = encoder.page(records, shape, encoding=RLE_DICTIONARY, dictionary=dictionary, level_mode="rle",
                        index_mode="rle")
    output = run_model(chunk(shape.descriptor(), encoder.dictionary_page(dictionary, shape.descriptor()), page))
    assert packet_ideal(output.traces[1], lanes=4) == 1
    assert packet_ideal(output.traces[2], lanes=4) == 4 * 64

    # Offsets bound: each pair opens a new list with one INT32 value
    records = [[1] for _ in range(128)]
    page = encoder.page(records, Shape(INT32, (False,), False), level_mode="packed")
    output = run_model(chunk(Shape(INT32, (False,), False).descriptor(), page))
    trace = output.traces[1]
    assert sum(trace.pair_meta_bits) == 128 * 32
    assert packet_ideal(trace, lanes=4) == max(-(-len(page) // 32), 2 * max(64 * 32 / 128, 64 / 4, 64 * 4 / 32))
    assert stream_ideal(output.traces, lanes=4) == 2 + packet_ideal(trace, lanes=4)

    dictionary = encoder.dictionary_page(list(range(255)), FLAT_DESCRIPTOR)
    output = run_model(chunk(FLAT_DESCRIPTOR, dictionary))
    assert packet_ideal(output.traces[1], lanes=4) == max(-(-len(dictionary) // 32), 128)
