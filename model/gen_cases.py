import argparse
import sys
from pathlib import Path

import stu_model as model

OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "fp_corners.hex"

ONE = 0x3F80
ZERO_SLICE = (0x0000, 0, 0x0000, 0)
SPREAD = 37  # odd, so cases land on every tile and every accumulator index


def bf16_of_int(number):
    return fp32_of_int(number) >> 16


def fp32_of_int(number):
    exponent = number.bit_length() - 1
    return (exponent + 127) << 23 | (number << (23 - exponent)) & 0x7FFFFF


# PASSES
# A case gives, for each group of its pass, (w0, pos0, w1, pos1), and the FP32 result worked out by hand.

SINGLE_GROUP = {
    "groups": [(0x3F80, 0x1A00, 0x7F80, 0x8001)],  # 1, 2^-75, +inf, negative subnormal
    "cases": [
        ("1*1 + 1*1", [(0x3F80, 0, 0x3F80, 0)], 0x40000000),
        ("1 + 2^-24 tie rounds down to even", [(0x3F80, 0, 0x3380, 0)], 0x3F800000),
        ("1 + 1.5 ulp tie rounds up to even", [(0x3F80, 0, 0x3440, 0)], 0x3F800002),
        ("-1 - 2^-24 tie rounds to -1", [(0xBF80, 0, 0xB380, 0)], 0xBF800000),
        ("two full products, remainder above half", [(0x3FFF, 0, 0x35FF, 0)], 0x3FFF0010),
        ("1 - 1 is +0", [(0x3F80, 0, 0xBF80, 0)], 0x00000000),
        ("bf16 max + bf16 max overflows", [(0x7F7F, 0, 0x7F7F, 0)], 0x7F800000),
        ("-max - max overflows to -inf", [(0xFF7F, 0, 0xFF7F, 0)], 0xFF800000),
        ("2^-126 - 2^-150 flushed to +0", [(0x0080, 0, 0x9A00, 1)], 0x00000000),
        ("2^-126 - 2^-151 tie rounds up to 2^-126", [(0x0080, 0, 0x9980, 1)], 0x00800000),
        ("-(2^-126 - 2^-150) flushed to -0", [(0x8080, 0, 0x1A00, 1)], 0x80000000),
        ("2^-150 + 2^-150 flushed to +0", [(0x1A00, 1, 0x1A00, 1)], 0x00000000),
        ("2^-51 * 2^-75 is exactly 2^-126", [(0x2600, 1, 0x0000, 0)], 0x00800000),
        ("-2^-150 alone flushes to -0", [(0x0000, 0, 0x9A00, 1)], 0x80000000),
        ("subnormal activation flushed", [(0x3F80, 3, 0x3F80, 0)], 0x3F800000),
        ("subnormal weight flushed", [(0x0001, 0, 0x3F80, 0)], 0x3F800000),
        ("+inf + 1", [(0x3F80, 2, 0x3F80, 0)], 0x7F800000),
        ("-1 * inf is -inf", [(0xBF80, 2, 0x0000, 0)], 0xFF800000),
        ("inf - inf from one activation", [(0x3F80, 2, 0xBF80, 2)], 0x7FC00000),
        ("+0 weight * inf", [(0x0000, 2, 0x3F80, 0)], 0x7FC00000),
        ("inf weight * subnormal activation", [(0x7F80, 3, 0x0000, 0)], 0x7FC00000),
        ("NaN in w0", [(0x7FC1, 0, 0x3F80, 0)], 0x7FC00000),
        ("NaN in w1", [(0x3F80, 0, 0xFFC0, 0)], 0x7FC00000),
        ("NaN weight * inf", [(0x7FC0, 2, 0x3F80, 2)], 0x7FC00000),
        ("first slot +0 + -0 + -0 is +0", [(0x8000, 0, 0x3F80, 3)], 0x00000000),
        ("+0 + +0 + +0", [(0x0000, 0, 0x0000, 0)], 0x00000000),
        ("+0 + -0 + +0", [(0x8000, 0, 0x0000, 0)], 0x00000000),
    ],
    "filler": lambda output: ([(bf16_of_int(output + 1), 0, 0x0000, 3)], fp32_of_int(output + 1)),
}

