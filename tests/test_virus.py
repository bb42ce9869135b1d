import random

from model import run_model
from model.ideal import packet_ideal
from model.make_cases import case_virus, virus_pages_long

LIST_LEVELS = (1, 2, 3, 4)


def packets(beats):
    """Beats of a stream, split at tlast."""
    groups = [[]]
    for beat in beats:
        groups[-1].append(beat)
        if beat.tlast:
            groups.append([])
    return groups[:-1]


def test_virus_pages_decode_with_four_list_levels():
    output = run_model(case_virus().beats)
    assert all(page.status == 0 for page in output.pages)
    offset_levels = {word[0] for word in output.meta_words if 1 <= word[0] <= 4}
    assert offset_levels == set(LIST_LEVELS)


def test_virus_has_one_index_page_right_after_its_dictionary():
    # The index page arrives while the dictionary page is written, so its
    # whole fill lies before the first value word.
    traces = run_model(case_virus().beats).traces
    kinds = [trace.kind for trace in traces]
    index_pages = [number for number, trace in enumerate(traces) if trace.run_pairs.get("index")]
    assert kinds[:2] == ["config", "dictionary"]
    assert index_pages == [2]


def test_virus_index_window_covers_the_next_page_arrival():
    # Every copy reads while the next plain page streams in at full rate. A
    # longer index page would leave the input idle inside the window, a
    # shorter one would end the window before the page is in.
    traces = run_model(case_virus().beats).traces
    index_cycles = packet_ideal(traces[2])
    next_beats = traces[3].beats
    assert next_beats <= index_cycles <= next_beats + 8


def test_virus_pages_long_plays_the_virus_plain_pages():
    virus = packets(case_virus().beats)
    rival = packets(virus_pages_long(random.Random(1)).beats)
    plain = virus[3:-1]
    assert virus[0] == rival[0] and virus[-1] == rival[-1]
    assert len(rival) - 2 == 2 * len(plain)
    for number, packet in enumerate(rival[1:-1]):
        assert packet == plain[number % 2]
