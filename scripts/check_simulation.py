import os
import re
import shlex
import subprocess
import time

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.M)


class CannotRun(Exception):
    pass


def simulator():
    command = os.environ.get("SIMULATE_CHECK", "")
    if not command.strip():
        raise CannotRun("SIMULATE_CHECK is not set; the Makefile passes the simulator command")
    return shlex.split(command)


def masters(netlist):
    """Masters of the netlist's instances, and those whose every instance has no connection."""
    text = open(netlist).read()
    used = set()
    connected = set()
    for master, _, pins in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        used.add(master)
        if pins.strip():
            connected.add(master)
    return used, used - connected


def write_stubs(netlists, libraries, target):
    """Writes empty modules for the tap and filler cells, which have no function.

    Any other master that no library defines stops the run."""
    defined = set()
    for path in libraries:
        defined.update(MODULE.findall(open(path).read()))
    stubs = set()
    missing = set()
    for netlist in netlists:
        used, unconnected = masters(netlist)
        defined.update(MODULE.findall(open(netlist).read()))
        for master in used - defined:
            (stubs if master in unconnected else missing).add(master)
    missing -= defined
    if missing:
        raise CannotRun("no simulation model for %s" % ", ".join(sorted(missing)))
    with open(target, "w") as out:
        for master in sorted(stubs):
            out.write("module %s;\nendmodule\n" % master)
    return sorted(stubs)


def run(arguments, log, timeout):
    """Runs the simulator, writes its output to log and returns its exit code and seconds."""
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            status = subprocess.run(arguments, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun("the simulation ran past %d s (log %s)" % (timeout, log))
        except FileNotFoundError as error:
            raise CannotRun("cannot start the simulator: %s" % error)
    return status, time.monotonic() - start
