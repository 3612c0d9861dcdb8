#!/usr/bin/env python3
# ============================================================================
# trace_chains.py
# Scan chain lengths and clocks traced through a netlist
# ============================================================================

import argparse
import re
import sys

# Cells that pass a signal straight through, by input and output pin
PASS_CELLS = {
    "sg13g2_buf_": ("A", "X", False),
    "sg13g2_dlygate": ("A", "X", False),
    "sg13g2_inv_": ("A", "Y", True),
}
CLOCK_GATE = "sg13g2_slgcp_"
SRAM = re.compile(r"RM_IHPSG13_1P_(\d+)x(\d+)_")
SRAM_CORE = "i_SRAM_1P_behavioral_bm_bist"
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
PORT_RANGE = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def pass_rule(cell):
    for prefix, rule in PASS_CELLS.items():
        if cell.startswith(prefix):
            return rule
    return None


class Netlist:
    def __init__(self, text):
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        self.ports = {}

        for direction, msb, lsb, name in PORT_RANGE.findall(text):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

        # Keywords are not cells
        for cell, name, body in INSTANCE.findall(text):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = net_name(name)
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body) if net}
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

        # An assign acts as a buffer from its right side to its left
        for target, source in ASSIGN.findall(text):
            target, source = net_name(target), net_name(source)
            name = f"assign {target}"
            self.cells[name] = ("assign", {"A": source, "X": target})
            self.drivers[target] = (name, "X")
            self.loads.setdefault(source, []).append((name, "A"))

    def is_scan_cell(self, name):
        cell, pins = self.cells[name]
        return "SCD" in pins and "Q" in pins

    def next_stop(self, net, inverted=False, seen=None):
        # Scan inputs and ports reached from a net through pass cells
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        stops = []
        if self.ports.get(net) == "output":
            stops.append(("port", net, inverted))
        for name, pin in self.loads.get(net, []):
            cell, pins = self.cells[name]
            if pin == "SCD" and self.is_scan_cell(name):
                stops.append(("cell", name, inverted))
                continue
            rule = ("A", "X", False) if cell == "assign" else pass_rule(cell)
            if rule and pin == rule[0] and rule[1] in pins:
                stops += self.next_stop(pins[rule[1]], inverted ^ rule[2], seen)
        return stops

    def clock_gate(self, net):
        # Nearest clock gate on the way from a clock pin to its port
        for _ in range(64):
            if net not in self.drivers:
                return None
            name, pin = self.drivers[net]
            cell, pins = self.cells[name]
            if cell.startswith(CLOCK_GATE):
                return name
            if cell == "assign" or pass_rule(cell):
                net = pins.get("A")
            else:
                return None
        return None

    def clock_port(self, net):
        for _ in range(64):
            if self.ports.get(net) == "input":
                return net
            if net not in self.drivers:
                return None
            name, pin = self.drivers[net]
            cell, pins = self.cells[name]
            if cell.startswith(CLOCK_GATE):
                net = pins.get("CLK")
            elif cell == "assign" or pass_rule(cell):
                net = pins.get("A")
            else:
                return None
        return None


def trace(netlist, index):
    start = f"scan_in[{index}]"
    net, inverted = start, False
    cells, clocks, parities = [], [], []
    visited = set()
    while True:
        stops = [stop for stop in netlist.next_stop(net, inverted)
                 if stop[0] == "cell" or stop[1].startswith("scan_out[")]
        scan_cells = [stop for stop in stops if stop[0] == "cell"]
        ports = [stop for stop in stops if stop[0] == "port"]
        if len(scan_cells) > 1:
            raise ValueError(f"chain {index} branches after {len(cells)} cells, at net {net}")
        if scan_cells:
            name, inverted = scan_cells[0][1], scan_cells[0][2]
            if name in visited:
                raise ValueError(f"chain {index} loops back to {name}")
            visited.add(name)
            cells.append(name)
            parities.append(inverted)
            cell, pins = netlist.cells[name]
            clocks.append(netlist.clock_port(pins.get("CLK", "")))
            net = pins["Q"]
            continue
        if ports:
            if len(ports) > 1 or ports[0][1] != f"scan_out[{index}]":
                raise ValueError(f"chain {index} ends on {' '.join(port[1] for port in ports)}")
            inverted = ports[0][2]
            break
        raise ValueError(f"chain {index} is broken after {len(cells)} cells, at net {net}")
    return cells, clocks, parities, inverted


def vector(bits):
    value = sum(1 << position for position, bit in enumerate(bits) if bit)
    return f"{len(bits)}'h{value:x}"


