#!/usr/bin/env python3
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import onega_cs_model as model  # noqa: E402

failures = []


def expect(name, got, wanted):
    if got != wanted:
        failures.append(name)
        print(f"FAIL {name}: got {got!r}, expected {wanted!r}")
    else:
        print(f"ok   {name}")


def candidate(eta_cell, eta_offset, phi_cell, phi_offset, pt, payload=0):
    return pt | eta_offset << 16 | eta_cell << 21 | phi_offset << 26 | phi_cell << 31 | payload << 36


def particle(eta_cell, eta_offset, phi_cell, phi_offset, pt=1):
    word = candidate(eta_cell, eta_offset, phi_cell, phi_offset, pt)
    return model.Particle(word, phi_cell >> 3, 0)


def density_words(rho, bands=range(8)):
    return [band << 16 | rho for band in bands]


# TRANSFER RULE
expect("transfer, particle larger", model.transfer(300, 100), (200, 0))
expect("transfer, ghost larger", model.transfer(100, 300), (0, 200))
expect("transfer, equal", model.transfer(5, 5), (0, 0))

# SINGLE PARTICLE
# Every ghost starts at 400 * 0x4000 >> 16 = 100, so nine pairs take 900 of 1000.
word = candidate(10, 16, 10, 16, 1000, payload=0xABCDEF1)
result = model.run_stream([(1, word)], density_words(400), [0x4000])
expect("single particle residual", result.outputs, [(1, (word & ~0xFFFF) | 100)])
expect("single particle unreached", result.events[0].unreached, 0)
expect("single particle issue cycles", result.events[0].issue_cycles, 9)

# The centre ghost comes first and takes all of pT 30.
word = candidate(10, 16, 10, 16, 30)
result = model.run_stream([(1, word)], density_words(400), [0x4000])
expect("single particle absorbed", result.outputs, [(1, 0)])

# START VALUE
expect("start value saturates below 0x10000",
       model.start_values(model.DensitySet([0xFFFF] * 8, False, 0xFFFF)), [0xFFFE] * 8)

# WINDOW REPLACEMENT
# Offset (0, 16): L = 16, S = 0, the far corner (11, 9) at position 6 gives way to (8, 10).
expect("replacement, long eta",
       model.window_ghosts(particle(10, 0, 10, 16)),
       [(9, 9), (9, 10), (9, 11), (10, 9), (10, 10), (10, 11), (8, 10), (11, 10), (11, 11)])
# Offset (6, 14) is the tie 3 * 10 + 2 = 32, and (6, 13) gives 33.
plain_block = [(9, 9), (9, 10), (9, 11), (10, 9), (10, 10), (10, 11), (11, 9), (11, 10), (11, 11)]
expect("replacement tie keeps corner", model.window_ghosts(particle(10, 6, 10, 14)), plain_block)
expect("replacement at 33",
       model.window_ghosts(particle(10, 6, 10, 13))[8], (8, 10))
# Long axis phi, offsets (16, 31): corner (9, 9) at position 0 gives way to (10, 12).
expect("replacement, long phi", model.window_ghosts(particle(10, 16, 10, 31))[0], (10, 12))
expect("no replacement off the grid", model.window_ghosts(particle(1, 0, 10, 16)),
       [(0, 9), (0, 10), (0, 11), (1, 9), (1, 10), (1, 11), (2, 9), (2, 10), (2, 11)])
expect("clamped corner", model.window_ghosts(particle(31, 31, 0, 0)),
       [(29, 0), (29, 1), (29, 2), (30, 0), (30, 1), (30, 2), (31, 0), (31, 1), (31, 2)])

# BINS
expect("bin edges", [model.bin_of(r2) for r2 in (0, 287, 288, 4319, 4320, 4608)], [0, 0, 1, 14, 15, 15])
# Ghost (8, 10) from offset (0, 16) in cell (10, 10): D = (48, 0), R2 = 2304.
expect("bin of replaced ghost",
       model.squared_distance(particle(10, 0, 10, 16), (8, 10)), 2304)
expect("bin of replaced ghost, bin", model.bin_of(2304), 8)

# PAIR WORDS
# Centre of cell (10, 10) in strip 1: bin 0 centre, bin 3 edges (1024), bin 7 corners (2048).
centre = [model.Particle(candidate(10, 16, 10, 16, 5), 1, 0)]
expect("pair words at the centre",
       model.pair_memory_words(centre),
       [[], [0x0000000000000204, 0x30000081E0580E01, 0x7000008220680A00], [], []])
expect("pair word counts", model.pair_word_counts(centre), [0, 3, 0, 0])
# Column 7 of strip 0 reaches column 8 of bank 1, so those pairs go last in their bin.
border = [model.Particle(candidate(10, 16, 7, 16, 5), 0, 0)]
expect("own bank before cross bank",
       [pair.position for pair in model.pair_lists(border)[0]], [4, 1, 3, 7, 5, 0, 6, 2, 8])

