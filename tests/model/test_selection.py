import model.residual
from reference import (SIG8X8, RefNeighbors, coder_states, empty_flags, hand_costs, model_coder, model_costs,
                       ref_block, ref_candidate, RefCoder, saturate, spread_states)


def check_block(tables, formula, cat, coeffs, cbf_cond, bins, bypass, chroma422=False):
    start = spread_states()
    expected = RefCoder(formula, start)
    cost = expected.run(bins) + 256 * bypass

    own = RefCoder(formula, start)
    assert ref_block(own, cat, coeffs, cbf_cond, chroma422) == cost
    assert own.bins == bins

    coder = model_coder(tables, start)
    assert model.residual.code_block(coder, cat, coeffs, cbf_cond=cbf_cond, chroma422=chroma422) == cost
    assert coder_states(coder) == expected.states


def test_luma_ac_block(tables, formula):
    coeffs = [1, 0, 0, -2] + [0] * 11
    bins = [(90, 1), (120, 1), (181, 0), (121, 0), (122, 0), (123, 1), (184, 1),
            (238, 1), (242, 0), (237, 0)]
    check_block(tables, formula, 1, coeffs, (1, 0), bins, 2)


def test_luma_dc_block_inferred_last(tables, formula):
    coeffs = [0] * 15 + [7]
    bins = [(85, 1)] + [(105 + i, 0) for i in range(15)] + [(228, 1)] + [(232, 1)] * 5 + [(232, 0)]
    check_block(tables, formula, 0, coeffs, (0, 0), bins, 1)


def test_luma_4x4_block(tables, formula):
    coeffs = [0, 0, 4, 0, 1] + [0] * 11
    bins = [(95, 1), (134, 0), (135, 0), (136, 1), (197, 0), (137, 0), (138, 1), (199, 1),
            (248, 0), (249, 1), (252, 1), (252, 1), (252, 0)]
    check_block(tables, formula, 2, coeffs, (0, 1), bins, 2)


def test_chroma_dc_420_block(tables, formula):
    coeffs = [0, 0, 0, 5]
    bins = [(99, 1), (149, 0), (150, 0), (151, 0), (258, 1), (262, 1), (262, 1), (262, 1), (262, 0)]
    check_block(tables, formula, 3, coeffs, (0, 1), bins, 1)


def test_chroma_dc_422_block(tables, formula):
    coeffs = [2, 0, 3, 0, 0, 1, 0, 0]
    bins = [(149, 1), (210, 0), (149, 0), (150, 1), (211, 0), (150, 0), (151, 0), (151, 1), (212, 1),
            (258, 0), (259, 1), (262, 1), (262, 0), (257, 1), (263, 0)]
    check_block(tables, formula, 3, coeffs, None, bins, 3, chroma422=True)


def test_chroma_dc_level_cap(tables, formula):
    coeffs = [2] * 8
    sig = [149, 149, 150, 150, 151, 151, 151]
    last = [210, 210, 211, 211, 212, 212, 212]
    bins = [(100, 1)]
    for i in range(7):
        bins += [(sig[i], 1), (last[i], 0)]
    # later bins use 5 + Min(3, numDecodAbsLevelGt1) in ctxBlockCat 3
    bins += [(258, 1), (262, 0), (257, 1), (263, 0), (257, 1), (264, 0), (257, 1), (265, 0),
             (257, 1), (265, 0), (257, 1), (265, 0), (257, 1), (265, 0), (257, 1), (265, 0)]
    check_block(tables, formula, 3, coeffs, (1, 1), bins, 8, chroma422=True)


def test_chroma_ac_block(tables, formula):
    coeffs = [0] * 13 + [1, -1]
    bins = [(104, 1)] + [(152 + i, 0) for i in range(13)] + [(165, 1), (226, 0), (267, 0), (268, 0)]
    check_block(tables, formula, 4, coeffs, (1, 1), bins, 2)


