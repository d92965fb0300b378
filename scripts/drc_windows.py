#!/usr/bin/env python3
"""Which of the die's DRC windows the seeded deck runs drew, alone and together."""
import argparse
import glob
import os
import re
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
