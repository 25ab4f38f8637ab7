#!/usr/bin/env python3
import argparse
import bisect
import os
import re

from check_layout_run import ROOT, fail, run_layout_script

NAME = 'handoff_liberty'
CORNERS = {'slow': (1.08, 125.0), 'typical': (1.2, 25.0), 'fast': (1.32, -40.0)}
LOAD_PF = 0.02               # the specification's load on every output
TOLERANCE_NS = 0.03          # between an arc and the block's own timing
TOLERANCE = 0.01             # of the block's figure, where that is larger
# The parasitics of each corner, as sign-off times it: slow on maximum RC,
# fast on minimum RC, typical on nominal RC.
PARASITICS = {'slow': '_slow.spef', 'typical': '.spef', 'fast': '_fast.spef'}

# PORT CLASSES
# The arcs each port must have in the func view, and no others.
CLOCKS = ('clk', 'smp_clk')
SAMPLES = r'smp_[iq]\[\d+\]$'
REPORTS = r'rpt_\w+(\[\d+\])?$'
NO_ARC = r'(rst_n|smp_rst_n|reg_\w+(\[\d+\])?|mbist_\w+|test_mode|scan_en|scan_(in|out)\[\d+\])$'


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    tokens = re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]!\']+|[(){}:;,]', text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def read_group(kind, args):
        nonlocal position
        group = Group(kind, args)
        while tokens[position] != '}':
            name = tokens[position]
            position += 1
            if tokens[position] == ':':
                group.attributes[name] = value(tokens[position + 1])
                position += 2
                if tokens[position] == ';':
                    position += 1
            elif tokens[position] == '(':
                position += 1
                inner = []
                while tokens[position] != ')':
                    if tokens[position] != ',':
                        inner.append(value(tokens[position]))
                    position += 1
                position += 1
                if tokens[position] == '{':
                    position += 1
                    group.groups.append(read_group(name, inner))
                else:
                    group.attributes.setdefault(name, inner)
                    if tokens[position] == ';':
                        position += 1
            else:
                raise ValueError('unexpected %r after %s' % (tokens[position], name))
        position += 1
        return group

    try:
        name = tokens[0]
        if name != 'library' or tokens[1] != '(':
            raise ValueError('no library group')
        position = 2
        args = []
        while tokens[position] != ')':
            args.append(value(tokens[position]))
            position += 1
        position += 2
        return read_group('library', args)
    except (IndexError, ValueError) as error:
        fail(NAME, '%s does not parse: %s' % (path, error))


def numbers(values):
    return [[float(item) for item in row.split(',')] for row in values]


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return index, index + 1, (point - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, templates, point):
    """A table's value at {variable: value}, linear between and beyond its indices."""
    template = templates.get(table.args[0], {}) if table.args else {}
    variables = [template.get('variable_1'), template.get('variable_2')]
    axes = []
    for number in (1, 2):
        index = table.attributes.get('index_%d' % number, template.get('index_%d' % number))
        if index is not None:
            axes.append(numbers(index)[0])
    grid = numbers(table.attributes['values'])
    if len(axes) == 1:
        low, high, share = interpolate(axes[0], point[variables[0]])
        row = grid[0]
        return row[low] + share * (row[high] - row[low])
    row_low, row_high, row_share = interpolate(axes[0], point[variables[0]])
    column_low, column_high, column_share = interpolate(axes[1], point[variables[1]])

    def at(row):
        return grid[row][column_low] + column_share * (grid[row][column_high] - grid[row][column_low])
    return at(row_low) + row_share * (at(row_high) - at(row_low))


