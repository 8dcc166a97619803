# ============================================================================
# alytus_model.py : bit-exact reference model of Alytus-PIC
# ============================================================================

import math
from collections import deque

# ============================================================================
# Constants
# ============================================================================

HALF = 2048
WINDOW = 4096
SYMBOLS = 32
MASK16 = 0xFFFF

SMP_PERIOD_NS = 16.276
CLK_PERIOD_NS = 8.695

POWER_UP_CYCLES = 20
IGNORE_CYCLES = 16
IGNORE_EARLIEST = 14

DEFAULT_STAGES = 3
DEFAULT_FACTORS = (128, 128, 128, 128)
DEFAULT_SHIFT = 13
DEFAULT_WEIGHT = 0

REVISIONS = ("base", "final")

PACKET_DESCRIPTOR = 0
PACKET_END_OF_LIST = 1
PACKET_CONFIG = 2
PACKET_GRID_RESTART = 3

OP_PACKET = 1
OP_RESET = 2
OP_RATE = 3
OP_SYM_MODE = 4
OP_DESC_MODE = 5
OP_END = 6

RESET_CLK = 1
RESET_SMP = 2
RESET_BOTH = 3

SYM_ALWAYS = 0
SYM_RANDOM = 1
SYM_SPELLS = 2
SYM_SLOW = 3

WINDOW_LOSSY = 0x01
WINDOW_TIMED = 0x02
WINDOW_ABORTED = 0x04
WINDOW_FULL_LOAD = 0x08
WINDOW_NO_SWEEP = 0x10
WINDOW_SWEPT = 0x20
WINDOW_WAITED_DEADLINE = 0x40
WINDOW_CHOICE = 0x80

DATA_NONE = 0
DATA_EQUAL = 1
DATA_COUNT = 2

STATUS_MASK = 0xFFFFFFFE
TIMING_MASK = 0xC0000000


class ModelError(Exception):
    pass


# ============================================================================
# Integer arithmetic
# ============================================================================

