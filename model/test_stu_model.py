import random
from fractions import Fraction
from pathlib import Path

import pytest

import stu_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def read_arith_cases():
    cases = []
    for number, line in enumerate((CASES / "arith_cases.txt").read_text().splitlines(), 1):
        text, _, comment = line.partition("#")
        fields = text.split()
        if not fields:
            continue
        assert len(fields) == 6, f"line {number}: expected six hex fields"
        values = [int(field, 16) for field in fields]
        cases.append(pytest.param(*values, id=f"line{number}: {comment.strip()}"))
    return cases


# ARITHMETIC CASES

@pytest.mark.parametrize("accumulator, weight0, activation0, weight1, activation1, expected", read_arith_cases())
def test_arith_case(accumulator, weight0, activation0, weight1, activation1, expected):
    result = model.multiply_add(accumulator, weight0, activation0, weight1, activation1)
    assert result == expected, f"got {result:08X}, expected {expected:08X}"


def test_arith_file_is_not_empty():
    assert len(read_arith_cases()) > 60


def test_products_commute_in_the_sum():
    for accumulator, weight0, activation0, weight1, activation1, _ in [case.values for case in read_arith_cases()]:
        straight = model.multiply_add(accumulator, weight0, activation0, weight1, activation1)
        swapped = model.multiply_add(accumulator, weight1, activation1, weight0, activation0)
        assert straight == swapped


# RANDOM FINITE SUMS AGAINST EXACT FRACTIONS

def fraction_of(bits, exponent_bits, fraction_bits):
    sign = -1 if bits >> (exponent_bits + fraction_bits) & 1 else 1
    biased = bits >> fraction_bits & ((1 << exponent_bits) - 1)
    if biased == 0:
        return Fraction(0), sign
    significand = (1 << fraction_bits) | bits & ((1 << fraction_bits) - 1)
    bias = (1 << (exponent_bits - 1)) - 1
    return sign * Fraction(significand) * Fraction(2) ** (biased - bias - fraction_bits), sign


def reference_sum(accumulator, weight0, activation0, weight1, activation1):
    acc, acc_sign = fraction_of(accumulator, 8, 23)
    values = [fraction_of(bits, 8, 7) for bits in (weight0, activation0, weight1, activation1)]
    first = values[0][0] * values[1][0]
    second = values[2][0] * values[3][0]
    total = acc + first + second
    if total == 0:
        all_negative = acc_sign < 0 and values[0][1] * values[1][1] < 0 and values[2][1] * values[3][1] < 0
        return 0x80000000 if all_negative else 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    exponent = 0
    while magnitude >= 2 ** (exponent + 1):
        exponent += 1
    while magnitude < 2 ** exponent:
        exponent -= 1
    scaled = round(magnitude / Fraction(2) ** (exponent - 23))  # round() on a Fraction ties to even
    if scaled == 1 << 24:
        scaled >>= 1
        exponent += 1
    if exponent > 127:
        return sign << 31 | 0x7F800000
    if exponent < -126:
        return sign << 31
    return sign << 31 | (exponent + 127) << 23 | scaled & 0x7FFFFF


def random_bf16(generator):
    sign = generator.getrandbits(1) << 15
    exponent = generator.choice([0, 1, 2, 60, 64, 100, 120, 127, 128, 130, 190, 250, 253, 254])
    exponent = min(254, max(0, exponent + generator.randint(-3, 3)))
    return sign | exponent << 7 | generator.getrandbits(7)


def random_fp32(generator):
    if generator.random() < 0.1:
        return generator.choice([0, 0x80000000])
    sign = generator.getrandbits(1) << 31
    exponent = generator.choice([1, 2, 100, 127, 128, 150, 200, 253, 254])
    return sign | exponent << 23 | generator.getrandbits(23)


def test_random_finite_sums_match_fractions():
    generator = random.Random(20260)
    for _ in range(4000):
        operands = (random_fp32(generator), *(random_bf16(generator) for _ in range(4)))
        assert model.multiply_add(*operands) == reference_sum(*operands), " ".join(f"{value:X}" for value in operands)


