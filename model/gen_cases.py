#!/usr/bin/env python3
import argparse
import math
import pathlib
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import demod_model as model
from demod_model import (ADDRESS_BRANCH, ADDRESS_COUNT, ADDRESS_ID, ADDRESS_LOOP, ADDRESS_OMEGA_TAU,
                         ADDRESS_OMEGA_THETA, ADDRESS_SCALE, ADDRESS_STATUS, ADDRESS_TAU, ADDRESS_THETA, ADDRESS_WEIGHT,
                         CORE_PER_SAMPLE, CORE_RESET, CORE_RESET_AT, READ, READ_UNCHECKED, REGISTER_RESET,
                         SAMPLE_RESET, STALL, WRITE)

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

FRAME = 512
LEAD_CYCLES = 64
TAIL_CYCLES = 800
RMS = 2048.0
ACCESS_CYCLES = 30
LIVE_REGISTERS = (ADDRESS_COUNT, ADDRESS_THETA, ADDRESS_TAU, ADDRESS_OMEGA_THETA, ADDRESS_OMEGA_TAU, ADDRESS_BRANCH)
INTERFERED_BRANCH = 3

# a write issued this long after a start reaches the core after the start is accepted, so it takes
# effect from the following start
WRITE_AFTER_START = 12


class Symbol:
    def __init__(self, tx, prefix=64, start=True, length=FRAME, gain=1.0, noise=True, interference=0.0, starts=()):
        self.tx = tx
        self.prefix = prefix
        self.start = start
        self.starts = starts
        self.length = length
        self.gain = gain
        self.noise = noise
        self.interference = interference
        self.cycle = None


class Run:
    def __init__(self, name, seed, symbols, events=(), rms=RMS, snr_db=30.0, phase_offset=0,
                 phase_ramp=0.0, timing_ramp=0.0, junk=0, zero_close=None):
        self.name = name
        self.seed = seed
        self.symbols = symbols
        self.events = list(events)
        self.rms = rms
        self.snr_db = snr_db
        self.phase_offset = phase_offset
        self.phase_ramp = phase_ramp
        self.timing_ramp = timing_ramp
        self.junk = junk
        self.zero_close = zero_close


def plain(count, **options):
    return [Symbol(tx, **options) for tx in range(count)]


# transmitter and channel

class Channel:
    def __init__(self, random, taps=6, spread=24, doppler=0.004):
        self.delays = numpy.sort(random.randint(0, spread, size=(4, taps)), axis=1)
        self.delays[:, 0] = 0
        power = numpy.exp(-self.delays / (spread / 3.0))
        gains = (random.normal(size=(4, taps)) + 1j * random.normal(size=(4, taps))) * numpy.sqrt(power / 2)
        self.gains = gains / numpy.sqrt(numpy.sum(numpy.abs(gains) ** 2, axis=1, keepdims=True))
        self.doppler = random.uniform(-doppler, doppler, size=(4, taps))
        self.carriers = numpy.arange(FRAME)

    def response(self, tx):
        taps = self.gains * numpy.exp(2j * numpy.pi * self.doppler * tx)
        steering = numpy.exp(-2j * numpy.pi * numpy.outer(self.delays.ravel(), self.carriers) / FRAME)
        return (taps.ravel()[:, None] * steering).reshape(4, -1, FRAME).sum(axis=1)


def transmitted(seed, tx, phase):
    random = numpy.random.RandomState([seed, 1, tx])
    bits = random.randint(0, 2, size=(2, FRAME))
    symbols = ((1 - 2 * bits[0]) + 1j * (1 - 2 * bits[1])) / math.sqrt(2)
    for k in model.pilot_carriers(phase):
        symbols[k] = 4.0 / 3.0 * model.pilot_sign(k)
    return symbols


def quantize(values):
    return numpy.clip(numpy.floor(values + 0.5), -32768, 32767).astype(numpy.int64)


