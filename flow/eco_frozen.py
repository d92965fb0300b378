#!/usr/bin/env python3
"""Writes the [frozen] except list of the ECO's sign-off configuration from the change report.

The list holds the pointer flops (new, on a leaf of the lane clock tree) and every logic cell that
the report names as removed. With --check it only compares, and fails when the configuration's
list differs from the one that the report gives.
"""
import argparse
import re
import sys

KEEP = ["u_update.u_issue.priority_pointer*"]


def report_list(path):
    with open(path) as handle:
        lines = [line for line in handle if line.startswith("removed:")]
    if len(lines) != 1:
        raise SystemExit(f"FAIL: {path} has {len(lines)} 'removed:' lines, expected one")
    names = [item.strip() for item in lines[0].split(":", 1)[1].split(",") if item.strip()]
    return KEEP + names


def toml_list(names, width=100):
    lines = []
    line = "except = ["
    for index, name in enumerate(names):
        item = f'"{name}"' + ("," if index < len(names) - 1 else "]")
        if len(line) + len(item) + 1 > width:
            lines.append(line.rstrip())
            line = "  "
        line += item + " "
    lines.append(line.rstrip())
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    names = report_list(args.report)
    with open(args.config) as handle:
        text = handle.read()
    match = re.search(r"^except = \[.*?\]\n", text, flags=re.S | re.M)
    if not match:
        print(f"FAIL: no except list in {args.config}", file=sys.stderr)
        return 1
    current = re.findall(r'"([^"]*)"', match.group(0))
    if args.check:
        if current != names:
            missing = [name for name in names if name not in current]
            extra = [name for name in current if name not in names]
            print(f"FAIL: the except list differs from {args.report}: {len(missing)} missing {missing[:5]},"
                  f" {len(extra)} not removed {extra[:5]}", file=sys.stderr)
            return 1
        print(f"except list of {args.config} equals {args.report} ({len(names)} entries)")
        return 0
    text = text[:match.start()] + toml_list(names) + "\n" + text[match.end():]
    with open(args.config, "w") as handle:
        handle.write(text)
    print(f"wrote {len(names)} entries to {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
