# ============================================================================
# cases.py : stimulus of every testbench run
# ============================================================================

import cmath
import copy
import math
import random

from alytus_model import (
    CLK_PERIOD_NS, DATA_COUNT, DATA_EQUAL, HALF, Burst, Config, ModelError, Stimulus, Timeline,
    code_chips, config_word,
    descriptor_word, expected_output,
    end_of_list_word, grid_restart_word, sat, RESET_BOTH, RESET_CLK, RESET_SMP,
    SYM_ALWAYS, SYM_RANDOM, SYM_SLOW, SYM_SPELLS)


# ============================================================================
# Transmitted bursts and sample synthesis
# ============================================================================

class AirBurst:
    """A burst as transmitted, with the estimates its descriptor carries."""

    def __init__(self, offset, seed, channel, data, estimates=None):
        self.offset = offset
        self.seed = seed
        self.channel = [tuple(h) for h in channel]
        self.data = [tuple(d) for d in data]
        self.estimates = [tuple(h) for h in (estimates or channel)]

    def descriptor(self):
        return Burst(self.offset, self.seed, self.estimates)


def complex_point(rng, low, high):
    radius = rng.uniform(low, high)
    angle = rng.uniform(0.0, 2.0 * math.pi)
    value = cmath.rect(radius, angle)
    return (sat(int(round(value.real)), -16, 15), sat(int(round(value.imag)), -16, 15))


def random_bursts(rng, count, magnitude=(4.0, 6.0), amplitude=1, offsets=None, exact=True):
    bursts = []
    for i in range(count):
        offset = rng.randrange(HALF) if offsets is None else offsets[i]
        seed = rng.randrange(2048)
        channel = [complex_point(rng, *magnitude) for _ in range(4)]
        data = [(rng.choice((-amplitude, amplitude)), rng.choice((-amplitude, amplitude)))
                for _ in range(32)]
        estimates = channel
        if not exact:
            estimates = [(sat(h[0] + rng.randint(-1, 1), -16, 15), sat(h[1] + rng.randint(-1, 1), -16, 15))
                         for h in channel]
        bursts.append(AirBurst(offset, seed, channel, data, estimates))
    return bursts


def burst_signal(burst):
    """Per-sample contribution of one burst, positions 0 to 2,047."""
    chips = code_chips(burst.seed)
    signal_i = [0] * HALF
    signal_q = [0] * HALF
    for m in range(32):
        h_i, h_q = burst.channel[m >> 3]
        d_i, d_q = burst.data[m]
        a_i = h_i * d_i - h_q * d_q
        a_q = h_i * d_q + h_q * d_i
        for j in range(64):
            c_i, c_q = chips[j >> 1]
            signal_i[64 * m + j] = a_i * c_i - a_q * c_q
            signal_q[64 * m + j] = a_i * c_q + a_q * c_i
    return signal_i, signal_q


class Epoch:
    """Bursts on the air for one grid, and the samples they give."""

    def __init__(self, rng, noise):
        self.rng = rng
        self.noise = noise
        self.air = {}
        self.halves = {}

    def add(self, window, bursts):
        if window in self.halves or window + 1 in self.halves:
            raise ModelError("bursts of window %d added after its samples were made" % window)
        self.air.setdefault(window, []).extend(bursts)

    def half(self, index):
        if index not in self.halves:
            total_i = [0] * HALF
            total_q = [0] * HALF
            for window in (index - 1, index):
                for burst in self.air.get(window, []):
                    signal_i, signal_q = burst_signal(burst)
                    start = HALF * (window - index) + burst.offset
                    for j in range(HALF):
                        n = start + j
                        if 0 <= n < HALF:
                            total_i[n] += signal_i[j]
                            total_q[n] += signal_q[j]
            noise = self.noise(index) if callable(self.noise) else self.noise
            words = []
            for n in range(HALF):
                value_i = total_i[n]
                value_q = total_q[n]
                if noise:
                    value_i += self.rng.randint(-noise, noise)
                    value_q += self.rng.randint(-noise, noise)
                value_i = sat(value_i, -128, 127)
                value_q = sat(value_q, -128, 127)
                words.append(((value_q & 0xFF) << 8) | (value_i & 0xFF))
            self.halves[index] = words
        return self.halves[index]


# ============================================================================
# Case builder
# ============================================================================

class Builder:
    def __init__(self, name, lanes, seed, noise=3, revision="base"):
        self.lanes = lanes
        self.capacity = 4 * lanes
        self.rng = random.Random(seed)
        self.stimulus = Stimulus(name, lanes, seed)
        self.stimulus.revision = revision
        self.noise = noise
        self.epoch = Epoch(random.Random(seed * 7 + 1), noise)
        self.grid = 0

    def air(self, window, bursts):
        self.epoch.add(window, bursts)
        return bursts

    def drive_to(self, half, offset):
        """Drive samples until sample 2,048 half + offset of the grid has been driven."""
        target = HALF * half + offset + 1
        if target < self.grid:
            raise ModelError("drive_to(%d, %d) goes back in time" % (half, offset))
        while self.grid < target:
            index = self.grid // HALF
            words = self.epoch.half(index)
            self.stimulus.samples.append(words[self.grid % HALF])
            self.grid += 1

    def packet(self, word, during=False, caught=False):
        self.stimulus.packet(word, during, caught)

    def marker(self, junk=0, during=False):
        self.packet(grid_restart_word(junk), during)

    def config(self, config, junk=0, during=False, caught=False):
        self.stimulus.packet(config_word(config, junk, self.stimulus.revision), during, caught)

    def send_list(self, window, bursts=None, name=None, extra=0, junk=0, during=False):
        if bursts is None:
            bursts = self.epoch.air.get(window, [])
        for burst in bursts:
            self.packet(descriptor_word(burst.descriptor()), during)
        for _ in range(extra):
            spare = random_bursts(self.rng, 1)[0]
            self.packet(descriptor_word(spare.descriptor()), during)
        self.packet(end_of_list_word(window if name is None else name, junk), during)

    def descriptors(self, bursts):
        for burst in bursts:
            self.packet(descriptor_word(burst.descriptor()))

    def end_of_list(self, window, junk=0):
        self.packet(end_of_list_word(window, junk))

    def reset(self, kind, phase, length, delta_ps):
        self.stimulus.reset(kind, phase, length, delta_ps)
        if kind != RESET_CLK:
            self.epoch = Epoch(random.Random(self.rng.randrange(1 << 30)), self.noise)
            self.grid = 0

    def junk(self):
        return self.rng.getrandbits(62)

    def build(self):
        self.stimulus.end()
        return self.stimulus


