import sys
import time
from pathlib import Path

import numpy as np
import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.trc_model import (
    AXES, BUSY, CLK_PERIOD_PS, Engine, HCLK_PERIOD_PS, LINE_ERROR, REGISTERS, RESET_VALUES, TABLE_BASE,
    TABLE_REFUSED, TAKEN_AT_RESET, TAKEN_BEFORE, ResetWindow,
    align_line, decode_flag, decode_record, decode_shift_data, decode_shift_register,
    encode_broadcast, encode_flag_marker, encode_flag_record, encode_grad_message,
    encode_record, encode_shift_data, encode_shift_register, encode_trailer, interpolate,
    lerp, loop_update, quantize, scheduled_shift, tolerances,
)

LANES = 8
WIDTH = 512 * LANES


# HELPERS

def swath(count, width=WIDTH, **planes):
    """L lines, each plane given as a constant, a row or an (L, width) array."""
    lines = []
    for line in range(count):
        entry = {}
        for key in ('t_test', 't_ref', 'r_test', 'r_ref'):
            plane = np.broadcast_to(np.asarray(planes.get(key, 0), dtype=np.int64), (count, width))
            entry[key] = plane[line]
        lines.append(entry)
    return lines


def load_table(engine, entries):
    for word in range(512):
        value = entries[2 * word] | entries[2 * word + 1] << 16
        assert engine.ahb_write(TABLE_BASE + 4 * word, value) == 'OKAY'


def fill_table(engine, entry):
    load_table(engine, [entry] * 1024)


def write(engine, name, value):
    assert engine.ahb_write(REGISTERS[name], value) == 'OKAY'


def read(engine, name):
    value, response = engine.ahb_read(REGISTERS[name])
    assert response == 'OKAY'
    return value


def flags_of(records, word):
    return [decode_record(value)['flags'] for value in records if decode_record(value)['word'] == word]


# ARITHMETIC

@pytest.mark.parametrize('a, b, f, expected', [
    (0, 100, 0, 0),
    (0, 1, 32, 1),
    (1, 0, 32, 1),
    (9, 10, 32, 10),
    (10, 9, 32, 10),
    (3, 0, 16, 2),
    (100, 50, 32, 75),
    (0, 65535, 63, 64511),
    (65535, 0, 63, 1024),
    (500, 500, 45, 500),
])
def test_lerp_rounding(a, b, f, expected):
    assert lerp(a, b, f) == expected


def test_interpolate_by_hand():
    upper = [0] * 16
    centre = [0] * 16
    upper[9], upper[10] = 100, 200
    centre[9], centre[10] = 300, 100
    assert interpolate([upper, centre, [0] * 16], 10, -32, -16) == (188, 150, 200)


def test_align_line_matches_pixel_interpolation():
    rng = np.random.default_rng(7)
    rows = rng.integers(0, 65536, size=(3, 1024))
    for dx, dy in [(0, 0), (-192, -64), (191, 63), (-1, -1), (37, -20), (128, 0), (-65, 1)]:
        a, h0, h1 = align_line(rows, dx, dy)
        for x in list(range(6)) + list(range(500, 520)) + list(range(1018, 1024)):
            assert (a[x], h0[x], h1[x]) == interpolate(rows, x, dx, dy)


@pytest.mark.parametrize('value, shift, expected', [
    (31, 0, 31),
    (32, 0, 31),
    (65535, 0, 31),
    (40000, 10, 31),
    (40000, 11, 19),
    (65535, 11, 31),
    (65535, 15, 1),
    (2047, 11, 0),
])
def test_quantizer_saturation(value, shift, expected):
    assert quantize(value, shift) == expected


@pytest.mark.parametrize('numerator, denominator, gain, expected', [
    (1000, 4000, 1, 4),
    (-1000, 3000, 0, -11),
    (3, 64, 0, 2),
    (-3, 64, 0, -2),
    (1, 64, 0, 1),
    (1, 129, 0, 0),
    (32768, 65536, 2, 4),
    (10 ** 12, 2000, 0, 511),
    (-10 ** 12, 2000, 2, -511),
])
def test_loop_update_by_hand(numerator, denominator, gain, expected):
    assert loop_update(numerator, denominator, gain) == expected


