import random

import pytest

from reference import (RefNeighbors, empty_flags, hand_costs, model_accumulators, model_costs, random_candidate,
                       random_flags, ref_candidate, saturate, spread_states)


def test_intra_16x16_without_ac(tables, formula):
    coeffs = [0] * 256
    coeffs[0] = 2
    coeffs[5] = -1
    start = spread_states()
    accumulators = model_accumulators(tables, start, RefNeighbors(), 18, coeffs)
    assert len(accumulators) == 17
    assert accumulators[1:] == [0] * 16
    assert accumulators == ref_candidate(formula, start, RefNeighbors(), 18, coeffs)[0]


def test_intra_16x16_with_one_ac_coefficient(tables, formula):
    coeffs = [0] * 256
    coeffs[0] = 2
    coeffs[16 + 15 * 9 + 4] = 1
    start = spread_states()
    accumulators = model_accumulators(tables, start, RefNeighbors(), 20, coeffs)
    assert all(value > 0 for value in accumulators)
    assert accumulators == ref_candidate(formula, start, RefNeighbors(), 20, coeffs)[0]


def test_intra_16x16_ac_only(tables, formula):
    coeffs = [0] * 256
    coeffs[16 + 15 * 15] = 3
    start = spread_states()
    accumulators = model_accumulators(tables, start, RefNeighbors(), 21, coeffs)
    assert accumulators == ref_candidate(formula, start, RefNeighbors(), 21, coeffs)[0]

    # DC codes only its coded_block_flag, ctxIdx 88 with both neighbors unavailable
    assert accumulators[0] == hand_costs(formula, start, [(0, 88, 0)], 17)[0][0]
    assert all(value > 0 for value in accumulators)


def test_intra_4x4_quadrant_without_coefficients(tables, formula):
    top = dict(empty_flags(), cbp_luma=0b1111, luma_bottom=0b1111)
    left = dict(empty_flags(), cbp_luma=0b1111, luma_right=0b1111)
    coeffs = [0] * 256
    coeffs[16 * 2 + 1] = -1
    coeffs[16 * 12] = 1
    start = spread_states()
    sequence = [(0, 73, 1), (4, 73, 0), (8, 73, 0), (12, 76, 1),
                (0, 96, 0), (1, 95, 0), (2, 94, 1), (2, 134, 0), (2, 135, 1), (2, 196, 1), (2, 248, 0),
                (2, 'bypass', 1), (3, 94, 0),
                (12, 93, 1), (12, 134, 1), (12, 195, 1), (12, 248, 0), (12, 'bypass', 1),
                (13, 94, 0), (14, 95, 0), (15, 93, 0)]
    accumulators, _ = hand_costs(formula, start, sequence, 16)
    nb = RefNeighbors(left, top)
    assert accumulators[5:8] == [0, 0, 0]
    assert model_accumulators(tables, start, nb, 8, coeffs) == accumulators
    assert model_costs(tables, start, nb, 8, coeffs) == [saturate(value) for value in accumulators]


def test_intra_8x8_block_without_coefficients(tables, formula):
    coeffs = [0] * 256
    coeffs[64 * 3 + 10] = 1
    start = spread_states()
    nb = RefNeighbors()
    sequence = [(0, 73, 0), (1, 74, 0), (2, 75, 0), (3, 76, 1)]
    sig = [0, 1, 2, 3, 4, 5, 5, 4, 4, 3, 3]
    sequence += [(3, 402 + sig[i], 1 if i == 10 else 0) for i in range(11)]
    sequence += [(3, 418, 1), (3, 427, 0), (3, 'bypass', 1)]
    accumulators, _ = hand_costs(formula, start, sequence, 4)
    assert model_accumulators(tables, start, nb, 15, coeffs) == accumulators


@pytest.mark.parametrize('chroma422', [False, True])
def test_chroma_pattern_zero(tables, formula, chroma422):
    size = 256 if chroma422 else 128
    start = spread_states()
    accumulators, _ = hand_costs(formula, start, [(0, 77, 0)], 18 if chroma422 else 10)
    assert model_accumulators(tables, start, RefNeighbors(), 22, [0] * size, chroma422) == accumulators


@pytest.mark.parametrize('chroma422', [False, True])
def test_chroma_pattern_dc_only(tables, formula, chroma422):
    size = 256 if chroma422 else 128
    dc = 8 if chroma422 else 4
    coeffs = [0] * size
    coeffs[dc + dc - 1] = -1
    start = spread_states()
    # Cr DC with only its last coefficient nonzero; the last position is inferred
    sig = [149, 149, 150, 150, 151, 151, 151] if chroma422 else [149, 150, 151]
    sequence = [(0, 77, 1), (0, 81, 0), (0, 100, 0), (1, 100, 1)]
    sequence += [(1, ctx, 0) for ctx in sig] + [(1, 258, 0), (1, 'bypass', 1)]
    accumulators, _ = hand_costs(formula, start, sequence, 18 if chroma422 else 10)
    assert model_accumulators(tables, start, RefNeighbors(), 23, coeffs, chroma422) == accumulators
    assert accumulators[2:] == [0] * (len(accumulators) - 2)


@pytest.mark.parametrize('chroma422', [False, True])
def test_chroma_pattern_ac(tables, formula, chroma422):
    rng = random.Random(5)
    coeffs = random_candidate(rng, 25, chroma422, zero_blocks=0.0, occupancy=0.3)
    start = spread_states()
    nb = RefNeighbors(random_flags(rng, chroma422), None)
    accumulators = model_accumulators(tables, start, nb, 25, coeffs, chroma422)
    assert all(value > 0 for value in accumulators)
    assert accumulators == ref_candidate(formula, start, nb, 25, coeffs, chroma422)[0]
