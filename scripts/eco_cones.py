#!/usr/bin/env python3
"""Logic cones of a functional ECO, taken from the synthesis of the changed RTL.

Compares the flops of the old and the new synthesized netlists, and writes, for
the new flops, the named flops whose next state changed and the named nets
whose function changed, the combinational cones that drive them in the new
netlist. The cones end at flops, macros, clock gates and ports, which the ECO
finds in its database by the same instance and port names. The output is a Tcl
file of data that flow/flood_window.tcl reads.

Usage: eco_cones.py --old OLD.v --new NEW.v --liberty LIB [--liberty LIB]
                    [--flop NAME]... [--net NAME]... --out CONES.tcl --report CONES.json
"""
import argparse
import collections
import json
import re
import sys

NAME = r'(?:\\\S+|[A-Za-z_][A-Za-z_0-9$]*)'
INSTANCE = re.compile(r'^\s*(' + NAME + r')\s+(' + NAME + r')\s*\((.*?)\);', re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r'\.(\w+)\(\s*([^()]*?)\s*\)')
KEYWORDS = {'module', 'input', 'output', 'wire', 'assign', 'endmodule', 'inout', 'reg'}
SEQUENTIAL = re.compile(r'^sg13g2_(s?dfrbpq?|sdfbbp|dl\w+|s?lgcp)_\d$')
GATE = re.compile(r'^sg13g2_s?lgcp_\d$')
FLOP = re.compile(r'^sg13g2_dfrbpq?_\d$')


class Failure(Exception):
    pass


def plain(name):
    """A net or instance name as the database spells it: an escaped Verilog name keeps
    its brackets escaped, a bit of a bus does not."""
    name = name.strip()
    if name.startswith('\\'):
        return re.sub(r'([\[\]])', r'\\\1', name[1:])
    return name


def database_name(name, known):
    """A name given on the command line, as the netlist spells it."""
    if name in known:
        return name
    return plain('\\' + name)