def test_shift_schedule():
    initial = {'T': (5, -3), 'R': (0, 0)}
    idle = dict.fromkeys(AXES)
    shifts = {}
    updates = {}
    history = {
        1: {**idle, 'T_dx': 15},
        2: {**idle, 'T_dx': 25, 'R_dy': -7},
        3: idle,
        4: {**idle, 'T_dy': 9},
        5: {**idle, 'T_dx': 30},
        6: idle,
        7: idle,
        8: idle,
    }
    for line in range(1, 9):
        shifts[line] = scheduled_shift(line, shifts, updates, initial)
        updates[line] = history[line]

    assert shifts[1] == shifts[2] == initial
    assert shifts[3] == {'T': (15, -3), 'R': (0, 0)}
    assert shifts[4] == {'T': (25, -3), 'R': (0, -7)}
    assert shifts[5] == {'T': (25, -3), 'R': (0, -7)}
    assert shifts[6] == {'T': (25, 9), 'R': (0, -7)}
    assert shifts[7] == {'T': (30, 9), 'R': (0, -7)}
    assert shifts[8] == {'T': (30, 9), 'R': (0, -7)}


# FIELD CODING

def test_record_words():
    word = encode_record(3, 5, 10, 0x04, 50)
    assert word == 0x3000_5140_8006_4000
    assert decode_record(word) == {'trailer': False, 'lane': 3, 'line': 5, 'word': 10,
                                   'flags': 4, 'max_error': 50}
    assert encode_trailer(1) == 0x8000_0001_0000_0000
    assert encode_trailer(2 ** 40, 7) == 0xFFFF_FFFF_0000_0007
    assert decode_record(encode_trailer(12, 3)) == {'trailer': True, 'records': 12, 'drops': 3}


def test_flag_words():
    record = encode_flag_record(5, 10, 0x81, 0xFFFF)
    assert record == (5 << 31) | (10 << 24) | (0x81 << 16) | 0xFFFF
    assert decode_flag(record) == {'marker': False, 'line': 5, 'word': 10, 'flags': 0x81,
                                   'max_error': 0xFFFF}
    assert encode_flag_marker(70000) == 0x8000_0000_FFFF
    assert decode_flag(encode_flag_marker(3)) == {'marker': True, 'drops': 3}


def test_shift_words():
    assert encode_shift_data((-1, -1), (1, 2)) == 0x0401_FFFF
    assert decode_shift_data(0x0401_FFFF) == {'T': (-1, -1), 'R': (1, 2)}
    assert encode_shift_register(-5, -1) == 0x007F_01FB
    assert decode_shift_register(0x007F_01FB) == (-5, -1)
    assert decode_shift_register(encode_shift_register(-192, 63)) == (-192, 63)
    assert encode_broadcast({'T_dx': None, 'T_dy': -2, 'R_dx': 191, 'R_dy': None}) == \
        (0b0110, (0x7E << 9) | (191 << 16))


def test_grad_message():
    sums = {'T': (-1, 2, 3, 4), 'R': (5, 6, -(2 ** 47), 8)}
    words = encode_grad_message(sums, {'T': (1, 0), 'R': (0, 0)})
    assert len(words) == 9
    assert words[0] == 0xFFFF_FFFF_FFFF_FFFF
    assert words[6] == 0xFFFF_8000_0000_0000
    assert words[8] == 1
    with pytest.raises(ValueError):
        encode_grad_message({'T': (2 ** 47, 0, 0, 0), 'R': (0, 0, 0, 0)}, {'T': (0, 0), 'R': (0, 0)})


# COMPARE

def test_one_pixel_defect():
    engine = Engine(LANES)
    fill_table(engine, 0x0A0A)
    test = np.full((8, WIDTH), 1000)
    test[5, 512 * 3 + 4 * 10 + 2] += 50
    result = engine.run_swath(swath(8, t_test=test, t_ref=1000, r_test=1000, r_ref=1000))

    assert list(result.compared_lines) == [1, 2, 3, 4, 5]
    assert [len(records) for records in result.records] == [0, 0, 0, 1, 0, 0, 0, 0]
    assert result.records[3] == [0x3000_5140_8006_4000]
    assert result.trailer == 0x8000_0001_0000_0000
    assert read(engine, 'DEFECT_COUNT') == 1
    assert read(engine, 'SWATH_COUNT') == 1
    assert read(engine, 'DROP_COUNT') == 0


