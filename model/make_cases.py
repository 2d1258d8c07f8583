#!/usr/bin/env python3
import argparse
import filecmp
import math
import os
import random
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mvdr_model as model  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
SUFFIXES = ["cfg", "in", "out", "weights", "status", "subst"]


def clip16(value):
    return max(-32768, min(32767, int(round(value))))


def direction(angle, channel):
    phase = math.pi * channel * math.sin(angle)
    return complex(math.cos(phase), -math.sin(phase))


def steering_vector(angle, amplitude=32767):
    return [(clip16(amplitude * direction(angle, i).real), clip16(amplitude * direction(angle, i).imag))
            for i in range(model.CHANNELS)]


def gaussian(generator, sigma):
    return complex(generator.gauss(0, sigma), generator.gauss(0, sigma))


def scene(generator, noise, sources, segments, channel_scale=None):
    """noise: rms per part; sources: (angle, rms per part)."""
    scale = channel_scale or [1.0] * model.CHANNELS
    data = []
    for _ in range(segments):
        segment = []
        for _ in range(model.SAMPLES):
            gains = [(angle, gaussian(generator, level)) for angle, level in sources]
            x = []
            for i in range(model.CHANNELS):
                value = gaussian(generator, noise * scale[i])
                for angle, gain in gains:
                    value += gain * direction(angle, i)
                x.append((clip16(value.real), clip16(value.imag)))
            segment.append(x)
        data.append(segment)
    return data


def noise_loading(noise, fraction):
    return int(round(fraction * model.SAMPLES * 2 * noise * noise))


# cases

def case_workload():
    generator = random.Random(1)
    noise = 200
    sources = [(math.radians(-35), 3000), (math.radians(20), 1500)]
    steering = [steering_vector(math.radians(angle)) for angle in (-50, -10, 5, 40)]
    return scene(generator, noise, sources, 4), noise_loading(noise, 0.1), steering


def case_split_carry():
    generator = random.Random(2)
    noise = 150
    sources = [(math.radians(25), 6000)]
    steering = [steering_vector(math.radians(angle)) for angle in (-40, -15, 50, -5)]
    return scene(generator, noise, sources, 2), noise_loading(noise, 0.1), steering


def case_full_scale():
    generator = random.Random(3)
    data = []
    for segment_index in range(2):
        segment = []
        for _ in range(model.SAMPLES):
            x = []
            for i in range(model.CHANNELS):
                # channel 0 of the first segment stays at (-32768, -32768) to reach R00 = 2^38
                if segment_index == 0 and i == 0:
                    re = -32768
                else:
                    re = generator.choice([-32768, 32767, generator.randint(-32768, 32767)])
                x.append((re, -32768))
            segment.append(x)
        data.append(segment)
    steering = [steering_vector(math.radians(angle)) for angle in (-30, 0, 15, 45)]
    return data, 1 << 24, steering


def case_ill_conditioned():
    generator = random.Random(4)
    noise = 100
    interferer = noise * 100
    sources = [(math.radians(30), interferer)]
    steering = [steering_vector(math.radians(angle)) for angle in (-20, 31.5, 0, 60)]
    return scene(generator, noise, sources, 2), noise_loading(noise, 0.01), steering


def case_strong_no_loading():
    generator = random.Random(5)
    data = []
    for _ in range(2):
        segment = []
        for _ in range(model.SAMPLES):
            phase = generator.uniform(0, 2 * math.pi)
            gain = 30000 * complex(math.cos(phase), math.sin(phase))
            x = []
            for i in range(model.CHANNELS):
                value = gain * direction(math.radians(10), i) + gaussian(generator, 40)
                x.append((clip16(value.real), clip16(value.imag)))
            segment.append(x)
        data.append(segment)
    steering = [steering_vector(math.radians(angle)) for angle in (-45, -15, 30, 60)]
    return data, 0, steering


