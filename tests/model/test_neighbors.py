from model.neighbors import availability
from reference import (RefNeighbors, empty_flags, hand_costs, model_costs, model_neighbors, ref_candidate,
                       saturate, spread_states)


def test_availability_frame_start():
    assert tuple(availability(0, 0, 80)) == (False, False)
    assert tuple(availability(5, 0, 80)) == (True, False)
    assert tuple(availability(79, 0, 80)) == (True, False)
    assert tuple(availability(80, 0, 80)) == (False, True)
    assert tuple(availability(81, 0, 80)) == (True, True)
    assert tuple(availability(3599, 0, 80)) == (True, True)


def test_availability_slice_mid_row():
    assert tuple(availability(410, 410, 80)) == (False, False)
    assert tuple(availability(411, 410, 80)) == (True, False)
    assert tuple(availability(479, 410, 80)) == (True, False)
    assert tuple(availability(480, 410, 80)) == (False, False)
    assert tuple(availability(481, 410, 80)) == (True, False)
    assert tuple(availability(489, 410, 80)) == (True, False)
    assert tuple(availability(490, 410, 80)) == (True, True)
    assert tuple(availability(491, 410, 80)) == (True, True)
    assert tuple(availability(560, 410, 80)) == (False, True)


def test_availability_slice_at_row_start():
    assert tuple(availability(160, 160, 80)) == (False, False)
    assert tuple(availability(239, 160, 80)) == (True, False)
    assert tuple(availability(240, 160, 80)) == (False, True)


def check(tables, formula, nb, cand, coeffs, sequence, blocks, wrong):
    start = spread_states()
    accumulators, _ = hand_costs(formula, start, sequence, blocks)
    for other in wrong:
        assert hand_costs(formula, start, other, blocks)[0] != accumulators
    assert ref_candidate(formula, start, nb, cand, coeffs)[0] == accumulators
    assert model_costs(tables, start, nb, cand, coeffs) == [saturate(value) for value in accumulators]


def luma_4x4(*blocks):
    coeffs = [0] * 256
    for block, values in blocks:
        coeffs[16 * block:16 * block + len(values)] = values
    return coeffs


def test_first_macroblock_intra_4x4(tables, formula):
    coeffs = luma_4x4((0, [1]))
    sequence = [(0, 73, 1), (4, 73, 0), (8, 73, 0), (12, 76, 0),
                (0, 96, 1), (0, 134, 1), (0, 195, 1), (0, 248, 0), (0, 'bypass', 1),
                (1, 96, 0), (2, 96, 0), (3, 93, 0)]
    # cleared flags instead of availability would give ctxIdx 76 and 93
    cleared = [(0, 76, 1), (4, 75, 0), (8, 74, 0), (12, 76, 0),
               (0, 93, 1), (0, 134, 1), (0, 195, 1), (0, 248, 0), (0, 'bypass', 1),
               (1, 94, 0), (2, 95, 0), (3, 93, 0)]
    check(tables, formula, RefNeighbors(), 5, coeffs, sequence, 16, [cleared])
    nb = model_neighbors(RefNeighbors())
    assert not nb.left_avail and not nb.top_avail


def test_first_macroblock_intra_16x16(tables, formula):
    coeffs = [0] * 256
    coeffs[0] = -1
    sequence = [(0, 88, 1), (0, 105, 1), (0, 166, 1), (0, 228, 0), (0, 'bypass', 1)]
    cleared = [(0, 85, 1), (0, 105, 1), (0, 166, 1), (0, 228, 0), (0, 'bypass', 1)]
    check(tables, formula, RefNeighbors(), 19, coeffs, sequence, 17, [cleared])