def write_cells(file_name, netlist, chains, memories):
    # Cells in chain order, from scan_in to scan_out. The load parity is the
    # inversion from scan_in to a cell, the unload parity from its Q to
    # scan_out.
    names, load, unload = [], [], []
    for cells, parities, inverted in chains:
        names += cells
        load += parities
        unload += [parity ^ inverted for parity in parities]

    # Clock gates between each cell and its clock port, each with the next
    # gate towards the port
    gates, parents, gate_of = [], [], {}

    def gate_index(name):
        if name is None:
            return -1
        if name not in gate_of:
            gate_of[name] = len(gates)
            gates.append(name)
            parents.append(-1)
            parents[gate_of[name]] = gate_index(netlist.clock_gate(netlist.cells[name][1].get("CLK", "")))
        return gate_of[name]

    cell_gates = [gate_index(netlist.clock_gate(netlist.cells[name][1].get("CLK", ""))) for name in names]

    # An empty array cannot be declared, so a netlist without gates gets one
    # that no cell names
    gate_list = gates or ["none"]
    parents = parents or [-1]

    with open(file_name, "w") as out:
        rule = "// " + "=" * 76 + "\n"
        out.write(f"{rule}// {file_name.split('/')[-1]}\n// Scan cell pins of the traced netlist\n{rule}\n")
        out.write("package scan_sim_cell_pkg;\n\n")
        out.write(f"  localparam int CELLS = {len(names)};\n\n")
        out.write(f"  localparam bit [CELLS-1:0] LOAD_INVERTED   = {vector(load)};\n")
        out.write(f"  localparam bit [CELLS-1:0] UNLOAD_INVERTED = {vector(unload)};\n\n")
        out.write("  localparam string CELL_NAMES [CELLS] = '{\n")
        out.write(",\n".join(f'    "{name}"' for name in names))
        out.write("\n  };\n\n")
        out.write(f"  localparam int GATES = {len(gate_list)};\n\n")
        out.write("  localparam int CELL_GATE [CELLS] = '{" + ", ".join(map(str, cell_gates)) + "};\n")
        out.write("  localparam int GATE_PARENT [GATES] = '{" + ", ".join(map(str, parents)) + "};\n")
        out.write("  localparam string GATE_NAMES [GATES] = '{\n")
        out.write(",\n".join(f'    "{name}"' for name in gate_list))
        out.write("\n  };\n\nendpackage\n\n")
        out.write("module scan_sim_cells\n  import scan_sim_cell_pkg::*;\n(\n"
                  "  output wire [CELLS-1:0] data,\n  output wire [CELLS-1:0] state,\n"
                  "  output wire [CELLS-1:0] clock,\n  output wire [GATES-1:0] gate_enable\n);\n\n")
        if gates:
            for index, name in enumerate(gates):
                out.write(f"  assign gate_enable[{index}] = scan_sim_tb.dut.\\{name} .GATE;\n")
        else:
            out.write("  assign gate_enable = '0;\n")
        out.write("\n")
        for index, name in enumerate(names):
            path = f"scan_sim_tb.dut.\\{name} "
            out.write(f"  assign data[{index}] = {path}.D;\n  assign state[{index}] = {path}.Q;\n"
                      f"  assign clock[{index}] = {path}.CLK;\n")

        # Every SRAM word and read register gets a random value, so that a
        # capture that reads one sees no unknown
        out.write("\n  task automatic fill_memories();\n")
        for name, words, width in memories:
            path = f"scan_sim_tb.dut.\\{name} .{SRAM_CORE}"
            random = ", ".join(["$urandom"] * ((width + 31) // 32))
            out.write(f"    for (int word = 0; word < {words}; word++)\n"
                      f"      {path}.memory[word] = {width}'({{{random}}});\n"
                      f"    {path}.dr_r = {width}'({{{random}}});\n")
        out.write("  endtask\n\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--plusargs", required=True, help="plusargs file for the testbench")
    parser.add_argument("--report", required=True)
    parser.add_argument("--flow-report", help="chain table of the layout flow, compared when given")
    parser.add_argument("--cells", help="testbench module of the scan cell pins, written when given")
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.netlist) as source:
        netlist = Netlist(source.read())
    for index in range(args.chains):
        for port in (f"scan_in[{index}]", f"scan_out[{index}]"):
            if port not in netlist.ports:
                sys.exit(f"trace_chains: no port {port}")

    failures = []
    rows = []
    chains = []
    for index in range(args.chains):
        try:
            cells, clocks, parities, inverted = trace(netlist, index)
        except ValueError as error:
            failures.append(str(error))
            continue
        chains.append((cells, parities, inverted))
        names = sorted(set(str(clock) for clock in clocks))
        if len(names) != 1 or names[0] == "None":
            failures.append(f"chain {index} has clocks {' '.join(names)}")
        rows.append((index, "/".join(names), len(cells), inverted, cells[0], cells[-1]))

    # Every scan cell must lie on a chain, or capture leaves it unchecked
    chained = sum(len(cells) for cells, _, _ in chains)
    scan_cells = sum(1 for name in netlist.cells if netlist.is_scan_cell(name))
    if not failures and chained != scan_cells:
        failures.append(f"{scan_cells} scan cells in the netlist, {chained} on the chains")

    # Flow chain table, lines of index, clock and length
    if args.flow_report:
        expected = {}
        with open(args.flow_report) as source:
            for line in source:
                words = line.split()
                if len(words) == 3 and words[0].isdigit():
                    expected[int(words[0])] = (words[1], int(words[2]))
        for index, clock, length, _, _, _ in rows:
            if expected.get(index) != (clock, length):
                failures.append(f"chain {index} is {clock} {length} here and {expected.get(index)} in the flow table")

    with open(args.report, "w") as report:
        report.write(f"{'chain':>5}  {'clock':<6} {'length':>6}  {'inverted':<8}  first / last cell\n")
        for index, clock, length, inverted, first, last in rows:
            report.write(f"{index:>5}  {clock:<6} {length:>6}  {'yes' if inverted else 'no':<8}  {first} / {last}\n")
        for failure in failures:
            report.write(f"FAIL {failure}\n")
    with open(args.report) as report:
        print(report.read(), end="")

    if failures:
        sys.exit(1)
    with open(args.plusargs, "w") as plusargs:
        plusargs.write(f"+chains={args.chains}\n")
        for index, _, length, inverted, _, _ in rows:
            plusargs.write(f"+chain_length_{index}={length}\n+chain_inverted_{index}={int(inverted)}\n")
    if args.cells:
        memories = []
        for name, (cell, _) in sorted(netlist.cells.items()):
            match = SRAM.match(cell)
            if match:
                memories.append((name, int(match.group(1)), int(match.group(2))))
        write_cells(args.cells, netlist, chains, memories)


if __name__ == "__main__":
    main()
