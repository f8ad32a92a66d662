import pathlib
import subprocess
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / 'tests' / 'flow' / 'timing'
REQUIRED = 'board_clock,core_clock,sdram_clock,tx_clock,tx_90_clock,rx_left_clock,rx_right_clock,usb_clkout'


def check(*options):
    result = subprocess.run([sys.executable, str(ROOT / 'scripts' / 'check_timing.py'), *options],
                            cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_routed_run_that_meets_every_clock_passes():
    status, output = check('--report', str(CASES / 'report_met.json'), '--log', str(CASES / 'routed_clean.log'),
                           '--require', REQUIRED)
    assert status == 0, output
    assert 'no hold/min time violation reported' in output


@pytest.mark.parametrize('report, require, message', [
    ('report_extra_clock.json', REQUIRED, 'core_clock_gated: timed in'),
    ('report_missing_clock.json', REQUIRED, 'board_clock: required clock has no timing figure'),
    ('report_met.json', REQUIRED.replace('board_clock,', ''), 'board_clock: timed in'),
    ('report_met.json', '', 'needs its required clock list'),
    ('report_met.json', REQUIRED + ',link_clock', 'link_clock: required clock is not in the clock plan'),
    ('report_no_fmax.json', REQUIRED, 'no fmax section'),
    ('report_core_missed.json', REQUIRED, 'core_clock: 45.00 MHz is below'),
    ('absent.json', REQUIRED, 'unreadable report'),
])
def test_report_fault_fails(report, require, message):
    status, output = check('--report', str(CASES / report), '--require', require)
    assert status == 1, output
    assert message in output


@pytest.mark.parametrize('log, message', [
    ('routed_hold.log', '5 hold/min time violations'),
    ('routed_hold_allowed.log', '1 hold/min time violations'),
    ('placed_only.log', 'does not show the routing completed'),
    ('routed_no_timing.log', 'no timing analysis after the routing'),
    ('routed_crashed.log', 'nextpnr did not finish'),
    ('absent.log', 'unreadable log'),
])
def test_log_fault_fails(log, message):
    status, output = check('--report', str(CASES / 'report_met.json'), '--log', str(CASES / log),
                           '--require', REQUIRED)
    assert status == 1, output
    assert message in output


def test_plan_and_constraints_agree():
    status, output = check()
    assert status == 0, output


def test_constraint_that_disagrees_with_the_plan_fails():
    status, output = check('--lpf', str(CASES / 'frequencies_wrong.lpf'))
    assert status == 1, output
    assert 'core_clock: constrained at 55 MHz, the plan says 50 MHz' in output
    assert 'board_clock: in the clock plan at 25 MHz but not constrained' in output
