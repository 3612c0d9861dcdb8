#!/usr/bin/env python3
# ============================================================================
# wrap_block.py
# Top module that holds one instance of the block
# ============================================================================

import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][\w$]*)\s*;")


def read_ports(path, top):
    """Port declarations of module top, in the netlist's order."""
    ports = []
    inside = False
    for line in open(path):
        if not inside:
            inside = re.match(r"^\s*module\s+%s\b" % re.escape(top), line) is not None
            continue
        match = DECLARATION.match(line)
        if match:
            direction, width, name = match.groups()
            ports.append((direction, (width or "").strip(), name))
        elif ports:
            break
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="module of the block in the netlist")
    parser.add_argument("--wrapper", required=True, help="name of the new top module")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    ports = read_ports(arguments.netlist, arguments.top)
    if not ports:
        sys.exit("wrap_block: no ports of %s in %s" % (arguments.top, arguments.netlist))

    names = [name for _, _, name in ports]
    with open(arguments.out, "w") as output:
        output.write("module %s (%s);\n" % (arguments.wrapper, ",\n    ".join(names)))
        for direction, width, name in ports:
            output.write(" %s %s%s;\n" % (direction, width + " " if width else "", name))
        connections = ",\n    ".join(".%s(%s)" % (name, name) for name in names)
        output.write(" %s u_block (%s);\n" % (arguments.top, connections))
        output.write("endmodule\n")
    print("wrap_block: %d ports of %s in %s" % (len(ports), arguments.top, arguments.out))


if __name__ == "__main__":
    main()
