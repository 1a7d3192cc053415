#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

KIT_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v")
KIT_FLAVOUR = "_ASAP7_75t_R"
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
CLOCK_TO_OUTPUT_NS = 0.02


class InputError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def split_pins(text):
    pins = []
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        opening = text.index("(", start)
        pin = text[start + 1:opening].strip()
        depth = 0
        index = opening
        while True:
            character = text[index]
            if character == "\\":
                while not text[index].isspace():
                    index += 1
                continue
            if character == "(":
                depth += 1
            elif character == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        pins.append((pin, text[opening + 1:index]))
        position = index + 1


class Netlist:
    INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    DECLARATION = re.compile(r"^\s*(input|output|inout|wire|reg)\b")

    def __init__(self, path):
        if not os.path.isfile(path):
            raise InputError(f"netlist {path} is missing")
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"\bmodule\s+(\w+)", text)
        if len(modules) != 1:
            raise InputError(f"{path} holds {len(modules)} modules, a flat netlist has one")
        self.top = modules[0]
        body = text[text.index("module"):text.rindex("endmodule")]
        self.statements = [statement for statement in body.split(";") if statement.strip()]
        self.instances = {}
        self.assigns = {}
        self.ports = {}
        for index, statement in enumerate(self.statements[1:], 1):
            words = statement.split()
            if words[0] == "assign":
                left, right = statement.split("=", 1)
                self.assigns[net_name(left[left.index("assign") + 6:])] = right.strip()
            elif self.DECLARATION.match(statement):
                match = re.match(r"^\s*(input|output|inout)\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*(.+?)\s*$", statement, re.S)
                if match:
                    width = abs(int(match.group(3)) - int(match.group(4))) + 1 if match.group(2) else 1
                    for name in match.group(5).split(","):
                        self.ports[net_name(name)] = (match.group(1), width)
            else:
                match = self.INSTANCE.match(statement)
                if not match:
                    raise InputError(f"{path}: cannot read the statement '{' '.join(words)[:120]}'")
                cell, name, connections = match.groups()
                self.instances[net_name(name)] = {"cell": cell, "raw": name, "pins": dict(split_pins(connections)),
                                                  "statement": index}
        if not self.instances:
            raise InputError(f"{path} holds no cell")

    def cells(self):
        return sorted({instance["cell"] for instance in self.instances.values()})

    def connect(self, name, pin, value):
        instance = self.instances.get(name)
        if instance is None:
            raise InputError(f"no instance {name}")
        if pin not in instance["pins"]:
            raise InputError(f"{name} has no connected pin {pin}")
        instance["pins"][pin] = value
        connections = ",\n    ".join(f".{key}({expression})" for key, expression in instance["pins"].items())
        self.statements[instance["statement"]] = f"\n  {instance['cell']} {instance['raw']} (\n    {connections}\n  )"

    def apply_edits(self, path):
        if not os.path.isfile(path):
            raise InputError(f"edit file {path} is missing")
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split("#", 1)[0].split()
                if not words:
                    continue
                if words[0] != "connect" or len(words) != 4:
                    raise InputError(f"{path}:{number}: expected 'connect INSTANCE PIN VALUE'")
                value = words[3]
                if "/" in value:
                    source, source_pin = value.rsplit("/", 1)
                    if source not in self.instances or source_pin not in self.instances[source]["pins"]:
                        raise InputError(f"{path}:{number}: no pin {value}")
                    value = self.instances[source]["pins"][source_pin]
                elif not re.fullmatch(r"1'b[01xz]", value):
                    raise InputError(f"{path}:{number}: a value is 1'b0, 1'b1, 1'bx, 1'bz or INSTANCE/PIN")
                self.connect(words[1], words[2], value)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(";".join(self.statements))
            handle.write(";\nendmodule\n")


