#!/usr/bin/env python3
"""Unit tests of the reference model. Run: python3 model/test_model.py"""

import math
import pathlib
import sys
import unittest

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model import channel  # noqa: E402
from model import inc_model  # noqa: E402

N = inc_model.N


def rms(samples):
    return math.sqrt(sum(re * re + im * im for re, im in samples) / len(samples)) / 32768


def error_on(kind, first, second, classes):
    """RMS difference of two symbols on the subcarriers of one class, in full scale."""
    return rms([(a[0] - b[0], a[1] - b[1]) for a, b, c in zip(first, second, classes) if c == kind])


def magnitude(sample):
    return math.hypot(sample[0], sample[1]) / 32768


class Arithmetic(unittest.TestCase):

    def test_round_sat_ties_to_even(self):
        cases = [(1 << 15, 0), (3 << 15, 2), (5 << 15, 2), (-(1 << 15), 0), (-(3 << 15), -2),
                 ((1 << 15) + 1, 1), ((1 << 15) - 1, 0)]
        for value, expected in cases:
            self.assertEqual(inc_model.round_sat(value, 16), (expected, False), value)
        self.assertEqual(inc_model.round_sat(40000 << 16, 16), (32767, True))
        self.assertEqual(inc_model.round_sat(-40000 << 16, 16), (-32768, True))
        self.assertEqual(inc_model.round_sat(-32768 << 16, 16), (-32768, False))

    def test_round_after_shift(self):
        # 1.5 LSB after the scale shift rounds to 2, where rounding first would give 3 >> 1 = 1
        low, high, saturated = inc_model.butterfly((2, 0), (1, 0), 0, True, 1)
        self.assertEqual(low, (2, 0))
        self.assertEqual(high, (0, 0))
        self.assertFalse(saturated)

        # 0.75 + 0.75 in a scaled pass is 0.75, where saturating first would give 0.49997
        three_quarters = 24576
        low, high, saturated = inc_model.butterfly((three_quarters, -three_quarters),
                                                   (three_quarters, -three_quarters), 0, False, 1)
        self.assertEqual(low, (three_quarters, -three_quarters))
        self.assertEqual(high, (0, 0))
        self.assertFalse(saturated)

        # The same sum in an unscaled pass clips and flags it
        low, _, saturated = inc_model.butterfly((three_quarters, 0), (three_quarters, 0), 0, False, 0)
        self.assertEqual(low, (32767, 0))
        self.assertTrue(saturated)

    def test_twiddle_table(self):
        self.assertEqual(len(inc_model.TWIDDLE_TABLE), 513)
        self.assertEqual(inc_model.TWIDDLE_TABLE[0], 0)
        self.assertEqual(inc_model.TWIDDLE_TABLE[256], 46341)
        self.assertEqual(inc_model.TWIDDLE_TABLE[512], 65536)
        for angle in range(N):
            cosine, sine = inc_model.twiddle(angle)
            self.assertLessEqual(abs(cosine - 65536 * math.cos(2 * math.pi * angle / N)), 0.5 + 1e-9)
            self.assertLessEqual(abs(sine - 65536 * math.sin(2 * math.pi * angle / N)), 0.5 + 1e-9)
            self.assertFalse(inc_model.clamp(cosine, 18)[1] or inc_model.clamp(sine, 18)[1])
        self.assertEqual(inc_model.twiddle(512), (0, 65536))
        self.assertEqual(inc_model.twiddle(1024), (-65536, 0))
        self.assertEqual(inc_model.twiddle(1536), (0, -65536))

    def test_bitrev11(self):
        self.assertEqual(inc_model.bitrev11(1), 1024)
        self.assertEqual(inc_model.bitrev11(0x403), 0x601)
        self.assertEqual(sorted(inc_model.bitrev11(n) for n in range(N)), list(range(N)))
        self.assertTrue(all(inc_model.bitrev11(inc_model.bitrev11(n)) == n for n in range(N)))

    def test_shift_and_subtract_saturate(self):
        self.assertEqual(inc_model.shift_left_sat((8192, -8192), 2), ((32767, -32768), True))
        self.assertEqual(inc_model.shift_left_sat((8191, -8192), 2), ((32764, -32768), False))
        self.assertEqual(inc_model.subtract_sat((-32768, 100), (1, -100)), ((-32768, 200), True))


