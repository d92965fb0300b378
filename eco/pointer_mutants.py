#!/usr/bin/env python3
import argparse
import json
import os
import shlex
import subprocess
import sys

# Each mutant replaces one text of the patched issue stage. A text that is not found exactly once
# stops the check, because the stage has changed under it.
MUTANTS = {
    "pointer kept between events": (
        "if (reset_active || !issue_enable) begin\n      priority_pointer",
        "if (reset_active) begin\n      priority_pointer"),
    "pointer follows the last winner": (
        "for (int step = 3; step >= 0; step--)",
        "for (int step = 0; step <= 3; step++)"),
    "pointer to the winner": (
        "2'(priority_pointer + 2'(step) + 2'd1)",
        "2'(priority_pointer + 2'(step))"),
    "pointer two past the winner": (
        "2'(priority_pointer + 2'(step) + 2'd1)",
        "2'(priority_pointer + 2'(step) + 2'd2)"),
    "pointer follows any winner": (
        "contested[s] = contested[s] && grant[s];",
        "contested[s] = grant[s];"),
    "pointer never moves": (
        "contested[s] = 1'b1;",
        "contested[s] = 1'b0;"),
    "winner searched from lane 0": (
        "if (contested[2'(priority_pointer + 2'(step))]) begin",
        "if (contested[2'(step)]) begin"),
    "fixed order": (
        "return (first - pointer) < (second - pointer);",
        "return first < second;"),
    "reversed order": (
        "return (first - pointer) < (second - pointer);",
        "return (first - pointer) > (second - pointer);"),
    "order from the lane after the pointer": (
        "return (first - pointer) < (second - pointer);",
        "return (first - pointer - 2'd1) < (second - pointer - 2'd1);"),
    "pointer bit 1 stuck at 0": (
        "priority_pointer <= pointer_next;",
        "priority_pointer <= {1'b0, pointer_next[0]};"),
    "pointer bit 0 stuck at 0": (
        "priority_pointer <= pointer_next;",
        "priority_pointer <= {pointer_next[1], 1'b0};"),
}


def run_bench(command, files, plusargs, log):
    arguments = command + files + ["--top", "onega_cs_tb", "--seed", "1"] + plusargs
    with open(log, "w") as out:
        try:
            status = subprocess.run(arguments, stdout=out, stderr=subprocess.STDOUT, timeout=300).returncode
        except subprocess.TimeoutExpired:
            return "time-out"
    lines = open(log).read().splitlines()
    failure = next((line for line in lines if line.startswith("BENCH FAIL")), None)
    if failure:
        return failure
    if status == 0 and "BENCH PASS" in lines:
        return None
    return f"exit {status} without BENCH PASS"


def main():
    parser = argparse.ArgumentParser(description="Hand mutants of the ECO issue stage against the ECO bench.")
    parser.add_argument("--design", default="eco/design.json")
    parser.add_argument("--run", default="+test=rotation", help="plusargs of the bench run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bad", action="store_true", help="add a mutant that changes nothing, which must survive")
    args = parser.parse_args()

    command = shlex.split(os.environ.get("SIMULATE", ""))
    if not command:
        print("FAIL: SIMULATE is not set; the Makefile passes the simulator command")
        return 1
    design = json.load(open(args.design))
    stage = next((path for path in design["files"] if path.endswith("/ocs_issue.sv")), None)
    if stage is None:
        print(f"FAIL: {args.design} names no ocs_issue.sv")
        return 1
    period = design["clocks"][0]["period_ns"]
    plusargs = args.run.split()
    if not any(item.startswith("+cases=") for item in plusargs):
        plusargs.append("+cases=" + design["bench"]["data"][0])
    plusargs.append(f"+period_ns={period}")
    models = sorted(os.path.join("macros", name) for name in os.listdir("macros") if name.endswith(".v"))
    bench = design["bench"]["files"]
    original = open(stage).read()

    mutants = dict(MUTANTS)
    if args.bad:
        mutants["no change"] = ("priority_pointer <= pointer_next;", "priority_pointer <= pointer_next;")

    os.makedirs(args.out, exist_ok=True)

    # CLEAN RUN
    failure = run_bench(command, design["files"] + models + bench, plusargs, os.path.join(args.out, "clean.log"))
    if failure:
        print(f"FAIL: the run fails without a mutant: {failure}")
        return 1

    # MUTANTS
    survivors = 0
    for number, (name, (text, replacement)) in enumerate(mutants.items()):
        if original.count(text) != 1:
            print(f"FAIL: mutant '{name}' finds its text {original.count(text)} times in {stage}")
            return 1
        folder = os.path.join(args.out, f"m{number}")
        os.makedirs(folder, exist_ok=True)
        mutated = os.path.join(folder, "ocs_issue.sv")
        with open(mutated, "w") as out:
            out.write(original.replace(text, replacement))
        files = [mutated if path == stage else path for path in design["files"]]
        failure = run_bench(command, files + models + bench, plusargs, os.path.join(folder, "run.log"))
        if failure:
            print(f"caught   {name}: {failure[:120]}")
        else:
            survivors += 1
            print(f"SURVIVED {name}")

    caught = len(mutants) - survivors
    print(f"{caught} of {len(mutants)} mutants caught")
    if survivors:
        print(f"FAIL: {survivors} mutants of the issue stage survive {args.run}")
    print(f"{caught} passed, {survivors} failed")
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
