#!/usr/bin/env python3
"""Build the host testbench inputs from doc/interface.rst and tests/cases/tables.hex.

Writes registers.vh (the register table of the interface reference) and the table
words into OUT. Exits non-zero when the document or the table file cannot be read.
"""
import argparse
import pathlib
import re
import sys
import zlib

ACCESS_CODES = {'RO': 0, 'RW': 1, 'W1C': 2, 'WO': 3, 'RW, SC': 4}

# legal values written by the access test, for fields without a stated range
TEST_VALUES = {
    'CONTROL': 0x00000002,
    'RETRAIN_CRC': 0x00020010,
    'TABLE_ADDRESS': 0x00000005,
    'TABLE_LENGTH': 12452,
}

# STATUS with the testbench's idle inputs (stop high, every other live field 0)
STATUS_AT_RESET = 0x00000004


class DocumentError(Exception):
    pass


def section(text, title, level_mark):
    pattern = re.compile(r'^' + re.escape(title) + r'\n' + re.escape(level_mark) + r'+\n', re.M)
    match = pattern.search(text)
    if not match:
        raise DocumentError(f'section "{title}" not found')
    rest = text[match.end():]
    following = re.search(r'^\S[^\n]*\n' + re.escape(level_mark) + r'{3,}\n', rest, re.M)
    return rest[:following.start()] if following else rest


def list_table_rows(block):
    """Rows of every RST list-table in block, as lists of cell strings."""
    rows = []
    row = None
    for line in block.splitlines():
        start = re.match(r'^\s*\* - (.*)$', line)
        cell = re.match(r'^\s{5,}- (.*)$', line)
        if start:
            row = [start.group(1).strip()]
            rows.append(row)
        elif cell and row is not None:
            row.append(cell.group(1).strip())
        elif row is not None and line.strip() and not line.lstrip().startswith('..'):
            row[-1] += ' ' + line.strip()
        elif not line.strip():
            pass
        else:
            row = None
    return rows


def number(text):
    text = text.replace(',', '')
    return int(text, 16) if text.lower().startswith('0x') else int(text)


def field_ranges(fields):
    """(low bit, high bit, minimum, maximum) for every field that states a range."""
    ranges = []
    for match in re.finditer(r'\[(\d+):(\d+)\]([^\[]*)', fields):
        high, low, rest = int(match.group(1)), int(match.group(2)), match.group(3)
        found = re.search(r'(\d[\d,]*) to (\d[\d,]*)', rest)
        if found:
            ranges.append((low, high, number(found.group(1)), number(found.group(2))))
    return ranges


def control_registers(text):
    registers = []
    block = section(text, 'Registers', '-')
    for title in ('Identification and control', 'Link settings', 'Table loader', 'Trace registers'):
        rows = [row for row in list_table_rows(section(block, title, '~'))
                if re.match(r'^0x[0-9A-Fa-f]{4}$', row[0])]
        if not rows:
            raise DocumentError(f'no register rows under "{title}"')
        for row in rows:
            if len(row) != 5:
                raise DocumentError(f'register row {row[0]} has {len(row)} cells, not 5')
            address, name, access, reset, fields = row
            name = name.strip('`')
            if access not in ACCESS_CODES:
                raise DocumentError(f'{name}: unknown access type "{access}"')
            if reset == 'see fields':
                if name != 'STATUS' or '[2] is 1' not in fields:
                    raise DocumentError(f'{name}: reset value "see fields" not understood')
                reset_value = STATUS_AT_RESET
            else:
                reset_value = number(reset)
            registers.append({'address': number(address), 'name': name,
                              'access': access, 'reset': reset_value, 'fields': fields})
    return registers


def occupancy_registers(text):
    block = section(section(text, 'Registers', '-'), 'FIFO occupancy', '~')
    if 'Each' not in block or 'RO with reset 0' not in block:
        raise DocumentError('FIFO occupancy: access and reset sentence not found')
    registers = []
    for match in re.finditer(r'^(0x[0-9A-Fa-f]{4})(\+l)?\s+(.+?)\s{2,}', block, re.M):
        base = number(match.group(1))
        if match.group(2):
            lanes = re.search(r'\((\d+) to (\d+)\)', match.group(3))
            if not lanes:
                raise DocumentError('lane occupancy range not found')
            for lane in range(int(lanes.group(1)), int(lanes.group(2)) + 1):
                registers.append({'address': base + lane, 'name': f'OCCUPANCY_{base + lane:04X}',
                                  'access': 'RO', 'reset': 0, 'fields': ''})
        else:
            registers.append({'address': base, 'name': f'OCCUPANCY_{base:04X}',
                              'access': 'RO', 'reset': 0, 'fields': ''})
    if len(registers) < 12:
        raise DocumentError('FIFO occupancy table not parsed')
    return registers


