#!/usr/bin/env python3
import copy
import math
import pathlib
import random
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.trc_model import Engine, encode_shift_register  # noqa: E402

CASES = ROOT / 'tests' / 'cases'
HEADER = '// Written by tests/gen/make_cases.py from the reference model.'

LANES = 6
COLUMNS = 512 * LANES
BEATS = 128
CACHE_OFFSET = 8
M32 = 0xFFFF_FFFF

# bench codes
OKAY, ERROR, OKAY_OR_ERROR = 0, 1, 3
EXACT, TOLERANT, INTERRUPTED = 0, 1, 2
RAMPS, LINECODE, CELLS, EDGE, BLANK, DIAGONAL = range(6)

# registers
ID = 0x000
CTRL = 0x004
GAIN = 0x008
INIT_SHIFT_T = 0x00C
INIT_SHIFT_R = 0x010
QUANT = 0x014
TOL_SCALE = 0x018
LANE_MASK = 0x01C
MIN_ENERGY = 0x020
STATUS = 0x024
DROP_COUNT = 0x028
DEFECT_COUNT = 0x02C
SHIFT_T = 0x030
SHIFT_R = 0x034
SWATH_COUNT = 0x038
TABLE = 0x800
CONTROL_REGISTERS = (ID, CTRL, GAIN, INIT_SHIFT_T, INIT_SHIFT_R, QUANT, TOL_SCALE, LANE_MASK, MIN_ENERGY)

IRQ_ENABLE = 0x02

TABLE_REFUSED = 0x01
LINE_ERROR = 0x04
DROPPED = 0x08
SWATH_SKIPPED = 0x10
STICKY_BITS = 0x1F
BUSY = 0x100


# IMAGE

def mix32(value):
    value = value.astype(np.uint64) & np.uint64(M32)
    value ^= value >> np.uint64(16)
    value = (value * np.uint64(0x7FEB352D)) & np.uint64(M32)
    value ^= value >> np.uint64(15)
    value = (value * np.uint64(0x846CA68B)) & np.uint64(M32)
    value ^= value >> np.uint64(16)
    return value


def pixel_hash(line, columns, channel, salt):
    key = (((line + 256) << 16) ^ (columns + 256) ^ (channel << 30) ^ ((salt * 0x9E3779B9) & M32)) & M32
    return mix32(np.asarray(key, dtype=np.int64))


def noise(amplitude, hashes):
    if amplitude == 0:
        return np.zeros(hashes.shape, dtype=np.int64)
    return (hashes % np.uint64(2 * amplitude + 1)).astype(np.int64) - amplitude