def case_zero_steering():
    generator = random.Random(6)
    noise = 200
    sources = [(math.radians(-25), 2500)]
    steering = [steering_vector(math.radians(angle)) for angle in (-50, 0, 45)]
    steering.insert(2, [(0, 0)] * model.CHANNELS)
    return scene(generator, noise, sources, 1), noise_loading(noise, 0.1), steering


def case_rising_power():
    generator = random.Random(7)
    noise = 50
    scale = [2.0 ** i for i in range(model.CHANNELS)]
    steering = [[(clip16(23170 * math.cos(phase)), clip16(23170 * math.sin(phase)))
                 for phase in [generator.uniform(0, 2 * math.pi) for _ in range(model.CHANNELS)]]
                for _ in range(model.BEAMS)]
    return scene(generator, noise, [], 1, scale), noise_loading(noise, 0.01), steering


def case_all_zero():
    generator = random.Random(8)
    data = [[[(0, 0)] * model.CHANNELS for _ in range(model.SAMPLES)]]
    steering = [steering_vector(generator.uniform(-1.2, 1.2)) for _ in range(model.BEAMS)]
    return data, 0, steering


# Pivot inputs at the edges of the second Newton step. For each seed entry of either table, one mantissa
# whose product y * c in that step lies just above a multiple of 2^15 and one just below it.
def newton_remainder(normal, odd):
    g = normal if odd else 2 * normal
    y = (model.T_ODD if odd else model.T_EVEN)[(normal >> 9) - 32]
    for step in range(2):
        a = (y * y) >> 14
        c = max(0, 49152 - ((g * a) >> 16))
        if step == 1:
            return (y * c) % (1 << 15)
        y = (y * c) >> 15


