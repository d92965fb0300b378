#!/usr/bin/env python3
"""Works out the logic patch that turns the base's routed netlist into the ECO revision's netlist.

Both netlists are simulated on the same random patterns, with registers, clock gates, macros and
ports as sources matched by name, so that nets of equal value are taken as equal whatever sizing,
buffering or restructuring lies between them. A third run of the new netlist holds the new
registers at the state in which the revision is the base (pointer 0), which gives every changed
net the base net that plays its part there. Walking out from the new registers, each changed net
takes over single loads of its base counterpart wherever that mends endpoints and breaks none;
endpoints still wrong then get a copy of their new cone as far as it has no matching net. The
patched base is simulated again on fresh patterns and must agree with the new netlist at every
register, clock gate and macro input and at every output port.

With --refine, a fresh pattern set on which an attempt is found wrong joins the patterns of the
next attempt, so that the matches and take-overs are judged on the case they missed; the attempt
that passes is checked on pattern sets that it never saw. With --sharing groups, the strips'
registers copy a strip drawn for each pattern in every fourth block, so that any two lanes meet
on a bank on some patterns.

With --uniform-checks N, every check also draws N sets that are uniform at every source. Biased
sets seldom reach a state that needs many fields to hold middling values at once (a strip's read
address that differs only with several pair counts and queue entries set), which uniform sets do
reach. With --refine, a uniform set on which an attempt is found wrong joins the patterns like a
biased one; without it, an endpoint found wrong there is rewired with the new cone. Either way a
match that a set refutes is not used again, and the patch must then pass on fresh sets.

Even so, a state that one uniform pattern in 30,000 reaches can pass them all. With --dense N, a
patch that passes is checked once more, endpoint by endpoint among those the new registers reach:
the endpoint's cone in the new netlist and its counterpart's in the patched base are simulated on
N patterns that are uniform at the cone's own sources, which is cheap because a cone holds a few
hundred cells. An endpoint found wrong there gets a copy of its new cone as far as the new
registers reach, with no net matched inside it, and the patch is checked again from the start.
"""
import argparse
import fnmatch
import gzip
import itertools
import random
import re
import sys
from collections import defaultdict

# LIBERTY


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def group_end(text, start):
    """Index just past the brace that closes the group whose body starts at start."""
    depth = 1
    index = start
    while depth:
        opening = text.find("{", index)
        closing = text.find("}", index)
        if opening != -1 and opening < closing:
            depth += 1
            index = opening + 1
        else:
            depth -= 1
            index = closing + 1
    return index


def liberty_cells(text):
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        yield match.group(1), text[match.end():group_end(text, match.end()) - 1]


def parse_pins(body):
    pins = {}
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
        inner = body[match.end():group_end(body, match.end()) - 1]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", inner)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", inner)
        pins[match.group(2)] = (direction.group(1) if direction else "", function.group(1) if function else None)
    return pins


def tokens(expression):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)


def compile_function(expression):
    """Python function of a Liberty function: ! and postfix ', then ^, then * & or juxtaposition,
    then + |. It takes the pin values and the all-ones mask, so it runs on bit vectors."""
    items = tokens(expression)
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            text = f"(mask ^ {primary()})"
        elif item == "(":
            text = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced {expression}")
        elif item in ("0", "1"):
            text = "mask" if item == "1" else "0"
        else:
            text = f"values[{item!r}]"
        while peek() == "'":
            take()
            text = f"(mask ^ {text})"
        return text

    def exclusive():
        text = primary()
        while peek() == "^":
            take()
            text = f"({text} ^ {primary()})"
        return text

    def conjunction():
        text = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            text = f"({text} & {exclusive()})"
        return text

    def disjunction():
        text = conjunction()
        while peek() in ("+", "|"):
            take()
            text = f"({text} | {conjunction()})"
        return text

    text = disjunction()
    if position != len(items):
        raise ValueError(f"unparsed tail in {expression}")
    return eval(f"lambda values, mask: {text}")


class Cell:
    def __init__(self, name, pins, sequential):
        self.name = name
        self.inputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "input")
        self.outputs = sorted(pin for pin, (direction, _) in pins.items() if direction == "output")
        self.sequential = sequential
        self.functions = {}
        self.kinds = {}
        if sequential:
            return
        for output in self.outputs:
            function = pins[output][1]
            if function is None:
                self.sequential = True
                return
            used = [pin for pin in self.inputs if re.search(rf"\b{re.escape(pin)}\b", function)]
            self.functions[output] = (tuple(used), compile_function(function))
            kind = "logic"
            if len(used) == 1:
                table = [self.functions[output][1]({used[0]: value}, 1) for value in (0, 1)]
                kind = {(0, 1): "buffer", (1, 0): "inverter"}.get(tuple(table), "logic")
            self.kinds[output] = kind


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for name, body in liberty_cells(text):
            pins = parse_pins(body)
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body)) \
                or not re.search(r"\bfunction\s*:", body)
            cells[name] = Cell(name, pins, sequential)
    return cells


