#!/usr/bin/env python3
import argparse
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TOP = os.path.join(ROOT, "tb", "top")
sys.path.insert(0, ROOT)
sys.path.insert(0, TOP)

import cases  # noqa: E402
import prepare  # noqa: E402
from model.stimulus import ALL_NONZERO  # noqa: E402
from model.tables import DEFAULT_SEED, generate, read_table_file  # noqa: E402

# 1280 x 720 is 80 x 45 macroblocks, 72,000 macroblocks/s at 20 frames/s
WIDTH = 80
HEIGHT = 45
PACE_NS = 13889

RELEASE_CASES = {
    # 25 % frame at the stated rate: stop never rises
    "rate_25_720p": dict(
        generate=dict(width=WIDTH, height=HEIGHT, seed=11,
                      slices=[(0, 26, 0.25), (1800, 30, 0.25)]),
        pace_ns=PACE_NS, expect_no_stop=True,
    ),

    # the same frame unpaced, to measure the clocks per macroblock that the design needs
    "rate_25_720p_unpaced": dict(
        generate=dict(width=WIDTH, height=HEIGHT, seed=11,
                      slices=[(0, 26, 0.25), (1800, 30, 0.25)]),
    ),

    # CRC errors on both sides, corrupted results and a partner reload inside the first frame:
    # every result still matches, the link is ready within 1 ms of clock return and the second
    # frame is complete
    "errors_reload_720p": dict(
        generate=dict(width=WIDTH, height=HEIGHT, seed=11,
                      slices=[(0, 26, 0.25), (1800, 30, 0.25)]),
        frames=2, pace_ns=PACE_NS,
        events=[("corrupt", 100, 3), ("corrupt", 101, 17), ("corrupt", 102, 24),
                ("corrupt", 700, 26), ("corrupt", 1500, 8), ("corrupt", 1501, 22),
                ("return_corrupt", 300), ("return_corrupt", 1200),
                ("reload", 2000, 12, 30000)],
        expect_restart=True, expect_loss=True,
    ),

    # all-nonzero frame at the stated rate: stop may rise, nothing is lost
    "dense_720p": dict(
        generate=dict(width=WIDTH, height=HEIGHT, seed=12, slices=[(0, 30, ALL_NONZERO)]),
        pace_ns=PACE_NS,
    ),
}


def chroma422(settings):
    return dict(settings, generate=dict(settings["generate"], chroma422=True))


# every case again in 4:2:2 with the same seeds, slices, pace and events, and the frame of rate_25
# for the trace on and off pair
RELEASE_CASES.update({name + "_422": chroma422(settings)
                      for name, settings in list(RELEASE_CASES.items())})
RELEASE_CASES["rate_25_422"] = chroma422(
    {key: value for key, value in cases.CASES["rate_25"].items() if key != "sets"})

# events whose first field is a macroblock index
MACROBLOCK_EVENTS = ("corrupt", "return_corrupt", "reload")


def shorten(settings, rows):
    """The case on the first rows of its frame, with slice starts and events moved in proportion."""
    height = settings["generate"]["height"]
    if rows >= height:
        return

    def scale(index):
        return index * rows // height

    events = []
    for event in settings["events"]:
        if event[0] not in MACROBLOCK_EVENTS:
            raise SystemExit(f"{settings['name']}: cannot move a {event[0]} event")
        events.append((event[0], scale(event[1])) + tuple(event[2:]))
    slices = [(scale(first), qp, occupancy)
              for first, qp, occupancy in settings["generate"]["slices"]]
    settings["generate"] = dict(settings["generate"], height=rows, slices=slices)
    settings["events"] = events


def release_case(name, rows=None):
    if name not in RELEASE_CASES:
        raise KeyError(f"unknown release case {name}")
    settings = dict(cases.DEFAULTS)
    settings.update(RELEASE_CASES[name])
    settings["name"] = name
    if rows:
        shorten(settings, rows)
    return settings


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the inputs of the full-length runs")
    parser.add_argument("--out", required=True, help="folder that receives one folder per case")
    parser.add_argument("--rows", type=int, help="keep this many macroblock rows of each frame")
    parser.add_argument("names", nargs="+", help="release cases")
    args = parser.parse_args(argv)

    tables = read_table_file(prepare.TABLE_FILE)
    if tables != generate(DEFAULT_SEED):
        raise SystemExit(f"{prepare.TABLE_FILE} differs from the generated test set")
    for name in args.names:
        count = prepare.prepare(release_case(name, args.rows), os.path.join(args.out, name), tables)
        print(f"{name}: {count} macroblocks")


if __name__ == "__main__":
    main()