def test_random_near_cancellation_matches_fractions():
    # Products that nearly cancel the accumulator reach the deep normalization shifts.
    generator = random.Random(7)
    for _ in range(4000):
        weight = 0x3F00 | generator.getrandbits(8)
        activation = 0x3F00 | generator.getrandbits(8)
        product = model.multiply(model.decode_bf16(weight), model.decode_bf16(activation))
        accumulator = model.round_fp32(0, product.significand, product.exponent) ^ generator.getrandbits(3)
        operands = (accumulator, weight | 0x8000, activation, random_bf16(generator), 0x3F80)
        assert model.multiply_add(*operands) == reference_sum(*operands), " ".join(f"{value:X}" for value in operands)


# DECODE

@pytest.mark.parametrize("bits, kind, sign", [
    (0x0000, model.ZERO, 0),
    (0x8000, model.ZERO, 1),
    (0x0001, model.ZERO, 0),
    (0x807F, model.ZERO, 1),
    (0x0080, model.FINITE, 0),
    (0x7F80, model.INFINITY, 0),
    (0xFF80, model.INFINITY, 1),
    (0x7F81, model.NAN, 0),
    (0xFFC0, model.NAN, 0),
])
def test_decode_bf16(bits, kind, sign):
    value = model.decode_bf16(bits)
    assert (value.kind, value.sign) == (kind, sign)


def test_zero_group_test_keeps_subnormals():
    assert model.is_zero_bf16(0x0000)
    assert model.is_zero_bf16(0x8000)
    assert not model.is_zero_bf16(0x0001)
    assert not model.is_zero_bf16(0x8040)


# LANE STEP

def test_slice_fields():
    bits = model.make_slice(0x1234, 0xABCD, 2, 3)
    assert bits == 0xEABCD1234
    assert model.split_slice(bits) == (0x1234, 0xABCD, 2, 3)


def test_lane_step_selects_by_position():
    group = (0x3F80, 0x4000, 0x4040, 0x4080)  # 1, 2, 3, 4
    assert model.lane_step(0, model.make_slice(0x3F80, 0x3F80, 1, 3), group) == 0x40C00000  # 2 + 4
    assert model.lane_step(0, model.make_slice(0x3F80, 0x3F80, 2, 2), group) == 0x40C00000  # 3 + 3
    assert model.lane_step(0x3F800000, model.make_slice(0x3F80, 0xBF80, 0, 0), group) == 0x3F800000


def test_unselected_nan_is_ignored():
    group = (0x3F80, 0x7FC0, 0x7F80, 0x3F80)
    assert model.lane_step(0, model.make_slice(0x4000, 0x4000, 0, 3), group) == 0x40800000


# PASS

def dense_rows(slices_by_row):
    rows = {}
    for row_address, slices in slices_by_row.items():
        row = 0
        for lane, bits in enumerate(slices):
            row |= bits << (model.SLICE_BITS * lane)
        rows[row_address] = row
    return rows


def uniform_rows(count, weight0, weight1, position0=0, position1=0, base=0):
    bits = model.make_slice(weight0, weight1, position0, position1)
    return dense_rows({base + row: [bits] * model.LANE_COUNT for row in range(count)})


def test_row_layout_reaches_each_output():
    # Lane j, row k gets weight j + 1 on activation 1.0, so output 4j + k counts up.
    slices_by_row = {}
    for k in range(4):
        slices_by_row[k] = [model.make_slice(bf16_of_int(4 * lane + k + 1), 0, 0, 0) for lane in range(model.LANE_COUNT)]
    result = model.run_pass(dense_rows(slices_by_row), [(0x3F80, 0, 0, 0)], model.PassConfig(pass_groups=1))
    expected = [fp32_of_int(output + 1) for output in range(model.OUTPUTS)]
    assert result.outputs == expected
    assert result.accumulators == [0] * model.OUTPUTS


