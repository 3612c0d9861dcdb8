#!/usr/bin/env python3
# ============================================================================
# power_sources.py
# Supply feed points at the chip's TopMetal2 crossings
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict


def read_straps(path, layer):
    """Vertical straps of each supply net on one layer, as (x, y_low, y_high) in um."""
    dbu = None
    straps = defaultdict(list)
    net = None
    in_special = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS" and "MICRONS" in words:
            dbu = int(words[3])
        elif words[0] == "SPECIALNETS":
            in_special = True
        elif words[:2] == ["END", "SPECIALNETS"]:
            in_special = False
        elif in_special and words[0] == "-":
            net = words[1]
        elif in_special and net and layer in words:
            match = re.search(r"%s (\d+) .*?\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)" % re.escape(layer), line)
            if not match:
                continue
            width, x0, y0, x1, y1 = match.groups()
            if x1 != "*" and x1 != x0:
                continue
            y1 = y0 if y1 == "*" else y1
            low, high = sorted((int(y0), int(y1)))
            straps[net].append((int(x0), low, high, int(width)))
    if dbu is None:
        sys.exit("power_sources: no UNITS in %s" % path)
    return dbu, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="TopMetal1")
    parser.add_argument("--pitch", type=float, default=150.0, help="chip strap pitch, one VDD and one VSS strap in each")
    parser.add_argument("--power", default="VDD")
    parser.add_argument("--ground", default="VSS")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    dbu, straps = read_straps(arguments.def_file, arguments.layer)
    for net in (arguments.power, arguments.ground):
        if not straps.get(net):
            sys.exit("power_sources: no %s straps of %s on %s" % (arguments.layer, net, arguments.def_file))

    # The chip's straps are taken at a quarter and three quarters of each
    # pitch, measured from the block's south edge, VDD first.
    top = max(high for net in straps.values() for _, _, high, _ in net)
    offsets = {arguments.power: 0.25 * arguments.pitch, arguments.ground: 0.75 * arguments.pitch}
    points = {}
    for net, offset in offsets.items():
        rows = []
        y = offset
        while y * dbu <= top:
            rows.append(y)
            y += arguments.pitch
        found = []
        for x, low, high, width in sorted(set(straps[net])):
            for y in rows:
                if low <= y * dbu <= high:
                    found.append((x / dbu, y))
        points[net] = sorted(set(found))

    with open(arguments.out, "w") as output:
        output.write("# TopMetal1 crossings with the chip's TopMetal2 straps, %.0f um pitch\n" % arguments.pitch)
        output.write("[power]\n")
        for net in (arguments.power, arguments.ground):
            entries = ", ".join('["%s", %.3f, %.3f]' % (arguments.layer, x, y) for x, y in points[net])
            output.write("sources.%s = [%s]\n" % (net, entries))
    for net in (arguments.power, arguments.ground):
        print("power_sources: %s %d points on %d straps" % (net, len(points[net]), len({x for x, _ in points[net]})))


if __name__ == "__main__":
    main()
