# ==========================================================================
# test_amc_model.py : hand-worked checks of the reference model
# ==========================================================================
#
# Reads the model and the case generator; writes case files into a pytest
# temporary folder only. Every expected figure below is worked out by hand
# from the block specification (sections 5 and 6), never by a second call
# of the model.

import pathlib

import pytest

import gen_cases
from amc_model import (Geometry, Hold, SegmentEvent, Trigger, read_addresses,
                       read_segment, run_record, sample_byte)


def drive_byte(word, byte):
    """The testbench's sample byte, written out again from its definition."""
    return (((word * 32 + byte) * 0x9E3779B1) & 0xFFFFFFFF) >> 24


def output_word(first, offset):
    """Bytes offset..31 of stored word `first`, then bytes 0..offset-1 of
    the stored word after it."""
    head = [drive_byte(first, t) for t in range(offset, 32)]
    tail = [drive_byte(first + 1, t) for t in range(offset)]
    return bytes(head + tail)


def strobes(*pairs):
    return [Trigger(word, byte) for word, byte in pairs]


# Sample stream

def test_sample_bytes_worked_by_hand():
    assert sample_byte(0, 0) == 0x00
    assert sample_byte(0, 1) == 0x9E
    assert sample_byte(1, 0) == 0xC6
    assert sample_byte(2, 5) == drive_byte(2, 5)


# Word addresses

def test_address_rounds_up_at_segment_change():
    # T = 1 ends segment 0 after word 2; q = 3 rounds to 4 in segment 1.
    # T = 4 ends segment 1 after word 5; q = 6 rounds to 8 in segment 0.
    geometry = Geometry(segments=2, log2_size=5, pre=1, post=1)
    record = run_record(geometry, 7, strobes((1, 0), (4, 0)))
    assert record.addresses == [0, 1, 2, 36, 37, 38, 8]


def test_address_already_on_four_is_kept():
    # T = 2 ends segment 0 after word 3; q = 4 is a multiple of 4.
    geometry = Geometry(segments=2, log2_size=5, pre=2, post=1)
    record = run_record(geometry, 6, strobes((2, 0)))
    assert record.addresses == [0, 1, 2, 3, 36, 37]


def test_segment_before_trigger_is_circular():
    # 40 words in one segment of 32: words 32 to 39 take addresses 0 to 7.
    geometry = Geometry(segments=2, log2_size=5, pre=4, post=2)
    record = run_record(geometry, 40, [])
    assert record.addresses[31:] == [31, 0, 1, 2, 3, 4, 5, 6, 7]
    assert record.channel_memory[0][3] == bytes(
        drive_byte(35, t) for t in range(16))
    assert record.channel_memory[1][3] == bytes(
        drive_byte(35, t) for t in range(16, 32))


# Triggers

def test_trigger_before_prefill_is_ignored():
    # Words 0 and 2 have fewer than pre = 3 words before them; word 3 has 3.
    # Segment 1 starts at word 5 (q = 5 rounds to 8): word 5 has none
    # before it in its segment, word 8 has three (addresses 40 to 43).
    geometry = Geometry(segments=2, log2_size=5, pre=3, post=1)
    record = run_record(
        geometry, 10, strobes((0, 1), (2, 2), (3, 3), (5, 4), (8, 5)))
    assert record.events == [
        SegmentEvent(last_word=4, segment=0, trigger_address=3,
                     trigger_byte=3),
        SegmentEvent(last_word=9, segment=1, trigger_address=43,
                     trigger_byte=5),
    ]
    assert record.refused == 0


def test_trigger_after_first_in_segment_is_ignored():
    # pre = 0, post = 3: T = 1 ends after word 4; words 2 to 4 are ignored.
    # Word 5 opens segment 1 and is accepted at once.
    geometry = Geometry(segments=4, log2_size=5, pre=0, post=3)
    record = run_record(
        geometry, 9, strobes((1, 0), (2, 0), (3, 0), (4, 0), (5, 0)))
    assert [trigger.word for trigger in record.accepted] == [1, 5]
    assert [event.last_word for event in record.events] == [4, 8]
    assert record.refused == 0


