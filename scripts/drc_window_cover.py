#!/usr/bin/env python3
"""How many of a list of cells lie in the windows that sign-off's drc check drew.

The drc check clips the layout into windows (windowN.gds in its folder) and runs the deck on each.
A window's extent is taken as the bounding box of its shapes on GDS layer 1/0, which only cells
draw; a window without such shapes stops the script. A cell counts as covered when its placement
origin in the DEF lies inside a window. Fill and decap cells in the list are left out.

usage: drc_window_cover.py DRC_FOLDER FINAL_DEF CELL_LIST
"""
import glob
import os
import re
import sys

import klayout.db as db

CELL_LAYER = (1, 0)
SKIP = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def windows(folder):
    boxes = []
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        sys.exit(f"drc_window_cover: FAIL, no window*.gds in {folder}")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        index = layout.find_layer(*CELL_LAYER)
        if index is None:
            sys.exit(f"drc_window_cover: FAIL, {path} has no layer {CELL_LAYER[0]}/{CELL_LAYER[1]}")
        region = db.Region(layout.top_cell().begin_shapes_rec(index))
        if region.is_empty():
            sys.exit(f"drc_window_cover: FAIL, {path} has no shapes on layer {CELL_LAYER[0]}/{CELL_LAYER[1]}")
        boxes.append(region.bbox().to_dtype(layout.dbu))
    return boxes


def placements(def_path, names):
    found = {}
    units = None
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = pattern.match(line)
                if match and match.group(1) in names:
                    found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if units is None:
        sys.exit(f"drc_window_cover: FAIL, no UNITS line in {def_path}")
    return found, units


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    folder, def_path, list_path = sys.argv[1:]
    with open(list_path) as handle:
        names = {line.split()[0] for line in handle if line.strip()}
    if not names:
        sys.exit(f"drc_window_cover: FAIL, {list_path} names no cell")
    found, units = placements(def_path, names)
    missing = names - set(found)
    if missing:
        sys.exit(f"drc_window_cover: FAIL, {len(missing)} listed cells not placed in the DEF, e.g. {sorted(missing)[0]}")
    boxes = windows(folder)
    cells = {name: place for name, place in found.items() if not SKIP.match(place[0])}
    covered = []
    for name, (master, x, y) in sorted(cells.items()):
        point = db.DPoint(x / units, y / units)
        if any(box.contains(point) for box in boxes):
            covered.append((name, master, point))
    print(f"windows: {len(boxes)}")
    print(f"listed cells: {len(names)}, of them fill, decap or tap: {len(names) - len(cells)}")
    print(f"other listed cells: {len(cells)}, in a window: {len(covered)}")
    for name, master, point in covered:
        print(f"  {name} {master} ({point.x:.3f}, {point.y:.3f})")


if __name__ == "__main__":
    main()