NAN_GROUP = {
    "groups": [(0x7FC1, 0x3F80, 0xFF80, 0x0000)],  # NaN, 1, -inf, +0
    "cases": [
        ("NaN in a0", [(0x3F80, 0, 0x3F80, 1)], 0x7FC00000),
        ("NaN in a1", [(0x3F80, 1, 0x3F80, 0)], 0x7FC00000),
        ("zero weight * NaN", [(0x0000, 0, 0x0000, 1)], 0x7FC00000),
        ("-inf + 1", [(0x3F80, 2, 0x3F80, 1)], 0xFF800000),
        ("-1 * -inf is +inf", [(0xBF80, 2, 0x3F80, 1)], 0x7F800000),
        ("zero weight * -inf", [(0x0000, 2, 0x0000, 1)], 0x7FC00000),
        ("inf weight * +0", [(0x7F80, 3, 0x3F80, 1)], 0x7FC00000),
        ("+inf weight * 1 and -inf activation", [(0x7F80, 1, 0x3F80, 2)], 0x7FC00000),
        ("2 * +0 + -0 * 1 is +0", [(0x4000, 3, 0x8000, 1)], 0x00000000),
        ("-0 * 1 + 1 * +0 is +0", [(0x8000, 1, 0x3F80, 3)], 0x00000000),
        ("-2 * +0 + -0 * 1, first slot", [(0xC000, 3, 0x8000, 1)], 0x00000000),
    ],
    "filler": lambda output: ([(bf16_of_int(output + 1), 1, 0x0000, 3)], fp32_of_int(output + 1)),
}

CARRY = {
    "groups": [(0x3F80, 0x1A00, 0x7180, 0x0D80)] * 4,  # 1, 2^-75, 2^100, 2^-100
    "cases": [
        ("round up into overflow from FP32 max",
         [(0x7F7F, 0, 0x7B7F, 0), (0x777F, 0, 0x0000, 0), (0x7300, 0, 0x0000, 0), (0x3F80, 0, 0x0000, 0)],
         0x7F800000),
        ("FP32 max plus two quarter ulps overflows",
         [(0x7F7F, 0, 0x7B7F, 0), (0x777F, 0, 0x0000, 0), (0x7280, 0, 0x7280, 0), ZERO_SLICE],
         0x7F800000),
        ("FP32 max plus quarter ulp and -1 stays max",
         [(0x7F7F, 0, 0x7B7F, 0), (0x777F, 0, 0x0000, 0), (0x7280, 0, 0x0000, 0), (0xBF80, 0, 0x0000, 0)],
         0x7F7FFFFF),
        ("2^100 - 2^100 + 2^-100 across groups",
         [(0x7180, 0, 0x0000, 0), (0xF180, 0, 0x3F80, 3), ZERO_SLICE, ZERO_SLICE],
         0x0D800000),
        ("2^-100 kept while 2^200 products cancel",
         [(0x3F80, 3, 0x0000, 0), (0x7180, 2, 0xF180, 2), ZERO_SLICE, ZERO_SLICE],
         0x0D800000),
        ("(1 + 2^-23) - 1 + 2^-30",
         [(0x3F80, 0, 0x3400, 0), (0xBF80, 0, 0x3080, 0), ZERO_SLICE, ZERO_SLICE],
         0x34010000),
        ("2^30 - (2^30 - 2^22) + 0.75 tie after cancellation",
         [(0x4E80, 0, 0x0000, 0), (0xCE7F, 0, 0x3F40, 0), ZERO_SLICE, ZERO_SLICE],
         0x4A800002),
        ("flushed 2^-126 - 2^-149 is held as +0",
         [(0x0080, 0, 0x0000, 0), (0x9A80, 1, 0x0000, 0), (0x0080, 0, 0x0000, 0), ZERO_SLICE],
         0x00800000),
        ("2^-126 kept after rounding up, then doubled",
         [(0x0080, 0, 0x9980, 1), (0x0080, 0, 0x0000, 0), ZERO_SLICE, ZERO_SLICE],
         0x01000000),
        ("-0 accumulator plus -0 products stays -0",
         [(0x8080, 0, 0x1A00, 1), (0x8000, 0, 0x8000, 0), (0x8000, 0, 0x8000, 0), (0x8000, 0, 0x8000, 0)],
         0x80000000),
        ("-0 accumulator plus a +0 product is +0",
         [(0x8080, 0, 0x1A00, 1), (0x8000, 0, 0x0000, 0), (0x8000, 0, 0x8000, 0), (0x8000, 0, 0x8000, 0)],
         0x00000000),
        ("-0 accumulator plus +0 and +0 is +0",
         [(0x8080, 0, 0x1A00, 1), (0x0000, 0, 0x0000, 0), ZERO_SLICE, ZERO_SLICE],
         0x00000000),
        ("-0 accumulator plus +0 and -0 is +0",
         [(0x8080, 0, 0x1A00, 1), (0x0000, 0, 0x8000, 0), ZERO_SLICE, ZERO_SLICE],
         0x00000000),
        ("+0 from cancellation plus -0 and -0 stays +0",
         [(0x3F80, 0, 0xBF80, 0), (0x8000, 0, 0x8000, 0), (0x8000, 0, 0x8000, 0), (0x8000, 0, 0x8000, 0)],
         0x00000000),
        ("1 + 2^-24 + 2^-60, a product far below breaks the tie upwards",
         [(0x3F80, 0, 0x0000, 0), (0x3380, 0, 0x2180, 0), ZERO_SLICE, ZERO_SLICE],
         0x3F800001),
        ("1 + 2^-24 - 2^-60, a product far below breaks the tie downwards",
         [(0x3F80, 0, 0x0000, 0), (0x3380, 0, 0xA180, 0), ZERO_SLICE, ZERO_SLICE],
         0x3F800000),
        ("2^-80 + 1 + 2^-24, the accumulator far below breaks the tie",
         [(0x1780, 0, 0x0000, 0), (0x3F80, 0, 0x3380, 0), ZERO_SLICE, ZERO_SLICE],
         0x3F800001),
        ("(2^100 + 2^77) - 2^100 + 2^-100 leaves 2^77",
         [(0x7180, 0, 0x6600, 0), (0xF180, 0, 0x3F80, 3), ZERO_SLICE, ZERO_SLICE],
         0x66000000),
        ("ties to even up then down on a carried sum",
         [(0x3F80, 0, 0x0000, 0), (0x3400, 0, 0x0000, 0), (0x3380, 0, 0x0000, 0), (0x3380, 0, 0x0000, 0)],
         0x3F800002),
        ("1 + 2^-24 + 2^-40 breaks the tie upwards",
         [(0x3F80, 0, 0x0000, 0), (0x3380, 0, 0x2B80, 0), ZERO_SLICE, ZERO_SLICE],
         0x3F800001),
        ("three half-ulp steps each round back to 1",
         [(0x3F80, 0, 0x0000, 0), (0x3380, 0, 0x0000, 0), (0x3380, 0, 0x0000, 0), (0x3380, 0, 0x0000, 0)],
         0x3F800000),
        ("+inf then -inf gives NaN, which stays",
         [(0x7F80, 0, 0x0000, 0), (0xFF7F, 0, 0xFF7F, 0), (0xFF80, 0, 0x0000, 0), (0x3F80, 0, 0x0000, 0)],
         0x7FC00000),
        ("+inf carried past finite sums",
         [(0x7F80, 0, 0x0000, 0), (0xFF7F, 0, 0xFF7F, 0), (0x3F80, 2, 0x0000, 0), ZERO_SLICE],
         0x7F800000),
        ("NaN carried past finite sums",
         [(0x7FC0, 0, 0x0000, 0), (0x3F80, 0, 0x3F80, 0), (0x3F80, 2, 0x0000, 0), ZERO_SLICE],
         0x7FC00000),
        ("2^200 product overflows the sum, -2^200 later leaves +inf",
         [(0x7180, 2, 0x0000, 0), (0x3F80, 0, 0x0000, 0), (0xF180, 2, 0x0000, 0), ZERO_SLICE],
         0x7F800000),
    ],
    "filler": lambda output: ([(bf16_of_int(output + 1), 0, 0x0000, 0)] * 4, fp32_of_int(4 * (output + 1))),
}