def test_full_event_fifo_refuses_and_counts():
    # Word 0 is before the pre-fill, so it is ignored and not counted.
    # Words 2 and 3 meet a full event FIFO; word 4 is accepted.
    geometry = Geometry(segments=4, log2_size=5, pre=1, post=1)
    record = run_record(geometry, 6, strobes((0, 0), (2, 0), (3, 0), (4, 0)),
                        fifo_full_words=[0, 2, 3])
    assert record.refused == 2
    assert [trigger.word for trigger in record.accepted] == [4]


def test_hold_refuses_triggers_into_held_segment():
    # Segment 1 is held from word 0: no trigger may end segment 0 into it.
    # Released before word 3, the strobe on word 3 is accepted.
    geometry = Geometry(segments=4, log2_size=5, pre=0, post=1)
    hold = Hold(request_word=0, segment=1, release_word=3)
    record = run_record(
        geometry, 5, strobes((1, 0), (2, 0), (3, 0)), holds=[hold])
    assert record.hold_granted == [True]
    assert record.refused == 2
    assert record.events == [
        SegmentEvent(last_word=4, segment=0, trigger_address=3,
                     trigger_byte=0),
    ]


def test_hold_wins_over_trigger_on_answer_word():
    # The hold of segment 1 is answered on word 2, the first word after the
    # pre-fill, which also carries a strobe. Its trigger would end segment 0
    # into segment 1, so it is refused and counted, and the hold is granted.
    # Released before word 4, the strobe on word 4 (byte 9) is accepted and
    # segment 0 ends after word 5.
    geometry = Geometry(segments=4, log2_size=5, pre=2, post=1)
    hold = Hold(request_word=2, segment=1, release_word=4)
    record = run_record(geometry, 6, strobes((2, 7), (4, 9)), holds=[hold])
    assert record.hold_granted == [True]
    assert record.refused == 1
    assert record.accepted == [Trigger(4, 9)]
    assert record.events == [
        SegmentEvent(last_word=5, segment=0, trigger_address=4,
                     trigger_byte=9),
    ]
    assert record.table[0] == 0x89000004
    assert record.table[1] == 0


def test_answer_word_refuses_trigger_into_refused_segment():
    # With S = 1 the hold of segment 0 is refused, since segment 0 is being
    # written. The strobe on the answer word would still end segment 0 into
    # the requested segment, so it is refused and counted. The strobe on
    # word 3 follows the answer and is accepted.
    geometry = Geometry(segments=1, log2_size=5, pre=1, post=1)
    hold = Hold(request_word=2, segment=0, release_word=3)
    record = run_record(geometry, 5, strobes((2, 0), (3, 5)), holds=[hold])
    assert record.hold_granted == [False]
    assert record.refused == 1
    assert record.accepted == [Trigger(3, 5)]


def test_hold_of_current_or_armed_next_segment_is_refused():
    # Before word 2 segment 0 is written: its hold is refused. Word 3 is a
    # trigger; before word 4 segment 1 is next and is refused; segment 2
    # is granted.
    geometry = Geometry(segments=4, log2_size=5, pre=0, post=2)
    holds = [
        Hold(request_word=2, segment=0, release_word=3),
        Hold(request_word=4, segment=1, release_word=5),
        Hold(request_word=5, segment=2, release_word=6),
    ]
    record = run_record(geometry, 6, strobes((3, 0)), holds=holds)
    assert record.hold_granted == [False, False, True]
    assert record.refused == 0


# Segment table

def test_table_entry_layout():
    # Trigger on word 9 (byte 17) of segment 0: 1<<31 | 17<<24 | 9.
    geometry = Geometry(segments=4, log2_size=5, pre=2, post=2)
    record = run_record(geometry, 12, strobes((9, 17)))
    assert record.table[0] == 0x91000009
    assert record.table[1:] == [0] * 255
    assert record.last_segment == 0


