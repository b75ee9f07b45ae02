# Buncrana-ARE reference model

import os
import re
from fractions import Fraction


def package_acc_width(default=24):
    """ACC_WIDTH as the RTL package sets it, so that the model follows the RTL."""
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    try:
        with open(os.path.join(root, "rtl", "are_pkg.sv")) as handle:
            text = handle.read()
    except OSError:
        return default
    match = re.search(r"parameter\s+int\s+ACC_WIDTH\s*=\s*(\d+)\s*;", text)
    return int(match.group(1)) if match else default


ACC_WIDTH = package_acc_width()
LANES = 32
PORTS = 4
MAX_UNITS = 229376
NAN_CODE = 0x7F
SCALE_NAN = 255
SCALE_MAX = 254
TAG_MODULUS = 1 << 16
GROUP_BLOCKS = 32
SCALE_END = 255

PORT_DATA = 0
PORT_CONFIG_WRITE = 1
PORT_CONFIG_READ = 2
PORT_UNDEFINED = 3

OP_DATA = 0
OP_CONFIG = 1
OP_RESID_PASS = 2

REG_ID = 0x0000
REG_BUCKET = 0x0001
REG_SEED = 0x0002
REG_BLOCKS = 0x0003
REG_TAG_DROPS = 0x0004
REG_TYPE_DROPS = 0x0005
REG_EGRESS_DROPS = 0x0006
REG_RESID_SKIPS = 0x0007
COUNTER_REGISTERS = (REG_BLOCKS, REG_TAG_DROPS, REG_TYPE_DROPS, REG_EGRESS_DROPS, REG_RESID_SKIPS)
COUNTER_MAX = (1 << 32) - 1


# Widths

def guard_bits(acc_width=ACC_WIDTH):
    return acc_width - 19


def sum_width(acc_width=ACC_WIDTH):
    return acc_width + 2


def value_width(acc_width=ACC_WIDTH):
    return acc_width + 3


def lane_nan_code(acc_width=ACC_WIDTH):
    return -(1 << (sum_width(acc_width) - 1))


def fits_signed(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


# E4M3 elements

def is_nan(code):
    return (code & 0x7F) == NAN_CODE


def decode_magnitude(code):
    exponent = (code >> 3) & 0xF
    mantissa = code & 7
    if exponent == 0:
        return mantissa
    return (8 + mantissa) << (exponent - 1)


def decode(code):
    """Signed value in units of 2^-9 of the block scale, or None for NaN."""
    if is_nan(code):
        return None
    magnitude = decode_magnitude(code)
    return -magnitude if code & 0x80 else magnitude


def encode_magnitude(magnitude):
    if magnitude < 8:
        return magnitude
    k = magnitude.bit_length() - 1
    quantum = 1 << (k - 3)
    if magnitude % quantum or magnitude > MAX_UNITS:
        raise ValueError(f"{magnitude} units is not an E4M3 magnitude")
    return ((k - 2) << 3) | ((magnitude >> (k - 3)) - 8)


def encode(negative, magnitude):
    return (0x80 if negative else 0) | encode_magnitude(magnitude)


def floor_log2(x):
    k = x.numerator.bit_length() - x.denominator.bit_length()
    if Fraction(2) ** k > x:
        k -= 1
    elif Fraction(2) ** (k + 1) <= x:
        k += 1
    return k


def quantum_of(x):
    k = floor_log2(x)
    return 1 << (k - 3) if k >= 3 else 1


def round_magnitude(x, random=None):
    """Round a magnitude x >= 0 (units of 2^-9) to E4M3 and saturate at 448.

    Without random the rounding is to nearest, ties to even quantum count.
    With a 16-bit random value it is stochastic: x + random*q/2^16 truncated to q.
    """
    x = Fraction(x)
    if x == 0:
        return 0
    quantum = quantum_of(x)
    steps = x / quantum
    if random is None:
        count = steps.numerator // steps.denominator
        remainder = steps - count
        if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and count % 2 == 1):
            count += 1
    else:
        dithered = steps + Fraction(random, 1 << 16)
        count = dithered.numerator // dithered.denominator
    return min(count * quantum, MAX_UNITS)


# Slice: alignment and lane sums

def align(code, scale, scale_max, acc_width=ACC_WIDTH):
    shift = min(scale_max - scale, 31)
    magnitude = (decode_magnitude(code) << guard_bits(acc_width)) >> shift
    return -magnitude if code & 0x80 else magnitude


