#!/usr/bin/env python3
# ============================================================================
# compare_readback.py
# Sealed read-back of the hand-off folder against sign-off
# ============================================================================

import argparse
import json
import os
import sys


def read_summary(path):
    """Figures of one sealed session, name to text."""
    figures = {}
    for line in open(path):
        words = line.split()
        if len(words) == 2 and not line.startswith(" "):
            figures[words[0]] = words[1]
    for name in ("mode", "corner", "setup_slack_ns", "hold_slack_ns", "partial_annotation", "loaded_unannotated"):
        if name not in figures:
            sys.exit("compare_readback: %s has no %s" % (path, name))
    return figures


def read_ports(path):
    """{port: {"setup": slack or None, "hold": slack or None}} of a port table."""
    ports = {}
    with open(path) as handle:
        if handle.readline().split() != ["port", "direction", "setup_ns", "hold_ns"]:
            sys.exit("compare_readback: %s is no port table" % path)
        for line in handle:
            name, _, setup, hold = line.rstrip("\n").split("\t")
            ports[name] = {check: None if text == "none" else float(text)
                           for check, text in (("setup", setup), ("hold", hold))}
    if not ports:
        sys.exit("compare_readback: %s lists no port" % path)
    return ports


def read_signoff_outputs(path):
    """{output: {"setup": slack, "hold": slack}} of sign-off's endpoint table."""
    outputs = {}
    if not os.path.isfile(path):
        sys.exit("compare_readback: no sign-off timing table %s" % path)
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[2] in ("output setup", "output hold"):
            outputs.setdefault(fields[5], {})[fields[2].split()[1]] = float(fields[4])
    if not outputs:
        sys.exit("compare_readback: %s lists no output slack" % path)
    return outputs


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", help="sign-off's report.json; without it only the sessions are checked")
    parser.add_argument("--signoff-timing", help="sign-off's timing folder, with MODE/CORNER/sta.tsv")
    parser.add_argument("--tolerance-ps", type=float, default=0.0, help="most that worst slack may differ from sign-off's")
    parser.add_argument("--port-tolerance-ps", type=float, default=0.0, help="most that an output's slack may differ from sign-off's")
    parser.add_argument("--out", required=True)
    parser.add_argument("summaries", nargs="+", help="netlist_MODE_CORNER.txt of each sealed session")
    arguments = parser.parse_args()

    figures = json.load(open(arguments.signoff))["figures"] if arguments.signoff else None
    faults = []
    slack_lines = ["%-6s %-16s %-6s %11s %11s %10s" % ("mode", "corner", "check", "sealed (ns)", "sign-off", "diff (ps)")]
    port_lines = ["%-6s %-16s %-6s %9s %-16s %9s %-16s %s"
                  % ("mode", "corner", "check", "lowest", "output", "highest", "output", "compared")]

    for path in arguments.summaries:
        if not os.path.isfile(path):
            faults.append("no sealed session result %s" % path)
            continue
        summary = read_summary(path)
        mode, corner = summary["mode"], summary["corner"]
        if summary["partial_annotation"] != "0" or summary["loaded_unannotated"] != "0":
            faults.append("%s %s: %s partly and %s wholly unannotated loaded nets"
                          % (mode, corner, summary["partial_annotation"], summary["loaded_unannotated"]))

        # Worst slack against sign-off's at the same mode and corner
        for check in ("setup", "hold"):
            sealed = number(summary["%s_slack_ns" % check])
            if sealed is None:
                faults.append("%s %s: %s slack is %s" % (mode, corner, check, summary["%s_slack_ns" % check]))
                continue
            if figures is None:
                slack_lines.append("%-6s %-16s %-6s %11.4f" % (mode, corner, check, sealed))
                continue
            key = "%s_slack_%s_%s_ns" % (check, mode, corner)
            if key not in figures:
                faults.append("sign-off's report has no %s" % key)
                continue
            difference = (sealed - figures[key]) * 1000.0
            slack_lines.append("%-6s %-16s %-6s %11.4f %11.4f %+10.1f" % (mode, corner, check, sealed, figures[key], difference))
            if abs(difference) > arguments.tolerance_ps:
                faults.append("%s %s: %s slack %.1f ps off sign-off's" % (mode, corner, check, difference))

        # Output port slack against sign-off's at the same mode and corner,
        # which took its reference pins at that corner alone
        if not arguments.signoff_timing:
            continue
        stem = os.path.basename(path)[len("netlist_"):-len(".txt")]
        sealed_ports = read_ports(os.path.join(os.path.dirname(path), "ports_%s.tsv" % stem))
        signoff_ports = read_signoff_outputs(os.path.join(arguments.signoff_timing, mode, corner, "sta.tsv"))
        for check in ("setup", "hold"):
            differences = []
            for name, slacks in sorted(signoff_ports.items()):
                if check not in slacks:
                    continue
                sealed = sealed_ports.get(name, {}).get(check)
                if sealed is None:
                    faults.append("%s %s: %s of %s is timed by sign-off only" % (mode, corner, check, name))
                    continue
                differences.append(((sealed - slacks[check]) * 1000.0, name))
            if not differences:
                faults.append("%s %s: no %s slack of an output compared" % (mode, corner, check))
                continue
            low, high = min(differences), max(differences)
            port_lines.append("%-6s %-16s %-6s %+9.2f %-16s %+9.2f %-16s %d"
                              % (mode, corner, check, low[0], low[1], high[0], high[1], len(differences)))
            for difference, name in (low, high):
                if abs(difference) > arguments.port_tolerance_ps:
                    faults.append("%s %s: %s slack of %s %.2f ps off sign-off's" % (mode, corner, check, name, difference))

    lines = ["Worst slack of the folder's netlist and parasitics under its own SDC", ""] + slack_lines
    if arguments.signoff_timing:
        lines += ["", "Output slack of the sealed read-back less sign-off's (ps)", ""] + port_lines
    lines += ["", "%d faults" % len(faults)] + ["  " + fault for fault in faults]
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
