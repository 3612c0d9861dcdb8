# ============================================================================
# Makefile
# Build targets of damietta_eq
# ============================================================================

include tools/tools.mk

.DEFAULT_GOAL := place

TOP        := damietta_eq
THREADS    ?= 8
FLOW       ?= build/flow
RTL_FILES  ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC   := constraints/func.sdc
SHIFT_SDC  := constraints/shift.sdc
NETLIST    := $(FLOW)/synth/$(TOP).v
FLOW_HOME  ?= /opt/orfs/flow

export FLOW_HOME
export FLOW_DIR     = $(abspath $(FLOW))
export FLOW_NETLIST = $(abspath $(NETLIST))
export FLOW_SDC     = $(abspath $(FUNC_SDC))
export FLOW_THREADS = $(THREADS)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# The checkout is laid anew each session, so stages follow the checksums of
# their inputs instead of file times. A stamp is rewritten only when the sum
# changes.
define stamp
@mkdir -p $(dir $(1))
@sha256sum $(2) > $(1).new
@cmp -s $(1).new $(1) && rm -f $(1).new || mv $(1).new $(1)
endef

FORCE:
.PHONY: FORCE

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(FLOW)/synth.sum: FORCE
	$(call stamp,$@,$(RTL_FILES) tools/synth.tcl $(FUNC_SDC))

$(NETLIST): $(FLOW)/synth.sum
	$(call run_synthesis,$(TOP),$(RTL_FILES),$(FUNC_SDC),$(FLOW)/synth,$(THREADS))

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

COMMON_SCRIPTS := flow/settings.tcl flow/load.tcl flow/save.tcl $(FUNC_SDC)

# $(eval $(call layout_stage,STAGE,SCRIPT,PREVIOUS,EXTRA_INPUTS))
define layout_stage
$(FLOW)/$(1).sum: $(3) FORCE
	$$(call stamp,$$@,$(2) $(3) $(COMMON_SCRIPTS) $(4))

$(FLOW)/$(1).odb: $(FLOW)/$(1).sum
	$$(call run_layout,$(2),$(FLOW)/logs/$(1).log)
endef

