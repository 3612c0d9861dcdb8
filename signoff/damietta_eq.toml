# ============================================================================
# damietta_eq.toml
# Sign-off configuration of the damietta_eq block
# ============================================================================

include = ["signoff/damietta_eq.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 3

# aclk is divided outside from the source of clk, edges aligned
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/flow/synth/damietta_eq.v"
def   = "build/flow/final/damietta_eq.def"
gds   = "build/flow/final/damietta_eq.gds"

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
# Faults of the project's own checks
# ----------------------------------------------------------------------------

# Each fault runs its check on the layout as built. The make commands keep
# the layout databases and the synthesized netlist as they are (-o), because
# a copied build need not keep its file times and would be rebuilt.

[[fault]]
name    = "schedule_read_before_write"
patch   = "tests/faults/schedule_read_before_write.patch"
command = "python3 scripts/gen_rls_schedule.py --check-only"
says    = "read before its write"
release = true

[[fault]]
name    = "check_flow_unconstrained_outputs"
patch   = "tests/faults/func_sdc_decision_outputs.patch"
command = "make -o build/flow/9_place.odb check-flow THREADS=4"
says    = "dec_valid"
needs   = ["build/flow/9_place.odb"]
release = true

[[fault]]
name    = "check_floorplan_pin_side"
build   = "python3 tests/faults/edit_def.py build/flow/9_place.def --move-pin 'smp_data[0]' 900000 100"
command = "make -o build/flow/9_place.odb check-floorplan"
says    = "FAIL pin sides (1 wrong: smp_data[0] on south)"
needs   = ["build/flow/9_place.def", "build/flow/1_floorplan.def", "build/flow/4_scan.def"]
release = true

[[fault]]
name    = "check_routed_columns_moved"
build   = "python3 tests/faults/edit_def.py build/flow/final/damietta_eq.def --shift 'u_acs.path_metric_q*' 4800"
command = "make -o build/flow/13_eco.odb check-routed"
says    = "FAIL register columns in routed DEF"
needs   = ["build/flow/9_place.def", "build/flow/1_floorplan.def", "build/flow/4_scan.def", "build/flow/final/damietta_eq.def"]
release = true

[[fault]]
name    = "placed_size_over_plan"
build   = "python3 tests/faults/edit_def.py build/flow/9_place.def --copy 'u_rls.*'"
command = "make -o build/flow/13_eco.odb -o build/flow/synth/damietta_eq.v placed-size"
says    = "cells in the placed DEF lie"
needs   = ["build/flow/9_place.def", "build/flow/final/damietta_eq.def", "build/flow/synth/damietta_eq.v"]
release = true

[[fault]]
name    = "clocks_without_trees"
build   = "cp build/flow/9_place.odb build/flow/13_eco.odb"
command = "make -o build/flow/13_eco.odb clocks THREADS=4"
says    = "tree drives"
needs   = ["build/flow/9_place.odb", "build/flow/13_eco.odb", "build/flow/final/damietta_eq_slow.spef", "build/flow/final/damietta_eq_fast.spef"]
release = true

[[fault]]
name    = "equiv_synth_register_tied"
build   = "python3 tests/faults/edit_netlist.py build/flow/synth/damietta_eq.v --instance 'u_axi_regs.rdata_q[0]' --tie D 0"
command = "make -o build/flow/synth/damietta_eq.v equiv-synth"
says    = "equivalence failed with exit 1"
needs   = ["build/flow/synth/damietta_eq.v", "build/flow/synth/stages"]
release = true

[[fault]]
name    = "equiv_place_register_tied"
build   = "make -o build/flow/9_place.odb placed-netlist && python3 tests/faults/edit_netlist.py build/checks/netlist/damietta_eq_place.v --instance 'u_axi_regs.rdata_q[0]' --tie D 0"
command = "make -o build/flow/9_place.odb -o build/flow/synth/damietta_eq.v equiv-place"
says    = "equivalence failed with exit 1"
needs   = ["build/flow/9_place.odb", "build/flow/synth/damietta_eq.v"]
release = true

[[fault]]
name    = "reset_sim_rtl_outputs_unreset"
patch   = "tests/faults/traceback_output_unreset.patch"
command = "make reset-sim-rtl"
says    = "RESET SIM FAIL"
release = true

[[fault]]
name    = "reset_sim_place_carrier_unreset"
build   = "make -o build/flow/9_place.odb placed-netlist && python3 tests/faults/edit_netlist.py build/checks/netlist/damietta_eq_place.v --instance 'u_traceback.dec_carrier[0]' --tie RESET_B 1"
command = "make -o build/flow/9_place.odb reset-sim-place"
says    = "RESET SIM FAIL"
needs   = ["build/flow/9_place.odb"]
release = true

[[fault]]
name    = "scan_sim_scan_enable_cut"
build   = "python3 tests/faults/edit_netlist.py build/flow/final/damietta_eq.v --instance 'u_traceback.dec_valid' --tie SCE 0"
command = "make scan-sim"
says    = "SCAN SIM FAIL"
needs   = ["build/flow/final/damietta_eq.v", "build/flow/reports/scan_chains.txt"]
release = true

# make echoes the check's own failure message with its recipe, so the
# fault is told by the status of the proof.
[[fault]]
name    = "schedule_age_read_age_three"
patch   = "tests/faults/schedule_age_three.patch"
command = "make schedule-age-proof"
says    = "status 'FAIL"
release = true

# test_mode is high in shift and in capture alike, so a scan enable moved to
# it still shifts the chains, and the fault shows only in capture.

[[fault]]
name    = "scan_sim_capture_enable_on_test_mode"
build   = "python3 tests/faults/edit_netlist.py build/flow/final/damietta_eq.v --instance 'u_traceback.dec_valid' --connect SCE test_mode"
command = "make scan-sim"
says    = "dec_valid$_DFFE_PN0P_): captured"
needs   = ["build/flow/final/damietta_eq.v", "build/flow/reports/scan_chains.txt"]
release = true

# A fault's copy of the checkout carries no parasitics of sign-off, so the
# check reads the router's extraction of the same layout there.
[[fault]]
name    = "scan_enable_timing_enable_on_test_mode"
build   = "python3 tests/faults/edit_netlist.py build/flow/final/damietta_eq.v --instance 'u_traceback.dec_valid' --connect SCE test_mode"
command = "mkdir -p build/checks/scan_enable/router/parasitics && ln -sfn ../../../../flow/final/damietta_eq_slow.spef build/checks/scan_enable/router/parasitics/slow_router.spef && ln -sfn ../../../../flow/final/damietta_eq_fast.spef build/checks/scan_enable/router/parasitics/fast_router.spef && make scan-enable-timing SIGNOFF_DIR=build/checks/scan_enable/router"
says    = "dec_valid$_DFFE_PN0P_/SCE"
needs   = ["build/flow/final/damietta_eq.v", "build/flow/final/damietta_eq_slow.spef", "build/flow/final/damietta_eq_fast.spef"]
release = true
