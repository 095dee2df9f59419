#!/usr/bin/env python3
"""Writes the testbench's stimulus and expected outputs into tests/cases/, and the two-lane outputs into lanes2/.

Run from anywhere: python3 model/gen_vectors.py (--check compares the files
with what it would write and exits 1 on any difference).
"""

import argparse
import dataclasses
import pathlib
import sys
import tempfile

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import channel  # noqa: E402
from model import inc_model  # noqa: E402

N = inc_model.N
BEATS = inc_model.BEATS
COMMAND = "python3 model/gen_vectors.py"
DEFAULT = inc_model.Config()
TWO_LANES = "lanes2"

# 198 guard nulls and 58 pilots: exactly 256 observations
FULL_MAP = channel.class_map(99, 99, 32, 16)

# The same observations with every guard null at the low end, so that the last beats carry data and capture hands
# the symbol over sooner
DATA_TAIL_MAP = channel.class_map(198, 0, 32, 16)


@dataclasses.dataclass
class Result:
    """What the model made of one processed symbol."""
    trace: dict
    status: dict
    out: list
    clean: list
    classes: list

    def peaks(self):
        return [len(record["peaks"]) for record in self.trace["iterations"]]

    def data_error(self):
        pairs = zip(self.out, self.clean, self.classes)
        errors = [complex(a[0] - b[0], a[1] - b[1]) for a, b, c in pairs if c == inc_model.DATA]
        return float(np.sqrt(np.mean(np.abs(errors) ** 2))) / 32768


def model_run(symbol, item, lanes=4):
    out, status, trace = inc_model.process_symbol(symbol.samples, symbol.classes, symbol.pilots, item.cfg, lanes)
    return Result(trace, inc_model.decode_status(status), out, item.clean, symbol.classes), status


@dataclasses.dataclass
class Entry:
    """One input symbol of a case, with the configuration it must be processed with."""
    beats: list
    cfg: inc_model.Config
    note: str
    processed: bool = True
    expect: dict = None
    accept: object = None
    clean: list = None


def symbol_beats(samples, classes, pilots, first=0, count=BEATS, last=True):
    beats = []
    for b in range(first, first + count):
        lanes = range(4 * b, 4 * b + 4)
        is_last = last and b == first + count - 1
        beats.append(inc_model.pack_input_beat([samples[k] for k in lanes], [pilots[k] for k in lanes],
                                               [classes[k] for k in lanes], is_last))
    return beats


def random_impulses(rng, count, low, high):
    positions = rng.choice(N, count, replace=False)
    amplitudes = rng.uniform(low, high, count) * np.exp(2j * np.pi * rng.uniform(size=count))
    return list(zip(positions.tolist(), amplitudes))


def entry(rng, classes, impulses, cfg, note, noise=0.002, expect=None, accept=None, **options):
    samples, classes, pilots, clean = channel.make_symbol(rng, classes, impulses, noise=noise, **options)
    return Entry(symbol_beats(samples, classes, pilots), cfg, note, expect=expect, accept=accept, clean=clean)


def searched(seed, build, accept, tries=40):
    """The first symbol from seeds seed, seed + 1, ... that the model runs as wanted."""
    for offset in range(tries):
        candidate = build(np.random.default_rng(seed + offset))
        result, _ = model_run(inc_model.capture(candidate.beats)[0], candidate)
        if accept(result):
            candidate.accept = accept
            return candidate
    raise RuntimeError(f"no seed from {seed} gives: {build.__doc__}")


# Cases

def workload():
    """Four symbols back to back, each fitting peaks in all three iterations, one without peaks, and symbol 0 again."""
    entries = []
    for index in range(4):
        def build(rng):
            """three iterations that each fit a peak"""
            return entry(rng, FULL_MAP, random_impulses(rng, 10, 0.05, 0.12), DEFAULT, "ten impulses")
        entries.append(searched(1000 + 100 * index, build,
                                lambda result: result.peaks()[2:] > [0] and result.data_error() < 0.02))

    # A symbol without a list waits behind one with a list, and symbol 0 then waits behind it
    entries.append(entry(np.random.default_rng(1400), DATA_TAIL_MAP, [], DEFAULT, "no impulse, data in the last beats",
                         expect={"iterations": 1, "impulses": 0}))
    entries.append(dataclasses.replace(entries[0], note="ten impulses, symbol 0 again"))
    return entries


def latency():
    """Three symbols with four peaks in every iteration, the longest schedule, then one with MAX_ITER 0."""
    entries = []
    for index in range(3):
        def build(rng):
            """four peaks in each of three iterations"""
            return entry(rng, FULL_MAP, random_impulses(rng, 12, 0.05, 0.1), DEFAULT, "twelve impulses")
        entries.append(searched(2000 + 100 * index, build, lambda result: result.peaks() == [4, 4, 4]))

    # The last two beats keep two and four observations, which gives a start term of 11 cycles
    rng = np.random.default_rng(2300)
    entries.append(entry(rng, channel.class_map(192, 6, 32, 16), random_impulses(rng, 4, 0.05, 0.1),
                         inc_model.Config(max_iter=0), "MAX_ITER 0, six guard nulls at the top",
                         expect={"iterations": 0, "impulses": 0}))
    return entries


def backpressure():
    """Three symbols with three to six impulses."""
    rng = np.random.default_rng(3000)
    return [entry(rng, FULL_MAP, random_impulses(rng, count, 0.08, 0.2), DEFAULT, f"{count} impulses",
                  accept=found) for count in (3, 6, 4)]


