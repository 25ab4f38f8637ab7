#!/usr/bin/env python3
import argparse
import os
import re

import klayout.db as db

from check_layout_run import ROOT, fail

NAME = 'topmetal2'
DRAWING = (134, 0)           # TopMetal2 as the specification gives it
PIN = (134, 2)
WIDE_UM = 5.0                # TM2.bR: a line wider than this
SPACE_UM = 5.0               # needs this much space
PARALLEL_RUN_UM = 50.0       # where the two run side by side for more than this


def kit_layers(map_path):
    """GDS layer and datatype of every TopMetal2 and TopVia2 purpose in the kit's layer map."""
    if not os.path.exists(map_path):
        fail(NAME, 'no layer map at %s' % map_path)
    layers = {}
    with open(map_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] in ('TopMetal2', 'TopVia2'):
                layers[(words[0], words[1])] = (int(words[2]), int(words[3]))
            elif len(words) == 4 and words[0] == 'NAME' and words[1].startswith('TopMetal2/'):
                layers[('TopMetal2', 'LABEL')] = (int(words[2]), int(words[3]))

    # Pins are drawn twice, on the drawing layer and on a layer of pins alone.
    drawing = [number for (layer, purposes), number in layers.items()
               if layer == 'TopMetal2' and 'NET' in purposes.split(',')]
    pin = [number for (layer, purposes), number in layers.items()
           if layer == 'TopMetal2' and set(purposes.split(',')) <= {'PIN', 'LEFPIN'}]
    drawing = drawing[0] if len(drawing) == 1 else drawing
    pin = pin[0] if len(pin) == 1 else pin
    if drawing != DRAWING or pin != PIN:
        fail(NAME, 'the layer map gives TopMetal2 as %s and its pins as %s, not %d/%d and %d/%d'
             % (drawing, pin, DRAWING[0], DRAWING[1], PIN[0], PIN[1]))
    return sorted(set(layers.values()))


def layer_region(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    region = db.Region()
    if index is None:
        return region
    for top in layout.top_cells():
        region.insert(top.begin_shapes_rec(index))
    return region


def shape_count(layout, layers):
    return sum(layer_region(layout, layer, datatype).count() for layer, datatype in layers)


def measure_spacing_rule(layout, name):
    """TM2.bR on the drawn TopMetal2 of one layout: edge pairs closer than the space along a long parallel run."""
    metal = layer_region(layout, *DRAWING).merged()
    dbu = layout.dbu
    half_width = int(round(WIDE_UM / 2 / dbu))
    wide = metal.sized(-half_width).sized(half_width)
    wide_edges = wide.edges()

    # Space and notch pairs along a long run, kept where one side lies on a
    # wide part. A separation check between the layer and its own wide part
    # finds nothing where the two coincide, so the pairs are taken apart here.
    candidates = metal.space_check(int(round(SPACE_UM / dbu)), False, db.Region.Projection, None,
                                   int(round(PARALLEL_RUN_UM / dbu)) + 1, None)
    pairs = db.EdgePairs()
    for pair in candidates.each():
        if any((db.Edges([edge]) & wide_edges).length() > 0 for edge in (pair.first, pair.second)):
            pairs.insert(pair)
    worst = None
    for pair in pairs.each():
        distance = pair.distance() * dbu
        if worst is None or distance < worst[0]:
            box = pair.bbox()
            worst = (distance, box.left * dbu, box.bottom * dbu)
    if worst:
        print('%s TM2.bR: %d places, closest %.3f um near (%.1f, %.1f)' % (name, pairs.count(), *worst))
    else:
        print('%s TM2.bR: no place under %.1f um beside a line wider than %.1f um over %.0f um (%d TopMetal2 polygons, %d wide parts)'
              % (name, SPACE_UM, WIDE_UM, PARALLEL_RUN_UM, metal.count(), wide.count()))
    return pairs.count()


def read_def(path, map_path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = map_path
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    layout = db.Layout()
    layout.read(path, options)
    return layout


def def_mentions(path):
    """Lines of the DEF that name a TopMetal2 layer or via, outside the track and
    grid statements and the non-default rules, which describe no shape."""
    found = 0
    in_rules = False
    with open(path) as handle:
        for line in handle:
            if re.match(r'\s*NONDEFAULTRULES\b', line):
                in_rules = True
            elif re.match(r'\s*END NONDEFAULTRULES\b', line):
                in_rules = False
            elif in_rules:
                continue
            if ('TopMetal2' in line or 'TopVia2' in line) and not re.match(r'\s*(TRACKS|GCELLGRID)\b', line):
                found += 1
    return found


def main():
    kit = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2')
    parser = argparse.ArgumentParser(description='No TopMetal2 in the block, and TM2.bR measured on its layouts.')
    parser.add_argument('--def', dest='def_file', default=os.path.join(ROOT, 'build', 'final', 'amur_acq.def'))
    parser.add_argument('--gds', default=os.path.join(ROOT, 'build', 'gds', 'amur_acq.gds'))
    parser.add_argument('--map', default=os.path.join(kit, 'libs.tech', 'klayout', 'tech', 'sg13g2.map'))
    args = parser.parse_args()

    layers = kit_layers(args.map)
    for path in (args.def_file, args.gds):
        if not os.path.exists(path):
            fail(NAME, 'no layout at %s' % path)

    # DEF
    lefs = [os.path.join(kit, 'libs.ref', 'sg13g2_stdcell', 'lef', 'sg13g2_tech.lef'),
            os.path.join(kit, 'libs.ref', 'sg13g2_stdcell', 'lef', 'sg13g2_stdcell.lef')]
    lefs += sorted(os.path.join(kit, 'libs.ref', 'sg13g2_sram', 'lef', name)
                   for name in os.listdir(os.path.join(kit, 'libs.ref', 'sg13g2_sram', 'lef')) if name.endswith('.lef'))
    design = read_def(args.def_file, args.map, lefs)
    def_shapes = shape_count(design, layers)
    def_lines = def_mentions(args.def_file)
    def_rule = measure_spacing_rule(design, 'DEF')

    # GDS
    stream = db.Layout()
    stream.read(args.gds)
    if not stream.top_cells():
        fail(NAME, '%s has no top cell' % args.gds)
    gds_shapes = shape_count(stream, layers)
    gds_rule = measure_spacing_rule(stream, 'GDS')

    layer_names = ' '.join('%d/%d' % layer for layer in layers)
    summary = ('DEF %d shapes and %d lines on TopMetal2 or TopVia2, GDS %d shapes on %s; TM2.bR places: DEF %d, GDS %d'
               % (def_shapes, def_lines, gds_shapes, layer_names, def_rule, gds_rule))
    if def_shapes or def_lines or gds_shapes or def_rule or gds_rule:
        print('FAIL %s: %s' % (NAME, summary))
        raise SystemExit(1)
    print('PASS %s: %s' % (NAME, summary))


if __name__ == '__main__':
    main()
