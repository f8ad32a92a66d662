import random

import pytest

from reference import (RefNeighbors, empty_flags, hand_costs, model_commit, random_flags, random_macroblock,
                       random_states, ref_commit, spread_states)


def zero_macroblock(chroma422=False):
    return [[0] * (128 if cand >= 22 and not chroma422 else 256) for cand in range(26)]


def changed(before, after):
    return {d for d in range(237) if before[d] != after[d]}


def test_zero_macroblock_4x4(tables, formula):
    start = spread_states()
    states, flags = model_commit(tables, start, RefNeighbors(), (0, 0, [0] * 16), zero_macroblock())
    _, expected = hand_costs(formula, start, [(0, 73, 0), (0, 74, 0), (0, 75, 0), (0, 76, 0), (0, 77, 0)], 1)
    assert changed(start, expected) == {0, 1, 2, 3, 4}
    assert states == expected
    assert flags == empty_flags()


def test_zero_macroblock_16x16(tables, formula):
    start = spread_states()
    states, flags = model_commit(tables, start, RefNeighbors(), (2, 1, 3), zero_macroblock())
    _, expected = hand_costs(formula, start, [(0, 88, 0)], 1)
    assert changed(start, states) == {88 - 73}
    assert states == expected
    assert flags == empty_flags()


def test_zero_macroblock_with_neighbors(tables, formula):
    left = dict(empty_flags(), cbp_luma=0b0010, cbp_chroma=1, luma_dc=1)
    top = dict(empty_flags(), cbp_luma=0b1000, cbp_chroma=2)
    start = spread_states()
    states, _ = model_commit(tables, start, RefNeighbors(left, top), (1, 0, [0] * 4), zero_macroblock())
    # quadrant terms: left q1 = 1, top q2 = 0, top q3 = 1, left q3 = 0; chroma terms both set
    _, expected = hand_costs(formula, start, [(0, 75, 0), (0, 74, 0), (0, 76, 0), (0, 76, 0), (0, 80, 0)], 1)
    assert states == expected


def test_16x16_leaves_pattern_contexts(tables, formula):
    rng = random.Random(11)
    for trial in range(4):
        candidates = random_macroblock(rng)
        start = random_states(rng)
        nb = RefNeighbors(random_flags(rng), random_flags(rng))
        chosen = (2, trial, trial)
        states, flags = model_commit(tables, start, nb, chosen, candidates)
        assert states[:12] == start[:12]
        assert (states, flags) == tuple(ref_commit(formula, start, nb, chosen, candidates))


def test_mixed_4x4_modes(tables, formula):
    rng = random.Random(12)
    candidates = random_macroblock(rng, zero_blocks=0.2)
    modes = [rng.randint(0, 8) for _ in range(16)]
    modes[0], modes[5], modes[15] = 8, 3, 1
    start = spread_states()
    nb = RefNeighbors(random_flags(rng), None)
    chosen = (0, 1, modes)
    result = model_commit(tables, start, nb, chosen, candidates)
    assert result == tuple(ref_commit(formula, start, nb, chosen, candidates))

    # the same blocks offered as one candidate give the same commit
    composite = [list(c) for c in candidates]
    composite[0] = [value for k in range(16) for value in candidates[modes[k]][16 * k:16 * k + 16]]
    assert model_commit(tables, start, nb, (0, 1, [0] * 16), composite) == result
    assert model_commit(tables, start, nb, (0, 1, [0] * 16), candidates) != result


def test_mixed_8x8_modes(tables, formula):
    rng = random.Random(13)
    candidates = random_macroblock(rng, zero_blocks=0.2)
    modes = [4, 0, 8, 2]
    start = spread_states()
    nb = RefNeighbors(random_flags(rng), random_flags(rng))
    chosen = (1, 3, modes)
    result = model_commit(tables, start, nb, chosen, candidates)
    assert result == tuple(ref_commit(formula, start, nb, chosen, candidates))
    composite = [list(c) for c in candidates]
    composite[9] = [value for k in range(4) for value in candidates[9 + modes[k]][64 * k:64 * k + 64]]
    assert model_commit(tables, start, nb, (1, 3, [0] * 4), composite) == result
    assert model_commit(tables, start, nb, (1, 3, [0] * 4), candidates) != result


