# ============================================================================
# eco.mk
# ECO 1: patched copy, synthesis and layout stage
# ============================================================================

# The frozen design stays as it is. The patches apply to a copy, the copy is
# synthesized with the frozen settings, and the layout stage edits the
# signed-off routed database. Every check of a layout then runs on the ECO
# layout through a second make with the ECO's folders.
ECO         := build/eco1
ECO_SOURCE  := $(ECO)/source
ECO_FLOW    := $(ECO)/flow
ECO_NAME    := damietta_eq-eco1
ECO_CONFIG  := signoff/damietta_eq_eco1.toml
ECO_PATCHES := eco/rtl.patch eco/bench.patch eco/model.patch eco/bench_spec.patch
ECO_RTL     := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(DESIGN_RTL))
ECO_NETLIST := $(ECO_FLOW)/synth/$(TOP).v
ECO_FINAL   := $(ECO_FLOW)/final/$(TOP)
ECO_COPIED  := rtl tb model tests/unit_periphery tests/reset_sim

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------

$(ECO)/source.sum: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(foreach folder,$(ECO_COPIED),$(sort $(wildcard $(folder)/*))))

$(ECO_SOURCE)/applied: $(ECO)/source.sum
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/tests
	for folder in $(ECO_COPIED); do mkdir -p $(ECO_SOURCE)/$$(dirname $$folder) && cp -r $$folder $(ECO_SOURCE)/$$folder || exit 1; done
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	touch $@

eco-source: $(ECO_SOURCE)/applied

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The second make of the checks names this netlist as its own, whose rules
# then stand in the Makefile.
ifneq ($(NETLIST),$(ECO_NETLIST))
$(ECO_FLOW)/synth.sum: $(ECO_SOURCE)/applied FORCE
	$(call stamp,$@,$(ECO_RTL) tools/synth.tcl $(FUNC_SDC))

$(ECO_NETLIST): $(ECO_FLOW)/synth.sum
	$(call run_synthesis,$(TOP),$(ECO_RTL),$(FUNC_SDC),$(ECO_FLOW)/synth,$(THREADS))
endif

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------

ECO_LIBERTY = $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(SRAM_MACROS),$(call sram_liberty,$(macro)))

$(ECO_FLOW)/cones.tcl: $(NETLIST) $(ECO_NETLIST) scripts/eco_cones.py
	python3 scripts/eco_cones.py --old $(NETLIST) --new $(ECO_NETLIST) --liberty $(ECO_LIBERTY) \
		--tcl $@.new --report $(ECO_FLOW)/cones.txt
	mv $@.new $@

# ----------------------------------------------------------------------------
# Layout stage
# ----------------------------------------------------------------------------

# The start is the signed-off routed database of the frozen layout.
$(ECO_FLOW)/0_start.odb: $(FLOW)/13_eco.odb
	@mkdir -p $(dir $@)
	cp $(FLOW)/final/$(TOP).odb $@

ECO_LAYOUT_INPUTS := $(ECO_FLOW)/0_start.odb $(ECO_FLOW)/cones.tcl eco/layout.tcl $(COMMON_SCRIPTS) \
	flow/clock_report.tcl flow/overflow.tcl $(wildcard tools/hooks/*.tcl)

$(ECO_FLOW)/1_eco.sum: $(ECO_LAYOUT_INPUTS) FORCE
	$(call stamp,$@,$(ECO_LAYOUT_INPUTS))

# The checks of the frozen flow read a placed and a routed database by the
# stage names of that flow. Both are the ECO layout here, and the floorplan
# and scan stages and the register sites are the start's.
$(ECO_FLOW)/1_eco.odb: $(ECO_FLOW)/1_eco.sum
	export FLOW_DIR=$(abspath $(ECO_FLOW)) FLOW_NETLIST=$(abspath $(ECO_NETLIST)) FLOW_SCRIPTS=$(abspath flow) \
		ECO_CONES=$(abspath $(ECO_FLOW)/cones.tcl) && \
		$(call run_layout,eco/layout.tcl,$(ECO_FLOW)/logs/1_eco.log)
	ln -sfn 1_eco.odb $(ECO_FLOW)/13_eco.odb
	ln -sfn 1_eco.odb $(ECO_FLOW)/9_place.odb
	ln -sfn final/$(TOP).def $(ECO_FLOW)/9_place.def
	cp $(FLOW)/1_floorplan.def $(FLOW)/4_scan.def $(ECO_FLOW)/
	cp $(FLOW)/reports/register_columns.tsv $(FLOW)/reports/register_columns.txt $(ECO_FLOW)/reports/

eco-layout: $(ECO_FLOW)/1_eco.odb

# ----------------------------------------------------------------------------
# Checks and sign-off of the ECO layout
# ----------------------------------------------------------------------------

# The frozen rules, with the ECO's folders. The layout files are taken as
# the ECO stage wrote them and never remade from the frozen stages.
ECO_MAKE = $(MAKE) FLOW=$(ECO_FLOW) NETLIST=$(ECO_NETLIST) RTL_FILES="$(ECO_RTL)" \
	SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_DIR=build/signoff/$(ECO_NAME) HANDOFF=build/handoff/$(ECO_NAME) \
	CHECKS=$(ECO)/checks SIGNOFF_FAILED=$(ECO)/signoff_failed.txt RESET_SIM_TB=$(ECO_SOURCE)/tests/reset_sim/reset_sim_tb.sv \
	FORMAL=$(ECO)/formal FORMAL_RTL=$(ECO_SOURCE)/rtl SIZE_PLAN_TITLE="Planned size of ECO 1" LAYOUT_BUILT=yes

eco-%: eco-layout
	$(ECO_MAKE) $*

.PHONY: eco-source eco-layout
