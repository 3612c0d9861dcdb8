#!/usr/bin/env python3
# ============================================================================
# congestion_map.py
# Global-route congestion by floorplan region
# ============================================================================

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

CHANNELS = {
    "A": ("u_smem1", "u_smem0"),
    "B": ("u_smem3", "u_smem2"),
    "C": ("u_mmem1", "u_mmem0"),
    "D": ("u_svmem0", "u_svmem1"),
}
PIN_EDGE_BAND = 20.0


def read_macros(path):
    dbu, sizes, macros, core, die = None, {}, {}, None, None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and "MICRONS" in words:
            dbu = int(words[3])
        elif words[0] == "DIEAREA":
            die = (int(words[6]), int(words[7]))
        elif words[0] == "ROW":
            x, y = int(words[3]), int(words[4])
            core = (x, y, x, y) if core is None else (min(core[0], x), min(core[1], y), core[2], max(core[3], y))
        elif words[0] == "-" and len(words) > 2 and words[2].startswith("RM_IHPSG13"):
            match = re.search(r"\( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                macros[words[1].split(".")[0]] = (words[2], int(match.group(1)), int(match.group(2)), match.group(3))
    return dbu, macros, (die[0] / dbu, die[1] / dbu)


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


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def draw_map(path, die, boxes, cells, scale):
    width, height = int(die[0] / scale) + 1, int(die[1] / scale) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def paint(x0, y0, x1, y1, colour):
        for y in range(max(0, int(y0 / scale)), min(height, int(y1 / scale) + 1)):
            row = height - 1 - y
            for x in range(max(0, int(x0 / scale)), min(width, int(x1 / scale) + 1)):
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour)

    for box in boxes.values():
        paint(box[0], box[1], box[2], box[3], (200, 200, 200))

    # Yellow at the capacity, red at twice the capacity
    for (x0, y0, x1, y1), use in cells.items():
        level = min(1.0, max(0.0, use - 1.0))
        paint(x0, y0, x1, y1, (255, int(220 * (1.0 - level)), 0))
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="congestion report of global_route")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="SRAM LEF files")
    parser.add_argument("--png", help="picture of the overflowing gcells")
    parser.add_argument("--scale", type=float, default=2.4, help="um per pixel of the picture")
    arguments = parser.parse_args()

    dbu, placed, die = read_macros(arguments.def_file)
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
    cells = {}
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
            cells[(x0, y0, x1, y1)] = max(cells.get((x0, y0, x1, y1), 0.0), usage / capacity if capacity else 2.0)
            comment = None

    print("%-26s %8s %10s %12s" % ("region", "gcells", "overflow", "worst use"))
    for name in sorted(gcells, key=lambda item: -overflow[item]):
        print("%-26s %8d %10d %11.0f%%" % (name, gcells[name], overflow[name], 100 * worst[name]))
    print("%-26s %8d %10d" % ("total", sum(gcells.values()), sum(overflow.values())))
    if arguments.png:
        draw_map(arguments.png, die, boxes, cells, arguments.scale)


if __name__ == "__main__":
    main()
