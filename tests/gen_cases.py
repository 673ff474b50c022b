#!/usr/bin/env python3
"""Writes the testbench cases (input streams and expected outputs) into tests/cases."""

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

MASK32 = 0xFFFFFFFF
SAMPLE_RATE = 250e3
MODES = 4

# Entry kinds, as the testbench reads them
WORD, GAP, RESET, MODE, DRAIN, RESUME, START, LIMIT, END = 0, 1, 2, 3, 4, 5, 8, 9, 15
OUT_WORD, OUT_SEGMENT_END = 0, 1

# Output ready modes
READY_ALWAYS, READY_RANDOM, READY_STALLS, READY_HELD = 0, 1, 2, 3

# Reset triggers
AFTER_ACCEPT, BEFORE_OUTPUT, AFTER_OUTPUTS = 0, 1, 2


# Register words

def header(address, count, path, op=0, reserved=0):
    return (op << 31) | (reserved << 18) | (path << 16) | (count << 8) | address


def status_header():
    return 1 << 31


def doppler_coefficients(spread_hz, exponent, rate=SAMPLE_RATE):
    e = 5.7 * spread_hz * 2 ** exponent / rate
    assert 0.007 <= e <= 0.2, (spread_hz, exponent, e)
    r = 1.0 - e
    b0 = round(4096 / 9459 * math.sqrt((1 - r * r) ** 3 / (1 + r * r)) * 2 ** 20)
    a1 = round(-2 * r * 2 ** 16)
    a2 = round(r * r * 2 ** 16)
    return b0, a1, a2


def phase_word(frequency_hz, rate=SAMPLE_RATE):
    return round(frequency_hz * 2 ** 32 / rate) & MASK32


class Mode:
    """One propagation mode of a path, in register terms."""

    def __init__(self, taps=0, first=0, step=1, exponent=4, spread=None, shift=0.0,
                 slope=0.0, points=None, profile_step=None, coefficients=None):
        self.taps = taps
        self.first = first
        self.step = step
        self.exponent = exponent
        if coefficients is not None:
            self.b0, self.a1, self.a2 = coefficients
        elif spread is not None:
            self.b0, self.a1, self.a2 = doppler_coefficients(spread, exponent)
        else:
            self.b0, self.a1, self.a2 = 0, 0, 0
        self.shift = phase_word(shift)
        self.slope = phase_word(slope)
        self.points = points if points is not None else [16384] * 8
        if profile_step is None:
            profile_step = (7 * 2 ** 13) // (taps - 1) if taps > 1 else 0
        self.profile_step = profile_step

    def words(self):
        return [
            self.first | self.step << 16,
            self.taps | self.exponent << 16,
            self.b0 & 0x3FFFF,
            self.a1 & 0x3FFFF,
            self.a2 & 0x3FFFF,
            self.shift,
            self.slope,
            self.profile_step & 0xFFFF,
        ]

    def point_words(self):
        return [self.points[2 * v] | self.points[2 * v + 1] << 16 for v in range(4)]


def decaying(start, end):
    return [round(start + (end - start) * k / 7) for k in range(8)]


# A case: the input entries and the words of each segment between resets

