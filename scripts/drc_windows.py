#!/usr/bin/env python3
"""Which of the die's DRC windows the seeded deck runs drew, alone and together."""
import argparse
import glob
import os
import sys

import klayout.db as db

# The deck cuts the die into windows of 10 um, 26 columns by 17 rows here. A window is placed in the grid
# by the centre of its gate shapes, since its cells and rails reach past its edges.
COLUMNS = 26
ROWS = 17
GATE_LAYER = 7


def windows(run_folder, width, height):
    files = sorted(glob.glob(os.path.join(run_folder, "drc", "window*.gds")))
    if not files:
        sys.exit(f"FAIL: {run_folder} has no window GDS")
    cells = set()
    for name in files:
        layout = db.Layout()
        layout.read(name)
        top = layout.top_cell()
        gate = [index for index in layout.layer_indexes() if layout.get_info(index).layer == GATE_LAYER]
        if not gate or top.dbbox_per_layer(gate[0]).empty():
            sys.exit(f"FAIL: {name} has no gate shapes")
        centre = top.dbbox_per_layer(gate[0]).center()
        cells.add((int(centre.x / (width / COLUMNS)), int(centre.y / (height / ROWS))))
    if len(cells) != len(files):
        sys.exit(f"FAIL: {run_folder}: {len(files)} windows fall on {len(cells)} grid cells")
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    union = set()
    for run in args.runs:
        cells = windows(run, *args.die)
        print(f"{os.path.basename(run.rstrip('/'))}: {len(cells)} windows, {len(cells - union)} not drawn before")
        union |= cells
    print(f"together: {len(union)} of {COLUMNS * ROWS} windows")
    for row in reversed(range(ROWS)):
        print("".join("#" if (column, row) in union else "." for column in range(COLUMNS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
