import copy
import random

import pytest

import model.residual
from reference import (RefCoder, RefNeighbors, block_count, coder_states, model_accumulators, model_coder,
                       model_costs, random_candidate, random_flags, random_states, ref_candidate, saturate,
                       uniform_states)

UNIFORM = uniform_states(0, 20)


def block_cost(tables, coeffs, cat=2, cbf_cond=None, states=UNIFORM):
    return model.residual.code_block(model_coder(tables, states), cat, coeffs, cbf_cond=cbf_cond)


def single(level, size=16):
    return [level] + [0] * (size - 1)


def test_single_coefficient_block(tables):
    # cbf 96, sig 134 and last 195 are LPS at sigma 20 (641 each), level bin 248 is MPS (72), one sign
    assert block_cost(tables, single(1), cbf_cond=(1, 1)) == 3 * 641 + 72 + 256 == 2251
    assert block_cost(tables, single(-1), cbf_cond=(1, 1)) == 2251
    assert block_cost(tables, single(1)) == 2 * 641 + 72 + 256


def test_two_coefficient_block(tables, formula):
    coeffs = [3, 0, -1] + [0] * 13
    # the second bin on ctxIdx 252 sees sigma 16 after the first bin's LPS
    assert block_cost(tables, coeffs) == 5 * 641 + 3 * 72 + 90 + 2 * 256 == 4023
    coder = RefCoder(formula, UNIFORM)
    own = coder.run([(134, 1), (195, 0), (135, 0), (136, 1), (197, 1), (248, 0), (249, 1), (252, 1), (252, 0)])
    assert own + 512 == 4023


def test_first_macroblock_candidate_costs(tables):
    coeffs = [0] * 256
    coeffs[0] = 1
    nb = RefNeighbors()
    accumulators = [2892, 90, 85, 72, 90, 0, 0, 0, 85, 0, 0, 0, 72, 0, 0, 0]
    assert model_accumulators(tables, UNIFORM, nb, 0, coeffs) == accumulators
    assert model_costs(tables, UNIFORM, nb, 0, coeffs) == [180, 5, 5, 4, 5, 0, 0, 0, 5, 0, 0, 0, 4, 0, 0, 0]


def test_golomb_suffix_lengths(tables):
    base = block_cost(tables, single(15))
    assert block_cost(tables, single(16)) - base == 2 * 256
    assert block_cost(tables, single(17)) - base == 2 * 256
    assert block_cost(tables, single(30)) - base == 8 * 256
    assert block_cost(tables, single(32767)) - base == 28 * 256
    assert block_cost(tables, single(-32768)) - base == 28 * 256


def test_golomb_absolute(tables, formula):
    for level, suffix in ((14, 0), (15, 1), (16, 3), (17, 3), (30, 9), (32768, 29)):
        coder = RefCoder(formula, UNIFORM)
        prefix = min(level - 1, 14)
        bins = [(134, 1), (195, 1), (248, 1)] + [(252, 1)] * (prefix - 1) + ([(252, 0)] if prefix < 14 else [])
        expected = coder.run(bins) + 256 * (suffix + 1)
        if level < 32768:
            assert block_cost(tables, single(level)) == expected, level
        assert block_cost(tables, single(-level)) == expected, level


def test_bypass(tables):
    coder = model_coder(tables, UNIFORM)
    assert coder.bypass(1) == 256
    assert coder.bypass(29) == 29 * 256
    assert coder_states(coder) == UNIFORM


def test_bin_updates_state(tables):
    coder = model_coder(tables, UNIFORM)
    assert coder.bin(100, 1) == 641
    assert coder.bin(100, 1) == 564
    assert coder.bin(100, 0) == 108
    assert coder.bin(402, 0) == 72
    states = coder_states(coder)
    assert states[27] == 14
    assert states[203] == 21
    assert states[:27] + states[28:203] + states[204:] == UNIFORM[:235]


def test_lps_at_zero_flips_mps(tables):
    coder = model_coder(tables, uniform_states(1, 0))
    assert coder.bin(73, 0) == 256
    assert coder_states(coder)[0] == 0
    assert coder.bin(73, 0) == 256
    assert coder_states(coder)[0] == 1


def test_rounding_down(tables):
    coeffs = [0] * 256
    coeffs[0] = 1
    accumulators = model_accumulators(tables, UNIFORM, RefNeighbors(), 0, coeffs)
    assert accumulators[0] % 16 == 12
    assert model_costs(tables, UNIFORM, RefNeighbors(), 0, coeffs)[0] == accumulators[0] >> 4


def saturating_tables(tables):
    heavy = copy.deepcopy(tables)
    for sigma in range(64):
        heavy.cost_mps[sigma] = 4095
        heavy.cost_lps[sigma] = 4095
    return heavy


def test_saturation(tables):
    heavy = saturating_tables(tables)
    coeffs = [-32768] * 64 + [0] * 192
    # 1 cbp bin, 63 sig and 63 last bins, 64 x 14 prefix bins, then 64 x (29 + 1) bypass bits
    accumulators = [1023 * 4095 + 64 * 30 * 256, 4095, 4095, 4095]
    assert accumulators[0] == 4680705
    assert model_accumulators(heavy, UNIFORM, RefNeighbors(), 9, coeffs) == accumulators
    assert model_costs(heavy, UNIFORM, RefNeighbors(), 9, coeffs) == [65535, 255, 255, 255]


def test_coefficient_extremes(tables, formula):
    rng = random.Random(77)
    for cand in (0, 13, 20, 24):
        coeffs = random_candidate(rng, cand, zero_blocks=0.1)
        for index in range(0, len(coeffs), 7):
            coeffs[index] = -32768 if index % 2 else 32767
        start = random_states(rng)
        nb = RefNeighbors(random_flags(rng), random_flags(rng))
        expected = ref_candidate(formula, start, nb, cand, coeffs)[0]
        assert model_accumulators(tables, start, nb, cand, coeffs) == expected
        assert model_costs(tables, start, nb, cand, coeffs) == [saturate(value) for value in expected]


@pytest.mark.parametrize('chroma422', [False, True])
def test_random_candidates_match_rules(tables, formula, chroma422):
    rng = random.Random(2 + chroma422)
    for trial in range(6):
        start = random_states(rng)
        left = random_flags(rng, chroma422) if rng.random() < 0.8 else None
        top = random_flags(rng, chroma422) if rng.random() < 0.8 else None
        nb = RefNeighbors(left, top)
        for cand in range(26):
            coeffs = random_candidate(rng, cand, chroma422, occupancy=rng.choice((0.05, 0.25, 0.9)))
            expected = ref_candidate(formula, start, nb, cand, coeffs, chroma422)[0]
            costs = model_costs(tables, start, nb, cand, coeffs, chroma422)
            assert len(costs) == block_count(cand, chroma422)
            assert costs == [saturate(value) for value in expected], (trial, cand)