# NETLIST


def normal(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def bit(expression):
    expression = expression.strip()
    match = re.fullmatch(r"\d*'[bh]([01])", expression)
    if match:
        return f"<const{match.group(1)}>"
    return normal(expression)


def statements(text):
    statement = []
    index = 0
    length = len(text)
    while index < length:
        character = text[index]
        if character == "\\":
            end = index
            while end < length and not text[end].isspace():
                end += 1
            statement.append(text[index:end] + " ")
            index = end
            continue
        if character == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(character)
        index += 1


def port_bits(rest):
    match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, flags=re.S)
    if match:
        high, low = int(match.group(1)), int(match.group(2))
        names = [normal(part) for part in match.group(3).split(",")]
        return [f"{name}[{index}]" for name in names for index in range(min(high, low), max(high, low) + 1)]
    return [normal(part) for part in rest.split(",")]


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}      # name -> [master, {pin: net}]
        self.inputs = set()
        self.outputs = set()
        self.assigns = {}        # net -> net
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for statement in statements(text):
            self.read_statement(statement)
        self.index()

    def read_statement(self, statement):
        words = statement.split(None, 1)
        if not words or words[0] in ("module", "wire", "endmodule"):
            return
        keyword, rest = words[0], (words[1] if len(words) > 1 else "")
        if keyword == "input":
            self.inputs.update(port_bits(rest))
        elif keyword == "output":
            self.outputs.update(port_bits(rest))
        elif keyword == "assign":
            left, right = rest.split("=", 1)
            self.assigns[bit(left)] = bit(right)
        else:
            match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                raise ValueError(f"unparsed statement: {statement[:120]}")
            master, name, body = match.group(1), normal(match.group(2)), match.group(3)
            connections = {}
            for pin_match in re.finditer(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)", body):
                pin, expression = pin_match.group(1), pin_match.group(2).strip()
                if expression.startswith("{"):
                    parts = expression[1:-1].split(",")
                    for position, part in zip(range(len(parts) - 1, -1, -1), parts):
                        connections[f"{pin}[{position}]"] = bit(part)
                elif expression:
                    connections[pin] = bit(expression)
            if master not in self.cells:
                if connections:
                    raise ValueError(f"{name}: no Liberty cell {master}")
                return
            self.instances[name] = [master, connections]

    def is_output(self, name, pin):
        return pin.split("[")[0] in self.cells[self.instances[name][0]].outputs

    def sequential(self, name):
        return self.cells[self.instances[name][0]].sequential

    def index(self):
        self.drivers = {}
        self.readers = defaultdict(list)
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if self.is_output(name, pin):
                    self.drivers[net] = (name, pin)
                else:
                    self.readers[net].append((name, pin))
        for left, right in self.assigns.items():
            self.drivers[left] = ("<assign>", right)
            self.readers[right].append(("<assign>", left))

    def endpoints(self):
        """Inputs of registers, clock gates and macros, and output ports, as (instance, pin, net)."""
        result = [(name, pin, net) for name, (master, connections) in self.instances.items()
                  if self.cells[master].sequential for pin, net in connections.items() if not self.is_output(name, pin)]
        return result + [("<port>", port, port) for port in sorted(self.outputs)]


# SIMULATION


BLOCK = 512  # patterns of one bias


def uniform(key):
    """Pattern sets named u1, u2, ... are uniform at every source, with no bias and no sharing."""
    return key.startswith("u")


