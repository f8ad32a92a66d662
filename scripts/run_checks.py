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
    parser.add_argument('--urgent', default='',
                        help='comma-separated targets that keep normal priority, the others run under nice')
    parser.add_argument('targets', nargs='+')
    args = parser.parse_args()

    urgent = set(filter(None, args.urgent.split(',')))
    unknown = urgent - set(args.targets)
    if unknown:
        parser.error(f'urgent targets not in the list: {", ".join(sorted(unknown))}')

    logs = pathlib.Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)

    def check(target):
        log = logs / f'{target}.log'
        start = time.monotonic()
        with open(log, 'w') as handle:
            command = ['make', '--no-print-directory', target]
            if urgent and target not in urgent:
                command = ['nice', '-n', '10'] + command
            result = subprocess.run(command,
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
