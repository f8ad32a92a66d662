import math
import types

import model.cabac
import model.candidate
import model.commit
import model.neighbors

DENSE_COUNT = 237
CBF_OFFSET = (0, 4, 8, 12, 16)
MAP_OFFSET = (0, 15, 29, 44, 47)
LEVEL_OFFSET = (0, 10, 20, 30, 39)
SIG8X8 = (
    0, 1, 2, 3, 4, 5, 5, 4, 4, 3, 3, 4, 4, 4, 5, 5,
    4, 4, 4, 4, 3, 3, 6, 7, 7, 7, 8, 9, 10, 9, 8, 7,
    7, 6, 11, 12, 13, 11, 6, 7, 8, 9, 14, 10, 9, 8, 6, 11,
    12, 13, 11, 6, 9, 14, 10, 9, 11, 12, 13, 11, 14, 10, 12)
LAST8X8 = (
    0, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2,
    3, 3, 3, 3, 3, 3, 3, 3, 4, 4, 4, 4, 4, 4, 4, 4,
    5, 5, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7, 8, 8, 8)
FLAG_FIELDS = ('luma_right', 'luma_bottom', 'luma_dc', 'cb_dc', 'cr_dc', 'cb_right', 'cr_right',
               'cb_bottom', 'cr_bottom', 'cbp_luma', 'cbp_chroma')

