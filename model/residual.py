from model.cabac import BYPASS_COST
from model.contexts import (cbf_ctx, ctxidx, level_contexts, map_contexts,
                            max_coefficients)

PREFIX_LIMIT = 14


def _map_tables():
    tables = {}
    for chroma422 in (False, True):
        for cat in range(6):
            sig, last = map_contexts(cat, chroma422)
            first, first_gt1, rest = level_contexts(cat)
            tables[cat, chroma422] = (sig, last, first, first_gt1, rest)
    return tables


_CONTEXTS = _map_tables()


def suffix_length(value):
    # k = 0 Exp-Golomb of (abs_level_minus1 - 14)
    return 2 * (value + 1).bit_length() - 1


def suffix_bits(value):
    bits = []
    k = 0
    while value >= (1 << k):
        bits.append(1)
        value -= 1 << k
        k += 1
    bits.append(0)
    while k:
        k -= 1
        bits.append((value >> k) & 1)
    return bits


def _check_block(cat, coeffs, chroma422):
    if cat not in range(6):
        raise ValueError(f"ctxBlockCat {cat} out of range")
    expected = max_coefficients(cat, chroma422)
    if len(coeffs) != expected:
        raise ValueError(f"ctxBlockCat {cat} block has {expected} coefficients, got {len(coeffs)}")
    for value in coeffs:
        if not -32768 <= value <= 32767:
            raise ValueError(f"coefficient {value} is not 16-bit")


def block_bins(cat, coeffs, cbf_cond=None, chroma422=False):
    """Bins of one block in coding order as (ctxIdx, value); bypass bins have ctxIdx None."""
    _check_block(cat, coeffs, chroma422)
    if cbf_cond is not None and cat == 5:
        raise ValueError("ctxBlockCat 5 has no coded_block_flag")
    sig, last, first, first_gt1, rest = _CONTEXTS[cat, chroma422]
    nonzero = [index for index, value in enumerate(coeffs) if value]
    bins = []

    if cbf_cond is not None:
        bins.append((cbf_ctx(cat, cbf_cond[0], cbf_cond[1]), 1 if nonzero else 0))
    if not nonzero:
        return bins

    final = nonzero[-1]
    for index in range(len(coeffs) - 1):
        significant = 1 if coeffs[index] else 0
        bins.append((ctxidx(sig[index]), significant))
        if significant:
            bins.append((ctxidx(last[index]), 1 if index == final else 0))
            if index == final:
                break

    eq1 = 0
    gt1 = 0
    for index in reversed(nonzero):
        magnitude = abs(coeffs[index]) - 1
        prefix = min(magnitude, PREFIX_LIMIT)
        head = first_gt1 if gt1 else first[min(eq1, 4)]
        tail = rest[min(4 - (1 if cat == 3 else 0), gt1)]
        bins.append((ctxidx(head), 1 if prefix else 0))
        for _ in range(1, prefix):
            bins.append((ctxidx(tail), 1))
        if 0 < prefix < PREFIX_LIMIT:
            bins.append((ctxidx(tail), 0))
        if magnitude >= PREFIX_LIMIT:
            bins += [(None, bit) for bit in suffix_bits(magnitude - PREFIX_LIMIT)]
        bins.append((None, 1 if coeffs[index] < 0 else 0))
        if magnitude:
            gt1 += 1
        else:
            eq1 += 1
    return bins


def code_block(coder, cat, coeffs, cbf_cond=None, chroma422=False):
    """Codes one block with the coder, returns its cost in 1/256 bit."""
    _check_block(cat, coeffs, chroma422)
    if cbf_cond is not None and cat == 5:
        raise ValueError("ctxBlockCat 5 has no coded_block_flag")
    return code_block_unchecked(coder, cat, coeffs, cbf_cond, chroma422)


def code_block_unchecked(coder, cat, coeffs, cbf_cond, chroma422):
    sig, last, first, first_gt1, rest = _CONTEXTS[cat, chroma422]
    code = coder.bin_dense
    cost = 0

    nonzero = [index for index, value in enumerate(coeffs) if value]
    if cbf_cond is not None:
        cost += code(cbf_ctx(cat, cbf_cond[0], cbf_cond[1]) - 73, 1 if nonzero else 0)
    if not nonzero:
        return cost

    # significance map
    final = nonzero[-1]
    for index in range(len(coeffs) - 1):
        if coeffs[index]:
            cost += code(sig[index], 1)
            if index == final:
                cost += code(last[index], 1)
                break
            cost += code(last[index], 0)
        else:
            cost += code(sig[index], 0)

    # levels, reverse scan
    eq1 = 0
    gt1 = 0
    cap = 3 if cat == 3 else 4
    for index in reversed(nonzero):
        magnitude = abs(coeffs[index]) - 1
        if gt1:
            head = first_gt1
        else:
            head = first[eq1 if eq1 < 4 else 4]
        if magnitude == 0:
            cost += code(head, 0)
            eq1 += 1
        else:
            cost += code(head, 1)
            tail = rest[gt1 if gt1 < cap else cap]
            prefix = magnitude if magnitude < PREFIX_LIMIT else PREFIX_LIMIT
            for _ in range(1, prefix):
                cost += code(tail, 1)
            if prefix < PREFIX_LIMIT:
                cost += code(tail, 0)
            else:
                cost += BYPASS_COST * suffix_length(magnitude - PREFIX_LIMIT)
            gt1 += 1
        cost += BYPASS_COST
    return cost
