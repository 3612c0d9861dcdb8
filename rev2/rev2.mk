# ============================================================================
# rev2.mk
# Revision 2: register clock gates, patched copy and layout
# ============================================================================

# The revision's source is ECO 1's patched source with three more patches:
# the completion mend, which changes function, the clock gates, which change
# none, and the revision's bench. Its layout is the main flow's layout of
# ECO 1's source with the clock gates alone, which release 2.1 signed off,
# and the mend is an ECO stage on that routed database. Every check of a
# layout then runs on the ECO's database through a second make.
REV2          := build/rev2
REV2_MENDED   := $(REV2)/mended
REV2_GATED    := $(REV2)/gated
REV2_SOURCE   := $(REV2)/source
REV2_FLOW     := $(REV2)/flow
REV2_LAYOUT   := $(REV2)/layout
REV2_ECO      := $(REV2)/eco
REV2_NAME     := damietta_eq-rev2
REV2_CONFIG   := signoff/damietta_eq_rev2.toml
REV2_MEND     := rev2/completion.patch
REV2_PATCHES  := rev2/rtl.patch
REV2_BENCH    := rev2/bench.patch
REV2_RTL      := $(patsubst rtl/%,$(REV2_SOURCE)/rtl/%,$(DESIGN_RTL))
REV2_NETLIST  := $(REV2_FLOW)/synth/$(TOP).v
MENDED_RTL     := $(patsubst rtl/%,$(REV2_MENDED)/rtl/%,$(DESIGN_RTL))
MENDED_NETLIST := $(REV2_MENDED)/synth/$(TOP).v
GATED_RTL      := $(patsubst rtl/%,$(REV2_GATED)/rtl/%,$(DESIGN_RTL))
GATED_NETLIST  := $(REV2_LAYOUT)/synth/$(TOP).v

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

# $(call patched_copy,FOLDER,FROM,PATCHES)
define patched_copy
$(1).sum: $(2)/applied FORCE
	$$(call stamp,$$@,$(3) $(2)/../$(notdir $(2)).sum)

$(1)/applied: $(1).sum
	rm -rf $(1)
	mkdir -p $(1)
	cp -r $(2)/. $(1)/
	rm -f $(1)/applied
	for patch in $(3); do patch -p1 -s -d $(1) < $$$$patch || exit 1; done
	touch $$@
endef

$(eval $(call patched_copy,$(REV2_MENDED),$(ECO_SOURCE),$(REV2_MEND)))
$(eval $(call patched_copy,$(REV2_GATED),$(ECO_SOURCE),$(REV2_PATCHES)))
$(eval $(call patched_copy,$(REV2_SOURCE),$(REV2_MENDED),$(REV2_PATCHES) $(REV2_BENCH)))

rev2-source: $(REV2_SOURCE)/applied

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The main flow with the revision's folders. FLOW_LAYOUT tells the flow's
# settings which layout they serve, and the pins are those of ECO 1's routed
# layout, which is built first.
REV2_FLOW_VARIABLES = FLOW_LAYOUT=rev2 FLOW_PIN_SOURCE=$(abspath $(ECO_FINAL).def) UTILIZATION_FLOW=$(FLOW) \
	SIGNOFF_CONFIG=$(REV2_CONFIG) SIGNOFF_DIR=build/signoff/$(REV2_NAME) HANDOFF=build/handoff/$(REV2_NAME) \
	CHECKS=$(REV2)/checks SIGNOFF_FAILED=$(REV2)/signoff_failed.txt \
	RESET_SIM_TB=$(REV2_SOURCE)/tests/reset_sim/reset_sim_tb.sv FORMAL=$(REV2)/formal FORMAL_RTL=$(REV2_SOURCE)/rtl \
	SIZE_PLAN_TITLE="Planned size of revision 2" PROJECT_CHECKS="$(PROJECT_CHECKS) equiv-revision"

