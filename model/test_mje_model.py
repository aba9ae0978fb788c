import random

import pytest

from mje_model import (
    BAD_PACKET, BIST_DONE, BIST_FAIL, BIST_RUNNING, BUILD_CAPACITY, BUILD_SIZE, BUSY, CODE_BASE,
    DICT_ERROR_COUNT, DICT_FORMAT, ERRORS, JOIN_KIND, MAP_VALID, MERGE_ACTIVE, NO_MAP, NO_MAP_COUNT,
    NO_MATCH, PAYLOAD_BANKS, PAYLOAD_LOST, PAYLOAD_WORDS, PROBE_SIZE, PROBE_STALL_COUNT, RANGE_MISS_COUNT,
    REFUSED_COUNT, RESULT_COUNT, REVISION, ROW_COUNT, SIZE_RANGE, STATUS, TROYES_MJE, TROYES_MJE_8K,
    UNDEFINED, Answer, DictBeat, MergeJoinEngine, Packet, Reset, ResultBeat, Stall, Wait, bist_start,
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


def load_payload(payloads, part=TROYES_MJE):
    """payloads maps build code to payload; unlisted codes are absent."""
    top = max(payloads, default=0)
    items = []
    for pair in range(top // 2 + 1):
        entries = [payload_entry(payloads[code]) if code in payloads else 0 for code in (2 * pair, 2 * pair + 1)]
        items.append(payload_write(pair, *entries, part=part))
    return items


def job(probe_strings, build_strings, payloads, lanes=8, code_base=0, semi=False, part=TROYES_MJE):
    engine = MergeJoinEngine(lanes, dictionary_beats(build_strings), dictionary_beats(probe_strings), part=part)
    engine.run(configure(len(probe_strings), len(build_strings), code_base, semi)
               + load_payload(payloads, part) + [merge_start(), Wait()])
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
    assert state.pop("REVISION") == 0x300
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

def test_revision_reads_release_3_0():
    engine = MergeJoinEngine()
    engine.run([reg_read(REVISION)])
    assert engine.outputs == [Answer(REVISION, 0x0000_0300)]
    assert engine.outputs[0].data == 0x12 << 32 | 0x0300
    assert engine.read(REFUSED_COUNT) == 0 and engine.read(ERRORS) == 0


def test_revision_stays_after_merge_bist_and_reset():
    engine = sample_job()
    engine.run([probe_beat([1] * 8), reg_read(REVISION), bist_start(), Wait(), reg_read(REVISION),
                Reset(), reg_read(REVISION)])
    assert [answer.value for answer in engine.outputs if isinstance(answer, Answer)] == [0x300] * 3


def test_revision_write_is_refused_and_leaves_the_value():
    engine = MergeJoinEngine()
    engine.run([reg_write(REVISION, 0), reg_write(REVISION, 0xFFFF_FFFF), reg_read(REVISION)])
    assert engine.outputs[-1].value == 0x300
    assert engine.read(ERRORS) == BAD_PACKET
    assert engine.read(REFUSED_COUNT) == 2


def test_revision_neighbours_stay_unused():
    engine = MergeJoinEngine()
    engine.run([reg_read(0x11), reg_read(0x13)])
    assert engine.outputs == [Answer(0x11, 0), Answer(0x13, 0)]
    assert engine.read(REFUSED_COUNT) == 2 and engine.read(ERRORS) == BAD_PACKET


# derivative with 8,192 build codes

def numbered(values):
    return [b"%05d" % value for value in values]


def beats_of(codes):
    return [probe_beat(codes[start:start + 8]) for start in range(0, len(codes), 8)]


def payloads_of(outputs):
    return [lane & 0x7FFFFFFF for beat in outputs for lane in beat.lanes]


def test_part_defaults_to_the_released_die():
    assert MergeJoinEngine().part is TROYES_MJE
    assert MergeJoinEngine(part="troyes_mje_8k").part is TROYES_MJE_8K
    assert len(MergeJoinEngine().payload) == 4096
    assert len(MergeJoinEngine(part=TROYES_MJE_8K).payload) == 8192


def test_derivative_full_merge_of_8192_entries():
    generator = random.Random(8)
    build_values = range(0, 16384, 2)
    probe_values = sorted(generator.sample(range(16382), 8191)) + [16382]
    payloads = {code: generator.randrange(1 << 31) for code in range(8192) if code % 7}
    engine = job(numbered(probe_values), numbered(build_values), payloads, part=TROYES_MJE_8K)

    expected_map = [value // 2 if value % 2 == 0 else NO_MATCH for value in probe_values]
    assert map_of(engine, 8192) == expected_map
    assert expected_map[-1] == 8191 and sum(build is not None and build > 4095 for build in expected_map) > 1000

    codes = list(range(8192))
    engine.run(beats_of(codes))
    expected = [result_lane(row, payloads[build]) for row, build in enumerate(expected_map) if build in payloads]
    assert [lane for beat in engine.outputs for lane in beat.lanes] == expected
    assert engine.read(RESULT_COUNT) == len(expected)


HIGH_CODES = (0, 1, 1904, 4095, 4096, 4097, 6000, 8191)


@pytest.mark.parametrize("semi", [False, True])
def test_derivative_lookups_above_4095(semi):
    build = numbered(range(8192))
    payloads = {code: 1000 + code for code in HIGH_CODES if code != 6000}
    engine = job([build[code] for code in HIGH_CODES], build, payloads, semi=semi, part=TROYES_MJE_8K)
    engine.run([probe_beat(range(8))])
    rows = [row for row, code in enumerate(HIGH_CODES) if code in payloads]
    assert rows_of(engine.outputs) == rows
    assert payloads_of(engine.outputs) == [0 if semi else payloads[HIGH_CODES[row]] for row in rows]


@pytest.mark.parametrize("first, second", [(5, 2053), (2053, 5), (0, 2048), (4095, 2047)])
def test_derivative_pairs_of_one_word_keep_each_other(first, second):
    build = numbered(range(8192))
    codes = [2 * first, 2 * first + 1, 2 * second, 2 * second + 1]
    engine = job([build[code] for code in sorted(codes)], build, {}, part=TROYES_MJE_8K)
    engine.run([payload_write(first, payload_entry(11), payload_entry(12), TROYES_MJE_8K),
                payload_write(second, payload_entry(13), payload_entry(14), TROYES_MJE_8K)])
    engine.run([probe_beat([sorted(codes).index(code) for code in codes] * 2)])
    assert payloads_of(engine.outputs) == [11, 12, 13, 14] * 2

    low, high = sorted([first, second])
    values = {first: (11, 12), second: (13, 14)}
    entries = [payload_entry(value) for value in values[low] + values[high]]
    word = engine.payload_word(low & 7, low >> 3 & 0xFF)
    assert word == sum(entry << 32 * index for index, entry in enumerate(entries))


def test_derivative_write_keeps_an_undefined_half():
    engine = MergeJoinEngine(part=TROYES_MJE_8K)
    engine.run([bist_start(), Reset(), payload_write(9, payload_entry(1), payload_entry(2), TROYES_MJE_8K)])
    assert engine.payload_entry(18) == payload_entry(1) and engine.payload_entry(19) == payload_entry(2)
    assert engine.payload_entry(18 + 4096) is UNDEFINED and engine.payload_entry(19 + 4096) is UNDEFINED
    assert engine.payload_word(1, 1) is UNDEFINED


@pytest.mark.parametrize("part, value, refused", [
    (TROYES_MJE_8K, 0, False), (TROYES_MJE_8K, 4097, False), (TROYES_MJE_8K, 8192, False),
    (TROYES_MJE_8K, 8193, True), (TROYES_MJE_8K, 0x10000 | 100, True),
    (TROYES_MJE, 4096, False), (TROYES_MJE, 4097, True), (TROYES_MJE, 8192, True),
])
def test_build_size_limit_of_each_part(part, value, refused):
    engine = MergeJoinEngine(part=part)
    engine.run([reg_write(BUILD_SIZE, 100), reg_write(BUILD_SIZE, value), reg_read(BUILD_SIZE)])
    assert engine.outputs[-1].value == (100 if refused else value)
    assert engine.read(ERRORS) == (SIZE_RANGE if refused else 0)
    assert engine.read(REFUSED_COUNT) == int(refused)


def test_derivative_identity_registers():
    engine = MergeJoinEngine(part=TROYES_MJE_8K)
    engine.run([reg_read(REVISION), reg_read(BUILD_CAPACITY), reg_write(BUILD_CAPACITY, 0),
                reg_read(BUILD_CAPACITY)])
    assert engine.outputs == [Answer(REVISION, 0x0300), Answer(BUILD_CAPACITY, 0x2000),
                              Answer(BUILD_CAPACITY, 0x2000)]
    assert engine.read(ERRORS) == BAD_PACKET and engine.read(REFUSED_COUNT) == 1

    state = MergeJoinEngine(part=TROYES_MJE_8K).register_state()
    assert state.pop("REVISION") == 0x300 and state.pop("BUILD_CAPACITY") == 8192
    assert set(state.values()) == {0}


def test_released_identity_registers():
    engine = MergeJoinEngine(part=TROYES_MJE)
    engine.run([reg_read(REVISION), reg_read(BUILD_CAPACITY)])
    assert engine.outputs == [Answer(REVISION, 0x0300), Answer(BUILD_CAPACITY, 0)]
    assert engine.read(ERRORS) == BAD_PACKET and engine.read(REFUSED_COUNT) == 1
    assert "BUILD_CAPACITY" not in engine.register_state()


@pytest.mark.parametrize("part, code, location", [
    (TROYES_MJE, 37, (2, 2, 1)), (TROYES_MJE, 4095, (7, 255, 1)),
    (TROYES_MJE_8K, 37, (2, 2, 1)), (TROYES_MJE_8K, 2048, (0, 128, 0)), (TROYES_MJE_8K, 4095, (7, 255, 1)),
    (TROYES_MJE_8K, 4096, (0, 0, 2)), (TROYES_MJE_8K, 4097, (0, 0, 3)), (TROYES_MJE_8K, 4106, (5, 0, 2)),
    (TROYES_MJE_8K, 6000, (0, 119, 2)), (TROYES_MJE_8K, 8191, (7, 255, 3)),
])
def test_payload_location(part, code, location):
    assert part.payload_location(code) == location


def test_derivative_payload_word_bits():
    engine = MergeJoinEngine(part=TROYES_MJE_8K)
    engine.run([bist_start(), Wait()])
    assert all(engine.payload_word(bank, word) == 0
               for bank in range(PAYLOAD_BANKS) for word in range(PAYLOAD_WORDS))

    engine.run([payload_write(2053, 0x8000_0AAA, 0x8000_0BBB, TROYES_MJE_8K),
                payload_write(13, 0x8000_0CCC, 0x8000_0DDD, TROYES_MJE_8K)])
    assert engine.payload_word(5, 0) == 0x8000_0BBB_8000_0AAA << 64
    assert engine.payload_word(5, 1) == 0x8000_0DDD_8000_0CCC
    assert engine.payload_entry(4106) == 0x8000_0AAA and engine.payload_entry(27) == 0x8000_0DDD


def test_pair_index_width_of_each_part():
    assert payload_write(4095, 0, 0, TROYES_MJE_8K).data == 3 | 0xFFF << 16
    assert payload_write(4095, 0, 0).data == 3 | 0x7FF << 16

    engine = MergeJoinEngine(part=TROYES_MJE)
    engine.run([payload_write(2053, payload_entry(7), payload_entry(8), TROYES_MJE_8K)])
    assert engine.payload[10:12] == [payload_entry(7), payload_entry(8)]


def test_map_entry_of_each_part():
    assert TROYES_MJE.map_entry(4095) == 0x8FFF
    assert TROYES_MJE_8K.map_entry(4096) == 0x9000
    assert TROYES_MJE_8K.map_entry(8191) == 0x9FFF
    assert TROYES_MJE_8K.map_entry(NO_MATCH) == 0


def test_derivative_bist_clears_every_payload_word():
    build = numbered(range(8192))
    engine = job(build[-8:], build, {code: code for code in range(0, 8192, 3)}, part=TROYES_MJE_8K)
    engine.run([bist_start(), Wait()])
    assert set(engine.payload) == {0}
    assert engine.read(ERRORS) == PAYLOAD_LOST