class Transform(unittest.TestCase):

    def test_impulse_gives_phase_ramp(self):
        # A forward transform of one impulse is a * W(k n) on every subcarrier
        amplitude = (12000, -5000)
        position = 300
        a = inc_model.scatter([(position, amplitude)])
        spectrum, saturated, last_pass = inc_model.transform(a, False, 0)
        self.assertFalse(saturated)
        self.assertIs(spectrum, last_pass)
        worst = 0
        for k in range(N):
            angle = -2 * math.pi * k * position / N
            expected = complex(*amplitude) * complex(math.cos(angle), math.sin(angle))
            worst = max(worst, abs(spectrum[k][0] - expected.real), abs(spectrum[k][1] - expected.imag))
        self.assertLess(worst, 2.0)

    def test_round_trip(self):
        # Forward and inverse share the eleven scale bits, so the input comes back.
        # Every pass adds up to half an LSB, and the worst seen is 6.
        rng = np.random.default_rng(7)
        samples = [(int(re), int(im)) for re, im in rng.integers(-8000, 8000, size=(N, 2))]
        spectrum, saturated_forward, _ = inc_model.transform(inc_model.scatter(enumerate(samples)), False, 0x555)
        back, saturated_inverse, _ = inc_model.transform(inc_model.scatter(enumerate(spectrum)), True, 0x2AA)
        self.assertFalse(saturated_forward or saturated_inverse)
        worst = max(max(abs(a[0] - b[0]), abs(a[1] - b[1])) for a, b in zip(samples, back))
        self.assertLessEqual(worst, 8)

    def test_saturation_flag(self):
        a = [(20000, 20000)] * N
        flags = []
        _, saturated, _ = inc_model.transform(a, True, 0, flags)
        self.assertTrue(saturated)
        self.assertTrue(flags[0])
        _, saturated, _ = inc_model.transform(a, True, 0x7FF)
        self.assertFalse(saturated)

    def test_peak_port_words(self):
        y = [(n, -n) for n in range(N)]
        words = inc_model.peak_port_words(y)
        self.assertEqual(words[5][0], y[20:24])
        self.assertEqual(words[5][1], y[1044:1048])


class PeakLocator(unittest.TestCase):

    def locate(self, levels, threshold=10, spacing=1):
        return inc_model.peak_locate([(level, 0) for level in levels], threshold, spacing)

    def test_local_maximum_rules(self):
        levels = [0] * N
        levels[100] = 50
        levels[101] = 50              # plateau: the left end is the maximum
        levels[200] = 11              # just above the threshold
        levels[300] = 10              # equal to the threshold
        levels[2047] = 40             # wraps to position 0
        levels[0] = 30
        self.assertEqual(self.locate(levels), [100, 2047, 200])

    def test_group_candidate_and_tie(self):
        levels = [0] * N
        levels[40] = 70
        levels[42] = 70               # same group, equal: the lower position is the candidate
        levels[400] = 70
        self.assertEqual(self.locate(levels), [40, 400])

    def test_spacing_and_list_rules(self):
        levels = [0] * N
        for position, level in ((100, 50), (104, 60), (300, 80), (500, 90), (700, 95), (900, 20)):
            levels[position] = level

        # 104 is stronger and within 7 of 100, so 100 goes
        self.assertEqual(self.locate(levels, spacing=8), [700, 500, 300, 104])

        # With spacing 4 both stay, and the weakest of five leaves
        self.assertEqual(self.locate(levels, spacing=4), [700, 500, 300, 104])
        levels[104] = 40
        self.assertEqual(self.locate(levels, spacing=4), [700, 500, 300, 100])

        # A stronger entry nearby drops the candidate, and a weaker one is removed
        levels = [0] * N
        levels[1030] = 90
        levels[1034] = 50
        levels[1100] = 60
        self.assertEqual(self.locate(levels, spacing=8), [1030, 1100])

    def test_circular_spacing(self):
        levels = [0] * N
        levels[1] = 50
        levels[2046] = 40
        self.assertEqual(self.locate(levels, spacing=4), [1])
        self.assertEqual(self.locate(levels, spacing=3), [1, 2046])

    def test_group_order_decides_spacing(self):
        # Candidates 6 (group 1) and 12 (group 3) are far enough apart; 9 (group 2)
        # is near both. Groups run 1, 257, 2, 258, 3, ... so 9 removes 6 and is then
        # removed by the stronger 12.
        levels = [0] * N
        levels[6] = 30
        levels[9] = 40
        levels[12] = 50
        self.assertEqual(self.locate(levels, spacing=4), [12])


