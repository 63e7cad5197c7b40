#!/usr/bin/env python3
# ============================================================================
# drc_missing.py: where the DRC windows that no draw covered lie
# ============================================================================
#
# Usage: drc_missing.py MISSING DEF CHANGED_NETS
# MISSING lists "column row" of each window never drawn (drc_windows.py with
# DRC_MISSING set), DEF is the final layout and CHANGED_NETS the patch's
# changed nets. Each window is classed as overlapping an SRAM, lying on the
# die's edge, both, or elsewhere, and the windows that hold a pin of a
# changed net are named, since the router's check in the route stage is the
# only rule check there.

import re
import sys

GRID = 19


def main():
    missing_path, def_path, changed_path = sys.argv[1:4]
    with open(missing_path) as source:
        missing = [tuple(int(value) for value in line.split()) for line in source if line.strip()]
    with open(changed_path) as source:
        changed = {line.strip() for line in source if line.strip()}
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    width, height = die[2] - die[0], die[3] - die[1]
    macro_size = (None, None)
    lef = open(sys.argv[4]).read() if len(sys.argv) > 4 else ""
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+)", lef)
    if not size:
        raise SystemExit("drc_missing: no macro size in the LEF")
    macro_size = (float(size.group(1)) * units, float(size.group(2)) * units)
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        places[name] = (master, int(x), int(y), orient)
    srams = []
    for name, (master, x, y, orient) in places.items():
        if master.startswith("fakeram"):
            w, h = macro_size if orient in ("N", "S", "FN", "FS") else macro_size[::-1]
            srams.append((x, y, x + w, y + h))
    if len(srams) != 10:
        raise SystemExit("drc_missing: %d SRAMs found, expected 10" % len(srams))
    # pins of the changed nets: their cells' places
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    patch_cells = set()
    for block in nets.split("\n    - ")[1:]:
        name = block.split()[0]
        if name in changed:
            patch_cells |= {cell for cell, pin in re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])}
    patch_points = [places[cell][1:3] for cell in patch_cells if cell in places]

    counts = {"SRAM": 0, "edge": 0, "both": 0, "elsewhere": 0}
    with_patch = []
    for column, row in missing:
        x0 = die[0] + width * column / GRID
        x1 = die[0] + width * (column + 1) / GRID
        y0 = die[1] + height * row / GRID
        y1 = die[1] + height * (row + 1) / GRID
        sram = any(a < x1 and c > x0 and b < y1 and d > y0 for a, b, c, d in srams)
        edge = column in (0, GRID - 1) or row in (0, GRID - 1)
        kind = "both" if sram and edge else "SRAM" if sram else "edge" if edge else "elsewhere"
        counts[kind] += 1
        if any(x0 <= x < x1 and y0 <= y < y1 for x, y in patch_points):
            with_patch.append("%d %d (%.1f-%.1f, %.1f-%.1f um, %s)" % (
                column, row, x0 / units, x1 / units, y0 / units, y1 / units, kind))
    print("drc_missing: %d windows never drawn: %d overlap an SRAM, %d lie on the die's edge, "
          "%d both, %d elsewhere" % (len(missing), counts["SRAM"], counts["edge"], counts["both"],
                                     counts["elsewhere"]))
    print("drc_missing: %d of them hold a cell of a changed net%s" % (
        len(with_patch), (": " + "; ".join(with_patch)) if with_patch else ""))


if __name__ == "__main__":
    main()