def newton_edges():
    edges = {False: [], True: []}
    for odd in (False, True):
        for index in range(32):
            # an odd exponent comes from a diagonal word below 16384, so its normalized mantissa is even
            normals = range(16384 + 512 * index, 16896 + 512 * index, 2 if odd else 1)
            remainders = [(newton_remainder(normal, odd), normal) for normal in normals]
            above = min((r, normal) for r, normal in remainders if r > 0)[1]
            below = max(remainders)[1]
            for normal in (above, below):
                edges[odd].append(normal // 2 if odd else normal)
    return edges


def four_squares(value):
    for a in range(math.isqrt(value), -1, -1):
        rest = value - a * a
        for b in range(math.isqrt(rest), -1, -1):
            rest_b = rest - b * b
            for c in range(math.isqrt(rest_b), -1, -1):
                d = math.isqrt(rest_b - c * c)
                if c * c + d * d == rest_b:
                    return [a, b, c, d]
    raise AssertionError(f"no four squares for {value}")


def case_reciprocal_sweep():
    generator = random.Random(9)
    edges = newton_edges()
    for odd in (False, True):
        generator.shuffle(edges[odd])
    segments = len(edges[False]) // 4
    data = []
    for segment_index in range(segments):
        chosen = slice(4 * segment_index, 4 * segment_index + 4)
        diagonal = edges[False][chosen] + edges[True][chosen]
        generator.shuffle(diagonal)
        segment = [[(0, 0)] * model.CHANNELS for _ in range(model.SAMPLES)]
        for channel, power in enumerate(diagonal):
            # channel i is nonzero only on samples 8k + i, so the covariance is diagonal and each pivot
            # is exactly the diagonal word
            parts = [generator.randint(-16, 16) for _ in range(28)]
            parts += [generator.choice([-1, 1]) * value for value in four_squares(power - sum(p * p for p in parts))]
            generator.shuffle(parts)
            for k in range(16):
                segment[8 * k + channel][channel] = (parts[2 * k], parts[2 * k + 1])
        data.append(segment)
    steering = [steering_vector(generator.uniform(-1.2, 1.2)) for _ in range(model.BEAMS)]
    return data, 0, steering


# case properties that the generator holds

def split_carry_counts(results, exponents_of):
    wraps = rounding = saturating = 0
    modulus = 1 << model.ACC_BITS
    for result in results:
        shift = 15 - result.solution.weight_exponents[3]
        for parts in result.parts:
            beam = parts[3]
            if len(beam) < 2:
                continue
            for index in range(2):
                values = [part[index] for part in beam]
                total = sum(values)
                if sum(value % modulus for value in values) >= modulus and total >= 0:
                    wraps += 1
                if model.sat16(model.rne(total, shift)) != sum(model.rne(value, shift) for value in values):
                    rounding += 1
                if any(abs(model.rne(value, shift)) > 32767 for value in values) and \
                        abs(model.rne(total, shift)) <= 32767:
                    saturating += 1
    return wraps, rounding, saturating


def check_case(name, results, loading, steering):
    substituted = [result.solution.substituted for result in results]
    notes = []
    if name == "split_carry":
        wraps, rounding, saturating = split_carry_counts(results, None)
        if wraps < 16 or rounding < 16:
            raise AssertionError(f"split_carry: parts carry in {wraps} words and round apart in {rounding}")
        notes.append(f"beam 3 parts: {wraps} word sums carry out of bit 39, {rounding} round differently "
                     f"apart, {saturating} have a part beyond 16 bits")
    elif name == "full_scale":
        if results[0].raw[(0, 0)][0] != 1 << 38:
            raise AssertionError("full_scale: R00 does not reach 2^38")
        if results[0].matrix_exponent != 24:
            raise AssertionError("full_scale: matrix exponent is not 24")
    elif name == "ill_conditioned":
        spread = max(abs(u[1] - row[0][1]) for result in results
                     for row in result.solution.forward for u in row)
        notes.append(f"forward elements span {spread} exponent steps")
    elif name == "strong_no_loading":
        if not all(any(s.startswith("pivot") for s in result.solution.substitutes) for result in results):
            raise AssertionError("strong_no_loading: a segment has no substitute pivot")
    elif name == "zero_steering":
        if not all(result.solution.substitutes == ["form 2"] for result in results):
            raise AssertionError("zero_steering: form 2 alone must be substituted")
    elif name == "rising_power":
        spread = max(max(u[1] for u in row) - min(u[1] for u in row)
                     for result in results for row in result.solution.back)
        if spread < 12:
            raise AssertionError(f"rising_power: solve exponents span only {spread}")
        notes.append(f"back-substituted elements span {spread} exponent steps")
    elif name == "all_zero":
        if not all(len([s for s in result.solution.substitutes if s.startswith("pivot")]) == 8
                   for result in results):
            raise AssertionError("all_zero: every pivot must be substituted")
    elif name == "reciprocal_sweep":
        edges = newton_edges()
        wanted = sorted((normal, 0) for normal in edges[False]) + sorted((2 * word, -1) for word in edges[True])
        pivots = sorted((pivot[0][0], pivot[1]) for result in results for pivot in result.solution.pivots)
        if sorted(wanted) != pivots:
            raise AssertionError("reciprocal_sweep: the pivots are not the chosen Newton edges")
        notes.append(f"{len(pivots)} pivots, two for each seed entry of either table")
    elif name not in ("workload",):
        raise AssertionError(f"unknown case {name}")
    if name not in ("ill_conditioned", "strong_no_loading", "zero_steering", "all_zero") and any(substituted):
        raise AssertionError(f"{name}: unexpected substitute")
    if name != "all_zero" and all(word == (0, 0) for result in results for beam in result.beams for word in beam):
        raise AssertionError(f"{name}: every beam is zero")
    return notes


CASES = {
    "workload": case_workload,
    "split_carry": case_split_carry,
    "full_scale": case_full_scale,
    "ill_conditioned": case_ill_conditioned,
    "strong_no_loading": case_strong_no_loading,
    "zero_steering": case_zero_steering,
    "rising_power": case_rising_power,
    "all_zero": case_all_zero,
    "reciprocal_sweep": case_reciprocal_sweep,
}


# files

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}X}\n" for value in values)


