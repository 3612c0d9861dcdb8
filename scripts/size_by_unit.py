#!/usr/bin/env python3
# ============================================================================
# size_by_unit.py
# Synthesized cells by unit, cell type and structure
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import read_lef, read_settings

# Cell types by the master's function, drive strength removed. The kit has
# no full-adder cell, so adders show as XOR and XNOR gates (two a bit) with
# their carry logic among the and-or-invert gates.
TYPES = [
    ("flops", r"s?df"),
    ("gates", r"s?lgcp"),
    ("xor", r"xn?or"),
    ("aoi", r"a\d+o|o\d+a"),
    ("nand/nor", r"nand|nor"),
    ("and/or", r"and|or"),
    ("mux", r"mux"),
    ("inv", r"inv"),
    ("buf", r"buf|dlygate"),
    ("tie", r"tie"),
]


def cell_type(master):
    function = re.sub(r"_\d+$", "", master.replace("sg13g2_", ""))
    for name, pattern in TYPES:
        if re.match(pattern, function):
            return name
    return "other"


def is_macro(master):
    return not master.startswith("sg13g2_")


def is_register(master):
    return is_macro(master) or cell_type(master) in ("flops", "gates")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s)]+)\s*\)")
INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)


def net_names(expression):
    if expression.startswith("{"):
        return [name.strip().lstrip("\\") for name in expression[1:-1].split(",") if name.strip()]
    return [expression.lstrip("\\")]


def read_netlist(path):
    """Instances of the first module as name -> (master, [(pin, net), ...])."""
    text = open(path).read()
    body = text[text.index("module "):text.index("endmodule")]
    instances = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = [(pin, net) for pin, expression in CONNECTION.findall(match.group(3))
                for net in net_names(expression)]
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not instances:
        raise ValueError("%s holds no instances" % path)
    return instances


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else "top level"


# A register's structure is its name inside the unit, with generate and bit
# indices folded and the mapping suffix dropped
def structure_of(name):
    inside = name.split(".", 1)[1] if "." in name else name
    inside = re.sub(r"\$_\w+$", "", inside)
    inside = re.sub(r"\.u_cell$", "", inside)
    return re.sub(r"\[\d+\]", "[*]", inside)


# ----------------------------------------------------------------------------
# Structures
# ----------------------------------------------------------------------------

def endpoint_sets(instances, outputs):
    """For each logic cell, the structures that its output reaches through
    logic of its own unit, as a bit mask over structure indices."""
    loads = defaultdict(list)
    driven = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins:
            if pin in outputs.get(master, ()):
                driven[name].append(net)
            else:
                loads[net].append(name)

    index = {}

    def bit(label):
        if label not in index:
            index[label] = len(index)
        return 1 << index[label]

    masks = {}
    for start, (master, _) in instances.items():
        if is_register(master) or start in masks:
            continue
        # Depth-first in post-order, without recursion
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in masks:
                continue
            pending = []
            if not expanded:
                for net in driven[name]:
                    for load in loads[net]:
                        if unit_of(load) == unit_of(name) and not is_register(instances[load][0]) \
                                and load not in masks:
                            pending.append(load)
                if pending:
                    stack.append((name, True))
                    stack.extend((load, False) for load in pending)
                    continue
            mask = 0
            for net in driven[name]:
                if not loads[net]:
                    mask |= bit("unit outputs")
                for load in loads[net]:
                    load_master = instances[load][0]
                    if unit_of(load) != unit_of(name):
                        mask |= bit("to " + unit_of(load))
                    elif is_register(load_master):
                        mask |= bit(structure_of(load))
                    else:
                        mask |= masks.get(load, 0)
            masks[name] = mask
    labels = {position: label for label, position in index.items()}
    return masks, labels


def structures(instances, sizes, outputs):
    """Registers and logic cells of each unit by the structure they serve.
    A logic cell belongs to a structure when all its paths end there."""
    masks, labels = endpoint_sets(instances, outputs)
    table = defaultdict(lambda: defaultdict(lambda: [0, 0, 0.0]))
    for name, (master, _) in instances.items():
        if is_macro(master):
            continue
        unit = unit_of(name)
        area = sizes[master][0] * sizes[master][1]
        if is_register(master):
            entry = table[unit][structure_of(name)]
            entry[0] += 1
        else:
            mask = masks[name]
            reached = [labels[position] for position in range(mask.bit_length()) if mask >> position & 1]
            if not reached:
                label = "unloaded"
            elif len(reached) <= 2:
                label = " + ".join(sorted(reached))
            else:
                label = "shared by %d structures" % len(reached)
            entry = table[unit][label]
            entry[1] += 1
        entry[2] += area
    return table


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--structures", type=int, default=12, help="largest structures listed for each unit")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes, outputs = read_lef([settings["cell_lef"]] + settings["sram_lefs"].split())
    try:
        instances = read_netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        print("FAIL netlist: %s" % error)
        return 1
    missing = sorted({master for master, _ in instances.values() if master not in sizes})
    if missing:
        print("FAIL netlist masters missing from the LEF: %s" % " ".join(missing))
        return 1

    # Cells by unit and type
    counts = defaultdict(Counter)
    areas = Counter()
    for name, (master, _) in instances.items():
        if is_macro(master):
            continue
        counts[unit_of(name)][cell_type(master)] += 1
        areas[unit_of(name)] += sizes[master][0] * sizes[master][1]
    columns = [name for name, _ in TYPES] + ["other"]
    units = sorted(counts, key=lambda unit: -sum(counts[unit].values()))

    header = "%-16s %7s %10s" % ("unit", "cells", "um2") + "".join(" %8s" % column for column in columns)
    lines = ["Synthesized cells by unit and type", "", header]
    for unit in units + ["total"]:
        row = counts[unit] if unit != "total" else sum(counts.values(), Counter())
        area = areas[unit] if unit != "total" else sum(areas.values())
        lines.append("%-16s %7d %10.0f" % (unit, sum(row.values()), area)
                     + "".join(" %8d" % row[column] for column in columns))

    # Structures of each unit
    table = structures(instances, sizes, outputs)
    for unit in units:
        lines += ["", "%s by structure (registers and the logic that feeds only them)" % unit, "",
                  "%-80s %9s %7s %10s" % ("structure", "registers", "logic", "um2")]
        rows = sorted(table[unit].items(), key=lambda item: -(item[1][0] + item[1][1]))
        shown, rest = rows[:arguments.structures], rows[arguments.structures:]
        for label, (registers, logic, area) in shown:
            lines.append("%-80s %9d %7d %10.0f" % (label[:80], registers, logic, area))
        if rest:
            lines.append("%-80s %9d %7d %10.0f" % ("%d more structures" % len(rest),
                                                     sum(entry[0] for _, entry in rest),
                                                     sum(entry[1] for _, entry in rest),
                                                     sum(entry[2] for _, entry in rest)))

    os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