class Case:
    def __init__(self, name, reset_cycles=20, preroll=0, limit_us=2000, seed=1):
        self.name = name
        self.entries = [(START, 0, 0, reset_cycles | preroll << 16), (LIMIT, 0, 0, limit_us)]
        self.segments = [[]]
        self.drains = []
        self.random = random.Random(seed)

    def word(self, user, dest, data):
        self.entries.append((WORD, user, dest, data & MASK32))
        self.segments[-1].append((user, dest, data & MASK32))

    def sample(self, path, amplitude=12000):
        i = self.random.randint(-amplitude, amplitude)
        q = self.random.randint(-amplitude, amplitude)
        self.word(0, path, (i & 0xFFFF) | (q & 0xFFFF) << 16)

    def packet(self, path, address, data):
        for first in range(0, len(data), 16):
            chunk = data[first:first + 16]
            self.word(1, 0, header(address + first, len(chunk), path))
            for value in chunk:
                self.word(1, 0, value)

    def config(self, path, modes):
        modes = list(modes) + [Mode()] * (MODES - len(modes))
        words = []
        for mode in modes:
            words += mode.words()
        points = []
        for mode in modes:
            points += mode.point_words()
        self.packet(path, 0x00, words)
        self.packet(path, 0x20, points)

    def mode_words(self, path, index, mode):
        self.packet(path, 8 * index, mode.words())
        self.packet(path, 0x20 + 4 * index, mode.point_words())

    def status(self):
        self.word(1, 0, status_header())

    def gap(self, cycles):
        self.entries.append((GAP, 0, 0, cycles))

    def playback(self, skip_gaps=False, random_valid=False, ready=READY_ALWAYS, rate=False, latency=False):
        flags = int(skip_gaps) | int(random_valid) << 1 | ready << 2 | int(rate) << 4 | int(latency) << 5
        self.entries.append((MODE, 0, 0, flags))

    def drain(self):
        """Wait until every output of the words so far has come out."""
        self.drains.append((len(self.entries), len(self.segments) - 1, len(self.segments[-1])))
        self.entries.append((DRAIN, 0, 0, 0))

    def reset(self, cycles=16, trigger=AFTER_ACCEPT, offset=0, tail=()):
        """Pull rst_n; the tail words are offered while the reset reaches the stream side."""
        self.entries.append((RESET, 0, 0, cycles | offset << 16 | trigger << 24))
        for word in tail:
            self.word(*word)
        self.entries.append((RESUME, 0, 0, 0))
        self.segments.append([])

    def write(self, directory, run):
        outputs = [run(words) for words in self.segments]
        for index, segment, count in self.drains:
            expected = run(self.segments[segment][:count])
            kind, user, dest, _ = self.entries[index]
            self.entries[index] = (kind, user, dest, sum(len(v) for v in expected.values()))
        self.entries.append((END, 0, 0, 0))

        lines = ["// Generated by tests/gen_cases.py, case %s" % self.name]
        for kind, user, dest, data in self.entries:
            lines.append("%010x" % (kind << 36 | user << 34 | dest << 32 | data))
        with open(os.path.join(directory, self.name + ".in.hex"), "w") as out:
            out.write("\n".join(lines) + "\n")

        lines = ["// Generated by tests/gen_cases.py, case %s" % self.name]
        total = 0
        for result in outputs:
            for tid in range(4):
                for word in result.get(tid, []):
                    lines.append("%010x" % (OUT_WORD << 36 | tid << 32 | word))
                    total += 1
            lines.append("%010x" % (OUT_SEGMENT_END << 36))
        with open(os.path.join(directory, self.name + ".out.hex"), "w") as out:
            out.write("\n".join(lines) + "\n")
        assert len(self.entries) < 16384 and total + len(outputs) < 16384
        return len(self.entries), total


# Path setups

def four_modes_a():
    return [
        Mode(64, 0, 1, 4, spread=200, points=decaying(9000, 3000)),
        Mode(64, 3, 2, 6, spread=30, shift=15.0, slope=0.5, points=decaying(6000, 1500)),
        Mode(64, 130, 3, 8, spread=5, shift=-40.0, points=[3000, 5000, 7000, 5000, 4000, 3000, 2000, 1000]),
        Mode(64, 320, 3, 11, spread=1, shift=2.5, slope=-0.25, points=decaying(4000, 500)),
    ]


def four_modes_b():
    return [
        Mode(100, 0, 1, 5, spread=100, shift=-7.0, points=decaying(7000, 2000)),
        Mode(50, 90, 4, 4, spread=400, slope=3.0, points=decaying(5000, 5000)),
        Mode(70, 200, 2, 7, spread=12, shift=60.0, points=decaying(2000, 6000)),
        Mode(36, 350, 4, 13, spread=0.1, shift=0.4, points=decaying(3000, 1000)),
    ]


# Model gains, for streams that steer the sums

def next_gains(words, path):
    """Tap gains (hI, hQ) that the next sample of a path gets, in tap order."""
    # The model keeps its tap gains to itself, so its rotation is wrapped for
    # one sample to catch them.
    import chsim_model
    core = chsim_model.Core()
    for word in words:
        core.push(*word)
    plain = chsim_model.rotate
    gains = []

    def keep(q, cosine, sine):
        gains.append(plain(q, cosine, sine))
        return gains[-1]

    chsim_model.rotate = keep
    try:
        core.push(0, path, 0)
    finally:
        chsim_model.rotate = plain
    return gains[-1]


def full_scale(sign):
    return 32767 if sign > 0 else -32768