def received(run, channel, symbol):
    phase = (symbol.tx + run.phase_offset) % 4
    data = transmitted(run.seed, symbol.tx, phase)
    signed = numpy.where(numpy.arange(FRAME) < 256, numpy.arange(FRAME), numpy.arange(FRAME) - FRAME)
    drift = numpy.exp(1j * (run.phase_ramp * symbol.tx + run.timing_ramp * symbol.tx * signed))
    spectrum = channel.response(symbol.tx) * data * drift * symbol.gain
    if symbol.interference:
        # complex Gaussian of the given power per carrier, against a mean signal power of 1
        random = numpy.random.RandomState([run.seed, 4, symbol.tx])
        jam = random.normal(size=(2, FRAME)) * math.sqrt(symbol.interference / 2)
        spectrum[INTERFERED_BRANCH] += jam[0] + 1j * jam[1]
    amplitude = run.rms * math.sqrt(2 * FRAME)
    waveform = numpy.fft.ifft(spectrum, axis=1) * amplitude
    if symbol.noise:
        random = numpy.random.RandomState([run.seed, 2, symbol.tx])
        sigma = run.rms * 10 ** (-run.snr_db / 20.0)
        waveform = waveform + sigma * (random.normal(size=waveform.shape) + 1j * random.normal(size=waveform.shape))
    return data, quantize(waveform.real), quantize(waveform.imag)


# stimulus

def build_stimulus(run):
    channel = Channel(numpy.random.RandomState([run.seed, 0]))
    rows = []
    idle = (((0, 0),) * 4, 0, 0)
    rows.extend([idle] * LEAD_CYCLES)

    if run.junk:
        random = numpy.random.RandomState([run.seed, 3])
        noise = quantize(random.normal(scale=run.rms, size=(run.junk, 4, 2)))
        rows.extend((tuple((int(i), int(q)) for i, q in sample), 1, 0) for sample in noise)

    sent = {}
    for symbol in run.symbols:
        data, real, imag = received(run, channel, symbol)
        sent[symbol.tx] = data
        for index in range(symbol.prefix):
            position = (FRAME - symbol.prefix + index) % FRAME
            rows.append((tuple((int(real[b, position]), int(imag[b, position])) for b in range(4)), 0, 0))
        symbol.cycle = len(rows)
        for index in range(symbol.length):
            sample = tuple((int(real[b, index]), int(imag[b, index])) for b in range(4))
            start = (index == 0 and symbol.start) or index in symbol.starts
            rows.append((sample, 1, 1 if start else 0))

    rows.extend([idle] * TAIL_CYCLES)
    return rows, sent


def resolve_events(run):
    events = []
    for symbol_index, offset, kind, address, data, length in run.events:
        events.append(model.Event(run.symbols[symbol_index].cycle + offset, kind, address, data, length))
    events.sort(key=lambda event: event.cycle)
    return events


# placement rules of the test case format

def check_placement(rows, events):
    starts = [cycle for cycle, (_, valid, start) in enumerate(rows) if valid and start]
    ends = [cycle for cycle in range(len(rows) - 1) if rows[cycle][1] and not rows[cycle + 1][1]]
    queue_free = 0
    for event in events:
        if event.kind == STALL:
            continue
        nearest = min(abs(event.cycle - start) for start in starts)
        after_start = event.kind == WRITE and nearest >= WRITE_AFTER_START and event.cycle - nearest in starts
        if nearest < 100 and not after_start:
            raise ValueError(f"event at cycle {event.cycle} is {nearest} cycles from a start")
        following = [start for start in starts if start > event.cycle]
        if event.kind in (CORE_RESET, CORE_RESET_AT, SAMPLE_RESET):
            if event.kind == SAMPLE_RESET:
                release = event.cycle + event.length
            else:
                release = event.cycle + (event.data + event.length) / CORE_PER_SAMPLE
            if following and following[0] - release < 50:
                raise ValueError(f"reset at cycle {event.cycle} releases too close to a start")
            if event.kind != SAMPLE_RESET:
                queue_free = max(queue_free, release)
        if event.kind == READ and event.address in LIVE_REGISTERS:
            if min(abs(event.cycle - edge) for edge in starts + ends) < 200:
                raise ValueError(f"live read at cycle {event.cycle} is near a frame edge")
        if event.kind in (WRITE, READ, READ_UNCHECKED):
            queue_free = max(queue_free, event.cycle) + ACCESS_CYCLES
            if event.kind == WRITE and following and following[0] - queue_free < 50:
                raise ValueError(f"write at cycle {event.cycle} may complete after the next start")


