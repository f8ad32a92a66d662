#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import prepare_second  # noqa: E402

WORD = re.compile(r"^[0-9a-f]{12}$")
PRINTS = 12
PLANTED_OFFSET = 301

# exit status: 1 when the read-back differs from the model, 2 when the check cannot run
DIFFERS = 1
CANNOT_RUN = 2


def cannot_run(message):
    print(f"check_trace_stream: cannot run: {message}")
    sys.exit(CANNOT_RUN)


def read_readback(path, plant, unit_bytes):
    if not os.path.isfile(path):
        cannot_run(f"no read-back file {path}")
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not WORD.match(text):
                cannot_run(f"{path}:{number}: cannot parse {text[:40]!r}")
            words.append(int(text, 16))
    if plant:
        # a cost byte of the middle unit
        planted = unit_bytes * (6 * len(words) // unit_bytes // 2) + PLANTED_OFFSET
        index, offset = divmod(planted, 6)
        if index >= len(words):
            cannot_run(f"byte {planted} lies beyond the {6 * len(words)} bytes read back")
        words[index] ^= 1 << (8 * (5 - offset))
        print(f"byte {planted} (word {index}) inverted in bit 0 before the comparison")
    return words


def main():
    parser = argparse.ArgumentParser(
        description="compare a captured second's read-back trace with the model, word for word")
    parser.add_argument("--case", required=True, help="case folder written by prepare_second.py")
    parser.add_argument("--readback", help="read-back file, by default the case's trace_stream")
    parser.add_argument("--plant", action="store_true",
                        help="invert one bit of the middle unit first, to show the check fails")
    args = parser.parse_args()

    try:
        values = prepare_second.read_plusargs(args.case)
        total = int(values["macroblock_count"])
        stored_count = int(values["stored_macroblocks"])
        chroma422 = bool(int(values["chroma422"]))
        stored = prepare_second.read_words(values["trace"])
        with open(values["macroblocks"]) as handle:
            lines = [line.split() for line in handle if line.strip()]
        stored_frames = int(lines[stored_count - 1][0]) + 1
    except (OSError, KeyError, ValueError, IndexError) as error:
        cannot_run(f"case {args.case}: {error}")

    size = prepare_second.unit_words(chroma422)
    if len(stored) != stored_count * size:
        cannot_run(f"{values['trace']} has {len(stored)} words, {stored_count * size} expected")
    words = read_readback(args.readback or values["trace_stream"], args.plant, 6 * size)

    units, extra = divmod(len(words), size)
    failed = False
    if extra:
        print(f"the read-back ends {extra} words into trace unit {units}")
        failed = True
    if units != total:
        print(f"{units} trace units read back, {total} expected"
              + (f", the first missing is macroblock {units}" if units < total else ""))
        failed = True

    differing = 0
    for index in range(min(units, total)):
        pass_index, position = divmod(index, stored_count)
        serial_offset, frame_offset = prepare_second.pass_offsets(pass_index, stored_count,
                                                                  stored_frames)
        expected = stored[position * size:(position + 1) * size]
        if pass_index:
            expected = prepare_second.derive_unit(expected, chroma422, serial_offset, frame_offset)
        received = words[index * size:(index + 1) * size]
        if received != expected:
            for word_index, (got, want) in enumerate(zip(received, expected)):
                if got != want and differing < PRINTS:
                    print(f"trace unit {index} (pass {pass_index}, macroblock {position}) word "
                          f"{word_index} is {got:012x}, expected {want:012x}")
            differing += 1
    if differing:
        print(f"{differing} trace units differ from the model")
        failed = True

    matched = min(units, total) - differing
    print(f"check_trace_stream: {matched} of {total} trace units match the model "
          f"({6 * len(words)} bytes read back): {'FAIL' if failed else 'PASS'}")
    return DIFFERS if failed else 0


if __name__ == "__main__":
    # a crash must not pass for a caught difference
    try:
        status = main()
    except Exception as error:
        print(f"check_trace_stream: cannot run: {type(error).__name__}: {error}")
        status = CANNOT_RUN
    sys.exit(status)
