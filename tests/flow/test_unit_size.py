import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# one instance per unit with the file of its module
SCOPES = {
    'left_receiver': 'rtl/rx/link_receiver.v',
    'right_receiver': 'rtl/rx/link_receiver.v',
    'core': 'rtl/core/estimator_core.v',
    'core.dispatch': 'rtl/dispatch/dispatcher.v',
    'core.commit': 'rtl/commit/commit_unit.v',
    'return_link_path': 'rtl/tx/return_path.v',
    'capture': 'rtl/trace/trace_capture.v',
    'bridge': 'rtl/host/host_bridge.v',
    'registers': 'rtl/host/register_block.v',
    'registers.counters': 'rtl/host/register_counters.v',
    'core_reset_sync': 'rtl/wrap/ecp5/reset_synchronizer.v',
    **{f'core.lanes[{lane}].unit': 'rtl/lane/lane.v' for lane in range(16)},
}

LIBRARY = '/usr/share/yosys/lattice/cells_map_trellis.v:16.100-16.154'


def cell(kind, source=LIBRARY, takes=(), gives=()):
    inputs, outputs = ('A', 'Z') if kind == 'LUT4' else ('DI', 'Q')
    return {'type': kind, 'attributes': {'src': source},
            'port_directions': {inputs: 'input', outputs: 'output'},
            'connections': {inputs: list(takes), outputs: list(gives)}}


def netlist():
    cells = {name: {'type': '$scopeinfo', 'attributes': {'module_src': f'{source}:1.1-9.10'}}
             for name, source in SCOPES.items()}
    cells.update({
        'left_receiver.framer.header_TRELLIS_FF_Q': cell('TRELLIS_FF', 'rtl/rx/link_receiver.v:70.3'),
        'right_receiver.fifo.data_memory.tile': cell('DP16KD'),
        'core.dispatch.rows_LUT4_Z': cell('LUT4'),
        'core.dispatch.rows_LUT4_Z_1': cell('LUT4'),
        'core.commit.line_store.tile': cell('DP16KD'),
        'core.commit.flags_TRELLIS_FF_Q': cell('TRELLIS_FF', 'rtl/commit/commit_unit.v:80.3'),
        'return_link_path.replay_CCU2C_S0': cell('CCU2C', 'rtl/tx/return_path.v:40.3'),
        'capture.contexts.0.0': cell('TRELLIS_DPR16X4'),
        'bridge.parser_LUT4_Z': cell('LUT4'),
        'core_reset_sync.stages[0].flop': cell('TRELLIS_FF', 'rtl/wrap/ecp5/reset_synchronizer.v:12.3'),
        'status_staged_TRELLIS_FF_Q': cell('TRELLIS_FF', 'rtl/galliard_top.v:300.3'),

        # a counter of the register block named after the dispatcher event it counts, with the
        # logic of its input named after it
        'core.dispatch.dropped_TRELLIS_FF_Q': cell('TRELLIS_FF', 'rtl/host/register_counters.v:30.3'),
        'core.dispatch.dropped_TRELLIS_FF_Q_DI_LUT4_Z': cell('LUT4'),

        # logic of the register block's read path named after the dispatcher level that it reads,
        # two LUT4s deep
        'core.dispatch.level_LUT4_Z_A_LUT4_Z': cell('LUT4', gives=[99]),
        'core.dispatch.level_LUT4_Z': cell('LUT4', takes=[99], gives=[100]),
        'registers.read_value_TRELLIS_FF_Q': cell('TRELLIS_FF', 'rtl/host/register_block.v:90.3', takes=[100]),

        # a LUT4 that feeds two units equally keeps its name
        'capture.tap_LUT4_Z': cell('LUT4', gives=[200]),
        'capture.unit_TRELLIS_FF_Q': cell('TRELLIS_FF', 'rtl/trace/trace_capture.v:60.3', takes=[200]),
        'core.commit.taken_TRELLIS_FF_Q': cell('TRELLIS_FF', 'rtl/commit/commit_unit.v:90.3', takes=[200]),

        # core grouping logic named after a lane's input port
        'core.lanes[3].unit.start_CCU2C_S1': cell('CCU2C', 'rtl/core/estimator_core.v:250.7'),

        # a cell kept in its own hierarchy, named by its instance path
        'core.lanes[5].lane_format': {'type': 'format_copy', 'attributes': {}, 'connections': {}},
    })
    for lane in range(16):
        cells[f'core.lanes[{lane}].unit.cost_LUT4_Z'] = cell('LUT4')
    modules = {'galliard_top': {'cells': cells},
               'format_copy': {'attributes': {'keep_hierarchy': 1},
                               'cells': {'out_TRELLIS_FF_Q': cell('TRELLIS_FF', 'rtl/core/format_copy.v:9.3')}}}
    for kind in ('LUT4', 'CCU2C', 'TRELLIS_DPR16X4', 'TRELLIS_FF', 'DP16KD'):
        modules[kind] = {'attributes': {'blackbox': 1}, 'cells': {}}
    return {'modules': modules}