def corners_obs():
    """0, 1, 4, 5 and more than 256 observations."""
    rng = np.random.default_rng(4000)
    cfg = inc_model.Config(threshold=0x080, scale_inv=0x01F)
    no_observation = channel.class_map(0, 0, 0)
    one = no_observation.copy()
    one[700] = inc_model.NULL
    four = no_observation.copy()
    four[[5, 600, 1301]] = inc_model.NULL
    four[2040] = inc_model.PILOT
    many = channel.class_map(160, 160, 32, 16)
    return [
        entry(rng, no_observation, [(600, 0.2)], cfg, "no observation",
              expect={"iterations": 1, "impulses": 0, "early_stop": True}),
        entry(rng, one, [(333, 0.3 * np.exp(1j))], cfg, "one null, M = 1",
              accept=found),
        entry(rng, four, [(333, 0.3 * np.exp(1j))], cfg, "four observations",
              accept=found),
        entry(rng, many, [(1500, 0.1), (90, 0.08j)], cfg, "374 observations",
              expect={"obs_overflow": True}, accept=found),
        searched(504, five_observations, four_kept),
    ]


def five_observations(rng):
    """four impulses kept from five nulls with PIVOT 2"""
    classes = channel.class_map(0, 0, 0)
    classes[rng.choice(N, 5, replace=False)] = inc_model.NULL
    impulses = [(int(rng.integers(0, N)), 0.3 * np.exp(1j * rng.uniform(0, 6.3))),
                (int(rng.integers(0, N)), 0.2 * np.exp(1j * rng.uniform(0, 6.3)))]
    cfg = inc_model.Config(threshold=0x080, scale_inv=0x01F, pivot=2)
    return entry(rng, classes, impulses, cfg, "five nulls, four impulses kept with PIVOT 2")


def four_kept(result):
    """All four peaks of five observations survive with PIVOT 2.

    The fit is then so badly conditioned that an error of a few units in the
    reciprocal of the count (2^31 / 5) or of a pivot reaches the amplitudes.
    """
    first = result.trace["iterations"][0]
    return len(first["peaks"]) == 4 and all(first["survived"])


def corners_peaks():
    """Peak locator and pivot cases."""
    cfg = inc_model.Config(spacing=2, threshold=0x400, pivot=64)
    rng = np.random.default_rng(5000)
    return [
        entry(rng, channel.class_map(96, 96, 0), [(1200, 0.25 * np.exp(2j))], cfg, "guard bands only",
              accept=found),
        entry(rng, FULL_MAP, [(900, 0.02)], cfg, "no peak above the threshold",
              expect={"iterations": 1, "impulses": 0, "early_stop": True}),
        entry(np.random.default_rng(10), channel.class_map(64, 64, 0), [(500, 0.3), (510, 0.21j)], cfg,
              "close peaks through 128 consecutive nulls", noise=0.01, expect={"pivot_drop": True}),
        entry(rng, channel.class_map(0, 0, 8, 4), [(777, 0.3 * np.exp(0.5j))], cfg, "period-8 pilot grid",
              noise=0.0, expect={"pivot_drop": True}),
        entry(np.random.default_rng(0), FULL_MAP,
              [(300, 0.15), (700, 0.13j), (2046, 0.2 * np.exp(1j)), (1025, 0.18 * np.exp(-2j))],
              inc_model.Config(threshold=0xC00), "peaks in groups 511 and 256, the last two steps",
              accept=last_steps),
        nearly_singular(298),
        searched(100, group_edges, beside_higher),
        searched(300, tail_pair, tail_candidates),
    ]


def inverse_levels(result):
    return [inc_model.magnitude(sample) for sample in result.trace["iterations"][0]["inverse"]]


def group_edges(rng):
    """1027 a peak of group 256 beside a stronger 1036, and 1491 alone in group 372 below a higher 1489"""
    impulses = [(1027, 0.2 * np.exp(1j * rng.uniform(0, 6.3))), (1036, 0.3 * np.exp(1j * rng.uniform(0, 6.3))),
                (1487, 0.3 * np.exp(1j * rng.uniform(0, 6.3))),
                (1491, rng.uniform(0.15, 0.25) * np.exp(1j * rng.uniform(0, 6.3)))]
    return entry(rng, FULL_MAP, impulses, inc_model.Config(spacing=3, threshold=0x800),
                 "1027 and 1491 peaks beside higher levels in groups 256 and 372, spacing 3")


def beside_higher(result):
    """Group 256 must compare 1027 with 1028 alone, because 1036 would hide the peak.

    Group 372 marks 1491 alone, and its unmarked position 1489 is at least as
    high, so the group must still choose its marked position.
    """
    levels = inverse_levels(result)
    peaks = result.trace["iterations"][0]["peaks"]
    right = 1027 in peaks and 1036 in peaks and levels[1036] > levels[1027]
    upper = inc_model.group_candidate(levels, 372, 0x800) == 1491 and levels[1489] >= levels[1491] and 1491 in peaks
    return right and upper


def tail_pair(rng):
    """candidates 300, 2046 and 1025 alone"""
    impulses = [(300, 0.3 * np.exp(1j * rng.uniform(0, 6.3))), (2046, 0.25 * np.exp(1j * rng.uniform(0, 6.3))),
                (1025, 0.2 * np.exp(1j * rng.uniform(0, 6.3)))]
    return entry(rng, FULL_MAP, impulses, inc_model.Config(threshold=0x1800),
                 "2046 second in the list, 1025 at 1027 ahead of it, low byte under the spacing")


def tail_candidates(result):
    """Only 300, 2046 and 1025 pass the threshold, so 2046 takes the second place of the list.

    The distance from 2046 to 1025 is 1027, whose low byte 3 is under the
    spacing, so the two are far apart only by the upper bits of the distance.
    """
    levels = inverse_levels(result)
    candidates = [inc_model.group_candidate(levels, group, 0x1800) for group in inc_model.PEAK_GROUP_ORDER]
    return [position for position in candidates if position is not None] == [300, 2046, 1025]


