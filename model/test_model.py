#!/usr/bin/env python3
# Reference model self-test

import os
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import are_model as model
import gen_cases

passed = 0
failed = 0


def check(name, condition, detail=""):
    global passed, failed
    if condition:
        passed += 1
        print(f"ok    {name}")
    else:
        failed += 1
        print(f"FAIL  {name} {detail}")


def units(value):
    return int(Fraction(value) * 512)


def block(value):
    return [model.encode(value < 0, units(abs(value)))] * model.LANES


ZERO = [0] * model.LANES

# Decode
print("decode")
check("448 is 229,376 units", model.decode(0x7E) == 229376)
check("-448 is -229,376 units", model.decode(0xFE) == -229376)
check("0x7F and 0xFF are NaN", model.decode(0x7F) is None and model.decode(0xFF) is None)
check("smallest subnormal is one unit", model.decode(0x01) == 1)
check("smallest normal is eight units", model.decode(0x08) == 8)
check("0x80 is a zero", model.decode(0x80) == 0)

# Round trip of every code
print("round trip")
bad = []
for code in range(256):
    if model.is_nan(code):
        continue
    value = model.decode(code)
    if model.encode(bool(code & 0x80), abs(value)) != code:
        bad.append(code)
    if model.round_magnitude(abs(value)) != abs(value):
        bad.append(code)
check("254 codes encode and round to themselves", not bad, f"codes {bad}")

# Rounding to nearest even and saturation
print("rounding")
quantum = 1 << 14
check("464 ties down to 448", model.round_magnitude(units(464)) == units(448))
check("472 rounds up and saturates", model.round_magnitude(units(472)) == units(448))
check("336 ties to even 320", model.round_magnitude(units(336)) == units(320))
check("352 is kept", model.round_magnitude(units(352)) == units(352))
check("x = 2.5 units ties to 2", model.round_magnitude(Fraction(5, 2)) == 2)
check("x = 3.5 units ties to 4", model.round_magnitude(Fraction(7, 2)) == 4)
check("x = 0.5 units ties to 0", model.round_magnitude(Fraction(1, 2)) == 0)
check("x = 15.5 units ties to 16", model.round_magnitude(Fraction(31, 2)) == 16)
check("1000 saturates to 448", model.round_magnitude(units(1000)) == units(448))

# R1: 448 at scales 130 to 127
print("R1")
scale_max, sums = model.lane_sums([block(448)] * 4, [130, 129, 128, 127])
check("R1 lane sum is 840 at scale 130", scale_max == 130 and sums[0] == (840 * 512) << model.guard_bits(), f"{sums[0]}")
out, scale, residual, residual_scale = model.reduce_block([block(448)] * 4, [130, 129, 128, 127], ZERO, 0)
check("R1 rounds 420 at scale 131 to 416", scale == 131 and out[0] == 0x7D, f"{scale} {out[0]:#x}")
check("R1 residual is 16 at scale 129", residual_scale == 129 and residual[0] == 0x58, f"{residual_scale} {residual[0]:#x}")
out, scale, residual, residual_scale = model.reduce_block([block(-448)] * 4, [130, 129, 128, 127], ZERO, 0)
check("R1 negative gives 0xFD and 0xD8", out[0] == 0xFD and residual[0] == 0xD8)

# Sum widths
print("widths")
guard = model.guard_bits()
top = 1 << (model.sum_width() - 1)
check(f"ACC_WIDTH {model.ACC_WIDTH}: lane NaN code is -2^(SUM_W-1)", model.lane_nan_code() == -top)
scale_max, sums = model.lane_sums([block(-448)] * 4, [200] * 4)
check("largest lane sum fits below 2^(SUM_W-1)", abs(sums[0]) < top)
check("truncation toward zero in alignment",
      model.align(0x81, 119 - guard, 120) == 0 and model.align(0x81, 120 - guard, 120) == -1)

# Residual frame
print("residual frame")
out, scale, residual, residual_scale = model.reduce_block([block(448)] * 4, [139] * 4, block(448), 140)
check("sum 1344 at 140 gives 320 at 142", scale == 142 and out[0] == model.encode(False, units(320)))
check("its residual is 64 at 140", residual_scale == 140 and residual[0] == model.encode(False, units(64)))
out, scale, residual, residual_scale = model.reduce_block([ZERO] * 4, [110] * 4, block(-256), 140)
check("zero block passes its residual on", scale == 140 and out[0] == model.encode(True, units(256)))
check("and leaves a zero residual at scale 0", residual_scale == 0 and set(residual) == {0})
nan_residual = block(256)
nan_residual[5] = 0x7F
out, scale, residual, residual_scale = model.reduce_block([ZERO] * 4, [110] * 4, nan_residual, 140)
check("NaN residual element reads as zero", out[5] == 0 and out[4] == model.encode(False, units(256)))

