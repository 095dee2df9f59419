#!/usr/bin/env python3
"""Cases for the fit's unit testbench, from the reference model.

The file starts with the twiddle table (``twiddle M VALUE``, both hex), which
the bench's stand-in for the transform engine folds as the specification
says. Each case is then a block of lines:

    case NAME
    problem K M PIVOT POSITIONS      POSITIONS is the 44-bit port value (hex)
    entry WORD                       M table words (hex), in table order
    sum SWEEP LANE RE IM             expected 40-bit lane sums when a sweep ends
    word ADDRESS VALUE               expected solver register when done (both hex)
    result SURVIVED AMPLITUDES       expected outputs (hex)
    end

A second file holds systems for the solver alone (inc_fit_solver_tb.sv), in
the same form with ``load SWEEP LANE RE IM`` lines giving the sums that the
solver is loaded with, and no entries.

The word checks cover the intermediates that the solver keeps: 1/M, the
reciprocals, the final pivots and Gram terms, the unrounded amplitudes of the
survivors and the eliminated right-hand side of dropped peaks.
"""

import argparse
import cmath
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import inc_model as model  # noqa: E402

N = model.N

# Solver register file, as laid out in rtl/inc_fit_solver.sv
PAIRS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
C_BASE = 0
G_BASE = 8
D_BASE = 22
R_BASE = 26
INVERSE = 30

# Lanes of the second and third sweep
SWEEP_PAIRS = [PAIRS[0:4], PAIRS[4:6]]


def hex_signed(value, bits):
    return f"{value & (1 << bits) - 1:0{(bits + 3) // 4}x}"


def table_word(subcarrier, residual):
    return subcarrier << 32 | model.pack_sample(residual)


class Case:
    def __init__(self, name, positions, table, pivot, spare=None, claim=None):
        self.name = name
        self.positions = list(positions)
        self.table = list(table)
        self.pivot = pivot
        self.spare = spare or []
        self.claim = claim

    def lines(self):
        count = len(self.positions)
        observations = len(self.table)
        lanes = self.positions + self.spare[:4 - count]
        lanes += [0] * (4 - len(lanes))
        port = 0
        for lane, position in enumerate(lanes):
            port |= (position & N - 1) << 11 * lane

        rhs, gram = model.fit_accumulate(self.table, self.positions)
        out = [f"case {self.name}",
               f"problem {count} {observations} {self.pivot} {port:011x}"]
        out += [f"entry {table_word(k, e):016x}" for k, e in self.table]
        out += system_lines("sum", rhs, gram)
        out += solution_lines(self.name, rhs, gram, observations, count, self.pivot, self.claim)[0]
        return out


def system_lines(keyword, rhs, gram):
    """Lane sums of each sweep."""
    count = len(rhs)
    out = []
    for lane in range(count):
        out.append(f"{keyword} 0 {lane} {hex_signed(rhs[lane][0], 40)} {hex_signed(rhs[lane][1], 40)}")
    for sweep, pairs in enumerate(SWEEP_PAIRS, start=1):
        for lane, (p, q) in enumerate(pairs):
            if q < count:
                re, im = gram[p][q]
                out.append(f"{keyword} {sweep} {lane} {hex_signed(re, 40)} {hex_signed(im, 40)}")
    return out


def solution_lines(name, rhs, gram, observations, count, pivot, claim):
    """Expected solver registers and outputs."""
    trace = {}
    amplitudes, survived = model.solve(gram, rhs, observations, count, pivot, trace)
    if claim is not None:
        problem = claim(rhs, gram, amplitudes, survived, trace)
        if problem:
            raise SystemExit(f"case {name}: {problem}")
    out = []

    def word(address, value):
        out.append(f"word {address:02x} {hex_signed(value, 32)}")

    word(INVERSE, trace["inverse_count"])
    for p in range(count):
        word(D_BASE + p, trace["d"][p])
        if p in trace["dropped"]:
            word(C_BASE + 2 * p, trace["c"][p][0])
            word(C_BASE + 2 * p + 1, trace["c"][p][1])
        else:
            word(R_BASE + p, trace["reciprocal"][p])
            word(C_BASE + 2 * p, trace["unrounded"][p][0])
            word(C_BASE + 2 * p + 1, trace["unrounded"][p][1])
    for index, (p, q) in enumerate(PAIRS):
        if q < count:
            word(G_BASE + 2 * index, trace["g"][p][q][0])
            word(G_BASE + 2 * index + 1, trace["g"][p][q][1])

    mask = sum(1 << p for p in range(count) if survived[p])
    packed = 0
    for p in range(count):
        packed |= model.pack_sample(amplitudes[p]) << 32 * p
    out.append(f"result {mask:x} {packed:032x}")
    out.append("end")
    return out, trace


