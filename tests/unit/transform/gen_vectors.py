#!/usr/bin/env python3
"""Command files for the transform engine's unit testbench, from the reference model.

Each file is a list of commands that inc_transform_tb.sv reads line by line:

    case NAME                        label for messages
    clear                            pulse clear_a once earlier writes have landed
    wc POSITION SAMPLE CYCLES        queue a write and pulse clear_a that many cycles after it is taken
    w POSITION SAMPLE DELAY          queue a sample write into A (hex, hex, idle cycles first)
    r WORD DATA DELAY                queue a read of B and its expected word
    f ANGLES OPERANDS TWIDDLES PRODUCTS DELAY
                                     queue a fit request and its expected results
    pass S INVERSE SHIFT SATURATED   run one pass once all traffic has finished
    loadb HALF WORD DATA             backdoor write of a word of B (half 0 is _lo)
    checka HALF WORD DATA            backdoor check of a word of A
    sync                             wait until all queued traffic has finished
"""

import argparse
import pathlib
import random
import shlex
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import inc_model as model  # noqa: E402

N = model.N
WORDS = 256


def pack_word(samples):
    word = 0
    for lane, sample in enumerate(samples):
        word |= model.pack_sample(sample) << 32 * lane
    return word


def place(position):
    """Half, word and lane of an array position."""
    half = (position >> 10 ^ position >> 2) & 1
    return half, position >> 2 & 0xFF, position & 3


def natural_words(array):
    """Words of a buffer in natural order, as the read port returns them."""
    return [pack_word(array[4 * word:4 * word + 4]) for word in range(2 * WORDS)]


def half_words(array):
    """(half, word, data) of every SRAM word holding the array."""
    words = []
    for word in range(2 * WORDS):
        half, address, _ = place(4 * word)
        words.append((half, address, pack_word(array[4 * word:4 * word + 4])))
    return words


class Commands:
    def __init__(self, rng):
        self.rng = rng
        self.lines = []

    def add(self, text):
        self.lines.append(text)

    def delay(self, weights):
        return self.rng.choices(range(len(weights)), weights)[0]

    def write(self, position, sample, delay):
        self.add(f"w {position:03x} {model.pack_sample(sample):08x} {delay}")

    def read(self, word, data, delay):
        self.add(f"r {word:03x} {data:032x} {delay}")

    def traffic(self, writes, reads, write_weights=(6, 2, 1, 1), read_weights=(4, 1, 1)):
        """Writes (position, sample) and reads (word, data), interleaved at random."""
        items = [("w", item) for item in writes] + [("r", item) for item in reads]
        order = []
        write_index = 0
        read_index = 0
        while write_index < len(writes) or read_index < len(reads):
            pick_write = read_index >= len(reads) or (
                write_index < len(writes) and self.rng.random() < len(writes) / len(items))
            if pick_write:
                order.append(items[write_index])
                write_index += 1
            else:
                order.append(items[len(writes) + read_index])
                read_index += 1
        for kind, item in order:
            if kind == "w":
                self.write(*item, self.delay(write_weights))
            else:
                self.read(*item, self.delay(read_weights))


def random_sample(rng, style):
    if style == "full":
        return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
    if style == "half":
        return (rng.randint(-16384, 16383), rng.randint(-16384, 16383))
    if style == "small":
        return (rng.randint(-8192, 8191), rng.randint(-8192, 8191))
    if style == "extreme":
        values = (-32768, -32767, 32767, 32766, -1, 0, 1)
        return (rng.choice(values), rng.choice(values))
    raise ValueError(style)