def test_luma_dc_level_later_bins_cap(tables, formula):
    coeffs = [3, 3, 3, 3, 3, 3] + [0] * 10
    bins = [(87, 1)]
    for i in range(5):
        bins += [(105 + i, 1), (166 + i, 0)]
    bins += [(110, 1), (171, 1)]
    for gt1 in range(6):
        bins += [(228 if gt1 == 0 else 227, 1), (232 + min(4, gt1), 1), (232 + min(4, gt1), 0)]
    check_block(tables, formula, 0, coeffs, (0, 1), bins, 6)


def test_luma_8x8_block(tables, formula):
    coeffs = [0] * 64
    coeffs[0] = 1
    coeffs[22] = -1
    coeffs[63] = 20
    bins = []
    for i in range(63):
        significant = 1 if i in (0, 22) else 0
        bins.append((402 + SIG8X8[i], significant))
        if i == 0:
            bins.append((417, 0))
        if i == 22:
            bins.append((419, 0))
    bins += [(427, 1)] + [(431, 1)] * 13 + [(426, 0), (426, 0)]
    # suffix of 19 - 14 = 5 takes 5 bits, three signs
    check_block(tables, formula, 5, coeffs, None, bins, 8)


def test_cbp_luma_prefix(tables, formula):
    left = dict(empty_flags(), cbp_luma=0b0101, luma_right=0b0001)
    top = dict(empty_flags(), cbp_luma=0b0100, luma_bottom=0b0000)
    coeffs = [0] * 256
    coeffs[0] = 1
    coeffs[16 * 15] = -1
    sequence = [(0, 74, 1), (4, 75, 0), (8, 74, 0), (12, 76, 1),
                (0, 94, 1), (0, 134, 1), (0, 195, 1), (0, 248, 0), (0, 'bypass', 1),
                (1, 94, 0), (2, 95, 0), (3, 93, 0),
                (12, 93, 0), (13, 93, 0), (14, 93, 0),
                (15, 93, 1), (15, 134, 1), (15, 195, 1), (15, 248, 0), (15, 'bypass', 1)]
    start = spread_states()
    accumulators, _ = hand_costs(formula, start, sequence, 16)
    nb = RefNeighbors(left, top)
    assert ref_candidate(formula, start, nb, 0, coeffs)[0] == accumulators
    assert model_costs(tables, start, nb, 3, coeffs) == [saturate(value) for value in accumulators]


def test_cbp_chroma_suffix(tables, formula):
    left = dict(empty_flags(), cbp_chroma=2, cb_dc=1)
    top = dict(empty_flags(), cbp_chroma=1, cr_dc=1)
    coeffs = [0, 1, 0, 0] + [0] * 124
    sequence = [(0, 80, 1), (0, 82, 0),
                (0, 98, 1), (0, 149, 0), (0, 150, 1), (0, 211, 1), (0, 258, 0), (0, 'bypass', 1),
                (1, 99, 0)]
    start = spread_states()
    accumulators, _ = hand_costs(formula, start, sequence, 10)
    nb = RefNeighbors(left, top)
    assert ref_candidate(formula, start, nb, 22, coeffs)[0] == accumulators
    assert model_costs(tables, start, nb, 24, coeffs) == [saturate(value) for value in accumulators]


def test_cbp_chroma_suffix_second_bin(tables, formula):
    left = dict(empty_flags(), cbp_chroma=1)
    top = dict(empty_flags(), cbp_chroma=2, cb_bottom=0b10)
    coeffs = [0] * 128
    coeffs[8 + 15 * 1] = 1
    sequence = [(0, 80, 1), (0, 83, 1),
                (0, 97, 0), (1, 97, 0),
                (2, 101, 0),
                (3, 103, 1), (3, 152, 1), (3, 213, 1), (3, 267, 0), (3, 'bypass', 1),
                (4, 101, 0), (5, 103, 0),
                (6, 101, 0), (7, 101, 0), (8, 101, 0), (9, 101, 0)]
    start = spread_states()
    accumulators, _ = hand_costs(formula, start, sequence, 10)
    nb = RefNeighbors(left, top)
    assert ref_candidate(formula, start, nb, 22, coeffs)[0] == accumulators
    assert model_costs(tables, start, nb, 25, coeffs) == [saturate(value) for value in accumulators]