class Kit:
    def __init__(self, directory):
        self.primitives = {}
        self.modules = {}
        for name in KIT_FILES:
            path = os.path.join(directory, name)
            if not os.path.isfile(path):
                raise InputError(f"cell model {path} is missing")
            with open(path) as handle:
                text = handle.read()
            for match in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, re.S):
                self.primitives.setdefault(match.group(1), match.group(0))
            for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S):
                self.modules.setdefault(match.group(1), (match.group(2) or "", match.group(3)))

    def directions(self, cell):
        base = self.base(cell)
        directions = {}
        for direction, names in re.findall(r"\b(input|output)\s+([^;]*);", self.modules[base][1]):
            for name in names.split(","):
                directions[name.strip()] = direction
        return directions

    def base(self, cell):
        match = CELL_NAME.match(cell)
        if not match or match.group(1) + KIT_FLAVOUR not in self.modules:
            return None
        return match.group(1) + KIT_FLAVOUR

    # Only the function part of a kit model is kept, because the timing part
    # serves the timing checks alone and slows the simulation. Those checks
    # drive the delayed_* nets, which are assigned directly instead. Flops and
    # latches get a small output delay because clock gates and buffers are zero
    # delay, and a gated flop would otherwise race the flop that feeds it.
    def model(self, cell):
        ports, body = self.modules[self.base(cell)]
        body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body.split("// Timing")[0], flags=re.S)
        for names in re.findall(r"\boutput\s+([^;]*);", body):
            for name in names.split(","):
                if not re.search(rf"\(\s*{name.strip()}\s*,", body):
                    raise InputError(f"the kit model of {cell} drives {name.strip()} outside its function part")
        for name in re.findall(r"\w+", ports):
            if re.search(rf"\bdelayed_{name}\b", body):
                body += f"\tassign delayed_{name} = {name};\n"
        sequential = re.search(r"\baltos_(dff|latch)", body) and "GCLK" not in ports
        if sequential:
            body = re.sub(r"\bbuf\s*\(\s*(Q|QN)\s*,", rf"buf #({CLOCK_TO_OUTPUT_NS}) (\1,", body)
        return f"module {cell} {ports};{body}endmodule\n"

    def write_library(self, cells, path):
        missing = [cell for cell in cells if self.base(cell) is None]
        if missing:
            raise InputError(f"no kit model for {', '.join(missing)}")
        with open(path, "w") as handle:
            handle.write("`timescale 1ns/10ps\n")
            for primitive in self.primitives.values():
                handle.write(primitive + "\n")
            for cell in cells:
                handle.write(self.model(cell))


def macro_ports(models_directory):
    ports = {}
    for name in sorted(os.listdir(models_directory)):
        if not name.endswith(".sv"):
            continue
        with open(os.path.join(models_directory, name)) as handle:
            text = handle.read()
        module = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, re.S)
        if module:
            ports[module.group(1)] = re.findall(r"\b(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)", module.group(2))
    return ports


def write_unknown_macros(models_directory, cells, path):
    ports = macro_ports(models_directory)
    with open(path, "w") as handle:
        for cell in cells:
            if CELL_NAME.match(cell):
                continue
            if cell not in ports:
                raise InputError(f"no model for {cell} in {models_directory}")
            declarations = ", ".join(f"{direction} logic {width} {name}" for direction, width, name in ports[cell])
            handle.write(f"module {cell} ({declarations});\n")
            for direction, width, name in ports[cell]:
                if direction == "output":
                    handle.write(f"  assign {name} = 'x;\n")
            handle.write("endmodule\n")


def macro_sources(models_directory, cells):
    ports = macro_ports(models_directory)
    sources = []
    for cell in cells:
        if CELL_NAME.match(cell):
            continue
        if cell not in ports:
            raise InputError(f"no model for {cell} in {models_directory}")
        sources.append(os.path.join(models_directory, cell + ".sv"))
    return sources


def run(command, log, timeout):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise InputError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise InputError(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-15:]
        raise InputError(f"{command[0]} exited with {result.returncode}, see {log}:\n" + "\n".join(tail))
    return time.time() - started


