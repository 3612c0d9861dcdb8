#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py
# Workload power by unit, register group and clock gate
# ============================================================================

import argparse
import collections
import re
import statistics
import sys

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--instances", required=True)
parser.add_argument("--activity", required=True)
parser.add_argument("--groups", required=True)
parser.add_argument("--rates", required=True)
parser.add_argument("--clock-hz", type=float, default=117.5e6)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

instance_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)\s*\)")

text = open(args.netlist).read()
cells = {}
for match in instance_pattern.finditer(text):
    name = match.group(2).lstrip("\\").strip()
    pins = {pin: net.strip().lstrip("\\").strip() for pin, net in pin_pattern.findall(match.group(3))}
    cells[name] = (match.group(1), pins)
if len(cells) < 10000:
    fail(f"only {len(cells)} cells read from {args.netlist}")

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "A_DOUT", "LO", "HI"}
drivers = {}
loads = collections.defaultdict(list)
for name, (master, pins) in cells.items():
    for pin, net in pins.items():
        if pin in OUTPUT_PINS or pin.startswith("A_DOUT"):
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))


def is_register(master):
    return "dfrbp" in master


def is_sram(master):
    return master.startswith("RM_IHPSG13")


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# The network runs from the clock ports through buffers, inverters, delay
# cells and clock gates to register and SRAM clock pins. A gate's enable and
# test enable are data and end the trace.
CLOCK_THROUGH = {"A": ("X", "Y"), "CLK": ("GCLK",)}
clock_cells = {}
sinks_below = {}
gate_of = {}


def trace(net, gate, depth=0):
    below = []
    for name, pin in loads.get(net, []):
        master, pins = cells[name]
        if is_register(master) or is_sram(master):
            if pin in ("CLK", "A_CLK"):
                below.append(name)
                gate_of[name] = gate
            continue
        outputs = [pins[out] for out in CLOCK_THROUGH.get(pin, ()) if out in pins]
        if not outputs or depth > 64:
            continue
        clock_cells[name] = gate
        next_gate = name if "slgcp" in master else gate
        cell_sinks = []
        for output in outputs:
            cell_sinks += trace(output, next_gate, depth + 1)
        sinks_below[name] = cell_sinks
        below += cell_sinks
    return below


for port in ("clk", "aclk"):
    if port not in loads:
        fail(f"clock port {port} has no loads in the netlist")
    trace(port, None)

registers = [name for name, (master, _) in cells.items() if is_register(master)]
unclocked = [name for name in registers if name not in gate_of]
if unclocked:
    fail(f"{len(unclocked)} registers not reached from a clock port, e.g. {unclocked[0]}")

# ----------------------------------------------------------------------------
# Power and activity
# ----------------------------------------------------------------------------

power = {}
for line in open(args.instances):
    fields = line.rstrip("\n").split("\t")
    if fields[0] == "instance":
        continue
    power[fields[0]] = (float(fields[2]), float(fields[3]), float(fields[5]))
missing = [name for name in cells if name not in power]
if missing:
    fail(f"{len(missing)} cells have no power, e.g. {missing[0]}")

activity = {}
for line in open(args.activity):
    match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
    if match:
        activity[match.group(1).replace("\\", "")] = float(match.group(2)) / (2 * args.clock_hz)
if not activity:
    fail("no activity read")


def pin_rate(name, pin):
    key = f"{name}.{pin}"
    if key not in activity:
        fail(f"no activity for {key}")
    return activity[key]


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def named_unit(name):
    match = re.match(r"(u_\w+)\.", name)
    return match.group(1) if match else None


unit = {name: named_unit(name) for name in cells}
for name in clock_cells:
    below = [named_unit(sink) for sink in sinks_below[name]]
    below = [value for value in below if value]
    unit[name] = collections.Counter(below).most_common(1)[0][0] if below else "top"

# Repair and fanout buffers take the unit of the cells around them.
for _ in range(6):
    changed = False
    for name, (master, pins) in cells.items():
        if unit[name]:
            continue
        around = []
        for pin, net in pins.items():
            if net in drivers and drivers[net][0] != name:
                around.append(unit[drivers[net][0]])
            around += [unit[load] for load, _ in loads.get(net, []) if load != name]
        around = [value for value in around if value]
        if around:
            unit[name] = collections.Counter(around).most_common(1)[0][0]
            changed = True
    if not changed:
        break
for name in unit:
    unit[name] = unit[name] or "top"


def category(name):
    master = cells[name][0]
    if is_sram(master):
        return "sram"
    if is_register(master):
        return "register"
    if name in clock_cells:
        return "clock"
    return "logic"


# ----------------------------------------------------------------------------
# Register groups and rates
# ----------------------------------------------------------------------------

groups = []
for line in open(args.groups):
    line = line.split("#")[0].strip()
    if not line:
        continue
    fields = line.split()
    if len(fields) != 3:
        fail(f"group line '{line}' needs a name, a pattern and a rate row")
    groups.append((fields[0], re.compile(fields[1]), fields[2]))