def last_steps(result):
    """Group 256, the last step, brings 1025, which evicts 1020 and must stay beside 2046 of group 511."""
    levels = [inc_model.magnitude(sample) for sample in result.trace["iterations"][0]["inverse"]]
    groups = [inc_model.group_candidate(levels, group, 0xC00) for group in (255, 511, 0, 256)]
    return groups == [1020, 2046, 2, 1025] and sorted(result.trace["iterations"][0]["peaks"]) == [300, 700, 1025, 2046]


def nearly_singular(seed):
    """Impulses 256 apart on a period-8 pilot grid with seven pilots missing and two extra nulls.

    Their columns of the fit are almost the same, so PIVOT 2 keeps a pivot near
    2^22, and the back substitution scales each rounding step of the solver by
    up to 126.
    """
    rng = np.random.default_rng(seed)
    classes = channel.class_map(0, 0, 8, 4)
    missing = rng.choice(np.flatnonzero(classes == inc_model.PILOT), 7, replace=False)
    classes[missing] = inc_model.DATA
    extra = rng.choice(np.flatnonzero(classes == inc_model.DATA), 2, replace=False)
    classes[extra] = inc_model.NULL
    first = int(rng.integers(0, N))
    impulses = [(first, 0.3 * np.exp(1j * rng.uniform(0, 6.3))),
                ((first + 256) % N, 0.25 * np.exp(1j * rng.uniform(0, 6.3)))]
    cfg = inc_model.Config(threshold=0x400, pivot=2)

    def small_pivot(result):
        solve = result.trace["iterations"][0]["solve"]
        kept = [d for d, alive in zip(solve["d"], result.trace["iterations"][0]["survived"]) if alive]
        return min(kept) < 4 << 21 and all(result.trace["iterations"][0]["survived"][:3])

    return entry(rng, classes, impulses, cfg, "impulses 256 apart, nearly singular fit with PIVOT 2", noise=0.01,
                 expect={"pivot_drop": True}, accept=small_pivot)


def found(result):
    return result.status["impulses"] > 0


def pass_zero_hazard(result):
    """The first inverse pass would clip if it rounded and saturated before its scale shift."""
    a = inc_model.scatter(result.trace["iterations"][0]["table"])
    unscaled = inc_model.transform_pass(a, 0, True, 0)[1]
    flags = []
    inc_model.transform(a, True, DEFAULT.scale_inv, flags)
    return unscaled and not flags[0] and found(result)


def cancels(limit):
    return lambda result: result.data_error() < limit


def corners_scale():
    """Forward masks 0x000 and 0x003, a full-scale impulse, output saturation."""
    impulse = [(1357, 0.5 * np.exp(0.7j))]
    scaled = inc_model.Config(scale_fwd=0x003)
    rng = np.random.default_rng(6000)
    full_scale = np.where(rng.uniform(size=N) < 0.5, -1.0, 1.0) + 1j * np.where(rng.uniform(size=N) < 0.5, -1.0, 1.0)
    data = full_scale[np.asarray(FULL_MAP) == inc_model.DATA] * 32767 / 32768
    return [
        entry(np.random.default_rng(4), FULL_MAP, impulse, DEFAULT, "0.5 impulse, forward mask 0x000",
              expect={"iterations": 2, "early_stop": True}, accept=cancels(0.01)),
        entry(np.random.default_rng(4), FULL_MAP, impulse, scaled, "0.5 impulse, forward mask 0x003",
              expect={"iterations": 2, "early_stop": True}, accept=cancels(0.01)),
        entry(rng, FULL_MAP, [(1000, 0.97 * np.exp(0.4j))], scaled, "full-scale impulse, inverse scale bit 0 set",
              accept=pass_zero_hazard),
        entry(rng, FULL_MAP, [(1600, 0.3 * np.exp(-1j))], scaled, "full-scale data, output saturation",
              data_fixed=data, expect={"output_sat": True}),
    ]


def corners_loop():
    """Five impulses over three iterations, a stop in iteration 2, transform saturation, and MAX_ITER 0."""
    five = [(320, 0.2 * np.exp(0.3j)), (717, 0.17 * np.exp(2j)), (1242, -0.15), (1639, 0.12j),
            (1908, 0.1 * np.exp(-1j))]

    def five_found(result):
        merged = dict(result.trace["merged"])
        first = sorted(result.trace["iterations"][0]["peaks"])
        return all(position in merged for position, _ in five) and first == [320, 717, 1242, 1908]

    rng = np.random.default_rng(7000)
    return [
        entry(np.random.default_rng(5), FULL_MAP, five, DEFAULT, "five impulses over three iterations",
              expect={"iterations": 3, "impulses": 5}, accept=five_found),
        entry(np.random.default_rng(9), FULL_MAP, [(812, 0.2 * np.exp(1j))], DEFAULT, "one impulse, stop in iteration 2",
              expect={"iterations": 2, "early_stop": True},
              accept=lambda result: result.trace["iterations"][0]["peaks"][0] == 812 and result.data_error() < 0.01),
        entry(rng, FULL_MAP, [(150, 0.5), (1000, 0.45j), (1700, -0.4 * np.exp(0.2j))], DEFAULT,
              "three large impulses, the final forward transform saturates", expect={"transform_sat": True},
              accept=found),
        entry(rng, FULL_MAP, [(400, 0.3), (1500, 0.2j)], inc_model.Config(max_iter=0), "MAX_ITER 0, pass-through",
              expect={"iterations": 0, "impulses": 0}),
    ]


