#!/usr/bin/env python3
# ============================================================================
# load_rates.py
# Register group load rates over the workload run
# ============================================================================

import argparse
import itertools
import json
import os
import re
import subprocess
import sys

# Probe width, wide enough for the widest group
WIDTH = 1024

PROBE = """\
// ============================================================================
// load_rate_monitor.sv
// Load rate probes bound into the DUT's units
// ============================================================================

// A misspelt name in a bind would otherwise become an implicit one-bit net
// and read as a register that never loads.
`default_nettype none

module load_rate_probe #(
  parameter int ENTRY = 0
) (
  input logic              clk,
  input logic [{width}-1:0] value,
  input int                bits,
  input logic              condition
);

  longint cycles  = 0;
  longint changed = 0;
  longint open    = 0;
  longint outside = 0;
  logic [{width}-1:0] last;
  logic              last_condition;
  bit                started = 0;

  // Count only with both resets released, so that an asynchronous reset
  // is not taken for a load.
  always @(posedge clk) begin
    if (damietta_eq_tb.dut.rst_n && damietta_eq_tb.dut.aresetn) begin
      if (started) begin
        cycles++;
        if (value != last)
          changed++;
        if (value != last && !last_condition)
          outside++;
        if (condition)
          open++;
      end
      started        <= 1'b1;
      last           <= value;
      last_condition <= condition;
    end
  end

  final
    $display("LOAD_RATE %0d %m %0d %0d %0d %0d %0d", ENTRY, bits, cycles, changed, open, outside);

endmodule

"""


def fail(message):
    sys.exit("load_rates: " + message)


# ----------------------------------------------------------------------------
# Group list
# ----------------------------------------------------------------------------

def read_groups(path):
    entries = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        ranges = set(re.findall(r"<(\d+):(\d+)>", line))
        if len(ranges) > 1:
            fail("%s:%d: more than one <a:b> range" % (path, number))
        values = [None]
        if ranges:
            low, high = (int(value) for value in ranges.pop())
            values = range(low, high + 1)
        for value in values:
            text = line if value is None else re.sub(r"<\d+:\d+>", str(value), line)
            words = text.split(None, 5)
            if len(words) < 6 or words[0] not in ("group", "candidate", "gate"):
                fail("%s:%d: expected kind, name, clock, instance, registers, condition" % (path, number))
            kind, name, clock, instance, registers, condition = words
            entries.append(dict(kind=kind, name=name, clock=clock, instance=instance,
                                registers=registers.split(","), condition=condition))
    return entries


def expand(register):
    """Every element of the unpacked [a:b] ranges in a register name."""
    parts = re.split(r"\[(\d+):(\d+)\]", register)
    names = parts[0::3]
    ranges = [range(int(low), int(high) + 1) for low, high in zip(parts[1::3], parts[2::3])]
    elements = []
    for indices in itertools.product(*ranges):
        element = names[0]
        for index, name in zip(indices, names[1:]):
            element += "[%d]%s" % (index, name)
        elements.append(element)
    return elements