SKIP = {
    # Group 1 is all zero and dropped, group 2 holds only subnormals and runs.
    "groups": [(0x3F80, 0x1A00, 0xBF80, 0x0001), (0x8000, 0x0000, 0x8000, 0x0000), (0x0001, 0x8040, 0x0000, 0x8000)],
    "cases": [
        ("-0 accumulator, subnormal group gives +0 + -0",
         [(0x8080, 0, 0x1A00, 1), (0x7FC0, 0, 0x7FC0, 0), (0x3F80, 0, 0x3F80, 1)],
         0x00000000),
        ("-0 accumulator, subnormal group gives -0 + -0",
         [(0x8080, 0, 0x1A00, 1), (0x7FC0, 0, 0x7FC0, 0), (0x3F80, 1, 0x3F80, 3)],
         0x80000000),
        ("-0 accumulator survives a skipped group whose rows would add +0",
         [(0x8080, 0, 0x1A00, 1), (0x3F80, 1, 0x3F80, 1), (0x3F80, 3, 0x3F80, 3)],
         0x80000000),
        ("inf weight times a flushed subnormal",
         [(0x3F80, 0, 0x0000, 0), (0x0000, 0, 0x0000, 0), (0x7F80, 0, 0x0000, 0)],
         0x7FC00000),
        ("subnormal activation in the first group",
         [(0x3F80, 3, 0x4000, 2), (0x0000, 0, 0x0000, 0), (0x3F80, 2, 0x0000, 0)],
         0xC0000000),
    ],
    "filler": lambda output: (
        [(bf16_of_int(output + 1), 0, 0x0000, 0), (0x7FC0, 0, 0x7FC0, 1), (0x3F80, 2, 0x3F80, 3)],
        fp32_of_int(output + 1),
    ),
}

