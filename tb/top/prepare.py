#!/usr/bin/env python3
import argparse
import dataclasses
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases  # noqa: E402
from model import records  # noqa: E402
from model.candidate import NUM_CANDIDATES, candidate_length  # noqa: E402
from model.casefile import read_frame  # noqa: E402
from model.frame import Estimator, FrameSource  # noqa: E402
from model.stimulus import make_frame  # noqa: E402
from model.tables import DEFAULT_SEED, generate, read_table_file  # noqa: E402

CASE_DIR = os.path.join(ROOT, "tests", "cases")
TABLE_FILE = os.path.join(CASE_DIR, "tables.hex")

UNIT_PICOSECONDS = 1e12 / 480e6

CHOSEN = 26
LEFT_MARKER = 27
RIGHT_MARKER = 28

EVENT_CODES = {
    "corrupt": 1, "garbage": 2, "stall": 3, "return_corrupt": 4, "lose_nak": 5,
    "drop_control": 6, "run_pause": 7, "reload": 8, "partner_restart": 9, "link_restart": 10,
    "domain_reset": 11, "board_reset": 12, "double_restart": 13, "hold": 14, "other_format": 15,
    "format_refused": 16, "format_held": 17, "reload_in_commit": 18, "restart_sweep": 19,
    "partner_restart_sweep": 20, "replay_levels": 21, "after_results": 22,
}


def record_offsets(chroma422):
    """Word offset of each record inside a macroblock's block of records.hex, and the stride."""
    offsets = []
    position = 0
    for cand in range(NUM_CANDIDATES):
        offsets.append(position)
        position += 1 + records.payload_words(candidate_length(cand, chroma422))
    offsets.append(position)
    position += 3
    offsets.append(position)
    position += 2
    return offsets, position


def load_sources(settings):
    """The source frame of every frame of the run."""
    if settings["frame_list"]:
        sources = [read_frame(os.path.join(CASE_DIR, name + ".frame"))
                   for name in settings["frame_list"]]
        if len({(source.width, source.height) for source in sources}) != 1:
            raise SystemExit(f"{settings['name']}: the frames of frame_list differ in size")
        return sources
    if settings["generate"]:
        return [make_frame(**settings["generate"])] * settings["frames"]
    return [read_frame(os.path.join(CASE_DIR, settings["frame"] + ".frame"))] * settings["frames"]


def serial_gaps(settings):
    """The serial breaks of a case as (frame index, gap) pairs; serial_gap holds one or a list."""
    gaps = settings["serial_gap"]
    if not gaps:
        return []
    return [tuple(gaps)] if isinstance(gaps[0], int) else [tuple(gap) for gap in gaps]


def frame_plan(settings, sources):
    """The frames of the run: copies of the case frames with their frame numbers and serials.

    With resume_serial the frame after the one that holds the macroblock of a reload_in_commit
    event starts at that macroblock's serial plus resume_serial."""
    first = sources[0]
    serial = first.macroblocks[0].serial or 0
    held = [event[1] for event in settings["events"] if event[0] == "reload_in_commit"]
    held_frame = held_serial = None
    gaps = dict(serial_gaps(settings))
    plan = []
    position = 0
    for index, source in enumerate(sources):
        count = settings["macroblocks"] or len(source.macroblocks)
        serial += gaps.get(index, 0)
        if settings["resume_serial"] is not None and held_frame == index - 1:
            serial = held_serial + settings["resume_serial"]
        frame = FrameSource(source.width, source.height, chroma422=source.chroma422,
                            frame_number=(first.frame_number + index) & 0xFFFF)
        for mb in source.macroblocks[:count]:
            if held and position == held[0]:
                held_frame, held_serial = index, serial & 0xFF
            frame.macroblocks.append(dataclasses.replace(mb, serial=serial & 0xFF))
            serial += 1
            position += 1
        plan.append(frame)
    if settings["resume_serial"] is not None and held_frame in (None, len(plan) - 1):
        raise SystemExit(f"{settings['name']}: resume_serial needs a frame after the held macroblock")
    return plan


def choose_sides(settings, plan):
    rng = random.Random(settings["seed"] * 7919 + 17)
    sides = []
    for frame in plan:
        for mb in frame.macroblocks:
            sides.append([int(rng.random() >= settings["split"]) for _ in range(CHOSEN + 1)])
    for mb_index, record, side in settings["force_sides"]:
        sides[mb_index][record] = side
    if settings["chosen_opposite"]:
        for entry in sides:
            entry[CHOSEN] = 1 - entry[NUM_CANDIDATES - 1]
    return sides


