#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import Counter

# TARGETS
SLVT_SHARE = 0.25
PLANNED_CELLS = 120000                         # the specification's planned size at DIST_POSITIONS 3
SIZE_RATIO = 1.5
MACROS = {                                     # count, LEF width and height in um
    "fakeram_256x64": (2, 16.72, 42.0),
    "fakeregfile_64x64": (8, 8.36, 28.0),
    "fakeregfile_128x64": (4, 8.36, 33.6),
}
SIZE_TOLERANCE = 0.001
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP", "FILL")
SCRIPTS = os.path.dirname(os.path.abspath(__file__))
FLOORPLAN_CHECK = os.path.join(SCRIPTS, "floorplan_check.py")
CELL_COUNT = os.path.join(SCRIPTS, "..", "flow", "cell_count.py")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.M)


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def netlist_masters(path):
    text = open(path).read()
    return Counter(master for master in INSTANCE.findall(text)
                   if master not in ("module", "input", "output", "wire", "assign", "inout"))


def def_masters(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        return None
    return Counter(re.findall(r"^\s*- \S+ (\S+)", section.group(2), re.M))


def lef_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def threshold(master):
    suffix = master.rsplit("_", 1)[-1]
    return {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}.get(suffix, "other")


# THRESHOLD MIX
# The plan uses LVT throughout and SLVT where slack needs it, so any other threshold fails too.
def check_vt(check, masters):
    counts = Counter()
    others = set()
    for master, count in masters.items():
        if master.startswith(PHYSICAL_ONLY) or master in MACROS:
            continue
        counts[threshold(master)] += count
        if threshold(master) not in ("LVT", "SLVT"):
            others.add(master)
    cells = sum(counts.values())
    if not check.expect(cells > 0, "the netlist has no standard cells"):
        return
    share = counts["SLVT"] / cells
    print("threshold mix: %s of %d standard cells; SLVT %.2f%%" %
          (", ".join("%s %d" % item for item in sorted(counts.items())), cells, 100 * share))
    check.expect(share <= SLVT_SHARE, "SLVT cells are %.2f%% of the standard cells, above %.0f%%" % (100 * share, 100 * SLVT_SHARE))
    check.expect(not others, "cells outside LVT and SLVT: %s" % ", ".join(sorted(others)))


# SIZE
# Logic cells follow the flow's own count (all cells less buffers, ties and back-to-back inverter
# pairs); taps and fillers, which that count does not know, come off it here.
def check_size(check, netlist, masters):
    result = subprocess.run([sys.executable, CELL_COUNT, netlist], capture_output=True, text=True)
    match = re.search(r"^logic cells (\d+)", result.stdout, re.M)
    if not check.expect(result.returncode == 0 and match, "the cell count did not run on %s: %s" % (netlist, result.stderr.strip()[-300:])):
        return
    physical = sum(count for master, count in masters.items() if master.startswith(PHYSICAL_ONLY))
    logic = int(match.group(1)) - physical
    ratio = logic / PLANNED_CELLS
    print("size: %d logic cells, %.2f times the planned %d (limit %.1f)" % (logic, ratio, PLANNED_CELLS, SIZE_RATIO))
    check.expect(ratio <= SIZE_RATIO, "%d logic cells are %.2f times the planned %d, above %.1f" % (logic, ratio, PLANNED_CELLS, SIZE_RATIO))


# MACROS
def check_macros(check, masters, layout_masters, sizes):
    for master, (count, width, height) in sorted(MACROS.items()):
        found = masters.get(master, 0)
        placed = layout_masters.get(master, 0)
        check.expect(found == count, "the netlist has %d %s, expected %d" % (found, master, count))
        check.expect(placed == count, "the DEF has %d %s, expected %d" % (placed, master, count))
        if check.expect(master in sizes, "no LEF size for %s" % master):
            lef_width, lef_height = sizes[master]
            check.expect(abs(lef_width - width) <= SIZE_TOLERANCE and abs(lef_height - height) <= SIZE_TOLERANCE,
                         "%s is %.3f x %.3f um in its LEF, expected %.2f x %.2f" % (master, lef_width, lef_height, width, height))
            print("macros: %d %s of %.2f x %.2f um in the netlist, %d in the DEF" % (found, master, lef_width, lef_height, placed))
    others = sorted(master for master in layout_masters if master.startswith("fake") and master not in MACROS)
    check.expect(not others, "unexpected macros in the DEF: %s" % ", ".join(others))


# BROKEN COPIES
# "slvt" turns every inverter and AO32 into its SLVT twin, about 40% of the cells; "macro" drops one
# two-port macro from the DEF.
def make_bad(kind, source, target):
    text = open(source).read()
    if kind == "slvt":
        text, count = re.subn(r"^(\s*(?:INV|AO32)\w*_ASAP7_75t_)L(?=\s)", r"\1SL", text, flags=re.M)
        if count == 0:
            raise SystemExit("no LVT inverter or AO32 in %s" % source)
        print("bad input: %d cells moved to SLVT" % count)
    elif kind == "macro":
        text, count = re.subn(r"^\s*- \S+ fakeregfile_64x64 .*?;\n", "", text, count=1, flags=re.S | re.M)
        if count != 1:
            raise SystemExit("no fakeregfile_64x64 in %s" % source)
        text = re.sub(r"^COMPONENTS (\d+) ;", lambda match: "COMPONENTS %d ;" % (int(match.group(1)) - 1), text, count=1, flags=re.M)
        print("bad input: one fakeregfile_64x64 removed")
    else:
        raise SystemExit("unknown kind %s" % kind)
    open(target, "w").write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--def", dest="layout", help="placed or routed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan, for its utilization")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", action="append", default=[], help="flow scripts, for the floorplan check")
    parser.add_argument("--make-bad", nargs=3, metavar=("KIND", "SOURCE", "TARGET"))
    arguments = parser.parse_args()

    if arguments.make_bad:
        make_bad(*arguments.make_bad)
        return 0

    check = Check()
    for name, path in (("netlist", arguments.netlist), ("DEF", arguments.layout)):
        check.expect(path and os.path.isfile(path), "no %s at %s" % (name, path))
    for path in arguments.lef + ([arguments.floorplan] if arguments.floorplan else []):
        check.expect(os.path.isfile(path), "missing input %s" % path)
    if not check.failures:
        masters = netlist_masters(arguments.netlist)
        layout_masters = def_masters(arguments.layout)
        if check.expect(masters, "no instances in %s" % arguments.netlist) and \
                check.expect(layout_masters is not None, "no COMPONENTS section in %s" % arguments.layout):
            check_vt(check, masters)
            check_size(check, arguments.netlist, masters)
            check_macros(check, masters, layout_masters, lef_sizes(arguments.lef))

        # FLOORPLAN
        # Utilization, outline, keep-out, pin sides, macro orientation, chains and layers are the
        # floorplan check's, which runs here as it is.
        command = [sys.executable, FLOORPLAN_CHECK, "--placed", arguments.layout]
        if arguments.floorplan:
            command += ["--floorplan", arguments.floorplan]
        for path in arguments.lef:
            command += ["--lef", path]
        for path in arguments.settings:
            command += ["--settings", path]
        result = subprocess.run(command, capture_output=True, text=True)
        print(result.stdout, end="")
        verdict = re.search(r"^floorplan check: (PASS|FAIL)$", result.stdout, re.M)
        check.expect(result.returncode == 0 and verdict and verdict.group(1) == "PASS",
                     "the floorplan check failed (exit %d)%s" % (result.returncode, ": " + result.stderr.strip()[-300:] if result.stderr.strip() else ""))

    for failure in check.failures:
        print("FAIL: %s" % failure)
    print("targets: %s" % ("FAIL" if check.failures else "PASS"))
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
