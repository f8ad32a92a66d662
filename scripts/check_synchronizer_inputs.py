#!/usr/bin/env python3
"""Check that the first flop of every synchronizer cell is fed by one flop and no logic.

The design is elaborated by Yosys before any technology mapping and flattened down to the
synchronizer cells, which are kept whole. Each bit of a synchronizer's data input must be driven by
the output of a flop, of another synchronizer or of a constant. Logic between the source registers
and the first synchronizer flop can glitch, and a destination edge inside the glitch takes a value
that the source never held. A synchronizer whose input is formed by logic passes only if the
exceptions table of the crossing section names it with a reason. An exception that names no such
synchronizer, a synchronizer cell whose data input reaches anything but its first flops, a design
without synchronizers and a failed elaboration are errors.
"""
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent

# the sources of scripts/synth_top.tcl, ECP5 wrappers and technology-independent cells
UNITS = ['rx', 'dispatch', 'lane', 'commit', 'tx', 'trace', 'host', 'core']


def design_sources():
    files = ['rtl/galliard_top.v']
    files += sorted(str(path.relative_to(ROOT)) for path in ROOT.glob('rtl/wrap/ecp5/*.v'))
    files += ['rtl/wrap/async_fifo.v', 'rtl/wrap/synchronizer.v']
    for unit in UNITS:
        files += sorted(str(path.relative_to(ROOT)) for path in ROOT.glob(f'rtl/{unit}/*.v'))
    return files


FLOPS = {'$dff', '$dffe', '$adff', '$adffe', '$aldff', '$aldffe', '$sdff', '$sdffe', '$sdffce',
         '$dffsr', '$dffsre'}
UNARY = {'$not', '$logic_not', '$pos', '$_NOT_', '$_BUF_'}
DEVICE_FLOP = re.compile(r'^(FD1[SP]3[A-Z]{2}|TRELLIS_FF|[IO]FS1P3[A-Z]X)$')