def config():
    """A different configuration for every symbol."""
    rng = np.random.default_rng(8000)
    settings = [
        DEFAULT,
        inc_model.Config(max_iter=1, threshold=0x600, spacing=16, scale_inv=0x1FE, pivot=32),
        inc_model.Config(max_iter=2, scale_fwd=0x001),
        inc_model.Config(max_iter=3, threshold=0xC00, spacing=4, scale_inv=0x0FF, scale_fwd=0x000, pivot=8),
    ]
    expects = [{"iterations": 3}, {"iterations": 1}, {"iterations": 2}, {}]
    return [entry(rng, FULL_MAP, random_impulses(rng, 5, 0.1, 0.2), cfg, f"configuration {index}",
                  expect=dict(expects[index], **{"early_stop": False}) if index < 3 else None,
                  accept=found)
            for index, cfg in enumerate(settings)]


def framing():
    """A short symbol, one without tlast on beat 511, then two good symbols."""
    rng = np.random.default_rng(9000)
    symbols = [channel.make_symbol(rng, FULL_MAP, random_impulses(rng, 4, 0.1, 0.2), noise=0.002) for _ in range(4)]
    short = symbol_beats(*symbols[0][:3], first=312, count=200)
    long = symbol_beats(*symbols[1][:3], last=False) + symbol_beats(*symbols[2][:3], count=88)
    return [
        Entry(short, DEFAULT, "tlast early", processed=False),
        Entry(long, DEFAULT, "no tlast on beat 511", processed=False),
        Entry(symbol_beats(*symbols[2][:3]), DEFAULT, "good", clean=symbols[2][3]),
        Entry(symbol_beats(*symbols[3][:3]), DEFAULT, "good", clean=symbols[3][3]),
    ]


def reset():
    """Three good symbols, which the reset runs interrupt."""
    rng = np.random.default_rng(10000)
    return [entry(rng, FULL_MAP, random_impulses(rng, 5, 0.08, 0.2), DEFAULT, "five impulses") for _ in range(3)]


# Iterations

# Solve cycles are given by the specification for these patterns of peaks and dropped rows only.
SOLVE_PATTERNS = {(1, ()), (2, ()), (3, ()), (4, ()), (4, (2,)), (4, (3,)), (4, (1, 2)), (4, (1, 3)), (4, (1, 2, 3))}


def solve_patterns(result):
    """Peaks and dropped rows of each iteration that fitted peaks."""
    return [(len(record["peaks"]), tuple(record["solve"]["dropped"])) for record in result.trace["iterations"]
            if record["peaks"]]


def scheduled(result):
    return all(pattern in SOLVE_PATTERNS for pattern in solve_patterns(result))


def three_with_neighbours(rng):
    """three impulses, two of them with a neighbour inside the spacing"""
    base = [int(position) for position in rng.choice(N, 3, replace=False)]
    impulses = [(base[0], 0.4 * np.exp(1j * rng.uniform(0, 6.3))), (base[1], 0.3 * np.exp(1j * rng.uniform(0, 6.3))),
                (base[2], 0.25 * np.exp(1j * rng.uniform(0, 6.3))),
                ((base[0] + int(rng.integers(2, 6))) % N, 0.3 * np.exp(1j * rng.uniform(0, 6.3))),
                ((base[1] + int(rng.integers(2, 6))) % N, 0.2 * np.exp(1j * rng.uniform(0, 6.3)))]
    return entry(rng, FULL_MAP, impulses, inc_model.Config(threshold=0x1800), "three impulses with close neighbours")


def peak_counts(counts):
    return lambda result: result.peaks() == counts and scheduled(result)


def clusters(rng):
    """two clusters of three impulses seen through guard bands, with a high PIVOT"""
    guard = int(rng.choice([48, 64, 96]))
    cfg = inc_model.Config(spacing=int(rng.choice([3, 6, 10])), threshold=0x400, pivot=int(rng.choice([128, 192, 240])))
    impulses = []
    for centre in [int(position) for position in rng.choice(N, 2, replace=False)]:
        impulses.append((centre, 0.3 * np.exp(1j * rng.uniform(0, 6.3))))
        impulses.append(((centre + int(rng.integers(4, 12))) % N, 0.2 * np.exp(1j * rng.uniform(0, 6.3))))
        impulses.append(((centre - int(rng.integers(4, 12))) % N, 0.2 * np.exp(1j * rng.uniform(0, 6.3))))
    return entry(rng, channel.class_map(guard, guard, 0), impulses, cfg, f"two clusters, PIVOT {cfg.pivot}")


def drops(iteration, rows):
    """Exactly the given rows dropped in the given iteration, and every pattern of the symbol scheduled."""
    def accept(result):
        records = result.trace["iterations"]
        return (len(records) >= iteration and records[iteration - 1]["peaks"]
                and tuple(records[iteration - 1]["solve"]["dropped"]) == rows and scheduled(result))
    return accept


def only_in_second(result):
    """Rows dropped in iteration 2 and none in iteration 1."""
    patterns = [tuple(record["solve"]["dropped"]) if record["peaks"] else () for record in result.trace["iterations"]]
    return len(patterns) >= 2 and not patterns[0] and patterns[1] and scheduled(result)


def weak_pivot(rng):
    """nearly singular fit with PIVOT 0 or 1"""
    classes = channel.class_map(0, 0, 8, 4)
    missing = rng.choice(np.flatnonzero(classes == inc_model.PILOT), 7, replace=False)
    classes[missing] = inc_model.DATA
    extra = rng.choice(np.flatnonzero(classes == inc_model.DATA), 2, replace=False)
    classes[extra] = inc_model.NULL
    first = int(rng.integers(0, N))
    impulses = [(first, 0.3 * np.exp(1j * rng.uniform(0, 6.3))),
                ((first + 256) % N, 0.25 * np.exp(1j * rng.uniform(0, 6.3)))]
    cfg = inc_model.Config(threshold=0x400, pivot=int(rng.integers(0, 2)))
    return entry(rng, classes, impulses, cfg, f"impulses 256 apart, PIVOT {cfg.pivot}", noise=0.01)


