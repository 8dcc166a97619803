#!/usr/bin/env python3
# ============================================================================
# test_model.py : self-test of the reference model
# ============================================================================

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from alytus_model import (
    HALF, WINDOW, Burst, Config, ModelError, code_chips, complete_symbol,
    config_word, decode_config, decode_descriptor, descriptor_word, end_of_list_word,
    expected_output, header_word, process_window, residual_value, signed, status_word,
    symbol_words, Simulation, Timeline, WindowStats, ABORT_TOLERANCE, CLK_PERIOD_NS, RESET_CLK, RESET_SMP,
    TIMING_NOMINAL, WINDOW_NO_SWEEP)
from cases import CASES, AirBurst, Builder, burst_signal, power_up, random_bursts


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
        status = self.status("reset_clk", 4)
        self.assertEqual((status["rejected"], status["dropped"], status["bursts"]), (0, 0, 4))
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


if __name__ == "__main__":
    unittest.main(verbosity=2)
