import math
from dataclasses import dataclass, field, replace

import numpy as np

PEN_SLOTS = 4
BANKS = 16
CHANNELS = 8
LINES_PER_AXIS = BANKS * CHANNELS
LINES = 2 * LINES_PER_AXIS
PHASE_MASK = (1 << 24) - 1
INSTANT_RATE_HZ = 6_250_000
INSTANT_NS = 160
CLK_PERIOD_NS = 7.35
ID_VALUE = 0x57504443

# register map
CTRL = 0x101
COMMAND = 0x102
STATUS = 0x103
IRQ_STATUS = 0x104
IRQ_MASK = 0x105
RX_CFG = 0x106
FRAME_PERIOD = 0x107
TIMEOUT = 0x108
UNMIX_CFG = 0x109
THRESH = 0x10A
GATE = 0x10B
FRAME_ERR = 0x10C
COUNTERS = 0x10D
BIST_RESULT = 0x10E
FRAME_COUNT = 0x10F
REPORT_FRAME = 0x120
PERF_LINE = 0x121
PERF_BUSY = 0x122
PERF_SPAN = 0x123
ID = 0x100


def pos_register(slot):
    return 0x110 + 4 * slot


def amp_register(slot):
    return 0x111 + 4 * slot


def track_register(slot):
    return 0x112 + 4 * slot


REGISTER_NAMES = {
    ID: "ID", CTRL: "CTRL", COMMAND: "COMMAND", STATUS: "STATUS",
    IRQ_STATUS: "IRQ_STATUS", IRQ_MASK: "IRQ_MASK", RX_CFG: "RX_CFG",
    FRAME_PERIOD: "FRAME_PERIOD", TIMEOUT: "TIMEOUT", UNMIX_CFG: "UNMIX_CFG",
    THRESH: "THRESH", GATE: "GATE", FRAME_ERR: "FRAME_ERR",
    COUNTERS: "COUNTERS", BIST_RESULT: "BIST_RESULT",
    FRAME_COUNT: "FRAME_COUNT", REPORT_FRAME: "REPORT_FRAME",
}
for _slot in range(PEN_SLOTS):
    REGISTER_NAMES[pos_register(_slot)] = f"POS_{_slot}"
    REGISTER_NAMES[amp_register(_slot)] = f"AMP_{_slot}"
    REGISTER_NAMES[track_register(_slot)] = f"TRACK_{_slot}"

# writable bits and reset values
REGISTER_WRITE_MASK = {
    CTRL: 0xF, IRQ_MASK: 0xF, RX_CFG: 0x3FFFFF, FRAME_PERIOD: 0xFFFF,
    TIMEOUT: 0xFFFF, UNMIX_CFG: 0xF, THRESH: 0xFFFF, GATE: 0xFFFFF,
}
REGISTER_RESET = {
    CTRL: 0, IRQ_MASK: 0, RX_CFG: 4 | (8 << 4) | (0 << 10) | (32 << 12),
    FRAME_PERIOD: 17715, TIMEOUT: 2126, UNMIX_CFG: 8, THRESH: 256,
    GATE: 1024 | (3 << 16),
}


def _sine_table():
    table = []
    for index in range(256):
        exact = 2047 * math.sin(math.pi / 2 * (index + 0.5) / 256)
        value = math.floor(exact + 0.5)
        # a value this close to a tie could round differently with another libm
        assert abs(exact - value) < 0.5 - 1e-6
        table.append(value)
    return np.array(table, dtype=np.int64)


SINE_TABLE = _sine_table()


