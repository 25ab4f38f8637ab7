import os
import re
import sys

import pya

top_name = os.environ['TOP']
def_file = os.environ['STAGE_INPUT']
output = os.path.join(os.environ['STAGE_DIR'], top_name + '.gds')
kit = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2')
map_file = os.path.join(kit, 'libs.tech', 'klayout', 'tech', 'sg13g2.map')
lefs = [os.environ['TECH_LEF'], os.environ['CELL_LEF']] + os.environ['MACRO_LEFS'].split()

# CELL LAYOUTS
# The kit's standard cells, and the GDS beside each macro's LEF.
layouts = [os.path.join(kit, 'libs.ref', 'sg13g2_stdcell', 'gds', 'sg13g2_stdcell.gds')]
for lef in os.environ['MACRO_LEFS'].split():
    name = os.path.splitext(os.path.basename(lef))[0]
    layouts.append(os.path.join(os.path.dirname(os.path.dirname(lef)), 'gds', name + '.gds'))

masters = set()
for lef in lefs:
    with open(lef) as handle:
        masters.update(re.findall(r'^\s*MACRO\s+(\S+)', handle.read(), re.M))

# DEF
# Wires, vias and pins go to the drawing datatype, pins also to the pin
# datatype with their labels, as the kit's layer map gives them.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.map_file = map_file
config.read_lef_with_def = True
config.produce_cell_outlines = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit('gds: %s has no cell %s' % (def_file, top_name))

# MERGE
# The cells that the DEF took from LEF are emptied, and the kit's GDS fills
# them by name.
used = {}
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in masters:
        cell.clear()
        used[cell.name] = index
for path in layouts:
    if not os.path.exists(path):
        sys.exit('gds: no layout %s' % path)
    layout.read(path)
empty = sorted(name for name, index in used.items() if layout.cell(index).is_empty())
if empty:
    sys.exit('gds: no layout for %s' % ' '.join(empty))

# The design's own cell is the only top cell written.
save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(output, save)
print('gds: %s, %d cells from the kit, %d placed' % (output, len(used), sum(1 for _ in top.each_inst())))
