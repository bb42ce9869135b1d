import shutil
from pathlib import Path

import pytest

from model import encoder, run_model, stream_ideal
from model.decoder import DELTA_BINARY_PACKED, INT32
from model.make_cases import CASES, SIX_LANES, build, delta_lane_cycles, delta_value_ends
from model.thrift import parse_page_header
from model.vectors import HEADER_LINE, REPEAT_TAG, read_input, read_lines, read_spans, read_values

CASES_FOLDER = Path(__file__).resolve().parent / "cases"
FILES = ("input.hex", "value.hex", "meta.hex", "ideal.hex")
SIX_LANE = ("delta_six_lane_pace", "delta_six_lane_block_pace", "delta_six_lane_int64_pace", "delta_six_lane_walk_pace",
            "delta_six_lane_wide_header_pace")
DELTA_PACED = ("delta_pace", "delta_header_pace", "delta_int64_pace", "delta_block_pace",
               "delta_int64_block_pace", "delta_wide_header_pace") + SIX_LANE
PACED = ("failed_pace", "discarded_pace") + DELTA_PACED
SMALL = ("header_fields", "failed_pace", "long_chunk")


def check_case(folder, lanes=3):
    """The case's output files are what the model makes of its input file."""
    for name in FILES:
        with open(folder / name) as handle:
            assert handle.readline().rstrip("\n") == HEADER_LINE, f"{folder.name}/{name}: header line"
    beats = read_input(folder / "input.hex")
    output = run_model(beats)
    values = read_values(folder / "value.hex")
    meta = read_lines(folder / "meta.hex")
    assert len(values) == len(output.value_words)
    for number, (line, (tdata, tkeep, tlast)) in enumerate(zip(values, output.value_words)):
        assert line == tlast << 288 | tkeep << 256 | tdata, f"{folder.name} value word {number}"
    assert len(meta) == len(output.meta_words)
    for number, (line, (tuser, tdata, tkeep, tlast)) in enumerate(zip(meta, output.meta_words)):
        assert line == tuser << 292 | tlast << 288 | tkeep << 256 | tdata, f"{folder.name} meta word {number}"
    ideal_lines = [line.strip() for line in open(folder / "ideal.hex") if not line.startswith("//")]
    assert ideal_lines == [f"{stream_ideal(output.traces, lanes):08x}"]
    return beats, output


@pytest.mark.parametrize("name", sorted(CASES))
def test_case_files_match_model(name):
    beats, output = check_case(CASES_FOLDER / name, SIX_LANES if name in SIX_LANE else 3)
    assert sum(beat.tlast & 1 for beat in beats) == len(output.traces)
    assert sum(word[2] for word in output.value_words) == sum(word[3] for word in output.meta_words)


def test_case_sizes():
    lengths = {name: len(read_input(CASES_FOLDER / name / "input.hex")) for name in CASES}
    assert 10_000 <= lengths["workload"] <= 20_000
    assert all(100 <= lengths[name] <= 8_000 for name in CASES if name not in SMALL + ("workload",))
    assert all(lengths[name] <= 100 for name in SMALL)


@pytest.mark.parametrize("name", PACED)
def test_limits_match_generator(name):
    stream, _, ideal = build(name)
    assert read_input(CASES_FOLDER / name / "input.hex") == stream.beats
    lines = [line.strip() for line in open(CASES_FOLDER / name / "limit.hex") if not line.startswith("//")]
    assert lines == [f"{stream.limit:08x}"]
    assert ideal < stream.limit
    assert stream.lanes == (SIX_LANES if name in SIX_LANE else 3)
    if name in DELTA_PACED:
        assert read_spans(CASES_FOLDER / name / "spans.hex") == [
            (span.page, span.block, span.first_word, span.last_word, span.limit, span.budget) for span in stream.spans]


