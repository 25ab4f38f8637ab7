#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import subprocess
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
TRACK_PITCH = 0.48                  # Metal2 and Metal4, from the die origin
GRID = 0.005

# MACRO ROWS
# Each slot names the wrapper's unit, the master and the order of the slot within
# that unit; instances of one unit and master are taken in the natural order of
# the indices in their paths.
SLOTS = {
    'capture0': ('u_capture', 'RM_IHPSG13_1P_512x64_c2_bm_bist', 0),
    'capture1': ('u_capture', 'RM_IHPSG13_1P_512x64_c2_bm_bist', 1),
    'code': ('u_specmul', 'RM_IHPSG13_1P_256x64_c2_bm_bist', 0),
    'delay512': ('u_ifft', 'RM_IHPSG13_2P_512x32_c2_bm_bist', 0),
    'delay256': ('u_ifft', 'RM_IHPSG13_2P_256x32_c2_bm_bist', 0),
    'delay128': ('u_ifft', 'RM_IHPSG13_1P_64x64_c2_bm_bist', 0),
}
for band in range(8):
    SLOTS['band%d' % band] = ('u_fft', 'RM_IHPSG13_1P_512x64_c2_bm_bist', band)

NORTH_ROW = ['code', 'delay512', 'delay256', 'delay128']
BAND_ROW_A = ['band0', 'band1', 'band2', 'band3']
BAND_ROW_B = ['band4', 'band5', 'band6', 'band7']
SOUTH_ROW = ['capture0', 'capture1']

SAMPLE_PINS = ['smp_clk', 'smp_rst_n', 'smp_i*', 'smp_q*']
REPORT_PINS = ['rpt_*']
REGISTER_PINS = ['rst_n', 'reg_*']
TEST_PINS = ['test_mode', 'scan_en', 'scan_in*', 'scan_out*', 'mbist_*']


def snap(value, step=GRID):
    return round(round(value / step) * step, 6)


