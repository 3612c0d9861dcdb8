# ============================================================================
# damietta_eq_eco1.toml
# Sign-off configuration of ECO 1 on damietta_eq
# ============================================================================

include  = ["signoff/damietta_eq.limits.toml", "signoff/power_sources.toml"]
name     = "damietta_eq-eco1"
design   = "eco/design.json"
patience = 3

# aclk is divided outside from the source of clk, edges aligned
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/eco1/flow/synth/damietta_eq.v"
def   = "build/eco1/flow/final/damietta_eq.def"
gds   = "build/eco1/flow/final/damietta_eq.gds"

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

[frozen]
start = "build/flow/final/damietta_eq.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# The removed cells are the old cones of the changed register inputs, as the
# ECO stage lists them (reports/eco_cells.txt). The added registers join the
# aclk and clk trees, and where no leaf in reach has room under the fanout
# limit of 8, leaf buffers join the branch nets above those leaves.
except = [
    "u_axi_regs.carrier_enable_q*", "u_axi_regs.carrier_seen_q*", "u_axi_regs.carrier_status_q*",
    "u_traceback.carrier_done*", "eco1_clock_leaf_*",
    "rebuffer86887", "remap87441", "u_axi_regs._1554_", "u_axi_regs._1555_",
    "u_axi_regs._1556_", "u_axi_regs._1565_", "u_axi_regs._1573_",
    "u_axi_regs._1585_", "u_axi_regs._1586_", "u_axi_regs._1588_",
    "u_axi_regs._1589_", "u_axi_regs._1590_", "u_axi_regs._1591_",
    "u_axi_regs._1592_", "u_axi_regs._1593_", "u_axi_regs._1594_",
    "u_axi_regs._1595_", "u_axi_regs._1597_", "u_axi_regs._1598_",
    "u_axi_regs._1599_", "u_axi_regs._1600_", "u_axi_regs._1601_",
    "u_axi_regs._1605_", "u_axi_regs._1610_", "u_axi_regs._1611_",
    "u_axi_regs._1677_", "u_axi_regs._1678_", "u_axi_regs._1679_",
    "u_axi_regs._1680_", "u_axi_regs._1681_", "u_axi_regs._1682_",
    "u_axi_regs._1683_", "u_axi_regs._1684_", "u_axi_regs._1685_",
    "u_axi_regs._1686_", "u_axi_regs._1688_", "u_axi_regs._1689_",
    "u_axi_regs._1690_", "u_axi_regs._1691_", "u_axi_regs._1694_",
    "u_axi_regs._1697_", "u_axi_regs._1698_", "u_axi_regs._1699_",
    "u_axi_regs._1700_", "u_axi_regs._1701_", "u_axi_regs._1702_",
    "u_axi_regs._1703_", "u_axi_regs._1704_", "u_axi_regs._1705_",
    "u_axi_regs._1706_", "u_axi_regs._1707_", "u_axi_regs._1708_",
    "u_axi_regs._1710_", "u_axi_regs._1711_", "u_axi_regs._1712_",
    "u_axi_regs._1713_", "u_axi_regs._1714_", "u_axi_regs._1715_",
    "u_axi_regs._1716_", "u_axi_regs._1717_", "u_axi_regs._1718_",
    "u_axi_regs._1719_", "u_axi_regs._1886_", "u_rls._23095_",
    "u_rls._23096_"
]
reason = "ECO 1 adds the completion registers of each carrier and their clock leaves, and removes the old cones of the registers that it changes"

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# About twice the estimates of the ECO's run record

[[goal]]
figure = "cells_added"
max    = 460

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1100

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------

# The patch is written against the ECO copy of the RTL, so the build remakes
# the copy and applies it there. Sign-off's bench check then runs the ECO
# testbench on it.

[[fault]]
name    = "bench_control_irq_one_cycle_late"
build   = "make eco-source && patch -p1 -s --forward -d build/eco1/source < tests/faults/irq_one_cycle_late.patch"
fails   = "bench:run/test=control"
release = true
