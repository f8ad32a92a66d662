import pytest

import model.candidate
from model.commit import ChosenModes
from model.frame import Estimator, Macroblock
from model.neighbors import NeighborStore, StoredFlags
from reference import (RefNeighbors, hand_costs, model_accumulators, model_neighbors, model_states,
                       spread_states)

B = 'bypass'


def chroma(dc_cb, dc_cr, ac_cb=(), ac_cr=(), chroma422=True):
    """Chroma candidate with the given DC blocks; ac_* name the AC blocks whose scan position 1 is 1."""
    blocks = 8 if chroma422 else 4
    dc = len(dc_cb)
    coeffs = list(dc_cb) + list(dc_cr) + [0] * (2 * blocks * 15)
    for component, nonzero in enumerate((ac_cb, ac_cr)):
        for block in nonzero:
            coeffs[2 * dc + 15 * (component * blocks + block)] = 1
    return coeffs


def trace(tables, start, terms, coeffs, chroma422=True, cand=22):
    bins = model.candidate.candidate_trace(tables, model_states(start), terms, cand, coeffs, chroma422)
    return [(ctx, value) for ctx, value, _ in bins]


def context_bins(sequence):
    return [(ctx, value) for _, ctx, value in sequence if ctx != B]


def check_dc(tables, formula, coeffs, sequence, chroma422):
    start = spread_states()
    nb = RefNeighbors()
    assert trace(tables, start, model_neighbors(nb), coeffs, chroma422) == context_bins(sequence)
    blocks = 18 if chroma422 else 10
    accumulators, _ = hand_costs(formula, start, sequence, blocks)
    assert model_accumulators(tables, start, nb, 22, coeffs, chroma422) == accumulators


# chroma DC maps, ctxBlockCat 3: significant 105 + 44 = 149, last 166 + 44 = 210, levels 227 + 30 = 257

PATTERN_CR_ZERO = [(1, 100, 0)]

DC_422 = {
    'positions 0 and 1': (
        [1, 1, 0, 0, 0, 0, 0, 0],
        [(0, 149, 1), (0, 210, 0), (0, 149, 1), (0, 210, 1),
         (0, 258, 0), (0, B, 1), (0, 259, 0), (0, B, 1)]),
    'positions 1 and 2': (
        [0, 1, -1, 0, 0, 0, 0, 0],
        [(0, 149, 0), (0, 149, 1), (0, 210, 0), (0, 150, 1), (0, 211, 1),
         (0, 258, 0), (0, B, 1), (0, 259, 0), (0, B, 1)]),
    'positions 0, 2 and 3': (
        [1, 0, 1, -1, 0, 0, 0, 0],
        [(0, 149, 1), (0, 210, 0), (0, 149, 0), (0, 150, 1), (0, 211, 0), (0, 150, 1), (0, 211, 1),
         (0, 258, 0), (0, B, 1), (0, 259, 0), (0, B, 1), (0, 260, 0), (0, B, 1)]),
    'positions 4 to 6': (
        [0, 0, 0, 0, 1, -1, 1, 0],
        [(0, 149, 0), (0, 149, 0), (0, 150, 0), (0, 150, 0),
         (0, 151, 1), (0, 212, 0), (0, 151, 1), (0, 212, 0), (0, 151, 1), (0, 212, 1),
         (0, 258, 0), (0, B, 1), (0, 259, 0), (0, B, 1), (0, 260, 0), (0, B, 1)]),
    # the last position is inferred and codes neither flag
    'all eight': (
        [1, -1, 1, -1, 1, -1, 1, -1],
        [(0, 149, 1), (0, 210, 0), (0, 149, 1), (0, 210, 0), (0, 150, 1), (0, 211, 0),
         (0, 150, 1), (0, 211, 0), (0, 151, 1), (0, 212, 0), (0, 151, 1), (0, 212, 0),
         (0, 151, 1), (0, 212, 0),
         (0, 258, 0), (0, B, 1), (0, 259, 0), (0, B, 1), (0, 260, 0), (0, B, 1),
         (0, 261, 0), (0, B, 1), (0, 261, 0), (0, B, 1), (0, 261, 0), (0, B, 1),
         (0, 261, 0), (0, B, 1), (0, 261, 0), (0, B, 1)]),
}


