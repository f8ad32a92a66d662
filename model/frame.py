from dataclasses import dataclass, field

from model.cabac import ContextStates, CostCoder
from model.candidate import NUM_CANDIDATES, code_candidate, saturate
from model.commit import ChosenModes, commit
from model.neighbors import NeighborStore, NeighborTerms, StoredFlags
from model.records import crc32_states, digest_record, result_record


@dataclass
class Macroblock:
    address: int
    first_in_slice: bool
    slice_qp: int
    candidates: list
    chosen: ChosenModes
    serial: int = None


@dataclass
class FrameSource:
    width: int
    height: int
    macroblocks: list = field(default_factory=list)
    chroma422: bool = False
    frame_number: int = 0


@dataclass
class MacroblockResult:
    costs: list
    saturated: bool
    states_after: ContextStates
    stored_flags: StoredFlags
    digest: int
    address: int = 0
    serial: int = 0
    frame_number: int = 0
    accumulators: list = None
    start_states: ContextStates = None
    neighbors: NeighborTerms = None
    chosen: ChosenModes = None

    def result_words(self, seq=0):
        return result_record(seq, self.serial, self.address, self.saturated, self.costs)

    def digest_words(self, drop_count=0):
        return digest_record(self.serial, self.address, self.frame_number, self.chosen,
                             self.stored_flags, self.states_after, drop_count)


class Estimator:
    def __init__(self, tables, width, height, chroma422=False):
        if not 1 <= width <= 80 or not 1 <= height or width * height > 4096:
            raise ValueError(f"frame of {width} x {height} macroblocks not supported")
        self.tables = tables
        self.width = width
        self.height = height
        self.chroma422 = chroma422
        self.neighbors = NeighborStore(width)
        self.states = None
        self.slice_first = None
        self.previous_address = None
        self.serial = 0
        self.frame_number = 0

    def generation(self, mb):
        """G(n) and the neighbor terms of n."""
        if mb.first_in_slice:
            start = ContextStates.from_init(self.tables, mb.slice_qp)
            slice_first = mb.address
        else:
            if self.states is None or self.previous_address is None:
                raise ValueError(f"macroblock {mb.address} continues a slice that never started")
            if mb.address != self.previous_address + 1:
                raise ValueError(f"macroblock {mb.address} does not follow {self.previous_address}")
            start = self.states
            slice_first = self.slice_first
        return start, slice_first, self.neighbors.terms(mb.address, slice_first)

    def macroblock(self, mb):
        if not 0 <= mb.address < self.width * self.height:
            raise ValueError(f"address {mb.address} outside the frame")
        if len(mb.candidates) != NUM_CANDIDATES:
            raise ValueError("26 candidates expected")
        start, slice_first, terms = self.generation(mb)

        accumulators = []
        for cand in range(NUM_CANDIDATES):
            coder = CostCoder(self.tables, start.copy())
            accumulators += code_candidate(coder, terms, cand, mb.candidates[cand], self.chroma422)
        costs = [saturate(value) for value in accumulators]
        saturated = any(value >> 4 > 0xFFFF for value in accumulators)

        states_after, flags = commit(self.tables, start, terms, mb.chosen, mb.candidates,
                                     self.chroma422)
        serial = self.serial if mb.serial is None else mb.serial
        result = MacroblockResult(costs, saturated, states_after, flags, crc32_states(states_after),
                                  mb.address, serial, self.frame_number, accumulators, start,
                                  terms, mb.chosen)

        self.states = states_after
        self.slice_first = slice_first
        self.previous_address = mb.address
        self.neighbors.store(mb.address, flags)
        self.serial = (serial + 1) & 0xFF
        return result

    def frame(self, source):
        if (source.width, source.height, source.chroma422) != (self.width, self.height, self.chroma422):
            raise ValueError("frame geometry differs from the estimator")
        self.frame_number = source.frame_number
        return [self.macroblock(mb) for mb in source.macroblocks]


def run_frame(tables, source):
    return Estimator(tables, source.width, source.height, source.chroma422).frame(source)