def named_replay(settings, plan, sides, events):
    """Chosen modes on the left, the chroma candidate they name on the right and corrupted."""
    mb_index = settings["named_replay"]
    if mb_index is None:
        return
    mbs = [mb for frame in plan for mb in frame.macroblocks]
    cand = mbs[mb_index].chosen.chroma_candidate()
    sides[mb_index][cand] = cases.RIGHT
    sides[mb_index][CHOSEN] = cases.LEFT
    events.append(("corrupt", mb_index, cand))


def held_candidate(plan, sides, events):
    """The record of a reload_in_commit event: the last candidate that the chosen modes do not
    name, on the side opposite the chosen-modes record."""
    mbs = [mb for frame in plan for mb in frame.macroblocks]
    for position, event in enumerate(events):
        if event[0] != "reload_in_commit":
            continue
        mb_index, outage_ns, delay_ns = event[1:]
        cand = max(set(range(NUM_CANDIDATES)) - mbs[mb_index].chosen.candidates())
        sides[mb_index][cand] = 1 - sides[mb_index][CHOSEN]
        events[position] = ("reload_in_commit", mb_index, cand, outage_ns, delay_ns)


def write_words(path, words):
    with open(path, "w") as handle:
        handle.write("".join(f"{word & records.WORD_MASK:012x}\n" for word in words))


