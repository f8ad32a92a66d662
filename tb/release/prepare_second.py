#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import random
import resource
import shutil
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TOP = os.path.join(ROOT, "tb", "top")
sys.path.insert(0, ROOT)
sys.path.insert(0, TOP)
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases  # noqa: E402
import prepare  # noqa: E402
import prepare_release  # noqa: E402
from model import records  # noqa: E402
from model.cabac import ContextStates  # noqa: E402
from model.frame import Estimator  # noqa: E402
from model.neighbors import StoredFlags  # noqa: E402
from model.stimulus import make_frame  # noqa: E402
from model.tables import DEFAULT_SEED, generate, read_table_file  # noqa: E402

SECOND_CASES = {
    # one second at 72,000 macroblocks/s: twenty distinct 25 % 720p frames
    "captured_second": dict(width=prepare_release.WIDTH, height=prepare_release.HEIGHT,
                            frames=20, seed=11, chroma422=False),
    "captured_second_422": dict(width=prepare_release.WIDTH, height=prepare_release.HEIGHT,
                                frames=20, seed=12, chroma422=True),

    # four distinct 20 x 4 frames, so that the serial wraps inside the run
    "captured_second_short": dict(width=20, height=4, frames=4, seed=7, chroma422=False),
    "captured_second_short_422": dict(width=20, height=4, frames=4, seed=8, chroma422=True),
}

OCCUPANCY = 0.25
SLICES = (2, 5)
QP_RANGE = (0, 51)

# macroblocks whose records and expected results the partner holds at once
SLOTS = 256

STREAM = "records.bin"
MODEL_TRACE = "trace.hex"


def frame_settings(name, entry, index):
    """Case settings of frame `index` of a second: its own content, slices, QPs and sides."""
    rng = random.Random(entry["seed"] * 1009 + index)
    count = entry["width"] * entry["height"]
    starts = [0] + sorted(rng.sample(range(1, count), rng.randint(*SLICES) - 1))
    slices = [(start, rng.randint(*QP_RANGE), OCCUPANCY) for start in starts]
    settings = dict(cases.DEFAULTS)
    settings.update(
        name=f"{name}_frame{index}",
        generate=dict(width=entry["width"], height=entry["height"], seed=rng.randrange(1 << 31),
                      slices=slices, chroma422=entry["chroma422"], frame_number=index,
                      first_serial=index * count & 0xFF),
        seed=rng.randrange(1 << 31),
        pace_ns=prepare_release.PACE_NS,
        expect_no_stop=True,
    )
    return settings


def check_distinct(plan):
    contents = {settings["generate"]["seed"] for settings in plan}
    layouts = {tuple(start for start, _, _ in settings["generate"]["slices"]) for settings in plan}
    qps = {tuple(qp for _, qp, _ in settings["generate"]["slices"]) for settings in plan}
    if not len(contents) == len(layouts) == len(qps) == len(plan):
        raise SystemExit("two frames of the second share their content, slice starts or QPs")


def check_fresh_start(frame, results, tables):
    """No macroblock of the frame uses a state or neighbor flag left by an earlier frame.

    The frame is walked again without coding by an estimator left with foreign states and with
    every neighbor flag set, as no frame leaves it. Each macroblock must find the start states and
    neighbor terms that it had when the frame was coded by a fresh estimator. Costs, commit and
    digest depend on nothing else.
    """
    first = frame.macroblocks[0]
    if first.address != 0 or not first.first_in_slice:
        raise SystemExit("a frame must start a slice at address 0")
    estimator = Estimator(tables, frame.width, frame.height, frame.chroma422)
    every_flag = StoredFlags.unpack(sum(((1 << width) - 1) << low
                                        for _, low, width in StoredFlags.LAYOUT))
    for address in range(frame.width * frame.height):
        estimator.neighbors.store(address, every_flag)
    estimator.states = ContextStates.from_init(tables, (first.slice_qp + 26) % 52)
    estimator.slice_first = 0
    estimator.previous_address = frame.width * frame.height - 1

    for mb, result in zip(frame.macroblocks, results):
        start, slice_first, terms = estimator.generation(mb)
        if start.values != result.start_states.values:
            raise SystemExit(f"macroblock {mb.address} depends on the states of an earlier frame")
        if terms.pack() != result.neighbors.pack() or terms != result.neighbors:
            raise SystemExit(f"macroblock {mb.address} depends on the flags of an earlier frame")
        estimator.states = result.states_after
        estimator.slice_first = slice_first
        estimator.previous_address = mb.address
        estimator.neighbors.store(mb.address, result.stored_flags)


