#!/usr/bin/env python3

import argparse
import hashlib
import re
import sys

TREE_CELL = re.compile(r"^(BUF|HB|INV|CKINV|ICG)")
CLOCK_PINS = {"CLK", "clk", "GCLK"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING_STATUS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def statements(stream, path):
    # one section at a time, each statement as its tokens, with its line number
    section = None
    tokens = []
    start = 0
    for number, line in enumerate(stream, 1):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("COMPONENTS", "SPECIALNETS", "NETS") and len(words) == 3:
                section = words[0]
                yield section, "start", int(words[1]), number
            continue
        if words[0] == "END" and not tokens:
            if words[1:] != [section]:
                raise DefError(f"{path}:{number}: {line.strip()} inside {section}")
            yield section, "end", None, number
            section = None
            continue
        if not tokens:
            start = number
        tokens.extend(words)
        if tokens[-1].endswith(";"):
            if tokens[-1] != ";":
                tokens[-1] = tokens[-1][:-1]
                tokens.append(";")
            yield section, "statement", tokens, start
            tokens = []
    if section is not None or tokens:
        raise DefError(f"{path}: ends inside {section}")


def coordinate(value, previous):
    if value == "*":
        if previous is None:
            raise DefError("'*' with no point before it")
        return previous
    return int(value)


def piece_elements(tokens, special):
    # a segment, via or patch each, independent of how the writer groups them
    elements = []
    layer = tokens[0]
    attributes = []
    point = None
    index = 1
    if special and index < len(tokens) and re.fullmatch(r"-?\d+", tokens[index]):
        attributes.append(f"width {tokens[index]}")
        index += 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) not in (2, 3):
                raise DefError(f"point {' '.join(tokens[index:end + 1])}")
            x = coordinate(values[0], point[0] if point else None)
            y = coordinate(values[1], point[1] if point else None)
            extension = values[2] if len(values) == 3 else ""
            if point is not None:
                ends = sorted([point, (x, y)])
                elements.append(("wire", layer, *attributes, *ends, extension))
            point = (x, y)
            index = end + 1
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")" or point is None:
                raise DefError(f"patch {' '.join(tokens[index:index + 7])}")
            left, bottom, right, top = (int(value) for value in tokens[index + 2:index + 6])
            elements.append(("rect", layer, *attributes,
                             point[0] + left, point[1] + bottom, point[0] + right, point[1] + top))
            index += 7
        elif token == "VIRTUAL":
            end = tokens.index(")", index)
            values = tokens[index + 2:end]
            point = (coordinate(values[0], point[0] if point else None),
                     coordinate(values[1], point[1] if point else None))
            elements.append(("virtual", layer, point))
            index = end + 1
        elif token == "+" and index + 2 < len(tokens) and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
            attributes.append(f"{tokens[index + 1].lower()} {tokens[index + 2]}")
            index += 3
        elif token == "MASK":
            attributes.append(f"mask {tokens[index + 1]}")
            index += 2
        elif token == "TAPER":
            attributes.append("taper")
            index += 1
        elif token == "TAPERRULE":
            attributes.append(f"taper {tokens[index + 1]}")
            index += 2
        elif re.fullmatch(r"[A-Za-z_][\w.\-\[\]]*", token) and point is not None:
            orientation = ""
            if index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS:
                orientation = tokens[index + 1]
                index += 1
            elements.append(("via", token, orientation, *point))
            layer = f"{layer}/{token}"
            index += 1
        else:
            raise DefError(f"wiring token {token!r} in {' '.join(tokens)}")
    return elements


def read_net(tokens, special):
    # name, pins, properties and the normalized wiring of one net
    if tokens[0] != "-" or tokens[-1] != ";":
        raise DefError(f"statement {' '.join(tokens[:6])}")
    name = tokens[1]
    pins = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        end = tokens.index(")", index)
        pins.append(tuple(tokens[index + 1:end]))
        index = end + 1
        if tokens[index:index + 2] == ["+", "SYNTHESIZED"]:
            index += 2
    use = None
    elements = set()
    pieces = []
    piece = None
    while index < len(tokens) - 1:
        token = tokens[index]
        if token == "+" and tokens[index + 1] in WIRING_STATUS:
            piece = []
            pieces.append(piece)
            index += 2
            if tokens[index - 1] == "NOSHIELD":
                piece = None
            continue
        if token == "NEW" and pieces:
            piece = []
            pieces.append(piece)
            index += 1
            continue
        if token == "+" and piece is not None and tokens[index + 1] in ("SHAPE", "MASK", "STYLE"):
            piece.extend(tokens[index:index + 3])
            index += 3
            continue
        if token == "+":
            piece = None
            keyword = tokens[index + 1]
            if keyword == "USE":
                use = tokens[index + 2]
            index += 2
            continue
        if piece is None:
            index += 1
            continue
        piece.append(token)
        index += 1
    for piece in pieces:
        if piece:
            elements.update(piece_elements(piece, special))
    digest = hashlib.sha1("\n".join(sorted(repr(element) for element in elements)).encode()).hexdigest()
    return name, pins, use, digest, len(elements)