REV2_LAYOUT_MAKE = $(MAKE) FLOW=$(REV2_LAYOUT) NETLIST=$(GATED_NETLIST) RTL_FILES="$(GATED_RTL)" $(REV2_FLOW_VARIABLES)
REV2_FLOW_MAKE   = $(MAKE) FLOW=$(REV2_FLOW) NETLIST=$(REV2_NETLIST) RTL_FILES="$(REV2_RTL)" $(REV2_FLOW_VARIABLES)

rev2-layout: $(REV2_GATED)/applied $(ECO_FLOW)/1_eco.odb
	$(REV2_LAYOUT_MAKE) eco

rev2-netlist: $(REV2_SOURCE)/applied
	$(REV2_FLOW_MAKE) $(REV2_NETLIST)

# CI takes the revision's own netlist through placement with the main flow,
# proves it equal to the RTL and to ECO 1's with the mend, and runs early
# sign-off on it.
rev2-ci-flow: $(REV2_SOURCE)/applied $(ECO_FLOW)/1_eco.odb
	$(REV2_FLOW_MAKE) ci-flow

rev2-ci-equiv: $(REV2_SOURCE)/applied $(ECO_FLOW)/1_eco.odb
	$(REV2_FLOW_MAKE) equiv equiv-revision

# ----------------------------------------------------------------------------
# Completion mend on the routed layout
# ----------------------------------------------------------------------------

$(REV2_ECO)/cones.sum: rev2-layout rev2-netlist FORCE
	$(call stamp,$@,$(GATED_NETLIST) $(REV2_NETLIST) scripts/eco_cones.py)

$(REV2_ECO)/cones.tcl: $(REV2_ECO)/cones.sum
	python3 scripts/eco_cones.py --old $(GATED_NETLIST) --new $(REV2_NETLIST) --liberty $(ECO_LIBERTY) \
		--prefix rev2_mend --tcl $@.new --report $(REV2_ECO)/cones.txt
	mv $@.new $@

