# ============================================================================
# drc_windows.py: windows of 10 um that sign-off's DRC draws cover
# ============================================================================

import glob
import math
import os
import sys

import klayout.db as db

# Sign-off cuts the die into a grid of 19 x 19 windows (361 of about 10 um)
# and writes each drawn window as a GDS of the shapes that touch it, wires cut
# to the window with a small halo but cells and some supply straps whole. On
# each axis the window is therefore found from the union of the extents of
# the layers that span no more than a window and its halo, and the die from
# its boundary layer.
GRID = 19
BOUNDARY_LAYER = (235, 0)
HALO_UM = 1.0


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    boxes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        box = db.Region(top.begin_shapes_rec(index)).bbox()
        if box.empty():
            continue
        if (info.layer, info.datatype) == BOUNDARY_LAYER:
            die = box
        else:
            boxes.append(box)
    if die is None or not boxes:
        raise SystemExit(f"{path}: no die boundary or no shape")
    window = []
    for low, high, size, origin in ((lambda b: b.left, lambda b: b.right, die.width(), die.left),
                                    (lambda b: b.bottom, lambda b: b.top, die.height(), die.bottom)):
        span = size / GRID + 2 * HALO_UM / layout.dbu
        cut = [box for box in boxes if high(box) - low(box) <= span]
        if not cut:
            raise SystemExit(f"{path}: no layer cut to the window")
        centre = (min(low(box) for box in cut) + max(high(box) for box in cut)) / 2
        index = math.floor((centre - origin) * GRID / size)
        if not 0 <= index < GRID:
            raise SystemExit(f"{path}: window outside the die")
        window.append(index)
    return tuple(window)


covered = {}
for folder in sys.argv[1:]:
    files = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not files:
        raise SystemExit(f"{folder}: no DRC window")
    windows = {window_of(path) for path in files}
    if len(windows) != len(files):
        raise SystemExit(f"{folder}: {len(files)} files map to {len(windows)} windows")
    new = windows - set(covered)
    for window in windows:
        covered.setdefault(window, folder)
    print(f"{folder}: {len(files)} windows, {len(new)} new, {len(covered)} in all")

print(f"covered {len(covered)} of {GRID * GRID} windows")

# With DRC_MISSING set, the windows never drawn are written there, one
# "column row" a line, counted from the die's lower left corner.
if os.environ.get("DRC_MISSING"):
    with open(os.environ["DRC_MISSING"], "w") as output:
        for column in range(GRID):
            for row in range(GRID):
                if (column, row) not in covered:
                    output.write(f"{column} {row}\n")