def bf16_of_int(number):
    return fp32_of_int(number) >> 16


def fp32_of_int(number):
    exponent = number.bit_length() - 1
    return (exponent + 127) << 23 | (number << (23 - exponent)) & 0x7FFFFF


def test_fp32_of_int_helper():
    assert fp32_of_int(1) == 0x3F800000
    assert fp32_of_int(3) == 0x40400000
    assert fp32_of_int(128) == 0x43000000


def test_groups_accumulate_in_order():
    rows = uniform_rows(12, 0x3F80, 0x0000)
    groups = [(0x3F80, 0, 0, 0), (0x4000, 0, 0, 0), (0x4040, 0, 0, 0)]
    result = model.run_pass(rows, groups, model.PassConfig(pass_groups=3))
    assert result.outputs == [0x40C00000] * model.OUTPUTS  # 1 + 2 + 3
    assert result.slots == 12
    assert result.skipped == 0


def test_zero_group_is_skipped_with_its_rows():
    rows = uniform_rows(4, 0x3F80, 0x0000)
    rows.update(uniform_rows(4, 0x7FC0, 0x7FC0, base=4))  # a NaN would show if group 1 ran
    rows.update(uniform_rows(4, 0x4000, 0x0000, base=8))
    groups = [(0x3F80, 0, 0, 0), (0x8000, 0x0000, 0x8000, 0x0000), (0x3F80, 0, 0, 0)]
    result = model.run_pass(rows, groups, model.PassConfig(pass_groups=3))
    assert result.outputs == [0x40400000] * model.OUTPUTS
    assert result.skipped == 1
    assert result.slots == 8


def test_skipped_group_keeps_negative_zero():
    # Group 0 flushes to -0, group 1 is zero and skipped, so -0 stays.
    rows = uniform_rows(4, 0x8080, 0x1A00, 0, 1)
    rows.update(uniform_rows(4, 0x0000, 0x0000, base=4))
    groups = [(0x3F80, 0x1A00, 0, 0), (0, 0, 0, 0)]
    result = model.run_pass(rows, groups, model.PassConfig(pass_groups=2))
    assert result.outputs == [model.NEGATIVE_ZERO] * model.OUTPUTS


def test_subnormal_group_runs():
    # Same start, but group 1 is a subnormal, runs, and +0 - 0 gives +0.
    rows = uniform_rows(4, 0x8080, 0x1A00, 0, 1)
    rows.update(uniform_rows(4, 0x3F80, 0xBF80, base=4))
    groups = [(0x3F80, 0x1A00, 0, 0), (0x0001, 0, 0, 0)]
    result = model.run_pass(rows, groups, model.PassConfig(pass_groups=2))
    assert result.outputs == [model.POSITIVE_ZERO] * model.OUTPUTS
    assert result.skipped == 0


def test_pass_with_no_nonzero_group_drains_zeros():
    result = model.run_pass({}, [(0, 0, 0x8000, 0)] * 3, model.PassConfig(pass_groups=3))
    assert result.outputs == [model.POSITIVE_ZERO] * model.OUTPUTS
    assert result.skipped == 3
    assert result.slots == 0


def test_keep_carries_into_next_pass():
    rows = uniform_rows(8, 0x3F80, 0x0000)
    groups = [(0x3F80, 0, 0, 0), (0x4000, 0, 0, 0)]
    first = model.run_pass(rows, groups, model.PassConfig(pass_groups=1, keep=True))
    assert first.outputs is None
    assert first.accumulators == [0x3F800000] * model.OUTPUTS
    second = model.run_pass(rows, groups, model.PassConfig(act_base=1, pass_groups=1, wgt_base=4), first.accumulators)
    assert second.outputs == [0x40400000] * model.OUTPUTS
    assert second.accumulators == [0] * model.OUTPUTS


