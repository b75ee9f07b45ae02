#!/usr/bin/env python3
# Test vector tables

import argparse
import os
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import are_model as model

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPO, "tests", "cases")

RANDOM_ENTRIES = 1024
RANDOM_STREAM = 0x41524501
STOCHASTIC_ENTRIES = 256
STOCHASTIC_STREAM = 0x41524502
STOCHASTIC_SEED = 0x1B873593

ZERO = [0] * model.LANES


class Stream:
    """splitmix64, so that the tables do not depend on the Python version."""

    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFFFFFFFFFF

    def bits(self, count):
        self.state = (self.state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
        z ^= z >> 31
        return z >> (64 - count)

    def below(self, limit):
        width = max(limit - 1, 1).bit_length()
        while True:
            value = self.bits(width)
            if value < limit:
                return value

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, per_thousand):
        return self.below(1000) < per_thousand


class Entry:
    def __init__(self, name, ports, scales, residual=ZERO, residual_scale=0):
        self.name = name
        self.ports = [list(codes) for codes in ports]
        self.scales = list(scales)
        self.residual = list(residual)
        self.residual_scale = residual_scale


# Element helpers

def code_of(value):
    """Code of a signed value in units of 2^-9 that E4M3 holds exactly."""
    return model.encode(value < 0, abs(value))


def units(value):
    """Units of 2^-9 of a value given in block scale units (a multiple of 2^-9)."""
    return int(Fraction(value) * 512)


def fill(value):
    return [code_of(units(value))] * model.LANES


def lanes(values, rest=0):
    codes = [code_of(units(value)) for value in values]
    return codes + [code_of(units(rest))] * (model.LANES - len(codes))


def random_code(stream, top_exponent):
    """Random non-NaN code whose exponent lies a few binades under top_exponent."""
    if stream.chance(80):
        return 0x80 * stream.below(2)
    exponent = max(top_exponent - stream.below(7), 0)
    mantissa = stream.below(8)
    if exponent == 15 and mantissa == 7:
        mantissa = 6
    return (stream.below(2) << 7) | (exponent << 3) | mantissa


def random_block(stream, low=3, high=15):
    top = stream.between(low, high)
    return [random_code(stream, top) for _ in range(model.LANES)]


# Random table

def random_entry(stream, index):
    base = stream.between(100, 150)
    scales = [max(base - stream.below(21), 0) for _ in range(model.PORTS)]
    ports = [random_block(stream) for _ in range(model.PORTS)]

    # Spread the scales widely on one port now and then
    if stream.chance(50):
        scales[stream.below(4)] = max(base - stream.between(25, 70), 0)

    # Zero gradients, NaN elements and NaN scales
    if stream.chance(30):
        ports = [[0x80 * stream.below(2) for _ in range(model.LANES)] for _ in range(model.PORTS)]
    if stream.chance(20):
        port = stream.below(4)
        for _ in range(stream.between(1, 3)):
            ports[port][stream.below(32)] = 0x7F | (stream.below(2) << 7)
    if stream.chance(8):
        scales[stream.below(4)] = model.SCALE_NAN

    # Residual below, near or above the block
    scale_max = max(scale for scale in scales if scale != model.SCALE_NAN)
    choice = stream.below(100)
    if choice < 10:
        residual, residual_scale = ZERO, 0
    else:
        if choice < 35:
            residual_scale = scale_max - stream.between(8, 50)
        elif choice < 80:
            residual_scale = scale_max - 2 + stream.between(-3, 3)
        else:
            residual_scale = scale_max + stream.between(1, 20)
        residual_scale = min(max(residual_scale, 0), model.SCALE_MAX)
        residual = random_block(stream)
        if stream.chance(10):
            residual[stream.below(32)] = 0x7F
    return Entry(f"random {index}", ports, scales, residual, residual_scale)


def random_entries(seed, count):
    stream = Stream(seed)
    return [random_entry(stream, index) for index in range(count)]


# Edge table

