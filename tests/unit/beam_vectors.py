"""Writes the beam_output testbench vectors: the lane result cycles of each sample, and each beat expected."""

import random
import sys

from arithmetic_reference import rne, sat16

LANES = 3
SAMPLES = 1024
MASK40 = (1 << 40) - 1


def beam_exponents(rng):
    # the clamp edges of 15 - Ew (-17 and 41) and the far ends of the 12-bit field
    choices = [-2048, -27, -26, -3, 0, 3, 15, 32, 33, 2047]
    return [rng.choice(choices) if rng.random() < 0.4 else rng.randint(-30, 36) for _ in range(4)]


def beam_parts(rng, exponent, count):
    wide = rng.random() < 0.5
    parts = []
    for _ in range(count):
        if wide:
            parts.append([rng.randint(-(1 << 37), (1 << 37) - 1) for _ in range(2)])
        else:
            parts.append([rng.randint(-(1 << rng.randint(1, 30)), 1 << rng.randint(1, 30)) for _ in range(2)])
    # move some totals onto an exact half to exercise ties to even
    shift = 15 - exponent
    if rng.random() < 0.25 and 1 <= shift <= 38:
        for c in range(2):
            total = sum(part[c] for part in parts)
            parts[0][c] += ((total >> shift) << shift) + (1 << (shift - 1)) - total
    return parts


def main():
    prefix = sys.argv[1]
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    results = []
    beats = []
    for sample in range(SAMPLES):
        if sample % 128 == 0:
            exponents = beam_exponents(rng)
        # beams 0 to 2 come whole from lanes 0 to 2, and beam 3 in up to three parts from any lanes
        parts = [beam_parts(rng, exponents[b], 1) for b in range(3)]
        parts.append(beam_parts(rng, exponents[3], rng.randint(1, LANES)))

        lane_results = [(b, b, parts[b][0]) for b in range(3)]
        split_lanes = rng.sample(range(LANES), len(parts[3]))
        lane_results += [(lane, 3, part) for lane, part in zip(split_lanes, parts[3])]
        rng.shuffle(lane_results)
        cycles = []
        for lane, beam, part in lane_results:
            index = rng.randint(0, len(cycles))
            while index < len(cycles) and lane in cycles[index]:
                index += 1
            if index == len(cycles):
                cycles.append({})
            cycles[index][lane] = (beam, part)
        if rng.random() < 0.3:
            cycles.insert(rng.randint(1, len(cycles) - 1) if len(cycles) > 1 else 0, {})
        last = int(sample % 128 == 127)
        for index, cycle in enumerate(cycles):
            end = int(index == len(cycles) - 1)
            fields = [str(end), str(end and last)]
            fields += [f"{exponent & 0xFFF:03x}" for exponent in exponents]
            for lane in range(LANES):
                if lane in cycle:
                    beam, (re, im) = cycle[lane]
                    fields.append(f"1 {beam} {im & MASK40:010x}{re & MASK40:010x}")
                else:
                    fields.append("0 0 " + "0" * 20)
            results.append(" ".join(fields))

        word = 0
        for b in range(4):
            totals = [sum(part[c] for part in parts[b]) for c in range(2)]
            if not all(-(1 << 39) <= total < (1 << 39) for total in totals):
                raise ValueError("a beam total leaves 40 bits")
            re, im = (sat16(rne(total, 15 - exponents[b])) for total in totals)
            word |= (((im & 0xFFFF) << 16) | (re & 0xFFFF)) << (32 * b)
        beats.append(f"{last} {word:032x}")

    with open(prefix + ".results", "w") as file:
        file.write("\n".join(results) + "\n")
    with open(prefix + ".beats", "w") as file:
        file.write("\n".join(beats) + "\n")


if __name__ == "__main__":
    main()