def elaborate(top, sources, cell, json_path, log_path):
    """Yosys down to flattened RTL cells, the synchronizer cells kept as instances."""
    commands = ['read_verilog -lib +/ecp5/cells_sim.v +/ecp5/cells_bb.v']
    commands += [f'read_verilog {source}' for source in sources]
    commands += [
        f'hierarchy -check -purge_lib -top {top}',
        'setattr -mod -unset keep_hierarchy *',
        f'setattr -mod -set keep_hierarchy 1 {cell} A:hdlname={cell}',
        'proc',
        'flatten',
        'opt_clean',
        f'write_json {json_path}',
    ]
    with tempfile.NamedTemporaryFile('w', suffix='.ys', delete=False) as script:
        script.write('\n'.join(commands) + '\n')
    try:
        result = subprocess.run(['yosys', '-q', '-l', str(log_path), script.name], cwd=ROOT,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        raise SystemExit('check_synchronizer_inputs: yosys is not on PATH')
    finally:
        pathlib.Path(script.name).unlink()
    if result.returncode != 0:
        errors = [line for line in pathlib.Path(log_path).read_text(errors='replace').splitlines()
                  if line.startswith('ERROR')]
        raise SystemExit(f'check_synchronizer_inputs: yosys failed: {" ".join(errors) or result.stdout[-500:]}')


def read_exceptions(path):
    """Endpoint instance -> reason, from the table of the section 'Synchronizer inputs'."""
    text = pathlib.Path(path).read_text()
    start = re.search(r'(^|\n)Synchronizer inputs\n[~=^-]+\n', text)
    if not start:
        raise SystemExit(f'check_synchronizer_inputs: no "Synchronizer inputs" section in {path}')
    body = re.split(r'\n[^\n]+\n[~=^-]{3,}\n', text[start.end():])[0]
    table = re.search(r'\n(=+ +=+)\n(.*?)\n=+ +=+\n(.*?)\n=+ +=+\n', body + '\n', re.S)
    if not table:
        return {}
    if table.group(2).split()[:2] != ['Endpoint', 'Reason']:
        raise SystemExit('check_synchronizer_inputs: the exceptions table must have the columns '
                         'Endpoint and Reason')
    split = len(table.group(1).split()[0])
    exceptions = {}
    name = None
    for line in table.group(3).splitlines():
        endpoint, reason = line[:split].strip(), line[split:].strip()
        if endpoint:
            name = endpoint.strip('`')
            if name in exceptions:
                raise SystemExit(f'check_synchronizer_inputs: exception {name} is listed twice')
            exceptions[name] = reason
        elif name and reason:
            exceptions[name] += ' ' + reason
        else:
            raise SystemExit(f'check_synchronizer_inputs: unparsed exceptions line: {line!r}')
    for name, reason in exceptions.items():
        if not reason:
            raise SystemExit(f'check_synchronizer_inputs: exception {name} gives no reason')
    return exceptions


class Netlist:
    def __init__(self, design, top, cell):
        if top not in design['modules']:
            raise SystemExit(f'check_synchronizer_inputs: no module {top} in the netlist')
        self.modules = design['modules']
        self.module = self.modules[top]
        self.synchronizer_types = {name for name, module in self.modules.items()
                                   if name == cell or module['attributes'].get('hdlname') == cell}
        self.names = {}
        for name, net in self.module['netnames'].items():
            for bit in net['bits']:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append((net.get('hide_name', 0), name.count('.'),
                                                           len(name), name, net['bits'].index(bit),
                                                           len(net['bits'])))
        self.drivers = {}
        for name, port in self.module['ports'].items():
            if port['direction'] in ('input', 'inout'):
                for bit in port['bits']:
                    self.drivers[bit] = ('port', name, None)
        for name, instance in self.module['cells'].items():
            for port, bits in instance['connections'].items():
                if self.direction(instance, port) == 'output':
                    for bit in bits:
                        if isinstance(bit, int):
                            self.drivers[bit] = ('cell', name, port)

    def direction(self, instance, port):
        if port in instance.get('port_directions', {}):
            return instance['port_directions'][port]
        module = self.modules.get(instance['type'])
        if module and port in module['ports']:
            return module['ports'][port]['direction']
        if instance['type'].startswith('$'):
            return 'output' if port in ('Y', 'Q', 'DATA', 'RD_DATA') else 'input'
        raise SystemExit(f'check_synchronizer_inputs: no direction for port {port} of {instance["type"]}')

    def bit_name(self, bit):
        if not isinstance(bit, int):
            return f"constant {bit}"
        names = sorted(self.names.get(bit, []))
        if not names:
            return f'net {bit}'
        _, _, _, name, index, width = names[0]
        return name if width == 1 else f'{name}[{index}]'

    def clock_of(self, instance):
        for port in ('CLK', 'CK', 'clock', 'SCLK'):
            if port in instance['connections']:
                return instance['connections'][port][0]
        return None

    def source(self, bit):
        """('constant'|'flop'|'logic'|'port'|'memory'|'cell', description, clock bit)."""
        if not isinstance(bit, int):
            return 'constant', f'constant {bit}', None
        driver = self.drivers.get(bit)
        if driver is None:
            return 'logic', f'{self.bit_name(bit)} (undriven)', None
        kind, name, port = driver
        if kind == 'port':
            return 'port', f'input port {name}', None
        instance = self.module['cells'][name]
        if instance['type'] in FLOPS or DEVICE_FLOP.match(instance['type']):
            return 'flop', self.bit_name(bit), self.clock_of(instance)
        if instance['type'] in self.synchronizer_types:
            return 'flop', self.bit_name(bit), self.clock_of(instance)
        if instance['type'].startswith('$mem'):
            return 'memory', f'memory read {name}', None
        if not instance['type'].startswith('$') or 'latch' in instance['type'] or instance['type'] == '$sr':
            return 'cell', f'{instance["type"]} {name}', None
        place = instance.get('attributes', {}).get('src', name).split('|')[0]
        return 'logic', f'{instance["type"]} at {re.sub(r"[.][-0-9.]+$", "", place)}', None

    def inverted_flop(self, bit):
        """The flop behind a chain of one-bit inverters and buffers, which cannot glitch."""
        while isinstance(bit, int) and bit in self.drivers and self.drivers[bit][0] == 'cell':
            instance = self.module['cells'][self.drivers[bit][1]]
            if instance['type'] in FLOPS or DEVICE_FLOP.match(instance['type']) \
                    or instance['type'] in self.synchronizer_types:
                return bit
            inputs = instance['connections'].get('A', [])
            if instance['type'] not in UNARY or len(inputs) != 1:
                return None
            bit = inputs[0]
        return None

    def cone(self, bit):
        """The flops, ports, memories, latches and device cells behind a bit, through any logic."""
        found, seen, stack = set(), set(), [bit]
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            kind, description, clock = self.source(bit)
            if kind in ('flop', 'port', 'memory', 'cell'):
                found.add((kind, description, clock))
                continue
            driver = self.drivers.get(bit)
            if driver is None:
                found.add(('logic', description, None))
                continue
            instance = self.module['cells'][driver[1]]
            for port, bits in instance['connections'].items():
                if self.direction(instance, port) == 'input':
                    stack.extend(bits)
        return found


def check_cell_type(netlist, type_name):
    """The data input of the cell reaches only flop D inputs, the first stage of the chain."""
    module = netlist.modules[type_name]
    if 'data_in' not in module['ports']:
        return [f'synchronizer cell {type_name} has no data_in port']
    bits = [bit for bit in module['ports']['data_in']['bits'] if isinstance(bit, int)]
    loads = {bit: [] for bit in bits}
    for name, instance in module['cells'].items():
        for port, connected in instance['connections'].items():
            if instance['type'] == '$scopeinfo' or netlist.direction(instance, port) == 'output':
                continue
            for bit in connected:
                if bit in loads:
                    loads[bit].append((instance['type'], port))
    errors = []
    for bit, users in loads.items():
        if not users or any(kind not in FLOPS or port != 'D' for kind, port in users):
            errors.append(f'synchronizer cell {type_name}: data_in bit {bits.index(bit)} reaches '
                          f'{users or "nothing"} instead of the D input of its first flop')
    outputs = {bit for port in module['ports'].values() if port['direction'] == 'output'
               for bit in port['bits']}
    if outputs & set(bits):
        errors.append(f'synchronizer cell {type_name}: data_in passes straight to an output')
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', default='galliard_top')
    parser.add_argument('--cell', default='synchronizer', help='module name of the synchronizer cell')
    parser.add_argument('--doc', default=str(ROOT / 'doc/pins.rst'),
                        help='document with the "Synchronizer inputs" exceptions table')
    parser.add_argument('--build', default=str(ROOT / 'build/synchronizer_inputs'))
    parser.add_argument('--json', help='check this netlist instead of elaborating the design')
    parser.add_argument('sources', nargs='*', help='Verilog sources, the design of synth_top.tcl if none')
    args = parser.parse_args()

    exceptions = read_exceptions(args.doc)

    if args.json:
        json_path = pathlib.Path(args.json)
    else:
        build = pathlib.Path(args.build)
        build.mkdir(parents=True, exist_ok=True)
        json_path = build / f'{args.top}.json'
        json_path.unlink(missing_ok=True)
        sources = [os.path.relpath(pathlib.Path(source).resolve(), ROOT) for source in args.sources]
        sources = sources or design_sources()
        elaborate(args.top, sources, args.cell, json_path.resolve(), (build / 'yosys.log').resolve())
    netlist = Netlist(json.loads(json_path.read_text()), args.top, args.cell)

    errors, notes, flagged, checked = [], [], set(), 0
    for type_name in sorted(netlist.synchronizer_types):
        errors += check_cell_type(netlist, type_name)

    for name, instance in sorted(netlist.module['cells'].items()):
        if instance['type'] not in netlist.synchronizer_types:
            continue
        checked += 1
        destination = netlist.clock_of(instance)
        bad = []
        for index, bit in enumerate(instance['connections'].get('data_in', [])):
            kind, description, _ = netlist.source(bit)
            if kind in ('constant', 'flop'):
                continue
            flop = netlist.inverted_flop(bit)
            if flop is not None:
                notes.append(f'{name} data_in[{index}] is the inverse of the flop {netlist.bit_name(flop)}')
                continue
            cone = netlist.cone(bit)
            if not cone:
                notes.append(f'{name} data_in[{index}] is formed by logic of constants')
                continue
            if all(kind == 'flop' and clock == destination for kind, _, clock in cone):
                notes.append(f'{name} data_in[{index}] is formed by logic in its own clock '
                             f'{netlist.bit_name(destination)}, so it is no crossing')
                continue
            bad.append((index, description, cone))
        if not bad:
            continue
        flagged.add(name)
        bits = ', '.join(str(index) for index, _, _ in bad)
        drivers = sorted({description for _, description, _ in bad})
        sources = sorted({f'{description} ({netlist.bit_name(clock) if clock is not None else kind})'
                          for _, _, cone in bad for kind, description, clock in cone})
        message = (f'{name} ({netlist.bit_name(destination)}) data_in bits {bits} from '
                   f'{"; ".join(drivers[:3])}{" ..." if len(drivers) > 3 else ""}')
        if {description for _, _, cone in bad for _, description, _ in cone} != set(drivers):
            message += f', behind it {", ".join(sources[:8])}{" ..." if len(sources) > 8 else ""}'
        exception = [endpoint for endpoint in exceptions
                     if name == endpoint or name.endswith('.' + endpoint)]
        if exception:
            notes.append(f'excepted {message}: {exceptions[exception[0]]}')
        else:
            errors.append(f'logic before the first flop of {message}')

    if checked == 0:
        errors.append(f'no {args.cell} cell in {args.top}')
    for endpoint in exceptions:
        if not any(name == endpoint or name.endswith('.' + endpoint) for name in flagged):
            errors.append(f'exception {endpoint} names no synchronizer fed by logic')

    for note in notes:
        print(f'check_synchronizer_inputs: {note}')
    for error in errors:
        print(f'check_synchronizer_inputs: {error}')
    print(f'check_synchronizer_inputs: {"failed" if errors else "passed"}, {checked} synchronizers, '
          f'{len(flagged)} fed by logic, {len(exceptions)} exceptions')
    return 1 if errors else 0


if __name__ == '__main__':
    sys.exit(main())
