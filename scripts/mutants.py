#!/usr/bin/env python3
"""Planted faults: draw them into tests/mutants.tsv, and check that every one is caught.

draw  picks lines at random (fixed seed) from the design and its constraints and an operator from
      the fixed list below, and appends rows to the table. Rows are never rewritten by a draw.
run   runs each check once on a clean copy of the tree, which must pass, and beside it copies the
      tree once per row, plants the fault on the line whose text the row records (the nearest one
      to the recorded line number, so the fault follows a line that moved), runs the row's check
      and fails unless the check fails.
"""
import argparse
import concurrent.futures
import csv
import os
import pathlib
import random
import re
import shutil
import signal
import subprocess
import sys
import tempfile
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE = ROOT / 'tests' / 'mutants.tsv'
FIELDS = ['id', 'file', 'line', 'operator', 'text', 'status', 'note']

# check per part of the tree
CHECKS = {
    'rtl/lane/': ['make', '-C', 'tb/lane', 'test', 'throughput'],
    'rtl/rx/': ['make', '-C', 'tb/rx'],
    'rtl/dispatch/': ['make', '-C', 'tb/dispatch'],
    'rtl/commit/': ['make', '-C', 'tb/commit', 'test'],
    # the replay buffer level reaches the registers only at the top level; the first prefix that
    # matches a file names its check, so this row stays above the one for the rest of rtl/tx/
    'rtl/tx/return_link.v': ['sh', '-c', 'tb/tx/run.sh && make -C tb/top glue'],
    'rtl/tx/': ['tb/tx/run.sh'],
    'rtl/trace/': ['tb/trace/run.sh'],
    'rtl/host/': ['make', '-C', 'tb/host'],
    'rtl/core/': ['make', '-C', 'tb/top', 'glue'],
    'rtl/wrap/': ['make', '-C', 'tb/top', 'glue'],
    'rtl/galliard_top.v': ['make', '-C', 'tb/top', 'glue'],
    'constraints/': ['make', 'check-constraints'],
    'scripts/': ['make', 'check-constraints'],
    'Makefile': ['make', 'check-constraints'],
}

# checks that take longest on the clean tree, started first
SLOW_FIRST = [
    ('sh', '-c', 'tb/tx/run.sh && make -C tb/top glue'),
    ('make', '-C', 'tb/top', 'glue'),
    ('tb/trace/run.sh',),
    ('tb/tx/run.sh',),
]


def sized_constant_bump(line):
    match = re.search(r"(\d+)'d(\d+)", line)
    if not match:
        return None
    width, value = int(match.group(1)), int(match.group(2))
    bumped = (value + 1) % (1 << width)
    return line[:match.start()] + f"{width}'d{bumped}" + line[match.end():]


def replace_first(old, new):
    def operator(line):
        code = line.split('//')[0]
        position = code.find(old)
        if position < 0:
            return None
        return line[:position] + new + line[position + len(old):]
    return operator


def frequency_halve(line):
    match = re.search(r'(FREQUENCY\s+(?:PORT|NET)\s+"\w+"\s+)(\d+(?:\.\d+)?)(\s*MHZ)', line, re.I)
    if not match:
        return None
    value = float(match.group(2)) / 2
    return line[:match.start(2)] + f'{value:g}' + line[match.end(2):]


VERILOG_OPERATORS = {
    'equal-to-not-equal': replace_first(' == ', ' != '),
    'not-equal-to-equal': replace_first(' != ', ' == '),
    'and-to-or': replace_first(' && ', ' || '),
    'or-to-and': replace_first(' || ', ' && '),
    'plus-to-minus': replace_first(' + ', ' - '),
    'minus-to-plus': replace_first(' - ', ' + '),
    'constant-bump': sized_constant_bump,
}

CONSTRAINT_OPERATORS = {
    'frequency-halve': frequency_halve,
    'lvds-to-lvcmos25': replace_first('IO_TYPE=LVDS', 'IO_TYPE=LVCMOS25'),
    'lvcmos33-to-lvcmos25': replace_first('IO_TYPE=LVCMOS33', 'IO_TYPE=LVCMOS25'),
}


FLOW_OPERATORS = {
    'speed-grade-bump': replace_first('--speed 7', '--speed 8'),
    'placer-default': replace_first('--placer static', '--placer heap'),
    'wide-luts-on': replace_first(' -nowidelut', ''),
    'behavioral-wrappers': replace_first('rtl/wrap/ecp5/*.v', 'rtl/wrap/*.v'),
}


def operators_for(path):
    if path.endswith('.lpf'):
        return CONSTRAINT_OPERATORS
    if path.endswith(('.sh', '.tcl')) or path == 'Makefile':
        return FLOW_OPERATORS
    return VERILOG_OPERATORS


def check_for(path):
    for prefix, command in CHECKS.items():
        if path.startswith(prefix):
            return command
    raise SystemExit(f'mutants: no check covers {path}')


