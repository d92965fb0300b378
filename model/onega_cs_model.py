#!/usr/bin/env python3
import argparse
import os
import sys
from dataclasses import dataclass, field

# GEOMETRY
STRIPS = 4
STRIP_SLOTS = 32
EVENT_SLOTS = 128
GRID = 32
WINDOW = 9
BANDS = 8
ROWS_PER_BAND = 4
BINS = 16
BIN_STEP = 288
PAIRS_PER_WORD = 6
UPDATE_BUDGET = 360
GHOST_AREA_RESET = 0x4000
MASK16 = 0xFFFF
MASK64 = (1 << 64) - 1


# CANDIDATES

@dataclass
class Particle:
    word: int
    strip: int
    index: int

    @property
    def pt(self):
        return self.word & MASK16

    @property
    def eta_offset(self):
        return (self.word >> 16) & 31

    @property
    def eta_cell(self):
        return (self.word >> 21) & 31

    @property
    def phi_offset(self):
        return (self.word >> 26) & 31

    @property
    def phi_cell(self):
        return (self.word >> 31) & 31


def intake_event(words):
    particles = []
    per_strip = [0] * STRIPS
    dropped = 0
    for word in words:
        if word & MASK16 == 0:
            continue
        strip = (word >> 34) & 3
        if per_strip[strip] == STRIP_SLOTS or len(particles) == EVENT_SLOTS:
            dropped += 1
            continue
        particles.append(Particle(word, strip, per_strip[strip]))
        per_strip[strip] += 1
    return particles, dropped


def split_events(stream):
    events = []
    current = []
    for last, word in stream:
        current.append(word)
        if last:
            events.append(current)
            current = []
    return events, current


# WINDOW

@dataclass(frozen=True)
class WindowChoice:
    replace: bool
    long_is_eta: bool
    eta_sign: int
    phi_sign: int


def clamp_centre(cell):
    return min(max(cell, 1), GRID - 2)


def window_choice(particle):
    eta_cell = particle.eta_cell
    phi_cell = particle.phi_cell
    eta_sign = 1 if particle.eta_offset >= 16 else -1
    phi_sign = 1 if particle.phi_offset >= 16 else -1
    a = abs(particle.eta_offset - 16)
    b = abs(particle.phi_offset - 16)
    long_is_eta = a >= b
    if long_is_eta:
        long_value, short_value = a, b
        far_cell = eta_cell + 2 * eta_sign
    else:
        long_value, short_value = b, a
        far_cell = phi_cell + 2 * phi_sign
    unclamped = clamp_centre(eta_cell) == eta_cell and clamp_centre(phi_cell) == phi_cell
    replace = 3 * long_value + short_value > 32 and unclamped and 0 <= far_cell < GRID
    return WindowChoice(replace, long_is_eta, eta_sign, phi_sign)


