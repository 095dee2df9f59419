#!/usr/bin/env python3
"""Proof of the transform engine's address order.

Runs every pass of both transform directions on four single-port SRAM models
(buffers A and B, halves lo and hi) with the read and write addresses of the
specification, and checks that each SRAM makes exactly one access a cycle,
that every word is read and written once a pass, and that the words hold the
model's pass outputs. It then checks that the constant-geometry transform with
bit-reversed input is the natural-order DFT in floating point, and that the
integer model tracks the DFT within the stated error.

Exit status is 0 only when every check passes. The checks were seen to fail:
`--swap 3:5` moves one write address of pass 3, cycle 5, and the run exits 1.
"""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model import inc_model  # noqa: E402

N = inc_model.N
WORDS = 256
CYCLES = 256
READ_LATENCY = 2
BUTTERFLY_LATENCY = 6

# Integer error bounds against the exact DFT, as (largest, RMS) in output LSB
# per component. A scaled pass adds up to half an LSB and halves the error
# before it, so with every pass scaled the error stays near one LSB. Each
# unscaled pass doubles what came before, which puts the worst case of mask
# 0x0FF near 12 LSB; random data sees about 5.
INTEGER_BOUNDS = {
    "forward 0x7FF": (2.0, 0.7),
    "inverse 0x7FF": (2.0, 0.7),
    "inverse 0x0FF sparse": (8.0, 2.0),
}

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL", message)


def location(position):
    half = (position >> 10 ^ position >> 2) & 1
    return half, position >> 2 & 0xFF, position & 3


class Sram:
    def __init__(self, name):
        self.name = name
        self.words = [[None] * 4 for _ in range(WORDS)]
        self.accesses = {}

    def touch(self, cycle):
        self.accesses[cycle] = self.accesses.get(cycle, 0) + 1

    def read(self, cycle, address):
        self.touch(cycle)
        return list(self.words[address])

    def write(self, cycle, address, data):
        self.touch(cycle)
        self.words[address] = list(data)


def load(buffer, values):
    for position, value in enumerate(values):
        half, word, lane = location(position)
        buffer[half].words[word][lane] = value


def unload(buffer):
    values = [None] * N
    for position in range(N):
        half, word, lane = location(position)
        values[position] = buffer[half].words[word][lane]
    return values


def run_pass(source, destination, s, inverse, shift, start, swap):
    """One pass on the SRAM models. Returns the cycle after its last write."""
    read_words = [[0] * WORDS for _ in range(2)]
    written_words = [[0] * WORDS for _ in range(2)]
    for w in range(CYCLES):
        cycle = start + w

        # Reads: x[8w..8w+3] from half w[7], x[8w+4..8w+7] from the other half
        first_half = w >> 7 & 1
        first_word = (w & 127) << 1
        second_word = first_word | 1
        low_word = source[first_half].read(cycle, first_word)
        high_word = source[first_half ^ 1].read(cycle, second_word)
        read_words[first_half][first_word] += 1
        read_words[first_half ^ 1][second_word] += 1
        x = low_word + high_word

        # Lanes
        low = []
        high = []
        for lane in range(4):
            j = 4 * w + lane
            y_low, y_high, _ = inc_model.butterfly(x[2 * lane], x[2 * lane + 1], inc_model.pass_angle(j, s),
                                                   inverse, shift)
            low.append(y_low)
            high.append(y_high)

        # Writes: y[4w..4w+3] to half w[0], y[1024+4w..] to the other, both at word w
        write_cycle = cycle + READ_LATENCY + BUTTERFLY_LATENCY
        low_half = w & 1
        low_address = w
        if swap == (s, w):
            low_address = w ^ 1
        destination[low_half].write(write_cycle, low_address, low)
        destination[low_half ^ 1].write(write_cycle, w, high)
        written_words[low_half][low_address] += 1
        written_words[low_half ^ 1][w] += 1

    for half in range(2):
        check(all(count == 1 for count in read_words[half]),
              f"pass {s}: {source[half].name} words not read exactly once")
        check(all(count == 1 for count in written_words[half]),
              f"pass {s}: {destination[half].name} words not written exactly once")
    return start + CYCLES + READ_LATENCY + BUTTERFLY_LATENCY


def check_accesses(buffers, first, last):
    """Every SRAM makes at most one access a cycle, and exactly one while its pass streams."""
    for sram in buffers:
        for cycle, count in sram.accesses.items():
            check(count == 1, f"{sram.name}: {count} accesses in cycle {cycle}")
        active = sorted(sram.accesses)
        check(active and active[0] >= first and active[-1] <= last, f"{sram.name}: access outside the transform")