class Fit(unittest.TestCase):

    def table_for(self, positions, amplitudes, classes):
        rng = np.random.default_rng(11)
        impulses = [(n, a) for n, a in zip(positions, amplitudes)]
        samples, classes, pilots, _ = channel.make_symbol(rng, classes, impulses)
        table, overflow = inc_model.observations(samples, classes, pilots)
        self.assertFalse(overflow)
        return table

    def test_accumulators_stay_in_40_bits(self):
        table = [(k, (-32768, -32768)) for k in range(256)]
        rhs, gram = inc_model.fit_accumulate(table, [0, 1, 2, 3])
        self.assertEqual(rhs[0], (-(32768 * 65536 >> 2) * 256, -(32768 * 65536 >> 2) * 256))
        self.assertEqual(gram[1][1], (256 * 65536, 0))
        self.assertIsNone(gram[1][0])

    def test_solve_against_float(self):
        # Well-conditioned cases: four impulses far apart, seen on the standard
        # 250 observations. The tolerance is 3 LSB of Q1.15 per component.
        classes = channel.class_map()
        rng = np.random.default_rng(5)
        worst = 0
        for _ in range(6):
            positions = sorted(int(n) for n in rng.choice(N, 4, replace=False))
            amplitudes = rng.uniform(0.05, 0.25, 4) * np.exp(2j * np.pi * rng.uniform(size=4))
            table = self.table_for(positions, amplitudes, classes)
            rhs, gram = inc_model.fit_accumulate(table, positions)
            solved, survived = inc_model.solve(gram, rhs, len(table), 4, 16)
            self.assertEqual(survived, [True] * 4)

            indices = np.array([k for k, _ in table])
            residuals = np.array([complex(*e) for _, e in table])
            basis = np.exp(-2j * np.pi * np.outer(indices, positions) / N)
            expected = np.linalg.lstsq(basis, residuals, rcond=None)[0]
            for got, want in zip(solved, expected):
                worst = max(worst, abs(got[0] - want.real), abs(got[1] - want.imag))
        self.assertLessEqual(worst, 3.0)

    def test_pivot_drop_on_repeated_column(self):
        # Positions 256 apart seen only on a period-8 grid have identical columns
        table = [(k, (1000, 0)) for k in range(4, N, 8)]
        rhs, gram = inc_model.fit_accumulate(table, [10, 266, 522])
        trace = {}
        amplitudes, survived = inc_model.solve(gram, rhs, len(table), 3, 16, trace)
        self.assertEqual(survived, [True, False, False])
        self.assertEqual(amplitudes[1:], [(0, 0), (0, 0)])
        self.assertEqual(trace["dropped"], [1, 2])

    def test_single_observation(self):
        # M = 1 gives the largest reciprocal, 2^31, which must not overflow
        table = [(37, (5000, -3000))]
        rhs, gram = inc_model.fit_accumulate(table, [900])
        trace = {}
        amplitudes, survived = inc_model.solve(gram, rhs, 1, 1, 16, trace)
        self.assertEqual(trace["inverse_count"], 1 << 31)
        self.assertEqual(survived, [True])
        angle = 2 * math.pi * 37 * 900 / N
        expected = complex(5000, -3000) * complex(math.cos(angle), math.sin(angle))
        self.assertLessEqual(abs(amplitudes[0][0] - expected.real), 2)
        self.assertLessEqual(abs(amplitudes[0][1] - expected.imag), 2)


