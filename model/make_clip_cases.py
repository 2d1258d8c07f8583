#!/usr/bin/env python3
import argparse
import filecmp
import math
import os
import random
import sys
import tempfile
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases  # noqa: E402
import mvdr_model as model  # noqa: E402

CLIP_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "eco", "steer_refusal", "cases")

EDGE_NOISE = 100
EDGE_LOADING = 0xFFFFFFFF
EDGE_STEERING = 16384
NUDGE_REACH = 6
NUDGE_TRIES = 16
SEARCH_ROUNDS = 12


def clip_count(mask):
    return bin(mask).count("1")


def run_case(data, loading, steering):
    ranges = model.Ranges()
    results = [model.process_segment(segment, loading, steering, ranges=ranges) for segment in data]
    return results, ranges


# edge cases

def edge_scene(seed, broadside=0):
    # The broadside beam has steering elements of 0.5, so a broadside beat of about 16384 on every
    # channel leaves it near full scale. The other beams look where the broadside response of the array
    # is zero.
    generator = random.Random(seed)
    data = make_cases.scene(generator, EDGE_NOISE, [], 1)
    steering = [make_cases.steering_vector(math.asin(sine)) for sine in (0.25, 0.5, -0.5)]
    steering.insert(broadside, make_cases.steering_vector(0.0, EDGE_STEERING))
    return data, EDGE_LOADING, steering


class Target:
    def __init__(self, label, beat, value, accept, beam=0):
        self.label = label
        self.beat = beat
        self.value = value
        self.accept = accept
        self.beam = beam


def round_up(quotient, guard, word):
    return quotient == 32767 and guard == 1


def near_minimum(quotient, guard, word):
    return quotient == -32769 and guard == 1


def exact_maximum(quotient, guard, word):
    return quotient == 32767 and guard == 0


def exact_minimum(quotient, guard, word):
    return quotient == -32768 and word == -32768


def edge_part(result, beat, beam=0):
    """First rounding step of the I part of one beam at one beat."""
    shift = 15 - result.solution.weight_exponents[beam]
    acc = model.beam_totals(result.parts[beat])[beam][0]
    quotient, guard = model.first_step(acc, shift)
    return acc, shift, quotient, guard, result.beams[beat][beam][0]


def hits(result, target):
    _, _, quotient, guard, word = edge_part(result, target.beat, target.beam)
    return target.accept(quotient, guard, word)


class Search:
    def __init__(self, data, loading, steering):
        self.segment = [list(x) for x in data[0]]
        self.loading = loading
        self.steering = steering
        self.runs = 0

    def run(self, segment=None):
        self.runs += 1
        return model.process_segment(segment or self.segment, self.loading, self.steering, ranges=model.Ranges())

    def place(self, target):
        level = int(round(target.value * 2 * 32768 / (model.CHANNELS * EDGE_STEERING)))
        self.segment[target.beat] = [(level, 0)] * model.CHANNELS

    def nudge(self, target, result):
        # While the quantized weights hold, the accumulator moves by the real part of w_bi for each
        # step of x_i, so the candidates are tried in the order of their predicted distance from the goal.
        acc, shift, _, _, _ = edge_part(result, target.beat, target.beam)
        weights = result.solution.weights[target.beam]
        goal = target.value * (1 << shift)
        candidates = []
        for channel in range(model.CHANNELS):
            for step in range(-NUDGE_REACH, NUDGE_REACH + 1):
                if step:
                    predicted = acc + step * weights[channel][0]
                    candidates.append((abs(predicted - goal), abs(step), channel, step))
        candidates.sort()
        best = None
        for _, _, channel, step in candidates[:NUDGE_TRIES]:
            trial = [list(x) for x in self.segment]
            re, im = trial[target.beat][channel]
            trial[target.beat][channel] = (re + step, im)
            outcome = self.run(trial)
            miss = abs(edge_part(outcome, target.beat, target.beam)[0] - goal)
            if best is None or miss < best[0]:
                best = (miss, trial, outcome)
            if hits(outcome, target):
                return trial, outcome
        return best[1], best[2]

    def solve(self, targets):
        for target in targets:
            self.place(target)
        result = self.run()
        for _ in range(SEARCH_ROUNDS):
            missing = [target for target in targets if not hits(result, target)]
            if not missing:
                return result
            self.segment, result = self.nudge(missing[0], result)
        raise AssertionError("no segment found that hits " + ", ".join(target.label for target in targets))


def case_round_up_clip():
    return edge_scene(31), [Target("q 32767, guard 1", 37, 32767.75, round_up)]


def case_near_min_clip():
    return edge_scene(32), [Target("q -32769, guard 1", 53, -32768.25, near_minimum)]


def case_exact_limits():
    return edge_scene(33), [Target("q 32767, guard 0", 21, 32767.25, exact_maximum),
                            Target("q -32768, word 0x8000", 88, -32767.75, exact_minimum)]


