#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases  # noqa: E402

VERDICT = re.compile(r"^toptb: case (\S+): (PASS|FAIL)(.*)$")


def plusargs(case_dir):
    with open(os.path.join(case_dir, "plusargs.txt")) as handle:
        return [line.strip() for line in handle if line.strip()]


def simulated_limit(case_dir):
    try:
        for argument in plusargs(case_dir):
            if argument.startswith("+limit_us="):
                return int(argument.split("=", 1)[1])
    except OSError:
        pass
    return 0


def run(command, case_dir, log_path, timeout, extra):
    # the first occurrence of a plusarg wins, so extra ones go first
    arguments = command + extra + plusargs(case_dir)
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(arguments) + "\n")
        log.flush()
        try:
            result = subprocess.run(arguments, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.monotonic() - start
    verdict, detail = None, ""
    with open(log_path, errors="replace") as log:
        for line in log:
            match = VERDICT.match(line.strip())
            if match:
                verdict, detail = match.group(2), match.group(3).strip(" :")
    if code is None:
        return "FAIL", f"no verdict within {timeout} s of wall time", seconds
    if verdict is None:
        return "FAIL", f"simulator ended with code {code} and no verdict", seconds
    if verdict == "PASS" and code != 0:
        return "FAIL", f"verdict PASS but simulator exit code {code}", seconds
    return verdict, detail, seconds


def main():
    parser = argparse.ArgumentParser(description="run testbench cases and print one line per case")
    parser.add_argument("--simulator", required=True,
                        help="simulation command, for example build/toptb/verilator/Vtop_tb or "
                             "'vvp -n build/toptb/icarus/top_tb.vvp'")
    parser.add_argument("--cases", required=True, help="folder written by prepare.py")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--timeout", type=int, default=3600, help="wall seconds per case")
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg, repeatable")
    parser.add_argument("--jobs", type=int, default=1, help="cases run side by side")
    parser.add_argument("--expect-fail", action="store_true",
                        help="a case passes when the testbench reports FAIL (planted faults)")
    parser.add_argument("names", nargs="+", help="cases or sets")
    args = parser.parse_args()

    selected = []
    for name in args.names:
        selected += [entry for entry in cases.names(name) if entry not in selected]
    os.makedirs(args.logs, exist_ok=True)
    command = args.simulator.split()

    # side by side, the cases with the longest simulated time start first
    if args.jobs > 1:
        selected.sort(key=lambda name: -simulated_limit(os.path.join(args.cases, name)))

    def one(name):
        case_dir = os.path.join(args.cases, name)
        log_path = os.path.join(args.logs, name + ".log")
        if not os.path.isfile(os.path.join(case_dir, "plusargs.txt")):
            return name, "FAIL", f"no prepared inputs in {case_dir}", 0.0
        return (name,) + run(command, case_dir, log_path, args.timeout, args.plusarg)

    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for name, verdict, detail, seconds in pool.map(one, selected):
            if args.expect_fail:
                caught = verdict == "FAIL" and not detail.startswith(("no verdict", "simulator ended"))
                verdict, detail = ("PASS", "fault caught: " + detail) if caught else \
                    ("FAIL", "fault not caught: " + (detail or "case passed"))
            if verdict == "PASS":
                passed += 1
            else:
                failed += 1
            print(f"{verdict:4}  {name:24} {seconds:7.1f} s  {detail}", flush=True)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
