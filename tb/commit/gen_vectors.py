"""Writes the commit unit testbench vectors from the Python model.

python3 tb/commit/gen_vectors.py OUT_FOLDER

OUT_FOLDER/transitions.hex     64 table_write data words {next_mps, next_lps, cost_mps, cost_lps}
OUT_FOLDER/init.hex            12,324 initialization states, QP major
OUT_FOLDER/CASE/stimulus.txt   macroblocks in serial order with their chroma format and buffer slot rows
OUT_FOLDER/CASE/expected.txt   per committed macroblock: broadcast of G(n), S(n), stored flags, digest

Cases: small (tests/cases/frame_6x3_two_slices.frame twice, width 6), sparse
(tests/cases/frame_3x2_sparse.frame, width 3) and wide (generated, width 80: a frame of three rows
with slices at a row start, mid-row and all-nonzero, two partial frames cut by restarts, one in the
middle of a slice and one at a slice start, and the frames that resume after them), all 4:2:0;
chroma422 (tests/cases/frame_3x2_chroma422.frame, width 3) and wide422 (generated, width 80: 4:2:2
frames with slices at row starts and mid-row and a restart, and a 4:2:0 frame between them);
abandon and abandon422 (generated, width 80, 4:2:0 and 4:2:2: restarts that drop a macroblock whose
commit request has been accepted, at points from just after the acceptance to just before the
snapshot and, once its commit is done, in and around its digest, each followed by a frame whose
first serial is the dropped one, far older, or newer); resync (generated, width 80: second restarts
that reach the unit while it waits for the first macroblock of the next frame, one a serial past the
first restart and one at the first serial of a frame that never arrives, each followed by a frame
whose serials lie after the second restart).
"""

import argparse
import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, ROOT)

from model.candidate import NUM_CANDIDATES, candidate_length  # noqa: E402
from model.casefile import read_frame  # noqa: E402
from model.frame import Estimator, Macroblock  # noqa: E402
from model.stimulus import make_frame  # noqa: E402
from model.tables import generate  # noqa: E402

BEATS = 40
SLOT_ROWS = 512

# stimulus record kinds
COMMITTED = 0
DROPPED = 1
RESTART = 2
END = 3
ABANDONED = 4
CUT = 5

# where a cut lands in the commit of its abandoned macroblock
AFTER_ACCEPT = 0
AFTER_SLICE = 1
IN_RUN = 2
BEFORE_SNAPSHOT = 3
# and where it lands after the commit is done: inside the digest, in the clock of the digest's
# first word, in the clock before it, and after the digest has left
IN_DIGEST = 4
AT_DIGEST = 5
BEFORE_DIGEST = 6
AFTER_DIGEST = 7


def candidate_offset(cand, chroma422=False):
    if cand < 22:
        return 16 * cand
    return 352 + (16 if chroma422 else 8) * (cand - 22)


