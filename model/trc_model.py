from dataclasses import dataclass, field

import numpy as np


# SIZES

LANE_WIDTH = 512
WORDS_PER_LINE = 128
PIXELS_PER_WORD = 4
TABLE_ENTRIES = 1024
LANE_RANGE = (5, 8)

DX_RANGE = (-192, 191)
DY_RANGE = (-64, 63)
CHANNELS = ('T', 'R')
AXES = ('T_dx', 'T_dy', 'R_dx', 'R_dy')
LINE_KEYS = {'T': ('t_test', 't_ref'), 'R': ('r_test', 'r_ref')}

UPDATE_LIMIT = 511
RECORD_COUNT_LIMIT = (1 << 31) - 1
MARKER_DROP_LIMIT = 0xFFFF
WORD_MASK = 0xFFFF_FFFF
GRAD_LIMIT = 1 << 47


# ARITHMETIC

def lerp(a, b, f):
    """Linear step from a toward b by f/64, rounded half up. Works on ints and numpy arrays."""
    return a + (((b - a) * f + 32) >> 6)


def split_shift(value):
    """Whole and fractional part of a shift in 1/64 pixel, (value >> 6, value & 63)."""
    return value >> 6, value & 63


def clamp(value, low, high):
    return max(low, min(high, value))


def clamp_shift(dx, dy):
    return clamp(dx, *DX_RANGE), clamp(dy, *DY_RANGE)


def quantize(value, shift):
    """Table coordinate of an aligned reference value, saturated at 31."""
    return min(value >> shift, 31)


def table_index(q_t, q_r):
    return 32 * q_t + q_r


def tolerances(entry):
    """(T tolerance, R tolerance) of a 16-bit table entry."""
    return entry & 0xFF, (entry >> 8) & 0xFF


def loop_update(numerator, denominator, gain):
    """Signed shift update of one axis from N and D (D > 0) at GAIN = gain."""
    magnitude = (64 * abs(numerator) + (denominator << gain)) // (denominator << (gain + 1))
    magnitude = min(magnitude, UPDATE_LIMIT)
    return -magnitude if numerator < 0 else magnitude


def interpolate(ref_rows, x, dx, dy):
    """Aligned reference of swath column x, one pixel at a time.

    ref_rows holds the reference lines c-1, c and c+1 of one channel, each a
    sequence of swath columns. Columns outside a row read 0, as at the swath
    ends. Returns (a, h0, h1).
    """
    ix, fx = split_shift(dx)
    iy, fy = split_shift(dy)

    def pixel(row, column):
        values = ref_rows[row]
        return int(values[column]) if 0 <= column < len(values) else 0

    upper = 1 + iy
    lower = upper + 1
    h0 = lerp(pixel(upper, x + ix), pixel(upper, x + ix + 1), fx)
    h1 = lerp(pixel(lower, x + ix), pixel(lower, x + ix + 1), fx)
    return lerp(h0, h1, fy), h0, h1


def align_line(ref_rows, dx, dy):
    """interpolate() for every column of a line at once, as numpy int64 arrays (a, h0, h1)."""
    rows = np.asarray(ref_rows, dtype=np.int64)
    width = rows.shape[1]
    ix, fx = split_shift(dx)
    iy, fy = split_shift(dy)

    # three zero columns beyond each swath end
    padded = np.pad(rows, ((0, 0), (3, 3)))
    start = 3 + ix
    upper = padded[1 + iy]
    lower = padded[2 + iy]

    h0 = lerp(upper[start:start + width], upper[start + 1:start + 1 + width], fx)
    h1 = lerp(lower[start:start + width], lower[start + 1:start + 1 + width], fx)
    return lerp(h0, h1, fy), h0, h1