REV2_ECO_INPUTS := $(REV2_LAYOUT)/final/$(TOP).odb $(REV2_ECO)/cones.tcl eco/layout.tcl $(COMMON_SCRIPTS) \
	flow/clock_report.tcl flow/overflow.tcl $(wildcard tools/hooks/*.tcl)

$(REV2_ECO)/1_eco.sum: $(REV2_ECO)/cones.tcl FORCE
	$(call stamp,$@,$(REV2_ECO_INPUTS))

# The checks read a placed and a routed database by the stage names of the
# main flow. Both are the ECO's, and the floorplan and scan stages and the
# register sites are the layout's.
$(REV2_ECO)/1_eco.odb: $(REV2_ECO)/1_eco.sum
	cp $(REV2_LAYOUT)/final/$(TOP).odb $(REV2_ECO)/0_start.odb
	export FLOW_DIR=$(abspath $(REV2_ECO)) FLOW_NETLIST=$(abspath $(REV2_NETLIST)) FLOW_SCRIPTS=$(abspath flow) \
		FLOW_LAYOUT=rev2 ECO_CONES=$(abspath $(REV2_ECO)/cones.tcl) && \
		$(call run_layout,eco/layout.tcl,$(REV2_ECO)/logs/1_eco.log)
	ln -sfn 1_eco.odb $(REV2_ECO)/13_eco.odb
	ln -sfn 1_eco.odb $(REV2_ECO)/9_place.odb
	ln -sfn final/$(TOP).def $(REV2_ECO)/9_place.def
	cp $(REV2_LAYOUT)/1_floorplan.def $(REV2_LAYOUT)/4_scan.def $(REV2_ECO)/
	cp $(REV2_LAYOUT)/reports/register_columns.tsv $(REV2_LAYOUT)/reports/register_columns.txt \
		$(REV2_LAYOUT)/reports/gate_copies.txt $(REV2_ECO)/reports/

rev2-eco-layout: $(REV2_ECO)/1_eco.odb

# ----------------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------------

# The frozen rules with the ECO's folders. The layout files are taken as the
# ECO stage wrote them and never remade from the flow's stages. The placed
# netlist of the checks is the routed one, which holds the gate copies.
REV2_MAKE = $(MAKE) FLOW=$(REV2_ECO) NETLIST=$(REV2_NETLIST) RTL_FILES="$(REV2_RTL)" $(REV2_FLOW_VARIABLES) LAYOUT_BUILT=yes \
	EQUIV_PLACE_JOB=equiv_netlists_copies.yaml

rev2-%: rev2-eco-layout
	$(REV2_MAKE) $*

.PHONY: rev2-source rev2-layout rev2-netlist rev2-ci-flow rev2-ci-equiv rev2-eco-layout

# ----------------------------------------------------------------------------
# Equivalence with ECO 1
# ----------------------------------------------------------------------------

# The revision's netlist is proved equal, register by register, to the
# netlist of ECO 1's RTL with the completion mend, each clock gate of the
# revision taken as the load enable of its registers. With each netlist
# proved equal to its own RTL, the revision's RTL is ECO 1's with the mend
# and nothing else of function. The mended copy is synthesized with the
# settings of every layout.
ifneq ($(NETLIST),$(MENDED_NETLIST))
$(REV2_MENDED)/synth.sum: $(REV2_MENDED)/applied FORCE
	$(call stamp,$@,$(MENDED_RTL) tools/synth.tcl $(FUNC_SDC))

$(MENDED_NETLIST): $(REV2_MENDED)/synth.sum
	$(call run_synthesis,$(TOP),$(MENDED_RTL),$(FUNC_SDC),$(REV2_MENDED)/synth,$(THREADS))
endif

REV2_EQUIV := $(REV2)/equiv

equiv-revision: $(MENDED_NETLIST) $(NETLIST) tests/equiv/drop_ports.py
	rm -rf $(REV2_EQUIV)
	mkdir -p $(REV2_EQUIV)/in
	python3 tests/equiv/drop_ports.py --top $(TOP) $(addprefix --port ,$(EQUIV_REMOVED)) $(MENDED_NETLIST) $(REV2_EQUIV)/in/golden.v
	python3 tests/equiv/drop_ports.py --top $(TOP) $(addprefix --port ,$(EQUIV_REMOVED)) $(NETLIST) $(REV2_EQUIV)/in/netlist.v
	$(call write_equivalence_job,equiv_revision.yaml,$(REV2_EQUIV)/job.yaml,$(TOP),$(CHECK_LIBS),$(EQUIV_CLOCKS),$(EQUIV_CONSTANTS),$(CHECK_THREADS),$(EQUIV_BUDGET_S))
	$(call run_equivalence,$(REV2_EQUIV),$(EQUIV_BUDGET_S))

.PHONY: equiv-revision

# ----------------------------------------------------------------------------
# Power estimate
# ----------------------------------------------------------------------------

# Load rates of the register groups over the workload, and the saving that a
# clock gate on each would give, from a sign-off run's power of each
# instance. The ECO 1 layout's run gives the estimate before the change, the
# revision's own run the figures after it.
POWER_DIR     := build/power
POWER_LAYOUT  ?= eco1
POWER_NETLIST  = $(if $(filter rev2,$(POWER_LAYOUT)),$(REV2_ECO),$(ECO_FLOW))/final/$(TOP).v
POWER_SIGNOFF  = build/signoff/$(if $(filter rev2,$(POWER_LAYOUT)),$(REV2_NAME),$(ECO_NAME))

$(POWER_DIR)/load_rates.tsv: scripts/load_rates.py tests/power/register_groups.txt $(ECO_SOURCE)/applied
	python3 scripts/load_rates.py --groups tests/power/register_groups.txt --design eco/design.json --out $(POWER_DIR)

power-breakdown: $(POWER_DIR)/load_rates.tsv scripts/power_breakdown.py tests/power/gate_groups.txt
	python3 scripts/power_breakdown.py --netlist $(POWER_NETLIST) --instances $(POWER_SIGNOFF)/power/instances.tsv \
		--activity $(POWER_SIGNOFF)/activity/activity.tcl --groups tests/power/gate_groups.txt \
		--rates $(POWER_DIR)/load_rates.tsv --out $(POWER_DIR)/breakdown_$(POWER_LAYOUT).txt

.PHONY: power-breakdown