@pytest.mark.parametrize('name', sorted(DC_422))
def test_chroma_dc_map_422(tables, formula, name):
    cb, body = DC_422[name]
    # CodedBlockPatternChroma 1, Cb DC flag at 85 + 12 + 1 + 2 with no neighbors
    sequence = [(0, 77, 1), (0, 81, 0), (0, 100, 1)] + body + PATTERN_CR_ZERO
    check_dc(tables, formula, chroma(cb, [0] * 8), sequence, True)


def test_chroma_dc_levels_422(tables, formula):
    coeffs = chroma([1, 1, 0, 0, 0, 0, 0, 0], [0, 0, 0, 0, 0, 0, 2, -3])
    sequence = [(0, 77, 1), (0, 81, 0), (0, 100, 1)] + DC_422['positions 0 and 1'][1]
    sequence += [(1, 100, 1), (1, 149, 0), (1, 149, 0), (1, 150, 0), (1, 150, 0), (1, 151, 0), (1, 151, 0),
                 (1, 151, 1), (1, 212, 0),
                 (1, 258, 1), (1, 262, 1), (1, 262, 0), (1, B, 1),
                 (1, 257, 1), (1, 263, 0), (1, B, 1)]
    check_dc(tables, formula, coeffs, sequence, True)


def test_chroma_dc_map_420(tables, formula):
    coeffs = chroma([1, 1, 0, 0], [0, 0, 1, 1], chroma422=False)
    sequence = [(0, 77, 1), (0, 81, 0), (0, 100, 1),
                (0, 149, 1), (0, 210, 0), (0, 150, 1), (0, 211, 1),
                (0, 258, 0), (0, B, 1), (0, 259, 0), (0, B, 1),
                (1, 100, 1), (1, 149, 0), (1, 150, 0), (1, 151, 1), (1, 212, 0),
                (1, 258, 0), (1, B, 1), (1, 259, 0), (1, B, 1)]
    check_dc(tables, formula, coeffs, sequence, False)


# coded_block_flag of chroma DC (85 + 12) and 4:2:2 chroma AC (85 + 16) blocks, the AC blocks of a
# component in a grid two wide and four tall

CB_AC = (0, 3, 4, 7)
CR_AC = (1, 2, 6)


def flag_bins(tables, terms, coeffs):
    return [(ctx, value) for ctx, value in trace(tables, spread_states(), terms, coeffs) if 97 <= ctx <= 104]


def test_chroma_flags_first_macroblock(tables):
    coeffs = chroma([1, 0, 0, 0, 0, 0, 0, 0], [0] * 8, CB_AC, CR_AC)
    expected = [(100, 1), (100, 0),
                (104, 1), (104, 0), (104, 0), (101, 1), (102, 1), (104, 0), (104, 0), (101, 1),
                (104, 0), (103, 1), (102, 1), (104, 0), (104, 0), (101, 0), (102, 1), (102, 0)]
    store = NeighborStore(80)
    assert flag_bins(tables, store.terms(0, 0), coeffs) == expected


def test_chroma_flags_row_start(tables):
    store = NeighborStore(80)
    store.store(0, StoredFlags(cb_bottom=0b10, cr_bottom=0b01, cb_dc=0, cr_dc=1, cbp_chroma=2))
    # the previous row's last macroblock stays in the left register and must not be used
    store.store(79, StoredFlags(cbp_chroma=1))
    coeffs = chroma([1, 0, 0, 0, 0, 0, 0, 0], [0, 0, 0, 0, 0, 0, 0, 1], CB_AC, CR_AC)
    expected = [(98, 1), (100, 1),
                (102, 1), (104, 0), (104, 0), (101, 1), (102, 1), (104, 0), (104, 0), (101, 1),
                (104, 0), (101, 1), (102, 1), (104, 0), (104, 0), (101, 0), (102, 1), (102, 0)]
    assert flag_bins(tables, store.terms(80, 0), coeffs) == expected


