"""Lane testbench vectors, written from the Python model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.cabac import ContextStates  # noqa: E402
from model.candidate import (NUM_CANDIDATES, block_layout, candidate_accumulators,  # noqa: E402
                             candidate_costs, candidate_length)
from model.contexts import NUM_CONTEXTS  # noqa: E402
from model.neighbors import NeighborTerms, StoredFlags  # noqa: E402
from model.stimulus import dense_value, sparse_value  # noqa: E402
from model.tables import Tables, generate  # noqa: E402

BEATS = 40
NEIGHBOR_BEAT = 40


def table_words(tables):
    return [tables.next_mps[s] << 30 | tables.next_lps[s] << 24 | tables.cost_mps[s] << 12
            | tables.cost_lps[s] for s in range(64)]


def broadcast_beats(states, neighbors):
    beats = []
    for beat in range(BEATS):
        word = 0
        for field in range(6):
            index = 6 * beat + field
            if index < NUM_CONTEXTS:
                word |= states[index] << (8 * field)
        beats.append(word)
    beats.append(neighbors.pack())
    return beats


def random_states(rng):
    return ContextStates([rng.randrange(2) << 6 | rng.randrange(63) for _ in range(NUM_CONTEXTS)])


def random_flags(rng, value=None, chroma422=False):
    def field(width):
        if value is None:
            return rng.randrange(1 << width)
        return (1 << width) - 1 if value else 0
    rows = 4 if chroma422 else 2
    return StoredFlags(luma_right=field(4), luma_bottom=field(4), luma_dc=field(1),
                       cb_dc=field(1), cr_dc=field(1), cb_right=field(rows), cr_right=field(rows),
                       cb_bottom=field(2), cr_bottom=field(2), cbp_luma=field(4),
                       cbp_chroma=rng.randrange(3) if value is None else (2 if value else 0))


def block_mask(cand, coeffs, chroma422=False):
    mask = 0
    for block, (_, start, length) in enumerate(block_layout(cand, chroma422)):
        if any(coeffs[start:start + length]):
            mask |= 1 << block
    return mask


def sparse(rng, cand, occupancy, chroma422=False):
    return [sparse_value(rng) if rng.random() < occupancy else 0
            for _ in range(candidate_length(cand, chroma422))]


def all_nonzero(rng, cand, chroma422=False):
    return [dense_value(rng) for _ in range(candidate_length(cand, chroma422))]


def extremes(rng, cand, chroma422=False):
    return [rng.choice((-32768, 32767, -32768, 32767, 0, 1, -1, 14, 15, -16))
            for _ in range(candidate_length(cand, chroma422))]


def full_scale(rng, cand, chroma422=False):
    return [rng.choice((-32768, 32767)) for _ in range(candidate_length(cand, chroma422))]


def sparse_blocks(rng, cand, chroma422=False):
    """Whole blocks left empty, others at 25 % occupancy, last positions often set."""
    coeffs = [0] * candidate_length(cand, chroma422)
    for _, start, length in block_layout(cand, chroma422):
        if rng.random() < 0.5:
            continue
        for index in range(length):
            if rng.random() < 0.25:
                coeffs[start + index] = sparse_value(rng)
        if rng.random() < 0.3:
            coeffs[start + length - 1] = sparse_value(rng)
        if rng.random() < 0.2:
            coeffs[start + length - 2] = sparse_value(rng)
    return coeffs


def only_dc(rng, cand, chroma422=False):
    coeffs = [0] * candidate_length(cand, chroma422)
    coeffs[0] = sparse_value(rng)
    return coeffs


# 4:2:2 chroma DC blocks whose map codes one context on consecutive bins: positions 2k and 2k + 1
# share significance and last contexts, and 4 to 6 share one pair
DC_PATTERNS = (
    [1, 1, 0, 0, 0, 0, 0, 0],
    [0, 1, 1, 0, 0, 0, 0, 0],
    [1, 0, 1, 1, 0, 0, 0, 0],
    [0, 0, 0, 0, 1, 1, 1, 0],
    [1, -1, 1, -1, 1, -1, 1, -1],
    [0, 0, 1, -1, 0, 0, 2, -3],
    [3, -2, 5, 1, 1, 1, 0, 0],
    [0, 0, 0, 0, 0, 1, 1, 1],
)


def dc_pattern(rng, cb, cr, with_ac):
    """4:2:2 chroma candidate with the given DC blocks, and its AC blocks empty or at 25 % occupancy."""
    coeffs = list(cb) + list(cr) + [0] * 240
    if with_ac:
        for index in range(16, 256):
            if rng.random() < 0.25:
                coeffs[index] = sparse_value(rng)
    return coeffs


class Writer:
    def __init__(self, path, tables):
        self.path = path
        self.tables = tables
        self.lines = []
        self.tag = 0
        self.content = [None, None]
        self.chroma422 = False
        self.candidates = 0
        self.coefficients = 0
        self.formats = [0, 0]

    def comment(self, text):
        self.lines.append(f"# {text}")

    def chroma_format(self, chroma422):
        self.chroma422 = chroma422
        self.lines.append(f"f {int(chroma422)}")

    def broadcast(self, generation, states, neighbors):
        self.content[generation] = (states, neighbors)
        beats = broadcast_beats(states, neighbors)
        self.lines.append(f"b {generation} " + " ".join(f"{word:012x}" for word in beats))

    def candidate(self, generation, cand, coeffs):
        states, neighbors = self.content[generation]
        chroma422 = self.chroma422
        accumulators = candidate_accumulators(self.tables, states, neighbors, cand, coeffs, chroma422)
        costs = candidate_costs(self.tables, states, neighbors, cand, coeffs, chroma422)
        mask = block_mask(cand, coeffs, chroma422)
        tag = self.tag
        self.tag = (self.tag + 1) & 0x3FF
        self.lines.append(f"c {cand} {generation} {mask:05x} {tag:03x} {len(coeffs)}")
        self.lines.append("d " + " ".join(f"{value & 0xFFFF:x}" for value in coeffs))
        expected = " ".join(f"{cost:x} {int((acc >> 4) > 0xFFFF)}"
                            for cost, acc in zip(costs, accumulators))
        self.lines.append(f"e {len(costs)} {expected}")
        self.candidates += 1
        self.coefficients += len(coeffs)
        self.formats[chroma422] += 1

    def write(self, header):
        with open(self.path, "w") as handle:
            handle.write("\n".join([f"# {line}" for line in header] + self.lines) + "\n")


def functional(out, tables, seed):
    rng = random.Random(seed)
    writer = Writer(os.path.join(out, "functional.txt"), tables)

    contents = [
        ("init qp 26, no neighbors", lambda: (ContextStates.from_init(tables, 26), NeighborTerms())),
        ("random states, random neighbors",
         lambda: (random_states(rng), NeighborTerms(True, random_flags(rng), True, random_flags(rng)))),
        ("init qp 0, left only", lambda: (ContextStates.from_init(tables, 0),
                                          NeighborTerms(True, random_flags(rng), False, None))),
        ("init qp 51, top only", lambda: (ContextStates.from_init(tables, 51),
                                          NeighborTerms(False, None, True, random_flags(rng)))),
        ("random states, neighbor flags all set",
         lambda: (random_states(rng), NeighborTerms(True, random_flags(rng, 1), True, random_flags(rng, 1)))),
        ("random states, neighbor flags all clear",
         lambda: (random_states(rng), NeighborTerms(True, random_flags(rng, 0), True, random_flags(rng, 0)))),
    ]

    # both copies filled before the first candidate
    for generation in range(2):
        name, make = contents[generation]
        writer.comment(f"generation {generation}: {name}")
        writer.broadcast(generation, *make())

    kinds = [("25 % occupancy", lambda cand: sparse(rng, cand, 0.25)),
             ("all nonzero, levels of 2 or more", lambda cand: all_nonzero(rng, cand)),
             ("extremes", lambda cand: extremes(rng, cand)),
             ("full scale", lambda cand: full_scale(rng, cand)),
             ("empty", lambda cand: [0] * candidate_length(cand)),
             ("empty blocks", lambda cand: sparse_blocks(rng, cand)),
             ("dc only", lambda cand: only_dc(rng, cand)),
             ("5 % occupancy", lambda cand: sparse(rng, cand, 0.05))]

    for round_index, (name, make) in enumerate(contents):
        generation = round_index % 2
        if round_index >= 2:
            writer.comment(f"generation {generation}: {name}")
            writer.broadcast(generation, *make())
        for kind, values in kinds:
            writer.comment(f"{kind}, generation {generation}")
            for cand in range(NUM_CANDIDATES):
                use = generation if rng.random() < 0.7 else 1 - generation
                writer.candidate(use, cand, values(cand))

    # the format changes only while the lane is idle, and new generations follow it
    writer.chroma_format(True)
    chroma_rounds(writer, rng, tables)
    writer.chroma_format(False)
    writer.comment("4:2:0 again, random states, random neighbors")
    writer.broadcast(0, random_states(rng), NeighborTerms(True, random_flags(rng), True, random_flags(rng)))
    for cand in range(NUM_CANDIDATES):
        writer.candidate(0, cand, sparse(rng, cand, 0.25))

    writer.write(["generated by tb/lane/gen_vectors.py from the Python model, do not edit",
                  f"seed {seed}, {writer.candidates} candidates ({writer.formats[1]} in 4:2:2), "
                  f"{writer.coefficients} coefficients"])
    return writer


def chroma_rounds(writer, rng, tables):
    contents = [
        ("init qp 30, no neighbors", lambda: (ContextStates.from_init(tables, 30), NeighborTerms())),
        ("random states, random 4:2:2 neighbors",
         lambda: (random_states(rng), NeighborTerms(True, random_flags(rng, chroma422=True),
                                                    True, random_flags(rng, chroma422=True)))),
        ("init qp 45, left only", lambda: (ContextStates.from_init(tables, 45),
                                           NeighborTerms(True, random_flags(rng, chroma422=True), False, None))),
        ("random states, neighbor flags all set",
         lambda: (random_states(rng), NeighborTerms(True, random_flags(rng, 1, True),
                                                    True, random_flags(rng, 1, True)))),
    ]
    kinds = [("25 % occupancy", lambda cand: sparse(rng, cand, 0.25, True)),
             ("all nonzero, levels of 2 or more", lambda cand: all_nonzero(rng, cand, True)),
             ("empty blocks", lambda cand: sparse_blocks(rng, cand, True)),
             ("extremes", lambda cand: extremes(rng, cand, True)),
             ("dc only", lambda cand: only_dc(rng, cand, True))]

    for round_index, (name, make) in enumerate(contents):
        generation = round_index % 2
        writer.comment(f"4:2:2, generation {generation}: {name}")
        writer.broadcast(generation, *make())
        if round_index == 0:
            continue
        for kind, values in kinds:
            writer.comment(f"4:2:2, {kind}, generation {generation}")
            for cand in range(NUM_CANDIDATES):
                use = generation if rng.random() < 0.7 else 1 - generation
                writer.candidate(use, cand, values(cand))
            for cand in range(22, NUM_CANDIDATES):
                writer.candidate(generation, cand, values(cand))
        writer.comment(f"4:2:2, chroma DC with repeated contexts, generation {generation}")
        for index, cb in enumerate(DC_PATTERNS):
            cr = DC_PATTERNS[(index + round_index) % len(DC_PATTERNS)]
            writer.candidate(generation, 22 + index % 4, dc_pattern(rng, cb, cr, False))
            writer.candidate(1 - generation, 22 + (index + 1) % 4, dc_pattern(rng, cr, cb, True))


def throughput(out, tables, seed, name="throughput.txt", dense=False, macroblocks=8, chroma422=False):
    rng = random.Random(seed + 1)
    writer = Writer(os.path.join(out, name), tables)
    if chroma422:
        writer.chroma_format(True)
    writer.broadcast(0, ContextStates.from_init(tables, 28),
                     NeighborTerms(True, random_flags(rng, chroma422=chroma422),
                                   True, random_flags(rng, chroma422=chroma422)))
    writer.broadcast(1, random_states(rng), NeighborTerms())
    for _ in range(macroblocks):
        for cand in range(NUM_CANDIDATES):
            values = all_nonzero(rng, cand, chroma422) if dense else sparse(rng, cand, 0.25, chroma422)
            writer.candidate(0, cand, values)
    kind = "all nonzero" if dense else "25 % occupancy"
    chroma = "4:2:2" if chroma422 else "4:2:0"
    writer.write(["generated by tb/lane/gen_vectors.py from the Python model, do not edit",
                  f"seed {seed}, {macroblocks} macroblocks of {kind} candidates, {chroma}"])
    return writer


def switch(out, tables, seed):
    """A short run through both formats, for the four-state simulation."""
    rng = random.Random(seed + 4)
    writer = Writer(os.path.join(out, "switch.txt"), tables)
    writer.broadcast(0, ContextStates.from_init(tables, 26), NeighborTerms())
    writer.broadcast(1, random_states(rng), NeighborTerms(True, random_flags(rng), True, random_flags(rng)))
    for cand in range(22, NUM_CANDIDATES):
        writer.candidate(cand % 2, cand, sparse(rng, cand, 0.25))

    writer.chroma_format(True)
    writer.broadcast(0, random_states(rng), NeighborTerms(True, random_flags(rng, chroma422=True),
                                                          True, random_flags(rng, chroma422=True)))
    writer.broadcast(1, ContextStates.from_init(tables, 34),
                     NeighborTerms(False, None, True, random_flags(rng, chroma422=True)))
    for index, cb in enumerate(DC_PATTERNS):
        cr = DC_PATTERNS[-1 - index]
        writer.candidate(index % 2, 22 + index % 4, dc_pattern(rng, cb, cr, index % 3 == 0))
    for cand in range(22, NUM_CANDIDATES):
        writer.candidate(0, cand, sparse(rng, cand, 0.25, True))
        writer.candidate(1, cand, all_nonzero(rng, cand, True))
    for cand in (0, 9, 18):
        writer.candidate(1, cand, sparse(rng, cand, 0.25, True))

    writer.chroma_format(False)
    writer.broadcast(0, random_states(rng), NeighborTerms(True, random_flags(rng), False, None))
    for cand in range(22, NUM_CANDIDATES):
        writer.candidate(0, cand, sparse(rng, cand, 0.25))
    writer.write(["generated by tb/lane/gen_vectors.py from the Python model, do not edit",
                  f"seed {seed}, {writer.candidates} candidates ({writer.formats[1]} in 4:2:2)"])
    return writer


def heavy_tables(tables, seed):
    rng = random.Random(seed + 2)
    cost_mps = [rng.randint(3000, 4095) for _ in range(64)]
    cost_lps = [rng.randint(3000, 4095) for _ in range(64)]
    return Tables(tables.next_mps, tables.next_lps, cost_mps, cost_lps, tables.init)


def saturation(out, tables, seed):
    rng = random.Random(seed + 3)
    writer = Writer(os.path.join(out, "saturation.txt"), tables)
    writer.broadcast(0, random_states(rng), NeighborTerms(True, random_flags(rng), True, random_flags(rng)))
    writer.broadcast(1, ContextStates.from_init(tables, 40), NeighborTerms())
    for make in (lambda cand: full_scale(rng, cand), lambda cand: all_nonzero(rng, cand),
                 lambda cand: sparse(rng, cand, 0.25)):
        for cand in range(NUM_CANDIDATES):
            writer.candidate(rng.randrange(2), cand, make(cand))
    writer.chroma_format(True)
    for make in (lambda cand: full_scale(rng, cand, True), lambda cand: all_nonzero(rng, cand, True)):
        for cand in range(22, NUM_CANDIDATES):
            writer.candidate(rng.randrange(2), cand, make(cand))
    writer.write(["generated by tb/lane/gen_vectors.py from the Python model, do not edit",
                  f"seed {seed}, costs of tables_heavy.txt"])
    return writer


def write_tables(path, tables):
    with open(path, "w") as handle:
        handle.write("\n".join(f"{word:09x}" for word in table_words(tables)) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="write the lane testbench vectors: functional.txt, saturation.txt with "
                    "tables_heavy.txt, throughput.txt, throughput_422.txt, dense.txt and switch.txt "
                    "with tables.txt")
    parser.add_argument("out", help="output folder, for example build/lane/vectors")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)
    tables = generate()
    write_tables(os.path.join(args.out, "tables.txt"), tables)
    heavy = heavy_tables(tables, args.seed)
    write_tables(os.path.join(args.out, "tables_heavy.txt"), heavy)
    saturation(args.out, heavy, args.seed)
    first = functional(args.out, tables, args.seed)
    second = throughput(args.out, tables, args.seed)
    third = throughput(args.out, tables, args.seed, "dense.txt", dense=True, macroblocks=2)
    throughput(args.out, tables, args.seed, "throughput_422.txt", chroma422=True)
    switch(args.out, tables, args.seed)
    print(f"{first.candidates} functional ({first.formats[1]} in 4:2:2), {second.candidates} throughput "
          f"and {third.candidates} dense candidates written to {args.out}")


if __name__ == "__main__":
    main()