def view_faults(library, corner, ports, top):
    """Cell, corner and the arcs of every port against the port classes."""
    faults = []
    cells = library.find('cell')
    if len(cells) != 1 or cells[0].args != [top]:
        return ['the view holds %s, not the one cell %s' % ([cell.args for cell in cells], top)], {}
    voltage, temperature = CORNERS[corner]
    if abs(float(library.attributes.get('nom_voltage', 0)) - voltage) > 1e-6 or \
            abs(float(library.attributes.get('nom_temperature', 999)) - temperature) > 1e-6:
        faults.append('the view is at %s V and %s C, not %s V and %s C' % (
            library.attributes.get('nom_voltage'), library.attributes.get('nom_temperature'), voltage, temperature))
    pins = {}
    for pin in cells[0].find('pin'):
        pins[pin.args[0]] = pin
    for bus in cells[0].find('bus'):
        for pin in bus.find('pin'):
            pins[pin.args[0]] = pin
    for name in sorted(set(ports) ^ set(pins)):
        faults.append('port %s is only in the %s' % (name, 'netlist' if name in ports else 'view'))

    for name, pin in sorted(pins.items()):
        arcs = sorted({(timing.attributes.get('related_pin', ''), timing.attributes.get('timing_type', 'combinational'))
                       for timing in pin.find('timing')})
        is_clock = pin.attributes.get('clock') == 'true'
        if name in CLOCKS:
            allowed = {(name, kind) for kind in ('min_pulse_width', 'minimum_period', 'min_clock_tree_path',
                                                 'max_clock_tree_path')} | {('', 'min_clock_tree_path'), ('', 'max_clock_tree_path')}
            if not is_clock or not set(arcs) <= allowed:
                faults.append('clock pin %s: clock %s, arcs %s' % (name, is_clock, arcs))
        elif is_clock:
            faults.append('pin %s is marked as a clock' % name)
        elif re.match(SAMPLES, name):
            if arcs != [('smp_clk', 'hold_rising'), ('smp_clk', 'setup_rising')]:
                faults.append('sample pin %s has arcs %s, not setup and hold to smp_clk' % (name, arcs))
        elif re.match(REPORTS, name):
            if arcs != [('clk', 'rising_edge')]:
                faults.append('report pin %s has arcs %s, not clock to output from clk' % (name, arcs))
        elif re.match(NO_ARC, name):
            if arcs:
                faults.append('asynchronous or test pin %s has arcs %s' % (name, arcs))
        else:
            faults.append('pin %s belongs to no class' % name)
    return faults, pins


def arc_figures(pins, templates, name, kind, edge):
    """Early and late value of a port's arcs at zero clock and data slew and the budget load."""
    point = {'input_net_transition': 0.0, 'related_pin_transition': 0.0, 'constrained_pin_transition': 0.0,
             'total_output_net_capacitance': LOAD_PF}
    values = []
    for timing in pins[name].find('timing'):
        if kind == 'output' and timing.attributes.get('timing_type') == 'rising_edge':
            values += [lookup(table, templates, point) for table in timing.find('cell_' + edge)]
        elif kind != 'output' and timing.attributes.get('timing_type') == kind + '_rising':
            values += [lookup(table, templates, point) for table in timing.find(edge + '_constraint')]
    return (min(values), max(values)) if values else (None, None)


