#!/usr/bin/env python3
"""Split a sign-off power report by part and by unit.

usage: power_split.py INSTANCES_TSV NETLIST [--json OUT]

INSTANCES_TSV is the power check's power/instances.tsv and NETLIST the final
netlist (build/turin_mvdr/final/turin_mvdr.v). Flip-flops, clock gates and
macros take their unit from their names. A combinational cell takes the unit
of the nearest register or macro input that it feeds, and a cell that only
drives clock pins, directly or through other such cells, is clock network.
"""

import argparse
import collections
import json
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
MACRO = re.compile(r"^fakeram")
PHYSICAL = re.compile(r"^(FILLER|TAP|DECAP)")

UNITS = [
    ("u_core.g_lane", "MAC lanes"),
    ("u_core.u_file", "register file"),
    ("u_core.u_solve", "solve engine"),
    ("u_core.u_recip", "reciprocal unit"),
    ("u_core.u_covariance", "covariance store"),
    ("u_core.u_normalizer", "normalizer"),
    ("u_core.u_crossbar", "channel crossbar"),
    ("u_core.u_sequencer", "sequencer"),
    ("u_core", "sequencer"),
    ("u_buffer", "sample buffer"),
    ("u_ingest", "sample ingest"),
    ("u_beams", "beam output"),
    ("u_store", "steering store"),
    ("u_host", "host control"),
    ("u_reset", "reset control"),
]


def unit_of(name):
    for prefix, unit in UNITS:
        if name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "["):
            return unit
    return None


def read_netlist(path):
    """instance -> (cell, {pin: net})"""
    instances = {}
    text = open(path).read()
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", body))
        instances[name.lstrip("\\").strip()] = (cell, {pin: net.strip() for pin, net in pins.items()})
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("netlist")
    parser.add_argument("--json")
    args = parser.parse_args()

    power = {}
    cells = {}
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_split: unexpected header in {args.instances}: {header}")
        column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            power[fields[0]] = float(fields[column])
            cells[fields[0]] = fields[1]

    netlist = read_netlist(args.netlist)
    if not netlist:
        sys.exit(f"power_split: no instances read from {args.netlist}")
    missing = [name for name in power if not PHYSICAL.match(cells[name]) and name not in netlist]
    if missing:
        sys.exit(f"power_split: {len(missing)} instances of the report are not in the netlist, e.g. {missing[:3]}")

    drivers = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    def kind(name):
        cell = netlist[name][0]
        if MACRO.match(cell):
            return "macro"
        if CLOCK_GATE.match(cell):
            return "clock gate"
        if SEQUENTIAL.match(cell):
            return "sequential"
        if PHYSICAL.match(cell):
            return "physical"
        return "combinational"

    # clock network: cells whose every load is a clock pin or another clock cell
    clock_cells = set()
    changed = True
    while changed:
        changed = False
        for name, (cell, pins) in netlist.items():
            if name in clock_cells or kind(name) != "combinational":
                continue
            outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
            sinks = [load for net in outputs for load in loads.get(net, [])]
            if sinks and all(pin in ("CLK", "clk") or load in clock_cells for load, pin in sinks):
                clock_cells.add(name)
                changed = True

    # combinational cells take the unit of the nearest register or macro they feed
    unit = {}
    frontier = []
    for name in netlist:
        if kind(name) in ("sequential", "clock gate", "macro"):
            found = unit_of(name)
            unit[name] = found or "top"
            frontier.append(name)
    while frontier:
        following = []
        for name in frontier:
            for pin, net in netlist[name][1].items():
                if pin in OUTPUT_PINS:
                    continue
                source = drivers.get(net)
                if source and source not in unit and kind(source) == "combinational" and source not in clock_cells:
                    unit[source] = unit[name]
                    following.append(source)
        frontier = following

    parts = collections.defaultdict(float)
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, watts in power.items():
        if PHYSICAL.match(cells[name]):
            continue
        if name in clock_cells:
            part = "clock network"
        else:
            part = kind(name)
        parts[part] += watts
        units[unit.get(name, "unattributed") if part != "clock network" else "clock network"][part] += watts

    # flip-flops behind a clock gate, by unit
    def gated(net, depth=0):
        source = drivers.get(net)
        if source is None or depth > 40:
            return False
        if kind(source) == "clock gate":
            return True
        if source in clock_cells:
            inputs = [n for p, n in netlist[source][1].items() if p not in OUTPUT_PINS]
            return any(gated(n, depth + 1) for n in inputs)
        return False

    flops = collections.defaultdict(lambda: [0, 0])
    for name, (cell, pins) in netlist.items():
        if kind(name) != "sequential":
            continue
        entry = flops[unit[name]]
        entry[0] += 1
        if gated(pins.get("CLK", "")):
            entry[1] += 1

    total = sum(parts.values())
    print(f"{'part':24s} {'mW':>8s}")
    for part in sorted(parts, key=lambda p: -parts[p]):
        print(f"{part:24s} {parts[part] * 1e3:8.2f}")
    print(f"{'total (report)':24s} {total * 1e3:8.2f}")
    print()
    print(f"{'unit':20s} {'mW':>7s} {'seq':>6s} {'comb':>6s} {'gates':>6s} {'macro':>6s} {'flops':>6s} {'gated':>6s}")
    for name in sorted(units, key=lambda u: -sum(units[u].values())):
        row = units[name]
        count, behind = flops.get(name, (0, 0))
        share = f"{100.0 * behind / count:5.1f}%" if count else "     -"
        print(f"{name:20s} {sum(row.values()) * 1e3:7.2f} {row['sequential'] * 1e3:6.2f} {row['combinational'] * 1e3:6.2f}"
              f" {row['clock gate'] * 1e3:6.2f} {row['macro'] * 1e3:6.2f} {count:6d} {share:>6s}")
    if args.json:
        json.dump({"parts_mw": {p: v * 1e3 for p, v in parts.items()},
                   "units_mw": {u: {p: v * 1e3 for p, v in row.items()} for u, row in units.items()},
                   "flops": {u: {"count": c, "gated": g} for u, (c, g) in flops.items()}},
                  open(args.json, "w"), indent=1, sort_keys=True)


if __name__ == "__main__":
    main()
