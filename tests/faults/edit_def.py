#!/usr/bin/env python3
# ============================================================================
# edit_def.py
# Deliberate faults planted in a layout DEF
# ============================================================================

import argparse
import fnmatch
import re
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="DEF, edited in place")
    parser.add_argument("--move-pin", nargs=3, metavar=("PIN", "X", "Y"),
                        help="places a pin at X, Y in database units")
    parser.add_argument("--shift", nargs=2, metavar=("PATTERN", "DX"),
                        help="moves the matching components by DX database units")
    parser.add_argument("--copy", metavar="PATTERN", help="adds a second placed copy of the matching components")
    arguments = parser.parse_args()

    lines = open(arguments.def_file).read().split("\n")
    edited = 0
    section = None
    copies = []
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] in (["PINS"], ["COMPONENTS"]):
            section = words[0]
            continue
        if words[:1] == ["END"]:
            if section == "COMPONENTS" and copies:
                lines[index:index] = copies
            section = None
            continue

        if section == "PINS" and arguments.move_pin and words[:2] == ["-", arguments.move_pin[0]]:
            for follow in range(index + 1, len(lines)):
                if re.search(r"\+ (PLACED|FIXED)", lines[follow]):
                    lines[follow] = re.sub(r"\( -?\d+ -?\d+ \)", "( %s %s )" % tuple(arguments.move_pin[1:]),
                                           lines[follow], count=1)
                    edited += 1
                    break

        if section == "COMPONENTS" and words[:1] == ["-"]:
            name = plain(words[1])
            if arguments.shift and fnmatch.fnmatchcase(name, arguments.shift[0]):
                lines[index] = re.sub(r"(PLACED|FIXED) \( (-?\d+) ",
                                      lambda match: "%s ( %d " % (match.group(1),
                                                                  int(match.group(2)) + int(arguments.shift[1])),
                                      line, count=1)
                edited += 1
            if arguments.copy and fnmatch.fnmatchcase(name, arguments.copy):
                copies.append(line.replace(words[1], words[1] + "_copy", 1))
                edited += 1

    if copies:
        for index, line in enumerate(lines):
            match = re.match(r"COMPONENTS (\d+) ;", line)
            if match:
                lines[index] = "COMPONENTS %d ;" % (int(match.group(1)) + len(copies))
                break

    if not edited:
        sys.exit("edit_def: nothing in %s matched" % arguments.def_file)
    with open(arguments.def_file, "w") as handle:
        handle.write("\n".join(lines))
    print("edit_def: %d edits in %s" % (edited, arguments.def_file))


if __name__ == "__main__":
    main()