def test_kept_pass_with_no_nonzero_group_drains_kept_sums():
    kept = [0x3F800000] * model.OUTPUTS
    result = model.run_pass({}, [(0, 0, 0, 0)], model.PassConfig(pass_groups=1), kept)
    assert result.outputs == kept


def test_act_base_and_wgt_base_select_rows():
    rows = uniform_rows(4, 0x7FC0, 0x7FC0)
    rows.update(uniform_rows(4, 0x4000, 0x0000, base=20))
    groups = [None] * 10 + [(0x3F80, 0, 0, 0)]
    result = model.run_pass(rows, groups, model.PassConfig(act_base=10, pass_groups=1, wgt_base=20))
    assert result.outputs == [0x40000000] * model.OUTPUTS


def test_pass_groups_limits():
    with pytest.raises(ValueError):
        model.run_pass({}, [], model.PassConfig(pass_groups=0))
    with pytest.raises(ValueError):
        model.run_pass({}, [], model.PassConfig(pass_groups=65))


# MESSAGES

def test_row_messages_round_trip():
    row = int.from_bytes(bytes(range(180)), "little")
    messages = model.row_messages(row)
    assert len(messages) == 45
    assert messages[0] == 0x03020100
    assert model.row_from_messages(messages) == row


def test_sizes_at_five_lanes():
    assert (model.LANE_COUNT, model.OUTPUTS, model.ROW_BITS) == (40, 160, 1440)
    assert model.ROW_MESSAGES == 45
    assert model.ROW_WORDS == 12


def test_last_macro_word_holds_the_row_tail():
    # Message 44 alone fills macro 11's word, which holds row bits 1,408 to 1,439.
    row = int.from_bytes(bytes((7 * index + 3) & 0xFF for index in range(180)), "little")
    unit = model.Unit()
    unit.feed([model.Config(load=True, wgt_base=9, load_rows=1)] + model.row_messages(row))
    assert unit.weights_ready
    assert unit.weights.words[(9, 11)] == row >> 1408
    assert unit.weights[9] == row


def test_group_messages_order():
    assert model.group_messages((0x1111, 0x2222, 0x3333, 0x4444)) == [0x22221111, 0x44443333]
    assert model.group_from_messages(0x22221111, 0x44443333) == (0x1111, 0x2222, 0x3333, 0x4444)


# UNIT AT MESSAGE LEVEL

ONE = 0x3F80
TWO = 0x4000


def load_events(rows, wgt_base=0):
    events = [model.Config(load=True, wgt_base=wgt_base, load_rows=len(rows))]
    for row in rows:
        events.extend(model.row_messages(row))
    return events


def vector_events(groups):
    events = []
    for group in groups:
        events.extend(model.group_messages(group))
    return events


def uniform_row(weight0, weight1=0, position0=0, position1=0):
    bits = model.make_slice(weight0, weight1, position0, position1)
    return sum(bits << (model.SLICE_BITS * lane) for lane in range(model.LANE_COUNT))


def compute(groups, pass_groups=None, act_base=0, wgt_base=0, keep=False):
    return model.Config(vec_groups=groups, pass_groups=pass_groups or groups, act_base=act_base, wgt_base=wgt_base, keep=keep)


def test_unit_load_then_pass():
    unit = model.Unit()
    rows = [uniform_row(ONE)] * 4 + [uniform_row(TWO)] * 4
    egress = unit.feed(load_events(rows) + [compute(2)] + vector_events([(ONE, 0, 0, 0), (TWO, 0, 0, 0)]))
    assert egress == [0x40A00000] * model.OUTPUTS  # 1 + 2*2
    assert unit.pass_count == 1
    assert unit.pass_rows == 8
    assert unit.weights_ready


def test_unit_refuses_before_any_commit():
    unit = model.Unit()
    assert not unit.ready()
    assert not unit.receive(0x3F803F80)
    unit.feed([0x3F803F80])
    assert unit.held == [0x3F803F80]


