"""Reference records for the receiver testbench, packed by model.records.

The testbench rebuilds each record from the same fields and values with its own
packer and CRC and compares every word.
"""
import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import records  # noqa: E402
from model.candidate import candidate_length  # noqa: E402

FIELD_LAYOUT = (("type", 4), ("seq", 8), ("serial", 8), ("address", 12), ("cand", 5),
                ("first", 1), ("qp", 6), ("count", 9), ("epoch", 2), ("nak", 1),
                ("nak_seq", 8))


def pack_fields(fields):
    value = 0
    for name, width in FIELD_LAYOUT:
        value = value << width | fields.get(name, 0) & ((1 << width) - 1)
    return value


def build(seed):
    rng = random.Random(seed)
    entries = []

    def coefficients(count):
        return [rng.choice((0, 0, 0, 1, -1, 2, -3, rng.randint(-32768, 32767)))
                for _ in range(count)]

    for cand in (0, 9, 18, 21, 22, 25):
        count = candidate_length(cand)
        values = coefficients(count)
        fields = dict(type=records.TYPE_CANDIDATE, seq=rng.randrange(256), serial=rng.randrange(256),
                      address=rng.randrange(3600), cand=cand, first=rng.randrange(2),
                      qp=rng.randrange(52), count=count)
        words = records.candidate_record(fields["seq"], fields["serial"], fields["address"], cand,
                                         fields["first"], fields["qp"], values)
        entries.append((fields, values, words))

    values = [rng.randrange(65536) for _ in range(6)]
    fields = dict(type=records.TYPE_CHOSEN, seq=9, serial=0x41, address=1, qp=26, count=6)
    words = records.chosen_modes_record(9, 0x41, 1, 0, 26, values)
    entries.append((fields, values, words))

    fields = dict(type=records.TYPE_FRAME_START, seq=0, serial=0x40, first=1, qp=26, count=1)
    words = records.frame_start_record(0, 0x40, 0, 1, 26, 7)
    entries.append((fields, [7], words))

    for ack, nak, nak_seq, epoch in ((5, 0, 0, 1), (0x12, 1, 0x13, 3)):
        fields = dict(type=records.TYPE_CONTROL, seq=ack, epoch=epoch, nak=nak, nak_seq=nak_seq)
        entries.append((fields, [], records.control_record(ack, bool(nak), nak_seq, epoch)))

    fields = dict(type=records.TYPE_RESTART, epoch=2)
    entries.append((fields, [], records.restart_record(2)))
    return entries


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    entries = build(arguments.seed)
    with open(arguments.out / "fields.hex", "w") as fields_file, \
            open(arguments.out / "values.hex", "w") as values_file, \
            open(arguments.out / "words.hex", "w") as words_file:
        for fields, values, words in entries:
            fields_file.write(f"{pack_fields(fields):016x}\n")
            for value in values:
                values_file.write(f"{value & 0xFFFF:04x}\n")
            for word in words:
                words_file.write(f"{word:012x}\n")
    values = sum(len(entry[1]) for entry in entries)
    words = sum(len(entry[2]) for entry in entries)
    (arguments.out / "count.vh").write_text(f"`define VECTOR_RECORDS {len(entries)}\n"
                                            f"`define VECTOR_VALUES {values}\n"
                                            f"`define VECTOR_WORDS {words}\n")


if __name__ == "__main__":
    main()
