#!/usr/bin/env python3
import argparse
import binascii
import os
import shutil
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TOP = os.path.join(ROOT, "tb", "top")
sys.path.insert(0, ROOT)
sys.path.insert(0, TOP)
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases  # noqa: E402
import prepare  # noqa: E402
import prepare_release  # noqa: E402
from model import records  # noqa: E402
from model.frame import Estimator  # noqa: E402
from model.tables import DEFAULT_SEED, generate, read_table_file  # noqa: E402

# The partner sends the stored input `passes` times. Pass r changes only what the model's own
# repeated frames change: the serial (+ r x stored macroblocks, 8 bits) in every record header,
# result header and digest, the frame number (+ r x stored frames, 16 bits) in the frame-start
# record and the digest, and the CRC-16 of the traced result record. Sequence numbers and the link
# CRCs are made at send time.
SECOND_CASES = {
    # one second at 72,000 macroblocks/s: twenty passes over the paced 25 % 720p frame
    "captured_second": dict(
        stored=prepare_release.RELEASE_CASES["rate_25_720p"], passes=20, verify_passes=2,
    ),

    # four passes over a 20 x 4 frame, so that the serial wraps inside the run
    "captured_second_short": dict(
        stored=dict(generate=dict(width=20, height=4, seed=7,
                                  slices=[(0, 26, 0.25), (50, 30, 0.25)]),
                    pace_ns=prepare_release.PACE_NS, expect_no_stop=True),
        passes=4, verify_passes=4,
    ),
}

SERIAL_SHIFT = 28
SERIAL_MASK = 0xFF << SERIAL_SHIFT


def shift_serial(word, offset):
    serial = ((word >> SERIAL_SHIFT) + offset) & 0xFF
    return word & ~SERIAL_MASK | serial << SERIAL_SHIFT


def crc16(words):
    """records.crc16 through the C implementation of the same CRC (CCITT, 0x1021, MSB first)."""
    return binascii.crc_hqx(b"".join(word.to_bytes(6, "big") for word in words), 0xFFFF)


def result_words(chroma422):
    return 2 + records.payload_words(320 if chroma422 else 288)


def unit_words(chroma422):
    return result_words(chroma422) + 8


def pass_offsets(pass_index, stored_macroblocks, stored_frames):
    return pass_index * stored_macroblocks, pass_index * stored_frames


def derive_records(block, chroma422, serial_offset, frame_offset):
    """Records of one macroblock (records.hex layout, no trailers) in a later pass."""
    offsets, stride = prepare.record_offsets(chroma422)
    if len(block) != stride:
        raise ValueError(f"a macroblock has {stride} record words, not {len(block)}")
    block = list(block)
    for start in offsets:
        block[start] = shift_serial(block[start], serial_offset)
    frame_word = offsets[-1] + 1
    number = ((block[frame_word] >> 32) + frame_offset) & 0xFFFF
    block[frame_word] = block[frame_word] & ((1 << 32) - 1) | number << 32
    return block


def derive_expected(words, serial_offset):
    """Expected result of one macroblock (expected.hex layout, no trailer) in a later pass."""
    return [shift_serial(words[0], serial_offset)] + list(words[1:])


def derive_unit(unit, chroma422, serial_offset, frame_offset):
    """Trace unit of one macroblock in a later pass."""
    length = result_words(chroma422)
    if len(unit) != unit_words(chroma422):
        raise ValueError(f"a trace unit has {unit_words(chroma422)} words, not {len(unit)}")
    unit = list(unit)
    unit[0] = shift_serial(unit[0], serial_offset)
    unit[length - 1] = records.trailer_word(crc16(unit[:length - 1]))
    digest = shift_serial(unit[length], serial_offset)
    number = ((digest & 0xFFFF) + frame_offset) & 0xFFFF
    unit[length] = digest & ~0xFFFF | number
    return unit


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_plusargs(case_dir):
    values = {}
    with open(os.path.join(case_dir, "plusargs.txt")) as handle:
        for line in handle:
            key, _, value = line.strip().lstrip("+").partition("=")
            values[key] = value
    return values


def write_plusargs(case_dir, values):
    with open(os.path.join(case_dir, "plusargs.txt"), "w") as handle:
        handle.write("".join(f"+{key}={value}\n" for key, value in values.items()))


def check_independent(frame, results, tables):
    """Every pass starts from exactly the state that the stored frame started from.

    The model's estimator is left as the stored frame leaves it, and the frame is walked again
    without coding: each macroblock must find the same start states and neighbor terms as in
    the first pass. Costs, commit and digest depend on nothing else.
    """
    first = frame.macroblocks[0]
    if first.address != 0 or not first.first_in_slice:
        raise SystemExit("the stored frame must start a slice at address 0")
    estimator = Estimator(tables, frame.width, frame.height, frame.chroma422)
    slice_first = None
    for mb, result in zip(frame.macroblocks, results):
        if mb.first_in_slice:
            slice_first = mb.address
        estimator.neighbors.store(mb.address, result.stored_flags)
    estimator.states = results[-1].states_after
    estimator.slice_first = slice_first
    estimator.previous_address = frame.macroblocks[-1].address

    for mb, result in zip(frame.macroblocks, results):
        start, slice_first, terms = estimator.generation(mb)
        if start.values != result.start_states.values:
            raise SystemExit(f"macroblock {mb.address} starts from other states in a later pass")
        if terms != result.neighbors or terms.pack() != result.neighbors.pack():
            raise SystemExit(f"macroblock {mb.address} sees other neighbors in a later pass")
        estimator.states = result.states_after
        estimator.slice_first = slice_first
        estimator.previous_address = mb.address
        estimator.neighbors.store(mb.address, result.stored_flags)