def steered(gain_i, gain_q, target):
    """Sample that adds a tap's largest term to accI (target 'I') or accQ ('Q'), of either sign."""
    sign = -1 if target.startswith("-") else 1
    i_sign = 1 if gain_i >= 0 else -1
    q_sign = 1 if gain_q >= 0 else -1
    if target.endswith("Q"):
        x_i, x_q = sign * q_sign, sign * i_sign
    else:
        x_i, x_q = sign * i_sign, -sign * q_sign
    return (full_scale(x_i) & 0xFFFF) | (full_scale(x_q) & 0xFFFF) << 16


# Cases

def workload():
    case = Case("workload", limit_us=600)
    case.playback(skip_gaps=True, rate=True)
    case.config(0, four_modes_a())
    case.config(1, four_modes_b())
    for _ in range(56):
        case.sample(0)
        case.sample(1)
    return case


def latency():
    case = Case("latency", limit_us=400)
    case.config(0, [Mode(256, 0, 1, 5, spread=50, shift=11.0, points=decaying(4000, 1000))])
    case.config(1, four_modes_a())
    case.gap(300)
    case.playback(latency=True)
    for k in range(8):
        for path in (0, 1):
            # some samples carry a commit
            if k % 3 == 2:
                case.packet(path, 0x05, [phase_word(7.0 * k + path)])
                case.gap(20)
            case.gap(1 + (5 * k + 3 * path) % 7)
            case.sample(path)
            case.drain()
    return case


def config_order_stream(case):
    case.config(0, [Mode(60, 0, 1, 4, spread=300, points=decaying(8000, 2000)),
                    Mode(40, 61, 5, 5, spread=100, shift=20.0, slope=1.5)])
    case.config(1, [Mode(80, 1, 2, 4, spread=250, shift=-5.0)])
    case.gap(300)
    for _ in range(4):
        case.sample(0)
        case.sample(1)

    # P1, S1, P2, S2 on an idle lane
    case.gap(200)
    case.packet(0, 0x05, [phase_word(33.0), phase_word(-2.0), 2000])
    case.sample(0)
    case.packet(0, 0x00, [4 | 2 << 16, 50 | 6 << 16])
    case.sample(0)
    case.sample(0)
    case.sample(1)

    # The same on a busy lane
    case.gap(200)
    for _ in range(6):
        case.sample(0)
    case.packet(0, 0x05, [phase_word(-70.0)])
    case.sample(0)
    case.packet(0, 0x20, [12000 | 4000 << 16, 9000 | 3000 << 16])
    case.sample(0)
    case.sample(0)

    # A mode written whole, then changed a few words at a time
    case.gap(200)
    case.mode_words(1, 1, Mode(30, 170, 3, 5, spread=60, shift=8.0, points=decaying(10000, 4000)))
    case.sample(1)
    case.packet(1, 0x0D, [phase_word(-30.0)])
    case.sample(1)
    case.sample(1)
    case.packet(1, 0x25, [2000 | 15000 << 16])
    case.sample(1)
    case.packet(1, 0x09, [20 | 5 << 16])
    case.sample(1)
    case.sample(1)

    # Packets with no sample of their path between them
    case.packet(0, 0x10, Mode(24, 300, 8, 4, spread=150).words())
    case.sample(1)
    case.packet(0, 0x28, Mode(24, points=decaying(12000, 12000)).point_words())
    case.packet(1, 0x05, [phase_word(90.0), phase_word(4.0)])
    case.packet(0, 0x15, [phase_word(1.0)])
    case.sample(0)
    case.sample(1)
    for _ in range(5):
        case.sample(0)
        case.sample(1)


def config_order():
    case = Case("config_order", limit_us=600)
    config_order_stream(case)
    case.drain()
    case.reset(cycles=16, trigger=AFTER_OUTPUTS)
    case.playback(skip_gaps=True)
    config_order_stream(case)
    return case


