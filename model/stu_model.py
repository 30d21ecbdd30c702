import copy
from dataclasses import dataclass, field

# SIZES AT LANES = 5
TILES = 8
LANES = 5
LANE_COUNT = TILES * LANES
ACCUMULATORS = 4
OUTPUTS = ACCUMULATORS * LANE_COUNT
SLICE_BITS = 36
ROW_BITS = SLICE_BITS * LANE_COUNT
ROW_MESSAGES = (ROW_BITS + 31) // 32
ROWS = 256
GROUPS = 256
PASS_GROUPS_MAX = 64

CANONICAL_NAN = 0x7FC00000
POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000

NAN = "nan"
INFINITY = "inf"
ZERO = "zero"
FINITE = "finite"


# OPERAND DECODE

@dataclass(frozen=True)
class Value:
    kind: str
    sign: int = 0
    significand: int = 0  # magnitude is significand * 2**exponent
    exponent: int = 0


def decode(bits, exponent_bits, fraction_bits):
    sign = bits >> (exponent_bits + fraction_bits) & 1
    biased = bits >> fraction_bits & ((1 << exponent_bits) - 1)
    fraction = bits & ((1 << fraction_bits) - 1)
    bias = (1 << (exponent_bits - 1)) - 1
    if biased == (1 << exponent_bits) - 1:
        if fraction:
            return Value(NAN)
        return Value(INFINITY, sign)

    # Subnormal inputs are flushed to a zero that keeps the sign.
    if biased == 0:
        return Value(ZERO, sign)

    significand = (1 << fraction_bits) | fraction
    return Value(FINITE, sign, significand, biased - bias - fraction_bits)


def decode_bf16(bits):
    return decode(bits & 0xFFFF, 8, 7)


def decode_fp32(bits):
    return decode(bits & 0xFFFFFFFF, 8, 23)


def is_zero_bf16(bits):
    return bits & 0x7FFF == 0


# EXACT PRODUCT

def multiply(left, right):
    sign = left.sign ^ right.sign
    if left.kind == NAN or right.kind == NAN:
        return Value(NAN)
    if left.kind == INFINITY or right.kind == INFINITY:
        if left.kind == ZERO or right.kind == ZERO:
            return Value(NAN)
        return Value(INFINITY, sign)
    if left.kind == ZERO or right.kind == ZERO:
        return Value(ZERO, sign)
    return Value(FINITE, sign, left.significand * right.significand, left.exponent + right.exponent)


# SINGLE ROUNDING TO FP32

def round_fp32(sign, significand, exponent):
    width = significand.bit_length()
    if width > 24:
        shift = width - 24
        kept = significand >> shift
        remainder = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            shift += 1
        exponent += shift
    else:
        kept = significand << (24 - width)
        exponent -= 24 - width

    # Tininess is judged after rounding, so a sum that rounds up to 2**-126 stays normal.
    leading = exponent + 23
    if leading > 127:
        return sign << 31 | 0x7F800000
    if leading < -126:
        return sign << 31
    return sign << 31 | (leading + 127) << 23 | (kept & 0x7FFFFF)


def add3(accumulator, first, second):
    operands = (accumulator, first, second)
    if any(operand.kind == NAN for operand in operands):
        return CANONICAL_NAN

    infinite_signs = {operand.sign for operand in operands if operand.kind == INFINITY}
    if len(infinite_signs) == 2:
        return CANONICAL_NAN
    if infinite_signs:
        return infinite_signs.pop() << 31 | 0x7F800000

    finite = [operand for operand in operands if operand.kind == FINITE]
    if finite:
        base = min(operand.exponent for operand in finite)
        total = 0
        for operand in finite:
            term = operand.significand << (operand.exponent - base)
            total += -term if operand.sign else term
        if total:
            return round_fp32(int(total < 0), abs(total), base)

    # An exact zero is +0 unless all three operands are -0.
    if all(operand.kind == ZERO and operand.sign for operand in operands):
        return NEGATIVE_ZERO
    return POSITIVE_ZERO


def multiply_add(accumulator_bits, weight0, activation0, weight1, activation1):
    first = multiply(decode_bf16(weight0), decode_bf16(activation0))
    second = multiply(decode_bf16(weight1), decode_bf16(activation1))
    return add3(decode_fp32(accumulator_bits), first, second)


# LANE STEP

def row_slice(row, lane):
    return row >> (SLICE_BITS * lane) & ((1 << SLICE_BITS) - 1)


def make_slice(weight0, weight1, position0, position1):
    return (position1 & 3) << 34 | (position0 & 3) << 32 | (weight1 & 0xFFFF) << 16 | (weight0 & 0xFFFF)


