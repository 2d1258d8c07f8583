#!/usr/bin/env python3
import re
import sys

LIMIT = 35.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: slvt_share.py NETLIST")
    text = open(sys.argv[1]).read()

    flavors = {"L": 0, "SL": 0, "R": 0}
    for master in re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s+\S+\s*\(", text, re.M):
        if master.startswith(PHYSICAL):
            continue
        flavors[master.rsplit("_", 1)[1]] += 1

    cells = sum(flavors.values())
    if cells == 0:
        sys.exit(f"slvt_share.py: no standard cells found in {sys.argv[1]}")
    share = 100.0 * flavors["SL"] / cells
    print(f"cells {cells}  lvt {flavors['L']}  rvt {flavors['R']}  slvt {flavors['SL']}  slvt share {share:.1f} %")
    if share >= LIMIT:
        sys.exit(f"slvt_share.py: slvt share {share:.1f} % is not under {LIMIT:.0f} %")


if __name__ == "__main__":
    main()
