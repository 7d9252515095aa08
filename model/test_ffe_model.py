import pathlib
import subprocess
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from ffe_model import (  # noqa: E402
    Descriptor,
    FeatureEngine,
    StallCounter,
    Vector,
    count_stalls,
    gap_code,
    read_events,
    run_case,
)

MODEL = pathlib.Path(__file__).resolve().parent / "ffe_model.py"
CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def gap_of(vector, index):
    return vector.records[index] >> 12


# gap code

@pytest.mark.parametrize(
    "gap, code",
    [(40, 2), (15, 0), (2**31, 15), (0, 0), (16, 1), (31, 1), (32, 2)],
)
def test_gap_code_unit_4(gap, code):
    assert gap_code(1000 + gap, 1000, 4) == code


def test_gap_code_across_wrap():
    assert gap_code(0x10, 0xFFFF_FFF0, 0) == 6
    engine = FeatureEngine(gap_unit=4)
    engine.push(Descriptor(slot=3, ts=0xFFFF_FFF0))
    vector = engine.push(Descriptor(slot=3, ts=0x10, end=True))
    assert gap_of(vector, 1) == 2
    assert vector.last_ts == 0x10


def test_gap_code_matches_shifted_form():
    for unit in range(32):
        for d in [1, 2, 3, 5, 40, 1000, 2**20 + 7, 2**31, 2**32 - 1]:
            shifted = d >> unit
            expected = min(15, shifted.bit_length()) if shifted else 0
            assert gap_code(d, 0, unit) == expected


def test_first_record_has_gap_zero():
    engine = FeatureEngine()
    vector = engine.push(Descriptor(slot=9, ts=12345, end=True))
    assert gap_of(vector, 0) == 0


# records

def test_record_fields():
    engine = FeatureEngine()
    engine.push(Descriptor(slot=1, ts=0, length=9000, direction=1))
    vector = engine.push(Descriptor(slot=1, ts=64, length=60, direction=0, end=True))
    assert vector.records[0] == 2047 | 1 << 11
    assert vector.records[1] == 60 | 7 << 12


# flow ends

def test_end_flag():
    engine = FeatureEngine()
    assert engine.push(Descriptor(slot=5)) is None
    vector = engine.push(Descriptor(slot=5, end=True))
    assert (vector.count, vector.end_flag, vector.end_limit) == (2, True, False)


def test_limit_ends_flow():
    engine = FeatureEngine(limit=4)
    ended = [engine.push(Descriptor(slot=2, ts=i)) for i in range(8)]
    assert [v is not None for v in ended] == [False, False, False, True] * 2
    assert ended[3].count == 4
    assert (ended[3].end_flag, ended[3].end_limit) == (False, True)


def test_end_flag_at_limit_counts_as_flag():
    engine = FeatureEngine(limit=2)
    engine.push(Descriptor(slot=2))
    vector = engine.push(Descriptor(slot=2, end=True))
    assert (vector.end_flag, vector.end_limit) == (True, False)


def test_lowering_limit_ends_at_next_append():
    engine = FeatureEngine()
    for i in range(20):
        assert engine.push(Descriptor(slot=7, ts=i)) is None
    engine.set_limit(8)
    vector = engine.push(Descriptor(slot=7, ts=20))
    assert vector.count == 21
    assert vector.end_limit
    assert engine.push(Descriptor(slot=7, ts=21)) is None


def test_thirty_two_record_limit():
    engine = FeatureEngine(limit=32)
    vectors = [engine.push(Descriptor(slot=11, ts=i)) for i in range(64)]
    ended = [v for v in vectors if v is not None]
    assert [v.count for v in ended] == [32, 32]
    assert all(v.end_limit for v in ended)
    assert vectors[31] is ended[0]


def test_limit_outside_range_is_refused():
    engine = FeatureEngine(limit=16)
    assert not engine.set_limit(0)
    assert not engine.set_limit(33)
    assert engine.limit == 16
    assert engine.set_limit(1)
    assert engine.push(Descriptor(slot=0)).count == 1


# burst counters

def test_burst_counters():
    engine = FeatureEngine()
    for direction in [0, 0, 1, 0, 0, 0, 1, 1]:
        engine.push(Descriptor(slot=4, direction=direction))
    vector = engine.push(Descriptor(slot=4, direction=1, end=True))
    assert vector.bursts == (2, 2)
    assert vector.longest == (3, 3)


def test_burst_counters_single_direction():
    engine = FeatureEngine(limit=32)
    vector = None
    for i in range(32):
        vector = engine.push(Descriptor(slot=4, direction=1))
    assert vector.bursts == (0, 1)
    assert vector.longest == (0, 32)


# vector layout