def test_largest_error_counts_flagged_samples_only():
    engine = Engine(LANES)
    fill_table(engine, 0xC805)
    t_test = np.full((4, WIDTH), 1000)
    r_test = np.full((4, WIDTH), 1000)
    t_test[1, 8] += 20
    t_test[1, 9] -= 30
    r_test[1, 10] += 150
    result = engine.run_swath(swath(4, t_test=t_test, t_ref=1000, r_test=r_test, r_ref=1000))
    assert result.records[0] == [encode_record(0, 1, 2, 0b0011, 30)]


def test_lookup_fields_and_scale():
    assert tolerances(0x0A05) == (5, 10)
    engine = Engine(LANES)
    entries = [0xFFFF] * 1024
    entries[0] = 0x0A05
    load_table(engine, entries)
    t_test = np.full((4, WIDTH), 1000)
    r_test = np.full((4, WIDTH), 1000)
    t_test[1, 100] += 6
    r_test[1, 100] += 6
    r_test[1, 104] -= 11
    lines = swath(4, t_test=t_test, t_ref=1000, r_test=r_test, r_ref=1000)

    result = engine.run_swath(lines)
    assert result.records[0] == [encode_record(0, 1, 25, 0x01, 6), encode_record(0, 1, 26, 0x10, 11)]

    write(engine, 'TOL_SCALE', 0x0001)
    result = engine.run_swath(lines)
    assert result.records[0] == [encode_record(0, 1, 26, 0x10, 11)]


def test_quantizer_saturation_selects_last_cell():
    engine = Engine(LANES)
    entries = [0] * 1024
    entries[1023] = 0xC8C8
    load_table(engine, entries)
    write(engine, 'QUANT', 0x0000)
    t_test = np.full((4, WIDTH), 40100)
    result = engine.run_swath(swath(4, t_test=t_test, t_ref=40000, r_test=40050, r_ref=40000))
    assert sum(len(records) for records in result.records) == 0

    t_test[1, 2000] = 40201
    result = engine.run_swath(swath(4, t_test=t_test, t_ref=40000, r_test=40050, r_ref=40000))
    assert result.records[3] == [encode_record(3, 1, 116, 0x01, 201)]

    write(engine, 'QUANT', 0x0B0A)
    result = engine.run_swath(swath(4, t_test=t_test, t_ref=40000, r_test=40050, r_ref=40000))
    assert sum(len(records) for records in result.records) == WIDTH // 4


def test_edge_mask_flags_at_both_swath_ends():
    engine = Engine(LANES)
    write(engine, 'INIT_SHIFT_T', encode_shift_register(-192, -64))
    write(engine, 'INIT_SHIFT_R', encode_shift_register(150, 63))
    result = engine.run_swath(swath(4, t_test=100, r_test=100))

    assert flags_of(result.records[0], 0) == [0xF8]
    assert flags_of(result.records[0], 1) == [0xFF]
    assert flags_of(result.records[1], 0) == [0xFF]
    assert flags_of(result.records[6], 127) == [0xFF]
    assert flags_of(result.records[7], 126) == [0xFF]
    assert flags_of(result.records[7], 127) == [0x1F]
    assert [len(records) for records in result.records] == [128] * LANES


def test_edge_mask_gradient_samples():
    engine = Engine(LANES)
    write(engine, 'CTRL', 0)
    write(engine, 'INIT_SHIFT_T', encode_shift_register(-64, 0))
    write(engine, 'INIT_SHIFT_R', encode_shift_register(128, 0))
    ramp = 1000 + np.arange(WIDTH)
    result = engine.run_swath(swath(4, t_test=ramp, t_ref=ramp, r_test=ramp, r_ref=ramp))

    lane_sums = result.lane_sums[1]
    assert lane_sums[0]['T'] == (127, 127, 0, 0)
    assert lane_sums[1]['T'] == (128, 128, 0, 0)
    assert lane_sums[7]['T'] == (128, 128, 0, 0)
    assert lane_sums[0]['R'] == (-256, 128, 0, 0)
    assert lane_sums[6]['R'] == (-256, 128, 0, 0)
    assert lane_sums[7]['R'] == (-254, 127, 0, 0)
    assert result.sums[1] == {'T': (1023, 1023, 0, 0), 'R': (-2046, 1023, 0, 0)}
    assert result.updates[1] == dict.fromkeys(AXES)


