#!/usr/bin/env python3
"""Scan shift check of a stitched netlist: every chain traced, shifted and compared."""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SHIFT_LINE = re.compile(
    r"^SHIFT chain (\d+) known_after (-?\d+) walk (-?\d+) inverted (\S+) compared (\d+) errors (\d+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--top", required=True, help="module of the stitched netlist")
    parser.add_argument("--bench-top", required=True)
    parser.add_argument("--bench", action="append", required=True)
    parser.add_argument("--models", action="append", required=True, help="cell models")
    parser.add_argument("--macros", action="append", default=[], help="macro and clock-gate models")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    level = arguments.level

    def verdict(text, passed):
        print(f"scan-shift {level}: {text} {'PASS' if passed else 'FAIL'}")
        return 0 if passed else 1

    for path in arguments.netlist + arguments.models + arguments.macros + arguments.bench:
        if not os.path.isfile(path):
            return verdict(f"{path} is missing", False)
    simulator = os.environ.get("CHECK_SIM", "")
    if not simulator:
        return verdict("no simulator command (CHECK_SIM)", False)
    os.makedirs(arguments.out, exist_ok=True)

    # chains as the netlist wires them
    try:
        library = netlist.load_library(arguments.models + arguments.macros)
        modules = netlist.load_netlists(arguments.netlist)
        if arguments.top not in modules:
            raise netlist.NetlistError(f"no module {arguments.top} in the netlist")
        traced = netlist.Design(modules, library).trace_module(arguments.top)
    except (OSError, netlist.NetlistError, ValueError, KeyError, IndexError) as error:
        return verdict(f"trace failed: {error}", False)
    chains = traced["chains"]
    on_chains = sum(chain["flops"] for chain in chains.values())
    longest = max(chain["flops"] for chain in chains.values())

    # taps and other cells without a model or any pin
    physical = os.path.join(arguments.out, "physical.v")
    with open(physical, "w") as handle:
        for master in netlist.physical_cells(modules, library):
            handle.write(f"module {master} (); endmodule\n")

    files = arguments.models + [physical] + arguments.macros + arguments.netlist + arguments.bench
    command = shlex.split(simulator) + files + shlex.split(os.environ.get("CHECK_SIM_TOP", "--top")) \
        + [arguments.bench_top, f"+longest={longest}"]
    log = os.path.join(arguments.out, "shift.log")
    try:
        with open(log, "w") as handle:
            run = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        return verdict(f"simulator did not finish: {error}", False)

    seen = {}
    done = False
    with open(log) as handle:
        for line in handle:
            match = SHIFT_LINE.match(line)
            if match:
                chain, known, walk, inverted, compared, errors = match.groups()
                seen[int(chain)] = (int(known), int(walk), inverted, int(compared), int(errors))
            elif line.startswith("SHIFT done"):
                done = True
    if run.returncode != 0 or not done:
        return verdict(f"simulation ended with code {run.returncode} before its report, see {log}", False)

    # every chain: length by the unknown front and by the walking one, inversion, pattern
    failures = []
    for index in sorted(chains):
        flops = chains[index]["flops"]
        inverted = str(chains[index]["inverted"])
        if index not in seen:
            failures.append(f"chain {index}: not in the simulation report")
            continue
        known, walk, seen_inverted, compared, errors = seen[index]
        problems = []
        if known != flops or walk != flops:
            problems.append(f"{flops} flops traced, output known after {known} and walking one after {walk} cycles")
        if seen_inverted != inverted:
            problems.append(f"inversion {seen_inverted} where the trace gives {inverted}")
        if compared < flops or errors:
            problems.append(f"{errors} of {compared} shifted bits wrong")
        print(f"chain {index}: {flops} flops, {walk} cycles, inverted {seen_inverted}, "
              f"{errors} of {compared} bits wrong")
        if problems:
            failures.append(f"chain {index}: " + ", ".join(problems))
    if on_chains != traced["total"]:
        failures.append(f"{traced['total'] - on_chains} scan flops are on no chain")
    for failure in failures:
        print(failure)

    lengths = "/".join(str(chains[index]["flops"]) for index in sorted(chains))
    shifted = len(chains) - sum(1 for failure in failures if failure.startswith("chain "))
    return verdict(f"{shifted} of {len(chains)} chains shift, {on_chains} of {traced['total']} scan flops, "
                   f"lengths {lengths}", not failures)


if __name__ == "__main__":
    sys.exit(main())
