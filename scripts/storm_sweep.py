#!/usr/bin/env python3
"""Ager storm over a range of seeds"""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

MIXES = (("storm", "workload mix"), ("storm_light", "light mix"))
DENSE_MIX = ("storm_dense", "dense mix")
FIGURES = ("throughput_milli", "ready_low_max", "retire_clocks")
FIGURE_LINE = re.compile(r"^FIGURE (\S+) (\S+)\s*$")
LOW_LINE = re.compile(r"ager storm, (.+?): longest ready low on i2t (\S+), on t2i (\S+), on both at once (\S+) clocks")


def run_seed(bench, seed, folder, seed_plusarg):
    log = folder / f"ager_storm_seed{seed}.log"
    command = [str(bench), "+test=ager_storm", f"+seed={seed}", seed_plusarg.format(seed=seed)]
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    return seed, result.returncode, log


def read_log(log):
    figures = {}
    lows = {}
    for line in log.read_text(errors="replace").splitlines():
        match = FIGURE_LINE.match(line)
        if match:
            figures[match.group(1)] = match.group(2)
        match = LOW_LINE.search(line)
        if match:
            lows[match.group(1)] = match.group(2, 3, 4)
    return figures, lows


def judge(seed, code, log, limits, mixes):
    """Return the row of figures and the list of faults of one seed."""
    figures, lows = read_log(log)
    faults = []
    row = {"seed": seed}
    if code != 0:
        faults.append(f"seed {seed}: the bench exited with {code}")

    # read each mix's figures and its longest ready low on each stream
    for tag, mix in mixes:
        for name in FIGURES:
            key = f"{tag}_{name}"
            text = figures.get(key)
            if text is None:
                faults.append(f"seed {seed}: FIGURE {key} missing")
                row[key] = None
            elif not text.isdigit():
                faults.append(f"seed {seed}: FIGURE {key} reads '{text}'")
                row[key] = None
            else:
                row[key] = int(text)
        low = lows.get(mix)
        if low is None or not all(value.isdigit() for value in low):
            faults.append(f"seed {seed}: no longest ready low line for the {mix}")
            low = (None, None, None)
        row[f"{tag}_low"] = low

        # hold both mixes to the bars
        milli = row[f"{tag}_throughput_milli"]
        both = row[f"{tag}_ready_low_max"]
        if milli is not None and milli < limits.min_milli:
            faults.append(f"seed {seed}: {tag}_throughput_milli {milli}, at least {limits.min_milli} required")
        if both is not None and both > limits.max_low:
            faults.append(f"seed {seed}: {tag}_ready_low_max {both}, at most {limits.max_low} allowed")
    return row, faults


def cell(value):
    return "-" if value is None else str(value)


def row_text(row, mixes):
    parts = [f"{row['seed']:>5}"]
    for tag, _ in mixes:
        i2t, t2i, _ = row[f"{tag}_low"]
        parts += [f"{cell(row[f'{tag}_throughput_milli']):>6}", f"{cell(row[f'{tag}_ready_low_max']):>5}",
                  f"{cell(row[f'{tag}_retire_clocks']):>7}", f"{cell(i2t):>4}", f"{cell(t2i):>4}"]
    return " ".join(parts)


def header(mixes):
    first = "      " + " ".join(f" {mix} ".center(37, "-") for _, mix in mixes)
    second = " seed" + "  milli  both  retire  i2t  t2i" * len(mixes)
    return first + "\n" + second


def main():
    parser = argparse.ArgumentParser(description="Run the ager storm of a built bench over a range of seeds and check its figures. "
                                                 "Every mix is held to --min-milli and --max-low.")
    parser.add_argument("bench", type=pathlib.Path, help="built bench executable")
    parser.add_argument("--first", type=int, default=1, help="first seed (1)")
    parser.add_argument("--last", type=int, default=11, help="last seed (11)")
    parser.add_argument("--jobs", type=int, default=4, help="runs at a time (4)")
    parser.add_argument("--logs", type=pathlib.Path, required=True, help="folder for the run logs")
    parser.add_argument("--min-milli", type=int, default=1000, help="least storm_throughput_milli (1000)")
    parser.add_argument("--max-low", type=int, default=0,
                        help="most clocks in a row with ready low on both streams (0)")
    parser.add_argument("--seed-plusarg", default="+verilator+seed+{seed}",
                        help="the executable's own seed option, {seed} replaced (%(default)s)")
    parser.add_argument("--dense", action="store_true", help="also hold the dense mix of release 3.3 to the bars")
    limits = parser.parse_args()
    mixes = MIXES + (DENSE_MIX,) if limits.dense else MIXES

    if not limits.bench.is_file():
        print(f"storm sweep: no bench at {limits.bench}")
        return 1
    if limits.last < limits.first or limits.jobs < 1:
        print("storm sweep: give --first at most --last and --jobs of 1 or more")
        return 1
    limits.logs.mkdir(parents=True, exist_ok=True)
    seeds = list(range(limits.first, limits.last + 1))
    print(f"storm sweep: seeds {limits.first} to {limits.last}, {limits.jobs} at a time, logs in {limits.logs}", flush=True)

    # run the seeds and report each as it ends
    rows = {}
    faults = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=limits.jobs) as pool:
        futures = [pool.submit(run_seed, limits.bench.resolve(), seed, limits.logs, limits.seed_plusarg) for seed in seeds]
        for done, future in enumerate(concurrent.futures.as_completed(futures), 1):
            seed, code, log = future.result()
            row, seed_faults = judge(seed, code, log, limits, mixes)
            rows[seed] = row
            faults += seed_faults
            verdict = "fail" if seed_faults else "pass"
            print(f"storm sweep: seed {seed} done ({done} of {len(seeds)}), {verdict}: storm {cell(row['storm_throughput_milli'])} "
                  f"per 1,000 clocks, both low {cell(row['storm_ready_low_max'])}, light {cell(row['storm_light_throughput_milli'])}, "
                  f"both low {cell(row['storm_light_ready_low_max'])}"
                  + (f", dense {cell(row['storm_dense_throughput_milli'])}, both low {cell(row['storm_dense_ready_low_max'])}"
                     if limits.dense else ""), flush=True)

    # print the figures by seed
    print(header(mixes))
    for seed in seeds:
        print(row_text(rows[seed], mixes))
    for fault in sorted(faults, key=lambda text: int(text.split()[1].rstrip(":"))):
        print(f"storm sweep: {fault}")
    if faults:
        print(f"storm sweep: FAIL, {len(faults)} faults in {len(seeds)} seeds")
        return 1
    print(f"storm sweep: PASS, {len(seeds)} seeds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