def test_delta_lane_cycles():
    # 11 cycles for each miniblock of 32 at three lanes, 8 at four
    assert delta_lane_cycles(33, 32, lanes=3) == 12
    assert delta_lane_cycles(8000, 32, lanes=3) == 1 + 249 * 11 + 11
    assert delta_lane_cycles(8000, 32, lanes=4) == 1 + 249 * 8 + 8


def block_headers(page):
    """(miniblocks, min_delta varint bytes, widths) of each block of a flat required delta page."""
    position = parse_page_header(page).header_bytes

    def varint():
        nonlocal position
        start = position
        value = 0
        while True:
            value |= (page[position] & 0x7F) << 7 * (position - start)
            position += 1
            if not page[position - 1] & 0x80:
                return position - start, value

    _, block_size = varint()
    _, miniblocks = varint()
    _, total = varint()
    varint()
    per_miniblock = block_size // miniblocks
    blocks = []
    left = total - 1
    while left > 0:
        length, _ = varint()
        widths = page[position : position + miniblocks]
        position += miniblocks
        for width in widths:
            if left > 0:
                position += width * per_miniblock // 8
                left -= per_miniblock
        blocks.append((miniblocks, length, bytes(widths)))
    assert position == len(page)
    return blocks


def case_pages(beats):
    """The bytes of each page packet of a case."""
    pages = []
    data = b""
    first = None
    for beat in beats:
        first = beat if first is None else first
        data += beat.tdata.to_bytes(32, "little")[: bin(beat.tkeep).count("1")]
        if beat.tlast:
            if not first.tuser:
                pages.append(data)
            data = b""
            first = None
    return pages


@pytest.mark.parametrize("name,miniblocks,lengths,widths", [
    ("delta_header_pace", {4, 8, 16}, {4, 5}, {31, 32}),
    ("delta_int64_pace", {4, 8, 16}, {6, 10}, {64}),
    ("delta_block_pace", {16}, {5}, {32}),
    ("delta_int64_block_pace", {16}, {1, 3, 5, 7, 9, 10}, {0, 57, 58}),
    ("delta_six_lane_pace", {4}, {5}, {32}),
    ("delta_six_lane_block_pace", {16}, {5}, {32}),
    ("delta_six_lane_int64_pace", {4, 8, 16}, {10}, {64}),
])
def test_delta_header_cases_reach_long_headers(name, miniblocks, lengths, widths):
    stream, output, _ = build(name)
    assert all(page.status == 0 for page in output.pages)
    pages = case_pages(stream.beats)
    assert len(pages) == len(output.pages)
    blocks = [block for page in pages for block in block_headers(page)]
    assert {count for count, _, _ in blocks} == miniblocks
    assert lengths <= {length for _, length, _ in blocks}
    assert widths <= {width for _, _, row in blocks for width in row}


def test_delta_block_case_headers_are_long_at_five_offsets():
    stream, _, _ = build("delta_block_pace")
    offsets = set()
    for page in case_pages(stream.beats):
        blocks = block_headers(page)
        assert all(length == 5 for _, length, _ in blocks[:-1])
        ends, size, _ = delta_value_ends(page)
        # A header starts where the last value of the block ahead of it ends.
        offsets |= {ends[block * size] % 32 for block in range(1, len(blocks))}
    assert len({offset % 4 for offset in offsets}) == 4
    assert len(offsets) >= 15


def test_delta_value_ends_follow_the_widths():
    # Deltas of 0 and 255 by turns give a min_delta of 0 and widths of 8 in every miniblock.
    values = [0]
    for number in range(299):
        values.append(values[-1] + (255 if number % 2 else 0))
    page = encoder.page(values, encoder.Shape(INT32), encoding=DELTA_BINARY_PACKED, block_size=128, miniblocks=4)
    ends, size, miniblocks = delta_value_ends(page)
    assert (size, miniblocks, len(ends)) == (128, 4, 300)
    header = parse_page_header(page).header_bytes
    preamble = header + 2 + 1 + 2 + 1       # 128, 4, 300, first value 0
    assert ends[0] == preamble
    for value in range(1, 300):
        block, offset = divmod(value - 1, size)
        assert ends[value] == preamble + (block + 1) * 5 + block * size + offset + 1
    assert ends[-1] <= len(page)


