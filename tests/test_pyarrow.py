import random
import zlib

import pyarrow as pa
import pyarrow.parquet as pq
import pytest

from model import encoder, run_model
from model.decoder import INT32, INT64, FLOAT, DOUBLE, DATA_PAGE, PLAIN, RLE
from model.encoder import Shape
from model.make_cases import arrow_type, float_values, int_values, random_records
from model.parquet_io import column_chunks, rebuild, split_chunks
from model.thrift import parse_page_header

TYPES = {"int32": INT32, "int64": INT64, "float": FLOAT, "double": DOUBLE}
SHAPES = {
    "required": ((), False, 600),
    "optional": ((), True, 600),
    "list1": ((True,), True, 400),
    "list2": ((True, False), True, 300),
    "list3": ((False, True, True), True, 250),
    "list4": ((True, True, True, True), True, 250),
}
ENCODINGS = ("plain", "dictionary", "delta")


def write_options(encoding, version):
    options = dict(compression="NONE", data_page_version=version, write_statistics=True,
                   data_page_size=512, write_batch_size=32)
    if encoding == "plain":
        options["use_dictionary"] = False
    elif encoding == "delta":
        options["use_dictionary"] = False
        options["column_encoding"] = {"column": "DELTA_BINARY_PACKED"}
    return options


def make_records(seed, shape, count, encoding):
    rng = random.Random(seed)
    if shape.physical_type in (FLOAT, DOUBLE):
        values = float_values
    else:
        values = int_values(32 if shape.physical_type == INT32 else 64)
    if encoding == "dictionary":
        pool = [values(rng) for _ in range(150)]
        values = lambda r: r.choice(pool)  # noqa: E731
    return random_records(rng, shape, count, values, null=0.15, empty=0.15, length=(0, 3))


def write_file(path, shape, records, options):
    field = arrow_type(shape)
    schema = pa.schema([pa.field("column", field.type, nullable=field.nullable)])
    table = pa.Table.from_arrays([pa.array(records, type=field.type)], schema=schema)
    pq.write_table(table, path, **options)


def decode_file(path):
    """Runs every column chunk of a file through the model, back to back in one stream."""
    beats = []
    descriptors = []
    page_counts = []
    for _, _, descriptor, pages in column_chunks(path):
        beats += encoder.chunk_start(descriptor)
        for data in pages:
            beats += encoder.packet(data)
        beats += encoder.chunk_end()
        descriptors.append(descriptor)
        page_counts.append(len(pages))
    output = run_model(beats)
    return output, descriptors, page_counts


def assert_same(actual, expected):
    assert actual.type == expected.type
    assert actual.to_pylist() == expected.to_pylist()
    assert actual.equals(expected)


CASES = [
    (type_name, shape_name, encoding, version)
    for type_name in TYPES
    for shape_name in SHAPES
    for encoding in ENCODINGS
    for version in ("1.0", "2.0")
    if not (encoding == "delta" and type_name in ("float", "double"))
]


@pytest.mark.parametrize("type_name,shape_name,encoding,version", CASES)
def test_model_matches_pyarrow(tmp_path, type_name, shape_name, encoding, version):
    lists, leaf_nullable, count = SHAPES[shape_name]
    shape = Shape(TYPES[type_name], lists, leaf_nullable)
    seed = zlib.crc32(f"{type_name} {shape_name} {encoding} {version}".encode())
    records = make_records(seed, shape, count, encoding)
    path = tmp_path / "column.parquet"
    write_file(path, shape, records, write_options(encoding, version))

    output, descriptors, page_counts = decode_file(path)
    assert descriptors == [shape.descriptor()]
    assert page_counts[0] >= (3 if encoding == "dictionary" else 2)
    assert all(page.status == 0 for page in output.pages)

    expected = pq.read_table(path).column(0).combine_chunks()
    actual = rebuild(split_chunks(output)[0], descriptors[0], expected.type)
    assert_same(actual, expected)