def single_passes(rng):
    """One pass at a time. Even passes go through the ports, odd ones through the backdoor."""
    commands = Commands(rng)
    cases = [
        # name, s, inverse, shift, style, written positions
        ("pass0_inverse_scaled_ties", 0, 1, 1, "full", "sequential"),
        ("pass0_forward_full", 0, 0, 0, "full", "shuffled"),
        ("pass1_inverse_small", 1, 1, 0, "small", None),
        ("pass2_inverse_sparse", 2, 1, 0, "full", "sparse"),
        ("pass4_forward_scaled", 4, 0, 1, "full", "shuffled"),
        ("pass6_forward_empty", 6, 0, 0, "full", "none"),
        ("pass7_inverse_extreme", 7, 1, 1, "extreme", None),
        ("pass8_inverse_extreme", 8, 1, 0, "extreme", "sequential"),
        ("pass9_forward_half", 9, 0, 0, "half", None),
        ("pass10_inverse_small", 10, 1, 0, "small", "shuffled"),
        ("pass10_forward_scaled", 10, 0, 1, "extreme", "sequential"),
    ]
    for name, s, inverse, shift, style, written in cases:
        commands.add(f"case {name}")
        source = [random_sample(rng, style) for _ in range(N)]
        if s % 2 == 0:
            if written == "sparse":
                positions = rng.sample(range(N), 300)
            elif written == "none":
                positions = []
            else:
                positions = list(range(N))
                if written == "shuffled":
                    rng.shuffle(positions)
            kept = set(positions)
            source = [sample if position in kept else (0, 0) for position, sample in enumerate(source)]
            commands.add("clear")
            commands.traffic([(position, source[position]) for position in positions], [])
        else:
            for half, word, data in half_words(source):
                commands.add(f"loadb {half} {word} {data:032x}")
        result, saturated = model.transform_pass(source, s, inverse, shift)
        commands.add(f"pass {s} {inverse} {shift} {int(saturated)}")
        if s % 2 == 0:
            words = natural_words(result)
            order = list(range(2 * WORDS))
            rng.shuffle(order)
            commands.traffic([], [(word, words[word]) for word in order])
        else:
            for half, word, data in half_words(result):
                commands.add(f"checka {half} {word} {data:032x}")
    # One butterfly of pass 0 saturates in one component, in each lane in turn
    clipping = [((20000, 0), (20000, 0)), ((0, 20000), (0, 20000)),
                ((-20000, 0), (20000, 0)), ((0, -20000), (0, 20000))]
    for lane, (even, odd) in enumerate(clipping):
        commands.add(f"case pass0_clip_lane{lane}")
        j = 4 * rng.randrange(256) + lane
        source = [(0, 0)] * N
        for position in rng.sample(range(N), 40):
            source[position] = random_sample(rng, "small")
        source[2 * j] = even
        source[2 * j + 1] = odd
        commands.add("clear")
        commands.traffic([(position, sample) for position, sample in enumerate(source) if sample != (0, 0)], [])
        result, saturated = model.transform_pass(source, 0, 1, 0)
        assert saturated
        commands.add(f"pass 0 1 0 {int(saturated)}")
        words = natural_words(result)
        commands.traffic([], [(word, words[word]) for word in range(2 * WORDS)])
    commands.add("sync")
    return commands


def whole_transforms(rng):
    """Eleven passes from a sparse A, reading each result while the next case writes A."""
    commands = Commands(rng)
    cases = [
        ("inverse_residuals", 1, 0x0FF, "table"),
        ("forward_impulses", 0, 0x000, "impulses"),
        ("inverse_full_scale", 1, 0x001, "full"),
        ("forward_scaled", 0, 0x003, "impulses"),
        ("inverse_unscaled_table", 1, 0x000, "table"),
        ("inverse_empty", 1, 0x7FF, "empty"),
        ("forward_rewrites", 0, 0x155, "rewrites"),
    ]
    pending = []
    for name, inverse, mask, style in cases:
        commands.add(f"case {name}")
        commands.add("clear")
        entries = []
        if style == "table":
            # Observed subcarriers with residuals, written in subcarrier order
            indices = sorted(rng.sample(range(N), 256))
            entries = [(index, random_sample(rng, "half")) for index in indices]
        elif style == "impulses":
            positions = rng.sample(range(N), 12)
            entries = [(position, random_sample(rng, "small")) for position in positions]
        elif style == "full":
            entries = [(rng.randrange(N), random_sample(rng, "full")) for _ in range(64)]
            entries.append((0, (32767, -32768)))
        elif style == "rewrites":
            # Three lanes of one word written again and again, then others
            base = rng.randrange(0, N, 4)
            for _ in range(24):
                entries.append((model.bitrev11(base + rng.randrange(3)), random_sample(rng, "half")))
            entries += [(rng.randrange(N), random_sample(rng, "half")) for _ in range(40)]
        writes = [(model.bitrev11(index), sample) for index, sample in entries]
        if style == "rewrites":
            # Writes to all lanes of that word before a clear must vanish,
            # although the last of them is still the engine's forwarded word
            commands.traffic([(base + lane, (1234, -4321)) for lane in (3, 1, 0, 2, 3)], [])
            commands.add(f"wc {writes[0][0]:03x} {model.pack_sample(writes[0][1]):08x} 0")
            writes = writes[1:]
        commands.traffic(writes, pending, write_weights=(8, 1, 1, 1))
        array = model.scatter(entries)
        flags = []
        result, _, _ = model.transform(array, inverse, mask, flags)
        for s in range(11):
            commands.add(f"pass {s} {inverse} {mask >> s & 1} {int(flags[s])}")
        words = natural_words(result)
        order = list(range(2 * WORDS))
        rng.shuffle(order)
        pending = [(word, words[word]) for word in order]
    commands.traffic([], pending)
    commands.add("sync")
    return commands