def tie_pairs(limit):
    """Element pairs (a, b) at one scale whose sum, halved by the new scale, is a rounding tie.

    Lane 0 of the block holds 448 + 448 in the same two ports, so the new scale is one above
    the port scale and x = (a + b) / 2 units. Returns ties that round down (even count
    below) and ties that round up, in several binades.
    """
    down, up = [], []
    binades_down, binades_up = set(), set()
    codes = [code for code in range(0x80) if not model.is_nan(code)]
    for first in codes:
        for second in codes:
            x = Fraction(model.decode(first) + model.decode(second), 2)
            if x == 0:
                continue
            quantum = model.quantum_of(x)
            steps = x / quantum
            if steps.denominator != 2 or x > model.MAX_UNITS:
                continue
            binade = model.floor_log2(x)
            below = steps.numerator // 2
            if below % 2 == 0 and binade not in binades_down and len(down) < limit:
                down.append((first, second))
                binades_down.add(binade)
            if below % 2 == 1 and binade not in binades_up and len(up) < limit:
                up.append((first, second))
                binades_up.add(binade)
    return down, up


def edge_entries(acc_width):
    guard = model.guard_bits(acc_width)
    entries = []

    def add(name, ports, scales, residual=ZERO, residual_scale=0):
        entries.append(Entry(name, ports, scales, residual, residual_scale))

    # R1: 448 and -448 in every lane of every port at differing scales
    add("R1 448 at 130 129 128 127", [fill(448)] * 4, [130, 129, 128, 127])
    add("R1 -448 at 130 129 128 127", [fill(-448)] * 4, [130, 129, 128, 127])
    add("R1 alternating sign by port", [fill(448), fill(-448), fill(448), fill(-448)], [130, 129, 128, 127])
    add("R1 448 at 127 128 129 130", [fill(448)] * 4, [127, 128, 129, 130])
    signs = [[448 if (lane >> port) & 1 else -448 for lane in range(32)] for port in range(4)]
    add("R1 every sign pattern over lanes", [lanes(values) for values in signs], [130, 129, 128, 127])
    add("R1 448 in four ports at one scale", [fill(448)] * 4, [130] * 4)
    add("R1 -448 in four ports at one scale with a residual of 448",
        [fill(-448)] * 4, [130] * 4, fill(-448), 128)

    # R2: gradients 16 and 2^20 times smaller than the residual scale
    stream = Stream(0x52320001)
    residual = random_block(stream, 12, 15)
    add("R2 gradients 16 times under the residual",
        [random_block(stream, 12, 15) for _ in range(4)], [136, 135, 136, 134], residual, 140)
    add("R2 gradients 2^20 times under the residual",
        [random_block(stream, 12, 15) for _ in range(4)], [120, 119, 118, 120], residual, 140)
    add("R2 448 everywhere with the residual one binade up", [fill(448)] * 4, [139] * 4, fill(448), 140)
    add("R2 -448 everywhere with the residual four binades up", [fill(-448)] * 4, [136] * 4, fill(-448), 140)
    add("R2 residual 31 binades up", [random_block(stream) for _ in range(4)], [109, 108, 109, 105], residual, 140)
    add("R2 residual 40 binades up", [random_block(stream) for _ in range(4)], [100, 99, 98, 100], residual, 140)

    # Zero blocks that carry a residual
    add("zero block, residual far above", [ZERO] * 4, [110] * 4, residual, 140)
    add("zero block, residual at the block scale", [ZERO] * 4, [140, 138, 139, 140], residual, 140)
    add("zero block, residual below", [ZERO] * 4, [150] * 4, residual, 140)
    add("negative zero block, residual far above", [[0x80] * 32] * 4, [110] * 4, residual, 140)

    # Exactly representable block: the residual is zero with scale 0
    exact = random_block(stream, 15, 15)
    exact[0] = code_of(units(448))
    add("exact block, residual zero", [exact, ZERO, ZERO, ZERO], [130, 120, 110, 100])
    opposite = [code ^ 0x80 for code in exact]
    add("exact block with cancelling ports", [exact, opposite, exact, ZERO], [130, 130, 130, 100])

    # Feed the zero residual of the large exact block to a small block, which must keep its values
    _, _, zero_residual, zero_scale = model.reduce_block([exact, ZERO, ZERO, ZERO], [130, 120, 110, 100], ZERO, 0,
                                                         acc_width=acc_width)
    assert zero_scale == 0 and not any(code & 0x7F for code in zero_residual)
    small = random_block(stream, 4, 9)
    add("small block after a zero residual", [small, small, ZERO, small], [60, 58, 59, 60], zero_residual, zero_scale)
    add("small block after a zero residual, low scale", [small] * 4, [3, 2, 1, 3], zero_residual, zero_scale)

    # NaN elements and NaN scales
    nan_port = random_block(stream)
    nan_port[0] = 0x7F
    nan_port[7] = 0xFF
    nan_port[31] = 0x7F
    add("NaN elements in port 2", [random_block(stream), random_block(stream), nan_port, random_block(stream)],
        [120, 118, 121, 119], residual, 118)
    add("NaN in every lane of port 1", [fill(448), [0x7F] * 32, fill(1), fill(-2)], [120] * 4, residual, 118)
    nan_residual = list(residual)
    nan_residual[3] = 0x7F
    nan_residual[4] = 0xFF
    add("NaN residual elements read as zero", [random_block(stream) for _ in range(4)],
        [125, 125, 124, 120], nan_residual, 124)
    add("scale 255 on port 3", [random_block(stream) for _ in range(4)], [120, 121, 122, 255], residual, 119)
    add("scale 255 on port 0 with NaN elements", [nan_port] * 4, [255, 100, 100, 100])

    # Scale saturation at 254 and 0
    add("scale 254 with 448 in every port", [fill(448)] * 4, [254] * 4)
    add("scale 254 with 448 in two ports", [fill(448), fill(448), ZERO, ZERO], [254] * 4)
    add("scale 254 reached by a residual", [fill(256)] * 4, [250] * 4, fill(448), 254)
    add("new scale below 0", [fill(Fraction(1, 512))] * 4, [0] * 4)
    add("new scale below 0 from mixed scales", [fill(Fraction(1, 512)), fill(Fraction(1, 512)), ZERO, ZERO],
        [0, 4, 0, 0])
    add("new scale 0 exactly", [fill(448), ZERO, ZERO, ZERO], [0] * 4)
    add("new scale 1, residual gain 2", [fill(448), lanes([448, 448, 448, 16, 8, -4]), ZERO, ZERO], [0, 0, 0, 0])

    # Subnormals, with ties in the subnormal range
    subnormal = [code_of(value) for value in [448 * 512, 1, 2, 3, 4, 5, 6, 7, -1, -3, -5, -7, 8, 9, 15]]
    subnormal += [code_of(lane - 16) for lane in range(17)]
    add("subnormals exact", [subnormal, ZERO, ZERO, ZERO], [120, 0, 0, 0])
    tail = [0] + subnormal[1:]
    add("subnormals halved", [[subnormal[0]] + [0] * 31, tail, ZERO, ZERO], [120, 119, 0, 0])
    add("subnormals at 3/8", [[subnormal[0]] + [0] * 31, tail, tail, ZERO], [120, 118, 117, 0])

    # Round to nearest even, ties found by search
    down, up = tie_pairs(31)
    for name, pairs in (("down", down), ("up", up)):
        first = [code_of(units(448))] + [pair[0] for pair in pairs]
        second = [code_of(units(448))] + [pair[1] for pair in pairs]
        first += [0] * (32 - len(first))
        second += [0] * (32 - len(second))
        add(f"ties rounding {name}", [first, second, ZERO, ZERO], [120, 120, 90, 90])
        negative = [code ^ 0x80 if code & 0x7F else code for code in first]
        negative_second = [code ^ 0x80 if code & 0x7F else code for code in second]
        add(f"negative ties rounding {name}", [negative, negative_second, ZERO, ZERO], [120, 120, 90, 90])

    # Saturation to 448 and the tie at 464
    add("magnitudes above 448",
        [lanes([448, 448, 448, 448, -448, -448, 448, 256]),
         lanes([32, 16, 24, 8, -32, -16, 28, 160]), ZERO, ZERO], [120, 120, 90, 90])

    # Alignment shifts of 31 and more, truncation toward zero
    add("port scales 31 and 32 apart", [fill(448), fill(448), fill(-448), fill(448)], [140, 109, 108, 100])
    add("small negative contributions truncate to zero",
        [fill(448), fill(Fraction(-1, 512)), fill(Fraction(-1, 512)), fill(Fraction(1, 512))],
        [120, 119 - guard, 120 - guard, 120 - guard])

    # Negative zero output and exact zero sums
    add("negative values that round to zero", [lanes([448]), lanes([0, -Fraction(1, 512)] * 4), ZERO, ZERO],
        [120, 116, 0, 0])
    add("lanes that cancel exactly", [exact, opposite, ZERO, lanes([256])], [120, 120, 0, 120])

    # Residual far below the block
    add("residual 31 binades below", [fill(448)] * 4, [140] * 4, fill(448), 109)
    add("residual shifted down to one unit", [fill(448), ZERO, ZERO, ZERO], [140] * 4, fill(-448), 123 - guard)
    add("residual sets the block maximum", [lanes([1, 2, 3]), ZERO, ZERO, ZERO], [100] * 4, lanes([448, -256]), 110)

    # All zero
    add("all zero", [ZERO] * 4, [0] * 4)

    # Zero residuals that a fabric sends with a nonzero scale. The frame rises to the
    # residual's scale, and the floor shift takes small negative sums to -1 unit.
    add("small block after a zero residual 12 binades up", [small, small, ZERO, small], [60, 58, 59, 60], ZERO, 72)
    add("small block after a zero residual 20 binades up", [small, small, ZERO, small], [60, 58, 59, 60], ZERO, 80)
    add("small block after a negative zero residual 15 binades up", [small, small, ZERO, small], [60, 58, 59, 60],
        [0x80] * 32, 75)
    add("small block after a zero residual 40 binades up", [small] * 4, [3, 2, 1, 3], ZERO, 43)
    return entries