def power_up(builder, config=None):
    """Grid restart after the ignore period, then the first configuration."""
    builder.drive_to(0, 15)
    builder.marker(builder.junk())
    if config is not None:
        builder.config(config, builder.junk())


# ============================================================================
# Cases
# ============================================================================

def case_workload(lanes):
    """Full capacity, three stages, several windows at the carrier rate."""
    b = Builder("workload", lanes, 101)
    windows = 5
    for w in range(windows + 1):
        b.air(w, random_bursts(b.rng, b.capacity, magnitude=(3.0, 5.0), exact=False))
    b.stimulus.sym_mode(SYM_SPELLS, 1500, 400)
    b.stimulus.desc_mode(3)
    power_up(b, Config(3, (96, 112, 160, 208), 11))
    for w in range(windows):
        b.drive_to(w + 1, 100)
        b.send_list(w, junk=b.junk())
    b.drive_to(windows + 1, 200)
    b.stimulus.figures = True
    return b.build()


def case_slow_consumer(lanes):
    """A decoder slower than required: bursts and windows are lost."""
    b = Builder("slow_consumer", lanes, 202)
    windows = 7
    for w in range(windows + 1):
        b.air(w, random_bursts(b.rng, 2 * lanes, magnitude=(5.0, 8.0)))
    b.stimulus.sym_mode(SYM_SLOW, 400)
    power_up(b, Config(1, (128, 192, 0, 0), 13))
    for w in range(windows):
        b.drive_to(w + 1, 100)
        b.send_list(w)
        if w == 3:
            b.drive_to(w + 1, 1000)
            b.stimulus.sym_mode(SYM_SLOW, 30000)

    # smp_rst_n while two finished windows wait for the decoder; their
    # deadlines are the starts of the new grid's first two windows
    b.drive_to(windows, 1200)
    b.reset(RESET_SMP, 1, 8, 1500)
    for w in range(3):
        b.air(w, random_bursts(b.rng, 2 * lanes, magnitude=(5.0, 8.0)))
    b.marker(b.junk())
    for w in range(3):
        b.drive_to(w + 1, 100)
        b.send_list(w)
    b.drive_to(3, 1000)
    b.stimulus.sym_mode(SYM_ALWAYS)
    b.drive_to(4, 1100)
    b.stimulus.expect_loss = True
    return b.build()


def case_descriptors(lanes):
    """Discard period, configuration timing, irregular lists, list wait and backpressure."""
    b = Builder("descriptors", lanes, 303)
    cap = b.capacity
    b.air(0, random_bursts(b.rng, 5, magnitude=(6.0, 8.0)))
    b.air(1, random_bursts(b.rng, cap, magnitude=(3.0, 5.0)))
    b.air(2, random_bursts(b.rng, 3, magnitude=(6.0, 8.0)))
    b.air(3, random_bursts(b.rng, 2, magnitude=(6.0, 8.0)))
    b.air(4, random_bursts(b.rng, 2 * lanes, magnitude=(4.0, 7.0)))
    b.air(5, random_bursts(b.rng, cap, magnitude=(3.0, 5.0)))
    b.air(6, random_bursts(b.rng, 3, magnitude=(6.0, 8.0)))
    b.air(8, random_bursts(b.rng, 2, magnitude=(6.0, 8.0)))
    b.stimulus.sym_mode(SYM_RANDOM, 160)
    b.stimulus.desc_mode(4)

    # packets before the first grid restart after power-on are discarded
    b.drive_to(0, 15)
    b.config(Config(1, (7, 7, 7, 7), 4), b.junk())
    b.send_list(0, bursts=random_bursts(b.rng, 3), junk=b.junk())
    b.marker(b.junk())

    # window 0: plain list, default configuration
    b.drive_to(1, 100)
    b.send_list(0, junk=b.junk())

    # window 1: oversized, late, duplicate and early lists, a grid restart
    b.drive_to(2, 100)
    b.config(Config(0, (64, 0, 255, 1), 11), b.junk())
    b.drive_to(2, 150)
    b.send_list(1, extra=5, junk=b.junk())
    b.drive_to(2, 700)
    b.send_list(0, bursts=random_bursts(b.rng, 2), junk=b.junk())
    b.drive_to(2, 800)
    b.send_list(3, bursts=random_bursts(b.rng, 1), junk=b.junk())
    b.drive_to(2, 900)
    b.marker(b.junk())
    b.drive_to(2, 1100)
    b.send_list(1, bursts=random_bursts(b.rng, 2), junk=b.junk())

    # window 2: rejected count saturates, list closed during the wait
    b.drive_to(3, 300)
    b.config(Config(1, (128, 144, 0, 0), 13), b.junk())
    names = [0, 4, 1, 0x8001, 0x8002, 0xFFFF, 5, 1, 0x7FFF]
    for i, name in enumerate(names):
        b.drive_to(3, 500 + 100 * i)
        b.send_list(name, bursts=random_bursts(b.rng, i % 2), junk=b.junk())
    b.drive_to(4, 6)
    b.send_list(2, junk=b.junk())

    # window 3: no list, its list comes after the wait and is late; a list two
    # ahead of the waiting window is early
    b.drive_to(4, 200)
    b.config(Config(2, (128, 128, 128, 0), 13), b.junk())
    b.drive_to(5, 6)
    b.send_list(5, bursts=random_bursts(b.rng, 1), junk=b.junk())
    b.drive_to(5, 30)
    b.send_list(3, junk=b.junk())

    # window 4: long window, then a list that waits for a free slot
    b.drive_to(5, 100)
    b.config(Config(3, (128, 140, 120, 100), 13), b.junk())
    b.drive_to(5, 200)
    b.send_list(4, junk=b.junk())
    b.drive_to(6, 100)
    b.send_list(5, extra=70, junk=b.junk())
    b.config(Config(0, (90, 128, 128, 128), 12), b.junk())
    b.drive_to(6, 300)
    b.send_list(6, junk=b.junk())

    # window 6, then an empty list and a window after it
    b.drive_to(7, 100)
    b.config(Config(3, (128, 180, 90, 30), 13), b.junk())
    b.drive_to(8, 100)
    b.end_of_list(7, b.junk())
    b.drive_to(9, 100)
    b.config(Config(1, (128, 128, 0, 0), 13), b.junk())
    b.send_list(8, junk=b.junk())
    b.drive_to(10, 100)
    b.stimulus.desc_stall = 5000
    return b.build()


def lone_burst(offset, seed, channel, symbol):
    return AirBurst(offset, seed, [channel] * 4, [symbol] * 32)


