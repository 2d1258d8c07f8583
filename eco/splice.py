#!/usr/bin/env python3
import argparse
import sys


def net_blocks(lines):
    """Statements of the NETS section, by net name, and the section's line range."""
    blocks = {}
    start = end = None
    name = None
    for index, line in enumerate(lines):
        if start is None:
            if line.startswith("NETS "):
                start = index
            continue
        if line.startswith("END NETS"):
            end = index
            break
        words = line.split()
        if words and words[0] == "-" and name is None:
            name = words[1]
            first = index
        if name is not None and line.rstrip().endswith(";"):
            blocks[name] = (first, index)
            name = None
    if start is None or end is None or name is not None:
        raise ValueError("no complete NETS section")
    return blocks, start, end


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("touched")
    parser.add_argument("output")
    args = parser.parse_args()

    edited = open(args.edited).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    touched = [name for name in open(args.touched).read().split() if name]
    edited_blocks, _, _ = net_blocks(edited)
    routed_blocks, _, _ = net_blocks(routed)

    # names in DEF escape brackets
    def key(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    replacements = {}
    for name in touched:
        for blocks, where in ((edited_blocks, args.edited), (routed_blocks, args.routed)):
            if key(name) not in blocks and name not in blocks:
                print(f"FAIL net {name} is not in {where}")
                return 1
        def_name = key(name) if key(name) in routed_blocks else name
        first, last = routed_blocks[def_name]
        text = "".join(routed[first:last + 1])
        if "ROUTED" not in text:
            print(f"FAIL net {name} has no wiring in {args.routed}")
            return 1
        replacements[edited_blocks[def_name][0]] = (edited_blocks[def_name][1], text)

    with open(args.output, "w") as stream:
        index = 0
        while index < len(edited):
            if index in replacements:
                last, text = replacements[index]
                stream.write(text)
                index = last + 1
            else:
                stream.write(edited[index])
                index += 1
    print(f"spliced the wiring of {len(replacements)} nets into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