# case files

def stimulus_line(row):
    samples, valid, start = row
    word = 0
    for branch, (i, q) in enumerate(samples):
        word |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * branch)
    word |= (valid << 128) | (start << 129)
    return f"{word:034x}"


def event_line(event, read_value):
    data = read_value if event.kind == READ else event.data
    word = (event.cycle << 64) | (event.kind << 56) | (event.address << 48) | ((data & 0xFFFFFFFF) << 16) | event.length
    return f"{word:024x}"


def expect_line(carrier):
    k, out_i, out_q, weight = carrier
    return f"{(k << 48) | ((out_i & 0xFFFF) << 32) | ((out_q & 0xFFFF) << 16) | weight:016x}"


def case_files(run):
    rows, sent = build_stimulus(run)
    events = resolve_events(run)
    check_placement(rows, events)
    result = model.Demodulator().run(rows, events)
    if run.zero_close is not None:
        fill = next((fill for fill in result.fills if fill.start_cycle == run.symbols[run.zero_close].cycle), None)
        if fill is None or fill.entries:
            raise ValueError(f"the frame of symbol {run.zero_close} does not close on a zero sample")

    stim = [stimulus_line(row) for row in rows]
    event_lines = [event_line(event, result.reads.get(index, 0)) for index, event in enumerate(events)]
    expect = [expect_line(carrier) for frame in result.output_frames for carrier in frame.carriers]
    errors = [f"{(phase << 16) | timing:08x}" for phase, timing in result.errors]
    sizes = [f"{len(lines):08x}" for lines in (stim, event_lines, expect, errors)]
    files = {}
    for name, lines in (("sizes", sizes), ("stim", stim), ("events", event_lines), ("expect", expect), ("errors", errors)):
        files[f"{name}.hex"] = "".join(line + "\n" for line in lines)
    return files, result, rows, sent


# figures

def error_vector_magnitude(result, rows, run, sent):
    starts = {symbol.cycle: symbol.tx for symbol in run.symbols}
    error = power = 0.0
    for frame in result.output_frames:
        if frame.start_cycle not in starts:
            continue
        reference = sent[starts[frame.start_cycle]]
        values = numpy.array([complex(i, q) for _, i, q, _ in frame.carriers]) / 8192.0
        error += float(numpy.sum(numpy.abs(values - reference) ** 2))
        power += float(numpy.sum(numpy.abs(reference) ** 2))
    if not power:
        return float("nan")
    return 10 * math.log10(max(error, 1e-30) / power)


def frame_count(rows):
    return sum(1 for _, valid, start in rows if valid and start)


# runs

def workload():
    return Run("workload", 101, plain(18), [(5, 300, READ, ADDRESS_ID, 0, 0)])


def backpressure():
    events = []
    for index in range(1, 18):
        for offset, length in ((40, 40), (150, 45), (260, 35), (380, 50), (490, 30)):
            events.append((index, offset + 7 * (index % 3), STALL, 0, 0, length))
    return Run("backpressure", 102, plain(18), events)


