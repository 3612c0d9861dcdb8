#!/usr/bin/env python3
# ============================================================================
# handoff.py
# Gathers the signed-off views for chip integration
# ============================================================================

import argparse
import fnmatch
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys


def fail(message):
    sys.exit("handoff: %s" % message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def project_commit():
    """Commit of the checkout that writes the views, marked when it has changes."""
    try:
        return subprocess.run(["git", "describe", "--always", "--dirty", "--abbrev=7"],
                              capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        fail("cannot read the commit of the checkout")


def signed_off_input(report, path):
    """Checksum that sign-off recorded for a file it read, found by its path,
    else by its path's tail where only one input has it. A layout with a
    [frozen] table also lists its start DEF, under the same file name."""
    for name, digest in report["inputs"].items():
        if os.path.normpath(name) == os.path.normpath(path):
            return digest
    tails = [digest for name, digest in report["inputs"].items() if os.path.basename(name) == os.path.basename(path)]
    if len(tails) == 1:
        return tails[0]
    fail("sign-off's report lists %d inputs named %s" % (len(tails), os.path.basename(path)))


def generated_from(path):
    """Header of a generated SDC: kind to path and kind_sha256 to checksum of
    each file it names, and its corner."""
    found = {}
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            break
        match = re.match(r"#\s+(source|layout)\s+(\S+)\s+sha256\s+([0-9a-f]{64})\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
            found[match.group(1) + "_sha256"] = match.group(3)
        match = re.match(r"#\s+corner\s+(\w+)\s*$", line)
        if match:
            found["corner"] = match.group(1)
    if "source" not in found or "layout" not in found or "corner" not in found:
        fail("%s names no source, layout and corner in its header, so it was not generated" % path)
    return found


def read_open_items(path):
    """Rows of the pending list: key and reason."""
    rows = []
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.strip().partition(" ")
            rows.append((key, reason.strip()))
    return rows


def row_names(key, check, item):
    """Whether a pending key, NAME:CHECK or NAME:CHECK:ITEM, names this item."""
    parts = key.split(":")
    if len(parts) < 2 or not fnmatch.fnmatchcase(check, parts[1]):
        return False
    return len(parts) == 2 or fnmatch.fnmatchcase(item["name"], parts[2])


def unexplained_failures(report, open_rows):
    """Checks that fail on an item that names no open row."""
    keys = [key for key, _ in open_rows]
    unexplained = []
    for name, check in report["checks"].items():
        if check["status"] in ("pass", "n/a"):
            continue
        failing = [item for item in check["items"] if item["status"] not in ("pass", "n/a")]
        if not failing or any(not any(row_names(key, name, item) for key in keys) for item in failing):
            unexplained.append(name)
    return unexplained


# ----------------------------------------------------------------------------
# Report excerpts
# ----------------------------------------------------------------------------

def check_lines(report, name):
    check = report["checks"].get(name)
    if check is None:
        fail("sign-off's report has no check %s" % name)
    lines = ["%s: %s" % (name, check["status"].upper())]
    lines += ["  %-5s %-40s %s" % (item["status"], item["name"], item["text"]) for item in check["items"]]
    lines += ["  note: %s" % note for note in check["notes"]]
    return lines


def timing_summary(report):
    figures = report["figures"]
    rows = []
    for key in figures:
        if key.startswith("setup_slack_") and key.count("_") >= 5:
            mode_corner = key[len("setup_slack_"):-len("_ns")]
            mode, corner = mode_corner.split("_", 1)
            hold = figures.get("hold_slack_%s_ns" % mode_corner)
            rows.append("%-6s %-18s %10.3f %10.3f" % (mode, corner, figures[key], hold))
    if not rows:
        fail("sign-off's report has no slack by mode and corner")
    lines = ["Worst slack by mode and corner (ns)", "%-6s %-18s %10s %10s" % ("mode", "corner", "setup", "hold")]
    return lines + rows + [""] + check_lines(report, "slack")


def power_summary(report):
    figures = report["figures"]
    lines = ["Power at the workload (mW)"]
    for name in ("power", "internal_power", "switching_power", "leakage_power", "clock_power",
                 "sequential_power", "combinational_power", "macro_power"):
        key = "%s_mw" % name
        if key not in figures:
            fail("sign-off's report has no %s" % key)
        lines.append("%-22s %9.3f" % (name.replace("_", " "), figures[key]))
    return lines + [""] + check_lines(report, "power")


def write_excerpt(path, title, lines):
    with open(path, "w") as output:
        output.write(title + "\n\n" + "\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="name of the run whose layout sign-off judged")
    parser.add_argument("--layout-commit", required=True, help="commit of that layout and sign-off")
    parser.add_argument("--signoff", required=True, help="sign-off's report.json")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--spef", nargs="+", required=True)
    parser.add_argument("--clock-report", required=True)
    parser.add_argument("--readback", nargs="+", required=True)
    parser.add_argument("--open-items", help="pending list, when a release goes out with open items")
    arguments = parser.parse_args()

    if not arguments.run.strip() or not arguments.layout_commit.strip():
        fail("name the run and the layout's commit, as HANDOFF_RUN=... LAYOUT_COMMIT=...")
    for path in [arguments.signoff, arguments.def_file, arguments.gds, arguments.lef, arguments.clock_report] + \
            arguments.liberty + arguments.netlist + arguments.sdc + arguments.spef + arguments.readback:
        if not os.path.isfile(path):
            fail("missing %s" % path)

    # A layout that sign-off passed is handed off, with the GDS, DEF and
    # constraints that it read. A release with open items is handed off only
    # when every failing check fails on an item that names a pending row.
    report = json.load(open(arguments.signoff))
    if report.get("not_run"):
        fail("sign-off left %s not run" % report.get("not_run"))
    open_rows = []
    if report.get("verdict") != "PASS":
        if not arguments.open_items:
            fail("sign-off's verdict is %s" % report.get("verdict"))
        open_rows = read_open_items(arguments.open_items)
        if not open_rows:
            fail("sign-off's verdict is %s and %s lists nothing open" % (report.get("verdict"), arguments.open_items))
        unexplained = unexplained_failures(report, open_rows)
        if unexplained:
            fail("sign-off's verdict is %s, and %s fail on items that no pending row names"
                 % (report.get("verdict"), ", ".join(unexplained)))
    for path in [arguments.def_file, arguments.gds]:
        if sha256(path) != signed_off_input(report, path):
            fail("%s is not the file that sign-off read" % path)

    # Each SDC is named TOP_MODE_CORNER.sdc and generated from MODE.sdc at
    # CORNER alone.
    for path in arguments.sdc:
        generated = generated_from(path)
        mode, _, corner = os.path.basename(path)[len(report["top"]) + 1:-len(".sdc")].rpartition("_")
        source = mode + ".sdc"
        if generated["corner"] != corner:
            fail("%s was generated at the %s corner" % (path, generated["corner"]))
        if os.path.basename(generated.get("source", "")) != source:
            fail("%s was not generated from a constraint file %s" % (path, source))
        if generated["source_sha256"] != signed_off_input(report, source):
            fail("%s was generated from a %s other than the one sign-off read" % (path, source))
        if generated.get("layout_sha256") != sha256(arguments.def_file):
            fail("%s was generated on a layout other than %s" % (path, arguments.def_file))
    for path in arguments.readback:
        lines = open(path).read().splitlines()
        if "0 faults" not in lines:
            fail("read-back %s did not pass" % path)

    views_commit = project_commit()
    staging = arguments.out.rstrip("/") + ".new"
    shutil.rmtree(staging, ignore_errors=True)

    # Views, each with the commit that wrote it
    entries = []

    def place(source, folder, name=None, commit=views_commit):
        target = os.path.join(staging, folder, name or os.path.basename(source))
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
        entries.append((target, commit))

    place(arguments.gds, "gds", commit=arguments.layout_commit)
    place(arguments.lef, "lef")
    for path in arguments.liberty:
        place(path, "lib")
    for path in arguments.netlist:
        place(path, "netlist")
    for path in arguments.spef:
        place(path, "spef", "%s_%s" % (report["top"], os.path.basename(path)), arguments.layout_commit)
    for path in arguments.sdc:
        place(path, "sdc")

    # Report excerpts, from sign-off's run and from the read-back
    reports = os.path.join(staging, "reports")
    os.makedirs(reports)
    heading = "%s, run %s, sign-off verdict %s" % (report["top"], arguments.run, report["verdict"])
    if open_rows:
        heading += ", not signed off, open: %s" % ", ".join(key for key, _ in open_rows)
    excerpts = [
        ("timing.txt", timing_summary(report)),
        ("ir_drop.txt", check_lines(report, "ir")),
        ("power.txt", power_summary(report)),
        ("drc_lvs.txt", check_lines(report, "drc") + [""] + check_lines(report, "lvs")),
        ("clocks.txt", ["Clock trees of the routed layout on extracted wires, slow corner"]
         + open(arguments.clock_report).read().splitlines() + [""] + check_lines(report, "clocks")),
    ]
    if open_rows:
        excerpts.append(("open_items.txt", ["Items open at release, from the pending list"]
                         + ["%s  %s" % row for row in open_rows]))
    for name, lines in excerpts:
        write_excerpt(os.path.join(reports, name), heading, lines)
        entries.append((os.path.join(reports, name), arguments.layout_commit))
    readback = []
    for path in arguments.readback:
        readback += ["== %s" % os.path.basename(path)] + open(path).read().splitlines() + [""]
    write_excerpt(os.path.join(reports, "readback.txt"), "%s, views of run %s read back" % (report["top"], arguments.run), readback)
    entries.append((os.path.join(reports, "readback.txt"), views_commit))

    # Manifest
    with open(os.path.join(staging, "MANIFEST.tsv"), "w") as manifest:
        manifest.write("# %s hand-off: run %s, layout and sign-off at %s, views written at %s\n"
                       % (report["top"], arguments.run, arguments.layout_commit, views_commit))
        if open_rows:
            manifest.write("# not signed off: sign-off verdict %s, open: %s\n"
                           % (report["verdict"], ", ".join(key for key, _ in open_rows)))
        manifest.write("path\tbytes\tsha256\tcommit\trun\n")
        for path, commit in entries:
            manifest.write("%s\t%d\t%s\t%s\t%s\n" % (os.path.relpath(path, staging), os.path.getsize(path),
                                                    sha256(path), commit, arguments.run))

    shutil.rmtree(arguments.out, ignore_errors=True)
    os.rename(staging, arguments.out)
    print("handoff: %d files in %s, run %s" % (len(entries), arguments.out, arguments.run))


if __name__ == "__main__":
    main()