def counter_registers(text):
    block = section(section(text, 'Registers', '-'), 'Counters', '~')
    if 'Counters are 32 bits, RO, reset 0' not in block:
        raise DocumentError('Counters: access and reset sentence not found')
    addresses = []
    for match in re.finditer(r'^(0x[0-9A-Fa-f]{4})\s+(.+)$', block, re.M):
        span = re.search(r'at (0x[0-9A-Fa-f]{4}) to (0x[0-9A-Fa-f]{4})', match.group(2))
        if span:
            addresses.extend(range(number(span.group(1)), number(span.group(2)) + 1))
        else:
            addresses.append(number(match.group(1)))
    if len(addresses) < 30:
        raise DocumentError('counter table not parsed')
    return [{'address': a, 'name': f'COUNTER_{a:04X}', 'access': 'RO', 'reset': 0, 'fields': ''}
            for a in addresses]


def test_values(register):
    """A legal value different from the reset value, and values out of range."""
    ranges = field_ranges(register['fields'])
    reset = register['reset']
    if register['name'] in TEST_VALUES:
        legal = TEST_VALUES[register['name']]
    elif ranges:
        legal = reset
        for low, high, minimum, maximum in ranges:
            field = (reset >> low) & ((1 << (high - low + 1)) - 1)
            choice = minimum + 1 if field != minimum + 1 else minimum
            legal = (legal & ~(((1 << (high - low + 1)) - 1) << low)) | (choice << low)
    elif register['access'] in ('RW', 'RW, SC'):
        raise DocumentError(f'{register["name"]}: no test value for a writable register')
    else:
        legal = 0
    invalid = []
    for low, high, minimum, maximum in ranges:
        width = high - low + 1
        mask = ((1 << width) - 1) << low
        for value in (minimum - 1, maximum + 1):
            if 0 <= value < (1 << width):
                invalid.append((legal & ~mask) | (value << low))
    return legal & 0xFFFFFFFF, invalid


def write_registers(registers, path):
    lines = []
    index = 0
    for register in registers:
        legal, invalid = test_values(register)
        lines.append(f'    register_name[{index}] = "{register["name"]}";')
        lines.append(f'    register_address[{index}] = 16\'h{register["address"]:04X};')
        lines.append(f'    register_access[{index}] = {ACCESS_CODES[register["access"]]};')
        lines.append(f'    register_reset[{index}] = 32\'h{register["reset"]:08X};')
        lines.append(f'    register_legal[{index}] = 32\'h{legal:08X};')
        lines.append(f'    register_invalid_count[{index}] = {len(invalid)};')
        for number_index, value in enumerate(invalid[:2]):
            lines.append(f'    register_invalid[{2 * index + number_index}] = 32\'h{value:08X};')
        index += 1
    lines.insert(0, f'    register_count = {index};')
    path.write_text('\n'.join(lines) + '\n')


def table_words(path):
    words = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        words.append(int(line, 16))
    if len(words) < 3 or words[0] != 0x47435442 or words[1] != 1:
        raise DocumentError(f'{path}: bad magic or version')
    count = words[2]
    data = words[3:3 + count]
    if len(words) != 3 + count + 1:
        raise DocumentError(f'{path}: {len(words) - 4} data words, header says {count}')
    crc = zlib.crc32(b''.join(w.to_bytes(4, 'big') for w in data))
    if crc != words[-1]:
        raise DocumentError(f'{path}: crc 0x{words[-1]:08x}, computed 0x{crc:08x}')
    return data, words[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--doc', required=True)
    parser.add_argument('--tables', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        text = pathlib.Path(args.doc).read_text()
        registers = control_registers(text) + occupancy_registers(text) + counter_registers(text)
        addresses = [r['address'] for r in registers]
        if len(set(addresses)) != len(addresses):
            raise DocumentError('an address is listed twice')
        write_registers(registers, out / 'registers.vh')
        data, crc = table_words(pathlib.Path(args.tables))
    except (DocumentError, OSError, ValueError) as error:
        print(f'prepare: {error}', file=sys.stderr)
        return 1

    (out / 'table_words.hex').write_text(''.join(f'{w:08x}\n' for w in data + [crc]))
    short = data[:5]
    short_crc = zlib.crc32(b''.join(w.to_bytes(4, 'big') for w in short))
    (out / 'short_words.hex').write_text(''.join(f'{w:08x}\n' for w in short + [short_crc]))
    print(f'prepare: {len(registers)} registers, {len(data)} table words, crc 0x{crc:08x}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