def edge_mask(num_lanes, dx):
    """Masked swath columns of one channel for its dx, as a numpy bool array."""
    ix = dx >> 6
    column = np.arange(num_lanes * LANE_WIDTH)
    lane = column // LANE_WIDTH
    local = column % LANE_WIDTH
    west = (lane == 0) & (local + ix < 0)
    east = (lane == num_lanes - 1) & (local + ix + 1 > LANE_WIDTH - 1)
    return west | east


def scheduled_shift(line, shifts, updates, initial):
    """Shift of compared line `line` from the shifts and broadcasts of the lines before it.

    shifts[c] is {'T': (dx, dy), 'R': (dx, dy)}, updates[c] maps each of AXES
    to the broadcast value or None, and initial is the swath's initial shift
    in the form of shifts[c].
    """
    if line <= 2:
        return dict(initial)

    previous = shifts[line - 1]
    measured = updates[line - 2]
    result = {}
    for channel in CHANNELS:
        dx = measured[channel + '_dx']
        dy = measured[channel + '_dy']
        result[channel] = (
            previous[channel][0] if dx is None else dx,
            previous[channel][1] if dy is None else dy,
        )
    return result


# FIELD CODING

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def encode_shift_register(dx, dy):
    """INIT_SHIFT_x / SHIFT_x encoding, dx in [8:0] and dy in [22:16]."""
    return (dx & 0x1FF) | ((dy & 0x7F) << 16)


def decode_shift_register(value):
    return to_signed(value, 9), to_signed(value >> 16, 7)


def encode_shift_data(t_shift, r_shift):
    """shift_data / cfg_init_shift word from (dx, dy) of T and of R."""
    return ((t_shift[0] & 0x1FF)
            | (t_shift[1] & 0x7F) << 9
            | (r_shift[0] & 0x1FF) << 16
            | (r_shift[1] & 0x7F) << 25)


def decode_shift_data(value):
    t_shift = (to_signed(value, 9), to_signed(value >> 9, 7))
    r_shift = (to_signed(value >> 16, 9), to_signed(value >> 25, 7))
    return {'T': t_shift, 'R': r_shift}


def encode_broadcast(update):
    """(shift_valid, shift_data) for one line's updates, with the fields of idle axes at 0."""
    valid = 0
    values = {}
    for bit, axis in enumerate(AXES):
        if update[axis] is not None:
            valid |= 1 << bit
            values[axis] = update[axis]
        else:
            values[axis] = 0
    data = encode_shift_data((values['T_dx'], values['T_dy']), (values['R_dx'], values['R_dy']))
    return valid, data


def encode_record(lane, line, word, flags, max_error):
    """64-bit m_axis defect record."""
    return ((lane & 0x7) << 60
            | (line & 0xFFFF) << 44
            | (word & 0x7F) << 37
            | (flags & 0xFF) << 29
            | (max_error & 0xFFFF) << 13)


def encode_trailer(records, drops=0):
    """64-bit m_axis trailer record."""
    return 1 << 63 | min(records, RECORD_COUNT_LIMIT) << 32 | min(drops, WORD_MASK)


def decode_record(value):
    """Fields of an m_axis word, as a dict with 'trailer' True or False."""
    if value >> 63:
        return {'trailer': True, 'records': (value >> 32) & RECORD_COUNT_LIMIT,
                'drops': value & WORD_MASK}
    return {
        'trailer': False,
        'lane': (value >> 60) & 0x7,
        'line': (value >> 44) & 0xFFFF,
        'word': (value >> 37) & 0x7F,
        'flags': (value >> 29) & 0xFF,
        'max_error': (value >> 13) & 0xFFFF,
    }


def encode_flag_record(line, word, flags, max_error):
    """48-bit flag_data of a lane record."""
    return (line & 0xFFFF) << 31 | (word & 0x7F) << 24 | (flags & 0xFF) << 16 | (max_error & 0xFFFF)


def encode_flag_marker(drops):
    """48-bit flag_data of an end-of-swath marker."""
    return 1 << 47 | min(drops, MARKER_DROP_LIMIT)