def test_unit_load_refuses_extra_messages():
    unit = model.Unit()
    unit.feed(load_events([uniform_row(ONE)]))
    assert unit.weights_ready
    assert not unit.ready()
    assert unit.status() & 0x19 == 0x19  # configured, load mode, weights ready


def test_unit_skip_count_and_zero_group_rows():
    unit = model.Unit()
    rows = [uniform_row(ONE)] * 4 + [uniform_row(0x7FC0, 0x7FC0)] * 4 + [uniform_row(TWO)] * 4
    events = load_events(rows) + [compute(3)]
    events += vector_events([(ONE, 0, 0, 0), (0x8000, 0x8000, 0, 0), (ONE, 0, 0, 0)])
    assert unit.feed(events) == [0x40400000] * model.OUTPUTS
    assert unit.skip_count == 1
    assert unit.pass_rows == 8


def test_unit_all_zero_vector_still_drains():
    unit = model.Unit()
    events = load_events([uniform_row(ONE)] * 4) + [compute(1)] + vector_events([(0, 0x8000, 0, 0)])
    assert unit.feed(events) == [model.POSITIVE_ZERO] * model.OUTPUTS
    assert unit.pass_rows == 0


def test_unit_compute_without_weights_takes_two_vectors():
    unit = model.Unit()
    events = [compute(1)] + vector_events([(ONE, 0, 0, 0), (TWO, 0, 0, 0), (ONE, ONE, 0, 0)])
    assert unit.feed(events) == []
    assert unit.held == model.group_messages((ONE, ONE, 0, 0))
    assert unit.status() >> 6 & 3 == 3


def test_unit_load_behind_waiting_vectors():
    unit = model.Unit()
    assert unit.feed([compute(1)] + vector_events([(ONE, 0, 0, 0), (TWO, 0, 0, 0)])) == []

    # The load is applied at once, then compute runs both vectors in the order they filled.
    egress = unit.feed(load_events([uniform_row(ONE)] * 4) + [compute(1)])
    assert egress == [0x3F800000] * model.OUTPUTS + [0x40000000] * model.OUTPUTS
    assert unit.status() >> 6 & 3 == 0


def test_unit_two_slice_layer_with_keep():
    unit = model.Unit()
    slice0 = [uniform_row(ONE)] * 4
    slice1 = [uniform_row(TWO)] * 4
    events = load_events(slice0) + [compute(2, pass_groups=1, keep=True)]
    events += vector_events([(ONE, 0, 0, 0), (0x4040, 0, 0, 0)])
    assert unit.feed(events) == []
    assert unit.kept
    assert not unit.weights_ready

    egress = unit.feed(load_events(slice1) + [compute(2, pass_groups=1, act_base=1)])
    assert egress == [0x40E00000] * model.OUTPUTS  # 1*1 + 2*3
    assert not unit.kept
    assert not unit.weights_ready  # a continuing pass clears the mark


def test_unit_next_vector_waits_behind_kept_slice():
    unit = model.Unit()
    events = load_events([uniform_row(ONE)] * 4) + [compute(2, pass_groups=1, keep=True)]
    events += vector_events([(ONE, 0, 0, 0), (TWO, 0, 0, 0)])
    events += vector_events([(0x4040, 0, 0, 0), (ONE, 0, 0, 0)])
    assert unit.feed(events) == []
    assert unit.status() >> 6 & 3 == 3

    events = load_events([uniform_row(ONE)] * 4) + [compute(2, pass_groups=1, act_base=1)]
    assert unit.feed(events) == [0x40400000] * model.OUTPUTS  # kept 1 + 2
    assert unit.status() >> 6 & 3 == 2  # second vector waits for a load

    events = load_events([uniform_row(ONE)] * 4) + [compute(2, pass_groups=1)]
    assert unit.feed(events) == [0x40400000] * model.OUTPUTS  # fresh 3


