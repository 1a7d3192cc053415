#!/usr/bin/env python3
"""Flop names from the RTL for the elements of unpacked arrays.

Read with --no-implicit-memories, an unpacked array becomes one vector whose
last element is bit 0. Each flop of a one-dimensional array is paired with
its RTL name, name[element] or name[element][bit].

usage: array_names.py AST_JSON FLOP_LIST OUT
"""

import json
import re
import sys

TYPE = re.compile(r"^(?:logic|reg|bit)(?: signed)?((?:\[\d+:\d+\])*)\$\[(\d+):(\d+)\]$")
FLOP = re.compile(r"^(.*)\[(\d+)\]_reg$")


def arrays(node, path, found):
    kind = node.get("kind")
    if kind == "Instance":
        walk(node["body"], path + [node["name"]], found)
    elif kind == "GenerateBlock" and not node.get("isUninstantiated"):
        walk(node, path + [node["name"]] if node.get("name") else path, found)
    elif kind == "GenerateBlockArray":
        for block in node.get("members", []):
            if block.get("kind") == "GenerateBlock" and not block.get("isUninstantiated"):
                walk(block, path + [f"{node['name']}[{block['constructIndex']}]"], found)
    elif kind == "Variable" and node.get("lifetime") == "Static":
        match = TYPE.match(node.get("type", ""))
        if match:
            width = 1
            for high, low in re.findall(r"\[(\d+):(\d+)\]", match.group(1)):
                width *= abs(int(high) - int(low)) + 1
            found[".".join(path[1:] + [node["name"]])] = (width, int(match.group(2)), int(match.group(3)))


def walk(body, path, found):
    for member in body.get("members", []):
        if isinstance(member, dict):
            arrays(member, path, found)


def main():
    ast_file, flop_file, out_file = sys.argv[1:]
    with open(ast_file) as stream:
        root = json.load(stream)
    found = {}
    for member in root.get("members", []):
        if member.get("kind") == "Instance":
            arrays(member, [], found)

    pairs = []
    for line in open(flop_file):
        name = line.strip().split("/", 1)[-1]
        match = FLOP.match(name)
        if not match or match.group(1) not in found:
            continue
        width, left, right = found[match.group(1)]
        flat = int(match.group(2))
        position = flat // width
        element = right - position if left <= right else right + position
        if width == 1:
            pairs.append((name, f"{match.group(1)}[{element}]_reg"))
        else:
            pairs.append((name, f"{match.group(1)}[{element}][{flat % width}]_reg"))
    if not pairs:
        sys.exit("no flop of an unpacked array found")
    with open(out_file, "w") as stream:
        for old, new in pairs:
            stream.write(f"{old} {new}\n")
    print(f"{len(pairs)} flops of {len(found)} unpacked arrays")


if __name__ == "__main__":
    main()