def test_segments_wrap_and_overwrite():
    # pre = 0, post = 7: each segment holds 8 words and q stays on 8.
    # Segment 0 takes words 0-7 at 0-7, 16-23 at 16-23, 32-39 at 0-7.
    # Segment 1 takes words 8-15 at 40-47 and 24-31 at 56-63.
    geometry = Geometry(segments=2, log2_size=5, pre=0, post=7)
    pairs = ((0, 1), (8, 2), (16, 3), (24, 4), (32, 5))
    record = run_record(geometry, 40, strobes(*pairs))
    assert record.addresses[32:40] == list(range(8))
    assert record.channel_memory[0][0] == bytes(
        drive_byte(32, t) for t in range(16))
    assert [event.trigger_address for event in record.events] == [
        0, 40, 16, 56, 0]
    assert record.table[0] == 0x85000000
    assert record.table[1] == 0


def test_next_entry_invalidated_when_segment_ends():
    # Segments 0, 1 and 2 of four end; the stop falls in segment 3.
    geometry = Geometry(segments=4, log2_size=5, pre=0, post=1)
    record = run_record(geometry, 7, strobes((0, 0), (2, 0), (4, 0)))
    assert record.table[0] == 0x80000000
    assert record.table[1] == 0x80000024
    assert record.table[2] == 0x80000048
    assert record.table[3] == 0


def test_single_segment_never_stays_valid():
    # With S = 1 the entry written valid is the next entry too.
    geometry = Geometry(segments=1, log2_size=5, pre=0, post=1)
    record = run_record(geometry, 4, strobes((0, 0)))
    assert len(record.events) == 1
    assert record.table[0] == 0
    assert read_segment(record, 0) is None


def test_stop_inside_post_count_leaves_segment_invalid():
    # Segment 1's trigger on word 4 needs word 7; the stop comes after 6.
    geometry = Geometry(segments=4, log2_size=5, pre=0, post=3)
    record = run_record(geometry, 6, strobes((0, 0), (4, 0)))
    assert record.table[0] == 0x80000000
    assert record.table[1] == 0
    assert read_segment(record, 1) is None


# Readback

@pytest.mark.parametrize("offset", [0, 1, 31])
def test_readback_rotation(offset):
    # pre = 2, post = 3, T = 4 at address 4: reads words 2 to 7.
    geometry = Geometry(segments=2, log2_size=5, pre=2, post=3)
    record = run_record(geometry, 10, strobes((4, offset)))
    assert read_addresses(record, 0) == [2, 3, 4, 5, 6, 7]
    outputs = read_segment(record, 0)
    assert len(outputs) == 5
    assert outputs == [output_word(2 + i, offset) for i in range(5)]
    assert outputs[2][0] == drive_byte(4, offset)


def test_last_output_word_takes_word_after_post():
    # Output word 4 ends with bytes 0..o-1 of word T + post = 7.
    geometry = Geometry(segments=2, log2_size=5, pre=2, post=3)
    record = run_record(geometry, 8, strobes((4, 1)))
    outputs = read_segment(record, 0)
    assert outputs[4][31] == drive_byte(7, 0)
    assert outputs[4][0] == drive_byte(6, 1)


def test_readback_after_circular_prefill():
    # T = 40 (byte 17) sits at address 8 after 40 words of segment 0.
    # pre = 4 reads addresses 4 to 10, which hold words 36 to 42.
    geometry = Geometry(segments=2, log2_size=5, pre=4, post=2)
    record = run_record(geometry, 43, strobes((40, 17)))
    assert record.table[0] == 0x91000008
    assert read_addresses(record, 0) == [4, 5, 6, 7, 8, 9, 10]
    outputs = read_segment(record, 0)
    assert outputs == [output_word(36 + i, 17) for i in range(6)]


