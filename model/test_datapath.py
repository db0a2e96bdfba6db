import math
import unittest
from fractions import Fraction

import numpy as np

import tnr_model as model

SEGMENT_COUNTS = (32, 64, 80, 96)
LEVELS = np.arange(1024, dtype=np.int64)
GAINS = (0, 1, 16, 128, 255)


def word(base, slope):
    return (base & 0xFFFF) | ((slope & 0xFFFF) << 16)


def sample_tables(segments, rng):
    smooth = [word(32 + 3 * index, 3) for index in range(segments)]
    extreme = []
    for index in range(segments):
        extreme.append([word(0, -32768), word(0, 0), word(65535, 32767), word(65535, -32768),
                        word(1, 32767), word(0, -1), word(4000, -500), word(20, 0)][index % 8])
    uniform = rng.integers(0, 2**32, segments, dtype=np.int64)
    return {"smooth": np.array(smooth, dtype=np.int64), "extreme": np.array(extreme, dtype=np.int64),
            "random": uniform}


def spec_sigma(level, table, segments):
    position = Fraction(level * segments, 1024)
    segment = math.floor(position)
    fraction = math.floor((position - segment) * 64)
    entry = int(table[segment])
    base = entry & 0xFFFF
    slope = (entry >> 16) - 65536 if entry >> 31 else entry >> 16
    return min(max(base + math.floor(Fraction(slope * fraction, 64)), 1), 65535), segment, position


# MOTION DETECTOR

class SigmaTest(unittest.TestCase):
    def test_interpolation_against_formula(self):
        rng = np.random.default_rng(11)
        for segments in SEGMENT_COUNTS:
            for name, table in sample_tables(segments, rng).items():
                got = model.sigma_lookup(LEVELS, table, segments)
                seen = set()
                for level in range(1024):
                    want, segment, position = spec_sigma(level, table, segments)
                    seen.add(segment)
                    self.assertEqual(int(got[level]), want, f"SEGMENTS {segments}, {name} table, level {level}")

                    # unclamped values lie within one step of the straight line
                    entry = int(table[segment])
                    base = entry & 0xFFFF
                    slope = (entry >> 16) - 65536 if entry >> 31 else entry >> 16
                    line = base + slope * (position - segment)
                    if 1 < want < 65535:
                        self.assertLess(abs(want - line), abs(slope) / 64 + 1)
                self.assertEqual(seen, set(range(segments)))

    def test_scalar_and_array_agree(self):
        rng = np.random.default_rng(12)
        table = sample_tables(64, rng)["random"]
        arrays = model.sigma_lookup(LEVELS, table, 64)
        scalars = [model.sigma_lookup(level, [int(entry) for entry in table], 64) for level in range(1024)]
        self.assertEqual(arrays.tolist(), scalars)