def reset_core():
    symbols = plain(35)
    symbols[11].prefix = 1000
    reset_length = 200
    last = 200 + int(reset_length / CORE_PER_SAMPLE)
    # The second reset lasts one core cycle, which the synchronizer stretches to three edges, and
    # falls in the cycle of the last history read of output frame 20, counted from the end of frame 21.
    cut = 20
    symbols[cut + 2].prefix = 300
    events = [
        (3, 250, WRITE, ADDRESS_WEIGHT, 0x12, 0),
        (11, -250, READ, ADDRESS_COUNT, 0, 0),
        (11, 200, CORE_RESET, 0, 0, reset_length),
        (11, 210, READ, ADDRESS_WEIGHT, 0, 0),
        (11, last, WRITE, ADDRESS_WEIGHT, 0x0F, 0),
        (14, 250, READ, ADDRESS_COUNT, 0, 0),
        (15, 300, READ, ADDRESS_WEIGHT, 0, 0),
        (cut + 1, FRAME - 1 + model.LAST_READ_SAMPLE_CYCLES, CORE_RESET_AT, 0, model.LAST_READ_CORE_EDGES, 1),
        (26, 250, READ, ADDRESS_COUNT, 0, 0),
    ]
    return Run("reset_core", 103, symbols, events)


def reset_sample():
    symbols = plain(18)
    # The second reset outlasts the zero fill of the frame it cuts, so no entry joins that frame and
    # it closes on a zero sample. It falls at the first offset at which the model shows the fill, and
    # the update that the fill releases, ending inside the reset.
    cut, cut_length = 13, 240
    cut_at = next((offset for offset in range(100, FRAME - 100)
                   if model.fill_within_reset(offset, FRAME - offset, cut_length)), None)
    if cut_at is None:
        raise ValueError(f"no sample reset of {cut_length} cycles outlasts the zero fill")
    symbols[cut + 1].prefix = 240
    events = [
        (9, 250, SAMPLE_RESET, 0, 0, 20),
        (9, 271, READ, ADDRESS_ID, 0, 0),
        (11, 300, READ, ADDRESS_STATUS, 0, 0),
        (cut, cut_at, SAMPLE_RESET, 0, 0, cut_length),
    ]
    return Run("reset_sample", 104, symbols, events, zero_close=cut)


def reset_reg():
    events = [
        (9, 200, WRITE, ADDRESS_WEIGHT, 0x0C, 0),
        (9, 204, REGISTER_RESET, 0, 0, 4),
        (9, 205, WRITE, ADDRESS_WEIGHT, 0x0E, 0),
        (9, 206, READ, ADDRESS_ID, 0, 0),
        (9, 300, READ, ADDRESS_WEIGHT, 0, 0),
    ]
    return Run("reset_reg", 105, plain(16), events)


def framing():
    symbols = plain(20)
    symbols[2].start = False
    symbols[14].length = 492
    symbols[15].prefix = 0
    symbols[17].prefix = 300
    events = [
        (8, 300, READ, ADDRESS_STATUS, 0, 0),
        (8, 220, READ, ADDRESS_COUNT, 0, 0),
        (18, 300, READ, ADDRESS_STATUS, 0, 0),
    ]
    return Run("framing", 106, symbols, events, junk=300)


def registers():
    symbols = plain(21)
    symbols[2].prefix = 40
    events = [
        (1, 300, READ, ADDRESS_ID, 0, 0),
        (8, 250, WRITE, ADDRESS_SCALE, 0x00F, 0),
        (10, 250, WRITE, ADDRESS_WEIGHT, 0x0A, 0),
        (11, 250, WRITE, ADDRESS_LOOP, 0x301, 0),
        (12, 150, READ, ADDRESS_STATUS, 0, 0),
        (12, 200, WRITE, ADDRESS_STATUS, 0x002, 0),
        (12, 250, READ, ADDRESS_STATUS, 0, 0),
        (12, 300, READ, ADDRESS_SCALE, 0, 0),
        (12, 350, READ, ADDRESS_LOOP, 0, 0),
        # every stage halves from symbol 13 on, which leaves the loop sums small
        (12, 400, WRITE, ADDRESS_SCALE, 0x1FF, 0),
        (13, 200, READ, ADDRESS_WEIGHT, 0, 0),
        (13, 250, READ_UNCHECKED, ADDRESS_THETA, 0, 0),
    ]
    return Run("registers", 107, symbols, events)


