#!/usr/bin/env python3
"""Pin order of the block from the PINS section of its DEF, one row a pin shape.

With --plan, the order along each edge must be the written pin order of the floorplan
(flow/pins.csv): the same names in the same order and on the planned layer, or the script fails."""
import argparse
import re
import sys

HEADER = "# make handoff: flow/pin_order.py from the routed DEF, checked against flow/pins.csv"
COLUMNS = "pin,direction,use,edge,order,layer,x_um,y_um,width_um,height_um"
EDGES = ("west", "north", "east", "south", "face")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_pins(path):
    scale = None
    die = None
    pins = []
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                die = numbers[:4]
            elif words[0] == "PINS":
                current = []
            elif words[:2] == ["END", "PINS"]:
                pins = current
                break
            elif current is None:
                continue
            elif words[0] == "-":
                current.append({"name": words[1], "shapes": [], "place": None,
                                "direction": "", "use": "SIGNAL"})
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        current[-1][key.lower()] = words[words.index(key) + 1]
            elif words[:2] == ["+", "LAYER"]:
                numbers = [int(word) for word in words[3:] if re.fullmatch(r"-?\d+", word)]
                current[-1]["shapes"].append((words[2], numbers))
            elif words[0] == "+" and words[1] in ("PLACED", "FIXED"):
                current[-1]["place"] = (int(words[3]), int(words[4]), words[6])
                if "DIRECTION" in words:
                    current[-1]["direction"] = words[words.index("DIRECTION") + 1]
    if scale is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA line")
    if not pins:
        fail(f"{path} has no pins")
    return scale, die, pins


def shapes(pin):
    if pin["place"] is None:
        fail(f"pin {pin['name']} is not placed")
    x, y, orientation = pin["place"]
    if orientation != "N":
        fail(f"pin {pin['name']} has orientation {orientation}, which this script does not turn")
    if not pin["shapes"]:
        fail(f"pin {pin['name']} has no shape")
    for layer, (x1, y1, x2, y2) in pin["shapes"]:
        yield layer, (x + x1, y + y1, x + x2, y + y2)


def edge_of(pin, box, die):
    left, bottom, right, top = die
    x1, y1, x2, y2 = box
    if pin["use"] in ("POWER", "GROUND"):
        return "face"
    touching = [edge for edge, hit in (("west", x1 == left), ("east", x2 == right),
                                       ("south", y1 == bottom), ("north", y2 == top)) if hit]
    if len(touching) != 1:
        fail(f"pin {pin['name']} touches {len(touching)} die edges, not one")
    return touching[0]


def rows(scale, die, pins):
    table = []
    for pin in pins:
        for layer, box in shapes(pin):
            edge = edge_of(pin, box, die)
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            table.append({"pin": pin["name"], "direction": pin["direction"].lower(),
                          "use": pin["use"].lower(), "edge": edge, "layer": layer,
                          "x": x, "y": y, "width": box[2] - box[0], "height": box[3] - box[1]})
    # West and east count from the south, north, south and the supply straps from the west.
    for edge in EDGES:
        along = "y" if edge in ("west", "east") else "x"
        members = sorted((row for row in table if row["edge"] == edge),
                         key=lambda row: (row[along], row["pin"]))
        for order, row in enumerate(members, 1):
            row["order"] = order
    table.sort(key=lambda row: (EDGES.index(row["edge"]), row["order"]))
    lines = [HEADER, COLUMNS]
    for row in table:
        lines.append(",".join([
            row["pin"], row["direction"], row["use"], row["edge"], str(row["order"]), row["layer"],
            f"{row['x'] / scale:.3f}", f"{row['y'] / scale:.3f}",
            f"{row['width'] / scale:.3f}", f"{row['height'] / scale:.3f}"]))
    return "\n".join(lines) + "\n"


def expand(word):
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
    if not bus:
        return [word]
    name, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def read_plan(path):
    """Names in order along each edge, and the layer of each, from the written pin order."""
    plan = {}
    layers = {}
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if header is None:
                header = line
                if header != "edge,layer,first_um,pitch_um,slots":
                    fail(f"{path}:{number}: unexpected header {header}")
                continue
            fields = line.split(",")
            if len(fields) != 5 or fields[0] not in EDGES[:4]:
                fail(f"{path}:{number}: cannot read '{line}'")
            edge, layer, first, _, slots = fields
            names = [name for word in slots.split() if word != "-" for name in expand(word)]
            plan.setdefault(edge, []).append((float(first), names))
            for name in names:
                if name in layers:
                    fail(f"{path}:{number}: {name} is planned twice")
                layers[name] = layer
    if header is None:
        fail(f"{path} holds no pin order")
    order = {edge: [name for _, names in sorted(groups) for name in names] for edge, groups in plan.items()}
    return order, layers


def check_plan(text, path):
    order, layers = read_plan(path)
    rows = [line.split(",") for line in text.splitlines()[2:]]
    faults = []
    for edge in EDGES[:4]:
        placed = [row[0] for row in rows if row[3] == edge]
        planned = order.get(edge, [])
        if placed != planned:
            index = next((i for i, (a, b) in enumerate(zip(placed, planned)) if a != b), min(len(placed), len(planned)))
            faults.append(f"{edge} edge: {len(placed)} pins against {len(planned)} planned; first difference at "
                          f"position {index + 1}: {placed[index] if index < len(placed) else 'none'} placed, "
                          f"{planned[index] if index < len(planned) else 'none'} planned")
    for row in rows:
        if row[3] != "face" and row[0] in layers and row[5] != layers[row[0]]:
            faults.append(f"pin {row[0]} is on {row[5]}, planned on {layers[row[0]]}")
    for fault in faults[:20]:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(1)
    print(f"pin order: the same as {path} on every edge")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--plan", help="the written pin order (flow/pins.csv) that the DEF must follow")
    args = parser.parse_args()
    scale, die, pins = read_pins(args.def_file)
    text = rows(scale, die, pins)
    if args.plan:
        check_plan(text, args.plan)
    with open(args.out, "w") as handle:
        handle.write(text)
    counts = {edge: sum(1 for line in text.splitlines()[2:] if line.split(",")[3] == edge) for edge in EDGES}
    print("pin order: " + ", ".join(f"{count} {edge}" for edge, count in counts.items()))


if __name__ == "__main__":
    main()
