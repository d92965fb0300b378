#!/usr/bin/env python3
"""Runs a command and records its wall time and the peak memory of its whole process tree.

Every few seconds the resident set sizes of the command and all its descendants are summed; the
log gets one line a sample (time, sum, largest processes), and the last lines give the elapsed
time, the peak sum with its time, and the largest single process seen. The exit status is the
command's.

    python3 scripts/peak_memory.py --log build/release.mem -- make signoff
"""
import argparse
import os
import subprocess
import sys
import time


def processes():
    children = {}
    sizes = {}
    names = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                stat = handle.read()
            rss = 0
            with open(f"/proc/{entry}/status") as handle:
                for line in handle:
                    if line.startswith("VmRSS:"):
                        rss = int(line.split()[1])
        except OSError:
            continue
        pid = int(entry)
        parent = int(stat.rsplit(")", 1)[1].split()[1])
        children.setdefault(parent, []).append(pid)
        sizes[pid] = rss
        names[pid] = stat.split("(", 1)[1].rsplit(")", 1)[0]
    return children, sizes, names


def tree(root):
    children, sizes, names = processes()
    stack = [root]
    members = []
    while stack:
        pid = stack.pop()
        members.append((sizes.get(pid, 0), names.get(pid, "?"), pid))
        stack += children.get(pid, [])
    return sum(size for size, _, _ in members), sorted(members, reverse=True)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--interval", type=float, default=10.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")
    start = time.time()
    child = subprocess.Popen(command)
    peak, peak_at, largest = 0, 0.0, (0, "", 0)
    with open(args.log, "w") as log:
        log.write(f"command: {' '.join(command)}\nstart: {time.strftime('%Y-%m-%d %H:%M:%S', time.gmtime(start))} UTC\n")
        while child.poll() is None:
            total, members = tree(child.pid)
            if total > peak:
                peak, peak_at = total, time.time() - start
            if members and members[0][0] > largest[0]:
                largest = members[0]
            top = ", ".join(f"{name} {size / 1048576:.1f}" for size, name, _ in members[:3])
            log.write(f"{time.time() - start:8.0f} s {total / 1048576:6.2f} GB  {top}\n")
            log.flush()
            time.sleep(args.interval)
        elapsed = time.time() - start
        log.write(f"exit: {child.returncode}\n")
        log.write(f"elapsed: {elapsed:.0f} s ({int(elapsed // 3600)} h {int(elapsed % 3600 // 60)} min)\n")
        log.write(f"peak: {peak / 1048576:.2f} GB summed over the process tree, {peak_at:.0f} s after the start\n")
        log.write(f"largest process: {largest[1]} {largest[0] / 1048576:.2f} GB\n")
    return child.returncode


if __name__ == "__main__":
    sys.exit(main())