ALL_ZERO = {
    "groups": [(0x8000, 0x8000, 0x0000, 0x0000)],
    "cases": [],
    "filler": lambda output: ([(0x7FC0, 0, 0x7F80, 1)], 0x00000000),
}

PASSES = [
    ("one group: rounding, overflow, flush, infinities, NaN weights", SINGLE_GROUP),
    ("one group: NaN and infinite activations, signed zeros", NAN_GROUP),
    ("four groups: sums carried from group to group", CARRY),
    ("three groups: zero group skipped, subnormal group run", SKIP),
    ("one all-zero group: nothing read, +0 drained", ALL_ZERO),
]


# BUILD

def build_pass(name, spec):
    groups = spec["groups"]
    group_count = len(groups)
    plan = {}
    for index, case in enumerate(spec["cases"]):
        output = index * SPREAD % model.OUTPUTS
        plan[output] = case
    for output in range(model.OUTPUTS):
        if output not in plan:
            plan[output] = (None, *spec["filler"](output))

    rows = [0] * (model.ACCUMULATORS * group_count)
    for output, (_, steps, _) in plan.items():
        assert len(steps) == group_count, f"{name}: output {output} has {len(steps)} steps"
        lane, k = divmod(output, model.ACCUMULATORS)
        for group_index, (weight0, position0, weight1, position1) in enumerate(steps):
            bits = model.make_slice(weight0, weight1, position0, position1)
            rows[model.ACCUMULATORS * group_index + k] |= bits << (model.SLICE_BITS * lane)

    load = [word for row in rows for word in model.row_messages(row)]
    vector = [word for group in groups for word in model.group_messages(group)]
    return group_count, load, vector, plan


def run_through_unit(group_count, load, vector):
    unit = model.Unit()
    events = [model.Config(load=True, wgt_base=0, load_rows=model.ACCUMULATORS * group_count)] + load
    events += [model.Config(vec_groups=group_count, pass_groups=group_count, act_base=0, wgt_base=0)] + vector
    egress = unit.feed(events)
    if unit.held or len(egress) != model.OUTPUTS:
        raise RuntimeError(f"pass did not drain: {len(egress)} results, {len(unit.held)} messages refused")
    return egress


def render():
    lines = [
        "// Generated by model/gen_cases.py; regenerate with: python3 model/gen_cases.py",
        f"// Pass count, then for each pass: groups G, 4G x {model.ROW_MESSAGES} weight messages, 2G activation messages,"
        f" {model.OUTPUTS} results.",
        f"{len(PASSES):08X}",
    ]
    mismatches = []
    for number, (name, spec) in enumerate(PASSES):
        group_count, load, vector, plan = build_pass(name, spec)
        egress = run_through_unit(group_count, load, vector)

        lines.append(f"// PASS {number}: {name}")
        lines.append(f"{group_count:08X}")
        lines.append(f"// weights, rows 0 to {model.ACCUMULATORS * group_count - 1}")
        lines.extend(f"{word:08X}" for word in load)
        lines.append("// activations")
        lines.extend(f"{word:08X}" for word in vector)
        lines.append(f"// results, output 0 to {model.OUTPUTS - 1}")
        for output, word in enumerate(egress):
            label, _, expected = plan[output]
            if word != expected:
                mismatches.append(f"pass {number} output {output} ({label or 'filler'}): model {word:08X}, hand {expected:08X}")
            if label:
                lines.append(f"// o {output}: {label}")
            lines.append(f"{word:08X}")
    return "\n".join(lines) + "\n", mismatches


def main():
    parser = argparse.ArgumentParser(description="Write the floating-point corner passes for the testbench.")
    parser.add_argument("--check", action="store_true", help="compare with the file on disk instead of writing it")
    parser.add_argument("--output", type=Path, default=OUTPUT)
    arguments = parser.parse_args()

    text, mismatches = render()
    if mismatches:
        print("\n".join(mismatches), file=sys.stderr)
        return 1
    if arguments.check:
        if not arguments.output.exists() or arguments.output.read_text() != text:
            print(f"{arguments.output} is not what the generator writes", file=sys.stderr)
            return 1
        return 0
    arguments.output.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