def stress_bursts(rng, count):
    bursts = []
    for i in range(count):
        channel = [(rng.choice((-16, 15)), rng.choice((-16, 15))) for _ in range(4)]
        data = [(rng.choice((-1, 1)), rng.choice((-1, 1))) for _ in range(32)]
        estimates = [(rng.choice((-16, 15)), rng.choice((-16, 15))) for _ in range(4)]
        bursts.append(AirBurst(rng.choice((0, 1, 2, 3)), 1000 + (i % 3), channel, data, estimates))
    return bursts


def case_geometry(lanes):
    """Offsets at the limits, partial loads, zero to three stages, carried sums."""
    b = Builder("geometry", lanes, 404, noise=lambda half: 0 if half < 2 else 3)
    b.air(0, [lone_burst(0, 77, (0, 8), (7, 7))])
    b.air(1, random_bursts(b.rng, 5, magnitude=(6.0, 8.0), offsets=[0, 2047, 1, 1023, 1365]))
    b.epoch.air[1][0].seed = 0
    b.epoch.air[1][1].seed = 2047
    b.air(2, [AirBurst(2047, 1234, [(0, 8), (6, 5), (-8, 1), (3, -7)],
                       [(b.rng.choice((-1, 1)), b.rng.choice((-1, 1))) for _ in range(32)])])
    b.air(3, random_bursts(b.rng, 3, magnitude=(2.5, 3.5), offsets=[0, 17, 201]))
    b.air(4, random_bursts(b.rng, lanes + 1, magnitude=(5.0, 8.0)))
    b.air(5, random_bursts(b.rng, 3, magnitude=(5.0, 8.0)))
    b.air(6, random_bursts(b.rng, 2 * lanes + 5, magnitude=(4.0, 6.0), exact=False))
    b.air(7, stress_bursts(b.rng, b.capacity))
    configs = [
        Config(3, (128, 128, 128, 128), 13),
        Config(1, (255, 255, 0, 0), 13),
        Config(2, (128, 200, 180, 0), 13),
        Config(1, (255, 240, 0, 0), 10),
        Config(0, (77, 0, 0, 0), 0),
        Config(1, (0, 1, 0, 0), 31),
        Config(1, (128, 128, 0, 0), 12),
        Config(3, (255, 255, 255, 255), 9),
    ]
    b.stimulus.sym_mode(SYM_SPELLS, 800, 200)
    b.stimulus.desc_mode(2)
    power_up(b)
    for w, config in enumerate(configs):
        b.drive_to(w + 1, 10)
        b.config(config, b.junk())
        b.send_list(w, junk=b.junk())
    b.drive_to(9, 100)
    return b.build()


def case_overrun(lanes):
    """Samples faster than the carrier: windows that cannot finish are aborted."""
    b = Builder("overrun", lanes, 505)
    cap = b.capacity
    loads = [3, cap, 3, 3, lanes, lanes + 1, lanes, 2]
    stages = [1, 3, 1, 0, 0, 1, 3, 0]
    for w, count in enumerate(loads):
        b.air(w, random_bursts(b.rng, count, magnitude=(4.0, 7.0)))
    power_up(b, Config(1, (128, 128, 128, 128), 12))
    b.stimulus.sym_mode(SYM_RANDOM, 200)
    b.drive_to(1, 100)
    b.send_list(0)
    for w in range(1, len(loads)):
        b.drive_to(w + 1, 100)
        if w != 5:
            b.send_list(w)
        b.config(Config(stages[w], (128, 150, 170, 190), 12))
        if w == 5:

            # closed about 100 cycles after the window is due, then aborted
            b.drive_to(7, 53)
            b.send_list(5)
        if w == 1:
            b.drive_to(2, 1000)
            b.stimulus.rate(2)
        if w == 3:
            b.drive_to(4, 1000)
            b.stimulus.rate(1)
    b.drive_to(len(loads) + 1, 100)
    return b.build()


def case_reset_clk(lanes):
    """rst_n alone in mid-traffic, then at the minimum length in every phase."""
    b = Builder("reset_clk", lanes, 606)
    for w in range(3):
        b.air(w, random_bursts(b.rng, 2 * lanes, magnitude=(4.0, 7.0)))
    b.air(3, random_bursts(b.rng, 2))
    b.air(4, random_bursts(b.rng, 4, magnitude=(5.0, 8.0)))
    b.air(5, random_bursts(b.rng, 3, magnitude=(5.0, 8.0)))
    b.air(6, random_bursts(b.rng, 3, magnitude=(5.0, 8.0)))
    power_up(b)
    b.drive_to(1, 100)
    b.send_list(0)
    b.drive_to(2, 100)
    b.send_list(1)
    b.drive_to(3, 100)
    b.send_list(0, bursts=random_bursts(b.rng, 1))
    b.drive_to(3, 200)
    b.send_list(2, extra=30)

    # both list slots in use, window 1 running, rejected and dropped counts pending
    b.drive_to(3, 600)
    b.reset(RESET_CLK, 3, 40, 2300)
    b.marker(b.junk(), during=True)
    b.config(Config(1, (128, 160, 0, 0), 12), b.junk(), during=True)
    b.send_list(1, bursts=b.epoch.air[3], during=True)
    b.send_list(4, during=True)
    b.drive_to(6, 100)
    b.send_list(5)
    b.drive_to(7, 100)
    b.send_list(6)

    # minimum length in each phase of the sample cadence
    for phase in range(8):
        half = 8 + 3 * phase
        b.air(half + 1, random_bursts(b.rng, 3, magnitude=(5.0, 8.0),
                                      offsets=[0, 2047, b.rng.randrange(1, 2047, 2)]))
        if phase % 2:
            b.drive_to(half, 700)
            b.config(Config(1, (3, 3, 3, 3), 5), b.junk())
        b.drive_to(half, 1000)
        b.reset(RESET_CLK, phase, 8, 700 + 1900 * phase)
        if phase % 4 == 3:

            # no grid restart yet, so these are discarded and sent again
            b.config(Config(2, (9, 9, 9, 9), 3), b.junk(), during=True)
            b.send_list(half + 1, bursts=random_bursts(b.rng, 2), during=True)
            b.drive_to(half, 1100)
            b.marker(b.junk())
            b.send_list(half + 1)
            continue
        b.marker(b.junk(), during=True)
        if not phase % 2:
            b.config(Config(phase % 4, (128, 100 + 20 * phase, 128, 200), 13), b.junk(),
                     during=True)

        # accepted before the first half-window after the reset, then freed
        # and counted as rejected when that half-window begins
        b.packet(end_of_list_word(0xFFFE), during=True)
        b.send_list(half + 1, during=True)

    # a half-window that begins 12 smp_clk cycles after rst_n rises is whole
    half = 8 + 3 * 8
    b.air(half + 1, random_bursts(b.rng, 4, magnitude=(5.0, 8.0)))
    b.drive_to(half, 2045)
    b.reset(RESET_CLK, 4, 8, 0)
    b.drive_to(half + 1, 30)
    b.marker(b.junk())
    b.config(Config(1, (128, 128, 0, 0), 13), b.junk())
    b.drive_to(half + 1, 400)
    b.send_list(half + 1)
    b.drive_to(half + 3, 100)
    return b.build()