def test_beats_round_trip():
    engine = FeatureEngine(gap_unit=2)
    for i in range(18):
        engine.push(Descriptor(slot=513, ts=i * 100, length=64 + i, direction=i % 3 == 0))
    vector = engine.push(Descriptor(slot=513, ts=5000, end=True))
    header, low, high = vector.beats()
    assert header >> 74 == 0
    assert (header >> 42) & 0x3F == 19
    assert high >> (16 * 3) == 0
    assert Vector.from_beats(header, low, high) == vector


def test_descriptor_word_round_trip():
    desc = Descriptor(slot=1023, ts=0xDEAD_BEEF, length=0x3FFF, direction=1, end=True)
    word = desc.word() | 0x3F << 58
    assert Descriptor.from_word(word) == desc


def test_word_and_dict_inputs():
    engine = FeatureEngine()
    engine.push(Descriptor(slot=6, ts=1).word())
    vector = engine.push({"slot": 6, "ts": 2, "end": True})
    assert vector.count == 2


# order

def test_per_bank_order():
    engine = FeatureEngine(limit=1)
    for slot in [0, 4, 1, 8, 5]:
        engine.push(Descriptor(slot=slot))
    assert [v.slot for v in engine.vectors_of_bank(0)] == [0, 4, 8]
    assert [v.slot for v in engine.vectors_of_bank(1)] == [1, 5]
    two = FeatureEngine(limit=1, num_banks=2)
    for slot in [0, 4, 1, 6]:
        two.push(Descriptor(slot=slot))
    assert [v.slot for v in two.vectors_of_bank(0)] == [0, 4, 6]


# stall count

def held_through_disable():
    """A descriptor held from rst_n with enable 0 (300 clocks), then enable with one clock before
    desc_ready rises, 40 clocks of back-pressure, and enable 0 again with a descriptor held (200)."""
    clocks = [(True, False, False)] * 300
    clocks += [(True, False, True), (True, True, True)]
    clocks += [(True, False, True)] * 40
    clocks += [(False, True, True)] * 10
    clocks += [(True, False, False)] * 200
    return clocks


def test_stall_count_release_1_0_counts_disabled_clocks():
    assert count_stalls(held_through_disable(), release="1.0") == 541


def test_stall_count_release_1_1_counts_back_pressure_only():
    assert count_stalls(held_through_disable()) == 41
    assert count_stalls(held_through_disable(), release="1.1") == 41


@pytest.mark.parametrize("release", ["1.0", "1.1"])
def test_stall_count_needs_valid_and_not_ready(release):
    clocks = [(False, False, True), (True, True, True), (False, True, False), (True, False, True)]
    assert count_stalls(clocks, release) == 1


def test_stall_counter_wraps_and_resets():
    counter = StallCounter("1.1")
    counter.value = 0xFFFF_FFFF
    assert counter.clock(True, False, True) == 0
    assert counter.clock(True, False, False) == 0
    counter.clock(True, False, True)
    counter.reset()
    assert counter.value == 0


def test_unknown_release_is_refused():
    with pytest.raises(ValueError):
        StallCounter("1.2")


# case files and command line

def test_case_format():
    text = """
    # comment
    config limit=3 gap_unit=4
    desc slot=4 ts=0x10 len=100 dir=1
    idle 2
    raw 0x0200000400000020
    run slot=8 ts=100 step=40 count=3
    exp_ready 0
    check STALL_COUNT=0
    """.splitlines()
    events = list(read_events(text))
    assert events[0] == ("config", {"limit": 3, "gap_unit": 4})
    assert events[2][1] == Descriptor(slot=4, ts=0x20, length=0, end=True)
    engine = run_case(text)
    assert [(v.slot, v.count) for v in engine.vectors] == [(4, 2), (8, 3)]
    assert [gap_of(engine.vectors[1], i) for i in range(3)] == [0, 2, 2]


def test_unknown_keyword_is_an_error():
    with pytest.raises(ValueError):
        list(read_events(["jump 3"]))


@pytest.mark.parametrize("case", sorted(CASES.glob("*.txt")), ids=lambda p: p.name)
def test_cases_parse_and_end_every_flow(case):
    engine = run_case(case.read_text().splitlines())
    assert engine.vectors
    assert not engine.slots


def test_command_line(tmp_path):
    case = tmp_path / "case.txt"
    case.write_text("desc slot=2 ts=5 len=70\ndesc slot=2 ts=45 len=80 end\n")
    result = subprocess.run(
        [sys.executable, str(MODEL), str(case)], capture_output=True, text=True, check=True
    )
    assert result.stdout.startswith("bank=2 slot=2 count=2 cause=end ts=0x0000002d")
    beats = subprocess.run(
        [sys.executable, str(MODEL), "--beats", str(case)],
        capture_output=True, text=True, check=True,
    )
    words = beats.stdout.split()
    assert len(words) == 3 and all(len(word) == 64 for word in words)