def pivot_floor(result):
    """A row dropped under 2 << 21, which PIVOT 0 or 1 would keep, and a kept row under 3 << 21."""
    records = [record for record in result.trace["iterations"] if record["peaks"]]
    if not records or result.trace["iterations"][0].get("solve") is None:
        return False
    solve = records[0]["solve"]
    dropped = [solve["d"][p] for p in solve["dropped"]]
    kept = [solve["d"][p] for p in range(len(solve["d"])) if p not in solve["dropped"]]
    return any(0 <= d < 2 << 21 for d in dropped) and min(kept) < 3 << 21 and scheduled(result)


def close_pair(rng):
    """two impulses two to four apart"""
    first = int(rng.integers(0, N))
    impulses = [(first, 0.4 * np.exp(1j * rng.uniform(0, 6.3))),
                ((first + int(rng.integers(2, 5))) % N, 0.3 * np.exp(1j * rng.uniform(0, 6.3)))]
    return entry(rng, FULL_MAP, impulses, DEFAULT, "two impulses two to four apart")


def merged(result):
    return len(result.trace["merged"]) < len(result.trace["impulses"]) and scheduled(result)


def close_pairs(rng):
    """four impulses, each with a weaker one two to four after it"""
    impulses = []
    for first in [int(position) for position in rng.choice(N, 4, replace=False)]:
        impulses.append((first, rng.uniform(0.2, 0.35) * np.exp(1j * rng.uniform(0, 6.3))))
        impulses.append(((first + int(rng.integers(2, 5))) % N, rng.uniform(0.15, 0.3) * np.exp(1j * rng.uniform(0, 6.3))))
    return entry(rng, FULL_MAP, impulses, DEFAULT, "four close pairs")


def every_entry_merged(result):
    """Each of the four entries of iteration 1 is found again later."""
    first = result.trace["iterations"][0]["peaks"]
    later = [position for record in result.trace["iterations"][1:] for position in record["peaks"]]
    return len(first) == 4 and all(position in later for position in first) and scheduled(result)


def last_entry_word(rng):
    """strongest impulse at 1535, which shares its word of A with the last table entry, 2047"""
    impulses = [(1535, 0.35 * np.exp(1j * rng.uniform(0, 6.3)))]
    impulses += [(int(position), 0.15 * np.exp(1j * rng.uniform(0, 6.3))) for position in rng.choice(N, 3, replace=False)]
    return entry(rng, FULL_MAP, impulses, DEFAULT, "strongest impulse at 1535, in the word of the last table entry")


def first_written(result):
    """1535 is the first peak written after the table in iteration 1, and the first entry of the list."""
    first = result.trace["iterations"][0]
    return (len(result.trace["iterations"]) >= 2 and first["peaks"][0] == 1535 and first["survived"][0]
            and result.trace["merged"][0][0] == 1535 and scheduled(result))


def iterations():
    """Stops after each iteration, rows dropped in either iteration, merged positions and tied peak levels."""
    rng = np.random.default_rng(11000)
    two = inc_model.Config(max_iter=2)
    # Two nulls 512 apart make every group of four positions the same, so all
    # 512 candidates tie and only positions decide the list.
    tied = channel.class_map(0, 0, 0)
    tied[[0, 512]] = inc_model.NULL
    return [
        entry(rng, FULL_MAP, [(900, 0.02)], DEFAULT, "no peak in iteration 1",
              expect={"iterations": 1, "impulses": 0, "early_stop": True}),
        entry(rng, FULL_MAP, [(900, 0.02)], two, "MAX_ITER 2, no peak in iteration 1",
              expect={"iterations": 1, "impulses": 0, "early_stop": True}),
        entry(np.random.default_rng(9), FULL_MAP, [(812, 0.2 * np.exp(1j))], two, "MAX_ITER 2, no peak in iteration 2",
              expect={"iterations": 2, "early_stop": False}, accept=peak_counts([4, 0])),
        searched(51002, three_with_neighbours, peak_counts([3, 2, 0])),
        searched(51005, three_with_neighbours, peak_counts([3, 1, 1])),
        searched(53003, clusters, only_in_second),
        searched(53142, clusters, drops(1, (1, 3))),
        searched(55002, weak_pivot, pivot_floor),
        searched(20000, close_pair, merged),
        searched(56000, last_entry_word, first_written),
        entry(np.random.default_rng(1), tied, [(777, 0.3 * np.exp(0.25j * np.pi))],
              inc_model.Config(scale_inv=0x000, spacing=1), "two nulls 512 apart, every candidate at one level",
              expect={"pivot_drop": True}, accept=lambda result: result.peaks()[0] == 4
              and result.trace["iterations"][0]["peaks"] == [1, 5, 9, 13] and scheduled(result)),
        searched(57000, close_pairs, every_entry_merged),
    ]


def conjugate_pairs(rng):
    """two to four impulses at n below 1024, each with its conjugate at 2048 - n, seen through the guard bands"""
    count = int(rng.integers(2, 5))
    lows = [int(position) for position in rng.choice(np.arange(8, 1016), count, replace=False)]
    amplitudes = [float(amplitude) for amplitude in rng.uniform(0.12, 0.35, count)]
    impulses = []
    for position, amplitude in zip(lows, amplitudes):
        phase = np.exp(1j * rng.uniform(0, 6.3))
        impulses += [(position, amplitude * phase), (N - position, amplitude * np.conj(phase))]
    return entry(rng, channel.class_map(96, 96, 0), impulses, inc_model.Config(threshold=0x600),
                 f"{count} conjugate pairs", noise=0.0)