def test_chroma_flags_first_row_of_slice(tables):
    store = NeighborStore(80)
    # column 5 of the line store belongs to the previous slice
    store.store(85, StoredFlags(cb_bottom=0, cr_bottom=0, cb_dc=0, cr_dc=0, cbp_chroma=2))
    store.store(164, StoredFlags(cb_right=0b1001, cr_right=0b0110, cb_dc=1, cr_dc=0, cbp_chroma=2))
    coeffs = chroma([0] * 8, [0, 0, 0, 0, 0, 0, 0, 1], CB_AC, CR_AC)
    expected = [(100, 0), (99, 1),
                (104, 1), (104, 0), (103, 0), (101, 1), (101, 1), (104, 0), (104, 0), (101, 1),
                (103, 0), (103, 1), (102, 1), (104, 0), (104, 0), (101, 0), (101, 1), (102, 0)]
    assert flag_bins(tables, store.terms(165, 160), coeffs) == expected


def test_chroma_flags_mid_frame(tables):
    store = NeighborStore(80)
    store.store(5, StoredFlags(cb_bottom=0b01, cr_bottom=0b11, cb_dc=1, cr_dc=1, cbp_chroma=2))
    store.store(84, StoredFlags(cb_right=0b0110, cr_right=0b1001, cb_dc=0, cr_dc=1, cbp_chroma=2))
    coeffs = chroma([0, 0, 0, 0, 0, 0, 0, 1], [0] * 8, CB_AC, CR_AC)
    expected = [(99, 1), (100, 0),
                (103, 1), (102, 0), (104, 0), (101, 1), (102, 1), (104, 0), (103, 0), (101, 1),
                (104, 0), (103, 1), (101, 1), (104, 0), (103, 0), (101, 0), (102, 1), (102, 0)]
    assert flag_bins(tables, store.terms(85, 0), coeffs) == expected


def test_chroma_flags_through_commit(tables):
    # right column blocks 1, 3, 5, 7 and bottom row blocks 6, 7 of macroblock 0 feed macroblock 1
    zero = [[0] * 256 for _ in range(26)]
    first = [list(values) for values in zero]
    first[22] = chroma([0] * 8, [0] * 8, CB_AC, CR_AC)
    second = [list(values) for values in zero]
    second[23] = chroma([0] * 8, [0] * 8, CB_AC, CR_AC)
    estimator = Estimator(tables, 2, 1, chroma422=True)
    modes = ChosenModes(0, 0, 0, [0] * 16)
    result = estimator.macroblock(Macroblock(0, True, 30, first, modes))
    flags = result.stored_flags
    assert (flags.cb_right, flags.cr_right, flags.cb_bottom, flags.cr_bottom) == (0b1010, 0b0001, 0b10, 0b01)
    assert flags.pack() == 0b10 << 28 | 0b01 << 18 | 0b10 << 16 | 0b0001 << 12 | 0b1010 << 8
    result = estimator.macroblock(Macroblock(1, False, 30, second, modes))
    assert result.neighbors.pack() == 1 | 0b1010 << 8 | 0b0001 << 12 | 2 << 20
    expected = [(99, 0), (99, 0),
                (103, 1), (104, 0), (104, 0), (101, 1), (101, 1), (104, 0), (104, 0), (101, 1),
                (104, 0), (103, 1), (101, 1), (104, 0), (103, 0), (101, 0), (101, 1), (102, 0)]
    assert flag_bins(tables, result.neighbors, second[23]) == expected