def case_reset_smp(lanes):
    """smp_rst_n alone in mid-traffic, the discard period, every phase."""
    b = Builder("reset_smp", lanes, 707)
    for w in range(3):
        b.air(w, random_bursts(b.rng, 2 * lanes, magnitude=(4.0, 7.0)))
    power_up(b)
    b.drive_to(1, 100)
    b.send_list(0)
    b.drive_to(2, 100)
    b.send_list(1)
    b.drive_to(3, 100)
    old = b.epoch.air[2]
    b.descriptors(old[:lanes])

    # window 1 running, a rejected list and a configuration not yet used
    b.drive_to(3, 300)
    b.config(Config(2, (128, 150, 100, 0), 12))
    b.drive_to(3, 400)
    b.end_of_list(0)
    b.descriptors(old[:2])

    # list 2 open at the reset; its rest is discarded
    b.drive_to(3, 600)
    b.reset(RESET_SMP, 2, 40, 3100)
    b.descriptors(old[lanes:])
    b.end_of_list(2)
    b.config(Config(0, (1, 2, 3, 4), 5))
    b.air(0, random_bursts(b.rng, 5, magnitude=(5.0, 8.0), offsets=[0, 1, 2047, 700, 1501]))
    b.air(1, random_bursts(b.rng, 3, magnitude=(5.0, 8.0)))
    b.air(2, random_bursts(b.rng, 4, magnitude=(5.0, 8.0)))
    b.marker(b.junk())
    b.send_list(0)
    b.drive_to(1, 100)
    b.send_list(1)
    b.drive_to(2, 100)
    b.send_list(2)
    b.drive_to(4, 700)

    # minimum length in each phase of the sample cadence
    for phase in range(8):
        b.reset(RESET_SMP, phase, 8, 500 + 2000 * phase)
        if phase % 2:
            b.config(Config(0, (9, 9, 9, 9), 3))
            b.descriptors(random_bursts(b.rng, 2))
            b.end_of_list(0)
        b.air(0, random_bursts(b.rng, 3, magnitude=(5.0, 8.0),
                               offsets=[0, b.rng.randrange(1, 2047, 2), 2047]))
        b.marker()
        b.send_list(0)
        if not phase % 2:
            b.config(Config(1 + phase % 3, (128, 120 + phase, 128, 90), 13))
        b.drive_to(2, 900)
    return b.build()


def case_reset_both(lanes):
    """Both resets together at the minimum length from random states."""
    b = Builder("reset_both", lanes, 808)
    b.air(0, random_bursts(b.rng, 4, magnitude=(5.0, 8.0)))
    b.air(1, random_bursts(b.rng, lanes, magnitude=(5.0, 8.0)))
    power_up(b)
    b.drive_to(1, 100)
    b.send_list(0)
    b.drive_to(2, 100)
    b.send_list(1)
    half = 3
    for phase in range(8):

        # a random reset time that leaves the outcome independent of cycle timing
        for attempt in range(40):
            trial = copy.deepcopy(b)
            offset = trial.rng.randrange(150 if half == 3 else 700, 1850)
            trial.drive_to(half, offset)
            trial.reset(RESET_BOTH, phase, 8, trial.rng.randrange(500, 16000))
            factors = tuple(trial.rng.randrange(256) for _ in range(4))
            trial.config(Config(trial.rng.randrange(4), factors, 13), during=True)
            trial.send_list(0, bursts=random_bursts(trial.rng, 2), during=True)
            trial.marker()
            factors = tuple(trial.rng.randrange(256) for _ in range(4))
            trial.config(Config(trial.rng.randrange(4), factors, 13))
            trial.air(0, random_bursts(trial.rng, trial.rng.randrange(1, 5), magnitude=(5.0, 8.0),
                                       offsets=None if phase % 2 else [0, 2047, 1, 3]))
            load = trial.rng.choice((1, lanes, 2 * lanes))
            trial.air(1, random_bursts(trial.rng, load, magnitude=(4.0, 7.0)))
            trial.send_list(0)
            trial.drive_to(1, 100)
            trial.send_list(1)
            try:
                expected_output(trial.stimulus)
            except ModelError:
                b.rng.random()
                continue
            b = trial
            break
        else:
            raise ModelError("no usable reset time for phase %d" % phase)
        half = 2 + phase % 2
    b.drive_to(half, 1000)
    return b.build()


def case_reset_edge(lanes):
    """smp_rst_n alone just after the last sample of a whole half-window."""
    b = Builder("reset_edge", lanes, 909)
    for w in range(3):
        b.air(w, random_bursts(b.rng, lanes, magnitude=(4.0, 7.0)))
    power_up(b)
    b.drive_to(1, 100)
    b.send_list(0)
    b.drive_to(2, 100)
    b.send_list(1)

    # both halves of window 2 are whole when the grid restarts, and neither
    # may count towards a window of the new grid
    b.drive_to(3, 2047)
    b.reset(RESET_SMP, 4, 8, 1500)
    b.air(0, random_bursts(b.rng, 3, magnitude=(5.0, 8.0), offsets=[0, 2047, 1024]))
    b.air(1, random_bursts(b.rng, lanes, magnitude=(5.0, 8.0)))
    b.marker(b.junk())
    b.config(Config(2, (128, 140, 100, 0), 13), b.junk())
    b.send_list(0)
    b.drive_to(1, 100)
    b.send_list(1)

    # window 1 running at the next restart, and a list for window 1 of the
    # new grid closed as soon as the discard period ends
    b.drive_to(3, 200)
    b.reset(RESET_SMP, 1, 8, 700)
    b.marker(b.junk())
    b.end_of_list(1)
    b.air(0, random_bursts(b.rng, 2, magnitude=(5.0, 8.0)))
    b.send_list(0)
    b.drive_to(3, 100)
    return b.build()


