#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)")


class NetlistError(Exception):
    pass


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise NetlistError(f"{path}: no module {top}")
    body = match.group(1)
    inputs = set()
    outputs = set()
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = plain(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [name]
            (inputs if direction == "input" else outputs).update(bits)
    cells = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for reference, name, connections in statement.findall(body):
        if reference in ("input", "output", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            pins[pin] = plain(net)
        cells[plain(name)] = (reference, pins)
    if re.search(r"^\s*assign\s+(?!scan_out\b)", body, re.M):
        raise NetlistError(f"{path}: an assign statement other than scan_out, which the cone copy does not follow")
    return inputs, outputs, cells


def drivers_of(cells):
    drivers = {}
    for name, (reference, pins) in cells.items():
        if not KIT_CELL.match(reference):
            continue
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                if net in drivers:
                    raise NetlistError(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    return drivers


# The fan-in cone of each endpoint, back to flops, ports, macros and clock
# gates, which the database has under the same names.
def cones(endpoints, inputs, outputs, cells, drivers):
    copied = {}
    leaves = {}
    roots = []
    new_flops = []

    def visit(net):
        if net in leaves or net in drivers and drivers[net][0] in copied:
            return
        if net in inputs:
            leaves[net] = ("port", net)
            return
        if net not in drivers:
            raise NetlistError(f"net {net} has no driver among the kit's cells and is no input port")
        name, pin = drivers[net]
        reference, pins = cells[name]
        if FLOP.match(reference) or reference.startswith("ICG"):
            leaves[net] = ("pin", f"{name}/{pin}")
            return
        copied[name] = (reference, pins)
        for input_pin, input_net in pins.items():
            if input_pin not in OUTPUT_PINS and input_net:
                visit(input_net)

    for endpoint in endpoints:
        if endpoint in outputs:
            net = endpoint
            roots.append(("port", endpoint, net))
        elif endpoint in cells and FLOP.match(cells[endpoint][0]):
            reference, pins = cells[endpoint]
            net = pins["D"]
            roots.append(("flop", endpoint, net))
            new_flops.append(endpoint)
        else:
            raise NetlistError(f"endpoint {endpoint} is neither an output port nor a flop")
        visit(net)
    return copied, leaves, roots


def tcl_list(items):
    return "{" + " ".join("{" + " ".join("{" + str(item) + "}" for item in entry) + "}" for entry in items) + "}"


def main():
    parser = argparse.ArgumentParser(description="fan-in cones of changed endpoints, written as data for flow/eco_function.tcl")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the copied cells and their nets")
    parser.add_argument("--out", required=True)
    parser.add_argument("endpoints", nargs="+")
    arguments = parser.parse_args()
    try:
        inputs, outputs, cells = read_netlist(arguments.netlist, arguments.top)
        drivers = drivers_of(cells)
        copied, leaves, roots = cones(arguments.endpoints, inputs, outputs, cells, drivers)
    except NetlistError as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        return 1

    # new names, in the netlist's order of cells so that a rerun gives the same
    net_names = {}
    for net in sorted(set(net for _, pins in copied.values() for net in pins.values() if net) - set(leaves)):
        net_names[net] = f"{arguments.prefix}_net_{len(net_names)}"
    cell_names = {name: f"{arguments.prefix}_{index}" for index, name in enumerate(sorted(copied))}

    def connection(net):
        if net in leaves:
            return leaves[net]
        return ("net", net_names[net])

    cell_rows = []
    pin_rows = []
    for name in sorted(copied):
        reference, pins = copied[name]
        cell_rows.append((cell_names[name], reference, name))
        for pin, net in sorted(pins.items()):
            if net:
                pin_rows.append((cell_names[name], pin) + connection(net))
    root_rows = [(kind, endpoint) + connection(net) for kind, endpoint, net in roots]
    with open(arguments.out, "w") as handle:
        handle.write(f"# generated by flow/eco_cones.py from {arguments.netlist}\n")
        handle.write(f"set eco_cells {tcl_list(cell_rows)}\n")
        handle.write(f"set eco_pins {tcl_list(pin_rows)}\n")
        handle.write(f"set eco_roots {tcl_list(root_rows)}\n")
    print(f"eco_cones: {len(copied)} cells, {len(net_names)} nets, {len(leaves)} leaves for {len(roots)} endpoints")
    for net, (kind, name) in sorted(leaves.items()):
        print(f"  leaf {kind} {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