# Table lines

def entry_line(entry, acc_width, randoms=None):
    result = model.reduce_block(entry.ports, entry.scales, entry.residual, entry.residual_scale, randoms, acc_width)
    out_codes, out_scale, residual_codes, residual_scale = result
    fields = []
    for port in range(model.PORTS):
        fields.append((model.pack_elements(entry.ports[port]), 256))
        fields.append((entry.scales[port], 8))
    fields += [(model.pack_elements(entry.residual), 256), (entry.residual_scale, 8)]
    fields += [(model.pack_elements(out_codes), 256), (out_scale, 8)]
    fields += [(model.pack_elements(residual_codes), 256), (residual_scale, 8)]
    word = 0
    for value, width in fields:
        word = (word << width) | value
    return f"{word:0462x}"


def table_text(table, entries, acc_width, mode=0, seed=None):
    header = f"// generated by model/gen_cases.py table={table} acc_width={acc_width} mode={mode}"
    if seed is not None:
        header += f" seed=0x{seed:08x}"
    header += f" entries={len(entries)}"
    lines = [header]
    source = model.RandomSource(seed) if mode else None
    for entry in entries:
        randoms = source.step() if mode else None
        lines.append(entry_line(entry, acc_width, randoms))
    return "\n".join(lines) + "\n"