def test_unit_weights_stay_ready_across_plain_passes():
    unit = model.Unit()
    events = load_events([uniform_row(ONE)] * 4) + [compute(1)]
    events += vector_events([(ONE, 0, 0, 0), (TWO, 0, 0, 0), (0x4040, 0, 0, 0)])
    outputs = model.OUTPUTS
    assert unit.feed(events) == [0x3F800000] * outputs + [0x40000000] * outputs + [0x40400000] * outputs
    assert unit.weights_ready


def test_unit_commit_waits_for_partial_vector():
    unit = model.Unit()
    unit.feed(load_events([uniform_row(ONE)] * 8) + [compute(2)])
    unit.feed(vector_events([(ONE, 0, 0, 0)]))
    unit.commit(compute(1))
    assert unit.status() & 2
    with pytest.raises(model.ConfigError):
        unit.commit(compute(1))
    egress = unit.feed(vector_events([(TWO, 0, 0, 0)]))
    assert egress == [0x40400000] * model.OUTPUTS  # ran as a two-group vector
    assert unit.applied == compute(1)


def test_unit_discard_drops_partial_vector():
    unit = model.Unit()
    unit.feed(load_events([uniform_row(ONE)] * 8) + [compute(2)])
    unit.feed(vector_events([(TWO, 0, 0, 0)]) + [0x3F80])
    unit.discard()
    egress = unit.feed(vector_events([(ONE, 0, 0, 0), (ONE, 0, 0, 0)]))
    assert egress == [0x40000000] * model.OUTPUTS


def test_unit_discard_ends_load():
    unit = model.Unit()
    row = uniform_row(ONE)
    unit.feed([model.Config(load=True, load_rows=4)] + model.row_messages(row)[:10])
    unit.discard()
    assert not unit.ready()
    assert not unit.weights_ready
    with pytest.raises(model.UnknownWeights):
        unit.weights[0]


def test_unit_cut_off_load_keeps_whole_words():
    unit = model.Unit()
    unit.feed([model.Config(load=True, load_rows=1)] + [0x11111111] * model.ROW_MESSAGES)
    unit.feed([model.Config(load=True, load_rows=1)] + [0x22222222] * 6 + [model.Discard()])
    row = unit.weights[0]
    assert row & 0xFFFFFFFF == 0x22222222  # first macro word rewritten
    assert row >> 128 & 0xFFFFFFFF == 0x11111111  # half word dropped


def test_unit_config_ranges():
    unit = model.Unit()
    for config in [
        model.Config(load=True, wgt_base=200, load_rows=57),
        model.Config(load=True, load_rows=0),
        model.Config(vec_groups=257),
        model.Config(vec_groups=64, pass_groups=65),
        model.Config(vec_groups=64, pass_groups=32, act_base=33),
        model.Config(vec_groups=64, pass_groups=32, wgt_base=129),
    ]:
        with pytest.raises(model.ConfigError):
            unit.commit(config)
    unit.commit(model.Config(vec_groups=64, pass_groups=32, act_base=32, wgt_base=128))
    assert unit.status() & 1


def test_unit_reset_needs_new_commit():
    unit = model.Unit()
    unit.feed(load_events([uniform_row(ONE)] * 4) + [compute(1)])
    unit.feed([model.Reset()] + vector_events([(ONE, 0, 0, 0)]))
    assert unit.status() == 0
    assert len(unit.held) == 2
    egress = unit.feed([compute(1)])
    assert egress == []  # weights not ready after reset
    egress = unit.feed(load_events([uniform_row(TWO)] * 4) + [compute(1)])
    assert egress == [0x40000000] * model.OUTPUTS


def test_unit_pass_reads_unloaded_row():
    unit = model.Unit()
    with pytest.raises(model.UnknownWeights):
        unit.feed(load_events([uniform_row(ONE)] * 4) + [compute(2)] + vector_events([(ONE, 0, 0, 0)] * 2))


