# ============================================================================
# check_gds.py
# Reads the merged GDS back against the abstract
# ============================================================================
#
# klayout -zz -r scripts/check_gds.py -rd settings_file=flow/settings.tcl
#     -rd gds_file=BLOCK.gds -rd lef_file=BLOCK.lef -rd report_file=OUT.txt

import os
import re
import subprocess
import sys

import pya

LABEL_DATATYPE = 25


# KLayout ends a script's sys.exit with status 0, so a failure leaves at once
# with status 1.
def fail(message):
    sys.stderr.write("check_gds: %s\n" % message)
    sys.stderr.flush()
    os._exit(1)


def read_settings(path, names):
    script = "source {%s}\n" % path
    script += "foreach name {%s} { puts \"$name\\t[join [set $name] { }]\" }\n" % " ".join(names)
    environment = dict(os.environ, FLOW_DIR="unused", FLOW_NETLIST="unused", FLOW_SDC="unused")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            env=environment, check=True).stdout
    return {name: value.split() for name, value in (line.split("\t", 1) for line in output.splitlines())}


def read_layer_numbers(path):
    """GDS layer number of each routing layer, from the drawing rows of the map."""
    numbers = {}
    for line in open(path):
        words = line.split()
        if len(words) == 4 and not line.startswith("#") and words[1].startswith("NET"):
            numbers[words[0]] = int(words[2])
    return numbers


def read_abstract(path, macro):
    """Size and {pin: [(layer, box)]} of the macro in a LEF file, in microns."""
    size = None
    pins = {}
    pin = layer = None
    inside = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", macro]:
            inside = True
        elif not inside:
            continue
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
        elif words[0] == "OBS":
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin:
            x0, y0, x1, y1 = map(float, words[1:5])
            pins[pin].append((layer, pya.DBox(x0, y0, x1, y1)))
        elif words[:2] == ["END", macro]:
            break
    if size is None or not pins:
        fail("no macro %s with pins in %s" % (macro, path))
    return size, pins


settings = read_settings(settings_file, ["design", "layer_map", "sram_lefs"])
design = settings["design"][0]
layers = read_layer_numbers(settings["layer_map"][0])
size, pins = read_abstract(lef_file, design)

layout = pya.Layout()
layout.read(gds_file)
faults = []

# ----------------------------------------------------------------------------
# Top cell and outline
# ----------------------------------------------------------------------------

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail("top cells are %s, not %s alone" % (tops, design))
top = layout.top_cell()
box = top.dbbox()
if (round(box.left, 3), round(box.bottom, 3)) != (0, 0) or (round(box.width(), 3), round(box.height(), 3)) != size:
    faults.append("outline %s differs from the abstract's %.3f x %.3f um" % (box, size[0], size[1]))

# ----------------------------------------------------------------------------
# Pin labels
# ----------------------------------------------------------------------------

# Every pin of the abstract needs its label on its own layer, inside one of
# its shapes, or the chip's LVS cannot find the port.
labels = {}
for layer_name, number in layers.items():
    index = layout.find_layer(number, LABEL_DATATYPE)
    if index is None:
        continue
    for shape in top.shapes(index).each(pya.Shapes.STexts):
        labels.setdefault(shape.text_string, []).append((layer_name, shape.dtext.trans.disp))
for pin, shapes in sorted(pins.items()):
    found = [(layer, point) for layer, point in labels.get(pin, [])
             if any(layer == shape_layer and shape_box.enlarged(0.001, 0.001).contains(pya.DPoint(point.x, point.y))
                    for shape_layer, shape_box in shapes)]
    if not found:
        faults.append("pin %s has no label on its shapes" % pin)
for name in sorted(set(labels) - set(pins)):
    faults.append("label %s names no pin of the abstract" % name)

# ----------------------------------------------------------------------------
# SRAM layouts and free layers
# ----------------------------------------------------------------------------

macros = [os.path.splitext(os.path.basename(path))[0] for path in settings["sram_lefs"]]
for macro in macros:
    cell = layout.cell(macro)
    if cell is None or cell.dbbox().empty():
        faults.append("SRAM %s has no layout in the GDS" % macro)

free_number = layers.get("TopMetal2")
if free_number is None:
    fail("the layer map has no TopMetal2")
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == free_number and not top.dbbox_per_layer(index).empty():
        faults.append("TopMetal2 (%d/%d) holds shapes, which the chip owns" % (info.layer, info.datatype))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

with open(report_file, "w") as report:
    report.write("gds       %s\n" % os.path.basename(gds_file))
    report.write("top       %s, %.3f x %.3f um\n" % (design, box.width(), box.height()))
    report.write("labels    %d of %d pins\n" % (len([pin for pin in pins if pin in labels]), len(pins)))
    report.write("srams     %s\n" % ", ".join(macros))
    report.write("\n%d faults\n" % len(faults))
    for fault in faults:
        report.write("  %s\n" % fault)
print("check_gds: %d faults" % len(faults))
for fault in faults[:20]:
    print("  " + fault)
sys.stdout.flush()
if faults:
    os._exit(1)