def simulate(sources, top, parameters, plusargs, directory, timeout):
    program = os.path.join(directory, top + ".vvp")
    options = [f"-P{top}.{key}={value}" for key, value in parameters.items()]
    compile_seconds = run(["iverilog", "-g2012", "-o", program, "-s", top] + options + sources,
                          os.path.join(directory, "compile.log"), timeout)
    log = os.path.join(directory, "simulate.log")
    run_seconds = run(["vvp", "-n", program] + [f"+{key}={value}" for key, value in plusargs.items()], log, timeout)
    with open(log) as handle:
        faults = re.findall(r"^(?:VVP ERROR|ERROR|FATAL|sorry|error).*$", handle.read(), re.M)
    if faults:
        raise InputError(f"the simulation reported faults, see {log}:\n" + "\n".join(faults[:10]))
    return compile_seconds, run_seconds


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.broken = None
        self.problems = []


def trace_chains(netlist, kit):
    drivers = {}
    for name, instance in netlist.instances.items():
        if kit.base(instance["cell"]) is None:
            continue
        directions = kit.directions(instance["cell"])
        for pin, expression in instance["pins"].items():
            if directions.get(pin) == "output":
                drivers[net_name(expression)] = (name, pin)

    direction, width = netlist.ports.get("scan_out", (None, 0))
    if direction != "output" or netlist.ports.get("scan_in", (None, 0))[1] != width:
        raise InputError("the netlist has no matching scan_in and scan_out ports")
    chains = []
    for index in range(width):
        chain = Chain(index)
        chains.append(chain)
        net = f"scan_out[{index}]"
        visited = set()
        while net != f"scan_in[{index}]":
            if net in visited or len(visited) > len(netlist.instances):
                chain.broken = f"loops at {net}"
                break
            visited.add(net)
            if net in netlist.assigns:
                net = net_name(netlist.assigns[net])
                continue
            if net not in drivers:
                chain.broken = f"{net} has no cell driver"
                break
            name, pin = drivers[net]
            instance = netlist.instances[name]
            base = kit.base(instance["cell"])
            if re.match(r"^(BUF|HB)", base):
                net = net_name(instance["pins"]["A"])
            elif re.match(r"^INV", base):
                chain.inversions += 1
                net = net_name(instance["pins"]["A"])
            elif re.match(r"^SDF", base) and pin == "QN":
                chain.flops.append(name)
                chain.inversions += 1
                net = net_name(instance["pins"]["SI"])
            else:
                chain.broken = f"reaches {name} ({instance['cell']}) at {net}"
                break
        chain.flops.reverse()
    return chains


def read_chain_list(path):
    if not os.path.isfile(path):
        raise InputError(f"chain list {path} is missing")
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines[1:]:
        words = line.replace("\\", "").split()
        if not words:
            continue
        if len(words) != 5 or not words[0].isdigit() or not words[2].isdigit():
            raise InputError(f"{path}: cannot read '{line}'")
        rows[int(words[0])] = {"clock": words[1], "flops": int(words[2]), "first": words[3], "last": words[4]}
    if not rows:
        raise InputError(f"{path} lists no chain")
    return rows


def lfsr_bits(seed, count):
    state = seed & 0xFFFF or 1
    bits = []
    for _ in range(count):
        bit = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (bit << 15)
        bits.append(bit)
    return bits