def broken():
    case = Case("broken", limit_us=1200)
    case.config(0, [Mode(20, 2, 3, 5, spread=80, shift=3.0)])
    case.config(1, [Mode(8, 0, 1, 4, spread=200)])
    case.gap(300)
    case.sample(0)
    case.sample(1)
    case.status()
    case.gap(60)

    # Truncated packet, ended by a sample, then a good one
    case.word(1, 0, header(0x05, 4, 0))
    case.word(1, 0, phase_word(500.0))
    case.word(1, 0, phase_word(1.0))
    case.sample(0)
    case.packet(0, 0x05, [phase_word(-9.0)])
    case.sample(0)
    case.status()
    case.gap(60)

    # Bad headers; the words behind each are dropped, a valid-looking header too
    case.word(1, 0, header(0x01, 1, 1, reserved=0x04))
    case.word(1, 0, header(0x01, 1, 1))
    case.word(1, 0, 3 | 4 << 16)
    case.sample(1)
    for bad in (header(0x00, 0, 0), header(0x00, 17, 0), header(0x28, 9, 0), header(0x30, 1, 0),
                header(0x00, 1, 2), header(0x00, 1, 3), header(0x00, 1, 0, op=1),
                status_header() | 1 << 18):
        case.word(1, 0, bad)
        case.word(1, 0, 1 | 4 << 16)
        case.sample(0)
    case.status()
    case.gap(60)

    # Overlong packet: the extra word is read as a broken header
    case.word(1, 0, header(0x05, 1, 0))
    case.word(1, 0, phase_word(25.0))
    case.word(1, 0, 0x7FFC0000)
    case.word(1, 0, header(0x09, 1, 0))
    case.sample(0)
    case.sample(1)
    case.status()
    case.gap(60)

    # Commit check: each rule failed, then its limits met
    for words in ([(0x08, [500 | 2 << 16, 7 | 4 << 16])],
                  [(0x10, [0 | 1 << 16, 240 | 4 << 16])],
                  [(0x08, [0 | 1 << 16, 257 | 4 << 16])],
                  [(0x01, [20 | 3 << 16])],
                  [(0x01, [20 | 14 << 16])],
                  [(0x01, [20 | 0 << 16])]):
        for address, data in words:
            case.packet(0, address, data)
        case.sample(0)
        case.sample(0)
    case.status()
    case.gap(60)
    case.packet(0, 0x08, [275 | 1 << 16, 236 | 13 << 16, 900, 0x3FFFF & -130000, 64500])
    case.packet(0, 0x01, [20 | 4 << 16])
    case.packet(0, 0x19, [0 | 15 << 16])
    case.sample(0)
    case.sample(0)
    case.packet(0, 0x08, [276 | 1 << 16])
    case.sample(0)
    case.packet(0, 0x08, [10 | 1 << 16, 30 | 13 << 16])
    case.sample(0)
    case.sample(0)
    case.status()
    case.gap(60)

    # A rejected mode, then a valid packet for another mode
    case.packet(0, 0x10, [5 | 1 << 16, 4 | 14 << 16])
    case.sample(0)
    case.packet(0, 0x18, Mode(4, 40, 5, 4, spread=300, shift=-13.0).words())
    case.packet(0, 0x2C, Mode(4, points=decaying(16000, 8000)).point_words())
    case.sample(0)
    case.sample(0)
    case.packet(1, 0x01, [8 | 2 << 16])
    case.sample(1)
    case.sample(1)

    # Samples for paths without a lane
    case.sample(2)
    case.sample(3)
    case.sample(2)
    case.sample(0)
    case.status()
    case.gap(60)

    # A status word held back by the output. Eleven samples fill the output
    # register and FIFO, so the word waits while the words behind its request
    # fail commits, are dropped or break a packet. It must count none of them.
    case.drain()
    case.playback(ready=READY_HELD)
    for _ in range(5):
        case.sample(0)
        case.sample(1)
    case.sample(0)
    case.gap(200)
    case.packet(0, 0x01, [20 | 14 << 16])
    case.packet(1, 0x01, [8 | 3 << 16])
    case.status()
    case.sample(0)
    case.sample(1)
    case.sample(2)
    case.sample(3)
    case.sample(2)
    case.word(1, 0, header(0x00, 0, 1))
    case.sample(1)
    case.gap(150)
    case.playback()
    case.status()
    case.gap(60)

    # Counters saturate: broken packets and dropped samples
    for k in range(258):
        case.word(1, 0, header(0x31 + k % 8, 1, 0))
        case.sample(2 + k % 2)
    case.status()
    case.gap(60)

    # Failed commits on path 1 saturate too
    for k in range(258):
        case.packet(1, 0x09, [1 | (14 + k % 2) << 16])
        case.sample(1)
    case.status()
    case.gap(60)
    case.packet(1, 0x00, [1 | 1 << 16, 4 | 4 << 16])
    for _ in range(4):
        case.sample(0)
        case.sample(1)
    case.status()
    return case


