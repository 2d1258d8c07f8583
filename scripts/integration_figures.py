#!/usr/bin/env python3

import argparse
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys

DESIGN = "turin_mvdr"
TIMINGS = (("func", "ss"), ("func", "tt"), ("func", "ff"), ("func850", "ss"), ("func850", "ff"),
           ("shift", "ss"), ("shift", "ff"))
# grade, its func mode in the views, the suffix of its figures
GRADES = (("1 GHz", "func", "1ghz"), ("standard", "func850", "850mhz"))
RAILS = ("VDD", "VSS")
SUPPLY_VOLTS = 0.7
IR_LIMIT_PERCENT = 3.0

# ports in the order of the pin table, s_axis_tdata by channel pair, each with the
# setting that names its edge
PORTS = (
    ("sample", "s_axis_tdata[63:0]"), ("sample", "s_axis_tdata[127:64]"),
    ("sample", "s_axis_tdata[191:128]"), ("sample", "s_axis_tdata[255:192]"),
    ("sample", "s_axis_tvalid"), ("sample", "s_axis_tlast"), ("sample", "s_axis_tready"),
    ("beam", "m_axis_tdata"), ("beam", "m_axis_tvalid"), ("beam", "m_axis_tlast"),
    ("beam", "m_axis_tready"),
    ("control", "core_clk"), ("control", "cfg_clk"), ("control", "core_rst_n"), ("control", "cfg_rst_n"),
    ("control", "s_axil_awaddr"), ("control", "s_axil_awvalid"), ("control", "s_axil_awready"),
    ("control", "s_axil_wdata"), ("control", "s_axil_wstrb"), ("control", "s_axil_wvalid"),
    ("control", "s_axil_wready"), ("control", "s_axil_bresp"), ("control", "s_axil_bvalid"),
    ("control", "s_axil_bready"), ("control", "s_axil_araddr"), ("control", "s_axil_arvalid"),
    ("control", "s_axil_arready"), ("control", "s_axil_rdata"), ("control", "s_axil_rresp"),
    ("control", "s_axil_rvalid"), ("control", "s_axil_rready"),
    ("scan", "scan_en"), ("scan", "scan_in"), ("scan", "scan_out"),
)
SIDES = ("north", "south", "west", "east")


class BadSource(Exception):
    pass


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise BadSource(f"cannot read {path}: {error.strerror}")


def find(pattern, text, source, flags=re.M):
    match = re.search(pattern, text, flags)
    if not match:
        raise BadSource(f"{source} has no line that matches {pattern!r}")
    return match


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# pin edges and layers of the outline, from its settings
def read_edges(outline):
    path = f"flow/outline_{outline}.tcl"
    text = read(path)
    settings = dict(re.findall(r"^set (\w+) (\S+)$", text, re.M))
    edges = {}
    for role in ("sample", "beam", "control", "scan"):
        edge = settings.get(f"{role}_pin_edge")
        if edge not in SIDES:
            raise BadSource(f"{path} gives no {role}_pin_edge")
        edges[role] = edge
    words = [group or word for group, word in
             re.findall(r"\{([^{}]*)\}|([^\s{}]+)", find(r"^set pin_layers \{(.*)\}$", text, path).group(1))]
    layers = {edge: set(names.split()) for edge, names in zip(words[::2], words[1::2])}
    return edges, layers


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header, *rows]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule, *[line(row) for row in rows], rule]


def span(low, high, digits=3):
    return f"{low:.{digits}f}" if abs(high - low) < 1e-9 else f"{low:.{digits}f} to {high:.{digits}f}"


# manifest, abstract, mode constraints and timing reports of the views
def read_manifest(views):
    commits, sources = set(), set()
    for line in read(views / "manifest.txt").splitlines():
        if line and not line.startswith("#"):
            fields = line.split()
            if len(fields) != 5:
                raise BadSource(f"manifest.txt has an unread line: {line}")
            commits.add(fields[3])
            sources.add(fields[4])
    if len(sources) != 1:
        raise BadSource("the views were built from more than one final DEF")
    return sorted(commits), sources.pop()


