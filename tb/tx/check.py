"""Return path testbench log checked against model.records.result_record."""

import argparse
import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, ROOT)

from model.records import frame, result_record  # noqa: E402

RECORD_TIME_NS = 7400
TIMEOUT_NS = 24000


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL: {message}")
        return condition


def read_expected(path):
    vectors = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "mb":
                vectors[int(fields[1])] = (int(fields[2]), int(fields[3]),
                                           [int(value, 16) for value in fields[4:]])
    return vectors


def word_value(text):
    """A word with unknown bits becomes -1, which matches nothing."""
    try:
        return int(text, 16)
    except ValueError:
        return -1


def read_log(path):
    log = {"open": {}, "drop": {}, "keep": {}, "lost": {}, "early": set(), "segments": [],
           "receive": [], "trace": [], "control": [], "status_nak": [], "errors": [],
           "restarts": [], "partner_restarts": [], "sequence_errors": [], "expiries": [],
           "lost_control": [], "summary": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "config":
                log["config"] = [int(value) for value in fields[1:]]
            elif key == "open":
                time, instance, vector, segment = map(int, fields[1:5])
                log["open"][instance] = (time, vector, segment)
            elif key in ("drop", "keep", "lost"):
                log[key][int(fields[2])] = int(fields[1])
            elif key == "early":
                log["early"].add(int(fields[2]))
            elif key == "segment":
                log["segments"].append(int(fields[1]))
                log["restarts"].append(int(fields[1]))
            elif key == "core_reset":
                log["segments"].append(int(fields[1]))
                log["restarts"].append(int(fields[1]))
                log["trace"].append(("cut", int(fields[1])))
            elif key == "receive":
                log["receive"].append((int(fields[1]), int(fields[2]),
                                       [word_value(word) for word in fields[3:]]))
            elif key == "trace":
                log["trace"].append(("word", int(fields[1]), word_value(fields[2]), word_value(fields[3])))
            elif key == "partner_restart":
                log["partner_restarts"].append(int(fields[1]))
            elif key == "sequence_error":
                log["sequence_errors"].append((int(fields[1]), int(fields[4])))
            elif key == "expiry":
                log["expiries"].append(int(fields[1]))
            elif key == "lost_control":
                log["lost_control"].append((int(fields[1]), int(fields[2])))
            elif key == "control":
                log["control"].append((int(fields[1]), word_value(fields[2])))
            elif key == "status_nak":
                log["status_nak"].append(tuple(int(value) for value in fields[1:4]))
            elif key in ("tb_error",):
                log["errors"].append(line.strip())
            elif key in ("final_status", "partner", "counters", "tb_failures", "last_control", "held"):
                log["summary"][key] = fields[1:]
    return log


def pairs(fields):
    return {fields[index]: int(fields[index + 1]) for index in range(0, len(fields) - 1, 2)}


def trace_records(entries):
    records, current = [], []
    for entry in entries:
        if entry[0] == "cut":
            current = []
            continue
        _, time, word, last = entry
        current.append(word)
        if last:
            records.append((time, current))
            current = []
    return records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("expected")
    arguments = parser.parse_args()

    checks = Checks()
    vectors = read_expected(arguments.expected)
    log = read_log(arguments.log)
    chroma422, instance_total, vector_count, full = log.get("config", [0, 0, 0, 0])[:4]

    def expected_record(instance, seq):
        _, vector, _ = log["open"][instance]
        address, saturated, costs = vectors[vector]
        words = result_record(seq, instance & 0xFF, address, saturated, costs)
        # header bit 3 gives the format of the record
        header = words[0] & ~0x8 | (0x8 if chroma422 else 0)
        return frame(header, words[1:-1])

    # the testbench's own checks
    for error in log["errors"]:
        checks.check(False, error)
    checks.check("tb_failures" in log["summary"], "log has no final summary")
    checks.check(len(log["open"]) == instance_total,
                 f"{len(log['open'])} macroblocks opened, {instance_total} planned")

    dropped = set(log["drop"])
    lost = log["lost"]
    kept = log["keep"]
    restarts = sorted(log["restarts"])

    def next_restart(time):
        later = [restart for restart in restarts if restart > time]
        return later[0] if later else None

    # records accepted by the partner
    received = []
    saturated_received = 0
    for time, seq, words in log["receive"]:
        instance = (words[0] >> 28) & 0xFF
        if not checks.check(instance in log["open"], f"record {seq} of unknown serial {instance}"):
            continue
        checks.check(words == expected_record(instance, seq),
                     f"record of macroblock {instance}, sequence {seq}, differs from the model")
        saturated_received += (words[0] >> 15) & 1
        checks.check(instance not in dropped, f"dropped macroblock {instance} was sent")
        open_time = log["open"][instance][0]
        restart = next_restart(open_time)
        if instance in kept or instance in lost:
            checks.check(restart is None or time < restart + RECORD_TIME_NS,
                         f"macroblock {instance} of an earlier link epoch sent after the restart")
        received.append(instance)
    checks.check(received == sorted(set(received)),
                 "results not received once each in serial order")
    # the flag is looked for only where the vector set has saturated macroblocks
    checks.check(saturated_received > 0 or not any(saturated for _, saturated, _ in vectors.values()),
                 "no record with the saturation flag was received")

    # Within a segment the partner receives the macroblocks from its first
    # one on without a gap. A restart may cut the tail, not the middle.
    segments = {}
    for instance, (_, _, segment) in sorted(log["open"].items()):
        if instance not in dropped and instance not in log["early"]:
            segments.setdefault(segment, []).append(instance)
    for segment, members in sorted(segments.items()):
        got = [instance in received for instance in members]
        checks.check(got == sorted(got, reverse=True),
                     f"segment {segment}: results received with a gap, "
                     f"missing {[m for m, g in zip(members, got) if not g][:4]}")

    # every macroblock since the last restart reaches the partner
    last_segment = max(segment for _, _, segment in log["open"].values())
    for instance, (_, _, segment) in sorted(log["open"].items()):
        if segment == last_segment and instance not in dropped and instance not in lost:
            checks.check(instance in received, f"macroblock {instance} never reached the partner")

    # trace tap
    traced = []
    for time, words in trace_records(log["trace"]):
        instance = (words[0] >> 28) & 0xFF
        if not checks.check(instance in log["open"], f"trace record of unknown serial {instance}"):
            continue
        checks.check(words == expected_record(instance, 0),
                     f"trace record of macroblock {instance} differs from the model")
        checks.check(instance not in dropped, f"dropped macroblock {instance} was traced")
        traced.append(instance)
    checks.check(traced == sorted(set(traced)), "trace records not once each in serial order")
    for instance in sorted(log["open"]):
        if instance not in dropped and instance not in lost:
            checks.check(instance in traced, f"macroblock {instance} never traced")

    # drops
    checks.check(len(dropped - log["early"]) >= 1, "no macroblock was dropped")
    checks.check(len(log["early"]) == (1 if full else 0), "no access in the first clock after a core reset")

    # NAK reports of the forward receivers, once each
    controls = log["control"]
    for time, side, sequence in log["status_nak"]:
        shift = 27 if side == 0 else 10
        flag = 35 if side == 0 else 18
        seen = [header for control_time, header in controls
                if time < control_time < time + 20000 and header >> flag & 1]
        checks.check(len(seen) == 1 and seen[0] >> shift & 0xFF == sequence,
                     f"NAK {sequence:#x} of side {side} reported {len(seen)} times")
    for side, flag in ((0, 35), (1, 18)):
        flags = sum(header >> flag & 1 for _, header in controls)
        raised = sum(1 for _, nak_side, _ in log["status_nak"] if nak_side == side)
        checks.check(flags == raised, f"side {side}: {flags} NAK flags for {raised} NAKs")

    summary = log["summary"]
    if "final_status" in summary and "last_control" in summary:
        _, left_ack, right_ack, left_state, right_state = map(int, summary["final_status"][:5])
        header = int(summary["last_control"][0], 16)
        checks.check(header >> 36 & 0xFF == left_ack and header >> 19 & 0xFF == right_ack,
                     "last link control record does not carry the final ACKs")
        checks.check(header >> 6 & 3 == left_state and header >> 4 & 3 == right_state,
                     "last link control record does not carry the receiver states")

    # partner and counters
    if "partner" in summary and "counters" in summary:
        partner = pairs(summary["partner"][1:])
        counters = pairs(summary["counters"])
        checks.check(partner["crc_errors"] == partner["injected"] and partner["injected"] >= 3,
                     "crc errors other than the injected ones")
        checks.check(partner["framing"] == 0, "framing errors at the partner")
        checks.check(partner["sequence_errors"] == len(log["sequence_errors"]),
                     "sequence errors missing from the log")
        # Records that follow a corrupt one are sequence errors until the resend
        # arrives, and so are the records still on the way when the partner
        # restarts by itself. Any other sequence error is a skipped record.
        for time, armed in log["sequence_errors"]:
            checks.check(not armed or any(0 <= time - start < 30000 for start in log["partner_restarts"]),
                         f"sequence error at the partner at {time} ns with no NAK outstanding")
        # the replay timer expires only while link control records are lost
        for time in log["expiries"]:
            checks.check(any(start <= time < end + TIMEOUT_NS + RECORD_TIME_NS
                             for start, end in log["lost_control"]),
                         f"replay timer expired at {time} ns with link control flowing")
        checks.check(partner["duplicates"] >= 1 and partner["lost"] >= 1,
                     "lost link control records caused no duplicate")
        checks.check(counters["resent"] >= 1 and counters["naks"] >= 1, "no NAK caused a resend")
        checks.check(counters["expiries"] >= 1, "the replay timer never expired")
        checks.check(counters["sent"] >= len(set(received)) - 10, "records sent counter too low")
        checks.check(counters["controls"] >= partner["controls"] - 1,
                     "link control counter below the records seen")
        checks.check(counters["completed"] == len(trace_records(log["trace"])),
                     "completed results differ from trace records")
        if full:
            checks.check(int(summary.get("held", ["0"])[0]) > 0,
                         "no cost waited for the record of its slot to be read")
            checks.check(counters["restarts"] >= 4, "fewer link restarts than caused")
            checks.check(counters["discarded"] + counters["packer_discarded"] >= 1,
                         "no unacknowledged result was discarded at a restart")
            checks.check(len(kept) + len(lost) >= 1, "no macroblock was kept or lost at a restart")

    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