def write_case(directory, name, data, loading, steering, results):
    cfg = [loading] + [model.word32(steering[b][i]) for b in range(model.BEAMS) for i in range(model.CHANNELS)]
    cfg.append(len(data))
    beats_in = [model.pack_words(x) for segment in data for x in segment]
    beats_out = [model.pack_words(words) for result in results for words in result.beams]
    weights = []
    for result in results:
        solution = result.solution
        weights += [model.word32(solution.weights[b][i]) for b in range(model.BEAMS) for i in range(model.CHANNELS)]
        exponents = solution.weight_exponents
        weights.append(model.weight_exponent_register(exponents[0], exponents[1]))
        weights.append(model.weight_exponent_register(exponents[2], exponents[3]))
    status = [result.matrix_exponent & 0xFFFFFFFF for result in results]
    subst = [int(result.solution.substituted) for result in results]
    contents = {
        "cfg": hex_lines(cfg, 8),
        "in": hex_lines(beats_in, 64),
        "out": hex_lines(beats_out, 32),
        "weights": hex_lines(weights, 8),
        "status": hex_lines(status, 8),
        "subst": hex_lines(subst, 1),
    }
    for suffix in SUFFIXES:
        with open(os.path.join(directory, f"{name}.{suffix}.hex"), "w") as handle:
            handle.write(contents[suffix])


def build(directory, quiet=False):
    total = model.Ranges()
    for name, generate in CASES.items():
        data, loading, steering = generate()
        ranges = model.Ranges()
        results = [model.process_segment(segment, loading, steering, ranges=ranges) for segment in data]
        notes = check_case(name, results, loading, steering)
        write_case(directory, name, data, loading, steering, results)
        total.merge(ranges)
        if not quiet:
            exponents = ", ".join(f"{result.matrix_exponent}" for result in results)
            substitutes = "; ".join(", ".join(result.solution.substitutes) or "none" for result in results)
            print(f"{name}: {len(data)} segments, loading {loading}, matrix exponent {exponents}, "
                  f"substitutes {substitutes}")
            print(f"  exponents {ranges.exponent_low} to {ranges.exponent_high}, accumulator "
                  f"{ranges.accumulator_bits} bits, alignment up to {ranges.align_high}, "
                  f"write-back shift {ranges.shift_low} to {ranges.shift_high}")
            for note in notes:
                print(f"  {note}")
    if not quiet:
        print(f"all cases: exponents {total.exponent_low} to {total.exponent_high} (field -2048 to 2047), "
              f"accumulator {total.accumulator_bits} of 40 bits, alignment up to {total.align_high}, "
              f"write-back shift {total.shift_low} to {total.shift_high}")


def check(directory):
    with tempfile.TemporaryDirectory(prefix="cases.") as scratch:
        build(scratch, quiet=True)
        names = sorted(f"{name}.{suffix}.hex" for name in CASES for suffix in SUFFIXES)
        match, mismatch, errors = filecmp.cmpfiles(directory, scratch, names, shallow=False)
        for name in mismatch + errors:
            print(f"differs from the generator: {os.path.join(directory, name)}")
        stray = sorted(set(f for f in os.listdir(directory) if f.endswith(".hex")) - set(names))
        for name in stray:
            print(f"not written by the generator: {os.path.join(directory, name)}")
        if mismatch or errors or stray:
            return 1
    print(f"{len(match)} case files match the generator")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write the vector files of tests/cases from the reference model.")
    parser.add_argument("--out", default=CASES_DIR, help="folder for the vector files")
    parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare")
    arguments = parser.parse_args()

    phases, report = model.schedule_report()
    if phases["segment"] > model.SEGMENT_LIMIT:
        print(report)
        print(f"segment takes {phases['segment']} cycles, over {model.SEGMENT_LIMIT}")
        return 1

    if arguments.check:
        return check(arguments.out)

    os.makedirs(arguments.out, exist_ok=True)
    try:
        build(arguments.out)
    except model.RangeError as error:
        print(f"range error: {error}")
        return 1
    print(report)
    return 0


if __name__ == "__main__":
    sys.exit(main())
