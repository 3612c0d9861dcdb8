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
# The frozen RTL, from which the patched copies are named in every make
DESIGN_RTL := $(sort $(wildcard rtl/*.sv))
FUNC_SDC   := constraints/func.sdc
SHIFT_SDC  := constraints/shift.sdc
CAPTURE_SDC := constraints/capture.sdc
NETLIST    := $(FLOW)/synth/$(TOP).v
FLOW_HOME  ?= /opt/orfs/flow

export FLOW_HOME
export FLOW_DIR     = $(abspath $(FLOW))
export FLOW_NETLIST = $(abspath $(NETLIST))
export FLOW_SDC     = $(abspath $(FUNC_SDC))
export FLOW_THREADS = $(THREADS)
export FLOW_LAYOUT  ?= frozen
export FLOW_PIN_SOURCE ?=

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

# A second make that judges a layout built elsewhere (LAYOUT_BUILT=yes, as
# the ECO's checks run) takes the netlist and the stage databases as they
# stand. Sub-makes inherit the variable, where they would not inherit -o.
ifndef LAYOUT_BUILT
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
$(eval $(call layout_stage,9_place,flow/place.tcl,$(FLOW)/8_scan_chains.odb,flow/buffer_trees.tcl flow/tie_cells.tcl))
$(eval $(call layout_stage,10_cts,flow/cts.tcl,$(FLOW)/9_place.odb,flow/clock_report.tcl flow/sram_clock.tcl flow/gate_copies.tcl $(wildcard tools/hooks/*.tcl)))
$(eval $(call layout_stage,11_global_route,flow/global_route.tcl,$(FLOW)/10_cts.odb,flow/clock_report.tcl flow/overflow.tcl))
$(eval $(call layout_stage,12_route,flow/route.tcl,$(FLOW)/11_global_route.odb,flow/clock_report.tcl $(wildcard tools/hooks/*.tcl)))
$(eval $(call layout_stage,13_eco,flow/eco.tcl,$(FLOW)/12_route.odb,flow/clock_report.tcl flow/clock_skew.tcl flow/overflow.tcl $(wildcard tools/hooks/*.tcl)))
endif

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

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Every view is written from the routed DEF and the extraction that sign-off
# judged, so the sign-off run comes first. Each timing view has a session of
# its own.
SIGNOFF_DIR   := build/signoff/$(TOP)
VIEW_DIR      := $(FLOW)/views
VIEW_THREADS  := 4
FUNC_CORNERS  := slow typ fast
SHIFT_CORNERS := slow fast
VIEW_TIMINGS  := $(FUNC_CORNERS:%=func_%) $(SHIFT_CORNERS:%=shift_%)
SDC_CORNERS   := slow typ fast
SDC_TIMINGS   := $(SDC_CORNERS:%=func_%) $(SDC_CORNERS:%=shift_%)

VIEW_LEF      := $(VIEW_DIR)/$(TOP).lef
VIEW_NETLISTS := $(VIEW_DIR)/$(TOP).v $(VIEW_DIR)/$(TOP)_pg.v
VIEW_LIBS     := $(VIEW_TIMINGS:%=$(VIEW_DIR)/$(TOP)_%.lib)
VIEW_SDCS     := $(SDC_TIMINGS:%=$(VIEW_DIR)/$(TOP)_%.sdc)
VIEWS         := $(VIEW_LEF) $(VIEW_NETLISTS) $(VIEW_LIBS) $(VIEW_SDCS)

VIEW_ENV = VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_DEF=$(abspath $(FINAL).def) FLOW_THREADS=$(VIEW_THREADS)

# Sign-off's extraction of a corner, and the mode and corner of a pattern
# stem such as func_slow
signoff_spef = $(abspath $(firstword $(wildcard $(SIGNOFF_DIR)/parasitics/$(1)_*.spef)))
stem_mode    = $(firstword $(subst _, ,$*))
stem_corner  = $(lastword $(subst _, ,$*))

# A layout rebuilt elsewhere arrives with its own file times, so the views
# follow the checksums of their inputs.
$(VIEW_DIR)/inputs.sum: FORCE
	$(call stamp,$@,$(FINAL).def $(SIGNOFF_DIR)/parasitics/*.spef $(FUNC_SDC) $(SHIFT_SDC) $(CAPTURE_SDC) \
		flow/settings.tcl flow/corners.tcl flow/views.tcl)

# The layout and sign-off files are taken as they stand and never remade
# here, so the hand-off reaches them through a stamp as well, not through
# the layout's own rules.
$(VIEW_DIR)/signoff.sum: FORCE
	$(call stamp,$@,$(FINAL).gds $(FINAL).def $(SIGNOFF_DIR)/report.json $(FLOW)/reports/clocks_final.txt)

$(VIEW_LEF) $(VIEW_NETLISTS) &: $(VIEW_DIR)/inputs.sum
	export VIEW=abstract $(VIEW_ENV) && $(call run_layout,flow/views.tcl,$(VIEW_DIR)/logs/abstract.log)

$(VIEW_DIR)/$(TOP)_%.lib: $(VIEW_DIR)/inputs.sum
	export VIEW=$(stem_corner) VIEW_MODE=$(stem_mode) VIEW_SDC=$(abspath constraints/$(stem_mode).sdc) \
		VIEW_SPEF=$(call signoff_spef,$(stem_corner)) $(VIEW_ENV) && \
		$(call run_layout,flow/views.tcl,$(VIEW_DIR)/logs/$*.log)

# The hand-off SDC of a mode and corner is the mode's constraints with the
# reference pins of sign-off's budget procedures written in, so that it
# needs no file outside the folder. Each is written in a session of its own
# with only that corner's Liberty and sign-off's extraction of it, where the
# procedures pick the register that sign-off picks at that corner. One file
# for all corners cannot hold sign-off's pins, which differ by corner. The
# sign-off timer runs these sessions, because the layout tool's own copy of
# the procedures picked other registers than sign-off at every corner.
$(VIEW_DIR)/$(TOP)_%.sdc: $(VIEW_DIR)/inputs.sum flow/handoff_sdc.tcl
	@mkdir -p $(VIEW_DIR)/logs
	export SDC_SOURCE=constraints/$(stem_mode).sdc SDC_DEF=$(FINAL).def SDC_CORNER=$(stem_corner) \
		SDC_SPEF=$(firstword $(wildcard $(SIGNOFF_DIR)/parasitics/$(stem_corner)_*.spef)) SDC_OUTPUT=$(abspath $@) \
		FLOW_THREADS=$(VIEW_THREADS) && \
		openroad -threads $(VIEW_THREADS) -exit flow/handoff_sdc.tcl > $(VIEW_DIR)/logs/sdc_$*.log 2>&1 \
		|| { tail -20 $(VIEW_DIR)/logs/sdc_$*.log; exit 1; }

# ----------------------------------------------------------------------------
# View read-back
# ----------------------------------------------------------------------------

# The GDS is read by KLayout and held to the abstract. The abstract is read
# into a fresh database beside the technology LEF and held to the routed
# DEF. The netlist with supplies is held to the signal netlist. The netlist
# and parasitics are timed against the SDC and held to sign-off's slack, and
# every port slack of the Liberty view is held to the flat timing of the
# same port at the same corner. Each report is kept only when its check
# passes.
VIEW_CHECKS          := $(VIEW_DIR)/checks
VIEW_WRAPPER         := $(VIEW_CHECKS)/$(TOP)_model.v
ARC_OPTIMISM_PS      := 5
ARC_PESSIMISM_PS     := 20
SIGNOFF_TOLERANCE_PS := 10

# The resets are bounded by a maximum delay that ignores the clock latency,
# which a Liberty check cannot hold, so their arcs are reported but not
# compared.
ARC_EXCLUDED_PORTS := rst_n aresetn

CHECK_ENV = CHECK_MODE=$(stem_mode) CHECK_CORNER=$(stem_corner) CHECK_SDC=$(abspath constraints/$(stem_mode).sdc) \
	FLOW_THREADS=$(VIEW_THREADS)

$(VIEW_CHECKS)/abstract.txt: $(VIEW_LEF) $(VIEW_DIR)/inputs.sum flow/check_abstract.tcl
	export CHECK_LEF=$(abspath $(VIEW_LEF)) CHECK_DEF=$(abspath $(FINAL).def) CHECK_REPORT=$(abspath $@.new) && \
		$(call run_layout,flow/check_abstract.tcl,$(VIEW_CHECKS)/logs/abstract.log)
	mv $@.new $@

$(VIEW_CHECKS)/gds.txt: $(VIEW_LEF) $(VIEW_DIR)/signoff.sum scripts/check_gds.py
	@mkdir -p $(VIEW_CHECKS)/logs
	klayout -zz -r scripts/check_gds.py -rd settings_file=flow/settings.tcl -rd gds_file=$(FINAL).gds \
		-rd lef_file=$(VIEW_LEF) -rd report_file=$@.new > $(VIEW_CHECKS)/logs/gds.log 2>&1 || { cat $(VIEW_CHECKS)/logs/gds.log; exit 1; }
	mv $@.new $@

$(VIEW_CHECKS)/pg_netlist.txt: $(VIEW_NETLISTS) scripts/check_pg_netlist.py
	@mkdir -p $(dir $@)
	python3 scripts/check_pg_netlist.py --top $(TOP) --signal $(VIEW_DIR)/$(TOP).v --pg $(VIEW_DIR)/$(TOP)_pg.v --out $@.new
	mv $@.new $@

$(VIEW_WRAPPER): $(VIEW_DIR)/$(TOP).v scripts/wrap_block.py
	@mkdir -p $(dir $@)
	python3 scripts/wrap_block.py --top $(TOP) --wrapper $(TOP)_model --out $@ $<

$(VIEW_CHECKS)/netlist_%.txt $(VIEW_CHECKS)/budgets_%.tsv: $(VIEW_NETLISTS) $(VIEW_DIR)/inputs.sum flow/check_timing_views.tcl
	export CHECK_TASK=slack CHECK_SOURCE=netlist CHECK_TOP=$(TOP) CHECK_NETLIST=$(abspath $(VIEW_DIR)/$(TOP).v) \
		CHECK_SPEF=$(call signoff_spef,$(stem_corner)) CHECK_OUTPUT=$(abspath $(VIEW_CHECKS)/netlist_$*.txt) \
		CHECK_PORTS=$(abspath $(VIEW_CHECKS)/budgets_$*.tsv) $(CHECK_ENV) && \
		$(call run_layout,flow/check_timing_views.tcl,$(VIEW_CHECKS)/logs/netlist_$*.log)

$(VIEW_CHECKS)/flat_%.tsv: $(VIEW_NETLISTS) $(VIEW_DIR)/inputs.sum flow/check_timing_views.tcl
	export CHECK_TASK=ports CHECK_SOURCE=netlist CHECK_TOP=$(TOP) CHECK_NETLIST=$(abspath $(VIEW_DIR)/$(TOP).v) \
		CHECK_SPEF=$(call signoff_spef,$(stem_corner)) CHECK_OUTPUT=$(abspath $@) $(CHECK_ENV) && \
		$(call run_layout,flow/check_timing_views.tcl,$(VIEW_CHECKS)/logs/flat_$*.log)

$(VIEW_CHECKS)/model_%.tsv: $(VIEW_DIR)/$(TOP)_%.lib $(VIEW_WRAPPER) flow/check_timing_views.tcl
	export CHECK_TASK=ports CHECK_SOURCE=model CHECK_TOP=$(TOP)_model CHECK_NETLIST=$(abspath $(VIEW_WRAPPER)) \
		CHECK_LIBERTY=$(abspath $<) CHECK_OUTPUT=$(abspath $@) $(CHECK_ENV) && \
		$(call run_layout,flow/check_timing_views.tcl,$(VIEW_CHECKS)/logs/model_$*.log)

$(VIEW_CHECKS)/compare_%.txt: $(VIEW_CHECKS)/flat_%.tsv $(VIEW_CHECKS)/model_%.tsv $(VIEW_CHECKS)/netlist_%.txt \
		$(VIEW_CHECKS)/budgets_%.tsv \
		$(VIEW_DIR)/$(TOP)_%.lib $(VIEW_DIR)/signoff.sum scripts/compare_views.py
	python3 scripts/compare_views.py --flat $< --model $(VIEW_CHECKS)/model_$*.tsv --liberty $(VIEW_DIR)/$(TOP)_$*.lib \
		--netlist $(VIEW_CHECKS)/netlist_$*.txt --budgets $(VIEW_CHECKS)/budgets_$*.tsv \
		--signoff $(SIGNOFF_DIR)/report.json --spef $(call signoff_spef,$(stem_corner)) --mode $(stem_mode) \
		--optimism-ps $(ARC_OPTIMISM_PS) --pessimism-ps $(ARC_PESSIMISM_PS) --signoff-tolerance-ps $(SIGNOFF_TOLERANCE_PS) \
		--exclude $(ARC_EXCLUDED_PORTS) --out $@.new
	mv $@.new $@

.PRECIOUS: $(VIEW_CHECKS)/flat_%.tsv $(VIEW_CHECKS)/model_%.tsv $(VIEW_CHECKS)/netlist_%.txt $(VIEW_CHECKS)/budgets_%.tsv

VIEW_READBACK := $(VIEW_CHECKS)/gds.txt $(VIEW_CHECKS)/abstract.txt $(VIEW_CHECKS)/pg_netlist.txt \
	$(VIEW_TIMINGS:%=$(VIEW_CHECKS)/compare_%.txt)

# ----------------------------------------------------------------------------
# Capture mode
# ----------------------------------------------------------------------------

# Sign-off times the functional and shift modes. Capture mode is timed here
# on the netlist view and sign-off's extraction at the slow and fast
# corners. A slack that is negative or missing fails, and so does a net
# that the extraction leaves unannotated.
CAPTURE_REPORTS := $(VIEW_CHECKS)/netlist_capture_slow.txt $(VIEW_CHECKS)/netlist_capture_fast.txt

capture-timing: $(CAPTURE_REPORTS)
	@for report in $^; do \
		awk '/^(setup|hold)_slack_ns / { seen++; if ($$2 !~ /^-?[0-9]+[.][0-9]+$$/ || $$2 < 0) bad = 1 } \
			/^(partial_annotation|loaded_unannotated) / { annotated++; if ($$2 != "0") bad = 1 } \
			END { exit (seen != 2 || annotated != 2 || bad) }' $$report || { echo "capture-timing: $$report"; cat $$report; exit 1; }; \
		echo "$$report"; grep -E '^(setup|hold)_slack_ns ' $$report; \
	done

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

# The folder names the run and the commit of the layout that sign-off
# judged, which the build cannot tell, so both must be given:
#   make handoff HANDOFF_RUN=2026-12-23-rtl-freeze LAYOUT_COMMIT=aaa6968
HANDOFF       := build/handoff/$(TOP)
HANDOFF_RUN   ?=
LAYOUT_COMMIT ?=
HANDOFF_FLAGS ?=

# A folder whose sealed read-back fails is moved aside to $(HANDOFF).rejected,
# so that it cannot be taken for a hand-off.
handoff: $(VIEWS) $(VIEW_READBACK) $(VIEW_DIR)/signoff.sum scripts/handoff.py
	python3 scripts/handoff.py --out $(HANDOFF) --run "$(HANDOFF_RUN)" --layout-commit "$(LAYOUT_COMMIT)" \
		--signoff $(SIGNOFF_DIR)/report.json --def $(FINAL).def --gds $(FINAL).gds --lef $(VIEW_LEF) \
		--liberty $(VIEW_LIBS) --netlist $(VIEW_NETLISTS) --sdc $(VIEW_SDCS) \
		--spef $(call signoff_spef,slow) $(call signoff_spef,fast) \
		--clock-report $(FLOW)/reports/clocks_final.txt --readback $(VIEW_READBACK) $(HANDOFF_FLAGS)
	$(MAKE) handoff-readback || { rm -rf $(HANDOFF).rejected; mv $(HANDOFF) $(HANDOFF).rejected; exit 1; }

# ----------------------------------------------------------------------------
# Sealed read-back
# ----------------------------------------------------------------------------

# The folder is timed as the chip team receives it, in a namespace that
# sees the folder, the installed tools, the kit and the flow platform, but
# not the project, its builds or sign-off's procedures. The netlist is timed
# with each corner's parasitics in the folder under the folder's SDC of the
# same mode and corner. Worst slack is held to sign-off's, and so is the
# slack of every output, whose budget counts from the register that sign-off
# picked at that corner. OpenSTA, the sign-off timer, times the folder,
# because the layout tool's timer put output slack up to 0.12 ns below
# sign-off's under the same constraints.
HANDOFF_READBACK       := $(HANDOFF)_readback
HANDOFF_TIMINGS        := func_slow func_fast shift_slow shift_fast
REFERENCE_TOLERANCE_PS := 1

# $(call sealed_timings,FOLDER,REPORTS,TIMINGS), the folder seen at
# /tmp/handoff and the reports at /tmp/readback
define sealed_timings
rm -rf $(2)
mkdir -p $(2)/logs
cp flow/check_handoff.tcl $(2)/
for timing in $(3); do \
	mode=$${timing%_*} corner=$${timing#*_}; \
	libraries=$$(echo "source flow/settings.tcl; source flow/corners.tcl; puts [corner_libraries $$corner]" | tclsh) || exit 1; \
	export READBACK_TOP=$(TOP) READBACK_MODE=$$mode READBACK_CORNER=$$corner READBACK_LIBERTY="$$libraries" \
		READBACK_FOLDER=/tmp/handoff READBACK_OUTPUT=/tmp/readback/netlist_$$timing.txt \
		READBACK_PORTS=/tmp/readback/ports_$$timing.tsv && \
	scripts/sealed_run.sh $(1) $(2) sta -no_init -no_splash -threads $(VIEW_THREADS) -exit /tmp/readback/check_handoff.tcl \
		> $(2)/logs/$$timing.log 2>&1 || { tail -20 $(2)/logs/$$timing.log; exit 1; }; \
done
endef

handoff-readback: flow/check_handoff.tcl scripts/sealed_run.sh scripts/compare_readback.py
	$(call sealed_timings,$(HANDOFF),$(HANDOFF_READBACK),$(HANDOFF_TIMINGS))
	python3 scripts/compare_readback.py --signoff $(SIGNOFF_DIR)/report.json --signoff-timing $(SIGNOFF_DIR)/timing \
		--tolerance-ps $(SIGNOFF_TOLERANCE_PS) --port-tolerance-ps $(REFERENCE_TOLERANCE_PS) \
		--out $(HANDOFF_READBACK)/readback.txt $(HANDOFF_TIMINGS:%=$(HANDOFF_READBACK)/netlist_%.txt)

# Every hand-off SDC alone, sealed with the netlist view and sign-off's
# parasitics of its corner, the typical corner included. It needs neither
# sign-off's report nor the folder, so the planted fault of a copied SDC can
# run it while sign-off runs.
SDC_READBACK := $(VIEW_CHECKS)/sealed

sdc-readback: $(VIEW_DIR)/$(TOP).v $(VIEW_SDCS) flow/check_handoff.tcl scripts/sealed_run.sh scripts/compare_readback.py
	rm -rf $(SDC_READBACK)
	mkdir -p $(SDC_READBACK)/folder/netlist $(SDC_READBACK)/folder/spef $(SDC_READBACK)/folder/sdc
	cp $(VIEW_DIR)/$(TOP).v $(SDC_READBACK)/folder/netlist/
	cp $(VIEW_SDCS) $(SDC_READBACK)/folder/sdc/
	for corner in $(SDC_CORNERS); do \
		spef=$$(ls $(SIGNOFF_DIR)/parasitics/$${corner}_*.spef) || exit 1; \
		cp $$spef $(SDC_READBACK)/folder/spef/$(TOP)_$$(basename $$spef) || exit 1; \
	done
	$(call sealed_timings,$(SDC_READBACK)/folder,$(SDC_READBACK)/reports,$(SDC_TIMINGS))
	python3 scripts/compare_readback.py --out $(SDC_READBACK)/reports/readback.txt \
		$(SDC_TIMINGS:%=$(SDC_READBACK)/reports/netlist_%.txt)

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

# Overflowing gcells of the final global route by region, and their picture
# (doc/congestion.png is a copy of it)
SRAM_LEFS = $(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_*.lef)

congestion-map: $(FLOW)/11_global_route.odb scripts/congestion_map.py
	python3 scripts/congestion_map.py --report $(FLOW)/reports/global_route_congestion.rpt --def $(FLOW)/9_place.def \
		--lef $(SRAM_LEFS) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef \
		--png $(FLOW)/congestion.png | tee $(FLOW)/reports/congestion_map.txt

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

# The starting utilization is measured on the layout that fixed the outline
# at RTL freeze, which a revision keeps.
UTILIZATION_FLOW ?= $(FLOW)

check-floorplan: $(FLOW)/9_place.odb
	python3 scripts/check_floorplan.py --flow $(FLOW) --settings flow/settings.tcl --def $(FLOW)/9_place.def \
		--utilization-flow $(UTILIZATION_FLOW)

check-routed: $(FLOW)/13_eco.odb
	python3 scripts/check_floorplan.py --flow $(FLOW) --settings flow/settings.tcl --def $(FLOW)/9_place.def \
		--utilization-flow $(UTILIZATION_FLOW) --routed $(FINAL).def

# The planned size is the table of the specification's size section. The
# placed and the routed cell count must each lie within the tolerance of it.
SIZE_PLAN       := doc/specification.rst
SIZE_PLAN_TITLE ?= Planned size
SIZE_TOLERANCE  := 10

placed-size: $(FLOW)/13_eco.odb $(NETLIST) $(SIZE_PLAN)
	python3 scripts/check_size.py --settings flow/settings.tcl --synth $(NETLIST) --plan $(SIZE_PLAN) \
		--plan-title "$(SIZE_PLAN_TITLE)" --tolerance $(SIZE_TOLERANCE) --report $(FLOW)/reports/placed_size.txt \
		--placed $(FLOW)/9_place.def --routed $(FINAL).def

# Synthesized cells by unit, cell type and the registers they feed
size-by-unit: $(NETLIST)
	python3 scripts/size_by_unit.py --netlist $(NETLIST) --settings flow/settings.tcl \
		--report $(FLOW)/reports/size_by_unit.txt

.PHONY: check-routed placed-size size-by-unit

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

synth:       $(NETLIST)
floorplan:   $(FLOW)/5_pdn.odb
place:       $(FLOW)/9_place.odb
cts:         $(FLOW)/10_cts.odb
global-route: $(FLOW)/11_global_route.odb
route:       $(FLOW)/12_route.odb
eco:         $(FLOW)/13_eco.odb
gds:         $(FINAL).gds
finish:      $(FINAL).gds $(FINAL).png $(FLOW)/final/power_sources.toml
views:       $(VIEWS)
check-views: $(VIEW_READBACK)
ci-flow:     check-flow check-floorplan

clean-flow:
	rm -rf $(FLOW)

.PHONY: synth floorplan place cts global-route route eco gds finish views check-views capture-timing handoff handoff-readback sdc-readback clocks ci-flow check-flow check-floorplan congestion picture clean-flow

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

# The whole sign-off of one layout, then the project's own checks. Each
# check runs even when sign-off or an earlier check fails, and the target
# fails at the end if any of them did.
PROJECT_CHECKS := check-flow check-floorplan check-routed placed-size clocks capture-timing scan-enable-timing equiv \
	reset-sim scan-sim schedule-age-proof
SIGNOFF_FLAGS  ?=
SIGNOFF_FAILED := build/signoff_failed.txt

signoff-level: finish
	rm -f $(SIGNOFF_FAILED)
	failed=; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || failed=" signoff"; \
	for check in $(PROJECT_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	echo "$$failed" > $(SIGNOFF_FAILED); \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Every layout: the frozen design of release 1.5, ECO 1 on its routed
# database and revision 2 from its own synthesis. Each is built and judged
# even where another fails.
signoff:
	failed=; \
	$(MAKE) signoff-level || failed=" frozen"; \
	$(MAKE) eco-signoff-level || failed="$$failed eco1"; \
	$(MAKE) rev2-signoff-level || failed="$$failed rev2"; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi

# A release is the whole rebuild and sign-off with the release bars, which
# also plant the faults of the project's checks and hold the figures to
# runs/signoff.csv, and then the hand-off folder, for each layout. The
# figures are recorded by an earlier run of their own (make signoff
# SIGNOFF_FLAGS=--record), and the release run must be named:
#   make release RELEASE_RUN=2026-12-23-release-1.0
# Where only sign-off fails, the hand-off is still built from the same
# rebuild with the pending list as its open items, and the target then
# fails. A failing project check stops the release before the hand-off.
RELEASE_RUN ?=

release-level:
	@test -n "$(RELEASE_RUN)" || { echo "release: name the run with RELEASE_RUN"; exit 1; }
	rm -f $(SIGNOFF_FAILED)
	-$(MAKE) signoff-level SIGNOFF_FLAGS=--release
	@test -f $(SIGNOFF_FAILED) || { echo "release: sign-off did not finish"; exit 1; }
	failed="$$(cat $(SIGNOFF_FAILED))"; \
	case "$$failed" in \
	"") open= ;; \
	" signoff") open="--open-items signoff/pending" ;; \
	*) echo "release: project checks failed:$$failed"; exit 1 ;; \
	esac; \
	$(MAKE) handoff HANDOFF_RUN=$(RELEASE_RUN) LAYOUT_COMMIT=$$(git rev-parse --short=7 HEAD) HANDOFF_FLAGS="$$open" || exit 1; \
	if [ -n "$$failed" ]; then echo "release: not signed off, built with the open items of signoff/pending"; exit 1; fi

release:
	@test -n "$(RELEASE_RUN)" || { echo "release: name the run with RELEASE_RUN"; exit 1; }
	failed=; \
	$(MAKE) release-level || failed=" frozen"; \
	$(MAKE) eco-release-level || failed="$$failed eco1"; \
	$(MAKE) rev2-release-level || failed="$$failed rev2"; \
	if [ -n "$$failed" ]; then echo "release failed:$$failed"; exit 1; fi

.PHONY: bench unit-tests model-tests schedule ci signoff signoff-level release release-level
include tests/checks.mk
include eco/eco.mk
include rev2/rev2.mk
