#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-test of the reference model
# ============================================================================

import cmath
import math
import os
import random
import sys
import unittest
from fractions import Fraction
from unittest import mock

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from alytus_model import (
    HALF, WINDOW, Burst, Config, ModelError, code_chips, complete_symbol, sat,
    config_word, decode_config, decode_descriptor, descriptor_word, end_of_list_word,
    expected_output, header_word, process_window, residual_value, signed, status_word,
    symbol_words, Simulation, Timeline, WindowStats, ABORT_TOLERANCE, CLK_PERIOD_NS, RESET_BOTH,
    RESET_CLK, RESET_SMP, TIMING_NOMINAL, WINDOW_NO_SWEEP)
from cases import (AMPLITUDE_CONFIG, AMPLITUDE_WEIGHTS, CASES, COMPANY_DRAWS, DIVIDER_WINDOWS, FINAL_CASES,
                   WIDE_TURNS,
                   AirBurst, Builder,
                   amplitude_burst, amplitude_config, burst_signal, company_bursts, misjudged_bursts,
                   power_up, random_bursts, stress_bursts)
import alytus_model as model
import cases


# ============================================================================
# Design review case O1
# ============================================================================

LANES = 8

O1_ESTIMATE = (0, 8)
O1_SYMBOL = (7, 7)
O1_DESPREAD = (-7168, 7168)


def lone_burst_window(offset=0, shift=0, symbol=O1_SYMBOL):
    """Samples of one burst with h = 8j, and its descriptor placed shift samples off."""
    air = AirBurst(offset + shift, 5, [O1_ESTIMATE] * 4, [symbol] * 32)
    signal_i, signal_q = burst_signal(air)
    samples_i = [0] * WINDOW
    samples_q = [0] * WINDOW
    for j in range(HALF):
        samples_i[offset + shift + j] = signal_i[j]
        samples_q[offset + shift + j] = signal_q[j]
    return samples_i, samples_q, Burst(offset, 5, [O1_ESTIMATE] * 4)


def o1_failures(trace):
    """Faults of a lone-burst trace against review case O1."""
    failures = []
    first = trace[0]["despread"][0]
    if any(value != O1_DESPREAD for value in first):
        failures.append("stage 0 despread %s, expected %s" % (first[0], O1_DESPREAD))
    for stage, entry in enumerate(trace):
        completed = entry["completed"][0]
        if any(value != O1_DESPREAD for value in completed):
            failures.append("stage %d completed value %s, expected %s at every stage"
                            % (stage, completed[0], O1_DESPREAD))
        if any(value != O1_SYMBOL for value in entry["symbols"][0]):
            failures.append("stage %d symbol %s" % (stage, entry["symbols"][0][0]))
    return failures


def symbol_frame_trace(samples_i, samples_q, burst, config):
    """Stage 0 and 1 of the faulty design that adds back the 4-bit symbol itself."""
    trace = []
    process_window(samples_i, samples_q, [burst], Config(0, config.factors, config.shift),
                   trace=trace)
    prior = trace[0]["symbols"][0]
    stage1 = []
    process_window(samples_i, samples_q, [burst], Config(1, config.factors, config.shift),
                   trace=stage1)
    despread = stage1[1]["despread"][0]
    completed = [(d[0] + s[0], d[1] + s[1]) for d, s in zip(despread, prior)]
    trace.append({"despread": [despread], "completed": [completed], "symbols": [prior]})
    return trace


class DesignReviewO1(unittest.TestCase):

    def test_lone_burst_is_exact_at_every_stage(self):
        samples_i, samples_q, burst = lone_burst_window()
        trace = []
        symbols, carry = process_window(samples_i, samples_q, [burst],
                                        Config(3, (128, 128, 128, 128), 13), trace=trace)
        self.assertEqual(len(trace), 4)
        self.assertEqual(o1_failures(trace), [])
        self.assertEqual(trace[1]["despread"][0][0], (-3584, 3584))
        self.assertEqual(symbol_words(symbols[0]), [0x77777777] * 8)

    def test_check_rejects_symbol_frame_add_back(self):
        samples_i, samples_q, burst = lone_burst_window()
        trace = symbol_frame_trace(samples_i, samples_q, burst, Config(1, (128, 128, 0, 0), 13))
        failures = o1_failures(trace)
        print("\n  O1 check on the symbol-frame add-back: %s" % failures[0])
        self.assertTrue(failures)

    def test_check_rejects_wrong_input(self):
        samples_i, samples_q, burst = lone_burst_window(symbol=(7, 6))
        trace = []
        process_window(samples_i, samples_q, [burst], Config(2, (128, 128, 128, 0), 13),
                       trace=trace)
        failures = o1_failures(trace)
        print("\n  O1 check on s = 7 + 6j: %s" % failures[0])
        self.assertTrue(failures)

    def test_check_rejects_misplaced_burst(self):
        samples_i, samples_q, burst = lone_burst_window(offset=100, shift=1)
        trace = []
        process_window(samples_i, samples_q, [burst], Config(1, (128, 128, 0, 0), 13),
                       trace=trace)
        self.assertTrue(o1_failures(trace))


# ============================================================================
# Formats and arithmetic
# ============================================================================

def reference_code(seed):
    register = [(seed >> i) & 1 for i in range(11)] if seed else [1] + [0] * 10
    bits = []
    for _ in range(64):
        bits.append(register[0])
        register = register[1:] + [register[0] ^ register[2]]
    return [(1 - 2 * bits[2 * q], 1 - 2 * bits[2 * q + 1]) for q in range(32)]


class Formats(unittest.TestCase):

    def test_code_expansion(self):
        for seed in (0, 1, 2, 5, 1000, 1234, 2047):
            self.assertEqual(code_chips(seed), reference_code(seed))
        self.assertEqual(code_chips(0), code_chips(1))
        self.assertEqual(code_chips(1)[0], (-1, 1))

    def test_descriptor_round_trip(self):
        rng = random.Random(3)
        for _ in range(200):
            burst = Burst(rng.randrange(2048), rng.randrange(2048),
                          [(rng.randint(-16, 15), rng.randint(-16, 15)) for _ in range(4)])
            word = descriptor_word(burst)
            self.assertEqual(word >> 62, 0)
            again = decode_descriptor(word)
            self.assertEqual((again.offset, again.seed, again.estimates),
                             (burst.offset, burst.seed, burst.estimates))

    def test_descriptor_fields(self):
        word = descriptor_word(Burst(2047, 1, [(-16, 15), (0, 0), (0, 0), (1, -1)]))
        self.assertEqual((word >> 51) & 0x7FF, 2047)
        self.assertEqual((word >> 40) & 0x7FF, 1)
        self.assertEqual(word & 0x3FF, (15 << 5) | 0x10)
        self.assertEqual((word >> 30) & 0x3FF, (0x1F << 5) | 1)

    def test_configuration_and_end_of_list(self):
        config = Config(2, (1, 2, 254, 255), 31)
        word = config_word(config, junk=(1 << 23) - 1)
        self.assertEqual(word >> 62, 2)
        again = decode_config(word)
        self.assertEqual((again.stages, again.factors, again.shift), (2, (1, 2, 254, 255), 31))
        self.assertEqual(end_of_list_word(0x1234, junk=(1 << 46) - 1) & 0xFFFF, 0x1234)
        self.assertEqual(end_of_list_word(7) >> 62, 1)

    def test_output_words(self):
        self.assertEqual(header_word(47, 3, 0xBEEF), 0x6FC0BEEF)
        self.assertEqual(status_word(True, True, True, 9, 2, 70, 100, 48, True),
                         (2 << 30) | (7 << 27) | (7 << 24) | (2 << 21) | (63 << 15) | (100 << 8)
                         | (48 << 1) | 1)
        self.assertEqual(status_word(rejected=1), 0x81000000)
        self.assertEqual(status_word(duplicate=1, dropped=1), 0x80208000)
        words = symbol_words([(-8, 7), (1, -1)] + [(0, 0)] * 30)
        self.assertEqual(words[0], 0xF178)

    def test_residual(self):
        self.assertEqual(residual_value(10, 4, 128), 8)
        self.assertEqual(residual_value(10, 0xFFFF, 128), 11)
        self.assertEqual(residual_value(-128, 0x7FFF, 255), -2048)
        self.assertEqual(residual_value(127, 0x8000, 255), 2047)
        self.assertEqual(residual_value(5, 0x8000, 0), 5)
        self.assertEqual(residual_value(0, 3, 1), 0)
        self.assertEqual(residual_value(0, 0xFFFD, 1), 1)

    def test_symbol_processor(self):
        full, raw = complete_symbol((100, -50), (0, 0), (2, 1), 255, 0)
        self.assertEqual(full, (100, -50))
        self.assertEqual(raw, (150, -200))
        full, raw = complete_symbol((0, 0), (1, 1), (3, 1), 255, 1)
        self.assertEqual(full, ((255 * 2) >> 1, (255 * 4) >> 1))
        full, raw = complete_symbol((-1, 0), (0, 0), (1, 0), 0, 1)
        self.assertEqual(raw, (0, 0))
        full, raw = complete_symbol((-2, 0), (0, 0), (1, 0), 0, 1)
        self.assertEqual(raw, (-1, 0))
        full, raw = complete_symbol((4095, 0), (0, 0), (1, 0), 0, 13)
        self.assertEqual(raw, (0, 0))
        full, raw = complete_symbol((4096, 0), (0, 0), (1, 0), 0, 13)
        self.assertEqual(raw, (1, 0))
        self.assertEqual(signed(0x8000, 16), -32768)


# ============================================================================
# Carried sums
# ============================================================================

class CarriedSums(unittest.TestCase):

    def test_previous_burst_is_cancelled(self):
        strong = AirBurst(2047, 1234, [(0, 8)] * 4, [(1, -1)] * 32)
        weak = AirBurst(40, 321, [(3, 0)] * 4, [(1, 1)] * 32)
        strong_i, strong_q = burst_signal(strong)
        weak_i, weak_q = burst_signal(weak)
        previous_i = [0] * WINDOW
        previous_q = [0] * WINDOW
        for j in range(HALF):
            previous_i[2047 + j] += strong_i[j]
            previous_q[2047 + j] += strong_q[j]
        current_i = previous_i[HALF:] + [0] * HALF
        current_q = previous_q[HALF:] + [0] * HALF
        for j in range(HALF):
            current_i[40 + j] += weak_i[j]
            current_q[40 + j] += weak_q[j]
        _, carry = process_window(previous_i, previous_q, [strong.descriptor()],
                                  Config(1, (128, 128, 0, 0), 13))
        self.assertIsNotNone(carry)

        def error(carry_in):
            trace = []
            process_window(current_i, current_q, [weak.descriptor()],
                           Config(0, (255, 0, 0, 0), 13), carry_in, trace=trace)
            return sum(abs(d[0] - 384) + abs(d[1] - 384) for d in trace[0]["despread"][0])

        self.assertLess(error(carry) * 4, error(None))

    def test_no_carry_without_stages(self):
        samples_i, samples_q, burst = lone_burst_window()
        _, carry = process_window(samples_i, samples_q, [burst], Config(0, (128,) * 4, 13))
        self.assertIsNone(carry)


# ============================================================================
# Schedule
# ============================================================================

def status_fields(word):
    return {
        "aborted": (word >> 29) & 1, "no_list": (word >> 28) & 1, "carry": (word >> 27) & 1,
        "rejected": (word >> 24) & 7, "duplicate": (word >> 21) & 7, "dropped": (word >> 15) & 63,
        "lost": (word >> 8) & 127, "bursts": (word >> 1) & 127, "window_lost": word & 1,
    }