def read_settings(path):
    script = ('source {%s}\n'
              'foreach name [info vars] {\n'
              '  if {[string match tcl* $name] || [string match env $name] || [array exists $name]} continue\n'
              '  puts "$name\\t[string map {\\n { }} [set $name]]"\n'
              '}\n') % path
    result = subprocess.run(['tclsh'], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit('floorplan: cannot read %s: %s' % (path, result.stderr.strip()))
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition('\t')
        settings[name] = value
    return settings


def read_liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*area\s*:\s*([\d.eE+-]+)', line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def read_macro_lef(path):
    text = open(path).read()
    name = re.search(r'^MACRO\s+(\S+)', text, re.M).group(1)
    width, height = map(float, re.search(r'SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text).groups())
    centres = []
    for pin in re.finditer(r'PIN\s+(\S+)(.*?)END\s+\1', text, re.S):
        if 'USE SIGNAL' not in pin.group(2):
            continue
        for layer_block in re.finditer(r'LAYER\s+Metal2\s*;(.*?)(?=LAYER|END)', pin.group(2), re.S):
            for rect in re.finditer(r'RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)', layer_block.group(1)):
                x0, _, x1, _ = map(float, rect.groups())
                centres.append((x0 + x1) / 2)
    return name, {'width': width, 'height': height, 'pin_x': centres}


def best_residue(pin_x):
    """Offset of the macro's origin, modulo the track pitch, that puts most Metal2 pins on tracks."""
    steps = int(round(TRACK_PITCH / GRID))
    counts = [0] * steps
    for x in pin_x:
        residue = int(round((-x % TRACK_PITCH) / GRID)) % steps
        counts[residue] += 1
    best = max(range(steps), key=lambda r: counts[r])
    return best * GRID, counts[best]


def aligned(x, residue, direction):
    """Moves x by less than one track pitch, east (+1) or west (-1), onto the residue."""
    shift = (residue - x) % TRACK_PITCH
    if direction < 0 and shift > 1e-9:
        shift -= TRACK_PITCH
    return snap(x + shift)


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    modules = {}
    for match in re.finditer(r'\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule', text, re.S):
        body = match.group(2)
        instances = []
        for statement in body.split(';'):
            statement = statement.strip()
            found = re.match(r'(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*\(', statement, re.S)
            if not found:
                continue
            master = found.group(1)
            if master in ('input', 'output', 'inout', 'wire', 'assign', 'reg', 'logic', 'parameter', 'localparam', 'supply0', 'supply1', 'tri'):
                continue
            instances.append((master.lstrip('\\'), found.group(3).lstrip('\\').replace(' ', '')))
        modules[match.group(1).lstrip('\\')] = instances
    return modules


def flatten(modules, top):
    leaves = []

    def walk(module, prefix):
        for master, name in modules[module]:
            path = prefix + name
            if master in modules:
                walk(master, path + '.')
            else:
                leaves.append((master, path))

    if top not in modules:
        sys.exit('floorplan: module %s is not in the netlist' % top)
    walk(top, '')
    return leaves


def natural_key(path):
    return re.sub(r'\d+', '#', path), [int(number) for number in re.findall(r'\d+', path)]


def find_macros(leaves, masters):
    found = {}
    for slot, (unit, master, order) in SLOTS.items():
        candidates = sorted((path for cell, path in leaves
                             if cell == master and re.split(r'[./]', path)[0] == unit), key=natural_key)
        if order >= len(candidates):
            sys.exit('floorplan: no instance of %s under %s for %s' % (master, unit, slot))
        found[slot] = {'name': candidates[order], 'master': master}
    expected = len(SLOTS)
    present = [path for cell, path in leaves if cell in masters]
    if len(present) != expected:
        sys.exit('floorplan: %d kit SRAMs in the netlist, the floorplan has %d slots' % (len(present), expected))
    return found


def outline(settings, macro_area, cell_area):
    utilization = float(settings['CORE_UTILIZATION']) / 100
    aspect = float(settings['DIE_ASPECT_RATIO'])
    margin_x, margin_y = map(float, settings['CORE_MARGIN'].split())
    target = (macro_area + cell_area) / utilization
    margin_rows = math.ceil(margin_y / ROW_HEIGHT - 1e-9)
    margin_sites = math.ceil(margin_x / SITE_WIDTH - 1e-9)

    # A release after freeze keeps the outline that it was given.
    if settings.get('DIE_SIZE', '').strip():
        die_width, die_height = map(float, settings['DIE_SIZE'].split())
        die_sites = round(die_width / SITE_WIDTH)
        rows = round(die_height / ROW_HEIGHT) - 2 * margin_rows
        if abs(die_sites * SITE_WIDTH - die_width) > 1e-6 or abs((rows + 2 * margin_rows) * ROW_HEIGHT - die_height) > 1e-6:
            sys.exit('floorplan: DIE_SIZE %s is off the site and row grid' % settings['DIE_SIZE'])
    else:
        # The die is exactly 2:1 when its height in rows and its width in sites keep this ratio.
        best = None
        for rows in range(int(math.sqrt(target / aspect) / ROW_HEIGHT) - 40, int(math.sqrt(target / aspect) / ROW_HEIGHT) + 40):
            die_height = (rows + 2 * margin_rows) * ROW_HEIGHT
            die_sites = aspect * die_height / SITE_WIDTH
            if abs(die_sites - round(die_sites)) > 1e-6:
                continue
            extra_sites = round(die_sites) - 2 * margin_sites
            core_area = rows * ROW_HEIGHT * extra_sites * SITE_WIDTH
            error = abs(core_area - target)
            if best is None or error < best[0]:
                best = (error, rows, int(round(die_sites)))
        _, rows, die_sites = best
    die_width = snap(die_sites * SITE_WIDTH)
    die_height = snap((rows + 2 * margin_rows) * ROW_HEIGHT)
    core = (snap(margin_sites * SITE_WIDTH), snap(margin_rows * ROW_HEIGHT),
            snap(die_width - margin_sites * SITE_WIDTH), snap(die_height - margin_rows * ROW_HEIGHT))
    return (0.0, 0.0, die_width, die_height), core, target


def plan(settings, lefs, macros, cell_area, planned_cells):
    macro_area = sum(lefs[m['master']]['width'] * lefs[m['master']]['height'] for m in macros.values())
    die, core, target = outline(settings, macro_area, planned_cells)
    core_x0, core_y0, core_x1, core_y1 = core
    width = core_x1 - core_x0
    height = core_y1 - core_y0

    def size(slot):
        lef = lefs[macros[slot]['master']]
        return lef['width'], lef['height']

    def residue(slot):
        return best_residue(lefs[macros[slot]['master']]['pin_x'])[0]

    place = {}

    # BAND ROWS
    band_width = sum(size(s)[0] for s in BAND_ROW_A)
    band_gap = (width - band_width) / 3
    if band_gap < float(settings['BAND_GAP_MIN']) - 1e-6:
        sys.exit('floorplan: core of %.1f um leaves band gaps of %.1f um; the floorplan needs redesign' % (width, band_gap))
    north_height = max(size(s)[1] for s in NORTH_ROW)
    south_height = max(size(s)[1] for s in SOUTH_ROW)
    band_height = max(size(s)[1] for s in BAND_ROW_A + BAND_ROW_B)
    free = height - north_height - south_height - 2 * band_height
    shares = dict(zip(settings['CHANNEL_SHARES'].split()[0::2], map(float, settings['CHANNEL_SHARES'].split()[1::2])))
    channels = {name: free * share / sum(shares.values()) for name, share in shares.items()}
    row_b_y = snap(core_y0 + south_height + channels['south'])
    row_a_y = snap(row_b_y + band_height + channels['central'])
    for row, y, orient in ((BAND_ROW_A, row_a_y, 'R0'), (BAND_ROW_B, row_b_y, 'MX')):
        x = core_x0
        for index, slot in enumerate(row):
            if index == 0:
                x_placed = aligned(core_x0, residue(slot), +1)
            elif index == len(row) - 1:
                x_placed = aligned(core_x1 - size(slot)[0], residue(slot), -1)
            else:
                x_placed = aligned(x, residue(slot), +1)
            place[slot] = (x_placed, y, orient)
            x = x_placed + size(slot)[0] + band_gap

    # NORTH ROW
    # Tops flush with the north edge, pins facing the north channel, which
    # holds the search: the code memory flush west, then the delay memories
    # of the first three inverse stages in stage order, delay 128 flush east.
    # The register port comes down through the gap at the centre of the row.
    gap = float(settings['MACRO_ROW_GAP'])
    x = aligned(core_x0, residue('code'), +1)
    place['code'] = (x, snap(core_y1 - size('code')[1]), 'R0')
    x = aligned(x + size('code')[0] + gap, residue('delay512'), +1)
    place['delay512'] = (x, snap(core_y1 - size('delay512')[1]), 'R0')
    west_of_gap = x + size('delay512')[0]
    x = aligned(core_x1 - size('delay128')[0], residue('delay128'), -1)
    place['delay128'] = (x, snap(core_y1 - size('delay128')[1]), 'R0')
    x = aligned(x - gap - size('delay256')[0], residue('delay256'), -1)
    place['delay256'] = (x, snap(core_y1 - size('delay256')[1]), 'R0')
    centre_gap = x - west_of_gap
    if centre_gap < float(settings['REGISTER_GAP_MIN']):
        sys.exit('floorplan: the north row leaves the register port %.1f um' % centre_gap)
    east_of_gap = x

    # SOUTH ROW
    # The capture buffers from the west edge, where the samples enter, with
    # their pins facing the south channel. The east end of the row is left to
    # cells and the test pins.
    x = core_x0
    for slot in SOUTH_ROW:
        x = aligned(x, residue(slot), +1)
        place[slot] = (x, core_y0, 'MX')
        x = x + size(slot)[0] + gap
    east_of_south_row = x - gap

    # PINS
    # Each edge keeps the order of release 1.x, spread evenly over its region.
    halo_x, halo_y = map(float, settings['MACRO_HALO'].split())
    margin = float(settings['PIN_REGION_MARGIN'])
    north_channel = (row_a_y + band_height, core_y1 - north_height)
    south_channel = (core_y0 + south_height, row_b_y)
    register_span = (west_of_gap + halo_x, east_of_gap - halo_x)
    test_span = (east_of_south_row + halo_x, core_x1)
    pins = {
        'left': (SAMPLE_PINS, south_channel[0] + margin, south_channel[1] - margin),
        'right': (REPORT_PINS, north_channel[0] + margin, north_channel[1] - margin),
        'top': (REGISTER_PINS, register_span[0], register_span[1]),
        'bottom': (TEST_PINS, test_span[0] + margin, test_span[1] - margin),
    }
    return {
        'die': die, 'core': core, 'target_core_area': target, 'macro_area': macro_area,
        'cell_area': cell_area, 'planned_cell_area': planned_cells,
        'band_gap': band_gap, 'centre_gap': centre_gap, 'channels': channels,
        'north_channel': north_channel, 'south_channel': south_channel,
        'central_channel': (row_b_y + band_height, row_a_y),
        'place': place, 'pins': pins, 'clock_pin': (snap((die[0] + die[2]) / 2), die[3]),
    }


PIN_DEPTH = 0.72                    # pin shape across the edge, um
HORIZONTAL_PITCH = 0.42             # Metal3 tracks, from the die origin


def read_pin_order(path):
    order = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith('#') or not line.strip():
                continue
            edge, *names = line.split()
            order[edge] = names
    if sorted(order) != ['east', 'north', 'south', 'west']:
        sys.exit('floorplan: %s does not list the four edges' % path)
    return order


def place_pins(layout, order, settings):
    """Each edge's pins in their order, spread evenly over the edge's region, on tracks."""
    die_x0, die_y0, die_x1, die_y1 = layout['die']
    vertical, horizontal = settings['IO_PLACER_V'], settings['IO_PLACER_H']
    regions = {'north': 'top', 'south': 'bottom', 'west': 'left', 'east': 'right'}
    places = []
    for edge, names in order.items():
        patterns, begin, end = layout['pins'][regions[edge]]
        for name in names:
            if not any(re.fullmatch(pattern.replace('*', '.*'), re.sub(r'\[\d+\]$', '', name)) or
                       re.fullmatch(pattern.replace('*', '.*'), name) for pattern in patterns) and name != 'clk':
                sys.exit('floorplan: pin %s of the %s edge is not in the region %s' % (name, edge, ' '.join(patterns)))
        spread = [name for name in names if name != 'clk']
        for index, name in enumerate(spread):
            along = begin + (end - begin) * (index + 0.5) / len(spread)
            if edge in ('north', 'south'):
                x = snap(round(along / TRACK_PITCH) * TRACK_PITCH)
                y = die_y1 - PIN_DEPTH / 2 if edge == 'north' else die_y0 + PIN_DEPTH / 2
                places.append((name, vertical, x, snap(y)))
            else:
                y = snap(round(along / HORIZONTAL_PITCH) * HORIZONTAL_PITCH)
                x = die_x1 - PIN_DEPTH / 2 if edge == 'east' else die_x0 + PIN_DEPTH / 2
                places.append((name, horizontal, snap(x), y))
        if 'clk' in names:
            x = snap(round(layout['clock_pin'][0] / TRACK_PITCH) * TRACK_PITCH)
            places.append(('clk', vertical, x, snap(die_y1 - PIN_DEPTH / 2)))
    return places


def write_tcl(path, layout, macros):
    lines = ['# Generated by flow/floorplan.py from the netlist and the kit views; do not edit.', '']
    lines.append('# OUTLINE')
    lines.append('set DIE_AREA {%s}' % ' '.join('%.3f' % v for v in layout['die']))
    lines.append('set CORE_AREA {%s}' % ' '.join('%.3f' % v for v in layout['core']))
    lines.append('')
    lines.append('# MACROS')
    lines.append('set MACRO_PLACEMENT {')
    for slot in NORTH_ROW + BAND_ROW_A + BAND_ROW_B + SOUTH_ROW:
        x, y, orient = layout['place'][slot]
        lines.append('  {%s} %.3f %.3f %s' % (macros[slot]['name'], x, y, orient))
    lines.append('}')
    lines.append('')
    lines.append('# PINS')
    lines.append('set PIN_PLACEMENT {')
    for name, layer, x, y in layout['pin_places']:
        lines.append('  %s %s %.3f %.3f' % (name, layer, x, y))
    lines.append('}')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


# SPARE CELLS
# One group: two scan flops with reset, the common gates, a mux, the complex
# gates, an xor, a strong buffer, a hold delay cell and two free diodes. Each
# entry is the name within the group, the master and the row (0 lower, 1
# upper); the ties are listed with their loads, at most eight each.
SPARE_GROUP = [
    ('sdfrbpq_0', 'sg13g2_sdfrbpq_1', 0), ('tielo_0', 'sg13g2_tielo', 0),
    ('nand2_0', 'sg13g2_nand2_1', 0), ('nand2_1', 'sg13g2_nand2_1', 0),
    ('nor2_0', 'sg13g2_nor2_1', 0), ('nor2_1', 'sg13g2_nor2_1', 0),
    ('inv_0', 'sg13g2_inv_2', 0), ('inv_1', 'sg13g2_inv_2', 0),
    ('xor2', 'sg13g2_xor2_1', 0), ('tielo_1', 'sg13g2_tielo', 0), ('antenna_0', 'sg13g2_antennanp', 0),
    ('sdfrbpq_1', 'sg13g2_sdfrbpq_1', 1), ('tielo_2', 'sg13g2_tielo', 1),
    ('mux2', 'sg13g2_mux2_1', 1), ('a21oi', 'sg13g2_a21oi_1', 1), ('o21ai', 'sg13g2_o21ai_1', 1),
    ('buf', 'sg13g2_buf_4', 1), ('dlygate', 'sg13g2_dlygate4sd3_1', 1),
    ('tielo_3', 'sg13g2_tielo', 1), ('antenna_1', 'sg13g2_antennanp', 1),
]
SPARE_TIES = {
    'tielo_0': ['sdfrbpq_0/D', 'sdfrbpq_0/SCD', 'sdfrbpq_0/SCE', 'sdfrbpq_0/RESET_B',
                'nand2_0/A', 'nand2_0/B', 'nand2_1/A', 'nand2_1/B'],
    'tielo_1': ['nor2_0/A', 'nor2_0/B', 'nor2_1/A', 'nor2_1/B', 'inv_0/A', 'inv_1/A', 'xor2/A', 'xor2/B'],
    'tielo_2': ['sdfrbpq_1/D', 'sdfrbpq_1/SCD', 'sdfrbpq_1/SCE', 'sdfrbpq_1/RESET_B',
                'mux2/A0', 'mux2/A1', 'mux2/S'],
    'tielo_3': ['a21oi/A1', 'a21oi/A2', 'a21oi/B1', 'o21ai/A1', 'o21ai/A2', 'o21ai/B1', 'buf/A', 'dlygate/A'],
}
SPARE_SAMPLE_X = 8.0                # um between the sampled points of a row


def read_cell_widths(path, masters):
    widths = {}
    text = open(path).read()
    for master in masters:
        found = re.search(r'^MACRO\s+%s\s*$.*?SIZE\s+([\d.]+)\s+BY' % master, text, re.M | re.S)
        if not found:
            sys.exit('floorplan: %s is not in %s' % (master, path))
        widths[master] = float(found.group(1))
    return widths


def read_rows(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 4:
                sys.exit('floorplan: cannot read row line %r of %s' % (line, path))
            rows.append((float(fields[1]), float(fields[0]), float(fields[2]), fields[3]))
    if not rows:
        sys.exit('floorplan: %s holds no rows' % path)
    return rows


def plan_spares(rows, summary, widths, radius, min_pitch):
    """Groups on the placed rows, so that every point of a row lies within the radius of a group centre."""
    import numpy as np

    # Every row place from the lowest row to the highest, also where macros
    # span the core and leave no row, so that row indices measure height.
    present = sorted({y for y, _, _, _ in rows})
    row_ys = [round(present[0] + k * ROW_HEIGHT, 3)
              for k in range(int(round((present[-1] - present[0]) / ROW_HEIGHT)) + 1)]
    index = {y: k for k, y in enumerate(row_ys)}
    for y in present:
        if round(y, 3) not in index:
            sys.exit('floorplan: the row at %.3f is off the row grid' % y)
    index.update({y: index[round(y, 3)] for y in present})
    segments = [[] for _ in row_ys]
    orients = [None] * len(row_ys)
    for y, x0, x1, orient in rows:
        segments[index[y]].append((x0, x1))
        orients[index[y]] = orient
    core_x0, core_y0, core_x1, core_y1 = summary['core_um']
    xs = np.arange(core_x0 + SPARE_SAMPLE_X / 2, core_x1, SPARE_SAMPLE_X)

    # Row points, and the places where a group's two rows hold its widest row.
    row_width = [sum(widths[m] for _, m, r in SPARE_GROUP if r == part) for part in (0, 1)]
    half = max(row_width) / 2 + SITE_WIDTH
    points = np.zeros((len(row_ys), len(xs)), bool)
    fits = np.zeros((len(row_ys), len(xs)), bool)
    for k, spans in enumerate(segments):
        for x0, x1 in spans:
            points[k] |= (xs >= x0) & (xs < x1)
            fits[k] |= (xs - half >= x0) & (xs + half <= x1)
    legal = np.zeros_like(fits)
    legal[:-1] = fits[:-1] & fits[1:]

    # A group centred on the top edge of row r reaches the centre of row k
    # across |k - r - 0.5| rows.
    reach_x = int(radius // SPARE_SAMPLE_X)
    reach_rows = int(radius // ROW_HEIGHT) + 1
    dx = np.arange(-reach_x, reach_x + 1) * SPARE_SAMPLE_X
    dr = np.arange(-reach_rows, reach_rows + 2)
    dy = np.abs(dr - 0.5) * ROW_HEIGHT
    kernel = (np.abs(dy)[:, None] + np.abs(dx)[None, :] <= radius).astype(float)

    shape = (len(row_ys) + kernel.shape[0], len(xs) + kernel.shape[1])
    kernel_fft = np.fft.rfft2(kernel[::-1, ::-1], shape)

    def reach_counts(mask):
        full = np.fft.irfft2(np.fft.rfft2(mask.astype(float), shape) * kernel_fft, shape)
        top, left = kernel.shape[0] - 1 - (reach_rows + 1), reach_x
        return np.rint(full[top:top + len(row_ys), left:left + len(xs)])

    def cover(mask, r, i):
        k0, k1 = max(0, r - reach_rows), min(len(row_ys), r + reach_rows + 2)
        ks = np.arange(k0, k1)
        dist_y = np.abs(ks - r - 0.5) * ROW_HEIGHT
        dist = dist_y[:, None] + np.abs(xs - xs[i])[None, :]
        mask[k0:k1] &= dist > radius

    def nearest_legal(x, y):
        rs, is_ = np.nonzero(legal)
        cost = np.abs(xs[is_] - x) + np.abs(np.array(row_ys)[rs] + ROW_HEIGHT - y)
        best = int(np.argmin(cost))
        return rs[best], is_[best]

    # Places where fixes are likeliest: the register port's gap at the north
    # edge, the test pins at the south edge and the report port on the east.
    pins = summary['pin_regions']
    top = pins['top']
    bottom = pins['bottom']
    right = pins['right']
    forced = [
        ('register port', (top['from_um'] + top['to_um']) / 2, core_y1),
        ('test pins', (bottom['from_um'] + bottom['to_um']) / 2, core_y0),
        ('report port', core_x1, (right['from_um'] + right['to_um']) / 2),
    ]
    uncovered = points.copy()
    chosen = []
    for reason, x, y in forced:
        r, i = nearest_legal(x, y)
        chosen.append((r, i, reason))
        cover(uncovered, r, i)
        legal[max(0, r - 2):r + 3, np.abs(xs - xs[i]) < 2 * half] = False

    # LINES ALONG THE CHANNELS
    # A channel is a run of rows that span the core. It gets as many lines as
    # keep the pitch along a line at SPARE_MIN_PITCH or more, each line in the
    # middle of its share of the channel. Every line has a group at the x
    # centre of each band gap beside the channel, and the stretches between
    # are split evenly at that pitch or less, with the end groups within half
    # a pitch of the core edge.
    full = [len(spans) == 1 and spans[0][0] <= core_x0 + 1 and spans[0][1] >= core_x1 - 1 for spans in segments]
    channels = []
    k = 0
    while k < len(row_ys):
        if full[k]:
            start = k
            while k < len(row_ys) and full[k]:
                k += 1
            channels.append((start, k - 1))
        else:
            k += 1
    if len(channels) != 3:
        sys.exit('floorplan: %d channels of full rows, the spare lines expect 3' % len(channels))
    for first, last in channels:
        height = (last - first + 1) * ROW_HEIGHT
        lines = 1
        while 2 * (radius - height / (2 * lines)) < min_pitch:
            lines += 1
        pitch = 2 * (radius - height / (2 * lines))
        anchors = set()
        for k in (first - 1, last + 1):
            if 0 <= k < len(row_ys):
                for x0, x1 in segments[k]:
                    if x1 - x0 < 2 * radius / 3:
                        anchors.add(round((x0 + x1) / 2, 3))
        anchors = sorted(anchors)
        places = list(anchors)
        ends = [core_x0] + anchors + [core_x1]
        for a, b in zip(ends[:-1], ends[1:]):
            if a == core_x0 or b == core_x1:
                length = b - a - pitch / 2
                count = max(0, math.ceil(length / pitch - 1e-9))
                if count:
                    step = length / count
                    places += [b - step * n for n in range(1, count + 1)] if a == core_x0 else \
                              [a + step * n for n in range(1, count + 1)]
            else:
                count = math.ceil((b - a) / pitch - 1e-9)
                places += [a + (b - a) * n / count for n in range(1, count)]
        for line in range(lines):
            y = row_ys[first] + height * (line + 0.5) / lines
            for x in sorted(places):
                r, i = nearest_legal(x, y)
                if not legal[r, i]:
                    continue
                chosen.append((r, i, 'channel line'))
                cover(uncovered, r, i)
                legal[max(0, r - 2):r + 3, np.abs(xs - xs[i]) < 2 * half] = False

    # Greedy cover of the rest: each new group where it brings the most
    # uncovered row points within reach.
    while uncovered.any():
        counts = reach_counts(uncovered)
        counts[~legal] = -1
        r, i = np.unravel_index(int(np.argmax(counts)), counts.shape)
        if counts[r, i] <= 0:
            sys.exit('floorplan: %d row points out of reach of any legal group place' % int(uncovered.sum()))
        chosen.append((r, i, 'cover'))
        cover(uncovered, r, i)
        legal[max(0, r - 2):r + 3, np.abs(xs - xs[i]) < 2 * half] = False

    # Names run from south-west to north-east.
    chosen.sort(key=lambda item: (row_ys[item[0]], xs[item[1]]))
    groups = []
    for number, (r, i, reason) in enumerate(chosen):
        name = 'g%02d' % number
        centre_x = xs[i]
        cells = []
        for part in (0, 1):
            k = r + part
            x = snap(core_x0 + math.floor((centre_x - row_width[part] / 2 - core_x0) / SITE_WIDTH) * SITE_WIDTH)
            for cell, master, row in SPARE_GROUP:
                if row != part:
                    continue
                cells.append({'instance': 'spare_%s_%s' % (name, cell), 'master': master,
                              'x': x, 'y': row_ys[k], 'orient': orients[k]})
                x = snap(x + widths[master])
        ties = {'spare_%s_%s' % (name, tie): ['spare_%s_%s' % (name, load) for load in loads]
                for tie, loads in SPARE_TIES.items()}
        groups.append({'group': name, 'reason': reason, 'x': round(float(centre_x), 3),
                       'y': round(row_ys[r] + ROW_HEIGHT, 3), 'cells': cells, 'ties': ties})

    # Reach of the groups over every row point, as placed.
    centres = np.array([[g['x'], g['y']] for g in groups])
    worst = 0.0
    for k, y in enumerate(row_ys):
        if not points[k].any():
            continue
        px = xs[points[k]]
        dist = np.abs(px[:, None] - centres[None, :, 0]) + np.abs(y + ROW_HEIGHT / 2 - centres[None, :, 1])
        worst = max(worst, float(dist.min(axis=1).max()))
    return groups, worst


def write_spares(groups, path):
    lines = ['# Generated by flow/floorplan.py from the placed rows; do not edit.', '',
             '# SPARE CELLS', 'set SPARE_CELLS {']
    for group in groups:
        for cell in group['cells']:
            lines.append('  %s %s %.3f %.3f %s' % (cell['instance'], cell['master'], cell['x'], cell['y'], cell['orient']))
    lines.append('}')
    lines.append('')
    lines.append('# TIES')
    lines.append('set SPARE_TIES {')
    for group in groups:
        for tie, loads in group['ties'].items():
            lines.append('  %s {%s}' % (tie, ' '.join(loads)))
    lines.append('}')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser(description='Floorplan commands of amur_acq from its netlist.')
    parser.add_argument('netlist', nargs='?')
    parser.add_argument('--top', default='amur_acq')
    parser.add_argument('--settings', default=os.path.join(os.path.dirname(os.path.abspath(__file__)), 'settings.tcl'))
    parser.add_argument('--output', required=True, help='Tcl file to write')
    parser.add_argument('--summary', help='JSON file with the derived figures')
    parser.add_argument('--estimate', action='store_true', help='size the core from CELL_AREA_ESTIMATE, not the netlist')
    parser.add_argument('--spares', metavar='ROWS', help='place the spare groups on these rows (x0 y x1 orient a line), '
                        'with the outline from --summary, and write their commands to --output')
    parser.add_argument('--spare-summary', help='JSON file with the spare groups')
    args = parser.parse_args()

    settings = read_settings(args.settings)
    if args.spares:
        if not args.summary or not args.spare_summary:
            sys.exit('floorplan: --spares needs --summary and --spare-summary')
        summary = json.load(open(args.summary))
        masters = sorted({master for _, master, _ in SPARE_GROUP})
        widths = read_cell_widths(settings['SC_LEF'], masters)
        radius = float(settings['SPARE_PLAN_RADIUS'])
        groups, worst = plan_spares(read_rows(args.spares), summary, widths, radius,
                                    float(settings['SPARE_MIN_PITCH']))
        write_spares(groups, args.output)
        with open(args.spare_summary, 'w') as handle:
            json.dump({'plan_radius_um': radius, 'reach_limit_um': float(settings['SPARE_REACH']),
                       'worst_row_point_um': round(worst, 2), 'groups': groups}, handle, indent=1)
        cells = sum(len(group['cells']) for group in groups)
        print('floorplan: %d spare groups, %d cells, every row point within %.1f um of a group' % (
            len(groups), cells, worst))
        return
    if not args.netlist:
        sys.exit('floorplan: a netlist is needed')
    lef_paths = settings['ADDITIONAL_LEFS'].split()
    lefs = dict(read_macro_lef(path) for path in lef_paths)
    areas = read_liberty_areas(settings['SLOW_LIB_FILES'].split()[:1])

    leaves = flatten(parse_netlist(args.netlist), args.top)
    macros = find_macros(leaves, set(lefs))
    cells = [master for master, _ in leaves if master not in lefs]
    unknown = sorted({master for master in cells if master not in areas})
    if unknown:
        sys.exit('floorplan: cells without a Liberty area: %s' % ' '.join(unknown[:10]))
    cell_area = sum(areas[master] for master in cells)

    # Scan swaps every plain flop for the scan flop, and the tree and repairs add a share.
    scan_area = areas[settings['SCAN_FLOP_CELL']]
    flops = [master for master in cells if re.match(r'sg13g2_dfrbp', master)]
    scan_delta = sum(max(0.0, scan_area - areas[master]) for master in flops)
    if not args.estimate:
        planned = (cell_area + scan_delta) * (1 + float(settings['CTS_AREA_ALLOWANCE']))
        basis = 'netlist'
    else:
        planned = float(settings['CELL_AREA_ESTIMATE'])
        basis = 'estimate'

    layout = plan(settings, lefs, macros, cell_area, planned)
    layout['pin_places'] = place_pins(layout, read_pin_order(settings['PIN_ORDER']), settings)
    write_tcl(args.output, layout, macros)

    die = layout['die']
    core = layout['core']
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    summary = {
        'cell_area_basis': basis,
        'synthesized_cell_area_um2': round(cell_area, 1),
        'cells': len(cells),
        'flops': len(flops),
        'scan_allowance_um2': round(scan_delta, 1),
        'planned_cell_area_um2': round(planned, 1),
        'macro_area_um2': round(layout['macro_area'], 1),
        'die_um': [die[2] - die[0], die[3] - die[1]],
        'core_um': list(core),
        'core_area_um2': round(core_area, 1),
        'planned_utilization_pct': round(100 * (layout['macro_area'] + planned) / core_area, 2),
        'band_gap_um': round(layout['band_gap'], 2),
        'pin_regions': {edge: {'patterns': patterns, 'from_um': round(begin, 3), 'to_um': round(end, 3)}
                        for edge, (patterns, begin, end) in layout['pins'].items()},
        'register_gap_um': round(layout['centre_gap'], 2),
        'channels_um': {name: round(value, 1) for name, value in layout['channels'].items()},
        'channel_y_um': {'north': [round(v, 3) for v in layout['north_channel']],
                         'central': [round(v, 3) for v in layout['central_channel']],
                         'south': [round(v, 3) for v in layout['south_channel']]},
        'macros': {slot: {'name': macros[slot]['name'], 'master': macros[slot]['master'],
                          'x': place[0], 'y': place[1], 'orient': place[2]}
                   for slot, place in layout['place'].items()},
    }
    if args.summary:
        with open(args.summary, 'w') as handle:
            json.dump(summary, handle, indent=2)
    print('floorplan: die %.2f x %.2f um, core %.1f um2, planned utilization %.2f%% (%s cell area %.0f um2)' % (
        summary['die_um'][0], summary['die_um'][1], core_area, summary['planned_utilization_pct'], basis, planned))


if __name__ == '__main__':
    main()