def lane_sum(codes, scales, scale_max, acc_width=ACC_WIDTH):
    """Lane sum of the four ports in SUM_W bits, or the NaN code."""
    if any(is_nan(code) for code in codes):
        return lane_nan_code(acc_width)
    total = sum(align(code, scale, scale_max, acc_width) for code, scale in zip(codes, scales))
    assert fits_signed(total, sum_width(acc_width)) and total != lane_nan_code(acc_width)
    return total


def lane_sums(port_elements, port_scales, acc_width=ACC_WIDTH):
    """Return (S_max, 32 lane sums) for four ports of 32 element codes each."""
    scale_max = max(port_scales)
    sums = []
    for lane in range(LANES):
        codes = [port_elements[port][lane] for port in range(PORTS)]
        sums.append(lane_sum(codes, port_scales, scale_max, acc_width))
    return scale_max, sums


def pack_sums(sums, acc_width=ACC_WIDTH):
    """Pack lane sums as sum_data words, lane j at [SUM_W*j +: SUM_W]."""
    width = sum_width(acc_width)
    mask = (1 << width) - 1
    word = 0
    for lane, value in enumerate(sums):
        word |= (value & mask) << (width * lane)
    return word


# Stochastic rounding source (revision B)

SEED_SPREAD = 0x9E3779B9
FIELD_POLY = 0x1002D


def field_times_x(value):
    """value * x in GF(2^16) with the field polynomial x^16 + x^5 + x^3 + x^2 + 1."""
    value <<= 1
    if value & 0x10000:
        value ^= FIELD_POLY
    return value


def field_multiply(constant, value):
    """constant * value in GF(2^16), bit k of each being the coefficient of x^k."""
    product = 0
    while constant:
        if constant & 1:
            product ^= value
        constant >>= 1
        value = field_times_x(value)
    return product


def seed_state(seed):
    """State that a SEED write of the value loads."""
    return ((seed ^ SEED_SPREAD) & 0xFFFFFFFF) or 1