def full_scale():
    symbols = plain(17)
    symbols[8].gain = 0.0
    symbols[8].noise = False
    for symbol in symbols[11:]:
        symbol.gain = 16.0 / 10000.0
        symbol.noise = False
    events = [
        (5, 250, WRITE, ADDRESS_SCALE, 0x00F, 0),
        (10, 250, WRITE, ADDRESS_WEIGHT, 0x00, 0),
    ]
    return Run("full_scale", 108, symbols, events, rms=10000.0)


def ramps():
    events = [
        (16, 210, READ, ADDRESS_THETA, 0, 0),
        (16, 240, READ, ADDRESS_TAU, 0, 0),
        (16, 270, READ, ADDRESS_OMEGA_THETA, 0, 0),
        (16, 300, READ, ADDRESS_OMEGA_TAU, 0, 0),
    ]
    return Run("ramps", 109, plain(18), events, phase_ramp=0.05, timing_ramp=0.0002)


def overrun():
    events = [
        (11, 150, STALL, 0, 0, 1000),
        (14, 300, READ, ADDRESS_STATUS, 0, 0),
    ]
    return Run("overrun", 110, plain(16), events)


def phase_start():
    events = [(14, 300, READ, ADDRESS_STATUS, 0, 0)]
    return Run("phase_start", 111, plain(18), events, phase_offset=2)


def reset_bypass():
    # the bench holds scan_mode at 1 for this run, so each reset pin acts without its synchronizer
    symbols = plain(22)
    symbols[11].prefix = 1000
    reset_length = 200
    last = 200 + int(reset_length / CORE_PER_SAMPLE)
    events = [
        (3, 250, WRITE, ADDRESS_WEIGHT, 0x12, 0),
        (5, 200, WRITE, ADDRESS_LOOP, 0x311, 0),
        (5, 204, REGISTER_RESET, 0, 0, 4),
        (5, 205, WRITE, ADDRESS_LOOP, 0x322, 0),
        (5, 206, READ, ADDRESS_ID, 0, 0),
        (5, 300, READ, ADDRESS_LOOP, 0, 0),
        (8, 250, SAMPLE_RESET, 0, 0, 20),
        (8, 271, READ, ADDRESS_ID, 0, 0),
        (10, 250, READ, ADDRESS_STATUS, 0, 0),
        (11, -250, READ, ADDRESS_COUNT, 0, 0),
        (11, 200, CORE_RESET, 0, 0, reset_length),
        (11, 210, READ, ADDRESS_WEIGHT, 0, 0),
        (11, last, WRITE, ADDRESS_WEIGHT, 0x0F, 0),
        (14, 250, READ, ADDRESS_COUNT, 0, 0),
        (15, 300, READ, ADDRESS_WEIGHT, 0, 0),
    ]
    return Run("reset_bypass", 112, symbols, events)


def branch_interference():
    symbols = plain(18, interference=100.0)
    symbols[0].prefix = 300
    events = [
        (0, -200, WRITE, ADDRESS_BRANCH, 0x7, 0),
        (0, -160, WRITE, ADDRESS_WEIGHT, 0x0C, 0),
        (5, 260, READ, ADDRESS_BRANCH, 0, 0),
        (12, 300, READ, ADDRESS_STATUS, 0, 0),
        (16, 220, READ, ADDRESS_THETA, 0, 0),
        (16, 260, READ, ADDRESS_OMEGA_THETA, 0, 0),
        (16, 300, READ, ADDRESS_OMEGA_TAU, 0, 0),
    ]
    return Run("branch_interference", 113, symbols, events, rms=1024.0)


