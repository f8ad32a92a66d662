#!/usr/bin/env python3
"""Run make targets one after another, keep each log, and print one summary line."""
import argparse
import concurrent.futures
import pathlib
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--logs', default='build/ci')
    parser.add_argument('--jobs', type=int, default=1)
    parser.add_argument('targets', nargs='+')
    args = parser.parse_args()

    logs = pathlib.Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)

    def check(target):
        log = logs / f'{target}.log'
        start = time.monotonic()
        with open(log, 'w') as handle:
            result = subprocess.run(['make', '--no-print-directory', target],
                                    stdout=handle, stderr=subprocess.STDOUT)
        return target, result.returncode, time.monotonic() - start, log

    passed, failed = [], []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for target, returncode, seconds, log in pool.map(check, args.targets):
            verdict = 'pass' if returncode == 0 else 'FAIL'
            print(f'{verdict:4}  {target:24} {seconds:7.1f} s  {log}', flush=True)
            if returncode == 0:
                passed.append(target)
            else:
                failed.append(target)
                for line in log.read_text(errors='replace').splitlines()[-25:]:
                    print(f'      | {line}')

    print(f'{len(passed)} passed, {len(failed)} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
