#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys

WORD = re.compile(r"^[0-9a-f]{12}$")
PRINTS = 12
PLANTED_OFFSET = 301

# exit status: 1 when the read-back differs from the model, 2 when the check cannot run
DIFFERS = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


def read_plusargs(case_dir):
    values = {}
    with open(os.path.join(case_dir, "plusargs.txt")) as handle:
        for line in handle:
            key, _, value = line.strip().lstrip("+").partition("=")
            values[key] = value
    return values


def words(path):
    """The words of a file of 12 hex digits per line, one at a time."""
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not WORD.match(text):
                raise CannotRun(f"{path}:{number}: cannot parse {text[:40]!r}")
            yield int(text, 16)


def units(source):
    """Trace units, each a result record and a digest record, sized by the format bit of its
    header (106 words in 4:2:0, 117 in 4:2:2). A unit cut short by the end of the file is
    given as it is."""
    for header in source:
        unit = [header]
        size = 117 if header >> 3 & 1 else 106
        for word in source:
            unit.append(word)
            if len(unit) == size:
                break
        yield unit


def main():
    parser = argparse.ArgumentParser(
        description="compare a captured second's read-back trace with the model, unit by unit")
    parser.add_argument("--case", required=True, help="case folder written by prepare_second.py")
    parser.add_argument("--readback", help="read-back file, by default the case's trace_stream")
    parser.add_argument("--plant", action="store_true",
                        help="invert one bit of the middle unit first, to show the check fails")
    args = parser.parse_args()

    try:
        values = read_plusargs(args.case)
        total = int(values["macroblock_count"])
        model_path = values["model_trace"]
        readback_path = args.readback or values["trace_stream"]
    except (OSError, KeyError, ValueError) as error:
        raise CannotRun(f"case {args.case}: {error}")

    # a cost byte of the middle unit
    planted_unit = total // 2 if args.plant else -1
    readback = words(readback_path)

    model_units = 0
    count = 0
    read_words = 0
    differing = 0
    planted = False
    failed = False
    for expected in units(words(model_path)):
        model_units += 1
        received = list(itertools.islice(readback, len(expected)))
        if not received:
            continue
        read_words += len(received)
        if len(received) < len(expected):
            print(f"the read-back ends {len(received)} words into trace unit {count}")
            failed = True
            continue
        if count == planted_unit:
            index, offset = divmod(PLANTED_OFFSET, 6)
            received[index] ^= 1 << (8 * (5 - offset))
            planted = True
            print(f"byte {PLANTED_OFFSET} of trace unit {count} (word {index}) inverted in bit 0 "
                  f"before the comparison")
        if received != expected:
            for word_index, (got, want) in enumerate(zip(received, expected)):
                if got != want and differing < PRINTS:
                    print(f"trace unit {count} word {word_index} is {got:012x}, "
                          f"expected {want:012x}")
            differing += 1
        count += 1

    if model_units != total:
        raise CannotRun(f"the model trace has {model_units} units, the case {total}")
    if args.plant and not planted:
        raise CannotRun(f"the read-back ends before unit {planted_unit}, which takes the planted "
                        f"byte")
    extra = sum(1 for _ in readback)
    read_words += extra
    if extra:
        print(f"{extra} words read back after the last of the model's {total} units")
        failed = True
    if count != total:
        print(f"{count} trace units read back, {total} expected"
              + (f", the first missing is macroblock {count}" if count < total else ""))
        failed = True
    if differing:
        print(f"{differing} trace units differ from the model")
        failed = True

    print(f"check_trace_stream: {count - differing} of {total} trace units match the model "
          f"({6 * read_words} bytes read back): "
          f"{'FAIL' if failed else 'PASS'}")
    return DIFFERS if failed else 0


if __name__ == "__main__":
    # a crash must not pass for a caught difference
    try:
        status = main()
    except CannotRun as error:
        print(f"check_trace_stream: cannot run: {error}")
        status = CANNOT_RUN
    except Exception as error:
        print(f"check_trace_stream: cannot run: {type(error).__name__}: {error}")
        status = CANNOT_RUN
    sys.exit(status)
