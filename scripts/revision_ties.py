#!/usr/bin/env python3

import math
import re
import sys

BITS = 8
TWIN_DISTANCE_UM = 5.0
TIE_NAME = re.compile(r"^u_host\.g_revision_bit\[(\d+)\]\.u_revision_tie\..*u_tie$")
TWIN_NAME = "revision_twin_{}"
BIT_NET = "u_host.metal_revision[{}]"
READ_DATA = re.compile(r"^u_host\.s_axil_rdata\[(\d+)\]")
OPPOSITE = {"TIEHIx1_ASAP7_75t_L": "TIELOx1_ASAP7_75t_L", "TIELOx1_ASAP7_75t_L": "TIEHIx1_ASAP7_75t_L"}
STOP = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    statement = re.compile(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for master, name, body in statement.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in connection.findall(body):
            net = unescape(net)
            if net:
                pins[pin] = net
        instances[unescape(name)] = (master, pins)
    return instances


def read_def(path):
    places = {}
    connected = set()
    nets = {}
    units = 1000.0
    section = None
    with open(path) as stream:
        statement = ""
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
                if match:
                    name = unescape(match.group(1))
                    places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
            else:
                net = unescape(statement.split()[1])
                for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
                    connected.add((unescape(component), pin))
                    nets.setdefault(net, set()).add(unescape(component))
            statement = ""
    return places, connected, nets


def take_option(argv, option):
    if option not in argv:
        return None, argv
    index = argv.index(option)
    if index + 1 >= len(argv):
        return "", argv[:index]
    return argv[index + 1], argv[:index] + argv[index + 2:]


def main(argv):
    def_path, argv = take_option(argv, "--def")
    expected, argv = take_option(argv, "--revision")
    try:
        expected = int(expected, 0) if expected is not None else None
    except ValueError:
        expected = -1
    if len(argv) < 2 or expected is None or not 0 <= expected < 1 << BITS:
        print("usage: revision_ties.py NETLIST LEF... --revision VALUE [--def DEF]")
        return 2
    netlist_path, lef_paths = argv[0], argv[1:]

    directions = read_lef_directions(lef_paths)
    instances = read_netlist(netlist_path)
    if not instances:
        print(f"FAIL no cells read from {netlist_path}")
        return 1

    # loads and drivers of every net
    loads = {}
    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            continue
        for pin, net in pins.items():
            if directions[master].get(pin) == "INPUT":
                loads.setdefault(net, []).append((name, pin))
            elif directions[master].get(pin) == "OUTPUT":
                drivers.setdefault(net, []).append(name)

    failures = []
    ties = {}
    for name, (master, pins) in instances.items():
        match = TIE_NAME.match(name)
        if match:
            ties.setdefault(int(match.group(1)), []).append(name)

    # the live tie of each bit drives its net, and its opposite drives nothing
    print(f"{'bit':>3}  {'live tie':<60} {'cell':<22} {'loads':>5}  reaches")
    live_ties = {}
    revision = 0
    for bit in range(BITS):
        names = ties.get(bit, [])
        if len(names) != 1:
            failures.append(f"bit {bit} has {len(names)} tie cells")
            continue
        net = BIT_NET.format(bit)
        pair = [names[0], TWIN_NAME.format(bit)]
        on_net = drivers.get(net, [])
        if len(on_net) != 1:
            failures.append(f"net {net} has {len(on_net)} drivers: {', '.join(on_net) or 'none'}")
            continue
        name = on_net[0]
        if name not in pair:
            failures.append(f"net {net} is driven by {name}, not by {pair[0]} or {pair[1]}")
            continue
        master, pins = instances[name]
        if master not in OPPOSITE:
            failures.append(f"bit {bit} is driven by {master}, not a tie cell")
            continue
        open_tie = pair[1 - pair.index(name)]
        if open_tie in instances:
            for pin, other in instances[open_tie][1].items():
                if loads.get(other):
                    failures.append(f"{open_tie} drives {other}, and {name} is the live tie of bit {bit}")
        live_ties[bit] = (name, open_tie)
        revision |= (1 if master.startswith("TIEHI") else 0) << bit

        # forward through logic to the registers
        reached = set()
        frontier = [net]
        visited = {net}
        while frontier:
            current = frontier.pop()
            for load, pin in loads.get(current, []):
                load_master, load_pins = instances[load]
                if STOP.match(load_master):
                    match = READ_DATA.match(load)
                    if match and pin == "D":
                        reached.add(int(match.group(1)))
                    elif match is None or pin != "D":
                        reached.add(f"{load}/{pin}")
                    continue
                for out_pin, out_net in load_pins.items():
                    if directions.get(load_master, {}).get(out_pin) == "OUTPUT" and out_net not in visited:
                        visited.add(out_net)
                        frontier.append(out_net)
        shown = ", ".join(str(item) for item in sorted(reached, key=str)) or "nothing"
        print(f"{bit:>3}  {name:<60} {master:<22} {len(loads.get(net, [])):>5}  {shown}")
        if reached != {bit}:
            failures.append(f"bit {bit} reaches {shown}, not read data bit {bit} alone")

    if len(live_ties) == BITS:
        print(f"metal revision in the ties: 0x{revision:02X}, expected 0x{expected:02X}")
        if revision != expected:
            failures.append(f"metal revision 0x{revision:02X} in the ties differs from the expected 0x{expected:02X}")

    if def_path:
        places, connected, def_nets = read_def(def_path)
        print(f"\n{'bit':>3}  {'open tie':<60} {'cell':<22} {'distance um':>11}")
        for bit in range(BITS):
            if bit not in live_ties:
                continue
            live, open_tie = live_ties[bit]
            if live not in places or open_tie not in places:
                failures.append(f"bit {bit}: {live if live not in places else open_tie} is not placed in {def_path}")
                continue
            master = places[live][0]
            if places[open_tie][0] != OPPOSITE.get(master):
                failures.append(f"{open_tie} is {places[open_tie][0]}, not the opposite of {master}")
            if any(component == open_tie for component, _ in connected):
                failures.append(f"{open_tie} is connected")
            if live not in def_nets.get(BIT_NET.format(bit), set()):
                failures.append(f"{live} is not on net {BIT_NET.format(bit)} in {def_path}")
            distance = math.hypot(places[open_tie][1] - places[live][1], places[open_tie][2] - places[live][2])
            print(f"{bit:>3}  {open_tie:<60} {places[open_tie][0]:<22} {distance:>11.2f}")
            if distance > TWIN_DISTANCE_UM:
                failures.append(f"{open_tie} stands {distance:.2f} um from its live tie, over {TWIN_DISTANCE_UM} um")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("revision ties pass")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