def case_far_lists(lanes):
    """Lists closed after rst_n for windows other than the first half-window
    after it and the next, freed and rejected when that half-window begins.

    After the first reset the lists name windows 0x4000 and 0x4001 past
    half-window 2, the first that begins after it, and fill both list slots.
    The flag of half-window 2 frees them, so window 2 takes its own list and
    its status word counts 2 rejected lists.

    The second reset falls 900 samples before half-window 11, after window 8
    has ended. The sender closes the two lists it cut, for windows 9 and 10, again
    as empty lists before half-window 11 begins. Neither window can start, so
    the flag of half-window 11 frees both, and window 11 takes its list and
    counts 2 rejected lists.

    The third reset falls 900 samples before half-window 16. The list of
    window 17 is closed before that half-window begins, and an end-of-list
    for window 15 after it. Window 15 can never start, so that end-of-list
    is late and rejected, and window 16 takes its list from the other slot
    and counts 1 rejected list. Every other window takes its list."""
    b = Builder("far_lists", lanes, 1111)
    first = 2
    windows = 6
    for w in range(first, first + windows):
        b.air(w, random_bursts(b.rng, 1, magnitude=(5.0, 8.0)))
    cut = 11
    for w in range(cut - 3, cut + 3):
        b.air(w, random_bursts(b.rng, 1, magnitude=(5.0, 8.0)))
    late = 16
    for w in range(late, late + 3):
        b.air(w, random_bursts(b.rng, 1, magnitude=(5.0, 8.0)))
    power_up(b)

    # rst_n alone in the middle of the half-window before the first window
    # due; the two lists close before that window's first half begins, since
    # no window number is known yet
    b.drive_to(first - 1, 1000)
    b.reset(RESET_CLK, 3, 8, 1300)
    b.marker(b.junk(), during=True)
    b.packet(end_of_list_word(first + 0x4000, b.junk()), during=True)
    b.packet(end_of_list_word(first + 0x4001, b.junk()), during=True)

    # one burst a window, each list sent before its window is due
    for w in range(first, first + windows):
        b.drive_to(w + 1, 100)
        b.send_list(w, junk=b.junk())
    b.drive_to(cut - 2, 100)
    b.send_list(cut - 3, junk=b.junk())

    # rst_n alone after window 8, then the lists of windows 9 and 10
    # closed again as soon as desc_ready rises
    b.drive_to(cut - 1, HALF - 900)
    b.reset(RESET_CLK, 3, 8, 1300)
    b.marker(b.junk(), during=True)
    b.packet(end_of_list_word(cut - 2, b.junk()), during=True)
    b.packet(end_of_list_word(cut - 1, b.junk()), during=True)
    for w in range(cut, cut + 3):
        b.drive_to(w + 1, 100)
        b.send_list(w, junk=b.junk())

    # rst_n alone, the list of window 17 before half-window 16 begins and a
    # late end-of-list for window 15 after it
    b.drive_to(late - 1, HALF - 900)
    b.reset(RESET_CLK, 3, 8, 1300)
    b.marker(b.junk(), during=True)
    b.send_list(late + 1, junk=b.junk(), during=True)
    b.drive_to(late, 300)
    b.end_of_list(late - 1, b.junk())
    b.drive_to(late + 1, 100)
    b.send_list(late, junk=b.junk())
    b.drive_to(late + 3, 100)
    b.send_list(late + 2, junk=b.junk())
    b.drive_to(late + 4, 100)
    return b.build()


def reset_at_clk_phase(builder, kind, phase, length, offset_ns, lead_ns=0.0):
    """A reset whose edge falls offset_ns after a rising edge of clk."""
    builder.reset(kind, phase, length, 0)
    event = builder.stimulus.events[-1]
    start = Timeline(builder.stimulus).resets[-1][1]
    earliest = lead_ns + 1.0
    shift = (offset_ns - (start + earliest - 0.5 * CLK_PERIOD_NS)) % CLK_PERIOD_NS
    event.data = int(round((earliest + shift) * 1000)) | (int(round(lead_ns * 1000)) << 16)


def case_reset_smp_phases(lanes):
    """smp_rst_n alone at four phases of clk, with a descriptor waiting at the
    pins or with packets taken just before the clk domain sees the reset.

    The first four resets fall while both list slots are busy, so a
    descriptor waits at the head of the pin buffer with a configuration
    write and an end-of-list behind it, and all three must be discarded. The
    last four catch an early end-of-list and a configuration write pushed
    with the reset's edge or up to three cycles of clk ahead of it. Each may
    act or be discarded, in order, and window 0 of the next grid shows which.
    Zero-delay
    simulation cannot tear a register, so this run passes whether smp_rst_n
    reaches the clk domain directly or through a synchronizer."""
    b = Builder("reset_smp_phases", lanes, 1212)
    rounds = 8
    for grid in range(rounds + 1):
        b.air(0, random_bursts(b.rng, 3, magnitude=(5.0, 8.0)))
        b.air(1, random_bursts(b.rng, 2, magnitude=(5.0, 8.0)))
        b.air(2, random_bursts(b.rng, 2, magnitude=(5.0, 8.0)))
        if grid == 0:
            power_up(b, Config(3, (128, 140, 120, 100), 13))
        else:
            b.marker(b.junk())

        # window 0 runs while list 1 is closed, and the configuration after
        # it belongs to window 1
        b.drive_to(1, 100)
        b.send_list(0, junk=b.junk())
        if grid == rounds:
            break
        b.drive_to(2, 100)
        b.send_list(1, junk=b.junk())
        b.drive_to(2, 150)
        b.config(Config(2 + grid % 2, (128, 150 + grid, 130, 110), 12 + grid % 2), b.junk())

        # window 1 runs at the reset
        offset = (0.1 + 0.25 * (grid % 4)) * CLK_PERIOD_NS
        if grid < 4:
            b.drive_to(2, 200)
            b.send_list(2, junk=b.junk())
            b.drive_to(3, 100)
            b.descriptors(random_bursts(b.rng, 1))
            b.config(Config(0, (9, 9, 9, 9), 5), b.junk())
            b.end_of_list(3, b.junk())
            b.drive_to(3, 250)
            reset_at_clk_phase(b, RESET_SMP, 1, 8, offset)
        else:
            b.drive_to(3, 250)
            reset_at_clk_phase(b, RESET_SMP, 1, 8, offset, (0.0, 0.5, 1.5, 3.25)[grid % 4] * CLK_PERIOD_NS)
            b.packet(end_of_list_word(0x100 + grid, b.junk()), caught=True)
            b.config(Config(3, (128, 100 + grid, 90, 80), 11), b.junk(), caught=True)
    b.drive_to(2, 900)
    b.stimulus.desc_stall = 2000
    return b.build()


