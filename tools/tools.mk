# ==============================================================================
# tools.mk  Tool commands behind the make targets
# ==============================================================================

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_EXE := $(shell command -v gatesyn)

# inputs come from the variables that the Makefile exports
SYNTH_CMD = $(SYNTH_EXE) $(PROJECT_DIR)/tools/synth.tcl

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

export OPENROAD_EXE        := $(shell command -v laypnr)
export SYNTH_NETLIST_FILES  = $(SYNTH_NETLIST)

# one Tcl session on a database of the flow
PNR_CMD = $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(NUM_CORES)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

EQUIV_EXE := $(shell command -v eqcheck)

comma := ,
space := $(subst ,, )
EQUIV_LIBS = $(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))

# Proves the netlist of database $(1) equal to the RTL, in folder $(2). The
# scan outputs come off both sides, since the RTL ties them low. The checker
# refuses inputs in its working folder and paths through links, so the inputs
# go one folder below.
define EQUIV_RUN
	rm -rf $(2)
	mkdir -p $(2)/in
	$(SYNTH_EXE) ref --top $(DESIGN) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(2)/in/reference.v \
	  --findings $(2)/in/findings.txt $(RTL_FILES)
	cp -r $(SYNTH_DIR)/stages $(2)/in/stages
	ODB_FILE=$(1) NETLIST_FILE=$(2)/in/netlist.v $(PNR_CMD) $(PROJECT_DIR)/flow/eq_netlist.tcl
	sed "s|@LIBERTY@|$(EQUIV_LIBS)|" $(PROJECT_DIR)/tools/eqcheck.yaml > $(2)/job.yaml
	cd $(2) && $(EQUIV_EXE) --config job.yaml
endef

# the placed netlist of the CI flow, and the final netlist
.PHONY: equiv equiv-final
equiv: $(RESULTS_DIR)/3_3_place_gp.odb
	$(call EQUIV_RUN,$<,$(EQUIV_DIR))

equiv-final: $(RESULTS_DIR)/6_final.def
	$(call EQUIV_RUN,$(RESULTS_DIR)/6_final.odb,$(EQUIV_DIR)-final)

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

SIM_EXE := $(shell command -v poppy)

# four-state simulation of the reset check; the scripts append -f FILE
export SIM_FOURSTATE = $(SIM_EXE) sim --threads 2 --build-threads 2

# compiled two-state simulation with Verilator's options, for the unit
# benches, the internal-state bench and the scan shift simulation
export SIM_TWOSTATE = $(SIM_EXE) verilate

# ------------------------------------------------------------------------------
# Tool versions
# ------------------------------------------------------------------------------

.PHONY: tool-versions
tool-versions:
	@$(SYNTH_EXE) --version
	@$(OPENROAD_EXE) --version
	@$(SIM_EXE) --version
	@$(EQUIV_EXE) --version
