#!/usr/bin/env python3
"""Standard cells of each unit of a level, from a netlist that keeps the module hierarchy."""

import argparse
import fnmatch
import re
import sys

STATEMENT = re.compile(r'^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(')
MODULE = re.compile(r'^\s*module\s+(\\\S+|[\w$]+)')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'endmodule', 'supply0',
            'supply1', 'parameter', 'localparam'}


def fail(text):
    print(f'FAIL unit-cells {text}')
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith('\\') else name


def read_modules(path):
    """Module name to a list of (type, instance name)."""
    modules = {}
    current = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    for line in lines:
        match = MODULE.match(line)
        if match:
            current = plain(match.group(1))
            modules[current] = []
            continue
        if current is None or line.lstrip().startswith('.'):
            continue
        match = STATEMENT.match(line)
        if match and match.group(1) not in KEYWORDS:
            modules[current].append((plain(match.group(1)), plain(match.group(2))))
    if not modules:
        fail(f'no module in {path}')
    return modules


def leaf_cells(modules, top, cell_pattern):
    """(instance path, cell type) of every library cell under the top."""
    if top not in modules:
        fail(f'no module {top} in the netlist')
    cells = []
    stack = [(top, '')]
    while stack:
        module, prefix = stack.pop()
        for kind, name in modules[module]:
            path = prefix + name
            if kind in modules:
                stack.append((kind, path + '.'))
            else:
                cells.append((path, kind))
    unknown = sorted({kind for path, kind in cells if not re.search(cell_pattern, kind)})
    return cells, unknown


def flat_count(path, cell_pattern):
    count = 0
    try:
        with open(path) as netlist:
            for line in netlist:
                match = STATEMENT.match(line)
                if match and re.search(cell_pattern, match.group(1)):
                    count += 1
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    return count


def read_units(path):
    """Units in table order, each with its instance path patterns."""
    units = []
    for number, line in enumerate(open(path), 1):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        fields = line.split('|')
        if len(fields) != 3:
            fail(f'{path}:{number}: expected unit | estimate | patterns')
        name, estimate, patterns = (field.strip() for field in fields)
        units.append({'name': name, 'estimate': estimate, 'patterns': patterns.split()})
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', required=True)
    parser.add_argument('--netlist', required=True, help='netlist with the hierarchy kept')
    parser.add_argument('--flat', required=True, help="the level's flat synthesized netlist")
    parser.add_argument('--units', required=True, help='unit table: name | estimate | patterns')
    parser.add_argument('--cells', default=r'_ASAP7_75t_', help='pattern of a standard cell type')
    parser.add_argument('--macros', nargs='*', default=[], help='macro and black box types, not counted')
    parser.add_argument('--tolerance', type=float, default=2.0, help='percent between the two totals')
    parser.add_argument('--table', help='file for the table, as reStructuredText')
    arguments = parser.parse_args()

    modules = read_modules(arguments.netlist)
    cells, unknown = leaf_cells(modules, arguments.level, arguments.cells)
    unknown = [kind for kind in unknown if kind not in arguments.macros]
    if unknown:
        fail(f'{arguments.level}: cells of no library and no module: {" ".join(unknown[:5])}')
    cells = [(path, kind) for path, kind in cells if kind not in arguments.macros]
    units = read_units(arguments.units)

    counts = {unit['name']: 0 for unit in units}
    flops = {unit['name']: 0 for unit in units}
    for path, kind in cells:
        owner = None
        for unit in units:
            if any(fnmatch.fnmatchcase(path, pattern) for pattern in unit['patterns']):
                owner = unit['name']
                break
        if owner is None:
            fail(f'{arguments.level}: cell {path} ({kind}) belongs to no unit')
        counts[owner] += 1
        if re.match(r'(DFF|SDF)', kind):
            flops[owner] += 1

    kept = len(cells)
    flat = flat_count(arguments.flat, arguments.cells)
    difference = 100.0 * (kept - flat) / flat
    rows = [(unit['name'], unit['estimate'], f"{counts[unit['name']]:,}", f"{flops[unit['name']]:,}")
            for unit in units]
    rows.append(('all', '', f'{kept:,}', f'{sum(flops.values()):,}'))
    header = ('unit', 'plan', 'synthesized', 'flops')
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    print(f'{arguments.level}: cells by unit, hierarchy kept')
    print('  '.join(str(text).ljust(width) for text, width in zip(header, widths)))
    for row in rows:
        print('  '.join(str(text).ljust(width) for text, width in zip(row, widths)))
    print(f'{arguments.level}: {kept} cells with the hierarchy kept, {flat} in the flat netlist '
          f'({difference:+.2f}%)')

    if arguments.table:
        with open(arguments.table, 'w') as table:
            table.write(f'.. generated by scripts/unit_cells.py from {arguments.netlist}\n\n')
            rule = '  '.join('=' * width for width in widths)
            table.write(rule + '\n')
            table.write('  '.join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + '\n')
            table.write(rule + '\n')
            for row in rows:
                table.write('  '.join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() + '\n')
            table.write(rule + '\n')

    if abs(difference) > arguments.tolerance:
        fail(f'{arguments.level}: the kept hierarchy has {kept} cells against {flat} flat, '
             f'over {arguments.tolerance}%')
    print(f'PASS unit-cells {arguments.level}: every cell in a unit, totals within {arguments.tolerance}%')


if __name__ == '__main__':
    main()