def group_end(text, start):
    """The index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index('{', start), len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return index + 1
    raise Failure('unbalanced braces in a Liberty file')


def read_directions(paths):
    directions = collections.defaultdict(dict)
    group = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([\w\[\]$]+)"?\s*\)\s*\{')
    for path in paths:
        text = open(path).read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            body = text[cell.end():group_end(text, cell.start())]
            position = 0
            while True:
                pin = group.search(body, position)
                if pin is None:
                    break
                if pin.group(1) == 'cell':
                    raise Failure(f'{path}: nested cell in {cell.group(1)}')
                pin_end = group_end(body, pin.start())
                match = re.search(r'\bdirection\s*:\s*"?(\w+)', body[pin.end():pin_end])
                if match:
                    directions[cell.group(1)][pin.group(2)] = match.group(1)
                position = pin_end if pin.group(1) == 'pin' else pin.end()
    if not directions:
        raise Failure('no cells in the Liberty files')
    return directions


def read_netlist(path, directions):
    text = open(path).read()
    body = text[text.index(';', text.index('module')) + 1:]
    ports = set()
    for declaration in re.finditer(r'^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(' + NAME + r')\s*;', body,
                                   re.MULTILINE):
        kind, high, low, name = declaration.groups()
        name = plain(name)
        if high is None:
            ports.add((name, kind))
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports.add((f'{name}[{bit}]', kind))
    cells = {}
    for instance in INSTANCE.finditer(body):
        master, name, connections = instance.groups()
        if master in KEYWORDS:
            continue
        if master not in directions:
            raise Failure(f'{path}: no Liberty cell {master} for {name}')
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net == '':
                continue
            if re.fullmatch(r"\d+'[bh][01]", net):
                raise Failure(f'{path}: constant {net} on {plain(name)}/{pin}')
            pins[pin] = plain(net)
        cells[plain(name)] = (master, pins)
    drivers = {}
    for port, kind in ports:
        if kind == 'input':
            drivers[port] = ('port', port)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            direction = directions[master].get(pin, directions[master].get(re.sub(r'\[\d+\]$', '', pin)))
            if direction is None:
                raise Failure(f'{path}: {master} has no pin {pin}')
            if direction == 'output':
                if net in drivers:
                    raise Failure(f'{path}: net {net} has two drivers')
                drivers[net] = ('cell', name, pin)
    return cells, drivers


def cone(net, cells, drivers, directions, members, leaves, stops):
    """Collects the combinational cells that drive net, and the nets where the cone ends."""
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in stops and current != net:
            leaves[current] = ('net', current)
            continue
        driver = drivers.get(current)
        if driver is None:
            raise Failure(f'net {current} has no driver')
        if driver[0] == 'port':
            leaves[current] = ('port', current)
            continue
        _, name, pin = driver
        master, pins = cells[name]
        if SEQUENTIAL.match(master) or master.startswith('RM_'):
            leaves[current] = ('inst', name, pin)
            continue
        members.add(name)
        for input_pin, input_net in pins.items():
            if directions[master][input_pin] == 'input':
                stack.append(input_net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    parser.add_argument('--flop', action='append', default=[], help='a flop whose next state changed')
    parser.add_argument('--net', action='append', default=[], help='a net whose function changed')
    parser.add_argument('--stop', action='append', default=[],
                        help='a net of both netlists where the cones end, taken from the database by name')
    parser.add_argument('--prefix', default='flood_window.')
    parser.add_argument('--out', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    directions = read_directions(args.liberty)
    old_cells, _ = read_netlist(args.old, directions)
    new_cells, new_drivers = read_netlist(args.new, directions)

    old_flops = {name for name, (master, _) in old_cells.items() if FLOP.match(master)}
    new_flops = {name for name, (master, _) in new_cells.items() if FLOP.match(master)}
    if old_flops - new_flops:
        raise Failure(f'flops of the old netlist missing from the new one: {sorted(old_flops - new_flops)[:5]}')
    added_flops = sorted(new_flops - old_flops)
    args.flop = [database_name(flop, old_flops) for flop in args.flop]
    args.net = [database_name(net, new_drivers) for net in args.net]
    stops = {database_name(net, new_drivers) for net in args.stop}
    for net in stops:
        if net not in new_drivers:
            raise Failure(f'stop net {net} is not in the new netlist')
    for flop in args.flop:
        if flop not in old_flops:
            raise Failure(f'changed flop {flop} is not a flop of the old netlist')
    for net in args.net:
        if net not in new_drivers or new_drivers[net][0] != 'cell':
            raise Failure(f'changed net {net} has no cell driving it in the new netlist')

    # the cones, from the D pin of every new or changed flop and from every changed net
    members = set()
    leaves = {}
    roots = []
    for flop in added_flops + args.flop:
        net = new_cells[flop][1].get('D')
        if net is None:
            raise Failure(f'{flop} has no D connection')
        roots.append(('flop', flop, net))
        cone(net, new_cells, new_drivers, directions, members, leaves, stops)
    for net in args.net:
        roots.append(('net', net, net))
        cone(net, new_cells, new_drivers, directions, members, leaves, stops)

    # the cone's nets get the prefix, except the changed nets, which keep their names
    # and move to the new driver
    kept = set(args.net)

    def key(net):
        return net if net in kept else args.prefix + net

    lines = ['# generated by scripts/eco_cones.py from the synthesized netlists; do not edit']
    lines.append('set eco_leaves {')
    for net, leaf in sorted(leaves.items()):
        if leaf[0] == 'inst' and leaf[1] in added_flops:
            lines.append(f'  {{{{{key(net)}}} new {{{leaf[1]}}} {leaf[2]}}}')
        else:
            lines.append(f'  {{{{{key(net)}}} {leaf[0]} ' + ' '.join('{' + part + '}' for part in leaf[1:]) + '}')
    lines.append('}')
    lines.append('set eco_cells {')
    for name in sorted(members):
        master, pins = new_cells[name]
        connections = ' '.join(f'{pin} {{{key(net)}}}' for pin, net in sorted(pins.items()))
        lines.append(f'  {{{{{args.prefix + name}}} {master} {{{connections}}}}}')
    lines.append('}')
    lines.append('set eco_flops {')
    for flop in added_flops:
        master, pins = new_cells[flop]
        clock = new_drivers.get(pins.get('CLK', ''))
        if clock is None or clock[0] != 'cell' or not GATE.match(new_cells[clock[1]][0]):
            raise Failure(f'{flop} is not clocked by a clock gate in the new netlist')
        lines.append(f'  {{{{{flop}}} {master} {{{key(pins["D"])}}} {{{pins["Q"]}}} {{{clock[1]}}} {clock[2]}}}')
    lines.append('}')
    lines.append('set eco_roots {')
    for kind, name, net in roots:
        lines.append(f'  {{{kind} {{{name}}} {{{key(net)}}}}}')
    lines.append('}')
    open(args.out, 'w').write('\n'.join(lines) + '\n')

    masters = collections.Counter(new_cells[name][0] for name in members)
    report = {
        'added_flops': added_flops,
        'changed_flops': args.flop,
        'changed_nets': args.net,
        'cone_cells': len(members),
        'cone_masters': dict(sorted(masters.items())),
        'leaves': len(leaves),
    }
    json.dump(report, open(args.report, 'w'), indent=1)
    print(f'eco_cones: {len(added_flops)} new flops, {len(args.flop)} changed flops, {len(args.net)} changed nets, '
          f'{len(members)} cone cells, {len(leaves)} leaves')


if __name__ == '__main__':
    try:
        main()
    except (Failure, OSError, KeyError, ValueError) as error:
        sys.exit(f'eco_cones: {error}')
