# ============================================================================
# test_model.py : hand-computed checks of the spr reference model
# ============================================================================

import sys
from pathlib import Path
from types import SimpleNamespace

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

from spr_model import (copy_above, encode_bad_kind, encode_ctu_end,  # noqa: E402
                       encode_ctu_start, encode_cu_header, encode_list,
                       encode_pixel, encode_strings, encode_unmatched,
                       equal_value, run_model)
import gen_cases  # noqa: E402

FILLER = 0x8080808080808080


def beat_at(result, tag, component, row, beat):
    key = tag << 11 | component << 9 | row << 3 | beat
    matches = [data for beat_tag, data in result.beats if beat_tag == key]
    assert len(matches) == 1
    return matches[0]


def pixels(values):
    return [encode_pixel(value) for value in values]


# ============================================================================
# Equal-value CU and output order
# ============================================================================

def test_single_equal_value_cu():
    descriptors = [
        encode_ctu_start(5, 1, 1),
        encode_cu_header(0, 0, 1, 1, 0, 1),
        encode_list((0x0A, 0x14, 0x1E), (0xFF, 0xFF, 0xFF)),
        encode_strings([equal_value(64, 0)]),
    ]
    result = run_model(descriptors, [])

    assert (result.cause, result.error_count, result.ctu_count) == (0, 0, 1)
    assert len(result.beats) == 768
    assert beat_at(result, 5, 0, 0, 0) == 0x0A0A0A0A0A0A0A0A
    assert beat_at(result, 5, 0, 7, 0) == 0x0A0A0A0A0A0A0A0A
    assert beat_at(result, 5, 0, 0, 1) == FILLER
    assert beat_at(result, 5, 0, 8, 0) == FILLER
    assert beat_at(result, 5, 1, 3, 0) == 0x8080808014141414
    assert beat_at(result, 5, 2, 0, 0) == 0x808080801E1E1E1E
    assert beat_at(result, 5, 1, 4, 0) == FILLER


def test_beat_order():
    result = run_model([encode_ctu_start(3, 1, 1), encode_ctu_end()], [])
    tags = [tag for tag, _ in result.beats]

    assert result.cause == 0x80
    assert tags[0] == 3 << 11
    assert tags[1] == 3 << 11 | 1 << 3
    assert tags[2] == 3 << 11 | 1
    assert tags[16] == 3 << 11 | 2 << 3
    assert tags[511] == 3 << 11 | 63 << 3 | 7
    assert tags[512] == 3 << 11 | 1 << 9
    assert tags[513] == 3 << 11 | 1 << 9 | 1 << 3
    assert tags[520] == 3 << 11 | 2 << 9
    assert tags[528] == 3 << 11 | 1 << 9 | 2 << 3
    assert tags[767] == 3 << 11 | 2 << 9 | 31 << 3 | 3
    assert all(data == FILLER for _, data in result.beats)


# ============================================================================
# Traverse order and copy-above
# ============================================================================

def test_traverse_and_copy_above():
    first_row = [(value, 0x40 + value, 0x60 + value) for value in range(1, 9)]
    second_row = [(0x11, 0, 0), (0x12, 0, 0), (0x13, 0, 0)]
    descriptors = [
        encode_ctu_start(1, 1, 1),
        encode_cu_header(0, 0, 1, 1),
        encode_unmatched(11),
        encode_strings([copy_above(53)]),
    ]
    result = run_model(descriptors, pixels(first_row + second_row))

    assert (result.cause, result.error_count) == (0, 0)
    assert beat_at(result, 1, 0, 0, 0) == 0x0807060504030201
    for row in range(1, 8):
        assert beat_at(result, 1, 0, row, 0) == 0x1112130504030201
    for row in range(4):
        assert beat_at(result, 1, 1, row, 0) == 0x8080808047454341
        assert beat_at(result, 1, 2, row, 0) == 0x8080808067656361