def saturate(value, bits):
    limit = 1 << (bits - 1)
    return np.clip(value, -limit, limit - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def truncating_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


# reference generator

def quarter_wave(phase):
    p = (np.asarray(phase, dtype=np.int64) >> 14) & 0x3FF
    quadrant = p >> 8
    index = p & 0xFF
    rising = SINE_TABLE[index]
    falling = SINE_TABLE[255 - index]
    sine = np.choose(quadrant, [rising, falling, -rising, -falling])
    cosine = np.choose(quadrant, [falling, -rising, -falling, rising])
    return sine, cosine


def code_chip(code, code_len, chip_len, instant):
    bit = (np.asarray(instant, dtype=np.int64) // chip_len) % code_len
    return np.where((code >> bit) & 1 == 1, 1, -1).astype(np.int64)


@dataclass(frozen=True)
class Slot:
    fw: int = 0
    code: int = 1
    code_len: int = 1
    chip_len: int = 1
    enable: bool = False

    @property
    def code_period(self):
        return self.code_len * self.chip_len

    def cfg_words(self):
        second = ((self.code & 0xFFFF) | ((self.code_len - 1) << 16)
                  | ((self.chip_len - 1) << 20) | (int(self.enable) << 31))
        return [self.fw & PHASE_MASK, second]

    @classmethod
    def from_cfg(cls, first, second):
        return cls(fw=first & PHASE_MASK, code=second & 0xFFFF,
                   code_len=((second >> 16) & 0xF) + 1,
                   chip_len=((second >> 20) & 0xFF) + 1,
                   enable=bool(second >> 31 & 1))


def reference(slot, dwell_instant):
    """Reference of one slot at instants k of a dwell, (ref_i, ref_q)."""
    k = np.asarray(dwell_instant, dtype=np.int64)
    if not slot.enable:
        return np.zeros_like(k), np.zeros_like(k)
    sine, cosine = quarter_wave((k * slot.fw) & PHASE_MASK)
    chip = code_chip(slot.code, slot.code_len, slot.chip_len, k)
    return chip * cosine, chip * sine


# pen stimulus, the AFE words of both axes

@dataclass(frozen=True)
class Pen:
    fw: int = 0
    phase: int = 0
    code: int = 1
    code_len: int = 1
    chip_len: int = 1


@dataclass
class Stimulus:
    pens: list = field(default_factory=lambda: [Pen() for _ in range(PEN_SLOTS)])
    amplitude: np.ndarray = field(
        default_factory=lambda: np.zeros((PEN_SLOTS, LINES), dtype=np.int64))
    seed: int = 0
    latency: tuple = (0, 0)
    noise: bool = True

    def copy(self):
        return replace(self, pens=list(self.pens), amplitude=self.amplitude.copy())


def afe_words(stimulus, axis, banks, instants):
    """Words of channels 0 to 7 at frame instants n, with banks[n] as the AFE applies it."""
    instants = np.asarray(instants, dtype=np.int64)
    banks = np.broadcast_to(np.asarray(banks, dtype=np.int64), instants.shape)
    lines = LINES_PER_AXIS * axis + CHANNELS * banks[None, :] + np.arange(CHANNELS)[:, None]

    total = np.zeros(lines.shape, dtype=np.int64)
    for index, pen in enumerate(stimulus.pens):
        amplitude = stimulus.amplitude[index][lines]
        if not amplitude.any():
            continue
        sine, _ = quarter_wave((pen.phase + instants * pen.fw) & PHASE_MASK)
        carrier = code_chip(pen.code, pen.code_len, pen.chip_len, instants) * sine
        total += amplitude * carrier[None, :]
    total >>= 11

    if stimulus.noise:
        total += (lines * 73 + instants[None, :] * 151 + stimulus.seed * 199) % 17 - 8
    return np.clip(total, -2048, 2047)


# receiver bank sequence

def bank_schedule(settle, dwell, period, rule="aligned"):
    """(select, start) of each bank: the instant the bank is selected and its first dwell instant.

    rule "aligned" is the chip's. "unaligned" starts each dwell SETTLE instants after
    the bank is selected, and "unaligned_first" also skips the settling of bank 0;
    both exist only to show what the alignment fixes.
    """
    schedule = []
    select = 0
    for bank in range(BANKS):
        earliest = select + settle
        if rule == "unaligned_first" and bank == 0:
            earliest = 0
        if rule == "aligned":
            start = -(-earliest // period) * period
        else:
            start = earliest
        schedule.append((select, start))
        select = start + dwell
    return schedule


def frame_instants(schedule, dwell):
    return schedule[-1][1] + dwell


def dwell_samples(stimulus, axis, bank, select, start, dwell):
    instants = start + np.arange(dwell)
    latency = stimulus.latency[axis]
    # Before sync the AFE is taken to hold bank 0. Only the unaligned_first rule
    # reaches that case, because SETTLE covers the switching time otherwise.
    applied = np.where(instants < select + latency, max(bank - 1, 0), bank)
    return afe_words(stimulus, axis, applied, instants)


# correlator

def correlate(samples, references):
    """32-bit I and Q sums of each channel and slot."""
    ref_i = np.array([pair[0] for pair in references])
    ref_q = np.array([pair[1] for pair in references])
    i_sum = samples @ ref_i.T
    q_sum = samples @ ref_q.T
    limit = 1 << 31
    assert np.all((i_sum >= -limit) & (i_sum < limit))
    assert np.all((q_sum >= -limit) & (q_sum < limit))
    return i_sum, q_sum


def correlate_axis(stimulus, axis, slots, schedule, dwell, phase_reset="dwell"):
    """I and Q of the 128 lines of one axis.

    phase_reset "frame" runs every reference from the frame start instead of the
    dwell start, the fault that per-dwell reset removes.
    """
    i_sum = np.zeros((LINES_PER_AXIS, len(slots)), dtype=np.int64)
    q_sum = np.zeros_like(i_sum)
    k = np.arange(dwell)
    for bank, (select, start) in enumerate(schedule):
        samples = dwell_samples(stimulus, axis, bank, select, start, dwell)
        offset = start if phase_reset == "frame" else 0
        references = [reference(slot, k + offset) for slot in slots]
        rows = slice(CHANNELS * bank, CHANNELS * bank + CHANNELS)
        i_sum[rows], q_sum[rows] = correlate(samples, references)
    return i_sum, q_sum


# unmixer

@dataclass
class UnmixResult:
    amp: np.ndarray
    real: np.ndarray
    imag: np.ndarray
    saturated: int


def unmix(i_sum, q_sum, matrix_real, matrix_imag, corr_shift):
    """Pen amplitudes of each line, matrix_real[p][s] + j matrix_imag[p][s] in Q2.14."""
    zr = saturate(i_sum >> corr_shift, 18)
    zi = saturate(q_sum >> corr_shift, 18)
    saturated = int(np.count_nonzero(zr != (i_sum >> corr_shift))
                    + np.count_nonzero(zi != (q_sum >> corr_shift)))

    mr = np.asarray(matrix_real, dtype=np.int64)
    mi = np.asarray(matrix_imag, dtype=np.int64)
    real = zr @ mr.T - zi @ mi.T
    imag = zi @ mr.T + zr @ mi.T

    ar = saturate(real >> 14, 18)
    ai = saturate(imag >> 14, 18)
    saturated += int(np.count_nonzero(ar != (real >> 14)) + np.count_nonzero(ai != (imag >> 14)))

    larger = np.maximum(np.abs(ar), np.abs(ai))
    smaller = np.minimum(np.abs(ar), np.abs(ai))
    unclamped = larger + ((3 * smaller) >> 3)
    saturated += int(np.count_nonzero(unclamped > 65535))
    return UnmixResult(np.minimum(unclamped, 65535), ar, ai, saturated)


# peak

def peak(amplitudes):
    """Position in 1/256 line and amplitude of one pen on one axis."""
    y = [int(value) for value in amplitudes]
    m = max(range(len(y)), key=lambda j: (y[j], -j))
    y0 = y[m]
    ya = y[m - 1] if m > 0 else 0
    yb = y[m + 1] if m < len(y) - 1 else 0
    den = 2 * y0 - ya - yb
    num = 128 * (yb - ya)
    frac = 0 if den == 0 else max(-128, min(127, truncating_divide(num, den)))
    return to_signed(256 * m + frac, 16), y0


# track

@dataclass(frozen=True)
class Track:
    history: int = 0
    pos: tuple = (0, 0)
    vel: tuple = (0, 0)
    misses: int = 0


@dataclass(frozen=True)
class Report:
    pos: tuple
    amp: tuple
    present: bool
    accepted: bool
    restarted: bool
    misses: int

    def words(self):
        pos = (self.pos[0] & 0xFFFF) | ((self.pos[1] & 0xFFFF) << 16)
        amp = (self.amp[0] & 0xFFFF) | ((self.amp[1] & 0xFFFF) << 16)
        track = (int(self.present) | (int(self.accepted) << 1)
                 | (int(self.restarted) << 2) | (self.misses << 4))
        return pos, amp, track


def sat16(value):
    return max(-32768, min(32767, value))


def track_update(track, meas, amp, thresh, gate, miss_limit):
    """New track state and the report of one slot for one published frame."""
    present = amp[0] >= thresh and amp[1] >= thresh
    if not present:
        new = replace(track, history=0, misses=0)
        return new, Report(meas, amp, False, False, False, 0)

    if track.history == 0:
        new = Track(history=1, pos=meas, vel=(0, 0), misses=0)
        return new, Report(meas, amp, True, True, False, 0)

    pred = tuple(sat16(p + v) for p, v in zip(track.pos, track.vel))
    if all(abs(m - p) <= gate for m, p in zip(meas, pred)):
        vel = tuple(sat16(m - p) for m, p in zip(meas, track.pos))
        new = Track(history=2, pos=meas, vel=vel, misses=0)
        return new, Report(meas, amp, True, True, False, 0)

    if track.misses + 1 < miss_limit:
        new = replace(track, pos=pred, misses=track.misses + 1)
        return new, Report(pred, amp, True, False, False, new.misses)

    new = Track(history=1, pos=meas, vel=(0, 0), misses=0)
    return new, Report(meas, amp, True, True, True, 0)


# chip, as seen from its registers

@dataclass
class FrameResult:
    number: int
    page: int
    slots: list
    schedule: list
    dwell: int
    i_sum: np.ndarray
    q_sum: np.ndarray
    unmixed: UnmixResult
    reports: list


class Chip:
    """Register-level model: CFG, registers, frames, BIST.

    Frames are instantaneous and error-free, so the model holds no timing:
    PERF_* reads are unknown and frame errors never occur.
    """

    def __init__(self, phase_reset="dwell", schedule_rule="aligned"):
        self.phase_reset = phase_reset
        self.schedule_rule = schedule_rule
        self.cfg = [0] * 256
        self.registers = dict(REGISTER_RESET)
        self.page = 0
        self.swap_pending = False
        self.irq_status = 0
        self.frame_count = 0
        self.bist_result = 0
        self.tracks = [Track() for _ in range(PEN_SLOTS)]
        self.report_words = [0] * (3 * PEN_SLOTS)
        self.report_frame = 0

    # register fields
    def register_field(self, address, low, width):
        return (self.registers[address] >> low) & ((1 << width) - 1)

    @property
    def settle(self):
        return self.register_field(RX_CFG, 4, 6)

    @property
    def dwell(self):
        return max(32, min(512, self.register_field(RX_CFG, 12, 10)))

    @property
    def corr_shift(self):
        return self.register_field(UNMIX_CFG, 0, 4)

    @property
    def thresh(self):
        return self.register_field(THRESH, 0, 16)

    @property
    def gate(self):
        return self.register_field(GATE, 0, 16)

    @property
    def miss_limit(self):
        return max(1, self.register_field(GATE, 16, 4))

    # host access
    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address < 0x100:
            self.cfg[address] = data
        elif address in REGISTER_WRITE_MASK:
            self.registers[address] = data & REGISTER_WRITE_MASK[address]
        elif address == COMMAND:
            if data & 1:
                self.swap_pending = True
            if data & 2:
                self.bist()
        elif address == IRQ_STATUS:
            self.irq_status &= ~data & 0xF
        # COUNTERS: any write clears them, and they are never counted here

    def read(self, address):
        """Register value, or None where it depends on timing."""
        if address < 0x100:
            return self.cfg[address]
        if address in self.registers:
            return self.registers[address]
        if 0x110 <= address < 0x110 + 4 * PEN_SLOTS:
            slot, word = divmod(address - 0x110, 4)
            return 0 if word == 3 else self.report_words[3 * slot + word]
        if address in (PERF_LINE, PERF_BUSY, PERF_SPAN):
            return None
        values = {
            ID: ID_VALUE,
            COMMAND: int(self.swap_pending),
            STATUS: ((self.page << 1) | (int(self.swap_pending) << 2)
                     | ((self.registers[CTRL] >> 2 & 3) << 4)),
            IRQ_STATUS: self.irq_status,
            FRAME_ERR: 0,
            COUNTERS: 0,
            BIST_RESULT: self.bist_result,
            FRAME_COUNT: self.frame_count,
            REPORT_FRAME: self.report_frame,
        }
        return values.get(address, 0)

    def bist(self):
        """A completed, passing March C- run: every macro holds 0 afterwards."""
        self.cfg = [0] * 256
        self.bist_result = 1 << 16
        self.irq_status |= 4

    # frame
    def page_slots(self, page):
        base = 32 * page
        return [Slot.from_cfg(self.cfg[base + 2 * s], self.cfg[base + 2 * s + 1])
                for s in range(PEN_SLOTS)]

    def page_matrix(self, page):
        base = 32 * page + 0x10
        words = [[self.cfg[base + 4 * p + s] for s in range(PEN_SLOTS)] for p in range(PEN_SLOTS)]
        real = [[to_signed(word >> 16, 16) for word in row] for row in words]
        imag = [[to_signed(word, 16) for word in row] for row in words]
        return real, imag

    def frame(self, stimulus):
        ctrl = self.registers[CTRL]
        if not ctrl & 1:
            raise ValueError("frame requested with CTRL.FRAME_EN 0")

        # frame start
        self.frame_count = (self.frame_count + 1) & 0xFFFF
        if self.swap_pending:
            self.page ^= 1
            self.swap_pending = False
        slots = self.page_slots(self.page)
        period = (self.cfg[32 * self.page + 8] & 0xFF) + 1
        real, imag = self.page_matrix(self.page)
        dwell = self.dwell
        schedule = bank_schedule(self.settle, dwell, period, self.schedule_rule)

        # acquisition and unmixing
        sums = [correlate_axis(stimulus, axis, slots, schedule, dwell, self.phase_reset)
                for axis in (0, 1)]
        i_sum = np.concatenate([pair[0] for pair in sums])
        q_sum = np.concatenate([pair[1] for pair in sums])
        unmixed = unmix(i_sum, q_sum, real, imag, self.corr_shift)

        # peak, track, publication
        reports = []
        for slot in range(PEN_SLOTS):
            peaks = [peak(unmixed.amp[LINES_PER_AXIS * axis:LINES_PER_AXIS * (axis + 1), slot])
                     for axis in (0, 1)]
            meas = (peaks[0][0], peaks[1][0])
            amp = (peaks[0][1], peaks[1][1])
            self.tracks[slot], report = track_update(
                self.tracks[slot], meas, amp, self.thresh, self.gate, self.miss_limit)
            reports.append(report)
        self.report_words = [word for report in reports for word in report.words()]
        self.report_frame = self.frame_count | (1 << 16)
        self.irq_status |= 1

        return FrameResult(self.frame_count, self.page, slots, schedule, dwell,
                           i_sum, q_sum, unmixed, reports)