# Scale saturation
print("scale saturation")
out, scale, residual, residual_scale = model.reduce_block([block(448)] * 4, [254] * 4, ZERO, 0)
check("scale saturates at 254", scale == 254 and out[0] == 0x7E)
check("residual saturates at 448", residual_scale == 252 and residual[0] == 0x7E)
out, scale, residual, residual_scale = model.reduce_block([block(Fraction(1, 512))] * 4, [0] * 4, ZERO, 0)
check("scale saturates at 0", scale == 0 and out[0] == 0x04 and residual_scale == 0)
out, scale, residual, residual_scale = model.reduce_block([ZERO] * 4, [90] * 4, ZERO, 0)
check("all-zero block has scale 0", scale == 0 and set(out) == {0} and residual_scale == 0)

# NaN handling
print("NaN")
ports = [block(1), block(2), block(3), block(4)]
ports[2][9] = 0xFF
out, scale, residual, residual_scale = model.reduce_block(ports, [100] * 4, block(1), 99)
check("NaN element makes its lane NaN", out[9] == 0x7F and residual[9] == 0 and out[8] != 0x7F)
out, scale, residual, residual_scale = model.reduce_block([block(1)] * 4, [100, 255, 100, 100], block(1), 99)
check("scale 255 makes a NaN block", scale == 255 and set(out) == {0x7F} and set(residual) == {0} and residual_scale == 0)

# Negative zero
print("negative zero")
ports = [block(0), block(Fraction(-1, 512)), ZERO, ZERO]
ports[0][0] = 0x7E
out, scale, residual, residual_scale = model.reduce_block(ports, [120, 116, 0, 0], ZERO, 0)
check("small negative value rounds to 0x80", out[1] == 0x80 and out[0] == 0x7E)
check("its residual is 0x80 and the scale 0", residual[1] == 0x80 and residual_scale == 0)

# Stochastic rounding
print("stochastic rounding")
x = Fraction(units(300)) + Fraction(1234, 1 << 16) * (1 << 14)
check("u = 0 truncates", model.round_magnitude(x, 0) == units(288))
total = sum(model.round_magnitude(x, random) for random in range(1 << 16))
check("mean over every u equals x", Fraction(total, 1 << 16) == x)
randoms = model.RandomSource(0x1234).step()
out_a = model.reduce_block([block(288)] * 4, [100] * 4, ZERO, 0)
out_b = model.reduce_block([block(288)] * 4, [100] * 4, ZERO, 0, randoms)
check("exact values are unchanged by stochastic rounding", out_a == out_b)

# Worked by hand from the rule, apart from the model's code
print("stochastic rounding by hand")
x = units(300)
check("300 is 9.375 quanta of 32, so u below 40,960 gives 288 and from it 320",
      [model.round_magnitude(x, u) for u in (0, 40959, 40960, 65535)] == [units(288), units(288), units(320), units(320)])
check("2.5 units rounds to 2 below u = 32,768 and to 3 from it",
      [model.round_magnitude(Fraction(5, 2), u) for u in (0, 32767, 32768)] == [2, 2, 3])
check("470 and 500 saturate at 448 whatever u",
      {model.round_magnitude(units(value), u) for value in (470, 500) for u in (0, 65535)} == {units(448)})
check("zero stays zero at the largest u", model.round_magnitude(0, 65535) == 0)


def values_after(seed, steps=1):
    source = model.RandomSource(seed)
    for _ in range(steps):
        randoms = source.step()
    return source, randoms


def hexes(values):
    return " ".join(f"{value:04x}" for value in values)


# Random source, worked by hand
print("random source by hand")
source = model.RandomSource(0x12345678)
check("seed 0x12345678 loads 0x8C032FC1", source.state == 0x8C032FC1, f"{source.state:#010x}")
source = model.RandomSource()
check("a core reset loads 0x9E3779B9, as seed 0 does", source.state == 0x9E3779B9, f"{source.state:#010x}")
source.reseed(0xFFFFFFFF)
check("a reseed replaces the state", source.state == 0x61C88646, f"{source.state:#010x}")
zero_cases = [values_after(seed) for seed in (0x9E3779B8, 0x9E3779B9)]
check("seeds 0x9E3779B8 and 0x9E3779B9 both load 1",
      [model.RandomSource(seed).state for seed in (0x9E3779B8, 0x9E3779B9)] == [1, 1])
check("state 1 steps to 0x00042021, giving u 0004 2025 4046 6067 and u_31 E38C",
      all(source.state == 0x00042021 and randoms[:4] + [randoms[31]] == [0x0004, 0x2025, 0x4046, 0x6067, 0xE38C]
          for source, randoms in zero_cases),
      "; ".join(hexes(randoms[:4] + [randoms[31]]) for _, randoms in zero_cases))
