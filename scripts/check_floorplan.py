#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan, scan and register-column targets of the layout
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = ["Metal1", "Metal5", "TopMetal1"]
TURNED = {"W", "E", "FW", "FE"}
PIN_EDGE_SOUTH = {"N", "FN"}
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
              "MY": "FN", "MYR90": "FW", "MX": "FS", "MXR90": "FE"}
TOLERANCE_RATIO = 0.01
TOLERANCE_UTILIZATION = 0.01


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_settings(path):
    names = ["core_utilization", "outline_ratio", "halo_pin_edge", "halo_other", "back_to_back",
             "signal_layers", "pin_layer_horizontal", "pin_layer_vertical", "west_pins", "east_pins",
             "south_pins", "scan_chains", "scan_aclk_chain", "reset_ports", "column_target", "cell_lef", "sram_lefs",
             "scan_twins"]
    script = "source {%s}\n" % path
    script += "foreach name {%s} { puts \"$name\\t[join [set $name] { }]\" }\n" % " ".join(names)
    environment = dict(os.environ, FLOW_DIR="unused", FLOW_NETLIST="unused", FLOW_SDC="unused")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=environment, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, value = line.split("\t", 1)
        settings[name] = value
    return settings


def read_lef(paths):
    sizes, outputs = {}, defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, outputs


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "via_fill_layers": set(), "wire_layers": set(), "rows": []}
    section = None
    statement = ""
    for line in open(path):
        stripped = line.strip()
        if section is None:
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])))
            for name in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                if stripped.startswith(name + " "):
                    section = name
                    statement = ""
            continue
        if stripped.startswith("END " + section):
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "COMPONENTS":
            words = text.split()
            placed = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if placed:
                design["components"][words[1]] = (words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3))
            else:
                design["components"][words[1]] = (words[2], None, None, None)
        elif section == "PINS":
            words = text.split()
            layer = re.search(r"\+ LAYER (\S+)", text)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            use = re.search(r"\+ USE (\S+)", text)
            design["pins"][words[1]] = {
                "layer": layer.group(1) if layer else None,
                "at": (int(placed.group(1)), int(placed.group(2))) if placed else None,
                "use": use.group(1) if use else "SIGNAL"}
        elif section == "SPECIALNETS":
            # The grid generator fills the notch between the two cut
            # enclosures of a stacked via on its middle layers (SHAPE
            # DRCFILL). Such a patch belongs to the via, not to a strap.
            for layer, width, shape in re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD) (\S+) (\d+)(?: \+ SHAPE (\w+))?", text):
                if int(width) == 0:
                    continue
                if shape == "DRCFILL":
                    design["via_fill_layers"].add(layer)
                else:
                    design["special_layers"].add(layer)
        elif section == "NETS":
            words = text.split()
            design["nets"][words[1]] = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
            design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+) ", text))
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Result:
    def __init__(self):
        self.faults = []
        self.lines = []

    def check(self, passed, text):
        self.lines.append(("pass " if passed else "FAIL ") + text)
        if not passed:
            self.faults.append(text)


def box_of(component, sizes, dbu):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in TURNED:
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def check_outline(result, design, settings):
    x0, y0, x1, y1 = design["die"]
    ratio = (x1 - x0) / (y1 - y0)
    target = float(settings["outline_ratio"])
    result.check(abs(ratio / target - 1) <= TOLERANCE_RATIO, "outline ratio %.4f against %.2f" % (ratio, target))


def check_utilization(result, floorplan_def, scan_def, sizes, settings):
    rows = read_def(floorplan_def)["rows"]
    dbu = read_def(floorplan_def)["dbu"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[4] for r in rows), max(r[1] for r in rows))
    design = read_def(scan_def)
    row_height = sizes["sg13g2_inv_1"][1]
    core_area = (core[2] - core[0]) / dbu * ((core[3] - core[1]) / dbu + row_height)
    cells = macros = 0.0
    for master, *_ in design["components"].values():
        width, height = sizes[master]
        if master.startswith("RM_IHPSG13"):
            macros += width * height
        else:
            cells += width * height
    utilization = cells / (core_area - macros)
    target = float(settings["core_utilization"])
    result.check(abs(utilization - target) <= TOLERANCE_UTILIZATION,
                 "starting utilization %.4f against %.2f (cells %.0f um2, core %.0f um2, macros %.0f um2)"
                 % (utilization, target, cells, core_area, macros))