def module_of(instance, sources):
    last = re.sub(r"\[.*?\]", "", instance.split(".")[-1])
    pattern = r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*\b%s\s*\(" % re.escape(last)
    types = set(re.findall(pattern, sources))
    if len(types) != 1:
        fail("instance %s: no single module type in the RTL (%s)" % (instance, ", ".join(sorted(types)) or "none"))
    return types.pop()


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--groups", default="tests/power/register_groups.txt")
    parser.add_argument("--design", default="eco/design.json")
    parser.add_argument("--out", default="build/power")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)
    os.makedirs(arguments.out, exist_ok=True)

    # Patched copy
    design = json.load(open(arguments.design))
    if arguments.design.startswith("eco/"):
        if subprocess.run(["make", "-s", "eco-source"]).returncode:
            fail("patched copy failed")
    rtl_files = design["files"]
    bench_files = design["bench"]["files"]
    period_ns = design["clocks"][0]["period_ns"]
    sources = "".join(open(path).read() for path in rtl_files)

    # Monitor
    entries = read_groups(arguments.groups)
    monitor = os.path.join(arguments.out, "load_rate_monitor.sv")
    with open(monitor, "w") as out:
        out.write(PROBE.format(width=WIDTH))
        for number, entry in enumerate(entries):
            elements = [element for register in entry["registers"] for element in expand(register)]
            value = "{%s}" % ", ".join(elements)
            out.write("bind %s load_rate_probe #(.ENTRY(%d)) u_load_rate_%d (\n"
                      "  .clk       (%s),\n  .value     (%d'(%s)),\n  .bits      ($bits(%s)),\n"
                      "  .condition (%s)\n);\n\n"
                      % (module_of(entry["instance"], sources), number, number,
                         entry["clock"], WIDTH, value, value, entry["condition"]))

    # Kit models, as the bench build takes them
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    macros = sorted(set(re.findall(r"RM_IHPSG13_1P_[0-9x]*_c2_bm_bist", sources)))
    models = ["%s/sg13g2_sram/verilog/%s.v" % (kit, macro) for macro in macros]
    if macros:
        models.append("%s/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" % kit)
    if re.search(r"\bsg13g2_[a-z0-9_]*", sources):
        cells = "%s/sg13g2_stdcell/verilog" % kit
        models += ["-v", cells + "/sg13g2_udp.v", "-v", cells + "/sg13g2_stdcell.v"]

    # Build
    objects = os.path.join(arguments.out, "obj")
    subprocess.run(["rm", "-rf", objects], check=True)
    command = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps",
               "--prefix", "Vbench", "--top-module", design["bench"]["top"], "-o", "bench",
               "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", str(arguments.threads), "--output-split-cfuncs", "1000",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "--Mdir", objects, "-Irtl", "-Itb"] + models + rtl_files + bench_files + [monitor]
    with open(os.path.join(arguments.out, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            errors = [line for line in open(log.name) if "%Error" in line]
            fail("bench build failed, a path or condition may not resolve:\n" + "".join(errors[:20]))
    with open(os.path.join(arguments.out, "compile.log"), "w") as log:
        if subprocess.run(["make", "-s", "-C", objects, "-f", "Vbench.mk", "-j", str(arguments.threads),
                           "OPT_FAST=-O1", "OPT_GLOBAL=-O1"], stdout=log, stderr=subprocess.STDOUT).returncode:
            fail("bench compile failed, see %s" % log.name)

    # Workload run
    run_log = os.path.join(arguments.out, "workload.log")
    with open(run_log, "w") as log:
        subprocess.run([os.path.join(objects, "bench"), "+verilator+seed+1", "+test=workload",
                        "+period_ns=%s" % period_ns], stdout=log, stderr=subprocess.STDOUT)
    lines = open(run_log).read().splitlines()
    verdict = [line for line in lines if not re.match(r"- |FIGURE |SIGNOFF |LOAD_RATE |\s*$", line)]
    if any(re.search(r"BENCH FAIL|%Error|%Fatal", line) for line in lines) or verdict[-1:] != ["BENCH PASS"]:
        fail("workload run did not pass, see %s" % run_log)

    # Rows of the wanted instances
    rows = {kind: [] for kind in ("group", "candidate", "gate")}
    problems = []
    probes = [line.split() for line in lines if line.startswith("LOAD_RATE ")]
    for number, entry in enumerate(entries):
        pattern = re.escape("damietta_eq_tb.dut.%s.u_load_rate_%d" % (entry["instance"], number))
        pattern = pattern.replace(re.escape("[*]"), r"\[(\d+)\]")
        found = 0
        for _, _, path, bits, cycles, changed, opened, outside in probes:
            match = re.fullmatch(pattern, path)
            if not match:
                continue
            found += 1
            name = entry["name"]
            for index in match.groups():
                name = name.replace("*", index, 1)
            bits, cycles, changed, opened, outside = (int(field) for field in (bits, cycles, changed, opened, outside))
            if bits > WIDTH or cycles == 0:
                problems.append("%s: %d bits over %d cycles" % (name, bits, cycles))
                continue
            load_rate = changed / cycles
            condition_rate = opened / cycles
            if entry["kind"] != "candidate":
                if outside:
                    problems.append("%s: %d loads with its condition false" % (name, outside))
                if condition_rate < load_rate:
                    problems.append("%s: condition rate %.4f below load rate %.4f" % (name, condition_rate, load_rate))
            rows[entry["kind"]].append((name, entry["clock"], bits, cycles, changed, load_rate, opened,
                                        condition_rate, outside, entry["condition"]))
        if not found:
            problems.append("%s: %s does not resolve to an instance" % (entry["name"], entry["instance"]))

    # Tables
    header = ["group", "clock", "bits", "cycles", "cycles changed", "load rate",
              "cycles condition true", "condition rate"]
    tables = {"group": ("load_rates.tsv", header + ["condition"]),
              "candidate": ("candidate_rates.tsv", header + ["changes outside", "candidate condition"]),
              "gate": ("gate_rates.tsv", header + ["enable"])}
    for kind, (file_name, columns) in tables.items():
        ordered = sorted(rows[kind], key=lambda row: -row[2] * (1 - row[7]))
        with open(os.path.join(arguments.out, file_name), "w") as out:
            out.write("\t".join(columns) + "\n")
            for name, clock, bits, cycles, changed, load_rate, opened, condition_rate, outside, condition in ordered:
                fields = [name, clock, bits, cycles, changed, "%.4f" % load_rate, opened, "%.4f" % condition_rate]
                if kind == "candidate":
                    fields.append(outside)
                out.write("\t".join(str(field) for field in fields + [condition]) + "\n")

    cycles = {row[1]: row[3] for kind in rows for row in rows[kind]}
    print("workload cycles: " + ", ".join("%s %d" % item for item in sorted(cycles.items())))
    for kind in tables:
        print("%-10s %3d rows in %s" % (kind, len(rows[kind]), os.path.join(arguments.out, tables[kind][0])))
    if problems:
        fail("\n  ".join(["%d problems" % len(problems)] + problems))


if __name__ == "__main__":
    main()
