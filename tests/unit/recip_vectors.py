"""Writes the recip_unit testbench vectors: one line a cycle, the unit inputs and the outputs expected then."""

import random
import sys

from arithmetic_reference import reciprocal_unit

LATENCY = 10


def in_range(exponent):
    return -2048 <= exponent <= 2047


def main():
    path = sys.argv[1]
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    operations = []
    for mantissa in range(1, 32768):
        for reciprocal in (0, 1):
            for parity in (0, 1):
                operations.append((mantissa, 2 * rng.randint(-1023, 1022) + parity, reciprocal))
    for mantissa in (1, 2, 3, 16383, 16384, 32767):
        for exponent in range(-2048, 2048):
            operations.append((mantissa, exponent, exponent & 1))

    cycles = []
    for mantissa, exponent, reciprocal in operations:
        result = reciprocal_unit(mantissa, exponent, reciprocal)
        if not in_range(result[1]):
            continue
        while rng.random() < 0.05:
            cycles.append((0, rng.randint(0, 1), rng.randint(0, 32767), rng.randint(-2048, 2047), rng.randint(0, 255), None))
        cycles.append((1, reciprocal, mantissa, exponent, rng.randint(0, 255), result))
    cycles += [(0, 0, 0, 0, 0, None)] * (LATENCY + 2)

    expected = [0] * len(cycles)
    for cycle, (start, _, _, _, tag, result) in enumerate(cycles):
        if start:
            mantissa, exponent = result
            expected[cycle + LATENCY] = (1 << 36) | (mantissa << 20) | ((exponent & 0xFFF) << 8) | tag
    with open(path, "w") as out:
        for (start, reciprocal, mantissa, exponent, tag, _), outputs in zip(cycles, expected):
            stimulus = (start << 36) | (reciprocal << 35) | (mantissa << 20) | ((exponent & 0xFFF) << 8) | tag
            out.write("%010x %010x\n" % (stimulus, outputs))


if __name__ == "__main__":
    main()
