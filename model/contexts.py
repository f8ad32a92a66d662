NUM_CONTEXTS = 237

CBP_LUMA_BASE = 73
CBP_CHROMA_BASE = 77
CBF_BASE = 85
SIG_BASE = 105
LAST_BASE = 166
LEVEL_BASE = 227
SIG_8X8_BASE = 402
LAST_8X8_BASE = 417
LEVEL_8X8_BASE = 426

CBF_OFFSET = (0, 4, 8, 12, 16)
SIG_OFFSET = (0, 15, 29, 44, 47)
LEVEL_OFFSET = (0, 10, 20, 30, 39)

# ITU-T H.264 Table 9-43, frame coded
SIG_8X8 = (
    0, 1, 2, 3, 4, 5, 5, 4, 4, 3, 3, 4, 4, 4, 5, 5,
    4, 4, 4, 4, 3, 3, 6, 7, 7, 7, 8, 9, 10, 9, 8, 7,
    7, 6, 11, 12, 13, 11, 6, 7, 8, 9, 14, 10, 9, 8, 6, 11,
    12, 13, 11, 6, 9, 14, 10, 9, 11, 12, 13, 11, 14, 10, 12,
)
LAST_8X8 = (
    0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2,
    3, 3, 3, 3, 3, 3, 3, 3, 4, 4, 4, 4, 4, 4, 4, 4,
    5, 5, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7, 8, 8, 8,
)


def max_coefficients(cat, chroma422=False):
    if cat == 3:
        return 8 if chroma422 else 4
    return (16, 15, 16, None, 15, 64)[cat]


def dense(ctxidx):
    if 73 <= ctxidx <= 275:
        return ctxidx - 73
    if 402 <= ctxidx <= 435:
        return ctxidx - 402 + 203
    raise ValueError(f"ctxIdx {ctxidx} is not used by the estimator")


def ctxidx(dense_index):
    if 0 <= dense_index <= 202:
        return dense_index + 73
    if 203 <= dense_index <= 236:
        return dense_index - 203 + 402
    raise ValueError(f"dense context {dense_index} out of range")


def _check_cat(cat, allowed=range(6)):
    if cat not in allowed:
        raise ValueError(f"ctxBlockCat {cat} not allowed here")


def _check_cond(*conds):
    for cond in conds:
        if cond not in (0, 1, False, True):
            raise ValueError("condition terms are 0 or 1")


def cbf_ctx(cat, cond_a, cond_b):
    _check_cat(cat, range(5))
    _check_cond(cond_a, cond_b)
    return CBF_BASE + CBF_OFFSET[cat] + int(cond_a) + 2 * int(cond_b)


def _map_index_check(cat, idx, chroma422):
    _check_cat(cat)
    limit = max_coefficients(cat, chroma422) - 1
    if not 0 <= idx < limit:
        raise ValueError(f"levelListIdx {idx} outside the map of ctxBlockCat {cat}")


def _map_increment(cat, idx, chroma422):
    if cat == 3:
        return min(idx // (2 if chroma422 else 1), 2)
    return idx


def sig_ctx(cat, idx, chroma422=False):
    _map_index_check(cat, idx, chroma422)
    if cat == 5:
        return SIG_8X8_BASE + SIG_8X8[idx]
    return SIG_BASE + SIG_OFFSET[cat] + _map_increment(cat, idx, chroma422)


def last_ctx(cat, idx, chroma422=False):
    _map_index_check(cat, idx, chroma422)
    if cat == 5:
        return LAST_8X8_BASE + LAST_8X8[idx]
    return LAST_BASE + SIG_OFFSET[cat] + _map_increment(cat, idx, chroma422)


def level_increment(cat, bin_idx, eq1, gt1):
    if bin_idx == 0:
        return 0 if gt1 != 0 else min(4, 1 + eq1)
    return 5 + min(4 - (1 if cat == 3 else 0), gt1)


def level_ctx(cat, bin_idx, eq1, gt1):
    _check_cat(cat)
    if not 0 <= bin_idx <= 13:
        raise ValueError("prefix bins are 0..13")
    if eq1 < 0 or gt1 < 0:
        raise ValueError("counters are non-negative")
    base = LEVEL_8X8_BASE if cat == 5 else LEVEL_BASE + LEVEL_OFFSET[cat]
    return base + level_increment(cat, bin_idx, eq1, gt1)


def cbp_luma_ctx(cond_a, cond_b):
    _check_cond(cond_a, cond_b)
    return CBP_LUMA_BASE + int(cond_a) + 2 * int(cond_b)


def cbp_chroma_ctx(bin_idx, cond_a, cond_b):
    if bin_idx not in (0, 1):
        raise ValueError("chroma suffix has bins 0 and 1")
    _check_cond(cond_a, cond_b)
    return CBP_CHROMA_BASE + 4 * bin_idx + int(cond_a) + 2 * int(cond_b)


def map_contexts(cat, chroma422=False):
    count = max_coefficients(cat, chroma422) - 1
    sig = [dense(sig_ctx(cat, idx, chroma422)) for idx in range(count)]
    last = [dense(last_ctx(cat, idx, chroma422)) for idx in range(count)]
    return sig, last


def level_contexts(cat):
    # first[k]: bin 0 after k levels equal to 1 and none greater
    first = [dense(level_ctx(cat, 0, eq1, 0)) for eq1 in range(5)]
    first_gt1 = dense(level_ctx(cat, 0, 0, 1))
    rest = [dense(level_ctx(cat, 1, 0, gt1)) for gt1 in range(5)]
    return first, first_gt1, rest