def split_slice(bits):
    return bits & 0xFFFF, bits >> 16 & 0xFFFF, bits >> 32 & 3, bits >> 34 & 3


def lane_step(accumulator_bits, slice_bits, group):
    weight0, weight1, position0, position1 = split_slice(slice_bits)
    return multiply_add(accumulator_bits, weight0, group[position0], weight1, group[position1])


# PASS

@dataclass
class PassConfig:
    act_base: int = 0
    pass_groups: int = 1
    wgt_base: int = 0
    keep: bool = False


@dataclass
class PassResult:
    accumulators: list
    outputs: list  # drain order, None for a kept pass
    skipped: int
    slots: int


def output_index(lane, k):
    return ACCUMULATORS * lane + k


def weight_row(config, group_index, k):
    return config.wgt_base + ACCUMULATORS * (group_index - config.act_base) + k


def run_pass(rows, groups, config, accumulators=None):
    """Run one pass over the activation buffer.

    `rows` maps a weight row address to its 1,440-bit value, and `groups`
    holds the buffer's groups by index, with None for a group that was never
    written (its map bit is clear). A zero group is treated as unwritten.
    """
    if accumulators is None:
        accumulators = [POSITIVE_ZERO] * OUTPUTS
    accumulators = list(accumulators)
    if not 1 <= config.pass_groups <= PASS_GROUPS_MAX:
        raise ValueError(f"pass_groups {config.pass_groups} outside 1..{PASS_GROUPS_MAX}")

    skipped = 0
    slots = 0
    for group_index in range(config.act_base, config.act_base + config.pass_groups):
        group = groups[group_index] if group_index < len(groups) else None
        if group is None or all(is_zero_bf16(value) for value in group):
            skipped += 1
            continue
        for k in range(ACCUMULATORS):
            row = rows[weight_row(config, group_index, k)]
            slots += 1
            for lane in range(LANE_COUNT):
                output = output_index(lane, k)
                accumulators[output] = lane_step(accumulators[output], row_slice(row, lane), group)

    if config.keep:
        return PassResult(accumulators, None, skipped, slots)
    return PassResult([POSITIVE_ZERO] * OUTPUTS, accumulators, skipped, slots)


# MESSAGE PACKING

def row_messages(row):
    return [row >> (32 * message) & 0xFFFFFFFF for message in range(ROW_MESSAGES)]


def row_from_messages(messages):
    row = 0
    for message, word in enumerate(messages):
        row |= (word & 0xFFFFFFFF) << (32 * message)
    return row


def group_messages(group):
    return [group[1] << 16 | group[0], group[3] << 16 | group[2]]


def group_from_messages(first, second):
    return (first & 0xFFFF, first >> 16 & 0xFFFF, second & 0xFFFF, second >> 16 & 0xFFFF)


# UNIT AT MESSAGE LEVEL

WORD_BITS = 128
WORD_MESSAGES = WORD_BITS // 32
ROW_WORDS = (ROW_MESSAGES + WORD_MESSAGES - 1) // WORD_MESSAGES  # one word a weight macro
VECTOR_GROUPS_MAX = 256


class ConfigError(ValueError):
    pass


class UnknownWeights(LookupError):
    pass


@dataclass(frozen=True)
class Config:
    load: bool = False
    keep: bool = False
    vec_groups: int = 64
    pass_groups: int = 64
    act_base: int = 0
    wgt_base: int = 0
    load_rows: int = 256

    def check(self):
        if self.load:
            if not 1 <= self.load_rows <= ROWS:
                raise ConfigError(f"LOAD_ROWS {self.load_rows} outside 1..{ROWS}")
            if not 0 <= self.wgt_base or self.wgt_base + self.load_rows > ROWS:
                raise ConfigError(f"load of {self.load_rows} rows from {self.wgt_base} passes row {ROWS - 1}")
            return
        if not 1 <= self.vec_groups <= VECTOR_GROUPS_MAX:
            raise ConfigError(f"VEC_GROUPS {self.vec_groups} outside 1..{VECTOR_GROUPS_MAX}")
        if not 1 <= self.pass_groups <= PASS_GROUPS_MAX:
            raise ConfigError(f"PASS_GROUPS {self.pass_groups} outside 1..{PASS_GROUPS_MAX}")
        if not 0 <= self.act_base or self.act_base + self.pass_groups > self.vec_groups:
            raise ConfigError(f"pass window {self.act_base}+{self.pass_groups} past VEC_GROUPS {self.vec_groups}")
        if not 0 <= self.wgt_base or self.wgt_base + ACCUMULATORS * self.pass_groups > ROWS:
            raise ConfigError(f"pass rows from {self.wgt_base} pass row {ROWS - 1}")


