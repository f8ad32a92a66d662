"""Return path testbench vectors, written from the Python model."""

import argparse
import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, ROOT)

from model.candidate import NUM_CANDIDATES, block_count, saturate  # noqa: E402
from model.casefile import read_frame  # noqa: E402
from model.frame import Estimator  # noqa: E402
from model.tables import Tables, read_table_file  # noqa: E402

COST_STRIDE = 512


def heavy_tables(tables, seed=3):
    rng = random.Random(seed)
    cost_mps = [rng.randint(3000, 4095) for _ in range(64)]
    cost_lps = [rng.randint(3000, 4095) for _ in range(64)]
    return Tables(tables.next_mps, tables.next_lps, cost_mps, cost_lps, tables.init)


def run_case(spec, tables):
    path, _, variant = spec.partition(":")
    if variant not in ("", "heavy"):
        raise ValueError(f"unknown variant {variant}")
    source = read_frame(path)
    if variant == "heavy":
        tables = heavy_tables(tables)
    estimator = Estimator(tables, source.width, source.height, source.chroma422)
    return source.chroma422, estimator.frame(source)


def write_set(out_dir, name, chroma422, results):
    with open(os.path.join(out_dir, f"{name}.layout"), "w") as handle:
        offset = 0
        for cand in range(NUM_CANDIDATES):
            blocks = block_count(cand, chroma422)
            handle.write(f"{offset << 5 | blocks:04x}\n")
            offset += blocks

    with open(os.path.join(out_dir, f"{name}.headers"), "w") as headers, \
            open(os.path.join(out_dir, f"{name}.costs"), "w") as costs, \
            open(os.path.join(out_dir, f"{name}.expected"), "w") as expected:
        expected.write(f"chroma {422 if chroma422 else 420}\n")
        for index, result in enumerate(results):
            headers.write(f"{int(result.saturated) << 12 | result.address:04x}\n")
            words = [int(accumulator >> 4 > 0xFFFF) << 16 | saturate(accumulator)
                     for accumulator in result.accumulators]
            if [word & 0xFFFF for word in words] != result.costs:
                raise ValueError("accumulators and costs of the model disagree")
            words += [0] * (COST_STRIDE - len(words))
            costs.write("\n".join(f"{word:05x}" for word in words) + "\n")
            expected.write(f"mb {index} {result.address} {int(result.saturated)} "
                           + " ".join(f"{cost:04x}" for cost in result.costs) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out_dir")
    parser.add_argument("name")
    parser.add_argument("cases", nargs="+",
                        help="case files in order; CASE:heavy runs a case with cost tables of "
                             "3,000 to 4,095 per bin, so that many block costs saturate")
    parser.add_argument("--tables", default=os.path.join(ROOT, "tests", "cases", "tables.hex"))
    arguments = parser.parse_args()
    os.makedirs(arguments.out_dir, exist_ok=True)
    tables = read_table_file(arguments.tables)
    formats = set()
    results = []
    for spec in arguments.cases:
        chroma422, case_results = run_case(spec, tables)
        formats.add(chroma422)
        results += case_results
    if len(formats) != 1:
        raise ValueError("a vector set needs one chroma format")
    chroma422 = formats.pop()
    write_set(arguments.out_dir, arguments.name, chroma422, results)
    saturated = sum(result.saturated for result in results)
    print(f"{arguments.name}: {len(results)} macroblocks, {saturated} saturated, "
          f"chroma {'4:2:2' if chroma422 else '4:2:0'}")


if __name__ == "__main__":
    main()
