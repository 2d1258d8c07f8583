#!/usr/bin/env python3

import argparse
import fnmatch
import glob
import itertools
import os
import pathlib
import re
import shutil
import sys
import tomllib

DESIGN = "turin_mvdr"
CORNERS = ("ss", "tt", "ff")
CLOCKS = ("core_clk", "cfg_clk")
# grade: its name in the integration notes, its func mode in the views
GRADES = {"1ghz": ("1 GHz", "func"), "850": ("standard", "func850")}
INSERTION_TABLES = {"5to1": "insertion", "2to1": "2to1 insertion"}
REGISTER = "DFFHQNx1_ASAP7_75t_L"
TOLERANCE_PS = 2.0

# port groups in the order of the table: name, direction, ports
GROUPS = (
    ("samples_in", "input", ("s_axis_tdata", "s_axis_tvalid", "s_axis_tlast")),
    ("samples_ready", "output", ("s_axis_tready",)),
    ("beams_out", "output", ("m_axis_tdata", "m_axis_tvalid", "m_axis_tlast")),
    ("beams_ready", "input", ("m_axis_tready",)),
    ("control_in", "input", ("s_axil_*",)),
    ("control_out", "output", ("s_axil_*",)),
    ("core_reset", "input", ("core_rst_n",)),
    ("cfg_reset", "input", ("cfg_rst_n",)),
    ("scan_in", "input", ("scan_in",)),
)
# ports that the func mode does not time through a budget
UNTIMED = {
    "core_clk": "clock",
    "cfg_clk": "clock",
    "scan_en": "held at 0 by case analysis",
    "scan_out": "gated low while scan_en is 0",
}
SIGNOFF_KINDS = {"call", "cell", "cell_arc", "clock", "derived", "diode", "end", "loaded", "macro_pin",
                 "nearest", "origin", "pad", "port", "reference", "register", "sdc", "sink", "slack",
                 "width", "worst"}
SDC_COMMANDS = {"current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
                "set_case_analysis", "set_timing_derate", "set_driving_cell", "set_load",
                "set_input_delay", "set_output_delay"}


class Fault(Exception):
    pass


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")


def base(bit):
    return bit.split("[")[0]


def group_of(name, direction):
    for group, group_direction, patterns in GROUPS:
        if direction == group_direction and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return group
    return None


# block ports from the header of the views' netlist, bit by bit
def read_netlist_ports(path):
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;")
    with open(path) as netlist:
        started = False
        for line in netlist:
            if not started:
                started = line.startswith(f"module {DESIGN} ")
                continue
            match = declaration.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                if msb is None:
                    ports[name] = (direction, None)
                else:
                    ports[name] = (direction, (int(msb), int(lsb)))
            elif re.match(r"^\s*(wire|assign|\w+\s+\S+\s*\()", line):
                break
    if not ports:
        raise Fault(f"{path} declares no port of module {DESIGN}")
    return ports


def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_model_pins(path):
    text = read(path)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)
    if cells != [DESIGN]:
        raise Fault(f"{path} holds cells {cells}, not {DESIGN} alone")
    pins = {}
    for name, direction in re.findall(r"\bpin\(\"([^\"]+)\"\)\s*\{\s*direction\s*:\s*(\w+)\s*;", text):
        pins[name] = direction
    return pins


def read_limits(path):
    try:
        limits = tomllib.loads(read(path))
    except tomllib.TOMLDecodeError as error:
        raise Fault(f"{path}: {error}")
    entries = [entry for entry in limits.get("timing", {}).get("port", []) if "func" in entry.get("modes", [])]
    if not entries:
        raise Fault(f"{path} has no port budget of mode func")
    return entries


def port_limit(entries, port):
    for entry in entries:
        if fnmatch.fnmatchcase(port, entry["name"]):
            return entry
    raise Fault(f"no func budget in the limits matches {port}")


