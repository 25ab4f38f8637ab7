#!/usr/bin/env python3
import argparse
import collections
import hashlib
import os
import re
import sys
import time

import klayout.db as db

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
NAME = 'compare_masks'
ROUTING = ('Metal1', 'Via1', 'Metal2', 'Via2', 'Metal3', 'Via3', 'Metal4', 'Via4', 'Metal5')
STACK = ROUTING + ('TopVia1', 'TopMetal1', 'TopVia2', 'TopMetal2')
EXAMPLES = 5                 # differences named in full before they are only counted


class CheckError(Exception):
    pass


# LAYERS

class KitLayers:
    def __init__(self, map_path, properties_path):
        for path in (map_path, properties_path):
            if not os.path.exists(path):
                raise CheckError('no layer file at %s' % path)

        numbers = collections.defaultdict(set)
        with open(map_path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 4 and words[0] in STACK and words[2].isdigit():
                    numbers[words[0]].add(int(words[2]))
        unclear = [name for name in STACK if len(numbers[name]) != 1]
        if unclear:
            raise CheckError('the layer map gives no single GDS layer for %s' % ' '.join(unclear))
        self.routing = {number for name in ROUTING for number in numbers[name]}
        self.stack = {number for name in STACK for number in numbers[name]}

        self.names = {}
        with open(properties_path) as handle:
            text = handle.read()
        for block in re.findall(r'<properties>(.*?)</properties>', text, re.S):
            name = re.search(r'<name>([^<]+)</name>', block)
            source = re.search(r'<source>\s*(\d+)/(\d+)', block)
            if name and source:
                self.names[(int(source.group(1)), int(source.group(2)))] = name.group(1).strip()
        if not self.names:
            raise CheckError('no layer names in %s' % properties_path)

    def name(self, number):
        return self.names.get(number, '%d/%d' % number)

    def allowed(self, number):
        return number[0] in self.routing


# ONE LAYOUT

def shape_key(number, shape):
    """A shape's layer and geometry without its properties, which carry net names."""
    if shape.is_box():
        geometry = 'box %s' % shape.box
    elif shape.is_path():
        geometry = 'path %s' % shape.path
    elif shape.is_text():
        geometry = 'text %s' % shape.text
    elif shape.is_polygon() or shape.is_simple_polygon():
        geometry = 'polygon %s' % shape.polygon
    else:
        geometry = str(shape)
    return '%d/%d %s' % (number[0], number[1], geometry)


def placement(array):
    """Transformation and array steps of an instance, without the layout's own cell index."""
    return str(array).split(' ', 1)[1]


def surplus(mine, theirs):
    found = collections.Counter()
    if dict.__eq__(mine, theirs):
        return found
    for key in mine.keys() - theirs.keys():
        found[key] = mine[key]

    # Most keys are counted once, so only the repeated ones can be left over
    # among the keys that both sides have.
    for key in mine.repeated:
        if key in theirs and mine[key] > theirs[key]:
            found[key] = mine[key] - theirs[key]
    return found


class Side:
    def __init__(self, layout, top_name, label):
        self.layout = layout
        self.label = label
        self.top = layout.cell(top_name)
        if self.top is None:
            raise CheckError('%s has no cell %s' % (label, top_name))
        self.numbers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.numbers[index] = (info.layer, info.datatype)
        self.indexes = collections.defaultdict(list)
        for index, number in self.numbers.items():
            self.indexes[number].append(index)
        self.digests = {}
        self.layer_sets = {}
        self.top_items = {}

    def cell(self, name):
        return self.layout.cell(name) if self.layout.has_cell(name) else None

    def layers(self, cell_index):
        if cell_index not in self.layer_sets:
            cell = self.layout.cell(cell_index)
            self.layer_sets[cell_index] = {number for index, number in self.numbers.items()
                                           if not cell.bbox(index).empty()}
        return self.layer_sets[cell_index]

    def digest(self, cell_index):
        """A cell's own shapes and its instances by child name, in no particular order."""
        if cell_index not in self.digests:
            cell = self.layout.cell(cell_index)
            lines = []
            for index, number in self.numbers.items():
                lines.extend(shape_key(number, shape) for shape in cell.shapes(index).each())
            for instance in cell.each_inst():
                lines.append('cell %s %s' % (self.layout.cell(instance.cell_index).name, placement(instance.cell_inst)))
            self.digests[cell_index] = hashlib.sha1('\n'.join(sorted(lines)).encode()).hexdigest()
        return self.digests[cell_index]

    def prefix(self, cell_index, placed):
        name = self.layout.cell(cell_index).name
        return 'placed %s ' % name if name in placed else 'via %s ' % self.digest(cell_index)

    def items(self, placed):
        """Counts of the top cell's shapes and instances. A placed cell is
        keyed by name, a via cell by its content."""
        placed = frozenset(placed)
        if placed not in self.top_items:
            counts = collections.Counter()
            for index, number in self.numbers.items():
                counts.update(shape_key(number, shape) for shape in self.top.shapes(index).each())
            prefixes = {}
            keys = []
            for instance in self.top.each_inst():
                array = instance.cell_inst
                if array.cell_index not in prefixes:
                    prefixes[array.cell_index] = self.prefix(array.cell_index, placed)
                keys.append(prefixes[array.cell_index] + placement(array))
            counts.update(keys)
            counts.repeated = [key for key, count in counts.items() if count > 1]
            self.top_items[placed] = counts
        return self.top_items[placed]

    def extra(self, placed, keys):
        left = collections.Counter(keys)
        numbers = {key.split(' ', 1)[0] for key in left}
        shapes = collections.defaultdict(list)
        for index, number in self.numbers.items():
            if '%d/%d' % number not in numbers:
                continue
            for shape in self.top.shapes(index).each():
                key = shape_key(number, shape)
                if left[key] > 0:
                    left[key] -= 1
                    shapes[index].append(shape)

        prefixes = {' '.join(key.split(' ', 2)[:2]) + ' ' for key in left}
        instances = []
        for cell_index in self.top.each_child_cell():
            prefix = self.prefix(cell_index, placed)
            if prefix not in prefixes:
                continue
            for parent in self.layout.cell(cell_index).each_parent_inst():
                if parent.parent_cell_index() != self.top.cell_index():
                    continue
                instance = parent.child_inst()
                key = prefix + placement(instance.cell_inst)
                if left[key] > 0:
                    left[key] -= 1
                    instances.append((key, instance))
        if sum(left.values()):
            raise CheckError('%d differing items of the %s were not found again' % (sum(left.values()), self.label))
        return shapes, instances

    def flatten(self, shapes, instances, number):
        region = db.Region()
        labels = 0
        for index in self.indexes.get(number, []):
            for shape in shapes.get(index, []):
                if shape.is_text():
                    labels += 1
                else:
                    region.insert(shape.polygon)
            for key, instance in instances:
                if number not in self.layers(instance.cell_index):
                    continue
                for trans in instance.cell_inst.each_cplx_trans():
                    region.insert(instance.cell.begin_shapes_rec(index), trans)
                    labels += db.Texts(instance.cell.begin_shapes_rec(index), trans).count()
        return region, labels

    def window(self, number, region):
        flat = db.Region()
        for index in self.indexes.get(number, []):
            flat.insert(db.RecursiveShapeIterator(self.layout, self.top, index, region, True))
        return flat & region


def cell_area_difference(reference, revision, name, layers):
    cells = (reference.cell(name), revision.cell(name))
    numbers = reference.layers(cells[0].cell_index()) | revision.layers(cells[1].cell_index())
    found = []
    for number in sorted(numbers):
        regions = []
        for side, cell in zip((reference, revision), cells):
            region = db.Region()
            for index in side.indexes.get(number, []):
                region.insert(cell.begin_shapes_rec(index))
            regions.append(region)
        area = (regions[0] ^ regions[1]).area() * reference.layout.dbu ** 2
        if area > 0:
            found.append('%s %.3f um2' % (layers.name(number), area))
    return ', '.join(found) if found else 'no area difference'


def where(trans, dbu):
    words = trans.split()
    place = next(word for word in words if ',' in word)
    x, y = (int(value) * dbu for value in place.split(','))
    return '(%.3f, %.3f) %s' % (x, y, ' '.join(word for word in words if word != place))


# COMPARISON

def compare(reference, revision, layers):
    lines = []
    problems = []
    if abs(reference.layout.dbu - revision.layout.dbu) > 1e-12:
        raise CheckError('database units differ (%g and %g um)' % (reference.layout.dbu, revision.layout.dbu))
    dbu = reference.layout.dbu

    # A via cell holds metal and via shapes alone, and every other child of
    # the top is a placed cell. A name that is placed on either side counts
    # as placed on both, so a via cell that gains a device shape is caught.
    placed = set()
    via_cells = 0
    for side in (reference, revision):
        for cell_index in side.top.each_child_cell():
            cell = side.layout.cell(cell_index)
            if cell.child_cells() or any(number[0] not in layers.stack for number in side.layers(cell_index)):
                placed.add(cell.name)
    for cell_index in reference.top.each_child_cell():
        via_cells += reference.layout.cell(cell_index).name not in placed

    # PLACED CELLS
    names = set()
    for side in (reference, revision):
        for name in placed:
            cell = side.cell(name)
            if cell is not None:
                names.add(name)
                names.update(side.layout.cell(index).name for index in cell.called_cells())
    changed, missing = [], []
    for name in sorted(names):
        cells = (reference.cell(name), revision.cell(name))
        if cells[0] is None or cells[1] is None:
            missing.append('%s only in the %s' % (name, 'revision' if cells[0] is None else 'reference'))
        elif reference.digest(cells[0].cell_index()) != revision.digest(cells[1].cell_index()):
            changed.append(name)
    lines.append('placed cells: %d at the top level, %d with those below them, compared by content: %d differ, %d on one side only'
                 % (len(placed), len(names), len(changed), len(missing)))
    for name in changed[:EXAMPLES]:
        lines.append('  cell %s differs: %s' % (name, cell_area_difference(reference, revision, name, layers)))
    for text in missing[:EXAMPLES]:
        lines.append('  cell %s' % text)
    if changed or missing:
        problems.append('%d placed cells differ or are on one side only' % (len(changed) + len(missing)))

    # TOP CELL
    reference_counts = reference.items(placed)
    revision_counts = revision.items(placed)
    removed = surplus(reference_counts, revision_counts)
    added = surplus(revision_counts, reference_counts)
    removed_shapes, removed_instances = reference.extra(placed, removed)
    added_shapes, added_instances = revision.extra(placed, added)

    kinds = collections.Counter()
    for key, count in reference_counts.items():
        kinds[key.split(' ', 1)[0] if key.startswith(('placed ', 'via ')) else 'shape'] += count
    gone = [key.split(' ', 2)[1:] for key, _ in removed_instances if key.startswith('placed ')]
    new = [key.split(' ', 2)[1:] for key, _ in added_instances if key.startswith('placed ')]
    lines.append('placed instances: %d compared by cell and placement: %d only in the reference, %d only in the revision'
                 % (kinds['placed'], len(gone), len(new)))
    moves = []
    for key in list(gone):
        partner = next((other for other in new if other[0] == key[0]), None)
        if partner is not None:
            gone.remove(key)
            new.remove(partner)
            moves.append('  moved %s from %s to %s' % (key[0], where(key[1], dbu), where(partner[1], dbu)))
    lines.extend(moves[:EXAMPLES])
    lines.extend('  removed %s at %s' % (key[0], where(key[1], dbu)) for key in gone[:EXAMPLES])
    lines.extend('  added %s at %s' % (key[0], where(key[1], dbu)) for key in new[:EXAMPLES])
    if moves or gone or new:
        problems.append('%d placed instances moved, %d removed, %d added' % (len(moves), len(gone), len(new)))

    lines.append('routing: %d top-level shapes and %d instances of %d via cells, compared shape by shape: '
                 '%d items only in the reference, %d only in the revision'
                 % (kinds['shape'], kinds['via'], via_cells, sum(removed.values()), sum(added.values())))

    # LAYERS
    # Items common to both sides are equal, so the flat layouts can differ
    # only where a removed or added item lies. The XOR is taken of the flat
    # layouts inside that window, which makes the area exact.
    numbers = set(reference.indexes) | set(revision.indexes)
    rows = []
    for number in sorted(numbers):
        before, before_labels = reference.flatten(removed_shapes, removed_instances, number)
        after, after_labels = revision.flatten(added_shapes, added_instances, number)
        if before.is_empty() and after.is_empty() and not before_labels and not after_labels:
            continue
        window = before + after
        area = 0.0
        if not window.is_empty():
            window.merge()
            area = (reference.window(number, window) ^ revision.window(number, window)).area() * dbu ** 2
        rows.append((number, before.count() + before_labels, after.count() + after_labels, area))

    lines.append('%-18s %-8s %9s %9s %14s  %s' % ('layer', 'GDS', 'removed', 'added', 'XOR (um2)', 'rule'))
    for number, before, after, area in rows:
        rule = 'may change' if layers.allowed(number) else 'must not change'
        lines.append('%-18s %-8s %9d %9d %14.3f  %s' % (layers.name(number), '%d/%d' % number, before, after, area, rule))
    if not rows:
        lines.append('%-18s (no layer differs)' % '-')

    totals = collections.OrderedDict()
    for number, before, after, area in rows:
        name = layers.name(number).split('.')[0]
        totals[name] = totals.get(name, 0.0) + area
    lines.append('layers changed: %s' % (', '.join('%s %.3f um2' % item for item in totals.items()) or 'none'))
    forbidden = sorted({layers.name(number).split('.')[0] for number, _, _, _ in rows if not layers.allowed(number)})
    if forbidden:
        problems.append('changes on %s' % ', '.join(forbidden))
    return lines, problems


def load(path, top_name, label):
    if not os.path.exists(path):
        raise CheckError('no GDS at %s' % path)
    layout = db.Layout()
    layout.read(path)
    return Side(layout, top_name, label)


def report(lines, problems, times):
    for line in lines:
        print(line)
    print('time: %s' % ', '.join('%s %.1f s' % item for item in times))
    if problems:
        print('FAIL %s: %s' % (NAME, '; '.join(problems)))
        return False
    print('PASS %s: placed cells and instances equal, no change outside Metal1 to Metal5 and Via1 to Via4' % NAME)
    return True


# BAD INPUTS

def move_cell(layout, top):
    instance = next(item for item in top.each_inst() if item.cell.name == 'sg13g2_inv_1')
    instance.transform(db.Trans(int(round(0.48 / layout.dbu)), 0))


def clear_box(layout, top, number, width, height):
    """A box where the flat layout has nothing on the layer, so that the XOR is the box."""
    index = layout.layer(*number)
    step = int(round(50 / layout.dbu))
    size = db.Vector(int(round(width / layout.dbu)), int(round(height / layout.dbu)))
    outline = top.bbox()
    for x in range(outline.left + step, outline.right - step, step):
        for y in range(outline.bottom + step, outline.top - step, step):
            candidate = db.Box(db.Point(x, y), db.Point(x, y) + size)
            if top.begin_shapes_rec_touching(index, candidate.enlarged(step // 10)).at_end():
                return candidate
    raise CheckError('no clear place on %d/%d' % number)


def add_box(number, width, height):
    def fault(layout, top):
        top.shapes(layout.layer(*number)).insert(clear_box(layout, top, number, width, height))
    return fault


def change_cell(layout, top):
    layout.cell('sg13g2_inv_16').shapes(layout.layer(8, 0)).insert(db.DBox(0.5, 1.5, 0.7, 1.7))


def rename_topmetal1_label(layout, top):
    label = next(top.shapes(layout.layer(126, 25)).each())
    label.text_string = label.text_string + '_1'


def move_metal3_label(layout, top):
    label = next(top.shapes(layout.layer(30, 25)).each())
    label.transform(db.Trans(0, int(round(0.42 / layout.dbu))))


def move_via2(layout, top):
    instance = next(item for item in top.each_inst() if item.cell.name == 'VIA_Via2_YX')
    instance.transform(db.Trans(int(round(0.48 / layout.dbu)), 0))


CASES = [
    ('moved_cell', move_cell, 'fail', 'moved sg13g2_inv_1'),
    ('topmetal1_shape', add_box((126, 0), 10, 10), 'fail', 'layers changed: TopMetal1 100.000 um2'),
    ('gatpoly_shape', add_box((5, 0), 1, 1), 'fail', 'layers changed: GatPoly 1.000 um2'),
    ('changed_cell', change_cell, 'fail', 'cell sg13g2_inv_16 differs'),
    ('topmetal1_label', rename_topmetal1_label, 'fail', 'changes on TopMetal1'),
    ('metal3_shape', add_box((30, 0), 1, 10), 'pass', 'layers changed: Metal3 10.000 um2'),
    ('metal3_label', move_metal3_label, 'pass', 'Metal3.text'),
    ('via2_moved', move_via2, 'pass', 'Via2.drawing'),
]


def bad_inputs(args, layers, work):
    # The reference is read once. Each fault is made on a copy in memory,
    # which is compared as it is and also written out.
    started = time.time()
    os.makedirs(work, exist_ok=True)
    reference = load(args.reference, args.top, 'reference')
    print('read %s in %.1f s' % (args.reference, time.time() - started))
    wrong = []
    for label, fault, expected, fragment in CASES:
        case_started = time.time()
        layout = reference.layout.dup()
        fault(layout, layout.cell(args.top))
        path = os.path.join(work, label + '.gds')
        layout.write(path)
        lines, problems = compare(reference, Side(layout, args.top, label), layers)
        if not args.keep:
            os.remove(path)
        with open(os.path.join(work, label + '.log'), 'w') as handle:
            handle.write('\n'.join(lines + problems) + '\n')

        outcome = 'fail' if problems else 'pass'
        seen = any(fragment in line for line in lines + problems)
        if outcome != expected or not seen:
            wrong.append(label)
        print('%s %s: %s (expected %s with "%s"), %.1f s, %s'
              % ('ok ' if label not in wrong else 'BAD', label, outcome, expected, fragment,
                 time.time() - case_started, '; '.join(problems) or 'no problem'))
        table = False
        for line in lines:
            if line.startswith('layer '):
                table = True
            elif table or line.startswith('  '):
                print('    ' + line.strip())

    print('time: %.1f s' % (time.time() - started))
    if wrong:
        print('FAIL %s: %s went the wrong way' % (NAME, ' '.join(wrong)))
        return False
    print('PASS %s: each of %d bad copies failed and each of %d good copies passed'
          % (NAME, sum(case[2] == 'fail' for case in CASES), sum(case[2] == 'pass' for case in CASES)))
    return True


def main():
    tech = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2', 'libs.tech', 'klayout', 'tech')
    parser = argparse.ArgumentParser(description='Metal-only comparison of two GDS files of the block.')
    parser.add_argument('--reference', default=os.path.join(ROOT, 'build', 'gds', 'amur_acq.gds'))
    parser.add_argument('--revision', default=os.path.join(ROOT, 'build', 'eco1', 'gds', 'amur_acq.gds'))
    parser.add_argument('--top', default='amur_acq')
    parser.add_argument('--map', default=os.path.join(tech, 'sg13g2.map'))
    parser.add_argument('--layer-properties', default=os.path.join(tech, 'sg13g2.lyp'))
    parser.add_argument('--bad', nargs='?', const=os.path.join(ROOT, 'build', 'compare_masks_bad'), metavar='WORK',
                        help='compare bad and good copies of the reference, written to WORK')
    parser.add_argument('--keep', action='store_true', help='keep the copies that --bad writes')
    args = parser.parse_args()

    try:
        layers = KitLayers(args.map, args.layer_properties)
        if args.bad:
            passed = bad_inputs(args, layers, os.path.abspath(args.bad))
        else:
            times = []
            started = time.time()
            reference = load(args.reference, args.top, 'reference')
            revision = load(args.revision, args.top, 'revision')
            times.append(('read', time.time() - started))
            started = time.time()
            print('reference %s, revision %s, top cell %s' % (args.reference, args.revision, args.top))
            lines, problems = compare(reference, revision, layers)
            times.append(('compare', time.time() - started))
            passed = report(lines, problems, times)
    except CheckError as error:
        print('FAIL %s: %s' % (NAME, error))
        sys.exit(1)
    except Exception as error:
        print('FAIL %s: stopped on %s: %s' % (NAME, type(error).__name__, error))
        sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == '__main__':
    main()
