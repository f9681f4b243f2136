# usage: drc_windows.py LEF CELL X Y PREFIX DRC_FOLDER.., for the pins of CELL
# whose names start with PREFIX, placed at X, Y (um, orientation N) in spc_top
import glob
import re
import sys

import klayout.db as db

DIE_WIDTH = 447.768
DIE_HEIGHT = 268.38
COLUMNS = 45
ROWS = 27
CUT_LAYERS = (21, 25, 35, 45, 55)


def pin_centres(lef_path, cell, origin_x, origin_y, prefix):
    centres = []
    in_cell = False
    pin = None
    for line in open(lef_path):
        if re.match(r'\s*MACRO\s+' + re.escape(cell) + r'\s*$', line):
            in_cell = True
        elif re.match(r'\s*END\s+' + re.escape(cell) + r'\s*$', line):
            in_cell = False
        if not in_cell:
            continue
        match = re.match(r'\s*PIN\s+(\S+)', line)
        if match:
            pin = match.group(1)
        match = re.match(r'\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)', line)
        if match and pin and pin.startswith(prefix):
            x1, y1, x2, y2 = map(float, match.groups())
            centres.append((pin, origin_x + (x1 + x2) / 2, origin_y + (y1 + y2) / 2))
    return centres


# Sign-off writes each window of a draw as windowN.gds, clipped from the whole
# die, so a window is found from its clipped via shapes on the die's grid of
# 1,215 windows.
def window_cells(folder):
    cells = set()
    for path in glob.glob(folder + '/window*.gds'):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.DBox()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in CUT_LAYERS:
                box += top.dbbox_per_layer(index)
        if not box.empty():
            cells.add((int(box.center().x / (DIE_WIDTH / COLUMNS)), int(box.center().y / (DIE_HEIGHT / ROWS))))
    return cells


def main():
    lef_path, cell, origin_x, origin_y, prefix = sys.argv[1:6]
    centres = pin_centres(lef_path, cell, float(origin_x), float(origin_y), prefix)
    names = {centre[0] for centre in centres}
    if not names:
        print(f"FAIL no pin of {cell} starts with {prefix}")
        return 1
    for folder in sys.argv[6:]:
        cells = window_cells(folder)
        if not cells:
            print(f"FAIL {folder}: no window found")
            return 1
        inside = {name for name, x, y in centres
                  if (int(x / (DIE_WIDTH / COLUMNS)), int(y / (DIE_HEIGHT / ROWS))) in cells}
        print(f"{folder}: {len(cells)} windows, {len(inside)} of {len(names)} {prefix}* pins of {cell} inside one")
    return 0


if __name__ == '__main__':
    sys.exit(main())