def test_stored_flags_4x4(tables):
    candidates = zero_macroblock()
    for block in (5, 10, 14):
        candidates[0][16 * block + 3] = 2
    candidates[24][4 + 1] = 1
    candidates[24][8 + 15 * 3] = -1
    candidates[24][8 + 60 + 15 * 2 + 14] = 1
    _, flags = model_commit(tables, spread_states(), RefNeighbors(), (0, 2, [0] * 16), candidates)
    assert flags == dict(luma_right=0b0001, luma_bottom=0b0101, luma_dc=0, cb_dc=0, cr_dc=1,
                         cb_right=0b10, cr_right=0b00, cb_bottom=0b10, cr_bottom=0b01,
                         cbp_luma=0b1110, cbp_chroma=2)


def test_stored_flags_8x8(tables):
    candidates = zero_macroblock()
    candidates[9 + 4][64 * 1 + 60] = 1
    candidates[9 + 7][64 * 2] = -3
    candidates[9 + 4][64 * 3] = 5
    candidates[22][0] = 1
    _, flags = model_commit(tables, spread_states(), RefNeighbors(), (1, 0, [0, 4, 7, 0]), candidates)
    assert flags == dict(luma_right=0b0011, luma_bottom=0b0011, luma_dc=0, cb_dc=1, cr_dc=0,
                         cb_right=0, cr_right=0, cb_bottom=0, cr_bottom=0, cbp_luma=0b0110, cbp_chroma=1)


def test_stored_flags_16x16(tables):
    candidates = zero_macroblock()
    candidates[19][3] = 1
    candidates[19][16 + 15 * 15 + 2] = 1
    _, flags = model_commit(tables, spread_states(), RefNeighbors(), (2, 0, 1), candidates)
    assert flags == dict(luma_right=0b1000, luma_bottom=0b1000, luma_dc=1, cb_dc=0, cr_dc=0,
                         cb_right=0, cr_right=0, cb_bottom=0, cr_bottom=0, cbp_luma=15, cbp_chroma=0)
    candidates[19][16 + 15 * 15 + 2] = 0
    _, flags = model_commit(tables, spread_states(), RefNeighbors(), (2, 0, 1), candidates)
    assert flags['cbp_luma'] == 0 and flags['luma_dc'] == 1 and flags['luma_right'] == 0


def test_stored_flags_422(tables):
    candidates = zero_macroblock(chroma422=True)
    candidates[23][16 + 15 * 7 + 1] = 4
    candidates[23][16 + 120 + 15 * 4] = 1
    _, flags = model_commit(tables, spread_states(), RefNeighbors(), (0, 1, [0] * 16), candidates, chroma422=True)
    assert flags['cb_right'] == 0b1000
    assert flags['cb_bottom'] == 0b10
    assert flags['cr_right'] == 0
    assert flags['cr_bottom'] == 0
    assert flags['cbp_chroma'] == 2


@pytest.mark.parametrize('chroma422', [False, True])
def test_random_commits_match_rules(tables, formula, chroma422):
    rng = random.Random(20 + chroma422)
    for trial in range(12):
        candidates = random_macroblock(rng, chroma422)
        partition = trial % 3
        modes = [[rng.randint(0, 8) for _ in range(16)], [rng.randint(0, 8) for _ in range(4)],
                 rng.randint(0, 3)][partition]
        chosen = (partition, rng.randint(0, 3), modes)
        start = random_states(rng)
        nb = RefNeighbors(random_flags(rng, chroma422) if trial % 4 else None,
                          random_flags(rng, chroma422) if trial % 5 else None)
        result = model_commit(tables, start, nb, chosen, candidates, chroma422)
        assert result == tuple(ref_commit(formula, start, nb, chosen, candidates, chroma422)), trial
