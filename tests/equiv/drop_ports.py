#!/usr/bin/env python3
# ============================================================================
# drop_ports.py
# Turns output ports of a netlist into internal wires
# ============================================================================

import argparse
import re
import sys


def drop_ports(text, module, ports):
    header = re.compile(r"\bmodule\s+" + re.escape(module) + r"\s*\((.*?)\)\s*;", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_ports: module {module} not found")

    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {module} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:match.start(1)] + ", ".join(kept) + text[match.end(1):]

    # Declarations of the module body only
    body_start = match.start(1) + len(", ".join(kept))
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(r"wire\1" + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")
    return text[:body_start] + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="Turns output ports of a netlist into wires")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
