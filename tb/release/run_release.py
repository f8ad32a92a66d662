#!/usr/bin/env python3
import argparse
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(os.environ.get("TOP_BENCH", os.path.join(ROOT, "tb", "top"))))

from run_cases import run  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="run prepared release cases, one line per case")
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--cases", required=True, help="folder written by prepare_release.py")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--timeout", type=int, default=14400, help="wall seconds per case")
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg, repeatable")
    parser.add_argument("names", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.logs, exist_ok=True)
    failed = 0
    for name in args.names:
        case_dir = os.path.join(args.cases, name)
        if not os.path.isfile(os.path.join(case_dir, "plusargs.txt")):
            verdict, detail, seconds = "FAIL", f"no prepared inputs in {case_dir}", 0.0
        else:
            verdict, detail, seconds = run(args.simulator.split(), case_dir,
                                           os.path.join(args.logs, name + ".log"), args.timeout,
                                           args.plusarg)
        failed += verdict != "PASS"
        print(f"{verdict:4}  {name:24} {seconds:7.1f} s  {detail}", flush=True)
    print(f"{len(args.names) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