# the clipped part rounded last in its beat, so that the flag can only just be set before the offer
def case_last_beam_clip():
    return edge_scene(34, broadside=3), [Target("q 32767, guard 1", 29, 32767.75, round_up, beam=3)]


EDGE_CASES = {
    "round_up_clip": case_round_up_clip,
    "near_min_clip": case_near_min_clip,
    "exact_limits": case_exact_limits,
    "last_beam_clip": case_last_beam_clip,
}


def write_clips(directory, name, results):
    masks = [mask for result in results for mask in result.clips]
    with open(os.path.join(directory, f"{name}.clip.hex"), "w") as handle:
        handle.write(make_cases.hex_lines(masks, 2))
    return masks


def summary(name, masks):
    parts = sum(clip_count(mask) for mask in masks)
    beats = [index for index, mask in enumerate(masks) if mask]
    first = f"first at beat {beats[0]}" if beats else "none"
    return f"{name}: {parts} clipped parts in {len(beats)} of {len(masks)} beats, {first}"


def edge_summary(result, targets):
    lines = []
    for target in targets:
        acc, shift, quotient, guard, word = edge_part(result, target.beat, target.beam)
        clipped = "clipped" if model.clips(acc, shift) else "not clipped"
        lines.append(f"  {target.label}: beat {target.beat}, beam {target.beam}, I, acc {acc}, shift {shift}, q {quotient}, "
                     f"guard {guard}, word {word & 0xFFFF:04X}, {clipped}")
    return lines


def check_edge(name, results, targets):
    result = results[0]
    if not all(hits(result, target) for target in targets):
        raise AssertionError(f"{name}: a part misses its edge")
    clipped = sum(clip_count(mask) for mask in result.clips)
    wanted = sum(model.clips(*edge_part(result, target.beat, target.beam)[:2]) for target in targets)
    if clipped != wanted:
        raise AssertionError(f"{name}: {clipped} clipped parts, {wanted} expected")
    if result.solution.substituted:
        raise AssertionError(f"{name}: unexpected substitute")


def file_names():
    names = [f"{name}.clip.hex" for name in make_cases.CASES]
    names += [f"{name}.{suffix}.hex" for name in EDGE_CASES for suffix in make_cases.SUFFIXES + ["clip"]]
    return sorted(names)


def ranges_line(ranges):
    return (f"  exponents {ranges.exponent_low} to {ranges.exponent_high}, accumulator {ranges.accumulator_bits} "
            f"bits, alignment up to {ranges.align_high}, write-back shift {ranges.shift_low} to {ranges.shift_high}")


def build(directory, quiet=False):
    total = model.Ranges()
    for name, generate in make_cases.CASES.items():
        data, loading, steering = generate()
        results, ranges = run_case(data, loading, steering)
        masks = write_clips(directory, name, results)
        total.merge(ranges)
        if not quiet:
            print(summary(name, masks))

    for name, generate in EDGE_CASES.items():
        (data, loading, steering), targets = generate()
        search = Search(data, loading, steering)
        search.solve(targets)
        data = [search.segment]
        results, ranges = run_case(data, loading, steering)
        check_edge(name, results, targets)
        make_cases.write_case(directory, name, data, loading, steering, results)
        masks = write_clips(directory, name, results)
        total.merge(ranges)
        if not quiet:
            print(summary(name, masks) + f", {search.runs} model runs in the search")
            print(ranges_line(ranges))
            for line in edge_summary(results[0], targets):
                print(line)

    if not quiet:
        print(f"all cases: exponents {total.exponent_low} to {total.exponent_high} (field -2048 to 2047), "
              f"accumulator {total.accumulator_bits} of 40 bits, alignment up to {total.align_high}, "
              f"write-back shift {total.shift_low} to {total.shift_high}")


def check(directory):
    with tempfile.TemporaryDirectory(prefix="clip_cases.") as scratch:
        build(scratch, quiet=True)
        names = file_names()
        match, mismatch, errors = filecmp.cmpfiles(directory, scratch, names, shallow=False)
        for name in mismatch + errors:
            print(f"differs from the generator: {os.path.join(directory, name)}")
        stray = sorted(set(f for f in os.listdir(directory) if f.endswith(".hex")) - set(names))
        for name in stray:
            print(f"not written by the generator: {os.path.join(directory, name)}")
        if mismatch or errors or stray:
            return 1
    print(f"{len(match)} clip case files match the generator")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write the beam-clip vectors of metal revision 1 from the reference model.")
    parser.add_argument("--out", default=CLIP_DIR, help="folder for the vector files")
    parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare")
    arguments = parser.parse_args()
    start = time.monotonic()

    if arguments.check:
        return check(arguments.out)

    os.makedirs(arguments.out, exist_ok=True)
    try:
        build(arguments.out)
    except model.RangeError as error:
        print(f"range error: {error}")
        return 1
    print(f"written in {time.monotonic() - start:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