def sram_transform(values, inverse, mask, swap):
    """Runs a whole transform on the SRAM models and checks each pass against the model."""
    buffer_a = [Sram("buf_a_lo"), Sram("buf_a_hi")]
    buffer_b = [Sram("buf_b_lo"), Sram("buf_b_hi")]
    load(buffer_a, values)
    reference = list(values)
    cycle = 0
    for s in range(11):
        source, destination = (buffer_a, buffer_b) if s % 2 == 0 else (buffer_b, buffer_a)
        start = cycle
        cycle = run_pass(source, destination, s, inverse, mask >> s & 1, start, swap)
        reference, _ = inc_model.transform_pass(reference, s, inverse, mask >> s & 1)
        check(unload(destination) == reference, f"pass {s}: words differ from the model's pass output")

        # Each SRAM streams exactly one access a cycle over its pass
        for sram in source + destination:
            cycles = [t for t in sram.accesses if start <= t < cycle]
            check(len(cycles) == CYCLES, f"pass {s}: {sram.name} active in {len(cycles)} cycles, not {CYCLES}")
    check_accesses(buffer_a + buffer_b, 0, cycle)
    return unload(buffer_b), cycle


def float_constant_geometry(values, inverse):
    """The pass structure of the specification with exact complex arithmetic."""
    x = np.array(values, dtype=complex)
    sign = 1.0 if inverse else -1.0
    j = np.arange(N // 2)
    for s in range(11):
        angle = inc_model.pass_angle(j, s)
        t = x[1::2] * np.exp(sign * 2j * np.pi * angle / N)
        x = np.concatenate([x[0::2] + t, x[0::2] - t])
    return x


def bit_reversed(values):
    array = [None] * N
    for index, value in enumerate(values):
        array[inc_model.bitrev11(index)] = value
    return array


def to_complex(samples):
    return np.array([complex(re, im) for re, im in samples])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--swap", metavar="PASS:CYCLE", help="move one write address to show that the checks fail")
    parser.add_argument("--seed", type=int, default=2048)
    args = parser.parse_args()
    swap = tuple(int(field) for field in args.swap.split(":")) if args.swap else None
    rng = np.random.default_rng(args.seed)

    # Address order on the SRAM models, both directions
    samples = [(int(re), int(im)) for re, im in rng.integers(-12000, 12000, size=(N, 2))]
    for inverse, mask in ((False, 0x7FF), (True, 0x0FF)):
        result, cycles = sram_transform(samples, inverse, mask, swap)
        expected, _, _ = inc_model.transform(samples, inverse, mask)
        name = "inverse" if inverse else "forward"
        check(result == expected, f"{name}: SRAM result differs from the model")
        print(f"{name}: 11 passes in {cycles} cycles, one access per SRAM per cycle, every word once a pass")

    # Constant geometry is the natural-order DFT
    data = rng.standard_normal(N) + 1j * rng.standard_normal(N)
    for inverse in (False, True):
        computed = float_constant_geometry(bit_reversed(data), inverse)
        reference = np.fft.ifft(data) * N if inverse else np.fft.fft(data)
        error = np.max(np.abs(computed - reference)) / np.max(np.abs(reference))
        name = "inverse" if inverse else "forward"
        check(error < 1e-12, f"{name}: floating constant geometry differs from the DFT by {error:.2e}")
        print(f"{name}: floating constant geometry against numpy.fft, largest relative error {error:.1e}")

    # Integer model against the DFT
    cases = []
    dense = [(int(re), int(im)) for re, im in rng.integers(-16000, 16000, size=(N, 2))]
    cases.append(("forward 0x7FF", dense, False, 0x7FF))
    cases.append(("inverse 0x7FF", dense, True, 0x7FF))
    sparse = [(0, 0)] * N
    for index in rng.choice(N, 256, replace=False):
        sparse[index] = (int(rng.integers(-8000, 8000)), int(rng.integers(-8000, 8000)))
    cases.append(("inverse 0x0FF sparse", sparse, True, 0x0FF))
    for name, values, inverse, mask in cases:
        result, saturated, _ = inc_model.transform(bit_reversed(values), inverse, mask)
        spectrum = to_complex(values)
        exact = (np.fft.ifft(spectrum) * N if inverse else np.fft.fft(spectrum)) / 2 ** bin(mask).count("1")
        error = to_complex(result) - exact
        components = np.concatenate([error.real, error.imag])
        largest = np.max(np.abs(components))
        rms = np.sqrt(np.mean(components ** 2))
        bound_max, bound_rms = INTEGER_BOUNDS[name]
        check(not saturated, f"{name}: saturated")
        check(largest <= bound_max and rms <= bound_rms,
              f"{name}: integer error {largest:.2f} LSB max, {rms:.2f} RMS, beyond {bound_max} and {bound_rms}")
        print(f"{name}: integer model against the DFT, {largest:.2f} LSB max, {rms:.2f} LSB RMS "
              f"(bound {bound_max}, {bound_rms})")

    if failures:
        print(f"address order: {len(failures)} checks failed")
        return 1
    print("address order: every check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