# DRIFT LOOP

def ramp_swath(count, offset):
    ramp = 1000 + 8 * np.arange(WIDTH)
    return swath(count, t_test=ramp + offset, t_ref=ramp)


def test_drift_loop_by_hand():
    engine = Engine(LANES)
    fill_table(engine, 0xFFFF)
    result = engine.run_swath(ramp_swath(8, 4))

    assert result.sums[1]['T'] == (32768, 65536, 0, 0)
    assert result.lane_sums[1][5]['T'] == (4096, 8192, 0, 0)
    assert result.sums[3]['T'] == (24576, 65536, 0, 0)
    assert [result.shifts[line]['T'] for line in range(1, 6)] == [(0, 0), (0, 0), (4, 0), (4, 0), (7, 0)]
    assert [result.updates[line]['T_dx'] for line in range(1, 6)] == [4, 4, 7, 7, 10]
    assert all(result.updates[line][axis] is None
               for line in range(1, 6) for axis in ('T_dy', 'R_dx', 'R_dy'))
    assert result.shift_readback == {'T': 7, 'R': 0}
    assert read(engine, 'SHIFT_T') == 7


def test_drift_loop_gating():
    engine = Engine(LANES)
    write(engine, 'MIN_ENERGY', 65536)
    assert engine.run_swath(ramp_swath(4, 4)).updates[1]['T_dx'] is None

    write(engine, 'MIN_ENERGY', 65535)
    assert engine.run_swath(ramp_swath(4, 4)).updates[1]['T_dx'] == 4

    write(engine, 'GAIN', 0)
    assert engine.run_swath(ramp_swath(4, 4)).updates[1]['T_dx'] == 16
    assert engine.run_swath(ramp_swath(4, 0)).updates[1]['T_dx'] == 0

    write(engine, 'CTRL', 0)
    result = engine.run_swath(ramp_swath(6, 4))
    assert result.updates[1]['T_dx'] is None
    assert result.shifts[3]['T'] == (0, 0)


def test_drift_loop_saturation():
    engine = Engine(LANES)
    write(engine, 'INIT_SHIFT_T', encode_shift_register(150, 0))
    result = engine.run_swath(ramp_swath(4, 4000))
    assert result.updates[1]['T_dx'] == 191

    write(engine, 'INIT_SHIFT_T', 0)
    rows = 6000 + 100 * np.arange(5)[:, None] + np.zeros((5, WIDTH), dtype=np.int64)
    result = engine.run_swath(swath(5, t_test=rows - 5000, t_ref=rows))
    assert result.sums[1]['T'] == (0, 0, -512_000_000, 10_240_000)
    assert result.updates[1] == {'T_dx': None, 'T_dy': -64, 'R_dx': None, 'R_dy': None}


def test_initial_shift_out_of_range_is_saturated():
    engine = Engine(LANES)
    write(engine, 'CTRL', 0)
    write(engine, 'INIT_SHIFT_T', 0x0000_00FF)
    write(engine, 'INIT_SHIFT_R', 0x0000_0100)
    assert read(engine, 'INIT_SHIFT_T') == 0x0000_00BF
    assert read(engine, 'INIT_SHIFT_R') == 0x0000_0140
    result = engine.run_swath(swath(4))
    assert result.shifts[1] == {'T': (191, 0), 'R': (-192, 0)}
    assert result.shift_readback == {'T': 0x0000_00BF, 'R': 0x0000_0140}


