#!/usr/bin/env python3
# Threshold share and latency check

import argparse
import re
import sys
from collections import Counter

# Limits of the specification
SLVT_LIMIT_PCT = 28.0
LATENCY_LIMIT_CYCLES = 20

# Leave out taps and fill. Decap cells are placed as fill.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
MEMORIES = {"fakeram_256x128", "fakeregfile_64x64", "fakeregfile_32x46"}

failures = []


def fail(text):
    failures.append(text)
    print(f"check_targets: FAIL {text}")


def read_components(path):
    """Return the design name and the master of every component in a DEF."""
    design = None
    masters = []
    inside = False
    with open(path) as file:
        for line in file:
            if not inside:
                if line.startswith("DESIGN "):
                    design = line.split()[1]
                elif line.startswith("COMPONENTS "):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return design, masters
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "-":
                masters.append(fields[2])
    raise ValueError(f"{path} has no complete COMPONENTS section")


def count_level(path, partitions):
    """Count a level's own standard cells by threshold, and its partition instances."""
    design, masters = read_components(path)
    thresholds = Counter()
    instances = Counter()
    unknown = Counter()
    for master in masters:
        if PHYSICAL_ONLY.match(master) or master in MEMORIES:
            continue
        match = STANDARD_CELL.search(master)
        if match:
            thresholds[match.group(1)] += 1
        elif master in partitions:
            instances[master] += 1
        else:
            unknown[master] += 1
    return design, thresholds, instances, unknown


def share(thresholds):
    total = sum(thresholds.values())
    return total, (100.0 * thresholds["SL"] / total if total else None)


def check_slvt(top_path, partition_paths):
    # Count each partition once, by the design name in its own DEF
    partitions = {}
    for path in partition_paths:
        print(f"check_targets: reading {path}")
        design, thresholds, _, unknown = count_level(path, {})
        if unknown:
            fail(f"{path}: masters that are neither cells nor memories: {', '.join(sorted(unknown))}")
        partitions[design] = thresholds

    print(f"check_targets: reading {top_path}")
    design, own, instances, unknown = count_level(top_path, partitions.keys())
    if unknown:
        fail(f"{top_path}: masters that are neither cells, memories nor given partitions: "
             f"{', '.join(sorted(unknown))}")
    for name in partitions:
        if instances[name] == 0:
            fail(f"{top_path} places no instance of {name}")

    # Add every placed copy of a partition to the top's own cells
    flat = Counter(own)
    for name, copies in instances.items():
        for threshold, count in partitions[name].items():
            flat[threshold] += copies * count

    rows = [(design, 1, own)] + [(name, instances[name], partitions[name]) for name in partitions]
    rows.append((f"{design} flat", 1, flat))
    print(f"check_targets: {'level':<16} {'copies':>6} {'cells':>8} {'SLVT':>7} {'LVT':>7} {'RVT':>7} {'SLVT %':>7}")
    for name, copies, thresholds in rows:
        total, percent = share(thresholds)
        shown = "-" if percent is None else f"{percent:.1f}"
        print(f"check_targets: {name:<16} {copies:>6} {total:>8} {thresholds['SL']:>7} {thresholds['L']:>7} "
              f"{thresholds['R']:>7} {shown:>7}")
        if percent is None:
            fail(f"{name} has no standard cells to count")
        elif percent > SLVT_LIMIT_PCT:
            fail(f"{name}: SLVT is {percent:.1f}% of the cells, above {SLVT_LIMIT_PCT:.0f}%")


def check_latency(path):
    print(f"check_targets: reading {path}")
    with open(path) as file:
        lines = file.read().splitlines()
    figures = [int(match.group(1)) for line in lines
               if (match := re.fullmatch(r"FIGURE latency_cycles (\d+)\s*", line))]
    if len(figures) != 1:
        fail(f"{path}: expected one line 'FIGURE latency_cycles N', found {len(figures)}")
        return

    # Refuse a figure from a failed run
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        fail(f"{path}: the run did not end with BENCH PASS")
    latency = figures[0]
    print(f"check_targets: uncontended latency {latency} cycles, limit {LATENCY_LIMIT_CYCLES}")
    if latency > LATENCY_LIMIT_CYCLES:
        fail(f"latency of {latency} cycles is above {LATENCY_LIMIT_CYCLES}")


def main():
    parser = argparse.ArgumentParser(description="Check the SLVT share and the uncontended latency.")
    parser.add_argument("--top", required=True, help="final DEF of psc_top")
    parser.add_argument("--partition", action="append", required=True,
                        help="final DEF of a hardened partition, once for each")
    parser.add_argument("--latency-log", required=True, help="log of the bench's latency run")
    arguments = parser.parse_args()

    # Run each check even after another has failed
    try:
        check_slvt(arguments.top, arguments.partition)
    except (OSError, ValueError) as error:
        fail(f"SLVT share not measured: {error}")
    try:
        check_latency(arguments.latency_log)
    except OSError as error:
        fail(f"latency not measured: {error}")

    if failures:
        print(f"check_targets: FAIL ({len(failures)} failed)")
        return 1
    print("check_targets: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
