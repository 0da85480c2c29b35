# Count of the DRC windows that sign-off draws cover
# Each argument is a run folder of the sign-off command's DRC check. Every drawn window file is placed
# on the die's 21 by 21 grid by the median centre of its shapes, so the count is an estimate. With a
# DEF and the macros' abstracts, the windows never drawn are split into those wholly over macros and the rest.
import argparse
import glob
import re
import statistics
import sys

import klayout.db as db

DIE_UM = 203.04
GRID = 21
STEP_UM = DIE_UM / GRID
# Sample this many shapes of each layer, enough to place a window
SHAPES_PER_LAYER = 2000


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    xs, ys = [], []
    for layer in layout.layer_indexes():
        for count, shape in enumerate(top.shapes(layer).each()):
            if count >= SHAPES_PER_LAYER:
                break
            box = shape.dbbox()
            # Skip rails and straps that run past the window
            if box.width() > 3 * STEP_UM or box.height() > 3 * STEP_UM:
                continue
            xs.append(box.center().x)
            ys.append(box.center().y)
    if not xs:
        sys.exit(f"drc_window_count: FAIL, no shape to place {path}")
    return int(statistics.median(xs) // STEP_UM), int(statistics.median(ys) // STEP_UM)


def macro_boxes(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    boxes = []
    units = None
    with open(def_path) as layout:
        for line in layout:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if match and match.group(2) in sizes:
                width, height = sizes[match.group(2)]
                if match.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                left, bottom = float(match.group(3)) / units, float(match.group(4)) / units
                boxes.append((left, bottom, left + width, bottom + height))
            if line.startswith("END COMPONENTS"):
                break
    if not boxes:
        sys.exit(f"drc_window_count: FAIL, no macro found in {def_path}")
    return boxes


def over_macros(column, row, boxes):
    # Sample the window on a fine grid; every point must lie in some macro
    for i in range(11):
        for j in range(11):
            x = (column + i / 10) * STEP_UM
            y = (row + j / 10) * STEP_UM
            if not any(left <= x <= right and bottom <= y <= top for left, bottom, right, top in boxes):
                return False
    return True


parser = argparse.ArgumentParser()
parser.add_argument("folders", nargs="+")
parser.add_argument("--def", dest="def_file")
parser.add_argument("--lef", nargs="*", default=[])
parser.add_argument("--box", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                    help="also count the windows that touch this box in um, such as a change's cells")
arguments = parser.parse_args()

covered = set()
for folder in arguments.folders:
    files = sorted(glob.glob(f"{folder}/drc/window*.gds"))
    if not files:
        sys.exit(f"drc_window_count: FAIL, no window files in {folder}/drc")
    windows = {window_of(path) for path in files}
    covered |= windows
    print(f"drc_window_count: {folder}: {len(files)} files, {len(windows)} windows, {len(covered)} in all so far",
          flush=True)
print(f"drc_window_count: {len(covered)} of {GRID * GRID} windows")
if arguments.def_file:
    boxes = macro_boxes(arguments.def_file, arguments.lef)
    missed = [(column, row) for column in range(GRID) for row in range(GRID) if (column, row) not in covered]
    hidden = [window for window in missed if over_macros(*window, boxes)]
    print(f"drc_window_count: {len(missed)} windows never drawn, {len(hidden)} of them wholly over the {len(boxes)} macros")
if arguments.box:
    x0, y0, x1, y1 = arguments.box
    inside = [(column, row) for column in range(GRID) for row in range(GRID)
              if column * STEP_UM < x1 and (column + 1) * STEP_UM > x0 and row * STEP_UM < y1 and (row + 1) * STEP_UM > y0]
    drawn = [window for window in inside if window in covered]
    print(f"drc_window_count: {len(drawn)} of the {len(inside)} windows that touch {x0:g} {y0:g} {x1:g} {y1:g} were drawn")