def test_row_groups_and_columns(tmp_path):
    rng = random.Random(11)
    shapes = [Shape(INT32, (True,), True), Shape(DOUBLE, (), True), Shape(INT64, (True, True), False),
              Shape(FLOAT, (), False)]
    columns = []
    for shape in shapes:
        values = float_values if shape.physical_type in (FLOAT, DOUBLE) else int_values(20, 100)
        columns.append(random_records(rng, shape, 700, values, length=(0, 3)))
    fields = [arrow_type(shape) for shape in shapes]
    schema = pa.schema([pa.field(f"c{i}", f.type, nullable=f.nullable) for i, f in enumerate(fields)])
    table = pa.Table.from_arrays([pa.array(c, type=f.type) for c, f in zip(columns, fields)], schema=schema)
    path = tmp_path / "table.parquet"
    pq.write_table(table, path, compression="NONE", row_group_size=250, data_page_size=1024,
                   write_batch_size=64, data_page_version="2.0", use_dictionary=["c0", "c2"])

    output, descriptors, _ = decode_file(path)
    chunks = split_chunks(output)
    parquet_file = pq.ParquetFile(path)
    assert len(chunks) == parquet_file.num_row_groups * len(shapes) == 12
    number = 0
    for group in range(parquet_file.num_row_groups):
        expected_group = parquet_file.read_row_group(group)
        for column in range(len(shapes)):
            expected = expected_group.column(column).combine_chunks()
            assert_same(rebuild(chunks[number], descriptors[number], expected.type), expected)
            number += 1


@pytest.mark.parametrize("buffer", ["values", "offsets", "validity"])
def test_planted_difference_is_caught(tmp_path, buffer):
    shape = Shape(INT64, (True,), True)
    records = make_records(5, shape, 200, "plain")
    path = tmp_path / "column.parquet"
    write_file(path, shape, records, write_options("plain", "1.0"))
    output, descriptors, _ = decode_file(path)
    expected = pq.read_table(path).column(0).combine_chunks()
    chunk = split_chunks(output)[0]
    assert_same(rebuild(chunk, descriptors[0], expected.type), expected)

    if buffer == "values":
        tdata, tkeep = chunk["values"][3]
        chunk["values"][3] = (tdata ^ (1 << 70), tkeep)
    elif buffer == "offsets":
        tdata, tkeep = chunk["meta"][1][2]
        chunk["meta"][1][2] = (tdata + (1 << 32), tkeep)
    else:
        tdata, tkeep = chunk["meta"][9][0]
        chunk["meta"][9][0] = (tdata ^ 0b1010, tkeep)
    with pytest.raises((AssertionError, pa.ArrowInvalid)):
        assert_same(rebuild(chunk, descriptors[0], expected.type), expected)


# LONG-FORM FIELD IDS
# Each header replaces the one that pyarrow wrote, at the same length, so
# that the file's offsets still hold. An unknown binary field makes up the
# length.

SIX = ("i32", 6)
V1_TAIL = [(2, ("i32", PLAIN)), (3, ("i32", RLE)), (4, ("i32", RLE))]
LONG_ID_HEADERS = {
    "unknown after the sub-header": (5, [(1, SIX), *V1_TAIL], [(("id_raw", 2**16 + 2), ("i32", 2))]),
    "unknown in the sub-header": (5, [(1, SIX), *V1_TAIL, (("id_raw", 2**16 + 2), ("i32", 1000))], []),
    "num_values as 1fffd": (5, [(("id_raw", 0x1FFFD), SIX), *V1_TAIL], []),
    "sub-header as 1fff5": (("id_raw", 0x1FFF5), [(1, SIX), *V1_TAIL], []),
    "short id after 1fffe": (5, [(("id_raw", 0x1FFFE), ("i32", 1000)), (1, SIX), *V1_TAIL], []),
}


def spliced_header(length, sub_id, sub, extra):
    for pad in range(length):
        fields = [(1, ("i32", DATA_PAGE)), (2, ("i32", 24)), (3, ("i32", 24)), (sub_id, ("struct", sub)), *extra,
                  (20, ("binary", bytes(pad)))]
        header = encoder.write_struct(fields)
        if len(header) == length:
            return header
    raise ValueError("header longer than the one it replaces")


@pytest.mark.parametrize("name", sorted(LONG_ID_HEADERS))
def test_long_field_ids_match_pyarrow(tmp_path, name):
    shape = Shape(INT32)
    path = tmp_path / "column.parquet"
    write_file(path, shape, list(range(6)), dict(compression="NONE", use_dictionary=False,
                                                  data_page_version="1.0", write_statistics=True))
    image = bytearray(path.read_bytes())
    start = pq.ParquetFile(path).metadata.row_group(0).column(0).data_page_offset
    length = parse_page_header(bytes(image[start:])).header_bytes
    image[start : start + length] = spliced_header(length, *LONG_ID_HEADERS[name])
    path.write_bytes(image)

    expected = pq.read_table(path).column(0).combine_chunks()
    assert expected.to_pylist() == list(range(6))
    output, descriptors, _ = decode_file(path)
    assert all(page.status == 0 for page in output.pages)
    assert_same(rebuild(split_chunks(output)[0], descriptors[0], expected.type), expected)