def test_short_swath_compares_nothing():
    engine = Engine(LANES)
    write(engine, 'INIT_SHIFT_T', encode_shift_register(-5, -1))
    result = engine.run_swath(swath(4))
    assert result.shift_readback == {'T': 0x007F_01FB, 'R': 0}

    result = engine.run_swath(swath(3, t_test=100))
    assert list(result.compared_lines) == []
    assert result.trailer == 0x8000_0000_0000_0000
    assert result.shift_readback == {'T': 0x007F_01FB, 'R': 0}
    assert read(engine, 'SWATH_COUNT') == 2
    assert read(engine, 'DEFECT_COUNT') == 0

    with pytest.raises(ValueError):
        engine.run_swath(swath(4, width=WIDTH - 4))
    with pytest.raises(ValueError):
        engine.run_swath(swath(4, t_test=65536))


# TABLE WRITES

def table_write(engine, word, value, size=2):
    return engine.ahb_write(TABLE_BASE + 4 * word, value, size)


def test_table_pair_commits():
    engine = Engine(LANES)
    assert table_write(engine, 6, 0x2222_1111) == 'OKAY'
    assert not engine.tables[:, 12:16].any()
    assert table_write(engine, 7, 0x4444_3333) == 'OKAY'
    assert (engine.tables[:, 12:16] == [0x1111, 0x2222, 0x3333, 0x4444]).all()
    assert read(engine, 'STATUS') == 0
    assert engine.staged is None


def test_table_order_rules():
    engine = Engine(LANES)
    assert table_write(engine, 1, 1) == 'ERROR'
    assert read(engine, 'STATUS') & TABLE_REFUSED

    write(engine, 'STATUS', 0)
    assert read(engine, 'STATUS') & TABLE_REFUSED
    write(engine, 'STATUS', TABLE_REFUSED)
    assert read(engine, 'STATUS') == 0

    assert [table_write(engine, word, 5) for word in (3, 2, 1, 0)] == ['ERROR', 'OKAY', 'ERROR', 'OKAY']
    assert [table_write(engine, word, 5) for word in (4, 6, 5)] == ['OKAY', 'OKAY', 'ERROR']
    assert [table_write(engine, word, 5) for word in (8, 9, 9)] == ['OKAY', 'OKAY', 'ERROR']
    assert [table_write(engine, word, 5) for word in (10, 13, 11)] == ['OKAY', 'ERROR', 'ERROR']
    assert not engine.tables[:, :16].any()
    assert (engine.tables[:, 16:20] == [5, 0, 5, 0]).all()

    write(engine, 'GAIN', 1)
    assert table_write(engine, 20, 7) == 'OKAY'
    write(engine, 'GAIN', 0)
    assert table_write(engine, 21, 7) == 'OKAY'
    assert (engine.tables[:, 40:44] == [7, 0, 7, 0]).all()


def test_table_size_error_changes_nothing():
    engine = Engine(LANES)
    assert table_write(engine, 0, 0x0001_0002) == 'OKAY'
    assert table_write(engine, 1, 0x0003_0004, size=1) == 'ERROR'
    assert read(engine, 'STATUS') == 0
    assert table_write(engine, 1, 0x0003_0004) == 'OKAY'
    assert (engine.tables[:, 0:4] == [2, 1, 4, 3]).all()
    assert engine.ahb_write(TABLE_BASE + 2, 0) == 'ERROR'
    assert engine.ahb_read(TABLE_BASE) == (0, 'ERROR')
    assert engine.ahb_read(TABLE_BASE + 0x7FC) == (0, 'ERROR')


def test_table_write_refused_during_swath_and_reset():
    engine = Engine(LANES)
    assert table_write(engine, 0, 1) == 'OKAY'
    engine.swath_in_progress = True
    assert read(engine, 'STATUS') == BUSY
    assert table_write(engine, 2, 1) == 'ERROR'
    assert read(engine, 'STATUS') == BUSY | TABLE_REFUSED
    engine.swath_in_progress = False
    assert table_write(engine, 1, 1) == 'ERROR'
    assert not engine.tables.any()

    assert table_write(engine, 0, 1) == 'OKAY'
    engine.core_reset()
    assert table_write(engine, 1, 1) == 'ERROR'

    write(engine, 'STATUS', TABLE_REFUSED)
    engine.in_core_reset = True
    assert engine.ahb_write(REGISTERS['STATUS'], TABLE_REFUSED) == 'ERROR'
    assert engine.ahb_read(REGISTERS['ID']) == (0, 'ERROR')
    assert table_write(engine, 0, 1) == 'ERROR'
    engine.in_core_reset = False
    assert not read(engine, 'STATUS') & TABLE_REFUSED
    assert not engine.tables.any()