def biased_word(key, width):
    """Random patterns in blocks of one bias each. Uniform patterns seldom make two fields equal,
    and a bank conflict needs two equal bins and two equal banks, so a quarter of the blocks is
    mostly 0 at every source, a quarter mostly 1, and a quarter takes a bias of its own at each."""
    generator = random.Random(key)
    if uniform(key):
        return generator.getrandbits(width)
    word = 0
    for block in range(0, width, BLOCK):
        mode = (block // BLOCK) % 4
        if mode == 3:
            mode = generator.choice((1, 2, 4, 5))
        count = {0: 1, 1: 4, 2: 4, 4: 2, 5: 2}[mode]
        bits = (1 << BLOCK) - 1
        for _ in range(count):
            bits &= generator.getrandbits(BLOCK)
        if mode in (2, 5):
            bits ^= (1 << BLOCK) - 1
        if mode == 0:
            bits = generator.getrandbits(BLOCK)
        word |= bits << block
    return word & ((1 << width) - 1)


# A bank conflict between two lanes needs their heads to agree in bin and bank, which patterns
# drawn for each register apart almost never give for lanes 0 and 2 on bank 1. In every fourth
# block the registers of the four strips take the patterns of their strip 0 twin, with a few bits
# flipped in every other such block.
STRIP = re.compile(r"g_(strip|lane)\[\d+\]")


SHARING = "strip0"


def leader_masks(prefix, width):
    """For every pattern of every fourth block, the strip whose twin each strip copies: drawn
    uniformly and apart for each strip, so that any subset of the strips agrees on some patterns."""
    key = (prefix, width)
    if key not in LEADERS:
        generator = random.Random(f"{prefix} leaders")
        masks = [[0] * 4 for _ in range(4)]
        for block in range(0, width, BLOCK):
            if (block // BLOCK) % 4 != 3:
                continue
            for strip in range(4):
                high, low = generator.getrandbits(BLOCK), generator.getrandbits(BLOCK)
                full = (1 << BLOCK) - 1
                for leader in range(4):
                    bits = (high if leader & 2 else full ^ high) & (low if leader & 1 else full ^ low)
                    masks[strip][leader] |= bits << block
        LEADERS[key] = masks
    return LEADERS[key]


LEADERS = {}


def shared_word(prefix, name, width):
    own = biased_word(f"{prefix} {name}", width)
    if uniform(prefix):
        return own
    match = STRIP.search(name)
    if SHARING == "groups" and match:
        strip = int(re.search(r"\[(\d+)\]", match.group(0)).group(1))
        masks = leader_masks(prefix, width)[strip]
        shared = 0
        for leader in range(4):
            twin = STRIP.sub(lambda item: f"g_{item.group(1)}[{leader}]", name)
            shared |= biased_word(f"{prefix} shared {twin}", width) & masks[leader]
    else:
        shared = biased_word(f"{prefix} shared {STRIP.sub(lambda match: f'g_{match.group(1)}[0]', name)}", width)
    generator = random.Random(f"{prefix} noise {name}")
    word = 0
    for block in range(0, width, BLOCK):
        mask = (1 << BLOCK) - 1
        if (block // BLOCK) % 4 == 3:
            noise = 0
            if (block // BLOCK) % 8 == 7:
                noise = generator.getrandbits(BLOCK) & generator.getrandbits(BLOCK) & generator.getrandbits(BLOCK)
            word |= (((shared >> block) & mask) ^ noise) << block
        else:
            word |= ((own >> block) & mask) << block
    return word & ((1 << width) - 1)


class Simulation:
    """Values of every net on width random patterns. Ports, registers, clock gates and macros get
    patterns seeded by their names, so both netlists see the same patterns at the same sources.
    held fixes the stored value of some registers for every pattern."""

    def __init__(self, netlist, width, seed, held=None):
        self.netlist = netlist
        self.seeds = tuple(seed) if isinstance(seed, (tuple, list)) else (seed,)
        self.block = width
        self.width = width * len(self.seeds)
        self.mask = (1 << self.width) - 1
        self.seed = seed
        self.held = held or {}
        self.cache = {}
        self.values = {}
        for net in sorted(set(netlist.drivers) | netlist.inputs):
            self.evaluate(net)

    def source(self, net):
        netlist = self.netlist
        if net.startswith("<const"):
            return self.mask if net[6] == "1" else 0
        if net in netlist.inputs:
            return self.joined(lambda seed: biased_word(f"{seed} port {net}", self.block))
        driver = netlist.drivers.get(net)
        if driver is None:
            return self.joined(lambda seed: biased_word(f"{seed} undriven {net}", self.block))
        name, pin = driver
        if name == "<assign>":
            return None
        master = netlist.instances[name][0]
        if master.startswith("TIEHI"):
            return self.mask
        if master.startswith("TIELO"):
            return 0
        if netlist.cells[master].sequential:
            if name in self.held:
                return self.held[name] ^ (self.mask if pin.startswith("QN") else 0)
            key = f"{name} {pin}"
            if key not in self.cache:
                self.cache[key] = self.joined(lambda seed: shared_word(f"{seed} register", key, self.block))
            return self.cache[key]
        return None

    def joined(self, word):
        """Patterns of every seed, one after the other."""
        value = 0
        for index, seed in enumerate(self.seeds):
            value |= word(seed) << (index * self.block)
        return value

    def inputs_of(self, net):
        name, pin = self.netlist.drivers[net]
        if name == "<assign>":
            return {"A": pin}
        master, connections = self.netlist.instances[name]
        used, _ = self.netlist.cells[master].functions[pin]
        return {used_pin: connections.get(used_pin, "<const0>") for used_pin in used}

    def compute(self, net):
        value = self.source(net)
        if value is not None:
            return value
        name, pin = self.netlist.drivers[net]
        inputs = self.inputs_of(net)
        if name == "<assign>":
            return self.values[inputs["A"]]
        function = self.netlist.cells[self.netlist.instances[name][0]].functions[pin][1]
        return function({used: self.values[item] for used, item in inputs.items()}, self.mask)

    def evaluate(self, start):
        stack = [(start, False)]
        open_nets = set()
        while stack:
            net, expanded = stack.pop()
            if net in self.values:
                continue
            if expanded:
                open_nets.discard(net)
                self.values[net] = self.compute(net)
                continue
            if self.source(net) is not None:
                self.values[net] = self.source(net)
                continue
            if net in open_nets:
                raise ValueError(f"combinational loop through {net}")
            open_nets.add(net)
            stack.append((net, True))
            stack += [(item, False) for item in self.inputs_of(net).values() if item not in self.values]

    def fanout(self, nets):
        """Combinational fanout of nets, in an order in which every net follows its inputs."""
        netlist = self.netlist
        seen = set()
        order = []
        stack = [(net, False) for net in nets]
        while stack:
            net, done = stack.pop()
            if done:
                order.append(net)
                continue
            if net in seen:
                continue
            seen.add(net)
            stack.append((net, True))
            for name, pin in netlist.readers.get(net, []):
                if name == "<assign>":
                    stack.append((pin, False))
                elif not netlist.sequential(name):
                    stack += [(out, False) for out_pin, out in netlist.instances[name][1].items()
                              if netlist.is_output(name, out_pin)]
        return order[::-1]

    def update(self, nets):
        for net in self.fanout(nets):
            self.values[net] = self.compute(net)


class ConeSimulation(Simulation):
    """Values of the nets asked for, and of their cones alone, on width patterns that are uniform at
    every source. A register's state is keyed by its name alone, QN being the complement of Q, so
    that two netlists that read one register from different pins see the same state."""

    def __init__(self, netlist, width, seed):
        self.netlist = netlist
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.held = {}
        self.cache = {}
        self.values = {}

    def state(self, key):
        if key not in self.cache:
            self.cache[key] = random.Random(f"{self.seed} {key}").getrandbits(self.width)
        return self.cache[key]

    def source(self, net):
        netlist = self.netlist
        if net.startswith("<const"):
            return self.mask if net[6] == "1" else 0
        driver = netlist.drivers.get(net)
        if net in netlist.inputs or driver is None:
            return self.state(f"port {net}")
        name, pin = driver
        if name == "<assign>":
            return None
        master = netlist.instances[name][0]
        if master.startswith("TIEHI"):
            return self.mask
        if master.startswith("TIELO"):
            return 0
        if netlist.cells[master].sequential:
            return self.state(f"register {name}") ^ (self.mask if pin.startswith("QN") else 0)
        return None


# PATCH


class Patch:
    """Edits of the base netlist, kept applied to it, and written as one Tcl list a line."""

    def __init__(self, base, prefix):
        self.base = base
        self.prefix = prefix
        self.lines = []
        self.counter = itertools.count()

    def name(self, kind):
        return f"{self.prefix}{kind}{next(self.counter)}"

    def add(self, kind, instance, master):
        self.lines.append([kind, instance, master])
        self.base.instances[instance] = [master, {}]

    def create_net(self):
        net = self.name("net_")
        self.lines.append(["net", net])
        return net

    def connect(self, instance, pin, net, kind="connect"):
        connections = self.base.instances[instance][1]
        old = connections.get(pin)
        if old is not None:
            if self.base.is_output(instance, pin):
                self.base.drivers.pop(old, None)
            else:
                self.base.readers[old].remove((instance, pin))
        connections[pin] = net
        if self.base.is_output(instance, pin):
            self.base.drivers[net] = (instance, pin)
        else:
            self.base.readers[net].append((instance, pin))
        self.lines.append([kind, instance, pin, net])


def build_patch(args, cells, new, runs, blacklist, forced, seeds=(1,), strict=frozenset()):
    """One attempt: the base is read afresh, patched in place and returned with the patch and the
    matches the attempt relied on."""
    new_run, held_run, new_registers, reach = runs
    base = Netlist(args.base, cells)
    base_run = Simulation(base, args.patterns, seeds)
    width = base_run.width
    mask = base_run.mask

    def base_net(name, pin):
        if name == "<port>":
            return pin
        return base.instances[name][1].get(pin) if name in base.instances else None

    # A value that is almost constant on random patterns says little, so such nets are never matched.
    rare = max(16, width // 128)

    def telling(value):
        ones = bin(value).count("1")
        return rare <= ones <= width - rare

    def driver_kind(net):
        driver = base.drivers.get(net)
        if driver is None:
            return "source"
        name, pin = driver
        if name == "<assign>":
            return "buffer"
        master = base.instances[name][0]
        return "source" if cells[master].sequential or master.startswith("TIE") else cells[master].kinds[pin]

    original = dict(base_run.values)
    counterparts = defaultdict(list)
    matches = defaultdict(list)
    for net, value in original.items():
        if telling(value):
            matches[value].append(net)
            if driver_kind(net) in ("logic", "inverter"):
                counterparts[value].append(net)

    endpoints_on = defaultdict(list)
    for name, pin, net in new.endpoints():
        if name not in new_registers:
            endpoints_on[base_net(name, pin)].append((name, pin, net))

    def wrong_endpoints(nets):
        return {(name, pin) for item in nets for name, pin, net in endpoints_on.get(item, [])
                if base_run.values.get(item) != new_run.values[net]}

    patch = Patch(base, args.prefix)
    created = {}
    made = {}
    used = []

    def find(net, value, avoid):
        """A net of the patched base with this value, outside avoid, one not behind a buffer first.
        Nets whose function a take-over changed are left out: theirs are mixtures of both designs,
        which agree with a new net on random patterns by chance far more often than the designs'
        own functions do."""
        best = None
        for candidate in matches.get(value, []):
            if candidate in avoid or base_run.values.get(candidate) != value or net in blacklist:
                continue
            if candidate in original and original[candidate] != value:
                continue
            if best is None or (driver_kind(best) == "buffer" and driver_kind(candidate) != "buffer"):
                best = candidate
        return best

    def realize(net, avoid, target=None):
        value = new_run.values[net]
        if target is None:
            if net in made:
                return made[net]
            found = find(net, value, avoid)
            if found is not None:
                used.append((net, found, False))
                return found
            found = find(net, mask ^ value, avoid)
            if found is not None:
                used.append((net, found, True))
                instance = patch.name("")
                patch.add("cell", instance, args.inverter)
                made[net] = patch.create_net()
                base_run.values[made[net]] = value
                patch.connect(instance, "Y", made[net])
                patch.connect(instance, "A", found)
                return made[net]
        driver = new.drivers.get(net)
        if driver is None or driver[0] == "<assign>":
            raise ValueError(f"no way to build net {net}")
        name, pin = driver
        master, connections = new.instances[name]
        cell = cells[master]
        if name in created:
            raise ValueError(f"{name} is needed twice")
        instance = name if cell.sequential else patch.name("")
        created[name] = instance
        patch.add("register" if cell.sequential else "cell", instance, master)
        for output in sorted(connections):
            if new.is_output(name, output):
                output_net = target if output == pin and target is not None else patch.create_net()
                made.setdefault(connections[output], output_net)
                base_run.values[output_net] = new_run.values[connections[output]]
                patch.connect(instance, output, output_net)
        for input_pin in sorted(connections):
            if new.is_output(name, input_pin):
                continue
            input_net = connections[input_pin]
            if cell.sequential and input_pin == "CLK":
                clock_driver = new.drivers.get(input_net)
                patch.lines.append(["clock", instance, clock_driver[0] if clock_driver else input_net])
                continue
            patch.connect(instance, input_pin, realize(input_net, avoid))
        return made[net]

    def planned(net, avoid, memo, top=False):
        """Nets made earlier that realize(net, avoid) would connect to."""
        if net in memo:
            return memo[net]
        memo[net] = set()
        value = new_run.values[net]
        if not top:
            if net in made:
                memo[net] = {made[net]}
                return memo[net]
            if find(net, value, avoid) is not None or find(net, mask ^ value, avoid) is not None:
                return memo[net]
        name, pin = new.drivers[net]
        connections = new.instances[name][1]
        result = set()
        for input_pin, input_net in connections.items():
            if not new.is_output(name, input_pin) and input_pin != "CLK":
                result |= planned(input_net, avoid, memo)
        memo[net] = result
        return result

    def refresh(nets):
        base_run.update(nets)
        for net in base_run.fanout(nets):
            if telling(base_run.values[net]):
                matches[base_run.values[net]].append(net)

    # NEW REGISTERS
    for name in new_registers:
        master, connections = new.instances[name]
        output = next(pin for pin in sorted(connections) if new.is_output(name, pin))
        realize(connections[output], set())

    def fanin(start):
        seen = set()
        stack = [start]
        while stack:
            item = stack.pop()
            if item in seen:
                continue
            seen.add(item)
            driver = base.drivers.get(item)
            if driver is None or driver[0] == "<assign>" or base.sequential(driver[0]):
                continue
            stack += [net for pin, net in base.instances[driver[0]][1].items() if not base.is_output(driver[0], pin)]
        return seen

    def load_outputs(name):
        if name == "<assign>" or base.sequential(name):
            return []
        return [item for pin, item in base.instances[name][1].items() if base.is_output(name, pin)]

    # TAKE-OVERS
    # A changed net takes over single loads of a base net that plays its part at pointer 0 (or the
    # complement of it), load by load, where that leaves fewer endpoints wrong and none newly wrong.
    # Loads are taken one by one because the base often shares such a net between a use that
    # changes (a lane's grant) and one that does not (its eligibility).
    takeovers = 0
    substitutions = []
    sources = {}
    complements = {}
    for net in reach:
        if net in blacklist or find(net, new_run.values[net], set()) is not None:
            continue
        held = held_run.values[net]
        targets = [(item, False) for item in counterparts.get(held, [])] \
            + [(item, True) for item in counterparts.get(mask ^ held, [])]
        for target, inverted in targets:
            for name, pin in list(base.readers.get(target, [])):
                if name == "<assign>" or (target, net, name, pin) in blacklist:
                    continue
                outputs = load_outputs(name)
                cone = base_run.fanout(outputs) if outputs else []
                cone_set = set(cone)
                checked = cone + ([base.instances[name][1][pin]] if not outputs else [])
                if not outputs:
                    key_nets = [target]
                else:
                    key_nets = cone
                before = wrong_endpoints(key_nets) if outputs else \
                    {(n, p) for n, p, _ in endpoints_on.get(target, []) if (n, p) == (name, pin)
                     and base_run.values[target] != new_run.values[_]}
                if outputs:
                    saved = {item: base_run.values[item] for item in cone}
                    override = new_run.values[net] ^ (mask if inverted else 0)
                    original_value = base_run.values[target]
                    base_run.values[target] = override
                    for item in cone:
                        base_run.values[item] = base_run.compute(item)
                    base_run.values[target] = original_value
                    after = wrong_endpoints(cone)
                    base_run.values.update(saved)
                    if not after < before:
                        continue
                else:
                    continue
                existing = complements.get(net) if inverted else sources.get(net, made.get(net))
                if existing is not None:
                    if existing in cone_set or fanin(existing) & cone_set:
                        continue
                elif planned(net, cone_set, {}) & cone_set:
                    continue
                if net not in sources:
                    sources[net] = realize(net, cone_set)
                source = sources[net]
                if inverted:
                    if net not in complements:
                        instance = patch.name("")
                        patch.add("cell", instance, args.inverter)
                        complements[net] = patch.create_net()
                        base_run.values[complements[net]] = mask ^ new_run.values[net]
                        patch.connect(instance, "Y", complements[net])
                        patch.connect(instance, "A", source)
                    source = complements[net]
                patch.connect(name, pin, source, "reconnect")
                refresh(outputs)
                substitutions.append((target, net, name, pin,
                                      {(n, p) for item in cone for n, p, _ in endpoints_on.get(item, [])}))
                takeovers += 1

    # STRICT CONES
    # An endpoint that the dense check found wrong gets a copy of its new cone as far as the new
    # registers reach, with no net matched there; beyond that, nets are matched as elsewhere.
    reached = set(reach)
    strict_made = {}

    def realize_strict(net):
        if net in strict_made:
            return strict_made[net]
        driver = new.drivers.get(net)
        if net not in reached or driver is None:
            return realize(net, set())
        if driver[0] == "<assign>":
            return realize_strict(driver[1])
        name, pin = driver
        master, connections = new.instances[name]
        if cells[master].sequential:
            return realize(net, set())
        instance = patch.name("")
        patch.add("cell", instance, master)
        for output in sorted(connections):
            if new.is_output(name, output):
                output_net = patch.create_net()
                strict_made[connections[output]] = output_net
                base_run.values[output_net] = new_run.values[connections[output]]
                patch.connect(instance, output, output_net)
        for input_pin in sorted(connections):
            if not new.is_output(name, input_pin):
                patch.connect(instance, input_pin, realize_strict(connections[input_pin]))
        return strict_made[net]

    # REWIRED ENDPOINTS
    # An endpoint behind a chain of buffers that feed it alone (the hold buffers of the layout) is
    # rewired at the head of the chain, so that it keeps its hold delay.
    rewired = 0
    for name, pin, net in new.endpoints():
        if name in new_registers:
            continue
        counterpart = base_net(name, pin)
        endpoint = (name, pin)
        if endpoint not in forced and base_run.values.get(counterpart) == new_run.values[net]:
            continue
        if name == "<port>":
            raise ValueError(f"output port {pin} changes; the patch does not rewire ports")
        chain = []
        while driver_kind(counterpart) == "buffer" and len(base.readers.get(counterpart, [])) == 1:
            buffer = base.drivers[counterpart][0]
            if buffer == "<assign>":
                break
            chain.append(buffer)
            name, pin = buffer, base.cells[base.instances[buffer][0]].functions[base.drivers[counterpart][1]][0][0]
            counterpart = base.instances[buffer][1][pin]
        source = realize_strict(net) if endpoint in strict else realize(net, set())
        patch.connect(name, pin, source, "reconnect")
        refresh([item for buffer in chain for item in load_outputs(buffer)])
        rewired += 1

    base.index()
    return base, patch, used, substitutions, rewired, base_net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the base's routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the ECO revision")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="patch, one Tcl list a line")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--check-seeds", type=int, default=4, help="fresh pattern sets of the final check")
    parser.add_argument("--uniform-checks", type=int, default=0,
                        help="fresh uniform pattern sets of every check, besides the biased ones")
    parser.add_argument("--dense", type=int, default=0,
                        help="patterns (a power of two) of the last check, uniform at the sources of each"
                        " endpoint that the new registers reach, cone by cone; 0 leaves it out")
    parser.add_argument("--attempts", type=int, default=24)
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--sharing", choices=("strip0", "groups"), default="strip0",
                        help="in every fourth block, strips copy strip 0 (strip0) or a strip drawn for each pattern")
    parser.add_argument("--refine", action="store_true",
                        help="add the pattern sets that refute an attempt to the next one's, in place of"
                        " copying the cones of the endpoints found wrong")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that the layout drives anew (scan outputs), as fnmatch patterns")
    args = parser.parse_args()

    global SHARING
    SHARING = args.sharing
    cells = read_liberty(args.liberty)
    base = Netlist(args.base, cells)
    new = Netlist(args.new, cells)
    new.outputs = {port for port in new.outputs if not any(fnmatch.fnmatchcase(port, item) for item in args.inserted)}
    width = args.patterns
    base_run = Simulation(base, width, 1)
    new_run = Simulation(new, width, 1)

    # NEW REGISTERS AND THEIR REACH
    new_registers = sorted(name for name in new.instances if new.sequential(name) and name not in base.instances)
    if not new_registers:
        print("FAIL: the new netlist has no register that the base lacks", file=sys.stderr)
        return 1
    held_run = Simulation(new, width, 1, held={name: 0 for name in new_registers})
    register_outputs = [net for name in new_registers for pin, net in new.instances[name][1].items()
                        if new.is_output(name, pin)]
    reach = new_run.fanout(register_outputs)
    reached = set(reach)

    # ENDPOINTS OUT OF REACH
    strays = []
    for name, pin, net in new.endpoints():
        if name in new_registers or net in reached:
            continue
        counterpart = pin if name == "<port>" else base.instances.get(name, [None, {}])[1].get(pin)
        if counterpart is None or base_run.values.get(counterpart) != new_run.values[net]:
            strays.append(f"{name}/{pin}")
    if strays:
        print(f"FAIL: {len(strays)} endpoints out of the new registers' reach differ from the base:"
              f" {' '.join(strays[:10])}", file=sys.stderr)
        return 1

    # ATTEMPTS
    # A new net whose match the fresh patterns refute is copied in the next attempt, and an endpoint
    # found wrong is rewired.
    # With --refine, each attempt is checked on pattern sets of its own, and a set on which the
    # patched base differs joins the patterns of the next attempt, which then sees the case that its
    # matches and take-overs missed.
    def dense_check(patched, base_net, seed):
        """Endpoints that the new registers reach, each compared cone by cone with its counterpart
        in the patched base on args.dense uniform patterns."""
        new_cones = ConeSimulation(new, args.dense, seed)
        base_cones = ConeSimulation(patched, args.dense, seed)
        found = set()
        for name, pin, net in new.endpoints():
            if (name in new_registers and pin == "CLK") or (net not in reached and name not in new_registers):
                continue
            counterpart = base_net(name, pin)
            if counterpart is None:
                found.add((name, pin))
                continue
            new_cones.evaluate(net)
            base_cones.evaluate(counterpart)
            if new_cones.values[net] != base_cones.values[counterpart]:
                found.add((name, pin))
        return found

    def check_sets(first, first_uniform):
        """The check's fresh pattern sets: biased ones, then uniform ones."""
        return [Simulation(new, width, seed) for seed in range(first, first + args.check_seeds)] \
            + [Simulation(new, width, f"u{seed}") for seed in range(first_uniform, first_uniform + args.uniform_checks)]

    # With --refine every failing set joins the patterns, uniform ones too. On the gated base, uniform
    # sets kept out of the patterns left one endpoint wrong on each fresh set for nine attempts, and
    # rewiring it instead copied a cone of 255 cells; joined, they gave a patch of 111 in three.
    checks_new = check_sets(2, 1)
    blacklist = set()
    forced = set()
    strict = set()
    seeds = [1]
    next_seed = 2 + args.check_seeds
    next_uniform = 1 + args.uniform_checks
    mended = False
    for attempt in range(1, args.attempts + 1):
        patched, patch, used, substitutions, rewired, base_net = build_patch(
            args, cells, new, (new_run, held_run, new_registers, reach), blacklist, forced, tuple(seeds), strict)
        refuted = set()
        wrong = set()
        failing = []
        for check_new in checks_new:
            before = (len(refuted), len(wrong))
            check_base = Simulation(patched, width, check_new.seed)
            for net, found, inverted in used:
                expected = check_new.values[net] ^ (check_new.mask if inverted else 0)
                if check_base.values.get(found) != expected:
                    refuted.add(net)
            for name, pin, net in new.endpoints():
                if name in new_registers and pin == "CLK":
                    continue
                if check_base.values.get(base_net(name, pin)) != check_new.values[net]:
                    wrong.add((name, pin))
            if (len(refuted), len(wrong)) != before:
                failing.append(check_new.seed)
        print(f"attempt {attempt}: {len(substitutions)} loads taken over, {rewired} endpoints rewired,"
              f" {len(refuted)} matches refuted, {len(wrong)} endpoints wrong on fresh patterns"
              f"{f' (pattern sets {seeds})' if args.refine else ''}"
              f"{f'; failing sets {failing}' if failing else ''}", flush=True)
        if not wrong and not refuted and not mended and args.dense:
            wrong = dense_check(patched, base_net, f"dense{attempt}")
            print(f"attempt {attempt}: {len(wrong)} endpoints wrong on {args.dense} uniform patterns of"
                  f" their cones{f': {sorted(wrong)[:6]}' if wrong else ''}", flush=True)
            if wrong:
                # The cone of each such endpoint is built anew as far as the new registers reach:
                # its nets there take no match, which simulated patterns could not refute.
                strict |= wrong
                forced |= wrong
                mended = True
                continue
        if not wrong and not refuted:
            if not mended:
                break
            mended = False
            checks_new = check_sets(next_seed, next_uniform)
            next_seed += args.check_seeds
            next_uniform += args.uniform_checks
            continue
        if args.refine and failing:
            # A refuted match is wrong on some pattern whatever the seeds, so it is never used again.
            blacklist |= refuted
            seeds += failing
            new_run = Simulation(new, width, tuple(seeds))
            held_run = Simulation(new, width, tuple(seeds), held={name: 0 for name in new_registers})
            checks_new = check_sets(next_seed, next_uniform)
            next_seed += args.check_seeds
            next_uniform += args.uniform_checks
            mended = False
            continue
        covered = set()
        for target, net, name, pin, reached_endpoints in substitutions:
            if reached_endpoints & wrong:
                blacklist.add((target, net, name, pin))
                covered |= reached_endpoints & wrong
        wrong -= covered
        blacklist |= refuted
        forced |= wrong
        mended = True
    else:
        print(f"FAIL: the patched base still differs from the new netlist after {args.attempts} attempts",
              file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        for line in patch.lines:
            handle.write(" ".join("{" + item + "}" for item in line) + "\n")
    added = [line[2] for line in patch.lines if line[0] in ("cell", "register")]
    print(f"new registers: {' '.join(new_registers)}")
    print(f"cells added: {len(added)}")
    print(f"the patched base agrees with the new netlist at every endpoint on {args.check_seeds} fresh biased"
          f" and {args.uniform_checks} fresh uniform pattern sets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
