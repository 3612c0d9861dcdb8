#!/usr/bin/env python3
# ============================================================================
# check_pg_netlist.py
# Netlist with supplies against the signal netlist
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)\)\s*$", re.S)


def connections(text):
    """{pin: net} of one instance's port list, with nets' whitespace removed."""
    pins = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        opening = text.find("(", start)
        pin = text[start + 1:opening].strip()
        depth = 0
        for index in range(opening, len(text)):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    break
        pins[pin] = "".join(text[opening + 1:index].split())
        position = index + 1


def read_netlist(path, top):
    """Ports and {instance: (cell, {pin: net})} of module top."""
    text = open(path).read()
    match = re.search(r"^module\s+%s\b(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
    if not match:
        sys.exit("check_pg_netlist: no module %s in %s" % (top, path))
    ports = set()
    instances = {}
    for statement in match.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in ("input", "output", "inout"):
            ports.add(words[-1])
        elif words[0] not in ("wire", "assign"):
            found = INSTANCE.match(statement)
            if found:
                cell, name, body = found.groups()
                instances[name] = (cell, connections(body))
    return ports, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--signal", required=True, help="netlist without supply pins")
    parser.add_argument("--pg", required=True, help="netlist with supply pins")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    signal_ports, signal = read_netlist(arguments.signal, arguments.top)
    pg_ports, pg = read_netlist(arguments.pg, arguments.top)
    supplies = {arguments.power, arguments.ground}
    faults = []

    if pg_ports != signal_ports | supplies:
        faults.append("ports differ: %s" % sorted(pg_ports ^ (signal_ports | supplies))[:10])
    for name in sorted(set(signal) ^ set(pg))[:20]:
        faults.append("instance %s is in one netlist only" % name)
    unpowered = 0
    for name in sorted(set(signal) & set(pg)):
        cell, pins = pg[name]
        if cell != signal[name][0]:
            faults.append("%s is %s in one netlist and %s in the other" % (name, signal[name][0], cell))
            continue
        # The pins that only the supply netlist has are the cell's supply
        # pins, such as VDD and VSS, or VDD!, VDDARRAY! and VSS! of an SRAM.
        supply_pins = {pin: net for pin, net in pins.items() if pin not in signal[name][1]}
        if set(supply_pins.values()) != supplies:
            unpowered += 1
            if unpowered <= 10:
                faults.append("%s (%s) has supply pins %s" % (name, cell, supply_pins))
        stripped = {pin: net for pin, net in pins.items() if pin not in supply_pins}
        if stripped != signal[name][1]:
            faults.append("%s is wired differently in the two netlists" % name)

    lines = ["%d instances, %d of them not on both supplies" % (len(pg), unpowered),
             "%d faults" % len(faults)] + ["  " + fault for fault in faults[:40]]
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines[:12]))
    if faults or not pg:
        sys.exit(1)


if __name__ == "__main__":
    main()
