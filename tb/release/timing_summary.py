#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys

VERDICT = re.compile(r"^toptb: case (\S+): (PASS|FAIL)")


class Timing:
    def __init__(self, path):
        self.path = path
        self.begins = {}
        self.results = {}
        self.stops = []
        self.errors = None
        self.end = None
        self.writes = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 3 or fields[0] not in ("begin", "result", "stop", "writes", "end"):
                    raise SystemExit(f"{path}:{number}: cannot parse {line.strip()!r}")
                kind, value, clock = fields[0], int(fields[1]), float(fields[2])
                if kind == "begin":
                    self.begins[value] = clock
                elif kind == "result":
                    self.results[value] = clock
                elif kind == "stop":
                    self.stops.append((value, clock))
                elif kind == "writes":
                    self.writes = value
                else:
                    self.errors, self.end = value, clock
        if self.end is None:
            raise SystemExit(f"{path}: no end line, the run did not finish")

    def stop_rises(self):
        """Rises of stop from the first macroblock begun to the last result."""
        start = min(self.begins.values()) if self.begins else self.end
        finish = max(self.results.values()) if self.results else self.end
        return [clock for level, clock in self.stops if level == 1 and start <= clock <= finish]

    def in_flight(self, clock):
        begun = sum(1 for value in self.begins.values() if value <= clock)
        return begun - sum(1 for value in self.results.values() if value <= clock)

    def figures(self):
        count = len(self.results)
        ordered = [self.results[index] for index in sorted(self.results)]
        latency = [self.results[index] - self.begins[index] for index in self.results
                   if index in self.begins]
        spacing = (ordered[-1] - ordered[0]) / (count - 1) if count > 1 else float("nan")
        begins = sorted(self.begins.values())
        pace = (begins[-1] - begins[0]) / (len(begins) - 1) if len(begins) > 1 else float("nan")
        return dict(
            begun=len(self.begins), results=count, spacing=spacing, pace=pace,
            latency_min=min(latency) if latency else float("nan"),
            latency_mean=statistics.mean(latency) if latency else float("nan"),
            latency_max=max(latency) if latency else float("nan"),
            stop_rises=len(self.stop_rises()),
        )


def verdict(log_path):
    if not os.path.isfile(log_path):
        return "missing"
    with open(log_path, errors="replace") as handle:
        for line in handle:
            match = VERDICT.match(line.strip())
            if match:
                return match.group(2)
    return "none"


def report(name, timing):
    values = timing.figures()
    print(f"{name}: {values['results']} of {values['begun']} results, "
          f"{values['spacing']:.1f} core clocks per macroblock between results, "
          f"{values['pace']:.1f} between begins, latency {values['latency_min']:.0f} / "
          f"{values['latency_mean']:.0f} / {values['latency_max']:.0f} clocks (min / mean / max), "
          f"{values['stop_rises']} stop rises during traffic")
    return values


def main():
    parser = argparse.ArgumentParser(description="clocks per macroblock and stop from timing logs")
    parser.add_argument("--expect-no-stop", action="store_true")
    parser.add_argument("--max-clocks", type=float,
                        help="fail when the core clocks per macroblock between results exceed this")
    parser.add_argument("--compare", nargs=2, metavar=("PINS", "WORDS"),
                        help="two log folders whose cases must agree")
    parser.add_argument("--trace-twins", action="store_true",
                        help="a trace-on and a trace-off log, whose begins and results must be "
                             "at the same clocks")
    parser.add_argument("items", nargs="+", help="timing logs, or case names with --compare")
    args = parser.parse_args()

    failed = False
    if args.trace_twins:
        if len(args.items) != 2:
            raise SystemExit("--trace-twins takes two timing logs, trace on and trace off")
        first, second = (Timing(path) for path in args.items)
        print(f"sdram writes during traffic: {first.writes} with trace on, {second.writes} off")
        if not first.writes or second.writes != 0:
            print("the trace-on run must write the sdram and the trace-off run must not")
            failed = True
        for kind in ("begins", "results"):
            one, other = getattr(first, kind), getattr(second, kind)
            differing = [index for index in sorted(set(one) | set(other))
                         if one.get(index) != other.get(index)]
            print(f"{kind}: {len(one)} and {len(other)}, {len(differing)} differ"
                  + (f", first at macroblock {differing[0]}" if differing else ""))
            failed |= bool(differing) or not one
    elif args.compare:
        for name in args.items:
            outcome = []
            for folder in args.compare:
                path = os.path.join(folder, name + ".timing")
                if not os.path.isfile(path):
                    print(f"{name}: no timing log {path}")
                    failed = True
                    continue
                values = report(f"{name} ({os.path.basename(folder)})", Timing(path))
                outcome.append((verdict(os.path.join(folder, name + ".log")), values["results"],
                                values["stop_rises"]))
            if len(outcome) == 2 and outcome[0] != outcome[1]:
                print(f"{name}: the two runs differ: {outcome[0]} and {outcome[1]}")
                failed = True
            elif len(outcome) == 2:
                print(f"{name}: both runs {outcome[0][0]}, {outcome[0][1]} results, "
                      f"{outcome[0][2]} stop rises")
    else:
        for path in args.items:
            timing = Timing(path)
            values = report(os.path.basename(path), timing)
            if timing.errors:
                print(f"{path}: the testbench counted {timing.errors} errors")
                failed = True
            if values["stop_rises"]:
                print(f"{path}: stop rose at core clocks (macroblocks begun and without a "
                      "result) " + ", ".join(f"{clock:.0f} ({timing.in_flight(clock)})"
                                             for clock in timing.stop_rises()[:12]))
                failed |= args.expect_no_stop
            if args.max_clocks is not None:
                met = values["spacing"] <= args.max_clocks
                print(f"{path}: {values['spacing']:.2f} core clocks per macroblock, "
                      f"{'at or under' if met else 'above'} {args.max_clocks}")
                failed |= not met
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