# the integration notes' insertion table of one outline: {(grade, corner): {clock: mean}}
def read_insertion(path, outline):
    text = read(path)
    heading = f".. figures: {INSERTION_TABLES[outline]}, written by"
    start = text.find(heading)
    if start < 0:
        raise Fault(f"{path} has no table '{INSERTION_TABLES[outline]}'")
    lines = text[start:].split("\n")[1:40]
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)*", line)]
    if len(borders) < 3:
        raise Fault(f"{path}: table '{INSERTION_TABLES[outline]}' is not a simple table")
    columns = [match.span() for match in re.finditer(r"=+", lines[borders[0]])]

    def cells(line):
        return [line[start:end if index + 1 < len(columns) else None].strip()
                for index, (start, end) in enumerate(columns)]

    header = cells(lines[borders[0] + 1])
    expected = ["grade", "corner", "core_clk mean", "core_clk range", "cfg_clk mean", "cfg_clk range"]
    if header != expected:
        raise Fault(f"{path}: table '{INSERTION_TABLES[outline]}' has columns {header}")
    table = {}
    for line in lines[borders[1] + 1:borders[2]]:
        row = cells(line)
        try:
            table[(row[0], row[1].lower())] = {"core_clk": float(row[2]), "cfg_clk": float(row[4])}
        except (ValueError, IndexError):
            raise Fault(f"{path}: cannot read the insertion row {line.strip()!r}")
    return table


# The grades share the layout and the parasitics, so a corner that the notes give for
# one grade only takes that grade's row, once every corner given for both agrees.
def mean_insertion(table, grade, corner):
    name = GRADES[grade][0]
    if (name, corner) in table:
        return table[(name, corner)]
    rows = [row for (_, row_corner), row in table.items() if row_corner == corner]
    if not rows:
        raise Fault(f"the insertion table has no row at {corner}")
    if any(row != rows[0] for row in rows):
        raise Fault(f"the grades' insertion rows differ at {corner}, so {name} cannot take another grade's")
    for shared in {row_corner for _, row_corner in table}:
        if len({str(row) for (_, row_corner), row in table.items() if row_corner == shared}) > 1:
            raise Fault(f"the grades' insertion rows differ at {shared}, so {name} at {corner} "
                        "cannot take another grade's")
    return rows[0]


# the mean insertion that the views' own timing report gives for the corner
def report_insertion(views, grade, corner):
    modes = [GRADES[grade][1]] + [mode for _, mode in GRADES.values() if mode != GRADES[grade][1]]
    for mode in modes:
        path = pathlib.Path(views) / f"timing_{mode}_{corner}.rpt"
        if path.exists():
            text = read(path)
            means = {}
            for clock in CLOCKS:
                match = re.search(rf"^mean insertion {clock} (\S+)$", text, re.M)
                if not match:
                    raise Fault(f"{path} gives no mean insertion of {clock}")
                means[clock] = float(match.group(1))
            return path, means
    raise Fault(f"the views hold no func timing report at {corner}")


# clocks, uncertainties and port budgets of the grade's constraints in the views
def read_view_constraints(path):
    clocks = {}
    uncertainty = []
    derates = []
    delays = {}
    for number, line in enumerate(read(path).split("\n"), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in SDC_COMMANDS:
            raise Fault(f"{path}:{number}: command {words[0]} is not read by this check")
        if words[0] == "create_clock":
            match = re.fullmatch(r"create_clock -name (\w+) -period ([\d.]+) \[get_ports \{(\w+)\}\]", line.strip())
            if not match:
                raise Fault(f"{path}:{number}: cannot read {line.strip()!r}")
            clocks[match.group(1)] = (float(match.group(2)), match.group(3))
        elif words[0] == "set_clock_uncertainty":
            uncertainty.append(line.strip())
        elif words[0] == "set_timing_derate" and "[" not in line:
            derates.append(line.strip())
        elif words[0] in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"set_(input|output)_delay ([-\d.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) "
                                 r"-add_delay(?: -reference_pin \[get_pins \{[^}]+\}\])? \[get_ports \{([^}]+)\}\]",
                                 line.strip())
            if not match:
                raise Fault(f"{path}:{number}: cannot read {line.strip()!r}")
            direction, value, clock, side, port = match.groups()
            delays.setdefault(port, {})[side] = (clock, float(value))
    if sorted(clocks) != sorted(CLOCKS):
        raise Fault(f"{path} defines clocks {sorted(clocks)}, not {list(CLOCKS)}")
    if not derates:
        raise Fault(f"{path} sets no timing derate on every cell")
    return clocks, uncertainty, derates, delays