def case_abort_config(lanes):
    """A configuration write taken while an aborted window drains, after the
    next window has started, applies to the window after that one.

    Window 0 fills four groups, and its half-window at one sample a cycle
    ends in its last despread sweep of stage 0. Window 1's list is closed
    before window 1 becomes due, so window 1 starts at once and takes the
    configuration of stage count 1, while its first sweep waits for the cut
    sweep to drain. The write of stage count 2 reaches the pins in that
    wait, so window 2 takes it."""
    b = Builder("abort_config", lanes, 1414)
    b.air(0, random_bursts(b.rng, 4 * lanes - 2, magnitude=(3.0, 5.0)))
    b.air(1, random_bursts(b.rng, lanes - 3, magnitude=(5.0, 8.0)))
    b.air(2, random_bursts(b.rng, 3, magnitude=(5.0, 8.0)))
    power_up(b, Config(1, (128, 150, 0, 0), 11))
    b.stimulus.rate(1)
    b.drive_to(1, 100)
    b.send_list(0, junk=b.junk())
    b.drive_to(2, 100)
    b.send_list(1, junk=b.junk())

    # The write is taken about eight cycles after window 1 starts and nine
    # before the cut sweep has drained, so this case narrows the model's
    # margin around a start to two cycles.
    b.drive_to(3, 8)
    b.config(Config(2, (128, 170, 140, 0), 12), b.junk())
    b.stimulus.packet_margin_ns = 2 * CLK_PERIOD_NS
    b.stimulus.rate(2)
    b.drive_to(3, 300)
    b.send_list(2, junk=b.junk())
    b.drive_to(4, 2000)
    return b.build()


CASES = {
    "workload": case_workload,
    "slow_consumer": case_slow_consumer,
    "descriptors": case_descriptors,
    "geometry": case_geometry,
    "overrun": case_overrun,
    "reset_clk": case_reset_clk,
    "reset_smp": case_reset_smp,
    "reset_both": case_reset_both,
    "reset_edge": case_reset_edge,
    "far_lists": case_far_lists,
    "reset_smp_phases": case_reset_smp_phases,
    "abort_config": case_abort_config,
}


# ============================================================================
# Final revision cases
# ============================================================================

def misjudged_bursts(rng, count, error, magnitude=(4.0, 7.0), amplitude=1, offsets=None):
    """Bursts whose descriptor estimates are off by up to error in each component."""
    bursts = random_bursts(rng, count, magnitude=magnitude, amplitude=amplitude, offsets=offsets)
    for burst in bursts:
        burst.estimates = [(sat(h[0] + rng.randint(-error, error), -16, 15),
                            sat(h[1] + rng.randint(-error, error), -16, 15))
                           for h in burst.channel]
    return bursts


def case_final_workload(lanes):
    """Full capacity, three stages and a blend weight, at the carrier rate."""
    b = Builder("final_workload", lanes, 111, revision="final")
    windows = 5
    for w in range(windows + 1):
        b.air(w, misjudged_bursts(b.rng, b.capacity, 2, magnitude=(3.0, 5.0)))
    b.stimulus.sym_mode(SYM_SPELLS, 1500, 400)
    b.stimulus.desc_mode(3)
    power_up(b, Config(3, (96, 112, 160, 208), 11, weight=160))
    for w in range(windows):
        b.drive_to(w + 1, 100)
        b.send_list(w, junk=b.junk())
    b.drive_to(windows + 1, 200)
    b.stimulus.figures = True
    return b.build()


def case_final_estimates(lanes):
    """Weights at reset and both extremes, saturation, an empty window, zero stages."""
    b = Builder("final_estimates", lanes, 424, revision="final")

    # the estimate moves while the decisions stay (respread of the change)
    moving = AirBurst(300, 77, [(0, 8)] * 4, [(1, -1), (-1, -1), (1, 1), (-1, 1)] * 8,
                      estimates=[(0, 4), (1, 5), (-1, 4), (0, 12)])
    b.air(0, misjudged_bursts(b.rng, 5, 2, magnitude=(5.0, 8.0)))
    b.air(1, [moving] + misjudged_bursts(b.rng, 2, 3, offsets=[0, 1500]))
    b.air(2, misjudged_bursts(b.rng, lanes + 3, 4, magnitude=(4.0, 6.0)))
    b.air(3, misjudged_bursts(b.rng, 3, 1, magnitude=(6.0, 7.0), amplitude=3))
    b.air(5, misjudged_bursts(b.rng, 4, 3, magnitude=(5.0, 8.0), offsets=[0, 2047, 1, 1023]))
    b.air(6, misjudged_bursts(b.rng, 3, 3, magnitude=(5.0, 8.0)))
    b.air(7, misjudged_bursts(b.rng, b.capacity, 2, magnitude=(3.0, 5.0)))
    configs = [
        None,
        Config(3, (128, 128, 128, 128), 13, weight=128),
        Config(3, (128, 200, 180, 160), 13, weight=255),
        Config(2, (128, 255, 255, 0), 13, weight=255),
        Config(3, (128, 128, 128, 128), 13, weight=200),
        Config(1, (128, 160, 0, 0), 13, weight=200),
        Config(0, (77, 0, 0, 0), 13, weight=255),
        Config(3, (128, 140, 150, 160), 12, weight=64),
    ]
    b.stimulus.sym_mode(SYM_SPELLS, 800, 200)
    b.stimulus.desc_mode(2)
    power_up(b)
    for w, config in enumerate(configs):
        b.drive_to(w + 1, 10)
        if config is not None:
            b.config(config, b.junk())
        b.send_list(w, junk=b.junk())
    b.drive_to(9, 100)
    return b.build()