source, randoms = values_after(0)
check("seed 0 steps to 0x510C4619, giving u 510C 1715 DD3E 9B27, u_16 3028 and u_31 D2D8",
      source.state == 0x510C4619 and randoms[:4] + [randoms[16], randoms[31]] == [0x510C, 0x1715, 0xDD3E, 0x9B27,
                                                                                  0x3028, 0xD2D8],
      f"{source.state:#010x} " + hexes(randoms[:4] + [randoms[16], randoms[31]]))
randoms = source.step()
check("seed 0 then steps to 0xE02E553E, giving u_0 E02E, u_1 B510 and u_31 B16A",
      source.state == 0xE02E553E and [randoms[0], randoms[1], randoms[31]] == [0xE02E, 0xB510, 0xB16A],
      f"{source.state:#010x} " + hexes([randoms[0], randoms[1], randoms[31]]))
source, randoms = values_after(1)
check("seed 1 steps to 0x51086638, so u_0 ^ u_1 is 6638 against 4619 for seed 0",
      source.state == 0x51086638 and randoms[0] ^ randoms[1] == 0x6638, f"{source.state:#010x}")

# Example of the specification, reached through a seed that steps to 0x0001_8000
source, randoms = values_after(gen_cases.unstep(0x00018000) ^ model.SEED_SPREAD)
check("state 0x00018000 gives u_0 0001, u_1 8001 and u_2 002C",
      randoms[:3] == [0x0001, 0x8001, 0x002C], hexes(randoms[:3]))

# Properties, over a few seeds and block counts
print("random source properties")
seeds = [0, 1, 0x9E3779B8, 0x2545F491, 0x7F4A7C15, 0x80000000]
runs = {}
for seed in seeds:
    source = model.RandomSource(seed)
    runs[seed] = [source.step() for _ in range(12)]
quads = [(i, j, k, i ^ j ^ k) for i in range(32) for j in range(i + 1, 32) for k in range(j + 1, 32) if (i ^ j ^ k) > k]
bad = [(seed, count, quad) for seed in seeds for count, randoms in enumerate(runs[seed]) for quad in quads
       if randoms[quad[0]] ^ randoms[quad[1]] ^ randoms[quad[2]] ^ randoms[quad[3]]]
check("lanes 0 to 3 XOR to zero after every step",
      all(randoms[0] ^ randoms[1] ^ randoms[2] ^ randoms[3] == 0 for seed in seeds for randoms in runs[seed]))
check(f"every four lanes whose indices XOR to zero XOR to zero ({len(quads)} sets)", not bad, f"{bad[:3]}")
bad = []
for i in range(32):
    for j in range(i + 1, 32):
        for count in range(12):
            pairs = [runs[seed][count][i] ^ runs[seed][count][j] for seed in seeds]
            if len(set(pairs)) != len(pairs):
                bad.append((i, j, count))
check("u_i ^ u_j differs between seeds at the same block count, for every pair of lanes", not bad, f"{bad[:3]}")
bad = []
for randoms in runs[0x2545F491]:
    for i, j, k in ((0, 1, 2), (3, 9, 30), (5, 6, 17)):
        total = (model.field_multiply(j ^ k, randoms[i]) ^ model.field_multiply(k ^ i, randoms[j])
                 ^ model.field_multiply(i ^ j, randoms[k]))
        if total:
            bad.append((i, j, k))
check("three lanes obey the relation of the specification", not bad, f"{bad[:3]}")

# R1 with seed 0: 420 at scale 131 is 13.125 quanta of 32, so it rounds up from u = 57,344
source = model.RandomSource(0)
out, scale, residual, residual_scale = model.reduce_block([block(448)] * 4, [130, 129, 128, 127], ZERO, 0,
                                                          source.step())
check("R1 first block after seed 0 rounds 420 down to 416 in lanes 0 and 31 (u 510C, D2D8)",
      scale == 131 and out[0] == 0x7D and out[31] == 0x7D and residual[0] == 0x58 and residual_scale == 129)
out, scale, residual, residual_scale = model.reduce_block([block(448)] * 4, [130, 129, 128, 127], ZERO, 0,
                                                          source.step())
check("R1 second block rounds lane 0 up to 448 (u E02E), residual -112 at scale 129, and lane 31 down (u B16A)",
      out[0] == 0x7E and out[31] == 0x7D and residual[0] == 0xEE and residual[31] == 0x58 and residual_scale == 129)

