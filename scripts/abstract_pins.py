#!/usr/bin/env python3
import argparse
import sys


def read_abstract(path):
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "SIZE" and pin is None:
                size = (microns(words[1]), microns(words[3]))
            elif keyword == "PIN" and pin is None:
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin is None:
                continue
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif keyword == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif keyword == "USE":
                pins[pin]["use"] = words[1]
            elif keyword == "PORT":
                in_port = True
                layer = None
            elif keyword == "END" and in_port:
                in_port = False
            elif keyword == "LAYER" and in_port:
                layer = words[1]
            elif keyword == "RECT" and in_port and layer is not None:
                pins[pin]["shapes"].append((layer, *(microns(value) for value in words[1:5])))
            elif in_port:
                raise ValueError(f"{path}:{number}: shape '{keyword}' is not read by this check")
    if size is None or not pins:
        raise ValueError(f"{path}: no macro size or no pins")
    for name, pin in pins.items():
        if pin["direction"] is None or not pin["shapes"]:
            raise ValueError(f"{path}: pin {name} has no direction or no shapes")
        pin["shapes"].sort()
    return size, pins


# A pin's shapes in the DEF are given from its placement point, turned by its orientation.
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_plan(path):
    units = None
    die = None
    pins = {}
    with open(path) as stream:
        text = stream.read()
    for line in text.splitlines():
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            die = [int(value) for value in words[1:] if value.lstrip("-").isdigit()]
    if units is None or die is None or len(die) != 4:
        raise ValueError(f"{path}: no UNITS or no rectangular DIEAREA")
    if die[:2] != [0, 0]:
        raise ValueError(f"{path}: the die does not start at 0 0")

    def nanometres(value):
        scaled = int(value) * 1000
        if scaled % units:
            raise ValueError(f"{path}: {value} is off the 1 nm grid")
        return scaled // units

    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if start < 0 or end < 0:
        raise ValueError(f"{path}: no PINS section")
    for statement in text[text.index(";", start) + 1:end].split(";"):
        words = statement.replace("(", " ").replace(")", " ").split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"{path}: pin statement '{' '.join(words[:4])}' is not read by this check")
        pin = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": []})
        waiting = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise ValueError(f"{path}: pin {words[1]} has '{words[index]}' where a '+' was expected")
            keyword = words[index + 1]
            if keyword in ("NET", "DIRECTION", "USE"):
                if keyword != "NET":
                    pin[keyword.lower()] = words[index + 2]
                index += 3
            elif keyword in ("SPECIAL", "PORT"):
                index += 2
            elif keyword == "LAYER":
                waiting.append((words[index + 2], *(nanometres(value) for value in words[index + 3:index + 7])))
                index += 7
            elif keyword in ("FIXED", "PLACED", "COVER"):
                x, y = nanometres(words[index + 2]), nanometres(words[index + 3])
                turn = TURNS[words[index + 4]]
                for layer, x0, y0, x1, y1 in waiting:
                    corners = [turn(x0, y0), turn(x1, y1)]
                    pin["shapes"].append((layer, x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                          x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
                waiting = []
                index += 5
            else:
                raise ValueError(f"{path}: pin {words[1]} has '+ {keyword}', which this check does not read")
        if waiting:
            raise ValueError(f"{path}: pin {words[1]} has shapes without a placement")
    if not pins:
        raise ValueError(f"{path}: no pins")
    for name, pin in pins.items():
        if pin["direction"] is None or not pin["shapes"]:
            raise ValueError(f"{path}: pin {name} has no direction or no shapes")
        pin["shapes"].sort()
    return (nanometres(die[2]), nanometres(die[3])), pins


# coordinates in database units of 1 nm, so that comparisons are exact
def microns(text):
    return round(float(text) * 1000)


def text(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def lines(size, pins):
    yield f"size {text(size[0])} {text(size[1])}"
    for name in sorted(pins):
        pin = pins[name]
        for layer, *box in pin["shapes"]:
            yield " ".join(["pin", name, pin["direction"], pin["use"] or "-", layer, *(text(value) for value in box)])


def shape_list(shapes):
    if not shapes:
        return "nothing else"
    return ", ".join(f"{layer} {' '.join(text(value) for value in box)}" for layer, *box in shapes[:3])


def read_reference(path):
    size = None
    pins = {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "size":
                size = (microns(words[1]), microns(words[2]))
            elif words[0] == "pin":
                name, direction, use, layer = words[1:5]
                pin = pins.setdefault(name, {"direction": direction, "use": None if use == "-" else use, "shapes": []})
                pin["shapes"].append((layer, *(microns(value) for value in words[5:9])))
    if size is None or not pins:
        raise ValueError(f"{path}: no size or no pins")
    for pin in pins.values():
        pin["shapes"].sort()
    return size, pins


def compare(built, reference, word):
    size, pins = built
    reference_size, reference_pins = reference
    faults = []
    if size != reference_size:
        faults.append(f"size {text(size[0])} x {text(size[1])} um, {word} {text(reference_size[0])} x {text(reference_size[1])}")
    for name in sorted(set(reference_pins) - set(pins)):
        faults.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(reference_pins)):
        faults.append(f"pin {name} is not in the {word}")
    for name in sorted(set(pins) & set(reference_pins)):
        pin = pins[name]
        expected = reference_pins[name]
        for key in ("direction", "use"):
            if pin[key] != expected[key]:
                faults.append(f"pin {name} {key} {pin[key]}, {word} {expected[key]}")
        if pin["shapes"] != expected["shapes"]:
            built_only = sorted(set(pin["shapes"]) - set(expected["shapes"]))
            reference_only = sorted(set(expected["shapes"]) - set(pin["shapes"]))
            faults.append(f"pin {name} has {shape_list(built_only)}, {word} {shape_list(reference_only)}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("lef")
    write.add_argument("--source", required=True)
    plan = commands.add_parser("plan")
    plan.add_argument("def_path")
    plan.add_argument("--source", required=True)
    check = commands.add_parser("check")
    check.add_argument("lef")
    check.add_argument("reference")
    check.add_argument("--plan", action="store_true", help="the reference was written from a DEF by plan")
    arguments = parser.parse_args()

    if arguments.command in ("write", "plan"):
        try:
            size, pins = read_abstract(arguments.lef) if arguments.command == "write" else read_plan(arguments.def_path)
        except (OSError, ValueError, IndexError, KeyError) as error:
            sys.exit(f"abstract_pins: {error}")
        print(f"# Generated by scripts/abstract_pins.py {arguments.command} from {arguments.source}. Do not edit.")
        for line in lines(size, pins):
            print(line)
        return 0

    word, name = ("plan", f"the plan in {arguments.reference}") if arguments.plan else ("release", "release 1.0")

    try:
        built = read_abstract(arguments.lef)
        reference = read_reference(arguments.reference)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL abstract pins: {error}")
        return 1
    faults = compare(built, reference, word)
    shapes = sum(len(pin["shapes"]) for pin in built[1].values())
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        noun = "difference" if len(faults) == 1 else "differences"
        print(f"FAIL abstract pins: {len(faults)} {noun} from {name} in {arguments.lef}")
        return 1
    print(f"PASS abstract pins: die {text(built[0][0])} x {text(built[0][1])} um and {len(built[1])} pins "
          f"({shapes} shapes) as in {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
