import copy
import random
import zlib

import pytest

import model.commit
import model.frame
from reference import RefNeighbors, model_chosen, random_macroblock, ref_candidate, ref_commit, saturate, states_list


def chosen_tuple(rng, partition=None):
    partition = rng.randint(0, 2) if partition is None else partition
    modes = [[rng.randint(0, 8) for _ in range(16)], [rng.randint(0, 8) for _ in range(4)], rng.randint(0, 3)]
    return (partition, rng.randint(0, 3), modes[partition])


def make_macroblocks(rng, addresses, slices, chroma422=False, **options):
    """slices maps a first address to its slice QP"""
    macroblocks = []
    qp = None
    for serial, address in enumerate(addresses):
        first = address in slices
        qp = slices[address] if first else qp
        macroblocks.append((address, first, qp, random_macroblock(rng, chroma422, **options), chosen_tuple(rng),
                            (serial + 0x40) & 0xFF))
    return macroblocks


def reference_frame(tables, formula, width, macroblocks, chroma422=False):
    results = []
    stored = {}
    states = None
    slice_first = None
    for address, first, qp, candidates, chosen, serial in macroblocks:
        if first:
            slice_first = address
            states = list(tables.init[qp])
        left = address % width != 0 and address - 1 >= slice_first
        top = address - width >= slice_first
        nb = RefNeighbors(stored[address - 1] if left else None, stored[address - width] if top else None)
        costs = []
        for cand in range(26):
            costs += [saturate(value) for value in ref_candidate(formula, states, nb, cand, candidates[cand],
                                                                 chroma422)[0]]
        states, flags = ref_commit(formula, states, nb, chosen, candidates, chroma422)
        stored[address] = flags
        results.append((costs, list(states), flags, (left, top)))
    return results


def run_estimator(tables, width, height, macroblocks, chroma422=False):
    estimator = model.frame.Estimator(tables, width, height, chroma422=chroma422)
    results = []
    for address, first, qp, candidates, chosen, serial in macroblocks:
        modes = model.commit.ChosenModes.from_values(model_chosen(*chosen))
        mb = model.frame.Macroblock(address, first, qp, candidates, modes, serial)
        results.append(estimator.macroblock(mb))
    return results


def flags_of(result):
    return {name: int(value) for name, value in vars(result.stored_flags).items()}


def compare(model_results, reference_results, macroblocks):
    for result, expected, mb in zip(model_results, reference_results, macroblocks):
        costs, states, flags, _ = expected
        assert list(result.costs) == costs, mb[0]
        assert states_list(result.states_after) == states, mb[0]
        assert flags_of(result) == flags, mb[0]


@pytest.mark.parametrize('chroma422', [False, True])
def test_slice_boundary_generation(tables, formula, chroma422):
    rng = random.Random(31 + chroma422)
    macroblocks = make_macroblocks(rng, range(6), {0: 26, 2: 30}, chroma422)
    expected = reference_frame(tables, formula, 3, macroblocks, chroma422)
    results = run_estimator(tables, 3, 2, macroblocks, chroma422)
    assert len(results[0].costs) == (320 if chroma422 else 288)
    compare(results, expected, macroblocks)
    assert [availability for *_, availability in expected] == [
        (False, False), (True, False), (False, False), (False, False), (True, False), (True, True)]

    # macroblock 2 must not start from S(1) with macroblock 1 as its left neighbor
    chained = list(macroblocks)
    chained[2] = (2, False, 26) + macroblocks[2][3:]
    wrong = reference_frame(tables, formula, 3, chained, chroma422)
    assert wrong[2][0] != expected[2][0]
    assert list(results[2].costs) != wrong[2][0]


def test_new_slice_same_qp(tables, formula):
    rng = random.Random(41)
    macroblocks = make_macroblocks(rng, range(4), {0: 28, 1: 28, 3: 28})
    expected = reference_frame(tables, formula, 4, macroblocks)
    compare(run_estimator(tables, 4, 1, macroblocks), expected, macroblocks)


def test_slice_starting_mid_row(tables, formula):
    rng = random.Random(51)
    addresses = list(range(400, 491))
    macroblocks = make_macroblocks(rng, addresses, {400: 20, 410: 33}, occupancy=0.08, zero_blocks=0.5)
    expected = reference_frame(tables, formula, 80, macroblocks)
    results = run_estimator(tables, 80, 45, macroblocks)
    availability = {address: expected[i][3] for i, address in enumerate(addresses)}
    assert availability[410] == (False, False)
    assert availability[411] == (True, False)
    assert availability[480] == (False, False)
    assert availability[489] == (True, False)
    assert availability[490] == (True, True)
    compare(results, expected, macroblocks)


def heavy(tables):
    result = copy.deepcopy(tables)
    for sigma in range(64):
        result.cost_mps[sigma] = 4095
        result.cost_lps[sigma] = 4095
    return result


def test_saturation_flag(tables):
    rng = random.Random(61)
    heavy_tables = heavy(tables)
    zero = [[0] * (256 if cand < 22 else 128) for cand in range(26)]
    extreme = copy.deepcopy(zero)
    extreme[12][:64] = [-32768] * 64
    macroblocks = [(0, True, 26, zero, (0, 0, [0] * 16), 0), (1, False, 26, extreme, (0, 0, [0] * 16), 1),
                   (2, False, 26, zero, (0, 0, [0] * 16), 2)]
    results = run_estimator(heavy_tables, 3, 1, macroblocks)
    assert [result.saturated for result in results] == [False, True, False]
    assert results[1].costs[9 * 16 + 3 * 4] == 65535
    assert max(results[0].costs) < 65535
    words = results[1].result_words(0)
    assert (words[0] >> 15) & 1 == 1
    assert (results[0].result_words(0)[0] >> 15) & 1 == 0


@pytest.mark.parametrize('chroma422', [False, True])
def test_result_and_digest_words(tables, chroma422):
    rng = random.Random(71)
    macroblocks = make_macroblocks(rng, [0, 1], {0: 22}, chroma422)
    results = run_estimator(tables, 2, 1, macroblocks, chroma422)
    result = results[1]
    words = result.result_words(0x21)
    assert len(words) == (109 if chroma422 else 98)
    assert words[0] >> 44 == 0x1
    assert (words[0] >> 36) & 0xFF == 0x21
    assert (words[0] >> 28) & 0xFF == 0x41
    assert (words[0] >> 16) & 0xFFF == 1
    values = [value for word in words[1:-1] for value in ((word >> 32) & 0xFFFF, (word >> 16) & 0xFFFF, word & 0xFFFF)]
    assert values[:len(result.costs)] == list(result.costs)
    digest = result.digest_words(0)
    assert len(digest) == 8
    assert digest[0] >> 44 == 0xD
    assert (digest[0] >> 28) & 0xFF == 0x41
    assert (digest[0] >> 16) & 0xFFF == 1
    assert digest[2] >> 16 == zlib.crc32(bytes(states_list(result.states_after)))
    assert digest[1] & ((1 << 40) - 1) == result.stored_flags.pack()
