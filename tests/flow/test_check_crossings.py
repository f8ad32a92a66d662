import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

HEADER = """Pin and bank plan

Clock crossings
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 7 7 20 18 18 18 12

   * - From
     - To
     - Signal or bus
     - Kind
     - Module and file
     - Endpoint
     - Bound
"""


def row(source, destination, signal, module, endpoint, bound, kind='two flops'):
    return (f'   * - {source}\n     - {destination}\n     - {signal}\n     - {kind}\n'
            f'     - {module}\n     - {endpoint}\n     - {bound}\n')


# two rows of one module between rx and core, told apart by their endpoint instances
ROWS = [
    row('rx', 'core', 'write pointer', '``receiver_fifo``, rtl/rx/receiver_fifo.v',
        '``fifo.write_crossing``', '8.33 ns'),
    row('rx', 'core', 'retrain toggles', '``link_receiver``, rtl/rx/link_receiver.v',
        '``toggle_crossing``', 'one destination period'),
]


def netlist():
    cells = {
        'registers.status_held_TRELLIS_FF_Q': 'rtl/host/register_block.v:40.3',
        'left_receiver.fifo.write_crossing.chain_TRELLIS_FF_Q': 'rtl/wrap/ecp5/synchronizer.v:10.3',
        'left_receiver.toggle_crossing.chain_TRELLIS_FF_Q': 'rtl/wrap/ecp5/synchronizer.v:10.3',
    }
    scopes = {
        'left_receiver': 'rtl/rx/link_receiver.v:3.1',
        'left_receiver.fifo': 'rtl/rx/receiver_fifo.v:3.1',
        'left_receiver.toggle_crossing': 'rtl/wrap/ecp5/synchronizer.v:3.1',
        'left_receiver.fifo.write_crossing': 'rtl/wrap/ecp5/synchronizer.v:3.1',
    }
    module_cells = {name: {'type': 'TRELLIS_FF', 'attributes': {'src': source}} for name, source in cells.items()}
    module_cells.update({name: {'type': '$scopeinfo', 'attributes': {'module_src': source}}
                         for name, source in scopes.items()})
    return {'modules': {'galliard_top': {'cells': module_cells}}}


def report(write_delay, toggle_delay, held=None):
    def net(name, cell, delay):
        return {'net': name, 'event': 'posedge $glbnet$rx_left_clock',
                'endpoints': [{'cell': cell, 'event': 'posedge $glbnet$core_clock', 'delay': [delay]}]}
    held_nets = [] if held is None else [
        net('left_receiver.status_crossed[3]', 'registers.status_held_TRELLIS_FF_Q', held)]
    return {'detailed_net_timings': held_nets + [
        net('left_receiver.fifo.committed_gray[0]', 'left_receiver.fifo.write_crossing.chain_TRELLIS_FF_Q',
            write_delay),
        net('left_receiver.retrain_toggle', 'left_receiver.toggle_crossing.chain_TRELLIS_FF_Q', toggle_delay),
    ]}


def check(tmp_path, rows, write_delay=1.0, toggle_delay=1.0, timings=True, held=None):
    plan = tmp_path / 'plan.rst'
    plan.write_text(HEADER + ''.join(rows) + '\n')
    netlist_path = tmp_path / 'netlist.json'
    netlist_path.write_text(json.dumps(netlist()))
    report_path = tmp_path / 'report.json'
    report_path.write_text(json.dumps(report(write_delay, toggle_delay, held) if timings else {'fmax': {}}))
    result = subprocess.run([sys.executable, str(ROOT / 'scripts' / 'check_crossings.py'),
                             '--report', str(report_path), '--netlist', str(netlist_path),
                             '--plan', str(plan)], cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_hops_within_their_own_bounds_pass(tmp_path):
    status, output = check(tmp_path, ROWS)
    assert status == 0, output
    assert '2 crossing hops, 0 errors' in output


def test_toggle_is_held_to_its_own_row_not_the_tightest(tmp_path):
    # 12 ns is over the pointer row's 8.33 ns but within one core period
    status, output = check(tmp_path, ROWS, toggle_delay=12.0)
    assert status == 0, output


def test_hop_over_its_bound_fails(tmp_path):
    status, output = check(tmp_path, ROWS, write_delay=9.0)
    assert status == 1, output
    assert 'over the bound of 8.33 ns' in output


def test_planted_bound_on_a_period_row_fails(tmp_path):
    rows = [ROWS[0], ROWS[1].replace('one destination period', '1 ns')]
    status, output = check(tmp_path, rows, toggle_delay=1.5)
    assert status == 1, output
    assert 'over the bound of 1 ns (retrain toggles)' in output


def test_row_without_bound_fails(tmp_path):
    rows = [ROWS[0], ROWS[1].replace('one destination period', 'none')]
    status, output = check(tmp_path, rows)
    assert status == 1, output
    assert 'has no bound' in output


def test_hop_that_names_no_row_of_its_module_fails(tmp_path):
    rows = [ROWS[0], ROWS[1].replace('``toggle_crossing``', '``failure_crossing``')]
    status, output = check(tmp_path, rows)
    assert status == 1, output
    assert 'the endpoint names no one of them' in output


def test_hop_outside_the_list_fails(tmp_path):
    status, output = check(tmp_path, ROWS[:1])
    assert status == 1, output
    assert 'crossing not in the list' in output


def test_report_without_net_timings_fails(tmp_path):
    status, output = check(tmp_path, ROWS, timings=False)
    assert status == 1, output
    assert 'no net timings' in output


HELD_ROW = row('rx', 'core', 'status with held data', '``link_snapshot``, rtl/tx/link_snapshot.v',
               '``status_crossed``', '8.33 ns')


def test_held_data_read_in_another_module_is_taken_by_the_row_that_names_its_net(tmp_path):
    status, output = check(tmp_path, ROWS + [HELD_ROW], held=2.0)
    assert status == 0, output
    assert '3 crossing hops, 0 errors' in output


def test_held_data_over_its_bound_fails(tmp_path):
    status, output = check(tmp_path, ROWS + [HELD_ROW], held=9.0)
    assert status == 1, output
    assert 'over the bound of 8.33 ns (status with held data)' in output


def test_held_data_that_no_row_names_fails(tmp_path):
    status, output = check(tmp_path, ROWS, held=2.0)
    assert status == 1, output
    assert 'crossing not in the list' in output
