#!/usr/bin/env python3
# ============================================================================
# edit_netlist.py
# Deliberate faults planted in a Verilog netlist
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="Verilog netlist, edited in place")
    parser.add_argument("--instance", required=True,
                        help="instance name without the escape, or a register's name without its mapping suffix")
    parser.add_argument("--master", help="new cell of the instance, with the same pins")
    parser.add_argument("--tie", nargs=2, metavar=("PIN", "VALUE"), help="connects a pin to 0 or 1")
    parser.add_argument("--connect", nargs=2, metavar=("PIN", "NET"), help="moves a pin to another net")
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()

    # An escaped name ends at white space, a plain one at the parenthesis.
    # Synthesis appends the register's mapping ($_DFF_P_ and the like).
    pattern = r"(\b\w+)(\s+)(\\?%s(?:\$_\w+)?)(\s+\(|\()" % re.escape(arguments.instance)
    found = [match for match in re.finditer(pattern, text)
             if match.group(3).startswith("\\") or re.match(r"\w+$", arguments.instance)]
    if len(found) != 1:
        sys.exit("edit_netlist: %d instances named %s in %s" % (len(found), arguments.instance, arguments.netlist))
    match = found[0]
    end = text.index(";", match.end())
    master = arguments.master or match.group(1)
    body = text[match.end():end]

    if arguments.tie:
        pin, value = arguments.tie
        body, count = re.subn(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % re.escape(pin), ".%s(1'b%s)" % (pin, value), body)
        if count != 1:
            sys.exit("edit_netlist: %s has no pin %s" % (arguments.instance, pin))

    if arguments.connect:
        pin, net = arguments.connect
        if not re.search(r"^\s*(input|output|wire)\s+(\[[^]]*\]\s*)?%s\s*;" % re.escape(net), text, re.M):
            sys.exit("edit_netlist: no net %s in %s" % (net, arguments.netlist))
        body, count = re.subn(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)" % re.escape(pin), ".%s(%s)" % (pin, net), body)
        if count != 1:
            sys.exit("edit_netlist: %s has no pin %s" % (arguments.instance, pin))

    text = text[:match.start()] + master + match.group(2) + match.group(3) + match.group(4) + body + text[end:]
    with open(arguments.netlist, "w") as handle:
        handle.write(text)
    print("edit_netlist: %s in %s edited" % (arguments.instance, arguments.netlist))


if __name__ == "__main__":
    main()