def boundary():
    case = Case("boundary", limit_us=400)
    case.playback(skip_gaps=True)
    case.config(0, [Mode(30, 0, 2, 4, spread=300, shift=5.0, points=decaying(9000, 3000)),
                    Mode(20, 1, 3, 5, spread=120, slope=2.0),
                    Mode(10, 7, 11, 4, spread=500, shift=-22.0)])
    case.config(1, [Mode(40, 0, 1, 4, spread=250),
                    Mode(), Mode(),
                    Mode(10, 50, 5, 6, spread=80, shift=3.0)])
    for n in range(56):
        if n == 16:
            # no init, on an update sample of path 1
            case.packet(1, 0x05, [phase_word(-17.0), phase_word(0.75)])
            case.packet(1, 0x20, Mode(points=decaying(3000, 12000)).point_words())
        if n == 21:
            # new Doppler spread for mode 1 of path 0
            b0, a1, a2 = doppler_coefficients(40.0, 5)
            case.packet(0, 0x0A, [b0, a1 & 0x3FFFF, a2 & 0x3FFFF])
        if n == 30:
            # tap count of a lower mode moves the state of the modes above
            case.packet(0, 0x01, [26 | 4 << 16])
        if n == 33:
            case.packet(1, 0x19, [10 | 5 << 16])
        if n == 40:
            case.packet(0, 0x0D, [phase_word(44.0)])
            case.packet(1, 0x00, [0 | 2 << 16])
        case.sample(0)
        case.sample(1)
    return case


def doppler():
    case = Case("doppler", limit_us=600)
    case.playback(skip_gaps=True)
    case.config(0, [Mode(6, 0, 2, 13, spread=0.1, shift=0.3, points=decaying(16000, 8000)),
                    Mode(6, 1, 3, 9, spread=10.0, shift=-12.0, slope=1.0, points=decaying(12000, 6000))])
    case.config(1, [Mode(3, 0, 1, 9, spread=10.0)])
    for n in range(530):
        case.sample(0)
        if n % 40 == 0:
            case.sample(1)
    return case


def taps():
    case = Case("taps", limit_us=1500)
    case.playback(skip_gaps=True)
    case.config(0, [Mode(), Mode(), Mode(1, 3, 0, 4, spread=300, shift=100.0, points=[30000] * 8)])
    for _ in range(30):
        case.sample(0, amplitude=30000)
        case.sample(1, amplitude=30000)
    case.packet(0, 0x11, [0 | 4 << 16])
    case.packet(1, 0x18, Mode(1, 0, 0, 4, spread=300, points=[40000] * 8).words())
    case.packet(1, 0x2C, Mode(1, points=[40000] * 8).point_words())
    for _ in range(24):
        case.sample(0, amplitude=30000)
        case.sample(1, amplitude=30000)
    case.packet(0, 0x18, Mode(1, 511, 0, 13, spread=0.1).words())
    for _ in range(6):
        case.sample(0, amplitude=30000)

    # Full-scale sums on path 1. With a1 = a2 = -2 the filters reach full
    # scale within a few updates and stay there. Each window of 128 samples is
    # chosen from the model's tap gains so that its last sample drives one
    # accumulator to about +-2^38, and the upper accumulator bits carry and
    # borrow on the way. Gains do not depend on the samples, so zeros stand in
    # for the window when they are looked up.
    growing = (0x3FFFF, -(1 << 17), -(1 << 17))
    case.config(1, [Mode(96, 0, 1, 4, coefficients=growing,
                         points=[65535, 65535, 65520, 65535, 65535, 65408, 65535, 65535]),
                    Mode(32, 96, 1, 4, coefficients=growing, shift=31250.0, slope=15625.0,
                         points=[65535] * 8)])
    for target in ("Q", "-Q", "I", "-I"):
        gain_i, gain_q = next_gains(case.segments[-1] + [(0, 1, 0)] * 127, 1)
        for delay in range(127, -1, -1):
            case.word(0, 1, steered(gain_i[delay], gain_q[delay], target))
    return case


