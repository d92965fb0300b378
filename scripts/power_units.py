#!/usr/bin/env python3
import argparse, collections, csv, json, math, re, sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}   # and macro pins *_out
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
PHYSICAL = re.compile(r"(FILL|TAP|DECAP)")
MACRO = re.compile(r"(fakeram|fakeregfile)")
BUFFER = re.compile(r"(BUF|INV|CKINV|HB)")
TREE_NAME = re.compile(r"clkbuf_|clkload|.*_(tap|drive)\d+$")
INSTANCE = re.compile(r"\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
UNIT_NAMES = [(re.compile(pattern), unit) for pattern, unit in [
    (r"u_capture\.g_strip\[\d+\]\.u_distance\.", "distance"),
    (r"u_capture\.g_strip\[\d+\]\.u_sort\.", "sort"),
    (r"u_capture\.", "strip arrays and intake"),
    (r"u_update\.g_strip\[\d+\]\.u_lane\.", "lanes"),
    (r"u_update\.", "issue and decode"),
    (r"u_output\.", "output"),
    (r"u_(regs|core_reset|reg_reset)\.", "register port"),
    (r"u_records\.", "record store logic"),
    (r"scan_lockup_", "scan")]]
ORDER = ["strip arrays and intake", "distance", "sort", "issue and decode", "lanes", "output", "register port",
         "record store logic", "memory", "memory clock gates", "clock tree", "scan", "physical cells",
         "macro estimates", "unattributed"]
GROUPS = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]
COLUMNS = ["unit", "cells", "flops", "ICGs", "sequential", "clock gates", "clock tree", "combinational",
           "macro", "internal", "switching", "leakage", "total", "estimate"]


