"""Numbers the synthesized netlist's generated names in a fixed order.

Yosys names the nets and cells that have no name of their own `UNIT.nNUMBER`
(`rename -enumerate` in flow/synthesis.tcl), and the numbers it gives depend on
the order in which its passes create them, which differs from run to run: the
same RTL gave netlists equal in every cell and connection but numbered apart,
and so different layouts. This script renumbers those names of each unit in
the order in which they first appear after the declarations (cells and their
connections, as written), and writes the declarations of those names sorted by
unit and number, so that one RTL gives one netlist.

Usage: canonical_names.py IN.v OUT.v

It fails, writing nothing, when a name would be renumbered twice or a new name
would clash with one kept, or when the renamed netlist does not hold the same
count of every token as the input.
"""
import collections
import re
import sys

# an escaped name UNIT.nNUMBER, where UNIT is a unit's instance path
GENERATED = re.compile(r'\\((?:[A-Za-z_][A-Za-z_0-9]*(?:\[\d+\])?\.)+)n(\d+)(?= )')
DECLARATION = re.compile(r'^\s*wire\s+(?:\[\d+:\d+\]\s+)?\\\S+ ;$')


def fail(message):
    sys.exit(f'canonical_names: {message}')


def main(argv):
    if len(argv) != 3:
        fail('usage: canonical_names.py IN.v OUT.v')
    source, target = argv[1], argv[2]
    try:
        lines = open(source).read().split('\n')
    except OSError as error:
        fail(f'cannot read {source}: {error}')

    # new numbers by first appearance outside the declarations, unit by unit
    mapping = {}
    count = collections.Counter()
    for line in lines:
        if DECLARATION.match(line):
            continue
        for match in GENERATED.finditer(line):
            old = match.group(0)
            if old not in mapping:
                unit = match.group(1)
                mapping[old] = f'\\{unit}n{count[unit]}'
                count[unit] += 1
    declared = set()
    for line in lines:
        if DECLARATION.match(line):
            declared.update(match.group(0) for match in GENERATED.finditer(line))
    unused = declared - set(mapping)
    if unused:
        fail(f'{len(unused)} generated names are declared and never used, such as {sorted(unused)[0]}')
    if len(set(mapping.values())) != len(mapping):
        fail('two names would get one new name')
    kept = set()
    for line in lines:
        kept.update(re.findall(r'\\\S+', GENERATED.sub('', line)))
    clash = kept & set(mapping.values())
    if clash:
        fail(f'a new name equals a kept one, such as {sorted(clash)[0]}')

    def rename(line):
        return GENERATED.sub(lambda match: mapping[match.group(0)], line)

    # the declarations of generated names, sorted by unit and number, stand where the first stood
    def order(line):
        match = GENERATED.search(line)
        return (match.group(1), int(match.group(2)))

    out = []
    block = []
    first = None
    for line in lines:
        if DECLARATION.match(line) and GENERATED.search(line):
            if first is None:
                first = len(out)
                out.append(None)
            block.append(rename(line))
        else:
            out.append(rename(line))
    if first is not None:
        out[first:first + 1] = sorted(block, key=order)

    # the same tokens, counted apart from the numbers of the renamed names
    def tokens(text_lines):
        return collections.Counter(
            re.sub(r'(\\(?:[A-Za-z_][A-Za-z_0-9]*(?:\[\d+\])?\.)+n)\d+ ', r'\1# ', line).strip()
            for line in text_lines)
    if tokens(lines) != tokens(out):
        fail('the renamed netlist does not hold the same lines as the input')

    with open(target, 'w') as handle:
        handle.write('\n'.join(out))
    print(f'canonical_names: {len(mapping)} generated names in {len(count)} units renumbered')


if __name__ == '__main__':
    main(sys.argv)
