#!/usr/bin/env python3
# ============================================================================
# check_size.py
# Placed and routed cells against the planned size
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

from check_floorplan import read_settings
from size_by_unit import read_netlist

# Fill, decap, antenna and tap cells and the macros are not counted
UNCOUNTED_CLASSES = {"BLOCK", "CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP",
                     "ENDCAP PRE", "ENDCAP POST", "ENDCAP TOPLEFT", "ENDCAP TOPRIGHT",
                     "ENDCAP BOTTOMLEFT", "ENDCAP BOTTOMRIGHT"}

# Cells that the layout adds, by the names that the flow's steps and the
# layout tool's repairs give them. Tie cells are named after a load, so they
# are known by their master. A cell in none of these is reported as
# unclassified.
LAYOUT_CLASSES = [
    ("Clock tree buffers", r"clkbuf_|sram_clock_buf_\d+$"),
    ("aclk delay cells", r"aclk_(eco_)?delay_\d+$"),
    ("Hold repair cells", r"hold\d+$"),
    ("Setup repair cells", r"(rebuffer|remap)\d+$"),
    ("Slew, load and fanout buffers", r"(load_slew|max_cap|fanout)\d+$"),
    ("Wire-length repeaters", r"max_length\d+$"),
    ("Port buffers", r"(input|output)\d+$|\w+_input\d*$"),
    ("scan_en and test_mode trees", r"(scan_en|test_mode)_buffer_\d+_\d+$"),
]
TIE_CLASS = "Tie cells"
TIE_MASTER = r"sg13g2_tie(hi|lo)$"
UNCLASSIFIED = "Unclassified"
CLASS_NAMES = [name for name, _ in LAYOUT_CLASSES] + [TIE_CLASS, UNCLASSIFIED]
TOP_LEVEL = "top level"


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
            components.append((words[1].replace("\\", ""), words[2]))
    raise ValueError("%s has no complete COMPONENTS section" % path)


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def read_plan(path, title):
    """Rows of the first simple table under the section of this title, as
    name -> (placed, routed), and the table's own total."""
    lines = open(path).read().splitlines()
    for start, line in enumerate(lines):
        if re.sub(r"^[\d.]+\s+", "", line.strip()) == title and start + 1 < len(lines) \
                and re.match(r"^-{3,}$", lines[start + 1].strip()):
            break
    else:
        raise ValueError("%s has no section '%s'" % (path, title))

    rules = [index for index in range(start + 2, len(lines)) if re.match(r"^=+( +=+)+$", lines[index])]
    if len(rules) < 3:
        raise ValueError("section '%s' of %s holds no complete table" % (title, path))
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]

    def cells(line):
        return [line[begin:end if index + 1 < len(spans) else None].strip()
                for index, (begin, end) in enumerate(spans)]

    header = [cell.lower() for cell in cells(lines[rules[0] + 1])]
    if "placed" not in header or "routed" not in header:
        raise ValueError("the table of '%s' has no Placed and Routed columns" % title)
    placed_column, routed_column = header.index("placed"), header.index("routed")

    plan, total = {}, None
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        row = cells(line)
        try:
            figures = (int(row[placed_column].replace(",", "")), int(row[routed_column].replace(",", "")))
        except ValueError:
            raise ValueError("plan row '%s' has no whole numbers of cells" % line.strip())
        if row[0].lower() == "total":
            total = figures
        else:
            plan[row[0]] = figures
    if total is None:
        raise ValueError("the table of '%s' has no Total row" % title)
    return plan, total


# ----------------------------------------------------------------------------
# Counting
# ----------------------------------------------------------------------------

def group_of(name, master, synthesized):
    """Unit of a synthesized cell, else the class of a cell that the layout
    added."""
    if name in synthesized:
        return name.split(".", 1)[0] if "." in name else TOP_LEVEL
    if re.match(TIE_MASTER, master):
        return TIE_CLASS
    if "." not in name:
        for label, pattern in LAYOUT_CLASSES:
            if re.match(pattern, name):
                return label
    return UNCLASSIFIED


def count_cells(path, classes, sizes, synthesized):
    counts, areas = Counter(), Counter()
    masters = defaultdict(Counter)
    unclassified = Counter()
    unknown = set()
    for name, master in read_components(path):
        if master not in classes:
            unknown.add(master)
            continue
        if classes[master] in UNCOUNTED_CLASSES:
            continue
        group = group_of(name, master, synthesized)
        counts[group] += 1
        areas[group] += sizes.get(master, 0.0)
        masters[group][master] += 1
        if group == UNCLASSIFIED:
            unclassified[re.sub(r"\d+", "N", name)] += 1
    if unknown:
        raise ValueError("%s holds masters missing from the LEF: %s" % (path, " ".join(sorted(unknown))))
    return counts, areas, masters, unclassified