def tables(acc_width=model.ACC_WIDTH):
    edges = edge_entries(acc_width)
    return {
        "random": (random_entries(RANDOM_STREAM, RANDOM_ENTRIES), 0, None),
        "edges": (edges, 0, None),
        "stochastic": (random_entries(STOCHASTIC_STREAM, STOCHASTIC_ENTRIES), 1, STOCHASTIC_SEED),
    }


# Revision B sequences

def schedule_text(table, entries, steps, acc_width):
    """A table for a sequence of register writes and blocks in pop order.

    steps holds ("seed", value), ("bucket", value), ("read", address), ("blocks", count),
    ("skip", count), ("reset", None) and ("live_reset", None). A block steps the random source
    whatever its mode bit, a skipped tag is a residual pass and steps nothing, a read changes
    nothing, and either core reset seeds the source with 0 and clears BUCKET.
    """
    words = []
    for kind, value in steps:
        if kind in ("reset", "live_reset"):
            words.append(kind)
        elif kind in ("seed", "bucket", "read"):
            words.append(f"{kind}:0x{value:x}")
        else:
            words.append(f"{kind}:{value}")
    lines = [f"// generated by model/gen_cases.py table={table} acc_width={acc_width} "
             f"schedule={','.join(words)} entries={len(entries)}"]

    source = model.RandomSource(0)
    mode = 0
    index = 0
    for kind, value in steps:
        if kind in ("reset", "live_reset"):
            source = model.RandomSource(0)
            mode = 0
        elif kind == "seed":
            source.reseed(value)
        elif kind == "bucket":
            mode = (value >> 16) & 1
        elif kind == "read":
            continue
        else:
            for _ in range(value):
                randoms = source.step() if kind == "blocks" else None
                lines.append(entry_line(entries[index], acc_width, randoms if mode else None))
                index += 1
    assert index == len(entries), f"{table}: the steps cover {index} of {len(entries)} entries"
    return "\n".join(lines) + "\n"


