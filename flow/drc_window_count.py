# Count of the DRC windows that sign-off draws cover
# Each argument is a run folder of the sign-off command's DRC check. Every drawn window file is placed
# on the die's 21 by 21 grid by the median centre of its shapes, so the count is an estimate.
import glob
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


covered = set()
for folder in sys.argv[1:]:
    files = sorted(glob.glob(f"{folder}/drc/window*.gds"))
    if not files:
        sys.exit(f"drc_window_count: FAIL, no window files in {folder}/drc")
    windows = {window_of(path) for path in files}
    covered |= windows
    print(f"drc_window_count: {folder}: {len(files)} files, {len(windows)} windows, {len(covered)} in all so far",
          flush=True)
print(f"drc_window_count: {len(covered)} of {GRID * GRID} windows")
