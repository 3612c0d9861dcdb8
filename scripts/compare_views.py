#!/usr/bin/env python3
# ============================================================================
# compare_views.py
# Timing views against flat timing and sign-off
# ============================================================================

import argparse
import json
import os
import re
import sys


def slack_value(text):
    return None if text.strip() == "none" else float(text)


def read_ports(path):
    """{port: (direction, {"setup": slack or None, "hold": slack or None})} of a port table."""
    ports = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["port", "direction", "setup_ns", "hold_ns"]:
            sys.exit("compare_views: %s is no port table" % path)
        for line in handle:
            name, direction, setup, hold = line.split("\t")
            ports[name] = (direction, {"setup": slack_value(setup), "hold": slack_value(hold)})
    if not ports:
        sys.exit("compare_views: %s lists no port" % path)
    return ports


def read_summary(path):
    """Figures of the netlist session, name to value."""
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2 and not line.startswith(" "):
            figures[words[0]] = float(words[1])
    for name in ("setup_slack_ns", "hold_slack_ns", "partial_annotation", "loaded_unannotated"):
        if name not in figures:
            sys.exit("compare_views: %s has no %s" % (path, name))
    return figures


# Port groups of the interfaces, by name
INTERFACES = (
    ("sample", ("smp_",)),
    ("decision", ("dec_",)),
    ("control", ("s_axi_", "irq")),
    ("scan", ("scan_in", "scan_out", "scan_en", "test_mode")),
    ("reset", ("rst_n", "aresetn")),
)


def interface_of(port):
    for name, prefixes in INTERFACES:
        if port.startswith(prefixes):
            return name
    return "other"