class QuotientTest(unittest.TestCase):
    def test_restoring_division_against_exact_division(self):
        rng = np.random.default_rng(13)
        differences = np.arange(1024, dtype=np.int64)[None, :]
        for segments in SEGMENT_COUNTS:
            for name, table in sample_tables(segments, rng).items():
                sigma = model.sigma_lookup(LEVELS, table, segments)[:, None]
                for gain in GAINS + (int(rng.integers(2, 255)),):
                    numerator = differences * gain
                    got = model.quotient(numerator, sigma)
                    exact = np.minimum(numerator // sigma, 15)
                    wrong = np.argwhere(got != exact)
                    self.assertEqual(wrong.size, 0, f"SEGMENTS {segments}, {name} table, gain {gain}, "
                                                    f"level and |d| {wrong[:1].tolist()}")
                    self.assertTrue(np.array_equal(model.quotient_exact(numerator, sigma), exact))

    def test_every_sigma_and_numerator_edge(self):
        sigma = np.concatenate([np.arange(1, 4096), [16383, 16384, 16385, 32767, 65534, 65535]])[:, None]
        for scale in (1, 15, 16):
            for offset in (-1, 0, 1):
                numerator = np.maximum(sigma * scale + offset, 0)
                numerator = np.minimum(numerator, 1023 * 255)
                self.assertTrue(np.array_equal(model.quotient(numerator, sigma),
                                               np.minimum(numerator // sigma, 15)))

    def test_component_level_against_formula(self):
        rng = np.random.default_rng(14)
        current = LEVELS[None, :]
        reference = LEVELS[:, None]
        for segments in (32, 80):
            for name, table in sample_tables(segments, rng).items():
                sigma = np.array([spec_sigma(level, table, segments)[0] for level in range(1024)])[:, None]
                for gain in GAINS:
                    got = model.component_level(current, reference, table, segments, gain)
                    want = np.minimum(np.abs(current - reference) * gain // sigma, 15)
                    self.assertTrue(np.array_equal(got, want), f"SEGMENTS {segments}, {name} table, gain {gain}")

    def test_pixel_level_is_the_larger_of_luma_and_chroma(self):
        flat = tuple([word(16, 0)] * 64)
        params = {"luma": flat, "chroma": flat, "gain": 16}
        reference = model.join_pair([500, 500, 500, 500])
        current = model.join_pair([503, 509, 502, 506])
        self.assertEqual(model.pair_levels(current, reference, params, 64), (6, 9))


# BLEND

class BlendTest(unittest.TestCase):
    def test_gain_against_rational_bounds(self):
        count = np.arange(16)[:, None, None]
        mask = np.arange(16)[None, :, None]
        weight = np.arange(256)[None, None, :]
        factor = model.gain_factor(count, mask, weight)
        base = model.gain_factor(count, 0, 0)
        self.assertTrue(np.all(np.abs(2 * base * (count + 1) - 512) <= count + 1))
        pull = np.minimum(mask * weight, 256)
        error = 256 * factor - (256 * base + (256 - base) * pull)
        self.assertTrue(np.all((error > -256) & (error <= 0)))
        self.assertTrue(np.all((factor >= 16) & (factor <= 256)))
        self.assertTrue(np.all(factor[np.broadcast_to(pull, factor.shape) == 256] == 256))
        self.assertTrue(np.all(factor[0] == 256))

    def test_blend_against_rational_bounds(self):
        rng = np.random.default_rng(15)
        current = np.concatenate([rng.integers(0, 1024, 50000), [0, 1023, 0, 1023, 512, 7]])
        reference = np.concatenate([rng.integers(0, 1024, 50000), [1023, 0, 0, 1023, 511, 7]])
        for factor in range(16, 257):
            out = model.blend(current, reference, factor)
            self.assertTrue(np.all((out >= np.minimum(current, reference)) & (out <= np.maximum(current, reference))))
            error = 256 * (out - reference) - factor * (current - reference)
            self.assertTrue(np.all((error > -128) & (error <= 128)), f"factor {factor}")
        self.assertTrue(np.array_equal(model.blend(current, reference, 256), current))

    def test_state_update(self):
        count = np.arange(16)[:, None, None, None]
        mask = np.arange(16)[None, :, None, None]
        count_max = np.arange(16)[None, None, :, None]
        reset_level = np.arange(16)[None, None, None, :]
        got = model.next_count(count, mask, count_max, reset_level)
        want = np.where(mask >= reset_level, 0, np.minimum(count + 1, count_max))
        self.assertTrue(np.array_equal(got, np.broadcast_to(want, got.shape)))
        confidence = np.arange(16)[:, None]
        got = model.next_confidence(confidence, np.arange(16)[None, :])
        self.assertTrue(np.array_equal(got, (confidence + 16 - np.arange(16)[None, :]) // 2))
        self.assertTrue(np.all((got >= 0) & (got <= 15)))

    def test_pair_uses_smaller_count_and_larger_mask_for_chroma(self):
        params = {"weight": 16, "count_max": 9, "reset_level": 7}
        current = model.join_pair([900, 100, 800, 200])
        reference = model.join_pair([100, 900, 200, 800])
        state = model.join_state(3, 10, 12, 4)
        pair, new_state = model.blend_pair(current, reference, state, 2, 7, params)
        chroma = model.gain_factor(3, 7, 16)
        want = [model.blend(900, 100, model.gain_factor(3, 2, 16)), model.blend(100, 900, model.gain_factor(12, 7, 16)),
                model.blend(800, 200, chroma), model.blend(200, 800, chroma)]
        self.assertEqual(model.split_pair(pair), want)
        self.assertEqual(model.split_state(new_state), (4, 12, 0, 6))

    def test_substituted_pair_passes_exactly(self):
        rng = np.random.default_rng(16)
        params = {"weight": 255, "count_max": 15, "reset_level": 12}
        for _ in range(200):
            current = int(rng.integers(0, 2**40))
            pair, _ = model.blend_pair(current, current, int(rng.integers(0, 2**16)), int(rng.integers(0, 16)),
                                       int(rng.integers(0, 16)), params)
            self.assertEqual(pair, current)


if __name__ == "__main__":
    unittest.main()
