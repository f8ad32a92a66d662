#!/usr/bin/env python3
"""Check the LPF pin plan against the top-level ports and the package."""

import argparse
import json
import re
import sys

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"

VCCIO = {
    "LVCMOS33": 3.3, "LVTTL33": 3.3, "LVCMOS33D": 3.3, "LVPECL33": 3.3,
    "LVCMOS25": 2.5, "LVCMOS25D": 2.5, "LVDS": 2.5, "LVDS25E": 2.5,
    "BLVDS25": 2.5, "MLVDS25": 2.5, "SUBLVDS": 2.5, "SLVS": 2.5,
    "LVCMOS18": 1.8, "LVCMOS18D": 1.8, "SSTL18_I": 1.8, "SSTL18_II": 1.8,
    "SSTL18D_I": 1.8, "SSTL18D_II": 1.8,
    "LVCMOS15": 1.5, "SSTL15_I": 1.5, "SSTL15_II": 1.5,
    "SSTL15D_I": 1.5, "SSTL15D_II": 1.5,
    "SSTL135_I": 1.35, "SSTL135_II": 1.35, "SSTL135D_I": 1.35, "SSTL135D_II": 1.35,
    "LVCMOS12": 1.2, "HSUL12": 1.2, "HSUL12D": 1.2,
}

DIFFERENTIAL = {
    "LVDS", "LVDS25E", "BLVDS25", "MLVDS25", "SUBLVDS", "SLVS", "LVPECL33",
    "LVCMOS33D", "LVCMOS25D", "LVCMOS18D", "SSTL18D_I", "SSTL18D_II",
    "SSTL15D_I", "SSTL15D_II", "SSTL135D_I", "SSTL135D_II", "HSUL12D",
}

SIDE_BANKS = {2, 3, 6, 7}
CONFIG_BANK = 8
PARTNER = {"A": "B", "B": "A", "C": "D", "D": "C"}


