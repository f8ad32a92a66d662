from model.cabac import CostCoder, TracingCoder
from model.contexts import cbp_chroma_ctx, cbp_luma_ctx, dense
from model.residual import code_block_unchecked

INTRA4X4 = 0
INTRA8X8 = 1
INTRA16X16 = 2
CHROMA = 3

NUM_CANDIDATES = 26
COST_LIMIT = 65535

# luma4x4BlkIdx to 4x4 column and row (ITU-T H.264, clause 6.4.3)
BLOCK_X = [(block // 4 % 2) * 2 + block % 2 for block in range(16)]
BLOCK_Y = [(block // 4 // 2) * 2 + block % 4 // 2 for block in range(16)]
BLOCK_AT = {(BLOCK_X[block], BLOCK_Y[block]): block for block in range(16)}
RIGHT_COLUMN = [BLOCK_AT[3, row] for row in range(4)]
BOTTOM_ROW = [BLOCK_AT[column, 3] for column in range(4)]


def candidate_type(cand):
    if 0 <= cand <= 8:
        return INTRA4X4
    if 9 <= cand <= 17:
        return INTRA8X8
    if 18 <= cand <= 21:
        return INTRA16X16
    if 22 <= cand <= 25:
        return CHROMA
    raise ValueError(f"candidate {cand} out of range")


def chroma_rows(chroma422):
    return 4 if chroma422 else 2


def block_layout(cand, chroma422=False):
    """(ctxBlockCat, first coefficient, length) of every block of a candidate, in coding order."""
    kind = candidate_type(cand)
    if kind == INTRA4X4:
        return [(2, 16 * block, 16) for block in range(16)]
    if kind == INTRA8X8:
        return [(5, 64 * block, 64) for block in range(4)]
    if kind == INTRA16X16:
        return [(0, 0, 16)] + [(1, 16 + 15 * block, 15) for block in range(16)]
    dc = 8 if chroma422 else 4
    ac_blocks = 2 * chroma_rows(chroma422)
    layout = [(3, 0, dc), (3, dc, dc)]
    layout += [(4, 2 * dc + 15 * block, 15) for block in range(2 * ac_blocks)]
    return layout


def candidate_length(cand, chroma422=False):
    return sum(length for _, _, length in block_layout(cand, chroma422))


def block_count(cand, chroma422=False):
    return len(block_layout(cand, chroma422))


def blocks_per_macroblock(chroma422=False):
    return sum(block_count(cand, chroma422) for cand in range(NUM_CANDIDATES))


def saturate(accumulator):
    return min(accumulator >> 4, COST_LIMIT)


def split_blocks(cand, coeffs, chroma422=False):
    layout = block_layout(cand, chroma422)
    expected = sum(length for _, _, length in layout)
    if len(coeffs) != expected:
        raise ValueError(f"candidate {cand} has {expected} coefficients, got {len(coeffs)}")
    for value in coeffs:
        if not -32768 <= value <= 32767:
            raise ValueError(f"coefficient {value} is not 16-bit")
    return [list(coeffs[start:start + length]) for _, start, length in layout]


# luma partitions, each returns (block costs, cbp_luma, per-position cbf flags)

def _code_cbp_luma(coder, neighbors, cbp):
    costs = []
    for quadrant in range(4):
        if quadrant in (0, 2):
            cond_a = neighbors.cbp_luma_left(quadrant + 1)
        else:
            cond_a = int(not (cbp >> (quadrant - 1)) & 1)
        if quadrant in (0, 1):
            cond_b = neighbors.cbp_luma_top(quadrant + 2)
        else:
            cond_b = int(not (cbp >> (quadrant - 2)) & 1)
        index = dense(cbp_luma_ctx(cond_a, cond_b))
        costs.append(coder.bin_dense(index, (cbp >> quadrant) & 1))
    return costs


def _luma_cbf_conditions(block, flags, neighbors):
    x = BLOCK_X[block]
    y = BLOCK_Y[block]
    cond_a = flags[BLOCK_AT[x - 1, y]] if x else neighbors.cbf_luma_left(y)
    cond_b = flags[BLOCK_AT[x, y - 1]] if y else neighbors.cbf_luma_top(x)
    return cond_a, cond_b


def code_luma4x4(coder, blocks, neighbors, code_cbp=True):
    nonzero = [int(any(block)) for block in blocks]
    cbp = 0
    for quadrant in range(4):
        if any(nonzero[4 * quadrant:4 * quadrant + 4]):
            cbp |= 1 << quadrant
    costs = [0] * 16
    if code_cbp:
        for quadrant, cost in enumerate(_code_cbp_luma(coder, neighbors, cbp)):
            costs[4 * quadrant] += cost
    for block in range(16):
        if not (cbp >> (block // 4)) & 1:
            continue
        cond = _luma_cbf_conditions(block, nonzero, neighbors)
        costs[block] += code_block_unchecked(coder, 2, blocks[block], cond, False)
    return costs, cbp, nonzero


def code_luma8x8(coder, blocks, neighbors, code_cbp=True):
    cbp = 0
    for quadrant in range(4):
        if any(blocks[quadrant]):
            cbp |= 1 << quadrant
    costs = [0] * 4
    if code_cbp:
        costs = _code_cbp_luma(coder, neighbors, cbp)
    for quadrant in range(4):
        if (cbp >> quadrant) & 1:
            costs[quadrant] += code_block_unchecked(coder, 5, blocks[quadrant], None, False)
    flags = [(cbp >> (block // 4)) & 1 for block in range(16)]
    return costs, cbp, flags


def code_luma16x16(coder, dc_block, ac_blocks, neighbors):
    costs = [code_block_unchecked(coder, 0, dc_block, neighbors.cbf_luma_dc(), False)]
    nonzero = [int(any(block)) for block in ac_blocks]
    cbp = 15 if any(nonzero) else 0
    for block in range(16):
        if cbp:
            cond = _luma_cbf_conditions(block, nonzero, neighbors)
            costs.append(code_block_unchecked(coder, 1, ac_blocks[block], cond, False))
        else:
            costs.append(0)
    return costs, cbp, nonzero, int(any(dc_block))


def chroma_cbp(dc_blocks, ac_blocks):
    if any(any(block) for block in ac_blocks):
        return 2
    if any(any(block) for block in dc_blocks):
        return 1
    return 0


def code_chroma(coder, dc_blocks, ac_blocks, neighbors, chroma422=False, code_cbp=True):
    """dc_blocks = [cb, cr]; ac_blocks = cb blocks then cr blocks, raster in a 2-wide grid."""
    rows = chroma_rows(chroma422)
    per_component = 2 * rows
    cbp = chroma_cbp(dc_blocks, ac_blocks)
    costs = [0] * (2 + 2 * per_component)

    if code_cbp:
        cond_a, cond_b = neighbors.cbp_chroma_terms(0)
        costs[0] += coder.bin_dense(dense(cbp_chroma_ctx(0, cond_a, cond_b)), 1 if cbp else 0)
        if cbp:
            cond_a, cond_b = neighbors.cbp_chroma_terms(1)
            costs[0] += coder.bin_dense(dense(cbp_chroma_ctx(1, cond_a, cond_b)),
                                        1 if cbp == 2 else 0)

    dc_nonzero = [int(any(block)) for block in dc_blocks]
    if cbp:
        for component in range(2):
            cond = neighbors.cbf_chroma_dc(component)
            costs[component] += code_block_unchecked(coder, 3, dc_blocks[component], cond, chroma422)

    ac_nonzero = [int(any(block)) for block in ac_blocks]
    if cbp == 2:
        for component in range(2):
            flags = ac_nonzero[component * per_component:(component + 1) * per_component]
            for block in range(per_component):
                x = block % 2
                y = block // 2
                cond_a = flags[block - 1] if x else neighbors.cbf_chroma_left(component, y)
                cond_b = flags[block - 2] if y else neighbors.cbf_chroma_top(component, x)
                index = component * per_component + block
                costs[2 + index] = code_block_unchecked(coder, 4, ac_blocks[index],
                                                        (cond_a, cond_b), chroma422)
    return costs, cbp, dc_nonzero, ac_nonzero


def code_candidate(coder, neighbors, cand, coeffs, chroma422=False):
    """Codes every block of one candidate with the coder, returns the raw block costs."""
    blocks = split_blocks(cand, coeffs, chroma422)
    kind = candidate_type(cand)
    if kind == INTRA4X4:
        return code_luma4x4(coder, blocks, neighbors)[0]
    if kind == INTRA8X8:
        return code_luma8x8(coder, blocks, neighbors)[0]
    if kind == INTRA16X16:
        return code_luma16x16(coder, blocks[0], blocks[1:], neighbors)[0]
    return code_chroma(coder, blocks[:2], blocks[2:], neighbors, chroma422)[0]


def candidate_accumulators(tables, start_states, neighbors, cand, coeffs, chroma422=False):
    coder = CostCoder(tables, start_states.copy())
    return code_candidate(coder, neighbors, cand, coeffs, chroma422)


def candidate_costs(tables, start_states, neighbors, cand, coeffs, chroma422=False):
    return [saturate(value) for value in
            candidate_accumulators(tables, start_states, neighbors, cand, coeffs, chroma422)]


def candidate_trace(tables, start_states, neighbors, cand, coeffs, chroma422=False):
    """Context-coded bins of a candidate in coding order, as (ctxIdx, value, cost)."""
    coder = TracingCoder(tables, start_states.copy())
    code_candidate(coder, neighbors, cand, coeffs, chroma422)
    return coder.trace
