#!/usr/bin/env python3
"""Cell fill by floorplan region"""

import argparse
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_spares import read_def, read_lef  # noqa: E402

SWAPPED = {"W", "E", "FW", "FE"}


def say(text):
    print(f"regions: {text}", flush=True)


def stop(text):
    say(f"FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Cell fill by floorplan region")
    parser.add_argument("def_file", metavar="DEF")
    flow_home = os.environ.get("FLOW_HOME") or "/opt/orfs/flow"
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or f"{flow_home}/platforms/asap7")
    parser.add_argument("--halo-x", type=float, default=2.0, help="row halo west and east of a macro, um")
    parser.add_argument("--halo-y", type=float, default=1.08, help="row halo north and south of a macro, um")
    parser.add_argument("--limit", type=float, default=None, help="fail where a region's fill exceeds this share")
    options = parser.parse_args()

    if not os.path.isfile(options.def_file):
        stop(f"no file {options.def_file}")
    macros = read_lef(sorted(glob.glob(f"{options.platform}/lef/*.lef")))
    units, declared, components, nets = read_def(options.def_file)
    if not units or "COMPONENTS" not in declared:
        stop(f"{options.def_file} has no units or components")

    # Read the core from the rows, and the macro boxes
    core = None
    with open(options.def_file) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["ROW"] and len(words) > 11 and words[10] == "STEP":
                x, y = int(words[3]) / units, int(words[4]) / units
                count_x = int(words[7])
                step = int(words[11]) / units
                box = (x, y, x + count_x * step, y + 0.27)
                core = box if core is None else (min(core[0], box[0]), min(core[1], box[1]),
                                                 max(core[2], box[2]), max(core[3], box[3]))
    if core is None:
        stop(f"{options.def_file} has no rows")

    blocks = []
    cells = []
    for name, entry in components.items():
        master = macros.get(entry["master"])
        if master is None or entry["x"] is None:
            stop(f"{name} has no LEF size or no place")
        width, height = master["size"]
        if entry["orient"] in SWAPPED:
            width, height = height, width
        x, y = entry["x"] / units, entry["y"] / units
        if master["class"].startswith("BLOCK"):
            blocks.append((x, y, x + width, y + height))
        elif not entry["master"].startswith(("FILLER", "DECAP")):
            cells.append((x + width / 2, y + height / 2, width * height))
    if len(blocks) != 16:
        stop(f"{len(blocks)} macros, not 16")

    # Cut the core into the bands and the channels of the two macro rows
    middle = (core[1] + core[3]) / 2
    south = sorted(box for box in blocks if box[1] < middle)
    north = sorted(box for box in blocks if box[1] >= middle)
    hx, hy = options.halo_x, options.halo_y
    regions = [
        ("west band", (core[0], core[1], south[0][0] - hx, core[3])),
        ("east band", (south[-1][2] + hx, core[1], core[2], core[3])),
        ("central band", (south[0][0] - hx, max(box[3] for box in south) + hy,
                          south[-1][2] + hx, min(box[1] for box in north) - hy)),
    ]
    for row, boxes in (("south", south), ("north", north)):
        for index in range(len(boxes) - 1):
            left, right = boxes[index], boxes[index + 1]
            if right[0] - left[2] <= 2 * hx:
                continue
            kind = "channel" if index % 2 == 0 else "gap"
            regions.append((f"{row} {kind} {index // 2 + 1}", (left[2] + hx, min(left[1], right[1]),
                                                                right[0] - hx, max(left[3], right[3]))))

    # Sum the cells whose centres lie in each region
    worst = None
    failed = False
    for name, (x0, y0, x1, y1) in regions:
        area = (x1 - x0) * (y1 - y0)
        used = sum(size for x, y, size in cells if x0 <= x < x1 and y0 <= y < y1)
        share = used / area if area > 0 else 0.0
        say(f"{name:16s} {x0:7.2f} to {x1:7.2f} by {y0:6.2f} to {y1:6.2f} um, {used:8.1f} of {area:8.1f} um2, "
            f"{100 * share:5.1f}%")
        if worst is None or share > worst[1]:
            worst = (name, share)
        if options.limit is not None and share > options.limit:
            failed = True
    say(f"fullest region: {worst[0]} at {100 * worst[1]:.1f}%")
    if failed:
        stop(f"a region is filled beyond {100 * options.limit:.0f}%")
    say("PASS")


if __name__ == "__main__":
    main()
