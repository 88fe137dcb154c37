#!/usr/bin/env python3
"""Self-checks of the reference model: rounding rules, cell algebra, and a float cross-check."""

import os
import random
import sys
import unittest
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fp24
import irc_model
from gen_cases import random_channel, random_covariance, quantize_channel, quantize_covariance


def value(x24):
    return fp24.decode(x24)


def random_operand(rng, centre=0, spread=6):
    """FP24 bits with an exponent near centre, so that sums cancel and round often."""
    roll = rng.random()
    if roll < 0.04:
        return rng.choice([0, 0x800000, 0x000123, 0x7FFFFF, 0xFFFFFF, 0x008000, 0x808000])
    e = max(1, min(255, 127 + centre + rng.randint(-spread, spread)))
    return (rng.getrandbits(1) << 23) | (e << 15) | rng.getrandbits(15)


class Rounding(unittest.TestCase):

    def test_exact_values_pass_through(self):
        for bits in (0x3F8000, 0xBF8000, 0x008000, 0x7FFFFF, 0xFFFFFF, 0x40C000):
            self.assertEqual(fp24.round_fp24(value(bits)), (bits, False))

    def test_zero_is_canonical(self):
        self.assertEqual(fp24.round_fp24(Fraction(0)), (0, False))
        self.assertEqual(fp24.msub(0, 0x800000 << 24, fp24.COMPLEX_ONE), (0, False))

    def test_ties_to_even(self):
        ulp = Fraction(1, 1 << 15)
        self.assertEqual(fp24.round_fp24(1 + ulp / 2)[0], 0x3F8000)
        self.assertEqual(fp24.round_fp24(1 + 3 * ulp / 2)[0], 0x3F8002)
        self.assertEqual(fp24.round_fp24(-(1 + 3 * ulp / 2))[0], 0xBF8002)
        self.assertEqual(fp24.round_fp24(2 - ulp / 2)[0], 0x400000)

    def test_flush_is_judged_after_rounding(self):
        a = fp24.join(fp24.encode(2.0 ** -126), 0)
        b = fp24.join(fp24.encode(2.0 ** -72), 0)
        self.assertEqual(fp24.msub(a, b, b), (0x008000 << 24, False))
        tiny = Fraction(1, 1 << 126)
        self.assertEqual(fp24.round_fp24(tiny * (1 - Fraction(1, 1 << 17))), (0x008000, False))
        self.assertEqual(fp24.round_fp24(tiny * (1 - Fraction(1, 1 << 16))), (0, False))
        self.assertEqual(fp24.round_fp24(-tiny / 2), (0, False))

    def test_saturation_is_judged_after_rounding(self):
        top = value(0x7FFFFF)
        half_ulp = Fraction(1 << 112)
        self.assertEqual(fp24.round_fp24(top + half_ulp / 2), (0x7FFFFF, False))
        self.assertEqual(fp24.round_fp24(top + half_ulp), (0x7FFFFF, True))
        self.assertEqual(fp24.round_fp24(-top - half_ulp), (0xFFFFFF, True))

    def test_reciprocal(self):
        self.assertEqual(fp24.recip(0x000000), (0x7FFFFF, True))
        self.assertEqual(fp24.recip(0x800000), (0x7FFFFF, True))
        self.assertEqual(fp24.recip(0x004567), (0x7FFFFF, True))
        self.assertEqual(fp24.recip(0x3F8000), (0x3F8000, False))
        self.assertEqual(fp24.recip(0x404000), (0x3EAAAB, False))
        self.assertEqual(fp24.recip(0xC04000), (0xBEAAAB, True))
        self.assertEqual(fp24.recip(0x7FFFFF), (0, False))

    def test_fraction_and_integer_paths_agree(self):
        rng = random.Random(7)
        for _ in range(4000):
            centre = rng.choice([0, 0, -60, 60, -126, 126])
            a, b, c = (fp24.join(random_operand(rng, centre), random_operand(rng, centre))
                       for _ in range(3))
            ar, ai = value(a >> 24), value(a & 0xFFFFFF)
            br, bi = value(b >> 24), value(b & 0xFFFFFF)
            cr, ci = value(c >> 24), value(c & 0xFFFFFF)
            re = fp24.round_fp24(ar - br * cr + bi * ci)
            im = fp24.round_fp24(ai - br * ci - bi * cr)
            self.assertEqual(fp24.msub(a, b, c), (fp24.join(re[0], im[0]), re[1] or im[1]))
            self.assertEqual(fp24.msub_real(a >> 24, b, c), re)

    def test_sign_flips_are_exact(self):
        rng = random.Random(11)
        for _ in range(2000):
            a, b, c = (fp24.join(random_operand(rng), random_operand(rng)) for _ in range(3))
            plain = fp24.msub(a, b, c)
            self.assertEqual(plain, fp24.msub(a, fp24.negate_complex(b), fp24.negate_complex(c)))