def load_package(iodb_path, package):
    with open(iodb_path) as handle:
        iodb = json.load(handle)
    if package not in iodb["packages"]:
        raise SystemExit(f"{iodb_path}: no package {package}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    by_site = {}
    for pin, location in iodb["packages"][package].items():
        key = (location["row"], location["col"], location["pio"])
        info = metadata[key]
        pins[pin] = {
            "bank": info["bank"],
            "pio": location["pio"],
            "function": info.get("function", ""),
            "site": key,
        }
        by_site[key] = pin
    for pin, info in pins.items():
        row, column, pio = info["site"]
        info["partner"] = by_site.get((row, column, PARTNER[pio]))
    return pins


def parse_lpf(path):
    locate = {}
    iobuf = {}
    banks = {}
    frequencies = []
    errors = []
    with open(path) as handle:
        text = handle.read()
    statements = []
    pending = ""
    start = 1
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split("#", 1)[0].split("//", 1)[0]
        if not pending.strip():
            start = number
        pending += " " + line
        while ";" in pending:
            statement, pending = pending.split(";", 1)
            if statement.strip():
                statements.append((start, statement.split()))
            start = number
    if pending.strip():
        errors.append(f"{path}: statement without ';' at the end of the file")

    for number, words in statements:
        where = f"{path}:{number}"
        verb = words[0].upper()
        if verb == "LOCATE":
            if len(words) != 5 or words[1].upper() != "COMP" or words[3].upper() != "SITE":
                errors.append(f"{where}: expected LOCATE COMP \"port\" SITE \"pin\"")
                continue
            port, site = words[2].strip('"'), words[4].strip('"')
            if port in locate and locate[port][0] != site:
                errors.append(f"{where}: {port} located twice ({locate[port][0]} and {site})")
            locate[port] = (site, where)
        elif verb == "IOBUF":
            if len(words) < 4 or words[1].upper() != "PORT":
                errors.append(f"{where}: expected IOBUF PORT \"port\" KEY=VALUE ...")
                continue
            port = words[2].strip('"')
            settings = iobuf.setdefault(port, {"where": where})
            for setting in words[3:]:
                if "=" not in setting:
                    errors.append(f"{where}: malformed IOBUF setting '{setting}'")
                    continue
                key, value = setting.split("=", 1)
                settings[key.upper()] = value.strip('"')
        elif verb == "BANK":
            if len(words) != 5 or words[2].upper() != "VCCIO" or words[4].upper() != "V":
                errors.append(f"{where}: expected BANK n VCCIO v V")
                continue
            bank, voltage = int(words[1]), float(words[3])
            if bank in banks and banks[bank][0] != voltage:
                errors.append(f"{where}: bank {bank} declared at {banks[bank][0]} V and {voltage} V")
            banks[bank] = (voltage, where)
        elif verb == "FREQUENCY":
            if len(words) != 5 or words[1].upper() not in ("PORT", "NET"):
                errors.append(f"{where}: expected FREQUENCY PORT|NET \"name\" value unit")
                continue
            frequencies.append((words[1].upper(), words[2].strip('"'), where))
        elif verb in ("SYSCONFIG", "BLOCK"):
            pass
        else:
            errors.append(f"{where}: unknown statement '{words[0]}'")
    return locate, iobuf, banks, frequencies, errors


def ports_from_verilog(path, top):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not match:
        raise SystemExit(f"{path}: module {top} with an ANSI port list not found")
    ports = []
    pattern = re.compile(
        r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:signed\s*)?"
        r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([A-Za-z_]\w*)")
    for item in match.group(2).split(","):
        found = pattern.search(item)
        if found:
            direction, msb, lsb, name = found.groups()
        else:
            name = item.strip()
            if not name:
                continue
            direction, msb, lsb = ports[-1][1], ports[-1][2], ports[-1][3]
        ports.append((name, direction, msb, lsb))
    result = []
    for name, direction, msb, lsb in ports:
        if msb is None:
            result.append((name, direction, None))
        else:
            low, high = sorted((int(msb), int(lsb)))
            result.extend((name, direction, index) for index in range(low, high + 1))
    return result


def load_netlist(path, top):
    with open(path) as handle:
        netlist = json.load(handle)
    module = netlist["modules"].get(top)
    if module is None:
        raise SystemExit(f"{path}: module {top} not in the netlist")
    result = []
    for name, port in module["ports"].items():
        direction = port["direction"]
        width = len(port["bits"])
        offset = port.get("offset", 0)
        if width == 1 and "offset" not in port:
            result.append((name, direction, None))
        else:
            result.extend((name, direction, offset + index) for index in range(width))
    return result, set(module.get("netnames", {}))


def bit_name(name, index):
    return name if index is None else f"{name}[{index}]"


def parse_doc(path):
    rows = {}
    row_pattern = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(input|output|inout)\s")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            found = row_pattern.match(line)
            if found:
                port, pins, bank, standard, direction = found.groups()
                rows[port] = (pins, int(bank), standard, direction, f"{path}:{number}")
    return rows


def check(arguments):
    errors = []
    package = load_package(arguments.iodb, arguments.package)
    locate, iobuf, banks, frequencies, lpf_errors = parse_lpf(arguments.lpf)
    errors.extend(lpf_errors)

    netnames = None
    if arguments.json:
        bits, netnames = load_netlist(arguments.json, arguments.top)
    else:
        bits = ports_from_verilog(arguments.verilog, arguments.top)
    names = {bit_name(name, index): direction for name, direction, index in bits}

    for port in sorted(set(locate) - set(names)):
        errors.append(f"{locate[port][1]}: LOCATE names '{port}', which is not a port of {arguments.top}")
    for port in sorted(set(iobuf) - set(names)):
        errors.append(f"{iobuf[port]['where']}: IOBUF names '{port}', which is not a port of {arguments.top}")

    owner = {}
    bank_levels = {}
    placed = {}
    for port, direction in names.items():
        if port not in locate:
            errors.append(f"{port}: no LOCATE")
            continue
        site, where = locate[port]
        settings = iobuf.get(port, {})
        standard = settings.get("IO_TYPE")
        if standard is None:
            errors.append(f"{port}: no IO_TYPE")
            continue
        if standard not in VCCIO:
            errors.append(f"{settings['where']}: {port} has unknown IO_TYPE {standard}")
            continue
        if site not in package:
            errors.append(f"{where}: pin {site} of {port} is not in {arguments.package}")
            continue
        info = package[site]
        bank = info["bank"]
        if bank == CONFIG_BANK:
            errors.append(f"{where}: pin {site} of {port} is in the configuration bank")

        claimed = [site]
        if standard in DIFFERENTIAL:
            if info["pio"] not in ("A", "C") or info["partner"] is None:
                errors.append(f"{where}: differential {port} must be on the true (A or C) pin of a pair, {site} is {info['pio']}")
            else:
                claimed.append(info["partner"])
            if standard == "LVDS" and direction != "input":
                if bank not in SIDE_BANKS or info["pio"] != "A":
                    errors.append(f"{where}: {port} is an LVDS output on {site} (bank {bank}, {info['pio']}), "
                                  f"true LVDS outputs exist only on A pins of banks 2, 3, 6 and 7")
        for pin in claimed:
            if pin in owner:
                errors.append(f"{where}: pin {pin} of {port} is already used by {owner[pin]}")
            else:
                owner[pin] = port

        resistor = settings.get("DIFFRESISTOR", "OFF")
        if resistor != "OFF":
            if standard not in DIFFERENTIAL or direction != "input":
                errors.append(f"{settings['where']}: DIFFRESISTOR on {port}, which is not a differential input")
            elif bank not in SIDE_BANKS:
                errors.append(f"{settings['where']}: DIFFRESISTOR on {port} in bank {bank}, "
                              f"on-chip termination exists only in banks 2, 3, 6 and 7")
        if "TERMINATION" in settings and VCCIO[standard] > 1.8:
            errors.append(f"{settings['where']}: TERMINATION on {port} needs a VCCIO of 1.8 V or less")

        level = VCCIO[standard]
        bank_levels.setdefault(bank, {}).setdefault(level, []).append(port)
        placed[port] = (site, bank, standard, direction, claimed)

    for bank, levels in sorted(bank_levels.items()):
        if len(levels) > 1:
            detail = ", ".join(f"{level} V for {len(levels[level])} ports ({levels[level][0]}, ...)"
                               for level in sorted(levels))
            errors.append(f"bank {bank} mixes VCCIO levels: {detail}")
        if bank in banks:
            for level, ports in levels.items():
                if level != banks[bank][0]:
                    errors.append(f"{banks[bank][1]}: bank {bank} is declared at {banks[bank][0]} V "
                                  f"but {ports[0]} needs {level} V")
        else:
            errors.append(f"bank {bank} holds ports but has no BANK VCCIO statement")

    for kind, name, where in frequencies:
        if kind == "PORT" and name not in names:
            errors.append(f"{where}: FREQUENCY PORT names '{name}', which is not a port")
        if kind == "NET" and netnames is not None and name not in netnames:
            errors.append(f"{where}: FREQUENCY NET names '{name}', which is not a net of the netlist")

    if arguments.doc:
        rows = parse_doc(arguments.doc)
        for port, (site, bank, standard, direction, claimed) in placed.items():
            if port not in rows:
                errors.append(f"{arguments.doc}: no row for {port}")
                continue
            pins, doc_bank, doc_standard, doc_direction, where = rows[port]
            if pins != "/".join(claimed) or doc_bank != bank or doc_standard != standard or doc_direction != direction:
                errors.append(f"{where}: row for {port} reads {pins} bank {doc_bank} {doc_standard} {doc_direction}, "
                              f"the LPF gives {'/'.join(claimed)} bank {bank} {standard} {direction}")
        for port in sorted(set(rows) - set(placed)):
            errors.append(f"{rows[port][4]}: row for {port}, which is not a placed port")

    return errors, placed, package, banks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lpf", default="constraints/galliard.lpf")
    parser.add_argument("--verilog", default="rtl/galliard_top.v")
    parser.add_argument("--json", help="yosys JSON netlist, read instead of the Verilog port list")
    parser.add_argument("--top", default="galliard_top")
    parser.add_argument("--iodb", default=DEFAULT_IODB)
    parser.add_argument("--package", default="CABGA554")
    parser.add_argument("--doc", help="pin plan document whose port rows must match the LPF")
    arguments = parser.parse_args()

    try:
        errors, placed, package, banks = check(arguments)
    except (OSError, ValueError, KeyError) as problem:
        print(f"error: {problem}")
        print("check_pins: could not run")
        return 1
    if errors:
        for error in errors:
            print(f"error: {error}")
        print(f"check_pins: {len(errors)} errors")
        return 1

    print(f"{'bank':>4} {'vccio':>6} {'pins':>5} {'used':>5} {'spare':>5}")
    for bank in sorted({info["bank"] for info in package.values()}):
        total = sum(1 for info in package.values() if info["bank"] == bank)
        used = sum(1 for port in placed.values() for pin in port[4] if package[pin]["bank"] == bank)
        level = f"{banks[bank][0]}" if bank in banks else "-"
        print(f"{bank:>4} {level:>6} {total:>5} {used:>5} {total - used:>5}")
    print(f"check_pins: {len(placed)} port bits placed, no errors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
