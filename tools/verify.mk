# ============================================================================
# verify.mk
# Equivalence and simulation commands of the checks
# ============================================================================

VERIFY_TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

verify_comma := ,
verify_empty :=
verify_space := $(verify_empty) $(verify_empty)

# $(call yaml_list,WORDS), each word quoted
yaml_list = [$(subst $(verify_space),$(verify_comma) ,$(patsubst %,'%',$(strip $(1))))]

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The reference is the RTL as word-level cells. Its findings list the reads
# past the end of an array, which the job takes as values free to choose.

# $(call write_reference,TOP,LIBS,REMOVED_PORTS,OUT,LOG,SOURCES,THREADS)
define write_reference
mkdir -p $(dir $(4))
$(SYNTHESIS_TOOL) ref --top $(1) $(addprefix --lib ,$(2)) $(addprefix --remove-port ,$(3)) \
	--threads $(7) -o $(4) --findings $(4).findings $(6) > $(5) 2>&1 || { tail -20 $(5); exit 1; }
test -s $(4) && test -f $(4).boxes
endef

# Job templates: equiv_reference.yaml (RTL against a netlist of the same
# synthesis run, guided by its stages) and equiv_netlists.yaml (two netlists,
# register by register)

# $(call write_equivalence_job,TEMPLATE,JOB,TOP,LIBS,CLOCKS,CONSTANTS,THREADS,BUDGET_S)
define write_equivalence_job
sed -e "s|@TOP@|$(3)|g" \
	-e "s|@LIBERTY@|$(call yaml_list,$(4))|" \
	-e "s|@CLOCKS@|$(call yaml_list,$(5))|" \
	-e "s|@CONSTANTS@|{$(subst =,: ,$(subst $(verify_space),$(verify_comma) ,$(strip $(6))))}|" \
	-e "s|@THREADS@|$(7)|" \
	-e "s|@BUDGET@|$(8)|" \
	$(VERIFY_TOOLS_DIR)/$(1) > $(2)
endef

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs in in/. Only exit 0
# is a pass; 2 (no answer) fails like a difference.

# $(call run_equivalence,DIR,BUDGET_S)
define run_equivalence
cd $$(realpath $(1)) && timeout $$(( $(2) + 120 )) $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; \
	status=$$?; grep -h 'Verdict' run.log | tail -1; \
	if [ $$status -ne 0 ]; then echo "equivalence failed with exit $$status, see $(1)/run.log"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# Four-state runs. Netlists run with the kit's cell models and no specify
# blocks.
NETLIST_SIMULATION_OPTIONS := -nospecify

# $(call run_simulation,FILE_LISTS,TOP,SEED,LOG,THREADS,TIMEOUT_S,OPTIONS)
define run_simulation
mkdir -p $(dir $(4))
timeout $(6) $(SIMULATION_TOOL) sim $(addprefix -f ,$(1)) --top $(2) --seed $(3) \
	--threads $(5) --build-threads $(5) $(7) > $(4) 2>&1 || { tail -30 $(4); echo "simulation failed, see $(4)"; exit 1; }
endef

# $(call run_netlist_simulation,FILE_LISTS,TOP,SEED,LOG,THREADS,TIMEOUT_S)
run_netlist_simulation = $(call run_simulation,$(1),$(2),$(3),$(4),$(5),$(6),$(NETLIST_SIMULATION_OPTIONS))
