#!/usr/bin/env python3
"""Endpoints listed by scripts/path_classes.tcl, by path class and by unit."""

import argparse
import csv
import re
import sys

# first match wins
CLASSES = [
    ("cfg_clk paths", lambda s, e, sc, ec: "cfg_clk" in (sc, ec)),
    ("port paths", lambda s, e, sc, ec: "/" not in s or "/" not in e),
    ("SRAM paths", lambda s, e, sc, ec: ".u_macro/" in s or ".u_macro/" in e),
    ("crossbar", lambda s, e, sc, ec: "u_crossbar." in s or "u_crossbar." in e),
    ("register-file read", lambda s, e, sc, ec: re.search(r"\.operand_[ab]\[", e) is not None),
    ("lane multiplier", lambda s, e, sc, ec: ".u_multiplier." in e),
    ("write-back, rounding and saturation", lambda s, e, sc, ec: re.search(r"u_lane\.held_", e) is not None),
    ("write into the register file", lambda s, e, sc, ec: "u_file.g_entry" in e),
    ("accumulator loop", lambda s, e, sc, ec: re.search(r"u_lane\.accumulator_", e) is not None),
    ("reciprocal unit", lambda s, e, sc, ec: "u_recip." in s or "u_recip." in e),
]


def unit(name):
    parts = re.sub(r"\[\d+\]", "", name.split("/")[0]).split(".")
    if len(parts) == 1:
        return "ports"
    if parts[0] == "u_core" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", help="endpoint list written by scripts/path_classes.tcl")
    args = parser.parse_args()

    rows = []
    with open(args.paths) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            rows.append(row)
    if not rows:
        print("no endpoint below the margin")
        return 0

    by_class = {}
    by_unit = {}
    for row in rows:
        slack = float(row["slack_ps"])
        start, end = row["start"], row["end"]
        name = "other control (solve engine, sequencer, core issue)"
        for label, test in CLASSES:
            if test(start, end, row["start_clock"], row["end_clock"]):
                name = label
                break
        for table, key in ((by_class, name), (by_unit, unit(end))):
            worst, count = table.get(key, (slack, 0))
            table[key] = (min(worst, slack), count + 1)

    for title, table in (("path class", by_class), ("unit of the endpoint", by_unit)):
        print(f"{title:<52} {'worst, ps':>10} {'endpoints':>10}")
        for key, (worst, count) in sorted(table.items(), key=lambda item: item[1][0]):
            print(f"{key:<52} {worst:>10.1f} {count:>10d}")
        print()
    print(f"{len(rows)} endpoints, worst {min(float(row['slack_ps']) for row in rows):.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
