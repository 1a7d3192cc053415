#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import CELL_NAME, CLOCK_TO_OUTPUT_NS, InputError, Kit, Netlist, macro_ports, net_name, run

LIMIT_PCT = 15.0
MIN_ANNOTATED_PCT = 95.0
BENCH_PERIOD_NS = 0.889
TRACE_DEPTH = 3
VCD_SCOPE = "activity_window_tb/bench/dut"

# name, bench run, what the window is counted from, offset and length in core cycles
WINDOWS = (
    ("idle", "test=idle", "idle", 0, 4000),
    ("workload", "test=workload", "workload", 8000, 2000),
)

VERILATOR_FLAGS = ["--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-Wno-SPECIFYIGN",
                   "--x-initial", "unique", "--x-assign", "unique", "--trace", "--trace-underscore", "--trace-depth", str(TRACE_DEPTH)]

OPENS = re.compile(r"^ACTIVITY WINDOW (\w+) opens at ([\d.]+) ns, core cycle (\d+)$", re.M)
CLOSES = re.compile(r"^ACTIVITY WINDOW (\w+) closes at ([\d.]+) ns after (\d+) core cycles, (\d+) bench errors$", re.M)
FAULTS = re.compile(r"^(ACTIVITY WINDOW ERROR.*|error at .*|BENCH FAIL.*|stopping after .*|%Error.*)$", re.M)
POWER = re.compile(r"^POWER (\w+) sequential ([\d.]+) combinational ([\d.]+) clock ([\d.]+) cells ([\d.]+) macros ([\d.]+) mW, "
                   r"(\d+) of (\d+) pins annotated, (\d+) toggling$")
GATES = re.compile(r"^GATES (\w+)((?: \w+ [\d.]+)+)$")
GATE_CHECK = re.compile(r"^GATE CHECK (\w+) (\d+) gates, (\d+) below the trace, (\d+) above it, largest difference at (\S+): "
                        r"trace ([\d.]+) GHz, OpenSTA ([\d.]+) GHz$")


# The macros read through the project's own models. Their outputs get the
# same clock-to-output delay as the flops, because the clock network is zero
# delay and a flop clocked a few buffers later than a macro would otherwise
# take the macro's new data.
def write_macro_library(models_directory, cells, path):
    ports = macro_ports(models_directory)
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n")
        for cell in cells:
            if CELL_NAME.match(cell):
                continue
            if cell not in ports:
                raise InputError(f"no model for {cell} in {models_directory}")
            with open(os.path.join(models_directory, cell + ".sv")) as model:
                text = model.read()
            text, count = re.subn(rf"\bmodule\s+{cell}\b", f"module {cell}_function", text)
            if count != 1:
                raise InputError(f"{models_directory}/{cell}.sv does not hold exactly one module {cell}")
            handle.write(text + "\n")
            declarations = ", ".join(f"{direction} logic {width} {name}" for direction, width, name in ports[cell])
            handle.write(f"module {cell} ({declarations});\n")
            connections = []
            for direction, width, name in ports[cell]:
                if direction == "output":
                    handle.write(f"  logic {width} {name}_function;\n")
                    handle.write(f"  assign #({CLOCK_TO_OUTPUT_NS}) {name} = {name}_function;\n")
                    connections.append(f".{name}({name}_function)")
                else:
                    connections.append(f".{name}({name})")
            handle.write(f"  {cell}_function u_function ({', '.join(connections)});\n")
            handle.write("endmodule\n")


