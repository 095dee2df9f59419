"""Bit-exact reference model of the impulse noise canceller.

Samples are (I, Q) pairs of Python integers and every rule is integer
arithmetic, so the RTL must match each function exactly. The transform works on
the array-position view of buffers A and B, with position p holding the value
that the SRAM layout puts at word p[9:2], lane p[1:0].
"""

import dataclasses
import math

N = 2048
HALF = 1024
BEATS = 512
TABLE_SIZE = 256
PEAK_COUNT = 4
LANE_COUNTS = (4, 2)
LIST_SIZE = 12

DATA = 0
PILOT = 1
NULL = 2
EXCLUDED = 3

STATUS_OBS_OVERFLOW = 1 << 6
STATUS_PIVOT_DROP = 1 << 7
STATUS_EARLY_STOP = 1 << 8
STATUS_TRANSFORM_SAT = 1 << 9
STATUS_OUTPUT_SAT = 1 << 10


# Integer helpers

def clamp(value, bits):
    """Saturate to a signed width. Returns (value, saturated)."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def sat16(value):
    return clamp(value, 16)[0]


def sat32(value):
    return clamp(value, 32)[0]


def sat16_complex(value):
    return (sat16(value[0]), sat16(value[1]))


def sat32_complex(value):
    return (sat32(value[0]), sat32(value[1]))


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def shift_complex(value, shift):
    return (value[0] >> shift, value[1] >> shift)


def round_sat(value, shift):
    """Shift right with round to nearest, ties to even, then saturate to 16 bits.

    Returns (result, saturated).
    """
    if shift > 0:
        quotient = value >> shift
        remainder = value - (quotient << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        value = quotient
    return clamp(value, 16)


def shift_left_sat(sample, amount):
    """sat(v << F) on each component. Returns (sample, saturated)."""
    re, re_sat = clamp(sample[0] << amount, 16)
    im, im_sat = clamp(sample[1] << amount, 16)
    return (re, im), re_sat or im_sat


def subtract_sat(a, b):
    """Component-wise a - b saturated to 16 bits. Returns (sample, saturated)."""
    re, re_sat = clamp(a[0] - b[0], 16)
    im, im_sat = clamp(a[1] - b[1], 16)
    return (re, im), re_sat or im_sat


def bitrev11(n):
    result = 0
    for bit in range(11):
        if n >> bit & 1:
            result |= 1 << (10 - bit)
    return result


# Twiddle table

TWIDDLE_TABLE = [math.floor(65536 * math.sin(math.pi * m / 1024) + 0.5) for m in range(513)]


def twiddle(angle):
    """Cosine and sine of 2*pi*angle/2048 from the folded table. Returns (C, S)."""
    angle &= N - 1
    quadrant = angle >> 9
    r = angle & 511
    if quadrant == 0:
        return TWIDDLE_TABLE[512 - r], TWIDDLE_TABLE[r]
    if quadrant == 1:
        return -TWIDDLE_TABLE[r], TWIDDLE_TABLE[512 - r]
    if quadrant == 2:
        return -TWIDDLE_TABLE[512 - r], -TWIDDLE_TABLE[r]
    return TWIDDLE_TABLE[r], -TWIDDLE_TABLE[512 - r]


def twiddle_factor(angle, inverse):
    """W(angle) as a complex pair: C + jS for the inverse, C - jS for the forward."""
    cosine, sine = twiddle(angle)
    if inverse:
        return (cosine, sine)
    return (cosine, -sine)


# Transform

def butterfly(top, bottom, angle, inverse, shift):
    """One radix-2 butterfly of a pass. Returns (y_low, y_high, saturated)."""
    product = complex_multiply(bottom, twiddle_factor(angle, inverse))
    total = 16 + shift
    low_re, sat_a = round_sat((top[0] << 16) + product[0], total)
    low_im, sat_b = round_sat((top[1] << 16) + product[1], total)
    high_re, sat_c = round_sat((top[0] << 16) - product[0], total)
    high_im, sat_d = round_sat((top[1] << 16) - product[1], total)
    return (low_re, low_im), (high_re, high_im), sat_a or sat_b or sat_c or sat_d


def pass_angle(j, s):
    step = 10 - s
    return (j >> step) << step


def transform_pass(x, s, inverse, shift):
    """Pass s of the constant-geometry transform on 2048 array positions.

    shift is the pass's scale bit (0 or 1). Returns (y, saturated).
    """
    y = [None] * N
    saturated = False
    for j in range(HALF):
        low, high, sat = butterfly(x[2 * j], x[2 * j + 1], pass_angle(j, s), inverse, shift)
        y[j] = low
        y[j + HALF] = high
        saturated = saturated or sat
    return y, saturated


def transform(a, inverse, mask, pass_flags=None):
    """Eleven passes from buffer A to buffer B.

    a holds array positions (bit-reversed input order). Returns (b, saturated,
    last_pass_output), where the last is the pass-10 output that the peak
    locator sees, in position order. pass_flags, if given, receives each pass's
    saturation flag.
    """
    x = list(a)
    saturated = False
    for s in range(11):
        x, sat = transform_pass(x, s, inverse, mask >> s & 1)
        saturated = saturated or sat
        if pass_flags is not None:
            pass_flags.append(sat)
    return x, saturated, x


def scatter(entries):
    """Buffer A after a clear and writes of (index, sample) at bitrev(index)."""
    a = [(0, 0)] * N
    for index, sample in entries:
        a[bitrev11(index)] = sample
    return a


def peak_port_words(y):
    """Pass-10 output as the transform's peak port shows it, one (low, high) per cycle w."""
    return [(y[4 * w:4 * w + 4], y[HALF + 4 * w:HALF + 4 * w + 4]) for w in range(256)]