class Schedule(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.results = {}
        for name in ("descriptors", "overrun", "reset_clk", "reset_smp"):
            cls.results[name] = expected_output(CASES[name](LANES))

    def record(self, name, number, epoch=0):
        for record in self.results[name].windows:
            if record.number == number and record.epoch == epoch:
                return record
        self.fail("no window %d in %s" % (number, name))

    def status(self, name, number, epoch=0):
        return status_fields(self.record(name, number, epoch).words[-2])

    def test_irregular_lists(self):
        status = self.status("descriptors", 0)
        self.assertEqual((status["rejected"], status["duplicate"], status["bursts"]), (0, 0, 5))
        status = self.status("descriptors", 1)
        self.assertEqual((status["rejected"], status["duplicate"], status["dropped"]), (2, 1, 5))
        self.assertEqual((status["bursts"], status["carry"]), (32, 1))
        status = self.status("descriptors", 2)
        self.assertEqual((status["no_list"], status["rejected"], status["bursts"]), (0, 7, 3))
        status = self.status("descriptors", 5)
        self.assertEqual((status["dropped"], status["bursts"], status["carry"]), (63, 32, 1))
        self.assertEqual(self.status("descriptors", 6)["carry"], 0)

    def test_list_wait(self):
        waited = self.record("descriptors", 2)
        cycles = (waited.start - waited.due) / CLK_PERIOD_NS
        self.assertTrue(60 < cycles < 140, cycles)
        missing = self.record("descriptors", 3)
        self.assertAlmostEqual((missing.start - missing.due) / CLK_PERIOD_NS, 256)
        status = self.status("descriptors", 3)
        self.assertEqual((status["no_list"], status["carry"], status["bursts"]), (1, 0, 0))
        self.assertEqual(status["rejected"], 1)
        self.assertTrue(missing.flags & WINDOW_NO_SWEEP)
        self.assertEqual(self.status("descriptors", 4)["rejected"], 1)

    def test_carry_needs_bursts(self):
        status = self.status("descriptors", 7)
        self.assertEqual((status["no_list"], status["bursts"], status["carry"]), (0, 0, 0))
        self.assertEqual(self.record("descriptors", 6).config.stages, 3)
        self.assertEqual(self.status("descriptors", 8)["carry"], 0)

    def test_configuration_applies_at_next_start(self):
        stages = {r.number: r.config.stages for r in self.results["descriptors"].windows}
        self.assertEqual(stages, {0: 3, 1: 0, 2: 1, 3: 2, 4: 3, 5: 0, 6: 3, 7: 3, 8: 1})
        self.assertEqual(self.record("descriptors", 0).config.factors, (128, 128, 128, 128))

    def test_abort(self):
        records = self.results["overrun"].windows
        self.assertEqual([r.number for r in records if r.aborted], [1, 5, 6])
        self.assertTrue(records[6].after_abort)
        self.assertEqual(self.status("overrun", 1)["aborted"], 1)
        self.assertEqual(self.status("overrun", 1)["lost"], 0)
        self.assertEqual(self.status("overrun", 2)["carry"], 0)
        self.assertEqual(self.status("overrun", 3)["carry"], 1)
        for record in records:
            if record.aborted and record.start == record.due and not record.after_abort:
                low, high = record.cycle_range
                self.assertLess(high - low, 2 * ABORT_TOLERANCE + 20)

    def test_clock_reset_keeps_the_grid(self):
        records = self.results["reset_clk"].windows
        numbers = [r.number for r in records]
        self.assertEqual(numbers[:5], [0, 4, 5, 6, 9])
        self.assertEqual(numbers[5:], [12, 15, 18, 21, 24, 27, 30, 33])
        first = records[1]
        self.assertEqual((first.config.stages, first.carry_used), (1, False))
        # the list for window 1 closed after the reset lies below half-window 4
        status = self.status("reset_clk", 4)
        self.assertEqual((status["rejected"], status["dropped"], status["bursts"]), (1, 0, 4))
        dropped = records[5]
        self.assertEqual((dropped.config.stages, dropped.config.factors, dropped.config.shift),
                         (3, (128, 128, 128, 128), 13))
        discarded = self.record("reset_clk", 8 + 3 * 3 + 1)
        self.assertEqual((discarded.config.stages, len(discarded.bursts)), (3, 3))
        self.assertEqual(self.status("reset_clk", 8 + 3 * 3 + 1)["duplicate"], 0)
        self.assertEqual(len(self.record("reset_clk", 33).bursts), 4)

    def test_sample_reset_restarts_the_grid(self):
        records = self.results["reset_smp"].windows
        self.assertEqual([(r.epoch, r.number) for r in records[:5]],
                         [(0, 0), (0, 1), (1, 0), (1, 1), (1, 2)])
        self.assertTrue(records[1].aborted)
        status = self.status("reset_smp", 0, epoch=1)
        self.assertEqual((status["rejected"], status["bursts"]), (1, 5))
        self.assertEqual(records[2].config.stages, 2)
        status = self.status("reset_smp", 2, epoch=1)
        self.assertEqual((status["duplicate"], status["bursts"]), (0, 4))
        kept = [r.config.stages for r in records[5:]]
        self.assertEqual(kept, [1, 1, 3, 3, 2, 2, 1, 1])

    def test_geometry_reaches_saturation(self):
        stimulus = CASES["geometry"](LANES)
        expectation = expected_output(stimulus)
        simulation = Simulation(stimulus, Timeline(stimulus), TIMING_NOMINAL)
        records = expectation.windows
        stress = records[-1]
        previous = records[-2]
        self.assertTrue(stress.carry_used)
        stats = WindowStats()
        samples_i, samples_q = simulation.window_samples(stress.epoch, stress.number)
        symbols, _ = process_window(samples_i, samples_q, stress.bursts, stress.config,
                                    previous.carry_out, stats)
        self.assertEqual(symbols, stress.symbols)
        self.assertGreater(stats.residual_saturated, 0)
        self.assertGreater(stats.symbol_saturated, 0)
        self.assertGreater(stats.largest_despread, 131072)
        offsets = {b.offset for r in records for b in r.bursts}
        self.assertTrue({0, 1, 2047} <= offsets)
        self.assertEqual({r.config.stages for r in records}, {0, 1, 2, 3})

    def test_marginal_timing_is_rejected(self):
        builder = Builder("marginal", LANES, 1)
        builder.air(0, random_bursts(builder.rng, 3))
        power_up(builder)
        builder.drive_to(1, 2047)
        builder.send_list(0)
        builder.drive_to(2, 100)
        with self.assertRaises(ModelError) as caught:
            expected_output(builder.build())
        print("\n  packet beside a half-window start: %s" % caught.exception)

    def test_reset_beside_a_finishing_window_is_rejected(self):
        builder = Builder("marginal", LANES, 2)
        builder.air(0, random_bursts(builder.rng, 2 * LANES))
        power_up(builder)
        builder.drive_to(1, 100)
        builder.send_list(0)
        builder.drive_to(2, 990)
        builder.reset(RESET_CLK, 0, 8, 1000)
        builder.drive_to(2, 1200)
        with self.assertRaises(ModelError):
            expected_output(builder.build())

    def test_list_beside_the_end_of_the_wait_is_rejected(self):
        builder = Builder("marginal", LANES, 3)
        builder.air(0, random_bursts(builder.rng, 3))
        power_up(builder)
        builder.drive_to(2, 17)
        builder.send_list(0)
        builder.drive_to(2, 200)
        with self.assertRaises(ModelError) as caught:
            expected_output(builder.build())
        print("\n  list beside the end of the wait: %s" % caught.exception)

    def test_half_window_beside_a_release_is_rejected(self):
        builder = Builder("marginal", LANES, 4)
        power_up(builder)
        builder.drive_to(1, 2047)
        builder.reset(RESET_CLK, 0, 8, 0)
        builder.drive_to(2, 100)
        with self.assertRaises(ModelError) as caught:
            expected_output(builder.build())
        print("\n  half-window beside a release: %s" % caught.exception)

    def test_grid_restart_in_the_ignore_period_is_rejected(self):
        builder = Builder("marginal", LANES, 5)
        power_up(builder)
        builder.drive_to(0, 900)
        builder.reset(RESET_SMP, 0, 8, 0)
        builder.marker(during=True)
        builder.drive_to(0, 100)
        with self.assertRaises(ModelError) as caught:
            expected_output(builder.build())
        print("\n  grid restart during smp_rst_n: %s" % caught.exception)


# ============================================================================
# Far lists
# ============================================================================

FAR_FIRST = 2
FAR_WINDOWS = 6
FAR_CUT = 11
FAR_CUT_WINDOWS = 3
FAR_LATE = 16


class WindowStartFarLists(Simulation):
    """The window-start form of the rule, which is wrong. Far lists hold
    both slots until a window starts, so that window loses its own list."""

    def judge_lists(self, now, first):
        pass

    def start_window(self, now, epoch, number, due, half, trigger=None):
        for slot in list(self.slots):
            if slot.state == "closed" and model.far_list(slot.window, number):
                self.slots.remove(slot)
                self.counts[0] += 1
                self.release_port(now, "start")
        super().start_window(now, epoch, number, due, half, trigger)


class UnjudgedFarLists(Simulation):
    """The behaviour of release 1.1, which never judges lists closed before the first flag."""

    def judge_lists(self, now, first):
        pass


class BelowFirstKept(Simulation):
    """The behaviour of release 1.2, which keeps closed lists below the
    first flag's half-window f until window f starts, and takes f - 1 for
    the next window to start after that flag."""

    def judge_lists(self, now, first):
        with mock.patch.object(model, "far_list",
                               lambda window, flag: 2 <= (window - flag) & 0xFFFF < 0x8000):
            super().judge_lists(now, first)

    def next_window(self):
        if self.waiting is None and self.latest_half is not None:
            return (self.latest_half - 1) & 0xFFFF
        return super().next_window()


def far_outcomes(stimulus, simulation_class):
    """(no list, bursts, rejected) of each window of epoch 0, and the model's
    complaint if the run stopped."""
    simulation = simulation_class(stimulus, Timeline(stimulus), TIMING_NOMINAL)
    stopped = []
    try:
        simulation.run()
    except ModelError as error:
        stopped.append(str(error))
    outcomes = {}
    for record in simulation.records:
        if record.epoch == 0 and record.words:
            status = status_fields(record.words[-2])
            outcomes[record.number] = (status["no_list"], status["bursts"], status["rejected"])
    return outcomes, stopped


def far_list_failures(simulation_class=Simulation):
    """Lists for windows 0x4000 and 0x4001 past half-window 2, the first
    after the first rst_n, and lists for windows 9 and 10 below half-window
    11, the first after the second, must be freed when those half-windows
    begin, and an end-of-list for window 15 after half-window 16, the first
    after the third, is late. Windows 2 and 11 then take their own lists and
    count 2 rejected lists, window 16 counts 1, and every window takes its
    list."""
    outcomes, stopped = far_outcomes(CASES["far_lists"](LANES), simulation_class)
    failures = []
    numbers = list(range(FAR_FIRST, FAR_FIRST + FAR_WINDOWS + 1)) + \
        list(range(FAR_CUT, FAR_CUT + FAR_CUT_WINDOWS)) + list(range(FAR_LATE, FAR_LATE + 3))
    rejected = {FAR_FIRST: 2, FAR_CUT: 2, FAR_LATE: 1}
    for number in numbers:
        want = (0, 1, rejected.get(number, 0))
        got = outcomes.get(number)
        if got != want:
            failures.append("window %d has (no list, bursts, rejected) %s, expected %s"
                            % (number, got, want))
    return failures + stopped


def far_stimulus(name, ahead, later, early=0, late=0):
    """rst_n alone in half-window 1, end-of-lists for the windows ahead of
    half-window 2 before it begins, early and late end-of-lists after it,
    and the lists of the windows in later, each in the half-window before it
    is due."""
    b = Builder(name, LANES, 1313)
    for w in range(FAR_FIRST, FAR_FIRST + 3):
        b.air(w, random_bursts(b.rng, 1, magnitude=(5.0, 8.0)))
    power_up(b)
    b.drive_to(FAR_FIRST - 1, 1000)
    b.reset(RESET_CLK, 3, 8, 1300)
    b.marker(b.junk(), during=True)
    for distance in ahead:
        b.send_list((FAR_FIRST + distance) & 0xFFFF, junk=b.junk(), during=True)
    b.drive_to(FAR_FIRST, 300)
    for _ in range(early):
        b.end_of_list(FAR_FIRST + 0x100, b.junk())
    for _ in range(late):
        b.end_of_list(FAR_FIRST - 1, b.junk())
    for w in range(FAR_FIRST, FAR_FIRST + 3):
        b.drive_to(w + 1, 100)
        if w in later:
            b.send_list(w, junk=b.junk())
    b.drive_to(FAR_FIRST + 4, 100)
    return b.build()


# Lists closed before half-window 2 begins, lists sent after it, early and
# late end-of-lists after it, and (no list, bursts, rejected) of windows 2
# to 4. Lists 2^15 ahead and 1 or 2 below lie below half-window 2 and are
# freed and counted like far lists. A late end-of-list for window 1 after
# the flag is rejected, so window 2 finds a free slot beside list 3.
FAR_BOUNDARIES = {
    "far_edges":   ((2, 0x7FFF),        (2, 3, 4), 0, 0, {2: (0, 1, 2), 3: (0, 1, 0), 4: (0, 1, 0)}),
    "near_lists":  ((0, 1),             (4,),      0, 0, {2: (0, 1, 0), 3: (0, 1, 0), 4: (0, 1, 0)}),
    "below_first": ((0x8000, 1),        (4,),      0, 0, {2: (1, 0, 1), 3: (0, 1, 0), 4: (0, 1, 0)}),
    "below_flag":  ((0xFFFE, 0xFFFF),   (2, 3, 4), 0, 0, {2: (0, 1, 2), 3: (0, 1, 0), 4: (0, 1, 0)}),
    "late_after":  ((1,),               (2, 4),    0, 1, {2: (0, 1, 1), 3: (0, 1, 0), 4: (0, 1, 0)}),
    "saturated":   ((0x4000, 0x4001),   (2, 3, 4), 6, 0, {2: (0, 1, 7), 3: (0, 1, 0), 4: (0, 1, 0)}),
}


def far_boundary_failures(simulation_class=Simulation):
    failures = []
    for name, (ahead, later, early, late, want) in sorted(FAR_BOUNDARIES.items()):
        outcomes, stopped = far_outcomes(far_stimulus(name, ahead, later, early, late), simulation_class)
        for number, expected in sorted(want.items()):
            if outcomes.get(number) != expected:
                failures.append("%s: window %d has (no list, bursts, rejected) %s, expected %s"
                                % (name, number, outcomes.get(number), expected))
        failures += ["%s: %s" % (name, text) for text in stopped]
    return failures


class FarLists(unittest.TestCase):

    def test_far_lists_are_freed_at_the_first_flag(self):
        self.assertEqual(far_list_failures(), [])
        self.assertTrue(model.far_list(4, 2))
        self.assertTrue(model.far_list(0x8001, 2))
        self.assertTrue(model.far_list(0x8002, 2))
        self.assertTrue(model.far_list(0, 2))
        self.assertTrue(model.far_list(1, 2))
        self.assertFalse(model.far_list(2, 2))
        self.assertFalse(model.far_list(3, 2))

    def test_boundaries_and_saturation(self):
        self.assertEqual(far_boundary_failures(), [])

    def test_boundary_cases_meet_the_margins(self):
        for name, (ahead, later, early, late, _) in sorted(FAR_BOUNDARIES.items()):
            expected_output(far_stimulus(name, ahead, later, early, late))

    def test_saturated_count_is_eight(self):
        ahead, later, early, late, _ = FAR_BOUNDARIES["saturated"]
        stimulus = far_stimulus("saturated", ahead, later, early, late)
        simulation = Simulation(stimulus, Timeline(stimulus), TIMING_NOMINAL)
        simulation.run()
        record = [r for r in simulation.records if r.number == FAR_FIRST][0]
        self.assertEqual(record.counts[0], 8)

    def test_check_rejects_window_start_rule(self):
        failures = far_list_failures(WindowStartFarLists)
        print("\n  far lists freed at a window start: %s" % failures[0])
        self.assertTrue(failures)
        self.assertTrue(far_boundary_failures(WindowStartFarLists))

    def test_check_rejects_unjudged_lists(self):
        failures = far_list_failures(UnjudgedFarLists)
        print("\n  far lists never judged: %s" % failures[0])
        self.assertTrue(failures)
        self.assertTrue(far_boundary_failures(UnjudgedFarLists))

    def test_second_far_list_counts_by_side_of_the_flag(self):
        # before the flag the second list is a duplicate, after it early
        counts = {}
        for name, ahead, early in (("twice_before", (0x100, 0x100), 0), ("twice_after", (), 2)):
            stimulus = far_stimulus(name, ahead, (2, 3, 4), early)
            simulation = Simulation(stimulus, Timeline(stimulus), TIMING_NOMINAL)
            simulation.run()
            record = [r for r in simulation.records if r.number == FAR_FIRST][0]
            status = status_fields(record.words[-2])
            counts[name] = (status["no_list"], status["rejected"], status["duplicate"])
        self.assertEqual(counts, {"twice_before": (0, 1, 1), "twice_after": (0, 2, 0)})

    def test_check_rejects_lists_below_first_kept(self):
        failures = far_list_failures(BelowFirstKept)
        print("\n  lists below the first flag kept: %s" % failures[0])
        self.assertTrue(failures)
        failures = far_boundary_failures(BelowFirstKept)
        self.assertTrue([text for text in failures if text.startswith("late_after")])

    def test_check_rejects_wrong_boundaries(self):
        wrong = {
            "one ahead": lambda window, first: (window - first) & 0xFFFF >= 1,
            "below kept": lambda window, first: 2 <= (window - first) & 0xFFFF < 0x8000,
            "2^16 - 1 kept": lambda window, first: 2 <= (window - first) & 0xFFFF < 0xFFFF,
            "2^15 - 1 kept": lambda window, first: 2 <= (window - first) & 0xFFFF < 0x7FFF,
        }
        for label, rule in sorted(wrong.items()):
            with mock.patch.object(model, "far_list", rule):
                failures = far_boundary_failures()
            print("\n  far list from %s: %s" % (label, failures[0] if failures else "none"))
            self.assertTrue(failures)


# ============================================================================
# Packets caught by smp_rst_n
# ============================================================================

CAUGHT_GRIDS = 8
CAUGHT_FIRST = 4


def config_fields(config):
    return (config.stages, config.factors, config.shift)


def caught_failures():
    """Window 0 after each reset of reset_smp_phases, with its outcomes as
    (configuration, rejected lists). Packets behind a waiting descriptor are
    discarded, so that window keeps the configuration of the window cut by
    the reset. An early end-of-list and a configuration write caught by the
    reset act in order or are discarded, so three outcomes are allowed."""
    stimulus = CASES["reset_smp_phases"](LANES)
    expectation = expected_output(stimulus)
    failures = []
    for grid in range(CAUGHT_GRIDS):
        record = window_record(expectation, grid + 1, 0)
        cut = window_record(expectation, grid, 1)
        if record is None or cut is None or not cut.aborted:
            failures.append("grid %d does not end with an aborted window 1" % grid)
            continue
        old = config_fields(cut.config)
        got = sorted((config_fields(r.config), status_fields(r.words[-2])["rejected"])
                     for r in record.alternatives + [record])
        if grid < CAUGHT_FIRST:
            want = [(old, 0)]
        else:
            caught = (3, (128, 100 + grid, 90, 80), 11)
            want = sorted([(old, 0), (old, 1), (caught, 1)])
        if got != want:
            failures.append("window 0 after reset %d has outcomes %s, expected %s"
                            % (grid, got, want))
    return failures


class CaughtPackets(unittest.TestCase):

    def test_outcomes_after_each_reset(self):
        self.assertEqual(caught_failures(), [])

    def test_check_rejects_caught_packets_always_discarded(self):
        real = Simulation.catch_packets

        def wrong(simulation, now, words, taken):
            real(simulation, now, words, 0)
        with mock.patch.object(Simulation, "catch_packets", wrong):
            failures = caught_failures()
        print("\n  caught packets always discarded: %s" % failures[0])
        self.assertTrue(failures)

    def test_check_rejects_caught_packets_out_of_order(self):
        real = Simulation.catch_packets

        def wrong(simulation, now, words, taken):
            real(simulation, now, words[::-1], taken)
        with mock.patch.object(Simulation, "catch_packets", wrong):
            failures = caught_failures()
        print("\n  caught packets out of order: %s" % failures[0])
        self.assertTrue(failures)


# ============================================================================
# Configuration written during an abort
# ============================================================================

ABORT_CONFIG_STAGES = {0: 1, 1: 1, 2: 2}


def abort_config_failures(simulation_class=Simulation):
    """Window 0 is aborted, and window 1 starts at once with stage count 1.
    The write of stage count 2 taken while the cut sweep drains belongs to
    window 2."""
    stimulus = CASES["abort_config"](LANES)
    simulation = simulation_class(stimulus, Timeline(stimulus), TIMING_NOMINAL)
    records = simulation.run()
    failures = []
    aborted = [r.number for r in records if r.aborted]
    if aborted != [0] or not records[1].after_abort:
        failures.append("aborted windows %s, window 1 after an abort: %s"
                        % (aborted, records[1].after_abort))
    stages = {r.number: r.config.stages for r in records}
    if stages != ABORT_CONFIG_STAGES:
        failures.append("stage counts %s, expected %s" % (stages, ABORT_CONFIG_STAGES))
    return failures


class FirstSweepConfiguration(Simulation):
    """The configuration taken when the first sweep may begin, which is
    wrong. After an abort the first sweep waits up to 35 cycles."""

    def handle_packet(self, now, word):
        record = self.active
        handled = super().handle_packet(now, word)
        if (handled and record is not None and record.after_abort
                and now < record.start + model.ABORT_FLUSH * CLK_PERIOD_NS):
            record.config = self.config
        return handled


class AbortConfiguration(unittest.TestCase):

    def test_write_during_the_drain_belongs_to_the_next_window(self):
        self.assertEqual(abort_config_failures(), [])
        expected_output(CASES["abort_config"](LANES))

    def test_check_rejects_configuration_at_the_first_sweep(self):
        failures = abort_config_failures(FirstSweepConfiguration)
        print("\n  configuration at the first sweep: %s" % failures[0])
        self.assertTrue(failures)


# ============================================================================
# Final revision: reference rules
# ============================================================================

# The rules below are written out again from the specification, apart from
# the model, so that a wrong model function shows up as a mismatch.

def spec_correlation(completed, estimate):
    h_i, h_q = estimate
    sum_i = 0
    sum_q = 0
    for v_i, v_q in completed:
        a_i = -1 if v_i * h_i + v_q * h_q < 0 else 1
        a_q = -1 if v_q * h_i - v_i * h_q < 0 else 1
        sum_i += a_i * v_i + a_q * v_q
        sum_q += a_i * v_q - a_q * v_i
    return sum_i, sum_q


def spec_scaled(correlation, bits=8):
    """Least shift t that brings both components within bits signed, and C >>> t."""
    limit = 1 << (bits - 1)
    for shift in range(25 - bits):
        scaled = tuple(math.floor(Fraction(value, 1 << shift)) for value in correlation)
        if all(-limit <= value < limit for value in scaled):
            return shift, scaled
    return None, None


def half_up(numerator, denominator):
    return math.floor(Fraction(numerator, denominator) + Fraction(1, 2))


def spec_turn(correlation, estimate):
    """R, T and u of the rule, from the scaled slot sum; u is None where R <= 0."""
    _, scaled = spec_scaled(correlation)
    e_i, e_q = estimate
    amplitude = e_i * scaled[0] + e_q * scaled[1]
    error = e_i * scaled[1] - e_q * scaled[0]
    if amplitude <= 0:
        return amplitude, error, None
    return amplitude, error, max(-128, min(127, half_up(64 * error, amplitude)))


def spec_measured(correlation, estimate):
    shift, _ = spec_scaled(correlation)
    if shift is None:
        return None
    _, _, turn = spec_turn(correlation, estimate)
    if turn is None:
        return tuple(estimate)
    e_i, e_q = estimate
    return (max(-16, min(15, e_i + half_up(-e_q * turn, 64))),
            max(-16, min(15, e_q + half_up(e_i * turn, 64))))


def full_width_measured(correlation, estimate):
    """The rule g = P / R on the unscaled sum, which the T/R rule replaces."""
    e_i, e_q = estimate
    amplitude = e_i * correlation[0] + e_q * correlation[1]
    if amplitude <= 0:
        return tuple(estimate)
    power = e_i * e_i + e_q * e_q
    return tuple(max(-16, min(15, math.floor(Fraction(power * value, amplitude) + Fraction(1, 2))))
                 for value in correlation)


def nine_bit_measured(correlation, estimate):
    """The rule g = P / R on the sum scaled to 9 bits, which the T/R rule replaces."""
    return full_width_measured(spec_scaled(correlation, 9)[1], estimate)


def scaled_width_failures(correlation, estimate):
    """Operands of the rule that leave the widths given for them."""
    shift, scaled = spec_scaled(correlation)
    if shift is None:
        return ["C %s needs a shift above 16" % (correlation,)]
    failures = []
    e_i, e_q = estimate
    amplitude, error, turn = spec_turn(correlation, estimate)
    if not all(-128 <= value <= 127 for value in scaled):
        failures.append("C' %s leaves 8 bits" % (scaled,))
    if not -4080 <= amplitude <= 4096:
        failures.append("R = %d leaves -4,080..4,096" % amplitude)
    if not -4080 <= error <= 4096:
        failures.append("T = %d leaves -4,080..4,096" % error)
    if turn is None:
        return failures
    if not -526320 <= 128 * error + amplitude <= 528384:
        failures.append("128T + R = %d leaves -526,320..528,384" % (128 * error + amplitude))
    if 2 * amplitude > 8192:
        failures.append("2R = %d leaves 8,192" % (2 * amplitude))
    for product in (e_q * turn, e_i * turn):
        if not -2048 <= product <= 2048:
            failures.append("e * u = %d leaves -2,048..2,048" % product)
    return failures


def spec_blend(old, measured, weight):
    return tuple(o + (weight * (m - o) + 128) // 256 for o, m in zip(old, measured))


def spec_slot(entry, b, slot):
    part = slice(8 * slot, 8 * slot + 8)
    return spec_correlation(entry["completed"][b][part], entry["estimates"][b][slot])


def spec_slot_amplitude(entry, b, slot):
    """The slot's sum of |zI| + |zQ|, which equals R of the unscaled sum C."""
    h_i, h_q = entry["estimates"][b][slot]
    return sum(abs(v_i * h_i + v_q * h_q) + abs(v_q * h_i - v_i * h_q)
               for v_i, v_q in entry["completed"][b][8 * slot:8 * slot + 8])


def spec_slot_estimate(entry, b, slot):
    return spec_measured(spec_slot(entry, b, slot), entry["estimates"][b][slot])


def correlation_failures(trace, stages):
    failures = []
    for s in range(stages):
        entry = trace[s]
        for b in range(len(entry["symbols"])):
            for slot in range(4):
                correlation = spec_slot(entry, b, slot)
                if not all(-(1 << 23) <= value < (1 << 23) for value in correlation):
                    failures.append("stage %d burst %d slot %d correlation %s leaves 24 bits"
                                    % (s, b, slot, correlation))

                # The sum of |zI| + |zQ| equals R only before the scaling, so
                # the identity is checked on the unscaled C.
                e_i, e_q = entry["estimates"][b][slot]
                amplitude = e_i * correlation[0] + e_q * correlation[1]
                if amplitude != spec_slot_amplitude(entry, b, slot) or not 0 <= amplitude < (1 << 28):
                    failures.append("stage %d burst %d slot %d unscaled R = %d, sum of |z| %d"
                                    % (s, b, slot, amplitude, spec_slot_amplitude(entry, b, slot)))
                for text in scaled_width_failures(correlation, entry["estimates"][b][slot]):
                    failures.append("stage %d burst %d slot %d %s" % (s, b, slot, text))

                want = spec_slot_estimate(entry, b, slot)
                got = entry["measured"][b][slot]
                if tuple(got) != want:
                    failures.append("stage %d burst %d slot %d measured %s, expected %s"
                                    % (s, b, slot, got, want))
    return failures


def estimate_failures(trace, bursts, weight):
    """Stage 0 uses the descriptors, stage s + 1 the blend written after stage s."""
    failures = []
    if trace[0]["estimates"] != [list(burst.estimates) for burst in bursts]:
        failures.append("stage 0 does not use the descriptors' estimates")
    for s in range(1, len(trace)):
        for b in range(len(bursts)):
            for slot in range(4):
                old = trace[s - 1]["estimates"][b][slot]
                want = spec_blend(old, spec_slot_estimate(trace[s - 1], b, slot), weight)
                got = tuple(trace[s]["estimates"][b][slot])
                if got != want:
                    failures.append("stage %d burst %d slot %d uses %s, expected %s"
                                    % (s, b, slot, got, want))
    return failures


def symbol_failures(trace, config):
    """Each stage's add-back and derotation use that stage's estimates."""
    failures = []
    shift = config.shift
    for s, entry in enumerate(trace):
        factor = config.factors[s]
        for b, row in enumerate(entry["despread"]):
            for m, (d_i, d_q) in enumerate(row):
                h_i, h_q = entry["estimates"][b][m >> 3]
                p_i, p_q = trace[s - 1]["symbols"][b][m] if s else (0, 0)
                full_i = d_i + ((factor * (h_i * p_i - h_q * p_q)) >> 1)
                full_q = d_q + ((factor * (h_i * p_q + h_q * p_i)) >> 1)
                z_i = full_i * h_i + full_q * h_q
                z_q = full_q * h_i - full_i * h_q
                rounding = (1 << (shift - 1)) if shift else 0
                want = (max(-8, min(7, (z_i + rounding) >> shift)),
                        max(-8, min(7, (z_q + rounding) >> shift)))
                if entry["symbols"][b][m] != want:
                    failures.append("stage %d burst %d symbol %d is %s, expected %s"
                                    % (s, b, m, entry["symbols"][b][m], want))
    return failures


def written_failures(trace, stages):
    written = [s for s, entry in enumerate(trace) if "written" in entry]
    if written != list(range(stages)):
        return ["write-back after stages %s, expected after %s" % (written, list(range(stages)))]
    return []


def replica_errors(trace, bursts, carry=None):
    """Samples whose replica sum differs, by stage. After each respread R must
    be the carry plus every burst's estimate times symbol times code."""
    errors = {}
    for s in range(1, len(trace)):
        want_i = [0] * WINDOW
        want_q = [0] * WINDOW
        if carry is not None:
            want_i[:HALF] = carry[0]
            want_q[:HALF] = carry[1]
        for b, burst in enumerate(bursts):
            chips = code_chips(burst.seed)
            for m in range(32):
                h_i, h_q = trace[s]["estimates"][b][m >> 3]
                p_i, p_q = trace[s - 1]["symbols"][b][m]
                r_i = h_i * p_i - h_q * p_q
                r_q = h_i * p_q + h_q * p_i
                for j in range(64):
                    c_i, c_q = chips[j >> 1]
                    n = burst.offset + 64 * m + j
                    want_i[n] += r_i * c_i - r_q * c_q
                    want_q[n] += r_i * c_q + r_q * c_i
        sums_i, sums_q = trace[s]["sums"]
        wrong = [n for n in range(WINDOW)
                 if sums_i[n] != want_i[n] & 0xFFFF or sums_q[n] != want_q[n] & 0xFFFF]
        if wrong:
            errors[s] = wrong
    return errors


def replica_failures(trace, bursts, carry=None):
    return ["stage %d: replica sum wrong at %d samples, first at %d" % (s, len(wrong), wrong[0])
            for s, wrong in sorted(replica_errors(trace, bursts, carry).items())]


def bank_failures(trace, bursts, list_slot):
    """Replays the write-backs on the descriptor bank and reads each stage's estimates back."""
    failures = []
    bank = {}
    for entry, burst in enumerate(bursts):
        bank[(list_slot << 6) | entry] = descriptor_word(burst)

    def estimates(address):
        word = bank.get(address, 0)
        return [(signed(word >> (10 * k), 5), signed(word >> (10 * k + 5), 5)) for k in range(4)]

    for s, stage_entry in enumerate(trace):
        for entry in range(len(bursts)):
            current = estimates(((s & 1) << 7) | (list_slot << 6) | entry)
            if current != [tuple(h) for h in stage_entry["estimates"][entry]]:
                failures.append("stage %d entry %d reads %s" % (s, entry, current))
            if s:
                old = estimates((((s - 1) & 1) << 7) | (list_slot << 6) | entry)
                if old != [tuple(h) for h in trace[s - 1]["estimates"][entry]]:
                    failures.append("stage %d entry %d reads old %s" % (s, entry, old))
        if "written" not in stage_entry:
            continue
        for entry in range(len(bursts)):
            for address, mask, data in model.writeback_writes(list_slot, entry, s,
                                                              stage_entry["written"][entry]):
                if (address >> 6) & 1 != list_slot or mask & ~((1 << 40) - 1):
                    failures.append("write outside the list slot's estimates: %02x %x"
                                    % (address, mask))
                bank[address] = (bank.get(address, 0) & ~mask) | (data & mask)
    return failures


def window_of(bursts, noise=0, seed=1, carry_bursts=()):
    """Samples of air bursts in one window, with the bursts of the previous one."""
    rng = random.Random(seed)
    samples_i = [0] * WINDOW
    samples_q = [0] * WINDOW
    for burst, start in [(air, air.offset) for air in bursts] + [(air, air.offset - HALF)
                                                                 for air in carry_bursts]:
        signal_i, signal_q = burst_signal(burst)
        for j in range(HALF):
            if 0 <= start + j < WINDOW:
                samples_i[start + j] += signal_i[j]
                samples_q[start + j] += signal_q[j]
    for n in range(WINDOW):
        samples_i[n] = max(-128, min(127, samples_i[n] + rng.randint(-noise, noise)))
        samples_q[n] = max(-128, min(127, samples_q[n] + rng.randint(-noise, noise)))
    return samples_i, samples_q


def final_trace(samples, bursts, config, carry=None):
    trace = []
    symbols, carry_out = model.process_window(samples[0], samples[1], bursts, config, carry,
                                              trace=trace, revision="final")
    return trace, symbols, carry_out


class FinalWindows:
    """Windows shared by the final revision's tests."""

    _cache = {}

    @classmethod
    def misjudged(cls):
        if "misjudged" not in cls._cache:
            rng = random.Random(41)
            air = misjudged_bursts(rng, 11, 4, magnitude=(4.0, 6.0))
            cls._cache["misjudged"] = (window_of(air, noise=3, seed=42), [a.descriptor() for a in air])
        return cls._cache["misjudged"]

    @classmethod
    def strong(cls):
        """Data of amplitude 3."""
        if "strong" not in cls._cache:
            rng = random.Random(43)
            air = misjudged_bursts(rng, 3, 1, magnitude=(6.0, 7.0), amplitude=3)
            cls._cache["strong"] = (window_of(air, noise=2, seed=44), [a.descriptor() for a in air])
        return cls._cache["strong"]

    @classmethod
    def stress(cls):
        """Full-scale estimates and stacked offsets: residuals and despread values at their range."""
        if "stress" not in cls._cache:
            rng = random.Random(45)
            air = stress_bursts(rng, 32)
            cls._cache["stress"] = (window_of(air, noise=0, seed=46), [a.descriptor() for a in air])
        return cls._cache["stress"]

    @classmethod
    def moving(cls):
        """One slot's estimate, off in phase, moves while its decisions stay (design review S1)."""
        if "moving" not in cls._cache:
            data = [(1, -1), (-1, -1), (1, 1), (-1, 1)] * 8
            lone = AirBurst(300, 77, [(0, 8)] * 4, data, estimates=[(0, 8), (0, 8), (0, 8), (3, 7)])
            air = [lone]
            cls._cache["moving"] = (window_of(air, noise=0, seed=48), [a.descriptor() for a in air])
        return cls._cache["moving"]


# ============================================================================
# Final revision: correlation
# ============================================================================

def exact_failures(rule):
    """Sums C = k e of the ideal case, over every e and many real k, that do not give g = e."""
    rng = random.Random(81)
    failures = []
    largest = Fraction(0)
    turns = set()
    count = 0
    for e_i in range(-16, 16):
        for e_q in range(-16, 16):
            if (e_i, e_q) == (0, 0):
                continue

            # every real k that gives an integer sum within 24 bits is a multiple of the step
            common = math.gcd(e_i, e_q)
            step = (e_i // common, e_q // common)
            top = ((1 << 23) - 1) // max(abs(step[0]), abs(step[1]))
            multiples = {1, 2, 3, 63, 64, 65, 127, 128, 129, top}
            multiples |= {rng.randint(1, top) for _ in range(40)}
            multiples |= {1 << rng.randint(0, top.bit_length() - 1) for _ in range(10)}
            for multiple in sorted(multiples):
                correlation = (multiple * step[0], multiple * step[1])
                estimate = (e_i, e_q)
                got = rule(correlation, estimate)
                if got != estimate or spec_measured(correlation, estimate) != estimate:
                    failures.append("C %s, e %s gives %s" % (correlation, estimate, got))
                amplitude, error, turn = spec_turn(correlation, estimate)
                largest = max(largest, abs(Fraction(error, amplitude)))
                turns.add(turn)
                count += 1
    return failures, largest, turns, count


class FinalCorrelation(unittest.TestCase):

    def test_measured_estimate_rounding_and_saturation(self):

        # e = 1: g = 1 + j u / 64 with u = 64 CQ / CI, turns of +0.5 and -0.5
        # rounded up, u saturated past 127 and -128
        cases = {((2, 1), (1, 0)): (1, 1), ((2, -1), (1, 0)): (1, 0), ((2, -3), (1, 0)): (1, -1),
                 ((4, 61), (1, 0)): (1, 2), ((4, 62), (1, 0)): (1, 2), ((4, -66), (1, 0)): (1, -2),
                 ((4, -67), (1, 0)): (1, -2), ((-2, -3), (0, -1)): (-1, -1),

                 # 64 T/R = 32.5 and -32.5 exactly, rounded to 33 and -32
                 ((-28672, 38912), (-1, 6)): (-4, 5), ((28672, 38912), (1, 6)): (4, 6),

                 # u and g saturated together, where T reaches its widths
                 ((127, -128), (-16, -16)): (15, -16), ((-128, 127), (-16, -16)): (-16, 15),

                 # no change where R <= 0
                 ((0, 0), (3, -3)): (3, -3), ((3, 3), (3, -3)): (3, -3),
                 ((-1200, 700), (2, -5)): (2, -5), ((0, 0), (5, -7)): (5, -7),

                 # largest sums, scaled by t = 16
                 ((-4716544, -4716544), (-16, -16)): (-16, -16),
                 ((4716544, -4716544), (15, -16)): (15, -16),

                 # largest scaled sums, where R reaches its widths
                 ((-128, -128), (-16, -16)): (-16, -16),
                 ((127, 127), (-16, -16)): (-16, -16),
                 ((-128, 127), (-16, 15)): (-16, 15)}
        for (correlation, estimate), want in cases.items():
            got = model.measured_estimate(correlation, estimate)
            self.assertEqual(got, want, (correlation, estimate))
            self.assertEqual(got, spec_measured(correlation, estimate), (correlation, estimate))
            self.assertEqual(scaled_width_failures(correlation, estimate), [], (correlation, estimate))
        self.assertEqual(spec_turn((-28672, 38912), (-1, 6)), (512, 260, 33))
        self.assertEqual(spec_turn((28672, 38912), (1, 6)), (512, -260, -32))
        self.assertEqual(spec_turn((4, 61), (1, 0))[2], 127)
        self.assertEqual(spec_turn((4, -66), (1, 0))[2], -128)

        # unscaled R of the largest sum, still the slot's sum of |zI| + |zQ|
        amplitude = model.slot_amplitude((-4716544, -4716544), (-16, -16))
        self.assertEqual(amplitude, 150929408)
        self.assertLess(amplitude, 1 << 28)

        # scaled extremes
        self.assertEqual(model.slot_amplitude((-128, -128), (-16, -16)), 4096)
        self.assertEqual(model.slot_amplitude((127, 127), (-16, -16)), -4064)
        self.assertEqual(model.phase_error((127, -128), (-16, -16)), 4080)
        self.assertEqual(model.phase_error((-128, 127), (-16, -16)), -4080)
        self.assertEqual(128 * -4080 - 4080, -526320)
        self.assertEqual(128 * 4096 + 4096, 528384)
        self.assertLess(528384, 1 << 20)
        self.assertEqual(-16 * -128, 2048)
        self.assertTrue(scaled_width_failures((128, 0), (1, 0)) == [] and
                        scaled_width_failures((0, 0), (-16, -16)) == [])

    def test_scaling_shift(self):
        cases = {(0, 0): (0, (0, 0)), (127, -128): (0, (127, -128)), (128, 0): (1, (64, 0)),
                 (0, -129): (1, (0, -65)), (-256, 255): (1, (-128, 127)), (-257, 0): (2, (-65, 0)),
                 (3, -16384): (7, (0, -128)), (16384, -3): (8, (64, -1)),
                 ((1 << 23) - 1, -(1 << 23)): (16, (127, -128)), (-4716544, 4716544): (16, (-72, 71)),
                 (0, 49152): (9, (0, 96)), (-1, 1): (0, (-1, 1))}
        for correlation, want in cases.items():
            self.assertEqual(model.scale_correlation(correlation), want, correlation)
            self.assertEqual(spec_scaled(correlation), want, correlation)
        with self.assertRaises(model.ModelError):
            model.scale_correlation((1 << 23, 0))

    def test_examples_of_the_rule(self):

        # h = e = 8j, data +-3 +-3j, k = 13, before and after the scaling
        self.assertEqual(model.slot_amplitude((0, 49152), (0, 8)), 393216)
        self.assertEqual(49152 >> 8, 192)
        self.assertEqual(model.scale_correlation((0, 49152)), (9, (0, 96)))
        self.assertEqual(model.slot_amplitude((0, 96), (0, 8)), 768)
        self.assertEqual(model.phase_error((0, 96), (0, 8)), 0)
        self.assertEqual(model.phase_turn(768, 0), 0)
        self.assertEqual((32 - 8 * 0) // 64, 0)
        self.assertEqual(8 + (32 + 0 * 0) // 64, 8)
        self.assertEqual(model.measured_estimate((0, 49152), (0, 8)), (0, 8))

        # data +-1 +-j and +-7 +-7j, and h = e = 5 + 5j with data +-3 +-3j
        self.assertEqual(model.measured_estimate((0, 16384), (0, 8)), (0, 8))
        self.assertEqual(model.measured_estimate((0, 114688), (0, 8)), (0, 8))
        self.assertEqual(model.measured_estimate((30720, 30720), (5, 5)), (5, 5))

        # h = 8j, e = 4j, data +-1 +-j: the magnitude of e is kept
        self.assertEqual(model.slot_amplitude((0, 16384), (0, 4)), 65536)
        self.assertEqual(model.measured_estimate((0, 16384), (0, 4)), (0, 4))

        # e = 3 + 7j, h = 8j, data +-1 +-j: C' = 64j, R = 448, T = 192,
        # u = floor(27.43 + 1/2) = 27, g = (3 - 2.95, 7 + 1.27) rounded = 8j
        self.assertEqual(model.slot_amplitude((0, 16384), (3, 7)), 114688)
        self.assertEqual(spec_turn((0, 16384), (3, 7)), (448, 192, 27))
        self.assertEqual(model.measured_estimate((0, 16384), (3, 7)), (0, 8))

    def test_exact_estimates_stay_exact(self):
        failures, largest, turns, count = exact_failures(model.measured_estimate)
        print("\n  %d exact sums, largest |T/R| %.4f, u in %s" % (count, float(largest), sorted(turns)))
        self.assertEqual(failures, [])
        self.assertLess(largest, Fraction(23, 1000))
        self.assertTrue(turns <= {-1, 0, 1})

    def test_check_rejects_a_turn_without_rounding(self):
        def wrong(correlation, estimate):
            amplitude, error, turn = spec_turn(correlation, estimate)
            if turn is None:
                return tuple(estimate)
            return (sat(estimate[0] + (-estimate[1] * turn) // 64, -16, 15),
                    sat(estimate[1] + (estimate[0] * turn) // 64, -16, 15))
        failures = exact_failures(wrong)[0]
        print("\n  turn without rounding: %d exact sums moved, first %s" % (len(failures), failures[0]))
        self.assertTrue(failures)

    def test_correlation_range(self):
        completed = [(294784, -293764)] * 8
        correlation = model.correlate_slot(completed, [(1, -1)] * 8)
        self.assertEqual(correlation, spec_correlation(completed, (1, 0)))
        self.assertEqual(correlation[0], 8 * (294784 + 293764))
        completed = [(-293764, 294784)] * 8
        correlation = model.correlate_slot(completed, [(1, 1)] * 8)
        self.assertEqual(correlation, spec_correlation(completed, (0, 0)))
        self.assertEqual(correlation[1], 8 * (294784 + 293764))
        self.assertLess(correlation[1], 1 << 23)
        self.assertEqual(model.decision((0, -1)), (1, -1))
        self.assertEqual(model.derotate((100, -50), (2, 1)), (150, -200))

    def test_model_follows_the_rule(self):
        for window, config in ((FinalWindows.misjudged(), Config(3, (128, 160, 140, 120), 13, 128)),
                               (FinalWindows.strong(), Config(2, (128, 200, 200, 0), 13, 255)),
                               (FinalWindows.stress(), Config(3, (255,) * 4, 9, 100))):
            samples, bursts = window
            trace, _, _ = final_trace(samples, bursts, config)
            self.assertEqual(correlation_failures(trace, config.stages), [])
        saturated = [h for entry in trace[:3] for row in entry.get("measured", []) for h in row
                     if -16 in h or 15 in h]
        self.assertTrue(saturated)

    def check_mutant(self, name, wrong, window, config, text):
        samples, bursts = window
        with mock.patch.object(model, name, wrong):
            trace, _, _ = final_trace(samples, bursts, config)
        failures = correlation_failures(trace, config.stages)
        print("\n  %s: %s" % (text, failures[0] if failures else "not seen"))
        self.assertTrue(failures)

    def test_check_rejects_truncation(self):
        def wrong(correlation, estimate):
            _, scaled = model.scale_correlation(correlation)
            amplitude = model.slot_amplitude(scaled, estimate)
            if amplitude <= 0:
                return tuple(estimate)
            turn = sat(64 * model.phase_error(scaled, estimate) // amplitude, -128, 127)
            return (sat(estimate[0] + (32 - estimate[1] * turn) // 64, -16, 15),
                    sat(estimate[1] + (32 + estimate[0] * turn) // 64, -16, 15))
        self.check_mutant("measured_estimate", wrong, FinalWindows.misjudged(),
                          Config(2, (128, 128, 128, 0), 13, 128), "u without rounding")

    def test_check_rejects_wrapping(self):
        def wrong(correlation, estimate):
            _, scaled = model.scale_correlation(correlation)
            amplitude = model.slot_amplitude(scaled, estimate)
            if amplitude <= 0:
                return tuple(estimate)
            turn = model.phase_turn(amplitude, model.phase_error(scaled, estimate))
            return (signed(estimate[0] + (32 - estimate[1] * turn) // 64, 5),
                    signed(estimate[1] + (32 + estimate[0] * turn) // 64, 5))
        self.check_mutant("measured_estimate", wrong, FinalWindows.stress(),
                          Config(3, (255,) * 4, 9, 100), "measured estimate wrapped")

    def test_check_rejects_narrow_accumulator(self):
        real = model.correlate_slot

        def wrong(completed, symbols):
            return tuple(signed(value, 20) for value in real(completed, symbols))
        self.check_mutant("correlate_slot", wrong, FinalWindows.stress(),
                          Config(3, (255,) * 4, 9, 100), "20-bit slot correlation")

    def test_check_rejects_the_rounding_seed(self):
        real = model.correlate_slot

        def wrong(completed, symbols):
            return tuple(value + 1024 for value in real(completed, symbols))
        self.check_mutant("correlate_slot", wrong, FinalWindows.misjudged(),
                          Config(2, (128, 128, 128, 0), 13, 128), "slot sum seeded with 2^10")

    def test_check_rejects_decisions_from_rounded_symbols(self):
        def wrong(derotated):
            return tuple(-1 if (value + 4096) >> 13 < 0 else 1 for value in derotated)
        self.check_mutant("decision", wrong, FinalWindows.misjudged(),
                          Config(2, (128, 128, 128, 0), 13, 128), "decisions from rounded symbols")


# ============================================================================
# Final revision: scaling of the slot sum
# ============================================================================

def final_case_words(measured=None, slots=None, names=None):
    """Output words of the final cases, with another measured estimate if given.
    slots collects (case, C, e, g) of every slot the model re-estimates."""
    real = model.measured_estimate
    rule = measured or real
    words = {}
    for name in names or FINAL_CASES:
        def probe(correlation, estimate):
            value = rule(correlation, estimate)
            if slots is not None:
                slots.append((name, tuple(correlation), tuple(estimate), value))
            return value
        with mock.patch.object(model, "measured_estimate", probe):
            expectation = expected_output(FINAL_CASES[name](LANES))
        words[name] = [tuple(record.words) for record in expectation.windows]
    return words


class FinalScaling(unittest.TestCase):

    _words = None
    _slots = []

    @classmethod
    def reference(cls):
        if cls._words is None:
            cls._words = final_case_words(slots=cls._slots)
        return cls._words, cls._slots

    def test_every_slot_of_the_final_cases_within_widths(self):
        _, slots = self.reference()
        failures = []
        shifts = set()
        largest = 0
        for name, correlation, estimate, got in slots:
            shifts.add(spec_scaled(correlation)[0])
            for text in scaled_width_failures(correlation, estimate):
                failures.append("%s: C %s, e %s: %s" % (name, correlation, estimate, text))
            if got != spec_measured(correlation, estimate):
                failures.append("%s: C %s, e %s gives %s, expected %s"
                                % (name, correlation, estimate, got, spec_measured(correlation, estimate)))
            amplitude, error, turn = spec_turn(correlation, estimate)
            if turn is not None:
                largest = max(largest, abs(half_up(64 * error, amplitude)))
        print("\n  %d slots, shifts %s, largest |u| %d" % (len(slots), sorted(shifts), largest))
        self.assertEqual(failures, [])
        self.assertEqual({name for name, _, _, _ in slots}, set(FINAL_CASES))

    def test_turn_never_reaches_its_saturation(self):

        # |T| <= R holds for the unscaled sum, because each decision lies
        # within 45 degrees of its z. The scaling adds less than |eI| + |eQ|
        # to either, while R' stays above 43 |e|, so |u| <= 68.
        rng = random.Random(83)
        largest = 0
        for draw in range(20000):
            reach = 1 << rng.randint(2, 17)
            estimate = (rng.randint(-16, 15), rng.randint(-16, 15))

            # every other draw puts each z just off one axis, where T/R comes nearest to +-1
            if draw % 2:
                completed = [(rng.randint(-reach, reach), rng.randint(-reach, reach)) for _ in range(8)]
            else:
                rotation = cmath.rect(1.0, rng.choice((-1, 1)) * rng.uniform(0.0, 0.05))
                direction = complex(*estimate) * rotation * reach / max(abs(complex(*estimate)), 1.0)
                completed = [(round(value.real), round(value.imag))
                             for value in (direction * rng.uniform(0.5, 1.0) for _ in range(8))]
            correlation = spec_correlation(completed, estimate)
            exact = estimate[0] * correlation[0] + estimate[1] * correlation[1]
            self.assertLessEqual(abs(estimate[0] * correlation[1] - estimate[1] * correlation[0]), exact)
            amplitude, error, turn = spec_turn(correlation, estimate)
            if turn is not None:
                largest = max(largest, abs(half_up(64 * error, amplitude)))
        print("\n  largest |u| before saturation over random slots: %d" % largest)
        self.assertLessEqual(largest, 68)

    def test_check_rejects_an_unscaled_slot_sum(self):
        self.assertTrue(scaled_width_failures((1 << 23, 0), (1, 0)))
        with mock.patch.object(model, "scale_correlation", lambda correlation: (0, tuple(correlation))):
            samples, bursts = FinalWindows.misjudged()
            config = Config(2, (128, 128, 128, 0), 13, 128)
            trace, _, _ = final_trace(samples, bursts, config)
        failures = correlation_failures(trace, config.stages)
        print("\n  slot sum not scaled: %s" % failures[0])
        self.assertTrue(failures)

    def check_rejects_rule(self, rule, text):
        reference, _ = self.reference()
        words = final_case_words(rule)
        differ = [name for name in FINAL_CASES if words[name] != reference[name]]
        print("\n  %s differs in: %s" % (text, ", ".join(differ)))
        self.assertIn("final_divider", differ)

    def test_check_rejects_the_full_width_rule(self):
        self.check_rejects_rule(full_width_measured, "full-width rule")

    def test_check_rejects_the_nine_bit_rule(self):
        self.check_rejects_rule(nine_bit_measured, "9-bit rule")


# ============================================================================
# Final revision: data amplitude
# ============================================================================

def unscaled_estimate(correlation, estimate):
    """The release rule, whose estimate is h times the data amplitude."""
    return tuple(sat((value + 1024) >> 11, -16, 15) for value in correlation)


def soft_symbol_reestimate(shift):
    """The rejected rule g = C / (128 N), with N the sum of |sI| + |sQ| over the slot's soft symbols."""
    rounding = (1 << (shift - 1)) if shift else 0

    def wrong(estimates, completed, weight):
        blended = []
        measured = []
        for slot in range(4):
            part = completed[8 * slot:8 * slot + 8]
            estimate = estimates[slot]
            decisions = [model.decision(model.derotate(value, estimate)) for value in part]
            correlation = model.correlate_slot(part, decisions)
            amplitude = sum(abs(sat((z + rounding) >> shift, -8, 7))
                            for value in part for z in model.derotate(value, estimate))
            if amplitude == 0:
                value = tuple(estimate)
            else:
                value = tuple(sat((c + 64 * amplitude) // (128 * amplitude), -16, 15)
                              for c in correlation)
            measured.append(value)
            blended.append(model.blend_estimate(estimate, value, weight))
        return blended, measured
    return wrong


def lone_config(shift, weight=0):
    return Config(AMPLITUDE_CONFIG.stages, AMPLITUDE_CONFIG.factors, shift, weight)


def amplitude_failures(amplitude, channel=(0, 8), shift=13, seed=61):
    """Faults of a lone burst with an exact estimate: at every weight the estimates must
    stay and the symbols must equal the base revision's, which equal the data where
    |h|^2 = 2^(k-7)."""
    air = amplitude_burst(random.Random(seed), amplitude, offset=300, channel=channel)
    samples = window_of([air])
    base = process_window(samples[0], samples[1], [air.descriptor()], lone_config(shift))[0][0]
    label = "data %d, h %s, k %d" % (amplitude, channel, shift)
    failures = []
    if channel[0] ** 2 + channel[1] ** 2 == 1 << (shift - 7) and base != air.data:
        failures.append("%s: the base symbols differ from the data" % label)
    for weight in AMPLITUDE_WEIGHTS:
        trace, symbols, _ = final_trace(samples, [air.descriptor()], lone_config(shift, weight))
        for s, entry in enumerate(trace):
            moved = [tuple(h) for h in entry["estimates"][0] if tuple(h) != tuple(channel)]
            if moved:
                failures.append("%s, weight %d: stage %d uses %s" % (label, weight, s, moved[0]))
        wrong = [m for m in range(32) if symbols[0][m] != base[m]]
        if wrong:
            failures.append("%s, weight %d: symbol %d is %s, the base's %s"
                            % (label, weight, wrong[0], symbols[0][wrong[0]], base[wrong[0]]))
    return failures


# Other exact estimates, at which the soft-symbol rule moved the estimate.
# 11j is not run with data of 7, which would clip the 8-bit samples.
OTHER_MAGNITUDES = (((5, 5), 13, (1, 3, 7)), ((5, 5), 12, (1, 3, 7)),
                    ((0, 11), 13, (1, 3)), ((0, 11), 12, (1, 3)))


def sign_errors(symbols, data):
    """Components whose sign differs from the data's; a zero counts as positive, as in 12.3."""
    return sum(int((s_i < 0) != (d_i < 0)) + int((s_q < 0) != (d_q < 0))
               for (s_i, s_q), (d_i, d_q) in zip(symbols, data))


def company_errors(draw):
    """Last-stage sign errors of one window of company bursts at each weight."""
    air = company_bursts(draw)
    samples = window_of(air)
    bursts = [a.descriptor() for a in air]
    counts = []
    for weight in AMPLITUDE_WEIGHTS:
        symbols, _ = model.process_window(samples[0], samples[1], bursts, amplitude_config(weight),
                                          revision="final")
        counts.append(sum(sign_errors(row, a.data) for row, a in zip(symbols, air)))
    return counts


def lone_estimates(estimate, weight):
    """Slot estimates of stages 0 to 3 for a lone burst with h = 8j, data +-1 +-j."""
    data = [(1, -1), (-1, -1), (1, 1), (-1, 1)] * 8
    air = AirBurst(300, 77, [(0, 8)] * 4, data, estimates=[estimate] * 4)
    samples = window_of([air])
    trace, symbols, _ = final_trace(samples, [air.descriptor()], lone_config(13, weight))
    return [sorted(set(tuple(h) for h in entry["estimates"][0])) for entry in trace], symbols[0], data


def divider_edges_missed():
    """Edges of the measured estimate that final_divider does not reach."""
    real = model.measured_estimate
    seen = set()

    def probe(correlation, estimate):
        amplitude, error, turn = spec_turn(correlation, estimate)
        if turn is None:
            seen.add("R = 0")
            return real(correlation, estimate)
        quotient, remainder = divmod(128 * error + amplitude, 2 * amplitude)
        if remainder == 0:
            seen.add("u half %s" % ("negative" if quotient < 0 else "positive"))
        if abs(quotient) == 64:
            seen.add("u %d" % quotient)
        e_i, e_q = estimate
        for base, product in ((e_i, -e_q * turn), (e_q, e_i * turn)):
            if (32 + product) % 64 == 0:
                seen.add("turn half %s" % ("negative" if product < 0 else "positive"))
            if base + (32 + product) // 64 in (15, 16, -16, -17):
                seen.add("g %d" % (base + (32 + product) // 64))
        return real(correlation, estimate)
    with mock.patch.object(model, "measured_estimate", probe):
        expected_output(FINAL_CASES["final_divider"](LANES))
    wanted = ["R = 0", "u half positive", "u half negative", "u 64", "u -64",
              "turn half positive", "turn half negative", "g 15", "g 16", "g -16", "g -17"]
    return [edge for edge in wanted if edge not in seen]


def turn_variant(turn_rule=None, round_rule=None, wrap=False):
    """The rule with another rounding of u or of the turn, or with g wrapped."""
    def wrong(correlation, estimate):
        _, scaled = model.scale_correlation(correlation)
        amplitude = model.slot_amplitude(scaled, estimate)
        error = model.phase_error(scaled, estimate)
        if amplitude <= 0:
            return tuple(estimate)
        if turn_rule is not None:
            turn = sat(turn_rule(64 * error, amplitude), -128, 127)
        else:
            turn = model.phase_turn(amplitude, error)
        rounding = round_rule or (lambda product: half_up(product, 64))
        values = (estimate[0] + rounding(-estimate[1] * turn), estimate[1] + rounding(estimate[0] * turn))
        if wrap:
            return tuple(signed(value, 5) for value in values)
        return tuple(sat(value, -16, 15) for value in values)
    return wrong


def half_down(numerator, denominator):
    return math.ceil(Fraction(numerator, denominator) - Fraction(1, 2))


def half_away(numerator, denominator):
    magnitude = half_up(abs(numerator), denominator)
    return magnitude if numerator >= 0 else -magnitude


# A slot reaches R <= 0 only with C = 0 or e = 0, where its symbols are 0
# whatever the estimate, so a divider without the R <= 0 bypass is not among
# these variants: no vector can tell it apart.
DIVIDER_VARIANTS = {
    "u rounded half down": turn_variant(turn_rule=half_down),
    "u rounded half away from zero": turn_variant(turn_rule=half_away),
    "turn rounded half down": turn_variant(round_rule=lambda product: half_down(product, 64)),
    "turn rounded half away from zero": turn_variant(round_rule=lambda product: half_away(product, 64)),
    "g wrapped": turn_variant(wrap=True),
    "9-bit rule": nine_bit_measured,
    "full-width rule": full_width_measured,
}


class FinalAmplitude(unittest.TestCase):

    def test_lone_burst_keeps_its_estimate(self):
        for amplitude in (1, 3, 7):
            self.assertEqual(amplitude_failures(amplitude), [])

    def test_lone_burst_keeps_an_estimate_of_another_magnitude(self):
        for channel, shift, amplitudes in OTHER_MAGNITUDES:
            for amplitude in amplitudes:
                self.assertEqual(amplitude_failures(amplitude, channel, shift), [])

    def test_magnitude_error_is_kept(self):
        for weight in AMPLITUDE_WEIGHTS:
            estimates, _, _ = lone_estimates((0, 4), weight)
            self.assertEqual(estimates, [[(0, 4)]] * 4, weight)

    def test_phase_error_is_turned(self):

        # u = 27 turns 3 + 7j to 8j, then 8j stays
        estimates, symbols, data = lone_estimates((3, 7), 255)
        self.assertEqual(estimates, [[(3, 7)], [(0, 8)], [(0, 8)], [(0, 8)]])
        self.assertEqual(symbols, data)

        # at w = 128, 2 + 8j gives u = 16 and g = 9j, and the blend stops at
        # 1 + 9j, where u = 7 gives 9j again
        estimates, _, _ = lone_estimates((3, 7), 128)
        self.assertEqual(estimates, [[(3, 7)], [(2, 8)], [(1, 9)], [(1, 9)]])

    def test_check_rejects_the_unscaled_correlation(self):
        with mock.patch.object(model, "measured_estimate", unscaled_estimate):
            failures = amplitude_failures(3)
            self.assertEqual(amplitude_failures(1), [])
        print("\n  unscaled correlation, data 3: %s" % failures[0])
        self.assertTrue(failures)
        samples, bursts = FinalWindows.strong()
        config = Config(2, (128, 200, 200, 0), 13, 255)
        with mock.patch.object(model, "measured_estimate", unscaled_estimate):
            trace, _, _ = final_trace(samples, bursts, config)
        self.assertTrue(correlation_failures(trace, config.stages))

    def test_check_rejects_the_soft_symbol_rule(self):
        missed = []
        for channel, shift, amplitudes in OTHER_MAGNITUDES:
            for amplitude in amplitudes:
                with mock.patch.object(model, "reestimate", soft_symbol_reestimate(shift)):
                    failures = amplitude_failures(amplitude, channel, shift)
                if failures:
                    print("\n  soft-symbol rule: %s" % failures[0])
                else:
                    missed.append((channel, shift, amplitude))
        self.assertEqual(missed, [((5, 5), 13, 1), ((5, 5), 12, 7)])
        samples, bursts = FinalWindows.misjudged()
        config = Config(2, (128, 128, 128, 0), 13, 128)
        with mock.patch.object(model, "reestimate", soft_symbol_reestimate(13)):
            trace, _, _ = final_trace(samples, bursts, config)
        self.assertTrue(correlation_failures(trace, config.stages))

    def test_slot_without_amplitude_keeps_its_estimate(self):
        def wrong(correlation, estimate):
            _, scaled = model.scale_correlation(correlation)
            amplitude = max(abs(model.slot_amplitude(scaled, estimate)), 1)
            turn = model.phase_turn(amplitude, model.phase_error(scaled, estimate))
            return (sat(estimate[0] + (32 - estimate[1] * turn) // 64, -16, 15),
                    sat(estimate[1] + (32 + estimate[0] * turn) // 64, -16, 15))
        for correlation in ((1200, -700), (5, -2)):
            want = spec_measured(correlation, (2, 5))
            self.assertEqual(want, (2, 5))
            self.assertEqual(model.measured_estimate(correlation, (2, 5)), want)
            self.assertNotEqual(wrong(correlation, (2, 5)), want)

    def test_case_symbols_equal_the_data(self):
        stimulus = FINAL_CASES["final_amplitude"](LANES)
        expectation = expected_output(stimulus)
        weights = [record.config.weight for record in expectation.windows]
        self.assertEqual(weights, list(AMPLITUDE_WEIGHTS))
        for record in expectation.windows:
            self.assertEqual(record.symbols, stimulus.transmitted[(record.epoch, record.number)])

    def test_divider_case_reaches_the_edges(self):
        self.assertEqual(divider_edges_missed(), [])

    def test_check_rejects_a_divider_case_without_edges(self):
        plain = tuple((channels, channels, weight) for channels, _, weight in DIVIDER_WINDOWS)
        with mock.patch.object(cases, "DIVIDER_WINDOWS", plain):
            missed = divider_edges_missed()
        print("\n  divider case with exact estimates misses: %s" % ", ".join(missed))
        self.assertTrue(missed)

    def test_divider_case_rejects_wrong_roundings(self):
        reference = final_case_words(names=["final_divider"])["final_divider"]
        passed = []
        for text, wrong in DIVIDER_VARIANTS.items():
            words = final_case_words(wrong, names=["final_divider"])["final_divider"]
            windows = [w for w, (got, want) in enumerate(zip(words, reference)) if got != want]
            print("\n  %s: windows %s differ" % (text, windows))
            if not windows:
                passed.append(text)
        self.assertEqual(passed, [])

    # Listed miss: re-estimation does not meet this bound in company.
    # Draws 71, 72 and 73 give 2, 3, 4, 4 / 7, 6, 6, 8 / 3, 4, 3, 3 sign errors
    # at weights 0, 64, 128 and 255, of 1,024 components each. The rule
    # g = P / R gave 2, 4, 4, 4 / 7, 6, 7, 8 / 3, 4, 3, 2 on the sum scaled to
    # 9 bits and 2, 3, 4, 2 / 7, 6, 8, 8 / 3, 4, 3, 2 on the unscaled sum, and
    # the soft-symbol rule 2, 4, 4, 3 / 7, 5, 4, 10 / 3, 4, 6, 2.
    @unittest.expectedFailure
    def test_reestimation_adds_no_sign_errors_in_company(self):
        counts = {draw: company_errors(draw) for draw in COMPANY_DRAWS}
        for draw in COMPANY_DRAWS:
            print("\n  draw %d, sign errors at weights %s: %s"
                  % (draw, AMPLITUDE_WEIGHTS, counts[draw]))
        above = [(draw, weight, count) for draw in COMPANY_DRAWS
                 for weight, count in zip(AMPLITUDE_WEIGHTS[1:], counts[draw][1:])
                 if count > counts[draw][0]]
        self.assertEqual(above, [])

    def test_check_rejects_the_unscaled_correlation_in_company(self):
        with mock.patch.object(model, "measured_estimate", unscaled_estimate):
            for draw in COMPANY_DRAWS:
                counts = company_errors(draw)
                print("\n  unscaled correlation, draw %d, sign errors at weights %s: %s"
                      % (draw, AMPLITUDE_WEIGHTS, counts))
                self.assertGreater(max(counts[1:]), counts[0])


# ============================================================================
# Final revision: blending
# ============================================================================

def wide_differences_missed():
    """Signs of a difference g - e of 6 to 9 in magnitude, blended at a weight
    of 128 or more, that final_blend does not reach in each component."""
    real = model.blend_estimate
    seen = set()

    def probe(old, measured, weight):
        if weight >= 128:
            for part, o, g in zip("IQ", old, measured):
                if 6 <= abs(g - o) <= 9:
                    seen.add("%s %s" % (part, "positive" if g > o else "negative"))
        return real(old, measured, weight)
    with mock.patch.object(model, "blend_estimate", probe):
        expected_output(FINAL_CASES["final_blend"](LANES))
    wanted = ["I positive", "I negative", "Q positive", "Q negative"]
    return [sign for sign in wanted if sign not in seen]


class FinalBlend(unittest.TestCase):

    def test_rule_over_every_estimate(self):
        for weight in (0, 1, 64, 127, 128, 129, 200, 254, 255):
            for first in range(-16, 16):
                for second in range(-16, 16):
                    old = (first, second)
                    measured = (second, first)
                    got = model.blend_estimate(old, measured, weight)
                    self.assertEqual(got, spec_blend(old, measured, weight))
                    for g, o, m in zip(got, old, measured):
                        self.assertTrue(min(o, m) <= g <= max(o, m))
                    if weight == 0:
                        self.assertEqual(got, old)
                    if weight == 255:
                        self.assertEqual(got, measured)

    def test_reset_weight_gives_the_base(self):
        self.assertEqual(Config().weight, 0)
        for samples, bursts in (FinalWindows.misjudged(), FinalWindows.stress()):
            config = Config(3, (128, 200, 180, 160), 11)
            base = process_window(samples[0], samples[1], bursts, config)
            final = model.process_window(samples[0], samples[1], bursts, config, revision="final")
            self.assertEqual(final, base)

    def blend_check(self, weight, wrong=None):
        samples, bursts = FinalWindows.misjudged()
        config = Config(3, (128, 160, 140, 120), 13, weight)
        if wrong is None:
            trace, _, _ = final_trace(samples, bursts, config)
        else:
            with mock.patch.object(model, "blend_estimate", wrong):
                trace, _, _ = final_trace(samples, bursts, config)
        return estimate_failures(trace, bursts, weight)

    def test_model_blends_at_reset_and_extremes(self):
        for weight in (0, 128, 255):
            self.assertEqual(self.blend_check(weight), [])

    def test_check_rejects_inverted_weight_at_reset(self):
        def wrong(old, measured, weight):
            return tuple(o + ((256 - weight) * (m - o) + 128) // 256 for o, m in zip(old, measured))
        failures = self.blend_check(0, wrong)
        print("\n  inverted weight at 0: %s" % failures[0])
        self.assertTrue(failures)

    def test_check_rejects_truncated_weighted_sum(self):
        def wrong(old, measured, weight):
            return tuple((weight * m + (256 - weight) * o) >> 8 for o, m in zip(old, measured))
        failures = self.blend_check(255, wrong)
        print("\n  weighted sum truncated at 255: %s" % failures[0])
        self.assertTrue(failures)

    def test_check_rejects_blend_without_rounding(self):
        def wrong(old, measured, weight):
            return tuple(o + ((weight * (m - o)) >> 8) for o, m in zip(old, measured))
        failures = self.blend_check(128, wrong)
        print("\n  blend without rounding at 128: %s" % failures[0])
        self.assertTrue(failures)

    def test_blend_case_reaches_wide_differences(self):
        self.assertEqual(wide_differences_missed(), [])

    def test_check_rejects_a_blend_case_without_wide_turns(self):
        exact = tuple((channel, channel) for channel, _ in WIDE_TURNS)
        with mock.patch.object(cases, "WIDE_TURNS", exact):
            missed = wide_differences_missed()
        print("\n  blend case with exact estimates misses: %s" % ", ".join(missed))
        self.assertTrue(missed)

    def test_configuration_field(self):
        config = Config(2, (1, 2, 254, 255), 31, weight=0xA5)
        word = config_word(config, junk=(1 << 23) - 1, revision="final")
        self.assertEqual((word >> 39) & 0xFF, 0xA5)
        self.assertEqual(word >> 47, (2 << 15) | 0x7FFF)
        again = decode_config(word, "final")
        self.assertEqual((again.stages, again.factors, again.shift, again.weight),
                         (2, (1, 2, 254, 255), 31, 0xA5))
        self.assertEqual(decode_config(word).weight, 0)
        base = config_word(Config(2, (1, 2, 254, 255), 31))
        self.assertEqual(decode_config(base, "final").weight, 0)
        self.assertEqual(config_word(Config(2, (1, 2, 254, 255), 31)), base)


# ============================================================================
# Final revision: write-back and the respread of the change
# ============================================================================

class FinalWriteBack(unittest.TestCase):

    def test_stage_uses_the_estimates_written_after_the_previous_one(self):
        samples, bursts = FinalWindows.misjudged()
        config = Config(3, (128, 160, 140, 120), 13, 200)
        trace, _, _ = final_trace(samples, bursts, config)
        self.assertEqual(estimate_failures(trace, bursts, 200), [])
        self.assertEqual(symbol_failures(trace, config), [])
        self.assertEqual(bank_failures(trace, bursts, 1), [])
        self.assertNotEqual(trace[1]["estimates"], trace[0]["estimates"])

    def test_check_rejects_a_late_write_back(self):
        real = model.reestimate
        calls = []

        def wrong(estimates, completed, weight):
            calls.append(real(estimates, completed, weight))
            if len(calls) > len(bursts):
                return calls[-1 - len(bursts)][0], calls[-1][1]
            return [tuple(h) for h in estimates], calls[-1][1]

        samples, bursts = FinalWindows.misjudged()
        config = Config(3, (128, 160, 140, 120), 13, 200)
        with mock.patch.object(model, "reestimate", wrong):
            trace, _, _ = final_trace(samples, bursts, config)
        failures = estimate_failures(trace, bursts, 200)
        print("\n  write-back one stage late: %s" % failures[0])
        self.assertTrue(failures)

    def test_check_rejects_the_wrong_bank_word(self):
        samples, bursts = FinalWindows.misjudged()
        trace, _, _ = final_trace(samples, bursts, Config(3, (128, 160, 140, 120), 13, 200))

        def wrong(list_slot, entry, stage):
            return ((stage & 1) << 7) | ((list_slot & 1) << 6) | (entry & 0x3F)
        with mock.patch.object(model, "writeback_address", wrong):
            failures = bank_failures(trace, bursts, 0)
        print("\n  write-back into the word of its own stage: %s" % failures[0])
        self.assertTrue(failures)

    def test_no_write_back_after_the_last_stage(self):
        samples, bursts = FinalWindows.misjudged()
        for stages in range(4):
            config = Config(stages, (128, 160, 140, 120), 13, 255)
            trace, symbols, _ = final_trace(samples, bursts, config)
            self.assertEqual(written_failures(trace, stages), [])
            if stages == 0:
                self.assertEqual(symbols, process_window(samples[0], samples[1], bursts, config)[0])

    def test_check_rejects_a_write_back_after_the_last_stage(self):
        samples, bursts = FinalWindows.misjudged()
        with mock.patch.object(model, "writeback_stages", lambda stages: range(stages + 1)):
            trace, _, _ = final_trace(samples, bursts, Config(2, (128, 160, 140, 0), 13, 255))
        failures = written_failures(trace, 2)
        print("\n  write-back after the last stage: %s" % failures[0])
        self.assertTrue(failures)

    def test_replica_follows_estimate_and_symbol(self):
        samples, bursts = FinalWindows.moving()
        trace, _, _ = final_trace(samples, bursts, Config(3, (128, 128, 128, 128), 13, 128))
        self.assertEqual(replica_failures(trace, bursts), [])

        # slot 3 of the lone burst moves its estimate from stage 1 to 2, not its symbols
        lone = [entry["estimates"][0][3] for entry in trace]
        self.assertNotEqual(lone[1], lone[2])
        self.assertEqual(trace[1]["symbols"][0][24:], trace[2]["symbols"][0][24:])

    def test_replica_with_carried_sums(self):
        rng = random.Random(49)
        previous = misjudged_bursts(rng, 4, 3, offsets=[1900, 2047, 1200, 1600])
        current = misjudged_bursts(rng, 4, 3)
        samples = window_of(previous, noise=2, seed=50)
        _, _, carry = final_trace(samples, [a.descriptor() for a in previous],
                                  Config(2, (128, 128, 128, 0), 13, 180))
        samples = window_of(current, noise=2, seed=51, carry_bursts=previous)
        bursts = [a.descriptor() for a in current]
        trace, _, _ = final_trace(samples, bursts, Config(3, (200, 128, 128, 128), 13, 180), carry)
        self.assertEqual(replica_failures(trace, bursts, carry), [])

    def test_check_rejects_respread_of_symbol_changes_alone(self):
        def wrong(estimate, symbol, old_estimate, old_symbol):
            e_i, e_q = estimate
            d_i = symbol[0] - old_symbol[0]
            d_q = symbol[1] - old_symbol[1]
            return e_i * d_i - e_q * d_q, e_i * d_q + e_q * d_i

        samples, bursts = FinalWindows.moving()
        with mock.patch.object(model, "replica_change", wrong):
            trace, _, _ = final_trace(samples, bursts, Config(3, (128, 128, 128, 128), 13, 128))
        failures = replica_failures(trace, bursts)
        print("\n  respread of the symbol change alone: %s" % failures[0])
        self.assertTrue(failures)

        # only slot 3, the quarter whose estimate moved, is wrong
        slot = range(300 + 1536, 300 + 2048)
        wrong = replica_errors(trace, bursts)
        self.assertEqual(sorted(wrong), [2, 3])
        self.assertTrue(all(n in slot for positions in wrong.values() for n in positions))


# ============================================================================
# Final revision: windows, empty lists and resets
# ============================================================================

def window_record(expectation, epoch, number):
    for record in expectation.windows:
        if (record.epoch, record.number) == (epoch, number):
            return record
    return None


def base_symbols(stimulus, expectation, record):
    """The base revision's symbols of a window, with the carry the window received."""
    simulation = Simulation(stimulus, Timeline(stimulus), TIMING_NOMINAL)
    samples_i, samples_q = simulation.window_samples(record.epoch, record.number)
    carry = None
    if record.carry_used:
        carry = expectation.windows[expectation.windows.index(record) - 1].carry_out
    return process_window(samples_i, samples_q, record.bursts, record.config, carry)[0]


class FinalSchedule(unittest.TestCase):

    def empty_window_failures(self):
        stimulus = FINAL_CASES["final_estimates"](LANES)
        expectation = expected_output(stimulus)
        failures = []
        empty = window_record(expectation, 0, 4)
        if empty.bursts or len(empty.words) != 2:
            failures.append("window 4 is not empty")
        span = (empty.finish - empty.start) / CLK_PERIOD_NS
        if abs(span - model.EMPTY_WINDOW_CYCLES) > 1e-6:
            failures.append("empty window takes %.0f cycles, the base's take %d"
                            % (span, model.EMPTY_WINDOW_CYCLES))
        after = window_record(expectation, 0, 5)
        simulation = Simulation(stimulus, Timeline(stimulus), TIMING_NOMINAL)
        samples = simulation.window_samples(0, 5)
        trace, symbols, _ = final_trace(samples, after.bursts, after.config)
        failures += estimate_failures(trace, after.bursts, after.config.weight)
        if symbols != after.symbols:
            failures.append("window 5 after the empty window differs")
        return failures

    def test_empty_window(self):
        self.assertEqual(self.empty_window_failures(), [])

    def test_check_rejects_write_back_cycles_in_an_empty_window(self):
        def wrong(timing, groups, stages, count, revision="base"):
            cycles = (groups * (1 + 2 * stages) * timing.sweep + timing.overhead
                      if count else model.EMPTY_WINDOW_CYCLES)
            if revision == "final":
                cycles += stages * max(groups, 1) * timing.writeback_tail
            return cycles
        with mock.patch.object(model, "window_cycles", wrong):
            failures = self.empty_window_failures()
        print("\n  write-back counted in an empty window: %s" % failures[0])
        self.assertTrue(failures)

    def reset_failures(self):
        stimulus = FINAL_CASES["final_resets"](LANES)
        expectation = expected_output(stimulus)
        failures = []
        weights = {(0, 0): 200, (0, 4): 0, (0, 5): 230, (1, 0): 230, (2, 0): 0, (2, 1): 0}
        for (epoch, number), weight in weights.items():
            record = window_record(expectation, epoch, number)
            if record is None:
                failures.append("no window %d of grid %d" % (number, epoch))
            elif record.config.weight != weight:
                failures.append("window %d of grid %d has weight %d, expected %d"
                                % (number, epoch, record.config.weight, weight))
        for key in ((0, 4), (2, 0)):
            record = window_record(expectation, *key)
            if record is not None and record.symbols != base_symbols(stimulus, expectation, record):
                failures.append("window %d of grid %d differs from the base" % (key[1], key[0]))
        return failures

    def test_weight_across_each_reset(self):
        self.assertEqual(self.reset_failures(), [])

    def test_check_rejects_weight_kept_through_rst_n(self):
        real = Simulation.reset_clk_state

        def wrong(simulation):
            kept = getattr(simulation, "config", None)
            real(simulation)
            if kept is not None:
                simulation.config.weight = kept.weight
        with mock.patch.object(Simulation, "reset_clk_state", wrong):
            failures = self.reset_failures()
        print("\n  weight kept through rst_n: %s" % failures[0])
        self.assertTrue(failures)

    def test_check_rejects_weight_kept_through_both_resets(self):
        real = Simulation.clk_reset

        def wrong(simulation, now, kind):
            kept = simulation.config
            real(simulation, now, kind)
            if kind == RESET_BOTH:
                simulation.config = kept
        with mock.patch.object(Simulation, "clk_reset", wrong):
            failures = self.reset_failures()
        print("\n  weight kept through both resets: %s" % failures[0])
        self.assertTrue(failures)

    def test_check_rejects_weight_cleared_by_smp_rst_n(self):
        real = Simulation.smp_reset

        def wrong(simulation, now):
            real(simulation, now)
            simulation.config = Config(simulation.config.stages, simulation.config.factors,
                                       simulation.config.shift)
        with mock.patch.object(Simulation, "smp_reset", wrong):
            failures = self.reset_failures()
        print("\n  weight cleared by smp_rst_n: %s" % failures[0])
        self.assertTrue(failures)

    def test_check_rejects_another_reset_weight(self):
        class Config96(Config):
            def __init__(self, *args, **keywords):
                if len(args) < 4:
                    keywords.setdefault("weight", 96)
                super().__init__(*args, **keywords)
        with mock.patch.object(model, "Config", Config96):
            failures = self.reset_failures()
        print("\n  reset weight 96: %s" % failures[0])
        self.assertTrue(failures)

    def test_final_cases_exercise_the_rules(self):
        stimulus = FINAL_CASES["final_estimates"](LANES)
        expectation = expected_output(stimulus)
        weights = {r.number: r.config.weight for r in expectation.windows}
        self.assertEqual(weights, {0: 0, 1: 128, 2: 255, 3: 255, 4: 200, 5: 200, 6: 255, 7: 64})
        first = window_record(expectation, 0, 0)
        self.assertEqual(first.symbols, base_symbols(stimulus, expectation, first))
        zero = window_record(expectation, 0, 6)
        self.assertEqual(zero.config.stages, 0)
        self.assertEqual(zero.symbols, base_symbols(stimulus, expectation, zero))
        moved = window_record(expectation, 0, 2)
        self.assertNotEqual(moved.symbols, base_symbols(stimulus, expectation, moved))


if __name__ == "__main__":
    unittest.main(verbosity=2)
