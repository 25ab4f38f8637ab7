#!/usr/bin/env python3
import argparse
import collections
import os
import re

import klayout.db as db

from check_layout_run import ROOT, fail

NAME = 'handoff_files'
MACRO = re.compile(r'RM_IHPSG13_\w+')
FLOP = re.compile(r'sg13g2_(s?df\w+)$')          # every flip-flop of the kit
SCAN_FLOP = re.compile(r'sg13g2_sdf\w+$')
LOCKUP = 'sg13g2_dllrq_1'
TREE = re.compile(r'clk(buf|root|load)_')         # cells that the clock tree steps put in


def def_summary(path):
    """Design name, die in microns and the masters of the DEF's components."""
    design = units = die = None
    masters = collections.Counter()
    with open(path) as handle:
        for line in handle:
            if line.startswith('DESIGN '):
                design = line.split()[1]
            elif line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('DIEAREA'):
                die = [float(value) / units for value in re.findall(r'-?\d+', line)][:4]
            elif line.startswith('COMPONENTS '):
                for line in handle:
                    if line.startswith('END COMPONENTS'):
                        break
                    words = line.split()
                    if words[:1] == ['-']:
                        masters[words[2]] += 1
                break
    return design, die, masters


def geometry_faults(layout, cell, kit, own):
    """Layers on which the merged macro and the kit's own layout differ, compared flat by XOR."""
    store = db.DeepShapeStore()
    store.threads = 4
    layers = {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    layers |= {(kit.get_info(index).layer, kit.get_info(index).datatype) for index in kit.layer_indexes()}
    faults = []
    for layer, datatype in sorted(layers):
        regions = []
        for source, top in ((layout, cell), (kit, own)):
            index = source.find_layer(layer, datatype)
            regions.append(db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            faults.append('%d/%d' % (layer, datatype))
    return faults


def labels(layout, cell):
    found = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.begin_shapes_rec(index)
        shapes.shape_flags = db.Shapes.STexts
        for shape in shapes.each():
            found.add((info.layer, info.datatype, shape.shape().text_string, str(shape.trans() * shape.shape().text_trans)))
    return found


def netlist_summary(path):
    masters = collections.Counter()
    tree = 0
    modules = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ['module']:
                modules.append(words[1].split('(')[0])
            elif len(words) > 1 and (words[0].startswith('sg13g2_') or MACRO.match(words[0])):
                masters[words[0]] += 1
                tree += bool(TREE.match(words[1]))
    return modules, masters, tree


def main():
    parser = argparse.ArgumentParser(description='Hand-off layout, netlist and parasitics as a chip team reads them.')
    parser.add_argument('--handoff', default=os.path.join(ROOT, 'build', 'handoff'))
    parser.add_argument('--top', default='amur_acq_compact', help='cell name of the views')
    parser.add_argument('--kit', default=os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.ref'))
    args = parser.parse_args()
    top_name = args.top
    problems = []
    paths = {suffix: os.path.join(args.handoff, top_name + suffix)
             for suffix in ('.gds', '.def', '.v', '.spef', '_slow.spef', '_fast.spef')}
    for path in paths.values():
        if not os.path.exists(path):
            fail(NAME, 'no file %s' % path)

    # GDS
    # One top cell over the die, and every kit SRAM merged with its own layout.
    design, die, def_masters = def_summary(paths['.def'])
    if design != top_name or die is None:
        fail(NAME, 'the DEF is of design %s with die %s' % (design, die))
    layout = db.Layout()
    layout.read(paths['.gds'])
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        problems.append('top cells %s, not %s' % (tops, top_name))
    top = layout.cell(top_name)
    if top is not None:
        box = top.dbbox()
        if any(abs(a - b) > 0.005 for a, b in zip((box.left, box.bottom, box.right, box.top), die)):
            problems.append('the GDS spans %s, the DEF die %s' % (box, die))
        placed = collections.Counter(inst.cell.name for inst in top.each_inst() if MACRO.match(inst.cell.name))
        expected = collections.Counter({name: count for name, count in def_masters.items() if MACRO.match(name)})
        if placed != expected:
            problems.append('SRAMs placed in the GDS %s, in the DEF %s' % (dict(placed), dict(expected)))
        extra_labels = {}
        for name in sorted(expected):
            kit = db.Layout()
            kit.read(os.path.join(args.kit, 'sg13g2_sram', 'gds', name + '.gds'))
            own = kit.cell(name)
            cell = layout.cell(name)
            if cell is None or own is None:
                problems.append('no cell %s in the GDS or the kit' % name)
                continue
            faults = geometry_faults(layout, cell, kit, own)
            if faults:
                problems.append('%s differs from the kit\'s layout on %s' % (name, ' '.join(faults)))
            extra_labels[name] = len(labels(layout, cell) - labels(kit, own))
        macros = sum(placed.values())
    else:
        macros = 0
        extra_labels = {}

    # NETLIST
    # Scan and the clock tree are in: every flop is a scan flop, the lockup
    # latches are there, and the cells match the DEF's.
    modules, masters, tree = netlist_summary(paths['.v'])
    if modules != [top_name]:
        problems.append('the netlist holds modules %s, not %s alone' % (modules, top_name))
    flops = sum(count for name, count in masters.items() if FLOP.match(name))
    scan = sum(count for name, count in masters.items() if SCAN_FLOP.match(name))
    if not flops or scan != flops:
        problems.append('%d of %d flops are scan flops' % (scan, flops))
    if not masters[LOCKUP] or not tree:
        problems.append('%d lockup latches and %d clock tree cells' % (masters[LOCKUP], tree))
    for name in sorted(set(masters) | set(def_masters)):
        if (FLOP.match(name) or MACRO.match(name) or name == LOCKUP) and masters[name] != def_masters[name]:
            problems.append('%d cells %s in the netlist, %d in the DEF' % (masters[name], name, def_masters[name]))

    # PARASITICS
    for suffix in ('.spef', '_slow.spef', '_fast.spef'):
        with open(paths[suffix]) as handle:
            head = handle.read(4096)
        if '*DESIGN "%s"' % top_name not in head:
            problems.append('%s is not of design %s' % (paths[suffix], top_name))

    summary = ('%d SRAMs merged with the kit\'s geometry '
               '(%d labels more than the kit\'s own); %d scan flops, %d lockup latches, %d clock tree cells'
               % (macros, sum(extra_labels.values()), scan, masters[LOCKUP], tree))
    if problems:
        for problem in problems[:20]:
            print('  ' + problem)
        fail(NAME, '%d faults, first: %s' % (len(problems), problems[0]))
    print('PASS %s: %s' % (NAME, summary))


if __name__ == '__main__':
    main()