# Residuals

def impulse_residuals(subcarriers, impulses, noise, rng):
    """e[k] = sum a exp(-2 pi j k n / N) + noise, rounded and saturated to Q1.15."""
    table = []
    for k in subcarriers:
        value = sum(complex(*a) * cmath.exp(-2j * cmath.pi * k * n / N) for n, a in impulses)
        re = round(value.real + rng.gauss(0, noise))
        im = round(value.imag + rng.gauss(0, noise))
        table.append((k, model.sat16_complex((re, im))))
    return table


def random_residuals(subcarriers, rng, low=-32768, high=32767):
    return [(k, (rng.randint(low, high), rng.randint(low, high))) for k in subcarriers]


def observed(rng, count):
    return sorted(rng.sample(range(N), count))


def distinct_positions(rng, count, spacing=8):
    positions = []
    while len(positions) < count:
        n = rng.randrange(N)
        if all(model.circular_distance(n, m) >= spacing for m in positions):
            positions.append(n)
    return positions


def random_amplitude(rng, size):
    return (rng.randint(-size, size), rng.randint(-size, size))


# Claims that each directed case must meet, so that a case cannot silently
# stop testing what its name says.

def claim_drop(expected):
    def check(rhs, gram, amplitudes, survived, trace):
        if sorted(trace["dropped"]) != expected:
            return f"dropped {trace['dropped']}, expected {expected}"
        return None
    return check


def claim_close(impulses, tolerance):
    def check(rhs, gram, amplitudes, survived, trace):
        if trace["dropped"]:
            return f"dropped {trace['dropped']}"
        for (n, a), got in zip(impulses, amplitudes):
            if max(abs(a[0] - got[0]), abs(a[1] - got[1])) > tolerance:
                return f"amplitude {got} at {n}, expected {a}"
        return None
    return check


def claim_sums_beyond(bits):
    def check(rhs, gram, amplitudes, survived, trace):
        largest = max(abs(v) for pair in rhs for v in pair)
        if largest < 1 << bits:
            return f"right-hand side only reaches {largest}"
        return None
    return check


def claim_clamped_reciprocal(p):
    def check(rhs, gram, amplitudes, survived, trace):
        if trace["reciprocal"][p] != (1 << 31) - 1:
            return f"reciprocal {trace['reciprocal'][p]} of pivot {trace['d'][p]}"
        return None
    return check


def claim_saturated_amplitude(rhs, gram, amplitudes, survived, trace):
    if not any(abs(v) >= 32767 for a in amplitudes for v in a):
        return "no amplitude saturates"
    return None


# Sixty-four subcarriers, found by a search over subsets, whose Gram term for
# positions 1 and 0 leaves a second pivot of exactly 2^22. Its reciprocal
# 2^31 is the only one that min() clamps.
CLAMP_SUBCARRIERS = [
    0, 1, 2, 3, 4, 6, 7, 8, 9, 10, 11, 12, 13, 14, 16, 18, 19, 20, 22, 24, 25, 27, 29, 30, 32, 33, 35,
    36, 37, 38, 39, 41, 43, 45, 46, 48, 49, 50, 51, 52, 53, 55, 57, 59, 61, 62, 63, 64, 65, 68, 69, 70,
    72, 73, 74, 75, 76, 78, 80, 83, 84, 85, 94, 145]


def pivot_between(rng, low, high):
    """Sixty-four subcarriers whose second pivot for positions 1 and 0 is in [low, high)."""
    while True:
        subcarriers = sorted(rng.sample(range(rng.randint(64, 100)), 64))
        rhs, gram = model.fit_accumulate([(k, (0, 0)) for k in subcarriers], [1, 0])
        trace = {}
        model.solve(gram, rhs, 64, 2, 2, trace)
        if low <= trace["d"][1] < high:
            return subcarriers


# Cases

