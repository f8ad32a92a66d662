from dataclasses import dataclass, field

from model.cabac import CostCoder
from model.candidate import (BOTTOM_ROW, INTRA4X4, INTRA8X8, INTRA16X16, RIGHT_COLUMN,
                             chroma_rows, code_chroma, code_luma4x4, code_luma8x8,
                             code_luma16x16, split_blocks)
from model.neighbors import StoredFlags


@dataclass
class ChosenModes:
    partition: int = INTRA4X4
    chroma_mode: int = 0
    mode16: int = 0
    luma_modes: list = field(default_factory=lambda: [0] * 16)

    def __post_init__(self):
        self.luma_modes = list(self.luma_modes) + [0] * (16 - len(self.luma_modes))
        if self.partition not in (INTRA4X4, INTRA8X8, INTRA16X16):
            raise ValueError(f"partition {self.partition} out of range")
        if not 0 <= self.chroma_mode <= 3:
            raise ValueError(f"chroma mode {self.chroma_mode} out of range")
        if len(self.luma_modes) != 16:
            raise ValueError("16 luma mode fields expected")
        if self.partition == INTRA16X16:
            if not 0 <= self.mode16 <= 3:
                raise ValueError(f"16x16 mode {self.mode16} out of range")
            used = 0
        else:
            if self.mode16:
                raise ValueError("16x16 mode field must be zero")
            used = 16 if self.partition == INTRA4X4 else 4
        for block, mode in enumerate(self.luma_modes):
            if block < used and not 0 <= mode <= 8:
                raise ValueError(f"luma mode {mode} of block {block} out of range")
            if block >= used and mode:
                raise ValueError(f"luma mode field {block} must be zero")

    def values(self):
        """The six 16-bit values v0..v5 of the chosen-modes payload."""
        result = [self.partition | self.chroma_mode << 2 | self.mode16 << 4]
        for group in range(4):
            value = 0
            for position in range(4):
                value |= self.luma_modes[4 * group + position] << (4 * position)
            result.append(value)
        return result + [0]

    @classmethod
    def from_values(cls, values):
        if len(values) != 6:
            raise ValueError("six values expected")
        v0 = values[0]
        if v0 & ~0xFF or values[5]:
            raise ValueError("reserved chosen-modes bits set")
        modes = [(values[1 + block // 4] >> (4 * (block % 4))) & 15 for block in range(16)]
        return cls(v0 & 3, (v0 >> 2) & 3, (v0 >> 4) & 15, modes)

    def luma_candidates(self):
        """Candidate number of every luma block the commit codes, in block order."""
        if self.partition == INTRA4X4:
            return list(self.luma_modes)
        if self.partition == INTRA8X8:
            return [9 + mode for mode in self.luma_modes[:4]]
        return [18 + self.mode16]

    def chroma_candidate(self):
        return 22 + self.chroma_mode

    def candidates(self):
        """Set of candidate numbers named by the record (commit start condition)."""
        return set(self.luma_candidates()) | {self.chroma_candidate()}


def commit(tables, start_states, neighbors, chosen, candidates_coeffs, chroma422=False):
    """Codes the chosen blocks from G(n); returns (S(n), stored flags of n)."""
    if not isinstance(chosen, ChosenModes):
        chosen = ChosenModes.from_values(list(chosen))
    states = start_states.copy()
    coder = CostCoder(tables, states)
    flags = StoredFlags()

    if chosen.partition == INTRA4X4:
        blocks = [split_blocks(cand, candidates_coeffs[cand])[block]
                  for block, cand in enumerate(chosen.luma_candidates())]
        _, cbp, nonzero = code_luma4x4(coder, blocks, neighbors)
    elif chosen.partition == INTRA8X8:
        blocks = [split_blocks(cand, candidates_coeffs[cand])[block]
                  for block, cand in enumerate(chosen.luma_candidates())]
        _, cbp, nonzero = code_luma8x8(coder, blocks, neighbors)
    else:
        cand = chosen.luma_candidates()[0]
        blocks = split_blocks(cand, candidates_coeffs[cand])
        _, cbp, nonzero, flags.luma_dc = code_luma16x16(coder, blocks[0], blocks[1:], neighbors)
    flags.cbp_luma = cbp
    flags.luma_right = sum(nonzero[block] << row for row, block in enumerate(RIGHT_COLUMN))
    flags.luma_bottom = sum(nonzero[block] << column for column, block in enumerate(BOTTOM_ROW))

    cand = chosen.chroma_candidate()
    blocks = split_blocks(cand, candidates_coeffs[cand], chroma422)
    _, cbp_chroma, dc_nonzero, ac_nonzero = code_chroma(coder, blocks[:2], blocks[2:], neighbors,
                                                        chroma422, code_cbp=chosen.partition != INTRA16X16)
    flags.cbp_chroma = cbp_chroma
    flags.cb_dc, flags.cr_dc = dc_nonzero
    rows = chroma_rows(chroma422)
    per_component = 2 * rows
    for component, name in enumerate(("cb", "cr")):
        ac = ac_nonzero[component * per_component:(component + 1) * per_component]
        setattr(flags, name + "_right", sum(ac[2 * row + 1] << row for row in range(rows)))
        setattr(flags, name + "_bottom", ac[per_component - 2] | ac[per_component - 1] << 1)
    return states, flags