# OpenSTA reads a VCD by instance pins, not by nets, so the trace of the
# netlist's nets is given again as one scope per cell with each pin aliased
# to the identifier code of its net. The value changes are copied unchanged.
def pin_vcd(source, target, netlist, scope, gates_file):
    path = scope.split("/")
    stack = []
    timescale = None
    ports = []
    codes = {}
    with open(source, "rb") as handle:
        for number, raw in enumerate(iter(handle.readline, b""), 1):
            words = raw.decode().split()
            if not words:
                continue
            if words[0] == "$enddefinitions":
                break
            if words[0] == "$timescale" and words[1:] == ["1ps", "$end"]:
                timescale = " ".join(words)
            elif words[0] == "$scope" and len(words) == 4:
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and len(words) in (6, 7) and words[-1] == "$end":
                if stack == path:
                    codes[words[4]] = (words[3], int(words[2]))
                    if words[4] in netlist.ports:
                        ports.append(" ".join(words))
            elif words[0] != "$version" or words[-1] != "$end":
                raise InputError(f"{source}:{number}: cannot read '{' '.join(words)[:80]}'")
        else:
            raise InputError(f"{source} has no $enddefinitions")
        if timescale is None or not codes:
            raise InputError(f"{source} has no timescale or no variable under {scope}")

        missing = 0
        with open(target, "wb") as output:
            lines = [timescale] + [f"$scope module {name} $end" for name in path] + ports
            for name in sorted(netlist.instances):
                pins = []
                for pin, expression in sorted(netlist.instances[name]["pins"].items()):
                    net = net_name(expression)
                    if not net or net[0].isdigit():
                        continue
                    code = codes.get(net)
                    if code is None or code[1] != 1:
                        missing += 1
                        continue
                    pins.append(f"$var wire 1 {code[0]} {pin} $end")
                if pins:
                    lines += [f"$scope module {name} $end"] + pins + ["$upscope $end"]
            lines += ["$upscope $end"] * len(path) + ["$enddefinitions $end"]
            output.write(("\n".join(lines) + "\n").encode())

            # transitions at every clock-gate output, to hold OpenSTA's figures against
            gates = {}
            for name, instance in netlist.instances.items():
                if instance["cell"].startswith("ICG") and "GCLK" in instance["pins"]:
                    code = codes.get(net_name(instance["pins"]["GCLK"]))
                    if code is None or code[1] != 1:
                        raise InputError(f"{source} holds no trace of the clock gate output {name}/GCLK")
                    gates[name] = code[0].encode()
            counts = {code: 0 for code in gates.values()}
            values = {}
            first = None
            last = None
            for raw in iter(handle.readline, b""):
                # The bench's real variables are not in the pin trace, and
                # OpenSTA's read_vcd stops on a real value (stoll).
                if raw[:1] == b"r":
                    continue
                output.write(raw)
                if raw.startswith(b"#"):
                    last = int(raw[1:])
                    if first is None:
                        first = last
                elif raw[:1] and raw[:1] in b"01xz":
                    code = raw[1:].rstrip(b"\r\n")
                    if code in counts:
                        if code in values and values[code] != raw[:1]:
                            counts[code] += 1
                        values[code] = raw[:1]
            if first is None or last is None or last <= first:
                raise InputError(f"{source} holds no value change over a time span")

    seconds = (last - first) * 1e-12
    with open(gates_file, "w") as handle:
        for name in sorted(gates):
            handle.write(f"{name} {counts[gates[name]] / seconds:.6e}\n")
    return missing, first, last


def digest(paths, extra):
    sha = hashlib.sha256(" ".join(extra).encode())
    for path in paths:
        with open(path, "rb") as handle:
            sha.update(handle.read())
    return sha.hexdigest()


# One build serves both windows. A build of the same sources is kept, and
# another run on the same netlist may share it.
def build(sources, directory, jobs, timeout):
    binary = os.path.join(directory, "bench")
    stamp = os.path.join(directory, "sources.sha256")
    command = ["verilator"] + VERILATOR_FLAGS + ["-j", str(jobs), "--top-module", "activity_window_tb",
                                                 "--Mdir", directory, "-o", "bench"] + sources
    key = digest(sources, VERILATOR_FLAGS)
    if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == key:
        return 0.0
    os.makedirs(directory, exist_ok=True)
    seconds = run(command, os.path.join(directory, "build.log"), timeout)
    with open(stamp, "w") as handle:
        handle.write(key)
    return seconds


def read_windows(path):
    windows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 5 or words[2] not in ("idle", "workload") or not words[3].isdigit() or not words[4].isdigit():
                raise InputError(f"{path}:{number}: expected 'NAME RUN idle|workload OFFSET CYCLES'")
            windows.append((words[0], words[1], words[2], int(words[3]), int(words[4])))
    if sorted(window[0] for window in windows) != ["idle", "workload"]:
        raise InputError(f"{path} must give exactly the windows idle and workload")
    return tuple(windows)


