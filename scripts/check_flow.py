#!/usr/bin/env python3
"""Check the device and the settings of every synthesis and place-and-route step of the release flow."""
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

DEVICE = ['--85k', '--package CABGA554', '--speed 7']
FORBIDDEN = ['--timing-allow-fail', '--ignore-loops', '--ignore-rel-clk', '--no-tmdriv', '--force']


def commands(path, tool):
    """Each call of the tool in the file, with its continuation lines joined."""
    text = (ROOT / path).read_text()
    text = re.sub(r'\\\n\s*', ' ', text)
    found = [line.strip() for line in text.splitlines()
             if re.search(rf'(^|\s){re.escape(tool)}(\s|$)', line) and not line.strip().startswith('#')]
    return found


def main():
    errors = []

    routed = commands('scripts/full_pnr.sh', 'nextpnr-ecp5')
    packed = commands('Makefile', 'nextpnr-ecp5')
    if len(routed) != 1:
        errors.append(f'scripts/full_pnr.sh: {len(routed)} nextpnr-ecp5 calls, expected 1')
    if len(packed) != 1:
        errors.append(f'Makefile: {len(packed)} nextpnr-ecp5 calls, expected 1')
    for where, line in [('scripts/full_pnr.sh', c) for c in routed] + [('Makefile', c) for c in packed]:
        for setting in DEVICE + ['--lpf constraints/galliard.lpf']:
            if not re.search(re.escape(setting) + r'(\s|$)', line):
                errors.append(f'{where}: nextpnr-ecp5 call without {setting}')
        for setting in FORBIDDEN:
            if setting in line:
                errors.append(f'{where}: nextpnr-ecp5 call with {setting}')
    for line in routed:
        for setting in ['--placer static', '--router router2', '--seed "$seed"', '--report', '--log']:
            if setting not in line:
                errors.append(f'scripts/full_pnr.sh: place and route without {setting}')

    script = (ROOT / 'scripts/synth_top.tcl').read_text()
    if not re.search(r'^synth_ecp5 -top galliard_top -nowidelut -json ', script, re.M):
        errors.append('scripts/synth_top.tcl: no synth_ecp5 -top galliard_top -nowidelut -json step')
    if 'glob rtl/wrap/ecp5/*.v' not in script or re.search(r'glob rtl/wrap/\*\.v', script):
        errors.append('scripts/synth_top.tcl: the wrappers must be the ECP5 ones only')

    for error in errors:
        print(f'check_flow: {error}')
    print(f'check_flow: {"failed" if errors else "passed"}, {len(routed) + len(packed)} nextpnr calls checked')
    return 1 if errors else 0


if __name__ == '__main__':
    sys.exit(main())