# DENSITY INTAKE
# Junk band 3, a set without band 3, a set without band 0, a repeated band 2,
# a set without band 7 closed by the next band 0, and a whole set.
words = density_words(7, [3])
words += density_words(10, [0, 1, 2, 4, 5, 6, 7])
words += density_words(20, range(1, 8))
words += density_words(30, [0, 1, 2, 2, 3, 4, 5, 6, 7])
words += density_words(40, range(7))
words += density_words(50, range(8))
intake = model.DensityIntake()
for word in words:
    intake.take(word)
expect("density sets", len(intake.closed), 5)
expect("density dropped", intake.dropped, 2)
expect("density damaged", intake.damaged, 3)
expect("missing band 3", intake.closed[0].rho, [10, 10, 10, 0, 10, 10, 10, 10])
expect("missing band 0", intake.closed[1].rho, [0] + [20] * 7)
expect("missing band 7", intake.closed[3].rho, [40] * 7 + [0])
expect("damaged flags", [d.damaged for d in intake.closed], [True, True, False, True, False])

# SCHEDULE
# Two lanes on bank 1 in bin 0. Fixed order lets lane 0 finish first, rotation alternates.
lists = [[model.Pair(0, 0, 5, 0, 8, 0), model.Pair(0, 1, 5, 1, 8, 0)],
         [model.Pair(1, 0, 4, 2, 9, 0), model.Pair(1, 1, 4, 3, 9, 0)], [], []]
lanes = [[pair.strip for pair in cycle] for cycle in model.schedule(lists)]
expect("fixed priority", lanes, [[0], [0], [1], [1]])
lanes = [[pair.strip for pair in cycle] for cycle in model.schedule(lists, rotate=True)]
expect("rotating priority", lanes, [[0], [1], [0], [1]])
# Two conflicts in one cycle: lanes 0 and 1 on bank 1, lanes 2 and 3 on bank 2. The pointer
# follows lane 0, the first winner from the pointer, so lane 1 wins bank 1 in the next cycle.
lists = [[model.Pair(0, 0, 5, 0, 8, 0), model.Pair(0, 1, 5, 1, 8, 0)],
         [model.Pair(1, 0, 4, 2, 9, 0), model.Pair(1, 1, 4, 3, 9, 0)],
         [model.Pair(2, 0, 4, 4, 17, 0)],
         [model.Pair(3, 0, 3, 5, 23, 0)]]
lanes = [[pair.strip for pair in cycle] for cycle in model.schedule(lists, rotate=True)]
expect("two conflicts, rotating", lanes, [[0, 2], [1, 3], [0], [1]])
lanes = [[pair.strip for pair in cycle] for cycle in model.schedule(lists)]
expect("two conflicts, fixed", lanes, [[0, 2], [0, 3], [1], [1]])
trace = model.schedule_trace(lists, rotate=True)
expect("two conflicts, pointer", [cycle.pointer for cycle in trace], [0, 1, 2, 1])
expect("two conflicts, stalled lanes", [cycle.stalled for cycle in trace], [[1, 3], [0], [1], []])
# A pointer left at 2 from an earlier event would give the fixed order's schedule here.
lanes = [[pair.strip for pair in cycle] for cycle in model.schedule(lists, rotate=True, pointer=2)]
expect("two conflicts, pointer from 2", lanes, [[0, 2], [0, 3], [1], [1]])
# The lowest head bin goes first even without a conflict.
lists = [[model.Pair(0, 0, 0, 0, 0, 2)], [model.Pair(1, 0, 0, 0, 8, 1)], [], []]
lanes = [[pair.strip for pair in cycle] for cycle in model.schedule(lists)]
expect("current bin", lanes, [[1], [0]])
# One lane with 400 pairs stops after issue cycle 359.
lists = [[model.Pair(0, 0, 0, 0, 0, 0)] * 400, [], [], []]
expect("update budget", len(model.schedule(lists)), 360)

# FULL RANDOM EVENT
rng = random.Random(5)
words = [candidate(rng.randrange(32), rng.randrange(32), strip * 8 + rng.randrange(8), rng.randrange(32),
                   rng.randint(1, 0xFFFF)) for strip in range(4) for _ in range(32)]
particles, _ = model.intake_event(words)
lists = model.pair_lists(particles)
cycles = model.schedule(lists)
expect("one pair per bank and cycle", all(len({pair.bank for pair in cycle}) == len(cycle) for cycle in cycles), True)
expect("one bin per cycle", all(len({pair.bin for pair in cycle}) == 1 for cycle in cycles), True)
cycle_bins = [cycle[0].bin for cycle in cycles]
expect("bins never go back", cycle_bins == sorted(cycle_bins), True)
issued = [[pair for cycle in cycles for pair in cycle if pair.strip == lane] for lane in range(4)]
expect("lanes issue in list order", all(issued[lane] == lists[lane][:len(issued[lane])] for lane in range(4)), True)
decoded = []
for strip_words in model.pair_memory_words(particles):
    fields = []
    for word in strip_words:
        for j in range(6):
            value = word >> (10 * j) & 0x3FF
            if value >> 9:
                fields.append((value >> 4 & 31, value & 15, word >> 60))
    decoded.append(fields)
expect("pair words hold the lists",
       decoded, [[(pair.index, pair.position, pair.bin) for pair in pairs] for pairs in lists])

if failures:
    print(f"{len(failures)} checks failed")
    sys.exit(1)
print("all checks passed")