def simulate(binary, directory, windows_table, timeout):
    processes = {}
    for name, bench_run, trigger, offset, cycles in windows_table:
        vcd = os.path.join(directory, f"{name}.vcd")
        if os.path.exists(vcd):
            os.remove(vcd)
        plusargs = ["+" + word for word in bench_run.split(",")]
        plusargs += [f"+period_ns={BENCH_PERIOD_NS}", f"+window={trigger}",
                     f"+window_offset={offset}", f"+window_cycles={cycles}", f"+dump={vcd}"]
        log = os.path.join(directory, f"{name}.log")
        handle = open(log, "w")
        processes[name] = (subprocess.Popen([binary] + plusargs, stdout=handle, stderr=subprocess.STDOUT), handle, log, vcd)

    started = time.time()
    windows = {}
    for name, bench_run, trigger, offset, cycles in windows_table:
        process, handle, log, vcd = processes[name]
        try:
            process.wait(timeout=max(1, timeout - (time.time() - started)))
        except subprocess.TimeoutExpired:
            for other in processes.values():
                other[0].kill()
            raise InputError(f"the {name} run passed {timeout} s, see {log}")
        handle.close()
        with open(log) as text:
            output = text.read()
        faults = FAULTS.findall(output)
        if faults:
            raise InputError(f"the {name} run reported faults, see {log}:\n" + "\n".join(faults[:10]))
        opens = OPENS.findall(output)
        closes = CLOSES.findall(output)
        if len(opens) != 1 or len(closes) != 1:
            raise InputError(f"the {name} run did not open and close its window once, see {log}")
        if int(closes[0][2]) != cycles or int(closes[0][3]) != 0:
            raise InputError(f"the {name} window holds {closes[0][2]} core cycles and {closes[0][3]} bench errors, "
                             f"expected {cycles} and none")
        if process.returncode != 0:
            raise InputError(f"the {name} run exited with {process.returncode}, see {log}")
        if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
            raise InputError(f"the {name} run wrote no activity to {vcd}")
        windows[name] = {"run": bench_run, "trigger": trigger, "from": float(opens[0][1]), "to": float(closes[0][1]),
                         "cycle": int(opens[0][2]), "cycles": cycles, "offset": offset, "vcd": vcd}
    return windows, time.time() - started


