#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.dont_write_bytecode = True
MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_DIR)

import onega_cs_model as model  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(MODEL_DIR), "tests", "cases")
AREA = model.GHOST_AREA_RESET

# The ECO revision's cases go to their own folder, so the committed cases stay those of the base.
settings = {"cases": CASES_DIR, "rotate": False}


# WORDS

def candidate(eta_cell, eta_offset, phi_cell, phi_offset, pt, payload=0):
    return pt | eta_offset << 16 | eta_cell << 21 | phi_offset << 26 | phi_cell << 31 | payload << 36


def placeholder(rng):
    return rng.getrandbits(64) & ~0xFFFF


def random_pt(rng):
    # Half flat over the range, half flat in log, so small and large pT both occur.
    if rng.random() < 0.5:
        return rng.randint(1, 0xFFFF)
    return min(0xFFFF, int(math.exp(rng.uniform(0.0, math.log(0xFFFF)))))


def random_particle(rng, strip, pt=None):
    return candidate(rng.randrange(32), rng.randrange(32), strip * 8 + rng.randrange(8), rng.randrange(32),
                     random_pt(rng) if pt is None else pt, rng.getrandbits(28))


def random_event(rng, per_strip):
    words = [random_particle(rng, strip) for strip in range(4) for _ in range(per_strip[strip])]
    rng.shuffle(words)
    return words


def density_set(rng, low=4000, high=16000, bands=range(8), junk_bits=False):
    words = []
    for band in bands:
        high_bits = rng.getrandbits(13) << 19 if junk_bits else 0
        words.append(high_bits | band << 16 | rng.randint(low, high))
    return words


def clean_sets(rng, count, low=4000, high=16000):
    return [word for _ in range(count) for word in density_set(rng, low, high)]


def with_tlast(events):
    return [(int(i == len(words) - 1), word) for words in events for i, word in enumerate(words)]


# CASE FILES

def write_case(name, events, rho, areas):
    cand = with_tlast(events)
    result = model.run_stream(cand, rho, areas, rotate=settings["rotate"])

    # Every event must complete, or the testbench would wait for ever.
    assert result.events_in == len(events) and len(result.events) == len(events), name
    assert result.density_sets == len(events) == len(areas), name
    assert not result.open_set and not result.waiting_events and not result.partial_words, name

    # The testbench finds a set's first word by position, so a changing area needs clean sets.
    if len(set(areas)) > 1:
        assert len(rho) == 8 * len(areas), name
        assert result.counters["RHO_DROPPED"] == 0 and result.counters["RHO_DAMAGED"] == 0, name

    folder = os.path.join(settings["cases"], name)
    os.makedirs(folder, exist_ok=True)
    model.write_lines(os.path.join(folder, "cand.hex"), [f"{last << 64 | word:017x}" for last, word in cand])
    model.write_lines(os.path.join(folder, "rho.hex"), [f"{word:08x}" for word in rho])
    model.write_lines(os.path.join(folder, "area.hex"), [f"{area:08x}" for area in areas])
    for file_name, lines in model.expectation_lines(cand, rho, result).items():
        model.write_lines(os.path.join(folder, file_name), lines)

    statistics = model.schedule_statistics(result)
    line = (f"{name:18s} events {len(events):2d}  words in {len(cand):4d} out {len(result.outputs):4d}"
            f"  issue cycles mean {statistics['mean_issue_cycles']:5.1f} max {statistics['max_issue_cycles']:3d}"
            f"  unreached {statistics['unreached']:4d} ({100 * statistics['unreached_fraction']:.2f}%)")
    if settings["rotate"]:
        words, counts = revision_differences(result, model.run_stream(cand, rho, areas))
        line += f"  against fixed priority: {words} words, {counts} unreached counts differ"
    print(line)
    return result


def revision_differences(result, other):
    """Output words and unreached counts in which two results of one stream differ."""
    words = 0
    for event, other_event in zip(result.events, other.events):
        words += sum(a != b for a, b in zip(event.outputs, other_event.outputs))
        words += abs(len(event.outputs) - len(other_event.outputs))
    counts = sum(a.unreached != b.unreached for a, b in zip(result.events, other.events))
    return words, counts