def unstep(state):
    """The random source's state one step before the given one."""
    for shift, left in ((5, True), (17, False), (13, True)):
        value = state
        for _ in range(32 // shift):
            state = value ^ (((state << shift) & 0xFFFFFFFF) if left else (state >> shift))
    return state


def seed_for(lane, random):
    """A seed after which the first block gives the lane the random value.

    The lower half of the stepped state is fixed, and the upper half is chosen so that
    H ^ (a_lane * L) is the value.
    """
    low = 0x5A5A ^ lane
    high = random ^ model.field_multiply(lane, low)
    seed = unstep((high << 16) | low) ^ model.SEED_SPREAD
    assert model.RandomSource(seed).step()[lane] == random
    return seed


def first_round_up(entry, lane, acc_width):
    """The smallest random value that rounds the lane up, or None if none does."""
    def element(random):
        randoms = [0] * model.LANES
        randoms[lane] = random
        result = model.reduce_block(entry.ports, entry.scales, entry.residual, entry.residual_scale, randoms,
                                    acc_width)
        return result[0][lane]

    down = element(0)
    if element(0xFFFF) == down:
        return None
    low, high = 0, 0xFFFF
    while low < high:
        middle = (low + high) // 2
        if element(middle) != down:
            high = middle
        else:
            low = middle + 1
    return low


def carry_steps(stream, acc_width):
    """Two blocks for each lane, at the smallest random value that rounds it up and one below.

    The lane's 16 fraction bits are odd, so the smallest such value carries from the lowest
    bit through all 16, and one less carries nowhere.
    """
    entries = []
    steps = []
    for lane in range(model.LANES):
        while True:
            ports = [list(ZERO) for _ in range(model.PORTS)]
            ports[0][lane] = 0x70 | stream.below(7)
            for port in range(1, model.PORTS):
                ports[port][lane] = stream.between(1, 0x6F)
            scales = [120] + [120 - stream.between(1, 12) for _ in range(model.PORTS - 1)]
            entry = Entry(f"carry in lane {lane}", ports, scales)
            random = first_round_up(entry, lane, acc_width)
            if random is not None and random % 2 == 1:
                break
        for value in (random, random - 1):
            steps += [("seed", seed_for(lane, value)), ("blocks", 1)]
            entries.append(entry)
    return entries, steps


def rounding_up(entry, seed, count, acc_width):
    """Mask of the lanes that round up in each of the first count blocks after the seed."""
    source = model.RandomSource(seed)
    down = model.reduce_block(entry.ports, entry.scales, entry.residual, entry.residual_scale, [0] * model.LANES,
                              acc_width)[0]
    masks = []
    for _ in range(count):
        out = model.reduce_block(entry.ports, entry.scales, entry.residual, entry.residual_scale, source.step(),
                                 acc_width)[0]
        masks.append(sum(1 << lane for lane in range(model.LANES) if out[lane] != down[lane]))
    return masks


def reseed_steps(stream, seeds, count, acc_width):
    """The same blocks after each of two seeds, every lane of a block at one value.

    Each block's lanes round up from a random value between 0x2000 and 0xE000, so either
    outcome is likely in every lane and the two seeds must give different sets of lanes.
    """
    entries = []
    while len(entries) < count:
        scales = [120 - stream.below(8) for _ in range(model.PORTS)]
        ports = [[stream.between(0x30, 0x6F)] * model.LANES for _ in range(model.PORTS)]
        entry = Entry(f"reseed {len(entries)}", ports, scales)
        random = first_round_up(entry, 0, acc_width)
        if random is not None and 0x2000 <= random <= 0xE000:
            entries.append(entry)
    masks = [[rounding_up(entry, seed, index + 1, acc_width)[index] for index, entry in enumerate(entries)]
             for seed in seeds]
    assert all(first != second for first, second in zip(*masks)), "the two seeds round up the same lanes"
    steps = [("seed", seeds[0]), ("bucket", 0x10000), ("blocks", count), ("seed", seeds[1]), ("blocks", count)]
    return entries + entries, steps


def overflow_entries(stream, count):
    """Blocks whose new scale saturates at 254 with every lane one or two binades above 448.

    Every port and the residual sit at scale 254, and each lane adds magnitudes of 256 to
    448 of one sign, so each lane lies between 1024 and 2240 units.
    """
    entries = []
    for index in range(count):
        signs = [stream.below(2) for _ in range(model.LANES)]
        ports = [[(signs[lane] << 7) | (15 << 3) | stream.below(7) for lane in range(model.LANES)]
                 for _ in range(model.PORTS)]
        residual = [(signs[lane] << 7) | (15 << 3) | stream.below(7) if stream.chance(500) else 0
                    for lane in range(model.LANES)]
        entries.append(Entry(f"scale overflow {index}", ports, [254] * model.PORTS, residual, 254))
    return entries


def schedules(acc_width=model.ACC_WIDTH):
    mixed = random_entries(RANDOM_STREAM, RANDOM_ENTRIES)
    spare = random_entries(STOCHASTIC_STREAM + 1, 192)

    # Stochastic rounding over the workload's blocks, from tag 256
    workload = [mixed[(256 + index) % RANDOM_ENTRIES] for index in range(1344)]
    workload_steps = [("seed", 0x2545F491), ("bucket", 0x10000), ("blocks", 1344)]

    # Buckets of 100, 40, 4, 33 and 1 blocks from tag 4000, the mode bit on in every second one
    buckets = [mixed[(4000 + index) % RANDOM_ENTRIES] for index in range(178)]
    buckets_steps = [("seed", 0x6C8E9CF5)]
    for bucket, length in enumerate((100, 40, 4, 33, 1)):
        buckets_steps += [("bucket", (0x10000 if bucket % 2 == 0 else 0) | length), ("blocks", length)]

    # The edge cases rounded stochastically, with blocks of the spare stream to a whole group,
    # then each lane at both sides of its smallest rounding-up value
    edges = edge_entries(acc_width)
    numerics = edges + spare[:64 - len(edges)]
    numerics_steps = [("seed", 0x7F4A7C15), ("bucket", 0x10000), ("blocks", len(numerics))]
    carries, carry_writes = carry_steps(Stream(0x43415252), acc_width)
    numerics += carries
    numerics_steps += carry_writes

    # Lanes far above the top binade at scale 254, rounded to nearest and then stochastically
    overflow = overflow_entries(Stream(0x4F564552), 16)
    numerics += overflow + overflow
    numerics_steps += [("bucket", 0), ("blocks", 16), ("bucket", 0x10000), ("blocks", 16)]

    # Seed and mode writes between blocks that pop back to back. Seeds 0x9E3779B9 and 0x9E3779B8
    # both load the state 1, the first by replacing a zero state. A SEED read pops right
    # behind one write and must answer with the value just written, and the block behind it
    # rounds differently without that write.
    config_steps = [
        ("seed", 0x6A09E667), ("bucket", 0x10000), ("blocks", 6),
        ("seed", 0xBB67AE85), ("blocks", 1),
        ("seed", 0x3C6EF372), ("read", model.REG_SEED), ("blocks", 1),
        ("seed", 0xA54FF53A), ("seed", 0x510E527F), ("blocks", 4),
        ("bucket", 0), ("blocks", 1),
        ("bucket", 0x10000), ("blocks", 3),
        ("bucket", 0), ("seed", 0x9B05688C), ("blocks", 4),
        ("bucket", 0x10000), ("blocks", 4),
        ("seed", 0x9E3779B9), ("blocks", 4),
        ("skip", 2), ("blocks", 4),
        ("seed", 0), ("blocks", 8),
        ("seed", 0x9E3779B8), ("blocks", 6),
        ("seed", 0x1F83D9AB), ("bucket", 0), ("blocks", 16),
    ]
    config = spare[64:128]

    # The same 16 blocks after each of two seeds, which close one outbound group
    reseed, reseed_writes = reseed_steps(Stream(0x52534544), (0x243F6A88, 0x85A308D3), 16, acc_width)

    # A core reset loads the state of seed 0 after blocks at another seed, first with the
    # engine drained and then with blocks of a third seed still in flight
    core_reset_steps = [("reset", None), ("seed", 0x5BE0CD19), ("bucket", 0x10000), ("blocks", 32),
                        ("reset", None), ("bucket", 0x10000), ("blocks", 64),
                        ("seed", 0x428A2F98), ("bucket", 0x10000), ("blocks", 64),
                        ("live_reset", None), ("bucket", 0x10000), ("blocks", 64)]
    core_reset = spare[128:192] + mixed[:160]

    return {
        "workload_b": (workload, workload_steps),
        "buckets_b": (buckets, buckets_steps),
        "numerics_b": (numerics, numerics_steps),
        "config_b": (config, config_steps),
        "reseed_b": (reseed, reseed_writes),
        "core_reset_b": (core_reset, core_reset_steps),
    }


def main():
    parser = argparse.ArgumentParser(description="Write the test vector tables.")
    parser.add_argument("--out", default=CASES, help="output folder (default tests/cases)")
    parser.add_argument("--list", action="store_true", help="print the edge entries by index")
    parser.add_argument("--acc-width", type=int, default=model.ACC_WIDTH,
                        help="accumulation width (default: the RTL package's)")
    arguments = parser.parse_args()

    built = tables(arguments.acc_width)
    if arguments.list:
        for index, entry in enumerate(built["edges"][0]):
            print(f"{index:3d} {entry.name}")
        return

    os.makedirs(arguments.out, exist_ok=True)
    for table, (entries, mode, seed) in built.items():
        path = os.path.join(arguments.out, f"{table}.hex")
        print(f"writing {path} ({len(entries)} entries)")
        with open(path, "w") as handle:
            handle.write(table_text(table, entries, arguments.acc_width, mode, seed))
    for table, (entries, steps) in schedules(arguments.acc_width).items():
        path = os.path.join(arguments.out, f"{table}.hex")
        print(f"writing {path} ({len(entries)} entries)")
        with open(path, "w") as handle:
            handle.write(schedule_text(table, entries, steps, arguments.acc_width))


if __name__ == "__main__":
    main()