def read_def(path):
    masters = {}
    nets = {}
    special_nets = {}
    counts = {}
    seen = set()
    with open(path) as stream:
        for section, kind, payload, number in statements(stream, path):
            if kind == "start":
                counts[section] = payload
                seen.add(section)
                continue
            if kind == "end":
                continue
            try:
                if section == "COMPONENTS":
                    if payload[0] != "-":
                        raise DefError(f"component {' '.join(payload[:4])}")
                    if TREE_CELL.match(payload[2]):
                        masters[payload[1]] = payload[2]
                    else:
                        masters[payload[1]] = None
                    continue
                name, pins, use, digest, size = read_net(payload, section == "SPECIALNETS")
            except (DefError, ValueError, IndexError) as error:
                raise DefError(f"{path}:{number}: {error}")
            table = special_nets if section == "SPECIALNETS" else nets
            table[name] = {"pins": pins, "use": use, "wiring": digest, "size": size}
    for section in ("COMPONENTS", "SPECIALNETS", "NETS"):
        if section not in seen:
            raise DefError(f"{path}: no {section} section")
    found = {"COMPONENTS": len(masters), "SPECIALNETS": len(special_nets), "NETS": len(nets)}
    for section, count in found.items():
        if count != counts[section]:
            raise DefError(f"{path}: {section} holds {count} entries, its header says {counts[section]}")
    return masters, nets, special_nets


def clock_nets(masters, nets):
    # nets of the clock trees, from their own use, their names or their pins, then
    # forward through the tree's buffers, inverters and clock gates
    clocks = set()
    pin_nets = {}
    for name, net in nets.items():
        if net["use"] == "CLOCK" or plain(name).startswith("clknet_"):
            clocks.add(name)
        for pin in net["pins"]:
            if len(pin) == 2 and pin[1] in CLOCK_PINS:
                clocks.add(name)
            if len(pin) == 2 and masters.get(pin[0]):
                pin_nets.setdefault(pin[0], {})[pin[1]] = name
    frontier = list(clocks)
    while frontier:
        name = frontier.pop()
        for pin in nets[name]["pins"]:
            if len(pin) != 2 or not masters.get(pin[0]):
                continue
            cell, terminal = pin
            outputs = {"A": "Y", "CLK": "GCLK"}
            if terminal not in outputs:
                continue
            out_net = pin_nets.get(cell, {}).get(outputs[terminal])
            if out_net and out_net not in clocks:
                clocks.add(out_net)
                frontier.append(out_net)
    return clocks


def main():
    parser = argparse.ArgumentParser(description="routed wiring of an ECO against its base")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--touched", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.touched) as stream:
            touched = {plain(line.strip()) for line in stream if line.strip() and not line.startswith("#")}
        base_masters, base_nets, base_special = read_def(arguments.base)
        eco_masters, eco_nets, eco_special = read_def(arguments.eco)
    except (OSError, DefError) as error:
        print(f"FAIL {error}")
        print("wiring: FAIL")
        return 1

    clocks = {plain(name) for name in clock_nets(base_masters, base_nets) | clock_nets(eco_masters, eco_nets)}
    failures = []

    # regular nets
    rerouted = 0
    for name in sorted(set(base_nets) | set(eco_nets)):
        base = base_nets.get(name)
        eco = eco_nets.get(name)
        if base and eco and base["wiring"] == eco["wiring"] and sorted(base["pins"]) == sorted(eco["pins"]):
            continue
        if base is None:
            change = f"added {name}: {eco['size']} wiring elements, {len(eco['pins'])} pins"
            rerouted += 1
        elif eco is None:
            change = f"removed {name}: {base['size']} wiring elements, {len(base['pins'])} pins"
        elif base["wiring"] != eco["wiring"]:
            change = f"changed {name}: wiring {base['size']} to {eco['size']} elements"
            if sorted(base["pins"]) != sorted(eco["pins"]):
                change += f", pins {len(base['pins'])} to {len(eco['pins'])}"
            rerouted += 1
        else:
            change = f"changed {name}: pins {len(base['pins'])} to {len(eco['pins'])}, wiring the same"
        print(change)
        if plain(name) in clocks:
            failures.append(f"clock net {name} changed")
        if plain(name) not in touched:
            failures.append(f"net {name} changed and is not in {arguments.touched}")

    # touched nets routed
    eco_by_plain = {plain(name): net for name, net in eco_nets.items()}
    for name in sorted(touched):
        net = eco_by_plain.get(name)
        if net is None:
            failures.append(f"touched net {name} is not in {arguments.eco}")
        elif net["size"] == 0:
            failures.append(f"touched net {name} is not routed in {arguments.eco}")

    # supply nets
    for name in sorted(set(base_special) | set(eco_special)):
        base = base_special.get(name)
        eco = eco_special.get(name)
        if base is None or eco is None:
            failures.append(f"special net {name} {'added' if base is None else 'removed'}")
        elif base["wiring"] != eco["wiring"] or sorted(base["pins"]) != sorted(eco["pins"]):
            failures.append(f"special net {name} changed: {base['size']} to {eco['size']} elements")

    print(f"nets_compared {len(set(base_nets) | set(eco_nets))}")
    print(f"nets_rerouted {rerouted}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("wiring: FAIL")
        return 1
    print("wiring: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
