#!/usr/bin/env python3
# ============================================================================
# congestion_map.py
# Global-route congestion by floorplan region
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

CHANNELS = {
    "A": ("u_smem1", "u_smem0"),
    "B": ("u_smem3", "u_smem2"),
    "C": ("u_mmem1", "u_mmem0"),
    "D": ("u_svmem0", "u_svmem1"),
}
PIN_EDGE_BAND = 20.0


def read_macros(path):
    dbu, sizes, macros, core = None, {}, {}, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and "MICRONS" in words:
            dbu = int(words[3])
        elif words[0] == "ROW":
            x, y = int(words[3]), int(words[4])
            core = (x, y, x, y) if core is None else (min(core[0], x), min(core[1], y), core[2], max(core[3], y))
        elif words[0] == "-" and len(words) > 2 and words[2].startswith("RM_IHPSG13"):
            match = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                macros[words[1].split(".")[0]] = (words[2], int(match.group(1)), int(match.group(2)), match.group(3))
    return dbu, macros


def lef_sizes(paths):
    sizes, macro = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="congestion report of global_route")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="SRAM LEF files")
    arguments = parser.parse_args()

    dbu, placed = read_macros(arguments.def_file)
    sizes = lef_sizes(arguments.lef)
    boxes = {}
    for name, (master, x, y, orient) in placed.items():
        width, height = sizes[master]
        x0, y0 = x / dbu, y / dbu
        # Signal pins lie on the edge at y = 0, south in N and north in FS.
        pin_edge = "south" if orient == "N" else "north"
        boxes[name] = (x0, y0, x0 + width, y0 + height, pin_edge)
    if not boxes:
        sys.exit("congestion_map: no SRAM found in %s" % arguments.def_file)
    column_east = max(box[2] for name, box in boxes.items() if not name.startswith("u_svmem"))

    def region(x, y):
        for name, box in boxes.items():
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                return "over " + ("survivor SRAMs" if name.startswith("u_svmem") else "column SRAMs")
        for channel, (lower, upper) in CHANNELS.items():
            low, high = boxes[lower], boxes[upper]
            if low[0] <= x <= low[2] and low[3] < y < high[1]:
                edge = min(y - low[3], high[1] - y)
                return "channel %s%s" % (channel, " pin edge" if edge <= PIN_EDGE_BAND else "")
            if low[2] < x <= low[2] + 40.0 and low[3] < y < high[1]:
                return "channel %s mouth" % channel
        if x < min(box[0] for box in boxes.values()):
            return "west gutter"
        if x <= column_east:
            return "column edge"
        return "logic"

    gcells = defaultdict(int)
    overflow = defaultdict(int)
    worst = defaultdict(float)
    comment = None
    for line in open(arguments.report):
        match = re.search(r"capacity:(\d+) usage:(\d+) congestion:(\d+)", line)
        if match:
            comment = tuple(int(value) for value in match.groups())
            continue
        match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if match and comment:
            x0, y0, x1, y1 = (float(value) for value in match.groups())
            name = region((x0 + x1) / 2, (y0 + y1) / 2)
            capacity, usage, excess = comment
            gcells[name] += 1
            overflow[name] += excess
            worst[name] = max(worst[name], usage / capacity if capacity else float("inf"))
            comment = None

    print("%-26s %8s %10s %12s" % ("region", "gcells", "overflow", "worst use"))
    for name in sorted(gcells, key=lambda item: -overflow[item]):
        print("%-26s %8d %10d %11.0f%%" % (name, gcells[name], overflow[name], 100 * worst[name]))
    print("%-26s %8d %10d" % ("total", sum(gcells.values()), sum(overflow.values())))


if __name__ == "__main__":
    main()