def check_trailers(trace, chroma422):
    """The fast CRC reproduces every trailer that the model wrote."""
    size = unit_words(chroma422)
    length = result_words(chroma422)
    for start in range(0, len(trace), size):
        unit = trace[start:start + size]
        if unit[length - 1] != records.trailer_word(crc16(unit[:length - 1])):
            raise SystemExit(f"trace unit {start // size}: CRC-16 differs from the model's trailer")
    if trace and crc16(trace[:length - 1]) != records.crc16(trace[:length - 1]):
        raise SystemExit("binascii.crc_hqx differs from model.records.crc16")


def verify_passes(settings, out, tables, passes, stored_macroblocks, stored_frames, chroma422):
    """Runs the model over the first passes as ordinary repeated frames and compares every
    record, expected result, trace word and macroblock line with the derived ones."""
    full = dict(settings)
    full["frames"] = passes
    folder = os.path.join(out, "model_passes")
    prepare.prepare(full, folder, tables)
    stored = {name: read_words(os.path.join(out, name))
              for name in ("records.hex", "expected.hex", "trace.hex")}
    model = {name: read_words(os.path.join(folder, name)) for name in stored}
    with open(os.path.join(out, "macroblocks.txt")) as handle:
        stored_lines = [line.split() for line in handle if line.strip()]
    with open(os.path.join(folder, "macroblocks.txt")) as handle:
        model_lines = [line.split() for line in handle if line.strip()]

    _, stride = prepare.record_offsets(chroma422)
    sizes = {"records.hex": stride, "expected.hex": result_words(chroma422) - 1,
             "trace.hex": unit_words(chroma422)}
    for name, size in sizes.items():
        if len(model[name]) != passes * stored_macroblocks * size:
            raise SystemExit(f"model {name} has {len(model[name])} words")
    for index in range(passes * stored_macroblocks):
        pass_index, position = divmod(index, stored_macroblocks)
        serial_offset, frame_offset = pass_offsets(pass_index, stored_macroblocks, stored_frames)
        size = sizes["records.hex"]
        derived = derive_records(stored["records.hex"][position * size:(position + 1) * size],
                                 chroma422, serial_offset, frame_offset)
        if derived != model["records.hex"][index * size:(index + 1) * size]:
            raise SystemExit(f"records of macroblock {index} differ from the model's")
        size = sizes["expected.hex"]
        derived = derive_expected(stored["expected.hex"][position * size:(position + 1) * size],
                                  serial_offset)
        if derived != model["expected.hex"][index * size:(index + 1) * size]:
            raise SystemExit(f"expected result of macroblock {index} differs from the model's")
        size = sizes["trace.hex"]
        derived = derive_unit(stored["trace.hex"][position * size:(position + 1) * size],
                              chroma422, serial_offset, frame_offset)
        if derived != model["trace.hex"][index * size:(index + 1) * size]:
            raise SystemExit(f"trace unit of macroblock {index} differs from the model's")
        frame_index, frame_number, serial, address, first, qp, last = map(int, stored_lines[position])
        line = [frame_index + frame_offset, (frame_number + frame_offset) & 0xFFFF,
                (serial + serial_offset) & 0xFF, address, first, qp, last]
        if line != list(map(int, model_lines[index])):
            raise SystemExit(f"macroblock line {index} differs from the model's")
    shutil.rmtree(folder)
    return passes * stored_macroblocks


def prepare_second(name, out, tables, verify=None):
    entry = SECOND_CASES[name]
    settings = dict(cases.DEFAULTS)
    settings.update(entry["stored"])
    settings["name"] = name
    if settings["frames"] != 1:
        raise SystemExit(f"{name}: the stored input is one frame")

    model_results = []
    stored_macroblocks = prepare.prepare(settings, out, tables, model_results)
    frame, results = model_results[0]
    chroma422 = frame.chroma422
    check_independent(frame, results, tables)
    check_trailers(read_words(os.path.join(out, "trace.hex")), chroma422)
    verified = verify_passes(settings, out, tables, verify or entry["verify_passes"],
                             stored_macroblocks, 1, chroma422)

    passes = entry["passes"]
    total = passes * stored_macroblocks
    values = read_plusargs(out)
    values["macroblock_count"] = total
    values["stored_macroblocks"] = stored_macroblocks
    values["frame_count"] = passes
    values["trace_stream"] = os.path.join(out, "readback.hex")
    values["limit_us"] = 3000 + int(total * settings["pace_ns"] * 1.15 / 1000)
    write_plusargs(out, values)
    return stored_macroblocks, total, verified


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the inputs of a captured second")
    parser.add_argument("--out", required=True, help="folder that receives one folder per case")
    parser.add_argument("--verify-passes", type=int,
                        help="passes run through the model as ordinary frames (default per case)")
    parser.add_argument("names", nargs="+", choices=sorted(SECOND_CASES))
    args = parser.parse_args(argv)

    tables = read_table_file(prepare.TABLE_FILE)
    if tables != generate(DEFAULT_SEED):
        raise SystemExit(f"{prepare.TABLE_FILE} differs from the generated test set")
    for name in args.names:
        if args.verify_passes and args.verify_passes > SECOND_CASES[name]["passes"]:
            raise SystemExit(f"{name} has only {SECOND_CASES[name]['passes']} passes")
        stored, total, verified = prepare_second(name, os.path.join(args.out, name), tables,
                                                 args.verify_passes)
        print(f"{name}: {stored} macroblocks stored, {total} sent, frames independent, "
              f"derived inputs and trace equal to the model's for the first {verified}")


if __name__ == "__main__":
    main()