def top(args):
    views = pathlib.Path(args.views)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    mode = GRADES[args.grade][1]
    corner = args.corner

    ports = read_netlist_ports(views / f"{DESIGN}.v")
    model = args.model or str(views / f"{DESIGN}_{corner}.lib")
    pins = read_model_pins(model)
    limits = read_limits(args.limits)
    clocks, uncertainty, derates, delays = read_view_constraints(views / f"{DESIGN}_{mode}.sdc")

    # latency of the top's registers
    table = read_insertion(args.notes, args.outline)
    latency = mean_insertion(table, args.grade, corner)
    report, reported = report_insertion(views, args.grade, corner)
    for clock in CLOCKS:
        if abs(latency[clock] - reported[clock]) > 0.05:
            raise Fault(f"the notes give {clock} a mean insertion of {latency[clock]} ps at {corner}, "
                        f"{report} gives {reported[clock]}")

    # every port of the netlist is in the model with its direction, and in one group
    faults = []
    members = {group: [] for group, _, _ in GROUPS}
    for name, (direction, width) in ports.items():
        for bit in bits(name, width):
            if bit not in pins:
                faults.append(f"the model has no pin {bit}")
                continue
            if pins[bit] != direction:
                faults.append(f"the model's pin {bit} is {pins[bit]}, the netlist's {direction}")
            if name in UNTIMED:
                continue
            group = group_of(name, direction)
            if group is None:
                faults.append(f"port {bit} is in no group")
                continue
            members[group].append(bit)
    netlist_bits = {bit for name, (_, width) in ports.items() for bit in bits(name, width)}
    for pin in sorted(set(pins) - netlist_bits):
        faults.append(f"the model's pin {pin} is not a port of the netlist")
    if faults:
        raise Fault("; ".join(faults))

    # budgets from the limits, clocks from the constraints, which must give the same budgets
    groups = []
    for group, direction, _ in GROUPS:
        if not members[group]:
            raise Fault(f"group {group} has no port")
        settings = set()
        for bit in members[group]:
            limit = port_limit(limits, bit)
            low, high = limit["input_ns" if direction == "input" else "output_ns"]
            budget = (round(high * 1000, 3), round(low * 1000, 3))
            if bit not in delays or sorted(delays[bit]) != ["max", "min"]:
                raise Fault(f"the {mode} constraints give {bit} no min and max delay")
            clock = delays[bit]["max"][0]
            if delays[bit]["min"][0] != clock:
                raise Fault(f"the {mode} constraints time {bit} to two clocks")
            if (delays[bit]["max"][1], delays[bit]["min"][1]) != budget:
                raise Fault(f"the {mode} constraints give {bit} {delays[bit]}, the limits {budget} ps")
            settings.add((clock, budget, limit["driver"], float(limit["load_ff"])))
        if len(settings) != 1:
            raise Fault(f"group {group} mixes clocks or budgets: {sorted(settings)}")
        groups.append((group, direction, *settings.pop(), members[group]))

    write_top(out / "top.v", ports, groups)
    clock_drivers = {clocks[clock][1]: port_limit(limits, clocks[clock][1])["driver"] for clock in CLOCKS}
    write_constraints(out / "top.sdc", clocks, uncertainty + derates, latency, groups, clock_drivers)
    with open(out / "groups.tsv", "w") as stream:
        for group, direction, clock, (high, low), driver, load, bits_of_group in groups:
            stream.write("\t".join([group, direction, clock, f"{high}", f"{low}", driver, f"{load}",
                                    " ".join(bits_of_group)]) + "\n")
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
    kit = []
    for family in ("SEQ", "INVBUF"):
        found = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{family}_LVT_{corner.upper()}_nldm_*.lib*"))
        if not found:
            raise Fault(f"no {family} library of the kit at {corner} in {platform}")
        kit.append(found[0])
    with open(out / "session.tcl", "w") as stream:
        stream.write(f"set kit_libraries {{{' '.join(kit)}}}\n")
        stream.write(f"set model {os.path.abspath(model)}\n")
    print(f"{out}: {sum(len(group[-1]) for group in groups)} ports in {len(groups)} groups, latency "
          f"core_clk {latency['core_clk']} ps, cfg_clk {latency['cfg_clk']} ps at {corner}")


def instance_name(prefix, bit):
    return prefix + "_" + bit.replace("[", "_").replace("]", "")