def check_macros(result, design, sizes, settings):
    dbu = design["dbu"]
    pin_halo = float(settings["halo_pin_edge"])
    other_halo = float(settings["halo_other"])
    result.check(pin_halo == 10.0 and other_halo == 5.0, "halo settings %.1f um on pin edges, %.1f um elsewhere" % (pin_halo, other_halo))
    macros = {name: c for name, c in design["components"].items() if c[0].startswith("RM_IHPSG13")}
    result.check(len(macros) == 8, "%d SRAM macros placed" % len(macros))
    for name, component in sorted(macros.items()):
        result.check(component[3] not in TURNED, "%s orientation %s" % (name, component[3]))
    cells = [box_of(c, sizes, dbu) for c in design["components"].values()
             if not c[0].startswith("RM_IHPSG13") and c[0] in sizes and c[1] is not None]
    for name, component in sorted(macros.items()):
        x0, y0, x1, y1 = box_of(component, sizes, dbu)
        south = component[3] in PIN_EDGE_SOUTH
        keep = (round(other_halo * dbu), round((pin_halo if south else other_halo) * dbu),
                round(other_halo * dbu), round((other_halo if south else pin_halo) * dbu))
        zone = (x0 - keep[0], y0 - keep[1], x1 + keep[2], y1 + keep[3])
        inside = sum(1 for c in cells if c[0] < zone[2] and zone[0] < c[2] and c[1] < zone[3] and zone[1] < c[3])
        result.check(inside == 0, "%s halo keeps out standard cells (%d inside)" % (name, inside))


def check_pins(result, design, settings):
    x0, y0, x1, y1 = design["die"]
    sides = {"west": settings["west_pins"].split(), "east": settings["east_pins"].split(),
             "south": settings["south_pins"].split()}
    wrong = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["at"] is None:
            continue
        plain = name.replace("\\", "")
        x, y = pin["at"]
        side = "west" if x <= x0 + 1000 else "east" if x >= x1 - 1000 else "south" if y <= y0 + 1000 else "north"
        wanted = [edge for edge, patterns in sides.items() if any(fnmatch.fnmatchcase(plain, p) for p in patterns)]
        if wanted != [side]:
            wrong.append("%s on %s" % (plain, side))
    result.check(not wrong, "pin sides (%d wrong%s)" % (len(wrong), ": " + ", ".join(wrong[:5]) if wrong else ""))


def check_layers(result, design, settings):
    low, high = settings["signal_layers"].split("-")
    chosen = SIGNAL_LAYERS[SIGNAL_LAYERS.index(low):SIGNAL_LAYERS.index(high) + 1]
    result.check(set(chosen) <= set(SIGNAL_LAYERS), "signal layers %s within Metal1 to Metal5" % settings["signal_layers"])
    pin_layers = {p["layer"] for p in design["pins"].values() if p["use"] not in ("POWER", "GROUND")}
    result.check(pin_layers <= set(SIGNAL_LAYERS), "signal pin layers %s" % " ".join(sorted(pin_layers)))
    result.check(design["wire_layers"] <= set(SIGNAL_LAYERS),
                 "signal wire layers %s" % (" ".join(sorted(design["wire_layers"])) or "(not routed)"))
    supply_pins = {p["layer"] for p in design["pins"].values() if p["use"] in ("POWER", "GROUND")}
    result.check(supply_pins == {"TopMetal1"}, "supply pin layers %s" % " ".join(sorted(supply_pins)))
    result.check(design["special_layers"] <= set(SUPPLY_LAYERS) and "Metal5" in design["special_layers"],
                 "supply layers %s (via fill on %s)" % (" ".join(sorted(design["special_layers"])),
                                                         " ".join(sorted(design["via_fill_layers"])) or "none"))


def clock_of(instance, pin, design, outputs, net_of, nets):
    seen = 0
    net = net_of.get((instance, pin))
    while net is not None and seen < 32:
        seen += 1
        driver = None
        for owner, terminal in nets[net]:
            if owner == "PIN":
                return terminal
            master = design["components"].get(owner, ("",))[0]
            if terminal in outputs.get(master, ()):
                driver = owner
        if driver is None:
            return None
        net = net_of.get((driver, "CLK"), net_of.get((driver, "A")))
    return None