def read_min_periods(path):
    """{clock pin: minimum period} of the block's cell in a Liberty view."""
    text = open(path).read()
    periods = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\bpin\s*\(\s*"?([^"\s)]+)"?\s*\)', text)]
    for index, (start, pin) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        group = re.search(r'timing_type\s*:\s*minimum_period\s*;.*?values\s*\(\s*"([^"]+)"', text[start:end], re.S)
        if group:
            periods[pin] = float(group.group(1))
    return periods


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="port table of the netlist with parasitics")
    parser.add_argument("--model", required=True, help="port table of the Liberty view")
    parser.add_argument("--liberty", required=True, help="the Liberty view")
    parser.add_argument("--netlist", required=True, help="slack summary of the netlist session")
    parser.add_argument("--budgets", required=True, help="port table of the netlist session, under the signed-off budgets")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json")
    parser.add_argument("--spef", required=True, help="sign-off's parasitics of the corner, which name it")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--optimism-ps", type=float, required=True, help="most that a Liberty slack may exceed the flat one")
    parser.add_argument("--pessimism-ps", type=float, required=True, help="most that a Liberty slack may fall short of the flat one")
    parser.add_argument("--signoff-tolerance-ps", type=float, required=True)
    parser.add_argument("--exclude", nargs="*", default=[], help="ports whose arcs are listed but not held to the tolerance")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    corner = os.path.basename(arguments.spef).rsplit(".", 1)[0]
    faults = []
    lines = []

    # Netlist and parasitics against sign-off's own timing
    summary = read_summary(arguments.netlist)
    figures = json.load(open(arguments.signoff))["figures"]
    lines.append("%-10s %12s %12s %10s" % ("netlist", "view (ns)", "sign-off", "diff (ps)"))
    for check in ("setup", "hold"):
        key = "%s_slack_%s_%s_ns" % (check, arguments.mode, corner)
        if key not in figures:
            faults.append("sign-off report has no %s" % key)
            continue
        difference = (summary["%s_slack_ns" % check] - figures[key]) * 1000.0
        lines.append("%-10s %12.4f %12.4f %10.1f" % (check, summary["%s_slack_ns" % check], figures[key], difference))
        if abs(difference) > arguments.signoff_tolerance_ps:
            faults.append("%s slack of the netlist view is %.1f ps off sign-off's" % (check, difference))
    if summary["partial_annotation"] or summary["loaded_unannotated"]:
        faults.append("%d partly and %d wholly unannotated loaded nets" % (summary["partial_annotation"], summary["loaded_unannotated"]))

    # Port slack of each interface under the signed-off budgets
    lines.append("")
    lines.append("%-10s %-6s %10s %10s" % ("interface", "ports", "setup (ns)", "hold (ns)"))
    groups = {}
    for name, (direction, slacks) in read_ports(arguments.budgets).items():
        group = groups.setdefault((interface_of(name), direction), {"setup": [], "hold": []})
        for check in ("setup", "hold"):
            if slacks[check] is not None:
                group[check].append(slacks[check])
    for (interface, direction), group in sorted(groups.items()):
        text = ["%10.3f" % min(group[check]) if group[check] else "%10s" % "none" for check in ("setup", "hold")]
        lines.append("%-10s %-6s %s %s" % (interface, direction, *text))

    # Minimum periods of the view against the flat register paths, as flat
    # less Liberty, so that a positive difference is optimism of the view
    periods = read_min_periods(arguments.liberty)
    flat_periods = {key[len("min_period_"):-len("_ns")]: value for key, value in summary.items()
                    if key.startswith("min_period_")}
    if not flat_periods:
        faults.append("the netlist session gives no minimum period")
    lines.append("")
    lines.append("%-10s %12s %12s %10s" % ("period", "Liberty", "flat", "diff (ps)"))
    for clock, flat_period in sorted(flat_periods.items()):
        if clock not in periods:
            faults.append("the Liberty view has no minimum period on %s" % clock)
            continue
        difference = (flat_period - periods[clock]) * 1000.0
        lines.append("%-10s %12.4f %12.4f %+10.1f" % (clock, periods[clock], flat_period, difference))
        if difference > arguments.optimism_ps or difference < -arguments.pessimism_ps:
            faults.append("minimum period of %s: Liberty %.4f ns, flat %.4f ns" % (clock, periods[clock], flat_period))

    # Liberty arcs against the flat paths of each port, as Liberty slack less
    # flat slack, so that a positive difference is optimism of the view
    flat = read_ports(arguments.flat)
    model = read_ports(arguments.model)
    for name in sorted(set(flat) ^ set(model)):
        faults.append("port %s is timed in only one of the views" % name)
    spread = {}
    excluded = []
    compared = 0
    for name in sorted(set(flat) & set(model)):
        direction = flat[name][0]
        for check in ("setup", "hold"):
            flat_slack = flat[name][1][check]
            model_slack = model[name][1][check]
            if flat_slack is None and model_slack is None:
                continue
            if flat_slack is None or model_slack is None:
                faults.append("%s %s is timed in only one of the views" % (name, check))
                continue
            if name in arguments.exclude:
                excluded.append("%-16s %-6s Liberty %9.4f ns, flat %9.4f ns" % (name, check, model_slack, flat_slack))
                continue
            compared += 1
            difference = (model_slack - flat_slack) * 1000.0
            low, high = spread.get((direction, check), ((difference, name), (difference, name)))
            spread[(direction, check)] = (min(low, (difference, name)), max(high, (difference, name)))
            if difference > arguments.optimism_ps or difference < -arguments.pessimism_ps:
                faults.append("%s %s: Liberty %.4f ns, flat %.4f ns (%+.1f ps)" % (name, check, model_slack, flat_slack, difference))

    if not compared:
        faults.append("no port slack was compared")

    lines.append("")
    lines.append("Liberty slack less flat slack (ps)")
    lines.append("%-7s %-6s %9s  %-16s %9s  %-16s" % ("ports", "check", "lowest", "port", "highest", "port"))
    for (direction, check), ((low, low_port), (high, high_port)) in sorted(spread.items()):
        lines.append("%-7s %-6s %+9.1f  %-16s %+9.1f  %-16s" % (direction, check, low, low_port, high, high_port))
    if excluded:
        lines.append("")
        lines.append("not compared:")
        lines.extend("  " + text for text in excluded)
    lines.append("")
    lines.append("mode %s, corner %s: %d port checks compared, Liberty slack within +%.1f / -%.1f ps of flat;"
                 " netlist within %.1f ps of sign-off"
                 % (arguments.mode, corner, compared, arguments.optimism_ps, arguments.pessimism_ps, arguments.signoff_tolerance_ps))
    lines.append("%d faults" % len(faults))
    lines.extend("  " + fault for fault in faults)

    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
