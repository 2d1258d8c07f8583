#!/usr/bin/env python3
"""Slvt cells of a layout netlist by unit and by what placed them."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    cells = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement + ";")
        if not match or match.group(1) in ("wire", "input", "output", "assign"):
            continue
        master, name, pins = match.groups()
        name = name.lstrip("\\").strip()
        cells[name] = (master, dict(CONNECTION.findall(pins)))
    return cells


def unit_of(name):
    parts = re.sub(r"\\?\[\d+\\?\]", "", name).split(".")
    if len(parts) == 1:
        return None
    if parts[0] == "u_core" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def kind_of(name, master):
    if name.startswith(("clkbuf", "clkload", "sram_spine", "cfg_clk_delay")) or master.startswith("ICG"):
        return "clock tree and spine"
    if name.startswith("hold"):
        return "hold buffers"
    if re.match(r"(rebuffer|split|gate_clone|clone|wire|place|port_buffer|input|output|rsz|repair)", name):
        return "layout repair"
    return "synthesized logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="netlist written by a layout stage")
    parser.add_argument("--hops", type=int, default=15, help="fan-out levels searched for a named cell")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(name)

    def find_unit(start):
        seen = {start}
        level = [start]
        for _ in range(args.hops):
            following = []
            for name in level:
                for pin, net in cells[name][1].items():
                    if pin not in OUTPUT_PINS:
                        continue
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        seen.add(load)
                        unit = unit_of(load)
                        if unit:
                            return unit
                        following.append(load)
            level = following
        return "ports or unresolved"

    by_unit = collections.Counter()
    by_kind = collections.Counter()
    total = 0
    slvt = 0
    for name, (master, pins) in cells.items():
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        total += 1
        if not master.endswith("_ASAP7_75t_SL"):
            continue
        slvt += 1
        by_kind[kind_of(name, master)] += 1
        by_unit[unit_of(name) or find_unit(name)] += 1

    if total == 0:
        print(f"no cells read from {args.netlist}")
        return 1
    print(f"slvt {slvt} of {total} cells ({100.0 * slvt / total:.1f} %) in {args.netlist}")
    for title, table in (("placed by", by_kind), ("unit (own name or first named load)", by_unit)):
        print()
        print(f"{title:<44} {'cells':>7} {'share':>7}")
        for key, count in table.most_common():
            print(f"{key:<44} {count:>7} {100.0 * count / slvt:>6.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