def test_copy_above_across_cus_and_noref():
    descriptors = [
        encode_ctu_start(2, 1, 2),
        encode_cu_header(0, 0, 1, 1, 0, 1),
        encode_list((0x21, 0x31, 0x41)),
        encode_strings([equal_value(64, 0)]),
        encode_cu_header(0, 1, 1, 1, 0x1, 0),
        encode_strings([copy_above(64)]),
        encode_ctu_start(3, 1, 2),
        encode_cu_header(0, 1, 1, 1, 0x1, 0),
        encode_strings([copy_above(3), equal_value(61, 0)]),
        encode_cu_header(0, 0, 1, 1, 0x1, 0),
        encode_strings([equal_value(64, 0)]),
    ]
    result = run_model(descriptors, [])

    assert result.ctu_count == 2
    assert beat_at(result, 2, 0, 15, 0) == 0x2121212121212121
    assert beat_at(result, 2, 1, 7, 0) == 0x8080808031313131
    assert beat_at(result, 3, 0, 8, 0) == 0x2121212121808080
    assert beat_at(result, 3, 1, 4, 0) == 0x8080808031318080
    assert beat_at(result, 3, 2, 4, 0) == 0x8080808041418080
    assert result.cause == 1 << 4
    assert result.error_count == 1


# ============================================================================
# Pixel consumption after errors
# ============================================================================

def test_rejected_run_takes_its_pixels():
    values = [(index, 0, 0) for index in range(5)] + [(0x50 + index, 0, 0) for index in range(64)]
    descriptors = [
        encode_ctu_start(4, 1, 1),
        encode_cu_header(1, 0, 1, 1),
        encode_unmatched(5),
        encode_cu_header(0, 0, 1, 1),
        encode_unmatched(64),
    ]
    result = run_model(descriptors, pixels(values))

    assert result.pixels_used == 69
    assert result.cause == 1 << 5
    assert result.error_count == 1
    assert beat_at(result, 4, 0, 0, 0) == 0x5756555453525150
    assert beat_at(result, 4, 0, 1, 0) == 0x58595A5B5C5D5E5F


def test_overrunning_run():
    descriptors = [
        encode_ctu_start(6, 2, 1),
        encode_cu_header(0, 0, 1, 1, 0, 1),
        encode_list((0x33, 0x44, 0x55)),
        encode_strings([equal_value(60, 0)]),
        encode_unmatched(10),
        encode_cu_header(1, 0, 1, 1, 0x1, 0),
        encode_unmatched(1),
        encode_strings([equal_value(63, 0)]),
    ]
    values = [(0x70 + index, 0x90, 0xA0) for index in range(11)]
    result = run_model(descriptors, pixels(values))

    assert result.pixels_used == 11
    assert result.cause == 1 << 1
    assert result.error_count == 1
    assert beat_at(result, 6, 0, 7, 0) == 0x3333333370717273
    assert beat_at(result, 6, 0, 0, 1) == 0x333333333333337A
    assert beat_at(result, 6, 1, 0, 0) == 0x4444449044444444
    assert beat_at(result, 6, 2, 0, 0) == 0x555555A055555555


# ============================================================================
# List rebuild and error counting
# ============================================================================

def test_list_rebuild():
    descriptors = [
        encode_ctu_start(7, 1, 1),
        encode_cu_header(0, 0, 1, 1, 0, 3),
        encode_list((1, 1, 1), (2, 2, 2)),
        encode_list((3, 3, 3), (9, 9, 9)),
        encode_strings([equal_value(64, 2)]),
        encode_ctu_start(8, 1, 1),
        encode_cu_header(0, 0, 1, 1, 0b101, 1),
        encode_list((4, 4, 4)),
        encode_strings([equal_value(8, 1), equal_value(8, 2), equal_value(48, 3)]),
    ]
    result = run_model(descriptors, [])

    assert beat_at(result, 7, 0, 0, 0) == 0x0303030303030303
    assert beat_at(result, 8, 0, 0, 0) == 0x0303030303030303
    assert beat_at(result, 8, 0, 1, 0) == 0x0404040404040404
    assert beat_at(result, 8, 0, 2, 0) == FILLER
    assert result.cause == 1 << 2
    assert result.error_count == 1


def test_missing_list_entries_hold_defined_value():
    descriptors = [
        encode_ctu_start(9, 1, 1),
        encode_cu_header(0, 0, 1, 1, 0, 4),
        encode_list((5, 6, 7), (8, 9, 10)),
        encode_strings([equal_value(32, 1), equal_value(32, 3)]),
    ]
    result = run_model(descriptors, [])

    assert beat_at(result, 9, 0, 0, 0) == 0x0808080808080808
    assert beat_at(result, 9, 0, 4, 0) == FILLER
    assert result.cause == 1 << 3
    assert result.error_count == 1