def sat(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def diff16(a, b):
    return signed(a - b, 16)


# ============================================================================
# Code expansion
# ============================================================================

_code_cache = {}


def code_chips(seed):
    seed &= 0x7FF
    if seed in _code_cache:
        return _code_cache[seed]
    state = seed if seed else 1
    bits = []
    for _ in range(64):
        bits.append(state & 1)
        feedback = (state ^ (state >> 2)) & 1
        state = (state >> 1) | (feedback << 10)
    chips = [(-1 if bits[2 * q] else 1, -1 if bits[2 * q + 1] else 1) for q in range(32)]
    _code_cache[seed] = chips
    return chips


# ============================================================================
# Packets
# ============================================================================

class Burst:
    def __init__(self, offset, seed, estimates):
        self.offset = offset
        self.seed = seed
        self.estimates = [tuple(h) for h in estimates]

    def __repr__(self):
        return "Burst(o=%d, seed=%d, h=%s)" % (self.offset, self.seed, self.estimates)


class Config:
    def __init__(self, stages=DEFAULT_STAGES, factors=DEFAULT_FACTORS, shift=DEFAULT_SHIFT,
                 weight=DEFAULT_WEIGHT):
        self.stages = stages
        self.factors = tuple(factors)
        self.shift = shift
        self.weight = weight

    def __repr__(self):
        if self.weight == DEFAULT_WEIGHT:
            return "Config(S=%d, f=%s, k=%d)" % (self.stages, self.factors, self.shift)
        return "Config(S=%d, f=%s, k=%d, w=%d)" % (self.stages, self.factors, self.shift, self.weight)


def descriptor_word(burst):
    word = (PACKET_DESCRIPTOR << 62) | ((burst.offset & 0x7FF) << 51) | ((burst.seed & 0x7FF) << 40)
    for slot, (h_i, h_q) in enumerate(burst.estimates):
        word |= (((h_q & 0x1F) << 5) | (h_i & 0x1F)) << (10 * slot)
    return word


def decode_descriptor(word):
    estimates = []
    for slot in range(4):
        field = (word >> (10 * slot)) & 0x3FF
        estimates.append((signed(field, 5), signed(field >> 5, 5)))
    return Burst((word >> 51) & 0x7FF, (word >> 40) & 0x7FF, estimates)


def end_of_list_word(window, junk=0):
    return (PACKET_END_OF_LIST << 62) | ((junk & ((1 << 46) - 1)) << 16) | (window & MASK16)


def config_word(config, junk=0, revision="base"):
    if revision == "final":
        word = (PACKET_CONFIG << 62) | ((junk & ((1 << 15) - 1)) << 47)
        word |= (config.weight & 0xFF) << 39
    else:
        word = (PACKET_CONFIG << 62) | ((junk & ((1 << 23) - 1)) << 39)
    word |= (config.shift & 0x1F) << 34
    word |= (config.stages & 0x3) << 32
    for stage, factor in enumerate(config.factors):
        word |= (factor & 0xFF) << (8 * stage)
    return word


def decode_config(word, revision="base"):
    factors = tuple((word >> (8 * stage)) & 0xFF for stage in range(4))
    weight = (word >> 39) & 0xFF if revision == "final" else DEFAULT_WEIGHT
    return Config((word >> 32) & 0x3, factors, (word >> 34) & 0x1F, weight)


def grid_restart_word(junk=0):
    return (PACKET_GRID_RESTART << 62) | (junk & ((1 << 62) - 1))


def packet_type(word):
    return (word >> 62) & 0x3


# ============================================================================
# Window processing
# ============================================================================

def residual_value(sample, total, factor):
    """One component of the residual; total is the 16-bit replica sum."""
    return sat(sample - ((factor * signed(total, 16)) >> 8), -2048, 2047)


def complete_symbol(despread, prior, estimate, factor, shift):
    """Add-back, derotation and clipping of one despread value."""
    h_i, h_q = estimate
    s_i, s_q = prior
    add_i = (factor * (h_i * s_i - h_q * s_q)) >> 1
    add_q = (factor * (h_i * s_q + h_q * s_i)) >> 1
    full_i = despread[0] + add_i
    full_q = despread[1] + add_q
    z_i = full_i * h_i + full_q * h_q
    z_q = full_q * h_i - full_i * h_q
    rounding = (1 << (shift - 1)) if shift else 0
    return (full_i, full_q), ((z_i + rounding) >> shift, (z_q + rounding) >> shift)


# ============================================================================
# Channel re-estimation, final revision
# ============================================================================

CORRELATION_LIMIT = 1 << 23


def derotate(completed, estimate):
    v_i, v_q = completed
    h_i, h_q = estimate
    return v_i * h_i + v_q * h_q, v_q * h_i - v_i * h_q


def decision(derotated):
    return (-1 if derotated[0] < 0 else 1, -1 if derotated[1] < 0 else 1)


def correlate_slot(completed, decisions):
    """Completed values of one slot times the conjugate of their decisions."""
    sum_i = 0
    sum_q = 0
    for (v_i, v_q), (a_i, a_q) in zip(completed, decisions):
        sum_i += a_i * v_i + a_q * v_q
        sum_q += a_i * v_q - a_q * v_i
    if not (-CORRELATION_LIMIT <= sum_i < CORRELATION_LIMIT
            and -CORRELATION_LIMIT <= sum_q < CORRELATION_LIMIT):
        raise ModelError("slot correlation %d%+dj leaves 24 bits" % (sum_i, sum_q))
    return sum_i, sum_q


def slot_amplitude(correlation, estimate):
    """Re(conj(e) * C), which for the unscaled C is the slot's sum of |zI| + |zQ|."""
    return estimate[0] * correlation[0] + estimate[1] * correlation[1]


def scale_correlation(correlation):
    """Least arithmetic shift t that brings both components of C within 8 bits, and C >>> t."""
    for shift in range(17):
        scaled = tuple(value >> shift for value in correlation)
        if all(-128 <= value <= 127 for value in scaled):
            return shift, scaled
    raise ModelError("slot correlation %d%+dj needs a shift above 16" % tuple(correlation))


def phase_error(correlation, estimate):
    """T = Im(conj(e) * C), so that T / R is the tangent of the phase error."""
    return estimate[0] * correlation[1] - estimate[1] * correlation[0]


def phase_turn(amplitude, error):
    """u = 64 T / R rounded half up and saturated to 8 bits, for R > 0."""
    return sat((128 * error + amplitude) // (2 * amplitude), -128, 127)


def measured_estimate(correlation, estimate):
    """The estimate in use turned by the measured phase error, g = e + j e u / 64."""
    _, scaled = scale_correlation(correlation)
    amplitude = slot_amplitude(scaled, estimate)
    if amplitude <= 0:
        return tuple(estimate)
    turn = phase_turn(amplitude, phase_error(scaled, estimate))
    e_i, e_q = estimate
    return (sat(e_i + (32 - e_q * turn) // 64, -16, 15),
            sat(e_q + (32 + e_i * turn) // 64, -16, 15))


def blend_estimate(old, measured, weight):
    return tuple(o + ((weight * (m - o) + 128) >> 8) for o, m in zip(old, measured))


def reestimate(estimates, completed, weight):
    """Blended and measured estimates of one burst's four slots."""
    blended = []
    measured = []
    for slot in range(4):
        part = completed[8 * slot:8 * slot + 8]
        decisions = [decision(derotate(value, estimates[slot])) for value in part]
        value = measured_estimate(correlate_slot(part, decisions), estimates[slot])
        measured.append(value)
        blended.append(blend_estimate(estimates[slot], value, weight))
    return blended, measured


def writeback_stages(stages):
    return range(stages)


def replica_change(estimate, symbol, old_estimate, old_symbol):
    """Change of one symbol's replica, estimate times symbol less the old product."""
    e_i, e_q = estimate
    s_i, s_q = symbol
    o_i, o_q = old_estimate
    t_i, t_q = old_symbol
    return (e_i * s_i - e_q * s_q - (o_i * t_i - o_q * t_q),
            e_i * s_q + e_q * s_i - (o_i * t_q + o_q * t_i))


def writeback_address(list_slot, entry, stage):
    """Descriptor-bank word that receives the estimates written after stage."""
    return (((stage + 1) & 1) << 7) | ((list_slot & 1) << 6) | (entry & 0x3F)


def writeback_writes(list_slot, entry, stage, estimates):
    """(address, bit mask, data) of the four slot writes after stage."""
    address = writeback_address(list_slot, entry, stage)
    writes = []
    for slot, (h_i, h_q) in enumerate(estimates):
        field = ((h_q & 0x1F) << 5) | (h_i & 0x1F)
        writes.append((address, 0x3FF << (10 * slot), field << (10 * slot)))
    return writes


class WindowStats:
    def __init__(self):
        self.residual_saturated = 0
        self.sum_wrapped = 0
        self.symbol_saturated = 0
        self.largest_despread = 0


def process_window(samples_i, samples_q, bursts, config, carry=None, stats=None, trace=None,
                   revision="base"):
    """Return (final symbols per burst, second-half replica sums or None).

    samples_* hold the 4,096 window samples. carry is (RI, RQ) of the first
    half, 16-bit unsigned, or None. trace, if a list, receives one dict per
    stage with the despread values before and after the add-back, the
    estimates in use and the replica sums after the respread."""
    if revision not in REVISIONS:
        raise ModelError("unknown revision %s" % revision)
    stages = config.stages
    shift = config.shift
    count = len(bursts)

    sum_i = [0] * WINDOW
    sum_q = [0] * WINDOW
    if carry is not None:
        sum_i[:HALF] = carry[0]
        sum_q[:HALF] = carry[1]
    exact_i = exact_q = None
    if stats is not None:
        exact_i = [signed(v, 16) for v in sum_i]
        exact_q = [signed(v, 16) for v in sum_q]

    chip_runs = []
    for burst in bursts:
        chips = code_chips(burst.seed)
        chip_runs.append([chips[j >> 1] for j in range(64)])

    zero = [(0, 0)] * SYMBOLS
    prior = [zero] * count
    prior2 = [zero] * count
    estimates = [list(burst.estimates) for burst in bursts]
    previous_estimates = estimates

    for stage in range(stages + 1):
        factor = config.factors[stage]

        # respread of the symbol changes
        if stage:
            for b, burst in enumerate(bursts):
                run = chip_runs[b]
                for m in range(SYMBOLS):
                    p_i, p_q = replica_change(estimates[b][m >> 3], prior[b][m],
                                              previous_estimates[b][m >> 3], prior2[b][m])
                    if p_i == 0 and p_q == 0:
                        continue
                    base = burst.offset + 64 * m
                    for j in range(64):
                        c_i, c_q = run[j]
                        n = base + j
                        add_i = p_i * c_i - p_q * c_q
                        add_q = p_i * c_q + p_q * c_i
                        sum_i[n] = (sum_i[n] + add_i) & MASK16
                        sum_q[n] = (sum_q[n] + add_q) & MASK16
                        if exact_i is not None:
                            exact_i[n] += add_i
                            exact_q[n] += add_q

        stage_sums = (list(sum_i), list(sum_q)) if trace is not None else None

        # residual
        residual_i = [0] * WINDOW
        residual_q = [0] * WINDOW
        for n in range(WINDOW):
            v_i = residual_value(samples_i[n], sum_i[n], factor)
            v_q = residual_value(samples_q[n], sum_q[n], factor)
            if stats is not None and (abs(v_i) >= 2047 or abs(v_q) >= 2047):
                stats.residual_saturated += 1
            residual_i[n] = v_i
            residual_q[n] = v_q

        # despread and symbol processor
        current = []
        completed_rows = []
        stage_trace = {"despread": [], "completed": []} if trace is not None else None
        for b, burst in enumerate(bursts):
            run = chip_runs[b]
            symbols = []
            despread_row = []
            completed_row = []
            for m in range(SYMBOLS):
                base = burst.offset + 64 * m
                acc_i = 0
                acc_q = 0
                for j in range(64):
                    c_i, c_q = run[j]
                    r_i = residual_i[base + j]
                    r_q = residual_q[base + j]
                    acc_i += r_i * c_i + r_q * c_q
                    acc_q += r_q * c_i - r_i * c_q
                if not (-262144 <= acc_i <= 262143 and -262144 <= acc_q <= 262143):
                    raise ModelError("despread value %d%+dj leaves 20 bits" % (acc_i, acc_q))
                prior_symbol = prior[b][m] if stage else (0, 0)
                full, raw = complete_symbol((acc_i, acc_q), prior_symbol,
                                            estimates[b][m >> 3], factor, shift)
                full_i, full_q = full
                o_i, o_q = raw
                if stats is not None:
                    stats.largest_despread = max(stats.largest_despread, abs(acc_i), abs(acc_q))
                    if o_i > 7 or o_i < -8 or o_q > 7 or o_q < -8:
                        stats.symbol_saturated += 1
                symbols.append((sat(o_i, -8, 7), sat(o_q, -8, 7)))
                despread_row.append((acc_i, acc_q))
                completed_row.append((full_i, full_q))
            current.append(symbols)
            completed_rows.append(completed_row)
            if stage_trace is not None:
                stage_trace["despread"].append(despread_row)
                stage_trace["completed"].append(completed_row)
        if trace is not None:
            stage_trace["symbols"] = current
            stage_trace["estimates"] = estimates
            stage_trace["sums"] = stage_sums
            trace.append(stage_trace)

        # re-estimation and write-back for the next stage
        previous_estimates = estimates
        if revision == "final" and stage in writeback_stages(stages):
            blended_rows = []
            measured_rows = []
            for b in range(count):
                blended, measured = reestimate(estimates[b], completed_rows[b], config.weight)
                blended_rows.append(blended)
                measured_rows.append(measured)
            estimates = blended_rows
            if stage_trace is not None:
                stage_trace["measured"] = measured_rows
                stage_trace["written"] = blended_rows
        prior2 = prior
        prior = current

    if stats is not None and exact_i is not None:
        for n in range(WINDOW):
            if not (-32768 <= exact_i[n] <= 32767 and -32768 <= exact_q[n] <= 32767):
                stats.sum_wrapped += 1

    carry_out = None
    if stages >= 1 and count:
        carry_out = (sum_i[HALF:], sum_q[HALF:])
    return prior, carry_out


# ============================================================================
# Output words
# ============================================================================

def header_word(burst_index, stages, window):
    return (1 << 30) | ((burst_index & 0x3F) << 24) | ((stages & 0x3) << 22) | (window & MASK16)


def symbol_words(symbols):
    words = []
    for i in range(8):
        word = 0
        for j in range(4):
            s_i, s_q = symbols[4 * i + j]
            word |= (((s_q & 0xF) << 4) | (s_i & 0xF)) << (8 * j)
        words.append(word)
    return words


def status_word(aborted=False, no_list=False, carry_used=False, rejected=0, duplicate=0,
                dropped=0, bursts_lost=0, bursts=0, window_lost=False):
    word = 2 << 30
    word |= int(aborted) << 29
    word |= int(no_list) << 28
    word |= int(carry_used) << 27
    word |= min(rejected, 7) << 24
    word |= min(duplicate, 7) << 21
    word |= min(dropped, 63) << 15
    word |= (bursts_lost & 0x7F) << 8
    word |= (bursts & 0x7F) << 1
    word |= int(window_lost)
    return word


TIMING_TYPE = 3 << 30


# ============================================================================
# Stimulus
# ============================================================================

class Event:
    def __init__(self, trigger, op, arg=0, data=0):
        self.trigger = trigger
        self.op = op
        self.arg = arg
        self.data = data


class Stimulus:
    """Sample stream and events in the order the testbench executes them.

    An event with trigger g runs after g samples have been driven."""

    def __init__(self, name, lanes, seed):
        self.name = name
        self.lanes = lanes
        self.seed = seed
        self.samples = []
        self.events = []
        self.expect_loss = False
        self.figures = False
        self.revision = "base"
        self.transmitted = {}
        self.data_rule = DATA_NONE
        self.packet_margin_ns = PACKET_MARGIN_NS

    def event(self, op, arg=0, data=0):
        self.events.append(Event(len(self.samples), op, arg, data))

    def packet(self, word, during=False, caught=False):
        self.event(OP_PACKET, 2 if caught else (1 if during else 0), word)

    def reset(self, kind, phase, length, delta_ps, lead_ps=0):
        if length < 8:
            raise ModelError("reset shorter than 8 smp_clk cycles")
        if lead_ps > delta_ps:
            raise ModelError("caught packets before the smp_clk edge of their reset")
        self.event(OP_RESET, kind | (phase << 2) | (length << 10), delta_ps | (lead_ps << 16))

    def rate(self, cycles):
        self.event(OP_RATE, cycles)

    def sym_mode(self, mode, first=0, second=0):
        self.event(OP_SYM_MODE, mode, (second << 16) | first)

    def desc_mode(self, max_gap):
        self.event(OP_DESC_MODE, 0, max_gap)

    def end(self):
        self.event(OP_END)


# ============================================================================
# Timeline of the testbench drivers
# ============================================================================

def posedge_time(index):
    return (index + 0.5) * SMP_PERIOD_NS


def first_posedge_after(time_ns):
    return int(math.floor(time_ns / SMP_PERIOD_NS - 0.5)) + 1


class Timeline:
    """Sample captures, packets, resets and mode changes with their times."""

    def __init__(self, stimulus):
        self.captures = []
        self.packets = []
        self.caught = {}
        self.resets = [(RESET_BOTH, 0.0, posedge_time(POWER_UP_CYCLES) + 1.0)]
        self.sym_modes = [(0.0, SYM_ALWAYS, 0, 0)]
        self.end_time = None
        self._build(stimulus)

    def _build(self, stimulus):
        current = POWER_UP_CYCLES + IGNORE_CYCLES
        force = True
        rate = 8
        epoch = 0
        grid = 0
        index = 0
        samples = stimulus.samples
        events = stimulus.events
        event = 0
        ended = False
        while True:
            during = None
            while event < len(events) and events[event].trigger == index:
                item = events[event]
                if item.op != OP_PACKET or not item.arg:
                    during = None
                now = posedge_time(current) + 1.0
                if item.op == OP_PACKET:
                    if item.arg and not during:
                        raise ModelError("packet marked for a reset without one")
                    if item.arg == 2:

                        # pushed ahead of the reset's edge; which of these the
                        # port takes before the clk domain sees the reset is free
                        if self.resets[-1][0] != RESET_SMP:
                            raise ModelError("caught packets need smp_rst_n alone")
                        self.caught[len(self.packets)] = len(self.resets) - 1
                        self.packets.append((caught, item.data))
                    else:
                        self.packets.append((during or now, item.data))
                elif item.op == OP_RESET:
                    kind = item.arg & 3
                    phase = (item.arg >> 2) & 0xFF
                    length = (item.arg >> 10) & 0xFF
                    delta = (item.data & 0xFFFF) / 1000.0
                    start = (posedge_time(current + phase) if phase else now) + delta
                    release = start + length * SMP_PERIOD_NS
                    during = start + min(length - 2, 6) * SMP_PERIOD_NS
                    caught = start - ((item.data >> 16) & 0xFFFF) / 1000.0
                    self.resets.append((kind, start, release))
                    if kind != RESET_CLK:
                        current = first_posedge_after(release) + IGNORE_CYCLES - 1
                        force = True
                        epoch += 1
                        grid = 0
                elif item.op == OP_RATE:
                    rate = item.arg
                elif item.op == OP_SYM_MODE:
                    self.sym_modes.append((now, item.arg, item.data & 0xFFFF, item.data >> 16))
                elif item.op == OP_END:
                    ended = True
                event += 1
            if ended or index == len(samples):
                break
            gap = 1 if force else rate
            force = False
            current += gap
            self.captures.append((posedge_time(current), epoch, grid, samples[index]))
            grid += 1
            index += 1
        if event != len(events):
            raise ModelError("events after the end of the sample stream")
        self.end_time = posedge_time(current)
        self.epochs = epoch + 1


# ============================================================================
# Schedule simulation
# ============================================================================

class Timing:
    """One set of assumptions about cycle timing inside the block."""

    def __init__(self, name, sweep, overhead, flag_latency, packet_cycles, drain_cycles,
                 drain_overhead, writeback_tail=0, reload=0):
        self.name = name
        self.sweep = sweep
        self.overhead = overhead
        self.flag_latency = flag_latency
        self.packet_cycles = packet_cycles
        self.drain_cycles = drain_cycles
        self.drain_overhead = drain_overhead
        self.writeback_tail = writeback_tail
        self.reload = reload


# The slow set is the specification's budget: 28 sweeps of 1,088 cycles and
# 202 cycles more still fit one half-window period of 30,666 cycles. The final
# revision keeps that window limit, so its write-back adds nothing to the slow
# set. The nominal set keeps the write-back tail and one-group reload of the
# first final RTL at LANES = 8, which the present RTL does not exceed (it has
# no reload), so that the vectors' run lengths stay as written.
TIMING_FAST = Timing("fast", 1024, 80, 20.0, 1, 2, 50)
TIMING_NOMINAL = Timing("nominal", 1075, 150, 45.0, 3, 4, 200, writeback_tail=12, reload=91)
TIMING_SLOW = Timing("slow", 1088, 202, 90.0, 6, 6, 1500)

WAIT_CYCLES = 256
EMPTY_WINDOW_CYCLES = 20
EMPTY_WINDOW_LIMIT = 16
ABORT_TOLERANCE = 8
ABORT_FLUSH = 35
SWEEP_SHORTEST = 1024
SWEEP_LONGEST = 1088
FIRST_SWEEP_LEAD = 202

PACKET_MARGIN_NS = 40 * CLK_PERIOD_NS
RESET_MARGIN_NS = 100 * CLK_PERIOD_NS
RESET_AFTER_NS = 20 * CLK_PERIOD_NS
SLOW_RECOVERY_NS = 5000 * CLK_PERIOD_NS

# Samples up to 3 smp_clk cycles after rst_n rises may be dropped, so a
# half-window must not begin near the release.
RELEASE_DROP_NS = 3.5 * SMP_PERIOD_NS
RELEASE_BAND_NS = (-1.0 * SMP_PERIOD_NS, 6.0 * SMP_PERIOD_NS)


def window_cycles(timing, groups, stages, count, revision="base"):
    if not count:
        return EMPTY_WINDOW_CYCLES
    cycles = groups * (1 + 2 * stages) * timing.sweep + timing.overhead
    if revision == "final":
        for _ in writeback_stages(stages):
            cycles += groups * timing.writeback_tail + (timing.reload if groups == 1 else 0)
    return cycles


def far_list(window, first):
    """A closed list for a window other than the first half-window f after a
    reset or f + 1. Lists below f can never start, since half-window f - 1
    is never whole at that flag."""
    return (window - first) & MASK16 >= 2


class ListSlot:
    def __init__(self):
        self.state = "open"
        self.window = None
        self.bursts = []


class WindowRecord:
    def __init__(self, epoch, number, start):
        self.epoch = epoch
        self.number = number
        self.start = start
        self.due = start
        self.due_half = None
        self.start_index = None
        self.after_abort = False
        self.finish = None
        self.drained = None
        self.bursts = []
        self.config = None
        self.carry_used = False
        self.counts = (0, 0, 0)
        self.no_list = False
        self.aborted = False
        self.words = []
        self.masks = []
        self.sweeps = 0
        self.flags = 0
        self.deadline_time = float("inf")
        self.deadline = 0
        self.cycle_range = (0, 0)
        self.carry_out = None
        self.symbols = None
        self.alternatives = []
        self.choice_reset = None

    def describe(self):
        state = "aborted" if self.aborted else ("no list" if self.no_list else "%d bursts" % len(self.bursts))
        return "epoch %d window %d: %s, %s%s%s" % (
            self.epoch, self.number, state, self.config,
            ", carry" if self.carry_used else "", ", lossy" if self.flags & WINDOW_LOSSY else "")


class Simulation:
    def __init__(self, stimulus, timeline, timing, taken=None):
        self.timeline = timeline
        self.timing = timing
        self.taken = taken or {}
        self.revision = stimulus.revision
        self.packet_margin_ns = stimulus.packet_margin_ns
        self.lanes = stimulus.lanes
        self.capacity = 4 * stimulus.lanes
        self.samples = {}
        self.first_capture = {}
        self.sample_of_half = {}
        for index, (time_ns, epoch, grid, value) in enumerate(timeline.captures):
            self.samples.setdefault(epoch, {})[grid] = value
            if grid % HALF == 0:
                self.first_capture[(epoch, grid // HALF)] = time_ns
                self.sample_of_half[(epoch, grid // HALF)] = index
        self.slow = []
        on = None
        for start, kind, first, second in timeline.sym_modes + [(float("inf"), SYM_ALWAYS, 0, 0)]:
            if kind == SYM_SLOW and on is None:
                on = start
            elif kind != SYM_SLOW and on is not None:
                self.slow.append((on, start))
                on = None

    # clk domain state

    def reset_clk_state(self):
        self.slots = []
        self.open_slot = None
        self.config = Config()
        self.counts = [0, 0, 0]
        self.latest_half = None
        self.first_flag = False
        self.discard = True
        self.previous = None
        self.waiting = None

    def busy(self):
        return self.active is not None and self.active.finish is None

    def free_slots(self):
        return 2 - len(self.slots) - (1 if self.busy() and self.active.bursts else 0)

    def next_window(self):
        if self.waiting is not None:
            return self.waiting[1]
        if self.latest_half is None:
            return None
        if self.first_flag:
            return self.latest_half
        return (self.latest_half - 1) & MASK16

    def window_samples(self, epoch, number):
        table = self.samples[epoch]
        base = HALF * number
        values = [table[base + n] for n in range(WINDOW)]
        return [signed(v, 8) for v in values], [signed(v >> 8, 8) for v in values]

    def whole(self, epoch, half, now):
        start = self.first_capture.get((epoch, half))
        if start is None:
            return False
        for kind, assert_ns, release_ns in self.timeline.resets:
            if assert_ns > now:
                continue
            if kind == RESET_CLK:
                if release_ns + RELEASE_DROP_NS >= start:
                    return False
            elif release_ns + 40.0 >= start - 8 * SMP_PERIOD_NS:
                return False
        return True

    def log(self, now, text):
        self.notes.append("%12.0f ns  %s" % (now, text))

    # windows

    def closed_list(self, number):
        for slot in self.slots:
            if slot.state == "closed" and slot.window == number:
                return slot
        return None

    def start_window(self, now, epoch, number, due, half, trigger=None):
        record = WindowRecord(epoch, number, now)
        record.after_abort = self.previous is not None and self.previous.aborted and self.previous.finish == due
        record.due = due
        record.due_half = half
        record.config = self.config
        freed = False
        for slot in list(self.slots):
            if slot.state == "closed" and diff16(slot.window, number) < 0:
                self.slots.remove(slot)
                freed = True
                self.log(now, "stale list for window %d freed" % slot.window)
        if freed:
            self.release_port(now, "start")
        taken = self.closed_list(number)
        if taken is not None:
            self.slots.remove(taken)
            record.bursts = list(taken.bursts)
        else:
            record.no_list = True
        record.counts = tuple(self.counts)
        self.counts = [0, 0, 0]
        previous = self.previous
        record.carry_used = (previous is not None and previous.epoch == epoch
                             and previous.number == (number - 1) & MASK16
                             and previous.finish is not None and not previous.aborted
                             and previous.config.stages >= 1 and len(previous.bursts) >= 1
                             and len(record.bursts) >= 1)
        count = len(record.bursts)
        groups = (count + self.lanes - 1) // self.lanes
        record.sweeps = groups * (1 + 2 * record.config.stages)
        cycles = window_cycles(self.timing, groups, record.config.stages, count, self.revision)
        self.waiting = None
        self.active = record
        self.active_end = now + cycles * CLK_PERIOD_NS
        self.previous = record
        self.records.append(record)
        record.start_index = len(self.starts)
        self.starts.append(record)
        self.start_times.append((now, trigger))
        self.log(now, "starts " + record.describe() + (" after %.0f cycles" % ((now - due) / CLK_PERIOD_NS)
                                                       if now > due else ""))

    def finish_window(self, now):
        record = self.active
        record.finish = now
        if record.bursts:
            samples_i, samples_q = self.window_samples(record.epoch, record.number)
            carry = self.previous_carry if record.carry_used else None
            record.symbols, record.carry_out = process_window(
                samples_i, samples_q, record.bursts, record.config, carry, revision=self.revision)
        self.previous_carry = record.carry_out
        self.emit(record)
        self.log(now, "window %d ends" % record.number)
        self.unblock(now)

    def abort_window(self, now):
        record = self.active
        record.aborted = True
        record.finish = now
        self.previous_carry = None
        self.emit(record)
        self.log(now, "window %d aborted" % record.number)
        self.unblock(now)

    def emit(self, record):
        words = []
        masks = []
        if not record.aborted:
            for b, symbols in enumerate(record.symbols or []):
                words.append(header_word(b, record.config.stages, record.number))
                masks.append(0xFFFFFFFF)
                for word in symbol_words(symbols):
                    words.append(word)
                    masks.append(0xFFFFFFFF)
        rejected, duplicate, dropped = record.counts
        words.append(status_word(record.aborted, record.no_list, record.carry_used, rejected,
                                 duplicate, dropped, 0, len(record.bursts), False))
        masks.append(STATUS_MASK)
        words.append(TIMING_TYPE)
        masks.append(TIMING_MASK)
        record.words = words
        record.masks = masks

        elapsed = (record.finish - record.start) / CLK_PERIOD_NS
        if record.aborted:
            record.flags |= WINDOW_ABORTED
            if not record.sweeps or elapsed < SWEEP_SHORTEST:
                record.flags |= WINDOW_NO_SWEEP
            elif elapsed > SWEEP_LONGEST + FIRST_SWEEP_LEAD + 100:
                record.flags |= WINDOW_SWEPT
        elif record.sweeps:
            record.flags |= WINDOW_TIMED
            if len(record.bursts) == self.capacity and record.config.stages == 3:
                record.flags |= WINDOW_FULL_LOAD
        else:
            record.flags |= WINDOW_NO_SWEEP

    def settle_output(self):
        """Deadlines by count of starts, lossy windows and the drain of the others."""
        for record in self.records:
            index = record.start_index + 2
            if index < len(self.starts):
                later = self.starts[index]
                record.deadline_time = later.start
                record.deadline = self.sample_of_half[(later.epoch, later.due_half)] + 1
                if later.start > later.due + CLK_PERIOD_NS:
                    record.flags |= WINDOW_WAITED_DEADLINE
            for first, last in self.slow:
                if first < record.deadline_time and (last == float("inf")
                                                     or last + SLOW_RECOVERY_NS > record.deadline_time):
                    record.flags |= WINDOW_LOSSY
        last_drained = 0.0
        for record in self.records:
            if record.flags & WINDOW_LOSSY:
                continue
            record.drained = self.drain_end(max(last_drained, record.finish), len(record.words))
            last_drained = record.drained
            if record.drained > record.deadline_time:
                raise ModelError("%s: output of window %d may miss its deadline"
                                 % (self.timing.name, record.number))
        for time_ns in self.clk_resets:
            for record in self.records:
                if (record.finish is not None and record.finish < time_ns and record.drained is not None
                        and record.drained > time_ns):
                    raise ModelError("%s: rst_n at %.0f ns before the output of window %d drains"
                                     % (self.timing.name, time_ns, record.number))

    def drain_end(self, start, words):
        """Time at which the decoder has taken the words, from the sym_ready modes."""
        modes = self.timeline.sym_modes + [(float("inf"), SYM_ALWAYS, 0, 0)]
        need = words * self.timing.drain_cycles + self.timing.drain_overhead
        now = start
        for index in range(len(modes) - 1):
            begin, kind, first, second = modes[index]
            end = modes[index + 1][0]
            if end <= now:
                continue
            if kind == SYM_ALWAYS:
                duty = 1.0
            elif kind == SYM_RANDOM:
                duty = max(first, 1) / 256.0
            elif kind == SYM_SPELLS:
                duty = (1.0 + second) / (2.0 + first + second)
            else:
                duty = 1.0 / max(first, 1)
            available = (end - now) / CLK_PERIOD_NS * duty
            if available >= need:
                return now + need / duty * CLK_PERIOD_NS
            need -= available
            now = end
        raise ModelError("output never drains")

    # descriptor port

    def unblock(self, now):
        if self.blocked:
            self.blocked = False
            self.port_free = max(self.port_free, now + 2 * CLK_PERIOD_NS)

    def release_port(self, now, cause):
        """A slot freed by a window start, a half-window flag or a reset releases
        the waiting packets.

        They act after that event in every cycle timing, so they are marked
        and kept out of the margin checks."""
        if self.blocked:
            for entry in self.queue:
                entry[2] = cause
            self.unblock(now)

    def handle_packet(self, now, word):
        kind = packet_type(word)
        if self.discard:
            if kind == PACKET_GRID_RESTART:
                for reset_kind, assert_ns, release_ns in self.timeline.resets:
                    if reset_kind & RESET_SMP and assert_ns <= now < release_ns + IGNORE_EARLIEST * SMP_PERIOD_NS:
                        raise ModelError("grid restart at %.0f ns inside the ignore period" % now)
                self.discard = False
                self.log(now, "grid restart ends the discard period")
            else:
                self.log(now, "packet type %d discarded" % kind)
            return True
        if kind == PACKET_CONFIG:
            self.config = decode_config(word, self.revision)
            self.log(now, "configuration %s" % self.config)
            return True
        if kind == PACKET_GRID_RESTART:
            return True
        if self.open_slot is None:
            if self.free_slots() <= 0:
                return False
            self.open_slot = ListSlot()
            self.slots.append(self.open_slot)
        slot = self.open_slot
        if kind == PACKET_DESCRIPTOR:
            if len(slot.bursts) < self.capacity:
                slot.bursts.append(decode_descriptor(word))
            else:
                self.counts[2] += 1
            return True
        number = word & MASK16
        self.open_slot = None
        next_window = self.next_window()
        ahead = None if next_window is None else (number - next_window) & MASK16
        if ahead is not None and ahead >= 0x8000:
            self.slots.remove(slot)
            self.counts[0] += 1
            self.log(now, "late list for window %d" % number)
        elif ahead is not None and ahead >= 2:
            self.slots.remove(slot)
            self.counts[0] += 1
            self.log(now, "early list for window %d" % number)
        elif self.closed_list(number) is not None:
            self.slots.remove(slot)
            self.counts[1] += 1
            self.log(now, "duplicate list for window %d" % number)
        else:
            slot.state = "closed"
            slot.window = number
            self.log(now, "list for window %d closed, %d bursts" % (number, len(slot.bursts)))
            if self.waiting is not None and self.waiting[1] == number:
                epoch, _, due, half, _ = self.waiting
                self.start_window(now, epoch, number, due, half, trigger=now)
        return True

    # resets and flags

    def clk_reset(self, now, kind):
        if self.busy():
            self.records.remove(self.active)
            self.log(now, "window %d dropped by rst_n" % self.active.number)
        if self.waiting is not None:
            self.log(now, "window %d dropped by rst_n while it waits" % self.waiting[1])
        self.active = None
        self.previous_carry = None
        self.reset_clk_state()
        self.blocked = False
        self.in_reset = True
        self.clk_resets.append(now)
        self.log(now, "rst_n asserted")

    def smp_reset(self, now):
        if self.waiting is not None:
            raise ModelError("smp_rst_n while window %d waits for its list" % self.waiting[1])
        self.release_port(now, "reset")
        if self.busy():
            self.abort_window(now)
        self.slots = []
        self.open_slot = None
        self.discard = True
        self.latest_half = None
        self.first_flag = False
        self.previous = None
        self.previous_carry = None
        self.log(now, "smp_rst_n seen, packets discarded")

    def half_flag(self, now, epoch, half):
        if self.in_reset:
            return
        if self.waiting is not None:
            raise ModelError("half-window %d begins while window %d waits" % (half, self.waiting[1]))
        if half >= 2:
            self.flag_times.append(now)
        self.first_flag = self.latest_half is None
        if self.first_flag:
            self.judge_lists(now, half & MASK16)
        self.latest_half = half & MASK16
        number = (half - 2) & MASK16
        if self.busy():
            self.abort_window(now)
        if half >= 2 and self.whole(epoch, half - 2, now) and self.whole(epoch, half - 1, now):
            if self.closed_list(number) is not None:
                self.start_window(now, epoch, number, now, half)
            else:
                timeout = now + WAIT_CYCLES * CLK_PERIOD_NS
                self.waiting = (epoch, number, now, half, timeout)
                self.timeouts.append(timeout)
                self.log(now, "window %d due, waits for its list" % number)
        else:
            self.log(now, "half %d begins, no window starts" % half)

    def judge_lists(self, now, first):
        """Lists closed before the first half-window flag after a reset."""
        freed = False
        for slot in list(self.slots):
            if slot.state == "closed" and far_list(slot.window, first):
                self.slots.remove(slot)
                self.counts[0] += 1
                freed = True
                self.log(now, "far list for window %d freed and rejected" % slot.window)
        if freed:
            self.release_port(now, "flag")

    def catch_packets(self, now, words, taken):
        """smp_rst_n with the packets it catches: the first taken of them act
        before the clk domain sees the reset, the others are discarded."""
        if words and (self.queue or self.blocked):
            raise ModelError("packets caught by the reset at %.0f ns wait behind others" % now)
        for word in words[:taken]:
            if not self.handle_packet(now, word):
                raise ModelError("a packet caught by the reset at %.0f ns waits for a slot" % now)
            self.handled.append((now, word, "caught"))
        self.smp_reset(now)
        for word in words[taken:]:
            self.queue.append([now, word, "caught"])

    # main loop

    def run(self):
        self.records = []
        self.starts = []
        self.start_times = []
        self.timeouts = []
        self.flag_times = []
        self.reset_times = []
        self.clk_resets = []
        self.handled = []
        self.notes = []
        self.active = None
        self.active_end = None
        self.previous_carry = None
        self.in_reset = True
        self.blocked = False
        self.port_free = 0.0
        self.reset_clk_state()

        external = []
        for time_ns, epoch, grid, value in self.timeline.captures:
            if grid % HALF == 0:
                external.append((time_ns + self.timing.flag_latency, len(external), "flag",
                                 (epoch, grid // HALF)))
        # caught packets go first, so that one pushed with the reset's edge
        # still reaches it
        for ordinal, (time_ns, word) in enumerate(self.timeline.packets):
            if ordinal in self.timeline.caught:
                external.append((time_ns, len(external), "packet", (word, ordinal)))
        for ordinal, (kind, assert_ns, release_ns) in enumerate(self.timeline.resets):
            external.append((assert_ns, len(external), "assert", (kind, ordinal)))
            external.append((release_ns + 3 * CLK_PERIOD_NS, len(external), "release", kind))
        for ordinal, (time_ns, word) in enumerate(self.timeline.packets):
            if ordinal not in self.timeline.caught:
                external.append((time_ns, len(external), "packet", (word, ordinal)))
        external.sort()
        caught = {}

        queue = self.queue = deque()
        index = 0
        infinity = float("inf")
        while True:
            t_external = external[index][0] if index < len(external) else infinity
            t_end = self.active_end if self.busy() else infinity
            t_wait = self.waiting[4] if self.waiting is not None else infinity
            t_packet = infinity
            if queue and not self.in_reset and not self.blocked:
                t_packet = max(queue[0][0], self.port_free)
            now = min(t_external, t_end, t_wait, t_packet)
            if now == infinity:
                break
            if t_end == now:
                self.finish_window(now)
                continue
            if t_wait == now:
                epoch, number, due, half, _ = self.waiting
                self.start_window(now, epoch, number, due, half)
                continue
            if t_external <= t_packet:
                _, _, kind, payload = external[index]
                index += 1
                if kind == "flag":
                    self.half_flag(now, payload[0], payload[1])
                elif kind == "packet":
                    word, ordinal = payload
                    if ordinal in self.timeline.caught:
                        caught.setdefault(self.timeline.caught[ordinal], []).append(word)
                    else:
                        queue.append([now, word, None])
                elif kind == "assert":
                    reset_kind, ordinal = payload
                    self.reset_times.append((reset_kind, now))
                    if reset_kind == RESET_SMP:
                        self.catch_packets(now, caught.pop(ordinal, []), self.taken.get(ordinal, 0))
                    else:
                        self.clk_reset(now, reset_kind)
                elif kind == "release" and payload != RESET_SMP:
                    self.in_reset = False
                    self.port_free = max(self.port_free, now)
                continue
            _, word, held = queue[0]
            if self.handle_packet(now, word):
                queue.popleft()
                self.port_free = now + self.timing.packet_cycles * CLK_PERIOD_NS
                self.handled.append((now, word, held))
            else:
                self.blocked = True
                self.log(now, "descriptor waits for a free list slot")
        if queue:
            raise ModelError("%d packets never taken" % len(queue))
        if caught:
            raise ModelError("packets caught by a reset never reached it")
        self.settle_output()
        return self.records


# ============================================================================
# Expected output of a stimulus
# ============================================================================

class Expectation:
    def __init__(self, timeline, windows, notes):
        self.timeline = timeline
        self.windows = windows
        self.notes = notes


def settled_run(stimulus, timeline, taken):
    """Simulate under three timing assumptions. The windows and their words
    must not depend on the assumption."""
    results = {}
    for timing in (TIMING_FAST, TIMING_NOMINAL, TIMING_SLOW):
        simulation = Simulation(stimulus, timeline, timing, taken)
        records = simulation.run()
        results[timing.name] = (simulation, records)

    def signature(records):
        return [(r.epoch, r.number, tuple(r.words), r.flags) for r in records]

    nominal = signature(results["nominal"][1])
    for name in ("fast", "slow"):
        other = signature(results[name][1])
        if other != nominal:
            for a, b in zip(other, nominal):
                if a != b:
                    raise ModelError("outcome depends on timing (%s): epoch %d window %d"
                                     % (name, b[0], b[1]))
            raise ModelError("outcome depends on timing (%s): %d windows against %d"
                             % (name, len(other), len(nominal)))
    simulation, records = results["nominal"]
    for index, record in enumerate(records):
        if record.flags & WINDOW_ABORTED:
            spans = [(r[index].finish - r[index].start) / CLK_PERIOD_NS
                     for _, r in results.values()]
            # A window that starts at the abort of the one before may start
            # once the aborted sweep has drained (fill and despread drain).
            flush = ABORT_FLUSH if record.after_abort else 0
            record.cycle_range = (max(int(min(spans)) - ABORT_TOLERANCE - flush, 0),
                                  int(max(spans)) + 1 + ABORT_TOLERANCE)
        elif record.flags & WINDOW_NO_SWEEP:
            record.cycle_range = (0, EMPTY_WINDOW_LIMIT)
    check_margins(simulation)
    return simulation, records


def add_alternatives(records, other, reset):
    """Windows whose words change when packets caught by one reset act."""
    if [(r.epoch, r.number, len(r.words)) for r in records] != \
            [(r.epoch, r.number, len(r.words)) for r in other]:
        raise ModelError("packets caught by reset %d change which windows run" % reset)
    for record, changed in zip(records, other):
        outcomes = [(record.words, record.masks)]
        outcomes += [(r.words, r.masks) for r in record.alternatives]
        if (changed.words, changed.masks) in outcomes:
            continue
        if (record.flags | changed.flags) & WINDOW_LOSSY:
            raise ModelError("window %d may lose bursts and has two outcomes" % record.number)
        if record.choice_reset not in (None, reset):
            raise ModelError("packets caught by two resets change window %d" % record.number)
        record.choice_reset = reset
        changed.deadline = record.deadline
        record.alternatives.append(changed)


def expected_output(stimulus):
    """Expected windows, each with the other outcomes that packets caught by
    a reset allow."""
    timeline = Timeline(stimulus)
    simulation, records = settled_run(stimulus, timeline, {})
    counts = {}
    for reset in timeline.caught.values():
        counts[reset] = counts.get(reset, 0) + 1
    for reset, count in sorted(counts.items()):
        for taken in range(1, count + 1):
            _, other = settled_run(stimulus, timeline, {reset: taken})
            add_alternatives(records, other, reset)
    return Expectation(timeline, records, simulation.notes)


def check_margins(simulation):
    flags = simulation.flag_times
    margin = simulation.packet_margin_ns
    for time_ns, word, held in simulation.handled:
        for flag in flags:
            if held != "flag" and abs(time_ns - flag) < margin:
                raise ModelError("packet at %.0f ns within the margin of a half-window start at %.0f ns"
                                 % (time_ns, flag))
        if packet_type(word) not in (PACKET_END_OF_LIST, PACKET_CONFIG) or held == "start":
            continue
        for start, trigger in simulation.start_times:
            if time_ns != trigger and abs(time_ns - start) < margin:
                raise ModelError("packet at %.0f ns within the margin of a window start at %.0f ns"
                                 % (time_ns, start))
        for timeout in simulation.timeouts:
            if abs(time_ns - timeout) < margin:
                raise ModelError("packet at %.0f ns within the margin of a list wait ending at %.0f ns"
                                 % (time_ns, timeout))
    for kind, assert_ns, release_ns in simulation.timeline.resets[1:]:
        if kind != RESET_CLK:
            continue
        for time_ns, epoch, grid, value in simulation.timeline.captures:
            if grid % HALF == 0 and RELEASE_BAND_NS[0] <= time_ns - release_ns <= RELEASE_BAND_NS[1]:
                raise ModelError("half-window %d begins %.0f ns after rst_n rises"
                                 % (grid // HALF, time_ns - release_ns))
    for kind, assert_ns, release_ns in simulation.timeline.resets[1:]:
        for flag in flags:
            if assert_ns - RESET_MARGIN_NS < flag < release_ns + RESET_AFTER_NS:
                raise ModelError("reset at %.0f ns near a half-window start at %.0f ns"
                                 % (assert_ns, flag))
    for kind, time_ns in simulation.reset_times[1:]:
        for timeout in simulation.timeouts:
            if abs(time_ns - timeout) < RESET_MARGIN_NS:
                raise ModelError("reset at %.0f ns near the end of a list wait at %.0f ns"
                                 % (time_ns, timeout))
        for handled, word, held in simulation.handled:
            after = 30 * CLK_PERIOD_NS if kind == RESET_SMP else 0.0
            if held in ("reset", "caught"):
                continue
            if time_ns - RESET_MARGIN_NS < handled < time_ns + after:
                raise ModelError("packet at %.0f ns too close to a reset at %.0f ns"
                                 % (handled, time_ns))