def prepare(settings, out, tables, model_results=None):
    os.makedirs(out, exist_ok=True)
    sources = load_sources(settings)
    source = sources[0]
    plan = frame_plan(settings, sources)
    sides = choose_sides(settings, plan)
    events = list(settings["events"])
    named_replay(settings, plan, sides, events)
    held_candidate(plan, sides, events)
    formats = []

    record_words = []
    expected_words = []
    trace_words = []
    info_lines = []
    for frame_index, frame in enumerate(plan):
        chroma422 = frame.chroma422
        offsets, stride = record_offsets(chroma422)
        estimator = Estimator(tables, frame.width, frame.height, chroma422)
        results = estimator.frame(frame)
        if model_results is not None:
            model_results.append((frame, results))
        first = frame.macroblocks[0]
        for position, (mb, result) in enumerate(zip(frame.macroblocks, results)):
            block = []
            for cand in range(NUM_CANDIDATES):
                words = records.candidate_record(0, mb.serial, mb.address, cand, mb.first_in_slice,
                                                 mb.slice_qp, mb.candidates[cand], chroma422)
                block += words[:-1]
            block += records.chosen_modes_record(0, mb.serial, mb.address, mb.first_in_slice,
                                                 mb.slice_qp, mb.chosen, chroma422)[:-1]
            block += records.frame_start_record(0, first.serial, first.address,
                                                first.first_in_slice, first.slice_qp,
                                                frame.frame_number, chroma422)[:-1]
            assert len(block) == stride and len(block) == offsets[-1] + 2
            record_words += block

            result_words = result.result_words(0)
            expected_words += result_words[:-1]
            trace_words += records.trace_words(result, frame.frame_number, mb.chosen)

            formats.append(int(chroma422))
            last = int(position == len(frame.macroblocks) - 1)
            info_lines.append(f"{frame_index} {frame.frame_number} {mb.serial} {mb.address} "
                              f"{int(mb.first_in_slice)} {mb.slice_qp} {last}")

    write_words(os.path.join(out, "records.hex"), record_words)
    write_words(os.path.join(out, "expected.hex"), expected_words)
    write_words(os.path.join(out, "trace.hex"), trace_words)
    with open(os.path.join(out, "macroblocks.txt"), "w") as handle:
        handle.write("\n".join(info_lines) + "\n")
    with open(os.path.join(out, "sides.txt"), "w") as handle:
        for entry in sides:
            handle.write("".join(str(side) for side in reversed(entry)) + "\n")

    # a run of one format leaves the format to the chroma422 setting
    mixed = len(set(formats)) > 1
    format_changes = sum(1 for before, after in zip(plan, plan[1:])
                         if before.chroma422 != after.chroma422)
    if mixed:
        with open(os.path.join(out, "formats.txt"), "w") as handle:
            handle.write("".join(f"{value}\n" for value in formats))

    with open(os.path.join(out, "events.txt"), "w") as handle:
        for event in events:
            fields = [EVENT_CODES[event[0]]] + list(event[1:])
            fields += [0] * (5 - len(fields))
            handle.write(" ".join(str(value) for value in fields) + "\n")
        handle.write("0 0 0 0 0\n")

    rng = random.Random(settings["seed"] * 104729 + 3)
    limit = settings["skew_ui"] * UNIT_PICOSECONDS
    with open(os.path.join(out, "skews.txt"), "w") as handle:
        for _ in range(24):
            handle.write(f"{int(rng.uniform(0, limit))}\n")

    table_words = []
    with open(TABLE_FILE) as handle:
        for line in handle:
            text = line.split("#", 1)[0].strip()
            if text:
                table_words.append(int(text, 16))
    with open(os.path.join(out, "tables.hex"), "w") as handle:
        handle.write("".join(f"{word:08x}\n" for word in table_words))

    # each of these causes exactly one link restart
    restarts = sum(1 for event in events
                   if event[0] in ("reload", "reload_in_commit", "partner_restart", "link_restart",
                                   "board_reset", "replay_levels")
                   or (event[0] == "domain_reset" and event[2] & 0x33))
    restarts += sum(event[2] for event in events
                    if event[0] in ("restart_sweep", "partner_restart_sweep"))
    restarts += len(serial_gaps(settings))

    macroblock_count = len(info_lines)
    if bool(restarts) != bool(settings["expect_restart"]):
        raise SystemExit(f"{settings['name']}: expect_restart does not match its events")
    limit_us = settings["limit_us"] or (2500 + 60 * macroblock_count
                                        + 1500 * bool(restarts or settings["core_reset"])
                                        + 500 * format_changes)
    arguments = {
        "name": settings["name"],
        "records": os.path.join(out, "records.hex"),
        "expected": os.path.join(out, "expected.hex"),
        "trace": os.path.join(out, "trace.hex"),
        "macroblocks": os.path.join(out, "macroblocks.txt"),
        "sides": os.path.join(out, "sides.txt"),
        "events": os.path.join(out, "events.txt"),
        "skews": os.path.join(out, "skews.txt"),
        "tables": os.path.join(out, "tables.hex"),
        "macroblock_count": macroblock_count,
        "frame_count": len(plan),
        "width": source.width,
        "chroma422": formats[0] if formats else int(source.chroma422),
        "host": int(settings["host"]),
        "traffic": int(settings["traffic"]),
        "register_checks": int(settings["register_checks"]),
        "left_ppm": settings["left_ppm"],
        "right_ppm": settings["right_ppm"],
        "usb_ppm": settings["usb_ppm"],
        "window_ps": settings["window_ps"],
        "obey_stop": int(settings["obey_stop"]),
        "chosen_waits": int(settings["chosen_waits"]),
        "continue_frame": int(settings["continue_frame"]),
        "restart_counters": int(settings["restart_counters"]),
        "count_restarts": int(settings["count_restarts"]),
        "pace_ns": settings["pace_ns"],
        "replay_timeout_us": settings["replay_timeout_us"] or 0,
        "control_interval_us": settings["control_interval_us"] or 0,
        "reset_reads": int(settings["reset_reads"]),
        "expect_restart": restarts,
        "expect_loss": int(settings["expect_loss"]),
        "expect_no_stop": int(settings["expect_no_stop"]),
        "core_reset": int(settings["core_reset"]),
        "trace_restart": int(settings["trace_restart"]),
        "seed": settings["seed"],
        "limit_us": limit_us,
    }
    if mixed:
        arguments["formats"] = os.path.join(out, "formats.txt")
    with open(os.path.join(out, "plusargs.txt"), "w") as handle:
        handle.write("".join(f"+{key}={value}\n" for key, value in arguments.items()))
    return macroblock_count


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the testbench inputs and expected outputs")
    parser.add_argument("--out", required=True, help="folder that receives one folder per case")
    parser.add_argument("names", nargs="+", help="cases or sets (smoke, short, full)")
    args = parser.parse_args(argv)

    tables = read_table_file(TABLE_FILE)
    if tables != generate(DEFAULT_SEED):
        raise SystemExit(f"{TABLE_FILE} differs from the generated test set")
    selected = []
    for name in args.names:
        selected += [entry for entry in cases.names(name) if entry not in selected]
    for name in selected:
        count = prepare(cases.case(name), os.path.join(args.out, name), tables)
        print(f"{name}: {count} macroblocks")


if __name__ == "__main__":
    main()
