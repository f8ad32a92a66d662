from model.contexts import NUM_CONTEXTS, ctxidx, dense

BYPASS_COST = 256

# ctxIdx to dense number, -1 where unused
DENSE_OF = [-1] * 436
for _index in list(range(73, 276)) + list(range(402, 436)):
    DENSE_OF[_index] = dense(_index)


class ContextStates:
    __slots__ = ("values",)

    def __init__(self, values=None):
        if values is None:
            self.values = [0] * NUM_CONTEXTS
        else:
            self.values = [int(value) for value in values]
            if len(self.values) != NUM_CONTEXTS:
                raise ValueError(f"{NUM_CONTEXTS} states expected")
            for value in self.values:
                if not 0 <= value < 128:
                    raise ValueError(f"state {value:#x} is not 7 bits")

    @classmethod
    def from_init(cls, tables, qp):
        if not 0 <= qp <= 51:
            raise ValueError(f"slice QP {qp} out of range")
        states = cls()
        states.values = list(tables.init[qp])
        return states

    def copy(self):
        states = ContextStates()
        states.values = list(self.values)
        return states

    def __len__(self):
        return NUM_CONTEXTS

    def __iter__(self):
        return iter(self.values)

    def __getitem__(self, dense_index):
        return self.values[dense_index]

    def __setitem__(self, dense_index, value):
        self.values[dense_index] = value

    def __eq__(self, other):
        if isinstance(other, ContextStates):
            return self.values == other.values
        return NotImplemented

    def __repr__(self):
        return f"ContextStates({self.values!r})"

    def state(self, ctxidx):
        value = self.values[DENSE_OF[ctxidx]]
        return value >> 6, value & 63

    def to_bytes(self):
        return bytes(self.values)


class CostCoder:
    def __init__(self, tables, states):
        self.tables = tables
        self.states = states
        self._values = states.values
        self._next_mps = tables.next_mps
        self._next_lps = tables.next_lps
        self._cost_mps = tables.cost_mps
        self._cost_lps = tables.cost_lps

    def bin(self, ctxidx, value):
        index = DENSE_OF[ctxidx] if 0 <= ctxidx < len(DENSE_OF) else -1
        if index < 0:
            raise ValueError(f"ctxIdx {ctxidx} is not used by the estimator")
        return self.bin_dense(index, 1 if value else 0)

    def bin_dense(self, index, value):
        values = self._values
        state = values[index]
        sigma = state & 63
        mps = state >> 6
        if value == mps:
            values[index] = (state & 64) | self._next_mps[sigma]
            return self._cost_mps[sigma]
        if sigma == 0:
            mps = 1 - mps
        values[index] = (mps << 6) | self._next_lps[sigma]
        return self._cost_lps[sigma]

    def bypass(self, n=1):
        if n < 0:
            raise ValueError("bypass count is non-negative")
        return BYPASS_COST * n


class TracingCoder(CostCoder):
    """Cost coder that also records every context-coded bin as (ctxIdx, value, cost)."""

    def __init__(self, tables, states):
        super().__init__(tables, states)
        self.trace = []

    def bin_dense(self, index, value):
        cost = super().bin_dense(index, value)
        self.trace.append((ctxidx(index), value, cost))
        return cost
