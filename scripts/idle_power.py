#!/usr/bin/env python3
"""Idle-power check: gate-level runs of the testbench, then power of both windows in the timer."""

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

WINDOW = re.compile(r"^POWER window from (\d+) for (\d+) cycles")
DONE = re.compile(r"^POWER window done at (\d+), bench errors so far (\d+), model mismatches (\d+)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", action="append", required=True, help="cell models")
    parser.add_argument("--macros", action="append", default=[], help="macro and clock-gate models")
    parser.add_argument("--bench", action="append", required=True, help="package, bench and dump harness")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--power-script", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    def verdict(text, passed):
        print(f"idle-power: {text} {'PASS' if passed else 'FAIL'}")
        return 0 if passed else 1

    for path in arguments.netlist + arguments.models + arguments.macros + arguments.bench:
        if not os.path.isfile(path):
            return verdict(f"{path} is missing", False)
    simulator = os.environ.get("CHECK_SIM", "")
    timer = os.environ.get("CHECK_STA", "")
    if not simulator or not timer:
        return verdict("no simulator or timer command (CHECK_SIM, CHECK_STA)", False)
    os.makedirs(arguments.out, exist_ok=True)

    try:
        library = netlist.load_library(arguments.models + arguments.macros)
        modules = netlist.load_netlists(arguments.netlist)
    except (OSError, netlist.NetlistError, ValueError) as error:
        return verdict(f"netlist not read: {error}", False)
    physical = os.path.join(arguments.out, "physical.v")
    with open(physical, "w") as handle:
        for master in netlist.physical_cells(modules, library):
            handle.write(f"module {master} (); endmodule\n")

    # one gate-level run for each window, the dump cut to the window's edges
    files = arguments.models + [physical] + arguments.macros + arguments.netlist + arguments.bench
    windows = {}
    for test in ("workload", "idle"):
        vcd = os.path.join(arguments.out, f"{test}.vcd")
        log = os.path.join(arguments.out, f"{test}.log")
        if os.path.exists(vcd):
            os.remove(vcd)
        command = shlex.split(simulator) + files + shlex.split(os.environ.get("CHECK_SIM_TOP", "--top")) \
            + ["power_dump", f"+test={test}", f"+vcd={vcd}"]
        try:
            with open(log, "w") as handle:
                run = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            return verdict(f"{test} run did not finish: {error}", False)
        start = done = None
        with open(log) as handle:
            for line in handle:
                start = WINDOW.match(line) or start
                done = DONE.match(line) or done
        if run.returncode != 0 or not start or not done or not os.path.isfile(vcd):
            return verdict(f"{test} run ended with code {run.returncode} and no dump window, see {log}", False)
        errors, mismatches = int(done.group(2)), int(done.group(3))
        if errors or mismatches:
            return verdict(f"{test} run failed the testbench ({errors} errors, {mismatches} mismatches), "
                           f"so its activity is not used, see {log}", False)
        # one step inside each edge, so that the values dumped at $dumpon and $dumpoff are no toggles
        windows[test] = f"{int(start.group(1)) + 1} {int(done.group(1)) - 1}"
        print(f"idle-power  {test} window of {start.group(2)} cycles from {int(start.group(1)) / 1000:.0f} ns")

    environment = dict(os.environ, VCD_WORKLOAD=os.path.join(arguments.out, "workload.vcd"),
                       VCD_IDLE=os.path.join(arguments.out, "idle.vcd"), WINDOW_WORKLOAD=windows["workload"],
                       WINDOW_IDLE=windows["idle"], SCOPE="power_dump/bench/dut", REPORTS=arguments.out)
    log = os.path.join(arguments.out, "power.log")
    try:
        with open(log, "w") as handle:
            run = subprocess.run(shlex.split(timer) + [arguments.power_script], stdout=handle,
                                 stderr=subprocess.STDOUT, env=environment, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        return verdict(f"power did not finish: {error}", False)
    lines = [line.rstrip() for line in open(log) if line.startswith("idle-power")]
    result = [line for line in lines if line.startswith("idle-power: ")]
    for line in lines:
        if not line.startswith("idle-power: "):
            print(line)
    if not result:
        return verdict(f"no power figure (exit {run.returncode}), see {log}", False)
    print(result[-1])
    return 0 if run.returncode == 0 and result[-1].endswith(" PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
