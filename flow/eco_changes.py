#!/usr/bin/env python3
"""Counts the cells that an ECO added, removed, resized and moved, from the DEF before and after."""
import argparse
import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise SystemExit(f"FAIL: {path} has no COMPONENTS section")
    cells = {}
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, flags=re.S)
        if not match:
            if entry.strip():
                raise SystemExit(f"FAIL: unparsed component in {path}: {entry.strip()[:80]}")
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        cells[name] = (master, place.groups()[1:] if place else None)
    return cells


def make_bad(source, target):
    """A copy of the DEF in which the first placed logic cell sits one site further east."""
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r"(-\s+(?!FILL|ECOFILL|eco_)\S+\s+(?!FILLER|DECAP|TAPCELL)\S+\s+\+\s+PLACED\s+\(\s*)(-?\d+)")
    text, count = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) + 54), text, count=1)
    if count != 1:
        raise SystemExit("FAIL: no placed cell to move")
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base")
    parser.add_argument("--eco")
    parser.add_argument("--limit", type=int, help="most cells added plus moved")
    parser.add_argument("--moved-limit", type=int, help="most unchanged cells moved")
    parser.add_argument("--make-bad", nargs=2, metavar=("DEF", "OUT"))
    args = parser.parse_args()
    if args.make_bad:
        make_bad(*args.make_bad)
        return 0

    base = components(args.base)
    eco = components(args.eco)
    rows = {}
    for kind, keep in (("logic", lambda master: not PHYSICAL.match(master)),
                       ("fill, decap, tap", lambda master: bool(PHYSICAL.match(master)))):
        before = {name: value for name, value in base.items() if keep(value[0])}
        after = {name: value for name, value in eco.items() if keep(value[0])}
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        common = set(before) & set(after)
        resized = sorted(name for name in common if before[name][0] != after[name][0])
        moved = sorted(name for name in common if before[name][1] != after[name][1])
        rows[kind] = (added, removed, resized, moved, after)

    print(f"{'cells':18s} {'added':>7s} {'removed':>8s} {'resized':>8s} {'moved':>6s} {'total':>8s}")
    for kind, (added, removed, resized, moved, after) in rows.items():
        print(f"{kind:18s} {len(added):7d} {len(removed):8d} {len(resized):8d} {len(moved):6d} {len(after):8d}")
    added, removed, resized, moved, after = rows["logic"]
    print()
    print("logic cells added by master: " + ", ".join(f"{master} {count}" for master, count in
                                                     Counter(after[name][0] for name in added).most_common()))
    print("logic cells removed by master: " + ", ".join(f"{master} {count}" for master, count in
                                                       Counter(base[name][0] for name in removed).most_common()))
    if removed:
        print("removed: " + ", ".join(removed))
    if resized:
        print("resized: " + ", ".join(f"{name} {base[name][0]} to {eco[name][0]}" for name in resized))
    if moved:
        print("moved: " + ", ".join(moved[:20]))
    print(f"added plus moved: {len(added) + len(moved)}")

    failed = False
    if args.moved_limit is not None and len(moved) > args.moved_limit:
        print(f"FAIL: {len(moved)} unchanged cells moved, at most {args.moved_limit} allowed")
        failed = True
    if args.limit is not None and len(added) + len(moved) > args.limit:
        print(f"FAIL: {len(added) + len(moved)} cells added plus moved, at most {args.limit} allowed")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