def backpressure():
    case = Case("backpressure", limit_us=1500)
    case.config(0, [Mode(40, 0, 3, 4, spread=300, shift=7.0, points=decaying(9000, 3000))])
    case.config(1, [Mode(14, 2, 1, 4, spread=200), Mode(10, 20, 5, 5, spread=60, slope=-1.0)])
    case.playback(random_valid=True, ready=READY_RANDOM)
    for n in range(30):
        case.sample(0)
        case.sample(1)
        if n % 10 == 9:
            case.status()
    case.playback(random_valid=True, ready=READY_STALLS)
    for n in range(90):
        case.sample(0)
        case.sample(1)
        if n % 30 == 29:
            case.status()
    return case


def traffic(case, count):
    for _ in range(count):
        case.sample(0)
        case.sample(1)


def reset():
    case = Case("reset", limit_us=800)
    case.playback(skip_gaps=True)
    case.word(1, 0, header(0x00, 0, 0))
    case.sample(0)
    case.config(0, [Mode(64, 0, 1, 4, spread=200, shift=9.0)])
    case.config(1, [Mode(32, 5, 2, 5, spread=100)])
    traffic(case, 20)
    case.reset(cycles=16, offset=5, tail=[(0, 0, 0x12345678), (0, 1, 0x0BADF00D), (1, 0, header(0, 1, 0))])

    # Registers are back to zero: no taps, clear counters
    case.sample(0)
    case.sample(1)
    case.status()
    case.sample(1)
    case.config(0, [Mode(16, 0, 3, 4, spread=300)])
    case.config(1, [Mode(48, 1, 1, 4, spread=300, slope=5.0)])
    case.playback(skip_gaps=True, ready=READY_RANDOM)
    traffic(case, 12)
    case.reset(cycles=40, offset=20, tail=[(0, 0, 0x11112222), (0, 1, 0x33334444)])

    case.sample(0)
    case.config(0, [Mode(100, 0, 2, 4, spread=300)])
    case.config(1, [Mode(20, 0, 5, 4, spread=300)])
    case.playback(skip_gaps=True)
    traffic(case, 8)
    case.reset(cycles=300, offset=2)

    case.sample(1)
    case.config(1, [Mode(30, 2, 1, 4, spread=300, shift=-3.0)])
    case.config(0, [Mode(10, 0, 1, 4, spread=300)])
    traffic(case, 10)
    case.status()
    return case


def reset_sweep():
    case = Case("reset_sweep", limit_us=1200)
    trials = [(AFTER_ACCEPT, offset, path) for offset in range(12) for path in (0, 1, 0)]
    trials += [(BEFORE_OUTPUT, offset, path) for offset in range(16) for path in (0, 1, 1)]
    for number, (trigger, offset, path) in enumerate(trials):
        case.packet(path, 0x00, Mode(1, 0, 0, 4, shift=1000.0 + 37 * number).words()[:6])
        case.packet(path, 0x20, [20000 | 20000 << 16])
        case.sample(path, amplitude=30000)
        case.drain()
        case.gap(number % 5)
        case.sample(path, amplitude=30000)
        case.reset(cycles=16, trigger=trigger, offset=offset,
                   tail=[(0, path, 0x7FFF7FFF), (0, 1 - path, 0x80008000)])
    case.config(0, [Mode(12, 0, 1, 4, spread=300)])
    case.config(1, [Mode(12, 0, 1, 4, spread=300)])
    traffic(case, 6)
    return case


def random_start():
    case = Case("random_start", reset_cycles=16, limit_us=200)
    case.playback(skip_gaps=True)
    case.sample(0)
    case.status()
    case.config(0, [Mode(20, 0, 1, 4, spread=300, shift=9.0)])
    case.config(1, [Mode(20, 3, 2, 4, spread=300)])
    traffic(case, 10)
    case.status()
    return case