# Residual streams
print("streams")
blocks = [(scale, scale * 3) for scale in range(1, 41)]
beats = model.residual_beats(0x1234, [blocks[:32], blocks[32:]])
check("start beat and groups of 32 and 8 take 43 beats", len(beats) == 43)
check("short group ends with 255", model.unpack_elements(beats[34])[8:] == [255] * 24)
start, framed = model.frame_inbound(beats)
check("inbound framing returns every block", start == 0x1234 and framed == blocks)
empty = model.pack_elements([255] * 32)
start, framed = model.frame_inbound([7, empty] + beats[1:])
check("an empty group is skipped", start == 7 and framed == blocks)
sizes = []
lengths = [100] * 100 + [40] * 40 + [4] * 4 + [33] * 33 + [1]
outbound, held = model.frame_outbound(0, [(1, 0, length) for length in lengths])
start, framed = model.frame_inbound(outbound)
index = 1
while index < len(outbound):
    count = model.unpack_elements(outbound[index]).index(255) if 255 in model.unpack_elements(outbound[index]) else 32
    sizes.append(count)
    index += count + 1
check("buckets 100 40 4 33 1 give groups 32 32 32 4 32 8 4 32 1 1",
      sizes == [32, 32, 32, 4, 32, 8, 4, 32, 1, 1] and not held, f"{sizes}")
outbound, held = model.frame_outbound(0, [(1, 0, 0)] * 40)
check("length 0 closes at 32 and holds the rest", len(outbound) == 34 and len(held) == 8)

# Pop rule
print("pop rule")
Head = model.Head
data = model.PORT_DATA
action = model.pop_decision([Head(data, 5, 100), Head(data, 5, 110), Head(data, 5, 90), Head(data, 5, 255)], 5, 1, 1, 1)
check("four equal tags at expected_tag pop", action.name == "pop" and action.scale_max == 255)
action = model.pop_decision([Head(data, 5)] * 4, 5, 0, 1, 1)
check("no egress slot waits", action.name == "wait")
action = model.pop_decision([Head(data, 7)] * 4, 5, 0, 1, 1)
check("tags ahead pass a residual for expected_tag", action.name == "resid_pass" and action.tag == 5)
action = model.pop_decision([Head(data, 4), Head(data, 5), Head(data, 3), Head(data, 5)], 5, 1, 1, 1)
check("stale heads drop together", action.name == "tag_drop" and action.ports == (0, 2))
action = model.pop_decision([Head(data, 6), Head(data, 5), None, Head(data, 6)], 5, 1, 1, 1)
check("a head behind another drops", action.name == "tag_drop" and action.ports == (1,))
action = model.pop_decision([Head(model.PORT_CONFIG_READ, 1), Head(model.PORT_UNDEFINED, 5), None, None], 5, 0, 1, 1)
check("configuration without a slot lets a type drop go", action.name == "type_drop" and action.ports == (1,))
action = model.pop_decision([Head(model.PORT_CONFIG_WRITE, 1), Head(model.PORT_UNDEFINED, 5), None, None], 5, 1, 1, 1)
check("configuration on port 0 goes first", action.name == "config" and action.ports == (0,))
action = model.pop_decision([Head(data, 5)] * 4, None, 1, 1, 1)
check("nothing pops before the start tag", action.name == "wait")
streams = [[Head(data, tag) for tag in range(first, 12)] for first in (3, 6, 5, 8)]
actions = model.pop_all_arrived(streams, 6)
names = [(action.name, action.tag) for action in actions if action.name != "tag_drop"]
expected = [("resid_pass", 6), ("resid_pass", 7)] + [("pop", tag) for tag in range(8, 12)]
check("offset streams realign with passes for 6 and 7", names == expected, f"{names}")

# Configuration registers
print("configuration")
registers = model.ConfigRegisters("A")
check("ID of revision A", registers.access(model.REG_ID, False) == (2, 0x4152450A, 0))
check("BUCKET bit 16 reads 0 in A", registers.access(model.REG_BUCKET, True, 0x1FFFF) == (1, 0xFFFF, 0))
check("unknown address answers an error", registers.access(0x0100, False) == (2, 0, 1))
registers = model.ConfigRegisters("B")
check("SEED held in B", registers.access(model.REG_SEED, True, 0xCAFE) == (1, 0xCAFE, 0))

# Committed tables
print("tables")
for table, (entries, mode, seed) in gen_cases.tables().items():
    path = os.path.join(gen_cases.CASES, f"{table}.hex")
    try:
        with open(path) as handle:
            committed = handle.read()
    except OSError:
        committed = None
    fresh = gen_cases.table_text(table, entries, model.ACC_WIDTH, mode, seed)
    check(f"{table}.hex equals a fresh generation", committed == fresh)
for table, (entries, steps) in gen_cases.schedules().items():
    path = os.path.join(gen_cases.CASES, f"{table}.hex")
    try:
        with open(path) as handle:
            committed = handle.read()
    except OSError:
        committed = None
    fresh = gen_cases.schedule_text(table, entries, steps, model.ACC_WIDTH)
    check(f"{table}.hex equals a fresh generation", committed == fresh)

print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