def read_table():
    if not TABLE.exists():
        return []
    with open(TABLE) as handle:
        rows = [row for row in csv.DictReader(
            (line for line in handle if not line.startswith('#')), delimiter='\t')]
    for row in rows:
        if set(row) != set(FIELDS):
            raise SystemExit(f'mutants: row {row.get("id")} has fields {sorted(row)}')
    return rows


def write_table(rows):
    header = ('# planted faults; drawn by scripts/mutants.py draw, checked by scripts/mutants.py run\n'
              '# status: active (must be caught), equivalent (shown equivalent, stays listed), '
              'deleted (the logic it mutated was deleted, stays listed)\n')
    with open(TABLE, 'w', newline='') as handle:
        handle.write(header)
        writer = csv.DictWriter(handle, FIELDS, delimiter='\t', lineterminator='\n')
        writer.writeheader()
        writer.writerows(rows)


def changed_lines(path, revision):
    """Line numbers of path that differ from revision, from git's zero-context diff."""
    diff = subprocess.run(['git', 'diff', '-U0', revision, '--', path], cwd=ROOT,
                          capture_output=True, text=True, check=True).stdout
    numbers = set()
    for start, count in re.findall(r'^@@ -\S+ \+(\d+)(?:,(\d+))? @@', diff, re.M):
        first = int(start)
        numbers.update(range(first, first + (1 if count == '' else int(count))))
    return numbers


def candidates(path, changed_since=None):
    lines = (ROOT / path).read_text().splitlines()
    changed = changed_lines(path, changed_since) if changed_since else None
    found = []
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        if not stripped or stripped.startswith(('//', '#')):
            continue
        if changed is not None and number not in changed:
            continue
        for name, operator in operators_for(path).items():
            if operator(line) is not None:
                found.append((path, number, name, stripped))
    return found


def draw(args):
    rows = read_table()
    taken = {(row['file'], row['text'], row['operator']) for row in rows}
    generator = random.Random(args.seed)
    next_id = 1 + max((int(row['id']) for row in rows), default=0)
    groups = [(args.design, args.count), (args.constraints, 1)]
    if args.group:
        groups = [(pattern, int(count)) for pattern, count in
                  (group.rsplit('=', 1) for group in args.group)]
    for pattern, count in groups:
        files = sorted(str(path.relative_to(ROOT)) for path in ROOT.glob(pattern))
        pool = [entry for path in files for entry in candidates(path, args.changed_since)
                if (entry[0], entry[3], entry[2]) not in taken]
        if len(pool) < count:
            raise SystemExit(f'mutants: {pattern} has {len(pool)} candidate lines for {count} rows')
        for path, number, name, text in generator.sample(pool, count):
            rows.append(dict(id=next_id, file=path, line=number, operator=name, text=text,
                             status='active', note=''))
            next_id += 1
    write_table(rows)
    print(f'mutants: {len(rows)} rows in {TABLE.relative_to(ROOT)}')


def plant(tree, row):
    target = tree / row['file']
    lines = target.read_text().splitlines(keepends=True)
    matches = [index for index, line in enumerate(lines) if line.strip() == row['text']]
    if not matches:
        raise RuntimeError(f'line "{row["text"]}" is no longer in {row["file"]}; '
                           'update the row to follow it')
    index = min(matches, key=lambda position: abs(position + 1 - int(row['line'])))
    mutated = operators_for(row['file'])[row['operator']](lines[index])
    if mutated is None or mutated == lines[index]:
        raise RuntimeError(f'operator {row["operator"]} does not apply to line {index + 1}')
    lines[index] = mutated
    target.write_text(''.join(lines))
    return index + 1


def copy_tree(destination):
    listed = subprocess.run(['git', 'ls-files', '-co', '--exclude-standard'], cwd=ROOT,
                            capture_output=True, text=True, check=True).stdout.split('\n')
    for name in filter(None, listed):
        source = ROOT / name
        if source.is_file() and not name.startswith('build/'):
            (destination / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, destination / name)


def run_check(command, tree, handle, timeout):
    """Run a check; timeout is a number of seconds, or a function that returns the limit once it is
    known (None before), so that a planted fault can run while its clean baseline still runs."""
    # the check runs in its own process group so that a time-out ends the simulator too
    # a build folder named by the caller's environment or make's command line would be shared by
    # every copy, so the check sees neither
    environment = {name: value for name, value in os.environ.items()
                   if name not in ('BUILD', 'MAKEFLAGS', 'MFLAGS', 'MAKELEVEL')}
    limit_of = timeout if callable(timeout) else (lambda: timeout)
    process = subprocess.Popen(command, cwd=tree, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                               start_new_session=True)
    start = time.monotonic()
    while True:
        try:
            return process.wait(timeout=2)
        except subprocess.TimeoutExpired:
            pass
        limit = limit_of()
        if limit is not None and time.monotonic() - start > limit:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            handle.write(f'\nmutants: time-out after {limit} s\n')
            return 'time-out'


