#!/usr/bin/env python3
"""Run make targets one after another, keep each log, and print one summary line."""
import argparse
import pathlib
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--logs', default='build/ci')
    parser.add_argument('targets', nargs='+')
    args = parser.parse_args()

    logs = pathlib.Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)
    passed, failed = [], []
    for target in args.targets:
        log = logs / f'{target}.log'
        start = time.monotonic()
        with open(log, 'w') as handle:
            result = subprocess.run(['make', '--no-print-directory', target],
                                    stdout=handle, stderr=subprocess.STDOUT)
        seconds = time.monotonic() - start
        verdict = 'pass' if result.returncode == 0 else 'FAIL'
        print(f'{verdict:4}  {target:24} {seconds:7.1f} s  {log}', flush=True)
        if result.returncode == 0:
            passed.append(target)
        else:
            failed.append(target)
            tail = log.read_text(errors='replace').splitlines()[-25:]
            for line in tail:
                print(f'      | {line}')

    print(f'{len(passed)} passed, {len(failed)} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
