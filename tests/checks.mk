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
	$(call write_equivalence_job,equiv_netlists.yaml,$(EQUIV)/place/job.yaml,$(TOP),$(CHECK_LIBS),$(EQUIV_CLOCKS),$(EQUIV_CONSTANTS),$(CHECK_THREADS),$(EQUIV_BUDGET_S))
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
# Scan shift simulation
# ----------------------------------------------------------------------------

# Chain lengths come from tracing the simulated netlist, and are compared
# with the table of the stitching stage where it exists.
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
		--report $(SCAN_SIM)/chains.txt $(if $(SCAN_TABLE),--flow-report $(SCAN_TABLE)) $(SCAN_TRACED)
	printf '%s\n' $(SRAM_MODELS) $(CELL_MODELS) $(SCAN_NETLIST) tests/scan_sim/scan_sim_tb.sv > $(SCAN_SIM)/files.f
	$(call run_netlist_simulation,$(SCAN_SIM)/files.f $(SCAN_SIM)/chains.f,scan_sim_tb,$(SCAN_SEED),$(SCAN_SIM)/scan.log,$(CHECK_THREADS),$(SCAN_TIMEOUT_S))
	$(call check_result,$(SCAN_SIM)/scan.log,SCAN SIM PASS)
	@grep '^SCAN SIM' $(SCAN_SIM)/scan.log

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

.NOTPARALLEL: equiv reset-sim
.PHONY: placed-netlist equiv equiv-synth equiv-place reset-sim reset-sim-rtl reset-sim-place scan-sim mutant-proofs