def main():
    parser = argparse.ArgumentParser(description='Liberty views of each corner: port classes, and arcs against the block\'s own port timing.')
    parser.add_argument('--handoff', default=os.path.join(ROOT, 'build', 'handoff'))
    parser.add_argument('--top', default='amur_acq_compact', help='cell name of the views')
    parser.add_argument('--work', default=os.path.join(ROOT, 'build', 'checks', NAME))
    parser.add_argument('--corners', default=' '.join(CORNERS))
    parser.add_argument('--tool', default='openroad')
    parser.add_argument('--parasitics', choices=('corner', 'nominal'), default='corner',
                        help='time the block on each corner\'s SPEF (the check) or on the nominal one (for comparison)')
    parser.add_argument('--output', help='file for the table of every arc against the block')
    args = parser.parse_args()
    handoff = os.path.abspath(args.handoff)

    netlist = os.path.join(handoff, args.top + '.v')
    if not os.path.exists(netlist):
        fail(NAME, 'no netlist at %s' % netlist)
    with open(netlist) as handle:
        header = handle.read(20000)
    ports = set()
    for width, names in re.findall(r'^\s*(?:input|output)\s+(\[\d+:\d+\])?\s*([^;]+);', header, re.M):
        for port in names.replace(',', ' ').split():
            if width:
                high, low = (int(value) for value in width[1:-1].split(':'))
                ports.update('%s[%d]' % (port, bit) for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(port)

    problems = []
    rows = []
    for corner in args.corners.split():
        view = os.path.join(handoff, '%s_%s.lib' % (args.top, corner))
        if not os.path.exists(view):
            fail(NAME, 'no Liberty view at %s' % view)
        library = parse_liberty(view)
        faults, pins = view_faults(library, corner, ports, args.top)
        problems += ['%s: %s' % (corner, fault) for fault in faults]
        templates = {}
        for template in library.find('lu_table_template'):
            templates[template.args[0]] = template.attributes

        # BLOCK TIMING
        spef = os.path.join(handoff, args.top + (PARASITICS[corner] if args.parasitics == 'corner' else '.spef'))
        table = os.path.join(args.work, 'ports_%s.txt' % corner)
        if os.path.exists(table):
            os.remove(table)
        text = run_layout_script(NAME, args.tool, 'handoff_ports.tcl', os.path.join(args.work, '%s.log' % corner), {
            'CHECK_CORNER': corner, 'CHECK_OUTPUT': table, 'CHECK_LIBERTY': view,
            'CHECK_NETLIST': netlist, 'CHECK_SPEF': spef,
            'CHECK_CELL': args.top})
        reading = re.search(r'^VIEW BEGIN$(.*?)^VIEW END$', text, re.S | re.M)
        if not reading or not os.path.exists(table):
            fail(NAME, '%s: the view was not read or the ports not timed' % corner)
        problems += ['%s: reading the view: %s' % (corner, line.strip()) for line in reading.group(1).splitlines()
                     if re.search(r'WARNING|ERROR', line)]

        # ARCS AGAINST THE BLOCK
        with open(table) as handle:
            measured = [line.split() for line in handle if line.strip()]
        for kind, port, edge, early, late in measured:
            if port not in pins:
                continue
            if kind == 'output':
                first, last = arc_figures(pins, templates, port, 'output', edge)
                pairs = [('clock to output early', first, float(early)), ('clock to output late', last, float(late))]
            else:
                pairs = [('setup', arc_figures(pins, templates, port, 'setup', edge)[1], float(early)),
                         ('hold', arc_figures(pins, templates, port, 'hold', edge)[1], float(late))]
            for label, arc, block in pairs:
                if arc is None:
                    problems.append('%s: %s %s has no %s arc' % (corner, port, edge, label))
                    continue
                gap = arc - block
                rows.append((corner, port, edge, label, arc, block, gap))
                if abs(gap) > max(TOLERANCE_NS, TOLERANCE * abs(block)):
                    problems.append('%s: %s %s %s %.4f ns in the view, %.4f ns in the block'
                                    % (corner, port, edge, label, arc, block))

    os.makedirs(args.work, exist_ok=True)
    with open(args.output or os.path.join(args.work, 'arcs.txt'), 'w') as handle:
        for row in rows:
            handle.write('%-8s %-22s %-5s %-22s view %8.4f  block %8.4f  difference %7.4f\n' % row)
    for corner in args.corners.split():
        for port in ('rpt_valid', 'rpt_best_mag[0]', 'smp_i[0]', 'smp_q[1]'):
            for row in rows:
                if row[0] == corner and row[1] == port and row[2] == 'rise':
                    print('%-8s %-16s %-22s view %8.4f  block %8.4f  difference %7.4f ns' % (row[0], row[1], row[3], *row[4:]))
    worst = max(rows, key=lambda row: abs(row[6])) if rows else None
    if problems:
        for problem in problems[:20]:
            print('  ' + problem)
        fail(NAME, '%d faults, first: %s' % (len(problems), problems[0]))
    print('PASS %s: %d views with every port in its class, %d arcs within %.0f ps or %.0f%% of the block, worst %.4f ns (%s %s %s)'
          % (NAME, len(args.corners.split()), len(rows), TOLERANCE_NS * 1000, TOLERANCE * 100, worst[6], worst[0], worst[1], worst[3]))


if __name__ == '__main__':
    main()
