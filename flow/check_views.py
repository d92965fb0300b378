#!/usr/bin/env python3
"""Checks the hand-off views of one revision."""
import argparse
import os
import re
import sys

CORNERS = ("ss", "tt", "ff")
# The monitor's square at the die's south-east corner, which the abstract must leave open.
KEEPOUT = 15.0
MODES = ("func", "shift")


def first_values(text, timing_type):
    """First table entry of cell_rise in each arc of this type, by pin."""
    values = {}
    for pin, body in re.findall(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        for arc in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            if f"timing_type : {timing_type};" not in arc:
                continue
            table = re.search(r'cell_rise\(\w+\) \{\s*values\("([-0-9.]+)', arc)
            if table:
                values.setdefault(pin, float(table.group(1)))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--top", default="onega_cs")
    args = parser.parse_args()
    top = args.top
    failures = []

    # FILES
    names = [f"{top}.gds", f"{top}.v", f"{top}.lef", f"{top}.pins.csv"]
    names += [f"{top}_{corner}.lib" for corner in CORNERS] + [f"{top}_{corner}.spef" for corner in CORNERS]
    names += [f"{top}_{mode}.sdc" for mode in MODES]
    for name in names:
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            failures.append(f"{name} is missing or empty")
    if failures:
        for failure in failures:
            print(f"FAIL: {failure}")
        return 1

    def read(name):
        with open(os.path.join(args.folder, name)) as handle:
            return handle.read()

    # STAMPS
    for name in [f"{top}.lef"] + [f"{top}_{corner}.lib" for corner in CORNERS]:
        head = read(name).split("\n", 1)[0]
        if "make handoff" not in head or "generated-by" in head:
            failures.append(f"{name} does not begin with its make target: {head}")

    # ABSTRACT
    lef = read(f"{top}.lef")
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", lef)
    lef_pins = set(re.findall(r"^  PIN (\S+)", lef, re.M))
    rows = [line.split(",") for line in read(f"{top}.pins.csv").splitlines()[2:]]
    csv_pins = {row[0] for row in rows}
    if not size:
        failures.append("the abstract has no SIZE")
    if lef_pins != csv_pins:
        failures.append(f"abstract and pin order differ in {sorted(lef_pins ^ csv_pins)[:5]}")
    # Keep-out: no PIN or OBS rectangle of the abstract on any layer may reach into the square.
    if size:
        width = float(size.group(1))
        square = (width - KEEPOUT, 0.0, width, KEEPOUT)
        layer = None
        inside = []
        for line in lef.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                if x1 < square[2] - 1e-3 and x2 > square[0] + 1e-3 and y1 < square[3] - 1e-3 and y2 > square[1] + 1e-3:
                    inside.append(f"{layer} ({x1}, {y1}) ({x2}, {y2})")
            elif words[:1] in (["POLYGON"], ["PATH"]):
                failures.append(f"the abstract has a {words[0]} shape, which this check does not read")
        if inside:
            failures.append(f"the abstract has {len(inside)} shapes in the keep-out, first {inside[0]}")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        block = re.search(rf"^  PIN {net}\n(.*?)^  END {net}", lef, re.S | re.M)
        if not block or f"USE {use} ;" not in block.group(1) or "LAYER M7 ;" not in block.group(1):
            failures.append(f"the abstract has no {use.lower()} pin {net} on M7")

    # TIMING MODELS
    # Each corner is written in a session of its own. Where a view took another corner's clock to
    # output, two corners would give the same figures.
    delays = {}
    for corner in CORNERS:
        text = read(f"{top}_{corner}.lib")
        if not re.search(rf'library \({top}_{corner}\)', text) or f'cell ("{top}")' not in text:
            failures.append(f"{top}_{corner}.lib lacks library {top}_{corner} or cell {top}")
        delays[corner] = first_values(text, "rising_edge")
        if not delays[corner]:
            failures.append(f"{top}_{corner}.lib has no clock to output arc")
    if not failures:
        outputs = sorted(set.intersection(*(set(delays[corner]) for corner in CORNERS)))
        for slow, fast in (("ss", "tt"), ("tt", "ff")):
            same = [pin for pin in outputs if delays[fast][pin] >= delays[slow][pin]]
            if same:
                failures.append(f"clock to output at {fast} is not below {slow} on {len(same)} of "
                                f"{len(outputs)} outputs, first {same[0]} ({delays[slow][same[0]]} ps, "
                                f"{delays[fast][same[0]]} ps)")
        for corner in CORNERS:
            mean = sum(delays[corner][pin] for pin in outputs) / len(outputs)
            print(f"{corner}: clock to output {mean:.1f} ps mean over {len(outputs)} outputs")

    for failure in failures:
        print(f"FAIL: {failure}")
    if not failures:
        print(f"views of {args.folder}: pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