def directed(rng):
    cases = []
    spare = [rng.randrange(N) for _ in range(3)]

    # One entry, one peak
    impulses = [(300, (5000, -7000))]
    cases.append(Case("m1_one_peak", [300], impulse_residuals([77], impulses, 0, rng), 16, spare))

    # One entry, four peaks: every later pivot is zero
    cases.append(Case("m1_four_peaks", [10, 500, 1200, 2000], random_residuals([5], rng), 16,
                      claim=claim_drop([1, 2, 3])))

    # Clean impulses at every K, with the full table
    for count in range(1, 5):
        positions = distinct_positions(rng, count, 64)
        impulses = [(n, random_amplitude(rng, 6000)) for n in positions]
        table = impulse_residuals(observed(rng, 256), impulses, 0, rng)
        cases.append(Case(f"m256_clean_k{count}", positions, table, 16, spare,
                          claim=claim_close(impulses, 2)))

    # Noisy impulses on a partial table
    for count, size in ((2, 60), (3, 150), (4, 200)):
        positions = distinct_positions(rng, count, 16)
        impulses = [(n, random_amplitude(rng, 3000)) for n in positions]
        table = impulse_residuals(observed(rng, size), impulses, 300, rng)
        cases.append(Case(f"m{size}_noisy_k{count}", positions, table, 16, spare))

    # Full-scale residuals: the right-hand side near its 40-bit range
    worst = [(k, (-32768, -32768)) for k in range(0, N, 8)]
    cases.append(Case("m256_full_scale_flat", [0], worst, 16, spare, claim=claim_sums_beyond(37)))
    cases.append(Case("m256_full_scale_random", distinct_positions(rng, 4),
                      random_residuals(observed(rng, 256), rng), 16))
    extremes = [(k, (rng.choice((-32768, 32767)), rng.choice((-32768, 32767)))) for k in observed(rng, 256)]
    cases.append(Case("m256_full_scale_extremes", distinct_positions(rng, 4), extremes, 2))

    # Close peaks seen through a block of consecutive nulls
    center = 475
    impulses = [(center, (12000, 4000)), (center + 10, (-8000, 9000))]
    table = impulse_residuals(range(1, 129), impulses, 40, rng)
    cases.append(Case("close_peaks_nulls", [475, 479, 476, 485], table, 64, claim=claim_drop([1, 2])))
    cases.append(Case("adjacent_peaks", [900, 901, 902, 903],
                      impulse_residuals(range(1, 129), [(901, (9000, 0))], 100, rng), 16,
                      claim=claim_drop([1, 2])))

    # Period-8 pilot grid: aliases 256 apart are the same column
    grid = list(range(3, N, 8))
    impulses = [(130, (10000, -3000))]
    table = impulse_residuals(grid, impulses, 50, rng)
    cases.append(Case("pilot_grid_aliases", [130, 130 + 256, 130 + 768, 130 + 512], table, 16,
                      claim=claim_drop([1, 2, 3])))

    # The same position twice, with a dropped peak between two survivors
    table = impulse_residuals(observed(rng, 200), [(40, (3000, 3000)), (1500, (-2000, 100))], 20, rng)
    cases.append(Case("repeated_position", [40, 40, 1500], table, 16, spare, claim=claim_drop([1])))
    cases.append(Case("dropped_middle", [40, 1500, 40, 700], table, 16, claim=claim_drop([2])))

    # The pivot register's edges on one nearly singular system. Values below
    # 2 act as 2, and a drop changes which later pivots fall short.
    impulses = [(600, (8000, 1000)), (604, (4000, -5000))]
    table = impulse_residuals(range(1, 129), impulses, 200, rng)
    for pivot, expected in ((0, []), (1, []), (2, []), (3, [2]), (40, [1]), (255, [1, 2])):
        cases.append(Case(f"pivot_{pivot}", [600, 603, 606, 1800], table, pivot, claim=claim_drop(expected)))

    # A pivot of exactly 2^22 passes at PIVOT 2 and clamps its reciprocal. One
    # between 2^21 and 2^22 is dropped at PIVOT 0, 1 and 2 alike.
    table = impulse_residuals(CLAMP_SUBCARRIERS, [(0, (1000, 0))], 0, rng)
    cases.append(Case("reciprocal_clamp", [1, 0], table, 2, spare, claim=claim_clamped_reciprocal(1)))
    table = impulse_residuals(pivot_between(rng, 1 << 21, 1 << 22), [(1, (-700, 2500))], 0, rng)
    for pivot in (0, 1, 2):
        cases.append(Case(f"pivot_small_{pivot}", [1, 0], table, pivot, spare, claim=claim_drop([1])))

    # Two close peaks of opposite sign beyond full scale, whose residuals stay
    # in range, so that sat16 clips the amplitudes
    impulses = [(0, (50000, -40000)), (8, (-50000, 40000))]
    table = impulse_residuals(range(1, 33), impulses, 0, rng)
    cases.append(Case("saturated_amplitudes", [0, 8], table, 2, spare, claim=claim_saturated_amplitude))

    # Few entries for many peaks
    for size in (2, 3, 4):
        cases.append(Case(f"m{size}_four_peaks", distinct_positions(rng, 4),
                          random_residuals(observed(rng, size), rng), 16))
    return cases


