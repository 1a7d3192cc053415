#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import CELL_NAME, InputError, Kit, Netlist, macro_sources, simulate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--edit")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--models", default="rtl/models")
    parser.add_argument("--bench", default="tb/reset_check_tb.sv")
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    try:
        started = time.time()
        netlist = Netlist(arguments.netlist)
        kit = Kit(arguments.kit)
        netlist_path = os.path.abspath(arguments.netlist)
        if arguments.edit:
            netlist.apply_edits(arguments.edit)
            netlist_path = os.path.join(arguments.out, "edited.v")
            netlist.write(netlist_path)
        library = os.path.join(arguments.out, "cells.v")
        kit.write_library([cell for cell in netlist.cells() if CELL_NAME.match(cell)], library)
        sources = [library] + macro_sources(arguments.models, netlist.cells()) + [netlist_path, os.path.abspath(arguments.bench)]
        print(f"read {len(netlist.instances)} instances in {time.time() - started:.0f} s")
        compile_seconds, run_seconds = simulate(sources, "reset_check_tb", {}, {}, arguments.out, arguments.timeout)
        print(f"compile {compile_seconds:.0f} s, run {run_seconds:.0f} s")
        with open(os.path.join(arguments.out, "simulate.log")) as handle:
            log = handle.read()
    except InputError as error:
        print(f"error: {error}")
        print("RESET CHECK ERROR")
        return 2

    # unknown samples by signal and phase, with the first time seen
    unknown = {}
    for signal, value, moment, phase in re.findall(r"^UNKNOWN (\S+(?: at 0x\w+)?) = (\S+) at ([\d.]+) ns, (.*)$", log, re.M):
        unknown.setdefault((signal, phase), [moment, 0])[1] += 1
    for line in log.splitlines():
        if re.match(r"^(resets at|STALLED|\d+ samples)", line):
            print(line)
    for (signal, phase), (moment, count) in unknown.items():
        print(f"unknown {signal} {phase}: {count} samples from {moment} ns")
    verdicts = re.findall(r"^RESET CHECK (PASS|FAIL)$", log, re.M)
    if len(verdicts) != 1:
        print("error: the simulation gave no verdict")
        print("RESET CHECK ERROR")
        return 2
    print(f"RESET CHECK {verdicts[0]}")
    return 0 if verdicts[0] == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
