#!/usr/bin/env python3
# ============================================================================
# check_size.py
# Standard cells of the placed and routed layout by unit
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter

from check_floorplan import read_settings

# Fill, decap, antenna and tap cells and the macros are not counted
UNCOUNTED_CLASSES = {"BLOCK", "CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP",
                     "ENDCAP PRE", "ENDCAP POST", "ENDCAP TOPLEFT", "ENDCAP TOPRIGHT",
                     "ENDCAP BOTTOMLEFT", "ENDCAP BOTTOMRIGHT"}


def read_classes(paths):
    classes, sizes = {}, {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "CLASS" and macro and macro not in classes:
                classes[macro] = " ".join(words[1:])
            elif words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "END" and words[1:] == [macro]:
                macro = None
    return classes, sizes


def read_components(path):
    components = []
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            return components
        elif inside and words[0] == "-":
            components.append((words[1], words[2]))
    raise ValueError("%s has no complete COMPONENTS section" % path)


# Units are named by the first level of the instance name. Cells at the top
# level are synthesized (_123_ or a name with $) or added by the layout.
def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    return "(top)" if re.match(r"_\d+_$", name) or "$" in name else "(layout)"


def count_cells(path, classes, sizes):
    counts, areas, unknown = Counter(), Counter(), set()
    for name, master in read_components(path):
        if master not in classes:
            unknown.add(master)
        elif classes[master] not in UNCOUNTED_CLASSES:
            counts[unit_of(name)] += 1
            areas[unit_of(name)] += sizes.get(master, 0.0)
    if unknown:
        raise ValueError("%s holds masters missing from the LEF: %s" % (path, " ".join(sorted(unknown))))
    return counts, areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limit", type=int, required=True, help="most standard cells allowed")
    parser.add_argument("--report", required=True)
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--routed", required=True, help="routed DEF")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    classes, sizes = read_classes([settings["cell_lef"]] + settings["sram_lefs"].split())
    layouts = {"placed": arguments.placed, "routed": arguments.routed}
    counts, areas = {}, {}
    for label, path in layouts.items():
        if not os.path.exists(path):
            print("FAIL %s DEF %s missing" % (label, path))
            return 1
        try:
            counts[label], areas[label] = count_cells(path, classes, sizes)
        except ValueError as error:
            print("FAIL %s DEF: %s" % (label, error))
            return 1

    # Cells and area by unit
    row = "%-20s %10d %14.1f %10d %14.1f"
    lines = ["%-20s %10s %14s %10s %14s" % ("unit", "placed", "placed um2", "routed", "routed um2")]
    for unit in sorted(set(counts["placed"]) | set(counts["routed"])):
        lines.append(row % (unit, counts["placed"][unit], areas["placed"][unit],
                            counts["routed"][unit], areas["routed"][unit]))
    lines.append(row % ("total", sum(counts["placed"].values()), sum(areas["placed"].values()),
                        sum(counts["routed"].values()), sum(areas["routed"].values())))
    lines.append("")

    # Verdict against the limit
    failed = 0
    for label, path in layouts.items():
        total = sum(counts[label].values())
        passed = total <= arguments.limit
        failed += not passed
        lines.append("%s %s cells in the %s DEF %s against %s at most"
                     % ("pass" if passed else "FAIL", format(total, ","), label,
                        os.path.basename(path), format(arguments.limit, ",")))

    os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