def sample_ports(rng):
    """Back-to-back and spaced writes to the same words, checked in A and through pass 0."""
    commands = Commands(rng)
    for name, spacing in (("writes_back_to_back", 0), ("writes_one_apart", 1),
                          ("writes_two_apart", 2), ("writes_three_apart", 3),
                          ("writes_mixed", None)):
        commands.add(f"case {name}")
        array = [(0, 0)] * N
        words = rng.sample(range(2 * WORDS), 6)
        for count in range(80):
            word = rng.choice(words)
            position = 4 * word + rng.randrange(4)
            sample = random_sample(rng, "full")
            array[position] = sample
            delay = spacing if spacing is not None else rng.choice((0, 0, 1, 2, 3, 4))
            if count == 0:
                commands.add(f"wc {position:03x} {model.pack_sample(sample):08x} 0")
            else:
                commands.write(position, sample, delay)
        commands.add("sync")
        for word in words:
            half, address, _ = place(4 * word)
            commands.add(f"checka {half} {address} {pack_word(array[4 * word:4 * word + 4]):032x}")
        result, saturated = model.transform_pass(array, 0, 1, 0)
        commands.add(f"pass 0 1 0 {int(saturated)}")
        data = natural_words(result)
        for word in range(2 * WORDS):
            commands.read(word, data[word], 0)
    # A clear one to five cycles after the last write drops it and every
    # earlier write, whether it is still in flight or has landed
    for after in range(1, 6):
        commands.add(f"case clear_{after}_after_write")
        commands.add("clear")
        words = rng.sample(range(2 * WORDS), 3)
        for _ in range(6):
            commands.write(4 * rng.choice(words) + rng.randrange(4), random_sample(rng, "full"), 0)
        commands.add(f"wc {4 * words[0]:03x} {model.pack_sample((77, 88)):08x} {after}")
        array = [(0, 0)] * N
        for _ in range(3):
            position = 4 * rng.choice(words) + rng.randrange(4)
            array[position] = random_sample(rng, "full")
            commands.write(position, array[position], rng.choice((0, 1, 2)))
        result, saturated = model.transform_pass(array, 0, 1, 0)
        commands.add(f"pass 0 1 0 {int(saturated)}")
        data = natural_words(result)
        for word in range(2 * WORDS):
            commands.read(word, data[word], 0)

    # A pass that writes A replaces the forwarded word, so a later write to
    # the same word without a clear merges with the pass output
    commands.add("case write_after_pass")
    commands.add("clear")
    position = rng.randrange(N)
    commands.write(position, (111, -222), 0)
    source = [random_sample(rng, "small") for _ in range(N)]
    for half, word, data in half_words(source):
        commands.add(f"loadb {half} {word} {data:032x}")
    result, saturated = model.transform_pass(source, 1, 1, 0)
    commands.add(f"pass 1 1 0 {int(saturated)}")
    result[position ^ 1] = (-333, 444)
    commands.write(position ^ 1, (-333, 444), 0)
    commands.add("sync")
    half, address, _ = place(position)
    word = position >> 2
    commands.add(f"checka {half} {address} {pack_word(result[4 * word:4 * word + 4]):032x}")
    commands.add("sync")
    return commands


def fit_port(rng):
    """Twiddles and exact products of the fit port, one request a cycle where possible."""
    commands = Commands(rng)
    commands.add("case fit")
    edges = [0, 1, 255, 256, 257, 511, 512, 513, 767, 768, 1023, 1024, 1025,
             1535, 1536, 1537, 2046, 2047]
    extremes = [(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768)]
    requests = []
    for angle in range(N):
        requests.append([(angle + 512 * lane) % N for lane in range(4)])
    for _ in range(600):
        requests.append([rng.choice(edges) if rng.random() < 0.2 else rng.randrange(N) for _ in range(4)])
    for angles in requests:
        operands = [rng.choice(extremes) if rng.random() < 0.1 else random_sample(rng, "full")
                    for _ in range(4)]
        angle_word = 0
        operand_word = 0
        twiddle_word = 0
        product_word = 0
        for lane in range(4):
            cosine, sine = model.twiddle(angles[lane])
            re, im = model.fit_product(operands[lane], angles[lane])
            angle_word |= angles[lane] << 11 * lane
            operand_word |= model.pack_sample(operands[lane]) << 32 * lane
            twiddle_word |= ((sine & 0x3FFFF) << 18 | (cosine & 0x3FFFF)) << 36 * lane
            product_word |= ((im & (2**35 - 1)) << 35 | (re & (2**35 - 1))) << 70 * lane
        delay = commands.delay((12, 1, 1))
        commands.add(f"f {angle_word:011x} {operand_word:032x} {twiddle_word:036x} {product_word:070x} {delay}")
    commands.add("sync")
    return commands


GROUPS = {
    "passes": single_passes,
    "transforms": whole_transforms,
    "ports": sample_ports,
    "fit": fit_port,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests/cases/unit/transform")
    args = parser.parse_args()

    out = args.out.resolve()
    shown = out.relative_to(ROOT) if out.is_relative_to(ROOT) else out
    command = "python3 tests/unit/transform/gen_vectors.py --seed {} --out {}".format(
        args.seed, shlex.quote(str(shown)))
    args.out.mkdir(parents=True, exist_ok=True)
    for name, build in GROUPS.items():
        rng = random.Random(f"{args.seed}-{name}")
        commands = build(rng)
        path = args.out / f"{name}.txt"
        path.write_text(f"# {command}\n" + "\n".join(commands.lines) + "\n")
        print(f"{path}: {len(commands.lines)} commands")
    print(command)


if __name__ == "__main__":
    main()
