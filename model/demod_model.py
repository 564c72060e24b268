import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_tables

WORD_BITS = 14
FRAME = 512
POSITIONS = 171
BRANCHES = 4
PHASE_MASK = (1 << 24) - 1
ID_VALUE = 0x44454D44


# number formats

def sat(value, bits=WORD_BITS):
    high = (1 << (bits - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def bitrev9(value):
    result = 0
    for bit in range(9):
        result |= ((value >> bit) & 1) << (8 - bit)
    return result


BITREV9 = [bitrev9(j) for j in range(FRAME)]


def signed_carrier(k):
    return k if k < 256 else k - 512


def sat24(value):
    return max(-(1 << 23), min((1 << 23) - 1, value))


# rotation table

OCTANT_COS, OCTANT_SIN = gen_tables.octant()


def rotation_coefficients(x):
    quadrant = (x >> 8) & 3
    offset = x & 255
    if offset <= 128:
        c, s = OCTANT_COS[offset], OCTANT_SIN[offset]
    else:
        c, s = OCTANT_SIN[256 - offset], OCTANT_COS[256 - offset]
    if quadrant == 0:
        return c, s
    if quadrant == 1:
        return -s, c
    if quadrant == 2:
        return -c, -s
    return s, -c


COEFFICIENTS = [rotation_coefficients(x) for x in range(1024)]


def rotate(a, b, x, bits=WORD_BITS):
    c, s = COEFFICIENTS[x & 1023]
    return sat((a * c + b * s) >> 15, bits), sat((b * c - a * s) >> 15, bits)


def phase_index(phase):
    return (((phase & PHASE_MASK) + (1 << 13)) >> 14) & 1023


def carrier_phase(theta, tau, k):
    return (theta + signed_carrier(k) * tau) & PHASE_MASK


# fft rotations

def minus_j(a, b, bits=WORD_BITS):
    return b, sat(-a, bits)


def w8_rotate(a, b, e, bits=WORD_BITS):
    if e == 0:
        return a, b
    if e == 2:
        return b, sat(-a, bits)
    if e == 1:
        return sat(((a + b) * 23170) >> 15, bits), sat(((b - a) * 23170) >> 15, bits)
    return sat(((b - a) * 23170) >> 15, bits), sat((-(a + b) * 23170) >> 15, bits)


def _bit(value, index):
    return (value >> index) & 1


def _stage_rotations(stage):
    # (position, kind, argument) with kind "j", "w8" or "table"; identities are left out
    rotations = []
    if stage in (1, 4, 7):
        high = 9 - stage
        for position in range(FRAME):
            if _bit(position, high) and _bit(position, high - 1):
                rotations.append((position, "j", 0))
    elif stage in (2, 5, 8):
        select = 8 - stage
        for position in range(FRAME):
            e = _bit(position, select + 2) + 2 * _bit(position, select + 1)
            if _bit(position, select) and e:
                rotations.append((position, "w8", e))
    elif stage in (3, 6):
        for position in range(FRAME):
            if stage == 3:
                m = position & 63
                e = _bit(position, 8) + 2 * _bit(position, 7) + 4 * _bit(position, 6)
                x = (2 * m * e) % 1024
            else:
                m = position & 7
                e = _bit(position, 5) + 2 * _bit(position, 4) + 4 * _bit(position, 3)
                x = (16 * m * e) % 1024
            if x:
                rotations.append((position, "table", x))
    return rotations


STAGE_ROTATIONS = {stage: _stage_rotations(stage) for stage in range(1, 10)}


# fft

def fft_frame(branch_samples, scale, bits=WORD_BITS):
    real = [sample[0] for sample in branch_samples]
    imag = [sample[1] for sample in branch_samples]
    high = (1 << (bits - 1)) - 1
    low = -high - 1

    for stage in range(1, 10):
        span = 1 << (9 - stage)
        halve = (scale >> (stage - 1)) & 1
        for base in range(0, FRAME, 2 * span):
            for i in range(base, base + span):
                upper = i + span
                a_re, a_im, b_re, b_im = real[i], imag[i], real[upper], imag[upper]
                sum_re, sum_im = a_re + b_re, a_im + b_im
                diff_re, diff_im = a_re - b_re, a_im - b_im
                if halve:
                    sum_re >>= 1
                    sum_im >>= 1
                    diff_re >>= 1
                    diff_im >>= 1
                real[i] = high if sum_re > high else low if sum_re < low else sum_re
                imag[i] = high if sum_im > high else low if sum_im < low else sum_im
                real[upper] = high if diff_re > high else low if diff_re < low else diff_re
                imag[upper] = high if diff_im > high else low if diff_im < low else diff_im

        for position, kind, argument in STAGE_ROTATIONS[stage]:
            a, b = real[position], imag[position]
            if kind == "j":
                real[position], imag[position] = minus_j(a, b, bits)
            elif kind == "w8":
                real[position], imag[position] = w8_rotate(a, b, argument, bits)
            else:
                real[position], imag[position] = rotate(a, b, argument, bits)

    return list(zip(real, imag))


def carrier_order(outputs):
    return [outputs[BITREV9[k]] for k in range(FRAME)]


# pilots

def _pilot_signs():
    signs = []
    register = 0x7FF
    for _ in range(FRAME):
        signs.append(1 - 2 * (register & 1))
        register = (register >> 1) | (((register ^ (register >> 2)) & 1) << 10)
    return signs


PILOT_SIGNS = _pilot_signs()


def pilot_sign(k):
    return PILOT_SIGNS[k]


def pilot_carriers(phase):
    return [k for k in range(FRAME) if k % 12 == 3 * phase]


def observation(y, k, bits=WORD_BITS):
    sign = PILOT_SIGNS[k]
    return tuple(sat(sign * (value - (value >> 2)), bits) for value in y)


def phase_sums(branch_carriers, enable=0xF):
    sums = [0, 0, 0, 0]
    for branch, carriers in enumerate(branch_carriers):
        if not enable >> branch & 1:
            continue
        for k in range(0, FRAME, 3):
            i, q = carriers[k]
            sums[(k % 12) // 3] += i * i + q * q
    return sums


def detect_phase(sums):
    best = 0
    for phase in range(1, 4):
        if sums[phase] > sums[best]:
            best = phase
    return best


# pilot history and ages

ZERO_ROW = ((0, 0),) * BRANCHES


class PilotHistory:
    def __init__(self):
        self.newest = [ZERO_ROW] * POSITIONS
        self.older = [ZERO_ROW] * POSITIONS

    def write(self, m, row):
        previous = self.newest[m]
        self.older[m] = previous
        self.newest[m] = row
        return previous


class PhaseAges:
    def __init__(self):
        self.n_new = [0] * 4
        self.n_old = [0] * 4
        self.c_new = [0] * 4
        self.c_old = [0] * 4
        self.count = [0] * 4

    def write(self, phase, n, scaling):
        self.n_old[phase] = self.n_new[phase]
        self.c_old[phase] = self.c_new[phase]
        self.n_new[phase] = n
        self.c_new[phase] = scaling
        self.count[phase] = min(2, self.count[phase] + 1)

    def restart(self):
        self.count = [0] * 4

    def warm(self):
        return all(count == 2 for count in self.count)


def scaling_count(scale):
    return bin(scale & 0x1FF).count("1")


# loop error and loops

def loop_error(u, v):
    if v <= 0:
        return 0
    quotient = max(-(1 << 23), min((1 << 23) - 1, (u << 21) // v))
    return (quotient * 20861) >> 14


class LoopSums:
    def __init__(self):
        self.a_im = 0
        self.a_re = 0
        self.b_im = 0
        self.b_re = 0

    def add(self, k, new, old):
        kk = signed_carrier(k)
        imag = new[1] * old[0] - new[0] * old[1]
        real = new[0] * old[0] + new[1] * old[1]
        self.a_im += imag
        self.a_re += real
        self.b_im += kk * imag
        self.b_re += kk * kk * real

    def errors(self):
        return loop_error(self.a_im, self.a_re), loop_error(self.b_im, self.b_re)


class TrackingLoops:
    def __init__(self):
        self.theta = 0
        self.tau = 0
        self.omega_theta = 0
        self.omega_tau = 0

    def correct(self, e_theta, e_tau, loop_field):
        g_theta = loop_field & 7
        g_tau = (loop_field >> 4) & 7
        if loop_field & 0x100:
            self.omega_theta = sat24(self.omega_theta + (e_theta >> (2 + g_theta)))
        if loop_field & 0x200:
            self.omega_tau = sat24(self.omega_tau + (e_tau >> (2 + g_tau)))

    def advance(self):
        self.theta = (self.theta + self.omega_theta) & PHASE_MASK
        self.tau = (self.tau + self.omega_tau) & PHASE_MASK

    def reports(self):
        return sat(self.omega_theta >> 4, 16) & 0xFFFF, sat(self.omega_tau, 16) & 0xFFFF


# time interpolation

def slope_fraction(age, spacing):
    if 1 <= age <= 15 and 1 <= spacing <= 15:
        return (512 * age + spacing) // (2 * spacing)
    return 0


def rescale(value, shift, bits=WORD_BITS):
    if shift > 0:
        return value >> shift
    return sat(value << -shift, bits)


def time_grid(history, ages, n, scaling, bits=WORD_BITS):
    grid = []
    for m in range(POSITIONS):
        phase = m % 4
        fraction = slope_fraction((n - ages.n_new[phase]) % 256, (ages.n_new[phase] - ages.n_old[phase]) % 256)
        shift_new = scaling - ages.c_new[phase]
        shift_old = scaling - ages.c_old[phase]
        row = []
        for newest, older in zip(history.newest[m], history.older[m]):
            values = []
            for r1, r0 in zip(newest, older):
                r1 = rescale(r1, shift_new, bits)
                r0 = rescale(r0, shift_old, bits)
                values.append(sat(((256 + fraction) * r1 - fraction * r0) >> 8, bits))
            row.append(tuple(values))
        grid.append(tuple(row))
    return grid


# frequency interpolation and combining

def grid_position(k):
    if k in (256, 257):
        return 86, 0
    if k == 511:
        return 170, 0
    return k // 3, k % 3


def frequency_interpolate(grid, k, bits=WORD_BITS):
    m, r = grid_position(k)
    if r == 0:
        return grid[m]
    return tuple(
        tuple(sat((((3 - r) * g0 + r * g1) * 21845) >> 16, bits) for g0, g1 in zip(left, right))
        for left, right in zip(grid[m], grid[m + 1])
    )


RECIPROCAL_SEEDS = [(1 << 31) // ((1 << 15) + 512 * index + 256) for index in range(64)]


def reciprocal(weight):
    exponent = weight.bit_length() - 1
    if exponent <= 15:
        mantissa = weight << (15 - exponent)
    else:
        mantissa = weight >> (exponent - 15)
    seed = RECIPROCAL_SEEDS[(mantissa >> 9) & 63]
    refined = (seed * ((1 << 32) - mantissa * seed)) >> 31
    return refined, exponent


def combine(samples, estimates):
    z_i = z_q = weight = 0
    for (y_i, y_q), (h_i, h_q) in zip(samples, estimates):
        z_i += h_i * y_i + h_q * y_q
        z_q += h_i * y_q - h_q * y_i
        weight += h_i * h_i + h_q * h_q
    if weight == 0:
        return 0, 0, 0
    refined, exponent = reciprocal(weight)
    shift = exponent + 3
    return sat((z_i * refined) >> shift, 16), sat((z_q * refined) >> shift, 16), weight


def output_carrier(k, samples, estimates, theta, tau, weight_shift):
    q_i, q_q, weight = combine(samples, estimates)
    out_i, out_q = rotate(q_i, q_q, phase_index(carrier_phase(theta, tau, k)), 16)
    return k, out_i, out_q, min(weight >> weight_shift, 65535)


# registers and events

SAMPLE_NS = 4.069
CORE_NS = 0.943
CORE_PER_SAMPLE = SAMPLE_NS / CORE_NS
SHORT_PERIOD_CYCLES = 576

EARLY_START = 1
SHORT_PERIOD = 2
SAMPLE_CUT = 4
OVERRUN = 8
REALIGNED = 16

ADDRESS_ID = 0x00
ADDRESS_SCALE = 0x01
ADDRESS_LOOP = 0x02
ADDRESS_WEIGHT = 0x03
ADDRESS_STATUS = 0x04
ADDRESS_COUNT = 0x05
ADDRESS_THETA = 0x06
ADDRESS_TAU = 0x07
ADDRESS_OMEGA_THETA = 0x08
ADDRESS_OMEGA_TAU = 0x09
ADDRESS_BRANCH = 0x0A

WRITE = 0x01
READ = 0x02
CORE_RESET = 0x03
SAMPLE_RESET = 0x04
REGISTER_RESET = 0x05
STALL = 0x06
READ_UNCHECKED = 0x07
CORE_RESET_AT = 0x08

RESET_SCALE = 0x01F
RESET_LOOP = 0x322
RESET_WEIGHT = 0x10
RESET_ENABLE = 0xF
HOLD_OFF_FRAMES = 8

# combining starts 20 to 400 core cycles after a frame is processed; overrun and reset checks use both bounds
GRID_EARLIEST = 20
GRID_LATEST = 400
COMMIT_DELAY = 20
OUTPUT_SLACK = 24
TIMING_MARGIN = 40
LOOP_UPDATE_CYCLES = 276
# From a frame's last FFT output, in core cycles: the re-alignment reaches frames whose FFT output
# has not begun 26 cycles on, and the loop states change 28 cycles on, or up to 207 with the drift
# update. A following frame whose FFT output begins earlier keeps its phase, and is then stale (no
# observation, offset or output), and takes the states from before the update.
REALIGN_CYCLES = 26
UPDATE_CYCLES = 28
DRIFT_UPDATE_CYCLES = 207
FOLLOW_MARGIN = 10
RESET_MARGIN = 50

# The last history read of the grid of frame n is granted in the clk_core cycle that begins with the
# 238th core edge after the clk_sample edge that begins the second sample cycle after the last sample
# of frame n + 1.
LAST_READ_SAMPLE_CYCLES = 2
LAST_READ_CORE_EDGES = 238


class TimingAmbiguity(Exception):
    pass


def zero_fill_end(cycle, missing):
    # the core side issues one sample every four cycles, an entry where one is waiting and a zero
    # otherwise, so the fill ends at the same time whatever entries join it
    return cycle + int(missing * 4 / CORE_PER_SAMPLE) + 1


def fill_within_reset(cycle, missing, length):
    # the fill and the loop update that it releases both end while the sample side is still in reset
    update = (LOOP_UPDATE_CYCLES + COMMIT_DELAY) / CORE_PER_SAMPLE
    return zero_fill_end(cycle, missing) + update + RESET_MARGIN <= cycle + length


class ZeroFill:
    def __init__(self, frame, end):
        self.start_cycle = frame.start_cycle
        self.end = end
        self.entries = 0


class Event:
    def __init__(self, cycle, kind, address=0, data=0, length=0):
        self.cycle = cycle
        self.kind = kind
        self.address = address
        self.data = data
        self.length = length


class Frame:
    def __init__(self, n, p, fields, short, cycle, sequence):
        self.n = n
        self.p = p
        self.scale, self.loop, self.weight, self.enable = fields
        self.short = short
        self.start_cycle = cycle
        self.sequence = sequence
        self.samples = []
        self.bad = False
        # FFT output begun before the re-alignment of the frame before, so under the old phase
        self.stale = False
        self.theta = 0
        self.tau = 0


class OutputFrame:
    def __init__(self, frame, carriers):
        self.start_cycle = frame.start_cycle
        self.n = frame.n
        self.sequence = frame.sequence
        self.carriers = carriers


class Schedule:
    def __init__(self, sequence, earliest, latest):
        self.sequence = sequence
        self.earliest = earliest
        self.latest = latest
        self.end_low = self.end_high = None
        self.cut = False


def _issue_end(start, stalls):
    end = start + 4 * FRAME
    while True:
        stalled = sum(max(0, min(end, begin + length) - max(start, begin)) for begin, length in stalls)
        if start + 4 * FRAME + stalled == end:
            return end
        end = start + 4 * FRAME + stalled


class Demodulator:
    def __init__(self, word_bits=WORD_BITS):
        self.word_bits = word_bits
        self.output_frames = []
        self.errors = []
        self.reads = {}
        self.visible_report = (0, 0)
        self.previous_start = None
        self.sample_blocked_until = -1
        self.core_blocked_until = -1
        self.stalls = []
        self.cycle = 0
        self.fills = []
        self._core_reset()

    # resets

    def _core_reset(self):
        self.scale = RESET_SCALE
        self.loop = RESET_LOOP
        self.weight = RESET_WEIGHT
        self.enable = RESET_ENABLE
        self.active = RESET_ENABLE
        self.hold_off = [HOLD_OFF_FRAMES] * BRANCHES
        self.status = 0
        self.symbol = 0
        self.phase = 0
        self.output_count = 0
        self.open_frame = None
        self.pending = None
        self.sequence = 0
        self.history = PilotHistory()
        self.ages = PhaseAges()
        self.loops = TrackingLoops()
        self.previous_offset = 0
        self.schedules = []
        self.fill_end = -1
        self.unsettled = []
        self.last_commit = None
        self.follow = None
        self._show_report((0, 0))

    def _show_report(self, pair):
        if pair != self.visible_report:
            self.errors.append(pair)
            self.visible_report = pair

    # register file

    def read_register(self, address):
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_SCALE:
            return self.scale
        if address == ADDRESS_LOOP:
            return self.loop
        if address == ADDRESS_WEIGHT:
            return self.weight
        if address == ADDRESS_STATUS:
            return self.status | (0x100 if self.ages.warm() else 0)
        if address == ADDRESS_COUNT:
            return self.symbol | (self.phase << 8) | ((self.output_count & 0xFFFF) << 16)
        if address == ADDRESS_THETA:
            return self.loops.theta
        if address == ADDRESS_TAU:
            return self.loops.tau
        if address == ADDRESS_OMEGA_THETA:
            return self.loops.omega_theta & PHASE_MASK
        if address == ADDRESS_OMEGA_TAU:
            return self.loops.omega_tau & PHASE_MASK
        if address == ADDRESS_BRANCH:
            return self.enable | (self.active << 8)
        return 0

    def write_register(self, address, data):
        if address == ADDRESS_SCALE:
            self.scale = data & 0x1FF
        elif address == ADDRESS_LOOP:
            self.loop = data & 0x377
        elif address == ADDRESS_WEIGHT:
            self.weight = data & 0x3F
        elif address == ADDRESS_STATUS:
            self.status &= ~data & 0x1F
        elif address == ADDRESS_BRANCH:
            self.enable = data & 0xF

    # events

    def _event(self, index, event):
        if event.kind == WRITE:
            self.write_register(event.address, event.data)
        elif event.kind in (READ, READ_UNCHECKED):
            value = self.read_register(event.address)
            self.reads[index] = value
            if event.kind == READ:
                self._check_read(index, event.address, value)
        elif event.kind == CORE_RESET:
            now = event.cycle * CORE_PER_SAMPLE
            if any(schedule.end_high > now for schedule in self.schedules):
                raise TimingAmbiguity(f"core reset at cycle {event.cycle} meets an output frame")
            self._core_reset()
            self.core_blocked_until = event.cycle + int(event.length / CORE_PER_SAMPLE) + 3
        elif event.kind == CORE_RESET_AT:
            self._cut_grid(event)
            self._core_reset()
            self.core_blocked_until = event.cycle + int((event.data + event.length) / CORE_PER_SAMPLE) + 3
        elif event.kind == SAMPLE_RESET:
            # the reset clears the reports at once, ahead of the update that the zero fill releases
            self._show_report((0, 0))
            frame = self.open_frame
            if frame is not None:
                # the zero fill and any samples after the release only complete a bad frame, so it closes here
                frame.bad = True
                self.status |= SAMPLE_CUT
                missing = FRAME - len(frame.samples)
                self.fill_end = zero_fill_end(event.cycle, missing)
                self.fills.append(ZeroFill(frame, self.fill_end))
                frame.samples.extend([ZERO_ROW] * missing)
                if fill_within_reset(event.cycle, missing, event.length):
                    # the update of the frame that the fill flushes is dropped by the crossing in reset
                    reports = len(self.errors)
                    self._close(event.cycle)
                    del self.errors[reports:]
                    self.visible_report = (0, 0)
                elif self.fill_end >= event.cycle + event.length + RESET_MARGIN:
                    self._close(event.cycle)
                else:
                    raise TimingAmbiguity(f"sample reset at cycle {event.cycle} ends near the end of the zero fill")
            self.previous_start = None
            self.sample_blocked_until = event.cycle + event.length + 3

    def _cut_grid(self, event):
        # the reset falls while the grid of the frame processed last is built, so no carrier of it leaves
        if self.last_commit is None or not self.output_frames:
            raise TimingAmbiguity(f"core reset at cycle {event.cycle} follows no output frame")
        sequence, cycle, reports, visible = self.last_commit
        if self.output_frames[-1].sequence != sequence:
            raise TimingAmbiguity(f"core reset at cycle {event.cycle} follows a frame that is not output")
        if event.cycle != cycle + LAST_READ_SAMPLE_CYCLES or not 0 < event.data <= LAST_READ_CORE_EDGES:
            raise TimingAmbiguity(f"core reset at cycle {event.cycle} is not inside the grid of frame {sequence}")
        now = event.cycle * CORE_PER_SAMPLE + event.data
        if any(schedule.end_high > now for schedule in self.schedules if schedule.sequence != sequence):
            raise TimingAmbiguity(f"core reset at cycle {event.cycle} meets an output frame")
        self.output_frames.pop()
        # the loop update of that frame completes at most three core cycles before its last history
        # read, so the reset cuts its report in the crossing
        del self.errors[reports:]
        self.visible_report = visible

    def _check_read(self, index, address, value):
        if address == ADDRESS_STATUS and self.open_frame is not None and self.open_frame.short:
            raise TimingAmbiguity(f"read {index} of STATUS inside a short frame")
        now = self.cycle * CORE_PER_SAMPLE
        if address == ADDRESS_COUNT and any(schedule.end_high + TIMING_MARGIN > now for schedule in self.schedules):
            raise TimingAmbiguity(f"read {index} of COUNT while an output frame is combined")
        if address in (ADDRESS_STATUS, ADDRESS_COUNT):
            self.unsettled.append((index, address, value))

    def _settle_reads(self):
        masks = {ADDRESS_STATUS: 0x100, ADDRESS_COUNT: 0xFFFF0000}
        for index, address, value in self.unsettled:
            if (self.read_register(address) ^ value) & masks[address]:
                raise TimingAmbiguity(f"read {index} of register {address} meets a frame update")
        self.unsettled = []

    # input and framing

    def _sample(self, cycle, samples, valid, start):
        if not valid or cycle < self.sample_blocked_until or cycle < self.core_blocked_until:
            return
        if cycle <= self.fill_end:
            self.fills[-1].entries += 1
        short = False
        if start:
            short = self.previous_start is not None and cycle - self.previous_start < SHORT_PERIOD_CYCLES
            self.previous_start = cycle
        if self.word_bits < 16:
            drop = 16 - self.word_bits
            samples = tuple((i >> drop, q >> drop) for i, q in samples)

        frame = self.open_frame
        if start and frame is None:
            if cycle <= self.fill_end:
                raise TimingAmbiguity(f"start at cycle {cycle} during the zero fill")
            self._accept(cycle, short)
            frame = self.open_frame
        elif start:
            self.symbol = (self.symbol + 1) % 256
            self.phase = (self.phase + 1) % 4
            frame.bad = True
            self.status |= EARLY_START
        elif frame is None:
            return

        frame.samples.append(samples)
        if len(frame.samples) == FRAME:
            self._close(cycle)

    def _accept(self, cycle, short):
        if self.pending is not None:
            self.pending.theta, self.pending.tau = self._following_states(cycle)
        self._check_overrun(cycle)
        fields = (self.scale, self.loop, self.weight, self.enable)
        self.open_frame = Frame(self.symbol, self.phase, fields, short, cycle, self.sequence)
        self.sequence += 1
        self.symbol = (self.symbol + 1) % 256
        self.phase = (self.phase + 1) % 4

    def _close(self, cycle):
        frame = self.open_frame
        self.open_frame = None
        if frame.short:
            self.status |= SHORT_PERIOD
        # closing this frame flushes the one before it out of the fft, so that one is processed now
        if self.pending is not None:
            self._commit(self.pending, frame, cycle)
        self.pending = frame

    def _following_states(self, cycle):
        # the pending frame's FFT output begins now, so it may come before the decision or the loop
        # update of the frame processed at its close
        states = (self.loops.theta, self.loops.tau)
        if self.follow is None:
            return states
        close, before, drift, realigned = self.follow
        self.follow = None
        samples = cycle - close
        gaps = (samples * SAMPLE_NS / 0.943, samples * SAMPLE_NS / 0.833)

        def side(bound):
            if all(gap < bound - FOLLOW_MARGIN for gap in gaps):
                return True
            if all(gap > bound + FOLLOW_MARGIN for gap in gaps):
                return False
            raise TimingAmbiguity(f"frame accepted at cycle {cycle} begins its FFT output near the update of the frame before")

        if realigned is not None and side(REALIGN_CYCLES):
            self.pending.p = (self.pending.p - realigned) % 4
            self.pending.stale = True
        if before != states and side(DRIFT_UPDATE_CYCLES if drift else UPDATE_CYCLES):
            return before
        return states

    # output timing

    def _check_overrun(self, cycle):
        # the fft output of the pending frame begins now, so the combiner must be done with the frame before it
        now = cycle * CORE_PER_SAMPLE
        for schedule in self.schedules:
            if schedule.sequence != self.sequence - 3 or schedule.cut:
                continue
            if schedule.end_low > now + TIMING_MARGIN:
                schedule.cut = True
                schedule.end_low = schedule.end_high = now
                self.status |= OVERRUN
                self._reschedule()
            elif schedule.end_high > now - TIMING_MARGIN:
                raise TimingAmbiguity(f"combining of frame {schedule.sequence} ends near cycle {cycle}")

    def _schedule(self, frame, cycle):
        commit = (cycle + 1) * CORE_PER_SAMPLE + COMMIT_DELAY
        self.schedules.append(Schedule(frame.sequence, commit + GRID_EARLIEST, commit + GRID_LATEST))
        self._reschedule()

    def _reschedule(self):
        previous_low = previous_high = 0
        for schedule in self.schedules:
            if not schedule.cut:
                start_low = max(schedule.earliest, previous_low)
                start_high = max(schedule.latest, previous_high)
                schedule.end_low = _issue_end(start_low, self.stalls) - OUTPUT_SLACK
                schedule.end_high = _issue_end(start_high, self.stalls) + OUTPUT_SLACK
            previous_low, previous_high = schedule.end_low, schedule.end_high

    # frame processing

    def _commit(self, frame, in_flight, cycle):
        self.last_commit = (frame.sequence, cycle, len(self.errors), self.visible_report)
        before = (self.loops.theta, self.loops.tau)
        self.drift_update = False
        self.realigned = None
        effective = self._hold_off(frame)
        if not frame.bad:
            self._process(frame, in_flight, cycle, effective)
        self.loops.advance()
        self.follow = (cycle, before, self.drift_update, self.realigned)
        self.active = effective
        self._settle_reads()

    def _hold_off(self, frame):
        effective = 0
        for b in range(BRANCHES):
            if not frame.enable >> b & 1:
                self.hold_off[b] = 0
            elif not frame.bad:
                self.hold_off[b] = min(HOLD_OFF_FRAMES, self.hold_off[b] + 1)
            if frame.enable >> b & 1 and self.hold_off[b] == HOLD_OFF_FRAMES:
                effective |= 1 << b
        return effective

    def _process(self, frame, in_flight, cycle, effective):
        bits = self.word_bits
        carriers = [carrier_order(fft_frame([row[b] for row in frame.samples], frame.scale, bits)) for b in range(BRANCHES)]
        measured = detect_phase(phase_sums(carriers, frame.enable))

        age = (frame.n - self.ages.n_new[frame.p]) % 256
        sums = LoopSums()
        for k in pilot_carriers(frame.p):
            x = phase_index(carrier_phase(frame.theta, frame.tau, k))
            row = tuple(rotate(*observation(carriers[b][k], k, bits), x, bits) for b in range(BRANCHES))
            previous = self.history.write(k // 3, row)
            for b in range(BRANCHES):
                if effective >> b & 1:
                    sums.add(k, row[b], previous[b])
        if frame.stale:
            # written under the phase from before the re-alignment: no observation, offset or output
            return
        self.ages.write(frame.p, frame.n, scaling_count(frame.scale))

        offset = (measured - frame.p) % 4
        if not frame.enable:
            # every phase sum is 0, so the frame is taken as phase-matched and the previous offset stays
            offset = 0
        elif offset and offset == self.previous_offset:
            self.phase = (self.phase + offset) % 4
            in_flight.p = (in_flight.p + offset) % 4
            self.realigned = offset
            self.ages.restart()
            self.status |= REALIGNED
            self.previous_offset = 0
        else:
            self.previous_offset = offset
        if offset or not self.ages.warm():
            return

        if age == 4:
            self.drift_update = True
            e_theta, e_tau = sums.errors()
            self.loops.correct(e_theta, e_tau, frame.loop)
            self._show_report(self.loops.reports())
        self.output_count += 1

        grid = time_grid(self.history, self.ages, frame.n, scaling_count(frame.scale), bits)
        shift = frame.weight & 0x3F
        output = []
        for k in range(FRAME):
            samples = [carriers[b][k] for b in range(BRANCHES)]
            estimates = frequency_interpolate(grid, k, bits)
            if effective != 0xF:
                estimates = tuple(estimate if effective >> b & 1 else (0, 0) for b, estimate in enumerate(estimates))
            output.append(output_carrier(k, samples, estimates, frame.theta, frame.tau, shift))
        self.output_frames.append(OutputFrame(frame, output))
        self._schedule(frame, cycle)

    # run

    def run(self, stim, events):
        order = sorted(range(len(events)), key=lambda index: events[index].cycle)
        self.stalls = [(event.cycle * CORE_PER_SAMPLE, event.length) for event in events if event.kind == STALL]
        last = max([len(stim)] + [event.cycle + 1 for event in events])
        position = 0
        for cycle in range(last):
            self.cycle = cycle
            while position < len(order) and events[order[position]].cycle <= cycle:
                self._event(order[position], events[order[position]])
                position += 1
            if cycle < len(stim):
                samples, valid, start = stim[cycle]
                self._sample(cycle, samples, valid, start)
        return self