class Framing(unittest.TestCase):

    def test_early_tlast_zero_fills(self):
        block = irc_model.Block()
        for b in range(10):
            block.cov_beat(b + 1, b == 9, 0)
        self.assertEqual(len(block.cov_packets), 1)
        packet = block.cov_packets[0]
        self.assertTrue(packet.framing)
        self.assertEqual(packet.beats[:10], list(range(1, 11)))
        self.assertEqual(packet.beats[10:], [0] * 54)

    def test_late_tlast_drops(self):
        block = irc_model.Block()
        for b in range(70):
            block.cov_beat(b + 1, b == 69, 0x3F8000 if b == 0 else 0)
        for b in range(64):
            block.cov_beat(100 + b, b == 63, 0x400000 if b == 0 else 0)
        first, second = block.cov_packets
        self.assertTrue(first.framing)
        self.assertFalse(second.framing)
        self.assertEqual(first.beats, list(range(1, 65)))
        self.assertEqual(second.beats, list(range(100, 164)))
        self.assertEqual(first.diag_load, 0x3F8000)
        self.assertEqual(second.diag_load, 0x400000)

    def test_packets_pair_in_order(self):
        rng = np.random.default_rng(3)
        block = irc_model.Block()
        jobs = []
        for _ in range(2):
            a = quantize_covariance(random_covariance(rng))
            h = quantize_channel(random_channel(rng))
            jobs.append((a, h))
            for b, beat in enumerate(irc_model.covariance_beats(a)):
                block.cov_beat(beat, b == 63, 0x3C0000)
        for a, h in jobs:
            for b, beat in enumerate(irc_model.channel_beats(h)):
                block.chan_beat(beat, b == 15)
        self.assertEqual(len(block.outputs), 2)
        for (a, h), result in zip(jobs, block.outputs):
            direct = irc_model.solve(irc_model.covariance_beats(a), irc_model.channel_beats(h),
                                     0x3C0000)
            self.assertEqual(result.beats, direct.beats)


class FloatCrossCheck(unittest.TestCase):

    def test_weights_match_float_solution(self):
        rng = np.random.default_rng(5)
        for trial in range(4):
            scale = 10.0 ** rng.uniform(-3, 3)
            a = quantize_covariance(random_covariance(rng, scale))
            h = quantize_channel(random_channel(rng))
            diag_load = fp24.encode(0.05 * scale)
            result = irc_model.solve(irc_model.covariance_beats(a), irc_model.channel_beats(h),
                                     diag_load)
            af = np.array([[fp24.to_complex(v) for v in row] for row in a])
            hf = np.array([[fp24.to_complex(v) for v in row] for row in h])
            loaded = af + fp24.to_float(diag_load) * np.eye(16)
            self.assertLess(np.linalg.cond(loaded), 2000)

            expected = np.linalg.solve(loaded, hf)
            weights = np.array([[fp24.to_complex(v) for v in row]
                                for row in result.product.weights])
            error = np.linalg.norm(weights - expected) / np.linalg.norm(expected)
            self.assertLess(error, 5e-3, f"trial {trial}: relative weight error {error}")

            inverse = np.array([[fp24.to_complex(v) for v in row] for row in result.inverse])
            exact_inverse = np.linalg.inv(loaded)
            error = np.linalg.norm(inverse - exact_inverse) / np.linalg.norm(exact_inverse)
            self.assertLess(error, 5e-3, f"trial {trial}: relative inverse error {error}")

            sinr = np.array([fp24.to_float(v) for v in result.sinr])
            exact_sinr = np.real(np.sum(hf.conj() * expected, axis=0))
            np.testing.assert_allclose(sinr, exact_sinr, rtol=5e-3)
            self.assertEqual(result.flags, 0)

    def test_partial_sums_add_up(self):
        rng = np.random.default_rng(9)
        a = quantize_covariance(random_covariance(rng))
        h = quantize_channel(random_channel(rng))
        result = irc_model.solve(irc_model.covariance_beats(a), irc_model.channel_beats(h), 0)
        x = np.array([[fp24.to_complex(v) for v in row] for row in result.inverse])
        hf = np.array([[fp24.to_complex(v) for v in row] for row in h])
        for level in range(4):
            local = np.array([[fp24.to_complex(v) for v in row]
                              for row in result.product.local[level]])
            exact = x[:, 4 * level:4 * level + 4] @ hf[4 * level:4 * level + 4, :]
            np.testing.assert_allclose(local, exact, rtol=1e-3, atol=1e-4 * np.abs(exact).max())

    def test_identity_gives_channel(self):
        one = fp24.COMPLEX_ONE
        a = [[one if i == j else 0 for j in range(16)] for i in range(16)]
        rng = np.random.default_rng(2)
        h = quantize_channel(random_channel(rng))
        result = irc_model.solve(irc_model.covariance_beats(a), irc_model.channel_beats(h), 0)
        self.assertEqual(result.product.weights, h)
        self.assertEqual(result.flags, 0)
        self.assertEqual(result.saturations, [])

    def test_saturations_are_counted_per_part(self):
        one = fp24.COMPLEX_ONE
        part = fp24.encode(2.0 ** 100)
        big = fp24.join(part, 0)
        a = [[one if i == j else 0 for j in range(16)] for i in range(16)]
        a[5][0] = big
        a[0][9] = big
        h = [[0] * 4 for _ in range(16)]
        result = irc_model.solve(irc_model.covariance_beats(a), irc_model.channel_beats(h), 0)
        self.assertEqual(result.saturations, [("update", (0, 5, 9), "real")])
        self.assertEqual(result.flags, irc_model.FLAG_SATURATION)
        a[0][9] = fp24.join(part, part)
        result = irc_model.solve(irc_model.covariance_beats(a), irc_model.channel_beats(h), 0)
        self.assertEqual(result.saturations, [("update", (0, 5, 9), "real"),
                                              ("update", (0, 5, 9), "imaginary")])


if __name__ == "__main__":
    unittest.main()