def test_delta_int64_block_case_headers_lie_47_bytes_past_their_closing_group():
    stream, _, _ = build("delta_int64_block_pace")
    for page in case_pages(stream.beats):
        ends, size, miniblocks = delta_value_ends(page)
        blocks = block_headers(page)
        assert (size, miniblocks, len(ends)) == (1536, 16, 1 + len(blocks) * size)
        assert all(widths[:15] == bytes(15) and widths[15] in (57, 58) for _, _, widths in blocks)
        for number in range(1, len(blocks)):
            # The header starts where the closing group of the block ahead of
            # it ends, 22 bytes past that group's first byte.
            header = ends[number * size]
            width = blocks[number - 1][2][15]
            closing = (8 * header - 3 * width) // 8
            last = header + blocks[number][1] + 16 - 1
            assert header - closing == 22
            assert last - closing == 47


@pytest.mark.parametrize("name", DELTA_PACED)
def test_block_spans_are_sane(name):
    stream, output, _ = build(name)
    lanes = stream.lanes
    width = 8 if name in ("delta_int64_pace", "delta_int64_block_pace", "delta_six_lane_int64_pace",
                          "delta_wide_header_pace") else 4
    pages = case_pages(stream.beats)
    counts = [page.values for page in output.pages]
    starts = [sum(counts[:number]) for number in range(len(counts))]
    assert stream.spans
    for span in stream.spans:
        ends, size, miniblocks = delta_value_ends(pages[span.page])
        first = starts[span.page] + 1 + span.block * size
        assert span.first_word == first * width // 32
        assert span.last_word == (first + size) * width // 32
        assert span.words == size * width // 32
        assert span.lane_cycles == miniblocks * -(-(size // miniblocks) // lanes)
        # The slot after the last word is in the same page.
        assert (span.last_word + 1) * 32 // width < starts[span.page] + counts[span.page]
        bound = max(span.lane_cycles, span.words, span.beats)
        assert span.limit == bound + (span.beats >= max(span.lane_cycles, span.words))
    for number in range(len(pages)):
        page_spans = [span for span in stream.spans if span.page == number]
        assert [span.block for span in page_spans] == list(range(len(page_spans)))
        bounds = sum(max(span.lane_cycles, span.words, span.beats) for span in page_spans)
        assert all(earlier.budget < later.budget for earlier, later in zip(page_spans, page_spans[1:]))
        assert bounds <= page_spans[-1].budget <= bounds + 1


@pytest.mark.parametrize("name,limits", [
    ("delta_pace", {44}),
    ("delta_header_pace", {44, 88, 176}),
    ("delta_int64_pace", {44, 88, 176}),
    ("delta_block_pace", {176}),
    ("delta_int64_block_pace", {512}),
    ("delta_six_lane_pace", {24}),
    ("delta_six_lane_block_pace", {96}),
    ("delta_six_lane_walk_pace", {24, 96}),
    ("delta_wide_header_pace", {512}),
    ("delta_six_lane_wide_header_pace", {256}),
])
def test_lane_bound_spans_take_their_lane_cycles(name, limits):
    stream, _, _ = build(name)
    assert {span.limit for span in stream.spans} == limits
    assert all(span.limit == span.lane_cycles for span in stream.spans)
    assert all(span.budget == sum(other.limit for other in stream.spans
                                  if other.page == span.page and other.block <= span.block)
               for span in stream.spans)


@pytest.mark.parametrize("name,lengths,widths,header", [
    ("delta_wide_header_pace", {10}, set(range(57, 64)), 26),
    ("delta_six_lane_wide_header_pace", {5}, set(range(28, 33)), 21),
])
def test_wide_header_cases_close_on_their_last_miniblock(name, lengths, widths, header):
    stream, output, _ = build(name)
    assert all(page.status == 0 for page in output.pages)
    blocks = [block for page in case_pages(stream.beats) for block in block_headers(page)]
    assert {length for _, length, _ in blocks} == lengths
    assert all(row[:15] == bytes(15) for _, _, row in blocks)
    assert {row[15] for _, _, row in blocks} == widths
    assert {length + count for count, length, _ in blocks} == {header}


def test_six_lane_int64_spans_are_bound_by_their_input():
    stream, _, _ = build("delta_six_lane_int64_pace")
    for span in stream.spans:
        assert span.beats >= span.words > span.lane_cycles
        assert span.limit == span.beats + 1
    # A block of 128 values of 64 bits and a 14-byte header reaches 32 or 33 beats.
    assert {span.beats for span in stream.spans if span.words == 32} == {32, 33}
    last = {}
    for span in stream.spans:
        last[span.page] = span
    for page, span in last.items():
        page_spans = [other for other in stream.spans if other.page == page]
        assert span.budget == sum(other.beats for other in page_spans) + 1


def test_only_paced_cases_have_limits():
    assert sorted(folder.parent.name for folder in CASES_FOLDER.glob("*/limit.hex")) == sorted(PACED)
    assert sorted(folder.parent.name for folder in CASES_FOLDER.glob("*/spans.hex")) == sorted(DELTA_PACED)


def test_header_fields_case_outcomes():
    output = run_model(read_input(CASES_FOLDER / "header_fields" / "input.hex"))
    assert [page.status for page in output.pages] == [2, 0, 0, 3, 5, 3, 3, 3, 2, 2, 9] + [0] * 5
    assert [page.kind for page in output.pages] == [0, 0, 0, 3, 0, 0, 0, 0, 1, 1, 2] + [0] * 5
    assert [page.values for page in output.pages[-5:]] == [6] * 5


def test_errors_case_has_every_page_code():
    output = run_model(read_input(CASES_FOLDER / "errors" / "input.hex"))
    seen = {page.status for page in output.pages}
    assert seen == set(range(13)) - {8}


def test_long_chunk_counts_past_21_bits():
    output = run_model(read_input(CASES_FOLDER / "long_chunk" / "input.hex"))
    statuses = [word[1] for word in output.meta_words if word[0] == 15]
    records = [status >> 64 & 0xFFFFFFFF for status in statuses]
    assert records[0] >> 21 & 1
    assert 0 < records[1] < 2**21
    assert all(page.status == 0 for page in output.pages)
    lines = read_lines(CASES_FOLDER / "long_chunk" / "value.hex")
    assert len(lines) < 10 and any(line >> 292 == REPEAT_TAG for line in lines)


def test_virus_toggles_every_input_bit():
    beats = read_input(CASES_FOLDER / "virus" / "input.hex")
    toggles = {}
    for name, width in (("tdata", 256), ("tkeep", 32), ("tuser", 1), ("tlast", 1)):
        previous = 0
        changes = [0] * width
        for beat in beats:
            value = getattr(beat, name)
            difference = value ^ previous
            for bit in range(width):
                changes[bit] += difference >> bit & 1
            previous = value
        toggles[name] = min(changes)
    assert toggles["tdata"] > len(beats) // 4
    assert toggles["tkeep"] >= 20
    assert toggles["tuser"] > len(beats) // 2
    assert toggles["tlast"] >= 40


def test_bad_case_file_is_caught(tmp_path):
    folder = tmp_path / "config"
    shutil.copytree(CASES_FOLDER / "config", folder)
    lines = (folder / "meta.hex").read_text().splitlines()
    word = int(lines[5], 16) ^ 1
    lines[5] = f"{word:074x}"
    (folder / "meta.hex").write_text("\n".join(lines) + "\n")
    with pytest.raises(AssertionError):
        check_case(folder)

    lines = (folder / "value.hex").read_text().splitlines()
    del lines[-1]
    (folder / "value.hex").write_text("\n".join(lines) + "\n")
    with pytest.raises(ValueError):
        read_lines(folder / "value.hex")