def hex_bytes(path):
    with open(path) as handle:
        return bytes.fromhex(handle.read().replace("\n", ""))


def result_words(chroma422):
    return 2 + records.payload_words(320 if chroma422 else 288)


tables = None


def load_tables():
    global tables
    tables = read_table_file(prepare.TABLE_FILE)


def prepare_frame(task):
    """Runs the model over one frame and writes its part of the stream, one macroblock after the
    other: its records (records.hex layout) and then its expected result (expected.hex layout),
    each word as 6 bytes, most significant first."""
    settings, folder = task
    start = time.monotonic()
    model_results = []
    count = prepare.prepare(settings, folder, tables, model_results)
    frame, results = model_results[0]
    check_fresh_start(frame, results, tables)

    _, stride = prepare.record_offsets(frame.chroma422)
    record_bytes = 6 * stride
    expected_bytes = 6 * (result_words(frame.chroma422) - 1)
    record_data = hex_bytes(os.path.join(folder, "records.hex"))
    expected_data = hex_bytes(os.path.join(folder, "expected.hex"))
    if len(record_data) != count * record_bytes or len(expected_data) != count * expected_bytes:
        raise SystemExit(f"{settings['name']}: records or expected results of the wrong length")
    with open(os.path.join(folder, STREAM), "wb") as handle:
        for index in range(count):
            handle.write(record_data[index * record_bytes:(index + 1) * record_bytes])
            handle.write(expected_data[index * expected_bytes:(index + 1) * expected_bytes])
    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss // 1024
    return count, time.monotonic() - start, peak


def append(source, target):
    with open(source, "rb") as reader, open(target, "ab") as writer:
        shutil.copyfileobj(reader, writer, 1 << 24)


def check_continuous(name, out, tables):
    """One estimator runs over every frame in turn, as the estimator does, and its results and
    trace units must equal the stream's expected results and the trace written frame by frame."""
    entry = SECOND_CASES[name]
    plan = [frame_settings(name, entry, index) for index in range(entry["frames"])]
    chroma422 = entry["chroma422"]
    _, stride = prepare.record_offsets(chroma422)
    expected_length = result_words(chroma422) - 1
    estimator = Estimator(tables, entry["width"], entry["height"], chroma422)
    checked = 0
    with open(os.path.join(out, STREAM), "rb") as stream, \
            open(os.path.join(out, MODEL_TRACE)) as trace:
        for settings in plan:
            source = make_frame(**settings["generate"])
            for mb, result in zip(source.macroblocks, estimator.frame(source)):
                data = stream.read(6 * (stride + expected_length))[6 * stride:]
                expected = [int.from_bytes(data[6 * index:6 * index + 6], "big")
                            for index in range(expected_length)]
                unit = records.trace_words(result, source.frame_number, mb.chosen)
                written = [int(trace.readline(), 16) for _ in unit]
                if expected != result.result_words(0)[:-1] or written != unit:
                    raise SystemExit(f"macroblock {checked} differs from the model run over the "
                                     f"whole second")
                checked += 1
        if stream.read(1) or trace.readline():
            raise SystemExit("the stream or the trace is longer than the second")
    return checked