class Iterations(unittest.TestCase):

    classes = channel.class_map()

    def run_symbol(self, impulses, cfg, seed=1, classes=None, noise=0.002, **options):
        rng = np.random.default_rng(seed)
        classes = self.classes if classes is None else classes
        samples, classes, pilots, clean = channel.make_symbol(rng, classes, impulses, noise=noise, **options)
        out, status, trace = inc_model.process_symbol(samples, classes, pilots, cfg)
        return samples, classes, clean, out, inc_model.decode_status(status), trace

    def check_table_updates(self, trace, cfg):
        """Each later table is exactly the previous one less the new impulses' spectrum."""
        shift = bin(cfg.scale_fwd).count("1")
        records = trace["iterations"]
        for before, after in zip(records, records[1:]):
            spectrum = before["new_spectrum"]
            for (index, old), (same_index, new) in zip(before["table"], after["table"]):
                self.assertEqual(index, same_index)
                cancelled = inc_model.shift_left_sat(spectrum[index], shift)[0]
                self.assertEqual(new, inc_model.subtract_sat(old, cancelled)[0])

    def test_five_impulses(self):
        # Positions differ by at least 13 modulo 64, away from each other's pilot aliases
        impulses = [(320, 0.2 * np.exp(0.3j)), (717, 0.17 * np.exp(2j)), (1242, -0.15), (1639, 0.12j),
                    (1908, 0.1 * np.exp(-1j))]
        cfg = inc_model.Config()
        samples, classes, clean, out, status, trace = self.run_symbol(impulses, cfg, seed=5)
        self.assertEqual(status["iterations"], 3)
        self.assertFalse(status["early_stop"])
        self.assertEqual(status["impulses"], len(trace["impulses"]))
        self.check_table_updates(trace, cfg)

        # Iteration 1 takes the four largest in |I| + |Q|, iteration 2 the fifth
        records = trace["iterations"]
        self.assertEqual(sorted(records[0]["peaks"]), [320, 717, 1242, 1908])
        self.assertEqual(records[1]["peaks"], [1639])
        merged = dict(trace["merged"])
        self.assertTrue(all(position in merged for position, _ in impulses))

        # The table shrinks after each update, and nothing comes back negated
        tables = [rms([e for _, e in table]) for table in trace["table"]]
        self.assertEqual(len(tables), 3)
        self.assertGreater(tables[0], 0.3)
        self.assertLess(tables[1], 0.12 + 0.01)
        self.assertLess(tables[2], 0.01)
        self.assertLess(error_on(inc_model.DATA, out, clean, classes), 0.01)
        self.assertGreater(error_on(inc_model.DATA, samples, clean, classes), 0.3)

    def test_one_impulse_stops(self):
        cfg = inc_model.Config()
        samples, classes, clean, out, status, trace = self.run_symbol([(812, 0.2 * np.exp(1j))], cfg, seed=9)
        self.assertEqual(status["iterations"], 2)
        self.assertTrue(status["early_stop"])
        self.assertEqual(trace["iterations"][0]["peaks"][0], 812)
        self.assertEqual(trace["iterations"][1]["peaks"], [])
        self.check_table_updates(trace, cfg)

        # The output subtracts the forward transform of the whole list
        final, _, _ = inc_model.transform(inc_model.scatter(trace["merged"]), False, cfg.scale_fwd)
        self.assertEqual(trace["final_spectrum"], final)
        self.assertLess(error_on(inc_model.DATA, out, clean, classes), 0.01)

    def test_no_impulse(self):
        cfg = inc_model.Config()
        samples, _, _, out, status, trace = self.run_symbol([], cfg, seed=2)
        self.assertEqual((status["iterations"], status["impulses"]), (1, 0))
        self.assertTrue(status["early_stop"])
        self.assertEqual(out, samples)

    def test_pass_through(self):
        cfg = inc_model.Config(max_iter=0)
        samples, _, _, out, status, trace = self.run_symbol([(100, 0.5)], cfg)
        self.assertEqual(out, samples)
        self.assertEqual(status["iterations"], 0)
        self.assertEqual(inc_model.process_symbol(samples, self.classes, [(0, 0)] * N, cfg)[1], 0)

    def test_forward_scale(self):
        # The same 0.5 impulse with forward masks 0x000 and 0x003
        impulses = [(1357, 0.5 * np.exp(0.7j))]
        results = {}
        for mask in (0x000, 0x003):
            cfg = inc_model.Config(scale_fwd=mask)
            samples, classes, clean, out, status, trace = self.run_symbol(impulses, cfg, seed=4)
            self.check_table_updates(trace, cfg)
            self.assertEqual(status["iterations"], 2)
            self.assertLess(error_on(inc_model.DATA, out, clean, classes), 0.01)
            results[mask] = (out, trace)

        first, second = results[0x000], results[0x003]
        self.assertEqual([p for p, _ in first[1]["merged"]], [p for p, _ in second[1]["merged"]])
        # Two scaled passes make the spectrum's step 4 LSB, so the outputs differ by a few steps
        worst = max(max(abs(a[0] - b[0]), abs(a[1] - b[1])) for a, b in zip(first[0], second[0]))
        self.assertLessEqual(worst, 12)

        # Without the left shift a quarter-size spectrum would leave 0.375 of the impulse
        final = second[1]["final_spectrum"]
        self.assertAlmostEqual(sum(magnitude(x) for x in final) / N, 0.125, delta=0.01)

    def test_merged_positions(self):
        # Amplitudes add exactly and saturate once; a zero sum is still an entry
        impulses = [(5, (30000, -30000)), (7, (1, 1)), (5, (10000, -10000)), (9, (100, 0)), (5, (-20000, 5000)),
                    (9, (-100, 0))]
        self.assertEqual(inc_model.merge_list(impulses), [(5, (20000, -32768)), (7, (1, 1)), (9, (0, 0))])
        self.assertEqual(inc_model.merge_list([(3, (30000, 0)), (3, (10000, 0))]), [(3, (32767, 0))])

        # A symbol in which two positions are found twice
        rng = np.random.default_rng(101)
        count = int(rng.integers(3, 7))
        positions = rng.choice(N, count, replace=False)
        amplitudes = rng.uniform(0.08, 0.9, count) * np.exp(2j * np.pi * rng.uniform(size=count))
        samples, classes, pilots, _ = channel.make_symbol(rng, self.classes, list(zip(positions.tolist(), amplitudes)),
                                                          noise=0.002)
        _, status, trace = inc_model.process_symbol(samples, classes, pilots, inc_model.Config())
        found = [position for position, _ in trace["impulses"]]
        repeated = sorted({position for position in found if found.count(position) > 1})
        self.assertEqual(repeated, [735, 1425])
        self.assertEqual(inc_model.decode_status(status)["impulses"], len(found))
        merged = dict(trace["merged"])
        for position in repeated:
            total = [sum(a[i] for p, a in trace["impulses"] if p == position) for i in (0, 1)]
            self.assertEqual(merged[position], inc_model.sat16_complex(total))

    def test_close_peaks(self):
        # Two impulses 10 apart seen only through 128 consecutive guard nulls, with noise
        nulls = channel.class_map(64, 64, 0)
        cfg = inc_model.Config(spacing=2, threshold=0x400, pivot=64)
        impulses = [(500, 0.3), (510, 0.21j)]
        _, _, _, _, status, trace = self.run_symbol(impulses, cfg, seed=10, classes=nulls, noise=0.01)
        self.assertTrue(status["pivot_drop"])
        self.assertLess(max(magnitude(a) for _, a in trace["impulses"]), 0.45)

        # One impulse on a period-8 pilot grid has eight equal aliases and a rank-one Gram matrix
        grid = channel.class_map(0, 0, 8, 4)
        _, _, _, _, status, trace = self.run_symbol([(777, 0.3 * np.exp(0.5j))], inc_model.Config(), classes=grid,
                                                    noise=0.0)
        first = trace["iterations"][0]
        self.assertEqual(len(first["peaks"]), 4)
        self.assertEqual(first["survived"], [True, False, False, False])
        self.assertTrue(status["pivot_drop"])
        self.assertEqual([(p - 777) % 256 for p in first["peaks"]], [0, 0, 0, 0])
        self.assertAlmostEqual(magnitude(first["amplitudes"][0]), 0.3, delta=0.01)

    def test_observation_limits(self):
        classes = channel.class_map(160, 160, 32, 16)
        rng = np.random.default_rng(3)
        samples, classes, pilots, _ = channel.make_symbol(rng, classes, [(40, 0.1)])
        table, overflow = inc_model.observations(samples, classes, pilots)
        self.assertTrue(overflow)
        self.assertEqual(len(table), 256)
        observed = [k for k in range(N) if classes[k] in (inc_model.PILOT, inc_model.NULL)]
        self.assertEqual([k for k, _ in table], observed[:256])
        _, status, _ = inc_model.process_symbol(samples, classes, pilots, inc_model.Config())
        self.assertTrue(inc_model.decode_status(status)["obs_overflow"])

        # Pilot residuals saturate; data and excluded subcarriers give none
        samples = [(0, 0)] * N
        pilots = [(0, 0)] * N
        classes = [inc_model.DATA] * N
        classes[3] = inc_model.PILOT
        classes[4] = inc_model.EXCLUDED
        classes[5] = inc_model.NULL
        samples[3] = (-32768, 32767)
        pilots[3] = (32767, -32768)
        samples[5] = (7, -7)
        table, overflow = inc_model.observations(samples, classes, pilots)
        self.assertEqual(table, [(3, (-32768, 32767)), (5, (7, -7))])
        self.assertFalse(overflow)