# walking one, walking zero, 0011 runs, then pseudo-random bits that make
# the alignment unique
def pattern(index, length):
    bits = [1] + [0] * 15 + [0] + [1] * 15 + [0, 0, 1, 1] * 8
    bits += lfsr_bits(0xACE1 + 977 * index, max(0, length - len(bits)))
    return bits[:length]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--edit")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--models", default="rtl/models")
    parser.add_argument("--bench", default="tb/scan_shift_tb.sv")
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
        listed = read_chain_list(arguments.chains)
        chains = trace_chains(netlist, kit)
        print(f"read {len(netlist.instances)} instances and {len(listed)} listed chains in {time.time() - started:.0f} s")

        # the chain list against the chains that the netlist holds
        problems = []
        for index in sorted(set(listed) - {chain.index for chain in chains}):
            problems.append(f"chain {index} is listed but the netlist has no scan_out[{index}]")
        for chain in chains:
            row = listed.get(chain.index)
            if chain.broken:
                chain.problems.append(f"broken, {chain.broken}")
            elif not chain.flops:
                chain.problems.append("holds no flop")
            elif row is None:
                chain.problems.append("not in the chain list")
            else:
                if row["flops"] != len(chain.flops):
                    chain.problems.append(f"{row['flops']} flops listed")
                if row["first"] != chain.flops[0]:
                    chain.problems.append(f"listed first flop {row['first']}, traced {chain.flops[0]}")
                if row["last"] != chain.flops[-1]:
                    chain.problems.append(f"listed last flop {row['last']}, traced {chain.flops[-1]}")

        # stimulus, long enough to fill every chain and flush it again
        longest = max(len(chain.flops) for chain in chains if not chain.broken) if any(not chain.broken for chain in chains) else 1
        length = longest + 64
        cycles = length + longest + 2
        streams = [pattern(chain.index, length) + [0] * (cycles - length) for chain in chains]
        stimulus = os.path.join(arguments.out, "scan_in.txt")
        with open(stimulus, "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(len(chains)))) + "\n")

        # the macros drive x, so that a shift that depends on them fails
        library = os.path.join(arguments.out, "cells.v")
        macros = os.path.join(arguments.out, "macros_unknown.v")
        kit.write_library([cell for cell in netlist.cells() if CELL_NAME.match(cell)], library)
        write_unknown_macros(arguments.models, netlist.cells(), macros)
        trace = os.path.join(arguments.out, "scan_out.txt")
        if os.path.exists(trace):
            os.remove(trace)
        compile_seconds, run_seconds = simulate(
            [library, macros, netlist_path, os.path.abspath(arguments.bench)], "scan_shift_tb",
            {"CHAINS": len(chains), "CYCLES": cycles}, {"stimulus": stimulus, "trace": trace},
            arguments.out, arguments.timeout)
        with open(trace) as handle:
            outputs = [line.strip() for line in handle if line.strip()]
        if len(outputs) != cycles or any(len(line) != len(chains) for line in outputs):
            raise InputError(f"{trace} holds {len(outputs)} of {cycles} cycles")
        print(f"simulated {cycles} shift cycles: compile {compile_seconds:.0f} s, run {run_seconds:.0f} s")
    except InputError as error:
        print(f"error: {error}")
        print("SCAN SHIFT ERROR")
        return 2

    # Every stage inverts, so the expected stream is the input delayed by the
    # traced length and inverted once per inversion on the path. Before the
    # pattern arrives the chain still shows its power-up x.
    print(f"{'chain':>5} {'clock':<9} {'flops':>6} {'polarity':<9} {'latency':>7}  result")
    passed = 0
    failed = 0
    for chain in chains:
        index = len(chains) - 1 - chain.index
        seen = [line[index] for line in outputs]
        size = len(chain.flops)
        polarity = "inverted" if chain.inversions % 2 else "direct"
        latency = "-"
        if chain.broken:
            size = 0
            polarity = "-"
        elif chain.flops:
            stream = streams[chain.index]
            expected = [str(bit ^ (chain.inversions % 2)) for bit in stream]
            early = [cycle for cycle in range(1, size) if seen[cycle] in "01"]
            wrong = [cycle for cycle in range(size, size + length) if seen[cycle] != expected[cycle - size]]
            for delay in range(1, cycles - length + 1):
                if seen[delay:delay + length] == expected[:length]:
                    latency = str(delay)
                    break
            else:
                inverse = [str(1 - int(bit)) for bit in expected[:length]]
                for delay in range(1, cycles - length + 1):
                    if seen[delay:delay + length] == inverse:
                        latency = f"{delay} opposite polarity"
                        break
            if early:
                chain.problems.append(f"known output at cycle {early[0]}, before the chain is full")
            if wrong:
                chain.problems.append(f"{len(wrong)} of {length} bits wrong, first at cycle {wrong[0]} ({seen[wrong[0]]} for {expected[wrong[0] - size]})")
        clock = listed.get(chain.index, {}).get("clock", "-")
        result = f"FAIL {'; '.join(chain.problems)}" if chain.problems else "pass"
        passed += not chain.problems
        failed += bool(chain.problems)
        print(f"{chain.index:>5} {clock:<9} {size:>6} {polarity:<9} {latency:>7}  {result}")
    for problem in problems:
        print(f"FAIL {problem}")
        failed += 1
    print(f"{passed} passed, {failed} failed")
    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