def branch_off():
    # Every branch is out for symbols 11 to 14, where the early start of symbol 12 spoils the frame
    # of symbol 11, and held off for symbols 15 to 22. A phase ramp gives the loops a drift to coast
    # on. At the end the start of symbol 24 is dropped, and the offset of symbol 25 outlives the
    # disabled symbol 26 and re-aligns symbol 27.
    symbols = plain(30)
    symbols[11].length = 492
    symbols[12].prefix = 0
    symbols[24].start = False
    events = [
        (10, 150, WRITE, ADDRESS_BRANCH, 0x0, 0),
        (11, 220, READ, ADDRESS_THETA, 0, 0),
        (11, 250, READ, ADDRESS_OMEGA_THETA, 0, 0),
        (11, 280, READ, ADDRESS_BRANCH, 0, 0),
        (13, 220, READ, ADDRESS_THETA, 0, 0),
        (13, 260, READ, ADDRESS_TAU, 0, 0),
        (13, 300, READ, ADDRESS_BRANCH, 0, 0),
        (14, 150, WRITE, ADDRESS_BRANCH, 0xF, 0),
        (14, 220, READ, ADDRESS_THETA, 0, 0),
        (14, 260, READ, ADDRESS_OMEGA_THETA, 0, 0),
        (14, 300, READ, ADDRESS_BRANCH, 0, 0),
        (16, 300, READ, ADDRESS_STATUS, 0, 0),
        (19, 220, READ, ADDRESS_THETA, 0, 0),
        (19, 260, READ, ADDRESS_OMEGA_THETA, 0, 0),
        (19, 300, READ, ADDRESS_BRANCH, 0, 0),
        (23, 260, READ, ADDRESS_BRANCH, 0, 0),
        (23, 300, READ, ADDRESS_STATUS, 0, 0),
        (25, 150, WRITE, ADDRESS_BRANCH, 0x0, 0),
        (26, 150, WRITE, ADDRESS_BRANCH, 0xF, 0),
        (29, 300, READ, ADDRESS_STATUS, 0, 0),
    ]
    return Run("branch_off", 114, symbols, events, phase_ramp=0.05)


def branch_return():
    # Branch 3 is masked from symbol 8, jammed in symbols 9 to 12 and enabled again from symbol 14.
    # The early start of symbol 18 spoils the frame of symbol 17, which adds nothing to the hold-off,
    # so branch 3 is combined again from symbol 23.
    symbols = plain(26)
    for symbol in symbols[9:13]:
        symbol.interference = 100.0
    symbols[17].length = 492
    symbols[18].prefix = 0
    events = [
        (0, 300, WRITE, ADDRESS_WEIGHT, 0x0C, 0),
        (7, 150, WRITE, ADDRESS_BRANCH, 0x7, 0),
        (13, 150, WRITE, ADDRESS_BRANCH, 0xF, 0),
        (24, 300, READ, ADDRESS_STATUS, 0, 0),
    ]
    for index in range(7, 26):
        if index != 18:
            events.append((index, 260, READ, ADDRESS_BRANCH, 0, 0))
    return Run("branch_return", 115, symbols, events, rms=1024.0)


def branch_switch():
    # ENABLE is 0xE from symbol 9, 0xA from 10, 0xF from 11, 0x5 from 18 and 0xF from 19, so the
    # effective mask goes 0xF, 0xE, 0xA, 0x5 and 0xF from symbols 8, 9, 10, 18 and 26. Writes just
    # after a start take effect from the following one.
    events = [
        (0, 300, WRITE, ADDRESS_WEIGHT, 0x0C, 0),
        (8, 150, WRITE, ADDRESS_BRANCH, 0xE, 0),
        (9, WRITE_AFTER_START, WRITE, ADDRESS_BRANCH, 0xA, 0),
        (10, WRITE_AFTER_START, WRITE, ADDRESS_BRANCH, 0xF, 0),
        (17, 150, WRITE, ADDRESS_BRANCH, 0x5, 0),
        (18, WRITE_AFTER_START, WRITE, ADDRESS_BRANCH, 0xF, 0),
    ]
    for index in range(8, 29):
        events.append((index, 260, READ, ADDRESS_BRANCH, 0, 0))
    return Run("branch_switch", 116, plain(29), events)