@dataclass(frozen=True)
class Discard:
    pass


@dataclass(frozen=True)
class Reset:
    pass


@dataclass
class ActivationBuffer:
    groups: list = field(default_factory=lambda: [None] * VECTOR_GROUPS_MAX)
    filling: bool = False
    full: bool = False

    def clear(self):
        self.groups = [None] * VECTOR_GROUPS_MAX
        self.filling = False
        self.full = False


class WeightMemory:
    """Rows kept as 128-bit macro words, so a cut-off load leaves whole words only."""

    def __init__(self):
        self.words = {}

    def write(self, row, word, value):
        self.words[(row, word)] = value

    def __getitem__(self, row):
        value = 0
        for word in range(ROW_WORDS):
            if (row, word) not in self.words:
                raise UnknownWeights(f"row {row} word {word} was never loaded")
            value |= self.words[(row, word)] << (WORD_BITS * word)

        # The last macro's word is only partly used.
        return value & ((1 << ROW_BITS) - 1)


class Unit:
    def __init__(self):
        self.weights = WeightMemory()
        self.egress = []
        self.held = []  # refused messages, still offered by the router
        self.reset()

    # RESET

    def reset(self):
        self.applied = None
        self.pending = None
        self.weights_ready = False
        self.kept = False
        self.accumulators = [POSITIVE_ZERO] * OUTPUTS
        self.buffers = [ActivationBuffer(), ActivationBuffer()]
        self.fill_target = 0
        self.full_order = []
        self.half_group = None
        self.group_index = 0
        self.load_messages = 0
        self.load_word = []
        self.load_closed = False
        self.skip_count = 0
        self.pass_count = 0
        self.pass_rows = 0

    # APB SIDE

    def commit(self, config):
        if self.pending is not None:
            raise ConfigError("a commit is already pending")
        config.check()
        self.pending = config
        self.advance()

    def discard(self):
        self.half_group = None
        if self.applied is not None and self.applied.load:
            if self.load_messages < self.applied.load_rows * ROW_MESSAGES:
                self.load_word = []
                self.load_closed = True
        else:
            buffer = self.buffers[self.fill_target]
            if buffer.filling:
                buffer.clear()
            self.group_index = 0
        self.advance()

    def status(self):
        bits = 0
        bits |= int(self.applied is not None) << 0
        bits |= int(self.pending is not None) << 1
        bits |= int(self.applied is not None and self.applied.load) << 3
        bits |= int(self.weights_ready) << 4
        busy = any(buffer.filling or buffer.full for buffer in self.buffers)
        bits |= int(busy) << 5
        bits |= int(self.buffers[0].full) << 6
        bits |= int(self.buffers[1].full) << 7
        bits |= int(self.kept) << 8
        return bits

    # INGRESS

    def ready(self):
        if self.applied is None:
            return False
        if self.applied.load:
            return not self.load_closed and self.load_messages < self.applied.load_rows * ROW_MESSAGES
        buffer = self.buffers[self.fill_target]
        return buffer.filling or not buffer.full

    def receive(self, message):
        if not self.ready():
            return False
        if self.applied.load:
            self.receive_weight(message & 0xFFFFFFFF)
        else:
            self.receive_activation(message & 0xFFFFFFFF)
        self.advance()
        return True

    def receive_weight(self, message):
        self.load_word.append(message)
        self.load_messages += 1
        row, row_message = divmod(self.load_messages - 1, ROW_MESSAGES)

        # A row ends in a short word (one message at five lanes), written to the last macro.
        if len(self.load_word) == WORD_MESSAGES or row_message == ROW_MESSAGES - 1:
            value = 0
            for index, part in enumerate(self.load_word):
                value |= part << (32 * index)
            self.weights.write(self.applied.wgt_base + row, row_message // WORD_MESSAGES, value)
            self.load_word = []
        if self.load_messages == self.applied.load_rows * ROW_MESSAGES:
            self.weights_ready = True

    def receive_activation(self, message):
        buffer = self.buffers[self.fill_target]
        if not buffer.filling:
            buffer.clear()
            buffer.filling = True
            self.group_index = 0
        if self.half_group is None:
            self.half_group = message
            return
        group = group_from_messages(self.half_group, message)
        self.half_group = None
        if all(is_zero_bf16(value) for value in group):
            self.skip_count += 1
        else:
            buffer.groups[self.group_index] = group
        self.group_index += 1
        if self.group_index == self.applied.vec_groups:
            buffer.filling = False
            buffer.full = True
            self.full_order.append(self.fill_target)
            self.fill_target ^= 1
            self.group_index = 0

    # CORE

    def clean_boundary(self):
        if self.applied is None:
            return True
        if self.applied.load:
            return self.load_messages in (0, self.applied.load_rows * ROW_MESSAGES) or self.load_closed
        return not any(buffer.filling for buffer in self.buffers) and self.half_group is None and not self.pass_pending()

    def pass_pending(self):
        return self.applied is not None and not self.applied.load and self.weights_ready and bool(self.full_order)

    def advance(self):
        while True:
            if self.pass_pending():
                self.run_head_pass()
                continue
            if self.pending is not None and self.clean_boundary():
                self.apply(self.pending)
                continue
            return

    def apply(self, config):
        self.applied = config
        self.pending = None
        if config.load:
            self.weights_ready = False
            self.load_messages = 0
            self.load_word = []
            self.load_closed = False

    def run_head_pass(self):
        config = self.applied
        head = self.full_order[0]
        continuing = self.kept
        self.kept = False
        window = PassConfig(config.act_base, config.pass_groups, config.wgt_base, config.keep)
        result = run_pass(self.weights, self.buffers[head].groups, window, self.accumulators)
        self.accumulators = result.accumulators
        self.pass_count += 1
        if result.slots:
            self.pass_rows = result.slots
        if config.keep:
            self.kept = True
            self.weights_ready = False
            return
        self.egress.extend(result.outputs)
        self.buffers[head].clear()
        self.full_order.pop(0)
        if continuing:
            self.weights_ready = False

    # EVENT STREAM

    def feed(self, events):
        """Take messages, commits, discards and resets in order; return the egress words they cause.

        A refused message is held, as the router would hold it, and offered
        again after each later event, ahead of any newer message.
        """
        start = len(self.egress)
        for event in events:
            if isinstance(event, Config):
                self.commit(event)
            elif isinstance(event, Discard):
                self.discard()
            elif isinstance(event, Reset):
                self.reset()
            else:
                self.held.append(event)
            while self.held and self.receive(self.held[0]):
                self.held.pop(0)
        return self.egress[start:]


# RELEASES AND REGISTERS

IDENTIFICATION = {"1.1": 0x53545501, "1.2": 0x53545502}
REGISTER_MAP = {
    "1.1": {0x000: "ID", 0x004: "CTRL", 0x008: "STATUS", 0x010: "MODE", 0x014: "VEC_GROUPS",
            0x018: "PASS_GROUPS", 0x01C: "ACT_BASE", 0x020: "WGT_BASE", 0x024: "LOAD_ROWS",
            0x030: "SKIP_COUNT", 0x034: "PASS_COUNT", 0x038: "PASS_CYCLES"},
}
REGISTER_MAP["1.2"] = {**REGISTER_MAP["1.1"], 0x03C: "DRAIN_STALLS"}


# EGRESS STALLS
# Release 1.2 counts the clk edges at which tx_valid is high and tx_ready
# low. The count is taken from registered copies of both, so a stall at
# edge e is in the core's count from edge e + 2 on.

COUNTER_MASK = (1 << 32) - 1
STALL_LAG = 2


class StallCounter:
    def __init__(self):
        self.reset()

    def reset(self):
        self.edge = 0
        self.stall_edges = []
        self.base = 0  # count carried in ahead of the first edge, for tests of the wrap

    def clock(self, tx_valid, tx_ready):
        """Take one clk edge of the egress port; return True for a transfer."""
        self.edge += 1
        if tx_valid and not tx_ready:
            self.stall_edges.append(self.edge)
        return bool(tx_valid and tx_ready)

    def count_at(self, edge):
        """The core's count just after `edge`."""
        stalls = sum(1 for stall in self.stall_edges if stall + STALL_LAG <= edge)
        return (self.base + stalls) & COUNTER_MASK

    def count(self):
        return self.count_at(self.edge)


# RACES
# A commit can meet any message of a vector, and a discard the last message
# of a vector or of a load, in the cycles in which the core first sees the
# request. Either order is allowed, and nothing else. Against a later message
# of a vector both orders of a commit give the same unit.

def race_outcomes(unit, request, message):
    """Return the unit after `request` (a Config or Discard) then `message`, and after the reverse order."""
    request_first = copy.deepcopy(unit)
    request_first.feed([request, message])
    message_first = copy.deepcopy(unit)
    message_first.feed([message, request])
    return request_first, message_first