def read_lef(path):
    text = read(path)
    width, height = map(float, find(r"SIZE (\S+) BY (\S+) ;", text, path).groups())
    pins, name = {}, None
    for line in text.splitlines():
        match = re.match(r"^  PIN (\S+)$", line)
        if match:
            name = match.group(1)
            pins[name] = {"rects": [], "layers": set()}
        elif name and line == f"  END {name}":
            name = None
        elif name:
            match = re.search(r"DIRECTION (\S+) ;", line)
            if match:
                pins[name]["direction"] = match.group(1)
            match = re.search(r"LAYER (\S+) ;", line)
            if match:
                pins[name]["layers"].add(match.group(1))
            match = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if match:
                pins[name]["rects"].append(tuple(map(float, match.groups())))
    for name, pin in pins.items():
        x0, y0, x1, y1 = pin["rects"][0]
        if x0 == 0:
            pin["side"], pin["at"] = "west", (y0 + y1) / 2
        elif y0 == 0:
            pin["side"], pin["at"] = "south", (x0 + x1) / 2
        elif abs(y1 - height) < 1e-6:
            pin["side"], pin["at"] = "north", (x0 + x1) / 2
        elif abs(x1 - width) < 1e-6:
            pin["side"], pin["at"] = "east", (y0 + y1) / 2
        else:
            raise BadSource(f"pin {name} of {path} lies on no edge")
    return width, height, pins


def members(port, pins):
    match = re.match(r"^(\w+)\[(\d+):(\d+)\]$", port)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        names = [f"{base}[{bit}]" for bit in range(low, high + 1)]
    else:
        names = [name for name in pins if name == port or re.fullmatch(rf"{re.escape(port)}\[\d+\]", name)]
    missing = [name for name in names if name not in pins]
    if not names or missing:
        raise BadSource(f"the abstract lacks {port}")
    return names


