#!/usr/bin/env python3
import sys

import klayout.db as db


def shapes(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        return {}
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        regions[(info.layer, info.datatype)] = db.Region(top.begin_shapes_rec(index))
    # the regions read through the layout, which must outlive them
    regions["layout"] = layout
    return regions


def main(argv):
    allowed = set()
    if "--may-change" in argv:
        index = argv.index("--may-change")
        allowed = set(argv[index + 1:])
        argv = argv[:index]
    if len(argv) != 3:
        print("usage: mask_diff.py TOP BASE.gds CHANGED.gds [--may-change LAYER/DATATYPE...]")
        return 2
    base, changed = (shapes(path, argv[0]) for path in argv[1:])
    for regions, path in ((base, argv[1]), (changed, argv[2])):
        if "layout" not in regions or sum(region.count() for key, region in regions.items() if key != "layout") == 0:
            print(f"FAIL {path} holds no shapes under {argv[0]}")
            return 1
    print(f"{'layer':>9}  {'base shapes':>12}  {'changed shapes':>14}  {'differing area um2':>18}")
    differing = []
    for key in sorted((set(base) | set(changed)) - {"layout"}):
        one = base.get(key, db.Region())
        other = changed.get(key, db.Region())
        area = (one ^ other).area() / 1e6
        print(f"{key[0]:>6}/{key[1]:<2}  {one.count():>12}  {other.count():>14}  {area:>18.4f}")
        if area > 0:
            differing.append(f"{key[0]}/{key[1]}")
    print(f"layers that differ: {' '.join(differing) if differing else 'none'}")
    unexpected = [layer for layer in differing if layer not in allowed]
    for layer in unexpected:
        print(f"FAIL layer {layer} differs, and the change may alter only {' '.join(sorted(allowed)) or 'none'}")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