def test_table_lane_mask():
    engine = Engine(LANES)
    fill_table(engine, 0x0101)
    write(engine, 'LANE_MASK', 0b0000_0101)
    fill_table(engine, 0x0202)
    assert (engine.tables[[0, 2]] == 0x0202).all()
    assert (engine.tables[[1, 3, 4, 5, 6, 7]] == 0x0101).all()

    test = np.full((4, WIDTH), 1000)
    test[1, ::512] += 2
    result = engine.run_swath(swath(4, t_test=test, t_ref=1000))
    assert [len(records) for records in result.records] == [0, 1, 0, 1, 1, 1, 1, 1]


# REGISTERS

def test_register_reset_values():
    engine = Engine(LANES)
    for name, offset in REGISTERS.items():
        assert engine.ahb_read(offset) == (RESET_VALUES[name], 'OKAY')
    assert read(engine, 'ID') == 0x7472_6301


def test_register_writes():
    engine = Engine(LANES)
    write(engine, 'GAIN', 3)
    assert read(engine, 'GAIN') == 2
    write(engine, 'GAIN', 0xFFFF_FFF5)
    assert read(engine, 'GAIN') == 1
    write(engine, 'CTRL', 0xFFFF_FFFF)
    assert read(engine, 'CTRL') == 3
    write(engine, 'INIT_SHIFT_T', 0xFFFF_FFFF)
    assert read(engine, 'INIT_SHIFT_T') == 0x007F_01FF
    write(engine, 'QUANT', 0xFFFF_FFFF)
    assert read(engine, 'QUANT') == 0x0F0F
    write(engine, 'TOL_SCALE', 0xFFFF_FFFF)
    assert read(engine, 'TOL_SCALE') == 0x0707
    write(engine, 'MIN_ENERGY', 0xFFFF_FFFF)
    assert read(engine, 'MIN_ENERGY') == 0xFFFF_FFFF

    for name in ('ID', 'SHIFT_T', 'SHIFT_R'):
        write(engine, name, 0x1234)
        assert read(engine, name) == RESET_VALUES[name]


def test_register_errors_change_nothing():
    engine = Engine(LANES)
    for offset in (0x03C, 0x040, 0x7FC, 0x1000, 0xFFFC, 0x002, 0x005):
        assert engine.ahb_write(offset, 1) == 'ERROR'
        assert engine.ahb_read(offset) == (0, 'ERROR')
    for size in (0, 1, 3):
        assert engine.ahb_write(REGISTERS['GAIN'], 1, size) == 'ERROR'
        assert engine.ahb_read(REGISTERS['GAIN'], size) == (0, 'ERROR')
    assert read(engine, 'GAIN') == 2
    assert read(engine, 'STATUS') == 0


@pytest.mark.parametrize('value, stored', [
    (0x0000_00BF, 0x0000_00BF),
    (0x0000_00C0, 0x0000_00BF),
    (0x0000_00FF, 0x0000_00BF),
    (0x0000_0140, 0x0000_0140),
    (0x0000_013F, 0x0000_0140),
    (0x0000_0100, 0x0000_0140),
    (0x0000_01FF, 0x0000_01FF),
    (0x0040_00C5, 0x0040_00BF),
    (0xFFFF_FEC0, 0x007F_00BF),
    (0xFF80_0101, 0x0000_0140),
])
def test_initial_shift_saturates_dx_on_write(value, stored):
    engine = Engine(LANES)
    for name in ('INIT_SHIFT_T', 'INIT_SHIFT_R'):
        write(engine, name, value)
        assert read(engine, name) == stored


def test_core_reset_sets_no_status_bit():
    engine = Engine(LANES)
    engine.regs['STATUS'] |= LINE_ERROR
    assert table_write(engine, 1, 0) == 'ERROR'
    engine.swath_in_progress = True
    assert read(engine, 'STATUS') == BUSY | TABLE_REFUSED | LINE_ERROR

    engine.core_reset()
    assert read(engine, 'STATUS') == TABLE_REFUSED | LINE_ERROR
    engine.core_reset()
    assert read(engine, 'STATUS') == TABLE_REFUSED | LINE_ERROR


