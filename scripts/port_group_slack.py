#!/usr/bin/env python3
"""Worst port slack by group from a sign-off run's path tables"""

import csv
import fnmatch
import os
import sys

GROUPS = [("descriptor", ["i2t_*", "t2i_*"]), ("record", ["rec_*"]), ("register", ["s_axil_*"]),
          ("scan", ["scan_*", "test_mode"]), ("bist", ["mbist_*"]), ("reset", ["rst_n", "reg_rst_n"])]


def group_of(name):
    for group, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return group
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: port_group_slack.py SIGNOFF_TIMING_DIR")
    root = sys.argv[1]
    status = 0
    for mode in ("func", "mbist", "shift"):
        for corner in ("SS", "FF"):
            path = os.path.join(root, mode, corner, "sta.tsv")
            if not os.path.isfile(path):
                print(f"port slack: FAIL no path table {path}")
                status = 1
                continue
            with open(path) as handle:
                rows = list(csv.reader(handle, delimiter="\t"))
            directions = {row[1]: row[2] for row in rows if row and row[0] == "port"}
            worst = {}
            for row in rows:
                if not row or row[0] != "slack":
                    continue
                side, kind, value, end, start = row[1], row[2], float(row[4]) * 1000, row[5], row[6]

                # Outputs by their end, inputs by their start; the register end of an input path bounds the port
                if kind.startswith("output"):
                    group, direction = group_of(end), "out"
                elif directions.get(start) == "input":
                    group, direction = group_of(start), "in"
                else:
                    continue
                if group is None:
                    continue
                key = (group, direction, "setup" if side == "max" else "hold")
                worst[key] = min(worst.get(key, 1e9), value)
            if not worst:
                print(f"port slack: FAIL no port path in {path}")
                status = 1
            for group, _ in GROUPS:
                for direction in ("in", "out"):
                    setup, hold = worst.get((group, direction, "setup")), worst.get((group, direction, "hold"))
                    if setup is None and hold is None:
                        continue
                    shown = ["untimed" if value is None else f"{value:+.2f} ps" for value in (setup, hold)]
                    print(f"port slack: {mode:5s} {corner} {group:10s} {direction:3s} setup {shown[0]:>11s}, "
                          f"hold {shown[1]:>11s}")
    sys.exit(status)


if __name__ == "__main__":
    main()
