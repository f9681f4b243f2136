# Compares the shapes and placements that a cell holds itself, not those of
# the cells that it places, in two GDS files: an ECO's merged GDS against
# the release's, whose top layout the ECO must leave as it is. Every layer
# is compared by area (XOR), and the placements by cell name and
# transformation. Exits 1 on any difference, a missing cell or an empty
# comparison.
# usage: frozen_top.py START_GDS FINAL_GDS CELL
import sys

import klayout.db as db


def own_content(path, cell_name):
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(cell_name)
    if cell is None:
        sys.exit(f"FAIL {path}: no cell {cell_name}")
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(cell.shapes(index))
        if not region.is_empty():
            shapes[(info.layer, info.datatype)] = region
    placements = sorted(
        (layout.cell(inst.cell_index).name, str(inst.dcplx_trans), inst.size())
        for inst in cell.each_inst())
    return layout.dbu, shapes, placements


start_path, final_path, cell_name = sys.argv[1:4]
start_dbu, start_shapes, start_placements = own_content(start_path, cell_name)
final_dbu, final_shapes, final_placements = own_content(final_path, cell_name)
failures = 0
if start_dbu != final_dbu:
    print(f"FAIL database unit {start_dbu} against {final_dbu}")
    failures += 1
if not start_shapes or not start_placements:
    print(f"FAIL {cell_name} of {start_path} holds no shapes or no placements")
    failures += 1
for layer in sorted(set(start_shapes) | set(final_shapes)):
    start = start_shapes.get(layer, db.Region())
    final = final_shapes.get(layer, db.Region())
    difference = start ^ final
    if not difference.is_empty():
        print(f"FAIL layer {layer[0]}/{layer[1]}: {difference.count()} differing polygons, "
              f"area {difference.area() * start_dbu * start_dbu:.4f} um2")
        failures += 1
if start_placements != final_placements:
    print(f"FAIL placements: {len(start_placements)} in {start_path}, {len(final_placements)} in {final_path}, "
          f"{len(set(start_placements) ^ set(final_placements))} not in both")
    failures += 1
if failures:
    print(f"FROZEN FAIL {cell_name}: {failures} differences")
    sys.exit(1)
print(f"FROZEN PASS {cell_name}: {len(start_shapes)} layers and {len(start_placements)} placements unchanged")