def slot_rows(mb, chroma422=False):
    """The used rows of a macroblock slot, 384 (4:2:0) or 416 (4:2:2) of 16 coefficients each,
    bank b in bits [16b+15:16b]."""
    rows = [0] * (416 if chroma422 else 384)
    for cand in range(NUM_CANDIDATES):
        coeffs = mb.candidates[cand]
        if len(coeffs) != candidate_length(cand, chroma422):
            raise ValueError(f"candidate {cand} does not have the {'4:2:2' if chroma422 else '4:2:0'} length")
        for row in range(len(coeffs) // 16):
            word = 0
            for bank in range(16):
                word |= (coeffs[16 * row + bank] & 0xFFFF) << (16 * bank)
            rows[candidate_offset(cand, chroma422) + row] = word
    return rows


def broadcast_beats(states, terms):
    beats = []
    for beat in range(BEATS):
        word = 0
        for field in range(6):
            index = 6 * beat + field
            if index < len(states.values):
                word |= states[index] << (8 * field)
        beats.append(word)
    beats.append(terms.pack())
    return beats


def header(kind, serial, address=0, first=0, qp=0, frame=0, dense=0, chroma422=False):
    return f"{kind} {serial:02x} {address:03x} {int(first)} {qp:02x} {frame:04x} {dense} {int(chroma422)}"


def all_nonzero(mb):
    """1 when every coefficient of every candidate is nonzero (the all-nonzero test frames)."""
    return int(all(all(values) for values in mb.candidates))


class Case:
    def __init__(self, tables, width, height, chroma422=False):
        self.estimator = Estimator(tables, width, height, chroma422)
        self.stimulus = []
        self.expected = []
        self.counts = {"committed": 0, "dropped": 0, "restarts": 0, "4:2:2": 0}

    def chroma_format(self, chroma422):
        """Takes effect at the next macroblock, which must start a frame."""
        self.estimator.chroma422 = chroma422

    def commit(self, mb, frame):
        self.estimator.frame_number = frame
        result = self.estimator.macroblock(mb)
        chroma422 = self.estimator.chroma422
        self.stimulus.append(header(COMMITTED, mb.serial, mb.address, mb.first_in_slice,
                                    mb.slice_qp, frame, all_nonzero(mb), chroma422))
        self._payload(mb)
        self.expected.append(f"{mb.serial:02x}")
        self.expected += [f"{word:012x}" for word in broadcast_beats(result.start_states,
                                                                     result.neighbors)]
        self.expected += [f"{value:02x}" for value in result.states_after.values]
        self.expected.append(f"{result.stored_flags.pack():08x}")
        self.expected += [f"{word:012x}" for word in result.digest_words(0)]
        self.counts["committed"] += 1
        self.counts["4:2:2"] += int(chroma422)

    def drop(self, mb, frame):
        self.stimulus.append(header(DROPPED, mb.serial, mb.address, mb.first_in_slice,
                                    mb.slice_qp, frame, 0, self.estimator.chroma422))
        self._payload(mb)
        self.counts["dropped"] += 1

    def restart(self, serial):
        self.stimulus.append(header(RESTART, serial))
        self.counts["restarts"] += 1

    def abandon(self, mb, frame):
        """A macroblock whose commit is requested and accepted, and that the next cut drops."""
        self.stimulus.append(header(ABANDONED, mb.serial, mb.address, mb.first_in_slice,
                                    mb.slice_qp, frame, 0, self.estimator.chroma422))
        self._payload(mb)
        self.counts["dropped"] += 1

    def cut(self, serial, point, clocks=0):
        # the point travels in the first-in-slice field and its clocks in the address field
        self.stimulus.append(header(CUT, serial, clocks, point))
        self.counts["restarts"] += 1

    def _payload(self, mb):
        values = mb.chosen.values()
        self.stimulus.append("".join(f"{value:04x}" for value in values))
        self.stimulus += [f"{row:064x}" for row in slot_rows(mb, self.estimator.chroma422)]

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        self.stimulus.append(header(END, 0))
        with open(os.path.join(folder, "stimulus.txt"), "w") as handle:
            handle.write("\n".join(self.stimulus) + "\n")
        with open(os.path.join(folder, "expected.txt"), "w") as handle:
            handle.write("\n".join(self.expected) + "\n")
        return self.counts


def renumber(macroblocks, first_serial):
    return [Macroblock(mb.address, mb.first_in_slice, mb.slice_qp, mb.candidates, mb.chosen,
                       (first_serial + index) & 0xFF)
            for index, mb in enumerate(macroblocks)]


def small_case(tables):
    source = read_frame(os.path.join(ROOT, "tests", "cases", "frame_6x3_two_slices.frame"))
    case = Case(tables, source.width, source.height)
    count = len(source.macroblocks)
    for frame in range(2):
        for mb in renumber(source.macroblocks, frame * count):
            case.commit(mb, frame)
    return case, source.width


def sparse_case(tables):
    source = read_frame(os.path.join(ROOT, "tests", "cases", "frame_3x2_sparse.frame"))
    case = Case(tables, source.width, source.height)
    for mb in source.macroblocks:
        case.commit(mb, source.frame_number)
    return case, source.width


def wide_case(tables):
    width, height = 80, 3
    case = Case(tables, width, height)

    # row start at 0, mid-row at 130, row start at 160, all nonzero from 230
    frame = make_frame(width, height, [(0, 26, 0.25), (130, 34, 0.25), (160, 20, 0.02),
                                       (230, 45, "all")], seed=11, frame_number=0)
    for mb in frame.macroblocks:
        case.commit(mb, 0)

    # a restart drops macroblocks 25 to 27 of the next frame (serials wrap past 255)
    frame = make_frame(width, height, [(0, 30, 0.25)], seed=12, frame_number=1,
                       first_serial=240)
    for mb in frame.macroblocks[:25]:
        case.commit(mb, 1)
    for mb in frame.macroblocks[25:28]:
        case.drop(mb, 1)
    case.restart(frame.macroblocks[25].serial)

    # the partner resumes with a new frame and a later serial
    frame = make_frame(width, height, [(0, 28, 0.25)], seed=13, frame_number=2, first_serial=20)
    for mb in frame.macroblocks[:90]:
        case.commit(mb, 2)

    # a restart whose first dropped macroblock starts a slice, so that it lands in the
    # initialization of its generation
    frame = make_frame(width, height, [(0, 24, 0.25), (30, 40, 0.25)], seed=14, frame_number=3,
                       first_serial=110)
    for mb in frame.macroblocks[:30]:
        case.commit(mb, 3)
    for mb in frame.macroblocks[30:32]:
        case.drop(mb, 3)
    case.restart(frame.macroblocks[30].serial)
    frame = make_frame(width, height, [(0, 32, 0.25)], seed=15, frame_number=4, first_serial=150)
    for mb in frame.macroblocks[:20]:
        case.commit(mb, 4)
    return case, width


def chroma422_case(tables):
    source = read_frame(os.path.join(ROOT, "tests", "cases", "frame_3x2_chroma422.frame"))
    if not source.chroma422:
        raise ValueError("frame_3x2_chroma422.frame is not 4:2:2")
    case = Case(tables, source.width, source.height, chroma422=True)
    for mb in source.macroblocks:
        case.commit(mb, source.frame_number)
    return case, source.width


def wide422_case(tables):
    width, height = 80, 3
    case = Case(tables, width, height, chroma422=True)

    # row starts at 0 and 160, mid-row at 100 and 200, all nonzero from 230
    frame = make_frame(width, height, [(0, 30, 0.25), (100, 22, 0.25), (160, 38, 0.02),
                                       (200, 26, 0.25), (230, 42, "all")],
                       seed=21, chroma422=True, frame_number=0)
    for mb in frame.macroblocks:
        case.commit(mb, 0)

    # a 4:2:0 frame between two 4:2:2 frames, each change made while the unit is idle
    case.chroma_format(False)
    frame = make_frame(width, height, [(0, 28, 0.25), (50, 33, 0.25)], seed=22, frame_number=1,
                       first_serial=240)
    for mb in frame.macroblocks[:100]:
        case.commit(mb, 1)

    # a 4:2:2 frame cut by a restart in the middle of a slice, and the frame that resumes
    case.chroma_format(True)
    frame = make_frame(width, height, [(0, 24, 0.25), (80, 36, 0.25)], seed=23, chroma422=True,
                       frame_number=2, first_serial=84)
    for mb in frame.macroblocks[:95]:
        case.commit(mb, 2)
    for mb in frame.macroblocks[95:97]:
        case.drop(mb, 2)
    case.restart(frame.macroblocks[95].serial)
    frame = make_frame(width, height, [(0, 32, 0.25), (130, 27, 0.25)], seed=24, chroma422=True,
                       frame_number=3, first_serial=200)
    for mb in frame.macroblocks[:170]:
        case.commit(mb, 3)
    return case, width


# (first in slice, cut point, clocks, first serial of the next frame minus the dropped one)
ABANDON_SCENARIOS = [
    (True, AFTER_ACCEPT, 3, 0),
    (False, AFTER_SLICE, 2, -120),
    (True, AFTER_SLICE, 40, 6),
    (False, IN_RUN, 60, 0),
    (True, IN_RUN, 60, -100),
    (False, BEFORE_SNAPSHOT, 0, 1),
    (True, BEFORE_SNAPSHOT, 0, 0),
    (False, AFTER_ACCEPT, 3, 40),
    (False, IN_DIGEST, 100, 0),
    (True, IN_DIGEST, 180, -120),
    (False, AT_DIGEST, 0, 0),
    (True, AT_DIGEST, 0, -120),
    (False, BEFORE_DIGEST, 0, 0),
    (True, AFTER_DIGEST, 5, 0),
    (False, AFTER_DIGEST, 5, 20),
]


def abandon_case(tables, chroma422, seed, scenarios=ABANDON_SCENARIOS):
    width, height = 80, 3
    case = Case(tables, width, height, chroma422)
    serial = 250
    for index, (first, point, clocks, step) in enumerate(scenarios):
        # the dropped macroblock follows three committed ones; a slice start gets its own QP
        qp = 20 + 3 * (index % 5)
        slices = [(0, qp, 0.25), (3, qp + 7, 0.25)] if first else [(0, qp, 0.25)]
        frame = make_frame(width, 1, slices, seed=seed + index, chroma422=chroma422,
                           frame_number=index, first_serial=serial)
        for mb in frame.macroblocks[:3]:
            case.commit(mb, index)
        dropped = frame.macroblocks[3]
        case.abandon(dropped, index)
        case.cut(dropped.serial, point, clocks)
        serial = (dropped.serial + step) & 0xFF

    frame = make_frame(width, 1, [(0, 33, 0.25)], seed=seed + len(scenarios), chroma422=chroma422,
                       frame_number=len(scenarios), first_serial=serial)
    for mb in frame.macroblocks[:6]:
        case.commit(mb, len(scenarios))
    return case, width


def resync_case(tables):
    width, height = 80, 3
    case = Case(tables, width, height)

    # the second restart drops from one serial past the first
    frame = make_frame(width, 1, [(0, 26, 0.25)], seed=51, frame_number=0, first_serial=0)
    case.commit(frame.macroblocks[0], 0)
    for mb in frame.macroblocks[1:4]:
        case.drop(mb, 0)
    case.restart(1)
    case.restart(2)
    frame = make_frame(width, 1, [(0, 30, 0.25)], seed=52, frame_number=1, first_serial=6)
    for mb in frame.macroblocks[:6]:
        case.commit(mb, 1)

    # the second restart drops from the first serial of a frame whose slices never reach the unit
    frame = make_frame(width, 1, [(0, 22, 0.25), (2, 35, 0.25)], seed=53, frame_number=2,
                       first_serial=12)
    for mb in frame.macroblocks[:3]:
        case.commit(mb, 2)
    for mb in frame.macroblocks[3:5]:
        case.drop(mb, 2)
    case.restart(15)
    case.restart(24)
    frame = make_frame(width, 1, [(0, 38, 0.25)], seed=54, frame_number=4, first_serial=30)
    for mb in frame.macroblocks[:6]:
        case.commit(mb, 4)
    return case, width


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out")
    args = parser.parse_args()

    tables = generate()
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "transitions.hex"), "w") as handle:
        for sigma in range(64):
            word = (tables.next_mps[sigma] << 30 | tables.next_lps[sigma] << 24
                    | tables.cost_mps[sigma] << 12 | tables.cost_lps[sigma])
            handle.write(f"{word:09x}\n")
    with open(os.path.join(args.out, "init.hex"), "w") as handle:
        for qp in range(52):
            for value in tables.init[qp]:
                handle.write(f"{value:02x}\n")

    for name, build in (("small", small_case), ("sparse", sparse_case), ("wide", wide_case),
                        ("chroma422", chroma422_case), ("wide422", wide422_case),
                        ("abandon", lambda tables: abandon_case(tables, False, 31)),
                        ("abandon422", lambda tables: abandon_case(tables, True, 41)),
                        ("resync", resync_case)):
        case, width = build(tables)
        counts = case.write(os.path.join(args.out, name))
        with open(os.path.join(args.out, name, "width.txt"), "w") as handle:
            handle.write(f"{width}\n")
        print(f"{name}: width {width}, {counts['committed']} committed ({counts['4:2:2']} in 4:2:2), "
              f"{counts['dropped']} dropped, {counts['restarts']} restarts")


if __name__ == "__main__":
    main()
