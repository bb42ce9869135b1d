import shutil
from pathlib import Path

import pytest

from model import run_model, stream_ideal
from model.make_cases import CASES, build, delta_lane_cycles
from model.thrift import parse_page_header
from model.vectors import HEADER_LINE, REPEAT_TAG, read_input, read_lines, read_values

CASES_FOLDER = Path(__file__).resolve().parent / "cases"
FILES = ("input.hex", "value.hex", "meta.hex", "ideal.hex")
PACED = ("failed_pace", "discarded_pace", "delta_pace", "delta_header_pace", "delta_int64_pace")
SMALL = ("header_fields", "failed_pace", "long_chunk")


def check_case(folder):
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
    assert ideal_lines == [f"{stream_ideal(output.traces):08x}"]
    return beats, output


@pytest.mark.parametrize("name", sorted(CASES))
def test_case_files_match_model(name):
    beats, output = check_case(CASES_FOLDER / name)
    assert sum(beat.tlast & 1 for beat in beats) == len(output.traces)
    assert sum(word[2] for word in output.value_words) == sum(word[3] for word in output.meta_words)


def test_case_sizes():
    lengths = {name: len(read_input(CASES_FOLDER / name / "input.hex")) for name in CASES}
    assert 10_000 <= lengths["workload"] <= 20_000
    assert all(100 <= lengths[name] <= 8_000 for name in CASES if name not in SMALL + ("workload",))
    assert all(lengths[name] <= 100 for name in SMALL)


@pytest.mark.parametrize("name", PACED)
def test_limits_match_generator(name):
    beats, _, ideal, limit = build(name)
    assert read_input(CASES_FOLDER / name / "input.hex") == beats
    lines = [line.strip() for line in open(CASES_FOLDER / name / "limit.hex") if not line.startswith("//")]
    assert lines == [f"{limit:08x}"]
    assert ideal < limit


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


@pytest.mark.parametrize("name,lengths,widths", [
    ("delta_header_pace", {4, 5}, {31, 32}),
    ("delta_int64_pace", {6, 10}, {64}),
])
def test_delta_header_cases_reach_long_headers(name, lengths, widths):
    beats, output, _, _ = build(name)
    assert all(page.status == 0 for page in output.pages)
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
    assert len(pages) == len(output.pages)
    blocks = [block for page in pages for block in block_headers(page)]
    assert {miniblocks for miniblocks, _, _ in blocks} == {4, 8, 16}
    assert lengths <= {length for _, length, _ in blocks}
    assert widths <= {width for _, _, row in blocks for width in row}


def test_only_paced_cases_have_limits():
    assert sorted(folder.parent.name for folder in CASES_FOLDER.glob("*/limit.hex")) == sorted(PACED)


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
