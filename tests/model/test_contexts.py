from model.contexts import (cbf_ctx, cbp_chroma_ctx, cbp_luma_ctx, ctxidx, dense, last_ctx, level_ctx,
                            sig_ctx)
from reference import LAST8X8, SIG8X8


def test_dense_boundaries():
    assert dense(73) == 0
    assert dense(74) == 1
    assert dense(275) == 202
    assert dense(402) == 203
    assert dense(435) == 236
    assert ctxidx(0) == 73
    assert ctxidx(202) == 275
    assert ctxidx(203) == 402
    assert ctxidx(236) == 435


def test_dense_round_trip():
    numbers = [ctxidx(d) for d in range(237)]
    assert numbers == list(range(73, 276)) + list(range(402, 436))
    assert [dense(number) for number in numbers] == list(range(237))


def test_coded_block_flag():
    expected = {
        (0, 0, 0): 85, (0, 1, 0): 86, (0, 0, 1): 87, (0, 1, 1): 88,
        (1, 0, 0): 89, (1, 1, 1): 92,
        (2, 0, 0): 93, (2, 1, 0): 94, (2, 0, 1): 95, (2, 1, 1): 96,
        (3, 0, 0): 97, (3, 1, 0): 98, (3, 1, 1): 100,
        (4, 0, 0): 101, (4, 0, 1): 103, (4, 1, 1): 104,
    }
    for (cat, a, b), number in expected.items():
        assert cbf_ctx(cat, a, b) == number, (cat, a, b)


def test_significance_luma_and_chroma_ac():
    assert sig_ctx(0, 0) == 105
    assert sig_ctx(0, 14) == 119
    assert sig_ctx(1, 0) == 120
    assert sig_ctx(1, 13) == 133
    assert sig_ctx(2, 0) == 134
    assert sig_ctx(2, 14) == 148
    assert sig_ctx(4, 0) == 152
    assert sig_ctx(4, 13) == 165
    assert last_ctx(0, 0) == 166
    assert last_ctx(0, 14) == 180
    assert last_ctx(1, 0) == 181
    assert last_ctx(2, 0) == 195
    assert last_ctx(2, 14) == 209
    assert last_ctx(4, 0) == 213
    assert last_ctx(4, 13) == 226


def test_significance_chroma_dc_420():
    assert [sig_ctx(3, idx) for idx in range(3)] == [149, 150, 151]
    assert [last_ctx(3, idx) for idx in range(3)] == [210, 211, 212]


def test_significance_chroma_dc_422():
    assert [sig_ctx(3, idx, chroma422=True) for idx in range(7)] == [149, 149, 150, 150, 151, 151, 151]
    assert [last_ctx(3, idx, chroma422=True) for idx in range(7)] == [210, 210, 211, 211, 212, 212, 212]


def test_significance_8x8_entries():
    assert sig_ctx(5, 0) == 402
    assert sig_ctx(5, 6) == 407
    assert sig_ctx(5, 22) == 408
    assert sig_ctx(5, 42) == 416
    assert sig_ctx(5, 62) == 414
    assert last_ctx(5, 0) == 417
    assert last_ctx(5, 1) == 418
    assert last_ctx(5, 16) == 419
    assert last_ctx(5, 40) == 421
    assert last_ctx(5, 52) == 423
    assert last_ctx(5, 62) == 425
    assert [sig_ctx(5, idx) for idx in range(63)] == [402 + value for value in SIG8X8]
    assert [last_ctx(5, idx) for idx in range(63)] == [417 + value for value in LAST8X8]


def test_level_first_bin():
    assert level_ctx(0, 0, 0, 0) == 228
    assert level_ctx(0, 0, 1, 0) == 229
    assert level_ctx(0, 0, 3, 0) == 231
    assert level_ctx(0, 0, 5, 0) == 231
    assert level_ctx(0, 0, 0, 1) == 227
    assert level_ctx(0, 0, 2, 1) == 227
    assert level_ctx(2, 0, 0, 0) == 248
    assert level_ctx(3, 0, 0, 0) == 258
    assert level_ctx(4, 0, 0, 0) == 267
    assert level_ctx(5, 0, 0, 0) == 427
    assert level_ctx(5, 0, 4, 0) == 430
    assert level_ctx(5, 0, 0, 3) == 426


def test_level_later_bins():
    assert level_ctx(0, 1, 0, 0) == 232
    assert level_ctx(0, 1, 0, 3) == 235
    assert level_ctx(0, 13, 0, 4) == 236
    assert level_ctx(0, 2, 0, 9) == 236
    assert level_ctx(1, 1, 0, 0) == 242
    assert level_ctx(2, 5, 3, 2) == 254
    assert level_ctx(4, 13, 0, 7) == 275
    assert level_ctx(5, 1, 0, 2) == 433
    assert level_ctx(5, 1, 0, 4) == 435


def test_level_chroma_dc_cap():
    assert level_ctx(3, 1, 0, 0) == 262
    assert level_ctx(3, 1, 0, 2) == 264
    assert level_ctx(3, 1, 0, 3) == 265
    assert level_ctx(3, 1, 0, 4) == 265
    assert level_ctx(3, 12, 0, 10) == 265
    assert level_ctx(4, 1, 0, 4) == 275


def test_coded_block_pattern():
    assert [cbp_luma_ctx(a, b) for b in (0, 1) for a in (0, 1)] == [73, 74, 75, 76]
    assert [cbp_chroma_ctx(0, a, b) for b in (0, 1) for a in (0, 1)] == [77, 78, 79, 80]
    assert [cbp_chroma_ctx(1, a, b) for b in (0, 1) for a in (0, 1)] == [81, 82, 83, 84]


def test_selection_covers_exactly_the_dense_set():
    used = set()
    for a in (0, 1):
        for b in (0, 1):
            used.add(cbp_luma_ctx(a, b))
            used.update(cbp_chroma_ctx(bin_index, a, b) for bin_index in (0, 1))
            used.update(cbf_ctx(cat, a, b) for cat in range(5))
    sizes = {0: 16, 1: 15, 2: 16, 3: 4, 4: 15, 5: 64}
    for cat, size in sizes.items():
        for idx in range(size - 1):
            used.add(sig_ctx(cat, idx))
            used.add(last_ctx(cat, idx))
        for bin_index in range(14):
            for eq1 in range(6):
                for gt1 in range(6):
                    used.add(level_ctx(cat, bin_index, eq1, gt1))
    assert used == set(range(73, 276)) | set(range(402, 436))