def read_budgets(path):
    budgets = {}
    text = read(path)
    for kind, delay, clock, side, port in re.findall(
            r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(max|min) .*\[get_ports \{(\S+)\}\]$", text, re.M):
        budgets.setdefault(port, {})[(kind, side)] = (float(delay), clock)
    for load, port in re.findall(r"^set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]$", text, re.M):
        budgets.setdefault(port, {})["load"] = float(load)
    return budgets


def read_periods(path):
    periods = {clock: float(period) for clock, period in
               re.findall(r"^create_clock -name (\S+) -period (\S+) ", read(path), re.M)}
    if set(periods) != {"core_clk", "cfg_clk"}:
        raise BadSource(f"{path} does not create core_clk and cfg_clk")
    if abs(periods["cfg_clk"] - 2 * periods["core_clk"]) > 1e-6:
        raise BadSource(f"{path} gives cfg_clk {periods['cfg_clk']} ps, not twice core_clk's {periods['core_clk']} ps")
    return periods


def read_timing(path, mode, corner):
    text = read(path)
    if not text.startswith(f"{DESIGN}, mode {mode}, corner {corner}\n"):
        raise BadSource(f"{path} is not of mode {mode} at corner {corner}")
    figures = {}
    for check in ("max", "min"):
        figures[check] = float(find(rf"^worst slack {check} (\S+)$", text, path).group(1))
    for clock in ("core_clk", "cfg_clk"):
        figures[f"mean_{clock}"] = float(find(rf"^mean insertion {clock} (\S+)$", text, path).group(1))
        block = find(rf"^Clock {clock}\nrise -> rise\n(.*?)\n\s*(\S+)\s+(\S+) latency$", text, path, re.M | re.S)
        figures[f"range_{clock}"] = (float(block.group(2)), float(block.group(3)))
    return figures


# clock report of the final layout, on sign-off's extraction
def read_clock_report(path):
    text = read(path)
    spread = {}
    for clock, corner, spread_ps in re.findall(r"^(core_clk|cfg_clk)\s+(slow|fast)\s+\d+\s+\S+\s+(\S+)\s+\S+$", text, re.M):
        spread[(clock, corner)] = float(spread_ps)
    if len(spread) != 4:
        raise BadSource(f"{path} gives no port register spread for both clocks at both corners")
    offsets = dict(re.findall(r"^(slow|fast)\s+\S+\s+\S+\s+(-?[0-9.]+)$", text, re.M))
    if set(offsets) != {"slow", "fast"}:
        raise BadSource(f"{path} gives no clock offset at the crossing registers")
    leads = [float(lead) for lead in re.findall(r"^u_\S+\.u_macro\s+\S+\s+\S+\s+(\S+)$", text, re.M)]
    if len(leads) != 10:
        raise BadSource(f"{path} gives the clock lead of {len(leads)} SRAMs, not 10")
    return spread, {corner: float(value) for corner, value in offsets.items()}, leads


# power and static drop of each rail from the sign-off run
def read_signoff(folder, final_def, periods):
    if not folder.is_dir():
        raise BadSource(f"there is no sign-off run in {folder}")
    judged = folder / "layout" / "final.def"
    if not judged.is_file() or sha256(judged) != final_def:
        raise BadSource(f"the sign-off run in {folder} did not judge the final DEF of the views")
    report = json.loads(read(folder / "report.json"))
    if report.get("verdict") != "PASS":
        raise BadSource(f"the sign-off run in {folder} ended in {report.get('verdict')}, not PASS")

    # The two runs judge one layout, so only the periods tell the grades apart.
    for clock, period in periods.items():
        judged_ns = report.get("figures", {}).get(f"period_{clock}_ns")
        if judged_ns is None or abs(judged_ns * 1000 - period) > 0.05:
            raise BadSource(f"the sign-off run in {folder} timed {clock} at {judged_ns} ns, not the {period} ps of its grade")
    for check in ("power", "ir"):
        status = report.get("checks", {}).get(check, {}).get("status")
        if status != "pass":
            raise BadSource(f"the sign-off run in {folder} gives check {check} as {status}")
    power = [report.get("figures", {}).get(name) for name in ("power_mw", "macro_power_mw")]
    if None in power:
        raise BadSource(f"{folder}/report.json has no power_mw or macro_power_mw")
    drops = {}
    for rail in RAILS:
        log = read(folder / "ir" / f"{rail}.log")
        volts = float(find(r"^Worstcase IR drop:\s*(\S+) V$", log, f"{rail}.log").group(1))
        percent = float(find(r"^Percentage drop\s*:\s*(\S+) %$", log, f"{rail}.log").group(1))
        drops[rail] = (volts * 1000, percent)
    return power, drops


def read_feed_points(path):
    text = read(path)
    points = {}
    for rail in RAILS:
        entries = find(rf"^sources\.{rail} = \[(.*)\]$", text, path).group(1)
        points[rail] = [tuple(map(float, pair)) for pair in re.findall(r'\["M7", (\S+), (\S+)\]', entries)]
    return points


def read_chains(path, layout):
    # layout is the build folder's name: an outline's, or that of a change on it
    rows = re.findall(r"^(\d+)\s+(core_clk|cfg_clk)\s+(\d+)\s+(yes|no)$", read(path), re.M)
    if len(rows) != 16:
        raise BadSource(f"{path} lists {len(rows)} chains, not 16")
    total = find(r"^(\d+) of (\d+) scan flops in 16 chains, from (\S+)$", read(path), path)

    # Both outlines write the report into the same folder and count the same flip-flops,
    # so only the layout it names tells them apart.
    traced = pathlib.Path(total.group(3))
    if traced.parent.parent.name != layout:
        raise BadSource(f"{path} traced the chains in {traced}, not in a layout of {layout}")
    return rows, int(total.group(1)), str(traced)


def figures(args):
    build = pathlib.Path(args.build)
    views = build / "views"
    regions, values = {}, {}

    # run
    commits, final_def = read_manifest(views)
    values["views_commit"] = ", ".join(commit[:12] + ("-dirty" if commit.endswith("-dirty") else "") for commit in commits)
    values["final_def"] = final_def[:12]

    # outline and pins
    edges, edge_layers = read_edges(args.outline)
    width, height, pins = read_lef(views / f"{DESIGN}.lef")
    values.update(die_width=f"{width:.2f}", die_height=f"{height:.2f}", die_area=f"{width * height:,.0f}",
                  die_ratio=f"{width / height:.2f}")
    budgets = {mode: read_budgets(views / f"{DESIGN}_{mode}.sdc") for _, mode, _ in GRADES}
    periods = {mode: read_periods(views / f"{DESIGN}_{mode}.sdc") for _, mode, _ in GRADES}
    rows = []
    for role, port in PORTS:
        side = edges[role]
        names = members(port, pins)
        first = pins[names[0]]
        layers = set().union(*(pins[name]["layers"] for name in names))
        if any(pins[name]["side"] != side for name in names) or not layers <= edge_layers.get(side, set()):
            raise BadSource(f"{port} is not wholly on the {side} edge on its layers")
        layers = " and ".join(sorted(layers))
        where = [pins[name]["at"] for name in names]
        direction = {"INPUT": "in", "OUTPUT": "out"}[first["direction"]]
        kind = "input" if direction == "in" else "output"
        clocks, grade_budgets = set(), []
        for _, mode, _ in GRADES:
            constraint = budgets[mode].get(names[0], {})
            if port in ("core_clk", "cfg_clk"):
                clocks.add(port)
                grade_budgets.append("\\-")
            elif (kind, "max") in constraint and (kind, "min") in constraint:
                delay, clock = constraint[(kind, "max")]
                minimum, _ = constraint[(kind, "min")]
                clocks.add(clock)
                grade_budgets.append(f"{delay:.0f}, {minimum:.0f}")
            else:
                raise BadSource(f"the {mode} constraints give {port} no {kind} delay")
        if len(clocks) != 1:
            raise BadSource(f"the grades time {port} to different clocks")
        rows.append((side, f"``{port}``", direction, len(names), layers, span(min(where), max(where)),
                     f"``{clocks.pop()}``", *grade_budgets))
    regions["pins"] = table(("edge", "port", "dir", "pins", "layer", "position (um)", "clock",
                             "max, min at 1 GHz (ps)", "at 850 MHz (ps)"), rows)
    for side in SIDES:
        where = sorted(pin["at"] for name, pin in pins.items() if name not in RAILS and pin["side"] == side)
        if side not in edges.values():
            if where:
                raise BadSource(f"the abstract has pins on the {side} edge")
            continue
        steps = [round(b - a, 3) for a, b in zip(where, where[1:])]
        values[f"pins_{side}"] = str(len(where))
        values[f"pitch_{side}"] = f"{min(steps):.3f}"
    loads = sorted({round(entry["load"], 1) for grade in budgets.values() for entry in grade.values() if "load" in entry})
    values["output_loads"] = " and ".join(f"{load:g}" for load in loads)

    # clocks of each grade
    rows = []
    for grade, mode, _ in GRADES:
        core, cfg = periods[mode]["core_clk"], periods[mode]["cfg_clk"]
        reports = ", ".join(f"``timing_{name}_{corner}.rpt``" for name, corner in TIMINGS if name == mode)
        rows.append((grade, f"{core:g}", f"{1e6 / core:.0f}", f"{cfg:g}", f"{1e6 / cfg:.0f}",
                     f"``{DESIGN}_{mode}.sdc``", reports))
    regions["clocks"] = table(("grade", "core_clk (ps)", "(MHz)", "cfg_clk (ps)", "(MHz)", "constraints",
                               "timing reports"), rows)

    # supply pins
    for rail in RAILS:
        straps = sorted((x0 + x1) / 2 for x0, y0, x1, y1 in pins[rail]["rects"] if y0 == 0 and abs(y1 - height) < 1e-6)
        strap_width = {round(x1 - x0, 3) for x0, y0, x1, y1 in pins[rail]["rects"] if y0 == 0 and abs(y1 - height) < 1e-6}
        steps = {round(b - a, 3) for a, b in zip(straps, straps[1:])}
        if len(steps) != 1 or len(strap_width) != 1:
            raise BadSource(f"the {rail} straps of the abstract are not evenly spaced and equally wide")
        values[f"straps_{rail.lower()}"] = str(len(straps))
        values[f"strap_first_{rail.lower()}"] = f"{straps[0]:.3f}"
        values[f"strap_last_{rail.lower()}"] = f"{straps[-1]:.3f}"
        values["strap_pitch"] = f"{steps.pop():.1f}"
        values["strap_width"] = f"{strap_width.pop():.3f}"

    # timing and insertion delay
    timing = {(mode, corner): read_timing(views / f"timing_{mode}_{corner}.rpt", mode, corner) for mode, corner in TIMINGS}
    grade_of = {mode: grade for grade, mode, _ in GRADES}
    regions["slack"] = table(
        ("grade", "mode", "corner", "setup (ps)", "hold (ps)", "report"),
        [(grade_of.get(mode, "both"), mode, corner.upper(), f"{timing[(mode, corner)]['max']:+.1f}",
          f"{timing[(mode, corner)]['min']:+.1f}", f"``timing_{mode}_{corner}.rpt``") for mode, corner in TIMINGS])
    rows = []
    for mode, corner in TIMINGS:
        if mode in grade_of:
            entry = timing[(mode, corner)]
            rows.append((grade_of[mode], corner.upper(),
                         *[value for clock in ("core_clk", "cfg_clk") for value in
                           (f"{entry[f'mean_{clock}']:.1f}", span(*entry[f"range_{clock}"], digits=1))]))
    regions["insertion"] = table(("grade", "corner", "core_clk mean", "core_clk range", "cfg_clk mean",
                                  "cfg_clk range"), rows)
    for clock in ("core_clk", "cfg_clk"):
        values[f"insertion_{clock}_ss"] = f"{timing[('func', 'ss')][f'mean_{clock}']:.1f}"

    # clock report
    spread, offsets, leads = read_clock_report(build / "final" / "clock_report.log")
    values["port_spread"] = f"{max(spread.values()):.1f}"
    values["crossing_offset_ss"] = f"{offsets['slow']:+.1f}"
    values["crossing_offset_ff"] = f"{offsets['fast']:+.1f}"
    values["sram_lead"] = f"{min(leads):.1f}"
    values["sram_lead_most"] = f"{max(leads):.1f}"

    # power
    final_def_path = build / "final" / f"{DESIGN}.def"
    check = subprocess.run([sys.executable, "scripts/feed_points.py", str(final_def_path), args.feed_points,
                            "--check"], capture_output=True, text=True)
    if check.returncode != 0:
        raise BadSource(check.stderr.strip() or check.stdout.strip())
    points = read_feed_points(args.feed_points)
    for rail in RAILS:
        rows_at = sorted({y for _, y in points[rail]})
        values[f"feed_{rail.lower()}"] = str(len(points[rail]))
        values[f"feed_rows_{rail.lower()}"] = ", ".join(f"{y:g}" for y in rows_at[:-1]) + f" and {rows_at[-1]:g}"
    rows, worst = [], 0.0
    for (grade, mode, suffix), folder in zip(GRADES, (args.signoff, args.signoff_850)):
        power, drops = read_signoff(pathlib.Path(folder), final_def, periods[mode])
        values[f"power_mw_{suffix}"] = f"{power[0]:.1f}"
        values[f"sram_power_mw_{suffix}"] = f"{power[1]:.1f}"
        values[f"signoff_run_{suffix}"] = f"``{folder}``"
        for rail in RAILS:
            millivolts, percent = drops[rail]
            rows.append((grade, rail, f"{millivolts:.1f}", f"{percent:.2f}", f"{100 * percent / IR_LIMIT_PERCENT:.0f}"))
            worst = max(worst, percent)
    regions["drop"] = table(("grade", "rail", "worst drop (mV)", "of 0.7 V (%)", "of the 3% budget (%)"), rows)
    values["ir_left"] = f"{IR_LIMIT_PERCENT - worst:.2f}% ({(IR_LIMIT_PERCENT - worst) / 100 * SUPPLY_VOLTS * 1000:.1f} mV)"

    # scan
    chains, flops, traced = read_chains(pathlib.Path(args.own) / "scan" / "chains.rpt", build.name)
    if read(views / f"{DESIGN}.v").count(".SI(") != flops:
        raise BadSource(f"the chain report of {args.own} counts {flops} scan flip-flops, and the netlist of the views others")
    regions["chains"] = table(("chain", "domain", "flip-flops", "``scan_out``"),
                              [(chain, f"``{domain}``", length, "inverted" if inverted == "yes" else "as shifted in")
                               for chain, domain, length, inverted in chains])
    values["scan_flops"] = f"{flops:,}"

    if args.outline == "5to1":
        regions["values"] = [f".. |{name}| replace:: {value}" for name, value in values.items()]
        return regions

    # derivative tables
    # The derivative's figures go into tables and not into substitutions, because a
    # substitution name can be defined only once in the document.
    rows = [("die", f"{values['die_width']} x {values['die_height']} um ({values['die_area']} um2, "
                    f"{values['die_ratio']} to 1)")]
    for side in SIDES:
        if f"pins_{side}" in values:
            rows.append((f"{side} edge", f"{values[f'pins_{side}']} signal pins, at least {values[f'pitch_{side}']} um apart"))
        else:
            rows.append((f"{side} edge", "no pins"))
    rows.append(("output loads", f"{values['output_loads']} fF"))
    regions["outline"] = table(("figure", "value"), rows)

    rows = [(f"``{clock}`` port registers from the mean", f"{spread[(clock, 'slow')]:.1f}", f"{spread[(clock, 'fast')]:.1f}")
            for clock in ("core_clk", "cfg_clk")]
    rows.append(("``cfg_clk`` less ``core_clk`` at the crossing registers", f"{offsets['slow']:+.1f}", f"{offsets['fast']:+.1f}"))
    rows.append(("SRAM clock lead, least to largest", "\\-", span(min(leads), max(leads), digits=1)))
    regions["arrival"] = table(("figure", "SS (ps)", "FF (ps)"), rows)

    regions["supply"] = table(
        ("rail", "M7 straps", "first and last x (um)", "pitch (um)", "width (um)", "feed points", "M8 rows at y (um)"),
        [(rail, values[f"straps_{rail.lower()}"], f"{values[f'strap_first_{rail.lower()}']} and {values[f'strap_last_{rail.lower()}']}",
          values["strap_pitch"], values["strap_width"], values[f"feed_{rail.lower()}"], values[f"feed_rows_{rail.lower()}"])
         for rail in RAILS])

    regions["power"] = table(("grade", "workload at TT (mW)", "SRAMs (mW)"),
                             [(grade, values[f"power_mw_{suffix}"], values[f"sram_power_mw_{suffix}"]) for grade, _, suffix in GRADES])

    regions["source"] = table(("figures", "source"), [
        ("outline, pins, constraints, slack, insertion delay, straps",
         f"views of commit {values['views_commit']}, from the final DEF whose SHA-256 begins with {values['final_def']}"),
        ("port registers, crossing offset, SRAM lead", f"``{build / 'final' / 'clock_report.log'}``"),
        ("feed points", f"``{args.feed_points}``, checked against the final DEF"),
        *[(f"power and drop, {grade} grade", f"sign-off run {values[f'signoff_run_{suffix}']}") for grade, _, suffix in GRADES],
        ("scan chains", f"``make OUTLINE={args.outline} scan-shift``, traced in ``{traced}``")])
    return {f"{args.outline} {name}": lines for name, lines in regions.items()}


# The 5:1 block's regions carry bare names, and the derivative's begin with its outline.
REGION = re.compile(r"^\.\. figures: ((?:(\w+) )?\w+), written by scripts/integration_figures\.py\n(.*?)^\.\. end of figures\n",
                    re.M | re.S)


def update(path, regions, outline):
    text = pathlib.Path(path).read_text()
    found = set()
    others = {settings.stem.removeprefix("outline_") for settings in pathlib.Path("flow").glob("outline_*.tcl")} - {outline}

    def replace(match):
        name, owner = match.group(1), match.group(2) or "5to1"
        if name not in regions and owner in others:
            return match.group(0)
        if name not in regions:
            raise BadSource(f"{path} has a region {name} that the script does not write for outline {outline}")
        found.add(name)
        return f"{match.group(0).splitlines()[0]}\n\n" + "\n".join(regions[name]) + "\n\n.. end of figures\n"

    text = REGION.sub(replace, text)
    if found != set(regions):
        raise BadSource(f"{path} lacks the regions {', '.join(sorted(set(regions) - found))}")
    pathlib.Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--outline", default=os.environ.get("OUTLINE") or "5to1")
    parser.add_argument("--build")
    parser.add_argument("--signoff")
    parser.add_argument("--signoff-850")
    parser.add_argument("--feed-points")
    parser.add_argument("--own")
    parser.add_argument("--update", metavar="RST")
    args = parser.parse_args()

    # The 5:1 block keeps the design's own names, and the derivative's carry its outline.
    suffix = "" if args.outline == "5to1" else f"_{args.outline}"
    args.layout = f"{DESIGN}{suffix}"
    args.build = args.build or f"build/{args.layout}"
    args.signoff = args.signoff or f"build/signoff/{args.layout}"
    args.signoff_850 = args.signoff_850 or f"build/signoff/{args.layout}_850"
    args.feed_points = args.feed_points or f"signoff/feed_points{suffix}.toml"
    args.own = args.own or f"build/own{suffix}"
    try:
        regions = figures(args)
        if args.update:
            update(args.update, regions, args.outline)
            print(f"integration_figures: {args.update} renewed from {args.build}, {args.signoff} and {args.signoff_850}")
        else:
            for name, lines in regions.items():
                print(f"{name}:\n" + "\n".join(lines) + "\n")
    except BadSource as error:
        sys.exit(f"integration_figures: {error}")


if __name__ == "__main__":
    main()