# Peak locator

def magnitude(sample):
    return abs(sample[0]) + abs(sample[1])


def circular_distance(a, b):
    difference = abs(a - b)
    return min(difference, N - difference)


PEAK_GROUP_ORDER = [group for w in range(1, 256) for group in (w, 256 + w)] + [0, 256]


def group_candidate(levels, group, threshold):
    best = None
    for n in range(4 * group, 4 * group + 4):
        level = levels[n]
        if level > levels[(n - 1) % N] and level >= levels[(n + 1) % N] and level > threshold:
            if best is None or level > levels[best]:
                best = n
    return best


def peak_locate(y, threshold, spacing):
    """Up to four spaced local maxima of |I| + |Q| above threshold, strongest first."""
    levels = [magnitude(sample) for sample in y]

    def stronger(c, d):
        return levels[c] > levels[d] or (levels[c] == levels[d] and c < d)

    entries = []
    for group in PEAK_GROUP_ORDER:
        candidate = group_candidate(levels, group, threshold)
        if candidate is None:
            continue
        near = [entry for entry in entries if circular_distance(entry, candidate) <= spacing - 1]
        if any(stronger(entry, candidate) for entry in near):
            continue
        entries = [entry for entry in entries if entry not in near]
        entries.append(candidate)
        if len(entries) > PEAK_COUNT:
            weakest = entries[0]
            for entry in entries[1:]:
                if stronger(weakest, entry):
                    weakest = entry
            entries.remove(weakest)

    ordered = []
    for entry in entries:
        place = 0
        while place < len(ordered) and stronger(ordered[place], entry):
            place += 1
        ordered.insert(place, entry)
    return ordered


# Fit

ACCUMULATOR_BITS = 40


def fit_product(sample, angle):
    """e * (C + jS)(angle), exact, 35 bits a component."""
    return complex_multiply(sample, twiddle(angle))