def decode_flag(value):
    if value >> 47:
        return {'marker': True, 'drops': value & 0xFFFF}
    return {
        'marker': False,
        'line': (value >> 31) & 0xFFFF,
        'word': (value >> 24) & 0x7F,
        'flags': (value >> 16) & 0xFF,
        'max_error': value & 0xFFFF,
    }


def encode_grad_message(lane_sums, shift):
    """The nine grad_data words of one lane and line.

    lane_sums is {'T': (sgxe, sgxx, sgye, sgyy), 'R': (...)} and shift is
    {'T': (dx, dy), 'R': (dx, dy)}.
    """
    words = []
    for channel in CHANNELS:
        for value in lane_sums[channel]:
            if not -GRAD_LIMIT <= value < GRAD_LIMIT:
                raise ValueError(f'gradient sum {value} exceeds 48 bits')
            words.append(value & 0xFFFF_FFFF_FFFF_FFFF)
    words.append(encode_shift_data(shift['T'], shift['R']))
    return words


# REGISTERS

ID_VALUE = 0x7472_6301
TABLE_BASE = 0x800
TABLE_LAST = 0xFFC

REGISTERS = {
    'ID': 0x000,
    'CTRL': 0x004,
    'GAIN': 0x008,
    'INIT_SHIFT_T': 0x00C,
    'INIT_SHIFT_R': 0x010,
    'QUANT': 0x014,
    'TOL_SCALE': 0x018,
    'LANE_MASK': 0x01C,
    'MIN_ENERGY': 0x020,
    'STATUS': 0x024,
    'DROP_COUNT': 0x028,
    'DEFECT_COUNT': 0x02C,
    'SHIFT_T': 0x030,
    'SHIFT_R': 0x034,
    'SWATH_COUNT': 0x038,
}

RESET_VALUES = {
    'ID': ID_VALUE,
    'CTRL': 0x0000_0001,
    'GAIN': 0x0000_0002,
    'INIT_SHIFT_T': 0,
    'INIT_SHIFT_R': 0,
    'QUANT': 0x0000_0B0B,
    'TOL_SCALE': 0,
    'LANE_MASK': 0x0000_00FF,
    'MIN_ENERGY': 0x0000_0400,
    'STATUS': 0,
    'DROP_COUNT': 0,
    'DEFECT_COUNT': 0,
    'SHIFT_T': 0,
    'SHIFT_R': 0,
    'SWATH_COUNT': 0,
}

# Bits kept by a write, all others read 0
FIELD_MASKS = {
    'CTRL': 0x0000_0003,
    'QUANT': 0x0000_0F0F,
    'TOL_SCALE': 0x0000_0707,
    'MIN_ENERGY': WORD_MASK,
}

READ_ONLY = ('ID', 'SHIFT_T', 'SHIFT_R')
INIT_SHIFTS = ('INIT_SHIFT_T', 'INIT_SHIFT_R')
COUNTERS = ('DROP_COUNT', 'DEFECT_COUNT', 'SWATH_COUNT')

LOOP_ENABLE = 1 << 0
IRQ_ENABLE = 1 << 1

TABLE_REFUSED = 1 << 0
SYNC_ERROR = 1 << 1
LINE_ERROR = 1 << 2
DROPPED = 1 << 3
SWATH_SKIPPED = 1 << 4
STICKY_BITS = 0x1F
BUSY = 1 << 8

OKAY = 'OKAY'
ERROR = 'ERROR'


# ACCESSES AROUND A CORE RESET

CLK_PERIOD_PS = 714
HCLK_PERIOD_PS = 2000
SEEN_RESET_CYCLES = 4

TAKEN_BEFORE = 'before'
TAKEN_AT_RESET = 'at reset'


