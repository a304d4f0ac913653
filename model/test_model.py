#!/usr/bin/env python3
"""Self-tests of the reference model."""

import math
import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fcg_model as m  # noqa: E402

FILTER_RATE = 140e6 / 1024 / 4


class Arithmetic(unittest.TestCase):
    def test_state_rounding(self):
        cases = [
            (0, 0),
            ((1 << 21) - 1, 0),
            (1 << 21, 1),
            (3 << 21, 2),
            (-(1 << 21), 0),
            (-(1 << 21) - 1, -1),
            (-(3 << 21), -1),
            (5 << 22, 5),
        ]
        for acc, expected in cases:
            self.assertEqual(m.round_state(acc), expected, hex(acc))

    def test_state_saturation(self):
        self.assertEqual(m.round_state(((1 << 23) - 1) << 22), (1 << 23) - 1)
        self.assertEqual(m.round_state((1 << 23) << 22), (1 << 23) - 1)
        self.assertEqual(m.round_state(1 << 45), (1 << 23) - 1)
        self.assertEqual(m.round_state(-(1 << 45)), -(1 << 23))
        self.assertEqual(m.round_state(-((1 << 23) + 1) << 22), -(1 << 23))

    def test_output_rounding(self):
        cases = [(127, 0), (128, 1), (383, 1), (384, 2), (-128, 0), (-129, -1),
                 ((1 << 23) - 1, 32767), ((1 << 23) - 129, 32767), (-(1 << 23), -32768)]
        for state, expected in cases:
            self.assertEqual(m.r16(state), expected, state)

    def test_round_half_even(self):
        cases = [(1, 0), (2, 1), (3, 2), (5, 2), (7, 4), (-1, 0), (-3, -2), (-5, -2)]
        for value, expected in cases:
            self.assertEqual(m.round_half_even(value, 1), expected, value)

    def test_gain_ties(self):
        half = 0x4000
        self.assertEqual(m.apply_gain(1, half), 0)
        self.assertEqual(m.apply_gain(3, half), 2)
        self.assertEqual(m.apply_gain(5, half), 2)
        self.assertEqual(m.apply_gain(-1, half), 0)
        self.assertEqual(m.apply_gain(-3, half), -2)
        self.assertEqual(m.apply_gain(-5, half), -2)
        self.assertEqual(m.apply_gain(1, 0x6000), 1)
        self.assertEqual(m.apply_gain(-1, 0x6000), -1)
        self.assertEqual(m.apply_gain(-1, 0x2000), 0)
        self.assertEqual(m.apply_gain(6, 0x2000), 2)
        self.assertEqual(m.apply_gain(10, 0x2000), 2)
        self.assertEqual(m.apply_gain(1000, 0x7FFF), 1000)

    def test_gain_saturation(self):
        self.assertEqual(m.apply_gain(-32768, -32768), 32767)
        self.assertEqual(m.apply_gain(32767, -32768), -32767)
        self.assertEqual(m.apply_gain(-32768, 32767), -32767)
        self.assertEqual(m.apply_gain(32767, 32767), 32766)


class NoiseSource(unittest.TestCase):
    def test_first_words(self):
        noise = m.Noise(0x6A09E667)
        words = [noise.word() for _ in range(4)]
        self.assertEqual(words, [0x8E608DA5, 0x65582BAF, 0x65928C99, 0xB43765B9])

    def test_first_samples(self):
        noise = m.Noise(0x6A09E667)
        self.assertEqual([noise.sample() for _ in range(4)], [-2655, 387, 2101, -10022])

    def test_sample_statistics(self):
        noise = m.Noise(m.SEEDS[3])
        samples = [noise.sample() for _ in range(20000)]
        self.assertGreaterEqual(min(samples), -16384)
        self.assertLess(max(samples), 16384)
        rms = math.sqrt(sum(s * s for s in samples) / len(samples)) / 32768
        self.assertAlmostEqual(rms, 0.144, delta=0.005)


class Filter(unittest.TestCase):
    def test_known_step(self):
        coef = [1 << 22, 0, 0, 0, 0, 1 << 21, 0, 0, 0]
        first = m.filter_step(coef, m.StreamState(), 1000)
        self.assertEqual(first.fields(), (0, 0, 128000, 0, 0))
        second = m.filter_step(coef, first, -7)
        self.assertEqual(second.fields(), (0, 0, -896, 0, 500))

    def test_hold_zeroes_state(self):
        state = m.StreamState(11, -12, 13, -14, 15)
        coef = m.design_doppler(0.05)
        self.assertEqual(m.filter_step(coef, state, 999, hold=True).fields(), (0, 0, 0, 0, 0))

    def test_hold_still_takes_noise(self):
        held = m.Partition(1)
        free = m.Partition(1)
        for partition in (held, free):
            for tap in range(6):
                for c, value in enumerate(m.design_doppler(0.05 + 0.01 * tap)):
                    partition.write(m.ADDR_COEF + 16 * tap + c, value)
        held.write(m.ADDR_FILTER_HOLD, 0x02)
        for _ in range(8):
            held.update()
            free.update()
        for s in range(192):
            if s // 32 == 1:
                self.assertEqual(held.streams[s].fields(), (0, 0, 0, 0, 0))
            else:
                self.assertEqual(held.streams[s].fields(), free.streams[s].fields(), s)