def branch_reset():
    # The core reset in symbol 15 meets branch 0 disabled and branch 3 held off, and the first frame
    # after it is at pilot phase 0, so output resumes without a re-alignment.
    symbols = plain(26)
    symbols[0].prefix = 300
    symbols[15].prefix = 1000
    reset_length = 200
    last = 200 + int(reset_length / CORE_PER_SAMPLE)
    events = [
        (0, -200, WRITE, ADDRESS_BRANCH, 0x7, 0),
        (0, -160, WRITE, ADDRESS_WEIGHT, 0x0C, 0),
        # the write of 0x3 is dropped by the register reset, or overwritten before the next start
        (5, 200, WRITE, ADDRESS_BRANCH, 0x3, 0),
        (5, 204, REGISTER_RESET, 0, 0, 4),
        (5, 205, WRITE, ADDRESS_BRANCH, 0xE, 0),
        (5, 300, READ, ADDRESS_BRANCH, 0, 0),
        (7, 260, READ, ADDRESS_BRANCH, 0, 0),
        # the zero-filled frame of symbol 9 is bad, so it adds nothing to the hold-off of branch 3
        (9, 250, SAMPLE_RESET, 0, 0, 20),
        (9, 270, READ, ADDRESS_BRANCH, 0, 0),
    ]
    for index in range(10, 15):
        events.append((index, 260, READ, ADDRESS_BRANCH, 0, 0))
    events += [
        (15, -250, READ, ADDRESS_BRANCH, 0, 0),
        (15, 200, CORE_RESET, 0, 0, reset_length),
        (15, 210, READ, ADDRESS_BRANCH, 0, 0),
        (15, last, WRITE, ADDRESS_BRANCH, 0xD, 0),
        (15, 300, READ, ADDRESS_BRANCH, 0, 0),
        (15, 340, READ, ADDRESS_WEIGHT, 0, 0),
        (17, 260, READ, ADDRESS_BRANCH, 0, 0),
        (18, 260, READ, ADDRESS_BRANCH, 0, 0),
        (24, 260, READ, ADDRESS_BRANCH, 0, 0),
    ]
    return Run("branch_reset", 117, symbols, events)


def branch_hold():
    # Every branch is disabled from before traffic and enabled from symbol 4, so all four are held
    # off together. The early start of symbol 7 spoils the frame of symbol 6, which adds nothing to
    # the hold-off, so the mask goes from 0x0 to 0xF at symbol 13. The short prefix of symbol 14
    # brings the start of frame 13 before the grid of frame 12 is complete. The drift terms are
    # still 0 there, so the timing of the loop update cannot move the phase of frame 13.
    symbols = plain(17)
    symbols[0].prefix = 300
    symbols[6].length = 492
    symbols[7].prefix = 0
    symbols[14].prefix = 40
    events = [
        (0, -200, WRITE, ADDRESS_BRANCH, 0x0, 0),
        (0, -160, WRITE, ADDRESS_WEIGHT, 0x0C, 0),
        (3, 150, WRITE, ADDRESS_BRANCH, 0xF, 0),
        (5, 260, READ, ADDRESS_BRANCH, 0, 0),
        (8, 260, READ, ADDRESS_BRANCH, 0, 0),
        (12, 220, READ, ADDRESS_THETA, 0, 0),
        (12, 260, READ, ADDRESS_OMEGA_THETA, 0, 0),
        (12, 300, READ, ADDRESS_BRANCH, 0, 0),
        (13, 260, READ, ADDRESS_BRANCH, 0, 0),
        (15, 260, READ, ADDRESS_BRANCH, 0, 0),
        (16, 300, READ, ADDRESS_STATUS, 0, 0),
    ]
    return Run("branch_hold", 118, symbols, events)


def close_frames():
    # the start of symbol 13 comes on its sample 30 and an extra one on sample 31 of symbol 14, so
    # the FFT output of the bad frame from sample 30 follows that of frame 12 within a few cycles
    symbols = plain(24)
    symbols[13].start = False
    symbols[13].starts = (30,)
    symbols[14].starts = (31,)
    events = [(22, 300, READ, ADDRESS_STATUS, 0, 0)]
    return Run("close_frames", 119, symbols, events)