def xorshift_step(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def lane_values(state):
    """The 32 values u_i = H ^ (a_i * L) of a state, a_i having the bits of i as coefficients."""
    high = state >> 16
    low = state & 0xFFFF
    return [high ^ field_multiply(lane, low) for lane in range(LANES)]


class RandomSource:
    """The one 32-bit xorshift state of the rounding stage, shared by all lanes.

    A core reset loads it as a SEED write of 0 would.
    """

    def __init__(self, seed=0):
        self.reseed(seed)

    def reseed(self, seed):
        self.state = seed_state(seed)

    def step(self):
        """Advance once (one data block) and return the 32 values u_i."""
        self.state = xorshift_step(self.state)
        return lane_values(self.state)


# Requantizer

def residual_code(error):
    """E4M3 code of a residual value given in units of 2^-9 of the residual scale."""

    # A negative error that rounds to zero keeps its sign (0x80), like the output element.
    # An exact zero error is 0x00.
    magnitude = round_magnitude(abs(error))
    return encode(error < 0, magnitude)


def requantize(sums, scale_max, residual_codes, residual_scale, randoms=None, acc_width=ACC_WIDTH):
    """Requantize one block.

    sums are the 32 lane sums (NaN code allowed), scale_max is hdr_smax, and the inbound
    residual is 32 codes at residual_scale. randoms holds the 32 random values when the
    block's mode bit is set in revision B, else None. Returns
    (out_codes, out_scale, residual_out_codes, residual_out_scale).
    """
    guard = guard_bits(acc_width)
    nan_sum = lane_nan_code(acc_width)

    # NaN block
    if scale_max == SCALE_NAN:
        return [NAN_CODE] * LANES, SCALE_NAN, [0] * LANES, 0

    # Add residual in the common frame
    frame = max(scale_max, residual_scale)
    sum_shift = min(frame - scale_max, 31)
    residual_shift = min(frame - residual_scale, 31)
    values = []
    for lane in range(LANES):
        if sums[lane] == nan_sum:
            values.append(None)
            continue
        code = residual_codes[lane]
        magnitude = 0 if is_nan(code) else (decode_magnitude(code) << guard) >> residual_shift
        residual = -magnitude if code & 0x80 else magnitude
        value = (sums[lane] >> sum_shift) + residual
        assert fits_signed(value, value_width(acc_width))
        values.append(value)

    # Block maximum and new scale
    block_or = 0
    for value in values:
        if value is not None:
            block_or |= abs(value)
    if block_or == 0:
        scale = 0
    else:
        leading = block_or.bit_length() - 1
        scale = min(max(frame + leading - 17 - guard, 0), SCALE_MAX)
    normalize = scale - frame + guard

    # Round each lane and keep its error
    residual_scale_out = max(scale - 2, 0)
    residual_gain = 1 << (scale - residual_scale_out)
    out_codes = []
    errors = []
    for lane, value in enumerate(values):
        if value is None:
            out_codes.append(NAN_CODE)
            errors.append(Fraction(0))
            continue
        negative = value < 0
        exact = Fraction(abs(value)) / Fraction(2) ** normalize
        random = None if randoms is None else randoms[lane]
        rounded = round_magnitude(exact, random)
        out_codes.append(encode(negative, rounded))
        error = exact - rounded
        errors.append(-error if negative else error)

    # Encode the residual at S'-2
    residual_out = [residual_code(error * residual_gain) for error in errors]
    if all(code & 0x7F == 0 for code in residual_out):
        residual_scale_out = 0
    return out_codes, scale, residual_out, residual_scale_out


def reduce_block(port_elements, port_scales, residual_codes, residual_scale, randoms=None,
                 acc_width=ACC_WIDTH):
    """Whole datapath for one data block: slices, then the requantizer."""
    scale_max, sums = lane_sums(port_elements, port_scales, acc_width)
    return requantize(sums, scale_max, residual_codes, residual_scale, randoms, acc_width)


# 256-bit fields

def pack_elements(codes):
    word = 0
    for index, code in enumerate(codes):
        word |= (code & 0xFF) << (8 * index)
    return word


def unpack_elements(word):
    return [(word >> (8 * index)) & 0xFF for index in range(LANES)]


# Tags

def tag_distance(a, b):
    return (a - b) % TAG_MODULUS


def tag_ahead(a, b):
    return 1 <= tag_distance(a, b) <= 32767


def tag_behind(a, b):
    return tag_distance(a, b) >= 32768


# Residual streams

def residual_beats(start_tag, groups):
    """Beats of a residual stream: the start beat, then each group.

    groups is a list of groups, each a list of (scale, element word) blocks, at most 32.
    """
    beats = [start_tag & 0xFFFF]
    for group in groups:
        assert 0 < len(group) <= GROUP_BLOCKS
        scales = [scale for scale, _ in group] + [SCALE_END] * (GROUP_BLOCKS - len(group))
        assert all(scale != SCALE_END for scale, _ in group)
        beats.append(pack_elements(scales))
        beats.extend(word for _, word in group)
    return beats


class InboundFramer:
    """Inbound residual stream as the requantizer frames it, one beat at a time.

    A scale beat whose slot 0 is 255 is a group of no blocks, so the next beat is again a
    scale beat. Slots after the first 255 are not read.
    """

    def __init__(self):
        self.start_tag = None
        self.scales = []
        self.blocks = []

    def beat(self, word):
        if self.start_tag is None:
            self.start_tag = word & 0xFFFF
            return None
        if not self.scales:
            slots = unpack_elements(word)
            count = slots.index(SCALE_END) if SCALE_END in slots else GROUP_BLOCKS
            self.scales = slots[:count]
            return None
        block = (self.scales.pop(0), word)
        self.blocks.append(block)
        return block


def frame_inbound(beats):
    """Return (start tag, residual blocks in stream order) of a list of inbound beats."""
    framer = InboundFramer()
    for word in beats:
        framer.beat(word)
    return framer.start_tag, framer.blocks


class OutboundFramer:
    """Outbound residual grouping in op order.

    Every data op and residual pass adds one block with the hdr_len it carried. A group
    closes at 32 blocks or on the block that ends a bucket. A block ends the bucket when its
    length is not zero and the blocks counted since the bucket began reach it (a length
    lowered inside a bucket ends the bucket at the next block). Blocks with length zero
    neither count nor end a bucket.
    """

    def __init__(self, start_tag):
        self.beats = [start_tag & 0xFFFF]
        self.group = []
        self.bucket_count = 0

    def block(self, scale, word, length):
        self.group.append((scale, word))
        bucket_end = False
        if length != 0:
            self.bucket_count += 1
            if self.bucket_count >= length:
                bucket_end = True
                self.bucket_count = 0
        if bucket_end or len(self.group) == GROUP_BLOCKS:
            self.beats.extend(residual_beats(0, [self.group])[1:])
            self.group = []


def frame_outbound(start_tag, blocks):
    """Beats sent for blocks given as (scale, element word, hdr_len); an open group is held back."""
    framer = OutboundFramer(start_tag)
    for scale, word, length in blocks:
        framer.block(scale, word, length)
    return framer.beats, framer.group


# Pop control

class Head:
    """Head of one header FIFO as the pop control sees it."""

    def __init__(self, kind, tag, scale=0, data=0):
        self.kind = kind
        self.tag = tag & 0xFFFF
        self.scale = scale
        self.data = data

    def __repr__(self):
        return f"Head(kind={self.kind}, tag={self.tag}, scale={self.scale})"


class Action:
    def __init__(self, name, ports=(), op=None, tag=None, scale_max=None):
        self.name = name
        self.ports = tuple(ports)
        self.op = op
        self.tag = tag
        self.scale_max = scale_max

    def __repr__(self):
        return f"Action({self.name}, ports={self.ports}, op={self.op}, tag={self.tag})"


WAIT = Action("wait")


def pop_decision(heads, expected_tag, egress_free, inbound_ready, outbound_free):
    """One cycle of the pop rule.

    heads holds four Head objects or None for an empty header FIFO. expected_tag is None
    until res_start_tag has arrived after a core reset. The three counts are the egress
    slots free, inbound residuals ready and outbound slots free. A rule whose resources are
    missing is passed over, so a lower rule can act in that cycle.
    """

    # Configuration packet on port 0
    head = heads[0]
    if head is not None and head.kind in (PORT_CONFIG_WRITE, PORT_CONFIG_READ) and egress_free > 0:
        return Action("config", [0], OP_CONFIG, head.tag)

    # Type drops, lowest port first
    for port, head in enumerate(heads):
        if head is None:
            continue
        if head.kind == PORT_UNDEFINED or (port > 0 and head.kind in (PORT_CONFIG_WRITE, PORT_CONFIG_READ)):
            return Action("type_drop", [port])

    # Tag drops, any number of ports at once
    data_heads = {port: head for port, head in enumerate(heads) if head is not None and head.kind == PORT_DATA}
    stale = []
    for port, head in data_heads.items():
        behind_expected = expected_tag is not None and tag_behind(head.tag, expected_tag)
        behind_other = any(tag_behind(head.tag, other.tag) for other in data_heads.values())
        if behind_expected or behind_other:
            stale.append(port)
    if stale:
        return Action("tag_drop", stale)

    # Four equal data heads
    if expected_tag is None or len(data_heads) < PORTS:
        return WAIT
    tags = {head.tag for head in data_heads.values()}
    if len(tags) != 1:
        return WAIT
    tag = tags.pop()
    if tag == expected_tag:
        if egress_free > 0 and inbound_ready > 0 and outbound_free > 0:
            scale_max = max(head.scale for head in data_heads.values())
            return Action("pop", range(PORTS), OP_DATA, tag, scale_max)
        return WAIT
    if inbound_ready > 0 and outbound_free > 0:
        return Action("resid_pass", [], OP_RESID_PASS, expected_tag)
    return WAIT


def pop_all_arrived(port_streams, start_tag):
    """Ops that the pop control issues when every packet has arrived and no resource is short.

    port_streams holds four lists of Head. Returns the list of Action in issue order, without
    the waits.
    """
    positions = [0] * PORTS
    expected = start_tag & 0xFFFF
    actions = []
    while True:
        heads = [stream[position] if position < len(stream) else None
                 for stream, position in zip(port_streams, positions)]
        action = pop_decision(heads, expected, 1, 1, 1)
        if action is WAIT:
            return actions
        actions.append(action)
        for port in action.ports:
            positions[port] += 1
        if action.name in ("pop", "resid_pass"):
            expected = (expected + 1) % TAG_MODULUS


# Configuration registers

def identity(revision):
    return (0x415245 << 8) | (0x0B if revision == "B" else 0x0A)


class ConfigRegisters:
    """Register file as seen from the ring answers, for one revision ("A" or "B")."""

    def __init__(self, revision="A"):
        self.revision = revision
        self.bucket = 0
        self.seed = 0
        self.counters = {address: 0 for address in COUNTER_REGISTERS}

    def count(self, address, amount=1):
        self.counters[address] = min(self.counters[address] + amount, COUNTER_MAX)

    def bucket_value(self):
        return self.bucket if self.revision == "B" else self.bucket & 0xFFFF

    def access(self, address, write, data=0):
        """Execute one packet; return (ring_type, answer data, error)."""
        ring_type = 1 if write else 2
        if address == REG_ID:
            return ring_type, identity(self.revision), 0
        if address == REG_BUCKET:
            if write:
                self.bucket = data & 0x1FFFF
            return ring_type, self.bucket_value(), 0
        if address == REG_SEED:
            if write:
                self.seed = data & 0xFFFFFFFF
            return ring_type, self.seed if self.revision == "B" else 0, 0
        if address in self.counters:
            if write:
                self.counters[address] = 0
            return ring_type, self.counters[address], 0
        return ring_type, 0, 1