rates = {}
with open(args.rates) as handle:
    header = handle.readline().rstrip("\n").split("\t")
    for line in handle:
        row = dict(zip(header, line.rstrip("\n").split("\t")))
        rates[row["group"]] = row


def register_name(name):
    return re.sub(r"\$_\w+$", "", name)


group_of = {}
for name in registers:
    for group, pattern, _ in groups:
        if pattern.fullmatch(register_name(name)):
            group_of[name] = group
            break

# Clock-pin power of a register: its internal power is fitted over every
# register against the toggle rates of its clock, data, scan data and output
# pins, and the clock's share is taken, at most the register's own internal
# power.
rows = [[pin_rate(name, pin) for pin in ("CLK", "D", "SCD", "Q")] for name in registers]
fit, *_ = numpy.linalg.lstsq(numpy.array(rows), numpy.array([power[name][0] for name in registers]), rcond=None)
clock_pin_w = fit[0]
if not 1e-6 < clock_pin_w < 2e-5:
    fail(f"fitted clock-pin power {clock_pin_w * 1e6:.2f} uW is out of range")
clock_part = {name: min(power[name][0], clock_pin_w * pin_rate(name, "CLK")) for name in registers}

# Leaf power of the clock network, shared evenly over the leaf's registers
leaf_share = collections.defaultdict(float)
for name in clock_cells:
    master, pins = cells[name]
    if "slgcp" in master:
        continue
    direct = [load for load, pin in loads.get(pins.get("X", pins.get("Y")), []) if pin in ("CLK", "A_CLK")]
    if direct:
        for sink in direct:
            leaf_share[sink] += power[name][2] / len(direct)

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

out = open(args.out, "w")
total = sum(power[name][2] for name in cells)
out.write(f"total_mw\t{total * 1e3:.3f}\n")
out.write(f"clock_pin_uw\t{clock_pin_w * 1e6:.3f}\tfitted over {len(registers)} registers\n\n")

out.write("unit\tregister_mw\tclock_mw\tlogic_mw\tsram_mw\ttotal_mw\n")
by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
for name in cells:
    by_unit[unit[name]][category(name)] += power[name][2]
for name in sorted(by_unit, key=lambda key: -sum(by_unit[key].values())):
    row = by_unit[name]
    out.write(f"{name}\t" + "\t".join(f"{row[kind] * 1e3:.3f}" for kind in ("register", "clock", "logic", "sram"))
              + f"\t{sum(row.values()) * 1e3:.3f}\n")

out.write("\ngate\tregisters\tgroups\topen_rate\tgate_uw\ttree_mw\tregister_mw\n")
behind = collections.defaultdict(list)
for name in registers:
    if gate_of[name]:
        behind[gate_of[name]].append(name)
tree = collections.defaultdict(float)
for name, gate in clock_cells.items():
    if gate and "slgcp" not in cells[name][0]:
        tree[gate] += power[name][2]
for gate in sorted(behind):
    names = behind[gate]
    members = sorted({group_of.get(name, re.sub(r"\[\d+\]", "", register_name(name))) for name in names})
    open_rate = pin_rate(gate, "GCLK")
    out.write(f"{gate}\t{len(names)}\t{','.join(members[:3])}{'...' if len(members) > 3 else ''}\t{open_rate:.4f}\t"
              f"{power[gate][2] * 1e6:.2f}\t{tree[gate] * 1e3:.3f}\t{sum(power[n][2] for n in names) * 1e3:.3f}\n")

total_saving = 0.0
out.write("\ngroup\tclock\tbits\tgated_now\tregister_mw\tleaf_mw\tload_rate\tcondition_rate\tsaving_mw\n")
gate_w = statistics.median(power[gate][2] for gate in behind) if behind else 0.0
for group, _, rate_row in groups:
    names = [name for name in registers if group_of.get(name) == group]
    if not names:
        fail(f"group {group} matches no register")
    gated = sum(1 for name in names if gate_of[name])
    register_w = sum(power[name][2] for name in names)
    leaf_w = sum(leaf_share[name] for name in names)
    row = rates.get(rate_row)
    if row is None:
        fail(f"group {group} has no load rate row {rate_row}")
    condition = float(row["condition rate"])
    clock_w = sum(clock_part[name] for name in names)
    saving = (clock_w + leaf_w) * (1.0 - condition) - gate_w if not gated else 0.0
    out.write(f"{group}\t{row['clock']}\t{len(names)}\t{gated}\t{register_w * 1e3:.3f}\t{leaf_w * 1e3:.3f}\t"
              f"{float(row['load rate']):.4f}\t{condition:.4f}\t{saving * 1e3:.3f}\n")
    total_saving += saving
out.write(f"\ngate_uw\t{gate_w * 1e6:.3f}\n")
out.write(f"saving_mw\t{total_saving * 1e3:.3f}\n")
out.write(f"estimate_mw\t{(total - total_saving) * 1e3:.3f}\n")
out.close()
print(open(args.out).read())