def test_missing_entry_after_dropped_tail():
    entries = [(index + 1,) * 3 for index in range(32)]
    descriptors = [encode_ctu_start(11, 2, 1), encode_cu_header(0, 0, 1, 1, 0, 32)]
    descriptors += [encode_list(entries[index], entries[index + 1]) for index in range(0, 32, 2)]
    descriptors += [
        encode_strings([equal_value(32, 27), equal_value(32, 31)]),
        encode_cu_header(1, 0, 1, 1, (1 << 27) - 1, 1),
        encode_strings([equal_value(32, 26), equal_value(32, 27)]),
    ]
    result = run_model(descriptors, [])

    assert beat_at(result, 11, 0, 0, 0) == 0x1C1C1C1C1C1C1C1C
    assert beat_at(result, 11, 0, 4, 0) == 0x2020202020202020
    assert beat_at(result, 11, 0, 0, 1) == 0x1B1B1B1B1B1B1B1B
    assert beat_at(result, 11, 0, 4, 1) == FILLER
    assert result.cause == 1 << 3
    assert result.error_count == 1


def test_each_string_counts_once():
    descriptors = [
        encode_ctu_end(),
        encode_ctu_start(10, 1, 1),
        encode_cu_header(0, 0, 1, 1, 0, 1),
        encode_list((1, 2, 3)),
        encode_strings([equal_value(60, 0), equal_value(8, 0), copy_above(2)]),
        encode_bad_kind(0),
        encode_strings([equal_value(4, 0)], count=0),
    ]
    result = run_model(descriptors, [])

    assert result.cause == 1 << 0 | 1 << 1
    assert result.error_count == 5
    assert result.ctu_count == 1


def test_early_header_fills_defined_value():
    descriptors = [
        encode_ctu_start(11, 2, 1),
        encode_cu_header(0, 0, 1, 1, 0, 1),
        encode_list((0x10, 0x20, 0x30)),
        encode_strings([equal_value(10, 0)]),
        encode_cu_header(1, 0, 1, 1, 0x1, 0),
        encode_strings([equal_value(64, 0)]),
    ]
    result = run_model(descriptors, [])

    assert beat_at(result, 11, 0, 1, 0) == 0x1010808080808080
    assert beat_at(result, 11, 0, 0, 1) == 0x1010101010101010
    assert result.cause == 1 << 6
    assert result.ctu_count == 1


# ============================================================================
# Sample buffer words
# ============================================================================

def test_latency_words():
    descriptors = [
        encode_ctu_start(12, 8, 8),
        encode_ctu_start(12, 8, 8),
        encode_cu_header(2, 1, 1, 1, 0, 1),
        encode_list((0xAA, 0xBB, 0xCC)),
        encode_strings([equal_value(8, 0)]),
        encode_strings([equal_value(3, 0)]),
    ]
    result = run_model(descriptors, [], record_words=True)

    assert sorted(result.words) == [
        (4, 4, 0x24, 0xF, 0xAAAAAAAA),
        (4, 4, 0x25, 0xF, 0xAAAAAAAA),
        (4, 8, 0x92, 0xF, 0xBBBBBBBB),
        (4, 8, 0x9A, 0xF, 0xCCCCCCCC),
        (5, 5, 0x25, 0xE, 0xAAAAAA00),
    ]


# ============================================================================
# Latency schedule at each lane count
# ============================================================================

def schedule(descriptors, lanes, field=56):
    result = run_model(descriptors, [], record_words=True)
    stream = SimpleNamespace(descriptors=descriptors)
    records = list(gen_cases.latency_entries(stream, result.trace, lanes))
    cycles = [record for record in records if record >> 124 == 1]
    waits = {}
    for record in cycles:
        number = (record >> 108) & 0xFFFF
        waits[number] = waits.get(number, 0) + ((record >> field) & 0xFF)
    return gen_cases.issue_cycles(result.trace, lanes), waits


def test_issue_cycles_follow_lanes():
    # Starts at positions 0, 3 and 9 of one 8x8 CU
    descriptors = [
        encode_ctu_start(1, 1, 1),
        encode_cu_header(0, 0, 1, 1, 0, 1),
        encode_list((1, 2, 3)),
        encode_strings([equal_value(3, 0), equal_value(6, 0), equal_value(55, 0)]),
    ]
    spans = {}
    for lanes in (2, 4, 8):
        cycles, _ = schedule(descriptors, lanes)
        spans[lanes] = [[write.position for write in cycle] for cycle in cycles]

    assert [len(spans[lanes]) for lanes in (2, 4, 8)] == [32, 17, 9]
    assert spans[2][:6] == [[0, 1], [2, 3], [4, 5], [6, 7], [8, 9], [10, 11]]
    assert spans[4][:4] == [[0, 1, 2], [3], [4, 5, 6, 7], [8, 9, 10, 11]]
    assert spans[8][:3] == [[0, 1, 2], [3, 4, 5, 6, 7], list(range(8, 16))]


