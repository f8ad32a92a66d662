from dataclasses import dataclass


@dataclass
class StoredFlags:
    luma_right: int = 0
    luma_bottom: int = 0
    luma_dc: int = 0
    cb_dc: int = 0
    cr_dc: int = 0
    cb_right: int = 0
    cr_right: int = 0
    cb_bottom: int = 0
    cr_bottom: int = 0
    cbp_luma: int = 0
    cbp_chroma: int = 0

    # field, low bit, width
    LAYOUT = (
        ("luma_right", 0, 4),
        ("luma_bottom", 4, 4),
        ("cb_right", 8, 4),
        ("cr_right", 12, 4),
        ("cb_bottom", 16, 2),
        ("cr_bottom", 18, 2),
        ("luma_dc", 20, 1),
        ("cb_dc", 21, 1),
        ("cr_dc", 22, 1),
        ("cbp_luma", 24, 4),
        ("cbp_chroma", 28, 2),
    )

    def pack(self):
        word = 0
        for name, low, width in self.LAYOUT:
            value = getattr(self, name)
            if not 0 <= value < (1 << width):
                raise ValueError(f"{name} = {value} does not fit {width} bits")
            word |= value << low
        return word

    @classmethod
    def unpack(cls, word):
        return cls(**{name: (word >> low) & ((1 << width) - 1) for name, low, width in cls.LAYOUT})

    def left_half(self):
        return self._half(self.luma_right, self.cb_right, self.cr_right)

    def top_half(self):
        return self._half(self.luma_bottom, self.cb_bottom, self.cr_bottom)

    def _half(self, luma, cb, cr):
        return (1 | luma << 1 | self.luma_dc << 5 | self.cb_dc << 6 | self.cr_dc << 7
                | cb << 8 | cr << 12 | self.cbp_luma << 16 | self.cbp_chroma << 20)


@dataclass
class NeighborTerms:
    left_avail: bool = False
    left: StoredFlags = None
    top_avail: bool = False
    top: StoredFlags = None

    def __post_init__(self):
        if self.left_avail and self.left is None:
            raise ValueError("available left neighbor needs its flags")
        if self.top_avail and self.top is None:
            raise ValueError("available top neighbor needs its flags")

    def pack(self):
        left = self.left.left_half() if self.left_avail else 0
        top = self.top.top_half() if self.top_avail else 0
        return left | top << 24

    @classmethod
    def unpack(cls, word):
        terms = cls()
        for side, half in (("left", word & 0xFFFFFF), ("top", word >> 24)):
            if not half & 1:
                continue
            flags = StoredFlags(luma_dc=(half >> 5) & 1, cb_dc=(half >> 6) & 1,
                                cr_dc=(half >> 7) & 1, cbp_luma=(half >> 16) & 15,
                                cbp_chroma=(half >> 20) & 3)
            if side == "left":
                flags.luma_right = (half >> 1) & 15
                flags.cb_right = (half >> 8) & 15
                flags.cr_right = (half >> 12) & 15
                terms.left_avail, terms.left = True, flags
            else:
                flags.luma_bottom = (half >> 1) & 15
                flags.cb_bottom = (half >> 8) & 3
                flags.cr_bottom = (half >> 12) & 3
                terms.top_avail, terms.top = True, flags
        return terms

    # condition terms per syntax element, defaults applied

    def cbf_luma_left(self, row):
        return (self.left.luma_right >> row) & 1 if self.left_avail else 1

    def cbf_luma_top(self, column):
        return (self.top.luma_bottom >> column) & 1 if self.top_avail else 1

    def cbf_luma_dc(self):
        left = self.left.luma_dc if self.left_avail else 1
        top = self.top.luma_dc if self.top_avail else 1
        return left, top

    def cbf_chroma_dc(self, component):
        name = "cr_dc" if component else "cb_dc"
        left = getattr(self.left, name) if self.left_avail else 1
        top = getattr(self.top, name) if self.top_avail else 1
        return left, top

    def cbf_chroma_left(self, component, row):
        if not self.left_avail:
            return 1
        return ((self.left.cr_right if component else self.left.cb_right) >> row) & 1

    def cbf_chroma_top(self, component, column):
        if not self.top_avail:
            return 1
        return ((self.top.cr_bottom if component else self.top.cb_bottom) >> column) & 1

    def cbp_luma_left(self, quadrant):
        return int(self.left_avail and not (self.left.cbp_luma >> quadrant) & 1)

    def cbp_luma_top(self, quadrant):
        return int(self.top_avail and not (self.top.cbp_luma >> quadrant) & 1)

    def cbp_chroma_terms(self, bin_idx):
        def term(avail, flags):
            if not avail:
                return 0
            return int(flags.cbp_chroma != 0) if bin_idx == 0 else int(flags.cbp_chroma == 2)
        return term(self.left_avail, self.left), term(self.top_avail, self.top)


def availability(addr, slice_first, width):
    """(left available, top available) of macroblock addr in a slice starting at slice_first."""
    if addr < slice_first:
        raise ValueError("macroblock lies before its slice")
    left = addr % width != 0 and addr - 1 >= slice_first
    top = addr - width >= slice_first
    return left, top


class NeighborStore:
    """Left register and line store of stored flags, as the commit unit keeps them."""

    def __init__(self, width):
        self.width = width
        self.left = StoredFlags()
        self.line = [StoredFlags() for _ in range(width)]

    def terms(self, addr, slice_first):
        left_avail, top_avail = availability(addr, slice_first, self.width)
        return NeighborTerms(left_avail, self.left if left_avail else None,
                             top_avail, self.line[addr % self.width] if top_avail else None)

    def store(self, addr, flags):
        self.left = flags
        self.line[addr % self.width] = flags
