#!/usr/bin/env python3
"""Peak locator cases from the reference model, for the inc_peak unit bench.

Each case is a pass-10 output of 2048 samples, described by a fill and a few
set samples so that the file stays small. The bench rebuilds the samples with
the same xorshift fill, streams them into inc_peak and compares the list with
the positions that model.inc_model.peak_locate gives.

    python3 tests/unit/peak/gen_vectors.py           # rewrites tests/cases/unit/peak/cases.txt
    python3 tests/unit/peak/gen_vectors.py --check   # fails if the file is stale
"""

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.inc_model import N, circular_distance, magnitude, peak_locate  # noqa: E402

OUT = ROOT / "tests" / "cases" / "unit" / "peak" / "cases.txt"
MASK32 = 0xFFFFFFFF


def xorshift(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def fill(seed, shift):
    """The bench's fill: one xorshift step a position, I from the low half, Q from the high half."""
    if seed == 0:
        return [(0, 0)] * N
    samples = []
    state = seed
    for _ in range(N):
        state = xorshift(state)
        samples.append((signed16(state) >> shift, signed16(state >> 16) >> shift))
    return samples


class Case:
    def __init__(self, name, threshold, spacing, seed=0, shift=0, gaps=0):
        self.name = name
        self.threshold = threshold
        self.spacing = spacing
        self.seed = seed
        self.shift = shift
        self.gaps = gaps
        self.sets = {}

    def set(self, position, sample):
        self.sets[position % N] = sample
        return self

    def level(self, position, level, negative=False):
        """A sample of the given |I| + |Q| (0 to 65536), split between I and Q."""
        in_phase = min(level, 32768)
        quadrature = level - in_phase
        in_phase = in_phase if not negative and in_phase < 32768 else -in_phase
        quadrature = quadrature if negative and quadrature < 32768 else -quadrature
        return self.set(position, (in_phase, quadrature))

    def samples(self):
        y = fill(self.seed, self.shift)
        for position, sample in self.sets.items():
            y[position] = sample
        return y

    def expected(self):
        return peak_locate(self.samples(), self.threshold, self.spacing)

    def lines(self):
        out = [f"case {self.name} {self.threshold:05x} {self.spacing:02x} {self.seed:08x} {self.shift:x} {self.gaps:x}"]
        for position in sorted(self.sets):
            in_phase, quadrature = self.sets[position]
            word = ((quadrature & 0xFFFF) << 16) | (in_phase & 0xFFFF)
            out.append(f"set {position:03x} {word:08x}")
        peaks = self.expected()
        padded = peaks + [0] * (4 - len(peaks))
        out.append(f"expect {len(peaks)} " + " ".join(f"{p:03x}" for p in padded))
        return out


def directed():
    cases = []

    # Nothing above the threshold
    cases.append(Case("zeros", 0, 8))
    cases.append(Case("noise_below", 0x1FFFF, 8, seed=0x1234567, shift=0))

    # Threshold edge: a level equal to the threshold is no peak, one above is
    cases.append(Case("threshold_equal", 1000, 8).level(100, 1000))
    cases.append(Case("threshold_above", 1000, 8).level(100, 1001))
    cases.append(Case("threshold_zero", 0, 0).level(5, 1).level(9, 1).level(2000, 1).level(1500, 2))
    cases.append(Case("full_scale", 65535, 8).set(700, (-32768, -32768)).set(701, (32767, 32767)))
    cases.append(Case("full_scale_tie", 65534, 8).set(700, (-32768, -32768)).set(1800, (-32768, -32768)))

    # Plateaus and ties inside a group: the first sample of a plateau is the
    # local maximum, and the lower position wins a tie between two maxima
    cases.append(Case("plateau", 10, 0).level(40, 500).level(41, 500).level(42, 500))
    cases.append(Case("group_tie", 10, 0).level(64, 300).level(66, 300))
    cases.append(Case("group_tie_upper", 10, 0).level(65, 300).level(67, 301))
    cases.append(Case("right_edge_tie", 10, 0).level(67, 300).level(68, 300))

    # Wrap-around at 0 / 2047 and at the stream seam 1023 / 1024
    cases.append(Case("wrap_2047_wins", 10, 8).level(2047, 400).level(0, 300).level(1, 200))
    cases.append(Case("wrap_0_wins", 10, 8).level(2047, 300).level(0, 400))
    cases.append(Case("wrap_equal", 10, 8).level(2047, 400).level(0, 400))
    cases.append(Case("wrap_spaced", 10, 8).level(2046, 400).level(2044, 0).level(3, 450))
    cases.append(Case("wrap_far", 10, 4).level(2045, 400).level(2, 450))
    cases.append(Case("seam_1023_wins", 10, 8).level(1023, 400).level(1024, 300))
    cases.append(Case("seam_1024_wins", 10, 8).level(1023, 300).level(1024, 400))
    cases.append(Case("seam_equal", 10, 8).level(1023, 400).level(1024, 400))
    cases.append(Case("seam_unspaced", 10, 0).level(1023, 300).level(1024, 400).level(2047, 300).level(0, 400))
    cases.append(Case("seam_unspaced_reverse", 10, 1).level(1023, 400).level(1024, 300).level(2047, 400)
                 .level(0, 300))
    cases.append(Case("seam_plateau", 10, 0).level(1022, 400).level(1023, 400).level(1024, 400).level(2046, 400)
                 .level(2047, 400).level(0, 400))
    cases.append(Case("seam_spaced", 10, 8).level(1020, 400).level(1026, 500))
    cases.append(Case("ends_of_streams", 10, 2).level(0, 100).level(1023, 200).level(1024, 300).level(2047, 400)
                 .level(3, 150).level(1020, 250).level(1027, 350).level(2044, 450))
    cases.append(Case("group_0_right", 10, 0).level(1, 100).level(3, 300).level(4, 400))
    cases.append(Case("group_256_right", 10, 0).level(1025, 100).level(1027, 300).level(1028, 400))
    cases.append(Case("group_255_right", 10, 0).level(1023, 300).level(1024, 400).level(0, 200).level(2047, 100))
    cases.append(Case("group_511_right", 10, 0).level(2047, 300).level(0, 400).level(1024, 200).level(1023, 100))
    cases.append(Case("group_0_left", 10, 2).level(2047, 90).level(0, 100).level(4, 95))
    cases.append(Case("group_255_spaced", 10, 2).level(1019, 90).level(1023, 100).level(1024, 95))

    # Spacing at its limits
    for spacing in (0, 1, 2, 4, 255):
        case = Case(f"spacing_{spacing}", 10, spacing)
        for position, level in ((100, 900), (102, 950), (104, 800), (108, 990), (300, 700), (1500, 600)):
            case.level(position, level)
        cases.append(case)
    cases.append(Case("spacing_255_wrap", 10, 255).level(10, 500).level(1800, 600).level(1024 + 10, 400))
    cases.append(Case("spacing_255_edge", 10, 255).level(100, 500).level(354, 400).level(355, 300))

    # More than four candidates: eviction of the weakest and of the candidate
    case = Case("five_strongest", 10, 4)
    for index, level in enumerate((500, 400, 300, 200, 100, 600)):
        case.level(200 + 40 * index, level)
    cases.append(case)
    case = Case("weakest_newcomer", 10, 4)
    for index, level in enumerate((500, 400, 300, 200, 100)):
        case.level(200 + 40 * index, level)
    cases.append(case)

    # Only the closing step can clear two entries, because groups 0 and 256
    # have list entries on both sides. Here the low candidate (group 0)
    # evicts the weakest entry, then the high one (group 256) clears two, so
    # the list ends with three entries.
    cases.append(Case("evict_then_clear", 10, 8).level(500, 900).level(1500, 100).level(1020, 300)
                 .level(1030, 310).level(2, 1000).level(1025, 2000))
    cases.append(Case("wrap_clears_two", 10, 8).level(500, 900).level(1500, 100).level(2044, 300)
                 .level(6, 310).level(1, 2000).level(1026, 3000))

    # A stronger entry blocks a candidate, and a weaker one is replaced
    cases.append(Case("blocked", 10, 8).level(300, 900).level(304, 800).level(306, 700))
    cases.append(Case("replaced", 10, 8).level(300, 700).level(304, 800).level(308, 900))
    cases.append(Case("chain", 10, 6).level(300, 700).level(304, 800).level(308, 900).level(312, 1000))

    # Gaps in the stream
    cases.append(Case("gaps", 100, 8, seed=0xACE1, shift=6, gaps=1))
    return cases


def random_cases(count, rng):
    cases = []
    spacings = [0, 1, 2, 3, 4, 5, 8, 16, 31, 64, 127, 200, 255]
    for index in range(count):
        shift = rng.choice([0, 2, 5, 8, 10, 11, 12, 13, 14])
        seed = rng.randrange(1, 1 << 32)
        top = (65536 >> shift) + 1
        threshold = rng.randrange(0, max(top, 2))
        spacing = rng.choice(spacings)
        case = Case(f"random_{index}", threshold, spacing, seed=seed, shift=shift, gaps=index % 3 == 2)
        for _ in range(rng.randrange(0, 10)):
            position = rng.choice([*range(0, 8), *range(1016, 1032), *range(2040, 2048), rng.randrange(N)])
            case.level(position, rng.randrange(0, 65537), negative=rng.random() < 0.5)
        cases.append(case)
    return cases


def coverage(cases):
    """What the cases exercise, so that a weak set is noticed."""
    counts = {"full lists": 0, "evictions": 0, "spacing drops": 0, "wrap peaks": 0, "seam peaks": 0}
    for case in cases:
        peaks = case.expected()
        counts["full lists"] += len(peaks) == 4
        if any(p in (0, 1, 2, 3, 2044, 2045, 2046, 2047) for p in peaks):
            counts["wrap peaks"] += 1
        if any(p in (1020, 1021, 1022, 1023, 1024, 1025, 1026, 1027) for p in peaks):
            counts["seam peaks"] += 1
        levels = [magnitude(s) for s in case.samples()]
        candidates = 0
        close = 0
        for group in range(512):
            best = None
            for n in range(4 * group, 4 * group + 4):
                if levels[n] > levels[n - 1] and levels[n] >= levels[(n + 1) % N] and levels[n] > case.threshold:
                    if best is None or levels[n] > levels[best]:
                        best = n
            if best is not None:
                candidates += 1
                close += any(0 < circular_distance(best, p) < case.spacing for p in peaks)
        counts["evictions"] += candidates > 4
        counts["spacing drops"] += close > 0
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare with the committed file instead of writing it")
    parser.add_argument("--random", type=int, default=240, help="number of random cases")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, default=OUT, help="where to write the cases")
    args = parser.parse_args()

    cases = directed() + random_cases(args.random, random.Random(args.seed))
    lines = [f"# {len(cases)} cases from model.inc_model.peak_locate; regenerate with tests/unit/peak/gen_vectors.py"]
    for case in cases:
        lines.extend(case.lines())
    text = "\n".join(lines) + "\n"

    counts = coverage(cases)
    print(f"{len(cases)} cases: " + ", ".join(f"{name} {value}" for name, value in counts.items()))
    if min(counts.values()) == 0:
        print("a kind of case is missing", file=sys.stderr)
        return 1

    out = args.out.resolve()
    if args.check:
        if not out.exists() or out.read_text() != text:
            print(f"{out} is stale", file=sys.stderr)
            return 1
        print(f"{out} is current")
        return 0
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"wrote {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