def survivor_fraction(result):
    particles = sum(len(event.particles) for event in result.events)
    survivors = sum(1 for event in result.events for value in event.residuals.values() if value)
    return survivors / particles


def pair_transfers(event):
    starts = model.start_values(event.density)
    residuals = {(particle.strip, particle.index): particle.pt for particle in event.particles}
    ghosts = {}
    moved = {}
    for cycle in event.cycles:
        for pair in cycle:
            key = (pair.strip, pair.index)
            before = residuals[key]
            ghost = ghosts.get(pair.ghost, starts[pair.row // model.ROWS_PER_BAND])
            residuals[key], ghosts[pair.ghost] = model.transfer(before, ghost)
            moved[pair] = before - residuals[key]
    return moved


def far_word_ends(event):
    """Per strip, the sixth own-bank pair of bin 14, or None if the bin has no full word."""
    ends = []
    for pairs in event.lists:
        far = [pair for pair in pairs if pair.bin == 14 and pair.own_bank]
        ends.append(far[5] if len(far) >= 6 else None)
    return ends


def far_word_event(rng):
    # Bin 14 of the own bank is reached only from the eta edges, and in the other events its ghosts are empty by
    # the time it issues. Here edge particles of high pT fill a whole bin 14 word in every strip, and the event is
    # drawn again until each word's sixth pair still moves momentum, so a lost last field shows in a residual.
    for attempt in range(1000):
        words = []
        for strip in range(4):
            pairs = 0
            while pairs < 6:
                top = rng.random() < 0.5
                eta_cell = rng.choice((0, 1) if top else (30, 31))
                eta_offset = rng.randrange(6) if top else 31 - rng.randrange(6)
                word = candidate(eta_cell, eta_offset, strip * 8 + rng.randrange(8), rng.randrange(32),
                                 rng.randint(0xC000, 0xFFFF), rng.getrandbits(28))
                far = [pair for pair in model.particle_pairs(model.Particle(word, strip, 0))
                       if pair.bin == 14 and pair.own_bank]
                if far:
                    words.append(word)
                    pairs += len(far)
        rng.shuffle(words)
        rho = density_set(rng)
        event = model.run_event(words, model.DensitySet([word & 0xFFFF for word in rho], False, AREA))
        moved = pair_transfers(event)
        if all(end is not None and moved.get(end, 0) > 0 for end in far_word_ends(event)):
            return words, rho
    raise AssertionError("no far-bin event in 1000 draws")


# CASES

def workload():
    # workload of sixteen full random events
    rng = random.Random(1001)
    events = [random_event(rng, [32] * 4) for _ in range(16)]
    result = write_case("workload", events, clean_sets(rng, 16), [AREA] * 16)
    assert 1 / 3 <= survivor_fraction(result) <= 2 / 3


def overflow():
    # overflow of the strip limit, with placeholders mixed in
    rng = random.Random(1002)
    events = []

    words = [random_particle(rng, 1) for _ in range(40)]
    words += [random_particle(rng, strip) for strip in (0, 2, 3) for _ in range(8)]
    words += [placeholder(rng) for _ in range(12)]
    rng.shuffle(words)
    events.append(words)

    # 150 words, the last a candidate over its strip limit
    words = [random_particle(rng, strip) for strip in range(4) for _ in range(36)]
    words += [placeholder(rng) for _ in range(5)]
    rng.shuffle(words)
    events.append(words + [random_particle(rng, 2)])

    words = [random_particle(rng, 1) for _ in range(40)] + [placeholder(rng) for _ in range(6)]
    rng.shuffle(words)
    events.append(words + [placeholder(rng)])

    events.append(random_event(rng, [16, 16, 16, 16]))

    words = [random_particle(rng, strip) for strip in (0, 2) for _ in range(32)]
    rng.shuffle(words)
    events.append(words)

    result = write_case("overflow", events, clean_sets(rng, len(events)), [AREA] * len(events))
    assert [event.dropped for event in result.events] == [8, 17, 8, 0, 0]
    assert len(result.events[1].particles) == 128


def empty():
    # empty events, and one event that absorbs every particle
    rng = random.Random(1003)
    events = [
        random_event(rng, [10, 10, 10, 10]),
        [placeholder(rng)],
        [placeholder(rng) for _ in range(12)],
        random_event(rng, [8, 8, 8, 8]),
        random_event(rng, [6, 6, 6, 6]),
        random_event(rng, [10, 10, 10, 10]),
    ]
    rho = clean_sets(rng, 4) + density_set(rng, 0xFFFF, 0xFFFF) + clean_sets(rng, 1)
    result = write_case("empty", events, rho, [AREA] * 4 + [0xFFFF] + [AREA])
    for number in (1, 2, 4):
        assert result.events[number].outputs == [(1, 0)]
    assert len(result.events[4].particles) == 24


def rho_slip():
    # rho_slip with junk before band 0, lost bands 3, 0 and 7, and a repeated band
    rng = random.Random(1004)
    events = [random_event(rng, [12, 12, 12, 12]) for _ in range(8)]
    rho = density_set(rng, bands=[2, 7, 5], junk_bits=True)
    rho += density_set(rng, junk_bits=True)
    rho += density_set(rng, bands=[0, 1, 2, 4, 5, 6, 7], junk_bits=True)
    rho += density_set(rng, bands=[0, 1, 2, 2, 3, 4, 5, 6, 7], junk_bits=True)
    rho += density_set(rng, bands=range(1, 8), junk_bits=True)
    rho += density_set(rng, junk_bits=True)
    rho += density_set(rng, bands=range(7), junk_bits=True)
    rho += density_set(rng, junk_bits=True)
    rho += density_set(rng, junk_bits=True)
    result = write_case("rho_slip", events, rho, [AREA] * 8)
    assert result.counters["RHO_DROPPED"] == 4 and result.counters["RHO_DAMAGED"] == 3


def reset_pre():
    # reset_pre traffic, which a core reset cuts in the third event
    rng = random.Random(1005)
    events = [random_event(rng, sizes) for sizes in ([16] * 4, [32] * 4, [24] * 4, [20] * 4)]
    write_case("reset_pre", events, clean_sets(rng, 4), [AREA] * 4)


def reset_post():
    # reset_post traffic behind the tail of a cut density set
    rng = random.Random(1006)
    events = [random_event(rng, sizes) for sizes in ([20] * 4, [32] * 4, [8, 16, 24, 32], [12] * 4)]
    rho = density_set(rng, bands=[5, 6, 7]) + clean_sets(rng, 4)
    result = write_case("reset_post", events, rho, [AREA] * 4)
    assert result.counters["RHO_DROPPED"] == 3


def area_change():
    # area_change from 0x4000 to 0x8000 at set 3 and to 0x2000 at set 6
    rng = random.Random(1007)
    events = [random_event(rng, [16] * 4) for _ in range(8)]
    write_case("area_change", events, clean_sets(rng, 8), [0x4000] * 3 + [0x8000] * 3 + [0x2000] * 2)


def clustered():
    # clustered pairs in few bins
    rng = random.Random(1008)
    events = []

    # Cells 0 and 31 are left out, because a clamped window spreads its pairs over more bins.
    def event_at(offsets, same_cell=False):
        words = []
        for strip in range(4):
            for number in range(32):
                if number == 0 or not same_cell:
                    eta_cell = rng.randrange(1, 31)
                    phi_cell = min(max(strip * 8 + rng.randrange(8), 1), 30)
                    eta_offset, phi_offset = rng.choice(offsets)
                words.append(candidate(eta_cell, eta_offset, phi_cell, phi_offset, random_pt(rng),
                                       rng.getrandbits(28)))
        rng.shuffle(words)
        return words

    events.append(event_at([(16, 16)]))
    events.append(event_at([(eta, phi) for eta in (15, 16, 17) for phi in (15, 16, 17)]))
    events.append(event_at([(8, 12), (9, 12), (8, 11)]))
    events.append(event_at([(16, 16)], same_cell=True))
    events.append(event_at([(8, 8), (24, 24)]))
    result = write_case("clustered", events, clean_sets(rng, len(events)), [AREA] * len(events))
    for event in result.events:
        bins = {pair.bin for pairs in event.lists for pair in pairs}
        assert len(bins) <= 10, sorted(bins)


def repeat_positions():
    # repeat_positions of one particle set under changing densities
    rng = random.Random(1009)
    words = random_event(rng, [24] * 4)
    events = [list(words) for _ in range(4)]
    rho = clean_sets(rng, 1, 12000, 20000) + clean_sets(rng, 1, 500, 2000)
    rho += clean_sets(rng, 1, 6000, 10000) + clean_sets(rng, 1, 14000, 16000)
    result = write_case("repeat_positions", events, rho, [AREA] * 4)
    outputs = [event.outputs for event in result.events]
    assert all(outputs[i] != outputs[i + 1] for i in range(3))


def edges():
    # edges of the grid and strips, and the window replacement threshold
    rng = random.Random(1010)
    words = []

    # corners and edges
    for eta_cell in (0, 1, 30, 31):
        for phi_cell in (0, 1, 30, 31):
            for eta_offset, phi_offset in ((0, 0), (31, 31), (16, 16), (0, 31)):
                words.append(candidate(eta_cell, eta_offset, phi_cell, phi_offset, random_pt(rng)))

    # strip borders
    for phi_cell in (7, 8, 15, 16, 23, 24):
        for phi_offset in (0, 31, 16):
            for eta_offset in (0, 16, 31):
                words.append(candidate(rng.randrange(2, 30), eta_offset, phi_cell, phi_offset, random_pt(rng)))

    # 3L + S of 32 keeps the corner, 33 replaces it
    long_short = [(8, 8), (9, 5), (10, 2), (9, 6), (10, 3), (11, 0)]
    for long_value, short_value in long_short:
        for long_sign in (1, -1):
            for short_sign in (1, -1):
                long_offset = 16 + long_value if long_sign > 0 else 16 - long_value
                short_offset = 16 + short_value if short_sign > 0 else 16 - short_value
                cells = (rng.randrange(2, 30), rng.randrange(2, 30))
                words.append(candidate(cells[0], long_offset, cells[1], short_offset, random_pt(rng)))
                if long_value != short_value:
                    words.append(candidate(cells[0], short_offset, cells[1], long_offset, random_pt(rng)))

    # replacement stopped by the grid edge, and allowed one cell further in
    for cell, offset in ((1, 0), (30, 31), (2, 0), (29, 31)):
        words.append(candidate(cell, offset, rng.randrange(2, 30), 16, random_pt(rng)))
        words.append(candidate(rng.randrange(2, 30), 16, cell, offset, random_pt(rng)))

    # replacement two columns into the next strip
    for phi_cell, phi_offset in ((7, 31), (6, 31), (9, 0), (8, 0), (23, 31), (25, 0)):
        words.append(candidate(rng.randrange(2, 30), 16, phi_cell, phi_offset, random_pt(rng)))

    # every bin and class of every strip, up to a second word of pairs where the geometry allows
    fill = {}
    for attempt in range(60000):
        strip = rng.randrange(4)
        border = rng.choice((strip * 8, strip * 8 + 7, strip * 8 + rng.randrange(8)))
        word = candidate(rng.randrange(32), rng.randrange(32), border, rng.randrange(32), random_pt(rng))
        particle = model.Particle(word, strip, 0)
        keys = {(strip, pair.bin, pair.own_bank) for pair in model.particle_pairs(particle)}
        if any(fill.get(key, 0) < 30 for key in keys):
            words.append(word)
            for pair in model.particle_pairs(particle):
                key = (strip, pair.bin, pair.own_bank)
                fill[key] = fill.get(key, 0) + 1

    # Spread over events so that no strip passes 32.
    words = [word | rng.getrandbits(28) << 36 for word in words]
    rng.shuffle(words)
    events = []
    per_strip = None
    for word in words:
        strip = (word >> 34) & 3
        if per_strip is None or per_strip[strip] == 32:
            events.append([])
            per_strip = [0] * 4
        events[-1].append(word)
        per_strip[strip] += 1

    rho = clean_sets(rng, len(events))

    # a full bin 14 word in every strip, last of all
    far_words, far_rho = far_word_event(random.Random(1012))
    events.append(far_words)
    rho += far_rho

    result = write_case("edges", events, rho, [AREA] * len(events))
    particles = [particle for event in result.events for particle in event.particles]
    assert len(particles) == len(words) + len(far_words)
    moved = pair_transfers(result.events[-1])
    assert all(end is not None and moved.get(end, 0) > 0 for end in far_word_ends(result.events[-1]))
    kinds = set()
    for particle in particles:
        a = abs(particle.eta_offset - 16)
        b = abs(particle.phi_offset - 16)
        interior = all(1 <= cell <= 30 for cell in (particle.eta_cell, particle.phi_cell))
        kinds.add((3 * max(a, b) + min(a, b), interior, model.window_choice(particle).replace))
    assert (32, True, False) in kinds and (33, True, True) in kinds and (32, True, True) not in kinds
    assert any(total > 32 and interior and not replace for total, interior, replace in kinds)
    for strip in range(4):
        for bin_number in range(16):
            assert fill.get((strip, bin_number, True), 0) >= 7, (strip, bin_number)
            if bin_number > 0:
                assert fill.get((strip, bin_number, False), 0) >= 7, (strip, bin_number)


def dense_conflicts():
    # dense_conflicts of particles crowding strip borders
    rng = random.Random(1011)
    events = []
    layouts = [
        {0: (7,), 1: (8,), 2: (23,), 3: (24,)},
        {0: (6, 7), 1: (8, 9), 2: (22, 23), 3: (24, 25)},
        {0: (7,), 1: (8, 15), 2: (16, 23), 3: (24,)},
        {0: (0, 7), 1: (8, 15), 2: (16, 23), 3: (24, 31)},
        {0: (5, 6, 7), 1: (8, 9, 10), 2: (21, 22, 23), 3: (24, 25, 26)},
        {0: (7,), 1: (15,), 2: (16,), 3: (24,)},
    ]
    for layout in layouts:
        words = []
        for strip, columns in layout.items():
            for _ in range(32):
                column = rng.choice(columns)
                if column % 8 == 7:
                    phi_offset = rng.randrange(20, 32)
                elif column % 8 == 0:
                    phi_offset = rng.randrange(12)
                else:
                    phi_offset = rng.randrange(32)
                words.append(candidate(rng.randrange(32), rng.randrange(32), column, phi_offset,
                                       random_pt(rng), rng.getrandbits(28)))
        rng.shuffle(words)
        events.append(words)
    result = write_case("dense_conflicts", events, clean_sets(rng, len(events)), [AREA] * len(events))
    assert result.counters["CAND_DROPPED"] == 0
    assert sum(1 for event in result.events if event.unreached) >= 3


def rotation_double_conflict():
    # Strips 0 and 1 meet on ghost (10, 8) and strips 2 and 3 on ghost (20, 23), all in bin 1 after a bin 0 with
    # no conflict. Particle A empties its centre ghost, which leaves particle B nothing there, and leaves half of
    # ghost (10, 8) to whichever of B and C wins the second bin 1 cycle.
    words = [
        candidate(10, 16, 7, 31, 1500, 0xA),
        candidate(10, 16, 7, 31, 0xF000, 0xB),
        candidate(10, 16, 9, 1, 0xF000, 0xC),
        candidate(20, 16, 22, 31, 0xF000, 0xD),
        candidate(20, 16, 24, 1, 0xF000, 0xE),
    ]
    rho = [band << 16 | 4000 for band in range(8)]
    return words, rho


def lane_banks(cycle):
    return {pair.strip: pair.bank for pair in cycle.pairs}


def outputs_from_pointer(event, pointer):
    """Survivor words of an event whose rotating pointer starts at the given value."""
    starts = model.start_values(event.density)
    residuals = {(particle.strip, particle.index): particle.pt for particle in event.particles}
    ghosts = {}
    for cycle in model.schedule(event.lists, rotate=True, pointer=pointer):
        for pair in cycle:
            key = (pair.strip, pair.index)
            ghost = ghosts.get(pair.ghost, starts[pair.row // model.ROWS_PER_BAND])
            residuals[key], ghosts[pair.ghost] = model.transfer(residuals[key], ghost)
    return model.survivor_words(event.particles, residuals)


def conflict_event(rng):
    layouts = [
        {0: (6, 7), 1: (8, 9), 2: (22, 23), 3: (24, 25)},
        {0: (7,), 1: (8, 15), 2: (16, 23), 3: (24,)},
        {0: (5, 6, 7), 1: (8, 9, 10, 14, 15), 2: (16, 17, 21, 22, 23), 3: (24, 25, 26)},
    ]
    layout = rng.choice(layouts)
    per_strip = rng.choice((8, 16, 24, 32))
    words = []
    for strip, columns in layout.items():
        for _ in range(per_strip):
            column = rng.choice(columns)
            if column % 8 == 7:
                phi_offset = rng.randrange(20, 32)
            elif column % 8 == 0:
                phi_offset = rng.randrange(12)
            else:
                phi_offset = rng.randrange(32)
            words.append(candidate(rng.randrange(32), rng.randrange(32), column, phi_offset, random_pt(rng),
                                   rng.getrandbits(28)))
    rng.shuffle(words)
    return words


def rotation():
    # rotation of the lane priority, only in the ECO revision
    rng = random.Random(1013)
    words, rho = rotation_double_conflict()
    events = [words, list(words)]
    rho = rho + rho

    # conflict events whose outputs or unreached count differ between the revisions
    drawn = 0
    while len(events) < 9:
        drawn += 1
        assert drawn < 200, "too few conflict events that the rotation changes"
        words = conflict_event(rng)
        set_words = density_set(rng)
        density = model.DensitySet([word & 0xFFFF for word in set_words], False, AREA)
        fixed = model.run_event(words, density)
        rotating = model.run_event(words, density, rotate=True)
        if fixed.outputs != rotating.outputs or fixed.unreached != rotating.unreached:
            events.append(words)
            rho += set_words

    result = write_case("rotation", events, rho, [AREA] * len(events))
    fixed = model.run_stream(with_tlast(events), rho, [AREA] * len(events))

    # double conflict under pointer 0, then lane 1 ahead of lane 0
    trace = model.schedule_trace(result.events[0].lists, rotate=True)
    first = next(number for number, cycle in enumerate(trace) if cycle.stalled)
    assert trace[first].pointer == 0 and trace[first].stalled == [1, 3], trace[first]
    assert lane_banks(trace[first]) == {0: 1, 2: 2}, trace[first]
    assert trace[first + 1].pointer == 1 and trace[first + 1].stalled == [0], trace[first + 1]
    assert lane_banks(trace[first + 1]) == {1: 1, 3: 2}, trace[first + 1]
    assert result.events[0].outputs != fixed.events[0].outputs

    # The repeated event shows a pointer left over from the event before.
    left_over = trace[-1].next_pointer
    assert left_over != 0 and outputs_from_pointer(result.events[1], left_over) != result.events[1].outputs

    # every event differs, and every pointer value resolves a conflict
    for number, (event, other) in enumerate(zip(result.events, fixed.events)):
        assert event.outputs != other.outputs or event.unreached != other.unreached, number
    assert any(event.unreached != other.unreached for event, other in zip(result.events, fixed.events))
    pointers = {cycle.pointer for event in result.events
                for cycle in model.schedule_trace(event.lists, rotate=True) if cycle.stalled}
    assert pointers == {0, 1, 2, 3}, pointers


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the bench cases from the reference model.")
    parser.add_argument("--eco", action="store_true",
                        help="predict the ECO revision (rotating priority) and add its own cases")
    parser.add_argument("--cases", default=CASES_DIR, help="folder of the case folders")
    args = parser.parse_args(argv)
    settings["cases"] = args.cases
    settings["rotate"] = args.eco

    workload()
    overflow()
    empty()
    rho_slip()
    reset_pre()
    reset_post()
    area_change()
    clustered()
    repeat_positions()
    edges()
    dense_conflicts()
    if args.eco:
        rotation()


if __name__ == "__main__":
    main()
