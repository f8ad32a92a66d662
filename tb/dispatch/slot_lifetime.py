#!/usr/bin/env python3
"""Slot lifetimes from the slot claim and free lines of a SLOT_DEBUG build."""
import argparse
import re
import sys

LINE = re.compile(r"^slot (claim|free) (\d+) (\d) (\d+)(?: (\d))?$")
CLOCK_PS = 20000
PERIOD_CLOCKS = 694.4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--limit", type=float, default=2 * PERIOD_CLOCKS,
                        help="lifetime in core clocks that no kept slot may reach")
    parser.add_argument("--longest", type=int, default=5)
    args = parser.parse_args()

    claimed = {}
    kept = []
    dropped = 0
    with open(args.log, errors="replace") as handle:
        for line in handle:
            match = LINE.match(line.strip())
            if not match:
                continue
            kind, time, slot, serial = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
            if kind == "claim":
                claimed[slot] = (time, serial)
                continue
            if slot not in claimed or claimed[slot][1] != serial:
                print(f"free of slot {slot} serial {serial} at {time} ps without its claim")
                return 1
            start, _ = claimed.pop(slot)
            if match.group(5) == "1":
                dropped += 1
            else:
                kept.append(((time - start) / CLOCK_PS, serial, start))

    if not kept:
        print("no kept slot was claimed and freed")
        return 1
    lifetimes = sorted(entry[0] for entry in kept)
    count = len(lifetimes)
    over = [entry for entry in kept if entry[0] >= args.limit]
    print(f"{count} kept slots, {dropped} dropped, lifetime in core clocks: "
          f"min {lifetimes[0]:.0f}, median {lifetimes[count // 2]:.0f}, "
          f"90th percentile {lifetimes[min(count - 1, int(0.9 * count))]:.0f}, max {lifetimes[-1]:.0f}")
    for clocks, serial, start in sorted(kept, reverse=True)[:args.longest]:
        print(f"  serial {serial:3d} claimed at {start / 1e6:.2f} us, {clocks:.0f} clocks")
    print(f"{len(over)} at or above {args.limit:.0f} clocks")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