def commit():
    case = Case("commit", limit_us=800)
    case.playback(skip_gaps=True, rate=True)
    case.config(0, [Mode(250, 0, 1, 4, spread=150, shift=6.0, points=decaying(9000, 2000)),
                    Mode(), Mode(),
                    Mode(6, 0, 1, 6, spread=20, shift=-9.0, points=decaying(7000, 3000))])
    case.config(1, [Mode(244, 0, 1, 5, spread=60, shift=-3.0, points=decaying(8000, 3000)),
                    Mode(6, 0, 1, 8, spread=5, shift=21.0, slope=0.5, points=decaying(5000, 1000)),
                    Mode(),
                    Mode(6, 2, 2, 7, spread=10, shift=4.0, points=decaying(6000, 6000))])

    # Rate: every sample commits a one-word packet of its own path. The words
    # rotate over shifts, a slope, breakpoint pairs, b0 and delays. The last
    # taps of a sample are still in the pipeline at the commit and read recent
    # samples, and a packet is copied while the sample before its own is still
    # in its sweep.
    b0, _, _ = doppler_coefficients(8, 8)
    for k in range(56):
        address, value = [(0x05, phase_word(6.0 + 0.5 * k)),
                          (0x2F, (3000 + 70 * k) | (5000 - 60 * k) << 16),
                          (0x18, (k % 4) | (1 + k % 3) << 16),
                          (0x1D, phase_word(-9.0 + 0.75 * k))][k % 4]
        case.packet(0, address, [value])
        case.sample(0)
        address, value = [(0x0D, phase_word(21.0 - k)),
                          (0x05, phase_word(-3.0 + 0.25 * k)),
                          (0x08, (k % 4) | (1 + k % 3) << 16),
                          (0x0E, phase_word(0.5 + 0.125 * k)),
                          (0x25, (7000 - 50 * k) | (6000 + 40 * k) << 16),
                          (0x18, (3 - k % 4) | (2 - k % 2) << 16),
                          (0x2D, (4000 + 30 * k) | (6000 - 20 * k) << 16),
                          (0x0A, b0 + k)][k % 8]
        case.packet(1, address, [value])
        case.sample(1)
    case.drain()

    # Latency: a sample directly behind a packet of its path at an idle lane
    case.config(0, [Mode(256, 0, 1, 5, spread=50, shift=11.0, points=decaying(4000, 1000))])
    case.config(1, [Mode(128, 0, 1, 4, spread=200, points=decaying(9000, 4000)),
                    Mode(128, 130, 2, 6, spread=30, shift=-8.0, points=decaying(6000, 1500))])
    case.gap(300)
    case.playback(latency=True)
    case.sample(0)
    case.sample(1)
    case.drain()

    # Each packet's last word is accepted one stream cycle before its sample,
    # and every trial keeps 256 taps. The packets at 0x00 and 0x02 move taps
    # between modes, and the one at 0x02 ends on the counts of modes 1 and 2,
    # which the commit check reads.
    profiles = [decaying(12000, 3000), decaying(2000, 9000),
                [4000, 6000, 8000, 6000, 5000, 4000, 3000, 2000], decaying(16000, 16000)]
    points = [word for shape in profiles for word in Mode(points=shape).point_words()]
    split = (Mode(200, 0, 1, 5, spread=80, shift=11.0, points=profiles[0]).words()
             + Mode(56, 210, 1, 7, spread=10, shift=-30.0, slope=0.25).words())
    spread = (Mode(200, 0, 1, 5, spread=120, shift=13.0).words()[2:]
              + Mode(20, 300, 3, 6, spread=40, slope=-1.0).words()
              + Mode(36, 400, 3, 9, spread=4).words()[:2])
    trials = [
        (0, 0x20, points),
        (0, 0x00, split),
        (0, 0x02, spread),
        (0, 0x20, points[::-1]),
        (0, 0x09, [20 | 4 << 16]),
        (0, 0x11, [36 | 10 << 16, 0x3FFF, 0x3FFFF & -0x1F000, 0xF800, phase_word(2.0)]),
        (1, 0x20, points[8:] + points[:8]),
        (1, 0x00, Mode(156, 0, 2, 4, spread=250).words()
                  + Mode(100, 320, 1, 6, spread=30, shift=-8.0).words()),
        (1, 0x02, Mode(156, 0, 2, 4, spread=180).words()[2:]
                  + Mode(60, 320, 2, 5, spread=60).words()
                  + Mode(40, 440, 1, 12, spread=0.5).words()[:2]),
        (1, 0x0D, [phase_word(40.0), phase_word(-2.0), 4000]),
    ]
    for path, address, data in trials:
        case.gap(20)
        case.packet(path, address, data)
        case.sample(path)
        case.drain()
    return case


CASES = [workload, latency, config_order, broken, boundary, doppler, taps, backpressure,
         reset, reset_sweep, random_start, commit]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    from chsim_model import run
    os.makedirs(args.out, exist_ok=True)
    for make in CASES:
        if args.cases and make.__name__ not in args.cases:
            continue
        case = make()
        entries, words = case.write(args.out, run)
        print("%-14s %5d entries %5d expected words %d segments" % (case.name, entries, words, len(case.segments)))


if __name__ == "__main__":
    main()