def test_chroma_pacing_at_eight_lanes():
    # One 64x8 CU, one string a row, so each even-row window writes a new
    # chroma word of one bank
    descriptors = [encode_ctu_start(2, 8, 1), encode_cu_header(0, 0, 8, 1, 0, 1),
                   encode_list((4, 5, 6))]
    descriptors += [encode_strings([equal_value(64, 0)]) for _ in range(8)]

    _, waits = schedule(descriptors, 8)
    assert [number for number, wait in sorted(waits.items()) if wait] == [
        number for row in range(0, 8, 2) for number in range(8 * row + 1, 8 * row + 8)]
    assert set(waits.values()) == {0, 1}
    for lanes in (2, 4):
        _, waits = schedule(descriptors, lanes)
        assert not any(waits.values())


def test_cu_start_at_each_lane_count():
    # The CU at row 16 holds its row above. Rows 16 to 23 replace row 7 in
    # the staging buffer, so the CU at row 8 fetches its row above behind
    # the last row of the CU before, with a fetch term of 2 cycles (and the
    # 8 words of that row's luma queue at 8 lanes).
    descriptors = [encode_ctu_start(3, 8, 3)]
    for y in (0, 2, 1):
        descriptors += [encode_cu_header(0, y, 8, 1, 0, 1), encode_list((7, 8, 9))]
        descriptors += [encode_strings([equal_value(64, 0)]) for _ in range(8)]

    starts = {}
    for lanes in (2, 4, 8):
        cycles, waits = schedule(descriptors, lanes)
        starts[lanes] = [waits[next(number for number, cycle in enumerate(cycles)
                                    if cycle[0].cu.y == y)] for y in (16, 8)]
    assert starts == {2: [5, 7], 4: [5, 7], 8: [3, 13]}


def test_luma_bank_order_after_a_wider_cu():
    # Row 31 of the 64x8 CU leaves bank 3 writing until 7 cycles after its
    # last deadline. The 8x8 CU at (0, 32) starts 3 cycles later, and its
    # row 35 is due 3 cycles after that, while bank 3 still takes two words.
    descriptors = [encode_ctu_start(4, 8, 5)]
    for x, y, width in ((0, 0, 8), (0, 2, 8), (0, 3, 8), (0, 4, 1)):
        height = 2 if y == 0 else 1
        descriptors += [encode_cu_header(x, y, width, height, 0, 2),
                        encode_list((1, 2, 3), (4, 5, 6))]
        descriptors += [encode_strings([equal_value(8 * width, row % 2)])
                        for row in range(8 * height)]

    cycles, allowances = schedule(descriptors, 8, field=46)
    _, waits = schedule(descriptors, 8)
    rows = {}
    for number, cycle in enumerate(cycles):
        rows.setdefault(cycle[0].y, []).append(number)
    assert [allowances[number] for number in rows[31]] == list(range(8))
    assert waits[rows[32][0]] == 3
    assert [allowances[rows[row][0]] for row in range(32, 40)] == [0, 0, 0, 2, 0, 0, 0, 0]
    assert max(allowances.values()) == 7
    for lanes in (2, 4):
        _, allowances = schedule(descriptors, lanes, field=46)
        assert not any(allowances.values())


def test_committed_counts_name_each_lane_count():
    # Entries 6, 8 and 9 give the records of four, two and eight lanes
    files = {6: "latency.hex", 8: "latency_2.hex", 9: "latency_8.hex"}
    checked = 0
    for folder in sorted((ROOT / "tests" / "cases").iterdir()):
        counts = [int(line, 16) for line in (folder / "counts.hex").read_text().split("\n")[1:]
                  if line]
        assert len(counts) == 10, folder.name
        for entry, name in files.items():
            path = folder / name
            lines = len(path.read_text().splitlines()) - 1 if path.exists() else 0
            assert counts[entry] == lines, (folder.name, name)
            checked += counts[entry] > 0
    assert checked == 24
