import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
DESIGNS = ROOT / 'tests/cases/synchronizer_inputs.v'

SECTION = """Pin and bank plan

Synchronizer inputs
~~~~~~~~~~~~~~~~~~~

The first flop of every synchronizer is fed by one flop.
{table}
Receiver front end
------------------
"""

EXCEPTION = """
=================  ==========================================
Endpoint           Reason
=================  ==========================================
``stop_crossing``  taken after two equal samples, so a glitch
                   caught by one sample is never taken
=================  ==========================================
"""


def check(tmp_path, top, table='', cell=None, doc=None, sources=None):
    if doc is None:
        doc = tmp_path / 'pins.rst'
        doc.write_text(SECTION.format(table=table))
    command = [sys.executable, str(ROOT / 'scripts/check_synchronizer_inputs.py'), '--top', top,
               '--doc', str(doc), '--build', str(tmp_path / 'build')]
    if cell:
        command += ['--cell', cell]
    if sources is None:
        sources = [DESIGNS, ROOT / 'rtl/wrap/synchronizer.v']
    result = subprocess.run(command + [str(source) for source in sources],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def test_flops_inverted_flop_and_constant_pass(tmp_path):
    code, output = check(tmp_path, 'crossing_good')
    assert code == 0, output
    assert 'passed, 2 synchronizers, 0 fed by logic' in output
    assert 'bus_crossing data_in[2] is the inverse of the flop busy' in output


def test_or_of_two_source_registers_fails(tmp_path):
    code, output = check(tmp_path, 'crossing_logic')
    assert code == 1, output
    assert 'logic before the first flop of stop_crossing (destination_clock)' in output
    assert '$logic_or' in output
    assert 'run_held (source_clock), stop_held (source_clock)' in output
    assert 'failed, 1 synchronizers, 1 fed by logic' in output


def test_logic_in_the_destination_clock_is_no_crossing(tmp_path):
    code, output = check(tmp_path, 'crossing_same_clock')
    assert code == 0, output
    assert 'no crossing' in output


def test_input_port_fails(tmp_path):
    code, output = check(tmp_path, 'crossing_port')
    assert code == 1, output
    assert 'from input port stop' in output


def test_documented_exception_passes(tmp_path):
    code, output = check(tmp_path, 'crossing_logic', table=EXCEPTION)
    assert code == 0, output
    assert 'excepted stop_crossing' in output
    assert 'caught by one sample is never taken' in output


def test_exception_without_a_logic_input_fails(tmp_path):
    code, output = check(tmp_path, 'crossing_port', table=EXCEPTION.replace('stop_crossing', 'level_crossing'))
    assert code == 1, output
    assert 'exception level_crossing names no synchronizer fed by logic' in output


def test_exception_without_reason_fails(tmp_path):
    table = """
=================  ======
Endpoint           Reason
=================  ======
``stop_crossing``
=================  ======
"""
    code, output = check(tmp_path, 'crossing_logic', table=table)
    assert code == 1, output
    assert 'exception stop_crossing gives no reason' in output


def test_logic_inside_the_cell_fails(tmp_path):
    code, output = check(tmp_path, 'crossing_gated_cell', cell='gated_synchronizer')
    assert code == 1, output
    assert 'synchronizer cell gated_synchronizer: data_in bit 0 reaches' in output


def test_design_without_synchronizers_fails(tmp_path):
    code, output = check(tmp_path, 'crossing_gated_cell')
    assert code == 1, output
    assert 'no synchronizer cell in crossing_gated_cell' in output


def test_missing_section_fails(tmp_path):
    doc = tmp_path / 'empty.rst'
    doc.write_text('Pin and bank plan\n')
    code, output = check(tmp_path, 'crossing_good', doc=doc)
    assert code == 1, output
    assert 'no "Synchronizer inputs" section' in output


def test_elaboration_failure_fails(tmp_path):
    code, output = check(tmp_path, 'crossing_good', sources=[DESIGNS])
    assert code == 1, output
    assert 'yosys failed' in output


def test_project_exceptions_parse():
    sys.path.insert(0, str(ROOT / 'scripts'))
    import check_synchronizer_inputs
    assert check_synchronizer_inputs.read_exceptions(ROOT / 'doc/pins.rst') == {}


def test_memory_read_in_the_destination_clock_fails(tmp_path):
    code, output = check(tmp_path, 'crossing_memory')
    assert code == 1, output
    assert 'logic before the first flop of flag_crossing' in output
    assert 'memory read' in output