$(eval $(call layout_stage,1_floorplan,flow/floorplan.tcl,$(NETLIST)))
$(eval $(call layout_stage,2_macros,flow/macros.tcl,$(FLOW)/1_floorplan.odb))
$(eval $(call layout_stage,3_pins,flow/pins.tcl,$(FLOW)/2_macros.odb))
$(eval $(call layout_stage,4_scan,flow/scan.tcl,$(FLOW)/3_pins.odb))
$(eval $(call layout_stage,5_pdn,flow/pdn.tcl,$(FLOW)/4_scan.odb))
$(eval $(call layout_stage,6_columns,flow/columns.tcl,$(FLOW)/5_pdn.odb,flow/register_columns.txt))
$(eval $(call layout_stage,7_global_place,flow/global_place.tcl,$(FLOW)/6_columns.odb))
$(eval $(call layout_stage,8_scan_chains,flow/scan_chains.tcl,$(FLOW)/7_global_place.odb))
$(eval $(call layout_stage,9_place,flow/place.tcl,$(FLOW)/8_scan_chains.odb,flow/buffer_trees.tcl))
$(eval $(call layout_stage,10_cts,flow/cts.tcl,$(FLOW)/9_place.odb,flow/clock_report.tcl))
$(eval $(call layout_stage,11_global_route,flow/global_route.tcl,$(FLOW)/10_cts.odb,flow/clock_report.tcl))
$(eval $(call layout_stage,12_route,flow/route.tcl,$(FLOW)/11_global_route.odb,flow/clock_report.tcl $(wildcard tools/hooks/*.tcl)))
$(eval $(call layout_stage,13_eco,flow/eco.tcl,$(FLOW)/12_route.odb,flow/clock_report.tcl))

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

FINAL := $(FLOW)/final/$(TOP)

$(FINAL).gds: $(FLOW)/13_eco.odb scripts/stream_gds.py flow/settings.tcl
	klayout -zz -r scripts/stream_gds.py -rd settings_file=flow/settings.tcl -rd def_file=$(FINAL).def \
		-rd gds_file=$@ > $(FLOW)/logs/stream.log 2>&1 || { tail -20 $(FLOW)/logs/stream.log; exit 1; }

# The feed points follow the routed straps. Sign-off includes the committed
# copy, so the rule rewrites it, and a changed copy shows in the checkout.
$(FLOW)/final/power_sources.toml: $(FLOW)/13_eco.odb scripts/power_sources.py
	python3 scripts/power_sources.py --def $(FINAL).def --out $@
	cmp -s $@ signoff/power_sources.toml || { cp $@ signoff/power_sources.toml; echo "signoff/power_sources.toml rewritten from the layout"; }

# Abstract and timing views, one session each
VIEW_CORNERS := slow typ fast
VIEW_THREADS := 4
VIEWS        := $(FINAL).lef $(VIEW_CORNERS:%=$(FINAL)_%.lib) $(FINAL)_func.sdc $(FINAL)_shift.sdc

$(FINAL).lef: $(FLOW)/13_eco.odb flow/views.tcl
	export VIEW=abstract FLOW_THREADS=$(VIEW_THREADS) && $(call run_layout,flow/views.tcl,$(FLOW)/logs/views_abstract.log)

$(FINAL)_%.lib: $(FLOW)/13_eco.odb flow/views.tcl
	export VIEW=$* FLOW_THREADS=$(VIEW_THREADS) && $(call run_layout,flow/views.tcl,$(FLOW)/logs/views_$*.log)

$(FINAL)_%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	cp $< $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# $(call run_check,SDC)
define run_check
export CHECK_STAGE=9_place CHECK_SDC=$(abspath $(1)) && $(call run_layout,flow/check.tcl,$(FLOW)/logs/check_$(notdir $(basename $(1))).log)
endef

check-flow: $(FLOW)/9_place.odb
	$(call run_check,$(FUNC_SDC))
	$(call run_check,$(SHIFT_SDC))

congestion: $(FLOW)/9_place.odb
	$(call run_layout,flow/congestion.tcl,$(FLOW)/logs/congestion.log)

picture: $(FLOW)/9_place.odb
	PICTURE_DEF=$(abspath $(FLOW)/9_place.def) PICTURE_PNG=$(abspath $(FLOW)/place.png) QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/picture.tcl > $(FLOW)/logs/picture.log 2>&1

$(FINAL).png: $(FLOW)/13_eco.odb flow/picture.tcl
	PICTURE_DEF=$(abspath $(FINAL).def) PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=640 QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/picture.tcl > $(FLOW)/logs/picture_final.log 2>&1

clocks: $(FLOW)/13_eco.odb
	$(call run_layout,flow/report_clocks.tcl,$(FLOW)/logs/clocks.log)

check-floorplan: $(FLOW)/9_place.odb
	python3 scripts/check_floorplan.py --flow $(FLOW) --settings flow/settings.tcl --def $(FLOW)/9_place.def

check-routed: $(FLOW)/13_eco.odb
	python3 scripts/check_floorplan.py --flow $(FLOW) --settings flow/settings.tcl --def $(FLOW)/9_place.def \
		--routed $(FINAL).def

# The layout holds far more cells than the specification's size, so this
# check fails until the design shrinks. Sign-off runs on past it.
SIZE_LIMIT := 31000

placed-size: $(FLOW)/13_eco.odb
	python3 scripts/check_size.py --settings flow/settings.tcl --limit $(SIZE_LIMIT) --report $(FLOW)/reports/placed_size.txt \
		--placed $(FLOW)/9_place.def --routed $(FINAL).def

.PHONY: check-routed placed-size

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

synth:     $(NETLIST)
floorplan: $(FLOW)/5_pdn.odb
place:     $(FLOW)/9_place.odb
cts:       $(FLOW)/10_cts.odb
route:     $(FLOW)/12_route.odb
eco:       $(FLOW)/13_eco.odb
gds:       $(FINAL).gds
finish:    $(FINAL).gds $(FINAL).png $(FLOW)/final/power_sources.toml
views:     $(VIEWS)
ci-flow:   check-flow check-floorplan

clean-flow:
	rm -rf $(FLOW)

.PHONY: synth floorplan place cts route eco gds finish views clocks ci-flow check-flow check-floorplan congestion picture clean-flow

# ----------------------------------------------------------------------------
# Verification and sign-off
# ----------------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/damietta_eq.toml

bench:
	tests/bench/run.sh

unit-tests:
	tests/unit/run.sh
	tests/unit_periphery/run.sh

model-tests:
	tests/model/run.sh

schedule:
	python3 scripts/gen_rls_schedule.py

ci:
	scripts/ci.sh

# The whole sign-off of a rebuilt layout, then the project's own checks.
# Each check runs even when sign-off or an earlier check fails, and the
# target fails at the end if any of them did.
PROJECT_CHECKS := check-flow check-routed placed-size clocks equiv reset-sim scan-sim

signoff: finish
	failed=; \
	signoff run $(SIGNOFF_CONFIG) || failed=" signoff"; \
	for check in $(PROJECT_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

.PHONY: bench unit-tests model-tests schedule ci signoff
include tests/checks.mk