def fit_accumulate(table, positions):
    """Right-hand side and Gram matrix of the normal equations.

    table is a list of (subcarrier, residual). Returns (b, G) with b[p] a
    complex pair and G a K x K list whose entries above the diagonal are
    complex pairs, whose diagonal is (M * 65536, 0), and whose entries below
    the diagonal are None.
    """
    count = len(positions)
    rhs = []
    for p in range(count):
        re = 0
        im = 0
        for index, residual in table:
            product = fit_product(residual, index * positions[p] % N)
            re += product[0] >> 2
            im += product[1] >> 2
            check_accumulator(re, im)
        rhs.append((re, im))

    gram = [[None] * count for _ in range(count)]
    for p in range(count):
        gram[p][p] = (len(table) * 65536, 0)
        for q in range(p + 1, count):
            re = 0
            im = 0
            for index, _ in table:
                cosine, sine = twiddle(index * (positions[p] - positions[q]) % N)
                re += cosine
                im += sine
                check_accumulator(re, im)
            gram[p][q] = (re, im)
    return rhs, gram


def check_accumulator(re, im):
    for value in (re, im):
        if clamp(value, ACCUMULATOR_BITS)[1]:
            raise OverflowError("fit accumulator beyond 40 bits")


# Solve

def solve(gram, rhs, observations, positions_count, pivot, trace=None):
    """LDL solve of the 4x4 Hermitian system in 32-bit fixed point.

    Returns (amplitudes, survived). trace, if given, receives the scaled
    system, the pivots, reciprocals, dropped set and unrounded amplitudes.
    """
    count = positions_count
    inverse_count = (1 << 31) // observations

    g = [[None] * count for _ in range(count)]
    for p in range(count):
        for q in range(p + 1, count):
            g[p][q] = ((gram[p][q][0] * inverse_count) >> 18, (gram[p][q][1] * inverse_count) >> 18)
    d = [1 << 29] * count
    c = []
    for p in range(count):
        scaled = sat32_complex(shift_complex(rhs[p], 8))
        c.append(((scaled[0] * inverse_count) >> 32, (scaled[1] * inverse_count) >> 32))
    if trace is not None:
        trace["inverse_count"] = inverse_count
        trace["g_initial"] = [row[:] for row in g]
        trace["c_initial"] = c[:]

    # Elimination
    limit = max(pivot, 2) << 21
    dropped = set()
    reciprocal = [None] * count
    for p in range(count):
        if d[p] < limit:
            dropped.add(p)
            continue
        reciprocal[p] = min((1 << 53) // d[p], (1 << 31) - 1)
        for q in range(p + 1, count):
            if q in dropped:
                continue
            conjugate = (g[p][q][0], -g[p][q][1])
            factor = sat32_complex(((conjugate[0] * reciprocal[p]) >> 27, (conjugate[1] * reciprocal[p]) >> 27))
            d[q] = sat32(d[q] - (complex_multiply(factor, g[p][q])[0] >> 26))
            for s in range(q + 1, count):
                if s in dropped:
                    continue
                update = shift_complex(complex_multiply(factor, g[p][s]), 26)
                g[q][s] = sat32_complex((g[q][s][0] - update[0], g[q][s][1] - update[1]))
            update = shift_complex(complex_multiply(factor, c[p]), 26)
            c[q] = sat32_complex((c[q][0] - update[0], c[q][1] - update[1]))

    # Back substitution
    unrounded = [(0, 0)] * count
    amplitudes = [(0, 0)] * count
    for p in range(count - 1, -1, -1):
        if p in dropped:
            continue
        value = c[p]
        for s in range(p + 1, count):
            if s in dropped:
                continue
            update = shift_complex(complex_multiply(g[p][s], unrounded[s]), 29)
            value = sat32_complex((value[0] - update[0], value[1] - update[1]))
        unrounded[p] = sat32_complex(((value[0] * reciprocal[p]) >> 24, (value[1] * reciprocal[p]) >> 24))
        amplitudes[p] = sat16_complex(((unrounded[p][0] + 16) >> 5, (unrounded[p][1] + 16) >> 5))

    survived = [p not in dropped for p in range(count)]
    if trace is not None:
        trace["g"] = g
        trace["c"] = c
        trace["d"] = d
        trace["reciprocal"] = reciprocal
        trace["dropped"] = sorted(dropped)
        trace["unrounded"] = unrounded
    return amplitudes, survived


# Configuration

@dataclasses.dataclass
class Config:
    max_iter: int = 3
    threshold: int = 0x800
    spacing: int = 8
    scale_inv: int = 0x0FF
    scale_fwd: int = 0x000
    pivot: int = 16

    def pack(self):
        return pack_config(self)


CONFIG_FIELDS = (
    ("max_iter", 0, 2),
    ("threshold", 2, 17),
    ("spacing", 19, 8),
    ("scale_inv", 27, 11),
    ("scale_fwd", 38, 11),
    ("pivot", 49, 8),
)


def as_config(cfg):
    if isinstance(cfg, Config):
        return cfg
    return Config(**cfg)


# Lane count

def check_lanes(lanes):
    if lanes not in LANE_COUNTS:
        raise ValueError(f"LANES = {lanes}, not 2 or 4")


def max_iterations(lanes=4):
    """Largest MAX_ITER the register holds: three iterations fit a symbol at four lanes, one at two."""
    check_lanes(lanes)
    return 3 if lanes == 4 else 1


def list_size(lanes=4):
    return PEAK_COUNT * max_iterations(lanes)


def stored_max_iter(value, lanes=4):
    """MAX_ITER after a write of value[1:0]. At two lanes a write of 2 or 3 stores 1."""
    return min(value & 3, max_iterations(lanes))


def lane_config(cfg, lanes=4):
    """The set that the block holds after software writes cfg."""
    cfg = as_config(cfg)
    return dataclasses.replace(cfg, max_iter=stored_max_iter(cfg.max_iter, lanes))


def reset_config(lanes=4):
    """Register reset values, which the core also loads after a core reset."""
    return Config(max_iter=max_iterations(lanes))


def pack_config(cfg):
    """The 57-bit configuration bus."""
    cfg = as_config(cfg)
    bus = 0
    for name, low, width in CONFIG_FIELDS:
        value = getattr(cfg, name)
        if not 0 <= value < 1 << width:
            raise ValueError(f"{name} = {value} does not fit {width} bits")
        bus |= value << low
    return bus


def unpack_config(bus):
    fields = {name: bus >> low & ((1 << width) - 1) for name, low, width in CONFIG_FIELDS}
    return Config(**fields)


# Capture

@dataclasses.dataclass
class InputSymbol:
    beats: int
    processed: bool
    samples: list = None
    classes: list = None
    pilots: list = None


def unpack_sample(word):
    re = word & 0xFFFF
    im = word >> 16 & 0xFFFF
    return (re - 0x10000 if re & 0x8000 else re, im - 0x10000 if im & 0x8000 else im)


def pack_sample(sample):
    return (sample[1] & 0xFFFF) << 16 | (sample[0] & 0xFFFF)


def pack_input_beat(samples, pilots, classes, last):
    """{tlast, tuser[7:0], tdata[255:0]} of four subcarriers."""
    data = 0
    user = 0
    for lane in range(4):
        data |= pack_sample(samples[lane]) << 32 * lane
        data |= pack_sample(pilots[lane]) << 128 + 32 * lane
        user |= classes[lane] << 2 * lane
    return int(last) << 264 | user << 256 | data


def unpack_input_beat(beat):
    data = beat & ((1 << 256) - 1)
    user = beat >> 256 & 0xFF
    samples = [unpack_sample(data >> 32 * lane & 0xFFFFFFFF) for lane in range(4)]
    pilots = [unpack_sample(data >> 128 + 32 * lane & 0xFFFFFFFF) for lane in range(4)]
    classes = [user >> 2 * lane & 3 for lane in range(4)]
    return samples, pilots, classes, bool(beat >> 264 & 1)


def pack_output_beat(samples, status, last):
    """{tlast, tuser[15:0], tdata[127:0]} of four subcarriers."""
    data = 0
    for lane in range(4):
        data |= pack_sample(samples[lane]) << 32 * lane
    return int(last) << 144 | status << 128 | data


def capture(beats):
    """Split a stream of packed input beats into input symbols.

    Every tlast ends an input symbol. One that ends on its 512th beat is
    processed. One that ends earlier is discarded. One with no tlast on its
    512th beat is discarded together with every beat up to the next tlast.
    A trailing run of beats without tlast is returned as an unfinished,
    unprocessed symbol.
    """
    symbols = []
    current = []
    for beat in beats:
        current.append(beat)
        if not beat >> 264 & 1:
            continue
        symbols.append(frame(current))
        current = []
    if current:
        symbols.append(InputSymbol(beats=len(current), processed=False))
    return symbols


def frame(beats):
    if len(beats) != BEATS:
        return InputSymbol(beats=len(beats), processed=False)
    samples = []
    pilots = []
    classes = []
    for beat in beats:
        beat_samples, beat_pilots, beat_classes, _ = unpack_input_beat(beat)
        samples += beat_samples
        pilots += beat_pilots
        classes += beat_classes
    return InputSymbol(beats=BEATS, processed=True, samples=samples, classes=classes, pilots=pilots)


def observations(samples, classes, pilots):
    """Observation table in subcarrier order. Returns (table, overflow).

    table holds (subcarrier, residual) for the first 256 pilot and null
    subcarriers.
    """
    table = []
    overflow = False
    for index in range(N):
        if classes[index] == PILOT:
            residual = subtract_sat(samples[index], pilots[index])[0]
        elif classes[index] == NULL:
            residual = samples[index]
        else:
            continue
        if len(table) == TABLE_SIZE:
            overflow = True
            continue
        table.append((index, residual))
    return table, overflow


# Iterations

def merge_list(impulses):
    """One entry per distinct position, amplitudes added exactly and saturated once."""
    sums = {}
    for position, amplitude in impulses:
        re, im = sums.get(position, (0, 0))
        sums[position] = (re + amplitude[0], im + amplitude[1])
    return [(position, sat16_complex(total)) for position, total in sums.items()]


def process_symbol(samples, classes, pilots, cfg, lanes=4):
    """Run the iterations on one symbol. Returns (out_samples, status_word, trace).

    cfg is the set that software wrote. At two lanes its MAX_ITER of 2 or 3
    acts as 1, so the list holds at most four entries.
    """
    cfg = lane_config(cfg, lanes)
    forward_count = bin(cfg.scale_fwd).count("1")
    table, overflow = observations(samples, classes, pilots)
    table = list(table)
    observed = len(table)

    transform_saturated = False
    pivot_dropped = False
    early_stop = False
    iterations = 0
    impulses = []
    new_spectrum = None
    trace = {"table": [list(table)], "iterations": [], "overflow": overflow}

    for iteration in range(1, cfg.max_iter + 1):
        record = {}
        trace["iterations"].append(record)

        # Residual update and scatter
        if iteration > 1:
            updated = []
            for index, residual in table:
                cancelled = shift_left_sat(new_spectrum[index], forward_count)[0]
                updated.append((index, subtract_sat(residual, cancelled)[0]))
            table = updated
            trace["table"].append(list(table))
        record["table"] = list(table)

        # Inverse transform and peaks
        spectrum, saturated, last_pass = transform(scatter(table), True, cfg.scale_inv)
        transform_saturated = transform_saturated or saturated
        iterations = iteration
        positions = peak_locate(last_pass, cfg.threshold, cfg.spacing)
        record["inverse"] = last_pass
        record["inverse_saturated"] = saturated
        record["peaks"] = positions
        if not positions:
            early_stop = iteration < cfg.max_iter
            break

        # Fit and solve
        rhs, gram = fit_accumulate(table, positions)
        solve_trace = {}
        amplitudes, survived = solve(gram, rhs, observed, len(positions), cfg.pivot, solve_trace)
        record["rhs"] = rhs
        record["gram"] = gram
        record["solve"] = solve_trace
        record["amplitudes"] = amplitudes
        record["survived"] = survived
        if not all(survived):
            pivot_dropped = True
        found = [(positions[p], amplitudes[p]) for p in range(len(positions)) if survived[p]]
        impulses += found
        if not found:
            early_stop = iteration < cfg.max_iter
            break

        # Spectrum of the new impulses
        if iteration < cfg.max_iter:
            new_spectrum, saturated, _ = transform(scatter(found), False, cfg.scale_fwd)
            transform_saturated = transform_saturated or saturated
            record["new_spectrum"] = new_spectrum
            record["new_saturated"] = saturated

    # Final spectrum and output
    if len(impulses) > list_size(lanes):
        raise RuntimeError(f"{len(impulses)} impulses, the list holds {list_size(lanes)}")
    merged = merge_list(impulses)
    trace["impulses"] = impulses
    trace["merged"] = merged
    final = [(0, 0)] * N
    if merged:
        final, saturated, _ = transform(scatter(merged), False, cfg.scale_fwd)
        transform_saturated = transform_saturated or saturated
        trace["final_saturated"] = saturated
    trace["final_spectrum"] = final

    out_samples = []
    output_saturated = False
    for index in range(N):
        cancelled, shift_saturated = shift_left_sat(final[index], forward_count)
        sample, sub_saturated = subtract_sat(samples[index], cancelled)
        out_samples.append(sample)
        output_saturated = output_saturated or shift_saturated or sub_saturated

    status = iterations | len(impulses) << 2
    if overflow:
        status |= STATUS_OBS_OVERFLOW
    if pivot_dropped:
        status |= STATUS_PIVOT_DROP
    if early_stop:
        status |= STATUS_EARLY_STOP
    if transform_saturated:
        status |= STATUS_TRANSFORM_SAT
    if output_saturated:
        status |= STATUS_OUTPUT_SAT
    trace["status"] = status
    return out_samples, status, trace


def decode_status(status):
    return {
        "iterations": status & 3,
        "impulses": status >> 2 & 15,
        "obs_overflow": bool(status & STATUS_OBS_OVERFLOW),
        "pivot_drop": bool(status & STATUS_PIVOT_DROP),
        "early_stop": bool(status & STATUS_EARLY_STOP),
        "transform_sat": bool(status & STATUS_TRANSFORM_SAT),
        "output_sat": bool(status & STATUS_OUTPUT_SAT),
    }


# Schedule

def schedule(observations_count, iterations, last_found=True, lanes=4, drain=12, sweep_overhead=10,
             solve_cycles=300, impulse_write=32, output_hold=BEATS):
    """Cycle estimate of one symbol.

    Every iteration runs scatter, inverse transform, fit, solve and a forward
    transform. With last_found False the last iteration finds no peak, so it
    stops after its inverse transform and the list is transformed once more.
    Two lanes take two cycles for each word pair of a pass and for each
    observation of a fit sweep, and allow one iteration.
    Returns a dict of step cycles, the iteration, the latency from the last
    input beat to the first output beat, and the engine time a symbol, in
    which the output's hold on buffer B overlaps the next symbol's scatter.
    """
    if iterations > max_iterations(lanes):
        raise ValueError(f"{iterations} iterations do not run at {lanes} lanes")
    cycles_per_step = 4 // lanes
    pass_cycles = cycles_per_step * (N // 8) + drain
    sweep_cycles = cycles_per_step * observations_count + sweep_overhead
    steps = {
        "scatter": 2 * observations_count,
        "inverse": 11 * pass_cycles,
        "fit": 3 * sweep_cycles,
        "solve": solve_cycles,
        "forward": impulse_write + 11 * pass_cycles,
    }
    iteration = sum(steps.values())
    latency = iterations * iteration
    if iterations and not last_found:
        latency -= steps["fit"] + steps["solve"]
        if iterations == 1:
            latency -= steps["forward"]
    busy = latency - steps["scatter"] + max(steps["scatter"], output_hold) if iterations else output_hold
    return {"steps": steps, "pass": pass_cycles, "sweep": sweep_cycles, "iteration": iteration,
            "latency": latency, "symbol": busy}
