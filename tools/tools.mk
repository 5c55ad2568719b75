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

# Proves the placed netlist $(1) of the CI flow equal to the RTL. The scan outputs come off
# both sides, since the RTL ties them low. The checker refuses inputs in its
# working folder and paths through links, so the inputs go one folder below.
define EQUIV_RUN
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_EXE) ref --top $(DESIGN) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/reference.v \
	  --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	ODB_FILE=$(1) NETLIST_FILE=$(EQUIV_DIR)/in/netlist.v $(PNR_CMD) $(PROJECT_DIR)/flow/eq_netlist.tcl
	sed "s|@LIBERTY@|$(EQUIV_LIBS)|" $(PROJECT_DIR)/tools/eqcheck.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml
endef

.PHONY: equiv
equiv: $(RESULTS_DIR)/3_3_place_gp.odb
	$(call EQUIV_RUN,$<)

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