class Streams(unittest.TestCase):

    def beats_of(self, count, last_at, seed):
        rng = np.random.default_rng(seed)
        beats = []
        for b in range(count):
            samples = [tuple(int(v) for v in rng.integers(-30000, 30000, 2)) for _ in range(4)]
            pilots = [tuple(int(v) for v in rng.integers(-30000, 30000, 2)) for _ in range(4)]
            classes = [int(c) for c in rng.integers(0, 4, 4)]
            beats.append(inc_model.pack_input_beat(samples, pilots, classes, b == last_at))
        return beats

    def test_beat_packing(self):
        beat = inc_model.pack_input_beat([(1, -1), (2, -2), (3, -3), (-32768, 32767)], [(4, 5)] * 4, [0, 1, 2, 3], True)
        self.assertEqual(beat >> 264, 1)
        self.assertEqual(beat >> 256 & 0xFF, 0b11100100)
        self.assertEqual(beat & 0xFFFFFFFF, 0xFFFF0001)
        self.assertEqual(beat >> 96 & 0xFFFFFFFF, 0x7FFF8000)
        self.assertEqual(inc_model.unpack_input_beat(beat)[0][3], (-32768, 32767))
        out = inc_model.pack_output_beat([(1, 2)] * 4, 0x0123, False)
        self.assertEqual(out >> 128, 0x0123)
        self.assertLess(out, 1 << 145)

    def test_framing(self):
        good = self.beats_of(512, 511, 1)
        short = self.beats_of(100, 99, 2)
        long = self.beats_of(700, 699, 3)
        symbols = inc_model.capture(short + long + good + good)
        self.assertEqual([s.beats for s in symbols], [100, 700, 512, 512])
        self.assertEqual([s.processed for s in symbols], [False, False, True, True])
        self.assertEqual(symbols[2].samples, symbols[3].samples)
        self.assertEqual(len(symbols[2].classes), N)

    def test_missing_tlast_realigns(self):
        # No tlast on beat 511: everything up to the next tlast is one discarded symbol
        resumed = self.beats_of(512, None, 4) + self.beats_of(512, 511, 5)
        good = self.beats_of(512, 511, 6)
        symbols = inc_model.capture(resumed + good)
        self.assertEqual([(s.beats, s.processed) for s in symbols], [(1024, False), (512, True)])

        # A trailing symbol without tlast is unfinished
        symbols = inc_model.capture(good + good[:10])
        self.assertEqual([(s.beats, s.processed) for s in symbols], [(512, True), (10, False)])


