#!/usr/bin/env python3
"""Outline, pins, pin shapes and pin order of a LEF against release 1.1's table."""

import argparse
import hashlib
import re
import sys
from collections import Counter
from decimal import Decimal
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = "crystal_processor"
DEFAULT_LEF = ROOT / "build" / DESIGN / "views" / f"{DESIGN}.lef"
DEFAULT_TABLE = ROOT / "doc" / "release_1.1_pins.txt"
OUTLINE = ["class", "foreign", "origin", "size", "symmetry"]
SHOWN = 20

NUMBER = r"-?\d+(?:\.\d+)?"
NAME = r"[^\s;]+"


class Failure(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = "none"
        self.use = "none"
        self.ports = []


class Macro:
    def __init__(self, name):
        self.name = name
        self.outline = dict.fromkeys(OUTLINE, "none")
        self.pins = []


def number(text):
    value = format(Decimal(text).normalize(), "f")
    return "0" if value == "-0" else value


def numbers(text):
    return " ".join(number(value) for value in text.split())


def statement(line, pattern):
    return re.fullmatch(pattern, " ".join(line.split()))


def read_lef(path):
    """The one macro of a LEF. Antenna lines are left out, and any line not understood fails."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    macros = []
    macro = pin = port = layer = None
    block = "top"
    for index, line in enumerate(lines, 1):
        where = f"{path}:{index}"
        if not line.strip() or line.lstrip().startswith("#"):
            continue

        if block == "top":
            if statement(line, r"(VERSION \S+|BUSBITCHARS \"..\"|DIVIDERCHAR \".\"|NAMESCASESENSITIVE ON) ;"):
                continue
            if statement(line, r"UNITS"):
                block = "units"
            elif found := statement(line, rf"MACRO ({NAME})"):
                macro = Macro(found.group(1))
                macros.append(macro)
                block = "macro"
            elif statement(line, r"END LIBRARY"):
                block = "end"
            else:
                raise Failure(f"{where}: unread line: {line.strip()}")

        elif block == "units":
            if statement(line, r"END UNITS"):
                block = "top"
            elif not statement(line, rf"DATABASE MICRONS {NUMBER} ;"):
                raise Failure(f"{where}: unread line in UNITS: {line.strip()}")

        elif block == "macro":
            if found := statement(line, r"CLASS (\w+(?: \w+)?) ;"):
                macro.outline["class"] = found.group(1)
            elif found := statement(line, rf"FOREIGN ({NAME})((?: {NUMBER}){{2}})? ;"):
                macro.outline["foreign"] = found.group(1) + (" " + numbers(found.group(2)) if found.group(2) else "")
            elif found := statement(line, rf"ORIGIN ({NUMBER} {NUMBER}) ;"):
                macro.outline["origin"] = numbers(found.group(1))
            elif found := statement(line, rf"SIZE ({NUMBER}) BY ({NUMBER}) ;"):
                macro.outline["size"] = f"{number(found.group(1))} {number(found.group(2))}"
            elif found := statement(line, r"SYMMETRY ((?:X|Y|R90)(?: (?:X|Y|R90))*) ;"):
                macro.outline["symmetry"] = found.group(1)
            elif found := statement(line, rf"PIN ({NAME})"):
                pin = Pin(found.group(1))
                if any(other.name == pin.name for other in macro.pins):
                    raise Failure(f"{where}: pin {pin.name} a second time")
                macro.pins.append(pin)
                block = "pin"
            elif statement(line, r"OBS"):
                block = "obs"
            elif statement(line, rf"END {re.escape(macro.name)}"):
                block = "top"
            else:
                raise Failure(f"{where}: unread line in MACRO {macro.name}: {line.strip()}")

        elif block == "pin":
            if found := statement(line, r"DIRECTION (INPUT|OUTPUT(?: TRISTATE)?|INOUT|FEEDTHRU) ;"):
                pin.direction = found.group(1).replace(" ", "_")
            elif found := statement(line, r"USE (SIGNAL|ANALOG|POWER|GROUND|CLOCK) ;"):
                pin.use = found.group(1)
            elif statement(line, rf"ANTENNA\w+(?: {NAME})+ ;"):
                continue
            elif statement(line, r"PORT"):
                port = []
                pin.ports.append(port)
                block = "port"
            elif statement(line, rf"END {re.escape(pin.name)}"):
                block = "macro"
            else:
                raise Failure(f"{where}: unread line in PIN {pin.name}: {line.strip()}")

        elif block in ("port", "obs"):
            if found := statement(line, rf"LAYER ({NAME}) ;"):
                layer = found.group(1)
            elif found := statement(line, rf"RECT ((?:{NUMBER} ){{3}}{NUMBER}) ;"):
                if layer is None:
                    raise Failure(f"{where}: RECT before any LAYER")
                if block == "port":
                    port.append(f"{layer} {numbers(found.group(1))}")
            elif statement(line, r"END"):
                block = "pin" if block == "port" else "macro"
                layer = None
            else:
                raise Failure(f"{where}: unread line in {'PORT of ' + pin.name if block == 'port' else 'OBS'}: "
                              f"{line.strip()}")

        else:
            raise Failure(f"{where}: line after END LIBRARY: {line.strip()}")

    if block != "end":
        raise Failure(f"{path} ends {'inside ' + block.upper() if block != 'top' else 'before'} END LIBRARY")
    if len(macros) != 1 or macros[0].name != DESIGN:
        raise Failure(f"{path} holds the macros {[macro.name for macro in macros]}, not {DESIGN} alone")
    if not macros[0].pins or any(not pin.ports or not all(pin.ports) for pin in macros[0].pins):
        raise Failure(f"{path} has no pins, or a pin without a port or a shape")
    return macros[0]


def write_table(macro, path, lef, label):
    digest = hashlib.sha256(Path(lef).read_bytes()).hexdigest()
    lines = [f"# outline and pins of {label}, generated by scripts/lef_pins.py table",
             f"# from {lef} (sha256 {digest})",
             "# every pin in the LEF's order with the shapes of its ports, not edited by hand",
             f"macro {macro.name}"]
    lines += [f"{key} {macro.outline[key]}" for key in OUTLINE]
    for pin in macro.pins:
        lines.append(f"pin {pin.name} {pin.direction} {pin.use}")
        for count, port in enumerate(pin.ports, 1):
            lines += [f"  port {count} {shape}" for shape in port]
    Path(path).write_text("\n".join(lines) + "\n")


def read_table(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    macro = None
    given = []
    for index, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        if macro is None:
            if len(fields) != 2 or fields[0] != "macro":
                raise Failure(f"{path}:{index}: no macro line before: {line}")
            macro = Macro(fields[1])
        elif len(fields) > 1 and fields[0] in OUTLINE and fields[0] not in given and not macro.pins:
            macro.outline[fields[0]] = " ".join(fields[1:])
            given.append(fields[0])
        elif len(fields) == 4 and fields[0] == "pin" and all(pin.name != fields[1] for pin in macro.pins):
            macro.pins.append(Pin(fields[1]))
            macro.pins[-1].direction, macro.pins[-1].use = fields[2:]
        elif len(fields) == 7 and fields[0] == "port" and fields[1].isdigit() and macro.pins:
            ports = macro.pins[-1].ports
            if int(fields[1]) == len(ports) + 1:
                ports.append([])
            elif int(fields[1]) != len(ports):
                raise Failure(f"{path}:{index}: port {fields[1]} out of order")
            ports[-1].append(" ".join([fields[2]] + [numbers(value) for value in fields[3:]]))
        else:
            raise Failure(f"{path}:{index}: unread line: {line}")
    if macro is None or not macro.pins or not all(pin.ports for pin in macro.pins) or sorted(given) != sorted(OUTLINE):
        raise Failure(f"{path} holds no macro, no pins or not every line of the outline")
    return macro


def compare(found, expected):
    misses = []
    if found.name != expected.name:
        misses.append(f"macro {found.name}, release 1.1 {expected.name}")
    for key in OUTLINE:
        if found.outline[key] != expected.outline[key]:
            misses.append(f"{key.upper()} {found.outline[key]}, release 1.1 {expected.outline[key]}")

    pins = {pin.name: pin for pin in found.pins}
    reference = {pin.name: pin for pin in expected.pins}
    for pin in expected.pins:
        if pin.name not in pins:
            misses.append(f"{pin.name}: missing")
            continue
        other = pins[pin.name]
        if (other.direction, other.use) != (pin.direction, pin.use):
            misses.append(f"{pin.name}: {other.direction} {other.use}, release 1.1 {pin.direction} {pin.use}")
        if len(other.ports) != len(pin.ports):
            misses.append(f"{pin.name}: {len(other.ports)} ports, release 1.1 {len(pin.ports)}")
        for count, (shapes, old) in enumerate(zip(other.ports, pin.ports), 1):
            added = sorted((Counter(shapes) - Counter(old)).elements())
            removed = sorted((Counter(old) - Counter(shapes)).elements())
            if added or removed:
                misses.append(f"{pin.name}: port {count} has {', '.join(added) or 'nothing more'}"
                              f" where release 1.1 has {', '.join(removed) or 'nothing more'}")
    misses += [f"{pin.name}: not in release 1.1" for pin in found.pins if pin.name not in reference]

    # order of the pins that both hold
    order = [pin.name for pin in found.pins if pin.name in reference]
    expected_order = [pin.name for pin in expected.pins if pin.name in pins]
    for position, (name, old) in enumerate(zip(order, expected_order), 1):
        if name != old:
            misses.append(f"pin order: {name} at place {position}, release 1.1 {old}")
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["table", "check"],
                        help="table: write the table from a LEF; check: hold a LEF to the table")
    parser.add_argument("--lef", default=str(DEFAULT_LEF), help=f"LEF to read (default {DEFAULT_LEF})")
    parser.add_argument("--table", default=str(DEFAULT_TABLE), help=f"pin table (default {DEFAULT_TABLE})")
    parser.add_argument("--label", default="release 1.1", help="release named in the table's first line")
    args = parser.parse_args()

    if args.command == "table":
        try:
            macro = read_lef(args.lef)
        except Failure as failure:
            print(f"FAIL {failure}")
            return 1
        write_table(macro, args.table, args.lef, args.label)
        shapes = sum(len(port) for pin in macro.pins for port in pin.ports)
        print(f"Wrote {args.table}: {len(macro.pins)} pins, {shapes} shapes of {args.lef}")
        return 0

    try:
        macro = read_lef(args.lef)
        misses = compare(macro, read_table(args.table))
    except Failure as failure:
        misses = [str(failure)]
        macro = None

    if macro is not None:
        shapes = sum(len(port) for pin in macro.pins for port in pin.ports)
        print(f"{args.lef}: {macro.name}, SIZE {macro.outline['size']}, {len(macro.pins)} pins, {shapes} shapes")
    for miss in misses[:SHOWN]:
        print(f"  {miss}")
    if len(misses) > SHOWN:
        print(f"  and {len(misses) - SHOWN} more")
    if misses:
        print(f"FAIL pins of {args.lef} against {args.table}: {len(misses)} difference{'s' if len(misses) > 1 else ''}")
        return 1
    print(f"PASS pins of {args.lef} against {args.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
