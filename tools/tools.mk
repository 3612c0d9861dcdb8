# ============================================================================
# tools.mk
# Synthesis, layout, simulation and equivalence tool commands
# ============================================================================

SYNTHESIS_TOOL   ?= gatesyn
LAYOUT_TOOL      ?= laypnr
SIMULATION_TOOL  ?= poppy
EQUIVALENCE_TOOL ?= eqcheck

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call run_synthesis,TOP,RTL,SDC,OUT_DIR,THREADS)
define run_synthesis
mkdir -p $(4)
SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_THREADS=$(5) \
	$(SYNTHESIS_TOOL) $(TOOLS_DIR)/synth.tcl > $(4)/synth.log 2>&1 \
	|| { tail -20 $(4)/synth.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The layout stages source a hook of this folder where one stands for them.
export FLOW_HOOKS := $(abspath $(TOOLS_DIR)/hooks)

# $(call run_layout,SCRIPT,LOG), with the flow's variables in the environment
run_layout = mkdir -p $(dir $(2)) && $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

tool-versions:
	@$(SYNTHESIS_TOOL) --version
	@$(LAYOUT_TOOL) --version
	@$(SIMULATION_TOOL) --version
	@$(EQUIVALENCE_TOOL) --version

.PHONY: tool-versions
