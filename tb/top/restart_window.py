#!/usr/bin/env python3
# Restart window: from the probes of restart_window_probes.v in each case log, the clocks from each
# restart pulse to the anchor of the next epoch, to the last beat and announcement of a generation
# broadcast that streams on, and to the first result word of a dropped serial at the trace merge.
import os
import re
import sys

EVENT = re.compile(r"^window: (\d+) (\w+) (\d+)$")


def dropped(serial, restart_serial):
    return (serial - restart_serial) % 256 <= 127


def events(path):
    found = []
    with open(path, errors="replace") as log:
        for line in log:
            match = EVENT.match(line.strip())
            if match:
                found.append((int(match.group(1)), match.group(2), int(match.group(3))))
    return found


def streaming_at(found, pulse):
    # the stream that started last at or before the pulse, if its last beat is not yet out
    start = None
    for cycle, kind, serial in found:
        if cycle > pulse:
            break
        if kind == "stream_start":
            start = (cycle, serial)
    if start is None:
        return None
    for cycle, kind, serial in found:
        if kind == "stream_last_beat" and cycle > start[0]:
            if cycle < pulse:
                return None
            return start[0], start[1], cycle
    return None


def report(name, found):
    faults = 0
    restarts = [(cycle, serial) for cycle, kind, serial in found if kind == "restart"]
    if not restarts:
        print(f"{name}: no restart pulse")
        return 0, []
    offsets = []
    for index, (pulse, restart_serial) in enumerate(restarts):
        limit = restarts[index + 1][0] if index + 1 < len(restarts) else None
        anchors = [cycle for cycle, kind, _ in found
                   if kind == "anchor" and cycle > pulse and (limit is None or cycle < limit)]
        anchor = anchors[0] if anchors else None
        text = f"{name}: restart at {pulse} drops from serial {restart_serial}"
        if anchor is None:
            text += ", no anchor before the next restart"
        else:
            text += f", anchor {anchor - pulse} clocks later"
            offsets.append(anchor - pulse)
        stream = streaming_at(found, pulse)
        if stream is not None:
            start, serial, last_beat = stream
            announced = [cycle for cycle, kind, value in found
                         if kind == "announce" and value == serial and cycle >= last_beat]
            text += (f", broadcast of serial {serial} started {start - pulse} clocks from it and "
                     f"ends {last_beat - pulse} clocks after it")
            if announced:
                text += f", announced {announced[0] - pulse} clocks after it"
                if dropped(serial, restart_serial) and anchor is not None and announced[0] > anchor:
                    text += " OPEN: announced after the anchor"
                    faults += 1
        print(text)
        # until the anchor, or the next pulse when there is none
        end = anchor if anchor is not None else limit
        for cycle, kind, serial in found:
            if cycle < pulse or (end is not None and cycle > end) or not dropped(serial, restart_serial):
                continue
            if kind == "packer_start" and cycle >= pulse:
                print(f"{name}:   packer starts the result of dropped serial {serial} "
                      f"{cycle - pulse} clocks after the pulse")
            if kind == "merge_result" and cycle > pulse:
                print(f"{name}:   OPEN: first word of the result of dropped serial {serial} reaches "
                      f"the trace merge {cycle - pulse} clocks after the pulse")
                faults += 1
    return faults, offsets


def main():
    faults = 0
    offsets = []
    for path in sys.argv[1:]:
        name = os.path.splitext(os.path.basename(path))[0]
        if not os.path.exists(path):
            print(f"{name}: no log")
            faults += 1
            continue
        case_faults, case_offsets = report(name, events(path))
        faults += case_faults
        offsets += case_offsets
    if offsets:
        print(f"restart_window: shortest pulse to anchor {min(offsets)} clocks over {len(offsets)} restarts")
    print(f"restart_window: {faults} open")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