def run(tmp_path, design, *options):
    path = tmp_path / 'galliard_top.json'
    if design is not None:
        path.write_text(json.dumps(design))
    return subprocess.run([sys.executable, str(ROOT / 'scripts' / 'unit_size.py'), str(path), *options],
                          capture_output=True, text=True)


def rows(output):
    table = {}
    for line in output.splitlines():
        fields = [field.strip() for field in line.strip('|').split('|')]
        if line.startswith('| ') and fields[1][:1].isdigit():
            table[fields[0]] = [int(field.replace(',', '')) for field in fields[1:7]]
    return table


def test_every_cell_in_its_unit(tmp_path):
    result = run(tmp_path, netlist(), '--lanes')
    assert result.returncode == 0, result.stderr
    table = rows(result.stdout)

    # LUT4, CCU2C, LUT RAM, FF, DP16KD, LUT4 equivalents
    assert table['receivers'] == [0, 0, 0, 1, 1, 0]
    assert table['dispatcher'] == [2, 0, 0, 0, 0, 2]
    assert table['commit unit'] == [0, 0, 0, 2, 1, 0]
    assert table['result packer and return link'] == [0, 1, 0, 0, 0, 2]
    assert table['SDRAM controller and trace capture'] == [1, 0, 1, 1, 0, 7]
    assert table['USB bridge, registers and table loader'] == [4, 0, 0, 2, 0, 4]
    assert table['glue'] == [0, 1, 0, 2, 0, 2]
    assert table['16 lanes'] == [16, 0, 0, 1, 0, 16]
    assert table['5'] == [1, 0, 0, 1, 0, 1]
    assert table['3'] == [1, 0, 0, 0, 0, 1]
    assert table['whole design'] == [23, 2, 1, 9, 2, 33]


def test_cell_of_no_unit_fails(tmp_path):
    design = netlist()
    cells = design['modules']['galliard_top']['cells']
    cells['spare'] = {'type': '$scopeinfo', 'attributes': {'module_src': 'rtl/core/spare.v:1.1-9.10'}}
    cells['spare.level_TRELLIS_FF_Q'] = cell('TRELLIS_FF', 'rtl/core/spare.v:5.3')
    result = run(tmp_path, design)
    assert result.returncode != 0
    assert 'spare.level_TRELLIS_FF_Q' in result.stderr
    assert '| whole design |' not in result.stdout


def test_renamed_unit_fails(tmp_path):
    design = netlist()
    cells = design['modules']['galliard_top']['cells']
    for name in [name for name in cells if name == 'core.commit' or name.startswith('core.commit.')]:
        cells['core.dispatch.' + name[len('core.'):]] = cells.pop(name)
    result = run(tmp_path, design)
    assert result.returncode != 0
    assert 'no cell in commit unit' in result.stderr


def test_cell_that_is_no_device_cell_fails(tmp_path):
    design = netlist()
    design['modules']['galliard_top']['cells']['core.dispatch.sum'] = cell('$add', 'rtl/dispatch/dispatcher.v:9.3')
    result = run(tmp_path, design)
    assert result.returncode != 0
    assert '$add' in result.stderr


def test_missing_netlist_fails(tmp_path):
    result = run(tmp_path, None)
    assert result.returncode != 0
    assert 'cannot read the netlist' in result.stderr


def test_netlist_without_scopes_fails(tmp_path):
    design = netlist()
    cells = design['modules']['galliard_top']['cells']
    for name in [name for name, entry in cells.items() if entry['type'] == '$scopeinfo']:
        del cells[name]
    result = run(tmp_path, design)
    assert result.returncode != 0
