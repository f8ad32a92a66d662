import math
import random
import zlib

NUM_CONTEXTS = 237
NUM_QP = 52
NUM_SIGMA = 64

MAGIC = 0x47435442
VERSION = 0x00000001
DATA_WORDS = NUM_SIGMA + NUM_SIGMA + NUM_QP * NUM_CONTEXTS

SIGMA_MIN_PROBABILITY = 0.01875
DEFAULT_SEED = 2026


class Tables:
    def __init__(self, next_mps, next_lps, cost_mps, cost_lps, init, m=None, n=None):
        self.next_mps = list(next_mps)
        self.next_lps = list(next_lps)
        self.cost_mps = list(cost_mps)
        self.cost_lps = list(cost_lps)
        self.init = [list(row) for row in init]
        self.m = None if m is None else list(m)
        self.n = None if n is None else list(n)
        self._check()

    def _check(self):
        for name in ("next_mps", "next_lps", "cost_mps", "cost_lps"):
            if len(getattr(self, name)) != NUM_SIGMA:
                raise ValueError(f"{name} needs {NUM_SIGMA} entries")
        for sigma in range(NUM_SIGMA):
            if not (0 <= self.next_mps[sigma] <= 62 and 0 <= self.next_lps[sigma] <= 62):
                raise ValueError(f"transition out of range at sigma {sigma}")
            if not (0 <= self.cost_mps[sigma] < 4096 and 0 <= self.cost_lps[sigma] < 4096):
                raise ValueError(f"cost out of range at sigma {sigma}")
        if len(self.init) != NUM_QP or any(len(row) != NUM_CONTEXTS for row in self.init):
            raise ValueError("init needs 52 x 237 entries")
        for row in self.init:
            for state in row:
                if not 0 <= state < 128 or (state & 63) > 62:
                    raise ValueError(f"init state {state:#x} out of range")

    def __eq__(self, other):
        if not isinstance(other, Tables):
            return NotImplemented
        return (self.next_mps == other.next_mps and self.next_lps == other.next_lps
                and self.cost_mps == other.cost_mps and self.cost_lps == other.cost_lps
                and self.init == other.init)

    def data_words(self):
        words = [(self.next_mps[s] << 8) | self.next_lps[s] for s in range(NUM_SIGMA)]
        words += [(self.cost_lps[s] << 16) | self.cost_mps[s] for s in range(NUM_SIGMA)]
        for row in self.init:
            words += row
        return words


def round_half_up(value):
    return math.floor(value + 0.5)


def probability(sigma):
    alpha = (SIGMA_MIN_PROBABILITY / 0.5) ** (1.0 / 63.0)
    return 0.5 * alpha ** sigma


def transition_tables():
    alpha = (SIGMA_MIN_PROBABILITY / 0.5) ** (1.0 / 63.0)
    next_mps = [min(sigma + 1, 62) for sigma in range(NUM_SIGMA)]
    next_lps = []
    for sigma in range(NUM_SIGMA):
        p = probability(sigma)
        p_after = alpha * p + (1.0 - alpha)
        target = round_half_up(math.log(p_after / 0.5) / math.log(alpha))
        next_lps.append(min(max(target, 0), 62))
    next_mps[63] = next_mps[62]
    next_lps[63] = next_lps[62]
    return next_mps, next_lps


def cost_tables():
    cost_mps = []
    cost_lps = []
    for sigma in range(NUM_SIGMA):
        p = probability(sigma)
        cost_mps.append(round_half_up(-math.log2(1.0 - p) * 256.0))
        cost_lps.append(round_half_up(-math.log2(p) * 256.0))
    return cost_mps, cost_lps


def init_state(m, n, qp):
    pre = min(max(((m * qp) >> 4) + n, 1), 126)
    if pre <= 63:
        return 63 - pre
    return 64 | (pre - 64)


def init_tables(m, n):
    return [[init_state(m[c], n[c], qp) for c in range(NUM_CONTEXTS)] for qp in range(NUM_QP)]


def synthetic_init_parameters(seed=DEFAULT_SEED):
    rng = random.Random(seed)
    m = []
    n = []
    for _ in range(NUM_CONTEXTS):
        m.append(rng.randint(-40, 40))
        n.append(rng.randint(0, 127))
    return m, n


def generate(seed=DEFAULT_SEED):
    next_mps, next_lps = transition_tables()
    cost_mps, cost_lps = cost_tables()
    m, n = synthetic_init_parameters(seed)
    return Tables(next_mps, next_lps, cost_mps, cost_lps, init_tables(m, n), m, n)


def table_crc(data):
    return zlib.crc32(b"".join(word.to_bytes(4, "big") for word in data)) & 0xFFFFFFFF


def table_file_words(tables):
    data = tables.data_words()
    return [MAGIC, VERSION, len(data)] + data + [table_crc(data)]


def write_table_file(tables, path, comment=None):
    lines = []
    for text in (comment or "").splitlines():
        lines.append(f"# {text}".rstrip())
    lines.append("# words: magic, version, count, 64 transition, 64 cost, 52 x 237 init, crc-32")
    lines += [f"{word:08x}" for word in table_file_words(tables)]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def parse_table_words(words):
    if len(words) < 4:
        raise ValueError("table file too short")
    if words[0] != MAGIC:
        raise ValueError(f"bad magic {words[0]:#010x}")
    if words[1] != VERSION:
        raise ValueError(f"unknown version {words[1]:#x}")
    if words[2] != DATA_WORDS:
        raise ValueError(f"count {words[2]} is not {DATA_WORDS}")
    if len(words) != 3 + DATA_WORDS + 1:
        raise ValueError(f"file has {len(words) - 4} data words, header says {words[2]}")
    data = words[3:3 + DATA_WORDS]
    if table_crc(data) != words[-1]:
        raise ValueError("table crc mismatch")

    transition = data[:NUM_SIGMA]
    cost = data[NUM_SIGMA:2 * NUM_SIGMA]
    init_words = data[2 * NUM_SIGMA:]
    for word in transition:
        if word & ~0x3F3F:
            raise ValueError(f"reserved bits set in transition word {word:#010x}")
    for word in cost:
        if word & ~0x0FFF0FFF:
            raise ValueError(f"reserved bits set in cost word {word:#010x}")
    for word in init_words:
        if word & ~0x7F:
            raise ValueError(f"reserved bits set in init word {word:#010x}")
    next_mps = [(word >> 8) & 0x3F for word in transition]
    next_lps = [word & 0x3F for word in transition]
    cost_mps = [word & 0xFFF for word in cost]
    cost_lps = [(word >> 16) & 0xFFF for word in cost]
    init = [init_words[qp * NUM_CONTEXTS:(qp + 1) * NUM_CONTEXTS] for qp in range(NUM_QP)]
    return Tables(next_mps, next_lps, cost_mps, cost_lps, init)


def read_table_file(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if len(text) != 8:
                raise ValueError(f"line {number}: expected 8 hex digits")
            try:
                words.append(int(text, 16))
            except ValueError:
                raise ValueError(f"line {number}: not hex") from None
    return parse_table_words(words)
