# ============================================================================
# stream_gds.py
# Routed DEF to GDS with cell and SRAM layouts
# ============================================================================
#
# klayout -zz -r scripts/stream_gds.py -rd settings_file=flow/settings.tcl
#     -rd def_file=ROUTED.def -rd gds_file=OUT.gds

import os
import re
import subprocess
import sys

import pya

PIN_DATATYPE = 2
DRAWING_DATATYPE = 0

# Leaf cells of the kit's SRAM layouts that are drawn empty
EMPTY_ALLOWED = re.compile(r"^RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?$")


# KLayout ends a script's sys.exit with status 0, so a failure leaves at once
# with status 1.
def fail(message):
    sys.stderr.write("stream: %s\n" % message)
    sys.stderr.flush()
    os._exit(1)


def read_settings(path, names):
    script = "source {%s}\n" % path
    script += "foreach name {%s} { puts \"$name\\t[join [set $name] { }]\" }\n" % " ".join(names)
    environment = dict(os.environ, FLOW_DIR="unused", FLOW_NETLIST="unused", FLOW_SDC="unused")
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    output = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            env=environment, check=True).stdout
    settings = {}
    for line in output.splitlines():
        name, value = line.split("\t", 1)
        settings[name] = value.split()
    return settings


settings = read_settings(settings_file, ["design", "tech_lef", "cell_lef", "sram_lefs", "cell_gds", "sram_gds", "layer_map"])

for path in settings["sram_gds"] + settings["cell_gds"]:
    if not os.path.exists(path):
        fail("missing layout %s" % path)

# ----------------------------------------------------------------------------
# DEF with the cells' own layouts
# ----------------------------------------------------------------------------

# The LEF files are given by absolute path, since a technology file would
# look for them beside the DEF and drop the vias with only a warning.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = settings["layer_map"][0]
lefdef.read_lef_with_def = False
lefdef.lef_files = settings["tech_lef"] + settings["cell_lef"] + settings["sram_lefs"]
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = settings["cell_gds"] + settings["sram_gds"]

layout = pya.Layout()
layout.read(def_file, options)

top = layout.top_cells()
top = [cell for cell in top if cell.name == settings["design"][0]]
if len(top) != 1:
    fail("no single top cell %s" % settings["design"][0])
top = top[0]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The kit's decks read pin shapes on datatype 2 with their labels on 25, and
# the metal itself on datatype 0. Every pin shape of the top is put on the
# drawing layer too, so that the metal is whole under the pin.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    drawing = layout.layer(info.layer, DRAWING_DATATYPE)
    region = pya.Region(top.shapes(index))
    if region.is_empty():
        continue
    top.shapes(drawing).insert(region)
    copied += region.count()

# ----------------------------------------------------------------------------
# Check and write
# ----------------------------------------------------------------------------

empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.name != top.name and not EMPTY_ALLOWED.match(cell.name)]
if empty:
    fail("cells without layout: %s" % " ".join(sorted(empty)[:20]))

for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        layout.delete_cell_rec(cell.cell_index())

layout.write(gds_file)
print("stream: %d cells, %d pin shapes copied to drawing, wrote %s" % (layout.cells(), copied, gds_file))
