# ============================================================================
# rev2.mk
# Revision 2: register clock gates, patched copy and layout
# ============================================================================

# The revision patches a copy of ECO 1's patched source in two steps and is
# laid out by the main flow from synthesis on, in its own folders. The first
# step is the completion mend alone, which changes function. The second adds
# the clock gates and the revision's bench, and changes none. Every check of
# a layout then runs on the revision through a second make with its folders.
REV2          := build/rev2
REV2_MENDED   := $(REV2)/mended
REV2_SOURCE   := $(REV2)/source
REV2_FLOW     := $(REV2)/flow
REV2_NAME     := damietta_eq-rev2
REV2_CONFIG   := signoff/damietta_eq_rev2.toml
REV2_MEND     := rev2/completion.patch
REV2_PATCHES  := rev2/rtl.patch
REV2_RTL      := $(patsubst rtl/%,$(REV2_SOURCE)/rtl/%,$(DESIGN_RTL))
REV2_NETLIST  := $(REV2_FLOW)/synth/$(TOP).v
MENDED_RTL     := $(patsubst rtl/%,$(REV2_MENDED)/rtl/%,$(DESIGN_RTL))
MENDED_NETLIST := $(REV2_MENDED)/synth/$(TOP).v

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------

$(REV2)/mended.sum: $(ECO_SOURCE)/applied FORCE
	$(call stamp,$@,$(REV2_MEND) $(ECO)/source.sum)

$(REV2_MENDED)/applied: $(REV2)/mended.sum
	rm -rf $(REV2_MENDED)
	mkdir -p $(REV2_MENDED)
	cp -r $(ECO_SOURCE)/. $(REV2_MENDED)/
	rm -f $(REV2_MENDED)/applied
	patch -p1 -s -d $(REV2_MENDED) < $(REV2_MEND)
	touch $@

$(REV2)/source.sum: $(REV2_MENDED)/applied FORCE
	$(call stamp,$@,$(REV2_PATCHES) $(REV2)/mended.sum)

$(REV2_SOURCE)/applied: $(REV2)/source.sum
	rm -rf $(REV2_SOURCE)
	mkdir -p $(REV2_SOURCE)
	cp -r $(REV2_MENDED)/. $(REV2_SOURCE)/
	rm -f $(REV2_SOURCE)/applied
	for patch in $(REV2_PATCHES); do patch -p1 -s -d $(REV2_SOURCE) < $$patch || exit 1; done
	touch $@

rev2-source: $(REV2_SOURCE)/applied

# ----------------------------------------------------------------------------
# Layout and checks
# ----------------------------------------------------------------------------

# The frozen rules with the revision's folders. FLOW_LAYOUT tells the flow's
# settings which layout they serve.
REV2_MAKE = $(MAKE) FLOW=$(REV2_FLOW) NETLIST=$(REV2_NETLIST) RTL_FILES="$(REV2_RTL)" \
	SIGNOFF_CONFIG=$(REV2_CONFIG) SIGNOFF_DIR=build/signoff/$(REV2_NAME) HANDOFF=build/handoff/$(REV2_NAME) \
	CHECKS=$(REV2)/checks SIGNOFF_FAILED=$(REV2)/signoff_failed.txt \
	RESET_SIM_TB=$(REV2_SOURCE)/tests/reset_sim/reset_sim_tb.sv FORMAL=$(REV2)/formal FORMAL_RTL=$(REV2_SOURCE)/rtl \
	SIZE_PLAN_TITLE="Planned size of revision 2" PROJECT_CHECKS="$(PROJECT_CHECKS) equiv-revision" FLOW_LAYOUT=rev2 \
	FLOW_PIN_SOURCE=$(abspath $(ECO_FINAL).def) UTILIZATION_FLOW=$(FLOW)

# The pins are those of ECO 1's routed layout, which is built first.
rev2-%: rev2-source $(ECO_FLOW)/1_eco.odb
	$(REV2_MAKE) $*

.PHONY: rev2-source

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

equiv-revision: $(MENDED_NETLIST) $(REV2_NETLIST) tests/equiv/drop_ports.py
	rm -rf $(REV2_EQUIV)
	mkdir -p $(REV2_EQUIV)/in
	python3 tests/equiv/drop_ports.py --top $(TOP) $(addprefix --port ,$(EQUIV_REMOVED)) $(MENDED_NETLIST) $(REV2_EQUIV)/in/golden.v
	python3 tests/equiv/drop_ports.py --top $(TOP) $(addprefix --port ,$(EQUIV_REMOVED)) $(REV2_NETLIST) $(REV2_EQUIV)/in/netlist.v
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
POWER_NETLIST  = $(if $(filter rev2,$(POWER_LAYOUT)),$(REV2_FLOW),$(ECO_FLOW))/final/$(TOP).v
POWER_SIGNOFF  = build/signoff/$(if $(filter rev2,$(POWER_LAYOUT)),$(REV2_NAME),$(ECO_NAME))

$(POWER_DIR)/load_rates.tsv: scripts/load_rates.py tests/power/register_groups.txt $(ECO_SOURCE)/applied
	python3 scripts/load_rates.py --groups tests/power/register_groups.txt --design eco/design.json --out $(POWER_DIR)

power-breakdown: $(POWER_DIR)/load_rates.tsv scripts/power_breakdown.py tests/power/gate_groups.txt
	python3 scripts/power_breakdown.py --netlist $(POWER_NETLIST) --instances $(POWER_SIGNOFF)/power/instances.tsv \
		--activity $(POWER_SIGNOFF)/activity/activity.tcl --groups tests/power/gate_groups.txt \
		--rates $(POWER_DIR)/load_rates.tsv --out $(POWER_DIR)/breakdown_$(POWER_LAYOUT).txt

.PHONY: power-breakdown