class Configuration(unittest.TestCase):

    def test_pack(self):
        bus = inc_model.pack_config(inc_model.Config())
        self.assertEqual(bus, 3 | 0x800 << 2 | 8 << 19 | 0x0FF << 27 | 0 << 38 | 16 << 49)
        cfg = inc_model.Config(max_iter=2, threshold=0x1FFFF, spacing=255, scale_inv=0x7FF, scale_fwd=0x401, pivot=255)
        self.assertEqual(inc_model.unpack_config(cfg.pack()), cfg)
        self.assertLess(cfg.pack(), 1 << 57)
        self.assertEqual(inc_model.pack_config({"max_iter": 1}), inc_model.pack_config(inc_model.Config(max_iter=1)))
        with self.assertRaises(ValueError):
            inc_model.pack_config(inc_model.Config(threshold=1 << 17))


class Lanes(unittest.TestCase):

    def test_max_iter_register(self):
        self.assertEqual([inc_model.stored_max_iter(v) for v in range(4)], [0, 1, 2, 3])
        self.assertEqual([inc_model.stored_max_iter(v, lanes=2) for v in range(4)], [0, 1, 1, 1])
        self.assertEqual(inc_model.stored_max_iter(7, lanes=2), 1)
        self.assertEqual(inc_model.reset_config().max_iter, 3)
        self.assertEqual(inc_model.reset_config(2).max_iter, 1)
        self.assertEqual(inc_model.reset_config(2), inc_model.lane_config(inc_model.Config(), 2))
        self.assertEqual(inc_model.reset_config(4), inc_model.Config())
        self.assertEqual((inc_model.list_size(4), inc_model.list_size(2)), (12, 4))
        self.assertEqual(inc_model.list_size(), inc_model.LIST_SIZE)
        for lanes in (1, 3, 8):
            with self.assertRaises(ValueError):
                inc_model.max_iterations(lanes)

    def test_two_lanes_run_one_iteration(self):
        # Five impulses need two iterations at four lanes; at two, MAX_ITER 2 or 3 acts as 1
        impulses = [(320, 0.2 * np.exp(0.3j)), (717, 0.17 * np.exp(2j)), (1242, -0.15), (1639, 0.12j),
                    (1908, 0.1 * np.exp(-1j))]
        rng = np.random.default_rng(5)
        samples, classes, pilots, _ = channel.make_symbol(rng, channel.class_map(), impulses, noise=0.002)
        one = inc_model.process_symbol(samples, classes, pilots, inc_model.Config(max_iter=1))
        self.assertEqual(inc_model.decode_status(inc_model.process_symbol(samples, classes, pilots,
                                                                          inc_model.Config())[1])["iterations"], 3)
        for written in (1, 2, 3):
            out, status, trace = inc_model.process_symbol(samples, classes, pilots,
                                                          inc_model.Config(max_iter=written), lanes=2)
            decoded = inc_model.decode_status(status)
            self.assertEqual((decoded["iterations"], decoded["impulses"]), (1, 4))
            self.assertFalse(decoded["early_stop"])
            self.assertEqual(len(trace["iterations"]), 1)
            self.assertNotIn("new_spectrum", trace["iterations"][0])
            self.assertEqual((out, status), one[:2])

        # MAX_ITER 0 still passes the symbol through
        out, status, _ = inc_model.process_symbol(samples, classes, pilots, inc_model.Config(max_iter=0), lanes=2)
        self.assertEqual((out, status), (samples, 0))