def case_final_resets(lanes):
    """The blend weight across rst_n alone, smp_rst_n alone and both."""
    b = Builder("final_resets", lanes, 929, revision="final")
    for w in range(2):
        b.air(w, misjudged_bursts(b.rng, 2 * lanes, 2))
    b.air(4, misjudged_bursts(b.rng, 4, 3, magnitude=(5.0, 8.0)))
    b.air(5, misjudged_bursts(b.rng, 2 * lanes, 2))
    power_up(b, Config(3, (128, 150, 140, 130), 13, weight=200))
    b.drive_to(1, 100)
    b.send_list(0)
    b.drive_to(2, 100)
    b.send_list(1)

    # rst_n alone while window 1 runs; window 4 keeps the reset weight
    b.drive_to(3, 600)
    b.reset(RESET_CLK, 3, 40, 2300)
    b.marker(b.junk(), during=True)
    b.send_list(4, during=True)
    b.drive_to(6, 100)
    b.config(Config(3, (128, 150, 140, 130), 13, weight=230), b.junk())
    b.send_list(5)

    # smp_rst_n alone while window 5 runs; the new grid keeps weight 230
    b.drive_to(7, 600)
    b.reset(RESET_SMP, 2, 40, 3100)
    for w in range(2):
        b.air(w, misjudged_bursts(b.rng, 3, 3, magnitude=(5.0, 8.0)))
    b.marker(b.junk())
    b.send_list(0)
    b.drive_to(1, 100)
    b.send_list(1)

    # both resets with window 1's list waiting; weight back to 0
    b.drive_to(2, 700)
    b.reset(RESET_BOTH, 5, 8, 1700)
    for w in range(2):
        b.air(w, misjudged_bursts(b.rng, 3, 3, magnitude=(5.0, 8.0)))
    b.marker(b.junk())
    b.send_list(0)
    b.drive_to(1, 100)
    b.send_list(1)
    b.drive_to(3, 100)
    return b.build()


# Channel and estimate of each slot of a lone burst of data +-1 +-j. Each
# estimate is 32 to 37 degrees off its channel, so stage 0 measures g - e
# of 6 or -7 in each component, in all four pairs.
WIDE_TURNS = (
    ((-3, 7), (-13, 9)),
    ((-3, -7), (-13, -9)),
    ((-7, -3), (-9, -13)),
    ((-8, 2), (-9, 11)),
)


def case_final_blend(lanes):
    """Weights 0, 1, 255 and between, a moving estimate, last stages, empty windows and wide turns."""
    b = Builder("final_blend", lanes, 434, noise=lambda half: 0 if half in (1, 2, 13, 14) else 3,
                revision="final")

    # window 0 lies in half 0 alone, so the lone burst of window 1 meets no
    # other signal
    b.air(0, misjudged_bursts(b.rng, lanes, 3, magnitude=(4.0, 6.0), offsets=[0] * lanes))

    # slot 3 of the lone burst changes its estimate from stage 1 to 2 while
    # its symbols stay, so only the respread of the change keeps its replica
    data = [(b.rng.choice((-1, 1)), b.rng.choice((-1, 1))) for _ in range(32)]
    b.air(1, [AirBurst(300, 77, [(-6, 7)] * 4, data, estimates=[(-6, 7)] * 3 + [(-6, 5)])])
    b.air(2, misjudged_bursts(b.rng, lanes + 3, 3, magnitude=(4.0, 7.0)))
    b.air(3, misjudged_bursts(b.rng, 5, 4, magnitude=(5.0, 8.0)))
    b.air(4, misjudged_bursts(b.rng, lanes, 3, magnitude=(4.0, 7.0)))
    b.air(5, misjudged_bursts(b.rng, 2 * lanes, 3, magnitude=(4.0, 6.0)))
    b.air(6, misjudged_bursts(b.rng, 4, 4, magnitude=(5.0, 8.0), offsets=[0, 2047, 1, 1023]))
    b.air(9, misjudged_bursts(b.rng, lanes - 2, 3, magnitude=(5.0, 8.0)))
    b.air(10, misjudged_bursts(b.rng, 5, 3, magnitude=(5.0, 8.0)))
    b.air(11, misjudged_bursts(b.rng, 4, 3, magnitude=(5.0, 8.0)))
    configs = [
        None,
        Config(3, (128, 192, 192, 192), 13, weight=128),
        Config(3, (128, 160, 140, 120), 13, weight=1),
        Config(2, (128, 200, 180, 0), 13, weight=255),
        Config(3, (128, 150, 150, 150), 12, weight=0),
        Config(1, (128, 170, 0, 0), 13, weight=100),
        Config(1, (128, 255, 0, 0), 13, weight=255),
        Config(3, (128, 128, 128, 128), 13, weight=200),
        None,
        Config(2, (96, 128, 128, 0), 13, weight=160),
    ]
    b.stimulus.sym_mode(SYM_SPELLS, 600, 200)
    b.stimulus.desc_mode(2)
    power_up(b)
    for w, config in enumerate(configs):
        b.drive_to(w + 1, 10)
        if config is not None:
            b.config(config, b.junk())
        if w != 8:
            b.send_list(w, junk=b.junk())

        # the windows after window 2 fit a half-window at twice the carrier rate
        if w == 3:
            b.drive_to(4, 1100)
            b.stimulus.rate(4)

    # window 10 is aborted in stage 2's despread sweep, about 4,900 cycles
    # after its start, and window 11 follows it with a weight
    b.drive_to(11, 10)
    b.config(Config(3, (128, 180, 160, 140), 13, weight=255), b.junk())
    b.send_list(10, junk=b.junk())
    b.drive_to(11, 2047)
    b.stimulus.rate(2)
    b.drive_to(12, 100)
    b.config(Config(1, (128, 200, 0, 0), 13, weight=200), b.junk())
    b.send_list(11, junk=b.junk())
    b.drive_to(12, 554)
    b.stimulus.rate(1)

    # window 13 runs one stage, so the estimates that it blends from
    # WIDE_TURNS derotate its symbols
    channels, estimates = zip(*WIDE_TURNS)
    pattern = [(1, -1), (-1, -1), (1, 1), (-1, 1)] * 8
    b.air(13, [AirBurst(300, b.rng.randrange(2048), channels, pattern, estimates=estimates)])
    b.drive_to(13, 0)
    b.stimulus.rate(4)
    b.drive_to(14, 100)
    b.config(Config(1, (128, 128, 0, 0), 13, weight=255), b.junk())
    b.send_list(13, junk=b.junk())
    b.drive_to(15, 100)
    return b.build()


