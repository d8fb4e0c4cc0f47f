#!/usr/bin/env python3
"""Layers that differ between two layouts"""

import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: mask_diff.py BEFORE.gds AFTER.gds")
    before_path, after_path = sys.argv[1:]

    # Read both layouts and their top cells
    layouts = []
    for path in (before_path, after_path):
        layout = db.Layout()
        layout.read(path)
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"mask_diff: FAIL, {path} has {len(tops)} top cells")
        layouts.append((layout, tops[0]))
        print(f"mask_diff: read {path}, top cell {tops[0].name}", flush=True)

    # Compare every layer of either layout, flattened
    keys = set()
    for layout, _ in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    changed = 0
    for layer, datatype in sorted(keys):
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(layer, datatype)
            region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
            region.merge()
            regions.append(region)
        difference = regions[0] ^ regions[1]
        dbu = layouts[0][0].dbu
        area = difference.area() * dbu * dbu
        if area > 0:
            changed += 1
            print(f"mask_diff: layer {layer}/{datatype} differs, {area:.4f} um2 in {difference.count()} shapes")
        else:
            print(f"mask_diff: layer {layer}/{datatype} equal")
    print(f"mask_diff: {changed} of {len(keys)} layers differ")


if __name__ == "__main__":
    main()