class Schedule(unittest.TestCase):

    def test_plan_figures(self):
        figures = inc_model.schedule(256, 3)
        self.assertEqual(figures["pass"], 268)
        self.assertEqual(figures["sweep"], 266)
        self.assertAlmostEqual(figures["iteration"], 7540, delta=20)
        self.assertLessEqual(figures["latency"], 23000)
        self.assertLessEqual(figures["symbol"], 23500)
        self.assertEqual(inc_model.schedule(256, 1)["latency"], figures["iteration"])

    def test_two_lanes(self):
        # Two cycles a word pair in every pass and two cycles an observation in every fit sweep
        figures = inc_model.schedule(256, 1, lanes=2)
        self.assertEqual(figures["pass"], 512 + 12)
        self.assertEqual(figures["sweep"], 2 * 256 + 10)
        self.assertEqual(figures["steps"], {"scatter": 512, "inverse": 5764, "fit": 1566, "solve": 300,
                                            "forward": 5796})
        self.assertEqual(figures["iteration"], 13938)
        self.assertAlmostEqual(figures["latency"], 14000, delta=100)
        self.assertEqual(figures["symbol"], figures["latency"])
        self.assertEqual(inc_model.schedule(256, 1, last_found=False, lanes=2)["latency"], 512 + 5764)
        four = inc_model.schedule(256, 1)
        for step in ("inverse", "fit"):
            self.assertGreater(figures["steps"][step], 1.9 * four["steps"][step])
        with self.assertRaises(ValueError):
            inc_model.schedule(256, 2, lanes=2)
        with self.assertRaises(ValueError):
            inc_model.schedule(256, 1, lanes=3)


if __name__ == "__main__":
    unittest.main(verbosity=2)
