#!/usr/bin/env python3
import argparse
import filecmp
import os
import sys
import tempfile
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases  # noqa: E402
import mvdr_model as model  # noqa: E402

CLIP_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "eco", "clipped", "cases")


def clip_count(mask):
    return bin(mask).count("1")


def run_case(data, loading, steering):
    ranges = model.Ranges()
    results = [model.process_segment(segment, loading, steering, ranges=ranges) for segment in data]
    return results, ranges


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


def file_names():
    return sorted(f"{name}.clip.hex" for name in make_cases.CASES)


def build(directory, quiet=False):
    for name, generate in make_cases.CASES.items():
        data, loading, steering = generate()
        results, _ = run_case(data, loading, steering)
        masks = write_clips(directory, name, results)
        if not quiet:
            print(summary(name, masks))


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