def close_loops():
    # the start of symbol 14 is lost as well, so the frame from sample 30 of symbol 13 is good and
    # its FFT output follows that of frame 12 within a few cycles, before frame 12's drift update
    symbols = plain(24)
    symbols[13].start = False
    symbols[13].starts = (30,)
    symbols[14].start = False
    symbols[14].starts = (31,)
    events = [(22, 300, READ, ADDRESS_STATUS, 0, 0)]
    return Run("close_loops", 122, symbols, events)


def short_prefix():
    # prefixes of 12 to 28 samples before symbols 13, 17 and 21 bring the FFT output of frames 12,
    # 16 and 20 (pilot phase 0) within 52 to 137 cycles of the frame before, while its grid is read
    symbols = plain(26)
    for index, prefix in ((13, 12), (17, 20), (21, 28)):
        symbols[index].prefix = prefix
    events = [(0, -120, WRITE, ADDRESS_LOOP, 0x022, 0), (24, 300, READ, ADDRESS_STATUS, 0, 0)]
    return Run("short_prefix", 120, symbols, events)


def short_warmup():
    # no prefix before symbol 4, so the FFT output of frame 4 follows that of frame 3 at once
    symbols = plain(16)
    symbols[4].prefix = 0
    events = [(0, -120, WRITE, ADDRESS_LOOP, 0x022, 0), (14, 300, READ, ADDRESS_STATUS, 0, 0)]
    return Run("short_warmup", 121, symbols, events)


def close_realign():
    # The start of symbol 16 is lost, so frames 16 and 17 show the offset 1 and frame 17 re-aligns.
    # Symbol 20 has no prefix, so the FFT output of frame 18 follows that of frame 17 within a few
    # cycles and keeps the old phase 2. A sample reset at sample 200 of symbol 26 spoils frame 25,
    # the next one of phase 2 after frame 21, so the warm-up completes only at frame 29.
    symbols = plain(34)
    symbols[16].start = False
    symbols[20].prefix = 0
    events = [(26, 200, SAMPLE_RESET, 0, 0, 2), (32, 300, READ, ADDRESS_STATUS, 0, 0)]
    return Run("close_realign", 123, symbols, events)


RUNS = [workload, backpressure, reset_core, reset_sample, reset_reg, framing, registers, full_scale, ramps,
        overrun, phase_start, reset_bypass, branch_interference, branch_off, branch_return, branch_switch, branch_reset,
        branch_hold, close_frames, close_loops, short_prefix, short_warmup, close_realign]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("runs", nargs="*")
    arguments = parser.parse_args()

    differences = 0
    for make in RUNS:
        run = make()
        if arguments.runs and run.name not in arguments.runs:
            continue
        files, result, rows, sent = case_files(run)
        folder = CASES / run.name
        if arguments.check:
            for name, text in files.items():
                path = folder / name
                if not path.exists() or path.read_text() != text:
                    print(f"{run.name}/{name} differs from its generator")
                    differences += 1
        else:
            folder.mkdir(parents=True, exist_ok=True)
            for name, text in files.items():
                (folder / name).write_text(text)
        evm = error_vector_magnitude(result, rows, run, sent)
        print(f"{run.name:19s} frames {frame_count(rows):3d}  output frames {len(result.output_frames):3d}  "
              f"error updates {len(result.errors):3d}  evm {evm:7.2f} dB")
        if run.phase_ramp or run.timing_ramp:
            unit = (1 << 24) / (2 * math.pi)
            loops = result.loops
            print(f"{'':19s} omega_theta {loops.omega_theta} for a ramp of {run.phase_ramp * unit:.0f}, "
                  f"omega_tau {loops.omega_tau} for a ramp of {run.timing_ramp * unit:.0f}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
