import random

import pytest

from mje_model import (
    BAD_PACKET, BIST_DONE, BIST_FAIL, BIST_RUNNING, BUILD_SIZE, BUSY, CODE_BASE, DICT_ERROR_COUNT,
    DICT_FORMAT, ERRORS, JOIN_KIND, MAP_VALID, MERGE_ACTIVE, NO_MAP, NO_MAP_COUNT, PAYLOAD_LOST,
    PROBE_SIZE, PROBE_STALL_COUNT, RANGE_MISS_COUNT, REFUSED_COUNT, RESULT_COUNT, REVISION, ROW_COUNT,
    SIZE_RANGE, STATUS, Answer, DictBeat, MergeJoinEngine, Packet, Reset, ResultBeat, Stall, Wait, bist_start,
    dictionary_beats, merge_start, payload_entry, payload_write, probe_beat, read_entry,
    reg_read, reg_write, result_lane, string_beats,
)


def configure(probe_size, build_size, code_base=0, semi=False):
    return [
        reg_write(CODE_BASE, code_base),
        reg_write(PROBE_SIZE, probe_size),
        reg_write(BUILD_SIZE, build_size),
        reg_write(JOIN_KIND, int(semi)),
    ]


def load_payload(payloads):
    """payloads maps build code to payload; unlisted codes are absent."""
    top = max(payloads, default=0)
    items = []
    for pair in range(top // 2 + 1):
        entries = [payload_entry(payloads[code]) if code in payloads else 0 for code in (2 * pair, 2 * pair + 1)]
        items.append(payload_write(pair, *entries))
    return items


def job(probe_strings, build_strings, payloads, lanes=8, code_base=0, semi=False):
    engine = MergeJoinEngine(lanes, dictionary_beats(build_strings), dictionary_beats(probe_strings))
    engine.run(configure(len(probe_strings), len(build_strings), code_base, semi)
               + load_payload(payloads) + [merge_start(), Wait()])
    assert engine.read(STATUS) == MAP_VALID
    return engine


def rows_of(outputs):
    return [lane >> 32 for beat in outputs if isinstance(beat, ResultBeat) for lane in beat.lanes]


def map_of(engine, size):
    return engine.code_map[:size]


# dictionary beats

def test_entry_beats_split_at_sixteen_bytes():
    assert [beat.length for beat in string_beats(b"")] == [0]
    assert [beat.length for beat in string_beats(b"x" * 16)] == [16]
    assert [beat.length for beat in string_beats(b"x" * 33)] == [16, 16, 1]
    assert [beat.last for beat in string_beats(b"x" * 33)] == [False, False, True]


def test_short_beat_inside_entry_is_padded():
    beats = [DictBeat(b"abc", 3, False), DictBeat(b"de", 2, True)]
    assert read_entry(beats, 0) == (b"abc" + bytes(13) + b"de", True, 2)


def test_long_length_is_cut_to_sixteen():
    beats = [DictBeat(b"q" * 16, 25, True)]
    assert read_entry(beats, 0) == (b"q" * 16, True, 1)


def test_entry_over_four_beats_keeps_64_bytes():
    beats = string_beats(bytes(range(80)))
    string, malformed, position = read_entry(beats, 0)
    assert string == bytes(range(64)) and malformed and position == 5


def test_64_byte_entry_is_well_formed():
    assert read_entry(string_beats(bytes(range(64))), 0) == (bytes(range(64)), False, 4)


# merge

def test_merge_matches_equal_strings():
    engine = job([b"apple", b"fig", b"kiwi", b"plum"], [b"fig", b"grape", b"plum"], {})
    assert map_of(engine, 4) == [None, 0, None, 2]


def test_prefix_sorts_first_and_bytes_are_unsigned():
    probe = [b"", b"ab", b"abc", b"\x7f", b"\x80"]
    build = [b"", b"abc", b"\x80"]
    engine = job(probe, build, {})
    assert map_of(engine, 5) == [0, None, 1, None, 2]


@pytest.mark.parametrize("shared", [16, 32, 48])
def test_late_mismatch_after_shared_prefix(shared):
    stem = b"a" * shared
    engine = job([stem + b"Y"], [stem + b"X", stem + b"Y"], {})
    assert map_of(engine, 1) == [1]


def test_empty_build_side_gives_no_matches():
    engine = job([b"a", b"b"], [], {})
    assert map_of(engine, 2) == [None, None]


def test_leftover_build_entries_are_discarded_before_next_job():
    first_probe, first_build = [b"b"], [b"a", b"b", b"c", b"d"]
    second_probe, second_build = [b"x"], [b"x"]
    engine = MergeJoinEngine(8, dictionary_beats(first_build + second_build),
                             dictionary_beats(first_probe + second_probe))
    engine.run(configure(1, 4) + [merge_start(), Wait()])
    assert map_of(engine, 1) == [1]
    engine.run(configure(1, 1) + [merge_start(), Wait()])
    assert map_of(engine, 1) == [0]


def test_empty_probe_side_still_takes_build_entries():
    engine = MergeJoinEngine(8, dictionary_beats([b"a", b"b", b"z"]), dictionary_beats([b"z"]))
    engine.run(configure(0, 2) + [merge_start(), Wait()] + configure(1, 1) + [merge_start(), Wait()])
    assert engine.read(STATUS) == MAP_VALID
    assert map_of(engine, 1) == [0]


def test_both_sizes_zero():
    engine = MergeJoinEngine()
    engine.run([merge_start(), Wait(), reg_read(STATUS)])
    assert engine.outputs[-1].value == MAP_VALID


def test_malformed_entries_count_once_each():
    build = string_beats(b"a" * 100) + [DictBeat(b"b", 1, False), DictBeat(b"c", 20, True)]
    engine = MergeJoinEngine(8, build, [])
    engine.run(configure(0, 2) + [merge_start(), Wait()])
    assert engine.read(DICT_ERROR_COUNT) == 2
    assert engine.read(ERRORS) & DICT_FORMAT


def test_merge_waits_for_dictionary_entries():
    engine = MergeJoinEngine(8, [], dictionary_beats([b"a"]))
    engine.run(configure(1, 1) + [merge_start(), probe_beat([0] * 8), reg_read(STATUS)])
    assert engine.blocked and engine.outputs == []


def test_unsorted_dictionary_leaves_map_undefined():
    engine = job([b"b", b"a"], [b"a"], {0: 5})
    engine.run([probe_beat([0, 1] * 4)])
    assert engine.outputs[-1].defined is False


# lookups

def sample_job(**options):
    probe = [b"ant", b"bee", b"cat", b"dog", b"eel", b"fox", b"gnu", b"hen"]
    build = [b"bee", b"dog", b"fox", b"hen"]
    return job(probe, build, {0: 100, 1: 101, 3: 103}, **options)


def test_inner_join_packs_results_in_row_order():
    engine = sample_job()
    engine.run([probe_beat([7, 0, 1, 5, 3, 3, 2, 1])])
    assert engine.outputs[-1] == ResultBeat((result_lane(0, 103), result_lane(2, 100),
                                             result_lane(4, 101), result_lane(5, 101),
                                             result_lane(7, 100)))


def test_absent_payload_gives_no_result():
    engine = sample_job()
    engine.run([probe_beat([5] * 8)])
    assert engine.outputs == []
    assert engine.read(ROW_COUNT) == 8


def test_semi_join_returns_zero_payload():
    engine = sample_job(semi=True)
    engine.run([probe_beat([1, 0, 0, 0, 0, 0, 0, 0])])
    assert engine.outputs[-1].lanes == (result_lane(0, 0),)


def test_code_base_and_range_check():
    engine = sample_job(code_base=100)
    engine.run([probe_beat([99, 101, 107, 108, 0, 0xFFFF, 100, 103])])
    assert rows_of(engine.outputs) == [1, 2, 7]
    assert engine.read(RANGE_MISS_COUNT) == 4


def test_range_miss_counted_before_a_following_read():
    engine = sample_job()
    engine.run([probe_beat([9] * 8), reg_read(RANGE_MISS_COUNT)])
    assert engine.outputs[-1].value == 8


def test_group_of_six_lanes_and_flush_at_packet():
    engine = sample_job(lanes=6)
    engine.run([probe_beat([1] * 8), probe_beat([1] * 8), reg_read(ROW_COUNT)])
    counts = [beat.count for beat in engine.outputs]
    assert counts == [6, 6, 4, 0]
    assert rows_of(engine.outputs) == list(range(16))


def test_group_with_no_result_gives_no_beat():
    engine = sample_job()
    engine.run([probe_beat([0] * 8), probe_beat([1] * 8)])
    assert len(engine.outputs) == 1 and rows_of(engine.outputs) == list(range(8, 16))


def test_row_number_restarts_at_merge_start_and_wraps():
    engine = sample_job()
    engine.row = 0xFFFFFFFC
    engine.run([probe_beat([1] * 8)])
    assert rows_of(engine.outputs) == [0xFFFFFFFC, 0xFFFFFFFD, 0xFFFFFFFE, 0xFFFFFFFF, 0, 1, 2, 3]
    engine.run([merge_start(), reg_read(ROW_COUNT)])
    assert engine.outputs[-1].value == 0


def test_payload_write_lands_on_pair():
    engine = sample_job()
    engine.run([payload_write(0, payload_entry(7), payload_entry(9)), probe_beat([1, 3, 0, 0, 0, 0, 0, 0])])
    assert engine.outputs[-1].lanes == (result_lane(0, 7), result_lane(1, 9))


# map states

def test_beat_without_map_is_dropped_and_counted():
    engine = MergeJoinEngine()
    engine.run([probe_beat([0] * 8), reg_read(NO_MAP_COUNT), reg_read(ROW_COUNT)])
    assert [answer.value for answer in engine.outputs] == [8, 8]
    assert engine.read(ERRORS) == NO_MAP


def test_beat_during_merge_waits_for_the_map():
    engine = MergeJoinEngine(8, dictionary_beats([b"k"]), dictionary_beats([b"k"]))
    engine.run(configure(1, 1) + load_payload({0: 42}) + [merge_start(), probe_beat([0] * 8)])
    assert rows_of(engine.outputs) == list(range(8))
    assert engine.read(NO_MAP_COUNT) == 0


def test_map_builder_tail_is_undefined_after_size_grows():
    engine = sample_job()
    engine.run([reg_write(PROBE_SIZE, 40), probe_beat([7, 8, 0, 0, 0, 0, 0, 0])])
    assert engine.outputs[-1].defined is False


# registers and refusals

def test_reset_values():
    state = MergeJoinEngine().register_state()
    assert state.pop("REVISION") == 0x201
    assert set(state.values()) == {0}


def test_unused_register_bits_read_as_zero():
    engine = MergeJoinEngine()
    engine.run([reg_write(CODE_BASE, 0x12345), reg_write(JOIN_KIND, 6), reg_read(CODE_BASE)])
    assert engine.outputs[-1].value == 0x2345
    assert engine.read(JOIN_KIND) == 0


def test_errors_clear_on_write_one():
    engine = MergeJoinEngine()
    engine.run([probe_beat([0] * 8), Packet(0), reg_write(ERRORS, NO_MAP)])
    assert engine.read(ERRORS) == BAD_PACKET


@pytest.mark.parametrize("value, refused", [(8192, False), (8193, True), (0x10000, True), (0x10000 | 100, True)])
def test_probe_size_limit(value, refused):
    engine = MergeJoinEngine()
    engine.run([reg_write(PROBE_SIZE, value)])
    assert bool(engine.read(ERRORS) & SIZE_RANGE) == refused
    assert engine.read(REFUSED_COUNT) == int(refused)


def test_build_size_limit():
    engine = MergeJoinEngine()
    engine.run([reg_write(BUILD_SIZE, 4096), reg_write(BUILD_SIZE, 4097)])
    assert engine.read(BUILD_SIZE) == 4096
    assert engine.read(ERRORS) == SIZE_RANGE


def test_size_write_during_merge_is_busy_and_range_in_one_count():
    engine = MergeJoinEngine(8, dictionary_beats([b"a"]), [])
    engine.run(configure(0, 1) + [merge_start(), reg_write(PROBE_SIZE, 9000)])
    assert engine.read(ERRORS) == BUSY | SIZE_RANGE
    assert engine.read(REFUSED_COUNT) == 1


def test_code_base_write_during_merge_is_accepted():
    engine = MergeJoinEngine(8, dictionary_beats([b"a"]), [])
    engine.run(configure(0, 1) + [merge_start(), reg_write(CODE_BASE, 5)])
    assert engine.read(CODE_BASE) == 5 and engine.read(REFUSED_COUNT) == 0


def test_second_merge_start_is_busy():
    engine = MergeJoinEngine(8, dictionary_beats([b"a"]), [])
    engine.run(configure(0, 1) + [merge_start(), merge_start(), bist_start()])
    assert engine.read(ERRORS) == BUSY and engine.read(REFUSED_COUNT) == 2


def test_bad_register_accesses():
    engine = MergeJoinEngine()
    engine.run([reg_write(STATUS, 1), reg_write(0x07, 1), reg_read(0x07), reg_read(0x40), Packet(0xF)])
    assert engine.outputs == [Answer(0x07, 0), Answer(0x40, 0)]
    assert engine.read(REFUSED_COUNT) == 5
    assert engine.read(ERRORS) == BAD_PACKET


def test_answer_carries_address():
    engine = MergeJoinEngine()
    engine.run([reg_write(CODE_BASE, 0xBEEF), reg_read(CODE_BASE)])
    assert engine.outputs[-1].data == 0x00_0000_BEEF


def test_result_count_read_allows_beats_in_output_stage():
    engine = sample_job()
    engine.run([probe_beat([1] * 8), probe_beat([0, 1, 0, 0, 0, 0, 0, 0]), reg_read(RESULT_COUNT)])
    assert engine.outputs[-1].accepted == {9, 8, 0}


def test_status_read_during_merge_accepts_either_state():
    engine = MergeJoinEngine(8, dictionary_beats([b"a"]), [])
    engine.run(configure(0, 1) + [merge_start(), reg_read(STATUS)])
    answer = engine.outputs[-1]
    assert answer.value == MERGE_ACTIVE and answer.accepts(MAP_VALID)


# probe stall counter

def test_stall_count_is_zero_after_reset():
    engine = MergeJoinEngine()
    engine.run([reg_read(PROBE_STALL_COUNT)])
    assert engine.outputs == [Answer(PROBE_STALL_COUNT, 0)]
    engine.add_stalls(12)
    engine.run([Reset(), reg_read(PROBE_STALL_COUNT)])
    assert engine.outputs[-1].value == 0


def test_added_stalls_read_back():
    engine = MergeJoinEngine()
    engine.add_stalls(5)
    engine.run([Stall(3), reg_read(PROBE_STALL_COUNT), probe_beat([0] * 8), Stall(0), Stall(40),
                reg_read(PROBE_STALL_COUNT)])
    assert [answer.value for answer in engine.outputs] == [8, 48]
    assert engine.read(REFUSED_COUNT) == 0 and engine.read(ERRORS) == NO_MAP


def test_stall_count_wraps_at_32_bits():
    engine = MergeJoinEngine()
    engine.add_stalls(0xFFFFFFFE)
    engine.run([reg_read(PROBE_STALL_COUNT), Stall(1), reg_read(PROBE_STALL_COUNT), Stall(3),
                reg_read(PROBE_STALL_COUNT)])
    assert [answer.value for answer in engine.outputs] == [0xFFFFFFFE, 0xFFFFFFFF, 2]


def test_stall_count_write_is_refused():
    engine = MergeJoinEngine()
    engine.add_stalls(7)
    engine.run([reg_write(PROBE_STALL_COUNT, 0), reg_write(PROBE_STALL_COUNT, 0x1234),
                reg_read(PROBE_STALL_COUNT)])
    assert engine.outputs[-1].value == 7
    assert engine.read(ERRORS) == BAD_PACKET
    assert engine.read(REFUSED_COUNT) == 2


def test_negative_stalls_are_rejected():
    with pytest.raises(ValueError):
        MergeJoinEngine().add_stalls(-1)


# BIST

def test_bist_drops_beats_refuses_work_and_loses_payload():
    engine = sample_job()
    engine.run([bist_start(), probe_beat([1] * 8), merge_start(), payload_write(0, 0, 0),
                reg_read(STATUS), Wait(), reg_read(STATUS)])
    assert engine.outputs[0].value == BIST_RUNNING
    assert engine.outputs[1].value == BIST_DONE
    assert engine.read(ERRORS) == NO_MAP | BUSY | PAYLOAD_LOST
    assert engine.read(REFUSED_COUNT) == 2
    assert engine.read(NO_MAP_COUNT) == 8
    assert set(engine.payload) == {0}


def test_bist_fail_flags_reported_after_run():
    engine = MergeJoinEngine(failing_memories=1 << 9)
    engine.run([bist_start(), Wait(), reg_read(BIST_FAIL)])
    assert engine.outputs[-1].value == 1 << 9


def test_reset_keeps_payload_and_drops_map():
    engine = sample_job()
    engine.run([Reset(), probe_beat([1] * 8)])
    assert engine.outputs == [] and engine.read(NO_MAP_COUNT) == 8
    assert engine.payload[0] == payload_entry(100)


# ordering

def test_answers_follow_earlier_results():
    engine = sample_job()
    engine.run([probe_beat([1] * 8), reg_read(ROW_COUNT), probe_beat([3] * 8), reg_read(ROW_COUNT)])
    kinds = [(beat.cfg, beat.count) for beat in engine.outputs]
    assert kinds == [(False, 8), (True, 0), (False, 8), (True, 0)]
    assert [beat.value for beat in engine.outputs if beat.cfg] == [8, 16]


def test_register_write_applies_to_beats_behind_it():
    engine = sample_job()
    engine.run([probe_beat([1] * 8), reg_write(JOIN_KIND, 1), probe_beat([1] * 8)])
    payloads = [lane & 0x7FFFFFFF for beat in engine.outputs for lane in beat.lanes]
    assert payloads == [100] * 8 + [0] * 8


# randomized cross-check against a naive join

def random_dictionary(generator, count):
    strings = set()
    while len(strings) < count:
        stem = generator.choice([b"", b"k" * 16, b"k" * 33, b"\x80\x00"])
        tail = bytes(generator.randrange(256) for _ in range(generator.randrange(4)))
        strings.add((stem + tail)[:64])
    return sorted(strings)


@pytest.mark.parametrize("seed", range(4))
def test_random_join_matches_naive_join(seed):
    generator = random.Random(seed)
    universe = random_dictionary(generator, 400)
    probe = sorted(generator.sample(universe, 300))
    build = sorted(generator.sample(universe, 200))
    payloads = {code: generator.randrange(1 << 31) for code in range(len(build)) if generator.random() < 0.8}
    code_base = generator.randrange(50)
    lanes = generator.choice([6, 7, 8])
    engine = job(probe, build, payloads, lanes=lanes, code_base=code_base)

    codes = [generator.randrange(400) for _ in range(8 * 40)]
    engine.run([probe_beat(codes[start:start + 8]) for start in range(0, len(codes), 8)])

    build_code = {string: code for code, string in enumerate(build)}
    expected = []
    for row, code in enumerate(codes):
        rebased = code - code_base
        if 0 <= rebased < len(probe):
            match = build_code.get(probe[rebased])
            if match in payloads:
                expected.append(result_lane(row, payloads[match]))
    assert [lane for beat in engine.outputs for lane in beat.lanes] == expected
    assert all(0 < beat.count <= lanes for beat in engine.outputs)
    assert engine.read(RESULT_COUNT) == len(expected)


# revision register

def test_revision_reads_release_2_0():
    engine = MergeJoinEngine()
    engine.run([reg_read(REVISION)])
    assert engine.outputs == [Answer(REVISION, 0x0000_0201)]
    assert engine.outputs[0].data == 0x12 << 32 | 0x0201
    assert engine.read(REFUSED_COUNT) == 0 and engine.read(ERRORS) == 0


def test_revision_stays_after_merge_bist_and_reset():
    engine = sample_job()
    engine.run([probe_beat([1] * 8), reg_read(REVISION), bist_start(), Wait(), reg_read(REVISION),
                Reset(), reg_read(REVISION)])
    assert [answer.value for answer in engine.outputs if isinstance(answer, Answer)] == [0x201] * 3


def test_revision_write_is_refused_and_leaves_the_value():
    engine = MergeJoinEngine()
    engine.run([reg_write(REVISION, 0), reg_write(REVISION, 0xFFFF_FFFF), reg_read(REVISION)])
    assert engine.outputs[-1].value == 0x201
    assert engine.read(ERRORS) == BAD_PACKET
    assert engine.read(REFUSED_COUNT) == 2


def test_revision_neighbours_stay_unused():
    engine = MergeJoinEngine()
    engine.run([reg_read(0x11), reg_read(0x13)])
    assert engine.outputs == [Answer(0x11, 0), Answer(0x13, 0)]
    assert engine.read(REFUSED_COUNT) == 2 and engine.read(ERRORS) == BAD_PACKET