def prepare_second(name, out, tables, jobs):
    entry = SECOND_CASES[name]
    plan = [frame_settings(name, entry, index) for index in range(entry["frames"])]
    check_distinct(plan)
    os.makedirs(out, exist_ok=True)
    for file_name in (STREAM, MODEL_TRACE, "macroblocks.txt", "sides.txt", "frames.txt"):
        open(os.path.join(out, file_name), "w").close()

    folders = [os.path.join(out, f"frame{index}") for index in range(len(plan))]
    total = 0
    figures = []
    with multiprocessing.Pool(jobs, initializer=load_tables) as pool:
        for index, (count, seconds, peak) in enumerate(pool.imap(prepare_frame,
                                                                 zip(plan, folders))):
            folder = folders[index]
            append(os.path.join(folder, STREAM), os.path.join(out, STREAM))
            append(os.path.join(folder, "trace.hex"), os.path.join(out, MODEL_TRACE))
            append(os.path.join(folder, "sides.txt"), os.path.join(out, "sides.txt"))
            with open(os.path.join(folder, "macroblocks.txt")) as reader, \
                    open(os.path.join(out, "macroblocks.txt"), "a") as writer:
                for line in reader:
                    writer.write(f"{index} {line.split(' ', 1)[1]}")
            generated = plan[index]["generate"]
            with open(os.path.join(out, "frames.txt"), "a") as writer:
                slices = " ".join(f"{start}:{qp}" for start, qp, _ in generated["slices"])
                writer.write(f"frame {index} seed {generated['seed']} sides "
                             f"{plan[index]['seed']} slices {slices}\n")
            if index == 0:
                for file_name in ("events.txt", "skews.txt", "tables.hex"):
                    shutil.copy(os.path.join(folder, file_name), out)
                values = read_plusargs(folder)
            else:
                shutil.rmtree(folder)
            total += count
            figures.append((seconds, peak))
    shutil.rmtree(folders[0])

    for key in ("records", "expected", "trace", "formats"):
        values.pop(key, None)
    for key in ("macroblocks", "sides", "events", "skews", "tables"):
        values[key] = os.path.join(out, os.path.basename(values[key]))
    values.update(
        name=name,
        record_stream=os.path.join(out, STREAM),
        model_trace=os.path.join(out, MODEL_TRACE),
        macroblock_count=total,
        stored_macroblocks=min(SLOTS, total),
        frame_count=len(plan),
        trace_stream=os.path.join(out, "readback.hex"),
        limit_us=3000 + int(total * prepare_release.PACE_NS * 1.15 / 1000),
    )
    write_plusargs(out, values)
    return total, figures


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


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the inputs of a captured second")
    parser.add_argument("--out", required=True, help="folder that receives one folder per case")
    parser.add_argument("--jobs", type=int, default=4, help="frames prepared side by side")
    parser.add_argument("--check", action="store_true",
                        help="instead of preparing, compare a prepared case with one estimator "
                             "run over the whole second")
    parser.add_argument("names", nargs="+", choices=sorted(SECOND_CASES))
    args = parser.parse_args(argv)

    tables = read_table_file(prepare.TABLE_FILE)
    if tables != generate(DEFAULT_SEED):
        raise SystemExit(f"{prepare.TABLE_FILE} differs from the generated test set")
    for name in args.names:
        start = time.monotonic()
        if args.check:
            checked = check_continuous(name, os.path.join(args.out, name), tables)
            print(f"{name}: {checked} results and trace units equal to one estimator run over "
                  f"the whole second, {time.monotonic() - start:.0f} s, peak "
                  f"{resource.getrusage(resource.RUSAGE_SELF).ru_maxrss // 1024} MB")
            continue
        total, figures = prepare_second(name, os.path.join(args.out, name), tables, args.jobs)
        frame_seconds = [seconds for seconds, _ in figures]
        print(f"{name}: {len(figures)} distinct frames, {total} macroblocks, no macroblock "
              f"depends on an earlier frame")
        print(f"{name}: {time.monotonic() - start:.0f} s with {args.jobs} jobs, "
              f"{min(frame_seconds):.0f} to {max(frame_seconds):.0f} s per frame, "
              f"peak {max(peak for _, peak in figures)} MB per job")


if __name__ == "__main__":
    main()
