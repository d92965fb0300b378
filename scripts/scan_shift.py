#!/usr/bin/env python3
import argparse
import os
import re
import sys

from check_simulation import CannotRun, run, simulator, write_stubs

CHAINS = 8
TESTBENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift.sv")
SCAN_FLOP = re.compile(r"^\s*SDFH\w+\s+(\\\S+\s|\S+)\s*\(.*?\);", re.S | re.M)
SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def chain_lengths(report):
    lengths = {}
    for line in open(report):
        if not line.strip():
            continue
        match = re.fullmatch(r"chain (\d+): (\d+) flops, (\d+) lockup latches", line.strip())
        if not match:
            raise CannotRun("unparsed line in %s: %s" % (report, line.strip()))
        lengths[int(match.group(1))] = int(match.group(2))
    if sorted(lengths) != list(range(CHAINS)):
        raise CannotRun("%s lists chains %s, expected 0 to %d" % (report, sorted(lengths), CHAINS - 1))
    return [lengths[index] for index in range(CHAINS)]


# BROKEN COPIES
# "cut" ties one flop's scan input low; "swap" exchanges the scan inputs of two flops far apart in
# the netlist, which usually sit on different chains; "lockup" takes the first lockup latch out of
# its chain, which shows only when reg_clk lags clk.
def make_bad(kind, source, target):
    text = open(source).read()
    if kind == "lockup":
        latch = re.search(r"^\s*DLL\w+\s+(\\\S+\s|\S+)\s*\(.*?\);", text, re.S | re.M)
        if not latch:
            raise CannotRun("%s has no lockup latch" % source)
        data = re.search(r"\.D\(([^()]*)\)", latch.group(0)).group(1)
        output = re.search(r"\.Q\(([^()]*)\)", latch.group(0)).group(1)
        rest, count = re.subn(r"\(%s\)" % re.escape(output), "(%s)" % data, text[latch.end():])
        if count == 0:
            raise CannotRun("nothing reads the output of lockup latch %s" % latch.group(1).strip())
        open(target, "w").write(text[:latch.end()] + rest)
        print("bad input: lockup latch %s bypassed, %s now read from %s" % (latch.group(1).strip(), output.strip(), data))
        return
    flops = [match for match in SCAN_FLOP.finditer(text) if SCAN_INPUT.search(match.group(0))]
    if len(flops) < 2:
        raise CannotRun("%s has fewer than two stitched scan flops" % source)
    chosen = [flops[len(flops) // 3], flops[2 * len(flops) // 3]] if kind == "swap" else [flops[len(flops) // 2]]
    nets = [SCAN_INPUT.search(match.group(0)).group(1) for match in chosen]
    if kind == "swap":
        replacements = [nets[1], nets[0]]
        if nets[0] == nets[1]:
            raise CannotRun("the chosen flops share their scan input net")
    else:
        replacements = ["1'b0"]
    pieces = []
    position = 0
    for match, net in zip(chosen, replacements):
        block = SCAN_INPUT.sub(lambda _: ".SI(%s)" % net, match.group(0))
        pieces += [text[position:match.start()], block]
        position = match.end()
        print("bad input: %s takes SI from %s" % (match.group(1).strip(), net))
    pieces.append(text[position:])
    open(target, "w").write("".join(pieces))


def simulate(netlist, lengths, skew, folder, arguments, stubs):
    """One shift run with reg_clk skew ps behind clk; returns the chain results."""
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "scan_shift.log")
    command = simulator() + [TESTBENCH, netlist, arguments.cells, stubs] + arguments.model
    command += ["--top", "scan_shift_tb", "--seed", str(arguments.seed)]
    command += ["+length%d=%d" % (index, length) for index, length in enumerate(lengths)]
    command += ["+margin=%d" % arguments.margin, "+seed=%d" % arguments.seed, "+port_skew_ps=%d" % skew]
    status, seconds = run(command, log, arguments.timeout)
    lines = open(log).read().splitlines()
    verdicts = [line for line in lines if line in ("SCAN PASS", "SCAN FAIL")]
    if len(verdicts) != 1:
        raise CannotRun("no verdict line in %s (exit %d); its end:\n%s" % (log, status, "\n".join(lines[-15:])))
    failures = [line for line in lines if line.startswith("FAIL:")]
    passes = [line for line in lines if re.match(r"chain \d+: PASS", line)]
    failed_chains = {re.match(r"FAIL: chain (\d+)", line).group(1) for line in failures if re.match(r"FAIL: chain \d+", line)}
    if len(passes) + len(failed_chains) != CHAINS:
        raise CannotRun("not every chain has a result in %s" % log)
    if status != 0 and not failures:
        failures.append("FAIL: the simulator exited with %d" % status)
    if verdicts[0] != "SCAN PASS" and not failures:
        failures.append("FAIL: the testbench failed without naming a chain")
    return passes, failures, seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the scan stitch")
    parser.add_argument("--cells", required=True, help="Verilog models of the standard cells")
    parser.add_argument("--model", action="append", default=[], help="models of macros and clock gates")
    parser.add_argument("--out", required=True)
    parser.add_argument("--bad", choices=["cut", "swap", "lockup"], help="check a broken copy of the netlist instead")
    parser.add_argument("--port-skew-ps", type=int, nargs="+", default=[0], help="reg_clk delays behind clk, one run each")
    parser.add_argument("--margin", type=int, default=256, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    netlist = arguments.netlist
    try:
        for path in [netlist, arguments.chains, arguments.cells] + arguments.model:
            if not os.path.isfile(path):
                raise CannotRun("missing input %s" % path)
        lengths = chain_lengths(arguments.chains)

        if arguments.bad:
            netlist = os.path.join(arguments.out, "bad_%s.v" % arguments.bad)
            make_bad(arguments.bad, arguments.netlist, netlist)

        # MODELS
        stubs = os.path.join(arguments.out, "physical_cells.v")
        write_stubs([netlist], [arguments.cells] + arguments.model, stubs)

        # SIMULATION
        results = []
        for skew in arguments.port_skew_ps:
            folder = os.path.join(arguments.out, "skew_%+d" % skew)
            results.append((skew,) + simulate(netlist, lengths, skew, folder, arguments, stubs))
    except CannotRun as error:
        print("FAIL: %s" % error)
        print("scan shift: FAIL (the check could not run)")
        return 2

    # RESULTS
    failed = False
    for skew, passes, failures, seconds in results:
        label = "reg_clk %+d ps" % skew
        for line in passes:
            print("%s: %s" % (label, line))
        for line in failures:
            print("FAIL: %s: %s" % (label, line[len("FAIL: "):]))
        print("%s: %d flops in %d chains, %d shift cycles, simulated in %.0f s" %
              (label, sum(lengths), CHAINS, max(lengths) + arguments.margin, seconds))
        failed |= bool(failures)
    print("scan shift: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