def randomized(rng, count):
    cases = []
    for index in range(count):
        peaks = rng.randint(1, 4)
        size = rng.choice([1, 2, 5, 17, 64, 128, 200, 255, 256, rng.randint(1, 256)])
        spacing = rng.choice([1, 2, 8, 64])
        positions = distinct_positions(rng, peaks, spacing)
        style = rng.random()
        if style < 0.5:
            impulses = [(n, random_amplitude(rng, rng.choice([500, 4000, 16000]))) for n in positions]
            table = impulse_residuals(observed(rng, size), impulses, rng.choice([0, 30, 1000]), rng)
        else:
            table = random_residuals(observed(rng, size), rng)
        pivot = rng.choice([0, 16, 16, 64, rng.randrange(256)])
        spare = [rng.randrange(N) for _ in range(3)]
        cases.append(Case(f"random_{index}", positions, table, pivot, spare))
    return cases


def solver_systems(rng, count):
    """Systems loaded straight into the solver, with Gram terms of any phase up to
    their bound M * 65536. Unlike the sums of real twiddles, these need not be
    positive definite, so the factors, pivots and Gram updates saturate."""
    out = []
    limits = set()
    for index in range(count):
        peaks = rng.choice([2, 3, 4])
        size = rng.choice([1, 2, 7, 64, 255, 256])
        bound = size * 65536
        gram = [[None] * peaks for _ in range(peaks)]
        for p in range(peaks):
            gram[p][p] = (bound, 0)
            for q in range(p + 1, peaks):
                magnitude = bound * rng.choice([rng.random(), 1 - rng.random() / 100, 1.0])
                z = magnitude * cmath.exp(2j * cmath.pi * rng.random())
                gram[p][q] = (int(z.real), int(z.imag))
        rhs = [(rng.randint(-size << 30, size << 30), rng.randint(-size << 30, size << 30)) for _ in range(peaks)]
        pivot = rng.choice([0, 2, 16, 200])
        name = f"system_{index}"
        lines, trace = solution_lines(name, rhs, gram, size, peaks, pivot, None)
        for p in range(peaks):
            limits.update(("d", v) for v in (trace["d"][p],) if v in (-1 << 31, (1 << 31) - 1))
            for q in range(p + 1, peaks):
                limits.update(("g", v) for v in trace["g"][p][q] if v in (-1 << 31, (1 << 31) - 1))
        out += [f"case {name}", f"problem {peaks} {size} {pivot} 0"]
        out += system_lines("load", rhs, gram)
        out += lines
    for needed in (("d", -1 << 31), ("g", -1 << 31), ("g", (1 << 31) - 1)):
        if needed not in limits:
            raise SystemExit(f"solver systems: no {needed[0]} saturates at {needed[1]}")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=120)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests/cases/unit/fit")
    parser.add_argument("--check", action="store_true", help="fail if the committed file differs")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    header = f"# python3 tests/unit/fit/gen_vectors.py --seed {args.seed} --random {args.random}"
    lines = [header]
    lines += [f"twiddle {m:03x} {value:05x}" for m, value in enumerate(model.TWIDDLE_TABLE)]
    for case in directed(rng) + randomized(rng, args.random):
        lines += case.lines()
    files = {"cases.txt": lines, "systems.txt": [header] + solver_systems(rng, 60)}

    stale = []
    for name, file_lines in files.items():
        text = "\n".join(file_lines) + "\n"
        path = args.out / name
        if args.check:
            if not path.exists() or path.read_text() != text:
                stale.append(str(path))
            continue
        args.out.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
        print(f"{path}: {text.count(chr(10) + 'case ')} cases")
    if stale:
        raise SystemExit(f"stale: {', '.join(stale)}; rerun tests/unit/fit/gen_vectors.py")
    if args.check:
        print("fit vectors are current")


if __name__ == "__main__":
    main()