def baseline(command, log, timeout):
    with tempfile.TemporaryDirectory(prefix='baseline-') as scratch:
        tree = pathlib.Path(scratch)
        copy_tree(tree)
        with open(log, 'w') as handle:
            start = time.monotonic()
            passed = run_check(command, tree, handle, timeout) == 0
            return passed, time.monotonic() - start


# A planted fault that hangs its check is caught by a time-out. The time-out of a check is
# twice the time it took on the clean tree, under the same load, and never under four minutes.
def row_timeout(seconds, limit):
    return min(limit, max(240, int(2 * seconds)))


def run_row(row, args, baselines):
    """Plant one row in its own copy of the tree and run its check; returns (verdict, message).
    The check starts at once, and its time-out is set when the clean baseline of the same check
    has finished; the verdict waits for that baseline, which must pass."""
    with tempfile.TemporaryDirectory(prefix='mutant-') as scratch:
        tree = pathlib.Path(scratch)
        copy_tree(tree)
        try:
            line = plant(tree, row)
        except RuntimeError as error:
            return 'error', f'ERROR {error}'
        command = check_for(row['file'])
        clean = baselines[tuple(command)]

        def limit():
            if not clean.done():
                return args.timeout
            return row_timeout(clean.result()[1], args.timeout)

        log = pathlib.Path(args.logs) / f'mutant-{row["id"]}.log'
        with open(log, 'w') as handle:
            returncode = run_check(command, tree, handle, limit)
        passed, _ = clean.result()
        if not passed:
            return 'error', f'ERROR the check fails without the fault: {" ".join(command)}'
        where = f'{row["file"]}:{line} {row["operator"]}'
        if returncode == 0:
            return 'survived', f'SURVIVED {where} ({" ".join(command)})'
        how = ' by a time-out' if returncode == 'time-out' else ''
        return 'caught', f'caught{how} {where}'


def run(args):
    rows = read_table()
    if not rows:
        raise SystemExit('mutants: the table is empty')
    selected = []
    for row in rows:
        if row['status'] == 'equivalent':
            print(f'mutant {row["id"]:>3}: listed as equivalent ({row["note"]})')
            continue
        if row['status'] == 'deleted':
            print(f'mutant {row["id"]:>3}: listed, its logic deleted ({row["note"]})')
            continue
        if row['status'] != 'active':
            raise SystemExit(f'mutants: row {row["id"]} has the unknown status {row["status"]}')
        if args.only and row['id'] not in args.only.split(','):
            continue
        selected.append(row)
    pathlib.Path(args.logs).mkdir(parents=True, exist_ok=True)

    # each check must pass on the clean tree before its faults count; the baselines run on their
    # own threads beside the rows, so that no row waits for the slowest baseline to start
    commands = sorted({tuple(check_for(row['file'])) for row in selected})
    verdicts = {'caught': [], 'survived': [], 'error': []}
    with concurrent.futures.ThreadPoolExecutor(len(commands)) as clean_pool, \
         concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        baselines = {command: clean_pool.submit(
            baseline, list(command),
            pathlib.Path(args.logs) / f'baseline-{"_".join(command).replace("/", "-")}.log',
            args.timeout) for command in commands}
        # the slowest checks go first
        order = {command: index for index, command in enumerate(SLOW_FIRST)}
        selected.sort(key=lambda row: order.get(tuple(check_for(row['file'])), len(order)))
        futures = {pool.submit(run_row, row, args, baselines): row for row in selected}
        for command, clean in baselines.items():
            passed, seconds = clean.result()
            print(f'baseline: {"passed" if passed else "FAILED"} in {seconds:.0f} s, time-out '
                  f'{row_timeout(seconds, args.timeout)} s: {" ".join(command)}', flush=True)
        for future in concurrent.futures.as_completed(futures):
            row = futures[future]
            verdict, message = future.result()
            verdicts[verdict].append(row['id'])
            print(f'mutant {row["id"]:>3}: {message}', flush=True)
    failed = len(verdicts['survived']) + len(verdicts['error'])
    print(f'{len(verdicts["caught"])} passed, {failed} failed')
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    drawing = commands.add_parser('draw')
    drawing.add_argument('--seed', type=int, required=True)
    drawing.add_argument('--count', type=int, default=3)
    drawing.add_argument('--design', default='rtl/lane/*.v')
    drawing.add_argument('--constraints', default='constraints/*.lpf')
    drawing.add_argument('--group', action='append', default=[],
                         help='PATTERN=COUNT, repeated; replaces --design and --constraints')
    drawing.add_argument('--changed-since', default=None,
                         help='draw only lines that differ from this git revision')
    running = commands.add_parser('run')
    running.add_argument('--logs', default='build/mutants')
    running.add_argument('--only', default='')
    # the ceiling of a clean check and of a planted one until its baseline ends; the top-level glue
    # cases after the return path bench took 901 s under the load of make ci
    running.add_argument('--timeout', type=int, default=1500)
    running.add_argument('--jobs', type=int, default=6)
    args = parser.parse_args()
    return draw(args) if args.command == 'draw' else run(args)


if __name__ == '__main__':
    sys.exit(main())