@dataclass(frozen=True)
class ResetWindow:
    """An AHB access placed against the fall of rst_n, times in ps.

    rst_n falls `fall` after hclk edge 0 (0 < fall < hclk period), the first
    clk edge after the fall comes `first_clk` later, and rst_n is sampled low
    by `low_cycles` clk edges. The access's address phase is sampled at hclk
    edge `address_edge`, which is at most 1.
    """
    address_edge: int
    fall: int
    first_clk: int
    low_cycles: int = SEEN_RESET_CYCLES
    clk_period: int = CLK_PERIOD_PS
    hclk_period: int = HCLK_PERIOD_PS

    def __post_init__(self):
        if not 0 < self.fall < self.hclk_period:
            raise ValueError(f'fall {self.fall} ps lies outside hclk cycle 0')
        if not 0 < self.first_clk <= self.clk_period:
            raise ValueError(f'first clk edge {self.first_clk} ps after the fall is not the first one')
        if self.low_cycles < 1:
            raise ValueError('rst_n must be sampled low by one clk edge at least')
        if self.address_edge > 1:
            raise ValueError(f'hclk edge {self.address_edge} lies after the window')

    def outcome(self):
        """(response, taken) of the access, taken being TAKEN_BEFORE, TAKEN_AT_RESET or None.

        The request is raised at hclk edge address_edge + 2 and taken by the
        core at the third clk edge after it. rst_n is sampled at the first two
        clk edges after its fall and acts from the third. An access taken at
        or before the first is served on the state before the reset and
        answered OKAY only if an hclk edge lies between its taking and the
        second. One taken at the second or third is answered ERROR, and of its
        effects only a register write and a table write's refusal remain. A
        later one is refused.
        """
        period = self.clk_period
        reset_edges = [self.fall + self.first_clk + index * period for index in range(3)]
        raise_time = (self.address_edge + 2) * self.hclk_period
        first_after = reset_edges[0] + ((raise_time - reset_edges[0]) // period + 1) * period
        taken = first_after + 2 * period

        if taken <= reset_edges[0]:
            next_hclk = taken // self.hclk_period + 1
            between = next_hclk * self.hclk_period < reset_edges[1]
            return (OKAY if between else ERROR), TAKEN_BEFORE
        if taken <= reset_edges[2]:
            return ERROR, TAKEN_AT_RESET
        if self.address_edge >= 0 and self.low_cycles < SEEN_RESET_CYCLES:
            raise ValueError(f'an access at hclk edge {self.address_edge} of a {self.low_cycles}-cycle reset '
                             'may be served after it, by a timing that the interface leaves open')
        return ERROR, None


# ENGINE

@dataclass
class SwathResult:
    """Outcome of Engine.run_swath.

    records[lane]     m_axis defect words of the lane in order, none dropped
    trailer           the swath's trailer word, no drops
    shifts[c]         {'T': (dx, dy), 'R': (dx, dy)} applied to compared line c
    sums[c]           {'T': (sgxe, sgxx, sgye, sgyy), 'R': (...)} over all lanes
    lane_sums[c][lane]  the same for one lane
    updates[c]        {axis: new value or None} for each of AXES, broadcast after line c
    shift_readback    {'T': SHIFT_T, 'R': SHIFT_R} as read after the swath

    shifts, sums, lane_sums and updates are dicts keyed by the compared line
    numbers 1 to L-3 (compared_lines).
    """
    compared_lines: range
    records: list
    trailer: int
    shifts: dict = field(default_factory=dict)
    sums: dict = field(default_factory=dict)
    lane_sums: dict = field(default_factory=dict)
    updates: dict = field(default_factory=dict)
    shift_readback: dict = field(default_factory=dict)


class Engine:
    """Untimed, bit-exact model of getafe-trc.

    eng = Engine(num_lanes=8)
    eng.ahb_write(offset, value, size=2) -> 'OKAY' or 'ERROR'
    eng.ahb_read(offset, size=2) -> (value, 'OKAY' or 'ERROR'), value 0 on ERROR
    eng.core_reset(), eng.ahb_reset()
    eng.run_swath(lines) -> SwathResult, lines being L dicts of 't_test',
        't_ref', 'r_test', 'r_ref', each 512*num_lanes pixels 0..65535
    eng.regs              register values by name, as they read back
    eng.tables[lane][i]   table entry i held by the lane
    eng.staged            (table word, value) of the staged even word, or None
    eng.swath_in_progress set by the caller to model a swath under way
                          (table writes refused, STATUS.BUSY)
    eng.in_core_reset     set by the caller to model accesses while the core
                          reset is asserted
    eng.ahb_write_at_core_reset(offset, value, window) -> 'OKAY' or 'ERROR',
                          a write near the fall of rst_n (ResetWindow)
    eng.irq               level of the irq output
    """

    def __init__(self, num_lanes=8):
        if not LANE_RANGE[0] <= num_lanes <= LANE_RANGE[1]:
            raise ValueError(f'num_lanes must be {LANE_RANGE[0]} to {LANE_RANGE[1]}')
        self.num_lanes = num_lanes
        self.width = num_lanes * LANE_WIDTH
        self.lane_bits = (1 << num_lanes) - 1
        self.tables = np.zeros((num_lanes, TABLE_ENTRIES), dtype=np.int64)
        self.staged = None
        self.regs = {}
        self.in_core_reset = False
        self._busy = False
        self._names = {offset: name for name, offset in REGISTERS.items()}
        self.ahb_reset()

    # STATE

    @property
    def swath_in_progress(self):
        return self._busy

    @swath_in_progress.setter
    def swath_in_progress(self, value):
        self._busy = bool(value)
        self.regs['STATUS'] = (self.regs['STATUS'] & ~BUSY) | (BUSY if self._busy else 0)

    @property
    def irq(self):
        return bool(self.regs['CTRL'] & IRQ_ENABLE) and bool(self.regs['STATUS'] & STICKY_BITS)

    def ahb_reset(self):
        self.regs = dict(RESET_VALUES)
        self.regs['LANE_MASK'] &= self.lane_bits
        self.regs['STATUS'] = BUSY if self._busy else 0
        self.staged = None

    def core_reset(self):
        """A core reset pulse: the swath under way is abandoned and the staged table word is lost."""
        self.staged = None
        self.swath_in_progress = False

    # AHB ACCESS

    def _check_access(self, offset, size):
        if not 0 <= offset <= 0xFFFF:
            raise ValueError(f'offset {offset:#x} is not a 16-bit address')
        if size not in range(8):
            raise ValueError(f'hsize {size} is not 3 bits')

    def ahb_write(self, offset, value, size=2):
        self._check_access(offset, size)
        if not 0 <= value <= WORD_MASK:
            raise ValueError(f'value {value:#x} is not 32 bits')
        if size != 2:
            return ERROR

        if TABLE_BASE <= offset <= TABLE_LAST and offset % 4 == 0:
            return self._write_table((offset - TABLE_BASE) // 4, value)

        name = self._names.get(offset)
        if name is None or self.in_core_reset:
            return ERROR

        if name in READ_ONLY:
            pass
        elif name == 'STATUS':
            self.regs['STATUS'] &= ~(value & STICKY_BITS)
        elif name in COUNTERS:
            self.regs[name] = 0
        elif name == 'GAIN':
            self.regs['GAIN'] = 2 if value & 3 == 3 else value & 3
        elif name in INIT_SHIFTS:
            self.regs[name] = encode_shift_register(*clamp_shift(*decode_shift_register(value)))
        elif name == 'LANE_MASK':
            self.regs['LANE_MASK'] = value & self.lane_bits
        else:
            self.regs[name] = value & FIELD_MASKS[name]
        return OKAY

    def ahb_write_at_core_reset(self, offset, value, window):
        """32-bit write placed by a ResetWindow, followed by the core reset."""
        response, taken = window.outcome()
        table = TABLE_BASE <= offset <= TABLE_LAST and offset % 4 == 0
        if taken == TAKEN_BEFORE:
            if self.ahb_write(offset, value) == ERROR:
                response = ERROR
        elif taken == TAKEN_AT_RESET:
            if table:
                if self._table_refused((offset - TABLE_BASE) // 4):
                    self.regs['STATUS'] |= TABLE_REFUSED
            else:
                self.ahb_write(offset, value)
        self.core_reset()
        return response

    def ahb_read(self, offset, size=2):
        self._check_access(offset, size)
        name = self._names.get(offset)
        if size != 2 or name is None or self.in_core_reset:
            return 0, ERROR
        return self.regs[name], OKAY

    def _table_refused(self, word):
        if self.swath_in_progress:
            return True
        return word % 2 == 1 and (self.staged is None or self.staged[0] != word - 1)

    def _write_table(self, word, value):
        if self.in_core_reset:
            return ERROR

        if self.swath_in_progress:
            self.staged = None
            self.regs['STATUS'] |= TABLE_REFUSED
            return ERROR

        if word % 2 == 0:
            self.staged = (word, value)
            return OKAY

        # Every odd write uses up the staged word, so an odd write that was
        # refused also breaks the pair.
        staged = self.staged
        self.staged = None
        if staged is None or staged[0] != word - 1:
            self.regs['STATUS'] |= TABLE_REFUSED
            return ERROR

        first = 2 * staged[0]
        entries = [staged[1] & 0xFFFF, staged[1] >> 16, value & 0xFFFF, value >> 16]
        for lane in range(self.num_lanes):
            if self.regs['LANE_MASK'] >> lane & 1:
                self.tables[lane, first:first + 4] = entries
        return OKAY

    # SWATH

    def _swath_arrays(self, lines):
        arrays = {}
        for channel in CHANNELS:
            for key in LINE_KEYS[channel]:
                data = np.array([line[key] for line in lines], dtype=np.int64)
                if data.shape != (len(lines), self.width):
                    raise ValueError(f'{key} must hold {self.width} columns per line')
                if data.min() < 0 or data.max() > 0xFFFF:
                    raise ValueError(f'{key} holds a value outside 0..65535')
                arrays[key] = data
        return arrays

    def _compare_line(self, line, arrays, shift, config):
        aligned = {}
        errors = {}
        masks = {}
        sums = {}

        # interpolation, error and gradient sums
        for channel in CHANNELS:
            test_key, ref_key = LINE_KEYS[channel]
            dx, dy = shift[channel]
            a, h0, h1 = align_line(arrays[ref_key][line - 1:line + 2], dx, dy)
            e = arrays[test_key][line] - a
            masked = edge_mask(self.num_lanes, dx)

            gx = a[1::4] - a[0::4]
            gy = h1[0::4] - h0[0::4]
            sample_error = e[0::4]
            keep = ~(masked[0::4] | masked[1::4])
            products = np.stack([gx * sample_error, gx * gx, gy * sample_error, gy * gy])
            products = np.where(keep, products, 0).reshape(4, self.num_lanes, WORDS_PER_LINE)
            sums[channel] = products.sum(axis=2)

            aligned[channel] = a
            errors[channel] = np.abs(e)
            masks[channel] = masked

        # lookup
        q_t = np.minimum(aligned['T'] >> config['quant_t'], 31)
        q_r = np.minimum(aligned['R'] >> config['quant_r'], 31)
        lane_of_column = np.arange(self.width) // LANE_WIDTH
        tolerance_t, tolerance_r = tolerances(self.tables[lane_of_column, table_index(q_t, q_r)])
        limits = {'T': tolerance_t << config['scale_t'], 'R': tolerance_r << config['scale_r']}

        # compare
        flags = {}
        for channel in CHANNELS:
            flagged = ~masks[channel] & (errors[channel] > limits[channel])
            flags[channel] = flagged.reshape(-1, PIXELS_PER_WORD)
        weights = 1 << np.arange(PIXELS_PER_WORD)
        beat_flags = (flags['T'] * weights).sum(axis=1) + (flags['R'] * (weights << 4)).sum(axis=1)
        beat_error = np.maximum(
            np.where(flags['T'], errors['T'].reshape(-1, PIXELS_PER_WORD), 0).max(axis=1),
            np.where(flags['R'], errors['R'].reshape(-1, PIXELS_PER_WORD), 0).max(axis=1),
        )

        # records
        records = [[] for _ in range(self.num_lanes)]
        for beat in np.flatnonzero(beat_flags):
            lane, word = divmod(int(beat), WORDS_PER_LINE)
            records[lane].append(
                encode_record(lane, line, word, int(beat_flags[beat]), int(beat_error[beat])))

        lane_sums = [
            {channel: tuple(int(value) for value in sums[channel][:, lane]) for channel in CHANNELS}
            for lane in range(self.num_lanes)
        ]
        return records, lane_sums

    def _loop(self, total, shift, config):
        update = {}
        for axis in AXES:
            channel, component = axis.split('_')
            if component == 'dx':
                numerator, denominator = total[channel][0], total[channel][1]
            else:
                numerator, denominator = total[channel][2], total[channel][3]

            if not config['loop_enable'] or denominator <= config['min_energy']:
                update[axis] = None
                continue

            applied = shift[channel][0 if component == 'dx' else 1]
            low, high = DX_RANGE if component == 'dx' else DY_RANGE
            update[axis] = clamp(applied + loop_update(numerator, denominator, config['gain']), low, high)
        return update

    def run_swath(self, lines):
        """Compare one swath of L lines (see SwathResult) and advance the counters."""
        if len(lines) < 1:
            raise ValueError('a swath has at least one line')
        arrays = self._swath_arrays(lines)

        # control values taken at the swath start
        regs = self.regs
        config = {
            'loop_enable': bool(regs['CTRL'] & LOOP_ENABLE),
            'gain': regs['GAIN'],
            'min_energy': regs['MIN_ENERGY'],
            'quant_t': regs['QUANT'] & 0xF,
            'quant_r': (regs['QUANT'] >> 8) & 0xF,
            'scale_t': regs['TOL_SCALE'] & 0x7,
            'scale_r': (regs['TOL_SCALE'] >> 8) & 0x7,
        }
        initial = {
            'T': decode_shift_register(regs['INIT_SHIFT_T']),
            'R': decode_shift_register(regs['INIT_SHIFT_R']),
        }

        compared = range(1, max(len(lines) - 2, 1))
        result = SwathResult(compared_lines=compared,
                             records=[[] for _ in range(self.num_lanes)], trailer=0)

        for line in compared:
            shift = scheduled_shift(line, result.shifts, result.updates, initial)
            records, lane_sums = self._compare_line(line, arrays, shift, config)
            for lane in range(self.num_lanes):
                result.records[lane].extend(records[lane])

            total = {
                channel: tuple(sum(lane[channel][index] for lane in lane_sums) for index in range(4))
                for channel in CHANNELS
            }
            result.shifts[line] = shift
            result.lane_sums[line] = lane_sums
            result.sums[line] = total
            result.updates[line] = self._loop(total, shift, config)

        # readback and counters
        if compared:
            last = result.shifts[compared[-1]]
            regs['SHIFT_T'] = encode_shift_register(*last['T'])
            regs['SHIFT_R'] = encode_shift_register(*last['R'])
        result.shift_readback = {'T': regs['SHIFT_T'], 'R': regs['SHIFT_R']}

        count = sum(len(records) for records in result.records)
        result.trailer = encode_trailer(count)
        regs['DEFECT_COUNT'] = min(regs['DEFECT_COUNT'] + count, WORD_MASK)
        regs['SWATH_COUNT'] = min(regs['SWATH_COUNT'] + 1, WORD_MASK)
        return result