def pairs_at(lows, amplitudes, threshold):
    """Conjugate pairs at the given positions below 1024, and a real impulse at 1024, which is its own pair."""
    rng = np.random.default_rng(61000)
    impulses = []
    for position, amplitude in zip(lows, amplitudes):
        phase = np.exp(1j * rng.uniform(0, 6.3))
        impulses += [(position, amplitude * phase), (N - position, amplitude * np.conj(phase))]
    impulses.append((1024, 0.27))
    note = f"conjugate pairs at {', '.join(str(position) for position in lows)} and an impulse at 1024"
    return entry(rng, channel.class_map(96, 96, 0), impulses, inc_model.Config(threshold=threshold), note, noise=0.0,
                 accept=last_of_pair)


def last_of_pair(result):
    """509 and 1539 tie, and only 509 stays in the list, beside the impulse at 1024 that comes last."""
    levels = inverse_levels(result)
    peaks = result.trace["iterations"][0]["peaks"]
    return levels[509] == levels[1539] and 509 in peaks and 1539 not in peaks and 1024 in peaks and scheduled(result)


def tied_pairs(result):
    """The four peaks of iteration 1 are two pairs n and 2048 - n of one level each, and all are kept."""
    first = result.trace["iterations"][0]
    levels = inverse_levels(result)
    peaks = first["peaks"]
    return (len(peaks) == 4 and all(first["survived"])
            and all((N - position) % N in peaks and levels[position] == levels[(N - position) % N]
                    for position in peaks) and scheduled(result))