# luma4x4BlkIdx to (column, row) in 4x4 units
LUMA_POSITION = [(2 * (k // 4 % 2) + k % 2, 2 * (k // 8) + k % 4 // 2) for k in range(16)]
LUMA_INDEX = {position: k for k, position in enumerate(LUMA_POSITION)}


def formula_tables():
    alpha = (0.01875 / 0.5) ** (1 / 63)
    next_mps, next_lps, cost_mps, cost_lps = [], [], [], []
    for sigma in range(64):
        p = 0.5 * alpha ** sigma
        p_next = alpha * p + (1 - alpha)
        value = math.floor(math.log(p_next / 0.5) / math.log(alpha) + 0.5)
        next_lps.append(min(max(value, 0), 62))
        next_mps.append(min(sigma + 1, 62))
        cost_mps.append(math.floor(-math.log2(1 - p) * 256 + 0.5))
        cost_lps.append(math.floor(-math.log2(p) * 256 + 0.5))
    next_lps[63] = next_lps[62]
    next_mps[63] = next_mps[62]
    return types.SimpleNamespace(next_mps=next_mps, next_lps=next_lps, cost_mps=cost_mps, cost_lps=cost_lps)


def dense_of(ctx):
    assert 73 <= ctx <= 275 or 402 <= ctx <= 435, ctx
    return ctx - 73 if ctx <= 275 else ctx - 402 + 203


def state(mps, sigma):
    return (mps << 6) | sigma


class RefCoder:
    """bin-by-bin cost and state tracking, written from the table rules alone"""

    def __init__(self, tables, states):
        self.tables = tables
        self.states = list(states)
        self.bins = []

    def bin(self, ctx, value):
        d = dense_of(ctx)
        mps, sigma = self.states[d] >> 6, self.states[d] & 63
        self.bins.append((ctx, value))
        if value == mps:
            cost = self.tables.cost_mps[sigma]
            sigma = self.tables.next_mps[sigma]
        else:
            cost = self.tables.cost_lps[sigma]
            if sigma == 0:
                mps = 1 - mps
            sigma = self.tables.next_lps[sigma]
        self.states[d] = state(mps, sigma)
        return cost

    def run(self, bins):
        return sum(self.bin(ctx, value) for ctx, value in bins)


def sig_ctx(cat, idx, chroma422=False):
    if cat == 5:
        return 402 + SIG8X8[idx]
    if cat == 3:
        return 105 + 44 + min(idx // (2 if chroma422 else 1), 2)
    return 105 + MAP_OFFSET[cat] + idx


def last_ctx(cat, idx, chroma422=False):
    if cat == 5:
        return 417 + LAST8X8[idx]
    if cat == 3:
        return 166 + 44 + min(idx // (2 if chroma422 else 1), 2)
    return 166 + MAP_OFFSET[cat] + idx


def level_ctx(cat, bin_index, eq1, gt1):
    if bin_index == 0:
        inc = 0 if gt1 else min(4, 1 + eq1)
    else:
        inc = 5 + min(4 - (1 if cat == 3 else 0), gt1)
    return (426 if cat == 5 else 227 + LEVEL_OFFSET[cat]) + inc


def golomb_bits(value):
    return 2 * (value + 1).bit_length() - 1


def ref_block(coder, cat, coeffs, cbf_cond=None, chroma422=False):
    """codes one block, returns its cost in 1/256 bit"""
    cost = 0
    nonzero = [i for i, c in enumerate(coeffs) if c]
    if cbf_cond is not None:
        a, b = cbf_cond
        cost += coder.bin(85 + CBF_OFFSET[cat] + a + 2 * b, 1 if nonzero else 0)
    if not nonzero:
        return cost
    last = nonzero[-1]
    for i in range(len(coeffs) - 1):
        significant = 1 if coeffs[i] else 0
        cost += coder.bin(sig_ctx(cat, i, chroma422), significant)
        if significant:
            cost += coder.bin(last_ctx(cat, i, chroma422), 1 if i == last else 0)
            if i == last:
                break
    eq1 = gt1 = 0
    for i in reversed(nonzero):
        level = abs(coeffs[i]) - 1
        prefix = min(level, 14)
        for b in range(prefix + (1 if prefix < 14 else 0)):
            cost += coder.bin(level_ctx(cat, b, eq1, gt1), 1 if b < prefix else 0)
        if level >= 14:
            cost += 256 * golomb_bits(level - 14)
        cost += 256
        if level == 0:
            eq1 += 1
        else:
            gt1 += 1
    return cost


def empty_flags():
    return {name: 0 for name in FLAG_FIELDS}


def split_candidate(cand, coeffs, chroma422=False):
    """returns the blocks of a candidate in coding order"""
    if cand <= 8:
        return [coeffs[16 * k:16 * k + 16] for k in range(16)]
    if cand <= 17:
        return [coeffs[64 * k:64 * k + 64] for k in range(4)]
    if cand <= 21:
        return [coeffs[:16]] + [coeffs[16 + 15 * k:31 + 15 * k] for k in range(16)]
    dc = 8 if chroma422 else 4
    ac = 8 if chroma422 else 4
    blocks = [coeffs[:dc], coeffs[dc:2 * dc]]
    blocks += [coeffs[2 * dc + 15 * k:2 * dc + 15 * k + 15] for k in range(2 * ac)]
    return blocks


def candidate_length(cand, chroma422=False):
    return 256 if cand < 22 or chroma422 else 128


def block_count(cand, chroma422=False):
    if cand <= 8:
        return 16
    if cand <= 17:
        return 4
    if cand <= 21:
        return 17
    return 18 if chroma422 else 10


class RefNeighbors:
    def __init__(self, left=None, top=None):
        self.left = left
        self.top = top

    def flag(self, side, name, bit=None):
        flags = self.left if side == 'left' else self.top
        value = flags[name]
        return value if bit is None else (value >> bit) & 1


def _cbp_luma_bins(coder, nb, bits, costs, first_block):
    # sources per quadrant: an internal quadrant, or the neighbor macroblock and its quadrant
    sources = {0: (('left', 1), ('top', 2)), 1: (0, ('top', 3)), 2: (('left', 3), 0), 3: (2, 1)}
    for q in range(4):
        terms = []
        for source in sources[q]:
            if isinstance(source, int):
                terms.append(1 - bits[source])
            else:
                side, quadrant = source
                flags = nb.left if side == 'left' else nb.top
                terms.append(0 if flags is None else 1 - ((flags['cbp_luma'] >> quadrant) & 1))
        cost = coder.bin(73 + terms[0] + 2 * terms[1], bits[q])
        if costs is not None:
            costs[first_block(q)] += cost


def _luma_cbf_terms(nb, nonzero_at, k):
    column, row = LUMA_POSITION[k]
    if column > 0:
        a = nonzero_at(LUMA_INDEX[(column - 1, row)])
    else:
        a = 1 if nb.left is None else nb.flag('left', 'luma_right', row)
    if row > 0:
        b = nonzero_at(LUMA_INDEX[(column, row - 1)])
    else:
        b = 1 if nb.top is None else nb.flag('top', 'luma_bottom', column)
    return a, b


def ref_luma(coder, nb, partition, blocks, costs=None):
    """codes luma blocks of one partition (0 4x4, 1 8x8, 2 16x16)"""
    nonzero = [1 if any(block) else 0 for block in blocks]
    if partition == 0:
        bits = [1 if any(nonzero[4 * q:4 * q + 4]) else 0 for q in range(4)]
        _cbp_luma_bins(coder, nb, bits, costs, lambda q: 4 * q)
        for k in range(16):
            if not bits[k // 4]:
                continue
            cost = ref_block(coder, 2, blocks[k], _luma_cbf_terms(nb, lambda j: nonzero[j], k))
            if costs is not None:
                costs[k] += cost
        return
    if partition == 1:
        bits = nonzero
        _cbp_luma_bins(coder, nb, bits, costs, lambda q: q)
        for k in range(4):
            if bits[k]:
                cost = ref_block(coder, 5, blocks[k])
                if costs is not None:
                    costs[k] += cost
        return
    a = 1 if nb.left is None else nb.flag('left', 'luma_dc')
    b = 1 if nb.top is None else nb.flag('top', 'luma_dc')
    cost = ref_block(coder, 0, blocks[0], (a, b))
    if costs is not None:
        costs[0] += cost
    ac = nonzero[1:]
    if any(ac):
        for k in range(16):
            cost = ref_block(coder, 1, blocks[1 + k], _luma_cbf_terms(nb, lambda j: ac[j], k))
            if costs is not None:
                costs[1 + k] += cost


def chroma_cbp(blocks):
    if any(any(block) for block in blocks[2:]):
        return 2
    return 1 if any(blocks[0]) or any(blocks[1]) else 0


def ref_chroma(coder, nb, blocks, chroma422=False, costs=None, code_cbp=True):
    cbp = chroma_cbp(blocks)
    if code_cbp:
        terms = [0 if flags is None else (1 if flags['cbp_chroma'] != 0 else 0) for flags in (nb.left, nb.top)]
        cost = coder.bin(77 + terms[0] + 2 * terms[1], 1 if cbp else 0)
        if cbp:
            terms = [0 if flags is None else (1 if flags['cbp_chroma'] == 2 else 0) for flags in (nb.left, nb.top)]
            cost += coder.bin(81 + terms[0] + 2 * terms[1], 1 if cbp == 2 else 0)
        if costs is not None:
            costs[0] += cost
    if cbp == 0:
        return
    for component, name in enumerate(('cb', 'cr')):
        a = 1 if nb.left is None else nb.flag('left', name + '_dc')
        b = 1 if nb.top is None else nb.flag('top', name + '_dc')
        cost = ref_block(coder, 3, blocks[component], (a, b), chroma422)
        if costs is not None:
            costs[component] += cost
    if cbp != 2:
        return
    count = 8 if chroma422 else 4
    for component, name in enumerate(('cb', 'cr')):
        ac = blocks[2 + count * component:2 + count * component + count]
        for k in range(count):
            column, row = k % 2, k // 2
            if column > 0:
                a = 1 if any(ac[k - 1]) else 0
            else:
                a = 1 if nb.left is None else nb.flag('left', name + '_right', row)
            if row > 0:
                b = 1 if any(ac[k - 2]) else 0
            else:
                b = 1 if nb.top is None else nb.flag('top', name + '_bottom', column)
            cost = ref_block(coder, 4, ac[k], (a, b))
            if costs is not None:
                costs[2 + count * component + k] += cost


def ref_candidate(tables, states, nb, cand, coeffs, chroma422=False):
    """returns (accumulators, states after, bins)"""
    coder = RefCoder(tables, states)
    blocks = split_candidate(cand, coeffs, chroma422)
    costs = [0] * len(blocks)
    if cand < 22:
        ref_luma(coder, nb, 0 if cand <= 8 else 1 if cand <= 17 else 2, blocks, costs)
    else:
        ref_chroma(coder, nb, blocks, chroma422, costs)
    return costs, coder.states, coder.bins


def saturate(accumulator):
    return min(accumulator >> 4, 65535)


def ref_commit(tables, states, nb, chosen, candidates, chroma422=False):
    """chosen = (partition, chroma mode, luma mode or list of modes); returns (states, flags)"""
    partition, chroma_mode, modes = chosen
    coder = RefCoder(tables, states)
    flags = empty_flags()
    if partition == 0:
        blocks = [split_candidate(modes[k], candidates[modes[k]])[k] for k in range(16)]
    elif partition == 1:
        blocks = [split_candidate(9 + modes[k], candidates[9 + modes[k]])[k] for k in range(4)]
    else:
        blocks = split_candidate(18 + modes, candidates[18 + modes])
    ref_luma(coder, nb, partition, blocks)
    nonzero = [1 if any(block) else 0 for block in blocks]
    if partition == 0:
        at = lambda column, row: nonzero[LUMA_INDEX[(column, row)]]
        flags['cbp_luma'] = sum((1 if any(nonzero[4 * q:4 * q + 4]) else 0) << q for q in range(4))
    elif partition == 1:
        at = lambda column, row: nonzero[(row // 2) * 2 + column // 2]
        flags['cbp_luma'] = sum(nonzero[q] << q for q in range(4))
    else:
        at = lambda column, row: nonzero[1 + LUMA_INDEX[(column, row)]]
        flags['luma_dc'] = nonzero[0]
        flags['cbp_luma'] = 15 if any(nonzero[1:]) else 0
    flags['luma_right'] = sum(at(3, row) << row for row in range(4))
    flags['luma_bottom'] = sum(at(column, 3) << column for column in range(4))
    chroma = split_candidate(22 + chroma_mode, candidates[22 + chroma_mode], chroma422)
    ref_chroma(coder, nb, chroma, chroma422, code_cbp=(partition != 2))
    flags['cbp_chroma'] = chroma_cbp(chroma)
    count = 8 if chroma422 else 4
    rows = count // 2
    for component, name in enumerate(('cb', 'cr')):
        ac = [1 if any(block) else 0 for block in chroma[2 + count * component:2 + count * (component + 1)]]
        flags[name + '_dc'] = 1 if any(chroma[component]) else 0
        flags[name + '_right'] = sum(ac[2 * row + 1] << row for row in range(rows))
        flags[name + '_bottom'] = sum(ac[2 * (rows - 1) + column] << column for column in range(2))
    return coder.states, flags


def random_candidate(rng, cand, chroma422=False, occupancy=0.25, zero_blocks=0.3, big=0.05):
    blocks = split_candidate(cand, list(range(candidate_length(cand, chroma422))), chroma422)
    values = [0] * candidate_length(cand, chroma422)
    for block in blocks:
        if rng.random() < zero_blocks:
            continue
        for index in block:
            if rng.random() < occupancy:
                magnitude = rng.choice((1, 1, 1, 2, 2, 3, 5, 9)) if rng.random() > big else rng.randint(10, 40)
                values[index] = magnitude if rng.random() < 0.5 else -magnitude
    return values


def random_macroblock(rng, chroma422=False, **options):
    return [random_candidate(rng, cand, chroma422, **options) for cand in range(26)]


def random_states(rng):
    return [state(rng.randint(0, 1), rng.randint(0, 62)) for _ in range(DENSE_COUNT)]


def spread_states():
    """distinct neighboring contexts get distinct states, so a wrong ctxIdx shows up in the cost"""
    return [state((d // 7) % 2, (d * 29 + 11) % 63) for d in range(DENSE_COUNT)]


def uniform_states(mps, sigma):
    return [state(mps, sigma)] * DENSE_COUNT


def random_flags(rng, chroma422=False):
    flags = {name: rng.randint(0, 1) for name in ('luma_dc', 'cb_dc', 'cr_dc')}
    flags['luma_right'] = rng.randint(0, 15)
    flags['luma_bottom'] = rng.randint(0, 15)
    for name in ('cb', 'cr'):
        flags[name + '_right'] = rng.randint(0, 15 if chroma422 else 3)
        flags[name + '_bottom'] = rng.randint(0, 3)
    flags['cbp_luma'] = rng.randint(0, 15)
    flags['cbp_chroma'] = rng.randint(0, 2)
    return flags


# adapters to the model's published interface

def model_states(values):
    return model.cabac.ContextStates(list(values))


def states_list(states):
    if hasattr(states, 'states'):
        return [int(v) for v in states.states]
    return [int(v) for v in states]


def model_flags(flags):
    return model.neighbors.StoredFlags(**flags)


def flags_dict(stored):
    return {name: int(getattr(stored, name)) for name in FLAG_FIELDS}


def model_neighbors(nb):
    left = None if nb.left is None else model_flags(nb.left)
    top = None if nb.top is None else model_flags(nb.top)
    return model.neighbors.NeighborTerms(nb.left is not None, left, nb.top is not None, top)


def model_costs(tables, states, nb, cand, coeffs, chroma422=False):
    return list(model.candidate.candidate_costs(tables, model_states(states), model_neighbors(nb), cand,
                                                list(coeffs), chroma422=chroma422))


def model_accumulators(tables, states, nb, cand, coeffs, chroma422=False):
    return list(model.candidate.candidate_accumulators(tables, model_states(states), model_neighbors(nb), cand,
                                                       list(coeffs), chroma422=chroma422))


def model_chosen(partition, chroma_mode, modes):
    v0 = partition | (chroma_mode << 2) | ((modes << 4) if partition == 2 else 0)
    values = [v0, 0, 0, 0, 0, 0]
    if partition in (0, 1):
        for k, mode in enumerate(modes):
            values[1 + k // 4] |= mode << (4 * (k % 4))
    return values


def model_commit(tables, states, nb, chosen, candidates, chroma422=False):
    modes = model.commit.ChosenModes.from_values(model_chosen(*chosen))
    result_states, stored = model.commit.commit(tables, model_states(states), model_neighbors(nb), modes,
                                                candidates, chroma422=chroma422)
    return states_list(result_states), flags_dict(stored)




def hand_costs(tables, states, sequence, blocks):
    """sequence of (block, ctxIdx, value) or (block, 'bypass', bits); returns (accumulators, states)"""
    coder = RefCoder(tables, states)
    costs = [0] * blocks
    for block, ctx, value in sequence:
        costs[block] += 256 * value if ctx == 'bypass' else coder.bin(ctx, value)
    return costs, coder.states


def model_coder(tables, states):
    return model.cabac.CostCoder(tables, model_states(states))


def coder_states(coder):
    return states_list(coder.states)