def plan_row_of(group, plan):
    rows = [row for row in plan if row == group or fnmatch.fnmatchcase(group, row)]
    return rows[0] if len(rows) == 1 else None


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist, which tells the added cells")
    parser.add_argument("--plan", required=True, help="document whose table holds the planned size")
    parser.add_argument("--plan-title", default="Planned size", help="title of the section with the table")
    parser.add_argument("--tolerance", type=float, default=10.0, help="percent either side of the plan")
    parser.add_argument("--report", required=True)
    parser.add_argument("--placed", required=True, help="placed DEF")
    parser.add_argument("--routed", required=True, help="routed DEF")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    classes, sizes = read_classes([settings["cell_lef"]] + settings["sram_lefs"].split())

    try:
        plan, plan_total = read_plan(arguments.plan, arguments.plan_title)
    except (OSError, ValueError) as error:
        print("FAIL plan: %s" % error)
        return 1
    try:
        synthesized = set(read_netlist(arguments.synth))
    except (OSError, ValueError) as error:
        print("FAIL synthesized netlist: %s" % error)
        return 1

    layouts = {"placed": arguments.placed, "routed": arguments.routed}
    counts, areas, masters, unclassified = {}, {}, {}, {}
    for label, path in layouts.items():
        if not os.path.exists(path):
            print("FAIL %s DEF %s missing" % (label, path))
            return 1
        try:
            counts[label], areas[label], masters[label], unclassified[label] = \
                count_cells(path, classes, sizes, synthesized)
        except ValueError as error:
            print("FAIL %s DEF: %s" % (label, error))
            return 1

    faults = []

    # Measured groups summed into the plan's rows
    measured = {label: Counter() for label in layouts}
    measured_area = {label: Counter() for label in layouts}
    for label in layouts:
        for group, count in counts[label].items():
            row = plan_row_of(group, plan)
            if row is None:
                faults.append("%s (%d %s cells) has no row in the plan" % (group, count, label))
                continue
            measured[label][row] += count
            measured_area[label][row] += areas[label][group]

    lines = ["%-32s %8s %8s %7s %11s %8s %8s %7s %11s"
             % ("row", "plan", "placed", "change", "placed um2", "plan", "routed", "change", "routed um2")]

    def change(count, planned):
        return "%+6.1f%%" % (100.0 * (count - planned) / planned) if planned else "      -"

    for row, (placed_plan, routed_plan) in plan.items():
        lines.append("%-32s %8d %8d %7s %11.1f %8d %8d %7s %11.1f"
                     % (row[:32], placed_plan, measured["placed"][row], change(measured["placed"][row], placed_plan),
                        measured_area["placed"][row], routed_plan, measured["routed"][row],
                        change(measured["routed"][row], routed_plan), measured_area["routed"][row]))
    totals = {label: sum(counts[label].values()) for label in layouts}
    total_areas = {label: sum(areas[label].values()) for label in layouts}
    lines.append("%-32s %8d %8d %7s %11.1f %8d %8d %7s %11.1f"
                 % ("total", plan_total[0], totals["placed"], change(totals["placed"], plan_total[0]),
                    total_areas["placed"], plan_total[1], totals["routed"], change(totals["routed"], plan_total[1]),
                    total_areas["routed"]))

    # Layout classes of the routed database by master
    lines += ["", "Layout cells of the routed DEF by class and master"]
    for group in CLASS_NAMES:
        if not counts["routed"][group]:
            continue
        parts = ", ".join("%s %d" % (master.replace("sg13g2_", ""), count)
                          for master, count in masters["routed"][group].most_common())
        lines.append("%-32s %6d %10.1f um2  %s" % (group, counts["routed"][group], areas["routed"][group], parts))
    for label in layouts:
        for pattern, count in unclassified[label].most_common(10):
            lines.append("unclassified in the %s DEF: %d cells named %s" % (label, count, pattern))
    lines.append("")

    # Verdict: the plan adds up, and each layout lies within the tolerance
    sums = (sum(figures[0] for figures in plan.values()), sum(figures[1] for figures in plan.values()))
    if sums != plan_total:
        faults.append("plan rows add up to %d placed and %d routed, the Total row says %d and %d"
                      % (sums + plan_total))
    for index, label in enumerate(layouts):
        planned = plan_total[index]
        deviation = 100.0 * (totals[label] - planned) / planned if planned else float("inf")
        passed = abs(deviation) <= arguments.tolerance
        if not passed:
            faults.append("%s cells in the %s DEF lie %+.1f%% from the plan's %s"
                          % (format(totals[label], ","), label, deviation, format(planned, ",")))
        else:
            lines.append("pass %s cells in the %s DEF %s, %+.1f%% from the plan's %s (within %g%%)"
                         % (format(totals[label], ","), label, os.path.basename(layouts[label]), deviation,
                            format(planned, ","), arguments.tolerance))
    lines += ["FAIL " + fault for fault in faults]

    os.makedirs(os.path.dirname(arguments.report) or ".", exist_ok=True)
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