def triangle(value, period):
    phase = value % period
    return np.where(phase < period // 2, phase, period - phase)


def lerp(a, b, fraction):
    return a + (((b - a) * fraction + 32) >> 6)


def cell_of(columns):
    return ((columns >> 2) ^ ((columns % 4) * 341)) & 1023


class Image:
    """Procedural swath, computed exactly as the bench computes it."""

    def __init__(self, kind, params, truth=(0, 0, 0, 0), ref_noise=0, test_noise=0, salt=0, defects=(),
                 probe=None):
        self.kind = kind
        self.params = list(params) + [0] * (12 - len(params))
        self.truth = tuple(truth)
        self.ref_noise = ref_noise
        self.test_noise = test_noise
        self.salt = salt
        self.defects = list(defects)
        self.probe = probe
        if kind == EDGE:
            assert self.params[0] >= self.params[1] and self.params[3] > 0

    def ref_row(self, channel, line, columns):
        p = self.params
        if self.kind == RAMPS:
            value = (p[0] + p[1 + channel] * triangle(columns + channel * p[3], p[4])
                     + p[5 + channel] * int(triangle(line + channel * p[7], p[8])))
        elif self.kind == LINECODE:
            value = p[0] + p[1] * line + p[2] * (columns % 512) + p[3] * (columns >> 9) + channel * p[4]
        elif self.kind == CELLS:
            cell = cell_of(columns)
            value = ((cell >> 5) << 11) + 1024 if channel == 0 else ((cell & 31) << 11) + 1024
        elif self.kind == EDGE:
            start, width = p[2], p[3]
            middle = p[0] - ((p[0] - p[1]) * (columns - start)) // width
            value = np.where(columns < start, p[0], np.where(columns >= start + width, p[1], middle))
        elif self.kind == BLANK:
            value = np.full(columns.shape, p[0], dtype=np.int64)
        elif self.kind == DIAGONAL:
            value = p[0] + p[1] * triangle(columns + line * p[2] + channel * p[3], p[4])
        else:
            raise ValueError(self.kind)
        value = np.asarray(value, dtype=np.int64)
        if self.kind != CELLS:
            value = value + noise(self.ref_noise, pixel_hash(line, columns, channel, self.salt))
        return np.clip(value, 0, 65535)

    def lines(self, count):
        columns = np.arange(COLUMNS, dtype=np.int64)
        wide = np.arange(-CACHE_OFFSET, COLUMNS + CACHE_OFFSET, dtype=np.int64)
        refs = {(channel, line): self.ref_row(channel, line, wide)
                for channel in (0, 1) for line in range(-1, count + 1)}
        result = []
        for line in range(count):
            raw = []
            for channel in (0, 1):
                if self.kind == CELLS:
                    cell = cell_of(columns)
                    entry = np.asarray(self.probe, dtype=np.int64)[cell]
                    tolerance = (entry & 255) if channel == 0 else ((entry >> 8) & 255)
                    error = tolerance << self.params[channel]
                    word = (columns % 512) >> 2
                    error = error + ((word - (line - 1)) % self.params[2] == 0)
                    sign = (pixel_hash(line, columns, channel, self.salt) >> np.uint64(7)) & np.uint64(1)
                    error = np.where(sign == 1, -error, error)
                    raw.append(refs[(channel, line)][CACHE_OFFSET:CACHE_OFFSET + COLUMNS] + error)
                    continue
                dx, dy = self.truth[2 * channel], self.truth[2 * channel + 1]
                row = line + (dy >> 6)
                left = columns + (dx >> 6) + CACHE_OFFSET
                upper, lower = refs[(channel, row)], refs[(channel, row + 1)]
                h0 = lerp(upper[left], upper[left + 1], dx & 63)
                h1 = lerp(lower[left], lower[left + 1], dx & 63)
                value = lerp(h0, h1, dy & 63)
                value = value + noise(self.test_noise, pixel_hash(line, columns, channel, self.salt + 1))
                raw.append(value)
            for defect_line, column, channel, delta in self.defects:
                if defect_line == line:
                    raw[channel][column] += delta
            result.append({
                't_test': np.clip(raw[0], 0, 65535),
                't_ref': refs[(0, line)][CACHE_OFFSET:CACHE_OFFSET + COLUMNS],
                'r_test': np.clip(raw[1], 0, 65535),
                'r_ref': refs[(1, line)][CACHE_OFFSET:CACHE_OFFSET + COLUMNS],
            })
        return result

    def steps(self):
        text = ['image ' + ' '.join(str(value) for value in [self.kind] + self.params),
                'truth ' + ' '.join(str(value) for value in self.truth),
                f'noise {self.ref_noise} {self.test_noise} {self.salt}',
                'defects']
        text += [f'defect {line} {column} {channel} {delta}' for line, column, channel, delta in self.defects]
        if self.probe is not None:
            text += [f'probe {cell} {entry:x}' for cell, entry in enumerate(self.probe)]
        return text


def cells_used(lines, quant):
    """Table cells that any pixel can address.

    The aligned reference stays within the range of the swath's reference,
    except at masked pixels of the end lanes, which blend in the tied zero
    halo, so every cell from zero up is loaded.
    """
    high_t = max(int(line['t_ref'].max()) for line in lines)
    high_r = max(int(line['r_ref'].max()) for line in lines)
    shift_t, shift_r = quant & 0xF, (quant >> 8) & 0xF
    rows = range(min(high_t >> shift_t, 31) + 1)
    cols = range(min(high_r >> shift_r, 31) + 1)
    return {32 * q_t + q_r for q_t in rows for q_r in cols}


def random_table(seed, low, high):
    generator = random.Random(seed)
    return [generator.randint(low, high) | generator.randint(low, high) << 8 for _ in range(1024)]


def defect_list(seed, lines, per_line, magnitude, first=1, last=None, columns=None, channels=(0, 1),
                pixels=(0, 1, 2, 3)):
    """Defects on compared lines, at most one per beat and lane, spread along the line."""
    generator = random.Random(seed)
    last = lines - 3 if last is None else last
    result = []
    for line in range(first, last + 1):
        for lane in range(LANES):
            words = sorted(generator.sample(range(BEATS), per_line)) if columns is None else columns
            for word in words:
                column = 512 * lane + 4 * word + generator.choice(pixels) if columns is None else 512 * lane + word
                sign = generator.choice((-1, 1))
                result.append((line, column, generator.choice(channels),
                               sign * generator.randint(magnitude[0], magnitude[1])))
    return result


def shift_word(shift):
    return encode_shift_register(*shift)


# CASE WRITER

class Case:
    def __init__(self, name, watchdog):
        self.name = name
        self.steps = []
        self.notes = []
        self.eng = Engine(num_lanes=LANES)
        self.streaming = False
        self.step(f'watchdog {watchdog}')

    def step(self, text):
        self.steps.append(text)

    def note(self, text):
        self.notes.append('// ' + text)

    def join(self):
        if self.streaming:
            self.step('join')
            self.streaming = False

    # registers

    def write(self, offset, value, size=2, expect=None, back_to_back=False):
        """A register or table write, or with back_to_back a table write pipelined behind the step before it."""
        answer = OKAY if self.eng.ahb_write(offset, value, size) == 'OKAY' else ERROR
        if expect is not None:
            assert answer == expect, f'{self.name}: model answers {answer} to write {value:#x} at {offset:#x}'
        if back_to_back:
            assert size == 2 and TABLE <= offset < TABLE + 0x800
            self.step(f'back_to_back {offset:x} {value:x} {answer}')
        else:
            self.step(f'write {offset:x} {value:x} {size} {answer}')
        return answer

    def read(self, offset, mask=M32, value=None):
        model_value, response = self.eng.ahb_read(offset)
        answer = OKAY if response == 'OKAY' else ERROR
        value = model_value if value is None else value
        self.step(f'read {offset:x} {value:x} {mask:x} {answer}')
        return model_value

    def read_all(self):
        for offset in CONTROL_REGISTERS:
            self.read(offset)

    def size_access(self, offset, size, write):
        if write:
            answer = OKAY if self.eng.ahb_write(offset, 0, size) == 'OKAY' else ERROR
        else:
            answer = OKAY if self.eng.ahb_read(offset, size)[1] == 'OKAY' else ERROR
        assert answer == ERROR
        self.step(f'size {offset:x} {size} {int(write)} {answer}')

    def load_table(self, entries, cells=None, descending=False, back_to_back=False):
        """Table words of the macro words that hold the given cells, low word first."""
        macro_words = sorted({cell >> 2 for cell in (cells if cells is not None else range(1024))})
        words = [word for macro in macro_words for word in (2 * macro, 2 * macro + 1)]
        if descending:
            words.reverse()
        for word in words:
            value = entries[2 * word] | entries[2 * word + 1] << 16
            self.write(TABLE + 4 * word, value, back_to_back=back_to_back)
        return len(words)

    # swaths

    def expect(self, result, lines, mode=EXACT, settle=(), before=None):
        self.step(f'expect {mode} {max(lines - 3, 0)}')
        for lane in range(LANES):
            for record in result.records[lane]:
                self.step(f'rec {lane} {record:016x}')
        self.step(f'trailer {result.trailer:016x}')
        if before is not None:
            self.step(f'shift 0 {before[0]:x} {before[1]:x}')
            for line in result.compared_lines:
                shift = result.shifts[line]
                self.step(f'shift {line} {shift_word(shift["T"]):x} {shift_word(shift["R"]):x}')
        for axis, target, tolerance, first in settle:
            channel = 'T' if axis < 2 else 'R'
            for line in result.compared_lines:
                if line >= first:
                    value = result.shifts[line][channel][axis % 2]
                    assert abs(value - target) <= tolerance, \
                        f'{self.name}: model axis {axis} at {value} on line {line}, outside {target} +- {tolerance}'
            self.step(f'settle {axis} {target} {tolerance} {first}')

    def run(self, image, lines, engine=None):
        engine = engine or self.eng
        before = (engine.ahb_read(SHIFT_T)[0], engine.ahb_read(SHIFT_R)[0])
        result = engine.run_swath(image.lines(lines))
        return result, before

    def image(self, image):
        self.join()
        for text in image.steps():
            self.step(text)

    def stream(self, lines, bubbles=0, seed=1, gap=0, long_gap_line=-1, long_gap=0, chain=False, poll=False,
               measure=False, reset_edge=-1, reset_low=0):
        self.step(f'swath {lines} {bubbles} {seed} {gap} {long_gap_line} {long_gap} {int(chain)} {int(poll)} '
                  f'{int(measure)} {reset_edge} {reset_low}')
        self.streaming = True

    def restart(self, lines, line, word, reset_low, lead=0):
        self.step(f'restart {lines} {line} {word} {reset_low}' + (f' {lead}' if lead else ''))
        self.streaming = True

    def swath(self, image, lines, mode=EXACT, poll=False, settle=(), stream=None):
        """Image, expectation and stream of one swath checked against the model."""
        self.image(image)
        result, before = self.run(image, lines)
        if mode == EXACT:
            assert_lossless(self.name, result)
        self.expect(result, lines, mode, settle=settle, before=before if poll else None)
        self.stream(lines, poll=poll, **(stream or {}))
        return result

    def save(self):
        self.join()
        path = CASES / f'{self.name}.txt'
        path.write_text('\n'.join([HEADER] + self.notes + self.steps) + '\n')
        return path


def assert_lossless(name, result, rate=1.0):
    """Flagged beats of all lanes stay under the output's rate (records a cycle) in every 32-cycle window."""
    counts = {}
    for lane_records in result.records:
        for record in lane_records:
            line = (record >> 44) & 0xFFFF
            word = (record >> 37) & 0x7F
            cycle = line * BEATS + word
            counts[cycle] = counts.get(cycle, 0) + 1
    if not counts:
        return
    timeline = np.zeros(max(counts) + 33, dtype=np.int64)
    for cycle, count in counts.items():
        timeline[cycle] += count
    window = np.convolve(timeline, np.ones(32, dtype=np.int64), mode='valid')
    assert window.max() < 32 * rate, f'{name}: {window.max()} flagged beats in 32 cycles'


def lossless(result):
    try:
        assert_lossless('', result)
    except AssertionError:
        return False
    return True


def assert_queued(name, result, lines):
    """The records of the given compared lines fit each lane's 16-entry queue."""
    for lane, records in enumerate(result.records):
        count = sum(1 for record in records if (record >> 44) & 0xFFFF in lines)
        assert count <= 16, f'{name}: lane {lane} makes {count} records on lines {sorted(lines)}'


def total_records(result):
    return sum(len(records) for records in result.records)


def residuals(result, axis, truth):
    channel = 'T' if axis < 2 else 'R'
    return [result.shifts[line][channel][axis % 2] - truth for line in result.compared_lines]


def program(case, quant=0x0B0B, scale=0, ctrl=0, gain=2, init_t=(0, 0), init_r=(0, 0), energy=0x400):
    case.write(CTRL, ctrl, expect=OKAY)
    case.write(GAIN, gain, expect=OKAY)
    case.write(QUANT, quant, expect=OKAY)
    case.write(TOL_SCALE, scale, expect=OKAY)
    case.write(INIT_SHIFT_T, shift_word(init_t), expect=OKAY)
    case.write(INIT_SHIFT_R, shift_word(init_r), expect=OKAY)
    case.write(MIN_ENERGY, energy, expect=OKAY)


def ramps(truth=(0, 0, 0, 0), ref_noise=2, test_noise=2, salt=1, defects=()):
    return Image(RAMPS, [12000, 120, 90, 17, 64, 400, 300, 3, 12], truth, ref_noise, test_noise, salt, defects)


# RUNS

def case_workload():
    case = Case('workload', 20000)
    table = random_table(11, 40, 70)
    images = [ramps((6, -4, -5, 3), 3, 3, salt, defect_list(100 + salt, 16, 1, (900, 2000))[::2])
              for salt in (1, 2, 3)]
    cells = set()
    for image in images:
        cells |= cells_used(image.lines(16), 0x0B0B)
    case.load_table(table, cells)
    program(case, quant=0x0B0B, scale=0x0202, ctrl=1, gain=1)
    for index, image in enumerate(images):
        case.image(image)
        result, before = case.run(image, 16)
        assert_lossless(case.name, result)
        case.expect(result, 16)
        case.stream(16, chain=index < len(images) - 1, measure=True)
    case.step('drain 2000')
    case.step('figure')
    case.read(SHIFT_T)
    case.read(SHIFT_R)
    case.read(STATUS)
    case.step('counters 7')
    return case


def case_bubbles():
    case = Case('bubbles', 20000)
    table = random_table(12, 40, 70)
    first = ramps((40, -20, -30, 24), 2, 2, 4, defect_list(200, 14, 2, (1200, 2500)))
    second = ramps((-36, 18, 28, -22), 2, 2, 5, defect_list(201, 14, 2, (1200, 2500)))
    cells = cells_used(first.lines(14), 0x0B0B) | cells_used(second.lines(14), 0x0B0B)
    case.load_table(table, cells)
    program(case, quant=0x0B0B, scale=0x0303, ctrl=1, gain=0)
    case.swath(first, 14, poll=True, stream=dict(bubbles=25, seed=7, gap=12, long_gap_line=7, long_gap=300))
    case.join()
    case.step('idle 90')
    case.swath(second, 14, poll=True, stream=dict(bubbles=40, seed=9, gap=30, long_gap_line=5, long_gap=200))
    case.step('drain 3000')
    case.read(SHIFT_T)
    case.read(SHIFT_R)
    case.read(STATUS)
    case.step('counters 7')
    return case


def held_backlog(salt, backlog_lanes, burst_lane, per_lane, spacing, burst=30):
    """Records of outer lanes on line 1 and a run of flagged beats of an inner lane on line 3."""
    defects = [(1, 512 * lane + 4 * spacing * index + 1 + lane % 3, lane % 2, 1800)
               for lane in backlog_lanes for index in range(per_lane)]
    defects += [(3, 512 * burst_lane + 4 * word + 2, word % 2, 1900) for word in range(burst)]
    return ramps((0, 0, 0, 0), 2, 0, salt, defects)


def case_stalls():
    case = Case('stalls', 20000)
    table = random_table(13, 40, 70)
    images = [ramps((10, -6, 8, 4), 2, 2, salt, defect_list(300 + salt, 10, 12, (1000, 2400))) for salt in (6, 7, 8)]
    west = LANES // 2
    backlogs = [held_backlog(91, range(west - 1), west - 1, 40, 3),
                held_backlog(92, range(west + 1, LANES), west, 40, 3),
                held_backlog(93, range(west, LANES), west - 1, 30, 4),
                held_backlog(94, range(west), west, 30, 4)]
    cells = set()
    for image in images:
        cells |= cells_used(image.lines(10), 0x0B0B)
    for image in backlogs:
        cells |= cells_used(image.lines(8), 0x0B0B)
    case.load_table(table, cells)
    program(case, quant=0x0B0B, scale=0x0303, ctrl=1, gain=1)
    case.step('ready_random 75 12345 64')
    for index, image in enumerate(images):
        case.swath(image, 10, mode=TOLERANT, stream=dict(gap=20 * index))
        case.join()
        case.step(f'idle {40 + 200 * index}')
    case.step('drain 20000')
    case.step('ready 1')
    case.step('idle 20')
    case.step('dropped 1')
    case.read(STATUS, mask=0x117 & ~DROPPED)

    # Output held while outer lanes queue records, released as an inner lane
    # flags 30 beats in a row. Round-robin at the hops and the centre drains
    # the inner lane at half rate, so nothing is lost; a hop that served its
    # passing stream first would overflow the inner lane's queue.
    for image in backlogs:
        case.step('ready 0')
        case.swath(image, 8)
        case.step('wait 5 0')
        case.step('ready 1')
        case.step('drain 3000')
    output_stalls(case)
    case.step('counters 7')
    return case


def output_stalls(case):
    """Lossless swaths checked record by record while m_axis_tready toggles or is held low.

    First m_axis_tready toggles every cycle over two back-to-back swaths of
    16 lines. Then it is held low from line 4 of an 8-line swath until well
    after the stream ends, so that the last records and the trailer wait
    behind a stalled record. Last, a trailer is held at the output with tlast
    while the next swath's first records queue behind it, and is released
    with m_axis_tready toggling.
    """
    table = random_table(13, 40, 70)
    toggled = [ramps((4, -2, -6, 2), 2, 2, salt, defect_list(seed, 16, 4, (1000, 2400))) for salt, seed in
               ((95, 395), (96, 396))]
    ending = ramps((0, 0, 0, 0), 2, 0, 97, defect_list(397, 8, 2, (1000, 2400), first=4, last=5))
    held = ramps((0, 0, 0, 0), 2, 0, 98, defect_list(398, 6, 3, (1000, 2400)))
    following = ramps((0, 0, 0, 0), 2, 0, 99, defect_list(399, 6, 2, (1000, 2400)))
    cells = set()
    for image in toggled:
        cells |= cells_used(image.lines(16), 0x0B0B)
    for image in (ending, held, following):
        cells |= cells_used(image.lines(8), 0x0B0B)
    case.load_table(table, cells)

    # toggling, half rate
    case.step('phase m_axis_tready toggling every cycle')
    case.step('stalled 0')
    case.step('ready_pattern 1 1')
    for index, image in enumerate(toggled):
        case.image(image)
        result, _ = case.run(image, 16)
        assert_lossless(case.name, result, rate=0.5)
        assert total_records(result) > 250
        case.expect(result, 16)
        case.stream(16, chain=index == 0)
    case.step('drain 8000')
    case.step('stalled 250')

    # held low across the swath end
    case.step('phase m_axis_tready low across a swath end')
    case.step('ready 1')
    case.image(ending)
    result, _ = case.run(ending, 8)
    assert_queued(case.name, result, range(1, 6))
    assert total_records(result) > 12
    case.expect(result, 8)
    case.stream(8)
    case.step('wait 4 0')
    case.step('ready 0')
    case.join()
    case.step('idle 300')
    case.step('ready 1')
    case.step('drain 3000')
    case.step('stalled 250')

    # trailer held with the next swath queued behind it
    case.step('phase trailer held at the output')
    case.swath(held, 6)
    case.step('hold_trailer 4000')
    case.image(following)
    result, _ = case.run(following, 6)
    assert_queued(case.name, result, range(1, 4))
    assert total_records(result) > 12
    case.expect(result, 6)
    case.stream(6)
    case.join()
    case.step('idle 200')
    case.step('ready_pattern 1 1')
    case.step('drain 3000')
    case.step('stalled 400')
    case.step('ready 1')
    case.step('phase')


def case_table():
    case = Case('table', 60000)
    generator = random.Random(21)
    entries = generator.sample(range(1, 1 << 16), 1024)
    probe = entries
    other = [(entry ^ 0x2525) or 1 for entry in entries]

    # register map and reset values
    case.read_all()
    for offset in (STATUS, DROP_COUNT, DEFECT_COUNT, SHIFT_T, SHIFT_R, SWATH_COUNT):
        case.read(offset)
    case.write(ID, 0x12345678, expect=OKAY)
    case.write(SHIFT_T, 0x00000011, expect=OKAY)
    case.read(ID)
    case.read(SHIFT_T)
    case.read(0x03C)
    case.read(0x7FC)
    case.read(TABLE)
    case.read(TABLE + 0x7FC)
    case.size_access(CTRL, 1, True)
    case.size_access(CTRL, 0, False)
    case.size_access(TABLE, 1, True)
    case.write(GAIN, 3, expect=OKAY)
    case.read(GAIN)
    case.write(LANE_MASK, 0xFFFFFFFF, expect=OKAY)
    case.read(LANE_MASK)
    case.read(STATUS)

    # ascending load of 1,024 distinct entries
    case.load_table(entries)
    case.read(STATUS)
    program(case, quant=0x0B0B, scale=0, ctrl=0)
    probe_image = Image(CELLS, [0, 0, 12], salt=3, probe=probe)
    first = case.swath(probe_image, 15)
    case.note(f'probe swath: {total_records(first)} records over 12 compared lines')
    case.step('drain 3000')

    # descending load, refused word by word
    case.load_table(other, descending=True)
    case.read(STATUS)
    case.write(STATUS, TABLE_REFUSED, expect=OKAY)
    case.read(STATUS)
    second = case.swath(probe_image, 15)
    assert second.records == first.records
    case.step('drain 3000')

    # writes during a swath, staged word lost and none staged
    case.write(TABLE + 8, other[4] | other[5] << 16, expect=OKAY)
    case.image(probe_image)
    result, _ = case.run(probe_image, 6)
    case.expect(result, 6)
    case.stream(6)
    case.step('wait 2 10')
    case.eng.swath_in_progress = True
    case.write(TABLE + 12, other[6] | other[7] << 16, expect=ERROR)
    case.write(TABLE + 16, other[8] | other[9] << 16, expect=ERROR)
    case.eng.swath_in_progress = False
    case.step('drain 3000')
    case.read(STATUS)
    case.write(TABLE + 20, other[10] | other[11] << 16, expect=ERROR)
    case.write(TABLE + 12, other[6] | other[7] << 16, expect=ERROR)
    case.write(CTRL, 2, expect=OKAY)
    case.step('irq 1')
    case.write(STATUS, TABLE_REFUSED, expect=OKAY)
    case.step('irq 0')
    case.write(CTRL, 0, expect=OKAY)
    case.write(STATUS, TABLE_REFUSED, expect=OKAY)
    case.step('irq 0')

    # pairs accepted in the gap, into the even lanes only
    case.write(LANE_MASK, 0x55, expect=OKAY)
    trial = copy.deepcopy(case.eng)
    changed = []
    for lane in range(LANES):
        column = 512 * lane + 4 * 12
        cell = int(cell_of(np.array([column]))[0])
        macro = cell >> 2
        if macro in changed:
            continue
        changed.append(macro)
        raised = list(entries)
        raised[cell] = min(entries[cell] & 0xFF, 0xFC) + 3 | min(entries[cell] >> 8, 0xFC) + 3 << 8
        for word in (2 * macro, 2 * macro + 1):
            case.write(TABLE + 4 * word, raised[2 * word] | raised[2 * word + 1] << 16, expect=OKAY)
    case.write(LANE_MASK, 0xFF, expect=OKAY)
    last = case.swath(probe_image, 5)
    unchanged = trial.run_swath(probe_image.lines(5))
    assert last.records != unchanged.records, 'table writes in the gap change no record'
    case.step('drain 3000')
    case.read(STATUS)
    case.step('counters 7')
    back_to_back_load(case, entries, other)
    pairs_at_reset(case)
    return case


def back_to_back_load(case, entries, other):
    """A whole load by a pipelined master, then odd words repeated after their pairs, both checked by a swath.

    Each write's address phase lies in the last data cycle of the write
    before it. The load's 512 writes sweep the phase of hclk to clk, so both
    6 and 7 wait states occur. Each repeated odd word carries the entries
    of the first table, and is refused and writes nothing. The probe swath
    exceeds each cell's tolerance by one on every twelfth word alone, so an
    entry of the first table left in, or a refused word written, changes its
    records.
    """
    case.step('phase back-to-back table load')
    case.step('watchdog 30000')
    before = copy.deepcopy(case.eng)
    assert case.load_table(other, back_to_back=True) == 512
    case.read(STATUS)

    case.step('phase odd table words repeated back to back after their pairs')
    trials = []
    for macro in (21, 138, 205):
        even = other[4 * macro] | other[4 * macro + 1] << 16
        odd = other[4 * macro + 2] | other[4 * macro + 3] << 16
        repeat = entries[4 * macro + 2] | entries[4 * macro + 3] << 16
        trial = copy.deepcopy(case.eng)
        trial.ahb_write(TABLE + 8 * macro, even)
        trial.ahb_write(TABLE + 8 * macro + 4, repeat)
        trials.append((trial, f'the refused word of macro word {macro} written'))
        case.write(TABLE + 8 * macro, even, expect=OKAY, back_to_back=True)
        case.write(TABLE + 8 * macro + 4, odd, expect=OKAY, back_to_back=True)
        case.write(TABLE + 8 * macro + 4, repeat, expect=ERROR, back_to_back=True)
    case.read(STATUS)
    case.write(STATUS, TABLE_REFUSED, expect=OKAY)
    case.read(STATUS)

    case.step('phase swath on the back-to-back table')
    image = Image(CELLS, [0, 0, 12], salt=5, probe=other)
    result = case.swath(image, 15)
    for engine, what in [(before, 'the table before the load')] + trials:
        assert engine.run_swath(image.lines(15)).records != result.records, f'swath is the same with {what}'
    case.step('drain 3000')
    case.step('phase')


def pair_sweep(count):
    """(fall, first) placements of rst_n, in ps after hclk edge 0 and from the fall to the next clk edge.

    Steps of 127 ps and 97 ps share no factor with either period. The sum is
    kept odd, which the bench's clock edges need at the nominal hclk.
    """
    points = []
    for index in range(count):
        fall = 63 + 127 * index
        first = 20 + 97 * index % 680
        points.append((fall, first + (fall + first + 1) % 2))
    return points


def pair_image(quant, macro, contrast):
    """Four-line swath whose compared line hits one macro word with every pixel of every lane.

    T holds one quantizer cell and R climbs and falls over 64 columns, so a
    line crosses the cells of the macro word and of its neighbours many times
    in each lane. Line 1 carries a defect of 50 on one beat per lane, pixel
    and channel at a cell of the macro word, and on beats at cells of the
    neighbours for contrast.
    """
    base = Image(RAMPS, [13312, 0, 512, 0, 64, 0, 0, 0, 12])
    line = base.lines(2)[1]
    shift_t, shift_r = quant & 0xF, (quant >> 8) & 0xF
    cells = 32 * np.minimum(line['t_ref'] >> shift_t, 31) + np.minimum(line['r_ref'] >> shift_r, 31)
    defects = []
    used = set()
    for lane in range(LANES):
        for channel in (0, 1):
            for pixel in range(4):
                start = 16 * (2 * pixel + channel) + 2 * lane
                for word in range(start, start + BEATS):
                    word %= BEATS - 1
                    column = 512 * lane + 4 * word + pixel
                    if cells[column] >> 2 == macro and (lane, word) not in used:
                        used.add((lane, word))
                        defects.append((1, column, channel, 50 if (word + pixel) % 2 else -50))
                        break
                else:
                    raise AssertionError(f'lane {lane} pixel {pixel} never reaches macro word {macro}')
        for index, other in enumerate(contrast):
            start = 64 * index + 8 + 2 * lane
            for word in range(start, start + BEATS):
                word %= BEATS - 1
                column = 512 * lane + 4 * word + index % 4
                if cells[column] >> 2 == other and (lane, word) not in used:
                    used.add((lane, word))
                    defects.append((1, column, index % 2, 50))
                    break
    return Image(RAMPS, [13312, 0, 512, 0, 64, 0, 0, 0, 12], defects=defects)


def pairs_at_reset(case):
    """A table pair whose odd word is written as rst_n falls, then a swath on the macro word.

    The even word is written outside any swath and answered OKAY. The odd
    word's address phase lies at hclk edge -2 of the fall of rst_n, swept
    across both clocks' phases, and at two placements each at edges -4, -3
    and -1. Its entries raise the tolerances from 16 to 96, so the defects of
    50 at the macro word's cells flag nothing once it is written, in every
    lane and every pixel's copy. The answer and the swath follow the
    interface's outcome table:

    - edge -4: OKAY, and the swath runs on the written pair;
    - edge -3: OKAY or ERROR, and the swath runs on the written pair;
    - edge -2: ERROR, and the swath runs on either table, or on the written
      pair if the write was answered OKAY;
    - edge -1: ERROR, and the swath runs on the old table.
    """
    quant = 0x0B0B
    macro = (32 * 6 + 8) >> 2
    contrast = (macro - 1, macro + 1)
    image = pair_image(quant, macro, contrast)
    rows = image.lines(4)
    entries = [0x1010] * 1024
    case.load_table(entries, cells_used(rows, quant))
    program(case, quant=quant, scale=0, ctrl=0)
    case.write(LANE_MASK, 0xFF, expect=OKAY)
    raised = 0x6060_6060
    old = (entries[4 * macro] | entries[4 * macro + 1] << 16, entries[4 * macro + 2] | entries[4 * macro + 3] << 16)

    kept = copy.deepcopy(case.eng)
    kept.core_reset()
    written = copy.deepcopy(kept)
    written.ahb_write(TABLE + 8 * macro, raised)
    written.ahb_write(TABLE + 8 * macro + 4, raised)
    results = (written.run_swath(rows), kept.run_swath(rows))
    for result in results:
        assert_lossless(case.name, result)
    for lane in range(LANES):
        flags = [{record >> 37 & 0x7F: record >> 29 & 0xFF for record in result.records[lane]} for result in results]
        for pixel in range(4):
            mask = 0x11 << pixel
            assert any(value & mask & ~flags[0].get(word, 0) for word, value in flags[1].items()), \
                f'lane {lane} pixel {pixel}: the pair changes no flag'
        assert results[0].records[lane], f'lane {lane}: no record off the macro word'

    case.image(image)
    points = [(-2, fall, first, 1 + 3 * (index % 2)) for index, (fall, first) in enumerate(pair_sweep(16))]
    points += [(edge, fall, first, low) for edge in (-4, -3, -1) for fall, first, low in ((221, 62, 1), (1361, 362, 4))]
    for edge, fall, first, low in points:
        case.step(f'phase table pair with its odd word at hclk edge {edge}, rst_n falling {fall} ps after edge 0 '
                  f'and sampled {first} ps later, for {low} cycles')
        case.step('watchdog 5000')
        case.write(TABLE + 8 * macro, raised, expect=OKAY)
        answer = {-4: OKAY, -3: OKAY_OR_ERROR}.get(edge, ERROR)
        case.step(f'reset_write {TABLE + 8 * macro + 4:x} {raised:x} {edge} {fall} {first} {low} {answer}')
        case.eng.core_reset()
        case.step('idle 30')
        if edge == -2:
            case.step('expect_either 1')
            for result in results:
                for lane in range(LANES):
                    for record in result.records[lane]:
                        case.step(f'rec {lane} {record:016x}')
                case.step(f'trailer {result.trailer:016x}')
                if result is results[0]:
                    case.step('otherwise')
        else:
            case.expect(results[0] if edge <= -3 else results[1], 4)
        case.stream(4)
        case.step('drain 1500')
        case.write(STATUS, STICKY_BITS, expect=OKAY)
        case.write(TABLE + 8 * macro, old[0], expect=OKAY)
        case.write(TABLE + 8 * macro + 4, old[1], expect=OKAY)
    case.step('phase')
    case.step('counters 7')


def case_halo():
    case = Case('halo', 12000)
    table = random_table(14, 40, 60)
    defects = []
    generator = random.Random(31)
    for line in range(1, 10):
        for lane in range(LANES):
            for channel in (0, 1):
                for column in (509 + (line + channel) % 3, (line + 2 * channel) % 3):
                    defects.append((line, 512 * lane + column, channel,
                                    generator.choice((-1, 1)) * generator.randint(150, 400)))
    image = Image(LINECODE, [1000, 1800, 3, 97, 500], (160, -32, -160, -32), 0, 0, 5, defects)
    case.load_table(table, cells_used(image.lines(12), 0x0C0C))
    program(case, quant=0x0C0C, scale=0, ctrl=0, init_t=(160, -32), init_r=(-160, -32))
    case.swath(image, 12)
    case.step('drain 2000')
    case.swath(image, 12, stream=dict(bubbles=30, seed=3, gap=9))
    case.step('drain 2000')
    case.read(SHIFT_T)
    case.read(SHIFT_R)
    case.read(STATUS)
    case.step('counters 7')
    return case


def case_swaths():
    case = Case('swaths', 20000)
    table = random_table(15, 40, 70)
    quant = 0x0B0B
    first = ramps((0, 0, 0, 0), 2, 0, 11, defect_list(500, 8, 2, (1000, 2000)))
    last_word = [(5, 512 * lane + 508 + lane % 4, lane % 2, 1700) for lane in range(LANES)]
    clean = ramps((0, 0, 0, 0), 2, 0, 12)
    probe = (2, 777, 0, 300)
    third = ramps((0, 0, 0, 0), 2, 0, 13, [probe] + defect_list(501, 8, 2, (1000, 2000)) + last_word)
    fourth = ramps((0, 0, 0, 0), 2, 0, 14, defect_list(502, 8, 3, (1000, 2000), first=4))
    fifth = ramps((0, 0, 0, 0), 2, 0, 15, defect_list(503, 8, 3, (1000, 2000), first=1, last=2))
    stub = ramps((0, 0, 0, 0), 2, 0, 16, defect_list(504, 3, 2, (1000, 2000), first=0, last=2))
    cells = set()
    for image in (first, clean, third, fourth, fifth, stub):
        cells |= cells_used(image.lines(8), quant)
    case.load_table(table, cells)
    program(case, quant=quant, scale=0x0202, ctrl=0)

    # idle gaps, lines outside a swath, a clean swath
    case.swath(first, 8)
    case.join()
    case.step('idle 40')
    case.step('junk 2')
    case.streaming = True
    case.join()
    case.step('idle 30')
    result = case.swath(clean, 6)
    assert total_records(result) == 0
    case.step('drain 2000')

    # swaths of three and two lines compare nothing but still end with a
    # trailer, and BUSY falls after each
    for lines in (3, 2):
        result = case.swath(stub, lines)
        assert total_records(result) == 0
        case.step('drain 2000')
        case.read(STATUS)

    # table pair accepted between swaths, and used
    trial = copy.deepcopy(case.eng)
    line, column, channel, delta = probe
    lines = third.lines(8)
    cell = 32 * min(int(lines[line]['t_ref'][column]) >> 11, 31) + min(int(lines[line]['r_ref'][column]) >> 11, 31)
    macro = cell >> 2
    raised = list(table)
    for index in range(4 * macro, 4 * macro + 4):
        raised[index] = 0xFFFF
    case.write(TABLE + 8 * macro, raised[4 * macro] | raised[4 * macro + 1] << 16, expect=OKAY)
    case.write(TABLE + 8 * macro + 4, raised[4 * macro + 2] | raised[4 * macro + 3] << 16, expect=OKAY)

    # output held over the last line
    case.image(third)
    result, _ = case.run(third, 8)
    assert result.records != trial.run_swath(third.lines(8)).records, 'table pair changes no record'
    case.expect(result, 8, TOLERANT)
    case.stream(8)
    case.step('wait 7 0')
    case.step('ready 0')
    case.join()
    case.step('idle 300')
    case.step('ready 1')
    case.step('drain 3000')
    case.write(TABLE + 8 * macro, table[4 * macro] | table[4 * macro + 1] << 16, expect=OKAY)
    case.write(TABLE + 8 * macro + 4, table[4 * macro + 2] | table[4 * macro + 3] << 16, expect=OKAY)

    # output held from the end of one swath into the next, back to back
    case.image(fourth)
    result, _ = case.run(fourth, 8)
    case.expect(result, 8, TOLERANT)
    case.stream(8, chain=True)
    case.step('wait 6 0')
    case.step('ready 0')
    case.image(fifth)
    result, _ = case.run(fifth, 8)
    case.expect(result, 8, TOLERANT)
    case.stream(8)
    case.step('wait 3 0')
    case.step('ready 1')
    case.step('drain 4000')
    case.read(STATUS, mask=0x117)
    case.step('counters 7')
    return case


def case_skip():
    case = Case('skip', 16000)
    table = random_table(16, 40, 70)
    quant = 0x0B0B
    heavy = ramps((0, 0, 0, 0), 2, 0, 21, defect_list(600, 6, 24, (1000, 2000), first=1, last=3))
    short = ramps((0, 0, 0, 0), 2, 0, 22, defect_list(601, 4, 2, (1000, 2000), first=1, last=1))
    skipped = ramps((0, 0, 0, 0), 2, 0, 23, defect_list(602, 6, 3, (1000, 2000)))
    after = ramps((0, 0, 0, 0), 2, 0, 24, defect_list(603, 6, 3, (1000, 2000)))
    cells = set()
    for image in (heavy, short, skipped, after):
        cells |= cells_used(image.lines(6), quant)
    case.load_table(table, cells)
    program(case, quant=quant, scale=0x0202, ctrl=0)

    case.step('ready 0')
    case.swath(heavy, 6, mode=TOLERANT)
    case.join()
    case.step('idle 60')
    case.swath(short, 4, mode=TOLERANT, stream=dict(chain=True))

    # third swath while two wait for their trailers: no expectation
    # It follows the second without a gap, so the skip is decided while the
    # second's last records and its marker are still in the lane pipe.
    case.image(skipped)
    case.stream(6)
    case.join()
    case.step('idle 100')
    case.read(STATUS, mask=SWATH_SKIPPED, value=SWATH_SKIPPED)
    case.step('ready 1')
    case.step('drain 6000')
    case.step('idle 200')
    case.swath(after, 6)
    case.step('drain 2000')
    case.read(STATUS, mask=0x117 & ~DROPPED, value=SWATH_SKIPPED)
    case.step('counters 7')
    return case


def case_core_reset():
    case = Case('core_reset', 30000)
    table = random_table(17, 20, 120)
    quants = (0x0A0A, 0x0B0B)
    images = [ramps((20, -4, -16, 8), 2, 2, salt, defect_list(700 + salt, 10, 2, (60, 500))) for salt in (31, 32)]
    cells = set()
    for image in images:
        for quant in quants:
            cells |= cells_used(image.lines(12), quant)
    case.load_table(table, cells)
    program(case, quant=0x0A0A, scale=0x0101, ctrl=1, gain=1, init_t=(12, -8), init_r=(-10, 6), energy=0x800)

    # core reset alone in mid-swath, next swath on the read-back settings
    case.swath(images[0], 10)
    case.step('drain 3000')
    case.image(images[1])
    result, _ = case.run(images[1], 12, engine=copy.deepcopy(case.eng))
    case.expect(result, 12, INTERRUPTED)
    case.stream(12)
    case.step('wait 5 40')
    case.step('rst 0')
    case.step('idle 6')
    case.step('rst 1')
    case.eng.core_reset()
    case.join()
    case.step('idle 30')
    case.read_all()
    case.swath(images[0], 10)
    case.step('drain 3000')

    accesses_in_reset(case, images[0])

    # core reset in the middle of a control write, which completes on hclk
    points = [(QUANT, 0x0A0A, 0x0B0B, 700), (TOL_SCALE, 0x0101, 0x0202, 2100),
              (INIT_SHIFT_T, shift_word((12, -8)), shift_word((-20, 10)), 3500), (QUANT, 0x0B0B, 0x0A0A, 4900),
              (INIT_SHIFT_R, shift_word((-10, 6)), shift_word((30, -12)), 7700), (TOL_SCALE, 0x0202, 0x0101, 11900)]
    short = ramps((20, -4, -16, 8), 2, 2, 33, defect_list(733, 6, 2, (60, 500)))
    for offset, old, new, delay in points:
        case.write(offset, old, expect=OKAY)
        unchanged = copy.deepcopy(case.eng)
        unchanged.core_reset()
        case.step(f'interrupt {offset:x} {new:x} {delay} 5 {OKAY}')
        assert case.eng.ahb_write(offset, new) == 'OKAY'
        case.eng.core_reset()
        case.step('idle 30')
        case.read(offset)

        # A shift far from the truth flags more beats than the output takes, so
        # the swath may drop records and is checked against its trailer's counts.
        case.image(short)
        result, _ = case.run(short, 6)
        case.expect(result, 6, EXACT if lossless(result) else TOLERANT)
        case.stream(6)
        assert result.records != unchanged.run_swath(short.lines(6)).records, f'write to {offset:#x} changes no record'
        case.step('drain 2000')
        case.write(offset, old, expect=OKAY)
    case.read_all()
    case.step('counters 7')
    transfers_at_reset(case)
    accesses_before_reset(case)
    return case


def accesses_in_reset(case, image):
    """Register reads and writes served and table writes refused while rst_n is low.

    rst_n stays low from well before the first access until after the last,
    so the hclk side sees the core in reset throughout. ID, CTRL and STATUS
    are read and written, irq follows CTRL and STATUS, and a QUANT write is
    read back. A table pair is answered ERROR and must leave the table and
    the staged word alone. The swath after the reset runs on the new QUANT
    and the old table.
    """
    quant = case.eng.regs['QUANT']
    new_quant = 0x0B0B if quant != 0x0B0B else 0x0A0A
    macro = pair_macro(case.eng, image, 10, new_quant)
    pair = (TABLE + 8 * macro, TABLE + 8 * macro + 4)
    case.write(pair[1], 0x1234_5678, expect=ERROR)
    assert case.read(STATUS) == TABLE_REFUSED

    case.step('rst 0')
    case.step('idle 16')
    case.read(ID)
    case.read(CTRL)
    ctrl = case.eng.regs['CTRL']
    case.write(CTRL, ctrl | IRQ_ENABLE, expect=OKAY)
    case.read(CTRL)
    case.step('irq 1')
    assert case.read(STATUS) == TABLE_REFUSED
    case.write(STATUS, TABLE_REFUSED, expect=OKAY)
    assert case.read(STATUS) == 0
    case.step('irq 0')
    case.write(CTRL, ctrl, expect=OKAY)
    case.read(CTRL)
    case.eng.in_core_reset = True
    case.write(pair[0], 0xFFFF_FFFF, expect=ERROR)
    case.write(pair[1], 0xFFFF_FFFF, expect=ERROR)
    case.eng.in_core_reset = False
    assert case.read(STATUS) == 0
    case.write(QUANT, new_quant, expect=OKAY)
    case.read(QUANT)
    case.step('rst 1')
    case.eng.core_reset()
    case.step('idle 30')
    case.read(QUANT)
    assert case.read(STATUS) == 0

    # nothing of the refused even word is staged
    case.write(pair[1], 0xFFFF_FFFF, expect=ERROR)
    assert case.read(STATUS) == TABLE_REFUSED
    case.write(STATUS, TABLE_REFUSED, expect=OKAY)

    written = copy.deepcopy(case.eng)
    written.ahb_write(pair[0], 0xFFFF_FFFF)
    written.ahb_write(pair[1], 0xFFFF_FFFF)
    before = copy.deepcopy(case.eng)
    before.ahb_write(QUANT, quant)
    result = case.swath(image, 10)
    assert result.records != written.run_swath(image.lines(10)).records, 'the refused pair changes no record'
    assert result.records != before.run_swath(image.lines(10)).records, 'the QUANT write changes no record'
    case.step('drain 3000')
    case.write(QUANT, quant, expect=OKAY)


def pair_macro(engine, image, lines, quant):
    """Macro word whose four entries, set to 0xFFFF, change the most records of the swath.

    The candidates are the cells of the reference at the defects.
    """
    trial = copy.deepcopy(engine)
    trial.ahb_write(QUANT, quant)
    rows = image.lines(lines)
    base = trial.run_swath(rows).records
    counts = {}
    for line, column, _, _ in image.defects:
        if line < lines:
            cell = 32 * min(int(rows[line]['t_ref'][column]) >> (quant & 0xF), 31) \
                + min(int(rows[line]['r_ref'][column]) >> ((quant >> 8) & 0xF), 31)
            counts[cell >> 2] = counts.get(cell >> 2, 0) + 1
    best, most = None, 0
    for macro in sorted(counts, key=lambda key: -counts[key])[:6]:
        changed = copy.deepcopy(trial)
        changed.ahb_write(TABLE + 8 * macro, 0xFFFF_FFFF)
        changed.ahb_write(TABLE + 8 * macro + 4, 0xFFFF_FFFF)
        difference = total_records(trial.run_swath(rows)) - total_records(changed.run_swath(rows))
        if changed.run_swath(rows).records != base and difference > most:
            best, most = macro, difference
    assert best is not None, 'no macro word changes a record'
    return best


# rst_n falls FALL ps after hclk edge 0 and is first sampled FIRST ps later
RESET_PLACEMENTS = ((221, 62), (401, 382), (1361, 362), (1841, 462))


def accesses_before_reset(case):
    """Register and table writes with their address phase in the last hclk cycles before rst_n falls.

    For each placement of the fall against both clocks, a QUANT write at hclk
    edges -4 to 1 of a four-cycle reset and -4 to -1 of a one-cycle reset is
    answered OKAY and reads back, since register writes complete on hclk. A
    table write at the same edges, with a swath streaming, is answered ERROR.
    At edge -4 the refusal sets TABLE_REFUSED, from edge -1 on the reset cuts
    it off without TABLE_REFUSED, and at edges -3 and -2 either may happen.
    """
    program(case, quant=0x0B0B, scale=0, ctrl=0)
    image = ramps((0, 0, 0, 0), 2, 0, 36, defect_list(736, 16, 1, (1000, 2000)))
    case.load_table(random_table(17, 20, 120), cells_used(image.lines(16), 0x0B0B))
    cut, _ = case.run(image, 16, engine=copy.deepcopy(case.eng))
    case.image(image)
    case.write(STATUS, STICKY_BITS, expect=OKAY)
    for fall, first in RESET_PLACEMENTS:
        for low, edges in ((4, range(-4, 2)), (1, range(-4, 0))):
            for edge in edges:
                case.step(f'phase QUANT write at hclk edge {edge}, rst_n falling {fall} ps after edge 0 '
                          f'and sampled {first} ps later, for {low} cycles')
                case.step('watchdog 4000')
                case.write(QUANT, 0x0A0A, expect=OKAY)
                case.step(f'reset_write {QUANT:x} c0c {edge} {fall} {first} {low} {OKAY}')
                assert case.eng.ahb_write(QUANT, 0x0C0C) == 'OKAY'
                case.eng.core_reset()
                case.step('idle 30')
                case.read(QUANT)

                case.step(f'phase table write at hclk edge {edge}, rst_n falling {fall} ps after edge 0 '
                          f'and sampled {first} ps later, for {low} cycles')
                case.step('watchdog 6000')
                case.expect(cut, 16, INTERRUPTED)
                case.stream(16)
                case.step('wait 1 0')
                case.step(f'reset_write {TABLE:x} 300030 {edge} {fall} {first} {low} {ERROR}')
                if edge <= -4:
                    case.eng.swath_in_progress = True
                    assert case.eng.ahb_write(TABLE, 0x00300030) == 'ERROR'
                    case.eng.swath_in_progress = False
                case.eng.core_reset()
                case.join()
                case.step('drain 1000')
                case.step('idle 30')
                mask = STICKY_BITS | BUSY
                if edge in (-3, -2):
                    mask &= ~TABLE_REFUSED
                case.read(STATUS, mask=mask)
                case.write(STATUS, STICKY_BITS, expect=OKAY)
    case.step('phase')
    case.write(QUANT, 0x0B0B, expect=OKAY)
    case.step('counters 7')


def transfers_at_reset(case):
    """Records and trailers sent while a core reset travels to the merge are all counted.

    A swath with drops is held at the output, with either its first record or
    its trailer waiting. m_axis_tready rises at a swept offset from the fall
    of rst_n, so that one offset makes the last transfer in the last cycle
    before the reset reaches the merge.
    """
    light = ramps((0, 0, 0, 0), 2, 0, 34, defect_list(734, 5, 4, (1000, 2000), first=1, last=2))
    heavy = ramps((0, 0, 0, 0), 2, 0, 35, defect_list(735, 5, 18, (1000, 2000), first=1, last=2))
    program(case, quant=0x0B0B, scale=0, ctrl=0)
    cells = cells_used(light.lines(5), 0x0B0B) | cells_used(heavy.lines(5), 0x0B0B)
    case.load_table(random_table(17, 20, 120), cells)
    results = {image: case.run(image, 5, engine=copy.deepcopy(case.eng))[0] for image in (light, heavy)}
    assert min(len(records) for records in results[heavy].records) > 32, 'too few records per lane for drops'
    for low in (1, 3):
        for head, image, offsets in (('record', light, range(-2, 7)), ('trailer', heavy, range(0, 9))):
            case.image(image)
            result = results[image]
            for offset in offsets:
                case.step(f'phase core reset of {low} cycles, {head} waiting, m_axis_tready at {offset}')
                case.step('watchdog 5000')
                for counter in (DROP_COUNT, DEFECT_COUNT, SWATH_COUNT):
                    case.write(counter, 0, expect=OKAY)
                case.step('ready 0')
                case.expect(result, 5, TOLERANT)
                case.stream(5)
                case.join()
                case.step('idle 80')
                if head == 'trailer':
                    case.step('hold_trailer 1500')
                case.step(f'reset_ready {low} {offset}')
                case.step('idle 30')
                case.step('counters 7')
    case.step('phase')


def case_reset_start():
    case = Case('reset_start', 25000)
    table = random_table(18, 40, 70)
    defects = [(line, 512 * lane + 4 * (10 + 20 * line + lane) + 1, lane % 2, 1500)
               for line in (1, 2) for lane in range(LANES)]
    image = ramps((0, 0, 0, 0), 2, 0, 41, defects)
    busy = ramps((0, 0, 0, 0), 2, 0, 42, defect_list(742, 8, 1, (1000, 2000)))
    # test noise far above every tolerance flags every beat
    heavy = ramps((0, 0, 0, 0), 2, 2000, 43)
    cells = cells_used(image.lines(5), 0x0B0B) | cells_used(busy.lines(8), 0x0B0B)
    cells |= cells_used(heavy.lines(6), 0x0B0B)
    case.load_table(table, cells)
    program(case, quant=0x0B0B, scale=0x0202, ctrl=0)
    case.image(image)
    for edge in range(9):
        case.eng.core_reset()
        if edge >= 7:
            result, _ = case.run(image, 5)
            case.expect(result, 5)
        case.stream(5, reset_edge=edge, reset_low=6)
        case.join()
        case.step('drain 1000')
        case.step('idle 150')
    case.read(STATUS)
    case.step('counters 7')
    short_resets(case, busy, heavy)
    accesses_after_reset(case, busy, table)
    restarts(case, image, busy)
    case.step('counters 7')
    return case


def short_resets(case, image, heavy):
    """Core resets of one to three cycles in mid-traffic, first beat of the next swath at edges 1 to 8.

    Before the reset either a swath is being streamed while its records leave,
    or two swaths wait for their trailers with the output held, the first with
    enough records to fill the queues. Seen by the lanes' old state, a first
    beat would then set LINE_ERROR or SWATH_SKIPPED. Up to edge 6 after rst_n
    rises the beat is ignored by every lane, from edge 7 on every lane takes it.
    The two waiting swaths have no expectation, since the reset discards them
    before the output is released and nothing of them may leave.
    """
    fresh = copy.deepcopy(case.eng)
    fresh.core_reset()
    cut, _ = case.run(image, 8, engine=copy.deepcopy(fresh))
    taken, _ = case.run(image, 5, engine=copy.deepcopy(fresh))
    assert_lossless(case.name, taken)
    assert total_records(taken) > 0

    case.image(image)
    for before in ('streaming', 'pending'):
        for low in (1, 2, 3):
            for edge in range(1, 9):
                case.step(f'phase core reset of {low} cycles, first beat at edge {edge}, {before} before it')
                case.step('watchdog 8000')
                if before == 'streaming':
                    case.expect(cut, 8, INTERRUPTED)
                    case.stream(8)
                    case.step('wait 4 30')
                else:
                    case.step('ready 0')
                    case.image(heavy)
                    case.stream(6)
                    case.image(image)
                    case.step('idle 40')
                    case.stream(4)
                    case.join()
                    case.step('idle 40')
                    case.write(STATUS, STICKY_BITS, expect=OKAY)
                if edge >= 7:
                    case.expect(taken, 5)
                case.stream(5, reset_edge=edge, reset_low=low)
                case.step('wait 1 64')
                case.read(STATUS, mask=BUSY, value=BUSY if edge >= 7 else 0)
                case.step('ready 1')
                case.join()
                case.step('drain 2000')
                case.read(STATUS, mask=STICKY_BITS | BUSY, value=0)
                case.write(STATUS, STICKY_BITS, expect=OKAY)
    case.step('phase')


def accesses_after_reset(case, image, table):
    """Accesses that start as a short core reset cuts a swath.

    The address phase of a STATUS read or a table write lies 0 to 2.4 ns or
    12 to 16 ns after rst_n falls, for a reset of one to two cycles. The read
    is answered OKAY with no sticky bit, and from 12 ns on with BUSY low. A
    table write may answer ERROR, but sets no TABLE_REFUSED.
    """
    cut, _ = case.run(image, 8, engine=copy.deepcopy(case.eng))
    case.image(image)
    delays = list(range(-2400, 1, 200)) + [-16000, -13000, -12000]
    for access in ('read', 'table'):
        for delay in delays:
            case.step(f'phase {access} {-delay} ps after a core reset of one to two cycles')
            case.step('watchdog 4000')
            case.expect(cut, 8, INTERRUPTED)
            case.stream(8)
            case.step('wait 2 0')
            if access == 'read':
                mask = STICKY_BITS | BUSY if delay <= -12000 else STICKY_BITS
                case.step(f'read_interrupt {STATUS:x} 0 {mask:x} {delay} 2')
            else:
                case.step(f'interrupt {TABLE:x} {table[0] | table[1] << 16:x} {delay} 2 -1')
            case.join()
            case.step('drain 1000')
            case.step('idle 30')
            case.read(STATUS, mask=STICKY_BITS | BUSY, value=0)
            case.write(STATUS, STICKY_BITS, expect=OKAY)
    case.step('phase')


def restarts(case, image, busy):
    """A swath abandoned for a new one whose first beat follows in the next cycle.

    The old swath stops after word 0 of line 2 or 0, with rst_n falling
    between its last beat and the new first beat for 10 to 40 cycles. Or it
    stops after word 5 of line 3, 6 or 9, with rst_n falling one beat
    earlier, so that the lanes see word 5 and the new first beat in the
    cycles before the reset reaches them. The new swath is ignored and the
    swath after it is taken as the model gives it. Without a reset the new
    first beat sets LINE_ERROR and the output is unspecified until a core
    reset, so m_axis_tready is held low until then and only LINE_ERROR is
    checked.
    """
    cut, _ = case.run(busy, 8, engine=copy.deepcopy(case.eng))
    long_cut, _ = case.run(busy, 12, engine=copy.deepcopy(case.eng))
    points = ((2, 0, 10, 0), (2, 0, 40, 0), (0, 0, 25, 0), (2, 0, 0, 0), (0, 0, 0, 0),
              (3, 5, 10, 1), (6, 5, 25, 1), (9, 5, 40, 1), (3, 5, 0, 0), (9, 5, 0, 0))
    for line, word, low, lead in points:
        if low and lead:
            reset = f'rst_n falling after word {word - lead} for {low} cycles'
        elif low:
            reset = f'a core reset of {low} cycles'
        else:
            reset = 'no core reset'
        case.step(f'phase swath restarted after word {word} of line {line}, {reset}')
        case.step('watchdog 8000')
        case.image(busy)
        old_lines, new_lines = (8, 8) if word == 0 else (12, 4)
        if low:
            case.expect(cut if old_lines == 8 else long_cut, old_lines, INTERRUPTED)
        else:
            case.step('ready 0')
        case.stream(old_lines)
        case.restart(new_lines, line, word, low, lead)
        case.join()
        if not low:
            case.step('idle 100')
            case.step('rst 0')
            case.step('idle 20')
            case.step('rst 1')
            case.step('ready 1')
        case.eng.core_reset()
        case.step('idle 60')
        if low:
            case.read(STATUS, mask=STICKY_BITS | BUSY, value=0)
        else:
            case.read(STATUS, mask=LINE_ERROR | BUSY, value=LINE_ERROR)
            for counter in (DROP_COUNT, DEFECT_COUNT, SWATH_COUNT):
                case.write(counter, 0, expect=OKAY)
        case.write(STATUS, STICKY_BITS, expect=OKAY)
        case.swath(image, 5)
        case.step('drain 2000')
        case.read(STATUS, mask=STICKY_BITS | BUSY, value=0)
    case.step('phase')


def case_ahb_reset():
    case = Case('ahb_reset', 20000)
    table = [0x3030] * 1024
    defects = [(line, 512 * lane + 4 * word + 1 + (word % 3), (lane + word) % 2, 900)
               for line in range(1, 9) for lane in range(LANES) for word in (5 + 7 * line, 70 + lane)]
    busy = ramps((14, -10, -12, 6), 3, 0, 51, defects)
    quiet = ramps((0, 0, 0, 0), 3, 0, 52, defects)
    case.load_table(table, cells_used(busy.lines(12), 0x0A0A) | cells_used(quiet.lines(10), 0x0C0C))
    program(case, quant=0x0A0A, scale=0x0101, ctrl=0, gain=0, init_t=(14, -10), init_r=(-12, 6), energy=0x2000)
    case.write(DEFECT_COUNT, 0, expect=OKAY)

    # hresetn alone with a swath and AHB reads under way
    case.image(busy)
    result, _ = case.run(busy, 12)
    assert_lossless(case.name, result)
    case.expect(result, 12)
    case.stream(12)
    case.step('traffic 1')
    case.step('wait 5 20')
    case.step('hreset 3 1 14 c0c')
    case.eng.ahb_reset()
    case.eng.ahb_write(QUANT, 0x0C0C)
    for offset in (ID, CTRL, GAIN, INIT_SHIFT_T, INIT_SHIFT_R, TOL_SCALE, LANE_MASK, MIN_ENERGY):
        case.read(offset)
    case.read(QUANT)
    case.read(SWATH_COUNT)
    case.read(DROP_COUNT)
    case.step('drain 3000')
    case.read(SWATH_COUNT, value=1)
    case.read(SHIFT_T, value=shift_word((14, -10)))
    case.read(SHIFT_R, value=shift_word((-12, 6)))
    case.read(STATUS)
    case.step('irq 0')

    # next swath on the write made in the first cycle, with hresetn and a read
    # in the first cycle after it in mid-traffic. The transfers in the cycles
    # after hresetn may go uncounted, so DEFECT_COUNT is not checked.
    case.write(DEFECT_COUNT, 0, expect=OKAY)
    case.write(CTRL, 0, expect=OKAY)
    case.swath(quiet, 10)
    case.step('traffic 1')
    case.step('wait 4 60')
    case.eng.ahb_reset()
    case.step(f'hreset 1 0 {CTRL:x} {case.eng.regs["CTRL"]:x}')
    case.step('drain 3000')
    case.read(QUANT)
    case.read(CTRL)
    case.read(STATUS)
    case.step('counters 5')
    hreset_alone(case, quiet)
    loop_settings(case)
    return case


def hreset_alone(case, image):
    """hresetn with the engine idle and a read or a table write in the first hclk cycle after it.

    The read returns the reset value of a register written before. The table
    write is served with wait states, and its pair is used by the next swath.
    """
    case.write(GAIN, 0, expect=OKAY)
    case.eng.ahb_reset()
    case.step(f'hreset 2 0 {GAIN:x} {case.eng.regs["GAIN"]:x}')
    case.read_all()

    case.step('idle 40')
    case.eng.ahb_reset()
    scaled = copy.deepcopy(case.eng)
    scaled.ahb_write(TOL_SCALE, 0x0303)
    macro = pair_macro(scaled, image, 10, case.eng.regs['QUANT'])
    unchanged = copy.deepcopy(scaled)
    assert case.eng.ahb_write(TABLE + 8 * macro, 0xFFFF_FFFF) == 'OKAY'
    case.step(f'hreset 1 1 {TABLE + 8 * macro:x} ffffffff')
    case.write(TABLE + 8 * macro + 4, 0xFFFF_FFFF, expect=OKAY)
    case.write(TOL_SCALE, 0x0303, expect=OKAY)
    result = case.swath(image, 10)
    assert result.records != unchanged.run_swath(image.lines(10)).records, 'the table pair changes no record'
    case.step('drain 3000')
    case.read(STATUS)
    case.step('counters 7')
    case.write(TABLE + 8 * macro, 0x3030_3030, expect=OKAY)
    case.write(TABLE + 8 * macro + 4, 0x3030_3030, expect=OKAY)


def late_settings(engine, image, lines, line, changes):
    """Swath of a loop that takes the changed settings from compared line `line` on, as a faulty design would."""
    trial = copy.deepcopy(engine)
    loop = trial._loop
    calls = iter(range(1, lines))

    def late_loop(total, shift, config):
        if next(calls) >= line:
            config = dict(config, **changes)
        return loop(total, shift, config)

    trial._loop = late_loop
    return trial.run_swath(image.lines(lines))


def loop_settings(case):
    """An AHB reset or a write in mid-swath moves the loop's settings from the next swath start only.

    Each 16-line swath starts with LOOP_ENABLE 0, GAIN 0 or MIN_ENERGY
    0xFFFF_FFFF and its test lines shifted by 1.3 pixels in x and 0.6 in y
    from non-zero initial shifts. At line 4 or 5 either hresetn is held low
    for one to three cycles or the register is written back to its reset
    value. The table and TOL_SCALE flag nothing, so the polled SHIFT_T and
    SHIFT_R readings carry the check. An 8-line swath then runs on the new
    values.
    """
    truth = (83, 38, 83, 38)
    init_t, init_r = (20, -12), (48, 10)
    settings = (('LOOP_ENABLE', CTRL, 0, 1, {'loop_enable': True}, (4, 40, 1)),
                ('GAIN', GAIN, 0, 2, {'gain': 2}, (4, 100, 2)),
                ('MIN_ENERGY', MIN_ENERGY, M32, 0x400, {'min_energy': 0x400}, (5, 10, 3)))
    images = [ramps(truth, 2, 2, 80 + index) for index in range(len(settings))]
    cells = set()
    for image in images:
        cells |= cells_used(image.lines(16), 0x0B0B)
    case.load_table([0xFFFF] * 1024, cells)

    for (name, offset, value, after, changes, (line, word, low)), image in zip(settings, images):
        for event in ('hresetn', 'write'):
            case.step(f'phase {name} {value:#x} at the swath start, {event} at line {line} word {word}')
            case.step('watchdog 12000')
            start = {CTRL: 1, GAIN: 2, MIN_ENERGY: 0x400}
            start[offset] = value
            program(case, quant=0x0B0B, scale=0x0707, ctrl=start[CTRL], gain=start[GAIN], init_t=init_t,
                    init_r=init_r, energy=start[MIN_ENERGY])
            case.image(image)
            wrong = late_settings(case.eng, image, 16, line, changes)
            result, before = case.run(image, 16)
            assert total_records(result) == 0, f'{name}: records flagged'
            assert result.shifts[13] != wrong.shifts[13], f'{name}: a late change leaves the last shift'
            case.expect(result, 16, before=before)
            case.stream(16, poll=True)
            case.step(f'wait {line} {word}')
            if event == 'hresetn':
                case.step(f'hreset {low} 1 {TOL_SCALE:x} 707')
                case.eng.ahb_reset()
                case.eng.ahb_write(TOL_SCALE, 0x707)
                case.eng.regs['SHIFT_T'] = result.shift_readback['T']
                case.eng.regs['SHIFT_R'] = result.shift_readback['R']
                case.eng.regs['SWATH_COUNT'] = 1
            else:
                case.write(offset, after, expect=OKAY)
            case.step('drain 3000')
            case.read(SHIFT_T)
            case.read(SHIFT_R)
            for register in (CTRL, GAIN, MIN_ENERGY):
                case.read(register)

            # next swath on the new value
            old = copy.deepcopy(case.eng)
            old.ahb_write(offset, value)
            unchanged = old.run_swath(image.lines(8))
            result = case.swath(image, 8, poll=True)
            assert result.shifts != unchanged.shifts, f'{name}: the new value moves no shift'
            case.step('drain 2000')
            case.read(SHIFT_T)
            case.read(SHIFT_R)
    case.step('phase')
    case.read(STATUS)
    case.step('counters 7')


def settle_line(gain_shift, start, bound):
    """First compared line by which the residual has fallen from start to bound at (1 - gain) per two lines."""
    gain = 2.0 ** -(gain_shift + 1)
    pairs = math.ceil(math.log(bound / start) / math.log(1 - gain))
    return 1 + 2 + 2 * pairs


def check_drift(case, result, truth, gain_shift, axes, label):
    gain = 2.0 ** -(gain_shift + 1)
    bound = round(1 / (2 * gain))
    for axis in axes:
        residual = residuals(result, axis, truth[axis])
        case.note(f'{label} axis {axis} residual by line: ' + ' '.join(str(value) for value in residual))
        lines = list(result.compared_lines)
        for index in range(len(residual) - 2):
            if lines[index] >= 3 and abs(residual[index]) >= 8:
                expected = (1 - gain) * residual[index]
                assert abs(residual[index + 2] - expected) <= max(3, 0.2 * abs(residual[index])), \
                    f'{label} axis {axis}: residual {residual[index]} -> {residual[index + 2]}'
        assert abs(residual[-1]) <= bound, f'{label} axis {axis}: settles at {residual[-1]}'
    return bound


def case_drift():
    case = Case('drift', 40000)
    table = random_table(19, 40, 70)
    truth = (32, 0, 0, 32)
    # Defects stay off pixel 0 of a beat, because a defect on a gradient sample
    # biases that line's update by up to a step and hides the settling bound.
    off_sample = (1, 2, 3)
    images = {lines: ramps(truth, 2, 2, 60 + lines, defect_list(800 + lines, lines, 1, (1500, 2500), pixels=off_sample))
              for lines in (16, 28, 40)}
    diagonal = Image(DIAGONAL, [14000, 110, 1, 9, 64], (24, 24, -20, -20), 2, 2, 65,
                     defect_list(860, 16, 1, (1500, 2500), pixels=off_sample))
    cells = cells_used(diagonal.lines(16), 0x0B0B)
    for lines, image in images.items():
        cells |= cells_used(image.lines(lines), 0x0B0B)
    case.load_table(table, cells)
    program(case, quant=0x0B0B, scale=0x0303, ctrl=1, gain=0)

    for gain_shift, lines in ((0, 16), (1, 28), (2, 40)):
        case.write(GAIN, gain_shift, expect=OKAY)
        image = images[lines]
        case.image(image)
        result, before = case.run(image, lines)
        assert_lossless(case.name, result)
        bound = check_drift(case, result, truth, gain_shift, (0, 3), f'gain 1/{2 ** (gain_shift + 1)}')
        first = 11 if gain_shift == 0 else settle_line(gain_shift, 32, bound) + 2
        tolerance = 1 if gain_shift == 0 else bound
        settle = [(axis, truth[axis], tolerance, first) for axis in (0, 3)]
        settle += [(axis, 0, bound, 1) for axis in (1, 2)]
        case.expect(result, lines, settle=settle, before=before)
        case.stream(lines, poll=True)
        case.step(f'drain {lines * 128 + 2000}')
        case.step(f'near {SHIFT_T:x} {truth[0]} {truth[1]} {bound}')
        case.step(f'near {SHIFT_R:x} {truth[2]} {truth[3]} {bound}')

    # 45-degree pattern at gain 1/2
    case.write(GAIN, 0, expect=OKAY)
    case.image(diagonal)
    result, before = case.run(diagonal, 16)
    assert_lossless(case.name, result)
    for axis in range(4):
        residual = residuals(result, axis, diagonal.truth[axis])
        case.note(f'diagonal axis {axis} residual by line: ' + ' '.join(str(value) for value in residual))
        for index in range(1, len(residual)):
            assert abs(residual[index]) <= abs(residual[index - 1]) + 1, f'diagonal axis {axis} rings'
            assert residual[index] * residual[index - 1] >= 0 or abs(residual[index]) <= 1, \
                f'diagonal axis {axis} changes sign'
    settle = [(axis, diagonal.truth[axis], 1, 6) for axis in range(4)]
    case.expect(result, 16, settle=settle, before=before)
    case.stream(16, poll=True)
    case.step('drain 3000')
    case.step(f'near {SHIFT_T:x} 24 24 1')
    case.step(f'near {SHIFT_R:x} -20 -20 1')
    case.read(STATUS)
    case.step('counters 7')
    return case


def case_edge():
    case = Case('edge', 20000)
    table = random_table(20, 30, 60)
    edge = Image(EDGE, [40000, 10000, 2248, 24], (-32, 0, -32, 0), 0, 0, 70,
                 [(line, 600 + 37 * line, line % 2, 3000) for line in range(1, 14)])
    blank = Image(BLANK, [30000], (20, -12, -16, 10), 6, 2, 71,
                  [(line, 1000 + 211 * line, line % 2, -2500) for line in range(1, 10)])
    beyond = ramps((-240, 0, 240, 0), 2, 2, 75, [(line, 900 + 211 * line, line % 2, 2200) for line in range(1, 10)])
    limits = [ramps((t_dx, 10, r_dx, -12), 2, 2, salt, [(line, 700 + 223 * line, line % 2, 2400) for line in (1, 2, 3)])
              for t_dx, r_dx, salt in ((-192, 191, 76), (191, -192, 77))]
    cells = cells_used(edge.lines(16), 0x0C0C) | cells_used(blank.lines(12), 0x0C0C)
    cells |= cells_used(beyond.lines(12), 0x0C0C)
    for image in limits:
        cells |= cells_used(image.lines(6), 0x0C0C)
    case.load_table(table, cells)
    init = (12, -6)
    program(case, quant=0x0C0C, scale=0x0202, ctrl=1, gain=0, init_t=init, init_r=(-8, 4))

    # uniform background, one vertical edge, true dx of -0.5
    case.write(INIT_SHIFT_T, shift_word((0, 0)), expect=OKAY)
    case.write(INIT_SHIFT_R, shift_word((0, 0)), expect=OKAY)
    case.image(edge)
    result, before = case.run(edge, 16)
    assert_lossless(case.name, result)
    for axis in range(4):
        residual = residuals(result, axis, edge.truth[axis])
        case.note(f'edge axis {axis} residual by line: ' + ' '.join(str(value) for value in residual))
    final = result.shifts[13]
    assert abs(final['T'][0] + 32) <= 1 and abs(final['R'][0] + 32) <= 1, final
    assert final['T'][1] == 0 and final['R'][1] == 0, final
    settle = [(0, -32, 1, 13), (2, -32, 1, 13), (1, 0, 0, 1), (3, 0, 0, 1)]
    case.expect(result, 16, settle=settle, before=before)
    case.stream(16, poll=True)
    case.step('drain 3000')
    case.step(f'near {SHIFT_T:x} -32 0 1')
    case.step(f'near {SHIFT_R:x} -32 0 1')

    # noisy blank lines: MIN_ENERGY holds the shift, the default lets noise move it
    case.write(INIT_SHIFT_T, shift_word(init), expect=OKAY)
    case.write(INIT_SHIFT_R, shift_word((-8, 4)), expect=OKAY)
    case.write(MIN_ENERGY, 0x10000, expect=OKAY)
    case.image(blank)
    result, before = case.run(blank, 12)
    for line in result.compared_lines:
        for channel in ('T', 'R'):
            assert result.sums[line][channel][1] <= 0x10000 and result.sums[line][channel][3] <= 0x10000, \
                (line, result.sums[line])
            assert result.shifts[line] == {'T': init, 'R': (-8, 4)}, result.shifts[line]
    energies = [result.sums[line]['T'][1] for line in result.compared_lines]
    case.note('blank line T sum(gx*gx): ' + ' '.join(str(value) for value in energies))
    settle = [(0, init[0], 0, 1), (1, init[1], 0, 1), (2, -8, 0, 1), (3, 4, 0, 1)]
    case.expect(result, 12, settle=settle, before=before)
    case.stream(12, poll=True)
    case.step('drain 3000')
    case.step(f'near {SHIFT_T:x} {init[0]} {init[1]} 0')
    case.write(MIN_ENERGY, 0x400, expect=OKAY)
    result, before = case.run(blank, 12)
    moved = result.shifts[9]
    assert moved != {'T': init, 'R': (-8, 4)}, 'noise moves no axis at the default MIN_ENERGY'
    case.expect(result, 12, before=before)
    case.stream(12, poll=True)
    case.step('drain 3000')
    case.read(SHIFT_T)
    case.read(SHIFT_R)

    # true dx beyond both ends of its range: the updates saturate
    case.write(TOL_SCALE, 0x0404, expect=OKAY)
    case.write(INIT_SHIFT_T, shift_word((-180, 10)), expect=OKAY)
    case.write(INIT_SHIFT_R, shift_word((180, -10)), expect=OKAY)
    case.image(beyond)
    result, before = case.run(beyond, 12)
    assert_lossless(case.name, result)
    for line in result.compared_lines:
        if line >= 3:
            assert result.shifts[line]['T'][0] == -192 and result.shifts[line]['R'][0] == 191, result.shifts[line]
    settle = [(0, -192, 0, 3), (2, 191, 0, 3)]
    case.expect(result, 12, settle=settle, before=before)
    case.stream(12, poll=True)
    case.step('drain 3000')
    case.step(f'near {SHIFT_T:x} -192 0 1')
    case.step(f'near {SHIFT_R:x} 191 0 1')
    initial_shift_range(case, limits)
    case.read(STATUS)
    case.step('counters 7')
    return case


def initial_shift_range(case, limits):
    """INIT_SHIFT writes of dx beyond -192 to 191 read back and apply the nearer limit."""
    # register values
    for offset in (INIT_SHIFT_T, INIT_SHIFT_R):
        for index, dx in enumerate((-256, -255, -200, -193, -192, -191, -1, 0, 1, 190, 191, 192, 200, 254, 255)):
            dy = (0, -64, 63)[index % 3]
            case.write(offset, shift_word((dx, dy)), expect=OKAY)
            stored = case.read(offset)
            assert stored == shift_word((min(max(dx, -192), 191), dy)), (dx, dy, hex(stored))

    # applied with the loop off, at a tolerance that flags a one-pixel error
    case.write(CTRL, 0, expect=OKAY)
    case.write(TOL_SCALE, 0, expect=OKAY)
    for image, (t_dx, r_dx) in zip(limits, ((-256, 255), (255, -256))):
        case.write(INIT_SHIFT_T, shift_word((t_dx, 10)), expect=OKAY)
        case.write(INIT_SHIFT_R, shift_word((r_dx, -12)), expect=OKAY)
        # A dx of -256 or 255 lies one pixel beyond its limit. The same error
        # of one pixel, taken inside the range, must flag far more beats.
        off = copy.deepcopy(case.eng)
        off.ahb_write(INIT_SHIFT_T, shift_word((image.truth[0] - 64 * (t_dx // abs(t_dx)), 10)))
        off.ahb_write(INIT_SHIFT_R, shift_word((image.truth[2] - 64 * (r_dx // abs(r_dx)), -12)))
        result = case.swath(image, 6)
        wrong = off.run_swath(image.lines(6))
        assert total_records(wrong) > 10 * total_records(result), 'a shift one pixel off flags few beats'
        case.step('drain 2000')
        case.read(SHIFT_T, value=shift_word((image.truth[0], 10)))
        case.read(SHIFT_R, value=shift_word((image.truth[2], -12)))


RUNS = [case_workload, case_bubbles, case_stalls, case_table, case_halo, case_swaths, case_skip, case_core_reset,
        case_reset_start, case_ahb_reset, case_drift, case_edge]


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    names = sys.argv[1:]
    for build in RUNS:
        name = build.__name__[len('case_'):]
        if names and name not in names:
            continue
        case = build()
        path = case.save()
        print(f'{path.relative_to(ROOT)}: {len(case.steps)} steps, {path.stat().st_size} bytes')


if __name__ == '__main__':
    main()