def window_ghosts(particle):
    centre_eta = clamp_centre(particle.eta_cell)
    centre_phi = clamp_centre(particle.phi_cell)
    ghosts = [(centre_eta + p // 3 - 1, centre_phi + p % 3 - 1) for p in range(WINDOW)]
    choice = window_choice(particle)
    if choice.replace:
        corner = 3 * (1 - choice.eta_sign) + (1 - choice.phi_sign)
        if choice.long_is_eta:
            ghosts[corner] = (particle.eta_cell + 2 * choice.eta_sign, particle.phi_cell)
        else:
            ghosts[corner] = (particle.eta_cell, particle.phi_cell + 2 * choice.phi_sign)
    return ghosts


def axis_distance(cell, offset, ghost):
    return 32 * (cell - ghost) + offset - 16


def squared_distance(particle, ghost):
    row, column = ghost
    d_eta = axis_distance(particle.eta_cell, particle.eta_offset, row)
    d_phi = axis_distance(particle.phi_cell, particle.phi_offset, column)
    return d_eta * d_eta + d_phi * d_phi


def bin_of(r2):
    return min(r2 // BIN_STEP, BINS - 1)


# PAIR LISTS

@dataclass(frozen=True)
class Pair:
    strip: int
    index: int
    position: int
    row: int
    column: int
    bin: int

    @property
    def bank(self):
        return self.column >> 3

    @property
    def own_bank(self):
        return self.bank == self.strip

    @property
    def ghost(self):
        return (self.row, self.column)


def particle_pairs(particle):
    pairs = []
    for position, ghost in enumerate(window_ghosts(particle)):
        r2 = squared_distance(particle, ghost)
        pairs.append(Pair(particle.strip, particle.index, position, ghost[0], ghost[1], bin_of(r2)))
    return pairs


def bin_groups(particles, strip):
    own = [[] for _ in range(BINS)]
    cross = [[] for _ in range(BINS)]
    for particle in particles:
        if particle.strip != strip:
            continue
        for pair in particle_pairs(particle):
            (own if pair.own_bank else cross)[pair.bin].append(pair)
    return [own[b] + cross[b] for b in range(BINS)]


def pair_lists(particles):
    lists = []
    for strip in range(STRIPS):
        lists.append([pair for group in bin_groups(particles, strip) for pair in group])
    return lists


def pair_field(pair):
    return (1 << 9) | (pair.index << 4) | pair.position


def pair_memory_words(particles):
    """Per strip, the pair memory words of one event from word 0 up.

    Unused fields of a bin's last word are all zero.
    """
    memory = []
    for strip in range(STRIPS):
        words = []
        for b, group in enumerate(bin_groups(particles, strip)):
            for start in range(0, len(group), PAIRS_PER_WORD):
                word = b << 60
                for j, pair in enumerate(group[start:start + PAIRS_PER_WORD]):
                    word |= pair_field(pair) << (10 * j)
                words.append(word)
        memory.append(words)
    return memory


def pair_word_counts(particles):
    return [len(words) for words in pair_memory_words(particles)]


# DENSITIES

@dataclass
class DensitySet:
    rho: list
    damaged: bool
    area: int = GHOST_AREA_RESET


class DensityIntake:
    def __init__(self):
        self.synchronized = False
        self.open_bands = None
        self.expected = 0
        self.closed = []
        self.opened = 0
        self.dropped = 0
        self.damaged = 0

    def take(self, word):
        band = (word >> 16) & 7
        rho = word & MASK16
        if not self.synchronized:
            if band != 0:
                self.dropped += 1
                return
            self.synchronized = True
        if self.open_bands is None:
            self.open_set()
        elif band == 0:
            self.close_set()
            self.open_set()
        elif band < self.expected:
            self.dropped += 1
            return
        self.open_bands[band] = rho
        self.expected = band + 1
        if band == BANDS - 1:
            self.close_set()

    def open_set(self):
        self.open_bands = [None] * BANDS
        self.opened += 1

    def close_set(self):
        damaged = None in self.open_bands
        rho = [0 if value is None else value for value in self.open_bands]
        self.closed.append(DensitySet(rho, damaged))
        self.damaged += damaged
        self.open_bands = None


def start_values(density):
    return [min((rho * density.area) >> 16, MASK16) for rho in density.rho]


# UPDATE

def transfer(particle_residual, ghost_residual):
    moved = min(particle_residual, ghost_residual)
    return particle_residual - moved, ghost_residual - moved


@dataclass
class IssueCycle:
    pointer: int
    pairs: list
    stalled: list
    next_pointer: int


def schedule_trace(lists, rotate=False, pointer=0):
    """Each issue cycle's pointer, pairs issued in lane order and lanes stalled by a conflict.

    The pointer starts at 0 in every event; another start serves only to show what a
    pointer left over from the event before would change.
    """
    heads = [0] * STRIPS
    cycles = []
    while len(cycles) < UPDATE_BUDGET:
        waiting = [lane for lane in range(STRIPS) if heads[lane] < len(lists[lane])]
        if not waiting:
            break
        current_bin = min(lists[lane][heads[lane]].bin for lane in waiting)
        order = [(pointer + step) % STRIPS for step in range(STRIPS)] if rotate else list(range(STRIPS))
        winners = {}
        stalled = []
        stalled_banks = set()
        for lane in order:
            if lane not in waiting:
                continue
            head = lists[lane][heads[lane]]
            if head.bin != current_bin:
                continue
            if head.bank in winners:
                stalled.append(lane)
                stalled_banks.add(head.bank)
            else:
                winners[head.bank] = lane
        issued = sorted(winners.values())
        cycle = IssueCycle(pointer, [lists[lane][heads[lane]] for lane in issued], sorted(stalled), pointer)
        for lane in issued:
            heads[lane] += 1

        # ECO pointer
        if rotate and stalled_banks:
            winning_bank = {lane: bank for bank, lane in winners.items()}
            for lane in order:
                if winning_bank.get(lane) in stalled_banks:
                    pointer = (lane + 1) % STRIPS
                    break
        cycle.next_pointer = pointer
        cycles.append(cycle)
    return cycles


def schedule(lists, rotate=False, pointer=0):
    """Pairs issued in each issue cycle, lane order within a cycle."""
    return [cycle.pairs for cycle in schedule_trace(lists, rotate, pointer)]


@dataclass
class EventResult:
    particles: list
    dropped: int
    density: DensitySet
    lists: list
    cycles: list
    residuals: dict
    unreached: int
    outputs: list

    @property
    def issue_cycles(self):
        return len(self.cycles)

    @property
    def pairs(self):
        return WINDOW * len(self.particles)


def update(particles, lists, starts, rotate=False):
    residuals = {(p.strip, p.index): p.pt for p in particles}
    ghosts = {}
    cycles = schedule(lists, rotate)
    issued = 0
    for cycle in cycles:
        for pair in cycle:
            key = (pair.strip, pair.index)
            ghost = ghosts.get(pair.ghost, starts[pair.row // ROWS_PER_BAND])
            residuals[key], ghosts[pair.ghost] = transfer(residuals[key], ghost)
            issued += 1
    return cycles, residuals, WINDOW * len(particles) - issued


def survivor_words(particles, residuals):
    words = []
    for particle in particles:
        residual = residuals[(particle.strip, particle.index)]
        if residual:
            words.append((particle.word & ~MASK16 & MASK64) | residual)
    if not words:
        return [(1, 0)]
    return [(0, word) for word in words[:-1]] + [(1, words[-1])]


def run_event(words, density, rotate=False):
    particles, dropped = intake_event(words)
    lists = pair_lists(particles)
    cycles, residuals, unreached = update(particles, lists, start_values(density), rotate)
    outputs = survivor_words(particles, residuals)
    return EventResult(particles, dropped, density, lists, cycles, residuals, unreached, outputs)


# WHOLE STREAMS

@dataclass
class StreamResult:
    events: list = field(default_factory=list)
    events_in: int = 0
    waiting_events: int = 0
    partial_words: int = 0
    density_sets: int = 0
    open_set: bool = False
    counters: dict = field(default_factory=dict)

    @property
    def outputs(self):
        return [item for event in self.events for item in event.outputs]


def run_stream(cand_stream, rho_words, areas, rotate=False):
    """Run a candidate stream of (tlast, word), density words and one area per set.

    Events whose density set never closes wait, as the block does, so they
    and every event after them produce nothing.
    """
    event_words, partial = split_events(cand_stream)
    intake = DensityIntake()
    for word in rho_words:
        intake.take(word)
    if len(areas) < intake.opened:
        raise ValueError(f"{intake.opened} density sets but {len(areas)} area values")
    for number, density in enumerate(intake.closed):
        density.area = areas[number]

    result = StreamResult()
    result.events_in = len(event_words)
    result.partial_words = len(partial)
    result.density_sets = intake.opened
    result.open_set = intake.open_bands is not None
    cand_dropped = 0
    for number, words in enumerate(event_words):
        if number >= len(intake.closed):
            result.waiting_events = len(event_words) - number
            break
        event = run_event(words, intake.closed[number], rotate)
        cand_dropped += event.dropped
        result.events.append(event)

    unreached = [event.unreached for event in result.events]
    result.counters = {
        "EVENTS_IN": result.events_in,
        "EVENTS_OUT": len(result.events),
        "CAND_DROPPED": cand_dropped,
        "RHO_DROPPED": intake.dropped,
        "RHO_DAMAGED": intake.damaged,
        "UNREACHED_LAST": unreached[-1] if unreached else 0,
        "UNREACHED_TOTAL": sum(unreached),
    }
    return result


def schedule_statistics(result):
    cycles = [event.issue_cycles for event in result.events]
    pairs = sum(event.pairs for event in result.events)
    unreached = sum(event.unreached for event in result.events)
    return {
        "events": len(cycles),
        "mean_issue_cycles": sum(cycles) / len(cycles) if cycles else 0.0,
        "max_issue_cycles": max(cycles, default=0),
        "pairs": pairs,
        "unreached": unreached,
        "unreached_fraction": unreached / pairs if pairs else 0.0,
        "events_with_unreached": sum(1 for event in result.events if event.unreached),
    }


def conflict_statistics(result, rotate=False):
    """Per lane over a stream: pairs issued, conflicts lost and pairs left unreached."""
    lanes = [{"issued": 0, "lost": 0, "unreached": 0} for _ in range(STRIPS)]
    conflict_cycles = 0
    issue_cycles = 0
    for event in result.events:
        trace = schedule_trace(event.lists, rotate)
        issue_cycles += len(trace)
        for cycle in trace:
            conflict_cycles += bool(cycle.stalled)
            for pair in cycle.pairs:
                lanes[pair.strip]["issued"] += 1
            for lane in cycle.stalled:
                lanes[lane]["lost"] += 1
        for lane, pairs in enumerate(event.lists):
            issued = sum(1 for cycle in trace for pair in cycle.pairs if pair.strip == lane)
            lanes[lane]["unreached"] += len(pairs) - issued
    return {"lanes": lanes, "conflict_cycles": conflict_cycles, "issue_cycles": issue_cycles}


def conflict_table(statistics):
    lanes = statistics["lanes"]
    lost = sum(lane["lost"] for lane in lanes)
    lines = [f"{'lane':>4s} {'issued':>7s} {'lost':>6s} {'lost %':>7s} {'share %':>8s} {'unreached':>9s}"]
    for number, lane in enumerate(lanes):
        rate = 100 * lane["lost"] / lane["issued"] if lane["issued"] else 0.0
        share = 100 * lane["lost"] / lost if lost else 0.0
        lines.append(f"{number:4d} {lane['issued']:7d} {lane['lost']:6d} {rate:7.2f} {share:8.1f} {lane['unreached']:9d}")
    lines.append(f"{statistics['conflict_cycles']} of {statistics['issue_cycles']} issue cycles stall a lane")
    return lines


# CASE FILES

CASE_FILES = ("cand.hex", "rho.hex", "area.hex", "expect.hex", "unreached.hex", "counts.hex")


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().split()]


def read_case(folder):
    cand = [(value >> 64, value & MASK64) for value in read_hex(os.path.join(folder, "cand.hex"))]
    rho = read_hex(os.path.join(folder, "rho.hex"))
    areas = read_hex(os.path.join(folder, "area.hex"))
    return cand, rho, areas


def expectation_lines(cand, rho, result):
    """Text of expect.hex, unreached.hex and counts.hex for a finished stream."""
    counters = result.counters
    unreached = [event.unreached for event in result.events]
    outputs = result.outputs
    counts = [
        len(cand),
        len(rho),
        len(outputs),
        result.events_in,
        counters["UNREACHED_TOTAL"],
        counters["CAND_DROPPED"],
        counters["RHO_DROPPED"],
        counters["RHO_DAMAGED"],
        result.density_sets,
        counters["EVENTS_OUT"],
        counters["UNREACHED_LAST"],
        max(unreached, default=0),
    ]
    return {
        "expect.hex": [f"{(last << 64) | word:017x}" for last, word in outputs],
        "unreached.hex": [f"{value:08x}" for value in unreached],
        "counts.hex": [f"{value:08x}" for value in counts],
    }


def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        handle.write("".join(line + "\n" for line in lines))


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the Onega-CS reference model on a case folder.")
    parser.add_argument("case", help="folder with cand.hex, rho.hex and area.hex")
    parser.add_argument("--eco", action="store_true", help="rotating lane priority of the ECO revision")
    parser.add_argument("--check", action="store_true",
                        help="compare with the folder's expect.hex, unreached.hex and counts.hex")
    parser.add_argument("--write", metavar="DIR", help="write expect.hex, unreached.hex and counts.hex to DIR")
    parser.add_argument("--pair-words", action="store_true", help="print each strip's pair memory words")
    parser.add_argument("--conflict-stats", action="store_true",
                        help="print each lane's pairs issued, conflicts lost and pairs unreached")
    args = parser.parse_args(argv)

    cand, rho, areas = read_case(args.case)
    result = run_stream(cand, rho, areas, rotate=args.eco)
    for name, value in result.counters.items():
        print(f"{name:16s} {value}")
    statistics = schedule_statistics(result)
    print(f"{'issue cycles':16s} mean {statistics['mean_issue_cycles']:.1f} max {statistics['max_issue_cycles']}")
    print(f"{'unreached':16s} {statistics['unreached']} of {statistics['pairs']} pairs"
          f" ({100 * statistics['unreached_fraction']:.2f}%),"
          f" {statistics['events_with_unreached']} of {statistics['events']} events")
    if result.waiting_events or result.partial_words or result.open_set:
        print(f"incomplete stream: {result.waiting_events} events wait for densities,"
              f" {result.partial_words} words after the last tlast, open set {result.open_set}")

    if args.pair_words:
        for number, event in enumerate(result.events):
            for strip, words in enumerate(pair_memory_words(event.particles)):
                print(f"event {number} strip {strip} words {len(words)}")
                for word in words:
                    print(f"  {word:016x}")

    if args.conflict_stats:
        print("priority " + ("rotating" if args.eco else "fixed"))
        for line in conflict_table(conflict_statistics(result, args.eco)):
            print(line)

    lines = expectation_lines(cand, rho, result)
    if args.write:
        os.makedirs(args.write, exist_ok=True)
        for name, content in lines.items():
            write_lines(os.path.join(args.write, name), content)

    if args.check:
        failures = 0
        for name, content in lines.items():
            path = os.path.join(args.case, name)
            if not os.path.exists(path):
                print(f"MISSING {path}")
                failures += 1
                continue
            with open(path) as handle:
                found = handle.read().split()
            if found != content:
                mismatch = next((i for i, (a, b) in enumerate(zip(found, content)) if a != b),
                                min(len(found), len(content)))
                print(f"MISMATCH {name} line {mismatch + 1}, {len(found)} lines against {len(content)} from the model")
                failures += 1
        print("CHECK FAIL" if failures else "CHECK PASS")
        return 1 if failures else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