def test_readback_wraps_inside_segment():
    # Word 0 is before the pre-fill, so segment 0 stays open: T = 33
    # (byte 31) sits at address 1, and pre = 4 reads addresses 29, 30, 31,
    # 0, 1, 2 and 3, which hold words 29 to 35.
    geometry = Geometry(segments=2, log2_size=5, pre=4, post=2)
    record = run_record(geometry, 40, strobes((0, 0), (33, 31)))
    assert record.table[0] == 0x9F000001
    assert read_addresses(record, 0) == [29, 30, 31, 0, 1, 2, 3]
    outputs = read_segment(record, 0)
    assert outputs == [output_word(29 + i, 31) for i in range(6)]


def test_readback_of_unwritten_segment_is_refused():
    geometry = Geometry(segments=4, log2_size=5, pre=0, post=1)
    record = run_record(geometry, 3, strobes((0, 0)))
    assert read_segment(record, 2) is None
    assert read_segment(record, 200) is None


# Settings

@pytest.mark.parametrize("segments, log2_size, pre, post", [
    (2, 5, 4, 0),
    (2, 5, 16, 16),
    (2, 4, 1, 1),
    (256, 17, 1, 1),
    (0, 5, 1, 1),
])
def test_unsupported_settings_are_rejected(segments, log2_size, pre, post):
    geometry = Geometry(segments, log2_size, pre, post)
    with pytest.raises(ValueError):
        run_record(geometry, 1, [])


def test_strobe_outside_record_is_rejected():
    geometry = Geometry(segments=2, log2_size=5, pre=1, post=1)
    with pytest.raises(ValueError):
        run_record(geometry, 4, strobes((4, 0)))
    with pytest.raises(ValueError):
        run_record(geometry, 4, strobes((1, 32)))


# Case files

def read_case(path):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated by model/gen_cases.py")
    return [int(line, 16) for line in lines[1:]]


def test_output_word_packing():
    words = gen_cases.pack_output_word(bytes(range(32)))
    assert words[0] == 0x03020100
    assert words[7] == 0x1F1E1D1C


def test_case_files_follow_the_layout(tmp_path):
    gen_cases.main(["--out", str(tmp_path)])
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == ["model_a.hex", "model_b.hex", "model_c.hex",
                     "model_d.hex"]

    for case in gen_cases.CASES:
        words = read_case(tmp_path / f"{case['name']}.hex")
        geometry = case["geometry"]
        assert words[0] == 0x414D4331
        assert words[1:6] == [geometry.segments - 1, geometry.log2_size,
                              geometry.pre, geometry.post, case["words"]]
        count = words[6]
        assert count == len(case["triggers"])
        cursor = 7 + 2 * count
        table = words[cursor:cursor + 256]
        cursor += 256
        assert all(entry == 0 for entry in table[geometry.segments:])
        readbacks = words[cursor]
        cursor += 1
        lengths = []
        for _ in range(readbacks):
            segment, length = words[cursor], words[cursor + 1]
            valid = bool(table[segment] >> 31)
            assert length == (geometry.pre + geometry.post if valid else 0)
            lengths.append(length)
            cursor += 2 + 8 * length
        assert words[cursor] == 0x454E4421
        assert cursor == len(words) - 1
        assert 0 in lengths or geometry.segments == 1


def test_case_files_are_current():
    cases = pathlib.Path(gen_cases.DEFAULT_OUT)
    for case in gen_cases.CASES:
        path = cases / f"{case['name']}.hex"
        assert path.read_text() == gen_cases.case_text(case)


def test_case_b_segment_zero_by_hand():
    # Segment 0's second pass: T = 91 (byte 2) at address 1, pre = 3 reads
    # addresses 30, 31, 0 ... 6, which hold words 88 to 96.
    case = gen_cases.CASES[1]
    words = gen_cases.case_words(case)
    table_start = 7 + 2 * len(case["triggers"])
    assert words[table_start:table_start + 4] == [
        0x82000001, 0, 0x9F000048, 0x91000074]
    first = table_start + 256 + 1
    assert words[first:first + 2] == [0, 8]
    expected = gen_cases.pack_output_word(output_word(88, 2))
    assert words[first + 2:first + 10] == expected