def test_first_macroblock_chroma(tables, formula):
    coeffs = [0] * 128
    coeffs[4] = 2
    coeffs[8 + 60] = 1
    sequence = [(0, 77, 1), (0, 81, 1),
                (0, 100, 0), (1, 100, 1), (1, 149, 1), (1, 210, 1), (1, 258, 1), (1, 262, 0), (1, 'bypass', 1),
                (2, 104, 0), (3, 103, 0), (4, 102, 0), (5, 101, 0),
                (6, 104, 1), (6, 152, 1), (6, 213, 1), (6, 267, 0), (6, 'bypass', 1),
                (7, 104, 0), (8, 104, 0), (9, 101, 0)]
    cleared = [(0, 77, 1), (0, 81, 1),
               (0, 97, 0), (1, 97, 1), (1, 149, 1), (1, 210, 1), (1, 258, 1), (1, 262, 0), (1, 'bypass', 1),
               (2, 101, 0), (3, 101, 0), (4, 101, 0), (5, 101, 0),
               (6, 101, 1), (6, 152, 1), (6, 213, 1), (6, 267, 0), (6, 'bypass', 1),
               (7, 102, 0), (8, 103, 0), (9, 101, 0)]
    check(tables, formula, RefNeighbors(), 23, coeffs, sequence, 10, [cleared])


def test_row_start(tables, formula):
    top = dict(empty_flags(), cbp_luma=0b0011, luma_bottom=0b0010)
    coeffs = luma_4x4((0, [1]), (1, [0, -1]))
    sequence = [(0, 75, 1), (4, 75, 0), (8, 73, 0), (12, 76, 0),
                (0, 94, 1), (0, 134, 1), (0, 195, 1), (0, 248, 0), (0, 'bypass', 1),
                (1, 96, 1), (1, 134, 0), (1, 135, 1), (1, 196, 1), (1, 248, 0), (1, 'bypass', 1),
                (2, 96, 0), (3, 95, 0)]
    # a left neighbor taken as available with cleared flags
    stale = [(0, 76, 1), (4, 75, 0), (8, 74, 0), (12, 76, 0),
             (0, 93, 1), (0, 134, 1), (0, 195, 1), (0, 248, 0), (0, 'bypass', 1),
             (1, 96, 1), (1, 134, 0), (1, 135, 1), (1, 196, 1), (1, 248, 0), (1, 'bypass', 1),
             (2, 95, 0), (3, 95, 0)]
    check(tables, formula, RefNeighbors(None, top), 2, coeffs, sequence, 16, [stale])


def test_first_row_of_slice(tables, formula):
    left = dict(empty_flags(), cbp_luma=0b1000, luma_right=0b0100)
    coeffs = luma_4x4((8, [0, 2]))
    sequence = [(0, 74, 0), (4, 74, 0), (8, 75, 1), (12, 75, 0),
                (8, 94, 1), (8, 134, 0), (8, 135, 1), (8, 196, 1), (8, 248, 1), (8, 252, 0), (8, 'bypass', 1),
                (9, 94, 0), (10, 95, 0), (11, 93, 0)]
    # a top neighbor taken as available with cleared flags
    stale = [(0, 76, 0), (4, 76, 0), (8, 75, 1), (12, 75, 0),
             (8, 94, 1), (8, 134, 0), (8, 135, 1), (8, 196, 1), (8, 248, 1), (8, 252, 0), (8, 'bypass', 1),
             (9, 94, 0), (10, 95, 0), (11, 93, 0)]
    check(tables, formula, RefNeighbors(left, None), 7, coeffs, sequence, 16, [stale])


def test_neighbor_word_layout():
    left = dict(empty_flags(), luma_right=0b1010, luma_bottom=0b0101, luma_dc=1, cb_dc=0, cr_dc=1,
                cb_right=0b01, cr_right=0b10, cb_bottom=0b10, cr_bottom=0b01, cbp_luma=0b1001, cbp_chroma=2)
    top = dict(empty_flags(), luma_right=0b0001, luma_bottom=0b1100, luma_dc=0, cb_dc=1, cr_dc=0,
               cb_right=0b11, cr_right=0b00, cb_bottom=0b01, cr_bottom=0b11, cbp_luma=0b0110, cbp_chroma=1)
    word = model_neighbors(RefNeighbors(left, top)).pack()
    low = 1 | (0b1010 << 1) | (1 << 5) | (0 << 6) | (1 << 7) | (0b01 << 8) | (0b10 << 12) | (0b1001 << 16) | (2 << 20)
    high = 1 | (0b1100 << 1) | (0 << 5) | (1 << 6) | (0 << 7) | (0b01 << 8) | (0b11 << 12) | (0b0110 << 16) | (1 << 20)
    assert word == low | (high << 24)
    word = model_neighbors(RefNeighbors(None, top)).pack()
    assert word & 1 == 0
    assert word >> 24 == high
