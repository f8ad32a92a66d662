#!/usr/bin/env python3
import argparse
import collections
import os
import sys


def read_info(path):
    """Line hits per source file of an lcov file written by verilator_coverage."""
    hits = collections.defaultdict(dict)
    current = None
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("SF:"):
                current = os.path.realpath(line[3:])
            elif line.startswith("DA:") and current is not None:
                number, count = line[3:].split(",")[:2]
                hits[current][int(number)] = max(hits[current].get(int(number), 0), int(count))
            elif line == "end_of_record":
                current = None
    if not hits:
        raise SystemExit(f"{path}: no line records")
    return hits


def uncovered_groups(lines):
    """Runs of uncovered lines, as (first, last) pairs."""
    groups = []
    for number in sorted(number for number, count in lines.items() if count == 0):
        if groups and number - groups[-1][1] <= 2:
            groups[-1][1] = number
        else:
            groups.append([number, number])
    return groups


def main():
    parser = argparse.ArgumentParser(description="line coverage of rtl/ per unit folder and file")
    parser.add_argument("--root", required=True, help="repository root whose rtl/ is counted")
    parser.add_argument("--exclude", action="append", default=["rtl/wrap/ecp5"],
                        help="folder under the root left out, repeatable")
    parser.add_argument("--groups", action="store_true", help="list the uncovered line groups")
    parser.add_argument("--target", type=float, default=90.0)
    parser.add_argument("info")
    args = parser.parse_args()

    root = os.path.realpath(args.root)
    rtl = os.path.join(root, "rtl") + os.sep
    excluded = [os.path.join(root, folder) + os.sep for folder in args.exclude]
    files = {path: lines for path, lines in read_info(args.info).items()
             if path.startswith(rtl) and not any(path.startswith(entry) for entry in excluded)}
    if not files:
        raise SystemExit(f"{args.info}: no file under {rtl}")

    units = collections.defaultdict(lambda: [0, 0])
    print(f"{'file':48} {'lines':>6} {'hit':>6} {'%':>6}")
    for path in sorted(files):
        lines = files[path]
        covered = sum(1 for count in lines.values() if count > 0)
        name = os.path.relpath(path, root)
        unit = os.path.dirname(name)
        units[unit][0] += len(lines)
        units[unit][1] += covered
        print(f"{name:48} {len(lines):6} {covered:6} {100.0 * covered / len(lines):6.1f}")
        if args.groups:
            for first, last in uncovered_groups(lines):
                print(f"    not hit: {first}-{last}" if first != last else f"    not hit: {first}")
    print()
    print(f"{'unit':48} {'lines':>6} {'hit':>6} {'%':>6}")
    total = [0, 0]
    for unit in sorted(units):
        count, covered = units[unit]
        total[0] += count
        total[1] += covered
        print(f"{unit:48} {count:6} {covered:6} {100.0 * covered / count:6.1f}")
    percent = 100.0 * total[1] / total[0]
    print(f"{'total':48} {total[0]:6} {total[1]:6} {percent:6.1f}")
    if percent < args.target:
        print(f"line coverage {percent:.1f} % is below the target of {args.target:.0f} %")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