def write_top(path, ports, groups):
    names = list(ports) + [f"soc_{clock}" for clock in CLOCKS]
    lines = [f"module soc_top ({', '.join(names)});"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    for clock in CLOCKS:
        lines.append(f"  input soc_{clock};")
    lines.append("")
    for group, direction, clock, _, _, _, members in groups:
        for bit in members:
            register = instance_name("launch" if direction == "input" else "capture", bit)
            lines.append(f"  {REGISTER} {register} (.CLK(soc_{clock}), .D(1'b0), .QN());")
    lines.append("")
    connections = [f"    .{name}({name})" for name in ports]
    lines.append(f"  {DESIGN} block (\n" + ",\n".join(connections) + ");")
    lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def write_constraints(path, clocks, uncertainty, latency, groups, clock_drivers):
    lines = ["# clocks"]
    for clock in CLOCKS:
        period, port = clocks[clock]
        lines.append(f"create_clock -name {clock} -period {period:.4f} [get_ports {{{port} soc_{clock}}}]")
        lines.append(f"set_clock_latency -source -clock {clock} {latency[clock]:.1f} [get_ports soc_{clock}]")
    lines += uncertainty
    lines.append("set_propagated_clock [all_clocks]")
    lines.append("set_case_analysis 0 [get_ports {scan_en}]")
    drivers = {}
    for port, driver in clock_drivers.items():
        drivers.setdefault(driver, []).append(port)
    for group, direction, clock, (high, low), driver, load, members in groups:
        lines.append("")
        lines.append(f"# {group.replace('_', ' ')}")
        for bit in members:
            if direction == "input":
                reference = instance_name("launch", bit) + "/CLK"
                for side, delay in (("max", high), ("min", low)):
                    lines.append(f"set_input_delay {delay} -clock {clock} -{side} -reference_pin "
                                 f"[get_pins {{{reference}}}] [get_ports {{{bit}}}]")
                drivers.setdefault(driver, []).append(bit)
            else:
                reference = instance_name("capture", bit) + "/CLK"
                for side, delay in (("max", high), ("min", low)):
                    lines.append(f"set_output_delay {delay} -clock {clock} -{side} -reference_pin "
                                 f"[get_pins {{{reference}}}] [get_ports {{{bit}}}]")
                lines.append(f"set_load {load} [get_ports {{{bit}}}]")
    lines.append("")
    lines.append("# drivers")
    for driver, inputs in drivers.items():
        lines.append(f"set_driving_cell -lib_cell {driver} -pin Y [get_ports {{{' '.join(inputs)}}}]")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


# --- comparison with sign-off

def read_signoff(path, periods):
    slacks = {}
    ports = {}
    clock_periods = {}
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in SIGNOFF_KINDS:
                raise Fault(f"{path}:{number}: unknown record {kind!r}")
            if kind == "end":
                ended = True
            elif kind == "clock":
                try:
                    clock_periods[fields[1]] = float(fields[2]) * 1000
                except (IndexError, ValueError):
                    raise Fault(f"{path}:{number}: cannot read the clock record")
            elif kind == "port":
                if len(fields) < 6 or fields[2] not in ("input", "output", "inout"):
                    raise Fault(f"{path}:{number}: cannot read the port record")
                ports[fields[1]] = fields[2]
            elif kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                    raise Fault(f"{path}:{number}: cannot read the slack record")
                try:
                    slack = float(fields[4]) * 1000
                except ValueError:
                    raise Fault(f"{path}:{number}: slack {fields[4]!r} is no number")
                slacks.setdefault((fields[1], fields[2]), []).append((slack, fields[5], fields[6]))
    if not ended:
        raise Fault(f"{path} ends before its end record")
    for clock, period in periods.items():
        if clock not in clock_periods or abs(clock_periods[clock] - period) > 0.05:
            raise Fault(f"{path} times {clock} at {clock_periods.get(clock, 0):.1f} ps, the views' constraints at {period:.1f}")
    return slacks, ports


def signoff_worst(slacks, ports, group, direction, members):
    worst = {}
    wanted = set(members)
    for check, side in (("setup", "max"), ("hold", "min")):
        found = []
        for (record_side, role), records in slacks.items():
            if record_side != side:
                continue
            if direction == "input" and not role.startswith("output"):
                found += [(slack, start) for slack, end, start in records if start in wanted]
            elif direction == "output" and role == f"output {check}":
                found += [(slack, end) for slack, end, start in records if end in wanted]
        if found:
            worst[check] = min(found)
    for bit in members:
        if bit not in ports:
            raise Fault(f"sign-off lists no port {bit}")
    return worst


def read_view_slacks(path):
    worst = {}
    ended = False
    for number, line in enumerate(read(path).split("\n"), 1):
        if not line:
            continue
        fields = line.split("\t")
        if fields == ["end"]:
            ended = True
            continue
        if len(fields) != 4 or fields[1] not in ("setup", "hold"):
            raise Fault(f"{path}:{number}: cannot read {line!r}")
        if fields[2] == "none":
            raise Fault(f"{path}:{number}: group {fields[0]} has no {fields[1]} path")
        try:
            worst[(fields[0], fields[1])] = (float(fields[2]), fields[3])
        except ValueError:
            raise Fault(f"{path}:{number}: slack {fields[2]!r} is no number")
    if not ended:
        raise Fault(f"{path} ends before its end line")
    return worst


# Each field of an entry names one value or a list of them, and the entry covers every
# combination.
def read_expected(path):
    try:
        entries = tomllib.loads(read(path)).get("difference", [])
    except tomllib.TOMLDecodeError as error:
        raise Fault(f"{path}: {error}")
    expected = {}
    for entry in entries:
        fields = []
        for field in ("outline", "grade", "corner", "group", "check"):
            value = entry.get(field)
            values = value if isinstance(value, list) else [value]
            if not values or not all(isinstance(item, str) and item for item in values):
                raise Fault(f"{path}: entry {entry} names no {field}")
            fields.append([item.lower() if field == "corner" else item for item in values])
        try:
            low, high = (float(bound) for bound in entry["range_ps"])
            reason = entry["reason"].strip()
        except (KeyError, TypeError, ValueError, AttributeError):
            raise Fault(f"{path}: entry {entry} lacks range_ps or reason")
        if not reason or low > high:
            raise Fault(f"{path}: entry {entry} gives no reason or an empty range")
        for key in itertools.product(*fields):
            if key in expected:
                raise Fault(f"{path}: {key} is listed twice")
            expected[key] = (low, high, reason)
    return expected


def compare(args):
    runs = pathlib.Path(args.runs)
    expected = read_expected(args.expected)
    rows = []
    faults = []
    seen = set()
    for corner in CORNERS:
        groups = []
        for line in read(runs / corner / "groups.tsv").rstrip("\n").split("\n"):
            fields = line.split("\t")
            if len(fields) != 8:
                raise Fault(f"{runs / corner / 'groups.tsv'}: cannot read {line!r}")
            groups.append((fields[0], fields[1], fields[7].split()))
        if [group for group, _, _ in groups] != [group for group, _, _ in GROUPS]:
            raise Fault(f"{runs / corner / 'groups.tsv'} lists groups {[group for group, _, _ in groups]}")
        periods = {}
        for line in read(runs / corner / "top.sdc").split("\n"):
            match = re.match(r"create_clock -name (\w+) -period ([\d.]+)", line)
            if match:
                periods[match.group(1)] = float(match.group(2))
        view = read_view_slacks(runs / corner / "slack.tsv")
        tsv = pathlib.Path(args.signoff) / "timing" / "func" / corner.upper() / "sta.tsv"
        if not tsv.exists():
            raise Fault(f"sign-off has no func timing at {corner.upper()}: {tsv} is missing")
        slacks, ports = read_signoff(tsv, periods)
        for records in slacks.values():
            for _, end, start in records:
                for pin in (start, end):
                    if base(pin) in UNTIMED and base(pin) not in CLOCKS:
                        raise Fault(f"sign-off times {pin} at {corner.upper()}, which the check leaves out "
                                    f"as {UNTIMED[base(pin)]}")
        for group, direction, members in groups:
            signoff = signoff_worst(slacks, ports, group, direction, members)
            for check in ("setup", "hold"):
                if (group, check) not in view:
                    raise Fault(f"the top's {corner} session gives no {check} slack of {group}")
                if check not in signoff:
                    raise Fault(f"sign-off gives no {check} slack of a path through {group} at {corner.upper()}")
                view_slack, view_port = view[(group, check)]
                signoff_slack, signoff_port = signoff[check]
                difference = round(view_slack - signoff_slack, 1)
                key = (args.outline, args.grade, corner, group, check)
                status = "ok"
                if key in expected:
                    seen.add(key)
                    low, high, _ = expected[key]
                    if abs(difference) <= TOLERANCE_PS:
                        status = "FAIL listed, not seen"
                    elif low <= difference <= high:
                        status = "listed"
                    else:
                        status = f"FAIL outside {low:+.1f} to {high:+.1f}"
                elif abs(difference) > TOLERANCE_PS:
                    status = "FAIL"
                rows.append((group, corner.upper(), check, view_slack, signoff_slack, difference, status,
                             view_port, signoff_port))
                if status.startswith("FAIL"):
                    faults.append(f"{group} {corner.upper()} {check}: {difference:+.1f} ps ({status})")

    header = ("group", "corner", "check", "view (ps)", "sign-off (ps)", "difference", "status",
              "view port", "sign-off port")
    widths = [max(len(header[index]), *(len(cell(row[index])) for row in rows)) for index in range(len(header))]
    table = [header] + [tuple(cell(value) for value in row) for row in rows]
    lines = ["  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip() for line in table]
    report = "\n".join(lines) + "\n"
    pathlib.Path(runs / "comparison.txt").write_text(report)
    print(f"{args.outline} at grade {args.grade}, views {args.views}, sign-off {args.signoff}")
    print(report, end="")
    if faults:
        print(f"soc timing: FAIL, {len(faults)} of {len(rows)} differences beyond {TOLERANCE_PS} ps unexplained")
        for fault in faults:
            print(f"  {fault}")
        return 1
    print(f"soc timing: PASS, {len(rows)} slacks, "
          f"{sum(row[6] == 'listed' for row in rows)} listed differences beyond {TOLERANCE_PS} ps")
    return 0


def cell(value):
    if isinstance(value, float):
        return f"{value:+.1f}"
    return str(value)


# --- negative cases

def probe(args):
    views = pathlib.Path(args.views)
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for path in views.iterdir():
        if path.suffix in (".v", ".sdc", ".rpt", ".lib"):
            (out / path.name).symlink_to(path.resolve())
    for corner in CORNERS:
        name = f"{DESIGN}_{corner}.lib"
        text = read(views / name)
        (out / name).unlink()
        if args.kind == "arc":
            text = delay_arc(text, args.port, args.delta)
        else:
            text = drop_pin(text, args.port)
        (out / name).write_text(text)
    print(f"{out}: model with {'the arc of ' + args.port + ' moved by ' + str(args.delta) + ' ps' if args.kind == 'arc' else 'no pin ' + args.port}")


def pin_span(text, port):
    start = text.find(f'pin("{port}")')
    if start < 0:
        raise Fault(f"the model has no pin {port}")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
    raise Fault(f"the model's pin {port} is not closed")


def delay_arc(text, port, delta):
    start, end = pin_span(text, port)
    block = text[start:end]

    def shift(match):
        values = re.sub(r"-?\d+(?:\.\d+)?", lambda number: f"{float(number.group(0)) + delta:g}", match.group(2))
        return match.group(1) + values

    changed = re.sub(r"(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()([^;]*)", shift, block)
    if changed == block:
        raise Fault(f"the model's pin {port} has no delay arc")
    return text[:start] + changed + text[end:]


def drop_pin(text, port):
    start, end = pin_span(text, port)
    return text[:start] + text[end:]


def main():
    parser = argparse.ArgumentParser(description="timing of the block's views in an SoC-style top against sign-off")
    commands = parser.add_subparsers(dest="command", required=True)
    top_command = commands.add_parser("top")
    top_command.add_argument("--views", required=True)
    top_command.add_argument("--grade", choices=sorted(GRADES), required=True)
    top_command.add_argument("--outline", choices=sorted(INSERTION_TABLES), required=True)
    top_command.add_argument("--corner", choices=CORNERS, required=True)
    top_command.add_argument("--limits", required=True)
    top_command.add_argument("--notes", required=True)
    top_command.add_argument("--model")
    top_command.add_argument("--out", required=True)
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("--views", required=True)
    compare_command.add_argument("--grade", choices=sorted(GRADES), required=True)
    compare_command.add_argument("--outline", choices=sorted(INSERTION_TABLES), required=True)
    compare_command.add_argument("--signoff", required=True)
    compare_command.add_argument("--expected", required=True)
    compare_command.add_argument("--runs", required=True)
    probe_command = commands.add_parser("probe")
    probe_command.add_argument("--views", required=True)
    probe_command.add_argument("--kind", choices=("arc", "pin"), required=True)
    probe_command.add_argument("--port", required=True)
    probe_command.add_argument("--delta", type=float, default=0.0)
    probe_command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "top":
            top(args)
        elif args.command == "compare":
            return compare(args)
        else:
            probe(args)
    except Fault as fault:
        print(f"soc timing: FAIL, {fault}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
