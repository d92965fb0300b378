#!/usr/bin/env python3
import argparse
import os
import re
import sys

from check_simulation import CannotRun, run, simulator, write_stubs

TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_xcheck.sv")
OUTPUT_STAGE = "ocs_output.sv"


# BROKEN COPY
# The survivor port's flop loses its reset value, so out_tvalid keeps the X it starts with while
# the consumer is not ready.
def make_bad(rtl_files, folder):
    os.makedirs(folder, exist_ok=True)
    files = []
    for path in rtl_files:
        if os.path.basename(path) != OUTPUT_STAGE:
            files.append(path)
            continue
        text = open(path).read()
        text, count = re.subn(r"(if \(reset_active\) begin\s*\n)(\s*out_tvalid_q <= 1'b0;\n)", r"\1", text)
        if count != 1:
            raise CannotRun("no reset of out_tvalid_q found in %s" % path)
        target = os.path.join(folder, OUTPUT_STAGE)
        open(target, "w").write(text)
        files.append(target)
        print("bad input: %s without the reset of out_tvalid_q" % target)
    if files == rtl_files:
        raise CannotRun("%s is not among the RTL files" % OUTPUT_STAGE)
    return files


def simulate(name, sources, arguments):
    folder = os.path.join(arguments.out, name)
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "reset_xcheck.log")
    command = simulator() + [TESTBENCH] + sources + arguments.model
    command += ["--top", "reset_xcheck_tb", "--seed", str(arguments.seed)]
    status, seconds = run(command, log, arguments.timeout)
    lines = open(log).read().splitlines()
    verdicts = [line for line in lines if line in ("RESET PASS", "RESET FAIL")]
    if len(verdicts) != 1:
        raise CannotRun("%s: no verdict line in %s (exit %d); its end:\n%s" % (name, log, status, "\n".join(lines[-15:])))
    failures = ["%s: %s" % (name, line[len("FAIL: "):]) for line in lines if line.startswith("FAIL:")]
    if status != 0 and not failures:
        failures.append("%s: the simulator exited with %d" % (name, status))
    if verdicts[0] == "RESET FAIL" and not failures:
        failures.append("%s: the testbench failed without naming an output" % name)
    print("%s: %s in %.0f s" % (name, "FAIL" if failures else "PASS", seconds))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", help="RTL files of the design")
    parser.add_argument("--netlist", help="synthesized or placed netlist")
    parser.add_argument("--cells", help="Verilog models of the standard cells, for the netlist")
    parser.add_argument("--model", action="append", default=[], help="models of macros and clock gates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bad", action="store_true", help="check an RTL copy without the reset of out_tvalid instead")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    failures = []
    runs = 0
    try:
        if not arguments.rtl and not arguments.netlist:
            raise CannotRun("neither RTL nor a netlist is given")
        if arguments.netlist and not arguments.cells:
            raise CannotRun("a netlist needs --cells")
        for path in (arguments.rtl or []) + [arguments.netlist, arguments.cells] + arguments.model:
            if path and not os.path.isfile(path):
                raise CannotRun("missing input %s" % path)

        # RTL
        if arguments.rtl:
            sources = arguments.rtl
            if arguments.bad:
                sources = make_bad(arguments.rtl, os.path.join(arguments.out, "bad_rtl"))
            failures += simulate("bad_rtl" if arguments.bad else "rtl", sources, arguments)
            runs += 1

        # NETLIST
        if arguments.netlist and not arguments.bad:
            stubs = os.path.join(arguments.out, "physical_cells.v")
            write_stubs([arguments.netlist], [arguments.cells] + arguments.model, stubs)
            failures += simulate("netlist", [arguments.netlist, arguments.cells, stubs], arguments)
            runs += 1
    except CannotRun as error:
        print("FAIL: %s" % error)
        print("reset check: FAIL (the check could not run)")
        return 2

    for failure in failures:
        print("FAIL: %s" % failure)
    failed = len({failure.split(":")[0] for failure in failures})
    print("reset check: %d passed, %d failed" % (runs - failed, failed))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