def power(window, files, arguments, netlist_path, directory, timeout):
    log = os.path.join(directory, f"power_{window}.log")
    environment = dict(os.environ, WINDOW=window, VCD=files["pin_vcd"], GATE_ACTIVITY=files["gates"], VCD_SCOPE=VCD_SCOPE,
                       POWER_DB=arguments.db or "", POWER_NETLIST=netlist_path, POWER_SPEF=arguments.spef or "")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads), arguments.script]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise InputError(f"openroad passed {timeout} s on the {window} window, see {log}")
    with open(log) as handle:
        output = handle.read()
    if result.returncode != 0:
        raise InputError(f"openroad exited with {result.returncode} on the {window} window, see {log}:\n"
                         + "\n".join(output.splitlines()[-10:]))
    lines = [line for line in output.splitlines() if line.startswith("POWER ")]
    matches = [POWER.match(line) for line in lines]
    if len(lines) != 1 or not matches[0]:
        raise InputError(f"cannot read the power of the {window} window from {log}: {lines or 'no POWER line'}")
    match = matches[0]
    if match.group(1) != window:
        raise InputError(f"{log} reports the window {match.group(1)}, expected {window}")
    figures = {key: float(match.group(index)) for index, key in
               enumerate(("sequential", "combinational", "clock", "cells", "macros"), 2)}
    figures["annotated"] = int(match.group(7))
    figures["pins"] = int(match.group(8))
    figures["toggling"] = int(match.group(9))
    gates = [GATES.match(line) for line in output.splitlines() if line.startswith("GATES ")]
    if len(gates) != 1 or not gates[0] or gates[0].group(1) != window:
        raise InputError(f"cannot read the unit gates' clocks of the {window} window from {log}")
    words = gates[0].group(2).split()
    figures["gates"] = ", ".join(f"{words[index]} {words[index + 1]}" for index in range(0, len(words), 2))
    checks = [GATE_CHECK.match(line) for line in output.splitlines() if line.startswith("GATE CHECK ")]
    if len(checks) != 1 or not checks[0] or checks[0].group(1) != window:
        raise InputError(f"cannot read the clock-gate comparison of the {window} window from {log}")
    figures["gate_check"] = checks[0].groups()[1:]
    settings = [line for line in output.splitlines() if line.startswith("SETTING ")]
    return figures, [line[8:] for line in settings]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--db")
    parser.add_argument("--spef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--models", default="rtl/models")
    parser.add_argument("--bench", nargs=2, default=["tb/limequat_srt_tb.sv", "tb/activity_window_tb.sv"])
    parser.add_argument("--script", default="scripts/idle_power_sim.tcl")
    parser.add_argument("--windows")
    parser.add_argument("--objects")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    try:
        for path, what in ((arguments.db, "database"), (arguments.spef, "parasitics"), (arguments.script, "power script")):
            if path and not os.path.isfile(path):
                raise InputError(f"{what} {path} is missing")
        for path in arguments.bench:
            if not os.path.isfile(path):
                raise InputError(f"bench file {path} is missing")
        started = time.time()
        netlist = Netlist(arguments.netlist)
        kit = Kit(arguments.kit)
        netlist_path = os.path.abspath(arguments.netlist)
        cells = os.path.join(arguments.out, "cells.v")
        kit.write_library([cell for cell in netlist.cells() if CELL_NAME.match(cell)], cells)
        macros = os.path.join(arguments.out, "macros.v")
        write_macro_library(arguments.models, netlist.cells(), macros)
        print(f"read {len(netlist.instances)} instances of {netlist_path} in {time.time() - started:.0f} s")

        sources = [cells, macros, netlist_path] + [os.path.abspath(path) for path in arguments.bench]
        objects = os.path.abspath(arguments.objects or os.path.join(arguments.out, "obj"))
        windows_table = read_windows(arguments.windows) if arguments.windows else WINDOWS
        build_seconds = build(sources, objects, arguments.threads, arguments.timeout)
        windows, run_seconds = simulate(os.path.join(objects, "bench"), arguments.out, windows_table, arguments.timeout)
        print(f"build {build_seconds:.0f} s, both runs {run_seconds:.0f} s")

        results = {}
        settings = []
        for name, window in windows.items():
            window["pin_vcd"] = os.path.join(arguments.out, f"{name}_pins.vcd")
            window["gates"] = os.path.join(arguments.out, f"{name}_gates.txt")
            window["missing"], window["first_ps"], window["last_ps"] = pin_vcd(window["vcd"], window["pin_vcd"], netlist,
                                                                              VCD_SCOPE, window["gates"])
            results[name], settings = power(name, window, arguments, netlist_path, arguments.out, arguments.timeout)
    except InputError as error:
        print(f"error: {error}")
        print("ERROR idle power from simulation did not complete")
        return 2

    for line in settings:
        print(line)
    problems = []
    for name, window in windows.items():
        figures = results[name]
        place = (f"{window['offset']} to {window['offset'] + window['cycles'] - 1} "
                 + ("after the first sample" if window["trigger"] == "workload" else "of the polled idle stretch"))
        print(f"window {name}: +{window['run']}, core cycles {place}, {window['from']:.3f} to {window['to']:.3f} ns, "
              f"{figures['annotated']} of {figures['pins']} pins annotated from {window['vcd']} "
              f"({window['missing']} pins on nets that the trace holds only as a bus or not at all)")
        share = 100.0 * figures["annotated"] / figures["pins"] if figures["pins"] else 0.0
        if share < MIN_ANNOTATED_PCT:
            problems.append(f"the {name} window annotates {share:.1f}% of pins, at least {MIN_ANNOTATED_PCT:.0f}% needed")
        print(f"window {name}: unit gates' clocks in the trace in GHz: {figures['gates']}")
        gates, below, above, worst, trace_rate, sta_rate = figures["gate_check"]
        print(f"window {name}: OpenSTA's activity at the {gates} clock-gate outputs: {below} below the trace, {above} above "
              f"it, largest difference at {worst} ({trace_rate} GHz in the trace, {sta_rate} GHz in OpenSTA)")
        if int(below) > 0:
            print(f"window {name}: those {below} gated clocks lower the {name} figure")
        if (abs(window["first_ps"] - 1000.0 * window["from"]) > 1.0 or abs(window["last_ps"] - 1000.0 * window["to"]) > 1.0
                or abs(window["to"] - window["from"] - window["cycles"] * BENCH_PERIOD_NS) > 0.01):
            problems.append(f"the {name} VCD spans {window['first_ps']} to {window['last_ps']} ps, not the window")
        if figures["toggling"] == 0:
            problems.append(f"no annotated pin toggles in the {name} window")
        if figures["cells"] <= 0.0:
            problems.append(f"the {name} window gives no standard-cell power")
    print(f"{'':10} {'sequential':>10} {'combinational':>14} {'clock':>8} {'cells (mW)':>11} {'macros, left out':>17}")
    for name in ("workload", "idle"):
        figures = results[name]
        print(f"{name:10} {figures['sequential']:10.3f} {figures['combinational']:14.3f} {figures['clock']:8.3f} "
              f"{figures['cells']:11.3f} {figures['macros']:17.3f}")
    if problems:
        for problem in problems:
            print(f"error: {problem}")
        print("ERROR idle power from simulation did not complete")
        return 2

    # A low full-load figure only raises the ratio, but a low idle figure
    # could hide a miss, so the check then passes nothing.
    ratio = 100.0 * results["idle"]["cells"] / results["workload"]["cells"]
    idle_below = int(results["idle"]["gate_check"][1])
    verdict = "FAIL" if ratio > LIMIT_PCT else ("ERROR" if idle_below else "PASS")
    print(f"{verdict} standard-cell power between sectors {ratio:.1f}% of full load, at most {LIMIT_PCT:.0f}% "
          f"({results['idle']['cells']:.3f} of {results['workload']['cells']:.3f} mW, macros excluded)")
    if verdict == "ERROR":
        print(f"error: the idle figure is low by {idle_below} gated clocks that OpenSTA counts below the trace")
    return {"PASS": 0, "FAIL": 1, "ERROR": 2}[verdict]


if __name__ == "__main__":
    sys.exit(main())
