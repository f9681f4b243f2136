import os
import re
import sys

import pya

# klayout -zz -r flow/common/gds.py -rd def_file=DEF -rd top=TOP -rd out=GDS
#   -rd platform=DIR -rd lefs="LEF ..." -rd cells="GDS ..." -rd allow_empty=REGEX
#   -rd blocks="NAME=GDS ..."
# Macros whose pattern is allow_empty have no layout in the kit and stay
# empty cells, which sign-off takes as black boxes. Blocks are hardened
# partitions, each taken from its own GDS.

tech = pya.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefdef = options.lefdef_config

# LEF files by absolute path: the technology file's paths count from the
# DEF's folder, and vias are lost without a warning where they miss
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)

# cells from the LEF views are emptied and take their layout from the kit;
# via cells stay
masters = set()
for path in lefs.split():
    with open(path) as lef:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()
for path in cells.split():
    layout.read(path)

# A block's cells other than the LEF masters are renamed after the block,
# so that its vias cannot merge with the top's; the masters and the
# block's emptied cell are then overwritten by its copies.
for entry in blocks.split():
    name, path = entry.split("=", 1)
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    for cell in block.each_cell():
        if cell.cell_index() == block_top.cell_index():
            continue
        if cell.name not in masters:
            cell.name = f"{name}_{cell.name}"
    block_top.name = name
    renamed = f"{out}.{name}.gds"
    block.write(renamed)
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(renamed, block_options)
    os.remove(renamed)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

errors = 0
empty_allowed = re.compile(allow_empty)
for cell in result.each_cell():
    if cell.name == top or not cell.is_empty():
        continue
    if empty_allowed.fullmatch(cell.name):
        print(f"gds: {cell.name} has no layout, left empty")
    else:
        print(f"gds: {cell.name} has no layout")
        errors += 1
for cell in result.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: {cell.name} is placed nowhere")
        errors += 1

if errors:
    sys.exit(1)
result.write(out)
print(f"gds: wrote {out}, {result.cells()} cells")
