#!/usr/bin/env python3
"""Which of the die's DRC windows the seeded deck runs drew, alone and together."""
import argparse
import glob
import os
import re
import sys

import klayout.db as db

# The deck cuts the die into windows of about 10 um, 26 columns by 17 rows here.
COLUMNS = 26
ROWS = 17
# A window is its tile widened by HALO on every side. It holds whole cells, which reach past it,
# but its vias (V1 to V4, GDS layers 21, 25, 35 and 45) are cut at its edge; 0.6 um was read off
# the runs' window files. A window's vias must fit inside exactly one widened tile.
HALO = 0.6
SLACK = 0.05
CLIPPED_LAYERS = (21, 25, 35, 45)


def windows(run_folder, width, height):
    files = sorted(glob.glob(os.path.join(run_folder, "drc", "window*.gds")))
    if not files:
        sys.exit(f"FAIL: {run_folder} has no window GDS")
    tile_width, tile_height = width / COLUMNS, height / ROWS
    cells = set()
    for name in files:
        layout = db.Layout()
        layout.read(name)
        top = layout.top_cell()
        box = db.DBox()
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in CLIPPED_LAYERS:
                box += top.dbbox_per_layer(index)
        if box.empty():
            sys.exit(f"FAIL: {name} has no shapes on the cut layers")
        # The tiles whose window, the tile widened by HALO, holds every clipped shape.
        found = [(column, row) for column in range(COLUMNS) for row in range(ROWS)
                 if column * tile_width - HALO - SLACK <= box.left and box.right <= (column + 1) * tile_width + HALO + SLACK
                 and row * tile_height - HALO - SLACK <= box.bottom and box.top <= (row + 1) * tile_height + HALO + SLACK]
        if len(found) != 1:
            sys.exit(f"FAIL: {name}: its cut shapes {box} fit {len(found)} windows, not one")
        if found[0] in cells:
            sys.exit(f"FAIL: {run_folder}: two windows on tile {found[0]}")
        cells.add(found[0])
    return cells


def def_sections(path):
    """Components with their places and the routing text of each net, from a DEF."""
    text = open(path).read()
    unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS ")
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                             text[start:text.index("END COMPONENTS", start)], re.M):
        components[match.group(1)] = (match.group(2), int(match.group(3)) / unit, int(match.group(4)) / unit)
    start = text.index("\nNETS ")
    nets = {}
    for statement in text[start:text.index("END NETS", start)].split(";")[:-1]:
        name = re.search(r"^\s*- (\S+)", statement, re.M)
        if name:
            routed = statement.find("+ ROUTED")
            nets[name.group(1)] = statement[routed:] if routed >= 0 else ""
    return unit, components, nets


def touched_windows(base_path, eco_path, width, height):
    """Windows that hold a cell the ECO added, or a wire of a net whose routing it changed."""
    unit, base_components, base_nets = def_sections(base_path)
    _, eco_components, eco_nets = def_sections(eco_path)
    cell = lambda x, y: (min(int(x / (width / COLUMNS)), COLUMNS - 1), min(int(y / (height / ROWS)), ROWS - 1))
    wanted = set()
    added = [name for name, (master, _, _) in eco_components.items()
             if name not in base_components and not master.startswith(("FILLER", "DECAP", "TAPCELL"))]
    for name in added:
        wanted.add(cell(*eco_components[name][1:]))
    changed = [name for name, routing in eco_nets.items() if base_nets.get(name) != routing]
    for name in changed:
        last = None
        for match in re.finditer(r"(NEW|ROUTED) \S+|\( (\S+) (\S+)(?: \S+)? \)", eco_nets[name]):
            if match.group(1):
                last = None
                continue
            x = last[0] if match.group(2) == "*" else int(match.group(2)) / unit
            y = last[1] if match.group(3) == "*" else int(match.group(3)) / unit
            if last is None:
                wanted.add(cell(x, y))
            else:
                # Every window along the straight segment from the last point.
                steps = int(max(abs(x - last[0]), abs(y - last[1])) / 2.0) + 1
                for step in range(steps + 1):
                    wanted.add(cell(last[0] + (x - last[0]) * step / steps, last[1] + (y - last[1]) * step / steps))
            last = (x, y)
    print(f"ECO: {len(added)} logic cells added, {len(changed)} nets routed again, in {len(wanted)} windows")
    return wanted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--touched", nargs=2, metavar=("BASE_DEF", "ECO_DEF"),
                        help="fail unless the runs drew every window that the ECO touched")
    parser.add_argument("--all", action="store_true", help="fail unless the runs drew every window")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    wanted = touched_windows(*args.touched, *args.die) if args.touched else set()
    union = set()
    for run in args.runs:
        cells = windows(run, *args.die)
        print(f"{os.path.basename(run.rstrip('/'))}: {len(cells)} windows, {len(cells - union)} not drawn before")
        union |= cells
    print(f"together: {len(union)} of {COLUMNS * ROWS} windows")
    # '#' drawn, '.' not drawn; with --touched, 'E' a touched window drawn and 'x' one not drawn.
    for row in reversed(range(ROWS)):
        line = ""
        for column in range(COLUMNS):
            drawn = (column, row) in union
            if (column, row) in wanted:
                line += "E" if drawn else "x"
            else:
                line += "#" if drawn else "."
        print(line)
    status = 0
    if args.touched:
        missing = wanted - union
        print(f"touched windows drawn: {len(wanted) - len(missing)} of {len(wanted)}")
        if missing:
            print(f"FAIL: {len(missing)} touched windows not drawn, first {sorted(missing)[:5]} (column, row)")
            status = 1
    if args.all and len(union) < COLUMNS * ROWS:
        print(f"FAIL: {COLUMNS * ROWS - len(union)} windows not drawn")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