def case_final_writeback_resets(lanes):
    """Each reset alone and both, asserted in a stage's write-back."""
    b = Builder("final_writeback_resets", lanes, 535, revision="final")
    b.air(1, misjudged_bursts(b.rng, lanes, 3, magnitude=(4.0, 7.0)))
    b.air(3, misjudged_bursts(b.rng, lanes, 3, magnitude=(4.0, 7.0)))
    b.air(4, misjudged_bursts(b.rng, 6, 3, magnitude=(5.0, 8.0)))
    b.stimulus.rate(4)
    power_up(b, Config(3, (128, 150, 140, 130), 13, weight=200))
    b.drive_to(1, 100)
    b.send_list(1)

    # rst_n alone in stage 0's despread sweep, then a new weight. The three
    # resets fall about 600, 2,800 and 4,900 cycles after their window starts,
    # inside the despread sweeps of stages 0, 1 and 2 of a one-group window.
    b.drive_to(3, 80)
    b.reset(RESET_CLK, 3, 8, 2300)
    b.marker(b.junk(), during=True)
    b.config(Config(3, (128, 170, 150, 130), 13, weight=255), b.junk(), during=True)
    b.send_list(3, during=True)

    # half 3 is cut by the reset, so list 3 is freed and counted as
    # rejected when half 4 begins
    b.drive_to(4, 100)
    b.send_list(4)

    # smp_rst_n alone in stage 1's despread sweep; the weight is kept
    b.drive_to(6, 370)
    b.reset(RESET_SMP, 5, 8, 4100)
    b.air(0, misjudged_bursts(b.rng, lanes, 3, magnitude=(4.0, 7.0)))
    b.air(1, misjudged_bursts(b.rng, 5, 3, magnitude=(5.0, 8.0)))
    b.marker(b.junk())
    b.send_list(0)
    b.drive_to(1, 100)
    b.send_list(1)

    # both in stage 2's despread sweep, then a new weight
    b.drive_to(3, 650)
    b.reset(RESET_BOTH, 2, 8, 900)
    b.air(0, misjudged_bursts(b.rng, 4, 3, magnitude=(5.0, 8.0)))
    b.marker(b.junk())
    b.config(Config(3, (128, 140, 160, 120), 13, weight=255), b.junk())
    b.send_list(0)
    b.drive_to(2, 900)
    return b.build()


AMPLITUDE_WEIGHTS = (0, 64, 128, 255)
AMPLITUDE_CONFIG = Config(3, (128, 128, 128, 128), 13)
COMPANY_DRAWS = (71, 72, 73)


def amplitude_config(weight):
    return Config(AMPLITUDE_CONFIG.stages, AMPLITUDE_CONFIG.factors, AMPLITUDE_CONFIG.shift, weight)


def amplitude_burst(rng, amplitude, offset=0, channel=(0, 8)):
    """A burst with one exact estimate in every slot and data of +-amplitude per component."""
    data = [(rng.choice((-amplitude, amplitude)), rng.choice((-amplitude, amplitude)))
            for _ in range(32)]
    return AirBurst(offset, rng.randrange(2048), [channel] * 4, data)


def company_bursts(draw, count=16):
    """Bursts of data +-3 +-3j with exact estimates of magnitude near 8 in any phase."""
    return random_bursts(random.Random(draw), count, magnitude=(7.5, 8.5), amplitude=3)


def case_final_amplitude(lanes):
    """A lone burst of data +-3 +-3j at four weights: the estimates stay and the symbols equal the data."""
    b = Builder("final_amplitude", lanes, 616, noise=0, revision="final")

    # every burst lies in the first half of its window alone, so the carry
    # is zero and no window sees another burst
    for w in range(len(AMPLITUDE_WEIGHTS)):
        b.air(w, [amplitude_burst(b.rng, 3)])
    power_up(b)
    for w, weight in enumerate(AMPLITUDE_WEIGHTS):
        b.drive_to(w + 1, 10)
        b.config(amplitude_config(weight), b.junk())
        b.send_list(w, junk=b.junk())
    b.drive_to(len(AMPLITUDE_WEIGHTS) + 1, 100)
    b.stimulus.transmitted = {(0, w): [burst.data for burst in b.epoch.air[w]]
                              for w in range(len(AMPLITUDE_WEIGHTS))}
    b.stimulus.data_rule = DATA_EQUAL
    return b.build()


def case_final_company(lanes):
    """Sixteen bursts of data +-3 +-3j with exact estimates, the same window at four weights."""
    b = Builder("final_company", lanes, 626, noise=0, revision="final")

    # the odd windows have empty lists, so each even window meets no other
    # window's bursts and takes no carry
    for i in range(len(AMPLITUDE_WEIGHTS)):
        b.air(2 * i, company_bursts(COMPANY_DRAWS[0]))
    power_up(b)
    for w in range(2 * len(AMPLITUDE_WEIGHTS) - 1):
        b.drive_to(w + 1, 10)
        if w % 2:
            b.end_of_list(w, b.junk())
            continue
        b.config(amplitude_config(AMPLITUDE_WEIGHTS[w // 2]), b.junk())
        b.send_list(w, junk=b.junk())
    b.drive_to(2 * len(AMPLITUDE_WEIGHTS), 100)
    b.stimulus.transmitted = {(0, 2 * i): [burst.data for burst in b.epoch.air[2 * i]]
                              for i in range(len(AMPLITUDE_WEIGHTS))}
    b.stimulus.data_rule = DATA_COUNT
    return b.build()


# Estimates against a lone burst of data +-1 +-j that bring the measured
# estimate to its edges: exact halves of u and of the turn e * u / 64 of
# either sign, u at 64 and -64, g at 15, 16, -16 and -17 before the
# saturation, and R = 0. The last window gives each slot its own channel,
# because no single channel gives exact halves of u of both signs.
DIVIDER_WINDOWS = (
    (((0, 8),) * 4, ((1, 2), (1, -2), (-14, 7), (15, 4)), 255),
    (((-9, -3),) * 4, ((-11, -11), (-6, 14), (0, 0), (-16, 5)), 255),
    (((0, 8),) * 4, ((1, 2), (1, -2), (-14, 7), (15, 4)), 128),
    (((-14, 19), (14, 19), (20, 3), (20, 1)), ((-1, 6), (1, 6), (15, -11), (10, 11)), 255),
)


def case_final_divider(lanes):
    """Lone bursts whose estimates reach the rounding and saturation edges of the measured estimate."""
    b = Builder("final_divider", lanes, 636, noise=0, revision="final")
    data = [(1, -1), (-1, -1), (1, 1), (-1, 1)] * 8
    for w, (channels, estimates, _) in enumerate(DIVIDER_WINDOWS):
        b.air(w, [AirBurst(300, b.rng.randrange(2048), channels, data, estimates=estimates)])
    power_up(b)
    for w, (_, _, weight) in enumerate(DIVIDER_WINDOWS):
        b.drive_to(w + 1, 10)
        b.config(amplitude_config(weight), b.junk())
        b.send_list(w, junk=b.junk())
    b.drive_to(len(DIVIDER_WINDOWS) + 1, 100)
    return b.build()


FINAL_CASES = {
    "final_workload": case_final_workload,
    "final_estimates": case_final_estimates,
    "final_resets": case_final_resets,
    "final_blend": case_final_blend,
    "final_writeback_resets": case_final_writeback_resets,
    "final_amplitude": case_final_amplitude,
    "final_company": case_final_company,
    "final_divider": case_final_divider,
}
