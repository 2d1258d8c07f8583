"""Writes the mac_lane testbench vectors: one line a cycle, the lane inputs and the outputs expected then."""

import random
import sys

from arithmetic_reference import fixed_write_back, normalizing_write_back, term

LATENCY = 7
RAW, FIXED, NORMALIZE = 0, 1, 2
CORNERS = [-32768, 32767, -32767, 0, 1, -1, 16384, -16384]


def word(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


def part(rng):
    if rng.random() < 0.3:
        return rng.choice(CORNERS)
    return rng.randint(-32768, 32767)


def idle(rng):
    fields = random_fields(rng)
    fields.update(issue=0, first=rng.randint(0, 1), last=rng.randint(0, 1))
    return fields


def random_fields(rng):
    return dict(
        issue=1,
        a_from_crossbar=rng.randint(0, 1),
        b_source=rng.randint(0, 3),
        file_a=(part(rng), part(rng)),
        file_b=(part(rng), part(rng)),
        crossbar_a=(part(rng), part(rng)),
        crossbar_b=(part(rng), part(rng)),
        conjugate=rng.randint(0, 1),
        negate=rng.randint(0, 1),
        align=rng.choice([0, 0, 0, 40, rng.randint(0, 40), rng.randint(0, 8)]),
        first=0,
        last=0,
        mode=rng.randint(0, 3),
        shift=rng.randint(-17, 41),
        exponent=rng.choice([rng.randint(0, 8191), 0, 4095, 4096, 8191]),
        destination=rng.randint(0, 127),
        tag=rng.randint(0, 255),
    )


def operands(fields):
    a = fields["crossbar_a"] if fields["a_from_crossbar"] else fields["file_a"]
    b = [fields["file_b"], fields["crossbar_b"], (-32768, 0), (fields["file_b"][0], 0)][fields["b_source"]]
    return a, b


def accumulation(rng, terms, mode, shift):
    fields = []
    for index, chosen in enumerate(terms):
        chosen.update(first=int(index == 0), last=int(index == len(terms) - 1))
        chosen.update(mode=mode, shift=shift)
        fields.append(chosen)
    return fields


def random_accumulation(rng):
    length = rng.choice([1, 1, 1, 2, 3, 4, 8, rng.randint(1, 16)])
    mode = rng.choice([RAW, FIXED, NORMALIZE, NORMALIZE, 3])
    shift = rng.choice([rng.randint(-17, 41), rng.randint(10, 20), -17, 41, 0, 15, 16])
    return accumulation(rng, [random_fields(rng) for _ in range(length)], mode, shift)


def real_term(rng, a, scale):
    fields = random_fields(rng)
    fields.update(a_from_crossbar=0, file_a=a, b_source=3, file_b=(scale, part(rng)), conjugate=0, negate=0, align=0)
    return fields


def tie_accumulation(rng):
    shift = rng.randint(1, 14)
    values = []
    for _ in range(2):
        quotient = rng.randint(-(1 << (14 - shift)), (1 << (14 - shift)) - 1)
        values.append(quotient * (1 << shift) + (1 << (shift - 1)))
    return accumulation(rng, [real_term(rng, tuple(values), 1)], FIXED, shift)


def full_scale_accumulation(rng, sample):
    terms = []
    for _ in range(128):
        fields = random_fields(rng)
        fields.update(a_from_crossbar=1, crossbar_a=sample, b_source=1, crossbar_b=sample, conjugate=1, negate=0, align=0)
        terms.append(fields)
    return accumulation(rng, terms, RAW, 0)


def rounding_up_accumulation(rng, sign):
    first = real_term(rng, (sign * 32767, -sign * 32767), 2)
    second = real_term(rng, (sign, -sign), 1)
    return accumulation(rng, [first, second], NORMALIZE, 0)


def expected_outputs(fields, accumulator):
    outputs = dict(write_enable=0, write_address=0, write_data=0, write_shift=0, write_exponent=0, check_shift=0,
                   write_tag=0, raw_valid=0, raw_data=0, raw_tag=0)
    if fields["mode"] == RAW:
        re, im = accumulator
        outputs.update(raw_valid=1, raw_data=((im & (1 << 40) - 1) << 40) | (re & (1 << 40) - 1), raw_tag=fields["tag"])
        return outputs
    if fields["mode"] == NORMALIZE:
        (re, im), shift = normalizing_write_back(accumulator)
        outputs.update(write_shift=shift, write_exponent=fields["exponent"], check_shift=1)
    else:
        re, im = fixed_write_back(accumulator, fields["shift"])
    outputs.update(write_enable=1, write_address=fields["destination"], write_data=word(re, im), write_tag=fields["tag"])
    return outputs


def pack(values):
    number = 0
    for value, width in values:
        number = (number << width) | (value & ((1 << width) - 1))
    return number


def stimulus_word(f):
    return pack([
        (f["issue"], 1), (f["a_from_crossbar"], 1), (f["b_source"], 2),
        (word(*f["file_a"]), 32), (word(*f["file_b"]), 32), (word(*f["crossbar_a"]), 32), (word(*f["crossbar_b"]), 32),
        (f["conjugate"], 1), (f["negate"], 1), (f["align"], 6), (f["first"], 1), (f["last"], 1), (f["mode"], 2),
        (f["shift"], 7), (f["exponent"], 13), (f["destination"], 7), (f["tag"], 8),
    ])


def expected_word(o):
    return pack([
        (o["write_enable"], 1), (o["write_address"], 7), (o["write_data"], 32), (o["write_shift"], 6),
        (o["write_exponent"], 13), (o["check_shift"], 1), (o["write_tag"], 8), (o["raw_valid"], 1), (o["raw_data"], 80), (o["raw_tag"], 8),
    ])


def main():
    path = sys.argv[1]
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    groups = [full_scale_accumulation(rng, (-32768, -32768)), full_scale_accumulation(rng, (0, -32768))]
    groups += [rounding_up_accumulation(rng, 1), rounding_up_accumulation(rng, -1)]
    for _ in range(3000):
        groups.append(tie_accumulation(rng) if rng.random() < 0.15 else random_accumulation(rng))
    rng.shuffle(groups)

    cycles = []
    for group in groups:
        for fields in group:
            while rng.random() < 0.1:
                cycles.append(idle(rng))
            cycles.append(fields)
    cycles += [idle(rng) for _ in range(LATENCY + 2)]

    expected = [None] * len(cycles)
    accumulator = (0, 0)
    for cycle, fields in enumerate(cycles):
        if not fields["issue"]:
            continue
        a, b = operands(fields)
        addend = term(a, b, fields["conjugate"], fields["negate"], fields["align"])
        if fields["first"]:
            accumulator = (0, 0)
        accumulator = tuple(x + y for x, y in zip(accumulator, addend))
        assert all(-(1 << 39) <= x < (1 << 39) for x in accumulator)
        if fields["last"]:
            expected[cycle + LATENCY] = expected_outputs(fields, accumulator)

    empty = expected_outputs(dict(mode=FIXED, shift=0, exponent=0, destination=0, tag=0), (0, 0))
    empty.update(write_enable=0, write_tag=0)
    with open(path, "w") as out:
        for fields, outputs in zip(cycles, expected):
            out.write("%046x %040x\n" % (stimulus_word(fields), expected_word(outputs or empty)))


if __name__ == "__main__":
    main()