# Guard nulls and a null every 32 subcarriers, so that every observation is a plain received sample
NULL_GRID = channel.class_map(64, 64, 0)
NULL_GRID[[k for k in range(64, N - 64) if k % 32 == 16 and k != N // 2]] = inc_model.NULL


def mirrored_pairs(rng):
    """impulses at 1536 + d and 1536 - d with conjugate amplitudes, one pair at d = 3 and up to three others"""
    count = int(rng.integers(0, 4))
    threshold = int(rng.choice([0x900, 0xC00, 0x1000]))
    pairs = [(3, 0.35)] + [(int(d), float(a)) for d, a in zip(rng.choice(np.arange(150, 1000), count, replace=False),
                                                            rng.uniform(0.12, 0.3, count))]
    impulses = []
    for distance, amplitude in pairs:
        phase = np.exp(1j * rng.uniform(0, 6.3))
        impulses += [((1536 + distance) % N, amplitude * phase), ((1536 - distance) % N, amplitude * np.conj(phase))]
    note = "a pair mirrored about 1536" if count == 0 else f"{count + 1} pairs mirrored about 1536"
    return entry(rng, NULL_GRID, impulses, inc_model.Config(threshold=threshold), note, noise=0.0)


def tied_neighbours(result):
    """1533 and 1539, in neighbouring groups of the upper half, tie, and 1533 is taken."""
    first = result.trace["iterations"][0]
    levels = inverse_levels(result)
    return levels[1533] == levels[1539] and 1533 in first["peaks"] and 1539 not in first["peaks"] and scheduled(result)


def threshold_edge(seed):
    """THRESHOLD with bit 5 set just above a candidate, which a threshold without that bit would take."""
    rng = np.random.default_rng(seed)
    impulses = random_impulses(rng, 5, 0.08, 0.2)
    samples, classes, pilots, clean = channel.make_symbol(rng, FULL_MAP, impulses, noise=0.002)
    _, _, trace = inc_model.process_symbol(samples, classes, pilots, DEFAULT)
    inverse = trace["iterations"][0]["inverse"]
    levels = [inc_model.magnitude(sample) for sample in inverse]
    candidates = [inc_model.group_candidate(levels, group, 0) for group in range(512)]
    for level in sorted({levels[n] for n in candidates if n is not None}, reverse=True):
        threshold = level if level & 0x20 else (level & ~0x3F) | 0x20
        kept = inc_model.peak_locate(inverse, threshold, DEFAULT.spacing)
        if len(kept) >= 2 and kept != inc_model.peak_locate(inverse, threshold & ~0x20, DEFAULT.spacing):
            cfg = inc_model.Config(threshold=threshold)
            return Entry(symbol_beats(samples, classes, pilots), cfg,
                         f"THRESHOLD 0x{threshold:x}, within 32 of a candidate that it keeps out", clean=clean,
                         accept=scheduled)
    raise RuntimeError("ties: no candidate level suits the threshold edge")


def ties():
    """Peak levels that tie with each other or sit just under THRESHOLD, so that positions and its low bits decide."""
    # Impulses in conjugate pairs leave real residuals on the nulls, and the
    # inverse transform then gives n and 2048 - n exactly the same level. Pairs
    # mirrored about 1536 tie in the same way about that position.
    return ([searched(seed, conjugate_pairs, tied_pairs) for seed in (59001, 59002, 59006, 59018)]
            + [searched(seed, mirrored_pairs, tied_neighbours) for seed in (60000, 60001, 60003, 60006)]
            + [pairs_at([200, 509], [0.35, 0.2], 0xC00), pairs_at([200, 40, 90, 509], [0.35, 0.12, 0.14, 0.2], 0xC00)]
            + [threshold_edge(63000)])


def pilot_lanes(result):
    """Pilots on all four lanes of a beat, and every schedule known."""
    return len({k % 4 for k, kind in enumerate(result.classes) if kind == inc_model.PILOT}) == 4 and scheduled(result)


def saturated_lanes(symbol):
    """Lanes on which some pilot residual saturates."""
    return {k % 4 for k in range(N) if symbol.classes[k] == inc_model.PILOT
            and inc_model.subtract_sat(symbol.samples[k], symbol.pilots[k])[1]}


def large_on_pilots(rng):
    """three large impulses on a pilot grid of period 13"""
    impulses = [(int(rng.integers(0, N)), amplitude * np.exp(1j * rng.uniform(0, 6.3))) for amplitude in (0.5, 0.45, 0.4)]
    return entry(rng, channel.class_map(48, 48, 13, 5), impulses, DEFAULT, "three large impulses, pilots every 13")


def pilots():
    """Pilots on every lane of a beat, with residuals that saturate on each lane."""
    # The other cases place pilots 8 or 32 apart from an offset of 4 or 16, so
    # every pilot lies on lane 0 of its beat.
    large = searched(62000, large_on_pilots, pilot_lanes)
    if saturated_lanes(inc_model.capture(large.beats)[0]) != {0, 1, 2, 3}:
        raise RuntimeError("pilots: the large impulses saturate no residual on some lane")
    rng = np.random.default_rng(62100)
    grid = entry(rng, channel.class_map(64, 64, 7, 3), random_impulses(rng, 5, 0.08, 0.2), DEFAULT,
                 "five impulses, pilots every 7", accept=pilot_lanes)

    # With 16 observations a residual that is off by a few units moves the
    # amplitudes, where among hundreds such errors on one lane average out.
    rng = np.random.default_rng(64001)
    few = channel.class_map(0, 12, 0)
    few[[700, 1301, 1502, 1903]] = inc_model.PILOT
    impulses = [(int(rng.integers(0, N)), amplitude * np.exp(1j * rng.uniform(0, 6.3))) for amplitude in (0.3, 0.2)]
    single = entry(rng, few, impulses, inc_model.Config(threshold=0x080, scale_inv=0x01F),
                   "one pilot on each lane and 12 guard nulls", accept=pilot_lanes)
    return [large, grid, single]


CASES = {
    "workload": workload,
    "latency": latency,
    "backpressure": backpressure,
    "corners_obs": corners_obs,
    "corners_peaks": corners_peaks,
    "corners_scale": corners_scale,
    "corners_loop": corners_loop,
    "config": config,
    "framing": framing,
    "reset": reset,
    "iterations": iterations,
    "ties": ties,
    "pilots": pilots,
}


# Expected outputs

# The testbench's schedule run needs the rows that the solver dropped and the length of the merged list. Only
# the cases named here give them, so that the notes of the older cases stay as they were.
DETAILED = {"iterations", "ties", "pilots"}


def dropped_rows(result):
    """Rows dropped in each iteration, as digits, or - for none."""
    rows = []
    for record in result.trace["iterations"]:
        dropped = record["solve"]["dropped"] if record["peaks"] else []
        rows.append("".join(str(row) for row in dropped) or "-")
    return f"[{', '.join(rows)}]"


def summary_line(index, item, result, status, details=False):
    decoded = result.status
    flags = [field for field in ("obs_overflow", "pivot_drop", "early_stop", "transform_sat", "output_sat")
             if decoded[field]]
    error = f", data error {result.data_error():.4f}" if item.clean else ""
    extra = f", dropped {dropped_rows(result)}, list {len(result.trace['merged'])}" if details else ""
    return (f"{index}: {item.note}, status 0x{status:04x} (iterations {decoded['iterations']}, "
            f"impulses {decoded['impulses']}, peaks {result.peaks()}{extra}"
            f"{', ' if flags else ''}{', '.join(flags)}){error}")


def output_beats(out, status):
    return [inc_model.pack_output_beat(out[4 * b:4 * b + 4], status, b == BEATS - 1) for b in range(BEATS)]


def check_two_lanes(name, index, item, result, four):
    """What every symbol must show at two lanes, whatever its case was built for at four."""
    decoded = result.status
    where = f"{name} symbol {index} ({item.note}), two lanes"
    limit = inc_model.stored_max_iter(item.cfg.max_iter, 2)
    if decoded["iterations"] > limit or decoded["impulses"] > inc_model.list_size(2):
        raise RuntimeError(f"{where}: {decoded['iterations']} iterations and {decoded['impulses']} impulses")
    if decoded["early_stop"]:
        raise RuntimeError(f"{where}: early stop with at most one iteration allowed")
    if four.status["iterations"] <= 1 and result.out != four.out:
        raise RuntimeError(f"{where}: one iteration gives other samples than at four lanes")
    if decoded["iterations"] == 1 and four.trace["iterations"][0]["peaks"] != result.trace["iterations"][0]["peaks"]:
        raise RuntimeError(f"{where}: the first iteration finds other peaks than at four lanes")


def run_case(name, entries):
    """Returns (input beats, output beats by lane count, config words, summary lines by lane count)."""
    beats = [beat for item in entries for beat in item.beats]
    symbols = inc_model.capture(beats)
    if len(symbols) != len(entries):
        raise RuntimeError(f"{name}: {len(symbols)} input symbols, {len(entries)} meant")

    outputs = {4: [], 2: []}
    summary = {4: [], 2: []}
    for index, (item, symbol) in enumerate(zip(entries, symbols)):
        if symbol.processed != item.processed:
            raise RuntimeError(f"{name} symbol {index}: framing gives processed = {symbol.processed}")
        if not symbol.processed:
            for lanes in summary:
                summary[lanes].append(f"{index}: {item.note}, {symbol.beats} beats, discarded")
            continue

        result, status = model_run(symbol, item)
        decoded = result.status
        out = result.out
        for field, value in (item.expect or {}).items():
            if decoded[field] != value:
                raise RuntimeError(f"{name} symbol {index} ({item.note}): {field} = {decoded[field]}, not {value}")
        if item.accept is not None and not item.accept(result):
            raise RuntimeError(f"{name} symbol {index} ({item.note}): the model does not run it as meant")
        if decoded["iterations"] == 0 and out != symbol.samples:
            raise RuntimeError(f"{name} symbol {index}: pass-through changed the samples")
        outputs[4] += output_beats(out, status)
        summary[4].append(summary_line(index, item, result, status, name in DETAILED))

        two, two_status = model_run(symbol, item, lanes=2)
        check_two_lanes(name, index, item, two, result)
        outputs[2] += output_beats(two.out, two_status)
        summary[2].append(summary_line(index, item, two, two_status, name in DETAILED))
    configs = [inc_model.pack_config(item.cfg) for item in entries]
    return beats, outputs, configs, summary


def write_case(folder, name, beats, outputs, configs, summary):
    header = f"// generated by {COMMAND}, case {name}\n"
    notes = "".join(f"// symbol {line}\n" for line in summary[4])
    two_notes = "".join(f"// symbol {line}\n" for line in summary[2])
    files = {
        f"{name}.in.hex": header + notes + "".join(f"{beat:067x}\n" for beat in beats),
        f"{name}.out.hex": header + "".join(f"{beat:037x}\n" for beat in outputs[4]),
        f"{name}.cfg.hex": header + "".join(f"{word:015x}\n" for word in configs),
        f"{name}.len.hex": header + f"{len(beats):08x}\n{len(outputs[4]):08x}\n",
        f"{TWO_LANES}/{name}.out.hex": (f"// generated by {COMMAND}, case {name}, two lanes\n" + two_notes
                                        + "".join(f"{beat:037x}\n" for beat in outputs[2])),
    }
    (folder / TWO_LANES).mkdir(exist_ok=True)
    for file_name, text in files.items():
        (folder / file_name).write_text(text)
    return list(files)


README = """\
Test cases
==========

The ``.hex`` files here are generated by ``{command}`` from the reference
model, with fixed seeds. Edit the generator, never the files. The folder
``unit/`` holds the unit testbenches' vectors, each written by the
``gen_vectors.py`` beside its testbench in ``tests/unit/`` and naming its
command on its first line.

Every file starts with ``//`` comment lines and is read with ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - file
     - one line per
     - contents
   * - ``NAME.in.hex``
     - input beat
     - 265 bits (67 digits): ``{{tlast, tuser[7:0], tdata[255:0]}}``
   * - ``NAME.out.hex``
     - expected output beat
     - 145 bits (37 digits): ``{{tlast, tuser[15:0], tdata[127:0]}}``
   * - ``NAME.cfg.hex``
     - input symbol, discarded ones too
     - the 57-bit configuration bus (15 digits) that software writes for the symbol
   * - ``NAME.len.hex``
     -
     - number of input beats, then number of output beats
   * - ``{two_lanes}/NAME.out.hex``
     - expected output beat
     - as ``NAME.out.hex``, for a block built with two lanes

A new configuration must be applied between two symbols whose lines differ.
The symbols of every case are listed in the comments of its ``.in.hex``. For
``iterations``, ``ties`` and ``pilots`` these notes also give the rows that the solver
dropped in each iteration and the entries of the merged list, as in
``dropped [-, 13, -], list 7``, which the testbench needs for the latency of
those symbols. The contents below are what each case was built for at four
lanes.

.. list-table::
   :header-rows: 1

   * - case
     - input symbols
     - processed
     - contents
{rows}

Two lanes
---------

A block built with ``LANES`` = 2 takes the same inputs, configurations and
lengths, so only its expected outputs are kept, in ``{two_lanes}/``. Its
``MAX_ITER`` register stores a write of 2 or 3 as 1, and the model processes
each symbol with that stored value. Every symbol therefore runs at most one
iteration, and its list holds at most four impulses. The comments at the top
of each ``{two_lanes}/NAME.out.hex`` give the symbols' status words at two
lanes.

The generator checks that no two-lane symbol runs more than one iteration,
holds more than four impulses or sets ``early_stop``. Where a symbol runs one
iteration or none at four lanes, it must give the same samples at two lanes.
Its status word can still differ, because ``early_stop`` is set at four lanes
when that one iteration finds no peak.
"""


def write_all(folder):
    folder.mkdir(parents=True, exist_ok=True)
    written = []
    rows = []
    for name, builder in CASES.items():
        entries = builder()
        beats, outputs, configs, summary = run_case(name, entries)
        written += write_case(folder, name, beats, outputs, configs, summary)
        processed = len(outputs[4]) // BEATS
        rows.append(f"   * - ``{name}``\n     - {len(entries)}\n     - {processed}\n     - {builder.__doc__}")
        print(f"{name}: {len(entries)} input symbols, {processed} processed")
        for line in summary[4]:
            print(f"  {line}")
        for line in summary[2]:
            print(f"  two lanes {line}")
    (folder / "README.rst").write_text(README.format(command=COMMAND, two_lanes=TWO_LANES, rows="\n".join(rows)))
    return written + ["README.rst"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--check", action="store_true", help="compare with the files in --out instead of writing")
    args = parser.parse_args()

    if not args.check:
        write_all(args.out)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        names = write_all(pathlib.Path(scratch))
        stale = [name for name in names
                 if not (args.out / name).exists()
                 or (args.out / name).read_text() != (pathlib.Path(scratch) / name).read_text()]
    for name in stale:
        print(f"differs: {name}")
    print("vectors up to date" if not stale else f"{len(stale)} files differ from the generator")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
