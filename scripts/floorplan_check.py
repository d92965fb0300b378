#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# TARGETS
# The outline was sized at RTL freeze for 53% and is kept. Clock gating of the register banks took
# the hold multiplexers out of the gated words later, so utilization may fall below 53% in that
# outline, but never rise above it by more than the rounding of the outline to an even number of
# rows (about 0.3 points).
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
DIE = (251.1, 167.4)
DIE_TOLERANCE = 0.001
ASPECT = 1.5
ASPECT_TOLERANCE = 0.002
KEEPOUT = 15.0
CHAINS = 8
# The stitch splits the flops into eight equal bands, so counts differ by one; two more are allowed.
CHAIN_SPREAD = 2
TOP_LAYER = 7
MACRO_ORIENTATIONS = {"N", "FN"}
PIN_SIDES = [
    ("north", ["reg_*"]),
    ("west", ["clk", "rst_n", "cand_*", "rho_*", "scan_en", "scan_mode", "scan_in*"]),
    ("east", ["out_*", "scan_out*"]),
]
SUPPLY_NETS = {"VDD", "VSS"}
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
SYNCHRONIZERS = ["*u_sync*", "u_core_reset.*", "u_reg_reset.*"]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
INVERTING = re.compile(r"^INV")


class Library:
    def __init__(self, paths):
        self.size = {}
        self.block = set()
        self.outputs = defaultdict(set)
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif macro and words[0] == "SIZE":
                self.size[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                self.block.add(macro)
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                self.outputs[macro].add(pin)


class Layout:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.blockages = []
        self.obstructions = {}
        self.pin_shapes = {}
        self.layers = set()
        self.supply_layers = set()
        self.read(path)
        self.pin_net = {}
        for net, terminals in self.nets.items():
            for terminal in terminals:
                self.pin_net[terminal] = net

    def read(self, path):
        text = open(path).read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        self.unit = float(units.group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.unit for value in die.groups()]
        rows = [(int(x), int(y), int(count) * int(step))
                for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
        heights = sorted({y for _, y, _ in rows})
        row_height = min(b - a for a, b in zip(heights, heights[1:]))
        self.core = [min(x for x, _, _ in rows) / self.unit, heights[0] / self.unit,
                     max(x + length for x, _, length in rows) / self.unit, (heights[-1] + row_height) / self.unit]
        for statement in self.section(text, "COMPONENTS"):
            match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if match:
                name, master, _, x, y, orientation = match.groups()
                self.components[name] = (master, int(x) / self.unit, int(y) / self.unit, orientation)
            else:
                name, master = statement.split()[1:3]
                self.components[name] = (master, None, None, None)
        for statement in self.section(text, "PINS"):
            name = statement.split()[1]
            self.layers.update(re.findall(r"\+ LAYER (\S+)", statement))
            if re.search(r"\+ USE (POWER|GROUND)", statement):
                self.supply_layers.update(re.findall(r"\+ LAYER (\S+)", statement))
                continue
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
            if placed:
                self.pins[name] = (int(placed.group(1)) / self.unit, int(placed.group(2)) / self.unit)
                shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                orientation = re.search(r"\+ (?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \) (\S+)", statement).group(1)
                if orientation != "N":
                    raise SystemExit("pin %s has orientation %s, which this check does not turn" % (name, orientation))
                x, y = self.pins[name]
                self.pin_shapes[name] = [(layer, (x + int(x1) / self.unit, y + int(y1) / self.unit,
                                                  x + int(x2) / self.unit, y + int(y2) / self.unit))
                                         for layer, x1, y1, x2, y2 in shapes]
        for statement in self.section(text, "NETS"):
            name = statement.split()[1]
            self.nets[name] = [tuple(pair) for pair in re.findall(r"\( (\S+) (\S+) \)", statement)
                               if pair[0] not in ("*",) and not pair[0].lstrip("-").isdigit()]
            self.layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        for statement in self.section(text, "SPECIALNETS"):
            self.layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        for statement in self.section(text, "VIAS"):
            self.layers.update(re.findall(r"\bM\d+\b", statement))
        for statement in self.section(text, "BLOCKAGES"):
            match = re.search(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if match and "+ SOFT" not in statement and "+ PARTIAL" not in statement:
                self.blockages.append([int(value) / self.unit for value in match.groups()])
            match = re.match(r"- LAYER (\S+) .*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if match:
                self.obstructions.setdefault(match.group(1), []).append(
                    [int(value) / self.unit for value in match.groups()[1:]])

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        if not match:
            return []
        return [statement.strip() for statement in match.group(1).split(";") if statement.strip().startswith("-")]


class Check:
    def __init__(self):
        self.failures = []
        self.notes = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def side_of(x, y, die):
    left, bottom, right, top = die
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(distances, key=distances.get)


def check_outline(check, layout, library):
    left, bottom, right, top = layout.die
    aspect = (right - left) / (top - bottom)
    check.expect(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "aspect %.4f, target %.2f" % (aspect, ASPECT))
    check.expect(abs(right - left - DIE[0]) <= DIE_TOLERANCE and abs(top - bottom - DIE[1]) <= DIE_TOLERANCE,
                 "outline %.3f x %.3f um, frozen at %.1f x %.1f um" % (right - left, top - bottom, *DIE))
    check.notes.append("outline %.3f x %.3f um, aspect %.4f" % (right - left, top - bottom, aspect))
    left, bottom, right, top = layout.core
    width = right - left
    height = top - bottom

    cells = macros = 0.0
    for master, *_ in layout.components.values():
        if master not in library.size:
            check.failures.append("no LEF size for %s" % master)
            continue
        area = library.size[master][0] * library.size[master][1]
        if master in library.block:
            macros += area
        elif not master.startswith(PHYSICAL_ONLY):
            cells += area
    utilization = (cells + macros) / (width * height - KEEPOUT * KEEPOUT)
    check.notes.append("utilization %.2f%% (cells %.0f um2, macros %.0f um2)" % (100 * utilization, cells, macros))
    return utilization


def keepout_square(layout):
    """The monitor's square at the die's south-east corner."""
    left, bottom, right, top = layout.die
    return (right - KEEPOUT, bottom, right, bottom + KEEPOUT)


def overlaps(a, b):
    return a[0] < b[2] - 1e-3 and a[2] > b[0] + 1e-3 and a[1] < b[3] - 1e-3 and a[3] > b[1] + 1e-3


def covers(outer, inner):
    return (outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3
            and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3)


def check_keepout(check, layout, library):
    box = keepout_square(layout)
    left, bottom, right, top = layout.core
    in_core = (max(box[0], left), max(box[1], bottom), min(box[2], right), min(box[3], top))
    check.expect(any(covers(b, in_core) for b in layout.blockages),
                 "no hard placement blockage covers the keep-out square's part of the core")
    for layer in ["M%d" % number for number in range(1, TOP_LAYER + 1)]:
        check.expect(any(covers(b, box) for b in layout.obstructions.get(layer, [])),
                     "no routing obstruction on %s covers the keep-out square" % layer)
    for name, (master, x, y, orientation) in layout.components.items():
        if x is None:
            continue
        if master not in library.size:
            check.failures.append("no LEF size for %s (%s), so its place against the keep-out is unknown" % (name, master))
            continue
        width, height = library.size[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if overlaps((x, y, x + width, y + height), box):
            check.failures.append("%s (%s) lies in the keep-out" % (name, master))
    for name, shapes in layout.pin_shapes.items():
        for layer, shape in shapes:
            if overlaps(shape, box):
                check.failures.append("pin %s has a %s shape in the keep-out" % (name, layer))


def check_macros(check, layout, library):
    count = 0
    for name, (master, x, y, orientation) in layout.components.items():
        if master not in library.block:
            continue
        count += 1
        check.expect(orientation in MACRO_ORIENTATIONS, "macro %s is placed %s, not R0 (N) or MY (FN)" % (name, orientation))
    check.expect(count == 14, "%d macros, expected 14" % count)


def check_pins(check, layout):
    for name, (x, y) in layout.pins.items():
        expected = None
        for side, patterns in PIN_SIDES:
            if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                expected = side
                break
        if not check.expect(expected is not None, "pin %s has no side in the targets" % name):
            continue
        found = side_of(x, y, layout.die)
        check.expect(found == expected, "pin %s is on the %s edge, expected %s" % (name, found, expected))


def check_layers(check, layout, settings):
    check.expect(layout.supply_layers == {"M%d" % TOP_LAYER},
                 "supply pins on %s, expected M%d alone" % (", ".join(sorted(layout.supply_layers)) or "nothing", TOP_LAYER))
    for layer in sorted(layout.layers):
        number = re.match(r"M(\d+)$", layer)
        if number:
            check.expect(int(number.group(1)) <= TOP_LAYER, "layer %s is used above M%d" % (layer, TOP_LAYER))
    routing = []
    for path in settings:
        text = open(path).read()
        for kind, first, last in re.findall(r"-(signal|clock) M(\d+)-M(\d+)", text):
            routing.append((kind, int(first), int(last)))
            check.expect(1 <= int(first) and int(last) <= TOP_LAYER, "%s routes %s nets up to M%s" % (path, kind, last))
        drawn = re.findall(r"-layer (M\d+)", text) + re.findall(r"-pins \{?(M\d+)", text)
        for group in re.findall(r"-layers \{([^}]*)\}", text):
            drawn += group.split()
        for layer in drawn:
            check.expect(int(layer[1:]) <= TOP_LAYER, "%s draws on %s" % (path, layer))
    check.expect(any(kind == "signal" and last == TOP_LAYER for kind, _, last in routing),
                 "the flow settings route signals up to M%d nowhere" % TOP_LAYER)


class Netlist:
    def __init__(self, layout, library):
        self.layout = layout
        self.library = library
        self.loads = defaultdict(list)
        self.driver = {}
        for net, terminals in layout.nets.items():
            for inst, pin in terminals:
                if inst == "PIN":
                    self.loads[net].append(("PIN", pin))
                    continue
                master = layout.components.get(inst, (None,))[0]
                if master is None:
                    continue
                if pin in library.outputs[master]:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.layout.components[inst][0]

    def net_of(self, inst, pin):
        return self.layout.pin_net.get((inst, pin))

    def output_net(self, inst):
        for pin in self.library.outputs[self.master(inst)]:
            net = self.net_of(inst, pin)
            if net:
                return net
        return None

    def forward(self, net, wanted):
        """Terminals reached from net through buffers and inverters that satisfy wanted()."""
        found = []
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen or current is None:
                continue
            seen.add(current)
            for inst, pin in self.loads[current]:
                if wanted(inst, pin):
                    found.append((inst, pin))
                elif inst != "PIN" and PASS_THROUGH.match(self.master(inst)):
                    pending.append(self.output_net(inst))
        return found

    def source(self, net, limit=64):
        """The port that drives net through buffers, inverters and clock gates, and the inversions on the way."""
        inversions = 0
        for _ in range(limit):
            if net is None:
                return None, inversions
            for inst, pin in self.layout.nets.get(net, []):
                if inst == "PIN" and pin in self.layout.pins:
                    if net not in self.driver:
                        return pin, inversions
            if net not in self.driver:
                return None, inversions
            inst, _ = self.driver[net]
            master = self.master(inst)
            if master.startswith("ICG"):
                net = self.net_of(inst, "CLK")
            elif PASS_THROUGH.match(master):
                inversions += bool(INVERTING.match(master))
                net = self.net_of(inst, "A")
            else:
                return None, inversions
        return None, inversions


def check_chains(check, layout, library):
    netlist = Netlist(layout, library)
    scan_flops = {name for name, (master, *_) in layout.components.items() if master.startswith("SDFH")}
    check.expect(scan_flops, "no scan flops")
    chained = {}
    lengths = []

    def chain_step(inst, pin):
        if inst == "PIN":
            return pin.startswith("scan_out")
        master = netlist.master(inst)
        return (master.startswith("SDFH") and pin == "SI") or (master.startswith("DLL") and pin == "D")

    for index in range(CHAINS):
        start = "scan_in[%d]" % index
        net = layout.pin_net.get(("PIN", start))
        if not check.expect(net is not None, "%s is not connected" % start):
            continue
        count = lockups = 0
        previous_domain = None
        pending_lockup = None
        for _ in range(len(scan_flops) + 1000):
            steps = netlist.forward(net, chain_step)
            if not check.expect(len(steps) == 1, "chain %d forks or stops after %d flops (%d next steps)" % (index, count, len(steps))):
                break
            inst, pin = steps[0]
            if inst == "PIN":
                check.expect(pin == "scan_out[%d]" % index, "chain %d ends at %s" % (index, pin))
                break
            domain, _ = netlist.source(netlist.net_of(inst, "CLK"))
            if pin == "D":
                check.expect(pending_lockup is None, "chain %d has two lockup latches in a row at %s" % (index, inst))
                pending_lockup = (inst, domain)
                lockups += 1
                net = netlist.net_of(inst, "Q")
                continue
            check.expect(inst not in chained, "flop %s is on two chains" % inst)
            check.expect(not any(fnmatch.fnmatchcase(inst, pattern) for pattern in SYNCHRONIZERS), "synchronizer flop %s is on chain %d" % (inst, index))
            check.expect(domain in ("clk", "reg_clk"), "flop %s is clocked from %s" % (inst, domain))
            if previous_domain is not None:
                if domain != previous_domain:
                    check.expect(pending_lockup is not None and pending_lockup[1] == previous_domain,
                                 "chain %d passes from %s to %s at %s without a lockup latch on %s" % (index, previous_domain, domain, inst, previous_domain))
                else:
                    check.expect(pending_lockup is None, "chain %d has a lockup latch inside one clock domain before %s" % (index, inst))
            pending_lockup = None
            previous_domain = domain
            chained[inst] = index
            count += 1
            enable, inversions = netlist.source(netlist.net_of(inst, "SE"))
            check.expect(enable == "scan_en" and inversions % 2 == 0, "SE of %s is not driven by scan_en" % inst)
            net = netlist.output_net(inst)
        lengths.append(count)
        check.notes.append("chain %d: %d flops, %d lockup latches" % (index, count, lockups))
    unchained = scan_flops - set(chained)
    check.expect(not unchained, "%d scan flops are on no chain, such as %s" % (len(unchained), sorted(unchained)[:3]))
    if len(lengths) == CHAINS and min(lengths) > 0:
        check.expect(max(lengths) - min(lengths) <= CHAIN_SPREAD, "chains range from %d to %d flops" % (min(lengths), max(lengths)))


def check_routed_keepout(check, path, lefs):
    """Every wire, via and pin of the routed DEF, and every cell shape, read with the LEFs by
    KLayout, must stay out of the keep-out square on M1 to M7 and the cuts between them."""
    try:
        import klayout.db as kdb
    except ImportError:
        check.failures.append("the routed check needs the klayout Python module; run it with $PYTHON_EXE")
        return
    config = kdb.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.read_lef_with_def = False
    options = kdb.LoadLayoutOptions()
    options.lefdef_config = config
    layout = kdb.Layout()
    layout.read(path, options)
    top = layout.top_cell()
    units = Layout(path)
    box = keepout_square(units)
    scale = round(1.0 / layout.dbu)
    # The square shrunk by one database unit: a shape that only touches its edge is outside.
    probe = kdb.Box(round(box[0] * scale) + 1, round(box[1] * scale) + 1, round(box[2] * scale) - 1, round(box[3] * scale) - 1)
    wanted = re.compile(r"^(M[1-%d]|V[1-%d])(\.(PIN|OBS|VIA|FILL))?$" % (TOP_LAYER, TOP_LAYER - 1))
    layers = 0
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if not wanted.match(name):
            continue
        layers += 1
        found = 0
        iterator = top.begin_shapes_rec_overlapping(index, probe)
        while not iterator.at_end():
            shape = iterator.shape().bbox().transformed(iterator.trans())
            if found < 5:
                check.failures.append("%s shape %s um in the keep-out (%s)" % (name, shape.to_dtype(layout.dbu), iterator.cell().name))
            found += 1
            iterator.next()
        if found > 5:
            check.failures.append("%s: %d more shapes in the keep-out" % (name, found - 5))
    check.expect(layers >= TOP_LAYER, "the routed DEF gave %d metal and cut layers, expected at least %d" % (layers, TOP_LAYER))
    check.notes.append("routed keep-out: %d metal and cut layers read from %s" % (layers, path))


def make_bad(kind, source, target):
    text = open(source).read()
    if kind == "macro_r180":
        text, count = re.subn(r"(- \S+ fake\S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(N|FN) ;", r"\1S ;", text, count=1)
    elif kind == "pin_side":
        text, count = re.subn(r"(- cand_tvalid .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))",
                              lambda match: "%s%s %s%s" % (match.group(1), 60000, 42, match.group(4)), text, count=1, flags=re.S)
    elif kind == "outline":
        # The die one micron wider than the frozen outline, at 2,000 units a micron or more.
        text, count = re.subn(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                              lambda match: "DIEAREA ( %s %s ) ( %d %s )" % (match.group(1), match.group(2), int(match.group(3)) + int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1)), match.group(4)),
                              text, count=1)
    elif kind == "keepout_wire":
        # An M4 wire of the first routed net runs west to east across the keep-out square.
        die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        unit = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        y = die[1] + int(7.5 * unit) // 48 * 48 + 12
        start = text.index("\nNETS ")
        nets, count = re.subn(r"(\+ ROUTED M\d+ [^;]*?)(\s*;)",
                              lambda match: "%s\n      NEW M4 ( %d %d ) ( %d * )%s" % (match.group(1), die[2] - int(20 * unit), y, die[2] - int(1 * unit), match.group(2)),
                              text[start:], count=1)
        text = text[:start] + nets
    else:
        raise SystemExit("unknown kind %s" % kind)
    if count != 1:
        raise SystemExit("could not make %s from %s" % (kind, source))
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", help="DEF of the floorplan, for utilization")
    parser.add_argument("--placed", help="DEF of the stitched or placed design")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", action="append", default=[], help="flow scripts that set routing and grid layers")
    parser.add_argument("--routed", help="routed DEF, read with --tech-lef and --lef for the keep-out")
    parser.add_argument("--tech-lef", help="technology LEF, for --routed")
    parser.add_argument("--make-bad", nargs=3, metavar=("KIND", "SOURCE", "TARGET"))
    arguments = parser.parse_args()

    if arguments.make_bad:
        make_bad(*arguments.make_bad)
        return 0

    library = Library(arguments.lef)
    check = Check()
    if arguments.floorplan:
        layout = Layout(arguments.floorplan)
        utilization = check_outline(check, layout, library)
        check.expect(utilization <= UTILIZATION + UTILIZATION_TOLERANCE,
                     "floorplan utilization %.2f%%, at most %.0f%% + %.0f in the frozen outline" % (100 * utilization, 100 * UTILIZATION, 100 * UTILIZATION_TOLERANCE))
        check_macros(check, layout, library)
        check_keepout(check, layout, library)
    if arguments.placed:
        layout = Layout(arguments.placed)
        check_outline(check, layout, library)
        check_macros(check, layout, library)
        check_keepout(check, layout, library)
        check_pins(check, layout)
        check_layers(check, layout, arguments.settings)
        check_chains(check, layout, library)
    if arguments.routed:
        layout = Layout(arguments.routed)
        check_macros(check, layout, library)
        check_keepout(check, layout, library)
        check_pins(check, layout)
        check_layers(check, layout, arguments.settings)
        if check.expect(arguments.tech_lef is not None, "--routed needs --tech-lef"):
            check_routed_keepout(check, arguments.routed, [arguments.tech_lef] + arguments.lef)
    if not (arguments.floorplan or arguments.placed or arguments.routed):
        check.failures.append("no DEF given")

    for note in check.notes:
        print(note)
    for failure in check.failures:
        print("FAIL: %s" % failure)
    print("floorplan check: %s" % ("FAIL" if check.failures else "PASS"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
