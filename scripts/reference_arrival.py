#!/usr/bin/env python3
"""Late and early clock arrival at sign-off's reference registers, against the mean insertion.

Sign-off sets each port's budget from the clock arrival at one reference register per clock,
the late arrival for setup and the early one for hold. The SoC-level timing of the views puts
the top's registers at the mean insertion delay of the integration notes instead. This script
reads both arrivals of each reference register from a timer session on sign-off's own
database, parasitics, libraries and resolved constraints of each corner, one session a corner,
and prints them beside the mean, so that the differences that the SoC-level check lists can be
read, not inferred. It fails on anything that it cannot read.
"""

import argparse
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import soc_timing  # noqa: E402

CORNERS = ("SS", "TT", "FF")
SCRIPT = pathlib.Path(__file__).resolve().parent / "reference_arrival.tcl"


class Fault(Exception):
    pass


def read(path):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error.strerror}")


def references(sdc):
    """Reference pins of the port budgets in a resolved SDC, by clock."""
    found = {}
    pattern = re.compile(r"^set_(?:input|output)_delay \S+ -clock \[get_clocks \{(\S+)\}\] -m(?:ax|in) "
                         r"-add_delay -reference_pin \[get_pins \{([^}]+)\}\]")
    for line in read(sdc).splitlines():
        match = pattern.match(line)
        if match:
            found.setdefault(match.group(1), set()).add(match.group(2))
    if not found:
        raise Fault(f"{sdc} names no reference pin")
    return found


def libraries(session):
    """The library list of sign-off's own timer session at the corner."""
    match = re.search(r"^set ::so::libs \[list ((?:\"[^\"]+\" ?)+)\]$", read(session), re.M)
    if not match:
        raise Fault(f"{session} has no library list")
    return re.findall(r"\"([^\"]+)\"", match.group(1))


def nominal(tsv):
    """Sign-off's own figure for each reference register's arrival, in ps."""
    found = {}
    for line in read(tsv).splitlines():
        fields = line.split("\t")
        if fields[0] == "reference":
            if len(fields) != 4:
                raise Fault(f"{tsv}: cannot read {line!r}")
            found[fields[2]] = float(fields[3]) * 1000
    return found


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def corner_arrivals(signoff, corner, out):
    timing = signoff / "timing" / "func" / corner
    sdc = timing / "effective.sdc"
    pins = references(sdc)
    session = out / corner / "session.tcl"
    session.parent.mkdir(parents=True, exist_ok=True)
    session.write_text(
        f"set libraries {tcl_list(libraries(timing / 'sta.tcl'))}\n"
        f"set database {{{signoff / 'layout' / 'final.odb'}}}\n"
        f"set parasitics {{{signoff / 'parasitics' / (corner + '.spef')}}}\n"
        f"set constraints {{{sdc}}}\n"
        f"set references {tcl_list(sorted(pin for group in pins.values() for pin in group))}\n")
    result = out / corner / "arrivals.tsv"
    result.unlink(missing_ok=True)
    log = out / corner / "timer.log"
    with open(log, "w") as stream:
        status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(SCRIPT)],
                                stdout=stream, stderr=subprocess.STDOUT,
                                env={**os.environ, "REFERENCE_SESSION": str(session),
                                     "REFERENCE_OUT": str(result)}).returncode
    if status != 0 or not result.exists():
        raise Fault(f"the timer session at {corner} failed, see {log}")
    for line in read(log).splitlines():
        if line.startswith("[ERROR") or line.startswith("Error"):
            raise Fault(f"the timer session at {corner} reported: {line}")
    rows = []
    for line in read(result).splitlines():
        fields = line.split("\t")
        if len(fields) != 4:
            raise Fault(f"{result}: cannot read {line!r}")
        clock, pin, late, early = fields[0], fields[1], float(fields[2]), float(fields[3])
        if pin not in pins.get(clock, ()):
            raise Fault(f"{result}: {pin} is not a {clock} reference of {sdc}")
        rows.append((clock, pin, late, early))
    if sorted(pin for _, pin, _, _ in rows) != sorted(pin for group in pins.values() for pin in group):
        raise Fault(f"{result} does not give every reference pin of {sdc}")
    return rows, nominal(timing / "sta.tsv")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="a sign-off folder")
    parser.add_argument("--outline", required=True, choices=sorted(soc_timing.INSERTION_TABLES))
    parser.add_argument("--grade", required=True, choices=sorted(soc_timing.GRADES))
    parser.add_argument("--notes", required=True, help="the integration notes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    signoff, out = pathlib.Path(args.signoff), pathlib.Path(args.out)
    try:
        table = soc_timing.read_insertion(args.notes, args.outline)
        lines = [f"reference registers of {signoff}, against the mean insertion of {args.notes}",
                 f"{'corner':7s} {'clock':9s} {'late':>8s} {'early':>8s} {'mean':>8s} {'late-mean':>10s} "
                 f"{'mean-early':>10s} {'sign-off':>9s}  reference pin"]
        for corner in CORNERS:
            mean = soc_timing.mean_insertion(table, args.grade, corner.lower())
            rows, nominals = corner_arrivals(signoff, corner, out)
            for clock, pin, late, early in sorted(rows):
                if clock not in mean:
                    raise Fault(f"the notes give no mean insertion of {clock}")
                if pin.endswith("/CLK") and pin not in nominals:
                    raise Fault(f"sign-off's timing at {corner} gives no arrival of {pin}")
                lines.append(f"{corner:7s} {clock:9s} {late:8.1f} {early:8.1f} {mean[clock]:8.1f} "
                             f"{late - mean[clock]:+10.1f} {mean[clock] - early:+10.1f} "
                             f"{nominals[pin]:9.1f}  {pin}")
    except (Fault, soc_timing.Fault) as error:
        print(f"reference arrival: FAIL, {error}")
        return 1
    report = "\n".join(lines) + "\n"
    (out / "arrivals.txt").write_text(report)
    print(report, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