def test_lane_mask_of_five_lanes():
    engine = Engine(5)
    assert read(engine, 'LANE_MASK') == 0x1F
    write(engine, 'LANE_MASK', 0xFF)
    assert read(engine, 'LANE_MASK') == 0x1F
    write(engine, 'LANE_MASK', 0x2A)
    assert read(engine, 'LANE_MASK') == 0x0A
    with pytest.raises(ValueError):
        Engine(4)


def test_counters_and_resets():
    engine = Engine(LANES)
    write(engine, 'INIT_SHIFT_R', encode_shift_register(3, -2))
    for _ in range(2):
        engine.run_swath(swath(5, t_test=1))
    assert read(engine, 'DEFECT_COUNT') == 2 * 2 * (WIDTH // 4)
    assert read(engine, 'SWATH_COUNT') == 2
    assert read(engine, 'SHIFT_R') == 0x007E_0003

    write(engine, 'DEFECT_COUNT', 0)
    assert read(engine, 'DEFECT_COUNT') == 0
    assert read(engine, 'SWATH_COUNT') == 2

    write(engine, 'GAIN', 0)
    table_write(engine, 0, 9)
    engine.core_reset()
    assert read(engine, 'GAIN') == 0
    assert read(engine, 'SWATH_COUNT') == 2
    assert read(engine, 'SHIFT_R') == 0x007E_0003

    fill_table(engine, 0x0303)
    write(engine, 'CTRL', 3)
    assert not engine.irq
    table_write(engine, 1, 0)
    assert engine.irq

    engine.ahb_reset()
    for name, offset in REGISTERS.items():
        assert engine.ahb_read(offset) == (RESET_VALUES[name], 'OKAY')
    assert (engine.tables == 0x0303).all()
    assert not engine.irq


# ACCESSES AROUND A CORE RESET

def window_outcomes(edge, fall, low=4):
    """Every (response, taken) of an access at hclk edge `edge` over the clk phases."""
    return {ResetWindow(edge, fall, first, low).outcome() for first in range(1, CLK_PERIOD_PS + 1)}


SERVED = ('OKAY', TAKEN_BEFORE)
ANSWER_LOST = ('ERROR', TAKEN_BEFORE)
AT_RESET = ('ERROR', TAKEN_AT_RESET)
REFUSED = ('ERROR', None)

# The interface's table: (hclk edge, first fall in ps, last fall in ps, outcomes)
INTERFACE_TABLE = [
    (-3, 1, 855, {SERVED, ANSWER_LOST}),
    (-3, 856, 1999, {SERVED}),
    (-2, 1, 714, {AT_RESET}),
    (-2, 715, 1999, {SERVED, ANSWER_LOST, AT_RESET}),
    (-1, 1, 1286, {REFUSED}),
    (-1, 1287, 1999, {REFUSED, AT_RESET}),
]


def interface_row(edge, fall):
    if edge <= -4:
        return {SERVED}
    if edge >= 0:
        return {REFUSED}
    for row_edge, first, last, outcomes in INTERFACE_TABLE:
        if row_edge == edge and first <= fall <= last:
            return outcomes
    raise AssertionError(f'no row for edge {edge} at {fall} ps')


@pytest.mark.parametrize('edge', range(-6, 2))
def test_reset_window_matches_interface_table(edge):
    seen = {}
    for fall in range(1, HCLK_PERIOD_PS, 3):
        outcomes = window_outcomes(edge, fall)
        allowed = interface_row(edge, fall)
        assert outcomes <= allowed, (edge, fall, outcomes)
        seen.setdefault(frozenset(allowed), set()).update(outcomes)
    # every outcome of a row occurs somewhere in it
    for allowed, outcomes in seen.items():
        assert outcomes == allowed, (edge, outcomes)


def test_reset_window_short_reset_before_edge_0():
    for edge in range(-5, 0):
        for fall in range(1, HCLK_PERIOD_PS, 7):
            for low in (1, 2, 3):
                assert window_outcomes(edge, fall, low) <= interface_row(edge, fall)


def test_reset_window_by_hand():
    # clk edges after the fall at 783, 1497 and 2211 ps. The request rises at
    # hclk edge 0 and is taken at 69 + 2 * 714 = 1497, the second edge.
    assert ResetWindow(-2, 401, 382).outcome() == AT_RESET
    # one hclk edge earlier it is taken at 69, with no hclk edge before 1497,
    # and two edges earlier at -2073, before hclk edges -1 and 0
    assert ResetWindow(-3, 401, 382).outcome() == ANSWER_LOST
    assert ResetWindow(-4, 401, 382).outcome() == SERVED
    # taken at 1723, the first edge after a fall at 1361, with hclk edge 2 after 2437
    assert ResetWindow(-2, 1361, 362).outcome() == SERVED
    # request at hclk edge 0 before the first clk edge after the fall at 283
    assert ResetWindow(-2, 221, 62).outcome() == AT_RESET
    assert ResetWindow(-1, 221, 62).outcome() == REFUSED
    assert ResetWindow(-1, 221, 62, low_cycles=1).outcome() == REFUSED


def test_reset_window_placement_errors():
    for args in ((0, 0, 100), (0, 2000, 100), (0, 500, 0), (0, 500, 715), (2, 500, 100)):
        with pytest.raises(ValueError):
            ResetWindow(*args)
    with pytest.raises(ValueError):
        ResetWindow(0, 500, 100, low_cycles=0)
    # a short reset can let a later access be served after it
    with pytest.raises(ValueError):
        ResetWindow(0, 221, 62, low_cycles=1).outcome()


def test_write_at_core_reset():
    engine = Engine(LANES)
    quant = REGISTERS['QUANT']

    # served before the reset
    assert engine.ahb_write_at_core_reset(quant, 0x0505, ResetWindow(-4, 221, 62)) == 'OKAY'
    assert read(engine, 'QUANT') == 0x0505
    # taken at the reset: the write stays although the answer is ERROR
    assert engine.ahb_write_at_core_reset(quant, 0x0606, ResetWindow(-2, 221, 62)) == 'ERROR'
    assert read(engine, 'QUANT') == 0x0606
    # refused
    assert engine.ahb_write_at_core_reset(quant, 0x0707, ResetWindow(-1, 221, 62)) == 'ERROR'
    assert read(engine, 'QUANT') == 0x0606

    # table writes during a swath are refused up to the reset, and the reset ends the swath
    for edge, refused in ((-4, True), (-2, True), (-1, False)):
        write(engine, 'STATUS', TABLE_REFUSED)
        engine.swath_in_progress = True
        assert engine.ahb_write_at_core_reset(TABLE_BASE, 0x0101_0101, ResetWindow(edge, 221, 62)) == 'ERROR'
        assert read(engine, 'STATUS') == (TABLE_REFUSED if refused else 0)
        assert engine.staged is None

    # an even word staged before the reset is lost with it
    assert engine.ahb_write_at_core_reset(TABLE_BASE, 0x0101_0101, ResetWindow(-4, 221, 62)) == 'OKAY'
    assert table_write(engine, 1, 0x0202_0202) == 'ERROR'
    write(engine, 'STATUS', TABLE_REFUSED)

    # a pair completed at the reset is lost, one completed before it stays
    assert table_write(engine, 0, 0x0101_0101) == 'OKAY'
    assert engine.ahb_write_at_core_reset(TABLE_BASE + 4, 0x0202_0202, ResetWindow(-2, 221, 62)) == 'ERROR'
    assert not engine.tables.any()
    assert table_write(engine, 0, 0x0101_0101) == 'OKAY'
    assert engine.ahb_write_at_core_reset(TABLE_BASE + 4, 0x0202_0202, ResetWindow(-4, 221, 62)) == 'OKAY'
    assert (engine.tables[:, :4] == [0x0101, 0x0101, 0x0202, 0x0202]).all()
    assert read(engine, 'STATUS') == 0


# SPEED

def test_swath_speed():
    rng = np.random.default_rng(3)
    planes = {key: rng.integers(0, 65536, size=(12, WIDTH)) for key in ('t_test', 't_ref', 'r_test', 'r_ref')}
    engine = Engine(LANES)
    start = time.perf_counter()
    engine.run_swath(swath(12, **planes))
    assert time.perf_counter() - start < 5.0