class Interpolator(unittest.TestCase):
    def test_rising(self):
        state = m.StreamState(s1b=200 * 256, yp=100)
        self.assertEqual([m.interpolate(state, d) for d in range(4)], [200, 125, 150, 175])

    def test_falling(self):
        state = m.StreamState(s1b=-3 * 256, yp=100)
        self.assertEqual([m.interpolate(state, d) for d in range(4)], [-3, 74, 48, 22])

    def test_d0_before_and_after_step(self):
        rng = random.Random(5)
        coef = m.design_doppler(0.07)
        for _ in range(200):
            state = m.StreamState(*(rng.randrange(-(1 << 23), 1 << 23) for _ in range(4)),
                                  rng.randrange(-32768, 32768))
            before = m.interpolate(state, 0)
            after = m.filter_step(coef, state, rng.randrange(-16384, 16384))
            self.assertEqual(before, after.yp)


class Correlator(unittest.TestCase):
    def row0(self, entry, x0):
        entries = [entry] + [0] * 135
        return m.correlate_row(entries, [x0] + [(0, 0)] * 15, 0)

    def test_complex_product(self):
        self.assertEqual(self.row0(m.factor_word(0x4000, 0x2000), (0x2000, 0x4000)),
                         (0, 10240, False))

    def test_truncation(self):
        self.assertEqual(self.row0(m.factor_word(1, 0), (-1, 0)), (-1, 0, False))
        self.assertEqual(self.row0(m.factor_word(1, 0), (1, 1)), (0, 0, False))

    def test_wrap_and_overflow(self):
        self.assertEqual(self.row0(m.factor_word(-32768, 0), (-32768, 0)), (-32768, 0, True))
        self.assertEqual(self.row0(m.factor_word(-32768, 0), (32767, 0)), (-32767, 0, False))
        self.assertEqual(self.row0(m.factor_word(0, -32768), (0, -32768)), (-32768, 0, False))

    def test_full_row_overflow(self):
        entries = [m.factor_word(32767, 32767)] * 136
        x = [(16384, 16384)] * 16
        out_i, out_q, overflow = m.correlate_row(entries, x, 15)
        acc_q = 16 * 2 * 32767 * 16384
        self.assertTrue(overflow)
        self.assertEqual(out_i, 0)
        self.assertEqual(out_q, m.signed(acc_q >> 15, 16))

    def test_indices(self):
        top = m.Top()
        words = top.update()
        self.assertEqual([w[0] for w in words], list(range(384)))
        partition = m.Partition(3)
        self.assertEqual([w[0] for w in partition.update()], list(range(288, 384)))

    def test_factor_roundtrip(self):
        rng = random.Random(9)
        lower = m.cholesky(m.random_covariance(rng, 16))
        entries = m.quantize_factor(lower)
        for i in range(16):
            for j in range(i + 1):
                word = entries[m.entry_index(i, j)]
                self.assertAlmostEqual(m.signed(word, 16) / 32768, lower[i][j].real, delta=2e-5)
                self.assertAlmostEqual(m.signed(word >> 16, 16) / 32768, lower[i][j].imag,
                                       delta=2e-5)


class Precision(unittest.TestCase):
    """A 20 Hz Doppler filter at the filter rate against the same filter in floating point."""

    STEPS = 4000

    def run_filter(self, feedback_bits):
        coef = m.design_doppler(20 / FILTER_RATE)
        noise = m.Noise(m.SEEDS[0])
        samples = [noise.sample() for _ in range(self.STEPS)]
        state = m.StreamState()
        fixed = []
        for sample in samples:
            state = m.filter_step(coef, state, sample, feedback_bits=feedback_bits)
            fixed.append(state.s1b / (1 << 23))
        reference = m.float_filter(coef, samples)
        error = math.sqrt(sum((a - b) ** 2 for a, b in zip(fixed, reference)) / self.STEPS)
        signal = math.sqrt(sum(b * b for b in reference) / self.STEPS)
        return error, signal

    def test_step_angle(self):
        self.assertAlmostEqual(2 * math.pi * 20 / FILTER_RATE, 0.0037, delta=0.0001)

    def test_24_bit_feedback(self):
        error, signal = self.run_filter(24)
        self.assertGreater(signal, 0.1)
        self.assertLess(error / signal, 0.01)

    def test_16_bit_feedback_fails(self):
        error, signal = self.run_filter(16)
        self.assertGreater(error / signal, 0.3)


if __name__ == "__main__":
    unittest.main()