def read_instances(path):
    instances = {}
    with open(path) as stream:
        if stream.readline().rstrip("\n").split("\t") != HEADER:
            sys.exit(f"FAIL: {path} does not start with the header {' '.join(HEADER)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                values = [math.nan]
            if len(fields) != 6 or not all(map(math.isfinite, values)) or fields[0] in instances:
                sys.exit(f"FAIL: {path} line {number} does not parse or repeats an instance: {line.rstrip()[:100]}")
            instances[fields[0]] = (fields[1], values)
    return instances


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1 or "endmodule" not in text:
        sys.exit(f"FAIL: {path} is not a flat Verilog netlist of one module")
    cells, outputs, inputs = {}, {}, {}
    for statement in text.split(";"):
        if (statement.split() or ["endmodule"])[0] in ("module", "input", "output", "inout", "wire", "endmodule"):
            continue
        match = INSTANCE.match(statement)
        if not match or PIN.sub("", match.group(3)).replace(",", "").strip():
            sys.exit(f"FAIL: {path} has a statement that does not parse: {' '.join(statement.split())[:100]}")
        name = match.group(2).replace("\\", "")
        cells[name], outputs[name], inputs[name] = match.group(1), [], []
        for pin, connection in PIN.findall(match.group(3)):
            for net in connection.strip("{} ").split(","):
                net = net.strip().replace("\\", "")
                if net and (pin in OUTPUT_PINS or pin.endswith("_out")):
                    outputs[name].append(net)
                elif net and not re.match(r"\d+'", net):
                    inputs[name].append((pin, net))
    return cells, outputs, inputs


def find_clock_tree(cells, outputs, inputs, drivers, loads):
    tree = set()
    frontier = {drivers[net] for net, sinks in loads.items() if net in drivers and any(p in CLOCK_PINS for _, p in sinks)}
    while frontier:
        name = frontier.pop()
        if name in tree or not BUFFER.match(cells[name]) or not outputs[name]:
            continue
        if all(loads.get(net) and all(pin in CLOCK_PINS or load in tree for load, pin in loads[net])
               for net in outputs[name]):
            tree.add(name)
            frontier.update(drivers[net] for _, net in inputs[name] if net in drivers)

    # Dummy loads have no fanout, so take them from the net they hang on.
    for name, cell in cells.items():
        if BUFFER.match(cell) and not any(loads.get(net) for net in outputs[name]):
            sources = [drivers.get(net) for _, net in inputs[name]]
            if any(source in tree or source and cells[source].startswith("ICG") for source in sources):
                tree.add(name)
    return tree


def trace(start, edges, sequential, units):
    votes = collections.Counter()
    seen, queue = {start}, collections.deque([start])
    while queue:
        for other in edges[queue.popleft()]:
            if other not in seen:
                seen.add(other)
                if other not in sequential:
                    queue.append(other)
                elif units.get(other):
                    votes[units[other]] += 1
    return votes


def memory_label(name):
    match = re.search(r"g_(\w+)\[(\d+)\]\.u_(\w*?)_?ram\.u_macro$", name)
    kind = match and (match[3] or name.split(".")[0][2:].rstrip("s"))
    return f"{kind} memory, {'bank' if match[1] == 'bank' else 'strip'} {match[2]}" if match else name


def main():
    parser = argparse.ArgumentParser(description="Sign-off power summed by design unit.")
    parser.add_argument("--instances", required=True, help="per-instance power table (TSV)")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist of the same layout")
    parser.add_argument("--report", help="sign-off report.json, for its figures and the macro estimates")
    parser.add_argument("--rst", help="write the tables as reStructuredText list-tables")
    parser.add_argument("--csv", help="write the tables as CSV")
    args = parser.parse_args()
    try:
        instances = read_instances(args.instances)
        cells, outputs, inputs = read_netlist(args.netlist)
        figures = {}
        if args.report:
            with open(args.report) as stream:
                figures = json.load(stream)["checks"]["power"]["figures"]
            figures = {group: figures[f"{group}_power_mw".removeprefix("power_")]["value"] for group in GROUPS + ["power"]}
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"FAIL: {error}")
    except (ValueError, KeyError, TypeError):
        sys.exit(f"FAIL: {args.report} lacks a power figure of checks.power.figures")

    # CONNECTIVITY
    for name, (cell, _) in instances.items():
        if cells.get(name, cell) != cell or name not in cells and not PHYSICAL.match(cell):
            sys.exit(f"FAIL: {name} ({cell}) is not in the netlist as that cell, so they are not one layout")
    if any(name not in instances for name in cells):
        sys.exit(f"FAIL: {args.netlist} has instances that are not in {args.instances}")
    drivers, loads = {}, collections.defaultdict(list)
    for name in cells:
        drivers.update((net, name) for net in outputs[name])
        for pin, net in inputs[name]:
            loads[net].append((name, pin))
    sequential = {name for name in cells if any(pin in CLOCK_PINS for pin, _ in inputs[name])}
    tree = find_clock_tree(cells, outputs, inputs, drivers, loads)

    # UNITS BY NAME
    wrappers = {name.rsplit(".", 1)[0]: memory_label(name) for name, (cell, _) in instances.items() if MACRO.match(cell)}
    units = {}
    for name, (cell, _) in instances.items():
        wrapper = next((w for w in wrappers if name.startswith(w + ".")), None) if "." in name else None
        if PHYSICAL.match(cell):
            units[name] = "physical cells"
        elif wrapper:
            gate = re.fullmatch(r"u_(read_|write_)?gate\.u_cell", name[len(wrapper) + 1:])
            units[name] = "memory clock gates" if gate else wrappers[wrapper]
        else:
            units[name] = "clock tree" if name in tree else next((u for p, u in UNIT_NAMES if p.match(name)), None)

    # UNNAMED CELLS BY CONNECTIVITY
    fanout = {name: list(dict.fromkeys(load for net in outputs[name] for load, _ in loads.get(net, ()))) for name in cells}
    fanin = {name: list(dict.fromkeys(drivers[net] for _, net in inputs[name] if net in drivers)) for name in cells}
    # A cell that drives one combinational cell reaches what that cell reaches, so chains share a trace.
    reached, traced = {}, {}
    for name in [name for name, unit in units.items() if unit is None]:
        chain, end = [], name
        while (end not in reached and len(fanout[end]) == 1 and fanout[end][0] not in sequential
               and fanout[end][0] not in chain):
            chain.append(end)
            end = fanout[end][0]
        if end not in reached:
            reached[end] = trace(end, fanout, sequential, units)
        reached.update((link, reached[end]) for link in chain)
        votes = reached[name] or trace(name, fanin, sequential, units)
        traced[name] = votes.most_common(1)[0][0] if votes else "unattributed"
    units.update(traced)

    # SUMS
    rows = collections.defaultdict(lambda: [0] * 3 + [0.0] * 10)   # as COLUMNS[1:], in W
    banks = collections.defaultdict(lambda: [0, 0.0, ""])
    for name, (cell, values) in instances.items():
        group = 7 if MACRO.match(cell) else 4 if cell.startswith("ICG") else 5 if name in tree else 3 if name in sequential else 6
        row = rows[units[name]]
        row[:3] = row[0] + 1, row[1] + (group == 3), row[2] + (group == 4)
        row[group] += values[3]
        for offset, value in enumerate(values):
            row[8 + offset] += value
        if group == 3:
            bank = banks[re.sub(r"(\[\d+\])+$", "", name.split("$")[0])]
            bank[:] = bank[0] + 1, bank[1] + values[3], units[name]
    table_total = math.fsum(values[3] for _, values in instances.values())
    if figures:
        rows["macro estimates"][12] = figures["power"] * 1e-3 - table_total
    sums = [math.fsum(row[column] for row in rows.values()) for column in range(13)]
    if max(abs(sums[11] - table_total), abs(math.fsum(sums[3:8]) - table_total)) > 1e-6:
        sys.exit(f"FAIL: rows add to {sums[11] * 1e3:.6f} mW, groups to {math.fsum(sums[3:8]) * 1e3:.6f} mW, "
                 f"table to {table_total * 1e3:.6f} mW")

    # TABLES
    def line(unit, row):
        return [unit] + [int(value) for value in row[:3]] + [f"{value * 1e3:.3f}" for value in row[3:]]

    place = {unit: (ORDER.index(unit if unit in ORDER else "memory"), unit) for unit in rows}
    largest = sorted(banks.items(), key=lambda item: -item[1][1])[:25]
    tables = [("Power by design unit (mW)", COLUMNS,
               [line(unit, rows[unit]) for unit in sorted(rows, key=place.get)] + [line("total", sums)]),
              ("Largest flip-flop banks", ["register bank", "unit", "flops", "mW"],
               [[bank, unit, count, f"{watts * 1e3:.3f}"] for bank, (count, watts, unit) in largest])]
    for _, header, body in tables:
        widths = [max(len(str(fields[column])) for fields in [header] + body) for column in range(len(header))]
        for fields in [header] + body:
            print("  ".join(str(cell).rjust(width) if column > 0 and header[column] != "unit"
                            else str(cell).ljust(width) for column, (cell, width) in enumerate(zip(fields, widths))))
        print()

    # CHECKS
    print(f"Table total {table_total * 1e3:.6f} mW, rows {sums[11] * 1e3:.6f} mW, "
          f"internal + switching + leakage {math.fsum(sums[8:11]) * 1e3:.6f} mW")
    print(f"Unattributed cells: {rows['unattributed'][0] if 'unattributed' in rows else 0} "
          f"of {len(traced)} traced by connectivity")
    named = {name for name in cells if TREE_NAME.match(name)}
    print(f"Clock tree from the netlist: {len(tree)} cells, {len(tree - named)} of them without a tree name, "
          f"{len(named - tree)} tree names left out")
    if figures:
        print(f"Macro estimates: {sums[12] * 1e3:.3f} mW, the sign-off total {figures['power']:.3f} mW less the table")
        here = [sums[8], sums[9], sums[10], sums[4] + sums[5], sums[3], sums[6], sums[7] + sums[12]]
        for group, value in zip(GROUPS, here):
            print(f"  {group:<14} {figures[group]:9.3f} mW sign-off, {value * 1e3:9.3f} mW here")
    else:
        print("Macro estimates: not included, as no report was given")

    try:
        if args.rst:
            with open(args.rst, "w") as stream:
                for title, header, body in tables:
                    stream.write(f".. list-table:: {title}\n   :header-rows: 1\n\n")
                    for fields in [header] + body:
                        stream.write(f"   * - {fields[0]}\n" + "".join(f"     - {cell}\n" for cell in fields[1:]))
                    stream.write("\n")
        if args.csv:
            with open(args.csv, "w", newline="") as stream:
                for _, header, body in tables:
                    csv.writer(stream).writerows([header] + body + [[]])
    except OSError as error:
        sys.exit(f"FAIL: {error}")


if __name__ == "__main__":
    main()