def check_scan(result, design, outputs, settings):
    nets = design["nets"]
    net_of, loads = {}, defaultdict(list)
    for net, connections in nets.items():
        for owner, terminal in connections:
            net_of[(owner, terminal)] = net
            if owner != "PIN":
                loads[net].append((owner, terminal))
    scan_masters = set(settings["scan_twins"].split()[1::2])
    scan_cells = {n for n, c in design["components"].items() if c[0] in scan_masters}
    reset_ports = set(settings["reset_ports"].split())

    def data_port(net):
        for _ in range(16):
            if net is None:
                return None
            driver = None
            for owner, terminal in nets[net]:
                if owner == "PIN":
                    return terminal
                master = design["components"][owner][0]
                if master.startswith("sg13g2_buf_") and terminal == "X":
                    driver = owner
            net = net_of.get((driver, "A")) if driver else None
        return None

    first_stages = {n for n in scan_cells if data_port(net_of.get((n, "D"))) in reset_ports}
    chains = int(settings["scan_chains"])

    # Repair puts buffers and inverter pairs between a scan output and the
    # next scan input, so each step follows the buffer tree of a net.
    def reached(net):
        found, ports, queue, seen = [], [], [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for owner, terminal in nets[current]:
                if owner == "PIN":
                    ports.append(terminal)
                elif terminal == "SCD":
                    found.append(owner)
                elif design["components"][owner][0].startswith(("sg13g2_buf_", "sg13g2_dlygate")) and terminal == "A":
                    queue.append(net_of.get((owner, "X")))
                elif design["components"][owner][0].startswith("sg13g2_inv_") and terminal == "A":
                    queue.append(net_of.get((owner, "Y")))
        return found, ports

    visited = set()
    for index in range(chains):
        following, ports = reached(net_of.get(("PIN", "scan_in[%d]" % index)))
        clocks, length, last = set(), 0, None
        while len(following) == 1 and following[0] not in visited:
            last = following[0]
            visited.add(last)
            length += 1
            clocks.add(clock_of(last, "CLK", design, outputs, net_of, nets))
            following, ports = reached(net_of.get((last, "Q")))
        ends = "scan_out[%d]" % index in ports and not following
        expected = {"aclk"} if index == int(settings["scan_aclk_chain"]) else {"clk"}
        result.check(length > 0 and ends and clocks == expected and last not in first_stages,
                     "scan chain %d: %d cells on %s, %s" % (index, length, " ".join(sorted(map(str, clocks))) or "-",
                                                             "ends on scan_out[%d]" % index if ends else "open"))
    result.check(visited == scan_cells, "scan cells in chains %d of %d" % (len(visited), len(scan_cells)))


def read_column_summary(path):
    expected = {}
    total = None
    for line in open(path):
        match = re.match(r"(\S+)\s+(\d+) matched\s+(\d+) placed$", line.strip())
        if not match:
            raise ValueError("unparsed line in %s: %s" % (path, line.strip()))
        if match.group(1) == "total":
            total = int(match.group(2))
        else:
            expected[match.group(1)] = int(match.group(2))
    if total is None or total != sum(expected.values()):
        raise ValueError("%s has no total of its patterns" % path)
    return expected


def check_columns(result, design, label, reports, settings):
    sites_file = os.path.join(reports, "register_columns.tsv")
    summary_file = os.path.join(reports, "register_columns.txt")
    for path in (sites_file, summary_file):
        if not os.path.exists(path):
            result.check(False, "register columns in %s: %s missing" % (label, path))
            return
    try:
        expected = read_column_summary(summary_file)
    except ValueError as error:
        result.check(False, "register columns in %s: %s" % (label, error))
        return

    # The columns stage counts flip-flops of either scan twin that each
    # pattern matches, and so does this check.
    flops = set(settings["scan_twins"].split())
    matched = sum(1 for pattern in expected for name, component in design["components"].items()
                  if component[0] in flops and fnmatch.fnmatchcase(name, pattern))

    dbu = design["dbu"]
    at_site = 0
    for line in open(sites_file):
        if line.startswith("#"):
            continue
        name, pattern, x, y, orient = line.rstrip("\n").split("\t")
        component = design["components"].get(name)
        if component and component[1:] == (round(float(x) * dbu), round(float(y) * dbu), DEF_ORIENT[orient]):
            at_site += 1

    wanted = sum(expected.values())
    target = float(settings["column_target"])
    result.check(wanted > 0 and matched >= target * wanted,
                 "register columns in %s: %d of %d bits matched (%.2f%%)"
                 % (label, matched, wanted, 100.0 * matched / max(wanted, 1)))
    result.check(wanted > 0 and at_site >= target * wanted,
                 "register columns in %s: %d of %d bits at their sites (%.2f%%)"
                 % (label, at_site, wanted, 100.0 * at_site / max(wanted, 1)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--routed", help="routed DEF whose register columns are checked too")
    parser.add_argument("--utilization-flow", help="flow folder of the layout that fixed the outline, by default --flow")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes, outputs = read_lef([settings["cell_lef"]] + settings["sram_lefs"].split())
    design = read_def(arguments.def_file)
    reports = os.path.join(arguments.flow, "reports")

    result = Result()
    check_outline(result, design, settings)
    utilization_flow = arguments.utilization_flow or arguments.flow
    check_utilization(result, os.path.join(utilization_flow, "1_floorplan.def"),
                      os.path.join(utilization_flow, "4_scan.def"), sizes, settings)
    check_macros(result, design, sizes, settings)
    check_pins(result, design, settings)
    check_layers(result, design, settings)
    check_scan(result, design, outputs, settings)
    check_columns(result, design, "placed DEF", reports, settings)
    if arguments.routed:
        check_columns(result, read_def(arguments.routed), "routed DEF", reports, settings)

    os.makedirs(reports, exist_ok=True)
    with open(os.path.join(reports, "check_floorplan.txt"), "w") as handle:
        handle.write("\n".join(result.lines) + "\n")
    print("\n".join(result.lines))
    print("%d passed, %d failed" % (len(result.lines) - len(result.faults), len(result.faults)))
    return 1 if result.faults else 0


if __name__ == "__main__":
    sys.exit(main())