def test_unit_held_activation_is_taken_by_a_load():
    # The router offers whatever it holds, so a message still waiting when load mode is applied becomes weights.
    unit = model.Unit()
    unit.feed([compute(1)] + vector_events([(ONE, 0, 0, 0), (TWO, 0, 0, 0), (ONE, ONE, 0, 0)]))
    unit.feed([model.Config(load=True, load_rows=1)])
    assert unit.held == []
    assert unit.load_messages == 2


# RACES

def test_commit_meets_first_message_of_a_vector():
    # Old window groups 0 and 1 on rows 0 to 7, new window group 1 alone on rows 8 to 11.
    rows = [uniform_row(ONE)] * 8 + [uniform_row(TWO)] * 4
    unit = model.Unit()
    unit.feed(load_events(rows) + [compute(2)])
    messages = vector_events([(ONE, 0, 0, 0), (0x4040, 0, 0, 0)])
    request_first, message_first = model.race_outcomes(unit, compute(2, pass_groups=1, act_base=1, wgt_base=8),
                                                       messages[0])

    assert message_first.status() & 2  # the commit waits for the vector that the message began
    assert request_first.feed(messages[1:]) == [0x40C00000] * model.OUTPUTS  # 2 * 3
    assert message_first.feed(messages[1:]) == [0x40800000] * model.OUTPUTS  # 1 + 3
    assert request_first.applied == message_first.applied
    assert not message_first.status() & 2


def test_discard_meets_last_message_of_a_vector():
    rows = [uniform_row(ONE)] * 8
    unit = model.Unit()
    unit.feed(load_events(rows) + [compute(2)])
    messages = vector_events([(ONE, 0, 0, 0), (TWO, 0, 0, 0)])
    unit.feed(messages[:-1])
    request_first, message_first = model.race_outcomes(unit, model.Discard(), messages[-1])

    # Discard first: the vector is dropped and the last message begins a new one as half a group.
    assert request_first.egress == []
    assert request_first.half_group == messages[-1]
    assert request_first.status() & 0x20

    # Message first: the vector is complete and runs, and the discard finds nothing to drop.
    assert message_first.egress == [0x40400000] * model.OUTPUTS
    assert message_first.half_group is None
    assert not message_first.status() & 0x20


@pytest.mark.parametrize("racing", [1, 2, 3])  # every message of the vector but the first
def test_commit_meets_a_later_message_of_a_vector(racing):
    # Old window groups 0 and 1 on rows 0 to 7, new window group 1 alone on rows 8 to 11.
    rows = [uniform_row(ONE)] * 8 + [uniform_row(TWO)] * 4
    unit = model.Unit()
    unit.feed(load_events(rows) + [compute(2)])
    messages = vector_events([(ONE, 0, 0, 0), (0x4040, 0, 0, 0)])
    unit.feed(messages[:racing])
    request_first, message_first = model.race_outcomes(unit, compute(2, pass_groups=1, act_base=1, wgt_base=8),
                                                       messages[racing])

    # Either order takes the message into the vector, which runs under the old window before the commit applies.
    for outcome in (request_first, message_first):
        outcome.feed(messages[racing + 1:])
        assert outcome.held == []
        assert outcome.egress == [0x40800000] * model.OUTPUTS  # 1 + 3
        assert outcome.applied == compute(2, pass_groups=1, act_base=1, wgt_base=8)
        assert outcome.status() == 0x11
    assert request_first.pass_count == message_first.pass_count == 1


def test_discard_meets_last_message_of_a_load():
    row = uniform_row(ONE)
    unit = model.Unit()
    messages = model.row_messages(row)
    unit.feed([model.Config(load=True, load_rows=1)] + messages[:-1])
    request_first, message_first = model.race_outcomes(unit, model.Discard(), messages[-1])

    # Discard first: the load ends without ready weights, and the message is refused and stays offered.
    assert request_first.held == [messages[-1]]
    assert not request_first.weights_ready
    assert not request_first.ready()
    assert request_first.status() == 0x09

    # Message first: the load completes, and the discard finds nothing to end.
    assert message_first.held == []
    assert message_first.weights_ready
    assert not message_first.ready()
    assert message_first.status() == 0x19
    assert message_first.weights[0] == row


