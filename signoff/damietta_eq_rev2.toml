# ============================================================================
# damietta_eq_rev2.toml
# Sign-off configuration of revision 2 of damietta_eq
# ============================================================================

include  = ["signoff/damietta_eq.limits.toml", "signoff/power_sources.toml"]
name     = "damietta_eq-rev2"
design   = "rev2/design.json"
patience = 3

# aclk is divided outside from the source of clk, edges aligned
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/rev2/flow/synth/damietta_eq.v"
def   = "build/rev2/eco/final/damietta_eq.def"
gds   = "build/rev2/eco/final/damietta_eq.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# ----------------------------------------------------------------------------
# Clocks and crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "outside reset pins, synchronized on assertion and release in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "aresetn"]
modes  = ["shift"]
reason = "test_mode routes the reset pins around the synchronizers for scan control"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY (interface, section 1.3)"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "byte-address bits 1:0 are ignored and write-data bits 31:26 lie outside every register field (interface, section 2)"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The revision is a new layout from synthesis on, inside the outline and
# pins of ECO 1.
[frozen]
start  = "build/eco1/flow/final/damietta_eq.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "revision 2 changes register clocking and the completion bits' crossing, inside the outline, pins and pin order of ECO 1"

# ----------------------------------------------------------------------------
# Goals of the revision
# ----------------------------------------------------------------------------

# Power at the workload, from the estimate made before the RTL change
[[goal]]
figure = "power_mw"
max    = 33.1

# At most 2% above ECO 1's 932,369 um2
[[goal]]
figure = "cell_area_um2"
max    = 951016
