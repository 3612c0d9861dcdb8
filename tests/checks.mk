# ============================================================================
# checks.mk
# Equivalence, reset and scan checks of damietta_eq
# ============================================================================

include tools/verify.mk

CHECKS         := build/checks
CHECK_THREADS  ?= 4
PLACED_DB      ?= $(FLOW)/9_place.odb
SYNTH_NETLIST  ?= $(NETLIST)
SYNTH_STAGES   ?= $(dir $(SYNTH_NETLIST))stages
PLACED_NETLIST := $(CHECKS)/netlist/$(TOP)_place.v

# Packages ahead of the modules that import them
CHECK_RTL := $(filter %_pkg.sv,$(RTL_FILES)) $(filter-out %_pkg.sv,$(RTL_FILES))

# ----------------------------------------------------------------------------
# Libraries and models
# ----------------------------------------------------------------------------

KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_MACROS  := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist

# The platform's SRAM views where it has them, as in synthesis
sram_liberty = $(firstword $(wildcard $(PLATFORM_LIB)/$(1)_slow_1p08V_125C.lib) \
	$(KIT_REF)/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib)
CHECK_LIBS := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(SRAM_MACROS),$(call sram_liberty,$(macro)))

CELL_MODELS := -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SRAM_MODELS := $(foreach macro,$(SRAM_MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v) \
	$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# ----------------------------------------------------------------------------
# Placed netlist
# ----------------------------------------------------------------------------

$(PLACED_NETLIST): $(PLACED_DB) tests/equiv/write_netlist.tcl
	@mkdir -p $(dir $@)
	export NETLIST_DB=$(abspath $(PLACED_DB)) NETLIST_OUT=$(abspath $@.new) && \
		$(call run_layout,tests/equiv/write_netlist.tcl,$(CHECKS)/logs/write_netlist.log)
	test -s $@.new && mv $@.new $@

placed-netlist: $(PLACED_NETLIST)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The RTL is proved against the synthesized netlist with the synthesis
# stages as hints, then that netlist against the placed one register by
# register. Checked alone against the RTL, the placed netlist ended with no
# answer after ten minutes. Scan outputs are tied in the RTL and stitched in
# the layout, so both sides lose them, and scan enable is held low.
EQUIV            := $(CHECKS)/equiv
EQUIV_CLOCKS     := clk aclk
EQUIV_CONSTANTS  := scan_en=0
EQUIV_REMOVED    := scan_out
EQUIV_BUDGET_S   ?= 1800
EQUIV_NETLIST    ?= $(PLACED_NETLIST)
EQUIV_PLACE_JOB  ?= equiv_netlists.yaml

equiv-synth: $(SYNTH_NETLIST) $(CHECK_RTL) tests/equiv/drop_ports.py
	rm -rf $(EQUIV)/synth
	mkdir -p $(EQUIV)/synth/in
	$(call write_reference,$(TOP),$(CHECK_LIBS),$(EQUIV_REMOVED),$(EQUIV)/synth/in/reference.v,$(EQUIV)/synth/reference.log,$(CHECK_RTL),$(CHECK_THREADS))
	test -d $(SYNTH_STAGES) && cp -r $(SYNTH_STAGES) $(EQUIV)/synth/in/stages
	python3 tests/equiv/drop_ports.py --top $(TOP) $(addprefix --port ,$(EQUIV_REMOVED)) $(SYNTH_NETLIST) $(EQUIV)/synth/in/netlist.v
	$(call write_equivalence_job,equiv_reference.yaml,$(EQUIV)/synth/job.yaml,$(TOP),$(CHECK_LIBS),$(EQUIV_CLOCKS),$(EQUIV_CONSTANTS),$(CHECK_THREADS),$(EQUIV_BUDGET_S))
	$(call run_equivalence,$(EQUIV)/synth,$(EQUIV_BUDGET_S))

equiv-place: $(SYNTH_NETLIST) $(EQUIV_NETLIST) tests/equiv/drop_ports.py
	rm -rf $(EQUIV)/place
	mkdir -p $(EQUIV)/place/in
	python3 tests/equiv/drop_ports.py --top $(TOP) $(addprefix --port ,$(EQUIV_REMOVED)) $(SYNTH_NETLIST) $(EQUIV)/place/in/golden.v
	python3 tests/equiv/drop_ports.py --top $(TOP) $(addprefix --port ,$(EQUIV_REMOVED)) $(EQUIV_NETLIST) $(EQUIV)/place/in/netlist.v
	$(call write_equivalence_job,$(EQUIV_PLACE_JOB),$(EQUIV)/place/job.yaml,$(TOP),$(CHECK_LIBS),$(EQUIV_CLOCKS),$(EQUIV_CONSTANTS),$(CHECK_THREADS),$(EQUIV_BUDGET_S))
	$(call run_equivalence,$(EQUIV)/place,$(EQUIV_BUDGET_S))

equiv: equiv-synth equiv-place

# ----------------------------------------------------------------------------
# Reset simulation
# ----------------------------------------------------------------------------

RESET_SIM       := $(CHECKS)/reset_sim
RESET_SIM_TB    ?= tests/reset_sim/reset_sim_tb.sv
RESET_SEED      ?= 1
RESET_TIMEOUT_S ?= 600

# $(call check_result,LOG,PASS_LINE)
check_result = grep -q '^$(2)' $(1) || { grep -m 5 'FAIL\|ERROR\|Error' $(1); echo "no '$(2)' line in $(1)"; exit 1; }

reset-sim-rtl: $(CHECK_RTL) $(RESET_SIM_TB)
	mkdir -p $(RESET_SIM)
	printf '%s\n' $(SRAM_MODELS) $(CELL_MODELS) $(CHECK_RTL) $(RESET_SIM_TB) > $(RESET_SIM)/rtl.f
	$(call run_simulation,$(RESET_SIM)/rtl.f,reset_sim_tb,$(RESET_SEED),$(RESET_SIM)/rtl.log,$(CHECK_THREADS),$(RESET_TIMEOUT_S))
	$(call check_result,$(RESET_SIM)/rtl.log,RESET SIM PASS)
	@grep '^RESET SIM' $(RESET_SIM)/rtl.log

reset-sim-place: $(PLACED_NETLIST) $(RESET_SIM_TB)
	mkdir -p $(RESET_SIM)
	printf '%s\n' $(SRAM_MODELS) $(CELL_MODELS) $(PLACED_NETLIST) $(RESET_SIM_TB) > $(RESET_SIM)/place.f
	$(call run_netlist_simulation,$(RESET_SIM)/place.f,reset_sim_tb,$(RESET_SEED),$(RESET_SIM)/place.log,$(CHECK_THREADS),$(RESET_TIMEOUT_S))
	$(call check_result,$(RESET_SIM)/place.log,RESET SIM PASS)
	@grep '^RESET SIM' $(RESET_SIM)/place.log

# The placed netlist runs too once the layout has one
reset-sim: reset-sim-rtl $(if $(wildcard $(PLACED_DB)),reset-sim-place)
	@$(if $(wildcard $(PLACED_DB)),true,echo "reset-sim: no $(PLACED_DB), placed netlist not simulated")

# ----------------------------------------------------------------------------
# Scan shift and capture simulation
# ----------------------------------------------------------------------------

# Chain lengths come from tracing the simulated netlist, and are compared
# with the table of the stitching stage where it exists. After the flush,
# pseudo-random states are loaded and captured with scan enable low, and
# every cell is compared with its functional input or, behind a closed gate,
# its own value. The trace also writes the cells' pins for the testbench.
SCAN_SIM        := $(CHECKS)/scan_sim
SCAN_CHAINS     := 16
# The routed netlist where the layout has one, else the placed one
ROUTED_NETLIST  := $(FLOW)/final/$(TOP).v
SCAN_NETLIST    ?= $(if $(wildcard $(ROUTED_NETLIST)),$(ROUTED_NETLIST),$(PLACED_NETLIST))
SCAN_TRACED     ?= $(SCAN_NETLIST)
SCAN_TABLE      ?= $(wildcard $(FLOW)/reports/scan_chains.txt)
SCAN_SEED       ?= 1
SCAN_TIMEOUT_S  ?= 600

scan-sim: $(SCAN_NETLIST) $(SCAN_TRACED) tests/scan_sim/scan_sim_tb.sv tests/scan_sim/trace_chains.py
	mkdir -p $(SCAN_SIM)
	python3 tests/scan_sim/trace_chains.py --chains $(SCAN_CHAINS) --plusargs $(SCAN_SIM)/chains.f \
		--cells $(SCAN_SIM)/cells.sv --report $(SCAN_SIM)/chains.txt $(if $(SCAN_TABLE),--flow-report $(SCAN_TABLE)) \
		$(SCAN_TRACED)
	printf '%s\n' $(SRAM_MODELS) $(CELL_MODELS) $(SCAN_NETLIST) $(SCAN_SIM)/cells.sv tests/scan_sim/scan_sim_tb.sv \
		> $(SCAN_SIM)/files.f
	$(call run_netlist_simulation,$(SCAN_SIM)/files.f $(SCAN_SIM)/chains.f,scan_sim_tb,$(SCAN_SEED),$(SCAN_SIM)/scan.log,$(CHECK_THREADS),$(SCAN_TIMEOUT_S))
	$(call check_result,$(SCAN_SIM)/scan.log,SCAN SIM PASS)
	@grep '^SCAN SIM' $(SCAN_SIM)/scan.log

# ----------------------------------------------------------------------------
# Scan enable timing
# ----------------------------------------------------------------------------

# Every timing mode holds scan enable constant, so its fall from the last
# shift edge to each scan cell and clock gate enable before the capture edge
# is timed here on the routed netlist with sign-off's extraction. A corner
# fails on an enable pin without a path from scan_en, on a negative or
# missing slack, on a net left unannotated or on a missing report section.
# Each report is kept only when its corner passes.
SCAN_ENABLE         := $(CHECKS)/scan_enable
SCAN_ENABLE_CORNERS := slow fast
SCAN_ENABLE_SDC     := constraints/scan_enable.sdc
SCAN_ENABLE_NETLIST ?= $(ROUTED_NETLIST)

# $(call scan_enable_result,REPORT)
define scan_enable_result
awk '/^(setup|hold)_slack_ns / { seen++; if ($$2 !~ /^-?[0-9]+[.][0-9]+$$/ || $$2 < 0) bad = 1 } \
	/^(partial_annotation|loaded_unannotated|unreached) / { seen++; if ($$2 != "0") bad = 1 } \
	/^enable_pins / { seen++; pins = $$2 } \
	/^(scan_cell|clock_gate)_enables / { seen++; parts += $$2 } \
	/^reached_(setup|hold) / { seen++; reached[$$1] = $$2 } \
	/^worst_(setup|hold)_paths$$/ { section = $$1; seen++ } \
	/ slack \(/ && section { timed[section]++ } \
	END { exit (seen != 12 || bad || pins < 1 || parts != pins || reached["reached_setup"] != pins || \
		reached["reached_hold"] != pins || !timed["worst_setup_paths"] || !timed["worst_hold_paths"]) }' $(1)
endef

scan-enable-timing: $(SCAN_ENABLE_NETLIST) $(SCAN_ENABLE_SDC) $(SHIFT_SDC) flow/scan_enable.tcl
	mkdir -p $(SCAN_ENABLE)/logs
	@failed=; \
	for corner in $(SCAN_ENABLE_CORNERS); do \
		report=$(SCAN_ENABLE)/$$corner.txt; \
		rm -f $$report $$report.failed; \
		spef=$$(ls $(SIGNOFF_DIR)/parasitics/$${corner}_*.spef 2>/dev/null | head -1); \
		if [ -z "$$spef" ]; then echo "scan-enable-timing: no $$corner parasitics in $(SIGNOFF_DIR)/parasitics"; failed=1; continue; fi; \
		export CHECK_CORNER=$$corner CHECK_TOP=$(TOP) CHECK_NETLIST=$(abspath $(SCAN_ENABLE_NETLIST)) \
			CHECK_SPEF=$$(realpath $$spef) CHECK_SDC=$(abspath $(SCAN_ENABLE_SDC)) CHECK_OUTPUT=$(abspath $(SCAN_ENABLE))/$$corner.txt.failed \
			FLOW_THREADS=$(CHECK_THREADS) && \
			$(LAYOUT_TOOL) -exit flow/scan_enable.tcl > $(SCAN_ENABLE)/logs/$$corner.log 2>&1 \
			|| { tail -20 $(SCAN_ENABLE)/logs/$$corner.log; echo "scan-enable-timing: $$corner did not run"; failed=1; continue; }; \
		if $(call scan_enable_result,$$report.failed); then \
			mv $$report.failed $$report; \
			echo "scan-enable-timing: $$corner passed"; sed -n '/^corner/,/^unreached/p' $$report; \
		else \
			echo "scan-enable-timing: $$corner failed, see $$report.failed"; sed -n '/^corner/,/^worst_setup_paths/p' $$report.failed | head -30; \
			failed=1; \
		fi; \
	done; \
	test -z "$$failed"

# ----------------------------------------------------------------------------
# Mutant proofs
# ----------------------------------------------------------------------------

# The two survivors of sign-off's mutant run are proved equivalent to the
# design on the RTL by a model checker, since the equivalence checker ended
# without an answer on them. Each proof passes only with a PASS status.
FORMAL          := build/formal
MUTANT_PROOFS   := 98 104
FORMAL_TIMEOUT_S ?= 3600

mutant-proofs: $(foreach mutant,$(MUTANT_PROOFS),$(FORMAL)/mutant_$(mutant).txt)

$(FORMAL)/mutant_98.txt: tests/formal/traceback_buffer_check.sv
$(FORMAL)/mutant_104.txt: tests/formal/correlator_shift_check.sv

$(FORMAL)/mutant_%.txt: tests/formal/mutant_%.sby tests/formal/cells.sv $(RTL_FILES)
	mkdir -p $(FORMAL)
	rm -f $@
	cd tests/formal && timeout $(FORMAL_TIMEOUT_S) sby -f -d $(abspath $(FORMAL))/mutant_$* mutant_$*.sby \
		> $(abspath $(FORMAL))/mutant_$*.log 2>&1; \
		status=$$?; result=$$(cat $(abspath $(FORMAL))/mutant_$*/status 2>/dev/null); \
		if [ $$status -ne 0 ] || [ "$${result%% *}" != PASS ]; then \
			echo "mutant $*: proof not passed (exit $$status, status '$$result'), see $(FORMAL)/mutant_$*.log"; exit 1; fi
	grep 'summary\|DONE' $(FORMAL)/mutant_$*.log > $@
	@echo "mutant $*: equivalent, proof passed"

# ----------------------------------------------------------------------------
# Schedule age proof
# ----------------------------------------------------------------------------

# The frame history of the RLS engine has three entries, and the proof shows
# that no valid tap, read or write of the schedule carries age 3. It reads
# the RTL from FORMAL_RTL, so that a patched copy of the design is checked
# in the same way, and it passes only with a PASS status.
FORMAL_RTL ?= rtl

$(FORMAL)/schedule_age.sum: FORCE
	$(call stamp,$@,$(wildcard $(FORMAL_RTL)/*.sv) tests/formal/schedule_age.sby tests/formal/schedule_age_check.sv tests/formal/cells.sv)

$(FORMAL)/schedule_age.txt: $(FORMAL)/schedule_age.sum
	mkdir -p $(FORMAL)
	rm -f $@
	test -d $(FORMAL_RTL) || { echo "schedule age: no RTL folder $(FORMAL_RTL)"; exit 1; }
	cd tests/formal && FORMAL_RTL=$(abspath $(FORMAL_RTL)) timeout $(FORMAL_TIMEOUT_S) \
		sby -f -d $(abspath $(FORMAL))/schedule_age schedule_age.sby > $(abspath $(FORMAL))/schedule_age.log 2>&1; \
		status=$$?; result=$$(cat $(abspath $(FORMAL))/schedule_age/status 2>/dev/null); \
		if [ $$status -ne 0 ] || [ "$${result%% *}" != PASS ]; then \
			grep -m 5 'failed assertion\|ERROR' $(abspath $(FORMAL))/schedule_age.log; \
			echo "schedule age: proof not passed (exit $$status, status '$$result'), see $(FORMAL)/schedule_age.log"; exit 1; fi
	{ echo "RTL $(FORMAL_RTL)"; grep 'summary\|DONE' $(FORMAL)/schedule_age.log; } > $@
	@echo "schedule age: no valid request carries age 3, proof passed"

schedule-age-proof: $(FORMAL)/schedule_age.txt

.NOTPARALLEL: equiv reset-sim
.PHONY: placed-netlist equiv equiv-synth equiv-place reset-sim reset-sim-rtl reset-sim-place scan-sim scan-enable-timing mutant-proofs \
	schedule-age-proof