# GENERATED CORNER PASSES

def read_hex_words(path):
    words = []
    for line in path.read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        if text:
            words.append(int(text, 16))
    return words


def test_corner_file_is_current():
    import gen_cases

    text, mismatches = gen_cases.render()
    assert mismatches == []
    assert (CASES / "fp_corners.hex").read_text() == text


def test_corner_file_replays_through_pass_model():
    words = iter(read_hex_words(CASES / "fp_corners.hex"))
    passes = next(words)
    assert 1 <= passes <= 8
    for _ in range(passes):
        group_count = next(words)
        assert 1 <= group_count <= 4
        rows = {}
        for row in range(model.ACCUMULATORS * group_count):
            rows[row] = model.row_from_messages([next(words) for _ in range(model.ROW_MESSAGES)])
        groups = [model.group_from_messages(next(words), next(words)) for _ in range(group_count)]
        expected = [next(words) for _ in range(model.OUTPUTS)]
        result = model.run_pass(rows, groups, model.PassConfig(pass_groups=group_count))
        assert result.outputs == expected
    assert next(words, None) is None


def test_generator_reports_a_wrong_hand_value(monkeypatch):
    import gen_cases

    name, steps, expected = gen_cases.SINGLE_GROUP["cases"][1]
    cases = list(gen_cases.SINGLE_GROUP["cases"])
    cases[1] = (name, steps, expected ^ 1)
    monkeypatch.setitem(gen_cases.SINGLE_GROUP, "cases", cases)
    _, mismatches = gen_cases.render()
    assert len(mismatches) == 1
    assert "tie rounds down" in mismatches[0]


# RELEASE 1.2

def test_identification_by_release():
    assert model.IDENTIFICATION["1.1"] == 0x53545501
    assert model.IDENTIFICATION["1.2"] == 0x53545502


def test_drain_stalls_address_only_in_release_1_2():
    assert 0x03C not in model.REGISTER_MAP["1.1"]
    assert model.REGISTER_MAP["1.2"][0x03C] == "DRAIN_STALLS"
    assert {address: name for address, name in model.REGISTER_MAP["1.2"].items() if address != 0x03C} \
        == model.REGISTER_MAP["1.1"]


def test_stall_needs_an_offered_result():
    counter = model.StallCounter()
    for valid, ready in [(0, 0), (0, 1), (0, 0), (1, 1), (0, 0)]:
        counter.clock(valid, ready)
    counter.clock(0, 0)
    counter.clock(0, 0)
    assert counter.count() == 0


def test_held_result_counts_each_edge_before_the_transfer():
    counter = model.StallCounter()
    transfers = [counter.clock(1, ready) for ready in (0, 0, 0, 1)]
    assert transfers == [False, False, False, True]
    counter.clock(0, 0)
    counter.clock(0, 0)
    assert counter.count() == 3


def test_stall_lags_two_edges():
    counter = model.StallCounter()
    counter.clock(1, 0)  # edge 1
    assert counter.count() == 0
    counter.clock(1, 1)  # edge 2
    assert counter.count() == 0
    counter.clock(0, 0)  # edge 3
    assert counter.count() == 1
    assert counter.count_at(2) == 0


def test_stall_count_wraps_at_32_bits():
    counter = model.StallCounter()
    counter.base = model.COUNTER_MASK - 1
    for _ in range(3):
        counter.clock(1, 0)
    counter.clock(0, 0)
    counter.clock(0, 0)
    assert counter.count() == 1


def test_reset_clears_the_stall_count():
    counter = model.StallCounter()
    for _ in range(5):
        counter.clock(1, 0)
    counter.clock(0, 0)
    counter.clock(0, 0)
    assert counter.count() == 5
    counter.reset()
    counter.clock(0, 0)
    counter.clock(0, 0)
    assert counter.count() == 0
