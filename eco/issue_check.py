#!/usr/bin/env python3
"""Writes the head lists and the expected grants of the issue stage under the rotating priority."""
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import onega_cs_model as model  # noqa: E402

LANE_DEPTH = 512  # entries of one lane's list in pairs.hex
CYCLE_DEPTH = 512  # entries of one update in grants.hex


def two_conflicts():
    pair = model.Pair
    return [[pair(0, 0, 5, 0, 8, 0), pair(0, 1, 5, 1, 8, 0)],
            [pair(1, 0, 4, 2, 9, 0), pair(1, 1, 4, 3, 9, 0)],
            [pair(2, 0, 4, 4, 17, 0)],
            [pair(3, 0, 3, 5, 23, 0)]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", nargs="+", required=True, help="case folders whose events are scheduled")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    updates = [two_conflicts()]
    for case in args.cases:
        cand, rho, areas = model.read_case(case)
        updates += [event.lists for event in model.run_stream(cand, rho, areas, rotate=True).events]

    pairs = []
    grants = []
    conflicts = 0
    for lists in updates:
        for lane in range(model.STRIPS):
            entries = [1 << 19 | pair.bin << 15 | pair.column << 10 | pair.row << 5 | pair.index
                       for pair in lists[lane]]
            pairs += entries + [0] * (LANE_DEPTH - len(entries))
        cycles = model.schedule(lists, rotate=True)
        fixed = model.schedule(lists, rotate=False)
        conflicts += cycles != fixed
        words = [1 << 4 | sum(1 << pair.strip for pair in cycle) for cycle in cycles]
        grants += words + [0] * (CYCLE_DEPTH - len(words))

    # The double-conflict case leads, and the rotation must change some schedules.
    if model.schedule(two_conflicts(), rotate=True)[1][0].strip != 1 or conflicts < 2:
        print("FAIL: the model's schedules do not differ from the fixed priority")
        return 1

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "pairs.hex"), "w") as file:
        file.writelines(f"{word:05x}\n" for word in pairs)
    with open(os.path.join(args.out, "grants.hex"), "w") as file:
        file.writelines(f"{word:02x}\n" for word in grants)
    with open(os.path.join(args.out, "updates.txt"), "w") as file:
        file.write(f"{len(updates)}\n")
    print(f"{len(updates)} updates, {conflicts} of them scheduled differently from the fixed priority")
    return 0


if __name__ == "__main__":
    sys.exit(main())
